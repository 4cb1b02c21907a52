# Power split by clock pin
# Reads a sign-off run's layout, parasitics and workload activity, and writes
# each instance's power twice: as the workload gives it, and with every pin of
# a register or macro but its clock pins held still. The second figure is the
# power that clocking alone costs, which clock gating can save.

set run $env(POWER_RUN)
set out $env(POWER_OUT)

# Read the libraries, layout and parasitics of the run
set libs [list $env(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__tt_025C_1v80.lib]
foreach lib [lsort [glob $run/power/macro*.lib]] { lappend libs $lib }
foreach lib $libs { read_liberty $lib }
read_db $run/layout/final.odb
sta::set_path_divider [lindex [exec grep -m1 DIVIDER $run/parasitics/tt_025C_1v80.spef] 1]
read_spef $run/parasitics/tt_025C_1v80.spef
sta::set_path_divider /
set_cmd_units -time ns -capacitance pF -resistance kOhm
source $run/power/ports.sdc
namespace eval ::so {}
source $run/activity/activity.tcl

# Write one column of instance power
proc write_powers {file} {
    set table [open $file w]
    foreach inst [sta::network_leaf_instances] {
        set cell [get_property $inst ref_name]
        set power [sta::instance_power $inst [sta::cmd_scene]]
        puts $table [join [list [string map {\\ {}} [get_full_name $inst]] $cell [lindex $power 3]] \t]
    }
    close $table
}

puts "power_split: workload activity"
write_powers $out/measured.tsv

# Hold every register and macro pin still but its clocks
set held 0
foreach inst [sta::network_leaf_instances] {
    set cell [get_property $inst ref_name]
    if {![regexp {^sky130_fd_sc_hd__\w*df\w*_\d+$|^sky130_sram_} $cell]} { continue }
    foreach pin [get_pins -quiet -of_objects $inst] {
        if {[$pin is_pwr_gnd] || [$pin net] eq "NULL"} { continue }
        if {[get_property $pin lib_pin_name] in {CLK CLK_N clk0 clk1}} { continue }
        set name [string map {\\ {} / .} [get_full_name $pin]]
        set duty 0.5
        if {[info exists ::so::activity($name)]} { set duty [lindex $::so::activity($name) 1] }
        sta::set_power_pin_activity $pin 0 $duty
        incr held
    }
}
puts "power_split: $held register and macro pins held still"
write_powers $out/clock_only.tsv
puts "power_split: clock power written to $out"

# Stop the read ports' clocks as well, which leaves each macro's clk0 share
foreach inst [sta::network_leaf_instances] {
    if {![string match sky130_sram_* [get_property $inst ref_name]]} { continue }
    sta::set_power_pin_activity [get_pins -of_objects $inst -filter "lib_pin_name == clk1"] 0 0
}
write_powers $out/port0_clock.tsv
puts "power_split: port 0 clocks written to $out"
