.. ===========================================================================
.. 27_clean_signoff_lanes.rst    Clean sign-off with the two-pass mend
.. ===========================================================================

=====================================================================
Run 27: clean sign-off of the restored outline and the two-pass mend
=====================================================================

1 Cause and fix
===============

With ``LANES`` below 8, a window of more than ``LANES`` macro-ops entered
the crack register on its second pass with the selects of the predicted
mask. On a mismatch it then took the empty mismatch cycle and the replay
after its two passes. A window of five macro-ops, each cracking, hit with
the mask that its fill had cleared, was written at the end of cycle 9 at
``LANES`` = 4, against the bound of eight cycles. Every value from 4 to 7
had the fault for windows of more than ``LANES`` macro-ops and more than
eight micro-ops (design review G6).

The second crack pass now makes the selects from the actual mask, whose
crack bits stand in the stage-5 register from the first pass on. The
mismatch still pulses ``train_valid``, and a register of the second pass
tells the dispatch control that no replay follows (commit 3075af5). At
``LANES`` = 8 ``pass`` is constant 0, and the synthesized netlist is the
one before byte for byte (md5 2c9a7351), so the layout is trial x's of run
26.

The bench takes the design's ``LANES`` from ``+lanes``. The model's bound
is 6, plus one for more than eight micro-ops, plus one for a second pass or
a mispredict, and any isolated hit over eight cycles is an error of its
own. The run ``crack_passes`` fills windows of five to eight macro-ops with
four crack patterns each, hits each alone after the fill, reads the
trained masks by debug read and hits again. In the sign-off's bench it runs
after ``mispredict`` (the sign-off allows 12 runs, and refuses a parameter
override of the design or a read of ``dut.LANES``). ``make bench-lanes``
builds the design at ``LANES`` 4 to 7 from a copy of the top module with
that default and runs ``crack_passes`` and ``mispredict`` in the simulator.

On a copy of the RTL with the replay restored (``make bench-lanes-fail``,
``tests/cases/second_pass_replay.patch``), the run fails at ``LANES`` = 4:

::

    lanes: LANES=4 crack_passes BENCH FAIL
      ERROR 188.254 ns: hit latency 9 of window 0 (10 micro-ops), above eight cycles
      ERROR 188.254 ns: hit latency 9 of window 0 (10 micro-ops, mispredicted), expected 8
      ERROR 198.253 ns: hit latency 8 of window 1 (6 micro-ops, mispredicted), expected 7
      ERROR 220.978 ns: hit latency 9 of window 3 (9 micro-ops), above eight cycles
    second_pass_replay: the lane runs failed on hit latency, as they must

With the mend, every run passes at every value (largest isolated latency
8; ``mispredict`` also checks 2,072 latencies, those behind full queues
included):

::

    lanes: LANES=4 crack_passes BENCH PASS, 32 latency checks, largest latency 8
    lanes: LANES=5 crack_passes BENCH PASS, 32 latency checks, largest latency 8
    lanes: LANES=6 crack_passes BENCH PASS, 32 latency checks, largest latency 8
    lanes: LANES=7 crack_passes BENCH PASS, 32 latency checks, largest latency 8

The other runs of the bench (``random``, ``random_frontend``, ``flush``,
``fill_evict``, ``core_reset``, ``fabric_reset``, ``debug``,
``hold_alias``, ``miss_order``, ``mask_traffic``) were also run once at
``LANES`` 4 to 7 (``make bench-lanes`` with every run named in
``BENCH_LANES_TESTS``) and passed. ``workload`` fails there, as it must by
the interface specification's section 4.4: its windows of eight macro-ops
take two crack passes, so it reads 0.56 to 0.82 windows a cycle against
its bar of one, and its steady-state latency of 8 to 11 cycles (windows
ahead holding it) against its bar of 6, both stated for eight lanes. These
runs are not part of the default ``make bench-lanes``.

2 Run
=====

