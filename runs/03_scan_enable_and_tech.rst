.. ===========================================================================
.. 03_scan_enable_and_tech.rst    Run with the scan-enable repair
.. ===========================================================================

=================================================
Run 3: scan-enable repair and seven-layer LEF fix
=================================================

Run 3 is ``make views`` at commit a4b2276, from the same netlist as run 2,
with V9 and Pad left out of the technology LEF and the scan-enable tree
repaired with its case analysis lifted. Placement resized 43 instances for
41 slew misses on the tree. The ECO stage started from 67 slew and
capacitance misses, setup -2.0 ps and hold +2.3 ps, and ended with none,
setup +6.3 ps and hold +12.4 ps, after rerouting 5,581 nets with no router
violation.

===============================  ========  ========
Figure                           Run 2     Run 3
===============================  ========  ========
WNS (ps)                         +5.3      +6.3
Hold (ps)                        +12.3     +12.4
Slew and capacitance misses      67        0
Standard cells (no fill, taps)   86,223    85,990
SLVT share of instances          1.5%      1.8%
===============================  ========  ========

The sign-off run on this layout, with the bench of commit e8451d3, gave:

::

    PASS  bench, coverage, mutants (29 of 30 drawn, 20 of 20 control), gatesim (24 of 24)
    PASS  equiv, rtl, structure, crossings, size
    PASS  placement, macros, grid, routing, lvs, drc (95 of 475 windows)
    PASS  parasitics, electrical (13 of 13), slack (36 of 36), corners, power
    FAIL  ir   fail drop/VDD: 4.9934 % (at most 3), 35 mV at u_window_lookup.gen_way[7].meta_array.memory
               fail drop/VSS: 5.0776 % (at most 3), 35.5 mV at u_window_lookup.gen_way[0].tag_array.memory

Worst slack at sign-off: setup +11.7 ps (func, SS), hold +11.4 ps (FF);
power 129 mW. The clocks, sdc, constrained, exceptions, goals and record
checks had not ended when this record was written. The drop is taken up in
runs 4 and 5.
