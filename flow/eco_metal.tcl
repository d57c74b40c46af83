source [file join [file dirname [info script]] settings.tcl]

# the base layout, from its DEF
read_lef $::env(TECH_LEF)
foreach lef [concat $::env(CELL_LEFS) $::env(MACRO_LEFS)] {
    read_lef $lef
}
read_def $::env(INPUT_DEF)
set block [ord::get_db_block]
set work_dir $::env(ECO_WORK)
file mkdir $work_dir
set instance_count [llength [$block getInsts]]

# names as the netlist writes them or as the DEF escapes them
proc find_object {kind name} {
    foreach candidate [list $name [string map {\[ \\\[ \] \\\]} $name]] {
        set object [$::block find$kind $candidate]
        if {$object ne "NULL"} { return $object }
    }
    return NULL
}

proc find_pin {where instance_name pin_name} {
    set inst [find_object Inst $instance_name]
    if {$inst eq "NULL"} { error "$where: no instance $instance_name" }
    set iterm [$inst findITerm $pin_name]
    if {$iterm eq "NULL"} { error "$where: [[$inst getMaster] getName] has no pin $pin_name" }
    if {[$iterm getSigType] in {POWER GROUND}} { error "$where: $instance_name/$pin_name is a supply pin" }
    return $iterm
}

proc find_net {where net_name} {
    set net [find_object Net $net_name]
    if {$net eq "NULL"} { error "$where: no net $net_name" }
    if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} { error "$where: $net_name is a supply net" }
    return $net
}

