Kilauea-RDM design review
=========================

Findings
--------

The block ``rdm`` was reviewed from its plan before design work. Each row
below gives a case that failed on the plan, the change made, and the test or
run that must cover it. Ids O1 to O5 come from the reading of ordinary
operation, L1 to L5 from limits, errors and mode changes, and B1 to B5 from
the budgets. R1 to R6 were found later by reading the plan against the
specification, and M1 and M2 come from the Murphi models. T1 to T3 come from
the review of the rebuilt turbo band buffer. F1 to F6 come from the review
of the revised floorplan, with the banks of each column 10.8 um apart, made
from the requirements and the revised specification alone. The fix names the
section of the specification that now states the rule. Runs named
``test=...`` are testbench runs. The table says which run covers a case, and
the results are kept with the runs.

.. list-table::
   :header-rows: 1
   :widths: 5 8 35 35 17

   * - Id
     - Severity
     - Failing case
     - Fix
     - Covered by
   * - O1
     - high
     - An rv0 transmission with E 19,008 leaves words 1,188 to 1,583 stale, so a later rv2 or a saved buffer adds onto them, and a first-touch write would drop the prior.
     - Every free word holds zero because the bank clear after reset and the formatter's read-and-clear zero it, and the prior is added at the output (Buffer rules, HARQ prior and save).
     - test=harq (rv0 then rv2 of one block with prior and save, a block after a different block on the same banks), test=workload (retransmission with prior), combine_pipeline model
   * - O2
     - high
     - Turbo columns packed across word boundaries cost 154 reads per 16-row band instead of 96, so the drain falls to about 3.2 triplets a beat, and the 12,288-bit band buffer was missing from the area and scan budgets.
     - Each sub-block column starts on a word boundary, giving 1,216 words in 5 banks, and the band buffer is counted in the area, outline and chain count (Storage words, Turbo buffer).
     - test=turbo_sizes (K 6,144 at 4 triplets a beat with ready held high), synthesis report of the turbo formatter's flip-flops
   * - O3
     - high
     - With Ncb 12,672 and E 17,600 at 16QAM, row 3 repeats onto a word 264 cycles before row 0 first reaches it, so a first-touch rule taken from e loses the sum.
     - There is no first-touch rule, and every lane adds onto a zeroed word (Combining).
     - test=repetition (limited buffer with E between 4/3 and 2 times Ncb)
   * - O4
     - medium
     - A second full LDPC block or a moved partition overwrites rows that the previous block has not drained, and priors offered in another order than the output deadlock the streams.
     - The occupancy scoreboard holds a first beat until its rows are free, and priors are taken in lockstep in the HARQ order (Occupancy scoreboard, HARQ prior and save).
     - test=partition (back-to-back full blocks on shared banks), test=harq (a prior offered while a block without prior leaves), both models
   * - O5
     - medium
     - Three saturating contributions +100, +100 and -100 give 27 in one order and 100 in another, so the result depends on an order that was not fixed.
     - The order is the request emission order, which no stall, forwarding or bank conflict changes (Request order and combining).
     - test=repetition under two bank partitions, test=partition, combine_pipeline model
   * - L1
     - high
     - Parity 1 places LDPC on banks 5 to 11 while a parity-0 turbo block still drains banks 7 to 11, and the write-backs overwrite it within 30 cycles.
     - The scoreboard compares physical banks and rows of every block in flight (Occupancy scoreboard).
     - test=partition (partition moved onto draining banks at a slot boundary with both streams running)
   * - L2
     - high
     - A parity-0 block starts while software is at descriptor 60 of 128, later writes get ERROR, and a block can read half of a 64-bit descriptor.
     - Each parity has an armed bit, a first beat of an unarmed parity waits, and a descriptor commits on its high half (Armed bits and block counts, Descriptor commit).
     - test=arming (block offered before arming, write to an armed parity, descriptor read between halves), parity_protocol model
   * - L3
     - high
     - A registered ready still shows 1 in the cycle the reset acts, so a beat is lost, and a synchronized fabric reset drops the first AHB transfer after reset.
     - Core ready and valid are gated by the synchronized core reset, the fabric logic takes ahb_hresetn synchronously, and the pass-through has no reset (Resets).
     - test=core_reset and test=fabric_reset (reset in mid-transfer on every port, AHB write in the first cycle after reset)
   * - L4
     - high
     - With rst_n alone the AHB bus stalls on the crossing and a write lands after reset, and with the fabric reset alone the tables clear under traffic and cross unsynchronized.
     - The tables are on clk behind the crossing, a core access during the core reset gets ERROR, and both resets clear both halves of the crossing (Resets).
     - test=core_reset, test=fabric_reset and test=both_resets (each reset alone in mid-traffic and in each cycle of a crossing transfer)
   * - L5
     - high
     - The turbo band buffer alone exceeds 15 chains of 700 flip-flops and the 16 um east strip.
     - The chain count comes from the first synthesis and the east strip is 30 um wide (Scan, Floorplan).
     - scan shift simulation through every chain, floorplan script (placed utilization of the east strip)
   * - B1
     - high
     - M7 straps fed only at the north and south ends drop 46 mV for the macros alone against a 21 mV limit.
     - The grid is fed at the strap ends on all four edges with M6 and M7 straps on 20 to 24% of tracks, and the drop is measured at placement (Power).
     - placed-design IR drop, strap-share script
   * - B2
     - high
     - 13,000 scan flip-flops take 4,740 um2, so a 6,000 um2 cell estimate misses 50% utilization.
     - The cell estimate is 8,000 um2 and the outline about 180 by 288 um, set at the first synthesis (Floorplan).
     - synthesis report (cell area), floorplan script (utilization)
   * - B3
     - medium
     - 15 chains of 700 hold 10,500 flip-flops against about 13,300.
     - Same fix as L5 (Scan).
     - scan shift simulation through every chain
   * - B4
     - high
     - Loading a full prior before the LLRs takes 1,584 + 3,168 = 4,752 cycles, and a figure started at the first accepted LLR hides it.
     - The prior is added at the output, and the entry figure counts from the first cycle that dmp_valid offers the block (Throughput, HARQ prior and save).
     - test=workload with a retransmitted block (FIGURE ldpc_entry_cycles)
   * - B5
     - medium
     - At 11 banks the two codes share a bank and both address it from row 0.
     - Partition entries carry a row base (Word to bank mapping).
     - test=partition (eleven-bank partition with a shared tail bank), make sim11 (the workload with SOFT_BANKS 11, outside sign-off because the bench may not override parameters)
   * - R1
     - high
     - A draining parity that is still armed takes the first beat of the next slot of the same parity, which then runs with the old slot's descriptor.
     - ARM carries the slot's block count, and the parity closes once that many blocks have been accepted (Buffer rules).
     - test=arming, parity_protocol model
   * - R2
     - high
     - LDPC and turbo blocks that leave together take the HARQ streams out of acceptance order, and a turbo block holding the save stream while it waits for its prior deadlocks an older LDPC block that needs the save stream.
     - A block starts only when it is the oldest block still to use each HARQ stream that it uses (HARQ prior and save).
     - test=harq, parity_protocol model
   * - R3
     - high
     - An asynchronously asserted reset changes the port handshakes inside the neighbours' setup windows.
     - The core reset is asserted and released on clk edges by rdm_reset_sync (Resets).
     - test=core_reset, test=both_resets
   * - R4
     - medium
     - The stated combining order by symbol and then row does not match the 16-lane requests that a row emits, so two readings give different sums.
     - The order is defined as the request emission rule of the input stage (Request order and combining).
     - test=repetition, test=ldpc_sizes
   * - R5
     - high
     - After a core reset the rest of a cut block is taken as a new block.
     - The input and the load stream discard beats until one carries dmp_first or harq_ld_first (Demapper input, Resets).
     - test=core_reset
   * - R6
     - high
     - The plan gives no word-to-bank mapping and no way to fit both full buffers into eleven banks.
     - Words interleave over the logical banks with a tail bank that both codes share at 11 banks (Word to bank mapping).
     - test=partition, make sim11, test=ldpc_sizes, test=turbo_sizes
   * - M1
     - high
     - If the input stage reads the descriptor when the first beat arrives and then waits for the parity to open, as the data-flow steps can be read, a first beat of slot n+2 reads slot n's entry and keeps it after software rearms.
     - The input stage reads the descriptor only once the block's parity is open (Data flow, Armed bits and block counts).
     - test=arming (first beat of the next slot of a parity offered while it drains, then rearm with other descriptors), parity_protocol model
   * - M2
     - low
     - A write that software sends to a parity it believes armed is taken when the parity's last block leaves while the write crosses.
     - The armed bit is sampled when the write reaches the core tables, so software must not rely on the ERROR to protect a finishing parity (Writes to an armed parity).
     - test=arming (write to a parity in the cycles around its last leave)
   * - T1
     - low
     - The rebuilt turbo band buffer: at four banks a K 6,144 block leaves in 1,549 cycles, but the stated cause (half-rate tail reads) predicts 1,537; the stalls come from reads to the bank read in the cycle before.
     - The rule and its effect are stated (Turbo buffer). Pair reads are not reordered.
     - test=turbo_sizes (K 6,144 at four banks with a tail of 192 rows, drain of 1,549 cycles with ready held high)
   * - T2
     - low
     - A turbo block with a prior takes its first load beat about 130 cycles before its first output beat, against the stated rule that ``harq_ld_ready`` is high only while an output beat moves.
     - The prior beats held ahead of the output beat on offer, five with the decoder stalled, are stated (HARQ load and save in the interface description).
     - test=harq, test=workload
   * - T3
     - low
     - The drain figure does not say where it counts from, and back-to-back K 6,144 blocks leave one per 1,663 cycles, not 1,537.
     - The start of the count, the first-beat latency and the back-to-back period are stated (Turbo buffer).
     - test=turbo_sizes (drain figure)
   * - F1
     - high
     - The three banks of a column share one orientation, so each read-data bit has its pins on the two outer banks 189.6 um apart in y, and columns A and D put them 119 um apart in x. A combiner read register is therefore at least 94.8 + 59.5 = 154.3 um from one of them wherever it is placed, against the 150 um that the plan's 100 ps of wire covers (145.7 um before the revision), and the plan budgets no other part of the cycle.
     - Register the merged read data of each crossbar channel inside that channel and select between the two channels after the register, which keeps the combine loop's cycle count and puts the farthest pin about 111 um away, or keep the gaps at 6.5 um or less. A new Timing budget section must derive the bank read from clock to output, wire, merge and setup at SS within 915 ps (Floorplan, Row channels between the banks).
     - sign-off setup at SS with extracted parasitics (reads from the outer banks of columns A and D into the combiner), placed-design timing report of the same paths
   * - F2
     - high
     - The one-cycle grant from registered requests and the write-back through the address and write crossbar drive the enables, rows and 128-bit write data of all twelve banks from the spine. A request or write-data register there is at least 154.3 um from the pins of an outer bank of column A or D, and the plan states no bound for these paths.
     - Duplicate the registered requests and the write-back data for each crossbar channel, and place each copy with the grant logic of its six banks in that channel, which keeps the one-cycle grant and brings the farthest pin to about 111 um. The grant and write paths go into the timing budget of F1.
     - sign-off setup at SS with extracted parasitics (grant and write paths to the outer banks of columns A and D), test=workload (cycle counts unchanged), combine_pipeline model
   * - F3
     - medium
     - The read crossbar holds no flip-flops and both formatter fetch ports end in the east strip, so a fetch from an outer bank of column A crosses at least 135 um in x and 94.8 um in y, 229.8 um in one cycle, unless the data is registered on the way. The plan does not say where the read and clear interface spends its latency of at least two cycles.
     - Register the read data of each fetch port in its crossbar channel or in the spine, and state the stage in Internal interfaces and in the timing budget.
     - sign-off setup at SS with extracted parasitics (reads from column A into the formatters), test=ldpc_sizes and test=turbo_sizes (drain figures with the added stage)
   * - F4
     - medium
     - The descriptor tables (16.72 by 21.6 um) fit the 21 um spine only one above the other, 43.2 um tall, but the strip south of the stack is now 33.8 um, so the upper table stands about 9.4 um beside the south banks of columns B and C (0.7 um before the revision). The 2.1 um slots on either side are closed by the 1 um keep-outs, which leaves no rows there for access to the table's side pins or for the spine's nets on M2 to M4 to the AHB slave and crossing below.
     - Place both tables side by side in the strip south of the stack, below the spine and the south ends of columns B and C (33.4 um wide with a pin channel inside 55 um, 21.6 um tall inside 33.8 um), and give their positions and pin edges in the Floorplan section.
     - floorplan script (macro positions and keep-outs), flow through global placement in CI (illegal macro), sign-off routing and DRC around the tables, the IR check of F5
   * - F5
     - medium
     - The Bump feed figures (run ir-3, 19.0 mV on VSS at a descriptor table against 21 mV) were measured before the banks and the south strip moved, and the 2 mV margin is less than the 4 to 5 mV that the section puts down to the tables. Bumps of one net must stay 50 um apart, so no pitch below 35.4 um is allowed and the feed has no finer lattice to fall back on.
     - Measure the 36 um lattice again on the revised placement, restate the table, and name a fallback within the 25% strap share for a rail that passes 21 mV (Bump feed).
     - sign-off static IR drop with the 36 um lattice on the revised database, placed-design IR drop
   * - F6
     - low
     - The revision was made to relieve M5 beside the bank pins of column B (0.95 to 1.09 of its tracks) and the 1,266 nets taken round a column, but the global-route table gives only overflow, wire length and M3 and M6 usage, and overflow was already 0 before. The section therefore does not show that the congestion it cites is gone.
     - Add M5 usage at the bank pin edges of column B and the count of nets detoured round a column to the table, for both floorplans (Row channels between the banks).
     - global route of the revised floorplan (M5 usage by region, detoured nets)

