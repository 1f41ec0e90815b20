# DETAILED ROUTE IN A SESSION OF ITS OWN, WITH RETRY
# Shared by the repair stage and the ECO's route: the router runs on a routed database whose changed nets have lost
# their wires, and keeps the other wires unless a violation lies on them.
#
# The router runs in a child session (route_session.tcl) on a written copy of the design, which also puts the fill
# back and writes the routed database. A kept wire that was cut inside one of its own pins stops the router on
# DRT-1231 (see CUT WIRES ON PINS below), so such nets lose their wires before the first attempt. Should the router
# still name a pin without access, it stops at the end of its pass. In R12 a second detailed_route in the same session
# then stuck at 81 violations for 60 passes, clock nets among them, so every attempt now starts in a fresh session from
# the design as the caller left it. Before the second attempt the wires of the nets on those pins are destroyed as
# well; before the third, every signal net outside the clock tree is routed again from its global route. A clock
# pin without access stops the stage when the tree is frozen.
#
# The caller's design stays as it was before routing: it must not be written as the routed result.

set ::route_session_script [file join [file dirname [file normalize [info script]]] route_session.tcl]

proc destroy_wires {nets} {
    set count 0
    foreach net $nets {
        if {[$net getWire] ne "NULL"} {
            odb::dbWire_destroy [$net getWire]
            incr count
        }
    }
    return $count
}

# CUT WIRES ON PINS
# The router cuts a wire where it crosses the edge of a worker, and the two pieces meet at the edge with truncated ends.
# A router that later reads such a wire finds the net's pins at the truncated ends of its pieces. When the cut lies
# inside one of the net's own pins, the worker on either side of that edge picks up the pin, and the worker on the
# side with none of the pin's access points stops on DRT-1231. The scan-enable pin of the SDFH flops is a 1 um bar on
# M2 without an access point within about 30 nm of either end, and every worker edge lies on a gcell line.
proc nets_cut_on_pins {block frozen_clock} {
    set grid [$block getGCellGrid]
    if {$grid eq "NULL"} {
        utl::error FLW 839 "No gcell grid to find wires cut on their pins."
    }
    set lines_x [dict create]
    set lines_y [dict create]
    foreach x [$grid getGridX] {
        dict set lines_x $x 1
    }
    foreach y [$grid getGridY] {
        dict set lines_y $y 1
    }
    set nets {}
    foreach net [$block getNets] {
        if {[$net isSpecial] || [set wire [$net getWire]] eq "NULL"} continue
        if {$frozen_clock && [$net getSigType] eq "CLOCK"} continue
        set cuts {}
        set decoder [odb::dbWireDecoder]
        $decoder begin $wire
        while {[set opcode [$decoder next]] != $::odb::dbWireDecoder_END_DECODE} {
            if {$opcode == $::odb::dbWireDecoder_POINT_EXT} {
                lassign [$decoder getPoint_ext] x y extension
                if {$extension == 0 && ([dict exists $lines_x $x] || [dict exists $lines_y $y])} {
                    lappend cuts [list [[$decoder getLayer] getName] $x $y]
                }
            }
        }
        if {![llength $cuts]} continue
        foreach iterm [$net getITerms] {
            if {[cut_on_pin $iterm $cuts]} {
                lappend nets $net
                break
            }
        }
    }
    return $nets
}

# Whether one of the cuts lies on a shape of the pin on its own layer. Only standard cells are turned by 0 or 180
# degrees or mirrored; a macro pin is tested against its placed shapes' bounding box.
proc cut_on_pin {iterm cuts} {
    set inst [$iterm getInst]
    set orient [$inst getOrient]
    set width [[$inst getMaster] getWidth]
    set height [[$inst getMaster] getHeight]
    lassign [$inst getLocation] left bottom
    foreach mpin [[$iterm getMTerm] getMPins] {
        foreach box [$mpin getGeometry] {
            if {[set layer [$box getTechLayer]] eq "NULL"} continue
            if {$orient ni {R0 MX MY R180}} {
                set placed [$iterm getBBox]
                lassign [list [$placed xMin] [$placed yMin] [$placed xMax] [$placed yMax]] low_x low_y high_x high_y
            } else {
                lassign [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] low_x low_y high_x high_y
                if {$orient in {MY R180}} {
                    lassign [list [expr {$width - $high_x}] [expr {$width - $low_x}]] low_x high_x
                }
                if {$orient in {MX R180}} {
                    lassign [list [expr {$height - $high_y}] [expr {$height - $low_y}]] low_y high_y
                }
                lassign [list [expr {$low_x + $left}] [expr {$low_y + $bottom}] [expr {$high_x + $left}] \
                    [expr {$high_y + $bottom}]] low_x low_y high_x high_y
            }
            foreach cut $cuts {
                lassign $cut cut_layer x y
                if {$cut_layer eq [$layer getName] && $x >= $low_x && $x <= $high_x && $y >= $low_y && $y <= $high_y} {
                    return 1
                }
            }
        }
    }
    return 0
}

