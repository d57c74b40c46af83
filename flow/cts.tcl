source [file join [file dirname [info script]] load.tcl]
set block [ord::get_db_block]
set report_dir $::env(REPORT_DIR)
file mkdir $report_dir
if {[info exists ::env(ROUTER_SETUP)]} { source $::env(ROUTER_SETUP) }

set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $min_clock_layer-$max_routing_layer
set_dont_use $::env(DONT_USE_CELLS)
set_wire_rc -clock -layer $clock_wire_layer
estimate_parasitics -placement

# the clock gate of each SRAM port moves to the row nearest to its pin and is sized to drive the pin alone. The
# pins lie up to 28 um from the rows. Behind a gate placed near its enable logic and a buffer at the pin, the tree
# builder clocked the macros 35 ps after the registers; with the gate at the pin they come within 10 ps.
set dbu [$block getDefUnits]
set core [$block getCoreArea]
set clock_net [[$block findBTerm clk] getNet]
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    if {[$box yMin] - [$core yMin] > [$core yMax] - [$box yMax]} {
        set y [expr {double([$box yMin]) / $dbu - $macro_halo - $row_height}]
    } else {
        set y [expr {double([$box yMax]) / $dbu + $macro_halo}]
    }
    foreach name $macro_clock_pins {
        set pin [$inst findITerm $name]
        set gate [lindex [lmap term [[$pin getNet] getITerms] {
            expr {[$term isOutputSignal] ? [$term getInst] : [continue]}
        }] 0]
        if {$gate eq "" || [[$gate findITerm CLK] getNet] ne $clock_net} {
            error "[$inst getName]/$name is not behind a clock gate on the clock net"
        }
        set pin_box [$pin getBBox]
        set x [expr {double([$pin_box xMin] + [$pin_box xMax]) / 2 / $dbu}]
        $gate swapMaster [[ord::get_db] findMaster $macro_clock_gate]
        $gate setLocation [expr {round(($x - $macro_clock_gate_offset) * $dbu)}] [expr {round($y * $dbu)}]
        $gate setPlacementStatus PLACED
    }
}
detailed_placement

clock_tree_synthesis -buf_list $clock_buffers -max_skew $clock_max_skew -max_slew $clock_max_slew

# port budgets follow the tree from here on
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
detailed_placement
check_placement
estimate_parasitics -placement

report_clock_skew
report_clock_latency
report_worst_slack -max
report_worst_slack -min
report_tns
report_checks -path_delay max -group_path_count 5 -format full_clock_expanded -digits 1 > $report_dir/cts_setup_paths.rpt
report_checks -path_delay min -group_path_count 5 -format full_clock_expanded -digits 1 > $report_dir/cts_hold_paths.rpt

write_db $::env(OUTPUT_DB)
write_def $::env(OUTPUT_DEF)
