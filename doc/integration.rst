Wimble-AHC integration
======================

Wimble-AHC is the address-handle cache of one datagram send slice, and the NIC carries four of them. It takes work requests from the send-queue scheduler on its west edge, sends 768-bit RoCEv2 header descriptors to the packet builder on its east edge, and exchanges fetch requests and fills with the DMA engine on its north edge. APB, scan, the clock and the resets enter on the south edge. The block is one flat level, ``wimble_ahc``, in ASAP7 at 800 MHz, with about 48,000 cells and ten SRAMs. The ports, registers and reset behaviour are specified in the *Wimble-AHC interface*, and the floorplan and clocking in the *Wimble-AHC plan*.

Revisions
---------

Three revisions of the layout exist, and the top picks the one that matches its floorplan and function:

.. list-table::
   :header-rows: 1

   * - Level
     - Function
     - Floorplan
     - Made from
   * - ``wimble_ahc``
     - A0, ``ID`` reads ``0x4148_4301``
     - the current top floorplan
     - the RTL, all layers
   * - ``wimble_ahc_a1``
     - A1, ``ID`` reads ``0x4148_4302``, ``CNT_EXCEED`` leaves out path errors
     - the current top floorplan, the same cells, pins and masks as A0 but M1 to M3 and V1 and V2
     - A0's routed database, by rewiring spare cells in metal
   * - ``wimble_ahc_eco``
     - A1, ``ID`` reads ``0x4148_4302``
     - the next floorplan (fill bus on the west edge, 625 and 680 ps budgets)
     - A1's routed database, by the I/O ECO

Both A1 layouts read the same ``ID``, because ``ID`` names the function. The top tells them apart by its own floorplan (*Wimble-AHC interface*, Function revisions).

Hand-off views
--------------

``make`` runs the flow through ``make final``, which leaves the base revision's views in ``build/flow/results/asap7/wimble_ahc/base``. ``make a1`` makes revision A1 from the base's final database, in ``build/flow/results/asap7/wimble_ahc/a1``, and ``make eco`` the next floorplan's revision from A1's, in ``build/flow/results/asap7/wimble_ahc/eco``. ``make views`` collects all three, with the timing models and the abstract, in ``build/views/base``, ``build/views/a1`` and ``build/views/eco``.

.. list-table::
   :header-rows: 1

   * - View
     - File
     - Built by
   * - GDS
     - ``6_final.gds``
     - ``make final``
   * - Netlist
     - ``6_final.v``, physical-only cells removed
     - ``make final``
   * - SPEF
     - ``6_final.spef``, extracted with the kit's rules
     - ``make final``
   * - DEF and database
     - ``6_final.def``, ``6_final.odb``
     - ``make final``
   * - SDC
     - ``constraints/wimble_ahc_func.sdc`` (base and A1), ``constraints/wimble_ahc_eco_func.sdc`` (second revision) and ``constraints/wimble_ahc_shift.sdc`` (all three), copied into ``build/views/base``, ``build/views/a1`` and ``build/views/eco``
     - In the repository, ``make views``
   * - Liberty
     - ``wimble_ahc_slow.lib``, ``wimble_ahc_typ.lib`` and ``wimble_ahc_fast.lib`` (SS, TT and FF) in ``build/views/base``, ``build/views/a1`` and ``build/views/eco``
     - ``make views``
   * - LEF
     - ``wimble_ahc.lef`` in ``build/views/base``, ``build/views/a1`` and ``build/views/eco``
     - ``make views``

``make views`` writes, for each revision, a timing model for each sign-off corner, each in an OpenROAD session with only that corner's libraries loaded, and an abstract LEF, from the revision's final database and its SPEF, and copies its GDS, netlist and SPEF beside them, with the sign-off SDC of each mode (``wimble_ahc_func.sdc``, ``wimble_ahc_shift.sdc``) and the flow's own SDC (``wimble_ahc_flow.sdc``).

Timing models
~~~~~~~~~~~~~

