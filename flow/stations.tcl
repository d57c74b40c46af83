set block [ord::get_db_block]
set dbu [$block getDefUnits]
set core [$block getCoreArea]
set row_step [expr {round($row_height * $dbu)}]
set site_step [expr {round($site_width * $dbu)}]

# registers and ports by their plain names
set registers {}
foreach cell [all_registers -cells] {
    dict set registers [get_full_name $cell] 1
}
proc plain {name} { string map {\\ {}} $name }

proc matching {kind pattern} {
    upvar #0 block block registers registers
    set found {}
    if {$kind eq "ports"} {
        foreach bterm [$block getBTerms] {
            if {[regexp $pattern [$bterm getName]]} { lappend found $bterm }
        }
        return $found
    }
    foreach inst [$block getInsts] {
        set name [plain [$inst getName]]
        if {[regexp $pattern $name] && [dict exists $registers $name]} { lappend found $inst }
    }
    return $found
}

proc centre {objects} {
    upvar #0 dbu dbu
    set x 0.0
    set y 0.0
    foreach object $objects {
        set box [$object getBBox]
        set x [expr {$x + ([$box xMin] + [$box xMax]) / 2.0}]
        set y [expr {$y + ([$box yMin] + [$box yMax]) / 2.0}]
    }
    set count [llength $objects]
    list [expr {$x / $count / $dbu}] [expr {$y / $count / $dbu}]
}

# spans of rows that run under a block of the given half width at x, from south to north
proc free_spans {x half} {
    upvar #0 block block dbu dbu
    set boxes {}
    foreach row [$block getRows] {
        set box [$row getBBox]
        if {[$box xMin] <= ($x - $half) * $dbu && [$box xMax] >= ($x + $half) * $dbu} {
            lappend boxes [list [expr {double([$box yMin]) / $dbu}] [expr {double([$box yMax]) / $dbu}]]
        }
    }
    set spans {}
    foreach box [lsort -real -index 0 $boxes] {
        lassign $box low high
        if {[llength $spans] && $low <= [lindex $spans end 1] + 0.001} {
            lset spans end 1 [expr {max([lindex $spans end 1], $high)}]
        } else {
            lappend spans [list $low $high]
        }
    }
    return $spans
}

# each station goes to the midpoint of its sources and sinks, as a block of rows that keeps the placed order of
# its bits from south to north, so that the bus runs through it without crossing itself
set placed {}
foreach {bus stations sources sinks} $bus_stations {
    set cells [matching cells $stations]
    set from [matching {*}$sources]
    set to [matching {*}$sinks]
    if {![llength $cells] || ![llength $from] || ![llength $to]} {
        error "station $bus: [llength $cells] registers, [llength $from] sources, [llength $to] sinks matched"
    }
    lassign [centre $from] source_x source_y
    lassign [centre $to] sink_x sink_y
    set along [expr {[dict exists $station_along $bus] ? [dict get $station_along $bus] : 0.5}]
    set mid_x [expr {$source_x + $along * ($sink_x - $source_x)}]
    set mid_y [expr {$source_y + $along * ($sink_y - $source_y)}]

    # the block is tall enough for every bit to enter and leave on its own horizontal track, and as wide as its
    # cells then need
    set height [expr {2.0 * [llength $cells] * $station_track_pitch / $station_track_share}]
    set rows [expr {int(ceil($height / $row_height))}]
    set height [expr {$rows * $row_height}]
    set area 0
    foreach inst $cells {
        incr area [[$inst getMaster] getWidth]
    }
    set first_width [[[lindex $cells 0] getMaster] getWidth]
    set row_width [expr {max($first_width, int(ceil(double($area) / $rows / $station_density / $site_step)) * $site_step)}]
    set spans [free_spans $mid_x [expr {$row_width / 2.0 / $dbu}]]

    # a midpoint in a channel between macros, which holds no rows, moves to the nearest rows beside it
    for {set step 1} {![llength $spans] && $step <= 40} {incr step} {
        set shift [expr {($step % 2 ? 1 : -1) * (($step + 1) / 2)}]
        set spans [free_spans [expr {$mid_x + $shift}] [expr {$row_width / 2.0 / $dbu}]]
        if {[llength $spans]} { set mid_x [expr {$mid_x + $shift}] }
    }

    # between the macro rows the block may be shorter than that, and is then made wider; the bits reach it over the
    # macros
    set tallest 0.0
    foreach span $spans {
        set tallest [expr {max($tallest, [lindex $span 1] - [lindex $span 0])}]
    }
    if {$tallest < $height} {
        set rows [expr {int(floor($tallest / $row_height)) - 1}]
        set height [expr {$rows * $row_height}]
        set row_width [expr {max($first_width, int(ceil(double($area) / $rows / $station_density / $site_step)) * $site_step)}]
        set spans [free_spans $mid_x [expr {$row_width / 2.0 / $dbu}]]
    }
    set half [expr {$row_width / 2.0 / $dbu}]

    # the free span nearest the midpoint that holds the block
    set best ""
    foreach span $spans {
        lassign $span low high
        if {$high - $low < $height} continue
        set y [expr {min(max($mid_y - $height / 2, $low), $high - $height)}]
        if {$best eq "" || abs($y + $height / 2 - $mid_y) < abs($best + $height / 2 - $mid_y)} { set best $y }
    }
    if {$best eq ""} { error "station $bus: no free span of [format %.1f $height] um at x [format %.1f $mid_x]" }

    set origin_x [expr {round(($mid_x - $half) * $dbu / $site_step) * $site_step}]
    set origin_y [expr {[$core yMin] + int(ceil(($best * $dbu - [$core yMin]) / $row_step)) * $row_step}]
    set order [lsort -real -index 0 [lmap inst $cells { list [lindex [centre [list $inst]] 1] $inst }]]
    set count [llength $order]
    set index 0
    set last -1
    foreach entry $order {
        set inst [lindex $entry 1]
        set row [expr {$index * $rows / $count}]
        if {$row != $last} { set x $origin_x }
        $inst setLocation $x [expr {$origin_y + $row * $row_step}]
        $inst setPlacementStatus PLACED
        incr x [[$inst getMaster] getWidth]
        set last $row
        incr index
    }
    lappend placed $bus $cells
    puts [format "station %-10s %4d registers at x %6.1f y %6.1f in %d rows; sources at %6.1f %6.1f, sinks at %6.1f %6.1f" \
        $bus [llength $cells] $mid_x [expr {$best + $height / 2}] $rows $source_x $source_y $sink_x $sink_y]
}

# legal sites for the stations, which then stay while the other cells settle around them
detailed_placement
foreach {bus cells} $placed {
    foreach inst $cells {
        $inst setPlacementStatus FIRM
    }
}
