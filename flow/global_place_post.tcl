source [file join [file dirname [file normalize [info script]]] scan_stitch.tcl]

# Spares come after the chains, which they stay out of.
source [file join [file dirname [file normalize [info script]]] spares.tcl]
