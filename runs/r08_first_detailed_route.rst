R08: first full run, stopped in detailed routing
===============================================

This was the first run of ``make signoff`` from an empty build folder, at commit ``8d80e17`` on 8 threads. Synthesis, floorplan, placement, the clock tree and global routing repeated the databases of R05 to R07 exactly: the same 5,201 hold buffers after the tree, no global-route overflow at 18.51% usage and 595,868 um of wire. With the 5 ps hold margin after global route, the repair now ended in 51 buffers instead of stalling on one scan input as in R07::

       0* | ... |  -48.146 |   -29121.2 |     -618.8 |     60 | u_engine/u_lookup/u_bucket/first_long$_DFF_P_/D
    final | ... |    0.625 |   -29053.0 |        0.0 |      0 | u_engine/u_miss_buffer/head_state\[23\]$_SDFF_PP0_/D
    [INFO RSZ-0046] Found 52 endpoints with hold violations.
    final |       0 |      51 |            0 |    +0.0% |   5.024 |   0.000 | u_engine/u_lookup/u_tag_ram_0/u_macro/wd_in[20]
    Design area 23127 um^2 57% utilization.

Detailed routing then stopped in its first pass, 15 minutes in::

    [WARNING DRT-0419] No routing tracks pass through the center of Term u_engine/u_lookup/u_tag_ram_0/u_macro/rd_out[0]
    ...
    #macroValidPlanarAp    = 2092
    #macroValidViaAp       = 976
    Failed to find a path between pin u_engine/u_lookup/u_tag_ram_1/u_macro/wd_in[24] and source aps:
    [ERROR DRT-0255] Maze Route cannot find path of net clknet_sram_6 in worker of routeBox ( 103740 0 ) ( 107730 3990 ).
    Error: detail_route.tcl, 54 DRT-0255

Diagnosis
---------

DRT-0419 came 976 times, for every signal pin of the four tag macros (139 each) and the two park macros (210 each), and for none of the data macros. These six are the vertically flipped ones (R180 and MX). Their pins lie on M4, whose tracks run at 12 nm plus multiples of 48 nm. A pin centre sits 12 nm above a multiple of 48 nm in the macro's own frame, so a flipped macro needs its origin 24 nm above a multiple of the pitch, less its height. The floorplan script left out the pin's own offset and placed the row at y 1.116, which puts every pin centre 12 nm off a track. The router then had only off-track planar access to those pins, and for some pins of T1 it found no path at all.

Fix
---

``flow/floorplan.py`` now uses twice the pin offset for flipped macros, which puts the south row at y 1.080, flush with the core's edge, and it stops with an error if any macro signal pin is off the M4 tracks. Run with the old formula, the new check stops at the first pin::

    floorplan: u_engine/u_lookup/u_tag_ram_0/u_macro/rd_out[0] at y 43.0560 is off the M4 tracks

The move of 36 nm changes the floorplan, so the run started again from the floorplan (R09).

Not reached in this run: detailed-route DRC, the final report, GDS, extracted timing, and the ``signoff`` run.
