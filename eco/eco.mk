# B0 TIMING ECO
# B0 repairs each level's routed A0 database for a hold uncertainty of 10 ps
# and a data-net slew limit of 80 ps. A0 stays frozen, so its files are never
# prerequisites here and no B0 target starts an A0 stage. Their size and time
# go into the stamps instead. A0_LEVEL names another A0 folder (a copy, say)
# and B0_BUILD another output folder.
B0_BUILD ?= $(BUILD)/b0
B0_LEVELS := tex_slice tex_desc pavia_tex
B0_SDC_DIR := eco/sdc
# The repair aims 10% under the slew limit and 4 ps over the hold check. The
# new wires couple onto kept nets after the repair, which took a 70 um kept
# net on tex_slice from 13.5 to 15.4 fF and its load pin from 72.7 to 82.1 ps
# at SS. Sign-off read hold 2 ps worse than the flow on A0. The request port
# nets keep 5%, because a buffer in front of their port buffers costs about
# 35 ps of setup, and at 5% no port net of tex_slice went over the limit.
B0_SLEW_MARGIN := 10
B0_PORT_SLEW_MARGIN := 5
B0_HOLD_MARGIN_PS := 4
# Setup repair after the slew repair estimates the new nets from their pins.
# On the twelfth tex_slice A0 a repair to +2.5 ps read -2.6 ps once routed.
B0_SETUP_MARGIN_PS := 10
B0_CHANGE_PERCENT := 3
# The touch stage judges the routed B0 database on its own extraction, with
# the A0 touch stage's hold margin.
B0_TOUCH_SETUP_MARGIN_PS := 3
B0_TOUCH_HOLD_MARGIN_PS := 4
# A round of the ECO route stops after its fourth pass, before the router
# turns to stubborn tiles, which took tex_slice's round from 13 GB to 39 GB.
# Its first round was near 50 violations by then, and the next round routes
# their nets again. tex_slice still had 94 violations after six rounds in its
# third trial, three of them with the kept shapes as special wires, whose
# corner gaps the router does not see.
B0_ROUTE_ITERATIONS := 3
B0_ROUTE_ROUNDS := 8
B0_SETTINGS = $(HOLD_CELLS) $(or $(HOLD_BUFFER_PERCENT_$(L)),$(HOLD_BUFFER_PERCENT)) $(B0_SLEW_MARGIN) $(B0_PORT_SLEW_MARGIN) \
  $(B0_HOLD_MARGIN_PS) $(B0_SETUP_MARGIN_PS)

b0_a0 = $(or $(A0_$(1)),$(BUILD)/$(1))
b0_dir = $(B0_BUILD)/$(1)
b0_state = $(foreach file,$(1),$(file) $(if $(wildcard $(file)),$(shell stat -L -c '%s %Y' $(file)),missing))
b0_sdc = $(B0_SDC_DIR)/b0.sdc $(sort $(wildcard $(B0_SDC_DIR)/$(1).*sdc)) $(call level_sdc,$(1))

SCRIPTS_b0_repair = eco/b0.tcl flow/pnr/open.tcl flow/pnr/scan_enable.tcl
SCRIPTS_b0_route = eco/route_changed.py eco/route_check.tcl
SCRIPTS_b0_touch = eco/b0_touch.tcl flow/pnr/touch_extract.tcl flow/pnr/open.tcl flow/pnr/scan_enable.tcl
SCRIPTS_b0_final = flow/pnr/final.tcl flow/pnr/open.tcl flow/pnr/scan_enable.tcl
SCRIPTS_b0_report = flow/pnr/report_stage.tcl flow/pnr/report.tcl flow/pnr/open.tcl
SCRIPTS_b0_count = eco/count_changes.py

