.. ===========================================================================
.. 10_scan_reorder.rst    Scan chains by clock tree, hold-repair cells
.. ===========================================================================

=====================================================================
Run 10: scan chains by clock tree and the hold-repair cells
=====================================================================

1 Cause and fix
===============

Release 1.0 held 17,453 hold-repair cells, 14,438 of them on links between
scan flops (run 9). The chains were stitched in placement by clock domain
and location, before the clock tree existed, so that neighbours in a chain
sat under different leaf buffers and, in 97% of the repaired links, under
different clock gates. No repaired link joined two flops of one leaf net.

The chains are now reordered in the clock tree stage, after the tree is
built and the SRAM clock pins are hung on it, and before timing repair
(``flow/scan_reorder.tcl``). Each domain's scan flops are taken in the
depth-first order of its clock tree, so that consecutive flops share a leaf
net or, between leaves, a parent as near the leaves as the tree allows,
whose common path the timer credits back. Within a leaf net the chain takes
the nearest flop next, and sibling subtrees follow one another by place.
The order is cut into the 29 chains (28 of 579 or 580 flops on
``core_clk``, chain 28 of 94 flops on ``ahb_clk``), and each part goes to
the chain and in the direction that leaves the shortest wires to that
chain's ``scan_in`` and ``scan_out`` pins, which stay where placement put
them, on the south edge. Leaf-net crossings fell from 11,255 to 1,360.

Three changes to the repair came with it, each from a trial below.

* The router's hold repair also pads endpoints that already meet the hold
  margin. The tool hook limits it to the endpoints under the margin, aimed
  3 ps past it (tools/README.rst).
* The technology LEF gives the cuts no resistance, so the flow's extraction
  had left vias out, where the sign-off's counts 8 to 17 ohms a cut. The
  flow now sets the platform's via resistances on the cut layers.
* The routed ECO held only 0 ps of setup margin, so that its hold repair
  spent the setup slack of the fetch address into the tag macros (in 1.0
  the ECO took the worst setup from +17.0 to +5.2 ps). It now keeps 15 ps
  of setup and aims at 15 ps of hold, since the sign-off's timing read hold
  1 to 5 ps lower than the flow's in the trials below. An end that the repair leaves under the
  hold margin gets a BUFx2 before its own pin where the setup through that
  pin allows 55 ps more.

2 Trials
========

Every trial started from release 1.0's placement, at 8 threads, and ran the
clock tree stage to the ECO with scratch copies of the flow scripts. Hold
cells are the sums of the repair logs, setup and hold the flow's figures
after the ECO, and the sign-off figures come from
``signoff run ... --only slack`` on the finished trial. The SI wire is the
Manhattan length of all flop-to-flop scan links at the clock tree stage.

The trials were as follows.

=====  ======================================  =====================  ======  =======  ==============  ==============
Trial  Chain order                             Hold repair            Hold    SI wire  Flow setup /    Sign-off setup
                                                                      cells   (mm)     hold (ps)       / hold (ps)
=====  ======================================  =====================  ======  =======  ==============  ==============
1.0    Placement (stacks, up and back down)    Pads met ends          17,453  37.4     +5.2 / +10.4    +13.7 / +11.1
a      Leaf groups in the 1.0 stacks, latest   Pads met ends          5,947   103.8    +11.6 / +13.7   +17.1 / +12.3
       clock first
b      As a                                    Missed ends only       3,360   103.8    +1.6 / +9.7     +6.3 / +4.9
c      Clock tree, siblings by arrival         Pads met ends          3,757   84.4     +9.9 / +13.6    not run
d      As c                                    Missed ends only       1,945   84.4     +11.0 / +0.4    not run
e      Clock tree, siblings by place           Missed ends, 3 ps      2,493   70.3     +8.8 / +10.0    +18.4 / +4.6
                                               beyond
h      As e                                    Pads met ends          4,110   70.3     +0.6 / +11.4    not run
i      As e                                    As e, 15 ps margin     3,759   70.3     +1.6 / +13.8    not run
                                               in every stage
