source [file join [file dirname [info script]] .. flow settings.tcl]
source [file join [file dirname [info script]] spares_used.tcl]

foreach library $::env(LIB_FILES) {
    read_liberty $library
}
read_db $::env(INPUT_DB)
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
source $::env(PLATFORM_DIR)/setRC.tcl
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $min_clock_layer-$max_routing_layer
set_wire_rc -clock -layer $clock_wire_layer

# extracted wires once routed, else the placement estimate that the tree builder works from
set block [ord::get_db_block]
spares_used $block
set dbu [$block getDefUnits]
set routed 0
foreach net [$block getNets] {
    if {[$net getWire] ne "NULL"} { set routed 1; break }
}
if {$routed} {
    extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules -for_timing
    set parasitics extracted
} else {
    estimate_parasitics -placement
    set parasitics placement
}
puts "database: $::env(INPUT_DB)"
puts "parasitics: $parasitics, corner SS"
set report_file $::env(REPORT_FILE)
set trace_count [expr {[info exists ::env(TRACE_COUNT)] ? $::env(TRACE_COUNT) : 3}]

proc driver_of {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} { return [$iterm getInst] }
    }
    return NULL
}
proc input_of {inst} {
    set name [expr {[string match ICG* [[$inst getMaster] getName]] ? "CLK" : "A"}]
    return [$inst findITerm $name]
}
proc centre {box} {
    upvar #0 dbu dbu
    list [expr {double([$box xMin] + [$box xMax]) / 2 / $dbu}] [expr {double([$box yMin] + [$box yMax]) / 2 / $dbu}]
}
proc arrival {pin} {
    get_property [get_pins $pin] arrival_max_rise
}
proc slew {pin} {
    get_property [get_pins $pin] slew_max_rise
}

# the gate whose branch clocks a net, or clk for the ungated tree
set clock_port_net [[$block findBTerm clk] getNet]
set gate_of_net [dict create]
proc gate_of {net} {
    upvar #0 gate_of_net cache clock_port_net root
    set start $net
    while {$net ne $root} {
        if {[dict exists $cache [$net getName]]} { set gate [dict get $cache [$net getName]]; break }
        set driver [driver_of $net]
        if {$driver eq "NULL"} { error "clock net [$net getName] has no driver" }
        if {[string match ICG* [[$driver getMaster] getName]]} { set gate [$driver getName]; break }
        set net [[input_of $driver] getNet]
    }
    if {$net eq $root} { set gate clk }
    dict set cache [$start getName] $gate
    return $gate
}

# every register and SRAM clock pin, and the spare flops in use
set sinks {}
set used_flops 0
foreach pin [all_registers -clock_pins -edge_triggered] {
    set name [get_full_name $pin]
    set iterm [sta::sta_to_db_pin $pin]
    set inst [$iterm getInst]
    if {[string match ICG* [[$inst getMaster] getName]] || [spare_apart [$inst getName]]} continue
    if {[spare_in_use [$inst getName]]} { incr used_flops }
    lassign [centre [$inst getBBox]] x y
    lappend sinks [list $name [gate_of [$iterm getNet]] $x $y [arrival $name]]
}
set times [lmap sink $sinks { lindex $sink 4 }]
set earliest [tcl::mathfunc::min {*}$times]
set latest [tcl::mathfunc::max {*}$times]
puts [format "%d clock sinks, arrival %.1f to %.1f ps, skew %.1f ps" [llength $sinks] $earliest $latest [expr {$latest - $earliest}]]
puts "spare flops in use counted as clock sinks: $used_flops"

# sinks by gate
set gates [dict create]
set sums [dict create]
foreach sink $sinks {
    lassign $sink name gate x y time
    if {![dict exists $gates $gate]} {
        dict set gates $gate [list 0 1e9 1e9 -1e9 -1e9 1e9 -1e9 ""]
        dict set sums $gate 0.0
    }
    dict set sums $gate [expr {[dict get $sums $gate] + $time}]
    lassign [dict get $gates $gate] count x0 y0 x1 y1 early late late_sink
    if {$time > $late} { set late_sink $name }
    dict set gates $gate [list [incr count] [expr {min($x0, $x)}] [expr {min($y0, $y)}] [expr {max($x1, $x)}] \
        [expr {max($y1, $y)}] [expr {min($early, $time)}] [expr {max($late, $time)}] $late_sink]
}

set out [open $report_file w]
# gate_clk: the arrival at the gate's own clock pin, which times its enable; lead: the mean sink arrival behind it
# less that (for the ungated tree, empty)
puts $out "gate,master,gate_x,gate_y,sinks,sink_x_min,sink_y_min,sink_x_max,sink_y_max,earliest,latest,latest_sink,gate_clk,mean,lead"
set rows {}
dict for {gate entry} $gates {
    lassign $entry count x0 y0 x1 y1 early late late_sink
    if {$gate eq "clk"} {
        set master port
        lassign [list 0 0] gx gy
    } else {
        set inst [$block findInst $gate]
        set master [[$inst getMaster] getName]
        lassign [centre [$inst getBBox]] gx gy
    }
    set mean [expr {[dict get $sums $gate] / $count}]
    if {$gate eq "clk"} {
        lassign {"" ""} gate_clk lead
    } else {
        set gate_clk [format %.2f [arrival "[string map {\\ {}} $gate]/CLK"]]
        set lead [format %.2f [expr {$mean - $gate_clk}]]
    }
    puts $out [format "%s,%s,%.2f,%.2f,%d,%.2f,%.2f,%.2f,%.2f,%.2f,%.2f,%s,%s,%.2f,%s" $gate $master $gx $gy $count $x0 $y0 \
        $x1 $y1 $early $late $late_sink $gate_clk $mean $lead]
    lappend rows [list $gate $count $x0 $y0 $x1 $y1 $early $late [expr {$late - $early}]]
}
close $out
puts "[dict size $gates] branches (clock gates and the ungated tree), table in $report_file"

