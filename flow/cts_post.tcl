# SRAM CLOCK PINS
# Each SRAM clock pin gets a buffer of its own at the pin, because the pin loads 25 fF and a leaf wire to it would slow
# the registers on that leaf. The buffer is fed from the net above the register leaf nearest the pin, so that the pin
# sees as many buffers as the registers do. A pin more than 40 um from every register leaf, as the data macros' pins
# at the north edge are, gets a second buffer halfway below it, fed from one level higher, to drive the long wire.
# That feed is measured and reshaped once the gated branches are balanced (FAR SRAM FEEDS below).
set far_pin 40
set far_feeds [dict create]

proc register_leaves {net registers} {
    set leaves {}
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set buffer [$iterm getInst]
        if {![string match BUF* [[$buffer getMaster] getName]]} continue
        set output [[$buffer findITerm Y] getNet]
        if {$output eq "NULL"} continue
        foreach load [$output getITerms] {
            if {[dict exists $registers $load]} {
                lappend leaves $buffer
                break
            }
        }
        lappend leaves {*}[register_leaves $output $registers]
    }
    return $leaves
}

proc add_clock_buffer {master name input x y} {
    set block [ord::get_db_block]
    set buffer [odb::dbInst_create $block $master $name]
    set net [odb::dbNet_create $block [string map {clkbuf clknet} $name]]
    $net setSigType CLOCK
    [$buffer findITerm A] connect $input
    [$buffer findITerm Y] connect $net
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    return $net
}

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set registers [dict create]
foreach pin [all_registers -clock_pins] {
    dict set registers [sta::sta_to_db_pin $pin] 1
}
set leaves [dict create]
foreach entry $::sram_clock_pins {
    set net_name [lindex $entry 2]
    if {![dict exists $leaves $net_name]} {
        dict set leaves $net_name [register_leaves [$block findNet $net_name] $registers]
    }
}
set index 0
foreach entry $::sram_clock_pins {
    lassign $entry inst_name pin_name net_name
    set iterm [[$block findInst $inst_name] findITerm $pin_name]
    lassign [$iterm getAvgXY] found pin_x pin_y
    set nearest ""
    set nearest_distance inf
    foreach leaf [dict get $leaves $net_name] {
        lassign [$leaf getLocation] x y
        set distance [expr {(abs($x - $pin_x) + abs($y - $pin_y)) / double($dbu)}]
        if {$distance < $nearest_distance} {
            set nearest $leaf
            set nearest_distance $distance
        }
    }
    set master [$nearest getMaster]
    set parent [[$nearest findITerm A] getNet]
    if {$nearest_distance > $far_pin} {
        set upper [[$parent getFirstOutput] getInst]
        lassign [$upper getLocation] x y
        set feed [add_clock_buffer $master clkbuf_sram_${index}_0 [[$upper findITerm A] getNet] $pin_x [expr {($y + $pin_y) / 2}]]
        dict set far_feeds $index [list $iterm [$block findInst clkbuf_sram_${index}_0]]
    } else {
        set feed $parent
    }
    $iterm connect [add_clock_buffer $master clkbuf_sram_$index $feed $pin_x $pin_y]
    utl::info FLW 813 "$inst_name/$pin_name fed from [$feed getName], [format %.1f $nearest_distance] um from [$nearest getName]"
    incr index
}

# GATED BRANCHES
# A gate drives its registers itself, one level above the register leaves, and in R09 the gated registers arrived
# 21 ps before the others (medians at SS with the final parasitics), which was most of the 89 ps of skew. A gate
# whose registers arrive early by more than the limit takes a buffer ahead of its clock pin, in the threshold voltage
# whose delay closes the gap best, tried in turn.
set delay_masters {BUFx2_ASAP7_75t_SL BUFx2_ASAP7_75t_L BUFx2_ASAP7_75t_R}
set early_limit 8.0

