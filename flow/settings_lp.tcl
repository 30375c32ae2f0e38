# Flow settings of the low-power revision of the 1066 MHz grade: the grade's,
# with the changes below. Each change names the run whose paths gave its reason.
source [file join [file dirname [info script]] settings_1066.tcl]
