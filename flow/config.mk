# PLATFORM
PLATFORM_DIR := $(FLOW_HOME)/platforms/asap7
LIB_DIR := $(PLATFORM_DIR)/lib/NLDM
TECH_LEF := $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef
SET_RC := $(PLATFORM_DIR)/setRC.tcl
MAKE_TRACKS := $(PLATFORM_DIR)/openRoad/make_tracks.tcl
SITE := asap7sc7p5t

# Threshold flavours: the first gives the flops, ties and clock buffers. RVT stays
# in the list because the clock-gate wrapper instantiates ICGx1_ASAP7_75t_R.
VT_LIST := LVT RVT SLVT
SLVT_MAX_PCT := 35
vt_tag = $(patsubst %VT,%,$(1))
VT_TAGS := $(foreach vt,$(VT_LIST),$(call vt_tag,$(vt)))
PRIMARY_TAG := $(firstword $(VT_TAGS))

lib_set = $(LIB_DIR)/asap7sc7p5t_AO_$(1)VT_$(2)_nldm_211120.lib.gz \
          $(LIB_DIR)/asap7sc7p5t_INVBUF_$(1)VT_$(2)_nldm_220122.lib.gz \
          $(LIB_DIR)/asap7sc7p5t_OA_$(1)VT_$(2)_nldm_211120.lib.gz \
          $(LIB_DIR)/asap7sc7p5t_SIMPLE_$(1)VT_$(2)_nldm_211120.lib.gz \
          $(LIB_DIR)/asap7sc7p5t_SEQ_$(1)VT_$(2)_nldm_220123.lib
SS_LIBS := $(foreach t,$(VT_TAGS),$(call lib_set,$(t),SS))
FF_LIBS := $(foreach t,$(VT_TAGS),$(call lib_set,$(t),FF))
TT_LIBS := $(foreach t,$(VT_TAGS),$(call lib_set,$(t),TT))
DFF_LIB := $(LIB_DIR)/asap7sc7p5t_SEQ_$(PRIMARY_TAG)VT_SS_nldm_220123.lib
SC_LEFS := $(foreach t,$(VT_TAGS),$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(t)_1x_220121a.lef)

TIE_LO := TIELOx1_ASAP7_75t_$(PRIMARY_TAG) L
TIE_HI := TIEHIx1_ASAP7_75t_$(PRIMARY_TAG) H
TAP_CELL := TAPCELL_ASAP7_75t_$(PRIMARY_TAG)
DRIVER_CELL := BUFx2_ASAP7_75t_$(PRIMARY_TAG)
SCAN_FLOP := SDFHx1_ASAP7_75t_

# The platform bars the xp and x1p cells. The Q-output and asynchronous flops
# have no scan twin, so every flop maps to DFFHQNx1 and an inverter.
DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* DFFLQx4* DFFASRHQNx1*

# LEVELS
LEVELS := tex_desc tex_slice pavia_tex
PARTITIONS := tex_desc tex_slice

