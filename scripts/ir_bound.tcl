source [file join [file dirname [info script]] .. flow settings.tcl]

set rc_file $::env(RC_FILE)
set inputs [list $::env(INPUT_DEF) $::env(TECH_LEF) {*}$::env(CELL_LEFS) {*}$::env(MACRO_LEFS) $::env(SDC_FILE) $rc_file \
    $::env(INSTANCE_POWER) $::env(LIMITS_FILE) {*}$::env(TYPICAL_LIB_FILES)]
foreach path $inputs {
    if {![file isfile $path]} { error "missing input $path" }
}
set macro_power $::env(MACRO_POWER)
if {$macro_power ni {bound workload}} { error "MACRO_POWER is bound or workload, not $macro_power" }

# Liberty and the constraints are read as text and never loaded. With a Liberty file loaded the grid analysis gives
# other drops for the same grid, resistances and power: on the r20 workload 20.9 mV with the constraints too and
# 1.10 V without them, against 6.33 mV
read_lef $::env(TECH_LEF)
foreach lef [concat $::env(CELL_LEFS) $::env(MACRO_LEFS)] {
    read_lef $lef
}
read_def $::env(INPUT_DEF)
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set microns [$block getDbUnitsPerMicron]

# the group that opens at the first brace after index start
proc group_text {text start} {
    set open [string first "\{" $text $start]
    if {$open < 0} { error "Liberty group without a body" }
    set depth 0
    for {set i $open} {$i < [string length $text]} {incr i} {
        switch -- [string index $text $i] {
            "\{" { incr depth }
            "\}" { if {[incr depth -1] == 0} { return [string range $text $open $i] } }
        }
    }
    error "Liberty group not closed"
}

# supply voltage, the same in every typical library
set supply {}
foreach library $::env(TYPICAL_LIB_FILES) {
    set handle [open $library]
    set head [read $handle 20000]
    close $handle
    if {![regexp {\mnom_voltage\s*:\s*([0-9.eE+-]+)\s*;} $head -> voltage]} { error "no nom_voltage in $library" }
    lappend supply $voltage
}
if {[llength [lsort -unique -real $supply]] != 1} { error "typical libraries differ in voltage: [lsort -unique -real $supply]" }
set supply [lindex $supply 0]

# time and resistance units of the first library, in which the constraints and the kit's wire values are given
set handle [open [lindex $::env(TYPICAL_LIB_FILES) 0]]
set head [read $handle 20000]
close $handle
if {![regexp {\mtime_unit\s*:\s*"1(ps|ns)"} $head -> time_unit]} { error "no time_unit in [lindex $::env(TYPICAL_LIB_FILES) 0]" }
if {![regexp {\mpulling_resistance_unit\s*:\s*"1(ohm|kohm)"} $head -> resistance_unit]} {
    error "no pulling_resistance_unit in [lindex $::env(TYPICAL_LIB_FILES) 0]"
}
set time_scale [expr {$time_unit eq "ps" ? 1e-12 : 1e-9}]
set ohms_scale [expr {$resistance_unit eq "kohm" ? 1e3 : 1.0}]

# sheet resistance of each layer and resistance of each cut: the kit's values per micron of a minimum-width wire,
# and the flow's for M8 and M9, which the kit leaves out
set wire_resistance [dict create M8 $m8_resistance M9 $m9_resistance]
set via_resistance [dict create]
set handle [open $rc_file]
foreach line [split [read $handle] \n] {
    if {[regexp {^\s*set_layer_rc\s+-layer\s+(\S+)\s+-resistance\s+(\S+)} $line -> layer value]} {
        dict set wire_resistance $layer $value
    } elseif {[regexp {^\s*set_layer_rc\s+-via\s+(\S+)\s+-resistance\s+(\S+)} $line -> layer value]} {
        dict set via_resistance $layer $value
    }
}
close $handle
foreach layer [$tech getLayers] {
    set name [$layer getName]
    if {[$layer getType] eq "ROUTING" && [dict exists $wire_resistance $name]} {
        $layer setResistance [expr {[dict get $wire_resistance $name] * $ohms_scale * [$layer getWidth] / $microns}]
    } elseif {[$layer getType] eq "CUT" && [dict exists $via_resistance $name]} {
        $layer setResistance [expr {[dict get $via_resistance $name] * $ohms_scale}]
    }
}
foreach name {M1 V1 M2 V2 M3 V3 M4 V4 M5 V5 M6 V6 M7 V7 M8 V8 M9} {
    set layer [$tech findLayer $name]
    if {$layer eq "NULL" || !([$layer getResistance] > 0.0)} { error "no resistance for $name" }
}

