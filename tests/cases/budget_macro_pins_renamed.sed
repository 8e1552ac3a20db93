s/u_macro\.ce_in)/u_macro.chip_enable)/
s/u_macro\.ren_in)/u_macro.read_enable)/
