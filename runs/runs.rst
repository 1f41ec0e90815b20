Runs
====

Each run that decided something has a record in this folder. Slacks are at the slow corner, in ps. Area is the standard-cell area in um2 without macros. A dash means the run did not reach the stage that gives the figure.

.. list-table::
   :header-rows: 1

   * - Run
     - Stage reached
     - WNS
     - TNS
     - Hold
     - Overflow
     - DRC
     - Area
     - Outcome
   * - R01
     - synthesis, six sizes
     - 
     - 
     - 
     - 
     - 
     - 
     - ``OUTSTANDING_FETCHES = 43``, 48,155 logic cells
   * - R02
     - detailed placement, 32 entries, no scan
     - -82.8
     - -1,006.8
     - +6.2
     - 
     - 
     - 6,690 synthesized
     - bucket and parity path into the tag write data; trial tree 485 ps, 310 ps skew
   * - R03
     - detailed placement, stopped in setup repair
     - -3,314
     - 
     - 
     - 
     - 
     - 
     - scan swap emptied the crossing exceptions into blanket bounds
   * - R04
     - placement with scan and setup repair
     - +24.2
     - 0
     - 
     - 
     - 
     - 8,010 after global placement
     - setup met with ideal clocks; SLVT 18.0%
   * - R05
     - placement with scan and setup repair, committed RTL
     - +8.9
     - 0
     - -11.4 (ideal clocks)
     - 
     - 
     - 7,986 after global placement
     - setup met with ideal clocks; SLVT 17.2%
   * - R06
     - clock tree and its repair
     - -3.9
     - -13.1
     - repaired, 5,201 buffers
     - 
     - 
     - 
     - insertion 279.5 ps, skew 64.4 ps at SS (estimate)
   * - R07
     - global route and repair
     - -3.4
     - -4.9
     - +8.3
     - 0
     - 
     - 
     - routable, 18.5% of the resources used
   * - R08
     - detailed routing, stopped in its first pass
     - +0.6
     - 0
     - +5.0
     - 0
     - 
     - 8,584
     - DRT-0255 at T1: flipped macros 12 nm off the M4 tracks
   * - R09
     - full sign-off, both modes
     - -20.4
     - -101
     - -20.3 at FF
     - 0
     - 0
     - 8,474
     - SIGNOFF FAIL, six checks open; DRC, LVS and IR drop (1.5%) pass; clock skew 89.2 ps
   * - R10
     - full sign-off, both modes
     - +2.4
     - 0
     - -17.5 at FF
     - 0
     - 0
     - 8,610
     - SIGNOFF FAIL, 26 checks pass; two hold misses on shift paths and one scan input without a port buffer; skew 66.3 ps
   * - R11
     - one ``make signoff`` from an empty build, both modes
     - +14.0
     - 0
     - +4.9
     - 0
     - 0
     - 8,610
     - SIGNOFF FAIL only on three pending rows with nothing left under them; every measured check passed; skew 68.7 ps; 4 h 34 min
   * - R11b
     - ``make signoff`` again on R11's build, pending rows removed
     - +14.0
     - 0
     - +4.9
     - 0
     - 0
     - 8,610
     - SIGNOFF PASS, 28 checks; only sign-off and the own checks ran (every stage's inputs unchanged); 43 min
   * - R12
     - ``make signoff`` from an empty build at ``857cc4c``, 14 threads; stopped in the repair stage
     - 
     - 
     - 
     - 0
     - 81
     - 
     - FLW-0825: the router's second attempt in the same session, after DRT-1231, stuck at 81 violations; 2 h 29 min
   * - R12b
     - repair and final stages again at ``679e623``, each router attempt in a session of its own
     - +33.7
     - 0
     - +4.7
     - 0
     - 0
     - 8,635
     - the same DRT-1231, then a clean second attempt; 1 h 3 min
   * - R12c
     - ``make signoff`` on R12b's build
     - +33.7
     - 0
     - +4.7
     - 0
     - 0
     - 8,635
     - SIGNOFF PASS for the base, 28 checks; own clock report FAIL, 84.8 ps of skew at SS (data macro D1's clock pin latest)
   * - R12d
     - the ECO on R12's base from its repair stage at ``326d848``, sign-off and own checks
     - +31.1
     - 0
     - +3.3
     - 0
     - 0
     - 8,663
     - SIGNOFF PASS for ``wimble_ahc_eco``, 29 checks, 625/680 ps budgets applied; touched report FAIL (9 clock nets rerouted by the router, 274 cells added, 0.45%); clock report FAIL, 84.9 ps at SS
   * - R12e
     - tree step alone on a copy of R12's placed database, 6 threads
     - +25.5
     - 0
     -
     -
     -
     -
     - far SRAM feeds balanced on measured arrival; every macro pin inside the registers' spread (62.3 ps) at the end of the step; 6,610 hold buffers; 34 min
   * - R12f
     - ECO route alone on a copy of R12's ECO route input, clock nets held, 8 threads
     -
     -
     -
     - 0
     - 0
     -
     - 0 of 1,277 clock nets changed (R12: 11); 449, 6, 2, 0 violations; 33 min, 25.3 GB
   * - R13
     - ``make signoff`` from an empty build at ``231fd53``, 14 threads; cut off by a machine shutdown during the ECO
     - +28.0
     - 0
     - +4.3
     - 0
     - 0
     - 8,588
     - base own checks all pass, clock skew 54.7 ps at SS and 52.1 at FF; base verdict not read; ECO not finished; build lost
   * - R14
     - ``make signoff`` from an empty build at ``231fd53``, 14 threads, the release run
     - +28.0
     - 0
     - +4.3
     - 0
     - 0
     - 8,588
     - SIGNOFF PASS for ``wimble_ahc`` (28 checks) and ``wimble_ahc_eco`` (29 checks), every own check passing on both; skew 54.7 ps at SS, 52.1 at FF; ECO: 274 cells added (0.46%), 0 clock nets changed; 2 h 34 min
   * - R15a
     - final stage, repeat of R14 at ``ff76269``
     - +28.0
     - 0
     - +4.7
     - 0
     - 0
     - 8,588
     - R14's figures at every stage; DRT-1231 read at its cause (wires cut inside their own pins)
   * - R15b
     - global route, spares at ``19d1b69``
     - +25.1
     - 0
     - +5.0
     - 0
     - 
     - 
     - spares cost 8.9 ps of skew on the placement estimate after the tree
   * - R15c
     - ECO route on R15a, fences at ``b6e693a``
     - 
     - 
     - 
     - 0
     - 0
     - 
     - clean at attempt 1, 1,277 clock nets unchanged, every ECO wire at the clock rule's spacing or more
   * - R15
     - ``make signoff`` at ``b6e693a``
     - +26.2
     - 0
     - +4.4
     - 0
     - 0
     - 8,812
     - SIGNOFF PASS for both revisions; scan shift and the SLVT negative case failed on the spares (fixed at ``f506773``); not the release; 2 h 37 min
   * - R16
     - ``make signoff`` at ``6d9e7fc``
     - +26.2
     - 0
     - +4.4
     - 0
     - 0
     - 8,812
     - release 1.1: SIGNOFF PASS for both revisions, every own check passing; figures equal R15's; 2 h 29 min
   * - R16v
     - ``make views`` at ``1ddf84e`` on R16's build
     - +26.2
     - 0
     - +4.4
     - 0
     - 0
     - 8,812
     - slow, typical and fast models of both revisions passed the model check at 1,356 port bits; 17 min
   * - R17a
     - tree stage on R16's placed database, spare flops fed after the tree
     - 
     - 
     - 
     - 
     - 
     - 
     - ungated median back to 266.6 ps, but skew 87.3 ps on the placement estimate (R16 71.2); not adopted
   * - R18a
     - A1 stages and sign-off's logic checks on R16's build, spares in c00 and c02
     - 
     - 
     - 
     - 
     - 0
     - 
     - route clean, every held wire unchanged; ``frozen`` failed on V3 to M5 (port nets given access vias, rewired nets that had M4 and M5); the patch and the route changed
   * - R18b
     - A1 stages and sign-off on R16's build, 9 spares in c02
     - +26.2
     - 0
     - +4.4
     - 
     - 0
     - 8,812
     - SIGNOFF FAIL on ``electrical`` (8 pins over the slew limit on the 70 um APB wires, worst 0.370 ns) and ``record``; ``frozen``, ``equiv`` and ``rtl`` passed; the ECO's pin stage stopped on the routing layers that A1's database kept
   * - R18c
     - A1 stages, sign-off and own checks, and the ECO from A1, on R16's build, 13 spares
     - +26.2
     - 0
     - +4.4
     - 
     - 0
     - 8,812
     - SIGNOFF PASS for ``wimble_ahc_a1`` (25 nets rerouted, masks above M3 unchanged) and for ``wimble_ahc_eco`` made from it, every own check passing; a trial on R16's build, not the release run; A1's slow model fails its check on ``apb_paddr`` (+46.6 ps, margin 40)
   * - R19
     - ``make signoff`` at ``ee25e14``, all three levels
     - +26.2
     - 0
     - +4.4
     - 0
     - 0
     - 8,812
     - SIGNOFF PASS for ``wimble_ahc`` and ``wimble_ahc_eco``; SIGNOFF FAIL for ``wimble_ahc_a1`` on ``equiv`` (time-out, 1,462 registers undecided, under load beside the other sign-off); every own check passing; figures equal R16's and R18c's; not the release; 3 h 13 min
   * - R19b
     - A1's sign-off at ``patience`` 8 on R19's build
     - 
     - 
     - 
     - 
     - 
     - 
     - stopped unfinished by a restart of the machine; no verdict
   * - R19v
     - ``make -k views`` at ``5e9e279`` on R19's build
     - +26.2
     - 0
     - +4.4
     - 0
     - 0
     - 8,812
     - the base's three models passed their checks with R16v's figures; A1's and the next floorplan's views stopped unfinished by a restart of the machine
   * - R20
     - ``make signoff`` at ``8da4f7d``, all three levels
     - +26.2
     - 0
     - +4.4
     - 0
     - 0
     - 8,812
     - release 1.2: SIGNOFF PASS for ``wimble_ahc``, ``wimble_ahc_a1`` and ``wimble_ahc_eco``, every own check passing; figures equal R19's (A0 equal R16's); A1's ``equiv`` 3,335 s; 3 h 59 min
   * - R20v
     - ``make -k views`` at ``8da4f7d`` on R20's build
     - +26.2
     - 0
     - +4.4
     - 0
     - 0
     - 8,812
     - all nine models written; A0's three and the typical and fast models of A1 and the next floorplan pass their checks; the slow models of A1 and the next floorplan fail on ten ``apb_paddr`` setup arcs (+46.6 ps, margin 40), a listed miss; the model derates probe shows why; 29 min
   * - R21a
     - tree step and global route, scan chains in clock order, hand-over by hop length, hold margins 14 and 10 ps
     - +25.2
     - 0
     - 
     - 0
     - 
     - 
     - tree step: 5,490 hold buffers (7,776 in release 1.2, full count), scan inputs under 12 ps at FF from 4,650 to 524; global-route wire +2.4%; stopped in detailed routing for memory
   * - R21b
     - base to sign-off, hand-over judged with the group's walk, hold margins 12 and 10 ps, SRAM pins at 28 ps
     - +18.4
     - 0
     - +8.6
     - 0
     - 0
     - 8,621
     - SIGNOFF FAIL for ``wimble_ahc`` on clock-pin slew at TT (80.7 ps at a spare flop, limit 60); tree step 4,892 hold buffers; wire +2.08%; power 80.2840 mW against 80.2806; own checks pass but the hold census; A1 and the ECO not routed
   * - R21c
     - base to the final database, SRAM pins at the clock's uncertainty, then a second repair round
     - +24.3
     - 0
     - +6.6
     - 0
     - 0
     - 8,519
     - base sign-off: 28 checks pass, ``record`` fails on R20's figures file (area 3.3% lower); tree step 3,715 hold buffers, final 3,920 (limit 3,888); wire 504,163 um; power 80.1438 mW; misses setup at SS by 0.7 ps and hold at FF by 1.4 ps (an SRAM input); A1 and the ECO not run
   * - R22
     - RTL four-state simulation after reset, base and A1
     - 
     - 
     - 
     - 
     - 
     - 
     - "X after reset" run 2,000 core cycles past ``rst_n``: ``req_ready`` and ``fill_ready`` rise at 921 cycles, no unknown control output, pass on both; a window of 500 cycles fails the new end condition
   * - R23
     - ``make final`` from an empty build folder at ``7386702``, A1 by hand, then ``make signoff`` at ``cc0fdd2``, all three levels
     - +24.3
     - 0
     - +6.6
     - 0
     - 0
     - 8,519
     - A1 keeps its rewired nets' six M4 bridges (12 VIA34): SIGNOFF PASS for ``wimble_ahc``, ``wimble_ahc_a1`` (``frozen`` 20 of 20, 25 nets rerouted) and ``wimble_ahc_eco``; own checks pass but the hold census (3,920 on each level); the base equals R21c's; 2 h 8 min for ``make signoff``
