=============================
spm_cache interface
=============================

This is what the vector core, the DMA sequencer, the fabric, the register host and the tester see of spm_cache. All clocks act on their rising edge except where stated, and every reset is active low.

Ports
=====

Budgets are external input and output delays against the port's clock. The two load/store ports carry the same signals with the prefixes ``ls0_`` and ``ls1_``, written ``lsx_`` below.

West edge
---------

Port 0 is placed on the north half of the edge and port 1 on the south half.

======================= ===== ======= ======== ======== =========================================
port                    dir   width   clock    budget   use
======================= ===== ======= ======== ======== =========================================
``clk``                 in    1                         core clock, 1.176 ns
``rst_n``               in    1       async             core reset
``lsx_req_valid``       in    1       clk      470 ps   request valid
``lsx_req_ready``       out   1       clk      470 ps   request ready
``lsx_req_write``       in    1       clk      470 ps   1 for a store
``lsx_req_addr``        in    27      clk      470 ps   half-line address ``[31:5]``
``lsx_req_wdata``       in    256     clk      470 ps   store data
``lsx_req_wstrb``       in    32      clk      470 ps   byte strobes, bit i for ``wdata[8i+7:8i]``
``lsx_rsp_valid``       out   1       clk      470 ps   response valid, one cycle
``lsx_rsp_rdata``       out   256     clk      470 ps   load data
``lsx_rsp_error``       out   1       clk      470 ps   request failed
======================= ===== ======= ======== ======== =========================================

East edge
---------

Every AXI port is on ``clk`` with a 590 ps budget.

.. list-table::
   :header-rows: 1
   :widths: 12 52 36

   * - channel
     - outputs (width)
     - inputs (width)
   * - AW
     - ``axi_awvalid``, ``axi_awid`` (3), ``axi_awaddr`` (32), ``axi_awlen`` (8), ``axi_awsize`` (3), ``axi_awburst`` (2), ``axi_awcache`` (4), ``axi_awprot`` (3)
     - ``axi_awready``
   * - W
     - ``axi_wvalid``, ``axi_wdata`` (256), ``axi_wstrb`` (32), ``axi_wlast``
     - ``axi_wready``
   * - B
     - ``axi_bready``
     - ``axi_bvalid``, ``axi_bid`` (3), ``axi_bresp`` (2)
   * - AR
     - ``axi_arvalid``, ``axi_arid`` (3), ``axi_araddr`` (32), ``axi_arlen`` (8), ``axi_arsize`` (3), ``axi_arburst`` (2), ``axi_arcache`` (4), ``axi_arprot`` (3)
     - ``axi_arready``
   * - R
     - ``axi_rready``
     - ``axi_rvalid``, ``axi_rid`` (3), ``axi_rdata`` (256), ``axi_rresp`` (2), ``axi_rlast``

North edge
----------

======================= ===== ======= ========= ======== =========================================
port                    dir   width   clock     budget   use
======================= ===== ======= ========= ======== =========================================
``dsc_valid``           in    1       clk       530 ps   descriptor valid
``dsc_ready``           out   1       clk       530 ps   descriptor ready
``dsc_data``            in    64      clk       530 ps   descriptor
``dsc_done_valid``      out   1       clk       530 ps   completion, one cycle
``dsc_done_id``         out   10      clk       530 ps   id of the completed descriptor
``dsc_done_status``     out   3       clk       530 ps   completion status
``cfg_clk``             in    1                          register port clock, 5 ns
``cfg_rst_n``           in    1       async              register port reset
``cfg_req``             in    1       cfg_clk   2.5 ns   request level
``cfg_ack``             out   1       cfg_clk   2.5 ns   acknowledge level
``cfg_write``           in    1       cfg_clk   2.5 ns   1 for a write
``cfg_addr``            in    6       cfg_clk   2.5 ns   32-bit word index
``cfg_wdata``           in    32      cfg_clk   2.5 ns   write data
``cfg_rdata``           out   32      cfg_clk   2.5 ns   read data
======================= ===== ======= ========= ======== =========================================

