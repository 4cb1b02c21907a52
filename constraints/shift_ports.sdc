# Shift mode port budgets

# Scan chains
# The tester gets a quarter of the 40 ns period on each side, and its probe
# holds scan_out for 0.5 ns after the edge.
source /opt/signoff/sdc.tcl
set shift_arrival [at_mean_arrival scan_clk]
set_input_delay {*}$shift_arrival -add_delay -max 10.0 [get_ports {scan_in[*]}]
set_input_delay {*}$shift_arrival -add_delay -min 1.0 [get_ports {scan_in[*]}]
set_output_delay {*}$shift_arrival -add_delay -max 10.0 [get_ports {scan_out[*]}]
set_output_delay {*}$shift_arrival -add_delay -min -0.5 [get_ports {scan_out[*]}]

# Functional ports
# The functional registers shift too, so their ports keep a budget on
# scan_clk like the chain ends.
set functional_inputs [get_ports {
    tdc_ts[*] tdc_valid tdc_drop[*] rst_sym_n
    s_axi_awaddr[*] s_axi_awvalid s_axi_wdata[*] s_axi_wstrb[*] s_axi_wvalid s_axi_bready
    s_axi_araddr[*] s_axi_arvalid s_axi_rready s_axi_aresetn
}]
set functional_outputs [get_ports {
    sym_data[*] sym_valid[*]
    s_axi_awready s_axi_wready s_axi_bresp[*] s_axi_bvalid s_axi_arready s_axi_rdata[*] s_axi_rresp[*] s_axi_rvalid
}]
set_input_delay {*}$shift_arrival -add_delay -max 10.0 $functional_inputs
set_input_delay {*}$shift_arrival -add_delay -min 1.0 $functional_inputs
set_output_delay {*}$shift_arrival -add_delay -max 10.0 $functional_outputs
set_output_delay {*}$shift_arrival -add_delay -min -0.5 $functional_outputs
