.. ===========================================================================
.. 06_whole_signoff.rst    First whole sign-off run and the worst paths
.. ===========================================================================

===================================================
Run 6: first whole sign-off run and the worst paths
===================================================

1 Run
=====

Run 6 is ``make signoff THREADS=8 SIGNOFF_JOBS=8`` at commit 04865d8, from
an empty build folder. The flow rebuilt the layout of run 5 (its
``7_finish.def`` is byte for byte the same as that of run 7), then ran the
project's own checks and the whole ``signoff run`` with no ``--only``. It
took 83 minutes of sign-off, of which the port-by-port timing audit took
about 70 (one single-threaded session per mode, searching from each of
2,897 ports before and after the exceptions).

Every check ended. All passed but ``record``:

::

    PASS  exceptions   3 of 3 items passed, 4970 s
    PASS  clocks       16 of 16 items passed, 4971 s
    PASS  constrained  19 of 19 items passed, 4971 s
    PASS  sdc          21 of 21 items passed, 4973 s
    PASS  goals        5 of 5 items passed, 0 s
    ERROR record       0 of 1 items passed, 0 s
            error run: runs/signoff.csv has no row for macro_op_cache: run once with --record, and commit it
    figures: ... die_area_um2=45355 core_area_um2=43519 ... setup_slack_ns=0.013742 hold_slack_ns=0.011092
             timed_endpoints=75242 exceptions=14 excepted_endpoints=212 max_delays_ns=0.909 core_aspect=1.3002
    SIGNOFF FAIL macro_op_cache (not signed off): 28 passed; failed: record; not applicable: frozen, antenna, rebuilt, levels, faults

2 Classes
=========

The checks that had never ended before (clocks, sdc, constrained,
exceptions, goals, record) were judged class by class.

.. list-table::
   :header-rows: 1
   :widths: 14 40 46

   * - Check
     - Run 6
     - Cause and fix
   * - clocks
     - Pass. Port skew 24.5 ps against the bar of 45 ps (5% of 909 ps),
       clock skew 43.5 ps, clock slew 31.0 ps at TT against 60 ps
     - None needed
   * - sdc, constrained, exceptions
     - Pass. 14 exceptions, 212 excepted endpoints, longest bound 0.909 ns
     - None needed
   * - goals
     - Pass. Die 45,355 um2 (at most 45,800), core aspect 1.3002 (1.29 to
       1.31), hit windows and micro-ops per lane 1.0, largest hit latency 6
     - None needed
   * - record
     - Error. No ``runs/signoff.csv``
     - The figures are recorded by a whole run with ``--record``
       (``make signoff SIGNOFF_FLAGS=--record``), run 7, and the file is
       committed
   * - structure
     - Pass, with the unread-input allowance narrowed to
       ``ahb_hwdata[14]`` to ``[31]``
     - The former patterns ``ahb_hwdata[1*]``, ``[2*]`` and ``[3*]`` also
       matched bits 1 to 3 and 10 to 13. With exact names the check still
       passes, so every other write-data bit is read

3 Worst paths
=============

The figures below are read from run 6's timing reports (``setup.rpt``,
``hold.rpt`` and the per-endpoint slacks of each mode and corner). The
slack is the sign-off command's, with 5% OCV derates and the specified
uncertainty.

3.1 Setup at the slow corner
----------------------------

The three worst setup paths of each mode are as follows.

=====  ====  ===============================  ========================================  ==========
Mode   Rank  Start                            End                                       Slack (ps)
=====  ====  ===============================  ========================================  ==========
func   1     ``fetch_vaddr[8]``               ``gen_way[1].tag_array`` ``addr_in[3]``   +13.7
func   2     ``fetch_vaddr[8]``               ``gen_way[4].tag_array`` ``addr_in[3]``   +19.9
func   3     ``fetch_vaddr[8]``               ``gen_way[4].meta_array`` ``addr_in[3]``  +23.2
shift  1     ``u_xing_fabric.payload_q[5]``   ``u_xing_core.payload_q[5]``              +476.1
shift  2     ``u_xing_fabric.payload_q[10]``  ``u_xing_core.payload_q[10]``             +599.4
shift  3     ``u_xing_fabric.payload_q[4]``   ``u_xing_core.payload_q[4]``              +607.1
=====  ====  ===============================  ========================================  ==========

The functional mode is bound by the fetch address into the tag and
metadata macros. The time of the worst path goes as follows.

