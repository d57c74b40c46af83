# hold repair in two passes. A scan hop from QN to SI without logic meets hold by 10 to 20 ps at FF, so the margin
# that the port budgets need padded most hops. Every other end, the first flop of each chain behind its scan_in port
# too, is repaired to the full margin first, and the scan hops then to a margin of their own.
proc repair_hold {modes margin scan_margin args} {
    set heads [get_fanout -from [get_ports scan_in*] -endpoints_only]
    set scan_inputs [lmap pin [get_pins -hierarchical */SI] { expr {$pin in $heads ? [continue] : $pin} }]
    foreach mode [expr {[llength $modes] ? $modes : "current"}] {
        if {$mode ne "current"} { set_mode $mode }
        set_false_path -hold -to $scan_inputs
    }
    repair_timing -hold -hold_margin $margin {*}$args
    foreach mode [expr {[llength $modes] ? $modes : "current"}] {
        if {$mode ne "current"} { set_mode $mode }
        unset_path_exceptions -hold -to $scan_inputs
    }
    if {[llength $modes]} { set_mode [lindex $modes 0] }
    repair_timing -hold -hold_margin $scan_margin {*}$args
}
