# ============================================================================
# router_markers.tcl : the router's checker on a routed database, afresh
# ============================================================================
# Run from the repository root:
#   ROUTER_ODB=build/flow/results/asap7/santolina/base/5_5_eco_vt.odb \
#   ROUTER_OUT=build/checks/router_markers \
#   openroad -no_init -no_splash -threads 4 -exit scripts/router_markers.tcl
# then classify with scripts/router_markers.py.
#
# Writes to ROUTER_OUT:
#   checker.rpt   the markers of drt::check_drc on the whole die: the
#                 router's checker, no net opened, no wire changed
#   ndr_nets.txt  the nets that carry a non-default rule (the clock tree's
#                 double spacing), one a line
#   grid.txt      the GCell step in database units, and the units per um
# On the whole die at once the checker took about 43 GB for this block, so
# it runs box by box: boxes of ROUTER_BOX GCells a side (105 by default,
# 6 boxes here, about 7 GB and one minute each), whose edges lie on the
# checker's own tile lines. The bare checker works in tiles of 7 GCells and
# reports false markers on their edges (see 'signoff help layout',
# routing); router_markers.py sorts those out. The reports of the boxes are
# joined into checker.rpt.

set odb $::env(ROUTER_ODB)
set out $::env(ROUTER_OUT)
file mkdir $out

read_db $odb
set block [ord::get_db_block]

set names {}
foreach net [$block getNets] {
    if {[$net getNonDefaultRule] ne "NULL"} {
        lappend names [$net getName]
    }
}
if {[llength $names] == 0} {
    error "router_markers.tcl: no net with a non-default rule in $odb"
}
set stream [open $out/ndr_nets.txt w]
puts $stream [join $names "\n"]
close $stream

set grid [$block getGCellGrid]
if {$grid eq "NULL"} {
    error "router_markers.tcl: $odb has no GCell grid"
}
set xs [$grid getGridX]
set stream [open $out/grid.txt w]
puts $stream "gcell_step [expr {[lindex $xs 1] - [lindex $xs 0]}]"
puts $stream "dbu_per_um [$block getDbUnitsPerMicron]"
close $stream

set step [expr {[lindex $xs 1] - [lindex $xs 0]}]
set box_gcells [expr {[info exists ::env(ROUTER_BOX)] ? $::env(ROUTER_BOX) : 105}]
if {$box_gcells % 7 != 0} {
    error "router_markers.tcl: ROUTER_BOX ($box_gcells) is not a multiple of the checker's 7 GCell tile"
}
set size [expr {$box_gcells * $step}]
set die [$block getDieArea]
set joined [open $out/checker.rpt w]
set boxes 0
for {set y [$die yMin]} {$y < [$die yMax]} {incr y $size} {
    for {set x [$die xMin]} {$x < [$die xMax]} {incr x $size} {
        set x2 [expr {min($x + $size, [$die xMax])}]
        set y2 [expr {min($y + $size, [$die yMax])}]
        set part $out/checker_$boxes.rpt
        file delete $part
        drt::check_drc -box [list $x $y $x2 $y2] -output_file $part
        if {![file exists $part]} {
            error "router_markers.tcl: the checker wrote no report for box $boxes ($x $y $x2 $y2)"
        }
        set stream [open $part]
        puts -nonewline $joined [read $stream]
        close $stream
        puts "router_markers: box $boxes ($x $y $x2 $y2) checked"
        incr boxes
    }
}
close $joined
puts "router_markers: $boxes boxes checked, markers in $out/checker.rpt"
