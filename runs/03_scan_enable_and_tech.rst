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

The full sign-off run on this layout is recorded in the README and in
runs/signoff.csv.
