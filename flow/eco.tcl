source [file join [file dirname [info script]] corners.tcl]
source [file join [file dirname [info script]] hold_repair.tcl]
set report_dir $::env(REPORT_DIR)
file mkdir $report_dir
set spef [file rootname $::env(OUTPUT_DB)].spef

# timing on extracted wires, one reading for both corners
proc extract {spef} {
    extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
    write_spef $spef
    foreach corner {ss ff} {
        read_spef -corner $corner $spef
    }
}
extract $spef
report_stage eco_start

# the last misses are repaired on the routed design, and only the touched nets are routed again. Hold repair
# pads only the ends under the margin: estimated wires on placement overrate long nets, such as those from the scan
# ports, by up to 11 ps, and those ends come out of routing under it.
set setup_missed [expr {[worst_slack -max] < 0}]
set hold_missed [expr {[worst_slack -min] < $eco_register_hold_margin || [port_hold_slack] < $eco_hold_margin}]
if {$setup_missed || $hold_missed} {
    global_route -start_incremental
    if {$setup_missed} { repair_timing -setup -setup_margin $eco_setup_margin }
    if {$hold_missed} {
        unset_dont_use [get_lib_cells $hold_delay_cells]
        repair_hold {} $eco_hold_margin $eco_register_hold_margin $scan_hold_margin -hold_missed_only
        set_dont_use [get_lib_cells $hold_delay_cells]
    }
    detailed_placement
    check_placement
    global_route -end_incremental
    detailed_route -output_drc $report_dir/eco_drc.rpt \
        -bottom_routing_layer $min_routing_layer -top_routing_layer $max_routing_layer -verbose 1
    set markers [detailed_route_num_drvs]
    puts "eco route markers: $markers"
    if {$markers > 0} { error "the ECO route leaves $markers DRC markers, listed in $report_dir/eco_drc.rpt" }
    extract $spef
    report_stage eco
} else {
    puts "eco: timing met at both corners on extracted wires, nothing to change"
}

write_db $::env(OUTPUT_DB)
write_def $::env(OUTPUT_DEF)
