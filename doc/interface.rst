Kilauea-RDM interface
=====================

This is what you see at the ports and registers of ``rdm``. Every stream is
valid/ready: a beat transfers at a rising ``clk`` edge where both are high.
A valid, once high, stays high with its data unchanged until the beat
transfers, except through a core reset.

Parameters
----------

==================  =======  ========================================
Name                Default  Meaning
==================  =======  ========================================
``SOFT_BANKS``      12       soft banks built (11 or 12)
``SCAN_CHAINS``     46       scan chains; the last one is on ``hclk``
==================  =======  ========================================

Ports
-----

=================  ===  =====  ======  ================================================
Port               Dir  Width  Clock   Meaning
=================  ===  =====  ======  ================================================
``clk``            in   1              core clock, 943 ps
``rst_n``          in   1      async   core reset, active low
``hclk``           in   1              fabric clock, 2.5 ns
``dmp_valid``      in   1      clk     demapper beat valid
``dmp_ready``      out  1      clk     beat taken
``dmp_llr``        in   64     clk     8 LLRs, LLR ``n mod 8`` in bits ``8l+7:8l``
``dmp_tag``        in   8      clk     bit 7 slot parity, bits 6:0 descriptor index
``dmp_first``      in   1      clk     first beat of a block
``dmp_last``       in   1      clk     last beat of a block (checked only)
``fh_in_valid``    in   1      clk     fronthaul sample valid
``fh_in_data``     in   256    clk     fronthaul samples
``fh_out_valid``   out  1      clk     ``fh_in_valid`` two cycles later
``fh_out_data``    out  256    clk     ``fh_in_data`` two cycles later
``ldpc_valid``     out  1      clk     LDPC beat valid
``ldpc_ready``     in   1      clk     LDPC decoder takes the beat
``ldpc_llr``       out  128    clk     16 LLRs, lane ``l`` in bits ``8l+7:8l``
``ldpc_tag``       out  8      clk     the block's tag
``ldpc_last``      out  1      clk     last beat of the block
``turbo_valid``    out  1      clk     turbo beat valid
``turbo_ready``    in   1      clk     turbo decoder takes the beat
``turbo_llr``      out  96     clk     4 triplets, triplet ``t`` in bits ``24t+23:24t``
``turbo_tag``      out  8      clk     the block's tag
``turbo_last``     out  1      clk     last beat of the block
``harq_ld_valid``  in   1      clk     prior beat valid
``harq_ld_ready``  out  1      clk     load buffer has room, from a flip-flop
``harq_ld_data``   in   128    clk     prior, in the output beat's lane layout
``harq_ld_tag``    in   8      clk     tag of the block the prior is for
``harq_ld_first``  in   1      clk     first beat of a block's prior
``harq_ld_last``   in   1      clk     last beat of a block's prior
``harq_sv_valid``  out  1      clk     save beat valid
``harq_sv_ready``  in   1      clk     save beat taken
``harq_sv_data``   out  128    clk     the output beat, turbo zero-extended
``harq_sv_tag``    out  8      clk     the block's tag
``harq_sv_first``  out  1      clk     first beat of the block
``harq_sv_last``   out  1      clk     last beat of the block
``ahb_hresetn``    in   1      hclk    fabric reset, active low, synchronous
``ahb_hsel``       in   1      hclk    AHB-Lite slave select
``ahb_haddr``      in   16     hclk    byte address
``ahb_htrans``     in   2      hclk    transfer type
``ahb_hwrite``     in   1      hclk    write
``ahb_hsize``      in   3      hclk    size; only 32-bit transfers are taken
``ahb_hburst``     in   3      hclk    burst type, ignored
``ahb_hprot``      in   4      hclk    protection, ignored
``ahb_hwdata``     in   32     hclk    write data
``ahb_hready``     in   1      hclk    bus ready
``ahb_hreadyout``  out  1      hclk    slave ready
``ahb_hrdata``     out  32     hclk    read data
``ahb_hresp``      out  1      hclk    ERROR response
``ahb_irq``        out  1      hclk    interrupt, level, active high
``scan_en``        in   1      either  scan shift enable
``scan_in``        in   46     either  scan chain inputs
``scan_out``       out  46     either  scan chain outputs
=================  ===  =====  ======  ================================================

