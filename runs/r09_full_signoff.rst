R09: first routed database and full sign-off run
================================================

The run started again from the floorplan after the track fix of R08, at commit ``45e64cd`` with the leaf split of ``7d106bb``, on 8 threads. The synthesized netlist was the one of R08, whose inputs had not changed.

Placement and clock tree
------------------------

Moving the south row by 36 nm changed global placement, and with it the tree. After placement the worst setup slack with ideal clocks was +10.7 ps (R05: +8.9). The tree's own repair started from gating checks on the scan enable of the clock gates and ended with setup met and 2,960 hold buffers, where R06 needed 5,201::

       0* | ... | -205.110 |   -29575.1 |   -26596.2 |    484 | u_desc_queue/g_slot\[1\].u_gate/u_cell_split20/SE
    final | ... |    1.751 |   -29350.5 |        0.0 |      0 | u_engine/u_lookup/u_bucket/first_rate\[6\]$_DFF_P_/D
        0 |       0 |       0 |            0 |    +0.0% | -78.815 | -25764.488 | u_core_regs/counter[218]$_SDFF_PP0_/SI
    final |       0 |    2960 |            0 |    +1.8% |  10.000 |   0.000 | u_engine/u_fetch_table/g_entry[40].index_held[3]$_DFF_P_/SI

The clock report on the tree database with the placement estimate (clock wires on M5) gave a skew of 89.9 ps at SS and 80.3 ps at FF, over the 80 ps limit, where R06 had 64.4 ps. Eight register leaves of 30 registers each (``clkbuf_leaf_107`` to ``114``, mostly the counters in ``u_core_regs``) and two tag macro pins arrive last, at 300 to 313 ps at SS, and the registers behind the miss-buffer tail gates first, at 236 to 238 ps. The worst clock-pin slew at TT on the estimate fell from 47.9 ps to 42.2 ps.

Global route
------------

No overflow, 18.60% of the resources used. The repair with global-route parasitics::

    Total          4556595        847664           18.60%             0 /  0 /  0
       0* | ... |  -29.154 |   -29436.1 |     -791.0 |     90 | u_engine/u_fetch_table/count\[295\]$_SDFF_PP0_/D
    final | ... |    0.542 |   -29427.0 |        0.0 |      0 | u_engine/u_lookup/u_bucket/first_rate\[9\]$_DFF_P_/D
        0 |       0 |       0 |            0 |    +0.0% |  -7.476 | -140.858 | u_engine/u_lookup/s1_invalidate[0]$_SDFF_PP1_/SI
    final |       0 |     151 |            0 |    +0.0% |   5.030 |   0.000 | u_desc_queue/g_slot[1].stored[129]$_DFF_P_/SI
    Design area 23177 um^2 57% utilization.

Detailed route
--------------

With the macros on track there was no DRT-0419 warning. Detailed routing took 1 h 34 min on 8 threads and 26 GB, and ended clean with no antenna violation::

    [INFO DRT-0199]   Number of violations = 21644.
    ...
    [INFO DRT-0199]   Number of violations = 0.
    [INFO DRT-0198] Complete detail routing.
    [INFO ANT-0002] Found 0 net violations.
    Total wire length = 494085 um.
    Total number of vias = 639172.

The violations fell from 21,644 after the first pass (mostly M2 end-of-line keep-out, recheck and shorts at pin access) to 3,341, 2,287, 30, 3, 3 and 0.

Clock-pin slew
--------------

A fill hook (``7d106bb``) was meant to measure the clock-pin slew at TT on the routed database and split any leaf over 55 ps. In this run it reported 26.7 ps for every pin and changed nothing, because it ran ``extract_parasitics`` without reading the result back as SPEF, and the timer then saw pin loads only. Read through SPEF, the same database gives::

    Worst clock pin slews at TT (ps), threshold 55:
        63.8  u_engine/u_lookup/s1_index[0]$_DFF_P_/CLK  (clknet_leaf_101_clk_regs)
        63.6  u_engine/u_lookup/data_write_set[5]$_DFF_P_/CLK  (clknet_leaf_101_clk_regs)
    Clock nets over the threshold: 1

With the fix, the hook moved 13 of the leaf's 30 registers to a copy of its buffer (the widest gap between them is only 4.6 um), but ``detailed_route`` then started a full routing from the guides (track assignment of about 262,000 vertical wires, 24 GB by the third tenth of the first pass). That costs as much as the first detailed route, so the hook was stopped and taken out of the flow, and the database signed off below is the unsplit one. The split has to come before detailed routing, in the tree step or on the global-route database, where the leaf's slew can only be estimated.
