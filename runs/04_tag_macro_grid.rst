.. ===========================================================================
.. 04_tag_macro_grid.rst    Failed grid change over the tag macros
.. ===========================================================================

=================================================
Run 4: M5 straps over the tag and metadata macros
=================================================

The sign-off run on run 3 failed static IR drop, with every other
layout check passing:

::

    FAIL  ir   fail drop/VDD: 4.9934 % (at most 3), 35 mV at u_window_lookup.gen_way[7].meta_array.memory (79.543, 223.92)
               fail drop/VSS: 5.0776 % (at most 3), 35.5 mV at u_window_lookup.gen_way[0].tag_array.memory (12.121, 214.752)

The drop map of that run puts every node over 15 mV in the north strip, at
the tag and metadata towers; the data columns and the east half stay under
5 mV. Inside the bounding box of metadata way 7 a single M5 strap of the
core grid crosses the macro, and its one M5-M6 via stack carries 2.9 mA,
feeding the tag macro beside it and the cells around both. The core grid's
M5 pitch (5.4 um a net) is as wide as the metadata macro.

Run 4 gave the tag and metadata macros a macro grid of their own. A first
form with M5 and M6 straps and its own M6-M7 connection left 16 V6 cut
spacing violations at the grid edges after detailed routing. The second
form, M5 straps at 1.08 um joined to M6, routed clean (setup +5.8 ps, hold
+12.4 ps), but the drop rose:

::

    FAIL  ir   fail drop/VDD: 13.188 % (at most 3), 92.3 mV at u_window_lookup.gen_way[4].tag_array.memory (12.121, 233.28)
               fail drop/VSS: 14.453 % (at most 3), 101 mV at u_window_lookup.gen_way[2].tag_array.memory (56.509, 214.752)

The worst nodes are again the tag and metadata macros, now at three times
the drop. The most likely cause, not yet confirmed by a look at the vias,
is that the macro grid's M5-M6 connection only joins shapes of its own
grid, which has no M6, while the core grid's M5 straps over those macros
gave way to the macro grid's; the towers then hang on their M4 pins. The
change was taken back, and run 3 stays the layout of record.

==============  ========  ========
Figure          Run 3     Run 4
==============  ========  ========
VDD drop (mV)   35.0      92.3
VSS drop (mV)   35.5      101
WNS (ps)        +6.3      +5.8
Hold (ps)       +12.4     +12.4
==============  ========  ========

The cause stands: the towers need more M5-M6 paths than the core grid's
pitch gives them. The next attempt keeps the core grid over the macros and
adds M5 straps between its own, or lays M6 straps of the tag grid on the
core grid's M6 pitch so that their V6 arrays cannot meet. Neither has been
run.
