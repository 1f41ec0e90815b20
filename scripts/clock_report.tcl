set insertion_limit_ps 350
set skew_limit_ps 80
set corners {slow fast}
set clock_names [expr { [info exists ::env(CLOCK_REPORT_CLOCKS)] ? $::env(CLOCK_REPORT_CLOCKS) : "clk" }]

foreach name {ODB_FILE SDC_FILE SLOW_LIB_FILES FAST_LIB_FILES} {
  if { ![info exists ::env($name)] || $::env($name) == "" } {
    puts "CLOCK REPORT CANNOT RUN: $name is not set"
    exit 2
  }
}

# ONE CORNER
# Each corner is measured in a session of its own, because a session with
# several corners loaded mixes their latencies on generated clocks.
if { [info exists ::env(CLOCK_REPORT_CORNER)] } {
  set corner $::env(CLOCK_REPORT_CORNER)
  set corner_upper [string toupper $corner]
  set libraries $::env(${corner_upper}_LIB_FILES)
  if { [info exists ::env(ADDITIONAL_LIBS)] } {
    lappend libraries {*}$::env(ADDITIONAL_LIBS)
  }
  foreach library [lsort -unique $libraries] {
    read_liberty $library
  }
  read_db $::env(ODB_FILE)
  read_sdc $::env(SDC_FILE)

  # Insertion delay is a property of the tree alone, so OCV derates are taken
  # out and the latencies are nominal for the corner.
  unset_timing_derate
  set_propagated_clock [all_clocks]

  set spef_name "${corner_upper}_SPEF_FILE"
  if { [info exists ::env($spef_name)] && $::env($spef_name) != "" } {
    read_spef $::env($spef_name)
    set parasitics "extracted"
  } elseif { [info exists ::env(SET_RC_TCL)] } {
    source $::env(SET_RC_TCL)
    estimate_parasitics -placement
    set parasitics "placement estimate"
  } else {
    puts "CLOCK REPORT CANNOT RUN: neither $spef_name nor SET_RC_TCL is set"
    exit 2
  }

  foreach clock_name $clock_names {
    set sinks [all_registers -clock [get_clocks $clock_name] -clock_pins]
    if { [llength $sinks] == 0 } {
      puts "CLOCK REPORT CANNOT RUN: clock $clock_name has no sinks"
      exit 2
    }
    # Early arrivals give the minimum and late ones the maximum and mean, as
    # report_clock_latency counts them.
    set late {}
    set early {}
    foreach pin $sinks {
      set name [get_full_name $pin]
      lappend late [list [get_property $pin arrival_max_rise] $name]
      lappend early [list [get_property $pin arrival_min_rise] $name]
    }
    set values [lmap item $late { lindex $item 0 }]
    set mean [expr { [tcl::mathop::+ {*}$values] / [llength $values] }]
    lassign [lindex [lsort -real -index 0 $early] 0] minimum early_pin
    lassign [lindex [lsort -real -index 0 $late] end] maximum late_pin
    puts [format "LATENCY %s %s %d %.1f %.1f %.1f %s %s {%s}" $corner $clock_name [llength $values] \
      $mean $minimum $maximum $early_pin $late_pin $parasitics]
  }
  exit 0
}

# TABLE OVER CORNERS
set threads [expr { [info exists ::env(NUM_CORES)] ? $::env(NUM_CORES) : 4 }]
set failed 0
set rows {}
foreach corner $corners {
  set ::env(CLOCK_REPORT_CORNER) $corner
  if { [catch { exec openroad -exit -no_init -no_splash -threads $threads [info script] 2>@1 } output] } {
    puts $output
    puts "CLOCK REPORT CANNOT RUN: the $corner session failed"
    exit 2
  }
  foreach line [split $output "\n"] {
    if { [string match "LATENCY *" $line] } {
      lappend rows [lrange $line 1 end]
    } elseif { [string match "*CANNOT RUN*" $line] || [string match "*ERROR*" $line] } {
      puts $line
      set failed 2
    }
  }
}
unset ::env(CLOCK_REPORT_CORNER)
if { [llength $rows] != [llength $corners] * [llength $clock_names] } {
  puts "CLOCK REPORT CANNOT RUN: expected [expr { [llength $corners] * [llength $clock_names] }] measurements, got [llength $rows]"
  exit 2
}

puts [format "%-6s %-9s %6s %8s %8s %8s %8s  %s" corner clock sinks mean min max skew result]
foreach row $rows {
  lassign $row corner clock_name count mean minimum maximum early_pin late_pin parasitics
  set skew [expr { $maximum - $minimum }]
  set misses {}
  if { $maximum > $insertion_limit_ps } {
    lappend misses "insertion over $insertion_limit_ps ps"
  }
  if { $skew > $skew_limit_ps } {
    lappend misses "skew over $skew_limit_ps ps"
  }
  set verdict "pass"
  if { [llength $misses] } {
    set verdict "FAIL [join $misses {, }]"
    set failed [expr { max($failed, 1) }]
  }
  puts [format "%-6s %-9s %6d %8.1f %8.1f %8.1f %8.1f  %s" $corner $clock_name $count $mean $minimum $maximum $skew $verdict]
  puts "       earliest $early_pin, latest $late_pin ($parasitics)"
}
puts "latencies in ps from the clock port to register and macro clock pins, limits $insertion_limit_ps ps (maximum) and $skew_limit_ps ps (skew)"
if { $failed } {
  puts "CLOCK REPORT FAIL"
} else {
  puts "CLOCK REPORT PASS"
}
exit $failed
