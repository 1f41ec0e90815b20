source $::env(SCRIPTS_DIR)/load.tcl

# A second round starts from the first round's routed database.
set input [expr {[info exists ::env(WIMBLE_REPAIR_INPUT)] ? $::env(WIMBLE_REPAIR_INPUT) : "5_route_unrepaired"}]
set round [expr {$input eq "5_route_unrepaired" ? "" : "second_"}]
load_design $input.odb 5_route.sdc

# Port budgets count from the registers' mean clock arrival, as after the clock tree stage.
set ::clock_tree_built 1
source $::env(WIMBLE_SDC)
set_propagated_clock [all_clocks]

# EXTRACTION
# extract_parasitics rewrites the wires that it measures, and the rewritten routing breaks the design rules (hundreds of
# thousands of violations in the router after it). Each extraction therefore runs in a session of its own on a written
# database, and its SPEF is read here for each corner, because the timer does not see the extractor's result directly.
set extractor [file join [file dirname [file normalize [info script]]] route_extract.tcl]
source [file join [file dirname [file normalize [info script]]] route_retry.tcl]

proc extract_corners {odb spef} {
    set ::env(EXTRACT_ODB) $odb
    set ::env(EXTRACT_SPEF) $spef
    exec $::env(OPENROAD_EXE) -exit -no_init -threads $::env(NUM_CORES) $::extractor >@ stdout 2>@ stderr
    foreach corner $::env(CORNERS) {
        read_spef -corner $corner $spef
    }
}

proc report_figures {stage} {
    set misses 0
    foreach corner $::env(CORNERS) {
        set setup_ends [llength [find_timing_paths -path_delay max -scenes $corner -group_path_count 1000000 -slack_max 0]]
        set hold_ends [llength [find_timing_paths -path_delay min -scenes $corner -group_path_count 1000000 -slack_max 0]]
        set report $::env(REPORTS_DIR)/5_4_route_repair_${::round}${stage}_$corner.rpt
        report_check_types -max_slew -max_capacitance -max_fanout -violators -scenes $corner > $report
        set counts {slew 0 capacitance 0 fanout 0}
        set check ""
        set file [open $report]
        foreach line [split [read $file] \n] {
            regexp {^max (slew|capacitance|fanout)$} $line -> check
            if {[string match *VIOLATED* $line]} {
                dict incr counts $check
            }
        }
        close $file
        utl::info FLW 821 [format "%s, %s: setup %.1f ps at %d endpoints, hold %.1f ps at %d, slew %d, capacitance %d, fanout %d" \
            $stage $corner [sta::worst_slack -scene $corner -max] $setup_ends \
            [sta::worst_slack -scene $corner -min] $hold_ends {*}[dict values $counts]]
        incr misses [tcl::mathop::+ {*}[dict values $counts]]
    }
    return $misses
}

extract_corners $input.odb $::env(RESULTS_DIR)/$input.spef
set ::design_misses [report_figures before]

# SNAPSHOT
remove_fillers
set block [ord::get_db_block]
set cells_before [llength [$block getInsts]]
set masters [dict create]
foreach inst [$block getInsts] {
    dict set masters [$inst getName] [[$inst getMaster] getName]
}

proc net_pins {net} {
    set pins [lmap iterm [$net getITerms] { string cat [[$iterm getInst] getName] / [[$iterm getMTerm] getName] }]
    lsort [concat $pins [lmap bterm [$net getBTerms] { $bterm getName }]]
}

set connections [dict create]
foreach net [$block getNets] {
    if {![$net isSpecial]} {
        dict set connections [$net getName] [net_pins $net]
    }
}

# REPAIR
# Every net keeps its extracted parasitics until the repair changes it. The global routes read back from the routed
# database do not reach every pin (RSZ-0074), so the design repair buffers on Steiner trees and estimates changed nets
# from placement. The timing repair switches to the incremental global routes by itself on a routed design.
global_route -start_incremental
est::set_parasitics_src placement

# The design repair runs only where the extracted parasitics break a limit. Its 20% slew and capacitance margins were
# set for the step from global-route estimates to extraction; on R10 they made it add 36 buffers on nets that broke no
# limit once extracted.
if {$::design_misses > 0} {
    repair_design_helper
} else {
    utl::info FLW 828 "No slew, capacitance or fanout miss with extracted parasitics: design repair skipped."
}

