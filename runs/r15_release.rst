R15: release 1.1
================

Release 1.1 adds spare cells to the base, keeps the clock roots' spacing rule in the I/O ECO's routing, and removes the cause of the detailed router's DRT-1231 stops. Three shorter runs prepared it, and one ``make signoff`` from an empty build folder made the release.

Preparation
-----------

R15a repeated R14 at commit ``ff76269`` (release 1.0) from an empty build on 14 threads, up to the final stage. Its figures equal R14's at every stage, so R14's DRT-1231 stops came back on the same pins:

::

    [INFO FLW-0822] 86 cells new or resized, 77 added.
    [ERROR DRT-1231] Pin u_apb_reset/stage\[1\]$_DFF_P_/SE does not have access point
    [ERROR DRT-1231] Pin u_desc_queue/g_slot\[3\].stored\[353\]$_DFF_P_/SE does not have access point
    [INFO FLW-0829] 59959 more nets unrouted for attempt 3.
    [INFO FLW-0831] Detailed route clean at attempt 3, written to 5_route.odb.

We read the two pins in the routed database and in the router's checkpoint. All three flops named in R14 (the ECO's ``u_core_regs/g_profile[7].burst[3]`` too) are SDFHx1 cells that the repair did not touch, and between the two databases only fill and decap cells changed in their rows. The access points that ``pin_access`` computes on the checkpoint equal those stored by the first route, 31 on each SE pin (3 on M1 at its east end, 28 on M2 every 36 nm), none within about 30 nm of either end of the 1 um M2 bar. What changes is the net's own wire. The first router cut each wire where it crossed the edge of one of its workers, and for these nets the cut lies inside the SE bar, on a gcell line (for ``stage[1]`` at x 27.930 um, gcell line 49, a worker edge of the first pass; its access point nearest the cut is at 27.945). A later router that keeps the wire reads the pin at the cut's truncated end in the worker on the side without an access point, and stops. Attempt 3 succeeded because it kept no wire. A scan of the checkpoint found 27 nets cut inside one of their own pins (5 scan-enable pins, 22 SRAM pins), 26 before attempt 2, and none before attempt 3. The ECO's input held 33, ``burst[3]`` among them.

The flow now unroutes those nets before the first attempt (``nets_cut_on_pins`` in ``flow/route_retry.tcl``, FLW-0838). On a copy of R15a's attempt-1 checkpoint with the 27 nets unrouted, the router's first pass ended with no DRT-1231 (1,079 violations, which later passes clear). The retry stays in the flow in case a pass cuts a new wire inside a pin.

R15b built the base with the spare cells through global routing at commit ``19d1b69``. Placement slack was +26.9 ps (R15a +26.3), global routing had no overflow and 1.1% more wire, and its repair ended at +25.1 ps of setup and +5.0 ps of hold (R15a +25.2 and +5.0). The tree changed more than the rest:

.. list-table::
   :header-rows: 1

   * - After the tree, ``clk`` at SS, placement estimate
     - R15a (no spares)
     - R15b (spares)
   * - Sinks
     - 9,478
     - 9,578
   * - Mean, latest
     - 256.4, 282.3 ps
     - 270.2, 311.6 ps
   * - Skew
     - 62.3 ps
     - 71.2 ps
   * - Ungated median, gates delayed
     - 269.5 ps, 340 of 591
     - 281.2 ps, 527 of 592
   * - Hold buffers, hold left after the tree
     - 6,610, met
     - about 7,330, -4.1 ps at ``u_park_ram_0`` ``raddr_in[3]`` (RSZ-0064)

The same run on 4 and on 14 threads gave the same tree, so the change comes from the 100 spare flops. It is the cost of clocking them from ungated leaves (see *Wimble-AHC plan*, Spare cells). Sign-off's equivalence, structure and crossings checks passed on R15b's placed database with the spares in, after the tie nets were renamed (a net and a cell of the same name stopped Yosys).

R15c ran the ECO's pin and route stages on R15a's final database at commit ``b6e693a``, on 8 threads, with the clock nets fenced while they are held (``fence_clock_rule`` in ``flow/route_retry.tcl``). The tree's non-default rule doubles the layer's spacing (0.036 um on M1 to M3, 0.048 on M4 and M5, 0.064 on M6 and M7) and lies on 11 clock nets, the roots of ``clk``, ``clk_regs``, ``apb_pclk`` and ``apb_pclk_regs``. Each of their wire shapes written under the rule gets an obstruction strip along every side, as wide as the rule's spacing less the layer's. Strips, not one larger rectangle, because the kit asks three times the spacing from an obstruction wider than the layer's minimum. The tapered ends at the pins, which the router writes without the rule in the base too, get no strip, and neither does a strip on M2 or M3 over another cell's pin::

    [INFO FLW-0838] 33 nets cut inside their own pins unrouted before the first attempt.
    [INFO FLW-0835] 1277 clock nets held as special nets with 83901 shapes.
    [INFO FLW-0840] 11 clock nets with a non-default rule fenced by 1833 obstructions, 199 left out over cell pins.
    [INFO DRT-0199]   Number of violations = 731.   (then 87, 99, 14, 14, 0)
    [INFO FLW-0837] 1277 clock nets released with their wires unchanged.
    [INFO FLW-0831] Detailed route clean at attempt 1, written to 5_route_unrepaired.odb.

