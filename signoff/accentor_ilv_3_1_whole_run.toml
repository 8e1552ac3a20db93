# release 3.1 over the whole workload run; signoff/accentor_ilv_3_1.toml narrows the power to the
# steady window for the sign-off, and this configuration gives the whole run's figure beside it
include = "signoff/accentor_ilv.limits.toml"
design = "eco/design_3_1.json"
patience = 3

[files]
synth = "build/rel31/synth/accentor_ilv.v"
def = "build/rel31/flow/final/accentor_ilv.def"
gds = "build/rel31/flow/final/accentor_ilv.gds"

# the release 1.0 runs that do not fit the twelve of the main bench, and the three of release 3.1
[[extra_bench]]
top = "accentor_ilv_tb"
files = ["build/rel31/src/tb/lane_streams.sv", "build/rel31/src/tb/reference_model.sv", "build/rel31/src/tb/accentor_ilv_tb.sv"]
timescale = "1ns/1fs"
plusargs = ["+test=latency", "+test=skew55", "+test=lane_reset", "+test=core_reset", "+test=lane_order", "+test=change", "+test=window",
            "+test=mode1_bringup", "+test=relock_slip", "+test=reset_stopped"]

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
reason = "scan chains are stitched after the first global placement, and the new flops join the core chains in the ECO"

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

# the ECO starts from the routed release 3.0 layout and leaves its ports, pin shapes, outline and
# placed cells as they were; the new flops and clock gate of the mode 1 re-slip join the core clock tree
[frozen]
start = "build/rel3/flow/final/accentor_ilv.def"
keep = ["ports", "pins", "pin_order", "outline", "placement", "clock_tree"]
except = [
    "u_deskew.marker_distance*", "u_deskew.after_lookup*", "u_deskew.u_distance_gate*",
    # cells removed or moved by the ECO, written by scripts/frozen_except.py: 247 removed, 3 moved
    "_061190_", "_061862_", "_062639_", "_063288_", "_063289_", "_063290_",
    "_064291_", "_064658_", "_064659_", "_065068_", "_065069_", "_065070_",
    "_065071_", "_065689_", "_065690_", "_065691_", "_066559_", "_066564_",
    "_066918_", "_067688_", "_068434_", "_068787_", "_070103_", "_070145_",
    "_070146_", "_070147_", "_070177_", "_071119_", "_071485_", "_072196_",
    "_073176_", "_073177_", "_073920_", "_074651_", "_075222_", "_075223_",
    "_075224_", "_075882_", "_077848_", "_078080_", "_079434_", "_086817_",
    "_089574_", "_089575_", "_089579_", "_089580_", "_089581_", "_089582_",
    "_089583_", "_089584_", "_089585_", "_089586_", "_089587_", "_089588_",
    "_089589_", "_089590_", "_089591_", "_089592_", "_089593_", "_089594_",
    "_089595_", "_089632_", "_089633_", "_089634_", "_091565_", "_091566_",
    "_091567_", "_091579_", "_092651_", "_092652_", "_092653_", "_092654_",
    "_092655_", "_092656_", "_092657_", "_092658_", "_095465_", "_095466_",
    "_095467_", "_095468_", "_095469_", "_095470_", "_095471_", "_095472_",
    "_095473_", "_095474_", "_095475_", "_095476_", "_095489_", "_095490_",
    "_095491_", "_095492_", "_095507_", "_095508_", "_095509_", "_095510_",
    "_095511_", "_095512_", "_095513_", "_095514_", "_095515_", "_095516_",
    "_095517_", "_095518_", "_095519_", "_095520_", "_095521_", "_095522_",
    "_095523_", "_095524_", "_095525_", "_095526_", "_095527_", "_095528_",
    "_095529_", "_095530_", "_095531_", "_095532_", "_095533_", "_095534_",
    "_095535_", "_095536_", "_096332_", "_096333_", "_096438_", "_096439_",
    "_096440_", "_096441_", "_096442_", "_096443_", "_096444_", "_096445_",
    "_096446_", "_096447_", "_096475_", "_096476_", "_098194_", "_098195_",
    "_098196_", "_098197_", "_098198_", "_098199_", "_098200_", "_098201_",
    "_098202_", "_098203_", "_098204_", "_098205_", "_098206_", "_098207_",
    "_098208_", "_098209_", "_098210_", "_098211_", "_098237_", "_098238_",
    "_098239_", "_098240_", "_098241_", "_098242_", "_098243_", "_098244_",
    "_098245_", "_098246_", "_098423_", "_098424_", "_098425_", "_098426_",
    "_098427_", "_098428_", "_098429_", "_098430_", "_098436_", "_098437_",
    "_098439_", "_098517_", "_098518_", "_098519_", "_098520_", "_098521_",
    "_098522_", "_098523_", "_098524_", "_098525_", "_098526_", "_098558_",
    "_098559_", "_098560_", "_098561_", "_098562_", "_098563_", "_098564_",
    "_098565_", "_098566_", "_098567_", "_098568_", "_098569_", "_098570_",
    "_098571_", "_098572_", "_098573_", "_098574_", "_098575_", "_098779_",
    "_098780_", "_098781_", "_098782_", "_098783_", "_098784_", "_098785_",
    "_098786_", "_098787_", "_098788_", "_098789_", "_098790_", "_098791_",
    "_098792_", "_098793_", "_098794_", "_098795_", "_098796_", "_098797_",
    "_098798_", "_098799_", "_098800_", "_098801_", "_098802_", "_098803_",
    "_098804_", "_098832_", "_098833_", "_098834_", "_098835_", "_098836_",
    "_098837_", "_098838_", "_098839_", "_098864_", "_098865_", "_098961_",
    "_099099_", "_099100_", "_099238_", "_099239_", "_099240_", "_099241_",
    "_099267_", "_081935_", "u_config.marker_spacing[4]*", "u_deskew.state[1]*",
]
reason = "the distance counter of the mode 1 re-slip and its clock gate are new sinks of the core clock tree; the numbered list names the release 3.0 cells that the ECO replaced and the few that its repair sized up or that the legaliser pushed aside, as make rel31-frozen-except finds them by comparing the two layouts"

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
