..
   ==========================================================================
   flow_r20.rst
   Two-row whole-row store charge, port reference, laid out
   ==========================================================================

Two-row store charge and port reference, laid out
=================================================

The row test of 1fb75d5 needed every active lane to name one row. A
conflict-free store that writes whole rows of two rows, with quads that
straddle banks (two half rows, each rotated by ``k``), failed both the quad
test and the row test. It was charged from D on and read every bank before
writing it, so a stream of such stores ran at 64 bytes per cycle. Commit
b94dcf1 makes the row test on each lane's swizzled bank: no two active lanes
in one bank on different rows, no slot named twice, whole banks and no route
collision. R loads the swizzled bank (``r_bank``), formed from the skid or
pin address with the configuration value in force, or with the value of a
configuration write that leaves R at the same edge. This record gives the
checks of the change, a fault in the flow's port reference found on the
global route of ``flow_r19b``, and the layout of the changed RTL.

1. Checks of the change
-----------------------

A first version formed the swizzle in the R cycle in front of the test.
Placed alone with ``rsu_decode`` (Yosys and ABC at SS, OpenROAD placement
and repair, inputs at 60 ps), its row test was 195 ps deeper than the
old one at a 1 ns clock, where nothing is repaired. With the swizzled bank
loaded into R the comparison at a 450 ps clock, after repair, is given in
the following table.

=========================================  ===============  ===============
Figure (standalone, SS, 450 ps clock)      ae8a922          b94dcf1
=========================================  ===============  ===============
Arrival at the ``d_cost`` flop             597.4 ps         513.9 ps
Worst slack of ``rsu_decode``              -177.5 ps        -79.1 ps
=========================================  ===============  ===============

The old decode's worst path was the swizzle into the lane pair relations,
which the registered bank also removes. Placed alone with the input budget
of 380 ps and a 560 ps clock, ``rsu_request`` reads -5.4 ps into ``r_bank``
and -22.1 ps into the quad-test flags, so the new pin path is shallower
than the quad test's.

The results of the project's checks are given in the following table.

============================================  ==============================================
Check                                         Result
============================================  ==============================================
Bench on ae8a922 with the new vectors         FAIL: stream C 1,192 cycles for 600 stores
                                              (64.4 bytes per cycle), D 1,152 (66.7),
                                              E 384 for 200
Bench on b94dcf1 (5ad65b4)                    design 14 of 14, bench 15 of 15, 94 s;
                                              C and D 600 cycles, E 200, ``req_ready``
                                              high throughout
Swizzle-blind row test (scratch copy)         FAIL on stream E; without E, the
                                              ``a_uncharged_whole_rows`` assertion and a
                                              handshake edge
Coverage                                      100% of 503 lines and 178 branches
Mutants                                       30 of 30, control 20 of 20
============================================  ==============================================

Stream C writes the upper half of row ``r0`` from lanes 0 to 15 and the
lower half of row ``r1`` from lanes 16 to 31, each rotated by ``k`` (1 to
15, not a multiple of 4), with the halves swapped in half of the stores.
Stream D is the same under each swizzle position after its own
configuration write, with row bit ``s+2`` equal in both rows. Stream E keeps
the halves apart only through the swizzle. The timed near misses (a
missing word, a word named twice, halves that meet after the swizzle, route
clashes that only the swizzle makes) must stay charged, and the generator
checks that each one moves a handshake edge in the port timing model when
its charge is flipped. The Murphi models were not run again: the charge
still starts in R and ends at D, which is what they model.

A store that waits in the request skid while a configuration write leaves
R is checked only by its data read back. Its charge could not be made to
show in a handshake edge.

2. Port reference
-----------------

The worst path on the global route of ``flow_r19b`` (-109.5 ps) ran from
``req_addr[412]`` through two hold delay cells (164 ps) and the quad test
into ``r_quad_full[7]``. The port delays take as reference the register
that ``at_mean_arrival`` finds nearest the mean clock arrival when the SDC
is read, and every stage read it before any wire estimate. A probe on that
database gave the figures below.

