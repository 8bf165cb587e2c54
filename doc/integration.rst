.. ===========================================================================
.. integration.rst    Notes for placing the block in the core
.. ===========================================================================

=================================
Macro-op cache: integration notes
=================================

1 Block
=======

``macro_op_cache`` is a flat hard block, built with ``LANES`` = 8. Each core
has one instance, 96 in the processor. The outline is a rectangle of about
195 x 253 um, taller north-south. It is an estimate until the first
synthesis and is frozen at RTL freeze. The LEF gives the final size.

The block is placed with its north edge towards the fetch unit and the
instruction cache, its west edge towards the decoder, its east edge towards
rename and its south edge towards the L2 and the AHB-Lite fabric. Its
neighbours connect as follows.

===============================  ======  =====================================
Ports                            Side    Neighbour
===============================  ======  =====================================
``fetch_*``                      North   Fetch unit
``l2fill_out_*``                 North   Instruction cache fill input
``fill_*``                       West    Decoder
``flush_*``                      East    Branch and redirect logic
``rename_*``                     East    Rename
``l2fill_in_*``                  South   L2 fill output
``ahb_*``                        South   AHB-Lite fabric, as a subordinate
``scan_*``                       South   Scan controller
===============================  ======  =====================================

The function of every port is given in "Macro-op cache: interface
specification". A decoder that fills a window only after seeing its miss
meets the ordering rule of its section 4.2 with no further care. A fetch
unit that keeps fetching a thread through a miss gets that thread's windows
cancelled until it pauses, so the thread runs from the decoder meanwhile.

2 Clocks and resets
===================

The clocks and resets are connected as follows. Either reset may be
asserted alone, and the effect of each is given in "Macro-op cache:
interface specification", section 9.

.. list-table::
   :header-rows: 1
   :widths: 16 28 56

   * - Port
     - Connect to
     - Notes
   * - ``clk``
     - Core clock, 1.10 GHz
     - The clock of the fetch unit, decoder, rename and L2 fill registers at
       the block's ports. The block's Liberty views give its clock
       insertion delay, against which the core balances its own tree.
   * - ``hclk``
     - AHB-Lite fabric clock, 400 MHz
     - Asynchronous to ``clk``. The crossing is inside the block.
   * - ``rst_n``
     - Core reset, active low
     - May be asserted asynchronously. It is synchronized inside, so it
       must stay low for at least three ``clk`` cycles with ``clk``
       running. The core leaves reset two or three cycles after it rises.
   * - ``ahb_hresetn``
     - Fabric reset (HRESETn)
     - Synchronous to ``hclk``, released on an ``hclk`` edge as AHB-Lite
       requires, with ``hclk`` running.
   * - ``scan_en``
     - Scan enable of the test controller
     - 0 in functional mode.

After a core reset the block takes about 80 ``clk`` cycles, mostly its
64-cycle reset walk, before ``fetch_ready`` rises.

3 Port timing
=============

The external delays below are the time that the core may use outside the
block, against the mean clock arrival at the block's port registers. The
block meets its own part of each cycle with these.

=====================  ======  =====  =========  ==========
Ports                  Side    Clock  Input      Output
=====================  ======  =====  =========  ==========
``fetch_*``            North   clk    410 ps     455 ps
``fill_*``             West    clk    365 ps     455 ps
``flush_*``            East    clk    500 ps
``rename_*``           East    clk    500 ps     455 ps
``l2fill_in_*``        South   clk    365 ps
``l2fill_out_*``       North   clk               365 ps
``ahb_*``              South   hclk   1.0 ns     1.0 ns
Others                 South   clk    500 ps     455 ps
=====================  ======  =====  =========  ==========

The block is timed with each input driven by ``BUFx4_ASAP7_75t_R`` and each
output loaded with 4 fF. The core drives each input at least as strongly
and buffers each output close to its pin. In scan shift every port has 2.5
ns each way.

4 Pins
======

The pins are on the following sides and layers. Their spans are given in
"Macro-op cache: design specification", section 10.4.

