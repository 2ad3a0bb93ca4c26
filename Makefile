# ------------------------------------------------------------------------------
# Makefile : build flow from RTL to placed database
# ------------------------------------------------------------------------------

SHELL       := /bin/bash
.SHELLFLAGS := -eo pipefail -c
.DELETE_ON_ERROR:
.SUFFIXES:

ifndef FLOW_HOME
$(error FLOW_HOME must point at the OpenROAD-flow-scripts flow folder)
endif

THREADS  ?= 4
NUM_WAYS ?= 4
KIT_DIR  ?= $(FLOW_HOME)/platforms/asap7

# DESIGN names the implementation that the stage targets build from the one
# RTL: srp, the 943 ps block, or srp_1120, the 893 ps speed grade. Each has
# its own results folder, stage keys and constraints.
DESIGN   ?= srp
DESIGNS  := srp srp_1120
ifeq ($(filter $(DESIGN),$(DESIGNS)),)
$(error DESIGN must be one of $(DESIGNS))
endif

BUILD    := build
PLATFORM := $(BUILD)/platform/asap7_m7
KEYS     := $(BUILD)/stamps
SRP      := $(BUILD)/$(DESIGN)
LOGS     := $(SRP)/logs
ifeq ($(DESIGN),srp)
STAMPS   := $(KEYS)
ORFS     := $(abspath $(BUILD)/orfs)
else
STAMPS   := $(KEYS)/$(DESIGN)
ORFS     := $(abspath $(BUILD)/orfs_$(DESIGN))
endif
CI       := $(BUILD)/ci

OPENROAD := openroad -no_init -no_splash -exit -threads $(THREADS)
SIGNOFF  := signoff

.PHONY: all setup check-setup synth floorplan pdn place early check-floorplan ci \
        scan check-scan cts route eco final gds views views-update handoff check-views \
        signoff FORCE
all: place

# ------------------------------------------------------------------------------
# Input keys
# ------------------------------------------------------------------------------

# Each stage keeps a key of its inputs' content and settings in build/stamps.
# The key file is rewritten only when that content changes, so a stage runs
# again after a real change and never for a new date alone.
# The speed grade's stages run beside those of srp (make layouts), and both
# look at the shared keys, so each design writes its own temporary file.
define update_key
	@mkdir -p $(dir $@)
	@{ echo '$(2)'; yosys -V; openroad -version 2>&1; sha256sum $(1); } | sha256sum > $@.$(DESIGN).new
	@if cmp -s $@.$(DESIGN).new $@; then rm -f $@.$(DESIGN).new; else mv -f $@.$(DESIGN).new $@; echo "$(notdir $@): inputs changed"; fi
endef

# ------------------------------------------------------------------------------
# Seven-metal platform
# ------------------------------------------------------------------------------

SETUP_SCRIPT := flow/setup/derive_platform.tcl
PLATFORM_LEF := $(PLATFORM)/lef/asap7_tech_1x_201209.lef

setup: $(PLATFORM_LEF)

$(KEYS)/setup.key: $(SETUP_SCRIPT) FORCE
	@mkdir -p $(KEYS)
	@{ sha256sum $(SETUP_SCRIPT); cd $(KIT_DIR) && find . \( -type f -o -type l \) -print | LC_ALL=C sort | xargs sha256sum; } \
	    | sha256sum > $@.$(DESIGN).new
	@if cmp -s $@.$(DESIGN).new $@; then rm -f $@.$(DESIGN).new; else mv -f $@.$(DESIGN).new $@; echo "$(notdir $@): inputs changed"; fi

# The derived files keep the kit's dates, so the LEF is touched to stand for
# the whole platform.
$(PLATFORM_LEF): $(KEYS)/setup.key
	tclsh $(SETUP_SCRIPT) $(KIT_DIR) $(PLATFORM)
	touch $@

check-setup:
	tests/setup/check_rebuild.sh $(KIT_DIR)
	tests/cases/setup_planted_layer.sh

# ------------------------------------------------------------------------------
# Synthesis
# ------------------------------------------------------------------------------