==============================================  ==========  ==========
Figure at SS (``flow_r19b``, global route)      Reference   Mean
==============================================  ==========  ==========
Chosen with no wire estimate (``d_data[390]``)  629.7 ps    568.5 ps
Chosen on the placement estimate                582.1 ps    582.1 ps
(``skid_addr[386]``, placement estimate)
==============================================  ==========  ==========

The repairs and figures of the tree stage and the global route therefore
charged 61 ps of every input path's budget to the inputs and gave it to the
outputs, where sign-off, which chooses on its own parasitics, would not.
Commit 1c6613d estimates the wires before the SDC is read once the tree is
built. The capture clock of ``r_quad_full[7]`` was still 60 ps ahead of the
mean, which is the spread of the port registers that the clock report
already fails.

3. Layout run ``flow_r20``
--------------------------

``flow_r20`` is the flow of 1c6613d on the RTL of b94dcf1, 8 threads, from
an empty build folder. Synthesis gave 181,663 cells, 34,932.2 um2 and 34,426
flops (179,545, 34,754.2 um2 and 34,426 in ``flow_r19b``).

The placement figures are given in the following table. The path figures
come from a single-scene session on the placed database (ideal clock).

==============================================  ======================  =====================
Figure (SS, placement parasitics)               ``flow_r19b``           ``flow_r20``
==============================================  ======================  =====================
Worst slack after placement repair              -65.6 ps                -66.6 ps
Violating endpoints / TNS (stage, two scenes)   783 / -6.2 ns           936 / -6.1 ns
Worst endpoint                                  scan tree ``n2_stored`` ``rst_n`` to ``req_ready``
Row test into ``d_cost``                        +46.0 ps                +50.0 ps
Swizzled bank into ``r_bank``                   (none)                  +95.8 ps
Quad-test flags ``r_quad_full``                 not read                +195.6 ps
``req_ready_q``                                 not read                +65.0 ps
``rst_n`` to ``req_ready``                      -54.4 ps                -66.6 ps
Violators at SS by unit                         not read                scan tree 467, bank
                                                                        control 12, port 1
Global place / repair / detailed place          not read                24.9 / 13.7 / 1.7 min
==============================================  ======================  =====================

The row test's path runs from ``r_mask[26]`` through the slot keys into
the 32-lane OR and the AND of the whole-bank and clash terms, 896 ps at the
``d_cost`` flop.

The tree stage read its port reference on the placement estimate (section
2). Its figures, on placement parasitics, are given in the following table.

==============================================  ======================  =====================
Figure (placement parasitics)                   ``flow_r19b``           ``flow_r20``
==============================================  ======================  =====================
Setup after the tree's repair, SS / FF          -83.4 / -13.8 ps        -96.2 / -29.1 ps
Setup at the end of the stage, SS (TNS)         -79.6 ps (-11.6 ns)     -93.3 ps (-40.4 ns)
Setup at the end of the stage, FF               -13.8 ps                -29.1 ps
Hold at the end of the stage, SS / FF           -2.5 / -3.2 ps          +5.6 / +2.3 ps
Hold delay cells, ``func`` / ``shift`` (log)    1,707 / 735             9,152 / 1
``HB4xp67`` cells in the stage's database       8,734                   9,153
Hold endpoints before repair, ``func``          8,592                   9,177
Quad-test flags ``r_quad_full`` (one scene)     -97.6 ps                +37.3 ps
Row test into ``d_cost`` (one scene)            -10.4 ps                -41.1 ps
Swizzled bank into ``r_bank`` (one scene)       (none)                  +3.3 ps
``req_ready_q`` (one scene)                     +35.8 ps                -7.1 ps
``rst_n`` to ``req_ready`` (one scene)          -62.9 ps                -75.7 ps
Violators at SS (one scene)                     574 (scan tree 447)     1,203 (scan tree 1,084,
                                                                        bank control 101)
Skew over every register, SS / FF (own report)  196.6 / 130.6 ps        205.0 / 122.6 ps
Port registers from their mean, SS              80.8 ps (294 > 30 ps)   90.6 ps (181 > 30 ps)
Macro clock ahead of its earliest launch        fails bank 2 (25.8 ps   passes every bank
                                                late)                   (14.9 to 53.5 ps ahead)
