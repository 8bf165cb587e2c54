.. ===========================================================================
.. 22_clean_2_0_abstract.rst    Third clean run of release 2.0's layout
.. ===========================================================================

==================================================================
Run 22: third clean run of release 2.0's layout, stopped by its views
==================================================================

1 Run
=====

A fresh clone of commit b8be379, with an empty build folder, ran ``make
signoff THREADS=8 SIGNOFF_JOBS=8 SIGNOFF_FLAGS=--record``. It rebuilt
trial t of run 21 exactly (routed DEF md5 4b1789c9) and wrote the views.
Of the project's own checks, those below passed before the abstract check
failed at the fast corner, so make stopped after 20 minutes, before the
sign-off command ran. The run gave no verdict and wrote no record.

::

    check_layers: ok   build/layout/7_finish.def
    check_layers: ok   build/views/macro_op_cache.gds
    check_layers: ok   build/views/macro_op_cache.lef
    check_floorplan: all targets met
    check_utilization: 55.98% within 56.0% +/- 1.0
    check_vt_share: SLVT share 2.3% without spares, limit 35.0%
    SCAN PASS: 29 chains, 588-bit patterns, 1168 shift cycles
    xcheck: +test=core_reset BENCH PASS
    xcheck: +test=fabric_reset BENCH PASS
    check abstract: pass, every group within 2.0 ps at the slow corner
    check abstract: FAIL l2fill_* core_clk in hold: 4.9 ps left unexplained

The view-SDC, hold-cell and spare checks and their failing cases did not
run.

2 The failing check
===================

At the fast corner the catch-all of the fill bus's inputs reads hold 4.9
ps better through the Liberty view than the flat block explains, after the
reference register, clock reconvergence and the clock port's own cell:

::

    Group              Clock      Check       Abstract      Flat Difference  Reference    CRPR Own clock  Residual  Result
    l2fill_*           core_clk   in hold       -196.4       8.0     -204.3     -205.1     0.0      -4.2       4.9  FAIL

Both sides are compared through the same port, ``l2fill_in_data[12]``,
into ``u_passthrough.stage_a_data[12]``; the view's own worst port was
``l2fill_in_data[278]``. A view that reads hold better than the block
hides hold misses at the top, so the check stands. Release 1.2's views and
the first layouts of release 2.0 (runs 18 and 19) passed the same check.

The two paths, timed afterwards on trial u of run 21, whose tree and
input nets are trial t's and which fails the check by the same 4.9 ps,
show where the residual lies. The wrapper and the flat block agree on the
clock side within the known parts, and the view's hold arc (187.06 ps)
matches the flat block's clock latency, hold time and internal data delay
within 0.4 ps. The difference is the data port's own driver: the SDC's
driving cell on ``l2fill_in_data[12]`` takes 10.80 ps into the view's
lumped pin capacitance of 14.77 fF, and 6.29 ps into the same capacitance
as the routed net's distributed resistance and capacitance in the flat
block. The port's first cell, a repair buffer, sits 9.5 ps of wire from
the pin. The check accounts for this effect on the clock port (the "own
clock" part) but not on data ports. Where the earlier layouts placed the
first cells of these inputs was not compared.

::

    wrapper:  10.80   10.80 v l2fill_in_data[12] (in)        cap 14.77 fF, slew 23.87 ps
    flat:      6.29  211.31 v l2fill_in_data[12] (in)        cap 14.77 fF, slew 28.18 ps
               9.52  220.83 v rebuffer7765/A (BUFx2_ASAP7_75t_R)

3 Figures of the same layout
============================

The sign-off's slack check on the same layout (trial t of run 21) read
setup +11.4 ps at SS and hold +6.1 ps at FF, so the setup goal of +15 ps
would also have failed. ``make equiv-release`` on run 22's final netlist
against release 1.2's ECO netlist as rebuilt in run 23:

::

    equiv: 1001 spare cells deleted from the copy
    equiv_netlists: 0 instances named spare_* left out of the candidate
    equiv_netlists: equivalent (exit 0); job and report in /var/cache/rel22-build/equiv-release

The checker's verdict named the one input held constant, ``scan_en`` at 0,
and the 24 SRAM macros compared at their pins.

One trial followed (trial v, on trial u's flow): the nets between the data
ports and their port buffers were set ``dont_touch`` after the buffers were
placed, so that no repair moved an input's first cell away from its pin.
Its tree, setup (+20.5 ps in the flow) and hold (+6.1 ps) stayed as in
trial u, with 1,643 hold cells and 12,189.1 um2 of cells without spares.
The fill bus's hold at the fast corner then agreed within 1.3 ps, but a
new worst setup port of the same group, ``l2fill_in_valid`` into the
enable of the clock gate ``u_passthrough.u_gate_a``, read 6.7 ps worse
through the view than the flat block explains, so the check failed again:

::

    v:  l2fill_*           core_clk   in hold       -200.0       8.1     -208.1     -205.2     0.0      -4.2       1.3  ok
        l2fill_*           core_clk   in setup       546.7     311.6      235.0      238.2     0.0       3.6      -6.7  FAIL

The change was not kept.

4 Not done
==========

- No check of the sign-off command ran in this run, and no figure record
  was written.
- No fix of the abstract check's failure was kept: keeping the port nets
  as placed (trial v) moved the residual to a clock-gate enable, and the
  check was not changed to count the data ports' own drivers. The view's
  treatment of a clock gate's enable arc was not examined.
