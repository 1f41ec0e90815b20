Wimble-AHC plan
===============

Wimble-AHC is the address-handle cache of one datagram send slice. It takes unreliable-datagram work requests from the send-queue scheduler, at most one every two cycles, looks up each request's address handle in a 4-way, 1,024-entry cache and sends a 768-bit RoCEv2 header descriptor to the packet builder. Each cached handle carries a token bucket, which is charged by the lookup that sends a descriptor. A miss takes an outstanding-fetch entry and sends a fetch request to the DMA engine. Later requests of the same send queue wait in a 128-entry miss buffer and replay in order once the fill has arrived. Control, rate profiles and counters are on APB, in a second clock domain. The block is one flat level, ``wimble_ahc``, in ASAP7 at 800 MHz, with about 48,000 cells and ten SRAMs.

The ports, field layouts, rate arithmetic, ordering outcomes, reset as seen at the ports, and the registers are specified in the *Wimble-AHC interface*. This plan says how the logic does it and how the block is placed, clocked and powered.

We build the block flat. We expect 48,000 cells and ten SRAMs to route flat in well under two hours on eight cores, and a partition would add abstract timing and a second clock balance under the insertion-delay cap without relieving any path.

Units
-----

Requests enter at the west edge and issue to the four tag SRAMs, which stand in a row along the south edge. The lookup logic sits in a band between the tag row and the four data SRAMs along the north edge. The hit way's path state is selected at the mouths of the two data channels and runs east to the descriptor queue and the east register, which drive the descriptor out of the east edge. Fetch requests leave from the east end of the north edge. Fills enter at its west end, and their data crosses over the data macros to the write pins.

.. list-table::
   :header-rows: 1

   * - Unit
     - Contents
     - Placed in
     - Cells (plan)
     - Cells (synthesized)
   * - Input and issue
     - Input register and its place count, issue arbiter with its slot history and output credits, scrub pacing and pointer
     - West column, south-west corner
     - 2,000
     - 1,230
   * - Lookup and write-back
     - Tag forwarding and parity check, 4-way compare, victim choice, decision and write-back registers, descriptor request fields
     - Band, over the tag channels
     - 6,000
     - 4,250
   * - Token bucket
     - Two bucket stages and the bucket register
     - Band
     - 3,000
     - 3,910
   * - Outstanding-fetch table
     - Flop CAM of ``OUTSTANDING_FETCHES`` entries, free-entry encoder, fetch register and its round-robin choice
     - Beside T3 and the east end of the band, fetch register in the east strip
     - 12,000 at 32 entries
     - 8,080 at 32 entries
   * - Miss buffer and queue lists
     - Control of the two park macros, 64 per-queue lists and head states, free map, replay choice and replay register
     - West column
     - 8,000
     - 13,070
   * - Fill, data select and parity
     - Fill register and its check, data write, 4:1 read select, parity check, data register
     - Fill register in the north-west corner, select at the channel mouths and in the band
     - 4,000
     - 1,930
   * - Engine clock gates
     - Gates of the fill register, the fetch entries and the miss-buffer pointers
     - With the flops they clock
     -
     - 289
   * - Descriptor queue and east register
     - Four-slot queue of compact descriptors (``u_desc_queue``), expansion and east register (``u_desc_out``)
     - East strip
     - 7,000
     - 2,875 and 752
   * - APB, crossing, profiles and counters
     - APB slave, masters and crossing initiator (``u_apb``), core copies of ``CTRL``, ``TICK`` and the profiles, tick counter, counters, maintenance request and crossing responder (``u_core_regs``)
     - West column, with the core copy of the profiles in the band beside the bucket logic
     - 5,000
     - 1,833 and 2,686
   * - Total
     -
     -
     - 47,000
     - 40,905

The synthesized figures are those of two Yosys runs of the RTL, one of the engine and one of the rest of the block, with hierarchy kept, LVT cells at SS and ``OUTSTANDING_FETCHES`` = 32. The flow's own synthesis of the same RTL (hierarchical, before scan, ``OUTSTANDING_FETCHES`` = 32) gave 49,389 instances, of which ten are the SRAMs and 346 are clock gates, with 9,736 flops. The flow maps the block into about a fifth more cells than the two runs, so the rows show how the cells divide between the units, and the flow's figure is the size of the block. The block is built with 43 entries (under Sizing). The miss buffer came out well above its estimate, and the fetch table, the fill path and the descriptor output well below.

Lookup pipeline
---------------

Every lookup slot reads its set from all four tag macros and writes all four words back three edges later. Fills, maintenance operations and the scrub use the same slots and the same registers as requests. A slot's tag read falls on edge R.

.. list-table::
   :header-rows: 1

   * - Cycle
     - Work
     - Registered
   * - R-1
     - The issue arbiter picks a fill, a scrub visit, a maintenance step, a replay or a new request and drives its set index to the tag macros. The index is compared against every unfilled fetch entry, and the pinned ways of the set, the first free entry, the state and count of a replay's entry and the blocked bit of the request's queue are looked up
     - Tag read, slot fields and probe results at R
   * - R
     - Four tag words out and parity-checked, or the write-back register when the previous slot used the same set. 4-way compare, victim choice, decision. Elapsed ticks of all four ways, ``RATE`` and ``BURST`` of the chosen profile
     - Decision register, fetch table, queue lists and head states at R+1
   * - R+1
     - New tag, valid, pending and ages of all four ways, the previous slot's bucket merged, parity. First bucket stage (tokens earned since the stamp). Hit way's data macro addressed, a parked request's park entry addressed
     - Write-back register, first bucket stage and descriptor request fields at R+2, data read and park write at R+2
   * - R+2
     - Second bucket stage (cap, charge, rate decision). Tag write data assembled with this slot's bucket. Data word out of the hit way, 4:1 select and parity check. A fill's data write addressed
     - Tag write of all four ways, fill data write, bucket register, data register and descriptor valid at R+3
   * - R+3
     - Compact descriptor on the engine outputs
     - East register at R+4 when the descriptor queue is empty and the east register free, else the queue
   * - R+4
     - ``hdr_valid`` high
     - Transfer at R+5 with ``hdr_ready`` high

The tag write at R+3 takes tag, valid, pending and ages from the write-back register, and the slot's new bucket straight from the second bucket stage. The other ways' buckets are written back as they were read.

Bypasses
~~~~~~~~

A slot writes its set at R+3, one edge after the next slot may read it at R+2. Two bypasses give the next slot the state that the SRAM does not hold yet:

- The write-back register (tag, valid, pending and ages of all four ways) is forwarded into the next slot's compare in its cycle R, when both slots use the same set.
- The bucket register is forwarded into the next slot's first bucket stage in its cycle R+1, when both slots use the same way.

Because every tag write carries whole words, the second slot would also write back the first slot's way with the bucket that it read, which is older than the first slot's update. When two consecutive slots use the same set, the bucket register is therefore merged into its own way's word in the second slot's write-back. When the second slot updates that same way, its new bucket takes precedence. A slot two edges later or more reads the SRAM after the write and needs neither bypass.

Queue state and fetch-entry allocations are registered at R+1, before the next slot probes them in its cycle R-1, and need no bypass. A hit reads its data macro at R+2 and a fill writes its data word at R+3 of its slot. Because slots are at least two edges apart, no data macro sees a read and a write on one edge.

Issue order
~~~~~~~~~~~

The issue arbiter ranks the work that waits as follows:

1. a fill,
2. an overdue scrub,
3. a maintenance operation (an APB invalidate or a queued parity invalidate) that has lost as many slots as the *Wimble-AHC interface* allows under Registers,
4. replays and new requests, taking turns when both wait,
5. any other maintenance operation,
6. a scrub, in a slot that nothing else wants.

A replay or a new request issues only with an output credit in hand, one for each of the four descriptor-queue entries and one for the east register. A new request is accepted only while a miss-buffer entry is free for it beyond those already promised. Nothing after issue stalls.

Latency and throughput
----------------------

A slot reads at R and writes at R+3, so the next slot may read at R+2 or at R+4 and later, never at R+3. Under full load the reads fall on alternate edges with the writes between them, which gives one lookup every two cycles, 400 M lookups per second at 800 MHz. This is the throughput that the workload run measures (``FIGURE hit_mrps``). Because that is also the ceiling, the run measures a steady all-hit window in which no scrub takes a slot.

A request transferred on edge A is in the input register during the next cycle and reads its set at R = A+1, or at A+2 when A+1 is the previous slot's write edge. Its decision is registered at R+1, its data word at R+3, and its descriptor enters the east register at R+4. With ``hdr_ready`` high it transfers at R+5. That is seven edges at most after the request's transfer, A+6 on the usual phase and A+7 on the other.

Five output credits cover the loop. A lookup holds its credit from issue in cycle R-1 until its header has transferred at R+5, and the returned credit is usable from cycle R+6. Over those six cycles, at one issue per two cycles, three credits are in use and two are spare.

The miss rate is set by the fetch entries and the host round trip of 1.5 us. With the 43 entries that the block is built with, the slice sustains about 43 / 1.5 us = 28.7 M misses per second, against 21.3 M at 32 entries, 10.7 M at 16 and 32 M at 48. At the full request rate the 128 miss-buffer entries fill in 320 ns, well inside one round trip. A long run of misses in one queue therefore holds back all queues, as the interface note states.

Memories
--------

