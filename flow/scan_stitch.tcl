# ============================================================================
# scan_stitch.tcl : sixteen scan chains stitched by location
# ============================================================================

# ORFS sources this file inside a procedure, so the procedures below take
# what they need as arguments, and their one shared cache is global.

# ----------------------------------------------------------------------------
# Netlist queries
# ----------------------------------------------------------------------------

proc scan_driver {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return $iterm
        }
    }
    return NULL
}

proc scan_input_pin {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal]} {
            return $iterm
        }
    }
    return NULL
}

proc scan_output_pin {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal]} {
            return $iterm
        }
    }
    return NULL
}

# buffer, inverter or other, from the Liberty view
proc scan_cell_kind {master} {
    set name [$master getName]
    if {[info exists ::scan_cell_kinds($name)]} {
        return $::scan_cell_kinds($name)
    }
    set cell [sta::find_liberty_cell $name]
    set kind other
    if {$cell ne "" && $cell ne "NULL"} {
        if {[$cell is_buffer]} {
            set kind buffer
        } elseif {[$cell is_inverter]} {
            set kind inverter
        }
    }
    set ::scan_cell_kinds($name) $kind
    return $kind
}

# A tie cell has an output and no input.
proc scan_is_tie {inst} {
    expr {[scan_input_pin $inst] eq "NULL" && [scan_output_pin $inst] ne "NULL"}
}

# Clock port behind a clock pin, through buffers and clock gates. An empty
# result means that something else stands in the way, an inverter included.
proc scan_clock_root {iterm} {
    set net [$iterm getNet]
    for {set depth 0} {$net ne "NULL" && $depth < 64} {incr depth} {
        foreach bterm [$net getBTerms] {
            if {[$bterm getIoType] eq "INPUT"} {
                return [$bterm getName]
            }
        }
        set driver [scan_driver $net]
        if {$driver eq "NULL"} {
            break
        }
        set inst [$driver getInst]
        if {[[$driver getMTerm] getName] eq "GCLK" && [$inst findITerm CLK] ne "NULL"} {
            set net [[$inst findITerm CLK] getNet]
        } elseif {[scan_cell_kind [$inst getMaster]] eq "buffer"} {
            set net [[scan_input_pin $inst] getNet]
        } else {
            break
        }
    }
    return ""
}

# Input port behind a net, through buffers and inverters
proc scan_source_port {net} {
    for {set depth 0} {$net ne "NULL" && $depth < 16} {incr depth} {
        foreach bterm [$net getBTerms] {
            if {[$bterm getIoType] eq "INPUT"} {
                return [$bterm getName]
            }
        }
        set driver [scan_driver $net]
        if {$driver eq "NULL"} {
            break
        }
        set inst [$driver getInst]
        if {[scan_cell_kind [$inst getMaster]] ni {buffer inverter}} {
            break
        }
        set net [[scan_input_pin $inst] getNet]
    }
    return ""
}

# Input pins that a net reaches through buffers and inverters, with the
# word port for each output port
proc scan_loads {net depth} {
    set loads [lmap bterm [$net getBTerms] {string cat port}]
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} {
            continue
        }
        set inst [$iterm getInst]
        set output [scan_output_pin $inst]
        if {$depth < 16 && $output ne "NULL" && [$output getNet] ne "NULL"
            && [scan_cell_kind [$inst getMaster]] in {buffer inverter}} {
            lappend loads {*}[scan_loads [$output getNet] [expr {$depth + 1}]]
        } else {
            lappend loads $iterm
        }
    }
    return $loads
}

