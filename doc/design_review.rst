.. ===========================================================================
.. design_review.rst    Review findings and the runs that cover them
.. ===========================================================================

=============================
Macro-op cache: design review
=============================

1 Review
========

The architecture plan, from which "Macro-op cache: design specification" was
written, was reviewed before any design work by reviewers who had only the
requirements and the plan. Each review hunted one class of fault across the
whole design: ordinary operation, then limits, errors and mode changes, then
budgets. Concrete cases were worked through the plan step by step and its
budgets recomputed, and only faults shown by a failing case were kept.
Findings raised more than once were merged, giving R1 to R9. The plan was
fixed for each before design work began.

Cases C1 to C6 were raised later by reading the fixed plan. Each was held
for the plan in the same way, and its fix is part of the design
specification and, where it shows at the ports, of "Macro-op cache:
interface specification".

Every finding has a fix, and none was left open. Bench runs are named by
their test. The latency check of R2 runs on every hit of every bench run.

2 Findings
==========

The findings, their fixes and the runs that cover them are as follows.

.. list-table::
   :header-rows: 1
   :widths: 5 8 33 36 18

   * - ID
     - Severity
     - Failing case
     - Fix
     - Covered by
   * - R1
     - High
     - A window of eight macro-ops with a stale mask (no crack predicted, one
       actual) is steered in cycle 6, but the masks were compared only in
       cycle 7. By then the crack register holds the next window, whose
       slots are written as the replay, in cycle 9 or 10.
     - Compare in cycle 5 and register the mismatch with the slots. A
       mismatch clears the port enables, keeps the write pointer and raises
       the hold, and the held window is replayed in cycles 7 and 8 with
       selects from the actual mask.
     - Bench run mispredict
   * - R2
     - High
     - Back-to-back windows of ten micro-ops: every second beat holds the
       window behind, and the third window reaches the queue in cycle 9 or
       10. A first hit of ten micro-ops with no mask is written in cycle 9.
     - With R1, a hit with no window ahead holding the pipeline is written
       by cycle 6, 7 or 8. Each hold cycle raised by a window ahead adds
       one, and the interface specification states the rule.
     - Latency check in every bench run. Bench run workload prints the
       largest hit latency
   * - R3
     - High
     - A fill writes data way 5 of set 12 in the cycle in which an earlier
       hit reads data way 5 of set 40. The macro has one port, so one access
       is lost. A debug read collides the same way.
     - Maintenance accesses (victim read, fill write, debug read, walk step)
       run only with no hold and no window in stages 2 and 3, after
       admission has stopped. Tightened by C3.
     - Bench runs fill_evict and debug
   * - R4
     - High
     - Under a hold, window A of set 6 waits in the compare stage while the
       next tag read (set 7) or a victim read changes the macro outputs. A
       then matches a line of the other set with equal tag bits.
     - The hold also drops the chip enables of the tag, metadata and data
       macros, so held windows keep their outputs. The skid window is read
       when the hold falls. No maintenance access runs under a hold.
     - Bench run hold_alias
   * - R5
     - High
     - With rename stalled, an old-path window waits in the skid register.
       A flush clears the stages and the queue but not the skid register,
       and the window reaches rename after the flush.
     - A flush removes every window accepted up to and including its cycle,
       in every stage, the skid register and a held tag read. Per thread
       since C5.
     - Bench run flush
   * - R6
     - High
     - ``WAY_LOCK`` = 0x0F and ``ENABLE`` = 0 are written, then the core
       alone is reset. Its copies return to 0 and 1 while the registers
       still read 0x0F and 0, and nothing sends them again. Writes during a
       long core reset stall the bus or are lost.
     - ``CTRL`` and ``WAY_LOCK`` live on the fabric side and are sent on
       every change and again when the core leaves reset. AHB writes never
       wait. ``fetch_ready`` and ``fill_ready`` stay low until the walk ends
       and the first copy arrives.
     - Bench run core_reset
   * - R7
     - Medium
     - ``ahb_hresetn`` through a two-flop synchronizer keeps the registers
       in reset for two ``hclk`` edges after the manager has left it. A
       write in the first cycle after reset completes OKAY and is lost.
     - ``ahb_hresetn`` is a synchronous input timed in the AHB budget. Only
       the core's reset state is synchronized into ``hclk``.
     - Bench run fabric_reset
   * - R8
     - Medium
     - With one predictor mask a set, two threads in the same loop, or one
       loop of more than 64 windows, evict each other's masks. Windows of
       seven macro-ops with one crack then run at 0.5 windows a cycle, and
       a workload with no cracks does not show it.
     - 512 masks, one per set and way, cleared when a fill writes a head
       into the way. About 4,100 more flops and 28 core scan chains.
     - Bench run workload, with cracking and plain windows of two threads
       and warm masks
   * - R9
     - Medium
     - About 566 fill pins on 48 um of the west edge have about 490 M4
       slots. 560 pass-through pins in a 35 um corridor have about 544
       slots on M5 and M7 after the straps.
     - Fill pins on M4 and M6 from about y 150 up, with M6 over the west
       data column. Pass-through corridor widened to 45 um on M5 and M7.
       Recomputed for the outline, the fill has 1,277 slots for 568 pins and
       each corridor end 686 for 560.
     - Floorplan check and placed run
   * - C1
     - High
     - A kernel window and a user window with equal address bits [47:2] and
       thread: windows were keyed on bits [47:2] only, so the kernel fetch
       hit the user line and delivered its macro-ops.
     - Bit 55 is carried by ``fetch_upper`` and ``fill_upper``, stored in
       the metadata word and compared. Room is made by coding valid, head
       flag and count as one 4-bit state.
     - Bench runs hold_alias and random (seeds 1 and 2)
   * - C2
     - High
     - ``flush_invalidate`` arrives while an old window waits in the fill
       packer. The fill writes it after the walk, and lookups accepted
       during the walk hit lines not yet invalidated. Old code survives
       the invalidate.
     - The invalidate discards the packer's window and its remaining beats
       up to ``fill_last``. ``fetch_ready`` and ``fill_ready`` are low from
       the next cycle until the walk ends. An invalidate during the walk
       restarts it.
     - Bench run flush
   * - C3
     - High
     - The hold falls and the skid window's tag read is issued in the same
       cycle as a maintenance access, which R3's rule allowed. Two accesses
       meet on a tag macro.
     - A maintenance access also needs the skid register empty, no window
       in the tag-read stage and no lookup tag read in its cycle. Priority
       is walk, fill, debug read. After a fill's last beat admission stops
       until the write is done.
     - Bench runs fill_evict, debug and hold_alias
   * - C4
     - High
     - Window A of a thread misses and its micro-ops come from the decoder.
       Window B of the same thread, accepted behind A, hits and reaches
       rename first.
     - Miss cancel per thread. Windows of the thread behind a miss get
       ``fetch_miss`` and write nothing until the thread's fill ends or the
       thread is flushed.
     - Bench run miss_order
   * - C5
     - High
     - A flush removed the windows of both threads, so a redirect of thread
       0 discarded thread 1's micro-ops, which are never fetched again.
     - ``flush_thread`` selects the thread. Each window and queue entry
       carries its thread bit, and flushed entries become holes taken by
       rename with their valid bit low.
     - Bench run flush
   * - C6
     - Medium
     - Locked way 2 holds the second line of a window whose head is in
       unlocked way 6. Evicting way 6 writes state 0 into way 2, and the
       locked way loses its line.
     - A way is eligible only when it and, for a line of a two-line window,
       its partner's way are unlocked.
     - Bench run fill_evict

