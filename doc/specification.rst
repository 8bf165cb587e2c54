.. ===========================================================================
.. specification.rst    Design of the macro-op cache block
.. ===========================================================================

====================================
Macro-op cache: design specification
====================================

1 Design
========

``macro_op_cache`` is one flat block on ASAP7 with the seven-layer stack (M1
to M7). It caches decoded 32-byte fetch windows as fused 64-bit macro-ops,
cracks them late into 128-bit micro-ops, steers the micro-ops onto eight
queue write ports with a predicted slot count, and queues them for rename.
It also carries the 560-bit L2-to-instruction-cache fill bus through two
register stages. Every core of the 96-core processor has one instance, so
area and leakage count 96 times.

The behaviour at the ports and registers is given in "Macro-op cache:
interface specification" and is not repeated here. Section numbers of that
document are written as "interface 4.2".

Figures marked as estimates rest on the planned cell count or on the SRAM
macros' typical-only timing views. The cell area, and with it the outline,
are estimates until the first synthesis. The outline is frozen at RTL
freeze.

1.1 Data flow
-------------

A window enters at the north edge and is looked up in the tag and metadata
macros of its set. On a hit its macro-ops are read from one or two data
macros, cracked in the crack lanes, steered onto the queue's write ports
and presented to rename at the east edge. On a miss the decoder fills the
window from the west edge. The units are listed below in the order of the
data flow.

.. list-table::
   :header-rows: 1
   :widths: 22 18 60

   * - Unit
     - Module
     - Function
   * - Lookup
     - ``window_lookup``
     - Stages 1 to 4: skid register, 24 SRAM macros, compare, replacement
       state, predictor, line select. Also the fill packer, victim choice,
       the reset and invalidate walks and debug reads
   * - Dispatch
     - ``uop_dispatch``
     - Stages 5 to 8: crack lanes, crossbar, replay, queue and rename port
   * - AHB-Lite subordinate
     - ``ahb_regs``
     - Registers on ``hclk``
   * - Crossing
     - ``xing_fabric``, ``xing_core``
     - Four-phase request and acknowledge handshake between ``hclk`` and
       ``clk``
   * - Core reset
     - ``reset_sync``
     - Synchronizes ``rst_n`` to ``clk``
   * - Pass-through
     - ``passthrough``
     - Two register stages of the L2 fill bus

SRAM macros, clock gates and synchronizers are used only through the
wrappers ``sram_tag``, ``sram_meta``, ``sram_data``, ``clock_gate`` and
``sync_2ff``. The kit ships empty stubs for the 64x28 and 64x256 sizes.
Its 64x21 model drives its output unknown at every clock edge with
``ce_in`` low and ORs a write into the stored word. Each wrapper therefore
has a behavioural model written for the project. The model reads in one
cycle, writes the whole word and keeps its output while its chip enable is
low, which the hit path needs (2.2).

1.2 Sizing parameter
--------------------

``LANES`` sets the number of crack lanes. It is planned at 8 and accepted
from 4 to 8. The rename side stays eight micro-ops wide for every value.
With fewer than eight lanes a window of ``count`` macro-ops takes
ceil(``count`` / ``LANES``) crack passes, and the stage-5 register is held
meanwhile. The last pass makes the crossbar selects from the actual mask
(2.1). The block is built with 8 lanes, the largest accepted value.
The instance count was planned at about 85,000. The built block has 57,667
synthesized cells and 73,255 placed cells with 24 macros, 1,001 spare
cells among them (section 14.4),
so the plan is corrected to about 72,000 instances.

2 Pipeline
==========

2.1 Hit path
------------

A window accepted in cycle 1 passes the stages below. Each stage's register
is loaded at the end of its cycle.

.. list-table::
   :header-rows: 1
   :widths: 8 14 44 34

   * - Cycle
     - Stage
     - Work
     - Register loaded
   * - 1
     - Tag read
     - Set index ``vaddr[10:5]`` from the pins, or from the skid register,
       to the address of all 16 tag and metadata macros
     - Stage-1 register: address, bit 55, thread
   * - 2
     - Compare
     - Eight-way compare of tag word, address [47:39], bit 55, offset,
       thread and a head state (1 to 8). Cancel check against the thread's
       outstanding miss. The set's eight predictor masks are read
     - Stage-2 register: hit, head way, pointer, count. ``fetch_hit`` or
       ``fetch_miss``
   * - 3
     - Data read
     - Chip enable and set index to the head way's data macro and, for a
       count of 5 to 8, to the pointed way's. Replacement state touched.
       Predicted mask picked by head way
     - Stage-3 register: ways, count, predicted mask
   * - 4
     - Line select
     - Two 8:1 line multiplexers align the eight macro-ops to the lanes
     - Stage-5 register (``s5_*``), the input of stage 5
   * - 5
     - Crack
     - Each lane gives one or two micro-ops into 16 slots. The actual crack
       mask is compared with the predicted one. Crossbar selects are made
       from the predicted mask
     - Crack register: slots, actual mask, mismatch flag, selects
   * - 6
     - Dispatch
     - No mismatch: the crossbar writes up to eight micro-ops and the write
       pointer advances by the number written. Mismatch: the eight port
       enables are cleared, the write pointer stays, the hold is raised,
       the replay selects are made from the actual mask and the predictor
       is trained
     - Queue entries, write pointer
   * - 7, 8
     - Second beat or replay
     - A window of more than eight micro-ops writes its second beat. A
       mismatched window is written from the held crack register with the
       actual selects, in one beat or two
     - Queue entries, write pointer

With ``LANES`` below 8, a window of more than ``LANES`` macro-ops is cracked
in two passes, in cycles 5 and 6. Its crack bits all stand in the stage-5
register, so the second pass makes the crossbar selects from the actual
mask. A mismatch then trains the predictor, but no replay follows. The
window's dispatch cycles are 7 and, for more than eight micro-ops, 8.

