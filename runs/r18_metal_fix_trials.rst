R18: revision A1, trials of the metal fix
=========================================

Revision A1 is the specification's change to ``CNT_EXCEED`` and ``ID``, made on A0's final database with spare cells alone (plan, Revision A1). The trials ran the A1 stages (patch, route, final report and GDS) and sign-off of ``wimble_ahc_a1`` on R16's build, whose A0 stages all reported their inputs unchanged, so A0 is release 1.1's. They are trials, not the release run: release 1.2 needs one ``make signoff`` from an empty build folder, which was not run here.

Fix points
----------

A0's routed timing with sign-off's extracted parasitics, read before the patch was written:

.. list-table::
   :header-rows: 1

   * - Point in A0
     - Setup at SS
     - Hold at SS
   * - ``count_exceed`` D
     - +305.5 ps
     - +91.0 ps
   * - the counter's increment from ``count_exceed`` (a cycle later)
     - +603.7 ps
     - +125.4 ps
   * - ``prdata[0]`` D, ``prdata[1]`` D (``apb_pclk``)
     - +5,166.6 ps, +5,172.4 ps
     - +78.5 ps, +83.3 ps

``desc_path_error`` sits 137 um from the counter's increment and its output inverter 188 um, while ``s2_send_error`` and ``count_exceed`` sit 12 and 8 um from cluster c02. The fix therefore gates ``count_exceed``'s D input with ``s2_send_error``, and the A1 RTL says the same at the same cycle.

Trials
------

- R18a, from ``683bf22`` to ``9a4b790``, three routes of one patch: spares in clusters c00 (APB) and c02 (lookup), 22 nets rewired. The route held 62,991 nets and routed the 22 in 4 min 14 s on 8 threads, to 0 violations, with every held wire back unchanged. Sign-off's ``frozen`` failed on the layers above M3 twice, for two causes:

  - The router gave 30 port nets without a wire, unread inputs such as ``apb_paddr[0]`` and ``fill_data[240]``, access vias on V3 to M5. The route now holds nets without a wire as special nets too.
  - Three rewired nets, ``net728``, ``u_apb/_0736_`` and the tie net ``spare_c00_low_1``, had M4 or M5 in A0, and their new route on M2 and M3 removed those shapes (``VIA34 gone``). The patch now joins only nets that lie on M1 to M3 in A0, and uses clusters whose tie nets do too.

  The first route also brought ``net728`` within 0.018 um of the clock root ``clknet_0_apb_pclk_regs`` on M3, under the rule's 0.036 um, because a fence strip was left out wherever it lay over any cell's pin. Fences are now left out only over the cells on the rewired nets. The spacing check then read 0.054 um at the closest.
- R18b, at ``f6e5ca8``: all nine spares in cluster c02, 20 nets rewired. ``SIGNOFF FAIL wimble_ahc_a1``, failing only ``electrical`` and ``record`` (the trial ran without ``--record``). ``frozen`` passed all 20 items, and ``equiv`` and ``rtl`` passed. At SS, 8 pins were over the 0.32 ns slew limit, the worst ``spare_c02_NAND2_1/A`` at 0.370 ns. Three APB drivers (INVx1 ``u_apb/_2098_``, NAND2x1 ``u_apb/_3464_`` and AOI221x1 ``u_apb/_3479_``) drove about 70 um each to c02. The I/O ECO from R18b's database also stopped in its pin stage on GRT-0029 (``does not have geometries below the max routing layer (M3)``). The route's ``set_routing_layers`` is kept in the database, so the route now sets the flow's layers back before it writes.
- R18c, at ``dc66ae3`` (configuration at ``f8e0edc``): the patch as the plan gives it, 13 spares, 10 in c02 and 3 in c00, 25 nets rewired. The three weak APB nets are buffered or inverted by c00's BUFx2 and INVx2 spares, whose inputs sit on c00's tie net ``spare_c00_low_0``, which lies on M1 to M3.

R18c
----

The A1 stages took 7 min 29 s on 14 threads, from the patch to the GDS::

    [INFO FLW-0910] 13 spares connected, 3 loads moved, 25 nets rewired.
    [INFO FLW-0912] 62992 routed nets held as special nets, 2088 fences for the clock rule, 59 nets without a wire held; 25 rewired nets to route.
    [INFO FLW-0916] 62992 held nets released with their wires unchanged, 59 still without one.
    [INFO FLW-0917] The patch's wires lie on M1 M2 M3 V1 V2.

