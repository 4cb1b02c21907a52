// Lint waivers for views that are not RTL

`verilator_config

// Kit cell stubs and SRAM models
lint_off -file "*/sky130_fd_sc_hd__blackbox.v"
lint_off -file "*/tb/models/*"
