# ============================================================================
# views.tcl : hand-off abstract, timing models, netlist and constraints
# ============================================================================

# One step a session. A timing model has a session of its own: with several
# corners loaded, the fast model takes the slow corner's clock-to-output and
# hides hold misses at the chip level. Each mode's constraints get their own
# session too, because read_sdc adds to what an earlier read left.
set step    $::env(VIEW_STEP)
set out     $::env(VIEW_DIR)
set lib_dir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM

switch -- $step {
    ss    { set code SS; set mode func }
    ff    { set code FF; set mode func }
    func  { set code SS; set mode func }
    shift { set code SS; set mode shift }
    default { error "views.tcl: unknown step '$step' (ss, ff, func or shift)" }
}
set model [expr {$step in {ss ff}}]

# ----------------------------------------------------------------------------
# Libraries and design
# ----------------------------------------------------------------------------

# The platform's own library files for each threshold voltage
set seq_libs {}
foreach flavour {LVT RVT SLVT} {
    foreach name [list AO_${flavour}_${code}_nldm_211120.lib.gz INVBUF_${flavour}_${code}_nldm_220122.lib.gz \
                      OA_${flavour}_${code}_nldm_211120.lib.gz SIMPLE_${flavour}_${code}_nldm_211120.lib.gz \
                      SEQ_${flavour}_${code}_nldm_220123.lib] {
        read_liberty $lib_dir/asap7sc7p5t_$name
    }
    lappend seq_libs $lib_dir/asap7sc7p5t_SEQ_${flavour}_${code}_nldm_220123.lib
}
foreach sram {fakeram_256x64 fakeram7_128x64 fakeregfile_64x64 fakeram7_256x32} {
    read_liberty $lib_dir/$sram.lib
}

read_db $::env(VIEW_ODB)
read_spef $::env(VIEW_SPEF)

# ----------------------------------------------------------------------------
# Constraints
# ----------------------------------------------------------------------------

set ::SIGNOFF_MODE $mode
set ::clock_tree_built 1

# write_timing_model puts the driving cell of a port into every arc from
# it, the clock ports' BUFx8 too, and set_drive 0 does not undo that. The
# model's constraints are therefore read with set_driving_cell turned off.
if {$model} {
    rename set_driving_cell views_set_driving_cell
    proc set_driving_cell {args} {}
}
read_sdc $::env(VIEW_SDC)
if {$model} {
    rename set_driving_cell {}
    rename views_set_driving_cell set_driving_cell
}

# ----------------------------------------------------------------------------
# Constraints of a mode
# ----------------------------------------------------------------------------

if {!$model} {
    write_sdc -no_timestamp $out/santolina_$mode.sdc.raw

    # write_sdc writes the cell derates of the SRAM libraries in the order
    # of a hash table, which differs from one session to the next. They
    # stand in one block; it is sorted by library cell, early before late,
    # so that a rebuilt view equals the committed one.
    set stream [open $out/santolina_$mode.sdc.raw]
    set lines [split [read $stream] "\n"]
    close $stream
    set first -1
    set last -1
    set index 0
    foreach line $lines {
        if {[string match {set_timing_derate -cell_delay *} $line]} {
            if {$first < 0} {
                set first $index
            } elseif {$last != $index - 1} {
                error "views.tcl: the cell derates of the $mode constraints are not one block"
            }
            set last $index
        }
        incr index
    }
    if {$first < 0} {
        error "views.tcl: no cell derates in the $mode constraints"
    }
    set keyed {}
    foreach line [lrange $lines $first $last] {
        if {![regexp {^set_timing_derate -cell_delay -(early|late) \S+ \[get_lib_cells \{(\S+)\}\]$} $line -> edge cell]} {
            error "views.tcl: unparsed cell derate '$line'"
        }
        lappend keyed [list $cell $edge $line]
    }
    set sorted {}
    foreach item [lsort -index 0 [lsort -index 1 $keyed]] {
        lappend sorted [lindex $item 2]
    }
    set lines [lreplace $lines $first $last {*}$sorted]
    set stream [open $out/santolina_$mode.sdc w]
    puts -nonewline $stream [join $lines "\n"]
    close $stream
    file delete $out/santolina_$mode.sdc.raw
    exit
}

# ----------------------------------------------------------------------------
# Timing model
# ----------------------------------------------------------------------------

