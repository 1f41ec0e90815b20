# HOLD MARGIN AFTER GLOBAL ROUTE
# After global route the parasitics are the routed ones, and the margin only has to leave room for the difference to
# extraction. It matches the repair stage's 10 ps. With 10 ps here, R07's repair
# held one scan input (u_engine/u_fill_in/record[36]/SI, 8.27 ps) for more than 600 iterations without moving its
# slack; that input's chain now runs in clock order after the tree.
set ::env(HOLD_SLACK_MARGIN) 10
