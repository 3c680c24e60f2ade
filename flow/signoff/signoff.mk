# SIGN-OFF SCRIPTS
SIGNOFF_STAGE ?= final
SIGNOFF_OUT ?= $(BUILD)/signoff_scripts/$(SIGNOFF_STAGE)
SIGNOFF_SCRIPTS := flow/signoff
SIGNOFF_TESTS := tests/signoff
SIGNOFF_MODES := func shift
SIGNOFF_CORNERS := ss ff
SIGNOFF_PARTITION_PATHS := u_desc u_slice0 u_slice1 u_slice2 u_slice3
SIGNOFF_SDC_DIR ?= $(SDC_DIR)
SIGNOFF_CELL_MODELS = $(wildcard $(PLATFORM_DIR)/verilog/stdcell/asap7sc7p5t_*_RVT_TT_*.v)
SIGNOFF_SCAN_TIMEOUT ?= 5400

TCLSH ?= tclsh
STA ?= sta

.PHONY: signoff-scripts signoff-flat-timing signoff-clock-slew signoff-clock-skew signoff-hold-buffers \
  signoff-slvt signoff-floorplan-final signoff-scan-shift signoff-strobe-margin signoff-scripts-selftest

# Leaves the tool's banner out of a command's output and keeps its status.
signoff_quiet = 2>&1 | grep -vE '^(OpenROAD |Features included|This program is|Components of|swig/python detected|\[INFO ODB-0227\]|\[INFO ODB-0394\]|\[WARNING ORD-2011\]|\[INFO ORD-0030\]|\[WARNING ORD-0039\])'

# INPUTS
# The final stage reads each level's signoff run (netlist and parasitics) and
# the flow's 6_final.odb. Another stage reads the flow's database of that
# name, and 1_synth the synthesized netlists; neither has parasitics, so the
# timing checks fail there. SIGNOFF_NETLIST_LEVEL, SIGNOFF_SPEF_LEVEL_CORNER
# and SIGNOFF_DB_LEVEL name single inputs.
ifeq ($(SIGNOFF_STAGE),final)
signoff_default_netlist = $(BUILD)/signoff/$(1)/layout/final.v
signoff_default_spef = $(BUILD)/signoff/$(1)/parasitics/$(2).spef
signoff_default_db = $(BUILD)/$(1)/6_final.odb
else ifeq ($(SIGNOFF_STAGE),1_synth)
signoff_default_netlist = $(BUILD)/$(1)/1_synth.v
signoff_default_spef =
signoff_default_db = $(BUILD)/$(1)/1_synth.odb
else
signoff_default_netlist = $(SIGNOFF_OUT)/netlist/$(1).v
signoff_default_spef =
signoff_default_db = $(BUILD)/$(1)/$(SIGNOFF_STAGE).odb
endif
signoff_netlist = $(or $(SIGNOFF_NETLIST_$(1)),$(call signoff_default_netlist,$(1)))
signoff_spef = $(or $(SIGNOFF_SPEF_$(1)_$(2)),$(call signoff_default_spef,$(1),$(2)))
signoff_db = $(or $(SIGNOFF_DB_$(1)),$(call signoff_default_db,$(1)))
signoff_corner_name = $(if $(filter ss,$(1)),SS,FF)

# The flow's files are never prerequisites, so that no check starts the
# flow. Their size and time go into stamps, rewritten only when they change,
# and what the checks make from them depends on the stamps. A missing file
# makes the session that reads it fail, and the check that reads the missing
# report then fails too.
signoff_state = $(foreach file,$(1),$(file) $(if $(wildcard $(file)),$(shell stat -c '%s %Y' $(file)),missing))
signoff_stamp = $(shell mkdir -p $(dir $(1)) && (printf '%s\n' '$(2)' | cmp -s - $(1) || printf '%s\n' '$(2)' > $(1)))
signoff_flow_files = $(filter-out $(SIGNOFF_OUT)/%,$(1))

define signoff_netlist_rule
$(SIGNOFF_OUT)/netlist/$(1).v: $(SIGNOFF_OUT)/stamps/db_$(1) $(SIGNOFF_SCRIPTS)/write_netlist.tcl
	@mkdir -p $$(@D)
	@rm -f $$@
	@DB=$(call signoff_db,$(1)) NETLIST=$$@ $(OPENROAD) -exit -no_init $(SIGNOFF_SCRIPTS)/write_netlist.tcl > $$(@:.v=.log) 2>&1 \
	  || (echo "netlist $(1): no netlist from $(call signoff_db,$(1))"; rm -f $$@)
