R14: release run
================

``make signoff`` from an empty build folder at commit ``231fd53``, the same commit as R13, on 14 threads, on a new machine (R13's build was lost with its machine). It ran from 11:46:51 to 14:21:09 UTC, 2 h 34 min, without a stop or a restart of any stage, and ended with exit status 0:

- ``SIGNOFF PASS wimble_ahc: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record``
- ``SIGNOFF PASS wimble_ahc_eco: 29 passed; not applicable: antenna, rebuilt, levels, faults, record``
- every own check passed on both revisions (scan shift, X after reset, clock report, VT share, floorplan, touched-instance report), and every negative case failed as intended.

``record`` is not applicable because the run itself wrote ``runs/signoff.csv`` (``--record``); that file is committed with this record.

Stages
------

.. list-table::
   :header-rows: 1

   * - Stage
     - Time (log dates)
     - Read from its log
   * - Synthesis
     - 2 min 0 s
     -
   * - Floorplan
     - 1 min 44 s
     -
   * - Placement
     - 7 min 29 s
     -
   * - Clock tree
     - 12 min 26 s
     - the four FLW-0818 lines of R12e and R13, the same shapes and arrivals; 6,610 hold buffers
   * - Global route
     - 7 min 22 s
     -
   * - Detailed route
     - 24 min 14 s
     - peak 27.7 GB
   * - Repair on extracted parasitics
     - 36 min 59 s
     - before: SS setup +13.2 ps, FF hold -16.7 ps at 16 endpoints, one slew miss; 86 cells new or resized, 94 nets unrouted; DRT-1231 at attempts 1 and 2 (``u_apb_reset/stage[1]`` and ``u_desc_queue/g_slot[3].stored[353]``, scan-enable pins), clean at attempt 3 with every non-clock net routed again; after: SS setup +28.0 ps, hold +5.3 ps, FF setup +234.7 ps, hold +4.7 ps
   * - Final report and GDS
     - 4 min 12 s
     -
   * - Base sign-off
     - 19 min 39 s
     - SIGNOFF PASS
   * - ECO pin move
     - under 1 min
     - 290 pins moved, 274 port buffers, 0 cells of the base moved, 548 nets to reroute; tree unchanged (FLW-0905)
   * - ECO route
     - 13 min 32 s after the router lock was freed at 13:43:12
     - DRT-1231 at attempt 1 (``u_core_regs/g_profile[7].burst[3]`` SE); attempt 2: 539, 8, 0 violations; ``1277 clock nets released with their wires unchanged`` (FLW-0837)
   * - ECO repair
     - 3 min 8 s
     - no miss with extracted parasitics: SS setup +28.0 ps, hold +5.3 ps; FF setup +234.7 ps, hold +4.7 ps; nothing changed, no route
   * - ECO final report and sign-off
     - 19 min 8 s
     - SIGNOFF PASS

The flow repeated R13's figures at every stage that both reached, on a faster machine (R13's clock tree took 28 min 24 s, detailed route 51 min 30 s).

Figures
-------

.. list-table::
   :header-rows: 1

   * - Sign-off (``func``)
     - Base
     - Second revision
   * - Setup slack at SS / TT / FF
     - +28.0 / +287.7 / +369.7 ps
     - +28.0 / +185.3 / +251.0 ps
   * - Hold slack at SS / TT / FF
     - +5.3 / +4.3 / +4.7 ps
     - +5.3 / +4.3 / +4.7 ps
   * - ``shift`` mode, worst setup and hold
     - +1,027.9 ps, +4.3 ps
     - +1,027.9 ps, +4.3 ps
   * - Placed cells, cell area
     - 59,611, 8,587.9 um2
     - 59,885, 8,615.8 um2
   * - Wire length
     - 496,195 um
     - 513,214 um
   * - Power at the workload, static drop
     - 79.57 mW, 1.48% (10.3 mV)
     - 79.57 mW, 1.48% (10.3 mV)
   * - Clock-pin slew (worst), sign-off
     - 42.4 ps
     - 42.4 ps

