set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]

# Chain numbers of each clock
set chain_plan {clk {0 1 2 3 4 5 6 7} apb_pclk {8}}

# CLOCK TRACE
# Follows a clock net back through buffers, inverters and clock gates to its
# input port. The result is the port name, with a leading ! when the flops
# see the inverted clock.
array unset ::scan_clock_source
proc clock_source { net } {
  set visited {}
  set inversions 0
  set source ""
  while { 1 } {
    if { $net == "NULL" } {
      set source "unconnected"
      set total $inversions
      break
    }
    set id [$net getId]
    if { [info exists ::scan_clock_source($id)] } {
      lassign $::scan_clock_source($id) source beyond
      set total [expr { $inversions + $beyond }]
      break
    }
    lappend visited $id $inversions

    foreach bterm [$net getBTerms] {
      if { [$bterm getIoType] == "INPUT" } {
        set source [$bterm getName]
      }
    }
    if { $source != "" } {
      set total $inversions
      break
    }

    set driver ""
    foreach iterm [$net getITerms] {
      if { [$iterm isOutputSignal] } {
        set driver $iterm
      }
    }
    if { $driver == "" } {
      set source "undriven net [$net getName]"
      set total $inversions
      break
    }
    set inst [$driver getInst]
    set master_name [[$inst getMaster] getName]
    if { [string match ICG* $master_name] } {
      set net [[$inst findITerm CLK] getNet]
      continue
    }
    set inputs {}
    foreach iterm [$inst getITerms] {
      if { [$iterm isInputSignal] } {
        lappend inputs $iterm
      }
    }
    if { [llength $inputs] != 1 } {
      set source "$master_name [$inst getName]"
      set total $inversions
      break
    }
    if { [regexp {^(INV|CKINV)} $master_name] } {
      incr inversions
    }
    set net [[lindex $inputs 0] getNet]
  }

  foreach {id count} $visited {
    set ::scan_clock_source($id) [list $source [expr { $total - $count }]]
  }
  if { $total % 2 } {
    return "!$source"
  }
  return $source
}

# SCAN FLOPS BY CLOCK
set domains [dict create]
set unplaced 0
foreach inst [$block getInsts] {
  if { ![string match SDFH* [[$inst getMaster] getName]] } {
    continue
  }
  if { ![$inst isPlaced] } {
    incr unplaced
    continue
  }
  set source [clock_source [[$inst findITerm CLK] getNet]]
  lassign [$inst getLocation] x y
  dict lappend domains $source [list $inst [expr { double($x) / $dbu }] [expr { double($y) / $dbu }]]
}
if { $unplaced > 0 } {
  utl::error FLW 911 "$unplaced scan flops are not placed; stitching needs a placement"
}
foreach source [dict keys $domains] {
  if { ![dict exists $chain_plan $source] } {
    set sample [[lindex [dict get $domains $source] 0 0] getName]
    utl::error FLW 912 "[llength [dict get $domains $source]] scan flops on clock '$source' (for example $sample) belong to no chain"
  }
}

# ORDERING
# Each chain walks up one half of its stripe and down the other, in bands
# whose height balances the horizontal and vertical wire.
proc split_even { items count } {
  set total [llength $items]
  set slices {}
  set start 0
  for { set i 1 } { $i <= $count } { incr i } {
    set end [expr { $i * $total / $count }]
    lappend slices [lrange $items $start [expr { $end - 1 }]]
    set start $end
  }
  return $slices
}

proc serpentine { flops upward } {
  if { [llength $flops] == 0 } {
    return {}
  }
  set xs [lmap flop $flops { lindex $flop 1 }]
  set ys [lmap flop $flops { lindex $flop 2 }]
  set width [expr { max(1.0, [tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]) }]
  set height [expr { max(1.0, [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]) }]
  set band [expr { max(0.54, sqrt(3.0 * $width * $height / [llength $flops])) }]

  set rows [dict create]
  foreach flop $flops {
    dict lappend rows [expr { int(floor([lindex $flop 2] / $band)) }] $flop
  }
  set order [lsort -integer [dict keys $rows]]
  if { !$upward } {
    set order [lreverse $order]
  }
  set walk {}
  set rightward 1
  foreach row $order {
    set sorted [lsort -real -index 1 [dict get $rows $row]]
    if { !$rightward } {
      set sorted [lreverse $sorted]
    }
    lappend walk {*}$sorted
    set rightward [expr { !$rightward }]
  }
  return $walk
}

