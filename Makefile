NUM_CORES ?= 4
BUILD ?= build
SDC_DIR ?= flow/sdc
YOSYS ?= yosys
OPENROAD ?= openroad
PYTHON ?= python3
KLAYOUT ?= klayout

include flow/config.mk

export TMPDIR := /tmp
export QT_QPA_PLATFORM := offscreen
SHELL := /bin/bash
.SHELLFLAGS := -o pipefail -c
.DELETE_ON_ERROR:
.SECONDARY:

.PHONY: help synth floorplan place abstract floorplan-check floorplan-check-selftest flow-checks

help:
	@echo "make synth-LEVEL floorplan-LEVEL scan-LEVEL place-LEVEL stitch-LEVEL cts-LEVEL groute-LEVEL route-LEVEL eco-LEVEL final-LEVEL"
	@echo "make floorplan-check-LEVEL floorplan-check-stitched-LEVEL abstract-PARTITION signoff-run-LEVEL"
	@echo "make synth floorplan place final abstract floorplan-check floorplan-check-selftest flow-checks signoff"
	@echo "make signoff-scripts signoff-scripts-selftest four-state four-state-selftest scan-stitch-selftest workload-variants"
	@echo "levels: $(LEVELS)"

# CONTENT STAMPS
# A stamp is rewritten only when its text changes, so a stage reruns when the
# content of its scripts, sources or settings changes, not when a file is
# touched or checked out again.
stamp = $(shell mkdir -p $(dir $(1)) && (printf '%s\n' '$(2)' | cmp -s - $(1) || printf '%s\n' '$(2)' > $(1)))
sum = $(firstword $(shell cat $(1) /dev/null | sha256sum))
level_sdc = $(SDC_DIR)/common.sdc $(sort $(wildcard $(SDC_DIR)/$(1).*sdc))

SCRIPTS_synth = flow/synth/synth.tcl flow/synth/cell_report.py $(ABC_SCRIPT)
SCRIPTS_floorplan = flow/pnr/floorplan.py flow/pnr/levels.py flow/pnr/pdn.tcl $(if $(filter pavia_tex,$(L)),flow/pnr/pdn_top.tcl)
SCRIPTS_scan = flow/pnr/scan_swap.py $(wildcard flow/pnr/regions_$(L).py)
SCRIPTS_place = flow/pnr/place.tcl flow/pnr/open.tcl $(wildcard flow/pnr/place_$(L).tcl)
SCRIPTS_stitch = flow/pnr/scan_stitch.py
SCRIPTS_cts = flow/pnr/scan_enable.tcl flow/pnr/cts.tcl flow/pnr/open.tcl $(if $(filter pavia_tex,$(L)),flow/pnr/top_clock.tcl flow/pnr/top_scan.tcl) $(if $(CLOCK_SKEW_TARGET_PS_$(L)),flow/pnr/clock_balance.tcl)
SCRIPTS_groute = flow/pnr/scan_enable.tcl flow/pnr/groute.tcl flow/pnr/open.tcl flow/pnr/report.tcl $(wildcard flow/pnr/groute_$(L).tcl)
SCRIPTS_droute = flow/pnr/scan_enable.tcl flow/pnr/droute.tcl flow/pnr/open.tcl $(wildcard flow/pnr/droute_$(L).tcl)
SCRIPTS_eco = flow/pnr/scan_enable.tcl flow/pnr/eco.tcl flow/pnr/open.tcl flow/pnr/pdn.tcl $(if $(filter pavia_tex,$(L)),flow/pnr/pdn_top.tcl) $(if $(filter $(L),$(ECO_INCREMENTAL_LEVELS)),flow/pnr/eco_incremental.tcl eco/route_changed.py eco/route_check.tcl)
SCRIPTS_touch = flow/pnr/scan_enable.tcl flow/pnr/touch_extract.tcl flow/pnr/touch.tcl flow/pnr/open.tcl
SCRIPTS_final = flow/pnr/scan_enable.tcl flow/pnr/final.tcl flow/pnr/open.tcl
SCRIPTS_report = flow/pnr/report_stage.tcl flow/pnr/report.tcl flow/pnr/open.tcl
SCRIPTS_gds = $(FLOW_HOME)/util/def2stream.py $(FLOW_HOME)/util/generate_klayout_tech.py
SCRIPTS_abstract = flow/pnr/abstract.tcl

