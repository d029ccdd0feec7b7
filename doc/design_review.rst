..
   --------------------------------------------------------------------------
   design_review.rst  Faults found in the plan and their cover
   --------------------------------------------------------------------------

====================
brx plan review
====================

1. Findings
===========

The plan was reviewed by reading it against the requirements, with concrete
cases worked through by hand, before any design work. A second reading added
items S1 to S5. Each row below gives the failing case, its severity, the fix
now in the specification, and the test or run that covers it. The bench runs
are those of the top-level testbench (*brx testbench*, section 2).

.. list-table:: Review findings
   :header-rows: 1
   :widths: 5 33 7 30 25

   * - ID
     - Failing case
     - Severity
     - Fix
     - Cover
   * - R1
     - SRAM clock pins delayed by 50 ps raise the hold requirement by as much,
       so about 4,284 macro inputs miss hold at FF by 60 to 75 ps.
     - High
     - Clock each macro about 50 ps early instead.
     - Routed hold at FF on macro inputs and the hold-buffer count, in the run
       records.
   * - R2
     - With layers of 19 and 18 blocks, layer L + 2 can read a column before
       layer L has written it back, and L's update is lost.
     - High
     - The schedule rule holds per column against every layer in flight, with
       the wrap from layer 11; a 69-column scoreboard stalls a read as a
       backstop.
     - The schedule check and its test on a broken schedule; the sequencer's
       assertion that the scoreboard never stalls, in every bench run.
   * - R3
     - Codewords that need 6 iterations, or a long mac_ready low, overflow the
       alignment buffer, and later codewords are wrong without a report.
     - High
     - Backlog rule; whole codewords discarded and reported by a status beat,
       a counter and an interrupt.
     - Bench runs failing (backlog stops) and ready_low (discards).
   * - R4
     - Nothing marks a burst's end, so the next burst is framed on the old grid.
     - High
     - Burst descriptor with a codeword count, a programmed window, return to
       idle after the last codeword; a burst without delimiter is reported.
     - Bench run bursts (two bursts back to back, a burst with no delimiter).
   * - R5
     - A command taken while the core is in reset is lost after OKAY, and a
       sender's reset flips its toggle and raises a false event.
     - High
     - Commands stay pending until acknowledged; core-in-reset flag gives
       SLVERR; receivers realign without an event.
     - Bench run resets.
   * - R6
     - With mac_ready registered, a one-cycle drop of ready loses one beat and
       sends the next twice.
     - Medium
     - Two-entry skid buffer behind the registered ready.
     - Bench run ready_drops.
   * - R7
     - A fast codeword after a slow one overwrites an output region that the
       packer has not finished reading.
     - Medium
     - A codeword starts only when an output region is free.
     - Bench run ready_low (slow codeword, then fast ones, slow MAC).
   * - R8
     - Counting rows that check punctured bits makes a right candidate weigh
       about as much as a wrong one.
     - Medium
     - Count only rows that check no punctured element; columns 0 and 1 have
       weight 3.
     - Bench runs near_limit and second_candidate.
   * - R9
     - Rotator wrap-around wires cross the whole array: 3,048 wires across its
       middle, more than M2 and M4 give in an 87 um band at 90%.
     - Medium
     - Upper shift levels on M6 and M7 over the posterior macros; band sized
       from the cut.
     - Rotate region congestion figure in every run record.
   * - R10
     - With no chain allowed to change clock, 1% balance over all 16 chains is
       impossible, since the AXI domain is small.
     - Medium
     - Balance applies to the 15 core chains.
     - Floorplan and scan check; scan shift simulation through every chain.
   * - S1
     - A reset that clears the synchronizer asynchronously reaches the core's
       flops at any point of the cycle; a toggle and the in-reset flag can then
       change in different cycles and complete a command as OKAY.
     - High
     - Two plain flops after each synchronizer; every register resets from the
       last one, so both reset edges are synchronous.
     - Bench run resets (reset in each cycle of a command).
   * - S2
     - The backlog rule shortens codewords, which hides a decoder that cannot
       sustain three iterations at line rate, and lowers the mean codeword time.
     - Medium
     - The workload fails on any codeword of fewer than three iterations.
     - Bench run workload; in the other runs every backlog stop is checked
       against codeword arrival and the slot count in STATUS.
   * - S3
     - A window longer than the buffer supports lets candidate 2's data be
       overwritten before candidate 1's syndrome is known.
     - Medium
     - Window opens a programmed delay after the descriptor and is limited to
       384 words by the register (section 9.2 of the specification).
     - Bench run registers (window length refused); bench run
       second_candidate.
   * - S4
     - An AXI reset in mid-burst leaves the rest of an accepted burst
       undefined, so the MAC may wait for codewords that never come.
     - Medium
     - The burst's settings are captured at its descriptor and the burst is
       completed with them; only new descriptors are refused.
     - Bench run resets (AXI reset in mid-burst).
   * - S5
     - Two core events within one axi_clk period cancel in a toggle, so an
       interrupt is lost in one clock phase.
     - Medium
     - Events cross as 2-bit event counts, exact for up to three events a
       period.
     - Bench run bursts (missing codewords in consecutive cycles); bench run
       registers.
