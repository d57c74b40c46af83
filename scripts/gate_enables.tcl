source [file join [file dirname [info script]] .. flow corners.tcl]
set block [ord::get_db_block]

# parasitics from the most that the database holds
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
puts "constraints: $::env(SDC_FILE)"
puts "parasitics: $parasitics"

# enable pins of every clock gate
set enable_pins {}
foreach inst [$block getInsts] {
    if {![string match ICG* [[$inst getMaster] getName]]} continue
    lappend enable_pins [get_pins "[string map {\\ {}} [$inst getName]]/ENA"]
}
if {![llength $enable_pins]} { error "no clock gate in $::env(INPUT_DB)" }

set failed 0
foreach {corner delay check} {ss max setup ff min hold} {
    set paths [find_timing_paths -to $enable_pins -scenes $corner -path_delay $delay -group_path_count 100000 \
        -endpoint_path_count 1 -sort_by_slack]
    if {[llength $paths] != [llength $enable_pins]} {
        puts "FAIL $check: [llength $paths] timed paths for [llength $enable_pins] enable pins at $corner"
        incr failed
        continue
    }
    set worst [get_property [lindex $paths 0] slack]
    set missed [llength [lmap path $paths { expr {[get_property $path slack] < 0 ? 1 : [continue]} }]]
    set verdict [expr {$missed ? "FAIL" : "PASS"}]
    if {$missed} { incr failed }
    puts [format "%s %s: %d clock gate enables at %s, worst slack %.1f ps, %d missed" \
        $verdict $check [llength $paths] $corner $worst $missed]
    report_checks -to $enable_pins -scenes $corner -path_delay $delay -group_path_count 1 \
        -format full_clock_expanded -fields {slew cap fanout} -digits 1 > $::env(REPORT_FILE).$check
}
if {$failed} { exit 1 }
