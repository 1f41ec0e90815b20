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

Sign-off
--------

``make signoff`` ran the final step (extraction, report, GDS) on this database and then ``signoff run signoff/wimble_ahc.toml --record -j 8`` in both modes at every corner. The checks that failed, each now a row in ``signoff/pending``::

    FAIL  structure    4 of 6 items passed
            fail constant_output: 345 constant outputs not listed under [[allow]] ...
            fail unread_input: 27 unread inputs not listed under [[allow]] ...
    FAIL  crossings    1 of 2 items passed
            fail unlisted/func: 80 crossings with no [[crossing]] entry ...
    FAIL  electrical   7 of 13 items passed
            fail slew/func/SS: 159 pins over; worst u_engine/u_miss_buffer/_14659_/C 0.4003 ns (at most 0.32) ...
    FAIL  slack        33 of 36 items passed
            fail setup/func/SS: -0.020382 ns (at least 0), u_engine/u_lookup/u_tag_ram_0/u_macro/rd_out[41] to
                 u_engine/u_fetch_table/g_entry[20].u_gate/u_cell_split0/ENA; 20 of 22426 endpoints miss, by 0.101 ns in all
            fail hold/func/FF: -0.020323 ns (at least 0), u_engine/u_fill_in/record[16]$_DFF_P_/QN to
                 u_engine/u_data_path/u_data_ram_1/u_macro/wd_in[16]; 83 of 22418 endpoints miss, by 0.5608 ns in all
    FAIL  gatesim      0 of 22 items passed
            fail synth/test=workload: fails from seed3, ones: BENCH FAIL at cycle 4: hdr_valid or hdr_data changed before the transfer
            fail final/test=workload: fails from seed1, seed2, ones: BENCH FAIL at cycle 2: ...
    FAIL  clocks       14 of 16 items passed
            fail slew/func/TT: 63.829 ps (at most 60), u_engine/u_lookup/s1_index[0]$_DFF_P_/CLK; 11 of 10157 pins over

Lock, design, bench, coverage, mutants, size, equivalence, placement, macros, grid, routing, power, IR drop, DRC, LVS, parasitics, corners, SDC, constrained and exceptions passed. Antennas had nothing to judge (the kit has no antenna rules), and the IR check read ideal supplies over the 12 M9 pin shapes of each rail.

Diagnosis and next steps
------------------------

- Hold: the flow repaired hold to 5 ps with global-route parasitics, and the SRAM data inputs lost up to 25 ps once extracted. A hold repair on the routed database with the extracted parasitics, as a scripted stage, is the next step.
- Setup: 20 endpoints from the tag macros' read data to the fetch-table clock-gate enables, 20 ps short, through the typical-only SRAM view.
- Electrical slew: the worst pins are inputs of miss-buffer logic at 400 ps against the 320 ps limit, where the flow's repair with global-route parasitics had found 9 slew violations. A repair of the design rules on the routed database belongs in the same scripted stage as the hold repair.
- Clock: the leaf of 30 registers at 63.8 ps must be split before detailed routing, and the skew of 89.9 ps on the estimate needs the late leaves of ``u_core_regs`` brought forward or the miss-buffer gated nets delayed.
- Structure and crossings: configuration work, each constant output and unread input with its reason from the interface specification, and a ``[[crossing]]`` entry for each synchronizer and for the held request data and command.
- Gate simulation: every test fails from some random starting states within the first four cycles; the cause is not yet diagnosed.

The run ended with ``SIGNOFF FAIL wimble_ahc (not signed off): 22 passed; failed: gatesim, structure, crossings, slack, clocks, electrical``. Its pending rows were written after the run had read the list, so no run has yet shown the verdict with them in place. Figures that passed: IR drop 1.47% on VDD and 1.39% on VSS with ideal supplies on the M9 pins, DRC 0 violations (the deck's 52,834 stock markers aside), LVS clean, 46,996 logic cells, 77.9 mW on the workload at TT, and port skew 36.9 ps on ``clk`` against 62.5 ps. The recorded figures are in ``runs/signoff.csv``.

Own checks
----------

``make signoff`` then ran the project's own checks. The scan shift simulation passed on the final netlist::

    chain 0  clk         1183 flops  inverting  scan_out 1199/1199 bits  flop states 18928/18928  pass
    ...
    chain 8  apb_pclk     689 flops  inverting  scan_out 705/705 bits  flop states 11024/11024  pass
    SCAN SHIFT PASS

The four-state simulation could not run, since Icarus 13 stops on ``rtl/ahc_bucket.sv`` (8 elaboration errors at lines 78 to 97, a loop variable as an array index ahead of a part select), and it failed the target there, so the remaining own checks and the negative tests did not run under make. The clock report, the SLVT share and the floorplan check were then run by hand with the same commands on the same database:

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - Clock report, SS, ``clk``
     - mean 247.8 ps, 201.5 to 290.7 ps, skew 89.2 ps: FAIL (limit 80)
   * - Clock report, FF, ``clk``
     - mean 169.2 ps, 132.0 to 212.3 ps, skew 80.3 ps: FAIL
   * - Clock report, ``apb_pclk``
     - skew 37.5 ps at SS, 23.3 ps at FF: pass
   * - SLVT share
     - 15.8% of 58,097 cells: pass
   * - Floorplan check
     - utilization 52.96%, outline 1.599:1, macros, keep-outs, 1,360 pins in order, layers M2 to M7, nine chains through 10,157 scan flops: all pass

Time
----

The stages of this session's runs add up to about 4 h 20 min on 8 threads: synthesis 5 min, floorplan and placement 31, the tree 31, global route 19, detailed route 94, fill and the final step 14, ``signoff`` 58 and the own checks about 10. The runs were not one uninterrupted ``make signoff``: R08 stopped in detailed routing, and this run started again from the floorplan, so the figure is a sum of stage times.

The own checks were then split into make targets of their own and run again with ``make -k own-checks negative test_check_floorplan``, so that each runs whatever the others give. Scan shift, SLVT share and the floorplan check passed, the clock report failed on skew as above, and the four-state check failed because it cannot compile. Of the negative tests, the swapped scan neighbours, the all-SLVT database and the rotated macro were caught. The four-state negative test cannot run for the same reason as its check. The clock-report negative test (twenty buffers ahead of the tree, 890.8 ps of insertion) failed at first because the report named only the last of two misses, and the base database now misses skew as well; the report now names every miss, and the test passed on a rerun::

    slow   clk         9478    809.4    715.7    890.8    175.1  FAIL insertion over 350 ps, skew over 80 ps
