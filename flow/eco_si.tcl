# ============================================================================
# eco_si.tcl : signal-integrity ECO on the flow's final database
# ============================================================================
# The stage changes the flow's routed database (6_final.odb) in three
# sessions, chosen by ECO_SI_STEP:
#
#   route  Clock nets on an SRAM clock pin, and clock nets whose
#          coupling to data nets exceeds ECO_SI_COUPLING_FF, take the rule
#          SI_CLK (double spacing) and are routed again under it, with the
#          data nets that couple to them in the flow's extraction, which the
#          router moves as it needs. No cell changes. Writes
#          7_1_si_route.odb and its SPEF.
#   budget SS alone, in the window: the setup slack of each endpoint pin
#          that has little, for the hold step. Writes 7_2_si_budget.tsv.
#   hold   FF alone, with the coupling grounded at 2 on late paths and 0 on
#          early ones (the window of scripts/coupling_bound.tcl): a delay
#          cell at each endpoint pin short of the window's margin, within
#          the pin's setup budget; the new cells are legalized with every
#          other cell held, and only their nets are routed. Writes
#          7_2_si_hold.odb and its SPEF.
#   vt     FF alone: the plan's 15 ps margin at factor 1 by slower Vt
#          variants of the cells on each short path; no wire changes.
#          Writes 7_3_si_vt.odb.
#   check  SS alone: setup at factor 1 and in the window, func and shift.
#
# This file holds the shared procedures and runs the step's own file:
# flow/eco_si_route.tcl, flow/eco_si_hold.tcl for the budget and hold steps,
# or flow/eco_si_vt.tcl for the Vt step (vt) and the setup check (check), so that a change to one step
# redoes only that step and the ones after it. Reports go to
# REPORTS_DIR/7_si_*.rpt. A session that fails leaves no database of its own.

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
# (flow/extract.tcl), as the flow's ECO stage does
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
# to_clock aggressors}, with every aggressor outside the clock nets listed,
# largest first, as name:fF
proc clock_coupling {spef nets} {
    set list_file $::env(RESULTS_DIR)/7_si_clock_nets.txt
    set table_file $::env(RESULTS_DIR)/7_si_clock_coupling.tsv
    set stream [open $list_file w]
    puts $stream [join $nets \n]
    close $stream
    exec python3 [file join $::flow_dir spef_coupling.py] $spef $list_file $table_file --top 1000000 \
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
# The step
# ============================================================================

set step_script [file join $flow_dir eco_si_$step.tcl]
if {$step eq "check"} {
    set step_script [file join $flow_dir eco_si_vt.tcl]
} elseif {$step eq "budget"} {
    set step_script [file join $flow_dir eco_si_hold.tcl]
}
if {![file exists $step_script]} {
    error "eco_si: unknown ECO_SI_STEP '$step'"
}
source $step_script
error "eco_si: step '$step' ended without its database"
