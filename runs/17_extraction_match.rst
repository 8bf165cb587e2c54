.. ===========================================================================
.. 17_extraction_match.rst    Flow extraction matched to the sign-off's
.. ===========================================================================

===================================================
Run 17: the flow's extraction matched to sign-off
===================================================

1 Cause
=======

Release 1.1's routed database (``7_finish.odb``, md5 18f79fa8) was extracted
by the flow at finish and by ``signoff run signoff/macro_op_cache.toml
--only parasitics,slack -j 3 -D layout=base11``, and the two SPEF files were
compared net by net with ``scripts/compare_spef.py``. Total capacitance is
the sum of the ``*D_NET`` totals, so that a coupling counts once in each of
its two nets. On the same layout both sides hold the same 75,494 nets (the
sign-off leaves out 24 unread input ports with no wire) and the same
resistance to within 2%, but the flow's capacitance is higher on nearly
every net:

::

    flow       nets   75494  total   211.96 pF  ground   129.60 pF  coupling    82.36 pF
    reference  nets   75470  total   190.76 pF  ground    71.69 pF  coupling   119.07 pF
      all                            75470   211.959   190.757   1.111   1.074   1.214   1.448
    total ratio 1.1111 (+11.1 %), median per-net ratio 1.2140 (+21.4 %)

The 10th percentile of the per-net ratio is 1.07, so the excess is no
matter of a few nets. A least-squares fit of each net's capacitance over
its routed length by layer and its vias (``--def``) gives the router's
extractor 0.231 fF/um on M2 and 0.178 on M3 against the sign-off's 0.205
and 0.147, and 0.166 on M7 against 0.179, so the two engines read the kit's
rules with different models of neighbours and surrounding layers. Rules
file, model index, via resistance and coupling threshold were the same on
both sides. The router's extractor takes options for context depth,
coupling reach, threshold, engine version and more. About a dozen option
sets left its result unchanged, and of the 21 that changed it ("Tools",
section Steps) the two that met both capacitance bars read the worst setup
3.4 to 7.1 ps more optimistic than the sign-off.

An older sign-off SPEF kept in the build folder, with 89,711 nets and
184.91 pF, turned out to be of another layout. It names 17,453 hold cells, release 1.0's
count, against release 1.1's 3,566, so that most of its 14,193 further nets
belong to the 13,887 further hold cells. Only 48,880 of the 74,608 nets
that both files name have the same pins in both. Every figure below uses the sign-off's extraction of
release 1.1's own layout.

2 Fix
=====

The routed stages are extracted in OpenRCX, an open tool standing in for
the step at which the router's extractor was seen to fail. ``extract_routed``
in the layout settings runs ``flow/extract.tcl`` in a session of its own on
the stage's DEF, with the kit's ``rcx_patterns.rules``, model index 0
(``EXTRACTION_MODEL_INDEX``) and the cut resistances of the kit's file
(V1 to V3 17.2 ohm, V4 and V5 11.8, V6 8.2), which are those of the
sign-off. The header's date is cleared, so that a layout always gives the
same file. The route stage's reports, both extractions of the ECO stage's
repair loop and the finish stage's SPEF files use it. Both corners get the
one file, as in the sign-off. Two runs on release 1.1's DEF gave the same
file (md5 9a7c5ffc), and it equals the sign-off's ``SS.spef`` line for
line after the date. An extraction takes 71 s and 0.7 GB.

3 Results
=========

