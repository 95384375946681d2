# ============================================================================
# timing_report.tcl : worst paths and slack at each corner
# ============================================================================

# The caller sets ::timing_report to the report's name, without extension.

sta::redirect_file_begin $::env(REPORTS_DIR)/$::timing_report.rpt

# Slack by corner, in ps
puts [format "%-8s %10s %12s %10s %12s" corner setup "setup TNS" hold "hold TNS"]
foreach corner $::env(CORNERS) {
    set scene [sta::find_scene $corner]
    set figures {}
    foreach side {max min} {
        lappend figures [expr {1e12 * [sta::worst_slack_scene $scene $side]}] \
            [expr {1e12 * [sta::total_negative_slack_scene_cmd $scene $side]}]
    }
    puts [format "%-8s %10.1f %12.1f %10.1f %12.1f" $corner {*}$figures]
}
puts ""

# Worst setup paths at the slow corner, worst hold paths at the fast one
report_checks -path_delay max -scenes slow -group_path_count 5 -format full_clock_expanded \
    -fields {slew capacitance fanout}
report_checks -path_delay min -scenes fast -group_path_count 5 -format full_clock_expanded \
    -fields {slew capacitance fanout}

# Clock tree
foreach corner $::env(CORNERS) {
    puts "Clock latency and skew, $corner corner"
    report_clock_latency -scenes $corner
    report_clock_skew -scenes $corner
}

# Limits and area
report_check_types -max_slew -max_capacitance -max_fanout -violators
report_design_area

sta::redirect_file_end