South edge
----------

======================= ===== ======= ========= ============ ====================================
port                    dir   width   clock     budget       use
======================= ===== ======= ========= ============ ====================================
``tck``                 in    1                              TAP clock, 40 ns
``trst_n``              in    1       async                  TAP reset
``tms``                 in    1       tck       5 ns         TAP mode select
``tdi``                 in    1       tck       5 ns         TAP data in
``tdo``                 out   1       tck fall  5 ns         TAP data out
``scan_in``             in    16      shift     5 ns         chain inputs
``scan_out``            out   16      shift     5 ns         chain outputs
``scan_en``             in    1       shift     5 ns         scan shift enable
``test_mode``           in    1       static                 1 in scan shift and capture
======================= ===== ======= ========= ============ ====================================

Scan ports are timed in shift mode only, where all three clocks run at 10 ns in one phase.

Load/store ports
================

A request transfers when ``req_valid`` and ``req_ready`` are both high at a rising edge of ``clk``, which we call edge 0. ``req_ready`` comes from a register, gated only by ``rst_n``, and does not depend on ``req_valid``, and the block samples the request fields only at the transfer edge. A load carries ``req_addr``. A store also carries ``req_wdata`` and ``req_wstrb``, and only strobed bytes are written. A store with no strobes set is accepted and answered but changes nothing.

Every request gets exactly one response, and each port answers in request order. ``rsp_valid`` is high for one cycle and cannot be held off, since there is no ``rsp_ready``.

