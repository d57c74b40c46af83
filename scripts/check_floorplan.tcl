source [file join [file dirname [info script]] .. flow settings.tcl]
source [file join [file dirname [info script]] spares_used.tcl]

if {[info exists ::env(INPUT_DEF)]} {
    read_lef $::env(TECH_LEF)
    foreach lef [concat $::env(CELL_LEFS) $::env(MACRO_LEFS)] {
        read_lef $lef
    }
    read_def $::env(INPUT_DEF)
} else {
    read_db $::env(INPUT_DB)
}
set block [ord::get_db_block]
spares_used $block
set dbu [expr {double([$block getDefUnits])}]
proc um {value} { expr {$value / $::dbu} }

set passed 0
set failed 0
proc verdict {item ok text} {
    if {$ok} {
        incr ::passed
        puts "PASS $item: $text"
    } else {
        incr ::failed
        puts "FAIL $item: $text"
    }
}

set core [$block getCoreArea]
set die [$block getDieArea]
set core_area [expr {[um [$core dx]] * [um [$core dy]]}]

# instances by kind
set macros {}
set cells {}
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
    if {[$master isBlock]} {
        lappend macros $inst
        set macro_area [expr {$macro_area + $area}]
    } elseif {[$master getType] eq "CORE"} {
        lappend cells $inst
        set cell_area [expr {$cell_area + $area}]
    }
}

# outline frozen at RTL freeze
set die_dx [um [$die dx]]
set die_dy [um [$die dy]]
verdict outline [expr {abs($die_dx - $frozen_die_width) < 0.0005 && abs($die_dy - $frozen_die_height) < 0.0005}] \
    [format "die %.3f x %.3f um, frozen outline %.3f x %.3f um" $die_dx $die_dy $frozen_die_width $frozen_die_height]

# utilization: cells and macros over the core, a figure against the starting utilization
set utilization [expr {100 * ($cell_area + $macro_area) / $core_area}]
puts [format "FIGURE utilization: %.1f%% (%.0f um2 of cells, %.0f um2 of macros, %.0f um2 of core), starting utilization %.0f%%" \
    $utilization $cell_area $macro_area $core_area $starting_utilization]

# macros: count, orientation, rows flush with the core edges
verdict macro_count [expr {[llength $macros] == 20}] "[llength $macros] macros of 20"
set turned {}
set north {}
set south {}
set loose {}
foreach inst $macros {
    set orientation [$inst getOrient]
    if {$orientation ni {R0 MY}} { lappend turned "[$inst getName] $orientation" }
    set box [$inst getBBox]
    if {[$box yMin] == [$core yMin]} {
        lappend south $inst
    } elseif {[$core yMax] - [$box yMax] >= 0 && [um [expr {[$core yMax] - [$box yMax]}]] < $row_height} {
        lappend north $inst
    } else {
        lappend loose [$inst getName]
    }
}
verdict macro_orientation [expr {[llength $turned] == 0}] [expr {[llength $turned] ? "not N or FN: $turned" : "every macro N or FN"}]
verdict macro_rows [expr {[llength $loose] == 0 && [llength $north] == 10 && [llength $south] == 10}] \
    "[llength $north] flush with the north core edge, [llength $south] with the south, [llength $loose] elsewhere"

# pairs back to back with their pin edges outward, and channels of at least the planned width between pairs
set faults {}
foreach row [list $north $south] {
    set ordered [lsort -command {apply {{a b} {expr {[[$a getBBox] xMin] - [[$b getBBox] xMin]}}}} $row]
    for {set index 0} {$index < [llength $ordered]} {incr index} {
        set inst [lindex $ordered $index]
        set wanted [expr {$index % 2 ? "MY" : "R0"}]
        if {[$inst getOrient] ne $wanted} { lappend faults "[$inst getName] is [$inst getOrient], pair side wants $wanted" }
        if {$index == 0} continue
        set gap [um [expr {[[$inst getBBox] xMin] - [[[lindex $ordered [expr {$index - 1}]] getBBox] xMax]}]]
        if {$index % 2 && abs($gap) > 0.001} { lappend faults "pair at [$inst getName] apart by $gap um" }
        if {!($index % 2) && $gap < $macro_channel - 0.001} { lappend faults "channel before [$inst getName] is $gap um" }
    }
}
verdict macro_channels [expr {[llength $faults] == 0}] [expr {[llength $faults] ? [join [lrange $faults 0 4] "; "] : "back-to-back pairs, channels of $macro_channel um or more"}]

