# LIBRARIES
# Each corner's timing model is written in a session of its own, with only that corner's libraries loaded. With both
# corners loaded, the fast model took the slow clock-to-output delays, which hides hold misses at the top.
set corner $::env(VIEWS_CORNER)
foreach library $::env([string toupper $corner]_LIB_FILES) {
  read_liberty $library
}

# DESIGN
read_db $::env(ODB_FILE)
read_sdc $::env(SDC_FILE)
read_spef $::env(SPEF_FILE)

# CLOCKS
# The model keeps the insertion delay of the tree but no source latency, which the top sets for itself.
set_clock_latency -source 0 [all_clocks]
set_propagated_clock [all_clocks]

# TIMING MODEL
write_timing_model -library_name $::env(DESIGN_NAME)_$corner $::env(LIBERTY_FILE)

# DERATE OFFSETS
# write_timing_model sets the SDC's derates aside, so the model's input checks leave out the block's on-chip
# variation. The worst slack of each input port bit is read with the derates and without them, and
# scripts/model_derates.py adds the difference to the port's setup and hold checks in the model.
set clock_ports {}
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] {
    lappend clock_ports [get_full_name $source]
  }
}
set inputs {}
foreach object [all_inputs] {
  set port [get_full_name $object]
  set sig_type [[[ord::get_db_block] findBTerm $port] getSigType]
  if {$port ni $clock_ports && $sig_type ne "POWER" && $sig_type ne "GROUND"} {
    lappend inputs $object
  }
}

# The SDC's input delays refer to a clock pin inside the block, and the derate on that pin's latency is no part of
# the model's checks, which start at the port. Each slack is therefore counted from the port's own arrival.
proc worst_slack {port min_max} {
  set worst ""
  set sign [expr {$min_max eq "max" ? 1 : -1}]
  foreach path [find_timing_paths -from $port -path_delay $min_max -group_path_count 1] {
    set slack [get_property $path slack]
    if {$slack eq "" || abs($slack) > 1e20} continue
    set start [lindex [get_property $path points] 0]
    if {[get_full_name [get_property $start pin]] ne [get_full_name $port]} {
      error "a path from [get_full_name $port] starts at [get_full_name [get_property $start pin]]"
    }
    set slack [expr {$slack + $sign * [get_property $start arrival]}]
    if {$worst eq "" || $slack < $worst} {
      set worst $slack
    }
  }
  return $worst
}

foreach object $inputs {
  set derated($object) [list [worst_slack $object max] [worst_slack $object min]]
}
unset_timing_derate

set table [open $::env(OFFSETS_FILE) w]
set largest 0
foreach object $inputs {
  set line [get_full_name $object]
  foreach with $derated($object) min_max {max min} {
    set without [worst_slack $object $min_max]
    if {($with eq "") != ($without eq "")} {
      error "[get_full_name $object] is timed $min_max in only one of the two analyses"
    }
    if {$with eq ""} {
      append line " none"
      continue
    }
    set offset [expr {$without - $with}]
    set largest [expr {max($largest, abs($offset))}]
    append line [format " %.3f" $offset]
  }
  puts $table $line
}
close $table

# A model SDC without derates, or an unset that did not take, would leave every offset at zero.
if {$largest == 0} {
  error "removing the derates changed no input slack"
}
puts "views: derate offsets of [llength $inputs] input port bits written, largest [format %.2f $largest] ps"

# ABSTRACT
if { [info exists ::env(LEF_FILE)] && $::env(LEF_FILE) ne "" } {
  write_abstract_lef -bloat_occupied_layers $::env(LEF_FILE)
}
