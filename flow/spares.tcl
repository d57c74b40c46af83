set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDefUnits]
set core [$block getCoreArea]

# row spans, in um
set spans {}
foreach row [$block getRows] {
    set box [$row getBBox]
    lappend spans [list [expr {double([$box xMin]) / $dbu}] [expr {double([$box xMax]) / $dbu}] \
        [expr {double([$box yMin]) / $dbu}] $row]
}

set group_width 0.0
set first_width 0.0
foreach {kind master pins} $spare_group {
    set width [expr {double([[$db findMaster $master] getWidth]) / $dbu}]
    if {$kind in $spare_first_row} {
        set first_width [expr {$first_width + $width}]
    } else {
        set group_width [expr {$group_width + $width}]
    }
}
set group_width [expr {max($group_width, $first_width)}]
set row_height [expr {double([[[lindex $spans 0 3] getSite] getHeight]) / $dbu}]

# the lower left corner of a group nearest to a point, on a row that has a row above it at the same place
proc nearest_site {x y} {
    global spans group_width row_height
    set best ""
    foreach span $spans {
        lassign $span low high row_y
        if {$high - $low < $group_width} { continue }
        set above 0
        foreach other $spans {
            lassign $other other_low other_high other_y
            if {abs($other_y - $row_y - $row_height) < 1e-3 && $other_low <= $low + 1e-3 && $other_high >= $high - 1e-3} {
                set above 1
                break
            }
        }
        if {!$above} { continue }
        set left [expr {min(max($x - $group_width / 2, $low), $high - $group_width)}]
        set distance [expr {hypot($left + $group_width / 2 - $x, $row_y + $row_height - $y)}]
        if {$best eq "" || $distance < [lindex $best 0]} { set best [list $distance $left $row_y] }
    }
    return [lrange $best 1 2]
}

# lattice points, then points of the rows that no group reaches
set core_x [expr {double([$core xMin]) / $dbu}]
set core_y [expr {double([$core yMin]) / $dbu}]
set core_w [expr {double([$core dx]) / $dbu}]
set core_h [expr {double([$core dy]) / $dbu}]
set sites {}
for {set column 0} {$column < $spare_columns} {incr column} {
    for {set line 0} {$line < $spare_rows} {incr line} {
        set x [expr {$core_x + ($column + 0.5) * $core_w / $spare_columns}]
        set y [expr {$core_y + ($line + 0.5) * $core_h / $spare_rows}]
        lappend sites [nearest_site $x $y]
    }
}

proc centre_of {site} {
    global group_width row_height
    lassign $site left bottom
    return [list [expr {$left + $group_width / 2}] [expr {$bottom + $row_height}]]
}

# every fourth row, every 2 um, is close enough to choose the groups; the own check counts every point
set sample_rows {}
set row_index 0
foreach row [$block getRows] {
    if {$row_index % 4 == 0} { lappend sample_rows $row }
    incr row_index
}

proc farthest_point {} {
    global spans sites sample_rows
    set worst {0 0 0}
    foreach span [lmap span $spans { if {[lindex $span 3] in $sample_rows} { set span } else continue }] {
        lassign $span low high row_y
        for {set x $low} {$x <= $high} {set x [expr {$x + 2.0}]} {
            set nearest 1e9
            foreach site $sites {
                lassign [centre_of $site] site_x site_y
                set nearest [expr {min($nearest, hypot($x - $site_x, $row_y - $site_y))}]
            }
            if {$nearest > [lindex $worst 0]} { set worst [list $nearest $x $row_y] }
        }
    }
    return $worst
}

while 1 {
    lassign [farthest_point] distance x y
    if {$distance <= $spare_reach} { break }
    lappend sites [nearest_site $x $y]
}
puts [format "spare groups: %d, farthest row point %.1f um from a group centre" [llength $sites] $distance]

# groups: the first row holds the flops and tie cells, the second the gates
set index 0
foreach site $sites {
    lassign $site left bottom
    set name [format "spare_g%02d" $index]
    set low [odb::dbNet_create $block ${name}_lo]
    set high [odb::dbNet_create $block ${name}_hi]
    set next_x(0) $left
    set next_x(1) $left
    foreach {kind master pins} $spare_group {
        set line [expr {$kind in $spare_first_row ? 0 : 1}]
        set cell [odb::dbInst_create $block [$db findMaster $master] ${name}_$kind]
        set row_y [expr {$bottom + $line * $row_height}]
        foreach span $spans {
            if {abs([lindex $span 2] - $row_y) < 1e-3 && [lindex $span 0] <= $left + 1e-3
                && [lindex $span 1] >= $left + $group_width - 1e-3} { set row [lindex $span 3] }
        }
        $cell setOrient [$row getOrient]
        $cell setLocation [expr {round($next_x($line) * $dbu)}] [expr {round($row_y * $dbu)}]
        $cell setPlacementStatus PLACED
        set next_x($line) [expr {$next_x($line) + double([[$cell getMaster] getWidth]) / $dbu}]
        foreach {pin level} $pins {
            [$cell findITerm $pin] connect [expr {$level eq "lo" ? $low : $high}]
        }
        if {$kind eq "tielo"} { [$cell findITerm L] connect $low }
        if {$kind eq "tiehi"} { [$cell findITerm H] connect $high }
        set_dont_touch [get_cells [$cell getName]]
    }
    set_dont_touch [get_nets [list ${name}_lo ${name}_hi]]
    incr index
}
