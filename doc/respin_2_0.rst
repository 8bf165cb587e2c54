.. ===========================================================================
.. respin_2_0.rst    Plan of the full-layer re-spin, release 2.0
.. ===========================================================================

=====================================================
Macro-op cache: plan of the full-layer re-spin to 2.0
=====================================================

1 Scope
=======

Release 2.0 is a full-layer re-spin of the block from a new base layout. Its
function is that of release 1.2: the crack mask read of array 3, made in 1.2
as a functional ECO, is now part of the RTL and the testbench. The layout
gains spare cells, so that a later fix can be made in the metal layers alone,
and takes three improvements that a functional ECO could not make: the
flow's extraction matched to the sign-off's, hold margins set from that
match, and the single-fanout buffers ahead of clock gates taken out.

Outline, pins and pin order, macro places, the power grid, the scan chains
reordered along the clock tree, the SLVT rules and the port budgets stay as
in release 1.1. The next job planned on 2.0 is a metal-only ECO on its routed
database, which keeps the base layers as they are: the same cells in the
same places, fill cells included.

2 Function
==========

The RTL is release 1.1's with the change of release 1.2 merged
("Macro-op cache: functional ECO for the crack mask debug read", section 2).
No other RTL change is planned. The testbench is release 1.2's bench, 12
runs, with the six mask tests inside the debug run.

Equivalence is proved twice. The routed netlist of 2.0 is proved equal to
the RTL by the flow's own equivalence step, and once to release 1.2's ECO
netlist, rebuilt from its commit, in functional mode with ``scan_en`` held
at 0, the scan outputs removed and the spare cells deleted from a copy of
the 2.0 netlist.

3 Spare cells
=============

3.1 Cluster
-----------

Spares are placed in clusters. Each cluster holds the 11 cells below, all
of them RVT, the tie cell included.

============================  =====  ==========================================
Cell                          Count  Use in a later fix
============================  =====  ==========================================
``NAND2xp5_ASAP7_75t_R``      2      Any two-input function with the inverters
``NOR2xp33_ASAP7_75t_R``      2
``INVx1_ASAP7_75t_R``         2      Also the select of the multiplexer
``BUFx2_ASAP7_75t_R``         1      Repeater or hold pad
``AOI21xp5_ASAP7_75t_R``      1      And-or-invert
``AO22x1_ASAP7_75t_R``        1      2-to-1 multiplexer with one inverter
``SDFHx1_ASAP7_75t_R``        1      Scan flip-flop
``TIELOx1_ASAP7_75t_R``       1      Ties every input of the cluster low
============================  =====  ==========================================

