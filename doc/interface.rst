.. ===========================================================================
.. interface.rst    Ports, registers and ordering rules of the cache
.. ===========================================================================

=======================================
Macro-op cache: interface specification
=======================================

1 Overview
==========

``macro_op_cache`` caches decoded 32-byte fetch windows as fused 64-bit
macro-ops, cracks them into 128-bit micro-ops and queues them for rename. This
document gives what is seen at the ports and the AHB-Lite registers, fully
enough to verify the block from. The pipeline, storage and floorplan that
produce this behaviour are in the design specification.

All core-side signals are sampled on the rising edge of ``clk``. A transfer on
a valid/ready interface takes place in a cycle in which both are high at the
rising edge that ends the cycle. Cycles are numbered from the one in which a
window is accepted (cycle 1).

2 Ports
=======

2.1 Clocks, resets and test
---------------------------

The following table lists the clock, reset and test ports.

=================  ====  =====  =================================================
Port               Dir   Width  Description
=================  ====  =====  =================================================
``clk``            in    1      Core clock, 1.10 GHz
``hclk``           in    1      AHB-Lite fabric clock, 400 MHz, asynchronous
``rst_n``          in    1      Core reset, active low, asynchronous at the pin
``ahb_hresetn``    in    1      Fabric reset, active low, synchronous to ``hclk``
``scan_en``        in    1      Scan shift enable, 0 in functional mode
``scan_in``        in    29     Scan chain inputs (chains 0 to 27 core, 28 fabric)
``scan_out``       out   29     Scan chain outputs
=================  ====  =====  =================================================

2.2 Fetch (north)
-----------------

A fetch window is looked up by its entry address and thread. The address
carries bit 55, which selects the upper (kernel) or lower (user) half of the
Armv9 virtual address space, so the two halves never alias.

=====================  ====  =====  =============================================
Port                   Dir   Width  Description
=====================  ====  =====  =============================================
``fetch_valid``        in    1      A window is presented
``fetch_vaddr``        in    46     Entry address, virtual address bits [47:2]
``fetch_upper``        in    1      Virtual address bit 55
``fetch_thread``       in    1      Hardware thread, 0 or 1
``fetch_ready``        out   1      Registered; the window is accepted when high
``fetch_hit``          out   1      Registered; one-cycle response, window hit
``fetch_miss``         out   1      Registered; one-cycle response, window missed
=====================  ====  =====  =============================================

2.3 Fill (west)
---------------

The decoder fills the cache with decoded windows, up to eight macro-ops a
beat. Beats of one window follow each other on the interface; the window ends
with the beat that has ``fill_last`` set.

=======================  ====  =====  ===========================================
Port                     Dir   Width  Description
=======================  ====  =====  ===========================================
``fill_valid``           in    1      A beat is presented
``fill_vaddr``           in    46     Entry address [47:2] of the window
``fill_upper``           in    1      Virtual address bit 55 of the window
``fill_thread``          in    1      Thread of the window
``fill_count``           in    4      Macro-ops in this beat, 0 to 8
``fill_mop``             in    512    Macro-op ``j`` in bits [64j+63:64j], j < count
``fill_last``            in    1      Last beat of the window
``fill_uncacheable``     in    1      The window must not be cached
``fill_ready``           out   1      Registered; the beat is accepted when high
=======================  ====  =====  ===========================================

2.4 Flush (east)
----------------

The following table lists the flush ports.

=======================  ====  =====  ===========================================
Port                     Dir   Width  Description
=======================  ====  =====  ===========================================
``flush_valid``          in    1      Flush the thread's windows, one-cycle pulse
``flush_thread``         in    1      Thread to flush
``flush_invalidate``     in    1      Also invalidate the whole cache
=======================  ====  =====  ===========================================

2.5 Rename (east)
-----------------

Eight micro-op slots are presented to rename each cycle. Slot 0 is the oldest.

=======================  ====  =====  ===========================================
Port                     Dir   Width  Description
=======================  ====  =====  ===========================================
``rename_valid``         out   8      Registered; slot ``k`` holds a micro-op
``rename_uop``           out   1024   Registered; slot ``k`` in bits [128k+127:128k]
``rename_ready``         in    1      Rename takes every presented slot
=======================  ====  =====  ===========================================

2.6 Pass-through (south to north)
---------------------------------

The 560-bit L2-to-instruction-cache fill bus passes through two register
stages.

