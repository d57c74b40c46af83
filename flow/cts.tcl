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

# a gate whose registers spread wider than clone_span in either direction gets a copy for each square of that size
# that holds its registers, beside them, with the same enable and test enable. Behind one gate such a group took a
# trunk of up to 135 um, which routed up to 17 ps later than the tree builder's estimate; from copies beside each
# group the distance is crossed by the ungated tree above the gates. The copies are made here, after the placed
# netlist that the equivalence check of CI proves.
set dbu [$block getDefUnits]
set clones 0
set cloned_gates 0
foreach gate [$block getInsts] {
    set master [$gate getMaster]
    if {![string match ICG* [$master getName]]} continue
    set clock_net [[$gate findITerm GCLK] getNet]
    set sinks {}
    foreach iterm [$clock_net getITerms] {
        if {[$iterm isOutputSignal]} continue
        if {[[[$iterm getInst] getMaster] isBlock]} { set sinks {}; break }
        set box [[$iterm getInst] getBBox]
        lappend sinks [list $iterm [expr {double([$box xMin] + [$box xMax]) / 2 / $dbu}] [expr {double([$box yMin] + [$box yMax]) / 2 / $dbu}]]
    }
    if {[llength $sinks] < 2 * $clone_min_sinks} continue
    set xs [lmap sink $sinks { lindex $sink 1 }]
    set ys [lmap sink $sinks { lindex $sink 2 }]
    set x0 [tcl::mathfunc::min {*}$xs]
    set y0 [tcl::mathfunc::min {*}$ys]
    set bins [dict create]
    foreach sink $sinks {
        lassign $sink iterm x y
        dict lappend bins [list [expr {int(($x - $x0) / $clone_span)}] [expr {int(($y - $y0) / $clone_span)}]] $sink
    }
    if {[dict size $bins] < 2} continue

    # squares with few registers join the nearest larger one
    set small [lsort -command {apply {{a b} { expr {[llength [lindex $a 1]] - [llength [lindex $b 1]]}}}} [lmap {key members} $bins { list $key $members }]]
    foreach entry $small {
        lassign $entry key members
        if {[llength [dict get $bins $key]] >= $clone_min_sinks || [dict size $bins] < 2} continue
        set members [dict get $bins $key]
        dict unset bins $key
        lassign $key i j
        set nearest ""
        foreach other [dict keys $bins] {
            lassign $other k l
            set distance [expr {abs($k - $i) + abs($l - $j)}]
            if {$nearest eq "" || $distance < $best} { set nearest $other; set best $distance }
        }
        dict set bins $nearest [concat [dict get $bins $nearest] $members]
    }
    if {[dict size $bins] < 2} continue

    # the gate keeps its largest group and is moved to it
    set groups [lsort -command {apply {{a b} { expr {[llength $b] - [llength $a]}}}} [dict values $bins]]
    set index 0
    foreach group $groups {
        set cx [expr {[tcl::mathop::+ {*}[lmap sink $group { lindex $sink 1 }]] / [llength $group]}]
        set cy [expr {[tcl::mathop::+ {*}[lmap sink $group { lindex $sink 2 }]] / [llength $group]}]
        if {$index == 0} {
            set cell $gate
        } else {
            set cell [odb::dbInst_create $block $master "[$gate getName]_clone$index"]
            foreach pin {CLK ENA SE} {
                [$cell findITerm $pin] connect [[$gate findITerm $pin] getNet]
            }
            set net [odb::dbNet_create $block "[$clock_net getName]_clone$index"]
            $net setSigType CLOCK
            [$cell findITerm GCLK] connect $net
            foreach sink $group {
                set iterm [lindex $sink 0]
                $iterm disconnect
                $iterm connect $net
            }
            incr clones
        }
        $cell setLocation [expr {round($cx * $dbu - [$master getWidth] / 2)}] [expr {round($cy * $dbu - [$master getHeight] / 2)}]
        $cell setPlacementStatus PLACED
        incr index
    }
    incr cloned_gates
}
puts "$cloned_gates clock gates copied into $clones clones"