endef
$(foreach level,$(LEVELS),$(eval $(call signoff_netlist_rule,$(level))))
SIGNOFF_STAGE_NETLIST = $(filter $(SIGNOFF_OUT)/netlist/%,$(call signoff_netlist,$(1)))

# FLAT TIMING
# One sta session a mode and corner on the top linked with the partitions'
# netlists, each partition copy with its own parasitics. It writes the slack,
# clock slew and skew that three checks judge.
SIGNOFF_FLAT_NETLISTS = $(foreach level,pavia_tex tex_desc tex_slice,$(call signoff_netlist,$(level)))
signoff_flat_spefs = $(if $(call signoff_spef,pavia_tex,$(1)),. $(call signoff_spef,pavia_tex,$(1)) \
  u_desc $(call signoff_spef,tex_desc,$(1)) \
  $(foreach copy,0 1 2 3,u_slice$(copy) $(call signoff_spef,tex_slice,$(1))))
signoff_flat_inputs = $(SIGNOFF_FLAT_NETLISTS) $(filter-out . u_%,$(call signoff_flat_spefs,$(call signoff_corner_name,$(1))))
SIGNOFF_FLAT_REPORTS = $(foreach mode,$(SIGNOFF_MODES),$(foreach corner,$(SIGNOFF_CORNERS),$(SIGNOFF_OUT)/flat/$(mode).$(corner).rpt))

