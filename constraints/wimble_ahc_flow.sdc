source /opt/signoff/sdc.tcl

# CLOCKS
create_clock -name clk -period 1250 [get_ports clk]
create_clock -name apb_pclk -period 10000 [get_ports apb_pclk]
set_clock_uncertainty -setup 35 [get_clocks clk]
set_clock_uncertainty -setup 200 [get_clocks apb_pclk]
set_clock_uncertainty -hold 8 [get_clocks {clk apb_pclk}]
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
}

# DERATES
set_timing_derate -early -cell_delay 0.95
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -late -net_delay 1.05

# The SRAM views are typical only, so their delays get 10% each way instead of 5%.
set srams [get_lib_cells {*/fakeram_256x64 */fakeram7_256x256 */fakeregfile_128x64}]
set_timing_derate -early -cell_delay 0.90 $srams
set_timing_derate -late -cell_delay 1.10 $srams

# BOUNDARY
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 10 [all_outputs]

# CORE INTERFACES
set core [at_mean_arrival clk]

# request, west edge
set_input_delay {*}$core -max 440 [get_ports {req_valid req_data[*]}]
set_input_delay {*}$core -min 0 [get_ports {req_valid req_data[*]}]
set_output_delay {*}$core -max 440 [get_ports req_ready]
set_output_delay {*}$core -min 0 [get_ports req_ready]

# The header and fetch ports are built to the late I/O change's budgets (625 and 680 ps, where sign-off of the base
# revision gives 500 and 560), so that the change finds no port path to repair under the frozen clock tree.

# header descriptor, east edge
set_output_delay {*}$core -max 625 [get_ports {hdr_valid hdr_data[*]}]
set_output_delay {*}$core -min 0 [get_ports {hdr_valid hdr_data[*]}]
set_input_delay {*}$core -max 625 [get_ports hdr_ready]
set_input_delay {*}$core -min 0 [get_ports hdr_ready]

# fetch request, north edge
set_output_delay {*}$core -max 680 [get_ports {fetch_valid fetch_data[*]}]
set_output_delay {*}$core -min 0 [get_ports {fetch_valid fetch_data[*]}]
set_input_delay {*}$core -max 680 [get_ports fetch_ready]
set_input_delay {*}$core -min 0 [get_ports fetch_ready]

# fill, north edge
set_input_delay {*}$core -max 625 [get_ports {fill_valid fill_data[*]}]
set_input_delay {*}$core -min 0 [get_ports {fill_valid fill_data[*]}]
set_output_delay {*}$core -max 625 [get_ports fill_ready]
set_output_delay {*}$core -min 0 [get_ports fill_ready]

# scan chains 0 to 7, south edge
set_input_delay {*}$core -max 500 [get_ports {scan_en scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7]}]
set_input_delay {*}$core -min 0 [get_ports {scan_en scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7]}]
set_output_delay {*}$core -max 500 [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7]}]
set_output_delay {*}$core -min 0 [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7]}]

# APB INTERFACE
set apb [at_mean_arrival apb_pclk]

set_input_delay {*}$apb -max 4000 [get_ports {apb_psel apb_penable apb_pwrite apb_paddr[*] apb_pwdata[*]}]
set_input_delay {*}$apb -min 0 [get_ports {apb_psel apb_penable apb_pwrite apb_paddr[*] apb_pwdata[*]}]
set_output_delay {*}$apb -max 4000 [get_ports {apb_prdata[*] apb_pready apb_pslverr}]
set_output_delay {*}$apb -min 0 [get_ports {apb_prdata[*] apb_pready apb_pslverr}]

# scan chain 8 runs on the APB clock
set_input_delay {*}$apb -max 4000 [get_ports scan_in[8]]
set_input_delay {*}$apb -min 0 [get_ports scan_in[8]]
set_output_delay {*}$apb -max 4000 [get_ports scan_out[8]]
set_output_delay {*}$apb -min 0 [get_ports scan_out[8]]

# ASYNCHRONOUS INPUTS
# Each reset is asynchronous at the port and enters through a reset synchronizer in its own domain. Its delay to the first
# stage is bounded to one core period, and hold is not checked because the synchronizer absorbs any arrival time.
set resets [get_ports {rst_n apb_presetn}]
set_input_delay 0 -clock clk [get_ports rst_n]
set_input_delay 0 -clock apb_pclk [get_ports apb_presetn]
set_max_delay 1250 -ignore_clock_latency -from $resets
set_false_path -hold -from $resets

# CLOCK DOMAIN CROSSINGS
# The first stage of a synchronizer (ahc_sync) is the flop whose input comes from outside the wrapper.
set first_stages {}
foreach register [all_registers -edge_triggered] {
    if {![regexp {^(.*u_\w*sync)/stage} [get_full_name $register] -> wrapper]} continue
    foreach pin [get_pins -of_objects $register] {
        if {[get_property $pin lib_pin_name] ne "D"} continue
        set outside 1
        foreach start [get_fanin -to $pin -flat -startpoints_only] {
            if {[string match $wrapper/* [get_full_name $start]]} { set outside 0 }
        }
        if {$outside} { lappend first_stages $pin }
    }
}

# Request and acknowledge cross between clk and apb_pclk through two-stage synchronizers. The first stage may go
# metastable, so its input is bounded to one core period and its hold is not checked.
set_max_delay 1250 -ignore_clock_latency -to $first_stages
set_false_path -hold -to $first_stages

# Command words and read data cross as held registers beside the synchronized request and acknowledge, so they are
# stable for two synchronizer cycles before they are captured. They are bounded to one core period, and hold is not
# checked. The paths are found from the APB side, which is the small domain.
set core_data {}
foreach pin [all_registers -clock clk -data_pins] { dict set core_data $pin 1 }
set command_words {}
foreach pin [get_fanout -from [all_registers -clock apb_pclk -output_pins] -flat -endpoints_only] {
    if {[dict exists $core_data $pin] && $pin ni $first_stages} { lappend command_words $pin }
}
if {[llength $command_words]} {
    # Held command words get one core period and no hold check.
    set_max_delay 1250 -ignore_clock_latency -from [get_clocks apb_pclk] -to $command_words
    set_false_path -hold -from [get_clocks apb_pclk] -to $command_words
}

set core_clock_pins {}
foreach pin [all_registers -clock clk -clock_pins] { dict set core_clock_pins $pin 1 }
set read_words {}
foreach pin [all_registers -clock apb_pclk -data_pins] {
    if {$pin in $first_stages} continue
    foreach start [get_fanin -to $pin -flat -startpoints_only] {
        if {[dict exists $core_clock_pins $start]} {
            lappend read_words $pin
            break
        }
    }
}
if {[llength $read_words]} {
    # Held response words get one core period and no hold check.
    set_max_delay 1250 -ignore_clock_latency -from [get_clocks clk] -to $read_words
    set_false_path -hold -from [get_clocks clk] -to $read_words
}
