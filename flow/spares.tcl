package require json

set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]

set file [open [file join [file dirname [file normalize [info script]]] spares.json]]
set plan [json::json2dict [read $file]]
close $file

# KEEP-OUTS
# Macros with their halo, the placement blockages (the west-edge ECO strip and the slivers between macros), and the
# clock gap: the column between the two macros on either side of the clk pin, up to their top edge.
set margin [expr {round([dict get $plan keep_out_um] * $dbu)}]
set keep_outs {}
set macros {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        set box [$inst getBBox]
        lappend macros [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        lappend keep_outs [list [expr {[$box xMin] - $margin}] [expr {[$box yMin] - $margin}] \
            [expr {[$box xMax] + $margin}] [expr {[$box yMax] + $margin}]]
    }
}
foreach blockage [$block getBlockages] {
    set box [$blockage getBBox]
    lappend keep_outs [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}

set clock_pin [[lindex [[$block findBTerm [dict get $plan clock_net]] getBPins] 0] getBBox]
set clock_x [expr {([$clock_pin xMin] + [$clock_pin xMax]) / 2}]
set gap_left [$core xMin]
set gap_right [$core xMax]
set gap_top [$core yMin]
foreach macro $macros {
    lassign $macro left bottom right top
    if {$bottom > [$core yMin] + $margin} continue
    if {$right <= $clock_x && $right > $gap_left} {
        set gap_left $right
        set gap_top [expr {max($gap_top, $top)}]
    }
    if {$left >= $clock_x && $left < $gap_right} {
        set gap_right $left
        set gap_top [expr {max($gap_top, $top)}]
    }
}
lappend keep_outs [list [expr {$gap_left - $margin}] [$core yMin] [expr {$gap_right + $margin}] \
    [expr {$gap_top + $margin}]]
utl::info FLW 940 [format "Spare keep-out at the clock gap: x %.2f to %.2f um, up to y %.2f um." \
    [expr {double($gap_left) / $dbu}] [expr {double($gap_right) / $dbu}] [expr {double($gap_top) / $dbu}]]

# CLUSTER SITES
# Each grid point moves to the nearest point, on a 1 um raster, where the cluster's footprint clears every keep-out.
# A point that lands within merge_um of a cluster already placed is dropped.
set half_width [expr {round(3.5 * $dbu)}]
set half_height [expr {round(1.0 * $dbu)}]
proc clear_of {x y half_width half_height keep_outs} {
    foreach box $keep_outs {
        lassign $box left bottom right top
        if {$x + $half_width > $left && $x - $half_width < $right && $y + $half_height > $bottom && $y - $half_height < $top} {
            return 0
        }
    }
    return 1
}

set legal {}
for {set x [expr {[$core xMin] + $half_width}]} {$x <= [$core xMax] - $half_width} {incr x $dbu} {
    for {set y [expr {[$core yMin] + $half_height}]} {$y <= [$core yMax] - $half_height} {incr y $dbu} {
        if {[clear_of $x $y $half_width $half_height $keep_outs]} {
            lappend legal $x $y
        }
    }
}

set columns [dict get $plan grid columns]
set rows [dict get $plan grid rows]
set merge [expr {[dict get $plan merge_um] * $dbu}]
set sites {}
for {set row 0} {$row < $rows} {incr row} {
    for {set column 0} {$column < $columns} {incr column} {
        set grid_x [expr {[$core xMin] + ($column + 0.5) * [$core dx] / $columns}]
        set grid_y [expr {[$core yMin] + ($row + 0.5) * [$core dy] / $rows}]
        set best {}
        set best_distance inf
        foreach {x y} $legal {
            set distance [expr {hypot($x - $grid_x, $y - $grid_y)}]
            if {$distance < $best_distance} {
                set best [list $x $y]
                set best_distance $distance
            }
        }
        set near 0
        foreach site $sites {
            if {hypot([lindex $site 0] - [lindex $best 0], [lindex $site 1] - [lindex $best 1]) < $merge} {
                set near 1
            }
        }
        if {!$near} {
            lappend sites $best
        }
    }
}

# SPARE CELLS
# Each cluster's cells start in three rows at its site and are legalized with the rest. Every input is tied low by
# the cluster's own tie cells, outputs stay open, and the flops hang on the clk net ahead of every clock gate, so
# that the tree builder puts them on ungated leaves. The gates, ties and tie nets are dont_touch. The flops are not,
# because a dont_touch flop stops the tree builder.
set clock_net [[$block findBTerm [dict get $plan clock_net]] getNet]
set row_height [expr {round(0.27 * $dbu)}]
set clusters {}
set spare_count 0
set number 0
foreach site $sites {
    lassign $site site_x site_y
    set cluster [format "spare_c%02d" $number]
    incr number

    set ties {}
    set tie [dict get $plan tie]
    for {set index 0} {$index < [dict get $tie count]} {incr index} {
        set inst [odb::dbInst_create $block [$db findMaster [dict get $tie master]] ${cluster}_tie_$index]
        set net [odb::dbNet_create $block ${cluster}_low_$index]
        foreach iterm [$inst getITerms] {
            if {[$iterm isOutputSignal]} {
                $iterm connect $net
            }
        }
        lappend ties $inst $net
    }

    set insts [lmap {inst net} $ties { set inst }]
    set tie_nets [lmap {inst net} $ties { set net }]
    set pin 0
    foreach entry [dict get $plan cluster] {
        set master [$db findMaster [dict get $entry master]]
        if {$master eq "NULL"} {
            utl::error FLW 941 "Spare master [dict get $entry master] is not in the libraries."
        }
        for {set index 0} {$index < [dict get $entry count]} {incr index} {
            set inst [odb::dbInst_create $block $master ${cluster}_[dict get $entry kind]_$index]
            foreach iterm [$inst getITerms] {
                set mterm [$iterm getMTerm]
                if {[$mterm getSigType] in {POWER GROUND} || [$mterm getIoType] ne "INPUT"} continue
                if {[$mterm getSigType] eq "CLOCK"} {
                    $iterm connect $clock_net
                } else {
                    $iterm connect [lindex $tie_nets [expr {$pin % [llength $tie_nets]}]]
                    incr pin
                }
            }
            lappend insts $inst
            incr spare_count
        }
    }

    set x [expr {$site_x - $half_width}]
    set y [expr {$site_y - $half_height}]
    foreach inst $insts {
        set width [[$inst getMaster] getWidth]
        if {$x + $width > $site_x + $half_width} {
            set x [expr {$site_x - $half_width}]
            incr y $row_height
        }
        $inst setLocation $x $y
        $inst setPlacementStatus PLACED
        incr x $width
    }
    lappend clusters [list $cluster [expr {double($site_x) / $dbu}] [expr {double($site_y) / $dbu}]]
}
global_connect
foreach inst [$block getInsts] {
    if {[string match spare_c* [$inst getName]] && ![string match SDF* [[$inst getMaster] getName]]} {
        $inst setDoNotTouch 1
    }
}
foreach net [$block getNets] {
    if {[string match spare_c* [$net getName]]} {
        $net setDoNotTouch 1
    }
}

# REACH
set registers 0
set farthest 0.0
set farthest_name ""
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![regexp {^(SDF|DFF)} [[$inst getMaster] getName]] || [string match spare_c* $name]} continue
    set box [$inst getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
    set y [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
    set nearest inf
    foreach cluster $clusters {
        set nearest [expr {min($nearest, hypot($x - [lindex $cluster 1], $y - [lindex $cluster 2]))}]
    }
    if {$nearest > $farthest} {
        set farthest $nearest
        set farthest_name $name
    }
    incr registers
}

set file [open $::env(RESULTS_DIR)/spare_clusters.json w]
puts $file "\{\"clusters\": \["
puts $file [join [lmap cluster $clusters {
    format {  {"name": "%s", "x": %.3f, "y": %.3f}} {*}$cluster
}] ",\n"]
puts $file "\]\}"
close $file

utl::info FLW 942 [format "%d spare cells in %d clusters; the farthest of %d registers, %s, is %.1f um from a cluster." \
    $spare_count [llength $clusters] $registers $farthest_name $farthest]
