# Stitches each scan chain again once the clock tree exists. Each chain keeps its flops, ports and clock; the flops are
# grouped by the clock buffer or gate that drives them, walked in placement order inside a group, and the groups are
# taken from the latest clock arrival to the earliest, so that a flop's scan input is fed from a flop whose clock
# arrives no earlier. Only the scan nets are changed, before the timing repair.

# ORFS sources hooks inside a procedure, and the procedures below share these.
global scan_flop_group scan_location scan_timing scan_scenes scan_uncertainty scan_credit scan_tree_paths

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set hold_target $::env(WIMBLE_SCAN_HOLD_TARGET)     ;# ps, estimated hold slack a step must keep at FF and SS
set arrival_window $::env(WIMBLE_SCAN_WINDOW)       ;# ps, groups this close to the latest left may come next
set hop_cap $::env(WIMBLE_SCAN_HOP_CAP)             ;# um
set handover_slack $::env(WIMBLE_SCAN_HANDOVER_SLACK) ;# ps of setup slack at SS on a hand-over flop's output
set scan_scenes {fast slow}

# CHAIN TRACE
# From a net, the scan inputs and scan_out ports reached directly or through buffers.
proc scan_loads {net} {
    set found {}
    foreach bterm [$net getBTerms] {
        if {[$bterm getIoType] eq "OUTPUT" && [string match scan_out* [$bterm getName]]} {
            lappend found [list port $bterm]
        }
    }
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} continue
        set inst [$iterm getInst]
        set master [[$inst getMaster] getName]
        if {[string match SDFH* $master] && [[$iterm getMTerm] getName] eq "SI"} {
            lappend found [list flop $inst]
        } elseif {[string match BUF* $master]} {
            set output [[$inst findITerm Y] getNet]
            if {$output ne "NULL"} {
                lappend found {*}[scan_loads $output]
            }
        }
    }
    return $found
}

proc flop_output {inst} {
    foreach pin {QN Q} {
        set iterm [$inst findITerm $pin]
        if {$iterm ne "NULL" && [$iterm getNet] ne "NULL"} {
            return [$iterm getNet]
        }
    }
    utl::error FLW 931 "scan flop [$inst getName] drives no net"
}

set chain_clock {0 clk 1 clk 2 clk 3 clk 4 clk 5 clk 6 clk 7 clk 8 apb_pclk}
set chains [dict create]
for {set number 0} {[$block findBTerm "scan_in\[$number\]"] ne "NULL"} {incr number} {
    set net [[$block findBTerm "scan_in\[$number\]"] getNet]
    set head_net ""
    set flops {}
    while {1} {
        set loads [scan_loads $net]
        if {[llength $loads] != 1} {
            utl::error FLW 932 "chain $number: [llength $loads] scan loads after [llength $flops] flops"
        }
        lassign [lindex $loads 0] kind object
        if {$kind eq "port"} {
            if {[$object getName] ne "scan_out\[$number\]"} {
                utl::error FLW 933 "chain $number ends on [$object getName]"
            }
            break
        }
        if {$head_net eq ""} {
            set head_net [[$object findITerm SI] getNet]
        }
        lappend flops $object
        set net [flop_output $object]
    }
    set tail_net $net
    set out_buffer ""
    foreach iterm [$tail_net getITerms] {
        set inst [$iterm getInst]
        if {[$iterm isInputSignal] && [string match BUF* [[$inst getMaster] getName]]} {
            if {[lsearch [scan_loads [[$inst findITerm Y] getNet]] "port *"] >= 0} {
                set out_buffer $inst
            }
        }
    }
    if {$out_buffer eq ""} {
        utl::error FLW 934 "chain $number: scan_out\[$number\] is not fed through a buffer from its last flop"
    }
    dict set chains $number [dict create flops $flops head $head_net out_buffer $out_buffer]
}
utl::info FLW 930 "[dict size $chains] scan chains traced with [tcl::mathop::+ {*}[lmap {n c} $chains {llength [dict get $c flops]}]] flops."

# CLOCK GROUPS AND TREE PATHS
proc clock_driver {inst} {
    set net [[$inst findITerm CLK] getNet]
    set output [$net getFirstOutput]
    if {$output eq "NULL"} {
        return ""
    }
    return [$output getInst]
}

