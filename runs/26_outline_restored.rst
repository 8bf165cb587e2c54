.. ===========================================================================
.. 26_outline_restored.rst    Release 1.1's outline restored, trial x
.. ===========================================================================

==============================================
Run 26: release 1.1's outline restored, trial x
==============================================

1 Finding
=========

The figures of run 25 gave a die of 45,651.4 um2, where release 1.1's
record gave 45,355.4 um2. The floorplan stage sized the core from the
synthesized cells at 56% utilization: the merged RTL's netlist (57,667
cells, 10,878 um2 with scan, against release 1.1's 55,638) made the die
187.866 x 243.000 um, where release 1.0 and 1.1 had 187.272 x 242.190 um.
The re-spin was to keep release 1.1's outline, and every layout of release
2.0 since run 18 had the larger die. The sign-off's goals passed on it
(die at most 45,800 um2, aspect 1.3004), and the project's floorplan check
held the aspect and the utilization but not the die itself, so no check
failed. The macros stood at release 1.1's places in both (their DEF
placements are equal line for line), since they are placed at fixed
coordinates; the north and east edges, and the pins on them, moved out by
0.810 and 0.594 um.

2 Change
========

``CORE_SIZE`` in the flow's settings gives the floorplan release 1.1's
core, 182.952 x 237.870 um, in place of the size from the utilization;
the utilization at the floorplan then reads 56.35%, within the
floorplan check's 0.5 points of 56%. The floorplan check now also holds the
die to the frozen outline, 187.272 x 242.190 um, and its failing cases
include a floorplan DEF whose die was grown to run 25's
(``build/cases/floorplan_grown.def``), which it rejects:

::

    FAIL  die 187.866 x 243.000 um, the frozen outline is 187.272 x 242.190 um
    check-floorplan-fail: grown die rejected as expected

3 Results (trial x)
===================

Trial x was built from synthesis to finish at 8 threads in a trial build
folder, with the flow's files of commit 672eaa1 (routed DEF md5 cd0ddf9e;
no global-route overflow, no router violation), with the views, the
abstract check and the floorplan check. CI on a clean clone of commit
0569aee rebuilt the same routed DEF (md5 cd0ddf9e) and passed every step
that it runs, in 2,416 s with nothing else running on the machine, over
the 30 minutes that CI must stay under; its early sign-off on the placed
DEF took 11 minutes of it. The picture ``runs/layout_2_0.png`` is
drawn from this DEF. The sign-off command ran its slack and power checks
on the same build (``signoff run signoff/macro_op_cache.toml --only
slack,power -j 8``); its other checks did not run.

The changed core moved every placement, so the clock tree and the hold
repair are new again: the placement stage buffered 73 inputs at their pins
(run 25: 100), and the tree stage found 31 single-fanout buffers ahead of
clock gates, of which it removed 28 and kept 3 (run 25: 5, 1 removed).

=================================  ==============  ==============
Figure                             Run 25          Trial x
=================================  ==============  ==============
Die                                187.866 x       187.272 x
                                   243.000 um      242.190 um
Flow's finish, setup (SS)          +22.5 ps        +21.1 ps
Flow's finish, hold (FF)           +6.0 ps         +6.2 ps
Sign-off, setup (SS, func)         +26.1 ps        +21.1 ps
Sign-off, hold (FF, both modes)    +5.1 ps         +5.9 ps
Sign-off, power                    128.62 mW       129.21 mW
Hold cells in all                  2,033           2,325
Hold cells: SI / D / SRAM / other  113 / 1,496 /   103 / 1,891 /
                                   304 / 120       233 / 98
Cell area without spares           12,223.1 um2    12,279.7 um2
Clock-pin slew, gates (TT)         52.0 ps         59.8 ps
Clock-pin slew, registers (TT)     54.5 ps         33.6 ps
Clock-pin slew, spare flops (TT)   23.3 ps         33.2 ps
Clock-pin slew, SRAMs (TT)         22.4 ps         22.1 ps
SLVT share without spares          1.8%            2.5%
Spares' worst distance             14.62 um        14.65 um
Abstract check, residuals          -0.6 to 1.0 ps  -1.1 to 1.7 ps
=================================  ==============  ==============

Clock-pin slews are ``make clock-slew``'s, from the flow's parasitics at
the typical corner; on run 25 the sign-off's clock check read the same
54.5 ps as that report. The sign-off's worst setup path of trial x runs
from ``rename_ready`` into a queue slot, and its worst hold path from
``fetch_vaddr[9]`` into the address of way 2's metadata macro.

Every goal of release 2.0 that these checks give is met on trial x: setup
+21.1 ps against +15, hold +5.9 ps against +5, 129.21 mW against 129.78
mW, 2,325 hold cells against 2,600, 12,279.7 um2 against 12,306 um2,
spares within 15 um. The margins
on the cell area (26 um2) and on a clock gate's pin slew (0.2 ps under the
60 ps limit, by the flow's figure) are thin.

4 Not done
==========

- No clean ``make signoff`` of the restored outline has run, so the
  sign-off's clocks, IR, DRC, LVS and the other checks, the goals check, the
  figure record and the release run are still to come on it. A clean
  ``make signoff`` took 174 minutes in run 25.
- The views' manifest of this layout was not committed; run 25's is that
  of the candidate with the larger die.
