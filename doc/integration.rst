.. ===========================================================================
.. integration.rst    Notes for placing the block in the core
.. ===========================================================================

=================================
Macro-op cache: integration notes
=================================

1 Block
=======

``macro_op_cache`` is a flat hard block on ASAP7 with the seven-layer stack
(M1 to M7), built with ``LANES`` = 8. Each core has one instance, 96 in the
processor. The function of each port is given in "Macro-op cache: interface
specification", and the design behind it in "Macro-op cache: design
specification".

These notes describe release 2.0 as it stands. Commit 1bce8d3, with
release 1.1's outline of section 1.1, was signed off by run 27 (``make
signoff`` on a clean checkout; "Run 27: clean sign-off of the restored
outline and the two-pass mend"), and its release run passed on the same
build ("Macro-op cache: release 2.0"). Release 2.0's
function is release 1.2's: a debug read of array 3 returns the crack mask
of a set and way, now from the RTL (section 11). Its layout keeps release
1.1's outline, pins and pin order, macro places, grid, scan chains
reordered along the clock tree and port budgets, and adds spare cells for
metal-only fixes (section 12); the clock tree, the placement of the
standard cells, the input buffers and the hold repair are new.

The measured figures of sections 2.3, 3, 6 and 7 are those of run 27,
unless a section names another run. The outline, pins, port budgets
and grid are those of release 1.0, and their figures come from run 6, the
sign-off run on release 1.0's layout ("Macro-op cache: layout runs").
Figures that rest on the SRAM models are estimates (section 9), and
figures that no run gives are marked as not yet measured.

1.1 Outline
-----------

The outline was frozen at the RTL freeze. The figures below are read from
the routed DEF and the LEF view of run 6, which agree.

=================================  ===========================================
Figure                             Value
=================================  ===========================================
Die (LEF ``SIZE``)                 187.272 x 242.190 um, 45,355 um2
Core                               182.952 x 237.870 um, 43,519 um2
Core aspect, north-south           1.300
Core margin                        2.160 um on each side
Utilization at the floorplan       56.0% (10,728 um2 of cells with scan and
                                   13,645 um2 of macros)
Utilization, routed                62.0%
Standard cells                     86,012, without 5,630 taps and the fill
SRAM macros                        24, fixed (section 9)
=================================  ===========================================

The outline meets the locked goals of at most 45,800 um2 of die and a core
aspect of 1.29 to 1.31. The figure of about 195 x 253 um in the design
specification is the estimate from before the first synthesis.

1.2 Placement in the core
-------------------------

The block is placed unrotated, with its north edge towards the fetch unit
and the instruction cache, its west edge towards the decoder, its east edge
towards rename and its south edge towards the L2 and the AHB-Lite fabric.
The pin sides of section 2 assume this orientation.

The LEF view obstructs M1 to M7 over the whole die, and no core signal or
core grid can cross the block. The L2 fill bus enters the south edge and
leaves the north edge within the same 45 um of x, and the core routes it
straight through from south to north.

A decoder that fills a window only after seeing its miss meets the ordering
rule of interface section 4.2 with no further care. A fetch unit that keeps
fetching a thread through a miss gets that thread's windows cancelled until
it pauses, and the thread runs from the decoder meanwhile.

2 Pins and port timing
======================

2.1 Pins
--------

The pins are placed as follows. Spans are in micrometres from the die's
south-west corner, which is the LEF origin, and are read from run 6's DEF.
Pins on the west and east edges use the horizontal layers M4 and M6, and
pins on the north and south edges the vertical layers M5 and M7.

.. list-table::
   :header-rows: 1
   :widths: 24 8 9 20 15 24

   * - Ports
     - Side
     - Layers
     - Span
     - Pins
     - Neighbour
   * - ``fetch_*``
     - North
     - M5, M7
     - x 33.3 to 56.6
     - 52 (3 outputs)
     - Fetch unit
   * - ``l2fill_out_*``
     - North
     - M5, M7
     - x 97.7 to 142.1
     - 560 outputs
     - Instruction cache fill input
   * - ``fill_*``
     - West
     - M4, M6
     - y 152.2 to 238.2
     - 568 (1 output)
     - Decoder
   * - ``flush_*``
     - East
     - M4, M6
     - y 150.2 to 198.3
     - 3 inputs
     - Branch and redirect logic
   * - ``rename_*``
     - East
     - M4, M6
     - y 31.5 to 148.4
     - 1,033 (1 input)
     - Rename
   * - ``l2fill_in_*``
     - South
     - M5, M7
     - x 97.2 to 141.8
     - 560 inputs
     - L2 fill output
   * - ``ahb_*``
     - South
     - M5, M7
     - x 142.2 to 185.1
     - 87 (34 outputs)
     - AHB-Lite fabric, as a subordinate
   * - ``scan_*``
     - South
     - M5, M7
     - x 145.9 to 185.0
     - 59 (29 outputs)
     - Scan controller
   * - ``clk``, ``hclk``, ``rst_n``
     - South
     - M5
     - x 145.8 to 148.8
     - 3 inputs
     - Core clock, fabric clock, core reset
   * - ``VDD``, ``VSS``
     - Top
     - M7
     - 17 straps each, full height
     - 2
     - Core grid (section 6)

The table holds all 2,925 signal and clock pins.

2.2 Port budgets
----------------