RTL_FILES   := $(sort $(wildcard rtl/*.sv))
SYNTH_SDC   := constraints/$(DESIGN)_func.sdc
SHIFT_SDC   := constraints/$(DESIGN)_shift.sdc

ifeq ($(DESIGN),srp)
SYNTH_CONFIG := flow/config.mk
SYNTH_FILES  := $(RTL_FILES) $(SYNTH_SDC) $(SYNTH_CONFIG) $(KEYS)/setup.key
else
SYNTH_CONFIG := flow/$(DESIGN).mk
SYNTH_FILES  := $(RTL_FILES) $(SYNTH_SDC) flow/config.mk $(SYNTH_CONFIG) $(KEYS)/setup.key
endif

# DFFHQx4 has no scan twin, so it joins the platform's list. The platform
# assigns the list itself, and only a value on ORFS' command line wins.
SYNTH_DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*

ORFS_RESULTS := $(ORFS)/results/asap7/srp/base

synth: $(SRP)/1_synth.v

$(STAMPS)/synth.key: $(SYNTH_FILES) FORCE
	$(call update_key,$(SYNTH_FILES),NUM_WAYS=$(NUM_WAYS) DONT_USE=$(SYNTH_DONT_USE))

# ORFS decides by dates, so its work folder is cleared and every run is whole.
$(SRP)/1_synth.v $(SRP)/1_synth.sdc &: $(STAMPS)/synth.key $(PLATFORM_LEF)
	@mkdir -p $(LOGS)
	rm -rf $(ORFS)/results/asap7/srp $(ORFS)/logs/asap7/srp $(ORFS)/objects/asap7/srp $(ORFS)/reports/asap7/srp
	start=$$(date +%s); \
	$(MAKE) -C $(FLOW_HOME) --no-print-directory DESIGN_CONFIG=$(abspath $(SYNTH_CONFIG)) \
	    WORK_HOME=$(ORFS) NUM_CORES=$(THREADS) NUM_WAYS=$(NUM_WAYS) \
	    DONT_USE_CELLS='$(SYNTH_DONT_USE)' synth 2>&1 | tee $(LOGS)/1_synth.log; \
	echo "synthesis: $$(( $$(date +%s) - start )) s" | tee -a $(LOGS)/1_synth.log
	cp $(ORFS_RESULTS)/1_2_yosys.v $(SRP)/1_synth.v
	cp $(ORFS_RESULTS)/1_2_yosys.sdc $(SRP)/1_synth.sdc
	FLOW_DESIGN=$(DESIGN) RESULTS_DIR=$(abspath $(SRP)) $(OPENROAD) flow/scripts/synth_report.tcl 2>&1 | tee $(LOGS)/1_synth_report.log

# ------------------------------------------------------------------------------
# Floorplan, power grid and placement
# ------------------------------------------------------------------------------

# Each stage reads and writes the results folder $(SRP), which reaches the
# scripts as RESULTS_DIR.
STAGE        := FLOW_DESIGN=$(DESIGN) RESULTS_DIR=$(abspath $(SRP)) KIT_DIR=$(abspath $(KIT_DIR)) $(OPENROAD)
STAGE_FILES  := flow/scripts/common.tcl $(SYNTH_SDC) $(KEYS)/setup.key

floorplan: $(SRP)/2_floorplan.odb
pdn:       $(SRP)/3_pdn.odb
place:     $(SRP)/4_place.odb

FLOORPLAN_FILES := $(SRP)/1_synth.v flow/scripts/floorplan.tcl $(STAGE_FILES)
PDN_FILES       := $(SRP)/2_floorplan.odb flow/scripts/pdn.tcl flow/scripts/ir_estimate.tcl $(STAGE_FILES)
PLACE_FILES     := $(SRP)/3_pdn.odb flow/scripts/place.tcl flow/scripts/picture.tcl flow/scripts/picture.py $(STAGE_FILES)

$(STAMPS)/floorplan.key: $(FLOORPLAN_FILES) FORCE
	$(call update_key,$(FLOORPLAN_FILES))

$(STAMPS)/pdn.key: $(PDN_FILES) FORCE
	$(call update_key,$(PDN_FILES))

$(STAMPS)/place.key: $(PLACE_FILES) FORCE
	$(call update_key,$(PLACE_FILES))

$(SRP)/2_floorplan.odb: $(STAMPS)/floorplan.key
	@mkdir -p $(LOGS)
	$(STAGE) flow/scripts/floorplan.tcl 2>&1 | tee $(LOGS)/2_floorplan.log

# The drop estimate reports against the specification's limit and stops
# the stage only when it cannot run.
$(SRP)/3_pdn.odb: $(STAMPS)/pdn.key
	@mkdir -p $(LOGS)
	$(STAGE) flow/scripts/pdn.tcl 2>&1 | tee $(LOGS)/3_pdn.log
	$(STAGE) flow/scripts/ir_estimate.tcl 2>&1 | tee $(LOGS)/3_ir_estimate.log

$(SRP)/4_place.odb: $(STAMPS)/place.key
	@mkdir -p $(LOGS)
	$(STAGE) flow/scripts/place.tcl 2>&1 | tee $(LOGS)/4_place.log

# The trial global route is a step of its own, so that the placed database
# stays when the router stops.
place: $(SRP)/reports/4_place_congestion.rpt

$(SRP)/reports/4_place_congestion.rpt: $(SRP)/4_place.odb flow/scripts/place_congestion.tcl
	$(STAGE) flow/scripts/place_congestion.tcl 2>&1 | tee $(LOGS)/4_place_congestion.log

# ------------------------------------------------------------------------------
# Early sign-off and floorplan targets
# ------------------------------------------------------------------------------

early: $(SRP)/4_place.odb
	$(SIGNOFF) run signoff/srp.toml -j $(THREADS) --early $(SRP)/4_place.odb --out $(SRP)/early

check-floorplan: $(SRP)/4_place.odb
	$(STAGE) tests/check_floorplan.tcl
	RESULTS_DIR=$(abspath $(SRP)) tests/cases/check_floorplan_bad.sh

# ------------------------------------------------------------------------------
# Scan, clock tree and routing
# ------------------------------------------------------------------------------

scan:  $(SRP)/4_1_scan.odb
cts:   $(SRP)/5_cts.odb
route: $(SRP)/6_route.odb
eco:   $(SRP)/6_eco.odb

SCAN_FILES  := $(SRP)/4_place.odb flow/scripts/scan_stitch.tcl $(STAGE_FILES)
CTS_FILES   := $(SRP)/4_1_scan.odb flow/scripts/cts.tcl flow/scripts/clock_arrival.tcl flow/scripts/port_registers.tcl $(STAGE_FILES)
ROUTE_FILES := $(SRP)/5_cts.odb flow/scripts/route_input.tcl flow/scripts/route.tcl flow/scripts/picture.tcl \
               flow/scripts/picture.py $(STAGE_FILES)
ECO_FILES   := $(SRP)/6_route.odb flow/scripts/eco.tcl flow/scripts/eco_repair.tcl flow/scripts/eco_route.tcl \
               flow/scripts/eco_threshold.tcl flow/scripts/eco_threshold_apply.tcl flow/scripts/extraction.tcl flow/scripts/extract_def.tcl flow/scripts/clock_arrival.tcl $(SHIFT_SDC) \
               $(STAGE_FILES)

$(STAMPS)/scan.key: $(SCAN_FILES) FORCE
	$(call update_key,$(SCAN_FILES))

$(STAMPS)/cts.key: $(CTS_FILES) FORCE
	$(call update_key,$(CTS_FILES))

$(STAMPS)/route.key: $(ROUTE_FILES) FORCE
	$(call update_key,$(ROUTE_FILES),THREADS=$(THREADS))

$(STAMPS)/eco.key: $(ECO_FILES) FORCE
	$(call update_key,$(ECO_FILES),THREADS=$(THREADS))

$(SRP)/4_1_scan.odb: $(STAMPS)/scan.key
	@mkdir -p $(LOGS)
	$(STAGE) flow/scripts/scan_stitch.tcl 2>&1 | tee $(LOGS)/4_1_scan.log

$(SRP)/5_cts.odb: $(STAMPS)/cts.key
	@mkdir -p $(LOGS)
	CTS_INPUT=4_1_scan.odb $(STAGE) flow/scripts/cts.tcl 2>&1 | tee $(LOGS)/5_cts.log

# The clock report is a step of its own, so that the database stays when
# the trees miss their targets.
cts: $(SRP)/reports/5_cts_clocks.rpt

$(SRP)/reports/5_cts_clocks.rpt: $(SRP)/5_cts.odb flow/scripts/clock_report.tcl flow/scripts/clock_arrival.tcl \
                              flow/scripts/port_registers.tcl
	CLOCK_REPORT_INPUT=5_cts.odb $(STAGE) flow/scripts/clock_report.tcl 2>&1 | tee $(LOGS)/5_cts_clocks.log

# The detailed router's result depends on the thread count, which is part
# of the stage's key.
$(SRP)/6_route.odb: $(STAMPS)/route.key
	@mkdir -p $(LOGS)
	$(STAGE) flow/scripts/route_input.tcl 2>&1 | tee $(LOGS)/6_route_input.log
	$(STAGE) flow/scripts/route.tcl 2>&1 | tee $(LOGS)/6_route.log

# Extracted timing of the routed database, repair and the routing of the
# changed nets. The output is removed first, so that a run that is stopped
# before the routing has ended leaves no database under the stage's name.
# eco_route.tcl exits with 3 when a pin has lost its access point, and is
# then run again with that pin's net listed to be routed anew, up to 30
# times (run S8 needed five restarts on one SRAM's read bus, and the speed
# grade's run S23 more than ten on u_context.g_segment[3]'s). The threshold
# pass then times the routed result on its own extraction and repairs setup
# by threshold swaps, which change no wire (eco_threshold.tcl).
#
# The hold round (eco_repair.tcl with ECO_ROUND=2, where the design's
# settings take it) then repairs the hold misses of that extraction, its
# changed nets are routed in the same way, and the result is extracted
# again for the threshold pass.
$(SRP)/6_eco.odb: $(STAMPS)/eco.key
	@mkdir -p $(LOGS)
	rm -f $(SRP)/6_eco.odb $(SRP)/6_eco.def $(SRP)/6_eco_routed.odb $(SRP)/6_eco_routed.def $(SRP)/6_eco_threshold_swaps.txt
	$(STAGE) flow/scripts/eco.tcl 2>&1 | tee $(LOGS)/6_eco.log
	rm -f $(SRP)/6_eco_repaired.odb $(SRP)/6_eco_hold_repaired.odb $(SRP)/6_eco_reroute.txt
	$(STAGE) flow/scripts/eco_repair.tcl 2>&1 | tee $(LOGS)/6_eco_repair.log
	if [ -f $(SRP)/6_eco_repaired.odb ]; then \
	    for attempt in $$(seq 30); do \
	        status=0; \
	        $(STAGE) flow/scripts/eco_route.tcl > $(LOGS)/6_eco_route_$$attempt.log 2>&1 || status=$$?; \
	        tail -1 $(LOGS)/6_eco_route_$$attempt.log; \
	        [ $$status -eq 3 ] || break; \
	    done; \
	    [ $$status -ne 3 ] || { echo "ECO: pin access lost on thirty nets"; exit 1; }; \
	    [ $$status -eq 0 ] || exit $$status; \
	fi
	test -f $(SRP)/6_eco_routed.odb
	ECO_STEP=extract $(STAGE) flow/scripts/eco_threshold.tcl 2>&1 | tee $(LOGS)/6_eco_threshold_extract.log
	rm -f $(SRP)/6_eco_reroute.txt
	ECO_ROUND=2 $(STAGE) flow/scripts/eco_repair.tcl 2>&1 | tee $(LOGS)/6_eco_hold.log
	if [ -f $(SRP)/6_eco_hold_repaired.odb ]; then \
	    for attempt in $$(seq 30); do \
	        status=0; \
	        ECO_ROUND=2 $(STAGE) flow/scripts/eco_route.tcl > $(LOGS)/6_eco_hold_route_$$attempt.log 2>&1 || status=$$?; \
	        tail -1 $(LOGS)/6_eco_hold_route_$$attempt.log; \
	        [ $$status -eq 3 ] || break; \
	    done; \
	    [ $$status -ne 3 ] || { echo "ECO: pin access lost on thirty nets"; exit 1; }; \
	    [ $$status -eq 0 ] || exit $$status; \
	    ECO_STEP=extract $(STAGE) flow/scripts/eco_threshold.tcl 2>&1 | tee $(LOGS)/6_eco_hold_extract.log; \
	fi
	ECO_STEP=repair $(STAGE) flow/scripts/eco_threshold.tcl 2>&1 | tee $(LOGS)/6_eco_threshold.log
	$(STAGE) flow/scripts/eco_threshold_apply.tcl 2>&1 | tee $(LOGS)/6_eco_threshold_apply.log
	test -f $(SRP)/6_eco.odb

check-scan: $(SRP)/4_1_scan.odb
	tests/scan/run.sh $(SRP) $(BUILD)/scan
	tests/cases/scan_planted.sh $(SRP) $(BUILD)/scan_planted

# ------------------------------------------------------------------------------
# Final database, GDS and views
# ------------------------------------------------------------------------------

PYTHON_EXE ?= python3

final: $(SRP)/7_final.odb
gds:   $(SRP)/7_final.gds
views: $(SRP)/views/srp.lef

FINAL_FILES := $(SRP)/6_eco.odb flow/scripts/final.tcl flow/scripts/extraction.tcl $(STAGE_FILES)
GDS_FILES   := $(SRP)/7_final.odb flow/scripts/gds.py flow/scripts/gds_picture.py $(KEYS)/setup.key
VIEW_FILES  := $(SRP)/7_final.odb flow/scripts/views.tcl flow/scripts/timing_model.tcl \
               flow/scripts/mode_constraints.tcl $(SHIFT_SDC) $(STAGE_FILES)

$(STAMPS)/final.key: $(FINAL_FILES) FORCE
	$(call update_key,$(FINAL_FILES))

$(STAMPS)/gds.key: $(GDS_FILES) FORCE
	$(call update_key,$(GDS_FILES))

$(STAMPS)/views.key: $(VIEW_FILES) FORCE
	$(call update_key,$(VIEW_FILES))

$(SRP)/7_final.odb: $(STAMPS)/final.key
	@mkdir -p $(LOGS)
	$(STAGE) flow/scripts/final.tcl 2>&1 | tee $(LOGS)/7_final.log

$(SRP)/7_final.gds: $(STAMPS)/gds.key
	RESULTS_DIR=$(abspath $(SRP)) $(PYTHON_EXE) flow/scripts/gds.py 2>&1 | tee $(LOGS)/7_final_gds.log
	$(PYTHON_EXE) flow/scripts/gds_picture.py $(SRP)/7_final.gds $(SRP)/reports/7_final.png

# The abstract, a Liberty model for each corner and the constraints of each
# mode as applied, in build/srp/views
$(SRP)/views/srp.lef: $(STAMPS)/views.key
	FLOW_DESIGN=$(DESIGN) RESULTS_DIR=$(abspath $(SRP)) $(OPENROAD) flow/scripts/views.tcl 2>&1 | tee $(LOGS)/8_views.log

# The abstract and the Liberty models are committed under views/ (the
# speed grade's under views/srp_1120), which the sign-off compares with the
# ones just built. After a full run they are copied there again and
# committed.
VIEWS_COMMITTED := srp.lef srp_SS.lib srp_TT.lib srp_FF.lib

ifeq ($(DESIGN),srp)
VIEWS_DIR := views
else
VIEWS_DIR := views/$(DESIGN)
endif

views-update: $(SRP)/views/srp.lef
	mkdir -p $(VIEWS_DIR)
	cp $(addprefix $(SRP)/views/,$(VIEWS_COMMITTED)) $(VIEWS_DIR)/

# ------------------------------------------------------------------------------
# Hand-off set
# ------------------------------------------------------------------------------

# GDS, abstract, Liberty and SPEF for each corner, netlists, the
# constraints of each mode and the scan chains, with their checksums. The
# kit has one extraction rule set, so the three SPEF files are the same
# extraction.
HANDOFF := $(SRP)/handoff

handoff: $(HANDOFF)/SHA256SUMS

$(HANDOFF)/SHA256SUMS: $(SRP)/views/srp.lef $(SRP)/7_final.gds $(SRP)/4_1_scan_chains.tsv \
                       flow/scripts/handoff_check.tcl
	rm -rf $(HANDOFF)
	mkdir -p $(HANDOFF)
	cp $(SRP)/7_final.gds $(HANDOFF)/srp.gds
	$(PYTHON_EXE) tests/check_gds_layers.py $(HANDOFF)/srp.gds 2>&1 | tee $(LOGS)/9_handoff.log
	cp $(addprefix $(SRP)/views/,$(VIEWS_COMMITTED) srp_func.sdc srp_shift.sdc) $(HANDOFF)/
	cp $(SRP)/7_final.v $(HANDOFF)/srp.v
	cp $(SRP)/7_final_pg.v $(HANDOFF)/srp_pg.v
	for corner in SS TT FF; do cp $(SRP)/7_final.spef $(HANDOFF)/srp_$$corner.spef; done
	cp $(SRP)/4_1_scan_chains.tsv $(HANDOFF)/srp_scan_chains.tsv
	for mode in func shift; do \
	    FLOW_DESIGN=$(DESIGN) HANDOFF_DIR=$(abspath $(HANDOFF)) HANDOFF_MODE=$$mode $(OPENROAD) flow/scripts/handoff_check.tcl || exit 1; \
	done 2>&1 | tee -a $(LOGS)/9_handoff.log
	cd $(HANDOFF) && sha256sum $$(ls | grep -v SHA256SUMS) > SHA256SUMS.new && mv SHA256SUMS.new SHA256SUMS

# The models against flat timing of the routed netlist at SS and FF, and
# the same check on a model with one slowed arc
check-views: $(SRP)/views/srp.lef
	FLOW_DESIGN=$(DESIGN) THREADS=$(THREADS) tests/views/run.sh $(SRP) $(BUILD)/views_check
	FLOW_DESIGN=$(DESIGN) THREADS=$(THREADS) tests/cases/views_planted_arc.sh $(SRP) $(BUILD)/views_planted

# ------------------------------------------------------------------------------
# Sign-off
# ------------------------------------------------------------------------------

# The command runs in full, then every check of the project's own. With
# RECORD=1 the command also writes its figures to runs/signoff.csv. Each
# result is written to build/signoff/own.txt, and the target fails at the
# end if any of them failed, so that one miss hides no other. The command
# exits 0 on SIGNOFF OPEN as well, so its verdict is a line of its own.
OWN       := $(BUILD)/signoff/own.txt
OWN_GRADE := $(BUILD)/signoff/own_grade.txt

# The speed grade's stages run beside those of srp, each at its own pinned
# thread count, and write their log to build/srp_1120/logs/make.log. The
# platform, which both read, is made first.
SRP_1120     := $(BUILD)/srp_1120
THREADS_1120 ?= 6
STAGE_1120   := FLOW_DESIGN=srp_1120 RESULTS_DIR=$(abspath $(SRP_1120)) KIT_DIR=$(abspath $(KIT_DIR)) $(OPENROAD)

.PHONY: layouts speed-grade
speed-grade:
	$(MAKE) --no-print-directory DESIGN=srp_1120 THREADS=$(THREADS_1120) handoff

layouts:
	@[ "$(DESIGN)" = srp ] || { echo "make $@ builds every design: leave DESIGN unset"; exit 2; }
	$(MAKE) --no-print-directory setup
	@mkdir -p $(SRP_1120)/logs
	status=0; \
	$(MAKE) --no-print-directory speed-grade > $(SRP_1120)/logs/make.log 2>&1 & grade=$$!; \
	$(MAKE) --no-print-directory handoff || status=1; \
	wait $$grade || { echo "speed grade: make failed, see $(SRP_1120)/logs/make.log"; status=1; }; \
	exit $$status

# The bump sources of srp are written first. The sign-off and own checks
# of the speed grade then run beside those of srp, at their own thread
# count, with their log in build/signoff/grade.log and their results in
# own_grade.txt.
signoff: layouts
	@mkdir -p $(BUILD)/signoff
	@rm -f $(OWN) $(OWN_GRADE)
	@own() { \
	    local name=$$1; shift; \
	    if "$$@" > $(BUILD)/signoff/$$name.log 2>&1; then result=PASS; else result=FAIL; fi; \
	    tail -3 $(BUILD)/signoff/$$name.log; \
	    printf '%-16s %s\n' "$$name" "$$result" | tee -a $$own_file; \
	}; \
	own_file=$(OWN); \
	own sources     env RESULTS_DIR=$(abspath $(SRP)) $(OPENROAD) flow/scripts/bump_sources.tcl; \
	own_file=$(OWN_GRADE); \
	{ \
	    own grade_sources env FLOW_DESIGN=srp_1120 RESULTS_DIR=$(abspath $(SRP_1120)) $(OPENROAD) flow/scripts/bump_sources.tcl; \
	    own grade_signoff $(SIGNOFF) run signoff/srp_1120.toml -j $(THREADS_1120) $(if $(RECORD),--record) --out $(BUILD)/signoff/srp_1120; \
	    own grade_verdict grep -q '^SIGNOFF PASS' $(BUILD)/signoff/grade_signoff.log; \
	    own grade_scan   env SCAN_DATABASE=7_final.odb tests/scan/run.sh $(SRP_1120) $(BUILD)/signoff/grade_scan; \
	    own grade_floorplan $(MAKE) --no-print-directory DESIGN=srp_1120 check-floorplan; \
	    own grade_gds_layers $(PYTHON_EXE) tests/check_gds_layers.py $(SRP_1120)/7_final.gds; \
	    own grade_round_trip env RESULTS_DIR=$(abspath $(SRP_1120)) $(PYTHON_EXE) tests/check_round_trip.py; \
	    own grade_slvt   env FLOW_DESIGN=srp_1120 ODB=$(SRP_1120)/7_final.odb $(OPENROAD) tests/targets/slvt_share.tcl; \
	    own grade_gating env FLOW_DESIGN=srp_1120 ODB=$(SRP_1120)/7_final.odb $(OPENROAD) tests/targets/gated_flops.tcl; \
	    own grade_utilization env FLOW_DESIGN=srp_1120 ODB=$(SRP_1120)/7_final.odb $(OPENROAD) tests/targets/utilization.tcl; \
	    own grade_idle_power env FLOW_DESIGN=srp_1120 SIGNOFF_CONFIG=signoff/srp_1120.toml ODB=$(SRP_1120)/7_final.odb \
	                         TARGETS_WORK=$(BUILD)/signoff/grade_targets THREADS=$(THREADS_1120) \
	                         tests/targets/idle_power.sh; \
	    own grade_clocks env CLOCK_REPORT_INPUT=7_final.odb $(STAGE_1120) flow/scripts/clock_report.tcl; \
	    own grade_views  env FLOW_DESIGN=srp_1120 THREADS=$(THREADS_1120) tests/views/run.sh $(SRP_1120) $(BUILD)/signoff/grade_views; \
	} > $(BUILD)/signoff/grade.log 2>&1 & grade=$$!; \
	own_file=$(OWN); \
	own signoff     $(SIGNOFF) run signoff/srp.toml -j $(THREADS) $(if $(RECORD),--record) --out $(BUILD)/signoff/srp; \
	own verdict     grep -q '^SIGNOFF PASS' $(BUILD)/signoff/signoff.log; \
	own scan        env SCAN_DATABASE=7_final.odb tests/scan/run.sh $(SRP) $(BUILD)/signoff/scan; \
	own scan_bad    tests/cases/scan_planted.sh $(SRP) $(BUILD)/signoff/scan_planted; \
	own fourstate   tests/fourstate/run.sh; \
	own floorplan   $(MAKE) --no-print-directory check-floorplan; \
	own gds_layers  $(PYTHON_EXE) tests/check_gds_layers.py $(SRP)/7_final.gds; \
	own gds_bad     env RESULTS_DIR=$(abspath $(SRP)) tests/cases/gds_planted_layer.sh; \
	own round_trip  env RESULTS_DIR=$(abspath $(SRP)) $(PYTHON_EXE) tests/check_round_trip.py; \
	own trip_bad    env RESULTS_DIR=$(abspath $(SRP)) PYTHON_EXE=$(PYTHON_EXE) tests/cases/round_trip_planted.sh; \
	own setup       $(MAKE) --no-print-directory check-setup; \
	own slvt        env ODB=$(SRP)/7_final.odb $(OPENROAD) tests/targets/slvt_share.tcl; \
	own gating      env ODB=$(SRP)/7_final.odb $(OPENROAD) tests/targets/gated_flops.tcl; \
	own utilization env ODB=$(SRP)/7_final.odb $(OPENROAD) tests/targets/utilization.tcl; \
	own idle_power  env ODB=$(SRP)/7_final.odb TARGETS_WORK=$(BUILD)/signoff/targets THREADS=$(THREADS) tests/targets/idle_power.sh; \
	own slvt_bad    env ODB=$(SRP)/7_final.odb TARGETS_WORK=$(BUILD)/signoff/targets tests/cases/targets_slvt_planted.sh; \
	own gating_bad  env ODB=$(SRP)/7_final.odb TARGETS_WORK=$(BUILD)/signoff/targets tests/cases/targets_gating_planted.sh; \
	own util_bad    env ODB=$(SRP)/7_final.odb TARGETS_WORK=$(BUILD)/signoff/targets tests/cases/targets_utilization_planted.sh; \
	own idle_bad    env ODB=$(SRP)/7_final.odb TARGETS_WORK=$(BUILD)/signoff/targets THREADS=$(THREADS) tests/cases/targets_idle_power_planted.sh; \
	own clocks      env CLOCK_REPORT_INPUT=7_final.odb $(STAGE) flow/scripts/clock_report.tcl; \
	own views       env THREADS=$(THREADS) tests/views/run.sh $(SRP) $(BUILD)/signoff/views; \
	own views_bad   env THREADS=$(THREADS) tests/cases/views_planted_arc.sh $(SRP) $(BUILD)/signoff/views_planted; \
	wait $$grade; \
	cat $(OWN) $(OWN_GRADE); \
	! grep -q FAIL $(OWN) $(OWN_GRADE)

# ------------------------------------------------------------------------------
# Continuous integration
# ------------------------------------------------------------------------------

# Every step is timed into build/ci/times.txt, and the first failure stops
# the run.
ci:
	@mkdir -p $(CI)
	@rm -f $(CI)/times.txt
	@step() { \
	    local name=$$1; shift; \
	    local start=$$(date +%s); \
	    echo "=== ci: $$name"; \
	    "$$@"; \
	    printf '%-12s %6d s\n' "$$name" $$(( $$(date +%s) - start )) | tee -a $(CI)/times.txt; \
	}; \
	step bench     $(SIGNOFF) run signoff/srp.toml -j $(THREADS) --only lock,design,bench,mutants,coverage --out $(CI)/bench; \
	step grade_bench $(SIGNOFF) run signoff/srp_1120.toml -j $(THREADS) --only lock,design,bench --out $(CI)/grade_bench; \
	step fourstate tests/fourstate/run.sh; \
	step planted   tests/cases/fourstate_planted.sh; \
	step setup     $(MAKE) --no-print-directory setup; \
	step check     $(MAKE) --no-print-directory check-setup; \
	step synth     $(MAKE) --no-print-directory synth; \
	step floorplan $(MAKE) --no-print-directory floorplan; \
	step pdn       $(MAKE) --no-print-directory pdn; \
	step place     $(MAKE) --no-print-directory place; \
	step early     $(SIGNOFF) run signoff/srp.toml -j $(THREADS) --early $(SRP)/4_place.odb --out $(CI)/early; \
	step targets   $(MAKE) --no-print-directory check-floorplan; \
	step scan      $(MAKE) --no-print-directory check-scan; \
	cat $(CI)/times.txt

FORCE:
