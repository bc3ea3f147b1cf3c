..
   ==========================================================================
   flow_route_r15.rst
   Placement spread at the router's hot spot, hold margin and route
   ==========================================================================

Placement spread at the router's hot spot, hold margin and route
================================================================

The detailed route of ``flow_cts_r14`` did not end: after 13 iterations
(4 h 32 min on 14 threads) 927 violations were left, nearly all in one
window west of the die's centre, and each iteration took longer while the
count fell by about a quarter. This run changes the placement so that the
window is not crowded, lowers the hold margin at the tree stage, and routes
again from a rebuilt placement in ``build/flow`` (commit of this record,
14 threads). Timing is on placement parasitics up to the global route, SS
with the slow scene and FF with the fast one, 5% derates and 10% on the
macros.

1. Cause of the hot spot
------------------------

The window x 160 to 200 um, y 60 to 80 um held 2,269 of the 3,758 router
markers after the sixth iteration (``flow_cts_r14``, section 5). Two probes
of the committed databases of that run describe it.

Cells per 10 um bin on the detailed placement (``3_3_detail_place.odb``,
cells only, taps and fill left out):

==================================  ==================
Figure                              ``flow_cts_r14``
==================================  ==================
Highest bins (cell area over bin)   0.55 to 0.58
Hot window, mean of its 8 bins      0.39
Hot window, cells                   3,046
==================================  ==================

Route guide length per 10 um bin and layer on the global route
(``5_1_global_route.odb``), in um:

=====  ==========  ==========  ================
Layer  Die mean    1% highest  Hot window mean
=====  ==========  ==========  ================
M2     1,385       2,867       2,874
M3     1,310       2,587       2,476
M4     666         2,088       1,873
M5     419         2,008       1,031
M6     476         1,521       1,215
M7     129         774         413
=====  ==========  ==========  ================

So the window is not full of cells (0.39 against 0.55 and more in the
fullest bins) but carries the highest wire demand of the die on M2 to M4.
Of the 4,689 nets with a guide in it, 2,455 have every pin inside it,
1,420 have some and 814 pass through. The global route at an adjustment of
0.15 fits that demand without overflow, and the router then has to find
pin access on M2 beside it.

The placer's routability mode did not see it either. Its estimate read the
most congested 0.5% of tiles at 0.80 of their capacity, under its target of
1.01, and it spread nothing::

   [INFO GPL-0043] Average top 0.5% routing congestion: 0.7973
   [INFO GPL-0047] Routability iteration weighted routing congestion: 0.7826
   [INFO GPL-0050] Weighted routing congestion is lower than target routing congestion(1.0100), end routability optimization.
   [INFO GPL-1012] Total routability artificial inflation: 0.00 (+0.00%)

2. Changes
----------

* ``flow/global_place.tcl``: the placer rates congestion with M2 held back
  to 0.35 and M3 to 0.25, and M4 to M7 at the global route's 0.15. M2 and
  M3 carry the M1 pins' access and the grid's via stacks down to the M2
  rails, which its estimate leaves out. The global route stage keeps its
  own 0.15.
* ``flow/cts.tcl``: hold is repaired with 5 ps of margin in place of 10.
  The scratch trial ``flow_cts_r14m5`` gave 14,592 and 0 hold buffers
  against 18,957 and 300, and the ECO stage repairs hold again on the
  extracted wires.
* ``flow/cts_tree.tcl``: on the new placement the gated branch balance
  stopped in its first round with ``[ERROR EST-0104] inconsistent parasitics
  state``. The round had removed delay cells by editing the database and
  then called ``insert_buffer``. Each round now removes first, estimates the
  parasitics again, and then inserts.

3. Placement
------------

With the held-back capacity the placer found congestion above its target
and inflated the cells of the fullest tiles over 12 rounds; it did not
reach the target and kept its least congested round::

   [INFO GPL-0043] Average top 0.5% routing congestion: 1.1759      (round 1)
   [INFO GPL-0047] Routability iteration weighted routing congestion: 1.0623   (round 11)
   [INFO GPL-0089] Routability finished. Reverting to minimal observed routing congestion, could not reach target.
   [INFO GPL-1012] Total routability artificial inflation: 995.21 (+3.15%)

