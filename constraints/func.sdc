# Functional mode constraints

# Clock period
# clk_core runs at 90 MHz (11.111 ns) in releases 1.0 to 1.3. A clock grade
# sets CLK_CORE_PERIOD_NS (a variable of its sign-off modes, or of the
# environment in layout), as the 100 MHz grade does with 10.0. The divided,
# forwarded and TDC clocks follow it; the uncertainties, port budgets and
# limits below are figures in ns that stay as they are.
if {[info exists ::CLK_CORE_PERIOD_NS]} {
    set clk_core_period $::CLK_CORE_PERIOD_NS
} elseif {[info exists ::env(CLK_CORE_PERIOD_NS)]} {
    set clk_core_period $::env(CLK_CORE_PERIOD_NS)
} else {
    set clk_core_period 11.111
}

# Core clock
create_clock -name clk_core -period $clk_core_period [get_ports clk_core]
set_clock_uncertainty -setup 0.333 [get_clocks clk_core]
set_clock_uncertainty -hold 0.050 [get_clocks clk_core]

# Configuration clock
# The AXI slave, the register file and the cfg_clk_out port are clocked by
# their own gate replicas, which pass every second clk_core pulse.
create_generated_clock -name clk_cfg -source [get_ports clk_core] -master_clock clk_core -edges {1 2 5} \
    [get_pins {u_gate_cfg_regs.u_cell/GCLK u_gate_cfg_port.u_cell/GCLK}]
set_clock_uncertainty -setup 0.667 [get_clocks clk_cfg]
set_clock_uncertainty -hold 0.050 [get_clocks clk_cfg]

# Symbol clock
# The loop filter, the decoder output stage and the sym_clk_out port are
# clocked by their own gate replicas, which pass every fourth clk_core pulse.
create_generated_clock -name clk_sym -source [get_ports clk_core] -master_clock clk_core -edges {1 2 9} \
    [get_pins {u_gate_sym_loop.u_cell/GCLK u_gate_sym_pack.u_cell/GCLK u_gate_sym_port.u_cell/GCLK}]
set_clock_uncertainty -setup 1.333 [get_clocks clk_sym]
set_clock_uncertainty -hold 0.050 [get_clocks clk_sym]

# Forwarded clocks
create_generated_clock -name cfg_clk_out -source [get_pins u_gate_cfg_port.u_cell/GCLK] -master_clock clk_cfg -divide_by 1 \
    [get_ports cfg_clk_out]
set_clock_uncertainty -setup 0.667 [get_clocks cfg_clk_out]
set_clock_uncertainty -hold 0.050 [get_clocks cfg_clk_out]
create_generated_clock -name sym_clk_out -source [get_pins u_gate_sym_port.u_cell/GCLK] -master_clock clk_sym -divide_by 1 \
    [get_ports sym_clk_out]
set_clock_uncertainty -setup 1.333 [get_clocks sym_clk_out]
set_clock_uncertainty -hold 0.050 [get_clocks sym_clk_out]

# TDC clock
# v_tdc really leads clk_core by 0.4 ns at the pins. It is written in phase,
# and the TDC delays below count from the clk_core pin edge, because port
# delays are read as written before the clock tree exists.
create_clock -name v_tdc -period $clk_core_period
set_clock_uncertainty -setup 0.333 [get_clocks v_tdc]
set_clock_uncertainty -hold 0.050 [get_clocks v_tdc]

# Functional mode
# Hold the root mux on clk_core and the clock gates on their enables.
set_case_analysis 0 [get_ports test_mode]
set_case_analysis 0 [get_ports scan_en]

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

# TDC interface
set tdc_inputs [get_ports {tdc_ts[*] tdc_valid tdc_drop[*]}]
set_input_delay -clock v_tdc -max 4.6 $tdc_inputs
set_input_delay -clock v_tdc -min 0.8 $tdc_inputs

# Decoder interface
set decoder_outputs [get_ports {sym_data[*] sym_valid[*]}]
set_output_delay -clock sym_clk_out -max 17.8 $decoder_outputs
set_output_delay -clock sym_clk_out -min -0.5 $decoder_outputs

# Decoder reset
# rst_sym_n leaves a decoder register clocked by sym_clk_out, as the AXI
# inputs leave the fabric's, so it gets their 1.0 and 10.0 ns. That leaves
# its capture register most of the four-cycle period (44.4 ns at 90 MHz,
# 40.0 ns at 100 MHz).
set_input_delay -clock sym_clk_out -max 10.0 [get_ports rst_sym_n]
set_input_delay -clock sym_clk_out -min 1.0 [get_ports rst_sym_n]

# AXI4-Lite interface
set axi_inputs [get_ports {
    s_axi_awaddr[*] s_axi_awvalid s_axi_wdata[*] s_axi_wstrb[*] s_axi_wvalid s_axi_bready
    s_axi_araddr[*] s_axi_arvalid s_axi_rready s_axi_aresetn
}]
set axi_outputs [get_ports {
    s_axi_awready s_axi_wready s_axi_bresp[*] s_axi_bvalid s_axi_arready s_axi_rdata[*] s_axi_rresp[*] s_axi_rvalid
}]
set_input_delay -clock cfg_clk_out -max 10.0 $axi_inputs
set_input_delay -clock cfg_clk_out -min 1.0 $axi_inputs
set_output_delay -clock cfg_clk_out -max 8.9 $axi_outputs
set_output_delay -clock cfg_clk_out -min -0.3 $axi_outputs

# Chip reset
# rst_n is asynchronous and reaches only the first stage of its
# synchronizer. Bound that wire to 5 ns, which keeps the synchronizer near the
# pin, and drop the hold check, which an asynchronous input does not have.
set_max_delay 5.0 -ignore_clock_latency -from [get_ports rst_n]
set_false_path -hold -from [get_ports rst_n]

# Scan ports
# The chain ends drive scan_out in this mode too, so time them against the
# core clock at the registers' mean arrival. The 2 ns budgets leave the chain
# ends free to sit anywhere on the die.
source /opt/signoff/sdc.tcl
set core_arrival [at_mean_arrival clk_core]
set_input_delay {*}$core_arrival -max 2.0 [get_ports {scan_in[*]}]
set_input_delay {*}$core_arrival -min 0.5 [get_ports {scan_in[*]}]
set_output_delay {*}$core_arrival -max 2.0 [get_ports {scan_out[*]}]
set_output_delay {*}$core_arrival -min -0.5 [get_ports {scan_out[*]}]
