.. ===========================================================================
.. 24_input_pin_buffers.rst    Input first cells at their pins, trial w
.. ===========================================================================

==================================================================
Run 24: input ports buffered at their pins, trial w
==================================================================

1 Starting point
================

Run 22 stopped at the project's abstract check at the fast corner: the
Liberty view read the fill bus's hold 4.9 ps better than the flat block
explains, on ``l2fill_in_data[12]``, whose first cell, a repair buffer,
stood 9.5 ps of wire from the pin. Trial v kept the nets between the ports
and their buffers untouched and moved the residual to a setup path of the
same group, ``l2fill_in_valid`` into the enable of the clock gate
``u_passthrough.u_gate_a``, 6.7 ps the other way ("Run 22: third clean run
of release 2.0's layout, stopped by its views").

2 Cause
=======

Both residuals have one cause. Timed afterwards on trial v, the path from
``l2fill_in_valid`` shows the port net running to a buffer 127 um from
the pin: the SDC's driving cell takes 19.85 ps into the view's lumped 24.68
fF and 9.53 ps into the routed net, and the wire adds 22.8 ps inside the
block, which the view folds into its setup arc with another input slew.

The first cells of every input port were then measured on the placed and
routed databases of trial v and of run 22, as the distance from the pin to
the farthest cell on the port's net:

===================  =====  ==========  ==========  =========
Inputs               Count  Median      Largest     First cell
===================  =====  ==========  ==========  =========
``fill_mop``         512    36.7 um     51.4 um     port buffer
``l2fill_in_data``   559    2.9 um      105.9 um    port buffer or repair buffer
``l2fill_in_valid``  1      80.9 um     80.9 um     repair buffer
all others           143    under 10 um             port buffer
===================  =====  ==========  ==========  =========

About 100 inputs of the fill bus had a repair buffer (``rebuffer*``) as
their only load after placement, 21 to 82 um from the pin. The timed global
placement leaves these buffers, and the port buffering passes over an
input that already drives a buffer, so these inputs never got a buffer at
the pin. The ``fill_mop`` inputs reach the block along the west edge in
front of the data arrays, whose first free rows lie about 37 um in; their
port buffers stand there, and their residuals stayed within 2 ps in every
run.

3 Change (trial w)
==================

In the placement stage, an input that the port buffering passed over gets
a buffer at its pin where its first cell stands beyond
``PORT_FIRST_CELL_REACH`` (10 um): 100 inputs. The nets between the ports
and their buffers are then ``dont_touch``, so that no repair moves a first
cell away again (trial v's change). The changed placement gave the clock
tree stage a tree in which one SRAM's buffer, once hung, left no tap under
the slew limit within reach, and the stage stopped; the SRAM buffer now
keeps the tap that it was first given when no other qualifies.

4 Results
=========

Trial w was built from trial u's synthesized netlist to finish at 8
threads in a trial build folder, and repeated byte for byte by the
clean run that followed (run 25; routed DEF md5 44b3721a).

The abstract check passed at both corners. Its largest residual at the
fast corner was 1.0 ps (``fill_*`` in hold), and the fill bus's rows read:

::

    Group              Clock      Check       Abstract      Flat Difference  Reference    CRPR Own clock  Residual  Result
    l2fill_*           core_clk   in setup       538.8     300.8      238.0      235.5     0.0       2.7      -0.3  ok
    l2fill_*           core_clk   in hold       -180.6      24.4     -205.0     -202.1     0.0      -3.3       0.4  ok
    check abstract: pass, every group within 2.0 ps at the slow corner
    check abstract: pass, every group within 2.0 ps at the fast corner

The sign-off command's slack and power checks on the same build
(``signoff run signoff/macro_op_cache.toml --only slack,clocks,power -j
8``): slack 36 of 36 items and power 4 of 4 items passed; the run was
stopped in its clocks check, unfinished, when run 25's sign-off began, so
that run 25's memory figure would be its own. Worst slack by mode and
corner, read from its timing tables:

=====  =============  ==========  ==========  ==========
Mode   Check          SS          TT          FF
=====  =============  ==========  ==========  ==========
func   setup          +26.1 ps    +137.9 ps   +190.8 ps
func   hold           +7.0 ps     +11.1 ps    +5.1 ps
shift  setup          +514.6 ps   +646.7 ps   +720.3 ps
shift  hold           +7.0 ps     +11.1 ps    +5.1 ps
=====  =============  ==========  ==========  ==========

The worst setup endpoint is ``lookup.skid_valid_q`` from ``flush_thread``;
the worst hold endpoint is ``wd_in[57]`` of way 7's data array.

Figures of the project's checks on trial w, against trial u of run 21:

=================================  ============  ============
Figure                             Trial u       Trial w
=================================  ============  ============
Flow's finish, setup (SS)          +20.5 ps      +22.5 ps
Flow's finish, hold (FF)           +6.1 ps       +6.0 ps
Sign-off, setup (SS)               +16.9 ps      +26.1 ps
Sign-off, hold (FF)                +6.1 ps       +5.1 ps
Hold cells (SI, D, SRAM, other)    1,684         2,033 (113, 1,496, 304, 120)
Cell area without spares           12,196.7 um2  12,223.1 um2
Clock-pin slew, gates (TT)         42.5 ps       52.0 ps
Clock-pin slew, registers (TT)     32.3 ps       54.5 ps
Clock-pin slew, spare flops (TT)   27.4 ps       23.3 ps
Clock-pin slew, SRAMs (TT)         22.0 ps       22.4 ps
SLVT share without spares          2.3%          1.8%
Spares' worst distance             14.65 um      14.62 um
=================================  ============  ============

The placement change reshaped the clock tree: the registers' mean arrival
fell from 463.7 to 437.3 ps at the slow corner, the SRAM clocks now
arrive between 384.1 and 570.5 ps (run 22: 403.4 to 484.5 ps), and 349
more hold cells were added, most at data inputs, still under the target of
2,600. Hold at the fast corner sits 0.1 ps over the goal of +5 ps.

5 Not done
==========

- The sign-off's clock check on trial w is reported with the clean run
  (run 25).
- Which SRAM clock arrivals cost the added hold cells was not traced.
