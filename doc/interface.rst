Wimble-AHC interface
====================

Wimble-AHC takes unreliable-datagram work requests from the send-queue scheduler, looks up each request's address handle in a 4-way, 1,024-entry cache and sends a 768-bit RoCEv2 header descriptor to the packet builder. Misses fetch the 256-bit path state from host memory through the DMA engine. Software programs rate profiles and reads counters over APB.

This note fixes what is seen at the ports and registers. It is the reference for the testbench and the reference model.

Function revisions
------------------

The block has two function revisions. A0 is the released function. A1 changes two registers and nothing else. ``CNT_EXCEED`` no longer counts descriptors with ``path_error`` set, and ``ID`` reads 0x4148_4302 in place of 0x4148_4301 (see Registers). Software tells the revisions apart by ``ID``. Where this note gives no revision, it holds for both.

Ports
-----

Every data interface is valid/ready. A transfer happens on a rising edge of its clock with valid and ready both high. Ready never depends combinationally on valid, and every output comes straight from a flop. A sender must hold valid and data stable until the transfer.

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Clock
     - Description
   * - ``clk``
     - in
     - 1
     -
     - Core clock, 800 MHz
   * - ``rst_n``
     - in
     - 1
     - async
     - Core reset, active low
   * - ``req_valid``
     - in
     - 1
     - ``clk``
     - Work request valid
   * - ``req_data``
     - in
     - 128
     - ``clk``
     - Work request word
   * - ``req_ready``
     - out
     - 1
     - ``clk``
     - Work request ready
   * - ``hdr_valid``
     - out
     - 1
     - ``clk``
     - Header descriptor valid
   * - ``hdr_data``
     - out
     - 768
     - ``clk``
     - Header descriptor
   * - ``hdr_ready``
     - in
     - 1
     - ``clk``
     - Packet builder ready
   * - ``fetch_valid``
     - out
     - 1
     - ``clk``
     - Fetch request valid
   * - ``fetch_data``
     - out
     - 64
     - ``clk``
     - Fetch request
   * - ``fetch_ready``
     - in
     - 1
     - ``clk``
     - DMA engine ready for a fetch request
   * - ``fill_valid``
     - in
     - 1
     - ``clk``
     - Fill valid
   * - ``fill_data``
     - in
     - 288
     - ``clk``
     - Fill
   * - ``fill_ready``
     - out
     - 1
     - ``clk``
     - Fill ready
   * - ``apb_pclk``
     - in
     - 1
     -
     - APB clock, 100 MHz, asynchronous to ``clk``
   * - ``apb_presetn``
     - in
     - 1
     - async
     - APB reset, active low
   * - ``apb_psel``, ``apb_penable``, ``apb_pwrite``
     - in
     - 1 each
     - ``apb_pclk``
     - APB control
   * - ``apb_paddr``
     - in
     - 12
     - ``apb_pclk``
     - Byte address, bits 1:0 ignored
   * - ``apb_pwdata``
     - in
     - 32
     - ``apb_pclk``
     - Write data
   * - ``apb_prdata``
     - out
     - 32
     - ``apb_pclk``
     - Read data
   * - ``apb_pready``
     - out
     - 1
     - ``apb_pclk``
     - Transfer done
   * - ``apb_pslverr``
     - out
     - 1
     - ``apb_pclk``
     - Transfer failed, valid with ``apb_pready``
   * - ``scan_en``
     - in
     - 1
     - ``clk``
     - Scan shift enable, 0 in functional mode
   * - ``scan_in``
     - in
     - 9
     - ``clk``, bit 8 ``apb_pclk``
     - Scan chain inputs
   * - ``scan_out``
     - out
     - 9
     - ``clk``, bit 8 ``apb_pclk``
     - Scan chain outputs

APB follows AMBA APB3 (``apb_pready`` and ``apb_pslverr``, no ``apb_pprot`` or ``apb_pstrb``). Every access has at least one wait state.

Work request
------------

The request word is read at the transfer. Fields marked reserved are ignored.

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
     - Description
   * - 23:0
     - ``ah_index``
     - Address-handle index. Bits 7:0 select the set, bits 23:8 are the tag.
   * - 29:24
     - ``sq``
     - Send queue, 0 to 63
   * - 31:30
     - reserved
     -
   * - 47:32
     - ``length``
     - Message length in bytes
   * - 71:48
     - ``dest_qpn``
     - Destination queue pair
   * - 103:72
     - ``q_key``
     - Q_Key for the DETH
   * - 119:104
     - ``wr_id``
     - Work request tag, returned in the descriptor
   * - 120
     - ``solicited``
     - Solicited event bit for the BTH
   * - 127:121
     - reserved
     -