The external delays below are the time that the core may use outside the
block. They are those of the functional SDC and equal the locked limits.
Each counts from the block's mean clock arrival at its registers (section
3), not from the clock pin. All ports have a minimum delay of 0 ps.

=============================================  =======  ==========  ===========
Ports                                          Clock    Input       Output
=============================================  =======  ==========  ===========
``fetch_*``                                    clk      410 ps      455 ps
``fill_*``                                     clk      365 ps      455 ps
``flush_*``, ``rename_ready``                  clk      500 ps
``rename_valid``, ``rename_uop``               clk                  455 ps
``l2fill_in_*``                                clk      365 ps
``l2fill_out_*``                               clk                  365 ps
``scan_en``, ``scan_in[27:0]``                 clk      500 ps
``scan_out[27:0]``                             clk                  455 ps
``ahb_*``, with ``ahb_hresetn``                hclk     1.0 ns      1.0 ns
``scan_in[28]``                                hclk     500 ps
``scan_out[28]``                               hclk                 455 ps
=============================================  =======  ==========  ===========

``rst_n`` has no port delay. Its bound is given in section 4. In scan shift
all ports have 2.5 ns in each direction (section 5).

2.3 Drivers and loads
---------------------

Each input is timed as driven by ``BUFx4_ASAP7_75t_R``, and each output
with a load of 4 fF, in both modes. The core must drive each input at least
as strongly and buffer each output close to its pin. Inside the block each
used input enters one buffer near its pin, and each output is driven by a
buffer at its pin. The 24 inputs that the block does not read
(``ahb_hsize``, ``ahb_haddr[1:0]``, ``ahb_htrans[0]`` and
``ahb_hwdata[31:14]``) have no load.

The input capacitance that the slow Liberty view of run 27 gives each
group is as follows. The ``fill_mop`` inputs enter along the west edge in
front of the data arrays and carry a wire of 37 to 52 um to their first
buffer; every other data input has its first cell within 10 um of its pin
where the rows allow ("Run 24: input ports buffered at their pins, trial
w"), so that the view's lumped capacitance gives the core's driver the
delay that the routed net gives it.

====================================  ===================
Inputs                                Largest capacitance
====================================  ===================
``fill_mop``                          18.5 fF
``clk``                               11.3 fF
``hclk``                              8.6 fF
``fill_*`` other than ``fill_mop``    3.1 fF
``rename_ready``                      2.7 fF
``ahb_*``                             1.6 fF
``flush_*``                           1.5 fF
``scan_en``, ``scan_in``              1.4 fF
``fetch_*``                           1.3 fF
``l2fill_in_*``                       1.2 fF
``rst_n``                             0.8 fF
====================================  ===================

3 Clocks
========

The block has two clocks, asynchronous to each other, with no generated
clock. Their crossing is inside the block.

.. list-table::
   :header-rows: 1
   :widths: 10 14 16 10 18 32

   * - Port
     - SDC clock
     - ``func``
     - ``shift``
     - Uncertainty, setup and hold
     - Sinks
   * - ``clk``
     - core_clk
     - 909 ps (1.10 GHz)
     - 10 ns
     - 30 ps, 8 ps
     - 16,236 registers, 91 spare flops, 24 SRAM macros
   * - ``hclk``
     - ahb_clk
     - 2.5 ns (400 MHz)
     - 10 ns
     - 75 ps, 8 ps
     - 96 registers

``clk`` is the clock of the fetch unit, decoder, rename and L2 fill registers
at the block's ports. The ``clk`` tree is built from the centre of the core
area, and the clock pins of the 24 SRAM macros are sinks of the register
tree. The ``hclk`` tree is a small one in the south-east.

3.1 Insertion delay
-------------------

The core balances its tree against the block's insertion delay. The
arrivals below are the sign-off's own, in the functional mode with
extracted parasitics: the mean over the registers, midway between the
early and the late arrival with the 5% derates, for run 27 and for release
1.1 (run 11).

=========  ======  ==============  ==============
Clock      Corner  Mean, run 27    Mean, run 11
=========  ======  ==============  ==============
core_clk   SS      449.1 ps        400.7 ps
core_clk   TT      318.7 ps        not given
core_clk   FF      244.5 ps        219.8 ps
ahb_clk    SS      92.0 ps         120.0 ps
ahb_clk    TT      63.9 ps         not given
ahb_clk    FF      48.7 ps         63.1 ps
=========  ======  ==============  ==============

The spread of the ``clk`` registers' arrivals (the sign-off's clock skew)
is 197.0 ps in run 27; the registers on port paths stay within 41.4 ps of
the mean (section 3.2). The SRAM macros hang on the same tree, each behind
a clock buffer of its own, and are not among these sinks. Their arrivals
rest on the SRAMs' clock pin models and are estimates (section 9).

The port budgets of section 2 count from a reference register at the mean
(``at_mean_arrival`` in the SDC), which the sign-off picks at each corner.
So that they hold in the core, the core's clock must reach ``clk`` earlier
than the core's registers at the block's ports by the register mean of the
table, 449 ps at SS and 245 ps at FF in run 27, and ``hclk`` earlier by 92
ps and 49 ps. The Liberty views carry the same insertion delay in their
arcs (section 7.1), and the hand-off SDCs name the reference register
(section 7).

3.2 Skew and slew
-----------------

