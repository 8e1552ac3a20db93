foreach lib $::env(VIEW_LIBS) {
    read_liberty $lib
}
read_db $::env(VIEW_DB)
read_spef $::env(VIEW_SPEF)

# the constraints count port budgets from the tree's mean arrival
set ::clock_tree_built 1
source $::env(VIEW_SDC)

write_timing_model -library_name $::env(VIEW_LIBRARY) $::env(VIEW_FILE)