The route took 19 min 52 s in one attempt (R14: 13 min 32 s on 14 threads over two attempts). The new spacing check then measured the 591 signal nets that the ECO routed (274 of them new) against the clock wires under the rule:

.. list-table::
   :header-rows: 1

   * - Layer
     - ECO shapes within twice the rule
     - Smallest spacing (um)
     - Rule (um)
   * - M3
     - 1
     - 0.054
     - 0.036
   * - M4
     - 3
     - 0.072
     - 0.048
   * - M5
     - 6
     - 0.072
     - 0.048
   * - M6
     - 3
     - 0.096
     - 0.064

Two M4 shapes lie near a tapered end of ``clk``, at 0.076 um, where the rule does not apply. The same route without the fences was not run, because its router would have overlapped the release run's in memory, so we do not know how close R14's ECO wires came to the clock.

The release candidate
---------------------

R15 was ``make signoff`` from an empty build folder at ``b6e693a`` on 14 threads, from 23:34:34 to 02:11:05 UTC (2 h 37 min). It exited with status 2:

- ``SIGNOFF PASS wimble_ahc: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record``
- ``SIGNOFF PASS wimble_ahc_eco: 29 passed; not applicable: antenna, rebuilt, levels, faults, record``
- two own checks of the base failed on the spares: ``SCAN SHIFT FAIL`` (``scan chains: 100 scan flops on no chain, for example spare_c00_SDFH_0``, every chain itself passing) and the negative case of the SLVT check (``[ERROR ODB-0368] Attempt to change master of dont_touch instance spare_c24_BUF_1``). Both are corrected at ``f506773``. On R15's build the scan shift simulation then passes and the negative case fails as intended (SLVT 99.0%). Every other own check passed on both revisions, the new spare and spacing checks included, and every other negative case failed as intended.

R15 is therefore not release 1.1. R16, the same ``make signoff`` at ``6d9e7fc``, started at 01:42:26 and is the release run. ``make views`` was not run on R15's build. ``runs/signoff.csv`` committed with this record is the one that R15 wrote.

.. list-table::
   :header-rows: 1

   * - Stage
     - Read from its log
   * - Clock tree
     - the tree of R15b; 527 of 592 gates delayed
   * - Repair on extracted parasitics
     - before: SS setup +14.4 ps, FF hold -19.8 ps at 33 endpoints, 9 slew misses; 159 cells new or resized; ``29 nets cut inside their own pins unrouted before the first attempt``; clean at attempt 1 in about 20 min (R14: 37 min, three attempts); after: SS setup +26.2 ps, FF hold +2.9 ps
   * - ECO route
     - 22 nets cut on pins unrouted; 1,559 clock nets held, 11 fenced by 1,887 obstructions; 895, 157, 148, 0 violations; ``1559 clock nets released with their wires unchanged``; clean at attempt 1
   * - ECO repair
     - no miss, nothing changed, no route

.. list-table::
   :header-rows: 1

   * - Sign-off (``func``)
     - R14 base
     - R15 base
     - R15 second revision
   * - Setup at SS / TT / FF (ps)
     - +28.0 / +287.7 / +369.7
     - +26.2 / +267.1 / +363.3
     - +26.2 / +186.9 / +257.2
   * - Hold at SS / TT / FF (ps)
     - +5.3 / +4.3 / +4.7
     - +8.2 / +10.8 / +4.4
     - +8.3 / +10.9 / +4.5
   * - ``clk`` skew at SS / FF, own report (ps)
     - 54.7 / 52.1
     - 71.6 / 66.8
     - 71.0 / 66.8
   * - Clock-pin slew, placed cells
     - 42.4 ps, 59,611
     - 53.5 ps, 61,909
     - 53.5 ps, 62,183
   * - Power, static drop
     - 79.6 mW, 1.48%
     - 80.3 mW, 1.51%
     - 80.3 mW, 1.51%

Setup at SS is 1.8 ps under R14's. Runs at a fixed commit and thread count repeat exactly here (R13 and R15a repeated R14), so this is no noise. The worst path now runs from tag macro T0's read data through the parity XNOR tree into ``u_bucket/first_rate[14]``. T0's clock pin arrives at 295.5 ps and the capture register's at 221.3 ps, 74 ps apart, where R14's worst path had 40 ps between them. The later macro feed comes from the tree that the spare flops changed. Hold did not fall (worst +4.4 ps at FF against +4.3 ps at TT).

