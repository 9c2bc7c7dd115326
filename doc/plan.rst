Kilauea-RDM specification
=========================

Design
------

The block ``rdm`` is the uplink de-rate matcher and HARQ combiner of a
multimode LTE/NR base-station baseband. It takes demapped LLRs from the
demapper on the west edge, rebuilds each code block's circular buffer in the
soft banks, combines repetitions there by saturating addition, adds the HARQ
prior as the block leaves, and sends every code block east in decoder order
at its full mother-code length. A 256-bit fronthaul sample bus passes
straight through from west to east in exactly two cycles. Software sets up
each slot through a 32-bit AHB-Lite slave on the 400 MHz fabric clock.

The block runs on two clocks. The core clock ``clk`` (943 ps) runs every
unit but the AHB slave and the fabric half of the crossing, which run on
``hclk`` (2.5 ns). The two clocks are asynchronous.

The block is closed flat on ASAP7 with signal routing on M2 to M7. Nothing is
drawn on M8, M9, V7 or V8.

Sizes
~~~~~

============================  ==========================================
Item                          Value
============================  ==========================================
LLR width                     8 bits, two's complement, positive means 0
Soft banks                    ``SOFT_BANKS`` (11 or 12), fakeram_256x128
Soft bank word                16 LLRs, lane ``l`` in bits ``8l+7:8l``
Descriptor tables             2 (one per slot parity), fakeram7_128x64
Layouts per parity            8
Logical banks per layout      8 (up to 7 interleaved and one tail)
Descriptors per parity        128
Blocks in flight              8
LDPC lifting size Zc          2 to 384, both base graphs
Turbo block size K            40 to 6,144 (the LTE sizes)
Modulation order Qm           1, 2, 4, 6, 8 (LDPC), none for turbo
Rate-matched length E         1 to 131,071 LLRs, a multiple of Qm
============================  ==========================================

A full LDPC buffer (BG1, Zc 384, Ncb 25,344) takes 1,584 words. A full turbo
buffer (K 6,144) takes 1,216 words (see `Turbo buffer`_). Together they need
2,800 of the 3,072 words of twelve banks, or 2,800 of 2,816 words of eleven.

Data flow
---------

A code block moves through these steps.

1. The demapper offers the block's first beat, marked by ``dmp_first``, with
   its tag (slot parity in bit 7, descriptor index in bits 6:0). The input
   stage waits until the block's parity is open, then reads the descriptor
   and its layout, and waits until the block's bank rows are free of every
   block in flight. The block is then *accepted*. Because the descriptor is
   read only once the parity is open, it cannot change before acceptance.
2. The input stage takes the block's ``ceil(E/8)`` beats, undoes the NR bit
   interleaver, walks the circular buffer from ``k0``, skips null and filler
   positions, and sends word-aligned requests of up to 16 lanes to the
   combiner.
3. The combiner adds each request's LLRs onto the bank word by saturating
   read-modify-write. A word that no LLR reaches stays zero.
4. After the block's last write-back, the block joins its formatter's queue
   (LDPC or turbo).
5. The formatter reads every word of the block once, clears it, and sends
   the block in decoder order. The HARQ prior, if the descriptor asks for
   one, is added lane by lane as the beat leaves. If the descriptor asks for
   a save, each beat also goes out on the save stream.
6. A block *leaves* once its last beat has been taken and its last word
   cleared. A combiner access to that bank can delay the clear. The block's
   rows are then free and its parity counts it.

Numbering and rate matching
---------------------------

The block follows TS 38.212 section 5.4.2 (LDPC) and TS 36.212 section
5.1.4.1 (turbo) in reverse. This section fixes the receiver's terms.

Arrival order and bit interleaving
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

LLR ``n`` of a block (``n`` = 0 to E-1) is lane ``n mod 8`` of beat
``n div 8``. In the last beat, lanes at and above ``E - 8*(beats-1)`` are
ignored.

For LDPC, the NR bit interleaver wrote E bits into Qm rows of
``L = E / Qm`` bits and read them out column by column. LLR ``n`` therefore
belongs to symbol ``s = n div Qm`` and row ``i = n mod Qm``, and its
rate-matched index is ``e = i*L + s``. For turbo there is no bit
interleaver: the layout's Qm is ignored and taken as 1, so ``e = n``.

Circular buffer positions
~~~~~~~~~~~~~~~~~~~~~~~~~

Rate-matched index ``e`` lands on circular-buffer position ``pos(e)``: the
``e``-th position, counted from 0, of the walk that starts at ``k0``, steps
by one, wraps at the buffer length, and skips null positions.

