# DETAILED ROUTE WITH RETRY
# Shared by the repair stage and the ECO's route: the router runs on a routed database whose changed nets have lost
# their wires, and keeps the other wires unless a violation lies on them.
#
# An untouched net next to a changed one can lose its pin access (DRT-1231). The router reports it and stops at the
# end of its pass. The wires of those nets are then destroyed as well and the router runs again. If that fails too,
# or the pins are not found, every signal net outside the clock tree is routed again from its global route. A clock
# pin without access stops the stage when the tree is frozen.

proc destroy_wires {nets} {
    set count 0
    foreach net $nets {
        if {[$net getWire] ne "NULL"} {
            odb::dbWire_destroy [$net getWire]
            incr count
        }
    }
    return $count
}

proc detailed_route_with_retry {arguments frozen_clock} {
    set block [ord::get_db_block]
    for {set attempt 1} {1} {incr attempt} {
        utl::teeStringBegin
        set failed [catch {log_cmd detailed_route {*}$arguments} message]
        set output [utl::teeStringEnd]
        if {!$failed} {
            return $attempt
        }
        append output \n $message
        set pins [lsort -unique [lmap {line pin} [regexp -all -inline {Pin (\S+) does not have access point} $output] {
            set pin
        }]]
        if {$attempt == 3 || ![llength $pins]} {
            error $message
        }
        utl::warn FLW 824 "Detailed route attempt $attempt stopped on pins without access: $pins."
        set nets {}
        if {$attempt == 1} {
            foreach pin $pins {
                # The router prints the name as the database holds it, brackets escaped.
                set iterm [$block findITerm $pin]
                if {$iterm eq "NULL"} {
                    set iterm [$block findITerm [string map {\\ {}} $pin]]
                }
                if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
                    continue
                }
                if {$frozen_clock && [[$iterm getNet] getSigType] eq "CLOCK"} {
                    utl::error FLW 923 "Clock pin $pin lost its access, and the clock tree is frozen."
                }
                lappend nets [$iterm getNet]
            }
        }
        if {![llength $nets]} {
            set nets [lmap net [$block getNets] {
                if {[$net isSpecial] || [$net getSigType] eq "CLOCK"} continue
                set net
            }]
        }
        utl::info FLW 829 "[destroy_wires [lsort -unique $nets]] more nets unrouted for attempt [expr {$attempt + 1}]."
    }
}
