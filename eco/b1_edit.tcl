set ::clock_tree_built 1
set flow_dir [file normalize [file join [file dirname [info script]] .. flow]]
source $flow_dir/setup.tcl
source [file join [file dirname [info script]] eco1_common.tcl]

read_db $::env(B1_START_DB)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set eco_dir $::env(ECO_DIR)
set reports $eco_dir/reports
file mkdir $reports

# REGISTERS STORED INVERTED
# The reset value of each of these bits changes, and a flop's reset kind can't change in metal.
set inverted_bits {
    dll_kp 2  dll_ki 1  dll_ki 2  dll_len 0
    lock_tol 5  lock_tol 6  lock_tol 9  lock_tol 11  lock_tol 12  lock_tol 13  lock_tol 14  lock_tol 15
    lock_count 0  lock_count 1  lock_count 2
}
set id_bits {8 9}

# Spares that give the complement of one input, with the pins that take it, in order of choice.
# Pins left out stay on the cluster's low tie, and an xor2 takes the high tie on B.
set inverting_spares {
    sky130_fd_sc_hd__inv_1   {A}
    sky130_fd_sc_hd__nand2_1 {A B}
    sky130_fd_sc_hd__nor2_1  {A B}
    sky130_fd_sc_hd__a21oi_1 {B1}
    sky130_fd_sc_hd__xnor2_1 {A}
    sky130_fd_sc_hd__o21ai_1 {A1 B1}
    sky130_fd_sc_hd__xor2_1  {A}
}
# A Q side drives the register's three former loads, so it takes one of the kinds whose weaker
# edge still has two transistors in parallel or one alone. On B0's layout an xnor2 and a nor2 on
# Q sides left 0.87 and 0.78 ns of slew at ss against the limit of 0.75 ns.
set driving_spares {sky130_fd_sc_hd__inv_1 sky130_fd_sc_hd__nand2_1}
set select_spare sky130_fd_sc_hd__mux2_1

# Each kind's wire is weighed by its weaker edge against an inverter's: a NAND2 with joined inputs
# falls through two transistors in series but rises through two in parallel, and counts 1.4, the
# others with two in series 1.8, the xor kinds 2.0.
set weakness {
    sky130_fd_sc_hd__inv_1 1.0  sky130_fd_sc_hd__nand2_1 1.4  sky130_fd_sc_hd__mux2_1 1.0
    sky130_fd_sc_hd__a21oi_1 1.8  sky130_fd_sc_hd__o21ai_1 1.8  sky130_fd_sc_hd__nor2_1 1.8
    sky130_fd_sc_hd__xnor2_1 2.0  sky130_fd_sc_hd__xor2_1 2.0
}

# QUERIES
proc register_flop {name bit} {
    global block
    set prefix "u_apb_regs.$name\[$bit\]\$"
    set found {}
    foreach inst [$block getInsts] {
        if {[string first $prefix [string map {\\ {}} [$inst getName]]] == 0} {
            lappend found $inst
        }
    }
    if {[llength $found] != 1} {
        error "u_apb_regs.$name\[$bit\]: [llength $found] flops found"
    }
    return [lindex $found 0]
}

proc driver_of {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return $iterm
        }
    }
    return NULL
}

proc pin_name {iterm} {
    return "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
}