Demapper input
--------------

A block is ``ceil(E/8)`` beats, the first marked by ``dmp_first``. The block
takes its tag from the first beat. The other beats' tags are ignored.
``dmp_ready`` is low while the core is in reset, during the bank clear after
it, and while a first beat waits for its descriptor, an open parity or free
rows. A first beat waits while its parity is not armed or is closed. Before
acceptance, a first beat also waits until the block accepted before it has
started its walk of the circular buffer, which the input stage begins only
once it has sent every LLR of the block accepted before that one towards the
soft banks. After acceptance the first beat, like the others, waits while
the input stage's buffer is full. ARM.accepted counts the block from
acceptance.

After the core reset, and after a block's last beat, the input discards
beats (``dmp_ready`` high) until one carries ``dmp_first``. A discarded
beat sets no error. A beat with ``dmp_first`` high inside a block is taken
as a beat of that block and sets ``length_error``. ``dmp_last`` on another
beat than the block's last, or missing on its last, sets ``length_error``.
The block's length always comes from its descriptor's E.

Fronthaul pass-through
----------------------

``fh_out_valid`` and ``fh_out_data`` equal ``fh_in_valid`` and
``fh_in_data`` of two ``clk`` edges before. There is no stall and no reset:
after power-up the first two cycles of output are unknown.

Decoder outputs
---------------

Each block leaves in one piece on its code's port, in acceptance order among
blocks of the same code. ``ldpc_last`` or ``turbo_last`` marks its last beat.
LDPC and turbo blocks leave independently, except that both wait their turn
on the HARQ streams (see below).

HARQ load and save
------------------

The load stream carries the priors of the blocks that ask for one, whole
blocks in acceptance order across both codes. The block takes the stream's
beats one for one with its output beats. A buffer of two entries takes the
beats at the port, and the formatter that holds the HARQ turn takes them
from the buffer into a prior hold of one beat. The formatter adds the held
prior when a beat issues, and that beat then passes through a rotation or
add stage and a skid register to the port. With
``harq_ld_valid`` held high and the decoder taking a beat every cycle,
``harq_ld_ready`` stays high and a beat transfers on every cycle.

``harq_ld_ready`` is driven by a flip-flop and gated only by the core reset,
so no input reaches it in the same cycle. Its value in a cycle follows from
the buffer after the edge that starts the cycle:

===============================  =================
Buffer after the edge            ``harq_ld_ready``
===============================  =================
at least one entry free          high
both entries full                low
any, while the core is in reset  low
===============================  =================

Ready therefore falls in the cycle after a beat fills the second entry while
no beat leaves, and rises in the cycle after a beat leaves a full buffer.
The buffer takes beats whether or not a block has its HARQ turn, so up to
two beats wait there for the next block with a prior. With the decoder
stalled, a block holds five prior beats inside ``rdm`` ahead of the output
beat on offer, two in the load buffer, one in the prior hold and two in the
output stages, so the port takes six of its beats before its first output
beat transfers. A beat reaches the formatter at the earliest in the cycle
after the edge at which the port takes it. A block whose first prior beat
already waits in the buffer when it gets its turn takes that beat in the
first cycle of the turn.

After the core reset the buffer is empty, and ``harq_ld_ready`` is high
from the second ``clk`` edge after ``rst_n`` rises. The beats that the
buffer held are lost with the blocks in flight. The buffer then discards
beats, one a cycle, until one carries ``harq_ld_first``, and keeps that
beat.

