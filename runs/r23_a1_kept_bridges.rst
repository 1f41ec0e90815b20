R23: revision A1 on release 1.3's base, with the rewired nets' shapes above M3 kept
===================================================================================

``make signoff`` at ``7386702`` failed on the metal fix A1: sign-off's ``frozen`` check found V3 and M4 changed on four nets, ``spare_c00_low_0``, ``spare_c02_low_1``, ``u_apb/_2020_`` and ``u_engine/u_lookup/_1002_`` (each with a VIA34 gone). Those items are not on the pending list.

Cause
-----

The A1 route destroys the whole wire of each of the 25 rewired nets and routes them again on M2 and M3 only. On release 1.2's base every rewired net lay on M1 to M3, so that left V3 and M4 as they were. Release 1.3's base is routed differently (scan chains stitched again after the tree, other repair margins), and there four of the rewired nets cross M3 on M4. Their wires in A0's final database, read with odb's wire decoder, hold six bridges, each a VIA34, an M4 wire and a VIA34:

.. list-table::
   :header-rows: 1

   * - Net
     - M4 bridges (um, at y)
   * - ``spare_c00_low_0``
     - 13.689 to 14.049 at 19.308
   * - ``spare_c02_low_1``
     - 93.321 to 94.077 at 20.076
   * - ``u_apb/_2020_``
     - 29.097 to 30.069 at 16.188; 30.717 to 31.653 at 16.860
   * - ``u_engine/u_lookup/_1002_``
     - 100.557 to 100.845 at 32.892; 100.845 to 101.889 at 31.404

The new route on M2 and M3 removed all six, so the V3 and M4 masks changed.

Change (commit ``cc0fdd2``)
---------------------------

``eco/a1/route.tcl`` now keeps every wire and via that a rewired net has above the patch's top layer (M3). Before the route it reads them from the net's wire; each kept via that lands on M3 becomes a temporary port of its net, whose pin is the via's shape on M3, so that the router joins it to the rest of the net on M2 and M3. After the route the ports are removed, the kept vias and M4 wires are written back into the net's wire, and the stage stops (FLW-0921) unless each net then holds exactly the shapes that it kept. The kept shapes are listed in ``a1_kept_shapes.txt`` in A1's results folder. The patch's own layers are reported before the kept shapes are written back.

The stage's check FLW-0921 was seen to fail once on a bad input: the write-back run by hand on A0's final database (``spare_c00_low_0`` and ``u_apb/_2020_``) with the nets' old wires still in place, so that each net held its kept shapes twice, stopped with ``[ERROR FLW-0921] Net spare_c00_low_0 does not hold its kept shapes after the route.``

Runs
----

All on 14 threads, in a build folder made empty at the start of the session:

- ``make final`` at ``7386702`` (the base's flow is the same at ``cc0fdd2``), from 02:39 to 04:39 UTC. The base is R21c's to the last digit that sign-off writes: cell area 8,519.14 um2, setup +24.29 ps at SS, hold +6.575 ps at FF, wire 504,163 um, power 80.1438 mW.
- ``make a1`` by hand with the change, in 10 min 35 s: ``4 rewired nets keep 18 shapes above M3, joined to the route by 12 vias that land on M3``; the router ended with 0 violations after six passes (106, 31, 14, 7, 7, 0); ``58954 held nets released with their wires unchanged``; ``The patch's wires lie on M1 M2 M3 V1 V2``.
- ``signoff run signoff/wimble_ahc_a1.toml --only frozen``: ``PASS frozen 20 of 20 items passed``, every layer of the list with 0 changes, ``nets_rerouted=25``.
- ``make signoff`` at ``cc0fdd2`` on that build, from 05:12 to 07:20 UTC. A1's database was the one made by hand above, whose route script is the committed one; the base's stages and A1's were up to date and did not run again.

Results of ``make signoff``
---------------------------

.. list-table::
   :header-rows: 1

   * - Level
     - Verdict
     - Setup at SS
     - Hold at FF
     - Wire
     - Changes
   * - ``wimble_ahc``
     - SIGNOFF PASS, 28 checks
     - +24.29 ps
     - +6.575 ps
     - 504,163 um
     - 
   * - ``wimble_ahc_a1``
     - SIGNOFF PASS, 29 checks; ``equiv`` 2,246 s
     - +24.27 ps
     - +6.575 ps
     - 505,247 um (M4 124,263.886 um, as A0)
     - 0 cells added, removed, moved or resized; 25 nets rerouted (goal at most 25); ``frozen`` 20 of 20
   * - ``wimble_ahc_eco``
     - SIGNOFF PASS, 29 checks; ``equiv`` 2,064 s
     - +26.11 ps
     - +10.04 ps
     - 522,625 um
     - 274 port buffers added, 1 cell resized (``u_engine/u_fetch_table/_09758_``), 0 moved; 576 nets rerouted; 0 of 1,557 clock-tree cells and 0 of 1,559 clock nets changed

``make signoff`` ended with exit status 2, on the own hold census alone: 3,920 hold buffers in the final database of each level, over the limit of 3,888 (pending row ``hold_census``). Every other own check passed on all three levels: scan shift, X after reset, clock report, SLVT share (17.2% on A0 and A1, 17.1% on the next floorplan), floorplan, spares (A1: 13 spares in 2 clusters, 33 pins connected as the patch says), A1's touched-instance report (``rerouted nets 25  25 of the patch's 25 nets, 0 others``) and the clock spacing of A1's wires (closest 0.054 um on M3, rule 0.036 um) and of the next floorplan's (closest 0.048 um on M3, 0.072 um on M4 and M5). Every negative case failed as intended.

``make a1-patch-paths`` on this build (sign-off's parasitics and libraries of A1) gives the least setup slack through the patch as +220.5 ps at SS (+513.3 at TT, +681.0 at FF), on the lookup's fix (``a1_count_exceed`` into ``count_exceed``), and the least hold slack as +31.7 ps at FF (+49.1 at TT, +73.4 at SS), on ``u_engine/u_lookup/_1002_``, one of the nets with kept bridges, from ``s2_send_error`` to the scan input of ``s1_word[68]``. On release 1.2's base (R20) they were +259.5 ps and +35.3 ps.

A1's patch adds 1,084 um of wire to A0's (R20: 1,154.5 um on release 1.2's base). Sign-off's record figures of this run were written to ``runs/signoff.csv`` by ``--record`` and not committed, since release 1.3 is not made; the file stays release 1.2's.

What this leaves
----------------

- Each of the six bridges closes a loop: the router joins both of its ends to the rest of the net on M2 and M3, and the kept M4 wire joins them again. A loop is legal, and the extraction and sign-off read it as it is, but the new wire between the two ends is more than a route aware of the bridge would draw. The route does not yet join a bridge's two ends as one pin, because the via's shape alone on M3 is below M3's minimum area (0.018 by 0.034 um against 0.000666 um2 in the kit's technology file), so each end needs the router's wire.
- The other own-check results, the hold census and the margins of release 1.3 are unchanged by this change; the pending rows ``release_run``, ``hold_census`` and ``repair_margins`` stay open.

Layout
------

.. image:: img/r23_a1.png

Revision A1 (R23): cells blue, clock buffers red, macros grey, the patch's 25 nets magenta.
