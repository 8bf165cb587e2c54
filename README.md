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

**Signed off, release 1.2: the crack mask read, made as a functional ECO
on release 1.1's routed database.** A debug read of array 3 now returns the
slot-count predictor's crack mask of a set and way ("Macro-op cache:
interface specification", sections 8.2 and 8.6). The change is a set of
patches in `eco/` that make applies to a copy of the sources; the frozen
design's RTL, testbench and scripts are release 1.1's, and `make` still
builds release 1.1's database from them. The ECO imports the changed
registers' fan-in cones into a copy of that database, adds 339 cells,
removes 145 dead ones and moves no start cell ("Macro-op cache: functional
ECO for the crack mask debug read", "Run 14: functional ECO of the crack
mask read"). It has its own sign-off configuration,
[signoff/macro_op_cache_eco.toml](signoff/macro_op_cache_eco.toml), with a
`[frozen]` table against release 1.1's routed database and the ECO's
goals.

Release 1.2 is commit b620a24. On a clean checkout of it, from an empty
build folder, `make signoff ECO_SIGNOFF_FLAGS=--record` (run 15) rebuilt
release 1.1's database byte for byte, built the ECO on it, passed the
project's own checks and signed off both configurations:

    SIGNOFF PASS macro_op_cache: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS macro_op_cache-eco: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

The ECO's figure record was committed in f849bce. On the build that run
15 left, `signoff run signoff/macro_op_cache_eco.toml --release` (run 16)
ended with

    SIGNOFF PASS macro_op_cache-eco: 30 passed; not applicable: antenna, rebuilt, levels, faults

The release note ("Macro-op cache: release 1.2") gives the runs, the
views' manifest and the figures against release 1.1.

**Release 1.1** (commit 598dcc8) is signed off: `make signoff` on a clean
checkout (run 13) ended with `SIGNOFF PASS macro_op_cache: 29 passed`. It
reorders the scan chains along the clock tree after clock tree synthesis,
which cut the hold-repair cells from 17,453 to 3,566 ("Run 10: scan chains
by clock tree and the hold-repair cells").

Every figure below comes from release 1.2's ECO database (run 14) where
the ECO changed it, and from run 11 on release 1.1 otherwise. What stays
open is listed under "Open items".

## Targets and results

The targets are those of the specification and its locked limits
(signoff/macro_op_cache.limits.toml).

| Target | Specification | Measured | Source |
|---|---|---|---|
| Core clock | 1.10 GHz (909 ps), setup and hold met at SS and FF with 5% OCV, 30/8 ps uncertainty | setup +19.0 ps (func, SS), hold +9.9 ps (FF, both modes); release 1.1 +20.9 / +10.6 ps | sign-off, slack (run 15) |
| Fabric clock | 400 MHz (2.5 ns), 75/8 ps uncertainty | met in both modes | sign-off, slack (run 15) |
| Scan shift | 100 MHz on both clocks | met, worst +494 ps (a bounded crossing) | sign-off, slack (run 15, mode shift) |
| Port budgets | fetch in 410 / out 455 ps, fill in 365, flush 500, rename out 455, pass-through 365, AHB 1.0 ns | met; port registers within 29.3 ps of the mean arrival (bar 45 ps) | sign-off, sdc, clocks and slack (run 15) |
| Clock tree | clock-pin slew at most 60 ps | 30.7 ps; skew 41.0 ps | sign-off, clocks (run 15) |
| SLVT share | at most 35% of instances | 2.1% (1,493 of 71,989 instances) | `scripts/check_vt_share.py` (run 15) |
| Outline | die at most 45,800 um2, core 1.29 to 1.31 north-south over east-west, 56% starting utilization | die 187.272 x 242.190 um (45,355 um2), core aspect 1.3002, 56.0% at the floorplan, 60.0% routed | sign-off, goals; `scripts/check_utilization.py` |
| Layers | M1 to M7 only; no shape on M8, M9, V7, V8 in GDS and LEF | none in the ECO database's DEF, GDS and LEF | `flow/check_layers.py` (run 15) |
| Strap share | M7 at most 25%, M6 at most 15% of tracks | M7 11.7%, M6 14.0% | floorplan stage |
| Static IR drop | 3% per rail | 1.63% (11.4 mV) on VDD, as in 1.0 and 1.1 | sign-off, ir (run 15) |
| Instances | about 85,000 planned, corrected to about 72,000 | 71,989 placed cells and 24 macros (57,667 synthesized from the patched copy) | sign-off, size and placement (run 15) |
| Hit windows per cycle | 1.0 | 1.0 | bench workload, FIGURE hit_window_rate |
| Micro-ops per lane per cycle | 1.0 | 1.0 | bench workload, FIGURE uop_rate_per_lane |
| Hit latency | at most 8 cycles | largest 6 in the workload | bench workload |
| Verification | coverage 90%, mutants 26/30 and 14/20 | patched copy: lines 99.8%, branches 99.6%, mutants 29/30 and 20/20 | sign-off, coverage and mutants (run 15) |
| Router violations, LVS, DRC | none | none; DRC on 95 of 475 windows | sign-off, routing, lvs, drc (run 15) |
| Power | not above 129.9 mW | 129.78 mW at the typical corner with the workload's activity (129.68 in 1.1) | sign-off, power (run 15) |
| Hold-repair cells | at most 3,000 ending at scan inputs and 6,000 in all | 950 and 3,567 (17,453 in 1.0) | `scripts/hold_cells.py` on the ECO database |
| Cell area | at most 12,700 um2 | 12,306 um2 (12,287 in 1.1, 13,176 in 1.0) | sign-off, placement (run 15) |
| ECO: start cells moved | 0 | 0 | sign-off, frozen (run 15) |
| ECO: cells added | at most 1,000, each serving the change | 339 (277 of the 278 imported cone cells, 23 isolation buffers, 39 buffers from repair); 145 dead cells removed | sign-off, frozen; run 14 |
| ECO: setup and hold | at least +15 ps and +8 ps in both modes | +19.0 ps and +9.9 ps | sign-off, goals (run 15) |
| ECO: power | not above 129.9 mW | 129.78 mW | sign-off, goals (run 15) |
| CI time | under 30 minutes | 1,157 s from a clean clone of e7ca242 with an empty HOME, the ECO's bench, mutants and coverage included, while two sign-off runs shared the machine | `.ci/run` |

## Releases

Each release is named by its commit. A release is rebuilt on a clean
checkout of its commit, with `build/` empty or a link to an empty folder:

| Release | Commit | Rebuild and sign-off | Note |
|---|---|---|---|
| 1.2 | b620a24 | `make signoff`, which builds release 1.1's database, the ECO on it and both views, and signs off both configurations; then `signoff run signoff/macro_op_cache_eco.toml --release` | "Macro-op cache: release 1.2" |
| 1.1 | 598dcc8 | `make signoff SIGNOFF_FLAGS=--record`, since its checkout carries release 1.0's figure record; from commit 9453afc on, which adds release 1.1's record, `make signoff`, which compares against it (run 13, on a clean checkout of 172639b: `SIGNOFF PASS macro_op_cache: 29 passed`) | "Macro-op cache: release 1.1" |
| 1.0 | 2fb55d3 | `make signoff` | "Macro-op cache: release 1.0" |

A checkout of 2fb55d3 builds release 1.0 as it was signed off, with its
placement-ordered scan chains and its own record. Release 1.1's database is
what `make layout` builds at every later commit too, since its RTL and
scripts stay as they were; release 1.2 is that database with the ECO of
`make eco-layout` on it.

## Tools

The project needs the `signoff` command (the sign-off command; only its
verdict SIGNOFF PASS signs the block off), the synthesis, place-and-route,
simulation and equivalence tools listed with their versions in
[tools/README.rst](tools/README.rst), and OpenROAD (pictures), OpenSTA
(hand-off SDCs), KLayout (GDS merge), Verilator, `patch` (the ECO's
patches) and Python 3 with the klayout module (`$PYTHON_EXE`). The
ASAP7 platform is read from `$FLOW_HOME/platforms/asap7`; the seven-layer
technology is built from it into `build/tech` by `flow/make_tech.py`. Besides
M8, M9, V7 and V8, that script also leaves V9 and Pad out of the technology
LEF, since their only vias start on M9 and the router's checker stops on a
cut layer without vias; no GDS layer or deck changes.

## Use

| Command | What it does |
|---|---|
| `make ci` | The test command (`.ci/run`): the bench, mutants and coverage through the sign-off command, for the frozen design and then for the ECO's patched copy, beside the flow through finish at 8 threads; then the hand-off views, the layer, supply-pin, floorplan, timing-abstract, view-SDC and hold-cell checks with their failing cases, the routed-database gate, the early sign-off on the placed DEF, and equivalence of the final netlist with the RTL. The ECO's layout is left to `make signoff`, since it would take CI past 30 minutes |
| `make test` | The bench through the sign-off command (about 2 minutes) |
| `make synth`, `make layout` | Synthesis, and floorplan to finish |
| `make views` | Every hand-off view in `build/views` (merged GDS, abstract LEF, Liberty and SPEF per corner, routed netlist, SDC per mode) with `manifest.txt` giving each file's size, SHA-256 and the commit that built it |
| `make check-abstract` | The Liberty views against the flat block, port group by port group, at each corner |
| `make check-view-sdc` | The views' SDCs read in an OpenSTA session that refuses every `source`, with every port's delays checked against the named reference register |
| `make check-hold-cells` | Hold-repair cells by first sink (scan input, data input, SRAM pin, other logic), their area and, with `HOLD_POWER` naming a sign-off power table of the same layout, their power; fails over 3,000 at scan inputs or 6,000 in all |
| `make hold-paths`, `make sram-margins` | Reports: the worst hold path, the mode that needs it and its cause behind every hold string; setup and hold at every SRAM input and what a later SRAM clock would trade |
| `make xcheck`, `make xcheck-fail` | Four-state runs of the bench around each reset, and the same runs on a copy of the RTL that lost one reset, which must fail |
| `make signoff` | Everything from a clean checkout to GDS, the ECO included, the project's own checks with their failing cases, then the whole sign-off command on the frozen design and on the ECO side by side (`SIGNOFF_JOBS` cores each, 8 by default; `SIGNOFF_FLAGS=--record` rewrites `runs/signoff.csv`, `ECO_SIGNOFF_FLAGS` sets the ECO's flags alone) |
| `make eco-layout`, `make eco-views` | The ECO: the patches of `eco/` applied to a copy in `build/eco/src`, its synthesis, the changed registers' cones into a copy of release 1.1's routed database, placement with every start cell locked, routing of the changed nets, repair and the flow's finish; then the views of release 1.2 in `build/eco/views` |
| `make eco-bench-1.1` | The ECO bench's six new tests on release 1.1's RTL, each of which must end in BENCH FAIL |
| `make eco-signoff` | The ECO's own checks and its sign-off (`signoff/macro_op_cache_eco.toml`) alone |
| `signoff run signoff/macro_op_cache.toml --release`, `signoff run signoff/macro_op_cache_eco.toml --release` | The release bars, on the build that `make signoff` left |

A whole `make signoff` took 113 minutes on this machine's 15 cores in run
15, the ECO and both sign-off runs included, of which the sign-off
command's port-by-port timing audit takes about 70 on one core per mode and
configuration. The two sign-off runs together peaked at about 44 GB of the
48 GB. `build/` may be a link to a folder elsewhere; a clean
checkout builds into a new folder. A stage is redone when the content of
its inputs changes.

## Layout of the repository

| Folder | Contents |
|---|---|
| `rtl/` | The RTL, one module per file; SRAMs, clock gates and synchronizers behind wrappers |
| `eco/` | Release 1.2's patches of the RTL, testbench and reference model, and the list of the state elements that they change |
| `sim/models/` | Behavioural models of the three SRAM sizes and of the clock-gate cell |
| `tb/` | Self-checking testbench and SystemVerilog reference model |
| `constraints/` | SDC of the functional and scan-shift modes |
| `flow/` | Technology build, floorplan, grid, scan stitching and reordering, placement, clock tree, routing, ECO and finishing stages, the hand-off SDC writer, and their checks; `flow/eco` holds the functional ECO's stages |
| `tools/` | Everything that names a tool: commands, synthesis script, layout hooks, equivalence job, log excerpts |
| `scripts/`, `tests/` | Own checks (SLVT share, utilization, scan shift simulation, four-state reset runs, hold-cell count, views manifest), the SRAM-margin report, and the checks' failing inputs |
| `signoff/` | Sign-off configurations of the frozen design and of its ECO, the block's shared part, locked limits and the list of open items |
| `doc/` | Design specification, interface specification, design review, integration notes, release note |
| `runs/` | Run table, run records, sign-off figures and the layout picture |

## Open items

Release 1.2 is signed off; what stays open or unchecked is listed here,
and the one row that the project keeps open is in
[signoff/pending](signoff/pending). The ECO keeps release 1.1's open items,
and the base-layout improvements named in run 10 (single-fanout buffers
ahead of clock gates, matching the two extractions) change the frozen
database, so they are not part of it.

- The four-state reset runs (`make xcheck`) fail on a copy of the RTL
  without the reset of `error_second_q` (`make xcheck-fail`), but they
  still pass when any one of 34 of the 75 assignments in reset branches is
  removed. Judged from the RTL, most of these registers are reloaded from
  cleared state in the first cycles after the reset, while the walk keeps
  the ports closed, or are read only under a valid bit that the reset
  clears, but this was not proved one by one. The outstanding-miss flags
  (`outstanding_q`) are among them, and no input sequence can show their
  lost reset. A flag only turns a hit of its thread into a cancelled
  window, which behaves at the ports as a miss. After a core reset the walk
  leaves no valid line, so every lookup of a thread misses until a fill of
  that thread ends, and the last beat of that fill, or a flush of the
  thread, sets the flag to a value that does not depend on the old one.
- The SRAM views are typical-only fakeram models, and the kit has no GDS
  for them, so the 24 macros are empty cells in the GDS and every path,
  power and IR figure through them is an estimate, as the sign-off command
  notes.
- The static drop of 1.63% assumes each M7 strap held at the supply along
  its length. The stack has no layer above M7, so the core must feed the
  straps from its bumps or along its own M7 grid; fed from their ends
  only, a hand estimate gives about 240 mV ("Macro-op cache: integration
  notes", section 6.1).
- DRC ran on 95 of the die's 475 windows, and 68,395 markers in 12 rules
  that stock blocks also break were not judged (run 15, ECO database).
- The hand-off Liberty views are written for the slow and fast corners
  only. The hand-off SDCs name their reference registers and no longer
  read the sign-off command's helper.
- The hold margin is +9.9 ps at FF in both modes, at the write data of a
  data macro, against the 50 ps hold that the fakeram views ask at every
  pin; the setup margin is +19.0 ps at SS (run 15, ECO database; +10.6 and
  +20.9 ps in release 1.1).
- Of release 1.1's 3,566 hold-repair cells (3,567 with the ECO), 1,618 end at flop data inputs. 750 of
  them come from the port minimum budgets (input delay 0 at the mean
  arrival, with the packer's fill registers clocked about 30 ps later) and
  868 from skew between clock-gate branches of 10 to 30 ps at FF, mostly in
  the pass-through's second stage and the crack lanes. The tree meets its
  own skew limit; taking out the 11 single-fanout buffers before clock
  gates saved 227 cells in a trial after the release run had started, and
  is not in release 1.1 ("Run 10: scan chains by clock tree and the
  hold-repair cells", section 5).
- The ECO's setup margin, +19.0 ps, is on a release 1.1 path from
  `fetch_vaddr[7]` to a tag macro's address, whose input net also feeds the
  new logic. The import taps a port behind its buffers, and the repair
  isolates the new loads only behind drivers with less than 30 ps of
  slack ("Run 14: functional ECO of the crack mask read", section 5).
- The ECO's layout is not in CI, which would then pass 30 minutes; `make
  signoff` builds it and runs its own checks and sign-off.
- The ECO's repair stage repeats the flow's ECO procedures for timing and
  changed wires, because the frozen design's scripts stay as they are.
- The reordered scan links are twice as long as the placement-ordered ones
  (70 mm against 37 mm), which adds 0.24 mW to the registers and half
  again as many gcell edges over their adjusted capacity in global
  routing, none of them full.

Weaknesses found while verifying and not yet removed: one mutant (extra
queue-bank writes past the write pointer) changes only `rename_uop` in
slots presented with `rename_valid` low, which the interface specification
leaves unspecified, so no test can see it. The runs `+test=random` are
dominated by cancelled windows (71% and 63% of lookups), since their
stimulus keeps fetching a thread with an outstanding miss. The runs
`+test=random_frontend` stop a thread at its miss, as a front end does,
and give 65% hits, 18% misses and 17% cancelled windows; the cancelled
ones are windows taken in the two cycles between a miss and its response.
The flow's timing reads hold 1 to 5 ps better than the sign-off's, so its
routed ECO keeps 15 ps of hold in hand, and about 850 hold cells buy that
margin only. On run 11's layout the flow's extraction gives 212 pF of net
capacitance in all against the sign-off's 191 pF, and a net's capacitance
is 18% lower in the sign-off's on the median, which makes the flow's data
paths slower; matching the two extractions is the next step. The ECO's bench fixes three false
alarms of release 1.1's bench (a `PRED_RESET` merged with a clear under way
that reads 0 early, a flush right after a fill's last beat, and an AHB read
cut by a core reset); they stay in the frozen bench, which only the ECO's
patches change. A training that lands after a fill's clear of its head way,
which the interface specification allows, was not produced in sweeps from
3 cycles before to 8 after the fill's last beat, so the bench accepts it
without having seen it. The first layout with reordered
chains moved a functional inverter at four chains' ends; the sign-off's
gate-level workload run found it before any release, and the reorder now
takes each chain's end from its port ("Run 10: scan chains by clock tree
and the hold-repair cells", section 4).

## RTL freeze

The RTL is frozen at commit 940fa80. Later RTL changes need a reason from
a report, a review or a failing test. Release 1.2's change leaves the frozen
RTL as it is and is kept as the patches in `eco/`. At the freeze:

| Figure | Value | Source |
|---|---|---|
| Die | 187.272 x 242.190 um, 45,355 um2 | run 3 |
| Core | 182.952 x 237.870 um, 43,519 um2 | run 3 |
| Synthesized cells | 55,343 (16,332 flops, 668 clock gates, 24 macros) | synthesis, sign-off size check |
| Placed cells | 85,990, with 5,630 taps and 24 macros | run 3 |
| `LANES` | 8, the largest accepted value and the nearest to the estimate | synthesis |

`LANES` = 8 gives 55,343 synthesized cells, the largest accepted value and
the nearest to the estimate of about 85,000 instances. In release 1.0,
placement, the clock tree, scan and hold repair took them to 86,012 placed
cells, of which 17,453 were hold-repair cells, 14,438 of them on links
between scan flops and 366 at SRAM pins ("Run 9: hold-repair cells of
release 1.0"). With the chains reordered along the clock tree, hold repair
adds 3,566 cells (950 on scan links, 654 at SRAM pins), and the block has
71,795 placed cells ("Run 10: scan chains by clock tree and the
hold-repair cells"), well under the estimate. The design is neither padded
nor cut to meet it.
