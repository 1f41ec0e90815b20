R11: one make signoff from an empty build folder
================================================

``make signoff`` ran once from an empty build folder at commit ``11bcbf7`` on 10 threads, with nobody stopping or restarting a stage. It started at 15:12:43 UTC. Beside the flow of R10 it had three changes:

- The scan stitch buffers every scan input (``scan_in_buffer_0`` to ``_8``, BUFx2 at the chain's first flop), for R10's ``port_buffers`` miss.
- The repair stage on the routed database (``flow/route_repair.tcl``) stands between the router and the final stage. It extracts in a session of its own, repairs what the extracted parasitics show, unroutes the nets that it changed and routes them again. The design repair runs only where an extracted net breaks a limit, and the router does not run when no net changed. A pin that loses its access (DRT-1231) makes it unroute that net as well and route again, and a second failure makes it route every signal net again.
- The own checks run beside ``signoff``, with their output in ``build/checks/own.log``.

Stage times
-----------

.. list-table::
   :header-rows: 1

   * - Stage
     - Time
     - Notes
   * - Synthesis
     - 5 min
     - 
   * - Floorplan
     - 4 min
     - 
   * - Placement
     - 22 min
     - global placement 9:38, scan stitch, resize 4:51, detailed placement with its repair 6:59
   * - Clock tree
     - 24 min
     - hold repair 14 min
   * - Global route
     - 21 min
     - with the repair on global-route parasitics
   * - Detailed route
     - 1 h 29 min
     - 26.6 GB
   * - Repair stage
     - 58 min
     - two extractions, repair, pin access 7 min, detailed route 37 min (31.4 GB)
   * - Final stage
     - 14 min
     - fill, extraction and report 12:44, GDS
   * - Sign-off and own checks
     - 38 min
     - side by side; ``signoff`` on 10 cores

The whole run took 4 h 34 min of wall time (``/usr/bin/time``: 4:33:53, at most 32.2 GB resident) and ended at 19:46:37 UTC.

Placement and clock tree
------------------------

The stitch built nine chains through 10,157 scan flops and put a BUFx2 on every scan input that had none. The placement repair met setup at +27.7 ps against the 25 ps margin, and the area after placement was 22,505 um2 (55%).

The tree step delayed 143 of the 590 clock gates::

    [INFO FLW-0816] 143 of 590 clock gates delayed, 0 by two buffers; against the ungated median of 269.4 ps,
        68 gates are still early and 37 late by more than 8.0 ps.

R10 had delayed 300 gates and left 19 early. A copy of the tree step on this run's placed database, stopped before the timing repair and writing the gaps at each step, showed why 68 were left: every one of them had been 4 to 8 ps early (under the limit) and became 8 to 17 ps early once the others had their buffers. A buffer ahead of a gate presents less load than the gate's clock pin, so the net above speeds up, and so do the gates that share it. The step now runs in rounds (commit after this run); on the same database three rounds delayed 143, 68 and 22 gates and left 7 early, at most 12.5 ps. This run used the single round.

The timing repair met setup at +25.3 ps and found 3,911 hold endpoints; it ended at +10.0 ps with 4,481 hold buffers in 822 s (R10: 5,346 in 1,155 s). The worst endpoint at the end was a miss-buffer queue register's scan input, no longer a scan input port.

Global and detailed route
-------------------------

No overflow, with 19.12% of the resources used. The repair with global-route parasitics resized 113 cells and added 10 buffers for setup (+25.1 ps) and 84 hold buffers (+5.0 ps); the area was then 23,294 um2 (57%). The detailed route took 1 h 29 min on 10 threads and 26.6 GB and ended with no violation: 14,399 after the first pass, then 2,390, 2,027, 83, 6, 5, 5 and 0. Wire length 505,979 um, 648,181 vias.

Repair stage
------------

The stage's first extraction::

    [INFO FLW-0821] before, slow: setup 10.6 ps at 0 endpoints, hold 10.2 ps at 0, slew 1, capacitance 0, fanout 0
    [INFO FLW-0821] before, fast: setup 221.3 ps at 0 endpoints, hold -2.3 ps at 5, slew 0, capacitance 0, fanout 0

One slew miss made the design repair run, and with its 20% margins on placement estimates it added 36 buffers on 33 nets and resized 4 cells, more than the one miss needed. The timing repair raised the 5 setup endpoints under the 25 ps margin to +25.6 ps (one cell resized) and added 70 hold buffers for 53 endpoints under 5 ps. In all 111 cells were new or resized and 106 added; 113 of the 219 changed nets still had wires, which were destroyed. The router then ran on the whole design and kept the other wires: pin access 7 min, then 1,025, 98, 82, 1, 1 and 0 violations in 37 min, 31.4 GB at the peak. No pin lost its access (no DRT-1231). The second extraction::

    [INFO FLW-0821] after, slow: setup 25.8 ps at 0 endpoints, hold 10.0 ps at 0, slew 0, capacitance 0, fanout 0
    [INFO FLW-0821] after, fast: setup 221.6 ps at 0 endpoints, hold 5.0 ps at 0, slew 0, capacitance 0, fanout 0

Before this run the stage had been tried once more on a copy of R10's routed database, with 5 threads (59 hold buffers, 138 changed nets). Its router reached 204 violations after the first pass and 75 at 80% of the second without DRT-1231, and was then stopped to free memory for this run's router.

Sign-off
--------

``signoff run signoff/wimble_ahc.toml --record -j 10`` on the final database took 34 minutes (2,139 s for the slowest group)::

    FAIL  electrical   13 of 14 items passed, 340 s
            fail pending/port_buffers: nothing fails under the pending row wimble_ahc:electrical:port_buffers: remove the row
    FAIL  slack        36 of 38 items passed, 352 s
            fail pending/hold/*/FF: nothing fails under the pending row wimble_ahc:slack:hold/*/FF: remove the row
            fail pending/hold/*/TT: nothing fails under the pending row wimble_ahc:slack:hold/*/TT: remove the row
    SIGNOFF FAIL wimble_ahc (not signed off): 26 passed; failed: slack, electrical; not applicable: frozen, antenna, rebuilt, levels, faults, record

Every measured item passed; the verdict failed only because the three pending rows of R10's misses no longer had anything under them, which the tool counts as a failure. Figures: setup +14.0 ps and hold +4.9 ps (worst over both modes and all corners), 47,100 logic cells, 8,610.4 um2 of standard cells, 505,870 um of wire, 79.4 mW at the workload, 45,922 timed endpoints. DRC, LVS, IR drop, gate simulation (24 of 24), mutants, coverage, crossings, structure and equivalence passed. The rows were removed at ``b521f15``, and ``make signoff`` ran again on the same build folder (R11b below).

R11b: make signoff again
------------------------

At ``b521f15``, which differs from ``11bcbf7`` only in ``signoff/pending`` and ``runs/signoff.csv``, ``make signoff`` ran again on R11's build folder. Every stage found its inputs unchanged (``synth: inputs unchanged`` through ``final: inputs unchanged``), so only sign-off and the own checks ran, in 43 minutes::

    PASS  electrical   13 of 13 items passed, 345 s
    PASS  slack        36 of 36 items passed, 354 s
    SIGNOFF PASS wimble_ahc: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

Worst slacks by mode and corner, from its reports:

.. list-table::
   :header-rows: 1

   * - Mode
     - Setup SS
     - Setup TT
     - Setup FF
     - Hold SS
     - Hold TT
     - Hold FF
   * - ``func``
     - +14.0
     - +282.3
     - +386.8
     - +10.0
     - +7.6
     - +4.9
   * - ``shift``
     - +1,009.2
     - +1,084.2
     - +1,126.5
     - +10.0
     - +7.6
     - +4.9

IR drop 1.48% on VDD and 1.40% on VSS, worst at park macro P1; clock-pin slew 44.8 ps; power 79.4 mW at the workload. The own checks passed again, and the make target ended with status 0.

This is the base's first SIGNOFF PASS. It is not an uninterrupted run from an empty build folder ending in SIGNOFF PASS: that run (R11) ended in FAIL on the stale rows, and this one reused its stages.

Worst paths
-----------

From sign-off's reports (R11b, the same database). Setup, ``func`` at SS: the miss buffer's pointer into the read address of park macro P1, whose clock comes from its own buffer on the register tree::

    Startpoint: u_engine/u_miss_buffer/pointer[3]$_SDFFE_PP0P_
    Endpoint: u_engine/u_miss_buffer/u_park_ram_1/u_macro
        12    8.5703    0.0928    0.1042    0.3493 v u_engine/u_miss_buffer/pointer[3]$_SDFFE_PP0P_/QN (SDFHx1_ASAP7_75t_L)
         2   21.5184    0.0546    0.0346    1.3496 ^ u_engine/u_miss_buffer/place7644/Y (BUFx6f_ASAP7_75t_L)
                                            1.3759   data arrival time
                                 -0.0350    1.4233   clock uncertainty
                                  0.0166    1.4399   clock reconvergence pessimism
                                 -0.0500    1.3899   library setup time
                                            1.3899   data required time
                                           -1.3759   data arrival time
                                            0.0140   slack (MET)

Hold, ``func`` at FF: a request input into its input register, timed from the mean clock arrival that the port budget counts from::

    Startpoint: req_data[12] (input port clocked by clk)
    Endpoint: u_engine/u_input/held_request[12]$_DFFE_PP_
         1    2.3624    0.0088    0.0026    0.1475 v req_data[12] (in)
         1    0.6085    0.0052    0.0082    0.2153 v u_engine/u_input/_880_/Y (AO21x1_ASAP7_75t_SL)
                                            0.2153   data arrival time
                                  0.0080    0.2038   clock uncertainty
                                  0.0000    0.2038   clock reconvergence pessimism
                                  0.0066    0.2104   library hold time
                                           -0.2153   data arrival time
                                            0.0049   slack (MET)

Own checks
----------

Beside sign-off, ``make -k own-checks negative test_check_floorplan`` passed, and each negative test failed as it should. The clock report with the final parasitics::

    corner clock      sinks     mean      min      max     skew  result
    slow   clk         9478    238.6    204.6    273.3     68.7  pass
    slow   apb_pclk     689    144.5    116.6    153.5     36.9  pass
    fast   clk         9478    162.5    135.5    202.1     66.6  pass
    fast   apb_pclk     689     91.0     74.2     96.8     22.6  pass

SLVT was 16.6% of 59,881 cells; the floorplan check passed with the strip (0 cells inside) and nine chains through all 10,157 scan flops; scan shift through every chain of the final netlist and the four-state check after reset passed.

ECO port budgets
----------------

The final database timed at SS with its SPEF and the ECO's functional constraints (header ports 625 ps, fetch ports 680 ps outside the block):

.. list-table::
   :header-rows: 1

   * - Ports
     - Worst path
     - Slack (ps)
   * - ``hdr_valid``, ``hdr_data``
     - output register to ``hdr_data[600]``
     - +307.6
   * - ``fetch_valid``, ``fetch_data``
     - output register to ``fetch_data[8]``
     - +155.5
   * - ``hdr_ready``
     - to the east register's clock gate enable (``u_desc_out/u_gate/u_cell_split28/ENA``)
     - +159.7
   * - ``fetch_ready``
     - to ``u_engine/u_fetch_out/fetch_data[6]``
     - +91.0

Found after the run
-------------------

Timing R10's final database with the flow's SDC and with the functional mode's, on sign-off's SS parasitics, showed where R10's 11.1 ps between the repair stage's setup figure and sign-off's came from. The flow's SDC gives the SRAM clock pins 33 ps of hold uncertainty by ``set_clock_uncertainty -hold`` on the pins, and an uncertainty on a pin replaces the clock's there, setup included. The flow therefore timed the tag macros' write data without the 35 ps of setup uncertainty (+37.4 ps in the flow against +2.4 ps at sign-off on the same path). The flow's SDC now sets both at those pins (commit after this run). In R11 the SRAM inputs had enough slack that sign-off still passed (+14.0 ps).

Before and after
----------------

.. list-table::
   :header-rows: 1

   * - Figure
     - R10
     - R11
   * - Sign-off verdict
     - 26 pass, 2 fail
     - every measured check passes (R11b: SIGNOFF PASS, 28)
   * - Setup at SS (sign-off)
     - +2.4 ps
     - +14.0 ps
   * - Hold at FF (sign-off)
     - -17.5 ps, 2 endpoints
     - +4.9 ps
   * - Clock skew at SS and FF
     - 66.3 and 66.4 ps
     - 68.7 and 66.6 ps
   * - Hold buffers in the tree step
     - 5,346
     - 4,481
   * - Repair stage on the routed database
     - out of the chain
     - 111 cells, 37 min of routing, no DRT-1231
   * - Detailed route
     - 1 h 50 min, 8 threads
     - 1 h 29 min, 10 threads
   * - Whole run
     - restarted by hand
     - 4 h 34 min, one make signoff
