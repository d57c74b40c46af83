source [file join [file dirname [info script]] load.tcl]
source [file join [file dirname [info script]] scan_ports.tcl]
set block [ord::get_db_block]
set dbu [$block getDefUnits]

# the clock gate whose output clocks a flop, or clk for the ungated tree
proc clock_branch {flop} {
    set net [[$flop findITerm CLK] getNet]
    while {$net ne "NULL" && [llength [$net getBTerms]] == 0} {
        set driver "NULL"
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} { set driver [$iterm getInst] }
        }
        if {$driver eq "NULL"} break
        set master [[$driver getMaster] getName]
        if {[string match ICG* $master]} { return [$driver getName] }
        if {![regexp {^(BUF|INV)} $master]} break
        set net "NULL"
        foreach iterm [$driver getITerms] {
            if {[$iterm isInputSignal]} { set net [$iterm getNet] }
        }
    }
    return clk
}

# scan flops by place and clock branch
set flops {}
foreach inst [$block getInsts] {
    if {![string match SDF* [[$inst getMaster] getName]]} continue
    lassign [$inst getLocation] x y
    lappend flops [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}] $inst [clock_branch $inst]]
}
set count [llength $flops]
if {$count < $scan_chains} { error "only $count scan flops for $scan_chains chains" }

# part of a strip, one clock branch after another. Two flops on different branches see clock arrivals that
# differ by up to tens of ps, which a scan hop with no logic between them cannot absorb, so hops between branches
# are kept few. The branch of the southmost flop goes first, from south to north, which keeps the chain end near
# the south edge; then each next branch is the one with an end nearest in height, taken from that end.
proc by_branch {part} {
    set groups {}
    foreach entry $part {
        dict lappend groups [lindex $entry 3] $entry
    }
    set branch [lindex [lsort -real -index 1 $part] 0 3]
    set order [lsort -real -index 1 [dict get $groups $branch]]
    set groups [dict remove $groups $branch]
    while {[dict size $groups]} {
        set y [lindex $order end 1]
        set best ""
        dict for {branch entries} $groups {
            set entries [lsort -real -index 1 $entries]
            foreach {distance run} [list [expr {abs([lindex $entries 0 1] - $y)}] $entries \
                    [expr {abs([lindex $entries end 1] - $y)}] [lreverse $entries]] {
                if {$best eq "" || $distance < [lindex $best 0]} { set best [list $distance $branch $run] }
            }
        }
        lappend order {*}[lindex $best 2]
        set groups [dict remove $groups [lindex $best 1]]
    }
    return $order
}

# chains in strips from west to east, each up its west half and down its east half, so that both of its ends lie near the south edge
set flops [lsort -real -index 0 $flops]
set chains {}
for {set chain 0} {$chain < $scan_chains} {incr chain} {
    set first [expr {$chain * $count / $scan_chains}]
    set last [expr {($chain + 1) * $count / $scan_chains - 1}]
    set strip [lrange $flops $first $last]
    set half [expr {[llength $strip] / 2}]
    set up [by_branch [lrange $strip 0 [expr {$half - 1}]]]
    set down [lreverse [by_branch [lrange $strip $half end]]]
    set order [lmap entry [concat $up $down] { lindex $entry 2 }]
    if {[samples_port [lindex $order end]]} {
        set index [lsearch -exact [lmap flop $order { samples_port $flop }] 0]
        if {$index < 0} { error "chain $chain holds only port registers" }
        set order [concat [lreplace $order $index $index] [list [lindex $order $index]]]
    }
    lappend chains $order
}

# data from scan_in through each flop, QN to SI, to scan_out in place of the tie that the RTL left there
proc port_net {bterm} {
    set net [$bterm getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create [ord::get_db_block] [$bterm getName]]
        $bterm connect $net
    }
    return $net
}
proc output_net {flop} {
    set pin [$flop findITerm QN]
    set net [$pin getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create [ord::get_db_block] "[$flop getName]_scan"]
        $pin connect $net
    }
    return $net
}
# the tie that drove scan_out, and any buffers that repair put behind it, go once nothing reads them
proc remove_unread {net} {
    while {$net ne "NULL" && [llength [$net getBTerms]] == 0} {
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isInputSignal]} { return }
            set driver [$iterm getInst]
        }
        set before "NULL"
        if {$driver ne ""} {
            if {![regexp {^(TIE|BUF)} [[$driver getMaster] getName]]} { return }
            foreach iterm [$driver getITerms] {
                if {[$iterm isInputSignal]} { set before [$iterm getNet] }
            }
            odb::dbInst_destroy $driver
        }
        odb::dbNet_destroy $net
        set net $before
    }
}

set chain 0
foreach order $chains {
    set net [port_net [$block findBTerm "scan_in\[$chain\]"]]
    foreach flop $order {
        [$flop findITerm SI] connect $net
        set net [output_net $flop]
    }
    set scan_out [$block findBTerm "scan_out\[$chain\]"]
    set tie_net [$scan_out getNet]
    $scan_out disconnect
    $scan_out connect $net
    remove_unread $tie_net
    puts [format "chain %2d: %5d flops, from %s to %s" $chain [llength $order] [[lindex $order 0] getName] [[lindex $order end] getName]]
    incr chain
}

# scan_en reaches every flop: repair gives it a buffer tree along with the other long nets
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $min_clock_layer-$max_routing_layer
set_dont_use $::env(DONT_USE_CELLS)
estimate_parasitics -placement
repair_design
global_connect
set scan_enable [[$block findBTerm scan_en] getNet]
puts "scan_en drives [llength [$scan_enable getITerms]] pins after buffering"

write_db $::env(OUTPUT_DB)
write_def $::env(OUTPUT_DEF)