# energy of one cycle on the macro clock pins, the largest rising and falling entries of their Liberty tables
set macro_library {}
foreach library $::env(TYPICAL_LIB_FILES) {
    set handle [open $library]
    set text [read $handle]
    close $handle
    if {[regexp -indices "\\mcell\\s*\\(\\s*\"?$macro_master\"?\\s*\\)" $text found]} {
        set macro_library $library
        break
    }
}
if {$macro_library eq ""} { error "no Liberty of $macro_master among the typical libraries" }
if {![regexp {capacitive_load_unit\s*\(\s*([0-9.]+)\s*,\s*(ff|pf)\s*\)} $text -> load_scale load_unit]} {
    error "no capacitive_load_unit in $macro_library"
}
if {![regexp {voltage_unit\s*:\s*"1(m?V)"} $text -> voltage_unit]} { error "no voltage_unit in $macro_library" }
set energy_unit [expr {$load_scale * ($load_unit eq "pf" ? 1e-12 : 1e-15) * ($voltage_unit eq "V" ? 1.0 : 1e-3)}]
set cell_text [group_text $text [lindex $found 1]]
set cycle_energy 0.0
foreach name $macro_clock_pins {
    if {![regexp -indices "\\mpin\\s*\\(\\s*\"?$name\"?\\s*\\)" $cell_text found]} { error "no pin $name in $macro_library" }
    set pin_text [group_text $cell_text [lindex $found 1]]
    foreach edge {rise_power fall_power} {
        set largest {}
        foreach match [regexp -all -indices -inline "\\m$edge\\s*\\(" $pin_text] {
            set table [group_text $pin_text [lindex $match 1]]
            if {![regexp {values\s*\(([^)]*)\)} $table -> values]} { error "$edge of $name without values" }
            foreach value [regexp -all -inline {[-0-9.eE+]+} [string map {\\ { }} $values]] {
                if {$largest eq "" || $value > $largest} { set largest $value }
            }
        }
        if {$largest eq ""} { error "no $edge on $name in $macro_library" }
        set cycle_energy [expr {$cycle_energy + $largest * $energy_unit}]
    }
}

# every port clocked in every cycle of the functional clock
set handle [open $::env(SDC_FILE)]
set constraints [read $handle]
close $handle
if {![regexp -line {^\s*create_clock\s.*-period\s+([0-9.]+)\s.*\[get_ports\s+\{?clk\}?\]} $constraints -> period]} {
    error "no period of clk in $::env(SDC_FILE)"
}
set period [expr {$period * $time_scale}]
set macro_clock_bound [expr {$cycle_energy / $period}]