# Pins that the router named as having no access point, from its output.
proc pins_without_access {output} {
    lsort -unique [lmap {line pin} [regexp -all -inline {Pin (\S+) does not have access point} $output] { set pin }]
}

# FROZEN CLOCK WIRES
# The router rips up and routes again any routed net next to a violation, clock nets too, whatever their wire type or
# dont_touch. It never routes a special net, and reads a special net's special wires as fixed shapes of that net. A
# frozen tree is therefore held by making each clock net special, with special wires that copy its own wire. Three
# things are kept from the router meanwhile:
# - The net's own wire is detached, and attached again after the route, because the router destroys every wire that
#   is not FIXED and writes back only the nets that it routes.
# - The net's guides are taken off and put back, because the router stops on the guides of a special net (DRT-0218).
# - Its pins' preferred access points are cleared for good. The router does not compute them for a special net and
#   then fails to write them (DRT-0300), and only routing reads them.

# A wire's opcodes with their layers, points, vias, rules, patches and terminals by name, to compare wires exactly.
proc wire_opcodes {wire} {
    set patches [wire_patches $wire]
    set decoder [odb::dbWireDecoder]
    $decoder begin $wire
    set opcodes {}
    while {[set opcode [$decoder next]] != $::odb::dbWireDecoder_END_DECODE} {
        switch [lindex {PATH JUNCTION SHORT VWIRE POINT POINT_EXT VIA TECH_VIA RECT ITERM BTERM RULE} $opcode] {
            PATH { set item [list [[$decoder getLayer] getName] [$decoder getWireType]] }
            JUNCTION - SHORT - VWIRE {
                set item [list [[$decoder getLayer] getName] [$decoder getWireType] [$decoder getJunctionValue]]
            }
            POINT { set item [$decoder getPoint] }
            POINT_EXT { set item [$decoder getPoint_ext] }
            VIA { set item [[$decoder getVia] getName] }
            TECH_VIA { set item [[$decoder getTechVia] getName] }
            RECT { set patches [lassign $patches item] }
            ITERM { set item [[$decoder getITerm] getName] }
            BTERM { set item [[$decoder getBTerm] getName] }
            RULE { set item [[$decoder getRule] getWidth] }
            default { set item {} }
        }
        lappend opcodes $opcode $item
    }
    return $opcodes
}

# Offsets of a wire's patches (rectangles that the router adds for minimum area), in order. The decoder cannot hand
# them to Tcl, so they are read from the wire's entries, where opcode 14 starts a patch of four operands.
proc wire_patches {wire} {
    set patches {}
    for {set index 0} {$index < [$wire length]} {incr index} {
        if {([$wire getOpcode $index] & 0x1f) == 14} {
            lappend patches [lmap offset {0 1 2 3} { $wire getData [expr {$index + $offset}] }]
            incr index 3
        }
    }
    return $patches
}