.. list-table::
   :header-rows: 1

   * - Instances
     - Macro
     - Size (um)
     - Words x bits
     - Holds
   * - ``u_tag_ram[0..3]``
     - fakeram_256x64
     - 16.72 x 42.0
     - 256 x 64
     - Tag words of one way
   * - ``u_data_ram[0..3]``
     - fakeram7_256x256
     - 33.25 x 84.0
     - 256 x 256
     - Path state of one way, with parity
   * - ``u_park_ram[0..1]``
     - fakeregfile_128x64
     - 8.36 x 33.6
     - 128 x 64, two-port
     - Miss buffer, request bits 63:0 in ``u_park_ram[0]`` and 127:64 in ``u_park_ram[1]``

The ten macros take 14,543 um2. Each sits behind an ``ahc_sram_*`` wrapper.

The tag word holds one way's tag and rate state:

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
     - Contents
   * - 15:0
     - ``tag``
     - ``ah_index`` bits 23:8
   * - 16
     - ``valid``
     - The way holds a filled handle
   * - 17
     - ``pending``
     - The way is reserved for a fetch in flight
   * - 19:18
     - ``age``
     - Replacement age among the four ways of the set
   * - 35:20
     - ``tokens``
     - Bucket level
   * - 58:36
     - ``stamp``
     - Tick count of the last bucket update
   * - 62:59
     - ``profile``
     - Rate profile, from the fill's record
   * - 63
     - ``parity``
     - Even parity of bits 62:0

The data word holds record bits 239:0 as the fill delivers them (fields under Path state in the interface note), the eight parity bits in bits 247:240 and zero in bits 255:248.

The Liberty views of all three macros are typical-only, and the figures that rest on them are estimates. Sign-off derates such instances by 10%, and we plan with the derated figures at all corners, 240 ps of clock to output instead of 218 ps and 55 ps of setup and hold instead of 50 ps.

- A read with chip enable low leaves the output unknown, so each read result is registered in the cycle it appears and selected by registered control.
- The tag and data macros have no write mask, so each tag write carries all four whole words. The park macros' write masks are tied high.
- Our model of the two-port macro returns an unknown word for a read of the address written on the same edge. The order of park writes and replay reads (under Micro-architecture decisions) keeps the case from arising.

Misses, merging and replay
--------------------------

Each outstanding-fetch entry holds the index, the way it reserved, its state, a stale mark, a send-pending mark and the number of queue heads that wait on it.

