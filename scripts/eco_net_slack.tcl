source [file join [file dirname [info script]] .. flow corners.tcl]
# slack through the nets of a change file, on a routed database: the worst setup slack at SS and the worst hold slack
# at FF of the paths through each net, the clock arrival at each sink of the clock nets named, and the worst paths
# from and to the registers named, in the mode of SDC_FILE
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules -for_timing
puts "database: $::env(INPUT_DB)"
puts "constraints: $::env(SDC_FILE)"

proc worst {corner delay args} {
    set paths [find_timing_paths {*}$args -scenes $corner -path_delay $delay -group_path_count 1]
    if {![llength $paths]} { return none }
    format %.1f [get_property [lindex $paths 0] slack]
}

set names [open $::env(ECO_NETS)]
puts [format "%-40s %10s %10s" net "setup ss" "hold ff"]
while {[gets $names line] >= 0} {
    set net [lindex $line 0]
    if {$net eq "" || [string match #* $net]} continue
    set object [get_nets -quiet $net]
    if {![llength $object]} {
        puts [format "%-40s %10s %10s" $net absent absent]
        continue
    }
    # the paths through a net are those through its driver's output pin, or through its port
    set pins [get_pins -quiet -of_objects $object -filter "direction == output"]
    if {![llength $pins]} { set pins [get_ports -quiet [get_full_name $object]] }
    if {![llength $pins]} {
        puts [format "%-40s %10s %10s" $net undriven undriven]
        continue
    }
    puts [format "%-40s %10s %10s" $net [worst ss max -through $pins] [worst ff min -through $pins]]
}
close $names

# clock arrival at the sinks of each clock net named, at SS (late) and FF (early)
foreach net [split [string trim [expr {[info exists ::env(ECO_CLOCK_NETS)] ? $::env(ECO_CLOCK_NETS) : ""}]]] {
    if {$net eq ""} continue
    set sinks [get_pins -quiet -of_objects [get_nets $net] -filter "direction == input"]
    if {![llength $sinks]} { error "clock net $net has no sinks" }
    set late {}
    set early {}
    foreach pin $sinks {
        lappend late [get_property $pin arrival_max_rise]
        puts [format "clock %s %-50s ss %.1f" $net [get_full_name $pin] [lindex $late end]]
    }
    puts [format "clock %s: %d sinks, SS arrival %.1f to %.1f ps, mean %.1f" $net [llength $sinks] \
        [tcl::mathfunc::min {*}$late] [tcl::mathfunc::max {*}$late] [expr {[tcl::mathop::+ {*}$late] / [llength $late]}]]
}

# the worst paths from and to each register named, and through each net named for a full report
foreach register [split [string trim [expr {[info exists ::env(ECO_REGISTERS)] ? $::env(ECO_REGISTERS) : ""}]]] {
    if {$register eq ""} continue
    if {![llength [get_cells -quiet $register]]} { error "no register $register" }
    puts "register $register: to it, setup ss [worst ss max -to [get_pins $register/D]], hold ff [worst ff min -to [get_pins $register/D]];\
        from it, setup ss [worst ss max -from [get_pins $register/CLK]], hold ff [worst ff min -from [get_pins $register/CLK]]"
    report_checks -path_delay max -scenes ss -to [get_pins $register/D] -format full_clock_expanded -digits 1
    report_checks -path_delay max -scenes ss -from [get_pins $register/CLK] -format full_clock_expanded -digits 1
    report_checks -path_delay min -scenes ff -to [get_pins $register/D] -digits 1
    report_checks -path_delay min -scenes ff -from [get_pins $register/CLK] -digits 1
}
foreach net [split [string trim [expr {[info exists ::env(ECO_REPORT_NETS)] ? $::env(ECO_REPORT_NETS) : ""}]]] {
    if {$net eq ""} continue
    set pins [get_pins -of_objects [get_nets $net] -filter "direction == output"]
    puts "path through $net:"
    report_checks -path_delay max -scenes ss -through $pins -format full_clock_expanded -digits 1
    report_checks -path_delay min -scenes ff -through $pins -digits 1
}
