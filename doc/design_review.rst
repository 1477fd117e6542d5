=======================
spm_cache design review
=======================

The architecture was reviewed against the requirements before design work, by working concrete cases through it. Each finding below is a case that failed, with its severity, the fix now in the specification (or why there is none) and the testbench run or flow run that covers it. Testbench runs are named by their ``+test=`` plusarg, and flow runs by their name in the runs table. Rows R2-1 to R2-6 come from a second reading of the architecture.

Later changes to the architecture went through the same review, and so did the findings of the protocol models. They follow the first table.

Review of the architecture
==========================

.. list-table::
   :header-rows: 1
   :widths: 7 33 9 31 20

   * - id
     - failing case
     - severity
     - fix or reason for none
     - covered by
   * - DR-1
     - Port 0 sends a store to X, a store to X+32 and a load in the other half. The second store replays and answers after the load, so the core pairs the load's data with the store. A miss does the same to up to three younger hits.
     - serious
     - Each port keeps a request queue up to compare. A replay or miss squashes the port's younger requests in cycles 1 to 3 and reissues them in order.
     - ``hazards``, lane model, ``protocol`` (LANE-1)
   * - DR-2
     - A miss reserves way 3, which still holds B. A store from the other port hits B in way 3, and the fill then overwrites it. A pin of B likewise reports ok and is then overwritten.
     - serious
     - Compare matches each MSHR's reserved set and way. A hit on it, or a lock, pin or release of it, waits for that MSHR.
     - ``hazards`` (every offset from reservation to install plus 3, clean and dirty victims), both models, ``protocol`` (LANE-6, MSG-3)
   * - DR-3
     - Dirty X is evicted and its B is slow. The set has no free way, so a store to X goes uncached on another ID and lands first. The old writeback then overwrites it.
     - serious
     - From the moment a write of a line is decided until its B response, no other read or write of that line is issued.
     - ``hazards`` with B delayed and IDs reordered, message model (last write wins), ``protocol`` (MSG-1, MSG-2)
   * - DR-4
     - A dirty-bit write on every store hit replays the next access to the set, so alternating store streams reach about 0.8 hits per cycle.
     - serious
     - A store hit writes the tag only on a clean line, and a port hit ignores a later dirty-only write to its own way. Any access reaching a half-line's banks at or before an older store's write replays.
     - ``workload`` (2.0 hits per cycle), ``hazards`` (back-to-back partial stores), lane model, ``protocol`` (LANE-5)
   * - DR-5
     - Port 1 streams one pair every cycle, and port 0's miss in that half never gets a bank or tag-write slot.
     - serious
     - No fill, victim read or install waits more than 8 cycles, after which the arbiter withholds one port grant in the half.
     - ``hazards``: a port streams into the pair that another port's miss needs for its victim read, fill write and install, alone and beside a fetch descriptor that holds the other MSHR. The miss must finish within the bound the arbiter rule gives beyond its line fill (26 and 52 cycles); it takes 16 to 17 more cycles than without the stream, and over 350 with the withholding removed. The lane model never reaches the withholding at its size. Two bank accesses and an install waiting in one half at the same moment were not reached.
   * - DR-6
     - BIST starts with a fill in flight, which lands in march data. After ``rst_n`` mid-BIST the still-set start reruns it. ``trst_n`` with TCK stopped leaves the TAP unreset.
     - serious
     - The core takes a start only once drained and only after seeing start low since its reset. TAP state, IR and ``MBIST_CTRL`` reset asynchronously from ``trst_n``.
     - ``bist`` (traffic and a descriptor in flight, ``rst_n`` and ``trst_n`` with TCK stopped during the march). The restart after ``rst_n`` needed change C-8 below.
   * - DR-7
     - Toggle-based register bridge. After one access both toggles are 1, and ``rst_n`` alone clears the core's, which then repeats the last write or answers with stale data.
     - serious
     - Four-phase levels cross the bridge, and each half drives 0 in reset.
     - ``resets`` (each reset in each bridge phase, then an access at once)
   * - DR-8
     - Masks and victim pick used raw tag bits. A single upset clears the lock bit of a held way, which is then evicted, and a dirty-bit write re-encodes the bad bit.
     - serious
     - Any non-zero syndrome in the set stops the request. Single errors are corrected, double errors invalidate and log the way and end the request with an error. ``dsc_done_status`` is 3 bits.
     - ``ecc`` (single and double errors on tag, lock, pin and check bits of held ways)
   * - DR-9
     - ``rst_n`` falls while ``ls0_req_valid`` is high and ready is still high at that edge. The request is dropped with no response and later responses misalign.
     - serious
     - Every ready and valid output is forced low from the asynchronous assertion of its reset. The core, DMA sequencer and fabric share ``rst_n`` and drop their requests too.
     - ``resets`` (``rst_n`` at each pipeline stage with valid held, then an access in the first cycle after the sweep)
   * - DR-10
     - Asynchronous clock groups removed the bound on every crossing, so held bridge data and BIST status need not settle before their qualifier.
     - serious
     - Each crossing has ``set_max_delay -ignore_clock_latency`` of one destination period and ``set_false_path -hold``, with no clock groups.
     - early sign-off in CI, crossing and constraint checks of the full sign-off
   * - DR-11
     - About 1,500 signals cross a bank on M6, where 84 um give about 850 usable tracks.
     - serious
     - A lo and a hi channel per row, port data from the west and fill data from the east, AXI logic in the east strip. About 540 signals cross any bank. Rotated banks were not taken, because their M4 pins would face a horizontal edge.
     - Run ``first_placement``: 920 and 910 nets over the two westmost banks, where about 840 M6 tracks are usable, and M6 overflow there. That count left out the uncached data (change C-2). Run ``first_route``: 740 to 907 nets, 22 tracks over the reduced capacity after global route, and no violation after detailed routing.
   * - DR-12
     - The 52% outline gives a core about 169 um tall, 1 um above two bank rows, and a smaller netlist leaves none.
     - serious
     - The outline follows 52%. If its core is under 169 um tall, the rows set the height and the utilization is listed as a miss with that cause.
     - Floorplan check in CI. Run ``first_placement`` estimated 50.8% with the rows setting the height at 169.020 um. Measured as sign-off counts it, the frozen netlist fills 52.0% of that core once the fanout limit is in place, and abutting the rows failed in three attempts, global route once and setup twice (run ``starting_utilization``).
   * - DR-13
     - The 12 um channel rows get no taps, and the band between the rows has no rows, yet logic was planned in both.
     - serious
     - Our own script places a tap in every channel row. Nothing is planned between the rows, and the MSHRs and buffers moved to the east strip.
     - early sign-off on the placed DEF (tap rule), density per region
   * - DR-14
     - With one source point per bump, the drop came to about 3.2% against 2.4% allowed.
     - serious
     - Both rails share the chip's 50 um bump array, VDD and VSS alternating, and each bump feeds one point on the nearest M9 strap of its own net. The M8/M9 mesh is sized for 2.4% that way. No share with the top is taken, because this block is the only level and is fed straight from its bumps.
     - Sign-off drop analysis on the peak workload with the shared array, 1.34% (VDD) and 1.22% (VSS), and 1.63% and 1.84% with the array moved by half a pitch (run ``release_2_2``). Run ``power_grid`` estimated 1.26% and 1.39%, and 1.49% and 1.60% moved, with each rail on its own grid and on typical-only SRAM power.
   * - DR-15
     - Hold into the SRAMs counted 1,100 inputs where there are 1,672, and the early clock pull of about 31 ps at FF also comes out of cycles 1 and 4.
     - minor
     - Counts corrected, pull taken from cycles with setup to spare.
     - Run ``first_route``: 4,921 hold buffers at global route and FF hold met in func. The SRAM clock pins arrive 35 to 70 ps early at FF, beyond the planned 31 ps, which is open.
   * - DR-16
     - ``scan_en`` was held constant in every mode, so its 5 ns budget was never timed.
     - minor
     - ``scan_en`` is free in shift with its 5 ns input delay against the 10 ns clocks.
     - Shift timing in sign-off (run ``first_route``). It found the TDO flop's SE pin out of reach (change C-6). Hold misses on crossing D paths in shift are open until the shift constraints carry the crossing bounds.
   * - R2-1
     - A store to clean L is granted in cycle 1, and a lock of L in cycle 2 reads dirty = 0. The dirty-bit exception lets the lock through, and it rewrites the entry with lock = 1 and dirty = 0. After a release, L is evicted without a writeback. A pin or maintenance clean in that slot skips the writeback the same way.
     - serious
     - The exception applies only to a port load or store that hits the dirtied way. Misses, descriptor updates and maintenance replay on every matching tag write.
     - ``hazards`` (lock, pin and maintenance just behind a store to a clean line), lane model, ``protocol`` (LANE-2)
   * - R2-2
     - A tag bit stuck at 1 in set S gives a single error on every read. Scrub and replay read the same error again, without end, and the port hangs.
     - serious
     - The lane keeps the corrected set, and lookups of that set read it in place of the macro until the next tag write to the set. The replay of the scrubbing request always finds it.
     - ``ecc`` covers what the pins reach: a single error on every field of a held way, repeated single errors in one set (each request completes and counts once), and both ports meeting a corrected set at once. ``ecc_stuck`` holds tag bit 5 of way 0 in set 43 stuck at 1 in the macro model: every request completes with the corrected entry, hits and data are right, ``ECC_LAST`` logs each error and nothing hangs. It fails on the count, and is a listed miss kept out of the sign-off list: the first load counts two corrections, one before its fill and one after its install, because the install's tag write ends the kept copy, while the interface specification counts at most one per request. With the bit stuck at 0, where the error appears only after the install, the run passes. The lane model leaves out ECC.
   * - R2-3
     - Load B to L is granted in the cycle that store A writes L's tag, so B reads an undefined word. The dirty-bit exception accepts it, and B may miss and fetch a stale copy or see a double error and drop A's store.
     - serious
     - A tag read that collides with a write to the same word always replays, before its hit, syndrome or victim is used. The exception covers only writes after the read.
     - ``hazards`` (a load from the other port meeting the dirty-bit write of a store), lane model, ``protocol`` (LANE-3)
   * - R2-4
     - A fill answered with SLVERR either installs bad data as good or, if nothing is installed, refetches without end and hangs the port.
     - serious
     - On an error in either beat nothing is installed, the reserved way stays invalid after any victim writeback, the MSHR is freed and the request gets ``rsp_error``. Uncached errors likewise. Any response other than OKAY is an error (change C-5).
     - ``errors`` (SLVERR, DECERR and EXOKAY on either fill beat, behind a dirty victim, on a store fill and uncached), ``protocol`` (MSG-5)
   * - R2-5
     - X is pinned and stored to, which sets dirty. A second pin over X writes its scratchpad data to memory, and after release a load of X sees it.
     - serious
     - Pin of a pinned line changes nothing and writes nothing back. Pinned lines never set dirty.
     - ``descriptors`` (pin over a range holding a pinned line), message model, ``protocol`` (MSG-4)
   * - R2-6
     - Partial store P to half 0 pair 0 writes in cycle 6, and full store Q to pair 1, granted two cycles later, writes in the same cycle. Both need the half's one port write bus.
     - serious
     - The merge write owns the half's port write bus, and no full store in that half is granted into that cycle. Loads to the other pair go ahead.
     - ``hazards`` (partial store, then a full store to the other pair of the same half), lane model, ``protocol`` (LANE-4), and assertions that each bus of a half has one user a cycle