# Special wires that copy the net's wire: each segment and via, and each patch, placed from the point before it.
proc copy_to_special_wire {net} {
    set wire [$net getWire]
    set swire [odb::dbSWire_create $net ROUTED]
    set count 0
    set iterator [odb::dbWirePathItr]
    set path [odb::dbWirePath]
    set path_shape [odb::dbWirePathShape]
    $iterator begin $wire
    while {[$iterator getNextPath $path]} {
        while {[$iterator getNextShape $path_shape]} {
            set shape [$path_shape cget -shape]
            if {[$shape isVia]} {
                set point [$path_shape cget -point]
                set via [$shape getTechVia]
                if {$via eq "NULL"} {
                    set via [$shape getVia]
                }
                odb::dbSBox_create $swire $via [$point getX] [$point getY] COREWIRE
            } else {
                set box [$shape getBox]
                add_special_rectangle $swire [$shape getTechLayer] [$box xMin] [$box yMin] [$box xMax] [$box yMax]
            }
            incr count
        }
    }

    # The path iterator skips patches.
    set patches [wire_patches $wire]
    set decoder [odb::dbWireDecoder]
    $decoder begin $wire
    while {[set opcode [$decoder next]] != $::odb::dbWireDecoder_END_DECODE} {
        if {$opcode == $::odb::dbWireDecoder_POINT || $opcode == $::odb::dbWireDecoder_POINT_EXT} {
            lassign [$decoder getPoint] x y
        } elseif {$opcode == $::odb::dbWireDecoder_RECT} {
            set patches [lassign $patches patch]
            lassign $patch left bottom right top
            add_special_rectangle $swire [$decoder getLayer] \
                [expr {$x + $left}] [expr {$y + $bottom}] [expr {$x + $right}] [expr {$y + $top}]
            incr count
        }
    }
    return $count
}

# The router reads a special rectangle as a path along its longer side, which needs an even width. A rectangle odd in
# both directions is given as two that overlap and are one unit narrower.
proc add_special_rectangle {swire layer left bottom right top} {
    if {($right - $left) % 2 && ($top - $bottom) % 2} {
        odb::dbSBox_create $swire $layer $left $bottom [expr {$right - 1}] $top COREWIRE
        odb::dbSBox_create $swire $layer [expr {$left + 1}] $bottom $right $top COREWIRE
    } else {
        odb::dbSBox_create $swire $layer $left $bottom $right $top COREWIRE
    }
}

# CLOCK RULE FENCES
# The router keeps only the layer's spacing to a special wire, while the tree's roots carry a non-default rule with a
# wider spacing. Each held net with a rule is therefore fenced: on every layer where the rule's spacing exceeds the
# layer's, a routing obstruction as wide as the difference runs along each side of each shape that the router wrote
# under the rule, so that the layer's spacing to the fence adds up to the rule's spacing to the wire. The fences are
# strips of that width rather than one bloated rectangle, because the kit measures an obstruction at its own width
# (USEMINSPACING OBS OFF) and asks a shape wider than the layer's minimum for three times the spacing from M4 up.
# Paths written without the rule get no fence. They are the tapered ends at the pins, where the router keeps the
# layer's spacing in the base as well. On M2 and M3 a strip over another net's cell pin is left out too, since it can
# take that pin's access (DRT-1231). cells maps each square of fence_grid database units to the standard cells on it.
set ::fence_grid 5000

