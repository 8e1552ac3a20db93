include = "signoff/accentor_ilv_3_1_whole_run.toml"

# power over the workload's steady traffic, from the cclk edge at which line_valid first rises with
# every lane aligned to the end of the run, as release 2.1 was measured for the budget
[power]
from_ns = 1538.336

# the budget's figure: 6.2% below release 2.1's 131.533 mW in the same window, beyond the 5% asked
[[goal]]
figure = "power_mw"
max = 123.349
