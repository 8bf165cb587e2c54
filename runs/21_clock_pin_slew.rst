.. ===========================================================================
.. 21_clock_pin_slew.rst    Clock-pin slew of release 2.0's layout
.. ===========================================================================

==========================================================
Run 21: clock-pin slew of release 2.0's layout, trials
==========================================================

1 Starting point
================

Run 20 rebuilt trial h of run 18 and found clock pins of up to 98.4 ps at
the typical corner against the limit of 60 ps ("Run 20: second clean run
of release 2.0, stopped on clock-pin slew"). The trials below start from
the same synthesized netlist and placement and change the clock tree
stage. Each was built to finish at 8 threads unless noted, and judged by
the flow's finish (setup at the slow corner and hold at the fast one), the
slowest clock pin of registers, gates and SRAMs at the typical corner, and
``scripts/hold_cells.py``.

2 Trials
========

The slowest clock pin is read at the typical corner from the routed
netlist and the flow's parasitics in OpenSTA, as ``make clock-slew`` does;
for trials j and l only the slow corner's figure of the flow's report is at
hand. Hold cells are counted without spares.

=====  ==============================================  ======  =====  ==============  =====
Trial  Change from trial h                             Setup   Hold   Slowest clock   Hold
                                                                      pin             cells
=====  ==============================================  ======  =====  ==============  =====
j      Spares on leaf-level nets, one a net (7 thr.)   n/a     n/a    299 ps SS       n/a
k      Spares as sinks of the register tree            +15.8   +6.1   50.3 ps TT      2,766
l      Spares on a tree of their own                   +23.6   +6.2   108.9 ps SS     n/a
m      l, SRAM taps within 80 um of the SRAM, clock    +8.8    +6.1   53.4 ps TT      n/a
       pins moved without a check of the new net
n      l, clock pins moved where the new net stays     +15.7   +5.9   88.1 ps TT      n/a
       within the limit
o      n, SRAM taps within 60 um of their net's        +11.8   +5.4   48.1 ps TT      2,307
       driver; ECO stage's setup repair goes further
p      o, ECO stage takes hold cells off paths short   +15.1   -3.6   n/a             n/a
       of setup (3 ps of hold to spare)
q      p, 15 ps to spare, ECO setup aim 20 ps, hold    -0.6    +5.4   n/a             n/a
       repaired again after the removal
r      n, SRAM taps skip slow taps; p with 15 ps to    +13.4   +6.1   n/a             n/a
       spare, ECO aim 15 ps
s      r, a clock buffer before each clock gate whose  +20.3   +6.1   43.7 ps TT      2,048
       port registers come 20 ps early
t      s, gates 30 ps early only                       +15.4   +6.1   42.5 ps TT      1,682
u      t, ECO stage aims setup at +20 ps               +20.5   +6.1   42.5 ps TT      1,684
=====  ==============================================  ======  =====  ==============  =====

Trial j stopped at the tree stage: the ungated leaf-level nets lie far from
the spares of the south and east edges, and one spare flop read 299 ps at
the slow corner on the placement estimate. Trial k gave the spare flops to
the tree builder, which reshaped the tree around them as in trial d of run
18: the clock pins met the limit, but the hold cells rose by about 500 to
2,766, over the target of 2,600. The sign-off's power check on trial k
passed (``signoff run ... --only clocks,power``, 4 of 4 items); its clock
check had not ended when the trial was dropped.

Trial l gives the spare flops a tree of their own, fed from the root
buffer's net at the core centre: the spares read at most 30.8 ps and the
registers 45.7 ps at the slow corner. The clock gate of run 20 still read
108.9 ps at the slow corner, since the two SRAM buffers still tapped its
branch. Moving slow clock pins to a nearby net of the same gating domain
whose arrival is within 10 ps (m) took the slowest pin to 53.4 ps, but
trial m also kept every SRAM tap within 80 um of its macro, which moved
most SRAM buffers, and some of the moved pins landed on nets that they
then slowed; its setup fell to +8.8 ps. Trial n moves a pin only if the new
net's clock inputs stay within the limit, and leaves the SRAM taps as they
were: everything met but the clock gate of run 20, for which no net within
30 um arrives within 10 ps. Trial o keeps each SRAM tap within 60 um of
its net's driver, which moves the two SRAM buffers off that branch, and
the gate then meets the limit without a move.

In trial o the flow's worst setup is +11.8 ps on a path from
``flush_thread`` to ``lookup.skid_mark_q``, whose clock gate lost its
single-fanout buffer and whose registers are clocked about 55 ps before the
mean. The ECO stage's setup repair stopped at +11.5 ps for area with 124%
of the cells' area free, and named a setting for a core with room; with
it, +11.8 ps. OpenSTA on the same netlist and parasitics reads that
endpoint at +15.2 ps and the worst hold at +5.3 ps (func, fast corner);
the two timers differ on the path through ``_087910_`` and ``_087911_``.

::

    o:  far clock pins: 33, moved 13
        clock gate slew: worst 72.2 ps ... slow corner
        register clock slew: worst 45.2 ps ... slow corner
        spare flop clock slew: worst 39.6 ps ... slow corner
        hold_cells: 2307 hold cells in all, limit 2600
        hold_cells: cell area without spares 12263.3 um2, limit 12306.0 um2
        clock slew: gate       668 inputs, slowest 48.1 ps at u_window_lookup.masks_table.gen_set[35].gen_way[4].gate.u_cell/CLK, typical corner
        clock slew: register 16332 inputs, slowest 32.0 ps at u_passthrough.stage_a_data[384]$_DFF_P_/CLK, typical corner
        clock slew: spare       91 inputs, slowest 29.7 ps at spare_c02_r03_flop_1/CLK, typical corner
        clock slew: sram        24 inputs, slowest 22.4 ps at u_window_lookup.gen_way[5].data_array.memory/clk, typical corner
        clock slew: buffer    1994 inputs, slowest 85.3 ps at clkbuf_leaf_4__019351_/A, typical corner

The tree's own buffers behind clock gates read up to 85.3 ps at their
inputs, each driven by a gate's ``ICGx1``; they are not clock pins of a
register, gate or macro. Whether the sign-off's clock-pin figure counts
them is not yet known, since its clocks check has not run on this
layout.

The remaining trials go after the setup goal.

The sign-off's slack and power checks on trial o (``signoff run ...
--only slack,power``) read setup +10.9 ps at SS in the functional mode,
hold +5.3 ps at FF and 129.5 mW: the setup goal of +15 ps was missed. The
worst setup paths were port paths (``flush_thread`` into
``lookup.skid_mark_q``, ``rename_ready`` into the queue's slots,
``fetch_vaddr`` into a tag macro), and the sign-off counted their budgets
from a reference register at 449.5 ps where OpenSTA run by hand on the
same files found one at 445.2 ps.