$(foreach L,$(LEVELS),$(call stamp,$(BUILD)/$(L)/stamps/rtl,$(call sum,$(SRC_$(L)))))
$(foreach L,$(LEVELS),$(call stamp,$(BUILD)/$(L)/stamps/synth,$(SYNTH_SETTINGS) $(call sum,$(SCRIPTS_synth))))
$(foreach L,$(LEVELS),$(call stamp,$(BUILD)/$(L)/stamps/floorplan,$(call FLOORPLAN_SETTINGS,$(L)) $(call sum,$(SCRIPTS_floorplan) $(filter-out $(BUILD)/%,$(MACRO_LEFS_$(L))))))
$(foreach L,$(LEVELS),$(call stamp,$(BUILD)/$(L)/stamps/scan,$(SCAN_FLOP) $(call sum,$(SCRIPTS_scan))))
$(foreach L,$(LEVELS),$(call stamp,$(BUILD)/$(L)/stamps/place,$(strip $(PLACE_SETTINGS) $(call sum,$(call level_sdc,$(L)) $(SCRIPTS_place)) $(if $(filter 0,$(PLACE_DRIVEN_$(L))),wire-length $(WIRE_PLACE_OVERFLOW) $(WIRE_PLACE_DISPLACEMENT_UM)))))
$(foreach L,$(LEVELS),$(call stamp,$(BUILD)/$(L)/stamps/stitch,$(call sum,$(SCRIPTS_stitch))))
$(foreach L,$(LEVELS),$(call stamp,$(BUILD)/$(L)/stamps/cts,$(CTS_SETTINGS) $(call sum,$(SCRIPTS_cts))))
$(foreach L,$(LEVELS),$(call stamp,$(BUILD)/$(L)/stamps/groute,$(ROUTE_SETTINGS) $(call sum,$(SCRIPTS_groute))))
$(foreach L,$(LEVELS),$(call stamp,$(BUILD)/$(L)/stamps/droute,$(ROUTE_SETTINGS) $(call sum,$(SCRIPTS_droute))))
$(foreach L,$(ECO_LEVELS),$(call stamp,$(BUILD)/$(L)/stamps/eco,$(ECO_SETTINGS) $(call sum,$(SCRIPTS_eco))))
$(foreach L,$(ECO_LEVELS),$(call stamp,$(BUILD)/$(L)/stamps/touch,$(TOUCH_SETTINGS) $(call sum,$(SCRIPTS_touch))))
$(foreach L,$(LEVELS),$(call stamp,$(BUILD)/$(L)/stamps/final,$(FINAL_SETTINGS) $(call sum,$(SCRIPTS_final))))
$(foreach L,$(LEVELS),$(call stamp,$(BUILD)/$(L)/stamps/report,$(call sum,$(SCRIPTS_report))))
$(foreach L,$(LEVELS),$(call stamp,$(BUILD)/$(L)/stamps/gds,$(GDS_ALLOW_EMPTY) $(call sum,$(SCRIPTS_gds))))
$(foreach L,$(LEVELS),$(call stamp,$(BUILD)/$(L)/stamps/abstract,$(call sum,$(SCRIPTS_abstract) $(call level_sdc,$(L)))))

