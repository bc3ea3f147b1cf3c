..
   ==========================================================================
   flow_cts_r16.rst
   Hold repair with the delay cells, clock slew at TT by leaf, rebuild times
   ==========================================================================

Hold repair with the delay cells, and the clock slew at TT by leaf
==================================================================

The build folder of ``flow_route_r15`` was lost with its machine, so this
run rebuilt every stage from the committed files in an empty build folder
(``make build/flow/5_1_global_route.odb FLOW_THREADS=14``, commit a933f81
with the change of section 2 in ``flow/cts.tcl``). Synthesis, placement and
the tree came out as in ``flow_route_r15`` (172,671 cells, the same
placement wire length of 1.687e6 um, the same tree stage slack), so those
stages repeat at 14 threads across machines. Timing is on placement
parasitics up to the global route, SS with the slow scene and FF with the
fast one, 5% derates and 10% on the macros.

1. Stage times on this machine
------------------------------

This machine runs the same stages 1.5 to 2.6 times slower than the one of
``flow_route_r15`` (GNU time records, 14 threads):

===========================  ==================  ==================
Stage                        ``flow_route_r15``  this run
===========================  ==================  ==================
Synthesis                    4.9 min (r13)       11.0 min
Global placement             8.4 min             20.6 min
Repair and detailed place.   \-                  8.2 min
Scan stitching               \-                  6.4 min
Tree (``cts_tree``)          6.4 min             17.2 min
Repair (``cts``)             11.5 min            27.0 min
===========================  ==================  ==================

At these rates the router's first iteration alone takes about 1 h 40 min,
so this session does not hold the route beyond its first iterations.

2. Hold repair with the delay cells
-----------------------------------

``repair_timing -hold`` inserts one kind of buffer, the one with the most
hold delay per area among the cells that are not barred (OpenROAD's
``RepairHold::findHoldBuffer``, least leaky threshold voltage first). The
flow bars every ``*xp*`` cell for the small drive strengths' crowded pins,
and so also the LVT delay cells ``HB1xp67`` to ``HB4xp67``. ``flow/cts.tcl``
now frees those four cells for its two hold repairs only and bars them again
after each, so that no other repair picks them; the ECO stage keeps the old
set. The tree stage is unchanged, so the repair starts from the same
database as in ``flow_route_r15``:

==========================================  ====================  ====================
Figure (repair stage, 14 threads)           ``flow_route_r15``    this run
==========================================  ====================  ====================
Endpoints with hold misses, ``func``        \-                    8,394
Hold buffers, ``func``                      14,521                7,497 (all HB4xp67)
Hold buffers, ``shift``                     0                     0
Setup WNS / TNS at SS after the stage       -100.6 ps / -4.8 ns   -100.6 ps / -6.2 ns
Setup WNS at FF                             +101.1 ps             +101.1 ps
Hold WNS at SS / FF after the stage         -3.2 / -9.1 ps        +1.2 / -9.6 ps
Cells after the stage                       \-                    191,186
==========================================  ====================  ====================

The hold buffers fall by 48%; setup WNS is unchanged and TNS loses 1.4 ns.
A probe of the stage's database (``scripts/probe_hold_buffers.tcl``, which
follows each hold buffer's output through any further hold buffers to its
first other load) finds where the delay goes. Most of it sits behind the scan flops' outputs
(the inverter that the inverted output needs, and the next flop's scan
input):

====================================  =================
First load after the hold buffers     Buffers reaching
====================================  =================
``INVx1`` input A                     3,220
``SDFHx1`` scan input SI              2,175
``BUFx2`` input A                     1,511
``SDFHx1`` data input D               651
other gate pins (16 kinds)            317
====================================  =================

A buffer whose chain reaches several kinds of load counts once for each.

The SI paths are timed in ``func`` too, since the flop's SI check does not
depend on ``scan_en``; their buffers serve ``shift`` as well, which then
needs none.

3. Clock slew at TT: cause
--------------------------

The sign-off's clock check fails only on the clock-pin slew at TT (route_r14s:
112.56 ps against 60 ps on 227 of 33,314 clock pins). A probe
(``scripts/probe_clock_slew.tcl``, 1 thread) read the tree database
(``4_2_tree.odb``) with the TT libraries, the flow's wire model (clock
wires as M5) and placement parasitics, and listed every clock pin
(register, gate and macro) over 60 ps with the net that drives it:

* 602 of 33,498 clock pins over 60 ps, worst 219.0 ps
  (``u_bank_ctrl.p_data[673]``).
