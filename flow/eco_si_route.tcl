# ============================================================================
# eco_si_route.tcl : the clock rule step of the signal-integrity ECO
# ============================================================================
# Sourced by flow/eco_si.tcl, which holds the shared procedures.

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

    # The data nets that couple to a ruled net in the flow's extraction are
    # opened too, and routed from their guides with the ruled nets. The
    # router's search and repair moves them to make room for the double
    # spacing; a net that it rips up without this step having opened it
    # has no access point on its pins in the router's session, and the
    # route then stops in DRT-1231 (release 1.4's rule route stopped so on
    # flip-flop D and SE pins in every run, and the flow's ECO stage saw
    # the same on untouched nets; runs, record 21).
    set by_name {}
    foreach net [$block getNets] {
        dict set by_name [string map {"\\" ""} [$net getName]] $net
    }
    set neighbours {}
    foreach item $chosen {
        foreach entry [split [lindex $item 5] ","] {
            if {$entry eq ""} continue
            set name [string range $entry 0 [expr {[string last ":" $entry] - 1}]]
            if {![dict exists $by_name $name]} {
                error "eco_si: net $name of the coupling table is not in the database"
            }
            set net [dict get $by_name $name]
            if {[$net getSigType] in {POWER GROUND} || [$net getNonDefaultRule] ne "NULL"} continue
            dict set neighbours [$net getName] $net
        }
    }
    dict for {name net} $neighbours {
        open_net $net
    }
    lap "[dict size $neighbours] coupled data nets opened"

    # Pins that an earlier run of this step found without an access point
    # (DRT-1231): their nets are opened too, so that this route, in a fresh
    # session, takes them from the start. The router stops at such a pin
    # when it rips up a net that the step did not open (release 1.4:
    # u_solver.entry_value[19]_reg/D); the Makefile's rule then runs the
    # step again, at most three times, with the pins recorded below.
    set access_file $::env(RESULTS_DIR)/7_1_si_route_no_access.txt
    set no_access {}
    if {[file readable $access_file]} {
        set file [open $access_file]
        set no_access [split [string trim [read $file]] "\n"]
        close $file
    }
    set opened_for_access 0
    foreach pin $no_access {
        set term [lindex [split $pin /] end]
        set inst_name [string range $pin 0 end-[expr {[string length $term] + 1}]]
        set inst [$block findInst $inst_name]
        if {$inst eq "NULL"} {
            set inst [$block findInst [string map {"\\" ""} $inst_name]]
        }
        if {$inst eq "NULL" || [$inst findITerm $term] eq "NULL"} {
            error "eco_si: pin $pin of $access_file not found"
        }
        set net [[$inst findITerm $term] getNet]
        if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
            open_net $net
            incr opened_for_access
        }
    }

    # Every rule, SI_CLK too, drops to the LEF's spacing on M1 and M2 for
    # the route, as in the hold step and the flow's ECO stage, and is put
    # back after it. With SI_CLK kept double on M1 and M2, release 1.4's
    # rule route stopped in DRT-1231 on the D or SE pin of a flip-flop in
    # each of three runs, a new pin each time (runs, record 21).
    set saved [lower_rules {}]
    if {[catch {route rule} markers]} {
        set log [open [file join $::env(LOG_DIR) 7_1_si_route.log]]
        set text [read $log]
        close $log
        set found {}
        foreach {line pin} [regexp -all -inline -line {DRT-1231\] Pin (\S+) does not have access point} $text] {
            if {$pin ni $no_access && $pin ni $found} {
                lappend found $pin
            }
        }
        if {[llength $found] > 0} {
            set file [open $access_file a]
            puts $file [join $found "\n"]
            close $file
        }
        error "$markers; [llength $found] pins without access point recorded for the next run"
    }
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
    puts $report "  data nets that couple to a ruled net, opened and routed with them: [dict size $neighbours]"
    puts $report "  pins without access point in earlier runs of the step, their nets opened: [llength $no_access]\
        ([join $no_access {, }]); nets opened for them: $opened_for_access"
    puts $report ""
    puts $report [format "  %-40s %-12s %8s %8s  %-30s %s" net "old rule" "to data" ground reason "largest aggressors (fF)"]
    foreach item [concat [lsort -real -decreasing -index 2 $chosen] [lsort -real -decreasing -index 2 $kept]] {
        lassign $item net old to_data ground reason aggressors
        puts $report [format "  %-40s %-12s %8.2f %8.2f  %-30s %s" $net $old $to_data $ground $reason \
            [join [lrange [split $aggressors ","] 0 2] ","]]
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