proc u_walk { flops from_top } {
  set halves [split_even [lsort -real -index 1 $flops] 2]
  return [concat [serpentine [lindex $halves 0] [expr { !$from_top }]] \
                 [serpentine [lindex $halves 1] $from_top]]
}

proc port_location { block name } {
  set bterm [$block findBTerm $name]
  if { $bterm == "NULL" } {
    utl::error FLW 913 "port $name not found"
  }
  lassign [$bterm getFirstPinLocation] placed x y
  if { !$placed } {
    return {}
  }
  return [list $x $y]
}

# Stripes are matched to chains in the order of their scan_in pins along x,
# or by chain number while the pins are unplaced.
set core_middle_y [expr { ([$core yMin] + [$core yMax]) / 2 }]
set chains [dict create]
foreach source [dict keys $domains] {
  set numbers [dict get $chain_plan $source]
  set stripes [split_even [lsort -real -index 1 [dict get $domains $source]] [llength $numbers]]

  set keyed {}
  foreach number $numbers {
    set location [port_location $block "scan_in\[$number\]"]
    lappend keyed [list $number [expr { [llength $location] ? [lindex $location 0] : $number }]]
  }
  set by_pin [lmap item [lsort -real -index 1 $keyed] { lindex $item 0 }]

  foreach number $by_pin stripe $stripes {
    set entry [port_location $block "scan_in\[$number\]"]
    set exit [port_location $block "scan_out\[$number\]"]
    set from_top [expr { [llength $entry] && [lindex $entry 1] > $core_middle_y }]
    set walk [u_walk $stripe $from_top]
    if { [llength $entry] && [llength $exit] && [lindex $entry 0] > [lindex $exit 0] } {
      set walk [lreverse $walk]
    }
    dict set chains $number [list $source $walk]
  }
}

foreach {source numbers} $chain_plan {
  foreach number $numbers {
    if { ![dict exists $chains $number] } {
      utl::error FLW 916 "chain $number on clock $source has no flops"
    }
  }
}

