source [file join [file dirname [info script]] .. flow settings.tcl]

# SS with the constraints' derates, on the final layout's extracted wires
foreach library $::env(LIB_FILES) {
    read_liberty $library
}
read_db $::env(INPUT_DB)
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)

set block [ord::get_db_block]
set routed 0
foreach net [$block getNets] {
    if {[$net getWire] ne "NULL"} { set routed 1; break }
}
if {!$routed} { error "$::env(INPUT_DB) holds no routed wires" }

set spef [file rootname $::env(INPUT_DB)].spef
if {[file exists $spef]} {
    read_spef $spef
    set parasitics $spef
} else {
    extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules -for_timing
    set parasitics "extracted here"
}

# stages: bus, name, start and end as a kind (cells or ports) with a pattern of the RTL names
set stages {
    egress "issue register to station"       {cells {issue\.issue_(uop[01](_n)?|valid)\[.*}}
                                             {cells {egress\.station_(uop[01](_n)?|valid)\[.*}}
    egress "station to egress buffer"        {cells {egress\.station_(uop[01](_n)?|valid)\[.*}}
                                             {cells {egress\.buffer_entry\[[0-9]+\]\.(uop[01]\[|pair).*}}
    egress "station to output register"      {cells {egress\.station_(uop[01](_n)?|valid)\[.*}}
                                             {cells {egress\.output_(uop[01](_n)?|valid)\[.*}}
    egress "egress buffer to output register" {cells {egress\.buffer_entry\[[0-9]+\]\.(uop[01]\[|pair).*}}
                                             {cells {egress\.output_(uop[01](_n)?|valid)\[.*}}
    egress "output register to uop_ port"    {cells {egress\.output_(uop[01](_n)?|valid)\[.*}}
                                             {ports {uop_(data[01]|valid).*}}
    egress "credit return to issue"          {cells {egress\.credit_return.*}}
                                             {cells {issue\.credit_count\[.*}}
    completion "cpl_ port to input register" {ports {cpl_(data[01]|valid).*}}
                                             {cells {completion\.arrival_(tag[01]|valid)\[.*}}
    completion "input register to in-flight check" {cells {completion\.arrival_(tag[01]|valid)\[.*}}
                                             {cells {issue\.entry_valid\[.*}}
    completion "input register to station"   {cells {completion\.arrival_(tag[01]|valid)\[.*}}
                                             {cells {completion\.done_.*}}
    completion "station to scoreboard queue" {cells {completion\.done_.*}}
                                             {cells {scoreboard\.(retire|queue)_.*}}
    completion "station to release register" {cells {completion\.done_.*}}
                                             {cells {completion\.release_.*}}
    release "release register to ordering unit" {cells {completion\.release_.*}}
                                             {cells {u_order\..*}}
    report "cpl_ port to status register"    {ports {cpl_(data[01]|valid).*}}
                                             {cells {completion\.arrival_status[01]\[.*}}
    report "input register to station"       {cells {completion\.arrival_(status[01]|tag[01]|valid)\[.*}}
                                             {cells {completion\.report_station_.*}}
    report "station to west output register" {cells {completion\.report_station_.*}}
                                             {cells {report\.report_.*}}
    report "output register to in_cpl_ port" {cells {report\.report_.*}}
                                             {ports {in_cpl_.*}}
    decode "cracker to skid register"        {cells {u_cracker\.dec_(uop[01]|valid|order_index)\[.*}}
                                             {cells {issue\.skid_.*}}
    decode "cracker to lookup stage"         {cells {u_cracker\.dec_(uop[01]|valid|order_index)\[.*}}
                                             {cells {issue\.stage_.*}}
    decode "cracker to scoreboard lookup"    {cells {u_cracker\.dec_(uop[01]|valid|order_index)\[.*}}
                                             {cells {scoreboard\..*}}
}

# registers and macros, and the layout's objects by their plain names
set registers {}
foreach cell [all_registers -cells] {
    dict set registers [get_full_name $cell] 1
}
set instances {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isFiller]} continue
    dict set instances [string map {\\ {}} [$inst getName]] $inst
}
set nets {}
foreach net [$block getNets] {
    dict set nets [string map {\\ {}} [$net getName]] $net
}
set dbu [$block getDefUnits]

# the start registers or ports of a stage
proc members {kind pattern} {
    upvar #0 registers registers
    if {$kind eq "ports"} {
        return [get_ports -quiet -regexp $pattern]
    }
    lmap cell [get_cells -quiet -regexp $pattern] {
        expr {[dict exists $registers [get_full_name $cell]] ? $cell : [continue]}
    }
}

# the data pins of the end registers; the scan pins are left out, since scan_en is low in this mode
proc data_pins {kind pattern} {
    if {$kind eq "ports"} {
        return [members $kind $pattern]
    }
    set pins {}
    foreach cell [members $kind $pattern] {
        foreach pin [get_pins -of_objects $cell -filter "direction == input"] {
            if {[get_property $pin is_clock] || [get_name $pin] in {SI SE}} continue
            lappend pins $pin
        }
    }
    return $pins
}

# the starts whose fan-out reaches an end pin, which are the stage's bits
proc reaching {kind starts ends} {
    set targets {}
    foreach pin $ends {
        dict set targets [get_full_name $pin] 1
    }
    set count 0
    foreach start $starts {
        set from [expr {$kind eq "ports" ? $start : [get_pins -of_objects $start -filter "direction == output"]}]
        foreach pin [get_fanout -from $from -endpoints_only] {
            if {[dict exists $targets [get_full_name $pin]]} { incr count; break }
        }
    }
    return $count
}

# centre of the port, or of the instance that a pin belongs to, in um
proc location {pin} {
    upvar #0 instances instances block block dbu dbu
    set port [$block findBTerm [get_full_name $pin]]
    if {$port ne "NULL"} {
        set box [$port getBBox]
    } else {
        set box [[dict get $instances [get_full_name [get_cells -of_objects $pin]]] getBBox]
    }
    list [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
}

proc add {name key amount} {
    upvar $name table
    dict set table $key [expr {([dict exists $table $key] ? [dict get $table $key] : 0.0) + $amount}]
}

# routed length of a net on each layer, in um
set layer_cache {}
proc layer_lengths {name} {
    upvar #0 nets nets layer_cache layer_cache dbu dbu
    if {[dict exists $layer_cache $name]} { return [dict get $layer_cache $name] }
    set lengths {}
    set wire [[dict get $nets $name] getWire]
    if {$wire ne "NULL"} {
        set shapes [odb::dbWireShapeItr]
        set shape [odb::dbShape]
        $shapes begin $wire
        while {[$shapes next $shape]} {
            if {[$shape isVia]} continue
            set layer [[$shape getTechLayer] getName]
            set length [expr {max([$shape getDX], [$shape getDY]) / double($dbu)}]
            add lengths $layer $length
        }
    }
    dict set layer_cache $name $lengths
    return $lengths
}

set results {}
set passed 0
set failed 0

foreach {bus name from to} $stages {
    set starts [members {*}$from]
    set ends [data_pins {*}$to]
    if {![llength $starts] || ![llength $ends]} {
        incr failed
        lappend results [list $bus $name "FAIL: [llength $starts] starts, [llength $ends] ends matched"]
        continue
    }
    set paths [find_timing_paths -path_delay max -from $starts -to $ends -group_path_count 100000 \
        -endpoint_path_count 1 -unique_paths_to_endpoint -sort_by_slack]
    if {![llength $paths]} {
        incr failed
        lappend results [list $bus $name "FAIL: no timed path"]
        continue
    }

    # the worst path to each end pin
    set seen {}
    set worst ""
    set macro_worst ""
    set longest 0.0
    set port_buffers {}
    set buffers {}
    set holds {}
    set stage_nets {}
    foreach path $paths {
        set end [get_full_name [get_property $path endpoint]]
        if {[dict exists $seen $end]} continue
        dict set seen $end 1
        if {$worst eq ""} { set worst [get_property $path slack] }
        set end_cell [get_full_name [get_cells -quiet -of_objects [get_property $path endpoint]]]
        if {$macro_worst eq "" && [dict exists $instances $end_cell] && [[[dict get $instances $end_cell] getMaster] isBlock]} {
            set macro_worst [get_property $path slack]
        }
        lassign [location [get_property $path startpoint]] x0 y0
        lassign [location [get_property $path endpoint]] x1 y1
        set longest [expr {max($longest, abs($x1 - $x0) + abs($y1 - $y0))}]
        foreach point [get_property $path points] {
            set pin [get_property $point pin]
            set cell [get_full_name [get_cells -quiet -of_objects $pin]]
            if {[dict exists $instances $cell]} {
                set master [[[dict get $instances $cell] getMaster] getName]
                # the flow's own port buffers are named port_, and every other buffer comes from repair
                if {[string match BUF* $master]} {
                    if {[string match port_* [lindex [split $cell /] end]]} {
                        dict set port_buffers $cell 1
                    } else {
                        dict set buffers $cell 1
                    }
                }
                if {[string match HB* $master]} { dict set holds $cell 1 }
            }
            set net [get_nets -quiet -of_objects $pin]
            if {[llength $net]} { dict set stage_nets [get_full_name $net] 1 }
        }
    }

    set lengths {}
    foreach net [dict keys $stage_nets] {
        dict for {layer length} [layer_lengths $net] {
            add lengths $layer $length
        }
    }

    set verdict [expr {$worst < 0 ? "FAIL" : "pass"}]
    if {$verdict eq "pass"} { incr passed } else { incr failed }
    lappend results [list $bus $name [reaching [lindex $from 0] $starts $ends] [dict size $seen] $worst $longest \
        [dict size $port_buffers] [dict size $buffers] [dict size $holds] $lengths $verdict $macro_worst \
        [dict keys $stage_nets]]
}

# table
set lines {}
lappend lines "bus plan: $::env(INPUT_DB)"
lappend lines "parasitics: $parasitics"
lappend lines "constraints: $::env(SDC_FILE), clock period [format %.0f [get_property [get_clocks clk] period]] ps"
lappend lines ""
lappend lines "buffers on the worst path to each end: port (placed by script at the ports), buf (by repair) and"
lappend lines "hold (hold cells, by repair)"
lappend lines [format "%-10s %-34s %5s %5s %9s %7s %4s %4s %4s  %-7s %s" \
    bus stage bits ends "slack ps" "len um" port buf hold verdict "at SRAM pins (ps, estimate)"]
foreach result $results {
    if {[llength $result] == 3} {
        lappend lines [format "%-10s %-34s %s" {*}$result]
        continue
    }
    lassign $result bus name bits ends slack longest port_buffers buffers holds lengths verdict macro_worst
    lappend lines [string trimright [format "%-10s %-34s %5d %5d %9.1f %7.1f %4d %4d %4d  %-7s %s" $bus $name $bits \
        $ends $slack $longest $port_buffers $buffers $holds $verdict \
        [expr {$macro_worst eq "" ? "" : [format %.1f $macro_worst]}]]]
}
lappend lines ""
set pairs {}
foreach {bus pair pattern} $bus_layers {
    dict set pairs $bus [lmap layer [split $pair -] { string range $layer 1 end }]
}
lappend lines "routed length on each layer (um) and share of the stage's wire, and the share on the bus's pair"
set routing_layers {}
for {set level [string range $min_routing_layer 1 end]} {$level <= [string range $max_routing_layer 1 end]} {incr level} {
    lappend routing_layers M$level
}
lappend lines [format "%-10s %-34s %s %8s" bus stage [join [lmap layer $routing_layers { format %12s $layer }] ""] \
    "on pair"]
foreach result $results {
    if {[llength $result] == 3} continue
    lassign $result bus name bits ends slack longest port_buffers buffers holds lengths
    set total [tcl::mathop::+ 0.0 {*}[dict values $lengths]]
    set on_pair 0.0
    set row {}
    foreach layer $routing_layers {
        set length [expr {[dict exists $lengths $layer] ? [dict get $lengths $layer] : 0.0}]
        append row [format "%7.0f %3.0f%%" $length [expr {$total > 0 ? 100.0 * $length / $total : 0}]]
        if {[dict exists $pairs $bus]} {
            lassign [dict get $pairs $bus] low high
            set level [string range $layer 1 end]
            if {$level >= $low && $level <= $high} { set on_pair [expr {$on_pair + $length}] }
        }
    }
    append row [format " %7.0f%%" [expr {$total > 0 ? 100.0 * $on_pair / $total : 0}]]
    dict for {layer length} $lengths {
        if {$layer ni $routing_layers} { append row [format "  %s %.1f" $layer $length] }
    }
    lappend lines [format "%-10s %-34s %s" $bus $name $row]
}
lappend lines ""
lappend lines "register groups (um; die [format %.1f [expr {[[$block getDieArea] dx] / double($dbu)}]] wide, west edge at x 0)"
lappend lines [format "%-44s %5s %7s %7s %7s %7s" group count "x min" "x mean" "x max" "y mean"]
set groups {}
foreach {bus name from to} $stages {
    foreach group [list $from $to] {
        if {[lindex $group 0] ne "cells" || [lindex $group 1] in $groups} continue
        lappend groups [lindex $group 1]
        set xs {}
        set ys {}
        foreach cell [members {*}$group] {
            set box [[dict get $instances [get_full_name $cell]] getBBox]
            lappend xs [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
            lappend ys [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
        }
        if {![llength $xs]} continue
        lappend lines [format "%-44s %5d %7.1f %7.1f %7.1f %7.1f" [lindex $group 1] [llength $xs] \
            [tcl::mathfunc::min {*}$xs] [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}] [tcl::mathfunc::max {*}$xs] \
            [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]]
    }
}

# each bus's routed wire on its layer pair, over the nets of its stages
lappend lines ""
lappend lines "routed wire of each bus on its layer pair"
lappend lines [format "%-10s %-6s %10s %10s %6s" bus pair "wire um" "on pair" share]
set bus_wire {}
foreach result $results {
    if {[llength $result] == 3} continue
    set bus [lindex $result 0]
    foreach net [lindex $result end] {
        dict set bus_wire $bus $net 1
    }
}
foreach {bus pair pattern} $bus_layers {
    lassign [split $pair -] low high
    set total 0.0
    set on_pair 0.0
    if {[dict exists $bus_wire $bus]} {
        foreach net [dict keys [dict get $bus_wire $bus]] {
            dict for {layer length} [layer_lengths $net] {
                set total [expr {$total + $length}]
                set level [string range $layer 1 end]
                if {$level >= [string range $low 1 end] && $level <= [string range $high 1 end]} {
                    set on_pair [expr {$on_pair + $length}]
                }
            }
        }
    }
    if {$total <= 0} {
        incr failed
        lappend lines [format "%-10s %-6s FAIL: no routed wire on its stages" $bus $pair]
        continue
    }
    lappend lines [format "%-10s %-6s %10.0f %10.0f %5.1f%%" $bus $pair $total $on_pair [expr {100.0 * $on_pair / $total}]]
}

# each station against the midpoint of its sources and sinks
proc centre {kind pattern} {
    upvar #0 block block instances instances registers registers dbu dbu
    set boxes {}
    if {$kind eq "ports"} {
        foreach port [$block getBTerms] {
            if {[regexp $pattern [$port getName]]} { lappend boxes [$port getBBox] }
        }
    } else {
        dict for {name inst} $instances {
            if {[regexp $pattern $name] && [dict exists $registers $name]} { lappend boxes [$inst getBBox] }
        }
    }
    if {![llength $boxes]} { return {} }
    set x 0.0
    set y 0.0
    foreach box $boxes {
        set x [expr {$x + ([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
        set y [expr {$y + ([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
    }
    list [llength $boxes] [expr {$x / [llength $boxes]}] [expr {$y / [llength $boxes]}]
}
lappend lines ""
lappend lines "stations against the midpoint of their sources and sinks (um); along is the station's place on the way from"
lappend lines "sources (0) to sinks (1)"
lappend lines [format "%-10s %5s %15s %15s %15s %15s %7s %7s" station count sources sinks midpoint station off along]
foreach {name stations sources sinks} $bus_stations {
    set station [centre cells $stations]
    set from [centre {*}$sources]
    set to [centre {*}$sinks]
    if {![llength $station] || ![llength $from] || ![llength $to]} {
        incr failed
        lappend lines [format "%-10s FAIL: a pattern matches nothing" $name]
        continue
    }
    lassign $station count x y
    lassign $from source_count x0 y0
    lassign $to sink_count x1 y1
    set mid_x [expr {($x0 + $x1) / 2}]
    set mid_y [expr {($y0 + $y1) / 2}]
    set way [expr {hypot($x1 - $x0, $y1 - $y0)}]
    set along [expr {$way > 0 ? (($x - $x0) * ($x1 - $x0) + ($y - $y0) * ($y1 - $y0)) / $way / $way : 0.5}]
    lappend lines [format "%-10s %5d %7.1f %7.1f %7.1f %7.1f %7.1f %7.1f %7.1f %7.1f %7.1f %7.2f" $name $count \
        $x0 $y0 $x1 $y1 $mid_x $mid_y $x $y [expr {hypot($x - $mid_x, $y - $mid_y)}] $along]
}

lappend lines ""
lappend lines "$passed passed, $failed failed"

set text [join $lines \n]
puts $text
if {[info exists ::env(REPORT_FILE)]} {
    file mkdir [file dirname $::env(REPORT_FILE)]
    set channel [open $::env(REPORT_FILE) w]
    puts $channel $text
    close $channel
}
if {$failed} { exit 1 }
