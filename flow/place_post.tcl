# SUPPLY CHECK
# Every placed cell and macro must reach the grid; check_power_grid stops the flow on the first supply that does not.
check_power_grid -net VDD
check_power_grid -net VSS

# SETUP REPAIR
# ORFS repairs setup only after the clock tree. The bucket stages into the tag write data are within 100 ps
# of the period after placement, so they are repaired here, where cells can still move freely.
estimate_parasitics -placement
repair_timing -setup -repair_tns 100 -setup_margin $::env(WIMBLE_SETUP_MARGIN)
detailed_placement
optimize_mirroring
estimate_parasitics -placement
report_worst_slack -max
report_tns
