# Flow settings of the 1066 MHz speed grade: the 1.0 GHz grade's, with the
# changes below. Each change names the run whose paths gave its reason.
source [file join [file dirname [info script]] settings.tcl]
set recovery_margin 10
