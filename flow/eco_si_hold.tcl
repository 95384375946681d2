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

# ============================================================================
# Delay cells at the short endpoints
# ============================================================================
# The flow's repair_timing -hold puts its buffer after the driver of a net
# that feeds several loads, so that the buffer drives the net's wire and the
# driver only a stub. With the extracted wire still on the driver, the
# repair counts the buffer's whole delay, where the route gains little (record
# 22: si_hold_167 took 0.6 ps off a path that the repair saw mended). Here
# each endpoint pin short of the window's margin gets a delay cell of its
# own, between the pin and its net, placed at the pin: the net keeps its
# wire, and only the cell's short output net is new, so the timer's figure
# before the route is the one after it, give or take that stub. The cells
# are the kit's hold buffers (HB1xp67 to HB4xp67, RVT), which the flow's
# DONT_USE_CELLS keeps out of synthesis and repair.
set delay_masters {HB1xp67_ASAP7_75t_R HB2xp67_ASAP7_75t_R HB3xp67_ASAP7_75t_R HB4xp67_ASAP7_75t_R}

# Setup slack at SS in the window (ps) of each endpoint pin under
# ECO_SI_BUDGET_PS, in func and shift, from the budget session
proc read_budget {file} {
    if {![file readable $file]} {
        error "eco_si: no setup budget $file"
    }
    set stream [open $file]
    set budget [dict create]
    foreach line [split [read $stream] \n] {
        if {$line eq "" || [string index $line 0] eq "#"} continue
        set fields [split $line \t]
        if {[llength $fields] != 2 || ![string is double -strict [lindex $fields 1]]} {
            close $stream
            error "eco_si: unread line in $file: $line"
        }
        dict set budget {*}$fields
    }
    close $stream
    return $budget
}

# Endpoint pins under the margin in func or shift: name -> worst slack (ps)
proc short_endpoints {side margin} {
    set found [dict create]
    foreach mode {func shift} {
        read_constraints $mode
        foreach end [find_timing_paths -path_delay $side -slack_max $margin \
                         -group_path_count 100000000 -endpoint_path_count 1] {
            set name [get_full_name [$end pin]]
            set slack [sta::time_sta_ui [$end slack]]
            if {![dict exists $found $name] || $slack < [dict get $found $name]} {
                dict set found $name $slack
            }
        }
    }
    return $found
}