The table compares the flow before and after the fix with the sign-off on
release 1.1's layout. Capacitance is from ``scripts/compare_spef.py``
against the sign-off's SS and FF files, slack in ps from
``flow/corner_slack.tcl`` (the flow's timer, one corner loaded), and the
sign-off's figures from its ``report.json`` of the run named in section 1.

==============  ========  ========  =========  ======  ======  ======  ======
Extraction      Flow SS   Flow FF   Median     Setup   Setup   Hold    Hold
                (pF)      (pF)      ratio      SS      SS      FF      FF
                                               func    shift   func    shift
==============  ========  ========  =========  ======  ======  ======  ======
Flow before     211.96    211.96    1.214      +18.9   +477.9  +14.9   +14.9
Flow after      190.76    190.76    1.000      +20.5   +493.9  +10.5   +10.5
Sign-off        190.76    190.76    reference  +20.9   +494.1  +10.6   +10.6
==============  ========  ========  =========  ======  ======  ======  ======

Before the fix the flow read hold 4.3 ps more optimistic than the sign-off
in both modes, and setup 2.0 ps (func) and 16.2 ps (shift) more pessimistic.
After it every figure lies within 0.4 ps. The flow's timer on the
sign-off's own SPEF gives the same +20.5, +493.9, +10.5 and +10.5 ps, so the
remaining 0.4 ps is the timers', not the extraction's.

The flow was also rebuilt from this branch at 4 threads, before and after
the fix (``make finish THREADS=4``). Floorplan to route are the same in both
(5_route.def sha256 edb880d4). On that route stage the router's extraction
read -157.1 ps setup and +1.3 ps hold, OpenRCX -127.9 and -4.2 (both
corners loaded, the stage's own report). With the ECO stage's margins
unchanged (15 ps of setup and of hold), the ECO now repairs against
parasitics that read hold 4 to 6 ps lower. It added 4,767 hold cells
against 4,016, and the finish stage reads +13.6 ps setup and +10.4 ps hold
(``make slack-stages SLACK_STAGES=7_finish``) against +18.9 and +9.3 on
the earlier layout's own OpenRCX extraction.

The sign-off was run on the rebuilt layout after the fix as well
(``signoff run signoff/macro_op_cache.toml --only parasitics,slack -j 3
-D layout=layout --out build/signoff/after``). ``make compare-spef`` found
its SPEF and the flow's equal, 192.78 pF on 77,935 nets in both. The table
gives the slack of both timers on that layout, in ps.

===========  ==========  ===========  =========  ==========
Timer        Setup SS    Setup SS     Hold FF    Hold FF
             func        shift        func       shift
===========  ==========  ===========  =========  ==========
Flow         +13.6       +569.0       +10.4      +10.4
Sign-off     +13.8       +575.1       +11.1      +11.1
===========  ==========  ===========  =========  ==========

Setup in shift mode differs by 6.1 ps with the same parasitics. The flow's
worst end there is ``u_xing_core.payload_q[10]`` on a rising D, a bound of
the clock crossing, at +569.0 ps, where the sign-off reads that end no
lower than +581.4 ps, so the two timers differ on that arc.

4 Slack by stage
================

The estimates of the earlier stages were compared with the extraction on
one netlist and placement, release 1.1's final layout, so that repair
between stages does not enter. ``flow/corner_slack.tcl`` wrote every end's
slack with the placement estimate, the global-route estimate (routed anew
in the session), the router's extraction and OpenRCX, and
``scripts/compare_endpoints.py`` took the difference end by end on the
17,737 ends with less than 30 ps of hold at FF. Shift mode gave the same
hold figures as func.

=====================  ======  ======  ==========================
Parasitics             Setup   Hold    Hold minus OpenRCX's, by
                       SS      FF      end (p1 / median / p99)
                       func    func
=====================  ======  ======  ==========================
Placement estimate     -21.4   +6.6    -8.4 / +0.3 / +6.6
Global-route estimate  +9.5    +3.7    -3.9 / +0.5 / +8.1
Router's extraction    +18.9   +14.9   0.0 / +0.6 / +4.8
OpenRCX                +20.5   +10.5   (reference)
=====================  ======  ======  ==========================

The worst hold of the design reads lower at placement and global route
than after extraction, but single ends read up to 6.6 and 8.1 ps higher.
A hold margin for a stage can be taken as the sign-off target (+5 ps at FF,
"Macro-op cache: plan of the full-layer re-spin to 2.0", section 7) plus
the 99th percentile of that stage's excess: about 12 ps for repair on the
placement estimate (placement and the tree) and 13 ps at global route,
against 10 ps now. The ECO stage now reads hold as the sign-off does, so
its margin needs the target and the 0.4 to 0.7 ps left between the timers,
about 6 ps against the 15 ps that was kept for the old optimism.

The stages' own databases of the 4-thread rebuild, each with its own
estimate (``make slack-stages LAYOUT_DIR=build/before_layout``), read as
follows in func mode. Hold at placement is with ideal clocks.

============================  ======  ======
Stage                         Setup   Hold
                              SS      FF
============================  ======  ======
Placement                     -21.5   -0.7
Clock tree                    +1.5    +10.0
Global route                  -132.1  +7.2
Finish, router's extraction   +15.0   +10.8
Finish, OpenRCX               +18.9   +9.3
============================  ======  ======

5 Not done or unchecked
=======================

- The margins above are from one layout and from the worst end and the
  1st and 99th percentiles of one set of ends. The margins that the flow
  uses were then set from trials on release 2.0's layout ("Run 18: base
  layout of release 2.0 and its trials").
- The ECO flow (``flow/eco``) extracted with the router's own engine in its
  route and repair stages until it was moved to OpenRCX after this run.
- The 6.1 ps between the timers on the shift-mode crossing bound of the
  rebuilt layout was not traced further.
- Setup-side percentiles rest on 19 ends under 30 ps and are left out.
- The router's extraction options were tried on release 1.1's layout only.