* Nearly all of them hang on the leaf nets of the slice gates' trees
  (``u_bank_ctrl.g_p_slice``, ``g_a_slice``, ``g_m_slice``,
  ``u_decode.g_d_slice``, ``u_request.g_r_slice``): a ``BUFx12`` driving 5
  to 17 registers, with net boxes 40 to 135 um wide.
* Five nets of buffers that the builder's ``-repair_clock_nets`` put on the
  root's long wires (``BUFx16f`` SLVT, named ``wire*`` and ``max_length*``)
  read 108 to 170 ps at their registers and at the next such buffer.

The builder's log gives the reason for the leaves. The slice gates drive
156 to 184 registers each, spread over a band up to 160 um wide and 49 um
high, and the builder clusters a net's sinks by location only above some
200 sinks: for these nets it reports ``Sinks will be clustered based on
buffer max cap`` and ``Leaf buffers 0``, builds a four-level H-tree of 16
branches, and shares the registers out among the 16 leaf buffers by count::

   [INFO CTS-0028]  Total number of sinks: 184.
   [INFO CTS-0090]  Sinks will be clustered based on buffer max cap.
   [INFO CTS-0025]     Width:  159.9200.
   [INFO CTS-0026]     Height: 49.2000.
   [INFO CTS-0032]  Stop criterion found. Max number of sinks is 15.
   [INFO CTS-0101]  Average sink wire length 119.06 um

Many leaf buffers end up far from their registers: the ten registers of
``clknet_4_9__leaf_u_request.g_r_slice[3].u_gate.gated_clk`` lie within
14 um of each other, and their buffer 80 um away.

A first trial (``flow_cts_r16_cluster``, 6 threads) gave the builder
explicit clustering (``-sink_clustering_size 12 -sink_clustering_max_diameter
30``). It clustered 28 nets but not the slice gates' nets (still ``Leaf
buffers 0``), and the probe on its tree read 603 pins over 60 ps, worst
219.0 ps, as before. It was stopped before its repair stage.

4. Global route with the delay-cell hold repair
-----------------------------------------------

The global route ran on the repair stage's database of section 2 (14
threads, 51.8 min, 6.1 GB) with no overflow::

   Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
   M2             1941223        850450           43.81%             0 /  0 /  0
   M3             2588344       1184234           45.75%             0 /  0 /  0
   M4             2034743        705889           34.69%             0 /  0 /  0
   M5             2103168        430004           20.45%             0 /  0 /  0
   M6             1512389        596892           39.47%             0 /  0 /  0
   M7             1503426        119425            7.94%             0 /  0 /  0
   Total         11683293       3886894           33.27%             0 /  0 /  0
   global_route       slow   setup WNS     -77.0 ps  TNS        -7.4 ns  hold WNS    -23.6 ps  TNS      -0.1 ns
   global_route       fast   setup WNS     245.2 ps  TNS         0.0 ns  hold WNS    -12.5 ps  TNS      -2.0 ns

=====================================  ====================  ====================
Figure                                 ``flow_route_r15``    this run
=====================================  ====================  ====================
Routed nets                            \-                    193,723
Wire length                            2,664,487 um          2,631,917 um (-1.2%)
M2 / M3 demand                         867,278 / 1,202,058   850,450 / 1,184,234
Resource used                          33.62%                33.27%
Setup WNS / TNS at SS (estimate)       -52.2 ps / -4.5 ns    -77.0 ps / -7.4 ns
Hold WNS at SS / FF (estimate)         -18.9 / -14.0 ps      -23.6 / -12.5 ps
=====================================  ====================  ====================

The 7,024 fewer hold buffers take 2% off the M2 and M3 demand. Setup on
the route's estimate reads 25 ps worse at SS (the repair stage's figure was
the same as in ``flow_route_r15``). The worst path of the estimate
(``report_checks`` on the stage's database with global-route parasitics, 1
thread) starts at ``u_bank_ctrl.p_data[704]`` and carries a hold buffer on
the launch flop's output, ahead of the carry chain of the 1,024-bit sum::

   Fanout    Cap   Slew  Delay   Time   Description
        2    2.6   45.0   74.6  619.1 ^ u_bank_ctrl.p_data[704]$_DFF_P_/QN (SDFHx1_ASAP7_75t_L)
        1    0.8   29.1   71.1  690.3 ^ hold52371/Y (HB4xp67_ASAP7_75t_L)
        2   16.1   72.6   48.0  738.3 ^ place40771/Y (BUFx3_ASAP7_75t_L)
   ...
                               -77.0   slack (VIOLATED)

