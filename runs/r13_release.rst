R13: release run
================

R12 left two own checks failing on both revisions: the clock report (84.8 ps of skew at SS, against 80) and the ECO's touched-instance report (clock nets routed again). Both fixes were tried on copies of R12's databases first (R12e and R12f), and R13 then started ``make signoff`` from an empty build folder at commit ``231fd53`` on 14 threads, at 05:41:45 UTC.

R12e: far SRAM feeds on R12's placed database
---------------------------------------------

The tree step (``do-4_1_cts``) ran alone on a copy of R12's ``3_place.odb`` on 6 threads, beside other work, in 34 min 24 s.

R12's clock report put data macro D1's pin last at 292.9 ps, 54.8 ps after the register median. Its path from the ``clk`` pin, timed with R12's final parasitics at SS::

    clkbuf_regs_0_clk       (120.2,  59.9)  A  35.9  Y  68.4
    clkbuf_0_clk_regs       (111.8,  54.8)  A  69.9  Y  94.6
    clkbuf_1_1_0_clk_regs   (146.9,  54.8)  A  98.5  Y 123.3
    clkbuf_2_3_0_clk_regs   (181.0,  62.1)  A 127.7  Y 154.6   fanout 8
    clkbuf_sram_10_0        (110.7, 106.4)  A 212.7  Y 253.4
    clkbuf_sram_10          (110.7, 160.7)  A 260.1  Y 290.0

The level-two buffer drives seven branches and three long stubs to the first buffers of data macros D1, D2 and D3, placed halfway to their pins. The stub to D1 alone took 58 ps. Moving D1's first buffer along its own stub had gained only 16 ps in the trial of R12's record.

The tree step now tries each far feed from the net that feeds it, and from one or two levels above, with its first buffer next to that net's driver or halfway to the pin. It keeps the shape whose arrival lies nearest the ungated register median, and stops climbing once a whole level arrives early::

    [INFO FLW-0818] u_engine/u_data_path/u_data_ram_3/u_macro/clk fed from clknet_2_3_0_clk_regs with the first buffer next to its driver, 276.9 ps against the median 269.4 (tried 276.9, 286.1, 249.5, 237.7, 235.6, 218.5).
    [INFO FLW-0818] u_engine/u_data_path/u_data_ram_2/u_macro/clk fed from clknet_2_3_0_clk_regs with the first buffer next to its driver, 270.7 ps against the median 269.4 (tried 270.7, 272.8, 240.2, 231.3, 224.6, 210.6).
    [INFO FLW-0818] u_engine/u_data_path/u_data_ram_1/u_macro/clk fed from clknet_2_3_0_clk_regs with the first buffer halfway, 279.0 ps against the median 269.4 (tried 290.9, 279.0, 239.0, 231.1, 194.2, 189.1).
    [INFO FLW-0818] u_engine/u_data_path/u_data_ram_0/u_macro/clk fed from clknet_2_1_0_clk_regs with the first buffer halfway, 267.1 ps against the median 269.4 (tried 277.3, 267.1, 234.3, 225.4, 201.6, 195.5).

D1 keeps R12's shape, but D2 and D3 now take their first buffers next to the level-two driver, which takes the long stubs off that net and makes D1's own stub faster. The trial ran all three levels for every pin; the early stop in the committed script cuts level two and picks the same shapes from these figures.

The step then repaired setup to +25.5 ps and hold with 6,610 buffers (R12: 7,152). Timed afterwards on its output with placement parasitics and no derates:

.. list-table::
   :header-rows: 1

   * - Sinks at SS, placement estimate
     - Earliest
     - Median
     - Latest
   * - Registers
     - 220.0
     - 256.1
     - 282.3
   * - Macro pins
     - 240.7 (T3)
     -
     - 273.1 (D1)

Every macro pin now lies inside the registers' spread of 62.3 ps. At the end of R12's tree step D1 had stood 48.1 ps after the median (timed with the derates), and here 17.0 ps (without them). It drifted from 9.6 ps at the balancing to 17.0 ps through the repair and legalization, and in R12 the pin moved another 9 ps against the median between the tree step and the final parasitics.

R12f: ECO route with the clock nets held
----------------------------------------

OpenROAD's detailed router rips up and routes again any routed net next to a violation, clock nets too, and a FIXED wire or a do-not-touch net makes no difference. It never routes a special net, and reads a special net's special wires as fixed shapes. With the tree frozen, the route session therefore makes every clock net special with special wires that copy its own wire, and gives the nets their wires back after the route (``flow/route_retry.tcl``). Three details were needed:

- The router destroys every wire that is not FIXED, so each clock wire is detached during the route and attached again after it.
- The router stops on a special net's guides (DRT-0218), so the guides are taken off and put back.
- The router cannot write preferred access points for a special net (DRT-0300), so they are cleared on the clock pins. Only routing reads them.

