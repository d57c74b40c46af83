source [file join [file dirname [info script]] .. flow corners.tcl]
set block [ord::get_db_block]
set report_file $::env(REPORT_FILE)
set top_ports [expr {[info exists ::env(TOP_PORTS)] ? $::env(TOP_PORTS) : 15}]

# the port budgets' reference register as the SDC chose it when it was read, before any parasitics, and as the same
# rule chooses it on the placement estimate that repair times with
proc reference_pin {} {
    set options [at_mean_arrival clk]
    set at [lsearch -exact $options -reference_pin]
    if {$at < 0} { error "the port budgets have no reference register" }
    lindex $options $at+1
}
set sdc_reference [reference_pin]
estimate_parasitics -placement
set placed_reference [reference_pin]

# PORT_REFERENCE=placed times the ports as repair does when it reads the constraints after the wire estimate
if {[info exists ::env(PORT_REFERENCE)] && $::env(PORT_REFERENCE) eq "placed"} {
    read_sdc $::env(SDC_FILE)
    estimate_parasitics -placement
    set timed_reference placed
} else {
    set timed_reference SDC
}

proc clock_arrival {scene pin} {
    with_output_to_variable text { report_arrival -scene $scene -digits 6 $pin }
    if {![regexp {\(clk \^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late]} {
        error "no rising clock arrival at [get_full_name $pin] in $scene"
    }
    list $early $late
}

set scenes {ss ff}
set mean {}
foreach scene $scenes { dict set mean $scene [mean_clock_arrival clk $scene] }

# the worst hold path of every endpoint over both corners, as the hold-buffer count takes it
set worst {}
set end_pins {}
foreach path [find_timing_paths -path_delay min -group_path_count 1000000 -endpoint_path_count 1 -slack_max 1e6] {
    set end [get_full_name [get_property $path endpoint]]
    set slack [get_property $path slack]
    if {[dict exists $worst $end] && [lindex [dict get $worst $end] 0] <= $slack} continue
    dict set worst $end [list $slack [get_property $path startpoint]]
    dict set end_pins $end [get_property $path endpoint]
}

# each chain of hold buffers goes to the most critical pin that it feeds; those whose path starts at an input port
# count for that port and that endpoint
set hold_buffers {}
foreach inst [$block getInsts] {
    if {[regexp {^hold[0-9]+$} [$inst getName]]} { dict set hold_buffers [$inst getName] $inst }
}
set port_count {}
set port_pins {}
set end_count {}
dict for {name inst} $hold_buffers {
    set loads {}
    set queue [list $inst]
    while {[llength $queue]} {
        set queue [lassign $queue current]
        set net [[$current findITerm Y] getNet]
        if {$net eq "NULL"} continue
        foreach load [$net getITerms] {
            if {[$load isOutputSignal]} continue
            set load_inst [$load getInst]
            if {[dict exists $hold_buffers [$load_inst getName]]} {
                lappend queue $load_inst
            } else {
                lappend loads [string map {\\ {}} "[$load_inst getName]/[[$load getMTerm] getName]"]
            }
        }
    }
    set chosen ""
    foreach load $loads {
        if {![dict exists $worst $load]} continue
        if {$chosen eq "" || [lindex [dict get $worst $load] 0] < [lindex [dict get $worst $chosen] 0]} { set chosen $load }
    }
    if {$chosen eq ""} continue
    set start [lindex [dict get $worst $chosen] 1]
    if {![get_property $start is_port]} continue
    dict set port_pins [get_full_name $start] $start
    dict incr port_count [get_full_name $start]
    dict incr end_count [list [get_full_name $start] $chosen]
}
if {![dict size $port_count]} { error "no hold buffer stands on an input port path" }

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
        if {[string match ICG* [[$driver getMaster] getName]]} { return [$driver getName] }
        set net [[$driver findITerm A] getNet]
    }
    return none
}

# launch, capture and the delay on the way of one port path at one corner
proc port_path {scene port end} {
    upvar #0 port_pins port_pins end_pins end_pins
    set end_pin [dict get $end_pins $end]
    set paths [find_timing_paths -scenes $scene -path_delay min -from [dict get $port_pins $port] -to $end_pin -group_path_count 1]
    if {![llength $paths]} { error "no hold path from $port to $end in $scene" }
    set path [lindex $paths 0]
    set points [get_property $path points]
    set launch [get_property [lindex $points 0] arrival]
    set end_arrival [get_property [lindex $points end] arrival]
    set buffer_delay 0.0
    set buffers 0
    set previous $launch
    foreach point $points {
        set pin [get_property $point pin]
        set arrival [get_property $point arrival]
        if {[regexp {^hold[0-9]+/Y$} [get_full_name $pin]]} {
            set buffer_delay [expr {$buffer_delay + $arrival - $previous}]
            incr buffers
        }
        set previous $arrival
    }
    set clock_pin [get_pins -of_objects [get_property $end_pin instance] -filter "name == CLK"]
    lassign [clock_arrival $scene $clock_pin] early late
    set required [get_property $path required]
    dict create slack [get_property $path slack] launch $launch capture $late capture_mid [expr {($early + $late) / 2}] \
        hold [expr {$required - $late - 8.0}] path [expr {$end_arrival - $launch - $buffer_delay}] \
        buffer_delay $buffer_delay buffers $buffers required $required
}