The save stream carries the output beats of the blocks that ask for a save,
in the same order. ``harq_sv_first`` and ``harq_sv_last`` frame each block.

A block that uses a HARQ stream starts only when every older accepted block
that uses that stream has finished on it.

AHB-Lite slave
--------------

Transfers are 32-bit words (``ahb_hsize`` 2). An IDLE or BUSY transfer gets a
zero-wait OKAY. A NONSEQ or SEQ transfer to a core register waits while the
access crosses to ``clk`` and back, 5 to 10 wait states (a data phase of 6
to 11 ``hclk`` cycles). A transfer gets the two-cycle ERROR response when:

- its size is not 32 bits, or its address is not mapped;
- it writes a layout, partition or descriptor register, or the ARM register,
  of an armed parity;
- it writes an ARM register with a count of 0 or over 128;
- the core is in reset when the transfer reaches the crossing, or while it
  waits there.

``ahb_hrdata`` keeps the data of the last completed read until the next
transfer's address phase is taken, or until the fabric reset acts.

Register map
~~~~~~~~~~~~

=====================================  ==========  ======  =================================================
Address                                Name        Access  Contents
=====================================  ==========  ======  =================================================
0x0000                                 ID          RO      0x52444D01
0x0004                                 STATUS      RO      core status
0x0008                                 IRQ_STATUS  RW1C    interrupt causes
0x000C                                 IRQ_ENABLE  RW      interrupt enables, reset 0
0x0010, 0x0014                         ARM0, ARM1  RW      arm a parity with its block count
0x0100 + 0x80p + 0x10l + 4i LAYOUT                 RW      word ``i`` (0 to 3) of layout ``l``, parity ``p``
0x0200 + 0x80p + 0x10l + 4i PARTITION              RW      entries ``2i`` and ``2i+1`` of layout ``l``
0x1000 + 0x400p + 8d                   DESC_LO     RW      low half of descriptor ``d`` (staged)
0x1004 + 0x400p + 8d                   DESC_HI     RW      high half of descriptor ``d`` (commits)
=====================================  ==========  ======  =================================================

ID, IRQ_STATUS and IRQ_ENABLE answer with no wait state. The others are
core registers.

In every register, bits that its description below does not list read as
zero. DESC_LO and DESC_HI are the exception and return every bit written.
IRQ_STATUS and IRQ_ENABLE hold bits 3:0.

STATUS
~~~~~~

====  ======  ===========================================
Bits  Field   Meaning
====  ======  ===========================================
0     armed0  parity 0 armed
1     armed1  parity 1 armed
2     open0   parity 0 armed and accepting blocks
3     open1   parity 1 armed and accepting blocks
8     ready   the bank clear after the core reset is done
====  ======  ===========================================

IRQ_STATUS and IRQ_ENABLE
~~~~~~~~~~~~~~~~~~~~~~~~~

===  ============  ===============================================================
Bit  Cause         Set when
===  ============  ===============================================================
0    parity0_done  the armed bit of parity 0 clears
1    parity1_done  the armed bit of parity 1 clears
2    length_error  a demapper beat's ``dmp_first`` or ``dmp_last`` disagrees with E
3    prior_error   a prior's tag, ``harq_ld_first`` or ``harq_ld_last`` disagrees
===  ============  ===============================================================

A cause sets its bit whatever the enable. Writing 1 clears a bit, and a cause
in the same cycle wins. ``ahb_irq`` is high while any enabled bit is set. The
fabric reset clears both registers.

The core raises ``parity0_done`` or ``parity1_done`` at the ``clk`` edge
where the armed bit clears, ``length_error`` at the edge where the offending
demapper beat transfers, and ``prior_error`` at the edge where the formatter
takes the offending prior beat. A cause sets its bit within 8 ``hclk``
cycles after the core raises it. That bound includes a cause that meets its
bit's toggle still crossing to ``hclk`` and waits for the toggle's echo
before it sends its own.

