# ============================================================================
# eco_si.tcl : signal-integrity ECO on release 1.2's final database
# ============================================================================
# The stage changes release 1.2's routed database (6_final.odb) in three
# sessions, chosen by ECO_SI_STEP:
#
#   route  Clock nets on an SRAM clock pin, and clock nets whose
#          coupling to data nets exceeds ECO_SI_COUPLING_FF, take the rule
#          SI_CLK (double spacing) and are routed again
#          under it; the router moves the data wires beside them as it
#          needs. No cell changes. Writes 7_1_si_route.odb and its SPEF.
#   hold   FF alone, with the coupling grounded at 2 on late paths and 0 on
#          early ones (the window of scripts/coupling_bound.tcl): hold
#          buffers where the data path is short of the window's margin,
#          then the plan's margin at factor 1; the new cells are legalized
#          with every other cell held, and only their nets are routed.
#          Writes 7_2_si_hold.odb and its SPEF.
#   check  SS alone: setup at factor 1 and in the window, func and shift.
#
# Reports go to REPORTS_DIR/7_si_*.rpt. A session that fails leaves no
# database of its own.

set step     $::env(ECO_SI_STEP)
set flow_dir [file dirname [info script]]
set started  [clock seconds]
set runtimes {}

source $::env(SCRIPTS_DIR)/load.tcl

proc lap {phase} {
    global started runtimes
    lappend runtimes $phase [expr {[clock seconds] - $started}]
}

proc read_constraints {mode} {
    set ::env(SIGNOFF_MODE) $mode
    set ::clock_tree_built 1
    uplevel #0 [list source $::env(SANTOLINA_SDC)]
}

# Extraction of a database of the results folder in a session of its own
# (flow/extract.tcl), as the ECO stage of release 1.2 does
proc extract {odb spef} {
    set ::env(EXTRACT_ODB)  $odb
    set ::env(EXTRACT_SPEF) $spef
    exec openroad -no_init -no_splash -threads $::env(NUM_CORES) -exit \
        [file join $::flow_dir extract.tcl] >@ stdout 2>@ stderr
}

# Copies of a SPEF with every coupling value scaled (flow/spef_scale.py)
proc scaled_copies {spef} {
    set copies {}
    foreach factor {0 2} {
        dict set copies $factor [file rootname $spef]_x$factor.spef
    }
    exec python3 [file join $::flow_dir spef_scale.py] $spef \
        0 [dict get $copies 0] 2 [dict get $copies 2] >@ stdout 2>@ stderr
    return $copies
}

# Clock nets: every net that a pin of a clock's network drives, found from
# the clock sources through each cell whose output carries the clock
proc clock_nets {} {
    set block [ord::get_db_block]
    set found {}
    set waiting {}
    foreach clock [all_clocks] {
        foreach pin [get_property $clock sources] {
            set bterm [$block findBTerm [get_full_name $pin]]
            if {$bterm ne "NULL" && [$bterm getNet] ne "NULL"} {
                dict set found [[$bterm getNet] getName] 1
                lappend waiting [$bterm getNet]
            }
        }
    }
    while {[llength $waiting]} {
        set net [lindex $waiting 0]
        set waiting [lrange $waiting 1 end]
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            set inst [$iterm getInst]
            foreach out [$inst getITerms] {
                if {![$out isOutputSignal] || [$out getNet] eq "NULL"} continue
                set pin [sta::find_pin "[$inst getName]/[[$out getMTerm] getName]"]
                if {$pin eq "NULL" || $pin eq "" || ![sta::is_clock $pin]} continue
                set name [[$out getNet] getName]
                if {[dict exists $found $name]} continue
                dict set found $name 1
                lappend waiting [$out getNet]
            }
        }
    }
    return [dict keys $found]
}

