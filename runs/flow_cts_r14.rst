..
   ==========================================================================
   flow_cts_r14.rst
   Scan order by clock leaf, global route and detailed route
   ==========================================================================

Scan order by clock leaf, global route and detailed route
=========================================================

The build folder ``build/flow`` held the flow of commit 28721e2 rebuilt
through scan stitching (``flow_placement_r13r``, setup +12.5 ps at SS on the
placement). Both tree runs below start from that stitched database. Timing
is on placement parasitics, SS with the slow scene and FF with the fast one,
5% derates and 10% on the macros.

1. Scan order by clock leaf
---------------------------

A scan hop is QN straight into SI. At FF it holds with about 10 ps to
spare, and the 5% derates on the clock paths below the last buffer that the
two flops share take more than that whenever the flops sit on different
clock leaves (``flow_cts_r13``, section 5). The stitch orders each chain by
location before the tree exists, so most hops crossed leaves.

The tree stage now runs in two sessions (commit 6d45797):

* ``flow/cts_tree.tcl`` builds the tree, balances the gated branches and
  sets the macro clock offset as before, then reorders each chain so that
  all its flops on one clock net come together, in their stitch order,
  where the chain first reaches that net. The first and last flop keep
  their places beside the scan pins; every chain keeps its flops and its
  length (2,082 or 2,083). It rewrites ``scan_chains.txt``.
* ``flow/cts.tcl`` reads that database in a new session and repairs as
  before. In the session that edited the scan hops, ``repair_timing`` had
  stopped on an empty journal (``flow_cts_r13``, run B).

The committed flow's tree stage ran beside it on 8 threads as the before
figure; the new one ran on 6 threads in a scratch folder, and its output
was taken into ``build/flow`` with stage hashes written for the committed
scripts.

==========================================  ====================  ====================
Figure                                      stitch order          order by clock leaf
==========================================  ====================  ====================
Scan hops between clock nets                24,737                5,341
Chain buffers left driving nothing          none                  14, removed
Hold endpoints found, ``func``              21,032                9,588
Hold buffers, ``func``                      27,506                18,957
Hold endpoints found, ``shift``             5,810                 197
Hold buffers, ``shift``                     9,158                 300
Setup WNS / TNS at SS after the stage       -57.6 ps / -8.2 ns    -66.0 ps / -9.6 ns
Setup WNS at FF                             +79.3 ps              +79.2 ps
Hold WNS at SS / FF after the stage         +8.3 / -4.1 ps        +8.2 / -2.8 ps
Stage time                                  28.0 min (8 threads)  8.0 + 14.8 min
                                                                  (6 threads)
Peak memory                                 3.8 GB                3.6 and 3.7 GB
==========================================  ====================  ====================

The before column repeats ``flow_cts_r7`` and ``flow_cts_r12`` to the
buffer. The hold buffers fall from 36,664 to 19,257, and the block loses
17,400 cells. Setup at SS loses 8.4 ps, the cost of the tree's repair on a
different netlist; the worst endpoints are the same gate enables.

2. What the remaining hold buffers are for
------------------------------------------

A probe on the reordered tree database before repair
(``find_timing_paths -path_delay min -slack_max 10``, one path per
endpoint) counted the endpoints that repair sees with its 10 ps margin:

=========  ======  =================  ===============  ==================
Mode       Scene   Endpoints < 10 ps  SI pins (< 0)    D pins (< 0)
=========  ======  =================  ===============  ==================
func       fast    9,586              2,728 (1,430)    6,858 (4,408)
func       slow    4,888              1,205 (722)      3,683 (2,775)
shift      fast    9,484              2,728 (1,428)    6,756 (4,144)
shift      slow    4,320              1,203 (721)      3,117 (2,179)
=========  ======  =================  ===============  ==================

Hold does not depend on the period, so ``func`` and ``shift`` see the same
SI hops, and the ``func`` pass repairs them first. After the reorder, 72% of
the endpoints are D pins. The repair margin of 10 ps adds 3,748 endpoints to
the 5,838 with negative slack at FF.

A second probe traced the clock of both ends of each D-pin path at FF
(``func``, within 10 ps): 6,855 of the 6,858 run between registers under
different clock gates (or a gate and the root net), 3 under one gate, none
on one leaf. Their slack at FF:

