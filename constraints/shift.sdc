# Scan shift mode constraints

# Shift clock
create_clock -name scan_clk -period 40.0 [get_ports scan_clk]
set_clock_uncertainty -setup 1.2 [get_clocks scan_clk]
set_clock_uncertainty -hold 0.050 [get_clocks scan_clk]

# Forwarded clocks
# The open gates forward scan_clk to the clock outputs.
create_generated_clock -name cfg_clk_out -source [get_ports scan_clk] -master_clock scan_clk -divide_by 1 \
    [get_ports cfg_clk_out]
create_generated_clock -name sym_clk_out -source [get_ports scan_clk] -master_clock scan_clk -divide_by 1 \
    [get_ports sym_clk_out]
set_clock_uncertainty -setup 1.2 [get_clocks {cfg_clk_out sym_clk_out}]
set_clock_uncertainty -hold 0.050 [get_clocks {cfg_clk_out sym_clk_out}]

# Shift mode
# Put every domain on scan_clk through the root mux and hold every clock
# gate open, as the tester does while it shifts.
set_case_analysis 1 [get_ports test_mode]
set_case_analysis 1 [get_ports scan_en]

# On-chip variation
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# Typical-only SRAM views
# The SRAMs have only a typical Liberty view, so their delays get twice the
# derate of the cells.
set_timing_derate -early -cell_delay 0.90 [get_lib_cells */sky130_sram_*]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells */sky130_sram_*]

# Slew limit
set_max_transition 1.0 [current_design]

# Port drivers and loads
set clock_inputs [get_ports {clk_core scan_clk}]
set data_inputs [get_ports {
    rst_n tdc_ts[*] tdc_valid tdc_drop[*] rst_sym_n
    s_axi_awaddr[*] s_axi_awvalid s_axi_wdata[*] s_axi_wstrb[*] s_axi_wvalid s_axi_bready
    s_axi_araddr[*] s_axi_arvalid s_axi_rready s_axi_aresetn
    scan_en test_mode scan_in[*]
}]
set clock_outputs [get_ports {cfg_clk_out sym_clk_out}]
set data_outputs [get_ports {
    sym_data[*] sym_valid[*]
    s_axi_awready s_axi_wready s_axi_bresp[*] s_axi_bvalid s_axi_arready s_axi_rdata[*] s_axi_rresp[*] s_axi_rvalid
    scan_out[*]
}]
set_driving_cell -lib_cell sky130_fd_sc_hd__clkbuf_8 -pin X $clock_inputs
set_driving_cell -lib_cell sky130_fd_sc_hd__buf_4 -pin X $data_inputs
set_load 0.030 $clock_outputs
set_load 0.020 $data_outputs

# Port budgets on scan_clk
source [file join [file dirname [info script]] shift_ports.sdc]

# Chip reset
# rst_n is asynchronous and reaches only the first stage of its
# synchronizer. Bound that wire to 5 ns, which keeps the synchronizer near the
# pin, and drop the hold check, which an asynchronous input does not have.
set_max_delay 5.0 -ignore_clock_latency -from [get_ports rst_n]
set_false_path -hold -from [get_ports rst_n]