The repair buffers the flop's output for a short branch that misses hold,
and the long branch shares that buffer. One HB4xp67 adds 71 ps where a
BUFx2 adds about 20, so where a few picoseconds of hold were missing the
delay cell overshoots, and the repair, which may break setup
(``-allow_setup_violations``), takes it. The next 19 endpoints are scan
tree registers of ``u_scan_tree.g_slice[1]`` (-72.5 to -47.0 ps) and one
clock gate enable. The ECO stage repairs setup and hold again on the
extracted wires, with the delay cells barred.

5. Leaf split in the tree stage
-------------------------------

``flow/cts_tree.tcl`` now cuts the leaves right after the builder, before
the gated branch balance. The loads of each buffer-driven clock net that
ends at clock pins (register and gate CLK pins, beside any buffer inputs;
the macro clock gates excepted) are halved at the median of their longer
side until every part fits in 30 by 30 um. The part nearest the buffer stays
on it, and the buffer moves to that part's centre if it lies more than 15 um
away; each other part gets a copy of the buffer at its centre, fed from the
buffer's input net. The level count, and so the latency structure of the
builder's tree, stays as it was.

The split was first tried on the committed tree database with the probe of
section 3 (1 thread): 207 nets cut, 404 buffers added, 293 moved, and no
clock pin over 60 ps at TT (worst 42.2 ps, before legalization). The tree
and repair stages were then run with it (``flow_cts_r16_split``, 6 threads,
tree 16.5 min, repair 33.6 min, from the same scan-stitched database), and
the stage's own clock report (``flow/clock_report.tcl``, placement
parasitics) and the probe were read on both repair-stage databases:

==========================================  ====================  ====================
Figure (after the repair stage)             ``flow_cts_r16``      with the split
==========================================  ====================  ====================
Nets cut / buffers added / moved            \-                    210 / 400 / 302
Clock pins over 60 ps at TT (probe)         600 of 33,498         0 of 33,498
Worst clock-pin slew at TT (probe)          225.2 ps              57.5 ps (a macro
                                                                  clock gate)
Setup WNS / TNS at SS                       -100.6 ps / -6.2 ns   -69.9 ps / -4.3 ns
Setup WNS at FF                             +101.1 ps             +137.4 ps
Hold WNS at SS / FF                         +1.2 / -9.6 ps        +1.2 / -5.2 ps
Hold buffers, ``func`` / ``shift``          7,497 / 0             8,475 / 0
Scan hops between clock nets                5,293                 5,628
Insertion delay at SS, min to max           417.7 to 649.4 ps     438.0 to 685.6 ps
Skew at SS / FF (rise)                      231.7 / 146.7 ps      247.6 / 174.9 ps
Port registers, worst from mean at SS       105.8 ps              104.7 ps
Response registers, worst from mean at SS   33.8 ps               23.1 ps
Macro clock ahead of its launch registers   114 to 134 ps         119 to 138 ps
Cells                                       191,186               192,560
==========================================  ====================  ====================

The split meets the 60 ps clock slew on the estimate everywhere but the
macro clock gates (which it leaves alone, worst 57.5 ps), and gains 31 ps
of setup at SS, since the registers' clocks now rise sooner and sharper. It
costs 978 more hold buffers and 16 ps more skew at SS (28 ps at FF): the
balance equalizes each gate's mean arrival, and the moved buffers spread the
arrivals within a gate's tree. Skew and port-register spread remain far from
their targets (50 and 30 ps). The split is kept in the flow for the slew and
the setup.

Its global route (``global_route_r16_split``, 2 threads beside the
detailed route of section 6 and in swap, 108 min, 4.7 GB) has no overflow::

   Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
   M2             1941232        849654           43.77%             0 /  0 /  0
   M3             2588344       1183734           45.73%             0 /  0 /  0
   M4             2034743        705127           34.65%             0 /  0 /  0
   M5             2103168        428245           20.36%             0 /  0 /  0
   M6             1512389        581800           38.47%             0 /  0 /  0
   M7             1503426        112041            7.45%             0 /  0 /  0
   Total         11683302       3860601           33.04%             0 /  0 /  0
   global_route       slow   setup WNS     -59.8 ps  TNS        -9.3 ns  hold WNS     -8.9 ps  TNS      -0.1 ns
   global_route       fast   setup WNS     216.5 ps  TNS         0.0 ns  hold WNS    -14.4 ps  TNS      -1.1 ns

Against the global route of section 4: wire 2,614,556 um (-0.7%), 33.04%
of the resource used (33.27%), setup at SS on the estimate -59.8 ps
against -77.0 ps (TNS -9.3 against -7.4 ns), hold -8.9 and -14.4 ps
against -23.6 and -12.5 ps. No router iteration has run on it.

