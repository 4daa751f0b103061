top_route_15: lower placement density, stopped in detailed routing
===================================================================

The top of 784baca, whose global placement fills a bin to 0.7 at most and
holds the trigger path at 0.6 in the north 65% of the middle, built from
top_route_14's synthesis, floorplan and power grid with 8 threads a stage.

=================== ===============================================================
stage               result
=================== ===============================================================
global route        no overflow (25.5% of resources); setup +0.344 ns at slow,
                    hold +0.045 ns at fast
gaps                in the window around the trigger FIFO, 155 gaps of 8 sites and
                    more after global route, against 62 after detailed routing in
                    top_route_14
detailed route      the full route after the second antenna round sat in its
                    fourth pass, at 40% with 41 violations, for 17 minutes; the
                    run was stopped in favour of top_route_16
=================== ===============================================================

The area around the trigger FIFO still read 81 to 91% in 100 um bins of
its northern rows before the ECO, so the density change alone was not
expected to leave the ECO room for three rounds. top_route_16 adds the
reserved gaps.