# LEVEL SETTINGS
define level_env
LEVEL=$(1) \
OUT_DIR=$(BUILD)/$(1) \
SOURCES="$(SRC_$(1))" \
BLACKBOXES="$(BLACKBOX_$(1))" \
TECH_LEF=$(TECH_LEF) \
SC_LEFS="$(SC_LEFS)" \
MACRO_LEFS="$(MACRO_LEFS_$(1))" \
SRAMS="$(MACROS_$(1))" \
SS_LIBS="$(SS_LIBS)" \
FF_LIBS="$(FF_LIBS)" \
TT_LIBS="$(TT_LIBS)" \
SYNTH_LIBS="$(SYNTH_LIBS)" \
DFF_LIB=$(DFF_LIB) \
MACRO_SS_LIBS="$(MACRO_SS_LIBS_$(1))" \
MACRO_FF_LIBS="$(MACRO_FF_LIBS_$(1))" \
MACRO_SYNTH_LIBS="$(MACRO_SS_LIBS_tex_desc) $(MACRO_SS_LIBS_tex_slice)" \
DONT_USE="$(DONT_USE)" \
ABC_SCRIPT=$(ABC_SCRIPT) \
ABC_LOAD_FF=$(ABC_LOAD_FF) \
CLOCK_PERIOD_PS=$(CLOCK_PERIOD_PS) \
DRIVER_CELL=$(DRIVER_CELL) \
TIE_LO="$(TIE_LO)" \
TIE_HI="$(TIE_HI)" \
SET_RC=$(SET_RC) \
MAKE_TRACKS=$(MAKE_TRACKS) \
PDN_TCL=flow/pnr/pdn.tcl \
SITE=$(SITE) \
SDC=$(SDC_DIR)/$(1).func.sdc \
TAP_CELL=$(TAP_CELL) \
SCAN_FLOP=$(SCAN_FLOP) \
UTIL=$(UTIL_$(1)) \
GROWTH=$(GROWTH_$(1)) \
ASPECT=$(ASPECT_$(1)) \
CHANNEL_UM=$(CHANNEL_UM) \
SPINE_UM=$(SPINE_UM) \
MACRO_HALO_UM=$(MACRO_HALO_UM) \
MACRO_PIN_BAND_UM=$(MACRO_PIN_BAND_UM) \
TAP_DISTANCE_UM=$(TAP_DISTANCE_UM) \
ROUTING_LAYERS=$(ROUTING_LAYERS_$(1)) \
SIGNAL_MIN_LAYER=$(SIGNAL_MIN_LAYER) \
CLOCK_MIN_LAYER=$(CLOCK_MIN_LAYER) \
PLACE_DENSITY=$(or $(PLACE_DENSITY_$(1)),$(PLACE_DENSITY)) \
PLACE_PAD=$(PLACE_PAD) \
PLACE_REPAIR_TIMING=$(PLACE_REPAIR_TIMING) \
PLACE_DRIVEN=$(PLACE_DRIVEN_$(1)) \
WIRE_PLACE_OVERFLOW=$(WIRE_PLACE_OVERFLOW) \
WIRE_PLACE_DISPLACEMENT_UM="$(WIRE_PLACE_DISPLACEMENT_UM)" \
SETUP_MARGIN_PS=$(SETUP_MARGIN_PS) \
SLACK_TARGET_PS=$(SLACK_TARGET_PS) \
PLACED_UTIL_MAX=$(PLACED_UTIL_MAX) \
SLVT_MAX_PCT=$(SLVT_MAX_PCT) \
CTS_BUFFER_SIZES="$(CTS_BUFFER_SIZES)" \
CLOCK_BUFFER_DISTANCE_UM=$(or $(CLOCK_BUFFER_DISTANCE_UM_$(1)),0) \
CLOCK_WIRE_MAX_UM=$(or $(CLOCK_WIRE_MAX_UM_$(1)),0) \
CLOCK_SKEW_TARGET_PS=$(or $(CLOCK_SKEW_TARGET_PS_$(1)),0) \
SRAM_CLOCK_BUFFER=$(or $(SRAM_CLOCK_BUFFER_$(1)),$(SRAM_CLOCK_BUFFER)) \
CLOCK_REPEATER_UM=$(CLOCK_REPEATER_UM) \
CLOCK_VT=$(PRIMARY_TAG) \
HOLD_MARGIN_PS=$(HOLD_MARGIN_PS) \
HOLD_BUFFER_PERCENT=$(or $(HOLD_BUFFER_PERCENT_$(1)),$(HOLD_BUFFER_PERCENT)) \
HOLD_CELLS="$(HOLD_CELLS)" \
GRT_ADJUSTMENT="$(or $(GRT_ADJUSTMENT_$(1)),$(GRT_ADJUSTMENT))" \
GROUTE_SETUP_REPAIR=$(or $(GROUTE_SETUP_REPAIR_$(1)),$(GROUTE_SETUP_REPAIR)) \
GROUTE_HOLD_REPAIR=$(or $(GROUTE_HOLD_REPAIR_$(1)),$(GROUTE_HOLD_REPAIR)) \
FILL_CELLS="$(FILL_CELLS)" \
TOUCH_INPUT=6_eco \
TOUCH_SETUP_MARGIN_PS=$(TOUCH_SETUP_MARGIN_PS) \
TOUCH_HOLD_MARGIN_PS=$(TOUCH_HOLD_MARGIN_PS) \
FINAL_INPUT=$(call final_input,$(1)) \
FILL_VTS="$(VT_TAGS)" \
RCX_RULES=$(RCX_RULES)
endef

