.. ===========================================================================
.. 11_release_1_1.rst    Sign-off of release 1.1 from a clean checkout
.. ===========================================================================

=====================================================
Run 11: sign-off of release 1.1 from a clean checkout
=====================================================

1 Run
=====

Run 11 is ``make signoff THREADS=8 SIGNOFF_JOBS=7 SIGNOFF_FLAGS=--record``
on a fresh clone of commit 598dcc8 with an empty build folder. The layout
is that of run 10 (the routed DEF is the same file byte for byte), and the
floorplan and placed DEFs are those of release 1.0. The figures moved
from release 1.0's record, so the run wrote the record anew.

The project's own checks passed before the sign-off command ran, among
them:

::

    check_floorplan: all targets met
    SCAN PASS: 29 chains, 588-bit patterns, 1168 shift cycles
    check abstract: pass, every group within 2.0 ps at the slow corner
    check abstract: pass, every group within 2.0 ps at the fast corner
    check view sdc: pass macro_op_cache_func, read without the helper, 114 s
    check view sdc: pass macro_op_cache_shift, read without the helper, 99 s
    hold_cells: 950 hold cells ending at SI, limit 3000
    hold_cells: 3566 hold cells in all, limit 6000
    check-view-sdc-fail: constraints/macro_op_cache_func.sdc rejected as expected
    check-hold-cells-fail: hold_cells_bad.def rejected as expected

The sign-off command ended every check, in 80 minutes:

::

    PASS  mutants      2 of 2 items passed, 2114 s
    PASS  exceptions   3 of 3 items passed, 4816 s
    PASS  clocks       16 of 16 items passed, 4816 s
    PASS  constrained  19 of 19 items passed, 4817 s
    PASS  sdc          21 of 21 items passed, 4819 s
    PASS  goals        5 of 5 items passed, 0 s
    N/A   record       18 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS macro_op_cache: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

2 Record
========

The record check is not applicable in the run that writes the record.
The figures below were written to ``runs/signoff.csv``, and the next whole
run compares its figures with them within 2% (2% of the period for a
slack).

=========================  ==============  ==============
Figure                     Run 7 (1.0)     Run 11 (1.1)
=========================  ==============  ==============
Setup slack, func SS       +13.7 ps        +20.9 ps
Hold slack, FF             +11.1 ps        +10.6 ps
Cell area                  13,176 um2      12,287 um2
Wire length                1,066,580 um    1,097,742 um
Power                      129.92 mW       129.68 mW
Die area                   45,355 um2      45,355 um2
Core aspect                1.3002          1.3002
Static IR drop             1.63%           1.63%
Synthesized cells          55,638          55,638
Mutants caught             29/30, 20/20    29/30, 20/20
Line and branch coverage   99.8%, 99.6%    99.8%, 99.6%
=========================  ==============  ==============

Only the layout's figures moved: the cell area, the wire length, the power
and both slacks. The bench, the synthesis and the outline are those of
release 1.0. The clock tree's port skew rose from 24.5 to 29.5 ps at SS
(bar 45.5 ps), and its largest clock-pin slew fell from 31.0 to 30.7 ps.
The worst setup path runs from ``flush_thread`` into the lookup's skid
valid register. The worst hold paths end at a data macro's write data.

3 Not checked
=============

The deck ran on 95 of the die's 475 windows, and 67,862 markers in rules that
stock blocks also break were not judged, as the command notes. The SRAM
macros are black boxes in DRC and typical-only in timing and power, so
their figures are estimates.
