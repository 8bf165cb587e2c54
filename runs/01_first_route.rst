.. ===========================================================================
.. 01_first_route.rst    First route of the full netlist
.. ===========================================================================

========================================
Run 1: first route of the full netlist
========================================

The first synthesized netlist (55,450 cells, 16,332 flops, 668 clock gates)
went from floorplan to GDS in about ten minutes at 8 threads. The core came
out at 183.2 x 238.1 um for 56.0% starting utilization, smaller than the
plan's estimate because the cells took 10,784 um2 with scan instead of
14,000. Detailed routing finished with no violation, and the ECO stage took
setup from -73 to -17 ps.

All seven remaining setup misses started at ``flush_valid``, which arrives
500 ps into the cycle, and ended at the enables of the fill packer's clock
gates. Those gates drive up to 575 flops, so the tree builder puts them high
in the tree and their clock pins see the edge 160 to 200 ps before the
registers. Gate cloning in the tree builder did not change that.

::

    Startpoint: flush_valid (input port clocked by core_clk)
    Endpoint: u_window_lookup/packer/beat_gate (rising clock gating-check end-point clocked by core_clk)
    slack (VIOLATED)   -16.9

The fix went into the RTL: the fill packer's beat, header and position gates
no longer see ``flush_invalidate``. A beat or window cut by the invalidate
may still be loaded, and the cleared valid and assembly state make that
load harmless; the smoke test of the lookup side passed unchanged.

=========  ========  =========
Figure     Run 1     Run 2
=========  ========  =========
WNS (ps)   -16.9     +5.3
TNS (ps)   -58.8     0
Hold (ps)  +12.3     +12.3
=========  ========  =========

Not checked in this run: the sign-off command, and the bench on any
netlist.