# Runs a tool on a level with its settings: level, stage, command.
run = @echo "$(2) $(1)"; mkdir -p $(BUILD)/$(1)/logs $(BUILD)/$(1)/reports; \
	$(call level_env,$(1)) $(3) > $(BUILD)/$(1)/logs/$(2).log 2>&1 || (tail -20 $(BUILD)/$(1)/logs/$(2).log; exit 1)

OPENROAD_TCL = $(OPENROAD) -threads $(NUM_CORES) -exit -no_init
OPENROAD_PY = $(OPENROAD) -threads $(NUM_CORES) -exit -no_init -python

# The changed nets of an incremental ECO stage are routed in the B0 stage's
# route rounds, each a fresh session, in the folder eco_route, until a round
# leaves no violation or the last round has run. The last round's database
# becomes the stage's.
eco_route_env = $(call level_env,$(1)) OUT_DIR=$(BUILD)/$(1)/eco_route B0_THREADS=$(NUM_CORES) \
  B0_ROUTE_ITERATIONS=$(ECO_ROUTE_ITERATIONS)
define eco_route_rounds
	@rm -f $(BUILD)/$(1)/eco_route/reports/b0_route_drc_*.rpt $(BUILD)/$(1)/eco_route/6_b0_route.odb
	@for round in $$$$(seq 1 $(ECO_ROUTE_ROUNDS)); do \
	  if [ $$$$round -gt 1 ] && [ ! -s $(BUILD)/$(1)/eco_route/reports/b0_route_drc_$$$$((round - 1)).rpt ]; then break; fi; \
	  echo "6_eco route round $$$$round $(1)"; \
	  $(call eco_route_env,$(1)) B0_ROUTE_ROUND=$$$$round $(OPENROAD_PY) eco/route_changed.py \
	    > $(BUILD)/$(1)/logs/6_eco_route_$$$$round.log 2>&1 || { tail -20 $(BUILD)/$(1)/logs/6_eco_route_$$$$round.log; exit 1; }; \
	  $(call eco_route_env,$(1)) B0_ROUTE_ROUND=$$$$round $(OPENROAD_TCL) eco/route_check.tcl \
	    >> $(BUILD)/$(1)/logs/6_eco_route_$$$$round.log 2>&1 || { tail -20 $(BUILD)/$(1)/logs/6_eco_route_$$$$round.log; exit 1; }; \
	  grep "^b0:" $(BUILD)/$(1)/logs/6_eco_route_$$$$round.log; \
	done; \
	if [ -s $(BUILD)/$(1)/eco_route/reports/b0_route_drc_$(ECO_ROUTE_ROUNDS).rpt ]; then \
	  echo "eco: violations left after round $(ECO_ROUTE_ROUNDS), see eco_route/reports/b0_route_drc_$(ECO_ROUTE_ROUNDS).rpt"; fi
	@cp $(BUILD)/$(1)/eco_route/6_b0_route.odb $(BUILD)/$(1)/6_eco.odb
endef

# STAGES
# Every stage reads the database of the one before it and writes its own, so a
# run restarts from the stage whose inputs changed.
define level_rules
$(BUILD)/$(1)/1_synth.v: $(BUILD)/$(1)/stamps/rtl $(BUILD)/$(1)/stamps/synth
	$(call run,$(1),1_synth,$(YOSYS) -c flow/synth/synth.tcl)
	@$(PYTHON) flow/synth/cell_report.py $$@ $(BUILD)/$(1)/reports/synth_stat.txt $(BUILD)/$(1)/reports/synth_cells.json $(SLVT_MAX_PCT)

