source [file join [file dirname [info script]] .. flow settings.tcl]
source [file join [file dirname [info script]] spares_used.tcl]

# one scene a corner, SRAM Liberty in each
set corners {ss tt ff}
set libraries [dict create ss $::env(LIB_FILES) tt $::env(TYPICAL_LIB_FILES) ff $::env(FAST_LIB_FILES)]
define_corners {*}$corners
foreach corner $corners {
    foreach library [dict get $libraries $corner] {
        read_liberty -corner $corner $library
    }
}
read_db $::env(INPUT_DB)
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
source $::env(PLATFORM_DIR)/setRC.tcl
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $min_clock_layer-$max_routing_layer
set_wire_rc -clock -layer $clock_wire_layer

set block [ord::get_db_block]
spares_used $block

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
puts "parasitics: $parasitics"

# latency of the rising edge at a clock pin, midway between early and late
proc latency {pin corner} {
    set text [with_output_to_variable report { report_arrival -scene $corner -digits 4 $pin }]
    if {![regexp {\(clk \^\) r\s+([-0-9.]+):([-0-9.]+)} $report -> early late]} {
        error "no rising clk arrival at [get_full_name $pin] in $corner"
    }
    expr {($early + $late) / 2}
}
proc worst_slew {pin corner} {
    set text [with_output_to_variable report { report_slews -scenes $corner -digits 4 $pin }]
    set worst 0.0
    foreach value [regexp -all -inline {[0-9]+\.[0-9]+} $report] { set worst [expr {max($worst, $value)}] }
    return $worst
}

# sinks: registers, SRAM clock pins and the registers on port paths
set macros {}
set macro_pins {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne $macro_master} continue
    foreach name $macro_clock_pins {
        set pin [get_pins "[$inst getName]/$name"]
        lappend macro_pins $pin
    }
    lappend macros [get_full_name [get_cells -of_objects $pin]]
}
# spare flops have their clock tied off, unless a change uses them
set spare_flops 0
set used_flops 0
set registers [lmap pin [all_registers -clock_pins -edge_triggered] {
    set cell [get_full_name [get_cells -of_objects $pin]]
    if {[spare_apart $cell]} { incr spare_flops; continue }
    if {[spare_in_use $cell]} { incr used_flops }
    expr {$cell in $macros ? [continue] : $pin}
}]
set data_inputs [lmap port [all_inputs] {
    expr {[get_name $port] in {clk scan_en} ? [continue] : $port}
}]
set port_registers {}
foreach pin [get_fanout -from $data_inputs -endpoints_only] {
    set cell [get_cells -of_objects $pin]
    if {[get_full_name $cell] ni $macros && [llength [get_pins -quiet -of_objects $cell -filter "is_clock"]]} {
        lappend port_registers [get_full_name $cell]
    }
}
foreach pin [get_fanin -to [all_outputs] -startpoints_only] {
    if {[get_property $pin is_clock]} { lappend port_registers [get_full_name [get_cells -of_objects $pin]] }
}
set port_registers [lsort -unique $port_registers]

# tree structure: clock gates, and the cells between the clock port and each sink
set clock_port_net [[$block findBTerm clk] getNet]
set gates 0
set clones 0
foreach inst [$block getInsts] {
    if {![string match ICG* [[$inst getMaster] getName]]} continue
    if {[regexp {_clone[0-9]+$} [$inst getName]]} { incr clones } else { incr gates }
}
set depths {}
foreach pin [concat $registers $macro_pins] {
    set net [[sta::sta_to_db_pin $pin] getNet]
    set depth 0
    while {$net ne $clock_port_net} {
        set driver ""
        foreach term [$net getITerms] {
            if {[$term isOutputSignal]} { set driver [$term getInst]; break }
        }
        if {$driver eq "" || [incr depth] > 40} { error "no path from clk to [get_full_name $pin]" }
        set input [expr {[string match ICG* [[$driver getMaster] getName]] ? "CLK" : "A"}]
        set net [[$driver findITerm $input] getNet]
    }
    lappend depths $depth
}
puts "[llength $registers] register clock pins, $spare_flops spare flops left out, [llength $macro_pins] SRAM clock pins, $gates clock gates and $clones copies of them"
puts "spare flops in use counted as registers: $used_flops"
puts "tree depth in cells from clk to a sink: [tcl::mathfunc::min {*}$depths] to [tcl::mathfunc::max {*}$depths]"
puts "[llength $port_registers] port registers"

