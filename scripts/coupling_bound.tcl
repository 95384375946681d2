# ============================================================================
# coupling_bound.tcl : Miller-factor bound on crosstalk
# ============================================================================
# Run from the repository root:
#   openroad -no_init -no_splash -threads 4 -exit scripts/coupling_bound.tcl
# COUPLING_ODB, COUPLING_SDC, COUPLING_SPEF_SS, COUPLING_SPEF_FF and
# COUPLING_OUT override the build folder's final database, flow/santolina.sdc,
# signoff's extracted SPEFs and build/coupling. With COUPLING_REQUIRE=1 the
# script is a check: it fails unless hold at FF and setup at SS are at least
# 0 ps in the window, in func and in shift (`make coupling-bound`).
#
# At FF, each hold endpoint under 0 in the window has its loss against
# factor 1 split into launch clock, data path, capture clock and the rest,
# with the nets of each part that couple most (flow/spef_coupling.py); the
# table goes to COUPLING_OUT/FF_MODE_cause.txt.
#
# The coupling capacitance is grounded at factor 0, 1 and 2, and then at 2
# on late paths and 0 on early ones in one session (the window, held against
# the margins). The bound takes every aggressor as aligned with its victim
# and knows no switching windows, so it is pessimistic.
#
# OpenROAD 26Q2 keeps read_spef -coupling_reduction_factor as a yes/no value
# (any factor but 0 acts as 1). Each factor is therefore a copy of the SPEF
# with the coupling values scaled, and every session checks on the most
# coupled net that the timer sees ground plus factor times coupling.
#
# The procedures shared with the other timing scripts are in
# scripts/sta_common.tcl.

set results build/flow/results/asap7/santolina/base
set factors {0 2}

set script_name coupling_bound
source [file join [file dirname [info script]] sta_common.tcl]

proc ps {value} {
    return [format %+.1f $value]
}

proc unescape {name} {
    return [string map {\\ {}} $name]
}

if {[setting FLOW_HOME ""] eq ""} {
    give_up "FLOW_HOME is not set (the flow folder of OpenROAD-flow-scripts)"
}
set lib_dir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM

# ============================================================================
# Worker: one corner and one mode in a session of its own
# ============================================================================

# The timer's wire capacitance of the probe net against the SPEF's
proc check_probe {label factor_late factor_early} {
    lassign $::probe name ground coupling
    set net [get_nets -quiet $name]
    if {$net eq ""} {
        give_up "no net $name in the database to check the coupling on"
    }
    foreach side {max min} factor [list $factor_late $factor_early] {
        set seen [expr {[$net wire_capacitance [sta::cmd_scene] $side] * 1e15}]
        set expected [expr {$ground + $factor * $coupling}]
        if {abs($seen - $expected) > 1e-3 * $expected + 1e-6} {
            give_up "the timer sees [format %.4f $seen] fF on $name ($side, $label),\
                not the [format %.4f $expected] fF of ground plus $factor x coupling"
        }
    }
}

proc read_parasitics {file args} {
    if {![file readable $file]} {
        give_up "no SPEF $file"
    }
    set stream [open $file]
    set head [read $stream 4096]
    close $stream
    set divider /
    regexp -line {^\*DIVIDER\s+(\S)} $head -> divider
    sta::set_path_divider $divider
    if {[catch {read_spef {*}$args $file} ok] || !$ok} {
        give_up "the timer could not read $file"
    }
    sta::set_path_divider /
}

# Worst slack, its endpoint and the failing endpoints on each side
proc measure {label factor_late factor_early} {
    global sinks arrivals_of
    check_probe $label $factor_late $factor_early
    set figures {}
    foreach {side word} {max setup min hold} {
        set worst ""
        foreach end [find_timing_paths -path_delay $side -group_path_count 1] {
            set slack [sta::time_sta_ui [$end slack]]
            if {$worst eq "" || $slack < $worst} {
                set worst $slack
                set pin [get_full_name [$end pin]]
                set from [get_full_name [get_property $end startpoint]]
            }
        }
        if {$worst eq "" || abs($worst) > 1e6} {
            give_up "no $word path is timed ($::session, factor $label)"
        }
        dict set figures $word $worst
        dict set figures ${word}_end $pin
        dict set figures ${word}_start $from
        dict set figures ${word}_failing [sta::endpoint_violation_count $side]
    }
    # Hold endpoints under the margin: at SRAM pins, and the worst register
    set under 0
    set at_sram 0
    set register_worst ""
    foreach end [find_timing_paths -path_delay min -slack_max $::hold_margin \
                     -group_path_count 100000000 -endpoint_path_count 1] {
        incr under
        set slack [sta::time_sta_ui [$end slack]]
        set pin [$end pin]
        if {![$pin is_top_level_port] && [[[sta::sta_to_db_inst [$pin instance]] getMaster] isBlock]} {
            if {$slack < 0} {
                incr at_sram
            }
        } elseif {$register_worst eq "" || $slack < $register_worst} {
            set register_worst $slack
        }
    }
    dict set figures hold_under_margin $under
    dict set figures hold_failing_sram $at_sram
    dict set figures hold_register $register_worst
    foreach clock [dict keys $sinks] {
        set earliest 1e9
        set latest  -1e9
        foreach pin [dict get $sinks $clock] {
            lassign [arrivals $pin $::session] early late
            dict set arrivals_of $label $clock [get_full_name $pin] [list $early $late]
            if {$early < $earliest} {
                set earliest $early
            }
            if {$late > $latest} {
                set latest $late
            }
        }
        dict set figures clocks $clock [list $earliest $latest]
    }
    puts [format "  %-8s setup %8s ps (%d failing)  hold %8s ps (%d failing, %d under %s ps)" $label \
              [ps [dict get $figures setup]] [dict get $figures setup_failing] \
              [ps [dict get $figures hold]] [dict get $figures hold_failing] \
              [dict get $figures hold_under_margin] $::hold_margin]
    dict set ::result runs $label $figures
}

