# WIRE ESTIMATES
# Extraction of a routed top gave about 1.4 times the platform's signal wire
# capacitance per micron, and 0.70 ohm and 0.13 fF per micron on clock trunk
# nets routed at double width. Placement-stage estimates use figures near
# these, and the ECO stage balances the clock taps again on the extracted
# layout.
set_wire_rc -signal -resistance 2.07e-3 -capacitance 2.4e-4
set_wire_rc -clock -resistance 0.8e-3 -capacitance 1.6e-4

proc estimate_clock_parasitics {} {
  estimate_parasitics -placement
}