# power added for each macro by the limits
set limits {}
set section {}
set handle [open $::env(LIMITS_FILE)]
foreach line [split [read $handle] \n] {
    set line [string trim [regsub {#.*$} $line {}]]
    if {[regexp {^\[([^\]]+)\]$} $line -> section]} continue
    if {[regexp {^([A-Za-z0-9_.]+)\s*=\s*(.+)$} $line -> key value]} { dict set limits "$section.$key" $value }
}
close $handle
foreach key [list power.macro_mw.$macro_master limits.ir_drop_pct] {
    if {![dict exists $limits $key] || ![string is double -strict [dict get $limits $key]]} {
        error "no number for $key in $::env(LIMITS_FILE)"
    }
}
set limit_power [expr {[dict get $limits power.macro_mw.$macro_master] * 1e-3}]
set limit_source "the limits"

# MACRO_LIMIT_MW replaces the limits' share, such as the share scaled to a faster clock than the limits'
if {[info exists ::env(MACRO_LIMIT_MW)] && $::env(MACRO_LIMIT_MW) ne ""} {
    set share $::env(MACRO_LIMIT_MW)
    if {![string is double -strict $share] || !($share > 0.0)} { error "MACRO_LIMIT_MW is no power in mW: $share" }
    set limit_power [expr {$share * 1e-3}]
    set limit_source MACRO_LIMIT_MW
}
set drop_limit_pct [dict get $limits limits.ir_drop_pct]

# power of each instance from the sign-off run's table, in watts
set table [dict create]
set handle [open $::env(INSTANCE_POWER)]
set header [split [gets $handle] \t]
if {$header ne {instance cell internal_w switching_w leakage_w total_w}} {
    error "unexpected columns in $::env(INSTANCE_POWER): $header"
}
set number 1
while {[gets $handle line] >= 0} {
    incr number
    set fields [split $line \t]
    if {[llength $fields] != 6} { error "$::env(INSTANCE_POWER) line $number: [llength $fields] fields" }
    lassign $fields name cell internal switching leakage total
    foreach value [list $internal $switching $leakage $total] {
        if {![regexp {^[0-9]+(\.[0-9]*)?([eE][-+]?[0-9]+)?$} $value]} { error "$::env(INSTANCE_POWER) line $number: bad power $value" }
    }
    if {abs($internal + $switching + $leakage - $total) > 1e-12 + 1e-6 * $total} {
        error "$::env(INSTANCE_POWER) line $number: parts do not add up to the total"
    }
    if {[dict exists $table $name]} { error "$::env(INSTANCE_POWER) line $number: $name listed twice" }
    dict set table $name [list $cell $switching $leakage $total]
}
close $handle

# every instance gets its power; macros get the bound or the workload's figure, each with the limits' share
set cell_power 0.0
set macro_clock_power 0.0
set macro_other_power 0.0
set macro_replaced_power 0.0
set macros 0
set macro_boxes [dict create]
foreach inst [$block getInsts] {
    set name [string map {\\ {}} [$inst getName]]
    set master [[$inst getMaster] getName]
    if {![dict exists $table $name]} { error "$name has no power entry in $::env(INSTANCE_POWER)" }
    lassign [dict get $table $name] cell switching leakage total
    dict unset table $name
    if {$cell ne $master} { error "$name is $master in the database and $cell in $::env(INSTANCE_POWER)" }
    if {$master eq $macro_master} {
        incr macros
        set box [$inst getBBox]
        dict set macro_boxes $name [lmap value [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] {
            expr {double($value) / $microns}
        }]
        # the table does not split the internal power between clock and data pins, so the bound
        # replaces all of it by the clock pins' power
        if {$macro_power eq "bound"} {
            set clock $macro_clock_bound
            set other [expr {$switching + $leakage}]
            set macro_replaced_power [expr {$macro_replaced_power + $total - $other}]
        } else {
            set clock 0.0
            set other $total
        }
        set power [expr {$clock + $other + $limit_power}]
        set macro_clock_power [expr {$macro_clock_power + $clock}]
        set macro_other_power [expr {$macro_other_power + $other}]
    } else {
        set power $total
        set cell_power [expr {$cell_power + $power}]
    }
    set_pdnsim_inst_power -inst [$inst getName] -power $power
}
if {[dict size $table]} {
    error "[dict size $table] entries of $::env(INSTANCE_POWER) name no instance of the database, first [lindex [dict keys $table] 0]"
}
if {!$macros} { error "no $macro_master in $::env(INPUT_DEF)" }
set macro_limit_power [expr {$macros * $limit_power}]
set total_power [expr {$cell_power + $macro_clock_power + $macro_other_power + $macro_limit_power}]
set current [expr {$total_power / $supply}]

# sources: each net's pins are its M9 straps, and where a net has pins the analysis holds every node of their shapes
# at the supply, whatever the source type. Every M9 shape of the net must therefore lie inside a pin, so that each
# strap is a source over its whole length
proc inside {box boxes} {
    foreach other $boxes {
        if {[$box xMin] >= [$other xMin] && [$box xMax] <= [$other xMax] && [$box yMin] >= [$other yMin]
            && [$box yMax] <= [$other yMax]} { return 1 }
    }
    return 0
}
set nets {VDD VSS}
set strap_count {}
foreach net_name $nets {
    set net [$block findNet $net_name]
    if {$net eq "NULL"} { error "no net $net_name" }
    set pins {}
    foreach bterm [$net getBTerms] {
        foreach bpin [$bterm getBPins] {
            foreach box [$bpin getBoxes] {
                if {[[$box getTechLayer] getName] ne "M9"} { error "$net_name has a pin on [[$box getTechLayer] getName]" }
                lappend pins $box
            }
        }
    }
    set straps 0
    foreach swire [$net getSWires] {
        foreach box [$swire getWires] {
            if {[$box isVia] || [[$box getTechLayer] getName] ne "M9"} continue
            if {![inside $box $pins]} { error "an M9 strap of $net_name is not wholly a pin" }
            incr straps
        }
    }
    if {!$straps} { error "$net_name has no M9 strap" }
    dict set strap_count $net_name $straps
}

puts "layout: $::env(INPUT_DEF)"
puts "instance power: $::env(INSTANCE_POWER)"
puts "macro power: $macro_power"
puts [format "supply %.3f V, clock period %.3f ns" $supply [expr {$period * 1e9}]]
puts [format "macro clock pins %s: %.4g pJ a cycle in all, %.4f mW a macro when clocked in every cycle" \
    [join $macro_clock_pins ", "] [expr {$cycle_energy * 1e12}] [expr {$macro_clock_bound * 1e3}]]
if {$macro_power eq "bound"} {
    set macro_text [format "%.2f mW on their clock pins and %.2f mW other" [expr {$macro_clock_power * 1e3}] \
        [expr {$macro_other_power * 1e3}]]
} else {
    set macro_text [format "%.2f mW as in the table" [expr {$macro_other_power * 1e3}]]
}
puts [format "macro share: %.3f mW a macro from %s" [expr {$limit_power * 1e3}] $limit_source]
puts [format "power: standard cells %.2f mW, %d macros %s, %.2f mW from the macro share, total %.2f mW" \
    [expr {$cell_power * 1e3}] $macros $macro_text [expr {$macro_limit_power * 1e3}] [expr {$total_power * 1e3}]]
if {$macro_power eq "bound"} {
    puts [format "macro internal power of the table, replaced by the clock pins: %.2f mW" [expr {$macro_replaced_power * 1e3}]]
}

# drop along each macro's M5 straps, from the current of every piece of the grid. The current file gives no sense
# of flow, so each strap is followed from its south end, and at every node the senses of the vias are chosen that
# leave the current of the next piece. Each via from a stripe is then traced along the strap, against the flow, to the
# first M6 strap that feeds it. sense is 1 for a power net and -1 for a ground net
proc macro_at {macro_boxes x y} {
    dict for {name box} $macro_boxes {
        lassign $box xmin ymin xmax ymax
        if {$x >= $xmin && $x <= $xmax && $y >= $ymin && $y <= $ymax} { return $name }
    }
    return {}
}

proc strap_drops {current_file sense macro_boxes strap_widths sheet_resistance} {
    set handle [open $current_file]
    if {[gets $handle] ne "Node0 Layer,Node0 X location,Node0 Y location,Node1 Layer,Node1 X location,Node1 Y location,Current"} {
        error "unexpected columns in $current_file"
    }
    set pieces [dict create]
    set above [dict create]
    set branches [dict create]
    while {[gets $handle line] >= 0} {
        lassign [split $line ,] layer0 x0 y0 layer1 x1 y1 amps
        if {![string is double -strict $amps] || $amps < 0.0} { error "$current_file: bad line $line" }
        if {$layer0 eq "M5" && $layer1 eq "M5" && $x0 eq $x1} {
            if {$y0 > $y1} { lassign [list $y1 $y0] y0 y1 }
            if {[dict exists $above "$x0 $y0"]} { error "$current_file: two pieces leave $x0 $y0 northward" }
            dict set above "$x0 $y0" [list $y1 $amps]
            dict set pieces $x0 $y0 1
            dict set pieces $x0 $y1 1
            continue
        }
        if {$layer0 eq "M5"} { dict lappend branches "$x0 $y0" [list $layer1 $amps] }
        if {$layer1 eq "M5"} { dict lappend branches "$x1 $y1" [list $layer0 $amps] }
    }
    close $handle

    set worst [dict create]
    dict for {x nodes} $pieces {
        if {![dict exists $strap_widths $x]} continue
        set width [dict get $strap_widths $x]
        set ys [lsort -real [dict keys $nodes]]

        # each run of joined pieces, south to north
        set runs {}
        set run {}
        foreach y $ys {
            if {[llength $run] && [lindex [dict get $above "$x [lindex $run end]"] 0] != $y} {
                error "$current_file: the M5 pieces at x $x overlap at y $y"
            }
            lappend run $y
            if {![dict exists $above "$x $y"]} { lappend runs $run; set run {} }
        }
        foreach run $runs {
            if {[lsearch -exact -not [lmap y $run { macro_at $macro_boxes $x $y }] {}] < 0} continue
            set count [llength $run]
            set flow 0.0
            set potential(0) 0.0
            for {set i 0} {$i < $count} {incr i} {
                set y [lindex $run $i]
                set next 0.0
                if {$i < $count - 1} { set next [lindex [dict get $above "$x $y"] 1] }
                set feeds {}
                set senses {}
                if {[dict exists $branches "$x $y"]} {
                    foreach branch [dict get $branches "$x $y"] {
                        lassign $branch layer amps
                        lappend feeds $amps
                        lappend senses [expr {$layer eq "M6" ? $sense : -$sense}]
                    }
                }
                if {[llength $feeds] > 4} { error "$current_file: [llength $feeds] vias at $x $y" }

                # the senses that leave the next piece its current, the expected ones first
                set best {}
                set total [expr {abs($flow) + $next}]
                foreach amps $feeds { set total [expr {$total + $amps}] }
                for {set flips 0} {$flips < (1 << [llength $feeds])} {incr flips} {
                    set sum $flow
                    set index 0
                    foreach amps $feeds direction $senses {
                        if {($flips >> $index) & 1} { set direction [expr {-$direction}] }
                        set sum [expr {$sum + $direction * $amps}]
                        incr index
                    }
                    set mismatch [expr {abs(abs($sum) - $next)}]
                    if {$best eq "" || $mismatch < [lindex $best 0]} { set best [list $mismatch $sum] }
                }
                if {[lindex $best 0] > 2e-3 * $total + 1e-9} {
                    error [format "%s: the currents at M5 %s %s do not add up (%.3g A off)" $current_file $x $y [lindex $best 0]]
                }
                set flow [expr {[lindex $best 1] < 0.0 ? -$next : $next}]
                if {$i < $count - 1} {
                    set length [expr {[lindex $run [expr {$i + 1}]] - $y}]
                    set potential([expr {$i + 1}]) [expr {$potential($i) - $flow * $sheet_resistance * $length / $width}]
                }
            }

            # each stripe's via, traced to the M6 strap that feeds it
            for {set i 0} {$i < $count} {incr i} {
                set y [lindex $run $i]
                set layers {}
                if {[dict exists $branches "$x $y"]} { set layers [lmap branch [dict get $branches "$x $y"] { lindex $branch 0 }] }
                if {"M4" ni $layers} continue
                set macro [macro_at $macro_boxes $x $y]
                if {$macro eq ""} continue
                set j $i
                while 1 {
                    set here [lindex $run $j]
                    if {[dict exists $branches "$x $here"] && "M6" in [lmap branch [dict get $branches "$x $here"] { lindex $branch 0 }]} break
                    set step {}
                    foreach k [list [expr {$j - 1}] [expr {$j + 1}]] {
                        if {$k < 0 || $k >= $count} continue
                        if {$sense * ($potential($k) - $potential($j)) > 0.0
                            && ($step eq "" || $sense * ($potential($k) - $potential($step)) > 0.0)} { set step $k }
                    }
                    if {$step eq ""} { error "no M6 strap feeds the M5 strap at $x from $y" }
                    set j $step
                }
                set drop [expr {$sense * ($potential($j) - $potential($i))}]
                if {![dict exists $worst $macro] || $drop > [lindex [dict get $worst $macro] 0]} {
                    dict set worst $macro [list $drop $x $y [lindex $run $j]]
                }
            }
        }
    }
    return $worst
}

# static drop of each rail, and with STRAP_DROP=1 the drop along each macro's M5 straps
set strap_drop [expr {[info exists ::env(STRAP_DROP)] && $::env(STRAP_DROP) eq "1"}]
set sheet_resistance [[$tech findLayer M5] getResistance]
set voltage_dir $::env(VOLTAGE_DIR)
file mkdir $voltage_dir
set_pdnsim_net_voltage -net VDD -voltage $supply
set_pdnsim_net_voltage -net VSS -voltage 0.0
set results {}
set notes {}
set failed 0
foreach net_name $nets {
    set voltage_file [file join $voltage_dir $net_name.voltage.csv]
    set current_file [file join $voltage_dir $net_name.current.csv]
    file delete $voltage_file $current_file
    set analysis [list analyze_power_grid -net $net_name -voltage_file $voltage_file]
    if {$strap_drop} { lappend analysis -enable_em -em_outfile $current_file }
    tee -quiet -variable report $analysis
    puts $report
    if {![regexp {Total power\s*:\s*([0-9.eE+-]+)} $report -> analyzed_power]} { error "no total power in the analysis of $net_name" }
    if {abs($analyzed_power - $total_power) > 0.005 * $total_power} {
        error [format "the analysis of %s took %.4g W, not the %.4g W that was set" $net_name $analyzed_power $total_power]
    }

    # worst instance pin on the rail
    set handle [open $voltage_file]
    if {[gets $handle] ne "Instance,Terminal,Layer,X location,Y location,Voltage"} { error "unexpected columns in $voltage_file" }
    set worst -1.0
    set rows 0
    set macro_drops [dict create]
    while {[gets $handle line] >= 0} {
        lassign [split $line ,] name terminal layer x y voltage
        if {![string is double -strict $voltage]} { error "$voltage_file: bad line $line" }
        set drop [expr {$net_name eq "VSS" ? $voltage : $supply - $voltage}]
        set name [string map {\\ {}} $name]
        if {$drop > $worst} { set worst $drop; set place [list $name $x $y] }
        if {[dict exists $macro_boxes $name] && (![dict exists $macro_drops $name] || $drop > [dict get $macro_drops $name])} {
            dict set macro_drops $name $drop
        }
        incr rows
    }
    close $handle
    if {!$rows} { error "no instance pins in $voltage_file" }
    lassign $place name x y
    set pct [expr {100.0 * $worst / $supply}]
    set verdict [expr {$pct <= $drop_limit_pct ? "PASS" : "FAIL"}]
    if {$verdict eq "FAIL"} { incr failed }
    lappend results [format "%s %s: %.1f mA from %d M9 straps, worst drop %.2f mV (%.3f%% of %.2f V, at most %.1f%%) at %s (%.3f, %.3f)" \
        $verdict $net_name [expr {$current * 1e3}] [dict get $strap_count $net_name] [expr {$worst * 1e3}] $pct $supply \
        $drop_limit_pct $name $x $y]

    # the share of the SoC's drop that its grid leaves the block, in mV by net
    if {[info exists ::env(DROP_BAR_MV)] && [dict exists $::env(DROP_BAR_MV) $net_name]} {
        set bar [dict get $::env(DROP_BAR_MV) $net_name]
        if {![string is double -strict $bar]} { error "DROP_BAR_MV gives $net_name no drop in mV: $bar" }
        set verdict [expr {$worst * 1e3 <= $bar ? "PASS" : "FAIL"}]
        if {$verdict eq "FAIL"} { incr failed }
        lappend results [format "%s %s: worst drop %.2f mV, at most %.2f mV for the SoC's grid, %.2f mA a strap" \
            $verdict $net_name [expr {$worst * 1e3}] $bar [expr {$current * 1e3 / [dict get $strap_count $net_name]}]]
    }

    # each macro's drop and the part of it along its own M5 strap, worst macro first
    if {$strap_drop} {
        if {[dict size $macro_drops] != $macros} { error "$voltage_file gives [dict size $macro_drops] of the $macros macros" }
        set widths [dict create]
        foreach swire [[$block findNet $net_name] getSWires] {
            foreach box [$swire getWires] {
                if {[$box isVia] || [[$box getTechLayer] getName] ne "M5" || [$box getDX] >= [$box getDY]} continue
                dict set widths [format %.4f [expr {([$box xMin] + [$box xMax]) / 2.0 / $microns}]] [expr {double([$box getDX]) / $microns}]
            }
        }
        set sense [expr {[[$block findNet $net_name] getSigType] eq "GROUND" ? -1 : 1}]
        set along [strap_drops $current_file $sense $macro_boxes $widths $sheet_resistance]
        set lines {}
        foreach {name drop} [lsort -stride 2 -index 1 -real -decreasing $macro_drops] {
            if {![dict exists $along $name]} { error "no M5 strap of $name carries a stripe's current" }
            lassign [dict get $along $name] strap x y junction
            lappend lines [format "%s %.2f %.2f %.3f %.3f %.3f" $name [expr {$drop * 1e3}] [expr {$strap * 1e3}] $x $y $junction]
        }
        set handle [open [file join $voltage_dir $net_name.macros.txt] w]
        puts $handle "macro drop_mV strap_mV strap_x_um stripe_y_um m6_y_um"
        puts $handle [join $lines \n]
        close $handle
        lassign [lindex $lines 0] name drop strap x y junction
        lappend notes [format "%s: worst macro %s, %.2f mV, of which %.2f mV (%.0f%%) along its M5 strap at x %.3f from the stripe at y %.3f to the M6 strap at y %.3f" \
            $net_name $name $drop $strap [expr {100.0 * $strap / $drop}] $x $y $junction]
    }
}

set handle [open $::env(REPORT_FILE) w]
foreach line [concat $results $notes [list "[expr {[llength $results] - $failed}] passed, $failed failed"]] {
    puts $line
    puts $handle $line
}
close $handle
if {$failed} { exit 1 }
