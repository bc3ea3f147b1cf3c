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

A second run with the same adjustments and only 5 congestion iterations
(``global_route_r17_adj5``, 3 threads beside the CI rehearsal, limit 110
minutes), meant to map where the held-back layers overflow, did not end
either, so no congestion map came of it; the router's time with M2 and M3
held back is spent before or in its first few congestion iterations.

4. Second iteration, and where its markers lie
----------------------------------------------

The route of section 2 went on to its second iteration (136 minutes, part
of it in swap beside the global-route trials; peak 45.2 GB) and was then
stopped, since its later iterations could not end inside the session::

   [INFO DRT-0199]   Number of violations = 27448.
   Viol/Layer          M1     M2     V2     M3     V3     M4     V4     M5     V5     M6     V6     M7
   Corner Spacing       0      1      0      1      0      0      0      0      0      0      0      0
   CutSpcTbl            0      0      0      0    552      0    322      0    116      0     96      0
   EOL                  0   1727      0    545      0    668      0     55      0     22      0      1
   Metal Spacing      177    633      0   3296      0    895      0     82      0    109      0     24
   Recheck             16    843      0    610      0     80      0      2      0      0      0      0
   Short                0   1955     97   1065     17   1086      7     65      0     43      0      1
   eolKeepOut           0   7086      0   1817      0   3003      0    249      0     81      0      3
   [INFO DRT-0267] cpu time = 24:40:27, elapsed time = 02:15:56, memory = 3573.30 (MB), peak = 45154.35 (MB)

=========  ====================  ======================  ==========
Iteration  ``flow_route_r15``    ``detail_route_r16``    this run
=========  ====================  ======================  ==========
0          112,821               107,064                 107,461
1          30,438                28,041                  27,448
=========  ====================  ======================  ==========

Its marker file (``detail_route_drc.rpt-1.rpt``) is the first one of an
early iteration in these records. It lists 25,209 markers: every class
matches the table above except end-of-line keep-out, of which the file has
2,239 fewer (5,968 against 7,086 on M2, 2,397 against 3,003 on M4, 1,404
against 1,817 on M3), so the file leaves out repeated keep-out markers.
``scripts/marker_map.py`` counts them by region and draws
``doc/route_markers_r17.png`` (generated by that script from this run's
file; 5 um bins, north up, white for none, dark red for the fullest bin of
137 markers). Excerpt of its table::

   markers 25209
   bins of 5 um with a marker: 1896 of 3280
   fullest 20 um squares (lower-left corner, markers); these 15 hold 35.4%:
     x 160-180  y  80-100      767
     x 160-180  y  60- 80      735
     x 160-180  y 100-120      707
     x 200-220  y  60- 80      677
     x 200-220  y  20- 40      651
   markers by 20 um column (x):
     0:39 20:165 40:332 60:570 80:861 100:1245 120:1993 140:2495 160:3793 180:3051
     200:3145 220:2664 240:1414 260:787 280:829 300:809 320:424 340:375 360:149 380:69
   markers by 20 um row (y):
     0:1934 20:3684 40:4088 60:4559 80:4125 100:4193 120:938 140:733 160:585 180:370

So after the second iteration the markers are not spread over the block:
the rectangle x 120 to 260 um, y 0 to 120 um, 21% of the die, holds 17,466
of the 25,209 (69%), and the rows above y = 120 um, beside and between the
banks, hold 10%. The window named in ``flow_route_r15`` (x 160 to 200 um,
y 60 to 80 um) lies inside that rectangle but is not its only peak; the
whole middle of the logic band under the four inner banks routes worst.
The first iteration's count (107,461) is spread more evenly, since its
classes are those of the pin access everywhere (section 2), but what the
router carries into its later, slower iterations comes from that middle
band. The next change therefore belongs at placement and in the global
route's capacity for that band, not in the router.

``scripts/marker_map.py`` stops with an error on a missing file, on an
empty file, on a line it cannot read (a ``bbox`` line with a bracket
changed: "line not understood") and on a marker without a box; each was
run once on such an input.

5. What the band carries
------------------------

