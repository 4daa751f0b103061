# WIRE ESTIMATES
# Extraction of a routed top gave about 1.4 times the platform's signal wire
# capacitance per micron. Its wide trunk and tap nets gave 0.70 ohm and
# 0.13 fF per micron, and its leaf nets are short, so clock nets are
# estimated near the trunk's figures. Placement-stage estimates use these,
# so that the tree is balanced and setup repaired on what routing gives.
set_wire_rc -signal -resistance 2.07e-3 -capacitance 2.4e-4
set_wire_rc -clock -resistance 0.8e-3 -capacitance 1.6e-4

proc estimate_clock_parasitics {} {
  estimate_parasitics -placement
}