set passed 0
set failed 0
proc judge {name value limit} {
    upvar #0 passed passed failed failed
    set verdict [expr {$value <= $limit ? "pass" : "FAIL"}]
    if {$verdict eq "pass"} { incr passed } else { incr failed }
    puts [format "%-44s %10.1f %10.1f  %s" $name $value $limit $verdict]
}

foreach corner $corners {
    set times {}
    foreach pin $registers {
        dict set times [get_full_name $pin] [latency $pin $corner]
    }
    set values [dict values $times]
    set mean [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
    set earliest [tcl::mathfunc::min {*}$values]
    set latest [tcl::mathfunc::max {*}$values]

    # a clock gate on a port path is no register: its enable is timed against its own clock by make gate-enables
    set port_gap 0.0
    set port_worst ""
    set port_gates {}
    foreach cell $port_registers {
        set pin [get_full_name [get_pins -of_objects [get_cells $cell] -filter "is_clock"]]
        if {[dict exists $times $pin]} {
            set gap [expr {abs([dict get $times $pin] - $mean)}]
            if {$gap > $port_gap} { set port_gap $gap; set port_worst $pin }
        } elseif {[string match ICG* [get_property [get_cells $cell] ref_name]]} {
            lappend port_gates [latency [get_pins $pin] $corner]
        } else {
            error "port register $cell has no clock arrival"
        }
    }
    set macro_gap 0.0
    set macro_earliest 1e9
    set macro_latest -1e9
    foreach pin $macro_pins {
        set time [latency $pin $corner]
        set macro_earliest [expr {min($macro_earliest, $time)}]
        set macro_latest [expr {max($macro_latest, $time)}]
        set macro_gap [expr {max($macro_gap, abs($time - $mean))}]
    }

    puts "\ncorner $corner (ps)"
    puts [format "%-44s %10s %10s  %s" item value target verdict]
    puts [format "%-44s %10.1f %10s  %s" "register latency, earliest" $earliest "" ""]
    puts [format "%-44s %10.1f %10s  %s" "register latency, mean" $mean "" ""]
    puts [format "%-44s %10.1f %10s  %s" "register latency, latest" $latest "" ""]
    puts [format "%-44s %10.1f %10s  %s" "SRAM clock pin latency, earliest" $macro_earliest "" ""]
    puts [format "%-44s %10.1f %10s  %s" "SRAM clock pin latency, latest" $macro_latest "" ""]
    judge "register skew, all sinks" [expr {$latest - $earliest}] $clock_max_skew
    judge "SRAM clock pins, largest gap to the mean" $macro_gap $port_register_window
    judge "port registers, largest gap to the mean" $port_gap $port_register_window
    if {$port_worst ne ""} { puts "  worst port register: $port_worst" }
    if {[llength $port_gates]} {
        puts [format "  %d clock gates on port paths, latency %.1f to %.1f ps, judged at their enables" \
            [llength $port_gates] [tcl::mathfunc::min {*}$port_gates] [tcl::mathfunc::max {*}$port_gates]]
    }
}

# clock-pin slew at the typical corner
set slew 0.0
set slew_worst ""
foreach pin [concat $registers $macro_pins] {
    set value [worst_slew $pin tt]
    if {$value > $slew} { set slew $value; set slew_worst [get_full_name $pin] }
}
puts ""
judge "clock pin slew at tt" $slew $clock_slew_limit
puts "  worst clock pin: $slew_worst"

puts "\n$passed passed, $failed failed"
if {$failed} { exit 1 }