# every line is read before the first edit, and nothing is written until all edits have found their names
set edits {}
set arity [dict create net 2 join 4 leave 3]
set changes [open $::env(ECO_CHANGES)]
set number 0
while {[gets $changes line] >= 0} {
    incr number
    set where "$::env(ECO_CHANGES):$number"
    # a '#' starts a comment, which runs to the end of the line
    set words [regexp -all -inline {\S+} [lindex [split $line #] 0]]
    if {![llength $words]} continue
    set verb [lindex $words 0]
    if {![dict exists $arity $verb] || [llength $words] != [dict get $arity $verb]} {
        error "$where: cannot read '$line'; each line is 'net NET', 'join INSTANCE PIN NET' or 'leave INSTANCE PIN'"
    }
    lappend edits $where $words
}
close $changes
if {![llength $edits]} { error "$::env(ECO_CHANGES) holds no edit" }

# edits in file order. A join takes the pin off its old net, and both nets are routed again
set changed {}
set created {}
foreach {where words} $edits {
    lassign $words verb first second third
    switch $verb {
        net {
            if {[find_object Net $first] ne "NULL"} { error "$where: net $first exists" }
            set net [odb::dbNet_create $block $first]
            dict set changed [$net getName] $net
            lappend created [$net getName]
        }
        join {
            set iterm [find_pin $where $first $second]
            set net [find_net $where $third]
            set old [$iterm getNet]
            if {$old ne "NULL"} {
                if {[$old getName] eq [$net getName]} { error "$where: $first/$second is on $third already" }
                dict set changed [$old getName] $old
                $iterm disconnect
            }
            $iterm connect $net
            dict set changed [$net getName] $net
        }
        leave {
            set iterm [find_pin $where $first $second]
            set old [$iterm getNet]
            if {$old eq "NULL"} { error "$where: $first/$second is on no net" }
            dict set changed [$old getName] $old
            $iterm disconnect
        }
    }
    puts "edit $where: $words"
}

# the changed nets lose their wires, and the rest are held
set names [open $work_dir/changed_nets.txt w]
foreach name [lsort [dict keys $changed]] {
    set net [dict get $changed $name]
    set wire [$net getWire]
    if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
    set pins [expr {[llength [$net getITerms]] + [llength [$net getBTerms]]}]
    puts $names "$name $pins"
    puts "changed net $name: $pins pins"
}
close $names
set names [open $work_dir/created_nets.txt w]
foreach name $created { puts $names $name }
close $names

# The router moves other nets' wires, clock trunks too, to make way, whatever their wire type or dont_touch. Each
# routed net is therefore made special and its shapes special wires, which the router takes as fixed; the changed
# nets are then the only ones it routes, and their wiring alone goes back into the DEF.
set shape [odb::dbShape]
set shapes [odb::dbWireShapeItr]
set held 0
set held_shapes 0
set unrouted {}
foreach net [$block getNets] {
    if {[$net isSpecial] || [dict exists $changed [$net getName]]} continue
    set wire [$net getWire]
    if {$wire eq "NULL"} {
        if {[llength [$net getITerms]] + [llength [$net getBTerms]] > 1} { lappend unrouted [$net getName] }
        continue
    }
    set swire [odb::dbSWire_create $net ROUTED]
    $shapes begin $wire
    while {[$shapes next $shape]} {
        incr held_shapes
        if {[$shape isVia]} {
            set via [$shape getTechVia]
            if {$via eq "NULL"} { set via [$shape getVia] }
            odb::dbSBox_create $swire $via {*}[$shape getViaXY] NONE
        } else {
            odb::dbSBox_create $swire [$shape getTechLayer] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax] NONE
        }
    }
    odb::dbWire_destroy $wire
    $net setSpecial
    incr held
}
puts "held nets: $held, $held_shapes shapes made special wires"
if {[llength $unrouted]} {
    error "[llength $unrouted] nets of the base have pins but no wires, and would be routed too: [lrange $unrouted 0 9]"
}

# layer ranges of the changed clock and bus nets, as the flow gives them. A net that the base held to a range of its
# own (a bus on its pair, a spaced clock trunk) keeps it: the DEF does not hold it, so a session of its own read it
# from the base database. Another clock net takes the clock layers if it reaches no register clock pin and the signal
# layers if it does, as the router applies the flow's set_routing_layers. A net keeps its spacing rule, which the DEF
# holds. The base's own nets are listed as well, since the range report measures by them how far a wire may leave its
# range to reach a pin.
set own_ranges [dict create]
set handle [open $::env(ECO_RANGES)]
while {[gets $handle line] >= 0} {
    if {[string match #* $line]} continue
    if {![regexp {^(\S+) (M[0-9]+-M[0-9]+)$} $line -> name range]} {
        error "$::env(ECO_RANGES): cannot read '$line'"
    }
    dict set own_ranges $name $range
}
close $handle
if {![dict size $own_ranges]} { error "$::env(ECO_RANGES) holds no layer range" }

set ranges [open $work_dir/net_ranges.txt w]
puts $ranges "# net changed kind source range rule"
set given [dict create]
foreach net [$block getNets] {
    set name [$net getName]
    set plain [string map {\\ {}} $name]
    if {[dict exists $own_ranges $plain]} {
        set range [dict get $own_ranges $plain]
        set source own
    } elseif {[$net getSigType] eq "CLOCK"} {
        set range $min_clock_layer-$max_routing_layer
        set source clock
        foreach iterm [$net getITerms] {
            if {[$iterm isInputSignal] && [[$iterm getMTerm] getSigType] eq "CLOCK"} {
                set range $min_routing_layer-$max_routing_layer
                set source signal
                break
            }
        }
    } else {
        continue
    }
    set kind [expr {[$net getSigType] eq "CLOCK" ? "clock" : "bus"}]
    set rule [expr {[$net getNonDefaultRule] eq "NULL" ? "-" : [[$net getNonDefaultRule] getName]}]
    set is_changed [dict exists $changed $name]
    puts $ranges "$name $is_changed $kind $source $range $rule"
    if {$is_changed} {
        dict lappend given $range $name
        puts "changed $kind net $name: $range ($source), spacing rule $rule"
    }
}
close $ranges
set bus_routing {}
dict for {range nets} $given {
    lappend bus_routing changed $range $nets
}
if {[llength $bus_routing]} { source $::env(BUS_ROUTING) }

# the changed nets on the flow's layers, with the flow's capacity adjustments
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $min_clock_layer-$max_routing_layer
foreach {layer adjustment} $groute_adjustments {
    set_global_routing_layer_adjustment $layer $adjustment
}
global_route -congestion_iterations $groute_iterations -verbose
detailed_route -output_drc $work_dir/eco_metal_drc.rpt \
    -bottom_routing_layer $min_routing_layer -top_routing_layer $max_routing_layer -verbose 1
set markers [detailed_route_num_drvs]
puts "eco route markers: $markers"
# a further call starts from the wires left and repairs the last markers; two such calls at most
for {set call 2} {$markers > 0 && $call <= 3} {incr call} {
    detailed_route -output_drc $work_dir/eco_metal_drc.rpt \
        -bottom_routing_layer $min_routing_layer -top_routing_layer $max_routing_layer -verbose 1
    set markers [detailed_route_num_drvs]
    puts "eco route markers after call $call: $markers"
}

# the routed copy, whose changed nets the splice takes
if {[llength [$block getInsts]] != $instance_count} {
    error "routing changed the instance count from $instance_count to [llength [$block getInsts]]"
}
write_def $work_dir/routed.def
if {$markers > 0} { error "the ECO route leaves $markers DRC markers, listed in $work_dir/eco_metal_drc.rpt" }
