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
	    $(ROOT)/flow/cts.tcl $(ROOT)/flow/scan_reorder.tcl $(ROOT)/flow/timing_report.tcl,\
	    openroad -version)

$(KEYS)/grt: FORCE | $(RESULTS)/4_cts.odb
	$(call write_key,$@,Detailed route,\
	    $(RESULTS)/4_cts.odb $(RESULTS)/4_cts.sdc $(ROOT)/flow/layer_rc.tcl \
	    $(ROOT)/flow/santolina.sdc $(ROOT)/flow/global_route.tcl $(ROOT)/flow/timing_report.tcl,\
	    openroad -version)

# The decap step feeds its drop map at the sign-off's supply points.
power_sources = sed -n '/^\[power\]/,/^\[/p' $(ROOT)/signoff/santolina_common.toml

$(KEYS)/route: FORCE | $(RESULTS)/5_1_grt.odb
	$(call write_key,$@,Final,\
	    $(RESULTS)/5_1_grt.odb $(RESULTS)/5_1_grt.sdc $(RESULTS)/route.guide \
	    $(ROOT)/flow/decap.tcl $(ROOT)/flow/layer_rc.tcl,\
	    openroad -version; echo $(ROUTE_CORES); $(power_sources))

$(KEYS)/eco: FORCE | $(RESULTS)/5_route.odb
	$(call write_key,$@,Final,\
	    $(RESULTS)/5_route.odb $(RESULTS)/5_route.sdc $(ROOT)/flow/santolina.sdc \
	    $(ROOT)/flow/layer_rc.tcl $(ROOT)/flow/scan_enable.tcl $(ROOT)/flow/eco.tcl $(ROOT)/flow/vt_swap.tcl \
	    $(ROOT)/flow/extract.tcl,\
	    openroad -version; echo $(ROUTE_CORES))

$(KEYS)/eco_vt: FORCE | $(RESULTS)/5_4_eco.odb
	$(call write_key,$@,Final,\
	    $(RESULTS)/5_4_eco.odb $(RESULTS)/5_4_eco.sdc $(RESULTS)/5_4_eco.spef \
	    $(ROOT)/flow/santolina.sdc $(ROOT)/flow/layer_rc.tcl $(ROOT)/flow/eco_vt.tcl \
	    $(ROOT)/flow/vt_swap.tcl,\
	    openroad -version)

$(KEYS)/final: FORCE | $(RESULTS)/5_5_eco_vt.odb
	$(call write_key,$@,(end),\
	    $(RESULTS)/5_5_eco_vt.odb $(RESULTS)/5_5_eco_vt.sdc $(ROOT)/flow/layer_rc.tcl \
	    $(ROOT)/flow/final_report.tcl $(ROOT)/flow/timing_report.tcl,\
	    openroad -version; klayout -v)

# ============================================================================
# Stages
# ============================================================================

.PHONY: synth floorplan gpl place cts grt route eco eco_vt final
synth:     $(RESULTS)/1_synth.odb
floorplan: $(RESULTS)/2_floorplan.odb
gpl:       $(RESULTS)/3_3_place_gp.odb
place:     $(RESULTS)/3_place.odb
cts:       $(RESULTS)/4_cts.odb
grt:       $(RESULTS)/5_1_grt.odb
route:     $(RESULTS)/5_route.odb
eco:       $(RESULTS)/5_4_eco.odb
eco_vt:    $(RESULTS)/5_5_eco_vt.odb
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

# Decap cells (flow/decap.tcl), detailed routing and filler cells
$(RESULTS)/5_route.odb: $(KEYS)/route
	rm -f $(RESULTS)/5_2_* $(RESULTS)/5_3_* $(RESULTS)/5_route.*
	$(ORFS) NUM_CORES=$(ROUTE_CORES) do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc

# Extraction (flow/extract.tcl, in sessions of its own), timing repair and
# routing of the changes (flow/eco.tcl). The session keeps four threads and
# raises them to ROUTE_CORES for the router. A failed session leaves no
# database.
$(RESULTS)/5_4_eco.odb: $(KEYS)/eco
	rm -f $(RESULTS)/5_4_*
	ROUTE_CORES=$(ROUTE_CORES) $(ORFS) RUN_SCRIPT=$(ROOT)/flow/eco.tcl RUN_LOG_NAME_STEM=5_4_eco run
	test -f $@

