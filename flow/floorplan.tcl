# ============================================================================
# floorplan.tcl : macro row and pin edges
# ============================================================================

# Runs right after the rows are made from the outline in outline.tcl.
# Lengths are in database units. The flow sources this file inside a
# procedure, so the procedures below share no variables with it.

set block [ord::get_db_block]
set core  [$block getCoreArea]
set site  [[lindex [$block getRows] 0] getSpacing]

proc um {microns} {
    return [expr {round($microns * [[ord::get_db_block] getDbUnitsPerMicron])}]
}

# ----------------------------------------------------------------------------
# Macros
# ----------------------------------------------------------------------------

# One instance of the master whose name matches the pattern
proc find_macro {master_name pattern} {
    set found {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] getName] eq $master_name && [string match $pattern [$inst getName]]} {
            lappend found $inst
        }
    }
    if {[llength $found] != 1} {
        utl::error FLW 910 "floorplan: [llength $found] instances of $master_name match $pattern"
    }
    return [lindex $found 0]
}

set matrix  [find_macro fakeram7_256x32   *u_solver*u_matrix*]
set coef    [find_macro fakeregfile_64x64 *u_solver*u_coef*]
set stats0  [find_macro fakeram7_128x64   *u_engine*u_stats0*]
set stats1  [find_macro fakeram7_128x64   *u_engine*u_stats1*]
set buffer0 [find_macro fakeram_256x64    *u_capture*u_buffer0*]
set buffer1 [find_macro fakeram_256x64    *u_capture*u_buffer1*]

proc macro_width  {inst} { return [[$inst getMaster] getWidth] }
proc macro_height {inst} { return [[$inst getMaster] getHeight] }

# Row along the north edge, west to east: matrix, solver logic, coefficients,
# the two statistics sets stacked, engine logic, capture buffer 0, capture
# logic, capture buffer 1. The coefficients and statistics stand the
# minimum apart. Each logic gap gets the minimum and a share of the rest,
# in the ratio 2:2:1.
set spacing [um 14.0]
set extra [expr {[$core dx] - [macro_width $matrix] - [macro_width $coef] - [macro_width $stats0] \
    - [macro_width $buffer0] - [macro_width $buffer1] - 4 * $spacing}]
if {$extra < 0} {
    utl::error FLW 911 "floorplan: the core is too narrow for the macro row"
}
set solver_gap [expr {$spacing + $extra * 2 / 5}]
set engine_gap [expr {$spacing + $extra * 2 / 5}]

# Down to a site of the rows, or up with round_up
proc on_site {x origin site {round_up 0}} {
    return [expr {$origin + ($x - $origin + $round_up * ($site - 1)) / $site * $site}]
}

set origin    [$core xMin]
set matrix_x  $origin
set coef_x    [on_site [expr {$matrix_x + [macro_width $matrix] + $solver_gap}] $origin $site]
set stats_x   [on_site [expr {$coef_x + [macro_width $coef] + $spacing}] $origin $site 1]
set buffer0_x [on_site [expr {$stats_x + [macro_width $stats0] + $engine_gap}] $origin $site]
set buffer1_x [on_site [expr {[$core xMax] - [macro_width $buffer1]}] $origin $site]

# A macro whose M4 pins would fall between M4 tracks when flush is lowered
# by the least amount that puts them on the tracks. fakeregfile_64x64 is
# 28.0 um tall, which is no multiple of the 48 nm track pitch, and flush its
# pins sat 32 nm off the tracks, which the detailed router could not reach.
proc track_bottom {inst y_top} {
    set m4_layer [[ord::get_db_tech] findLayer M4]
    set m4_tracks [[ord::get_db_block] findTrackGrid $m4_layer]
    set master [$inst getMaster]
    set pin_offset ""
    foreach mterm [$master getMTerms] {
        foreach mpin [$mterm getMPins] {
            foreach box [$mpin getGeometry] {
                if {[$box getTechLayer] eq $m4_layer} {
                    set pin_offset [expr {([$box yMin] + [$box yMax]) / 2}]
                    break
                }
            }
            if {$pin_offset ne ""} break
        }
        if {$pin_offset ne ""} break
    }
    set y [expr {$y_top - [$master getHeight]}]
    if {$pin_offset eq ""} {
        return $y
    }
    set tracks [$m4_tracks getGridY]
    set pin_y [expr {$y + $pin_offset}]
    set index [lsearch -bisect -integer $tracks $pin_y]
    return [expr {$y - ($pin_y - [lindex $tracks $index])}]
}

# Pins face the logic that uses them: the fakeram pins lie on the west edge
# of the master, so MY turns them east.
set top [$core yMax]
set stats0_y [track_bottom $stats0 $top]

