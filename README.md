# Wimble-AHC

Wimble-AHC is the address-handle cache of one datagram send slice of an 800G scale-out NIC. It takes unreliable-datagram work requests from the send-queue scheduler, looks up each request's address handle in a 4-way, 1,024-entry cache and sends a 768-bit RoCEv2 header descriptor to the packet builder. Misses fetch the path state from host memory through the DMA engine, and later requests of the same send queue wait behind them in order. The block is built flat in ASAP7 at 800 MHz, with ten SRAMs and about 48,000 logic cells.

![Routed layout, run R15 (base revision): macros grey, wires on M2 (light blue), M3 (green), M4 (orange), M5 (red), M6 (purple) and M7 (dark blue), the clock-gap blockage and the ECO strip along the west edge pink, pins orange](runs/img/r15_base.png)

**Status: release 1.2, at commit `8da4f7d`, run R20.** One uninterrupted `make signoff` from an empty build folder at that commit (run R20, 14 threads, 3 h 59 min) built the base revision A0 with its spare cells, made revision A1 from A0's routed database by the metal-only fix in `eco/a1/`, made the next floorplan's revision from A1's routed database by the I/O ECO in `eco/`, and ended in SIGNOFF PASS for `wimble_ahc` (28 checks), `wimble_ahc_a1` (29 checks) and `wimble_ahc_eco` (29 checks) in the modes `func` and `shift` at SS, TT and FF, with every own check passing on each (scan shift, X after reset, clock report, SLVT share, floorplan, spares, and the touched-instance and clock spacing reports of the two revisions) and every negative case failing as intended. R20's X after reset ended 500 core cycles after the core reset, before the block leaves reset; the check now runs past the rise of ready and passes on the same RTL of A0 and A1 (run R22, below). A0's figures equal release 1.1's (run R16) to the last digit that sign-off writes. `runs/signoff.csv` is R20's. `make -k views` at that commit on R20's build (run R20v) wrote the hand-off views of all three levels: A0's three timing models and the typical and fast models of A1 and of the next floorplan pass the model check at all 1,356 port bits, and its negative case failed as intended, but the slow models of A1 and of the next floorplan fail it on ten `apb_paddr` setup arcs, a listed miss (below). `signoff/pending` lists the three open items of the work towards release 1.3 (next paragraph); release 1.2 had none.