===========  =====  =====  =====  =====  =====  =====  =====
Slack (ps)   -60    -50    -40    -30    -20    -10    0 to
             to     to     to     to     to     to     +10
             -50    -40    -30    -20    -10    0
===========  =====  =====  =====  =====  =====  =====  =====
Endpoints    147    395    821    703    959    1,383  2,450
===========  =====  =====  =====  =====  =====  =====  =====

The 162 register gates hang close to the root (166 sinks on the root net),
so two gated branches share little more than the root buffer, and the 5%
early and late derates act on nearly the whole latency below it: about
300 ps at FF, or about 30 ps between launch and capture before any nominal
skew. A short path from one pipeline stage to the next, behind another
gate, then needs hold buffers. Taking these away needs a tree whose gated
branches share a trunk down to near their registers, which is the next
step for the tree.

The shift simulation (``make scan-shift`` on the netlist of
``4_3_cts.odb`` and the rewritten ``scan_chains.txt``) passes: 16 chains,
33,314 of 33,314 flops right after the shift, 2,147 bits shifted, 901 s.

3. Clock figures after the tree
-------------------------------

``flow/clock_report.tcl`` on the new tree database
(``reports/clock_cts.txt``); the reorder does not change the tree. The
report first counted clock gates among the request registers: the response
stage's gates, whose enables come from ``rsp_ready``, read 363 to 446 ps at
SS against a register mean of 530 ps and set the request group's spread to
205.7 ps. A gate's clock pin sees only the latency above the gate and is
not a register's, so the report now leaves gates out (3,055 -> 3,037
request registers).

=================================  ==================  ==================
Figure                             SS                  FF
=================================  ==================  ==================
Latency, macro clock to register   404.9 to 602.6 ps   249.2 to 381.6 ps
Request registers (3,037)          mean 530.7, 470.1   mean 328.1, 288.5
                                   to 569.0 ps (60.6   to 367.4 ps (39.6
                                   from the mean)      from the mean)
Response registers (1,082)         mean 533.3, within  mean 327.6, within
                                   40.4 ps             19.9 ps
Macro clocks ahead of launch       109.5 to 130.9 ps   66.1 to 80.5 ps
=================================  ==================  ==================

The port-register target (within 30 ps of the mean) is missed on both
sides at SS.

3a. Trial: register gates split by location (rejected)
------------------------------------------------------

To give neighbouring gated branches a longer common clock path, a trial
tree stage (scratch folder, 2 threads, not committed) split every register
gate with more than 32 loads into twins on the same enable, test enable and
clock, one for each group of up to 32 of its registers found by halving
along the longer side, each placed at its group's centre; the tree builder
then ran on the twins. The rest of the stage was as committed.

==========================================  ====================  ====================
Figure                                      committed (leaf       gate twins of 32
                                            order)
==========================================  ====================  ====================
Register gates split, twins                 none                  144, 1,270
Gated register arrival, SS, after balance   473.3 to 606.2 ps     531.6 to 640.2 ps
Macro clock lead after the offset, SS       55.9 to 82.4 ps       down to -41.8 ps
                                                                  (late)
Setup WNS at SS right after the tree        -317.8 ps             -1,470.2 ps
Hold endpoints / buffers, ``func``          9,588 / 18,957        8,508 / 21,636
Hold endpoints / buffers, ``shift``         197 / 300             303 / 819
Setup WNS / TNS at SS after the stage       -66.0 ps / -9.6 ns    -110.8 ps / -23.5 ns
Stage time                                  8.0 + 14.8 min        14.2 + 18.8 min
                                            (6 threads)           (2 threads)
==========================================  ====================  ====================

The twins deepen the tree (median gated arrival 532 -> 602 ps at SS), so
the derates act on more latency, the hold buffers rise, and the enable
nets, now spread over many twins, cost 45 ps of setup after repair; the
offset step adds delay only, so it cannot bring the macro clocks ahead
again. Rejected. A shared trunk has to come without more latency.

3b. Trial: hold repair margin 5 ps at the tree
-----------------------------------------------