Path state
----------

The DMA engine returns each handle's path state as a 256-bit record read from host memory. Bits 255:240 of the record are ignored. The cache keeps bits 239:0 with eight parity bits in the data SRAM.

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
   * - 127:0
     - ``dgid``, destination GID
   * - 175:128
     - ``dmac``, destination MAC
   * - 183:176
     - ``traffic_class``
   * - 191:184
     - ``hop_limit``
   * - 211:192
     - ``flow_label``
   * - 215:212
     - ``profile``, rate profile number
   * - 223:216
     - ``sgid_index``, source GID index
   * - 239:224
     - ``pkey``, partition key

Parity bit ``i`` (0 to 7) of the stored word is the even parity of record bits ``30*i+29`` down to ``30*i``. It is written with the fill and checked at every read of a hit.

Fetch request
-------------

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
     - Description
   * - 23:0
     - ``ah_index``
     - Handle to fetch
   * - 29:24
     - ``entry``
     - Outstanding-fetch entry number
   * - 30
     - ``generation``
     - Core reset generation
   * - 63:31
     - reserved
     - Zero

The DMA engine returns one fill for each fetch request, in any order, with ``ah_index``, ``entry`` and ``generation`` copied from it. It is not reset with the block.

When several entries wait to send their fetch requests, the order in which the requests leave is free.

Fill
----

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
     - Description
   * - 255:0
     - ``record``
     - Path-state record
   * - 279:256
     - ``ah_index``
     - From the fetch request
   * - 285:280
     - ``entry``
     - From the fetch request
   * - 286
     - ``generation``
     - From the fetch request
   * - 287
     - ``error``
     - 1 when the DMA engine could not read the record

A fill is accepted only when its entry is waiting for a fill, holds the same ``ah_index`` and belongs to the current generation. Any other fill is dropped and counted in ``CNT_FILL_DROP``. The generation bit toggles at every core reset and is not cleared by it, so fills of fetches sent before a core reset are dropped. A fill whose entry was marked stale by an invalidate is also dropped, but it clears the way's pending state.

Header descriptor
-----------------

Every bit of ``hdr_data`` is defined. Reserved bits are zero. Header fields are in the order of the wire, least significant bit first per field, and the packet builder assembles the frame from them.

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
     - Value
   * - 15:0
     - ``wr_id``
     - From the request
   * - 21:16
     - ``sq``
     - From the request
   * - 23:22
     - reserved
     -
   * - 39:24
     - ``length``
     - From the request
   * - 40
     - ``conform``
     - Rate decision, 1 when the message conforms to its profile
   * - 41
     - ``path_error``
     - The fill of this handle returned an error, path fields are zero
   * - 42
     - ``parity_error``
     - The path state read back with bad parity
   * - 43
     - ``replayed``
     - The request waited in the miss buffer
   * - 47:44
     - ``profile``
     - Rate profile of the handle
   * - 63:48
     - ``tokens``
     - Bucket level after this message
   * - 86:64
     - ``stamp``
     - Tick count at the rate decision
   * - 87
     - reserved
     -
   * - 111:88
     - ``ah_index``
     - From the request
   * - 127:112
     - reserved
     -
   * - 175:128
     - Ethernet destination
     - ``dmac``
   * - 191:176
     - Ethernet type
     - 0x86DD
   * - 195:192
     - IP version
     - 6
   * - 203:196
     - Traffic class
     - ``traffic_class``
   * - 223:204
     - Flow label
     - ``flow_label``
   * - 239:224
     - Payload length
     - ``length`` + 32, modulo 2^16
   * - 247:240
     - Next header
     - 17
   * - 255:248
     - Hop limit
     - ``hop_limit``
   * - 263:256
     - Source GID index
     - ``sgid_index``
   * - 271:264
     - reserved
     -
   * - 399:272
     - Destination GID
     - ``dgid``
   * - 415:400
     - UDP source port
     - 0xC000 OR ``flow_label[13:0]``
   * - 431:416
     - UDP destination port
     - 4791
   * - 447:432
     - UDP length
     - ``length`` + 32, modulo 2^16
   * - 463:448
     - UDP checksum
     - 0
   * - 471:464
     - BTH opcode
     - 0x64 (UD SEND only)
   * - 472
     - BTH SE
     - ``solicited``
   * - 473
     - BTH M
     - 0
   * - 475:474
     - BTH pad count
     - (4 - ``length`` mod 4) mod 4
   * - 479:476
     - BTH version
     - 0
   * - 495:480
     - BTH partition key
     - ``pkey``
   * - 503:496
     - reserved
     -
   * - 527:504
     - BTH destination QP
     - ``dest_qpn``
   * - 559:528
     - BTH PSN and AckReq
     - 0, the packet builder fills them
   * - 591:560
     - DETH Q_Key
     - ``q_key``
   * - 599:592
     - reserved
     -
   * - 623:600
     - DETH source QP
     - ``sq``, zero-extended
   * - 767:624
     - reserved
     -

