# OUTLINE AT 55% ON THE RELEASE'S BASIS
# About 3.8 mm2, outside the compact's bounds on utilization and die area.
source [file join [file dirname [info script]] .. .. flow arrangement_compact.tcl]
set core_utilization 0.55
