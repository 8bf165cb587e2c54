.. ===========================================================================
.. runs.rst    Table of the layout runs
.. ===========================================================================

==============================
Macro-op cache: layout runs
==============================

1 Runs
======

Every run is flat, at full size (``LANES`` = 8, 24 macros), at 8 threads,
on the seven-layer stack. WNS, TNS and hold are the flow's own figures at
the end of the stage reached (slow corner for setup, fast corner for hold,
extracted parasitics after routing); the sign-off command's figures are in
the records. Overflow counts gcell edges over their full capacity; the
global router also reported edges over the adjusted capacity that still had
free tracks, which are not overflow. Area is standard-cell area with scan,
buffers, the tree and the 164.7 um2 of well taps, without macros or fill;
the hold-cell check's cell area, which the README and release notes give,
leaves the taps out.

The runs are as follows.

====  ========  =======  =========  =========  ==========  =========  ====  ===========  ============================
Run   Commit    Stage    WNS (ps)   TNS (ps)   Hold (ps)   Overflow   DRC   Area (um2)   Record
====  ========  =======  =========  =========  ==========  =========  ====  ===========  ============================
1     91cba89   finish   -16.9      -58.8      +12.3       0          0     13,377       01_first_route.rst
2     894f7ad   finish   +5.3       0          +12.3       0          0     13,305       02_first_signoff.rst
3     a4b2276   finish   +6.3       0          +12.4       0          0     13,273       03_scan_enable_and_tech.rst
4     751b0f5   finish   +5.8       0          +12.4       0          0     13,311       04_tag_macro_grid.rst
5     f00c150   finish   +5.2       0          +10.4       0          0     13,340       05_denser_straps.rst
6     04865d8   finish   +5.2       0          +10.4       0          0     13,340       06_whole_signoff.rst
7     40d3e87   finish   +5.2       0          +10.4       0          0     13,340       07_recorded_signoff.rst
8     2fb55d3   finish   +5.2       0          +10.4       0          0     13,340       Release 1.0 note
9     2fb55d3   finish   +5.2       0          +10.4       0          0     13,340       09_hold_cells_1_0.rst
10    598dcc8   finish   +18.9      0          +15.0       0          0     12,451       10_scan_reorder.rst
11    598dcc8   finish   +18.9      0          +15.0       0          0     12,451       11_release_1_1.rst
12    598dcc8   finish   +18.9      0          +15.0       0          0     12,451       Release 1.1 note
13    172639b   finish   +18.9      0          +15.0       0          0     12,451       Release 1.1 note
14    b620a24   ECO      +15.9      0          +13.5       0          0     12,470       14_eco_debug_masks.rst
15    b620a24   ECO      +15.9      0          +13.5       0          0     12,470       Release 1.2 note
16    b620a24   ECO      +15.9      0          +13.5       0          0     12,470       Release 1.2 note
17    9b333a0   finish   +20.5      0          +10.5       0          0     12,451       17_extraction_match.rst
18    51ca022   finish   +16.3      0          +5.6        0          0     12,557       18_respin_layout.rst
19    0c2dea3   finish   +16.3      0          +5.6        0          0     12,557       19_first_clean_2_0.rst
20    acf41c9   finish   +16.5      0          +6.0        0          0     12,522       20_stopped_clean_2_0.rst
21    49a5c58   finish   +20.5      0          +6.1        0          0     12,452       21_clock_pin_slew.rst
22    b8be379   finish   +15.4      0          +6.1        0          0     12,452       22_clean_2_0_abstract.rst
23    b620a24   ECO      +15.9      0          +13.5       0          0     12,470       22_clean_2_0_abstract.rst
24    7171505   finish   +22.5      0          +6.0        0          0     12,479       24_input_pin_buffers.rst
25    7171505   finish   +22.5      0          +6.0        0          0     12,479       25_clean_signoff_2_0.rst
26    672eaa1   finish   +21.1      0          +6.2        0          0     12,535       26_outline_restored.rst
27    1bce8d3   finish   +21.1      0          +6.2        0          0     12,535       27_clean_signoff_lanes.rst
====  ========  =======  =========  =========  ==========  =========  ====  ===========  ============================

