# CLOCK LEAF SPLIT ON THE ROUTED DATABASE
# A few register leaves hold two groups of registers on either side of a macro or a wide gap, and the long leaf wire
# between them puts their clock-pin slew over the specification's 60 ps at TT, which only extracted parasitics show.
# Each clock net whose slew at TT is over 55 ps is split at the widest gap between its sinks, and the group further
# from the driver gets a copy of the driver on the same inputs. This runs after detailed routing and before the fill,
# so that only the touched nets are routed again.
set slew_script $::env(WIMBLE_CLOCK_SLEW_TCL)
set slew_threshold 55
set slew_openroad [list openroad -exit -no_init -no_splash -threads $::env(NUM_CORES)]

set ::env(CLOCK_SLEW_ODB) $::env(RESULTS_DIR)/5_2_route.odb
set ::env(CLOCK_SLEW_SDC) $::env(RESULTS_DIR)/5_1_grt.sdc
set ::env(CLOCK_SLEW_THRESHOLD) $slew_threshold
set ::env(CLOCK_SLEW_NETS) $::env(RESULTS_DIR)/clock_slew_nets.txt
exec {*}$slew_openroad -log $::env(LOG_DIR)/5_3_clock_slew_before.log $slew_script >@stdout 2>@stderr

set channel [open $::env(CLOCK_SLEW_NETS)]
set slow_nets [lsearch -all -inline -not [split [read $channel] \n] {}]
close $channel
utl::info FLW 821 "[llength $slow_nets] clock nets over $slew_threshold ps at TT: $slow_nets"

if {[llength $slow_nets]} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set unchanged {}
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED"} {
      lappend unchanged $inst
    }
  }

  log_cmd global_route -start_incremental

  # SPLIT
  set touched {}
  set index 0
  foreach net_name $slow_nets {
    set net [$block findNet $net_name]
    set output [$net getFirstOutput]
    if {$output eq "NULL"} {
      utl::warn FLW 824 "$net_name has no cell driver and is left as it is."
      continue
    }
    set driver [$output getInst]
    set sinks {}
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      lassign [$iterm getAvgXY] found x y
      lappend sinks [list $iterm $x $y]
    }
    if {[llength $sinks] < 2} {
      utl::warn FLW 825 "$net_name has a single sink and is left as it is."
      continue
    }
    set xs [lmap sink $sinks {lindex $sink 1}]
    set ys [lmap sink $sinks {lindex $sink 2}]
    set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
    set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
    set axis [expr {$width >= $height ? 1 : 2}]
    set sorted [lsort -integer -index $axis $sinks]
    set cut 1
    set widest -1
    for {set position 1} {$position < [llength $sorted]} {incr position} {
      set gap [expr {[lindex $sorted $position $axis] - [lindex $sorted [expr {$position - 1}] $axis]}]
      if {$gap > $widest} {
        set widest $gap
        set cut $position
      }
    }

    # The group whose middle lies further from the driver moves to the copy.
    lassign [$driver getLocation] driver_x driver_y
    set groups [list [lrange $sorted 0 [expr {$cut - 1}]] [lrange $sorted $cut end]]
    set distances {}
    set middles {}
    foreach group $groups {
      set middle_x [expr {[tcl::mathop::+ {*}[lmap sink $group {lindex $sink 1}]] / [llength $group]}]
      set middle_y [expr {[tcl::mathop::+ {*}[lmap sink $group {lindex $sink 2}]] / [llength $group]}]
      lappend middles [list $middle_x $middle_y]
      lappend distances [expr {abs($middle_x - $driver_x) + abs($middle_y - $driver_y)}]
    }
    set far [expr {[lindex $distances 1] > [lindex $distances 0] ? 1 : 0}]
    lassign [lindex $middles $far] middle_x middle_y

    # The copy takes every input of the driver, so that a clock gate keeps its enable and test enable.
    set copy [odb::dbInst_create $block [$driver getMaster] clkbuf_split_$index]
    set split_net [odb::dbNet_create $block clknet_split_$index]
    $split_net setSigType CLOCK
    foreach iterm [$driver getITerms] {
      if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
        [$copy findITerm [[$iterm getMTerm] getName]] connect [$iterm getNet]
        lappend touched [$iterm getNet]
      }
    }
    [$copy findITerm [[$output getMTerm] getName]] connect $split_net
    $copy setLocation [expr {round($middle_x)}] [expr {round($middle_y)}]
    $copy setPlacementStatus PLACED
    foreach sink [lindex $groups $far] {
      [lindex $sink 0] disconnect
      [lindex $sink 0] connect $split_net
    }
    utl::info FLW 822 "[$driver getName]: [llength [lindex $groups $far]] of [llength $sinks] sinks moved to [$copy getName] at\
      [format %.1f [expr {$middle_x / double($dbu)}]] [format %.1f [expr {$middle_y / double($dbu)}]] um,\
      gap [format %.1f [expr {$widest / double($dbu)}]] um"
    lappend touched $net $split_net
    incr index
  }

  # LEGALIZE THE COPIES
  # Every other cell is locked, so that no routed cell moves.
  foreach inst $unchanged {
    $inst setPlacementStatus LOCKED
  }
  log_cmd detailed_placement
  foreach inst $unchanged {
    $inst setPlacementStatus PLACED
  }
  check_placement -verbose

  # ROUTE THE TOUCHED NETS
  foreach net [lsort -unique $touched] {
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
  global_connect
  log_cmd global_route -end_incremental
  log_cmd detailed_route -output_drc $::env(REPORTS_DIR)/5_3_clock_split_drc.rpt \
    -droute_end_iter $::env(DETAILED_ROUTE_END_ITERATION) -verbose 1
  if {![design_is_routed]} {
    utl::error FLW 823 "Nets are left unrouted after the clock leaf split."
  }

  # SLEW AFTER THE SPLIT
  set split_odb $::env(RESULTS_DIR)/5_3_clock_split.odb
  write_db $split_odb
  set ::env(CLOCK_SLEW_ODB) $split_odb
  set ::env(CLOCK_SLEW_NETS) $::env(RESULTS_DIR)/clock_slew_nets_after.txt
  exec {*}$slew_openroad -log $::env(LOG_DIR)/5_3_clock_slew_after.log $slew_script >@stdout 2>@stderr
}
