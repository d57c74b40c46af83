# clocked macro ports per cycle, from the toggle rates in the sign-off's activity file: a gated port clock toggles
# twice in each cycle that it runs, as the functional clock does
set activity_file [lindex $argv 0]
set handle [open $activity_file]
set clock 0
set ports [dict create]
while {[gets $handle line] >= 0} {
    if {![regexp {^set "::so::activity\(([^)]*)\)" \{(\S+) \S+\}$} $line -> name rate]} continue
    set name [string map {\\ {}} $name]
    if {$name eq "clk"} {
        set clock $rate
    } elseif {[regexp {\.macro_cell\.[rw]clk$} $name]} {
        dict set ports $name $rate
    }
}
close $handle
if {!($clock > 0)} { puts "no clk in $activity_file"; exit 1 }
if {![dict size $ports]} { puts "no macro clock pins in $activity_file"; exit 1 }

set total 0.0
foreach name [lsort [dict keys $ports]] {
    set share [expr {[dict get $ports $name] / $clock}]
    set total [expr {$total + $share}]
    puts [format "%-60s %.3f" $name $share]
}
puts [format "%.2f of %d macro ports clocked per cycle" $total [dict size $ports]]
