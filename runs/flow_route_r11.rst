..
   ==========================================================================
   flow_route_r11.rst
   Route of the new grid: global route, detailed route with snapshots, and
   sign-off of the grid on a snapshot
   ==========================================================================

Route of the new grid and sign-off of the grid on a snapshot
============================================================

The build folder ``build/flow`` holds the rebuild with the M6 strap pairs
over the macros (commit 7f2d7c0, RTL bf0b070) through the clock tree
(``flow_cts_r11``). Every run below starts from it, with ``make`` on 14
threads, unless it says otherwise.

1. Global route
---------------

``make build/flow/5_1_global_route.odb FLOW_THREADS=14`` (commit bfba698):
31.8 minutes, 5.0 GB, 0 overflow, 32.5% of the route resource used (0.15
adjustment on every layer, as ``flow_route_r9``). Slack on the stage's
global-route estimate:

=======  ==============  =========  =========
Corner   Setup WNS       TNS        Hold WNS
=======  ==============  =========  =========
SS       -60.6 ps        -16.2 ns   -8.1 ps
FF       +194.8 ps       0          -8.1 ps
=======  ==============  =========  =========

The old grid read -62.0 ps at SS here (``flow_route_r9``): the grid change
costs the logic nothing.

2. Detailed route with snapshots
--------------------------------

``make build/flow/5_2_detail_route.odb FLOW_THREADS=14
FLOW_DRT_SNAPSHOTS=build/flow/drt_snapshots`` started at 05:25. The
router's count after each iteration, from its log:

=========  ===========  =========  ============================================
Iteration  Violations   Minutes    Note
=========  ===========  =========  ============================================
0          117,598      41.4       peak 47.8 GB; 115,651 on the old grid
1          37,200       61.5       37,577 on the old grid
2          34,577       44.0       33,154 on the old grid
=========  ===========  =========  ============================================

After the first iteration the largest classes were end-of-line keep-out
(46,572, 30,924 of them on M2), shorts (23,269, 12,291 on M2) and metal
spacing (14,382, 6,911 on M3), as on the old grid.

3. A snapshot taken as the route, and the grid's sign-off
---------------------------------------------------------

``FLOW_DRT_END_ITER=-1`` (new, commit 0e631ba) takes the wires of the
snapshot named by ``FLOW_DRT_RESUME`` as the route without running the
router, so that a route that a session cannot finish still reaches the
final views. The router's own checker (``drt::check_drc``) was tried for
the marker count first and held 46 GB after ten minutes on two threads, so
it was stopped and the count is left to the sign-off's routing check. The
stage took 5 minutes on the snapshot after iteration 0, the final stage 1
and the GDS half a minute (``gds_check``: PASS), in the scratch folder
``build/flow_r11_take0`` (``FLOW_ECO=0``).

``signoff run signoff/skipper_rsu.toml --only ir,grid,macros,drc,lvs -D
flow_build=build/flow_r11_take0 -j 2`` beside the router:

=======  =====================================================================
Check    Result
=======  =====================================================================
grid     pass, 7 of 7
macros   pass, 7 of 7
ir       drop items pass: VDD 1.21% (8.5 mV, worst at the macros of banks 2
         and 3), VSS 2.45% (17.2 mV, worst at a clock buffer at 159.8,
         113.4 um, in the rows below the macros); no node over 3% on either net;
         average 1.5 mV. The check failed only on its pending row, now
         removed. It read 10.9% and 10.7% on the old grid (``flow_route_r10``).