The tree stage repairs hold with a 10 ps margin for extraction, and that
margin adds 3,748 endpoints at FF (section 2). The repair session alone was
run again on the committed tree database with a 5 ps margin in both modes
(scratch folder, 2 threads, 18.1 minutes); the ECO stage repairs hold on the
extracted route with its own 5 ps margin.

==========================================  ====================  ====================
Figure                                      margin 10 ps          margin 5 ps
                                            (committed)
==========================================  ====================  ====================
Hold endpoints / buffers, ``func``          9,588 / 18,957        7,400 / 14,592
Hold endpoints / buffers, ``shift``         197 / 300             0 / 0
Setup WNS / TNS at SS after the stage       -66.0 ps / -9.6 ns    -66.0 ps / -9.6 ns
Hold WNS at SS / FF after the stage         +8.2 / -2.8 ps        +5.8 / +0.7 ps
==========================================  ====================  ====================

The 5 ps margin saves 4,665 buffers at no setup cost. It is not in the flow
yet: a change to the tree stage now would discard the detailed route in
progress, so it waits for the next change of that stage, and the hold left
after the route is then for the ECO stage.

4. Global route
---------------

``make build/flow/5_1_global_route.odb FLOW_THREADS=14``: 34.1 minutes
(the router 31.8), 6.2 GB, 0 overflow.

=======  ==========  ==========  ========
Layer    Resource    Demand      Usage
=======  ==========  ==========  ========
M2       1,940,951   838,804     43.22%
M3       2,588,344   1,178,965   45.55%
M4       2,034,743   698,384     34.32%
M5       2,103,168   448,291     21.32%
M6       1,512,389   569,148     37.63%
M7       1,503,426   141,948     9.44%
Total    11,683,021  3,875,540   33.17%
=======  ==========  ==========  ========

204,740 nets, 2,641,330 um of wire. On the stage's global-route estimate:
setup -63.1 ps (TNS -19.7 ns) at SS and +227.1 ps at FF; hold -7.5 ps at SS
and -4.7 ps at FF. ``flow_route_r11`` read 32.5% used and -60.6 ps at SS
with the stitch order.

5. Detailed route
-----------------

``make build/flow/5_2_detail_route.odb FLOW_THREADS=14 FLOW_TIMEOUT=7h
FLOW_DRT_SNAPSHOTS=build/flow/drt_snapshots``, started at 00:01. The
router's count after each iteration, from its log:

=========  ===========  =========  =========================================
Iteration  Violations   Minutes    Note
=========  ===========  =========  =========================================
0          121,490      39.7       peak 47.8 GB; 117,598 in flow_route_r11
1          40,061       54.0       37,200 in flow_route_r11
2          37,195       42.5       34,577 in flow_route_r11
3          8,663        25.5
4          5,330        11.1
5          3,758        7.6
6          3,159        6.6
7          2,798        7.3
8          2,431        8.6
9          1,952        10.8
10         1,457        14.5
11         1,097        16.3
12         927          18.6
=========  ===========  =========  =========================================

The 17,400 fewer hold buffers do not lower the first iterations, which
took 40 to 54 minutes each. From the fourth iteration on, the count falls
quickly and each iteration takes less time.

Where the violations are. The marker file after iteration 5
(``detail_route_drc.rpt-5.rpt``, 3,758 markers) puts 2,269 in one 40 x
20 um window (x 160 to 200 um, y 60 to 80 um), and nearly all the rest
beside it; the north half of the die and the east and west thirds have
none. In 5 um bins the worst lie at x 165 to 180 um, y 60 to 75 um, just
west of the die's centre line (198.7 um). By type: end-of-line keep-out
1,542 (810 on M2), shorts 1,025 (617 on M2), metal spacing 407, end-of-line
spacing 382, via spacing 170; 68 and 44 of the markers there name VSS and
VDD as one source. A probe of the placed cells in that window finds 37 to
43% of the area used and 350 to 430 signal pins in each 25 um2 bin, no more
than in the bins around it, so the cells there do not crowd their pins.
The global route's only overflowing gcells during its congestion
iterations lay in the same column (x 162 to 165 um, at y 35 and 106 um),
carrying ``u_forward.crossing`` nets among others: the hot spot is wire
demand where the lane network crosses the centre, which the global route
at an adjustment of 0.15 rates as fitting. The fix to try at the global
route is a tighter capacity for that window (a region adjustment), so that
the global route spreads the crossing wires before the router sees them.