3 Review of the routed block
============================

A later review of the first routed block raised A1 to A6, on the sign-off,
the checks and the bench. Each has a fix, and the run that shows it is
named. The findings are as follows.

.. list-table::
   :header-rows: 1
   :widths: 5 35 38 22

   * - ID
     - Finding
     - Fix
     - Run
   * - A1
     - No whole sign-off run had ended on any layout, because the
       port-by-port timing audit outlasted the session.
     - ``make signoff`` is started first, from an empty build folder, and
       planned around the audit (about 70 minutes on one core per mode).
     - Run 6 ended every check. Run 7 ended in SIGNOFF PASS
   * - A2
     - The allowance for unread inputs named ``ahb_hwdata[1*]``, ``[2*]``
       and ``[3*]``, which also match bits 1 to 3 and 10 to 13, which the
       registers read.
     - The allowance names exactly bits 14 to 31.
     - Runs 6 and 7, structure
   * - A3
     - The four-state reset runs had never failed on a bad input, and a
       copy without the outstanding-miss flags' reset passed.
     - The AHB response is checked just before every edge, every register
       is read back from the first cycle after the fabric reset, and core
       resets fall inside fills and with rename stalled. ``make
       xcheck-fail`` removes the reset of ``error_second_q`` and must fail.
       41 of 75 single lost resets are now seen. The outstanding-miss flags'
       lost reset changes no port, which stays listed.
     - Run 7, ``xcheck`` and ``xcheck-fail``
   * - A4
     - The random runs were dominated by cancelled windows, because the
       stimulus kept fetching a thread with an outstanding miss.
     - Runs ``+test=random_frontend`` (seeds 1 and 2) stop a thread at its
       miss until its fill ends or it is flushed. They give 65% hits, 18%
       misses and 17% cancelled windows. Every run prints its shares.
     - Run 7, bench and coverage (lines 99.8%, branches 99.6%)
   * - A5
     - ``make ci`` took about 100 minutes against the 30-minute aim.
     - The bench, mutants and coverage run beside the layout, on 7 and 8
       pinned cores.
     - CI of commit 40d3e87, 927 s
   * - A6
     - The records did not show the worst paths, nor the slack of the
       count-mispredict loop and the pass-through stages.
     - The record of run 6 gives the three worst setup paths of each mode
       at SS, the three worst hold paths at FF, and both risks by name.
     - Run 6 record, section 3