# Clock nets: the nets that a pin of a clock's network drives, found from
# the clock's source ports through every cell whose output is in the network
proc clock_nets {} {
    set block [ord::get_db_block]
    set found {}
    set waiting {}
    foreach clock [all_clocks] {
        foreach pin [get_property $clock sources] {
            set bterm [$block findBTerm [get_full_name $pin]]
            if {$bterm ne "NULL" && [$bterm getNet] ne "NULL"} {
                dict set found [[$bterm getNet] getName] [get_name $clock]
                lappend waiting [list [$bterm getNet] [get_name $clock]]
            }
        }
    }
    while {[llength $waiting]} {
        lassign [lindex $waiting 0] net clock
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
                dict set found $name $clock
                lappend waiting [list [$out getNet] $clock]
            }
        }
    }
    return $found
}

# An instance, net or port of the database by a SPEF name. The SPEF escapes
# dots and brackets; the database keeps the brackets of a flat name escaped
# and a bus bit's plain.
proc db_object {kind name} {
    set block [ord::get_db_block]
    regsub -all {\\([^\[\]])} $name {\1} brackets
    foreach candidate [list $brackets [unescape $name] $name] {
        set object [$block find$kind $candidate]
        if {$object ne "NULL"} {
            return $object
        }
    }
    return NULL
}

# The net of a SPEF node: *NET:N, *INST:PIN or a port
proc node_net {node} {
    global node_cache name_map
    if {[dict exists $node_cache $node]} {
        return [dict get $node_cache $node]
    }
    set net ""
    if {[regexp {^(.*):([^:]+)$} $node -> head tail]} {
        set name [expr {[dict exists $name_map $head] ? [dict get $name_map $head] : $head}]
        # An instance and a net may share a name: a pin first, then the net
        set inst [db_object Inst $name]
        set iterm [expr {$inst eq "NULL" ? "NULL" : [$inst findITerm [unescape $tail]]}]
        if {$iterm ne "NULL"} {
            if {[$iterm getNet] ne "NULL"} {
                set net [[$iterm getNet] getName]
            }
        } elseif {[string is digit -strict $tail] && [db_object Net $name] ne "NULL"} {
            set net [[db_object Net $name] getName]
        }
    } else {
        set name [expr {[dict exists $name_map $node] ? [dict get $name_map $node] : $node}]
        set bterm [db_object BTerm $name]
        if {$bterm ne "NULL" && [$bterm getNet] ne "NULL"} {
            set net [[$bterm getNet] getName]
        }
    }
    dict set node_cache $node $net
    return $net
}

# Coupling of each clock net to nets outside the clocks, from the SPEF
proc rank_clock_nets {spef cap_unit} {
    global name_map node_cache
    set clocks [clock_nets]
    set ndr {}
    foreach net [[ord::get_db_block] getNets] {
        if {[$net getNonDefaultRule] ne "NULL"} {
            dict set ndr [$net getName] 1
        }
    }
    set both 0
    foreach name [dict keys $ndr] {
        if {[dict exists $clocks $name]} {
            incr both
        }
    }
    dict set ::result clock_nets [list [dict size $clocks] [dict size $ndr] $both]

    set name_map {}
    set node_cache {}
    set stream [open $spef]
    fconfigure $stream -buffersize 1048576
    set section ""
    set current ""
    set table {}
    set unresolved 0
    while {[gets $stream line] >= 0} {
        if {[string index $line 0] eq "*"} {
            if {$line eq "*NAME_MAP"} {
                set section map
            } elseif {$section eq "map" && [regexp {^(\*\d+)\s+(\S+)$} $line -> index name]} {
                dict set name_map $index $name
            } elseif {[regexp {^\*D_NET\s+(\S+)} $line -> index]} {
                set name [expr {[dict exists $name_map $index] ? [dict get $name_map $index] : $index}]
                set net [db_object Net $name]
                set current [expr {$net ne "NULL" && [dict exists $clocks [$net getName]] ? [$net getName] : ""}]
                if {$current ne ""} {
                    dict set table $current [dict create ground 0.0 data 0.0 clock 0.0 aggressors {}]
                }
                set section ""
            } else {
                set section [expr {$current ne "" && $line eq "*CAP" ? "cap" : ""}]
            }
            continue
        }
        if {$section ne "cap" || $current eq ""} continue
        set words [regexp -all -inline {\S+} $line]
        if {[llength $words] == 3} {
            dict set table $current ground [expr {[dict get $table $current ground] + [lindex $words 2] * $cap_unit}]
        } elseif {[llength $words] == 4} {
            lassign $words - one two value
            set other [node_net $one]
            if {$other eq $current} {
                set other [node_net $two]
            }
            set value [expr {$value * $cap_unit}]
            if {$other eq ""} {
                incr unresolved
                continue
            }
            if {$other eq $current} continue
            set kind [expr {[dict exists $clocks $other] ? "clock" : "data"}]
            dict set table $current $kind [expr {[dict get $table $current $kind] + $value}]
            if {$kind eq "data"} {
                set previous 0.0
                if {[dict exists $table $current aggressors $other]} {
                    set previous [dict get $table $current aggressors $other]
                }
                dict set table $current aggressors $other [expr {$previous + $value}]
            }
        }
    }
    close $stream

    set rows {}
    set totals {0.0 0.0 0.0}
    dict for {name entry} $table {
        set top ""
        set top_value 0.0
        dict for {other value} [dict get $entry aggressors] {
            if {$value > $top_value} {
                set top $other
                set top_value $value
            }
        }
        lappend rows [list $name [dict get $clocks $name] [dict get $entry data] [dict get $entry clock] \
                          [dict get $entry ground] $top $top_value [dict exists $ndr $name]]
        lassign $totals data clock ground
        set totals [list [expr {$data + [dict get $entry data]}] [expr {$clock + [dict get $entry clock]}] \
                        [expr {$ground + [dict get $entry ground]}]]
    }
    if {[llength $rows] == 0} {
        give_up "no clock net in $spef"
    }
    set rows [lsort -real -decreasing -index 2 $rows]
    set top [setting COUPLING_TOP 8]
    set ruled [lsearch -all -inline -index 7 $rows 1]
    dict set ::result clock_coupling [lrange $rows 0 [expr {$top - 1}]]
    dict set ::result clock_coupling_rule [lrange $ruled 0 [expr {($top + 1) / 2 - 1}]]
    dict set ::result clock_totals [concat [llength $rows] $totals $unresolved]
}