proc tree_path {driver} {
    set path {}
    while {$driver ne ""} {
        lappend path [$driver getName]
        set master [[$driver getMaster] getName]
        set input [expr {[string match ICG* $master] ? [$driver findITerm CLK] : [$driver findITerm A]}]
        if {$input eq "NULL" || [$input getNet] eq "NULL"} break
        set output [[$input getNet] getFirstOutput]
        set driver [expr {$output eq "NULL" ? "" : [$output getInst]}]
    }
    return $path
}

set scan_tree_paths [dict create]
set scan_flop_group [dict create]
set scan_location [dict create]
foreach {number chain} $chains {
    foreach flop [dict get $chain flops] {
        set driver [clock_driver $flop]
        set group [$driver getName]
        dict set scan_flop_group $flop $group
        if {![dict exists $scan_tree_paths $group]} {
            dict set scan_tree_paths $group [tree_path $driver]
        }
        lassign [[$flop findITerm CLK] getAvgXY] found x y
        dict set scan_location $flop [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]
    }
}

# TIMING OF THE PRESENT CHAINS
# For each scan input and scene: the capture clock's late arrival plus hold time, which with the uncertainty is the
# hold requirement before common-path credit, and the output arrival of the flop that launches into it. The credit
# that a present step gets is that requirement less the required time. It belongs to the deepest clock cell that the
# two flops share, so it serves every new step whose flops meet at that cell.
estimate_parasitics -placement
set scan_pins {}
set predecessor [dict create]
foreach {number chain} $chains {
    set previous ""
    foreach flop [dict get $chain flops] {
        lappend scan_pins [get_pins -of_objects [get_cells [$flop getName]] -filter "name==SI"]
        dict set predecessor $flop $previous
        set previous $flop
    }
}

proc common_cell {group_a group_b} {
    set common ""
    foreach cell_a [lreverse [dict get $::scan_tree_paths $group_a]] cell_b [lreverse [dict get $::scan_tree_paths $group_b]] {
        if {$cell_a ne $cell_b} break
        set common $cell_a
    }
    return $common
}

set scan_timing [dict create]
foreach scene $scan_scenes {
    set ends [find_timing_paths -to $scan_pins -path_delay min -scenes $scene \
        -group_path_count [expr {2 * [llength $scan_pins]}] -endpoint_path_count 1]
    if {[llength $ends] != [llength $scan_pins]} {
        utl::error FLW 935 "$scene: [llength $ends] hold paths for [llength $scan_pins] scan inputs"
    }
    foreach end $ends {
        set pin [get_property $end endpoint]
        set flop [sta::sta_to_db_inst [get_cells -of_objects $pin]]
        dict set scan_timing $flop $scene requirement [expr {1e12 * ([sta::PathEnd_target_clk_delay $end] + [sta::PathEnd_margin $end])}]
        dict set scan_timing $flop $scene required [expr {1e12 * [sta::PathEnd_data_required_time $end]}]
        dict set scan_timing $flop $scene slack [expr {1e12 * [sta::PathEnd_slack $end]}]
        set first [lindex [get_property $end points] 0]
        set source [get_cells -quiet -of_objects [get_property $first pin]]
        if {$source ne "" && [string match SDFH* [get_property $source ref_name]]} {
            dict set scan_timing [sta::sta_to_db_inst $source] $scene output [get_property $first arrival]
        }
    }

    # The uncertainty, from the chains' first flops, whose steps start at a port and get no credit
    set uncertainties {}
    foreach {number chain} $chains {
        set flop [lindex [dict get $chain flops] 0]
        lappend uncertainties [expr {[dict get $scan_timing $flop $scene required] - [dict get $scan_timing $flop $scene requirement]}]
    }
    set scan_uncertainty($scene) [tcl::mathfunc::max {*}$uncertainties]

    set scan_credit($scene) [dict create]
    dict for {flop source} $predecessor {
        if {$source eq ""} continue
        set cell [common_cell [dict get $scan_flop_group $source] [dict get $scan_flop_group $flop]]
        set value [expr {[dict get $scan_timing $flop $scene requirement] + $scan_uncertainty($scene) - [dict get $scan_timing $flop $scene required]}]
        if {![dict exists $scan_credit($scene) $cell] || $value < [dict get $scan_credit($scene) $cell]} {
            dict set scan_credit($scene) $cell $value
        }
    }
    utl::info FLW 936 [format "%s: hold uncertainty %.1f ps, common-path credit measured at %d clock cells" \
        $scene $scan_uncertainty($scene) [dict size $scan_credit($scene)]]
}

