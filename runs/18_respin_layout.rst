.. ===========================================================================
.. 18_respin_layout.rst    Base layout of release 2.0 and its trials
.. ===========================================================================

======================================================
Run 18: base layout of release 2.0 and its trials
======================================================

1 Starting point
================

Release 2.0 starts from the RTL with release 1.2's crack mask read merged
(commit 8fc74bd). Built with release 1.1's flow, the merged design needs
4,016 hold-repair cells, against 3,567 in release 1.2's ECO database,
because synthesis of the merged RTL lays out the logic differently and the
tree and repair follow it. The trials below were each built from
placement to finish at 8 threads (4 for d and e) and judged by the flow's
finish stage and ``scripts/hold_cells.py``. Trial h went into the clean
runs 19 and 20; run 20 found clock pins over the slew limit at the typical
corner, and run 21 changed the tree stage from h on.

2 Trials
========

The trials and their figures are as follows. Setup and hold are the
flow's worst slack at finish in ps (slow and fast corner), and hold cells
are counted without spares.

=====  ===========================================  ======  ======  =====  ======
Trial  Change                                       Setup   Hold    Hold   At SI
                                                                    cells
=====  ===========================================  ======  ======  =====  ======
a      Merged RTL, release 1.1's flow               +15.0   +9.5    4,016  1,049
b      a, 8 buffers ahead of clock gates removed    +19.0   +15.0   3,696  992
c      b, hold margins 5 and 8 ps, old extraction   +21.5   +5.3    2,668  107
d      a with spares, spare flops as tree sinks     +14.6   +14.8   4,493  1,034
e      d, spare flops hung after the tree           +14.5   +14.5   3,656  n/a
f      b, spares as e, OpenRCX, margins 10/15 ps    +15.5   +13.8   4,235  1,342
g      f, margins 5 and 6 ps                        +16.3   +5.6    2,180  100
h      g, tree leaves aim at 50 ps of slew          +16.5   +6.0    2,273  n/a
i      g, power recovery in the ECO stage           +11.1   +1.5    n/a    n/a
=====  ===========================================  ======  ======  =====  ======

The buffers ahead of clock gates (b) cost 320 hold cells in a. Each of them
hung one clock gate a buffer deeper than its neighbours in the queue
entries, the packer and the compare stage, and the skew at the fast
corner then took hold cells on the paths between the branches. In g the
tree stage removes 10 such buffers; ``lone clock buffer:`` lines in its
log name them.

Taken as sinks by the tree builder (d), the 91 spare flops reshaped the
tree and cost 477 hold cells. Held off the builder and hung on the
nearest ungated leaf once the tree stands (e), the flops cost no more than
trial a's count would explain, and the tree's skew stayed at 16 ps.

With the flow's extraction matched to the sign-off's ("Run 17: the flow's
extraction matched to sign-off"), the ECO stage's old 15 ps hold margin
now reads against the real parasitics and buys about 2,000 hold cells
(f). With 5 ps before routing and 6 ps in the ECO stage (g), the count
falls to 2,180 and the flow's worst hold reads +5.6 ps. The basis of each
margin is stated in the flow's settings.

The sign-off's power check on g read 130.39 mW against the goal of 129.78
mW, release 1.2's figure (``signoff run ... --only
structure,slack,electrical,power,goals``; setup +16.6 ps and hold +5.4 ps
passed). The same check on release 1.2's ECO database split the
difference by instance: the clock tree's buffers drew 0.74 mW more, the
spare flops 0.12 mW, and the rest of the logic 0.25 mW less. The tree of g
holds 2,034 buffers against 1,922 in release 1.1's tree for the same
16,236 sinks, because the builder's leaves aim at 37.5 ps of slew and the
new placement spread the registers differently. Two fixes were tried. Power
recovery after the ECO stage's repair (i) resized 4,899 cells, which
rerouted 9,470 nets and left the flow's setup at +11.1 ps and hold at
+1.5 ps, so it was dropped. Leaves aimed at 50 ps at the slow corner (h),
still under the 60 ps limit at the typical corner, took 93 buffers out of
the tree, and the sign-off's power check read 129.31 mW.

::

    g:  figures: power_mw=130.39 period_ns=0.909 setup_slack_ns=0.016625 hold_slack_ns=0.005444
        fail power_mw: 130.39 (at most 129.78)
    h:  figures: power_mw=129.31

3 Result
========

Trial h (commit f424568, routed DEF md5 14861fc0) was the base of the
clean runs 19 and 20, and of run 21's trials ("Run 21: clock-pin slew of
release 2.0's layout, trials"), where the later figures are given.
Trial g at commit 51ca022 (the same DEF at
0c2dea3, md5 542cc472) gave the following figures.

=====================================  ====================================
Figure                                 Trial g
=====================================  ====================================
Spare clusters                         91 (22 moved, 29 dropped)
Spare cells                            1,001: NAND2 182, NOR2 182, INV 182,
                                       BUF 91, AOI21 91, AO22 91, SDFH 91,
                                       TIELO 91
Spare cell area                        91.5 um2
Worst distance to a cluster centre     14.67 um
Hold cells (SI, D, SRAM, other)        2,180 (100, 1,329, 324, 427)
Cell area without spares               12,301.3 um2
Placed cells without spares            72,194 (24 macros included)
SLVT share                             1.7% (1.69% with spares)
Flow setup and hold at finish          +16.3 ps and +5.6 ps
Slowest clock-gate pin at SS           76.6 ps (s5_gate of the line select)
=====================================  ====================================

``make equiv-release`` proved the final netlist equal to release 1.2's ECO
netlist, taken from run 15's clean build of b620a24 (ECO DEF md5
6df4af43, that of run 14), with ``scan_en`` held at 0, the scan outputs
removed and the 1,001 spare cells deleted from the copy: equivalent, in
about 20 s. Against release 1.1's netlist, whose array 3 reads 0, the
checker gives no answer (exit 2) and the step fails.

4 Not done or unchecked
=======================

- Trials d and e were built at 4 threads, the others at 8; thread count
  changes the layout, so d and e compare with each other only.
- The flow's clock-gate slew was reported at the slow corner only, and
  for clock gates only. The 60 ps limit holds at the typical corner for
  every clock pin, which the sign-off judges; run 20 found trial h over it.
- The ECO stages of ``flow/eco`` now extract in OpenRCX, but no functional
  ECO was built after that change.