$(BUILD)/$(1)/2_floorplan.odb: $(BUILD)/$(1)/1_synth.v $(BUILD)/$(1)/stamps/floorplan
	$(call run,$(1),2_floorplan,$(OPENROAD_PY) flow/pnr/floorplan.py)
	@grep "^floorplan" $(BUILD)/$(1)/logs/2_floorplan.log

$(BUILD)/$(1)/3_scan.odb: $(BUILD)/$(1)/2_floorplan.odb $(BUILD)/$(1)/stamps/scan
	$(call run,$(1),3_scan,$(OPENROAD_PY) flow/pnr/scan_swap.py)
	@grep "^scan swap" $(BUILD)/$(1)/logs/3_scan.log
	$(if $(wildcard flow/pnr/regions_$(1).py),$(call run,$(1),3_regions,$(OPENROAD_PY) flow/pnr/regions_$(1).py))

$(BUILD)/$(1)/4_place.odb: $(BUILD)/$(1)/3_scan.odb $(BUILD)/$(1)/stamps/place
	$(call run,$(1),4_place,$(OPENROAD_TCL) $(or $(wildcard flow/pnr/place_$(1).tcl),flow/pnr/place.tcl))

$(BUILD)/$(1)/4_stitch.odb: $(BUILD)/$(1)/4_place.odb $(BUILD)/$(1)/stamps/stitch
	$(call run,$(1),4_stitch,$(OPENROAD_PY) flow/pnr/scan_stitch.py)

$(BUILD)/$(1)/5_cts.odb: $(BUILD)/$(1)/4_stitch.odb $(BUILD)/$(1)/stamps/cts
	$(call run,$(1),5_cts,$(OPENROAD_TCL) flow/pnr/cts.tcl)

$(BUILD)/$(1)/6_groute.odb: $(BUILD)/$(1)/5_cts.odb $(BUILD)/$(1)/stamps/groute
	$(call run,$(1),6_groute,$(OPENROAD_TCL) $(or $(wildcard flow/pnr/groute_$(1).tcl),flow/pnr/groute.tcl))
	@cat $(BUILD)/$(1)/reports/6_groute.txt

$(BUILD)/$(1)/6_route.odb: $(BUILD)/$(1)/6_groute.odb $(BUILD)/$(1)/stamps/droute
	$(call run,$(1),6_route,$(OPENROAD_TCL) $(or $(wildcard flow/pnr/droute_$(1).tcl),flow/pnr/droute.tcl))

$(BUILD)/$(1)/6_eco.odb: $(BUILD)/$(1)/6_route.odb $(BUILD)/$(1)/stamps/eco
	$(call run,$(1),6_eco,$(OPENROAD_TCL) $(if $(filter $(1),$(ECO_INCREMENTAL_LEVELS)),flow/pnr/eco_incremental.tcl,flow/pnr/eco.tcl))
	$(if $(filter $(1),$(ECO_INCREMENTAL_LEVELS)),$(call eco_route_rounds,$(1)))

$(BUILD)/$(1)/6_touch.odb: $(BUILD)/$(1)/6_eco.odb $(BUILD)/$(1)/stamps/touch
	$(call run,$(1),6_touch_extract,$(OPENROAD_TCL) flow/pnr/touch_extract.tcl)
	$(call run,$(1),6_touch,$(OPENROAD_TCL) flow/pnr/touch.tcl)
	@cat $(BUILD)/$(1)/reports/6_touch_changes.txt

$(BUILD)/$(1)/6_final.odb $(BUILD)/$(1)/6_final.def $(BUILD)/$(1)/6_final.v &: $(BUILD)/$(1)/$(call final_input,$(1)).odb $(BUILD)/$(1)/stamps/final
	$(call run,$(1),6_final,$(OPENROAD_TCL) flow/pnr/final.tcl)

# One report a stage, from the saved database; routed stages are extracted.
$(BUILD)/$(1)/reports/%.txt: $(BUILD)/$(1)/%.odb $(BUILD)/$(1)/stamps/report
	$(call run,$(1),$$*_report,STAGE=$$* $(OPENROAD_TCL) flow/pnr/report_stage.tcl)
	@cat $$@