# The stamps are written only when a B0 target is asked for, so that A0 runs
# and CI leave the B0 folders alone.
ifneq ($(filter b0 b0-% signoff-b0 views views-% $(B0_BUILD)/%,$(MAKECMDGOALS)),)
$(foreach L,$(B0_LEVELS),$(call stamp,$(call b0_dir,$(L))/stamps/repair,$(B0_SETTINGS) \
  $(call b0_state,$(call b0_a0,$(L))/6_final.odb $(call b0_a0,$(L))/6_final.spef) $(call sum,$(SCRIPTS_b0_repair) $(call b0_sdc,$(L)))))
$(foreach L,$(B0_LEVELS),$(call stamp,$(call b0_dir,$(L))/stamps/route,$(ROUTING_LAYERS_$(L)) $(B0_ROUTE_ITERATIONS) $(B0_ROUTE_ROUNDS) \
  $(call sum,$(SCRIPTS_b0_route))))
$(foreach L,$(B0_LEVELS),$(call stamp,$(call b0_dir,$(L))/stamps/touch,$(B0_TOUCH_SETUP_MARGIN_PS) $(B0_TOUCH_HOLD_MARGIN_PS) \
  $(call sum,$(SCRIPTS_b0_touch) $(call b0_sdc,$(L)))))
$(foreach L,$(B0_LEVELS),$(call stamp,$(call b0_dir,$(L))/stamps/final,$(FILL_CELLS) $(call sum,$(SCRIPTS_b0_final))))
$(foreach L,$(B0_LEVELS),$(call stamp,$(call b0_dir,$(L))/stamps/report,$(call sum,$(SCRIPTS_b0_report))))
$(foreach L,$(B0_LEVELS),$(call stamp,$(call b0_dir,$(L))/stamps/count,$(B0_CHANGE_PERCENT) \
  $(call b0_state,$(call b0_a0,$(L))/6_final.odb) $(call sum,$(SCRIPTS_b0_count))))
endif

# The top is timed with the partitions' B0 views and merges their B0 GDS.
b0_lefs_pavia_tex = $(foreach P,$(PARTITIONS),$(call b0_dir,$(P))/$(P).lef)
b0_views_pavia_tex = MACRO_LEFS="$(b0_lefs_pavia_tex)" \
  MACRO_SS_LIBS="$(foreach P,$(PARTITIONS),$(call b0_dir,$(P))/$(P).ss.lib)" \
  MACRO_FF_LIBS="$(foreach P,$(PARTITIONS),$(call b0_dir,$(P))/$(P).ff.lib)"
b0_views_files_pavia_tex = $(foreach P,$(PARTITIONS),$(addprefix $(call b0_dir,$(P))/,$(P).lef $(P).ss.lib $(P).ff.lib 6_final.gds))
b0_env = $(call level_env,$(1)) OUT_DIR=$(call b0_dir,$(1)) SDC=$(B0_SDC_DIR)/$(1).func.sdc \
  B0_SLEW_MARGIN=$(B0_SLEW_MARGIN) B0_PORT_SLEW_MARGIN=$(B0_PORT_SLEW_MARGIN) B0_HOLD_MARGIN_PS=$(B0_HOLD_MARGIN_PS) B0_SETUP_MARGIN_PS=$(B0_SETUP_MARGIN_PS) B0_ROUTE_ITERATIONS=$(B0_ROUTE_ITERATIONS) \
  B0_TOUCH_SETUP_MARGIN_PS=$(B0_TOUCH_SETUP_MARGIN_PS) B0_TOUCH_HOLD_MARGIN_PS=$(B0_TOUCH_HOLD_MARGIN_PS) \
  B0_THREADS=$(NUM_CORES) TOUCH_INPUT=6_b0_route FINAL_INPUT=6_b0_touch $(b0_views_$(1))

# Runs a tool on a level's B0 folder: level, step, command.
b0_run = @echo "b0 $(2) $(1)"; mkdir -p $(call b0_dir,$(1))/logs $(call b0_dir,$(1))/reports; \
	$(call b0_env,$(1)) $(3) > $(call b0_dir,$(1))/logs/$(2).log 2>&1 || (tail -20 $(call b0_dir,$(1))/logs/$(2).log; exit 1)

