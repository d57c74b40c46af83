# spares that a change file puts to use, named one a line in the file that SPARES_USED gives; without it, none. A
# spare in use is a design cell to every check that leaves the other spares out
proc spares_used {block} {
    set ::spares_used [dict create]
    if {![info exists ::env(SPARES_USED)] || $::env(SPARES_USED) eq ""} { return {} }
    set path $::env(SPARES_USED)
    set handle [open $path]
    set number 0
    while {[gets $handle line] >= 0} {
        incr number
        set name [string trim [regsub {#.*} $line {}]]
        if {$name eq ""} continue
        if {![regexp {^spare_g[0-9]+_[a-z0-9]+$} $name]} {
            close $handle
            error "$path:$number: '$line' is no spare instance name"
        }
        if {[dict exists $::spares_used $name]} {
            close $handle
            error "$path:$number: $name is listed twice"
        }
        if {[$block findInst $name] eq "NULL"} {
            close $handle
            error "$path:$number: no instance $name"
        }
        dict set ::spares_used $name 1
    }
    close $handle
    return [dict keys $::spares_used]
}

# a spare that no change uses, which the checks leave out
proc spare_apart {name} {
    expr {[string match $::spare_pattern $name] && ![dict exists $::spares_used $name]}
}

proc spare_in_use {name} {
    dict exists $::spares_used $name
}
