.. ===========================================================================
.. 02_first_signoff.rst    First sign-off of the routed block
.. ===========================================================================

=========================================
Run 2: first sign-off of the routed block
=========================================

Run 2 is ``make views`` at commit 894f7ad. The flow ended with setup
+5.3 ps, hold +12.3 ps and no router violation. The sign-off command ran
on it with ``--only logic,timing,layout,decks,project``, since the bench
was not ready. Slack passed in both modes at every corner, and so did DRC,
LVS, equivalence with the synthesized netlist and with the RTL, crossings,
placement, the grid and the macros. These lines of the report failed:

::

    FAIL  structure    fail unread_input: 24 unread inputs not listed under [[allow]]
    ERROR routing      error rules: openroad exited with 1: [ERROR DRT-0233] V9 does not have any vias.
    ERROR power        the workload test=workload fails on the final netlist:
                       ERROR 4.636 ns: scan_out is 1ffffbff in functional mode
    FAIL  electrical   fail slew/func/SS: 67 pins over; worst ...g_entry[0].u_entry.uop[63]$_DFF_P_/SE
                       0.4173 ns (at most 0.32)
    PASS  slack        36 of 36 items passed
    PASS  drc          3 of 3 items passed

The causes and fixes were:

* The unread inputs are the AHB size, the two low address bits, bit 0 of
  ``htrans`` and the write-data bits above 13, which no register holds.
  They are listed under ``[[allow]]`` with that reason.
* The seven-layer technology kept V9 and Pad, whose only vias start on M9.
  The router's checker stops on a cut layer without vias, so the
  technology script now leaves both out of the technology LEF. No GDS layer
  or deck changes.
* The bench checked ``scan_out`` = 0, which holds for the RTL only. The check
  was removed; the chains are tested by the scan shift simulation.
* Both modes hold ``scan_en`` constant, so the flow's timer passed over the
  scan-enable tree, whose leaf nets were left at 417 ps of slew. Placement
  and the ECO stage now lift the case analysis around ``repair_design``.

The run took 70 minutes, 35 of them in the DRC deck on 95 of the die's 475
windows. Not run: bench, gate-level simulation, coverage, mutants, power and
IR drop.
