ROOT ?= ../..
BUILD ?= $(ROOT)/build/four_state
IVERILOG ?= iverilog
VVP ?= vvp
CELLS = $(FLOW_HOME)/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v
PACKAGE = $(ROOT)/rtl/common/pavia_pkg.sv
RTL = $(filter-out %/pavia_pkg.sv,$(wildcard $(ROOT)/rtl/common/*.sv)) \
      $(wildcard $(ROOT)/rtl/desc/*.sv $(ROOT)/rtl/slice/*.sv $(ROOT)/rtl/top/*.sv $(ROOT)/models/*.sv)

.PHONY: four-state

four-state: $(BUILD)/four_state.vvp
	$(VVP) -n $< > $(BUILD)/four_state.log; cat $(BUILD)/four_state.log
	grep -q "^FOUR STATE PASS" $(BUILD)/four_state.log

$(BUILD)/four_state.vvp: four_state_tb.sv $(PACKAGE) $(RTL) Makefile
	mkdir -p $(BUILD)
	$(IVERILOG) -g2012 -o $@ -s four_state_tb $(PACKAGE) four_state_tb.sv $(RTL) $(CELLS)