================ ============== ===============================================
request          ``rsp_error``  ``rsp_rdata``
================ ============== ===============================================
load             0              the 32 bytes at ``{req_addr, 5'b0}``, byte i in bits 8i+7 to 8i
store            0              0
any, failed      1              0
================ ============== ===============================================

A request fails when the fill or uncached access made for it ends in an AXI error, or when its set shows a double-bit tag error. A failed store writes nothing.

Timing and throughput
---------------------

A load or store that hits, without a conflict, has ``rsp_valid`` high at edge 6, which is exactly 6 cycles. With both ports hitting in different tag halves (``addr[6]``), the block sustains two hits per cycle and ``req_ready`` can stay high at full rate. A port whose request misses answers nothing further until that miss completes, and its ready falls once its queue is full. The other port keeps hitting meanwhile. A request that hits a line just installed for another request can wait up to 64 cycles, until that request has looked the line up again. Uncached accesses have no fixed latency.

Memory semantics
----------------

Each request takes effect atomically at one point between its transfer and its response, and the requests of one port take effect in their order. Between the two ports, or a port and a descriptor, the order is free, but every byte a load returns is the value of the newest store to that byte in the order that was taken.

Cached lines are write-back. Memory sees a store when its line is evicted, cleaned by maintenance, pinned or written uncached. A pinned line is scratchpad, so stores to it never reach memory. Pinning an absent line sets all its 64 bytes to zero, while pinning a present line keeps its bytes (and writes them to memory first if they are dirty). Releasing a pinned line discards its bytes, and the next access to that address sees memory.

A miss allocates a way when the set has a free one and goes uncached when all the set's unheld ways are reserved by fills in flight. With ``CTRL.cache_enable`` = 0, misses do not allocate and go uncached, and hits are still served from the cache.

AXI use
=======

The block is an AXI4 manager with 3-bit IDs and 256-bit data. ``rready`` and ``bready`` are high whenever the core is out of reset, and the block accepts R and B responses in any order across IDs. It has at most one transaction outstanding on each ID. W beats follow AW order without interleaving, and the block may present W before or with its AW.

================= ========== ==== ===== ====== =========================== ===============
transaction       ID         LEN  SIZE  BURST  address                     W strobes
================= ========== ==== ===== ====== =========================== ===============
line fill         MSHR k     1    5     INCR   line, 64-byte aligned       none
writeback         3          1    5     INCR   line, 64-byte aligned       all ones
port 0 uncached   4          0    5     INCR   ``{addr[31:5], 5'b0}``      request strobes
port 1 uncached   5          0    5     INCR   ``{addr[31:5], 5'b0}``      request strobes
================= ========== ==== ===== ====== =========================== ===============

MSHR k uses ID k, for k from 0 to FILLS - 1. FILLS is 2, so fills use IDs 0 and 1, and IDs 2, 6 and 7 are never used. Beat 0 of a line carries bytes 0 to 31. ``WLAST`` is set on the last beat. ``ARCACHE`` and ``AWCACHE`` are always 4'b0011 and ``ARPROT`` and ``AWPROT`` always 3'b000, because the block's use of the protocol fixes them, and likewise the sizes and bursts above.

From the moment a write of a line is decided (a victim is captured or an uncached store is taken) until its B response, the block issues no other read or write of that line. Any response other than OKAY is an error, EXOKAY included, since the block makes no exclusive access. A fill answered with an error on either beat installs nothing, leaves its reserved way invalid and fails its request. An uncached access answered with an error fails its request. A writeback answered with an error has lost its data, and ``WB_ERR_CNT`` counts it.

Descriptors
===========

A descriptor transfers when ``dsc_valid`` and ``dsc_ready`` are both high at a rising edge of ``clk``. The block runs one at a time, and ``dsc_ready`` stays low from the transfer until its completion. ``dsc_ready`` may be high again in the completion cycle. Completion is ``dsc_done_valid`` high for one cycle with the descriptor's id and status.

========== ================================================
bits       field
========== ================================================
[63:62]    op (0 fetch, 1 lock, 2 pin, 3 release)
[61:36]    first line, ``addr[31:6]``
[35:10]    last line, ``addr[31:6]``
[9:0]      id
========== ================================================

The lines from first to last, both included, are handled in ascending order.

.. list-table::
   :header-rows: 1
   :widths: 15 85

   * - op
     - on each line
   * - fetch
     - A missing line is filled as an ordinary clean line. A present line is left as it is.
   * - lock
     - As fetch, then lock is set. A locked line is ordinary in every other way.
   * - pin
     - A pinned line is left as it is, with no writeback. A present unpinned line gets pin = 1 and dirty = 0 and keeps its data. If it was dirty, its data is written back, and the pin completes without waiting for the B response. A later dirty line of the same descriptor waits for the writeback buffer, which holds one line until its B response. A store that meets the pin either lands before it (and is written back) or after it (and stays in the scratchpad only). An absent line gets a free way with no AXI read, 64 zero bytes and pin = 1.
   * - release
     - Lock and pin are cleared. A pinned line is invalidated and its data discarded. An absent line is left as it is.

A pinned line hits like any other line, is not evicted and is not written back. Lock and pin can both be set on one line, which then counts as one held way.

Holding limit and statuses
--------------------------

At most three ways of a set may be held (locked or pinned). A lock or pin that would make a fourth held way stops the descriptor at that line, before any fill, and earlier lines keep their new state.

====== ============== ===============================================================
status name           when
====== ============== ===============================================================
0      ok             every line done
1      holding limit  a lock or pin would make a fourth held way in a set
2      range          first line above last line, reported at once with nothing done
3      bus error      a fill for fetch or lock ended in an AXI error, line not installed
4      ECC error      a double-bit tag error in the line's set
====== ============== ===============================================================

A descriptor stops at the line that gives a non-zero status, and earlier lines keep their new state. A single-bit tag error is corrected and the descriptor carries on. A writeback B error during a pin is counted in ``WB_ERR_CNT`` and does not change the status, because the pin itself has taken effect. ``CTRL.cache_enable`` does not apply to descriptors.

A fetch, lock or pin to a set whose unheld ways are all reserved by fills waits until one is free. A lock, pin or release of a way that a fill has reserved as its victim waits for that fill. A fetch, lock or pin of an absent line whose writeback or uncached store has not had its B response waits for that B. A lock or pin that hits the holding limit on an absent line fetches nothing.

Register port
=============

The register port is a four-phase handshake on ``cfg_clk``.

1. The host sets ``cfg_write``, ``cfg_addr`` and ``cfg_wdata`` and raises ``cfg_req``, holding them stable.
2. The block performs the access and raises ``cfg_ack``. For a read, ``cfg_rdata`` is valid while ``cfg_ack`` is high.
3. The host lowers ``cfg_req``.
4. The block lowers ``cfg_ack``, and the host may start the next access.

The registers sit in the core domain, so an access takes a few ``clk`` and ``cfg_clk`` cycles of synchronization each way. Register accesses work during BIST.

Registers
---------

``cfg_addr`` is the 32-bit word index. Every register resets to 0 except ``CTRL``. Unused bits read 0 and ignore writes. Unmapped addresses read 0 and ignore writes. Read-only registers ignore writes. The counters are 32 bits and wrap, and each counts at most one per request or descriptor. A write to a counter loads the written value, so writing 0 clears it. A counted event in the cycle of the write adds one to the written value. ``ECC_LAST`` clears on a write of any value.

.. list-table::
   :header-rows: 1
   :widths: 8 18 16 58

   * - addr
     - name
     - access
     - fields
   * - 0x00
     - ID
     - RO
     - 32'h5350_0100
   * - 0x01
     - CTRL
     - RW
     - [0] cache_enable, reset 1
   * - 0x02
     - ECC_INJECT
     - RW
     - [4:0] bit_a, [12:8] bit_b, [16] double, [31] arm
   * - 0x03
     - ECC_CORR_CNT
     - RW, write loads
     - requests, descriptor lines or walk lookups that corrected a single-bit tag error
   * - 0x04
     - ECC_UNCORR_CNT
     - RW, write loads
     - requests, descriptor lines or walk lookups that met a double-bit tag error
   * - 0x05
     - ECC_LAST
     - RO, write clears
     - [6:0] set (``addr[12:6]``), [8:7] way, [9] double, [10] dirty, [11] lock, [12] pin, [31] valid
   * - 0x06
     - DSC_ERR_CNT
     - RW, write loads
     - descriptors completed with a non-zero status
   * - 0x07
     - LS0_HIT_CNT
     - RW, write loads
     - port 0 requests answered without any miss
   * - 0x08
     - LS0_MISS_CNT
     - RW, write loads
     - port 0 requests that found their line absent at least once (fill, wait on a fill, or uncached)
   * - 0x09
     - LS1_HIT_CNT
     - RW, write loads
     - as LS0_HIT_CNT for port 1
   * - 0x0A
     - LS1_MISS_CNT
     - RW, write loads
     - as LS0_MISS_CNT for port 1
   * - 0x0B
     - MAINT
     - write 1 starts, RO busy
     - [0] write 1 to clean and invalidate every valid unheld line, reads 1 while busy and until the walk's last writeback has had its B response
   * - 0x0C
     - STATUS
     - RO
     - [0] initialization sweep done, set by the first sweep after ``rst_n`` and kept through BIST, [1] BIST running, [2] BIST done
   * - 0x0D
     - WB_ERR_CNT
     - RW, write loads
     - writebacks whose B response was an error

A request that ends with ``rsp_error`` counts as neither a hit nor a miss. A request that waited on a hazard but never found its line absent counts as a hit.

While ``ECC_INJECT.arm`` is set, the next tag entry write by an install, a dirty update, a lock, pin or release, or an invalidate has entry bit ``bit_a`` inverted after encoding, and ``bit_b`` as well when ``double`` is set. ``arm`` then clears by itself. The initialization sweep and scrubs are not injected. A single injected bit reads back as a corrected error, and two as a double-bit error. An error injected into the install of a miss is met by the replay of the request that missed. A single error is then corrected and counted within that request, and a double error ends that request with ``rsp_error`` (or a descriptor with status 4). The exception is an install into the set whose corrected copy the lane keeps after a scrub: the replay reads the kept copy, and the injected error shows once that copy has gone. An error injected into any other tag write shows at the next lookup of the set.

``ECC_LAST`` is written on every corrected error (double = 0) and every double-bit error (double = 1). It names the lowest way with the kind of error that is handled, double errors first, with the dirty, lock and pin bits of its entry as corrected or, for a double error, as stored. When a set has both kinds, only the double errors are handled, and the single errors are corrected at the next lookup of the set.

A write of ``MAINT[0]`` = 1 is ignored while maintenance is busy and while BIST holds traffic. Maintenance writes back dirty unheld lines, invalidates every valid unheld line and leaves locked and pinned lines alone. It runs beside port traffic, so lines installed behind it stay valid. ``MAINT[0]`` stays 1 until the last writeback of the walk has had its B response, so once it reads 0 memory holds every line that the walk cleaned. It may stay 1 for one more write response when an eviction follows the walk's last writeback in the writeback buffer.

TAP
===

The TAP follows IEEE 1149.1. TDO changes on the falling edge of TCK and is 0 outside Shift-IR and Shift-DR. The IR is 4 bits, captures 4'b0001 and resets to IDCODE in Test-Logic-Reset. The IR and ``MBIST_CTRL`` take their new value on the falling edge of TCK in Update-IR and Update-DR, and the IR returns to IDCODE on the falling edge of TCK in Test-Logic-Reset (at once on ``trst_n``). Registers shift in and out least significant bit first.

=============== ======== ======= ===================================================
instruction     code     DR bits data register
=============== ======== ======= ===================================================
IDCODE          4'b0001  32      32'h3535_0001 (release 2.2, see IDCODE by release)
MBIST_CTRL      4'b1000  1       start, captures and updates the current value
MBIST_STATUS    4'b1001  13      capture only, [0] done, [k+1] fail flag of macro k, reads 0 while done is 0
BYPASS          4'b1111  1       captures 0
any other code  others   1       BYPASS (EXTEST 4'b0000 and SAMPLE/PRELOAD 4'b0010 included)
=============== ======== ======= ===================================================

IDCODE by release
-----------------

The IDCODE is laid out as IEEE 1149.1 asks: bit 0 is 1, bits 11 to 1 hold the manufacturer code, bits 27 to 12 the part number (16'h5350) and bits 31 to 28 the version. Only the version changes between releases, so a tester reads it to tell which revision of the block it holds. The ``ID`` register of the register map names the block and stays 32'h5350_0100 in every release.

======== ======= ================ ============================================
release  version IDCODE           kind of release
======== ======= ================ ============================================
1.0      4'h1    32'h1535_0001    first layout
1.1      4'h1    32'h1535_0001    ECO on the routed 1.0 layout
1.2      4'h1    32'h1535_0001    ECO on the routed 1.1 layout
2.0      4'h1    32'h1535_0001    new layout from its RTL
2.1      4'h2    32'h2535_0001    metal-only ECO on the routed 2.0 layout
2.2      4'h3    32'h3535_0001    new layout from its RTL
======== ======= ================ ============================================

Releases 1.0 to 2.0 cannot be told apart by their IDCODE. From 2.1 on, every release takes the next version that no earlier release reads, whether it is laid out anew or changed in metal alone, and the table gains its row. A metal-only release changes the field through the spare cells: each version bit is a constant in the capture logic of the data register, so the ECO rewires the few gates that give the changed bits, with a spare tie-high or tie-low cell where a bit becomes a plain constant. The version wraps from 4'hF to 4'h1 (0 is never used), and the release records then say which revisions share a version.

Macro k is a data bank for k = 0 to 7 (k = {half, pair, w}) and a tag macro for k = 8 to 11 (8 + {half, way[1]}). The fail flags are stable while done is 1. The BIST procedure is in the spm_cache specification, section Memory BIST.

A start is taken only after the core has seen start low since its own reset. From a start, both load/store ports and the descriptor port go not ready. They take no request at a rising ``clk`` edge more than 4 ``clk`` cycles (4.704 ns) after the falling TCK edge in Update-DR that sets start: the two synchronizer flops take start at the first two rising edges after it, the BIST controller leaves idle at the third and the ready registers fall at the fourth. They may be ready again from the edge after the last write of the tag sweep. Requests and descriptors already accepted complete normally, then the march runs, then the tag sweep. The cache is empty afterwards, and dirty, locked and pinned lines are lost without a writeback. Done and the fail flags hold until start goes low. Done then clears, and the status reads 0 until the next start's done. If start falls while the march runs, BIST is abandoned and the sweep runs. A start that falls before the march begins is dropped, and the block goes on with its cache.

Scan
====

In shift and capture, ``test_mode`` is 1 and the reset synchronizers pass ``rst_n``, ``cfg_rst_n`` and ``trst_n`` straight through. ``scan_en`` selects shift in the scan flops and enables the clock gates. There are 16 chains, one from each ``scan_in[i]`` to ``scan_out[i]``, and each chain inverts its data at every flop, since ASAP7 scan flops have only an inverting output. Their order, length and polarity are in the chain map written by the build. Every chain ends on a clk flop. The reset synchronizers, the TAP flops that ``trst_n`` resets and the falling-edge TDO flop are in no chain. In the RTL, ``scan_out`` is driven 0 and ``scan_in`` is unread until the chains are stitched.

The test patterns come as three files, one for each set: the chain test, the stuck-at set and the transition set. Each holds its patterns in the order the tester applies them, with the chain test first in both capture sets. Every pattern runs as follows:

#. Set ``rst_n``, ``cfg_rst_n`` and ``trst_n`` to the pattern's values and hold them until the next pattern sets them. ``test_mode`` stays 1 throughout.
#. With ``scan_en`` at 1, shift for ``SHIFT`` cycles, the length of the longest chain. In each cycle drive ``scan_in``, strobe ``scan_out`` and then pulse ``clk``, ``cfg_clk`` and ``tck`` together (10 ns period). The strobes unload the previous pattern.
#. Set ``scan_en`` to 0, pulse the capture clock as many times as the pattern says, and set ``scan_en`` to 1.

After the last pattern, one more load of zeros unloads it. In a transition pattern the two ``clk`` pulses are 1.176 ns apart (850 MHz). Every functional input may take any value and no functional output is compared.

The files are text, one statement per line, with ``#`` starting a comment. The header comments name the generator and the sha256 of the netlist that the patterns were made for.

======================================================== =====================================================
statement                                                meaning
======================================================== =====================================================
``FORMAT spm-scan-patterns 1``                           format and version
``SET chain|stuck_at|transition``                        the set in the file
``NETLIST <sha256>``                                     the netlist the patterns were made for
``CHAINS 16 SHIFT <L>``                                  chain count and shift cycles per load
``CHAIN <i> LENGTH <n>``                                 length of chain i, one line per chain
``HOLD test_mode 1``                                     a port held through the whole set
``PATTERNS <count>``                                     pattern count
``PATTERN <k> CAPTURE <clock> PULSES <p> rst_n=<v> ...`` start of pattern k: capture clock (``clk``, ``cfg_clk``, ``tck`` or ``none``), pulse count and reset values
``LOAD <i> <L characters>``                              ``scan_in[i]`` for shift cycles 0 to L-1; the first L-n are padding
``EXPECT <i> <L characters>``                            ``scan_out[i]`` at the strobe of each cycle of the next load, ``0``, ``1`` or ``X`` (masked)
``END``                                                  end of the file
======================================================== =====================================================

In an ``EXPECT`` line, the character for cycle c is the value that the cell c places from the end of chain i captured, as it appears at ``scan_out[i]`` after the inversions of the chain, so the characters from n on are always ``X``.

Resets
======

Each reset is asserted asynchronously and released through a two-flop synchronizer in its own domain. From the moment a reset is asserted, the ready and valid outputs of its domain (``cfg_ack`` included) are low (``tdo`` is not forced), so no transfer happens at the edge where reset begins. Each of ``rst_n`` and ``cfg_rst_n`` must stay low across at least one rising edge of its own running clock.

.. list-table::
   :header-rows: 1
   :widths: 14 43 43

   * - reset alone
     - effect
     - first access after it
   * - ``rst_n``
     - The core domain and the AXI manager restart. Requests and descriptors in flight are dropped with no response, and the vector core, the DMA sequencer and the fabric drop theirs too. The cache contents are lost without writebacks, and a running BIST is abandoned. The register port's cfg half keeps a request it has taken and answers it once the core is out of reset, with the access done after the reset.
     - The ports stay not ready through the tag sweep, about 70 cycles after the synchronized release, and ``STATUS[0]`` is then set. A request in the first ready cycle is taken normally and misses.
   * - ``cfg_rst_n``
     - Only the cfg half of the register bridge resets. A register access in flight is dropped. A write that the core half had already performed stays done, and one it had not seen is lost. The core half returns to idle by itself, and load/store, descriptor and AXI traffic go on untouched.
     - A request raised in the first cycle after release is answered normally once the synchronized reset has released and any acknowledge of the dropped access has fallen.
   * - ``trst_n``
     - The TAP goes to Test-Logic-Reset with IDCODE selected, even with TCK stopped, and ``MBIST_CTRL`` clears. A running BIST is abandoned and the sweep runs, after which the ports are ready with an empty cache. Without a running BIST, traffic is untouched, and a done BIST clears its done flag.
     - The first TCK cycle after release moves the TAP from Test-Logic-Reset as usual.

Where requests meet
===================

"Order free" means that either request may take effect first. The result is always that of one of the two orders, and no byte ever mixes the two.

.. list-table::
   :header-rows: 1
   :widths: 35 65

   * - case
     - outcome
   * - both ports, same half-line, one or both storing
     - Order free. Each store is whole, and a load returns the 32 bytes as they stood before or after the other port's store.
   * - both ports, same line, different half-lines
     - Independent, both are served. They share a tag half, so at most one is looked up per cycle.
   * - both ports miss on the same line
     - One fill is made. The other request waits for it and then hits.
   * - both ports go uncached on the same line
     - Order free. A store's AXI write completes (B response) before the other request's access is issued.
   * - port and descriptor on one line
     - Order free, line by line. A load racing a pin of an absent line returns either memory's bytes or zeros, and a store racing it lands either before (its bytes are kept and written back by the pin) or after (in the zeroed scratchpad line). A request racing a release of a pinned line sees either the pinned bytes or memory. Lock and fetch do not change data.
   * - port and a fill of the same line
     - The request waits for the fill and then hits, so it sees the filled line plus any stores ordered before it.
   * - port and a victim (the line being evicted) before the install
     - The request waits for that fill, then misses on the evicted line, and its own fill is not issued before the writeback's B response. It therefore sees every earlier store.
   * - port and a writeback or uncached store in flight on the same line
     - No read or write of the line is issued until the B response.
   * - uncached access and a cached access to one line
     - An uncached access only happens while the line is absent. A later fill of the line waits for an uncached store's B response, so the cached copy includes it.
   * - descriptor lock, pin or release and a fill reserving that way
     - The descriptor waits for the fill to finish.
   * - maintenance and traffic on one line
     - Order free. The line is either cleaned first (and refetched if used again) or used first and then cleaned.
   * - two descriptors
     - Never together. The second is not accepted until the first completes.
   * - register write and traffic (``CTRL``, ``ECC_INJECT``)
     - Requests that reach their lookup after the write sees the core half see the new value. Those already past it are order free.
   * - counter write and a counted event in the same cycle
     - The counter holds the written value plus one.
   * - BIST start and traffic
     - Accepted requests and a running descriptor and maintenance walk complete, then the march runs. Nothing is accepted until the sweep after it ends. Register accesses are served throughout.
   * - BIST and any reset
     - ``rst_n`` or ``trst_n`` during the march abandons it and the sweep runs. ``cfg_rst_n`` does not affect it. A start still set after ``rst_n`` does not rerun BIST until it has been seen low.
   * - each reset and traffic
     - As in the section Resets above.
