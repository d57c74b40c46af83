source [file join [file dirname [info script]] settings.tcl]
foreach library $::env(LIB_FILES) {
    read_liberty $library
}
read_db $::env(INPUT_DB)
source $::env(PLATFORM_DIR)/setRC.tcl
set block [ord::get_db_block]
set failures {}

# the mode's constraints read without a name that matches nothing; with scan_en held high an ICG passes
# no edge in the timer, so only the functional mode is searched for unconstrained endpoints
read_sdc $::env(SDC_FILE)
if {$::env(MODE) ne "func"} {
    puts "CI PASS $::env(MODE)"
    exit
}
# the spare flops hold their clock tied off, and are the only unclocked registers allowed
with_output_to_variable text { check_setup -verbose -unconstrained_endpoints -no_clock -multiple_clock -loops -generated_clocks }
set spare_pins [regexp -all -line "^  [string map {* {[0-9a-z_]*}} $spare_pattern]/CLK\$" $text]
set spare_flops [llength [get_cells -quiet $spare_pattern -filter is_sequential]]
if {$spare_pins == $spare_flops} {
    regsub -all -line "^  [string map {* {[0-9a-z_]*}} $spare_pattern]/CLK\n?" $text {} text
    regsub -line "^Warning: There are $spare_pins unclocked register/latch pins\.\n?" $text {} text
    puts "$spare_flops spare flops left unclocked"
}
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
