..
   ==========================================================================
   flow_route_r17.rst
   Global-route guides for the detailed router: CUGR and held-back layers
   ==========================================================================

Global-route guides for the detailed router
===========================================

The detailed route cannot end inside one session on this machine: the
router's first two iterations took 76.7 and 107.6 minutes on 14 threads in
``detail_route_r16``, and ``detail_route_r14`` needed thirteen iterations
(4 h 32 min on a faster machine) to reach 927 violations. The first
iteration's count, and so the time of the iterations after it, comes from
M2 pin access across the whole block (29,520 end-of-line keep-out and
11,091 shorts on M2 of 107,064). This run looks at the guides that the
global route hands to the router, since the guides set how much wire the
router must fit on M2 and M3 beside the cell pins.

All trials start from the tree and repair database of ``flow_cts_r16_split``
(the flow as committed at f63a8d2, built on 6 threads) and run outside
``make`` into build folders of their own. Timing is on global-route
parasitics, SS with the slow scene and FF with the fast one, 5% derates and
10% on the macros.

1. CUGR in place of FastRoute
-----------------------------

OpenROAD's ``global_route -use_cugr`` runs CUGR, a global router whose
cost model aims at detailed routability, and a public report on the
OpenROAD issue tracker found it better than a tuned FastRoute for the
detailed router's time. Trial ``global_route_r17_cugr``: the flow's global
route stage with ``-use_cugr`` in place of ``-congestion_iterations 30
-resistance_aware`` (3 threads; the congestion table check taken out, since
CUGR prints none).

==========================================  ====================  ====================
Figure                                      FastRoute             CUGR
==========================================  ====================  ====================
Router time                                 85.9 min (6 threads)  1.1 min (3 threads)
Stage time                                  108 min               5.3 min
Overflow                                    0                     158,656 (own model;
                                                                  60,859 nets)
Wire length                                 2,614,556 um          2,793,707 um
Setup WNS / TNS at SS                       -59.8 ps / -9.3 ns    -587.2 ps / -249.9 ns
Setup WNS at FF                             +216.5 ps             -74.4 ps
Hold WNS at SS / FF                         -8.9 / -14.4 ps       -231.7 / -245.0 ps
==========================================  ====================  ====================

CUGR rated the block as overflowing (least resource -12.96 at its
bottleneck, layer index 3) and
its routes carry detours: on its estimate a net of fanout one loads an
AO21x1 with 54.1 fF, and a clock buffer of the response stage's gated
branch drives 105 fF, which moves that branch's arrival by 260 ps and sets
the worst hold path (-224.1 ps at FF). Read back from the database, its
guides leave pins without a route for the parasitics estimate (EST-0026 on
more than 1,000 pins). The guides are not fit for timing, so no router
iteration was run on them, and the flow keeps FastRoute.

2. Detailed route of the committed flow, first iteration
--------------------------------------------------------

Run ``detail_route_r17``: the flow's detailed route stage on the global
route of ``flow_cts_r16_split`` (FastRoute, all layers at 0.15), which is
the flow as committed, 12 threads, jemalloc, with a marker file after every
iteration (``-drc_report_iter_step 1`` in a copy of the stage script) and
a snapshot after each; a global-route trial ran beside it on 3 threads.
Its first iteration, against ``detail_route_r16`` (the same placement and
hold repair without the leaf split)::

   [INFO DRT-0199]   Number of violations = 107461.
   Viol/Layer          M1     M2     V2     M3     V3     M4     V4     M5     V5     M6     V6     M7
   Corner Spacing       0      1      0      0      0      0      0      0      0      0      0      0
   CutSpcTbl            0      0      0      0   1134      0    521      0    684      0    654      0
   EOL                  0   6290      0   1634      0   1020      0    163      0    140      0     28
   Metal Spacing      432   2780      0   6084      0   1893      0    314      0   1158      0    160
   Recheck             22   9341      0   6548      0   2240      0   1019      0    530      0     72
   Short                0  10960    433   3160     68   2648     96    541    136   1886     81    413
   eolKeepOut           0  29877      0   5371      0   5480      0    789      0    576      0     84
   [INFO DRT-0267] cpu time = 15:40:19, elapsed time = 01:23:48, memory = 3994.02 (MB), peak = 45084.71 (MB)

The leaf split (400 clock buffers more, 302 moved) leaves the first
iteration where it was: 107,461 against 107,064 violations, M2 end-of-line
keep-out 29,877 against 29,520, M2 shorts 10,960 against 11,091, 15.7
against 16.0 CPU hours. The router writes no marker file after its first
iteration even when asked for one after every iteration, so the first
iteration's markers cannot be placed on the die from this run.

3. Global route with M2 and M3 held back
----------------------------------------

A public report on the OpenROAD issue tracker found the detailed route
three times faster on guides with the layers held back to 0.5 than on the
default ones, and the first iteration's markers sit on M2. Since
``flow_placement_r15`` the placer rates congestion with M2 held back to
0.35 and M3 to 0.25 and spreads cells for them, while the global route
still gives every layer 0.15. Trial ``global_route_r17_adj``: the flow's
global route stage with the placer's figures (M2 0.35, M3 0.25, M4 to M7
0.15), on 3 threads beside the router, with a limit of 170 minutes.

It did not end: the limit stopped it after 2 h 50 min, in its congestion
iterations (the router prints its table only at the end, so the overflow
it reached is not known). The stage with all layers at 0.15 took 108
minutes on the same database and machine (6 threads, also beside other
runs), with 17 of its 30 congestion iterations. As on the placement of
``flow_route_r9`` (0.45/0.30 and 0.65/0.50, not ended after 3 hours),
FastRoute does not fit this block's wires into M2 and M3 held back by this
much, even on the placement that was spread for it.
