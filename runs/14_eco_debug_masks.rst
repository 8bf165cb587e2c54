.. ===========================================================================
.. 14_eco_debug_masks.rst    Functional ECO of the crack mask read
.. ===========================================================================

==============================================
Run 14: functional ECO of the crack mask read
==============================================

1 Run
=====

Run 14 takes the crack mask read of array 3 ("Macro-op cache: functional
ECO for the crack mask debug read") into release 1.1's routed database
(commit 598dcc8), with the ECO stages of ``flow/eco`` at 8 threads. It went
through four trials, a to d, each judged on the flow's extraction and, from
trial b on, by the sign-off command's ``frozen``, ``slack`` and ``power``
checks. Trial d is the ECO of release 1.2, built by ``make eco-layout`` at
commit b620a24.

2 Cones
=======

Synthesis of the patched copy gave 57,691 cells against release 1.1's
55,662. The small RTL change moved the synthesis of unrelated logic as
well, so the netlists cannot be matched gate by gate, and the import takes
whole fan-in cones. A cone stops at registers, clock gates, macros and
ports, and at any net that feeds an unchanged register's data input, which
keeps its function in both netlists. The 19 changed state elements gave
the cones below (``build/eco/layout/cones.txt``); a cell shared by several
cones is counted with the first.

==========================================  =====  ===========================
Changed state element                       Cells  Change
==========================================  =====  ===========================
``stage2_vaddr_q[5]`` to ``[10]``           53     Debug set loaded
Stage-2 clock gate, enable                  4      One more term
Stage-3 clock gate, enable                  2      One more term
``debug_pending_q``                         26     Later issue of a mask read
``debug_capture_q``                         2      Later issue of a mask read
``fetch_ready_q``                           1      Later issue of a mask read
``dbg_data_q[0]`` to ``[6]``                122    Word of array 3
``dbg_data_q[7]``                           68     Word of array 3, with the
                                                   logic shared by all eight
Total                                       278
==========================================  =====  ===========================

The cones read 317 nets of the released database: 241 register and macro
outputs, 75 nets that feed unchanged registers (the first line's low bytes
among them) and one port. Sweeping the old drivers of the 19 pins removed
145 cells, which the ECO's ``[frozen]`` table lists under ``except``.

3 Trials
========

Trial a placed the 278 cells with every start cell locked (farthest 26.1 um
from its starting place) and routed the 810 touched nets with no violation.
The flow then read -352.4 ps of setup at ``dbg_data_q[2]``:

::

    debug_address_q[9]/QN   194.0   628.3
    eco_cell_203 (AO222x2)  120.3   974.4
    eco_cell_264 (OR5x1)    172.0  1398.8
    eco_cell_265 (OR4x1)    177.5  1576.2
    slack (VIOLATED)               -352.4

The cone's gates sit between far-apart pins (the tag and metadata macros
at the north edge, the first line near stage 5), and weak gates drive the
long wires. The repair stage followed.

Trial b repaired with the start cells held as they were (``dont_touch``),
which fixed the cones but left -33.8 ps on a start path, from
``hold_core`` to a tag macro's chip enable. The cones read nets of that
path, and their loads slowed it, while its own cells could not be sized.
The repair stage therefore puts the new loads of a net whose driver has
little slack behind a buffer of their own, at the driver. With a limit of
60 ps this took the flow to +21.4 ps. The sign-off's ``frozen`` check then
failed:

::

    fail placement: 4 changes: _061521_ (was 74.844 201.69 MX, is 74.79 201.69 MX), ...

The repair's own legalization had moved four start cells by one site. The
start cells are now locked before repair as well as before placement.

Trial c passed ``frozen``, and the sign-off gave +26.9 ps of setup, +10.2
ps of hold and 129.85 mW, with 544 cells added. Of those, 266 came from
repair, and 144 were hold cells: 81 on scan links, 50 at data inputs, 10 at
SRAM pins and 3 elsewhere. The rerouted wires had moved the hold margin of
start paths near the flow's 15 ps, and repair padded them, which does not
serve the change.

Trial d, the released form, lets repair buffer only nets that reach a new
cell, and isolates loads only behind drivers with less than 30 ps of setup
slack. The stage put 58 isolation buffers in and added 4 more cells, and
repair's buffering then replaced 35 of those buffers and one of the cone's
own. The 339 cells added are 277 cone cells, 23 isolation buffers and 39
buffers of repair (35 on the cones' nets, 3 for slew and one for hold). The
flow
read +15.9 ps of setup, on a start path from ``fetch_vaddr[7]`` to a tag
macro's address, which now drives one more load, and +13.5 ps of hold.

4 Result
========

The sign-off command's figures of trial d, against release 1.1, are as
follows.

===========================  ==============  ==============
Figure                       Release 1.1     ECO, trial d
===========================  ==============  ==============
Setup slack, func SS         +20.9 ps        +19.0 ps
Hold slack, FF, both modes   +10.6 ps        +9.9 ps
Power                        129.68 mW       129.78 mW
Cells added                  -               339
Cells removed                -               145
Start cells moved            -               0
Cells resized                -               0
Nets rerouted                -               1,133
===========================  ==============  ==============

Every goal of the ECO is met: no start cell moved, at most 1,000 cells
added, at least +15 ps of setup and +8 ps of hold, and not above 129.9 mW.
The ECO's bench, coverage and mutants on the patched copy gave 12 of 12
runs passing, 99.84% of lines and 99.60% of branches, and 29 of 30 and 20
of 20 mutants caught, with the survivor of release 1.1.

5 Not done
==========

The trials did not run the whole sign-off command; the clean-checkout run
of release 1.2 does ("Macro-op cache: release 1.2"). The repair stage
repeats the flow's ECO procedures for timing and changed wires rather than
sharing them, since the frozen design's scripts stay as they are. The
setup margin of +19.0 ps rests on a start path that gained one load; a
second ECO on this database should isolate port leaves too.