# A flop without a measured output (the last of a chain) takes its group's lowest.
foreach {number chain} $chains {
    set last [lindex [dict get $chain flops] end]
    foreach scene $scan_scenes {
        set outputs {}
        foreach flop [dict get $chain flops] {
            if {[dict get $scan_flop_group $flop] eq [dict get $scan_flop_group $last] && [dict exists $scan_timing $flop $scene output]} {
                lappend outputs [dict get $scan_timing $flop $scene output]
            }
        }
        if {![llength $outputs]} {
            set outputs [lmap flop [dict get $chain flops] {
                expr {[dict exists $scan_timing $flop $scene output] ? [dict get $scan_timing $flop $scene output] : [continue]}
            }]
        }
        dict set scan_timing $last $scene output [tcl::mathfunc::min {*}$outputs]
    }
}

# Credit of a new step: measured at the shared cell, or else at the nearest cell above it that was measured
proc step_credit {scene source flop} {
    upvar #0 scan_credit($scene) credits
    set path_a [dict get $::scan_tree_paths [dict get $::scan_flop_group $source]]
    set common [common_cell [dict get $::scan_flop_group $source] [dict get $::scan_flop_group $flop]]
    if {$common eq ""} {
        return 0.0
    }
    set index [lsearch -exact $path_a $common]
    foreach cell [lrange $path_a $index end] {
        if {[dict exists $credits $cell]} {
            return [dict get $credits $cell]
        }
    }
    return 0.0
}

proc step_slack {source flop} {
    set worst inf
    foreach scene $::scan_scenes {
        set slack [expr {[dict get $::scan_timing $source $scene output] - [dict get $::scan_timing $flop $scene requirement] \
            - $::scan_uncertainty($scene) + [step_credit $scene $source $flop]}]
        set worst [expr {min($worst, $slack)}]
    }
    return $worst
}

# Check of the model on the present chains: each estimate must give the present slack
foreach scene $scan_scenes {
    set slacks [lmap flop [dict keys $predecessor] {dict get $scan_timing $flop $scene slack}]
    utl::info FLW 945 [format "%s, chains in placement order: %d scan inputs under %.1f ps of hold, %d under 0, worst %.1f ps." \
        $scene [llength [lmap slack $slacks {expr {$slack < $hold_target ? 1 : [continue]}}]] $hold_target \
        [llength [lmap slack $slacks {expr {$slack < 0 ? 1 : [continue]}}]] [tcl::mathfunc::min {*}$slacks]]
}
set errors {}
dict for {flop source} $predecessor {
    if {$source eq ""} continue
    set present [expr {min([dict get $scan_timing $flop fast slack], [dict get $scan_timing $flop slow slack])}]
    lappend errors [expr {abs([step_slack $source $flop] - $present)}]
}
set errors [lsort -real $errors]
utl::info FLW 937 [format "Hold estimate against the present steps: median error %.2f ps, 99th percentile %.2f ps, worst %.2f ps." \
    [lindex $errors [expr {[llength $errors] / 2}]] [lindex $errors [expr {[llength $errors] * 99 / 100}]] [lindex $errors end]]

# SETUP SLACK OF THE FLOP OUTPUTS
set output_slack [dict create]
foreach {number chain} $chains {
    foreach flop [dict get $chain flops] {
        set pin [get_pins -of_objects [get_cells [$flop getName]] -filter "name==QN"]
        set slack [get_property $pin slack_max]
        dict set output_slack $flop [expr {$slack eq "" ? inf : $slack}]
    }
}

# ORDER
proc distance {a b} {
    lassign [dict get $::scan_location $a] xa ya
    lassign [dict get $::scan_location $b] xb yb
    expr {abs($xa - $xb) + abs($ya - $yb)}
}

proc nearest {point flops} {
    set best ""
    set best_distance inf
    lassign $point x y
    foreach flop $flops {
        lassign [dict get $::scan_location $flop] fx fy
        set d [expr {abs($fx - $x) + abs($fy - $y)}]
        if {$d < $best_distance} {
            set best $flop
            set best_distance $d
        }
    }
    return $best
}

