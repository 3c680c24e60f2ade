include = "signoff/pavia_tex.limits.toml"
design = "design.json"

[files]
synth = "build/pavia_tex/1_synth.v"
odb = "build/pavia_tex/6_final.odb"
gds = "build/pavia_tex/6_final.gds"

# MODES
[[mode]]
name = "func"
sdc = ["flow/sdc/pavia_tex.func.sdc"]

[[mode]]
name = "shift"
sdc = ["flow/sdc/pavia_tex.shift.sdc"]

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
lef = "build/tex_desc/tex_desc.lef"
gds = "build/tex_desc/6_final.gds"
lib = { slow = "build/tex_desc/tex_desc.ss.lib", typical = "build/tex_desc/tex_desc.tt.lib", fast = "build/tex_desc/tex_desc.ff.lib" }

[[macro]]
name = "tex_slice"
lef = "build/tex_slice/tex_slice.lef"
gds = "build/tex_slice/6_final.gds"
lib = { slow = "build/tex_slice/tex_slice.ss.lib", typical = "build/tex_slice/tex_slice.tt.lib", fast = "build/tex_slice/tex_slice.ff.lib" }

# SCAN
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "Scan flops are swapped in and stitched during placement, so the RTL has only the scan ports, with scan_out tied low."

# REGISTER PORT CROSSINGS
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
from = ["*core_req"]
reason = "The front end's request to the core enters a two-flop synchronizer on clk."

[[crossing]]
scheme = "qualified"
from = ["*access_write", "*access_addr", "*access_wdata"]
reason = "The front end holds the captured access while core_req is 1, and the core copies it only after the synchronized request has risen."

[[crossing]]
scheme = "synchroniser"
from = ["*core_ack", "*core_busy"]
reason = "The core's acknowledge and busy levels enter two-flop synchronizers on reg_clk."

[[crossing]]
scheme = "qualified"
from = ["*core_rdata"]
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
