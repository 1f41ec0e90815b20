package require json

read_db $::env(RESULTS_DIR)/$::env(A1_INPUT)
set block [ord::get_db_block]

set file [open $::env(A1_PATCH)]
set patch [json::json2dict [read $file]]
close $file

proc find_iterm {path} {
    set slash [string last / $path]
    set name [string range $path 0 [expr {$slash - 1}]]
    set inst [[ord::get_db_block] findInst $name]
    if {$inst eq "NULL"} {
        # odb keeps the bus brackets of register names escaped
        set inst [[ord::get_db_block] findInst [string map {[ \\[ ] \\]} $name]]
    }
    if {$inst eq "NULL"} {
        utl::error FLW 901 "No instance for $path."
    }
    set iterm [$inst findITerm [string range $path [expr {$slash + 1}] end]]
    if {$iterm eq "NULL"} {
        utl::error FLW 902 "No pin $path."
    }
    return $iterm
}

proc driven_net {path} {
    set iterm [find_iterm $path]
    if {![$iterm isOutputSignal] || [set net [$iterm getNet]] eq "NULL"} {
        utl::error FLW 903 "$path drives no net."
    }
    return $net
}

set rewired [dict create]

# SPARE OUTPUTS
# A used spare must be unused in the base and of the kind that the patch names. Its dont_touch, which odb enforces on
# connections too, is lifted while it is connected and set again at the end. The new nets are dont_touch as well, so
# that no later repair buffers the patch.
foreach spare [dict get $patch spares] {
    set inst [$block findInst [dict get $spare instance]]
    if {$inst eq "NULL"} {
        utl::error FLW 904 "No spare [dict get $spare instance]."
    }
    if {![string match "[dict get $spare kind]x*" [[$inst getMaster] getName]] || ![$inst isDoNotTouch]} {
        utl::error FLW 905 "[$inst getName] is a [[$inst getMaster] getName], not a dont_touch [dict get $spare kind]."
    }
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
            utl::error FLW 906 "Spare [$inst getName] already drives [[$iterm getNet] getName]."
        }
    }
    $inst setDoNotTouch 0
    dict for {pin name} [dict get $spare pins] {
        set iterm [$inst findITerm $pin]
        if {[$iterm isOutputSignal]} {
            if {[$block findNet $name] ne "NULL"} {
                utl::error FLW 907 "Net $name exists already."
            }
            set net [odb::dbNet_create $block $name]
            $iterm connect $net
            dict set rewired $name 1
        }
    }
}

# SPARE INPUTS
# Each input leaves its cluster's tie net for the net that the patch names by its driving pin.
foreach spare [dict get $patch spares] {
    set inst [$block findInst [dict get $spare instance]]
    dict for {pin source} [dict get $spare pins] {
        set iterm [$inst findITerm $pin]
        if {[$iterm isOutputSignal]} continue
        set tie [$iterm getNet]
        if {$tie eq "NULL" || ![string match spare_c*_low_* [$tie getName]]} {
            utl::error FLW 908 "[$inst getName]/$pin is not on its cluster's tie net."
        }
        set net [driven_net $source]
        set tie_kept [$tie isDoNotTouch]
        $tie setDoNotTouch 0
        $iterm disconnect
        $tie setDoNotTouch $tie_kept
        $iterm connect $net
        dict set rewired [$tie getName] 1
        dict set rewired [$net getName] 1
    }
}

# MOVED LOADS
foreach load [dict get $patch loads] {
    set iterm [find_iterm [dict get $load pin]]
    set old [driven_net [dict get $load from]]
    if {[$iterm getNet] ne $old} {
        utl::error FLW 909 "[dict get $load pin] is not on [$old getName]."
    }
    set net [driven_net [dict get $load to]]
    $iterm disconnect
    $iterm connect $net
    dict set rewired [$old getName] 1
    dict set rewired [$net getName] 1
}

foreach spare [dict get $patch spares] {
    set inst [$block findInst [dict get $spare instance]]
    $inst setDoNotTouch 1
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal]} {
            [$iterm getNet] setDoNotTouch 1
        }
    }
}

# REWIRED NETS
set file [open $::env(RESULTS_DIR)/a1_rewired_nets.txt w]
foreach name [lsort [dict keys $rewired]] {
    puts $file $name
}
close $file
utl::info FLW 910 "[llength [dict get $patch spares]] spares connected, [llength [dict get $patch loads]] loads moved,\
    [dict size $rewired] nets rewired."

write_db $::env(RESULTS_DIR)/$::env(A1_OUTPUT)
