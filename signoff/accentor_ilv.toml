include = "signoff/accentor_ilv.limits.toml"
design = "design.json"
patience = 3

[files]
synth = "build/synth/accentor_ilv.v"
def = "build/flow/final/accentor_ilv.def"
gds = "build/flow/final/accentor_ilv.gds"

[[macro]]
name = "fakeregfile_64x64"
model = ["models/fakeregfile_64x64.v"]

[[macro]]
name = "fakeram7_64x256"
model = ["models/fakeram7_64x256.v"]

[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

[[inserted]]
hold = { scan_en = 0, scan_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are stitched after the first global placement"

# shift mode keeps the functional budgets at the shift clocks
[[timing.port]]
name = "host_data*"
modes = ["shift"]
input_ns = [0.040, 0.375]

[[timing.port]]
name = "line_*"
modes = ["shift"]
output_ns = [0.0, 0.400]

[[timing.port]]
name = "cfg_*"
modes = ["shift"]
input_ns = [0.0, 0.485]
output_ns = [0.0, 0.485]

[[timing.port]]
name = "ft_*"
modes = ["shift"]
input_ns = [0.0, 0.440]
output_ns = [0.0, 0.440]

# scan ports carry no data in functional operation
[[timing.port]]
name = "scan_*"
modes = ["func"]
input_ns = [0.0, 0.1]
output_ns = [0.0, 0.1]

# three of the ten shift nanoseconds lie outside the block each way
[[timing.port]]
name = "scan_*"
modes = ["shift"]
input_ns = [0.0, 3.0]
output_ns = [0.0, 3.0]
