# gatesyn synthesis of gaggenau_trk

set out [lindex $argv 0]
set sdc [lindex $argv 1]
set build [lindex $argv 2]
set rtl [lrange $argv 3 end]
set kit $env(PDK_ROOT)/sky130A/libs.ref
file mkdir $out
puts "synthesis of gaggenau_trk ($build) into $out, [llength $rtl] RTL files"

set_thread_count 4

# Read the slow corner, then the SRAMs' run-time views
read_liberty $kit/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__ss_100C_1v60.lib
foreach macro {
    sky130_sram_2kbyte_1rw1r_32x512_8
    sky130_sram_1kbyte_1rw1r_8x1024_8
    sky130_sram_1kbyte_1rw1r_32x256_8
} {
    read_liberty build/kit/${macro}_TT_1p8V_25C.lib
}

# Read the technology for the wire estimate
read_lef $env(FLOW_HOME)/platforms/sky130hd/lef/sky130_fd_sc_hd.tlef
read_lef $env(FLOW_HOME)/platforms/sky130hd/lef/sky130_fd_sc_hd_merged.lef

# Bar the cells that the platform bars
set_dont_use {*probe* *lpflow*}

# Keep every register of the RTL under its own name and polarity
set_design_rules -same_polarity
set_register_policy keep
set_keep_registers

# Keep the units apart in the counting build only. Repeated units kept apart
# are built once for all their places, which cost 1.8 ns on clk_core.
if {$build eq "counts"} {
    set_keep_hierarchy -all -across -min_size 50
}

# Read the RTL and the functional constraints
read_rtl -top gaggenau_trk {*}$rtl
read_sdc -read_dir /opt/signoff $sdc

# Build, then write the flat netlist, or the cells of each unit
if {$build eq "counts"} {
    synthesize
    report_cell_usage > $out/cells_by_module.txt
    report_results > $out/results_by_module.txt
    puts "cell counts written to $out/cells_by_module.txt"
} else {
    synthesize -stages $out/stages
    write_netlist -flat $out/gaggenau_trk.v
    report_results > $out/results.txt
    report_cell_usage > $out/cells.txt
    report_checks -path_count 20 > $out/paths.txt
    report_estimate > $out/estimate.txt
    puts "netlist written to $out/gaggenau_trk.v"
}
