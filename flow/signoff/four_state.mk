# FOUR-STATE RUN
# Icarus keeps every flop unknown until its reset acts, so a control output
# left unknown after both resets points to a flop that the reset misses.
FOUR_STATE_OUT = $(abspath $(BUILD))/four_state
FOUR_STATE_SELFTEST_OUT = $(abspath $(BUILD))/four_state_selftest
FOUR_STATE_PATCH = tests/four_state/fill_request_reset.patch

.PHONY: four-state four-state-selftest

four-state:
	@$(MAKE) --no-print-directory -C tests/four_state four-state ROOT=$(CURDIR) BUILD=$(FOUR_STATE_OUT)

# The run must fail on a copy of the RTL in which the banks' fill-request
# flag has lost its reset, and it must name bank_valid. A patch that no
# longer applies fails the self-test too.
four-state-selftest: four-state $(FOUR_STATE_PATCH)
	@rm -rf $(FOUR_STATE_SELFTEST_OUT)
	@mkdir -p $(FOUR_STATE_SELFTEST_OUT)
	@cp -r rtl $(FOUR_STATE_SELFTEST_OUT)/rtl
	@patch --batch --quiet -d $(FOUR_STATE_SELFTEST_OUT) -p1 < $(FOUR_STATE_PATCH)
	@if $(MAKE) --no-print-directory -C tests/four_state four-state ROOT=$(CURDIR) \
	  RTL_DIR=$(FOUR_STATE_SELFTEST_OUT)/rtl BUILD=$(FOUR_STATE_SELFTEST_OUT) > $(FOUR_STATE_SELFTEST_OUT)/selftest.log 2>&1; then \
	  echo "selftest: the four-state run passed with the fill-request reset removed"; exit 1; fi
	@grep -m 1 "^unknown control output" $(FOUR_STATE_SELFTEST_OUT)/selftest.log; grep "^FOUR STATE" $(FOUR_STATE_SELFTEST_OUT)/selftest.log
	@grep -q "^FOUR STATE FAIL" $(FOUR_STATE_SELFTEST_OUT)/selftest.log
	@grep -q "^unknown control output .*bank_valid [0-9a-f]*x" $(FOUR_STATE_SELFTEST_OUT)/selftest.log
	@echo "selftest: the four-state run failed on the missing reset, as it must"