For LDPC the buffer length is Ncb and the null positions are the filler
range ``filler_start`` to ``filler_start + filler_count - 1`` (that is,
``K' - 2Zc`` to ``K - 2Zc - 1``). The start is
``k0 = floor(c * Ncb / (Nz * Zc)) * Zc`` with ``Nz`` = 66 for BG1 and 50 for
BG2, and ``c`` taken from this table.

====  =====  =====
rv    BG1    BG2
====  =====  =====
0     0      0
1     17     13
2     33     25
3     56     43
====  =====  =====

For turbo, with ``D = K + 4``, ``R = ceil(D/32)``, ``ND = 32R - D`` and
``Kpi = 32R``, the buffer length is ``Kw = 3 Kpi`` (uplink, Ncb = Kw), and
``k0 = R * (24 rv + 2)``. Position ``k`` is null when it carries a dummy or
filler bit. Let ``P`` be the column permutation of TS 36.212 table
5.1.4-1.

- For ``k < Kpi``: column ``j = k div R``, row ``r = k mod R``, stream
  ``v0``. Null if ``P(j) + 32r < ND + F``.
- For ``k >= Kpi``: ``t = k - Kpi``, column ``j = t div 2R``, offset
  ``o = t mod 2R``, row ``r = o div 2``. Even ``o`` is stream ``v1``, null if
  ``P(j) + 32r < ND + F``. Odd ``o`` is stream ``v2``, null if
  ``(P(j) + 32r + 1) mod Kpi < ND``.

Storage words
~~~~~~~~~~~~~

A block's buffer is a run of *storage words*, 16 LLRs each.

- LDPC: position ``p`` is lane ``p mod 16`` of word ``p div 16``. The block
  uses ``words = ceil(Ncb/16)``.
- Turbo: every sub-block column starts on a word boundary. With
  ``Rw = ceil(R/16)`` and ``Pw = ceil(R/8)``, position ``k < Kpi`` is lane
  ``r mod 16`` of word ``j*Rw + r div 16``, and position ``k >= Kpi`` is lane
  ``o mod 16`` of word ``32 Rw + j*Pw + o div 16``. The block uses
  ``words = 32 (Rw + Pw)``. For K 6,144 this is 32 x 13 + 32 x 25 = 1,216.

Lanes of a word that hold no position (past Ncb, past a column's end) are
never written and stay zero. Every buffer has more than 16 valid positions,
so a request never holds one position twice.

Word to bank mapping
~~~~~~~~~~~~~~~~~~~~

A layout names ``banks`` interleaved logical banks (1 to 7) and ``rows``
rows in each of them (1 to 256). Storage word ``w`` lies in logical bank
``b`` at logical row ``q``:

- if ``w < banks * rows``: ``b = w mod banks``, ``q = w div banks``;
- otherwise (the tail): ``b = banks``, ``q = w - banks * rows``.

The partition entry ``b`` of the block's layout and parity gives a physical
bank and a row base. The word is stored at physical row
``(row_base + start_row + q) mod 256``, where ``start_row`` comes from the
block's descriptor. Software must keep every used row inside the bank (no
wrap) and map the logical banks of one layout to different physical banks.

The scoreboard reads the eight partition entries of the block's layout and
parity once, at acceptance, and keeps a copy in the block's scoreboard
entry. The combiner's and the formatters' requests carry the number of that
entry and are remapped from the copy. The copy equals the table for as long
as the block is in flight, since the tables of an armed parity take no
writes. Only acceptance and the register read decode the whole table, which
keeps its 1,536 bits off the remap paths.

The mapping serves both bank counts. At twelve banks a full LDPC layout uses
``banks`` 7, ``rows`` 227 and no tail, and a full turbo layout ``banks`` 5,
``rows`` 244. At eleven banks LDPC uses ``banks`` 6, ``rows`` 256 and a tail
of 48 rows, and turbo ``banks`` 4, ``rows`` 256 and a tail of 192 rows. Both
tails share one physical bank, with row bases 0 and 48. A tail word needs two
accesses (read and write, or read and clear) on one single-port bank, so the
tail runs at half the word rate. With 48 rows for LDPC this costs at most 48
cycles at the output and nothing at the input, whose rate is half a word a
cycle.

Request order and combining
---------------------------

The order in which LLRs reach a position decides the result, since
saturating addition is not associative. The order is fixed in terms of the
data, as the sequence of requests that the input stage emits.

Transpose groups
~~~~~~~~~~~~~~~~

Group ``g`` holds symbols ``16g`` to ``min(16g+15, L-1)``, so a block has
``G = ceil(L/16)`` groups. Row ``i``'s *segment* of group ``g`` is the LLRs
``e = i*L + 16g`` onward, one per symbol of the group, in ``e`` order. After
the last LLR of group ``g`` has arrived, the input stage emits the requests
of row 0's segment, then row 1's, up to row Qm-1. Groups follow in order.

Requests of one segment
~~~~~~~~~~~~~~~~~~~~~~~

A *run* is a maximal sequence of consecutive LLRs of the segment, in ``e``
order, whose positions lie in one storage word. Each row keeps one *carry*,
a run held back from an earlier segment, empty at the block's start. For a
segment with runs ``r1`` to ``rm``:

1. If the carry is not empty and lies in ``r1``'s word, it is merged into
   ``r1``. Otherwise a non-empty carry is emitted as a request of its own.
2. Runs ``r1`` to ``r(m-1)`` are emitted in order.
3. In the row's last segment (group ``G-1``), ``rm`` is emitted and the
   carry is left empty. Otherwise ``rm`` is emitted if it holds lane 15, and
   becomes the carry if not.

Each request holds one word, a lane mask, and the LLRs of the masked lanes.
In the steady state every segment yields one full-word request, so a row's
run of 16 LLRs costs one read and one write.

Combining
~~~~~~~~~

Requests are combined strictly in emission order. For each masked lane the
combiner computes ``sat(old + llr)``, where ``sat`` clamps to -128 and +127.
Every word starts at zero, so the first request to reach a word writes its
own LLRs. No stall, forwarding or bank conflict reorders requests.

As an example, take BG2, Zc 16, no filler, Ncb 800, Qm 4, E 3,220 and rv 0,
so each row holds 805 LLRs and positions 14 and 814 coincide after the wrap.
Position 14 is reached by row 0 at symbol 14 (group 0), row 1 at symbol 9
(group 0) and row 2 at symbol 4 (group 0), and later by row 3 at symbol
799 and row 2 at symbol 804. Within group 0, row 0's request
comes first, then row 1's, then row 2's. With LLRs +100, +100 and -100 and
zero for the later hits, the word holds ``sat(sat(100+100) - 100) = 27``.

Output
------

Each formatter reads each of the block's words once and clears it, and sends
the block at its full mother-code length.

LDPC order
~~~~~~~~~~

The codeword has ``Ncol`` circulants of Zc LLRs (68 for BG1, 52 for BG2).
Circulant ``c`` leaves as ``ceil(Zc/16)`` beats. Beat ``s`` of circulant
``c`` carries in lane ``l`` the value of codeword bit
``x = 16s + l`` of that circulant, for ``x < Zc``, and zero in the lanes
above Zc. Each circulant therefore starts on lane 0 of a new beat, which
needs a lane rotation of ``((c-2)*Zc) mod 16`` on the words read.

The value of codeword bit ``x`` of circulant ``c``:

- circulants 0 and 1 are punctured: 0;
- otherwise, with ``p = (c-2)*Zc + x``: +127 if ``p`` is a filler position,
  0 if ``p >= Ncb``, else the buffer value at ``p``.

A block has ``Ncol * ceil(Zc/16)`` beats (1,632 for BG1 at Zc 384).

Turbo order
~~~~~~~~~~~

The block leaves as ``D/4`` beats of four triplets, for ``k`` = 0 to D-1 in
order (D is a multiple of 4 for every LTE size). Triplet ``t`` of a beat
occupies bits ``24t+23:24t``: systematic in 7:0, parity 1 in 15:8 and parity
2 in 23:16. With ``m = k + ND``:

- systematic ``d0(k)``: stream ``v0`` at column ``P^-1(m mod 32)``, row
  ``m div 32``;
- parity 1 ``d1(k)``: stream ``v1`` at the same column and row;
- parity 2 ``d2(k)``: stream ``v2`` at column ``P^-1((m-1) mod 32)``, row
  ``(m-1) div 32``.

For ``k < F``, ``d0`` and ``d1`` are +127 (filler bits are known zeros).

Turbo buffer
~~~~~~~~~~~~

The turbo formatter reads a band of 16 rows at a time: 32 systematic words
and 64 parity words, which it reorders through a band buffer of
16 x 32 x 3 LLRs (12,288 bits of flip-flops). The buffer is six shift
arrays of 16 x 16 LLRs, one for each stream and each half of the sub-block
columns (0 to 15 and 16 to 31). An array shifts as a whole, up by one row
or left by one column, and the output reads only its top row or its left
column.

A band in row mode leaves from the top row, and the shift after each row
frees row 15. Into that row the formatter writes one column pair of the
next band, columns c and c + 16 with their systematic, even and odd parity
words. After 16 rows the next band stands transposed and leaves in column
mode from the left column, while the band after it enters column 15. The
modes alternate by band. The first band of a block fills the array before
the first beat, and the formatter reads up to five words ahead of the
array, so the next band is read while the current band drains.

With ``turbo_ready`` held high, a K 6,144 block at five banks leaves in
1,537 cycles for its 1,537 beats, counted from its first valid beat. The
first beat comes about 128 cycles after the HARQ turn (setup and the first
15 column pairs), and pair 15 loads while row 0 leaves. The next block's
setup starts when the last beat issues, so two K 6,144 blocks with ready
held high leave one every 1,663 cycles.

A formatter read to the bank that it read in the cycle before waits one
cycle for that read's clear. At four banks some column pairs hold three
such successions and need 9 cycles against a row of 8, so a K 6,144 block
with a tail of 192 rows leaves in 1,549 cycles.

Parity 2 of a row's first column is the last parity-2 value of the row
before, which the formatter keeps, also from one band to the next.

HARQ prior and save
~~~~~~~~~~~~~~~~~~~

A block whose descriptor sets ``prior`` takes one beat of the load stream for
each output beat, in lockstep, with the same lane layout as the output (for
turbo, bits 95:0). Each output lane is ``sat(prior + value)``. Lanes that
carry no codeword bit stay zero. A block without a prior never waits for the
load stream.

A block whose descriptor sets ``save`` sends each output beat, as it leaves,
on the save stream too (turbo beats zero-extended to 128 bits). An output
beat completes when both the decoder and the save stream have taken it, in
any order. The next beat is offered on neither port until both have taken
the current one.

Both HARQ streams carry whole blocks in the order in which the blocks were
accepted, across both codes. A block may start to leave only when it is the
oldest block still to use each HARQ stream that it uses. The HARQ source must
therefore send priors in acceptance order. The first load beat of a block
carries ``harq_ld_first`` and the block's tag. A tag that differs, a
``harq_ld_first`` missing from the block's first beat or set on another,
or a ``harq_ld_last`` on another beat than the block's last, sets the
``prior_error`` interrupt. The beats are still used, so the streams never
stall on a wrong tag.

Buffer rules
------------

These rules make the output independent of the bank partition.

Zero on free
  After the core reset the block writes zero to every word of every soft
  bank (256 cycles, all banks together) before ``dmp_ready`` can rise. Each
  formatter clears every word after its read. The combiner therefore always
  adds.

Occupancy scoreboard
  The scoreboard holds each block from acceptance until it leaves, with the
  physical rows that it uses in each bank (``rows`` rows in each interleaved
  logical bank, ``words - banks*rows`` in the tail). A block is accepted only
  when none of its rows is held by a block in flight and one of the eight
  entries is free. A partition that moves onto a draining block therefore
  waits instead of overwriting it.

Armed bits and block counts
  Software writes a parity's layouts, partitions and descriptors while the
  parity is not armed, then writes the parity's ARM register with the number
  of blocks in the slot, which arms it. An armed parity is *open* until that
  many of its blocks have been accepted, and then *closed*: a further first
  beat of that parity waits. The armed bit clears when that many blocks have
  left, and the ``parity_done`` interrupt rises. A first beat of a parity
  that is not armed waits at the input.

Writes to an armed parity
  A write to the layout, partition or descriptor registers of an armed
  parity, or to its ARM register, gets an ERROR response and changes
  nothing. The armed bit is sampled when the write reaches the core
  tables, so a write that crosses while the parity's last block leaves is
  taken. Software must not rely on ERROR to protect a parity that is
  finishing.

Descriptor commit
  A descriptor is 64 bits. Its low half is staged. The write of its high
  half commits both halves to the descriptor table in one SRAM write. A
  read of either half returns the committed table entry. One staged low
  half serves every descriptor of both parities, so write a descriptor's
  DESC_LO and then its DESC_HI. A DESC_LO write that gets ERROR leaves the
  staged half as it was.

Layouts, partitions and descriptors
-----------------------------------

The register map and field layouts are in the interface description. The
fields that the data flow uses are these.

Layout (per parity, 8 of them)
  ``code`` (0 LDPC, 1 turbo), ``bg`` (0 BG1, 1 BG2), ``qm``, ``banks``,
  ``rows``, ``zc``, ``k`` (turbo K), ``ncb``, ``words``, ``filler_start``
  and ``filler_count`` (LDPC ``K'-2Zc`` and ``K-K'``; turbo only
  ``filler_count``, which is F).

Partition (per parity and layout, 8 entries)
  ``bank`` (physical bank) and ``row_base``.

Descriptor (per parity, 128 of them)
  ``layout``, ``rv``, ``prior``, ``save``, ``start_row`` and ``e``.

Software computes ``words``, ``filler_start`` and ``filler_count`` from the
code geometry. The block takes them as given. It ignores the fields that a
code does not use (``k`` for LDPC, and ``bg``, ``qm``, ``zc``, ``ncb`` and
``filler_start`` for turbo), so they may hold any value.

Throughput
----------

The input takes 8 LLRs a cycle while its requests carry whole words, as they
do for LDPC blocks and large turbo blocks. A turbo block's runs end at each
sub-block column, so smaller turbo blocks enter more slowly, about one beat
in 2.4 cycles at K 512 and one in 19.5 at K 40 (run rate-1). A full LDPC
block (25,344 LLRs) takes 3,168 beats, and the limit of 3,400 cycles from
the first cycle that ``dmp_valid`` offers the block to the acceptance of its
last beat leaves 232 cycles for the descriptor fetch, the scoreboard check,
``k0`` and the row starts, and conflicts. On blocks whose requests carry
whole words, the input makes about half a word request a cycle, one read and
one write, spread over the interleaved banks. With the two codes on
different banks the LDPC input never meets a turbo drain.

Back-to-back full LDPC blocks use the same seven banks, so block ``n+1`` is
accepted only after block ``n`` has left: about 3,168 input cycles, the
pipeline flush, and 1,632 output beats. With the decoder always ready,
back-to-back full LDPC blocks leave one every 4,889 cycles at twelve banks
and one every 4,932 at eleven. Blocks on disjoint rows overlap their input
and output.

The LDPC formatter reads one word a beat. With ``ldpc_ready`` held high, a
full LDPC block (BG1, Zc 384) leaves in 1,632 cycles from its first valid
beat at twelve banks, and in at most 1,680 with the 48-row tail at eleven.
The turbo formatter needs 96 reads for each band of 128 beats.

Resets
------

Core reset ``rst_n``
  ``rst_n`` is synchronized by two plain flip-flops in ``rdm_reset_sync``,
  so that the core reset is asserted and released on ``clk`` edges. Every
  core flip-flop that needs a reset takes it synchronously from that output,
  and every core ready and outgoing valid is gated by it, so the ports
  change only at clock edges. The core reset empties every queue and
  pipeline, clears the armed bits and counts, and restarts the 256-cycle
  clear of the soft banks. Layout and partition registers and the
  descriptor tables keep their contents, which software must rewrite before
  it arms a parity. After the core reset the input stage and the load stream
  discard beats until one is marked first, so a block cut by the reset is
  never taken as a new block. While the core is in reset, the AHB slave
  answers every core access, including one already waiting, with ERROR. A
  write that gets ERROR because of the core reset may have taken effect.
  The minimum length of ``rst_n`` is 16 ``clk`` cycles, which covers the
  synchronizer, the longest pipeline and the crossing's round trip through
  the ``hclk`` synchronizers. ``hclk`` may stop while the bus is idle, but
  it must run while ``rst_n`` is low, as ``clk`` must.

Fabric reset ``ahb_hresetn``
  ``ahb_hresetn`` is released synchronously to ``hclk`` by the system, as
  AHB requires, and the fabric logic uses it as a synchronous reset. A
  transfer in the first cycle after it ends is taken. It clears the AHB
  slave, the interrupt enable and status, and both halves of the crossing. A
  core access that was crossing when the fabric reset came either completes
  in the core in full or not at all. The core and its traffic continue. The
  minimum length of ``ahb_hresetn`` is 4 ``hclk`` cycles.

The fronthaul pass-through has no reset.

Clocking
--------

``clk`` clocks every core unit and the SRAMs, whose clock pins hang on the
register tree. ``hclk`` clocks the AHB slave and the fabric half of the
crossing. The crossing is a request and acknowledge handshake whose data is
held stable while the request is pending, so only the request and
acknowledge bits pass through two-flop synchronizers. Clock gates
(``rdm_clock_gate``) cut the clock to the large register arrays when they are
not written.

Clock tree budget
~~~~~~~~~~~~~~~~~

The ``clk`` tree must reach every sink, SRAM clock pins included, within
350 ps at SS. It has seven stages: the port buffer, the root, two node
levels, the tap, the gate clone or leaf buffer, and the register's clock
pin. The budget below follows the path to the latest sink. The planned
column is the tree of 128 taps with a trunk of double width and spacing on
M4 to M7, on global-route parasitics (run cts-8). The last column is the
release's tree of 64 taps, on placement parasitics with the flow's M5 clock
model.

=====================================  =========  ===============  ============
Stage                                  Budget     Planned, global  Release,
                                                  route            placement
=====================================  =========  ===============  ============
Clock port and port buffer             40 ps      39.6 ps          38.7 ps
Root, with the wire from the port      60 ps      64.3 ps          78.2 ps
First node level                       75 ps      83.0 ps          108.6 ps
Second node level                      50 ps      54.0 ps          40.7 ps
Tap                                    60 ps      62.8 ps          44.4 ps
Gate clone or leaf buffer, with wire   55 ps      55.2 ps          184.4 ps
Register clock pin                     10 ps      7.2 ps           4.4 ps
Latest sink                            350 ps     366.3 ps         499.4 ps
=====================================  =========  ===============  ============

The wide trunk takes most of the resistance out of the long node nets, and
the taps at eight per node halve each tap's span and load, which was the
release's slowest stage. The planned tree still misses the budget by about
16 ps at the root and the first node level. Meeting it with margin needs one
stage fewer, which a tree of fewer, stronger levels did not give (run
cts-8), so the figure stays open.

Scan
----

Scan flip-flops are swapped in after synthesis and stitched by placement into
chains of at most 700 flip-flops, one of them on ``hclk``. The chain count
is set from the flip-flop count of the first synthesis. No chain ends on a
synchronizer's first stage. The synchronizer flip-flops stay in the chains.

Floorplan
---------

The core is 213.0 um wide and 341.3 um tall (1.6 to 1), at 50% starting
utilization with the scan flops and the macros counted. The banks stand in
four columns of three, with pins facing two crossbar channels, and the
combiner, arbiter and core tables in a spine between them. The descriptor
tables sit at the south end of the spine. The x positions below are those
of the flow, from the die's west edge (217.3 um wide with its margins).

=================  ========================================================
x (um)             Contents
=================  ========================================================
0 to 23            demapper port, input stage, pass-through stage 1
23 to 40           bank column A (mirrored, pins east)
40 to 72           channel 1: crossbar for columns A and B
72 to 89           bank column B (pins west)
89 to 110          spine: arbiter, combiner, core tables, descriptor tables
110 to 127         bank column C (mirrored, pins east)
127 to 159         channel 2: crossbar for columns C and D
159 to 175         bank column D (pins west)
175 to 217         turbo band buffer, LDPC formatter, HARQ, pass-through 2
=================  ========================================================

Each crossbar channel merges the read data of its six banks for each of the
three read ports (the combiner and the two formatter fetches) beside the
bank pins, so that one 128-bit bus per port, not one per bank, crosses the
bank columns.

The HARQ ports are on the north edge, the AHB slave and crossing on the
south edge. The fronthaul bus enters on the west and leaves on the east in
one bit order, and crosses the die on M6.

Row channels between the banks
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Only M5, M6 and M7 cross a bank, and M5 and M7 run north to south, so a
column of three touching banks is a wall 252 um tall that east-west nets
cross on M6 alone. In the first routed design (grt-6) the global router's
demand on M6 over column B was 0.53 to 0.65 of the raw tracks, against
about 0.75 left by the straps, or about 2,000 crossing nets. M5 beside the
bank pins of column B, where those nets climb from M4, was at 0.95 to 1.09
of its tracks, while M7 there stood at 0.4. The router took 1,266 nets
round a column, by more than twice their box plus 50 um.

The banks of each column therefore stand 10.8 um apart. Each channel holds
8.8 um of rows between the keep-outs and gives east-west nets 225 tracks
on M4 and about 126 free tracks on M6 with no climb beside the bank pins,
so that the two channels of a column can take about 700 of the crossings,
a third of column B's. The stack grows from 256.3 to 273.6 um and leaves
33.8 um north and south of it. The outer banks move 8.6 um further from
the middle row, which the read path's 100 ps of wire for up to 150 um
covers.

============================  ===========  ===========  ===========
At global route               grt-6        10.8 um      17.3 um
============================  ===========  ===========  ===========
Overflow                      0            0            11
Wire length                   1.90 m       1.86 m       2.35 m
M3 / M6 usage                 55.8 / 30.3  52.1 / 27.8  60.8 / 32.8
M5 beside column B's pins     0.95 to 1.1  0.94 to 1.1  n/a
Nets detoured                 1,266        1,842        n/a
Longest detour                584 um       476 um       n/a
Setup WNS                     -301 ps      -75 ps       n/a
============================  ===========  ===========  ===========

The channels relieve M6 over the columns, but M5 beside the bank pins of
column B stays full and more nets are detoured, though none as far as
before, so the climb beside the pins is still the narrow point. Channels of
17.3 um, with the descriptor tables moved out of the spine, overflowed
(grt-7).

Power
-----

The grid has M1 and M2 rails, M5 straps, and M6 and M7 straps on at most 25%
of their tracks. It meets the chip's M6 and M7 mesh at the strap ends on all
four edges, and the chip feeds it through flip-chip bumps on its M7 straps.
The static drop limit is 3% per rail, with 3 mW per soft bank and 1 mW per
descriptor table assumed.

Bump feed
~~~~~~~~~

Nothing lies above M7 on the seven-layer stack, so the power bumps land on
the block's M7 straps. They form a square lattice centred on the die, with
VDD and VSS alternating as on a checkerboard and VDD at the south-west site.
The pitch is the distance between neighbouring bumps along x and y, so two
bumps of one net lie the pitch times 1.414 apart, which must be at least
50 um. Each site moves along x onto the nearest M7 strap of its net, at
most 2.7 um away. Fed only at the strap ends, the block drops 9.61% on VDD
and 9.26% on VSS at placement (run ir-2), so the chip must give it the bumps.

Sign-off's power on the workload is 110.95 mW at TT and 0.7 V, 79.87 mW of
it in the 14 SRAMs. Each rail therefore carries 158.5 mA, or 2.11 uA per
um2 over the 217.3 by 345.6 um die, and a bump of one net serves an area of
twice the square of the pitch. Each net has one 0.544 um strap every 5.4 um on M7
(north to south) and on M6 (east to west). At the kit's 0.401 and 0.380
ohm a square, that makes a sheet of 3.98 ohm a square north to south and
3.77 east to west for each net, or 3.87 taken together. The M5 straps
(0.12 um every 2.7 um, 10.4 ohm a square) run only among the cells and are
left out.

A square array of feeds spaced s apart on a sheet of R ohm a square, each
feed giving a current I that the cells draw evenly, drops

.. math::

   \Delta V = \frac{I R}{2\pi} \left( \ln \frac{s}{r0} - 0.94 \right)

from a feed to the farthest point. On a mesh of 5.4 um the feed radius
r0 is about a fifth of the mesh, 1.1 um. Below M6 the cells add
5.4 mV, which sign-off measures when it feeds the M7 straps over their
whole length (run signoff-2). The limit is 3% of 0.7 V, 21 mV. Sign-off's
IR check then measured each pitch with the lattice from
``scripts/bump_lattice.py`` (run ir-3).

=========  =====  ============  ===========  ===========  =============  =============
Pitch      Bumps  Same net      Current a    Estimate     VDD measured   VSS measured
(um)       a net  (um apart)    bump (mA)    (mV)         (mV)           (mV)
=========  =====  ============  ===========  ===========  =============  =============
43.2       20     61.1          7.93         20.6         24.2 (3.46%)   24.8 (3.55%)
38.4       27     54.3          5.87         16.2         21.6 (3.08%)   19.2 (2.74%)
36.0       30     50.9          5.28         14.9         17.7 (2.53%)   19.0 (2.71%)
=========  =====  ============  ===========  ===========  =============  =============

The estimate is 4 to 5 mV low, mostly because of the two descriptor
tables. Each draws about 4 mW on 16.72 by 21.6 um, seven times the die's
mean density, through its own thin M5 straps, and at 43.2 and 38.4 um both
rails were worst there. At 36 um a VDD bump lands on the west edge of descriptor
table 1, VDD is worst at a clock buffer at (45.0, 240.6) um, and VSS is
still worst at the table.

The feed is therefore a 36 um lattice, six columns by ten rows, with 30
bumps of each net 50.9 um apart. It keeps both rails within 3% with 2 mV
to spare. Of the pitches measured it is the largest that passes, and the
next, 38.4 um, misses by 0.08% on VDD. Because the descriptor tables decide
the margin, a chip that moves the lattice against the block must measure
the drop again.

On the release design the same lattice gave 17.7 mV (2.53%) on VDD and
22.2 mV (3.17%) on VSS, at 112.2 mW (run signoff-3). VSS was then worst at
the clock tree buffer ``clock_node_72`` at (164.1, 216.5) um, on a rail
whose core M5 straps stopped at the SRAM grid's halo (run ir-4). No finer
pitch is open, since 36 um is the finest whose bumps of one net stand
50 um apart, so the grid under the bumps had to carry more. With the SRAM
grid's halo at 0.5 um the straps reach that rail, and the lattice gives
17.5 mV (2.51%) on VDD and 18.5 mV (2.64%) on VSS, both worst at the
descriptor tables, at 110.1 mW (run signoff-5). To write the lattice into ``signoff/rdm.toml``, run from
the repository root::

    openroad -python scripts/bump_lattice.py --pitch 36

The script reads ``build/flow/final.odb`` and replaces the ``[power]``
block between its marker comments. It stops on a pitch that puts bumps of
one net under 50 um apart and on a site with no strap of its net within
reach.

Units
-----

=====================  ====================================================
Module                 Function
=====================  ====================================================
``rdm_passthru``       two register stages on the fronthaul bus
``rdm_input``          framing, descriptor fetch, acceptance, transpose
                       buffer, row aligner and request queue
``rdm_addr_ldpc``      LDPC position and word walk, ``k0``, filler skip
``rdm_addr_turbo``     turbo position and word walk, null skip
``rdm_arbiter``        remap, bank grants, read-and-clear, bank clear after
                       reset, occupancy scoreboard
``rdm_combiner``       16-lane saturating read-modify-write with forwarding
``rdm_ldpc_out``       LDPC read, rotation, filler and puncturing, prior add
``rdm_turbo_out``      turbo band reads, band buffer, reorder, prior add
``rdm_harq``           HARQ turn order, load stream, save stream
``rdm_ahb``            AHB-Lite slave, fabric registers, interrupt
``rdm_cdc``            request and acknowledge crossing, event crossing
``rdm_tables``         layouts, partitions, armed bits and counts,
                       descriptor tables, STATUS
``rdm_sram_soft``      fakeram_256x128 wrapper
``rdm_sram_desc``      fakeram7_128x64 wrapper
``rdm_clock_gate``     ICGx1_ASAP7_75t_R wrapper
``rdm_sync``           two-flop synchronizer
``rdm_reset_sync``     core reset synchronizer
=====================  ====================================================

Internal interfaces
~~~~~~~~~~~~~~~~~~~

The units meet through these handshakes. A pair ``x_valid``/``x_ready``
transfers in a cycle where both are high, and a valid holds its payload until
then. Types are in ``rdm_pkg``.

Acceptance (``rdm_input`` to the scoreboard)
  ``accept_valid`` with ``accept_block`` asks for a block's entry. The
  scoreboard raises ``accept_ready`` in the same cycle when a slot is free
  and no row of the block is held, and gives the slot number in
  ``accept_slot``. The handshake is the block's acceptance: the tables count
  it for its parity and ``rdm_harq`` records its place in the HARQ order.

Word requests (``rdm_input`` to ``rdm_combiner``)
  ``request_valid``/``request_ready`` with ``request``, one word a cycle at
  most, in emission order. The ``last`` bit marks the block's final request.
  After its write-back the block joins its formatter's queue.

Descriptor read (``rdm_input`` to ``rdm_tables``)
  ``desc_read_valid``/``desc_read_ready`` with parity and index. The entry
  returns in ``desc_data`` with a one-cycle ``desc_data_valid`` some cycles
  later. ``layout`` is a combinational lookup of ``layout_parity`` and
  ``layout_index``.

Formatter queue (core to ``rdm_ldpc_out`` or ``rdm_turbo_out``)
  ``block_valid``/``block_ready`` with ``block`` and ``block_slot``, oldest
  first. The formatter takes the block when it starts it.

Read and clear (formatter to ``rdm_arbiter``)
  ``read_valid``/``read_ready`` with ``read``, which names the block's
  scoreboard entry, logical bank and row. The arbiter reads the word
  and writes zero to it in a later cycle. Data returns in request order with
  a one-cycle ``read_data_valid``, at least two cycles after the handshake,
  without back-pressure. A formatter has at most eight reads outstanding and
  room for all of their data.

Leaving (formatter to the scoreboard and tables)
  A one-cycle ``leave_valid`` with ``leave_slot`` when the block's last beat
  has been taken on the decoder port and, if saved, on the save stream.

HARQ turn (formatter to ``rdm_harq``)
  The formatter holds ``start_request`` with ``start_slot`` until
  ``start_grant``. The grant comes in a cycle where the slot is the oldest
  block still to use each HARQ stream that it uses, and the formatter starts
  the block at that edge.

Prior beats (``rdm_harq`` to a formatter)
  ``prior_valid`` shows a load beat for the formatter that holds the load
  turn. ``prior_take`` consumes it, with ``prior_take_last`` on the block's
  last beat. ``rdm_harq`` checks the tag and the framing.

Save beats (formatter to ``rdm_harq``)
  ``save_valid``/``save_ready`` with data and framing. ``rdm_harq`` passes
  the beats of the formatter that holds the save turn to the save port.

Register access (``rdm_cdc`` to ``rdm_tables``)
  A one-cycle ``core_request`` with ``core_write``, ``core_address`` and
  ``core_wdata``, held stable until ``core_done``, a one-cycle pulse with
  ``core_rdata`` and ``core_error``. On the fabric side ``fabric_request``
  is held high until the one-cycle ``fabric_done``.

Interrupt causes (core to ``rdm_cdc`` to ``rdm_ahb``)
  Four one-cycle pulses on ``clk`` (parity 0 done, parity 1 done,
  length error, prior error) become one-cycle pulses on ``hclk``.

Size
----

The requirement asks for about 50,000 standard cells and 14 SRAM macros as
placed. The design has the 14 macros but misses the cell count. It
synthesizes to about 100,000 standard cells with ``SOFT_BANKS`` 12 (98,240
in run route-9), twice the requirement. Sign-off's size check counts
88,988 of them, with buffers and ties aside, and allows 1.5 times the
required 50,000 cells, so it fails, and the miss stands open in
``signoff/pending``.

Most of the excess is storage and steering built from standard cells. The
turbo band buffer alone takes 28,160 cells, and the address, write and read
crossbars of the banks take 6,572 (table below). Nothing is added to or
taken out of the design to move the count.

Cells by unit
~~~~~~~~~~~~~

The table splits the synth-7 netlist by unit, in data-flow order. Other
cells are logic, buffers, clock gates and the tie cell. The macros are not
counted. The soft banks belong with the address and write crossbar and the
descriptor tables with the core tables.

====================================================  ==========  ===========  =======
Unit                                                  Flip-flops  Other cells  Total
====================================================  ==========  ===========  =======
``rdm_passthru``                                      514         514          1,028
``rdm_input``                                         4,546       8,420        12,966
``rdm_addr_ldpc``                                     805         4,658        5,463
``rdm_addr_turbo``                                    202         1,702        1,904
``rdm_arbiter``, grants, remap, clear and scoreboard  2,788       10,473       13,261
``rdm_arbiter``, address and write crossbar           0           2,576        2,576
``rdm_arbiter``, read crossbar                        0           3,996        3,996
``rdm_combiner``                                      1,050       4,769        5,819
``rdm_ldpc_out``                                      2,498       5,916        8,414
``rdm_turbo_out``, band buffer                        12,288      15,872       28,160
``rdm_turbo_out``, reads, queue, prior add, output    1,648       5,973        7,621
``rdm_harq``                                          172         817          989
``rdm_ahb``                                           63          267          330
``rdm_cdc``                                           125         332          457
``rdm_tables``                                        3,243       3,820        7,063
``rdm_reset_sync``                                    2           2            4
top level, ``scan_out`` held low                      0           47           47
Total                                                 29,944      70,154       100,098
====================================================  ==========  ===========  =======

The band buffer and the two crossbars take 34,732 cells, more than two
thirds of the first estimate. Each of the band buffer's 12,288 flip-flops
selects between the row below and the column to the right, and those of row
15 and column 15 also take the loaded words, which costs about 1.3 other
cells a flip-flop. The read crossbar merges 12 banks into three 128-bit
read ports in two channels, and the address and write crossbar steers the
grants, rows and write data to each bank. Of the arbiter's own flip-flops, 2,256 hold the scoreboard's eight
entries.

How the split is made
~~~~~~~~~~~~~~~~~~~~~

The synthesis report counts the flat netlist as a whole, so the split comes
from the netlist. ``make cells-by-unit`` runs ``scripts/cells_by_unit.py``
on ``synth.v`` and fails unless the units add up to the report's cells and
flip-flops. The script sorts cells by instance name prefix as follows.

- Flip-flops, clock gates and macros keep their hierarchical names through
  the flat synthesis (for example
  ``turbo_out.band_half[0].band_stream[0].bottom_high[10]_reg`` and
  ``arbiter.g_bank[3].soft_bank.macro``), and the first part of the name is
  the unit. A few prefixes below a unit get rows of their own:
  ``input_stage.ldpc_walk``, ``input_stage.turbo_walk``,
  ``turbo_out.band_half`` and ``arbiter.g_bank``.
- ABC renames the logic cells. A logic cell that drives a net with a
  hierarchical name takes that net's unit. The read crossbar is found this
  way, from the kept nets ``arbiter.channel_combiner_data`` and
  ``arbiter.channel_fetch_data`` and the arbiter's outputs
  ``arbiter.combiner_read_data`` and ``arbiter.read_data``.
- Every other logic cell takes the unit that holds most of its loads,
  worked back from the registers, macros and named nets until nothing
  changes. Logic is therefore counted with the register that it computes.
- The 765 cells left after that lead only to output ports (508 of them are
  inverters), and they take the unit of their drivers. The 47 cells that
  reach no unit are the tie cell and the buffers that hold ``scan_out`` low
  until the chains are stitched.

The split agrees with the two formatters synthesized alone with their
hierarchy kept in run synth-7, which gave 35,344 cells for
``rdm_turbo_out`` and 8,100 for ``rdm_ldpc_out``, against 35,781 and 8,414
here.

After synthesis
~~~~~~~~~~~~~~~

The scan flip-flops that replace the plain ones are larger, so the
synthesized cells take 16,095 um2 and the cells with scan flip-flops
18,655 um2. With the 17,576 um2 of macros at 50% starting utilization and 1.6
tall to 1 wide, the core is 213 x 341 um (72,684 um2). Placement repair,
the clock tree and hold repair add buffers, and the routed design of run
signoff-2 holds 108,438 standard cells, not counting taps, fill and decaps.