# A group is walked from its entry to its exit, always to the nearest flop left.
proc walk {flops entry exit} {
    set left [lsearch -all -inline -not -exact [lsearch -all -inline -not -exact $flops $entry] $exit]
    set order [list $entry]
    set here $entry
    while {[llength $left]} {
        set here [nearest [dict get $::scan_location $here] $left]
        lappend order $here
        set left [lsearch -all -inline -not -exact $left $here]
    }
    if {$exit ne "" && $exit ne $entry} {
        lappend order $exit
    }
    return [untangle $order]
}

proc path_length {order} {
    set length 0.0
    for {set i 1} {$i < [llength $order]} {incr i} {
        set length [expr {$length + [distance [lindex $order [expr {$i - 1}]] [lindex $order $i]]}]
    }
    return $length
}

# 2-opt on a walk with both ends kept: a stretch is reversed wherever that shortens the walk.
proc untangle {order} {
    set count [llength $order]
    set improved 1
    while {$improved} {
        set improved 0
        for {set i 0} {$i < $count - 2} {incr i} {
            for {set j [expr {$i + 2}]} {$j < $count - 1} {incr j} {
                set a [lindex $order $i]
                set b [lindex $order [expr {$i + 1}]]
                set c [lindex $order $j]
                set d [lindex $order [expr {$j + 1}]]
                if {[distance $a $c] + [distance $b $d] < [distance $a $b] + [distance $c $d] - 1e-6} {
                    set order [concat [lrange $order 0 $i] [lreverse [lrange $order [expr {$i + 1}] $j]] [lrange $order [expr {$j + 1}] end]]
                    set improved 1
                }
            }
        }
    }
    return $order
}

proc distance_to_point {point flop} {
    lassign $point x y
    lassign [dict get $::scan_location $flop] fx fy
    expr {abs($fx - $x) + abs($fy - $y)}
}