proc scan_centre {inst} {
    set box [$inst getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

# ----------------------------------------------------------------------------
# Ordering
# ----------------------------------------------------------------------------

# A unit is {x y weight flops}: one flop, or a synchronizer's first stage
# with its second stage, which must follow it in the chain.

proc scan_weight {units} {
    set weight 0
    foreach unit $units {
        incr weight [lindex $unit 2]
    }
    return $weight
}

# Units taken in order into groups of the given lengths. A pair that does
# not fit the room left in a group opens the next one.
proc scan_partition {units lengths} {
    set groups {}
    foreach length $lengths {
        set group {}
        set rest {}
        set room $length
        foreach unit $units {
            if {[lindex $unit 2] <= $room} {
                lappend group $unit
                incr room -[lindex $unit 2]
            } else {
                lappend rest $unit
            }
        }
        if {$room != 0} {
            utl::error FLW 911 "scan_stitch: a chain of $length flops could not be filled ($room short)"
        }
        lappend groups $group
        set units $rest
    }
    return [list $groups $units]
}

# Serpentine over an odd number of lanes, so that the order starts at the
# west end and finishes at the east end. The lane count that gives the
# shortest wire is kept.
proc scan_serpentine {units} {
    set count [llength $units]
    set by_y [lsort -integer -index 1 $units]
    set best {}
    set best_wire -1
    for {set lanes 1} {$lanes <= max(1, $count / 8)} {incr lanes 2} {
        set ordered {}
        for {set lane 0} {$lane < $lanes} {incr lane} {
            set first [expr {$lane * $count / $lanes}]
            set last  [expr {($lane + 1) * $count / $lanes - 1}]
            set slice [lsort -integer -index 0 [lrange $by_y $first $last]]
            if {$lane % 2} {
                set slice [lreverse $slice]
            }
            lappend ordered {*}$slice
        }
        set wire 0
        foreach a [lrange $ordered 0 end-1] b [lrange $ordered 1 end] {
            incr wire [expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}]
        }
        if {$best_wire < 0 || $wire < $best_wire} {
            set best $ordered
            set best_wire $wire
        }
    }
    return $best
}

# ----------------------------------------------------------------------------
# Cells next to a pin
# ----------------------------------------------------------------------------

# Master of most port buffers in the given direction
proc scan_port_buffer_master {block direction} {
    set counts [dict create]
    foreach bterm [$block getBTerms] {
        if {[$bterm getIoType] ne $direction || [$bterm getNet] eq "NULL"} {
            continue
        }
        foreach iterm [[$bterm getNet] getITerms] {
            set master [[$iterm getInst] getMaster]
            if {[scan_cell_kind $master] eq "buffer"} {
                dict incr counts [$master getName]
            }
        }
    }
    if {[dict size $counts] == 0} {
        utl::error FLW 912 "scan_stitch: no $direction port has a buffer to copy"
    }
    set name [lindex [lsort -stride 2 -index 1 -integer -decreasing $counts] 0]
    return [[ord::get_db] findMaster $name]
}

# Place a cell inside the core at the point nearest to a pin.
proc scan_place_at_pin {block inst bterm} {
    set pin  [$bterm getBBox]
    set core [$block getCoreArea]
    set master [$inst getMaster]
    set x [expr {([$pin xMin] + [$pin xMax]) / 2}]
    set y [expr {([$pin yMin] + [$pin yMax]) / 2}]
    set x [expr {min(max($x, [$core xMin]), [$core xMax] - [$master getWidth])}]
    set y [expr {min(max($y, [$core yMin]), [$core yMax] - [$master getHeight])}]
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
}

proc scan_buffer {block master name from to} {
    set inst [odb::dbInst_create $block $master $name]
    [scan_input_pin $inst] connect $from
    [scan_output_pin $inst] connect $to
    return $inst
}

# Hang an SI pin on a net. The tie cell that held it goes with its net.
proc scan_connect_si {flop net} {
    set si [$flop findITerm SI]
    set tie_net [$si getNet]
    $si disconnect
    set left [$tie_net getITerms]
    if {[llength $left] == 1 && [scan_is_tie [[lindex $left 0] getInst]]} {
        odb::dbInst_destroy [[lindex $left 0] getInst]
        odb::dbNet_destroy $tie_net
    }
    $si connect $net
}

proc scan_output_net {block flop} {
    set qn [$flop findITerm QN]
    if {[$qn getNet] eq "NULL"} {
        set net [odb::dbNet_create $block "scan_[$flop getName]_QN"]
        $qn connect $net
    }
    return [$qn getNet]
}

# ============================================================================
# Stitch
# ============================================================================

set db    [ord::get_db]
set block [ord::get_db_block]

# ----------------------------------------------------------------------------
# Ports
# ----------------------------------------------------------------------------

set scan_in  [dict create]
set scan_out [dict create]
foreach bterm [$block getBTerms] {
    if {[regexp {^scan_in\[(\d+)\]$} [$bterm getName] -> bit]} {
        dict set scan_in $bit $bterm
    } elseif {[regexp {^scan_out\[(\d+)\]$} [$bterm getName] -> bit]} {
        dict set scan_out $bit $bterm
    }
}
set chain_count [dict size $scan_in]
set bits {}
for {set bit 0} {$bit < $chain_count} {incr bit} {
    lappend bits $bit
}
if {$chain_count == 0 || [lsort -integer [dict keys $scan_in]] ne $bits
    || [lsort -integer [dict keys $scan_out]] ne $bits} {
    utl::error FLW 913 "scan_stitch: scan_in and scan_out ports do not pair up from bit 0"
}

# ----------------------------------------------------------------------------
# Scan flops and their clocks
# ----------------------------------------------------------------------------

set flops {}
set flop_clock [dict create]
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master findMTerm SI] eq "NULL" || [$master findMTerm QN] eq "NULL"} {
        continue
    }
    set si_net [[$inst findITerm SI] getNet]
    if {$si_net eq "NULL" || [scan_driver $si_net] eq "NULL"
        || ![scan_is_tie [[scan_driver $si_net] getInst]]} {
        utl::error FLW 914 "scan_stitch: SI of [$inst getName] is not tied, so the chains are already stitched"
    }
    set clock [scan_clock_root [$inst findITerm CLK]]
    if {$clock eq ""} {
        utl::error FLW 915 "scan_stitch: clock of [$inst getName] does not reach a port through buffers and clock gates"
    }
    lappend flops $inst
    dict set flop_clock $inst $clock
}
set flop_count [llength $flops]
if {$flop_count < $chain_count} {
    utl::error FLW 916 "scan_stitch: $flop_count scan flops for $chain_count chains"
}