Only correctly steered micro-ops are ever written. A queue entry written at
the end of cycle ``W`` is read into the rename registers at the end of cycle
``W + 1`` and presented in cycle ``W + 2``.

The data macros are enabled only for a hit, on the head way and the pointed
way, and are gated on a miss. The crack lanes are clock-gated when no hit
window is in stage 5.

2.2 Hold and skid register
--------------------------

Flow control is one signal, the hold, for the whole hit pipeline. It is
computed in ``uop_dispatch`` from its own registers only. It is raised for a
second dispatch beat, for a mispredict replay, while more than 24 queue
entries are in use (6.4), and for every crack pass after the first when
``LANES`` is below 8.

The hold acts in the cycle in which it is high. The stage clock gates of
stages 1 to 4 are off, the stage-5 register is not consumed, and the chip
enables of all tag, metadata and data macros are low. A held window
therefore keeps its macro outputs, and no other access can change them.

``fetch_ready`` is registered, so it falls one cycle after the hold is
raised. A window accepted in the cycle in which the hold is raised cannot
have its tag read issued and is taken into the skid register. The skid window's tag read is issued in
the first cycle with the hold low, and ``fetch_ready`` rises one cycle
later. The skid register therefore never meets a window from the pins in
the same cycle.

Responses are loaded only when stage 2 advances, so a window held in the
compare stage gets its one response after the hold falls.

2.3 Maintenance access
----------------------

A fill victim read, a fill write, a debug read and one step of a walk are
maintenance accesses. Each uses the macros for one cycle, and runs only in a
cycle with

* no hold,
* the skid register empty,
* no window in stage 1, 2 or 3,
* no lookup tag read issued in that cycle.

Admission is stopped first, by ``fetch_ready`` low, and the windows ahead
drain. When several are waiting, the walk goes first, then the fill, then
the debug read. The skid condition keeps a maintenance access out of the
cycle in which the skid window's tag read is issued when the hold falls
(case C3 in "Macro-op cache: design review"). A read of the crack masks
also waits until stage 2's index holds its set (3.4), which adds one cycle
when stage 2 held another set.

2.4 Miss cancel
---------------

Each thread has one outstanding-miss flag. The rules seen at the ports are
in interface 4.2. The flag of thread ``T`` is set at the end of every cycle
in which a window of ``T`` is compared and gets ``fetch_miss``, cancelled
windows included. With ``CTRL.ENABLE`` at 0 every lookup misses, so it sets
the flag too.

The compare stage cancels a window of ``T`` when the flag of ``T`` is set,
or when the window carries a cancel mark. A cancelled window gets
``fetch_miss``, writes nothing into the queue and touches no replacement
state.

A fill beat of ``T`` with ``fill_last`` accepted, or a flush of ``T``
sampled, clears the flag at the end of its cycle unless a miss of ``T`` sets
it in the same cycle. If the flag was set, every window of ``T`` not yet
compared gets a cancel mark in that cycle: one accepted in that cycle, one in the skid register and
one held in the compare stage. A marked window sets the flag again at its
compare. A flush removes every window of ``T`` up to its cycle, so it leaves
no response, no mark and no new set, and the flag is clear from the next
cycle. A fill leaves the flag clear only when no window of ``T`` was waiting
for its compare. A fetch unit that keeps fetching a thread through its misses
thus keeps the thread on the decoder path until its fetch pauses, which is
safe for order and costs only hit rate.

2.5 Flush
---------

A flush is per thread. A flush sampled in cycle ``n`` removes every window of
``flush_thread`` accepted up to and including cycle ``n``. It clears the
valid bit of each such window in stages 1 to 8, the skid register, a held
tag read, a second beat or a replay, whatever the hold. Each window and each
queue entry carries its thread bit for this. In the queue the thread's
entries become holes (section 6.3).

The stage-2 response register is loaded at the end of cycle ``n`` with the
flush already applied, so a removed window gets no response from cycle
``n + 1``. The rename valid bits loaded at the end of cycle ``n`` are masked
for the flushed thread in the same way. A flush that removes the window of a
second beat or a replay also ends the hold that window raised.

``flush_invalidate`` also clears the fill packer (section 4.1), keeps
``fetch_ready`` and ``fill_ready`` low from cycle ``n + 1``, and starts the
invalidate walk once the other thread's windows accepted up to cycle ``n``
have left stages 1 to 3. The walk writes an all-zero word, state 0, into the
eight metadata macros of one set a cycle, for 64 cycles. An invalidate
during the walk restarts it at set 0. The reset walk after a core reset is
the same walk.

2.6 Pass-through
----------------

The 560-bit L2 fill bus (valid and 559 data bits) passes through two
register stages on ``clk``. Each stage has a clock gate enabled by the
incoming valid bit, so its data registers load only with a beat. The valid
flops are reset by the core reset, and beats are dropped while the core is
in reset. The stages sit in the pass-through corridor (section 10.2).

3 Storage
=========

3.1 Address split
-----------------

A window is keyed by its entry address (bits [47:2]), bit 55 and its thread.
The address is split across the set index and the two macros of each way
as follows.

============  ====================  ==========================================
Bits          Held in               Use
============  ====================  ==========================================
[4:2]         Metadata [10:8]       Entry offset of the window
[10:5]        Set index             Not stored, selects one of 64 sets
[38:11]       Tag word [27:0]       ``fakeram7_64x28``, one per way
[47:39]       Metadata [20:12]      ``fakeram7_64x21``, one per way
55            Metadata [11]         Upper (kernel) or lower (user) half
thread        Metadata [7]          Hardware thread
============  ====================  ==========================================

The other metadata fields are the 4-bit state (invalid, head line with its
count, second line) and the 3-bit way pointer. Their codes are those of
interface 8.5. Coding valid, head flag and count into one state field is
what makes room for bit 55 in the 21-bit word. A lookup compares 42 key
bits of each way (28 tag, 9 address, bit 55, 3 offset and the thread) and
decodes its state for a head line of 1 to 8 macro-ops.

3.2 Lines
---------

