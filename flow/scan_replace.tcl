# ============================================================================
# scan_replace.tcl : scan flops and clock-gate test enables
# ============================================================================

# Every DFFHQN flop becomes its SDFH twin of the same drive and Vt, under
# the same name. SE goes to scan_en and SI is tied low until the chains are
# stitched after global placement. Every ICG takes scan_en on SE.

set db    [ord::get_db]
set block [ord::get_db_block]

set scan_enable [[$block findBTerm scan_en] getNet]
if {$scan_enable eq "NULL"} {
    utl::error FLW 901 "scan_replace: port scan_en drives no net"
}

lassign $::env(TIELO_CELL_AND_PORT) tie_cell tie_pin
set tie_master [$db findMaster $tie_cell]

# Scan flops
set swapped 0
foreach flop [$block getInsts] {
    set master [$flop getMaster]
    if {![regexp {^DFFHQN(x\d+_ASAP7_75t_\w+)$} [$master getName] -> suffix]} {
        continue
    }
    set scan_master [$db findMaster SDFH$suffix]
    if {$scan_master eq "NULL"} {
        utl::error FLW 902 "scan_replace: no scan twin for [$master getName]"
    }

    set name [$flop getName]
    set nets {}
    foreach pin {D CLK QN} {
        dict set nets $pin [[$flop findITerm $pin] getNet]
    }
    odb::dbInst_destroy $flop

    set scan_flop [odb::dbInst_create $block $scan_master $name]
    dict for {pin net} $nets {
        if {$net ne "NULL"} {
            [$scan_flop findITerm $pin] connect $net
        }
    }
    [$scan_flop findITerm SE] connect $scan_enable

    # One tie cell for each SI pin, so the net needs no buffering.
    set tie [odb::dbInst_create $block $tie_master "scan_tie_$swapped"]
    set tie_net [odb::dbNet_create $block "scan_tie_net_$swapped"]
    [$tie findITerm $tie_pin] connect $tie_net
    [$scan_flop findITerm SI] connect $tie_net
    incr swapped
}

# Clock-gate test enables
# The old SE net is a tie; its cell goes when nothing else reads it.
set gates 0
foreach gate [$block getInsts] {
    if {![string match ICG* [[$gate getMaster] getName]]} {
        continue
    }
    set test_enable [$gate findITerm SE]
    set old_net [$test_enable getNet]
    if {$old_net eq $scan_enable} {
        continue
    }
    $test_enable disconnect
    $test_enable connect $scan_enable
    incr gates
    if {$old_net ne "NULL" && [llength [$old_net getITerms]] == 1} {
        set driver [[lindex [$old_net getITerms] 0] getInst]
        if {[[$driver getMaster] getName] eq $tie_cell} {
            odb::dbInst_destroy $driver
            odb::dbNet_destroy $old_net
        }
    }
}

utl::info FLW 903 "scan_replace: $swapped flops swapped for scan flops, $gates clock gates on scan_en"