# Hold left after the ECO route, by slower Vt variants of the same cells
# (flow/eco_vt.tcl), with FF loaded alone; then setup with SS alone. No
# wire changes.
$(RESULTS)/5_5_eco_vt.odb: $(KEYS)/eco_vt
	rm -f $(RESULTS)/5_5_*
	ECO_VT_STEP=swap $(ORFS) CORNERS=fast RUN_SCRIPT=$(ROOT)/flow/eco_vt.tcl \
	    RUN_LOG_NAME_STEM=5_5_eco_vt run
	ECO_VT_STEP=check $(ORFS) CORNERS=slow RUN_SCRIPT=$(ROOT)/flow/eco_vt.tcl \
	    RUN_LOG_NAME_STEM=5_5_eco_vt_check run
	test -f $@

# Final database, extraction and reports, then the stream. The platform has
# no metal fill (USE_FILL = 0), so the stock fill step is only a copy of
# 5_route. The ECO database takes its place.
$(RESULTS)/6_final.gds: $(KEYS)/final
	rm -f $(RESULTS)/6_*
	cp $(RESULTS)/5_5_eco_vt.odb $(RESULTS)/6_1_fill.odb
	cp $(RESULTS)/5_5_eco_vt.sdc $(RESULTS)/6_1_fill.sdc
	cp $(RESULTS)/5_5_eco_vt.sdc $(RESULTS)/6_final.sdc
	$(ORFS) do-6_report elapsed do-gds

# ============================================================================
# Signal-integrity ECO
# ============================================================================
# The flow's final database is changed as a released block is, and 'make
# eco_si' starts from the 6_final.odb of the stages above (flow/eco_si.tcl).
# The rule step reroutes the chosen clock nets under a double-spacing rule,
# the budget step measures setup at SS in the window, the hold step puts a
# delay cell at each endpoint pin that the window leaves short at FF and
# routes only the changed nets, the Vt step keeps the plan's hold margin at
# factor 1 by slower variants, and the check step holds setup at SS. The
# final report, extraction and stream of the ECO database run as the flow's
# variant 'si', in build/flow/results/asap7/santolina/si.

SI_RESULTS = $(WORK)/results/asap7/santolina/si

# Clock nets that couple more than this to data nets take the rule (plan,
# section 16), and the window's hold repair aims this far above 0 (ps).
# The delay cells' setup budget: pins under ECO_SI_BUDGET_PS of setup at SS
# in the window are listed, a cell's delay at SS is taken as ECO_SI_SS_PER_FF
# times its delay at FF (2.0 to 2.4 in the kit's HB tables into 0.7 to 5 fF),
# and ECO_SI_SETUP_KEEP_PS of the setup slack is left (flow/eco_si_hold.tcl).
ECO_SI_COUPLING_FF   := 2.4
ECO_SI_HOLD_MARGIN   := 3
ECO_SI_BUDGET_PS     := 100
ECO_SI_SS_PER_FF     := 2.5
ECO_SI_SETUP_KEEP_PS := 5

ECO_SI_ENV = ECO_SI_COUPLING_FF=$(ECO_SI_COUPLING_FF) ECO_SI_HOLD_MARGIN=$(ECO_SI_HOLD_MARGIN) \
    ROUTE_CORES=$(ROUTE_CORES)
ECO_SI_HOLD_ENV = ECO_SI_BUDGET_PS=$(ECO_SI_BUDGET_PS) ECO_SI_SS_PER_FF=$(ECO_SI_SS_PER_FF) \
    ECO_SI_SETUP_KEEP_PS=$(ECO_SI_SETUP_KEEP_PS)

.PHONY: eco_si
eco_si: $(SI_RESULTS)/6_final.gds

$(KEYS)/eco_si_route: FORCE | $(RESULTS)/6_final.gds
	$(call write_key,$@,(end),\
	    $(RESULTS)/6_final.odb $(RESULTS)/6_final.sdc $(RESULTS)/6_final.spef \
	    $(ROOT)/flow/santolina.sdc $(ROOT)/flow/layer_rc.tcl $(ROOT)/flow/eco_si.tcl \
	    $(ROOT)/flow/eco_si_route.tcl $(ROOT)/flow/spef_coupling.py $(ROOT)/flow/spef_scale.py \
	    $(ROOT)/flow/extract.tcl,\
	    openroad -version; echo $(ECO_SI_ENV))