k      As e, parts to nearest ports            As e, via resistance   2,534   70.3     +2.6 / +10.0    +6.1 / +5.4
F      As k                                    As k, ECO 15/15 ps,    3,724   70.3     +12.6 / +9.5    +16.8 / +10.3
                                               delay cells                                             (func)
p      As F, tree skew limit 15 ps             As F                   3,724   70.3     as F            not run
G      As F, scan_out end fixed (section 4)    As F                   3,566   70.3     +18.9 / +15.0   section 3
q      As G, 11 single-fanout buffers before   As F                   3,339   70.4     +15.7 / +14.7   not run
       clock gates taken out
=====  ======================================  =====================  ======  =======  ==============  ==============

The reorder alone (a) cut the cells by two thirds, and the clock-tree order
(c, d) cut them again with shorter links than the grouping inside the old
stacks. Ordering siblings by place instead of clock arrival shortened the
links by a sixth (e against d, which also differ in the 3 ps aim).
Limiting the repair to missed ends cut the count by 40 to 48% (b, d and e
against a, c and h), but each such trial lost hold or setup in the ECO, whose repair then spent setup slack freely and left the
sign-off's hold 4 to 5 ps under the flow's. The ECO margins of F and G
restore both. A tighter skew limit on the tree (p) changed nothing, since
the tree builder already reported 15.9 ps of skew at the slow corner.

3 Result
========

Trial G is the layout of this job, built by ``make layout`` at commit
598dcc8. Run 11, ``make signoff`` on a clean checkout of the same commit,
built the same routed DEF to the byte. The sign-off figures below come from
``signoff run ... --only slack,power`` on trial G, and run 11 repeated
them. Against release 1.0 they are as follows.

===================================  =============  =============
Figure                               Release 1.0    Run 10 (G)
===================================  =============  =============
Hold-repair cells                    17,453         3,566
  ending at a scan input (SI)        14,438         950
  ending at a flop's D pin           2,091          1,618
  ending at SRAM pins                366            654
  ending at other logic              558            344
Cell area (um2), sign-off rule       13,176         12,287
Leaf-net crossings in the chains     11,255         1,360
Scan link wire (mm)                  37.4           70.3
Gcell edges over adjusted capacity   1,150          1,727 (none full)
Flow setup / hold after the ECO      +5.2 / +10.4   +18.9 / +15.0
Placed cells (sign-off rule)         86,012         71,795
Sign-off setup at SS (func)          +13.7 ps       +20.9 ps
Sign-off hold at FF (func / shift)   +11.1 ps       +10.6 / +10.6 ps
Power, TT with the workload          129.92 mW      129.68 mW
  of it, hold cells                  0.911 mW       0.299 mW
  of it, registers                   9.74 mW        9.98 mW
===================================  =============  =============

The counts come from ``make check-hold-cells``, which now passes (at most
3,000 ending at SI and 6,000 in all) and runs in ``make signoff``. The
clock-tree stage reports::

    scan reorder: clk tree, 16235 flops on 1352 leaf nets
    scan reorder: hclk tree, 94 flops on 14 leaf nets

The chains pass the floorplan check, now read from the clock tree stage,
and the scan shift simulation::

    chains: 29, 94 to 580 flops, 16329 stitched
    SCAN PASS: 29 chains, 588-bit patterns, 1168 shift cycles

The scan links are about twice as long as the placement order made them,
since leaf clusters interleave, and the global route counts half again as
many edges over their adjusted capacity, none of them full. The longer
links load the flops' outputs, so the registers take 0.24 mW more, which
the hold cells' 0.61 mW less outweighs. The setup path that binds moved
from the fetch address into the tag macros (+22.5 ps now) to
``flush_thread`` into the lookup's skid valid register (+20.9 ps).

4 A fault found on the way
==========================

The first reordered layout that was fully built (trial F) failed the
sign-off's gate-level workload run in its power check: one bit of a
micro-op came out wrong. The reorder had taken each chain's port end as the
first gate after the last flop on the way to ``scan_out``, and in four
chains that gate was a functional inverter that also fed logic, which the
reorder then moved to another flop. The port end is now the farthest buffer
that serves the port alone, found from the port. Trial G, with that fix,
was proved equal to the RTL (``make equiv-final``) before run 11.

