# BIN 3 5 UM FROM THE KEEP-OUT
# Its west edge carries only port-1 tie-offs, which must keep 10 um.
source [file join [file dirname [info script]] .. .. flow arrangement_compact.tcl]
set keepout_to_bin 5.0