=========================  ====  =====  =========================================
Port                       Dir   Width  Description
=========================  ====  =====  =========================================
``l2fill_in_valid``        in    1      A beat enters from the south
``l2fill_in_data``         in    559    Beat payload
``l2fill_out_valid``       out   1      Registered; the beat leaves to the north
``l2fill_out_data``        out   559    Registered; payload, two cycles later
=========================  ====  =====  =========================================

2.7 AHB-Lite (south)
--------------------

The subordinate has 32-bit data and a 12-bit address and is clocked by
``hclk``.

=======================  ====  =====  ===========================================
Port                     Dir   Width  Description
=======================  ====  =====  ===========================================
``ahb_hsel``             in    1      Subordinate select
``ahb_haddr``            in    12     Byte address
``ahb_htrans``           in    2      Transfer type; NONSEQ and SEQ start a transfer
``ahb_hwrite``           in    1      Write
``ahb_hsize``            in    3      Size; every access is taken as a word
``ahb_hwdata``           in    32     Write data, in the data phase
``ahb_hready``           in    1      Previous transfer has ended
``ahb_hreadyout``        out   1      Transfer done
``ahb_hresp``            out   1      ERROR response
``ahb_hrdata``           out   32     Read data
=======================  ====  =====  ===========================================

3 Formats
=========

3.1 Macro-op
------------

A macro-op is 64 bits wide. The fields are as follows.

=======  ==========  ==============================================================
Bits     Field       Meaning
=======  ==========  ==============================================================
63:56    opcode      Operation
55       crack       1: the macro-op gives two micro-ops
54       fused       1: the macro-op fuses two instructions
53:51    offset      Instruction address bits [4:2] of its first instruction
50:45    dst         Destination register
44:39    src0        First source register
38:33    src1        Second source register
32:27    src2        Third source register
26:0     immediate   Signed immediate
=======  ==========  ==============================================================

3.2 Micro-op
------------

A micro-op is 128 bits wide. Register fields are seven bits wide. Codes 0 to
63 are the architectural registers, 64 to 71 are the crack temporaries and
127 means no register.

=======  ==========  ==============================================================
Bits     Field       Meaning
=======  ==========  ==============================================================
127:120  opcode      The macro-op's opcode
119      part        0: first (or only) micro-op, 1: second micro-op of a crack
118      cracked     The macro-op gave two micro-ops
117      fused       The macro-op's fused flag
116      end         Last micro-op of the window
115      thread      Thread of the window
114      upper       Virtual address bit 55 of the window
113:111  offset      The macro-op's offset field
110:65   window      Entry address [47:2] of the window
64:58    dst         Destination register
57:51    src0        First source register
50:44    src1        Second source register
43:37    src2        Third source register
36:0     immediate   Immediate, sign-extended from 27 bits
=======  ==========  ==============================================================

3.3 Cracking
------------

Macro-op ``i`` of a window (``i`` from 0) gives micro-ops as follows, where
``T`` is register 64 + ``i`` and ``sx`` is the sign-extended immediate.

=========  =====  =========  =====  =====  =====  =====  =========
crack      part   dst        src0   src1   src2   imm    cracked
=========  =====  =========  =====  =====  =====  =====  =========
0          0      dst        src0   src1   src2   sx     0
1          0      ``T``      src0   127    127    sx     1
1          1      dst        ``T``  src1   src2   0      1
=========  =====  =========  =====  =====  =====  =====  =========

A six-bit register field is widened with a leading 0. The micro-ops of a
window are, in order, those of macro-op 0, then macro-op 1, and so on: up to
16. The ``end`` bit is set on the last of them only.

4 Lookup
========

4.1 Handshake and response
--------------------------

A window is accepted in a cycle in which ``fetch_valid`` and ``fetch_ready``
are high. Every accepted window that is not removed by a flush gets exactly
one response, a one-cycle pulse of ``fetch_hit`` or ``fetch_miss``. Responses
come in the order of acceptance, at the earliest in cycle 3 (the compare is
in cycle 2 and its result is registered). ``fetch_hit`` and ``fetch_miss`` are
never high together.

``fetch_ready`` is registered. It is low in reset, during the reset walk and
the invalidate walk, until the first copy of the configuration has reached
the core after a core reset, and while admission is stopped for a
maintenance access or by the hold. The hold lowers it one cycle after it is
raised, so one more window can be accepted. That window waits in the skid
register and is not lost. While ``fetch_ready`` is low, ``fetch_valid`` and
the window may change freely.