The port budgets need only the registers on port paths to stay close to
the mean, and the sign-off's clock check gives these figures of run 27
(release 1.1's of run 11 in parentheses).

==========================  ==============  ==============  ==============  ==========
Figure                      SS              TT              FF              Limit
==========================  ==============  ==============  ==============  ==========
``clk`` port registers,     41.4 (29.5) ps  26.7 (18.4) ps  19.3 (14.5) ps  45.5 ps
most from the mean
``hclk`` port registers,    2.5 (0.5) ps    1.9 (0.6) ps    1.7 (0.8) ps    125 ps
most from the mean
Clock-pin slew, largest                     33.6 (30.7) ps                  60 ps
==========================  ==============  ==============  ==============  ==========

The ``clk`` figure covers 3,049 port registers and the ``hclk`` figure 75.
Their limits are 5% of each clock's period. The ``clk`` port register
farthest from the mean is ``u_xing_core.response_q[9]``, 4 ps inside the
limit at SS. The sign-off's largest clock-pin slew is at a queue register;
on the same layout the flow's own report reads 59.8 ps at a clock gate of
the queue (run 26), the closest that any release 2.0 layout came to the
limit.

4 Resets
========

Both resets are synchronous inside the block, because no ASAP7 scan flop has
an asynchronous reset. Either may be asserted alone, and the effect of each
is given in interface section 9. They connect as follows.

.. list-table::
   :header-rows: 1
   :widths: 16 24 60

   * - Port
     - Connect to
     - Requirement
   * - ``rst_n``
     - Core reset, active low
     - May be asserted and released asynchronously. It reaches only the
       first stage of a two-flop synchronizer on ``clk``. It must stay low
       for at least three ``clk`` cycles with ``clk`` running, the shortest
       pulse that the testbench applies. Its wire to the synchronizer is
       bounded to 909 ps without clock latency and has no hold check. Run
       6 leaves 844 ps of that bound at SS and 880 ps at FF.
   * - ``ahb_hresetn``
     - Fabric reset (HRESETn)
     - Synchronous to ``hclk``, asserted and released on an ``hclk`` edge
       as AHB-Lite requires, with ``hclk`` running. It is timed as an AHB
       input (section 2.2). While it is low ``ahb_hreadyout`` is high and no
       transfer is accepted.

4.1 Core reset alone
--------------------

After ``rst_n`` rises the events below follow one another. They are those
of the design specification, section 8.2.

==================  ==========================================================
Time                Event
==================  ==========================================================
2 to 3 ``clk``      The core leaves reset
64 ``clk``          The reset walk writes state 0 into every metadata macro
2 to 3 ``hclk``     The fabric sees the walk end and sends the configuration
3 to 4 ``clk``      The configuration arrives in the core
1 ``clk``           ``fetch_ready`` and ``fill_ready`` rise
==================  ==========================================================

``fetch_ready`` thus rises about 80 ``clk`` cycles after ``rst_n``. Until
then ``fetch_ready``, ``fill_ready`` and ``rename_valid`` are low. The flush
ports are ignored while the core is in reset; a ``flush_invalidate`` during
the reset walk restarts it. The pass-through drops its beats while the core
is in reset. AHB writes are accepted meanwhile and debug reads get an ERROR response. The testbench
checks each core reset of its runs against a window: ``fetch_ready`` must
stay low for the first 64 ``clk`` cycles after ``rst_n`` rises and, with
``rename_ready`` high, must be high within 130. The exact count at the
ports is not yet measured.

4.2 Fabric reset alone
----------------------

``ahb_hresetn`` returns the AHB registers to their reset values and abandons
a command in flight. The fabric sends the reset configuration once the
handshake is idle, and the core keeps its previous configuration until it
arrives. Lookups, fills, flushes, rename and the pass-through continue. A
transfer in the first ``hclk`` cycle after the reset is served normally.

4.3 Both resets
---------------

The core's ports open only after the first configuration, which the fabric
sends only once it is out of reset. After a core reset ``fetch_ready``
therefore stays low for as long as ``ahb_hresetn`` is held low, and rises a
few cycles after the later of the two events: the end of the walk and the
release of ``ahb_hresetn``.

5 Scan
======

The block has full scan in 29 chains that do not mix clocks. Every flop is a
scan flop except the first stage of each of the four synchronizers. The
chains are stitched in placement and reordered after the clock tree, so
that neighbours in a chain share a leaf clock net wherever they can
("Run 10: scan chains by clock tree and the hold-repair cells"). Each
chain's ports stay on the south edge, but its flops now lie where its part
of the clock tree lies, so the wires from ``scan_in`` and to ``scan_out``
are up to about 350 um long and are buffered. The chains of run 11 are as
follows.

=======================================  =======  ==========================
Ports                                    Clock    Chains
=======================================  =======  ==========================
``scan_in[27:0]``, ``scan_out[27:0]``    clk      28 core chains, 23 of 580
                                                  flops and 5 of 579
``scan_in[28]``, ``scan_out[28]``        hclk     One fabric chain of 94
                                                  flops
=======================================  =======  ==========================

The chains are stitched through the flops' inverting outputs. A chain of an
odd length, chains 4, 8, 10, 15 and 21, therefore returns its pattern
inverted at ``scan_out``. The shift simulation of run 11's routed netlist
passed on all 29 chains with 588-bit patterns in 1,168 shift cycles.

In shift mode ``scan_en`` is 1 and the tester drives ``clk`` and ``hclk`` at
100 MHz (10 ns). ``scan_en`` also forces all clock gates of the block open,
and all chains shift. The shift SDC sets 2.5 ns of input and output delay on
all ports, keeps the crossing and ``rst_n`` bounds of the functional mode,
and uses the same uncertainties and derates. A load of the longest chain
takes 580 cycles, 5.8 us. In run 11 the shift mode has at least 494 ps of
setup slack at SS and 10.6 ps of hold slack at FF. The SRAM macros have no
test logic in the block.

6 Power
=======

6.1 Supply pins
---------------

The supply pins ``VDD`` and ``VSS`` are the block's vertical M7 straps, at
0.70 V nominal. Their shapes in the LEF are as follows.

========  =====  ========  ========  ==================  ==================
Net       Count  Width     Pitch     x of the centres    y
========  =====  ========  ========  ==================  ==================
``VDD``   17     0.544 um  10.8 um   9.960 to 182.760    2.151 to 240.039
``VSS``   17     0.544 um  10.8 um   4.560 to 177.360    2.151 to 240.039
========  =====  ========  ========  ==================  ==================

Each ``VSS`` strap lies 5.4 um west of a ``VDD`` strap. The stack has no
layer above M7, and the LEF obstructs M7 between the straps. The core
therefore cannot run its M7 grid across the block. It must feed the straps
along their length, from bumps over them, because the straps alone cannot
carry the block's current from their ends. By a hand estimate from run 6's
figures, 129.9 mW at 0.70 V is 10.9 mA a strap, and a strap of 0.544 um
at 0.401 ohm a square has 175 ohm over its 237.9 um. Fed at both ends with
the current spread evenly, it would drop 10.9 mA x 175 ohm / 8, about
240 mV, at mid-height.

6.2 Grid
--------

The block's grid has one supply pair and is built from the layers below. The
M6 and M7 shares count the tracks that a strap covers or comes closer to
than the layer's spacing.

======  ==========  ========  ========  =========  ===========================
Layer   Direction   Width     Pitch     Per net    Role
======  ==========  ========  ========  =========  ===========================
M1      Horizontal  0.018 um  Each row  Rails      Cell rails along each row
M2      Horizontal  0.018 um  Each row  Rails      Over the M1 rails, carrying
                                                   the via stacks up to M5
M5      Vertical    0.120 um  2.7 um    68         Joined to the rails and to
                                                   the macros' M4 supply
                                                   stripes
M6      Horizontal  0.288 um  5.4 um    44         522 of 3,717 tracks, 14.0%,
                                                   against 15%
M7      Vertical    0.544 um  10.8 um   17         335 of 2,859 tracks, 11.7%,
                                                   against 25%. Supply pins
======  ==========  ========  ========  =========  ===========================

The pitch is that of one net, and the two nets alternate at half of it. The
V6 vias between M6 and M7 are set at a cut pitch of 0.34 by 0.08 um, since
the default arrays break the deck's cut spacing.

6.3 Static drop
---------------

The static drop is at most 3% of 0.70 V, 21 mV, on each net, counted from
the block's straps. Runs 6, 11 and 27 take each strap at 0.70 V (or 0 V)
over its whole length; run 27 finds the drops below, within 0.1 mV of run
11's.

=======  ==========  =========  ===================================
Net      Worst drop  Share      Worst place
=======  ==========  =========  ===================================
``VDD``  11.4 mV     1.63%      Metadata macro of way 5, x 35.2 um,
                                y 223.9 um
``VSS``  10.4 mV     1.48%      Tag macro of way 0, x 12.1 um,
                                y 214.8 um
=======  ==========  =========  ===================================

The drop is computed with the power below, at the typical corner with the
activity of the testbench's workload run. That run has no cell delays, so
glitch power is left out.

=====================================================  ==========  ==========  ==========
Power                                                  Run 6       Run 11      Run 27
=====================================================  ==========  ==========  ==========
Clock network                                          8.1 mW      8.2 mW      7.5 mW
Registers                                              9.7 mW      10.0 mW     10.1 mW
Other standard cells                                   14.7 mW     14.2 mW     14.2 mW
SRAM macros, from their Liberty views and the assumed  97.4 mW     97.3 mW     97.3 mW
2.0 mW a data macro and 0.4 mW a tag or metadata macro
Total                                                  129.9 mW    129.7 mW    129.2 mW
=====================================================  ==========  ==========  ==========

Run 11 is release 1.1, whose scan chains follow the clock tree and whose
hold repair added 3,566 cells in place of 17,453. The hold cells take
0.30 mW of the other standard cells (0.91 mW in run 6), and the longer
scan links add 0.24 mW to the registers. Run 27 is release 2.0's
layout, with 2,325 hold cells, the 1,001 spares and the tree's leaves
aimed at 50 ps of slew.

The worst drop of each net lies at the SRAM macros of the north strip, and
three quarters of the power is macro power. The drop is therefore an
estimate (section 9). The drop of the core's grid up to the straps adds to
the block's and must fit in the core's share of the chip's limit. The drop
with the core's actual feed is not yet measured.

7 Hand-off views
================

``make views`` builds every view of the routed block into one folder,
``build/views``. The views of release 2.0 come from the base layout's
routed database, ``build/layout/7_finish.odb``, as ``make signoff`` builds
it, the database that the sign-off command judges; run 27 built them and
passed every check below on them, and the manifest is in its record. The views of release 1.2 came from its ECO database. A functional
ECO's views come from its own database, built by ``make eco-views`` into
``build/eco/views`` with the same files and checks, as release 1.2's were.
``make views`` checks the GDS and LEF for shapes on M8, M9, V7 and V8, and
the LEF for ``VDD`` and ``VSS`` pins on the M7 straps. The folder holds
the files below.

.. list-table::
   :header-rows: 1
   :widths: 12 30 42 16

   * - View
     - File
     - Content
     - Corners or modes
   * - GDS
     - ``macro_op_cache.gds``
     - The block's layout with its standard cells. The 24 SRAM macros are
       references to the kit's ``fakeram7`` cells, for which the kit has
       abstracts only.
     - One
   * - LEF
     - ``macro_op_cache.lef``
     - Abstract: outline, signal pins, ``VDD`` and ``VSS`` as 17 vertical
       M7 straps each, obstructions on M1 to M7.
     - One
   * - Liberty
     - ``macro_op_cache_slow.lib``, ``macro_op_cache_fast.lib``
     - Timing abstract of the routed block with extracted parasitics, in
       ``func`` mode, each corner written in a session of its own. Port
       drivers are left out, so the core's own drivers count.
     - SS and FF (no typical view is written yet)
   * - Netlist
     - ``macro_op_cache.v``
     - Verilog of the routed block, scan chains stitched.
     - One
   * - SPEF
     - ``macro_op_cache_slow.spef``, ``macro_op_cache_fast.spef``
     - Parasitics of the routed block. The kit has one RC set, so both
       files are the same.
     - SS and FF
   * - SDC
     - ``macro_op_cache_func.sdc``, ``macro_op_cache_shift.sdc``
     - The block's own constraints, with the reference pin of each clock
       written out in place of the sign-off command's helper.
     - ``func`` and ``shift``
   * - Manifest
     - ``manifest.txt``
     - Size and SHA-256 of each file above, and the commit that built them,
       marked ``-dirty`` when the work tree had changes.
     -

Each SDC names the register that its port delays count from, the one
nearest the mean clock arrival at SS and FF on the routed netlist in
OpenSTA. In ``shift`` mode OpenSTA passes only the falling edge of ``clk``
through a clock gate that ``scan_en`` holds open, so the ``clk`` reference
of that mode is a clock pin that no clock gate drives. The pins are as follows in release 2.0 (run 27).

=======  ========  ================================================================================
Mode     Clock     Reference pin
=======  ========  ================================================================================
func     core_clk  ``u_window_lookup.packer.gen_position[5].mop_q[2]$_DFF_P_/CLK``
shift    core_clk  ``u_window_lookup.gen_way[3].data_array.memory/clk``
both     ahb_clk   ``u_ahb_regs.debug_address_q[7]$_SDFFE_PP0P_/CLK``
=======  ========  ================================================================================

The pins differ from release to release, since each is the register
nearest the mean on its own layout; each release's SDCs name their own.

``make check-view-sdc`` reads both SDCs in an OpenSTA session in which
every ``source`` command fails, so that the helper is out of reach, and
finds the input or output delay of every port but ``clk``, ``hclk`` and
``rst_n`` counted from these pins.

The SRAM macros have typical timing views only, so arcs through them are
estimates at every corner.

7.1 Timing abstract against the flat block
------------------------------------------

``make check-abstract`` times, at each corner, a wrapper with one instance
of the block through its Liberty view, and the flat routed block with its
SPEF. Both read the functional SDC, so the wrapper's ports get the block's
own clocks, port delays, loads and driving cells. The worst slack of each
port group of the limits is compared, for each clock and for input and
output setup and hold. A difference must be explained by the parts below
to within 2 ps, or the check fails.

.. list-table::
   :header-rows: 1
   :widths: 16 54 30

   * - Part
     - Cause
     - Size
   * - Reference
     - The flat block counts port delays from a register near the mean clock
       arrival, the reference pin that the SDC finds. The wrapper has no
       register, so it counts them from the clock edge at its port.
     - ``clk``: 431 ps late and 364 early at SS, 233 and 200 at FF
   * - CRPR
     - The flat block takes back the clock path that the reference register
       shares with the register that drives an output.
     - Up to 32 ps at SS and 8 at FF
   * - Own clock
     - The driving cell on the clock port sees the view's pin capacitance
       (9.6 fF on ``clk``) in the wrapper, and the routed clock net in the
       flat block.
     - 1.3 to 2.1 ps

After these parts no group differed by more than 1.3 ps at either corner
in the build of run 7, and the check passed again, within 2 ps, on release
1.1 in run 11; the sizes in the table are run 7's. On release 2.0 the
largest residual was 1.0 ps in run 25 and 1.7 ps on run 27's layout (run
26). Run 22 had failed the check by 4.9 ps,
where the first cells of about 100 fill-bus inputs stood up to 82 um from
their pins: the view lumps a port's net into its pin capacitance, and the
core's driving cell sees more delay on a lumped load than on the routed
wire. Release 2.0 keeps every data input's first cell within 10 um of its
pin where the rows allow, so that no part needs to be added for the data
ports' own drivers ("Run 24: input ports buffered at their pins, trial
w").
The check has no generated clock to account for, since the block has none.