Own clock report with the final parasitics, macro clock pins included (identical on both revisions):

.. list-table::
   :header-rows: 1

   * - Clock, corner
     - Sinks
     - Mean
     - Earliest
     - Latest
     - Skew
   * - ``clk``, SS
     - 9,478
     - 238.4
     - 207.3
     - 262.0
     - 54.7
   * - ``apb_pclk``, SS
     - 689
     - 144.0
     - 116.1
     - 153.8
     - 37.7
   * - ``clk``, FF
     - 9,478
     - 160.5
     - 138.4
     - 190.5
     - 52.1
   * - ``apb_pclk``, FF
     - 689
     - 91.1
     - 74.7
     - 97.9
     - 23.2

The earliest ``clk`` sink is ``u_engine/u_lookup/s2_word[240]``, the latest ``u_core_regs/counter[265]``; no SRAM clock pin is at either end.

The ECO's touched-instance report: 274 added (the port buffers ``eco_buffer_fill_*``), 0 removed, moved or resized, 0.46% against the limit of 1,788 (3% of 59,611); 0 of 1,275 clock-tree cells touched, 0 clock sinks touched, 0 of 1,277 clock nets changed. Sign-off's frozen check gave ``cells_added`` 274 and ``cells_moved`` 0. The ECO's port registers lie within 16.2 ps of the mean clock arrival at every corner (sign-off's clocks check, limit 62.5 ps).

``make views`` ran afterwards on this build (exit status 0): the model check passed for the slow and fast model of both revisions at all 1,356 port bits with 40 ps of setup and 25 ps of hold margin, and its negative case (the slow model given as the fast one) failed as intended.

Worst paths
-----------

Setup, ``func`` at SS, +28.0 ps: tag macro T0's read data through the hit compare into a fetch-table count register::

    Startpoint: u_engine/u_lookup/u_tag_ram_0/u_macro (rising edge-triggered flip-flop clocked by clk)
    Endpoint: u_engine/u_fetch_table/count[256]$_SDFF_PP0_ (rising edge-triggered flip-flop clocked by clk)
      0.2476 ^ u_engine/u_lookup/u_tag_ram_0/u_macro/clk (fakeram_256x64)
      0.4874 ^ u_engine/u_lookup/u_tag_ram_0/u_macro/rd_out[53] (fakeram_256x64)
      ...  six XNOR levels, the hit and the fetch table's allocation
      1.3893   data arrival time
      1.4574 ^ u_engine/u_fetch_table/count[256]$_SDFF_PP0_/CLK
     -0.0350   clock uncertainty; +0.0129 reconvergence pessimism; -0.0179 library setup time
      1.4173   data required time
      0.0280   slack (MET)

Hold, ``func`` at TT, +4.3 ps (FF +4.7 ps): a scan input between a miss-buffer register and a gated tail register::

    Startpoint: u_engine/u_miss_buffer/replay_entry[5]$_DFFE_PP_
    Endpoint: u_engine/u_miss_buffer/g_queue[63].tail_held[1]$_DFF_P_ (SI)
      0.1601 ^ launch at CLK; 0.1989 v QN; 0.2200 v hold13221/Y (BUFx2); data arrival 0.2200
      0.1997 ^ capture at CLK behind g_queue[63].u_tail_gate; uncertainty +0.0080; library hold time +0.0080
      0.2157   data required time
      0.0043   slack (MET)

What was not checked
--------------------

- The frozen clock nets keep the default spacing to the ECO's new signal wires; the clock roots' double-spacing rule is not applied to them (sign-off's routing note: nets with a non-default rule were held to the LEF's spacing).
- The ECO repair stage had nothing to repair, so its route under the held clock nets has still not run on this design.
- The detailed router's DRT-1231 retries (two in the base repair, one in the ECO route) are handled by the flow, not cured at their cause.
