/u_buffer0\.u_sram_lo\.u_macro fakeregfile_64x64/s/) FN ;/) N ;/
/- host_data0\[0\] + NET/,/FIXED/s/FIXED ( [0-9]* /FIXED ( 117996 /
/^ *- scan_in\[3\] (/s/) ( [^(]* ) + USE/) + USE/
