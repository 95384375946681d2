# ============================================================================
# path_excerpts.tcl : worst path of each path group, short form
# ============================================================================
# Run from the repository root:
#   openroad -no_init -no_splash -threads 2 -exit scripts/path_excerpts.tcl
# PATH_EXCERPTS_ODB names the database (default 6_final.odb of the flow).
# 6_final.odb is read with the 6_final.spef beside it, and PATH_EXCERPTS_SPEF
# names another SPEF. Without a SPEF the parasitics are estimated from the
# global route, so the database must be 5_1_grt.odb or a later stage.
#
# Setup is reported at SS and hold at FF. Each corner and mode is timed by
# an openroad run of its own, which the script starts by running itself
# again with PATH_EXCERPTS_CORNER and PATH_EXCERPTS_MODE set. Every group
# but scan shift is timed in func mode. Times are in ps.
#
# The procedures shared with the other timing scripts are in
# scripts/sta_common.tcl.

set results  build/flow/results/asap7/santolina/base
set lib_dir  $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
set sdc_file flow/santolina.sdc

set script_name path_excerpts
source [file join [file dirname [info script]] sta_common.tcl]

# ============================================================================
# Path groups
# ============================================================================

# Cells of each unit by name. Flops on a signal between units carry the
# signal's name at the top level and belong to the unit that drives it.
set units {
    "FIR array"       {(u_fir\.(?!u_taps\.).*|sample_out_.*)}
    "taps"            {(u_fir\.u_taps\..*|active_taps.*)}
    "capture"         {(u_capture\..*|block_(buffer|done).*)}
    "engine"          {(u_engine\..*|buffer_(address|read|select).*|capture_start.*|solve_start.*)}
    "solver"          {(u_solver\..*|solver_tap_.*|set_count.*|stats_(address|read).*|solve_active.*|coef_write_request.*)}
    "register block"  {(u_regs\..*|memory_.*|start_reg|s_axi_.*)}
}
set srams {.*\.u_ram}

# Title, mode and query. The query holds report_checks options, each with
# a command that finds its objects.
set groups {}
foreach {title pattern} $units {
    lappend groups [list "$title, register to register" func [list \
        -from "get_pins -quiet -regexp {$pattern/CLK}" \
        -to   "get_pins -quiet -regexp {$pattern/D}"]]
}
lappend groups \
    [list "SRAM to register" func [list \
        -from "get_cells -quiet -regexp {$srams}" \
        -to   "get_pins -quiet -regexp {.*/D}"]] \
    [list "register to SRAM" func [list \
        -from "get_pins -quiet -regexp {.*/CLK}" \
        -to   "get_cells -quiet -regexp {$srams}"]] \
    [list "sample inputs" func [list \
        -from "get_ports -quiet sample_in_*"]] \
    [list "sample outputs" func [list \
        -to   "get_ports -quiet sample_out_*"]] \
    [list "AXI inputs" func [list \
        -from "get_ports -quiet s_axi_* -filter {direction == input}"]] \
    [list "AXI outputs" func [list \
        -to   "get_ports -quiet s_axi_* -filter {direction == output}"]] \
    [list "clk_core to clk_cfg" func [list \
        -from "all_registers -clock clk_core -clock_pins" \
        -to   "all_registers -clock clk_cfg -data_pins"]] \
    [list "clk_cfg to clk_core" func [list \
        -from "all_registers -clock clk_cfg -clock_pins" \
        -to   "all_registers -clock clk_core -data_pins"]] \
    [list "scan shift" shift [list \
        -to   {concat [get_pins -quiet -regexp {.*/SI}] [get_pins -quiet -regexp {scan_lockup_.*/D}] \
                   [get_ports -quiet scan_out*]}]]

# ============================================================================
# Inputs
# ============================================================================

set odb_file  [setting PATH_EXCERPTS_ODB $results/6_final.odb]
set spef_file [setting PATH_EXCERPTS_SPEF ""]
if {$spef_file eq "" && [file tail $odb_file] eq "6_final.odb"} {
    set spef_file [file join [file dirname $odb_file] 6_final.spef]
}

foreach file [list $odb_file $sdc_file $spef_file] {
    if {$file ne "" && ![file exists $file]} {
        give_up "no file $file"
    }
}

set corner [setting PATH_EXCERPTS_CORNER ""]
set mode   [setting PATH_EXCERPTS_MODE func]