# ----------------------------------------------------------------------------
# Cause of the hold loss under the window
# ----------------------------------------------------------------------------

# Nets that the input pins of a path's pins sit on, in order, each once
proc path_nets {path} {
    set nets {}
    if {$path eq "NULL" || $path eq ""} {
        return $nets
    }
    foreach pin [$path pins] {
        if {[get_property $pin direction] ne "input"} continue
        set net [get_nets -quiet -of_objects $pin]
        if {$net ne "" && $net ne "NULL" && [get_full_name $net] ni $nets} {
            lappend nets [get_full_name $net]
        }
    }
    return $nets
}

# The hold path of one endpoint: {slack arrival required capture
# launch_pin launch_nets data_nets capture_nets} in ps, capture being the
# capture clock's latency. The path's pins run from the endpoint back to the
# clock source, so the first clock pin met is the launching register's (none
# from a port). The capture clock's nets are taken only with one parasitic
# set loaded (capture_nets 1): with -min and -max sets, target_clk_path
# crashes OpenROAD 26Q2 at SRAM endpoints.
proc hold_parts {end {capture_nets 0}} {
    set slack    [sta::time_sta_ui [$end slack]]
    set arrival  [sta::time_sta_ui [$end data_arrival_time]]
    set required [sta::time_sta_ui [$end data_required_time]]
    set capture  [sta::time_sta_ui [$end target_clk_delay]]
    set launch_pin ""
    set launch_nets {}
    set data_nets {}
    foreach pin [[$end path] pins] {
        if {[get_property $pin direction] ne "input"} continue
        set clock_pin [sta::is_clock $pin]
        if {$clock_pin && $launch_pin eq ""} {
            set launch_pin $pin
        }
        set net [get_nets -quiet -of_objects $pin]
        if {$net eq "" || $net eq "NULL"} continue
        set name [get_full_name $net]
        if {$clock_pin} {
            if {$name ni $launch_nets} {
                lappend launch_nets $name
            }
        } elseif {$name ni $data_nets} {
            lappend data_nets $name
        }
    }
    set capture_nets [expr {$capture_nets ? [path_nets [$end target_clk_path]] : {}}]
    return [list $slack $arrival $required $capture $launch_pin $launch_nets $data_nets $capture_nets]
}

# Parts of each endpoint's hold path in the parasitics loaded now, as
# {slack launch data capture rest launch_nets data_nets capture_nets}: rest
# is the required time less the capture latency. The launch latency is the
# early clock arrival at the launching register's pin, asked only once every
# path has been read, since that query makes the timer search again and
# frees the path ends found so far.
proc hold_rows {pairs capture_nets} {
    set raw {}
    foreach pair $pairs {
        lassign $pair pin start
        lappend raw [hold_parts [hold_end $pin $start] $capture_nets]
    }
    set rows {}
    foreach item $raw {
        lassign $item slack arrival required capture launch_pin launch_nets data_nets capture_list
        set launch 0.0
        if {$launch_pin ne ""} {
            set launch [get_property $launch_pin arrival_min_rise]
            if {![string is double -strict $launch] || abs($launch) > 1e6} {
                give_up "no early clock arrival at [get_full_name $launch_pin] ($::session)"
            }
        }
        lappend rows [list $slack $launch [expr {$arrival - $launch}] $capture [expr {$required - $capture}] \
                          $launch_nets $data_nets $capture_list]
    }
    return $rows
}

# The worst hold path to an endpoint, from the given startpoint where it has
# one (a check whose startpoint is its endpoint has none)
proc hold_end {pin start} {
    set ends {}
    if {$start ne $pin} {
        set ends [find_timing_paths -path_delay min -from $start -to $pin -group_path_count 1 -endpoint_path_count 1]
    }
    if {[llength $ends] == 0} {
        set ends [find_timing_paths -path_delay min -to $pin -group_path_count 1 -endpoint_path_count 1]
    }
    if {[llength $ends] == 0} {
        give_up "no hold path to [get_full_name $pin] ($::session)"
    }
    return [lindex $ends 0]
}