# STAGES
# The repair reads A0 through links in the B0 folder. Routing, fill, names
# and outputs then follow the A0 flow's own final and report stages.
define b0_rules
$(call b0_dir,$(1))/6_b0_repair.odb: $(call b0_dir,$(1))/stamps/repair $(b0_views_files_$(1))
	@mkdir -p $$(@D)
	@ln -sfn $$(abspath $(call b0_a0,$(1))/6_final.odb) $$(@D)/a0.odb
	@ln -sfn $$(abspath $(call b0_a0,$(1))/6_final.spef) $$(@D)/a0.spef
	$(call b0_run,$(1),6_b0_repair,$(OPENROAD_TCL) eco/b0.tcl)
	@grep "^b0:" $(call b0_dir,$(1))/logs/6_b0_repair.log

# The route runs in rounds of a fresh session each, until a round leaves no
# violation or the last round has run.
$(call b0_dir,$(1))/6_b0_route.odb: $(call b0_dir,$(1))/6_b0_repair.odb $(call b0_dir,$(1))/stamps/route
	@rm -f $(call b0_dir,$(1))/reports/b0_route_drc_*.rpt
	@for round in $$$$(seq 1 $(B0_ROUTE_ROUNDS)); do \
	  if [ $$$$round -gt 1 ] && [ ! -s $(call b0_dir,$(1))/reports/b0_route_drc_$$$$((round - 1)).rpt ]; then break; fi; \
	  echo "b0 6_b0_route round $$$$round $(1)"; \
	  $(call b0_env,$(1)) B0_ROUTE_ROUND=$$$$round $(OPENROAD_PY) eco/route_changed.py \
	    > $(call b0_dir,$(1))/logs/6_b0_route_$$$$round.log 2>&1 || { tail -20 $(call b0_dir,$(1))/logs/6_b0_route_$$$$round.log; exit 1; }; \
	  $(call b0_env,$(1)) B0_ROUTE_ROUND=$$$$round $(OPENROAD_TCL) eco/route_check.tcl \
	    >> $(call b0_dir,$(1))/logs/6_b0_route_$$$$round.log 2>&1 || { tail -20 $(call b0_dir,$(1))/logs/6_b0_route_$$$$round.log; exit 1; }; \
	  grep "^b0:" $(call b0_dir,$(1))/logs/6_b0_route_$$$$round.log; \
	done; \
	if [ -s $(call b0_dir,$(1))/reports/b0_route_drc_$(B0_ROUTE_ROUNDS).rpt ]; then \
	  echo "b0: violations left after round $(B0_ROUTE_ROUNDS), see reports/b0_route_drc_$(B0_ROUTE_ROUNDS).rpt"; fi

# Last misses of setup and hold are taken by threshold flavour on the routed
# database, which keeps every wire.
$(call b0_dir,$(1))/6_b0_touch.odb: $(call b0_dir,$(1))/6_b0_route.odb $(call b0_dir,$(1))/stamps/touch
	$(call b0_run,$(1),6_b0_touch_extract,$(OPENROAD_TCL) flow/pnr/touch_extract.tcl)
	$(call b0_run,$(1),6_b0_touch,$(OPENROAD_TCL) eco/b0_touch.tcl)
	@head -3 $(call b0_dir,$(1))/reports/6_b0_touch_changes.txt

$(call b0_dir,$(1))/6_final.odb $(call b0_dir,$(1))/6_final.def $(call b0_dir,$(1))/6_final.v &: \
    $(call b0_dir,$(1))/6_b0_touch.odb $(call b0_dir,$(1))/stamps/final
	$(call b0_run,$(1),6_final,$(OPENROAD_TCL) flow/pnr/final.tcl)

