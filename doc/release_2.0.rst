.. ===========================================================================
.. release_2.0.rst    Release 2.0 of the block
.. ===========================================================================

==============================
Macro-op cache: release 2.0
==============================

1 Release
=========

Release 2.0 of ``macro_op_cache`` is commit 1bce8d3. It is a full-layer
re-spin from a new base layout with release 1.1's outline, pins, macro
places, grid and port budgets. Its function is release 1.2's, with the
crack mask read of array 3 in the RTL, and with a second crack pass that
makes its selects from the actual mask when the design is built below
eight lanes. It has 73,255 placed cells, 1,001 spare cells among them, and
24 SRAM macros.

A fresh clone of the release commit, with an empty build folder, ran
``make signoff THREADS=8 SIGNOFF_JOBS=12 SIGNOFF_FLAGS=--record`` (run
27). It built the layout and the views, passed the project's own checks
with their failing cases, ran the whole sign-off command and wrote the
figure record, which was committed in ef9b2ec. On the build that it left,
with that record, ``signoff run signoff/macro_op_cache.toml --release -j
12 --out build/signoff/release`` (run 28) applied the release bars, under
which an open item fails; its record check compared the figures with run
27's and passed (20 of 20 items). Their last lines were:

::

    make signoff:  SIGNOFF PASS macro_op_cache: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    --release:     SIGNOFF PASS macro_op_cache: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

A checkout of the release commit carries run 25's figure record, so it is
signed off again with ``SIGNOFF_FLAGS=--record``. A checkout of ef9b2ec or
later carries release 2.0's, against which a plain ``make signoff``
compares its figures.

2 Changes against release 1.2
=============================

* The crack mask read of array 3 is part of the RTL, the testbench and the
  model, where release 1.2 made it as a functional ECO on release 1.1's
  routed database. The final netlist is proved equivalent to release 1.2's
  ECO netlist with ``scan_en`` held at 0 and the spares left out.
* With ``LANES`` below 8 a window's second crack pass makes the crossbar
  selects from the actual mask, so that every hit with nothing ahead is
  written by cycle 8 (design review G6). At ``LANES`` = 8 the netlist is
  unchanged.
* 1,001 spare cells in 91 clusters for metal-only fixes, with their own
  small clock tree.
* The flow's extraction matches the sign-off's, and the hold margins are
  set from that match.
* The clock tree takes out single-fanout buffers ahead of clock gates, aims
  its leaves at 50 ps of slew, keeps clock pins off long branches and puts
  a buffer before each clock gate whose port registers it clocked early.
* Every data input has its first cell at its pin where the rows allow.
* The floorplan takes release 1.1's core from the settings, and the
  floorplan check holds the die to the frozen outline.

3 Figures
=========

The figures against release 1.2 are as follows.

==========================================  ==============  ==============
Figure                                      Release 1.2     Release 2.0
==========================================  ==============  ==============
Die                                         187.272 x       187.272 x
                                            242.190 um      242.190 um
Setup slack at SS, func                     +19.0 ps        +21.1 ps
Hold slack at FF, both modes                +9.9 ps         +5.9 ps
Power, TT with the workload                 129.78 mW       129.21 mW
Clock-pin slew, largest (TT)                30.7 ps         33.6 ps
Static IR drop                              1.63%           1.63%
Placed cells                                71,989          73,255
Hold cells: SI / D / SRAM / other           950 / 1,618 /   103 / 1,891 /
                                            654 / 345       233 / 98
Hold cells in all                           3,567           2,325
Cell area without spares                    12,306 um2      12,279.7 um2
Spare cells                                 none            1,001, 91.5 um2
Flow against sign-off extraction            211.96 against  196.31 against
                                            190.76 pF       196.31 pF
==========================================  ==============  ==============

Release 1.2's extraction figures are those of release 1.1's layout (run
17). The spares by kind are 182 ``NAND2xp5``, 182 ``NOR2xp33``, 182
``INVx1``, 91 ``BUFx2``, 91 ``AOI21xp5``, 91 ``AO22x1``, 91 ``SDFHx1`` and
91 ``TIELOx1``.

4 Views
=======

The views are built by ``make views`` from the routed database of run 27.
Their manifest is as follows.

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

5 Open items
============

The open items are those of the README and of "Macro-op cache: integration
notes", section 10. Those that bear on integration are the fakeram SRAM
cells, to be replaced by macros that read in one cycle, write the whole
word and keep their outputs across deselected clock edges; the strap feed
that the 1.63% drop assumes; DRC on 95 of 475 windows; and the thin
margins on the ``clk`` port skew (41.4 ps against 45.45 ps) and the cell
area (26 um2 under its target).
