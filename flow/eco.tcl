# ============================================================================
# eco.tcl : extracted timing repair on the routed database
# ============================================================================

source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_route.odb 5_route.sdc

set flow_dir  [file dirname [info script]]
source $flow_dir/vt_swap.tcl
set block     [ord::get_db_block]
set spef      $::env(RESULTS_DIR)/5_4_eco.spef
set started   [clock seconds]
set runtimes  {}

proc lap {phase} {
    global started runtimes
    lappend runtimes $phase [expr {[clock seconds] - $started}]
}

# Extraction of a database written to the results folder, in a session of
# its own (flow/extract.tcl), then read into each corner of this session
proc extract {odb spef} {
    set ::env(EXTRACT_ODB)  $odb
    set ::env(EXTRACT_SPEF) $spef
    exec openroad -no_init -no_splash -threads $::env(NUM_CORES) -exit \
        [file join $::flow_dir extract.tcl] >@ stdout 2>@ stderr
    foreach corner $::env(CORNERS) {
        read_spef -corner $corner $spef
    }
}

# The project's constraints with the tree built, in one mode. The SDC reads
# the mode from the environment.
proc read_constraints {mode} {
    set ::env(SIGNOFF_MODE) $mode
    set ::clock_tree_built 1
    uplevel #0 [list source $::env(SANTOLINA_SDC)]
}

# Worst setup and hold slack (ps) by corner, and slew and capacitance
# violations
proc timing_figures {} {
    set figures {}
    foreach corner $::env(CORNERS) {
        set scene [sta::find_scene $corner]
        dict set figures $corner setup [expr {1e12 * [sta::worst_slack_scene $scene max]}]
        dict set figures $corner hold  [expr {1e12 * [sta::worst_slack_scene $scene min]}]
    }
    dict set figures limits [list [sta::max_slew_violation_count] [sta::max_capacitance_violation_count]]
    return $figures
}