# ============================================================================
# One run for each corner and mode
# ============================================================================

if {$corner eq ""} {
    if {$spef_file ne ""} {
        set parasitics "from [file tail $spef_file]"
    } else {
        set parasitics "estimated from the global route"
    }
    puts "Worst paths of [file tail $odb_file], parasitics $parasitics"
    puts "Setup at SS and hold at FF, 5% OCV, func mode but for scan shift, times in ps"
    puts "Skew is the capture clock latency less the launch one, reconvergence credit included"

    set ::env(PATH_EXCERPTS_ODB)  $odb_file
    set ::env(PATH_EXCERPTS_SPEF) $spef_file
    foreach {corner mode heading} {
        ss func  "Setup at SS"
        ss shift ""
        ff func  "Hold at FF"
        ff shift ""
    } {
        if {$heading ne ""} {
            puts ""
            puts [format "%-40s %8s %8s %7s  %s" $heading slack arrival skew "launch to capture"]
        }

        set handle [file tempfile excerpt_file]
        close $handle
        set ::env(PATH_EXCERPTS_CORNER) $corner
        set ::env(PATH_EXCERPTS_MODE)   $mode
        set ::env(PATH_EXCERPTS_OUT)    $excerpt_file
        set status [catch {exec openroad -no_init -no_splash -threads [thread_count] -exit \
                               [info script] 2>@1} output]

        set handle [open $excerpt_file]
        puts -nonewline [read $handle]
        close $handle
        file delete $excerpt_file

        # A run that stops early says why in its last lines, and the runs
        # after it would stop the same way.
        if {$status != 0} {
            set lines [split [string trim $output] "\n"]
            set reason [lsearch -inline -all $lines "path_excerpts: FAIL*"]
            if {[llength $reason] == 0} {
                set reason [lrange $lines end-4 end]
            }
            puts "  $corner $mode run failed:"
            foreach line $reason {
                puts "    $line"
            }
            puts "path_excerpts: FAIL the $corner $mode run did not finish"
            exit 1
        }
    }
    exit 0
}

# ============================================================================
# One corner and mode
# ============================================================================

switch -- $corner {
    ss { set code SS ; set delay max }
    ff { set code FF ; set delay min }
    default { give_up "unknown corner '$corner' (ss or ff)" }
}
if {[info exists ::env(PATH_EXCERPTS_OUT)]} {
    set out [open $::env(PATH_EXCERPTS_OUT) w]
} else {
    set out stdout
}

# Paths of a report_checks report, one dict each. Skew is the capture
# clock latency less the launch one, with the reconvergence credit, so a
# positive skew helps setup and costs hold. A port's clock latency is the
# reference arrival that the SDC gives its budget.
proc read_paths {text} {
    set number {-?[0-9]+(?:\.[0-9]+)?}
    set paths {}
    set path {}
    set side ""
    foreach line [split $text "\n"] {
        if {[regexp {^Startpoint: (\S+)} $line -> name]} {
            if {[dict size $path] > 0} {
                lappend paths $path
            }
            set path [dict create start $name end "" launch none capture none latency {} \
                          crpr 0.0 arrival "" slack "" cells {}]
            set side launch
        } elseif {[regexp {^Endpoint: (\S+)} $line -> name]} {
            dict set path end $name
            set side capture
        }
        if {[dict size $path] == 0} {
            continue
        }
        if {$side ne "" && [regexp {clocked by (\S+)\)} $line -> clock]} {
            dict set path $side $clock
            set side ""
        }
        if {[regexp "^\\s*($number)\\s+$number\\s+clock network delay" $line -> value]} {
            dict lappend path latency $value
        } elseif {[regexp "^\\s*($number)\\s+$number\\s+clock reconvergence pessimism" $line -> value]} {
            dict set path crpr $value
        } elseif {[regexp "^\\s*($number)\\s+data arrival time" $line -> value]} {
            if {[dict get $path arrival] eq ""} {
                dict set path arrival $value
            }
        } elseif {[regexp "^\\s*($number)\\s+slack \\(" $line -> value]} {
            dict set path slack $value
        } elseif {[dict get $path arrival] eq ""
                  && [regexp "^\\s*$number\\s+$number\\s+\[\\^v\]\\s+(\\S+)/\\S+\\s+\\((\\S+)\\)" $line -> inst master]} {
            # One entry a cell, though a register shows its clock pin too
            set cells [dict get $path cells]
            if {[lindex $cells end 0] ne $inst} {
                dict lappend path cells [list $inst [regsub {_ASAP7_75t_.*$} $master ""]]
            }
        }
    }
    if {[dict size $path] > 0} {
        lappend paths $path
    }

    # The endpoint's own line closes the data path and is no cell of it.
    set trimmed {}
    foreach path $paths {
        set cells [dict get $path cells]
        if {[lindex $cells end 0] eq [dict get $path end]} {
            dict set path cells [lrange $cells 0 end-1]
        }
        lappend trimmed $path
    }
    return $trimmed
}