Model checking
--------------

Two Murphi models under ``model/murphi`` check the protocols before the RTL.
You run them with ``scripts/run_models.sh``, which ``make model`` calls. The
script compiles rumur's C output with ``-O2 -mcx16``, runs each model for at
most 300 seconds on 4 threads, and fails on any error, time-out or missing
tool. It then seeds five faults into each model and fails unless every one
of them is caught.

``combine_pipeline.m`` follows the six-cycle read-modify-write cycle by
cycle. It has one bank of two words, values saturating at -2 and +1, LLRs of
+1 and -1, two scoreboard entries and one formatter. The input may offer a
block on either row or both rows, and a request for any word of its block,
in any cycle. Write-backs and the formatter's clears block other accesses to
their bank, the combiner's read wins over the formatter's read, and stage 4
forwards from stage 5 and from the previous cycle's write. A block joins the
formatter queue in the cycle after its last write-back. The formatter reads
a word when the bank is free and clears it three cycles later, and the block
leaves once the decoder has taken the last beat, at least two cycles after
the last read.

``parity_protocol.m`` treats software, the core tables, the input stage, the
formatters, the HARQ source and the save stream as processes that exchange
messages. Slot ``n`` has parity ``n mod 2`` and holds 2 blocks for slots 0
and 1 and 1 block for slots 2 and 3 of a repeating cycle of four. Software
writes each descriptor with any code, prior and save, arms with the count,
and writes stale descriptors to a parity that it knows to be armed. A
message that a state does not expect, such as a ``parity_done`` for a parity
that software did not arm or a prior with another block's tag, is an error.