A top that times the block through its Liberty view must therefore count
the port budgets of section 2 from the block's mean clock arrival, not from
the clock pin. The view's arcs hold the insertion delay.

The bound on ``rst_n`` (``set_max_delay -ignore_clock_latency``) is the one
path that the view cannot carry. Its setup arc holds the clock tree inside
the block, 378 ps at SS and 204 ps at FF, so a top that applies the same
bound through the view sees that much more slack than the flat block has.
In the flat block the bound leaves 842 ps at SS. The check takes this part
from the flat block's clock arrival at the synchronizer.

8 Seven-layer technology
========================

The block uses M1 to M7 only, and its GDS, LEF and DEF hold no shape on M8,
M9, V7 or V8. Every view is made against a seven-layer technology that
``flow/make_tech.py`` builds from the installed kit into ``build/tech``. The
script is a deliverable of the block, since each later drop of the kit must
be trimmed the same way before the block's views are rebuilt or read.

8.1 What the script removes
---------------------------

The script changes the kit files below and copies the cell and SRAM LEFs
unchanged. It stops with an error when a copied LEF names a removed layer,
or when its output still does.

.. list-table::
   :header-rows: 1
   :widths: 26 22 30 22

   * - Kit file
     - Written as
     - Removed
     - Reason
   * - ``lef/asap7_tech_1x_201209.lef``
     - ``asap7_tech_7layer.lef``
     - Layers M8, M9, V7 and V8, vias ``VIA78`` and ``VIA89``, via rules
       ``M8_M7`` and ``M9_M8``
     - The seven-layer stack of the requirements
   * - ``lef/asap7_tech_1x_201209.lef``
     - ``asap7_tech_7layer.lef``
     - Layers V9 and Pad, via ``VIA9Pad``, via rule ``Pad_M9``
     - Their only vias start on M9, and the router's checker stops on a cut
       layer without vias
   * - ``KLayout/asap7.lyt``
     - ``asap7.lyt``
     - Layer map entries of M8, M9, V7 and V8 (GDS layers 80, 90, 75 and
       85), with their connections and symbols. The LEF list is replaced by
       the files in ``build/tech``, with absolute paths.
     - The GDS merge and the layer check read it
   * - ``KLayout/asap7.lyp``
     - ``asap7.lyp``
     - Display entries of GDS layers 75, 80, 85 and 90
     - Kept in step with the layer map
   * - ``lef/asap7sc7p5t_28_{R,L,SL}_1x_220121a.lef``, ``lef/fakeram7_*.lef``
     - Same names
     - Nothing
     - Copied, and all views read one folder

