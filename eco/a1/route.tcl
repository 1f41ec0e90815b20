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

lassign [split $::env(A1_LAYERS) -] bottom top
set tech [ord::get_db_tech]
set top_level [[$tech findLayer $top] getRoutingLevel]

# SHAPES ABOVE THE PATCH'S LAYERS
# The masks above the patch's top layer are reused as they are, so a rewired net keeps every wire and via that it has
# there in the base: the router can neither take them away nor draw new ones. The router sees each via that lands on
# the patch's top layer as a pin of its net, a temporary port whose shape is the via's bottom shape, and joins it to
# the rest of the net on the patch's layers. Once routed, the ports go and the kept shapes join the net's wire again.
# A kept piece with two such vias therefore closes a loop through the layers above.
proc kept_shapes {wire top_level} {
    set kept {}
    set layer NULL
    set previous {}
    set patches [wire_patches $wire]
    set decoder [odb::dbWireDecoder]
    $decoder begin $wire
    while {[set opcode [$decoder next]] != $::odb::dbWireDecoder_END_DECODE} {
        if {$opcode == $::odb::dbWireDecoder_PATH || $opcode == $::odb::dbWireDecoder_JUNCTION
            || $opcode == $::odb::dbWireDecoder_SHORT || $opcode == $::odb::dbWireDecoder_VWIRE} {
            set layer [$decoder getLayer]
            set type [$decoder getWireType]
            set previous {}
        } elseif {$opcode == $::odb::dbWireDecoder_POINT || $opcode == $::odb::dbWireDecoder_POINT_EXT} {
            set point [expr {$opcode == $::odb::dbWireDecoder_POINT ? [$decoder getPoint] : [$decoder getPoint_ext]}]
            if {[llength $previous] && [$layer getRoutingLevel] > $top_level} {
                lappend kept [list segment $layer $type $previous $point]
            }
            set previous $point
        } elseif {$opcode == $::odb::dbWireDecoder_VIA || $opcode == $::odb::dbWireDecoder_TECH_VIA} {
            set via [expr {$opcode == $::odb::dbWireDecoder_VIA ? [$decoder getVia] : [$decoder getTechVia]}]
            set previous [lrange $previous 0 1]
            if {[[$via getTopLayer] getRoutingLevel] > $top_level} {
                lappend kept [list via $via $type $previous [expr {$opcode == $::odb::dbWireDecoder_TECH_VIA}]]
            }
            set layer [expr {$layer eq [$via getTopLayer] ? [$via getBottomLayer] : [$via getTopLayer]}]
        } elseif {$opcode == $::odb::dbWireDecoder_RECT} {
            set patches [lassign $patches patch]
            if {[$layer getRoutingLevel] > $top_level} {
                lappend kept [list patch $layer $type [lrange $previous 0 1] $patch]
            }
        }
    }
    return $kept
}

# The via's shape on its bottom layer, placed at the via's point
proc via_bottom_box {via point} {
    lassign $point x y
    foreach box [$via getBoxes] {
        if {[$box getTechLayer] eq [$via getBottomLayer]} {
            return [list [expr {[$box xMin] + $x}] [expr {[$box yMin] + $y}] [expr {[$box xMax] + $x}] \
                [expr {[$box yMax] + $y}]]
        }
    }
    utl::error FLW 918 "Via [$via getName] has no shape on [[$via getBottomLayer] getName]."
}

set kept_above [dict create]
set anchors {}
foreach net $rewired {
    if {[set wire [$net getWire]] eq "NULL"} continue
    set shapes [kept_shapes $wire $top_level]
    if {![llength $shapes]} continue
    dict set kept_above $net $shapes
    set landings 0
    foreach shape $shapes {
        lassign $shape kind via type point
        if {$kind ne "via" || [[$via getBottomLayer] getRoutingLevel] != $top_level} continue
        # odb refuses a port on a dont_touch net, as the spares' tie nets are; the mark is put back with the ports.
        set touch [$net isDoNotTouch]
        $net setDoNotTouch 0
        set bterm [odb::dbBTerm_create $net a1_anchor_[llength $anchors]]
        $bterm setSigType SIGNAL
        $bterm setIoType INPUT
        set bpin [odb::dbBPin_create $bterm]
        odb::dbBox_create $bpin [$via getBottomLayer] {*}[via_bottom_box $via $point]
        $bpin setPlacementStatus PLACED
        $net setDoNotTouch $touch
        lappend anchors $bterm
        incr landings
    }
    if {!$landings} {
        utl::error FLW 919 "Rewired net [$net getName] keeps shapes above $top but no via that lands on $top."
    }
}
set file [open $::env(RESULTS_DIR)/a1_kept_shapes.txt w]
dict for {net shapes} $kept_above {
    foreach shape $shapes {
        lassign $shape kind object type point
        puts $file [list [$net getName] $kind [$object getName] {*}[lrange $shape 3 end]]
    }
}
close $file
utl::info FLW 920 "[dict size $kept_above] rewired nets keep [llength [concat {*}[dict values $kept_above]]] shapes above $top,\
    joined to the route by [llength $anchors] vias that land on $top."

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
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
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

# The temporary ports go before the database is written.
foreach bterm $anchors {
    set net [$bterm getNet]
    set touch [$net isDoNotTouch]
    $net setDoNotTouch 0
    odb::dbBTerm_destroy $bterm
    $net setDoNotTouch $touch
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

# KEPT SHAPES
# Each net's kept shapes join its wire again, each as a path of its own, as the router writes its own vias. A kept via
# lies on the shape that stood for it as a pin, which the net's new wire reaches.
dict for {net shapes} $kept_above {
    set encoder [odb::dbWireEncoder]
    if {[set wire [$net getWire]] eq "NULL"} {
        $encoder begin [odb::dbWire_create $net]
    } else {
        $encoder append $wire
    }
    foreach shape $shapes {
        lassign $shape kind object type point
        switch $kind {
            via {
                $encoder newPath [$object getBottomLayer] $type
                $encoder addPoint {*}$point
                if {[lindex $shape 4]} {
                    $encoder addTechVia $object
                } else {
                    $encoder addVia $object
                }
            }
            segment {
                $encoder newPath $object $type
                $encoder addPoint {*}$point
                $encoder addPoint {*}[lindex $shape 4]
            }
            patch {
                $encoder newPath $object $type
                $encoder addPoint {*}$point
                $encoder addRect {*}[lindex $shape 4]
            }
        }
    }
    $encoder end
    set restored [kept_shapes [$net getWire] $top_level]
    if {[lsort $restored] ne [lsort $shapes]} {
        utl::error FLW 921 "Net [$net getName] does not hold its kept shapes after the route."
    }
}

# The routing layers are kept in the database, so the flow's are put back for the stages that start from A1.
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
write_db $::env(RESULTS_DIR)/$::env(A1_OUTPUT)