Run 1 ran the flow scripts by hand on the netlist of commit 91cba89, before
the Makefile drove them; runs 2 to 5 are ``make views`` from a clean
build folder. Run 4's grid change was taken back. Runs 6 and 7 are
``make signoff`` from an empty build folder, and rebuilt run 5's layout
exactly. Run 6 was the first whole sign-off run, which failed only its
record check. Run 7, from a clean checkout, ended in SIGNOFF PASS and wrote
``runs/signoff.csv``, which the sign-off command generates with
``--record``. Run 8 is release 1.0: ``make signoff`` and then
``signoff run --release`` on a clean checkout of commit 2fb55d3, both ending
in SIGNOFF PASS with the record check passed ("Macro-op cache: release
1.0").

Run 9 counted the hold-repair cells of release 1.0's routed database and
changed nothing. Run 10 is the layout whose scan chains are reordered along
the clock tree after clock tree synthesis, with the trials that led to it.
Its area follows the rule of the earlier rows, which counts the taps, so it
reads 12,451 um2 where the sign-off's cell area is 12,287 um2. Run 11 is ``make signoff SIGNOFF_FLAGS=--record`` on a clean
checkout of commit 598dcc8, which rebuilt run 10's layout exactly and
wrote the present ``runs/signoff.csv``. Run 12 is release 1.1:
``signoff run --release`` on the build that run 11 left ("Macro-op cache:
release 1.1"). Run 13 is
``make signoff`` on a clean checkout of commit 172639b, which carries
release 1.1's record: SIGNOFF PASS with 29 checks passed, the record
compared (20 of 20 items).

Run 14 is the functional ECO of release 1.2 on release 1.1's routed
database, the crack mask read of array 3, with its four trials. Its stage
is the ECO's finish, and its figures are the flow's on the ECO database.
Run 15 is ``make signoff THREADS=8 SIGNOFF_JOBS=7
ECO_SIGNOFF_FLAGS=--record`` on a clean checkout of commit b620a24, which
rebuilt release 1.1's database and run 14's ECO database byte for byte,
and signed off both: SIGNOFF PASS for ``macro_op_cache`` (29 passed, its
record compared) and for ``macro_op_cache-eco`` (29 passed, its record
written). Run 16 is release 1.2: ``signoff run
signoff/macro_op_cache_eco.toml --release`` on the build that run 15 left
("Macro-op cache: release 1.2").

Run 17 extracted release 1.1's routed database anew in OpenRCX with the
sign-off's rules and cut resistances, and compared the flow's parasitics
and timing with the sign-off's on that layout; its figures are the flow's
timer on the new extraction. Run 18 is release 2.0's base layout, built
from the merged RTL with spare cells, the buffers ahead of clock gates
taken out and the hold margins set from run 17, with its trials. Its row
gives trial g; trial h, the base of the next runs, read +16.5 and +6.0 ps.
From run 18 on, the area includes the 91.5 um2 of spare cells.

Run 19 is the first ``make signoff THREADS=8 SIGNOFF_JOBS=8
SIGNOFF_FLAGS=--record`` on a clean checkout of release 2.0's layout
(commit 0c2dea3, trial g): the abstract check failed, so the sign-off
command did not run. Run 20 repeated it on commit acf41c9 (trial h) and
was stopped after the layout, when the clock pins read up to 98.4 ps of
slew at the typical corner against the limit of 60 ps. Run 21 is the fix,
with its trials j to u; its row gives trial u, the layout at the head of
main.
Two clean starts of trial o at commit e603611 came before run 22: the
first was spoilt when a second make in the same build folder ran the
finish stage alongside it, and the second was stopped when the sign-off's
slack check on the same layout read setup 4.1 ps short of the goal. Run 22
is ``make signoff THREADS=8 SIGNOFF_JOBS=8 SIGNOFF_FLAGS=--record`` on a
clean checkout of commit b8be379, which rebuilt trial t exactly (routed
DEF md5 4b1789c9); it stopped at the project's abstract check at the fast
corner, before the sign-off command ran. Run 23 rebuilt
release 1.2's ECO database from a clean checkout of b620a24 with ``make
eco-finish THREADS=8`` (routed ECO DEF md5 6df4af43, that of run 14) for
the equivalence of run 22's final netlist with it ("Run 22: third clean
run of release 2.0's layout, stopped by its views").

Run 24 is trial w, built in a trial folder from trial u's netlist: every
data input that the port buffering passed over gets a buffer at its pin,
and the port nets are left untouched; it is the fix of run 22's abstract
check. Run 25 is ``make signoff THREADS=8 SIGNOFF_JOBS=12
SIGNOFF_FLAGS=--record`` on a clean checkout of commit 7171505, which
rebuilt trial w exactly (routed DEF md5 44b3721a) and ran the whole
sign-off command ("Run 25: clean sign-off of release 2.0").
Run 26 is trial x, built in a trial folder from synthesis with the
content of commit 672eaa1: the floorplan takes release 1.1's core again,
after run 25's figures showed that the merged netlist had grown the die
("Run 26: release 1.1's outline restored, trial x").
Run 27 is ``make signoff THREADS=8 SIGNOFF_JOBS=12 SIGNOFF_FLAGS=--record``
on a clean checkout of commit 1bce8d3, which holds the second crack pass's
mend for ``LANES`` below 8 with an unchanged netlist at 8 lanes; it
rebuilt trial x exactly (routed DEF md5 cd0ddf9e) and gave SIGNOFF PASS
("Run 27: clean sign-off of the restored outline and the two-pass mend").
Run 28 is ``signoff run signoff/macro_op_cache.toml --release`` on run
27's build with its record: SIGNOFF PASS, 29 passed, which released 2.0 as
commit 1bce8d3.
