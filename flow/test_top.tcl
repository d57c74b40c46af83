source [file join [file dirname [info script]] settings.tcl]

read_lef $::env(TECH_LEF)
foreach lef [concat $::env(CELL_LEFS) $::env(MACRO_LEFS) $::env(ABSTRACT_LEF)] {
    read_lef $lef
}

# top netlist: the block alone, its signal pins left open
set output_dir $::env(OUTPUT_DIR)
file mkdir $output_dir
set netlist [file join $output_dir test_top.v]
set handle [open $netlist w]
puts $handle "module test_top ();\n  pungwe_seq block ();\nendmodule"
close $handle
read_verilog $netlist
link_design test_top

# outline: the block with a margin on every side
set db [ord::get_db]
set block [ord::get_db_block]
set master [$db findMaster pungwe_seq]
set block_width [ord::dbu_to_microns [$master getWidth]]
set block_height [ord::dbu_to_microns [$master getHeight]]
set margin 20.0
set top_width [expr {$block_width + 2 * $margin}]
set top_height [expr {$block_height + 2 * $margin}]
initialize_floorplan -site $site -die_area [list 0 0 $top_width $top_height] \
    -core_area [list 0 0 $top_width $top_height]

set inst [$block findInst block]
place_macro -macro_name block -location [list $margin $margin] -orientation R0 -exact
$inst setPlacementStatus FIRM
set origin [$inst getLocation]
set origin_x [lindex $origin 0]
set origin_y [lindex $origin 1]

# supplies
add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect

# block pins and straps, in top coordinates
set failures {}
set pin_boxes [dict create VDD {} VSS {}]
foreach net {VDD VSS} {
    foreach mpin [[$master findMTerm $net] getMPins] {
        foreach box [$mpin getGeometry] {
            if {[[$box getTechLayer] getName] ne "M9"} continue
            dict lappend pin_boxes $net [list [expr {[$box xMin] + $origin_x}] [expr {[$box yMin] + $origin_y}] \
                [expr {[$box xMax] + $origin_x}] [expr {[$box yMax] + $origin_y}]]
        }
    }
}
set straps {}
set strap_spans {}
foreach box [$master getObstructions] {
    if {[[$box getTechLayer] getName] eq "M8"} {
        lappend straps [list [expr {[$box xMin] + $origin_x}] [expr {[$box yMin] + $origin_y}] \
            [expr {[$box xMax] + $origin_x}] [expr {[$box yMax] + $origin_y}]]
        lappend strap_spans [list [expr {[$box yMin] + $origin_y}] [expr {[$box yMax] + $origin_y}]]
    }
}
set strap_spans [lsort -unique -integer -index 0 $strap_spans]
puts "block: [llength [dict get $pin_boxes VDD]] VDD and [llength [dict get $pin_boxes VSS]] VSS M9 pins,\
    [llength $strap_spans] M8 straps"
if {![llength [dict get $pin_boxes VDD]] || ![llength [dict get $pin_boxes VSS]] || ![llength $strap_spans]} {
    puts "FAIL the abstract gives no M9 supply pins or no M8 straps"
    exit 1
}

# top M9 straps over the block's pins, ground first as in the block
set shift [expr {[info exists ::env(TOP_GRID_SHIFT)] ? $::env(TOP_GRID_SHIFT) : 0.0}]
set core [$block getCoreArea]
set vss_pin [lindex [lsort -integer -index 0 [dict get $pin_boxes VSS]] 0]
set vdd_pin [lindex [lsort -integer -index 0 [dict get $pin_boxes VDD]] 0]
set vss_x [ord::dbu_to_microns [expr {([lindex $vss_pin 0] + [lindex $vss_pin 2]) / 2}]]
set vdd_x [ord::dbu_to_microns [expr {([lindex $vdd_pin 0] + [lindex $vdd_pin 2]) / 2}]]
if {abs($vdd_x - $vss_x - $m9_width - $m9_spacing) > 0.001} {
    puts "FAIL the block's M9 pins are not $m9_spacing um apart"
    exit 1
}
set core_x [ord::dbu_to_microns [$core xMin]]
set m9_top_offset [expr {fmod(fmod($vss_x - $core_x + $shift, $m9_pitch) + $m9_pitch, $m9_pitch)}]

# top M8 straps in the widest gap between two of the block's straps
set widest 0
set gap_bottom 0
foreach lower [lrange $strap_spans 0 end-1] upper [lrange $strap_spans 1 end] {
    set gap [expr {[lindex $upper 0] - [lindex $lower 1]}]
    if {$gap > $widest} {
        set widest $gap
        set gap_bottom [lindex $lower 1]
    }
}
set widest [ord::dbu_to_microns $widest]
set pair [expr {2 * $m8_width + $m8_spacing}]
if {$widest < $pair + 2 * $m8_spacing} {
    puts "FAIL the widest gap between the block's M8 straps is [format %.3f $widest] um"
    exit 1
}
set vss_y [expr {[ord::dbu_to_microns $gap_bottom] + ($widest - $pair) / 2 + $m8_width / 2}]
set core_y [ord::dbu_to_microns [$core yMin]]
set m8_top_offset [expr {fmod(fmod($vss_y - $core_y + $shift, $m8_pitch) + $m8_pitch, $m8_pitch)}]
puts "top grid: M8 offset [format %.3f $m8_top_offset], M9 offset [format %.3f $m9_top_offset], shift $shift um"

