.. ===========================================================================
.. release_1.1.rst    Release 1.1 of the block
.. ===========================================================================

==============================
Macro-op cache: release 1.1
==============================

1 Release
=========

Release 1.1 of ``macro_op_cache`` is commit 598dcc8. It is the flat block
of release 1.0, with the same RTL, outline, pins, grid and placement, whose
scan chains are reordered along the clock tree after clock tree synthesis
and whose hold repair keeps to the endpoints that need it. It has 71,795
placed cells and 24 SRAM macros, against 86,012 in release 1.0.

A fresh clone of the release commit, with an empty build folder, was run
twice. ``make signoff THREADS=8 SIGNOFF_JOBS=7 SIGNOFF_FLAGS=--record``
(run 11) built the layout and the views, passed the project's own checks
with their failing cases, ran the whole sign-off command and wrote the
figure record, since the figures had moved from release 1.0's. On the build
that it left, ``signoff run signoff/macro_op_cache.toml --release -j 7``
(run 12) applied the release bars, under which an open item fails. Their
last lines were:

::

    make signoff:  SIGNOFF PASS macro_op_cache: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    --release:     SIGNOFF PASS macro_op_cache: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

The record check of run 12 compared its figures with those that run 11
had written, and passed (20 of 20 items). The record that run 11 wrote was
committed after the release, in commit
9453afc, with run 11's record. A checkout of the release commit itself
carries release 1.0's figure record, so it is signed off again with
``SIGNOFF_FLAGS=--record``. A checkout of 9453afc or later carries release
1.1's, against which a plain ``make signoff`` compares its figures. Run 13,
``make signoff THREADS=8 SIGNOFF_JOBS=8`` on a clean checkout of commit
172639b, which adds this note, ended with
``SIGNOFF PASS macro_op_cache: 29 passed``, its record check passed (20 of
20 items).

2 Changes against release 1.0
=============================

The changes are in the layout flow and the hand-off views. The RTL, the
testbench, the constraints and the locked limits are those of release 1.0.

* The scan chains are reordered in the clock tree stage, in the
  depth-first order of each domain's clock tree, so that neighbours share
  a leaf clock net wherever they can. The 29 chains keep their ports,
  sides and lengths ("Run 10: scan chains by clock tree and the hold-repair
  cells").
* Hold repair keeps to the endpoints under its margin. The flow's
  extraction counts the vias' resistance, and the routed ECO keeps 15 ps of
  setup and aims at 15 ps of hold.
* The hand-off SDCs name their reference registers and are read in a
  timing session without the sign-off command (``make check-view-sdc``).
* ``make check-hold-cells`` holds the hold-repair cells to at most 3,000
  at scan inputs and 6,000 in all, in ``make signoff``.

The figures against release 1.0 are as follows.

===================================  ==============  ==============
Figure                               Release 1.0     Release 1.1
===================================  ==============  ==============
Hold-repair cells                    17,453          3,566
  ending at scan inputs              14,438          950
Placed cells                         86,012          71,795
Cell area                            13,176 um2      12,287 um2
Power, TT with the workload          129.92 mW       129.68 mW
  of it, hold-repair cells           0.911 mW        0.299 mW
Setup slack at SS (func)             +13.7 ps        +20.9 ps
Hold slack at FF (func / shift)      +11.1 ps        +10.6 / +10.6 ps
Static IR drop (VDD)                 1.63%           1.63%
Die, core aspect                     45,355 um2,     45,355 um2,
                                     1.3002          1.3002
===================================  ==============  ==============

3 Views
=======

``make views`` built the hand-off views of the release into
``build/views``. Its manifest, written by ``scripts/write_manifest.py``, was
as follows.

::

    # Hand-off views of macro_op_cache
    # commit 598dcc8dcb89486b8adbaeb8d092d939942e70e6

    file                             bytes  sha256
    macro_op_cache.gds           173386446  b6aefe6f32c35185d2bc5a860763398b919036a29cb6b65f5c5cc1e2a23d0ef6
    macro_op_cache.lef              479084  9522f9f3174c48076a5f6ff16da40cef6a2dedbad6772fb5eaf17a246bc37f8e
    macro_op_cache.v              32999819  a69ed4b2c0d687a9b71015bd87dbbd9143ae4f54d42add599d3da875b602900f
    macro_op_cache_slow.lib        7580167  84b317558e2bf7d48780bd6664d034b42528017eb3c093957a1b53b2f8c804e5
    macro_op_cache_slow.spef     161725676  c029c33a9f044a149839851eb90bcf4b7cdeece4398a0c39a58cd7c43bf62fd0
    macro_op_cache_fast.lib        7594818  9ac655f4c03a6236bfdc7d09662bb2f86a2a39ea28f856d7789e73900da45998
    macro_op_cache_fast.spef     161725676  c029c33a9f044a149839851eb90bcf4b7cdeece4398a0c39a58cd7c43bf62fd0
    macro_op_cache_func.sdc           7018  d533511fcb3e689cf69667df6e80043b47b9717f4b8a37d04fa95ce7763a9056
    macro_op_cache_shift.sdc          5524  36ce1f0c13fd71289e168e7e7998b8dbb0008d4a9ac26513ed133f451bb11cd3

The SDCs name their reference registers, as "Macro-op cache: integration
notes", section 7, describes: in the functional mode
``u_window_lookup.masks_table.gen_set[58].gen_way[6].mask_q[6]$_SDFF_PP0_/CLK``
for ``core_clk`` and ``u_xing_fabric.u_acknowledge_sync.stage1_q$_DFF_P_/CLK``
for ``ahb_clk``. The two SPEF files are the same, because the kit has one
set of extraction rules. The LEF and the Liberty views carry the
supply pins on the M7 straps and the block's clock insertion delay.

4 Open items
============

The release is signed off. The items below stay open and are described,
with their figures, in "Macro-op cache: integration notes", section 10.

- The 24 SRAM macros are the kit's fakeram cells. They are empty cells in
  the GDS, with typical-only timing and power views, so every figure
  through them is an estimate. The real SRAMs must replace
  ``fakeram7_64x28``, ``fakeram7_64x21`` and ``fakeram7_64x256``.
- The static drop assumes straps held at the supply along their length.
  The core must feed the M7 straps from its bumps or its own M7 grid.
- DRC ran on 95 of the die's 475 windows, and markers in rules that stock blocks
  also break were not judged.
- Liberty views exist for SS and FF only.
- The four-state reset runs do not see 34 of 75 single lost resets. That
  of the outstanding-miss flags changes no port.
- One mutant survives, and changes only ``rename_uop`` in slots presented
  with ``rename_valid`` low.
- 868 hold-repair cells come from skew between clock-gate branches of 10
  to 30 ps at FF, which the tree's own skew limit allows; a trial that
  takes out the single-fanout buffers before clock gates saved 227 of
  them and is not in this release.
- The hold margin is +10.6 ps at FF, at a data macro's write data.

5 Rebuilding
============

Every view and result is rebuilt from the committed files with
``make signoff`` on a clean checkout, which needs the tools listed in the
README. ``make views`` alone gives the views, and ``make ci`` is the test
command. Release 1.0 is rebuilt the same way from a clean checkout of
commit 2fb55d3.