# Masters of the cells along a path, as a short list
proc cell_list {cells} {
    set masters {}
    foreach cell $cells {
        lappend masters [lindex $cell 1]
    }
    set count [llength $masters]
    if {$count > 9} {
        set masters [concat [lrange $masters 0 7] "and [expr {$count - 8}] more"]
    }
    return "$count [expr {$count == 1 ? {cell} : {cells}}]: [join $masters { }]"
}

# An error anywhere below ends the run with a FAIL line.
if {[catch {

set_thread_count [thread_count]

# ----------------------------------------------------------------------------
# Libraries, database and constraints
# ----------------------------------------------------------------------------

# The platform's own files for each threshold voltage
foreach file [liberty_files $lib_dir $code] {
    if {![file exists $file]} {
        give_up "no Liberty view $file"
    }
    read_liberty $file
}

read_db $odb_file
set block [ord::get_db_block]

# SRAM views, by the masters that the database holds, and a timing view
# for every cell with a function. The SRAM views are typical only, and the
# SDC doubles their derate.
read_sram_views $block $lib_dir
check_timing_views $block

set ::clock_tree_built 1
set ::SIGNOFF_MODE $mode
read_sdc $sdc_file

# ----------------------------------------------------------------------------
# Parasitics
# ----------------------------------------------------------------------------

if {$spef_file ne ""} {
    read_spef $spef_file
} else {
    set ::env(PLATFORM_DIR) $::env(FLOW_HOME)/platforms/asap7
    source flow/layer_rc.tcl
    if {[catch {estimate_parasitics -global_routing} message]} {
        give_up "no global route in $odb_file to estimate parasitics from ($message)"
    }
}

# ============================================================================
# Excerpts
# ============================================================================

foreach group $groups {
    lassign $group title group_mode query
    if {$group_mode ne $mode} continue

    # Objects of the query. An option that finds nothing would widen the
    # query to every path, so the group is reported empty instead.
    set options {}
    set missing ""
    foreach {option command} $query {
        set objects [eval $command]
        if {[llength $objects] == 0} {
            set missing "nothing matches $option"
            break
        }
        lappend options $option $objects
    }
    if {$missing ne ""} {
        puts $out [format "  %-38s no path, %s" $title $missing]
        continue
    }

    # One path for each clock group: the worst of them is kept.
    # An error inside the redirection would hide the FAIL line.
    sta::redirect_string_begin
    set status [catch {report_checks -path_delay $delay -format full -digits 1 {*}$options} message]
    set text [sta::redirect_string_end]
    if {$status != 0} {
        give_up "report_checks failed for $title ($message)"
    }
    set worst {}
    foreach path [read_paths $text] {
        if {![string is double -strict [dict get $path slack]]} {
            give_up "no slack for $title in the report:\n$text"
        }
        if {[dict size $worst] == 0 || [dict get $path slack] < [dict get $worst slack]} {
            set worst $path
        }
    }
    if {[dict size $worst] == 0} {
        puts $out [format "  %-38s no path" $title]
        continue
    }

    set latency [dict get $worst latency]
    if {[llength $latency] == 2} {
        set skew [format %+.1f [expr {[lindex $latency 1] - [lindex $latency 0] + [dict get $worst crpr]}]]
    } else {
        set skew "-"
    }
    puts $out [format "  %-38s %+8.1f %8.1f %7s  %s to %s" $title [dict get $worst slack] \
                   [dict get $worst arrival] $skew [dict get $worst launch] [dict get $worst capture]]
    puts $out "      [dict get $worst start] to [dict get $worst end]"
    puts $out "      [cell_list [dict get $worst cells]]"
}

} message]} {
    give_up $message
}

if {$out ne "stdout"} {
    close $out
}
exit 0
