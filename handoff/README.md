# Santolina-QEC Hand-off Views

## 1. Views

This folder holds the views of the `santolina` hard macro that the chip
integrator reads: release 1.5's (run 23, built from commit 438c167). They
are written by `make views` from the signal-integrity ECO's database, which
is release 1.5, and copied here by `make handoff`; views built from any
other database are never placed here. The ECO routes clock nets again under
a double-spacing rule, so the Liberty models carry the latencies of that
routing (integration notes, section 3). The views of releases 1.2 to 1.4
stay in this folder at their own commits (README), and release 1.5 keeps
release 1.3's outline, pins and M8 and M9 straps, which `make
check-outline` compares with release 1.3's committed LEF.

The views are listed below.

| File | Content | Committed |
|---|---|---|
| santolina.lef | Abstract: die, pins on their edges, obstructions, VDD and VSS on M9 | yes |
| santolina_ss.lib | Timing model at SS, 0.63 V, 100 C, func constraints | yes |
| santolina_ff.lib | Timing model at FF, func constraints | yes |
| santolina.v | Final netlist with scan, without fillers and taps | no, size and SHA-256 in MANIFEST |
| santolina_func.sdc | Constraints of the func mode as the timing tools read them | yes |
| santolina_shift.sdc | Constraints of the shift mode | yes |
| santolina.gds | Layout, SRAMs as empty cells | no (73 MB), size and SHA-256 in MANIFEST |
| santolina.spef | Parasitics of the final layout | no (77 MB), size and SHA-256 in MANIFEST |

Each timing model is written in a session with its own corner loaded, from
the func constraints without the ports' driving cells, so that no arc holds
a neighbour's driver. The models carry the die area, the leakage of the
block at their corner, the transition limit of the kit (320 ps) on every
pin, and the clock insertion of both clocks as clock tree paths. scan_en
has no arc, because func holds it at 0, and the reset pins have setup arcs
only.

## 2. Headers

Every committed view begins with a header of three comment lines, in the
comment syntax of its format, as in the example below.

    # santolina.lef : hand-off view of santolina
    # Generator : make views (flow/views.tcl)
    # Commit    : 0123456789abcdef0123456789abcdef01234567

The commit is the one checked out when the views were copied. A `-dirty`
suffix marks a tree with changes outside this folder. Below the header, a
view equals the file in build/views byte for byte. Views rebuilt from the
same database are equal, because the writers leave out time stamps, the
SPEF loses its date and the GDS is streamed again with dummy time stamps.

## 3. Manifest

MANIFEST has the same header, then one row for every view, GDS and SPEF
included, with the columns listed below.

| Column | Content |
|---|---|
| view | File name |
| bytes | Size of the file |
| gzip_bytes | Size after `gzip -n` |
| sha256 | SHA-256 of the file, header included |
| place | `handoff` when committed here, `build/views` otherwise |

## 4. Checks

`make check-views` reads the LEF and both models with OpenROAD and
OpenSTA, prints the interface figures, and fails on a port without its
arcs, a missing clock, ports that differ between the views, a die size
other than 173.124 x 116.640 um, or a pin off its edge. `make
four-path-trial` places four copies on the chip's bump grid and times the
sample and AXI interfaces from these views alone. `make views-rebuilt`
puts the committed headers on freshly built views in build/views/rebuilt,
where signoff compares them with this folder.
