=========================
spm_cache specification
=========================

spm_cache is the scratchpad and line-locking cache that sits beside each vector core of the front-camera vision processor. It holds 32 KiB in 512 lines of 64 bytes, spread over eight single-port SRAM banks. Each line is either an ordinary line of a 4-way set-associative write-back cache or, once pinned, a scratchpad line that is addressed the same way but never fetched from or written back to memory. The block has two 256-bit load/store ports from the core, a descriptor port from the DMA sequencer, a 256-bit AXI4 manager toward the cluster fabric, a register port and the test interface.

The block is hardened flat as one level, ``spm_cache``, on ASAP7 at 850 MHz, and the cluster top places it four times. There are no partitions, so flat timing across a hierarchy does not apply to it, and the whole IR-drop budget belongs to this level.

Everything seen at the ports (handshakes, registers, the descriptor format, AXI use and the outcome where requests meet) is in the spm_cache interface specification, and what the chip top needs is in the spm_cache integration notes. This document covers how the block works inside and how it is laid out.

Address, tags and banks
=======================

Ports move aligned 32-byte half-lines, so a request carries ``addr[31:5]``.

======== ========= ===============================================
field    bits      use
======== ========= ===============================================
pair     [5]       half-line, picks the bank pair within a tag half
half     [6]       set bit 0, picks two tag macros and four banks
set      [12:6]    128 sets, ``addr[12:7]`` is the tag macro word
tag      [31:13]   19 bits
======== ========= ===============================================

Tag entry
---------

Each way has a 32-bit entry. The check bits are a Hsiao (32,26) SEC-DED code over bits 25:0.

========= ===================================
bits      field
========= ===================================
[18:0]    tag (``addr[31:13]``)
[19]      valid
[20]      dirty
[21]      lock
[22]      pin
[25:23]   zero
[31:26]   check bits c[5:0]
========= ===================================

The parity-check column of data bit d[i] is a 6-bit vector. The first 20 columns (d[0] to d[19]) are the weight-3 vectors in ascending order (d[0] = 6'b000111, d[1] = 6'b001011 and so on), and the last six (d[20] to d[25]) are the weight-5 vectors in ascending order (d[20] = 6'b011111 up to d[25] = 6'b111110). Check bit c[j] is the XOR of every d[i] whose column has bit j set, and c[j] itself has column (1 << j). The syndrome is the recomputed check XOR the stored check. Zero means clean. An odd-weight syndrome always equals one column (all 32 odd-weight vectors are used), which names the single bit to flip. A non-zero even-weight syndrome is a double error. The all-zero entry is a valid codeword for an invalid line, which is why the initialization sweep simply writes zeros.

Tag and bank macros
-------------------

The four tag macros are ``fakeregfile_64x64`` (one read port, one write port, bit write mask). Macro k = {half, way[1]} is instance ``u_tag_h{H}_m{M}``. Word ``addr[12:7]`` keeps way {M,0} in bits 31:0 and way {M,1} in bits 63:32. A lookup reads both macros of its half and so sees all four ways in one cycle. A tag write masks everything except the one way it changes.

The eight data banks are ``fakeram_256x128``, single port, read data registered in the macro. Bank b = {half, pair, w} is instance ``u_bank_h{H}_p{P}_w{W}``, where w = 0 holds bytes 0 to 15 of the half-line (data bits 127:0) and w = 1 bytes 16 to 31. The row is {``addr[12:7]``, way}. The two banks with the same half and pair form a bank pair and are always accessed together.

