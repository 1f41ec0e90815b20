R20: release 1.2
================

R20 is release 1.2's run: one uninterrupted ``make signoff`` from a fresh clone at ``8da4f7d`` into an empty build folder, on 14 threads, from 18:38:02 to 22:37:26 UTC on 2026-12-23 (3 h 59 min). It ended with exit status 0::

    SIGNOFF PASS wimble_ahc: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS wimble_ahc_a1: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
    SIGNOFF PASS wimble_ahc_eco: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

Every own check passed on all three levels, and every negative case failed as intended. ``runs/signoff.csv`` is the file that this run wrote. The commit differs from R19's (``ee25e14``) by the longer time-out of the two revisions' sign-offs (``patience`` 8), the patch-path report ``make a1-patch-paths``, the views recipe that checks every corner before it fails, and the docs.

Where the time went
-------------------

.. list-table::
   :header-rows: 1

   * - Part
     - From, to (UTC)
     - Time
   * - Base flow: synthesis 3 min, floorplan 2.5, placement 12, tree 16, global route 11, detailed route 31.5, fill and route repair 23, final report and GDS 5.5
     - 18:38:02 to 20:22:51
     - 1 h 45 min
   * - Base sign-off, with its own checks and negative cases beside it
     - 20:22:51 to 20:53:25
     - 30.5 min
   * - A1 patch (20:23:04), then the route, which waited on the router lock until the base's sign-off had ended
     - 20:53:25 to 20:57:55
     - 4.5 min of routing
   * - A1 final report and GDS, A1 synthesis
     - 20:57:55 to 21:05:51
     - 8 min
   * - Next floorplan's ECO from A1 (pins 1.5 min, route 14.5, repair 5, final report and GDS 7)
     - 21:05:51 to 21:33:40
     - 28 min
   * - A1's and the next floorplan's sign-offs, side by side (``equiv`` 3,335 and 3,242 s)
     - 21:33:40 to 22:29:17
     - 56 min
   * - A1's and the next floorplan's own checks and negative cases
     - 22:29:17 to 22:37:26
     - 8 min
   * - Whole run
     - 18:38:02 to 22:37:26
     - 3 h 59 min

R20 took 46 minutes longer than R19. Other work shared the machine for part of it: the test command ``make ci`` of ``.ci/run`` (18:39 to 19:00, during synthesis and placement) and the model-derate probe below (during the base's sign-off and the ECO's route). The base flow took 20 minutes more than in R19 and the base's sign-off 9.5 more. A1's ``equiv`` ran 3,335 s (56 minutes), over the 42-minute time-out at which it failed in R19, and passed within the doubled time-out. The base's routers and sign-off did not overlap: A1's route waited on the lock until the base's sign-off had ended, and the ECO's routing took it after A1's. The ECO's detailed router peaked at 26.7 GB.

Figures
-------

Setup and hold of each level, from sign-off's figures, repeat R19's to the last digit that sign-off writes, and so R16's on A0 and R18c's on A1:

.. list-table::
   :header-rows: 1

   * - ``func``, ps
     - A0
     - A1
     - Next floorplan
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

In ``shift`` every level reads +1,029.9 ps of setup at SS and the hold of ``func``. Cell area is 8,812.04 um2 on all three; A1's wire length is 505,523 um (A0 504,440) and the next floorplan's 522,944 um.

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

On A1, the worst setup and hold path of each corner starts and ends at the same registers as on A0, and none of them passes through the patch. Hold is A0's to the last digit; setup moves by 0.007 ps at SS, 0.006 ps at TT and 0.022 ps at FF. Where along those paths the fractions of a ps come from was not traced; the patch's wires add a little capacitance next to some clock and signal wires, and the port budgets' reference register can move with the mean clock arrival, as on the next floorplan. The next floorplan's setup at FF is 1.9 ps better than release 1.1's second revision, over the 1 ps that it may differ by. R19's record gives the cause, which this run repeats: the register that sign-off's ``at_mean_arrival`` picks as the reference of the ``fetch_ready`` budget moved, between two registers 0.006 ps apart on its measure, to one whose clock arrives 1.9 ps earlier on the late clock path; the data path of the worst path is the same cell for cell. Its setup at TT is 0.47 ps worse, by the same cause.

