.. ===========================================================================
.. 25_clean_signoff_2_0.rst    Clean sign-off run of release 2.0
.. ===========================================================================

==============================================
Run 25: clean sign-off of release 2.0
==============================================

1 Run
=====

A fresh clone of commit 7171505, with an empty build folder, ran ``make
signoff THREADS=8 SIGNOFF_JOBS=12 SIGNOFF_FLAGS=--record``. It rebuilt
trial w of run 24 exactly (routed DEF md5 44b3721a, netlist md5
4b5701f8), wrote the views, ran the project's own checks with their
failing cases, and then the whole sign-off command, which wrote the figure
record. Make took 174 minutes, of which the sign-off command took 8,651 s
(144 minutes), and printed:

::

    PASS  slack        36 of 36 items passed, 1646 s
    PASS  power        4 of 4 items passed, 1899 s
    PASS  drc          3 of 3 items passed, 2255 s
    PASS  ir           2 of 2 items passed, 2359 s
    PASS  exceptions   3 of 3 items passed, 8645 s
    PASS  clocks       16 of 16 items passed, 8646 s
    PASS  goals        9 of 9 items passed, 0 s
    N/A   record       18 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS macro_op_cache: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    signoff: peak memory in use 27.2 GB

Every other check of the sign-off command passed too (lock, size,
structure, design, bench, placement, crossings, coverage, equiv, rtl,
grid, lvs, gatesim, electrical, parasitics, corners, macros, mutants,
routing, constrained, sdc). The record was committed unchanged in
38b283d. The peak is the machine's memory in use, sampled every 10 s
while the sign-off command ran. Its highest sample, 27,825 MB, fell in the
run's eighth minute, within a minute of the moment when a second sign-off
run of the same layout (trial w, ``--only slack,clocks,power``, about 8 GB)
was stopped; the highest sample after that was 27,112 MB. The run's own
peak therefore lies between 26.5 and 27.2 GB. Later, an equivalence run,
two timing reports of the port registers' clock arrivals, the layout
pictures, a CI run and the trial of run 26 ran beside it; no sample while
they ran came above 27,825 MB.

Of the project's own checks:

::

    check_layers: ok   build/layout/7_finish.def
    check_layers: ok   build/views/macro_op_cache.gds
    check_layers: ok   build/views/macro_op_cache.lef
    check_floorplan: all targets met
    check_utilization: 55.98% within 56.0% +/- 1.0
    check_vt_share: SLVT share 1.8% without spares, limit 35.0%
    SCAN PASS: 29 chains, 588-bit patterns, 1168 shift cycles
    xcheck: +test=core_reset BENCH PASS
    xcheck: +test=fabric_reset BENCH PASS
    check abstract: pass, every group within 2.0 ps at the slow corner
    check abstract: pass, every group within 2.0 ps at the fast corner
    check view sdc: pass macro_op_cache_func, read without the helper, 215 s
    check view sdc: pass macro_op_cache_shift, read without the helper, 203 s
    hold_cells: 113 hold cells ending at SI, limit 1000
    hold_cells: 2033 hold cells in all, limit 2600
    hold_cells: cell area without spares 12223.1 um2, limit 12306.0 um2
    check_spares: pass, every raster point within 15.0 um of a cluster centre

Every failing case was rejected as required (layers on a bad LEF and a GDS
with a box on M8, floorplan, utilization, SLVT share, scan shift on a
broken chain, the four-state runs on a lost reset, supply pins, the
abstract check on the slow view at the fast corner and on a view with
shifted arcs, the view SDC with a ``source`` and without reference pins,
hold cells on a 1.0-like DEF, spares with a gap, a short cluster and a
missing DEF).

2 Figures
=========

The sign-off's figures (``report.json`` of the run) against release 1.2's
(run 15 and its note), and the project's own counts:

==========================================  ==============  ==============
Figure                                      Release 1.2     Run 25
==========================================  ==============  ==============
Setup slack at SS, func                     +19.0 ps        +26.1 ps
Hold slack at FF, func / shift              +9.9 / +9.9 ps  +5.1 / +5.1 ps
Power, TT with the workload, spares in      129.78 mW       128.62 mW
Clock-pin slew, largest (TT)                30.7 ps         54.5 ps
``clk`` port registers, most from the mean  29.5 ps (1.1)   29.2 ps at SS
``clk`` mean arrival, SS / TT / FF          400.7 ps (1.1)  384.5 / 272.9 / 209.9 ps
``hclk`` mean arrival, SS / TT / FF         120.0 ps (1.1)  87.8 / 61.0 / 46.6 ps
Static IR drop, VDD / VSS                   1.63%           1.63% / 1.48%
Placed cells (with spares from 2.0)         71,989          73,073
Wire length                                 1,108,303 um    1,127,105 um
Die                                         45,355.4 um2    45,651.4 um2
Hold cells: SI / D / SRAM / other           950 / 1,618 /   113 / 1,496 /
                                            654 / 345       304 / 120