# Master of each cell, and the pins of each signal net
proc snapshot {block} {
    set masters [dict create]
    foreach inst [$block getInsts] {
        if {![string match FILLER* [[$inst getMaster] getName]]} {
            dict set masters [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
        }
    }
    set pins [dict create]
    foreach net [$block getNets] {
        if {[$net getSigType] in {POWER GROUND}} {
            continue
        }
        set names {}
        foreach iterm [$net getITerms] {
            lappend names "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
        }
        dict set pins [$net getName] [lsort $names]
    }
    return [list $masters $pins]
}

# ----------------------------------------------------------------------------
# Timing before
# ----------------------------------------------------------------------------

extract 5_route.odb $spef
set before [dict create]
foreach mode {func shift} {
    read_constraints $mode
    dict set before $mode [timing_figures]
}
lap "extraction and timing before"

# ----------------------------------------------------------------------------
# Repair
# ----------------------------------------------------------------------------

# Functional constraints with scan_en free, so that the shift hops from QN
# to SI get hold repair along with the functional paths. Shift setup has
# ten times the period.
read_constraints func
source $flow_dir/scan_enable.tcl
set_dont_use $::env(DONT_USE_CELLS)
lassign [snapshot $block] masters_before pins_before

# Decap cells are LOCKED, so only the fillers go.
remove_fillers
global_route -start_incremental

repair_design -verbose

# Sizing first, then buffers if setup still fails
repair_timing -setup -setup_margin $::env(SETUP_SLACK_MARGIN) -skip_buffering -skip_gate_cloning -verbose
if {[sta::worst_slack_cmd max] < 1e-12 * $::env(SETUP_SLACK_MARGIN)} {
    repair_timing -setup -setup_margin $::env(SETUP_SLACK_MARGIN) -verbose
}

# Hold: slower Vt variants first, then buffers for what is left. The
# extracted hold slack of most hops between two flip-flops on one leaf lies
# a few ps under the margin, which one swap of the launching flip-flop
# covers without a cell or a wire (release 1.4's first pass buffered 368
# such endpoints with 358 buffers here; runs, record 21). A swap is kept
# only if every setup path through the cell keeps 30 ps at SS, so that the
# signal-integrity ECO's window still has room. Two passes, since a
# swapped flip-flop also captures with its slower variant's hold time.
#
# The stage times both corners at once, and the SDC then takes the port
# budgets from the register nearest the mean clock arrival at both, so an
# input port's path can read up to 1.3 ps better here than at FF alone, as
# sign-off times hold (runs, record 12). Repairing 2 ps over the margin
# swapped 1,403 cells and added 57, and its route stopped in DRT-1231; the
# second attempt in this session ended at 198 markers, the count at which
# the first had stopped (runs, record 21). The stage therefore repairs to
# the plan's margin itself.
set vt_guard_ps 30
set hold_margin $::env(ECO_HOLD_MARGIN)
set vt_swaps {}
for {set pass 1} {$pass <= 2} {incr pass} {
    set found [vt_hold_pass $hold_margin $vt_guard_ps $pass]
    lappend vt_swaps {*}$found
    utl::info FLW 954 "eco: Vt pass $pass, [llength $found] swaps"
    if {[llength $found] == 0} {
        break
    }
}
repair_timing -hold -hold_margin $hold_margin -setup_margin $::env(SETUP_SLACK_MARGIN) -verbose
lap "repair"

# ----------------------------------------------------------------------------
# Changes
# ----------------------------------------------------------------------------

set added {}
set removed {}
set resized {}
set swapped {}
set changed [dict create]
foreach inst [$block getInsts] {
    set name [$inst getName]
    set master [[$inst getMaster] getName]
    if {[string match FILLER* $master]} {
        continue
    }
    if {![dict exists $masters_before $name]} {
        lappend added [list $name $master]
        dict set changed $name 1
    } elseif {[lindex [dict get $masters_before $name] 0] ne $master} {
        set old [lindex [dict get $masters_before $name] 0]
        if {[vt_base $old] eq [vt_base $master]} {
            # Same cell in another Vt: same pins, same place, no routing
            lappend swapped [list $name $old $master]
        } else {
            lappend resized [list $name $old $master]
            dict set changed $name 1
        }
    }
}
dict for {name figures} $masters_before {
    if {[$block findInst $name] eq "NULL"} {
        lappend removed [list $name [lindex $figures 0]]
    }
}

# Legalization
# Cells that did not change are LOCKED while the placer runs, so that only
# new and resized cells move.
#
# New cells keep one free site on each side while they are legalized, so
# that none stands against another cell's pins. In release 1.4's first
# pass, with 541 new buffers and no padding, the route left 52 markers (47
# on M2, where another net's wire crossed a new buffer's output pin), and
# routing the marker nets or the whole block again from the same guides
# left the same 52 (runs, record 21). The second pass, with the Vt pass
# first and the padding, added 45 cells and ended at 0; which of the two
# changes cleared the markers was not separated. The fillers take the free
# sites afterwards.
set held {}
set padded {}
foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED" && ![dict exists $changed [$inst getName]]} {
        $inst setPlacementStatus LOCKED
        lappend held $inst
    }
}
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
check_placement -verbose

# New cells join VDD and VSS before routing, so that the router sees their
# rails on the supply nets.
global_connect