$(KEYS)/eco_si_hold: FORCE | $(RESULTS)/7_1_si_route.odb
	$(call write_key,$@,(end),\
	    $(RESULTS)/7_1_si_route.odb $(RESULTS)/7_1_si_route.sdc $(RESULTS)/7_1_si_route.spef \
	    $(ROOT)/flow/santolina.sdc $(ROOT)/flow/layer_rc.tcl $(ROOT)/flow/eco_si.tcl \
	    $(ROOT)/flow/eco_si_hold.tcl $(ROOT)/flow/spef_scale.py \
	    $(ROOT)/flow/extract.tcl,\
	    openroad -version; echo $(ECO_SI_ENV) $(ECO_SI_HOLD_ENV))

$(KEYS)/eco_si_vt: FORCE | $(RESULTS)/7_2_si_hold.odb
	$(call write_key,$@,(end),\
	    $(RESULTS)/7_2_si_hold.odb $(RESULTS)/7_2_si_hold.sdc $(RESULTS)/7_2_si_hold.spef \
	    $(ROOT)/flow/santolina.sdc $(ROOT)/flow/layer_rc.tcl $(ROOT)/flow/eco_si.tcl \
	    $(ROOT)/flow/eco_si_vt.tcl $(ROOT)/flow/vt_swap.tcl $(ROOT)/flow/spef_scale.py,\
	    openroad -version; echo $(ECO_SI_ENV))

$(KEYS)/eco_si_final: FORCE | $(RESULTS)/7_3_si_vt.odb
	$(call write_key,$@,(end),\
	    $(RESULTS)/7_3_si_vt.odb $(RESULTS)/7_3_si_vt.sdc $(ROOT)/flow/layer_rc.tcl \
	    $(ROOT)/flow/final_report.tcl $(ROOT)/flow/timing_report.tcl,\
	    openroad -version; klayout -v)

# Should the router stop in DRT-1231, the step records the pins that it
# names and fails; it then runs again in a fresh session with their nets
# opened, at most three times, as long as each run records a new pin.
NO_ACCESS = $(RESULTS)/7_1_si_route_no_access.txt
$(RESULTS)/7_1_si_route.odb: $(KEYS)/eco_si_route
	rm -f $(RESULTS)/7_*
	for attempt in 1 2 3; do \
	    before=0; test -f $(NO_ACCESS) && before=$$(wc -l < $(NO_ACCESS)); \
	    if ECO_SI_STEP=route $(ECO_SI_ENV) $(ORFS) RUN_SCRIPT=$(ROOT)/flow/eco_si.tcl \
	        RUN_LOG_NAME_STEM=7_1_si_route run; then break; fi; \
	    after=0; test -f $(NO_ACCESS) && after=$$(wc -l < $(NO_ACCESS)); \
	    if [ $$after -le $$before ] || [ $$attempt -eq 3 ]; then exit 1; fi; \
	    echo "eco_si: route step run again with $$after pins without access point"; \
	done
	test -f $@

$(RESULTS)/7_2_si_hold.odb: $(KEYS)/eco_si_hold
	rm -f $(RESULTS)/7_2_* $(RESULTS)/7_3_*
	ECO_SI_STEP=budget $(ECO_SI_ENV) $(ECO_SI_HOLD_ENV) $(ORFS) CORNERS=slow RUN_SCRIPT=$(ROOT)/flow/eco_si.tcl \
	    RUN_LOG_NAME_STEM=7_2_si_budget run
	ECO_SI_STEP=hold $(ECO_SI_ENV) $(ECO_SI_HOLD_ENV) $(ORFS) CORNERS=fast RUN_SCRIPT=$(ROOT)/flow/eco_si.tcl \
	    RUN_LOG_NAME_STEM=7_2_si_hold run
	test -f $@