4 Review of release 1.0
=======================

The review of release 1.0 raised B1 to B4, on the records and the hand-off
views. Each has a fix, and the run that shows it is named. The findings
are as follows.

.. list-table::
   :header-rows: 1
   :widths: 5 35 38 22

   * - ID
     - Finding
     - Fix
     - Run
   * - B1
     - The README put about 18,000 hold buffers at the SRAM inputs.
     - Counted by first sink: 17,453 hold-repair cells in 1.0, 14,438 on
       links between scan flops and 366 at SRAM pins. With the chains
       reordered along the clock tree there are 3,566, of which 950 are
       on scan links and 654 at SRAM pins. The README, the specification's
       estimates and the integration notes give these counts.
     - Runs 9 and 10
   * - B2
     - Run 6 proposed a later SRAM clock to gain setup on the fetch
       address, and said that hold repair would then drop the buffers on
       those wires; a later capture clock makes hold at the same pins
       harder.
     - The trade is stated from the fast-corner hold and slow-corner setup
       at every SRAM input (``make sram-margins``): 10 to 20 ps later puts
       52 to 299 more pins under the hold margin, so the buffers would
       grow, and beyond 30 ps the setup gain is lost. The clock was not
       moved.
     - Run 10, section 6
   * - B3
     - The hand-off SDCs sourced the sign-off command's helper for the mean
       clock arrival, which an integrator without that command cannot read.
     - ``make views`` writes each SDC with its reference register pin
       named literally, and ``make check-view-sdc`` reads them in an
       OpenSTA session that refuses every ``source``; its failing case is
       the project's own SDC.
     - Run 11, ``check-view-sdc`` and ``check-view-sdc-fail``
   * - B4
     - The README and the release 1.0 note named a tag that the repository
       does not hold.
     - Each release is named by its commit alone.
     - Release 1.1 note

5 Review of the crack mask read
===============================

The functional ECO of release 1.2, which lets a debug read of array 3 return
a crack mask, was reviewed before it was built, from the requirements, the
two specifications and the ECO plan alone, which gave E1 to E7. E8 came
from writing the ECO's tests from the specifications. The findings are as
follows.

