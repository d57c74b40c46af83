source [file join [file dirname [info script]] corners.tcl]
source [file join [file dirname [info script]] hold_repair.tcl]
set report_dir $::env(REPORT_DIR)
file mkdir $report_dir

# shift mode beside the functional one, at both corners. Only shift mode times the scan_en tree, and the scan
# inputs with the scan enable high, so repairs must see it too.
read_sdc -mode func $::env(SDC_FILE)
read_sdc -mode shift [file join [file dirname [info script]] .. constraints pungwe_seq_shift.sdc]
define_scene ss_shift -mode shift -liberty $::env(LIB_FILES)
define_scene ff_shift -mode shift -liberty $::env(FAST_LIB_FILES)

set block [ord::get_db_block]
estimate_parasitics -placement
report_stage tree

# a port whose net reaches logic gets a buffer of its own, which sign-off asks of every port that switches. Repairs
# could take a buffer out again, so these are kept by dont_touch.
set port_buffers 0
foreach bterm [$block getBTerms] {
    set net [$bterm getNet]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
    set logic 0
    foreach iterm [$net getITerms] {
        if {![string match BUF* [[[$iterm getInst] getMaster] getName]]} { set logic 1 }
    }
    if {!$logic} continue
    set name [string map {\[ _ \] _} [$bterm getName]]
    if {[$bterm getIoType] eq "INPUT"} {
        set buffer [insert_buffer -buffer_cell $port_buffer -net [get_nets [$net getName]] -buffer_name port_$name -net_name port_$name]
    } else {
        set buffer [insert_buffer -buffer_cell $port_buffer -load_pins [get_ports [$bterm getName]] -buffer_name port_$name -net_name port_$name]
    }
    set_dont_touch $buffer
    incr port_buffers
}
puts "$port_buffers ports buffered"

# slew, load and fanout limits, then setup at SS and hold at both corners
repair_design
repair_timing -setup -setup_margin $setup_margin
unset_dont_use [get_lib_cells $hold_delay_cells]
repair_hold {func shift} $hold_margin $register_hold_margin $scan_hold_margin
set_dont_use [get_lib_cells $hold_delay_cells]
detailed_placement
check_placement
estimate_parasitics -placement
report_stage repair

# shift mode, which the stage report leaves out
foreach scene {ss_shift ff_shift} {
    set path [lindex [find_timing_paths -scenes $scene -path_delay min -group_path_count 1 -sort_by_slack] 0]
    puts [format "%s hold %.1f ps at %s" $scene [get_property $path slack] [get_full_name [get_property $path endpoint]]]
}

write_db $::env(OUTPUT_DB)
write_def $::env(OUTPUT_DEF)