# For each hold endpoint under 0 in the window (loaded now), its path at the
# window and, from the same startpoint, at factor 1 (read again here). The
# rows go to the result; the nets of each class go to the coupling list.
proc hold_cause {spef} {
    set rows {}
    set found [find_timing_paths -path_delay min -slack_max 0 -group_path_count 100000000 -endpoint_path_count 1]
    set pairs {}
    foreach end $found {
        lappend pairs [list [$end pin] [get_property $end startpoint]]
    }
    dict set ::result cause_count [llength $pairs]
    if {[llength $pairs] == 0} {
        dict set ::result cause {}
        dict set ::result cause_coupling {}
        return
    }
    set windows [hold_rows $pairs 0]
    read_parasitics $spef
    set ones [hold_rows $pairs 1]
    set table {}
    set nets {}
    foreach pair $pairs window $windows one $ones {
        lassign $pair pin start
        lappend table [list [get_full_name $pin] [get_full_name $start] $one $window]
        foreach index {5 6 7} {
            foreach net [lindex $one $index] {
                dict set nets $net 1
            }
        }
    }
    # Coupling of every net on those paths, from the SPEF at factor 1
    set list_file $::env(COUPLING_OUT)/[string map {: _} $::session]_cause_nets.txt
    set coupling_file $::env(COUPLING_OUT)/[string map {: _} $::session]_cause_coupling.tsv
    set stream [open $list_file w]
    puts $stream [join [dict keys $nets] \n]
    close $stream
    set helper [file join [file dirname [file dirname [file normalize [info script]]]] flow spef_coupling.py]
    if {[catch {exec python3 $helper $spef $list_file $coupling_file --top 3} message]} {
        give_up "coupling of the hold paths' nets: $message"
    }
    set coupling {}
    set stream [open $coupling_file]
    foreach line [split [read $stream] \n] {
        if {$line eq "" || [string index $line 0] eq "#"} continue
        lassign [split $line \t] net ground total listed aggressors
        dict set coupling $net [list $total [lindex [split $aggressors ,] 0]]
    }
    close $stream
    dict set ::result cause $table
    dict set ::result cause_coupling $coupling
}

proc worker {} {
    global sinks arrivals_of
    set ::session $::env(COUPLING_SESSION)
    lassign [split $::session :] corner mode
    set ::hold_margin [setting COUPLING_HOLD_MARGIN 15]
    set ::probe $::env(COUPLING_PROBE)
    set ::result [dict create corner $corner mode $mode]
    set spef $::env(COUPLING_SPEF)
    set scaled [dict create 0 $::env(COUPLING_SPEF_X0) 2 $::env(COUPLING_SPEF_X2)]
    set start [clock seconds]

    suppress_message STA 1212
    foreach file $::env(COUPLING_LIBS) {
        read_liberty $file
    }
    read_db [setting COUPLING_ODB $::results/6_final.odb]
    set block [ord::get_db_block]

    # SRAM views, by the masters that the database holds, and a timing view
    # for every cell with a function
    set srams [read_sram_views $block $::lib_dir]
    check_timing_views $block

    # Parasitics, constraints and the parasitics again, as sign-off reads them
    read_parasitics $spef
    set ::clock_tree_built 1
    set ::SIGNOFF_MODE $mode
    set ::env(SIGNOFF_MODE) $mode
    set sdc [setting COUPLING_SDC flow/santolina.sdc]
    if {[catch {read_sdc $sdc} message]} {
        give_up "$sdc: $message"
    }
    if {[llength [all_clocks]] == 0} {
        give_up "$sdc makes no clock in mode $mode"
    }
    foreach clock [all_clocks] {
        if {![$clock is_virtual]} {
            set_propagated_clock $clock
        }
    }
    sta::set_analysis_type_cmd on_chip_variation
    sta::set_recovery_removal_checks_enabled 1
    sta::set_gated_clk_checks_enabled 1
    read_parasitics $spef

    # Every routed net with two pins or more has parasitics.
    sta::redirect_string_begin
    report_parasitic_annotation -report_unannotated
    set text [sta::redirect_string_end]
    set bare {}
    foreach line [split $text \n] {
        dict set bare [unescape [string trim $line]] 1
    }
    set missing 0
    foreach net [$block getNets] {
        if {[$net getSigType] in {POWER GROUND} || [$net getWire] eq "NULL"} continue
        if {[llength [$net getITerms]] + [llength [$net getBTerms]] < 2} continue
        foreach iterm [$net getITerms] {
            if {[dict exists $bare [unescape [$iterm getName]]]} {
                incr missing
                break
            }
        }
    }
    if {$missing > 0} {
        give_up "$missing routed nets have no parasitics from $spef"
    }

    # Clock uncertainties as the timer holds them
    set written $::env(COUPLING_OUT)/[string map {: _} $::session].sdc
    write_sdc -no_timestamp $written
    set stream [open $written]
    set text [read $stream]
    close $stream
    foreach side {setup hold} {
        if {[regexp -line "^set_clock_uncertainty -$side (\\S+) \\S+\$" $text -> value]} {
            dict set ::result uncertainty $side [format %g $value]
        }
    }

    # Sinks: register clock pins and every SRAM input with the clock on it
    set sinks {}
    foreach clock [all_clocks] {
        set name [get_name $clock]
        set pins [all_registers -clock $clock -clock_pins]
        set seen {}
        foreach pin $pins {
            dict set seen [get_full_name $pin] 1
        }
        foreach inst $srams {
            foreach pin [get_pins -of_objects [get_cells $inst]] {
                if {[get_property $pin direction] ne "input" || [dict exists $seen [get_full_name $pin]]} continue
                set clocks [lmap one [get_property $pin clocks] {get_name $one}]
                if {$name ni $clocks} continue
                lappend pins $pin
            }
        }
        if {[llength $pins] == 0} {
            give_up "$name reaches no register or SRAM"
        }
        dict set sinks $name $pins
        dict set ::result sinks $name [llength $pins]
    }

    puts "Session $::session: [file tail $spef], coupling grounded at each factor"
    set arrivals_of {}
    measure 1 1 1
    read_parasitics [dict get $scaled 0]
    measure 0 0 0
    read_parasitics [dict get $scaled 2]
    measure 2 2 2

    # The option itself, for the record
    if {[setting COUPLING_RANK 0]} {
        read_parasitics $spef -coupling_reduction_factor 2
        lassign $::probe name ground coupling
        set net [get_nets $name]
        dict set ::result native_factor_2 [list $name [expr {[$net wire_capacitance [sta::cmd_scene] max] * 1e15}] \
            [expr {$ground + $coupling}] [expr {$ground + 2 * $coupling}]]
    }

    # The window: late paths at factor 2, early paths at factor 0
    read_parasitics [dict get $scaled 2] -max
    read_parasitics [dict get $scaled 0] -min
    measure window 2 0
    if {[string match FF:* $::session]} {
        hold_cause $spef
    }

    # The largest change of one sink's arrival between factors 0 and 2
    foreach clock [dict keys $sinks] {
        set largest -1
        set register_largest -1
        set sram_largest -1
        set sram_where -
        dict for {pin times} [dict get $arrivals_of 0 $clock] {
            lassign $times early0 late0
            lassign [dict get $arrivals_of 2 $clock $pin] early2 late2
            set sram [expr {[lindex [split $pin /] 0] in $srams}]
            foreach change [list [expr {$early2 - $early0}] [expr {$late2 - $late0}]] {
                if {abs($change) > $largest} {
                    set largest [expr {abs($change)}]
                    set where $pin
                }
                if {!$sram && abs($change) > $register_largest} {
                    set register_largest [expr {abs($change)}]
                    set register_where $pin
                }
                if {$sram && abs($change) > $sram_largest} {
                    set sram_largest [expr {abs($change)}]
                    set sram_where $pin
                }
            }
        }
        dict set ::result sink_change $clock [list $largest $where $register_largest $register_where \
                                                  $sram_largest $sram_where]
    }

    if {[setting COUPLING_RANK 0]} {
        set stream [open $spef]
        set head [read $stream 4096]
        close $stream
        regexp -line {^\*C_UNIT\s+(\S+)\s+(\S+)} $head -> number unit
        set cap_unit [expr {$number * [dict get {PF 1000.0 FF 1.0} [string toupper $unit]]}]
        rank_clock_nets $spef $cap_unit
    }

    dict set ::result seconds [expr {[clock seconds] - $start}]
    set stream [open /proc/self/status]
    regexp -line {^VmHWM:\s+(\d+)} [read $stream] -> kilobytes
    close $stream
    dict set ::result peak_gb [expr {$kilobytes / 1048576.0}]
    set stream [open $::env(COUPLING_RESULT) w]
    puts $stream $::result
    close $stream
    puts "Session $::session done in [expr {[clock seconds] - $start}] s"
}

