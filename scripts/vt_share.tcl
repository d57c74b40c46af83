source [file join [file dirname [info script]] .. flow settings.tcl]
source [file join [file dirname [info script]] spares_used.tcl]
read_db $::env(INPUT_DB)
set block [ord::get_db_block]
spares_used $block

# logic cells by threshold voltage; fillers, taps and macros are no logic, and spares are counted apart unless in use
set cells 0
set slvt 0
set spares 0
set used 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master getType] ne "CORE"} continue
    if {[spare_apart [$inst getName]]} { incr spares; continue }
    if {[spare_in_use [$inst getName]]} { incr used }
    incr cells
    if {[string match *_SL [$master getName]]} { incr slvt }
}
if {!$cells} { error "no logic cells in $::env(INPUT_DB)" }
puts "spares in use counted as logic cells: $used"
set share [expr {100.0 * $slvt / $cells}]
set verdict [expr {$share <= $slvt_limit_pct ? "pass" : "FAIL"}]
puts [format "SLVT cells %d of %d, %.1f%% against at most %.1f%%, %d spare cells apart: %s" $slvt $cells $share $slvt_limit_pct $spares $verdict]
if {$verdict ne "pass"} { exit 1 }
