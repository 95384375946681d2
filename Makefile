# ============================================================================
# Makefile : implementation flow of santolina
# ============================================================================

ROOT        := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
FLOW_HOME   ?= /opt/orfs/flow
WORK        ?= $(ROOT)/build/flow
DESIGN_JSON ?= $(ROOT)/design.json
OUTLINE     ?= $(ROOT)/flow/outline.tcl

# Four threads in every tool, and eight in detailed routing, so that runs
# repeat exactly
NUM_CORES   := 4
ROUTE_CORES := 8

SHELL       := /bin/bash
.SHELLFLAGS := -o pipefail -ec
MAKEFLAGS   += --no-builtin-rules --no-print-directory

ORFS = $(MAKE) -j1 -f $(FLOW_HOME)/Makefile \
    DESIGN_CONFIG=$(ROOT)/flow/config.mk \
    DESIGN_JSON=$(DESIGN_JSON) \
    OUTLINE_TCL=$(OUTLINE) \
    WORK_HOME=$(WORK) \
    NUM_CORES=$(NUM_CORES)

RESULTS = $(WORK)/results/asap7/santolina/base
KEYS    = $(WORK)/keys

# ============================================================================
# Stage keys
# ============================================================================
# A stage is redone when its key changes. The key hashes the content of the
# stage's inputs: the previous stage's results, its own scripts, the flow
# settings up to the end of its own section of config.mk, and the tools. A
# key file is rewritten only when the hash differs, so make sees a new date
# only then. The final stage reads the whole of config.mk.

define write_key
mkdir -p $(KEYS)
{ echo "$(ORFS)"; \
  sed -n '1,/^# $(2)$$/p' $(ROOT)/flow/config.mk; \
  sha256sum $(3); \
  $(4); } | sha256sum > $(1).new
cmp -s $(1).new $(1) && rm $(1).new || mv $(1).new $(1)
endef