proc gated_arrivals {} {
    set gates [dict create]
    set ungated {}
    foreach pin [all_registers -clock [get_clocks clk] -clock_pins] {
        set driver [[[sta::sta_to_db_pin $pin] getNet] getFirstOutput]
        set arrival [get_property $pin arrival_max_rise]
        if {[string match ICG* [[[$driver getInst] getMaster] getName]]} {
            dict lappend gates [$driver getInst] $arrival
        } else {
            lappend ungated $arrival
        }
    }
    set ungated [lsort -real $ungated]
    set target [lindex $ungated [expr {[llength $ungated] / 2}]]
    set gaps [dict create]
    dict for {gate arrivals} $gates {
        dict set gaps $gate [expr {$target - [tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]
    }
    return [list $target $gaps]
}

# A buffer goes ahead of a gate's clock pin, or ahead of the buffer already there.
proc delay_buffer {pin master name} {
    set block [ord::get_db_block]
    set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $master] $name]
    set net [odb::dbNet_create $block [string map {clkbuf clknet} $name]]
    $net setSigType CLOCK
    [$buffer findITerm A] connect [$pin getNet]
    [$buffer findITerm Y] connect $net
    $pin disconnect
    $pin connect $net
    $buffer setLocation {*}[[$pin getInst] getLocation]
    $buffer setPlacementStatus PLACED
    return $buffer
}

# Delaying a gate takes load off the net above it, so that its neighbours on that net arrive earlier: in R11, 68 gates
# that were 4 to 8 ps early became 8 to 17 ps early once 141 others were delayed. The step therefore runs in rounds
# (on R11's placed database: 143, 68 and 22 gates in three rounds, which left 7 early by more than 8 ps, at most 12.5).
# Each round measures again; a gate newly early gets a buffer in the threshold voltage that closes the gaps best,
# tried in turn, and a gate still early with one buffer gets a second, the slowest, ahead of it.
set_propagated_clock [all_clocks]
set delayed [dict create]
set chained 0
for {set round 1} {$round <= 4} {incr round} {
    estimate_parasitics -placement
    lassign [gated_arrivals] target gaps
    set added [dict create]
    set round_chained 0
    dict for {gate gap} $gaps {
        if {$gap <= $early_limit} continue
        if {![dict exists $delayed $gate]} {
            set buffer [delay_buffer [$gate findITerm CLK] [lindex $delay_masters 0] "clkbuf_gate_[dict size $delayed]"]
            dict set delayed $gate [list $buffer]
            dict set added $gate $buffer
        } elseif {[llength [dict get $delayed $gate]] == 1} {
            set first [lindex [dict get $delayed $gate] 0]
            dict lappend delayed $gate [delay_buffer [$first findITerm A] [lindex $delay_masters end] "clkbuf_gate_${chained}_chain"]
            incr chained
            incr round_chained
        }
    }
    utl::info FLW 817 "Round $round: [dict size $added] gates delayed, $round_chained by a second buffer."
    if {![dict size $added] && !$round_chained} break
    if {![dict size $added]} continue
    set trials [dict create]
    foreach master $delay_masters {
        dict for {gate buffer} $added {
            $buffer swapMaster [[ord::get_db] findMaster $master]
        }
        estimate_parasitics -placement
        dict set trials $master [lindex [gated_arrivals] 1]
    }
    dict for {gate buffer} $added {
        set best [lindex [lsort -real -index 1 [lmap master $delay_masters {
            list $master [expr {abs([dict get $trials $master $gate])}]
        }]] 0 0]
        $buffer swapMaster [[ord::get_db] findMaster $best]
    }
}

estimate_parasitics -placement
lassign [gated_arrivals] target gaps
set early [llength [lmap gap [dict values $gaps] {if {$gap > $early_limit} {set gap} else continue}]]
set late [llength [lmap gap [dict values $gaps] {if {$gap < -$early_limit} {set gap} else continue}]]
utl::info FLW 816 "[dict size $delayed] of [dict size $gaps] clock gates delayed, $chained by two buffers; against the ungated median of\
    [format %.1f $target] ps, $early gates are still early and $late late by more than $early_limit ps."

