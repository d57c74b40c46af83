source [file join [file dirname [info script]] .. flow corners.tcl]
source [file join [file dirname [info script]] spares_used.tcl]
set block [ord::get_db_block]
spares_used $block
set dbu [$block getDefUnits]

# parasitics from the most that the database holds
set routed 0
foreach net [$block getNets] {
    if {[$net getWire] ne "NULL"} { set routed 1; break }
}
if {$routed} {
    extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules -for_timing
    set parasitics extracted
} elseif {![catch {estimate_parasitics -global_routing}]} {
    set parasitics "global routes"
} else {
    estimate_parasitics -placement
    set parasitics placement
}
puts "database: $::env(INPUT_DB)"
puts "parasitics: $parasitics"

# the worst hold path of every endpoint, over both corners
set worst {}
foreach path [find_timing_paths -path_delay min -group_path_count 1000000 -endpoint_path_count 1 -slack_max 1e6] {
    set end [get_full_name [get_property $path endpoint]]
    set slack [get_property $path slack]
    if {[dict exists $worst $end] && [lindex [dict get $worst $end] 0] <= $slack} continue
    dict set worst $end [list $slack [get_property $path startpoint] [get_property $path endpoint]]
}
if {[dict size $worst] == 0} { error "no hold paths found" }

# the clock gate whose branch clocks a register, or clk for the ungated tree
proc clock_gate {inst} {
    set net [[$inst findITerm CLK] getNet]
    while {$net ne "NULL"} {
        if {[llength [$net getBTerms]]} { return clk }
        set driver "NULL"
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} { set driver [$iterm getInst] }
        }
        if {$driver eq "NULL"} { return none }
        set master [[$driver getMaster] getName]
        if {[string match ICG* $master]} { return [$driver getName] }
        if {![regexp {^(BUF|INV|CKINV|HB)} $master]} { return none }
        set net "NULL"
        foreach iterm [$driver getITerms] {
            if {[$iterm isInputSignal]} { set net [$iterm getNet] }
        }
    }
    return none
}

proc instance_of {pin} {
    return [[ord::get_db_block] findInst [get_name [get_property $pin instance]]]
}

proc location {inst} {
    upvar #0 dbu dbu
    set box [$inst getBBox]
    return [list [expr {double([$box xMin] + [$box xMax]) / 2 / $dbu}] [expr {double([$box yMin] + [$box yMax]) / 2 / $dbu}]]
}

# cause of a hold check, from its start and end
proc cause {start end} {
    if {[get_property $start is_port]} { return "input port" }
    if {[get_property $end is_port]} { return "output port" }
    set start_cell [get_property $start instance]
    set end_cell [get_property $end instance]
    if {[[[instance_of $start] getMaster] isBlock] || [[[instance_of $end] getMaster] isBlock]} { return "macro pins" }
    if {![get_property $start_cell is_sequential]} { return other }
    set pin [get_name [get_property $end liberty_port]]
    if {$pin eq "SI"} { return "scan hop" }
    if {[get_property $end_cell is_sequential] || [get_property $end_cell is_clock_gate]} { return functional }
    return other
}
set causes {"input port" "output port" "scan hop" functional "macro pins" other}

# launch and capture of a scan hop: same or different clock-gate branch, and how far apart
proc hop {start end} {
    set launch [instance_of $start]
    set capture [instance_of $end]
    lassign [location $launch] x0 y0
    lassign [location $capture] x1 y1
    set distance [expr {abs($x1 - $x0) + abs($y1 - $y0)}]
    set branches [expr {[clock_gate $launch] eq [clock_gate $capture] ? "same" : "different"}]
    return [list $branches $distance]
}

proc print_hops {title hops} {
    if {[llength $hops] == 0} return
    set counts [dict create same 0 different 0]
    set far 0
    set distances {}
    foreach entry $hops {
        lassign $entry branches distance
        dict incr counts $branches
        lappend distances $distance
        if {$distance > 20.0} { incr far }
    }
    set distances [lsort -real $distances]
    puts [format "  %s: %d on different clock-gate branches, %d on the same; %d more than 20 um apart, median %.1f um, longest %.1f um" \
        $title [dict get $counts different] [dict get $counts same] $far \
        [lindex $distances [expr {[llength $distances] / 2}]] [lindex $distances end]]
}