Trials p to r took hold cells off such paths in the ECO stage. With 3 ps
of hold to spare on the global-route estimate (p), one SRAM address pin
behind a removed cell fell 3.6 ps short of hold once routed; repairing hold
again after the removal (q) put new hold cells on an SRAM address path and
left setup at -0.6 ps. The cause of the setup loss was the clock: the
register ``lookup.skid_mark_q`` sits behind a clock gate whose branch the
tree builder made one or two buffers shallower than the rest, and it was
clocked 50 ps before the registers' mean, against which the port budgets
count and within 45 ps of which the sign-off holds every port register.
Trial s gives each clock gate whose port registers come early on the
placement estimate a clock buffer before its clock pin: three gates got
one, setup rose to +20.3 ps and the hold cells fell to 2,048, but the
repairs after the tree took the cell area without spares to 12,320.8 um2,
over release 1.2's 12,306 um2. Trial t buffers only gates more than 30 ps
early: two gates got one, the cell area without spares is 12,196.7 um2,
and the flow's worst setup, +15.4 ps, is now a port path from
``rename_ready`` into ``g_slot[0].slot_uop[74]``, whose register was
clocked 59 ps before the mean once routed and less than 30 ps before it on
the placement estimate.

::

    t:  port branch: u_uop_dispatch.u_queue.g_slot\[7\].u_gate.u_cell came 36.8 ps early, 1 buffers before its clock pin
        port branch: u_window_lookup.lookup.skid_gate.u_cell came 36.3 ps early, 1 buffers before its clock pin
        clock slew: gate       668 inputs, slowest 42.5 ps at u_passthrough.u_gate_a.u_cell/CLK, typical corner
        clock slew: register 16332 inputs, slowest 32.3 ps at u_passthrough.stage_a_data[384]$_DFF_P_/CLK, typical corner
        clock slew: spare       91 inputs, slowest 27.4 ps at spare_c02_r03_flop_1/CLK, typical corner
          hold cells                 1682    115.269    0.9%
          all cells without spares         12196.651   99.3%

The sign-off's slack check on trial t read setup +11.4 ps at SS and hold
+6.1 ps at FF: the worst paths were again port paths, from
``rename_ready`` into the queue's slots and from ``fetch_vaddr`` into the
tag and metadata macros of ways 3 and 6, and the sign-off counted their
budgets from a register arriving at 452.1 ps where the flow's reference
arrived at 444.1 ps. Trial u aims the ECO stage's setup repair at +20 ps
in the flow, 5 ps over the goal: the flow read +20.5 ps, and the
sign-off's slack check +16.9 ps setup and +6.1 ps hold, both goals met,
with 1,684 hold cells and 12,196.7 um2 of cells without spares. Trial u
changes only the ECO stage of trial t, so its tree, and its clock slew
above, are trial t's. Its abstract check fails at the fast corner as
trial t's does in run 22.

::

    u:  figures: period_ns=0.909 setup_slack_ns=0.016862 hold_slack_ns=0.006053

3 Result
========

Trial t (commit b8be379, routed DEF md5 4b1789c9) went into the clean
run 22, which stopped at the abstract check ("Run 22: third clean run of
release 2.0's layout, stopped by its views"). Trial u (commit 49a5c58) is
the layout at the head of main; no clean run of it has been made.

4 Not done or unchecked
=======================

- Trial j was built at 7 threads, the others at 8.
- Trials j, l, m, n, p, q and r were not counted for hold cells. The
  sign-off ran on trial k only for its power and clock checks, the latter
  not to its end, and on trial o only for its slack and power checks.
- The sign-off's choice of reference register was not compared with the
  flow's on trials other than o.
- The two timers' difference on the worst setup path of trial o was not
  traced to its cause.
- The ECO stages of ``flow/eco`` keep their own tree and SRAM taps as the
  start database has them; no functional ECO was built on this layout.
