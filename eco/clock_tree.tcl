# CLOCK TREE
# Every net of the tree, and every cell with a pin on one, buffers and gates as well as their sinks. A moved or
# resized sink would reroute its leaf, so sinks are frozen too.
source [file join [file dirname [file normalize [info script]]] .. flow route_retry.tcl]

proc clock_nets {} {
    set nets {}
    foreach net [[ord::get_db_block] getNets] {
        if {[$net getSigType] eq "CLOCK"} {
            lappend nets $net
        }
    }
    return $nets
}

proc clock_cells {} {
    set cells [dict create]
    foreach net [clock_nets] {
        foreach iterm [$net getITerms] {
            dict set cells [[$iterm getInst] getName] [$iterm getInst]
        }
    }
    return [dict values $cells]
}

# A fingerprint of the tree, in two parts. cells: each cell's master, place and orientation, and each net's pins;
# wires: each net's wire entries, shapes and a checksum of its opcodes (wire_opcodes in the flow's route_retry.tcl).
proc clock_fingerprint {} {
    set cells {}
    set wires {}
    foreach inst [clock_cells] {
        lappend cells [list [$inst getName] [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
    }
    foreach net [clock_nets] {
        set wire [$net getWire]
        lappend cells [list [$net getName] [lsort [lmap iterm [$net getITerms] {
            string cat [[$iterm getInst] getName] / [[$iterm getMTerm] getName]
        }]]]
        if {$wire eq "NULL"} {
            lappend wires [list [$net getName] unrouted]
        } else {
            lappend wires [list [$net getName] [list [$wire length] [$wire count] [zlib crc32 [wire_opcodes $wire]]]]
        }
    }
    return [dict create cells [lsort $cells] wires [lsort $wires]]
}

proc freeze_clock_tree {} {
    set nets [clock_nets]
    set cells [clock_cells]
    if {![llength $nets]} {
        utl::error FLW 901 "No clock net in the database: the tree cannot be frozen."
    }
    foreach net $nets {
        $net setDoNotTouch 1
    }
    foreach inst $cells {
        $inst setDoNotTouch 1
    }
    utl::info FLW 902 "Clock tree frozen: [llength $nets] nets, [llength $cells] cells."
    set ::clock_print [clock_fingerprint]
}

# The tree's cells, places, connections and wires must be as frozen: any change stops the stage. Changed wires are
# listed first in eco_clock_wires.rpt, each net with its wire entries before and after.
proc check_clock_tree {step} {
    set now [clock_fingerprint]
    set before [dict get $::clock_print cells]
    set after [dict get $now cells]
    if {$after ne $before} {
        set changed 0
        foreach old $before new $after {
            if {$old ne $new} {
                if {$changed < 5} {
                    utl::warn FLW 903 "Clock tree after $step: [lindex $old 0] was {$old}, is {$new}"
                }
                incr changed
            }
        }
        write_db $::env(RESULTS_DIR)/eco_clock_failed.odb
        utl::error FLW 904 "$step changed the frozen clock tree's cells or connections in $changed places,\
            see eco_clock_failed.odb."
    }
    set rerouted {}
    foreach old [dict get $::clock_print wires] new [dict get $now wires] {
        if {$old ne $new} {
            lappend rerouted "[lindex $old 0] [lindex $old 1 0] [lindex $new 1 0]"
        }
    }
    set file [open $::env(REPORTS_DIR)/eco_clock_wires.rpt a]
    puts $file "# $step: [llength $rerouted] of [llength [dict get $now wires]] clock nets with another wire\
        (net, dbWire length before and after)"
    foreach line $rerouted {
        puts $file $line
    }
    close $file
    if {[llength $rerouted]} {
        write_db $::env(RESULTS_DIR)/eco_clock_failed.odb
        utl::error FLW 906 "$step changed the wires of [llength $rerouted] frozen clock nets, see eco_clock_wires.rpt\
            and eco_clock_failed.odb."
    }
    utl::info FLW 905 "Clock tree's cells, connections and wires unchanged after $step."
}
