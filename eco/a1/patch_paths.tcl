# REPORT OF THE PATHS THROUGH REVISION A1'S PATCH
# For every net that the patch rewires, the worst setup and hold path through it at one sign-off corner, timed as
# sign-off times A1: its final database, sign-off's extracted parasitics and cell libraries of that corner, and the
# functional mode's SDC. This is a report for the run record, not a check: it passes no verdict.
#
# Environment: A1_ODB (A1's 6_final.odb), A1_SIGNOFF (A1's sign-off folder), CORNER (SS, TT or FF), A1_NETS (the
# patch's list of rewired nets, a1_rewired_nets.txt), FUNC_SDC (the functional mode's SDC).
# The library list is read from the STA script that sign-off wrote for the corner, so that the cells are timed with
# the same views. A missing file, or a net that the database does not have, stops the report with an error.

foreach name {A1_ODB A1_SIGNOFF CORNER A1_NETS FUNC_SDC} {
  if {![info exists ::env($name)]} { error "patch_paths: $name is not set" }
}
set corner $::env(CORNER)
set sta_script [file join $::env(A1_SIGNOFF) timing func $corner sta.tcl]
set spef [file join $::env(A1_SIGNOFF) parasitics $corner.spef]
foreach file [list $::env(A1_ODB) $sta_script $spef $::env(A1_NETS) $::env(FUNC_SDC)] {
  if {![file readable $file]} { error "patch_paths: cannot read $file" }
}

set stream [open $sta_script]
set text [read $stream]
close $stream
if {![regexp -line {^set ::so::libs (\[list .*\])$} $text -> libs_command]} {
  error "patch_paths: no library list in $sta_script"
}
set libs [subst $libs_command]
if {![llength $libs]} { error "patch_paths: empty library list in $sta_script" }

suppress_message STA 1212
foreach lib $libs { read_liberty $lib }
read_db $::env(A1_ODB)
sta::set_path_divider [lindex [exec grep -m1 DIVIDER $spef] 1]
read_spef $spef
sta::set_path_divider /
set ::clock_tree_built 1
read_sdc $::env(FUNC_SDC)

set stream [open $::env(A1_NETS)]
set nets [split [string trim [read $stream]] \n]
close $stream
if {![llength $nets]} { error "patch_paths: no nets in $::env(A1_NETS)" }

puts [format "%-28s %-5s %12s  %s" net check "slack (ps)" "startpoint -> endpoint"]
foreach name $nets {
  set net [get_nets -quiet $name]
  if {$net eq ""} { error "patch_paths: net $name is not in the database" }
  foreach {kind label} {max setup min hold} {
    set path [find_timing_paths -through $net -path_delay $kind]
    if {$path eq ""} {
      puts [format "%-28s %-5s %12s  %s" $name $label - "no timed path (constant or unconstrained)"]
      continue
    }
    puts [format "%-28s %-5s %12.1f  %s -> %s" $name $label [get_property $path slack] \
            [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
  }
}