The models are written from the flow's SDC without its driving cell, since the top drives the ports with its own cells. They keep one value per arc, taken from the max analysis, and rest on the typical-only SRAM views. ``write_timing_model`` sets the SDC's derates aside while it writes (in run R20 the base's slow model written from the SDC with its derates and the one written from the same SDC without them were the same file), so ``make views`` puts the block's on-chip-variation derates (5% early and late on cells and nets, 10% on the SRAMs) into the models' input checks afterwards. In the session that writes a model, it reads the worst setup and hold slack of every input port bit with the derates and again without them, each counted from the port's own arrival, and ``scripts/model_derates.py`` adds the difference to every value of that port's setup and hold check tables. The input check arcs therefore carry the block's derates. The clock-to-output delay arcs are left as written, and the top derates them with its own ``-cell_delay`` derates like any cell's.

``make views`` measures each model against flat timing with ``scripts/check_views.py``: it reads the worst setup and hold slack of every port bit flat (final database, SPEF, the corner's cell libraries) and with the model in place of the block, under the same boundary constraints, and fails where the model, less the margins below, still gives more slack than flat timing. What stays optimistic is at the outputs: the early clock-to-output delays against the block's min analysis, and the clock-to-output delays at setup, whose optimism did not change when R20's probe took the derates out of both analyses. On release 1.2's base, built again at ``60b4174`` and read from its routed database before the repair stage, the slow model read:

.. list-table::
   :header-rows: 1

   * - Slow model of the base
     - Worst setup optimism (ps)
     - Worst hold optimism (ps)
   * - Input checks without the derates
     - 36.5 (``apb_paddr[11]``)
     - 22.0 (``scan_in[4]``)
   * - Input checks with the derates
     - 0.0
     - 0.0
   * - Outputs, in both models
     - 18.3 (``fetch_data[10]``)
     - 22.2 (``hdr_valid``)

The offset added to ``scan_en`` (32.4 ps of setup, 16.5 ps of hold) is that of its paths to ``clk``, and it is also added to the checks to ``apb_pclk``, where it leaves the model 18.3 ps of setup and 6.5 ps of hold more pessimistic than flat timing. The slow models of A1 and of the next floorplan have not yet been measured with the derates in their input checks.

The release 1.2 models (run R20v, ``make -k views`` at ``8da4f7d`` on R20's build) were written without the derates in their input checks, and the check read (the rest of the ports lie below these figures):

.. list-table::
   :header-rows: 1

   * - Revision, model
     - Worst setup optimism (ps)
     - Worst hold optimism (ps)
   * - A0, slow
     - 36.4 (``apb_paddr[11]``)
     - 23.8 (``req_data[106]``)
   * - A0, typical
     - 26.8 (``apb_paddr[11]``)
     - 18.5 (``fill_valid``)
   * - A0, fast
     - 22.1 (``apb_paddr[11]``)
     - 16.2 (``fill_valid``)
   * - A1, slow
     - 46.6 (``apb_paddr[11]``), over the margin
     - 23.8 (``req_data[106]``)
   * - A1, typical
     - 34.9 (``apb_paddr[11]``)
     - 18.5 (``fill_valid``)
   * - A1, fast
     - 28.4 (``apb_paddr[11]``)
     - 16.2 (``fill_valid``)
   * - Next floorplan, slow
     - 46.6 (``apb_paddr[11]``), over the margin
     - 23.8 (``req_data[106]``)
   * - Next floorplan, typical
     - 34.9 (``apb_paddr[11]``)
     - 20.0 (``fill_valid``)
   * - Next floorplan, fast
     - 28.4 (``apb_paddr[11]``)
     - 17.3 (``fill_valid``)

So a top that times the block with these models adds 40 ps of setup and 25 ps of hold margin at the block's ports, or times the block flat with its netlist and SPEF. The release 1.2 slow models of A1 and of the next floorplan fail the check on ten ``apb_paddr`` bits (``[2]`` to ``[11]``, up to 46.6 ps of setup optimism), because A1's patch lengthens those paths inside the block by about 237 ps and those models leave out the 5% late derate on that length. A top that uses either of those two release 1.2 models times ``apb_paddr`` flat, or gives those inputs 50 ps of setup margin; their flat setup slack at SS is about 5 ns. The resets ``rst_n`` and ``apb_presetn`` are timed flat: their max-delay exception ignores clock latency, which a model has folded into its arcs (the slow model gave them 229.6 and 108.0 ps more setup slack than flat timing on R16's base). The check is seen to fail on the base's slow model given as its fast one, the error of a fast model written with the slow libraries loaded (``make views-negative``), and the derate script is seen to stop on offsets that name a port the model lacks (``make views-derates-negative``).

- The ``6_final.sdc`` that the flow writes is its own constraint set, which lacks the functional mode's case analysis on ``scan_en``. Integration takes the two mode files instead. Both are in ps and fF and read the ``signoff`` command's SDC procedures for the mean clock arrival.
- The SRAM masters are the kit's placeholder macros, which have no layout, so they are empty cells in the GDS.
- The SRAM Liberty views are typical-only, so any timing that rests on them, the block's own timing models included, is an estimate.

Clocks and resets
-----------------

.. list-table::
   :header-rows: 1

   * - Port
     - Kind
     - Functional mode
     - Shift mode
   * - ``clk``
     - Core clock
     - 800 MHz
     - 100 MHz
   * - ``apb_pclk``
     - APB clock, asynchronous to ``clk``
     - 100 MHz
     - 100 MHz
   * - ``rst_n``
     - Core reset, active low, asynchronous
     -
     -
   * - ``apb_presetn``
     - APB reset, active low, asynchronous
     -
     -

The two clocks need no phase relation. Every signal between them passes a synchronizer or a held word beside one.

- Each reset passes a reset synchronizer in its own domain, and each may be asserted alone while the other domain runs. The *Wimble-AHC interface* (Reset) gives what each reset does at the ports.
- Core resets of one slice must be at least the DMA engine's longest fill latency apart. Fills carry a one-bit generation, and two core resets within one fill round trip bring it back to its earlier value, so a fill of a fetch sent before the first reset could be taken as the answer to a new fetch.
- The DMA engine is not reset with the block. Fetches in flight at a core reset stay with it, and their fills are dropped by the generation check and counted in ``CNT_FILL_DROP``.
- The generation flop has no reset and powers up at 0 or 1, and either is correct. A four-state simulation of the chip must give power-up values to it (``u_engine.u_fetch_out.generation`` in the RTL), to the flop that finds the first cycle of a core reset (``u_engine.u_fetch_out.reset_before``) and to the three flops of the core reset synchronizer (``u_core_reset``), or else deposit a value on the generation flop once the first core reset has acted. Its toggle condition reads the core reset synchronizer, which also starts unknown, so until then a gate-level simulation turns any value of the generation unknown, and the first fill check turns ``fill_ready`` unknown.

Port budgets
------------

A budget is the input or output delay left to the logic and wires outside the block. It applies to every signal of its interface in both directions and counts from the mean clock arrival at our port registers. Inputs are driven by BUFx4_ASAP7_75t_R and outputs drive 10 fF.

.. list-table::
   :header-rows: 1

   * - Ports
     - Edge
     - Clock
     - Base (ps)
     - Second revision (ps)
   * - ``req_valid``, ``req_data[127:0]`` in, ``req_ready`` out
     - West
     - ``clk``
     - 440
     - 440
   * - ``hdr_valid``, ``hdr_data[767:0]`` out, ``hdr_ready`` in
     - East
     - ``clk``
     - 500
     - 625
   * - ``fetch_valid``, ``fetch_data[63:0]`` out, ``fetch_ready`` in
     - North
     - ``clk``
     - 560
     - 680
   * - ``fill_valid``, ``fill_data[287:0]`` in, ``fill_ready`` out
     - North, west on the second revision
     - ``clk``
     - 625
     - 625
   * - ``apb_psel``, ``apb_penable``, ``apb_pwrite``, ``apb_paddr[11:0]``, ``apb_pwdata[31:0]`` in, ``apb_prdata[31:0]``, ``apb_pready``, ``apb_pslverr`` out
     - South
     - ``apb_pclk``
     - 4,000 (40%)
     - 4,000
   * - ``scan_en``, ``scan_in[7:0]`` in, ``scan_out[7:0]`` out
     - South
     - ``clk``
     - 500 (40%)
     - 500
   * - ``scan_in[8]`` in, ``scan_out[8]`` out
     - South
     - ``apb_pclk``
     - 4,000 (40%)
     - 4,000

In shift mode every port has 4,000 ps, 40% of the 10 ns period, each way. ``rst_n`` and ``apb_presetn`` have no budget, because they are asynchronous.

Pin order
---------

The base revision's pin order is the generated file ``flow/pins_base.tcl``, written by ``flow/pins.py`` from its table. Each row is spread evenly over its span and snapped to the tracks of its layer. A row runs from the south end of the west and east edges and from the west end of the north and south edges, so valid, ready and bit 0 of each bus lie at that end. The spans come from the floorplan, which is derived from the synthesized area, and the exact positions are in the DEF.

.. list-table::
   :header-rows: 1

   * - Edge
     - Span
     - Order from the start of the span
     - Pins
     - Layer
   * - West
     - South half
     - ``req_valid``, ``req_ready``, ``req_data[0]`` to ``req_data[127]``
     - 130
     - M4
   * - North
     - Over the west column, above the fill register
     - ``fill_valid``, ``fill_ready``, ``fill_data[0]`` to ``fill_data[287]``
     - 290
     - M5
   * - North
     - East strip, east of the data macros
     - ``fetch_valid``, ``fetch_ready``, ``fetch_data[0]`` to ``fetch_data[63]``
     - 66
     - M5
   * - East
     - Full height
     - ``hdr_valid``, ``hdr_ready``, ``hdr_data[0]`` to ``hdr_data[767]``
     - 770
     - M4
   * - South
     - South-west corner to the first miss-buffer macro
     - ``apb_pclk``, ``apb_presetn``, ``apb_psel``, ``apb_penable``, ``apb_pwrite``, ``apb_paddr[0]`` to ``[11]``, ``apb_pwdata[0]`` to ``[31]``, ``apb_prdata[0]`` to ``[31]``, ``apb_pready``, ``apb_pslverr``, ``scan_en``, ``scan_in[0]`` to ``[8]``, ``scan_out[0]`` to ``[8]``
     - 102
     - M5
   * - South
     - Gap between tag macros T1 and T2, near the centre line
     - ``rst_n``, ``clk``
     - 2
     - M5

The west edge's north half holds no pin in the base, because the second revision needs it.

Second revision
~~~~~~~~~~~~~~~

The next top-level floorplan moves the fill bus to the north half of the west edge, tightens the header output to 625 ps and the fetch request to 680 ps. It is made as an ECO on A1's routed database, so that it carries A1's function, within these limits:

- The clock tree is frozen, so no clock buffer is added, moved or resized, and insertion delay and skew keep to the limits below.
- The SRAMs and the pins on the other edges stay where they are.
- At most 3% of the standard-cell instances are added or moved.

The ``fill_`` pins keep their order, so the pin nearest the north-west corner stays nearest it. The ECO changes no logic, and its netlist must be proved equivalent to the A1 RTL. Its pin order is the generated file ``flow/pins_eco.tcl``, written by ``flow/pins.py`` beside the base revision's.

Clock tree
----------

The ``clk`` insertion delay is at most 350 ps and its skew at most 80 ps at every corner, so the top can balance the block with the neighbouring slices. The base revision of run R14 (its own clock report) gave, from the ``clk`` pin to the register and SRAM clock pins with the final parasitics:

.. list-table::
   :header-rows: 1

   * - Corner
     - Mean (ps)
     - Earliest (ps)
     - Latest (ps)
     - Skew (ps)
   * - SS
     - 238.4
     - 207.3
     - 262.0
     - 54.7
   * - FF
     - 160.5
     - 138.4
     - 190.5
     - 52.1

Both corners meet the targets; the latest sink is a register (``u_core_regs/counter[265]``), and every SRAM clock pin lies inside the registers' spread. The top balances to the mean, 238.4 ps at SS and 160.5 ps at FF. ``apb_pclk``: mean 144.0 ps at SS and 91.1 ps at FF, skew 37.7 and 23.2 ps. Sign-off's own mean clock arrival over the port registers, which the port budgets count from, is 231.9 ps at SS, 181.2 ps at TT and 156.3 ps at FF.

The ECO freezes the tree's cells and wires: its route holds every clock net as a special net, and in run R14 none of the 1,277 clock nets changed. The second revision's clock report on its routed database gave the same figures as the base at both corners, for ``clk`` and ``apb_pclk``.

The tree is built from the ``clk`` pin on the south edge and clocks the SRAMs from the register tree. ``apb_pclk`` has its own small tree in the west column. Sign-off also holds each port register within a window around the mean clock arrival, which the port budgets count from.

Power
-----

- One supply domain, with VDD and VSS pins on M9. The pins are the M9 stripes of our mesh, 1.6 um wide at a 21.6 um pitch.
- The static drop limit is 3% per rail, 21 mV at the 0.7 V of the typical corner where it is analysed. The drops of the levels add, so the limit is shared between the top and the block. Our drop counts from our M9 pins, and the top's drop above them must fit in the rest.
- Run R14 (both revisions): worst static drop 1.48% (10.3 mV) of the 3% limit from the block's M9 pins, so the top has 1.52% (10.7 mV) for its own grid above them; power 79.6 mW at the workload, 65.6 mW of it in the SRAMs (sign-off's macro power) and 7.0 mW in the clock network. Both are estimates: the SRAM views are placeholders with assumed power, and the activity is the bench's workload run.
- For analysis each SRAM draws a fixed power on top of the workload run's: 6 mW per 256x256 data macro, 2.5 mW per 256x64 tag macro and 2 mW per two-port miss-buffer macro, 38 mW in all. The four data macros, 24 mW of it, stand along the north edge.

Routing layers
--------------

Signals use M1 to M7, and the clock M5 to M7. The macros block M1 to M4. M8 and M9 carry only our power mesh, with stripes at a 21.6 um pitch on each, and a route of the top over the block must keep clear of them. The pins are on M4 on the west and east edges and on M5 on the north and south edges.

Scan
----

- Nine chains, eight on ``clk`` (``scan_in[7:0]`` to ``scan_out[7:0]``) and chain 8 on ``apb_pclk`` (``scan_in[8]`` to ``scan_out[8]``). No chain mixes clocks, so the block has no lockup latches, and the tester must shift chain 8 with ``apb_pclk``.
- ``scan_en`` is common to all chains. It must be 0 in functional mode and 1 in shift, where both clocks run at 100 MHz and every gated clock runs.
- Shift needs no reset control, because the logic has only synchronous resets.
- Chains 0 to 7 hold 1,183 or 1,184 flops each and chain 8 holds 689, 10,157 in all, so a pattern loads in 1,184 shift cycles (11.8 us at 100 MHz). A chain of odd length inverts its data.
- The chains are balanced at placement and stitched again after the clock tree in clock order: inside a chain, the flops of one clock buffer or gate follow each other, and the groups run from the latest clock arrival to the earliest. The order is therefore neither the placement's nor the RTL's. The tree step writes each chain's order to ``scan_chains.json`` beside the results, and a test program must take the order from there.
- The spare flops (below) are in no chain.

Spare cells
-----------

The base carries 25 clusters of spare cells for a fix in metal only. Each holds five NAND2x1, four NOR2x1, two AOI22x1, two OAI22x1, four XNOR2x1, one XOR2x1, four INVx2, two BUFx2 and four SDFHx1, all LVT, with two TIELOx1 that tie every input low. The step that places them writes each cluster's name and site to ``spare_clusters.json`` beside the results. The clusters stand on a grid of about 32 by 40 um, so that every register has a complete cluster within 30 um.

- The cells are named ``spare_cNN_KIND_I`` (for example ``spare_c07_NAND2_3``), the tie cells ``spare_cNN_tie_I`` and their nets ``spare_cNN_low_I``.
- The gates, tie cells and tie nets are dont_touch, which must be cleared on the cells that a fix uses before they can be connected.
- The spare flops hang on ungated leaves of ``clk`` and are balanced with the other registers. A fix connects only D and QN, with SE and SI left tied, so that the clock tree stays as it is. A spare flop that a fix uses is not scanned.
- A fix reroutes only the nets that it changes, with the clock nets held as they are, as the I/O ECO does in ``eco/route.tcl``.

Status
------

These notes give targets only. Sign-off status and the measured figures (timing, insertion delay, skew, drop, area and the ECO's count of touched instances) are in the table of the README.