# The plan's margin at factor 1 by Vt swaps at FF alone, then setup at SS
# alone; no wire changes
$(RESULTS)/7_3_si_vt.odb: $(KEYS)/eco_si_vt
	rm -f $(RESULTS)/7_3_*
	ECO_SI_STEP=vt $(ECO_SI_ENV) $(ORFS) CORNERS=fast RUN_SCRIPT=$(ROOT)/flow/eco_si.tcl \
	    RUN_LOG_NAME_STEM=7_3_si_vt run
	ECO_SI_STEP=check $(ECO_SI_ENV) $(ORFS) CORNERS=slow RUN_SCRIPT=$(ROOT)/flow/eco_si.tcl \
	    RUN_LOG_NAME_STEM=7_3_si_check run || { rm -f $@; exit 1; }
	test -f $@

$(SI_RESULTS)/6_final.gds: $(KEYS)/eco_si_final
	rm -rf $(SI_RESULTS)
	mkdir -p $(SI_RESULTS)
	cp $(RESULTS)/7_3_si_vt.odb $(SI_RESULTS)/6_1_fill.odb
	cp $(RESULTS)/7_3_si_vt.sdc $(SI_RESULTS)/6_1_fill.sdc
	cp $(RESULTS)/7_3_si_vt.sdc $(SI_RESULTS)/6_final.sdc
	$(ORFS) FLOW_VARIANT=si do-6_report elapsed do-gds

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
# Bench, coverage and mutants on the RTL; the bench's SET_COUNT wrap run on
# the RTL (scripts/set_wrap.sh); the flow through global placement;
# the floorplan and scan targets on the globally placed database; and
# signoff's early check of constraints and taps on it.

SIGNOFF     = signoff run $(ROOT)/signoff/santolina.toml -j $(NUM_CORES) -D flow=$(patsubst $(ROOT)/%,%,$(WORK))
SIGNOFF_SI  = signoff run $(ROOT)/signoff/santolina_si.toml -j $(NUM_CORES) -D flow=$(patsubst $(ROOT)/%,%,$(WORK))
SIGNOFF_OUT = $(ROOT)/build/signoff

.PHONY: ci ci-function ci-early set-wrap
# The function checks and the flow run side by side, four threads each, with
# the SET_COUNT wrap run of the bench beside them on one thread.
ci:
	$(MAKE) -j3 ci-function gpl set-wrap
	$(MAKE) check-floorplan CHECK_FLOORPLAN_ARGS="--placed $(RESULTS)/3_3_place_gp.odb"
	$(MAKE) ci-early

ci-function:
	$(SIGNOFF) --only lock,design,bench,coverage,mutants --out $(SIGNOFF_OUT)/function

ci-early: $(RESULTS)/3_3_place_gp.odb
	$(SIGNOFF) --early $(RESULTS)/3_3_place_gp.odb --out $(SIGNOFF_OUT)/early

# The bench's SET_COUNT wrap run on the RTL, about 42 million clk_core
# cycles, which the signoff bench's time budget leaves out
set-wrap:
	$(ROOT)/scripts/set_wrap.sh

# ============================================================================
# Sign-off
# ============================================================================
# Release 1.5 is the signal-integrity ECO's database (build/flow/results/
# .../si) on release 1.4, the flow's final database (.../base), which stays
# beside it. The release's hand-off views come first, since signoff's
# rebuilt checks compare the committed ones (handoff/) with their rebuilt
# copies. Then signoff's full run on release 1.5 (signoff/santolina_si.toml),
# its full run on release 1.4 (signoff/santolina.toml) and the project's own
# checks on release 1.5's netlist, database and views, side by side (four
# threads each); then the idle power against the full run's power, the
# crosstalk bound on release 1.5 (which must pass) and on release 1.4
# (which must fail, since the ECO is what mends it), and the report
# excerpts. Every check runs whatever the ones before it gave, each verdict
# goes to one list, and the target fails if any failed. Releases 1.2 to 1.4
# are built and judged by 'make signoff' at their own commits (README).

RELEASE_RESULTS = $(SI_RESULTS)

REPORTS  = $(WORK)/reports/asap7/santolina/base
VERDICTS = $(SIGNOFF_OUT)/verdicts.txt

# RECORD=--record writes the sign-off run's figures to runs/signoff.csv,
# after a change that moves them.
RECORD ?=

