source $::env(SCRIPTS_DIR)/load.tcl
source [file join [file dirname [file normalize [info script]]] .. .. flow route_retry.tcl]
read_db $::env(RESULTS_DIR)/$::env(A1_INPUT)
set block [ord::get_db_block]

set rewired {}
set file [open $::env(RESULTS_DIR)/a1_rewired_nets.txt]
foreach name [split [string trim [read $file]] \n] {
    set net [$block findNet $name]
    if {$net eq "NULL"} {
        utl::error FLW 911 "Rewired net $name is not in the design."
    }
    lappend rewired $net
}
close $file

# REWIRED NETS
foreach net $rewired {
    if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
    }
    $net clearGuides
}

# HELD NETS
# Every other routed net becomes special, with its wire copied into special wires, so that the router can neither rip
# it up nor move it. The wire itself is detached and attached again after the route, and must come back unchanged.
# Clock nets under the tree's non-default rule are fenced as in the I/O ECO. Fill stays in place, since the patch
# changes no cell.
# A fence strip on M2 or M3 is left out only over the cells of the rewired nets, whose pins the router must reach. Over
# any other cell it stays, since the held nets need no pin access.
set cells [dict create]
foreach net $rewired {
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        set box [$inst getBBox]
        for {set column [expr {[$box xMin] / $::fence_grid}]} {$column <= [$box xMax] / $::fence_grid} {incr column} {
            for {set row [expr {[$box yMin] / $::fence_grid}]} {$row <= [$box yMax] / $::fence_grid} {incr row} {
                dict lappend cells $column,$row $inst
            }
        }
    }
}

set skip [dict create]
foreach net $rewired {
    dict set skip $net 1
}
set held [dict create]
set fence_count 0
foreach net [$block getNets] {
    if {[$net isSpecial] || [dict exists $skip $net] || [set wire [$net getWire]] eq "NULL"} continue
    set guides [lmap guide [$net getGuides] {
        list [$guide getLayer] [$guide getViaLayer] [$guide getBox] [$guide isCongested] [$guide isJumper] \
            [$guide isConnectedToTerm]
    }]
    set opcodes [wire_opcodes $wire]
    copy_to_special_wire $net
    set fences {}
    if {[$net getNonDefaultRule] ne "NULL"} {
        set fences [lindex [fence_clock_rule $net $wire $cells] 0]
        incr fence_count [llength $fences]
    }
    $wire detach
    $net clearGuides
    foreach iterm [$net getITerms] {
        $iterm clearPrefAccessPoints
    }
    $net setSpecial
    dict set held $net [list $wire $opcodes $guides $fences]
}

# Nets without a wire, ports that nothing reads among them, are held as well, since the router would give a lone
# pin its access vias.
set bare {}
foreach net [$block getNets] {
    if {[$net isSpecial] || [dict exists $skip $net]} continue
    $net setSpecial
    lappend bare $net
}
utl::info FLW 912 "[dict size $held] routed nets held as special nets, $fence_count fences for the clock rule,\
    [llength $bare] nets without a wire held; [llength $rewired] rewired nets to route."

# ROUTE
# Only the rewired nets are routed, on the patch's layers. A pin without access (DRT-1231) stops the stage: no held
# net may lose its wire to make room.
# The global router checks every pin against its top layer, the macros' pins on M4 too, so it keeps the flow's layers
# and loses all capacity above the patch's.
lassign [split $::env(A1_LAYERS) -] bottom top
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
set tech [ord::get_db_tech]
for {set level [expr {[[$tech findLayer $top] getRoutingLevel] + 1}]} \
    {$level <= [[$tech findLayer $::env(MAX_ROUTING_LAYER)] getRoutingLevel]} {incr level} {
    set_global_routing_layer_adjustment [[$tech findRoutingLayer $level] getName] 1.0
}
global_route -verbose
set_routing_layers -signal $::env(A1_LAYERS)
detailed_route -output_drc $::env(REPORTS_DIR)/a1_2_route_drc.rpt -droute_end_iter 64 -verbose 1
if {[drt::detailed_route_num_drvs] > 0} {
    utl::error FLW 913 "Detailed route left [drt::detailed_route_num_drvs] violations."
}
foreach net $rewired {
    if {[llength [$net getITerms]] + [llength [$net getBTerms]] > 1 && [$net getWire] eq "NULL"} {
        utl::error FLW 914 "Rewired net [$net getName] has no wire."
    }
}

# RELEASE
set changed {}
dict for {net kept} $held {
    lassign $kept wire opcodes guides fences
    foreach fence $fences {
        odb::dbObstruction_destroy $fence
    }
    foreach swire [$net getSWires] {
        odb::dbSWire_destroy $swire
    }
    $net clearSpecial
    if {[$net getWire] ne "NULL"} {
        lappend changed [$net getName]
        continue
    }
    $wire attach $net
    foreach guide $guides {
        lassign $guide layer via_layer box congested jumper connected
        set restored [odb::dbGuide_create $net $layer $via_layer $box $congested]
        $restored setIsJumper $jumper
        $restored setIsConnectedToTerm $connected
    }
    if {[wire_opcodes $wire] ne $opcodes} {
        lappend changed [$net getName]
    }
}
foreach net $bare {
    $net clearSpecial
    if {[$net getWire] ne "NULL"} {
        lappend changed [$net getName]
    }
}
if {[llength $changed]} {
    utl::error FLW 915 "[llength $changed] held nets came out of the router with another wire: [lrange $changed 0 9]"
}
utl::info FLW 916 "[dict size $held] held nets released with their wires unchanged, [llength $bare] still without one."

# LAYERS OF THE PATCH
set layers [dict create]
foreach net $rewired {
    if {[set wire [$net getWire]] eq "NULL"} continue
    set decoder [odb::dbWireDecoder]
    $decoder begin $wire
    while {[set opcode [$decoder next]] != $::odb::dbWireDecoder_END_DECODE} {
        if {$opcode == $::odb::dbWireDecoder_PATH || $opcode == $::odb::dbWireDecoder_JUNCTION
            || $opcode == $::odb::dbWireDecoder_SHORT} {
            dict set layers [[$decoder getLayer] getName] 1
        } elseif {$opcode == $::odb::dbWireDecoder_TECH_VIA} {
            set via [$decoder getTechVia]
            foreach box [$via getBoxes] {
                dict set layers [[$box getTechLayer] getName] 1
            }
        } elseif {$opcode == $::odb::dbWireDecoder_VIA} {
            foreach box [[$decoder getVia] getBoxes] {
                dict set layers [[$box getTechLayer] getName] 1
            }
        }
    }
}
set file [open $::env(RESULTS_DIR)/a1_patch_layers.txt w]
puts $file [lsort [dict keys $layers]]
close $file
utl::info FLW 917 "The patch's wires lie on [lsort [dict keys $layers]]."

# The routing layers are kept in the database, so the flow's are put back for the stages that start from A1.
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
write_db $::env(RESULTS_DIR)/$::env(A1_OUTPUT)
