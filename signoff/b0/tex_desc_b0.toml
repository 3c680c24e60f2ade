include = "signoff/tex_desc.limits.toml"
name = "tex_desc_b0"
design = "designs/tex_desc.json"

[vars]
a0 = "build/tex_desc"
b0 = "build/b0"

[files]
synth = "$a0/1_synth.v"
odb = "$b0/tex_desc/6_final.odb"
gds = "$b0/tex_desc/6_final.gds"

# MODES
[[mode]]
name = "func"
sdc = ["eco/sdc/tex_desc.func.sdc"]

[[mode]]
name = "shift"
sdc = ["eco/sdc/tex_desc.shift.sdc"]

# B0 LIMITS
# The reliability review raised the hold uncertainty from 5 to 10 ps. The
# data-net slew limit of 80 ps is set in the SDC, since the locked limits
# hold max_slew_ns at 100 ps and no other file may set it again.
[[timing.clock]]
name = ["clk"]
modes = ["func"]
uncertainty_ns = [0.010, 0.028]

[[timing.clock]]
name = ["scan_clk"]
modes = ["shift"]
uncertainty_ns = [0.010, 0.028]

# ECO
# B0 starts from the routed A0 database. It adds and resizes cells and routes
# their nets again; the clock tree, ports, pins and outline stay.
[frozen]
start = "$a0/6_final.odb"
keep = ["ports", "logic", "clock_tree", "placement", "pins", "pin_order", "outline"]

# PORT BUDGETS
[[timing.port]]
name = ["quad_valid", "quad_ready", "quad_u", "quad_v", "quad_level", "quad_desc", "quad_layer", "quad_view", "quad_tag", "quad_mask"]
input_ns = [0.0, 0.427]             # the top's 377 and 50 for its port buffer
output_ns = [0.0, 0.427]

[[timing.port]]
name = ["req_*"]
input_ns = [0.0, 0.125]             # slice register and spine
output_ns = [0.0, 0.145]            # spine and slice input register

[[timing.port]]
name = ["rst"]
input_ns = [0.0, 0.4]               # reset synchronizer in the south strip, up to 300 um away

[[timing.port]]
name = ["quad_hold", "cfg_*"]
input_ns = [0.0, 0.4]               # top register up to 300 um away

[[timing.port]]
name = ["rec_*"]
input_ns = [0.0, 0.4]
output_ns = [0.0, 0.615]

[[timing.port]]
name = ["desc_idle", "evt_*"]
output_ns = [0.0, 0.615]

[[timing.port]]
name = ["scan_*"]
modes = ["shift"]
input_ns = [0.0, 5.0]               # the tester's 4.0 and 1.0 for the top's wire
output_ns = [0.0, 5.0]

[[timing.port]]
name = ["scan_*"]
modes = ["func"]
input_ns = [0.0, 0.4]               # the tester's 0.09 and the top's wire
output_ns = [0.0, 0.4]

# MACROS
[[macro]]
name = "fakeram7_64x256"
model = ["models/fakeram7_64x256.sv"]

[[macro]]
name = "fakeram_256x64"
model = ["models/fakeram_256x64.sv"]

# CONSTANT OUTPUTS
[[allow]]
what = "constant_output"
names = ["rec_data[28]", "rec_data[29]", "rec_data[30]", "rec_data[31]", "rec_data[40]", "rec_data[41]", "rec_data[42]", "rec_data[52]", "rec_data[53]", "rec_data[63]", "rec_data[64]", "rec_data[75]"]
reason = "The coalescer numbers lines in the order in which the texels first name them, so texel k's line slot is at most k, and the upper bits of the slots of texels 0 to 4 are always 0."

# SCAN
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "Scan flops are swapped in and stitched during placement, so the RTL has only the scan ports, with scan_out tied low."

[[mutants.keep]]
module = "fakeram7_64x256"
reason = "behavioural model of a kit SRAM macro, not design RTL"

[[mutants.keep]]
module = "fakeram_256x64"
reason = "behavioural model of a kit SRAM macro, not design RTL"