# Bars of releases 1.4 and 1.5 that the project's own scripts measure: hold
# buffers in all, idle standard-cell power and clk_core skew, none above
# release 1.3's figure or release 1.4's target
HOLD_BUFFER_MAX := 2250
IDLE_MAX_MW     := 1.501
SKEW_MAX_PS     := 97.0

define run_check
if $(2); then echo "pass  $(1)" >> $(VERDICTS); else echo "FAIL  $(1)" >> $(VERDICTS); fi
endef

.PHONY: signoff signoff-full signoff-1.4 signoff-own
signoff: $(RELEASE_RESULTS)/6_final.gds
	mkdir -p $(SIGNOFF_OUT)
	rm -f $(VERDICTS)
	$(call run_check,views,$(MAKE) views && { test ! -f $(HANDOFF)/MANIFEST || $(MAKE) views-rebuilt; })
	$(MAKE) -j3 signoff-full signoff-1.4 signoff-own
	$(call run_check,idle power,IDLE_POWER_MAX_MW=$(IDLE_MAX_MW) $(ROOT)/scripts/idle_power.sh \
	    $(SIGNOFF_OUT)/full/report.json $(SIGNOFF_OUT)/idle/report.json)
	$(MAKE) -j3 coupling-checks
	cat $(VERDICTS)
	! grep -q '^FAIL' $(VERDICTS)

# Release 1.5 (the ECO) in build/signoff/full, release 1.4 in
# build/signoff/release_1_4
signoff-full:
	$(call run_check,signoff,$(SIGNOFF_SI) $(RECORD) --out $(SIGNOFF_OUT)/full)

signoff-1.4:
	$(call run_check,signoff of release 1.4,$(SIGNOFF) --out $(SIGNOFF_OUT)/release_1_4)

# The crosstalk bound on release 1.5, from sign-off's extraction of it: hold
# at FF and setup at SS at least 0 in the window, in func and shift
# (scripts/coupling_bound.tcl). COUPLING_ODB and COUPLING_SPEF name another
# database and the folder of its parasitics (SS.spef and FF.spef).
COUPLING_ODB  ?= $(RELEASE_RESULTS)/6_final.odb
COUPLING_SPEF ?= $(SIGNOFF_OUT)/full/parasitics
COUPLING_OUT  ?= $(ROOT)/build/coupling

.PHONY: coupling-bound coupling-checks coupling-release coupling-1.4
coupling-bound:
	cd $(ROOT) && COUPLING_ODB=$(COUPLING_ODB) COUPLING_OUT=$(COUPLING_OUT) COUPLING_REQUIRE=1 \
	    COUPLING_SPEF_SS=$(COUPLING_SPEF)/SS.spef COUPLING_SPEF_FF=$(COUPLING_SPEF)/FF.spef \
	    FLOW_HOME=$(FLOW_HOME) openroad -no_init -no_splash -threads $(NUM_CORES) -exit scripts/coupling_bound.tcl

# In make signoff: the check on release 1.5, and the same check on release
# 1.4's database, which it must fail (hold at FF under 0 in the window)
coupling-checks: coupling-release coupling-1.4 excerpts

# Short excerpts of both sign-off runs' reports, and the worst path of each
# path group of release 1.5 on sign-off's parasitics, for the run record
.PHONY: excerpts
excerpts:
	$(call run_check,report excerpts,\
	    python3 $(ROOT)/scripts/signoff_excerpts.py $(SIGNOFF_OUT)/full --idle $(SIGNOFF_OUT)/idle \
	        --title "release 1.5 (signoff/santolina_si.toml)" > $(SIGNOFF_OUT)/excerpts_1_5.txt \
	    && python3 $(ROOT)/scripts/signoff_excerpts.py $(SIGNOFF_OUT)/release_1_4 \
	        --title "release 1.4 (signoff/santolina.toml)" > $(SIGNOFF_OUT)/excerpts_1_4.txt \
	    && cd $(ROOT) && PATH_EXCERPTS_ODB=$(RELEASE_RESULTS)/6_final.odb \
	        PATH_EXCERPTS_SPEF=$(SIGNOFF_OUT)/full/parasitics/SS.spef FLOW_HOME=$(FLOW_HOME) \
	        openroad -no_init -no_splash -threads 2 -exit scripts/path_excerpts.tcl > $(SIGNOFF_OUT)/paths_1_5.txt)