# Nets that changed: new nets, nets whose pins changed, and the nets of
# every cell that was added, resized or moved
lassign [snapshot $block] masters_after pins_after
set touched [dict create]
dict for {name pins} $pins_after {
    if {![dict exists $pins_before $name] || [dict get $pins_before $name] ne $pins} {
        dict set touched $name 1
    }
}
set moved 0
dict for {name figures} $masters_after {
    if {[dict exists $masters_before $name]} {
        set old [dict get $masters_before $name]
        if {[lrange $old 1 end] eq [lrange $figures 1 end]
            && [vt_base [lindex $old 0]] eq [vt_base [lindex $figures 0]]} {
            continue
        }
    }
    if {[dict exists $masters_before $name] && ![dict exists $changed $name]} {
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
lap "legalization and global routing"

# ----------------------------------------------------------------------------
# Detailed routing
# ----------------------------------------------------------------------------

# The wires of the changed nets are destroyed, and the router routes them
# from their guides around the wires of every other net, which keep their
# shapes and so their extracted parasitics. Should the router stop in
# DRT-1231 on a pin that it names, that pin's net is opened as well and the
# route is tried again, at most three times in all.
#
# Two earlier versions of this stage on run 10 opened the nets of every
# cell next to a changed one too (3,664 cells) and, when markers were left,
# routed the whole block again. Both routes ended at the same 661 markers.
# 312 of them are spacing markers on M1 and M2 between nets that the stage
# never opened, and a check of run 10's database in a fresh router session,
# with no net opened, reports 315 of that kind before any change. The
# router's markers are therefore counted apart: those on nets that this
# stage routed, and the rest.
# The clock tree's rules drop to the LEF's spacing on M1 and M2 for this
# route and are put back after it. With double spacing there the router
# reads back about 315 markers between clock wires and the rails, where the
# layout meets the LEF's spacing, and from its second iteration on rips up
# untouched nets around them, which is where it stopped in DRT-1231. From
# M3 up the rules stay, so new wires keep double spacing to the clock.
set clock_rules {}
set tech [[ord::get_db] getTech]
foreach rule [$block getNonDefaultRules] {
    foreach name {M1 M2} {
        set layer_rule [$rule getLayerRule [$tech findLayer $name]]
        if {$layer_rule ne "NULL"} {
            lappend clock_rules $layer_rule [$layer_rule getSpacing]
            $layer_rule setSpacing [[$tech findLayer $name] getSpacing]
        }
    }
}
utl::info FLW 952 "eco: M1 and M2 spacing of [llength [$block getNonDefaultRules]] non-default rules set to the LEF's"

proc route_changes {label} {
    set report $::env(REPORTS_DIR)/5_4_eco_drc_$label.rpt
    set_thread_count $::env(ROUTE_CORES)
    set failed [catch {
        detailed_route -output_drc $report \
            -output_maze $::env(RESULTS_DIR)/eco_maze.log -verbose 1
    } message]
    set_thread_count $::env(NUM_CORES)
    if {$failed} {
        utl::warn FLW 951 "eco: $label routing stopped: $message"
        return ""
    }
    return $report
}

# Router markers of a report, as {on_routed_nets other}
proc count_markers {report routed_nets} {
    set file [open $report]
    set text [read $file]
    close $file
    set own 0
    set other 0
    foreach block [lrange [split [regsub -all -line {^\s*violation type:} $text "\x01"] "\x01"] 1 end] {
        set ours 0
        if {[regexp -line {srcs:(.*)$} $block -> sources]} {
            foreach source $sources {
                if {[string match net:* $source] && [dict exists $routed_nets [string range $source 4 end]]} {
                    set ours 1
                }
            }
        }
        if {$ours} {
            incr own
        } else {
            incr other
        }
    }
    return [list $own $other]
}

# Pins that the router reported without an access point, from this
# session's log
proc pins_without_access {} {
    set log [open [file join $::env(LOG_DIR) 5_4_eco.log]]
    set text [read $log]
    close $log
    set pins {}
    foreach {line pin} [regexp -all -inline -line {DRT-1231\] Pin (\S+) does not have access point} $text] {
        lappend pins $pin
    }
    return [lsort -unique $pins]
}

proc open_net {net} {
    if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND} && [$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
    }
}

set changed_nets [dict size $touched]
set markers {0 0}
set routed 0
set routing "none"
set attempts 0
set no_access {}
if {[dict size $touched] > 0} {
    dict for {name flag} $touched {
        open_net [$block findNet $name]
        incr routed
    }
    set report ""
    while {$report eq "" && $attempts < 3} {
        incr attempts
        set report [route_changes attempt$attempts]
        if {$report ne ""} {
            break
        }
        set opened 0
        foreach pin [pins_without_access] {
            if {$pin in $no_access} {
                continue
            }
            lappend no_access $pin
            set term [lindex [split $pin /] end]
            set inst_name [string range $pin 0 end-[expr {[string length $term] + 1}]]
            set inst [$block findInst $inst_name]
            if {$inst eq "NULL"} {
                set inst [$block findInst [string map {"\\" ""} $inst_name]]
            }
            if {$inst ne "NULL" && [$inst findITerm $term] ne "NULL"} {
                set net [[$inst findITerm $term] getNet]
                if {$net ne "NULL" && ![dict exists $touched [$net getName]]} {
                    dict set touched [$net getName] 1
                    open_net $net
                    incr routed
                    incr opened
                }
            }
        }
        if {$opened == 0} {
            break
        }
    }
    if {$report eq ""} {
        error "eco: the route stopped after $attempts attempts"
    }
    set routing "incremental, $attempts attempt[expr {$attempts > 1 ? "s" : ""}]"
    set markers [count_markers $report $touched]
}
foreach {layer_rule spacing} $clock_rules {
    $layer_rule setSpacing $spacing
}
lap "detailed routing"

# Fillers and supply
filler_placement $::env(FILL_CELLS)
global_connect
check_placement -verbose
if {![design_is_routed]} {
    error "eco: nets are left unrouted"
}

