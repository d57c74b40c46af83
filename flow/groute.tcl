source [file join [file dirname [info script]] corners.tcl]
source [file join [file dirname [info script]] hold_repair.tcl]
set report_dir $::env(REPORT_DIR)
file mkdir $report_dir

# signals on M2 to M7, with capacity held back by layer for the detailed router
foreach {layer adjustment} $groute_adjustments {
    set_global_routing_layer_adjustment $layer $adjustment
}

set block [ord::get_db_block]
set dbu [$block getDefUnits]

# each bus on its pair: the output nets of its stage registers, and the nets that they reach through logic up to the
# next registers, where those run longer than a local net
set registers {}
foreach cell [all_registers -cells] {
    dict set registers [get_full_name $cell] 1
}
set bus_routing {}
foreach {bus layers pattern} $bus_layers {
    set nets {}
    set front {}
    foreach inst [$block getInsts] {
        set name [string map {\\ {}} [$inst getName]]
        if {![regexp $pattern $name] || ![dict exists $registers $name]} continue
        foreach iterm [$inst getITerms] {
            if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} { lappend front [$iterm getNet] }
        }
    }
    for {set depth 0} {$depth <= $bus_logic_depth && [llength $front]} {incr depth} {
        set next {}
        foreach net $front {
            set name [$net getName]
            if {[dict exists $nets $name] || [$net getSigType] ne "SIGNAL"} continue
            set box [$net getTermBBox]
            dict set nets $name [expr {([$box dx] + [$box dy]) / double($dbu) >= $bus_long_net}]
            foreach iterm [$net getITerms] {
                set inst [$iterm getInst]
                if {![$iterm isInputSignal] || [$iterm isClocked] || [[$inst getMaster] isBlock]} continue
                if {[dict exists $registers [string map {\\ {}} [$inst getName]]]} continue
                foreach output [$inst getITerms] {
                    if {[$output isOutputSignal] && [$output getNet] ne "NULL"} { lappend next [$output getNet] }
                }
            }
        }
        set front $next
    }
    set long [lmap name [dict keys $nets] { expr {[dict get $nets $name] ? $name : [continue]} }]
    if {![llength $long]} { error "bus $bus: no net of $pattern spans $bus_long_net um" }
    lappend bus_routing $bus $layers $long
}
# clock nets under the spacing rule keep to the clock layers. Left to the signal layers, the trunk between the
# cracker's predicate clock gates ran on M2 beside a pair of M5 straps, where its double spacing took the last track
set trunks {}
foreach net [$block getNets] {
    if {[$net getSigType] eq "CLOCK" && [$net getNonDefaultRule] ne "NULL"} { lappend trunks [$net getName] }
}
if {[llength $trunks]} { lappend bus_routing trunks $min_clock_layer-$max_routing_layer $trunks }
source $::env(BUS_ROUTING)

file delete $report_dir/congestion.rpt
global_route -allow_congestion -congestion_report_file $report_dir/congestion.rpt -congestion_iterations $groute_iterations -verbose
estimate_parasitics -global_routing
report_stage groute

# what the routes cost in timing is repaired here, and the design routed again in full, which takes seconds. Each
# repair runs only where it is needed, since a hold repair also pads ends that meet narrowly: on these routes it
# added a thousand buffers for 23 ends that missed by 2 ps at most.
set setup_missed [expr {[worst_slack -max] < 0}]
set hold_missed [expr {[worst_slack -min] < 0}]
if {$setup_missed || $hold_missed} {
    if {$setup_missed} { repair_timing -setup -setup_margin $setup_margin }
    if {$hold_missed} { repair_hold {} $hold_margin $register_hold_margin $scan_hold_margin -hold_missed_only }
    detailed_placement
    file delete $report_dir/congestion.rpt
    global_route -allow_congestion -congestion_report_file $report_dir/congestion.rpt -congestion_iterations $groute_iterations
    estimate_parasitics -global_routing
    report_stage groute_repair
}
check_placement
report_wire_length -summary -global_route

# every overflowing gcell is one marker of the report, which is written only where there is overflow
set overflow 0
if {[file exists $report_dir/congestion.rpt]} {
    set report [open $report_dir/congestion.rpt]
    set overflow [regexp -all -line {^violation type} [read $report]]
    close $report
}
puts "global route overflow: $overflow gcells"
report_clock_skew

write_db $::env(OUTPUT_DB)
write_def $::env(OUTPUT_DEF)
if {$overflow > 0} { error "global route leaves $overflow overflowing gcells" }