ARM0 and ARM1
~~~~~~~~~~~~~

=====  ========  =====================================================================
Bits   Field     Meaning
=====  ========  =====================================================================
7:0    count     blocks in the slot, 1 to 128 (write arms the parity)
15:8   accepted  blocks accepted so far, each before its first beat transfers (read only)
23:16  left      blocks that have left so far (read only)
31     armed     armed bit (read only)
=====  ========  =====================================================================

A write arms the parity with ``count`` and zeroes ``accepted`` and ``left``.
A block leaves once its last beat has been taken and its last word cleared.
A combiner access to that bank can delay the clear, so ``left``, the armed
bit and ``parity0_done`` or ``parity1_done`` can come many cycles after the
last beat.

LAYOUT
~~~~~~

====  =====  ============  =========================================
Word  Bits   Field         Meaning
====  =====  ============  =========================================
0     0      code          0 LDPC, 1 turbo
0     1      bg            0 BG1, 1 BG2 (LDPC)
0     7:4    qm            modulation order 1, 2, 4, 6 or 8 (LDPC)
0     10:8   banks         interleaved logical banks, 1 to 7
0     24:16  rows          rows in each interleaved bank, 1 to 256
1     8:0    zc            lifting size (LDPC)
1     28:16  k             block size K (turbo)
2     14:0   ncb           circular buffer length Ncb (LDPC)
2     27:16  words         storage words of the buffer
3     14:0   filler_start  first filler position, ``K'-2Zc`` (LDPC)
3     30:16  filler_count  filler bits, ``K-K'`` (LDPC) or F (turbo)
====  =====  ============  =========================================

An LDPC layout must place its filler bits wholly inside the circular buffer,
so ``filler_start + filler_count`` must not exceed ``ncb``. Every NR layout
meets this, because ``Ncb`` is at least ``K-2Zc`` there. The block's output
for a layout that breaks the rule is not defined. The testbench plays one
such layout, with a walk that never reaches the filler.

PARTITION
~~~~~~~~~

Each 32-bit word holds two 16-bit entries, entry ``2i`` in bits 15:0 and
entry ``2i+1`` in bits 31:16. In an entry, bits 3:0 are the physical bank and
bits 15:8 the row base.

Descriptor
~~~~~~~~~~

====  =====  =========  ==================================
Half  Bits   Field      Meaning
====  =====  =========  ==================================
LO    2:0    layout     layout index
LO    5:4    rv         redundancy version
LO    8      prior      add a HARQ prior at the output
LO    9      save       send the output on the save stream
LO    23:16  start_row  row offset added to every row base
HI    16:0   e          rate-matched length E
====  =====  =========  ==================================

Where requests meet
-------------------

These are the outcomes where two requests can meet on one bank, word, table
or register.

===========================================  ====================================================
Case                                         Outcome
===========================================  ====================================================
two requests hit one word in the combiner    combined in emission order; the younger one sees the
                                             older one's sum by forwarding
write-back against a read on one bank        the write-back has priority; the read waits
formatter read against combiner read         the combiner's read has priority
LDPC formatter against turbo formatter       fixed priority, LDPC first
a block onto rows of a block in flight       the first beat waits until the older block has left
a partition moved onto a draining block      as above
a first beat of an unarmed or closed parity  waits at the input
a write to an armed parity                   ERROR, nothing changes
a write to ARM of an armed parity            ERROR, nothing changes
a descriptor read between its two halves     returns the committed entry, not the staged half
a prior for a block that asked for none      held in the load buffer for the next block with a
                                             prior; at most two beats are taken ahead
a block with prior behind one without        the block without prior does not wait for the stream
a core access during the core reset          ERROR, also for one already waiting
an access in the first hclk cycle after the  taken
fabric reset
an access in the first cycle after the core  ERROR until the crossing sees the core out of reset
reset
===========================================  ====================================================
