# CLOCK PIN SLEW AT TT
# The specification's clock-pin slew limit is judged at the typical corner, which the flow does not load, so the
# routed database is read here in a session of its own with the typical libraries and extracted parasitics.
foreach library [lsort -unique [concat $::env(TC_NLDM_LIB_FILES) $::env(ADDITIONAL_LIBS)]] {
  read_liberty $library
}
read_db $::env(CLOCK_SLEW_ODB)
read_sdc $::env(CLOCK_SLEW_SDC)
set_propagated_clock [all_clocks]

# The timer sees extracted parasitics only through SPEF.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::env(CLOCK_SLEW_NETS).spef
read_spef $::env(CLOCK_SLEW_NETS).spef

# SLEW BY CLOCK NET
# The sinks are the register and macro clock pins and the clock inputs of the clock gates.
set sinks [all_registers -clock_pins]
foreach pin [get_pins -of_objects [get_cells -hierarchical -filter "ref_name =~ ICG*"]] {
  if {[get_property $pin lib_pin_name] eq "CLK"} {
    lappend sinks $pin
  }
}

set threshold $::env(CLOCK_SLEW_THRESHOLD)
set pins {}
set worst [dict create]
foreach pin $sinks {
  set slew [get_property $pin slew_max]
  set net [[sta::sta_to_db_pin $pin] getNet]
  lappend pins [list $slew [get_full_name $pin] [$net getName]]
  if {![dict exists $worst [$net getName]] || [dict get $worst [$net getName]] < $slew} {
    dict set worst [$net getName] $slew
  }
}
set over [dict keys [dict filter $worst script {name slew} {expr {$slew > $threshold}}]]

set pins [lsort -real -decreasing -index 0 $pins]
puts "Worst clock pin slews at TT (ps), threshold $threshold:"
foreach row [lrange $pins 0 9] {
  puts [format "  %6.1f  %s  (%s)" {*}$row]
}
puts "Clock nets over the threshold: [llength $over]"

set channel [open $::env(CLOCK_SLEW_NETS) w]
puts $channel [join $over \n]
close $channel
