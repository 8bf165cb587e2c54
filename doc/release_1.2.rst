.. ===========================================================================
.. release_1.2.rst    Release 1.2 of the block
.. ===========================================================================

==============================
Macro-op cache: release 1.2
==============================

1 Release
=========

Release 1.2 of ``macro_op_cache`` is commit b620a24. It is release
1.1's routed database with one functional ECO: a debug read of array 3
returns the crack mask of the set and way that ``DBG_ADDR`` names, in
``DBG_DATA[7:0]`` ("Macro-op cache: interface specification", sections
8.2, 8.6 and 10). The ECO was made on the routed database, as "Macro-op
cache: functional ECO for the crack mask debug read" describes. The frozen
design's RTL, testbench and scripts are those of release 1.1, and the
change is kept as patches in ``eco/``.

A fresh clone of the release commit, with an empty build folder, was run
twice. ``make signoff THREADS=8 SIGNOFF_JOBS=7 ECO_SIGNOFF_FLAGS=--record``
(run 15) built release 1.1's database, which it rebuilt byte for byte, the
ECO on it and the views of both, passed the project's own checks with their
failing cases, and ran the whole sign-off command on both configurations
side by side. The ECO's run wrote its figure record, and the frozen
design's run compared its figures with release 1.1's record. On the build
that it left, ``signoff run signoff/macro_op_cache_eco.toml --release -j 7``
(run 16) applied the release bars to the ECO. Their last lines were:

::

    make signoff:  SIGNOFF PASS macro_op_cache: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    make signoff:  SIGNOFF PASS macro_op_cache-eco: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
    --release:     SIGNOFF PASS macro_op_cache-eco: 30 passed; not applicable: antenna, rebuilt, levels, faults

The record check of run 16 compared its figures with those that run 15
had written, and passed (20 of 20 items). The record that run 15 wrote for the ECO was
committed after the release,
in commit f849bce. A checkout of the release commit itself is therefore
signed off with ``ECO_SIGNOFF_FLAGS=--record``, and a checkout of f849bce
or later with a plain ``make signoff``, which compares both records.

Among the project's own checks of run 15 on the ECO database were:

::

    eco cones: 19 changed state elements, 278 cells, 317 leaves
    eco import: 145 dead cells removed
    eco route: 0 violations
    expect bench fail: mask_train fails as required: BENCH FAIL, after: ERROR 304.420 ns: mask read of way 0 set 44: expected 01, got 00000000
    equiv: equivalent (exit 0)
    SCAN PASS: 29 chains, 588-bit patterns, 1168 shift cycles
    check_vt_share: SLVT share 2.1%, limit 35.0%
    check abstract: pass, every group within 2.0 ps at the slow corner
    check abstract: pass, every group within 2.0 ps at the fast corner
    check view sdc: pass macro_op_cache_func, read without the helper, 114 s
    xcheck: +test=core_reset BENCH PASS
    eco except: pass, 145 removed cells listed

The other five new tests failed on release 1.1's RTL in the same way.

2 Changes against release 1.1
=============================

* The RTL patch loads a mask read's set into stage 2's index while the read
  waits, issues the read once the index holds it, and takes the set's masks
  into stage 3's mask register, from which the capture cycle selects the
  way. It adds no flip-flop and no clock gate.
* The testbench and reference model patches add six directed tests of the
  mask read and check every array-3 read against the set of values that
  the interface specification allows. Each new test fails on release 1.1's
  RTL (``make eco-bench-1.1``).
* The ECO stages (``flow/eco``) import the fan-in cones of the 19 changed
  state elements from the synthesized patched copy, sweep the dead gates,
  place the new cells with every start cell locked, route the changed nets,
  and repair only nets that reach a new cell. The flow's finish stage then
  writes the database, netlist, parasitics and GDS.
* ``signoff/macro_op_cache_eco.toml`` signs off the ECO with a ``[frozen]``
  table against release 1.1's routed database and the ECO's goals, and
  ``make signoff`` signs off both configurations.

