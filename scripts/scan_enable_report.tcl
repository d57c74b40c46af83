source [file join [file dirname [info script]] .. flow corners.tcl]
source [file join [file dirname [info script]] spares_used.tcl]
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
puts "database: $::env(INPUT_DB)"
puts "constraints: $::env(SDC_FILE)"
puts "parasitics: $parasitics"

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

# scan enables of the scan flops and test enables of the clock gates, both on pin SE
set enable_pins {}
set gate_pins 0
set used_flops 0
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {![regexp {^(SDF|ICG)} $master] || [spare_apart [$inst getName]]} continue
    set iterm [$inst findITerm SE]
    if {$iterm eq "NULL"} continue
    if {[spare_in_use [$inst getName]]} { incr used_flops }
    dict set enable_pins "[string map {\\ {}} [$inst getName]]/SE" 1
    if {[string match ICG* $master]} { incr gate_pins }
}
set pin_count [dict size $enable_pins]
set flop_pins [expr {$pin_count - $gate_pins}]
puts "spare flops in use counted as scan flops: $used_flops"

# the scan_en tree through its buffers, and the nets that reach the pins
set port [$block findBTerm scan_en]
if {$port eq "NULL"} { error "no port scan_en" }
set front [list [$port getNet]]
set reached {}
set buffers 0
set other_loads 0
while {[llength $front]} {
    set front [lassign $front net]
    if {$net eq "NULL"} continue
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} continue
        set inst [$iterm getInst]
        set name "[string map {\\ {}} [$inst getName]]/[[$iterm getMTerm] getName]"
        if {[dict exists $enable_pins $name]} {
            dict set reached $name 1
        } elseif {[regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]]} {
            incr buffers
            foreach output [$inst getITerms] {
                if {[$output isOutputSignal]} { lappend front [$output getNet] }
            }
        } else {
            incr other_loads
        }
    }
}
verdict pins [expr {$pin_count > 0 && [dict size $reached] == $pin_count}] \
    [format "%d of %d SE pins (%d scan flops, %d clock gates) on the scan_en tree of %d buffers, %d other loads" \
        [dict size $reached] $pin_count $flop_pins $gate_pins $buffers $other_loads]

# setup and hold from the port at each corner; every pin must be timed
foreach corner {ss ff} {
    foreach delay {max min} {
        set check [expr {$delay eq "max" ? "setup" : "hold"}]
        set worst ""
        set worst_end ""
        set timed {}
        foreach path [find_timing_paths -from [get_ports scan_en] -path_delay $delay -scenes $corner \
                -group_path_count 1000000 -endpoint_path_count 1 -slack_max 1e9] {
            set end [get_full_name [get_property $path endpoint]]
            if {![dict exists $enable_pins $end]} continue
            dict set timed $end 1
            set slack [get_property $path slack]
            if {$worst eq "" || $slack < $worst} {
                set worst $slack
                set worst_end $end
            }
        }
        if {$worst eq ""} {
            verdict ${check}_$corner 0 "no timed path from scan_en to an SE pin"
            continue
        }
        verdict ${check}_$corner [expr {$worst >= 0 && [dict size $timed] == $pin_count}] \
            [format "worst slack %.1f ps at %s, %d of %d pins timed" $worst $worst_end [dict size $timed] $pin_count]
    }
}

# transition at the pins against the library limit at each corner. The limit report goes through a file,
# since the router does not hand it to a variable.
close [file tempfile slew_report]
foreach corner {ss ff} {
    report_check_types -max_slew -scenes $corner -max_count 10000000 -digits 2 > $slew_report
    set handle [open $slew_report]
    set seen {}
    set worst ""
    while {[gets $handle line] >= 0} {
        if {![regexp {^(\S+)\s+([-0-9.]+)\s+([-0-9.]+)\s+([-0-9.]+)} $line -> pin limit slew slack]} continue
        if {![dict exists $enable_pins $pin]} continue
        dict set seen $pin 1
        if {$worst eq "" || $slack < [lindex $worst 2]} { set worst [list $limit $slew $slack $pin] }
    }
    close $handle
    if {$worst eq ""} {
        verdict transition_$corner 0 "no transition check read at an SE pin"
        continue
    }
    lassign $worst limit slew slack pin
    verdict transition_$corner [expr {$slack >= 0 && [dict size $seen] == $pin_count}] \
        [format "worst %.1f ps against a limit of %.1f ps at %s, %d of %d pins read" $slew $limit $pin [dict size $seen] $pin_count]
}

file delete $slew_report
puts "$passed passed, $failed failed"
exit [expr {$failed ? 1 : 0}]
