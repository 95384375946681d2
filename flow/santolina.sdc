# ============================================================================
# santolina.sdc : clocks and port budgets, func and shift modes
# ============================================================================

# Times in ps, loads in fF.

# ----------------------------------------------------------------------------
# Mode
# ----------------------------------------------------------------------------

if {[info exists ::SIGNOFF_MODE]} {
    set sdc_mode $::SIGNOFF_MODE
} elseif {[info exists ::env(SIGNOFF_MODE)] && $::env(SIGNOFF_MODE) ne ""} {
    set sdc_mode $::env(SIGNOFF_MODE)
} else {
    set sdc_mode func
}

switch -- $sdc_mode {
    func {
        set core_period 1000
        set cfg_period  2000
        set scan_enable 0
    }
    shift {
        set core_period 10000
        set cfg_period  10000
        set scan_enable 1
    }
    default {
        error "santolina.sdc: unknown mode '$sdc_mode' (func or shift)"
    }
}

# ----------------------------------------------------------------------------
# Clocks
# ----------------------------------------------------------------------------

# clk_cfg is clk_core divided by two outside the block, rising edges aligned
create_clock -name clk_core -period $core_period [get_ports clk_core]
create_clock -name clk_cfg  -period $cfg_period  [get_ports clk_cfg]

set_clock_uncertainty -setup 30 [all_clocks]
set_clock_uncertainty -hold  8  [all_clocks]

# The chip routes the two clocks to the pins separately, and the integration
# notes allow them 50 ps of skew there. Transfers between the clocks carry
# that allowance on top of the tree's own uncertainty.
set pin_skew 50
foreach {launch capture} {clk_core clk_cfg clk_cfg clk_core} {
    set_clock_uncertainty -setup [expr {30 + $pin_skew}] -from $launch -to $capture
    set_clock_uncertainty -hold  [expr {8 + $pin_skew}]  -from $launch -to $capture
}

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
}

# Scan enable is a static level in each mode: 0 in func, 1 in shift.
set_case_analysis $scan_enable [get_ports scan_en]

# ----------------------------------------------------------------------------
# Derates
# ----------------------------------------------------------------------------

# On-chip variation
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late  -cell_delay 1.05
set_timing_derate -early -net_delay  0.95
set_timing_derate -late  -net_delay  1.05

# The SRAM macros ship a typical view only, so they carry twice the derate
# to cover the slow and fast corners.
set sram_cells [concat [get_lib_cells */fakeram*] [get_lib_cells */fakeregfile*]]
set_timing_derate -early -cell_delay 0.90 $sram_cells
set_timing_derate -late  -cell_delay 1.10 $sram_cells

# ----------------------------------------------------------------------------
# Drivers and loads
# ----------------------------------------------------------------------------

set data_inputs [get_ports {sample_in_* s_axi_* scan_in* scan_en rst_core_n rst_cfg_n} -filter "direction == input"]

# Each input comes from a register of a neighbouring block, or from the
# chip's reset and test logic, through a x4 buffer.
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y $data_inputs

# The chip clock tree ends on a x8 buffer at each clock pin.
set_driving_cell -lib_cell BUFx8_ASAP7_75t_L -pin Y [get_ports {clk_core clk_cfg}]

# Channelizer input register at the abutting east edge: one flop pin and
# about 10 um of wire.
set_load 3 [get_ports sample_out_*]

# AXI interconnect repeater input and about 30 um of wire.
set_load 6 [get_ports s_axi_* -filter "direction == output"]

# Scan outputs go to the chip's test mux, a short wire away.
set_load 4 [get_ports scan_out*]

# ----------------------------------------------------------------------------
# Port budgets
# ----------------------------------------------------------------------------

source /opt/signoff/sdc.tcl
set core_outside [at_mean_arrival clk_core]
set cfg_outside  [at_mean_arrival clk_cfg]

# Sample interface on clk_core
set_input_delay  {*}$core_outside -max 400 [get_ports sample_in_*]
set_input_delay  {*}$core_outside -min 0   [get_ports sample_in_*]
set_output_delay {*}$core_outside -max 450 [get_ports sample_out_*]
set_output_delay {*}$core_outside -min 0   [get_ports sample_out_*]

# AXI4-Lite on clk_cfg
set_input_delay  {*}$cfg_outside -max 1000 [get_ports s_axi_* -filter "direction == input"]
set_input_delay  {*}$cfg_outside -min 0    [get_ports s_axi_* -filter "direction == input"]
set_output_delay {*}$cfg_outside -max 1000 [get_ports s_axi_* -filter "direction == output"]
set_output_delay {*}$cfg_outside -min 0    [get_ports s_axi_* -filter "direction == output"]

# Scan ports. In shift mode the tester reaches them through the chip's test
# mux and pad ring, which take 3 ns of the 10 ns cycle on each side. In func
# mode they carry no data, and a budget of 300 ps keeps their paths timed.
if {$sdc_mode eq "shift"} {
    set scan_budget 3000
} else {
    set scan_budget 300
}
set_input_delay  {*}$core_outside -max $scan_budget [get_ports scan_in*]
set_input_delay  {*}$core_outside -min 0            [get_ports scan_in*]
set_output_delay {*}$core_outside -max $scan_budget [get_ports scan_out*]
set_output_delay {*}$core_outside -min 0            [get_ports scan_out*]

# ----------------------------------------------------------------------------
# Resets
# ----------------------------------------------------------------------------

# The reset pins get a zero delay on their own clocks so that they are
# timed startpoints. The bounds below replace the cycle check.
set_input_delay {*}$core_outside 0 [get_ports rst_core_n]
set_input_delay {*}$cfg_outside  0 [get_ports rst_cfg_n]

# rst_core_n asserts at any time and is synchronized on clk_core. The bound
# keeps the first synchronizer stage close to the pin.
set_max_delay 500 -ignore_clock_latency -from [get_ports rst_core_n]
# An asynchronous edge has no hold relation to the clock.
set_false_path -hold -from [get_ports rst_core_n]

# rst_cfg_n asserts at any time and is synchronized on clk_cfg. The bound
# keeps the first synchronizer stage close to the pin.
set_max_delay 500 -ignore_clock_latency -from [get_ports rst_cfg_n]
# An asynchronous edge has no hold relation to the clock.
set_false_path -hold -from [get_ports rst_cfg_n]