# Nets on the SRAM clock pins: name -> the SRAM. The nets further up each
# SRAM's clock path are left to the coupling threshold: they couple little
# (under 1 fF to data, run 18's first route), and routing them again under
# the rule moved the SRAMs' clock arrival at factor 1 by up to 11 ps.
proc sram_clock_nets {clocks} {
    set block [ord::get_db_block]
    set found {}
    foreach inst [$block getInsts] {
        if {![[$inst getMaster] isBlock]} continue
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {![$iterm isInputSignal] || $net eq "NULL" || [$net getName] ni $clocks} continue
            dict set found [$net getName] [$inst getName]
        }
    }
    return $found
}

# Coupling of the clock nets (flow/spef_coupling.py): name -> {ground total
# to_clock aggressors}
proc clock_coupling {spef nets} {
    set list_file $::env(RESULTS_DIR)/7_si_clock_nets.txt
    set table_file $::env(RESULTS_DIR)/7_si_clock_coupling.tsv
    set stream [open $list_file w]
    puts $stream [join $nets \n]
    close $stream
    exec python3 [file join $::flow_dir spef_coupling.py] $spef $list_file $table_file --top 3 \
        >@ stdout 2>@ stderr
    set table {}
    set stream [open $table_file]
    foreach line [split [read $stream] \n] {
        if {$line eq "" || [string index $line 0] eq "#"} continue
        lassign [split $line \t] net ground total listed aggressors
        dict set table $net [list $ground $total $listed $aggressors]
    }
    close $stream
    return $table
}

# Router markers of a report
proc count_markers {report} {
    set file [open $report]
    set text [read $file]
    close $file
    return [regexp -all -line {^\s*violation type:} $text]
}

# The M1 and M2 spacing of every rule drops to the LEF's while the router
# runs, and is put back after it: the router writes the tapered shapes of a
# ruled net near its pins without the rule and reads them back under it
# (record 17), which would make false markers on every ruled net that this
# session does not route.
proc lower_rules {names} {
    set block [ord::get_db_block]
    set tech [[ord::get_db] getTech]
    set saved {}
    foreach rule [$block getNonDefaultRules] {
        if {[$rule getName] in $names} continue
        foreach name {M1 M2} {
            set layer_rule [$rule getLayerRule [$tech findLayer $name]]
            if {$layer_rule ne "NULL"} {
                lappend saved $layer_rule [$layer_rule getSpacing]
                $layer_rule setSpacing [[$tech findLayer $name] getSpacing]
            }
        }
    }
    return $saved
}

proc restore_rules {saved} {
    foreach {layer_rule spacing} $saved {
        $layer_rule setSpacing $spacing
    }
}

proc route {label} {
    set report $::env(REPORTS_DIR)/7_si_drc_$label.rpt
    set_thread_count $::env(ROUTE_CORES)
    set failed [catch {
        detailed_route -output_drc $report \
            -output_maze $::env(RESULTS_DIR)/7_si_maze.log -verbose 1
    } message]
    set_thread_count $::env(NUM_CORES)
    if {$failed} {
        error "eco_si: $label routing stopped: $message"
    }
    return [count_markers $report]
}

