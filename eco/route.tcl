source [file join [file dirname [info script]] common.tcl]
freeze_clock_tree

# FILL
# Fill comes out before routing and goes back after it, as in the flow, because a decap or filler next to a cell can
# leave one of its pins without access (DRT-1231) when the router works out access again.
remove_fillers

# DETAILED ROUTE
# Nets that have wires keep them unless a violation lies on them, so the router works on the nets that the ECO
# unrouted and their neighbours. The router runs in sessions of its own (flow/route_retry.tcl), which hold every clock
# net's wire as fixed shapes, check the frozen tree against this session's fingerprint (route_check.tcl), put the
# fill back and write the routed database. A pin that loses its access (DRT-1231) is handled by the flow's retry,
# which stops on a clock pin, since the tree is frozen.
set print_file $::env(RESULTS_DIR)/eco_2_route_clock_print.tcl
set file [open $print_file w]
puts $file [list set ::clock_print $::clock_print]
close $file
set ::env(ECO_CLOCK_PRINT) $print_file

source [file join [file dirname [file normalize [info script]]] .. flow route_retry.tcl]
set arguments [list -output_drc $::env(REPORTS_DIR)/$::env(ECO_STEM)_drc.rpt -droute_end_iter 64 -verbose 1]
detailed_route_with_retry $arguments 1 $::env(RESULTS_DIR)/$::env(ECO_STEM)_input.odb \
    $::env(RESULTS_DIR)/$::env(ECO_OUTPUT) [file join [file dirname [file normalize [info script]]] route_check.tcl]