RTL_ROOT ?= rtl
COMMON_SRC = $(RTL_ROOT)/common/pavia_pkg.sv $(filter-out %/pavia_pkg.sv,$(sort $(wildcard $(RTL_ROOT)/common/*.sv)))
SRC_tex_desc = $(COMMON_SRC) $(sort $(wildcard $(RTL_ROOT)/desc/*.sv))
SRC_tex_slice = $(COMMON_SRC) $(sort $(wildcard $(RTL_ROOT)/slice/*.sv))
SRC_pavia_tex = $(COMMON_SRC) $(sort $(wildcard $(RTL_ROOT)/top/*.sv $(RTL_ROOT)/desc/*.sv $(RTL_ROOT)/slice/*.sv))
BLACKBOX_tex_desc :=
BLACKBOX_tex_slice :=
BLACKBOX_pavia_tex := tex_desc tex_slice

MACROS_tex_desc := fakeram7_64x256 fakeram_256x64
MACROS_tex_slice := fakeregfile_64x64
# The top's blocks stand in its macro list so that their clock pins leave the
# net before the tree as the SRAMs' do, and top_clock.tcl gives them a trunk.
MACROS_pavia_tex := $(PARTITIONS)
MACRO_LEFS_tex_desc = $(foreach m,$(MACROS_tex_desc),$(PLATFORM_DIR)/lef/$(m).lef)
MACRO_LEFS_tex_slice = $(foreach m,$(MACROS_tex_slice),$(PLATFORM_DIR)/lef/$(m).lef)
MACRO_LEFS_pavia_tex = $(foreach p,$(PARTITIONS),$(BUILD)/$(p)/$(p).lef)

# The fakeram views are typical only; the SDC derates them.
MACRO_SS_LIBS_tex_desc = $(foreach m,$(MACROS_tex_desc),$(LIB_DIR)/$(m).lib)
MACRO_SS_LIBS_tex_slice = $(foreach m,$(MACROS_tex_slice),$(LIB_DIR)/$(m).lib)
MACRO_SS_LIBS_pavia_tex = $(foreach p,$(PARTITIONS),$(BUILD)/$(p)/$(p).ss.lib)
MACRO_FF_LIBS_tex_desc = $(MACRO_SS_LIBS_tex_desc)
MACRO_FF_LIBS_tex_slice = $(MACRO_SS_LIBS_tex_slice)
MACRO_FF_LIBS_pavia_tex = $(foreach p,$(PARTITIONS),$(BUILD)/$(p)/$(p).ff.lib)

# SYNTHESIS
SYNTH_LIBS = $(SS_LIBS)
CLOCK_PERIOD_PS := 943
ABC_SCRIPT := flow/synth/abc_delay.script
ABC_LOAD_FF := 3.898
SYNTH_SETTINGS = $(VT_LIST) $(DONT_USE) $(CLOCK_PERIOD_PS) $(ABC_LOAD_FF)

# FLOORPLAN
# A partition's utilization counts its standard cells and macros over the core,
# the top's its standard cells over the core outside the blocks. The aspect
# ratio is height over width of the plan's outline.
UTIL_tex_desc := 0.52
ASPECT_tex_desc := 4.742
UTIL_tex_slice := 0.54
ASPECT_tex_slice := 0.468

# The utilization targets hold for the final database, so the core is sized for
# the synthesized area times its growth to the finished level (scan flops,
# taps, repair buffers, clock tree, hold buffers). The tree and the hold
# buffers add about 5 points after placement.
# tex_desc's core is capped by its die goal of 32,800 um2. After the request
# windows took their own holding registers, the synthesized area times the
# growth that the last placement showed (1.44) needs a core of about 35,000
# um2 at 52%, so the core is sized to the die goal instead, and the final
# utilization stands over 52%. The growth is set so that the die stays within
# the goal for the synthesized area of the RTL it builds (1.23 for 9,911 um2 at
# commit bb0a67e).
# tex_slice at a growth of 1.36 ended at 54.10% after its ECO stage (flow of
# commit 536fb0b), so its growth is 1.38, which still fits its die goal.
GROWTH_tex_desc := 1.23
GROWTH_tex_slice := 1.38
UTIL_pavia_tex := 0.45
CHANNEL_UM := 10
SPINE_UM := 10
MACRO_HALO_UM := 2
MACRO_PIN_BAND_UM := 4
TAP_DISTANCE_UM := 25
ROUTING_LAYERS_tex_desc := M1-M6
ROUTING_LAYERS_tex_slice := M1-M6
ROUTING_LAYERS_pavia_tex := M1-M7
SIGNAL_MIN_LAYER := M2
CLOCK_MIN_LAYER := M4
FLOORPLAN_SETTINGS = $(UTIL_$(1)) $(GROWTH_$(1)) $(ASPECT_$(1)) $(CHANNEL_UM) $(SPINE_UM) $(MACRO_HALO_UM) $(MACRO_PIN_BAND_UM) $(TAP_DISTANCE_UM) $(ROUTING_LAYERS_$(1))

# PLACEMENT
PLACE_DENSITY := 0.62
PLACE_PAD := 1
PLACE_REPAIR_TIMING := 1
# The top is placed timing-driven like the partitions since its floorplan keeps
# the resizer off the nets that join only block and top pins. Buffers on the
# quad nets could only stand in the spine, 80 um from both ends, and made the
# top's placement diverge. The two settings below serve a level placed for
# wire length, which no level is at present.
PLACE_DRIVEN_tex_desc := 1
PLACE_DRIVEN_tex_slice := 1
PLACE_DRIVEN_pavia_tex := 1
WIRE_PLACE_OVERFLOW := 0.5
WIRE_PLACE_DISPLACEMENT_UM := 2000 400
SETUP_MARGIN_PS := 0
PLACE_SETTINGS = $(or $(PLACE_DENSITY_$(L)),$(PLACE_DENSITY)) $(PLACE_PAD) $(PLACE_REPAIR_TIMING) $(SETUP_MARGIN_PS)
SLACK_TARGET_PS := -47
PLACED_UTIL_MAX := 0.72

# CLOCK TREE
# Clock buffers are of the flops' flavour.
CTS_BUFFER_SIZES := 4 8 12
# Hold is repaired with 8 ps to spare, since flat timing across the levels
# reads a few ps worse than a block alone. Hold buffers must stay under 10% of
# the cell area; the count limit is looser, since a hold buffer is small.
HOLD_MARGIN_PS := 8
HOLD_BUFFER_PERCENT := 15
HOLD_CELLS := HB*_ASAP7_75t_$(PRIMARY_TAG)
# tex_desc's gated branches hang 10 to 20 leaf buffers on 100 to 130 um of
# wire, and its leaf inputs reached 123 ps at SS. Tree buffers every 35 um and
# clock wires cut at 50 um bring its worst clock pin to 49 ps in the tree
# stage's estimate. The SRAM clock pins' load needs a BUFx8, since a BUFx4
# drove them at 85 ps (tex_desc in the tree stage, tex_slice after routing).
# A clock pin further than CLOCK_REPEATER_UM from its root buffers gets
# repeaters on the way.
CLOCK_BUFFER_DISTANCE_UM_tex_desc := 35
CLOCK_WIRE_MAX_UM_tex_desc := 50
SRAM_CLOCK_BUFFER := 8
CLOCK_REPEATER_UM := 50
# The tree builder balances each gated net on its own, so tex_desc's registers
# on short ungated branches arrived 140 ps before those behind its gates.
# Its early leaves get delay buffers until every leaf's mean arrival is within
# 50 ps of the latest, which left 53 ps between its registers in the tree
# stage's estimate.
CLOCK_SKEW_TARGET_PS_tex_desc := 50
CTS_SETTINGS = $(CLOCK_REPEATER_UM) $(CLOCK_SKEW_TARGET_PS_$(L)) $(CLOCK_BUFFER_DISTANCE_UM_$(L)) $(CLOCK_WIRE_MAX_UM_$(L)) $(or $(SRAM_CLOCK_BUFFER_$(L)),$(SRAM_CLOCK_BUFFER)) $(HOLD_CELLS) $(CTS_BUFFER_SIZES) $(HOLD_MARGIN_PS) $(or $(HOLD_BUFFER_PERCENT_$(L)),$(HOLD_BUFFER_PERCENT)) $(SETUP_MARGIN_PS)

# ROUTING
GRT_ADJUSTMENT := 0.25
# tex_desc is tall and narrow, and its nets run north-south on M3 and M5.
# M2 keeps half its tracks for the pin access of the M1 pins, and the layers
# above M3, which hold few pins, keep little. With 0.25 on every layer its
# placed nets overflowed M3 and M5 by about 80,000 and never cleared.
GRT_ADJUSTMENT_tex_desc := M2 0.5 M3 0.15 M4 0.15 M5 0.05 M6 0.1
# The top's north-south nets all pass the 10 um spine beside u_slice0, on
# M3, M5 and M7, and with 0.25 on every layer its global route left 702 of
# overflow there after 50 iterations. With tex_desc's adjustments, M7 at 0.1,
# it ends without overflow after one.
GRT_ADJUSTMENT_pavia_tex := M2 0.5 M3 0.15 M4 0.15 M5 0.05 M6 0.1 M7 0.1
# Setup repair on global-route parasitics ran over 40 minutes in tex_desc
# without ending its first pass (1,119 endpoints, most on the stall's gate
# enables and the request outputs), so tex_desc goes to detailed routing
# with the repair of its tree stage and the slack read there.
GROUTE_SETUP_REPAIR := 1
GROUTE_SETUP_REPAIR_tex_desc := 0
# At the top, the global routes of the tree detour around the blocks, whose
# abstracts close M1 to M6, and read up to 258 ps of skew that the tree stage
# did not see. Hold repair on them ran 20 minutes on 557 endpoints without
# ending an iteration, and setup repair ended at -198 ps on scan hops. The top
# goes to detailed routing with the repair of its tree stage, and what misses
# stands in the pending list.
GROUTE_SETUP_REPAIR_pavia_tex := 0
GROUTE_HOLD_REPAIR := 1
GROUTE_HOLD_REPAIR_pavia_tex := 0
# Hold repair on tex_desc's global routes ran over 40 minutes with 16 cells of
# overflow, since each hold buffer reroutes its nets and checks the whole
# overflow again (1efe5bd). Its hold is repaired in the tree stage and again
# on extracted parasitics in the ECO stage.
GROUTE_HOLD_REPAIR_tex_desc := 0
ROUTE_SETTINGS = $(HOLD_CELLS) $(or $(GRT_ADJUSTMENT_$(L)),$(GRT_ADJUSTMENT)) $(or $(GROUTE_SETUP_REPAIR_$(L)),$(GROUTE_SETUP_REPAIR)) $(or $(GROUTE_HOLD_REPAIR_$(L)),$(GROUTE_HOLD_REPAIR)) $(HOLD_MARGIN_PS) $(or $(HOLD_BUFFER_PERCENT_$(L)),$(HOLD_BUFFER_PERCENT)) $(SETUP_MARGIN_PS)

# FINISHING
# Fill comes after detailed routing, so it holds no metal: decap cells placed
# there can break spacing to the wires.
FILL_CELLS := FILLERxp5_ASAP7_75t_ FILLER_ASAP7_75t_
RCX_RULES := $(PLATFORM_DIR)/rcx_patterns.rules
# REPAIR ON THE ROUTED DATABASE
# Hold, slew and setup are repaired on global-route parasitics, and the
# detailed routes change them by a few ps and a few nets. The ECO stage
# repairs them again on the extracted routes and routes the level again from
# a new global route. At the top it also repairs the long scan hops and
# scan nets, which the top's global route leaves alone.
# tex_desc's final database is made from its routed one. Its ECO stage
# failed to route the level again in all three forms tried (every net,
# the whole level after an incremental repair, and the changed nets in
# route rounds), with the violations in the bands of its east request pin
# groups (runs/desc_eco_incremental.rst). The incremental form below runs
# when tex_desc is put back in the list.
# The top's final database is made from its routed one too. Its ECO stage
# routes every net again and took 4 h 10 min after a route of 2 h 10 min, so
# the top's hold and scan-hop misses stand in the pending list. The stage
# runs as before when pavia_tex is put back in the list.
ECO_LEVELS := tex_slice
# tex_desc's ECO stage reroutes only the nets that its repair changed
# (flow/pnr/eco_incremental.tcl), in the B0 stage's route rounds, each of
# ECO_ROUTE_ITERATIONS + 1 passes. The other levels were built with a reroute
# of every net.
ECO_INCREMENTAL_LEVELS := tex_desc
ECO_ROUTE_ITERATIONS := 3
ECO_ROUTE_ROUNDS := 8
ECO_SETTINGS = $(HOLD_CELLS) $(or $(GRT_ADJUSTMENT_$(L)),$(GRT_ADJUSTMENT)) $(HOLD_MARGIN_PS) $(or $(HOLD_BUFFER_PERCENT_$(L)),$(HOLD_BUFFER_PERCENT)) $(SETUP_MARGIN_PS)$(if $(filter $(L),$(ECO_INCREMENTAL_LEVELS)), $(ECO_ROUTE_ITERATIONS) $(ECO_ROUTE_ROUNDS))

# The reroute of every net in the ECO stage moves slack by a few ps, so the
# last misses are fixed on the routed database by threshold flavour alone,
# which keeps every wire. The flow's extraction read tex_slice's setup within
# 1.3 ps of sign-off either way and its hold within 0.1 ps (ninth, eleventh
# and twelfth runs), which the margins cover. At 3 and 5 ps the twelfth
# build's in_valid register kept -6.1 ps, since its leaf's RVT buffer left it
# +2.5 ps and a neighbour's hold 4.4 ps.
TOUCH_SETUP_MARGIN_PS := 2
TOUCH_HOLD_MARGIN_PS := 4
TOUCH_SETTINGS = $(TOUCH_SETUP_MARGIN_PS) $(TOUCH_HOLD_MARGIN_PS)
final_input = $(if $(filter $(1),$(ECO_LEVELS)),6_touch,6_route)

FINAL_SETTINGS = $(FILL_CELLS) $(call final_input,$(L))
GDS_FILES := $(foreach t,$(VT_TAGS),$(PLATFORM_DIR)/gds/asap7sc7p5t_28_$(t)_220121a.gds)
# The fakeram and fakeregfile views have no layout.
GDS_ALLOW_EMPTY := fake.*