4.2 Hit, miss and cancelled windows
-----------------------------------

A window hits when ``CTRL.ENABLE`` is 1 and one way of set ``vaddr[10:5]``
holds a valid head line whose address bits [47:11], bit 55, entry offset
[4:2] and thread equal the window's. A window is never partly hit.

A window misses otherwise. A miss of thread ``T`` makes a miss outstanding
for ``T`` from the cycle in which the missed window is compared, the cycle
before its response. Every window of ``T`` accepted after the missed window
is cancelled while the miss is outstanding, including windows accepted
before the miss was found: it gets a ``fetch_miss`` response, writes nothing
and changes no replacement state. A cancelled window's response is a miss
like any other and keeps the miss outstanding. This keeps a younger hit
from overtaking a window whose micro-ops come from the decoder.

The outstanding miss of ``T`` ends in the cycle in which a fill beat of
thread ``T`` with ``fill_last`` set is accepted, or a flush of ``T`` is
sampled. A miss of ``T`` compared in that same cycle keeps it outstanding,
unless the flush removes that window. A window of ``T`` accepted in that
cycle, or earlier and still waiting in the skid register or the tag read,
is still cancelled, and its miss makes the miss outstanding again. A fill
therefore ends the outstanding miss only when no window of ``T`` accepted
up to its last beat is compared in that cycle or later. A flush of ``T`` removes every
such window and always ends it. A decoder that fills a window only after
seeing its miss, as decoders do, meets this rule without further care.

4.3 Output to rename
--------------------

A hit window's micro-ops enter the queue in order, behind those of every
window hit before it. Micro-ops of the two threads are interleaved in the
order in which their windows were accepted.

The queue presents its oldest entries in slots 0 to 7. ``rename_valid[k]``
is high when slot ``k`` holds a micro-op. When ``rename_ready`` is high every
presented slot is taken, including slots whose micro-op was removed by a
flush (``rename_valid[k]`` low). ``rename_uop`` is unspecified in a slot whose
``rename_valid`` bit is low.

A micro-op written into the queue at the end of cycle ``W`` is presented from
cycle ``W + 2`` at the earliest. The hit latency of a window is ``W`` with
the acceptance cycle counted as cycle 1, ``W`` being the cycle at whose end
its last micro-op is written. With no window ahead in the pipeline, rename
ready and the queue empty, the hit latency is

* 6 for a window of up to eight micro-ops whose crack mask was predicted,
* 7 for a window of more than eight micro-ops, or one that was mispredicted,
* 8 for a mispredicted window of more than eight micro-ops.

The design parameter ``LANES`` sets the number of crack lanes (8 in this
block, 4 to 8 accepted). With ``LANES`` below 8, a window of more than
``LANES`` macro-ops takes a second crack pass, which uses the actual crack
mask. Its hit latency is 7 with up to eight micro-ops and 8 with more,
whether its mask was predicted or not. A window of up to ``LANES`` macro-ops
has the latencies above.

Each cycle of hold raised by a window ahead adds one cycle. On the ports the
latency is the first cycle in which the window's last micro-op is presented,
less the acceptance cycle, less one.

4.4 Throughput
--------------

With rename always ready and no miss, mispredict or maintenance access, the
block accepts one window per cycle and delivers up to eight micro-ops per
cycle, one per lane. A window of more than eight micro-ops costs one extra
cycle, and a mispredicted window one or two. With ``LANES`` below 8, a window
of more than ``LANES`` macro-ops takes one more cycle for its second crack
pass, and a mispredict of such a window costs no cycle more.

5 Fill
======

5.1 Assembly
------------

A beat is accepted in a cycle in which ``fill_valid`` and ``fill_ready`` are
high. While ``fill_ready`` is low, ``fill_valid`` and the beat may change
freely.

A window is assembled from one or more beats. Its address, thread and
upper bit are those of its first beat. Its macro-ops are those of all its
beats, in order. It is uncacheable if any beat has ``fill_uncacheable`` set.

An assembled window is dropped, with no effect on the cache, when it has no
macro-op or more than eight, is uncacheable, when ``CTRL.ENABLE`` is 0, when
the set already holds a valid head line of the same window, or when the
eligible ways (5.2) are too few. Otherwise it is written: one line for up to
four macro-ops, two lines (macro-ops 0 to 3 and 4 to 7) in two ways of its
set for five to eight.

``fill_ready`` is low in reset and during either walk, and while an assembled
window waits for its two macro cycles.

