foreach lib $::env(VIEW_LIBS) {
    read_liberty $lib
}
read_db $::env(VIEW_DB)
read_spef $::env(VIEW_SPEF)

# the top times its own drivers into these pins, so a driving cell from the constraints
# (or any file they source) is dropped here, where the model could count it into every arc from a port
proc set_driving_cell {args} {}

# the constraints count port budgets from the tree's mean arrival
set ::clock_tree_built 1
source $::env(VIEW_SDC)

write_timing_model -library_name $::env(VIEW_LIBRARY) $::env(VIEW_FILE)