.. list-table::
   :header-rows: 1
   :widths: 5 35 10 28 22

   * - ID
     - Failing case
     - Severity
     - Fix
     - Test or run
   * - E1
     - A fabric reset while a mask read waits in the core for the hold: the
       fabric sends the reset configuration as soon as request and
       acknowledge are low, and could take the read's late acknowledge as
       that of the configuration.
     - High
     - None needed in the logic: the core finishes a read whose request
       fell without an acknowledge and takes the next command afterwards.
       The rule was missing from the interface specification and is now in
       its section 9.2.
     - ECO bench, ``mask_fabric_reset``
   * - E2
     - The fill rule of the first draft promised a 0 after a fill, but a
       window accepted by the fill's last beat can still train the head way
       after the clear, and a dropped fill clears nothing.
     - High
     - Interface 8.6 states both exceptions.
     - ECO bench, ``mask_fill``
   * - E3
     - After a core reset the first read need not return 0 (a window can
       train first), and a reset that follows the acknowledge ends the read
       with done, not error.
     - Medium
     - Interface 8.6 and section 10 give both outcomes.
     - ECO bench, ``mask_core_reset``
   * - E4
     - Outcomes not stated or not visible at the ports: training by a
       flushed window, the order of a ``PRED_RESET`` written while busy, the
       word "usually", and scan shift with a read pending.
     - Medium
     - The first two are free in 8.6, the word is gone, and section 9.1
       says that both resets follow a shift and a pending read is lost.
     - ECO bench, ``mask_traffic`` and ``mask_pred_reset``; scan shift
       simulation of the ECO database
   * - E5
     - The tests after a fill clear, ``PRED_RESET`` and a core reset would
       pass on release 1.1, where array 3 reads 0.
     - Medium
     - Each test reads a non-zero mask before the clear, so that it fails
       on release 1.1's RTL.
     - ``make eco-bench-1.1`` at release 1.2's commit
   * - E6
     - The 1,000-cell cap had no estimate, and the cone rule rebuilds the
       debug word multiplexer's low byte.
     - Medium
     - The import reports its cells and stops above 1,000. The cones take
       278 cells and sweep 145.
     - Run 14, stage e1
   * - E7
     - Wording: the index may hold the set already, and stage 3's mask
       register was not named. The 90 ps figure rests on the flow's
       extraction.
     - Low
     - Reworded in the plan and the design specification. The sign-off
       timing reports give the lookup's mask path and the new paths.
     - Release 1.2's sign-off, slack
   * - E8
     - Found while writing the ECO's tests from the specifications: the
       design specification (2.2, 6.4) raised the hold below 16 free
       entries, where the RTL raises it above 24 entries in use, which
       leaves 16 free after the next beat. Interface 8.6 also left windows
       accepted between the ``DBG_ADDR`` write and done, and a
       ``PRED_RESET`` merged with a clear under way, without a rule.
     - Medium
     - The design specification gives the RTL's rule, and 8.6 makes both
       cases free or states their outcome.
     - ECO bench, ``mask_traffic`` and ``mask_pred_reset``

6 Review of the re-spin to release 2.0
======================================

