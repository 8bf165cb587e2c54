.. ===========================================================================
.. 07_recorded_signoff.rst    Whole sign-off from a clean checkout, recorded
.. ===========================================================================

==========================================================
Run 7: whole sign-off from a clean checkout, with a record
==========================================================

1 Run
=====

Run 7 is ``make signoff THREADS=8 SIGNOFF_JOBS=8 SIGNOFF_FLAGS=--record``
on a fresh clone of commit 40d3e87 with an empty build folder. Against run
6 it adds the wider four-state reset runs and their failing case, the
front-end-like random runs, the views folder with its manifest, and the
supply-pin and timing-abstract checks with their failing cases. The layout
is that of runs 5 and 6 (the routed DEF is the same file byte for byte).

The project's own checks passed before the sign-off command ran, among
them:

::

    check-layers-fail: bad_layers.lef rejected as expected
    check abstract: pass, every group within 2.0 ps at the slow corner
    check abstract: pass, every group within 2.0 ps at the fast corner
    check-abstract-fail: case slow_at_fast rejected as expected
    check-abstract-fail: case shifted rejected as expected
    check-supply-pins-fail: supply_off_straps.lef rejected as expected

The sign-off command ended every check, in 78 minutes:

::

    PASS  mutants      2 of 2 items passed, 2005 s
    PASS  exceptions   3 of 3 items passed, 4679 s
    PASS  clocks       16 of 16 items passed, 4679 s
    PASS  constrained  19 of 19 items passed, 4680 s
    PASS  sdc          21 of 21 items passed, 4682 s
    PASS  goals        5 of 5 items passed, 0 s
    N/A   record       18 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS macro_op_cache: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

2 Record
========

The record check, which had failed in run 6 for want of a record, is not
applicable in the run that writes the record. The 18 figures are committed
as they were written, and the next whole run compares its figures with
them within 2% (2% of the period for a slack).

=========================  ==============  ==============
Figure                     Run 6           Run 7
=========================  ==============  ==============
Setup slack, func SS       +13.7 ps        +13.7 ps
Hold slack, FF             +11.1 ps        +11.1 ps
Die area                   45,355 um2      45,355 um2
Core aspect                1.3002          1.3002
Power                      129.92 mW       129.92 mW
Static IR drop             1.63%           1.63%
Mutants caught             29/30, 20/20    29/30, 20/20
Line and branch coverage   99.8%, 99.6%    99.8%, 99.6%
record                     error           written
=========================  ==============  ==============

The mutant that survives in both runs only moves ``rename_uop`` in slots
presented with ``rename_valid`` low, which the interface leaves open.

3 Not checked
=============

The deck ran on 95 of the die's 475 windows, and 67,344 markers in 12 rules
that stock blocks also break were not judged, as the command notes. The
SRAM macros are black boxes in DRC and typical-only in timing and power,
so their figures are estimates. The worst paths of this layout are given
in the record of run 6.