=======================  =====================================================
Model                    Checks
=======================  =====================================================
``combine_pipeline.m``   every word read by the formatter equals the
                         saturating sum of its requests in acceptance order,
                         every combiner operand equals that sum so far, no
                         formatter read before the word's last write-back, a
                         word is zero before a new block reads it, one block
                         owns a word at a time, one access per bank and
                         cycle, no deadlock
``parity_protocol.m``    no block accepted with a descriptor of another slot,
                         writes to an armed parity refused, armed bit cleared
                         only after the counted blocks have left, HARQ streams
                         and decoder ports in acceptance order, no deadlock
=======================  =====================================================

The last run of the script gave these results.

=============================  ==========  ====================  ===========
Run                            Result      States                Time
=============================  ==========  ====================  ===========
``combine_pipeline.m``         no error    2,013,637             67 s
``parity_protocol.m``          no error    15,681,846            36 s
10 seeded faults               all caught  under 30,000 each     under 1 s
=============================  ==========  ====================  ===========

The seeded faults of ``combine_pipeline.m`` are forwarding from stage 5
only, reads granted beside a due write, queue entry at the last grant, a
scoreboard without rows, and a read without its clear. Those of
``parity_protocol.m`` are the descriptor read before the parity opens
(counterexample M1), no block count, writes taken on an armed parity, the
armed bit cleared at the last acceptance, and formatters that start without
the HARQ turn.

What the models leave out
~~~~~~~~~~~~~~~~~~~~~~~~~

A run with two banks of two words did not finish within ten minutes, so the
pipeline model was cut to one bank. It therefore leaves out grants on two
banks in one cycle, a write-back and a clear landing on different banks
together, and the second formatter with its fixed priority. It has no lane
masks, rotation, tail accesses, prior, bank clear after reset or core reset,
and the request queue of the input stage is not modelled.

The message model has no bank rows, so the scoreboard is only its entry
count. Priors and saves are one message for each block, the HARQ source
sends a prior only after its block is accepted, and the AHB crossing is a
single outstanding access. Resets, descriptor halves, ``length_error`` and
``prior_error`` recovery, and the layout and partition registers are not
modelled. Software's interrupt handler runs only between accesses, so a
``parity_done`` that comes before the ARM response waits for it.
