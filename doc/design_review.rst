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

2. Release 2.0 review
=====================

The plan's section 12 (clock gates of the SRAMs and the aligner, spare cells)
was reviewed by reading it against the requirements before the RTL changed,
with cases worked through by hand. Each row below gives the failing case, its
severity, the fix now in the specification, and the test or run that covers
it. Rows C1 to C12 were found in the first reading, P1 in a second one, and
P2 to P4 in the layout runs and sign-off runs that followed.

.. list-table:: Release 2.0 review findings
   :header-rows: 1
   :widths: 5 33 7 30 25

   * - ID
     - Failing case
     - Severity
     - Fix
     - Cover
   * - C1
     - A delimiter that ends in the first words of the window is scored
       against LLRs of the four words before it. If the hard-decision history
       sat behind the correlator's gate, it would hold the previous burst's
       words, and the burst would be reported missing.
     - High
     - Only the counts and scores are gated. The history, the window flags,
       the stream pipeline and the candidate registers keep the free clock
       (section 12.3).
     - Bench runs alignment, bursts, second_candidate and resets on the gated
       RTL, bit-exact against the model; four-state check.
   * - C2
     - Candidate registers that change outside the search state (clear at a
       descriptor, fallback to candidate 2) would lose their update behind
       the gate, and a drain of four cycles has no margin.
     - Medium
     - The candidate registers are not gated. The state leaves search only
       once the window's last word has reached stage 4, and the stages move
       every cycle, so the counts and scores of every window word are loaded
       in the search state.
     - Bench runs bursts and second_candidate; equivalence of the netlists
       with the RTL.
   * - C3
     - Balanced with the other gates, an SRAM gate would put the macro clock
       at the mean arrival and lose the 50 ps lead of R1, so 4,284 macro
       inputs would miss hold at FF.
     - Medium
     - The SRAM gates are taken off the tree and joined early to a free
       tree net by target (sections 8.4 and 12.2).
     - sram_clocks.txt of the clock tree stage, sign-off hold at FF, hold
       buffer count in the run record.
   * - C4
     - The enable budget rests on chip enables formed from registers; a port
       or a same-cycle address compare on the path would eat it.
     - Medium
     - The claim is reduced to what the RTL shows (registers of the cycle
       before, a few gates of arbitration) and left to timing.
     - Sign-off clock-gating setup and hold at SS and FF in both modes, worst
       paths through the new gates in the run record. A netlist walk of each
       enable's cone was not written.
   * - C5
     - A read-register gate enabled only by a read-record flop stays closed
       in reset, so a register behind it that takes the reset keeps its old
       value.
     - Medium
     - The read registers are not gated in this release (section 12.3).
     - None needed.
   * - C6
     - The floorplan stage solved the outline from the synthesized area, so a
       new netlist would change the die, the pins and the LEF.
     - Medium
     - The die and notch of release 1.0 are fixed in the settings, and
       utilization is only checked against them.
     - make check-floorplan (outline, notch, pin sides).
   * - C7
     - With release 1.1 folded into rtl/, the ECO patches would no longer
       apply and make signoff would fail.
     - Medium
     - The ECO stages leave main. Releases 1.0 and 1.1 are rebuilt from their
       commits (README).
     - make signoff on a clean checkout of main.
   * - C8
     - A stitcher that finds scan flops by master would put the spare SDFH,
       whose clock is tied, on a chain, and scan shift would fail.
     - Medium
     - Spare cells are placed after stitching, and the chain check counts
       scan flops without them.
     - make check-floorplan (chains, balance), make scan-shift.
   * - C9
     - A group is 11 cells, not 12, and one group in every 28 um square of
       59,457 um2 gives at most 76 groups, short of 1%.
     - Low
     - 11 cells a group, one group in every 20 um square (section 12.5).
     - make check-floorplan (spare share of the placed cells).
   * - C10
     - One tie cell drives 21 inputs and the spare flop has no clock; the
       tie net could be repaired, and the flop could show as an unclocked
       register.
     - Low
     - The tie cell and net are kept from repair. The flop is left to the
       sign-off's checks.
     - make check-floorplan (one tie a group), sign-off structure and timing
       checks in the run record.
   * - C11
     - About 1,300 spare cells serve no function of the design.
     - Low
     - They are placed at the block owner's request for metal-only fixes
       (section 12.5).
     - None.
   * - C12
     - The aligner's expected saving cannot be checked from the plan.
     - Low
     - The expectation is restated for the gates built, and the measured
       figure replaces it.
     - Sign-off power on the workload, by group, in the run record.
   * - P1
     - The workload sends codewords at about 84% of the line rate, so the
       SRAM saving is larger than at the line rate (31.6 mW there).
     - Medium
     - The target is set on the sign-off's workload figure, and the plan
       states the rate behind it (section 12.6).
     - None; the figure at the line rate is an estimate.
   * - P2
     - A new placement lets the pin placer order the north and east pins
       anew, so the pins move although they stay on their edges (230 of 372
       in run 22), and the chip's wiring to the block no longer fits.
     - High
     - Every pin is placed from a table of release 1.1's places, and the
       floorplan check holds every pin to it.
     - make check-floorplan (pin_places), run 23.
   * - P3
     - A repair after routing may take a port's buffer out or rebuild the
       logic behind it, so a port meets logic directly (mac_ready in run 22)
       and the chip's drive reaches the block's gates unbuffered.
     - High
     - The net between each pin and its buffer is kept from every repair
       from the repair stage on, once the buffers are placed.
     - Sign-off electrical (port_buffers), run 29.
   * - P4
     - Both modes hold scan_en at a constant, and under that case the flow's
       timer shows the slews of the scan_en tree about 60 ps low, so no
       repair fixes a tree net over the slew limit (330 against 320 ps on a
       lane gate's SE pin in run 25), while a switching scan_en in test
       sees it.
     - High
     - The repair stage lifts the case on scan_en for a design repair with
       15% of the slew limit in hand, then sets it again.
     - Sign-off electrical (slew items in both modes), run 29.

3. Release 2.1 review
=====================

The plan's section 13 (overrun flag in spare cells) was reviewed by reading it
against the requirements and the interface specification before the patch was
written, with cases worked through cycle by cycle. Each row below gives the
failing case, its severity, the fix now in the plan or the reason for none,
and the test or run that covers it.

.. list-table:: Release 2.1 review findings
   :header-rows: 1
   :widths: 5 33 7 30 25

   * - ID
     - Failing case
     - Severity
     - Fix
     - Cover
   * - V1
     - If the written position counted a word one cycle before the macros
       take it, the first write of a word that the loader waits for would
       meet every term of the condition, and the flag would set on nearly
       every codeword at the line rate.
     - High
     - None needed. The written position and the write address advance at
       the edge that writes the word (``brx_alignment_buffer``), so the word
       is not complete in the cycle of its first write. Section 13.2 states it.
     - Bench runs workload, backlog and ready_low on the patched RTL with the
       flag checked at 0 at the end of every run.
   * - V2
     - A toggle clocked from a gated leaf of the loader would miss an event
       at an edge without a read grant, which is every event edge.
     - Medium
     - The read_address leaf is driven by the clk tree's buffers alone. The
       ECO script checks that no clock gate lies on a new flop's clock path
       (section 13.7).
     - ECO stage log; full-rate bench run on the ECO netlist in sign-off.
   * - V3
     - The copy from the toggle to ``overrun_seen`` crosses from the clk to
       the axi_clk tree, whose skew the plan did not give, so hold at FF was
       not argued.
     - Medium
     - The copy passes an inverter, as the existing event counts do, and
       the hold of every crossing path is read from the ECO's timing report.
     - Hold at FF of the crossing paths in the run record; sign-off hold in
       both modes.
   * - V4
     - A new irq term ORed into the D net without the AXI reset would keep
       irq high for one axi_clk cycle into an AXI reset.
     - Medium
     - The new term is gated by the AXI reset, as the old ones are (section
       13.5).
     - Unit testbench, AXI reset alone with the flag and enable set.
   * - V5
     - An event in the last two clk cycles before either reset takes effect
       may or may not set the flag, depending on the phase of axi_clk, and
       the specification gave no outcome.
     - Low
     - The outcome is left open and the plan says so (section 13.5). A core
       reset drops the event's codeword and an AXI reset clears the flag.
     - None, the outcome is open.
   * - V6
     - The written reason for keeping the new flops off the chains was wrong,
       and their cost was understated (irq and s_axi_rdata[5] become unknown
       in a scan test wherever the old terms are 0).
     - Low
     - Section 13.8 gives the reason (release 2.0's chains and patterns are
       kept) and the full cost.
     - make eco-scan-shift through all 16 chains.
   * - V7
     - The qualifying AND takes four gates, not three, and the toggle and
       the crossing each take an XOR2 too, so the patch needs ten XOR2.
     - Low
     - Section 13.6 gives the synthesized counts (80 gates, 10 XOR2).
     - Table of the spares used in the run record.
   * - V8
     - The patch loads 19 nets of release 2.0 and two clock leaf nets, but
       only the new paths were to be timed.
     - Low
     - Sign-off times every path. The run record gives the slack of the
       tapped nets before and after.
     - Sign-off timing; run record.

4. Release 3.0 review
=====================

The changed sections 4.6, 5.1 and 9.1 of the plan (backlog rule, burst queue,
load rate) were reviewed by reading them against the requirements, after the
RTL change had been written, with cases worked through cycle by cycle. Each
row below gives the failing case, its severity, the fix now in the plan or
the reason for none, and the test or run that covers it.

.. list-table:: Release 3.0 review findings
   :header-rows: 1
   :widths: 5 33 7 30 25

   * - ID
     - Failing case
     - Severity
     - Fix
     - Cover
   * - W1
     - The load time while decoding (about four iterations, 1,920 cycles)
       was stated without a derivation. A tighter schedule with fewer idle
       bank cycles would starve the loader and discard slow codewords.
     - High
     - Section 4.6 derives the load time from the schedule's idle bank
       cycles (42 on bank E and 58 on bank O an iteration), about 820
       cycles with the LLRs buffered. A load at the line rate follows the
       input.
     - make schedule-check prints the idle cycles. Bench runs of slow
       codewords at the line rate and at 90% of it.
   * - W2
     - After a load starts near the discard distance only 768 LLRs remain,
       and no rule bounded how long the decoder may keep a bank busy.
     - High
     - Section 4.6 bounds it by the schedule's longest busy run, 72 cycles
       or 640 LLRs at the line rate.
     - make schedule-check prints the run. The loader's overwrite assertion
       is on in every bench run. No run starts a load at the discard
       distance.
   * - W3
     - A one-codeword burst whose later candidate 2 is chosen ends after
       the 26-edge bound, so that bound and the 4-edge bound conflict.
     - Medium
     - mac_burst_ready rises at the later of the two (plan section 5.1,
       interface specification section 3).
     - None. No bench run has a chosen candidate 2 after candidate 1 in a
       one-codeword burst.
   * - W4
     - With bursts waiting in the queue, the plan gave no item fields, and
       the AXI reset was said to complete only the burst in progress.
     - Medium
     - Section 5.1 lists the item fields, each burst keeps its own limit
       and early termination, and every burst taken completes under an AXI
       reset (section 7.2, interface specification section 6).
     - The resets run takes an AXI reset during a burst. No run has bursts
       waiting in the queue at the reset.
   * - W5
     - A mac_ready stall longer than 2^23 LLRs of input wraps the 24-bit
       distance of a waiting codeword, which is then loaded from later
       input instead of being discarded.
     - Medium
     - Release 3.1 counts the age of every waiting position in steps of
       2^20 LLRs, and a burst at 7 steps is discarded (section 5.1).
     - Bench run long_stall, a stall of 1,000,000 cycles.
   * - W6
     - The stall lengths of section 5.1 depend on how the packer's status
       entries are shared, which the plan did not state.
     - Low
     - The figures are given as measured in simulation, with bursts back to
       back at the line rate.
     - Simulation of the stall cases (run record of release 3.0).
   * - W7
     - "Finishes each burst within a few hundred cycles" and "never waits
       for a slot" do not hold while the loader lags.
     - Low
     - Both sentences are replaced. Section 5.1 argues the queue bound from
       the input that a found burst brings.
     - None beyond the bench runs of W1.
   * - W8
     - The cycle at which the backlog condition is taken, and the backlog
       bit when early termination or the limit stops the codeword at the
       same iteration, were not given.
     - Low
     - Section 4.6 gives both. The bit is set only when neither of the
       other rules stops the codeword.
     - Unit testbench of the sequencer (backlog stops), and the bench's
       check of each status against the model.
   * - W9
     - The outcome of a descriptor with count 0 was not defined in the plan.
     - Low
     - The interface specification (section 3) gives it, and mac_burst_ready
       is high again two edges later.
     - The registers run sends a count-0 descriptor and checks that no
       burst starts. The two-edge return is not checked.

5. Release 3.1 review
=====================

The changed sections 4.6 and 5.1 of the plan (backlog rule, age of waiting
positions) were reviewed by reading them, with the interface specification,
against the requirements, after the RTL change had been written, with cases
worked through cycle by cycle. Each row below gives the failing case, its
severity, the fix now in the plan or the reason for none, and the test or
run that covers it.

.. list-table:: Release 3.1 review findings
   :header-rows: 1
   :widths: 5 33 7 30 25

   * - ID
     - Failing case
     - Severity
     - Fix
     - Cover
   * - X1
     - In a burst of four slow codewords with nothing after it, codeword 1
       is stopped after five iterations for a slot that no later codeword
       needs.
     - Medium
     - None. The loader cannot know whether a descriptor follows, and a
       wait at each burst's end would add to its lag behind the input.
       Section 4.6 states the case.
     - None.
   * - X2
     - The loader's lag bound of 640 LLRs rests on the idle count and the
       longest busy run, which a different idle pattern could meet while
       starving the loader, and a candidate-2 load near the discard distance
       has less margin than 768 LLRs.
     - Medium
     - None in this release. The schedule is fixed, and its own pattern is
       what the bench runs.
     - The loader's overwrite assertion in every bench run. No run starts a
       load at the discard distance (W2).
   * - X3
     - The step count must be exact where a burst passes from aligner to
       queue to loader. One lost step lets a distance pass 2^23, and extra
       steps discard live codewords of a long burst.
     - Medium
     - Each holder adds the step of the cycle in which it takes the burst
       (section 5.1), as the RTL does.
     - Bench run long_stall. No run places a step in the cycle of a
       hand-over, and the count is not asserted.
   * - X4
     - The last third of a codeword arrives in 651 cycles at the input
       bound, not 653, and a slot is free 41 cycles after the decision, not
       30.
     - Low
     - Section 4.6 gives both, and the margin of 10 cycles at the 600-cycle
       budget.
     - Bench run failing (no codeword dropped). That the loader never waits
       for a slot is not asserted.
   * - X5
     - The claims of section 4.6 hold for the schedule's 490-cycle
       iteration, not for every iteration within the 600-cycle budget.
     - Low
     - Section 4.6 names the 490-cycle iteration.
     - make schedule-check prints the iteration length.
   * - X6
     - Section 9.1 gives about 1,920 cycles for a load while decoding, and
       section 4.6 about 820.
     - Low
     - Section 9.1 no longer gives a figure and refers to the derivation
       of section 4.6. The load time has not been measured.
     - None.
   * - X7
     - Under the new rule a burst of five slow codewords with llr_valid high
       in every cycle might no longer overrun the alignment buffer, so the
       example of the interface specification (section 2) would be wrong.
     - Low
     - None needed. The full-rate bursts of the bench still overrun, flag
       the overrun and discard a codeword.
     - Bench run backlog (full-rate bursts) and the listed miss
       backlog_fullrate of make bench-misses.
   * - X8
     - mac_burst_ready is said to be high when no burst is in progress,
       which a burst waiting in the aligner for room in the queue contradicts.
     - Low
     - The interface specification (section 3) names that case.
     - Bench run long_stall checks that mac_burst_ready stays low while the
       queue is full.

