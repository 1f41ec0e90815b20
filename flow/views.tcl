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

# ABSTRACT
if { [info exists ::env(LEF_FILE)] && $::env(LEF_FILE) ne "" } {
  write_abstract_lef -bloat_occupied_layers $::env(LEF_FILE)
}
