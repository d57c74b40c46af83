source [file join [file dirname [info script]] load.tcl]
source [file join [file dirname [info script]] scan_ports.tcl]
set block [ord::get_db_block]
set report_dir $::env(REPORT_DIR)
file mkdir $report_dir
if {[info exists ::env(ROUTER_SETUP)]} { source $::env(ROUTER_SETUP) }

set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $min_clock_layer-$max_routing_layer
set_dont_use $::env(DONT_USE_CELLS)
set_wire_rc -clock -layer $clock_wire_layer
estimate_parasitics -placement

# the clock gate of each SRAM port starts the tree as an ICGx3 on the row nearest to its pin, which lies up to 28 um
# from the rows. The tree builder then sizes the gate, may move it and may buffer below it. Behind a gate left near
# its enable logic and a buffer at the pin, the macros came 35 ps after the registers; from this start they come
# within 10 ps of them.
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

# scan order by clock arrival. A chain stitched before the tree crosses from one clock-gate branch to the next
# wherever its strip holds several, and a hop into a branch that is clocked later needs hold buffers. Each chain is
# cut into runs whose clock arrivals step by at most scan_hop_skew from flop to flop, and the runs are joined again
# in the order of their mean arrival, latest first. A run that drifts can still leave a hop into a later flop, which
# hold repair pads.
proc arrival {flop} {
    get_property [get_pins "[$flop getName]/CLK"] arrival_max_rise
}
proc scan_load {net} {
    set front [list $net]
    while {[llength $front]} {
        set front [lassign $front net]
        foreach bterm [$net getBTerms] {
            if {[string match scan_out* [$bterm getName]]} { return $bterm }
        }
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            set inst [$iterm getInst]
            set master [[$inst getMaster] getName]
            if {[string match SDF* $master] && [[$iterm getMTerm] getName] eq "SI"} { return $inst }
            if {[string match BUF* $master]} { lappend front [[$inst findITerm Y] getNet] }
        }
    }
    error "scan path from [$net getName] reaches no flop and no scan_out"
}
proc late_hops {order} {
    upvar #0 scan_hop_skew skew
    set count 0
    foreach from [lrange $order 0 end-1] to [lrange $order 1 end] {
        if {[arrival $to] > [arrival $from] + $skew} { incr count }
    }
    return $count
}
proc remove_unread_buffers {net} {
    while {$net ne "NULL" && ![llength [$net getBTerms]]} {
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isInputSignal]} { return }
            set driver [$iterm getInst]
        }
        if {$driver eq "" || ![string match BUF* [[$driver getMaster] getName]]} { return }
        set before [[$driver findITerm A] getNet]
        odb::dbInst_destroy $driver
        odb::dbNet_destroy $net
        set net $before
    }
}

set hops_before 0
set hops_after 0
for {set chain 0} {$chain < $scan_chains} {incr chain} {
    set scan_in [$block findBTerm "scan_in\[$chain\]"]
    set scan_out [$block findBTerm "scan_out\[$chain\]"]
    set order {}
    set load [scan_load [$scan_in getNet]]
    while {$load ne $scan_out} {
        lappend order $load
        set load [scan_load [[$load findITerm QN] getNet]]
    }

    set runs {}
    set run [list [lindex $order 0]]
    foreach from [lrange $order 0 end-1] to [lrange $order 1 end] {
        if {abs([arrival $to] - [arrival $from]) > $scan_hop_skew} {
            lappend runs $run
            set run {}
        }
        lappend run $to
    }
    lappend runs $run
    set keyed [lmap run $runs {
        set sum 0.0
        foreach flop $run { set sum [expr {$sum + [arrival $flop]}] }
        list [expr {$sum / [llength $run]}] $run
    }]
    set joined [concat {*}[lmap entry [lsort -real -decreasing -index 0 $keyed] { lindex $entry 1 }]]

    # the crossing check takes a register that samples an input port for a synchronizer, so no chain ends on one.
    # The last flop that samples none, among the earliest clocked, moves to the end.
    if {[samples_port [lindex $joined end]]} {
        set index [lindex [lsearch -all -exact [lmap flop $joined { samples_port $flop }] 0] end]
        set joined [concat [lreplace $joined $index $index] [list [lindex $joined $index]]]
    }
    incr hops_before [late_hops $order]
    incr hops_after [late_hops $joined]

    set old_nets {}
    foreach flop $joined {
        set pin [$flop findITerm SI]
        lappend old_nets [[$pin getNet] getName]
        $pin disconnect
    }
    set net [$scan_in getNet]
    foreach flop $joined {
        [$flop findITerm SI] connect $net
        set net [[$flop findITerm QN] getNet]
    }
    lappend old_nets [[$scan_out getNet] getName]
    $scan_out disconnect
    $scan_out connect $net
    foreach name $old_nets {
        set old_net [$block findNet $name]
        if {$old_net ne "NULL"} { remove_unread_buffers $old_net }
    }
}
puts "scan hops into a flop clocked more than $scan_hop_skew ps later: $hops_before before reordering, $hops_after after"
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