proc centre {inst} {
    set box [$inst getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Spares of the map that are still unused in the database: every input on its cluster's ties and
# the output open.
set spares {}
set file [open $::env(B1_SPARE_MAP)]
gets $file header
set columns [split $header \t]
while {[gets $file line] >= 0} {
    set record [dict create {*}[concat {*}[lmap column $columns value [split $line \t] {list $column $value}]]]
    set inst [$block findInst [dict get $record instance]]
    if {$inst eq "NULL"} {
        error "spare [dict get $record instance] of the spare map is not in the database"
    }
    dict set spares [dict get $record instance] [dict create inst $inst master [dict get $record master] \
        cluster [dict get $record cluster]]
}
close $file

proc spare_is_free {inst} {
    set cluster [lindex [split [$inst getName] _] 1]
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {[$iterm isOutputSignal] && $net ne "NULL" && [llength [$net getITerms]] > 1} {
            return 0
        }
        if {[$iterm isInputSignal] && ($net eq "NULL" || ![string match spare_${cluster}_* [$net getName]])} {
            return 0
        }
    }
    return 1
}

# The free spare of the kinds given whose wire to the pins given, estimated as the sum of the
# distances and weighed by the kind's weakness, is least.
set taken {}
proc take_spare {masters pins} {
    global spares taken weakness
    set best {}
    dict for {name spare} $spares {
        set master [dict get $spare master]
        if {[dict exists $taken $name] || $master ni $masters || ![spare_is_free [dict get $spare inst]]} {
            continue
        }
        set place [centre [dict get $spare inst]]
        set wire 0
        foreach pin $pins {
            set wire [expr {$wire + [distance $place [centre [$pin getInst]]]}]
        }
        set cost [expr {$wire * [dict get $weakness $master]}]
        if {$best eq {} || $cost < [lindex $best 0]} {
            set best [list $cost $name]
        }
    }
    if {$best eq {}} {
        error "no free spare of [join $masters {, }] left"
    }
    dict set taken [lindex $best 1] 1
    return [dict get $spares [lindex $best 1] inst]
}

# EDITS
# dont_touch is cleared on a spare and its cluster's tie nets only while its pins are moved.
set changed {}
set records {}
proc mark_changed {net} {
    global changed
    dict set changed [$net getName] 1
}

proc move_pin {iterm net} {
    set old [$iterm getNet]
    if {$old ne "NULL"} {
        mark_changed $old
    }
    $iterm disconnect
    $iterm connect $net
    mark_changed $net
}

proc with_spare {inst script} {
    global block
    set cluster [lindex [split [$inst getName] _] 1]
    set ties [lmap suffix {lo hi} {$block findNet spare_${cluster}_$suffix}]
    $inst setDoNotTouch 0
    foreach tie $ties {
        $tie setDoNotTouch 0
    }
    uplevel 1 $script
    $inst setDoNotTouch 1
    foreach tie $ties {
        $tie setDoNotTouch 1
    }
}

proc output_of {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal]} {
            return $iterm
        }
    }
    error "[$inst getName] has no output"
}

# Connects a spare as the complement of net input onto a new net, and returns that net.
proc invert_onto {inst input name} {
    global block inverting_spares
    set new [odb::dbNet_create $block $name]
    set master [[$inst getMaster] getName]
    set cluster [lindex [split [$inst getName] _] 1]
    with_spare $inst {
        foreach pin [dict get $inverting_spares $master] {
            move_pin [$inst findITerm $pin] $input
        }
        if {$master eq "sky130_fd_sc_hd__xor2_1"} {
            move_pin [$inst findITerm B] [$block findNet spare_${cluster}_hi]
        }
        move_pin [output_of $inst] $new
    }
    return $new
}

# Q sides first, which drive the longer wires, then D sides from the spares left.
set plans {}
foreach {name bit} $inverted_bits {
    set flop [register_flop $name $bit]
    set d_pin [$flop findITerm D]
    set q_pin [$flop findITerm Q]
    set d_net [$d_pin getNet]
    set q_net [$q_pin getNet]

    # The scan path from Q to the next flop's scan input stays as it is.
    set scan_loads {}
    set loads {}
    foreach iterm [$q_net getITerms] {
        if {$iterm eq $q_pin} {
            continue
        }
        if {[[$iterm getMTerm] getName] eq "SCD"} {
            lappend scan_loads $iterm
        } else {
            lappend loads $iterm
        }
    }
    if {[llength $scan_loads] != 1 || ![llength $loads]} {
        error "$name\[$bit\]: [llength $scan_loads] scan loads and [llength $loads] other loads on [$q_net getName]"
    }
    lappend plans [dict create name $name bit $bit flop $flop d_pin $d_pin q_pin $q_pin d_net $d_net q_net $q_net \
        loads $loads scan [lindex $scan_loads 0]]
}

foreach plan $plans {
    dict with plan {
        set q_spare [take_spare $driving_spares [concat [list $q_pin] $loads]]
        set value [invert_onto $q_spare $q_net b1_${name}_${bit}_value]
        foreach iterm $loads {
            move_pin $iterm $value
        }
        lappend records [list [$q_spare getName] [[$q_spare getMaster] getName] "$name\[$bit\] Q" [$q_net getName] [$value getName]]
        puts "ECO: $name\[$bit\] Q side [$q_spare getName], [llength $loads] loads moved, scan path to [pin_name $scan] kept"
    }
}

