# Flow settings of the low-power revision of the 1066 MHz grade: the grade's,
# with the changes below. Each change names the run whose paths gave its reason.
source [file join [file dirname [info script]] settings_1066.tcl]

# Setup margin of the repair in every mode after the tree, on placement
# estimates. Routing took 31.6 ps from func in the first layout run
# (+39.4 ps placed, +7.8 ps routed), so the repair aims 20 ps above the period.
set tree_setup_margin 20

# Slew limit of the repair on the routed layout. Sign-off read up to 345.6 ps at
# SS on nets that the flow's own check had under the library's 320 ps in the
# second layout run, so the repair aims 60 ps lower.
set repair_max_slew 260