- A lookup whose index matches an unfilled entry that is not stale merges onto it and sends nothing.
- A lookup that misses with no such entry takes a free entry and a victim. The victim is an invalid way if the set has one, and otherwise the oldest way that is neither pending nor pinned. Its tag word is written with the new tag and pending set in the slot's write-back, and the entry sends its 64-bit fetch request through the fetch register.
- A fill is accepted when its entry waits for a fill, holds the same index and the fill carries the current generation. Its slot writes the data word and the tag word (valid, pending clear, a full bucket for the record's profile, stamp at the current tick) together. The entry then pins its way until the heads that wait on it have replayed, and is freed.
- Any other fill is dropped. A fill for a stale entry also clears the way's pending bit, leaves the way invalid and releases the entry's heads, which replay, miss and fetch again.

Requests of one send queue leave in the order of acceptance. A request parks when it misses, when it merges, or when its queue already holds parked requests, which keeps a hit from overtaking an earlier miss of its queue. The 128 entries are linked in one list per queue. The rules that keep this free of deadlock:

- Only a queue's head waits on a fetch entry, is counted by it and is protected by its pin. A request behind the head may allocate or merge, which starts its fetch early, but it is not counted and pins nothing. When it becomes the head it replays and looks up afresh.
- A head replays when its entry has filled, or at once when it waits on none. It leaves its list when its replay hits. A replay that misses again stays at the head, moves its wait to the new entry and releases the old one. A replaying head is exempt from its own queue's blocked test.
- A head that finds no free entry or no eligible victim waits on none, and retries once after each fill or entry release rather than in every slot.
- A queue issues its next replay only after the previous replay's decision is registered. Queues whose heads are ready replay in round-robin order.
- A parked lookup changes no rate state. Only a lookup that sends a descriptor charges the bucket.

A pinned way is held only for heads that are ready to replay, and a pending way only for a fetch that the DMA engine will answer. Each head therefore finds a way eventually.

An invalidate (one index or all) writes the matching ways invalid and marks each matching unfilled entry stale. A fill that returns an error leaves the way invalid and releases the heads that wait on it as descriptors with ``path_error`` set. A data parity error sets ``parity_error`` in the descriptor and queues an invalidate of that handle as a maintenance operation.

Rate state and scrub
--------------------

The bucket arithmetic is specified under Rate policing in the interface note. Because it is about 35 gate levels deep, more than one cycle holds at SS, it is split into the earned tokens in R+1 and the cap, charge and decision in R+2. The core keeps a copy of ``CTRL``, ``TICK`` and the 16 profiles beside the bucket logic.

The scrub walks the 1,024 ways and brings each valid bucket up to date, well within the scrub interval of the interface note (2^21 ticks), at the pace given under Micro-architecture decisions. At the reset value of ``TICK`` a tick is 1 us. Under full load no slot is idle, so every scrub visit is overdue when it runs, which takes one slot in about 200,000.

Reset
-----

The interface note fixes what the ports and registers show during and after each reset. The logic does it as follows.

- Each reset port passes an ``ahc_reset_sync`` in its own domain, two flops that synchronize the port and a third that drives the domain's reset. Its early output is the inverse of the second flop ORed with the reset, so it rises one edge ahead of the reset and falls with it.
- The early output clears the ready flops (``req_ready`` and ``fill_ready`` in the core, ``apb_pready`` and ``apb_pslverr`` in the APB domain), and the reset clears the rest of the domain through synchronous resets. Ready is thus low before any register behind it is cleared.
- When the core reset ends, a sweep writes the four tag words of each set invalid with good parity, one set a cycle, 256 cycles in all. The fetch table, the queue lists and the free map are flops and clear with the reset itself.
- After a core reset the APB side pushes ``CTRL``, ``TICK`` and the profiles into the core copies over the crossing (see Register crossing under Micro-architecture decisions). ``req_ready`` and ``fill_ready`` rise when both the sweep and the push are done. The tick count ``now`` holds 0 until the push has loaded ``TICK``, so the first tick never runs on the reset value of ``TICK``.
- The APB domain keeps running through a core reset. Reads of ``CTRL``, ``TICK`` and the profiles are answered from the APB masters. Writes to them update the APB register and end OKAY, and the push after the reset carries them to the core.
- An access to a core register during a core reset ends with ``apb_pslverr`` and leaves no lasting effect. It is answered at once in the APB domain, or, when the reset is short, refused by the core or abandoned by the APB side.
- When the APB reset ends alone, the APB side pulls the core's copies into its masters, with ``STATE.reload_busy`` set and ``apb_pready`` low until it is done. The core runs on its copies throughout.
- The APB side pulls only from a core whose copies are loaded, and a pull that the core refuses returns the masters to their reset values. After a reset of both, each copy therefore holds its reset value, in whichever order the resets end.
- The generation flop, and the flop that finds the first cycle of a core reset, have no reset, because the generation must survive a core reset. It toggles on the first cycle of every core reset. Fetch requests carry it and fills return it, so a fill of a fetch sent before the reset is dropped even when a new fetch has taken the same entry for the same handle.
- The generation powers up at 0 or 1, and either is correct. In a four-state simulation the core reset synchronizer starts unknown as well, so the toggle condition is unknown on the first edges and turns any value of the generation unknown. Every fill check is then unknown, and ``fill_ready`` turns unknown after the first fill. An RTL simulation hides this, because it takes the ``else`` branch of an unknown ``if``. A four-state simulation of a netlist must therefore give power-up values to the generation flop, to ``reset_before`` and to the three flops of the core reset synchronizer, or deposit a value on the generation flop once the first core reset has acted.
- The project's four-state check after reset simulates the RTL in Icarus from every flop unknown, holds both resets, releases ``rst_n`` and then ``apb_presetn``, and runs 2,000 core cycles past the release of ``rst_n``. It fails on any unknown sample of the six control outputs, from eight APB cycles into reset to its end, and unless ``req_ready`` and ``fill_ready`` are 1 at its end, so it covers the sweep, the push and the rise of ready (921 core cycles after ``rst_n``, run R22). It drives no requests, fills or APB accesses.

Protocol models
---------------

We checked the miss, merge and replay protocol in two Murphi models before the RTL was written. Both run at the smallest size at which requests collide.

.. list-table::
   :header-rows: 1

   * - Model
     - Holds
     - Size
   * - Message model, ``model/ahc_messages.m`` (701 lines)
     - The tag set, the fetch table, the queue heads, the DMA engine and the host. A request, a replay, a fill, an error fill, an invalidate and a core reset are each one atomic step, which stands for the rule that every decision is registered before the next compare. Each entry takes each message through a case on its state, and a message that its state does not expect stops the check.
     - One set of two ways, three fetch entries, two queues, four handles, four accepted requests, one host update with its invalidate, one error fill and one core reset
   * - Pipeline model, ``model/ahc_pipeline.m`` (998 lines)
     - One clock edge per step: the tag and data words of the set, the write-back register and its forward, both bucket stages, the bucket register with its bypass and merge, stages R to R+3, the input and fill registers, the issue arbiter, the fetch table, the queue lists and the DMA engine. Only the stall (no read at R+3) and the bypasses of this plan are in it.
     - As the message model, without the core reset

Queues and handles are scalarsets, so symmetry reduction applies, and idle fields are left undefined. Both models check ownership (no way held by two entries, no victim held by an entry, each count equal to the heads waiting), data (a valid way and every descriptor carry their own handle's path, no older than the last invalidate or reset), order (no descriptor leaves ahead of an earlier request of its queue) and progress (no request stranded, every accepted request can leave and, in the pipeline model, a waiting new request loses at most one slot to replays). The pipeline model keeps the bucket as a count of charges, and every tag write must carry, for each valid way, the number of descriptors sent through it since its fill.

Runs
~~~~

``make model`` calls ``model/run_models.sh``, which sets each run's constants in a copy of its model, translates it with rumur and compiles the C with ``cc -O2 -mcx16 -pthread``. The checkers are built four at a time and then run in turn, each under a 300 s limit. Each old rule is a constant of its model (``OLD_RULE_R1`` and so on), and its run is an expected failure. An expected failure runs on one thread, so the search is breadth first and gives the shortest trace, the same on every run. The script reads every log and fails unless each run ends as listed, with a pass or with a stop on the error named for it. A time-out, a crash, a checker that did not build or a stop on another error is a miss. The summary goes to ``build/model/summary.txt``. The run is outside CI and takes about two and a half minutes, one of them for compiling the thirteen checkers.

.. list-table::
   :header-rows: 1

   * - Run
     - Rule
     - Expected result
     - States
     - Time (s)
   * - ``messages``
     - This plan
     - Pass
     - 717,317
     - 38
   * - ``messages-old-r1``
     - Every parked miss counted
     - Stranded request
     - 3,017
     - 0
   * - ``messages-old-r3``
     - Fill taken by entry number
     - Way holds another handle's path
     - 1,017
     - 0
   * - ``messages-old-r4``
     - Invalidate misses the fetch table
     - Stale path after invalidate
     - 5,656
     - 0
   * - ``messages-old-generation``
     - No generation bit
     - Second fill for an answered entry
     - 5,962
     - 0
   * - ``messages-two-resets``
     - This plan, two core resets
     - Second fill for an answered entry
     - 28,489
     - 1
   * - ``pipeline``
     - This plan, no invalidate or error fill, with liveness
     - Pass
     - 115,395
     - 4
   * - ``pipeline-full``
     - This plan, invariants only
     - Pass
     - 9,494,997
     - 59
   * - ``pipeline-old-r1``
     - Every parked miss counted
     - Stranded request
     - 92,770
     - 2
   * - ``pipeline-old-r2``
     - Retry every slot, fixed order, replays first
     - New request starved by replays
     - 3,398,967
     - 17
   * - ``pipeline-old-r8``
     - Parked hit charges
     - Bucket differs from the descriptors sent
     - 658
     - 0
   * - ``pipeline-old-bucket-merge``
     - No bucket merge in the write-back
     - Bucket differs from the descriptors sent
     - 564
     - 0
   * - ``pipeline-old-fill-bucket``
     - Fill bypasses the bucket register
     - Lookup reads a lost bucket
     - 1,832
     - 1

``pipeline-old-r2`` is not symmetric in the queues, so it runs without symmetry reduction and on four threads, with the slot limit raised to five so that only a wait with no end can break it. Its state count varies from run to run. Five checks of the pipeline model were also seen to fail, each once, on a copy broken by hand (no queue-blocked test, no write-back forward, an invalidate that skips the fetch table, no turn between replays and new requests, parked misses counted).

Rules fixed by the models
~~~~~~~~~~~~~~~~~~~~~~~~~

- A pinned way is never a victim, even after an invalidate has made it invalid.
- An invalidate leaves a pending way pending and marks its unfilled entry stale, and the stale fill clears pending and leaves the way invalid.
- A stale entry stays busy until its fill returns, so outside a core reset a fill always finds its own index.
- An entry with a stale or error fill pins no way and stays busy until its counted heads have replayed, which fetch again after a stale fill and send a flagged descriptor after an error fill.
- Only counted heads get the error flag, and a request that merged behind them fetches again when it becomes the head.
- A fill or error fill that the table takes, and a freed entry (a head's own release included), let a head that waits on none retry once, and a dropped fill does not.
- A replay's decision reads the table as registered, so a head that misses again cannot take its old entry's pinned way.
- A new request that misses in an empty queue becomes the counted head, and the next request of a queue replays at once when its head leaves.
- A parked lookup changes neither the bucket nor the ages, and a sending hit, an allocation and a fill make their way the youngest.
- A fill writes its full bucket through the bucket register. The merge covers every way of the write-back two cycles later, and that slot's own charge takes precedence for its own way.
- When a replay and a new request both wait, the kind that did not issue last goes, and round robin serves the queue not served last.
- A fetch reads the host path when it is sent, so a fetch sent between a host update and its invalidate is marked stale.
- Requests held at a core reset are lost, APB invalidates due at it are dropped, and the host may change a path during it without an invalidate.

Counterexamples
~~~~~~~~~~~~~~~

Each trace is the shortest that the model found. Handle Y is resident in way 0 at the start, and Z, X0 and X1 are absent.

.. list-table::
   :header-rows: 1

   * - Case
     - Trace
     - Bench test
   * - R1, parked misses counted (both models)
     - Queue 0 sends Z, Y, Z and X0. The parked Z merges and the parked X0 evicts Y, both are counted, and after the fills they keep both ways pinned. Y's replay finds no victim with nothing in flight.
     - The review's form (a miss, Y, four misses to Y's set) in ``+test=directed``. The three-handle form with Z, Y, Z, X0 in one queue is not yet replayed by a bench test.
   * - R2, retry every slot (pipeline)
     - Queue 0's Z and X0 hold both ways pending, and queue 1's head Y finds no victim. It replays every other cycle until a fill returns, and a waiting fourth request does not issue.
     - ``+test=directed``, five queues on one set with hits from other queues
   * - R3, fill taken by entry number (messages)
     - Z's fetch is out at a core reset, X1 then takes entry 0, and Z's fill is written into X1's way.
     - ``+test=core_reset +seed=3``
   * - R4, invalidate misses the fetch table (messages)
     - Z's fetch is out when the host updates Z and the invalidate completes. The old fill makes Z valid, and a later hit sends the old path.
     - ``+test=directed``
   * - R8, parked hit charges (pipeline)
     - Y hits behind Z's miss and is charged while parked, and again at its replay.
     - ``+test=directed``
   * - R12, no bucket merge (pipeline)
     - Y charges way 0, and Z reads the set two cycles later and writes way 0 back with the bucket from before the charge.
     - ``+test=directed``, the two-cycle bucket case
   * - R13, no generation bit (messages)
     - Z's fetch F1 is out at a core reset, and Z is fetched again on entry 0 as F2. F1 is taken for F2 and F2 finds its entry answered.
     - ``+test=core_reset +seed=3``
   * - Fill bypasses the bucket register (pipeline)
     - Z's replay reads the set two cycles after Z's fill and takes the previous occupant's bucket from the SRAM.
     - Not yet replayed by a bench test
   * - Two core resets in one round trip (messages, this plan's rules)
     - F1 is sent in generation 0, two core resets bring the generation back to 0, and F1 is taken for the new fetch F2 of Z on entry 0.
     - Not yet replayed by a bench test. The interface now excludes it.

The last case is new. The sweep after a core reset takes 256 cycles, about 0.3 us, against a 1.5 us round trip, so two resets can fall within one fill's round trip, and a wider generation would only raise the number of resets that wrap it. The *Wimble-AHC interface* (Reset) now requires core resets of one slice to be at least the DMA engine's longest fill latency apart, and the *Wimble-AHC integration* notes repeat the rule. The block does not guard against closer resets, so ``messages-two-resets`` stays an expected failure in ``make model`` and this remains an open weakness.

What the models leave out
~~~~~~~~~~~~~~~~~~~~~~~~~

- Size. One set of two ways, three entries, two queues and four requests stand for 256 sets of four ways, ``OUTSTANDING_FETCHES`` entries, 64 queues and 128 parked requests. The miss buffer never fills, so its stall of new requests is not modelled, and neither is a third queue, which a fixed replay order could starve through a spinning head.
- The descriptor queue, the output credits, ``hdr_ready`` and ``fetch_ready``. A descriptor always leaves at R+4, and a fetch is out as soon as its entry is allocated.
- The scrub, invalidate-all, the invalidate queued after a parity error, the APB crossing, the rate profiles, tokens, stamps and their wrap.
- The core reset and the generation in the pipeline model, and pipeline timing in the message model, whose steps are atomic.
- Liveness with invalidates and error fills. Its final pass outlasts the time limit, so ``pipeline-full`` relies on the stranded-request invariant, which catches every stop but not a livelock.
- Throughput and latency, including the seven-edge bound.

Micro-architecture decisions
----------------------------

Lookup engine
~~~~~~~~~~~~~

- The issue arbiter keeps a three-bit history of issued slots and opens a slot only when none issued one cycle or three cycles before. A slot one cycle behind another could not see its decision, and a slot three cycles behind would read the tag macros on the edge that the earlier slot writes them.
- The arbiter starts with five output credits. A replay or a new request takes one at issue, a request that parks returns it one cycle after its decision, and each ``desc_credit`` pulse, one cycle after a header transfer, returns one. Fills, scrub visits and maintenance slots need none.
- The input unit counts the miss-buffer places not yet promised, 128 after reset. Each accepted request takes one and gives it back one cycle after a decision that sends its descriptor, and a request that parks keeps its place as its miss-buffer entry.
- ``req_ready`` is a flop that rises only when the single input register will be empty after the edge and a place is left. It never depends on ``req_valid``, every request that parks finds a free entry, and ``req_ready`` is low in the cycle after each transfer, which gives one transfer every two cycles.
- A fill is checked against its entry (unfilled, same index, current generation) in the cycle after it arrives, and the result is registered. Only the fill's own slot can change that entry's state or index while the fill is held, so the result stays true, and the stale mark, which an invalidate can set meanwhile, is read when the slot issues.
- A fill that fails the check is dropped without a slot. The fill register stays busy until its slot has presented the data write, so fills are accepted at most one every six cycles.
- Each queue keeps a list-valid bit, head and tail pointers, a head state (waiting for the fill of its entry, waiting to retry, ready, or busy while its replay is in the pipeline) and a mark that says whether the head is counted on its entry.
- A fill slot makes every head that waits on its entry ready and keeps it counted, except a stale fill, which lets its heads go uncounted. A request that becomes head because the one in front of it left is ready and uncounted.
- A retry pulse, from any fill slot or from a replay decision that brings an entry's count to zero, makes every retrying head ready, including a head that went to retry in the same decision.
- A fetch entry is idle, unfilled, filled or in error, with a stale mark, a 7-bit count of counted heads and a send-pending mark. A fill frees its entry at once when no head is counted on it. Otherwise a good fill leaves the entry filled, which pins its way, and an error fill leaves it in error, which pins nothing, and each counted head then replays, sends a descriptor with ``path_error`` and releases the entry.
- A stale entry whose fetch request has not been sent yet is still sent, so that its fill comes back and frees it.
- A ready head is picked round-robin over the 64 queues when the replay register will be free. Its park entry is read on the next edge and registered, so a replay issues from a flop two cycles after its pick, and replays can follow each other every two cycles.
- A parked request is written into the park macros at R+2 of its slot. Its entry is read only after a later decision has made it a ready head, so no entry is read on the edge that writes it, and no bypass is built. The free entry for the next park is chosen from the registered free map one cycle ahead.
- With ``CTRL.parity_check`` set, a tag word read from the SRAM with odd parity counts as an invalid, not pending way, so it cannot hit, is preferred as a victim and is written back that way. Words forwarded from the write-back register are not checked, no counter counts tag parity errors, and a fetch in flight for such a way still writes the way when its fill arrives.
- In cycle R the elapsed ticks of all four ways are formed while the compare picks the way. The first bucket stage multiplies 16 bits of elapsed time by ``RATE`` and saturates the earned count at 2^16, which exceeds every burst, and the second forms the capped and the uncapped outcome side by side and lets the cap choose.
- Cycle R forms, for each of the four ways before the hit way is known, its elapsed time, a one-hot profile select and whether it takes the previous slot's bucket. ``RATE`` and ``BURST`` are then an AND-OR over the one-hot select. When the previous slot updated the same way, ``RATE``, ``BURST`` and the profile come from the second-stage registers, which hold exactly what the bucket register will hold one cycle later, and only the tokens come from the bucket register in stage 1. The elapsed time is the tick advance over the two cycles between the slots, which equals what the register's stamp would give.
- The first stage also forms the headroom (burst less tokens) and the shortfall (cost less tokens). The second stage then computes the sum, the charge and the two comparisons side by side and picks the result and the conform bit with two levels of multiplexers, together with the parity of each candidate. The tag word's parity is completed with one XOR, so the tag write data at R+3 is only a few gates behind the arithmetic.
- When the previous slot wrote a bucket into the same set, its bucket register is merged into that way's word in the write-back, and this slot's own result then replaces its own way's bucket at the write. The parity of that way is completed at the write from the parity of the rest of the word and of the new bucket.
- One way falls due for the scrub every 512 ticks (a falling edge of tick bit 8), so a pass over the 1,024 ways takes 2^19 ticks. A due visit takes an idle slot and becomes overdue when a second interval ends before it is served, so every valid way is visited within 2^19 + 2^10 ticks. Invalid ways are passed without a bucket update, and nothing falls due with ``CTRL.scrub_enable`` clear.
- A counter counts the slots issued to other work while maintenance waits, fills and scrub visits included, and clears at every maintenance slot. When it reaches 32, maintenance ranks above replays and new requests until none is left, so an invalidate-all that has waited runs its remaining slots back to back.
- A data parity error holds one internal invalidate, which goes ahead of an APB operation and does not end an APB write. A second error while one is held is not queued, and the next read of that handle finds it again.
- An invalidate-all marks every unfilled entry stale in its first slot and clears all four ways in each of its 256 slots. An APB maintenance write ends when the tag write of its last slot is done, at R+3.
- The engine gates the fill register, the index and way of each fetch entry, each miss-buffer next pointer and each queue's head and tail pointers, 289 gates at 32 entries, which saves about 3,500 cells of enable multiplexers. The rest of the block gates the APB masters and ``MAINT_INDEX`` (35 gates), the 17 core copies, the four queue slots and the east register, for 346 in all.
- Free entries and round-robin choices use ``ahc_first_set``, which finds the lowest set bit through a binary tree of six or seven levels. A round-robin choice takes the first ready bit at or above its pointer, else the first of all.
- The CAM returns the number of the matching entry as the OR of the numbers of all matching entries, because at most one unfilled entry that is not stale holds a given index.
- The request fields of the descriptor are loaded from the decision register at R+2 and hold through R+3, since the next slot reaches them at R+4 at the earliest. The path-state fields come from the data register, which is zero for a slot that read nothing, as for a ``path_error`` descriptor.
- ``CNT_EXCEED`` counts every descriptor with ``conform`` clear, ``path_error`` descriptors included.
- Every engine descriptor is written into the queue's tail slot, even when it goes straight to the east register, which keeps ``hdr_ready`` out of the slot clock enables. Only a push moves the tail, the head is one-hot and read through an AND-OR select, and ``hdr_ready`` reaches only the east register's clock-gate enable, the queue pointers and ``hdr_valid``.

Register crossing
~~~~~~~~~~~~~~~~~

The APB side is the only initiator of a four-phase request and acknowledge crossing. It raises ``request`` with a held command, a 5-bit address and 32 bits of data. The core synchronizes ``request`` in two flops, captures the held fields on the next edge, performs the command in the cycle after and holds ``acknowledge``, or ``negative_acknowledge`` for a refusal, with the read data. The APB side synchronizes both answers, captures the read data and drops ``request``. The core drops its answer when it sees ``request`` low, and the APB side starts the next request only when both synchronized answers are low.

.. list-table::
   :header-rows: 1

   * - Command
     - Address and data
     - Core action
   * - ``READ``
     - Word address
     - Read ``MAINT``, ``OCCUPANCY`` or a counter. Refused unless loaded.
   * - ``WRITE``
     - Word address, data (for ``MAINT`` the operation bits and ``MAINT_INDEX``)
     - Clear a counter or start a maintenance operation. Refused unless loaded.
   * - ``UPDATE``
     - Pair and its value
     - Software write of a pair. Refused unless loaded.
   * - ``BEGIN``
     -
     - Open a reload and clear ``loaded``.
   * - ``PUSH``
     - Pair and its value
     - Write a pair.
   * - ``FINISH``
     -
     - Set ``loaded`` if no core reset came since ``BEGIN``.
   * - ``PULL``
     - Pair
     - Read a pair. Refused unless loaded.

Pair 0 is ``{TICK, 14'b0, CTRL}`` and pair 1 + p is ``{BURST[p], RATE[p]}``. The crossing stays safe across resets as follows.

- The held request fields have no reset on either side. An APB reset drops ``request`` but leaves the fields stable, so a core that still sees the request captures all of it or none of it.
- A request dropped while the core serves it gets no answer, so a later request is never acknowledged by a stale answer.
- The core's protocol flops are all reset, so after a core reset the core serves any request still raised. It refuses software commands and pulls until its copies are loaded, and a refusal leaves the held read data as it was, because the APB side may still be sampling an acknowledge given before the reset.
- The APB side abandons a request when its synchronized copy of the core status shows the core in reset.
- A core reset shorter than the handshake ends a core register access in one of two ways. If the acknowledge reached the APB side first, the access ends OKAY and the reset then clears its effect. Otherwise it is refused or abandoned and ends with ``apb_pslverr``.
- A write of ``CTRL``, ``TICK`` or a profile loads the APB master when it is accepted and then sends the pair to the core as ``UPDATE``. It always ends OKAY, because after a core reset the push carries the master's value.

The APB side sequences the reloads:

- After its own reset it waits for an idle crossing and reads the synchronized ``loaded``. When it is set, the core kept its copies, and the APB side pulls the 17 pairs into its masters. When it is clear, the masters keep their reset values.
- Whenever the core is out of reset and not loaded, the APB side pushes ``BEGIN``, the 17 pairs and ``FINISH``. If a core reset came after ``BEGIN``, ``loaded`` stays clear and the push starts again.
- While a push runs, ``ID``, ``STATE`` and ``MAINT_INDEX`` are served, and so are reads of ``CTRL``, ``TICK`` and the profiles except while pairs are being sent. Core register accesses and writes of registers with a core copy wait until the push ends. After an APB reset every access waits until the pull ends.
- ``STATE.core_ready`` is set when the APB side sees the core out of reset, loaded and done with its sweep, each through a synchronizer. ``STATE.reload_busy`` is set from the APB reset until the pull ends and while a push is due or running.

The times below are counted in ``apb_pclk`` cycles from the setup phase to the transfer, at 100 MHz and 800 MHz.

.. list-table::
   :header-rows: 1

   * - Access
     - Cycles
     - Wait states
   * - APB register, or any access answered in the APB domain
     - 3
     - 1
   * - Core register read or write
     - 6
     - 4
   * - Write of ``CTRL``, ``TICK`` or a profile
     - 7
     - 5
   * - ``MAINT`` with an operation
     - 6 plus the operation
     - 4 plus the operation
   * - Push (19 requests)
     - About 115
     -
   * - Pull (17 requests)
     - About 104
     -

The core adds about four ``clk`` cycles to each request (two synchronizer flops, capture and execution), and the rest is the two-flop synchronizer of each answer on the APB side. The return to zero overlaps the setup phase of the next access. In simulation the core copies were loaded 1.15 us after both resets ended.

Sizing
------

``OUTSTANDING_FETCHES`` moves the size most. It is set after the first synthesis, within 16 to 48, to the value that brings the synthesized netlist nearest 48,000 logic cells. Logic cells are the standard cells less buffers and ties, as sign-off counts them. Hold buffers added after placement, for the SRAM inputs and for scan shift, do not count against it, though they count in the area and the SLVT share.

We chose the value from trial syntheses in the flow at 32, 40, 42, 43, 44 and 48 entries, recorded in the run record *R01: trial synthesis and the number of fetch entries*. An entry costs 40 to 320 cells there, depending on how synthesis shares the CAM's compare and encode logic. At 32 entries the netlist had 45,015 logic cells, and 43 entries give 48,155, the nearest to 48,000. The block is built at ``OUTSTANDING_FETCHES`` = 43, which gives the 28.7 M misses per second under Latency and throughput, and the ``+test=miss`` run reports the miss throughput that it reaches.

RTL freeze
----------

The RTL, the testbench and ``design.json`` are frozen at commit ``24b9b51``, the last change to any of them. From there on an RTL change needs a reason from a report, a review finding or a failing test, and the run record that makes it names the reason.

Clocks and constraints
----------------------

============  ============  ========  =========  =================  ================
Clock         Port          ``func``  ``shift``  Setup uncertainty  Hold uncertainty
============  ============  ========  =========  =================  ================
``clk``       ``clk``       1.25 ns   10 ns      35 ps              8 ps
``apb_pclk``  ``apb_pclk``  10 ns     10 ns      200 ps             8 ps
============  ============  ========  =========  =================  ================

The two clocks are asynchronous to each other. In ``func``, ``scan_en`` is 0. In ``shift`` it is 1 and both clocks run at 100 MHz. Setup is signed off at SS (0.63 V, 100 C) and hold at SS and FF, with 5% derates early and late on cells and nets and 10% on the SRAM instances. The SDC is in ps and fF, as the kit's Liberty is, and is arranged by clock and then by interface.

- Each interface's budget applies to all its signals in both directions. Budgets count from the mean clock arrival at the registers, which the SDC takes from sign-off's ``at_mean_arrival``. Before the tree that is the clock itself and after it a reference pin. The flow sources the SDC again between clock tree synthesis and timing repair.
- Inputs are driven by BUFx4_ASAP7_75t_R and outputs drive 10 fF. In ``shift`` all ports have 40% of the 10 ns period each way.
- ``rst_n`` and ``apb_presetn`` are asynchronous inputs, and the crossing carries signals both ways between ``clk`` and ``apb_pclk``. Each path into a synchronizer is bounded by ``set_max_delay -ignore_clock_latency`` of one core period (1.25 ns) with ``set_false_path -hold``, each with a comment giving its reason. There are no clock groups and no other false paths.
- Synthesis maps to LVT, RVT and SLVT, with LVT first so that flops and fixed cells are LVT. The SLVT share (hold buffers included) is read from each placed design against the specification's 25%: 17.2% after placement in run R05.

Repair margins
--------------

The flow repairs with estimated parasitics until global route, and sign-off times the extracted ones. The margins cover what that step cost in run R09.

- Setup. R09 lost 20.9 ps between the last repair (+0.5 ps at global route) and sign-off (-20.4 ps), so every repair from the floorplan on works to 25 ps.
- Hold. Release 1.2 repaired hold to 10 ps after the tree and to 5 ps after global route and in the repair stage, and sign-off read +4.4 ps at FF (run R20), 0.6 ps under the last repair's margin. Release 1.3 aims at +8 ps at FF, so the repairs after global route work to 10 ps, and the tree step to 12 ps, which leaves room for what global routing takes.
- Hold at the SRAM inputs. The SRAM write data lost 25.3 ps between global route (+5.0 ps) and sign-off (-20.3 ps at FF) in R09, more than any register input, because the write-data nets cross the macros. Until release 1.2 the flow's SDC therefore gave the SRAM clock pins 25 ps more hold uncertainty than the rest, so that every hold repair padded the SRAM inputs ahead of routing. That padding cost 1,177 hold buffers after the tree and 15,040 um of global-route wire in trial R21c, while the repair stage, on extracted parasitics, added 141 hold buffers in its first round for every kind of endpoint. The SRAM pins now keep the clock's uncertainty, and the repair stage mends their loss where extraction shows it.
- Slew and capacitance. Nine slew misses with global-route parasitics became 159 with extracted ones, so the repairs aim 20% under the library limits (256 ps against 320 ps at SS).
- Whatever extraction still takes is repaired on the routed database with extracted parasitics, with incremental routing of the touched nets (the repair stage, ahead of the final stage). There the parasitics are the extracted ones, so the stage keeps only the margins that cover its own changes and sign-off's difference:

  - setup keeps 25 ps for the nets that are routed again. On R10's database sign-off's setup at SS stood 11.1 ps under the stage's own figure (+2.4 against +13.5 ps). The cause was the flow's SDC: the extra hold uncertainty on the SRAM clock pins replaced the clock's uncertainty there, setup included, so the flow timed the SRAM inputs 35 ps too kindly. The SDC then set both at those pins. Since trial R21c the SRAM pins keep the clock's uncertainty, and the SDC sets neither;
  - hold works to 10 ps, as after global route, since only the nets that are routed again carry estimates;
  - the design repair runs only when the extracted parasitics break a slew, capacitance or fanout limit. On R10's database its 20% margins, set for the step from estimates to extraction, added 36 buffers on nets that broke no limit once extracted;
  - a second round repairs what routing the first round's changes took, from the first round's routed database and its extraction. In trials R21b and R21c the first round reached +25.5 ps of setup on its estimates and read +18.4 and +18.7 ps at SS once its changes were routed and extracted, and R21c's hold at FF fell from +10.0 to +3.8 ps;
  - with no cell changed, the routed database stands and the router does not run. Otherwise the wires of the changed nets are destroyed and the router runs on the whole design, keeping the other wires. The router cuts every wire at the edges of its workers, and a kept wire whose cut falls inside one of its own pins stops the next router on DRT-1231 when the worker on one side of the cut holds none of the pin's access points (the SDFH scan-enable bar, run R15a). Such nets are unrouted before the first attempt as well. Should a pin still lose its access, its net is unrouted and the router runs again, and if that fails as well, every signal net outside the clock tree is routed again from its global route.

Timing budgets
--------------

The budgets below are at SS. A scan flop there has a clock to output of about 80 ps and a setup of about 30 ps at the loads we expect. The port register's offset from the mean arrival, which sign-off holds within a window, also comes out of the port figures.

.. list-table::
   :header-rows: 1

   * - Interface
     - Budget (ps)
     - Inside the block (ps)
     - Inputs, less uncertainty and setup (ps)
     - Outputs, less uncertainty and clock to output (ps)
   * - ``req_``
     - 440
     - 1,250 - 440 = 810
     - 745
     - 695
   * - ``hdr_``
     - 500 (625 after the ECO)
     - 750 (625)
     - 685 (560)
     - 635 (510)
   * - ``fetch_``
     - 560 (680 after the ECO)
     - 690 (570)
     - 625 (505)
     - 575 (455)
   * - ``fill_``
     - 625
     - 625
     - 560
     - 510
   * - ``scan_`` on ``clk`` in ``func``
     - 500 (40%)
     - 750
     - 685
     - 635
   * - ``apb_``
     - 4,000 (40%)
     - 6,000
     - 5,770
     - 5,720

Each output comes from a flop at its pin, so an output's time goes to the wire and the output buffer. The hardest port path is ``hdr_ready``, which drives the load enable of the east register (up to 768 flops along the east strip) and the queue read, in 685 ps and in 560 ps after the ECO.

Inside the block, the SRAM figures make the difference. The table below uses the derated SRAM figures and is an estimate. It allows about 10 ps for the clock derates on the unshared branches before the 5% late derate on the logic.

.. list-table::
   :header-rows: 1

   * - Path
     - Launch (ps)
     - Capture (ps)
     - Left for logic and wire (ps)
   * - Flop to flop
     - 80
     - 30
     - 1,250 - 35 - 80 - 30 - 10 = 1,095, 1,040 after derate
   * - Issue mux to tag address and CAM probe, cycle R-1
     - 80
     - 55 (SRAM setup)
     - 1,070, 1,020 after derate
   * - Compare, victim choice and decision, cycle R
     - 240 (tag macro)
     - 30
     - 1,250 - 35 - 240 - 30 - 10 = 935, 890 after derate
   * - Second bucket stage to tag write data, cycle R+2
     - 80
     - 55 (SRAM setup)
     - 1,070, 1,020 after derate
   * - Data read, 4:1 select and parity, cycle R+2
     - 240 (data macro)
     - 30
     - 935, 890 after derate

At about 35 ps for a loaded LVT gate at SS, cycle R holds about 25 gate levels. The CAM is probed in cycle R-1, alongside the tag address, so that cycle R starts from registered match results, which sit beside the tag row. The engine's own synthesis, timed at SS with ideal clocks, no wires and the typical SRAM models, had a worst slack of 90 ps in one mapping (second bucket stage into the tag write data) and 228 ps in the next (cycle R into ``RATE`` and ``BURST``).

Hold at FF is the other SRAM cost. A flop launches in 30 to 45 ps there, against the macros' 55 ps hold (estimate) and 8 ps of uncertainty. Each of the 1,648 SRAM input pins thus needs some tens of ps of added delay. That is 4,000 to 8,000 hold buffers after placement (estimate) unless nets that fan out to several macros are repaired at their drivers.

Scan
----

- Synthesis maps to plain flops. After synthesis each flop is replaced by its SDFH scan equivalent, which has the same QN output.
- Nine chains are built, eight over the flops on ``clk`` (``scan_in[7:0]`` to ``scan_out[7:0]``) and one over those on ``apb_pclk`` (``scan_in[8]`` to ``scan_out[8]``). No chain mixes clocks, and no lockup latches are needed.
- Chains are first stitched after global placement in placement order and balanced, so that placement and the tree see every scan net. The 10,157 scan flops of the 43-entry netlist make eight ``clk`` chains of 1,183 or 1,184 flops and one ``apb_pclk`` chain of 689, and a core chain loads in about 11.8 us at 100 MHz. The 100 spare flops are on no chain.
- Placement order ignores the clock. A scan input fed from a neighbour whose clock arrives earlier needs hold buffers, and in release 1.2 the tree step's repair put 3,235 of its 4,809 hold buffers on scan inputs (hold census of run R20's tree step). The chains are therefore stitched again once the tree is built, before the tree step's timing repair (next section).

Scan order after the tree
~~~~~~~~~~~~~~~~~~~~~~~~~

Each chain keeps its flops, ports and clock, and only its scan nets (``QN`` to ``SI``) are reconnected. The flops of a chain are grouped by the clock buffer or gate that drives them. The groups follow each other from the latest clock arrival at FF to the earliest, so that a hand-over from one group to the next normally runs from a later clock to an earlier one.

- A group is walked from its entry flop, always to the nearest flop left, and the walk is then shortened by 2-opt with both ends kept.
- The next group is taken from the groups whose median arrival lies within 25 ps of the latest left. Among them the hand-over is the pair of flops whose hold slack, estimated at FF and at SS, keeps 12 ps (the +8 ps target and 4 ps for routing) and whose hop plus the walk through the group that it ends is shortest. A hop over 40 um is taken only where no other is possible, and a step that no candidate makes safe is left to the repair.
- The hand-over flop needs 60 ps of setup slack at SS on its output, because the hop loads its functional net.
- The estimate of a step from flop A to flop B is A's output arrival, less B's late clock arrival, hold time and uncertainty, plus the common-path credit of the deepest clock cell that A and B share. The first three come from the chains in placement order, one timing per scene, and the credit of a cell from the present steps that meet at it. On the present steps the estimate gives the timed slack to within 0.6 ps for 99% of them (trial R21a).
- No chain ends on a synchronizer stage, as at placement, and the new order is written to ``scan_chains.json`` for the scan shift simulation.
- Each clock gate is an ``ahc_clock_gate``, an ICG whose test enable is driven by ``scan_en``. In shift all gated clocks run.
- Synchronizer flops may sit inside a chain, but no chain ends on a synchronizer's first stage, because ``scan_out`` would then follow a flop that samples the other domain.
- Shift needs no reset control, because the resets are synchronous. The flow leaves ``scan_en`` free during repair so that the shift paths get hold repair.

Floorplan
---------

The cells take about 7,500 um2 (48,000 cells at about 0.156 um2 each, an estimate until the first synthesis) and the macros 14,543 um2. At 53% starting utilization, counting cells and macros over the core as ORFS and sign-off do, the core needs 22,043 / 0.53 = 41,590 um2. At 1.6:1 that is 258 x 161 um (41,538 um2, 53.1%). The floorplan script recomputes the outline and the positions below from the synthesized cell area. With the 43-entry netlist (21,724 um2 of cells and macros at the floorplan, so about 7,180 um2 of cells) it gave a core of 253.4 x 158.2 um at 53.06% (runs R02 and later), so the band between the macro rows is 33.8 um high and the positions below shift by a few microns. Coordinates are from the core's south-west corner.

The height is the data row (84 um), the tag row (42 um) and the band between them (161 - 84 - 42 = 35 um). The data row needs 4 x 33.25 + 2 x 20 = 173 um. We push it east, because the read data and the descriptor run east, and leave the east strip just wide enough for the descriptor queue and the east register (23 um). The west column takes the remaining 62 um. The tag row needs 4 x 16.72 + 2 x 18 + 10 = 112.9 um and is centred, which puts the clock gap at x 129.4, next to the die's centre line.

.. list-table::
   :header-rows: 1

   * - Macro
     - Instance
     - Lower-left x, y (um)
     - Orientation
     - Pin edge faces
   * - D0
     - ``u_data_ram[0]``
     - 62.00, 77.00
     - MY
     - East, channel x 95.25 to 115.25
   * - D1
     - ``u_data_ram[1]``
     - 115.25, 77.00
     - R0
     - West, same channel
   * - D2
     - ``u_data_ram[2]``
     - 148.50, 77.00
     - MY
     - East, channel x 181.75 to 201.75
   * - D3
     - ``u_data_ram[3]``
     - 201.75, 77.00
     - R0
     - West, same channel
   * - T0
     - ``u_tag_ram[0]``
     - 73.00, 0.00
     - R180
     - East, channel x 89.72 to 107.72
   * - T1
     - ``u_tag_ram[1]``
     - 107.72, 0.00
     - MX
     - West, same channel
   * - T2
     - ``u_tag_ram[2]``
     - 134.44, 0.00
     - R180
     - East, channel x 151.16 to 169.16
   * - T3
     - ``u_tag_ram[3]``
     - 169.16, 0.00
     - MX
     - West, same channel
   * - P0
     - ``u_park_ram[0]``
     - 32.00, 0.00
     - R180
     - East, channel x 40.36 to 52.36
   * - P1
     - ``u_park_ram[1]``
     - 52.36, 0.00
     - MX
     - West, same channel

The script snaps x to the placement grid and y to the M4 tracks, so that every macro pin centre lies on a track. A vertically flipped macro (MX or R180) therefore stands 24 nm above a multiple of the 48 nm pitch, less its height. In the first full run the flipped macros stood 12 nm off, and detailed routing found no path into their pins (run R08).

- Data row, flush with the north edge (y 77 to 161). D1 and D2 abut back to back. The read pins lie in the lower 37 um of each macro, at the bottom of its channel next to the band, and the clock and control pins at the top. A 2:1 select at each channel mouth halves the read nets. Only 256 bits cross the band from the first mouth to the second, where the last 2:1 stage sits, and run on east.
- Tag row, flush with the south edge (y 0 to 42), x 73 to 185.9. The flipped orientations put the read pins at the top of the channels, next to the band, and the clock and address pins at the south end, near the clock pin. The 10 um gap between T1 and T2 carries the clock in.
- Band (y 42 to 77, x 62 to 235): the lookup loop and the write-back register over the tag channels, the bucket stages and the profile copy, the read select and parity, and the east half of the CAM. The west half of the CAM sits beside T3 (x 186 to 235, y 0 to 42).
- West column (x 0 to 62): the input register and issue arbiter in the south-west beside the ``req_`` pins, the park macros flush with the south edge and facing each other with their read pins at the top, the queue lists above them, the APB slave and crossing near the APB pins, and the fill register in the north-west corner. The west edge's north half carries no pin in the base revision. It keeps a strip free of cells for the late I/O change (see ECO strip below).
- East strip (x 235 to 258, full height): the descriptor queue, the east register and the output buffers, with the fetch register at the north end under the ``fetch_`` pins.

The macros block M1 to M4 only, so M5 to M7 cross them. The fill's write data reaches the data channels over the macros on M6, where 256 tracks take about 16 um of the 37 um along which the write pins lie. The channels are sized for the pins that leave through them:

- Data channels, 20 um. Each carries 1,046 pins of two macros, but only the 512 read nets leave through the mouth, onto about 550 M3 and 410 M5 tracks.
- Tag channels, 18 um, for 276 pins (about 500 M3 and 375 M5 tracks), with room beside the read pins for the first compare stage and hold buffers.
- Park channel, 12 um, for 416 signal pins and 128 tied mask pins (about 330 M3 and 250 M5 tracks).

ECO strip. The late I/O change moves the 290 ``fill_`` pins, in their order, to the north half of the west edge (y 81 to 161). Beside them it places what the ECO may add: an input buffer for each of the 289 inputs, or, where the wire to the fill register is too long for the port budget, the first-stage flop itself. The worst case takes both, 289 scan flops (SDFHx1, 0.365 um2) and 289 BUFx4 (0.102 um2), or 135 um2. At a density of 30%, which leaves room for hold buffers and for pin access on both sides, that is 450 um2, so the strip is 5.4 um (100 sites) wide over the 79.9 um of the north half. The floorplan script puts a hard placement blockage there, which the ECO removes, and the floorplan check fails when the blockage is missing or a cell other than a tap or a filler stands in it. The fill register stays in the north-west corner, under its base pins on the north edge and east of the strip, where its new pins reach it too. The 290 nets from the strip to the register run east on M3 and M5, which offer about 3,900 tracks along the strip, so the strip needs no routing blockage.

Halos are 2 um on macro edges that face logic. Pin edges get none, and the channels keep their full width for cells and wires. A sliver between macros too narrow for a useful row segment gets a hard placement blockage. Taps at a 25 um pitch, with end caps at each row segment, keep the cells within the kit's 30 um of a tap, in the channels too.

.. list-table::
   :header-rows: 1

   * - Region
     - Free area (um2)
     - Cell area (um2, estimate)
     - Density
   * - West column, less macros, halos and the ECO strip
     - 8,700
     - 2,270
     - 26%
   * - Band, less halos
     - 5,650
     - 3,050
     - 54%
   * - Beside T3
     - 1,980
     - 940
     - 47%
   * - East strip
     - 3,530
     - 1,120
     - 32%

The channels, the clock gap and the strip west of T0 (about 5,500 um2) hold the tag and data drivers, the first select stage and most of the 260 to 520 um2 of SRAM hold buffers. The band is the densest region. The flow reads the global-placement density in the band and the east strip, and the global-route overflow at the data channel mouths, before detailed routing.

.. list-table::
   :header-rows: 1

   * - Pins
     - Count
     - Edge
     - Span (um)
   * - ``req_``
     - 130
     - West
     - South half, y 0 to 80
   * - ``hdr_``
     - 770
     - East
     - Full height, about 0.21 um apart
   * - ``fetch_``
     - 66
     - North
     - East end, x 235 to 258
   * - ``fill_``
     - 290
     - North
     - West end, x 0 to 62 (west edge, y 81 to 161, after the ECO)
   * - ``apb_``
     - 83
     - South
     - From the west end, x 0 to about 24
   * - ``scan_``
     - 19
     - South
     - After the APB pins, west of P0, x 24 to 30
   * - ``clk``, ``rst_n``
     - 2
     - South
     - Gap between T1 and T2, x 124.4 to 134.4

Clock tree
----------

The ``clk`` pin is in the gap between T1 and T2, 0.4 um from the die's centre line. The farthest sinks, in the north-west and north-east corners, are about 290 um of path from it, and the data macros' clock pins 175 to 235 um.

- The tree is built by the stock builder from the pin, with the clock wire estimated on M5, BUFx12 and larger LVT clock buffers, a non-default rule, and clock wires on M5 to M7.
- The twelve SRAM clock pins (one on each tag and data macro, two on each park macro) are detached before the tree is built and hung on leaves of the register tree after it. The macros are then clocked with the registers they exchange data with, not from a separate macro tree.
- A pin within 40 um of a register leaf gets one buffer at the pin, fed from the net above that leaf. The data macros' pins at the north edge are 63 to 95 um from the nearest leaf, so each gets a second buffer ahead of the first. In run R12 that feed was a fixed shape (first buffer halfway to the pin, fed from the net one level above the leaf), and data macro D1's pin arrived 54.8 ps after the register median at SS, which alone took the skew to 84.8 ps. Three of the four feeds hung on the same level-two net, whose driver then also drove three long stubs. Each far feed is now measured after the gated branches are balanced: it is tried from the net that feeds it and from the one and two levels above, with its first buffer either next to that net's driver or halfway to the pin, and it keeps the shape that arrives nearest the ungated register median.
- Each clock gate drives its registers itself, without buffers under it, and the builder sees the gate as one sink. In run R09 the gated registers therefore arrived about 21 ps before the others (medians at SS with the final parasitics), which was most of the 89 ps of skew. After the tree, each gate whose registers arrive more than 8 ps before the median of the ungated registers takes a BUFx2 ahead of its clock pin. The threshold voltage of that buffer is chosen by trying all three, and a gate still early with the slowest gets a second one.
- Leaves carry at most 20 registers within 50 um. R09's leaves of 30 within 60 um came last in the tree and one reached 63.8 ps of clock-pin slew at TT, over the 60 ps limit.
- We aim at 300 ps of insertion and 60 ps of skew at SS, leaving 50 ps and 20 ps under the specification's limits of 350 ps and 80 ps. LVT buffers gave 325 ps in the trials, so the clock buffers are SLVT (BUFx12 to BUFx24), which gave 279.5 ps and 64.4 ps at SS on the placement estimate in run R06.
- Insertion delay and skew are read at SS after the tree, and the port registers' offsets from the mean arrival are read against sign-off's window at the first tree.
- ``apb_pclk`` has its own small tree in the west column, from its pin at the west end of the south edge.

Power grid
----------

- M1 and M2 rails along the rows.
- M5 and M6 straps at a 5.4 um pitch, which also cross the macros and connect to their M4 supply pins.
- A mesh on M7 to M9, with the block's VDD and VSS pins on M9. The M7 straps run at a coarser pitch than those below, because signals also route on M7.

The specification limits the static drop to 3% on each rail, which is 21 mV at the 0.7 V of the typical corner where the drop is analysed. The macros add 38 mW (4 x 6, 4 x 2.5 and 2 x 2 mW), about 54 mA, to the power of the workload run. The data row draws 24 mW of it along the north edge, through the M5 and M6 straps over the data macros. Because drops add across the levels of the NIC's hierarchy, the 3% is shared between the levels. The block's own share is the drop that its sign-off measures from its M9 pins, and the rest is left to the levels above.

The via arrays above M6 get an explicit cut pitch, because the default arrays break the kit's spacing rules. The kit gives M8 and M9 no resistance, which stops the flow's drop analysis there, and the drop figure comes from sign-off.

Spare cells
-----------

The base carries spare gates and flops, so that a functional fix found after the base layers are taped out can be made in metal only. We size them for the fixes that a block like this typically needs late: an enable or condition that changes, a compare widened by a few bits, a new select, a counter that must saturate or clear, and a few extra state bits. The set is about 1.5% of the logic cells, 700 of about 47,100.

Each cluster holds 28 spares and two tie cells, all LVT like most of the logic:

.. list-table::
   :header-rows: 1

   * - Cell
     - Count
     - Reason
   * - NAND2x1
     - 5
     - The general gate. A changed enable or condition usually takes two or three, and any function can be built from it.
   * - NOR2x1
     - 4
     - Conditions in the other polarity, clears and the reduction of a widened compare.
   * - AOI22x1, OAI22x1
     - 2 each
     - A 2:1 select, or an AND-OR condition, in one cell with an inverter.
   * - XNOR2x1
     - 4
     - One bit each of a compare widened by up to four bits.
   * - XOR2x1
     - 1
     - A parity bit or a toggle.
   * - INVx2
     - 4
     - Polarity and select complements.
   * - BUFx2
     - 2
     - Repowering or a hold delay on a rerouted net.
   * - SDFHx1
     - 4
     - Extra state bits, a saturation flag or a retimed condition.
   * - TIELOx1
     - 2
     - Ties every spare input low, about 32 pins each.

Clusters sit on a grid of 8 columns by 4 rows over the core, a pitch of 31.7 by 39.6 um, so that a register midway between four points is about 25 um from the nearest. A point that falls in a keep-out moves to the nearest spot where its 7 by 2 um footprint is clear, and it is dropped when that spot lies within 12 um of a cluster already placed. The keep-outs are the macros with a 2 um halo, the placement blockages (the west-edge ECO strip and the slivers between macros), and the clock gap between T1 and T2 up to the top of the tag row. On the data row the points move into the data channels or down to the band's north edge. This leaves 25 clusters, 700 spares and 50 tie cells. Five clusters land in the band, which adds about 21 um2 there, 0.4% of its free area.

A spare flop needs a clock that a metal-only change can give it without touching the frozen tree. We considered three ways:

- On an ungated leaf from the start. The flops are connected to ``clk`` before the tree is built, so the tree builder balances them like any other register. A fix uses only D and QN. The cost is 100 more sinks, their share of the clock power, and a constant load on the leaves.
- Clock pin tied. Nothing is spent on the clock, but a fix must connect the pin to a leaf net, which changes a routed clock net and its balance after sign-off.
- On a gated leaf. The flop is clocked only while that gate's enable is on, which rarely suits the fix.

We use the first. In the trial of run R15b the 100 spare flops moved the ungated median at SS from 269.5 to 281.2 ps after the tree, and the clock skew on the placement estimate from 62.3 to 71.2 ps (run R15a, the same netlist without spares). The skew stays under the specification's 80 ps, so we accept that cost. A tied clock pin would cost nothing now, but it would make the first metal-only fix that needs a flop reroute a leaf of the frozen tree. Taking the spare flops off the builder and feeding each cluster by a buffer of its own after the tree brought the ungated median back to 266.6 ps, but the builder then made another branch late and the skew on the placement estimate rose to 87.3 ps (trial R17a), so the flops stay on the builder's leaves.

Every spare input, the flops' D, SI and SE included, is tied low by the cluster's tie cells, every output is left open, and the spare flops are in no scan chain. A flop used by a fix therefore stays out of scan unless the chain is also changed in metal. The gates, tie cells and tie nets are dont_touch, so that no repair step resizes, removes or buffers them. The flops are not, because a dont_touch flop stops the tree builder.

The spares are added by a flow step after global placement, after the scan chains are stitched, and are legalized with the rest. An own check reads the final database of each revision and reports the spares by kind and by cluster, the logic cells with and without them, and the largest distance from any register to its nearest complete cluster. It fails on a missing or incomplete cluster, an output that is connected, an input that is not tied, and a register more than 30 um from a complete cluster.

Revision A1
-----------

The specification's revision A1 counts in ``CNT_EXCEED`` only the descriptors sent with both ``conform`` and ``path_error`` clear, and reads ``0x4148_4302`` from ``ID`` (*Wimble-AHC interface*, Function revisions). We make it on A0's final database with spare cells alone, so that the base layers and the upper metal masks are reused, and sign it off as the level ``wimble_ahc_a1``. The next floorplan's ECO then starts from A1's database, so that it carries the fix. The RTL, bench and model change lives in a patch that make applies to a copy of the sources. ``rtl/``, ``tb/``, ``design.json`` and the base's flow stay as they are, so that ``make`` rebuilds A0 exactly.

Fix points
~~~~~~~~~~

We read A0's routed timing around both changes, with sign-off's extracted parasitics at SS, and put each fix where a spare's wire fits the slack:

.. list-table::
   :header-rows: 1

   * - Change
     - Point and cycle
     - A0's slack there (setup, hold)
   * - ``CNT_EXCEED``
     - The D input of ``count_exceed`` in the lookup's descriptor stage, gated with ``s2_send_error``. That register holds the slot's path error in the same cycle, and ``desc_path_error`` is loaded from the same value. The netlist ANDs the register's old D function with that flop's inverted output, in cluster c02, 8 and 12 um from the two flops.
     - +305.5 ps, +91.0 ps
   * - ``ID``
     - The D inputs of ``prdata[0]`` and ``prdata[1]``, in the APB read cycle. Both bits flip when a local read of word 0 loads the register, which turns the old 01 into 10.
     - +5,166.6 ps and +5,172.4 ps (``apb_pclk``, 10 ns), +78.5 ps and +83.3 ps

The counter's increment a cycle later, gated with ``desc_path_error``, has 603.7 ps of setup slack, but that register sits 137 um from the counter and its output inverter 188 um. In trial R18c the early point's nets are at most 14.5 um long, ``s2_send_error``'s aside at 28.9 um with its other loads, so we took it and wrote the A1 RTL at the same point and cycle. ``equiv`` and ``rtl`` prove each register's next state against it.

The read of ``ID`` is decoded from existing nets: ``serve_local`` is the inverted output of the OAI21 that feeds the hold term of ``prdata``, word 0 is the AND of the nets for words 0 and 1 and for a word other than 1, ``pwrite`` comes inverted from behind its input buffer, and the APB reset from the inverted output of its synchronizer's last flop.

Spares used
~~~~~~~~~~~

The logic of both fixes sits in cluster c02, at 91 to 95 um east and 20 um north. Cluster c00 lies nearer the APB logic, but in release 1.2's A0 one of its two tie nets, which every used two-input spare leaves, ran on M4, and its new route would have changed the V3 and M4 masks; both of c02's tie nets, and every net that the spares' inputs join, lay on M1 to M3. The route now keeps a rewired net's shapes above M3 (Masks and route, below), so the choice no longer rests on that, and in release 1.3's A0 four of the rewired nets do cross M3 on M4. The APB paths then run about 70 um to the cluster and back, which the 10 ns ``apb_pclk`` period absorbs many times over. In trial R18b three of the APB drivers, an INVx1, a NAND2x1 and an AOI221x1, gave up to 0.370 ns of slew over that distance at SS, against a limit of 0.32 ns. So c00's buffer and two of its inverters, whose inputs all sit on c00's other tie net, drive those wires from beside the APB logic.

.. list-table::
   :header-rows: 1

   * - Spare
     - Kind
     - Position (um)
     - Function
   * - ``spare_c02_NAND2_3``
     - NAND2x1
     - 93.1, 20.0
     - ``count_exceed``'s old D function and not ``s2_send_error``, inverted
   * - ``spare_c02_INV_2``
     - INVx2
     - 94.3, 20.0
     - the new D of ``count_exceed``
   * - ``spare_c00_BUF_0``
     - BUFx2
     - 15.3, 19.7
     - ``pwrite`` inverted, repowered
   * - ``spare_c00_INV_0``
     - INVx2
     - 14.7, 20.0
     - an access to ``CTRL``, from the net for a word other than 1
   * - ``spare_c00_INV_2``
     - INVx2
     - 15.2, 20.8
     - ``prdata[0]``'s old D function, inverted
   * - ``spare_c02_NAND2_1``
     - NAND2x1
     - 92.6, 19.7
     - a write or the APB reset
   * - ``spare_c02_NOR2_1``
     - NOR2x1
     - 92.3, 19.7
     - a read of a word other than 1, out of reset
   * - ``spare_c02_NAND2_0``
     - NAND2x1
     - 91.9, 20.0
     - not a read of word 0 out of reset
   * - ``spare_c02_INV_1``
     - INVx2
     - 92.7, 19.4
     - a read of word 0 out of reset
   * - ``spare_c02_INV_0``
     - INVx2
     - 92.1, 19.7
     - ``serve_local``
   * - ``spare_c02_NAND2_2``
     - NAND2x1
     - 92.2, 20.0
     - not a local read of ``ID``
   * - ``spare_c02_XOR2_0``
     - XOR2x1
     - 91.9, 20.3
     - the new D of ``prdata[0]``
   * - ``spare_c02_XNOR2_3``
     - XNOR2x1
     - 91.3, 20.3
     - the new D of ``prdata[1]``

The patch, with each spare's pins and the three moved loads, is ``eco/a1/patch.json``. Its connections change 25 nets: the 13 new spare outputs, the nine nets that the spares' inputs join (``u_engine/u_lookup/_1168_`` and ``_1002_``, ``u_apb/_1697_``, ``_1794_``, ``_1915_``, ``_2020_``, ``_0717_`` and ``_0718_``, and ``u_apb_reset/_2_``), and the tie nets ``spare_c02_low_0``, ``spare_c02_low_1`` and ``spare_c00_low_0``. The used spares and the new nets are dont_touch. Cluster c02 keeps 18 of its 28 spares and c00 25, and the other 23 clusters stay complete.

Masks and route
~~~~~~~~~~~~~~~

No cell is added, removed, moved or resized, fill included. The patch routes on M2 and M3 only, and reaches the cell pins through V1, so the masks of M1, V1, M2, V2 and M3 change and all others, V0 and V3 upwards, are reused. The route stage makes every net outside the 25 special for its duration, with its wire copied into special wires, nets without a wire too, fences the clock nets under the tree's rule as the I/O ECO does, and routes the 25 nets alone. Afterwards each held net gets its wire back and must come out unchanged. A pin without access (DRT-1231) stops the stage, since no held net may give up its wire, and nets cut inside their own pins are not unrouted here. A fence strip on M2 or M3 is left out only over the cells on the 25 nets.

A rewired net keeps every wire and via that it has above M3 in A0, since those masks are reused as they are. The router can route the net on M2 and M3 only, so it sees each kept via that lands on M3 as a pin of the net: a temporary port whose shape is the via's shape on M3. Once the route is done, the ports are removed and the kept vias and M4 wires join the net's wire again, and the stage stops unless each net holds exactly the shapes that it kept. In release 1.3's A0 the tie nets ``spare_c00_low_0`` and ``spare_c02_low_1``, ``u_apb/_2020_`` and ``u_engine/u_lookup/_1002_`` cross M3 on six M4 bridges, each a VIA34, an M4 wire and a VIA34. The router joins both ends of each bridge to the rest of the net on M2 and M3, so each bridge closes a loop: the net reaches the same point over M4 and over the new wire. A loop is legal and extracted as it is, but it adds wire that a route aware of the bridge would not.

Run time and memory
~~~~~~~~~~~~~~~~~~~

``make signoff`` builds A1 once the base is final, then the next floorplan's ECO from A1, then signs off A1 and the ECO side by side. A1's route, the ECO's routing stages and A1's sign-off take the router lock in turn with the base's sign-off, because the router takes up to 30 GB and a sign-off's parallel checks several more. The release run R20 took 3 h 59 min on 14 threads: 1 h 45 min for the base flow, 30.5 min for the base's sign-off (A1's route waited on the lock meanwhile), 12.5 min for A1's stages and synthesis, 28 min for the ECO's, 56 min for the two last sign-offs side by side and 8 min for their own checks. Other work shared the machine during part of it; run R19, the same flow without it, took 3 h 13 min. The ``equiv`` of A1's patched netlist against its own synthesis is the long pole of the last step: 40 min in trial R18c, 56 min in R20. In R19 it ran into sign-off's time-out after 42 minutes beside the other sign-off, so both revisions' sign-offs run at twice the time-out (``patience`` 8). We therefore expect 3.5 to 4 hours on 14 threads.

The late I/O change
-------------------

The next floorplan moves the ``fill_`` pins to the north half of the west edge, tightens the header budget to 625 ps and the fetch budget to 680 ps. It ships beside A0 and A1, and the change is made as an ECO on A1's routed database, so that the next floorplan carries the metal fix.

The base layout prepares for it:

- No pin uses the west edge's north half, and a 5.4 um strip along it is kept free of cells (see ECO strip under Floorplan).
- The fill register sits in the north-west corner, within about 80 um of both the base pins and the new ones.
- The header and fetch paths come from flops at their pins, so that the tighter budgets fall on the port wires and buffers alone. The flow builds the base to the ECO's 625 and 680 ps, so that the ECO finds no port path to repair under the frozen tree, while sign-off of the base holds it to its own 500 and 560 ps.

The ECO moves the ``fill_`` pins in the same order, so that the pin nearest the north-west corner stays nearest it, lifts the keep-out strip, reroutes the fill nets and buffers them. It keeps to these limits:

- The clock tree is frozen. No clock buffer is added, moved or resized, and insertion delay and skew keep to the limits above.
- The new and rerouted signal wires keep the clock roots' non-default spacing. While the ECO routes, the clock nets are held as fixed shapes, and each wire under the rule is fenced by obstructions as wide as the rule's extra spacing.
- The SRAMs and the pins on the other edges stay where they are.
- At most 3% of the standard-cell instances are added or moved, about 1,600 of some 55,000 after hold repair (estimate). The ECO needs about 290 port buffers and a few resized drivers.

The ECO changes no logic, so its netlist is proved equivalent to A1's RTL, and the instances it touched are reported against the 3% limit and against A1's database. Its spare check reads A1's list of used spares.
