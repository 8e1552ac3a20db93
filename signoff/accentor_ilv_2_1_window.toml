# release 2.1 measured over the workload's steady traffic, with an output folder of its own, so that
# the configuration of release 2.1 and its recorded figures stay as they are
include = "signoff/accentor_ilv_2_1.toml"
name = "accentor_ilv_2_1_window"

# the window opens at the cclk edge that launches the first line word of the workload run, when
# every lane is locked and aligned, and runs to the end of the run
[power]
from_ns = 1538.336