The library has no 2-to-1 multiplexer cell, so ``AO22x1`` with one of the
cluster's inverters on the select serves as one. Every input of a cluster
(gate inputs, and the flop's ``D``, ``SI`` and ``SE``) is tied to its own
``TIELO``. Outputs are left open. The flop's clock pin is on the core clock
net before the tree is built, so that it is clocked like any register of the
block; its ``D``, ``SI`` and ``SE`` are tied low, so it joins no scan chain
and captures 0. Names start with ``spare_``, followed by the cluster's
column and row and the cell's kind (``spare_c03_r07_nand2_1``).

Every spare flop is on ``clk``. The fabric logic has about 150 flops on a
2.5 ns clock, so a fabric fix that needs a flop moves a spare flop's clock
pin onto an ``hclk`` net in metal and accepts an unbalanced clock there.

3.2 Placement
-------------

Spares are made by a scripted stage after global placement and before the
scan chains are stitched. Cluster centres lie on a square grid of 20 um
pitch, centred on the core, so that the outer centres lie about half a
pitch inside its edges. A grid point whose 20 um square touches no macro or
halo keeps its place. The others start at the nearest free row space and
may move up to 10 um, one at a time, to cover what the fixed points leave
(every row point within 14.5 um of a centre, which leaves room for
legalization), and a centre that then covers nothing new is dropped. Each cluster's cells are placed close around its centre and
legalized with the rest of the design. Gates and tie cells are
``dont_touch``, so that no repair step resizes, removes or buffers them.
The flops are not ``dont_touch``, because the clock tree stage must connect
their clock pins, and no repair step touches a flop whose output is open.
Taken as sinks by the tree builder, the spare flops reshaped the tree and
cost hold cells, so they are held off it and hung on the nearest ungated
leaf clock net once the tree stands, as the SRAM clock pins are.
The scan stitching and the reorder skip every ``spare_`` instance.

At a 20 um pitch, every point of the standard-cell area lies within 14.1 um
of a grid point. A check of the project's own reads the routed DEF and
fails if any point of the standard-cell area (rows outside macros and
halos, on a 1 um raster) lies farther than 15 um from the centre of a
cluster, or if a cluster lacks one of its kinds. The check reports the
clusters, the cells by kind and their area.

The core gives 9 columns and 12 rows of centres, of which those over the
data columns and the north-strip macros are dropped. About 90 to 110
clusters of 11 cells are expected (about 1,000 to 1,200 cells, 1.4 to 1.7%
of 72,000, and about 100 um2 of cell area).

3.3 Figures with spares
-----------------------

Hold-cell counts never include spares. Cell area is reported with and
without spares. Power is that of the whole block, spares included, since
tied spares draw leakage only. The SLVT share is counted over the placed
standard cells without spares, fill and tap cells, and with spares as a
second figure. The placed-cell count includes spares and says so.

The scan rule of "Macro-op cache: design specification", section 13, takes
the spare flops as exceptions while their ``D``, ``SI`` and ``SE`` are on
their cluster's tie net and their output has no load. The project's
floorplan and scan check applies this rule, so a spare flop that is
connected to logic and left outside the chains fails it.

3.4 Use in a metal-only ECO
---------------------------

A fix cuts a spare's input from its tie cell and connects it to a net,
takes its output to a load, and reroutes the touched nets on the metal and
via layers. No cell is added, moved or resized, and no fill cell moves,
since every spare is placed from the start. A tie cell whose loads are all
cut is left in place, unloaded.

A spare flop that a fix uses becomes a functional flop and must join a
chain: ``SE`` goes to ``scan_en``, ``SI`` to the previous element's
output, and the next element's ``SI`` to the spare's ``QN``. ``SDFHx1``
has only an inverted output, so the chain's polarity after it changes, and
the chain list that the scan shift simulation reads must be updated with
it. The scan shift simulation runs on every ECO netlist.

4 Extraction matched to sign-off
================================

On release 1.1's layout the flow's SPEF holds 212 pF of net capacitance and
the sign-off's 191 pF, and a net's capacitance is 18% lower in the
sign-off's on the median. The sign-off extracts with the kit's extraction
rules (one model, used for the slow and the fast corner alike) and its own
via resistances. The flow's extraction and the sign-off's are compared on
1.1's layout net by net, the cause is found, and the flow's extraction
settings are changed until the total net capacitance is within 3%, the
median per-net ratio within 5%, and the flow's worst setup and hold within
3 ps of the sign-off's. The flow also uses one set of rules for both
corners, so the capacitance is compared once, and no corner gets a scale
factor of its own.

A net's capacitance is its ground capacitance plus every coupling
capacitance attached to it, counted the same way on both sides. Nets are
matched by name, and the comparison lists the nets that only one side
holds. The spread is given beside the median (the share of nets within 10%
and the ratio on nets longer than 50 um). Timing is compared twice on the
same layout: the flow's timer with the flow's SPEF against the same timer
with the sign-off's SPEF (extraction alone), and the flow's figures against
the sign-off's (extraction and timer). The same settings are used in the
route, ECO and finish stages, and the comparison is repeated on 2.0's
routed database.

5 Hold margins
==============

The flow's hold margins (10 ps in placement repair, the tree stage and
global route, 15 ps in the ECO stage) were set against a flow that read
hold 1 to 5 ps more optimistic than sign-off. The ECO stage repairs on
extracted wires, so its margin is set from the correlation: the sign-off
target (+5 ps at FF) plus the largest gap between the flow's hold and the
sign-off's over the endpoints within 30 ps of failing. The earlier stages
repair on estimated wires, and no sign-off figure exists for them, so their
margins are set from the measured gap between each stage's estimate and the
extracted hold of the same endpoints after routing, before the ECO stage's
repair. The basis of each value is stated in the flow's settings.

6 Buffers ahead of clock gates
==============================

The tree builder leaves 11 buffers that each drive only one clock gate's
clock pin. Such a gate's branch then lies one buffer deeper than its
neighbours, and the skew it adds at the fast corner costs hold cells
(trial q of run 10: 227 fewer). After the tree is built and before the SRAM
clocks are hung and timing is repaired, each such buffer is removed and the
gate's clock pin is joined to the buffer's input net. The gate and its
registers are then clocked about one buffer delay earlier, which costs the
paths into them that much setup and gives their gating checks that much
hold. The flow's setup repair after the tree sees the change, and the tree
stage's log lists each removed buffer. The finish stage fails if a
clock-gate clock pin's slew at the slow corner, on extracted wires, exceeds
60 ps, and the sign-off's clock slew, skew and gating checks must pass in
both modes.