V9 and Pad leave the technology LEF only. Their GDS layers, the layer map
entry of V9 and the kit's rule decks are unchanged, and the kit's decks
apply to the block as they stand.

8.2 Running it on a new drop of the kit
---------------------------------------

The script reads the kit from ``$FLOW_HOME/platforms/asap7`` unless given
``--platform``, and writes only the files whose content changes. An
unchanged kit then reruns no later stage. It runs with the Python that has the
klayout module:

::

    $PYTHON_EXE flow/make_tech.py --platform NEW_FLOW/platforms/asap7 --out build/tech
    make check-layers FLOW_HOME=NEW_FLOW

``make tech FLOW_HOME=NEW_FLOW`` is the same as the first line. The kit file
names are fixed in the script (the technology LEF of 201209 and the cell
LEFs of 220121a). A drop that renames them stops the script with an error
until the names in the script are updated. Run 6's build printed:

::

    make_tech: asap7_tech_7layer.lef without LAYER V7, LAYER M8, LAYER V8, LAYER M9,
      LAYER V9, LAYER Pad, VIA VIA9Pad, VIA VIA89, VIA VIA78, VIARULE Pad_M9,
      VIARULE M9_M8, VIARULE M8_M7
    make_tech: build/tech written (GDS layers [75, 80, 85, 90] removed)