5.2 Victims and eviction
------------------------

A way is eligible when it is not locked by ``WAY_LOCK`` and, if it holds a
valid line of a two-line window, the other line's way is not locked either.
Replacement is tree pseudo-LRU with seven bits per set:

* node 0 chooses between ways 0 to 3 (bit 0) and 4 to 7 (bit 1); node 1
  between ways 0-1 and 2-3; node 2 between 4-5 and 6-7; nodes 3 to 6 between
  the two ways of pairs 0-1, 2-3, 4-5 and 6-7,
* a node's bit names the side to replace next (0: lower ways),
* touching a way sets every node on its path to point away from it.

The first victim is the lowest-numbered eligible way that holds no valid
line, or else the way found by walking the tree from node 0, taking the side
that the bit names unless that side has no eligible way. For a two-line
window the first victim is touched and the second victim is found in the
same way with the first excluded. Both victims are chosen from the lines as
they were before the fill, so a line that the first victim's eviction will
invalidate still counts as valid. The head line goes into the first victim.

Each valid line that a victim held is evicted with its window: the other
line of that window is written as an all-zero word (state 0, invalid). Then the new window's
lines are written and touched, head first. Its predictor mask is cleared.

A hit touches the head way and then, for a two-line window, the second way.

5.3 Order against lookups
-------------------------

A fill takes effect on the cache after every window accepted up to and
including the cycle in which its last beat is accepted, and before every
window accepted later. The block stops admission after the last beat until
the write is done; this costs up to six lookup cycles a fill.

6 Flush
=======

A flush sampled in cycle ``n`` (``flush_valid`` high) removes every window of
``flush_thread`` accepted up to and including cycle ``n``, wherever it is: in
the pipeline, the skid register, a held tag read, a second dispatch beat or a
replay, and in the queue. Windows of the other thread are kept. From cycle
``n + 1`` no removed window gets a response and no removed micro-op is
presented; removed micro-ops in the queue become empty slots, which rename
takes with ``rename_valid`` low. Micro-ops presented in cycle ``n`` and taken
with ``rename_ready`` in cycle ``n`` are transferred; rename applies the same
flush to them. The flush also ends an outstanding miss of the thread.

With ``flush_invalidate`` high, the flush also

* discards the window being assembled or waiting in the fill packer, of
  either thread, and every later beat up to and including the one that ends
  that window,
* invalidates every line of the cache by writing an all-zero word (state 0)
  in every way of all 64 sets (the invalidate walk, 64 cycles),
* holds ``fetch_ready`` and ``fill_ready`` low from cycle ``n + 1`` until the
  walk has ended.

Windows of the other thread accepted up to cycle ``n`` are looked up before
the walk starts. A flush sampled during a walk removes windows as above; an
invalidate during the invalidate walk restarts it.

7 Predictor
===========

Each set and way has an eight-bit crack mask, one bit a macro-op. The mask of
a hit window's head way predicts which macro-ops crack. A misprediction costs
latency only: the micro-ops written are always correct. A mismatch writes the
actual mask; a fill clears the mask of the head way it writes; ``PRED_RESET``
and a core reset clear all 512. Outside latency, the masks are seen only
through a debug read of array 3 (8.2, 8.6).

8 AHB-Lite registers
====================

8.1 Transfers
-------------

A transfer starts in an address phase with ``ahb_hsel``, ``ahb_hready`` and
``ahb_htrans[1]`` high. Every transfer takes one data phase with
``ahb_hreadyout`` high and an OKAY response, except the ERROR case of 8.3,
which takes the usual two cycles. Offsets not listed read 0 and ignore
writes. Every access is taken as a 32-bit word.

8.2 Register map
----------------

The registers are as follows.

======  ==============  ====  =======  ============================================
Offset  Register        Type  Reset    Fields
======  ==============  ====  =======  ============================================
0x000   ``CTRL``        RW    0x1      [0] ENABLE. 0: every lookup misses, fills are dropped
0x004   ``WAY_LOCK``    RW    0x0      [7:0] a set bit keeps that way from replacement
0x008   ``PRED_RESET``  RW1   0x0      [0] write 1 to clear the predictor; reads 1 until done
0x010   ``DBG_ADDR``    RW    0x0      [13:12] array, [11:9] way, [8:3] set, [2:0] word
0x014   ``DBG_STATUS``  RO    0x0      [0] busy, [1] done, [2] error
0x018   ``DBG_DATA``    RO    0x0      [31:0] the word read
======  ==============  ====  =======  ============================================