The count falls by about a quarter an iteration while each iteration takes
longer (7 to 19 minutes from the sixth on), since the router keeps working
the same window. At that rate the route would need several more hours, so
it did not end in this session; the snapshots in ``build/flow/drt_snapshots``
let ``FLOW_DRT_RESUME`` take it up again.


6. The route taken up again from its last snapshot
--------------------------------------------------

The session ended with the route above at its thirteenth iteration. The
next one took it up from ``drt_iter12.odb`` (927 violations)::

    make build/flow/5_2_detail_route.odb FLOW_THREADS=14 FLOW_TIMEOUT=7h \
      FLOW_DRT_RESUME=build/flow/drt_snapshots/drt_iter12.odb \
      FLOW_DRT_SNAPSHOTS=build/flow/drt_snapshots13

A route read back from a database runs the router's schedule again from
its first iteration, and its first three iterations rip up incrementally
(the router's INCR mode: the nets keep their wires, and every worker
still builds its whole grid, so memory rose to 44 GB as in a fresh
route). Pin access and track assignment ran again with the same counts as
the fresh route (835 unique instances, no pin without an access point).

==========  ======================================================  ============
Attempt     What happened                                           Minutes
==========  ======================================================  ============
1           DRT-1231 on ``u_bank_ctrl.p_pair_load[143]`` SE, 10      9
            to 20% into the first iteration
2           net of that pin stripped; DRT-1231 on                   18
            ``g_bank[2].u_bank.entry_row[5][4]`` SE, 30 to 40%
            into the first iteration
3           net stripped; first iteration ends with 3,873           86
            violations (33.9 min; 927 before); DRT-1231 on
            ``u_bank_ctrl.m_own[5]`` SE 80 to 90% into the second
            iteration; the stage stops after its third attempt
==========  ======================================================  ============

The first iteration of the resumed route raised the count from 927 to
3,873 at an unchanged wire length (2,262,040 um): metal spacing on M1 went
from 3 to 971 and on M2 from 32 to 1,377, end-of-line keep-out from 426 to
725. The resume therefore loses what the fresh route's later iterations
had reached, before the DRT-1231 stops count at all.

