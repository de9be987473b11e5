source [file join [file dirname [info script]] .. flow spares.tcl]

# CLOCK TRACE
# From a clock pin up through the tree's buffers and inverters to the clock mux of its domain.
# Returns {domain root_net cells}, with the domain empty where the trace ends elsewhere.
proc spare_clock_trace {iterm} {
    global spare_clock_muxes
    set cells {}
    set net [$iterm getNet]
    while {$net ne "NULL" && [llength $cells] < 64} {
        set driver NULL
        foreach candidate [$net getITerms] {
            if {[$candidate isOutputSignal]} {
                set driver [$candidate getInst]
            }
        }
        if {$driver eq "NULL"} {
            break
        }
        foreach {domain mux_name} $spare_clock_muxes {
            if {[$driver getName] eq $mux_name} {
                return [list $domain [$net getName] $cells]
            }
        }
        lappend cells [$driver getName]
        set inputs [lmap candidate [$driver getITerms] {expr {[$candidate isInputSignal] ? $candidate : [continue]}}]
        if {[llength $inputs] != 1 && ![regexp {dlclkp} [[$driver getMaster] getName]]} {
            break
        }
        set input [expr {[llength $inputs] == 1 ? [lindex $inputs 0] : [$driver findITerm CLK]}]
        set net [$input getNet]
    }
    return [list {} [expr {[$iterm getNet] eq "NULL" ? "-" : [[$iterm getNet] getName]}] $cells]
}

# CHAIN PLACES
# Each scan input is followed from flop to flop through the scan data pins, and through the
# buffers and inverters that repair puts between them. Returns a dict of flop name to {chain position}.
proc spare_chain_places {} {
    set block [ord::get_db_block]
    set places {}
    foreach bterm [$block getBTerms] {
        if {![regexp {^scan_in\[([0-9]+)\]$} [$bterm getName] - chain]} {
            continue
        }
        set net [$bterm getNet]
        set position 0
        while {$net ne "NULL" && $position <= [llength [$block getInsts]]} {
            set next {}
            set pending [list $net]
            while {[llength $pending]} {
                set pending [lassign $pending current]
                foreach iterm [$current getITerms] {
                    if {![$iterm isInputSignal]} {
                        continue
                    }
                    set inst [$iterm getInst]
                    set inputs [lmap candidate [$inst getITerms] {expr {[$candidate isInputSignal] ? $candidate : [continue]}}]
                    set outputs [lmap candidate [$inst getITerms] {expr {[$candidate isOutputSignal] ? $candidate : [continue]}}]
                    if {[[$iterm getMTerm] getName] eq "SCD"} {
                        lappend next $inst
                    } elseif {[llength $inputs] == 1 && [llength $outputs] == 1 && [[lindex $outputs 0] getNet] ne "NULL"} {
                        lappend pending [[lindex $outputs 0] getNet]
                    }
                }
            }
            if {[llength $next] != 1} {
                break
            }
            set inst [lindex $next 0]
            dict set places [$inst getName] [list $chain $position]
            incr position
            set net [[$inst findITerm Q] getNet]
        }
    }
    return $places
}

# SPARE RECORDS
# One dict for each spare: instance, master, x and y of its origin in um, cluster, ties as
# pin:net pairs, clock net, domain and root net, chain and position, and the value that a flop
# captures with scan enable low (its D tie).
proc spare_records {} {
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set places [spare_chain_places]
    set used [spare_used_roles]
    set records {}
    set spares {}
    foreach inst [$block getInsts] {
        if {[is_spare $inst]} {
            dict set spares [$inst getName] $inst
        }
    }
    foreach name [lsort [dict keys $spares]] {
        set inst [dict get $spares $name]
        set cluster [expr {[regexp {^spare_([^_]+)_} $name - found] ? $found : "-"}]
        lassign [$inst getLocation] x y
        set ties {}
        set clock_net -
        set domain -
        set root -
        set capture -
        foreach iterm [$inst getITerms] {
            set pin [[$iterm getMTerm] getName]
            set net [$iterm getNet]
            if {$pin eq "CLK"} {
                lassign [spare_clock_trace $iterm] domain root
                set domain [expr {$domain eq "" ? "-" : $domain}]
                set clock_net [expr {$net eq "NULL" ? "-" : [$net getName]}]
            } elseif {[$iterm isInputSignal] && $pin ni {SCD SCE}} {
                lappend ties $pin:[expr {$net eq "NULL" ? "-" : [$net getName]}]
            }
            if {$pin eq "D" && $net ne "NULL"} {
                foreach load [$net getITerms] {
                    if {[$load isOutputSignal] && [[$load getMTerm] getName] in {LO HI}} {
                        set capture [expr {[[$load getMTerm] getName] eq "HI"}]
                    }
                }
            }
        }
        set chain -
        set position -
        if {[dict exists $places $name]} {
            lassign [dict get $places $name] chain position
        }
        set use [expr {[dict exists $used $name] ? [string map {" " _} [dict get $used $name]] : "-"}]
        set output -
        foreach iterm [$inst getITerms] {
            if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL" && [llength [[$iterm getNet] getITerms]] > 1} {
                set output [[$iterm getNet] getName]
            }
        }
        lappend records [dict create instance $name master [[$inst getMaster] getName] \
            x [format %.2f [expr {$x / double($dbu)}]] y [format %.2f [expr {$y / double($dbu)}]] \
            cluster $cluster ties [expr {[llength $ties] ? [join $ties ,] : "-"}] clock_net $clock_net \
            domain $domain root $root chain $chain position $position capture $capture use $use output $output]
    }
    return $records
}

set spare_map_columns {instance master x y cluster ties clock_net domain root chain position capture}

# SPARES IN USE
# A metal fix lists the spares it takes with their roles (SPARE_USED, a table with the columns
# instance and role); others are free.
proc spare_used_roles {} {
    set roles {}
    if {![info exists ::env(SPARE_USED)] || $::env(SPARE_USED) eq ""} {
        return $roles
    }
    set file [open $::env(SPARE_USED)]
    set columns [split [gets $file] \t]
    set instance [lsearch -exact $columns instance]
    set role [lsearch -exact $columns role]
    if {$instance < 0 || $role < 0} {
        error "$::env(SPARE_USED) has no columns instance and role"
    }
    while {[gets $file line] >= 0} {
        set fields [split $line \t]
        dict set roles [lindex $fields $instance] [lindex $fields $role]
    }
    close $file
    if {![dict size $roles]} {
        error "$::env(SPARE_USED) lists no spare"
    }
    return $roles
}

proc write_spare_map {path {records {}}} {
    global spare_map_columns
    if {![llength $records]} {
        set records [spare_records]
    }
    # A map of a metal fix adds each spare's role and output net.
    set columns $spare_map_columns
    if {[llength [lsearch -all -exact [lmap record $records {dict get $record use}] -]] < [llength $records]} {
        lappend columns use output
    }
    set file [open $path w]
    puts $file [join $columns \t]
    foreach record $records {
        puts $file [join [lmap column $columns {dict get $record $column}] \t]
    }
    close $file
    puts "Spare map: [llength $records] spares in $path"
}

if {[info exists ::env(SPARE_MAP)]} {
    write_spare_map $::env(SPARE_MAP)
}