=======================================================  ==========
Part                                                     Time (ps)
=======================================================  ==========
Input delay, from the reference register's clock (428)   410
Three hold buffers (HB1xp67) on the address              101
Port pin                                                 1
Input buffer                                             33
Address multiplexer (AO332, fetch or maintenance)        55
Three repeaters to eight macros (51.7 fF)                115
Wire to the pin                                          18
Macro setup (typical-only view, derated)                 50
Uncertainty                                              30
Macro clock 82 ps earlier than the reference register    82
=======================================================  ==========

Two things bind it. The SRAM clock pins are taken off the register tree at
a shallower level, so they are clocked 82 ps before the registers from
which the port budget counts, and the fakeram's 50 ps hold requirement at
the fast corner puts three hold buffers (about 100 ps at SS) on the same
address wires. The next step to gain margin is to delay the macro clock
branch towards the mean arrival, which moves slack from the macros' read
path (stage 3, 604 ps budget) to the address path, and lets hold repair
drop most of those buffers. That last part does not hold: a later clock at
the SRAM pins also takes hold slack there, and "Run 10: scan chains by
clock tree and the hold-repair cells", section 6, gives the trade, under
which the buffers at the SRAM pins would grow.

The shift mode's three worst paths are the bounded crossings from the
fabric to the core domain (``set_max_delay 0.909 -ignore_clock_latency``).
Its clocked paths have over 4.8 ns. The worst crossing takes 411 ps, of
which 221 ps are in two repeaters on the payload bit's wire between the
fabric-side and core-side registers.

3.2 Hold at the fast corner
---------------------------

The three worst hold paths are the same in both modes, since scan-input
hold checks are timed with ``scan_en`` at either value.

====  ==================================================  ==================================================  ==========
Rank  Start                                               End                                                 Slack (ps)
====  ==================================================  ==================================================  ==========
1     ``u_passthrough.stage_a_data[541]``                 ``u_passthrough.stage_a_data[53]`` ``SI``           +11.1
2     ``masks_table.gen_set[55].gen_way[5].mask_q[0]``    ``masks_table.gen_set[15].gen_way[5].mask_q[1]``    +11.3
3     ``masks_table.gen_set[51].gen_way[2].mask_q[3]``    ``masks_table.gen_set[59].gen_way[2].mask_q[3]``    +11.3
====  ==================================================  ==================================================  ==========

Each is a direct QN-to-SI link between neighbours on the same gated
clock, under different leaf buffers. In the worst, the launching flop is
clocked 34 ps earlier than the capturing one and the data takes 33 ps. The
flow repairs hold to a margin of 10 ps (``HOLD_SLACK_MARGIN``), which is
what every path keeps. The worst functional (non-scan) hold paths are
``fetch_vaddr[7]`` into ``gen_way[7].meta_array`` (+11.9 ps) and
``ahb_hwdata[12]`` into ``debug_address_q[12]`` (+12.0 ps). A larger margin
would cost buffers on the macro address wires that already bind setup.

3.3 The two known risks
-----------------------

The count-mispredict loop runs from the registered count and mismatch of
stage 5 (``s5_count_q``, ``write_count``) to the next write pointer, the
bank rows and ports, and the eight port enables. Its endpoints' worst
slacks at SS in the functional mode are:

=====================================  ==========  =====================================
Endpoint                               Slack (ps)  Worst start
=====================================  ==========  =====================================
``bank_enable[6]`` (loop)              +79.6       ``s5_count_q[3]``
``bank_enable[1]``                     +69.1       ``flush_valid`` (port, not the loop)
``bank_row[14]``                       +63.3       ``write_count[0]``
``bank_port[38]``                      +184.4      ``write_count[0]``
``write_pointer[4]``                   +267.1      ``write_count[0]``
``write_count[2]``                     +81.4       ``flush_valid`` (port)
=====================================  ==========  =====================================

The loop's worst is therefore +63.3 ps into a bank row copy, and +79.6 ps
into a port enable. The pass-through stages are:

======================================  ==========  =================================
Stage                                   Slack (ps)  Worst path
======================================  ==========  =================================
``l2fill_in`` to stage 1                +95.7       ``l2fill_in_data[226]``
Stage 1 to stage 2                      +608.3      ``stage_a_data[304]``
Stage 2 to ``l2fill_out``               +162.1      ``l2fill_out_data[544]``
======================================  ==========  =================================

Neither risk binds. The block's margin is set by the fetch address into
the macros (section 3.1).

4 Not checked
=============

The SRAM macros have typical-only views, so their arcs are estimates at SS
and FF, as the sign-off command notes. The record check could not pass in
a run without ``--record``; run 7 is the recorded one.