The following table compares the placements.

==================================  ==================  ==================
Figure                              ``flow_cts_r14``    this run
==================================  ==================  ==================
Hot window, mean cell area per bin  0.39                0.24
Hot window, cells                   3,046               1,880
Highest bins                        0.55 to 0.58        0.56 to 0.59
HPWL after global placement         1.648e6 um          1.687e6 um (+2.4%)
Setup at SS after repair            +10.3 ps            +20.1 ps
Setup at SS, detailed placement     +12.5 ps            +18.6 ps
Global placement time               \-                  8.4 min
==================================  ==================  ==================

4. Clock tree
-------------

The tree stage (6.4 min) and the repair stage (11.5 min) ran on 14
threads. The following table compares the repair stage's figures.

==========================================  ====================  ====================
Figure                                      ``flow_cts_r14``      this run
==========================================  ====================  ====================
Hold buffers, ``func``                      18,957                14,521
Hold buffers, ``shift``                     300                   0
Setup WNS / TNS at SS after the stage       -66.0 ps / -9.6 ns    -100.6 ps / -4.8 ns
Setup WNS at FF                             +79.2 ps              +101.1 ps
Hold WNS at SS / FF after the stage         +8.2 / -2.8 ps        -3.2 / -9.1 ps
Scan hops between clock nets                5,341                 5,293
==========================================  ====================  ====================

The hold repair ends at +5.1 and +5.0 ps in ``func`` and at +5.1 and
+5.0 ps in ``shift``; the later setup repair of the stage takes some of it
back, as at 10 ps.

5. Global route
---------------

The global route ran on 14 threads in 25.2 minutes (34.1 in
``flow_cts_r14``) with no overflow::

   Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
   M2             1941223        867278           44.68%             0 /  0 /  0
   M3             2588344       1202058           46.44%             0 /  0 /  0
   M4             2034743        721391           35.45%             0 /  0 /  0
   M5             2103168        436209           20.74%             0 /  0 /  0
   M6             1512389        580559           38.39%             0 /  0 /  0
   M7             1503426        120020            7.98%             0 /  0 /  0
   Total         11683293       3927515           33.62%             0 /  0 /  0
   global_route       slow   setup WNS     -52.2 ps  TNS        -4.5 ns  hold WNS    -18.9 ps  TNS      -0.2 ns
   global_route       fast   setup WNS     239.3 ps  TNS         0.0 ns  hold WNS    -14.0 ps  TNS      -2.7 ns

Route guide length per 10 um bin, the probe of section 1 on the new global
route, in um:

=====  ====================  ====================  ====================
Layer  Hot window, r14       Hot window, this run  1% highest, this run
=====  ====================  ====================  ====================
M2     2,874                 2,365                 2,739
M3     2,476                 2,030                 2,409
M4     1,873                 1,784                 2,027
M5     1,031                 836                   1,941
M6     1,215                 1,262                 1,538
M7     413                   179                   496
=====  ====================  ====================  ====================

The window's demand on M2 and M3 falls by 18% and now lies below the 1%
highest bins of the die; the whole route is 0.45 points fuller (2,664,487
um of wire against 2,641,330). Setup at SS on the global route's estimate
reads -52.2 ps (TNS -4.5 ns) against -63.1 ps (-19.7 ns); hold reads
-18.9 and -14.0 ps against -7.5 and -4.7 ps, which the ECO stage repairs
on the extracted wires.

6. Scan enable pins in the ECO stage
------------------------------------

On route_r14s the sign-off's electrical check found 1,320 pins over the
0.32 ns slew limit at SS, the worst 1.118 ns on the SE pin of a clock gate
that the tree stage had cloned (``clone_1_u_scan_tree.u_m_control_gate.u_icg``).
A probe of that database (SPEF read, ``shift`` with the case on
``scan_en`` lifted) found that only 9 of the 1,320 are SE pins, on two
nets of the ``scan_en`` buffer tree that scan stitching built. Three of
them are clones, which kept the net of the gate that they copy: 169 to
218 um from its driver, against 57 to 65 um for the original gate. The
extracted resistance from the driver to the worst pin is 12.05 kOhm.
``repair_design`` in the ECO stage sees the violation on the extracted
slew, but places its buffers on a Steiner estimate that puts 5.5 kOhm ahead
of that pin and reads 234 ps there, so it added two buffers at the head of
the far branches and left the long wire.