coupling-release:
	$(call run_check,coupling bound,$(MAKE) coupling-bound > $(SIGNOFF_OUT)/coupling_bound.log 2>&1)

coupling-1.4:
	$(call run_check,coupling bound fails on release 1.4,! $(MAKE) coupling-bound \
	    COUPLING_ODB=$(RESULTS)/6_final.odb COUPLING_SPEF=$(SIGNOFF_OUT)/release_1_4/parasitics \
	    COUPLING_OUT=$(ROOT)/build/coupling_1_4 > $(SIGNOFF_OUT)/coupling_bound_1_4.log 2>&1 \
	    && grep -q 'coupling_bound: FAIL in the window: hold' $(SIGNOFF_OUT)/coupling_bound_1_4.log)

# The project's own checks on release 1.5: its netlist, database and
# views, the hold buffers in all, and the outline, pins and straps of the
# LEF against release 1.3's
signoff-own:
	$(call run_check,scan flush,python3 $(ROOT)/scripts/scan_flush.py --netlist $(RELEASE_RESULTS)/6_final.v \
	    --chains $(REPORTS)/3_scan_chains.rpt --work $(ROOT)/build/checks/scan_flush)
	$(call run_check,reset simulation,$(ROOT)/scripts/reset_sim.sh $(RELEASE_RESULTS)/6_final.v)
	$(call run_check,SET_COUNT wrap run,$(ROOT)/scripts/set_wrap.sh > $(SIGNOFF_OUT)/set_wrap.log 2>&1)
	$(call run_check,Vt mix,python3 $(ROOT)/scripts/vt_mix.py $(RELEASE_RESULTS)/6_final.odb)
	$(call run_check,clock tree,cd $(ROOT) && CLOCK_TREE_ODB=$(RELEASE_RESULTS)/6_final.odb \
	    CLOCK_TREE_SPEF=$(RELEASE_RESULTS)/6_final.spef CLOCK_TREE_MAX_SKEW=$(SKEW_MAX_PS) \
	    openroad -no_init -no_splash -threads $(NUM_CORES) -exit scripts/clock_tree.tcl)
	$(call run_check,hold buffers,cd $(ROOT) && HOLD_CAUSE_ODB=$(RELEASE_RESULTS)/6_final.odb \
	    HOLD_CAUSE_SPEF=$(RELEASE_RESULTS)/6_final.spef HOLD_CAUSE_MAX=$(HOLD_BUFFER_MAX) \
	    HOLD_CAUSE_OUT=$(SIGNOFF_OUT)/hold_cause.txt FLOW_HOME=$(FLOW_HOME) \
	    openroad -no_init -no_splash -threads $(NUM_CORES) -exit scripts/hold_cause.tcl > $(SIGNOFF_OUT)/hold_cause.log 2>&1)
	$(call run_check,idle power run,signoff run $(ROOT)/signoff/santolina_idle.toml -j $(NUM_CORES) \
	    -D flow=$(patsubst $(ROOT)/%,%,$(WORK)) \
	    --only power --out $(SIGNOFF_OUT)/idle)
	$(call run_check,floorplan,$(MAKE) check-floorplan CHECK_FLOORPLAN_ARGS="--placed $(RELEASE_RESULTS)/6_final.odb")
	$(call run_check,views check,$(MAKE) check-views > $(SIGNOFF_OUT)/check_views.log)
	$(call run_check,views check on damaged views,python3 $(ROOT)/tests/views/damaged_views.py \
	    --views $(VIEWS) --work $(ROOT)/build/checks/damaged_views)
	$(call run_check,four-path trial,$(MAKE) four-path-trial > $(SIGNOFF_OUT)/four_path_trial.log)
	$(call run_check,outline against release 1.3,$(MAKE) check-outline > $(SIGNOFF_OUT)/check_outline.log)
	$(call run_check,outline check on damaged LEFs,$(MAKE) check-outline-damaged > $(SIGNOFF_OUT)/check_outline_damaged.log)

# ============================================================================
# Hand-off views
# ============================================================================
# GDS, LEF abstract, Liberty at SS and FF, netlist, SPEF and the SDC of each
# mode, from the final database, in build/views. Each timing model and each
# mode has a session of its own. Views built twice from one database are
# equal byte for byte: the SPEF loses its date and the GDS is streamed again
# with dummy time stamps.
#
# VIEW_ODB, VIEW_SPEF and VIEW_GDS may name another database, with VIEW_DEPS
# left empty so that no stage of the flow runs. Such views never go to
# handoff/.

