# the layer range that set_net_routing gave each net of a database, one net and its range a line. The ECO stage
# reads its layout from the DEF, which does not hold these, and gives each changed net its range again from this file
read_db $::env(INPUT_DB)

close [file tempfile report]
report_net_routing > $report
set handle [open $report]
set lines [split [string trimright [read $handle] \n] \n]
close $handle
file delete $report

set header "net layers off_layers length least greatest group verdict"
if {[lindex $lines 0] ne $header} { error "report_net_routing: the first line is '[lindex $lines 0]', not '$header'" }
set ranges {}
set without 0
foreach line [lrange $lines 1 end-1] {
    if {![regexp {^(\S+) (\S+) [-0-9.]+ [-0-9.]+ \S+ \S+ \S+ \S+$} $line -> net layers]} {
        error "report_net_routing: cannot read '$line'"
    }
    if {$layers eq "-"} { incr without; continue }
    if {[regexp {^(M[0-9]+)$} $layers]} { set layers $layers-$layers }
    if {![regexp {^M[0-9]+-M[0-9]+$} $layers]} { error "report_net_routing: net $net has layers '$layers'" }
    lappend ranges $net $layers
}
if {![regexp {^[0-9]+ of ([0-9]+) nets miss\.$} [lindex $lines end] -> count] || $count != [llength $ranges] / 2 + $without} {
    error "report_net_routing: the last line '[lindex $lines end]' does not count the [expr {[llength $ranges] / 2 + $without}] nets read"
}
if {![llength $ranges]} { error "no net of $::env(INPUT_DB) has a layer range" }

set out [open $::env(OUTPUT_FILE) w]
puts $out "# net and layer range, as set_net_routing gave them in $::env(INPUT_DB)"
foreach {net layers} $ranges {
    puts $out "$net $layers"
}
close $out
puts "[expr {[llength $ranges] / 2}] nets with a layer range, $without with lengths only, written to $::env(OUTPUT_FILE)"