lvs      open: 5,492 shorts, 0 of 222,112 nets open; the other six items
         pass (5,485 shorts on the old grid's first-iteration route)
drc      open: 4,035 judged markers in 23 rules on 168 of the 840 windows
         (3,798 in 22 on the old grid): M4.AUX.3 1,162, M4.S.1 1,038,
         M4.S.2 910, upper via spacing V4 to V6 505 (493 before); 93,458
         more in 16 rules that stock blocks break too, not judged
=======  =====================================================================

The drop probe of ``flow_route_r10`` (OpenROAD's own analysis, placed
database) had foretold 1.31%; the sign-off reads 1.21% on VDD. The run took
70 minutes on two threads; the checks ended after 9 (grid), 20 (macros),
24 (lvs), 31 (ir) and 69 minutes (drc). The V6
spacing markers (174) lie scattered on signal vias, as on the old grid
(172), not in the new M6-M7 via arrays over the macros: the grid change
adds no judged marker of its own that this sample of windows shows.

4. Clock pin slew
-----------------

The whole run ``flow_route_r10`` read clock slew at TT up to 104.6 ps
against 60 ps on 197 clock pins. On its timing tables every clock pin's TT
slew is at most 0.95 of its SS slew, so SS at 60 ps holds TT under 57 ps;
349 clock pins are over 60 ps at SS. All 349 hang on 60 nets driven by
tree buffers: the eight macro clock drivers (BUFx4, one load, 63 ps at SS)
and 52 leaf nets of 2 to 17 loads, mostly under the gated branches, whose
loads are spread over tens of microns. On the tree's own database
(``4_2_cts.odb``, placement estimate, clock wires as M5) 687 clock pins are
over 55 ps at SS, the worst 146.5 ps on a BUFx12 with 17 loads
(``u_decode.g_d_slice[4]``): the leaf clusters, not the route, set the slew.

A repair step for the ECO stage was written and run on the extracted
first-iteration route of ``flow_route_r10`` (scratch folder, not the
flow): each multi-load net over the limit gets up to three twins of its
buffer on the same input net, each taking a run of the loads along the
net's longer side; a single load gets the next buffer size. It found the
same 349 pins on 60 nets (the ECO's timing agrees with the sign-off's
there) and made 52 twins and 8 upsizes in 4 minutes. But the ECO stage
reads the sign-off's parasitics, and nets that an edit changes have none
until they are routed again (the same holds for the cells that repair adds,
warning EST-0027). Right after the step, hold read -47.5 ps at SS (from
-10.4): the twins' loads lost their wire delay on paper. Per-net estimates
(``est::estimate_parasitic_net`` after ``est::set_parasitics_src``) changed
nothing, and the resizer then stopped on EST-0104 (inconsistent parasitics
state). Hold repair on those figures would add buffers for misses that the
route would not have, so the step is not in the flow.

Upsizing alone, measured the same way on the sign-off's parasitics (which
stay valid when only the driver changes), is not enough: with every one of
the 60 drivers made a BUFx16f, 207 pins stay over 60 ps at SS, and with
BUFx24, 181 (worst 102 ps). The leaf wires, not the drivers, set the slew.

The place for the fix is the tree stage, where the placement estimate is
valid after every edit and the post-tree repair sees the result. The same
step, run three times on the tree's database with the placement estimate
re-made after each pass (scratch run, limit 55 ps at SS, detailed placement
after each pass):

=======  ======  =========================  ===============  ===============
Pass     Twins   Clock pins over 55 ps SS   Setup SS (TNS)   Hold SS / FF
=======  ======  =========================  ===============  ===============
before   0       687, worst 161.5 ps        -57.6 (-8.2 ns)  +8.3 / -2.0 ps
1        129     123, worst 120.9 ps        -56.7 (-16.8)    -13.6 / -19.9
2        185     28, worst 77.8 ps          -56.6 (-16.9)    -13.6 / -23.7
3        198     11, worst 73.7 ps          -56.6 (-16.9)    -13.6 / -28.0
=======  ======  =========================  ===============  ===============

The hold misses that the twins make are for the post-tree repair that
follows in the tree stage. A change to the tree stage reruns the global
and detailed route, so it waits for the next rebuild rather than discard
the route in progress; the route also shows how the tree's clock
figures look on finished wires, which the first-iteration route could not
(its skew read 180 ps at SS against 126 ps on the estimate).

5. The VDD to VSS short in LVS
------------------------------

The whole run ``flow_route_r10`` listed one short as "VDD to VSS to
_000028_ to _000032_", and the run of section 3 lists "VDD to VSS to
_000054_ to _000095_": in each, the group that joins the two supplies holds
two signal nets as well, and the routing check of ``flow_route_r10`` lists
``_000028_`` against VDD on M3 (72.8, 46.7 um). So the unfinished route's
signal wires touch both supplies. Whether the supplies also touch directly
has not been traced; the grid is unchanged between the two runs except over
the macros, and the short's partners changed with the route.

6. Not done
-----------

NOT_DONE
