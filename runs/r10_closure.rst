R10: closure run with the ECO strip, balanced clock gates and repair margins
==========================================================================

The run rebuilt the design from an empty build folder with the changes listed below, on 8 threads. Synthesis and the floorplan ran at commit ``7eb0c80``. Placement stopped in its last step because ORFS clears ``SETUP_SLACK_MARGIN`` in the placement stage (``can't read "::env(SETUP_SLACK_MARGIN)"``). The hook got its own copy of the variable (``d11e86c``), and the run went on from the saved detailed-placement input, so that global placement did not run a second time. The floorplan and placement stamps were written by hand for that reason, and the added variable is read only by the placement hook. The clock tree, global and detailed route and the final stage then ran through ``make`` at ``d11e86c``, and sign-off at ``7da8bd1``.

Changes
-------

- A RTL change with a failing check as its reason: ``ahc_bucket`` forms its per-way logic in a generate loop, which Icarus 13 reads (proved equivalent to the old module before synthesis, and by sign-off's ``equiv`` on the netlists).
- A 5.4 um keep-out along the north half of the west edge for the late I/O change.
- Leaves of 20 registers within 50 um (R09: 30 within 60), and a delay buffer ahead of each clock gate whose registers arrive early.
- A setup margin of 25 ps in every repair, slew and capacitance targets 20% under the limits, and 25 ps more hold uncertainty at the SRAM clock pins in the flow's SDC.
- The flow's SDC carries the ECO's header and fetch budgets (625 and 680 ps).

The margins are derived under Repair margins in the *Wimble-AHC plan*.

Placement and clock tree
------------------------

The core is 255.4 x 159.8 um at 52.91% starting utilization. The placement repair found no setup miss against the 25 ps margin (worst +25.1 ps with ideal clocks), and the area after placement was 22,505 um2 (55%).

The tree step split the 357 clock gates into 622 gated nets, as in R09, and then delayed 300 of the 587 gates whose registers came early, 33 of them by two buffers::

    [INFO FLW-0816] 300 of 587 clock gates delayed, 33 by two buffers; against the ungated median of 273.1 ps,
        19 gates are still early and 119 late by more than 8.0 ps.

The timing repair met setup at +25.7 ps and then found 4,085 hold endpoints. It ended at +10.0 ps with 5,346 hold buffers (R09: 2,960), 2.3% of the area. The last 1,600 iterations added one buffer each and moved the total only from -5,523 to -5,427 ps, while the worst endpoint stayed at -46.0 ps. That endpoint is the first flop of scan chain 2, driven straight from ``scan_in[2]``, and its clock arrives 57 ps after the mean arrival that the port's budget counts from (a copy of the tree step stopped before the repair). The repair reached it only at the end::

    [INFO RSZ-0046] Found 4085 endpoints with hold violations.
        final |       0 |    5346 |            0 |    +2.3% |  10.001 |   0.000 | u_engine/u_miss_buffer/g_next[120].next_held[4]$_DFF_P_/SI
    Took 1155 seconds: repair_timing -setup_margin 25 -hold_margin 10 -repair_tns 100 -verbose

This is the weakest point of the run. The repair took 19 minutes and 2,386 more buffers than R09's, and a scan input was the worst endpoint in nearly every iteration of its log. The gate buffers move gated registers later, so shift paths into them from ungated registers need more delay.

Global and detailed route
-------------------------

No overflow, with 19.14% of the resources used. The repair with global-route parasitics found 163 setup endpoints under the 25 ps margin and 25 hold endpoints::

    Total          4551462        871049           19.14%             0 /  0 /  0
        final |       4 |      77 |       14 |      1 |     0 |    +0.0% |   25.036 |   -29184.0 |        0.0 |      0 | u_engine/u_lookup/u_tag_ram_0/u_macro/wd_in[63]
        final |       0 |      25 |            0 |    +0.0% |   5.054 |   0.000 | u_engine/u_lookup/decide_replay$_DFF_P_/SI
    Design area 23304 um^2 57% utilization.

The detailed route took 1 h 50 min on 8 threads and 26.1 GB, 16 minutes more than R09, and ended with no violation and no antenna violation. The violations fell from 21,355 after the first pass to 3,063, 2,303, 59, 5, 4, 4 and 0. Total wire length is 505,720 um with 648,189 vias.

Extracted parasitics
--------------------

The repair stage (``flow/route_repair.tcl``) extracts the routed database at each corner before it repairs. On R09's database the same extraction had given exactly sign-off's figures (setup -20.4 ps, hold -20.3 ps at FF, 159 slew misses). On R10's::

    [INFO FLW-0821] before, slow: setup 13.5 ps at 0 endpoints, hold 7.9 ps at 0, slew 0, capacitance 0, fanout 0
    [INFO FLW-0821] before, fast: setup 250.3 ps at 0 endpoints, hold -17.5 ps at 8, slew 0, capacitance 0, fanout 0

The setup margin left 13.5 ps of its 25 ps after extraction, and the slew and capacitance targets left no miss. Hold at FF still misses at 8 endpoints, by up to 17.5 ps. Sign-off later counted 2 at FF and 1 at TT.

The repair then added 58 hold buffers (97 cells new or resized) and destroyed the wires of 117 changed nets. Its detailed route did not route incrementally. Track assignment ran over every net (267,704 vertical wires), and the first pass stood at 804,158 violations at 30%, with 25 GB, so the stage was stopped and taken out of the chain to the final stage. The database signed off below is the router's, without that repair. A copy of the stage on R09's database showed the cause afterwards. ``extract_parasitics`` rewrites the wires that it measures, and the router then found the rewritten routing in violation everywhere. The stage now extracts in a session of its own on a written database (``flow/route_extract.tcl``). With that change the same copy stood at 664 violations halfway through the first pass, where the old stage had 804,158, but it had not finished when this record was written, so the stage stays out of the chain.

Clock tree with the extracted parasitics
----------------------------------------

The clock report on the routed database with the same extraction::

    corner clock      sinks     mean      min      max     skew  result
    slow   clk         9478    242.3    208.3    274.6     66.3  pass
    slow   apb_pclk     689    145.6    118.5    156.3     37.8  pass
    fast   clk         9478    164.3    137.2    203.6     66.4  pass
    fast   apb_pclk     689     92.2     76.5    100.0     23.5  pass

The worst clock-pin slew at TT is 45.3 ps, on the registers of one core-register gate (``u_core_regs/g_pair[13].u_gate/u_cell_split1``). R09 had 89.2 ps of skew and 63.8 ps of slew.

ECO port budgets
----------------

The final database timed at SS with its SPEF and the ECO's functional constraints, which give the header ports 625 ps and the fetch ports 680 ps outside the block:

.. list-table::
   :header-rows: 1

   * - Ports
     - Worst path
     - Slack (ps)
   * - ``hdr_valid``, ``hdr_data``
     - output register to ``hdr_data[603]``
     - +306.8
   * - ``fetch_valid``, ``fetch_data``
     - output register to ``fetch_data[30]``
     - +190.9
   * - ``hdr_ready``
     - to the east register's clock gate enable (``u_desc_out/u_gate/u_cell_split30/ENA``)
     - +140.8
   * - ``fetch_ready``
     - to ``u_engine/u_fetch_out/fetch_data[5]``
     - +86.2

The ECO therefore finds no port path to repair in the logic that the tree drives.

Sign-off
--------

``signoff run signoff/wimble_ahc.toml --record -j 10`` on the final database, in both modes at every corner, took 36 minutes::

    FAIL  electrical   12 of 13 items passed, 343 s
            fail port_buffers: 1 ports meet logic with no buffer or pad between: scan_in[5]
    FAIL  slack        32 of 36 items passed, 356 s
            fail hold/func/TT: -0.001109 ns (at least 0), u_engine/u_fill_in/record[113]$_DFF_P_/QN to u_engine/u_miss_buffer/head_entry[353]$_DFFE_PP_/SI; 1 of 22416 endpoints miss
            fail hold/func/FF: -0.017496 ns (at least 0), u_engine/u_fill_in/record[113]$_DFF_P_/QN to u_engine/u_miss_buffer/head_entry[353]$_DFFE_PP_/SI; 2 of 22416 endpoints miss
    SIGNOFF FAIL wimble_ahc (not signed off): 26 passed; failed: slack, electrical

The shift mode fails on the same two endpoints. Every other check passed, among them setup in both modes at every corner (+2.4 ps at SS in ``func``, where the flow's own extraction read +13.5 ps), slew, capacitance and fanout, the clock checks (clock-pin slew 45.3 ps), gate simulation (24 of 24 runs, after the bench fix of ``74263a5``), structure and crossings with their new entries, equivalence, DRC (0 violations), LVS, IR drop (1.48%), power (79.6 mW at the workload) and mutants (27 of 30, 20 of 20 in control logic).

- ``port_buffers``. The RTL leaves the nine scan inputs unread, so the flow's port buffering gave them none. The hold repair had put a buffer on eight of them, and ``scan_in[5]`` reached the first flop of its chain directly. The scan stitch now puts a buffer on every scan input (``flow/scan_stitch.tcl``), which no run has used yet.
- Hold. Both misses are scan shift paths from the fill register into the miss buffer, which the repair stage had found on the extracted database and could not route. The SRAM inputs, which R09 missed by up to 20.3 ps at 83 endpoints, now pass, with the 25 ps margin at their clock pins.

The pending list now holds these three rows with their figures, so the next run of the same database would give OPEN rather than FAIL.

Own checks
----------

``make -k own-checks negative test_check_floorplan`` ran beside sign-off and passed: scan shift through all nine chains of the final netlist, the four-state check after reset, the clock report with the final parasitics (skew 66.3 ps at SS and 66.4 ps at FF, insertion 274.6 ps and 203.6 ps), SLVT 16.5% of 59,931 cells, and the floorplan check with the strip (0 cells inside). Each negative test failed as it should, the new one on a copy of the placed database without the strip's blockage.

Views
-----

``make views`` (run with ``-o final``, because the scan-stitch change above would otherwise have started the flow again from placement) wrote the hand-off views from the final database in 6 minutes: GDS, netlist, SPEF, SDC, the LEF abstract and a Liberty model for each corner, each corner in a session of its own. The model SDC leaves out the flow's driving cells and its SRAM hold margin.

Before and after
----------------

.. list-table::
   :header-rows: 1

   * - Figure
     - R09
     - R10
   * - Sign-off verdict
     - 22 checks pass, 6 fail
     - 26 pass, 2 fail
   * - Setup at SS (sign-off)
     - -20.4 ps, 20 endpoints
     - +2.4 ps
   * - Hold at FF (sign-off)
     - -20.3 ps, 83 endpoints
     - -17.5 ps, 2 endpoints
   * - Slew misses at SS (sign-off)
     - 159
     - 0
   * - Clock skew at SS and FF
     - 89.2 and 80.3 ps
     - 66.3 and 66.4 ps
   * - Clock insertion at SS
     - 290.7 ps
     - 274.6 ps
   * - Worst clock-pin slew at TT
     - 63.8 ps
     - 45.3 ps
   * - Logic cells (sign-off)
     - 46,996
     - 47,100
   * - Hold buffers in the tree step
     - 2,960
     - 5,346
   * - Standard-cell area (sign-off)
     - 8,474 um2
     - 8,610 um2
   * - Detailed route
     - 1 h 34 min, 26 GB
     - 1 h 50 min, 26.1 GB