``flow/eco.tcl`` now moves each SE pin that lies more than 40 um from its
driver to the nearest ``scan_en`` buffer, if that buffer is at least 20 um
nearer, and reroutes both nets. No cell is added or moved. The stage was
run on route_r14s as a copy that stops after the move (1 thread,
36 minutes)::

   eco: 92 SE pins moved to a nearer scan_en buffer, 129 nets rewired

At that point (after the ``func`` repairs, before the ``shift``
``repair_design``) 477 pins read over the limit at SS in ``shift`` and none
of them is an SE pin (219 A, 91 QN, 66 SI, 57 D and 44 others). The moved
pins lie 0.6 to 19.2 um from their new drivers. The figures are on the
Steiner estimate for the 129 nets and the SPEF for the rest; the reroute
and a new extraction have not run. The other 1,311 pins of the sign-off's
count are functional pins, which the ``func`` ``repair_design`` repairs on
the same estimate; whether that estimate under-repairs them too is not
measured.

7. Detailed route
-----------------

``make build/flow/5_2_detail_route.odb FLOW_THREADS=14 FLOW_TIMEOUT=140m
FLOW_DRT_SNAPSHOTS=build/flow/drt_snapshots14`` started at 15:56 (a first
start with ``FLOW_TIMEOUT=4h30m`` was refused by ``timeout``, which takes
one unit only). The CI rehearsal of this record's commits ran beside its
first iteration. The router's first iteration, against that of
``flow_cts_r14``::

   [INFO DRT-0199]   Number of violations = 112821.
   Viol/Layer          M1     M2     V2     M3     V3     M4     V4     M5     V5     M6     V6     M7
   CutSpcTbl            0      0      0      0   1182      0    593      0    673      0    668      0
   EOL                  0   6324      0   1867      0   1108      0    173      0    117      0     23
   Metal Spacing      439   2923      0   6391      0   2075      0    336      0    979      0    175
   Recheck             32   9428      0   6884      0   2469      0   1190      0    533      0     75
   Short                0  11866    472   3414     82   3018    101    557    134   1878     79    425
   eolKeepOut           0  30531      0   6236      0   5934      0    840      0    522      0     75
   [INFO DRT-0267] cpu time = 08:11:10, elapsed time = 00:40:01, memory = 4281.08 (MB), peak = 47753.22 (MB)

=========  ==================  ==================
Iteration  ``flow_cts_r14``    this run
=========  ==================  ==================
0          121,490 (39.7 min)  112,821 (40.0 min)
1          40,061 (54.0 min)   30,438 (54 min)
2          38,881 at 30%       28,786 at 30%
=========  ==================  ==================

The second iteration's time is taken from its snapshot (16:41 to 17:35),
since the stage's log file is written in blocks; the counts come from the
make output. After the second iteration::

   [INFO DRT-0199]   Number of violations = 30438.
   Viol/Layer          M1     M2     V2     M3     V3     M4     V4     M5     V5     M6     V6     M7
   EOL                  0   1874      0    627      0    713      0     69      0     22      0      0
   Metal Spacing      193    705      0   3494      0   1044      0     92      0     98      0     34
   Short                0   2159     98   1152     21   1331     10     77      4     61      2      3
   eolKeepOut           0   7578      0   2095      0   3482      0    330      0     99      0      3

Every class falls a little (shorts on M2 12,950 to 11,866, end-of-line
keep-out on M2 31,777 to 30,531, on M4 7,046 to 5,934) with 1.2% more wire.
After the second iteration the count is 24% below that of
``flow_cts_r14`` (30,438 against 40,061), and the third iteration was
28,786 at 30% against 38,881. The router's snapshots hold no rule markers,
so where the markers lie is not known; the hot window is judged by the
marker file after the sixth iteration, which this route had not reached
when the session closed and ended it. The route did not end, and the
figures of a finished route (routing, DRC, LVS, slack and electrical
after the ECO) are not measured.
