R19: first release run of release 1.2, which failed on A1's equivalence time-out
================================================================================

R19 was meant to be release 1.2's run: one uninterrupted ``make signoff`` from an empty build folder at ``ee25e14``, on 14 threads. It ended after 3 h 13 min with exit status 2, because sign-off's ``equiv`` on revision A1 ran into its time-out. A0 and the next floorplan signed off, and every own check passed on all three levels. Release 1.2 is therefore not made. The fix, a longer time-out for the two revisions' sign-off, is at ``5e9e279``. R19b, a repeat of A1's sign-off with that fix on R19's build, was stopped unfinished by a restart of the machine (below).

The run
-------

``make signoff`` from a fresh clone at ``ee25e14`` into an empty build folder, from 14:52:42 to 18:05:54 UTC on 2026-12-23::

    SIGNOFF PASS wimble_ahc: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF FAIL wimble_ahc_a1 (not signed off): 28 passed; failed: equiv; not applicable: antenna, rebuilt, levels, faults, record
    SIGNOFF PASS wimble_ahc_eco: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

A1's ``equiv`` read::

    ERROR equiv        5 of 6 items passed, 2957 s
            error registers: 1462 of 10157 registers' next states are undecided: u_engine.u_fetch_table.count[0], ...

ABC's proof of A1's patched netlist against A1's own synthesis started at 17:16 and was stopped at 17:58, after 42 minutes, with the 1,462 registers still open. Its input (``abc.aig``, 156,090 bytes) equals the one of trial R18c, where the same proof ended after 40 minutes and passed. The difference is the load. In R18c, A1's sign-off ran at ``-j 4`` beside the ECO's stages. In R19, ``make signoff`` runs A1's and the next floorplan's sign-offs side by side, each at ``-j 6``, and the load average stood at about 17 on 15 cores. The next floorplan's ``equiv``, which compares against the same A1 synthesis, passed, but took 3,002 s, near the same limit.

Sign-off's ``patience`` multiplies every tool's time-out. Both revisions' configurations now set 8 instead of 4 (``5e9e279``). That gives the proof more time and changes no verdict rule: an undecided register still fails.

Where the time went
-------------------

.. list-table::
   :header-rows: 1

   * - Part
     - From, to (UTC)
     - Time
   * - Base flow: synthesis 2 min, floorplan 1.5, placement 7, tree 13, global route 9.5, detailed route 26.5, route repair 20, final report and GDS 5
     - 14:52:42 to 16:17:29
     - 1 h 25 min
   * - Base sign-off (own checks and negative cases beside it, to 16:28)
     - 16:17:29 to 16:38:49
     - 21 min
   * - A1 patch (16:17:42), then the route, waiting on the router lock until the base's sign-off ended
     - 16:38:49 to 16:42:02
     - 3 min of routing
   * - A1 final report and GDS, A1 synthesis
     - 16:42:02 to 16:48:37
     - 6.5 min
   * - Next floorplan's ECO from A1 (pins, route 11 min, repair 3, final report and GDS 4.5)
     - 16:48:37 to 17:09:03
     - 20.5 min
   * - A1's and the next floorplan's sign-offs, side by side (``equiv`` 2,957 and 3,002 s)
     - 17:09:05 to 17:59:07
     - 50 min
   * - A1's and the next floorplan's own checks and negative cases
     - 17:58 to 18:05:54
     - 7 min
   * - Whole run
     - 14:52:42 to 18:05:54
     - 3 h 13 min

The base's routers and sign-off did not overlap: A1's route waited 21 minutes on the lock, and the ECO's routing took it after A1's. The ECO's detailed router peaked at 26.4 GB. The two last sign-offs are the longest step, and ``equiv`` is their long pole, so the run with the longer time-out is expected to take about as long when the proofs pass as in R18c (40 minutes), and up to about 40 minutes more when a proof needs its whole time.

Figures
-------

All three levels repeat the figures of R16 (A0) and R18c (A1 and the next floorplan made from it), to the last digit that sign-off writes:

.. list-table::
   :header-rows: 1

   * - ``func``, ps
     - A0 (R19; R16 the same)
     - A1 (R19; R18c the same)
     - Next floorplan (R19)
     - Second revision of release 1.1 (R16)
   * - Setup at SS / TT / FF
     - +26.216 / +267.055 / +363.268
     - +26.209 / +267.049 / +363.290
     - +26.199 / +186.478 / +259.169
     - +26.206 / +186.948 / +257.230
   * - Hold at SS / TT / FF
     - +8.150 / +10.779 / +4.412
     - +8.150 / +10.779 / +4.412
     - +8.117 / +10.747 / +4.476
     - +8.250 / +10.850 / +4.476

The worst paths, from sign-off's reports:

.. list-table::
   :header-rows: 1

   * - Level
     - Worst setup at SS
     - Worst hold at FF
   * - A0 and A1
     - +26.2 ps, tag macro T0's read data to ``u_engine/u_lookup/u_bucket/first_rate[14]``
     - +4.4 ps, ``u_engine/u_fetch_table/g_entry[15].index_held[13]`` to ``g_entry[21].index_held[9]``
   * - Next floorplan
     - +26.2 ps, the same path
     - +4.5 ps, the same path

At FF, the worst setup path is ``fill_valid`` to ``u_engine/u_fill_in/fill_ready`` (+363.3 ps) on A0 and A1, and ``fetch_ready`` to ``u_engine/u_fetch_out/fetch_data[6]`` (+259.2 ps) on the next floorplan.

