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

![Routed layout, run 3](runs/layout_routed.png)

## Status

**Not signed off.** The last whole sign-off run
(`signoff run signoff/macro_op_cache.toml`, on run 3 at commit a4b2276,
with the bench of commit e8451d3) passed every check that had ended when
this README was written but static IR drop, 5.0% on VDD and 5.1% on VSS
against 3%, at the tag and metadata towers. Its clocks, sdc, constrained,
exceptions, goals and record checks were still running; the early run
(`make early`) passes sdc, constrained and exceptions on the synthesized
netlist in both modes. The flow now builds run 5 (commit f00c150), whose denser
M5 and M6 straps bring the drop to 1.63%. Its own sign-off run was under
way at this writing: IR (on its own) and bench, coverage, equiv, rtl,
structure, crossings, placement, macros, grid, LVS and power had passed;
slack, electrical, routing, DRC, gatesim, mutants and the timing audits
had not ended. The remaining open items are in
[signoff/pending](signoff/pending). The RTL is frozen at commit 940fa80
(section "RTL freeze" below).

Figures below come from run 3 (`make views` at commit a4b2276; its RTL
differs from the frozen RTL in comments only) and its sign-off run, unless
the row names run 5. The run records are in [runs/](runs/runs.rst), with excerpts of the sign-off
reports.

## Targets and results

The targets are those of the specification and its locked limits
(signoff/macro_op_cache.limits.toml).

| Target | Specification | Measured | Source |
|---|---|---|---|
| Core clock | 1.10 GHz (909 ps), setup and hold met at SS and FF with 5% OCV, 30/8 ps uncertainty | setup +11.7 ps (SS), hold +11.4 ps (FF), every mode and corner | sign-off, slack |
| Fabric clock | 400 MHz (2.5 ns), 75/8 ps uncertainty | met in both modes | sign-off, slack |
| Scan shift | 100 MHz on both clocks | met | sign-off, slack (mode shift) |
| Port budgets | fetch in 410 / out 455 ps, fill in 365, flush 500, rename out 455, pass-through 365, AHB 1.0 ns | met, constraints as specified | sign-off, sdc and slack |
| SLVT share | at most 35% of instances | 1.9% | `scripts/check_vt_share.py` on run 3 |
| Outline | rectangle 1.3:1, taller north-south, 56% starting utilization | core 182.95 x 237.87 um (1.30:1), 56.0% at the floorplan, 61.5% routed | `scripts/check_utilization.py`, run 3 |
| Layers | M1 to M7 only; no shape on M8, M9, V7, V8 in GDS and LEF | none found in DEF, GDS and LEF | `flow/check_layers.py` on run 3 |
| Strap share | M7 at most 25%, M6 at most 15% of tracks | run 3: M7 11.7%, M6 7.1%; run 5: M7 11.7%, M6 14.0% | floorplan stage |
| Static IR drop | 3% per rail | run 3: **VDD 5.0%, VSS 5.1% (fails)**; run 5: 1.63% (11.4 mV) | sign-off, ir |
| Instances | about 85,000 (estimate) | 85,990 placed cells and 24 macros (55,343 synthesized) | run 3 |
| Hit windows per cycle | 1.0 | 1.0 | bench workload, FIGURE hit_window_rate |
| Micro-ops per lane per cycle | 1.0 | 1.0 | bench workload, FIGURE uop_rate_per_lane |
| Hit latency | at most 8 cycles | largest 6 in the workload | bench workload |
| Router violations, LVS, DRC | none | none; DRC on 95 of 475 windows | sign-off, routing, lvs, drc |
| Power | (no target) | 129 mW at the typical corner with the workload's activity | sign-off, power |

## Tools

The project needs the `signoff` command (the sign-off command; only its
verdict SIGNOFF PASS signs the block off), the synthesis, place-and-route,
simulation and equivalence tools listed with their versions in
[tools/README.rst](tools/README.rst), and OpenROAD (pictures), KLayout (GDS
merge), Verilator and Python 3 with the klayout module (`$PYTHON_EXE`). The
ASAP7 platform is read from `$FLOW_HOME/platforms/asap7`; the seven-layer
technology is built from it into `build/tech` by `flow/make_tech.py`. Besides
M8, M9, V7 and V8, that script also leaves V9 and Pad out of the technology
LEF, since their only vias start on M9 and the router's checker stops on a
cut layer without vias; no GDS layer or deck changes.