# ----------------------------------------------------------------------------
# Synchronizer first stages
# ----------------------------------------------------------------------------

# A first stage samples an input port, and its output goes only to the D pin
# of the second stage. The second stage follows it in the chain, so that the
# first stage never drives a port or a foreign flop.
set second_stage [dict create]
foreach flop $flops {
    set port [scan_source_port [[$flop findITerm D] getNet]]
    set qn [[$flop findITerm QN] getNet]
    if {$port eq "" || $qn eq "NULL"} {
        continue
    }
    set loads [scan_loads $qn 0]
    if {[llength $loads] != 1 || [lindex $loads 0] eq "port"} {
        continue
    }
    set load [lindex $loads 0]
    set next [$load getInst]
    if {[[$load getMTerm] getName] ne "D" || ![dict exists $flop_clock $next]
        || [dict get $flop_clock $next] ne [dict get $flop_clock $flop]} {
        continue
    }
    dict set second_stage $flop $next
}

# ----------------------------------------------------------------------------
# Units by clock
# ----------------------------------------------------------------------------

set seconds [dict values $second_stage]
set units_by_clock [dict create]
foreach flop $flops {
    if {$flop in $seconds} {
        continue
    }
    lassign [scan_centre $flop] x y
    if {[dict exists $second_stage $flop]} {
        set unit [list $x $y 2 [list $flop [dict get $second_stage $flop]]]
    } else {
        set unit [list $x $y 1 [list $flop]]
    }
    dict lappend units_by_clock [dict get $flop_clock $flop] $unit
}

# The clock with the most flops fills the chains that the others leave.
set clocks {}
dict for {clock units} $units_by_clock {
    lappend clocks [list $clock [scan_weight $units]]
}
set clocks [lmap item [lsort -integer -decreasing -index 1 $clocks] {lindex $item 0}]
set main_clock [lindex $clocks 0]

# ----------------------------------------------------------------------------
# Chain contents
# ----------------------------------------------------------------------------

# Lengths differ by one flop at most.
set lengths {}
for {set chain 0} {$chain < $chain_count} {incr chain} {
    lappend lengths [expr {$flop_count / $chain_count + ($chain < $flop_count % $chain_count)}]
}