The figures against release 1.1 are as follows.

===================================  ==============  ==============
Figure                               Release 1.1     Release 1.2
===================================  ==============  ==============
Cells added                          -               339
Cells removed                        -               145
Start cells moved                    -               0
Cells resized                        -               0
Nets rerouted                        -               1,133
Placed cells                         71,795          71,989
Cell area                            12,287 um2      12,306 um2
Setup slack at SS (func)             +20.9 ps        +19.0 ps
Hold slack at FF (func / shift)      +10.6 / +10.6   +9.9 / +9.9
Power, TT with the workload          129.68 mW       129.78 mW
Hold-repair cells                    3,566           3,567
Wire length                          1,097,742 um    1,108,303 um
Static IR drop (VDD)                 1.63%           1.63%
===================================  ==============  ==============

3 Views
=======

``make eco-views`` built the hand-off views of the release from the ECO's
database into ``build/eco/views``, with the layer check (no shape on M8,
M9, V7 or V8 in the DEF, GDS and LEF), the supply-pin check, the
abstract check and the view-SDC check passing. Its manifest was as follows.

::

    # Hand-off views of macro_op_cache
    # commit b620a2438bccc3ca62dccfe097a42a235eb7f2c9

    file                             bytes  sha256
    macro_op_cache.gds           174478736  1d18643dbdff6ddf9742053baa301361b70c03bec5552713ace6883c94307086
    macro_op_cache.lef              479084  9522f9f3174c48076a5f6ff16da40cef6a2dedbad6772fb5eaf17a246bc37f8e
    macro_op_cache.v              33004415  9a6fd47ccfa9fd195408e8fff116ef18c5417ab18ca200955cb3050d757425ce
    macro_op_cache_slow.lib        7581064  abcc7d046b44c2bf60523dddddd75714d292ca510d2506ef4deb1094896602cd
    macro_op_cache_slow.spef     163358073  bdc76391611f7f624a6b7f1ed26ea21b31e07866c623320ee3e7ede524c4a139
    macro_op_cache_fast.lib        7596040  19e2fa113b1ed63a4e7a8e1aa4b8c35b69b3bc498ec3ca4bec847b12182b4aff
    macro_op_cache_fast.spef     163358073  bdc76391611f7f624a6b7f1ed26ea21b31e07866c623320ee3e7ede524c4a139
    macro_op_cache_func.sdc           7024  0ee74266359f4422a7f2a53e519ba0aec313f37546bca486ebb28302e1dd631f
    macro_op_cache_shift.sdc          5524  36ce1f0c13fd71289e168e7e7998b8dbb0008d4a9ac26513ed133f451bb11cd3

4 Open items
============

The items of release 1.1 stay open, with their figures, as "Macro-op
cache: integration notes", section 10, gives them. Those that bear on
this release are:

- The SRAMs are fakeram cells with typical-only views, so every figure
  through them is an estimate, the worst setup and hold paths included.
- DRC ran on 95 of the die's 475 windows.
- The four-state reset runs still pass when any one of 34 of the 75
  assignments in reset branches is removed (the project's pending row).
- One mutant survives, the one of release 1.1.
- The flow's extraction reads 212 pF of net capacitance where the
  sign-off's reads 191 pF, so the flow's setup and hold differ from the
  sign-off's by a few picoseconds either way.

The ECO adds these:

- The setup margin, +19.0 ps, is on a release 1.1 path from
  ``fetch_vaddr[7]`` whose input net also feeds the new logic now. The
  import taps ports behind their buffers, and the repair isolates only
  loads behind drivers with less than 30 ps of slack.
- The single-fanout buffers ahead of clock gates and the matching of the
  two extractions, named in run 10, change the frozen database and are
  not part of this ECO.
- Three false alarms of release 1.1's testbench (a merged ``PRED_RESET``
  read early as 0, a flush after a fill's last beat, and an AHB read cut
  by a core reset) are fixed only in the ECO's patched copy, because the
  frozen testbench stays as it is.