The worst paths through the patch, with sign-off's parasitics of R18c:

.. list-table::
   :header-rows: 1

   * - Through
     - Setup at SS
     - Hold at FF
   * - ``a1_count_exceed`` (``count_exceed`` D)
     - +259.5 ps, from ``u_bucket/second_shortfall[0]``
     - +40.7 ps, from ``s2_send_error``
   * - ``u_engine/u_lookup/_1002_`` (``s2_send_error``, one more load)
     - +940.8 ps
     - +35.3 ps, to ``desc_valid``
   * - ``a1_prdata0_next``, ``a1_prdata1_next``
     - +4,841.5 ps, +4,927.3 ps, from ``apb_paddr[11]``
     - +126.1 ps, +128.2 ps, from ``apb_penable``
   * - ``u_apb/_1697_`` (``serve_local`` inverted)
     - +4,885.8 ps
     - +72.3 ps, to ``prdata[9]``
   * - ``u_apb_reset/_2_``
     - +8,989.9 ps
     - +47.3 ps, to ``prdata[30]`` SI

Sign-off of R18c, ``signoff run signoff/wimble_ahc_a1.toml --record -j 4`` from 12:47 to 13:35 UTC, beside the ECO's stages and sign-off::

    SIGNOFF PASS wimble_ahc_a1: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

``record`` had no row of ``wimble_ahc_a1`` to compare and wrote one. That row is not committed, because ``runs/signoff.csv`` is to be written by the release run. ``equiv`` took 2,831 s and ``rtl`` 1,566 s, and ``rtl`` left 937 compare points to random cycles (A0 in R16: 936), none of them ``count_exceed``, ``prdata[0]`` or ``prdata[1]``. The goal on ``nets_rerouted`` read 25, at most 25, and ``frozen`` found 0 changes in ``base_layers``, ``clock_tree``, ``pins``, ``pin_order``, ``outline`` and each of V0, V3 to V9, M4 to M9 and Pad. Slack equals A0's (R16) but for the last digit:

.. list-table::
   :header-rows: 1

   * - ``func``, ps
     - A0 (R16)
     - A1 (R18c)
   * - Setup at SS / TT / FF
     - +26.216 / +267.055 / +363.268
     - +26.209 / +267.049 / +363.290
   * - Hold at SS / TT / FF
     - +8.150 / +10.779 / +4.412
     - +8.150 / +10.779 / +4.412

The first paths of sign-off's setup and hold reports at SS and FF start and end at the same registers as in R16. The patch's own paths, in the table above, keep at least +259.5 ps of setup and +35.3 ps of hold.

A1's own checks (``make -k a1-checks a1-negative``) all passed, and every negative case failed as intended:

- touched-instance report: 0 instances added, removed, moved, reoriented or resized, fill included; 12 instances rewired; ``rerouted nets 25  25 of the patch's 25 nets, 0 others``; 0 of 1,557 clock-tree cells and 0 of 1,559 clock nets changed, ``TOUCHED PASS``. Its negative case, one cell moved, one pin rewired outside the patch and one net unrouted, failed on all three.
- spare check with the patch's list: ``PASS  used  13 spares in 2 clusters, 33 pins connected as the patch says``, every other spare unused and tied; ``INFO  reach  ... u_core_regs/counter\[61\]$_SDFF_PP0_ at 55.5 um (base limit 30)`` for the 23 clusters left complete. Its negative cases, an unlisted spare's output connected and a listed spare's pin moved, and A0's database checked against A1's list, failed as intended.
- clock report, scan shift on A1's netlist, X after reset on the A1 RTL, SLVT share (16.1%) and the floorplan check: pass, with A0's figures.
- clock spacing of the patch's wires: the closest is 0.054 um on M2 from a wire under the rule (0.036 um), none below it.

Sign-off's DRC deck ran on 89 of the die's 442 windows of 10 um. Of the patch's 1,175.7 um of wire, 114.4 um lie in drawn windows, on 10 of the 25 nets, all on the APB side near cluster c00. No window covered cluster c02 or the lookup's fix, so the patch's wires there were not checked by the kit's deck, only by the router's own rule check (0 violations) and sign-off's ``routing`` check.

.. image:: img/r18c_a1.png

Revision A1 (R18c): cells blue, clock buffers red, macros grey, the patch's 25 nets magenta. The APB nets run along the south edge to cluster c02, the lookup's fix sits beside it.

The bench and the negative case
-------------------------------

