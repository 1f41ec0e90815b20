R21: scan chains in clock order, trials
=======================================

Release 1.2's hold slack at FF is +4.4 ps, and its tree step inserts thousands of hold buffers. The trials below stitch the scan chains again after the clock tree, in clock order (plan, Scan order after the tree), and raise the hold margins towards +8 ps at FF. They ran on 14 threads, each in a checkout and build folder of its own. They are trials, not the release run: release 1.3 needs one ``make signoff`` from an empty build folder at its commit.

Release 1.2's build was made again for comparison (a clone at ``60b4174`` built to the repair stage, whose router was stopped by the kernel's out-of-memory killer when a trial's detailed router ran beside it; see the end of this record).

Hold census of release 1.2
--------------------------

``scripts/hold_census.py`` counts the hold buffers (``holdN`` under any module) by the final load of each chain. On release 1.2's tree step it finds 7,776 hold buffers, all ``BUFx2_ASAP7_75t_R``, in 5,168 chains. A census that reads only the top level of the hierarchy finds 4,809 of them, the figure that this job's targets started from; the timing repair puts the other 2,967 inside the modules whose nets it buffers (``u_engine/u_lookup`` alone holds about a thousand).

.. list-table::
   :header-rows: 1

   * - Class of the chain's loads
     - Buffers
     - Chains
     - Load pins
   * - Scan input (``SI``)
     - 3,235
     - 2,760
     - 2,944
   * - Flop ``D``
     - 1,047
     - 348
     - 359
   * - SRAM input
     - 989
     - 541
     - 1,314
   * - Logic-gate input
     - 1,840
     - 1,241
     - 1,637
   * - Mixed
     - 665
     - 278
     - 
   * - Total
     - 7,776
     - 5,168
     - 6,254

Half of the full count is 3,888, and the own check ``check-hold-census`` holds the tree step and the final database to it.

The census was also set against the plan's classes, so that each chain falls in exactly one. A chain whose loads fall in several classes counts as mixed, and its load pins count in their own classes. The census stops on a load that it cannot classify, such as a clock gate's test enable hung on a hold buffer (``tests/cases/hold_census_unclassified``), and the own check fails on a limit under the count.

Trials
------

The tree step stitches the chains again once the gated branches and SRAM feeds are balanced and the constraints are read with the built tree, and then runs its timing repair. All three trials start from the same placement, which is release 1.2's: the placement stage did not change.

- R21a, at ``501f840``: hand-overs chosen by hop length alone, hold margins of 14 ps after the tree and 10 ps after global route, SRAM clock pins at 33 ps of hold uncertainty as in release 1.2. Stopped in detailed routing to give the next trial the machine's memory.
- R21b, at ``82bae06`` and, from the route stage on, ``f11d819``: a hand-over is judged with the walk through the group that it ends, hold margin 12 ps after the tree, SRAM clock pins at 28 ps, so that with the 10 ps margin after global route their repairs keep release 1.2's 30 ps over sign-off's requirement. Run on through ``make signoff`` (below).
- R21c: R21b with the SRAM clock pins at the clock's 8 ps of hold uncertainty, to measure how many hold buffers the SRAM pre-padding costs. Run to global route.

The stitch itself, from the tree step's log (R21b; R21c is the same up to the repair):

::

  [INFO FLW-0945] fast, chains in placement order: 4650 scan inputs under 12.0 ps of hold, 462 under 0, worst -71.1 ps.
  [INFO FLW-0945] slow, chains in placement order: 293 scan inputs under 12.0 ps of hold, 131 under 0, worst -51.4 ps.
  [INFO FLW-0937] Hold estimate against the present steps: median error 0.09 ps, 99th percentile 0.57 ps, worst 11.93 ps.
  [INFO FLW-0941] Order: 1127 group hand-overs, 445 estimated under 12.0 ps of hold, 9 over 40 um, 0 from a flop under 60 ps of setup slack; 1945 of all steps estimated under the hold target; flop-to-flop distance 16148 um before and 25188 um after.
  [INFO FLW-0943] fast: 515 scan inputs under 12.0 ps of hold, 58 under 0, worst -58.3 ps.
  [INFO FLW-0943] slow: 31 scan inputs under 12.0 ps of hold, 13 under 0, worst -51.8 ps.
  [INFO FLW-0946] Hold estimate less timed slack on the new steps: 1st percentile -11.2 ps, median -0.5 ps, 99th percentile 2.7 ps.