**Towards release 1.3.** Release 1.3 stitches the scan chains again after the clock tree, in clock order, to remove the cause of most of the base's hold buffers and raise its hold margin (*Wimble-AHC plan*, Scan order after the tree). Its timing models carry the block's on-chip-variation derates in their input checks (*Wimble-AHC integration*, Timing models). It is not released: no `make signoff` from an empty build folder has run at a commit with these changes. The trials R21a to R21c (run R21's record) cut the scan inputs under 12 ps of hold at FF after the tree from 4,650 to 515. The latest, R21c, took the SRAM clock pins' extra hold uncertainty out of the repairs and ran the repair stage twice. Its base passed every check of sign-off but the comparison with R20's figures file, with cell area 3.3% lower (8,519.1 um2), power 80.1438 mW against 80.2806, wire 504,163 um against 504,440 and hold at SS and TT well above R20's. It still misses three of the release's targets:

- setup at SS +24.3 ps against +25 ps, and hold at FF +6.6 ps against +8 ps, at data macro D0's write data. Each repair round loses part of its margins once the nets that it changed are routed and extracted (7.4 ps of setup in the first round, 1.8 ps in the second). A third round, run on R21c's build without sign-off after it, took setup to +26.1 ps but left hold at FF at +6.2 ps on the SRAM write data, which needs a repair margin of its own;
- 3,920 hold buffers in the final database against 3,888, half of the 7,776 that the census counts in release 1.2's tree step (the top level alone holds 4,809 of them);
- no `make signoff` from an empty build folder. Run R23 made the base from an empty build folder at `7386702`, A1 by hand and then ran `make signoff` at `cc0fdd2` on that build: SIGNOFF PASS for `wimble_ahc`, `wimble_ahc_a1` and `wimble_ahc_eco`, and every own check passing on each but the hold census above.

R21b, with release 1.2's SRAM padding, also failed sign-off's clock-pin slew check at TT on a leaf of spare flops only (80.7 ps, limit 60 ps), whose wire the router made 30% longer, and its wire stood 2.08% above release 1.2's.

Revision A1 is the specification's change to `CNT_EXCEED` and `ID` (*Wimble-AHC interface*, Function revisions), made on A0's routed database by rewiring 13 spare cells in metal only, as level `wimble_ahc_a1`, and carried into the next floorplan, whose ECO starts from A1 (*Wimble-AHC plan*, Revision A1). In R20 it rerouted 25 nets (sign-off's goal: at most 25), changed no cell and only the masks of M1, M2, M3, V1 and V2, and kept at least +259.5 ps of setup at SS and +35.3 ps of hold at FF on every path through the patch. A rewired net keeps the wires and vias that it has above M3 in A0, and the route joins them to the rest of the net on M2 and M3 (*Wimble-AHC plan*, Masks and route). On release 1.3's base four rewired nets cross M3 on six M4 bridges, and with them kept `frozen` passes with V3 and M4 unchanged (run R23, commit `cc0fdd2`); before that change the route removed them and `make signoff` at `7386702` failed `frozen` on V3 and M4. `make a1` builds it in about 12 minutes on 14 threads (R20, without the wait on the router lock). The A1 RTL, bench and model change is the patch `eco/a1/source.patch`, which make applies to a copy under `build/a1/source`, so `rtl/`, `tb/`, `design.json` and the base's flow are unchanged and rebuild A0 exactly. An earlier release run, R19 at `ee25e14`, failed A1's `equiv` on sign-off's time-out under the load of the other revision's sign-off; both revisions' sign-offs now run at twice the time-out (`patience` 8), and in R20 A1's proof passed after 56 minutes.

Release 1.1, at commit `6d9e7fc` (run R16), signs off A0 and the next floorplan made from A0, and release 1.0, at commit `231fd53` (run R14), A0 without spare cells; both stay buildable from their commits. Release 1.1 added the 25 clusters of spare cells to the base for metal-only fixes, held the ECO's new wires to the clock roots' non-default spacing, and removed the cause of the router's DRT-1231 stops.

What stays an estimate or a weakness:

- Every timing and power figure through an SRAM rests on the typical-only placeholder SRAM views.
- The hold slack is small (+4.4 ps at FF in R15 and R16), and flat timing at a top can read hold inside a block a few ps worse than the block alone.
- The spare flops sit on ungated leaves of `clk`. In R15 they raised the clock skew at SS from R14's 54.7 ps to 71.6 ps and the clock-pin slew from 42.4 to 53.5 ps, both inside the specification's limits (80 ps and 60 ps), and setup at SS fell from +28.0 to +26.2 ps, because tag macro T0's clock now arrives 74 ps after the register that its read data reaches. Feeding the spare flops after the tree instead (trial R17a) brought the tree's median back but gave 87.3 ps of skew on the placement estimate, so it was not adopted.
- The rtl check is not a full proof. It proved 32,194 of 33,178 compare points and left 984 to 64 random runs of 20,000 cycles, which found no difference. Each of the 984 has a wide parity tree in its cone, either the 64-bit check of a tag word as it is read (which feeds the hit, the way choice and the allocation) or the parity written back with a tag word. They are 980 register next states (fetch-table entries, counts and pending flags, miss-buffer lists and heads, the lookup's decision registers and the bucket's first stage) and `wd_in[63]` of the four tag macros. Synthesis orders the inputs of these XOR trees differently from the RTL, and the prover stops at its conflict limit. Keeping the hierarchy and the register names, ABC's area script and a sign-off patience of 16 did not complete it.
- DRC ran the kit's deck on 89 of the die's 442 windows of 10 um, a fifth drawn by the check, not on the whole die. On A1 those windows covered 46.3 of the patch's 1,154.5 um of wire, near cluster c00 only (R20's record); the rest of the patch was checked by the router's own DRC only.
- A1's `equiv` takes 40 to 56 minutes (trials R18b and R18c, release run R20), against about 2 minutes for A0's, and its time is the long pole of `make signoff`. Beside the other revision's sign-off in R19 it ran into the time-out that R20 doubled; a machine slower or more loaded than R20's could still run into it.
- A1's APB fix runs about 70 um from the APB logic to spare cluster c02 and back, on M2 and M3, because the nearer cluster c00 has a tie net on M4. The clusters left complete reach every register within 55.5 um, against the base's 30 um, since A1 uses two of the 25. Those wires lengthen the `apb_paddr` paths, and the slow timing models of A1 and of the next floorplan are 46.6 ps optimistic on `apb_paddr` setup arcs (run R20v), over the 40 ps margin that the integration notes ask of the top, so `make views` fails their model check. The cause: `write_timing_model` sets the SDC's derates aside, so no model carries the block's 5% on-chip-variation derates (a model written with and without them is the same file, R20's probe), and the longer path adds 5% of its length to the optimism. The paths keep about 5 ns of setup slack in flat timing, and the integration notes tell a top that uses those release 1.2 models to time `apb_paddr` flat or with 50 ps of margin. `make views` now adds the derates to every model's input checks, which on release 1.2's base (rebuilt, read before its repair stage) took the slow model's input setup optimism from 36.5 to 0.0 ps; the models of A1 and of the next floorplan have not been written that way yet.
- Each M4 bridge that A1 keeps on a rewired net closes a loop, since the router joins both of its ends to the rest of the net on M2 and M3 and the bridge joins them again. On release 1.3's base that makes six loops on four nets (run R23). A loop is legal and extracted as it is, but its new wire is more than a route that took the bridge as one pin would draw.
- The ECO's spacing check leaves out the tapered clock ends at the pins, which the router writes without the rule in the base as well. The same ECO route without the fences was not run, so the spacing that R14's wires kept is not known.

## Targets and results

Figures are from the runs named, each recorded under `runs/`. The SRAM views are typical-only, so every timing figure that passes through an SRAM is an estimate.

| Target | Limit | Measured | Run |
| --- | --- | --- | --- |
| Core clock at SS (0.63 V, 100 C) | 800 MHz, setup slack at least 0 | +26.2 ps with extracted parasitics, both modes, on A0, A1 and the next floorplan (sign-off; R14 +28.0) | R20 |
| Hold at SS, TT and FF | slack at least 0 | +8.2 ps at SS, +10.8 ps at TT, +4.4 ps at FF on A0 and A1, +8.1, +10.7 and +4.5 ps on the next floorplan, both modes (sign-off, which reads 8.150 and 8.117 ps at SS; rounded half up) | R20 |
| Hit throughput | at least 400 M requests/s | 400.0 M/s (`FIGURE hit_mrps`) | R14, bench `+test=workload` |
| Hit latency | at most 7 edges, request to descriptor | 6 edges in the workload | bench `+test=workload` |
| Miss throughput | about 21 M/s at 32 entries and 1.5 us | 28.3 M/s at 43 entries and a 1,200-cycle fill | R14, bench `+test=miss` |
| Size | about 48,000 cells, `OUTSTANDING_FETCHES` 16 to 48 | 47,100 logic cells in the synthesized netlist at 43 entries (sign-off); in the final database 47,406 without the spares and 48,056 with them (own spare check, which leaves out buffers and ties, so 650 of the 700 spares count) | R16 |
| SLVT share | at most 25% of cells | 16.1% of 61,909 cells in the final database, A0 and A1 | R20 |
| Clock insertion and skew | at most 350 ps and 80 ps at every corner | `clk`: mean 251.8 ps, latest 290.3 ps, skew 71.6 ps at SS; mean 168.7 ps, latest 212.3 ps, skew 66.8 ps at FF, macro clock pins included, with the final parasitics (own clock report; ECO 71.0 ps at SS); `apb_pclk` skew 37.7 and 24.2 ps; clock-pin slew 53.5 ps, limit 60 (sign-off) | R16 |
| Starting utilization and outline | 53%, 1.6:1, long edges north and south, die at most 41,800 um2 | 52.91%, 255.4 x 159.8 um core (1.598:1), die 41,728 um2 | R14 floorplan check |
| Pins, layers and ECO strip | sides of the plan, signals on M1 to M7, north half of the west edge free | all 1,360 pins on their edges in order, routing M2 to M7, no cell in the 5.4 um strip | R14 floorplan check |
| Spare cells | planned set for metal-only fixes | 25 complete clusters of 28 spares and 2 tie cells, every register within 26.1 um of one, outputs open (own spare check) | R16 |
| Scan | full scan, nine chains | 10,157 scan flops on nine chains (the 100 spare flops on none), every scan input buffered; a pattern shifted through every chain of the final netlist | R14 |
| Static IR drop | at most 3% per rail | 1.51% (10.6 mV), worst rail (sign-off) | R16 |
| DRC and LVS | no class of error beyond a stock block's | DRC passed on 89 of 442 windows drawn by the check, LVS passed (sign-off) | R16 |
| Metal fix (revision A1) | signed off, no cell changed, every other net's wire kept, as few masks changed as the connections allow | SIGNOFF PASS for `wimble_ahc_a1`; 13 spares in 2 clusters, 25 nets rerouted (goal at most 25), 0 cells added, removed, moved or resized; masks of M1 to M3, V1 and V2 changed, V0, V3 to V9, M4 to M9 and Pad unchanged (sign-off's `frozen`); setup within 0.022 ps of A0's and hold equal to it; through the patch at least +259.5 ps of setup at SS and +35.3 ps of hold at FF (`make a1-patch-paths`) | R20 |
| Late I/O change (ECO) | the next floorplan made from A1 and signed off, at most 3% of instances touched, no clock cell touched, no clock net rerouted | SIGNOFF PASS for `wimble_ahc_eco` (setup +26.2 ps at SS, hold +4.5 ps at FF, 625/680 ps budgets applied; setup at FF 1.9 ps above release 1.1's second revision, explained in R20's record); 274 port buffers added (0.44% of 61,909), no cell of A1 moved or resized; 0 of 1,557 clock-tree cells and 0 of 1,559 clock nets changed (own touched-instance report); ECO wires at least 0.054 um from clock wires under the rule on M2 and M3 (rule 0.036) and 0.072 um on M4 and M5 (rule 0.048) (own spacing check) | R20 |

The bench passes all twelve runs on the RTL through `signoff`, with mutants caught 27 of 30 over all modules and 20 of 20 in control logic, and 99.2% of lines and 98.6% of branches covered (run R10; the same figures in R14's sign-off). Two survivors change only the order in which waiting fetch requests leave, which the interface note leaves free. The third leaves two ways of each set without a scrub refresh, which shows only after a stamp wrap of 2^23 ticks; the long run `make bench-long` catches it in about 14 minutes, outside sign-off's time. `signoff run --early` on the placed database of R05 passes its sdc, constrained, exceptions and tap checks (45,386 timed endpoints, 18 exceptions).

The own check X after reset (`make check-x-after-reset`, and `make a1-x-after-reset` on the A1 RTL) is a four-state RTL simulation in Icarus from every flop and memory unknown. It holds both resets, releases `rst_n` and one APB cycle later `apb_presetn`, and runs 2,000 core cycles past the release of `rst_n`. It fails on any unknown sample of `req_ready`, `hdr_valid`, `fetch_valid`, `fill_ready`, `apb_pready` and `apb_pslverr` from eight APB cycles into reset to its end, and unless `req_ready` and `fill_ready` are 1 at its end, so it covers the sweep of the tags, the push of the registers and the rise of ready. It drives no requests, fills or APB accesses, and as an RTL simulation it can hide an unknown that a gate-level four-state simulation would show. At commit `ecf9cdc`, which added the end condition (run R22), ready rose 921 core cycles after `rst_n` on the RTL of A0 and of A1, no control output was unknown, and both passed; the negative case, a window of 500 cycles, failed as intended.

The RTL, the testbench and `design.json` are frozen at commit `24b9b51`. Since then an RTL change needs a reason from a report, a review finding or a failing test, named in the run record that makes it.

## Layout of the repository

| Folder | Contents |
| --- | --- |
| `rtl/` | SystemVerilog RTL, one module per file, top `wimble_ahc` |
| `tb/` | Self-checking testbench and the SRAM models used in simulation |
| `model/` | Python reference model, case generator and the two Murphi protocol models |
| `tests/cases/` | Bench cases generated by `model/gen_cases.py`, and negative tests of the project's own checks |
| `constraints/` | SDC for the flow and for the sign-off modes `func` and `shift` |
| `flow/` | OpenROAD-flow-scripts configuration, hooks, floorplan, pin and scan scripts |
| `scripts/` | The project's own checks and the CI driver |
| `eco/` | The late I/O change's ECO, and revision A1's metal fix: its spare connections, route, RTL and bench patch and design file |
| `signoff/` | Sign-off configuration, the specification's limits and the open items |
| `doc/` | Plan, interface specification, integration notes and design review |
| `runs/` | Runs table and a record of each run that decided something |

## Tests

The test command, which CI runs through `.ci/run`, is:

    make ci

It runs the reference model's tests, the testbench, its coverage and its mutants through `signoff`, A1's bench on the patched copy through `signoff` and its negative case against A0's RTL, the flow through placement, the floorplan check and `signoff run --early` on the placed database. From a fresh clone with an empty HOME, `.ci/run` at `6ee82fa` took 19 min 44 s on a 15-core machine, with the bench and placement side by side, while a trial's sign-off ran beside it. `make model` runs the protocol models (outside CI). `make signoff` rebuilds the base revision to GDS, makes revision A1 from it by the metal fix in `eco/a1/`, makes the next floorplan's revision from A1 by the ECO in `eco/`, and runs the whole sign-off of all three with the project's own checks. A1's route, the ECO's routing stages and A1's `signoff` wait on a lock until the base's `signoff` has ended, since a router and sign-off's parallel checks do not fit in memory together. We expect the whole run to take about 3.5 hours on 14 threads, and up to about 4 hours when A1's `equiv` needs its whole time-out: run R19 took 3 h 13 min, and A1's `equiv` alone took 40 to 47 minutes in the trials and beside the other sign-off ran into its time-out at 42 minutes (*Wimble-AHC plan*, Run time and memory). `make views` stops at the first level whose model check fails; `make -k views` goes on to the next level. `make views` writes the hand-off views of the three revisions (GDS, LEF abstract, Liberty for the slow, typical and fast corners, netlist, SPEF and SDC) into `build/views/base`, `build/views/a1` and `build/views/eco`.

The timing models leave out what one Liberty view cannot hold: each arc keeps one value, from the max analysis, so early delays and input hold checks are optimistic against the block's own min analysis, and the SRAM views under them are typical only. `make views` measures the optimism of every model against flat timing at every port bit (`scripts/check_views.py`). A top that times the block with the models adds 40 ps of setup and 25 ps of hold margin at the block's ports and times the two resets flat, or times the whole block flat from its netlist and SPEF; the figures are in the integration notes (*Wimble-AHC integration*, Timing models).

## Tools

| Tool | Use |
| --- | --- |
| `signoff` | The project's sign-off: bench, gate simulation, coverage, mutants, equivalence, crossings, timing, layout, DRC and LVS |
| OpenROAD-flow-scripts with OpenROAD and Yosys (`read_slang` built in) | Synthesis, floorplan, placement, clock tree, routing |
| ASAP7 | Process kit, through the flow's platform |
| Verilator | Testbench |
| Icarus Verilog | Four-state and scan shift simulations |
| rumur | Protocol models (`make model`, installed with `apt-get install rumur`) |
| Python 3 with pytest, KLayout | Reference model, scripts, layout pictures |