define signoff_flat_rule
$(SIGNOFF_OUT)/flat/$(1).$(2).rpt: $(SIGNOFF_OUT)/stamps/flat_$(2) \
    $(foreach level,$(LEVELS),$(call SIGNOFF_STAGE_NETLIST,$(level))) \
    $(wildcard $(SIGNOFF_SDC_DIR)/*.sdc) $(SIGNOFF_SCRIPTS)/flat_sta.tcl
	@mkdir -p $$(@D)
	@rm -f $$@
	@echo "flat timing $(1) $(2)"
	@FLAT_WORK=$(SIGNOFF_OUT)/flat \
	FLAT_LIBS="$(if $(filter ss,$(2)),$(SS_LIBS),$(FF_LIBS)) $(MACRO_SS_LIBS_tex_desc) $(MACRO_SS_LIBS_tex_slice)" \
	FLAT_MACROS="$(MACROS_tex_desc) $(MACROS_tex_slice)" \
	FLAT_NETLISTS="$(SIGNOFF_FLAT_NETLISTS)" \
	FLAT_TOP=pavia_tex \
	FLAT_LEVELS="$(SIGNOFF_PARTITION_PATHS)" \
	FLAT_SPEFS="$(call signoff_flat_spefs,$(call signoff_corner_name,$(2)))" \
	FLAT_SDC=$(SIGNOFF_SDC_DIR)/pavia_tex.$(1).sdc \
	FLAT_MODE=$(1) \
	FLAT_CORNER=$(2) \
	FLAT_STROBE="$(if $(filter func,$(1)),$(SIGNOFF_STROBE))" \
	FLAT_REPORT=$$@ \
	$(STA) -no_init -no_splash -exit $(SIGNOFF_SCRIPTS)/flat_sta.tcl > $$(@:.rpt=.log) 2>&1 \
	  || (grep -E '^Error' $$(@:.rpt=.log) | tail -3; rm -f $$@)
endef
$(foreach mode,$(SIGNOFF_MODES),$(foreach corner,$(SIGNOFF_CORNERS),$(eval $(call signoff_flat_rule,$(mode),$(corner)))))

ifneq ($(filter signoff-%,$(MAKECMDGOALS)),)
$(foreach level,$(LEVELS),$(call signoff_stamp,$(SIGNOFF_OUT)/stamps/db_$(level),$(call signoff_state,$(call signoff_db,$(level)))))
$(foreach corner,$(SIGNOFF_CORNERS),$(call signoff_stamp,$(SIGNOFF_OUT)/stamps/flat_$(corner),$(call signoff_state,$(call signoff_flow_files,$(call signoff_flat_inputs,$(corner))))))
endif

SIGNOFF_FLAT_TIMING = $(TCLSH) $(SIGNOFF_SCRIPTS)/flat_timing.tcl $(SIGNOFF_FLAT_REPORTS)
SIGNOFF_CLOCK_SLEW = $(TCLSH) $(SIGNOFF_SCRIPTS)/clock_slew.tcl $(SIGNOFF_FLAT_REPORTS)
SIGNOFF_CLOCK_SKEW = $(TCLSH) $(SIGNOFF_SCRIPTS)/clock_skew.tcl $(SIGNOFF_FLAT_REPORTS)

# The register port's read data leaves one reg_clk edge before reg_ack, and
# the functional mode's reports give both arrivals at their pins.
SIGNOFF_STROBE := reg_clk reg_ack reg_rdata*
SIGNOFF_STROBE_MARGIN = $(TCLSH) $(SIGNOFF_SCRIPTS)/strobe_margin.tcl $(filter %/func.ss.rpt %/func.ff.rpt,$(SIGNOFF_FLAT_REPORTS))

signoff-flat-timing: $(SIGNOFF_FLAT_REPORTS)
	@$(SIGNOFF_FLAT_TIMING)

signoff-clock-slew: $(SIGNOFF_FLAT_REPORTS)
	@$(SIGNOFF_CLOCK_SLEW)

signoff-clock-skew: $(SIGNOFF_FLAT_REPORTS)
	@$(SIGNOFF_CLOCK_SKEW)

signoff-strobe-margin: $(SIGNOFF_FLAT_REPORTS)
	@$(SIGNOFF_STROBE_MARGIN)

# DATABASE CHECKS
SIGNOFF_ODB = $(OPENROAD) -exit -no_init -python
signoff_hold_buffers = $(SIGNOFF_ODB) $(SIGNOFF_SCRIPTS)/hold_buffers.py --level $(1) --db $(call signoff_db,$(1)) $(signoff_quiet)
signoff_slvt = $(SIGNOFF_ODB) $(SIGNOFF_SCRIPTS)/slvt_cells.py --level $(1) --db $(call signoff_db,$(1)) $(signoff_quiet)
signoff_floorplan_final = $(SIGNOFF_ODB) $(SIGNOFF_SCRIPTS)/utilization.py --level $(1) --db $(call signoff_db,$(1)) $(signoff_quiet)

# SCAN SHIFT
# The top is simulated with both partitions' netlists, a partition alone
# with its memories as ports only.
signoff_scan_netlists = $(call signoff_netlist,$(1)) $(if $(filter pavia_tex,$(1)),$(call signoff_netlist,tex_desc) $(call signoff_netlist,tex_slice))
signoff_scan_shift = $(SIGNOFF_ODB) $(SIGNOFF_SCRIPTS)/scan_shift.py --level $(1) --top $(1) \
  --netlist $(call signoff_scan_netlists,$(1)) \
  --lef $(TECH_LEF) $(SC_LEFS) $(MACRO_LEFS_tex_desc) $(MACRO_LEFS_tex_slice) \
  --models $(SIGNOFF_CELL_MODELS) --timeout $(SIGNOFF_SCAN_TIMEOUT) \
  --work $(SIGNOFF_OUT)/scan/$(1) $(signoff_quiet)
SIGNOFF_ALL_STAGE_NETLISTS = $(foreach level,$(LEVELS),$(call SIGNOFF_STAGE_NETLIST,$(level)))

define signoff_level_rules
signoff-hold-buffers-$(1):
	@$(call signoff_hold_buffers,$(1))

signoff-slvt-$(1):
	@$(call signoff_slvt,$(1))

signoff-floorplan-final-$(1):
	@$(call signoff_floorplan_final,$(1))

signoff-scan-shift-$(1): $(foreach level,$(call signoff_scan_netlists,$(1)),$(filter $(SIGNOFF_OUT)/%,$(level)))
	@$(call signoff_scan_shift,$(1))

.PHONY: signoff-hold-buffers-$(1) signoff-slvt-$(1) signoff-floorplan-final-$(1) signoff-scan-shift-$(1)
endef
$(foreach level,$(LEVELS),$(eval $(call signoff_level_rules,$(level))))

signoff-hold-buffers: $(foreach level,$(LEVELS),signoff-hold-buffers-$(level))
signoff-slvt: $(foreach level,$(LEVELS),signoff-slvt-$(level))
signoff-floorplan-final: $(foreach level,$(LEVELS),signoff-floorplan-final-$(level))
signoff-scan-shift: $(foreach level,$(LEVELS),signoff-scan-shift-$(level))

# ALL
# Every check runs, and the target fails if one of them failed. The stitcher's self-test runs here
# rather than in CI, since only a change to the stitcher can change its outcome.
signoff-scripts: $(SIGNOFF_FLAT_REPORTS) $(SIGNOFF_ALL_STAGE_NETLISTS)
	@status=0; \
	$(SIGNOFF_FLAT_TIMING) || status=1; \
	$(SIGNOFF_CLOCK_SKEW) || status=1; \
	$(SIGNOFF_CLOCK_SLEW) || status=1; \
	$(SIGNOFF_STROBE_MARGIN) || status=1; \
	$(foreach level,$(LEVELS),$(call signoff_hold_buffers,$(level)) || status=1;) \
	$(foreach level,$(LEVELS),$(call signoff_slvt,$(level)) || status=1;) \
	$(foreach level,$(LEVELS),$(call signoff_floorplan_final,$(level)) || status=1;) \
	$(foreach level,$(LEVELS),$(call signoff_scan_shift,$(level)) || status=1;) \
	$(MAKE) --no-print-directory scan-stitch-selftest || status=1; \
	exit $$status

# SELF-TEST
# Every script must fail on its bad inputs under tests/signoff and pass on
# the good ones.
SIGNOFF_SELFTEST = $(BUILD)/signoff_scripts/selftest

# $(1) the expected verdict, $(2) a name, $(3) the command.
define signoff_expect
	@mkdir -p $(SIGNOFF_SELFTEST)
	@if $(3) > $(SIGNOFF_SELFTEST)/$(2).log 2>&1; then result=PASS; else result=FAIL; fi; \
	grep -h '^CHECK' $(SIGNOFF_SELFTEST)/$(2).log | sed 's/^/  /'; \
	if [ $$result = $(1) ]; then echo "selftest $(2): $(1) as expected"; \
	else echo "selftest $(2): $$result, expected $(1); see $(SIGNOFF_SELFTEST)/$(2).log"; exit 1; fi
endef

# The dropped case leaves a net inside the partition out of its SPEF, the
# boundary case the top's half of the partition's output net.
SIGNOFF_FLAT_CASES := balanced skewed dropped boundary
SIGNOFF_FLAT_CASE_REPORTS = $(foreach corner,$(SIGNOFF_CORNERS),$(SIGNOFF_SELFTEST)/$(1)/func.$(corner).rpt)

$(SIGNOFF_SELFTEST)/%/mini_top.v: $(SIGNOFF_TESTS)/flat_case.py
	$(PYTHON) $< $(@D) $(if $(filter skewed,$*),--skewed) $(if $(filter dropped,$*),--drop-net p3_qn) $(if $(filter boundary,$*),--drop-net part_q)

define signoff_case_rule
$(SIGNOFF_SELFTEST)/$(1)/func.$(2).rpt: $(SIGNOFF_SELFTEST)/$(1)/mini_top.v $(SIGNOFF_SCRIPTS)/flat_sta.tcl
	@rm -f $$@
	@FLAT_WORK=$$(@D) \
	FLAT_LIBS="$(if $(filter ss,$(2)),$(SS_LIBS),$(FF_LIBS))" \
	FLAT_MACROS="" \
	FLAT_NETLISTS="$$(@D)/mini_top.v $$(@D)/mini_part.v" \
	FLAT_TOP=mini_top \
	FLAT_LEVELS=u_part \
	FLAT_SPEFS=". $$(@D)/mini_top.spef u_part $$(@D)/mini_part.spef" \
	FLAT_SDC=$$(@D)/mini.sdc \
	FLAT_MODE=func \
	FLAT_CORNER=$(2) \
	FLAT_STROBE="clk dout dout" \
	FLAT_REPORT=$$@ \
	$(STA) -no_init -no_splash -exit $(SIGNOFF_SCRIPTS)/flat_sta.tcl > $$(@:.rpt=.log) 2>&1 \
	  || (grep -E '^Error' $$(@:.rpt=.log) | tail -3; rm -f $$@; exit 1)
endef
$(foreach case,$(SIGNOFF_FLAT_CASES),$(foreach corner,$(SIGNOFF_CORNERS),$(eval $(call signoff_case_rule,$(case),$(corner)))))

$(SIGNOFF_SELFTEST)/hold_case.odb: $(SIGNOFF_SELFTEST)/skewed/mini_top.v $(SIGNOFF_TESTS)/hold_case.tcl
	CASE=$(<D) DB=$@ $(OPENROAD) -exit -no_init $(SIGNOFF_TESTS)/hold_case.tcl > $(@:.odb=.log) 2>&1 || (tail -5 $(@:.odb=.log); exit 1)

$(SIGNOFF_SELFTEST)/outline/crowded.odb $(SIGNOFF_SELFTEST)/outline/square_top.odb &: $(SIGNOFF_TESTS)/outline_case.py
	mkdir -p $(@D)
	$(OPENROAD) -exit -no_init -python $< $(@D) > $(SIGNOFF_SELFTEST)/outline.log 2>&1 || (tail -5 $(SIGNOFF_SELFTEST)/outline.log; exit 1)

SIGNOFF_SCAN_CASE = $(SIGNOFF_ODB) $(SIGNOFF_SCRIPTS)/scan_shift.py --level $(1) --top scan_case \
  --netlist $(SIGNOFF_TESTS)/scan/$(1).v --lef $(TECH_LEF) $(SC_LEFS) --models $(SIGNOFF_CELL_MODELS) \
  --work $(SIGNOFF_SELFTEST)/scan/$(1)
SIGNOFF_REPORT_CASE = $(TCLSH) $(SIGNOFF_SCRIPTS)/$(1).tcl $(SIGNOFF_TESTS)/reports/$(2).rpt

signoff-scripts-selftest: $(foreach case,$(SIGNOFF_FLAT_CASES),$(call SIGNOFF_FLAT_CASE_REPORTS,$(case))) \
    $(SIGNOFF_SELFTEST)/hold_case.odb $(SIGNOFF_SELFTEST)/outline/crowded.odb $(SIGNOFF_SELFTEST)/outline/square_top.odb
	$(call signoff_expect,PASS,flat_timing_balanced,$(TCLSH) $(SIGNOFF_SCRIPTS)/flat_timing.tcl $(call SIGNOFF_FLAT_CASE_REPORTS,balanced))
	$(call signoff_expect,FAIL,flat_timing_skewed,$(TCLSH) $(SIGNOFF_SCRIPTS)/flat_timing.tcl $(call SIGNOFF_FLAT_CASE_REPORTS,skewed))
	$(call signoff_expect,FAIL,flat_timing_dropped,$(TCLSH) $(SIGNOFF_SCRIPTS)/flat_timing.tcl $(call SIGNOFF_FLAT_CASE_REPORTS,dropped))
	$(call signoff_expect,FAIL,flat_timing_boundary,$(TCLSH) $(SIGNOFF_SCRIPTS)/flat_timing.tcl $(call SIGNOFF_FLAT_CASE_REPORTS,boundary))
	$(call signoff_expect,FAIL,flat_timing_negative_hold,$(call SIGNOFF_REPORT_CASE,flat_timing,negative_hold))
	$(call signoff_expect,FAIL,flat_timing_no_slack_section,$(call SIGNOFF_REPORT_CASE,flat_timing,no_slack_section))
	$(call signoff_expect,FAIL,flat_timing_no_parasitics,$(call SIGNOFF_REPORT_CASE,flat_timing,no_parasitics))
	$(call signoff_expect,PASS,clock_slew_balanced,$(TCLSH) $(SIGNOFF_SCRIPTS)/clock_slew.tcl $(call SIGNOFF_FLAT_CASE_REPORTS,balanced))
	$(call signoff_expect,FAIL,clock_slew_skewed,$(TCLSH) $(SIGNOFF_SCRIPTS)/clock_slew.tcl $(call SIGNOFF_FLAT_CASE_REPORTS,skewed))
	$(call signoff_expect,FAIL,clock_slew_slow_clock_pin,$(call SIGNOFF_REPORT_CASE,clock_slew,slow_clock_pin))
	$(call signoff_expect,PASS,clock_skew_balanced,$(TCLSH) $(SIGNOFF_SCRIPTS)/clock_skew.tcl $(call SIGNOFF_FLAT_CASE_REPORTS,balanced))
	$(call signoff_expect,FAIL,clock_skew_skewed,$(TCLSH) $(SIGNOFF_SCRIPTS)/clock_skew.tcl $(call SIGNOFF_FLAT_CASE_REPORTS,skewed))
	$(call signoff_expect,FAIL,clock_skew_wide_partition,$(call SIGNOFF_REPORT_CASE,clock_skew,wide_partition))
	$(call signoff_expect,PASS,strobe_margin_held,$(call SIGNOFF_REPORT_CASE,strobe_margin,strobe_held))
	$(call signoff_expect,FAIL,strobe_margin_late_data,$(call SIGNOFF_REPORT_CASE,strobe_margin,late_strobe_data))
	$(call signoff_expect,FAIL,strobe_margin_no_section,$(call SIGNOFF_REPORT_CASE,strobe_margin,slow_clock_pin))
	$(call signoff_expect,FAIL,strobe_margin_balanced,$(TCLSH) $(SIGNOFF_SCRIPTS)/strobe_margin.tcl $(call SIGNOFF_FLAT_CASE_REPORTS,balanced))
	$(call signoff_expect,FAIL,hold_buffers_hold_case,$(SIGNOFF_ODB) $(SIGNOFF_SCRIPTS)/hold_buffers.py --level mini_top --db $(SIGNOFF_SELFTEST)/hold_case.odb)
	$(call signoff_expect,PASS,hold_buffers_crowded,$(SIGNOFF_ODB) $(SIGNOFF_SCRIPTS)/hold_buffers.py --level tex_slice --db $(SIGNOFF_SELFTEST)/outline/crowded.odb)
	$(call signoff_expect,FAIL,hold_buffers_missing,$(SIGNOFF_ODB) $(SIGNOFF_SCRIPTS)/hold_buffers.py --level tex_slice --db $(SIGNOFF_SELFTEST)/none.odb)
	$(call signoff_expect,FAIL,slvt_crowded,$(SIGNOFF_ODB) $(SIGNOFF_SCRIPTS)/slvt_cells.py --level tex_slice --db $(SIGNOFF_SELFTEST)/outline/crowded.odb)
	$(call signoff_expect,PASS,slvt_hold_case,$(SIGNOFF_ODB) $(SIGNOFF_SCRIPTS)/slvt_cells.py --level mini_top --db $(SIGNOFF_SELFTEST)/hold_case.odb)
	$(call signoff_expect,FAIL,utilization_crowded,$(SIGNOFF_ODB) $(SIGNOFF_SCRIPTS)/utilization.py --level tex_slice --db $(SIGNOFF_SELFTEST)/outline/crowded.odb)
	$(call signoff_expect,PASS,utilization_hold_case,$(SIGNOFF_ODB) $(SIGNOFF_SCRIPTS)/utilization.py --level tex_slice --db $(SIGNOFF_SELFTEST)/hold_case.odb)
	$(call signoff_expect,FAIL,outline_square_top,$(SIGNOFF_ODB) $(SIGNOFF_SCRIPTS)/utilization.py --level pavia_tex --db $(SIGNOFF_SELFTEST)/outline/square_top.odb)
	$(call signoff_expect,PASS,scan_shift_good,$(call SIGNOFF_SCAN_CASE,good))
	$(call signoff_expect,PASS,scan_shift_deep_clock,$(call SIGNOFF_SCAN_CASE,deep_clock))
	$(call signoff_expect,FAIL,scan_shift_gated,$(call SIGNOFF_SCAN_CASE,gated))
	$(call signoff_expect,FAIL,scan_shift_broken,$(call SIGNOFF_SCAN_CASE,broken))
	$(call signoff_expect,FAIL,scan_shift_unstitched,$(call SIGNOFF_SCAN_CASE,unstitched))
	@echo "selftest: every script failed on its bad inputs and passed on the good ones"

# PROOFS AND PROTOCOL MODELS
include formal/proofs.mk
include formal/model.mk
