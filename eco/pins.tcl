source [file join [file dirname [info script]] common.tcl]
set flow_dir [file normalize [file join [file dirname [info script]] .. flow]]

freeze_clock_tree

# BASE RECORD
# Place, orientation and master of every cell but fill, to find what the ECO moves
proc placements {} {
    set places [dict create]
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] isBlock] || [[$inst getMaster] getType] eq "CORE_SPACER"} continue
        dict set places [$inst getName] [list {*}[$inst getLocation] [$inst getOrient] [[$inst getMaster] getName]]
    }
    return $places
}

set base_places [placements]
set core [$block getCoreArea]
set core_top [expr {[$core yMax] / double($dbu)}]
set core_middle [expr {([$core yMin] + [$core yMax]) / 2.0 / $dbu}]

# PIN TARGETS
# The base's pin script places every pin, with place_pin caught so that nothing moves yet: once in the base order,
# which must give the database's pins exactly, and once in the ECO order. Both revisions thus share one geometry.
rename place_pin eco_place_pin
proc place_pin {args} {
    set option [dict create]
    for {set index 0} {$index < [llength $args]} {incr index} {
        set word [lindex $args $index]
        if {$word eq "-force_to_die_boundary"} continue
        dict set option $word [lindex $args [incr index]]
    }
    dict set ::pin_targets [dict get $option -pin_name] \
        [list [dict get $option -layer] [dict get $option -location] [dict get $option -pin_size]]
}

set ::pin_targets [dict create]
source [file join $flow_dir pins.tcl]
set base_targets $::pin_targets

set ::pin_targets [dict create]
dict set ::pin_spans north_half [list $core_middle $core_top]
source [file join $flow_dir pins_eco.tcl]
set eco_targets $::pin_targets

rename place_pin {}
rename eco_place_pin place_pin