# Same rule as at placement
proc is_sync_stage {name} {
    return [regexp {(^|[./])stage(\[|\$|_reg|$)} [string map {\\ {}} $name]]
}

proc median {values} {
    set values [lsort -real $values]
    lindex $values [expr {[llength $values] / 2}]
}

proc location_of {inst} {
    lassign [$inst getLocation] x y
    list [expr {double($x) / [[ord::get_db_block] getDbUnitsPerMicron]}] [expr {double($y) / [[ord::get_db_block] getDbUnitsPerMicron]}]
}

set new_chains [dict create]
set totals [dict create unsafe_hops 0 hops 0 long_hops 0 unsafe_steps 0 old_wire 0.0 new_wire 0.0 handover_low 0]
foreach {number chain} $chains {
    set flops [dict get $chain flops]
    set groups [dict create]
    foreach flop $flops {
        dict lappend groups [dict get $scan_flop_group $flop] $flop
    }
    set arrival [dict create]
    dict for {group members} $groups {
        dict set arrival $group [median [lmap flop $members {dict get $scan_timing $flop fast requirement}]]
    }

    # The first group: the latest in clock, nearest the scan input
    set head_driver [[$block findNet [[dict get $chain head] getName]] getFirstOutput]
    set here [expr {$head_driver eq "NULL" ? [dict get $scan_location [lindex $flops 0]] : [location_of [$head_driver getInst]]}]
    set left [dict keys $groups]
    set latest [tcl::mathfunc::max {*}[dict values $arrival]]
    set window [lmap group $left {expr {[dict get $arrival $group] >= $latest - $arrival_window ? $group : [continue]}}]
    set group [lindex [lsort -real -index 1 [lmap group $window {
        list $group [distance_to_point $here [nearest $here [dict get $groups $group]]]
    }]] 0 0]
    set entry [nearest $here [dict get $groups $group]]
    set order {}
    set left [lsearch -all -inline -not -exact $left $group]

    while {1} {
        set members [dict get $groups $group]
        if {![llength $left]} {
            lappend order {*}[walk $members $entry ""]
            break
        }

        # Next group and the flop that hands over to it
        set latest [tcl::mathfunc::max {*}[lmap g $left {dict get $arrival $g}]]
        set window [lmap g $left {expr {[dict get $arrival $g] >= $latest - $arrival_window ? $g : [continue]}}]
        set exits [lmap flop $members {expr {$flop ne $entry && [dict get $output_slack $flop] >= $handover_slack ? $flop : [continue]}}]
        if {![llength $exits]} {
            set exits [lmap flop $members {expr {$flop ne $entry ? $flop : [continue]}}]
            if {![llength $exits]} {
                set exits [list $entry]
            }
        }
        # A hop is judged with the walk through the group that it ends.
        set walks [dict create]
        foreach exit $exits {
            set path [walk $members $entry $exit]
            dict set walks $exit [list $path [path_length $path]]
        }
        set best {}
        foreach candidate $window {
            foreach exit $exits {
                set next [nearest [dict get $scan_location $exit] [dict get $groups $candidate]]
                set length [distance $exit $next]
                set safe [expr {[step_slack $exit $next] >= $hold_target}]
                set rank [expr {$length <= $hop_cap ? ($safe ? 0 : 1) : 2}]
                lappend best [list $rank [expr {$length + [lindex [dict get $walks $exit] 1]}] $candidate $exit $next $safe $length]
            }
        }
        lassign [lindex [lsort -integer -index 0 [lsort -real -index 1 $best]] 0] rank cost next_group exit next safe length
        lappend order {*}[lindex [dict get $walks $exit] 0]
        dict incr totals hops
        if {!$safe} { dict incr totals unsafe_hops }
        if {$length > $hop_cap} { dict incr totals long_hops }
        if {[dict get $output_slack $exit] < $handover_slack} { dict incr totals handover_low }
        set group $next_group
        set entry $next
        set left [lsearch -all -inline -not -exact $left $group]
    }

    # A chain must not end on a synchronizer stage, as at placement.
    if {[is_sync_stage [[lindex $order end] getName]]} {
        for {set i [expr {[llength $order] - 1}]} {$i >= 0} {incr i -1} {
            if {![is_sync_stage [[lindex $order $i] getName]]} break
        }
        if {$i < 0} {
            utl::error FLW 938 "chain $number holds only synchronizer stages"
        }
        set flop [lindex $order $i]
        set order [linsert [lreplace $order $i $i] end $flop]
    }
    if {[llength $order] != [llength $flops] || [lsort $order] ne [lsort $flops]} {
        utl::error FLW 939 "chain $number: the new order does not hold the chain's flops"
    }

    set old_wire 0.0
    set new_wire 0.0
    for {set i 1} {$i < [llength $flops]} {incr i} {
        set old_wire [expr {$old_wire + [distance [lindex $flops [expr {$i - 1}]] [lindex $flops $i]]}]
        set new_wire [expr {$new_wire + [distance [lindex $order [expr {$i - 1}]] [lindex $order $i]]}]
        if {[step_slack [lindex $order [expr {$i - 1}]] [lindex $order $i]] < $hold_target} {
            dict incr totals unsafe_steps
        }
    }
    dict set totals old_wire [expr {[dict get $totals old_wire] + $old_wire}]
    dict set totals new_wire [expr {[dict get $totals new_wire] + $new_wire}]
    dict set new_chains $number $order
    utl::info FLW 940 [format "chain %d: %d flops in %d clock groups, flop-to-flop distance %.1f um before and %.1f um after" \
        $number [llength $order] [dict size $groups] $old_wire $new_wire]
}
utl::info FLW 941 [format "Order: %d group hand-overs, %d estimated under %.1f ps of hold, %d over %.0f um, %d from a flop under %.0f ps of setup slack; %d of all steps estimated under the hold target; flop-to-flop distance %.0f um before and %.0f um after." \
    [dict get $totals hops] [dict get $totals unsafe_hops] $hold_target [dict get $totals long_hops] $hop_cap \
    [dict get $totals handover_low] $handover_slack [dict get $totals unsafe_steps] [dict get $totals old_wire] [dict get $totals new_wire]]

# RECONNECTION
# Every scan input leaves its net, the chains are joined output to scan input in the new order, and buffers that
# then drive nothing are removed.
proc remove_idle_buffer {net} {
    if {$net eq "NULL"} return
    if {[llength [$net getBTerms]]} return
    set driver ""
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            set driver [$iterm getInst]
        } else {
            return
        }
    }
    if {$driver eq "" || ![string match BUF* [[$driver getMaster] getName]]} return
    set input [[$driver findITerm A] getNet]
    odb::dbInst_destroy $driver
    odb::dbNet_destroy $net
    remove_idle_buffer $input
}

