NUM_CORES ?= 4
BUILD ?= build
SDC_DIR ?= flow/sdc
YOSYS ?= yosys
OPENROAD ?= openroad
PYTHON ?= python3

include flow/config.mk

export TMPDIR := /tmp
export QT_QPA_PLATFORM := offscreen
SHELL := /bin/bash
.SHELLFLAGS := -o pipefail -c
.DELETE_ON_ERROR:
.SECONDARY:

.PHONY: help synth floorplan place abstract floorplan-check floorplan-check-selftest ci-flow

help:
	@echo "make synth-LEVEL floorplan-LEVEL scan-LEVEL place-LEVEL floorplan-check-LEVEL"
	@echo "make abstract-PARTITION"
	@echo "make synth floorplan place abstract floorplan-check floorplan-check-selftest ci-flow"
	@echo "levels: $(LEVELS)"

# CONTENT STAMPS
# A stamp is rewritten only when its text changes, so a stage reruns when the
# content of its sources or its settings change, not when a file is touched.
stamp = $(shell mkdir -p $(dir $(1)) && (printf '%s\n' '$(2)' | cmp -s - $(1) || printf '%s\n' '$(2)' > $(1)))
sum = $(firstword $(shell cat $(1) /dev/null | sha256sum))

$(foreach L,$(LEVELS),$(call stamp,$(BUILD)/$(L)/stamps/rtl,$(call sum,$(SRC_$(L)))))
$(foreach L,$(LEVELS),$(call stamp,$(BUILD)/$(L)/stamps/synth,$(SYNTH_SETTINGS)))
$(foreach L,$(LEVELS),$(call stamp,$(BUILD)/$(L)/stamps/floorplan,$(call FLOORPLAN_SETTINGS,$(L))))
$(foreach L,$(LEVELS),$(call stamp,$(BUILD)/$(L)/stamps/place,$(strip $(PLACE_SETTINGS) $(call sum,$(sort $(wildcard $(SDC_DIR)/*.sdc))) $(if $(filter 0,$(PLACE_DRIVEN_$(L))),wire-length $(WIRE_PLACE_OVERFLOW) $(WIRE_PLACE_DISPLACEMENT_UM)))))

# LEVEL SETTINGS
define level_env
LEVEL=$(1) \
OUT_DIR=$(BUILD)/$(1) \
SOURCES="$(SRC_$(1))" \
BLACKBOXES="$(BLACKBOX_$(1))" \
TECH_LEF=$(TECH_LEF) \
SC_LEFS="$(SC_LEFS)" \
MACRO_LEFS="$(MACRO_LEFS_$(1))" \
SS_LIBS="$(SS_LIBS)" \
FF_LIBS="$(FF_LIBS)" \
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
PLACE_DENSITY=$(PLACE_DENSITY) \
PLACE_PAD=$(PLACE_PAD) \
PLACE_REPAIR_TIMING=$(PLACE_REPAIR_TIMING) \
PLACE_DRIVEN=$(PLACE_DRIVEN_$(1)) \
WIRE_PLACE_OVERFLOW=$(WIRE_PLACE_OVERFLOW) \
WIRE_PLACE_DISPLACEMENT_UM="$(WIRE_PLACE_DISPLACEMENT_UM)" \
SETUP_MARGIN_PS=$(SETUP_MARGIN_PS) \
SLACK_TARGET_PS=$(SLACK_TARGET_PS) \
PLACED_UTIL_MAX=$(PLACED_UTIL_MAX) \
SLVT_MAX_PCT=$(SLVT_MAX_PCT)
endef

# Runs a tool on a level with its settings: level, stage, command.
run = @echo "$(2) $(1)"; mkdir -p $(BUILD)/$(1)/logs $(BUILD)/$(1)/reports; \
	$(call level_env,$(1)) $(3) > $(BUILD)/$(1)/logs/$(2).log 2>&1 || (tail -20 $(BUILD)/$(1)/logs/$(2).log; exit 1)

OPENROAD_TCL = $(OPENROAD) -threads $(NUM_CORES) -exit -no_init
OPENROAD_PY = $(OPENROAD) -threads $(NUM_CORES) -exit -no_init -python

# STAGES
define level_rules
$(BUILD)/$(1)/1_synth.v: $(BUILD)/$(1)/stamps/rtl $(BUILD)/$(1)/stamps/synth flow/synth/synth.tcl flow/synth/cell_report.py $(ABC_SCRIPT)
	$(call run,$(1),1_synth,$(YOSYS) -c flow/synth/synth.tcl)
	@$(PYTHON) flow/synth/cell_report.py $$@ $(BUILD)/$(1)/reports/synth_stat.txt $(BUILD)/$(1)/reports/synth_cells.json $(SLVT_MAX_PCT)

$(BUILD)/$(1)/2_floorplan.odb: $(BUILD)/$(1)/1_synth.v $(BUILD)/$(1)/stamps/floorplan flow/pnr/floorplan.py flow/pnr/levels.py flow/pnr/pdn.tcl $(MACRO_LEFS_$(1))
	$(call run,$(1),2_floorplan,$(OPENROAD_PY) flow/pnr/floorplan.py)
	@grep "^floorplan" $(BUILD)/$(1)/logs/2_floorplan.log

$(BUILD)/$(1)/3_scan.odb: $(BUILD)/$(1)/2_floorplan.odb flow/pnr/scan_swap.py
	$(call run,$(1),3_scan,$(OPENROAD_PY) flow/pnr/scan_swap.py)
	@grep "^scan swap" $(BUILD)/$(1)/logs/3_scan.log

$(BUILD)/$(1)/4_place.odb: $(BUILD)/$(1)/3_scan.odb $(BUILD)/$(1)/stamps/place flow/pnr/place.tcl flow/pnr/open.tcl
	$(call run,$(1),4_place,$(OPENROAD_TCL) flow/pnr/place.tcl)

$(BUILD)/$(1)/reports/4_place.txt: $(BUILD)/$(1)/4_place.odb flow/pnr/report_place.tcl flow/pnr/report.tcl flow/pnr/open.tcl
	$(call run,$(1),4_report,$(OPENROAD_TCL) flow/pnr/report_place.tcl)
	@cat $$@

synth-$(1): $(BUILD)/$(1)/1_synth.v
floorplan-$(1): $(BUILD)/$(1)/2_floorplan.odb
scan-$(1): $(BUILD)/$(1)/3_scan.odb
place-$(1): $(BUILD)/$(1)/reports/4_place.txt
.PHONY: synth-$(1) floorplan-$(1) scan-$(1) place-$(1)
endef

$(foreach L,$(LEVELS),$(eval $(call level_rules,$(L))))

# The top is floorplanned around the partitions' abstracts.
$(BUILD)/pavia_tex/2_floorplan.odb: $(foreach P,$(PARTITIONS),$(BUILD)/$(P)/$(P).lef)
$(BUILD)/pavia_tex/4_place.odb: $(foreach P,$(PARTITIONS),$(BUILD)/$(P)/$(P).ss.lib $(BUILD)/$(P)/$(P).ff.lib)

synth: $(foreach L,$(LEVELS),synth-$(L))
floorplan: $(foreach L,$(LEVELS),floorplan-$(L))
place: $(foreach L,$(LEVELS),place-$(L))

# ABSTRACTS
# The timing models are written from a copy of the constraints without
# set_driving_cell, one corner a session.
define abstract_rules
$(BUILD)/$(1)/model_sdc/$(1).func.sdc: $(wildcard $(SDC_DIR)/*.sdc)
	@mkdir -p $$(@D)
	@for file in $(SDC_DIR)/*.sdc; do grep -v set_driving_cell $$$$file > $$(@D)/$$$$(basename $$$$file); done

$(BUILD)/$(1)/$(1).lef $(BUILD)/$(1)/$(1).ss.lib &: $(BUILD)/$(1)/4_place.odb $(BUILD)/$(1)/model_sdc/$(1).func.sdc flow/pnr/abstract.tcl
	$(call run,$(1),5_abstract_ss,CORNER=ss MODEL_SDC=$(BUILD)/$(1)/model_sdc/$(1).func.sdc $(OPENROAD_TCL) flow/pnr/abstract.tcl)

$(BUILD)/$(1)/$(1).ff.lib: $(BUILD)/$(1)/4_place.odb $(BUILD)/$(1)/model_sdc/$(1).func.sdc flow/pnr/abstract.tcl
	$(call run,$(1),5_abstract_ff,CORNER=ff MODEL_SDC=$(BUILD)/$(1)/model_sdc/$(1).func.sdc $(OPENROAD_TCL) flow/pnr/abstract.tcl)

abstract-$(1): $(BUILD)/$(1)/$(1).lef $(BUILD)/$(1)/$(1).ss.lib $(BUILD)/$(1)/$(1).ff.lib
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
# SRAM turned to R0, its pins facing the west edge.
floorplan-check-selftest: $(BUILD)/tex_desc/2_floorplan.odb flow/check/turn_macro.py
	@$(call level_env,tex_desc) $(CHECK) --level tex_desc --db $< $(quiet)
	@$(OPENROAD_PY) flow/check/turn_macro.py $< $(BUILD)/tex_desc/turned_macro.odb > /dev/null 2>&1
	@$(call level_env,tex_desc) $(CHECK) --level tex_desc --db $(BUILD)/tex_desc/turned_macro.odb \
	  > $(BUILD)/tex_desc/reports/selftest_turned.txt 2>&1; \
	grep -E "^(PASS|FAIL)" $(BUILD)/tex_desc/reports/selftest_turned.txt; \
	grep -q "must face east" $(BUILD)/tex_desc/reports/selftest_turned.txt && \
	grep -q "^FAIL tex_desc:" $(BUILD)/tex_desc/reports/selftest_turned.txt
	@echo "selftest: the check failed on the turned macro, as it must"

# CONTINUOUS INTEGRATION
ci-flow: $(BUILD)/tex_desc/reports/4_place.txt
	@$(MAKE) --no-print-directory floorplan-check-tex_desc