proc open_net {net} {
    if {$net ne "NULL" && [$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
    }
}

# ============================================================================
# route: the clock rule
# ============================================================================

if {$step eq "route"} {
    load_design 6_final.odb 6_final.sdc
    set block [ord::get_db_block]
    set tech  [[ord::get_db] getTech]
    read_constraints func

    set clocks [clock_nets]
    set srams  [sram_clock_nets $clocks]
    set table  [clock_coupling $::env(RESULTS_DIR)/6_final.spef $clocks]
    set threshold $::env(ECO_SI_COUPLING_FF)
    lap "clock nets and their coupling"

    # The rule: the LEF's width at double its spacing on every layer, as the
    # clock tree's own rules (CTS_NDR_*) have it on the trunks
    set rule [odb::dbTechNonDefaultRule_create $block SI_CLK]
    foreach name {M1 M2 M3 M4 M5 M6 M7 M8 M9} {
        set layer [$tech findLayer $name]
        set layer_rule [odb::dbTechLayerRule_create $rule $layer]
        $layer_rule setWidth   [$layer getWidth]
        $layer_rule setSpacing [expr {2 * [$layer getSpacing]}]
    }

    # Nets that take it, with the reason and their coupling to data
    set chosen {}
    set kept {}
    foreach net $clocks {
        lassign [dict get $table $net] ground total listed aggressors
        set to_data [expr {$total - $listed}]
        set reasons {}
        if {[dict exists $srams $net]} {
            lappend reasons "SRAM clock ([dict get $srams $net])"
        }
        if {$to_data > $threshold} {
            lappend reasons "coupling"
        }
        if {[llength $reasons] == 0} continue
        # A net that has the tree's rule already keeps it and its wires.
        set db_net [$block findNet $net]
        set old [$db_net getNonDefaultRule]
        if {$old ne "NULL"} {
            lappend kept [list $net [$old getName] $to_data $ground [join $reasons ", "] $aggressors]
            continue
        }
        lappend chosen [list $net - $to_data $ground [join $reasons ", "] $aggressors]
        $db_net setNonDefaultRule $rule
        open_net $db_net
    }
    lap "rule on [llength $chosen] nets"

    set saved [lower_rules {SI_CLK}]
    set markers [route rule]
    restore_rules $saved
    lap "detailed routing"
    if {![design_is_routed]} {
        error "eco_si: nets are left unrouted"
    }

    set written $::env(RESULTS_DIR)/7_1_si_route.tmp.odb
    write_db $written
    extract [file tail $written] $::env(RESULTS_DIR)/7_1_si_route.spef
    lap "extraction"

    set report [open $::env(REPORTS_DIR)/7_si_route.rpt w]
    puts $report "Clock nets given the rule SI_CLK (double spacing, M1 to M9)"
    puts $report "  clock nets found: [llength $clocks]; on an SRAM clock pin: [dict size $srams];\
        coupling threshold to data nets: $threshold fF"
    puts $report "  nets given the rule and routed again: [llength $chosen]; chosen but kept, since they have\
        the tree's double-spacing rule already: [llength $kept]; router markers after the route: $markers"
    puts $report ""
    puts $report [format "  %-40s %-12s %8s %8s  %-30s %s" net "old rule" "to data" ground reason "largest aggressors (fF)"]
    foreach item [concat [lsort -real -decreasing -index 2 $chosen] [lsort -real -decreasing -index 2 $kept]] {
        lassign $item net old to_data ground reason aggressors
        puts $report [format "  %-40s %-12s %8.2f %8.2f  %-30s %s" $net $old $to_data $ground $reason $aggressors]
    }
    puts $report ""
    puts $report "Runtime (s from the start of the step)"
    foreach {phase seconds} $runtimes {
        puts $report [format "  %-40s %6d" $phase $seconds]
    }
    close $report
    utl::info FLW 970 "eco_si: rule SI_CLK on [llength $chosen] clock nets, $markers router markers"
    exec cp $::env(RESULTS_DIR)/6_final.sdc $::env(RESULTS_DIR)/7_1_si_route.sdc
    file rename -force $written $::env(RESULTS_DIR)/7_1_si_route.odb
    exit
}

# ============================================================================
# Timing in the window and at factor 1
# ============================================================================

# Worst slack (ps) on one side in each mode, with the SPEF copies read as
# given: {mode slack failing}
proc worst_by_mode {side} {
    set figures {}
    foreach mode {func shift} {
        read_constraints $mode
        dict set figures $mode [list [expr {1e12 * [sta::worst_slack_cmd $side]}] \
                                    [sta::endpoint_violation_count $side]]
    }
    return $figures
}

proc read_window {copies} {
    read_spef -max [dict get $copies 2]
    read_spef -min [dict get $copies 0]
}

# Master, place and orientation of every cell, and the pins of each signal net
proc snapshot {block} {
    set cells [dict create]
    foreach inst [$block getInsts] {
        dict set cells [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
    }
    set pins [dict create]
    foreach net [$block getNets] {
        if {[$net getSigType] in {POWER GROUND}} continue
        set names {}
        foreach iterm [$net getITerms] {
            lappend names "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
        }
        dict set pins [$net getName] [lsort $names]
    }
    return [list $cells $pins]
}

proc is_filler {master} {
    return [string match FILLER* $master]
}

# ============================================================================
# hold: buffers in the window, FF alone
# ============================================================================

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
    # repair with the functional paths, as in the ECO stage of release 1.2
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

    # Legalization with every unchanged cell LOCKED
    set held {}
    foreach inst [$block getInsts] {
        if {[$inst getPlacementStatus] eq "PLACED" && ![dict exists $changed [$inst getName]]} {
            $inst setPlacementStatus LOCKED
            lappend held $inst
        }
    }
    detailed_placement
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

    set markers 0
    if {[dict size $touched] > 0} {
        dict for {name flag} $touched {
            open_net [$block findNet $name]
        }
        set saved [lower_rules {}]
        set markers [route hold]
        restore_rules $saved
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

# ============================================================================
# vt: the plan's hold margin at factor 1, by slower Vt variants, FF alone
# ============================================================================

# The next slower variant: SLVT to LVT, LVT to RVT
proc slower_variant {master} {
    if {![regexp {^(.*)_ASAP7_75t_(SL|L)$} $master -> base vt]} {
        return ""
    }
    set name [expr {$vt eq "SL" ? "${base}_ASAP7_75t_L" : "${base}_ASAP7_75t_R"}]
    if {[llength [get_lib_cells -quiet */$name]] == 0} {
        return ""
    }
    return $name
}

proc hold_slack {pin} {
    set paths [find_timing_paths -to $pin -path_delay min -endpoint_path_count 1]
    if {[llength $paths] == 0} {
        return 1e9
    }
    return [get_property [lindex $paths 0] slack]
}

proc limit_violations {} {
    return [expr {[sta::max_slew_violation_count] + [sta::max_capacitance_violation_count]}]
}

# The variants differ only in their implant layers, so a swap keeps every
# pin and wire: the hold step's extraction stays valid, and the window's
# copies can be read after the swaps. Each cell of an endpoint's worst path
# at factor 1, launching register first, takes the next slower variant
# until the endpoint meets the margin; a swap that does not help, or adds a
# slew or capacitance violation, is taken back. A swapped flop captures
# with a longer hold time, so the modes are gone through again until a pass
# swaps nothing (at most four passes), as release 1.2's Vt stage does.
if {$step eq "vt"} {
    load_design 7_2_si_hold.odb 7_2_si_hold.sdc
    set margin $::env(ECO_HOLD_MARGIN)
    set spef   $::env(RESULTS_DIR)/7_2_si_hold.spef
    read_spef $spef
    set before [worst_by_mode min]
    set swaps {}
    set passes 0
    set pass_swaps -1
    while {$pass_swaps != 0 && $passes < 4} {
        incr passes
        set pass_swaps 0
        foreach mode {func shift} {
            read_constraints $mode
            set limits [limit_violations]
            set endpoints {}
            foreach end [find_timing_paths -path_delay min -group_path_count 10000 \
                             -endpoint_path_count 1 -slack_max $margin] {
                lappend endpoints [get_full_name [get_property $end endpoint]]
            }
            foreach endpoint $endpoints {
                set slack [hold_slack $endpoint]
                set end [lindex [find_timing_paths -to $endpoint -path_delay min -endpoint_path_count 1] 0]
                set cells {}
                foreach point [get_property $end points] {
                    set pin [get_property $point pin]
                    set cell [get_cells -quiet -of_objects $pin]
                    if {$cell eq "" || [get_full_name $pin] eq $endpoint} continue
                    set name [get_full_name $cell]
                    if {$name ni $cells} {
                        lappend cells $name
                    }
                }
                foreach name $cells {
                    while {$slack < $margin} {
                        set master [get_property [get_cells $name] ref_name]
                        set slower [slower_variant $master]
                        if {$slower eq ""} break
                        replace_cell $name $slower
                        set new_slack [hold_slack $endpoint]
                        if {$new_slack <= $slack || [limit_violations] > $limits} {
                            replace_cell $name $master
                            break
                        }
                        lappend swaps [list $passes $mode $name $master $slower $endpoint $slack $new_slack]
                        incr pass_swaps
                        set slack $new_slack
                    }
                    if {$slack >= $margin} break
                }
            }
        }
    }
    set after [worst_by_mode min]
    set copies [scaled_copies $spef]
    read_window $copies
    set window [worst_by_mode min]
    foreach file [dict values $copies] {
        file delete $file
    }

    set report [open $::env(REPORTS_DIR)/7_si_vt.rpt w]
    puts $report "Worst hold slack at FF (ps, endpoints under 0), hold step's extraction, margin $margin ps at factor 1"
    puts $report ""
    foreach mode {func shift} {
        lassign [dict get $before $mode] s1 n1
        lassign [dict get $after $mode] s2 n2
        lassign [dict get $window $mode] s3 n3
        puts $report [format "  %-6s factor 1 before %8.1f (%3d)  after %8.1f (%3d)   window after %8.1f (%3d)" \
                          $mode $s1 $n1 $s2 $n2 $s3 $n3]
    }
    puts $report ""
    puts $report [format "  %-34s %8d" "cells swapped" [llength $swaps]]
    puts $report [format "  %-34s %8d" "passes" $passes]
    puts $report ""
    puts $report "Swaps (pass, mode, cell, old and new master, endpoint's hold slack at factor 1 before and after)"
    foreach swap $swaps {
        lassign $swap pass mode name master slower endpoint slack new_slack
        puts $report [format "  %d  %-5s %-50s %-26s %-26s %7.1f %7.1f  %s" \
            $pass $mode $name $master $slower $slack $new_slack $endpoint]
    }
    close $report
    utl::info FLW 972 "eco_si: [llength $swaps] Vt swaps in $passes passes"
    set written $::env(RESULTS_DIR)/7_3_si_vt.tmp.odb
    write_db $written
    exec cp $::env(RESULTS_DIR)/7_2_si_hold.sdc $::env(RESULTS_DIR)/7_3_si_vt.sdc
    file rename -force $written $::env(RESULTS_DIR)/7_3_si_vt.odb
    exit
}

# ============================================================================
# check: setup at SS alone, factor 1 and window
# ============================================================================

if {$step eq "check"} {
    load_design 7_3_si_vt.odb 7_3_si_vt.sdc
    set spef $::env(RESULTS_DIR)/7_2_si_hold.spef
    read_spef $spef
    set one [worst_by_mode max]
    set copies [scaled_copies $spef]
    read_window $copies
    set window [worst_by_mode max]
    foreach file [dict values $copies] {
        file delete $file
    }
    set report [open $::env(REPORTS_DIR)/7_si_check.rpt w]
    puts $report "Worst setup slack at SS (ps, endpoints under 0) after the hold and Vt steps, margin $::env(SETUP_SLACK_MARGIN) ps"
    set failed {}
    foreach mode {func shift} {
        lassign [dict get $one $mode] s1 n1
        lassign [dict get $window $mode] s2 n2
        puts $report [format "  %-6s factor 1 %10.1f (%3d)   window %10.1f (%3d)" $mode $s1 $n1 $s2 $n2]
        if {$s1 < $::env(SETUP_SLACK_MARGIN) || $s2 < 0} {
            lappend failed $mode
        }
    }
    close $report
    if {[llength $failed]} {
        error "eco_si: setup at SS under its margin or under 0 in the window in [join $failed {, }]"
    }
    exit
}

error "eco_si: unknown ECO_SI_STEP '$step'"
