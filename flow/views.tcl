# ============================================================================
# views.tcl : hand-off abstract and timing model
# ============================================================================

# One corner a session: with several corners loaded, the fast model takes
# the slow corner's clock-to-output and hides hold misses at the chip level.
set corner  $::env(VIEW_CORNER)
set results $::env(VIEW_RESULTS)
set out     $::env(VIEW_DIR)
set lib_dir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM

switch -- $corner {
    ss { set code SS }
    ff { set code FF }
    default { error "views.tcl: unknown corner '$corner' (ss or ff)" }
}

# ----------------------------------------------------------------------------
# Libraries and design
# ----------------------------------------------------------------------------

# The platform's own library files for each threshold voltage
foreach flavour {LVT RVT SLVT} {
    foreach name [list AO_${flavour}_${code}_nldm_211120.lib.gz INVBUF_${flavour}_${code}_nldm_220122.lib.gz \
                      OA_${flavour}_${code}_nldm_211120.lib.gz SIMPLE_${flavour}_${code}_nldm_211120.lib.gz \
                      SEQ_${flavour}_${code}_nldm_220123.lib] {
        read_liberty $lib_dir/asap7sc7p5t_$name
    }
}
foreach sram {fakeram_256x64 fakeram7_128x64 fakeregfile_64x64 fakeram7_256x32} {
    read_liberty $lib_dir/$sram.lib
}

read_db $results/6_final.odb
read_spef $results/6_final.spef

# Functional constraints with the tree built. The model's arcs must not
# contain the neighbours' drivers that the constraints assume, so the
# inputs are driven ideally.
set ::SIGNOFF_MODE func
set ::clock_tree_built 1
read_sdc $::env(VIEW_SDC)
set_drive 0 [all_inputs]

# ----------------------------------------------------------------------------
# Views
# ----------------------------------------------------------------------------

write_timing_model -library_name santolina_$corner $out/santolina_$corner.lib

if {$corner eq "ss"} {
    write_abstract_lef -bloat_occupied_layers $out/santolina.lef
    write_verilog $out/santolina.v
    write_sdc -no_timestamp $out/santolina.sdc
}
