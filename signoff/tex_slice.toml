include = "signoff/tex_slice.limits.toml"
design = "designs/tex_slice.json"

[files]
synth = "build/tex_slice/1_synth.v"
odb = "build/tex_slice/6_final.odb"
gds = "build/tex_slice/6_final.gds"

# MODES
[[mode]]
name = "func"
sdc = ["flow/sdc/tex_slice.func.sdc"]

[[mode]]
name = "shift"
sdc = ["flow/sdc/tex_slice.shift.sdc"]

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