$(call b0_dir,$(1))/reports/6_final.txt $(call b0_dir,$(1))/6_final.spef &: \
    $(call b0_dir,$(1))/6_final.odb $(call b0_dir,$(1))/stamps/report
	$(call b0_run,$(1),6_final_report,STAGE=6_final $(OPENROAD_TCL) flow/pnr/report_stage.tcl)
	@cat $(call b0_dir,$(1))/reports/6_final.txt

$(call b0_dir,$(1))/klayout.lyt: $(call b0_dir,$(1))/stamps/final
	@$(PYTHON) $(FLOW_HOME)/util/generate_klayout_tech.py --template $(PLATFORM_DIR)/KLayout/asap7.lyt \
	  --output $$@ --lef-files $(TECH_LEF) $(SC_LEFS) $(or $(b0_lefs_$(1)),$(MACRO_LEFS_$(1))) --reference-dir $(call b0_dir,$(1))

$(call b0_dir,$(1))/6_final.gds: $(call b0_dir,$(1))/6_final.def $(call b0_dir,$(1))/klayout.lyt \
    $(if $(filter pavia_tex,$(1)),$(foreach P,$(PARTITIONS),$(call b0_dir,$(P))/6_final.gds))
	$(call b0_run,$(1),6_gds,GDS_ALLOW_EMPTY='$(GDS_ALLOW_EMPTY)' $(KLAYOUT) -zz -rd design_name=$(1) \
	  -rd in_def=$(call b0_dir,$(1))/6_final.def \
	  -rd in_files="$(GDS_FILES) $(if $(filter pavia_tex,$(1)),$(foreach P,$(PARTITIONS),$(call b0_dir,$(P))/6_final.gds))" \
	  -rd seal_file= -rd out_file=$$@ -rd tech_file=$(call b0_dir,$(1))/klayout.lyt -rd layer_map= \
	  -r $(FLOW_HOME)/util/def2stream.py)

# CELL COUNT
$(call b0_dir,$(1))/reports/b0_changes.txt: $(call b0_dir,$(1))/6_final.odb $(call b0_dir,$(1))/stamps/count
	@$(OPENROAD_PY) eco/count_changes.py --level $(1) --start $(call b0_a0,$(1))/6_final.odb \
	  --final $(call b0_dir,$(1))/6_final.odb --limit-percent $(B0_CHANGE_PERCENT) --report $$@ $(quiet) || (rm -f $$@; exit 1)

# The count must fail on a copy of the B0 database in which one placed A0
# cell in 20 has moved by a site, about 5% against the limit of 3%.
b0-count-selftest-$(1): $(call b0_dir,$(1))/6_final.odb
	@$(OPENROAD_PY) eco/move_cells.py --db $$< --start $(call b0_a0,$(1))/6_final.odb \
	  --out $(call b0_dir,$(1))/selftest_moved.odb --every 20 $(quiet)
	@if $(OPENROAD_PY) eco/count_changes.py --level $(1) --start $(call b0_a0,$(1))/6_final.odb \
	    --final $(call b0_dir,$(1))/selftest_moved.odb --limit-percent $(B0_CHANGE_PERCENT) \
	    > $(call b0_dir,$(1))/reports/selftest_moved.txt 2>&1; then \
	  cat $(call b0_dir,$(1))/reports/selftest_moved.txt; echo "selftest: the count passed a copy with 5% moved"; exit 1; fi
	@grep -E "^(cells|FAIL)" $(call b0_dir,$(1))/reports/selftest_moved.txt
	@echo "selftest: the count failed on the moved copy, as it must"
	@rm -f $(call b0_dir,$(1))/selftest_moved.odb

b0-count-$(1): $(call b0_dir,$(1))/reports/b0_changes.txt
	@cat $$<
b0-$(1): $(call b0_dir,$(1))/reports/6_final.txt $(call b0_dir,$(1))/6_final.gds $(call b0_dir,$(1))/reports/b0_changes.txt \
    $(if $(filter $(1),$(PARTITIONS)),$(foreach F,lef ss.lib tt.lib ff.lib,$(call b0_dir,$(1))/$(1).$(F)))