# Each minor clock takes whole chains of its own, split by height. Its last
# chain is topped up with the main clock's flops nearest to its median, and
# a lockup latch sits where the clock changes.
set main_units [dict get $units_by_clock $main_clock]
set groups {}
foreach clock [lrange $clocks 1 end] {
    set units [lsort -integer -index 1 [dict get $units_by_clock $clock]]
    set weight [scan_weight $units]
    set own {}
    while {$weight > 0} {
        set length [lindex $lengths 0]
        set lengths [lrange $lengths 1 end]
        lappend own [expr {min($length, $weight)}]
        incr weight -[lindex $own end]
    }
    lassign [scan_partition $units $own] parts rest
    foreach part [lrange $parts 0 end-1] {
        lappend groups [list [list $clock $part]]
    }

    set part [lindex $parts end]
    set room [expr {$length - [scan_weight $part]}]
    set xs [lsort -integer [lmap unit $part {lindex $unit 0}]]
    set ys [lsort -integer [lmap unit $part {lindex $unit 1}]]
    set middle_x [lindex $xs [expr {[llength $xs] / 2}]]
    set middle_y [lindex $ys [expr {[llength $ys] / 2}]]
    set nearest [lsort -integer -index 4 [lmap unit $main_units {
        list {*}$unit [expr {abs([lindex $unit 0] - $middle_x) + abs([lindex $unit 1] - $middle_y)}]
    }]]
    set fill {}
    set main_units {}
    foreach unit $nearest {
        set unit [lrange $unit 0 3]
        if {[lindex $unit 2] <= $room} {
            lappend fill $unit
            incr room -[lindex $unit 2]
        } else {
            lappend main_units $unit
        }
    }
    if {$room != 0} {
        utl::error FLW 917 "scan_stitch: the $clock chain could not be topped up ($room short)"
    }
    if {$fill eq {}} {
        lappend groups [list [list $clock $part]]
    } else {
        lappend groups [list [list $clock $part] [list $main_clock $fill]]
    }
}

# The main clock's flops fill the other chains in bands, south to north.
set main_units [lsort -integer -index 1 [lsort -integer -index 0 $main_units]]
lassign [scan_partition $main_units $lengths] parts rest
if {$rest ne {}} {
    utl::error FLW 918 "scan_stitch: [llength $rest] flops left over"
}
foreach part $parts {
    lappend groups [list [list $main_clock $part]]
}

# Chains are numbered by height, so that neighbouring bands take
# neighbouring ports.
set keyed {}
foreach group $groups {
    set sum 0.0
    set weight 0
    foreach segment $group {
        foreach unit [lindex $segment 1] {
            set sum [expr {$sum + [lindex $unit 1] * [lindex $unit 2]}]
            incr weight [lindex $unit 2]
        }
    }
    lappend keyed [list [expr {$sum / $weight}] $group]
}
set groups [lmap item [lsort -real -index 0 $keyed] {lindex $item 1}]

# ----------------------------------------------------------------------------
# Masters
# ----------------------------------------------------------------------------

set in_buffer_master  [scan_port_buffer_master $block INPUT]
set out_buffer_master [scan_port_buffer_master $block OUTPUT]

# The lockup latch is open while its clock is low, in the flops' own Vt.
regexp {(_ASAP7_75t_\w+)$} [[[lindex $flops 0] getMaster] getName] -> flavour
set latch_master [$db findMaster DLLx1$flavour]
if {$latch_master eq "NULL"} {
    utl::error FLW 919 "scan_stitch: no lockup latch DLLx1$flavour in the libraries"
}

# ----------------------------------------------------------------------------
# Connections
# ----------------------------------------------------------------------------