# ============================================================================
# Driver: inputs, Liberty and SPEF copies, sessions, report
# ============================================================================

# One pass over a SPEF: it must be whole, with coupling capacitance; writes
# one copy per factor with every coupling value multiplied by the factor, and
# returns the net with the most coupling {name ground coupling} in fF.
proc scale_spef {spef copies} {
    set stream [open $spef]
    fconfigure $stream -buffersize 1048576
    set outputs {}
    dict for {factor file} $copies {
        set output [open $file w]
        fconfigure $output -buffersize 1048576
        dict set outputs $factor $output
    }
    set cap_unit ""
    set name_map {}
    set section ""
    set nets 0
    set ends 0
    set inside 0
    set couplings 0
    set best {"" 0.0 0.0}
    set last ""
    while {[gets $stream line] >= 0} {
        set last $line
        set first [string index $line 0]
        if {$first eq "*"} {
            if {[regexp {^\*D_NET\s+(\S+)} $line -> index]} {
                if {$inside} {
                    break
                }
                set inside 1
                incr nets
                set net [expr {[dict exists $name_map $index] ? [dict get $name_map $index] : [unescape $index]}]
                set ground 0.0
                set coupling 0.0
                set section ""
            } elseif {$line eq "*END"} {
                if {!$inside} {
                    break
                }
                set inside 0
                incr ends
                if {$coupling > [lindex $best 2] && [regexp {^[A-Za-z0-9_.]+$} $net]} {
                    set best [list $net $ground $coupling]
                }
                set section ""
            } elseif {$line eq "*NAME_MAP"} {
                set section map
            } elseif {$section eq "map" && [regexp {^(\*\d+)\s+(\S+)$} $line -> index name]} {
                dict set name_map $index [unescape $name]
            } elseif {[regexp {^\*C_UNIT\s+(\S+)\s+(\S+)} $line -> number unit]} {
                set unit [string toupper $unit]
                if {![dict exists {PF 1 FF 1} $unit]} {
                    give_up "$spef: capacitance unit $unit"
                }
                set cap_unit [expr {$number * [dict get {PF 1000.0 FF 1.0} $unit]}]
            } else {
                set section [expr {$line eq "*CAP" ? "cap" : ""}]
            }
        } elseif {$section eq "cap"} {
            if {[regexp {^(\d+)\s+(\S+)\s+(\S+)\s+(\S+)\s*$} $line -> id one two value]} {
                if {![string is double -strict $value]} {
                    give_up "$spef: coupling value '$value' (triplets are not read)"
                }
                set coupling [expr {$coupling + $value * $cap_unit}]
                incr couplings
                dict for {factor output} $outputs {
                    puts $output "$id $one $two [expr {$factor * $value}]"
                }
                continue
            } elseif {[regexp {^\d+\s+\S+\s+(\S+)\s*$} $line -> value]} {
                set ground [expr {$ground + $value * $cap_unit}]
            }
        }
        dict for {factor output} $outputs {
            puts $output $line
        }
    }
    close $stream
    dict for {factor output} $outputs {
        close $output
    }
    if {$cap_unit eq ""} {
        give_up "$spef has no *C_UNIT header"
    }
    if {$nets == 0 || $inside || $nets != $ends || [string trim $last] ne "*END"} {
        give_up "$spef is cut short or malformed ($nets nets begun, $ends ended, last line '[string range $last 0 40]')"
    }
    if {$couplings == 0} {
        give_up "$spef has no coupling capacitance"
    }
    puts "  [file tail $spef]: $nets nets, $couplings coupling entries; check net [lindex $best 0]\
        ([format %.3f [lindex $best 1]] fF ground, [format %.3f [lindex $best 2]] fF coupling)"
    return $best
}