==============================================  ======================  =====================

With the reference on the mean, the input paths gained what the outputs and
hold lost: the quad-test flags pass. The repair's message (RSZ-0032)
counts 9,152 hold buffers here against 1,707 in ``flow_r19b``, but the two
databases hold 8,734 and 9,153 delay cells (``HB4xp67``), counted on each
stage's database in this session, so the delay cells grew by 5% and not
fivefold. The row test into ``d_cost`` misses by
41.1 ps because the ``d_cost`` flop is clocked 92 ps before ``r_mask[30]``
(572.8 against 664.7 ps), with 845 ps of logic between them. ``rst_n`` to
``req_ready`` does not depend on the reference and stays the worst port
path (finding F2).

The own checks on the tree database all pass: clock report at SS and FF
(every macro clock ahead of its launch registers), ``check-floorplan``
(47.8% at the floorplan against 44 to 48%, 16 chains of 2,151 to 2,152
flops, SLVT 5.5% of 202,680 cells), ``check-shift-timing`` (every register
and 34,426 flop and 175 gate SE pins timed in ``shift``) the four-state
reset simulation on the synthesized netlist (29 s), and the scan shift
simulation through all 34,426 flops of the tree's netlist (2,216 bits, 1,103
s). ``signoff run --early`` on the tree database gives SIGNOFF PARTIAL with
its five checks passing (lock, placement taps, exceptions, constrained 19 of
19 and sdc 20 of 20).

4. Global route
---------------

The global route of ``flow_r20`` (1c6613d, all layers at 0.15) started on
8 threads and had not ended after 2 h 37 min, when the work of that session
was landed, and the run ended with the session. A stack sample after 2 h 6
min found it in the router's maze routing (``FastRouteCore::mazeRouteMSMD``).
The stage printed the router's log only at its end, so its congestion
iterations could not be followed. Since 54bff35 the stage writes the
router's messages to ``reports/global_route.log`` as they come.

The same stage was started again on the tree database (8 threads), and a
trial with every layer at 0.10 (``grt_r21_adj10``, the stage script run
outside ``make`` into a build folder of its own) ran beside it. The
delay cells are not the cause of the slower route, since ``flow_r19b``,
whose route ended in 76 minutes, holds nearly as many (section 3).

======================================  ======================  ======================
Figure (8 threads each)                 0.15 (stage)            0.10 (``grt_r21_adj10``)
======================================  ======================  ======================
Congestion iterations                   21 started, stopped     12, 0 overflow
Time                                    66 min, not ended       41 min (stage)
Usage (M2 / M3 / M6)                    \-                      33.2% (46.3 / 45.0 /
                                                                40.2%)
Wire / vias                             \-                      2,769,780 um / 1,964,690
Setup SS / FF (global-route estimate)   \-                      -98.7 / +45.0 ps
Hold SS / FF                            \-                      -11.1 / -10.0 ps
Antenna check                           \-                      0 nets, 0 pins
======================================  ======================  ======================

At 0.15 the iterations took 3 minutes each at first and 5 by the
twentieth, so the route would have needed most of an hour more, and it
could still end with overflow as ``flow_r18`` did (2 on M6 after 30
iterations). Commit 0828e1d sets 0.10, which leaves the detailed router a
third less of the margin that the global route keeps back. The trial's
database, built by the stage script of that commit on the same input, was
taken as the stage's output in ``flow_r20``. ``flow_r19b`` read -109.5 ps
at SS and +32.3 ps at FF on its global route, with hold at -9.5 and -20.2
ps.

5. Detailed route, final and GDS
--------------------------------

