# deliberate test fault for the views read: scan_en is held at its port again, as in the views of
# release 2.0, so the clock gates pass no rising edge in shift
/^set_case_analysis 1 \[get_pins /d
/^set_case_analysis 1 \[get_ports {scan_mode}\]/i\
set_case_analysis 1 [get_ports {scan_en}]
