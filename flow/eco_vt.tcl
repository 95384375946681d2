# ============================================================================
# eco_vt.tcl : hold left after the ECO route, by slower Vt variants
# ============================================================================

# The stage runs twice. ECO_VT_STEP=swap loads FF alone, as sign-off times
# hold: the SDC takes the port budgets from the register nearest the mean
# clock arrival at every loaded corner, and with SS loaded too a sample
# input read 1.3 ps better than at FF alone (runs, record 12).
# ECO_VT_STEP=check then loads SS alone and holds setup to its margin.
set step $::env(ECO_VT_STEP)
set swapped $::env(RESULTS_DIR)/5_5_eco_vt.tmp.odb

source $::env(SCRIPTS_DIR)/load.tcl
if {$step eq "swap"} {
    load_design 5_4_eco.odb 5_4_eco.sdc
} else {
    load_design [file tail $swapped] 5_4_eco.sdc
}

set margin_ps $::env(ECO_HOLD_MARGIN)
set setup_ps  $::env(SETUP_SLACK_MARGIN)
set corner    [lindex $::env(CORNERS) 0]

# The ECO stage's extraction of this database
read_spef -corner $corner $::env(RESULTS_DIR)/5_4_eco.spef

proc read_constraints {mode} {
    set ::env(SIGNOFF_MODE) $mode
    set ::clock_tree_built 1
    uplevel #0 [list source $::env(SANTOLINA_SDC)]
}

proc worst_ps {side} {
    return [expr {1e12 * [sta::worst_slack_cmd $side]}]
}

# The swap procedure (flow/vt_swap.tcl), shared with the ECO stage
source [file join [file dirname [info script]] vt_swap.tcl]

# ----------------------------------------------------------------------------
# Setup at SS
# ----------------------------------------------------------------------------

if {$step eq "check"} {
    set report [open $::env(REPORTS_DIR)/5_5_eco_vt.rpt a]
    puts $report ""
    puts $report "Worst setup slack (ps) at SS after the swaps, margin $setup_ps"
    set failed {}
    foreach mode {func shift} {
        read_constraints $mode
        set setup [worst_ps max]
        puts $report [format "  %-6s %10.1f" $mode $setup]
        if {$setup < $setup_ps} {
            lappend failed $mode
        }
    }
    close $report
    if {[llength $failed] > 0} {
        error "eco_vt: setup under its margin at SS in [join $failed {, }]"
    }
    exec cp $::env(RESULTS_DIR)/5_4_eco.sdc $::env(RESULTS_DIR)/5_5_eco_vt.sdc
    file rename -force $swapped $::env(RESULTS_DIR)/5_5_eco_vt.odb
    exit
}

# ----------------------------------------------------------------------------
# Swaps at FF
# ----------------------------------------------------------------------------

# The three Vt variants of a cell differ only in their implant layers (the
# LEF obstructions on the Vt layers), so a swap keeps every pin and wire and
# needs no routing. Each cell of an endpoint's worst path, from its
# launching register on, takes the next slower variant until the endpoint
# meets the margin. A swap that does not help, or adds a slew or
# capacitance violation, is taken back. Setup is held at SS in the check
# step that follows.
set before [dict create]
set after  [dict create]
set swaps  {}
foreach mode {func shift} {
    read_constraints $mode
    dict set before $mode [worst_ps min]
}

# A flop that takes a slower variant as a launching register also captures
# with that variant's longer hold time, so a swap can put an endpoint that
# met the margin under it. The modes are therefore gone through again, at
# most four times, until a pass swaps nothing.
set passes 0
set pass_swaps -1
while {$pass_swaps != 0 && $passes < 4} {
    incr passes
    set pass_swaps 0
    foreach mode {func shift} {
        read_constraints $mode
        foreach swap [vt_hold_pass $margin_ps "" [list $passes $mode]] {
            lassign $swap label name master slower endpoint slack new_slack
            lappend swaps [list {*}$label $name $master $slower $endpoint $slack $new_slack]
            incr pass_swaps
        }
    }
}

foreach mode {func shift} {
    read_constraints $mode
    dict set after $mode [worst_ps min]
}

# ----------------------------------------------------------------------------
# Report and database
# ----------------------------------------------------------------------------

set report [open $::env(REPORTS_DIR)/5_5_eco_vt.rpt w]
puts $report "Worst hold slack (ps) at FF, extracted, before and after the swaps"
puts $report ""
foreach mode {func shift} {
    puts $report [format "  %-6s %10.1f %10.1f" $mode [dict get $before $mode] [dict get $after $mode]]
}
puts $report ""
puts $report [format "%-34s %8d" "cells swapped" [llength $swaps]]
puts $report [format "%-34s %8d" "passes" $passes]
puts $report ""
puts $report "Swaps (pass, hold slack of the endpoint at FF, ps, before and after)"
foreach swap $swaps {
    lassign $swap pass mode name master slower endpoint slack new_slack
    puts $report [format "  %d  %-5s %-50s %-26s %-26s %7.1f %7.1f  %s" \
        $pass $mode $name $master $slower $slack $new_slack $endpoint]
}
close $report

utl::info FLW 960 "eco_vt: [llength $swaps] swaps"

write_db $swapped
