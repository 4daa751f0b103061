Jodhpur-SRC integration notes
=============================

Jodhpur-SRC is a hard block of 6,173.76 x 718.20 um that stands between the
TDC strip on its south edge and the serializer on its north edge, both at full
width. It takes its hits from the TDC strip on 432 south pins, its clocks,
resets and downlink from the north, and returns event and reply frames to the
serializer on a 16-bit uplink with a forwarded clock. The function of every
port is given in ``interface.rst``.

Pins
----

================================ ====== ===============================================
pins                             edge   placement
================================ ====== ===============================================
``hit_data[431:0]``              south  in straw order, straw 0 at the west end, each
                                        group's 108 pins under its partition
``clk_core``, ``clk_bx``,        north  160 um gap at the centre of the frame-buffer
``scan_clk``                            row, beside the clock roots
``downlink_data[1:0]``           north  centre gap
``uplink_data[15:0]``,           north  centre gap, beside ``uplink_framer``
``uplink_clk``
``core_reset_n``, ``bx_reset_n`` north  near the centre
``scan_mode``, ``scan_enable``,  north  near the centre
``scan_in[15:0]``,
``scan_out[15:0]``
================================ ====== ===============================================

Signals route up to TopMetal1. The supply is carried on horizontal TopMetal2
straps, fed at the east and west ends of the block, where the chip's grid
continues. The supply nets are ``VDD`` and ``VSS``. A TopMetal2 strap is at most
5 um wide, or 5 um from its neighbour where they run side by side for over
50 um. The block uses 1.0% of the 3% static drop in its own grid and 2.0%
inside each partition, measured from the east and west feeds.

Clocks and resets
-----------------

================ ========== ================================================
clock            period     source
================ ========== ================================================
``clk_core``     7.272 ns   core clock pad
``clk_bx``       25.0 ns    timing pad, asynchronous to ``clk_core``
``scan_clk``     40.0 ns    test pad, used only with ``scan_mode`` at 1
``uplink_clk``   14.545 ns  output, ``clk_core`` divided by 2
================ ========== ================================================

Each clock input is taken as driven by a ``sg13g2_buf_8``.
The insertion delay from a clock pin to the registers is at most 5.1 ns, of
which 2.7 ns are inside a partition, so that the chip's clock buffer can balance
the block against the serializer. The skew across the block is at most 0.8 ns.
The measured latency of each tree is in the block's Liberty view and in its
sign-off report.

``uplink_clk`` stops low while ``core_reset_n`` is low and starts again within
4 clk_core cycles of its release, with full-length high phases only. Both
resets assert asynchronously and are synchronized inside the block. Each must
stay low for its minimum length (specification, section Resets) with both
clocks running. The block numbers crossings from
the first clk_bx edge after ``bx_reset_n`` rises.

Port budgets
------------

Input and output delays count from the mean clock arrival at the block's
registers, except ``uplink_data``, which counts from ``uplink_clk`` at its pin.

.. list-table::
   :header-rows: 1
   :widths: 30 10 14 12 12 22

   * - ports
     - mode
     - clock
     - min (ns)
     - max (ns)
     - driver or load
   * - ``hit_data``
     - func
     - clk_bx
     - 1.0
     - 9.0
     - ``sg13g2_buf_4``
   * - ``downlink_data``
     - func
     - clk_bx
     - 1.5
     - 11.0
     - ``sg13g2_buf_4``
   * - ``uplink_data``
     - func
     - uplink_clk
     - hold 0.4
     - 6.5
     - 20 fF
   * - ``scan_mode``, ``scan_enable``, ``scan_in``
     - shift
     - scan_clk
     - 1.0
     - 10.0
     - ``sg13g2_buf_4``
   * - ``scan_out``
     - shift
     - scan_clk
     - 0.0
     - 10.0
     - 20 fF
   * - every other input or output
     -
     -
     -
     -
     - ``sg13g2_buf_4``, 20 fF

The serializer takes ``uplink_data`` at the rising edge of ``uplink_clk`` that
follows the launching edge. The data must settle at the pin within 8.045 ns
of the launching edge (14.545 ns less the 6.5 ns budget) and stay until 0.4 ns
after the next edge. ``scan_mode`` and ``scan_enable`` are static in
each mode and are held by case analysis. The resets are asynchronous inputs.

Hand-off views
--------------

The Makefile builds every view from a clean checkout. Timing views are written
one corner per session, because a session with several corners loaded gives
every view the slow clock-to-output.

=========================== ================== ==============================
view                        levels             corners or modes
=========================== ================== ==============================
GDS                         partition, top
LEF abstract                partition, top
Liberty timing model        partition, top     slow 1.08 V 125 C, typical
                                               1.20 V 25 C, fast 1.32 V -40 C
gate netlist (Verilog)      partition, top
SPEF                        partition, top     slow, typical, fast
SDC                         partition, top     ``func``, ``shift``
pin order                   partition, top
hold-buffer report          partition, top     by domain pair, macro pin and
                                               scan hop
=========================== ================== ==============================

The SRAM macros are the kit's two-port RM_IHPSG13_2P_256x32_c2_bm_bist (three
in each partition, four in the frame buffer) and RM_IHPSG13_2P_256x16_c2_bm_bist
(one in each partition). Their views are taken from the PDK and are not
included.