# The statistics sets stand one halo apart. Abutted, a wire on the lower
# set's top M4 pin came closer to the upper set than M4 spacing allows.
set stats1_top [expr {$stats0_y - [um $::env(MACRO_ROWS_HALO_Y)]}]
set placements [list \
    $matrix  $matrix_x  [track_bottom $matrix $top]  MY \
    $coef    $coef_x    [track_bottom $coef $top]    R0 \
    $stats0  $stats_x   $stats0_y                    MY \
    $stats1  $stats_x   [track_bottom $stats1 $stats1_top] MY \
    $buffer0 $buffer0_x [track_bottom $buffer0 $top] MY \
    $buffer1 $buffer1_x [track_bottom $buffer1 $top] R0]

# Keep-outs
# The rows are cut 1.08 um around each macro (MACRO_ROWS_HALO_X and _Y),
# which the halo records. A soft blockage on the pin edge keeps logic away
# in global placement, and leaves room for the hold buffers on the SRAM
# inputs that come with the clock tree.
set halo [um $::env(MACRO_ROWS_HALO_X)]
set buffer_band [um 4.32]

foreach {inst x y orient} $placements {
    $inst setOrient $orient
    $inst setLocation $x $y
    $inst setPlacementStatus FIRM
    odb::dbBox_create $inst $halo $halo $halo $halo

    set box [$inst getBBox]
    if {$orient eq "MY"} {
        set band_x0 [$box xMax]
        set band_x1 [expr {[$box xMax] + $buffer_band}]
    } else {
        set band_x0 [expr {[$box xMin] - $buffer_band}]
        set band_x1 [$box xMin]
    }
    set band [odb::dbBlockage_create $block $band_x0 [$box yMin] $band_x1 [$box yMax]]
    $band setSoft
}

# ----------------------------------------------------------------------------
# Pins
# ----------------------------------------------------------------------------

# Signal ports whose names match any of the patterns, in the order of the
# patterns and then of name and bit
proc find_ports {patterns} {
    set found {}
    foreach bterm [[ord::get_db_block] getBTerms] {
        if {[$bterm getSigType] in {POWER GROUND}} {
            continue
        }
        set name [$bterm getName]
        set rank [lsearch -exact [lmap pattern $patterns {string match $pattern $name}] 1]
        if {$rank < 0} {
            continue
        }
        regexp {^([^\[]*)(?:\[(\d+)\])?$} $name -> base bit
        lappend found [list $rank $base [expr {$bit eq "" ? -1 : $bit}] $name]
    }
    set names {}
    foreach entry [lsort -integer -index 0 [lsort -index 1 [lsort -integer -index 2 $found]]] {
        lappend names [lindex $entry 3]
    }
    return $names
}

# Spread ports evenly on one die edge between two positions along it, each
# on a track of the layer.
proc place_edge {ports edge layer_name from to} {
    set block [ord::get_db_block]
    set die [$block getDieArea]
    set layer [[ord::get_db_tech] findLayer $layer_name]
    set grid [$block findTrackGrid $layer]
    if {$edge in {west east}} {
        set tracks [$grid getGridY]
    } else {
        set tracks [$grid getGridX]
    }
    set width [$layer getWidth]
    set depth [expr {8 * $width}]
    set count [llength $ports]
    set step [expr {double($to - $from) / $count}]
    set index 0
    foreach port $ports {
        set target [expr {round($from + ($index + 0.5) * $step)}]
        set position [lindex $tracks [lsearch -bisect -integer $tracks $target]]
        switch $edge {
            west  { set box [list [$die xMin] [expr {$position - $width / 2}] [expr {[$die xMin] + $depth}] [expr {$position + $width / 2}]] }
            east  { set box [list [expr {[$die xMax] - $depth}] [expr {$position - $width / 2}] [$die xMax] [expr {$position + $width / 2}]] }
            south { set box [list [expr {$position - $width / 2}] [$die yMin] [expr {$position + $width / 2}] [expr {[$die yMin] + $depth}]] }
        }
        set bterm [$block findBTerm $port]
        set bpin [odb::dbBPin_create $bterm]
        odb::dbBox_create $bpin $layer {*}$box
        $bpin setPlacementStatus FIRM
        incr index
    }
}

# The FIR band runs in the south half, so the sample buses stay below the
# middle of the west and east edges. Everything else is on the south edge,
# with the clocks in the middle and the scan ports at the ends.
set middle [expr {([$core yMin] + [$core yMax]) / 2}]
set margin [um 5.0]

place_edge [find_ports {sample_in_valid sample_in_data*}] west M4 \
    [expr {[$core yMin] + $margin}] $middle
place_edge [find_ports {sample_out_valid sample_out_data*}] east M4 \
    [expr {[$core yMin] + $margin}] $middle
place_edge [find_ports {
    scan_in* scan_en
    s_axi_aw* s_axi_w* s_axi_b*
    rst_cfg_n clk_cfg clk_core rst_core_n
    s_axi_ar* s_axi_r*
    scan_out*}] south M5 \
    [expr {[$core xMin] + $margin}] [expr {[$core xMax] - $margin}]

# Every signal port must have found an edge.
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] ni {POWER GROUND} && [llength [$bterm getBPins]] == 0} {
        utl::error FLW 912 "floorplan: port [$bterm getName] has no edge"
    }
}