# GDS
$(BUILD)/$(1)/klayout.lyt: $(BUILD)/$(1)/stamps/gds
	@$(PYTHON) $(FLOW_HOME)/util/generate_klayout_tech.py --template $(PLATFORM_DIR)/KLayout/asap7.lyt \
	  --output $$@ --lef-files $(TECH_LEF) $(SC_LEFS) $(MACRO_LEFS_$(1)) --reference-dir $(BUILD)/$(1)

$(BUILD)/$(1)/6_final.gds: $(BUILD)/$(1)/6_final.def $(BUILD)/$(1)/klayout.lyt $(GDS_PARTITIONS_$(1))
	$(call run,$(1),6_gds,GDS_ALLOW_EMPTY='$(GDS_ALLOW_EMPTY)' $(KLAYOUT) -zz -rd design_name=$(1) \
	  -rd in_def=$(BUILD)/$(1)/6_final.def -rd in_files="$(GDS_FILES) $(GDS_PARTITIONS_$(1))" \
	  -rd seal_file= -rd out_file=$$@ -rd tech_file=$(BUILD)/$(1)/klayout.lyt -rd layer_map= \
	  -r $(FLOW_HOME)/util/def2stream.py)

synth-$(1): $(BUILD)/$(1)/1_synth.v
floorplan-$(1): $(BUILD)/$(1)/2_floorplan.odb
scan-$(1): $(BUILD)/$(1)/3_scan.odb
place-$(1): $(BUILD)/$(1)/reports/4_place.txt
stitch-$(1): $(BUILD)/$(1)/4_stitch.odb
cts-$(1): $(BUILD)/$(1)/reports/5_cts.txt
groute-$(1): $(BUILD)/$(1)/6_groute.odb
route-$(1): $(BUILD)/$(1)/reports/6_route.txt
eco-$(1): $(BUILD)/$(1)/reports/6_eco.txt
touch-$(1): $(BUILD)/$(1)/6_touch.odb
final-$(1): $(BUILD)/$(1)/reports/6_final.txt $(BUILD)/$(1)/6_final.gds
.PHONY: synth-$(1) floorplan-$(1) scan-$(1) place-$(1) stitch-$(1) cts-$(1) groute-$(1) route-$(1) eco-$(1) touch-$(1) final-$(1)
endef

# The top is floorplanned around the partitions' abstracts and merges their
# GDS. The list is set ahead of the stage rules, which expand it.
GDS_PARTITIONS_pavia_tex = $(foreach P,$(PARTITIONS),$(BUILD)/$(P)/6_final.gds)

$(foreach L,$(LEVELS),$(eval $(call level_rules,$(L))))

$(BUILD)/pavia_tex/2_floorplan.odb: $(foreach P,$(PARTITIONS),$(BUILD)/$(P)/$(P).lef)
$(BUILD)/pavia_tex/4_place.odb: $(foreach P,$(PARTITIONS),$(BUILD)/$(P)/$(P).ss.lib $(BUILD)/$(P)/$(P).ff.lib)

synth: $(foreach L,$(LEVELS),synth-$(L))
floorplan: $(foreach L,$(LEVELS),floorplan-$(L))
place: $(foreach L,$(LEVELS),place-$(L))
final: $(foreach L,$(LEVELS),final-$(L))

# ABSTRACTS
# The hand-off views come from the final database and its extracted
# parasitics. The timing models are written from a copy of the constraints
# without set_driving_cell, one corner a session, since with several loaded
# the fast model takes the slow clock-to-output.
define abstract_rules
$(BUILD)/$(1)/model_sdc/$(1).func.sdc: $(BUILD)/$(1)/stamps/abstract
	@mkdir -p $$(@D)
	@for file in $(call level_sdc,$(1)); do grep -v set_driving_cell $$$$file > $$(@D)/$$$$(basename $$$$file); done

$(BUILD)/$(1)/$(1).lef $(BUILD)/$(1)/$(1).ss.lib &: $(BUILD)/$(1)/reports/6_final.txt $(BUILD)/$(1)/model_sdc/$(1).func.sdc
	$(call run,$(1),7_abstract_ss,CORNER=ss MODEL_SDC=$(BUILD)/$(1)/model_sdc/$(1).func.sdc $(OPENROAD_TCL) flow/pnr/abstract.tcl)