Array 0 is the tag macro, 1 the metadata macro and 2 the data macro of the
way. For the tag and metadata arrays the word field is ignored and the macro
word is returned with zeros above it. For data, word ``w`` is bits
[32w+31:32w] of the line. Array 3 is the predictor: DBG_DATA[7:0] is the
crack mask of the set and way, with zeros above it, and the word field is
ignored. Releases 1.0 and 1.1 return 0 for array 3, with DBG_STATUS.done
set.

8.3 Debug reads
---------------

A write to ``DBG_ADDR`` stores the address, clears done and error, sets busy
and sends a read to the core. The core performs it as a maintenance access,
so it waits for any walk and for the hold to end. When the word returns it is
in ``DBG_DATA``, busy is cleared and done is set. A write to ``DBG_ADDR``
while busy is ignored and completes OKAY.

While the core is in reset or in its reset walk, as the fabric sees it
through its synchronizer, a write to ``DBG_ADDR`` gets an ERROR response,
changes nothing but sets DBG_STATUS.error, and starts no read. A read in
flight when the core enters reset ends with busy clear and error set.

8.4 Configuration and crossings
-------------------------------

``CTRL`` and ``WAY_LOCK`` live in the fabric domain. Their values are sent to
the core whenever they change, after a fabric reset, and again when the fabric
sees the core leave reset. An AHB write never waits for the core. With no
other command in flight, a write takes effect in the core within eight
``hclk`` cycles after its data phase. Configuration, predictor clear and debug
read share one request/acknowledge handshake; a command waits while another
is in flight, and a debug read can be in flight for as long as the core hold
lasts.

A fill whose victims are chosen while ``WAY_LOCK`` changes uses either the old
or the new value; the order is free within the crossing time above.

A ``PRED_RESET`` write while a clear is under way is merged with it. A
predictor clear and a mismatch writing the same mask in one core cycle leave
the mask cleared.

8.5 Macro words
---------------

The debug read returns the raw words. The tag word is virtual address bits
[38:11]. The metadata word is as follows.

=======  ============  =============================================================
Bits     Field         Meaning
=======  ============  =============================================================
20:12    address       Virtual address bits [47:39]
11       upper         Virtual address bit 55
10:8     offset        Entry offset, address bits [4:2]
7        thread        Thread
6:3      state         0 invalid; 1 to 8 head line with that many macro-ops;
                       9 second line; 10 to 15 taken as invalid
2:0      pointer       Head: the second line's way (count 5 to 8), else 0.
                       Second line: its head's way
=======  ============  =============================================================

The second line carries the same address, upper, offset and thread fields as
its head.

8.6 Crack mask reads
--------------------

A read of array 3 returns the mask as it stands in one core cycle, the cycle
in which the core performs the read. That cycle lies between the
``DBG_ADDR`` write and the setting of DBG_STATUS.done. Writes to the mask
are ordered against it as follows.

* Training by a window whose first micro-op was presented on ``rename_valid``
  before the ``DBG_ADDR`` write is seen, unless a later write covers it.
  Training by a window accepted after done is set is not seen. Any other
  window, whether in flight at the ``DBG_ADDR`` write or accepted before
  done is set, may train before or after the read, and the order is free.
* A window removed by a flush (section 6) may or may not have trained its
  head way's mask, and the order is free.