``scripts/probe_band.tcl`` (a diagnostic) counts cells, signal pins and
route-guide length per 20 um bin on the global route of section 2, and
compares the band of section 4 (x 120 to 260 um, y 0 to 120 um, 42 bins
with cells) with the other logic bins below y = 120 um (75 bins, some of
them only partly filled at the die's edges). A guide's length here is the
longer side of its box, so a pin stub counts as one gcell; the figures
compare regions, they are not a wire length. The raw track length per bin
is 11,100 um on M2 and M3, 8,333 um on M4 and M5, and 6,250 um on M6 and M7
(20 um over the track pitch, times 20 um).

==========================  ==============  ==============  ===================
Per 20 um bin               band            rest            band, of raw tracks
==========================  ==============  ==============  ===================
Cell area / bin area        0.485           0.407           \-
Signal pins                 4,722           3,893           \-
M2 guide (horizontal)       8,841 um        5,325 um        80%
M3 guide (vertical)         6,971 um        5,169 um        63%
M4 guide (horizontal)       6,048 um        2,182 um        73%
M5 guide (vertical)         2,697 um        1,195 um        32%
M6 guide (horizontal)       3,816 um        971 um          61%
M7 guide (vertical)         631 um          248 um          10%
==========================  ==============  ==============  ===================

The band holds a fifth more cells and pins per bin than the rest of the
logic, but two to four times the wire on M4 to M7, and its horizontal
layers are the full ones (M2, M4 and M6 at 80, 73 and 61% of their raw
tracks against 63, 32 and 10% on M3, M5 and M7). So east-west wires in
the middle of the logic band, more than the cells in it, set what the
router carries into its later iterations.

``scripts/probe_band_nets.tcl`` (a diagnostic) sorts the band's M4 and M6
guide length by net::

   M4 and M6 guide length in the band: 414293 um
     local       193918 um   46.8%
     in/out      207006 um   50.0%
     through      13368 um    3.2%
   nets with the most M4 and M6 guide length in the band (um, kind, pins):
         178  through      3  net36010
         176  through      3  net37519
         175  through      4  net27143
         172  in/out       2  net27033
         170  in/out       2  net29158

97% of the length belongs to nets with a pin inside the band, half of them
with every pin inside. That does not make them the band's own logic: the
placement repair buffers long wires, so a wire that crosses the band shows
here as nets whose repeaters stand in it, and the 3.2% counts only the
unbuffered crossings. The longest single nets are two- to four-pin nets of
the repair's buffers that span most of the band's 140 um width.

``scripts/probe_net_ends.tcl`` (a diagnostic) follows the 200 nets with the
most M4 and M6 guide length in the band (153 in/out, 33 local, 14 passing
over, 4 of them clock nets) through buffers and inverters to their drivers
and loads, and names the registers one cell before each driver. 148 of
the 200 reach a named register that way; 108 of those belong to the scan
tree (``u_scan_tree``: its ``carry`` registers and the ``g_slice`` stored
operands, for one), 22 to the bank control, 10 to the forward stage and 6
to the decoder; 52 reach no named register within one cell. So the band's
longest east-west wires are mostly the scan tree's: its carries and slice
operands cross the band.

Where the scan tree's registers stand on the placement
(``scripts/probe_unit_spread.tcl`` with ``UNIT=u_scan_tree`` on the tree
stage's database of ``flow_cts_r16_split``; x of the registers' centres in
um, 10th to 90th percentile, groups merged here)::

   u_scan_tree.g_slice[0] and [1] a/m_stored       x  47 to  81   (west)
   u_scan_tree.g_result_slice[0],[1],[4],[5]       x  95 to 116   (west)
   u_scan_tree.g_slice[2] and [3] a/m/n1_stored    x 283 to 361   (east)
   u_scan_tree.g_result_slice[2],[3],[6],[7]       x 289 to 329   (east)
   u_scan_tree.carry (32 registers)                x 271 to 278   (east)
   u_scan_tree.g_slice[1].n1_stored                x  76 to 274   (across)
   u_scan_tree.g_two_passes.g_lower[3].carry_select x 116 to 263  (across)

The placer split the scan tree into a west and an east half on either side
of the band, with its carry registers on the east side, and spread two of
its register groups across the band. The carries of the west half and the
operands of slice 1 therefore run east-west through the middle of the
logic, beside the band's own cells. Keeping the scan tree together (a
placement region for the unit, or its carry registers between its halves)
is the change for the next placement run, judged at the global route with
``scripts/probe_band.tcl`` and at the router's second iteration with
``scripts/marker_map.py``.

Each probe script of this record stops with an error on a bad input and
was run once on one: ``probe_band.tcl`` and ``probe_band_nets.tcl`` on the
tree stage's database, which has no guides; ``probe_net_ends.tcl`` on a net
name that does not exist; ``probe_unit_spread.tcl`` on a unit name that
does not exist.