The payload length counts the UDP header (8), BTH (12), DETH (8), the message and the ICRC (4), which the packet builder computes. When ``path_error`` is set, every field taken from the path state (``dmac``, ``traffic_class``, ``flow_label``, ``hop_limit``, ``sgid_index``, ``dgid``, ``pkey``, ``profile`` and the UDP source port's low bits) is zero, and so are ``conform`` and ``tokens``.

Rate policing
-------------

Each cached handle has a token bucket of 16-bit ``tokens``, a 23-bit ``stamp`` and its ``profile``. Profile ``p`` has a rate of ``RATE[p]`` tokens a tick and a burst of ``BURST[p]`` tokens. The tick counter ``now`` is 23 bits wide. It holds 0 until the core has reloaded its copy of ``TICK`` after a core reset, then advances every ``TICK + 1`` cycles of ``clk``. A new ``TICK`` applies to the running interval, and ``now`` advances on the first edge at which at least ``TICK + 1`` cycles have passed since its last advance.

For a request that sends a descriptor, at the tick count ``now`` of its rate decision:

* ``elapsed = (now - stamp) mod 2**23``
* ``level = min(BURST, tokens + elapsed * RATE)``
* ``cost = ceil(length / 64)``
* ``conform = level >= cost``
* the bucket becomes ``tokens = level - cost`` when it conforms, else ``tokens = level``, and ``stamp = now``

The descriptor carries ``conform``, the new ``tokens`` and ``now`` as ``stamp``. A fill sets ``tokens = BURST`` of the record's profile and ``stamp = now``. A lookup that parks changes no bucket, so only a request that sends a descriptor is charged. The cache never holds a request back for rate.

Because ``stamp`` wraps, a background scrub brings every valid bucket up to date (``tokens = level``, ``stamp = now``) at least once every 2**21 ticks. The scrub changes no decision, since a bucket brought up to date twice reaches the same level as one brought up to date once. With ``CTRL.scrub_enable`` clear, a bucket idle for a whole wrap of ``stamp`` is under-credited.

Lookup and ordering
-------------------

Per send queue, descriptors leave in the order in which their requests were accepted. Between queues the order is free. A request that hits, in a queue with no request waiting, sends its descriptor at most seven ``clk`` edges after its own transfer when ``hdr_ready`` is high, the descriptor queue is empty and no fill, replay, scrub or maintenance operation takes the lookup slot ahead of it. The block accepts one request every two cycles at most, and sustains that rate with a full hit rate and ``hdr_ready`` high.

A request waits in the 128-entry miss buffer when it misses, when it finds an outstanding fetch for its handle, or when its queue already holds waiting requests. Every request is looked up when it is accepted and again when it replays, so a request that waits behind its queue can start its fetch early. Each miss takes one of ``OUTSTANDING_FETCHES`` fetch entries and sends one fetch request. Its handle replaces an invalid way of the set if there is one, and otherwise the least recently used way that is neither waiting for a fill nor held for requests that wait on it. A hit or a descriptor sent makes its way the most recently used; a request that only waits changes no age. A later miss on the same handle while that fetch is outstanding sends no second request. When the fill arrives, the waiting requests replay in queue order and send their descriptors. ``req_ready`` is low while the miss buffer has no free entry for the request, so one queue with a long run of misses can hold back every queue until its fills return.

The outcome wherever requests can meet on one handle or resource:

.. list-table::
   :header-rows: 1

   * - Case
     - Outcome
   * - Two lookups of one handle, two cycles apart
     - The second sees the first's bucket, age and valid state. Both are charged, in order.
   * - Two lookups of one set, two cycles apart, different handles
     - Each way keeps its own bucket. A fill into one way gives that way the new handle's bucket.
   * - A miss, then a request for the same handle from the same queue
     - The second waits behind the first and leaves after it.
   * - A miss, then a request for the same handle from another queue
     - One fetch request is sent. Both leave after the fill, in either order.
   * - A fill against lookups of its set
     - A lookup issued before the fill's slot waits for that fill. A lookup issued after it hits.
   * - A replay against a new request of its queue
     - The new request waits behind every waiting request of its queue.
   * - An invalidate against a fetch in flight
     - The fill of that fetch is dropped and the way is left invalid. Requests waiting for it fetch again, and no request accepted after the invalidate completes sees the old path state.
   * - A data parity error
     - The descriptor has ``parity_error`` set and the handle is invalidated, so the next request fetches it again. The invalidate is served like a maintenance operation, within 64 lookup slots. One such invalidate waits at a time. An error on a second handle meanwhile is flagged again at that handle's next read, which queues its invalidate then.
   * - An error fill
     - Every request that waited at its queue's head for that fetch sends a descriptor with ``path_error`` set. The way stays invalid. Requests behind them fetch again.
   * - Five or more handles of one set in use at once
     - A request that finds no way free waits and retries after the next fill or entry release. Other queues go on.
   * - All fetch entries in use
     - A miss waits as above.

Reset
-----

``rst_n`` resets the core domain and ``apb_presetn`` the APB domain. Each passes a reset synchronizer in its own domain. The last request or fill accepted before a core reset falls at most on the third ``clk`` edge after ``rst_n`` falls, or the fourth when the synchronizer resolves late. From the next edge on, ``req_ready`` and ``fill_ready`` are low and the core logic is reset, so no transfer completes into a register being reset. Outputs that are valid on that edge may still transfer on it. ``apb_pready`` behaves in the same way on ``apb_pclk``. A reset ends three or four edges of its clock after its port rises. Each reset port must be low on at least two rising edges of its clock, or the reset may be missed.

At power-up the registers of both domains hold no defined values. The outputs of a domain are undefined until its first reset has acted, which is on the fifth edge of its clock with the reset port low at the latest, and the valid/ready rules apply to them from the next edge on. Before then ``hdr_valid`` or ``fetch_valid`` can rise and fall again without a transfer, so the packet builder and the DMA engine must not take a transfer from the block until the core reset has acted.

.. list-table::
   :header-rows: 1

   * - Event
     - Effect
   * - Core reset alone
     - Every cached handle, fetch entry and waiting request is lost. Counters and ``STATE.core_ready`` clear. Fetches in flight stay with the DMA engine, and their fills are dropped by generation. After the reset ends, the core marks every way invalid (256 cycles) and reloads ``CTRL``, ``TICK`` and the profiles from the APB registers. ``req_ready`` and ``fill_ready`` rise when both are done, and ``STATE.core_ready`` is set. The APB domain keeps running. An access to a core register during a core reset ends with ``apb_pslverr``, and has no lasting effect.
   * - APB reset alone
     - The APB registers are reloaded from the core's copies, so ``CTRL``, ``TICK`` and the profiles keep their values and the core keeps running with them. An access in flight is abandoned. ``apb_pready`` is low until the reload is done.
   * - Both resets
     - Every register takes its reset value.
   * - A reset of one domain while the reload after a reset of the other runs (``STATE.reload_busy``)
     - As for both resets, every register takes its reset value. In its last few APB cycles the reload may already have taken effect (after an APB reset, once the core has answered its last read, and after a core reset, once the core has taken its end), and then ``CTRL``, ``TICK`` and the profiles keep their values.
   * - Two core resets within one fill round trip
     - The generation bit is back at its earlier value, so a fill of a fetch sent before the first reset could be taken as the answer to a new fetch. Core resets of one slice must therefore be at least the DMA engine's longest fill latency apart.

The first access after a reset ends is served normally once ready is high. APB accesses to APB registers are served during a core reset. A write to ``CTRL``, ``TICK`` or a profile during a core reset updates the APB register and ends without error, and the reload after the reset carries it to the core. Requests and fills are not accepted until ``req_ready`` and ``fill_ready`` rise.

Registers
---------

Registers are 32 bits wide at word addresses. An access to an unmapped address reads 0 and ends with ``apb_pslverr``. A write to a read-only register is ignored and ends without error, except that a write to ``OCCUPANCY``, like any access to a core register, ends with ``apb_pslverr`` during a core reset. Bits that the table does not name read 0, and writes to them are ignored. Core registers are read and written through a request and acknowledge crossing, which takes about 60 ns. Writes to ``CTRL``, ``TICK`` and the profiles complete once the core copy has been updated, or, when the core is in reset or enters it during the write, once the APB register has been updated. The reload after the core reset then carries the value.

.. list-table::
   :header-rows: 1

   * - Address
     - Name
     - Access
     - Domain
     - Reset
     - Description
   * - 0x000
     - ``ID``
     - RO
     - APB
     - 0x4148_4301 in A0, 0x4148_4302 in A1
     - Block identifier and function revision
   * - 0x004
     - ``CTRL``
     - RW
     - both
     - 0x3
     - Bit 0 ``scrub_enable``, bit 1 ``parity_check``
   * - 0x008
     - ``TICK``
     - RW
     - both
     - 799
     - Bits 15:0, tick period minus one, in ``clk`` cycles
   * - 0x00C
     - ``STATE``
     - RO
     - APB
     - 0
     - Bit 0 ``core_ready``, bit 1 ``reload_busy``, set while the APB registers are copied to the core or back after a reset (about 1 us)
   * - 0x010
     - ``MAINT``
     - RW
     - core
     - 0
     - Write 1 to bit 0 to invalidate ``MAINT_INDEX``, 1 to bit 1 to invalidate every handle. With both bits set, every handle is invalidated. The write completes when the operation has taken effect. Reads give bit 0 ``busy``, which is set from the write of an operation until the operation has taken effect. A parity invalidate does not set it. A read of ``MAINT`` is served only after an operation in progress has taken effect, even when an APB reset has abandoned its write, so ``busy`` reads 0.
   * - 0x014
     - ``MAINT_INDEX``
     - RW
     - APB
     - 0
     - Bits 23:0, handle for a single invalidate
   * - 0x018
     - ``OCCUPANCY``
     - RO
     - core
     - see text
     - Bits 7:0 fetch entries in use, 15:8 ``OUTSTANDING_FETCHES``, 23:16 miss-buffer entries in use
   * - 0x020
     - ``CNT_HIT``
     - RW
     - core
     - 0
     - Descriptors sent with neither ``path_error`` nor ``parity_error``, those of replays after their fill included
   * - 0x024
     - ``CNT_MISS``
     - RW
     - core
     - 0
     - Lookups that took a fetch entry, at acceptance or at replay
   * - 0x028
     - ``CNT_MERGE``
     - RW
     - core
     - 0
     - Lookups that found an outstanding fetch for their handle, at acceptance or at replay
   * - 0x02C
     - ``CNT_FILL``
     - RW
     - core
     - 0
     - Fills accepted
   * - 0x030
     - ``CNT_FILL_DROP``
     - RW
     - core
     - 0
     - Fills dropped
   * - 0x034
     - ``CNT_FILL_ERROR``
     - RW
     - core
     - 0
     - Fills accepted with ``error`` set
   * - 0x038
     - ``CNT_PARITY``
     - RW
     - core
     - 0
     - Descriptors sent with ``parity_error``
   * - 0x03C
     - ``CNT_EXCEED``
     - RW
     - core
     - 0
     - In A0, descriptors sent with ``conform`` clear, those with ``path_error`` set included. In A1, descriptors sent with both ``conform`` and ``path_error`` clear.
   * - 0x040
     - ``CNT_DESC``
     - RW
     - core
     - 0
     - Descriptors sent
   * - 0x100 + 8p
     - ``RATE[p]``
     - RW
     - both
     - 0
     - Bits 15:0, tokens a tick for profile p (0 to 15)
   * - 0x104 + 8p
     - ``BURST[p]``
     - RW
     - both
     - 0
     - Bits 15:0, bucket size of profile p

``OCCUPANCY`` reads ``OUTSTANDING_FETCHES`` in bits 15:8 at every time, and 0 elsewhere after reset. Counters are 32 bits and wrap. ``CNT_HIT``, ``CNT_PARITY``, ``CNT_EXCEED`` and ``CNT_DESC`` count each descriptor when it is queued for ``hdr_data``, so while ``hdr_ready`` is low they can be up to five descriptors (four queue slots and the output register) ahead of the transfers on ``hdr_data``. A write of any value to a counter clears it. A maintenance operation is served within 64 lookup slots of its write even when requests arrive at the full rate, because after 32 slots lost to other work it ranks above replays and new requests. Fills and overdue scrubs still rank above it, so slots they take are not counted. An invalidate-all takes 256 slots.
