include = "signoff/pavia_tex.limits.toml"
name = "pavia_tex_b0"
design = "design.json"

[vars]
a0 = "build/pavia_tex"
b0 = "build/b0"

[files]
synth = "$a0/1_synth.v"
odb = "$b0/pavia_tex/6_final.odb"
gds = "$b0/pavia_tex/6_final.gds"

# MODES
[[mode]]
name = "func"
sdc = ["eco/sdc/pavia_tex.func.sdc"]

[[mode]]
name = "shift"
sdc = ["eco/sdc/pavia_tex.shift.sdc"]

# B0 LIMITS
# The reliability review raised the hold uncertainty from 5 to 10 ps. The
# data-net slew limit of 80 ps is set in the SDC, since the locked limits
# hold max_slew_ns at 100 ps and no other file may set it again.
[[timing.clock]]
name = ["clk"]
modes = ["func"]
uncertainty_ns = [0.010, 0.028]

[[timing.clock]]
name = ["reg_clk"]
modes = ["func"]
uncertainty_ns = [0.010, 0.028]

[[timing.clock]]
name = ["scan_clk"]
modes = ["shift"]
uncertainty_ns = [0.010, 0.028]

[[timing.clock]]
name = ["scan_reg_clk"]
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
name = ["quad_*"]
modes = ["shift"]
input_ns = [0.0, 0.377]
output_ns = [0.0, 0.377]

[[timing.port]]
name = ["miss_*", "fill_*"]
modes = ["shift"]
input_ns = [0.0, 0.472]
output_ns = [0.0, 0.472]

[[timing.port]]
name = ["bank_*", "texel_*"]
modes = ["shift"]
input_ns = [0.0, 0.613]
output_ns = [0.0, 0.613]

[[timing.port]]
name = ["scan_*"]
modes = ["shift"]
input_ns = [0.0, 4.0]               # 40% of the shift period at each end
output_ns = [0.0, 4.0]

[[timing.port]]
name = ["scan_*"]
modes = ["func"]
input_ns = [0.0, 0.09]              # the tester holds the pins, the rest is for the top and the partition
output_ns = [0.0, 0.09]

# MACROS
[[macro]]
name = "fakeram7_64x256"
model = ["models/fakeram7_64x256.sv"]

[[macro]]
name = "fakeram_256x64"
model = ["models/fakeram_256x64.sv"]

[[macro]]
name = "fakeregfile_64x64"
model = ["models/fakeregfile_64x64.sv"]

[[macro]]
name = "tex_desc"
lef = "$b0/tex_desc/tex_desc.lef"
gds = "$b0/tex_desc/6_final.gds"
lib = { slow = "$b0/tex_desc/tex_desc.ss.lib", typical = "$b0/tex_desc/tex_desc.tt.lib", fast = "$b0/tex_desc/tex_desc.ff.lib" }
report = "build/signoff/tex_desc_b0/report.json"

[[macro]]
name = "tex_slice"
lef = "$b0/tex_slice/tex_slice.lef"
gds = "$b0/tex_slice/6_final.gds"
lib = { slow = "$b0/tex_slice/tex_slice.ss.lib", typical = "$b0/tex_slice/tex_slice.tt.lib", fast = "$b0/tex_slice/tex_slice.ff.lib" }
report = "build/signoff/tex_slice_b0/report.json"

# CONSTANT OUTPUTS
[[allow]]
what = "constant_output"
names = ["bank_data[13]", "bank_data[55]", "bank_data[97]", "bank_data[139]", "bank_data[181]", "bank_data[223]", "bank_data[265]", "bank_data[307]", "bank_data[349]", "bank_data[391]", "bank_data[433]", "bank_data[475]", "bank_data[517]", "bank_data[559]", "bank_data[601]", "bank_data[643]", "miss_data[41]", "miss_data[42]", "miss_data[43]", "miss_data[44]", "miss_data[45]", "miss_data[46]", "miss_data[47]"]
reason = "The entry fields are five bits wide for up to 24 miss entries, and the 12 entries built use four, so their top bit is 0 in every bank's request and in the miss port; miss_data bits 47 to 42 are spare in the interface note."

[[allow]]
what = "constant_output"
names = ["texel_data[28]", "texel_data[29]", "texel_data[30]", "texel_data[31]", "texel_data[40]", "texel_data[41]", "texel_data[42]", "texel_data[52]", "texel_data[53]", "texel_data[63]", "texel_data[64]", "texel_data[75]", "texel_data[86]", "texel_data[97]", "texel_data[108]"]
reason = "The coalescer numbers lines in the order in which the texels first name them, so texel k's line slot is at most k; the record queue stores none of the slot bits that this leaves at 0 for texels 0 to 7."

# SCAN
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "Scan flops are swapped in and stitched during placement, so the RTL has only the scan ports, with scan_out tied low."

# REGISTER PORT CROSSINGS
# Synthesis names the front end's and the core's registers after the top's
# nets (access_addr[9]_reg), and the entries use those names.
[[crossing]]
scheme = "synchroniser"
from = ["reg_req"]
reason = "The master's request level enters a two-flop synchronizer on reg_clk."

[[crossing]]
scheme = "qualified"
from = ["reg_write", "reg_addr", "reg_wdata"]
reason = "The master holds them while reg_req is 1, and the front end captures them only after the synchronized request has risen."

[[crossing]]
scheme = "synchroniser"
from = ["core_req_reg"]
reason = "The front end's request to the core enters a two-flop synchronizer on clk."

[[crossing]]
scheme = "qualified"
from = ["access_write_reg", "access_addr[*]_reg", "access_wdata[*]_reg"]
reason = "The front end holds the captured access while core_req is 1, and the core copies it only after the synchronized request has risen."

[[crossing]]
scheme = "synchroniser"
from = ["core_ack_reg", "core_busy_reg"]
reason = "The core's acknowledge and busy levels enter two-flop synchronizers on reg_clk."

[[crossing]]
scheme = "qualified"
from = ["core_rdata[*]_reg"]
reason = "The core holds the read data from before core_ack rises until it falls, and the front end loads it only after the synchronized acknowledge."

# RESETS
[[crossing]]
scheme = "reset"
from = ["rst_n", "reg_rst_n"]
modes = ["func"]
reason = "Each reset pin enters a two-flop synchronizer in its own domain, and every flop resets synchronously from the synchronized copy."

[[mutants.keep]]
module = "fakeram7_64x256"
reason = "behavioural model of a kit SRAM macro, not design RTL"

[[mutants.keep]]
module = "fakeram_256x64"
reason = "behavioural model of a kit SRAM macro, not design RTL"

[[mutants.keep]]
module = "fakeregfile_64x64"
reason = "behavioural model of a kit register-file macro, not design RTL"

[[coverage.exclude]]
module = "reg_core"
text = ["default: begin"]
reason = "The access sequence resets to IDLE and moves only between its five named states, so no input reaches the three unused codes."
