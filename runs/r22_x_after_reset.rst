R22: four-state check after reset, run past the rise of ready
=============================================================

The own check "X after reset" (``scripts/x_after_reset_sim.py``, ``make check-x-after-reset`` on the base RTL and ``make a1-x-after-reset`` on the A1 RTL) simulates the RTL in Icarus Verilog 13.0 with every flop and memory unknown at time 0. It holds ``rst_n`` and ``apb_presetn`` low for 20 APB cycles, releases ``rst_n``, and releases ``apb_presetn`` one APB cycle later. From 8 APB cycles into reset to the end it samples ``req_ready``, ``hdr_valid``, ``fetch_valid`` and ``fill_ready`` at every falling edge of ``clk``, and ``apb_pready`` and ``apb_pslverr`` at every falling edge of ``apb_pclk``, and counts each unknown sample. The check now ends 2,000 core cycles after ``rst_n`` is released, and it fails unless ``req_ready`` and ``fill_ready`` are 1 at its end, since the block has left reset only when they have risen (*Wimble-AHC interface*, Reset).

Before this run the window ended 500 core cycles after ``rst_n``, before ready rises, with no end condition. Every own-check pass of "X after reset" in the earlier run records, release 1.2's run R20 included, used that window: it showed the control outputs known during reset and during the first 500 cycles of the sweep and the push, not to their end.

Results
-------

Run by hand at commit ``ecf9cdc``, which adds the end condition (the RTL, the A1 patch and ``design.json`` are those of release 1.2's commit ``8da4f7d``), each in under 2 s:

- base RTL, default window::

    checked req_ready, hdr_valid, fetch_valid, fill_ready, apb_pready, apb_pslverr from 8 APB cycles into reset to 2000 core cycles after rst_n
    req_ready is 1 at the end (first 1 at 921 core cycles after rst_n)
    fill_ready is 1 at the end (first 1 at 921 core cycles after rst_n)
    X AFTER RESET PASS

- A1 RTL (``build/a1/source/rtl`` from ``make a1-source``), default window: the same four lines, ready first 1 at 921 core cycles after ``rst_n``, ``X AFTER RESET PASS``.
- Negative case ``make x-after-reset-window-negative``, base RTL with ``--cycles 500``: exit status 1::

    req_ready is 0 at the end (never 1 after rst_n)
    fill_ready is 0 at the end (never 1 after rst_n)
    X AFTER RESET FAIL: 2 of req_ready, fill_ready not 1 at the end: the block has not left reset within the window

  The same window on the A1 RTL failed the same way.
- Negative case ``make x-after-reset-negative`` (the reset of ``req_ready`` removed): exit status 1 with 100 unknown samples of ``req_ready``, as before; with the longer window ``req_ready`` is 1 at the end, so this case is caught by its unknowns alone.

The window of 2,000 cycles leaves 1,079 core cycles after ready rises, which happens once both the sweep of the 256 sets and the push of ``CTRL``, ``TICK`` and the 16 profiles over the crossing are done.

What the check does not cover
-----------------------------

- It drives no request, fill or APB access, so it shows nothing of the outputs under traffic.
- It simulates the RTL. Where an ``if`` condition is unknown, the RTL simulation takes the ``else`` branch, so an unknown that a gate-level four-state simulation would show can be hidden (*Wimble-AHC integration*, Clocks and resets, on the generation flop). No gate-level four-state simulation is part of the project's checks.
