.. ===========================================================================
.. 20_stopped_clean_2_0.rst    Second clean run of release 2.0, stopped
.. ===========================================================================

=========================================================================
Run 20: second clean run of release 2.0, stopped on clock-pin slew
=========================================================================

1 Run
=====

A fresh clone of commit acf41c9, with an empty build folder, ran ``make
signoff THREADS=8 SIGNOFF_JOBS=8 SIGNOFF_FLAGS=--record``. It rebuilt
trial h of run 18 exactly (routed DEF md5 14861fc0) in about 12 minutes.
While it wrote the views, the routed database was timed at the typical
corner, where the sign-off judges clock-pin slew (60 ps on ASAP7, and the
goal ``clock_slew_ps`` of the sign-off configuration). The slowest clock
pins read far over the limit, so the run was stopped before the sign-off
command started. It gave no verdict and wrote no record.

2 Clock-pin slew at the typical corner
======================================

``make clock-slew``, added after this run, reads the same figures from run
20's build; the first reading came from the same OpenSTA commands run by
hand.

::

    clock slew: gate       668 inputs, slowest 98.4 ps at u_window_lookup.packer.control_gate.u_cell/CLK, typical corner
    clock slew: register 16332 inputs, slowest 67.7 ps at u_xing_core.u_request_sync.stage1_q$_DFF_P_/CLK, typical corner
    clock slew: spare       91 inputs, slowest 78.2 ps at spare_c09_r00_flop_1/CLK, typical corner
    clock slew: sram        24 inputs, slowest 22.8 ps at u_window_lookup.gen_way[0].meta_array.memory/clk, typical corner
    clock slew: buffer    1964 inputs, slowest 111.7 ps at sram_clock_buffer_1/A, typical corner

Of the 17,115 register, gate and SRAM clock pins, 48 read over 50 ps. The
causes, read from the nets of the routed database:

- The spare flops were hung on the nearest buffered net of the tree that
  no clock gate stops. The ungated part of the tree is small (41 leaf nets
  drive ungated flops), so spares piled up: eight of the south edge on the
  leaf of one synchronizer, driven by a ``BUFx4``, and ten on an upper net
  (``clknet_3_5__f``) that also drives three clock gates. The spares read
  up to 78.2 ps and the synchronizer's flop 67.7 ps.
- The clock gate ``packer.control_gate`` hung on a leaf net whose driver
  stands 100 um away, and the SRAM clock buffers of two macros on the west
  edge tapped that net at the gate, which put their input pins beyond it
  on the same branch. The gate read 98.4 ps and the SRAM buffers' inputs
  111.7 ps.
- The clock gates moved onto ``clknet_3_5__f`` by the removal of their
  single-fanout buffers read 60.7 to 69.3 ps with the spares on the same
  net.

Run 18 had read the slowest clock-gate pin at the slow corner only, from
the finish stage's report (76.6 ps in trial g); that report did not cover
registers, spares or the typical corner. Run 21 is the fix.

3 Not done
==========

- No check of the sign-off command ran.
- The views, the project's own checks and the equivalence with release
  1.2 were not run on this layout.
