source [file join [file dirname [info script]] .. flow corners.tcl]
set block [ord::get_db_block]
set dbu [expr {double([$block getDefUnits])}]
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules -for_timing
puts "database: $::env(INPUT_DB)"
puts "constraints: $::env(SDC_FILE)"

proc plain {name} { string map {\\ {}} $name }

# worst setup slack at SS and hold slack at FF of the paths through a pin, in ps, or "none"
proc pin_slack {pin} {
    set result {}
    foreach {corner delay} {ss max ff min} {
        set paths [find_timing_paths -through [get_pins $pin] -scenes $corner -path_delay $delay -group_path_count 1]
        lappend result [expr {[llength $paths] ? [get_property [lindex $paths 0] slack] : "none"}]
    }
    return $result
}

proc centre {inst} {
    set box [$inst getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2.0 / $::dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $::dbu}]
}

# measure: the slack through each pin of a column of the pin table
if {[info exists ::env(ECO_PINS)]} {
    set table [open $::env(ECO_PINS)]
    set column $::env(ECO_PIN_COLUMN)
    puts [format "%-40s %10s %10s" pin "setup ss" "hold ff"]
    while {[gets $table line] >= 0} {
        if {[string match #* $line] || ![llength $line]} continue
        set pin [lindex $line $column]
        if {![llength [get_pins -quiet $pin]]} { error "no pin $pin in $::env(INPUT_DB)" }
        puts [format "%-40s %10s %10s" $pin {*}[lmap slack [pin_slack $pin] { expr {$slack eq "none" ? $slack : [format %.1f $slack]} }]]
    }
    close $table
    exit
}

# pick: spare groups and the kinds each holds
set spares {}
set members {}
foreach inst [$block getInsts] {
    if {![regexp {^spare_g(\d+)_(\w+)$} [$inst getName] -> group kind]} continue
    dict set spares $group $kind $inst
    dict lappend members $group [centre $inst]
}
if {![dict size $members]} { error "no spare group in $::env(INPUT_DB)" }
set groups {}
dict for {group points} $members {
    set x [::tcl::mathop::+ {*}[lmap point $points { lindex $point 0 }]]
    set y [::tcl::mathop::+ {*}[lmap point $points { lindex $point 1 }]]
    dict set groups $group [list [expr {$x / [llength $points]}] [expr {$y / [llength $points]}]]
}

# design gates of a spare's function: the same cell family and the same signal pins
set families {
    inv0 {^INVx\d+_} buf0 {^BUFx\d+_} nand2 {^NAND2x\d+_} nor2 {^NOR2x\d+_}
    aoi21 {^AOI21x\d+_} oai21 {^OAI21x\d+_} xor2 {^XOR2x\d+_} ao22 {^AO22x\d+_}
}
proc drive {master} {
    regexp {x(\d+)(?:p(\d+))?} [$master getName] -> whole part
    expr {$whole + ($part eq "" ? 0 : "0.$part")}
}
proc signal_pins {master} {
    lsort [lmap term [$master getMTerms] { expr {[$term getSigType] eq "SIGNAL" ? [$term getName] : [continue]} }]
}

# a live gate near its nearest group, no stronger than its spare, on data paths that have slack for both setup and
# hold, drives a loaded net
set setup_floor $::env(ECO_SETUP_FLOOR)
set hold_floor $::env(ECO_HOLD_FLOOR)
set reach $::env(ECO_REACH)
set candidates {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[string match spare_* $name]} continue
    set master [$inst getMaster]
    set kind ""
    foreach {family pattern} $families {
        if {[regexp $pattern [$master getName]]} { set kind $family }
    }
    if {$kind eq ""} continue
    lassign [centre $inst] x y
    set nearest ""
    dict for {group point} $groups {
        set distance [expr {hypot([lindex $point 0] - $x, [lindex $point 1] - $y)}]
        if {$nearest eq "" || $distance < [lindex $nearest 1]} { set nearest [list $group $distance] }
    }
    lassign $nearest group distance
    if {$distance > $reach} continue
    set spare [dict get $spares $group $kind]
    if {[signal_pins $master] ne [signal_pins [$spare getMaster]] || [drive $master] > [drive [$spare getMaster]]} continue
    set output [$inst findITerm Y]
    if {[$output getNet] eq "NULL" || [llength [[$output getNet] getITerms]] + [llength [[$output getNet] getBTerms]] < 2} continue
    lassign [pin_slack "[plain $name]/Y"] setup hold
    if {$setup eq "none" || $hold eq "none" || $setup < $setup_floor || $hold < $hold_floor} continue
    lassign [centre $spare] spare_x spare_y
    lappend candidates [list $name $kind $group [expr {hypot($spare_x - $x, $spare_y - $y)}] $x $setup $hold]
}
puts "candidates: [llength $candidates] gates within $reach um of their nearest group, setup >= $setup_floor ps, hold >= $hold_floor ps"

# one gate in each part of the core, west to east, each of a function not taken yet, the nearest to its spare first
set core [$block getCoreArea]
set parts $::env(ECO_PARTS)
set width [expr {[$core dx] / $dbu / $parts}]
set taken {}
set chosen {}
for {set part 0} {$part < $parts} {incr part} {
    set low [expr {[$core xMin] / $dbu + $part * $width}]
    set inside [lmap candidate $candidates {
        set x [lindex $candidate 4]
        expr {$x >= $low && $x < $low + $width && [lindex $candidate 1] ni $taken ? $candidate : [continue]}
    }]
    if {![llength $inside]} { error "no candidate in part $part of the core ([format %.0f $low] um on)" }
    set best [lindex [lsort -real -index 3 $inside] 0]
    lappend taken [lindex $best 1]
    lappend chosen $best
}

# each gate's inputs are shared with the spare, which takes its output net; the gate's output leaves its net
set changes [open $::env(ECO_CHANGES_OUT) w]
set pins [open $::env(ECO_PINS_OUT) w]
puts $pins "# gate_pin spare_pin distance_um setup_ss hold_ff"
foreach candidate $chosen {
    lassign $candidate name kind group distance x setup hold
    set inst [$block findInst $name]
    set spare [dict get $spares $group $kind]
    foreach pin [signal_pins [$inst getMaster]] {
        set iterm [$inst findITerm $pin]
        if {$pin eq "Y"} continue
        if {[$iterm getNet] eq "NULL"} { error "$name/$pin is on no net" }
        puts $changes "join [$spare getName] $pin [[$iterm getNet] getName]"
    }
    set output [[$inst findITerm Y] getNet]
    puts $changes "leave $name Y"
    puts $changes "join [$spare getName] Y [$output getName]"
    puts $pins [format "%s/Y %s/Y %.2f %.1f %.1f" [plain $name] [$spare getName] $distance $setup $hold]
    puts [format "chosen %s (%s, %s) at x %.1f um: spare %s, %.2f um away, setup %.1f ps, hold %.1f ps" \
        [plain $name] [[$inst getMaster] getName] $kind $x [$spare getName] $distance $setup $hold]
}
close $changes
close $pins