The patch as built
------------------

::

    [INFO FLW-0910] 13 spares connected, 3 loads moved, 25 nets rewired.
    [INFO FLW-0912] 62992 routed nets held as special nets, 2088 fences for the clock rule, 59 nets without a wire held; 25 rewired nets to route.
    [INFO FLW-0916] 62992 held nets released with their wires unchanged, 59 still without one.
    [INFO FLW-0917] The patch's wires lie on M1 M2 M3 V1 V2.

- Spares used: 13, as the plan's *Revision A1* lists them, 10 in cluster c02 and 3 in c00.
- Nets rewired (25): ``a1_count_exceed``, ``a1_count_exceed_n``, ``a1_ctrl``, ``a1_id_read_n``, ``a1_id_read_ready``, ``a1_id_read_ready_n``, ``a1_prdata0_hold_n``, ``a1_prdata0_next``, ``a1_prdata1_next``, ``a1_read_ready``, ``a1_serve_local``, ``a1_write_n``, ``a1_write_or_reset``, the tie nets ``spare_c00_low_0``, ``spare_c02_low_0`` and ``spare_c02_low_1``, ``u_apb/_0717_``, ``u_apb/_0718_``, ``u_apb/_1697_``, ``u_apb/_1794_``, ``u_apb/_1915_``, ``u_apb/_2020_``, ``u_apb_reset/_2_``, ``u_engine/u_lookup/_1002_`` and ``u_engine/u_lookup/_1168_``.
- Sign-off's ``nets_rerouted``: 25, against the goal of at most 25. ``frozen`` found no change in ``base_layers``, ``clock_tree``, ``pins``, ``pin_order``, ``outline`` and the layers V0, V3 to V9, M4 to M9 and Pad.
- Masks changed: M1, M2, M3, V1 and V2. Every other mask is A0's.

The worst path through each net of the patch, from ``make a1-patch-paths`` on this run's build (A1's sign-off parasitics and libraries; the tie nets carry no timed path):

.. list-table::
   :header-rows: 1

   * - Through
     - Setup at SS
     - Hold at FF
   * - ``a1_count_exceed``, ``a1_count_exceed_n``, ``u_engine/u_lookup/_1168_`` (``count_exceed`` D)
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

The least setup slack through the patch is +259.5 ps at SS (+546.1 at TT, +708.2 at FF), the least hold slack +35.3 ps at FF (+60.3 at TT, +96.3 at SS), all on the lookup's fix. These equal R18c's and R19's figures.

A1's own checks: touched-instance report (``TOUCHED PASS``: 0 cells added, removed, moved or resized; 36 pins rewired, as the patch says; ``rerouted nets 25  25 of the patch's 25 nets, 0 others``; 0 of 1,557 clock-tree cells and 0 of 1,559 clock nets changed), spare check with the patch's list (``PASS  used  13 spares in 2 clusters, 33 pins connected as the patch says``; the 23 complete clusters left reach every register within 55.5 um), clock report (``clk`` skew 71.6 ps at SS and 66.8 ps at FF, as A0), floorplan check, scan shift, X after reset, SLVT share 16.1%, clock spacing (closest ECO shape 0.054 um from a clock wire on M2, rule 0.036 um). Their negative cases failed as intended. The next floorplan's own checks passed with A1's list of used spares and against A1's database (274 ECO cells, 0 of 1,559 clock nets changed), and its negative cases failed as intended.

DRC windows over the patch
--------------------------

Sign-off's ``drc`` on A1 drew 89 windows. ``scripts/probe_drc_windows.py`` on this run's draw and A1's final database (each window taken as the common extent of its V1 to V5 shapes, each wire segment counted by its centre line) reads::

    probe: 89 windows; patch wire 1154.5 um on 25 nets, 46.3 um inside windows, on 6 nets: a1_ctrl a1_prdata0_hold_n a1_write_n u_apb/_0718_ u_apb/_1697_ u_apb/_2020_