proc print_gates {title rows} {
    puts "\n$title"
    puts [format "%-58s %5s %17s %17s %8s %8s %7s" gate sinks "sinks x (um)" "sinks y (um)" earliest latest spread]
    foreach row $rows {
        lassign $row gate count x0 y0 x1 y1 early late spread
        puts [format "%-58s %5d %8.1f %8.1f %8.1f %8.1f %8.1f %8.1f %7.1f" $gate $count $x0 $x1 $y0 $y1 $early $late $spread]
    }
}
print_gates "20 branches of widest arrival spread" [lrange [lsort -real -decreasing -index 8 $rows] 0 19]
print_gates "20 branches of latest arrival" [lrange [lsort -real -decreasing -index 7 $rows] 0 19]

# the path from clk to each of the latest sinks on distinct branches: cell and wire delay of each stage, the
# stage net's length by layer against the half perimeter of its pins
proc wire_lengths {net} {
    upvar #0 dbu dbu
    set wire [$net getWire]
    if {$wire eq "NULL"} { return {} }
    set lengths [dict create]
    set iterator [odb::dbWireShapeItr]
    set shape [odb::dbShape]
    $iterator begin $wire
    while {[$iterator next $shape]} {
        if {[$shape isVia]} continue
        dict incr lengths [[$shape getTechLayer] getName] [expr {max([$shape getDX], [$shape getDY]) - min([$shape getDX], [$shape getDY])}]
    }
    return [dict map {layer length} $lengths { format %.1f [expr {double($length) / $dbu}] }]
}
proc span {net} {
    upvar #0 dbu dbu
    set xs {}
    set ys {}
    foreach iterm [$net getITerms] {
        lassign [centre [$iterm getBBox]] x y
        lappend xs $x
        lappend ys $y
    }
    expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}
}

set traced {}
foreach sink [lsort -real -decreasing -index 4 $sinks] {
    if {[llength $traced] >= $trace_count} break
    lassign $sink name gate
    if {$gate in [lmap entry $traced { lindex $entry 1 }]} continue
    lappend traced $sink
}
if {[info exists ::env(TRACE_SINKS)]} {
    set traced [lmap name $::env(TRACE_SINKS) {
        set match [lsearch -inline -index 0 -exact $sinks $name]
        if {$match eq ""} { error "no clock sink $name" }
        set match
    }]
}
foreach sink $traced {
    lassign $sink name gate x y time
    puts [format "\nsink %s (%.1f, %.1f), branch %s, arrival %.1f ps" $name $x $y $gate $time]
    puts [format "%-40s %-22s %15s %9s %9s %9s %8s %8s %s" driver master "at (um)" "cell ps" "wire ps" "slew ps" "span um" "wire/span" "wire by layer (um)"]
    set iterm [sta::sta_to_db_pin [get_pins $name]]
    set stages {}
    while {1} {
        set net [$iterm getNet]
        set driver [driver_of $net]
        lappend stages [list $net $driver $iterm]
        if {$net eq $clock_port_net} break
        set iterm [input_of $driver]
    }
    foreach stage [lreverse $stages] {
        lassign $stage net driver load
        set load_pin "[[$load getInst] getName]/[[$load getMTerm] getName]"
        lassign [centre [$load getBBox]] lx ly
        if {$driver eq "NULL"} {
            set bterm [lindex [$net getBTerms] 0]
            lassign [centre [lindex [[lindex [$bterm getBPins] 0] getBoxes] 0]] dx dy
            set cell 0.0
            set start 0.0
            set label "port clk"
            set master ""
        } else {
            set output [lindex [lmap term [$driver getITerms] { expr {[$term isOutputSignal] ? $term : [continue]} }] 0]
            set output_pin "[$driver getName]/[[$output getMTerm] getName]"
            set input_pin "[$driver getName]/[[[input_of $driver] getMTerm] getName]"
            lassign [centre [$output getBBox]] dx dy
            set start [arrival $output_pin]
            set cell [expr {$start - [arrival $input_pin]}]
            set label [$driver getName]
            set master [[$driver getMaster] getName]
        }
        set wire_delay [expr {[arrival $load_pin] - $start}]
        set lengths [wire_lengths $net]
        set total [tcl::mathop::+ 0 {*}[dict values $lengths]]
        set span [span $net]
        set detour [expr {$span > 1.0 && $total > 0 ? [format %.2f [expr {$total / $span}]] : "-"}]
        puts [format "%-40s %-22s %7.1f,%7.1f %9.1f %9.1f %9.1f %8.1f %8s %s" [string range $label 0 39] $master $dx $dy \
            $cell $wire_delay [slew $load_pin] $span $detour $lengths]
    }
}
