source [file join [file dirname [info script]] load.tcl]
set block [ord::get_db_block]
set report_dir $::env(REPORT_DIR)
file mkdir $report_dir

# spare groups take their sites with the design's cells, and stay there from now on
source [file join [file dirname [info script]] spares.tcl]
detailed_placement
foreach inst [$block getInsts] {
    if {[string match spare_* [$inst getName]]} { $inst setPlacementStatus FIRM }
}
optimize_mirroring
check_placement -verbose
global_connect

# timing at SS with derates, on placement parasitics
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $min_clock_layer-$max_routing_layer
estimate_parasitics -placement
report_checks -path_delay max -group_path_count 10 -format full_clock_expanded -fields {slew cap fanout} -digits 1 > $report_dir/setup_paths.rpt
report_checks -path_delay min -group_path_count 5 -digits 1 > $report_dir/hold_paths.rpt
report_worst_slack -max
report_worst_slack -min
report_tns

# area and threshold voltages
set core [$block getCoreArea]
set core_area [expr {double([$core dx]) * [$core dy] / [$block getDefUnits] ** 2}]
set cell_area 0.0
set macro_area 0.0
set cells 0
set slvt 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {double([$master getWidth]) * [$master getHeight] / [$block getDefUnits] ** 2}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
    } elseif {[$master getType] eq "CORE"} {
        set cell_area [expr {$cell_area + $area}]
        incr cells
        if {[string match *_SL [$master getName]]} { incr slvt }
    }
}
set utilization [format "%.1f" [expr {100 * ($cell_area + $macro_area) / $core_area}]]
set summary [open $report_dir/utilization.rpt w]
puts $summary "core_area_um2 [format %.1f $core_area]"
puts $summary "cell_area_um2 [format %.1f $cell_area]"
puts $summary "macro_area_um2 [format %.1f $macro_area]"
puts $summary "utilization_pct $utilization"
puts $summary "cells $cells"
puts $summary "slvt_pct [format %.1f [expr {100.0 * $slvt / $cells}]]"
puts $summary "setup_wns_ps [format %.1f [worst_slack -max]]"
close $summary
puts "utilization $utilization% ([format %.0f $cell_area] um2 of cells, [format %.0f $macro_area] um2 of macros), $cells cells, $slvt SLVT"

write_db $::env(OUTPUT_DB)
write_def $::env(OUTPUT_DEF)
