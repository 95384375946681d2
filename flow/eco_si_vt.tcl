# ============================================================================
# eco_si_vt.tcl : the Vt step and the setup check of the signal-integrity ECO
# ============================================================================
# Sourced by flow/eco_si.tcl, which holds the shared procedures.

# The swap procedure is the flow's own (flow/vt_swap.tcl).
source [file join $flow_dir vt_swap.tcl]

# The variants differ only in their implant layers, so a swap keeps every
# pin and wire: the hold step's extraction stays valid, and the window's
# copies can be read after the swaps. Each cell of an endpoint's worst path
# at factor 1, launching register first, takes the next slower variant
# until the endpoint meets the margin; a swap that does not help, or adds a
# slew or capacitance violation, is taken back. A swapped flop captures
# with a longer hold time, so the modes are gone through again until a pass
# swaps nothing (at most four passes), as the flow's Vt stage does.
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
            foreach swap [vt_hold_pass $margin "" [list $passes $mode]] {
                lassign $swap label name master slower endpoint slack new_slack
                lappend swaps [list {*}$label $name $master $slower $endpoint $slack $new_slack]
                incr pass_swaps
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