The new order cuts the scan inputs under 12 ps of hold at FF from 4,650 to 515. The estimate is pessimistic for most new steps, because a cell that no present step meets at takes the credit of the nearest measured cell above it. 445 of the 1,127 hand-overs found no hold-safe candidate; many are hand-overs between a gated group and an ungated one, whose clock paths part at the clock port (the gates hang on a tree of their own), so that the step gets no common-path credit. The 25 ps window was chosen on R21a's tree database in a session of its own: windows of 10, 25 and 50 ps gave flop-to-flop distances within 1.3% of each other. 2-opt inside the groups took R21a's 31.0 mm to 28.0 mm, and judging the hand-over with the walk that it ends took 27.0 mm to 25.2 mm (the tree step's own figures). A lookahead over the next group's walk made it longer (27.0 mm) and was dropped.

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.2 (built again)
     - R21a
     - R21b
     - R21c
   * - Hold buffers after the tree step
     - 7,776
     - 5,490
     - 4,892
     - 3,715
   * - on scan inputs
     - 3,235
     - 745
     - 567
     - 586
   * - on flop ``D``
     - 1,047
     - 1,152
     - 1,092
     - 1,092
   * - on SRAM inputs
     - 989
     - 1,086
     - 969
     - 449
   * - on logic gates
     - 1,840
     - 2,107
     - 1,975
     - 1,422
   * - mixed
     - 665
     - 400
     - 289
     - 166
   * - Hold buffers after global route
     - 7,855
     - 5,712
     - 5,023
     - 3,760
   * - Global route: wire length
     - 613,351 um
     - 628,043 um (+2.4%)
     - 625,235 um (+1.9%)
     - 610,195 um (-0.5%)
   * - Global route: overflow
     - 0
     - 0
     - 0
     - 0
   * - Global route: setup after repair (flow's figure, SS)
     - +25.1 ps
     - +25.2 ps
     - +25.1 ps
     - +25.2 ps
   * - Global route: hold repair at 10 ps (5 ps in release 1.2)
     - 56 endpoints, 84 buffers
     - 76 endpoints, 229 buffers
     - 83 endpoints, 139 buffers
     - 51 endpoints, 50 buffers

Against the full count, the scan order alone cannot reach half of release 1.2's hold buffers: in R21b the chains that do not end on scan inputs alone hold 4,325 buffers, more than the 3,888 limit, however few the scan inputs take. Their largest parts are the input stages behind the ``req_`` and ``fill_`` ports (``u_input``, ``u_fill_in``), whose hold is set by the port budgets, and the SRAM inputs with the logic in front of them (``u_lookup``, ``u_data_path``, the park macros). R21c shows what the SRAM pre-padding costs: with the SRAM clock pins at the clock's 8 ps of uncertainty, the tree step inserts 1,177 fewer buffers and global route 89 fewer, and the global-route wire falls by 15,040 um. The padding covers the 25 ps that R09's SRAM write data lost between global route and extraction, which R21c leaves to the repair stage's extracted parasitics; how many buffers that stage then adds has not been measured.

The scan order costs wire: the flop-to-flop distance of the chains grows from 16.1 mm to 25.2 mm, because a group's flops (nine per chain on average) lie among other groups' flops. In R21b the global-route wire stands 1.9% above release 1.2's, against the 2% allowed, and the SRAM padding's buffers account for more than that.

R21b to sign-off
----------------

R21b ran on from global route through detailed routing, the repair stage and the final stage, and then through ``make signoff``. The A1 and next-floorplan part was stopped once A1's patch had been applied (``13 spares connected, 3 loads moved, 25 nets rewired``), to give the machine's memory to R21c; the base's sign-off and own checks ran to the end. The repair stage (margins 25 ps setup, 10 ps hold) read, before and after its own changes were routed and extracted::

    [INFO FLW-0821] before, slow: setup 1.9 ps at 0 endpoints, hold 17.5 ps at 0, slew 1, capacitance 0, fanout 0
    [INFO FLW-0821] before, fast: setup 238.9 ps at 0 endpoints, hold -5.0 ps at 10, slew 0, capacitance 0, fanout 0
    [INFO RSZ-0032] Inserted 181 hold buffers.
    [INFO FLW-0822] 242 cells new or resized, 226 added.
    [INFO FLW-0823] 274 of 500 changed nets unrouted.
    [INFO FLW-0821] after, slow: setup 18.4 ps at 0 endpoints, hold 17.6 ps at 0, slew 0, capacitance 0, fanout 0
    [INFO FLW-0821] after, fast: setup 246.3 ps at 0 endpoints, hold -4.1 ps at 1, slew 0, capacitance 0, fanout 0

The repair reached +25.5 ps of setup and +10.0 ps of hold on its estimates, and lost 7.1 ps of setup once its 274 nets were routed and extracted. The hold figure is the flow's, with the SRAM clock pins' 20 ps of extra uncertainty; the endpoint (data macro D0's ``wd_in[108]``) has +15.9 ps in sign-off's terms. Sign-off of ``wimble_ahc`` ended in SIGNOFF FAIL on one check, ``clocks``: the clock-pin slew at TT was 80.7 ps at ``spare_c22_SDFH_1/CLK`` (limit 60 ps, 4 pins over). That leaf, ``clknet_leaf_77_clk_regs``, holds only the eight spare flops of clusters c21 and c22, 57 um apart, and the router gave it 127.4 um of wire, against 97.5 um in release 1.2's rebuild and 86.9 um in R21c. Every other check passed. The own checks passed (scan shift through all nine chains of the final netlist, X after reset, clock report, SLVT share, floorplan, spares) except the hold census, and every negative case failed as intended.

.. list-table::
   :header-rows: 1

   * - Figure (sign-off unless noted)
     - Release 1.2 (R20)
     - R21b
   * - Setup at SS (``func``)
     - +26.2 ps
     - +18.4 ps
   * - Hold at FF, SS, TT
     - +4.4, +8.2, +10.8 ps
     - +8.6, +17.6, +14.6 ps
   * - ``cell_area_um2``
     - 8,812.04
     - 8,620.95
   * - Placed cells
     - 61,909
     - 59,202
   * - ``power_mw``
     - 80.2806
     - 80.2840
   * - ``wire_length_um``
     - 504,440
     - 514,917 (+2.08%)
   * - Scan paths' routed wire (``scripts/probe_scan_wire.py``)
     - 55,122 um in 13,791 nets (rebuild, before repair)
     - 63,074 um in 10,813 nets
   * - Flop-to-flop distance of the chains
     - 16,149 um
     - 25,191 um
   * - SLVT share (own check)
     - 16.1%
     - 16.8% of 59,202 cells
   * - ``clk`` skew at SS / FF (own clock report, macros included)
     - 71.6 / 66.8 ps
     - 72.3 / 66.8 ps
   * - Hold buffers at the tree step (census)
     - 7,776
     - 4,892

Power splits into 36.23 mW internal, 4.58 mW switching and 1.47 mW leakage for the cells, with 7.57 mW in the clock, 4.53 mW sequential, 2.59 mW combinational and 65.59 mW in the macros. The worst setup path at SS runs from tag macro T0's read data to ``u_engine/u_fetch_table/in_use[7]``, the lookup loop, as in release 1.2. The worst hold paths at FF and SS end on scan inputs (``u_engine/u_input/held_request[86]/SI`` from ``u_engine/u_fill_in/record[34]``, and ``g_queue[38].tail_held[6]/SI`` from ``free[20]``).

R21c to the final database
--------------------------

R21c ran on from global route through detailed routing, the repair stage and the final stage, and then through a second repair round from the first round's routed database (the stage's script at ``6ee82fa``, run by hand on R21c's build), and the final stage again. Its repair stage read::

    [INFO FLW-0821] before, slow: setup 4.0 ps at 0 endpoints, hold 17.6 ps at 0, slew 1, capacitance 0, fanout 0
    [INFO FLW-0821] before, fast: setup 230.7 ps at 0 endpoints, hold -2.7 ps at 5, slew 0, capacitance 0, fanout 0
    [INFO RSZ-0032] Inserted 141 hold buffers.
    [INFO FLW-0822] 188 cells new or resized, 175 added.
    [INFO FLW-0821] after, slow: setup 18.7 ps at 0 endpoints, hold 18.2 ps at 0, slew 0, capacitance 0, fanout 0
    [INFO FLW-0821] after, fast: setup 243.0 ps at 0 endpoints, hold 3.8 ps at 0, slew 0, capacitance 0, fanout 0

and the second round::

    [INFO RSZ-0094] Found 3 endpoints with setup violations.
    [INFO RSZ-0046] Found 19 endpoints with hold violations.
    [INFO RSZ-0032] Inserted 14 hold buffers.
    [INFO FLW-0822] 16 cells new or resized, 14 added.
    [INFO FLW-0821] after, slow: setup 24.3 ps at 0 endpoints, hold 17.8 ps at 0, slew 0, capacitance 0, fanout 0
    [INFO FLW-0821] after, fast: setup 243.2 ps at 0 endpoints, hold 6.6 ps at 0, slew 0, capacitance 0, fanout 0

With the SRAM padding gone, the SRAM inputs' loss to extraction was small: before the repair, 5 endpoints were under 0 ps of hold at FF, the worst at -2.7 ps. Each round's repair reaches its margins on estimated parasitics for the nets that it changes, and loses part of them once those nets are routed: 7.4 ps of setup and 6.2 ps of hold in the first round (from +26.1 and +10.0 ps), 1.8 and 3.4 ps in the second. The two rounds leave +24.3 ps of setup at SS and +6.6 ps of hold at FF in the flow's figures, short of the 25 ps and 8 ps aims, so the release needs more: a third round, or repair margins that allow for the routing of the repaired nets.

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.2
     - R21c, one round
     - R21c, two rounds
   * - Hold buffers in the final database (census)
     - 
     - 3,906
     - 3,920
   * - on scan inputs, flop ``D``, SRAM inputs, logic, mixed
     - 
     - 622, 1,098, 446, 1,573, 167
     - 624, 1,098, 446, 1,585, 167
   * - Signal wire (``scripts/probe_scan_wire.py``)
     - 505,025 um (rebuild, before repair)
     - 504,713 um
     - 504,729 um
   * - Scan paths' routed wire
     - 55,122 um
     - 63,255 um
     - 63,212 um
   * - ``clknet_leaf_77_clk_regs`` (spare flops of c21 and c22)
     - 97.5 um
     - 86.9 um
     - 86.9 um

The final database holds 3,920 hold buffers, 32 over the census limit of 3,888, so that target stays open by a narrow margin. The scan inputs' 624 are the part that the stitch still leaves: 445 hand-overs found no hold-safe candidate, most of them between gated and ungated groups.

Sign-off of ``wimble_ahc`` on R21c's final database (``signoff run`` without ``--record``, -j 8) passed 28 checks and failed only ``record``, whose figures file is R20's: ``cell_area_um2`` read 8,519.1 against the recorded 8,812, outside the 2% it allows. The clock-pin slew check passed (52.6 ps at TT), since the spare leaf's wire came out at 86.9 um.

.. list-table::
   :header-rows: 1

   * - Sign-off figure
     - Release 1.2 (R20)
     - R21b
     - R21c, two rounds
     - Target of release 1.3
   * - Setup at SS (``func``)
     - +26.2 ps
     - +18.4 ps
     - +24.3 ps
     - at least +25 ps
   * - Hold at FF
     - +4.4 ps
     - +8.6 ps
     - +6.6 ps
     - at least +8 ps
   * - Hold at SS, TT
     - +8.2, +10.8 ps
     - +17.6, +14.6 ps
     - +17.8, +14.9 ps
     - not below R20's
   * - ``cell_area_um2``
     - 8,812.04
     - 8,620.95
     - 8,519.14
     - below R20's
   * - Placed cells
     - 61,909
     - 59,202
     - 57,871
     - 
   * - ``power_mw``
     - 80.2806
     - 80.2840
     - 80.1438
     - below R20's
   * - ``wire_length_um``
     - 504,440
     - 514,917
     - 504,163
     - at most 514,529
   * - Clock-pin slew at TT
     - 53.5 ps
     - 80.7 ps
     - 52.6 ps
     - at most 60 ps
   * - Hold buffers, final database
     - 
     - 
     - 3,920
     - at most 3,888

R21c's power splits into 36.13 mW internal, 4.54 mW switching and 1.47 mW leakage, with 7.57 mW in the clock, 4.53 mW sequential, 2.46 mW combinational and 65.59 mW in the macros. Its worst setup path at SS runs from tag macro T0's read data to the enable of a fetch-table entry's clock gate, and its worst hold path at FF from ``u_engine/u_fill_in/record[108]`` to data macro D0's ``wd_in[108]``, the SRAM write data that the padding used to cover. R21c therefore misses three targets narrowly: setup at SS by 0.7 ps, hold at FF by 1.4 ps and the hold-buffer count by 32, while area, power, wire and the clock meet theirs.

A third round on R21c's build, run by hand after its sign-off (no final stage or sign-off after it), resized one cell and added one hold buffer, and read::

    [INFO FLW-0821] after, slow: setup 26.1 ps at 0 endpoints, hold 18.2 ps at 0, slew 0, capacitance 0, fanout 0
    [INFO FLW-0821] after, fast: setup 242.8 ps at 0 endpoints, hold 6.2 ps at 0, slew 0, capacitance 0, fanout 0

Setup converges over the rounds (+18.7, +24.3, +26.1 ps), and R21c's flow figures after the second round equalled sign-off's to 0.1 ps. Hold at FF does not: the repair reported +10.0 ps on its estimates each time and read +3.8, +6.6 and +6.2 ps once routed and extracted, the last two at data macro D0's write data. That is R09's loss on the SRAM write-data nets again, now on the nets that the repair itself changes, so the SRAM inputs need a margin of their own in the repair stage, much smaller than the 20 to 25 ps that used to pad them from the tree step on.

.. figure:: img/r21c_base.png

   R21c's final database after the second repair round: macros grey, wires by layer, the clock-gap blockage and the ECO strip pink, pins orange.
