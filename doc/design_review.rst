=======================
spm_cache design review
=======================

The architecture was reviewed against the requirements before design work, by working concrete cases through it. Each finding below is a case that failed, with its severity, the fix now in the specification (or why there is none) and the bench run or flow run that covers it. Bench runs are named by their ``+test=`` plusarg. Rows R2-1 to R2-6 come from a second reading of the architecture, and rows M-n from the protocol models.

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
     - ``hazards``, lane model
   * - DR-2
     - A miss reserves way 3, which still holds B. A store from the other port hits B in way 3, and the fill then overwrites it. A pin of B likewise reports ok and is then overwritten.
     - serious
     - Compare matches each MSHR's reserved set and way. A hit on it, or a lock, pin or release of it, waits for that MSHR.
     - ``hazards`` (every offset from reservation to install plus 3, clean and dirty victims), lane model
   * - DR-3
     - Dirty X is evicted and its B is slow. The set has no free way, so a store to X goes uncached on another ID and lands first. The old writeback then overwrites it.
     - serious
     - From the moment a write of a line is decided until its B response, no other read or write of that line is issued.
     - ``hazards`` with B delayed and IDs reordered, message model (last write wins)
   * - DR-4
     - A dirty-bit write on every store hit replays the next access to the set, so alternating store streams reach about 0.8 hits per cycle.
     - serious
     - A store hit writes the tag only on a clean line, and a port hit ignores a later dirty-only write to its own way. Any access reaching a half-line's banks at or before an older store's write replays.
     - ``workload`` (``FIGURE hits_per_cycle``), ``hazards`` (back-to-back partial stores)
   * - DR-5
     - Port 1 streams one pair every cycle, and port 0's miss in that half never gets a bank or tag-write slot.
     - serious
     - No fill, victim read or install waits more than 8 cycles, after which the arbiter withholds one port grant in the half.
     - ``hazards`` (completion bound), lane model (liveness)
   * - DR-6
     - BIST starts with a fill in flight, which lands in march data. After ``rst_n`` mid-BIST the still-set start reruns it. ``trst_n`` with TCK stopped leaves the TAP unreset.
     - serious
     - The core takes a start only once drained and only after seeing start low since its reset. TAP state, IR and ``MBIST_CTRL`` reset asynchronously from ``trst_n``.
     - ``bist`` (traffic and a descriptor in flight, ``rst_n`` and ``trst_n`` with TCK stopped during the march), four-state reset simulation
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
     - global route of the first placed netlist, no overflow, M6 use per bank row recorded
   * - DR-12
     - The 52% outline gives a core about 169 um tall, 1 um above two bank rows, and a smaller netlist leaves none.
     - serious
     - The outline follows 52%. If its core is under 169 um tall, the rows set the height and the utilization is listed as a miss with that cause.
     - floorplan check in CI (utilization against 52%, row fit)
   * - DR-13
     - The 12 um channel rows get no taps, and the band between the rows has no rows, yet logic was planned in both.
     - serious
     - Our own script places a tap in every channel row. Nothing is planned between the rows, and the MSHRs and buffers moved to the east strip.
     - early sign-off on the placed DEF (tap rule), density per region
   * - DR-14
     - With one source point per bump, the drop came to about 3.2% against 2.4% allowed.
     - serious
     - Each rail's bumps sit on their own 50 um grid, each bump feeds one point and the M8/M9 mesh is sized for 2.4% that way. No share with the top is taken, because this block is the only level and is fed straight from its bumps.
     - sign-off IR on the peak workload, and the run with bumps shifted by half a pitch
   * - DR-15
     - Hold into the SRAMs counted 1,100 inputs where there are 1,672, and the early clock pull of about 31 ps at FF also comes out of cycles 1 and 4.
     - minor
     - Counts corrected, pull taken from cycles with setup to spare.
     - FF hold after the clock tree, hold-buffer count recorded
   * - DR-16
     - ``scan_en`` was held constant in every mode, so its 5 ns budget was never timed.
     - minor
     - ``scan_en`` is free in shift with its 5 ns input delay against the 10 ns clocks.
     - shift-mode timing in sign-off
   * - R2-1
     - A store to clean L is granted in cycle 1, and a lock of L in cycle 2 reads dirty = 0. The dirty-bit exception lets the lock through, and it rewrites the entry with lock = 1 and dirty = 0. After a release, L is evicted without a writeback. A pin or maintenance clean in that slot skips the writeback the same way.
     - serious
     - The exception applies only to a port load or store that hits the dirtied way. Misses, descriptor updates and maintenance replay on every matching tag write.
     - ``hazards`` (lock, pin and maintenance just behind a store to a clean line), lane model
   * - R2-2
     - A tag bit stuck at 1 in set S gives a single error on every read. Scrub and replay read the same error again, without end, and the port hangs.
     - serious
     - The request is evaluated again from its corrected entries without reading the macro again. Every such request counts a correction.
     - ``ecc`` (repeated single errors in one set, and both ports meeting a corrected set)
   * - R2-3
     - Load B to L is granted in the cycle that store A writes L's tag, so B reads an undefined word. The dirty-bit exception accepts it, and B may miss and fetch a stale copy or see a double error and drop A's store.
     - serious
     - A tag read that collides with a write to the same word always replays, before its hit, syndrome or victim is used. The exception covers only writes after the read.
     - ``hazards`` (a load from the other port meeting the dirty-bit write of a store)
   * - R2-4
     - A fill answered with SLVERR either installs bad data as good or, if nothing is installed, refetches without end and hangs the port.
     - serious
     - On an error in either beat nothing is installed, the reserved way stays invalid after any victim writeback, the MSHR is freed and the request gets ``rsp_error``. Uncached errors likewise.
     - ``errors`` (SLVERR on either fill beat, behind a dirty victim, on a store fill and uncached)
   * - R2-5
     - X is pinned and stored to, which sets dirty. A second pin over X writes its scratchpad data to memory, and after release a load of X sees it.
     - serious
     - Pin of a pinned line changes nothing and writes nothing back. Pinned lines never set dirty.
     - ``descriptors`` (pin over a range holding a pinned line)
   * - R2-6
     - Partial store P to half 0 pair 0 writes in cycle 6, and full store Q to pair 1, granted two cycles later, writes in the same cycle. Both need the half's one port write bus.
     - serious
     - The merge write owns the half's port write bus, and no full store in that half is granted into that cycle. Loads to the other pair go ahead.
     - ``hazards`` (partial store, then a full store to the other pair of the same half)
