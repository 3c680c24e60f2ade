# HAND-OFF VIEWS
VIEW_ROOT := $(BUILD)/views
VIEW_WORK := $(VIEW_ROOT)/work
VIEW_MODES := func shift
VIEW_CORNERS := ss tt ff
STA ?= sta

# RELEASES
# A release names the folder of each level's final database and partition
# abstracts (called with the level) and the folder of its constraints. A
# makefile included ahead of this one adds its release to VIEW_RELEASES and
# sets VIEW_SOURCE_NAME and VIEW_SDC_NAME for it.
VIEW_RELEASES := a0 $(filter-out a0,$(VIEW_RELEASES))
VIEW_SOURCE_a0 = $(BUILD)/$(1)
VIEW_SDC_a0 := $(SDC_DIR)
# Every constraint file of a release, the A0 files that its own files source
# among them.
view_sdc_inputs = $(sort $(wildcard $(VIEW_SDC_$(1))/*.sdc $(SDC_DIR)/*.sdc))

.PHONY: views $(foreach R,$(VIEW_RELEASES),views-$(R)) $(foreach L,$(LEVELS),views-$(L))

# FLOW OUTPUTS
# A flow output that exists is taken as it stands, through a stamp that
# follows its size and time, so that no view step starts a flow stage when a
# script or setting has changed since the database was built. An output that
# is missing stays a prerequisite, and the flow builds it.
ifneq ($(filter views% $(VIEW_ROOT)/%,$(MAKECMDGOALS)),)
view_track = $(shell stamp=$(VIEW_WORK)/inputs/$(subst /,+,$(1)); state="$$(stat -L -c '%s %Y' $(1))"; \
  if [ ! -e $$stamp ]; then mkdir -p $(VIEW_WORK)/inputs; echo "$$state" > $$stamp; touch -r $(1) $$stamp; \
  elif [ "$$(cat $$stamp)" != "$$state" ]; then echo "$$state" > $$stamp; fi; echo $$stamp)
view_input = $(if $(wildcard $(1)),$(call view_track,$(1)),$(1))
else
view_input = $(1)
endif

# LIBRARIES
# The SRAM views are typical only and serve every corner. The top's blocks
# are timed by the partitions' own views of the same release.
VIEW_CELL_LIBS_ss = $(SS_LIBS)
VIEW_CELL_LIBS_tt = $(TT_LIBS)
VIEW_CELL_LIBS_ff = $(FF_LIBS)
view_block_libs = $(if $(filter $(2),$(PARTITIONS)),$(if $(filter ff,$(3)),$(MACRO_FF_LIBS_$(2)),$(MACRO_SS_LIBS_$(2))),$(foreach P,$(PARTITIONS),$(VIEW_ROOT)/$(1)/$(P)/$(P).$(3).lib))
view_libs = $(VIEW_CELL_LIBS_$(3)) $(call view_block_libs,$(1),$(2),$(3))
view_env = LEVEL=$(2) VIEW_LIBS_SS="$(call view_libs,$(1),$(2),ss)" VIEW_LIBS_TT="$(call view_libs,$(1),$(2),tt)" \
  VIEW_LIBS_FF="$(call view_libs,$(1),$(2),ff)"

# Runs a step of a release and level: release, level, step, command.
view_run = @echo "views $(1) $(2) $(3)"; mkdir -p $(@D) $(VIEW_WORK)/$(1)/$(2); \
  $(4) > $(VIEW_WORK)/$(1)/$(2)/$(3).log 2>&1 || (tail -20 $(VIEW_WORK)/$(1)/$(2)/$(3).log; exit 1)

view_source = $(call VIEW_SOURCE_$(1),$(2))
view_dir = $(VIEW_ROOT)/$(1)/$(2)
view_files = $(2).gds $(2).lef $(foreach C,$(VIEW_CORNERS),$(2).$(C).lib) $(2).v $(2).spef $(foreach M,$(VIEW_MODES),$(2).$(M).sdc)

# LAYOUT, NETLIST AND PARASITICS
# The netlist leaves out fill and tap cells, which have no logic and no
# timing view.
define view_rules
$(call view_dir,$(1),$(2))/$(2).gds: $(call view_input,$(call view_source,$(1),$(2))/6_final.gds)
	$$(call view_run,$(1),$(2),gds,cp $(call view_source,$(1),$(2))/6_final.gds $$@)

$(call view_dir,$(1),$(2))/$(2).v: $(call view_input,$(call view_source,$(1),$(2))/6_final.odb) flow/signoff/write_netlist.tcl
	$$(call view_run,$(1),$(2),netlist,DB=$(call view_source,$(1),$(2))/6_final.odb NETLIST=$$@ $$(OPENROAD) -exit -no_init flow/signoff/write_netlist.tcl)

$(call view_dir,$(1),$(2))/$(2).spef: $(call view_input,$(call view_source,$(1),$(2))/6_final.odb) flow/views/extract.tcl
	$$(call view_run,$(1),$(2),spef,VIEW_DB=$(call view_source,$(1),$(2))/6_final.odb VIEW_SPEF=$$@ RCX_RULES=$(RCX_RULES) $$(OPENROAD_TCL) flow/views/extract.tcl)

$(call view_dir,$(1),$(2))/manifest.txt: $(addprefix $(call view_dir,$(1),$(2))/,$(call view_files,$(1),$(2)))
	@echo "views $(1) $(2) manifest"
	@{ echo "$(2) $(1) views, written at commit $$$$(git rev-parse --short HEAD)$$$$(git diff --quiet HEAD -- || echo ', with changes')"; \
	  for file in $(call view_source,$(1),$(2))/6_final.odb $(call view_source,$(1),$(2))/6_final.gds; do \
	    echo "from $$$$file of $$$$(date -r $$$$file '+%Y-%m-%d %H:%M')"; done; \
	  cd $(call view_dir,$(1),$(2)) && sha256sum $(call view_files,$(1),$(2)); } > $$@

views-$(1)-$(2): $(call view_dir,$(1),$(2))/manifest.txt $(foreach M,$(VIEW_MODES),$(VIEW_WORK)/$(1)/$(2)/$(M).readback.txt)
.PHONY: views-$(1)-$(2)
endef

# CONSTRAINTS
# The SDC is written resolved from the sign-off constraints of the mode. It
# must then read back in a fresh OpenSTA session on the netlist without a
# message and give the same slack at every corner, and it must source
# nothing.
define view_mode_rules
$(call view_dir,$(1),$(2))/$(2).$(3).sdc: $(call view_dir,$(1),$(2))/$(2).spef $(call view_input,$(call view_source,$(1),$(2))/6_final.odb) \
    $(call view_sdc_inputs,$(1)) \
    $(foreach C,$(VIEW_CORNERS),$(call view_block_libs,$(1),$(2),$(C))) flow/views/write_sdc.tcl flow/views/summary.tcl
	$$(call view_run,$(1),$(2),$(3)_sdc,$(call view_env,$(1),$(2)) VIEW_DB=$(call view_source,$(1),$(2))/6_final.odb \
	  VIEW_SPEF=$(call view_dir,$(1),$(2))/$(2).spef VIEW_MODE_SDC=$(VIEW_SDC_$(1))/$(2).$(3).sdc VIEW_SDC=$$@ \
	  VIEW_SUMMARY=$(VIEW_WORK)/$(1)/$(2)/$(3).written.txt $$(OPENROAD_TCL) flow/views/write_sdc.tcl)

$(VIEW_WORK)/$(1)/$(2)/$(3).readback.txt: $(addprefix $(call view_dir,$(1),$(2))/$(2).,$(3).sdc v spef) \
    $(foreach C,$(VIEW_CORNERS),$(call view_block_libs,$(1),$(2),$(C))) flow/views/read_sdc.tcl flow/views/summary.tcl
	@if grep -n -E '^\s*source\b' $(call view_dir,$(1),$(2))/$(2).$(3).sdc; then echo "views $(1) $(2): $(2).$(3).sdc sources a file"; exit 1; fi
	$$(call view_run,$(1),$(2),$(3)_readback,$(call view_env,$(1),$(2)) VIEW_NETLIST=$(call view_dir,$(1),$(2))/$(2).v \
	  VIEW_SPEF=$(call view_dir,$(1),$(2))/$(2).spef VIEW_SDC=$(call view_dir,$(1),$(2))/$(2).$(3).sdc \
	  VIEW_SUMMARY=$$@ $$(STA) -no_init -no_splash -exit flow/views/read_sdc.tcl)
	@if sed -n '/^SDC BEGIN/,/^SDC END/p' $(VIEW_WORK)/$(1)/$(2)/$(3)_readback.log | grep -i -E 'warning|error'; then \
	  echo "views $(1) $(2): $(2).$(3).sdc reads back with messages"; exit 1; fi
	@diff $(VIEW_WORK)/$(1)/$(2)/$(3).written.txt $$@ || (echo "views $(1) $(2): $(2).$(3).sdc times differently on the netlist"; exit 1)
	@echo "views $(1) $(2): $(2).$(3).sdc reads back clean"; cat $$@
endef

# ABSTRACTS
# The partitions' LEF and Liberty are those of the flow. The top has none in
# the flow, so its views are written here the same way, from the
# constraints without set_driving_cell, one corner a session.
define view_copy_rules
$(call view_dir,$(1),$(2))/$(2).$(3): $(call view_input,$(call view_source,$(1),$(2))/$(2).$(3))
	$$(call view_run,$(1),$(2),$(3),cp $(call view_source,$(1),$(2))/$(2).$(3) $$@)
endef

# A release whose constraints are not the flow's (B0) sources the flow's,
# stripped in the same way, and then its own limits file.
define view_model_sdc_rule
$(VIEW_WORK)/$(1)/$(2)/model_sdc/$(2).func.sdc: $(call view_sdc_inputs,$(1))
	@echo "views $(1) $(2) model_sdc"; mkdir -p $$(@D)/flow
	@for file in $(addprefix $(SDC_DIR)/,common.sdc $(2).sdc $(2).func.sdc); do \
	  grep -v set_driving_cell $$$$file > $$(@D)/flow/$$$$(basename $$$$file); done
	@printf 'source [file join [file dirname [info script]] flow $(2).func.sdc]\n' > $$@
	$(if $(VIEW_SDC_LIMITS_$(1)),@printf 'source %s\n' $(abspath $(VIEW_SDC_LIMITS_$(1))) >> $$@)
endef

define view_model_rules
$(call view_dir,$(1),$(2))/$(2).$(3).lib $(if $(filter ss,$(3)),$(call view_dir,$(1),$(2))/$(2).lef &): \
    $(call view_dir,$(1),$(2))/$(2).spef $(call view_input,$(call view_source,$(1),$(2))/6_final.odb) \
    $(VIEW_WORK)/$(1)/$(2)/model_sdc/$(2).func.sdc $(call view_block_libs,$(1),$(2),$(3)) flow/views/timing_model.tcl
	$$(call view_run,$(1),$(2),$(3)_model,LEVEL=$(2) CORNER=$(3) VIEW_LIBS="$(call view_libs,$(1),$(2),$(3))" \
	  VIEW_DB=$(call view_source,$(1),$(2))/6_final.odb VIEW_SPEF=$(call view_dir,$(1),$(2))/$(2).spef \
	  VIEW_MODEL_SDC=$(VIEW_WORK)/$(1)/$(2)/model_sdc/$(2).func.sdc VIEW_LIBERTY=$(call view_dir,$(1),$(2))/$(2).$(3).lib \
	  $(if $(filter ss,$(3)),VIEW_LEF=$(call view_dir,$(1),$(2))/$(2).lef) $$(OPENROAD_TCL) flow/views/timing_model.tcl)
endef

$(foreach R,$(VIEW_RELEASES),$(foreach L,$(LEVELS),\
  $(eval $(call view_rules,$(R),$(L)))\
  $(foreach M,$(VIEW_MODES),$(eval $(call view_mode_rules,$(R),$(L),$(M))))\
  $(if $(filter $(L),$(PARTITIONS)),\
    $(foreach F,lef $(foreach C,$(VIEW_CORNERS),$(C).lib),$(eval $(call view_copy_rules,$(R),$(L),$(F)))),\
    $(eval $(call view_model_sdc_rule,$(R),$(L)))\
    $(foreach C,$(VIEW_CORNERS),$(eval $(call view_model_rules,$(R),$(L),$(C)))))))

# TARGETS
$(foreach R,$(VIEW_RELEASES),$(eval views-$(R): $(foreach L,$(LEVELS),views-$(R)-$(L))))
$(foreach L,$(LEVELS),$(eval views-$(L): $(foreach R,$(VIEW_RELEASES),views-$(R)-$(L))))
views: $(foreach R,$(VIEW_RELEASES),views-$(R))
