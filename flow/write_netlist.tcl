read_db $::env(NETLIST_DB)

# taps and fill carry no logic
write_verilog -remove_cells [get_lib_cells -quiet {TAPCELL* FILLER* DECAP*}] $::env(NETLIST_FILE)