# The views of the release come from the ECO's database (build/views).
VIEWS      ?= $(ROOT)/build/views
VIEW_ODB   ?= $(RELEASE_RESULTS)/6_final.odb
VIEW_SPEF  ?= $(RELEASE_RESULTS)/6_final.spef
VIEW_GDS   ?= $(RELEASE_RESULTS)/6_final.gds
VIEW_DEPS  ?= $(RELEASE_RESULTS)/6_final.gds
VIEW_CORES := 2

.PHONY: views
views: $(VIEW_DEPS)
	rm -rf $(VIEWS)
	mkdir -p $(VIEWS)
	for step in ss ff func shift; do \
	    VIEW_STEP=$$step VIEW_ODB=$(VIEW_ODB) VIEW_SPEF=$(VIEW_SPEF) VIEW_DIR=$(VIEWS) \
	    VIEW_SDC=$(ROOT)/flow/santolina.sdc \
	    openroad -no_init -no_splash -threads $(VIEW_CORES) -exit $(ROOT)/flow/views.tcl \
	        > $(VIEWS)/views_$$step.log 2>&1 || { tail -3 $(VIEWS)/views_$$step.log; exit 1; }; \
	done
	sed '1,10s/^\*DATE .*/*DATE ""/' $(VIEW_SPEF) > $(VIEWS)/santolina.spef
	strm2gds --no-timestamps $(VIEW_GDS) $(VIEWS)/santolina.gds
	strmcmp $(VIEW_GDS) $(VIEWS)/santolina.gds > /dev/null
	sha256sum $(VIEW_ODB) $(VIEW_SPEF) $(VIEW_GDS) > $(VIEWS)/source.sha256
	ls -l $(VIEWS)

.PHONY: check-views
check-views:
	VIEW_DIR=$(VIEWS) openroad -no_init -no_splash -threads 1 -exit $(ROOT)/scripts/check_views.tcl

# Release 1.3, whose outline, pins and M8 and M9 straps later releases keep
RELEASE_1_3     := ccca1fc
OUTLINE_CHECKS  := $(ROOT)/build/checks/outline
RELEASE_1_3_LEF := $(OUTLINE_CHECKS)/santolina_1_3.lef

.PHONY: check-outline check-outline-damaged
check-outline:
	mkdir -p $(OUTLINE_CHECKS)
	git -C $(ROOT) show $(RELEASE_1_3):handoff/santolina.lef > $(RELEASE_1_3_LEF)
	python3 $(ROOT)/scripts/compare_lef.py $(RELEASE_1_3_LEF) $(VIEWS)/santolina.lef

check-outline-damaged:
	mkdir -p $(OUTLINE_CHECKS)
	git -C $(ROOT) show $(RELEASE_1_3):handoff/santolina.lef > $(RELEASE_1_3_LEF)
	python3 $(ROOT)/tests/views/damaged_lef.py --lef $(RELEASE_1_3_LEF) --work $(OUTLINE_CHECKS)/damaged

# Four macros on the chip's bump grid, from the views alone
TRIAL ?= $(ROOT)/build/trial

.PHONY: four-path-trial
four-path-trial:
	VIEW_DIR=$(VIEWS) TRIAL_DIR=$(TRIAL) \
	    openroad -no_init -no_splash -threads $(VIEW_CORES) -exit $(ROOT)/scripts/four_path_trial.tcl

# ----------------------------------------------------------------------------
# Committed views
# ----------------------------------------------------------------------------
# 'make handoff' copies the views that are committed into handoff/, each
# under a header of three lines that names its generator and the commit it
# was built from, and lists every view with its size, compressed size and
# SHA-256 in handoff/MANIFEST. The netlist, GDS and SPEF are not committed:
# they stay in build/views, and the manifest holds their size and SHA-256.
# Only views of the final database go to handoff/.
#
# 'make views-rebuilt' puts the committed headers on the views just built,
# in build/views/rebuilt, so that signoff's rebuilt check compares the
# views and not the commits that their headers name.