proc define_top_grid {m8_offset m9_offset} {
    global m8_width m8_spacing m8_pitch m9_width m9_spacing m9_pitch cut_pitch_m8_m9
    set_voltage_domain -name CORE -power VDD -ground VSS
    define_pdn_grid -name top -voltage_domains CORE -pins M9
    add_pdn_stripe -grid top -layer M8 -width $m8_width -spacing $m8_spacing -pitch $m8_pitch -offset $m8_offset
    add_pdn_stripe -grid top -layer M9 -width $m9_width -spacing $m9_spacing -pitch $m9_pitch -offset $m9_offset
    add_pdn_connect -grid top -layers {M8 M9} -cut_pitch $cut_pitch_m8_m9
}

define_top_grid $m8_top_offset $m9_top_offset

# the core grid stops its M9 straps at the block's pins, so the block's own grid joins its pins to the top's M8
define_pdn_grid -name block -voltage_domains CORE -macro -instances {^block$}
add_pdn_connect -grid block -layers {M8 M9} -cut_pitch $cut_pitch_m8_m9
if {[catch pdngen message]} {
    puts "FAIL the block's grid joins no top strap to its pins: $message"
    lappend failures grid

    # the top's grid alone, for the checks below to judge
    pdngen -reset
    define_top_grid $m8_top_offset $m9_top_offset
    pdngen
}

write_def [file join $output_dir test_top.def]

# the grid's own check of each net
foreach net {VDD VSS} {
    set error_file [file join $output_dir check_power_grid_$net.rpt]
    if {[catch {check_power_grid -net $net -error_file $error_file} message]} {
        puts "FAIL $net: the grid check failed: $message"
        lappend failures $net
    } else {
        puts "PASS $net: the grid check finds the net connected"
    }
}

# every block pin reached by a top wire or via of its net on M9
proc overlap {a b} {
    expr {[lindex $a 0] < [lindex $b 2] && [lindex $b 0] < [lindex $a 2] &&
          [lindex $a 1] < [lindex $b 3] && [lindex $b 1] < [lindex $a 3]}
}

foreach net {VDD VSS} {
    set wires {}
    set vias {}
    set m8_shapes {}
    foreach swire [[$block findNet $net] getSWires] {
        foreach sbox [$swire getWires] {
            set rect [list [$sbox xMin] [$sbox yMin] [$sbox xMax] [$sbox yMax]]
            if {[$sbox isVia]} {
                set via [$sbox getTechVia]
                if {$via eq "NULL"} { set via [$sbox getBlockVia] }
                if {[[$via getTopLayer] getName] eq "M9"} { lappend vias $rect }
                if {[[$via getBottomLayer] getName] eq "M8"} { lappend m8_shapes $rect }
            } elseif {[[$sbox getTechLayer] getName] eq "M9"} {
                lappend wires $rect
            } elseif {[[$sbox getTechLayer] getName] eq "M8"} {
                lappend m8_shapes $rect
            }
        }
    }

    # pins reached
    set touched 0
    set landed 0
    set missed {}
    foreach pin [dict get $pin_boxes $net] {
        set on_pin [llength [lmap via $vias { if {[overlap $via $pin]} { set via } else continue }]]
        incr landed $on_pin
        set hit $on_pin
        foreach wire $wires {
            if {[overlap $wire $pin]} { incr hit }
        }
        if {$hit} {
            incr touched
        } else {
            lappend missed [format "%.3f" [ord::dbu_to_microns [lindex $pin 0]]]
        }
    }
    set count [llength [dict get $pin_boxes $net]]
    if {$touched == $count} {
        puts "PASS $net: $touched of $count block M9 pins reached by the top grid, $landed top vias on them"
    } else {
        puts "FAIL $net: $touched of $count block M9 pins reached by the top grid, missed at x = $missed"
        lappend failures $net
    }

    # shorts to the block's straps and to the other net's pins
    set other [expr {$net eq "VDD" ? "VSS" : "VDD"}]
    set shorts 0
    foreach shape $m8_shapes {
        foreach strap $straps {
            if {[overlap $shape $strap]} { incr shorts }
        }
    }
    foreach shape [concat $wires $vias] {
        foreach pin [dict get $pin_boxes $other] {
            if {[overlap $shape $pin]} { incr shorts }
        }
    }
    if {$shorts} {
        puts "FAIL $net: $shorts top shapes overlap the block's M8 straps or its $other pins"
        lappend failures $net
    } else {
        puts "PASS $net: no top shape overlaps the block's M8 straps or its $other pins"
    }
}

if {[llength $failures]} {
    puts "TEST TOP FAIL"
    exit 1
}
puts "TEST TOP PASS"