set out [open $report_file w]
puts $out "database: $::env(INPUT_DB)"
puts $out "parasitics: placement"
foreach scene $scenes {
    set line "$scene: mean arrival [format %.1f [dict get $mean $scene]] ps"
    foreach {label pin} [list "SDC reference" $sdc_reference "placed reference" $placed_reference] {
        lassign [clock_arrival $scene $pin] early late
        append line [format ", %s %s early %.1f mid %.1f (%+.1f)" $label [get_full_name $pin] $early \
            [expr {($early + $late) / 2}] [expr {($early + $late) / 2 - [dict get $mean $scene]}]]
    }
    puts $out $line
}
puts $out "port paths timed from the $timed_reference reference"
puts $out "hold buffers on input port paths: [tcl::mathop::+ {*}[dict values $port_count]] on [dict size $port_count] ports"

# every endpoint whose port path holds buffers, at both corners
set rows {}
set header {port endpoint branch buffers}
foreach scene $scenes {
    foreach field {slack launch capture capture_offset hold path buffer_delay path_buffers} { lappend header ${scene}_$field }
}
lappend header sets_count
set csv [open [file rootname $report_file].csv w]
puts $csv [join $header ,]
dict for {end entry} $worst {
    set start [lindex $entry 1]
    if {![get_property $start is_port] || [get_property $start direction] ne "input"} continue
    set port [get_full_name $start]
    dict set port_pins $port $start
    set key [list $port $end]
    set count [expr {[dict exists $end_count $key] ? [dict get $end_count $key] : 0}]
    set inst [$block findInst [get_name [get_property [dict get $end_pins $end] instance]]]
    set row [list $port $end [clock_gate $inst] $count]
    set tightest ""
    foreach scene $scenes {
        set info [port_path $scene $port $end]
        set margin_left [expr {[dict get $info slack] - $hold_margin}]
        if {$tightest eq "" || $margin_left < $least} { set tightest $scene; set least $margin_left }
        foreach field {slack launch capture} { lappend row [format %.1f [dict get $info $field]] }
        lappend row [format %.1f [expr {[dict get $info capture_mid] - [dict get $mean $scene]}]]
        foreach field {hold path buffer_delay} { lappend row [format %.1f [dict get $info $field]] }
        lappend row [dict get $info buffers]
    }
    lappend row [expr {$count ? $tightest : "none"}]
    puts $csv [join $row ,]
    lappend rows $row
}
close $csv

# the ports with the most buffers, each at its endpoint of least slack
puts $out ""
puts $out "ports with the most hold buffers (times in ps; capture is the late clock arrival, offset its mid arrival from the mean)"
set format "%-18s %4s %-42s %-36s %6s %6s %6s %6s %6s %6s %6s %6s %6s %6s %6s %6s %6s %6s %3s"
puts $out [format $format port bufs endpoint branch ss_ref ss_cap ss_off ss_hold ss_path ss_bufd ss_slk \
    ff_ref ff_cap ff_off ff_hold ff_path ff_bufd ff_slk set]
set ranked [lsort -integer -decreasing -stride 2 -index 1 $port_count]
set shown 0
foreach {port count} $ranked {
    if {[incr shown] > $top_ports} break
    set ends [lsearch -all -inline -exact -index 0 $rows $port]
    set row [lindex [lsort -integer -decreasing -index 3 [lsort -real -index 12 $ends]] 0]
    lassign $row - end branch - \
        ss_slack ss_launch ss_capture ss_offset ss_hold ss_path ss_buffer_delay - \
        ff_slack ff_launch ff_capture ff_offset ff_hold ff_path ff_buffer_delay - tightest
    puts $out [format $format $port $count $end $branch $ss_launch $ss_capture $ss_offset $ss_hold $ss_path \
        $ss_buffer_delay $ss_slack $ff_launch $ff_capture $ff_offset $ff_hold $ff_path $ff_buffer_delay $ff_slack $tightest]
}

# the count by the corner that bounds it and by capture branch
puts $out ""
set by_corner {}
set by_branch {}
foreach row $rows {
    if {[lindex $row end] ne "none"} { dict incr by_corner [lindex $row end] [lindex $row 3] }
    dict incr by_branch [lindex $row 2] [lindex $row 3]
}
puts $out "buffers by the corner of least slack above the margin: [join [lmap {corner count} $by_corner { list $corner $count }] {, }]"
puts $out "buffers by capture branch:"
foreach {branch count} [lsort -integer -decreasing -stride 2 -index 1 $by_branch] {
    set members [lsearch -all -inline -exact -index 2 $rows $branch]
    set offsets {}
    foreach scene_index {7 15} {
        lappend offsets [format %.1f [expr {[tcl::mathop::+ {*}[lmap row $members { lindex $row $scene_index }]] / [llength $members]}]]
    }
    puts $out [format "  %-44s %5d buffers for %4d port endpoints, mean offset from the mean arrival %s ps at SS, %s ps at FF" \
        $branch $count [llength $members] {*}$offsets]
}
close $out
puts "wrote $report_file"