HANDOFF           ?= $(ROOT)/handoff
HANDOFF_VIEWS     := santolina.lef santolina_ss.lib santolina_ff.lib \
                     santolina_func.sdc santolina_shift.sdc
HANDOFF_BUILT     := santolina.v santolina.gds santolina.spef
HEADER_LINES      := 3

# Header of view $(1) for commit $(2), in the view's own comment syntax
define view_header
case $(1) in \
    *.lib)    printf '/* %s : hand-off view of santolina\n   Generator : make views (flow/views.tcl)\n   Commit    : %s */\n' $(1) $(2) ;; \
    MANIFEST) printf '# %s : hand-off views of santolina\n# Generator : make handoff (Makefile)\n# Commit    : %s\n' $(1) $(2) ;; \
    *)        printf '# %s : hand-off view of santolina\n# Generator : make views (flow/views.tcl)\n# Commit    : %s\n' $(1) $(2) ;; \
esac
endef

# Rows of the manifest for the views in folder $(1), the rest in build/views
define manifest_rows
printf '%-22s %12s %12s  %-64s  %s\n' '# view' bytes gzip_bytes sha256 place; \
for name in $(HANDOFF_VIEWS) $(HANDOFF_BUILT); do \
    if [ -f $(1)/$$name ]; then file=$(1)/$$name; place=handoff; else file=$(VIEWS)/$$name; place=build/views; fi; \
    printf '%-22s %12d %12d  %s  %s\n' $$name $$(stat -c %s $$file) $$(gzip -n -c $$file | wc -c) \
        $$(sha256sum $$file | cut -d' ' -f1) $$place; \
done
endef

.PHONY: handoff
handoff:
	for name in $(HANDOFF_VIEWS) $(HANDOFF_BUILT); do \
	    test -s $(VIEWS)/$$name || { echo "handoff: $(VIEWS)/$$name is missing"; exit 1; }; \
	done
	cd $(VIEWS) && sha256sum --quiet -c source.sha256
	if [ "$(abspath $(HANDOFF))" = "$(ROOT)/handoff" ]; then \
	    for file in $(RELEASE_RESULTS)/6_final.odb $(RELEASE_RESULTS)/6_final.spef $(RELEASE_RESULTS)/6_final.gds; do \
	        grep -q " $$file$$" $(VIEWS)/source.sha256 || { echo "handoff: $(VIEWS) was not built from $$file"; exit 1; }; \
	    done; \
	fi
	mkdir -p $(HANDOFF)
	commit=$$(git -C $(ROOT) rev-parse HEAD); \
	if git -C $(ROOT) --no-optional-locks status --porcelain -- . ':!handoff' | grep -q .; then \
	    commit=$$commit-dirty; \
	fi; \
	for name in $(HANDOFF_VIEWS); do \
	    { $(call view_header,$$name,$$commit); cat $(VIEWS)/$$name; } > $(HANDOFF)/$$name; \
	done; \
	for name in $(HANDOFF_BUILT); do rm -f $(HANDOFF)/$$name; done; \
	{ $(call view_header,MANIFEST,$$commit); $(call manifest_rows,$(HANDOFF)); } > $(HANDOFF)/MANIFEST
	cat $(HANDOFF)/MANIFEST

.PHONY: views-rebuilt
views-rebuilt:
	rm -rf $(VIEWS)/rebuilt
	mkdir -p $(VIEWS)/rebuilt
	for name in $(HANDOFF_VIEWS) MANIFEST; do \
	    sed -n '$(HEADER_LINES)p' $(HANDOFF)/$$name | grep -q 'Commit    : ' \
	        || { echo "views-rebuilt: $(HANDOFF)/$$name has no header"; exit 1; }; \
	done
	for name in $(HANDOFF_VIEWS); do \
	    { head -n $(HEADER_LINES) $(HANDOFF)/$$name; cat $(VIEWS)/$$name; } > $(VIEWS)/rebuilt/$$name; \
	done
	{ head -n $(HEADER_LINES) $(HANDOFF)/MANIFEST; $(call manifest_rows,$(VIEWS)/rebuilt); } > $(VIEWS)/rebuilt/MANIFEST

# ============================================================================
# Cleaning
# ============================================================================

.PHONY: clean
clean:
	rm -rf $(WORK)