=====================================================  ======  ==========================
Ports                                                  Side    Layers
=====================================================  ======  ==========================
``fetch_*``                                            North   M5 and M7
``l2fill_out_*``                                       North   M5 and M7, x 95 to 140 um
``fill_*``                                             West    M4 and M6
``rename_*``, ``flush_*``                              East    M4 and M6
``l2fill_in_*``                                        South   M5 and M7, x 95 to 140 um
``ahb_*``, ``scan_*``, ``clk``, ``hclk``, ``rst_n``    South   M5 and M7
``VDD``, ``VSS``                                       Top     M7 straps, full height
=====================================================  ======  ==========================

The L2 fill bus enters and leaves in the same 45 um corridor, so the core
routes it straight through from south to north.

5 Power
=======

The supply pins ``VDD`` and ``VSS`` are the block's vertical M7 straps, at
0.70 V nominal. Their positions are in the LEF. The block's static drop is at
most 3% of 0.70 V, 21 mV on each net, counted from these straps at the
workload's power with 2.0 mW for each data macro and 0.4 mW for each tag or
metadata macro. The drop of the core's grid to the straps adds to it and
must fit in the core's own share of the chip's limit.

The stack has no layer above M7, so the core feeds the straps along their
length, from its bumps or at many points of its own M7 grid. Fed from the
north and south ends only, the straps alone would drop about 50 mV at the
block's centre at the planning figure of 60 mW ("Macro-op cache: design
specification", section 11.3), even with the full 25% of M7 tracks. That is
more than the block's whole budget.

6 Layers
========

The block uses M1 to M7 only. Its GDS and LEF hold no shape on M8, M9, V7 or
V8. Every view is made against the seven-layer technology LEF, which the
layer-trimming script builds from the kit's by removing only those layers,
so the kit's rule decks apply unchanged. The block's abstract obstructs M1
to M7 over its whole area, so no core signal crosses it.

7 Hand-off views
================

``make views`` builds every view of the routed block into one folder,
``build/views``. It checks the GDS and LEF there for shapes on M8, M9, V7 and
V8, and the LEF for ``VDD`` and ``VSS`` pins on the M7 straps. The folder
holds the files below.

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
     - The block's own constraints. They read the sign-off command's helper
       for the mean clock arrival.
     - ``func`` and ``shift``
   * - Manifest
     - ``manifest.txt``
     - Size and SHA-256 of each file above, and the commit that built them,
       marked ``-dirty`` when the work tree had changes.
     -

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

After these parts no group differed by more than 1.3 ps at either corner.
The check has no generated clock to account for, since the block has none.

A top that times the block through its Liberty view must therefore count
the port budgets of section 3 from the block's mean clock arrival, not from
the clock pin. The view's arcs hold the insertion delay.

The bound on ``rst_n`` (``set_max_delay -ignore_clock_latency``) is the one
path that the view cannot carry. Its setup arc holds the clock tree inside
the block, 378 ps at SS and 204 ps at FF, so a top that applies the same
bound through the view sees that much more slack than the flat block has.
In the flat block the bound leaves 842 ps at SS. The check takes this part
from the flat block's clock arrival at the synchronizer.

8 Scan
======

The block has 29 scan chains that do not mix clocks. They connect as
follows.

=======================================  =======  ====================================
Ports                                    Clock    Chains
=======================================  =======  ====================================
``scan_in[27:0]``, ``scan_out[27:0]``    clk      28 core chains of 579 or 580 flops
``scan_in[28]``, ``scan_out[28]``        hclk     One fabric chain of 94 flops
=======================================  =======  ====================================

In shift mode ``scan_en`` is 1 and the tester drives ``clk`` and ``hclk`` at
100 MHz. ``scan_en`` also forces every clock gate of the block open, so all
chains shift. The first stages of the four synchronizers are not scanned.
The SRAM macros have no test logic in the block.

9 Open items
============

The sign-off status of the block, with every figure not yet met, is given in
the README.