design_sources = $(shell python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' $(DESIGN_JSON))

.PHONY: FORCE
FORCE:

$(KEYS)/netlist: FORCE
	$(call write_key,$@,Floorplan,\
	    $(DESIGN_JSON) $(addprefix $(ROOT)/,$(design_sources)) $(ROOT)/flow/synth.tcl,\
	    yosys -V)

$(KEYS)/synth: FORCE | $(RESULTS)/1_2_yosys.v
	$(call write_key,$@,Floorplan,\
	    $(RESULTS)/1_2_yosys.v $(ROOT)/flow/santolina.sdc $(ROOT)/flow/layer_rc.tcl,\
	    openroad -version)

$(KEYS)/floorplan: FORCE | $(RESULTS)/1_synth.odb $(OUTLINE)
	$(call write_key,$@,Placement,\
	    $(RESULTS)/1_2_yosys.v $(RESULTS)/1_synth.sdc $(OUTLINE) \
	    $(ROOT)/flow/floorplan.tcl $(ROOT)/flow/scan_replace.tcl \
	    $(ROOT)/flow/pdn.tcl $(ROOT)/flow/layer_rc.tcl,\
	    openroad -version)

$(KEYS)/place: FORCE | $(RESULTS)/2_floorplan.odb
	$(call write_key,$@,Clock tree,\
	    $(RESULTS)/2_floorplan.odb $(RESULTS)/2_floorplan.sdc $(ROOT)/flow/layer_rc.tcl \
	    $(ROOT)/flow/scan_enable.tcl $(ROOT)/flow/report_place.tcl \
	    $(ROOT)/flow/scan_stitch.tcl,\
	    openroad -version)

$(KEYS)/cts: FORCE | $(RESULTS)/3_place.odb
	$(call write_key,$@,Global route,\
	    $(RESULTS)/3_place.odb $(RESULTS)/2_floorplan.sdc $(ROOT)/flow/santolina.sdc \
	    $(ROOT)/flow/layer_rc.tcl $(ROOT)/flow/scan_enable.tcl $(ROOT)/flow/cts_setup.tcl \
	    $(ROOT)/flow/cts.tcl $(ROOT)/flow/timing_report.tcl,\
	    openroad -version)

$(KEYS)/grt: FORCE | $(RESULTS)/4_cts.odb
	$(call write_key,$@,Detailed route,\
	    $(RESULTS)/4_cts.odb $(RESULTS)/4_cts.sdc $(ROOT)/flow/layer_rc.tcl \
	    $(ROOT)/flow/global_route.tcl $(ROOT)/flow/timing_report.tcl,\
	    openroad -version)

$(KEYS)/route: FORCE | $(RESULTS)/5_1_grt.odb
	$(call write_key,$@,Final,\
	    $(RESULTS)/5_1_grt.odb $(RESULTS)/5_1_grt.sdc $(RESULTS)/route.guide,\
	    openroad -version; echo $(ROUTE_CORES))

$(KEYS)/final: FORCE | $(RESULTS)/5_route.odb
	$(call write_key,$@,(end),\
	    $(RESULTS)/5_route.odb $(RESULTS)/5_route.sdc $(ROOT)/flow/layer_rc.tcl \
	    $(ROOT)/flow/final_report.tcl $(ROOT)/flow/timing_report.tcl,\
	    openroad -version; klayout -v)

# ============================================================================
# Stages
# ============================================================================

.PHONY: synth floorplan gpl place cts grt route final
synth:     $(RESULTS)/1_synth.odb
floorplan: $(RESULTS)/2_floorplan.odb
gpl:       $(RESULTS)/3_3_place_gp.odb
place:     $(RESULTS)/3_place.odb
cts:       $(RESULTS)/4_cts.odb
grt:       $(RESULTS)/5_1_grt.odb
route:     $(RESULTS)/5_route.odb
final:     $(RESULTS)/6_final.gds

# Yosys gives the netlist, which the flow reads with the SDC into a database.
$(RESULTS)/1_2_yosys.v: $(KEYS)/netlist
	rm -f $(RESULTS)/1_* $(RESULTS)/clock_period.txt
	$(ORFS) do-yosys-canonicalize do-yosys

$(RESULTS)/1_synth.odb: $(KEYS)/synth
	cp $(ROOT)/flow/santolina.sdc $(RESULTS)/1_2_yosys.sdc
	$(ORFS) do-1_synth

$(RESULTS)/2_floorplan.odb: $(KEYS)/floorplan
	rm -f $(RESULTS)/2_*
	$(ORFS) do-floorplan

# Global placement alone, with the scan chains stitched, serves CI.
$(RESULTS)/3_3_place_gp.odb: $(KEYS)/place
	rm -f $(RESULTS)/3_*
	$(ORFS) do-3_1_place_gp_skip_io do-3_2_place_iop do-3_3_place_gp

$(RESULTS)/3_place.odb: $(RESULTS)/3_3_place_gp.odb
	$(ORFS) do-3_4_place_resized do-3_5_place_dp do-3_place do-3_place.sdc

# The tree, then repair with the constraints read again (flow/cts.tcl)
$(RESULTS)/4_cts.odb: $(KEYS)/cts
	rm -f $(RESULTS)/4_*
	$(ORFS) do-cts

$(RESULTS)/5_1_grt.odb: $(KEYS)/grt
	rm -f $(RESULTS)/5_* $(RESULTS)/route.guide
	$(ORFS) do-5_1_grt

# Detailed routing and filler cells
$(RESULTS)/5_route.odb: $(KEYS)/route
	rm -f $(RESULTS)/5_2_* $(RESULTS)/5_3_* $(RESULTS)/5_route.*
	$(ORFS) NUM_CORES=$(ROUTE_CORES) do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc

# Final database, extraction and reports, then the stream
$(RESULTS)/6_final.gds: $(KEYS)/final
	rm -f $(RESULTS)/6_*
	$(ORFS) do-finish do-gds

# ============================================================================
# Outline
# ============================================================================
# flow/outline.tcl is committed. It is made from the first synthesis when
# missing, and remade only on request with 'make outline'.

$(OUTLINE): | $(RESULTS)/1_synth.odb
	$(MAKE) outline

.PHONY: outline
outline: $(RESULTS)/1_synth.odb
	SYNTH_ODB=$(RESULTS)/1_synth.odb OUTLINE_TCL=$(OUTLINE) \
	    openroad -no_init -no_splash -threads $(NUM_CORES) -exit $(ROOT)/flow/make_outline.tcl

# ============================================================================
# Checks
# ============================================================================

# The scan chains are stitched after global placement, in a later stage;
# until then pass CHECK_FLOORPLAN_ARGS=--before-stitch.
.PHONY: check-floorplan
check-floorplan:
	openroad -python -exit -no_splash -threads $(NUM_CORES) \
	    $(ROOT)/scripts/check_floorplan.py --work $(WORK) $(CHECK_FLOORPLAN_ARGS)

# ============================================================================
# Landing checks
# ============================================================================
# Bench, coverage and mutants on the RTL; the flow through global placement;
# the floorplan and scan targets on the globally placed database; and
# signoff's early check of constraints and taps on it.

SIGNOFF     = signoff run $(ROOT)/signoff/santolina.toml -j $(NUM_CORES) -D flow=$(patsubst $(ROOT)/%,%,$(WORK))
SIGNOFF_OUT = $(ROOT)/build/signoff

.PHONY: ci ci-function ci-early
# The function checks and the flow run side by side, four threads each.
ci:
	$(MAKE) -j2 ci-function gpl
	$(MAKE) check-floorplan CHECK_FLOORPLAN_ARGS="--placed $(RESULTS)/3_3_place_gp.odb"
	$(MAKE) ci-early

ci-function:
	$(SIGNOFF) --only lock,design,bench,coverage,mutants --out $(SIGNOFF_OUT)/function

ci-early: $(RESULTS)/3_3_place_gp.odb
	$(SIGNOFF) --early $(RESULTS)/3_3_place_gp.odb --out $(SIGNOFF_OUT)/early

# ============================================================================
# Sign-off
# ============================================================================
# signoff's full run on the stream, then the project's own checks on the
# final netlist and database. Every check runs whatever the ones before it
# gave, each verdict goes to one list, and the target fails if any failed.

REPORTS  = $(WORK)/reports/asap7/santolina/base
VERDICTS = $(SIGNOFF_OUT)/verdicts.txt

# RECORD=--record writes the run's figures to runs/signoff.csv, after a
# change that moves them.
RECORD ?=

define run_check
if $(2); then echo "pass  $(1)" >> $(VERDICTS); else echo "FAIL  $(1)" >> $(VERDICTS); fi
endef

.PHONY: signoff
signoff: $(RESULTS)/6_final.gds
	mkdir -p $(SIGNOFF_OUT)
	rm -f $(VERDICTS)
	$(call run_check,signoff,$(SIGNOFF) $(RECORD) --out $(SIGNOFF_OUT)/full)
	$(call run_check,scan flush,python3 $(ROOT)/scripts/scan_flush.py --netlist $(RESULTS)/6_final.v \
	    --chains $(REPORTS)/3_scan_chains.rpt --work $(ROOT)/build/checks/scan_flush)
	$(call run_check,reset simulation,$(ROOT)/scripts/reset_sim.sh $(RESULTS)/6_final.v)
	$(call run_check,Vt mix,python3 $(ROOT)/scripts/vt_mix.py $(RESULTS)/6_final.odb)
	$(call run_check,clock tree,cd $(ROOT) && CLOCK_TREE_ODB=$(RESULTS)/6_final.odb \
	    CLOCK_TREE_SPEF=$(RESULTS)/6_final.spef \
	    openroad -no_init -no_splash -threads $(NUM_CORES) -exit scripts/clock_tree.tcl)
	$(call run_check,idle power,signoff run $(ROOT)/signoff/santolina_idle.toml -j $(NUM_CORES) \
	    -D flow=$(patsubst $(ROOT)/%,%,$(WORK)) \
	    --only power --out $(SIGNOFF_OUT)/idle; \
	    $(ROOT)/scripts/idle_power.sh $(SIGNOFF_OUT)/full/report.json $(SIGNOFF_OUT)/idle/report.json)
	$(call run_check,floorplan,$(MAKE) check-floorplan CHECK_FLOORPLAN_ARGS="--placed $(RESULTS)/6_final.odb")
	cat $(VERDICTS)
	! grep -q '^FAIL' $(VERDICTS)

# ============================================================================
# Hand-off views
# ============================================================================
# GDS, LEF abstract, Liberty at SS and FF, netlist, SPEF and SDC of the
# final database, in build/views. Each Liberty corner has a session of its
# own.

VIEWS = $(ROOT)/build/views

.PHONY: views
views: $(RESULTS)/6_final.gds
	mkdir -p $(VIEWS)
	for corner in ss ff; do \
	    VIEW_CORNER=$$corner VIEW_RESULTS=$(RESULTS) VIEW_DIR=$(VIEWS) VIEW_SDC=$(ROOT)/flow/santolina.sdc \
	    openroad -no_init -no_splash -threads $(NUM_CORES) -exit $(ROOT)/flow/views.tcl \
	        > $(VIEWS)/views_$$corner.log 2>&1; \
	done
	cp $(RESULTS)/6_final.gds $(VIEWS)/santolina.gds
	cp $(RESULTS)/6_final.spef $(VIEWS)/santolina.spef
	ls -l $(VIEWS)

# ============================================================================
# Cleaning
# ============================================================================

.PHONY: clean
clean:
	rm -rf $(WORK)
