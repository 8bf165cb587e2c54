.. ===========================================================================
.. eco_debug_masks.rst    Functional ECO: debug read of the crack masks
.. ===========================================================================

============================================================
Macro-op cache: functional ECO for the crack mask debug read
============================================================

This document describes release 1.2 as it was made, at commit b620a24.
Release 2.0 merged the change into ``rtl/`` and ``tb/``; the patches in
``eco/``, the ECO's sign-off configuration and the make targets named
after release 1.1 are in that commit, not at the head of the repository,
where the ECO stages take their patch set as make variables (README,
"A functional ECO on release 2.0").

1 Change
========

Release 1.2 lets a debug read of array 3 return a crack mask of the
slot-count predictor. ``DBG_ADDR`` names the set in [8:3] and the way in
[11:9]; the mask comes back in ``DBG_DATA[7:0]`` with zeros above, and the
word field is ignored. Release 1.1 returns 0 for array 3. Every other
behaviour stays as in release 1.1. What the read shows where it meets
training, a fill, ``PRED_RESET`` and the resets is given in "Macro-op cache:
interface specification", sections 8.2, 8.6 and 10.

The change reaches the block after layout, so it is made as a functional ECO
on release 1.1's routed database (commit 598dcc8). The frozen design's RTL,
testbench and scripts stay as they are, and ``make`` still builds release
1.1's database from them. The change is kept as patches in ``eco/`` that
make applies to a copy of the sources.

2 Logic
=======

The predictor has one read port, addressed by stage 2's set index
(``stage2_vaddr[10:5]``). Its 64:1 multiplexer feeds stage 3's mask register
with about 90 ps of setup slack in release 1.1 (flow extraction, slow
corner). A way select and the debug word multiplexer behind it would take
more than that, so the read is spread over the existing pipeline as follows.

=====  ======================================================================
Cycle  Action
=====  ======================================================================
w      The read waits as every debug read does (design specification 2.3).
       In each such cycle with stage 2 empty, no skid window, admission
       stopped, no walk and no fill waiting, ``mask_set_load`` loads the
       read's set into ``stage2_vaddr[10:5]``
i      The read issues once ``stage2_vaddr[10:5]`` equals the set, at once if
       it held the set already, else one cycle after the load. ``mask_capture`` opens
       stage 3's clock gate, and ``stage3_masks_q`` takes the set's eight
       masks as they stand in cycle i
i+1    The way select of ``stage3_masks_q`` feeds ``dbg_data_q[7:0]``, as
       the other arrays' words do
=====  ======================================================================

The stage-2 and stage-3 registers hold no window while the read uses them,
because stages 1 to 3 must be empty for any maintenance access. The other
bits that their clock gates load in those cycles are not read. The change
adds no flip-flop and no clock gate. The changed state elements are:

* ``stage2_vaddr_q[10:5]`` (new data input) and the stage-2 clock gate (one
  more enable term),
* the stage-3 clock gate (one more enable term),
* ``debug_pending_q``, ``debug_capture_q`` and ``fetch_ready_q``, whose next
  state follows the later issue of a mask read,
* ``dbg_data_q[7:0]`` (new word for array 3).

No timing exception is added. Every new path starts and ends at a register
in one cycle.

3 Verification
==============

The bench change is a patch applied to a copy of the testbench and the
reference model. The directed tests read the masks of all eight ways of a
set after training, after a fill clear, after ``PRED_RESET`` and after a core
reset, and read a mask in mid-traffic with lookups going on afterwards. A
non-zero mask is read before each clear, so that every new test fails on
release 1.1's RTL, where array 3 reads 0. Every run of release 1.1's bench
passes on the patched copy.

The cone import fails when it would add more than 1,000 cells. The sign-off
timing reports give the lookup's path into ``stage3_masks_q`` and the new
paths into the stage-3 clock gate and ``dbg_data_q[7:0]``.

4 Layout
========

The ECO is a sequence of scripted stages on a copy of release 1.1's routed
database, each of which saves its database (``make eco-layout``, scripts
in ``flow/eco``).

=======  =====================================================================
Stage    Action
=======  =====================================================================
Synth    Synthesize the patched copy (``make eco-synth``), and take the fan-in
         cone of each changed state element from the new netlist
         (``scripts/eco_cones.py``). A cone stops at registers, clock gates,
         macros, ports, and nets that feed an unchanged register's data input
         directly, whose function is unchanged
e1       Create the cones' cells in the database, move the changed pins onto
         them, and sweep the gates that drive nothing any more
e2       Remove the filler cells, place each new cell at the mean place of
         its nets' pins, lock every start cell, and legalize
e3       Clear the wires of the touched nets and route them again; every
         other sound wire stays
e4       Extract and repair with every start cell locked and held as it is.
         New loads on a net whose driver has less than 30 ps of setup slack
         go behind a buffer of their own, and repair may buffer only nets
         that reach a new cell
Finish   The flow's own finish stage: fill, netlist, parasitics and GDS
=======  =====================================================================

The views of release 1.2 are built from the ECO's database by
``make eco-views``, and its own checks (scan shift, SLVT share, the abstract
and view-SDC checks, equivalence with the patched RTL, the four-state reset
runs, and the new tests on release 1.1's RTL) by the targets that
``make signoff`` runs.

5 Sign-off
==========

``signoff/macro_op_cache_eco.toml`` (name ``macro_op_cache-eco``) includes
the specification's limits file, as the frozen design's configuration does.
Its ``[frozen]`` table starts from release 1.1's routed database and keeps
``pins``, ``pin_order``, ``outline``, ``placement`` and ``clock_tree``.
Removed dead gates and fillers are listed under ``except`` with the reason.
Equivalence is checked against the resynthesized patched RTL.

The ECO's targets are goals in that configuration, as follows.

=============================  ==============  ==============  ==============
Figure                         Target          Release 1.1     ECO, run 14
=============================  ==============  ==============  ==============
Start cells moved              0               Not applicable  0
Cells added                    At most 1,000   Not applicable  339
Setup slack, both modes        +15 ps          +20.9 ps        +19.0 ps
Hold slack, both modes         +8 ps           +10.6 ps        +9.9 ps
Power                          129.9 mW        129.68 mW       129.78 mW
=============================  ==============  ==============  ==============

The ECO's figures are those of run 14's last trial ("Run 14: functional
ECO of the crack mask read"), which the release's clean-checkout run
rebuilt.
