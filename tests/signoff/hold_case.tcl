# LIBRARIES AND NETLIST
set platform $::env(FLOW_HOME)/platforms/asap7
read_lef $platform/lef/asap7_tech_1x_201209.lef
read_lef $platform/lef/asap7sc7p5t_28_R_1x_220121a.lef
foreach lib {INVBUF_RVT_FF_nldm_220122.lib.gz SIMPLE_RVT_FF_nldm_211120.lib.gz SEQ_RVT_FF_nldm_220123.lib} {
  read_liberty $platform/lib/NLDM/asap7sc7p5t_$lib
}
read_verilog $::env(CASE)/mini_top.v
read_verilog $::env(CASE)/mini_part.v
link_design mini_top

# FLOORPLAN AND PLACEMENT
initialize_floorplan -site asap7sc7p5t -die_area {0 0 30 30} -core_area {1.08 1.08 28.92 28.92}
source $platform/openRoad/make_tracks.tcl
place_pins -hor_layers M4 -ver_layers M5
global_placement -density 0.5
detailed_placement

# HOLD REPAIR
# The skewed case needs so many hold buffers that they exceed 10% of the
# cell area.
read_sdc $::env(CASE)/mini.sdc
set_propagated_clock [all_clocks]
source $platform/setRC.tcl
estimate_parasitics -placement
repair_timing -hold -hold_margin 5
detailed_placement
write_db $::env(DB)