foreach plan $plans {
    dict with plan {
        set d_spare [take_spare [dict keys $inverting_spares] [list [driver_of $d_net] $d_pin]]
        set stored_d [invert_onto $d_spare $d_net b1_${name}_${bit}_stored_d]
        move_pin $d_pin $stored_d
        lappend records [list [$d_spare getName] [[$d_spare getMaster] getName] "$name\[$bit\] D" [$d_net getName] [$stored_d getName]]
        puts "ECO: $name\[$bit\] D side [$d_spare getName]"
    }
}

# ID DECODE
# The net whose cone holds only apb_paddr[11:2] and that is true exactly at word 0, found among the
# drivers of the read multiplexer's inputs by evaluating every address.
proc cone_function {net inputs depth} {
    if {[$net getBTerms] ne ""} {
        set port [[lindex [$net getBTerms] 0] getName]
        if {[regexp {^apb_paddr\[([0-9]+)\]$} $port - index] && $index >= 2} {
            return "\$a($index)"
        }
        return ""
    }
    set driver [driver_of $net]
    if {$driver eq "NULL" || $depth == 0} {
        return ""
    }
    set inst [$driver getInst]
    set master [regsub {^sky130_fd_sc_hd__} [[$inst getMaster] getName] {}]
    set in {}
    foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal]} {
            if {[$iterm getNet] eq "NULL"} {
                return ""
            }
            set function [cone_function [$iterm getNet] $inputs [expr {$depth - 1}]]
            if {$function eq ""} {
                return ""
            }
            dict set in [[$iterm getMTerm] getName] "($function)"
        }
    }
    switch -regexp -- $master {
        {^(buf|clkbuf|dlygate4sd[0-9]|dlymetal6s2s)_} { return [dict get $in A] }
        {^(inv|clkinv)_}  { return "!([dict get $in A])" }
        {^and2_}  { return "[dict get $in A] && [dict get $in B]" }
        {^or2_}   { return "[dict get $in A] || [dict get $in B]" }
        {^nor4_}  { return "!([dict get $in A] || [dict get $in B] || [dict get $in C] || [dict get $in D])" }
        {^or4b_}  { return "[dict get $in A] || [dict get $in B] || [dict get $in C] || !([dict get $in D_N])" }
        {^o21ai_} { return "!(([dict get $in A1] || [dict get $in A2]) && [dict get $in B1])" }
        {^nor2_}  { return "!([dict get $in A] || [dict get $in B])" }
        {^nand2_} { return "!([dict get $in A] && [dict get $in B])" }
    }
    return ""
}

proc is_word_zero {net} {
    set function [cone_function $net {} 10]
    if {$function eq ""} {
        return 0
    }
    for {set word 0} {$word < 1024} {incr word} {
        for {set index 2} {$index < 12} {incr index} {
            set a($index) [expr {($word >> ($index - 2)) & 1}]
        }
        if {[expr $function] != ($word == 0)} {
            return 0
        }
    }
    return 1
}

# The read multiplexer gate of a bit, past the hold buffers on apb_prdata's D pin.
proc read_gate {bit} {
    set flop [register_flop apb_prdata $bit]
    set net [[$flop findITerm D] getNet]
    while 1 {
        set gate [[driver_of $net] getInst]
        if {![regexp {__(clkbuf|buf|dlygate)} [[$gate getMaster] getName]]} {
            return $gate
        }
        set net [[$gate findITerm A] getNet]
    }
}

# Inputs of a gate whose cone reaches the bit's local register freq_nom within a few levels.
proc local_input {gate bit} {
    set found {}
    foreach iterm [$gate getITerms] {
        if {![$iterm isInputSignal]} {
            continue
        }
        set pending [list [list [$iterm getNet] 4]]
        while {[llength $pending]} {
            set pending [lassign $pending item]
            lassign $item net depth
            if {[string map {\\ {}} [$net getName]] eq "u_apb_regs.freq_nom\[$bit\]"} {
                lappend found $iterm
                break
            }
            set driver [driver_of $net]
            if {$depth > 0 && $driver ne "NULL" && ![string match *sdf* [[[$driver getInst] getMaster] getName]]} {
                foreach input [[$driver getInst] getITerms] {
                    if {[$input isInputSignal] && [$input getNet] ne "NULL"} {
                        lappend pending [list [$input getNet] [expr {$depth - 1}]]
                    }
                }
            }
        }
    }
    if {[llength $found] != 1} {
        error "read gate [$gate getName] of bit $bit: [llength $found] inputs with local data"
    }
    return [lindex $found 0]
}

