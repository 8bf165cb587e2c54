# Porthcawl-UOC: macro-op cache with late cracking

`macro_op_cache` is the macro-op cache of a wide Armv9 server core, one
instance per core. It looks up one 32-byte fetch window per cycle by virtual
address and thread (64 sets, 8 ways), holds decoded windows as fused 64-bit
macro-ops in 24 SRAM macros, cracks a hit window in eight lanes into 128-bit
micro-ops, steers them onto eight queue write ports with a predicted slot
count, and presents eight micro-ops per cycle to rename from a 48-entry
queue. It also carries the 560-bit L2-to-instruction-cache fill bus through
two register stages, and has an AHB-Lite port for configuration and debug
reads. The block is flat, on ASAP7 with the seven-layer stack (M1 to M7),
at 1.10 GHz.

![Routed layout of release 2.0, run 27](runs/layout_2_0.png)

## Status

**Release 2.0 is commit 1bce8d3, signed off and released.** `make signoff THREADS=8 SIGNOFF_JOBS=12
SIGNOFF_FLAGS=--record` on a clean checkout of commit 1bce8d3 ended in
`SIGNOFF PASS macro_op_cache: 28 passed` (run 27, "Run 27: clean sign-off
of the restored outline and the two-pass mend"), with every own check and
its failing cases passing, and its figure record is committed (ef9b2ec).
On that build, `signoff run signoff/macro_op_cache.toml --release -j 12`
ended in `SIGNOFF PASS macro_op_cache: 29 passed`, its record check
comparing with run 27's figures (run 28; "Macro-op cache: release 2.0").
The commits after 1bce8d3 change documents and records only; no input of
the layout or of the sign-off changed.

Release 2.0 is a full-layer re-spin from a new base layout. Its function
is release 1.2's: a debug read of array 3 returns the slot-count
predictor's crack mask of a set and way ("Macro-op cache: interface
specification", sections 8.2 and 8.6), now from the RTL, where release 1.2
made it as a functional ECO on release 1.1's routed database. With
`LANES` below 8, a window's second crack pass now makes the crossbar
selects from the actual mask, so every hit with nothing ahead is written
by cycle 8 at every accepted `LANES` (interface specification, section
4.3; design review G6); at `LANES` = 8, the value the block is built with,
the synthesized netlist is unchanged byte for byte. The base layout keeps
release 1.1's outline (187.272 x 242.190 um), pins, macro places, grid,
scan chains and port budgets, and adds:

- 1,001 spare cells in 91 clusters for metal-only fixes, every point of the
  standard-cell area within 15 um of a cluster ("Macro-op cache: design
  specification", section 15; "Macro-op cache: integration notes", section
  12), with the spare flops clocked by a small tree of their own;
- the flow's extraction matched to the sign-off's (OpenRCX with the
  sign-off's rules: 196.31 pF against 196.31 pF in run 27, where the
  flow's own had read 211.96 pF against 190.76 pF on release 1.1; "Run 17:
  the flow's extraction matched to sign-off");
- hold margins set from that correlation (5 ps before routing, 6 ps in the
  ECO stage), the single-fanout buffers ahead of clock gates taken out, the
  tree's leaves aimed at 50 ps of slew at the slow corner, clock pins kept
  off long branches of the tree, and a clock buffer before each clock gate
  whose port registers the tree clocked early ("Run 18: base layout of
  release 2.0 and its trials", "Run 21: clock-pin slew of release 2.0's
  layout, trials");
- every data input's first cell at its pin where the rows allow, so that
  the Liberty views match the block ("Run 24: input ports buffered at their
  pins, trial w");
- an ECO stage that takes delay cells off paths short of setup where the
  hold slack allows;
- the core size taken from the settings, and a floorplan check that fails
  on any die but the frozen outline, after run 25's candidate (commit
  7171505) had grown the die to 187.866 x 243.000 um ("Run 26: release
  1.1's outline restored, trial x"; design review G5).

The figures below come from run 27, which rebuilt run 26's trial x byte
for byte (routed DEF md5 cd0ddf9e):

- Sign-off: SIGNOFF PASS macro_op_cache: 28 passed. Setup +21.1 ps at SS,
  hold +5.9 ps at FF, in both modes; power 129.21 mW; clock-pin slew 33.6
  ps; `clk` port registers within 41.4 ps of the mean (limit 45.45 ps);
  static drop 1.63%; LVS and DRC (95 of 475 windows) passed; mutants 29
  of 30 and 20 of 20; lines 99.84%, branches 99.60%.
- Own checks, each with its failing cases: layers, floorplan (die
  187.272 x 242.190 um), utilization (56.35%), SLVT share (2.5% without
  spares), scan shift, four-state reset runs, the bench below eight lanes
  (largest isolated hit latency 8 at `LANES` 4 to 7), the timing abstract
  at both corners, the view SDCs, hold cells (2,325: 103 at scan inputs,
  1,891 at data inputs, 233 at SRAM inputs, 98 at other logic) and cell
  area (12,279.7 um2 without spares), spare coverage (worst distance
  14.65 um).
- The final netlist is proved equivalent to release 1.2's ECO netlist,
  rebuilt from b620a24, with `scan_en` held at 0 and the spares left out.
- Pictures of the routed layout: `runs/layout_2_0.png` and, with the spare
  cells in red, `runs/spares.png` (`make spares-picture`); both are drawn by
  `flow/picture.tcl` from run 27's routed DEF.
- CI (`.ci/run` on a clean clone of 1bce8d3 with an empty HOME) passed in
  1,851 s, 51 s over its 30 minutes, with run 27's sign-off command running
  beside it. Its early sign-off on the placed DEF now runs beside the later
  layout stages; before that, CI took 2,416 s on an idle machine.

Releases 1.0, 1.1 and 1.2 stay signed off and rebuildable from their
commits (see "Releases"). What stays open is listed under "Open items".

## Targets and results

The targets are those of the specification and its locked limits
(signoff/macro_op_cache.limits.toml), and release 2.0's goals, which the
sign-off configuration (signoff/macro_op_cache.toml) holds where the
sign-off command gives the figure and the project's own checks hold
otherwise. The table gives release 1.2's signed-off figure and release
2.0's from run 27 (commit 1bce8d3); the last column names the check.

| Target | Specification | Release 1.2 (run 15) | Release 2.0 (run 27) | Check |
|---|---|---|---|---|
| Core clock | 1.10 GHz (909 ps) with 5% OCV and 30/8 ps uncertainty; release 2.0's goals: setup at least +15 ps at SS and hold at least +5 ps, both modes | setup +19.0 ps, hold +9.9 ps | setup +21.1 ps (func, SS), hold +5.9 ps (FF, both modes) | sign-off, slack and goals |
| Fabric clock, scan shift, port budgets | 400 MHz; 100 MHz shift; the budgets of the specification | met | met; `clk` port registers at most 41.4 ps from the mean (bar 45.45 ps) | sign-off, slack and clocks |
| Clock tree | clock-pin slew at most 60 ps at the typical corner (also a goal) | 30.7 ps | 33.6 ps | sign-off, clocks and goals; `make clock-slew` |
| SLVT share | at most 35% of instances | 2.1% | 2.5% without spares | `scripts/check_vt_share.py` |
| Outline, layers, strap share | die at most 45,800 um2, aspect 1.29 to 1.31, 56% starting utilization; M1 to M7 only; M7 at most 25%, M6 15%; release 2.0 keeps release 1.1's outline | met, 187.272 x 242.190 um | met: 187.272 x 242.190 um (45,355 um2), aspect 1.3002, 56.35%, no shape on M8, M9, V7 or V8 | sign-off, goals and grid; `flow/check_floorplan.py`, `scripts/check_utilization.py`, `flow/check_layers.py` |
| Static IR drop | 3% per rail | 1.63% | 1.63% | sign-off, ir |
| Instances | about 85,000 planned, corrected to about 72,000 | 71,989 placed cells | 73,255 placed cells with the 1,001 spares (72,254 without), 24 macros | sign-off, placement |
| Throughput | 1.0 hit window per cycle, 1.0 micro-op per lane per cycle, hit latency at most 8 | 1.0, 1.0, 6 | 1.0, 1.0, 6; isolated hits at most 8 cycles at `LANES` 4 to 7 | sign-off, bench; `make bench-lanes` |
| Verification | coverage 90%, mutants 26/30 and 14/20 | lines 99.8%, branches 99.6%, mutants 29/30, 20/20 (patched copy) | lines 99.84%, branches 99.60%, mutants 29/30, 20/20 | sign-off, coverage and mutants |
| Router violations, LVS, DRC | none | none; DRC on 95 of 475 windows | none; DRC on 95 of 475 windows | flow; sign-off, lvs and drc |
| Power | not above 129.9 mW; release 2.0's goal: not above 129.78 mW, spares included | 129.78 mW | 129.21 mW | sign-off, power and goals |
| Hold-repair cells | at most 1,000 ending at scan inputs and 2,600 in all, spares never counted | 950 and 3,567 | 103 and 2,325 | `scripts/hold_cells.py` |
| Cell area | at most 12,700 um2; release 2.0's target: without spares not above 12,306 um2 | 12,306 um2 | 12,279.7 um2 without spares, 12,371.2 um2 with the 91.5 um2 of spares | `scripts/hold_cells.py` |
| Spare cells | about 1% of the instances; every point of the standard-cell area within 15 um of a cluster | none | 1,001 cells (1.4%) in 91 clusters, 91.5 um2; worst distance 14.65 um | `scripts/check_spares.py` |
| Extraction | the flow's within 3% of the sign-off's in total, 5% on the median net, 3 ps in setup and hold | 211.96 against 190.76 pF | 196.31 against 196.31 pF, median ratio 1.000; the flow reads setup +21.1 ps against the sign-off's +21.1 ps, and hold +6.2 against +5.9 ps | run 17; `scripts/compare_spef.py` (run 27) |
| Timing views | each port group within 2 ps of the flat block after the known parts | met | met at both corners | `make check-abstract` |
| Function against release 1.2 | equivalent to release 1.2's ECO netlist, scan held off, spares left out | | equivalent | `make equiv-release` |
| CI time | under 30 minutes | 1,157 s | 1,851 s on 1bce8d3, with a sign-off run beside it: not met | `.ci/run` on a clean clone with an empty HOME |

## Releases

Each release is named by its commit. A release is rebuilt on a clean
checkout of its commit, with `build/` empty or a link to an empty folder.
The machine of every run here has 15 cores and 47 GB of memory.

| Release | Commit | Rebuild and sign-off | Note |
|---|---|---|---|
| 2.0 | 1bce8d3 | `make signoff THREADS=8 SIGNOFF_JOBS=12 SIGNOFF_FLAGS=--record`, since its checkout carries run 25's figure record (run 27: `SIGNOFF PASS macro_op_cache: 28 passed`; record committed in ef9b2ec); then `signoff run signoff/macro_op_cache.toml --release -j 12 --out build/signoff/release` on the same build (run 28: `SIGNOFF PASS macro_op_cache: 29 passed`). From ef9b2ec on, a plain `make signoff THREADS=8` compares with release 2.0's record. The earlier candidate 7171505, with a grown die, was signed off in run 25 and is not a release | "Macro-op cache: release 2.0", "Run 27: clean sign-off of the restored outline and the two-pass mend" |
| 1.2 | b620a24 | `make eco-signoff THREADS=8 SIGNOFF_FLAGS=--record`, which builds release 1.1's database, the ECO on it and the ECO's views and checks, and signs off the ECO alone (from f849bce on, which adds the ECO's record, without `SIGNOFF_FLAGS`); then `signoff run signoff/macro_op_cache_eco.toml --release`. That commit's `make signoff` runs the block's and the ECO's sign-off side by side, which peaked at 44 GB in run 15 and was once ended for want of memory on a machine of this kind; its block half is release 1.1 and is signed off from release 1.1's commit. Its ECO's finish stage, rebuilt with `make eco-finish THREADS=8`, gives run 14's database byte for byte (run 23). Its patches and ECO configuration, which that commit applies from `eco/` and `signoff/`, are kept at the head in `eco/release_1_2/` | "Macro-op cache: release 1.2" |
| 1.1 | 598dcc8 | `make signoff THREADS=8 SIGNOFF_FLAGS=--record`, since its checkout carries release 1.0's figure record; from commit 9453afc on, which adds release 1.1's record, `make signoff THREADS=8` (run 13, on a clean checkout of 172639b: `SIGNOFF PASS macro_op_cache: 29 passed`) | "Macro-op cache: release 1.1" |
| 1.0 | 2fb55d3 | `make signoff THREADS=8` | "Macro-op cache: release 1.0" |

Releases 1.0, 1.1 and 2.0 run a single sign-off configuration and fit the
machine. Each commit keeps its own Makefile, flow and record, so a checkout
of a release commit builds that release as it was signed off; the layout
repeats byte for byte at the thread count of the release run (8).

## Tools

The project needs the `signoff` command (the sign-off command; only its
verdict SIGNOFF PASS signs the block off), the synthesis, place-and-route,
simulation and equivalence tools listed with their versions and steps in
[tools/README.rst](tools/README.rst), and OpenROAD (OpenRCX extraction of
the routed stages, pictures), OpenSTA (hand-off SDCs), KLayout (GDS merge),
Verilator, `patch` (a functional ECO's patches) and Python 3 with the
klayout module (`$PYTHON_EXE`). The ASAP7 platform is read from
`$FLOW_HOME/platforms/asap7`; the seven-layer technology is built from it
into `build/tech` by `flow/make_tech.py`. Besides M8, M9, V7 and V8, that
script also leaves V9 and Pad out of the technology LEF, since their only
vias start on M9 and the router's checker stops on a cut layer without
vias; no GDS layer or deck changes.

## Use

| Command | What it does |
|---|---|
| `make ci` | The test command (`.ci/run`): the bench, mutants and coverage through the sign-off command and the bench runs below eight lanes with their failing case, beside the flow through finish at 8 threads; then the hand-off views, the layer, supply-pin, floorplan, timing-abstract, view-SDC, hold-cell, spare-coverage and SLVT checks with their failing cases, the routed-database gate, the early sign-off on the placed DEF, and equivalence of the final netlist with the RTL |
| `make test` | The bench through the sign-off command (about 2 minutes) |
| `make synth`, `make layout` | Synthesis, and floorplan to finish (`THREADS`, 8 for every figure here; the layout repeats exactly at a fixed thread count) |
| `make views` | Every hand-off view in `build/views` (merged GDS, abstract LEF, Liberty and SPEF per corner, routed netlist, SDC per mode) with `manifest.txt` giving each file's size, SHA-256 and the commit that built it |
| `make check-abstract` | The Liberty views against the flat block, port group by port group, at each corner |
| `make check-view-sdc` | The views' SDCs read in an OpenSTA session that refuses every `source`, with every port's delays checked against the named reference register |
| `make check-hold-cells` | Hold-repair cells by first sink (scan input, data input, SRAM pin, other logic), spares apart, their area and, with `HOLD_POWER` naming a sign-off power table of the same layout, their power; fails over 1,000 at scan inputs, 2,600 in all, or 12,306 um2 of cell area without spares |
| `make check-spares`, `make spares-picture` | Spare clusters of the routed DEF by kind, their area, and the distance from every point of the standard-cell area to the nearest cluster (at most 15 um); the picture `runs/spares.png` |
| `make check-floorplan`, `make check-floorplan-fail` | The floorplan and tree stages' DEFs against the floorplan targets: the frozen die (187.272 x 242.190 um), core aspect, utilization, macro places and halos, pins by edge and layer, no removed layer, and the scan chains; the failing case feeds it bad settings and a floorplan grown to run 25's die, which it must reject |
| `make check-vt` | SLVT share of the placed cells without spares, fill and taps (at most 35%), with the share with spares beside it |
| `make hold-paths`, `make sram-margins` | Reports: the worst hold path, the mode that needs it and its cause behind every hold string; setup and hold at every SRAM input and what a later SRAM clock would trade |
| `make clock-slew` | The slowest clock inputs of the finished layout at the typical corner, by kind (clock gates, registers, spare flops, SRAMs, the tree's buffers): a report for the clock-pin slew that the sign-off judges there |
| `make slack-stages` | Worst setup and hold of each stage (placement, tree, global route, finish), mode and corner, one corner a session |
| `make compare-spef COMPARE_SPEF=...` | The flow's slow-corner parasitics against another extraction of the same layout, by default the sign-off's (total, median per-net ratio, spread, long nets, nets on one side only) |
| `make xcheck`, `make xcheck-fail` | Four-state runs of the bench around each reset, and the same runs on a copy of the RTL that lost one reset, which must fail |
| `make bench-lanes`, `make bench-lanes-fail` | The bench runs `crack_passes` and `mispredict` in the simulator with the design built at `LANES` 4 to 7 (a copy of the top module with that default), each hit with nothing ahead held to its exact latency and to eight cycles; and the same on a copy of the RTL in which a window replays after its second crack pass (`tests/cases/second_pass_replay.patch`), which must fail |
| `make equiv-release EQUIV_GOLDEN=...` | The final netlist against an earlier release's netlist, in functional mode with `scan_en` held at 0, scan outputs removed and the spare cells deleted from the copy; anything but a proof fails |
| `make signoff` | Everything from a clean checkout to GDS, the project's own checks with their failing cases, then the whole sign-off command (`SIGNOFF_JOBS` cores, 8 by default; `SIGNOFF_FLAGS=--record` rewrites `runs/signoff.csv`). Configurations run one after the other, the block first and a functional ECO's second if `ECO_PATCHES` is given, and the peak of the machine's memory in use is printed at the end |
| `signoff run signoff/macro_op_cache.toml --release` | The release bars, on the build that `make signoff` left |

A whole `make signoff` took 113 minutes on this machine's 15 cores in run
15 (release 1.2, both configurations side by side), and the two sign-off
runs together peaked at 44 GB of the 47 GB; one repeat was ended by the
kernel for want of memory. The Makefile therefore never runs them side by
side, and `make signoff` prints its peak at the end. On release 2.0's
layout `make signoff` took 157 minutes (run 27) and printed a peak of
28.9 GB, with two CI runs and another layout beside it. About 30 minutes
of it are the layout, the views and the own checks, and the sign-off
command took 131 minutes, most of it in its port-by-port audit of
the constraints, one thread for each mode, so more `SIGNOFF_JOBS` do not
shorten it. `build/` may be a link to a folder elsewhere;
a clean checkout builds into a new folder. A stage is redone when the
content of its inputs changes.

### A functional ECO on release 2.0

The ECO stages of `flow/eco` take a patch set into a copy of the sources,
synthesize the copy, import the changed state elements' fan-in cones into a
copy of a routed database, place the new cells with every start cell
locked, route the changed nets, repair only nets that reach a new cell,
and finish with the flow's own finish stage. They are driven by make
variables:

| Variable | Meaning |
|---|---|
| `ECO_PATCHES` | Patches of `rtl/` and `tb/` (applied with `patch -p1` to the copy in `build/eco/src`) |
| `ECO_CHANGES` | The state elements that the patches change, one per line |
| `ECO_TOML` | The ECO's sign-off configuration, with its `[frozen]` table against the start database |
| `ECO_START` | The routed database to start from; by default this build's `build/layout/7_finish.odb`, which make builds first |
| `ECO_NEW_TESTS` | The bench's new tests, each of which must fail on the start design's RTL (`make eco-bench-base`) |

`make eco-layout ECO_PATCHES=... ECO_CHANGES=... ECO_TOML=...` builds the
ECO database in `build/eco/layout`, `make eco-views` its views in
`build/eco/views`, and `make signoff` with the same variables signs off the
block and then the ECO. Without `ECO_PATCHES`, every `eco-` target stops
with a message and `make signoff` runs the block's configuration alone.

A metal-only ECO connects the spare cells in place instead of importing new
cells; the way to do it, and what such a fix must keep, is in "Macro-op
cache: integration notes", section 12. The import stage of `flow/eco` adds
cells, so a metal-only fix needs stages of its own.

## Layout of the repository

| Folder | Contents |
|---|---|
| `rtl/` | The RTL, one module per file; SRAMs, clock gates and synchronizers behind wrappers |
| `sim/models/` | Behavioural models of the three SRAM sizes and of the clock-gate cell |
| `tb/` | Self-checking testbench and SystemVerilog reference model |
| `constraints/` | SDC of the functional and scan-shift modes |
| `flow/` | Technology build, floorplan, grid, placement, spare cells, scan stitching and reordering, clock tree, routing, extraction, ECO and finishing stages, the hand-off SDC writer, and their checks; `flow/eco` holds the stages of a functional ECO on a routed database |
| `tools/` | Everything that names a tool: commands, synthesis script, layout hooks, equivalence jobs, extraction trials, log excerpts |
| `scripts/`, `tests/` | Own checks (SLVT share, utilization, scan shift simulation, four-state reset runs, bench runs below eight lanes, hold-cell count, spare coverage, views manifest), reports (SRAM margins, parasitics and endpoint comparisons), and the checks' failing inputs |
| `eco/release_1_2/` | Release 1.2's functional ECO as it stood at commit b620a24: patches of the RTL, bench and model, the changed state elements and the ECO's sign-off configuration. The RTL has carried the change since release 2.0, so no build or CI step applies them; they run at b620a24 (see "Releases") |
| `signoff/` | Sign-off configuration with release 2.0's goals, the block's shared part, locked limits and the list of open items |
| `doc/` | Design specification, interface specification, design review, integration notes, plans and release notes |
| `runs/` | Run table, run records, sign-off figures, the layout picture and the spare cells' picture |

## Open items

Release 2.0's open items and known weaknesses; the one row that the
project keeps open is in [signoff/pending](signoff/pending).

- Thin margins on run 27's layout: the cell area without spares is
  12,279.7 um2, 26 um2 under the target of 12,306 um2; the `clk` port
  register farthest from the mean (`u_xing_core.response_q[9]`) stands
  41.4 ps from it at SS against the limit of 45.45 ps; and the slowest
  clock gate pin reads 59.8 ps at the typical corner by the flow's
  parasitics (run 26), 0.2 ps under the 60 ps limit, though the sign-off's
  largest clock-pin slew is 33.6 ps.
- CI passed in 1,851 s on commit 1bce8d3, 51 s over the 30 minutes, with
  run 27's sign-off command running beside it; it was not timed on an idle
  machine. After the routed database, the GDS merge, the views and the
  checks of the finished layout run one after another for 19 minutes;
  running them side by side was not tried, because the equivalence step
  rewrites the technology folder that the others read. Most of CI's early
  sign-off, and of the sign-off command's 131 minutes in run 27, is the
  constraint audit,
  whose port-by-port census took 14 to 22 single-bit ports a minute in run
  25. Why the audit is slower on release 2.0's layouts than on release
  1.1's was not found. One difference in the design is the crack mask
  read, which adds a wide multiplexer of mask registers ahead of the clock
  crossing that the clock-to-clock delay bounds cover; whether that slows
  the audit was not tested.
- Built at `LANES` 4 to 7, the block meets the eight-cycle hit latency
  (`make bench-lanes`), and the other bench runs pass there (run with
  `BENCH_LANES_TESTS` naming them), but the workload run misses its
  throughput bars (0.56 to 0.82 windows a cycle) and its steady-state
  latency bar of 6 cycles, which are stated for eight lanes; interface
  specification section 4.4 gives the extra cycle of a second crack pass.
  The block is built with 8 lanes ("Run 27: clean sign-off of the
  restored outline and the two-pass mend").
- Until run 26, no check held the die to the frozen outline: the
  floorplan check held its aspect and utilization, and the sign-off's goal
  its area, so the larger die of every release 2.0 layout from run 18 to
  run 25 passed. The floorplan check now fails on any other die.
- The four-state reset runs (`make xcheck`) fail on a copy of the RTL
  without the reset of `error_second_q` (`make xcheck-fail`), but they
  still pass when any one of 34 of the 75 assignments in reset branches is
  removed (pending row `xcheck_unseen_resets`). Judged from the RTL, most
  of these registers are reloaded from cleared state in the first cycles
  after the reset, while the walk keeps the ports closed, or are read only
  under a valid bit that the reset clears, but this was not proved one by
  one. The outstanding-miss flags (`outstanding_q`) are among them, and no
  input sequence can show their lost reset: a flag only turns a hit of its
  thread into a cancelled window, which behaves at the ports as a miss, and
  after a core reset every lookup of a thread misses until a fill of that
  thread ends, whose last beat, or a flush of the thread, sets the flag to
  a value that does not depend on the old one.
- One mutant survives (extra queue-bank writes past the write pointer,
  `dispatch_control.sv` line 194): it changes only `rename_uop` in slots
  presented with `rename_valid` low, which the interface specification
  leaves unspecified, so no test can see it.
- The SRAM views are typical-only fakeram models, and the kit has no GDS
  for them, so the 24 macros are empty cells in the GDS and every path,
  power and IR figure through them is an estimate, as the sign-off command
  notes.
- The static drop of 1.63% assumes each M7 strap held at the supply along
  its length. The stack has no layer above M7, so the core must feed the
  straps from its bumps or along its own M7 grid; fed from their ends only,
  a hand estimate gives about 240 mV ("Macro-op cache: integration notes",
  section 6.1).
- On run 25's layout the flow's finish read setup 3.6 ps below the
  sign-off's (+22.5 against +26.1 ps) with the same parasitics, over the
  3 ps of the re-spin's extraction target, and hold 0.9 ps above it; on
  run 27's layout the two setup figures were equal (+21.1 ps) and hold
  differed by 0.3 ps. The two timers' worst paths on run 25 were not
  compared.
- DRC ran on 95 of the die's 475 windows (run 27), and 71,021
  markers in 13 rules that stock blocks also break were not judged.
- The hand-off Liberty views are written for the slow and fast corners
  only.
- Hold at the fast corner is +5.9 ps against the goal of +5 ps on run 27,
  from `fetch_vaddr[9]` into the address of way 2's metadata macro (+5.1
  ps on run 25). Each placement change reshapes the clock tree and moves
  the hold cells by a few hundred (1,684 on run 21's trial u, 2,033 on run
  25, 2,325 on run 27); which SRAM and gate arrivals cost them was not
  traced.
- The inputs of the fill bus `fill_mop` reach the block along the west
  edge in front of the data arrays, so their port buffers stand in the
  first free rows, 37 to 52 um from the pins; the timing views stayed
  within 2 ps of the block at both corners (run 27), but these are the
  inputs on which a lumped pin capacitance is least exact.
- No metal-only ECO has been made on the spares yet. The ECO stages of
  `flow/eco` import new cells, so a metal-only fix needs stages of its own;
  the way to connect a spare, and what such a fix must keep, is in
  "Macro-op cache: integration notes", section 12. A spare flop that a fix
  uses joins no scan chain until the fix stitches it in.
- The ECO stages of `flow/eco` extract in OpenRCX since release 2.0, but no
  functional ECO was built after that change.
- The tree stage may hang a clock gate or an SRAM clock buffer on the
  spare flops' small tree where that is the nearest net under the slew
  limit (five pins on run 25's layout); on run 27's layout that tree feeds
  the spare flops alone. The clocks check judges such pins with the rest.
- The tree's own buffers behind clock gates read up to 83.8 ps of slew at
  their inputs at the typical corner (`make clock-slew`, run 24), each
  driven by a gate's `ICGx1`; the clock pins behind them stay under 60 ps.
- The reordered scan links are twice as long as placement-ordered ones,
  which adds about 0.24 mW to the registers (release 1.1, run 10).

Weaknesses found while verifying and not yet removed: the runs
`+test=random` are dominated by cancelled windows (71% and 63% of
lookups), since their stimulus keeps fetching a thread with an outstanding
miss. The runs `+test=random_frontend` stop a thread at its miss, as a
front end does, and give 65% hits, 18% misses and 17% cancelled windows;
the cancelled ones are windows taken in the two cycles between a miss and
its response. A training that lands after a fill's clear of its head way,
which the interface specification allows, was not produced in sweeps from
3 cycles before to 8 after the fill's last beat, so the bench accepts it
without having seen it.

## RTL freeze

The RTL was frozen at commit 940fa80. A later RTL change needs a reason
from a report, a review or a failing test, named in its commit and in the
design review table. Two changes were made since. Release 1.2's crack mask
read of array 3 was first made as a functional ECO on release 1.1's routed
database and merged into `rtl/` for release 2.0 (commit 8fc74bd; findings
E1 to E8 of the design review). With `LANES` below 8, a window's second
crack pass now makes the crossbar selects from the actual mask, so that no
replay follows it and every hit with nothing ahead is written by cycle 8
(commit 3075af5; finding G6); at `LANES` = 8 the synthesized netlist is
unchanged byte for byte. At the freeze:

| Figure | Value | Source |
|---|---|---|
| Die | 187.272 x 242.190 um, 45,355 um2 | run 3 |
| Core | 182.952 x 237.870 um, 43,519 um2 | run 3 |
| Synthesized cells | 55,343 (16,332 flops, 668 clock gates, 24 macros) | synthesis, sign-off size check |
| Placed cells | 85,990, with 5,630 taps and 24 macros | run 3 |
| `LANES` | 8, the largest accepted value and the nearest to the estimate | synthesis |

`LANES` = 8 is the largest accepted value and the nearest to the estimate
of about 85,000 instances. In release 1.0, placement, the clock tree, scan
and hold repair took the design to 86,012 placed cells, of which 17,453
were hold-repair cells, 14,438 of them on links between scan flops ("Run
9: hold-repair cells of release 1.0"). With the chains reordered along the
clock tree (release 1.1) and the hold margins set from the matched
extraction (release 2.0, run 27), hold repair adds 2,325 cells, and the
block has 72,254 placed cells without spares, under the estimate. The
design is neither padded nor cut to meet it.