write_timing_model -library_name santolina_$step $out/santolina_$step.lib.raw

# Leakage of the whole block at this corner
sta::redirect_string_begin
report_power -format json -digits 6
set power_report [sta::redirect_string_end]
if {![regexp {"Total"\s*:\s*\{[^\}]*"leakage"\s*:\s*([-0-9.eE+]+)} $power_report -> leakage_watts]} {
    error "views.tcl: no leakage in the power report"
}

# The kit's transition limit, which every cell pin at the ports carries
set max_transition ""
foreach path $seq_libs {
    set stream [open $path]
    set text [read $stream 200000]
    close $stream
    if {[regexp {default_max_transition\s*:\s*([0-9.]+)} $text -> value]} {
        if {$max_transition eq "" || $value < $max_transition} {
            set max_transition $value
        }
    }
}
if {$max_transition eq ""} {
    error "views.tcl: no default_max_transition in the $code libraries"
}

# The model gives the sum of the cell areas, with a malformed line, and
# neither leakage nor transition limits. The footprint is the die.
set die [[ord::get_db_block] getDieArea]
set microns [[ord::get_db_block] getDbUnitsPerMicron]
set die_area [expr {double([$die dx]) * [$die dy] / $microns / $microns}]

set stream [open $out/santolina_$step.lib.raw]
set text [read $stream]
close $stream

set area_lines [format "\\1area : %.3f;\n\\1cell_leakage_power : %.3f;" $die_area [expr {$leakage_watts * 1e12}]]
set count [regsub -line {^(\s*)area : [0-9.]+\s*;?\s*$} $text $area_lines text]
if {$count != 1} {
    error "views.tcl: $count area lines in the model"
}
set count [regsub -all -line {^(\s*)direction : (input|output);$} $text \
    "&\n\\1max_transition : $max_transition;" text]
if {$count == 0} {
    error "views.tcl: no pin directions in the model"
}

set stream [open $out/santolina_$step.lib w]
puts -nonewline $stream $text
close $stream
file delete $out/santolina_$step.lib.raw

# ----------------------------------------------------------------------------
# Abstract and netlist
# ----------------------------------------------------------------------------

if {$step eq "ss"} {
    write_abstract_lef -bloat_occupied_layers $out/santolina.lef.raw

    # The bloated obstructions end at the highest shape, below the die's
    # north edge (1.68 um in the routed block), and the chip's router takes
    # the strip left inside the outline. Each obstruction is drawn to the die.
    set stream [open $out/santolina.lef.raw]
    set text [read $stream]
    close $stream
    set outline [format "RECT  0 0 %.3f %.3f ;" [expr {[$die dx] / double($microns)}] [expr {[$die dy] / double($microns)}]]
    if {![regexp -indices {\n  OBS\n(.*?)\n  END\n} $text -> range]} {
        error "views.tcl: the abstract has no obstructions"
    }
    set obstructions [string range $text {*}$range]
    set layers [regexp -all {LAYER } $obstructions]
    set count [regsub -all {RECT +[-0-9.]+ +[-0-9.]+ +[-0-9.]+ +[-0-9.]+ ;} $obstructions $outline obstructions]
    if {$count != $layers} {
        error "views.tcl: $count obstruction shapes on $layers layers"
    }
    set text [string replace $text {*}$range $obstructions]
    set stream [open $out/santolina.lef w]
    puts -nonewline $stream $text
    close $stream
    file delete $out/santolina.lef.raw

    # The netlist leaves out fillers, taps and other cells without logic,
    # by the rule of the flow's own final netlist.
    set physical {}
    foreach lib [[ord::get_db] getLibs] {
        foreach master [$lib getMasters] {
            set signals 0
            foreach mterm [$master getMTerms] {
                if {[$mterm getSigType] ni {POWER GROUND}} {
                    incr signals
                }
            }
            set type [$master getType]
            if {[regexp {^(COVER|RING|PAD_SPACER|CORE_FEEDTHROUGH|CORE_SPACER|CORE_ANTENNACELL|CORE_WELLTAP|ENDCAP)} $type]
                || ($signals == 0 && [llength [get_lib_cells -quiet */[$master getName]]] == 0)} {
                lappend physical [$master getName]
            }
        }
    }
    write_verilog -remove_cells $physical $out/santolina.v
}
