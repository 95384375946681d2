# ============================================================================
# eco_si_hold.tcl : the hold buffer step of the signal-integrity ECO
# ============================================================================
# Sourced by flow/eco_si.tcl, which holds the shared procedures.

# Pins that the router reported without an access point, from this step's
# log (the Makefile names it 7_2_si_hold.log)
proc pins_without_access {} {
    set file [file join $::env(LOG_DIR) 7_2_si_hold.log]
    if {![file readable $file]} {
        error "eco_si: no log $file to read the router's pins from"
    }
    set log [open $file]
    set text [read $log]
    close $log
    set pins {}
    foreach {line pin} [regexp -all -inline -line {DRT-1231\] Pin (\S+) does not have access point} $text] {
        lappend pins $pin
    }
    return [lsort -unique $pins]
}

if {$step eq "hold"} {
    load_design 7_1_si_route.odb 7_1_si_route.sdc
    set block [ord::get_db_block]
    set margin $::env(ECO_SI_HOLD_MARGIN)
    set spef   $::env(RESULTS_DIR)/7_1_si_route.spef
    set copies [scaled_copies $spef]
    lap "SPEF copies"

    read_spef $spef
    set before_one [worst_by_mode min]
    read_window $copies
    set before_window [worst_by_mode min]
    lap "timing before"

    # Functional constraints with scan_en free, so that the shift hops get
    # repair with the functional paths, as in the flow's ECO stage
    read_constraints func
    source $flow_dir/scan_enable.tcl
    set_dont_use $::env(DONT_USE_CELLS)
    lassign [snapshot $block] cells_before pins_before

    # Fillers go, and come back after legalization where no new cell stands,
    # with their names, so that the start database's cells stay in place.
    set fillers {}
    foreach inst [$block getInsts] {
        if {[is_filler [[$inst getMaster] getName]]} {
            lappend fillers [list [$inst getName] [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
        }
    }
    remove_fillers
    global_route -start_incremental
    repair_timing -hold -hold_margin $margin -setup_margin $::env(SETUP_SLACK_MARGIN) -verbose
    lap "repair"

    # New cells and nets take names of their own (si_hold_N, si_hold_net_N),
    # so that sign-off's [frozen] check can except them by name.
    set added {}
    set resized {}
    set changed [dict create]
    set count 0
    foreach inst [$block getInsts] {
        set name [$inst getName]
        set master [[$inst getMaster] getName]
        if {![dict exists $cells_before $name]} {
            incr count
            $inst rename si_hold_$count
            lappend added [list si_hold_$count $master]
            dict set changed si_hold_$count 1
        } elseif {[lindex [dict get $cells_before $name] 0] ne $master} {
            lappend resized [list $name [lindex [dict get $cells_before $name] 0] $master]
            dict set changed $name 1
        }
    }
    set count 0
    foreach net [$block getNets] {
        if {![dict exists $pins_before [$net getName]] && [$net getSigType] ni {POWER GROUND}} {
            incr count
            $net rename si_hold_net_$count
        }
    }
    set removed {}
    dict for {name figures} $cells_before {
        if {[$block findInst $name] eq "NULL" && ![is_filler [lindex $figures 0]]} {
            lappend removed [list $name [lindex $figures 0]]
        }
    }

    # Legalization with every unchanged cell LOCKED, and one free site on
    # each side of every new cell, as in the flow's ECO stage (a new buffer
    # whose pin abuts a neighbour's left router markers there)
    set held {}
    foreach inst [$block getInsts] {
        if {[$inst getPlacementStatus] eq "PLACED" && ![dict exists $changed [$inst getName]]} {
            $inst setPlacementStatus LOCKED
            lappend held $inst
        }
    }
    set padded {}
    foreach item $added {
        lappend padded [lindex $item 0]
    }
    if {[llength $padded] > 0} {
        set_placement_padding -instances [get_cells $padded] -left 1 -right 1
    }
    detailed_placement
    if {[llength $padded] > 0} {
        set_placement_padding -instances [get_cells $padded] -left 0 -right 0
    }
    foreach inst $held {
        $inst setPlacementStatus PLACED
    }

    # Fillers again; each that stands where a removed one stood, as the same
    # master, takes its old name back, so that only the fillers around the
    # new cells change (named SI_FILLER_*).
    set old_fillers {}
    foreach item $fillers {
        lassign $item name master location orient
        dict set old_fillers [list $master {*}$location $orient] $name
    }
    filler_placement -prefix SI_FILLER_ $::env(FILL_CELLS)
    set restored 0
    set placed_again {}
    foreach inst [$block getInsts] {
        if {![string match SI_FILLER_* [$inst getName]]} continue
        set key [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
        if {[dict exists $old_fillers $key]} {
            $inst rename [dict get $old_fillers $key]
            dict set placed_again [dict get $old_fillers $key] 1
            incr restored
        }
    }
    set dropped {}
    foreach item $fillers {
        if {![dict exists $placed_again [lindex $item 0]]} {
            lappend dropped [lindex $item 0]
        }
    }
    global_connect
    check_placement -verbose
    lap "legalization and fillers"

    # Nets that changed
    lassign [snapshot $block] cells_after pins_after
    set touched [dict create]
    dict for {name pins} $pins_after {
        if {![dict exists $pins_before $name] || [dict get $pins_before $name] ne $pins} {
            dict set touched $name 1
        }
    }
    set moved 0
    dict for {name figures} $cells_after {
        if {[is_filler [lindex $figures 0]]} continue
        if {[dict exists $cells_before $name] && [dict get $cells_before $name] eq $figures} continue
        if {[dict exists $cells_before $name] && ![dict exists $changed $name]} {
            incr moved
        }
        foreach iterm [[$block findInst $name] getITerms] {
            set net [$iterm getNet]
            if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
                dict set touched [$net getName] 1
            }
        }
    }
    global_route -end_incremental
    lap "global routing"

    # Should the router stop in DRT-1231 on a pin that it names (a pin whose
    # access a new cell took), that pin's net is opened as well and the
    # route is tried again, at most three times in all, as in the flow's
    # ECO stage.
    set markers 0
    set attempts 0
    set no_access {}
    if {[dict size $touched] > 0} {
        dict for {name flag} $touched {
            open_net [$block findNet $name]
        }
        set saved [lower_rules {}]
        set markers ""
        while {$attempts < 3} {
            incr attempts
            if {![catch {route hold$attempts} result]} {
                set markers $result
                break
            }
            utl::warn FLW 973 "eco_si: $result"
            set opened 0
            foreach pin [pins_without_access] {
                if {$pin in $no_access} continue
                lappend no_access $pin
                set term [lindex [split $pin /] end]
                set inst_name [string range $pin 0 end-[expr {[string length $term] + 1}]]
                set inst [$block findInst $inst_name]
                if {$inst eq "NULL"} {
                    set inst [$block findInst [string map {"\\" ""} $inst_name]]
                }
                if {$inst eq "NULL" || [$inst findITerm $term] eq "NULL"} continue
                set net [[$inst findITerm $term] getNet]
                if {$net ne "NULL" && ![dict exists $touched [$net getName]]} {
                    dict set touched [$net getName] 1
                    open_net $net
                    incr opened
                }
            }
            if {$opened == 0} break
        }
        restore_rules $saved
        if {$markers eq ""} {
            error "eco_si: the hold route stopped after $attempts attempts"
        }
    }
    lap "detailed routing"
    if {![design_is_routed]} {
        error "eco_si: nets are left unrouted"
    }

    set written $::env(RESULTS_DIR)/7_2_si_hold.tmp.odb
    write_db $written
    extract [file tail $written] $::env(RESULTS_DIR)/7_2_si_hold.spef
    lap "extraction"

    # Timing after, from the new extraction
    set spef_after $::env(RESULTS_DIR)/7_2_si_hold.spef
    set copies_after [scaled_copies $spef_after]
    read_spef $spef_after
    set after_one [worst_by_mode min]
    read_window $copies_after
    set after_window [worst_by_mode min]
    foreach file [concat [dict values $copies] [dict values $copies_after]] {
        file delete $file
    }
    lap "timing after"

    set report [open $::env(REPORTS_DIR)/7_si_hold.rpt w]
    puts $report "Worst hold slack at FF (ps, endpoints under 0), extracted, before and after the hold step"
    puts $report "  window: coupling at 2 on late paths, 0 on early ones; repair margin $margin ps in the window"
    puts $report ""
    puts $report [format "  %-6s %-8s %18s %18s" mode parasitics before after]
    foreach mode {func shift} {
        foreach label {"factor 1" window} one [list $before_one $before_window] two [list $after_one $after_window] {
            lassign [dict get $one $mode] s1 n1
            lassign [dict get $two $mode] s2 n2
            puts $report [format "  %-6s %-8s %12.1f (%3d) %12.1f (%3d)" $mode $label $s1 $n1 $s2 $n2]
        }
    }
    puts $report ""
    puts $report [format "  %-34s %8d" "cells added" [llength $added]]
    puts $report [format "  %-34s %8d" "cells removed" [llength $removed]]
    puts $report [format "  %-34s %8d" "cells resized" [llength $resized]]
    puts $report [format "  %-34s %8d" "other cells moved" $moved]
    puts $report [format "  %-34s %8d" "fillers back in place, old name" $restored]
    puts $report [format "  %-34s %8d" "fillers not back (around new cells)" [llength $dropped]]
    puts $report [format "  %-34s %8d" "nets routed again" [dict size $touched]]
    puts $report [format "  %-34s %8d" "route attempts" $attempts]
    puts $report [format "  %-34s %8d" "pins without access point" [llength $no_access]]
    puts $report [format "  %-34s %8d" "router markers after the route" $markers]
    puts $report ""
    puts $report "Runtime (s from the start of the step)"
    foreach {phase seconds} $runtimes {
        puts $report [format "  %-40s %6d" $phase $seconds]
    }
    puts $report ""
    puts $report "Cells changed"
    foreach item $added {
        puts $report [format "  added    %-50s %s" {*}$item]
    }
    foreach item $resized {
        puts $report [format "  resized  %-50s %s -> %s" {*}$item]
    }
    foreach item $removed {
        puts $report [format "  removed  %-50s %s" {*}$item]
    }
    puts $report ""
    puts $report "Fillers of the start database not placed again"
    foreach name $dropped {
        puts $report "  $name"
    }
    close $report
    utl::info FLW 971 "eco_si: [llength $added] cells added, [llength $resized] resized, [dict size $touched] nets routed again, $markers router markers"
    exec cp $::env(RESULTS_DIR)/7_1_si_route.sdc $::env(RESULTS_DIR)/7_2_si_hold.sdc
    file rename -force $written $::env(RESULTS_DIR)/7_2_si_hold.odb
    exit
}

