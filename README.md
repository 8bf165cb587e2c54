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

![Routed layout, run 7](runs/layout_routed.png)

## Status

**Signed off.** `make signoff` on a clean checkout of commit 40d3e87, from
an empty build folder (run 7), built the layout, passed the project's own
checks and ended with

    SIGNOFF PASS macro_op_cache: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

Release 1.0 is commit 2fb55d3 (tag `v1.0`): on a clean checkout of it,
`make signoff` and then `signoff run signoff/macro_op_cache.toml --release`
both ended with `SIGNOFF PASS macro_op_cache: 29 passed`, their record
check matching run 7's figures ("Macro-op cache: release 1.0", with the
views' manifest).

Run 7 wrote the sign-off figures to [runs/signoff.csv](runs/signoff.csv)
(`--record`), against which later runs are compared. Every figure below
comes from run 7 unless the row says otherwise; the records of runs 6 and 7
in [runs/](runs/runs.rst) hold excerpts of the sign-off reports and the
worst paths. What stays open is listed under "Open items".

## Targets and results

The targets are those of the specification and its locked limits
(signoff/macro_op_cache.limits.toml).

| Target | Specification | Measured (run 7) | Source |
|---|---|---|---|
| Core clock | 1.10 GHz (909 ps), setup and hold met at SS and FF with 5% OCV, 30/8 ps uncertainty | setup +13.7 ps (func, SS), hold +11.1 ps (FF) | sign-off, slack |
| Fabric clock | 400 MHz (2.5 ns), 75/8 ps uncertainty | met in both modes | sign-off, slack |
| Scan shift | 100 MHz on both clocks | met, worst +476 ps (a bounded crossing) | sign-off, slack (mode shift) |
| Port budgets | fetch in 410 / out 455 ps, fill in 365, flush 500, rename out 455, pass-through 365, AHB 1.0 ns | met; port registers within 24.5 ps of the mean arrival (bar 45 ps) | sign-off, sdc, clocks and slack |
| Clock tree | clock-pin slew at most 60 ps | 31.0 ps; skew 43.5 ps | sign-off, clocks |
| SLVT share | at most 35% of instances | 1.5% (1,323 of 86,036 instances) | `scripts/check_vt_share.py` |
| Outline | die at most 45,800 um2, core 1.29 to 1.31 north-south over east-west, 56% starting utilization | die 187.272 x 242.190 um (45,355 um2), core aspect 1.3002, 56.0% at the floorplan, 62.0% routed | sign-off, goals; `scripts/check_utilization.py` |
| Layers | M1 to M7 only; no shape on M8, M9, V7, V8 in GDS and LEF | none in the DEF, GDS and LEF | `flow/check_layers.py` |
| Strap share | M7 at most 25%, M6 at most 15% of tracks | M7 11.7%, M6 14.0% | floorplan stage |
| Static IR drop | 3% per rail | 1.63% (11.4 mV) on VDD | sign-off, ir |
| Instances | about 85,000 (estimate) | 86,012 placed cells and 24 macros (55,638 synthesized) | sign-off, size and placement |
| Hit windows per cycle | 1.0 | 1.0 | bench workload, FIGURE hit_window_rate |
| Micro-ops per lane per cycle | 1.0 | 1.0 | bench workload, FIGURE uop_rate_per_lane |
| Hit latency | at most 8 cycles | largest 6 in the workload | bench workload |
| Verification | coverage 90%, mutants 26/30 and 14/20 | lines 99.8%, branches 99.6%, mutants 29/30 and 20/20 | sign-off, coverage and mutants |
| Router violations, LVS, DRC | none | none; DRC on 95 of 475 windows | sign-off, routing, lvs, drc |
| Power | (no target) | 129.9 mW at the typical corner with the workload's activity | sign-off, power |
| CI time | under 30 minutes | 927 s from a clean clone of 40d3e87 | `.ci/run` |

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
| `make ci` | The test command (`.ci/run`): the bench, mutants and coverage through the sign-off command, beside the flow through finish at 8 threads; then the hand-off views, the layer, supply-pin, floorplan and timing-abstract checks with their failing cases, the routed-database gate, the early sign-off on the placed DEF, and equivalence of the final netlist with the RTL |
| `make test` | The bench through the sign-off command (about 2 minutes) |
| `make synth`, `make layout` | Synthesis, and floorplan to finish |
| `make views` | Every hand-off view in `build/views` (merged GDS, abstract LEF, Liberty and SPEF per corner, routed netlist, SDC per mode) with `manifest.txt` giving each file's size, SHA-256 and the commit that built it |
| `make check-abstract` | The Liberty views against the flat block, port group by port group, at each corner |
| `make xcheck`, `make xcheck-fail` | Four-state runs of the bench around each reset, and the same runs on a copy of the RTL that lost one reset, which must fail |
| `make signoff` | Everything from a clean checkout to GDS, the project's own checks with their failing cases, then the whole sign-off command (`SIGNOFF_JOBS` cores, 8 by default; `SIGNOFF_FLAGS=--record` rewrites `runs/signoff.csv`) |
| `signoff run signoff/macro_op_cache.toml --release` | The release bars, on the build that `make signoff` left |

A whole `make signoff` takes about 100 minutes on this machine's 15 cores,
of which the sign-off command's port-by-port timing audit takes about 70
on one core per mode. `build/` may be a link to a folder elsewhere; a clean
checkout builds into a new folder. A stage is redone when the content of
its inputs changes.

## Layout of the repository

| Folder | Contents |
|---|---|
| `rtl/` | The RTL, one module per file; SRAMs, clock gates and synchronizers behind wrappers |
| `sim/models/` | Behavioural models of the three SRAM sizes and of the clock-gate cell |
| `tb/` | Self-checking testbench and SystemVerilog reference model |
| `constraints/` | SDC of the functional and scan-shift modes |
| `flow/` | Technology build, floorplan, grid, scan, placement, clock tree, routing, ECO and finishing stages, and their checks |
| `tools/` | Everything that names a tool: commands, synthesis script, equivalence job, log excerpts |
| `scripts/`, `tests/` | Own checks (SLVT share, utilization, scan shift simulation, four-state reset runs, views manifest) and their failing inputs |
| `signoff/` | Sign-off configuration, locked limits and the list of open items |
| `doc/` | Design specification, interface specification, design review, integration notes, release note |
| `runs/` | Run table, run records, sign-off figures and the layout picture |

## Open items

The block is signed off; what stays open or unchecked is listed here, and
the one row that the project keeps open is in
[signoff/pending](signoff/pending).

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
- DRC ran on 95 of the die's 475 windows, and 67,344 markers in 12 rules
  that stock blocks also break were not judged.
- The hand-off Liberty views are written for the slow and fast corners
  only, and the hand-off SDCs read the sign-off command's helper for the
  mean clock arrival.
- The timing margin is thin: +13.7 ps setup on the fetch address into the
  tag macros, +11.1 ps hold ("Run 6: first whole sign-off run and the
  worst paths", section 3).

Weaknesses found while verifying and not yet removed: one mutant (extra
queue-bank writes past the write pointer) changes only `rename_uop` in
slots presented with `rename_valid` low, which the interface specification
leaves unspecified, so no test can see it. The runs `+test=random` are
dominated by cancelled windows (71% and 63% of lookups), since their
stimulus keeps fetching a thread with an outstanding miss. The runs
`+test=random_frontend` stop a thread at its miss, as a front end does,
and give 65% hits, 18% misses and 17% cancelled windows; the cancelled
ones are windows taken in the two cycles between a miss and its response.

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