The plan of the re-spin ("Macro-op cache: plan of the full-layer re-spin to
2.0") was reviewed before the layout work, from the requirements, the two
specifications and the plan alone. The review gave F1 to F17, and the plan
was fixed for each. G1 is a fault of the release procedure of release 1.2,
found when its ``make signoff`` was repeated on a clean checkout of 4960183
on a machine of the documented kind. G2 was found by run 20, the second
clean run of release 2.0's layout, G3 by the sign-off's slack check on
a trial of run 21, G4 by the project's abstract check in run 22, the
third clean run, and G5 by the die area among run 25's figures. G6 was
found by working windows of five to eight macro-ops through the dispatch
control at ``LANES`` = 4, a value that the block is not built with.

.. list-table::
   :header-rows: 1
   :widths: 5 35 10 28 22

   * - ID
     - Failing case
     - Severity
     - Fix
     - Test or run
   * - G1
     - ``make signoff THREADS=8 SIGNOFF_JOBS=7`` ran the block's and the
       ECO's sign-off side by side. About 13 minutes in, the kernel ended
       the ECO's run for want of memory (its main process held 10 GB), and
       make ended in an error with no verdict for the ECO. Run 15 had
       peaked at 44 GB of 48 GB.
     - High
     - ``make signoff`` runs each configuration in turn and prints the
       peak of the machine's memory in use.
     - ``make signoff`` prints its peak: 27.2 GB in run 25, release 2.0's
       first clean run to reach the sign-off command, of which 26.5 to
       27.2 GB was its own; 28.9 GB in run 27, with two CI runs and a
       rebuild of release 1.2's ECO beside it
   * - G2
     - Run 20, a clean run of trial h, read clock pins of up to 98.4 ps at
       the typical corner against the 60 ps limit: spare flops piled onto
       a few ungated nets, and a clock gate and two SRAM clock buffers hung
       100 um out on one leaf's branch. The finish stage had reported
       clock gates at the slow corner only (F14).
     - High
     - Spare flops get a tree of their own; SRAM clock taps stay within
       60 um of their net's driver; a clock pin over 60 ps at the slow
       corner moves to a nearby net of its gating domain arriving within
       10 ps; ``make clock-slew`` reports every clock input at the
       typical corner.
     - Runs 20 and 21 (``make clock-slew``); runs 25 and 27, the sign-off's clocks check and goals (54.5 and 33.6 ps)
   * - G3
     - The sign-off's slack check on run 21's trial o read setup +10.9 ps
       against the +15 ps goal, on port paths into registers behind clock
       gates whose branches the tree builder made a buffer or two
       shallower than the rest (``lookup.skid_mark_q`` 50 ps before the
       registers' mean), with hold cells on the same paths.
     - High
     - A clock buffer before each clock gate whose port registers come
       more than 30 ps early on the placement estimate; the ECO stage
       takes delay cells off paths short of setup where hold allows.
     - Run 21, trials p to u, the sign-off's slack check on trials o, t and u (+10.9, +11.4 and +16.9 ps); run 25 (+26.1 ps, port registers within 29.2 ps of the mean); run 27 (+21.1 ps, within 41.4 ps of the mean, against 45.45 ps allowed)
   * - G4
     - Run 22's clean build failed the abstract check at the fast corner:
       the Liberty view read the hold of ``l2fill_in_data[12]`` 4.9 ps
       better than the flat block explains (bar 2 ps). About 100 inputs
       of the fill bus had a repair buffer left by the timed placement as
       their first cell, up to 82 um from the pin, which the port
       buffering passes over; the view's lumped pin capacitance gives
       their drivers more delay than the routed net. Keeping the port
       nets untouched alone (trial v) moved the residual to a clock
       gate's enable, 6.7 ps in setup.
     - High
     - Such inputs get a buffer at the pin where their first cell stands
       beyond 10 um, and the nets between ports and their buffers are
       ``dont_touch``.
     - ``make check-abstract``: runs 22 (fail) and 24 (trial w, largest
       residual 1.0 ps), and the clean runs 25 and 27
   * - G5
     - Run 25's figures gave a die of 187.866 x 243.000 um, where the
       re-spin keeps release 1.1's 187.272 x 242.190 um: the floorplan
       sized the core from the merged netlist at 56% utilization, and
       neither the floorplan check (aspect and utilization) nor the
       sign-off's goal (area at most 45,800 um2) held the die itself. Every
       release 2.0 layout from run 18 on had the larger die.
     - High
     - The floorplan takes release 1.1's core from the settings
       (``CORE_SIZE``), and the floorplan check fails on any die but the
       frozen outline.
     - ``make check-floorplan`` and its failing case of a grown die (run
       26, trial x); run 27, the clean sign-off of the restored outline
       (die 187.272 x 242.190 um)
   * - G6
     - With ``LANES`` = 4, a window of five macro-ops, each cracking, hit
       with the fill-cleared mask: cracked in two passes (cycles 5 and 6),
       loaded with the predicted selects, then a mismatch cycle and a
       replay in cycles 8 and 9. Hit latency 9, against the bound of eight
       cycles. Every value of ``LANES`` below 8 had the fault for windows
       of more than ``LANES`` macro-ops and more than eight micro-ops.
     - High
     - The second crack pass makes the crossbar selects from the actual
       mask, which stands in the stage-5 register, and no replay follows.
       At ``LANES`` = 8 the netlist is unchanged.
     - Bench run ``crack_passes`` (in the sign-off's bench at 8 lanes);
       ``make bench-lanes`` at 4 to 7 lanes and its failing case
       ``make bench-lanes-fail``, both in run 27 and in CI
   * - F1
     - Spares add about 1,000 open outputs and about 100 constant
       registers, which the sign-off's structure check and the
       equivalence checks meet for the first time.
     - High
     - The flow's equivalence step leaves the spare cells out of its copy
       of the netlist. The sign-off's structure, equivalence and RTL checks
       run on a layout with spares before the release run.
     - Run 18 (structure on trial g); run 22, equivalence with release 1.2 with the spares deleted; runs 25 and 27, the sign-off's structure, equivalence and RTL checks and the equivalence with release 1.2
   * - F2
     - The design specification allowed four flops outside the chains. The
       spare flops add about 100 more, and skipping them by name would let
       a spare that a fix connected pass unchecked.
     - Medium
     - Design specification section 13 takes spare flops as exceptions
       only while ``D``, ``SI`` and ``SE`` are tied and the output has no
       load, and the floorplan and scan check applies the rule.
     - ``make check-floorplan`` and its failing case
   * - F3
     - Counting the RVT spares in the SLVT share lets about 350 more SLVT
       cells into the logic.
     - Medium
     - The share is judged without spares, fill and tap cells, and printed
       with spares beside it.
     - ``make check-vt``
   * - F4
     - Moving a centre out of a data macro puts a cluster at the macro's
       pin edge, where the input hold buffers go, and doubles the spare
       density in the data channel.
     - Medium
     - A centre near a macro moves only as far as the rows left bare by the
       fixed centres need, and is dropped if it covers nothing new. The
       data channel, 22 um wide, keeps two clusters in each 20 um of height
       (about 1 um2 of cells in 440 um2), and coverage is held by the check
       below.
     - ``make check-spares``
   * - F5
     - The cluster has 11 cells, not 12, and the cluster count did not
       follow from the grid and the drop rule.
     - Low
     - Counts corrected in the plan. The check reports the real counts.
     - ``make check-spares``
   * - F6
     - With the grid on multiples of 20 um from the core corner, points on
       the east and north edges lie 16 to 18 um from a cluster.
     - Low
     - The grid is centred on the core, so its outer centres lie about half
       a pitch inside the edges.
     - ``make check-spares``
   * - F7
     - The distance target said "any point", which a macro's centre cannot
       meet. Power and hold at SS were not stated.
     - Low
     - The target reads "any point of the standard-cell area". Power
       includes spares. The hold goal holds at every corner.
     - Goals in the sign-off configuration
   * - F8
     - Each side timed by its own timer mixes timer differences with
       extraction, and a per-corner scale factor could meet the fast
       corner's hold by compensation.
     - High
     - One set of rules serves both corners, as in the sign-off, and no
       factor is applied. Timing is compared once with the flow's timer on
       both SPEFs and once against the sign-off's figures.
     - Run 17
   * - F9
     - Totals depend on how coupling is counted, and escaped bus names or
       nets without wire can drop out of a name match unseen.
     - Medium
     - A net's capacitance is its ground capacitance plus all coupling on
       it, on both sides. The comparison lists the nets that only one side
       holds.
     - Run 17
   * - F10
     - A total within 3% and a median within 5% can leave long M5 to M7
       nets more than 10% off.
     - Medium
     - The spread is reported beside the median, with long nets apart.
     - Run 17
   * - F11
     - No sign-off figure exists for the stages that repair on estimated
       wires, so "target plus gap" is undefined there.
     - High
     - Only the ECO stage's margin comes from the correlation with the
       sign-off. The earlier margins come from each stage's estimate
       against the extracted hold of the same endpoints after routing.
     - Run 18, basis in the flow's settings
   * - F12
     - A gap taken from worst slacks alone can leave a second endpoint
       under the goal.
     - Medium
     - The gap is taken over the endpoints within 30 ps of failing, on
       2.0's own routed database.
     - Run 18; run 21, the sign-off's slack check
   * - F13
     - Removing a buffer clocks its gate and registers about one buffer
       delay earlier, which costs the paths into them setup.
     - Medium
     - The tree stage lists each removed buffer, the flow's setup repair
       after the tree sees the change, and the sign-off's setup and port
       skew judge it.
     - Run 18; run 21, the sign-off's slack check; runs 25 and 27, its slack and clocks checks
   * - F14
     - The slew check covered gate pins only, at an unstated corner, before
       the SRAM clocks were hung.
     - Medium
     - The finish stage reports the slowest gate pin at SS on extracted
       wires, and the sign-off's clock slew (typical corner, every clock
       pin) is a goal of at most 60 ps.
     - Runs 20 and 21 (``make clock-slew``); runs 25 and 27, the sign-off's clocks check and goals
   * - F15
     - A spare flop used by a fix becomes a functional flop outside every
       chain, and ``SDFHx1`` has only an inverted output.
     - Medium
     - The plan and the integration notes say how a fix stitches it in and
       updates the chain list, and the scan shift simulation runs on every
       ECO netlist (``make eco-scan-sim``).
     - Not yet exercised: no metal-only ECO has been made
   * - F16
     - Every spare flop is on ``clk``, so a fabric fix has none ready.
     - Low
     - None in the layout. A fabric fix moves a spare flop's clock pin onto
       an ``hclk`` net in metal; the fabric clock's 2.5 ns period leaves
       room for the unbalanced clock.
     - Not exercised
   * - F17
     - Figures and views from two runs that may differ, and no place for
       the rebuild of release 1.2's netlist.
     - Medium
     - Views are built once by ``make signoff``, and the release run reads
       the same build. The proof against release 1.2 reads the netlist of
       run 15's clean build of b620a24, and its record says so.
     - Run 23 rebuilt release 1.2's ECO netlist; the proof against run
       22's netlist is in "Run 22: third clean run of release 2.0's
       layout, stopped by its views", against run 25's in "Run 25:
       clean sign-off of release 2.0", and against run 27's (release 1.2's
       ECO netlist rebuilt again) in "Run 27: clean sign-off of the
       restored outline and the two-pass mend"