Hold cells in all                           3,567           2,033
Cell area without spares                    12,306.0 um2    12,223.1 um2
Spare cells' area                           -               91.5 um2
SLVT share without spares                   2.1%            1.8%
==========================================  ==============  ==============

Figures marked (1.1) are release 1.1's from run 11, which release 1.2's
ECO did not change. The worst setup path runs from ``flush_thread`` into
``lookup.skid_valid_q``; the worst into a macro, +32.2 ps, ends at
``addr_in[3]`` of way 7's tag macro. The worst hold path ends at
``wd_in[57]`` of way 7's data macro, from the packer's ``mop_q[57]``. The
largest clock-pin slew is at ``u_xing_core.payload_q[11]``. The port
registers' skew covers 3,050 registers on ``clk`` and 75 on ``hclk`` (1.9
ps at SS).

The spares by kind (``make check-spares``): 182 ``NAND2xp5``, 182
``NOR2xp33``, 182 ``INVx1``, 91 ``BUFx2``, 91 ``AOI21xp5``, 91 ``AO22x1``,
91 ``SDFHx1`` and 91 ``TIELOx1``, 1,001 cells and 91.548 um2 in 91
clusters; the worst distance from a point of the standard-cell area to a
cluster centre is 14.62 um.

The flow's extraction against the sign-off's on this layout (``make
compare-spef``, against the sign-off's slow-corner parasitics): 195.95 pF
on 75,837 nets on both sides, total ratio 1.0000 and median per-net ratio
1.0000. With the same parasitics, the flow's finish reads setup +22.5 ps
and hold +6.0 ps, the sign-off +26.1 and +5.1 ps: the flow is 3.6 ps
pessimistic in setup, over the 3 ps that the re-spin's plan sets, and 0.9
ps optimistic in hold. The two timers' worst setup paths were not compared
on this layout; run 21 found the sign-off's port-budget reference register
4 to 8 ps later than the flow's on two earlier trials. Before the match,
on release 1.1's layout, the flow had read 211.96 pF against 190.76 pF
(run 17).

Of the die: the floorplan sizes the core from the synthesized cells at
56% utilization, and the merged RTL's netlist (57,667 cells against
55,638) made the die 187.866 x 243.000 um, where release 1.1's is 187.272
x 242.190 um. The re-spin was to keep release 1.1's outline; this was
found only in this run's figures ("Run 26: release 1.1's outline
restored, trial x").

The views' manifest (``build/views/manifest.txt``):

::

    # Hand-off views of macro_op_cache
    # commit 71715057376e621e24a8f918458bebbdd6ed98c4

    file                             bytes  sha256
    macro_op_cache.gds           174847926  022c2062f7868c68f04bba953fcd85c9c3d9b0fbd4b54cc69ccb674aa977b4b3
    macro_op_cache.lef              477209  7bce2bb65639e0497981b46d4e2affc5faa2fc0d97895476b6cc2d3dc3261163
    macro_op_cache.v              33412847  5c56d8f99fe5684713ea5ec17a5b1b4e71ab10242f66c648b3efe75889d36ffb
    macro_op_cache_slow.lib        7696163  f8cb56f51024881f53b51cc5a1217a9ca5a8e78570f7d87572d05139b58be071
    macro_op_cache_slow.spef     198615652  763fac00b6ae13346a9bc40bcd72249e0c06b8133a675ee72eb89b202478f022
    macro_op_cache_fast.lib        7543896  40e6aa64fbba83e6f7c0b5d70a9e03d3533493346591b0390a55d4a4dcb8d11a
    macro_op_cache_fast.spef     198615652  763fac00b6ae13346a9bc40bcd72249e0c06b8133a675ee72eb89b202478f022
    macro_op_cache_func.sdc           6976  6ae41e924549e5560b7edcecff983b2f77c83a6a43bc8312fcc7d9089dd70f20
    macro_op_cache_shift.sdc          5522  ca85701e92787b58d628b4ee3cccb203f8171b7a3d311d6e6e6cc03ed2a2062f

3 Equivalence with release 1.2
==============================

``make equiv-release EQUIV_GOLDEN=...`` compared the final netlist of this
layout, taken from trial w's build, whose netlist is the same file (md5
4b5701f8), with release 1.2's ECO netlist rebuilt from b620a24 in run 23:

::

    equiv: 1001 spare cells deleted from the copy
    equiv_netlists: 0 instances named spare_* left out of the candidate
    equiv_netlists: equivalent (exit 0)

The checker's verdict named the one input held constant, ``scan_en`` at
0, and the 24 SRAM macros compared at their pins. The proof took 33 s.

4 Not done
==========

- The release run, ``signoff run signoff/macro_op_cache.toml --release``
  on this build, did not run. The layout keeps no release 1.1 outline, so
  it is not a release; and the sign-off command took 144 minutes here,
  most of it in its port-by-port audit of the constraints, one thread for
  each mode, which a second whole run would repeat.
- No release note was written for this candidate; its figures, verdict
  and manifest are in this record.