$(BUILD)/$(1)/$(1).tt.lib: $(BUILD)/$(1)/reports/6_final.txt $(BUILD)/$(1)/model_sdc/$(1).func.sdc
	$(call run,$(1),7_abstract_tt,CORNER=tt MODEL_SDC=$(BUILD)/$(1)/model_sdc/$(1).func.sdc $(OPENROAD_TCL) flow/pnr/abstract.tcl)

$(BUILD)/$(1)/$(1).ff.lib: $(BUILD)/$(1)/reports/6_final.txt $(BUILD)/$(1)/model_sdc/$(1).func.sdc
	$(call run,$(1),7_abstract_ff,CORNER=ff MODEL_SDC=$(BUILD)/$(1)/model_sdc/$(1).func.sdc $(OPENROAD_TCL) flow/pnr/abstract.tcl)

abstract-$(1): $(BUILD)/$(1)/$(1).lef $(BUILD)/$(1)/$(1).ss.lib $(BUILD)/$(1)/$(1).tt.lib $(BUILD)/$(1)/$(1).ff.lib
.PHONY: abstract-$(1)
endef

$(foreach P,$(PARTITIONS),$(eval $(call abstract_rules,$(P))))

abstract: $(foreach P,$(PARTITIONS),abstract-$(P))

# CHECKS
CHECK = $(OPENROAD_PY) flow/check/floorplan_check.py

# Drops the tool's banner; pipefail keeps the check's status.
quiet = 2>&1 | grep -vE '^(OpenROAD |Features included|This program is|Components of|swig/python detected|\[INFO ORD-0030\]|\[WARNING ORD-0039\])'

define check_rule
floorplan-check-$(1): $(BUILD)/$(1)/reports/4_place.txt
	@$(call level_env,$(1)) $(CHECK) --level $(1) --scanned --db $(BUILD)/$(1)/4_place.odb \
	  --log $(BUILD)/$(1)/logs/4_place.log --report $(BUILD)/$(1)/reports/4_place.json $(quiet)
.PHONY: floorplan-check-$(1)
endef

$(foreach L,$(LEVELS),$(eval $(call check_rule,$(L))))

floorplan-check: $(foreach L,$(LEVELS),floorplan-check-$(L))

# The check must pass the tex_desc floorplan and fail on a copy of it with one
# SRAM turned to R0, its pins facing the west edge. It must also fail on the
# placed tex_slice held to a utilization target of 0.60, for which its outline
# is oversized.
floorplan-check-selftest: $(BUILD)/tex_desc/2_floorplan.odb $(BUILD)/tex_slice/4_place.odb
	@$(call level_env,tex_desc) $(CHECK) --level tex_desc --db $< $(quiet)
	@$(OPENROAD_PY) flow/check/turn_macro.py $< $(BUILD)/tex_desc/turned_macro.odb > /dev/null 2>&1
	@$(call level_env,tex_desc) $(CHECK) --level tex_desc --db $(BUILD)/tex_desc/turned_macro.odb \
	  > $(BUILD)/tex_desc/reports/selftest_turned.txt 2>&1; \
	grep -E "^(PASS|FAIL)" $(BUILD)/tex_desc/reports/selftest_turned.txt; \
	grep -q "must face east" $(BUILD)/tex_desc/reports/selftest_turned.txt && \
	grep -q "^FAIL tex_desc:" $(BUILD)/tex_desc/reports/selftest_turned.txt
	@echo "selftest: the check failed on the turned macro, as it must"
	@$(call level_env,tex_slice) UTIL=0.60 $(CHECK) --level tex_slice --scanned --db $(BUILD)/tex_slice/4_place.odb \
	  > $(BUILD)/tex_slice/reports/selftest_oversized.txt 2>&1; \
	grep -E "^(PASS|FAIL)" $(BUILD)/tex_slice/reports/selftest_oversized.txt; \
	grep -q "the outline is oversized" $(BUILD)/tex_slice/reports/selftest_oversized.txt && \
	grep -q "^FAIL tex_slice:" $(BUILD)/tex_slice/reports/selftest_oversized.txt
	@echo "selftest: the check failed on the oversized outline, as it must"