set decode {}
set gates {}
foreach bit $id_bits {
    set gate [read_gate $bit]
    dict set gates $bit $gate
    foreach iterm [$gate getITerms] {
        if {[$iterm isInputSignal]} {
            set pending [list [list [$iterm getNet] 3]]
            while {[llength $pending] && $decode eq {}} {
                set pending [lassign $pending item]
                lassign $item net depth
                if {[is_word_zero $net]} {
                    set decode $net
                    break
                }
                set driver [driver_of $net]
                if {$depth > 0 && $driver ne "NULL"} {
                    foreach input [[$driver getInst] getITerms] {
                        if {[$input isInputSignal] && [$input getNet] ne "NULL"} {
                            lappend pending [list [$input getNet] [expr {$depth - 1}]]
                        }
                    }
                }
            }
        }
    }
}
if {$decode eq {}} {
    error "no net of the read multiplexer decodes word 0"
}
puts "ECO: ID decode [$decode getName], true at word 0 alone of 1,024"

# ID BITS 8 AND 9
# At the ID address the local data net of each bit reads 1 in B0 (bit 8 true, bit 9 through an
# inverting read gate). A spare mux passes it elsewhere and the cluster's low tie at word 0, so
# both bits flip. An and-or-invert gate that drives the local data has no output stage and can't
# drive the wire to a cluster (bit 9's a221oi_1 gave 1.19 ns of slew at ss), so there the mux goes
# on its lone OR input C1, which reads 0 at the ID address and takes the high tie.
foreach bit $id_bits {
    set gate [dict get $gates $bit]
    set iterm [local_input $gate $bit]
    set tie lo
    set driver [[driver_of [$iterm getNet]] getInst]
    if {[regexp {__a[0-9]+oi_} [[$driver getMaster] getName]] && [$driver findITerm C1] ne "NULL"} {
        set iterm [$driver findITerm C1]
        set tie hi
    }
    set local [$iterm getNet]
    set mux [take_spare [list $select_spare] [list [driver_of $local] [driver_of $decode] $iterm]]
    set cluster [lindex [split [$mux getName] _] 1]
    set selected [odb::dbNet_create $block b1_id_bit_${bit}_local]
    with_spare $mux {
        move_pin [$mux findITerm A0] $local
        move_pin [$mux findITerm S] $decode
        if {$tie eq "hi"} {
            move_pin [$mux findITerm A1] [$block findNet spare_${cluster}_hi]
        }
        move_pin [output_of $mux] $selected
    }
    move_pin $iterm $selected
    lappend records [list [$mux getName] [[$mux getMaster] getName] "ID bit $bit" "[$local getName] [$decode getName]" [$selected getName]]
    puts "ECO: ID bit $bit by [$mux getName] into [pin_name $iterm], [expr {$tie eq "hi" ? "high" : "low"}] at word 0"
}

# RECORD
set file [open $reports/b1_spares.tsv w]
puts $file [join {instance master role inputs output} \t]
foreach record $records {
    puts $file [join $record \t]
}
close $file
set file [open $reports/b1_inverted_flops.txt w]
foreach {name bit} $inverted_bits {
    puts $file [string map {\\ {}} [[register_flop $name $bit] getName]]
}
close $file

# WIRES OF THE CHANGED NETS
set names [lsort [dict keys $changed]]
foreach name $names {
    set net [$block findNet $name]
    if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
    }
}
set file [open $reports/b1_changed_nets.txt w]
puts $file [join $names \n]
close $file
puts "ECO: [llength $records] spares taken, [llength $names] nets changed"

# DEF holds no dont_touch, so the final stage, which reads the routed DEF, takes it from this list.
set file [open $eco_dir/b1_dont_touch.txt w]
foreach inst [$block getInsts] {
    if {[$inst isDoNotTouch]} {
        puts $file "inst [$inst getName]"
    }
}
foreach net [$block getNets] {
    if {[$net isDoNotTouch]} {
        puts $file "net [$net getName]"
    }
}
close $file

write_db $eco_dir/b1_edit.odb
write_def $eco_dir/b1_edit.def
