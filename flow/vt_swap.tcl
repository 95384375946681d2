# ============================================================================
# vt_swap.tcl : hold repair by slower Vt variants of the cells on a path
# ============================================================================
#
# Sourced by the ECO stage (flow/eco.tcl), ahead of its buffering hold
# repair, and by the Vt stage after it (flow/eco_vt.tcl).
#
# The three Vt variants of a cell differ only in their implant layers (the
# LEF obstructions on the Vt layers), so a swap keeps every pin and wire and
# needs no routing. Each cell of an endpoint's worst hold path, from its
# launching register on, takes the next slower variant until the endpoint
# meets the margin. A swap that does not help, adds a slew or capacitance
# violation, or leaves a setup path through the cell under the setup guard
# is taken back. An SDFHx1 that goes from LVT to RVT launches about 8 ps
# later at FF (runs, record 21), which is the deficit of most hops between
# two flip-flops on one leaf.

# The next slower variant: SLVT to LVT, LVT to RVT
proc vt_slower_variant {master} {
    if {![regexp {^(.*)_ASAP7_75t_(SL|L)$} $master -> base vt]} {
        return ""
    }
    set name [expr {$vt eq "SL" ? "${base}_ASAP7_75t_L" : "${base}_ASAP7_75t_R"}]
    if {[llength [get_lib_cells -quiet */$name]] == 0} {
        return ""
    }
    return $name
}

# A master without its Vt suffix, so that a swap reads as the same cell
proc vt_base {master} {
    regsub {_ASAP7_75t_(SL|L|R)$} $master "" base
    return $base
}

proc vt_hold_slack {pin} {
    set paths [find_timing_paths -to $pin -path_delay min -endpoint_path_count 1]
    if {[llength $paths] == 0} {
        return 1e9
    }
    return [get_property [lindex $paths 0] slack]
}

# Worst setup slack of the paths through a cell's outputs, over the loaded
# corners, in the SDC's unit (ps) as get_property gives it
proc vt_setup_through {name} {
    set pins [get_pins -quiet -of_objects [get_cells $name] -filter "direction == output"]
    if {[llength $pins] == 0} {
        return 1e9
    }
    set paths [find_timing_paths -through $pins -path_delay max -group_path_count 1 -endpoint_path_count 1]
    if {[llength $paths] == 0} {
        return 1e9
    }
    return [get_property [lindex $paths 0] slack]
}

proc vt_limit_violations {} {
    return [expr {[sta::max_slew_violation_count] + [sta::max_capacitance_violation_count]}]
}

# One pass over the endpoints under the hold margin, with the constraints
# that are loaded. setup_guard_ps is the setup slack that a path through a
# swapped cell must keep, or "" for no guard. Returns the swaps made, each
# {label cell old_master new_master endpoint slack_before slack_after}.
proc vt_hold_pass {margin_ps setup_guard_ps label} {
    set swaps {}
    set limits [vt_limit_violations]
    set endpoints {}
    foreach end [find_timing_paths -path_delay min -group_path_count 10000 \
                     -endpoint_path_count 1 -slack_max $margin_ps] {
        lappend endpoints [get_full_name [get_property $end endpoint]]
    }

    # Paths are found again after every swap, since a swap rebuilds the
    # timing graph's edges around the cell.
    foreach endpoint $endpoints {
        set slack [vt_hold_slack $endpoint]
        set end [lindex [find_timing_paths -to $endpoint -path_delay min -endpoint_path_count 1] 0]
        if {$end eq ""} {
            continue
        }
        set cells {}
        foreach point [get_property $end points] {
            set pin [get_property $point pin]
            set cell [get_cells -quiet -of_objects $pin]
            if {$cell eq "" || [get_full_name $pin] eq $endpoint} {
                continue
            }
            set name [get_full_name $cell]
            if {$name ni $cells} {
                lappend cells $name
            }
        }
        foreach name $cells {
            while {$slack < $margin_ps} {
                set master [get_property [get_cells $name] ref_name]
                set slower [vt_slower_variant $master]
                if {$slower eq ""} {
                    break
                }
                replace_cell $name $slower
                set new_slack [vt_hold_slack $endpoint]
                if {$new_slack <= $slack || [vt_limit_violations] > $limits
                    || ($setup_guard_ps ne "" && [vt_setup_through $name] < $setup_guard_ps)} {
                    replace_cell $name $master
                    break
                }
                lappend swaps [list $label $name $master $slower $endpoint $slack $new_slack]
                set slack $new_slack
            }
            if {$slack >= $margin_ps} {
                break
            }
        }
    }
    return $swaps
}