Findings of the protocol models
===============================

The two Murphi models were written from the spm_cache architecture plan and the specification and run alongside the RTL, not before it. Their rules and results are in the specification, section Verification. Three findings needed a rule that neither document had.

.. list-table::
   :header-rows: 1
   :widths: 7 33 9 31 20

   * - id
     - failing case
     - severity
     - fix or reason for none
     - covered by
   * - M-1
     - Port 0 misses on C, and the fill installs C in way w. The PLRU has not moved, so port 1's next miss in the set picks w again and evicts C before port 0 replays, and C is fetched a second time. With steady conflicting misses this repeats. Lane model, 24-cycle bound.
     - moderate
     - The model updates the PLRU at install. The RTL makes the reserved way the most recent at allocation and keeps the installed way reserved until its owner has looked it up (change C-3), which rules the case out.
     - lane model (the variant without the rule passes at the final 40-cycle bound, so the rule rests on the trace), ``protocol`` (LANE-7: one read of C)
   * - M-2
     - A pin of a present dirty line writes it back and then sets pin. A port store that lands between the two sets dirty again, and the pin then clears it, so the store never reaches memory. Reasoned, not run.
     - serious
     - The capture and the pin happen without a gap. In the RTL an MSHR reserves the way from the pin's compare until the tag write that sets pin and clears dirty, and a store to the line waits on it.
     - message model (uses the rule), ``descriptors`` (pin of a dirty line). A store inside the window is not simulated.
   * - M-3
     - Dirty X is evicted and its B is still open. A pin of X, which issues no AXI read, allocates at once. If that B then fails, memory under the scratchpad line is not what the pin saw.
     - serious
     - A fetch, lock or pin of a line whose writeback or uncached store is open waits for the B, as a port access does.
     - message model, ``protocol`` (MSG-1, MSG-2)