The detailed route ran on the global route of section 4 with
``FLOW_DRT_END_ITER=0`` and ``FLOW_ECO=0`` (14 threads, snapshots on), so
that a route of b94dcf1 could reach the final views and the sign-off in one
session. It is the router's first iteration only, a dirty route, and no ECO
stage ran on it. The router's table after that iteration::

   [INFO DRT-0199]   Number of violations = 132476.
   Viol/Layer          M1     V1     M2     V2     M3     V3     M4     V4     M5     V5     M6     V6     M7
   CutSpcTbl            0      0      0      0      0   1545      0    707      0    874      0    686      0
   EOL                  0      0   7708      0   2248      0   1357      0    241      0    219      0     27
   Metal Spacing      286      0   3450      0   7706      0   2686      0    369      0   1570      0    206
   Recheck             38      0   9261      0   6467      0   2239      0   1104      0    640      0     96
   Short                0      1  14468    603   4441     90   4006    146    580    176   2873     91    461
   eolKeepOut           0      0  36063      0   7477      0   7116      0   1145      0    917      0     90
   [INFO DRT-0267] cpu time = 18:05:17, elapsed time = 01:21:50, memory = 4271.08 (MB), peak = 47786.85 (MB)

===========================================  =====================  =====================
Figure                                       ``detail_route_r17``   ``flow_r20``
===========================================  =====================  =====================
RTL, global route adjustment                 f63a8d2 flow, 0.15     b94dcf1, 0.10
Cells after the tree                         192,560                202,680
Violations after the first iteration         107,461                132,476
M2 end-of-line keep-out / M2 shorts          29,877 / 10,960        36,063 / 14,468
First iteration (threads)                    83.8 min (12)          81.8 min (14)
Stage, peak memory                           \-                     92.5 min, 48.9 GB
Wire length after the first iteration        \-                     2,404,596 um
===========================================  =====================  =====================

The first iteration left 23% more violations than that of the flow of
f63a8d2, in the same classes, led by M2 pin access. The RTL has 5% more
cells and the global route keeps a third less margin, and which of the two
weighs more was not separated. The stage's marker file lists 54,921
markers, since it leaves out repeated ones (``flow_route_r17``, section 4).

The final stage (fill, netlist and DEF, 73 s) and the GDS (41 s) followed.
The GDS check reads 2,816,109 vias in the DEF's signal nets and 2,961,744
via instances in the GDS, PASS. The final database holds 202,680 standard
cells, 5.5% of them SLVT. ``doc/layout_routed.png`` is drawn from this GDS
by ``flow/route_picture.py``.

6. Sign-off and own checks on the first-iteration route
------------------------------------------------------

``signoff run signoff/skipper_rsu.toml -D flow_build=build/flow_r20 -j 10
--record`` ran on the final database and GDS of section 5 (checks in the
order they ended). After 2 h 30 min, when this record was landed, its
timing audits in ``shift`` mode were still running, and routing, ir,
clocks, sdc, constrained, exceptions and record had not reported, so the
run has no verdict line. With ``rtl`` failing it cannot pass. The checkout
moved to 8b5cd74 (packed queue arrays) while those last checks ran. The route is a first iteration, so routing, DRC and LVS
carry its router violations, and its timing rests on wires that the router
had not yet finished.

============  ========  ====================================================
Check         Time      Result
============  ========  ====================================================
lock          0 s       pass
size          108 s     pass
design        135 s     pass, 14 of 14
structure     149 s     pass, 6 of 6
bench         164 s     pass, 15 of 15
placement     224 s     pass, 4 of 4
coverage      419 s     pass
equiv         460 s     pass (``scan_en`` = 0)
mutants       517 s     pass
grid          766 s     pass, 7 of 7
gatesim       781 s     pass, 24 of 24
drc           2,397 s   open, 3 of 25 items: M4.AUX.3 1,312, M4.S.1 1,104,
                        M4.S.2 742, M5.S.2 144, M6.S.2 132 and 17 more
                        rules judged; 89,939 markers in 15 rules that stock
                        blocks break too, not judged (168 of 840 windows)
rtl           2,498 s   fail, 4 of 6 items: 3,312 registers of the RTL and
                        3,315 of the netlist without a partner, all of them
                        the write queues' ``entry_data``, ``entry_row`` and
                        ``entry_ticks``; through them 1,034 registers and
                        1,088 macro inputs differ
macros        3,338 s   pass, 7 of 7
power         4,811 s   pass, 3 of 3
lvs           5,082 s   open, 6 of 7 items: 6,023 shorts, one group joining
                        VDD and VSS; no open