# The database takes its own name once the report is written, so that a
# session that fails leaves none.
set written $::env(RESULTS_DIR)/5_4_eco.tmp.odb
if {[dict size $touched] > 0} {
    write_db $written
} else {
    exec cp $::env(RESULTS_DIR)/5_route.odb $written
}

# ----------------------------------------------------------------------------
# Timing after
# ----------------------------------------------------------------------------

if {[dict size $touched] > 0} {
    extract [file tail $written] $spef
}
set after [dict create]
foreach mode {func shift} {
    read_constraints $mode
    dict set after $mode [timing_figures]
}
lap "extraction and timing after"

# ----------------------------------------------------------------------------
# Report
# ----------------------------------------------------------------------------

set report [open $::env(REPORTS_DIR)/5_4_eco.rpt w]
puts $report "Worst slack (ps), extracted, before and after the ECO"
puts $report ""
puts $report [format "%-6s %-6s %21s %21s" "" "" "before" "after"]
puts $report [format "%-6s %-6s %10s %10s %10s %10s" mode corner "setup" "hold" "setup" "hold"]
foreach mode {func shift} {
    foreach corner $::env(CORNERS) {
        puts $report [format "%-6s %-6s %10.1f %10.1f %10.1f %10.1f" $mode $corner \
            [dict get $before $mode $corner setup] [dict get $before $mode $corner hold] \
            [dict get $after $mode $corner setup] [dict get $after $mode $corner hold]]
    }
}
puts $report ""
puts $report [format "%-34s %8s %8s" "limit violations, func" before after]
foreach label {slew capacitance} index {0 1} {
    puts $report [format "%-34s %8d %8d" $label \
        [lindex [dict get $before func limits] $index] [lindex [dict get $after func limits] $index]]
}
puts $report ""
puts $report [format "%-34s %8.1f" "hold repair margin (ps)" $hold_margin]
puts $report [format "%-34s %8d" "cells added" [llength $added]]
puts $report [format "%-34s %8d" "cells removed" [llength $removed]]
puts $report [format "%-34s %8d" "cells resized" [llength $resized]]
puts $report [format "%-34s %8d" "cells in a slower Vt" [llength $swapped]]
puts $report [format "%-34s %8d" "of them by the Vt pass for hold" [llength $vt_swaps]]
puts $report [format "%-34s %8d" "other cells moved" $moved]
puts $report [format "%-34s %8d" "nets changed" $changed_nets]
puts $report [format "%-34s %s" "routing" $routing]
puts $report [format "%-34s %8d" "nets routed again" $routed]
puts $report [format "%-34s %8d" "pins without access point" [llength $no_access]]
puts $report [format "%-34s %8d" "router markers, nets routed here" [lindex $markers 0]]
puts $report [format "%-34s %8d" "router markers, other nets" [lindex $markers 1]]
puts $report ""
puts $report "Runtime (s from the start of the stage)"
foreach {phase seconds} $runtimes {
    puts $report [format "  %-40s %6d" $phase $seconds]
}
puts $report ""
puts $report "Cells changed"
puts $report [format "  %-8s %-60s %-26s %s" change instance "old master" "new master"]
foreach item $added {
    puts $report [format "  %-8s %-60s %-26s %s" added [lindex $item 0] - [lindex $item 1]]
}
foreach item $removed {
    puts $report [format "  %-8s %-60s %-26s %s" removed [lindex $item 0] [lindex $item 1] -]
}
foreach item $resized {
    puts $report [format "  %-8s %-60s %-26s %s" resized {*}$item]
}
foreach item $swapped {
    puts $report [format "  %-8s %-60s %-26s %s" Vt {*}$item]
}
puts $report ""
puts $report "Vt pass for hold (pass, endpoint's hold slack, ps, before and after)"
foreach swap $vt_swaps {
    lassign $swap pass name master slower endpoint slack new_slack
    puts $report [format "  %d  %-50s %-26s %-26s %7.1f %7.1f  %s" \
        $pass $name $master $slower $slack $new_slack $endpoint]
}
close $report

utl::info FLW 950 "eco: [llength $added] added, [llength $removed] removed, [llength $resized] resized, [llength $swapped] in a slower Vt,\
 $changed_nets nets changed, $routed routed again, router markers [lindex $markers 0] on them and [lindex $markers 1] elsewhere"

exec cp $::env(RESULTS_DIR)/5_route.sdc $::env(RESULTS_DIR)/5_4_eco.sdc
file rename -force $written $::env(RESULTS_DIR)/5_4_eco.odb
