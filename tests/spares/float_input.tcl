# Leaves input A of the first spare NAND floating.
set block [ord::get_db_block]
set names [lsort [lmap inst [$block getInsts] {
    expr {[string match spare_*_nand0 [$inst getName]] ? [$inst getName] : [continue]}
}]]
if {![llength $names]} {
    error "no spare NAND in the layout"
}
set inst [$block findInst [lindex $names 0]]
set iterm [$inst findITerm A]
set net [$iterm getNet]
$inst setDoNotTouch 0
$net setDoNotTouch 0
$iterm disconnect
$net setDoNotTouch 1
$inst setDoNotTouch 1
puts "[$inst getName]/A left floating, was on [$net getName]"
write_db $::env(SPARE_FAULT_OUT)
