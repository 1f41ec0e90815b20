source [file join [file dirname [info script]] common.tcl]
freeze_clock_tree

# FILL
# Fill comes out before routing and goes back after it, as in the flow, because a decap or filler next to a cell can
# leave one of its pins without access (DRT-1231) when the router works out access again.
remove_fillers

# DETAILED ROUTE
# Nets that have wires keep them unless a violation lies on them, so the router works on the nets that the ECO
# unrouted and their neighbours. A pin that still loses its access stops the router. Its net is then unrouted as
# well, and the router starts again.
set arguments [list -output_drc $::env(REPORTS_DIR)/$::env(ECO_STEM)_drc.rpt -droute_end_iter 64 -verbose 1]
for {set attempt 1} {1} {incr attempt} {
    utl::teeStringBegin
    set failed [catch {detailed_route {*}$arguments} message]
    set output [utl::teeStringEnd]
    if {!$failed} break
    set pins [lsort -unique [regexp -all -inline {Pin (\S+) does not have access point} $output]]
    if {$attempt == 3 || ![llength $pins]} {
        error $message
    }
    foreach {line pin} $pins {
        set iterm [$block findITerm $pin]
        if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
            error "$message (pin $pin not found)"
        }
        set net [$iterm getNet]
        if {[$net getSigType] eq "CLOCK"} {
            utl::error FLW 923 "Clock pin $pin lost its access, and the clock tree is frozen."
        }
        utl::warn FLW 924 "Pin $pin lost its access; net [$net getName] is routed again."
        if {[$net getWire] ne "NULL"} {
            odb::dbWire_destroy [$net getWire]
        }
    }
}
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