.PHONY: b0-$(1) b0-count-$(1) b0-count-selftest-$(1)
endef

# ABSTRACTS
# As in A0, from constraints without set_driving_cell, one corner a session.
define b0_abstract_rules
$(call b0_dir,$(1))/model_sdc/$(1).func.sdc: $(call b0_sdc,$(1))
	@mkdir -p $$(@D)/a0
	@for file in $(call level_sdc,$(1)); do grep -v set_driving_cell $$$$file > $$(@D)/a0/$$$$(basename $$$$file); done
	@printf 'source [file join [file dirname [info script]] a0 $(1).func.sdc]\nsource %s\n' $(abspath $(B0_SDC_DIR)/b0.sdc) > $$@

$(call b0_dir,$(1))/$(1).lef $(call b0_dir,$(1))/$(1).ss.lib &: $(call b0_dir,$(1))/reports/6_final.txt $(call b0_dir,$(1))/model_sdc/$(1).func.sdc
	$(call b0_run,$(1),7_abstract_ss,CORNER=ss MODEL_SDC=$(call b0_dir,$(1))/model_sdc/$(1).func.sdc $(OPENROAD_TCL) flow/pnr/abstract.tcl)

$(call b0_dir,$(1))/$(1).tt.lib: $(call b0_dir,$(1))/reports/6_final.txt $(call b0_dir,$(1))/model_sdc/$(1).func.sdc
	$(call b0_run,$(1),7_abstract_tt,CORNER=tt MODEL_SDC=$(call b0_dir,$(1))/model_sdc/$(1).func.sdc $(OPENROAD_TCL) flow/pnr/abstract.tcl)

$(call b0_dir,$(1))/$(1).ff.lib: $(call b0_dir,$(1))/reports/6_final.txt $(call b0_dir,$(1))/model_sdc/$(1).func.sdc
	$(call b0_run,$(1),7_abstract_ff,CORNER=ff MODEL_SDC=$(call b0_dir,$(1))/model_sdc/$(1).func.sdc $(OPENROAD_TCL) flow/pnr/abstract.tcl)
endef

$(foreach L,$(B0_LEVELS),$(eval $(call b0_rules,$(L))))
$(foreach P,$(PARTITIONS),$(eval $(call b0_abstract_rules,$(P))))

b0: $(foreach L,$(B0_LEVELS),b0-$(L))
.PHONY: b0

# HAND-OFF VIEWS
# B0 is a release of the views beside A0 (flow/views.mk): the B0 databases,
# the partitions' B0 abstracts and the B0 constraints.
VIEW_RELEASES := b0
VIEW_SOURCE_b0 = $(call b0_dir,$(1))
VIEW_SDC_b0 := $(B0_SDC_DIR)
VIEW_SDC_LIMITS_b0 := $(B0_SDC_DIR)/b0.sdc

# SIGN-OFF
# Each level's B0 configuration is run on its B0 database, and the project's
# own scripts read the B0 netlists, parasitics and databases of those runs.
# The flat run takes the B0 constraints of the top.
b0_signoff_inputs = $(foreach L,$(LEVELS),SIGNOFF_DB_$(L)=$(call b0_dir,$(L))/6_final.odb \
  SIGNOFF_NETLIST_$(L)=$(BUILD)/signoff/$(L)_b0/layout/final.v \
  $(foreach C,SS FF,SIGNOFF_SPEF_$(L)_$(C)=$(BUILD)/signoff/$(L)_b0/parasitics/$(C).spef))

signoff-b0: b0
	@status=0; \
	for level in $(B0_LEVELS); do $(SIGNOFF) run signoff/b0/$${level}_b0.toml || status=1; done; \
	$(MAKE) --no-print-directory signoff-scripts SIGNOFF_OUT=$(BUILD)/signoff_scripts/b0 SIGNOFF_SDC_DIR=$(B0_SDC_DIR) \
	  $(b0_signoff_inputs) || status=1; \
	exit $$status
.PHONY: signoff-b0