Because the way is part of the row, the bank access comes after the tag compare and touches only the way that hit. Ports in different tag halves use different tag macros and different bank pairs, which is what lets both ports hit in the same cycle. For each half, the crossbar has one port bus (used by whichever port holds that half's lookup in the cycle) and one fill bus (fill writes, victim reads and uncached data), each 256 bits in both directions. A half can therefore serve one port access and one fill or victim access per cycle, as long as they go to different pairs.

Lookup pipeline
===============

Each port has its own request queue, and each tag half has its own lookup lane. The lookup arbiter grants a request into the lane of its half, whichever port or engine it comes from, so a lane reads its own two tag macros without a mux. Besides the two ports, the arbiter takes lookups from the MSHR installs, the descriptor engine and the maintenance walk. Cycles count from the clock edge that accepts the request.

===== ============ ================================================================
cycle stage        work
===== ============ ================================================================
0     accept       ``req_valid`` and ``req_ready`` high, request enters the queue
1     tag read     arbiter grants the half, address goes through the BIST collar
                   to both tag macros
2     tag data     macro read data registered (4 ways x 32 bits)
3     compare      tag compare, syndrome check, lock and pin masks, PLRU victim,
                   MSHR and hazard match, PLRU update, result registered
4     data         bank pair read or written at row {set, hit way}, dirty bit
                   written if needed
5     return       bank data through the port read mux into the response register
6     respond      ``rsp_valid`` high, sampled by the core at the end of the cycle
===== ============ ================================================================

A conflict-free load hit answers at edge 6, which is the most the core allows, and the compare with the masked victim pick completes in one cycle from registered tag data.

Stores
------

Banks have no write mask. A store with all 32 strobes set writes the pair in cycle 4. A partial store reads the pair in cycle 4, merges the strobed bytes in cycle 5 and writes in cycle 6. Both answer in cycle 6. A store hit on a clean line writes the dirty bit in cycle 4, and only when the registered entry shows the line clean, so a stream of stores to a dirty line costs no tag writes. A store to a pinned line never sets dirty.

Request queues and order
------------------------

A request keeps its queue entry from acceptance until cycle 4, where its store data is used, so the port can reissue it until it has passed compare. The queue has five entries, and ``req_ready`` comes from a register that counts the entries of the next cycle, which keeps ready high at full rate. When a request replays or misses, the port's younger requests in cycles 1 to 3 are squashed and reissued from the queue behind it, in whichever lane they were. The queue also returns the responses, so they leave in request order even when consecutive requests of a port run in different lanes. Nothing overtakes an older request of the same port, and a port whose request misses issues nothing further until the miss completes. The other port carries on.

Lookup arbiter
--------------

Each half grants one lookup per cycle. The ports come first and take turns when both want the same half. When no port is granted, the half goes to an MSHR install, then the descriptor engine, then the maintenance walk, in that order. Separately, each half gives one MSHR bank access per cycle (a victim read or a fill write) on the fill bus, to a pair that the port lookup leaves free.

Neither kind of background work can be starved. The arbiter counts, for each half and each kind (lookups of installs, descriptor and maintenance, and MSHR bank accesses), the cycles in which work of that kind waits without a grant. Once the count reaches 8, port grants in that half are withheld until no work of that kind waits there, and a grant does not reset the count while more of the same kind waits. The first waiting request is therefore served within 9 cycles and each further one of its kind in the cycles that follow (at most 4 lookups or 2 bank accesses wait in one half).

Hazards and replays
===================

A lookup in flight may read tags that an older operation is still changing (an install, a descriptor update, a scrub or a dirty bit). The compare stage therefore checks its set against the tag writes that its read could not see, and against the other tables below. Every tag write of a half leaves from stage 4 of that half's lane, so a lookup only has to match the writes in stages 4 to 6 of its own lane. A replay sends the request back to cycle 1 through the arbiter. A wait is a replay that repeats until its cause has gone.

.. list-table::
   :header-rows: 1
   :widths: 45 55

   * - condition at compare
     - outcome
   * - tag read of a word that was written at the same edge
     - replay, before hit, syndrome or victim are used (the macro returns an undefined word)
   * - pending tag write to the set that the read could not see
     - replay, except the dirty-bit exception below
   * - hit on a way that an MSHR has reserved as its victim, or a lock, pin or release of it
     - wait for that MSHR
   * - line that an MSHR is fetching
     - wait for that MSHR
   * - hit on a line that an MSHR has just installed, by anyone but the request that missed, before that request has looked it up again
     - wait, at most 64 cycles
   * - line with a write in flight (victim captured or uncached store, until its B response)
     - wait for the B response
   * - miss with a free way but no free MSHR
     - wait for an MSHR
   * - miss with a free way when the last free MSHR may go to the other lane
     - replay (section MSHR choice of the two lanes)
   * - bank access at or before an older store's write to the same half-line
     - replay
   * - non-zero syndrome in any of the four ways
     - ECC handling (next section)

The dirty-bit exception keeps store streams at full rate. A port load or store that hits way w ignores a pending write whose only change is setting the dirty bit of way w, provided the write comes after the tag read. It applies to nothing else. A miss (whose victim choice depends on the dirty bits), a descriptor lock, pin or release, and a maintenance clean all replay on every matching tag write. Otherwise a lock granted one cycle behind a store would rewrite the entry from its stale copy with dirty = 0, and the line would later be dropped without a writeback.

The arbiter also guards the banks and the port write bus around partial stores. A partial store granted in cycle g reads its pair in g + 3 and writes it in g + 5, so in the same half the arbiter grants

* no port access to that pair in g + 1 or g + 2,
* no other partial store in g + 1, because the merge register is still busy,
* no full store in g + 2, whose write would need the port write bus in g + 5.

Loads to the other pair may go ahead, since they use the read bus.

No logic depends on the data of a tag word read at the edge it is written. Our macro model returns X there, so a four-state simulation exposes any such use.

Waiting for the last MSHR
-------------------------

Both lanes can need an MSHR in the same cycle, and when only one is free it goes to one of them while the other lookup replays. A lookup refused in this way must not be refused again while no lookup in the other lane wants an MSHR, so it waits for at most one replay. A stream of hits in one half therefore cannot hold off a miss, a descriptor line or the walk in the other. For example, a fetch in half 1 that needs the last free MSHR takes it at its second compare at the latest, however many port hits lane 0 carries meanwhile.

We count the wait from the first compare of a lookup that needs an MSHR to the compare that allocates one, over the cycles in which an MSHR is free. The refused lookup asks the arbiter again in the cycle after its compare, goes without a grant for at most the cycles in the table, and compares two cycles after its grant. Its wait is therefore those cycles plus 3. The first background lookup that waits in a half goes at most 8 cycles without a grant (section Lookup arbiter), and installs come ahead of the descriptor engine, which comes ahead of the walk.

================= ============== ============================================================= ============
requester         cycles without cause                                                         wait bound
                  a grant                                                                      (cycles)
================= ============== ============================================================= ============
port miss         9              one turn of the other port, four background lookups, two      12
                                 MSHR bank accesses and two cycles of partial-store guard
descriptor fetch  10             8 cycles of the background bound and two installs ahead       13
lock or pin       10             the same as a fetch                                           13
maintenance walk  11             the same as a descriptor line, with the descriptor ahead too  14
================= ============== ============================================================= ============

A descriptor line needs an MSHR when it fetches or locks an absent line or pins an absent or dirty line, and the walk needs one for each dirty line. The bound does not cover lookups in both lanes that want the last free MSHR at the same time, because each of them can then be refused again before it compares.

The testbench sees neither the compare stage nor the MSHRs, so every run measures these waits between events at the ports. Each limit adds the cycles between those events and the compare stage to the bound, and the count leaves out every cycle in which the ports show that no MSHR may be free or that something else holds the request.

================= ============================================ ======================================= ====================
requester         from                                         to                                      limit (cycles)
================= ============================================ ======================================= ====================
port miss         acceptance, or the response of the request   first ``arvalid`` or ``awvalid`` of     26, or 17 alone in
                  ahead of it in its port that issued          its line, or its response               its lane
fetch or lock     acceptance of a descriptor of one line       the same, or ``dsc_done_valid``         28
pin               acceptance of a descriptor of one line       the same, or ``dsc_done_valid``         71
first line of a   acceptance of the descriptor                 ``arvalid`` of the line                 28, or 5 when quiet
longer fetch or
lock
later line of a   last R beat of the fill of the line before   ``arvalid`` of the line                 73, or 15 when quiet
longer fetch or
lock
maintenance walk  first cycle of the write of ``MAINT[0]`` = 1 ``awvalid`` of a dirty line that the    59, plus 14 for each
                  on the register port                         test names                              earlier lookup
================= ============================================ ======================================= ====================

A port request reaches its first compare within 12 cycles of acceptance (cycle 3 and 9 cycles without a grant), and ``arvalid`` follows the allocating compare by 2 cycles, so a port miss gets 12 + 12 + 2. A request behind others in its port counts from its own acceptance as long as every request ahead of it may still be a hit. Once one of them has issued, the younger request waits for that one's response and counts afresh from there. The ``progress``, ``progress_both``, ``progress_turn`` and ``progress_lanes`` tests keep every port miss alone in its lane, where nothing delays its first compare past cycle 3, so they hold it to 3 + 12 + 2 = 17.

The ``progress_turn`` test checks the turn itself. A slow fill holds one MSHR, and port 0 misses in one lane while port 1 either streams hits into the other lane or stays idle. A miss in the lane that holds the turn, or one with no other lookup at compare, must issue exactly 5 cycles after its acceptance (compare at cycle 3 and ``arvalid`` 2 cycles later). A miss beside the hits in the lane without the turn is refused once, so it must take more than 5 and at most 17 cycles, and the next miss in its lane then issues after exactly 5. No lookup is refused between the reset and its first case, a miss in lane 0 beside hits in lane 1, so that case checks that lane 0 holds the turn after reset. It also checks that a lookup squashed behind an older miss of its port moves no turn.

The ``progress_lanes`` test has both lanes want the last MSHR. A slow fill holds one MSHR while port 0 misses in lane 0 and port 1 in lane 1, each between hits in its own lane, with the second miss 0 to 3 cycles after the first, for 5,000 cycles at each offset. The bound above does not cover this case. Note that the count leaves out the cycles in which the other lane's miss holds the last MSHR, so every miss is still held to 17.

A descriptor line asks the arbiter in the cycle after its acceptance and reaches its first compare within 13 cycles, so a fetch or lock gets 13 + 13 + 2. A pin of an absent line shows nothing at the AXI ports and ends with its completion. That comes 10 cycles after the allocating compare when nothing waits, plus the arbiter waits of two bank writes (8 each), the install (9) and the second lookup (10), which gives 26 + 10 + 35 = 71.

The descriptor engine keeps one line in flight, and a line that an MSHR fetches is looked up again after its install before the next line starts. The next line therefore cannot ask for an MSHR before that fill has its data, so its count starts at the fill's last R beat, and the bench counts nothing between the line's ``arvalid`` and that beat. In a quiet block (no port request open and no other fill, writeback, uncached access or walk) the next line's ``arvalid`` follows after 15 counted cycles. This figure was measured on the RTL (all 121 such lines in the ``bist``, ``descriptors``, ``resets`` and both ``workload`` runs took exactly 15, and the 2 quiet first lines exactly 5), because this section does not give the latency from a fill's last beat to its install. Traffic adds the arbiter waits of the two bank writes (8 each), the install (9), the second lookup of the fetched line and the first lookup of the next line (10 each) and one refusal (13), which gives 15 + 58 = 73. The first line counts from acceptance like a descriptor of one line, with 28, or 5 in a quiet block. Each line before the measured one that needs no AXI access, such as a line already present, costs one lookup, which adds 13 cycles, or 3 in a quiet block. The bench used to count a later line from the ``arvalid`` of the line before, which took in that line's fill, and it showed waits of up to 81 cycles in the ``bist`` run. These were cycles in which the line could not yet ask for an MSHR, not a slow grant.

The walk's limit counts 5 cycles for the register write to reach the core, 14 to the first compare, the 14 of the bound, 10 to ``awvalid`` and 16 for the arbiter waits of the two bank reads of the line, and then 14 for each earlier lookup. A set takes one lookup, and one more for each valid clean line that the walk invalidates there. The walk needs a test that knows where the dirty lines are, so only the ``progress`` and ``progress_both`` tests measure it. A walk that no test names cannot be measured from the ports. The number of lookups before a dirty line depends on the valid clean lines in the sets before it, and a clean line leaves no trace at the ports when it is evicted. The walk's writebacks also use the same AXI ID as evictions, so the ports cannot tell a walk that has stalled from one that is still invalidating clean lines.

A cycle is left out of the count when:

* no MSHR may be free. A fill counts as busy from its ``arvalid`` until 64 cycles after its last R beat, which leaves room for its bank writes and its install with their arbiter waits. It stays busy while a line writeback is open, because its victim may wait for the writeback buffer. Every line writeback counts as one more busy MSHR from its AW until 64 cycles after its B, since it may come from a clean MSHR of the walk or a pin. A running pin counts as one busy MSHR for the other requests.
* the request's line has a write open, or had its B in the last 16 cycles.
* a fill of the same set may still hold its MSHR, or stopped doing so in the last 64 cycles (the install reservation).
* an uncached access is open, or ended in the last 16 cycles, since both ports share the uncached buffer.
* an address waits for ``arready`` or ``awready``.
* for a port request, the cache is disabled, or was enabled in the last 64 cycles.

Installs and the PLRU
---------------------

An install leaves its way reserved for everyone except the request that missed (port 0, port 1 or the descriptor engine), until that request has looked the line up once, or for at most 64 cycles. Without this, two misses that share the last free way of a set can evict each other's line for ever. For example, set S has three locked ways and one free way W. Port 0 misses on A and installs it in W. Before port 0 replays, port 1 misses on B, takes W as its victim and evicts A. Port 0's replay then misses and evicts B, and neither port ever completes.

The PLRU update at allocation makes the reserved way the most recent of its set, and the owner's hit after the install touches it again. So when the install reservation ends, the just-installed way is the last that a miss in that set would pick. The lane model found a milder form of the same case. With the PLRU left alone at install, the other port's next miss picked the just-installed way, and the line was fetched twice.

ECC handling
------------

Any non-zero syndrome in the four ways of the looked-up set stops the request before its hit, masks or victim outcome is used. Masks, hold counts and re-encoded writes therefore only ever see clean entries. A lookup whose read missed a tag write to its set (one in stages 4 to 6) replays before anything acts on an error it read, so no scrub, kept copy or double-error invalidate is ever built from a stale read. The hazard exceptions (a port's hit on a way whose dirty bit is being set, and a read of the kept copy beside its own scrub) apply to clean reads only. Otherwise a scrub from the stale read would drop the dirty bit that the pending write sets, and the next miss in the set would evict the line as clean and lose its stores.

A single-bit error is corrected in place. The corrected entries are written back (a scrub), and the lane keeps the corrected set. Every lookup of that set reads the kept copy in place of the macro until the next tag write to the set other than an install, or until a scrub of another set replaces it. An install is any tag write that an MSHR makes as it finishes: the entry of a fill, the zeroed line of a pin, the rewritten entry of a line that was written back in place, and the invalid entry after a failed fill, which is written only when its victim was valid. An install into the kept set writes its entry into the kept copy as well, so the request whose miss brought the line does not meet the stuck bit a second time when it replays after the fill. The replay of the scrubbing request is one of those lookups, so a stuck tag bit cannot make it replay for ever. The stuck bit shows up again as a correction once the kept copy has gone. ``ECC_CORR_CNT`` counts one per request that corrects, however many ways were corrected, and ``ECC_LAST`` logs the lowest corrected way.

A double-bit error invalidates the way (the entry is written as zero), counts in ``ECC_UNCORR_CNT`` and logs set, way and the entry's dirty, lock and pin bits in ``ECC_LAST``. The request ends with ``rsp_error``, or a descriptor with status 4. Every way of the set with a double error is invalidated and the lowest is logged. Single errors in other ways of that set are left for the next lookup to correct. Note that a dirty or pinned line that loses its entry this way loses its data, which is why ``ECC_LAST`` records those bits.

For test, ``ECC_INJECT`` inverts one or two bits of the next tag write after encoding (see the spm_cache interface specification, section Registers).

Misses, fills and the uncached path
===================================

The block has FILLS miss status holding registers (MSHRs), each with a 512-bit fill buffer. FILLS may be 1 to 3, and trial synthesis with each value set it to 2, which comes nearest the planned 47,000 placed cells (record Cell count and the choice of FILLS). Each MSHR costs about 615 flops and 1,750 cells there.

A free way is one that is neither locked, pinned nor reserved by an MSHR, valid or not. On a miss with a free way and a free MSHR, the MSHR reserves the victim and sends a 2-beat read of the line. The victim is the first invalid free way, or else the PLRU choice among the free ways. The PLRU state is a 3-bit tree per set (384 flops), updated in cycle 3 on each hit and allocation to point away from the way used. To pick a victim, the tree is walked from the root, and at each node the pointed branch is taken unless it holds no free way. Held lines are not picked, so they are not rewritten.

A dirty victim is first read out of its two pairs into the 512-bit writeback buffer on the fill bus, and leaves as a 2-beat write. Fill data goes into the banks only after the victim data has been captured. The tag is then installed clean (valid, not dirty, not held) and the waiting request replays from cycle 1 and hits. A store sets dirty on that replay. Victim reads, fill writes and installs use slots that the ports leave free, with the 8-cycle bound of the lookup arbiter. The buffer takes one victim at a time. When both MSHRs claim it in the same cycle, it goes to the one that did not hold it last (after reset, MSHR 1), so a victim waits behind at most one writeback of the other MSHR.

The holding limit keeps one way of every set unheld, so a set lacks a free way only while MSHRs reserve it. A miss to such a set goes out uncached. A load becomes a 1-beat 32-byte read, and a store a 1-beat write with the request's strobes. With ``CTRL.cache_enable`` = 0 all misses take the uncached path, while hits are still served from the cache.

Uncached data travels through the bank channels like fill data, so no AXI data crosses the bank rows outside them. Each port has at most one uncached access at a time, and the two ports share one 288-bit buffer (256 data and 32 strobe bits) in the east strip. Store data enters a channel from the west on the port write bus and leaves east on the capture bus into the buffer, and only the strobes run to the buffer directly. Load data goes from the buffer west over the fill bus and the port read bus of a channel into the port's response register. Each pass takes a cycle in which one half's buses are free, which is known a cycle ahead from the lanes and the MSHR bank accesses. This adds a few cycles to an uncached access and about 300 flops to the block, and keeps about 830 nets of uncached data off the bank rows.

MSHR choice of the two lanes
----------------------------

Both lanes can want an MSHR in the same cycle, and each must know its MSHR early in cycle 3. The other lane's outcome comes too late in that cycle, so a lane only sees whether the other lane holds a lookup other than an install in its compare stage, whatever that lookup turns out to be. A one-bit register, ``mshr_turn``, names the lane that comes first.

=============== ====== ======= ==========================================================
register        bits   reset   meaning
=============== ====== ======= ==========================================================
``mshr_turn``   1      0       lane that comes first for the last free MSHR
=============== ====== ======= ==========================================================

The lane holding the turn is offered the first free MSHR whenever one is free. The other lane gets the same offer while the turn's lane has nothing at compare. When the turn's lane does hold a lookup there, the other lane is offered the last free MSHR if at least two are free, and with exactly one free it is refused and replays. The two offers therefore never name the same MSHR. A lookup that is refused in this way moves the turn to its own lane at the next edge. A refusal is the only event that moves the turn, and only the lane without the turn can be refused. A lookup squashed behind an older request of its port moves nothing.

A refusal hands the turn to the refused lane, and only a refusal in the other lane can take it back, which needs a lookup there that wants an MSHR as well. So a lookup that alone wants the last free MSHR, for example a fetch in half 1 beside a stream of hits in half 0, is refused at most once. At its replay it holds the turn and is offered the first free MSHR, which keeps the waits of section Waiting for the last MSHR. When both lanes have such a lookup, each refusal passes the turn, and the two can be refused in alternation for as long as exactly one MSHR is free. With two free, both lanes are served in the same cycle, so with FILLS = 2 this lasts no longer than the fill or writeback that holds the other MSHR. With FILLS = 1 it can last for as long as both lanes stay busy (reasoned, not run).

Before release 2.0 the turn stayed with lane 0. A lookup in half 1 that needed the last MSHR then replayed for as long as lane 0 held any lookup at compare, hits included, and an unbroken stream of hits in half 0 held it off without bound.

Bus errors
----------

Any AXI response other than OKAY (EXOKAY, SLVERR or DECERR) counts as an error, since the block never makes an exclusive access. An error in either beat of a fill installs nothing. The reserved way is left invalid (after any victim writeback has been sent), also when the victim was clean, the MSHR is freed and the waiting request gets ``rsp_error`` with no store performed. An uncached access that ends in error gets ``rsp_error`` too. A writeback whose B response is an error has lost its data, and ``WB_ERR_CNT`` counts it.

Ordering rules
--------------

These rules keep memory consistent with the cache even though the fabric may reorder responses across IDs.

* From the moment a write of a line is decided (victim capture or uncached store) until its B response, no other read or write of that line is issued.
* Two MSHRs never hold the same line or the same way of a set.
* Each AXI ID has at most one transaction outstanding. The IDs are listed in the spm_cache interface specification, section AXI use.

Descriptors and holding
=======================

The descriptor engine takes one descriptor at a time and walks its lines in order through the lookup arbiter, below the ports but with the 8-cycle bound. Each line is a lookup like a port request, with the same hazards and waits, and its tag update is a masked write of that way. A lock or pin is checked against the holding limit at compare, counting the ways of the set that are locked or pinned. A fourth held way stops the descriptor at that line with status 1, and earlier lines keep their new state.

Pinning an absent line allocates a free way with no AXI read, writes 64 zero bytes through the fill bus and installs the entry with pin = 1. Pinning a present, clean, unpinned line sets pin in one tag write. A dirty one is handed to an MSHR, which reserves its way, captures its data into the writeback buffer and then writes the entry with pin = 1 and dirty = 0. A store to the line meanwhile waits on the reserved way, so no store can set dirty again between the capture and the pin, and a store after the pin changes only the scratchpad copy. The pin completes without waiting for the writeback's B response. When the way chosen for an absent line holds a dirty victim, the victim leaves first and the pin completes behind it. Pinning an already pinned line changes nothing. A pinned line is therefore not written back at all.

Release clears lock and pin. A released pinned line is invalidated and its data discarded, since it is not a copy of memory. A fetch, lock or pin of an absent line whose writeback or uncached store still waits for its B response waits for that B, as a port access does. The protocol models needed this rule for a pin, which issues no AXI read, because memory under the new scratchpad line would otherwise depend on a B that can still fail. A lock or pin of an absent line in a set that already holds three ways ends with status 1 before anything is fetched. The op table, statuses and edge cases are in the spm_cache interface specification, section Descriptors.

Maintenance
-----------

Writing ``MAINT[0]`` = 1 starts a walk over all 128 sets that cleans and invalidates every valid unheld line. The walk visits the sets in ascending order from set 0. Dirty lines are written back before they are invalidated, through the same victim path and ordering rules as an eviction. Locked and pinned lines are left alone. A set with a double-bit error has its failing ways invalidated and logged, and the walk then goes on with the set's other ways. The walk runs beside port traffic, so a line that a port installs after the walk has passed its set stays valid. A waiting walk looks up its set again only when an MSHR that it waits for installs its line or ends its install reservation, so other events, such as a writeback's B response, cost the ports no lookup. ``MAINT[0]`` reads 1 until the last writeback of the walk has had its B response. The walk moves on from a dirty line only once the writeback buffer has captured it, and the buffer takes one line at a time, so when the walk passes its last set its last writeback is either done or still in the buffer. The walk therefore stays busy after the last set while the buffer waits for a B response. If the buffer holds a later eviction by then, ``MAINT[0]`` also waits for that B, which is at most one write longer. A write while busy, or while BIST holds traffic, is ignored.

Registers, TAP and BIST
=======================

The register file sits in the core domain behind a bridge whose cfg half runs on ``cfg_clk``. The cfg half registers address, direction and write data when it takes a request and holds them while a request level crosses to the core through a two-flop synchronizer. The core half makes the access, keeps the read data in a register and returns an acknowledge level through another two-flop synchronizer. Because levels rather than toggles cross, each half can drive its level low in reset and the pair returns to idle by itself after either reset alone. The register map and handshake are in the spm_cache interface specification, sections Register port and Registers.

The TAP follows IEEE 1149.1 with a 4-bit IR. The block has no pads, so there is no boundary register and EXTEST and SAMPLE/PRELOAD select BYPASS. The TAP state, the IR and ``MBIST_CTRL`` are non-scan flops reset asynchronously by ``trst_n``, because the standard requires that reset to work with TCK stopped. As the standard asks, the IR takes its new value on the falling edge of TCK in Update-IR (and returns to IDCODE on the falling edge in Test-Logic-Reset), and ``MBIST_CTRL`` on the falling edge in Update-DR. Their five flops are clocked by an inverted TCK.

Memory BIST
-----------

One controller in the core domain runs March C- on all 12 macros in parallel at the full core clock. The elements are {up w0; up r0 w1; up r1 w0; down r0 w1; down r1 w0; up r0}, run once with a solid background and once with the alternating 0101 background. Banks are tested over 256 words and tag macros over 64 words, through their write and read ports. Each macro wrapper holds the collar mux and a comparator that checks read data one cycle after the read and sets a sticky fail flag on any mismatch.

``MBIST_CTRL.start`` crosses to the core clock through a two-flop synchronizer. The core takes a start only after it has seen start low since its own reset, so a start left set through ``rst_n`` does not rerun BIST. For this to hold, the start synchronizer is not cleared by ``rst_n`` and follows ``MBIST_CTRL`` through a core reset. When it was cleared, the controller saw start low for two cycles after ``rst_n`` and took the still-set start as a new one. Only ``trst_n`` or Test-Logic-Reset brings start low. On a start, the ports and the descriptor port go not ready, and the march begins once the block has drained (queues, lanes, MSHRs, writeback, uncached path, AXI, descriptor engine and maintenance all idle). At the end, done is set and the initialization sweep rewrites all tag words as zero. The cache is empty after BIST, and dirty and held lines are lost. Done and the fail flags hold until start is seen low. Done then clears, and the status reads 0 until the next start's done. If start falls while the march runs (for example through ``trst_n``), BIST is abandoned and the sweep runs.

The procedure through the TAP is:

1. Pulse ``trst_n`` low (or clock five TCK cycles with TMS high) and go to Run-Test/Idle. IDCODE is selected and reads 32'h3535_0001 in release 2.2 (32'h2535_0001 in 2.1 and 32'h1535_0001 in releases 1.0 to 2.0; the interface specification, section IDCODE by release, lists every release).
2. Shift 4'b1000 (``MBIST_CTRL``) into the IR.
3. Shift a 1 into the 1-bit data register. Start rises on the falling edge of TCK in Update-DR.
4. Wait in Run-Test/Idle for the march, about 5,200 core cycles (160 TCK cycles).
5. Shift 4'b1001 (``MBIST_STATUS``) into the IR, then capture and shift out the 13-bit register. Bit 0 is done and bit k+1 is the fail flag of macro k. If done is still 0, repeat the data register scan.
6. Shift IR 4'b1000 and a 0 into ``MBIST_CTRL`` to drop start.

Macro k = 0 to 7 are the banks (k = {H,P,W}) and k = 8 to 11 the tag macros (8 + {H,M}). The spm_cache BIST procedure gives the tester these steps bit by bit, with the expected TDO, and the testbench's ``bist``, ``bist_bank`` and ``bist_tag`` runs follow it exactly. The last two hold one bit of one bank or one tag macro stuck in the macro model and expect exactly that macro's flag to fail.

Cycle estimate
--------------

March C- makes 10 accesses per word. The banks set the length at 10 x 256 = 2,560 cycles per background, or 5,120 for two, and the tag macros finish well inside that. With turnaround between elements, the march takes about 5,200 core cycles. The TAP scans take about 70 TCK cycles (6 to reach Run-Test/Idle, 10 per IR scan, 6 for the start and stop scans, 18 for the status scan). One TCK cycle of 40 ns is 34 core cycles, so the scans cost about 2,400 core cycles. The whole procedure is about 7,600 core cycles against the limit of 50,000. The sweep that follows adds about 70 core cycles before the ports are ready again. The ``bist`` run of the testbench waits a fixed 160 TCK cycles and measures 6,412 core cycles from the start to the status read back, on the RTL. The whole procedure takes 263 TCK cycles, about 8,950 core cycles.

Clocks and resets
=================

======== ====================== =================================================
clock    period                 domain
======== ====================== =================================================
clk      1.176 ns (850 MHz)     everything except the two below
cfg_clk  5 ns (200 MHz)         cfg half of the register bridge
tck      40 ns (25 MHz)         TAP controller and its data registers
======== ====================== =================================================

The three clocks are asynchronous. Each crossing is a two-flop synchronizer or data held stable under a synchronized qualifier, and each is bounded with ``set_max_delay -ignore_clock_latency`` of one destination period and ``set_false_path -hold``. There are no clock groups, because they would remove the bound that keeps held data ahead of its qualifier. Uncertainty is 35 ps for setup and 8 ps for hold on every clock.

Each clock has its own active-low reset (``rst_n``, ``cfg_rst_n``, ``trst_n``), asserted asynchronously and released through a two-flop synchronizer in its domain. All other registers reset synchronously from its domain's synchronized reset, since ASAP7 scan flops have no asynchronous reset, and only control state is reset. The ready and valid outputs are forced low as soon as its domain's reset is asserted, so no port takes or offers a transfer at the edge where reset starts.

After ``rst_n`` releases, the initialization sweep writes zeros to the 64 words of all four tag macros at once, which takes about 70 cycles. ``STATUS[0]`` is then set and the ports become ready. What a reset of each domain alone does at the ports is in the spm_cache interface specification, section Resets.

Modes
=====

========= =========== ================ ====================================================
mode      test_mode   scan_en          clocks
========= =========== ================ ====================================================
func      0           0                functional periods
bist      0           0                functional periods, collar select held at BIST
shift     1           free (5 ns)      clk, cfg_clk and tck all at 10 ns in one phase, timed together
capture   1           0                functional periods (at-speed capture)
========= =========== ================ ====================================================

Sign-off times the modes in the order func, bist, shift, capture. Scan ports are timed in shift only.

Test
====

Every flop is a mux-scan flop except the six reset synchronizer flops, the TAP flops that ``trst_n`` resets and the TDO flop. TDO is a plain flop on the falling edge of TCK in no chain, because its SE pin would have half a shift cycle against the 5 ns budget of ``scan_en`` (sign-off's shift setup check missed by 705 ps at SS there, run ``first_route_macro_spacing``). The five update flops of the TAP (the IR and ``MBIST_CTRL``) are falling-edge flops too, built from the asynchronous-reset flop and a clock inverter. They stay out of the chains for the same two reasons. In every mode the paths between them and the rising-edge TCK flops are timed over half a TCK cycle (5 ns in shift, 20 ns otherwise), which leaves hold several nanoseconds of margin at every corner, so they need no hold buffers and the shift paths of the TCK chain flops are unchanged. The chains are stitched by placement after global placement, so in the RTL ``scan_in`` is unread and ``scan_out`` is driven low. The RTL, LEF and netlist all carry the same ports.

The stitch takes each clock's flops in vertical strips of equal count, walks them up and down in turn from west to east, and puts the clocks one after another (tck, then cfg_clk, then clk) before cutting the result into 16 chains. The small clocks come first so that every chain ends on a clk flop, which is what the ``scan_out`` budget counts from. A chain crosses a clock only where one clock's flops end, and each crossing gets a lockup latch (DLLx1, clocked by the launching clock and transparent while it is low). A synchronizer's first stage is always followed by its own second stage, so no chain ends on it. ASAP7 scan flops have only a QN output, so the chains invert, and the chain map written by the build records the polarity with the order, flop, cell, clock and lockups.

After the clock tree, each chain is reordered between its ends and lockups so that flops on one leaf of the tree follow each other. Stitched by placement alone, neighbouring flops on different leaves added about 5,300 hold buffers on shift paths, and the reorder took the shift ends within 10 ps of a hold miss at the fast corner from 4,601 to 758 (record Hold repair after the clock tree).

=================================  ===========================  ==============================
item                               measured                     run
=================================  ===========================  ==============================
scan flops                         9,214                        ``release_1_0``
chains                             16, of 575 and 576 flops     ``release_1_0``
lockup latches                     2, both in chain 0           ``release_1_0``
shift simulation, every chain      pass, 1,216 cycles           ``release_1_0``
=================================  ===========================  ==============================

These come from our chain and shift checks on the final netlist. The capture patterns and their coverage follow.

Test patterns
-------------

The production test of the logic is a chain test and two sets of capture patterns, made by our own pattern generator (``atpg/``) from the final netlist and proven on it by gate-level simulation. The macros are left out of the fault list, because BIST tests them.

The tester drives only the three clocks, the three resets, ``test_mode``, ``scan_en`` and ``scan_in``, and compares only ``scan_out``. ``test_mode`` is 1 in every pattern. Every functional input (``ls0_``, ``ls1_``, ``axi_``, ``dsc_``, ``cfg_`` apart from ``cfg_clk`` and ``cfg_rst_n``, ``tms``, ``tdi``) is X in every pattern, since the integration notes ask the top to hold none of them in test mode, and no functional output is observed. The generator, the simulation and every coverage figure use this same rule.

=============== ============================= ====================================================
set             fault model                   capture
=============== ============================= ====================================================
chain           scan path, stuck-at           none: a 0011 flush through every chain
stuck-at        stuck-at 0 and 1              one pulse of one clock (clk, cfg_clk or tck)
transition      slow-to-rise, slow-to-fall    launch on capture: two clk pulses 1.176 ns apart
=============== ============================= ====================================================

The chain test comes first in each set. A stuck-at pattern pulses one clock only, because the three clocks are asynchronous and a capture across them is not timed. It may set each reset port, and holds it through its load, capture and unload. A transition pattern holds every input constant, the reset ports inactive among them, from the fall of ``scan_en`` through launch and capture, and pulses ``clk`` alone, twice, one functional period apart. The first pulse launches from the loaded state and the second captures. In that scheme neither the cross-clock bounds nor the reset ports launch anything. No ``clk`` to ``clk`` path carries an exception in capture mode, so no observe point is masked for timing. Our check of the capture constraints counts such endpoints, and the count must be 0.

In capture, the next state of a scan flop whose clock is pulsed is ``E ? (SE ? SI : D) : S``, where ``S`` is its state and ``E`` is the AND of ``ENA | SE`` over the clock gates on its clock path. ``scan_en`` is 0 in capture and 1 in shift. The observe points are the scan flops of the pulsed clock, read out by the next load. The following are held or taken as X:

- the SRAM outputs are X in capture;
- the TAP flops that ``trst_n`` resets and the MBIST collar select are X unless ``trst_n`` is held low in the pattern, which sets them to their reset values;
- the reset synchronizers are bypassed in test mode, so each synchronized reset follows its port;
- the clock gates are opened by ``scan_en`` in shift, and in capture their functional enable acts;
- the lockup latches, the spare flops and the TDO flop are X.

Fault classes
-------------

Faults sit on every pin of every standard cell of the final netlist, at stuck-at 0 and 1, and at slow-to-rise and slow-to-fall for the transition set. Each fault ends in exactly one class:

====== ======================== ===================================================================
class  name                     rule
====== ======================== ===================================================================
DC     detected by chain test   a fault on the scan path (an SI pin, an SE pin at its shift value, a lockup latch, a chain flop's QN stem, a buffer or inverter on the chain path only, the clock and ``scan_en`` networks) that fault simulation in shift shows the chain test to detect
DT     detected                 a pattern gives binary and different good and faulty values at an observe point
PT     possibly detected        the faulty value is X where the good one is binary, and no pattern detects it
UT     untestable               tied to a constant, blocked by a test-mode constant (``test_mode`` = 1, ``scan_en`` = 0 in capture), unused (no path to any observe point, macro input or port), or redundant, each proven by the generator
UTG    untestable by generator  no pattern can detect it because an X source, a macro or an unobserved port stands in the way, while it would be detectable with the X sources free and the macro inputs and outputs observed
ND     not detected             none of the above, for example a proof that hit its limit
====== ======================== ===================================================================

A fault is UTG when its only observe points are macro inputs or unobserved outputs, or when controlling it needs a macro output, a non-scan flop or an X port. A transition fault that only a ``cfg_clk`` or ``tck`` launch or capture could test is UTG too, since the scheme pulses ``clk`` only. A transition fault whose only effect is on the shift path is blocked by ``scan_en`` = 0 in capture, and the chain test, at shift speed, detects no delay fault. A stuck ``SE`` pin at 1 is not seen by a flush and is left to the capture sets.

Test coverage is (DC + DT) / (all faults - UT), and fault coverage is (DC + DT) / all faults, with no credit for PT. Both count the uncollapsed list. The generator works on a collapsed list, and each equivalence class takes the class of its representative. Two faults are merged when they are the same fault seen from both ends of a net with exactly one load pin, or when an input value that controls a cell forces its output, such as an AND input at 0 and the output at 0, or a NAND input at 0 and the output at 1. Transition faults are merged only through buffers, inverters and single-load nets.

Before any generation, the fault list gives the number of faults that are UTG because of the macros: faults whose fanout reaches a macro input but no scan observe point, and faults on nets whose every controllable source is a macro output. This is how far the structure alone caps the coverage.

The goals are at least 98% stuck-at test coverage and at least 90% transition test coverage. These are the usual levels at which a block's test escapes stay small next to those of the memories, and the transition goal is lower because an at-speed capture through asynchronous clocks and black-box macros cannot launch everything.

Coverage by unit groups the cells as follows. A register belongs to its unit by name, a macro to the bank channels or the tag pipeline, and a port to its interface. A combinational cell takes the unit most common among the registers, macros and ports it drives first, or, if it drives none, among those that drive it. The clock and ``scan_en`` trees and the scan buffers form the clock and scan network, and the spare cells a group of their own.

Design rule checks
------------------

Before generation, four rules run on the final netlist, and each stops the build when it breaks:

- every scan flop's clock pin is reached from its clock port in test mode, through buffers, inverters and clock gates whose test enable is ``scan_en``, reached through buffers or an even number of inverters (the ``scan_en`` tree is built from inverter pairs);
- every asynchronous set and reset is, with ``test_mode`` = 1, either held inactive or driven from a reset port;
- no combinational loop exists;
- the chains traced through the netlist's connections from ``scan_in`` to ``scan_out`` match the chain map, which is written from the layout database, in order and polarity.

Generation and proof
--------------------

Generation starts with random patterns and then targets each fault that is left with a SAT solver on its cone, merging the test cubes that agree into one pattern, filling the rest at random and dropping every fault that a pattern detects. Last, patterns that detect nothing new in reverse order are dropped. The run is deterministic from its seed at a pinned thread count.

Every pattern of the chain test and of both sets is applied to the routed netlist in the four-state gate-level simulator through the ports only, and every unmasked bit of ``scan_out`` is compared. A bit that the simulation sees as X where the file expects a value fails the run. A sample of at least 200 detected stuck-at faults spread over the units, and of at least 100 detected transition faults, is injected one at a time, and each must fail a pattern. A transition fault is injected as its net arriving one cycle late between launch and capture. Fifty faults classed UT or UTG are injected as well, and the record says what each did.

Measured coverage
-----------------

The patterns of the final netlist of release 2.2 give the figures below (run ``release_2_2``). Both goals are missed. The structure caps them before any pattern is made: 58,546 stuck-at faults are untestable by the generator because of the macros alone.

=============================== ================== ==================
item                            stuck-at           transition
=============================== ================== ==================
faults, uncollapsed             422,050            422,050
faults, collapsed               310,955            327,688
DC, detected by chain test      74,763             0
DT, detected                    186,201            129,551
PT, possibly detected           10,626             3,758
UT, untestable                  29,300             104,370
UTG, untestable by generator    120,771            128,846
ND, not detected                389                55,525
test coverage                   66.45%             40.78%
fault coverage                  61.83%             30.70%
patterns, chain test included   1,868              1,752
test time                       10.77 ms           10.10 ms
=============================== ================== ==================

Most of the loss sits around the SRAMs and at the ports. The SRAM inputs are never observed and their outputs are X, the functional inputs are X and the functional outputs are not observed, so the logic that only feeds or only reads them cannot be tested through the chains. The run record Test patterns of release 2.1 gives the ten largest causes, the coverage of each unit and a trial of the change that would meet the goals, which is left for the next base-layer release. The same causes lead in release 2.2, with the sizes given in the run record Release 2.2.

In test mode the reset synchronizers pass their raw reset port through, so the tester controls reset directly. Clock gates take ``scan_en`` as their test enable, and ``scan_en`` reaches its flops through a buffer tree within its 5 ns budget.

Floorplan
=========

The outline has a width to height ratio of 1.25 and is sized for 52% utilization by the synthesized netlist with scan flops, taps and macros. It was fixed at RTL freeze (commit 53e4ce9, record RTL freeze).

The two bank rows need a core at least 169 um tall (2 x 84 um, the 1 um between them and row rounding), and 52% of the frozen netlist's content asks for 169.0 um, so the rows and the target give the same height. Starting utilization is measured as sign-off counts it, on the floorplan database after the scan swap and the taps: standard cells, taps and macros over the core area. It is 52.0% (52.01%) with the fanout limit of the Design rules section in place, and was 51.86% before it. Abutting the two bank rows would have given 52.0% without the limit, but in three attempts the abutted layout stopped in global route once and missed setup twice, so the frozen outline stays (record Starting utilization and abutted bank rows).

=============================== ================================= ===================
quantity                        value                             run
=============================== ================================= ===================
die                             216.702 x 173.340 um (1.2502:1)   ``first_placement``
core                            212.382 x 169.020 um              ``first_placement``
starting utilization            52.0% (52.01%)                    ``starting_utilization``
placed cell area after routing  20,017 um² (56% of the core)      ``release_1_0``
=============================== ================================= ===================

The first placement figures are in the record First placement and global route, and the routed one in First routed layout. All coordinates below are in um from the die origin.

Keep-out
--------

The thermal and process monitor needs a 24 x 24 um keep-out, centered at about 40% of the width and half the height. It spans x = 74.628 to 98.628 and y = 74.520 to 98.520, and is a placement blockage and an M1 to M5 routing blockage. No cell row comes within 0.6 um of it, because the M5 straps stop short of the keep-out and such rows would be fed only from their far ends. The core is shorter than 2 x 84 + 24 = 192 um, so no bank fits above or below the keep-out, and both bank rows sit east of it.

Bank rows and channels
----------------------

A bank is 16.72 x 84 um with all its pins on one long edge on M4, so banks stay in R0 or MY, whose pin edges the router reaches along M4. Half 0 sits flush with the south core edge (y = 2.160) and half 1 at the north edge (y = 87.168, on the M4 track grid). Each row runs west to east as follows.

============================ ============ ==========
item                         orientation  x (um)
============================ ============ ==========
pair 0, w = 0                MY           103.440
lo channel, 12.03 um         none         120.160
pair 1, w = 0                R0           132.192
pair 0, w = 1                MY           149.136
hi channel, 12.03 um         none         165.856
pair 1, w = 1                R0           177.888
east strip, 19.9 um          none         194.608
============================ ============ ==========

The lo channel serves bits 127:0 of both pairs of its half and the hi channel bits 255:128. Port data enters the channels from the west and fill and uncached data from the east, so each channel takes one 128-bit write and read bus from each side. The channels hold their banks' collars, write data muxes, BIST comparators and hold buffers. Banks that stand back to back are 0.192 um apart, because the router left M4 spacing faults between their wide obstructions when they touched.

Channel rows are shorter than 14 um, which the stock tap placement skips, so our own script places a tap cell in each channel row. Nothing is placed between the two bank rows.

Routing over the banks
----------------------

The banks block M1 to M4, and only M6 runs east-west over them. A bank has 1,313 M6 tracks, of which 1,121 are clear of the power straps. The spm_cache architecture plan counted about 540 signals over any bank: four 128-bit channel buses and about 28 address and control lines.

================================ ====================== ============== ====================
netlist                          nets over the two      other banks    run
                                 westmost banks
================================ ====================== ============== ====================
uncached data across the rows    920 and 910            378 to 529     ``first_placement``
uncached data in the channels    740 to 907             not recorded   ``first_route``
================================ ====================== ============== ====================

Uncached data crossing the rows made most of the excess on the first netlist, and global route overflowed on M6 over the two westmost banks only. With that data in the channels, the rest of the excess comes from synthesis merging the channel's bus selects into the pair muxes, so that some bits cross as two or three nets. Over a bank, M6 and M7 carry only straight runs and reach no pins, so the router keeps 10% of their tracks in reserve instead of 25%. Global route then left 22 tracks over the reduced capacity, scattered over M2 to M6 with physical tracks free, and detailed routing closed with no violation (record First routed layout).

Rest of the floorplan
---------------------

The four tag macros form a column at x = 64.080, about 2.2 um west of the keep-out, in R0 with their pins facing west toward the lookup lanes. Half 0 sits below the keep-out's center line and half 1 above it, 0.192 um apart. The port queues and response registers lie along the west edge (port 0 on the north half), with the lanes between them and the tag column. The port bus muxes and store merge sit beside the keep-out, the PLRU table, descriptor engine and registers toward the north edge, and the TAP toward the south. The AXI channel registers, MSHRs, fill buffers, writeback buffer and uncached buffer take the east strip. Port buses reach the south row below the keep-out and the north row above it, and cross the keep-out only on M6 and M7. North and south pins stay west of the bank rows. The pin regions are listed in the spm_cache integration notes. Release 2.0 replaces release 1.2 at the chip top, so right after the floorplan every signal pin is put back on the layer, place and size that the release 1.2 layout gives it. Spread by the 2.0 netlist alone, 1,965 pins would have moved within their regions.

ECO readiness
=============

From release 2.0 the layout carries spare cells, so that a small logic fix after tape-out can be made in the metal and via layers alone. The spares stand in groups spread evenly over the core, and a metal-only ECO rewires the cells of the groups nearest the logic it changes. Every group holds the same cells, all LVT like most of the logic, in x1 to x4 sizes, which suit the short nets and moderate loads of a local fix.

======= ===================== ======= ==================================================
kind    cell                  count   use
======= ===================== ======= ==================================================
nand2   NAND2x1_ASAP7_75t_L   2       also an inverter with one input tied high
nor2    NOR2x1_ASAP7_75t_L    2       also an inverter with one input tied low
and2    AND2x2_ASAP7_75t_L    1
or2     OR2x2_ASAP7_75t_L     1
xor2    XOR2x1_ASAP7_75t_L    1       an XNOR with a spare inverter behind it
aoi21   AOI21x1_ASAP7_75t_L   1
oai21   OAI21x1_ASAP7_75t_L   1
ao22    AO22x1_ASAP7_75t_L    1       the 2:1 mux, with an inv1 of the group on the select
inv1    INVx1_ASAP7_75t_L     2
inv2    INVx2_ASAP7_75t_L     1
inv4    INVx4_ASAP7_75t_L     1       drives a long new net or a port register's load
buf2    BUFx2_ASAP7_75t_L     1
buf4    BUFx4_ASAP7_75t_L     1
dff     DFFHQNx1_ASAP7_75t_L  2       a new status or control bit
tielo   TIELOx1_ASAP7_75t_L   1       drives the tied inputs of the group
tiehi   TIEHIx1_ASAP7_75t_L   1       output open, a constant one for an ECO
======= ===================== ======= ==================================================

The kit has no mux cell, so the AO22 stands in for one. A group is 20 cells side by side in one row, 7.94 um long and 2.14 um² in area. The list is kept in ``flow/spare_group.txt``, which the flow, the ECO patch builder and our spare check all read.

Ties, clock and scan
--------------------

Every data input of a group is tied low by the group's TIELOx1 on the net ``spare_gNN_low``, and every output is left open. An unused gate then holds its output steady and draws only leakage. The tie-high cell has its output open too, and an ECO that needs a constant one connects it.

The spare flops are the exception. Their D pin is tied low like the rest, but their CLK pin is joined to ``clk`` before the clock tree is built, so the tree builder balances them as leaves of the register tree (130 of the 9,233 registers on ``clk``). An ECO that takes a spare flop for a new ``clk`` register therefore rewires only D and QN, and no clock net changes. The patch builder adds no registers, so a change that needs one stops it, and that part of the patch is written by hand and proven with the rest. A register on ``cfg_clk`` or ``tck``, or behind a clock gate, needs the spare's CLK moved onto a leaf of that clock, which the ECO layout step allows for the CLK pin of a spare flop and for nothing else on a clock net. An unused spare flop loads its tied D on every edge, so QN stays high and nothing toggles behind it.

The spares are plain flops. They are added after global placement, once the scan swap is long done and the chains are stitched, so they are in no chain and our chain check, which counts scan flops only, leaves them out. In shift mode they are clocked like every other ``clk`` register and keep loading their tied-low D. A spare flop that an ECO puts to use is therefore not scan-tested, and the ECO's record must say so.

Names and placement
-------------------

An ECO finds the cells by name. Each is ``spare_g<NN>_<kind>_<index>``, for example ``spare_g07_nand2_1`` for the second NAND2 of group 7, with the kinds of the table. The groups are numbered from 01, first along the grid rows from the south-west corner and then those added to fill gaps.

The groups are placed right after global placement, in the hook that stitches the scan chains and buffers the ports. The hook lays a grid over the core and puts a group at the free place in a row nearest each grid point, clear of the taps and of the macros. Rows are already cut around the keep-out and around each macro with its 1 um halo, so a group never lands there. A grid point on a macro or the keep-out thus moves to the nearest row beside it, and two points that land within half a pitch of each other give one group. The hook then looks for the row point farthest from a group and adds a group there, until every row point lies within 19 um of every cell of some group. Our spare check allows 20 um on the final layout.

A grid of pitch p\ :sub:`x` by p\ :sub:`y` leaves a row point at most sqrt((p\ :sub:`x`/2 + w/2)² + (p\ :sub:`y`/2)²) from the farthest cell of a group w long. With w = 7.94 um, a pitch of about 24 um gives 9 columns by 8 rows over the core, a pitch of 23.6 by 21.1 um and at most 19.0 um. A pitch of 28 um would do for points, but a group is a row of cells, not a point. On the release 2.0 netlist, 8 of the 72 grid points fall on macros or the keep-out and merge with a neighbour in a channel or on the east strip, and one group is added where the grid left a gap.

Every spare is placed FIRM, which the DEF writes as FIXED, so detailed placement, the clock tree and repair move nothing of it, and fill is inserted around it. The gates, the tie cells and the tie nets are also marked dont_touch, so that repair neither sizes nor buffers them. The flops are only fixed, because the tree builder stops on a dont_touch sink. Repair warns that each tie net holds more pins than it likes (32 inputs over 8 um), and leaves it as it is because of the marks. The nets stay within the fanout limit of 64.

=================================== ================================ ===================
item                                measured                         record
=================================== ================================ ===================
groups                              65 (64 on the grid, 1 added)     Release 2.0
spare cells                         1,300                            Release 2.0
spare area                          139.3 um², 1.78% of cell area    Release 2.0
farthest row point from a group     18.83 um (south-east corner)     Release 2.0
standard cells, taps and fill aside 53,198, of them 51,898 not spare Release 2.0
=================================== ================================ ===================

Checks
------

Our spare check (``make spare-check``) reads the final DEF, the LEF views and the keep-out of the floorplan script. It samples every standard-cell row at 1 um steps outside the keep-out and the macro halos, and measures the distance from each point to the farthest cell of the nearest group that holds every kind. It fails above 20 um, on a group that lacks a kind or holds a wrong cell, on a spare that is not FIXED, on a spare flop without a clock, and on any line it cannot read. It also gives the spares' share of the cell area and counts the spares in use. The share is taken over the logic cells, buffers and ties included, without taps, fill and macros.

After an ECO the spares must still serve the next one. A group then counts as whole only while it keeps an unused cell of every kind (a used tie-high or a used gate of a kind the group holds once takes it out), and the check runs with these limits:

=========================================================  =========
after an ECO                                               limit
=========================================================  =========
row point to the farthest cell of the nearest whole group  36 um
row point to the nearest unused cell of each kind          36 um
groups that stay whole                                     60 of 65
=========================================================  =========

The 36 um is what the 2.0 layout keeps when any one group is taken out entirely: the worst row point is then 35.2 um from a whole group (group 64 taken), against 18.83 um with all groups. So a later fix next to a group that an earlier ECO used up takes the cells of the next group, and the longer wires to it are judged by the ECO's own timing sign-off like every other path. The 60 of 65 lets an ECO take cells from up to five groups, a little more than the four of the trial on the 2.0 layout. The check prints, for each kind, the cells used and left and the largest distance from a row point to an unused one.

The spares need no entry in the sign-off configuration. Its structure check passes with them, with only the entries that the design had before, and its comparisons of the final netlist with the synthesized netlist and with the RTL pass too, since nothing that an unused spare drives reaches a register or an output. Our own equivalence check proves the final netlist with all 1,300 spares in it. A spare that an ECO has wired in is proven with the rest of the logic.

Metal-only ECOs
---------------

A metal-only ECO starts from the routed release database and a netlist synthesized from the changed RTL. The ECO patch builder first finds the logic that the routed netlist does not compute yet, as for a functional ECO, and then builds every new gate from unused spares. A gate whose function one spare gives, with inputs tied low or high where needed or with a spare inverter behind it, goes onto the nearest such spare to the cells on its nets. A wider gate is first split into smaller functions (an AND, OR or XOR of two functions of disjoint inputs, else a mux on one input). For example, an OA331 of the trial netlist became three gates on two OAI21 and an AOI21, each with a spare inverter behind it. Start cells that lose their loads stay where they are.

The builder stops with an error when no spare kind builds a gate, when no unused spare of a suitable kind is left, or when the patch would still add, remove, resize or place a cell or rewire a spare that is already in use. Synthesis of the changed RTL also reshapes some logic that did not change, which then reads other inputs with the same values. The builder would take such endpoints as changed, so for a metal-only ECO it is told to go by values alone and the proof decides. The patched netlist must be proven equal to the new RTL before the layout step starts.

The layout step works on a copy of the routed database, as a flow variant of its own. It moves the spare pins from their tie nets onto the new nets, routes again only the nets that the patch touches, and leaves the fill where it is. It runs no repair, because a buffer or a resize would change the base layers, and it reports antenna violations instead of inserting diodes. The step stops if the patch adds or removes a cell, if any cell (fill included) has changed its master, place or orientation, if a port changed, or if a clock net changed other than by the CLK pin of a spare flop. Sign-off's frozen check with the base layers kept then confirms the metal-only change, and the final netlist of the step is proven equal to the new RTL. Timing is not repaired by the step, so the ECO's sign-off has to show that the paths through the spares meet setup and hold.

Power grid
==========

The grid is fed from the chip's bump array on M9. VDD and VSS share one array on a 50 um pitch, centered on the die, and alternate in x and y like a checkerboard. Five columns and four rows fit on the die, which gives 10 bumps a rail. Each bump feeds the grid at one point, on the M9 strap of its own net nearest to the bump's center. A column of the array holds bumps of both rails, so no strap can lie under every bump of a column, and the points move in x only. The VDD points lie 2.101 um west and the VSS points 4.149 um east of their bumps. The bump pad size is not given, so one point a bump is the conservative reading. The near edge of the VSS strap lies 2.149 um from the bump's center, so a pad of at least 4.3 um across reaches a strap of its own net. The coordinates are listed in the integration notes, section Power. Rails and M5 straps stop at the keep-out, and M5 straps cross the macros to reach their M4 power pins. Signals use M1 to M7 only.

========= ============ ============ ==========================================
layer     width (um)   pitch (um)   note
========= ============ ============ ==========================================
M1, M2    rails                     the kit's pattern
M5        0.12         5.4          1.08 over the tag macros
M6        0.288        5.4          the kit's pattern
M7        0.544        10.8         2.7 over the tag macros
M8        2.0          6.25
M9        4.0          12.5         bumps
========= ============ ============ ==========================================

The grid over the tag column was sized for the kit's Liberty view of a tag macro, which takes 1.345 pJ on each edge of each of its two clocks, or 4.6 mW at 850 MHz. That is almost six times the 0.8 mW that the drop analysis counts for a tag macro, so the straps over the tag column, four to five times as dense as elsewhere, carry the tags with room to spare.

The static drop limit is 3% at 1.25 times peak power. Static drop is linear in current, so this is 3% / 1.25 = 2.4% at peak power, and the sign-off limit is 2.4% on whichever of the two peak workloads draws more: at-speed BIST, or both ports storing to alternating banks while fills run. Each bank counts 3.0 mW and each tag macro 0.8 mW on top of its Liberty power. The block is the only level and is fed straight from its bumps, so the whole budget is its own. The top places the four copies at different offsets to its bump array, so we repeat the analysis with the whole array moved by half a pitch (25 um in x and y). Every bump keeps its net, and four columns and three rows of the moved array fall on the die, 6 bumps a rail. The move is two M9 pair pitches, so each moved bump is fed as far from its center as before.

The grid was first sized on estimates (record Power grid drop estimate): typical corner, cells toggling at a flat 15% in place of the workload, and 87 mW in all with the SRAMs on their typical-only models. The sign-off drop analysis has since run on the routed layout with the activity of the peak workload, which is the stores with fills (74.0 mW against 71.7 mW for BIST in our own comparison on the final netlist). The figures below are those of the final layout of release 2.2 with the shared array.

============================= ======= ======= ===============================
case, at peak power           VDD     VSS     run
============================= ======= ======= ===============================
sign-off, shared array        1.34%   1.22%   ``release_2_2`` (74.6 mW)
own check, array moved 25 um  1.63%   1.84%   ``release_2_2``
============================= ======= ======= ===============================

At 1.25 times peak power the sign-off figures for the shared array become 1.68% and 1.53% against the limit of 3%.

Clocking and timing budgets
===========================

The clk tree starts at the west edge. The SRAM clock pins join the register tree, since the tree builder's own macro tree clocked them 292 to 305 ps late, after the registers that drive them. Each SRAM clock pin leads the registers near it by a planned offset at each corner, so that the macros' 50 ps input hold is met without hold buffers (section SRAM clock pins below). The lead comes out of cycles 1 and 4, which have setup to spare.

Every register of a tree must arrive within 30 ps of the tree's mean at SS and at FF. The figure comes from the port budgets. They count from the mean arrival at the block's registers, and sign-off holds the port registers to 30 ps of that mean, which is 2.6% of the clk period and under the 35 ps of setup uncertainty that the top keeps for its own skew and jitter. We hold every register to the same window and not only the port registers, because the integration notes give the top one insertion delay per clock, and because any register may end a port path after an ECO. Within the window two registers of one tree differ by at most 60 ps, and hold repair pads the paths between them.

The clock gates of the 256-bit registers (port queue entries, response registers, fill, writeback, uncached and merge buffers) each drive 256 to 317 registers spread over both bank channels and the east strip, or over the whole west side. Global placement puts such a gate at the centre of its registers, and its branch then reached the far ones 40 to 50 ps after the rest of the tree. Before the tree is built, each such gate is split into copies with the same inputs, one for each group of registers that fits in 40 x 40 um, placed at the group's centre. The tree's sink clusters are held to 20 um across, so that no leaf wire runs along a channel or across a bank.

At SS a stage has the 1,176 ps period less 35 ps of uncertainty, and the 5% derate then leaves about 1,141 / 1.05 = 1,087 ps for clock-to-output, logic, wire and setup.

.. list-table::
   :header-rows: 1
   :widths: 60 20 20

   * - stage
     - planned
     - margin
   * - cycle 3 (syndrome, compare, masks, victim, MSHR match)
     - 600 ps
     - 490 ps
   * - cycle 4 (bank control to macro pins with 55 ps setup, 52 ps clock lead)
     - 350 ps
     - 690 ps
   * - cycle 5 (macro clock-to-output 240 ps, 160 um of wire, read mux)
     - 550 ps
     - 540 ps

The cycle 5 figure includes a 10% allowance on the macro's clock-to-output, since the SRAM model is typical only, and is an estimate. The external budgets leave the following inside the block at SS, after uncertainty and derate.

============ ========== ====================
edge         external   left inside
============ ========== ====================
ls0, ls1     470 ps     639 ps
axi          590 ps     525 ps
dsc          530 ps     582 ps
cfg          2.5 ns     2.35 ns
TAP inputs   5 ns       33 ns
tdo          5 ns       14 ns
scan         5 ns       4.7 ns (shift)
============ ========== ====================

All load/store, AXI and descriptor ports are registered at the edge. ``tdo`` is launched on the falling edge of TCK, so it has half the period less its budget. Port budgets count from the mean clock arrival at the block's registers, so the constraints are read again once the tree is built. The placed design must be within 5% of the period (59 ps) before routing.

SRAM clock pins
---------------

Each of the 12 macros has a clock branch of its own, hung on the register tree once that is built. A clock buffer stands beside the macro's clock pin and is fed from a tree net that passes within 40 um. Where the branch would come too early, a second buffer follows the first as a delay. The two clock pins of a tag macro (``rclk`` and ``wclk``) share one branch, so there are 16 pins on 12 branches.

The lead of a pin is the mean arrival of the clk registers within 20 um of it less the pin's own arrival, each taken midway between early and late. Every pin is planned to lead by the same amount, on banks and tags alike.

=======  ============  ==============
corner   planned lead  allowed range
=======  ============  ==============
SS       52 ps         32 to 72 ps
FF       31 ps         11 to 51 ps
=======  ============  ==============

The FF figure comes from hold into the macros. The macro models ask for 50 ps of input hold at every corner, since they are typical only, and sign-off adds 8 ps of hold uncertainty, so data must reach a macro input 58 ps after the macro's clock. A register next to the macro launches about 36 ps after its own clock at FF (``SDFHx1`` with the early derate). With a 31 ps lead, a register that drives a macro input directly meets hold with about 9 ps to spare, which is the flow's hold margin, and longer paths need no buffers at all. At SS the same register takes 66 ps from clock to output, which covers the hold without any lead.

The SS figure follows from the FF one. The branch is built from the same buffers and wires as the tree that it leaves, and the tree's insertion delay is 1.69 times as long at SS as at FF (292.4 against 173.3 ps in release 1.0). A branch that leads by 31 ps at FF therefore leads by about 52 ps at SS. A smaller SS lead would need a branch that slows down less than the tree between the corners, which no choice of buffers gives.

The upper end is set by setup into the macros. The lead is taken from the paths of cycles 1 and 4 that end at macro inputs, and at 52 ps cycle 4 keeps a margin of 690 ps (table above). In release 1.0 the worst such path still met setup with 91 ps at SS while its macro's clock led by 83 ps.

A pin may lie up to 20 ps from its planned lead at either corner. At the low end (11 ps at FF) the shortest paths into a macro may take a few hold buffers. In release 1.0 four macros led by only 9 to 24 ps at FF and still met hold with 18 to 30 ps to spare. At the high end (72 ps at SS) setup into the macros falls by another 20 ps, which the figures above allow.

The branch is chosen at the clock tree step and checked again after global routing, each time at SS and at FF together. At the tree step each combination of tap net, buffer size (``BUFx2`` to ``BUFx16f``) and delay buffer is timed at both corners, and the one whose worse corner comes nearest the plan is kept. A tap high above the local registers is penalized, because the part of the tree below it is not shared with the macro, so errors of the estimate there do not cancel. A tap may make the other loads of its net at most 3 ps later, since the registers below it must stay within the 30 ps window of the tree. Because the buffer stands at the pin, its own net is a few um long. In release 1.0 the buffers stood beside distant tree drivers with up to 112 um of wire to the pin, which the router laid on M6 and M7, and the estimate, which priced that wire as M5, gave about twice the extracted delay.

Both steps price wires as the router will lay them. Where the layout tool can, its estimates are made from the platform's extraction rules, and otherwise from the platform's layer values (Tools, section Files). After global routing the branches and their local registers are timed again on the routes. A pin more than 5 ps (a quarter of the allowed range) off the plan at either corner then gets a new buffer size, or gains or loses its delay buffer, and setup and hold are repaired again before detailed routing. The record SRAM clock pins gives the leads measured on the extracted layout, and how close each estimate came to them.

Design rules
------------

Liberty limits transition and capacitance at every pin but not fanout, so every mode sets a maximum fanout of 64. An x4 buffer, the strongest that repair uses widely, reaches the kit's 320 ps transition limit at SS with about 107 fF. A sink costs about 0.6 fF of pin and 1 to 1.5 fF of wire in a register cluster, so 64 sinks are about as many as one such buffer drives within the limit. Synthesis buffers 481 nets for it, and the flow repairs the rest.

Transition stays at the kit's limit of 320 ps, the top of its tables. A tighter 240 ps, a fifth of the period, was tried and dropped. The nets that cross the bank rows have no rows for repeaters but the 12 um channels, and the repeaters that the tighter limit asked for doubled the buffers in the lo channel and stopped global routing (record Starting utilization and abutted bank rows). Design repair aims 10% under the limit (288 ps) instead, because routed wires come out slower than the estimates that repair works from. Without that margin, one net of an earlier release 2.0 layout ended 31 ps over the limit at SS.

Every input port drives exactly one buffer and every output port is driven by one. The step that makes this true runs after global placement and the scan stitch, because timing-driven placement rebuffers port nets and removed a port buffer in the second whole run. It finds the ports by query, inserts a buffer beside any port that lacks one, and keeps the port nets so that no later repair moves a load onto them. The global route step checks the rule again and stops on a fault (record Port buffers).

Measured trees
--------------

Our clock report measures the register sinks of each tree on the routed and extracted layout of run ``release_1_0`` (latency midway between early and late, in ps). Every register lies within the 30 ps window, at most 26.9 ps from the mean at SS and 14.9 ps at FF.

======== ======= ======= ======= ==============
clock    corner  mean    skew    range
======== ======= ======= ======= ==============
clk      SS      292.4   52.4    266.8 to 319.3
clk      FF      173.3   28.9    158.4 to 187.3
cfg_clk  SS      78.8    1.6     77.8 to 79.4
cfg_clk  FF      43.0    2.8     41.5 to 44.2
tck      SS      97.0    0.5     96.8 to 97.2
tck      FF      56.5    0.5     56.3 to 56.8
======== ======= ======= ======= ==============

In release 1.0 the SRAM clock pins arrived between 118 ps ahead of the clk mean and 2 ps after it at SS, and 15 to 80 ps ahead at FF, against a lead of 31 ps then planned at FF alone. The largest lead was on ``u_tag_h0_m1``. Setup still held in every mode (+21.2 ps at SS in sign-off), but cycles 1 and 4 of the affected macros paid up to four times the planned lead. Release 2.0 plans the lead at both corners (section SRAM clock pins), and its pins lie within 8.8 ps of the plan at SS and 7.5 ps at FF (record SRAM clock pins, section Release 2.0). The macro timing rests on the typical-only SRAM models with a doubled derate, so every slack on a path through a macro is an estimate.

Size
====

The spm_cache architecture plan sized the block per unit before any synthesis (section Budgets).

=================================================== ======= =========
unit                                                flops   cells
=================================================== ======= =========
port request queues and response registers (two)    3,700   6,500
lookup lanes (two)                                  700     5,500
lookup arbiter, hazard match, replay                100     1,200
PLRU table                                          384     1,500
tag write arbiter, encoders, initialization sweep   150     1,500
port bus muxes and partial-store merge              512     2,500
bank channels (four)                                100     5,000
MSHRs and fill buffers (FILLS = 2)                  1,150   2,800
writeback buffer, uncached path, AXI channels       1,500   3,500
descriptor engine                                   250     1,500
register bridge and registers                       700     2,800
MBIST controller, TAP, synchronizers, clock gates   270     1,100
total                                               9,500   35,400
=================================================== ======= =========

It expected hold buffers mainly at the 1,672 SRAM inputs (1,104 on the banks and 568 on the tag macros) and about 47,000 placed cells in all. The measured counts are close.

================================ =========== =========== ===================
quantity                         planned     measured    run
================================ =========== =========== ===================
flops at synthesis               9,500       9,210       ``first_route``
cells at synthesis               35,400      35,864      ``first_route``
hold buffers at the clock tree               4,265       ``first_route``
hold buffers at global route                 4,921       ``first_route``
cells at global route            47,000      47,647      ``first_route``
================================ =========== =========== ===================

Before the SRAM clock pins joined the register tree and the port budgets were counted from the tree's mean arrival, the same netlist took 14,955 hold buffers (record Hold repair after the clock tree). At most 32% of cells may be SLVT, and LVT is the main flavour. The routed layout of release 1.0 has 5.2% SLVT cells (run ``release_1_0``), that of release 1.1 5.3% (run ``release_1_1``), and that of release 1.2 5.3% as well (2,741 of 51,531 cells, run ``release_1_2``).

Verification
============

A Python reference model states the behaviour seen at the ports, and its tests and the directed cases it generates feed the testbench. The self-checking top-level testbench was written from this specification and the interface specification, apart from the RTL. Its runs are named by their ``+test=`` plusarg in the spm_cache design review. On the RTL, the ``workload`` run measures 2.0 hits per cycle and a 6-cycle load hit, and the ``bist`` run measures the BIST procedure (section Cycle estimate).

Each run has a watchdog of 300 us for each of its tests, or 600 us with late write responses (``+axi_late_b``), under which the ``victims`` test takes about 300,000 cycles (351 us). The watchdog only ends a run that has stopped. In the ``victims`` test every port request and descriptor also has a bound of its own, counted from its acceptance or from its port's previous response, for as long as no other requester can take a freed MSHR ahead of it. The bound takes the slowest answers that the testbench's memory may give at the time (a B after up to 480 cycles under late responses, 8 cycles for a read) and adds them up for the longest chain of waits that such a request can meet.

=================================== =========================================================
wait                                cycles
=================================== =========================================================
compare and ``arvalid``             26, or 71 for a pin (section Waiting for the last MSHR)
one more lookup                     13
install reservation                 64
replay and response                 15
two fills in turn                   2 x (read latency + 16 + 64)
five writes in turn                 5 x (B delay + 16)
=================================== =========================================================

The 16 cycles of each fill and write cover the AXI handshakes and interleaved beats. The extra lookup is the one that meets an install reservation of the request's own port, which that lookup ends. The writeback buffer holds one line from its claim until the B and serves the MSHRs in turn (section Misses, fills and the uncached path), which gives five writes. An MSHR that has reserved the request's line as its victim may find its own earlier victim still in the buffer, and the other MSHR then claims the buffer first. The request's line is written next, and the request waits for that B. The MSHR that the request then takes may again find its own earlier victim in the buffer, with the other MSHR first. On the uncached path the last two writes are the other port's store in the shared uncached buffer and the request's own store. A descriptor gets the bound once for each of its lines. Under late responses the bound is 2,774 cycles.

No bound is given for a request that waits for a free MSHR while another requester can take one. A freed MSHR goes to the first lookup that compares, and the lookups that wait for one are not queued. The port whose request ends an MSHR's install reservation compares its next request one cycle later, and a woken descriptor line compares three cycles after the event at the earliest. So two ports that keep missing over dirty lines take their MSHRs back each time, and a descriptor line that needs one waits for as long as they keep missing. The descriptor engine and the walk can in the same way take a freed MSHR ahead of a waiting port request, and each time costs that request up to two more writes. The testbench therefore only measures a port request while a descriptor or the walk is running, and a descriptor while a port request is open or the walk is running.

The ``victims`` test ends with 30,000 cycles in which both ports load and store (70%) at random over 20 dirty lines in two sets, every B comes 480 cycles after its write's data, reads are answered within 8 cycles and every ready is high. Meanwhile the descriptor engine runs fetches of one to four lines, locks and pins of absent lines in the same sets and their releases. Each descriptor starts 100 to 250 cycles after the one before has completed, in stretches of 4,000 cycles with 4,000 cycles between them. Against the old count of three writes (1,769 cycles) this mix fails in both bench runs that contain it. The measured waits are below, a descriptor's over all of its lines.

============================================= ============ ============ ======================================
wait                                          bench runs   400,000      bound
                                                           cycles
============================================= ============ ============ ======================================
port request, no descriptor or walk           1,479        1,480        2,774
port request beside descriptors               2,458        2,957        none
descriptor beside port requests               3,303        4,387        none
============================================= ============ ============ ======================================

The bench runs are the two sign-off runs that contain ``victims`` (with and without ``+axi_late_b``), and the 400,000-cycle runs are ``+test=victims +axi_late_b +mix_only +mix_cycles=400000`` with ``+mix_seed`` 1 and 2, which run the mix alone. Release 2.0 gave the buffer to the MSHR with the lower index whenever both claimed it, so while port 0 kept missing over dirty victims a victim of MSHR 1 waited behind each of port 0's writebacks in turn, and the ``victims`` test failed its bound under late responses (design review, W-7).

The testbench judges the end of every BIST window at the ports, to the clk edge. Counting edges from the start's Update-DR, an idle block begins the march at edge 4 and ends it at edge 5,125, and every port must be ready again at the 70th edge after that, edge 5,195, and at no edge before. A start that falls during the march brings the ports back at the 70th edge after its fall. A block that drains first begins the march one edge before its last port or descriptor answer, which is then already in its response register, or at the edge after its last B or R beat. The section Cycle estimate gives the sweep as about 70 cycles, so the exact counts were measured on the RTL in the runs ``bist``, ``bist_window`` and ``tap_update``, where the probe saw the last sweep write two edges before each return. The rule for a drain that ends with a B or R beat has not been reached by any run.

Protocol models
---------------

Two Murphi models check the miss and replay rules at the smallest size at which requests collide, and ``make model`` runs them outside CI. The message model follows the ports, MSHRs, writeback buffer, uncached path and descriptor engine against an AXI subordinate that reorders across IDs and delays B. The lane model follows the lookup lanes cycle by cycle through cycles 1 to 6 with their tag, PLRU and MSHR tables. Both stand in two ways with a holding limit of one for four ways with a limit of three.

================= ============ ========= ===========
model             states       time      result
================= ============ ========= ===========
message model     6,326,834    270 s     no error
lane model        5,640,272    142 s     no error
================= ============ ========= ===========

Each check was seen to fail on a copy of a model with one rule removed, except the DR-5 withholding, which three requests a port never reach. The message model's deadlock check finds a total deadlock but not one requester starving while others move. The models leave out ECC and scrubs, maintenance, the cache-disabled case, uncached bus errors, the two beats of a burst, descriptor ranges, the fetch descriptor, BIST and resets (Protocol models, section What the models leave out).

Note that the models were written and run alongside the RTL, not before it, and from the spm_cache architecture plan and this specification rather than from the RTL. What they found was then checked against the RTL:

* A filled line could be evicted by the other port's miss before its request replayed. The RTL makes the reserved way the most recent at allocation and keeps the installed way reserved until its owner has looked it up, which is stronger (section Installs and the PLRU).
* A pin of a present dirty line needs its capture and its pin without a gap in which a store can set dirty again. The RTL keeps the way reserved from the pin's compare to the tag write that sets pin (section Descriptors and holding). This case was reasoned, not run.
* A pin of an absent line whose writeback or uncached store is still open must wait for its B. The RTL's miss path already waits for it.

The other decisions that the models needed agree with the RTL: a lock or pin at the holding limit fetches nothing, a failed fill leaves its way invalid also behind a clean victim, and the merge-write hold is taken at grant. Each counterexample is a directed case of the testbench (LANE-1 to LANE-7 and MSG-1 to MSG-6, in the ``protocol`` run).