# FAR SRAM FEEDS
# In R12 data macro D1's pin arrived 48 ps after the ungated register median at this step and 54.8 ps after it with
# the final parasitics, which made 84.8 ps of skew at SS. The feed's first buffer sat halfway to the pin, 114 um from
# the level-two driver above it, and that driver, loaded by seven other branches, took 58 ps to bring the edge down
# the stub. Moving the buffer along the same stub gained only 16 ps. Each far feed is therefore tried from the net that
# feeds it now and from the one or two levels above, with its first buffer either next to that net's driver or
# halfway to the pin, and keeps the shape whose arrival lies nearest the median.
proc ungated_median {} {
    set ungated {}
    foreach pin [all_registers -clock [get_clocks clk] -clock_pins] {
        set sink [sta::sta_to_db_pin $pin]
        if {[[[$sink getInst] getMaster] isBlock]} continue
        set driver [[$sink getNet] getFirstOutput]
        if {![string match ICG* [[[$driver getInst] getMaster] getName]]} {
            lappend ungated [get_property $pin arrival_max_rise]
        }
    }
    set ungated [lsort -real $ungated]
    return [lindex $ungated [expr {[llength $ungated] / 2}]]
}

set ::macro_clock_pins [dict create]
foreach pin [all_registers -clock [get_clocks clk] -clock_pins] {
    dict set ::macro_clock_pins [sta::sta_to_db_pin $pin] $pin
}

proc sram_arrival {iterm} {
    estimate_parasitics -placement
    get_property [dict get $::macro_clock_pins $iterm] arrival_max_rise
}

estimate_parasitics -placement
set median [ungated_median]
dict for {index feed} $far_feeds {
    lassign $feed iterm first
    if {![dict exists $::macro_clock_pins $iterm]} {
        utl::error FLW 819 "[[$iterm getInst] getName]/[[$iterm getMTerm] getName] is no timed clock pin."
    }
    lassign [$iterm getAvgXY] found pin_x pin_y
    set input [$first findITerm A]
    set shapes {}
    set source [$input getNet]
    for {set level 0} {$level < 3} {incr level} {
        set output [$source getFirstOutput]
        if {$output eq "NULL" || [[$output getInst] findITerm A] eq "NULL"} break
        set driver [$output getInst]
        lassign [$driver getLocation] driver_x driver_y
        foreach fraction {0.1 0.5} {
            $input disconnect
            $input connect $source
            $first setLocation [expr {round($driver_x + $fraction * ($pin_x - $driver_x))}] \
                [expr {round($driver_y + $fraction * ($pin_y - $driver_y))}]
            set arrival [sram_arrival $iterm]
            lappend shapes [list [expr {abs($arrival - $median)}] $arrival $source $fraction [$first getLocation]]
            set latest [expr {$fraction == 0.1 ? $arrival : max($latest, $arrival)}]
        }

        # A level higher only comes earlier.
        if {$latest < $median} break
        set source [[$driver findITerm A] getNet]
    }
    lassign [lindex [lsort -real -index 0 $shapes] 0] gap arrival source fraction location
    $input disconnect
    $input connect $source
    $first setLocation {*}$location
    utl::info FLW 818 "[[$iterm getInst] getName]/[[$iterm getMTerm] getName] fed from [$source getName] with the first buffer\
        [expr {$fraction < 0.5 ? "next to its driver" : "halfway"}], [format %.1f $arrival] ps against the median\
        [format %.1f $median] (tried [join [lmap shape $shapes {format %.1f [lindex $shape 1]}] {, }])."
}
estimate_parasitics -placement

# TIMING REPAIR
# Port budgets count from the registers' mean clock arrival, which exists only now, so the constraints are read again.
set ::clock_tree_built 1
source $::env(WIMBLE_SDC)

# SCAN CHAINS IN CLOCK ORDER
# The tree's database is kept, so that the stitch can be studied without building the tree again.
write_db $::env(RESULTS_DIR)/4_0_tree.odb
write_sdc $::env(RESULTS_DIR)/4_0_tree.sdc
source [file join [file dirname [file normalize [info script]]] scan_restitch.tcl]

repair_timing_helper
set_placement_padding -global -left $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT) -right $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT)
detailed_placement
check_placement -verbose
estimate_parasitics -placement
report_clock_skew
report_tns
report_wns