proc fence_clock_rule {net wire cells} {
    set block [ord::get_db_block]
    set rule [$net getNonDefaultRule]
    set shapes {}
    set iterator [odb::dbWirePathItr]
    set path [odb::dbWirePath]
    set path_shape [odb::dbWirePathShape]
    $iterator begin $wire
    while {[$iterator getNextPath $path]} {
        set ruled [expr {[$path cget -rule] ne "NULL"}]
        while {[$iterator getNextShape $path_shape]} {
            if {!$ruled} continue
            set shape [$path_shape cget -shape]
            if {![$shape isVia]} {
                set box [$shape getBox]
                lappend shapes [list [$shape getTechLayer] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
                continue
            }
            set via [$shape getTechVia]
            if {$via eq "NULL"} {
                set via [$shape getVia]
            }
            set point [$path_shape cget -point]
            foreach box [$via getBoxes] {
                lappend shapes [list [$box getTechLayer] [expr {[$point getX] + [$box xMin]}] \
                    [expr {[$point getY] + [$box yMin]}] [expr {[$point getX] + [$box xMax]}] \
                    [expr {[$point getY] + [$box yMax]}]]
            }
        }
    }

    # Patches under the rule, which the path iterator skips
    set patches [wire_patches $wire]
    set decoder [odb::dbWireDecoder]
    $decoder begin $wire
    set ruled 0
    while {[set opcode [$decoder next]] != $::odb::dbWireDecoder_END_DECODE} {
        if {$opcode in [list $::odb::dbWireDecoder_PATH $::odb::dbWireDecoder_JUNCTION $::odb::dbWireDecoder_SHORT \
                            $::odb::dbWireDecoder_VWIRE]} {
            set ruled 0
        } elseif {$opcode == $::odb::dbWireDecoder_RULE} {
            set ruled 1
        } elseif {$opcode == $::odb::dbWireDecoder_POINT || $opcode == $::odb::dbWireDecoder_POINT_EXT} {
            lassign [$decoder getPoint] x y
        } elseif {$opcode == $::odb::dbWireDecoder_RECT} {
            set patches [lassign $patches patch]
            if {$ruled} {
                lassign $patch left bottom right top
                lappend shapes [list [$decoder getLayer] [expr {$x + $left}] [expr {$y + $bottom}] \
                    [expr {$x + $right}] [expr {$y + $top}]]
            }
        }
    }

    set fences {}
    set over_pins 0
    foreach shape $shapes {
        lassign $shape layer left bottom right top
        if {[$layer getType] ne "ROUTING"} continue
        set layer_rule [$rule getLayerRule $layer]
        if {$layer_rule eq "NULL"} continue
        set spacing [$layer getSpacing]
        set extra [expr {[$layer_rule getSpacing] - $spacing}]
        if {$extra <= 0} continue
        foreach strip [list \
            [list [expr {$left - $extra}] [expr {$bottom - $extra}] $left [expr {$top + $extra}]] \
            [list $right [expr {$bottom - $extra}] [expr {$right + $extra}] [expr {$top + $extra}]] \
            [list $left [expr {$bottom - $extra}] $right $bottom] \
            [list $left $top $right [expr {$top + $extra}]]] {
            lassign $strip strip_left strip_bottom strip_right strip_top
            set over_pin 0
            if {[$layer getRoutingLevel] <= 3} {
                for {set column [expr {($strip_left - $spacing) / $::fence_grid}]} \
                    {$column <= ($strip_right + $spacing) / $::fence_grid} {incr column} {
                    for {set row [expr {($strip_bottom - $spacing) / $::fence_grid}]} \
                        {$row <= ($strip_top + $spacing) / $::fence_grid} {incr row} {
                        if {![dict exists $cells $column,$row]} continue
                        foreach inst [dict get $cells $column,$row] {
                            foreach iterm [$inst getITerms] {
                                set pin_net [$iterm getNet]
                                if {$pin_net eq "NULL" || $pin_net eq $net || [$pin_net getSigType] in {POWER GROUND}} {
                                    continue
                                }
                                set pin [$iterm getBBox]
                                if {[$pin xMin] < $strip_right + $spacing && $strip_left - $spacing < [$pin xMax]
                                    && [$pin yMin] < $strip_top + $spacing && $strip_bottom - $spacing < [$pin yMax]} {
                                    set over_pin 1
                                }
                            }
                        }
                    }
                }
            }
            if {$over_pin} {
                incr over_pins
            } else {
                lappend fences [odb::dbObstruction_create $block $layer {*}$strip]
            }
        }
    }
    return [list $fences $over_pins]
}

# Makes every routed clock net special, and returns what release_clock_wires needs: each net's wire, its opcodes, its
# guides and the fences of its rule.
proc hold_clock_wires {} {
    set held [dict create]
    set shapes 0
    set fenced 0
    set fence_count 0
    set over_pins 0
    set cells [dict create]
    foreach inst [[ord::get_db_block] getInsts] {
        if {![[$inst getMaster] isCore]} continue
        set box [$inst getBBox]
        for {set column [expr {[$box xMin] / $::fence_grid}]} {$column <= [$box xMax] / $::fence_grid} {incr column} {
            for {set row [expr {[$box yMin] / $::fence_grid}]} {$row <= [$box yMax] / $::fence_grid} {incr row} {
                dict lappend cells $column,$row $inst
            }
        }
    }
    foreach net [[ord::get_db_block] getNets] {
        if {[$net getSigType] ne "CLOCK" || [$net isSpecial]} {
            continue
        }
        set wire [$net getWire]
        if {$wire eq "NULL"} {
            if {[llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
                utl::error FLW 834 "Clock net [$net getName] has no wire, and the clock tree is frozen."
            }
            continue
        }
        set guides [lmap guide [$net getGuides] {
            list [$guide getLayer] [$guide getViaLayer] [$guide getBox] [$guide isCongested] [$guide isJumper] \
                [$guide isConnectedToTerm]
        }]
        set opcodes [wire_opcodes $wire]
        incr shapes [copy_to_special_wire $net]
        set fences {}
        if {[$net getNonDefaultRule] ne "NULL"} {
            lassign [fence_clock_rule $net $wire $cells] fences left_out
            incr fenced
            incr fence_count [llength $fences]
            incr over_pins $left_out
        }
        $wire detach
        $net clearGuides
        foreach iterm [$net getITerms] {
            $iterm clearPrefAccessPoints
        }
        $net setSpecial
        dict set held $net [list $wire $opcodes $guides $fences]
    }
    utl::info FLW 835 "[dict size $held] clock nets held as special nets with $shapes shapes."
    utl::info FLW 840 "$fenced clock nets with a non-default rule fenced by $fence_count obstructions,\
        $over_pins left out over cell pins."
    return $held
}

proc release_clock_wires {held} {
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
    if {[llength $changed]} {
        utl::error FLW 836 "[llength $changed] held clock nets came out of the router with another wire:\
            [lrange $changed 0 9]"
    }
    utl::info FLW 837 "[dict size $held] clock nets released with their wires unchanged."
}

# Fill, supply connections and placement checks of a routed design, then the database.
proc finish_routed_design {output} {
    filler_placement $::env(FILL_CELLS)
    global_connect
    check_placement -verbose
    foreach inst [[ord::get_db_block] getInsts] {
        if {![$inst isPlaced]} {
            utl::error FLW 827 "[$inst getName] is not placed."
        }
    }
    write_db $output
}

# arguments: detailed_route's; checkpoint: the design written for the router; output: the routed database;
# post_tcl: a script that the router's session sources after a clean route, before the fill (empty for none).
# Returns the number of attempts.
proc detailed_route_with_retry {arguments frozen_clock checkpoint output {post_tcl ""}} {
    set block [ord::get_db_block]

    # Nets cut inside their own pins are routed again from their guides. A held clock net is left alone, since the
    # router does not read a special net's pins.
    set cut [nets_cut_on_pins $block $frozen_clock]
    utl::info FLW 838 "[destroy_wires $cut] nets cut inside their own pins unrouted before the first attempt."

    for {set attempt 1} {1} {incr attempt} {
        write_db $checkpoint
        set pins_file $checkpoint.pins
        file delete -force $pins_file $output
        set ::env(ROUTE_INPUT) $checkpoint
        set ::env(ROUTE_OUTPUT) $output
        set ::env(ROUTE_ARGUMENTS) $arguments
        set ::env(ROUTE_PINS_FILE) $pins_file
        set ::env(ROUTE_POST_TCL) $post_tcl
        set ::env(ROUTE_FROZEN_CLOCK) $frozen_clock
        set failed [catch {
            exec $::env(OPENROAD_EXE) -exit -no_init -threads $::env(NUM_CORES) $::route_session_script \
                >@ stdout 2>@ stderr
        } message]
        if {!$failed && [file exists $output]} {
            utl::info FLW 831 "Detailed route clean at attempt $attempt, written to [file tail $output]."
            return $attempt
        }
        if {![file exists $pins_file]} {
            utl::error FLW 832 "The router's session failed at attempt $attempt: $message"
        }
        set file [open $pins_file]
        set pins [read -nonewline $file]
        close $file
        if {$attempt == 3 || ![llength $pins]} {
            utl::error FLW 833 "Detailed route attempt $attempt stopped on pins without access: $pins."
        }
        utl::warn FLW 824 "Detailed route attempt $attempt stopped on pins without access: $pins."
        set nets {}
        if {$attempt == 1} {
            foreach pin $pins {
                # The router prints the name as the database holds it, brackets escaped.
                set iterm [$block findITerm $pin]
                if {$iterm eq "NULL"} {
                    set iterm [$block findITerm [string map {\\ {}} $pin]]
                }
                if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
                    continue
                }
                if {$frozen_clock && [[$iterm getNet] getSigType] eq "CLOCK"} {
                    utl::error FLW 923 "Clock pin $pin lost its access, and the clock tree is frozen."
                }
                lappend nets [$iterm getNet]
            }
        }
        if {![llength $nets]} {
            set nets [lmap net [$block getNets] {
                if {[$net isSpecial] || [$net getSigType] eq "CLOCK"} continue
                set net
            }]
        }
        utl::info FLW 829 "[destroy_wires [lsort -unique $nets]] more nets unrouted for attempt [expr {$attempt + 1}]."
    }
}