# the clock gate of each SRAM port starts the tree as an ICGx3 on the row nearest to its pin, which lies up to 28 um
# from the rows. The tree builder then sizes the gate, may move it and may buffer below it. Behind a gate left near
# its enable logic and a buffer at the pin, the macros came 35 ps after the registers; from this start they come
# within 10 ps of them.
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

# the tree builder spaces only the upper levels of each tree. A gated branch's trunk, up to 135 um long below its
# gate, routed at normal spacing came up to 17 ps later than the tree builder's estimate, while spaced trunks kept
# to it, so every long clock net that drives no register takes the spacing rule too. On all 354 such nets, short
# ones included, global routing overflowed.
set trunk_rule [$block findNonDefaultRule CTS_NDR_0]
if {$trunk_rule eq "NULL"} { error "the tree builder left no spacing rule" }
set trunks 0
foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK" || [$net getNonDefaultRule] ne "NULL"} continue
    set leaf 0
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal] && ![regexp {^(BUF|ICG)} [[[$iterm getInst] getMaster] getName]]} { set leaf 1; break }
    }
    set box [$net getTermBBox]
    if {$leaf || [$box dx] + [$box dy] < $trunk_rule_span * [$block getDefUnits]} continue
    $net setNonDefaultRule $trunk_rule
    incr trunks
}
puts "spacing rule added to $trunks clock trunk nets"

# port budgets follow the tree from here on
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
detailed_placement
check_placement
estimate_parasitics -placement

# scan order by clock branch. A chain stitched before the tree crosses from one clock-gate branch to the next
# wherever its strip holds several, and a hop between branches meets hold only where it steps into an earlier clock by
# more than the derates on the paths below their common point, so nearly every such hop needs hold buffers. Each chain
# therefore takes the flops of one branch together, in their stitched order, and the branches in the order of their
# mean clock arrival, latest first. A chain then changes branch once for each branch that it holds.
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
proc branch {flop} {
    set net [[$flop findITerm CLK] getNet]
    while {![llength [$net getBTerms]]} {
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} { set driver [$iterm getInst] }
        }
        if {$driver eq ""} { error "clock net [$net getName] has no driver" }
        if {[string match ICG* [[$driver getMaster] getName]]} { return [$driver getName] }
        set net [[$driver findITerm A] getNet]
    }
    return clk
}
proc branch_changes {order} {
    set count 0
    foreach from [lrange $order 0 end-1] to [lrange $order 1 end] {
        if {[branch $to] ne [branch $from]} { incr count }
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

set changes_before 0
set changes_after 0
for {set chain 0} {$chain < $scan_chains} {incr chain} {
    set scan_in [$block findBTerm "scan_in\[$chain\]"]
    set scan_out [$block findBTerm "scan_out\[$chain\]"]
    set order {}
    set load [scan_load [$scan_in getNet]]
    while {$load ne $scan_out} {
        lappend order $load
        set load [scan_load [[$load findITerm QN] getNet]]
    }

    set branch_sum [dict create]
    set branch_count [dict create]
    foreach flop $order {
        set name [branch $flop]
        dict incr branch_count $name
        dict set branch_sum $name [expr {[dict exists $branch_sum $name] ? [dict get $branch_sum $name] + [arrival $flop] : [arrival $flop]}]
    }
    set keyed [lmap flop $order {
        set name [branch $flop]
        list [expr {[dict get $branch_sum $name] / [dict get $branch_count $name]}] $flop
    }]
    set joined [lmap entry [lsort -real -decreasing -index 0 $keyed] { lindex $entry 1 }]

    # the crossing check takes a register that samples an input port for a synchronizer, so no chain ends on one.
    # The last flop that samples none, among the earliest clocked, moves to the end.
    if {[samples_port [lindex $joined end]]} {
        set index [lindex [lsearch -all -exact [lmap flop $joined { samples_port $flop }] 0] end]
        set joined [concat [lreplace $joined $index $index] [list [lindex $joined $index]]]
    }
    incr changes_before [branch_changes $order]
    incr changes_after [branch_changes $joined]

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
puts "scan hops between clock-gate branches: $changes_before before reordering, $changes_after after"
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
