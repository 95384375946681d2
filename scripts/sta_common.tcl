# ============================================================================
# sta_common.tcl : procedures shared by the timing scripts
# ============================================================================
# Sourced by scripts/clock_tree.tcl, scripts/coupling_bound.tcl and
# scripts/path_excerpts.tcl, each from the folder it lies in:
#   set script_name clock_tree
#   source [file join [file dirname [info script]] sta_common.tcl]
#
# script_name is the word that begins each FAIL line of give_up, such as
# "clock_tree: FAIL cannot run, ...". The procedures are:
#   setting            an environment variable, or a default when it is unset
#                      or empty
#   give_up            the FAIL line, then exit 1
#   arrivals           early and late arrival of the rising clock at a pin
#   liberty_files      the platform's Liberty files of one corner, for LVT,
#                      RVT and SLVT
#   read_sram_views    the Liberty view of each macro master in the database
#   check_timing_views that every cell with a function has a timing view

proc setting {name default} {
    if {[info exists ::env($name)] && $::env($name) ne ""} {
        return $::env($name)
    }
    return $default
}

proc give_up {message} {
    puts "$::script_name: FAIL cannot run, $message"
    exit 1
}

# Arrival of the rising clock edge at a pin, early and late, in ps. A
# context given is added to the FAIL line in brackets.
proc arrivals {pin {context ""}} {
    set early [get_property $pin arrival_min_rise]
    set late  [get_property $pin arrival_max_rise]
    if {![string is double -strict $early] || ![string is double -strict $late]
        || abs($early) > 1e6 || abs($late) > 1e6} {
        if {$context ne ""} {
            give_up "no clock arrival at [get_full_name $pin] ($context)"
        }
        give_up "no clock arrival at [get_full_name $pin]"
    }
    return [list $early $late]
}

# The platform's own files for each threshold voltage at a corner (SS or
# FF), in the order to read them; the caller checks that they exist. A
# pattern would also take the second SIMPLE RVT file at FF, of a later date.
proc liberty_files {lib_dir corner} {
    set files {}
    foreach flavour {LVT RVT SLVT} {
        foreach name [list AO_${flavour}_${corner}_nldm_211120.lib.gz INVBUF_${flavour}_${corner}_nldm_220122.lib.gz \
                          OA_${flavour}_${corner}_nldm_211120.lib.gz SIMPLE_${flavour}_${corner}_nldm_211120.lib.gz \
                          SEQ_${flavour}_${corner}_nldm_220123.lib] {
            lappend files $lib_dir/asap7sc7p5t_$name
        }
    }
    return $files
}

# SRAM views, by the masters that the database holds. Returns the names of
# the macro instances.
proc read_sram_views {block lib_dir} {
    set srams {}
    set sram_masters {}
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] isBlock]} {
            lappend srams [$inst getName]
            dict set sram_masters [[$inst getMaster] getName] 1
        }
    }
    foreach master [dict keys $sram_masters] {
        if {![file exists $lib_dir/$master.lib]} {
            give_up "no Liberty view $lib_dir/$master.lib"
        }
        read_liberty $lib_dir/$master.lib
    }
    return $srams
}

# Every cell with a function needs a timing view.
proc check_timing_views {block} {
    set masters {}
    foreach inst [$block getInsts] {
        dict set masters [[$inst getMaster] getName] [[$inst getMaster] getType]
    }
    dict for {master type} $masters {
        if {$type in {CORE_SPACER CORE_WELLTAP}} continue
        if {[llength [get_lib_cells -quiet */$master]] == 0} {
            give_up "no Liberty view of $master"
        }
    }
}
