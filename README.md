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

![Routed layout of release 1.2, run 15](runs/layout_routed.png)

## Status

**Release 1.2 (commit b620a24) is the signed-off release. Release 2.0 is
not signed off yet: its layout is built and partly checked, but no clean
`make signoff` has yet reached the sign-off command.** Release 2.0 is a
full-layer re-spin from a new base layout. Its function is release 1.2's: a debug read of array 3
returns the slot-count predictor's crack mask of a set and way ("Macro-op
cache: interface specification", sections 8.2 and 8.6), now from the RTL,
where release 1.2 made it as a functional ECO on release 1.1's routed
database. The base layout keeps release 1.1's outline, pins, macro places,
grid, scan chains and port budgets, and adds:

- 1,001 spare cells in 91 clusters for metal-only fixes, every point of the
  standard-cell area within 15 um of a cluster ("Macro-op cache: design
  specification", section 15; "Macro-op cache: integration notes", section
  12), with the spare flops clocked by a small tree of their own;
- the flow's extraction matched to the sign-off's (OpenRCX with the
  sign-off's rules: 190.76 pF against 190.76 pF, where the flow's own read
  211.96 pF; "Run 17: the flow's extraction matched to sign-off");
- hold margins set from that correlation (5 ps before routing, 6 ps in the
  ECO stage), the single-fanout buffers ahead of clock gates taken out, the
  tree's leaves aimed at 50 ps of slew at the slow corner, clock pins kept
  off long branches of the tree, and a clock buffer before each clock gate
  whose port registers the tree clocked early ("Run 18: base layout of
  release 2.0 and its trials", "Run 21: clock-pin slew of release 2.0's
  layout, trials");
- an ECO stage that takes delay cells off paths short of setup where the
  hold slack allows.

Where release 2.0 stands, at the head of main (the layout of run 21,
trial u, commit 49a5c58, and the clean run 22 of trial t, commit b8be379;
the figures below come from these two commits):

- Function: the merged RTL passes the bench (12 runs), coverage and
  mutants through the sign-off configuration (`make ci` on 49a5c58: lock,
  design, bench, mutants and coverage passed; lines 99.84%, branches
  99.60%, mutants 29 of 30 and control 20 of 20), and the final netlist
  is proved
  equivalent to release 1.2's ECO netlist with `scan_en` held at 0 and the
  spares left out (runs 22 and 23).
- Own checks on run 22's clean build passed for layers, floorplan,
  utilization, SLVT share, scan shift and the four-state reset runs, and
  the timing abstract at the slow corner. The abstract check failed at the
  fast corner: the fill bus's inputs read hold 4.9 ps better through the
  Liberty view than the flat block explains, where the bar is 2 ps ("Run
  22: third clean run of release 2.0's layout, stopped by its views"). A
  view that reads hold better than the block hides hold misses at the top,
  so the check stands, and `make signoff` stops there. Trial u fails it
  the same way. The residual lies in the data port's own driver: the
  SDC's driving cell takes 10.80 ps into the view's lumped 14.77 fF and
  6.29 ps into the routed net, whose first cell, a repair buffer, sits
  9.5 ps of wire from the pin; the check accounts for this effect on the
  clock port only.
- The sign-off command ran only its slack and power checks on trials of
  run 21: on trial o, setup +10.9 ps, hold +5.3 ps and 129.5 mW; on trial t, setup +11.4 ps; on trial u, the layout at the head of main, setup +16.9 ps and hold +6.1 ps, both goals met (its power not yet measured).
- Clock-pin slew at the typical corner, read by `make clock-slew`: gates
  42.5 ps, registers 32.3 ps, spare flops 27.4 ps, SRAMs 22.0 ps against
  60 ps (trial t; run 20 had found 98.4 ps on the earlier layout).

- Pictures of the candidate's routed layout: `runs/layout_2_0_candidate.png`
  and, with the spare cells in red, `runs/spares.png` (`make spares-picture`);
  both are drawn by `flow/picture.tcl` from the routed DEF of the CI build
  of 49a5c58.
- CI (`.ci/run` on a clean clone of 49a5c58 with an empty HOME) fails:
  its function part passes, and its layout part stops at the same abstract
  check after 20 minutes, so the checks after it in `make ci-layout` did
  not run there. The failing check stays in.

Releases 1.0, 1.1 and 1.2 stay signed off and rebuildable from their
commits (see "Releases"). What stays open is listed under "Open items".

## Targets and results

The targets are those of the specification and its locked limits
(signoff/macro_op_cache.limits.toml), and release 2.0's goals, which the
sign-off configuration (signoff/macro_op_cache.toml) holds where the
sign-off command gives the figure and the project's own checks hold
otherwise. Release 2.0 is not signed off, so the table gives release 1.2's
signed-off figure and, where a run has measured it, release 2.0's at the
head of main; the last column names the check and the run.

| Target | Specification | Release 1.2 (signed off, run 15) | Release 2.0 at the head of main | Source for 2.0 |
|---|---|---|---|---|
| Core clock | 1.10 GHz (909 ps) with 5% OCV and 30/8 ps uncertainty; release 2.0's goals: setup at least +15 ps at SS and hold at least +5 ps, both modes | setup +19.0 ps, hold +9.9 ps | setup +16.9 ps (func, SS), hold +6.1 ps (FF), trial u | sign-off, slack alone (run 21) |
| Fabric clock, scan shift, port budgets | 400 MHz; 100 MHz shift; the budgets of the specification | met | fabric and shift met in the slack check; port registers' skew not yet judged | sign-off, slack alone (run 21) |
| Clock tree | clock-pin slew at most 60 ps at the typical corner (also a goal) | 30.7 ps | 42.5 ps, the sign-off's own figure not yet measured | `make clock-slew` (run 21, trial t) |
| SLVT share | at most 35% of instances | 2.1% | 2.3% without spares | `scripts/check_vt_share.py` (run 22) |
| Outline, layers, strap share | die at most 45,800 um2, aspect 1.29 to 1.31, 56% starting utilization; M1 to M7 only; M7 at most 25%, M6 15% | met | unchanged outline and grid, 55.98% at the floorplan, no shape on M8, M9, V7 or V8 | `scripts/check_utilization.py`, `flow/check_layers.py` (run 22) |
| Static IR drop | 3% per rail | 1.63% | not yet measured | |
| Instances | about 85,000 planned, corrected to about 72,000 | 71,989 placed cells | 71,458 cells without spares, fill and taps, 1,001 spares, 24 macros | `scripts/check_vt_share.py` (run 22) |
| Throughput | 1.0 hit window per cycle, 1.0 micro-op per lane per cycle, hit latency at most 8 | 1.0, 1.0, 6 | same bench workload | bench |
| Verification | coverage 90%, mutants 26/30 and 14/20 | patched copy: lines 99.8%, branches 99.6%, mutants 29/30, 20/20 | lines 99.84%, branches 99.60%, mutants 29/30, 20/20 | sign-off, coverage and mutants (`make ci` on 49a5c58) |
| Router violations, LVS, DRC | none | none; DRC on 95 of 475 windows | router: none in every trial; LVS and DRC not yet run | flow |
| Power | not above 129.9 mW; release 2.0's goal: not above 129.78 mW, spares included | 129.78 mW | 129.50 mW on trial o; trials t and u not yet measured | sign-off, power alone (run 21) |
| Hold-repair cells | at most 1,000 ending at scan inputs and 2,600 in all, spares never counted | 950 and 3,567 | 93 and 1,684 (SI 93, D 1,069, SRAM 261, other logic 261), trial u | `scripts/hold_cells.py` (run 21) |
| Cell area | at most 12,700 um2; release 2.0's target: without spares not above 12,306 um2 | 12,306 um2 | 12,196.7 um2 without spares, 12,288.2 um2 with the 91.5 um2 of spares, trial u | `scripts/hold_cells.py` (run 21) |
| Spare cells | about 1% of the instances; every point of the standard-cell area within 15 um of a cluster | none | 1,001 cells (1.4%) in 91 clusters, 91.5 um2; worst distance 14.65 um on trial u | `scripts/check_spares.py` (run 21) |
| Extraction | the flow's within 3% of the sign-off's in total, 5% on the median net, 3 ps in setup and hold | 211.96 against 190.76 pF | 190.76 against 190.76 pF, median ratio 1.000; setup +20.5 against +20.9 ps, hold +10.5 against +10.6 ps (release 1.1's layout) | run 17 |
| Function against release 1.2 | equivalent to release 1.2's ECO netlist, scan held off, spares left out | | equivalent | `make equiv-release` (run 22's netlist, run 23's golden) |
| CI time | under 30 minutes | 1,157 s | `make ci` fails at the abstract check after 1,213 s; the function part passes | `.ci/run` on a clean clone of 49a5c58 with an empty HOME |

## Releases

Each release is named by its commit. A release is rebuilt on a clean
checkout of its commit, with `build/` empty or a link to an empty folder.
The machine of every run here has 15 cores and 47 GB of memory.

| Release | Commit | Rebuild and sign-off | Note |
|---|---|---|---|
| 2.0 | not released | The head of main builds the release candidate with `make signoff THREADS=8 SIGNOFF_FLAGS=--record` (the checkout carries release 1.1's figure record); it stops at the abstract check at the fast corner (run 22). Once signed off: `signoff run signoff/macro_op_cache.toml --release` on the same build | this README, runs 18 to 22 |
| 1.2 | b620a24 | `make eco-signoff THREADS=8 SIGNOFF_FLAGS=--record`, which builds release 1.1's database, the ECO on it and the ECO's views and checks, and signs off the ECO alone (from f849bce on, which adds the ECO's record, without `SIGNOFF_FLAGS`); then `signoff run signoff/macro_op_cache_eco.toml --release`. That commit's `make signoff` runs the block's and the ECO's sign-off side by side, which peaked at 44 GB in run 15 and was once ended for want of memory on a machine of this kind; its block half is release 1.1 and is signed off from release 1.1's commit. Its ECO's finish stage, rebuilt with `make eco-finish THREADS=8`, gives run 14's database byte for byte (run 23) | "Macro-op cache: release 1.2" |
| 1.1 | 598dcc8 | `make signoff THREADS=8 SIGNOFF_FLAGS=--record`, since its checkout carries release 1.0's figure record; from commit 9453afc on, which adds release 1.1's record, `make signoff THREADS=8` (run 13, on a clean checkout of 172639b: `SIGNOFF PASS macro_op_cache: 29 passed`) | "Macro-op cache: release 1.1" |
| 1.0 | 2fb55d3 | `make signoff THREADS=8` | "Macro-op cache: release 1.0" |

Releases 1.0 and 1.1 run a single sign-off configuration and fit the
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
| `make ci` | The test command (`.ci/run`): the bench, mutants and coverage through the sign-off command, beside the flow through finish at 8 threads; then the hand-off views, the layer, supply-pin, floorplan, timing-abstract, view-SDC, hold-cell, spare-coverage and SLVT checks with their failing cases, the routed-database gate, the early sign-off on the placed DEF, and equivalence of the final netlist with the RTL |
| `make test` | The bench through the sign-off command (about 2 minutes) |
| `make synth`, `make layout` | Synthesis, and floorplan to finish (`THREADS`, 8 for every figure here; the layout repeats exactly at a fixed thread count) |
| `make views` | Every hand-off view in `build/views` (merged GDS, abstract LEF, Liberty and SPEF per corner, routed netlist, SDC per mode) with `manifest.txt` giving each file's size, SHA-256 and the commit that built it |
| `make check-abstract` | The Liberty views against the flat block, port group by port group, at each corner |
| `make check-view-sdc` | The views' SDCs read in an OpenSTA session that refuses every `source`, with every port's delays checked against the named reference register |
| `make check-hold-cells` | Hold-repair cells by first sink (scan input, data input, SRAM pin, other logic), spares apart, their area and, with `HOLD_POWER` naming a sign-off power table of the same layout, their power; fails over 1,000 at scan inputs, 2,600 in all, or 12,306 um2 of cell area without spares |
| `make check-spares`, `make spares-picture` | Spare clusters of the routed DEF by kind, their area, and the distance from every point of the standard-cell area to the nearest cluster (at most 15 um); the picture `runs/spares.png` |
| `make check-vt` | SLVT share of the placed cells without spares, fill and taps (at most 35%), with the share with spares beside it |
| `make hold-paths`, `make sram-margins` | Reports: the worst hold path, the mode that needs it and its cause behind every hold string; setup and hold at every SRAM input and what a later SRAM clock would trade |
| `make clock-slew` | The slowest clock inputs of the finished layout at the typical corner, by kind (clock gates, registers, spare flops, SRAMs, the tree's buffers): a report for the clock-pin slew that the sign-off judges there |
| `make slack-stages` | Worst setup and hold of each stage (placement, tree, global route, finish), mode and corner, one corner a session |
| `make compare-spef COMPARE_SPEF=...` | The flow's slow-corner parasitics against another extraction of the same layout, by default the sign-off's (total, median per-net ratio, spread, long nets, nets on one side only) |
| `make xcheck`, `make xcheck-fail` | Four-state runs of the bench around each reset, and the same runs on a copy of the RTL that lost one reset, which must fail |
| `make equiv-release EQUIV_GOLDEN=...` | The final netlist against an earlier release's netlist, in functional mode with `scan_en` held at 0, scan outputs removed and the spare cells deleted from the copy; anything but a proof fails |
| `make signoff` | Everything from a clean checkout to GDS, the project's own checks with their failing cases, then the whole sign-off command (`SIGNOFF_JOBS` cores, 8 by default; `SIGNOFF_FLAGS=--record` rewrites `runs/signoff.csv`). Configurations run one after the other, the block first and a functional ECO's second if `ECO_PATCHES` is given, and the peak of the machine's memory in use is printed at the end |
| `signoff run signoff/macro_op_cache.toml --release` | The release bars, on the build that `make signoff` left |

A whole `make signoff` took 113 minutes on this machine's 15 cores in run
15 (release 1.2, both configurations side by side), and the two sign-off
runs together peaked at 44 GB of the 47 GB; one repeat was ended by the
kernel for want of memory. The Makefile therefore never runs them side by
side, and `make signoff` prints its peak at the end. On release 2.0's
layout no `make signoff` has yet reached the sign-off command, so that
peak is not yet measured; the sign-off's slack check alone took 17 minutes
at 6 jobs and its power check 22 minutes (run 21). `build/` may be a link to a folder elsewhere;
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
| `scripts/`, `tests/` | Own checks (SLVT share, utilization, scan shift simulation, four-state reset runs, hold-cell count, spare coverage, views manifest), reports (SRAM margins, parasitics and endpoint comparisons), and the checks' failing inputs |
| `signoff/` | Sign-off configuration with release 2.0's goals, the block's shared part, locked limits and the list of open items |
| `doc/` | Design specification, interface specification, design review, integration notes, plans and release notes |
| `runs/` | Run table, run records, sign-off figures, the layout picture and the spare cells' picture |

## Open items

Release 2.0's open items and known weaknesses; the one row that the
project keeps open is in [signoff/pending](signoff/pending).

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
  `dispatch_control.sv` line 182): it changes only `rename_uop` in slots
  presented with `rename_valid` low, which the interface specification
  leaves unspecified, so no test can see it.
- The SRAM views are typical-only fakeram models, and the kit has no GDS
  for them, so the 24 macros are empty cells in the GDS and every path,
  power and IR figure through them is an estimate, as the sign-off command
  notes.
- The static drop of 1.63% (release 1.2; not yet measured on release
  2.0's layout) assumes each M7 strap held at the supply along
  its length. The stack has no layer above M7, so the core must feed the
  straps from its bumps or along its own M7 grid; fed from their ends only,
  a hand estimate gives about 240 mV ("Macro-op cache: integration notes",
  section 6.1).
- DRC ran on 95 of the die's 475 windows in release 1.2, and 68,395
  markers in 12 rules that stock blocks also break were not judged (run
  15); DRC and LVS have not yet run on release 2.0's layout.
- The hand-off Liberty views are written for the slow and fast corners
  only.
- Setup against the +15 ps goal: the sign-off read +10.9 ps on trial o and
  +11.4 ps on trial t of run 21, and +16.9 ps on trial u, whose ECO stage aims at +20 ps in the flow, since the sign-off counted the port budgets from a reference register 8 ps later than the flow's. The worst setup paths are port
  paths into registers behind clock gates whose branches the tree builder
  made shallower than the rest, so that they are clocked up to about 60
  ps before the registers' mean, against which the port budgets count. The
  tree stage buffers such a gate's clock only where the placement estimate
  shows it early, and the routed arrivals of these small branches come
  earlier than the estimate. The sign-off has not yet judged the port
  registers' skew (its bar is 45 ps) on release 2.0's layout.
- The abstract check fails at the fast corner on release 2.0's layout
  (4.9 ps unexplained on the fill bus's inputs in hold, run 22; with the
  port nets kept as placed, 6.7 ps in setup at a clock gate's enable
  instead), so the
  Liberty views of release 2.0 are not yet fit to hand off. The cause is
  the fill bus inputs' first cells standing away from their pins, which
  the view's lumped pin capacitance does not model; the fix is either to
  keep the input ports' first cells at their pins or to count the data
  ports' own drivers in the check, and neither is made yet.
- On trial o of run 21, OpenSTA run by hand on the flow's netlist and
  parasitics read the worst setup endpoint at +15.2 ps, the flow's own
  timer at +11.8 ps and the sign-off at +10.9 ps. The sign-off counted the
  port's budget from a reference register arriving 449.5 ps after the
  clock edge, the hand-run session from one at 445.2 ps, and the flow's
  timer took a different worst path to the same endpoint. Only the
  sign-off's figure counts; the flow's timer stays within about 1 ps of
  it here, and the rest was not traced further.
- No metal-only ECO has been made on the spares yet. The ECO stages of
  `flow/eco` import new cells, so a metal-only fix needs stages of its own;
  the way to connect a spare, and what such a fix must keep, is in
  "Macro-op cache: integration notes", section 12. A spare flop that a fix
  uses joins no scan chain until the fix stitches it in.
- The ECO stages of `flow/eco` extract in OpenRCX since release 2.0, but no
  functional ECO was built after that change.
- The tree's own buffers behind clock gates read up to 85 ps of slew at
  their inputs at the typical corner (`make clock-slew`, run 21), each
  driven by a gate's `ICGx1`; the registers behind them read 32 ps at most.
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
design review table. The one change since is release 1.2's crack mask read
of array 3, first made as a functional ECO on release 1.1's routed database
and merged into `rtl/` for release 2.0 (commit 8fc74bd; findings E1 to E8
of the design review). At the freeze:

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
extraction (release 2.0's layout at the head of main), hold repair adds
1,684 cells, and the block has about 71,500 cells without spares,
fill and taps, under the estimate. The design is neither
padded nor cut to meet it.