So the draw covered 4% of the patch's wire, all in the APB logic near cluster c00, where four windows lie within 10 um of the cluster's centre. No window lies within 10 um of cluster c02, and none covers the lookup's fix (``a1_count_exceed``, ``_1002_``, ``_1168_``). The rest of the patch's wiring was checked by the router's own DRC, which ended with no violation, and not by the sign-off deck. R19's record gave 114.4 um on 10 nets from a different measurement (by shape, not by centre line), whose script was not kept; the two figures are not comparable.

Layout
------

.. image:: img/r20_a1.png

Revision A1 (R20): cells blue, clock buffers red, macros grey, the patch's 25 nets magenta.

.. image:: img/r20_eco.png

The next floorplan made from A1 (R20): wires on M2 (light blue), M3 (green), M4 (orange), M5 (red), M6 (purple) and M7 (dark blue), macros grey, the clock-gap blockage pink, pins orange.

R20v: hand-off views
--------------------

``make -k views`` at ``8da4f7d`` on R20's build, from 22:39:38 to 23:08:59 UTC, wrote the LEF abstract, the slow, typical and fast timing models, the netlist, SPEF, GDS and SDC of each level and checked each model against flat timing with the integration notes' margins (40 ps of setup, 25 ps of hold). It ended with exit status 2: the slow models of A1 and of the next floorplan fail their check, a listed miss. Every other model passed at all 1,356 port bits, and the negative case (the base's slow model checked as its fast one) failed as intended.

.. list-table::
   :header-rows: 1

   * - Level, model
     - Worst setup optimism (ps)
     - Worst hold optimism (ps)
     - Check
   * - A0, slow / typical / fast
     - 36.4 / 26.8 / 22.1 (``apb_paddr[11]``)
     - 23.8 (``req_data[106]``) / 18.5 / 16.2 (``fill_valid``)
     - pass, pass, pass
   * - A1, slow / typical / fast
     - 46.6 / 34.9 / 28.4 (``apb_paddr[11]``)
     - 23.8 (``req_data[106]``) / 18.5 / 16.2 (``fill_valid``)
     - **fail**, pass, pass
   * - Next floorplan, slow / typical / fast
     - 46.6 / 34.9 / 28.4 (``apb_paddr[11]``)
     - 23.8 (``req_data[106]``) / 20.0 / 17.3 (``fill_valid``)
     - **fail**, pass, pass

The slow models of A1 and of the next floorplan are optimistic by more than 40 ps on ten ``apb_paddr`` bits (``[2]`` to ``[11]``, +41.1 to +46.6 ps), the figures of trial R18c. A0's figures equal R16v's. The cause is in the next section: the models carry no on-chip-variation derate, and A1's patch lengthens the ``apb_paddr`` paths. Those paths keep about 5 ns of setup slack in flat timing (4,980.6 ps on ``apb_paddr[11]`` at SS), so the miss is in the model's accuracy, not in the block's timing. The models were not changed to pass the check, and its margin was not changed.

Model derates
-------------

A1's slow model had failed its check in trial R18c on ``apb_paddr`` setup arcs. ``scripts/probe_model_derates.sh base`` on this run's base (during its sign-off) wrote the base's slow model from its model SDC with the 14 ``set_timing_derate`` lines and again without them: the two files are the same. ``write_timing_model`` sets the SDC's derates aside while it writes (OpenSTA's model maker moves the derating factors out of the SDC and back), so the models carry none of the block's on-chip-variation derates, and a model's setup check at an input misses 5% of the data path and 5% of the tree inside the block. With the derates taken out of both analyses, the model check on the same model read its worst setup optimism as +17.5 ps on ``fetch_data[10]`` instead of +36.4 ps on ``apb_paddr[11]``, and its worst hold optimism as +23.3 ps on ``hdr_valid``. A1's patch lengthens the ``apb_paddr`` paths inside the block by about 237 ps at SS, and 5% of that on top of the base's 36.4 ps is the 10 ps by which A1's model goes over the 40 ps margin.
