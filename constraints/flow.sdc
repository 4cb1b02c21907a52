# Layout constraints

# Functional clocks, budgets and limits
source [file join [file dirname [info script]] func.sdc]

# Test inputs
# Leave test_mode and scan_en free in layout, so that repair times the scan
# paths too. Sign-off holds them in each mode by case analysis.
unset_case_analysis [get_ports test_mode]
unset_case_analysis [get_ports scan_en]

# Shift clock
create_clock -name scan_clk -period 40.0 [get_ports scan_clk]
set_clock_uncertainty -setup 1.2 [get_clocks scan_clk]
set_clock_uncertainty -hold 0.050 [get_clocks scan_clk]

# Shift clock behind the gates
# The divided clocks' generated clocks stop scan_clk at the gates, so each
# gate also passes a copy of scan_clk, as in shift mode. The copies are made
# once the tree is built, because the tree builder refuses two clocks on one
# pin.
set shift_clocks [get_clocks scan_clk]
if { [info exists ::clock_tree_built] && $::clock_tree_built } {
    create_generated_clock -name scan_cfg -source [get_ports scan_clk] -master_clock scan_clk -divide_by 1 -add \
        [get_pins {u_gate_cfg_regs.u_cell/GCLK u_gate_cfg_port.u_cell/GCLK}]
    create_generated_clock -name scan_sym -source [get_ports scan_clk] -master_clock scan_clk -divide_by 1 -add \
        [get_pins {u_gate_sym_loop.u_cell/GCLK u_gate_sym_pack.u_cell/GCLK u_gate_sym_port.u_cell/GCLK}]
    set_clock_uncertainty -setup 1.2 [get_clocks {scan_cfg scan_sym}]
    set_clock_uncertainty -hold 0.050 [get_clocks {scan_cfg scan_sym}]
    set shift_clocks [get_clocks {scan_clk scan_cfg scan_sym}]
}

# Root mux
# The root mux passes either clk_core with its divided and forwarded clocks,
# or scan_clk, never both, so no path between the two groups is real.
set_clock_groups -physically_exclusive \
    -group [get_clocks {clk_core clk_cfg clk_sym cfg_clk_out sym_clk_out v_tdc}] \
    -group $shift_clocks

# Test controls
set test_controls [get_ports {test_mode scan_en}]
set_input_delay -clock scan_clk -max 10.0 $test_controls
set_input_delay -clock scan_clk -min 1.0 $test_controls

# Shift port budgets
# The ports keep their shift-mode budgets on scan_clk beside the functional
# ones, so that repair in layout sees the shift paths as sign-off does.
source [file join [file dirname [info script]] shift_ports.sdc]