A window of one to four macro-ops takes one line, and a window of five to
eight takes two lines in two ways of its set. The head line holds macro-ops
0 to 3 and the second line macro-ops 4 to 7. The second line carries the
head's address, upper, offset and thread fields, state 9 and its head's way.
The head of a two-line window points at the second line's way. Either line
being evicted evicts the window.

Each data way is one ``fakeram7_64x256``. Macro-op ``j`` of a line is in bits
[64j+63:64j]. Slots beyond the window's count hold unspecified data.

3.3 Replacement state
---------------------

Replacement is tree pseudo-LRU, 7 bits a set in flops (448 flops). Bit ``k``
of a set's word is node ``k`` of interface 5.2. A hit touches the head way in
stage 3 and then, for a two-line window, the second way. A cancelled window
touches nothing.

3.4 Predictor
-------------

The predictor holds one 8-bit crack mask for each set and way, 512 masks in
flops (4,096 flops). Bit ``i`` is set when macro-op ``i`` gives two
micro-ops, and a cleared mask predicts no crack. Stage 2 reads the eight
masks of the set and stage 3 picks the head way's. A mask is written by
three sources, applied in this order within a cycle: the fill write clears
the head way's mask, a mismatch writes the actual mask (training, from
``uop_dispatch``), and a predictor clear from ``PRED_RESET`` clears all 512.
A training that arrives after its way was refilled writes a stale mask into
the new window's entry, which costs only latency.

A debug read of array 3 reuses the predictor's one read port. While the read
waits with stage 2 empty and admission stopped, ``maintenance_control`` loads
the read's set into stage 2's index (``stage2_vaddr[10:5]``), and it issues
the read only once the index holds that set, which may already be so. In
the issue cycle stage 3 takes the set's eight masks into its mask register
(``stage3_masks_q``), as for a hit, and the capture cycle selects the way
from that register. The way select therefore starts from a register. Neither adds logic to the lookup's path from the index
through the 64:1 multiplexer, which has about 90 ps of slack. No flip-flop
or clock gate is added; the stage-2 and stage-3 clock gates each gain one
enable term. Releases 1.0 and 1.1 had no such read and returned 0 for
array 3. Release 1.2 added it as a functional ECO on release 1.1's layout,
and from release 2.0 it is part of the RTL.

3.5 Queue
---------

The queue holds 48 micro-ops of 128 bits in flops, in eight banks of six.
Entry ``e`` is in bank ``e mod 8``, row ``e div 8``. Each entry has its own
clock gate, an occupied flag and a live flag. The micro-op's own bit 115 is
the entry's thread bit. Section 6 gives the write and read sides.

3.6 Register count
------------------

The registers are estimated below by group, for the scan plan and the cell
area.

=====================================  ==========  ============================
Group                                  Flops       Basis
=====================================  ==========  ============================
Queue entries and flags                6,240       48 x 128, plus 2 flags each
Predictor masks                        4,096       512 x 8
Crack register                         2,150       16 slots x 128, masks, selects
Pass-through stages                    1,120       2 x 560
Rename output registers                1,032       8 x 128, 8 valid bits
Stage-5 register                       580         8 x 64 macro-ops, key, mask
Fill packer                            570         8 x 64 macro-ops, key, count
Replacement state                      448         64 x 7
Stages 1 to 3 and skid                 250         Estimate
Pointers, copies and control           250         Estimate
AHB registers and crossing             210         About 150 of them on ``hclk``
Total                                  about       Estimate
                                       17,000
=====================================  ==========  ============================

4 Fill and eviction
===================

4.1 Packer
----------

The fill packer in ``window_lookup`` assembles one window from one or more
beats. It takes the address, bit 55 and thread from the first beat, appends
the macro-ops of each beat, adds the counts and ORs the uncacheable flags.
A window that reaches more than eight macro-ops is marked to be dropped and
its later beats are accepted and ignored up to its last beat. When the last
beat is accepted the window waits for its two macro cycles, and
``fill_ready`` is low until the write is done.

