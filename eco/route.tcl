source [file join [file dirname [info script]] common.tcl]
freeze_clock_tree

# FILL
# Fill comes out before routing and goes back after it, as in the flow, because a decap or filler next to a cell can
# leave one of its pins without access (DRT-1231) when the router works out access again.
remove_fillers

# DETAILED ROUTE
# Nets that have wires keep them unless a violation lies on them, so the router works on the nets that the ECO
# unrouted and their neighbours. A pin that loses its access (DRT-1231) is handled by the flow's retry, which stops
# on a clock pin, since the tree is frozen.
source [file join [file dirname [file normalize [info script]]] .. flow route_retry.tcl]
set arguments [list -output_drc $::env(REPORTS_DIR)/$::env(ECO_STEM)_drc.rpt -droute_end_iter 64 -verbose 1]
detailed_route_with_retry $arguments 1
check_clock_tree "detailed route"
if {[drt::detailed_route_num_drvs] > 0} {
    utl::error FLW 922 "Detailed route left [drt::detailed_route_num_drvs] violations."
}
if {![design_is_routed]} {
    utl::error FLW 920 "Nets are left unrouted."
}

filler_placement $::env(FILL_CELLS)
global_connect
check_placement

write_db $::env(RESULTS_DIR)/$::env(ECO_OUTPUT)