proc driver {} {
    set started [clock seconds]
    set out      [setting COUPLING_OUT build/coupling]
    set odb      [setting COUPLING_ODB $::results/6_final.odb]
    set sdc      [setting COUPLING_SDC flow/santolina.sdc]
    set sessions [setting COUPLING_SESSIONS "SS:func SS:shift FF:func FF:shift"]
    set margin   [setting COUPLING_HOLD_MARGIN 15]
    set spefs [dict create SS [setting COUPLING_SPEF_SS build/signoff/full/parasitics/SS.spef] \
                           FF [setting COUPLING_SPEF_FF build/signoff/full/parasitics/FF.spef]]
    set threads [sta::thread_count]
    set script [file normalize [info script]]

    foreach file [list $odb $sdc] {
        if {![file readable $file]} {
            give_up "no file $file"
        }
    }
    set corners {}
    foreach session $sessions {
        lassign [split $session :] corner mode
        if {![dict exists $spefs $corner] || $mode ni {func shift}} {
            give_up "session '$session' is not CORNER:MODE with SS or FF and func or shift"
        }
        dict set corners $corner 1
    }
    file mkdir $out $out/liberty

    # Liberty: the flow's files for each threshold voltage. The clock gate's
    # falling-only arc loses its condition, which would otherwise disable its
    # default arc, as sign-off mends it.
    set libs {}
    foreach corner [dict keys $corners] {
        foreach file [liberty_files $::lib_dir $corner] {
            if {![file readable $file]} {
                give_up "no Liberty file $file"
            }
            if {[string match asap7sc7p5t_SEQ_* [file tail $file]]} {
                set stream [open $file]
                set text [read $stream]
                close $stream
                regsub -all {(combinational_fall;\s*)when : "\(ENA\) \+ \(!ENA \* SE\)";} $text {\1} text
                set file $out/liberty/[file tail $file]
                set stream [open $file w]
                puts -nonewline $stream $text
                close $stream
            }
            dict lappend libs $corner $file
        }
    }

    # SPEF copies with the coupling scaled
    puts "coupling_bound: sessions [join $sessions {, }] on [file tail $odb], $threads threads"
    set probes {}
    set copies {}
    foreach corner [dict keys $corners] {
        set spef [dict get $spefs $corner]
        if {![file readable $spef]} {
            give_up "no SPEF $spef"
        }
        foreach factor $::factors {
            dict set copies $corner $factor $out/${corner}_x$factor.spef
        }
        dict set probes $corner [scale_spef $spef [dict get $copies $corner]]
    }

    # Sessions, side by side, the threads shared among them
    set jobs [expr {max(1, min($threads, [llength $sessions]))}]
    set each [expr {max(1, $threads / $jobs)}]
    set waiting $sessions
    set running {}
    set rank 1
    while {[llength $waiting] || [llength $running]} {
        while {[llength $waiting] && [llength $running] < $jobs} {
            set session [lindex $waiting 0]
            set waiting [lrange $waiting 1 end]
            lassign [split $session :] corner mode
            set tag ${corner}_$mode
            set ::env(COUPLING_SESSION) $session
            set ::env(COUPLING_OUT) $out
            set ::env(COUPLING_LIBS) [dict get $libs $corner]
            set ::env(COUPLING_SPEF) [dict get $spefs $corner]
            set ::env(COUPLING_SPEF_X0) [dict get $copies $corner 0]
            set ::env(COUPLING_SPEF_X2) [dict get $copies $corner 2]
            set ::env(COUPLING_PROBE) [dict get $probes $corner]
            set ::env(COUPLING_RESULT) $out/$tag.result
            set ::env(COUPLING_RANK) $rank
            set ::env(COUPLING_ODB) $odb
            set ::env(COUPLING_SDC) $sdc
            set rank 0
            file delete $out/$tag.result
            set channel [open "|[list openroad -no_init -no_splash -threads $each -exit $script >& $out/$tag.log]" w]
            lappend running [list $session $channel $tag]
        }
        # Wait for the oldest session
        lassign [lindex $running 0] session channel tag
        set running [lrange $running 1 end]
        if {[catch {close $channel}] || ![file exists $out/$tag.result]} {
            set stream [open $out/$tag.log]
            set text [read $stream]
            close $stream
            if {[regexp -line {coupling_bound: FAIL cannot run, (.*)$} $text -> reason]} {
                give_up "session $session: $reason"
            }
            give_up "session $session ended without a result; see $out/$tag.log"
        }
        set stream [open $out/$tag.result]
        dict set results $session [read $stream]
        close $stream
    }
    if {![setting COUPLING_KEEP 0]} {
        dict for {corner files} $copies {
            dict for {factor file} $files {
                file delete $file
            }
        }
    }

    report $results $margin [expr {[clock seconds] - $started}]
}