# hold checks that miss zero or the repair margin
foreach bound [list 0 $hold_margin] {
    set counts {}
    foreach name $causes { dict set counts $name 0 }
    set hops {}
    dict for {name entry} $worst {
        lassign $entry slack start end
        if {$slack >= $bound} continue
        set cause [cause $start $end]
        dict incr counts $cause
        if {$cause eq "scan hop"} { lappend hops [hop $start $end] }
    }
    set total [tcl::mathop::+ {*}[dict values $counts]]
    puts [format "hold endpoints under %s ps: %d" $bound $total]
    foreach name $causes {
        puts [format "  %-12s %6d" $name [dict get $counts $name]]
    }
    print_hops "scan hops" $hops
}

# hold buffers by the cause of the checks that they pad: each chain of them is followed to the pins that it
# feeds, and a buffer takes the cause of its most critical one
set hold_buffers {}
foreach inst [$block getInsts] {
    if {[regexp {^hold[0-9]+$} [$inst getName]]} { dict set hold_buffers [$inst getName] $inst }
}
set counts {}
foreach name $causes { dict set counts $name 0 }
set hops {}
dict for {name inst} $hold_buffers {
    set loads {}
    set queue [list $inst]
    while {[llength $queue]} {
        set queue [lassign $queue current]
        foreach iterm [$current getITerms] {
            if {![$iterm isOutputSignal]} continue
            set net [$iterm getNet]
            if {$net eq "NULL"} continue
            foreach load [$net getITerms] {
                if {[$load isOutputSignal]} continue
                set load_inst [$load getInst]
                if {[dict exists $hold_buffers [$load_inst getName]]} {
                    lappend queue $load_inst
                } else {
                    lappend loads "[$load_inst getName]/[[$load getMTerm] getName]"
                }
            }
            foreach bterm [$net getBTerms] { lappend loads [$bterm getName] }
        }
    }
    set chosen ""
    foreach load $loads {
        set load [string map {\\ {}} $load]
        if {![dict exists $worst $load]} continue
        if {$chosen eq "" || [lindex [dict get $worst $load] 0] < [lindex $chosen 0]} { set chosen [dict get $worst $load] }
    }
    if {$chosen eq ""} {
        dict incr counts other
        continue
    }
    lassign $chosen slack start end
    set cause [cause $start $end]
    dict incr counts $cause
    if {$cause eq "scan hop"} { lappend hops [hop $start $end] }
}
puts [format "hold buffers: %d of %d cells" [dict size $hold_buffers] [llength [$block getInsts]]]
foreach name $causes {
    puts [format "  %-12s %6d" $name [dict get $counts $name]]
}
print_hops "scan-hop buffers" $hops

# branch changes along the scan chains, against the fewest that the chains allow: one fewer than the branches that
# each chain holds. Each flop's scan input is traced back through buffers and inverters, which repair may add, to the
# flop or the scan_in port before it.
proc scan_source {flop} {
    set net [[$flop findITerm SI] getNet]
    while {1} {
        foreach bterm [$net getBTerms] {
            if {[string match scan_in* [$bterm getName]]} { return [$bterm getName] }
        }
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} { set driver [$iterm getInst] }
        }
        if {$driver eq ""} { error "scan input of [$flop getName] has no driver" }
        set master [[$driver getMaster] getName]
        if {[string match SDF* $master]} { return $driver }
        if {![regexp {^(BUF|HB|INV)} $master]} { error "scan input of [$flop getName] is driven by $master" }
        set net [[$driver findITerm A] getNet]
    }
}
set changes 0
set flops 0
set chain_branches {}
set heads {}
set predecessor {}
set used_flops 0
foreach inst [$block getInsts] {
    if {![string match SDF* [[$inst getMaster] getName]] || [spare_apart [$inst getName]]} continue
    if {[spare_in_use [$inst getName]]} { incr used_flops }
    set source [scan_source $inst]
    if {[string match scan_in* $source]} {
        dict set heads [$inst getName] $source
    } else {
        dict set predecessor [$inst getName] $source
        if {[clock_gate $source] ne [clock_gate $inst]} { incr changes }
    }
    incr flops
}
foreach inst [$block getInsts] {
    if {![string match SDF* [[$inst getMaster] getName]] || [spare_apart [$inst getName]]} continue
    set current $inst
    while {[dict exists $predecessor [$current getName]]} { set current [dict get $predecessor [$current getName]] }
    dict set chain_branches [dict get $heads [$current getName]] [clock_gate $inst] 1
}
set fewest 0
dict for {chain branches} $chain_branches { incr fewest [expr {[dict size $branches] - 1}] }
puts "scan chains: [dict size $chain_branches] chains of $flops flops, $changes hops between clock-gate branches, $fewest at the fewest"
puts "spare flops in use counted as scan flops: $used_flops"
