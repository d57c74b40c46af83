# hold repair in three passes, each class of end to a margin of its own. A scan hop from QN to SI without logic meets
# hold by 10 to 20 ps at FF, and a path between flops differs from sign-off only by its extraction, so both would be
# overpadded at the margin that the port budgets need. Ports, macro pins and the first flop of each chain behind its
# scan_in port are repaired to the full margin first, with the paths between flops and the scan hops set aside, then
# the paths between flops, and the scan hops last.
proc register_pins {} {
    set flops [get_cells -filter "ref_name =~ SDF*"]
    set gates [get_cells -filter "ref_name =~ ICG*"]
    list [get_pins -of_objects $flops -filter "name == CLK"] \
        [concat [get_pins -of_objects $flops -filter "name == D"] [get_pins -of_objects $gates -filter "name == ENA"]]
}
proc scan_hop_pins {} {
    set heads [get_fanout -from [get_ports scan_in*] -endpoints_only]
    lmap pin [get_pins -hierarchical */SI] { expr {$pin in $heads ? [continue] : $pin} }
}
proc for_modes {modes script} {
    foreach mode [expr {[llength $modes] ? $modes : "current"}] {
        if {$mode ne "current"} { set_mode $mode }
        uplevel 1 $script
    }
    if {[llength $modes]} { set_mode [lindex $modes 0] }
}
proc repair_hold {modes margin register_margin scan_margin args} {
    set scan_inputs [scan_hop_pins]
    lassign [register_pins] clocks data
    for_modes $modes {
        set_false_path -hold -to $scan_inputs
        set_false_path -hold -from $clocks -to $data
    }
    repair_timing -hold -hold_margin $margin {*}$args
    for_modes $modes { unset_path_exceptions -hold -from $clocks -to $data }
    repair_timing -hold -hold_margin $register_margin {*}$args
    for_modes $modes { unset_path_exceptions -hold -to $scan_inputs }
    repair_timing -hold -hold_margin $scan_margin {*}$args
}

# the worst hold slack of the ends that keep the full margin
proc port_hold_slack {} {
    set scan_inputs [scan_hop_pins]
    lassign [register_pins] clocks data
    set_false_path -hold -to $scan_inputs
    set_false_path -hold -from $clocks -to $data
    set slack [worst_slack -min]
    unset_path_exceptions -hold -from $clocks -to $data
    unset_path_exceptions -hold -to $scan_inputs
    return $slack
}
