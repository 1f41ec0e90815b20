# HOLD MARGIN AFTER GLOBAL ROUTE
# The clock-tree step repairs hold to 10 ps with placement estimates. After global route the parasitics are the
# routed ones, and the repair only needs to leave room for the difference to extraction. With 10 ps here, the repair
# of R07 held one scan input (u_engine/u_fill_in/record[36]/SI, 8.27 ps) for more than 600 iterations, adding a buffer
# each time without moving its slack; the endpoint was already positive. 5 ps ends the repair there.
set ::env(HOLD_SLACK_MARGIN) 5
