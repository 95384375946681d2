# ============================================================================
# cts_setup.tcl : clock gates onto the trunk, clock wire estimate
# ============================================================================

set block [ord::get_db_block]
set core  [$block getCoreArea]

# ----------------------------------------------------------------------------
# Gates on the trunk
# ----------------------------------------------------------------------------

# The trunk runs north from the clk_core pin. Each unit and SRAM gate is
# moved onto it, level with the middle of its own branch, so that only a
# short tree ahead of the gates toggles while the units are idle. The
# register-bank gates that synthesis inferred stay with their banks.
set pin_box [lindex [[lindex [[$block findBTerm clk_core] getBPins] 0] getBoxes] 0]
set trunk_x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
set row_height [[lindex [$block getRows] 0] getSite]
set row_height [$row_height getHeight]

set moved 0
foreach gate [$block getInsts] {
    if {![string match u_clocking.u_gate_*.u_cell [$gate getName]]} {
        continue
    }
    set loads 0
    set sum_y 0
    foreach iterm [[[$gate findITerm GCLK] getNet] getITerms] {
        if {[$iterm isOutputSignal]} {
            continue
        }
        set box [[$iterm getInst] getBBox]
        incr sum_y [expr {([$box yMin] + [$box yMax]) / 2}]
        incr loads
    }
    if {$loads == 0} {
        continue
    }
    set y [expr {min(max($sum_y / $loads, [$core yMin]), [$core yMax] - $row_height)}]
    $gate setLocation [expr {$trunk_x - [[$gate getMaster] getWidth] / 2}] $y
    incr moved
}
utl::info FLW 930 "cts_setup: $moved clock gates moved onto the trunk at x [expr {$trunk_x / 1000.0}] um"
detailed_placement

# ----------------------------------------------------------------------------
# Clock wires
# ----------------------------------------------------------------------------

# The platform estimates clock wires at about 51 ohm/mm, an average over all
# layers. The tree is routed on M4 and up, so its buffers are spaced for M5
# (19 ohm/mm).
set_wire_rc -clock -layer M5
