# release 3.0 over the whole workload run; signoff/accentor_ilv_3.toml narrows the power to the
# steady window for the sign-off, and this configuration gives the whole run's figure beside it
include = "signoff/accentor_ilv.limits.toml"
design = "eco/design_3.json"
patience = 3

[files]
synth = "build/rel3/synth/accentor_ilv.v"
def = "build/rel3/flow/final/accentor_ilv.def"
gds = "build/rel3/flow/final/accentor_ilv.gds"

# the release 1.0 runs that do not fit the twelve of the main bench
[[extra_bench]]
top = "accentor_ilv_tb"
files = ["build/rel3/src/tb/lane_streams.sv", "build/rel3/src/tb/reference_model.sv", "build/rel3/src/tb/accentor_ilv_tb.sv"]
timescale = "1ns/1fs"
plusargs = ["+test=latency", "+test=skew55", "+test=lane_reset", "+test=core_reset", "+test=lane_order", "+test=change", "+test=window"]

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

[[crossing]]
scheme = "synchroniser"
from = ["u_buffer*.rd_gray", "u_buffer*.wr_gray", "u_buffer*.wr_overflow", "u_front_end*.lane_locked", "u_front_end*.slip_error", "u_settings*.acknowledge", "u_settings*.request"]
reason = "Gray pointers of the elastic buffers, lane status levels and the settings handshake, each through its own synchroniser"

[[crossing]]
scheme = "reset"
from = ["core_rst_n"]
to = ["u_core_reset.stage"]
reason = "the core reset is asynchronous at the pin and released through its synchroniser"

[[crossing]]
scheme = "reset"
from = ["lane_rst_n*"]
to = ["u_lane_reset*.stage"]
reason = "each lane reset is asynchronous at the pin and released through its synchroniser"

[[crossing]]
scheme = "reset"
from = ["u_lane_reset*.stage"]
reason = "a lane's in-reset status reaches the core through a synchroniser ahead of the cleared write pointer"

[[crossing]]
scheme = "qualified"
from = ["u_settings*.transfer"]
to = ["u_settings*.lock_bad", "u_settings*.lock_good", "u_settings*.marker_spacing", "u_settings*.reslip", "u_settings*.settings_changed"]
reason = "settings are held stable while the request is up and taken when the synchronised request arrives"

[[crossing]]
scheme = "qualified"
from = ["u_front_end*.lane_numbers"]
to = ["u_deskew.lane_numbers"]
reason = "lane numbers change only while the lane reports unlocked and are taken only while the synchronised locked bit is set"

# a new full build into release 2.0's footprint: the top takes the block with its outline, ports,
# pins and pin order unchanged
[frozen]
start = "build/rel2/flow/final/accentor_ilv.def"
keep = ["ports", "pins", "pin_order", "outline"]
reason = "release 3.0 is built afresh into release 2.0's outline, ports and pins"

# the margins of release 2.0
[[goal]]
figure = "setup_slack_func_SS_ns"
min = 0.050

[[goal]]
figure = "hold_slack_ns"
min = 0.005

# the die and the throughput of release 2.0
[[goal]]
figure = "die_area_um2"
max = 35782.5

[[goal]]
figure = "bench_line_gbps"
min = 453.77