# SYNCHRONIZER ENDS
# A chain must not end on a synchronizer stage, because scan_out would then
# load the stage output that has to feed only the next stage.
proc is_sync_stage { name } {
  return [regexp {(^|[./])stage(\[|\$|_reg|$)} [string map {\\ {}} $name]]
}

set moved 0
foreach number [dict keys $chains] {
  lassign [dict get $chains $number] source walk
  set last [expr { [llength $walk] - 1 }]
  if { ![is_sync_stage [[lindex $walk $last 0] getName]] } {
    continue
  }
  for { set i $last } { $i >= 0 } { incr i -1 } {
    if { ![is_sync_stage [[lindex $walk $i 0] getName]] } {
      break
    }
  }
  if { $i < 0 } {
    utl::error FLW 914 "chain $number holds only synchronizer stages"
  }
  set flop [lindex $walk $i]
  set walk [linsert [lreplace $walk $i $i] end $flop]
  dict set chains $number [list $source $walk]
  incr moved
}

# STITCH
proc output_net { block inst } {
  set pin [$inst findITerm QN]
  set net [$pin getNet]
  if { $net == "NULL" } {
    set net [odb::dbNet_create $block "[$inst getName]_qn"]
    $pin connect $net
  }
  return $net
}

proc remove_unused_driver { inst } {
  if { ![regexp {^(TIE|BUF)} [[$inst getMaster] getName]] } {
    return
  }
  set inputs {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if { $net == "NULL" } {
      continue
    }
    if { [$iterm isOutputSignal] } {
      if { [llength [$net getITerms]] > 1 || [llength [$net getBTerms]] > 0 } {
        return
      }
    } elseif { [$iterm isInputSignal] } {
      lappend inputs $net
    }
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if { $net != "NULL" && [$iterm isOutputSignal] } {
      $iterm disconnect
      odb::dbNet_destroy $net
    }
  }
  odb::dbInst_destroy $inst
  foreach net $inputs {
    foreach iterm [$net getITerms] {
      if { [$iterm isOutputSignal] } {
        remove_unused_driver [$iterm getInst]
      }
    }
  }
}

set chain_file [expr { [info exists ::env(SCAN_CHAINS_JSON)] ? $::env(SCAN_CHAINS_JSON) : "$::env(RESULTS_DIR)/scan_chains.json" }]
set json [open $chain_file w]
puts $json "\{\n  \"chains\": \["
set first_chain 1

foreach number [lsort -integer [dict keys $chains]] {
  lassign [dict get $chains $number] source walk

  # Scan input, past an input buffer if the port has one
  # The RTL leaves scan_in unread, so the flow's port buffering gave it none, and sign-off wants a buffer at every
  # port. In R10 the hold repair had buffered eight of the nine, and scan_in[5] failed that check.
  set net [[$block findBTerm "scan_in\[$number\]"] getNet]
  set loads [$net getITerms]
  if { [llength $loads] == 1 && [string match BUF* [[[[lindex $loads 0] getInst] getMaster] getName]] } {
    set buffer [[lindex $loads 0] getInst]
    foreach iterm [$buffer getITerms] {
      if { [$iterm isOutputSignal] } {
        set net [$iterm getNet]
      }
    }
  } else {
    set buffer [odb::dbInst_create $block [$db findMaster BUFx2_ASAP7_75t_R] "scan_in_buffer_$number"]
    set buffered [odb::dbNet_create $block "scan_in_buffered_$number"]
    [$buffer findITerm A] connect $net
    [$buffer findITerm Y] connect $buffered
    $buffer setLocation {*}[[lindex $walk 0 0] getLocation]
    $buffer setPlacementStatus PLACED
    set net $buffered
  }

  set wire 0.0
  set previous {}
  foreach flop $walk {
    lassign $flop inst x y
    set scan_pin [$inst findITerm SI]
    $scan_pin disconnect
    $scan_pin connect $net
    set net [output_net $block $inst]
    if { [llength $previous] } {
      set wire [expr { $wire + abs($x - [lindex $previous 1]) + abs($y - [lindex $previous 2]) }]
    }
    set previous $flop
  }

  # Scan output through a buffer, replacing the RTL's tie
  set last [lindex $walk end 0]
  set out_net [[$block findBTerm "scan_out\[$number\]"] getNet]
  set port_buffer ""
  foreach iterm [$out_net getITerms] {
    if { ![$iterm isOutputSignal] } {
      continue
    }
    set driver [$iterm getInst]
    set driver_master [[$driver getMaster] getName]
    if { [string match BUF* $driver_master] && $port_buffer == "" } {
      set port_buffer $driver
    } elseif { [string match TIE* $driver_master] } {
      $iterm disconnect
      remove_unused_driver $driver
    } else {
      utl::error FLW 915 "scan_out\[$number\] is driven by $driver_master [$driver getName]"
    }
  }
  if { $port_buffer != "" } {
    set buffer_input [$port_buffer findITerm A]
    set old_net [$buffer_input getNet]
    $buffer_input disconnect
    if { $old_net != "NULL" } {
      foreach iterm [$old_net getITerms] {
        if { [$iterm isOutputSignal] } {
          remove_unused_driver [$iterm getInst]
        }
      }
    }
    $buffer_input connect $net
  } else {
    regexp {_ASAP7_75t_(\w+)$} [[$last getMaster] getName] -> vt
    set buffer [odb::dbInst_create $block [$db findMaster "BUFx2_ASAP7_75t_$vt"] "scan_out_buffer_$number"]
    [$buffer findITerm A] connect $net
    [$buffer findITerm Y] connect $out_net
    $buffer setLocation {*}[$last getLocation]
    $buffer setPlacementStatus PLACED
  }

  # Chain file
  set length [llength $walk]
  set names [lmap flop $walk { string map {\\ {} \" \\\"} [[lindex $flop 0] getName] }]
  if { !$first_chain } {
    puts $json "    ,"
  }
  set first_chain 0
  puts $json "    \{\"chain\": $number, \"clock\": \"$source\", \"scan_in\": \"scan_in\[$number\]\", \"scan_out\": \"scan_out\[$number\]\","
  puts $json "     \"length\": $length, \"inverting\": [expr { $length % 2 }],"
  puts $json "     \"flops\": \[\n      \"[join $names "\",\n      \""]\"\n     \]\}"

  puts [format "scan chain %d: clock %-8s %6d flops, %8.1f um of flop-to-flop distance, ends on %s" \
    $number $source $length $wire [[lindex $walk end 0] getName]]
}
puts $json "  \]\n\}"
close $json
puts "scan stitch: [dict size $chains] chains, $moved chain ends moved off synchronizer stages, written to $chain_file"
