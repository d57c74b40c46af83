# Setup at SS on a placed database, before the clock tree: placement parasitics, the SDC's OCV and uncertainty, scan
# flops as placed, and the clock gates at their estimated early latency (flow/gate_latency.tcl). Writes every endpoint
# that fails, with its worst path's startpoint and the instances that it passes, for scripts/timing_classes.py.
#   INPUT_DB SDC_FILE LIB_FILES PLATFORM_DIR OUTPUT_FILE [REPORT_FILE] [NO_GATE_LEADS=1]
# SLACK_MAX (ps, default 0) lists the endpoints below it instead, to show the classes that come near failing
source [file join [file dirname [info script]] .. flow settings.tcl]
foreach library $::env(LIB_FILES) { read_liberty $library }
read_db $::env(INPUT_DB)
read_sdc $::env(SDC_FILE)
source $::env(PLATFORM_DIR)/setRC.tcl
set_wire_rc -clock -layer $clock_wire_layer
if {![info exists ::env(NO_GATE_LEADS)] || $::env(NO_GATE_LEADS) ne "1"} {
    source [file join [file dirname [info script]] .. flow gate_latency.tcl]
} else {
    puts "clock gates timed on the ideal clock"
}
estimate_parasitics -placement
puts "database: $::env(INPUT_DB)"
puts "constraints: $::env(SDC_FILE)"

set slack_max [expr {[info exists ::env(SLACK_MAX)] ? $::env(SLACK_MAX) : 0.0}]
set paths [find_timing_paths -path_delay max -group_path_count 1000000 -endpoint_path_count 1 -slack_max $slack_max -sort_by_slack]
set out [open $::env(OUTPUT_FILE) w]
puts $out "slack_ps\tendpoint\tstartpoint\tinstances"
set tns 0.0
set failing 0
foreach path $paths {
    set slack [get_property $path slack]
    if {$slack < 0} { set tns [expr {$tns + $slack}] }
    if {$slack < 0} { incr failing }
    set end [get_full_name [get_property $path endpoint]]
    set start [get_full_name [get_property $path startpoint]]
    set instances {}
    foreach point [get_property $path points] {
        set pin [get_property $point pin]
        set inst [get_full_name [$pin instance]]
        if {[lindex $instances end] ne $inst} { lappend instances $inst }
    }
    puts $out [format "%.1f\t%s\t%s\t%s" $slack $end $start [join $instances " "]]
}
close $out
set worst [expr {[llength $paths] ? [get_property [lindex $paths 0] slack] : "none"}]
puts [format "failing endpoints %d, worst slack %s ps, total negative slack %.1f ps, endpoints below %.1f ps listed: %d" \
    $failing $worst $tns $slack_max [llength $paths]]
if {[info exists ::env(REPORT_FILE)]} {
    report_checks -path_delay max -group_path_count 40 -endpoint_path_count 1 -format full_clock_expanded \
        -fields {slew cap fanout} -digits 1 > $::env(REPORT_FILE)
}
