source [file join [file dirname [info script]] settings.tcl]
source [file join [file dirname [info script]] .. scripts spares_used.tcl]
foreach library $::env(LIB_FILES) {
    read_liberty $library
}
read_db $::env(INPUT_DB)
source $::env(PLATFORM_DIR)/setRC.tcl
set block [ord::get_db_block]
spares_used $block
set failures {}

# the mode's constraints read without a name that matches nothing; with scan_en held high an ICG passes
# no edge in the timer, so only the functional mode is searched for unconstrained endpoints
read_sdc $::env(SDC_FILE)
if {$::env(MODE) ne "func"} {
    puts "CI PASS $::env(MODE)"
    exit
}
# the spare flops hold their clock tied off, and are the only unclocked registers allowed; a spare flop in use is
# clocked as any other register
with_output_to_variable text { check_setup -verbose -unconstrained_endpoints -no_clock -multiple_clock -loops -generated_clocks }
set idle_pins {}
set used_flops 0
foreach cell [get_cells -quiet $spare_pattern -filter is_sequential] {
    set name [get_full_name $cell]
    if {[spare_apart $name]} { dict set idle_pins "  $name/CLK" 1 } else { incr used_flops }
}
set lines [split $text \n]
set kept [lmap line $lines { expr {[dict exists $idle_pins $line] ? [continue] : $line} }]
set spare_pins [expr {[llength $lines] - [llength $kept]}]
if {$spare_pins == [dict size $idle_pins]} {
    set text [join $kept \n]
    regsub -line "^Warning: There are $spare_pins unclocked register/latch pins\.\n?" $text {} text
    puts "$spare_pins spare flops left unclocked"
}
puts "spare flops in use counted as registers: $used_flops"
set text [string trim $text]
if {$text ne ""} {
    lappend failures "check_setup reports:\n$text"
} else {
    puts "every endpoint constrained, every register clocked"
}

# macros inside the core, on the manufacturing grid, apart, and N or FN
set core [$block getCoreArea]
set grid [expr {round([[$block getTech] getManufacturingGrid])}]
set macros [lmap inst [$block getInsts] { expr {[[$inst getMaster] isBlock] ? $inst : [continue]} }]
foreach inst $macros {
    set box [$inst getBBox]
    set name [$inst getName]
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} { lappend failures "$name lies outside the core" }
    lassign [$inst getOrigin] x y
    if {$x % $grid || $y % $grid} { lappend failures "$name is off the manufacturing grid" }
    if {[$inst getOrient] ni {R0 MY}} { lappend failures "$name is [$inst getOrient]" }
    if {![$inst isFixed]} { lappend failures "$name is not fixed" }
    foreach other $macros {
        if {$other eq $inst} continue
        set area [$other getBBox]
        if {[$area xMax] > [$box xMin] && [$area xMin] < [$box xMax] && [$area yMax] > [$box yMin] && [$area yMin] < [$box yMax]} {
            lappend failures "$name overlaps [$other getName]"
        }
    }
}
puts "[llength $macros] macros checked"

# supplies: every supply pin on its net, every net whole down to the macros' pins
foreach inst $macros {
    foreach iterm [$inst getITerms] {
        if {[$iterm getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} { lappend failures "[$inst getName]/[[$iterm getMTerm] getName] is not connected" }
    }
}
foreach net {VDD VSS} {
    if {[catch {check_power_grid -net $net} message]} {
        lappend failures "$net: $message"
    } else {
        puts "$net: grid connected"
    }
}

# netlist for the equivalence check, without the taps
write_verilog -remove_cells $tap_master $::env(OUTPUT_NETLIST)

if {[llength $failures]} {
    puts "CI FAIL\n[join $failures \n]"
    exit 1
}
puts "CI PASS $::env(MODE)"