# Paths are timed on extracted parasitics here, so the hold margin only has to cover the nets that are routed again,
# as after global route. With 5 ps here release 1.2 read +4.4 ps at FF in sign-off, so the stage works to 10 ps for
# the +8 ps aim. (On R09, before the tree's SRAM feeds and the scan order, 10 ps took 1250 endpoints into the repair
# and added 1231 buffers.) Setup keeps the flow's margin for the nets that are routed again. (In R10 sign-off's
# setup at SS stood 11.1 ps under this stage's figure, +2.4 against +13.5 ps; the cause was the flow's SDC, which left
# the SRAM clock pins without setup uncertainty, and is mended there.)
# With the clock tree frozen (the ECO), every register is a frozen clock sink, and the repair cannot put a hold buffer
# ahead of one: in R12's ECO, hold at FF stood at +3.3 ps, under the 5 ps margin but met, and the repair stopped on
# RSZ-3009 (insert_buffer found no load to buffer ahead of a register's scan input). There the margin is 0, so that
# only a real miss is repaired; a real miss at a register's input would still stop the stage.
set frozen_clock [expr {[info exists ::env(ROUTE_FROZEN_CLOCK)] && $::env(ROUTE_FROZEN_CLOCK)}]
set ::env(HOLD_SLACK_MARGIN) [expr {$frozen_clock ? 0 : 10}]
repair_timing_helper

# LEGALIZATION
# Only new and resized cells may move. Every other cell is locked while the placer runs and gets its status back after.
set changed {}
set statuses [dict create]
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $masters $name] || [dict get $masters $name] ne [[$inst getMaster] getName]} {
        lappend changed $inst
    } else {
        dict set statuses $inst [$inst getPlacementStatus]
        $inst setPlacementStatus LOCKED
    }
}
set_placement_padding -global -left $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT) -right $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT)
detailed_placement
dict for {inst status} $statuses {
    $inst setPlacementStatus $status
}
utl::info FLW 822 "[llength $changed] cells new or resized, [expr {[llength [$block getInsts]] - $cells_before}] added."

# STALE WIRES
# A net whose pins changed, or whose cells were resized or moved, loses its wire and is routed again from its guide.
set stale [dict create]
foreach inst $changed {
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && ![$net isSpecial]} {
            dict set stale $net 1
        }
    }
}
foreach net [$block getNets] {
    if {[$net isSpecial]} continue
    set name [$net getName]
    if {![dict exists $connections $name] || [dict get $connections $name] ne [net_pins $net]} {
        dict set stale $net 1
    }
}

utl::info FLW 823 "[destroy_wires [dict keys $stale]] of [dict size $stale] changed nets unrouted."
global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/congestion_route_repair.rpt

# DETAILED ROUTE
# With no net changed, the routed database stands as it is and the router does not run. Otherwise the router runs in
# sessions of its own (route_retry.tcl), which put the fill back and write 5_route.odb; the design in this session
# stays unrouted and is only timed again, with the extraction of the written database.
if {[dict size $stale] > 0} {
    set arguments {}
    append_env_var arguments dbProcessNode -db_process_node 1
    append_env_var arguments OR_SEED -or_seed 1
    append_env_var arguments OR_K -or_k 1
    append_env_var arguments VIA_IN_PIN_MIN_LAYER -via_in_pin_bottom_layer 1
    append_env_var arguments VIA_IN_PIN_MAX_LAYER -via_in_pin_top_layer 1
    append_env_var arguments DISABLE_VIA_GEN -disable_via_gen 0
    append_env_var arguments REPAIR_PDN_VIA_LAYER -repair_pdn_vias 1
    append_env_var arguments DETAILED_ROUTE_END_ITERATION -droute_end_iter 1
    lappend arguments -output_drc $::env(REPORTS_DIR)/5_4_route_repair_drc.rpt -verbose 1

    # The ECO runs this stage with its clock tree frozen (ROUTE_FROZEN_CLOCK = 1).
    detailed_route_with_retry $arguments $frozen_clock $::env(RESULTS_DIR)/5_4_route_repair_input.odb \
        $::env(RESULTS_DIR)/5_route.odb
} else {
    utl::info FLW 830 "No net changed: detailed route skipped."
    if {![design_is_routed]} {
        utl::error FLW 826 "Design has unrouted nets."
    }
    finish_routed_design $::env(RESULTS_DIR)/5_route.odb
}

extract_corners 5_route.odb $::env(RESULTS_DIR)/5_route.spef
report_figures after
