# DETAILED ROUTE SESSION
# Started by detailed_route_with_retry (route_retry.tcl) on the design that it wrote. Exit status 0 with the routed
# and filled database written; 3 when the router stopped on pins without access, which are written to
# ROUTE_PINS_FILE for the caller; any other failure is an error.
source $::env(SCRIPTS_DIR)/load.tcl
source [file join [file dirname [file normalize [info script]]] route_retry.tcl]
read_db $::env(ROUTE_INPUT)

# FROZEN CLOCK TREE
set frozen_clock [expr {[info exists ::env(ROUTE_FROZEN_CLOCK)] && $::env(ROUTE_FROZEN_CLOCK)}]
if {$frozen_clock} {
    set held [hold_clock_wires]
}

# DETAILED ROUTE
utl::teeStringBegin
set failed [catch {log_cmd detailed_route {*}$::env(ROUTE_ARGUMENTS)} message]
set output [utl::teeStringEnd]
if {$failed} {
    set pins [pins_without_access "$output\n$message"]
    if {![llength $pins]} {
        error $message
    }
    set file [open $::env(ROUTE_PINS_FILE) w]
    puts $file $pins
    close $file
    puts "Router stopped on [llength $pins] pins without access."
    exit 3
}
if {$frozen_clock} {
    release_clock_wires $held
}
if {[drt::detailed_route_num_drvs] > 0} {
    utl::error FLW 825 "Detailed route left [drt::detailed_route_num_drvs] violations."
}
if {![design_is_routed]} {
    utl::error FLW 826 "Design has unrouted nets."
}
if {$::env(ROUTE_POST_TCL) ne ""} {
    source $::env(ROUTE_POST_TCL)
}
finish_routed_design $::env(ROUTE_OUTPUT)
