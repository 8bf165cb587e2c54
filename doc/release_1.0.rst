.. ===========================================================================
.. release_1.0.rst    Release 1.0 of the block
.. ===========================================================================

==============================
Macro-op cache: release 1.0
==============================

1 Release
=========

Release 1.0 of ``macro_op_cache`` is commit 2fb55d3. It is
the flat block at ``LANES`` = 8 on ASAP7 with the seven-layer stack, at
1.10 GHz, with 86,012 placed cells and 24 SRAM macros. Its RTL is that of
the freeze at commit 940fa80, and its layout is that of runs 5 to 7 of
"Macro-op cache: layout runs".

A fresh clone of the release commit, with an empty build folder, was run
twice. ``make signoff THREADS=8 SIGNOFF_JOBS=7`` built the layout and the
views, passed the project's own checks with their failing cases, and ran
the whole sign-off command. On the build that it left,
``signoff run signoff/macro_op_cache.toml --release -j 7`` applied the
release bars, under which an open item fails. Their last lines were:

::

    make signoff:  SIGNOFF PASS macro_op_cache: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    --release:     SIGNOFF PASS macro_op_cache: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

The record check compared both runs' figures with those written by run 7
(commit 40d3e87), and passed (20 of 20 items in each).

2 Views
=======

``make views`` built the hand-off views of the release into ``build/views``.
Its manifest, written by ``scripts/write_manifest.py``, was as follows.

::

    # Hand-off views of macro_op_cache
    # commit 2fb55d3d0a2b807e351ae440b1ebb29c62a9d1c6

    file                             bytes  sha256
    macro_op_cache.gds           174979670  0ee7b03b4f5acac1df06f93bd527b9564355e54bd8edf0657b834688b43c4cbe
    macro_op_cache.lef              479084  9522f9f3174c48076a5f6ff16da40cef6a2dedbad6772fb5eaf17a246bc37f8e
    macro_op_cache.v              32973266  97bb5a05dc61f3639718a6ccabe759c223042312d27b6bd40c3b6b8fc4448a8c
    macro_op_cache_slow.lib        7599861  aaf04f95e2db626ca99e128b7f8fb389b3816e3f31af4450c0a9885bd7748264
    macro_op_cache_slow.spef     161788657  6e05a5e8032cb394218ea7dd1f2ba371183f7acaf655c7936d285497b057e950
    macro_op_cache_fast.lib        7749593  335d8342c4e25e5011a57e23f39e440e26774fe8ac0612970870738c77718c69
    macro_op_cache_fast.spef     161788657  6e05a5e8032cb394218ea7dd1f2ba371183f7acaf655c7936d285497b057e950
    macro_op_cache_func.sdc           6572  63c0feeebbcab9d545ad550b4ac7a12c7b11368cd0099cd3ccf815b5c2ec45a2
    macro_op_cache_shift.sdc          5127  25c1eac5b1dbf577ba91720b25aa3d9b398e421b7575787a11c4212c42465fa2

The GDS checksum differs from that of run 7, whose layout is the same,
because the GDS holds the time at which it was written. The two SPEF files are the same, because the kit has one set of
extraction rules. The LEF and the Liberty views carry the supply pins on the
M7 straps and the block's clock insertion delay, as "Macro-op cache:
integration notes", sections 6 and 7, describe.

3 Open items
============

The release is signed off. The items below stay open and are described,
with their figures, in "Macro-op cache: integration notes", section 10.

- The 24 SRAM macros are the kit's fakeram cells. They are empty cells in
  the GDS, with typical-only timing and power views, so every figure
  through them is an estimate. The real SRAMs must replace
  ``fakeram7_64x28``, ``fakeram7_64x21`` and ``fakeram7_64x256``.
- The static drop of 1.63% assumes straps held at the supply along their
  length. The core must feed the M7 straps from its bumps or its own M7
  grid.
- DRC ran on 95 of the die's 475 windows, and markers in 12 rules that
  stock blocks also break were not judged.
- Liberty views exist for SS and FF only. The hand-off SDCs read the
  sign-off command's helper for the mean clock arrival.
- The four-state reset runs do not see 34 of 75 single lost resets. That
  of the outstanding-miss flags changes no port.
- One mutant survives, and changes only ``rename_uop`` in slots presented
  with ``rename_valid`` low.
- The margins are thin: setup +13.7 ps at SS and hold +11.1 ps at FF.

4 Rebuilding
============

Every view and result is rebuilt from the committed files with
``make signoff`` on a clean checkout, which needs the tools listed in the
README. ``make views`` alone gives the views, and ``make ci`` is the test
command.
