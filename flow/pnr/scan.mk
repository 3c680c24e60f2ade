# SCAN CHAINS
# The stitched database must pass the floorplan rules and the chain rules.
define stitch_check_rule
floorplan-check-stitched-$(1): $(BUILD)/$(1)/4_stitch.odb
	@$$(call level_env,$(1)) $$(CHECK) --level $(1) --scanned --stitched --db $$< $$(quiet)
.PHONY: floorplan-check-stitched-$(1)
endef

$(foreach L,$(LEVELS),$(eval $(call stitch_check_rule,$(L))))

floorplan-check-stitched: $(foreach L,$(LEVELS),floorplan-check-stitched-$(L))

# SELF-TEST
# The small cases have the scan ports of a partition, so they are stitched
# and checked as tex_slice. One with two synchronizers must stitch with the
# synchronizers at the chain heads and shift in simulation. One with three
# synchronizers and no other flop must fail. The chain check must fail on a
# case stitched badly by hand (a chain ends on a first stage, one is three
# times as long, one crosses clocks) and on the placed tex_desc, which is
# not stitched yet. That database is read, not made, so the self-test never
# starts the flow, and it fails when the file is missing.
SCAN_SELFTEST = $(BUILD)/scan_stitch_selftest
SCAN_CASE_LEFS = $(TECH_LEF) $(firstword $(SC_LEFS))

$(SCAN_SELFTEST)/%/4_place.odb: tests/signoff/scan/stitch_case.py
	@mkdir -p $(@D)
	@$(OPENROAD_PY) $< $(@D) $* > $(@D)/case.log 2>&1 || (tail -5 $(@D)/case.log; exit 1)

# $(1) the expected verdict, $(2) a name, $(3) a line the log must hold, $(4) the command.
define scan_expect
	@if $(4) > $(SCAN_SELFTEST)/$(2).log 2>&1; then result=PASS; else result=FAIL; fi; \
	grep -hE '^(chain |scan stitch|CHECK)|^FAIL.*(scan|chain|flop)' $(SCAN_SELFTEST)/$(2).log | sed 's/^/  /'; \
	if [ $$result != $(1) ]; then echo "selftest $(2): $$result, expected $(1); see $(SCAN_SELFTEST)/$(2).log"; exit 1; fi; \
	if ! grep -q '$(3)' $(SCAN_SELFTEST)/$(2).log; then echo "selftest $(2): no line with '$(3)'"; exit 1; fi; \
	echo "selftest $(2): $(1) as expected"
endef

scan-stitch-selftest: $(foreach case,synchronizers synchronizers_only misstitched,$(SCAN_SELFTEST)/$(case)/4_place.odb)
	@rm -f $(SCAN_SELFTEST)/*/4_stitch.odb $(SCAN_SELFTEST)/stitch_case.v
	$(call scan_expect,PASS,stitch_synchronizers,first u_sync0.stage1_reg,\
	  LEVEL=tex_slice OUT_DIR=$(SCAN_SELFTEST)/synchronizers $(OPENROAD_PY) flow/pnr/scan_stitch.py)
	@DB=$(SCAN_SELFTEST)/synchronizers/4_stitch.odb NETLIST=$(SCAN_SELFTEST)/stitch_case.v \
	  $(OPENROAD) -exit -no_init $(SIGNOFF_SCRIPTS)/write_netlist.tcl > $(SCAN_SELFTEST)/netlist.log 2>&1
	$(call scan_expect,PASS,shift_synchronizers,CHECK scan_shift PASS,\
	  $(SIGNOFF_ODB) $(SIGNOFF_SCRIPTS)/scan_shift.py --level stitch_case --top stitch_case \
	  --netlist $(SCAN_SELFTEST)/stitch_case.v --lef $(SCAN_CASE_LEFS) --models $(SIGNOFF_CELL_MODELS) \
	  --work $(SCAN_SELFTEST)/shift)
	$(call scan_expect,FAIL,stitch_synchronizers_only,ends on the synchronizer first stage,\
	  LEVEL=tex_slice OUT_DIR=$(SCAN_SELFTEST)/synchronizers_only $(OPENROAD_PY) flow/pnr/scan_stitch.py)
	@test ! -e $(SCAN_SELFTEST)/synchronizers_only/4_stitch.odb || (echo "selftest: the failed stitch wrote a database"; exit 1)
	$(call scan_expect,FAIL,check_unstitched,scan flops on no chain,\
	  $(call level_env,tex_desc) $(CHECK) --level tex_desc --scanned --stitched --db $(BUILD)/tex_desc/4_place.odb)
	$(call scan_expect,FAIL,check_misstitched,ends on the synchronizer first stage,\
	  $(call level_env,tex_slice) $(CHECK) --level tex_slice --scanned --stitched --db $(SCAN_SELFTEST)/misstitched/4_place.odb)
	@grep -q "crosses clock domains" $(SCAN_SELFTEST)/check_misstitched.log
	@grep -q "differ by more than 10%" $(SCAN_SELFTEST)/check_misstitched.log
	@echo "selftest: the stitcher and the chain check failed on their bad inputs and passed the good one"

.PHONY: floorplan-check-stitched scan-stitch-selftest