Two limits of the models stay open. The DR-5 withholding is never used at their size, and the message model finds a total deadlock but not a requester that starves while others move.

Changes since the architecture
==============================

Each change below was reviewed like the architecture: the case that made it necessary, what it could break, and what covers it.

.. list-table::
   :header-rows: 1
   :widths: 7 18 27 28 20

   * - id
     - change
     - case it fixes
     - what could break
     - covered by
   * - C-1
     - One lookup lane per tag half instead of one per port. A port's lookup is granted into the lane of its half.
     - No failure. A lane per port needs the tag words of either half (a 128-bit mux ahead of cycle 2) and must match tag writes launched by the other lane. With a lane per half, every tag write of a half leaves from stage 4 of that lane, and a lookup matches only its own lane's stages 4 to 6.
     - Order. Port 0 sends a store to X in half 0 and then a load in half 1. The store replays in lane 0 while the load runs in lane 1 and would answer first. The squash reaches the port's younger requests in either lane, and the port queue returns responses in request order. Two hits a cycle still need different halves, as before.
     - ``hazards`` (DR-1 sequences), ``protocol`` (LANE-1), ``workload`` (2.0 hits per cycle). The lane model grants one lookup a cycle in its half, so its sequences are those of a lane per half.
   * - C-2
     - Uncached load and store data travel through the bank channels, with one 288-bit buffer (data and strobes) shared by both ports in the east strip.
     - Run ``first_placement``: 920 and 910 nets crossed the two westmost banks on M6, where about 840 tracks are usable. The uncached data, about 830 nets between the east strip and the ports, made most of the excess over the DR-11 count of 540, which had left it out.
     - A pass shares the port write bus with a merge write, so one store could be written with the other's data. Both ports share the buffer, so one port's uncached store waits while the other's load data is still in it. A pass has no bounded wait of its own, but only the other port, the descriptor engine and the MSHRs compete for the buses while it waits.
     - Assertions that each bus of a half has one user a cycle, in every run. ``random`` (the seed that turns the cache off for a third of its traffic), ``errors`` (uncached errors), ``protocol`` (MSG-1, MSG-2). Run ``first_route``: 740 to 907 nets over the westmost banks. The return of an uncached load through half 1 was among the lines that no run reached at the first coverage count.
   * - C-3
     - A newly installed line stays reserved for everyone but the request that missed until that request has looked it up once, for at most 64 cycles.
     - Set S has three locked ways and one free way W. Port 0 misses on A and installs it in W. Port 1 misses on B before port 0 replays, takes W and evicts A. Port 0 then evicts B, and neither port completes. This hang was found in simulation of the RTL. The lane model's finding M-1 is the same case without held ways.
     - Another port hitting the new line waits up to 64 cycles, which costs latency but not order or data. If the owner's lookup replayed for 64 cycles, the way would be freed and the case could return. No run has been checked for reaching that limit. A failed fill installs nothing and reserves nothing.
     - ``random`` (both ports on six lines of a set with three locks, with a watchdog), ``protocol`` (LANE-7, MSG-3)
   * - C-4
     - No second partial store in a half in the cycle right after a partial store.
     - The half has one merge register. It takes partial store P1's data in P1's cycle 4 and fills in the old bytes in cycle 5. A partial store P2 granted one cycle later loads its data in P1's cycle 5, so P1 would write P2's bytes.
     - Partial stores to one half run at most every other cycle. Full stores, loads and partial stores to the other half are unaffected.
     - ``hazards`` (back-to-back partial stores), ``protocol`` (LANE-4, LANE-5), bus assertions
   * - C-5
     - A write to a counter loads the written value, and any AXI response other than OKAY is an error.
     - Every input bit must be read. With write-to-clear counters most ``cfg_wdata`` bits were unread, and with only SLVERR and DECERR as errors ``rresp[0]`` and ``bresp[0]`` were unread. An EXOKAY answer to a fill, which the fabric must never give to a non-exclusive access, was installed as good data.
     - Software that clears a counter by writing any value now loads that value, so the interface specification says to write 0. A fabric that answers EXOKAY to ordinary accesses now sees errors.
     - ``errors`` (a counter loaded with a non-zero value and read back, EXOKAY and DECERR on a fill, an uncached store and a writeback)
   * - C-6
     - TDO is a plain flop on the falling edge of TCK and is in no scan chain.
     - Run ``first_route_macro_spacing``: ``scan_en`` to the SE pin of the falling-edge TDO flop missed setup by 705 ps at SS in shift, because a 5 ns budget into half a shift cycle cannot be met.
     - TDO is not tested by scan. It has no reset and is unknown until the first falling TCK edge.
     - The chain check rejects a falling-edge scan flop (seen to fail on the earlier layout), shift setup in sign-off passes (run ``first_route``), and ``bist`` reads ``MBIST_STATUS`` through TDO.
   * - C-7
     - After the clock tree, each chain is reordered between its ends and lockups so that flops on one leaf follow each other.
     - Chains stitched by placement alone put neighbouring flops on different leaves of the tree, and repair added about 5,300 hold buffers on shift paths.
     - The chain map must follow the new order, and balance, lockups and chain ends must stay as stitched. The map is written from the final netlist, and the reorder keeps each chain's flops, ends and lockups.
     - Run ``first_route``: chain check passes (16 chains of 574 and 575 flops, 2 lockups), shift simulation through every chain passes, and shift ends within 10 ps of a hold miss at FF fell from 4,601 to 758.
   * - C-8
     - The MBIST start synchronizer is not cleared by ``rst_n``.
     - ``rst_n`` during BIST with start still set. The cleared synchronizer showed start low for two cycles after the reset, the controller took the set start as new, and BIST ran again.
     - The synchronizer now holds X after power-up until ``trst_n`` has cleared ``MBIST_CTRL`` and two core cycles have passed, so a reset sequence without ``trst_n`` leaves start unknown.
     - ``bist`` (``rst_n`` mid-BIST with start held). The four-state reset simulation, which asserts every reset, has not been recorded yet.
   * - C-9
     - Every clock gate whose registers spread beyond 40 x 40 um is split before the tree into copies with the same inputs, one at the centre of each group of registers.
     - The 256-bit registers behind one gate spread over both bank channels and the east strip, and their gated branch reached the far registers 40 to 50 ps after the rest of the clk tree (record Clock trees).
     - The copies share the enable, so each enable net now drives up to 43 gates, and its path to a far copy is timed and repaired like any other. The equivalence check sees each copy as the same gate.
     - Equivalence of the final netlist, sign-off's clocks check and our clock report (every register within 30 ps of the mean at SS and FF) in the closing run.