# Loss of each hold endpoint under 0 in the window against factor 1, split
# into launch clock (earlier), data path (faster), capture clock (later) and
# the rest (hold time and common path), with the nets of each part that
# couple most and their largest aggressor; the full table goes to a file
proc report_cause {session result out} {
    set table [dict get $result cause]
    set coupling [dict get $result cause_coupling]
    set file $out/[string map {: _} $session]_cause.txt
    set stream [open $file w]
    puts $stream "Hold endpoints under 0 ps at $session in the window (late 2, early 0), against factor 1; ps"
    puts $stream "loss = launch + data + capture + rest: launch clock earlier, data path faster, capture clock later, hold time and common path"
    puts $stream [format "%-56s %7s %7s %6s %6s %6s %6s %6s  %-8s %s" endpoint "f1" window loss launch data capture rest main "most coupled net of the main part (fF) <- its largest aggressor (fF)"]
    set classes {launch data capture rest}
    set count [dict create launch 0 data 0 capture 0 rest 0]
    set total [dict create launch 0.0 data 0.0 capture 0.0 rest 0.0]
    set aggressors {}
    set srams 0
    foreach row $table {
        lassign $row pin start one window
        lassign $one s1 l1 d1 c1 r1 launch_nets data_nets capture_nets
        lassign $window sw lw dw cw rw
        set parts [dict create launch [expr {$l1 - $lw}] data [expr {$d1 - $dw}] \
                       capture [expr {$cw - $c1}] rest [expr {$rw - $r1}]]
        set main launch
        foreach class $classes {
            dict set total $class [expr {[dict get $total $class] + [dict get $parts $class]}]
            if {[dict get $parts $class] > [dict get $parts $main]} {
                set main $class
            }
        }
        dict incr count $main
        set worst_net ""
        set worst_value -1
        foreach class {launch data capture} nets [list $launch_nets $data_nets $capture_nets] {
            foreach net $nets {
                if {![dict exists $coupling $net]} continue
                lassign [dict get $coupling $net] value top
                if {$top ne ""} {
                    lassign [split $top :] name fF
                    dict lappend aggressors $class [list $net $value $name $fF]
                }
                if {$class eq $main && $value > $worst_value} {
                    set worst_value $value
                    set worst_net "[unescape $net] ([format %.2f $value]) <- [unescape $top]"
                }
            }
        }
        puts $stream [format "%-56s %+7.1f %+7.1f %6.1f %6.1f %6.1f %6.1f %6.1f  %-8s %s" [unescape $pin] $s1 $sw \
                          [expr {$s1 - $sw}] {*}[dict values $parts] $main $worst_net]
        puts $stream [format "    from %s" [unescape $start]]
    }
    puts $stream ""
    puts $stream "Nets of each part by coupling at factor 1 (each net once), with the largest aggressor"
    foreach class {launch data capture} {
        set seen {}
        set rows {}
        if {[dict exists $aggressors $class]} {
            foreach item [dict get $aggressors $class] {
                if {[dict exists $seen [lindex $item 0]]} continue
                dict set seen [lindex $item 0] 1
                lappend rows $item
            }
        }
        puts $stream "  $class: [llength $rows] nets"
        foreach item [lrange [lsort -real -decreasing -index 1 $rows] 0 11] {
            lassign $item net value name fF
            puts $stream [format "    %-48s %6.2f fF  <- %s (%s fF)" [unescape $net] $value [unescape $name] $fF]
        }
    }
    close $stream

    set n [llength $table]
    puts ""
    puts "Hold loss under the window at $session, $n endpoints under 0, against factor 1 (full table: $file)"
    puts [format "  %-8s %10s %12s %12s" part "main cause" "mean loss" "largest"]
    foreach class $classes {
        set largest 0.0
        foreach row $table {
            lassign $row pin start one window
            set index [lsearch $classes $class]
            set value [expr {$class in {launch data} ? [lindex $one [expr {$index + 1}]] - [lindex $window [expr {$index + 1}]]
                                                      : [lindex $window [expr {$index + 1}]] - [lindex $one [expr {$index + 1}]]}]
            set largest [expr {max($largest, $value)}]
        }
        puts [format "  %-8s %10d %10.1f ps %10.1f ps" $class [dict get $count $class] \
                  [expr {$n ? [dict get $total $class] / $n : 0}] $largest]
    }
}

