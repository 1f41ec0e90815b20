Wimble-AHC design review
========================

The plan was reviewed before design work by readers with no part in it, who worked concrete cases through it, and the cases R12 to R15 come from a second reading of the plan that found them by reading, not by running. R16 was found later by the protocol models. Each fix below is in the plan and, where the ports see it, in the *Wimble-AHC interface*.

.. list-table::
   :header-rows: 1
   :widths: 5 32 7 30 26

   * - No.
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - R1
     - Queue Q holds a miss, then a request for a resident handle Y, then four misses to Y's set. Their fills pin all four ways until requests parked behind the head replay. Y's request then finds no victim, and replays outrank new requests, so the slice deadlocks.
     - High
     - Only a queue's head waits on a fetch entry, is counted by it and is protected by its pin. Requests behind it may allocate or merge as early fetches, uncounted, and look up afresh when they become the head.
     - Pipeline model deadlock check (one set of two ways, three entries, one queue, handles Z, Y, X0, X1). ``+test=directed``, the six-request sequence with a 1,200-cycle fill delay, all six descriptors in order and ``req_ready`` high again.
   * - R2
     - Four queues miss on four handles of set S and a fifth queue misses on a fifth. Its head waits on no entry and retries in every slot at replay priority, so no other queue issues for a round trip (600 slots).
     - High
     - A head with no victim or no free entry retries once per fill or entry release. Replays and new requests take turns. Ready heads replay in round-robin order.
     - Pipeline model liveness property (a waiting new request issues). ``+test=directed``, four misses in one set, a fifth to it and hits from other queues, counting the requests accepted in the window.
   * - R3
     - After a reset of the core alone, a fill of a fetch sent before the reset arrives for entry 0 after a new miss has taken entry 0 for another handle, and installs the wrong path state.
     - High
     - The fill returns the fetch's index and entry number. A fill whose entry is idle or stale or holds another index is dropped.
     - ``+test=core_reset``, with a DMA model that returns pre-reset fills after ``fill_ready`` rises and a scoreboard that checks every descriptor's path fields.
   * - R4
     - Software invalidates Y while Y's fetch is in flight. The old fill arrives after the invalidate has completed and makes the stale path valid.
     - High
     - An invalidate also matches the fetch table. Matching unfilled entries are marked stale and take no merges, and their fills are dropped with the way left invalid, so their heads fetch again.
     - ``+test=directed``, which holds Y's fill, changes the model's path, invalidates Y, releases the old fill and expects one dropped fill and the new path. ``+test=backpressure``, invalidates among random traffic with fills returned in random order. Message model.
   * - R5
     - A ready flop clears on the same edge as the register behind it, so a transfer on that edge completes into a register being reset and is lost.
     - High
     - Ready outputs clear one edge before the logic behind them, from an early output of the reset synchronizer.
     - Bench assertion that ready is low while its domain's reset is active, in every run. ``+test=core_reset`` sweeps the core reset's assertion over two request periods in mid-traffic and accounts for every accepted transfer. ``+test=apb`` asserts the APB reset alone during a profile write and during a core register read, with requests running, and accounts for every accepted transfer.
   * - R6
     - The token-bucket update is 32 to 38 gate levels, and about 30 fit in one cycle at SS.
     - High
     - Two bucket stages (R+1 and R+2), with the bucket register forwarded into the next lookup's first stage, and a copy of the profiles beside the bucket logic.
     - Setup at SS on the bucket stages, in the timing report after global placement and in sign-off's slack check. ``+test=directed``, hits to one entry two cycles apart with tokens near zero.
   * - R7
     - A request transferred just before a tag write edge gives a header transfer eight edges later.
     - High
     - The bound runs from the request's transfer to the descriptor's. With the queue empty the descriptor enters the east register at R+4 and transfers at R+5, at most A+7.
     - Bench assertion of at most seven edges between the two transfers, in ``+test=directed`` on both phases and throughout ``+test=workload``.
   * - R8
     - A hit parked behind an earlier miss of its queue is charged at its first lookup and again at its replay.
     - Medium
     - A parked lookup changes no rate state. Only a lookup that sends a descriptor charges the bucket.
     - The reference model charges per descriptor sent and is compared on every descriptor's rate fields. ``+test=directed`` parks four hits behind a held miss and expects each to be charged once, and the random runs (``+test=backpressure``, ``+test=errors``, ``+test=core_reset``) park hits throughout.
   * - R9
     - The 23-bit stamp wraps, so a drained entry idle for one wrap and one tick earns one tick of tokens and is reported over rate.
     - Medium
     - A background scrub brings every valid bucket up to date well within a wrap. ``TICK`` is an APB setting, so a wrap can be reached in simulation.
     - ``+test=wrap``, with ``TICK`` at 0, a drained bucket in each way of one set and an idle time of one stamp wrap and 5,000 cycles, expecting four full buckets. The run takes about a quarter of an hour and is not in the sign-off list of bench runs. ``+test=scrub`` holds the scrub's pace in sign-off: under full load after an idle stretch, no slot goes to the scrub at the first interval end and exactly one goes to it just after each later end.
   * - R10
     - The band between the macro rows holds the CAM, loop, bucket, select and hold buffers at 66% before halos and over 100% with the kit's 10 um halos. The east strip is also full.
     - Medium
     - 2 um halos on logic-facing edges, the CAM partly beside T3, the APB logic in the west column, a compact descriptor queue in the east strip, and coordinates derived from the synthesized area.
     - Global placement density read in the band and the east strip. Global route overflow read at the data channel mouths.
   * - R11
     - A hand-built trunk over gated branches misses the 80 ps skew limit, 300 ps of insertion needs a named buffer and Vt, and the clock pin between T1 and T2 has no gap.
     - Medium
     - A 10 um gap between T1 and T2 for the pin. Stock tree builder from the pin, clock wire estimated on M5, BUFx12 and larger LVT buffers (SLVT if needed), SRAM clock pins hung on the register tree.
     - Clock report after CTS, insertion and skew at SS against 350 ps and 80 ps. Sign-off's clock check.
   * - S1
     - The tag macros' read pins sit 24 to 42 um below the band.
     - Low
     - Tag macros flipped (R180 and MX), read pins facing the band.
     - Floorplan check of macro orientation in CI.
   * - S2
     - Hold repair at the 1,648 SRAM input pins adds 4,000 to 8,000 buffers (estimate), which the size estimate left out.
     - Low
     - Counted in the area and the SLVT share. Nets shared by several macros are repaired at their drivers.
     - Hold repair report after CTS. Cell count and SLVT share read from the placed design.
   * - S3
     - A 2 um gap between D1 and D2 leaves a deep sliver of rows.
     - Low
     - D1 and D2 abut. Slivers get hard placement blockages.
     - Sign-off's placement check (taps). Floorplan check in CI.
   * - S4
     - A replay reads a miss-buffer entry on the edge it is written, which the two-port macro model does not define.
     - Low
     - Our model of the macro returns an unknown word for that read, and a parked entry becomes eligible to replay one edge after its write.
     - ``+test=ordering`` and ``+test=miss``, in which an unknown word fails the scoreboard.
   * - S5
     - A core reset shorter than the crossing's handshake during an APB write leaves it unclear whether the write took effect.
     - Low
     - ``apb_pslverr`` is set exactly when the write had no effect, and the core is seen not ready for at least the 320 ns sweep.
     - ``+test=core_reset``, with core register accesses and a profile write during a core reset, a core register read cut by a 30-cycle core reset, and a read-back of each register. A short core reset during a core register write has no bench case yet.
   * - S6
     - The invalidate queued by a data parity error needs a slot.
     - Low
     - It is queued as a maintenance operation.
     - ``+test=parity +parity_fault=2``, in which every flagged handle must be fetched again within a bound of 64 slots for each queued invalidate.
   * - S7
     - Merging onto filled entries, the victim preference, and the release of an old entry by a head that misses again were not stated.
     - Low
     - Merges go only onto unfilled entries, victims prefer invalid ways, and a head that misses again releases its old entry.
     - Pipeline model. ``+test=backpressure`` and ``+test=errors``, with five or six handles on each set, so that replays miss again and evict.
   * - S8
     - The throughput goal of 400 M/s is exactly the ceiling of one lookup every two cycles.
     - Low
     - The workload run measures a steady all-hit window, in which no scrub takes a slot.
     - ``+test=workload`` (``FIGURE hit_mrps``).
   * - S9
     - One queue with a dominant miss fills the 128-entry miss buffer within a round trip and stalls all queues.
     - Low
     - None. It follows from the required buffer size and is stated in the interface note.
     - ``+test=miss``, whose back-to-back misses keep the miss buffer full for most of the run.
   * - S10
     - ``OUTSTANDING_FETCHES`` below 32 lowers the miss rate below 21 M/s.
     - Low
     - None beyond reporting. The block is built with 43 entries, and the bench reports the miss rate for that value.
     - ``+test=miss`` (``FIGURE miss_mrps``), which fails below 80% of the rate that the entries allow.
   * - S11
     - Port registers on all four sides must lie within sign-off's window around the mean clock arrival.
     - Low
     - Read at the first clock tree.
     - Clock report after CTS (port-register offsets). Sign-off's clock check.
   * - S12
     - The data channel mouths carry about 1,046 pins each.
     - Low
     - The fill's write data crosses the data macros on M6, so only the read data uses the mouths.
     - Global route overflow read at the data channel mouths.
   * - R12
     - Two consecutive lookups of one set use different ways. The second reads the first one's way before its bucket is written, and its whole-word write-back restores the old bucket.
     - High
     - When consecutive lookups use the same set, the bucket register is merged into its own way's word in the second lookup's write-back.
     - Pipeline model, every way's stored bucket against the reference after each write. ``+test=directed``, two lookups of one set on different ways two cycles apart, then a third lookup of the first way.
   * - R13
     - A fill of a fetch sent before a core reset matches a new fetch of the same handle on the same entry and installs old path state.
     - High
     - A generation bit that the core reset does not clear toggles at each core reset and is carried in the fetch and the fill. Fills of the other generation are dropped.
     - Message model, old-generation fills after a core reset. ``+test=core_reset``, with pre-reset fills returned for handles requested again after the reset.
   * - R14
     - While requests arrive at the full rate, an invalidate never gets a slot.
     - Medium
     - A maintenance operation, parity invalidates included, ranks above replays and new requests after 32 lost slots.
     - ``+test=directed``, an invalidate within 1 us and an invalidate-all within 2 us under full request load. ``+test=backpressure``, invalidates and invalidates-all among random traffic. ``+test=parity +parity_fault=2`` for the parity invalidates. The protocol models leave maintenance slots out.
   * - R15
     - A reset of the core alone clears the working rate profiles while APB still reads them as programmed.
     - Medium
     - The core copies of ``CTRL``, ``TICK`` and the profiles are reloaded from the APB registers before ``req_ready`` rises. An APB reset alone reloads the APB registers from the core copies.
     - ``+test=core_reset`` and ``+test=apb``, which program profiles, reset one domain alone, and check the rate decisions and the read-back.
   * - R16
     - Two core resets within one fill round trip bring the one-bit generation back to its earlier value. A fill of a fetch sent before the first reset then carries the current generation and can be accepted for a new fetch of the same handle on the same entry.
     - Medium
     - No design change. The *Wimble-AHC interface* (Reset) requires core resets of one slice to be at least the DMA engine's longest fill latency apart.
     - Message model run ``messages-two-resets``, an expected failure that stays listed in ``make model``. No bench case yet.
   * - R17
     - A fix placed at a point or cycle other than the RTL's passes the bench, which cannot tell, but leaves a register whose next state differs from the A1 RTL.
     - High
     - The A1 RTL is written at the netlist fix's point and cycle (plan, Revision A1).
     - ``equiv`` and ``rtl`` of ``wimble_ahc_a1`` and ``wimble_ahc_eco``, register by register against the A1 RTL and its synthesis.
   * - R18
     - The ECO route's unrouting of nets cut on their pins, and its full reroute after DRT-1231, would reroute kept nets and rewrite every routing mask.
     - High
     - A1's route holds every net outside the patch as special wires and stops on DRT-1231. Neither the retry nor the unrouting runs there.
     - ``[[goal]]`` on ``nets_rerouted`` (at most the patch's 25 nets) and ``[frozen] layers`` of ``wimble_ahc_a1``. The route stage also fails if a held net comes back with another wire.
   * - R19
     - The bench is at its limit of twelve runs, and an A1 bench that learned its revision from ``ID`` would pass an unpatched netlist.
     - Medium
     - The A1 rules are chosen by the bench define of A1's design file, never by reading ``ID``. No run is added.
     - ``make a1-bench-negative``, the A1 bench against A0's RTL, which must fail on ``CNT_EXCEED`` and ``ID``.
   * - R20
     - The next floorplan's spare check fails on every spare that A1 uses.
     - Medium
     - The spare check reads A1's list of used spares in both A1 and the next floorplan.
     - ``make a1-spares`` and ``make eco-spares``, and the negative cases ``a1-spares-negative`` and ``a1-spares-base-negative``.
   * - R21
     - A1's router beside A1's sign-off does not fit in memory.
     - Medium
     - A1's route, A1's sign-off and the I/O ECO's routing take the router lock in turn with the base's sign-off.
     - ``make signoff`` from an empty build folder, the release run R20: A1's route waited on the lock until the base's sign-off had ended, the ECO's routing followed it, no step ran short of memory (the ECO's router peaked at 26.7 GB), and all three levels signed off. The earlier attempt R19 showed the same order and memory (26.4 GB) and failed on A1's ``equiv`` time-out, not on memory.
   * - R22
     - Chains ordered by clock arrival alone put hops of about 140 um on functional outputs after the repair, which costs setup at SS on the lookup loop and power.
     - High
     - The next group comes from a window of 25 ps below the latest arrival left, by the shortest hop plus walk among hold-safe hand-overs. Hops over 40 um are taken only where nothing else is possible, and a hand-over flop needs 60 ps of setup slack at SS on its output (plan, Scan order after the tree).
     - Trials R21a to R21c at the tree step and global route: 9 hops over 40 um of 1,127, no hand-over from a flop under 60 ps, setup at SS +25.1 ps after the global-route repair, flop-to-flop distance 25.2 mm against 16.1 mm, global-route wire +1.9% (R21b). The release run's wire length and setup are still to come.
   * - R23
     - Nominal arrivals at FF are not what sign-off's hold sees: derates beyond the common point, the uncertainty, and groups that swap order between FF and SS.
     - Medium
     - Each step is estimated at FF and at SS from the present chains' timing, with the derates, the common-path credit of the shared clock cell and the 8 ps of uncertainty, against 12 ps. The estimate is checked against the timed slack of the present steps and of the new ones.
     - The tree step's log: the estimate gave the present steps' slack to within 0.6 ps for 99% of them, and the new steps' timed slack was at most 11.2 ps below it for 99% (R21b). Sign-off's hold at SS, TT and FF in both modes, in trial R21b and in the release run.
   * - R24
     - The census mixed chains and load pins and did not trace through buffers, and the half-count target is not budgeted against the non-scan buffers at the higher margin.
     - Medium
     - ``scripts/hold_census.py`` joins hold buffers into chains through plain buffers, gives each chain one class, and sums buffers and chains by class to the totals. It also counts the hold buffers that the repair puts inside modules, which the first census left out (7,776 in release 1.2's tree step, not 4,809).
     - The census of release 1.2's tree step and of each trial (R21's record). At R21b's margins the chains that do not end on scan inputs alone hold 4,325 buffers, over the 3,888 that half of the full count allows, so the target cannot be met by the scan order alone. ``check-hold-census`` and its two negative cases.
   * - R25
     - Removing RVT buffers raises the SLVT share, to about 17.4% at most.
     - Low
     - None needed.
     - The own SLVT check on all three levels (``check-vt-share``, ``a1-vt-share``, ``eco-vt-share``).

Mutant survivors
----------------

Three mutants drawn by sign-off survive the bench. Two change only the order in which waiting fetch requests leave (the round-robin pointer of the fetch register and the first-set tree behind it), which the *Wimble-AHC interface* (Fetch request) leaves free. The third makes the scrub skip two ways of every set. A bucket that the scrub misses changes no decision until it has been idle for a whole wrap of its stamp, 2^23 ticks, and a tick is at least one ``clk`` cycle, so the shortest run that can show it simulates 8.4 M cycles. At the bench's speed of about 10,000 cycles a second that is 14 minutes, far beyond the half minute that sign-off allows a bench run, so ``+test=wrap`` catches it outside sign-off.
