include = "signoff/tex_slice.limits.toml"
name = "tex_slice_b0"
design = "designs/tex_slice.json"

[vars]
a0 = "build/tex_slice"
b0 = "build/b0"

[files]
synth = "$a0/1_synth.v"
odb = "$b0/tex_slice/6_final.odb"
gds = "$b0/tex_slice/6_final.gds"

# MODES
[[mode]]
name = "func"
sdc = ["eco/sdc/tex_slice.func.sdc"]

[[mode]]
name = "shift"
sdc = ["eco/sdc/tex_slice.shift.sdc"]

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
name = ["req_*"]
input_ns = [0.030, 0.785]           # grant and crossbar in tex_desc, and spine; tex_desc holds 30 ps
output_ns = [0.0, 0.805]            # spine and grant loop in tex_desc

[[timing.port]]
name = ["bank_*"]
input_ns = [0.0, 0.663]             # the top's 613 and 50 for its port buffer
output_ns = [0.0, 0.663]

[[timing.port]]
name = ["rst"]
input_ns = [0.0, 0.4]               # reset synchronizer in the south strip, up to 300 um away

[[timing.port]]
name = ["slice_id", "inv", "fill_*"]
input_ns = [0.0, 0.4]               # top register up to 300 um away

[[timing.port]]
name = ["miss_*"]
input_ns = [0.0, 0.4]
output_ns = [0.0, 0.615]

[[timing.port]]
name = ["slice_idle", "evt_*"]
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
name = "fakeregfile_64x64"
model = ["models/fakeregfile_64x64.sv"]

# CONSTANT OUTPUTS
[[allow]]
what = "constant_output"
names = ["bank_data[13]", "bank_data[55]", "bank_data[97]", "bank_data[139]", "miss_data[41]", "miss_data[42]", "miss_data[43]", "miss_data[44]", "miss_data[45]", "miss_data[46]", "miss_data[47]"]
reason = "The entry fields are five bits wide for up to 24 miss entries, and the 12 entries built use four, so their top bit is 0; miss_data bits 47 to 42 are spare in the interface note."

# SCAN
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "Scan flops are swapped in and stitched during placement, so the RTL has only the scan ports, with scan_out tied low."

[[mutants.keep]]
module = "fakeregfile_64x64"
reason = "behavioural model of a kit register-file macro, not design RTL"