7 Targets
=========

The targets of 2.0 are those of the block's specification with the
following goals.

=======================================  ====================================
Figure                                   Goal
=======================================  ====================================
Setup, SS, both modes                    at least +15 ps
Hold, SS and FF, both modes              at least +5 ps
Hold-repair cells, spares excluded       at most 2,600
Cell area, spares excluded               at most 12,306 um2
Power, spares included                   at most 129.78 mW
Distance to the nearest spare cluster    at most 15 um from any point of
                                         the standard-cell area
=======================================  ====================================

8 Sign-off procedure
====================

``make signoff`` runs each sign-off configuration in turn, never side by
side, so that its memory peak is that of one run. The release runs from a
clean checkout and an empty build folder, first ``make signoff`` with the
figure record rewritten, then the release run of the same configuration on
the build that it left. The views are built once, by ``make signoff``, from
the database that both runs judge.

The proof against release 1.2 reads release 1.2's ECO netlist as rebuilt
from its commit by that release's own ``make signoff`` on a clean checkout,
and the run record names that build.

9 As built
==========

This plan is kept as it was reviewed and fixed. The build differs from it
in the points below, each with the run that decided it ("Run 18: base
layout of release 2.0 and its trials", "Run 20: second clean run of
release 2.0, stopped on clock-pin slew", "Run 21: clock-pin slew of
release 2.0's layout, trials", "Run 24: input ports buffered at their
pins, trial w").

- The spare flops are taken off the core clock net before the tree is
  built, since the tree builder reshaped the tree around them as sinks and
  about 500 more hold cells followed (run 18, trials d and e; run 21,
  trial k). Hung on the nearest ungated net once the tree stood, they piled
  onto a few nets and read up to 78 ps at the typical corner (run 20), so
  they get a small tree of their own from the root buffer's net (run 21).
- The finish stage reports the slowest clock pin of the clock gates, the
  registers and the spare flops at the slow corner and does not fail on
  it; ``make clock-slew`` reports every clock input at the typical corner,
  where the sign-off judges the 60 ps limit. The tree stage moves a clock
  pin that reads over 60 ps at the slow corner to a nearby net of its
  gating domain, and an SRAM clock buffer taps no pin that already reads
  over 60 ps (run 21).
- Clock gates whose port registers come more than 30 ps before the
  registers' mean get one clock buffer before their clock pin, and the
  ECO stage takes delay cells off paths short of setup where hold allows,
  both for the +15 ps setup goal (run 21).
- The tree's leaves aim at 50 ps of slew at the slow corner in place of
  the builder's default, which took 93 buffers out of the tree and brought
  the power under release 1.2's figure (trial h).
- The tree of the merged design has 5 to 31 single-fanout buffers ahead of
  clock gates, not 11, depending on the placement. Since run 21 the stage
  keeps a buffer where the gate would see more slew on the buffer's input
  net than the leaves aim at, and lists each one; on release 2.0's layout
  it removed 28 and kept 3 (runs 26 and 27).
- The ECO stage aims setup at +20 ps in the flow, since the sign-off
  counted the port budgets from a reference register up to 8 ps later than
  the flow's (run 21, trial u).
- Every data input whose first cell stands more than 10 um from its pin
  gets a buffer at the pin, and the nets between ports and their buffers
  are untouched, so that the Liberty views match the block (run 24, trial
  w; finding G4).
- The earlier stages' hold margin is 5 ps and the ECO stage's 6 ps, with
  their basis in the flow's settings (trial g).
- The proof against release 1.2 reads release 1.2's ECO netlist as rebuilt
  from b620a24 by that commit's own ECO targets at 8 threads (run 23),
  since run 15's build folder no longer exists; runs 23 and 27 gave run
  14's ECO database again (routed ECO DEF md5 6df4af43).
- The floorplan takes release 1.1's core from the flow's settings
  (``CORE_SIZE``), since sizing it by utilization from the merged netlist
  grew the die, and the floorplan check holds the die to the frozen
  outline (run 26; finding G5). Run 27 signed off that layout.
