# the register that samples an input port heads a synchronizer in the crossing check, so no chain ends on it
proc samples_port {flop} {
    set net [[$flop findITerm D] getNet]
    if {$net eq "NULL"} { return 0 }
    foreach bterm [$net getBTerms] {
        if {[$bterm getIoType] eq "INPUT"} { return 1 }
    }
    return 0
}
