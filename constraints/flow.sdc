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

# Root mux
# The root mux passes either clk_core with its divided and forwarded clocks,
# or scan_clk, never both, so no path between the two groups is real.
set_clock_groups -physically_exclusive \
    -group [get_clocks {clk_core clk_cfg clk_sym cfg_clk_out sym_clk_out v_tdc}] \
    -group [get_clocks scan_clk]

# Test controls
set test_controls [get_ports {test_mode scan_en}]
set_input_delay -clock scan_clk -max 10.0 $test_controls
set_input_delay -clock scan_clk -min 1.0 $test_controls

# Shift port budgets
# The ports keep their shift-mode budgets on scan_clk beside the functional
# ones, so that repair in layout sees the shift paths as sign-off does.
source [file join [file dirname [info script]] shift_ports.sdc]