set released {}
set removed_before [llength [$block getInsts]]
foreach {number chain} $chains {
    foreach flop [dict get $chain flops] {
        set pin [$flop findITerm SI]
        lappend released [$pin getNet]
        $pin disconnect
    }
    set buffer_input [[dict get $chain out_buffer] findITerm A]
    lappend released [$buffer_input getNet]
    $buffer_input disconnect
}
foreach {number chain} $chains {
    set order [dict get $new_chains $number]
    [[lindex $order 0] findITerm SI] connect [dict get $chain head]
    for {set i 1} {$i < [llength $order]} {incr i} {
        [[lindex $order $i] findITerm SI] connect [flop_output [lindex $order [expr {$i - 1}]]]
    }
    [[dict get $chain out_buffer] findITerm A] connect [flop_output [lindex $order end]]

    # The stitch's own port buffers follow the chain's ends.
    set head_driver [[dict get $chain head] getFirstOutput]
    if {$head_driver ne "NULL" && [string match scan_in_buffer_* [[$head_driver getInst] getName]]} {
        [$head_driver getInst] setLocation {*}[[lindex $order 0] getLocation]
    }
    if {[string match scan_out_buffer_* [[dict get $chain out_buffer] getName]]} {
        [dict get $chain out_buffer] setLocation {*}[[lindex $order end] getLocation]
    }
}
foreach net [lsort -unique $released] {
    if {[$block findNet [$net getName]] ne "NULL"} {
        remove_idle_buffer $net
    }
}
utl::info FLW 942 "[expr {$removed_before - [llength [$block getInsts]]}] buffers left idle on the old scan nets removed."

# RESULT
estimate_parasitics -placement
set new_pins [lmap flop [concat {*}[dict values $new_chains]] {get_pins -of_objects [get_cells [$flop getName]] -filter "name==SI"}]
set new_predecessor [dict create]
foreach {number order} $new_chains {
    for {set i 1} {$i < [llength $order]} {incr i} {
        dict set new_predecessor [lindex $order $i] [lindex $order [expr {$i - 1}]]
    }
}
set actual [dict create]
foreach scene $scan_scenes {
    set under 0
    set negative 0
    set worst inf
    foreach end [find_timing_paths -to $new_pins -path_delay min -scenes $scene -group_path_count [expr {2 * [llength $new_pins]}] -endpoint_path_count 1] {
        set slack [expr {1e12 * [sta::PathEnd_slack $end]}]
        set flop [sta::sta_to_db_inst [get_cells -of_objects [get_property $end endpoint]]]
        dict set actual $flop [expr {[dict exists $actual $flop] ? min([dict get $actual $flop], $slack) : $slack}]
        set worst [expr {min($worst, $slack)}]
        if {$slack < $hold_target} { incr under }
        if {$slack < 0} { incr negative }
    }
    utl::info FLW 943 [format "%s: %d scan inputs under %.1f ps of hold, %d under 0, worst %.1f ps." $scene $under $hold_target $negative $worst]
}

set errors {}
dict for {flop source} $new_predecessor {
    lappend errors [expr {[step_slack $source $flop] - [dict get $actual $flop]}]
}
set errors [lsort -real $errors]
utl::info FLW 946 [format "Hold estimate less timed slack on the new steps: 1st percentile %.1f ps, median %.1f ps, 99th percentile %.1f ps." \
    [lindex $errors [expr {[llength $errors] / 100}]] [lindex $errors [expr {[llength $errors] / 2}]] [lindex $errors [expr {[llength $errors] * 99 / 100}]]]

# CHAIN FILE
set chain_file "$::env(RESULTS_DIR)/scan_chains.json"
set json [open $chain_file w]
puts $json "\{\n  \"chains\": \["
set first_chain 1
foreach number [lsort -integer [dict keys $new_chains]] {
    set order [dict get $new_chains $number]
    set names [lmap flop $order { string map {\\ {} \" \\\"} [$flop getName] }]
    if {!$first_chain} {
        puts $json "    ,"
    }
    set first_chain 0
    set clock [dict get $chain_clock $number]
    puts $json "    \{\"chain\": $number, \"clock\": \"$clock\", \"scan_in\": \"scan_in\[$number\]\", \"scan_out\": \"scan_out\[$number\]\","
    puts $json "     \"length\": [llength $order], \"inverting\": [expr {[llength $order] % 2}],"
    puts $json "     \"flops\": \[\n      \"[join $names "\",\n      \""]\"\n     \]\}"
}
puts $json "  \]\n\}"
close $json
utl::info FLW 944 "Scan chains written to $chain_file."