# rows beside the macro rows long enough for taps
set short {}
set shortest 1e18
foreach row [$block getRows] {
    set length [um [[$row getBBox] dx]]
    set shortest [expr {min($shortest, $length)}]
    if {$length < $row_min_length - 0.001} { lappend short "[$row getName] [format %.3f $length] um" }
}
verdict row_length [expr {[llength $short] == 0}] [expr {[llength $short] ? "[llength $short] rows under $row_min_length um: [lrange $short 0 4]" : [format "shortest row %.3f um, at least %.1f um" $shortest $row_min_length]}]

# keep-outs: no cell within the halo of a macro, and nothing overlaps
set intruders {}
foreach inst $macros {
    set box [$inst getBBox]
    set halo [expr {round($macro_halo * $dbu)}]
    set x0 [expr {[$box xMin] - $halo}]
    set y0 [expr {[$box yMin] - $halo}]
    set x1 [expr {[$box xMax] + $halo}]
    set y1 [expr {[$box yMax] + $halo}]
    foreach other [concat $macros $cells] {
        if {$other eq $inst} continue
        set area [$other getBBox]
        set limit [expr {[[$other getMaster] isBlock] ? 0 : $halo}]
        if {[$area xMax] > [$box xMin] - $limit && [$area xMin] < [$box xMax] + $limit &&
            [$area yMax] > [$box yMin] - $limit && [$area yMin] < [$box yMax] + $limit} {
            lappend intruders "[$other getName] at [$inst getName]"
        }
    }
}
verdict macro_keepout [expr {[llength $intruders] == 0}] [expr {[llength $intruders] ? "[llength $intruders]: [lrange $intruders 0 4]" : "no cell within $macro_halo um of a macro, no overlap"}]

# pins: side by prefix, ingress above ordering on the west edge, south pins in a channel, layers
set sides {in_ west ord_ west uop_ east cpl_ east clk south rst_n south scan_ south}
set layers [dict create west $pin_layers_horizontal east $pin_layers_horizontal south $pin_layers_vertical]
set wrong {}
set south_gaps {}
set row_boxes [lsort -command {apply {{a b} {expr {[[$a getBBox] xMin] - [[$b getBBox] xMin]}}}} $south]
foreach left [lrange $row_boxes 0 end-1] right [lrange $row_boxes 1 end] {
    lappend south_gaps [list [[$left getBBox] xMax] [[$right getBBox] xMin]]
}
set lowest_ingress 1e18
set highest_ordering -1e18
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} continue
    set name [$bterm getName]
    set side ""
    dict for {prefix edge} $sides { if {[string match $prefix* $name]} { set side $edge; break } }
    set pins [$bterm getBPins]
    if {$side eq "" || [llength $pins] == 0} { lappend wrong "$name has no side or no pin"; continue }
    foreach pin $pins {
        foreach box [$pin getBoxes] {
            set layer [[$box getTechLayer] getName]
            set x [expr {([$box xMin] + [$box xMax]) / 2}]
            set y [expr {([$box yMin] + [$box yMax]) / 2}]
            set edge [expr {[$box xMin] == [$die xMin] ? "west" : [$box xMax] == [$die xMax] ? "east" : [$box yMin] == [$die yMin] ? "south" : [$box yMax] == [$die yMax] ? "north" : "inside"}]
            if {$edge ne $side} { lappend wrong "$name on $edge, wants $side" }
            if {$layer ni [dict get $layers $side]} { lappend wrong "$name on $layer" }
            if {[string match in_* $name]} { set lowest_ingress [expr {min($lowest_ingress, $y)}] }
            if {[string match ord_* $name]} { set highest_ordering [expr {max($highest_ordering, $y)}] }
            if {$side eq "south"} {
                set inside 0
                foreach gap $south_gaps { if {$x > [lindex $gap 0] && $x < [lindex $gap 1]} { set inside 1 } }
                if {!$inside} { lappend wrong "$name not between macro pairs" }
            }
        }
    }
}
if {$lowest_ingress <= $highest_ordering} { lappend wrong "an in_ pin at or below an ord_ pin" }
verdict pin_sides [expr {[llength $wrong] == 0}] [expr {[llength $wrong] ? "[llength $wrong]: [lrange $wrong 0 4]" : "every port on its edge and layer"}]

