# BIN 0 IN R0 AT THE WEST EDGE
# Its address pins face the die edge with no channel.
source [file join [file dirname [info script]] .. .. flow arrangement_compact.tcl]
rename arrange_macros compact_arrange_macros
proc arrange_macros {} {
    compact_arrange_macros
    uplevel #0 {set placements [lreplace $placements 3 3 R0]}
}
