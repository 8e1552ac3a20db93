source $::env(FLOW_SCRIPTS)/scan_stitch.tcl