The ECO's fingerprint of the tree now compares each clock wire exactly (a checksum of its opcodes), and a changed wire stops the stage (FLW-0906).

On the flow's gcd design with 32 signal nets unrouted, the router without the hold routed 2 of the 10 clock nets again, and with it none. On a copy of R12's ECO route input (8 threads)::

    [INFO FLW-0835] 1277 clock nets held as special nets with 83679 shapes.
    [INFO DRT-0199]   Number of violations = 449.
    [INFO DRT-0199]   Number of violations = 6.
    [INFO DRT-0199]   Number of violations = 2.
    [INFO DRT-0199]   Number of violations = 0.
    [INFO FLW-0837] 1277 clock nets released with their wires unchanged.
    [INFO FLW-0905] Clock tree's cells, connections and wires unchanged after detailed route.

.. list-table::
   :header-rows: 1

   * - ECO route
     - Violations by pass
     - Time
     - Peak memory
     - Clock nets changed
   * - R12 (14 threads)
     - 515, 30, 28, 0
     - 20 min
     - 26.4 GB
     - 11 of 1,277
   * - R12f, held (8 threads)
     - 449, 6, 2, 0
     - 32 min 53 s
     - 25.3 GB
     - 0 of 1,277

R12's route changed 11 clock nets, not the 6 that its report listed: 5 kept their entry and shape counts, which was all that the earlier fingerprint compared. The new check finds all 11 on R12's routed ECO database, and stopped the stage on gcd without the hold. The release's own check (FLW-0836) stopped it on a held wire edited on purpose.

What was not checked:

- A whole-die ``check_drc`` of the held result needed more than 35 GB and was stopped. Seven windows around the clock nets that R12 had moved showed exactly the base's markers.
- New signal wires keep the default spacing from a held clock wire. The non-default rule of the clock roots (double spacing) is not applied to them.
- The ECO's repair stage routes with the same hold, but it had nothing to repair in R12d, so the hold has not run there on this design.

R13: ``make signoff`` from an empty build folder at ``231fd53``
---------------------------------------------------------------

R13 ran both fixes in the whole flow, on 14 threads, from 05:41:45 UTC. The machine was shut down while the ECO was running, and the build folder was lost with it, so R13 is an interrupted run and settles nothing for the release. What its logs showed before the stop:

.. list-table::
   :header-rows: 1

   * - Stage
     - Time
     - Read from its log
   * - Synthesis
     - 4 min 0 s
     -
   * - Floorplan
     - about 4 min
     -
   * - Placement
     - about 19 min
     -
   * - Clock tree
     - 28 min 24 s
     - the four FLW-0818 lines exactly as in R12e; 6,610 hold buffers
   * - Global route
     - 15 min 34 s
     - no overflow, 18.80% of capacity used; setup +25.2 ps, hold +5.0 ps; 81 slew, 16 setup and 46 hold buffers
   * - Detailed route
     - 51 min 30 s
     - no violation
   * - Repair on extracted parasitics
     - 74 min
     - before: SS setup +13.2 ps, FF hold -16.7 ps at 16 endpoints; DRT-1231 in the first and second router attempts (``u_apb_reset/stage[1]`` and ``u_desc_queue/g_slot[3].stored[353]``, both scan-enable pins), clean in the third with every non-clock net routed again; after: SS setup +28.0 ps, hold +5.3 ps, FF setup +234.7 ps, hold +4.7 ps
   * - Final report
     - 7 min 27 s
     -

The base's own checks all passed on its final database (``build/checks/own.log``): scan shift, X after reset, the VT share (16.8% of 59,611 cells), the floorplan, and the clock report, and each negative case failed as intended. The clock report, macro clock pins included:

.. list-table::
   :header-rows: 1

   * - R13 base, final parasitics
     - Mean
     - Earliest
     - Latest
     - Skew
   * - ``clk`` at SS
     - 238.4
     - 207.3
     - 262.0
     - 54.7 (R12: 84.8)
   * - ``clk`` at FF
     - 160.5
     - 138.4
     - 190.5
     - 52.1 (R12: 75.8)
   * - ``apb_pclk`` at SS
     -
     -
     -
     - 37.7
   * - ``apb_pclk`` at FF
     -
     -
     -
     - 23.2

The latest ``clk`` sink is now a register (``u_core_regs/counter[265]``), not a macro pin. The base's ``signoff run --record`` ended and rewrote the base's rows of the figures file: setup +28.0 ps, hold +4.3 ps, 79.6 mW, 496,195 um of wire. Its verdict line was not read before the stop, and the file's rows are replaced by R14's record. Of the ECO, the pin stage had ended (548 nets; the tree's fingerprint unchanged after the pin move and the incremental global route), and the ECO route was waiting for the router lock that the base's sign-off held. Whether it ran, and how far, is not known.
