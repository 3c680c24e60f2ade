# PROOFS
# Most of these settle surviving mutants. line_numbering proves a property of the address stage that
# the coalescer's compaction relies on.
# A proof passes only when every one of its SBY tasks ends with PASS. An error, a time-out or an
# undecided proof fails it.
FORMAL_OUT = $(BUILD)/formal
FORMAL_CHANGED = $(FORMAL_OUT)/changed
FORMAL_TIMEOUT ?= 900
FORMAL_PROOFS := remainder_clamp descriptor_hold line_flags_reset coalescer_reset wait_buffer_free place_gate line_numbering \
  review_line_scheduler

.PHONY: formal $(addprefix formal-,$(FORMAL_PROOFS))

formal: $(addprefix formal-,$(FORMAL_PROOFS))

# The proofs read the changed copies from build/formal/changed, so BUILD must be build.
$(FORMAL_CHANGED)/%.sv: formal/changed_rtl.py FORCE
	@$(PYTHON) formal/changed_rtl.py $(FORMAL_CHANGED) $*

FORCE:

formal-remainder_clamp: $(FORMAL_CHANGED)/remainder_step_changed.sv
formal-descriptor_hold: $(FORMAL_CHANGED)/descriptor_memory_fresh.sv $(FORMAL_CHANGED)/descriptor_memory_held.sv
formal-line_flags_reset: $(FORMAL_CHANGED)/line_flags_changed.sv
formal-coalescer_reset: $(FORMAL_CHANGED)/line_coalescer_changed.sv

$(addprefix formal-,$(FORMAL_PROOFS)): formal-%:
	@mkdir -p $(FORMAL_OUT)
	@cd formal && timeout $(FORMAL_TIMEOUT) sby -f --prefix ../$(FORMAL_OUT)/$* $*.sby > ../$(FORMAL_OUT)/$*.log 2>&1; \
	status=$$?; \
	grep -h "DONE" ../$(FORMAL_OUT)/$*.log | sed 's/^SBY *[0-9:]* /  /'; \
	if [ $$status -ne 0 ] || ! grep -q "DONE (PASS" ../$(FORMAL_OUT)/$*.log \
	  || grep "DONE" ../$(FORMAL_OUT)/$*.log | grep -qv "DONE (PASS"; then \
	  echo "formal $*: FAIL, see $(FORMAL_OUT)/$*.log"; exit 1; fi; \
	echo "formal $*: PASS"
