source [file join [file dirname [info script]] wimble_ahc_func.sdc]

# LATE I/O CHANGE
# The next top-level floorplan gives the header descriptor and the fetch request less time outside the block. The
# delays below replace the base revision's maximum delays on the same ports, and the minimum delays stay.

# header descriptor, east edge
set_output_delay {*}$core -max 625 [get_ports {hdr_valid hdr_data[*]}]
set_input_delay {*}$core -max 625 [get_ports hdr_ready]

# fetch request, north edge
set_output_delay {*}$core -max 680 [get_ports {fetch_valid fetch_data[*]}]
set_input_delay {*}$core -max 680 [get_ports fetch_ready]