set summary {}
set order {}
set latches {}
set chain 0
foreach group $groups {
    set in_port  [dict get $scan_in $chain]
    set out_port [dict get $scan_out $chain]

    # Port input buffer
    if {[llength [[$in_port getNet] getITerms]] != 0} {
        utl::error FLW 920 "scan_stitch: [$in_port getName] already has loads"
    }
    set net [odb::dbNet_create $block "scan_chain_${chain}_in"]
    set buffer [scan_buffer $block $in_buffer_master "scan_in_buffer_$chain" [$in_port getNet] $net]
    scan_place_at_pin $block $buffer $in_port
    set last_point [scan_centre $buffer]

    set wire 0
    set longest_hop 0
    set length 0
    set clock_names {}
    set chain_latches {}
    set previous ""
    foreach segment $group {
        lassign $segment clock units
        lappend clock_names $clock

        # Lockup latch on the launching flop's clock net
        if {$previous ne ""} {
            set latch [odb::dbInst_create $block $latch_master "scan_lockup_$chain"]
            [$latch findITerm D] connect $net
            [$latch findITerm CLK] connect [[$previous findITerm CLK] getNet]
            set net [odb::dbNet_create $block "scan_lockup_${chain}_q"]
            [$latch findITerm Q] connect $net
            lassign [$previous getLocation] x y
            $latch setLocation $x $y
            $latch setPlacementStatus PLACED
            lappend chain_latches [$latch getName]
            lappend latches [list [$latch getName] $chain [dict get $flop_clock $previous]]
        }

        foreach unit [scan_serpentine $units] {
            foreach flop [lindex $unit 3] {
                scan_connect_si $flop $net
                set net [scan_output_net $block $flop]
                lassign [scan_centre $flop] x y
                set hop [expr {abs($x - [lindex $last_point 0]) + abs($y - [lindex $last_point 1])}]
                set wire [expr {$wire + $hop}]
                set longest_hop [expr {max($longest_hop, $hop)}]
                set last_point [list $x $y]
                set previous $flop
                incr length
                lappend order [list $chain $length [$flop getName]]
            }
        }
    }

    # Port output buffer in place of the tie cell
    set driver [scan_driver [$out_port getNet]]
    if {$driver ne "NULL"} {
        if {![scan_is_tie [$driver getInst]]} {
            utl::error FLW 921 "scan_stitch: [$out_port getName] is already driven by [[$driver getInst] getName]"
        }
        odb::dbInst_destroy [$driver getInst]
    }
    set buffer [scan_buffer $block $out_buffer_master "scan_out_buffer_$chain" $net [$out_port getNet]]
    scan_place_at_pin $block $buffer $out_port
    lassign [scan_centre $buffer] x y
    set hop [expr {abs($x - [lindex $last_point 0]) + abs($y - [lindex $last_point 1])}]
    set wire [expr {$wire + $hop}]
    set longest_hop [expr {max($longest_hop, $hop)}]

    set microns [expr {double([$block getDefUnits])}]
    lappend summary [list $chain $length [join $clock_names " > "] [join $chain_latches ", "] \
        [expr {$wire / $microns}] [expr {$longest_hop / $microns}]]
    incr chain
}

# ----------------------------------------------------------------------------
# Report
# ----------------------------------------------------------------------------

set report [open $::env(REPORTS_DIR)/3_scan_chains.rpt w]
puts $report "Scan chains, from scan_in\[k\] to scan_out\[k\]"
puts $report ""
puts $report [format "  %-6s %-6s %-20s %-16s %-10s %s" chain flops clocks "lockup latch" "wire (um)" "longest hop (um)"]
set lengths_seen {}
set total_wire 0.0
foreach line $summary {
    lassign $line chain length clock_names latch_names wire hop
    puts $report [format "  %-6d %-6d %-20s %-16s %-10.0f %.1f" $chain $length $clock_names \
        [expr {$latch_names eq "" ? "-" : $latch_names}] $wire $hop]
    lappend lengths_seen $length
    set total_wire [expr {$total_wire + $wire}]
}
set lengths_seen [lsort -integer $lengths_seen]
puts $report ""
puts $report [format "%-16s %d" chains $chain_count]
puts $report [format "%-16s %d" "scan flops" $flop_count]
puts $report [format "%-16s %d to %d" lengths [lindex $lengths_seen 0] [lindex $lengths_seen end]]
foreach clock $clocks {
    puts $report [format "%-16s %d flops" $clock [scan_weight [dict get $units_by_clock $clock]]]
}
puts $report [format "%-16s %.0f um" "scan wire" $total_wire]
puts $report [format "%-16s %d" "lockup latches" [llength $latches]]
foreach latch $latches {
    lassign $latch name chain clock
    puts $report "  $name  chain $chain, on $clock, open while it is low"
}
puts $report ""
puts $report "Synchronizer first stages, each followed by its second stage"
foreach item $order {
    lassign $item chain position name
    set inst [$block findInst $name]
    if {[dict exists $second_stage $inst]} {
        puts $report "  $name  chain $chain, flop $position of [lindex [lindex $summary $chain] 1]"
    }
}
close $report

# Flop order, one line a flop: chain, position from scan_in, instance
set listing [open $::env(REPORTS_DIR)/3_scan_chains.order w]
foreach item $order {
    puts $listing [join $item " "]
}
close $listing

utl::info FLW 922 "scan_stitch: $chain_count chains of [lindex $lengths_seen 0] to [lindex $lengths_seen end] flops, [llength $latches] lockup latches"