# FLOW CHECKS
# Every level's placed and stitched databases are held to the floorplan and
# chain rules. A level that fails does not stop the others.
flow-checks: $(foreach L,$(LEVELS),$(BUILD)/$(L)/reports/4_place.txt $(BUILD)/$(L)/4_stitch.odb)
	@status=0; \
	for level in $(LEVELS); do \
	  $(MAKE) --no-print-directory floorplan-check-$$level floorplan-check-stitched-$$level || status=1; \
	done; \
	exit $$status

# SIGN-OFF
# Every level is built to GDS and judged by the sign-off command, the
# partitions first, since the top's check of its levels reads their runs.
# The project's own scripts then cover what the command does not measure.
SIGNOFF ?= signoff
include flow/signoff/signoff.mk
include flow/signoff/four_state.mk
include flow/pnr/scan.mk
# WORKLOAD VARIANTS
# The bench's two-view workload with one or two parameters changed
# (tests/workload_variants.py), run on the RTL with Verilator. It prints the
# quads a cycle of each variant for the interface note, section Performance,
# and fails only when a run fails its own checks or prints no figure.
VARIANTS_DIR = $(BUILD)/workload_variants
VARIANT_CELLS = $(FLOW_HOME)/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v
VARIANT_SRC = $(SRC_pavia_tex) $(sort $(wildcard models/*.sv)) tb/pavia_tb_pkg.sv tb/pavia_tb.sv

.PHONY: workload-variants
workload-variants:
	@rm -rf $(VARIANTS_DIR) && mkdir -p $(VARIANTS_DIR)/tests/cases
	$(PYTHON) tests/workload_variants.py --out $(VARIANTS_DIR)/tests/cases
	verilator --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT -Wno-MODDUP \
	  -Wno-TIMESCALEMOD -Wno-ZERODLY -DFUNCTIONAL --Mdir $(VARIANTS_DIR)/obj --cc --main --exe \
	  --top-module pavia_tb -o bench -Itb -Irtl/common $(VARIANT_CELLS) $(VARIANT_SRC) > $(VARIANTS_DIR)/compile.log 2>&1
	$(MAKE) -s -C $(VARIANTS_DIR)/obj -f Vpavia_tb.mk -j $(NUM_CORES) OPT_FAST=-O1 OPT_GLOBAL=-O1 > $(VARIANTS_DIR)/build.log 2>&1
	@status=0; \
	printf '%-20s %-16s %-8s %s\n' variant quads/cycle cycles change; \
	$(PYTHON) tests/workload_variants.py --out $(VARIANTS_DIR)/tests/cases --list > $(VARIANTS_DIR)/list.txt; \
	while IFS="$$(printf '\t')" read -r name change; do \
	  (cd $(VARIANTS_DIR) && timeout 600 obj/bench +verilator+seed+1 +case=$$name +period_ns=0.943 > $$name.log 2>&1); \
	  rate=$$(sed -n 's/^FIGURE quads_per_cycle //p' $(VARIANTS_DIR)/$$name.log); \
	  cycles=$$(sed -n 's/^FIGURE cycles //p' $(VARIANTS_DIR)/$$name.log); \
	  if ! grep -q '^BENCH PASS' $(VARIANTS_DIR)/$$name.log || [ -z "$$rate" ]; then \
	    rate=FAILED; status=1; \
	  fi; \
	  printf '%-20s %-16s %-8s %s\n' $$name $$rate "$$cycles" "$$change"; \
	done < $(VARIANTS_DIR)/list.txt; \
	exit $$status

-include eco/eco.mk
-include flow/views.mk

define signoff_run_rule
signoff-run-$(1): final-$(1) $(if $(filter pavia_tex,$(1)),$(foreach P,$(PARTITIONS),signoff-run-$(P)))
	$(SIGNOFF) run signoff/$(1).toml
.PHONY: signoff-run-$(1)
endef
$(foreach L,$(LEVELS),$(eval $(call signoff_run_rule,$(L))))

.PHONY: signoff
signoff: final abstract
	@status=0; \
	for level in $(LEVELS); do $(SIGNOFF) run signoff/$$level.toml || status=1; done; \
	$(MAKE) --no-print-directory signoff-scripts || status=1; \
	$(MAKE) --no-print-directory flow-checks || status=1; \
	$(MAKE) --no-print-directory four-state || status=1; \
	$(MAKE) --no-print-directory signoff-b0 || status=1; \
	exit $$status