* A fill that writes a head way clears its mask. A fill whose write ended
  (``fill_ready`` high again after its last beat) before the ``DBG_ADDR``
  write is seen, except that a window accepted no later than the fill's
  last beat can train that way after the clear ("Macro-op cache: design
  specification", 3.4).
  A fill dropped as already present, or for any other reason in section 5, clears
  nothing. A fill whose last beat is accepted after done is set is not
  seen. For a fill in between the order is free.
* A ``PRED_RESET`` whose bit reads 0 before the ``DBG_ADDR`` write is seen.
  A write merged with a clear already under way (8.4) reads 0 once that
  clear is done, so training that lands between that clear and the merged
  write can remain. Predictor clear and debug read share the command
  handshake (8.4). For a ``PRED_RESET`` written while DBG_STATUS.busy is set
  the order is free.
* A core reset during the read ends it with error (8.3), or with done and
  the mask from before the reset if the reset follows the read's
  acknowledge in the core. Every mask is 0 after a core reset, so a read
  after the core is ready again returns 0 unless a window has trained the
  mask since.

To read a settled mask, stop fetch or wait until rename has taken the windows
of interest, then write ``DBG_ADDR``. A mask read, like every debug read,
stops admission for a few cycles, and lookups go on afterwards.

9 Resets
========

9.1 Core reset alone
--------------------

``rst_n`` is synchronized to ``clk`` by two flops, so the core leaves reset
two or three cycles after it rises. Core reset clears every control register
of the core: pipeline valid bits, queue pointers and valid bits, outstanding
misses, the fill packer, replacement state and the predictor. Payload
registers qualified by a valid bit are not reset. When the core leaves reset
it walks all 64 sets and writes an all-zero word (state 0) into every
metadata macro (64 cycles).

``fetch_ready``, ``fill_ready`` and ``rename_valid`` are low from the core
reset until the walk has ended and the first copy of the configuration has
arrived. Accesses in the first cycle after that are served normally. The
pass-through drops beats while the core is in reset; ``l2fill_out_valid`` is
low until two cycles after the first beat entered after reset. The flush
ports are ignored while the core is in reset; a ``flush_invalidate`` during
the reset walk restarts it.

Scan shift loads every flop from the chains, the command handshake and a
pending debug read included. After a shift both resets must be applied
before functional use, and a read pending at the shift is lost.

AHB register writes are accepted with no wait during a core reset, and are
sent once the core is ready again. A debug read is refused (8.3).

9.2 Fabric reset alone
----------------------

``ahb_hresetn`` is synchronous to ``hclk``; the subordinate leaves reset on
the same edge as the manager. It returns ``CTRL``, ``WAY_LOCK``,
``DBG_ADDR``, ``DBG_STATUS`` and ``DBG_DATA`` to their reset values, abandons
any command in flight, and sends the reset configuration to the core once the
handshake is idle. A debug read that the core still performs when the
request falls is finished there without an acknowledge, so the next command,
the reset configuration included, is taken after it and acknowledged on its
own. An AHB transfer in the first cycle after the reset ends
is served normally. Lookups, fills and rename continue; the core keeps its
previous configuration until the new copy arrives. While ``ahb_hresetn`` is
low ``ahb_hreadyout`` is high and no transfer is accepted.

10 Requests that meet
=====================

The following table gives the outcome wherever requests meet on one address
or resource.

===================================================  ===========================================================
Case                                                 Outcome
===================================================  ===========================================================
Lookup, fill, debug read and walk on the macros      One at a time. Maintenance accesses run only with no hold,
                                                     no window in the skid register, the tag read or stages 2
                                                     and 3, and admission stopped. Walks come first, then
                                                     fills, then debug reads.
Hit and fill in one set                              The fill is ordered by 5.3; the hit's touch happens first
                                                     if it was accepted no later than the fill's last beat.
Fill of a window already in its set                  Dropped; replacement state unchanged.
Flush against a replay or a second beat              The window is removed (section 6); the hold ends.
Flush against the skid register or a held tag read   The window is removed if of the flushed thread.
Flush in the cycle a window is accepted              The window is removed.
Training, fill clear and PRED_RESET on one mask      Applied in the order fill clear, training, PRED_RESET;
                                                     the last wins within a cycle.
Mask read (array 3) and training of that mask        Seen if the window reached rename before the DBG_ADDR
                                                     write, not seen if accepted after done; else free (8.6).
Mask read and a fill of that set and head way        Seen if the fill ended before the DBG_ADDR write, not
                                                     seen if its last beat comes after done; else free (8.6).
Mask read and PRED_RESET                             One command at a time. Seen if PRED_RESET reads 0
                                                     before the DBG_ADDR write, else free (8.6).
Mask read and a flushed window's training            Free (8.6).
Core reset during a mask read                        Error, or done with the old mask if the reset follows
                                                     the acknowledge. Masks read 0 until trained again.
Fabric reset during a mask read                      Command abandoned (9.2); DBG_DATA reads 0.
WAY_LOCK changed during a fill                       Old or new value (8.4).
flush_invalidate during a fill                       The waiting or partly assembled window is discarded (6).
flush_invalidate during a walk                       The walk restarts at set 0.
rename_ready against a flush                         Slots taken in cycle n are transferred (6).
Miss and a hit of the same thread behind it          The younger window is cancelled (4.2).
Core reset during an AHB debug read                  Read ends with error (8.3).
Fabric reset during a command                        Command abandoned; the handshake returns to idle.
===================================================  ===========================================================
