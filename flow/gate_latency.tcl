# Before the clock tree is built, the clock gates get their estimated early latency: each gate's clock pin is set
# ahead of the ideal edge by the lead in flow/gate_leads.csv, so that an enable is timed against the edge that the
# gate will see once the tree is built, and not the registers' (architecture, Release 1.5; design review DR-21).
# Sourced after the SDC; does nothing once the tree is built.
proc apply_gate_leads {} {
    if {[info exists ::clock_tree_built] && $::clock_tree_built} { return }
    set table [file join [file dirname [info script]] gate_leads.csv]
    if {[info exists ::env(GATE_LEADS)]} { set table $::env(GATE_LEADS) }
    set leads [dict create]
    set file [open $table]
    foreach line [split [read $file] \n] {
        if {$line eq "" || [string match #* $line] || $line eq "gate,lead_ps"} continue
        lassign [split $line ,] gate lead
        if {![string is double -strict $lead]} { error "gate_latency: unread line in $table: $line" }
        dict set leads $gate $lead
    }
    close $file
    if {![dict exists $leads default]} { error "gate_latency: $table has no default lead" }
    set count 0
    set defaulted 0
    foreach inst [[ord::get_db_block] getInsts] {
        if {![string match ICG* [[$inst getMaster] getName]]} continue
        set name [string map {\\ {}} [$inst getName]]
        set base [regsub {_clone\d+$} $name {}]
        if {[dict exists $leads $base]} {
            set lead [dict get $leads $base]
        } else {
            set lead [dict get $leads default]
            incr defaulted
        }
        set_clock_latency [expr {-$lead}] [get_pins $name/CLK]
        # the sinks behind the gate stay at the ideal edge
        set_clock_latency 0 [get_pins $name/GCLK]
        incr count
    }
    puts "clock gates timed at their estimated early latency: $count ($defaulted at the default lead of [dict get $leads default] ps)"
}
apply_gate_leads
