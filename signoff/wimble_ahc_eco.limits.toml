# PORT BUDGETS, functional mode
# The next top-level floorplan leaves the header descriptor 625 ps and the fetch request 680 ps outside the block,
# each way. These entries come ahead of the specification's, so they bind those ports, and the fill budget stays.
[[timing.port]]
name = ["hdr_*"]
modes = ["func"]
input_ns = [0.0, 0.625]
output_ns = [0.0, 0.625]

[[timing.port]]
name = ["fetch_*"]
modes = ["func"]
input_ns = [0.0, 0.68]
output_ns = [0.0, 0.68]

# ECO SIZE
# At most 3% of the base's standard cells may be added or moved. The base's count is the ECO's placed cells less
# those it added, plus those it removed.
[[goal]]
figure = "eco_touched_pct"
value = "100.0 * (cells_added + cells_moved) / (placed_cells - cells_added + cells_removed)"
max = 3.0
