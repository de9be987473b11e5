# TRIAL WITH A CHANNEL WEST OF BIN 0
# Bin 0 in R0 with a 60 um channel to its west needs a row of 2,219 um, so the die takes the upper
# aspect at the area limit: 2,251.7 by 1,553.1 um (3,497,160 um2, 1.450).
source [file join [file dirname [info script]] arrangement_compact.tcl]
set core_size {2229.62 1531.36}
set bin0_side west
set macro_plan [lreplace $macro_plan 0 3 bin 0 R0 north]