A fresh clone of commit 1bce8d3, with an empty build folder, ran ``make
signoff THREADS=8 SIGNOFF_JOBS=12 SIGNOFF_FLAGS=--record``. It rebuilt
trial x of run 26 exactly (routed DEF md5 cd0ddf9e), wrote the views, ran
the project's own checks with their failing cases, and then the whole
sign-off command. Make took 157 minutes, of which the sign-off command
took 7,848 s, and printed:

::

    PASS  ir           2 of 2 items passed, 1961 s
    PASS  exceptions   3 of 3 items passed, 7843 s
    PASS  clocks       16 of 16 items passed, 7844 s
    PASS  constrained  19 of 19 items passed, 7844 s
    PASS  sdc          21 of 21 items passed, 7848 s
    PASS  goals        9 of 9 items passed, 0 s
    N/A   record       18 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS macro_op_cache: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    signoff: peak memory in use 28.9 GB

Every other check of the sign-off command passed too (lock, size,
structure, design, bench, placement, crossings, coverage, equiv, rtl, lvs,
grid, parasitics, electrical, slack, corners, mutants, gatesim, macros,
power, drc, routing). The record was committed in ef9b2ec. The peak
includes two CI runs and a rebuild of release 1.2's ECO database that ran
beside this run. The own checks printed, among the rest:

::

    check_floorplan: all targets met
    check_utilization: 56.35% within 56.0% +/- 1.0
    check_vt_share: SLVT share 2.5% without spares, limit 35.0%
    SCAN PASS: 29 chains, 588-bit patterns, 1168 shift cycles
    check abstract: pass, every group within 2.0 ps at the slow corner
    check abstract: pass, every group within 2.0 ps at the fast corner
    hold_cells: 103 hold cells ending at SI, limit 1000
    hold_cells: 2325 hold cells in all, limit 2600
    hold_cells: cell area without spares 12279.7 um2, limit 12306.0 um2
    check_spares: pass, every raster point within 15.0 um of a cluster centre

Every failing case was rejected as required, the new
``bench-lanes-fail`` among them.

3 Figures
=========

The sign-off's figures (``report.json`` of the run) against run 25, the
candidate with the grown die, and the project's own counts:

==========================================  ==============  ==============
Figure                                      Run 25          Run 27
==========================================  ==============  ==============
Die                                         187.866 x       187.272 x
                                            243.000 um      242.190 um
Setup slack at SS, func                     +26.1 ps        +21.1 ps
Hold slack at FF, func / shift              +5.1 / +5.1 ps  +5.9 / +5.9 ps
Power, TT with the workload, spares in      128.62 mW       129.21 mW
Clock-pin slew, largest (TT)                54.5 ps         33.6 ps
``clk`` port registers, most from the mean  29.2 ps at SS   41.4 ps at SS
Static IR drop, VDD / VSS                   1.63% / 1.48%   1.63% / 1.48%
Placed cells, spares in                     73,073          73,255
Wire length                                 1,127,105 um    1,129,531 um
Hold cells: SI / D / SRAM / other           113 / 1,496 /   103 / 1,891 /
                                            304 / 120       233 / 98
Hold cells in all                           2,033           2,325
Cell area without spares                    12,223.1 um2    12,279.7 um2
SLVT share without spares                   1.8%            2.5%
Spares' worst distance                      14.62 um        14.65 um
==========================================  ==============  ==============

The worst setup path runs from ``rename_ready`` into
``u_uop_dispatch.u_queue.g_slot[2].slot_uop[73]``; the worst hold path
from ``fetch_vaddr[9]`` into ``addr_in[4]`` of way 2's metadata macro. The
port register farthest from the mean is ``u_xing_core.response_q[9]``,
490.5 ps against a mean of 449.1 ps at SS, 41.4 ps of the 45.45 ps
allowed: a thin margin, where run 25 had 16 ps. The sign-off's largest
clock-pin slew, 33.6 ps, is at a queue register; the flow's ``make
clock-slew`` had read 59.8 ps at a clock gate's pin on the same layout (run
26). The ``clk`` mean arrival is 449.1 / 318.7 / 244.5 ps at SS / TT /
FF, and the ``hclk`` mean 92.0 / 63.9 / 48.7 ps.