6. Detailed route on the delay-cell hold repair
-----------------------------------------------

The detailed route stage ran on the global route of section 4 (tree without
the leaf split) as the flow's command line, outside ``make``, since the tree
stage's script had changed since that database was built (14 threads,
jemalloc, snapshots after each iteration; 14 threads on the router and 2 to
4 more on the trials of sections 5 and 7 beside it). Its first iteration,
against that of ``flow_route_r15``::

   [INFO DRT-0199]   Number of violations = 107064.
   Viol/Layer          M1     M2     V2     M3     V3     M4     V4     M5     V5     M6     V6     M7
   Corner Spacing       0      1      0      1      0      1      0      0      0      0      0      0
   CutSpcTbl            0      0      0      0   1117      0    548      0    686      0    661      0
   EOL                  0   6252      0   1660      0    994      0    167      0    141      0     28
   Metal Spacing      455   2728      0   6056      0   1971      0    300      0   1107      0    164
   Recheck             24   9145      0   6369      0   2261      0   1034      0    540      0     79
   Short                0  11091    415   3162     63   2713     95    559    140   1989     75    435
   eolKeepOut           0  29520      0   5492      0   5291      0    843      0    604      0     87
   [INFO DRT-0267] cpu time = 15:58:14, elapsed time = 01:16:42, memory = 3612.02 (MB), peak = 45185.83 (MB)

==================================  ====================  ====================
Figure, first iteration             ``flow_route_r15``    this run
==================================  ====================  ====================
Violations                          112,821               107,064 (-5.1%)
M2 end-of-line keep-out             30,531                29,520
M2 shorts                           11,866                11,091
Peak memory                         47.8 GB               45.2 GB
Time (different machines)           40.0 min              76.7 min
==================================  ====================  ====================

The 7,024 fewer hold buffers take 5% off the first iteration and 2.6 GB
off its peak; the classes and their layers stay as they were, so the
first iteration's count is set by the pin access on M2 across the whole
block rather than by the hold buffers.

The second iteration (107.6 min on this machine, with the trials and the
CI rehearsal beside it; peak 47.1 GB)::

   [INFO DRT-0199]   Number of violations = 28041.
   Viol/Layer          M1     M2     V2     M3     V3     M4     V4     M5     V5     M6     V6     M7
   Corner Spacing       0      1      0      0      0      2      0      0      0      0      0      0
   CutSpcTbl            0      0      0      0    557      0    337      0    100      0     95      0
   EOL                  0   1674      0    567      0    629      0     53      0     17      0      0
   Metal Spacing      202    678      0   3413      0    896      0     78      0     84      0     29
   Recheck             11    972      0    698      0     75      0      0      0      0      0      0
   Short                0   1959    102   1068     19   1200     15     81      2     57      0      0
   eolKeepOut           0   7057      0   1861      0   3099      0    264      0     89      0      0
   [INFO DRT-0267] cpu time = 21:59:35, elapsed time = 01:47:36, memory = 3977.82 (MB), peak = 47064.26 (MB)

=========  ==================  ==================  ==================
Iteration  ``flow_cts_r14``    ``flow_route_r15``  this run
=========  ==================  ==================  ==================
0          121,490             112,821             107,064
1          40,061              30,438              28,041
=========  ==================  ==================  ==================

The count after the second iteration is 7.9% below that of
``flow_route_r15``. The route was still running its third iteration when
this record was written; it cannot end within the session (about 3 h 4
min for two iterations here), and where its markers lie is not known,
since the marker file comes after the sixth iteration.

7. Hold repair with the smallest delay cell only
------------------------------------------------

Section 4 found that one HB4xp67 (71 ps) overshoots where a branch misses
hold by a few picoseconds. A trial (``flow_cts_r16_hb1``) ran the repair
stage on the split tree of section 5 with only ``HB1xp67`` freed (2
threads, beside the router and in swap; stopped after its hold repairs):

==========================================  ====================  ====================
Figure (repair stage, split tree)           HB1xp67 to HB4xp67    HB1xp67 only
==========================================  ====================  ====================
Hold buffers, ``func``                      8,475                 14,906
Hold WNS after the ``func`` repair, SS/FF   +5.5 / +5.0 ps        -71.8 / -64.3 ps
Hold buffers, ``shift``                     0                     236
Setup WNS at SS after the ``func`` repair   -76.8 ps              -73.4 ps
==========================================  ====================  ====================

With the small cell the repair needs as many cells as with buffers and
still leaves hold misses of 72 ps, so the four delay cells stay freed. The
overshoot on shared branches is left to the ECO stage's setup repair.