8.3 Layer check
---------------

``flow/check_layers.py`` shows the result. ``make check-layers`` builds the
technology and runs the check on all LEFs in ``build/tech``, and ``make
views`` runs it on the routed DEF, the GDS and the LEF view. It reads the
kit's vias through the removed layers and their GDS numbers from the kit
itself. Its exit codes are as follows.

====  ========================================================================
Exit  Meaning
====  ========================================================================
0     No file names M8, M9, V7 or V8, uses a via through them, or has a shape
      on their GDS layers
1     At least one finding, listed with its line or GDS layer
2     The check could not run (a missing file or kit, an unknown file type,
      or no klayout module), which is no pass
====  ========================================================================

``make check-layers-fail`` runs the check on a LEF with a pin on M8 and
passes only when the check exits 1. In run 6's build it printed
``check_layers: FAIL tests/cases/bad_layers.lef: 1 findings`` for
``LAYER M8``, and the check passed on the five LEFs of ``build/tech`` and
on the routed DEF, GDS and LEF. The check does not look for V9 or Pad, which
the technology LEF check inside ``flow/make_tech.py`` covers.

9 SRAM macros
=============

The kit ships LEF and typical-only Liberty views of the three ``fakeram7``
SRAM sizes, but no GDS. The GDS merge therefore leaves the three cells as
empty cells that carry their names only. In run 6's GDS each of them has no
shape, and the top cell places each of them eight times. The sign-off's LVS
and DRC took them as black boxes with their LEF pins. Before tape-out the
real SRAMs must replace these cells.

