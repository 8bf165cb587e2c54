.. ===========================================================================
.. 09_hold_cells_1_0.rst    Hold-repair cells of release 1.0
.. ===========================================================================

===========================================
Run 9: hold-repair cells of release 1.0
===========================================

1 Run
=====

Release 1.0 (commit 2fb55d3) holds 17,453 hold-repair cells, the instances
whose names start with ``hold``. Run 9 counted them on the routed DEF of
the release build, found where each string of them ends and what it costs,
and timed the worst hold path behind every string at the fast corner in
both modes. Nothing in the layout changed.

The run read the following views of the release build folder
(``/var/cache/release-c-build``).

=================================================  =====================================
View                                               Use
=================================================  =====================================
``layout/7_finish.def``                            Strings, sinks, clock nets, area
``layout/7_finish.v``                              Timing sessions
``tech/*.lef``                                     Pin directions, cell sizes
``signoff/macro_op_cache/parasitics/FF.spef``      Timing sessions (sign-off extraction)
``signoff/macro_op_cache/power/instances.tsv``     Power at TT with the workload
=================================================  =====================================

The counts, area and power come from ``make check-hold-cells`` and took
11.5 s. The timing came from ``make hold-paths``, which ran one OpenROAD
session per mode at two threads each, side by side, in 6 minutes 29 s of
wall time (about 1.7 minutes of each session went to loading the netlist,
parasitics and constraints). The commands, from a checkout of commit
c2a8a42 with the release build folder in ``R``, were::

    R=/var/cache/release-c-build
    make -o finish check-hold-cells LAYOUT_DIR=$R/layout TECH_DIR=$R/tech \
         SIGNOFF_REPORTS=$R/signoff/macro_op_cache
    make -o finish hold-paths LAYOUT_DIR=$R/layout TECH_DIR=$R/tech \
         SIGNOFF_REPORTS=$R/signoff/macro_op_cache HOLD_THREADS=2

``-o finish`` keeps make from rebuilding the layout in the local build
folder. The first command ends in error, as it must on 1.0 (section 2).

2 Cells by first sink
=====================

A string starts at a hold cell whose input is driven by anything other
than a hold cell, and takes in every hold cell below it. Its cells count
under the kind of its first sinks that are not hold cells. Where a string
fans out to sinks of several kinds, it counts under the first of them in
the order SI, D, SRAM pin, clock-gate enable, other logic, output port,
because a scan or data pin is the check that the string was inserted for,
while a logic input only leads towards one. Seventy-one strings have sinks
of two kinds (70 with SI and logic, one with D and logic).

The hold cells of 1.0 end as follows.

=================  =======  ======  ======
First sink         Strings  Cells   Share
=================  =======  ======  ======
SI                 10,242   14,438  82.7%
D                  1,623    2,091   12.0%
SRAM ``wd_in``     302      341     2.0%
SRAM ``addr_in``   13       13      0.1%
SRAM ``ce_in``     12       12      0.1%
Other logic        527      558     3.2%
Total              12,719   17,453  100%
=================  =======  ======  ======

No string is longer than four cells. The cells are 13,059 HB1xp67 (47 of
them SLVT and 3 LVT), 2,857 HB2xp67, 1,171 HB3xp67, 343 HB4xp67 and 23
BUFx2 or BUFx3. Against the targets of at most 3,000 cells on strings into
scan inputs and 6,000 in all, the check reports::

    hold_cells: 14438 hold cells ending at SI, over the limit of 3000
    hold_cells: 17453 hold cells in all, over the limit of 6000

The check therefore fails on release 1.0. From run 10 on, with the chains
reordered, it passes and is among the checks that ``make signoff`` runs.
``make check-hold-cells-fail`` writes a DEF with the strings of the table
above (``tests/cases/make_hold_def.py``) and sees the check reject it with
exit 1.

The freeze note ("Porthcawl-UOC: macro-op cache with late cracking", RTL
freeze) puts most hold buffers at the SRAM inputs. They are at the scan
inputs instead. Only 366 cells end at SRAM pins, and 817 lie on strings
whose worst path ends at one (section 5).

The 3,284 other HB cells of the DEF (port buffers ``input*`` and
``output*``, ``rebuffer*`` and ``load_slew*``) are not hold-repair cells and
are not counted.

3 Area and power
================

Area is the LEF size of each cell in the rows with a signal pin, which is
the rule of the sign-off's ``cell_area_um2``, so the total equals the
sign-off figure to the last digit. The run table's 13,340 um2 adds the
5,630 tap cells. Power is the sum of ``total_w`` over the hold cells in the
sign-off's instance table. The sign-off's 129.92 mW is that table's
107.52 mW plus the 22.40 mW that the limits add for the 24 macros
(``power.macro_mw``: 2.0 mW per data macro, 0.4 mW per tag or metadata
macro).

The hold cells take the following shares.

=====================  ===========  ===========  =======
Figure                 Hold cells   Whole block  Share
=====================  ===========  ===========  =======
Cell area (um2)        1,109.03     13,176.37    8.4%
Power, table (mW)      0.911        107.52       0.85%
Power, sign-off (mW)   0.911        129.92       0.70%
=====================  ===========  ===========  =======

4 Modes
=======

The routed netlist was timed with the FF Liberty and the sign-off's FF
extraction, once with each mode's SDC (``::clock_tree_built`` set). At
each string's sinks the worst hold path gave the slack, and the string's
own delay is the arrival at its last output less the arrival at its input
on that path. A mode needs a string when that slack less the delay is
below zero. For the 598 strings into logic, the worst path through the
string's last cell was taken.

With the kit's SEQ Liberty as it stands, the shift mode timed hold at only
51 of the 12,225 check pins. Under ``scan_en`` = 1 the condition
``(ENA) + (!ENA * SE)`` of a clock gate's GCLK fall arc holds, and the
timer then drops the gate's unconditional arc, which carries the rising
edge, so no flop behind a gate is clocked. The sign-off reads the gates
without that condition, and so does ``flow/hold_paths.tcl``, on copies
written beside its output.

Both sessions agree with the sign-off: worst hold +11.09 ps in each mode,
and at all 12,225 sink pins that are checks, the slack equals the
sign-off's per-endpoint hold slack within 0.001 ps.

The cells and strings needed by each mode are as follows.

=================  =====  ====  ===============  ===============
First sink         Shift  Func  Both             Neither
=================  =====  ====  ===============  ===============
SI                 0      0     8,197 (4,966)    6,241 (5,276)
D                  0      0     902 (581)        1,189 (1,042)
SRAM ``addr_in``   0      0     9 (9)            4 (4)
SRAM ``ce_in``     0      0     10 (10)          2 (2)
SRAM ``wd_in``     0      0     148 (109)        193 (193)
Other logic        0      0     117 (101)        441 (426)
Total              0      0     9,383 (5,776)    8,070 (6,943)
=================  =====  ====  ===============  ===============

No string belongs to one mode alone. The hold check does not depend on the
period, and the case analysis on ``scan_en`` leaves the SI and D hold
checks of the scan flops timed in both modes, so every check sees the same
paths. Of the strings that no mode needs, 5,506 (6,600 cells) would leave
between 0 and 10 ps of slack, which the flow's repair margin
(``HOLD_SLACK_MARGIN``, 10 ps) asks for, and 1,437 (1,470 cells) would leave
10 ps or more.

5 Causes of the functional strings
==================================

Each string into a D pin, an SRAM pin or other logic was given one cause,
from the worst path of the functional mode, in this order: the path starts
at an input port (input delay 0 at the mean clock arrival), the path ends
at an SRAM pin (the fakeram asks for 50.0 ps of hold at every pin), or the
capture clock is later than the launch clock. The skew is the capture
clock's arrival less the launch clock's, after clock reconvergence
pessimism removal.

The causes are as follows, in cells with strings in parentheses.

=================  =============  =====================  ============
First sink         Input port     SRAM hold requirement  Clock skew
=================  =============  =====================  ============
D                  951 (667)      0                      1,140 (956)
SRAM ``addr_in``   8 (8)          5 (5)                  0
SRAM ``ce_in``     6 (6)          6 (6)                  0
SRAM ``wd_in``     0              341 (302)              0
Other logic        65 (57)        465 (442)              28 (28)
Total              1,030 (738)    817 (755)              1,168 (984)
=================  =============  =====================  ============

Every string has one of the three causes. The port paths come mostly from
``fill_mop`` (514 sinks), ``fetch_vaddr`` (87 D pins and 24 macro
addresses), ``fill_vaddr`` (46) and ``l2fill_in_data`` (29). Their capture
clocks arrive 9.5 to 47.5 ps (median 33.9 ps) after the port's own
arrival, so the port registers are clocked well after the mean arrival
from which the port budgets count.

The strings caused by skew have the following skews.

==============  =======
Skew (ps)       Strings
==============  =======
0 to 10         19
10 to 20        582
20 to 30        347
30 to 40        36
==============  =======

6 Scan-input strings
====================

The SI strings are direct links from one flop's QN to the next flop's SI,
with a clock-to-output of about 30 ps and a hold requirement of about
6 ps plus 8 ps of uncertainty. Their skews are as follows.

==============  =======
Skew (ps)       Strings
==============  =======
0 to 10         1,136
10 to 20        5,808
20 to 30        3,083
30 to 40        210
40 to 50        5
==============  =======

The launch and capture flops of the SI strings were compared by the net at
their clock pins and by the first clock gate above it.

=====================================  =======  ======  =================
Launch and capture clocks              Strings  Cells   Median skew (ps)
=====================================  =======  ======  =================
Same leaf clock net                    0        0
Same clock gate, other leaf nets       139      144     6.8
Other clock gates                      9,910    14,002  16.2
No common gate, one or both ungated    176      266     25.4
Launched at ``scan_in``                17       26      34.5
=====================================  =======  ======  =================

No SI string joins two flops on one leaf net. Almost all of them (97%)
link flops under different clock gates, whose branches differ by 10 to
30 ps at FF, so the chain order, which follows placement across clock
gates, is what costs the cells. A typical string is the following link in
the functional mode.

=============================================================  ==========
Item                                                           Time (ps)
=============================================================  ==========
Launch clock at ``packer.gen_position[5].mop_q[10]``           203.8
Capture clock at ``packer.gen_position[7].mop_q[11]``          238.8
Skew after pessimism removal                                   17.6
Two hold cells                                                 23.5
Slack                                                          +20.1
Slack without the string                                       -3.4
=============================================================  ==========

7 Not checked
=============

The mode test subtracts a string's delay from the slack as timed, so it
does not account for the driver then driving the sink's wire, nor for
removing part of a string. No string was removed and retimed, and the
setup side of removing strings was not timed at SS.

Only the fast corner was timed, and only the worst path behind each sink.
