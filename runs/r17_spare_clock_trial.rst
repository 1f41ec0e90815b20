R17a: spare flops off the tree builder
======================================

In release 1.1 the 100 spare flops are sinks of the tree builder, on ungated leaves of ``clk``. That raised the clock skew at SS from 54.7 to 71.6 ps at sign-off and moved tag macro T0's clock 74 ps past the register that its read data reaches (R15, R16). R17a tried to keep the builder from ever seeing them: the spare flops' clock pins were taken off the net before the tree was built, as the SRAM clock pins already are, and put back on the tree after the gated branches were balanced. The trial ran the tree stage alone on a copy of R16's placed database (the same netlist, placement and spares), on 14 threads, at 05:39 to 05:51 UTC. It is not adopted, and the flow stays as in release 1.1.

Two ways of putting the flops back were tried. Joining each flop to the register leaf nearest to it, one flop per leaf, put wires of 50 to 87 um on 18 leaves, because six clusters (``spare_c16``, ``c19``, ``c21``, ``c22``, ``c23``, ``c24``) lie more than 40 um from any leaf that drives only registers. That was dropped before the tree was built again. The second way gave each cluster a clock buffer of its own, fed like an SRAM clock pin from the net above the nearest register leaf, with a second buffer halfway for the six far clusters::

    [INFO FLW-0843] Detached 100 spare flop clock pins.
    [INFO FLW-0816] 266 of 592 clock gates delayed, 1 by two buffers; against the ungated median of 266.6 ps, 1 gates are still early and 93 late by more than 8.0 ps.
    [INFO FLW-0845] 4 flops of spare_c24 fed from clknet_spare_c24_0, 82.4 um from clkbuf_leaf_81_clk_regs.

The own clock report on the tree stage's database, with the flow's wire estimate (clock wires on M5):

.. list-table::
   :header-rows: 1

   * - ``clk`` at SS, after the tree
     - R15a (no spares)
     - R16 (spares as sinks)
     - R17a (spares fed after the tree)
   * - Ungated median
     - 269.5 ps
     - 281.2 ps
     - 266.6 ps
   * - Clock gates delayed
     - 340 of 591
     - 527 of 592
     - 266 of 592
   * - Mean, latest
     - 256.4, 282.3 ps
     - 270.2, 311.6 ps
     - 257.7, 308.0 ps
   * - Skew at SS, FF
     - 62.3 ps, not read
     - 71.2, 69.1 ps
     - 87.3, 83.5 ps

The median and the clock gates came back to what they were without spares, but the skew rose past the specification's 80 ps. The latest registers (``u_engine/u_lookup/g_write[1].word[0]`` and the other 20 sinks of ``clknet_leaf_159_clk_regs``) hang under ``clknet_4_3_0_clk_regs``, which also feeds the buffers of tag macros T0 and T1 and, in this trial, the buffer of ``spare_c09``. Changing every spare buffer from the leaf's BUFx24 to a BUFx4f (BUFx6f halfway) moved that register by only 2.5 ps in a timing session with the same wire estimate, so the spares do not make the late branch. The builder saw the same sinks as in R15a, but the spare cells had moved the registers around them, and it laid that branch out differently. We read this as its answer to a slightly different placement, which was not tested further. The spares' effect on the tree cannot be told apart from how the builder reacts to small changes in placement without more trials, so the flow keeps the spare flops on the builder's leaves.

Not run: global routing, routing and sign-off of the trial. No layout picture is kept, since the trial changed only the tree on an unrouted database.
