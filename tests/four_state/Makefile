ROOT ?= ../..
BUILD ?= $(ROOT)/build/four_state
RTL_DIR ?= $(ROOT)/rtl
IVERILOG ?= iverilog
VVP ?= vvp
CELLS = $(FLOW_HOME)/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v
PACKAGE = $(RTL_DIR)/common/pavia_pkg.sv
RTL = $(filter-out %/pavia_pkg.sv,$(wildcard $(RTL_DIR)/common/*.sv)) \
      $(wildcard $(RTL_DIR)/desc/*.sv $(RTL_DIR)/slice/*.sv $(RTL_DIR)/top/*.sv $(ROOT)/models/*.sv)

.PHONY: four-state

four-state: $(BUILD)/four_state.vvp
	$(VVP) -n $< > $(BUILD)/four_state.log; cat $(BUILD)/four_state.log
	grep -q "^FOUR STATE PASS" $(BUILD)/four_state.log

$(BUILD)/four_state.vvp: four_state_tb.sv $(PACKAGE) $(RTL) $(CELLS) Makefile
	mkdir -p $(BUILD)
	$(IVERILOG) -g2012 -o $@ -s four_state_tb $(PACKAGE) four_state_tb.sv $(RTL) $(CELLS)