The hit pipeline reads a held window's tag, metadata and data words from
the macro outputs after the hold (design specification, section 2.2). The
replacement macros must therefore read in one cycle, write the whole word,
and keep the read word at their outputs across clock edges with chip enable
low. The kit's own ``fakeram7_64x21`` model does neither of the last two, so
the simulations use the project's models (design specification, section
1.1).

============================  =========  ================  ===================
Cell                          Instances  Size              Wrapper
============================  =========  ================  ===================
``fakeram7_64x256``           8          33.25 x 46.80 um  ``sram_data``
``fakeram7_64x28``            8          14.63 x 6.00 um   ``sram_tag``
``fakeram7_64x21``            8          5.51 x 11.20 um   ``sram_meta``
============================  =========  ================  ===================

Each instance is named ``memory`` inside its wrapper. In the flat netlist
and DEF the instances of way ``N`` (0 to 7) are
``u_window_lookup.gen_way[N].data_array.memory``,
``u_window_lookup.gen_way[N].tag_array.memory`` and
``u_window_lookup.gen_way[N].meta_array.memory``. Their origins in the die,
from run 6's DEF, are as follows.

=====  ========================  =========================  ========================
Way    Data macro                Tag macro                  Metadata macro
=====  ========================  =========================  ========================
0      2.160, 2.160 FN           4.806, 212.016 FN          13.932, 200.304 FN
1      2.160, 49.680 FN          32.400, 212.016 N          32.400, 200.304 N
2      2.160, 103.680 FN         49.194, 212.016 FN         58.320, 200.304 FN
3      2.160, 151.200 FN         76.788, 212.016 N          76.788, 200.304 N
4      58.158, 2.160 N           4.806, 230.160 FN          13.932, 218.496 FN
5      58.158, 49.680 N          32.400, 230.160 N          32.400, 218.496 N
6      58.158, 103.680 N         49.194, 230.160 FN         58.320, 218.496 FN
7      58.158, 151.200 N         76.788, 230.160 N          76.788, 218.496 N
=====  ========================  =========================  ========================

Every figure that rests on the fakeram models is an estimate. These are
timing through the macros at all corners (their views are typical only and
carry a 10% derate), the macros' clock arrival of section 3.1, the macro
power of section 6.3, and the static drop, whose worst points lie at the
macros. The sign-off marks the same figures as estimates.

10 Open items
=============

Run 27, ``make signoff`` from a clean checkout of commit 1bce8d3, ended
with the verdict SIGNOFF PASS macro_op_cache: 28 passed and wrote the
sign-off's run record. The open items and known weaknesses of the block
are as follows.

.. list-table::
   :header-rows: 1
   :widths: 24 50 26

   * - Item
     - Figure
     - Source
   * - SRAM layout
     - The 24 SRAM macros are empty cells in the GDS (section 9)
     - Run 27 GDS
   * - SRAM models
     - Timing, clock arrival, power and drop at the macros are estimates.
       The worst setup slack, +21.1 ps at SS, runs from ``rename_ready``
       into a queue slot register
     - Run 27, slack
   * - Hold margin
     - +5.9 ps at FF in both modes, against the goal of +5 ps, from
       ``fetch_vaddr[9]`` into the address of the metadata macro of way 2,
       whose fakeram view asks 50 ps of hold
     - Run 27, slack
   * - Hold-repair cells
     - 2,325 against the target of 2,600: 103 at scan inputs, 1,891 at
       data inputs, 233 at SRAM inputs, 98 at other logic. The cell area
       without spares, 12,279.7 um2, is 26 um2 under its target
     - Run 27, ``make check-hold-cells``
   * - Supply feed
     - The 1.63% drop assumes straps held at 0.70 V over their length. Fed
       at their ends only they would drop about 240 mV (section 6.1). The
       drop with the core's feed is not yet measured
     - Runs 6 and 27, ir, and estimate
   * - M6 strap share
     - 14.0% against the limit of 15%, 35 tracks of margin
     - Run 6 floorplan
   * - Liberty views
     - SS and FF only, no typical view. The ``fill_mop`` inputs' first
       cells stand 37 to 52 um from their pins, in front of the data
       arrays, which a lumped pin capacitance models least exactly; their
       residual in the abstract check stayed within 1 ps
     - Hand-off views; run 27, abstract
   * - DRC coverage
     - The deck ran on 95 of the die's 475 windows. 71,021 markers
       in 13 rules that stock blocks also break were not judged
     - Run 27, drc
   * - Reset to ``fetch_ready``
     - About 80 ``clk`` cycles by the design specification. The testbench
       checks a window of 64 to 130 cycles, and the exact count is not yet
       measured
     - Testbench
   * - Lost resets
     - The four-state reset runs still pass when any one of 34 of the 75
       assignments in reset branches is removed. The lost reset of the
       outstanding-miss flags changes no port
     - Sign-off pending list
   * - Mutant survivor
     - One mutant of the queue's bank enables (extra writes past the write
       pointer) changes only ``rename_uop`` in slots presented with
       ``rename_valid`` low, which the interface specification leaves
       unspecified
     - Run 27, mutants
   * - Metal-only ECO
     - No metal-only ECO has been made on the spares yet; the ECO stages
       of ``flow/eco`` import new cells (section 12)
     - Not exercised
   * - Port skew margin
     - The ``clk`` port register farthest from the mean stands 41.4 ps
       from it at SS, 4 ps inside the limit of 45.5 ps (section 3.2)
     - Run 27, clocks
   * - Lanes below 8
     - Built at ``LANES`` 4 to 7, the block meets the hit latency of eight
       cycles, but the workload run misses its throughput bars of one
       window and eight micro-ops a cycle, as interface section 4.4 states
       for windows of more than ``LANES`` macro-ops. The block is built
       with 8 lanes
     - ``make bench-lanes``; run 27
   * - Test time
     - ``make ci`` passed in 1,851 s on a clean clone of commit 1bce8d3
       with an empty HOME, 51 s over the 30 minutes, with run 27's
       sign-off command beside it; not measured on an idle machine
     - CI run on this machine