5 Functional hold cells
=======================

The functional strings of G were timed at the fast corner with the
sign-off's extraction of G (``make hold-paths`` with ``HOLD_SPEF`` naming
it), and each was given the cause of its worst functional path, in cells
with strings in parentheses.

================  ===========  ===============  ==========
First sink        Input port   SRAM hold        Clock skew
================  ===========  ===============  ==========
D                 750 (622)    0                868 (786)
SRAM ``addr_in``  12 (10)      2 (2)            0
SRAM ``ce_in``    4 (3)        5 (4)            0
SRAM ``wd_in``    0            631 (449)        0
Other logic       81 (66)      258 (230)        5 (5)
================  ===========  ===============  ==========

The largest groups and their causes are these.

* ``packer.beat_mop_q`` (488 D strings): the fill port ``fill_mop``, whose
  minimum budget is 0 ps at the mean clock arrival, while the packer's
  registers are clocked 26 to 36 ps after it (median 30 ps). This follows
  from the port budgets and stays.
* SRAM write data and the logic in front of it (889 cells): the fakeram
  views ask for 50 ps of hold at every pin and corner. This stays until the
  real SRAM views replace them.
* ``passthrough.stage_b_data`` (303 D strings) and the crack lane registers
  (about 310): register-to-register paths as short as one inverter (about
  42 ps at the fast corner) between the branches of two clock gates, which
  differ by 10 to 30 ps at the fast corner after pessimism removal. These
  have their cause in the tree, which meets its own skew limit. Two
  attempts at the tree were made. A limit of 15 ps (trial p) changed
  nothing. In the pass-through, the second stage's clock gate hangs one
  buffer deeper than the first stage's, on a buffer that drives it alone;
  taking out the 11 such buffers before clock gates (trial q) saved 227
  cells, and cost 3 ps of the flow's setup. Trial q came after run 11 had
  started and is not in release 1.1, so these cells stay, listed as open.

Of the 3,566 cells, 2,345 would leave the slack at 0 ps or more without
them; 1,312 of those would leave under 10 ps, and 847 under 15 ps, which is
what the ECO's 15 ps margin buys against the gap between the flow's and the
sign-off's timing. That gap comes at least in part from extraction: on G
the flow's parasitics hold 212.0 pF of net capacitance in all and the
sign-off's 190.8 pF, and a net's capacitance is 18% lower in the
sign-off's on the median (both read from the fast-corner SPEF files), so the flow's data paths are slower, its hold
reads better and its setup worse than the sign-off's.

6 SRAM clock trade
==================

Run 6 proposed a later clock at the SRAMs to gain setup on the fetch
address into the tag and metadata macros. A later clock by some delta
gives each SRAM input that much setup at SS and takes that much hold at FF,
and where hold then falls under the margin the repair must add the
shortfall at FF, which costs 2.5 ps at SS for each ps (the ratio of the
hold cells' delays in G). ``make sram-margins`` on G, in the flow's own
timing, gives the following.

=============  ========================  ===============================
Delta (ps)     Pins under 10 ps of hold  Worst setup at SRAM pins (ps)
=============  ========================  ===============================
0              0                         +17.6
10             52                        +27.6
20             299                       +33.9
30             676                       +18.6
40             1,109                     +3.4
50             1,417                     -11.8
=============  ========================  ===============================

A later SRAM clock of 10 to 20 ps gains setup at the SRAM inputs, but it
puts 52 to 299 more pins under the hold margin, so the hold cells at the
SRAM pins would grow, not go; beyond 30 ps the setup gain is lost to them.
The model adds the missing delay at each pin alone and does not count the
SRAM read paths, whose setup a later clock takes away, so the change was
not made.

7 Not checked
=============

The trials were judged on the flow's timing and, for a, b, e, k and F, on
the sign-off's slack alone; their power was not measured. The mode and
cause analysis subtracts a string's delay from the timed slack and does not
retime without it. The SRAM trade is a model on the flow's timing, not a
layout run.