The next floorplan's setup at FF is 1.9 ps better than release 1.1's second revision, over the 1 ps that it may differ by. The data path of its worst path, ``fetch_ready`` to ``fetch_data[6]``, is the same in both, cell for cell and within 0.2 ps. The difference is where the port budget starts. The SDC times ``fetch_ready`` from the register that sign-off's ``at_mean_arrival`` finds nearest the mean clock arrival of ``clk``, and that choice moved. In R16's FF run the register was ``u_desc_out/payload_length[13]``, in R19's (as in R18c's) ``u_engine/u_fetch_table/count[215]``. Read with sign-off's own procedure on both final databases at FF, the mean arrival moved by 0.005 ps, from 164.520 to 164.515 ps, and the two registers lie 164.521 and 164.515 ps from the clock port on that measure, so the choice flipped between two registers 0.006 ps apart. On the late clock path of the timing report, though, the first register's clock (behind a clock gate) arrives at 178.1 ps and the second's at 176.2 ps. The budget therefore starts 1.9 ps earlier, and every ``fetch_ready`` path gains that much. The references at SS and TT changed the same way (SS ``u_engine/u_miss_buffer/head_state[107]`` for ``g_queue[61]``, TT ``u_engine/u_fetch_table/g_entry[25]`` for ``count[284]``), which is the -0.47 ps at TT. The mean moved with A1's wires, which add a little capacitance beside some clock wires. The layout of those paths did not change.

The patch as built
------------------

As in R18c, which the A1 stages repeat::

    [INFO FLW-0910] 13 spares connected, 3 loads moved, 25 nets rewired.
    [INFO FLW-0912] 62992 routed nets held as special nets, 2088 fences for the clock rule, 59 nets without a wire held; 25 rewired nets to route.
    [INFO FLW-0916] 62992 held nets released with their wires unchanged, 59 still without one.
    [INFO FLW-0917] The patch's wires lie on M1 M2 M3 V1 V2.

- Spares used: 13, as the plan's *Revision A1* lists them, 10 in cluster c02 and 3 in c00.
- Nets rewired (25): ``a1_count_exceed``, ``a1_count_exceed_n``, ``a1_ctrl``, ``a1_id_read_n``, ``a1_id_read_ready``, ``a1_id_read_ready_n``, ``a1_prdata0_hold_n``, ``a1_prdata0_next``, ``a1_prdata1_next``, ``a1_read_ready``, ``a1_serve_local``, ``a1_write_n``, ``a1_write_or_reset``, the tie nets ``spare_c00_low_0``, ``spare_c02_low_0`` and ``spare_c02_low_1``, ``u_apb/_0717_``, ``u_apb/_0718_``, ``u_apb/_1697_``, ``u_apb/_1794_``, ``u_apb/_1915_``, ``u_apb/_2020_``, ``u_apb_reset/_2_``, ``u_engine/u_lookup/_1002_`` and ``u_engine/u_lookup/_1168_``.
- Sign-off's ``nets_rerouted``: 25, against the goal of at most 25. ``frozen`` found no change in ``base_layers``, ``clock_tree``, ``pins``, ``pin_order``, ``outline`` and V0, V3 to V9, M4 to M9 and Pad.
- Masks changed: M1, M2, M3, V1 and V2. Every other mask is A0's.

The worst path through each net of the patch (``make a1-patch-paths``, with the parasitics and libraries of A1's sign-off in R19; tie nets carry none):

.. list-table::
   :header-rows: 1

   * - Through
     - Setup at SS
     - Hold at FF
   * - ``a1_count_exceed``, ``u_engine/u_lookup/_1168_`` (``count_exceed`` D)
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

At TT the least hold through the patch is +60.3 ps, at SS +96.3 ps. These equal R18c's figures.

A1's own checks passed: touched-instance report (``TOUCHED PASS``: 0 cells added, removed, moved or resized, 36 pins rewired as the patch says, ``rerouted nets 25  25 of the patch's 25 nets, 0 others``, 0 of 1,557 clock-tree cells and 0 of 1,559 clock nets changed), spare check with the patch's list (``PASS  used  13 spares in 2 clusters, 33 pins connected as the patch says``, the 23 complete clusters left reach every register within 55.5 um), clock report, floorplan check, scan shift, X after reset, SLVT share 16.1%, clock spacing (closest 0.054 um on M2, rule 0.036 um). Their negative cases failed as intended. The next floorplan's own checks passed with A1's list of used spares and against A1's database, and its negative cases failed as intended.

Sign-off's DRC drew the same 89 windows on A1 as in R18c. They cover 114.4 um of the patch's 1,175.7 um of wire, on 10 of the 25 nets, all near cluster c00; none lies over cluster c02 or the lookup's fix.

The layout pictures of A1 and of the next floorplan that ``scripts/layout_picture.py`` drew from R19's final databases were the same files, byte for byte, as those that it drew from the release run R20's; they are shown in R20's record.

``runs/signoff.csv`` as R19 wrote it is not committed, since it is to come from the release run.

R19b: A1's sign-off again, with the longer time-out
---------------------------------------------------

R19b was started on R19's build (``signoff run signoff/wimble_ahc_a1.toml -j 8`` into a folder of its own, at ``5e9e279``) and was stopped, unfinished, when the machine was restarted. It gave no verdict, and it is not repeated: the release run that follows R19 signs off A1 with the longer time-out from an empty build folder.

R19v: hand-off views on R19's build
-----------------------------------

``make -k views`` at ``5e9e279`` on R19's build. The base's three models were written and each passed its check, with the optimism of R16v (setup 36.4, 26.8 and 22.1 ps, hold 23.8, 18.5 and 16.2 ps at slow, typical and fast). A1's views were being written when the machine was restarted, and the next floorplan's had not started, so neither has a result from R19. In trial R18c A1's slow model failed its check on ``apb_paddr`` (+46.6 ps against a margin of 40); that miss stays listed until a run shows otherwise.