11 Crack mask read of array 3
=============================

A debug read of array 3 returns the crack mask of the set and way that
``DBG_ADDR`` names, in ``DBG_DATA[7:0]`` ("Macro-op cache: interface
specification", sections 8.2, 8.6 and 10). Like every debug read, a mask
read stops admission for a few cycles, with ``fetch_ready`` low, so
software reads masks only while debugging. No port, pin or register
address changed with it.

In release 2.0 the read is part of the RTL and the testbench. Releases 1.0
and 1.1 returned 0 for array 3. Release 1.2 added the read as a functional
ECO on release 1.1's routed database ("Macro-op cache: functional ECO for
the crack mask debug read"), which added 339 cells, removed 145 and moved
no start cell. Release 2.0's final netlist (run 27) is proved equal to
release 1.2's ECO netlist as rebuilt from its commit, in
functional mode with ``scan_en`` held at 0 and the spare cells left out.
The sign-off figures of the ECO were as follows.

===========================  ==============  ==============
Figure                       Release 1.1     Release 1.2
===========================  ==============  ==============
Setup slack, func SS         +20.9 ps        +19.0 ps
Hold slack, FF, both modes   +10.6 ps        +9.9 ps
Power, TT with the workload  129.68 mW       129.78 mW
Hold-repair cells            3,566           3,567
===========================  ==============  ==============

12 Spare cells and metal-only fixes
===================================

Release 2.0 carries 91 clusters of spare cells, 1,001 cells in all, so that
a later fix can be made in the metal and via layers alone ("Macro-op cache:
design specification", section 15). Each cluster holds two ``NAND2xp5``,
two ``NOR2xp33``, two ``INVx1``, one ``BUFx2``, one ``AOI21xp5``, one
``AO22x1`` and one ``SDFHx1``, all RVT, and a ``TIELOx1`` that holds every
input of the cluster low. Every point of the standard-cell area lies within
15 um of a cluster centre (14.65 um at most in run 27), and ``make
check-spares`` holds the routed DEF to it. The spares take 91.5 um2 and are
counted in the placed cells, never in the hold-repair cells. The picture
``runs/spares.png`` shows their places.

A cluster is found by name: ``spare_cCC_rRR_KIND_N``, where ``CC`` and
``RR`` are the column and row of its grid point (20 um pitch, counted from
the south-west) and ``KIND`` is ``nand2``, ``nor2``, ``inv``, ``buf``,
``aoi21``, ``ao22``, ``flop`` or ``tie``. The spare flops' clock pins are
on a tree of their own, fed from the net of the ``clk`` tree's root buffer
(``core_clock_root_spares`` and the buffers named after its net), so every
spare flop is clocked by ``clk`` behind no clock gate. In run 27 that
tree feeds the 91 spare flops alone; the tree stage may also hang a clock
pin there that it moves off a slow branch of the register tree, as it did
with four clock gates and an SRAM clock buffer in run 25, but on run 27's
layout it moved one clock gate, to another leaf net of the register tree.
A fix that uses a spare flop times it against its new neighbours with its
own arrival, which the tree does not balance with the registers'. A
metal-only fix proceeds as follows.

1. The fix is written as a patch to the RTL and proved on a copy, as for a
   functional ECO, and the gates it needs are mapped onto spare kinds near
   the logic that it changes.
2. Each spare input that the fix uses is cut from its cluster's tie net and
   joined to its new net, and each output used is taken to its load. The
   tie cell stays, with the inputs that the fix leaves on it.
3. The touched nets are rerouted on the metal and via layers. No cell is
   added, moved or resized, and no fill cell moves, so the sign-off's
   ``[frozen]`` table can keep ``base_layers``.
4. A spare flop that a fix uses must join a scan chain in the same fix:
   ``SE`` to ``scan_en``, ``SI`` from the previous element's output, and the
   next element's ``SI`` from the spare's ``QN``. ``SDFHx1`` has only an
   inverted output, so the chain's polarity after it changes, and the chain
   list that the scan shift simulation reads must follow.
5. The fabric clock has no spare flop of its own. A fabric fix that needs
   one moves a spare flop's clock pin onto an ``hclk`` net in metal and
   accepts an unbalanced clock, which the 2.5 ns period allows.

The ECO stages of ``flow/eco`` take the start database and the patch set as
make variables (``ECO_START``, ``ECO_PATCHES``, ``ECO_CHANGES``,
``ECO_TOML``), so a functional ECO on release 2.0 reuses them. They import
new cells, so a metal-only fix needs stages of its own that connect spares
instead.
