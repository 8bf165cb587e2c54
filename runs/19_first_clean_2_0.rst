.. ===========================================================================
.. 19_first_clean_2_0.rst    First clean sign-off run of release 2.0's layout
.. ===========================================================================

=========================================================
Run 19: first clean sign-off run of release 2.0's layout
=========================================================

1 Run
=====

A fresh clone of commit 0c2dea3, with an empty build folder, ran ``make
signoff THREADS=8 SIGNOFF_JOBS=8 SIGNOFF_FLAGS=--record``. It rebuilt
trial g of run 18 exactly (routed DEF md5 542cc472), wrote the views and
ran the project's own checks. The abstract check failed, so make stopped
before the sign-off command ran; the run gave no verdict and wrote no
record.

2 The failing check
===================

The abstract check compares the Liberty view of each corner with the flat
block, port group by port group. The catch-all group's output hold missed
the 2 ps bar:

::

    * core_clk out hold -7.1 ps      (slow corner)
    * core_clk out hold -3.9 ps      (fast corner)

The view's worst port in that group was ``scan_out[22]`` and the flat
block's ``scan_out[9]``. The register that launches ``scan_out[9]`` shares
about 6 ps more clock path with the reference register than that of
``scan_out[22]``, so the flat block's figure had a larger clock
reconvergence credit, which a Liberty view cannot carry. The check
compared two different ports. Commit 15f50e8 makes the view's side write
its worst path through every port as well, and compares a group whose worst
ports differ port for port; on the same build the group then read -0.6 ps,
within the bar, and both failing cases of the check were still rejected.

3 What else this layout would have failed
=========================================

The sign-off's power check, run alone on trial g's build (run 18), read
130.39 mW against the goal of 129.78 mW, release 1.2's figure. Run 19
would therefore also have failed the goals check had it reached the
sign-off command. Trial h of run 18 (commit f424568) fixed that, and run 20
is the clean run of the layout that carries both fixes.

4 Not done
==========

- No check of the sign-off command ran in this run.
- The peak memory that ``make signoff`` prints was not reached, since make
  stopped before the sign-off command.