# Each round times both modes in the window, and each endpoint still short
# of the margin takes a step: a first HB1 cell, then the next larger one,
# then a second HB1 in front of the pin once HB4 is not enough (two cells at
# most). Before a step, the delay that the pin has gained at FF, with the
# step's own, times ECO_SI_SS_PER_FF must stay within the pin's setup slack
# at SS in the window less ECO_SI_SETUP_KEEP_PS; a pin that the budget or
# the two cells leave short is listed and left. A step's own delay is taken
# as at most 35 ps for a first cell and 12 ps for the next size at an SRAM
# pin (5 fF), and 20 and 8 ps at a register's (about 0.7 fF): the kit's
# tables give about 32 and 15 ps for HB1xp67 into 5 and 0.7 fF at FF, and 7
# to 10 ps from one size to the next. A cell at one load speeds the net's
# other loads (the pin's capacitance leaves the net), so a later round also
# takes endpoints that were not short before.
proc delay_cells {block margin setup_ss} {
    global delay_masters
    set ratio  $::env(ECO_SI_SS_PER_FF)
    set keep   $::env(ECO_SI_SETUP_KEEP_PS)
    set spare  $::env(ECO_SI_BUDGET_PS)
    set dbu    [$block getDbUnitsPerMicron]
    set first  [dict create]
    set cells  [dict create]
    set unfixed [dict create]
    set serial 0
    set rounds 0
    set short [short_endpoints min $margin]
    while {[dict size $short] > 0 && $rounds < 8} {
        incr rounds
        set acted 0
        set steps [dict create]
        dict for {name slack} $short {
            if {[dict exists $unfixed $name]} continue
            if {![dict exists $first $name]} {
                dict set first $name $slack
            }
            set pin [sta::find_pin $name]
            if {$pin eq "NULL" || $pin eq ""} {
                error "eco_si: the timer finds no pin $name"
            }
            if {[$pin is_top_level_port]} {
                dict set unfixed $name [list $slack "a port"]
                continue
            }
            set budget $spare
            if {[dict exists $setup_ss $name]} {
                set budget [dict get $setup_ss $name]
            }
            set allowed [expr {($budget - $keep) / $ratio}]
            set gained [expr {$slack - [dict get $first $name]}]
            set chain {}
            if {[dict exists $cells $name]} {
                set chain [dict get $cells $name]
            }
            set last ""
            set level -1
            if {[llength $chain]} {
                lassign [lindex $chain end] last last_db
                set level [lsearch -exact $delay_masters [[$last_db getMaster] getName]]
            }
            # Delay of a first cell and of a step to the next size at FF,
            # into an SRAM pin (5 fF) or a register's (about 0.7 fF)
            if {[[[[sta::sta_to_db_pin $pin] getInst] getMaster] isBlock]} {
                lassign {35.0 12.0} first_delay step_delay
            } else {
                lassign {20.0 8.0} first_delay step_delay
            }
            if {[llength $chain] == 0 || ($level == 3 && [llength $chain] < 2)} {
                if {$gained + $first_delay > $allowed} {
                    dict set unfixed $name [list $slack "setup at SS ([format %.1f $budget] ps)"]
                    continue
                }
                set iterm [sta::sta_to_db_pin $pin]
                set box [$iterm getBBox]
                set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
                set y [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
                incr serial
                set made [insert_buffer -buffer_cell [lindex $delay_masters 0] -load_pins $pin \
                              -location [list $x $y] -buffer_name si_delay_$serial \
                              -net_name si_delay_net_$serial]
                if {$made eq "" || $made eq "NULL"} {
                    error "eco_si: no delay cell inserted at $name"
                }
                dict lappend cells $name [list $made [sta::sta_to_db_inst $made]]
                dict incr steps inserted
            } elseif {$level < 3} {
                if {$gained + $step_delay > $allowed} {
                    dict set unfixed $name [list $slack "setup at SS ([format %.1f $budget] ps)"]
                    continue
                }
                replace_cell $last [lindex $delay_masters [expr {$level + 1}]]
                dict incr steps "resized"
            } else {
                dict set unfixed $name [list $slack "two delay cells"]
                continue
            }
            incr acted
        }
        set counts {}
        dict for {kind number} $steps {
            lappend counts "$number $kind"
        }
        utl::info FLW 974 "eco_si: delay cells, round $rounds: [dict size $short] endpoints short, [join $counts {, }]"
        if {$acted == 0} break
        set short [short_endpoints min $margin]
    }
    # What stays short at the end, with the reason that stopped it
    set left [dict create]
    dict for {name slack} $short {
        set why "rounds ended"
        if {[dict exists $unfixed $name]} {
            set why [lindex [dict get $unfixed $name] 1]
        }
        dict set left $name [list $slack $why]
    }
    set unfixed $left
    set total 0
    dict for {name chain} $cells {
        incr total [llength $chain]
    }
    utl::info FLW 975 "eco_si: delay cells: $total cells at [dict size $cells] endpoints in $rounds rounds, [dict size $unfixed] endpoints left short"
    return [list $rounds $unfixed]
}

# ============================================================================
# budget: setup at SS in the window, before the hold step
# ============================================================================

if {$step eq "budget"} {
    load_design 7_1_si_route.odb 7_1_si_route.sdc
    set spef $::env(RESULTS_DIR)/7_1_si_route.spef
    set copies [scaled_copies $spef]
    read_window $copies
    set budget [short_endpoints max $::env(ECO_SI_BUDGET_PS)]
    foreach file [dict values $copies] {
        file delete $file
    }
    set written $::env(RESULTS_DIR)/7_2_si_budget.tmp.tsv
    set stream [open $written w]
    puts $stream "# Setup slack at SS in the window (ps), func and shift, of each endpoint pin under $::env(ECO_SI_BUDGET_PS) ps"
    puts $stream "# Written by flow/eco_si_hold.tcl (step budget) from 7_1_si_route.odb and its extraction"
    dict for {name slack} $budget {
        puts $stream "$name\t[format %.3f $slack]"
    }
    close $stream
    utl::info FLW 976 "eco_si: [dict size $budget] endpoints under $::env(ECO_SI_BUDGET_PS) ps of setup at SS in the window"
    file rename -force $written $::env(RESULTS_DIR)/7_2_si_budget.tsv
    exit
}

# ============================================================================
# hold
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

    set setup_ss [read_budget $::env(RESULTS_DIR)/7_2_si_budget.tsv]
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
    lassign [delay_cells $block $margin $setup_ss] rounds unfixed
    lap "delay cells"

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
    puts $report [format "  %-34s %8d" "delay-cell rounds" $rounds]
    puts $report [format "  %-34s %8d" "endpoints left short before route" [dict size $unfixed]]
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
    puts $report "Endpoints left short of the margin by the delay cells (slack in ps, why)"
    dict for {name item} $unfixed {
        puts $report [format "  %-60s %8.1f  %s" $name {*}$item]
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