## Use

| Command | What it does |
|---|---|
| `make ci` | The test command: bench and mutants through the sign-off command, the flow through finish, the routed-database gate, the early sign-off on the placed DEF, the hand-off views, layer, supply-pin, floorplan and timing-abstract checks with their failing cases, equivalence of the final netlist with the RTL |
| `make test` | The bench through the sign-off command (about 2 minutes) |
| `make synth`, `make layout`, `make views` | Synthesis, floorplan to finish, hand-off views in `build/views` (GDS, LEF, Liberty and SPEF per corner, netlist, SDC per mode) with their manifest |
| `make check-abstract` | The Liberty views against the flat block, port group by port group, at each corner (about 15 seconds after the views) |
| `make signoff` | Everything from a clean checkout to GDS, the project's own checks, then the sign-off command |

`build/` may be a link to a folder elsewhere; a clean checkout builds into a
new folder. A stage is redone when the content of its inputs changes.

## Layout of the repository

| Folder | Contents |
|---|---|
| `rtl/` | The RTL, one module per file; SRAMs, clock gates and synchronizers behind wrappers |
| `sim/models/` | Behavioural models of the three SRAM sizes and of the clock-gate cell |
| `tb/` | Self-checking testbench and SystemVerilog reference model |
| `constraints/` | SDC of the functional and scan-shift modes |
| `flow/` | Technology build, floorplan, grid, scan, placement, clock tree, routing, ECO and finishing stages, and their checks |
| `tools/` | Everything that names a tool: commands, synthesis script, equivalence job, log excerpts |
| `scripts/`, `tests/` | Own checks (SLVT share, utilization, scan shift simulation, four-state reset runs) and their failing inputs |
| `signoff/` | Sign-off configuration, locked limits and the list of open items |
| `doc/` | Design specification, interface specification, design review, integration notes |
| `runs/` | Run table, run records, sign-off figures and the layout picture |

## Open items

Open items are listed in [signoff/pending](signoff/pending), each with its
figure and cause:

- The sign-off of run 5 (the flow's present grid) had not ended at this
  writing (see Status); run 3, with the last whole sign-off run, fails
  static IR drop (5.0% and 5.1%).
- `make ci` takes about 100 minutes, against the 30-minute aim: the
  mutants alone take about an hour.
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
- The SRAM views are typical-only fakeram models, so every path and power
  figure through the 24 macros is an estimate, as the sign-off command
  notes.
- The hand-off Liberty views are written for the slow and fast corners
  only.

Weaknesses found while verifying and not yet removed: one mutant (extra
queue-bank writes past the write pointer) changes only `rename_uop` in
slots presented with `rename_valid` low, which the interface specification
leaves unspecified, so no test can see it. The runs `+test=random` are
dominated by cancelled windows (about 65% of lookups), since their
stimulus keeps fetching a thread with an outstanding miss. The runs
`+test=random_frontend` stop a thread at its miss, as a front end does,
and give about 65% hits and 17% cancelled windows.

## RTL freeze

The RTL is frozen at commit 940fa80. Later RTL changes need a reason from
a report, a review or a failing test. At the freeze:

| Figure | Value | Source |
|---|---|---|
| Die | 187.272 x 242.190 um, 45,355 um2 | run 3 |
| Core | 182.952 x 237.870 um, 43,519 um2 | run 3 |
| Synthesized cells | 55,343 (16,332 flops, 668 clock gates, 24 macros) | synthesis, sign-off size check |
| Placed cells | 85,990, with 5,630 taps and 24 macros | run 3 |
| `LANES` | 8, the largest accepted value and the nearest to the estimate | synthesis |

`LANES` = 8 gives 55,343 synthesized cells, which placement, the clock
tree, hold repair (about 18,000 buffers, mostly at the SRAM inputs) and
scan take to about 86,000 placed cells; fewer lanes would move further
from the estimate of about 85,000 instances.