A window with no macro-op, more than eight, the uncacheable flag, or
``ENABLE`` at 0 is dropped without a macro access. ``flush_invalidate``
clears the packer, and sets a discard flag when a window is partly
assembled, so that its later beats up to and including the next
``fill_last`` beat are accepted and ignored (case C2 in "Macro-op cache:
design review").

4.2 Fill schedule
-----------------

A fill is ordered after every window accepted up to and including the cycle
``L`` in which its last beat is accepted, and before every later one. With
no hold and no walk under way, the fill runs as follows.

=========  ==================================================================
Cycle      Action
=========  ==================================================================
L          Last beat accepted. ``fetch_ready`` and ``fill_ready`` cleared
L + 1      Admission stopped. A window accepted in cycle L is in stage 2
L + 2      That window is in stage 3 and touches the replacement state
L + 3      Victim read: tag and metadata of all eight ways of the set
L + 4      Presence check, eligibility and victim choice, registered
L + 5      Write: new lines in tag, metadata and data macros, evicted
           partners set to state 0, replacement touch, mask clear
L + 6      ``fetch_ready`` and ``fill_ready`` high again
=========  ==================================================================

The fill thus stops admission for five lookup cycles, within the bound of
six in interface 5.3.

4.3 Victim choice
-----------------

The victim read gives the eight metadata words of the set. A window whose
valid head is already in the set, with equal tag word, address, bit 55,
offset and thread, is dropped with no write and no touch.

A way is eligible when it is not locked and, if it holds a valid line of a
two-line window, the way of the other line is not locked either. The other
line's way is the pointer of a head with count 5 to 8, or the pointer of a
second line. This partner-lock rule keeps a locked way from losing its line
when its unlocked partner is evicted (case C6 in "Macro-op cache: design
review").

The victims are chosen from the words as read, by the rule of interface 5.2.
The first victim is the lowest-numbered eligible way with state 0 or 10 to
15, else the way found by the tree walk, which takes the side a node names
unless that side holds no eligible way. For a two-line window the first
victim is touched in the replacement state and the second is chosen the same
way with the first excluded. Partners that the first victim will evict still
count as valid when the second is chosen. Too few eligible ways drop the
window.

4.4 Write
---------

All writes of a fill happen in one cycle, because every way has its own
macros. Each victim gets its new line in its tag, metadata and data macros.
Each valid line that a victim held has its other line's metadata written
with state 0, unless that way is itself a victim and gets a new line. A
fill thus writes at most two lines and two partner words, in at most four
ways. The new lines are touched head first, and the head way's predictor
mask is cleared.

A walk step writes state 0 into the eight metadata macros of one set. A
debug read reads one macro word of the way and set given by ``DBG_ADDR``.

5 Predictor, crossbar and count-mispredict loop
===============================================

5.1 Slot steering
-----------------

Lane ``i`` cracks macro-op ``i`` into slot 2i and, for a crack, slot 2i+1.
From the predicted mask, stage 5 computes for each write port ``j`` the slot
holding micro-op ``j`` of the window (first beat) and micro-op ``8 + j``
(second beat), a 16:1 select per port. The selects are registered with the
slots. With ``LANES`` below 8 the slots of each pass are collected in the
crack register before dispatch, and the selects of a second pass are made
from the actual mask.

5.2 Mispredict and replay
-------------------------

Stage 5 compares the actual mask, built from the macro-ops' crack bits, with
the predicted mask. In cycle 6 a mismatch clears the eight port enables,
keeps the write pointer, raises the hold and makes the replay selects from
the actual mask. The crack register still holds the window, because the
hold keeps the stage-5 register from being consumed. The replay writes the
window in cycle 7, and in cycle 8 when it has more than eight micro-ops.
``train_valid`` pulses in cycle 6 with the actual mask, the set and the head
way.

A window on a second crack pass (``LANES`` below 8) enters the crack
register with the actual selects. A mismatch then only trains the
predictor: the first beat is written at once and no replay follows.

5.3 The loop
------------

The count-mispredict loop runs from the registered mismatch flag and actual
mask to the next write pointer and the enables of the eight write ports, in
one cycle (cycle 6). Its budget is derived in section 14.1. The write pointer
and the port enable registers are replicated once per queue bank, so that
each copy drives only the six entries of its bank. Bank ``b`` takes port
``j = (b - wp) mod 8`` into row ``((wp + j) div 8) mod 6``, where ``wp`` is
the bank's copy of the write pointer.

6 Queue and rename
==================

6.1 Write side
--------------

A rotator turns the eight write ports into the eight banks by the write
pointer. An entry's clock gate is enabled only in the cycle in which its
bank writes it. The thread bit of the window goes into bit 115 of each
micro-op.

6.2 Read side
-------------

The read side selects one of six rows in each bank and an inverse rotator
puts the oldest entry in slot 0. ``rename_valid`` and ``rename_uop`` are
registered. ``rename_ready`` selects between two next values prepared ahead
of it: the slots that follow those presented, and the presented slots with
newly written entries added. It drives only the 2:1 select in front of each
of the 1,032 output registers and the read pointer, which keeps its input
path short (section 14.1). When ``rename_ready`` is high the read pointer
advances past every presented slot, holes included.

6.3 Holes
---------

A flush of thread ``T`` clears the live flag of every occupied entry whose
bit 115 equals ``T``. Such an entry stays in the queue as a hole. It is
presented with its ``rename_valid`` bit low and taken by rename like any
other slot, so the queue order and pointers need no compaction.

6.4 Free entries
----------------

The hold is raised in the cycle after the entries in use, with that cycle's
writes and reads and counting holes as used, exceed 24 of the 48. With the
beat written next (up to eight micro-ops), 16 entries then stay free for the
window in the crack register, which can still write up to 16 micro-ops after
the hold is raised, so the queue never overflows.

7 AHB-Lite and the crossing
===========================

7.1 Subordinate
---------------

``ahb_regs`` is an AHB-Lite subordinate on ``hclk`` with 32-bit data and no
wait state. Its registers are listed in interface 8.2. ``CTRL`` and
``WAY_LOCK`` are held on the fabric side and their values are sent to the
core as a configuration command. An AHB write never waits for the core.

7.2 Commands
------------

Three commands cross from ``hclk`` to ``clk``, one at a time, over one
handshake. They are listed below.

===============  ==============================  ============================
Command          Sent                            Returned
===============  ==============================  ============================
Configuration    On a change of ``CTRL`` or      Nothing
                 ``WAY_LOCK``, after a fabric
                 reset, when the core's reset
                 walk is seen to end
Predictor clear  On a ``PRED_RESET`` write       Nothing
Debug read       On a ``DBG_ADDR`` write         The 32-bit word
===============  ==============================  ============================

The core holds a copy of ``ENABLE`` and ``WAY_LOCK`` and a flag that a first
configuration has arrived since the core reset.

7.3 Handshake
-------------

The crossing is a four-phase request and acknowledge handshake. The request
and the acknowledge each pass a two-flop synchronizer. The command and the
returned data are qualified. They are not synchronized, but held stable
while the level that qualifies them is high, and sampled only then. The
phases are as follows.

=====  ==========  ==========================================================
Step   Side        Action
=====  ==========  ==========================================================
1      Fabric      Loads the command register and raises the request on the
                   same ``hclk`` edge
2      Core        Sees the request, takes the command and performs it. A
                   debug read waits for a maintenance access
3      Core        Loads the return register and raises the acknowledge
4      Fabric      Sees the acknowledge, takes the returned data and lowers
                   the request
5      Core        Sees the request low and lowers the acknowledge
6      Fabric      Sees the acknowledge low. The handshake is idle
=====  ==========  ==========================================================

Each of the four level changes is seen after two to three cycles of the
receiving clock, so a round trip takes about 2 x 2.7 ns + 2 x 7.5 ns, or
21 ns, plus the time the core spends on the command. A configuration takes
effect in the core after steps 1 and 2, about one ``hclk`` cycle and four
``clk`` cycles (6 ns) after its data phase, within the eight ``hclk`` cycles
of interface 8.4.

7.4 Reset of either side
------------------------

A reset on either side leaves the handshake idle and in step.

* Fabric reset. The request is cleared. The command register is not reset
  and is loaded only while the handshake is idle, so a command the core is
  sampling stays stable. The core completes a command it has taken and
  lowers the acknowledge when it sees the request low. The fabric discards
  any returned data and sends the reset configuration once the acknowledge
  is seen low.
* Core reset. The acknowledge and all core command state are cleared. The
  core takes no command until its reset walk has ended. The fabric sees the
  core in reset or walking through a synchronizer of ``walk_done``, lowers a
  pending request and abandons its command. An abandoned debug read ends
  with busy clear and error set. When the fabric sees the walk end, it sends
  the configuration.

The reset walk takes 64 ``clk`` cycles, far longer than the fabric's two or
three ``hclk`` cycles to see the core in reset, so a request is always
lowered before the core could take it.

8 Resets
========

8.1 Policy
----------

Both resets are synchronous, because no ASAP7 scan flop has an asynchronous
reset. ``rst_n`` passes ``sync_2ff``, which has no reset of its own, and
``rst = ~q`` resets the core domain. ``ahb_hresetn`` is used directly as a
synchronous, active-low reset of the ``hclk`` domain and is timed in the
AHB budget, so the subordinate leaves reset on the same edge as the manager.

A reset clears every control register: valid bits, pointers, state
machines, replacement state, predictor masks and outstanding-miss flags.
Payload registers qualified by a valid bit are not reset.

8.2 Core reset alone
--------------------

After ``rst_n`` rises, the steps below follow one another.

==================  ==========================================================
Time                Event
==================  ==========================================================
2 to 3 ``clk``      The core leaves reset
64 ``clk``          The reset walk writes state 0 into every metadata macro
2 to 3 ``hclk``     The fabric sees ``walk_done`` and sends the configuration
3 to 4 ``clk``      The configuration arrives
1 ``clk``           ``fetch_ready`` and ``fill_ready`` rise
==================  ==========================================================

In total ``fetch_ready`` rises about 80 ``clk`` cycles after ``rst_n``. Until
then ``fetch_ready``, ``fill_ready`` and ``rename_valid`` are low. The flush
ports are ignored while the core is in reset; a ``flush_invalidate`` during
the reset walk restarts it. The pass-through drops its beats while the core
is in reset. AHB writes are
accepted meanwhile and debug reads are refused (interface 8.3). The fabric
registers keep their values.

8.3 Fabric reset alone
----------------------

``ahb_hresetn`` returns the AHB registers to their reset values and abandons
a command in flight. The core keeps its configuration until the reset
configuration arrives. Lookups, fills, flushes, rename and the pass-through
continue. A transfer in the first ``hclk`` cycle after the reset is served
normally.

9 Clocks and modes
==================

9.1 Clocks
----------

The block has two asynchronous clocks, named as follows in every SDC.

========  ============  ==========  ==========  ==================  ==================
Port      SDC clock     ``func``    ``shift``   Setup uncertainty   Hold uncertainty
========  ============  ==========  ==========  ==================  ==================
``clk``   core_clk      0.909 ns    10 ns       30 ps               8 ps
``hclk``  ahb_clk       2.5 ns      10 ns       75 ps               8 ps
========  ============  ==========  ==========  ==================  ==================

``clk`` is locked 1:1 to the DDR5-4400 controller clock in this product.

9.2 Modes
---------

Two modes are timed. Capture is timed by ``func``.

=========  =========================  ==========================================
Mode       Case analysis              Use
=========  =========================  ==========================================
func       ``scan_en`` = 0            Functional timing at 1.10 GHz and 400 MHz
shift      ``scan_en`` = 1            Scan shift, both clocks at 100 MHz
=========  =========================  ==========================================

Setup is timed at SS (0.63 V, 100 C) and hold at SS and FF (0.77 V, 0 C),
with 5% OCV derates. The SRAM macros have typical views only and take 10%.

9.3 Port budgets
----------------

The external delays in ``func`` are given below, against the mean clock
arrival at the port registers. Every port is driven by
``BUFx4_ASAP7_75t_R`` and loaded with 4 fF.

=====================  ============  =======  ==========  ===========
Ports                  Side          Clock    Input       Output
=====================  ============  =======  ==========  ===========
``fetch_*``            North         clk      410 ps      455 ps
``fill_*``             West          clk      365 ps      455 ps
``flush_*``            East          clk      500 ps
``rename_*``           East          clk      500 ps      455 ps
``l2fill_in_*``        South         clk      365 ps
``l2fill_out_*``       North         clk                  365 ps
``ahb_*``              South         hclk     1.0 ns      1.0 ns
Others                 South         clk      500 ps      455 ps
=====================  ============  =======  ==========  ===========

Scan chain 28 counts on ``hclk``. In ``shift`` every port has 2.5 ns each
way.

9.4 Crossing and reset paths
----------------------------

Every path between ``hclk`` and ``clk`` registers is a request, an
acknowledge, qualified data or the ``walk_done`` status. Each is bounded by a
maximum delay of 0.909 ns without clock latency, and its hold is not
checked. The bound keeps qualified data settled before the second
synchronizer stage can see its request. ``rst_n`` reaches only the first
stage of its synchronizer, so it is bounded the same way with no hold check.
The synchronized core reset is an ordinary one-cycle path to every control
register of the core.

10 Floorplan
============

10.1 Outline
------------

The outline is a rectangle 1.3 times taller than wide, at 56% utilization,
counted as cell area with scan plus macro area over core area.

=====================================  =====================================
Figure                                 Value
=====================================  =====================================
Tag macro, 14.63 x 6.00 um             87.78 um2, 8 macros
Metadata macro, 5.51 x 11.20 um        61.71 um2, 8 macros
Data macro, 33.25 x 46.80 um           1,556.10 um2, 8 macros
Macro area                             13,645 um2
Cell area (estimate)                   14,000 um2
Core area, (14,000 + 13,645) / 0.56    49,366 um2
Width, sqrt(49,366 / 1.3)              195 um
Height, 1.3 x 195                      253 um
Utilization at 195 x 253 um            56.0%
=====================================  =====================================

The cell area estimate counts about 17,000 scan flops at 0.36 um2
(``SDFHx1_ASAP7_75t_R``), 6,200 um2, and about 68,000 other cells at an
average of 0.115 um2, 7,800 um2. After the first synthesis the width is
sqrt((cell area + 13,645) / (0.56 x 1.3)), and the outline is frozen at RTL
freeze: a die of 187.272 x 242.190 um. Later RTL changes keep it. With the
merged crack mask read of release 2.0 the cells take 10,878 um2 with scan,
so the frozen core holds them at 56.35% utilization; the floorplan takes
the core's size from the flow's settings, and the floorplan check fails on
any other die.

10.2 Regions
------------

Coordinates are in micrometres from the core's south-west corner. The
regions are placed by the data flow.

.. list-table::
   :header-rows: 1
   :widths: 20 24 56

   * - Region
     - Place
     - Contents
   * - West column
     - x 0 to 34, y 0 to 196
     - Data ways 0 to 3, stacked, pins facing east, a gap of about 7 um at
       mid height for repeaters
   * - Data channel
     - x 34 to 56, y 0 to 196
     - Line multiplexers, write-data drivers and their hold buffers, data
       macro control. The fill packer at its northern end, which the fill
       pins reach on M6 over the west column
   * - Centre column
     - x 56 to 90, y 0 to 196
     - Data ways 4 to 7, stacked, pins facing west, gap as in the west
       column
   * - North strip
     - y 196 to 253
     - The 16 tag and metadata macros in two rows over the data columns (x
       7 to 90), ways 0 to 3 below and 4 to 7 above, with the compare
       logic in their channels. East of them the replacement state, skid
       and stage registers
   * - Pass-through corridor
     - x 95 to 140, full height
     - The bus on M5 and M7, with its two stages at about y 85 and y 170.
       Cells may sit under it, but its M5 and M7 tracks are kept for the bus
   * - East half
     - x 90 to 195, y 0 to 196
     - Crack lanes, predictor and crossbar, then the queue along the east
       edge with the rename and flush pins
   * - South-east
     - x 140 to 195, y 0 to 30
     - AHB subordinate, fabric side of the crossing, scan, clock and reset
       pins

Four data macros of 46.8 um take 187.2 um of the 196 um column, which leaves
8.8 um for the mid-height gap and the halos between macros. The fakeram pins are all on one edge, on M4, and need about
55 ps of hold at every corner, about five buffers an input. Each column
therefore keeps its channel in front of its pins, and no macro pin faces the
core edge. The pass-through and the rename bus cross no macro.

In the north strip each tag macro stands above its way's metadata macro,
with both pin edges in one line. Two such pairs face each other across a
10.8 um compare channel, a unit 2 x 14.63 + 10.8 = 40.1 um wide. Two units
and a 2.2 um gap take 82.3 um of the 90 um over the data columns. A pair is
13 + 6 = 19 um tall, so two rows 23.8 um apart take 42.7 um of the strip's
57 um and leave the pass-through corridor free of macros.

10.3 Macro orientation
----------------------

The kit's fakeram pins are on the left edge in orientation R0. The macros
are placed as follows.

======================================  =====  ============  ===================
Macros                                  Count  Orientation   Pins face
======================================  =====  ============  ===================
Data, ways 0 to 3                       4      MY or R180    East, data channel
Data, ways 4 to 7                       4      R0 or MX      West, data channel
Tag and metadata, ways 0, 2, 4 and 6    8      MY or R180    East, its unit
Tag and metadata, ways 1, 3, 5 and 7    8      R0 or MX      West, its unit
======================================  =====  ============  ===================

10.4 Pins
---------

The pins are placed by side and layer as follows. Pins on the west and east
edges use the horizontal layers, and pins on the north and south edges the
vertical ones.

.. list-table::
   :header-rows: 1
   :widths: 36 10 12 30 12

   * - Ports
     - Side
     - Layers
     - Span
     - Pins
   * - ``fill_*``
     - West
     - M4, M6
     - y 196 to 253 on M4, y 150 to 253 on M6
     - 568
   * - ``fetch_*``
     - North
     - M5, M7
     - x 10 to 90
     - 52
   * - ``l2fill_out_*``
     - North
     - M5, M7
     - x 95 to 140
     - 560
   * - ``rename_*``, ``flush_*``
     - East
     - M4, M6
     - y 0 to 253
     - 1,036
   * - ``l2fill_in_*``
     - South
     - M5, M7
     - x 95 to 140
     - 560
   * - ``ahb_*``, ``scan_*``, ``clk``, ``hclk``, ``rst_n``
     - South
     - M5, M7
     - x 140 to 195
     - 149

The table holds all 2,925 signal and clock pins. The M4 fill pins stop at
y 196 because the west data column blocks M1 to M4 below it, and the M6
fill pins run over that column.

10.5 Pin slots
--------------

A pin slot is every second routing track along the edge, less the tracks
that the straps of that layer take at their limit share (section 11.2). M5
is counted with a share of 10%. Pitches are 48 nm on M4 and M5 and 64 nm on
M6 and M7. The counts of review finding R9, recomputed for the outline, are
as follows.

=====================  =========  ======  ======  ======  ======  ======
Edge                   Layer      Span    Tracks  Straps  Slots   Pins
=====================  =========  ======  ======  ======  ======  ======
West, fill             M4         57 um   1,187   0       593
West, fill             M6         103 um  1,609   241     684
West, fill             Both                               1,277   568
Corridor, each end     M5         45 um   937     93      422
Corridor, each end     M7         45 um   703     175     264
Corridor, each end     Both                               686     560
East, rename, flush    M4         253 um  5,270   0       2,635
East, rename, flush    M6         253 um  3,953   592     1,680
East, rename, flush    Both                               4,315   1,036
North, fetch           M5         80 um   1,666   166     750     52
South, AHB, scan       M5         55 um   1,145   114     515     149
=====================  =========  ======  ======  ======  ======  ======

The fetch and south pins need no M7 slot. The fill pins have 2.2 times the
slots they need. The corridor has 126 spare
slots at each end. A 35 um corridor, the failing case of R9, gives 328 slots
on M5 and 205 on M7, 27 short of 560.

11 Power grid
=============

11.1 Structure
--------------

The grid has one supply pair, VDD and VSS, at 0.70 V nominal. It is built
from the layers below and fed at the M7 straps, which are the block's
supply pins.

======  ==========  ==========================================================
Layer   Direction   Role
======  ==========  ==========================================================
M1      Horizontal  Cell rails along every row (0.27 um row height)
M5      Vertical    Straps, joined to the rails by via stacks and to the
                    macros' M4 supply stripes
M6      Horizontal  Straps, at most 15% of M6 tracks
M7      Vertical    Straps, at most 25% of M7 tracks, supply pins
======  ==========  ==========================================================

The M1 rails are doubled on M2, as the kit's own grid does, to carry the
via stacks up to M5.

Nothing is drawn on M8, M9, V7 or V8. Strap widths and pitches are set in
the power-grid script within the shares below.

11.2 Strap shares
-----------------

A track counts as taken when a strap covers it or lies closer to it than the
layer's spacing. Tracks are counted across the outline as follows.

=====  ======  ============  ===========  ===========  =====================
Layer  Pitch   Across        Tracks       Share        Taken at most
=====  ======  ============  ===========  ===========  =====================
M5     48 nm   195 um        4,063        10%          406
M6     64 nm   253 um        3,953        15%          592
M7     64 nm   195 um        3,047        25%          761
=====  ======  ============  ===========  ===========  =====================

The M6 and M7 shares are the specification's limits and leave room for the
fill, rename and pass-through buses. Since 15% of 3,953 is 592.95, at most
592 M6 tracks may be taken. The M5 share is a choice of this design, used in
the pin-slot counts.

11.3 Static drop
----------------

The static drop is at most 3% of 0.70 V, 21 mV, on each of VDD and VSS,
measured from the M7 supply pins at the workload's power. For the drop each
data macro is taken at 2.0 mW and each tag and metadata macro at 0.4 mW, in
total 22.4 mW.

For sizing, the block is taken at 60 mW, an estimate until the workload's
power. That is 1.74 uA/um2 on average. An M1 rail serves one row height, and
at four times the average density it carries 1.9 uA/um. With 70 ohm/um for
the 18 nm rail, the drop between straps of one net a pitch ``P`` apart is
1.9 uA/um x 70 ohm/um x P^2 / 8, or 1.9 mV at P = 10.8 um. The M5 straps of
each net are therefore at most about 11 um apart, and the rest of the
budget is left to the strap mesh and its vias.

12 Clock tree
=============

The ``clk`` tree is built from the centre of the core, fed by a trunk from
the ``clk`` pin on the south edge. The clock pins of all 24 SRAM macros are
sinks of the register tree, balanced with the flops, so the macro read and
write paths see the same clock as the registers that feed them. The ``hclk``
tree is a small one in the south-east for about 150 fabric flops.

Clock gates use ``ICGx1_ASAP7_75t_R`` through ``clock_gate``, with the test
enable on ``scan_en``. A gate sits on every pipeline stage group, every queue
entry, the crack lanes, each pass-through stage and the predictor. A gated
register group loads on the gate's enable alone.

The tree targets a clock-pin slew of at most 60 ps at the typical corner,
and clock arrivals at the port registers within 30 ps of their mean, against
which the port budgets count. SLVT cells are at most 35% of the instances.

13 Scan
=======

The block has full scan. Every flop is a scan flop except the first stage of
each synchronizer (``stage1_q`` in ``sync_2ff``), four in all. The SRAM
macros are not scanned. Chains do not mix clocks. The spare flops (section
15) are in no chain while their ``D``, ``SI`` and ``SE`` are tied low by
their cluster's tie cell and their output has no load. A spare flop that a
later fix connects to logic joins a chain in the same fix.

==========  ======  =====================  ====================================
Chains      Clock   Flops a chain          Ports
==========  ======  =====================  ====================================
0 to 27     clk     About 600, at most     ``scan_in[27:0]``,
                    650                    ``scan_out[27:0]``
28          hclk    About 150              ``scan_in[28]``, ``scan_out[28]``
==========  ======  =====================  ====================================

About 16,850 core flops over 28 chains give about 600 a chain. The limit of
650 leaves 7% for growth. A shift of 650 bits at 100 MHz takes 6.5 us.

The flops are replaced by scan flops after the floorplan and stitched by
location after the first global placement. No chain ends on a synchronizer's
first stage. ``scan_en`` drives the scan-enable pins through its own buffer
tree and the test enables of the clock gates, so every register shifts. In
the RTL ``scan_out`` is tied to 0 and ``scan_in`` is unused.

14 Sizes and margins
====================

14.1 Timing budgets
-------------------

The budgets below are what is left for cells and wires, before the 5% OCV
derate. They use the kit's SS figures for the scan flop, about 80 ps clock
to output and 35 ps setup, and the SRAM macros' typical figures derated by
10%, 240 ps clock to output (218 ps) and 55 ps setup (50 ps). The SRAM
figures are estimates.

.. list-table::
   :header-rows: 1
   :widths: 34 38 12 16

   * - Path
     - Derivation (ps)
     - Left
     - Load
   * - ``fetch_vaddr`` to tag and metadata macro address
     - 909 - 30 uncertainty - 410 input - 55 macro setup
     - 414 ps
     - Skid mux, 16 macros
   * - Tag and metadata macros to stage-2 register
     - 909 - 30 - 240 macro read - 35 setup
     - 604 ps
     - Eight 42-bit compares, cancel
   * - Stage-2 register to data macro address and enable
     - 909 - 30 - 80 - 55
     - 744 ps
     - About 250 um to way 0
   * - Data macros to stage-5 register
     - 909 - 30 - 240 - 35
     - 604 ps
     - Two 8:1 line multiplexers
   * - Count-mispredict loop
     - 909 - 30 - 80 - 35
     - 764 ps
     - Eight bank copies
   * - Hold to stage clock gates and macro enables
     - 909 - 30 - 80 - 55
     - 744 ps
     - Front stages, 24 macros
   * - ``rename_ready`` to output registers and read pointer
     - 909 - 30 - 500 input - 35
     - 344 ps
     - 1,032 selects
   * - ``flush_valid`` to response and rename valid registers
     - 909 - 30 - 500 - 35
     - 344 ps
     - East to north
   * - ``fill_*`` inputs to the packer
     - 909 - 30 - 365 - 35
     - 479 ps
     - North-west corner
   * - ``l2fill_in_*`` to the first stage
     - 909 - 30 - 365 - 35
     - 479 ps
     - About 85 um
   * - Second stage to ``l2fill_out_*``
     - 909 - 30 - 80 - 365
     - 434 ps
     - About 83 um
   * - Registered outputs to ``fetch_*``, ``fill_ready``, ``rename_*``
     - 909 - 30 - 80 - 455
     - 344 ps
     - Output buffer
   * - ``ahb_*`` inputs
     - 2,500 - 75 - 1,000 - 35
     - 1,390 ps
     -
   * - ``ahb_*`` outputs
     - 2,500 - 75 - 80 - 1,000
     - 1,345 ps
     -

The ``rename_ready`` path is the tightest input. It is kept to one select
level by preparing both next values ahead of it (section 6.2).

14.2 Hit latency
----------------

The hit latency ``W`` is the cycle, counted from acceptance as cycle 1, at
whose end a window's last micro-op is written. From the table of section
2.1, with no window ahead holding the pipeline:

* up to eight micro-ops, predicted: written in cycle 6,
* more than eight, or mispredicted: cycle 7,
* mispredicted and more than eight: cycle 8.

With ``LANES`` below 8, a window of more than ``LANES`` macro-ops is written
in cycle 7 with up to eight micro-ops and in cycle 8 with more, predicted or
not, since its second crack pass takes one cycle and makes the selects from
the actual mask. Each hold cycle raised by a window ahead adds one cycle.
The bound of eight cycles set by the front end's redirect budget is met
with no window ahead, for every ``LANES`` from 4 to 8.
A micro-op written at the end of cycle ``W`` is presented to rename in cycle
``W + 2`` at the earliest.

14.3 Throughput
---------------

Every stage takes one cycle and holds only on the hold, so the pipeline
accepts one window a cycle. Eight write ports and eight rename slots match
eight lanes of one micro-op each. Windows of eight micro-ops back to back
with rename always ready therefore reach 1.0 window a cycle and 1.0 micro-op
a lane a cycle, the specification's throughput goals. A window of more than
eight micro-ops costs one cycle, a mispredict one or two, and a fill five.
With ``LANES`` below 8, a window of more than ``LANES`` macro-ops costs one
cycle for its second crack pass, and its mispredict none.

14.4 Estimates
--------------

The following figures are estimates until the run that replaces them.

=============================  ===============  ==============================
Figure                         Estimate         Replaced by
=============================  ===============  ==============================
Instances                      85,000           73,255 placed cells and 24
                                                macros ("Run 27: clean
                                                sign-off of the restored
                                                outline and the two-pass
                                                mend")
Cell area with scan            14,000 um2       First synthesis
Outline                        195 x 253 um     First synthesis, frozen at
                                                RTL freeze
Flops                          17,000           Scan insertion
Block power for the grid       60 mW            Workload power on the final
                                                netlist
SRAM read, setup               240 ps, 55 ps    None, the kit has typical
                                                views only
=============================  ===============  ==============================

15 Spare cells
==============

Spare cells let a later fix be made in the metal and via layers alone. They
are placed in clusters whose centres lie on a square grid of 20 um pitch
over the core. Centres near a macro move up to 10 um to cover the rows that
the others leave, or are dropped, so that every point of the standard-cell
area lies within 15 um of a cluster. Each cluster holds the following
cells, all RVT.

============================  =====  ==========================================
Cell                          Count  Use in a fix
============================  =====  ==========================================
``NAND2xp5_ASAP7_75t_R``      2      Any two-input function with the inverters
``NOR2xp33_ASAP7_75t_R``      2
``INVx1_ASAP7_75t_R``         2      Also the select of the multiplexer
``BUFx2_ASAP7_75t_R``         1      Repeater or hold pad
``AOI21xp5_ASAP7_75t_R``      1      And-or-invert
``AO22x1_ASAP7_75t_R``        1      2-to-1 multiplexer with one inverter
``SDFHx1_ASAP7_75t_R``        1      Scan flip-flop on ``clk``
``TIELOx1_ASAP7_75t_R``       1      Holds every input of the cluster low
============================  =====  ==========================================

The library has no 2-to-1 multiplexer cell, so ``AO22x1`` with one of the
cluster's inverters on the select serves as one. Every input of a cluster,
the flop's ``D``, ``SI`` and ``SE`` included, is tied to the cluster's own
tie cell, and every output is open. The spare flops' clock pins are on a
small tree of their own, fed from the net of the ``clk`` tree's root buffer
at the core centre, so a fix finds every spare flop clocked by ``clk``
behind no clock gate, at an arrival near the registers' mean. Names start with
``spare_``, followed by the cluster's column and row and the cell's kind
(``spare_c03_r07_nand2_1``). The gates and tie cells are ``dont_touch``, so
no repair step resizes, moves or buffers them.