DRT-1231 is raised in a worker that finds a routed pin none of whose access
points lies inside its box. The fresh route never met it, in any of its
thirteen iterations, and the route taken up from the first iteration of
``flow_route_r10`` met it on a D and an SI pin (``flow_route_r10.rst``,
section 3), so it comes with a route read back from a database, not with
one kind of pin. The three pins here were all SE pins of scan flops (about
5% of the block's pins).

The stage now allows eight attempts instead of three, and
``FLOW_DRT_RIPUP_TERMS`` strips the nets on the named cell terminals of
their wires before the first attempt, so that they are routed afresh from
their guides. A second resume from ``drt_iter12.odb`` with
``FLOW_DRT_RIPUP_TERMS=SE`` on 12 threads stripped 1,294 nets.

A second attempt at the resume (``FLOW_DRT_RIPUP_TERMS=SE``, 12 threads,
snapshots in ``build/flow/drt_snapshots13b``) stripped 1,294 nets and
rebuilt them in the first iteration, which stood at 11,136 violations 80%
of the way through, after 38 minutes. With the first three iterations of
any resume at 35 to 45 minutes each and the count above the fresh route's
at its fourth iteration, it could not end within the session, and it was
stopped by hand to free the machine for the measurements of section 7.
Taking a route up again is therefore not a way to finish one here: the
route has to end in one run.

7. The route after its thirteenth iteration, taken as it stands
---------------------------------------------------------------

Run ``route_r14s``: in a build folder of its own, the snapshot after the
thirteenth iteration (``drt_iter12.odb``, 927 router violations) was taken
as the route with ``FLOW_DRT_END_ITER=-1 FLOW_ECO=0``, filled and streamed
(``make gds``, 5 min 28 s on 2 threads; the GDS check reads 2,767,130 vias
in the DEF's signal nets and 2,912,765 via instances in the GDS, pass).
The sign-off then ran on it in two parts, each with its own ``--out``, and
the project's own checks and views after it (commit 2abee9e scripts).

``signoff run --only slack,electrical,clocks,parasitics -j 3`` and
``--only routing,lvs,drc,ir,power,grid,antenna -j 2``:

============  ========  ====================================================
Check         Result    Figures
============  ========  ====================================================
parasitics    pass      3 of 3
clocks        open      clock slew at TT 112.56 ps against 60 ps on 227 of
                        33,314 clock pins (``u_request.r_data[403]``
                        worst), both modes; port skew passes: 49.8 ps at
                        SS against 50 ps, 0 of 4,127 port registers over
                        (34.8 ps at TT, 29.3 ps at FF); 7,803 s
slack         open      ``func`` SS setup -205.8 ps (1,782 of 67,905
                        endpoints, -68.15 ns); hold -6.6, -7.5 and -6.8 ps
                        at SS, TT and FF (6, 9 and 24 endpoints), the same
                        in ``shift``; ``shift`` setup passes
electrical    open      slew over 0.32 ns on 1,320, 601 and 481 pins at SS,
                        TT and FF, worst 1.118 ns on the SE pins of the
                        scan tree's cloned clock gates
                        (``clone_1_u_scan_tree.u_m_control_gate.u_icg``);
                        capacitance over on 2 pins (51.6 fF on
                        ``u_bank_ctrl.m_select[35]`` QN against 46.08)
grid          pass      7 of 7
power         pass      3 of 3
ir            pass      worst drop 8.46 mV (1.21%) on VDD and 17.7 mV
                        (2.53%) on VSS, against 3%
lvs           open      96 short groups, 0 opens; 6 of 7 items pass. No
                        group joins VDD and VSS: VSS touches three signal
                        nets (``_015734_``, ``_082117_``, ``_086522_``) and
                        VDD three others (``_047877_``, ``_085567_``,
                        ``_086424_``)
routing       open      0 of 204,741 signal nets open; 205 shorts; 913
                        rule markers in 26 items (end-of-line keep-out
                        426, shorts 215, metal spacing 115, end-of-line
                        spacing 105, cut spacing 43, cut shorts 9), nearly
                        all in the hot spot of section 5; 6,019 s
drc           open      27 judged markers in 7 rules on 168 of 840 windows
                        (M4.S.2 16, V4.S 3, M4.AUX.3 2, M4.S.1 2, M5.S.2 2,
                        V5.S 1, V6.S 1), in the hot spot and on one clock
                        via; 103,140 markers in 15 rules that stock blocks
                        break too, not judged; 7,332 s
antenna       n/a       the kit has no antenna rules
============  ========  ====================================================

A third part, ``--only equiv,rtl,structure,crossings,gatesim -j 4``, passes
on the netlist of this route: structure (76 s), equivalence (216 s),
crossings (219 s), gate simulation 24 of 24 (394 s) and the RTL comparison
(1,489 s; 1 of 102,797 compare points on 20,000 random cycles, as before).

Power at the workload: 158.2 mW (internal 85.1, switching 47.7, leakage
1.4; clock 28.8, macros 47.1). The layout part took 2 h 2 min on
``-j 2`` and the timing part 2 h 10 min on ``-j 3``; the clock check
alone took 7,803 s, nearly all of it in the clock and constraint audits.

The worst setup path at SS runs from ``u_decode.d_pend[19]`` to
``u_bank_ctrl.bank_row[61]`` D: two x1 AND gates drive 27.4 and 17.5 fF
of routed wire (173 and 159 ps, slews 350 and 210 ps), and the capture
clock arrives 78 ps before the launch clock (0.434 against 0.513 ns), the
gated-branch latency difference of section 2. The worst slack fell from
-63.1 ps on the global route's estimate to -205.8 ps on extracted wires,
mostly where weak gates drive long routed wires.

**Supply shorts (finding 4).** On the first-iteration routes one short
group joined VDD, VSS and two signal nets. On this route, 927 router
violations later, VDD and VSS lie in separate groups, each joined only to
signal nets through router shorts; 68 and 44 of the router's markers in the
hot spot named VSS and VDD (section 5). The supply-to-supply short of the
first routes was therefore made by the router's unfinished wires, not by
the grid, a pin or a macro obstruction; the remaining supply-to-signal
shorts are router markers that a finished route has to clear.

**ECO on the extracted wires** (``make 5_3_eco.odb`` in the same folder,
4 threads, no reroute):

===========================  =====================  =======================
Step                         Setup at SS            Hold at SS / FF
===========================  =====================  =======================
before (equals the sign-off) -205.8 ps (-68.2 ns)   -6.6 / -6.8 ps
``repair_design``            786 slew and 7 capacitance violations, 655
                             buffers, 24 resized
``repair_timing -setup``     -69.0 ps (-4.8 ns)     -6.6 / -6.8 ps
``repair_timing -hold``      215 endpoints, 232 hold buffers
``shift`` ``repair_design``  325 slew violations found, 2 buffers
after placement              -69.0 ps (-4.8 ns)     +9.3 / +2.4 ps
===========================  =====================  =======================

The stage took 1 h 17 min 39 s on 4 threads (8.3 GB), about 55 minutes of
it in the incremental global route of the 5,479 stripped nets.

Setup repair resized 2,261 cells (1,888 of them Vt swaps), swapped pins on
113, cloned 14 and split 12 loads; in all 2,843 cells were added or
resized and the wires of 5,479 nets destroyed for the reroute. The ECO
route (``eco_route.tcl``) has not run: it is an incremental route of the
whole block, with the same three rewinding iterations and the same
DRT-1231 risk as section 6. In ``shift`` the repair found the scan enable
slews but placed only 2 buffers on 325 nets, so the SE pins of the scan
tree's clock gates stay at about 1.1 ns; that repair does not work on
these nets and needs a designed ``scan_en`` tree in the flow (finding 3).

**Own checks** (``make own-checks`` on the folder): scan shift passes (16
chains, 33,314 flops, 2,147 bits, 880 s); the four-state reset simulation
passes on ``synth.v`` (23 s) and on the final netlist (42 s); every
floorplan, pin and scan rule passes, with the SLVT share at 3.9% of
202,201 cells. The clock report fails: at SS (no derates) banks 3 and 6
get their clock 12.9 and 0.3 ps after their earliest launch register, and
bank 3 by 3.6 ps at FF; skew over the registers 180.1 ps at SS and 111.1
ps at FF; port registers within 129.9 ps of their mean at SS (837 of 4,101
beyond 30 ps) and 81.9 ps at FF (5 beyond). These equal the figures of
``flow_route_r9`` to 0.1 ps: the tree builder and the placement are the
same, and the scan reorder comes after the tree. The tree stage's report
in section 3 read every macro 109.5 to 130.9 ps ahead, but it measures
against the mean late arrival of the launch registers with derates, not
against the earliest register; by the own check's measure the macro
branch does not lead for banks 3 and 6, and section 3's sentence is not
the target met.

**Views** (run ``handoff_r14s``, ``make handoff handoff-check
HANDOFF_DB=FOLDER/6_final.odb``, 4 threads, 17 min 52 s, 4.2 GB): all
six kinds of view were built from this route, and the 27 view checks
pass: GDS 356 MB, LEF 0.39 MB (2,598 pins, 37 VDD and 37 VSS shapes on
M7), Liberty at SS and FF 2.0 MB each (6,056 setup and hold values measured
with derates), netlist 26.7 MB and 52.9 MB with physical cells, SPEF
480 MB, SDC 4.5 and 4.4 kB. The small top's port timing agrees with the
block's own within 5.5 ps for setup at SS and FF (tolerance 10 ps) and
within 18.7 ps for response hold (tolerance 30 ps).

8. Global route with the hot spot held back (trial)
---------------------------------------------------

From the tree database of this record, a copy of ``global_route.tcl`` that
also held M2 to M4 back to 0.45 in the window x 155 to 205 um, y 50 to
90 um (``set_global_routing_region_adjustment``, the rest at 0.15) ran on
6 threads in a scratch folder. It had not ended after its 100-minute limit
and was stopped by it (exit 124), against 34.1 minutes for the committed
global route on 14 threads; its log holds nothing past the start, since the
stage prints the router's report only at its end. As with the whole-die
hold-back of M2 and M3 in ``flow_route_r9``, a tighter capacity makes this
global router run long. Not in the flow; the next trial should hold back
less (about 0.30) and run on 14 threads before judging it at the detailed
router's fifth iteration.