proc report {results margin seconds} {
    puts ""
    puts "Slack in ps at each coupling factor (window: late paths 2, early paths 0)"
    puts "  (failing: endpoints under 0, of them at SRAM pins; <$margin: hold endpoints under the plan margin; reg: worst hold at a register or port)"
    puts [format "  %-9s %-7s %8s %7s %8s %9s %6s %8s  %s" session factor setup failing hold "failing" "<$margin" "reg" "worst hold path"]
    dict for {session result} $results {
        foreach label {1 0 2 window} {
            set run [dict get $result runs $label]
            set register [dict get $run hold_register]
            puts [format "  %-9s %-7s %8s %7d %8s %9s %6d %8s  %s" $session $label [ps [dict get $run setup]] \
                      [dict get $run setup_failing] [ps [dict get $run hold]] \
                      "[dict get $run hold_failing] ([dict get $run hold_failing_sram])" \
                      [dict get $run hold_under_margin] [expr {$register eq "" ? ">=$margin" : [ps $register]}] \
                      "[dict get $run hold_start] -> [dict get $run hold_end]"]
        }
    }

    puts ""
    puts "Rising clock arrival at register and SRAM clock pins, ps (earliest early, latest late)"
    puts "  (dt: the largest change of one sink's early or late arrival from factor 0 to 2, at SRAM clock pins and at registers; -1: none)"
    puts [format "  %-9s %-9s %6s %17s %17s %17s %17s %7s %7s" session clock sinks "factor 1" "factor 0" "factor 2" "window" "dt SRAM" "dt reg"]
    dict for {session result} $results {
        dict for {clock count} [dict get $result sinks] {
            set cells {}
            foreach label {1 0 2 window} {
                lassign [dict get $result runs $label clocks $clock] earliest latest
                lappend cells [format "%.1f-%.1f" $earliest $latest]
            }
            lassign [dict get $result sink_change $clock] change pin register_change register_pin sram_change sram_pin
            puts [format "  %-9s %-9s %6d %17s %17s %17s %17s %7.1f %7.1f  %s, %s" $session $clock $count {*}$cells \
                      $sram_change $register_change $sram_pin $register_pin]
        }
    }

    dict for {session result} $results {
        if {![dict exists $result clock_coupling]} continue
        lassign [dict get $result clock_nets] found ndr both
        lassign [dict get $result clock_totals] count data clock ground unresolved
        puts ""
        puts "Clock nets by coupling to non-clock nets ($session SPEF; $found clock nets, $ndr with a rule, $both both)"
        puts [format "  all %d clock nets: %.1f fF to data, %.1f fF to clock, %.1f fF wire to ground (%d coupling nodes not placed)" \
                  $count $data $clock $ground $unresolved]
        puts [format "  %-32s %-8s %7s %7s %7s %4s  %s" net clock "to data" "to clk" ground rule "largest aggressor (fF)"]
        foreach row [concat [dict get $result clock_coupling] {{}} [dict get $result clock_coupling_rule]] {
            if {$row eq ""} {
                puts "  ... and the nets with the double-spacing rule that couple most:"
                continue
            }
            lassign $row name clk data clock ground top top_value rule
            puts [format "  %-32s %-8s %7.2f %7.2f %7.2f %4s  %s (%.2f)" [unescape $name] $clk $data $clock $ground \
                      [expr {$rule ? "yes" : "no"}] [unescape $top] $top_value]
        }
        lassign [dict get $result native_factor_2] probe seen one two
        puts [format "  read_spef -coupling_reduction_factor 2 gives %.3f fF of wire on %s (factor 1 %.3f, factor 2 %.3f fF): %s" \
                  $seen $probe $one $two [expr {abs($seen - $two) < 1e-3 * $two ? "honoured" : "not honoured, hence the scaled copies"}]]
    }

    # Cause of the hold loss at each endpoint under 0 in the window
    dict for {session result} $results {
        if {![dict exists $result cause]} continue
        report_cause $session $result [setting COUPLING_OUT build/coupling]
    }

    # Against the margins
    puts ""
    set lines {}
    set setup_worst ""
    set hold_worst ""
    dict for {session result} $results {
        set base [dict get $result runs 1]
        set bound [dict get $result runs window]
        set row [list $session $base $bound [dict get $result uncertainty]]
        if {[string match SS:* $session]
            && ($setup_worst eq "" || [dict get $bound setup] < [dict get [lindex $setup_worst 2] setup])} {
            set setup_worst $row
        }
        if {[string match FF:* $session]
            && ($hold_worst eq "" || [dict get $bound hold] < [dict get [lindex $hold_worst 2] hold])} {
            set hold_worst $row
        }
    }
    set largest 0
    dict for {session result} $results {
        dict for {clock entry} [dict get $result sink_change] {
            if {[lindex $entry 0] > $largest} {
                set largest [lindex $entry 0]
                set where "$clock at $session"
            }
        }
    }
    if {$setup_worst ne ""} {
        lassign $setup_worst session base bound u
        set slack [dict get $bound setup]
        puts [format "  setup, %s: %s ps at factor 1, %s ps at the bound (loss %.1f ps; setup uncertainty %s ps): %s" \
                  $session [ps [dict get $base setup]] [ps $slack] [expr {[dict get $base setup] - $slack}] \
                  [dict get $u setup] [expr {$slack >= 0 ? "met" : "missed at [dict get $bound setup_failing] endpoints"}]]
    }
    if {$hold_worst ne ""} {
        lassign $hold_worst session base bound u
        set slack [dict get $bound hold]
        if {$slack >= $margin} {
            set verdict "plan margin kept"
        } elseif {$slack >= 0} {
            set verdict "met, plan margin not kept ([dict get $bound hold_under_margin] endpoints under it)"
        } else {
            set verdict "missed at [dict get $bound hold_failing] endpoints"
        }
        puts [format "  hold, %s: %s ps at factor 1, %s ps at the bound (loss %.1f ps; hold uncertainty %s ps, plan margin %s ps): %s" \
                  $session [ps [dict get $base hold]] [ps $slack] [expr {[dict get $base hold] - $slack}] \
                  [dict get $u hold] $margin $verdict]
    }
    set register_largest 0
    set sram_largest 0
    dict for {session result} $results {
        dict for {clock entry} [dict get $result sink_change] {
            set register_largest [expr {max($register_largest, [lindex $entry 2])}]
            set sram_largest [expr {max($sram_largest, [lindex $entry 4])}]
        }
    }
    puts [format "  clock: one sink's arrival moves by up to %.1f ps between factors 0 and 2 (%s): %.1f ps at an SRAM clock pin, %.1f ps at a register" \
              $largest $where $sram_largest $register_largest]
    set peak 0
    dict for {session result} $results {
        set peak [expr {max($peak, [dict get $result peak_gb])}]
    }
    puts [format "  sessions: %s s each, peak memory %.1f GB a session" \
              [join [lmap {session result} $results {dict get $result seconds}] ", "] $peak]
    puts "coupling_bound: DONE in $seconds s, the Miller bound (aggressors aligned) against sign-off's grounded coupling"

    # As a check (COUPLING_REQUIRE=1): hold at FF and setup at SS at least 0
    # in the window, in func and shift
    if {[setting COUPLING_REQUIRE 0]} {
        foreach session {SS:func SS:shift FF:func FF:shift} {
            if {![dict exists $results $session]} {
                puts "coupling_bound: FAIL the check needs session $session"
                exit 1
            }
        }
        set misses {}
        dict for {session result} $results {
            set bound [dict get $result runs window]
            if {[string match FF:* $session] && [dict get $bound hold] < 0} {
                lappend misses "hold at $session [ps [dict get $bound hold]] ps ([dict get $bound hold_failing] endpoints under 0)"
            }
            if {[string match SS:* $session] && [dict get $bound setup] < 0} {
                lappend misses "setup at $session [ps [dict get $bound setup]] ps ([dict get $bound setup_failing] endpoints under 0)"
            }
        }
        if {[llength $misses]} {
            puts "coupling_bound: FAIL in the window: [join $misses {; }]"
            exit 1
        }
        puts "coupling_bound: PASS hold at FF and setup at SS at least 0 ps in the window, func and shift"
    }
}

# ============================================================================

if {[info exists ::env(COUPLING_SESSION)] && $::env(COUPLING_SESSION) ne ""} {
    if {[catch {worker} message]} {
        give_up "$::env(COUPLING_SESSION): $message"
    }
} else {
    if {[catch {driver} message]} {
        give_up $message
    }
}
exit 0