Findings after release 1.0
==========================

Later runs found the following. W-1 and W-2 are fixed in release 1.1, which carries the change into the routed release 1.0 layout as an ECO (record Release 1.1). W-3, W-4 and W-5 are fixed in release 1.2, an ECO on the routed release 1.1 layout (record Release 1.2). W-6 is fixed in release 2.0 and closed by its runs. W-7 was found by a test written for release 2.1 on the 2.0 RTL, and is fixed in release 2.1, a metal-only ECO on the routed release 2.0 layout (record Release 2.1). W-8 and W-9 were found on release 2.1 and are fixed in release 2.2, which is laid out again from its RTL (record Release 2.2). The W-7 bound of 1,769 cycles was found too short on release 2.1 and is missed.

.. list-table::
   :header-rows: 1
   :widths: 7 33 9 31 20

   * - id
     - failing case
     - severity
     - fix or reason for none
     - covered by
   * - W-1
     - After a march ends and before the tag sweep starts, both load/store ports and the descriptor port are ready for one cycle. A request offered in that cycle was accepted and answered correctly after the sweep, while the interface specification says that nothing is accepted until the sweep ends.
     - minor
     - Fixed in 1.1. ``init_done`` is low in the cycle between, so the ports and the arbiter hold through it. No register changed.
     - ``bist_window`` (every port offers a request in every cycle across the window), and the window check in ``bist``, ``bist_bank`` and ``bist_tag``. Each failed on the 1.0 RTL.
   * - W-2
     - A tag bit stuck at 1 made the first load to the set count two corrections (R2-2). The install of its fill ended the kept copy, and the replay met the stuck bit again.
     - minor
     - Fixed in 1.1. An install into the kept set updates the kept copy instead of ending it (specification, section ECC handling). An error injected into such an install shows once the kept copy has gone.
     - ``ecc_stuck``, now in the sign-off list, which failed on the 1.0 RTL. ``ecc`` covers an injected error hidden by the kept copy.
   * - W-3
     - ``MAINT[0]`` reads 0 once the walk's state machine is idle, before the B response of the walk's last writeback. Software that writes ``MAINT[0]`` = 1, polls until it reads 0 and then lets the DMA sequencer read the buffer from memory behind the cache gets the old line for as long as that write response takes. The bench could not see it, because its AXI model changed memory at the W beat.
     - data error
     - Fixed in 1.2. After the last set the walk stays busy while the writeback buffer waits for a B response, and a start is ignored until then. No register is added: the walker's idle state reuses its wait register.
     - ``maintenance`` and ``hazards`` under late write responses (``+axi_late_b``), with the MAINT check in every run. Both failed on the 1.1 RTL.
   * - W-4
     - ``MBIST_CTRL`` takes its new value on the rising TCK edge that leaves Update-DR, not on the falling edge inside Update-DR that IEEE 1149.1 names.
     - minor
     - Fixed in 1.2. ``start`` is a falling-edge flop. The start now reaches the ports half a TCK cycle earlier, and the BIST window bound counts from that edge.
     - ``tap_update`` and the window check of ``bist``, ``bist_window``, ``bist_bank`` and ``bist_tag``, and the probe runs on the RTL and the final netlist. Each failed on 1.1.
   * - W-5
     - The IR also takes its new value on the rising TCK edge that leaves Update-IR (and leaves Test-Logic-Reset), where IEEE 1149.1 names the falling edge. Found while writing the W-4 test. No pin shows it, since the IR is only used in later states.
     - minor
     - Fixed in 1.2 with W-4. The four IR flops move onto the same inverted TCK.
     - The probe runs, which failed on 1.1 with the IR changing at the rising edge.
   * - W-6
     - With one MSHR free, a miss in half 1 replays for as long as lane 0 has any lookup in its compare stage, hits included. In one simulation a fetch in half 1 waited 827 cycles beside a stream of port 1 hits in half 0, and an unbroken stream holds it off without bound. The specification says that neither kind of background work can be starved.
     - forward-progress fault
     - Fixed in 2.0. The last free MSHR goes first to the lane named by a new register, ``mshr_turn``, and a lookup refused for want of it moves the turn to its own lane (specification, sections Waiting for the last MSHR and MSHR choice of the two lanes). A lookup that alone wants the last MSHR is now refused at most once. Lookups in both lanes that want it can be refused in alternation while exactly one MSHR is free. Release 2.0 reasoned that case, and from release 2.1 ``progress_lanes`` runs it for 5,000 cycles at each of four phase offsets between the lanes, with every wait within the bound.
     - ``progress`` and ``progress_both``, and the MSHR wait check in every run. Both failed on the 1.2 RTL, where a port miss, a fetch, a lock, a pin of a dirty line and the walk each waited 5,169 to 5,192 cycles against limits of 26 to 73. On 2.0 the longest such wait in any run is 45 cycles, and both runs passed in sign-off's bench and on the synthesized and final netlists in both release 2.0 sign-off runs (record Release 2.0). Closed.
   * - W-7
     - With late write responses, the writeback buffer always went to the MSHR with the lower index when both claimed it. While port 0 kept missing over dirty victims, MSHR 0 claimed the buffer again at each B response and a dirty victim of MSHR 1 waited behind each of its writebacks. In the ``victims`` test under ``+axi_late_b`` a port 0 request waited more than its bound of 1,769 cycles (first at cycle 121,786), and one store miss of port 1 waited 3,865 cycles for its answer. The specification gave the buffer no order, and a steady stream of evictions from one MSHR holds the other off without bound.
     - forward-progress fault
     - Fixed in 2.1 as a metal-only ECO. When both MSHRs claim the free buffer, it goes to the one after its last owner, and ``owner`` resets to 0 (specification, section Misses, fills and the uncached path). No register is added.
     - The per-request bound of the ``victims`` test, in the sign-off run with ``+axi_late_b``, which failed on the 2.0 RTL and passed on 2.1. That bound counted three writes and was too short for a mix of misses and descriptors under late writes. The specification, section Verification, now counts five and gives no bound where another requester can take a freed MSHR. The five-write bound has not been run on the 2.0 RTL.
   * - W-8
     - A port lookup whose tag read missed a pending tag write to its set, and whose hazard was excused (a hit on the way whose dirty bit was being set, or a read of the kept copy beside its own scrub), went on into the ECC branch when the read held an error. The scrub and the kept copy were built from the stale read, so the dirty bit that the pending write set was lost, and the next miss in the set evicted the line as clean with no AW. With a tag bit stuck at 1, stores to lines of that set were lost in 7 of 8 runs.
     - data error
     - Fixed in 2.2. A read with any error that missed a tag write in stages 4 to 6 replays before anything acts on the error, and only the lookup that acts counts in the ECC counters (specification, section ECC handling). No register is added.
     - ``ecc_stuck`` (both ports storing into the set with the stuck bit) and ``ecc`` (a store into the kept set with an armed ``ECC_INJECT``, for every store gap 0 to 2 and load gap 0 to 8). Both failed on the 2.1 RTL, ``ecc_stuck`` in 24 of 24 seeds.
   * - W-9
     - A register access whose acknowledge the core half had raised shortly before ``rst_n`` was answered by the cfg half while the core was in reset, since the level was already in the cfg half's synchronizer, which only ``cfg_rst_n`` cleared. A read returned the value from before the reset, and an acknowledged write was undone by the reset.
     - data error
     - Fixed in 2.2. ``rst_n`` has its own two-flop reset synchronizer in the ``cfg_clk`` domain, which clears the acknowledge synchronizer and holds off the answer, so the request stays up and the core performs it after the reset.
     - ``resets``, which raises a read and a write of ``WB_ERR_CNT`` 6 to 28 ``clk`` cycles before ``rst_n`` and fails on any ``cfg_ack`` that rises while the core is in reset. It failed on the 2.1 RTL.
