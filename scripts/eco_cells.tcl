# ============================================================================
# eco_cells.tcl : hold buffers and the ECO's cells of a database
# ============================================================================
# Run from the repository root:
#   ECO_CELLS_ODB=DB openroad -no_init -no_splash -exit scripts/eco_cells.tcl
#
# Counts the hold buffers (cells named hold* by the flow's repair, and
# si_hold_* by the signal-integrity ECO) and the clock nets of each
# non-default rule, and for every si_hold_* cell gives the distance from
# its output pin to the farthest pin that it drives (Manhattan). Fails on a database it cannot read.

proc give_up {message} {
    puts "eco_cells: FAIL cannot run, $message"
    exit 1
}

if {![info exists ::env(ECO_CELLS_ODB)] || ![file readable $::env(ECO_CELLS_ODB)]} {
    give_up "ECO_CELLS_ODB names no readable database"
}
if {[catch {read_db $::env(ECO_CELLS_ODB)} message]} {
    give_up $message
}
set block [ord::get_db_block]
set unit [expr {double([$block getDbUnitsPerMicron])}]

set flow_hold 0
set eco {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[string match si_hold_* $name]} {
        lappend eco $inst
    } elseif {[string match hold* $name]} {
        incr flow_hold
    }
}

set rules {}
foreach net [$block getNets] {
    set rule [$net getNonDefaultRule]
    if {$rule ne "NULL"} {
        set name [$rule getName]
        set key [expr {[string match CTS_NDR* $name] ? "CTS_NDR_*" : $name}]
        dict incr rules $key
    }
}

puts "eco_cells: [file tail $::env(ECO_CELLS_ODB)]"
puts "  hold buffers of the flow's repair (hold*)   $flow_hold"
puts "  cells of the signal-integrity ECO (si_hold_*) [llength $eco]"
dict for {rule count} $rules {
    puts "  nets with rule $rule   $count"
}

if {[llength $eco]} {
    set distances {}
    foreach inst $eco {
        set far 0.0
        foreach iterm [$inst getITerms] {
            if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} continue
            lassign [$iterm getAvgXY] ok cx cy
            if {!$ok} {
                give_up "no pin shape on [$inst getName]"
            }
            set net [$iterm getNet]
            foreach load [$net getITerms] {
                if {![$load isInputSignal]} continue
                lassign [$load getAvgXY] ok lx ly
                if {!$ok} {
                    give_up "no pin shape on [[$load getInst] getName]"
                }
                set far [expr {max($far, (abs($lx - $cx) + abs($ly - $cy)) / $unit)}]
            }
        }
        lappend distances $far
    }
    set distances [lsort -real $distances]
    set n [llength $eco]
    puts [format "  si_hold_* to the farthest cell it drives (um, pin to pin): median %.1f, largest %.1f" \
              [lindex $distances [expr {$n / 2}]] [lindex $distances end]]
}