The A1 bench is the base's bench with ``WIMBLE_AHC_A1`` defined, from A1's design file. On the patched copy all twelve runs pass, in about 10 s together. Against A0's RTL, ``make a1-bench-negative`` ran ``+test=errors +seed=7``, ``+test=apb`` and ``+test=core_reset +seed=3``, and each failed as intended::

    BENCH FAIL at cycle 1248: ID (000) reads 41484301, expected 41484302
    BENCH FAIL at cycle 12336: known sequence: CNT_EXCEED 2, expected 1
    BENCH FAIL at cycle 13032: error run: CNT_EXCEED 145, expected 63
    PASS: the A1 bench passes on the A1 RTL and fails on the A0 RTL's CNT_EXCEED and ID

``+test=errors +seed=7`` sends 82 path-error descriptors, each with ``conform`` clear, which is the difference between the two counts above. The reset run sends none, so on A0's RTL it fails on ``ID`` alone.

The next floorplan from A1
--------------------------

``make eco`` then made the next floorplan's revision from R18c's A1 database, on 8 threads beside A1's sign-off, in 28 min 7 s: 22 nets cut inside their own pins unrouted before the first attempt, 1,559 clock nets held and 11 of them fenced by 1,887 obstructions, 642, 154, 148 and 0 violations, ``1559 clock nets released with their wires unchanged``, clean at attempt 1. The repair found no miss and changed nothing. ``make eco-signoff`` took 42 min 6 s::

    SIGNOFF PASS wimble_ahc_eco: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

Its ``equiv`` and ``rtl`` compare with A1's synthesis and the A1 RTL (2,397 s and 1,015 s). The own checks passed: 274 port buffers added (0.44%), 0 of 1,557 clock-tree cells and 0 of 1,559 clock nets changed against A1 (``TOUCHED PASS``); the spare check with A1's list, ``PASS  used  13 spares in 2 clusters, 33 pins connected as the patch says``; the clock report, the floorplan check with the 290 moved pins, and the clock spacing check (0.054 um at the closest on M2 and M3, 0.072 um on M4 and M5). Every negative case failed as intended.

.. list-table::
   :header-rows: 1

   * - ``func``, ps
     - Second revision from A0 (R16)
     - Next floorplan from A1 (R18c)
   * - Setup at SS / TT / FF
     - +26.206 / +186.948 / +257.230
     - +26.199 / +186.478 / +259.169
   * - Hold at SS / TT / FF
     - +8.250 / +10.850 / +4.476
     - +8.117 / +10.747 / +4.476

Setup at FF is 1.9 ps better than R16's, more than the 1 ps that the next floorplan may differ by. Its worst path runs from the ``fetch_ready`` port, at the ECO's 680 ps budget, to ``u_engine/u_fetch_out/fetch_data[6]``, a port path that the ECO buffers and routes again on a database that now carries A1's wires. R16's worst path at FF was not kept, since this trial ran in R16's build folder and replaced the ECO's sign-off folder, so the two routes of that path were not compared. Every other figure lies within 0.5 ps of R16's.

.. image:: img/r18c_eco.png

The next floorplan from A1 (R18c): wires on M2 (light blue), M3 (green), M4 (orange), M5 (red), M6 (purple) and M7 (dark blue), macros grey, the clock-gap blockage pink, pins orange, the fill bus on the north half of the west edge.

Not done
--------

- The release run. Release 1.2 needs one uninterrupted ``make signoff`` from an empty build folder at its commit, with SIGNOFF PASS for all three levels, then ``make views`` for all three. It was not run here.
- ``make views-a1`` ran on R18c's build at ``bc4b0c5`` and failed, a listed miss. It wrote the slow, typical and fast models, but the slow model's check found 10 misses, all on ``apb_paddr`` setup arcs: ``most optimistic port apb_paddr[11], model 5027.2 ps against flat 4980.6 ps (+46.6 ps)``, over the 40 ps margin that the integration notes ask of the top. A0's slow model reads +36.4 ps on the same port (R16v). The patch's 70 um APB wires to cluster c02 lie on those paths, which keep about 5 ns of setup slack, so the miss is in the model's accuracy, not in the block's timing. The typical and fast models were not checked, since the recipe stops at the first failing corner.
- ``make signoff`` in its new order (A1, then the ECO, then both sign-offs side by side, with A1's route, the ECO's routing and A1's sign-off on the router lock) was not run as one command. Its parts ran by hand in that order, A1's sign-off at ``-j 4`` beside the ECO's stages and sign-off.