crossings     5,571 s   pass, 4 of 4
electrical    6,282 s   open, 7 of 13 items: slew over 0.32 ns on 624, 206
                        and 183 pins at SS, TT and FF, worst 1.01 ns on the
                        SE pin of a cloned clock gate
                        (``clone_1_u_forward.u_gate_n1_ctrl.u_icg``)
parasitics    6,291 s   pass, 3 of 3
slack         6,301 s   open, 28 of 36 items: ``func`` setup -165.0 ps at SS
                        (2,041 of 70,131 endpoints, -99.48 ns), +20.8 ps at
                        TT, +36.7 ps at FF; ``rst_n`` to ``req_ready``
                        -8.0 ps; hold -17.8, -17.8 and -20.4 ps at SS, TT
                        and FF (21, 40 and 335 endpoints), the same in
                        ``shift``; ``shift`` setup passes
corners       6,301 s   pass, 11 of 11
============  ========  ====================================================

The worst setup path runs from ``u_request.r_bank[51]`` into
``u_decode.d_cost``, the row test of b94dcf1, and the next ones end in the
bank control (``a_bits``, ``a_select``) and in the forward stage's N1
register. The worst hold path is a scan link inside the scan tree
(``g_level[1]`` to ``g_level[2]``), on an unrepaired route.

The ``rtl`` failure is one of names and not of logic. Since the queues are
8 deep (1fb75d5), synthesis infers each unpacked array of 8 entries as a
memory and widens it into two words, so the netlist holds
``entry_data[0..1][0..511]`` where the check names the RTL's registers
``entry_data[0..7][0..127]``. At 7 entries (``flow_r18b`` and earlier) the
netlist kept the RTL's names. The bench passes on both netlists
(``gatesim``). Commit 8b5cd74 declares the three arrays packed, so that
both sides name the bits ``entry_data[0..1023]``. A synthesis of that RTL
(181,565 cells and 34,916.2 um2, against 181,663 and 34,932.2), floorplanned
and judged with ``signoff run --only rtl`` as its own run
(``synth_r21_packed``), passes 7 of 7 items, with 2 of 105,464 compare
points resting on random cycles. Bench, coverage and mutants pass on it.
It has not been laid out.

The project's own checks on the final database (``make own-checks`` parts,
``checks_r20f``):

======================  ====================================================
Check                   Result
======================  ====================================================
Scan shift              pass, 16 chains, 34,426 flops, 2,216 bits, 1,450 s
Reset simulation        pass on ``synth.v`` (39 s) and ``6_final.v`` (59 s)
Clock report, SS        fail: 7 of 8 macro clocks 2.4 to 36.4 ps after their
                        earliest launch register (bank 5 3.5 ps ahead); skew
                        277.6 ps; port registers within 183.9 ps of their
                        mean (538 of 4,101 beyond 30 ps)
Clock report, FF        fail: 5 of 8 macro clocks 2.4 to 17.8 ps late; skew
                        170.5 ps; port registers within 115.0 ps (96 beyond)
Shift timing reach      pass: 0 unconstrained endpoints, 34,426 flop and
                        175 gate SE pins timed
Floorplan and scan      pass (run directly on the final database)
======================  ====================================================

On the tree's estimate every macro clock was 14.9 to 53.5 ps ahead at SS
(section 3). The clock nets of a first-iteration route carry the router's
detours and shorts, so these figures say little about a finished route,
but the macro lead of the tree stage is not large enough to survive them.

The first attempt at these checks ran ``make own-checks`` with
``FLOW_BUILD`` alone. Its floorplan check asks ``make`` for the final
database, which with the default ``FLOW_DRT_END_ITER`` and ``FLOW_ECO``
started the detailed route again. That run was stopped after 13 minutes,
before it wrote a database, but it had already replaced the detailed
route's logs and marker file. The figures of section 5 were read before
that. ``make own-checks`` needs the same stage settings as the route it
checks.

7. Not run
----------

The detailed route stopped after its first iteration by its setting, and
no ECO stage, ECO route or later router iteration ran on it, so the
sign-off above judges a dirty route. The hand-off views were not built
from it. The Murphi models were not run again. The packed queue arrays of
8b5cd74 were synthesized and judged by the ``rtl`` check only, and have not
been laid out.