The spare check on the base: 25 of 25 clusters complete, 750 cells (700 spares, 50 ties), every output open and every input tied, 100 spare flops on ungated leaves of ``clk``, farthest register ``u_engine/u_lookup/u_bucket/first_tokens[12]`` at 26.1 um from a complete cluster; logic cells 48,056 with spares and 47,406 without. The same on the second revision. The touched-instance report on the second revision: 274 added (0.44% of 61,909), 0 removed, moved or resized, 0 of 1,557 clock-tree cells and 0 of 1,559 clock nets changed, now comparing each wire over its whole encoding. The spacing check on the second revision passed on every layer (smallest spacing 0.054 um on M2 and M3 against 0.036, 0.072 um on M4 and M5 against 0.048, 0.096 um on M6 against 0.064).

Pictures: ``runs/img/r15_base.png`` and ``runs/img/r15_eco.png``.

What was not checked
--------------------

- The rtl check left 984 of 33,178 compare points to 64 random runs of 20,000 cycles (no difference). All are cones with a parity tree of 16 or more inputs that synthesis orders differently from the RTL, where the prover stops at its conflict limit: fetch-table entries (418 points), miss-buffer lists and heads (518), lookup decision registers and ``wd_in[63]`` of the four tag macros (25), and the bucket's first stage (23). The kept hierarchy and register names, ABC's area script (tried on a copy of synthesis) and a sign-off patience of 16 (tried on R15a's database) left the same 984.
- DRC ran on 89 of the die's 442 windows of 10 um, a fifth drawn by the check. The other 353 were not checked by the deck.
- The ECO route without the fences was not run, so the spacing of R14's ECO wires to the clock is not known.
- The spacing check does not judge the tapered clock ends at pins, which carry no rule.

The release run
---------------

R16 was ``make signoff`` from an empty build folder at ``6d9e7fc`` on 14 threads, from 01:42:26 to 04:11:16 UTC (2 h 29 min, partly beside R15's ECO). It ended with exit status 0:

- ``SIGNOFF PASS wimble_ahc: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record``
- ``SIGNOFF PASS wimble_ahc_eco: 29 passed; not applicable: antenna, rebuilt, levels, faults, record``
- every own check passed on both revisions, ``SCAN SHIFT PASS`` and ``spares check: all pass`` among them, and every negative case failed as intended.

Its sign-off figures equal R15's: setup +26.2 ps at SS, hold +8.2 / +10.8 / +4.4 ps at SS / TT / FF on the base (+8.3 / +10.9 / +4.5 ps on the second revision; sign-off reads 8.15 and 8.25 ps at SS, given here rounded half up), 61,909 and 62,183 placed cells, ``clk`` skew 71.6 ps at SS and 66.8 ps at FF. ``runs/signoff.csv`` as R16 wrote it equals R15's. ``make views`` then ran on R16's build without an error. The slow and fast models of both revisions passed the model check at all 1,356 port bits with 40 ps of setup and 25 ps of hold margin, and its negative case (the slow model given as the fast one) failed as intended with 673 misses.

Typical-corner views
--------------------

Release 1.1 had timing models for the slow and fast corners only, while sign-off times the block at SS, TT and FF as well, so a top signed off at TT had no model of the block. ``make views`` now writes a third model from the kit's TT libraries, like the others in an OpenROAD session with only its corner's libraries loaded. R16v was ``make views`` at ``1ddf84e`` on R16's build, from 04:57:31 to 05:14:11 UTC. Every flow stage reported its inputs unchanged, so the databases are R16's. The slow and fast models and their checks equal R16's, and all six models passed:

.. list-table::
   :header-rows: 1

   * - Model
     - Base: setup, hold optimism (ps)
     - Second revision: setup, hold optimism (ps)
   * - Slow
     - 36.4 (``apb_paddr[11]``), 23.8 (``req_data[106]``)
     - 36.4 (``apb_paddr[11]``), 23.8 (``req_data[106]``)
   * - Typical
     - 26.8 (``apb_paddr[11]``), 18.5 (``fill_valid``)
     - 26.7 (``apb_paddr[11]``), 19.8 (``fill_valid``)
   * - Fast
     - 22.1 (``apb_paddr[11]``), 16.2 (``fill_valid``)
     - 22.1 (``apb_paddr[11]``), 17.2 (``fill_valid``)

::

    check_views: PASS, with 40.0 ps of setup and 25.0 ps of hold margin the typ model is not optimistic against flat timing at any of 1356 port bits

The negative case failed as before, with 673 misses. The typical model was not given its own negative case. The SRAM views under every model are still typical only.