The flow's extraction against the sign-off's on this layout
(``scripts/compare_spef.py`` on the build's slow-corner SPEF and the
sign-off's ``SS.spef``): 196.31 pF on 76,019 nets on both sides, total and
median per-net ratio 1.000. The flow's finish reads setup +21.1 ps and hold
+6.2 ps, the sign-off +21.1 and +5.9 ps.

The final netlist is equivalent to release 1.2's ECO netlist, rebuilt with
``make eco-finish THREADS=8`` on a clean checkout of b620a24 (routed DEF
md5 6df4af43, that of run 14), with ``scan_en`` held at 0, the scan
outputs removed and the spares deleted from the copy (the script of ``make
equiv-release``, run on this build's final netlist).

The views' manifest (``build/views/manifest.txt``):

::

    # Hand-off views of macro_op_cache
    # commit 1bce8d37a23b2445f2b5429681b04e03b822f168

    file                             bytes  sha256
    macro_op_cache.gds           176728578  9d709a26417c5cc9d92473dbe65caaf1b79e7dc86835a042e3a2d37320577db4
    macro_op_cache.lef              479104  1ee92010b2c1f877763c981253dd5742ec8346ff51728546ecf7aa2fe36549ff
    macro_op_cache.v              33009732  9ca97994e920b26dffdd7c262c4c845d91b27f0afadce30b52e39d7ee24c653a
    macro_op_cache_slow.lib        7661286  34fe855add64bb56a864a890c0a38437ee57a6616725fd29590609588d2d825d
    macro_op_cache_slow.spef     202969223  466d8b8bb518973de859d21603ed7f66f8e549e75d277d77d77e9e1987cdbe5f
    macro_op_cache_fast.lib        7625415  e13569196d834061afba7d4784f8f11309929a77d3d069010e299b8f87604f91
    macro_op_cache_fast.spef     202969223  466d8b8bb518973de859d21603ed7f66f8e549e75d277d77d77e9e1987cdbe5f
    macro_op_cache_func.sdc           6972  306660b766262b50788bec1aa825e216f83bd6ab7e46d3c38ef2baac864f366f
    macro_op_cache_shift.sdc          5506  2ce09248f04a08dc360d06fa7dace9cd4eb721aa53d5d6ab7156e3dbcbd76808

The two SPEF files are equal, since one set of extraction rules serves
both corners. The pictures ``runs/layout_2_0.png`` and ``runs/spares.png``
are drawn from this run's routed DEF.

4 Release run
=============

On the build that this run left, with its record, ``signoff run
signoff/macro_op_cache.toml --release -j 12 --out build/signoff/release``
(run 28) ran every check again under the release bars in 7,667 s and
printed:

::

    PASS  record       20 of 20 items passed, 0 s
    SIGNOFF PASS macro_op_cache: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Release 2.0 is commit 1bce8d3 ("Macro-op cache: release 2.0").

5 CI
====

CI moved its early sign-off on the placed DEF beside the later layout
stages (commit de7fbe7). ``.ci/run`` on a clean clone of 1bce8d3 with an
empty HOME passed twice. The first took 1,925 s, with this run's own checks
and the first, parallel half hour of its sign-off command beside it. The
second took 1,851 s, with only this run's sign-off command beside it, in
its single-threaded constraint audit (load average about 2). Before the
change CI took 2,416 s on an idle machine (run 26). The early sign-off
passed both times (exceptions, constrained and sdc in 488 and 384 s).

In the second run the routed database was written 11.5 minutes after CI
started. The GDS merge, the views, the view SDCs, the abstract check, the
gate-level check, the checks of the finished layout and the netlist's
equivalence then ran one after another for 19 minutes, so CI stays 51 s
over its 30 minutes. Running them side by side was not tried, because the
equivalence step rewrites the technology folder that the others read.

6 Not done
==========

- The workload run at ``LANES`` below 8 fails its throughput bars, which
  are stated for eight lanes (section 1); the block is built at 8.
- CI took 1,851 s, over its 30 minutes, and was not timed on an idle
  machine.