set tolerance [expr {1.0 / $dbu}]
set off_base {}
dict for {name target} $base_targets {
    set box [[$block findBTerm $name] getBBox]
    lassign [lindex $target 1] want_x want_y
    set got_x [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
    set got_y [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
    if {abs($got_x - $want_x) > $tolerance || abs($got_y - $want_y) > $tolerance} {
        lappend off_base "$name at $got_x $got_y, base order $want_x $want_y"
    }
}
if {[llength $off_base]} {
    utl::error FLW 910 "[llength $off_base] pins are not where the base order puts them, first [lindex $off_base 0]."
}

set moving {}
dict for {name target} $eco_targets {
    if {[dict get $base_targets $name] ne $target} {
        lappend moving $name
    }
}
set strays [lsearch -all -inline -not -glob $moving fill_*]
set fill_pins {}
foreach term [$block getBTerms] {
    if {[string match fill_* [$term getName]]} {
        lappend fill_pins [$term getName]
    }
}
if {[llength $strays] || [llength $moving] != [llength $fill_pins]} {
    utl::error FLW 911 "The ECO order moves [llength $moving] pins, [llength $strays] of them outside the fill bus\
        ([lrange $strays 0 3]), and the bus has [llength $fill_pins]."
}

# KEEP-OUT STRIP
# The base keeps cells off the north half of the west edge with a placement blockage, which the ECO lifts. A base
# without it gets a strip of the planned width instead, cleared of the cells that are free to move.
set strip ""
foreach blockage [$block getBlockages] {
    set box [$blockage getBBox]
    if {[$box xMin] <= [$core xMin] && [$box yMax] >= [$core yMax] && [$box yMin] >= [$core yMin] + [$core dy] / 2 - $dbu} {
        set strip [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        utl::info FLW 912 "Lifting the keep-out strip, [format %.3f [expr {[$box getDX] / double($dbu)}]] um wide."
        odb::dbBlockage_destroy $blockage
    }
}
if {$strip eq ""} {
    set strip [list [$core xMin] [expr {round($core_middle * $dbu)}] [expr {[$core xMin] + round($::env(ECO_STRIP_WIDTH) * $dbu)}] [$core yMax]]
    utl::info FLW 912 "No keep-out strip in the base, clearing one $::env(ECO_STRIP_WIDTH) um wide."
}

global_route -start_incremental

# PINS
set unrouted 0
foreach name $moving {
    set net [[$block findBTerm $name] getNet]
    if {$net ne "NULL" && [$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
        incr unrouted
    }
    lassign [dict get $eco_targets $name] layer location size
    place_pin -pin_name $name -layer $layer -location $location -pin_size $size -force_to_die_boundary
}
utl::info FLW 913 "Moved [llength $moving] pins to the north half of the west edge, $unrouted of their nets unrouted."

# PORT BUFFERS
# Each fill port that drives or is driven gets a buffer beside its new pin, so that the wire across the west column is
# driven from inside the block and the port sees one cell as before.
set buffer_master [[ord::get_db] findMaster $::env(ECO_PORT_BUFFER)]
set row_height [expr {[[[lindex [$block getRows] 0] getSite] getHeight] / double($dbu)}]
set buffers {}
foreach name $moving {
    set term [$block findBTerm $name]
    set net [$term getNet]
    if {$net eq "NULL" || ![llength [$net getITerms]]} continue
    set label [string map {[ _ ] ""} $name]
    set buffer [odb::dbInst_create $block $buffer_master eco_buffer_$label]
    set inner [odb::dbNet_create $block eco_net_$label]
    foreach iterm [$net getITerms] {
        $iterm disconnect
        $iterm connect $inner
    }
    if {[$term getIoType] eq "INPUT"} {
        [$buffer findITerm A] connect $net
        [$buffer findITerm Y] connect $inner
    } else {
        [$buffer findITerm A] connect $inner
        [$buffer findITerm Y] connect $net
    }
    set pin_y [lindex [dict get $eco_targets $name] 1 1]
    $buffer setLocation [$core xMin] [expr {round(($pin_y - $row_height / 2) * $dbu)}]
    $buffer setPlacementStatus PLACED
    lappend buffers $buffer
}
utl::info FLW 914 "Added [llength $buffers] port buffers ($::env(ECO_PORT_BUFFER))."

# LEGALIZATION
# The buffers and the unfrozen cells in the strip move, and every other cell is locked while the placer runs. Fill is
# taken out of the strip and of a margin around it, where displaced cells can go.
set clock_names [dict create]
foreach inst [clock_cells] {
    dict set clock_names [$inst getName] 1
}
set movable [dict create]
foreach inst $buffers {
    dict set movable [$inst getName] 1
}
foreach inst [$block getInsts] {
    set box [$inst getBBox]
    if {[$inst getPlacementStatus] ne "PLACED" || [[$inst getMaster] getType] ne "CORE"} continue
    if {[dict exists $clock_names [$inst getName]]} continue
    if {[$box xMin] < [lindex $strip 2] && [$box yMin] >= [lindex $strip 1]} {
        dict set movable [$inst getName] 1
    }
}

set margin [expr {round($::env(ECO_FILL_MARGIN) * $dbu)}]
lassign $strip fill_left fill_bottom fill_right fill_top
set fill_bottom [expr {$fill_bottom - $margin}]
set fill_right [expr {$fill_right + $margin}]
set unfilled 0
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getType] ne "CORE_SPACER"} continue
    set box [$inst getBBox]
    if {[$box xMax] <= $fill_left || [$box xMin] >= $fill_right || [$box yMax] <= $fill_bottom || [$box yMin] >= $fill_top} continue
    odb::dbInst_destroy $inst
    incr unfilled
}
utl::info FLW 906 "Took out $unfilled fill cells for the placer; the routing stage fills again."

set locked {}
foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] ne "PLACED" || [dict exists $movable [$inst getName]]} continue
    $inst setPlacementStatus LOCKED
    lappend locked $inst
}
detailed_placement
foreach inst $locked {
    $inst setPlacementStatus PLACED
}
check_placement

set changed {}
dict for {name place} [placements] {
    if {![dict exists $base_places $name] || [dict get $base_places $name] ne $place} {
        lappend changed [$block findInst $name]
    }
}
utl::info FLW 915 "Legalized: [llength $buffers] buffers placed, [expr {[llength $changed] - [llength $buffers]}] cells of the base moved."

# STALE WIRES
# The signal nets of every new or moved cell lose their wires, so that the incremental routers take them up again.
set stale [dict create]
foreach inst $changed {
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
        if {[$net getSigType] eq "CLOCK"} {
            utl::error FLW 917 "[$inst getName] is on clock net [$net getName], which is frozen."
        }
        dict set stale [$net getName] $net
    }
}
dict for {name net} $stale {
    if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
    }
}

check_clock_tree "pin move and legalization"

# GLOBAL ROUTE
global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/eco_congestion.rpt
utl::info FLW 916 "Nets to reroute: [dict size $stale], the pins' nets among them."
check_clock_tree "incremental global route"

write_db $::env(RESULTS_DIR)/$::env(ECO_OUTPUT)

# The ECO revision's constraints as the flow's later steps read them, and 6_final.sdc after them
write_sdc -no_timestamp $::env(RESULTS_DIR)/5_route.sdc