# scan chains: traced from each scan_in through SI and QN to its scan_out, across the buffers and inverters of repair
proc buffered {net} {
    set nets [list $net]
    for {set index 0} {$index < [llength $nets]} {incr index} {
        foreach iterm [[lindex $nets $index] getITerms] {
            set inst [$iterm getInst]
            if {![$iterm isInputSignal] || ![regexp {^(BUF|HB|INV)} [[$inst getMaster] getName]]} continue
            foreach output [$inst getITerms] {
                if {[$output isOutputSignal] && [$output getNet] ne "NULL"} { lappend nets [$output getNet] }
            }
        }
    }
    return $nets
}
set lengths {}
set broken {}
set visited [dict create]
for {set chain 0} {$chain < $scan_chains} {incr chain} {
    set scan_in [$block findBTerm "scan_in\[$chain\]"]
    set scan_out [$block findBTerm "scan_out\[$chain\]"]
    if {$scan_in eq "NULL" || $scan_out eq "NULL" || [$scan_in getNet] eq "NULL"} { lappend broken "chain $chain has no ports"; continue }
    set nets [buffered [$scan_in getNet]]
    set length 0
    set last ""
    while {1} {
        set next ""
        foreach net $nets {
            foreach iterm [$net getITerms] {
                if {[[$iterm getMTerm] getName] eq "SI"} { set next [$iterm getInst] }
            }
        }
        if {$next eq "" || [dict exists $visited [$next getName]]} break
        dict set visited [$next getName] 1
        incr length
        set last $next
        set output [[$next findITerm QN] getNet]
        if {$output eq "NULL"} { set nets {}; break }
        set nets [buffered $output]
    }
    if {[$scan_out getNet] ni $nets} { lappend broken "chain $chain does not reach scan_out" }
    if {$last ne ""} {
        set data [[$last findITerm D] getNet]
        if {$data ne "NULL" && [llength [lmap bterm [$data getBTerms] { expr {[$bterm getIoType] eq "INPUT" ? 1 : [continue]} }]]} {
            lappend broken "chain $chain ends on [$last getName], which samples a port"
        }
    }
    lappend lengths $length
}
# spare flops hold their scan enable off and join no chain, unless a change uses them
set flops 0
set spare_flops 0
set used_flops 0
foreach inst $cells {
    if {![string match SDF* [[$inst getMaster] getName]]} continue
    if {[spare_apart [$inst getName]]} { incr spare_flops } else { incr flops }
    if {[spare_in_use [$inst getName]]} { incr used_flops }
}
puts "spare flops in use counted as scan flops: $used_flops"
set spread [expr {[llength $lengths] ? [tcl::mathfunc::max {*}$lengths] - [tcl::mathfunc::min {*}$lengths] : -1}]
verdict scan_chains [expr {[llength $broken] == 0 && [llength $lengths] == $scan_chains && $spread >= 0 && $spread <= 1 && [dict size $visited] == $flops && $flops > 0}] \
    "[llength $lengths] chains of [expr {[llength $lengths] ? [tcl::mathfunc::min {*}$lengths] : 0}] to [expr {[llength $lengths] ? [tcl::mathfunc::max {*}$lengths] : 0}] flops, [dict size $visited] of $flops scan flops, $spare_flops spares apart[expr {[llength $broken] ? "; [lrange $broken 0 3]" : ""}]"

# routing layers: signals on M2 to M7 in the settings, and no signal shape above M7
set tech [$block getTech]
set top_level [[$tech findLayer $max_routing_layer] getRoutingLevel]
set high {}
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} continue
    foreach pin [$bterm getBPins] {
        foreach box [$pin getBoxes] {
            if {[[$box getTechLayer] getRoutingLevel] > $top_level} { lappend high [$bterm getName] }
        }
    }
}
set shape [odb::dbShape]
set shapes [odb::dbWireShapeItr]
foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} continue
    set wire [$net getWire]
    if {$wire eq "NULL"} continue
    $shapes begin $wire
    while {[$shapes next $shape]} {
        if {![$shape isVia] && [[$shape getTechLayer] getRoutingLevel] > $top_level} { lappend high [$net getName]; break }
    }
}
verdict routing_layers [expr {$min_routing_layer eq "M2" && $max_routing_layer eq "M7" && [llength $high] == 0}] \
    "signals on $min_routing_layer to $max_routing_layer[expr {[llength $high] ? ", above M7: [lrange $high 0 4]" : ""}]"

puts "$passed passed, $failed failed"
exit [expr {$failed ? 1 : 0}]
