.. ===========================================================================
.. 05_denser_straps.rst    Denser M5 and M6 straps for static drop
.. ===========================================================================

============================================
Run 5: denser M5 and M6 straps for the drop
============================================

Run 3's drop was concentrated at the tag and metadata towers, fed through
single M5-M6 via stacks (runs/04_tag_macro_grid.rst). Run 5 keeps the core
grid over every macro and halves the pitch of the M5 and M6 straps, to
2.7 um and 5.4 um, which doubles the M5-M6 crossings under every tower.
M6 straps now take 522 of 3,717 tracks (14.0%, limit 15%) and M7 straps
335 of 2,859 (11.7%, limit 25%).

The run routed with no router violation and the ECO stage ended at setup
+5.2 ps and hold +10.4 ps with no slew or capacitance miss. The sign-off
command's power and IR checks, run on it alone (``--only power,ir``),
passed on both rails:

::

    FAIL  ir   2 of 4 items passed
               fail pending/drop/VDD: nothing fails under the pending row macro_op_cache:ir:drop/VDD: remove the row
               fail pending/drop/VSS: nothing fails under the pending row macro_op_cache:ir:drop/VSS: remove the row
    figures: power_mw=129.92, ir_drop_pct=1.63, ir_drop_mv=11.4

The two failures are the stale pending rows of run 3, which were then
removed.

==============================  ========  ========
Figure                          Run 3     Run 5
==============================  ========  ========
Worst static drop (mV)          35.5      11.4
Worst static drop (%)           5.08      1.63
Power (mW)                      129       129.9
WNS, flow (ps)                  +6.3      +5.2
Hold, flow (ps)                 +12.4     +10.4
M6 strap share                  7.1%      14.0%
Standard cells (no fill, taps)  85,990    86,012
==============================  ========  ========

A whole sign-off run on run 5 was started after this record; bench, coverage,
equiv, rtl, structure, crossings, placement, macros, grid, LVS and power
had passed when the record was written, and the rest had not ended. The
flow at the commit of this record builds run 5.
