=============================
spm_cache BIST procedure
=============================

Memory BIST runs March C- on all twelve SRAM macros at once at the core clock, through their BIST collars, and reports one sticky fail flag per macro; the tester starts it and reads the result through the TAP alone, with ``clk`` running at 850 MHz and TCK at 40 ns.

Steps
=====

TMS and TDI change on the falling edge of TCK and the TAP samples them on the rising edge. TDO changes on the falling edge and is read before the next rising edge. Bits are listed in shift order, least significant bit first, one per TCK cycle. The TAP may start in any state.

.. list-table::
   :header-rows: 1
   :widths: 4 24 14 12 6 40

   * - step
     - TAP state path
     - TMS
     - IR or DR in (TDI)
     - TCK
     - expected TDO and its meaning
   * - 1
     - any, Test-Logic-Reset, Run-Test/Idle
     - 1 1 1 1 1 0
     - none
     - 6
     - none. IDCODE is selected. A low pulse on ``trst_n`` followed by one cycle with TMS 0 does the same.
   * - 2
     - Run-Test/Idle, Select-DR-Scan, Capture-DR, Shift-DR x 32, Exit1-DR, Update-DR, Run-Test/Idle
     - 1 0 0, 0 x 31 then 1, 1 0
     - DR 32'h0000_0000
     - 37
     - 32'h3535_0001, the IDCODE of release 2.2: the tester is talking to spm_cache at that revision. Release 2.1 reads 32'h2535_0001 and releases 1.0 to 2.0 32'h1535_0001, and the version field (bits 31 to 28) of each release is listed in the interface specification, section IDCODE by release.
   * - 3
     - Run-Test/Idle, Select-DR-Scan, Select-IR-Scan, Capture-IR, Shift-IR x 4, Exit1-IR, Update-IR, Run-Test/Idle
     - 1 1 0 0, 0 0 0 1, 1 0
     - IR 4'b1000 (``MBIST_CTRL``), TDI 0 0 0 1
     - 10
     - 1 0 0 0, the IR capture 4'b0001.
   * - 4
     - Run-Test/Idle, Select-DR-Scan, Capture-DR, Shift-DR x 1, Exit1-DR, Update-DR, Run-Test/Idle
     - 1 0 0, 1, 1 0
     - DR 1'b1
     - 6
     - 0: start was low. Start rises at Update-DR, and the ports go not ready.
   * - 5
     - Run-Test/Idle
     - 0 x 160
     - none
     - 160
     - none. The block drains, the march runs (5,125 core cycles from the start with the drain) and the tag sweep follows (64 core cycles).
   * - 6
     - as step 3
     - as step 3
     - IR 4'b1001 (``MBIST_STATUS``), TDI 1 0 0 1
     - 10
     - 1 0 0 0, the IR capture 4'b0001.
   * - 7
     - Run-Test/Idle, Select-DR-Scan, Capture-DR, Shift-DR x 13, Exit1-DR, Update-DR, Run-Test/Idle
     - 1 0 0, 0 x 12 then 1, 1 0
     - DR 13'h0000
     - 18
     - Bit 0 is done and must be 1. Bits 1 to 12 are the fail flags of macros 0 to 11 (table below): 0 passed, 1 failed. A pass reads 13'h0001, and a failing ``u_bank_h1_p0_w1`` alone 13'h0041. If done is 0 the flags read 0: repeat this step until done is 1.
   * - 8
     - as step 3
     - as step 3
     - IR 4'b1000 (``MBIST_CTRL``), TDI 0 0 0 1
     - 10
     - 1 0 0 0, the IR capture 4'b0001.
   * - 9
     - as step 4
     - as step 4
     - DR 1'b0
     - 6
     - 1: start was high. Start falls at Update-DR, done clears, and the status reads 0 until the next start's done.

The whole procedure takes 263 TCK cycles, 10.52 us or about 8,950 core cycles, against the limit of 50,000 core cycles. Step 7 shows done at its first scan for any wait of 140 TCK cycles or more in step 5 (measured on the RTL and the final netlist), so the wait of 160 leaves 20 to spare. With a slower core clock, lengthen the wait of step 5 in proportion or repeat step 7. The cache is empty after BIST: dirty, locked and pinned lines are lost.

Fail flags
==========

Bit k + 1 of the step 7 scan is the fail flag of macro k.

============ ======= =================== ==========================================
status bit   macro   instance            holds
============ ======= =================== ==========================================
1            0       ``u_bank_h0_p0_w0`` data bank, half 0, pair 0, bytes 0 to 15
2            1       ``u_bank_h0_p0_w1`` data bank, half 0, pair 0, bytes 16 to 31
3            2       ``u_bank_h0_p1_w0`` data bank, half 0, pair 1, bytes 0 to 15
4            3       ``u_bank_h0_p1_w1`` data bank, half 0, pair 1, bytes 16 to 31
5            4       ``u_bank_h1_p0_w0`` data bank, half 1, pair 0, bytes 0 to 15
6            5       ``u_bank_h1_p0_w1`` data bank, half 1, pair 0, bytes 16 to 31
7            6       ``u_bank_h1_p1_w0`` data bank, half 1, pair 1, bytes 0 to 15
8            7       ``u_bank_h1_p1_w1`` data bank, half 1, pair 1, bytes 16 to 31
9            8       ``u_tag_h0_m0``     tags of half 0, ways 0 and 1
10           9       ``u_tag_h0_m1``     tags of half 0, ways 2 and 3
11           10      ``u_tag_h1_m0``     tags of half 1, ways 0 and 1
12           11      ``u_tag_h1_m1``     tags of half 1, ways 2 and 3
============ ======= =================== ==========================================

The testbench runs ``bist``, ``bist_bank`` and ``bist_tag`` follow these steps with the same IR and DR values and the same wait. ``bist_bank`` and ``bist_tag`` run steps 1 to 9 back to back with one bit held stuck in a bank or a tag macro by the macro models' ``+stuck_macro``, ``+stuck_addr``, ``+stuck_bit`` and ``+stuck_value`` plusargs, and expect exactly that macro's flag to fail.
