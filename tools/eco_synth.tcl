# gatesyn synthesis of the patched gaggenau_trk, built like release 1.0

set out [lindex $argv 0]
set sdc [lindex $argv 1]
set build [lindex $argv 2]
set choices [lindex $argv 3]
set rtl [lrange $argv 4 end]
set kit $env(PDK_ROOT)/sky130A/libs.ref
file mkdir $out
puts "synthesis of gaggenau_trk ($build) into $out, [llength $rtl] RTL files"

set_thread_count 4

# Settings of release 1.0's synthesis
read_liberty $kit/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__ss_100C_1v60.lib
foreach macro {
    sky130_sram_2kbyte_1rw1r_32x512_8
    sky130_sram_1kbyte_1rw1r_8x1024_8
    sky130_sram_1kbyte_1rw1r_32x256_8
} {
    read_liberty build/kit/${macro}_TT_1p8V_25C.lib
}
read_lef $env(FLOW_HOME)/platforms/sky130hd/lef/sky130_fd_sc_hd.tlef
read_lef $env(FLOW_HOME)/platforms/sky130hd/lef/sky130_fd_sc_hd_merged.lef
set_dont_use {*probe* *lpflow*}
set_design_rules -same_polarity
set_register_policy keep
set_keep_registers
read_rtl -top gaggenau_trk {*}$rtl
read_sdc -read_dir /opt/signoff $sdc

# Record how release 1.0 built its operators, or build the patched RTL the
# same way, so that equivalence can follow its unchanged logic
if {$build eq "choices"} {
    synthesize -stages $out/stages
    write_netlist -flat $out/gaggenau_trk.v
    report_choices > $choices
    puts "choices written to $choices"
} else {
    synthesize -stages $out/stages -like $choices
    write_netlist -flat $out/gaggenau_trk.v
    report_results > $out/results.txt
    report_cell_usage > $out/cells.txt
    report_checks -path_count 20 > $out/paths.txt
    report_estimate > $out/estimate.txt
    puts "netlist written to $out/gaggenau_trk.v"
}
