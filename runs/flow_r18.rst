..
   ==========================================================================
   flow_r18.rst
   Reset-edge gate, whole-row charge rule and shift timing, laid out
   ==========================================================================

Reset-edge gate, whole-row charge rule and shift timing
=======================================================

Three faults were mended in the RTL and the constraints, and the block was
laid out again from synthesis. This record gives the bench and check results
before and after each mend, and the layout runs as far as they reached in
one session. No detailed route was started, so no sign-off verdict was
taken on a layout of these changes.

1. The mends
------------

The three faults, their causes and their mends are listed in the following
table.

.. list-table::
   :header-rows: 1
   :widths: 30 40 30

   * - Fault
     - Cause
     - Mend (commit)
   * - A request held valid into the cycle in which ``rst_n`` falls
       transferred at the first reset edge and was lost
     - ``req_ready`` was a flop loaded with ``rst_n``, cleared only after
       the first edge that samples reset
     - port = flop AND ``rst_n`` (dd803f8)
   * - Full-row stores in another lane order ran at 64.4 bytes per cycle
     - the quad test asked for ``a[1:0]`` equal to the lane's own ``[1:0]``,
       so such stores were charged and read every bank they wrote
     - quad test for any routable word order, and a row test for one-row
       stores (441235d), its parts registered apart (f7ba3e8)
   * - ``shift`` timed 3 of 33,314 registers and ``scan_en`` to no SE pin
     - ``set_case_analysis 1`` on ``scan_en``, and OpenSTA passes no edge
       through a clock gate whose SE is held at 1
     - ``scan_en`` left free and given the 4.0 ns shift budget (c76ccfb)

The bench gained a reset trial set and two 600-store streams (f922dbd), and
a check that ``req_ready`` is high after the second edge that samples
``rst_n`` high (cc96866). Each was seen to fail before its mend. The lines
below are the bench's own.

::

   before (RTL of 101a033)
   BENCH FAIL: test reset, edge 171, vector 34 (iteration 0): request transfers at edge 172, low edge 1 of the reset
   BENCH FAIL: test throttle, edge 3603, vector 1772 (iteration 0): whole-row store stream A: 1192 cycles for 600 stores (64.4 bytes per cycle), req_ready low at 592 offers, expected one store per cycle with req_ready high
   whole-row store stream B: 1192 cycles for 600 stores (64.4 bytes per cycle), req_ready low at 592 offers   (stream A switched off by hand)

   bad copy with req_ready one cycle late after reset
   BENCH FAIL: test reset, edge 7, vector -1 (iteration 0): req_ready 0 after the second edge after release, expected high

   after (f7ba3e8)
   PASS  bench        15 of 15 items passed, 60 s
   PASS  coverage     3 of 3 items passed, 79 s
   PASS  mutants      2 of 2 items passed, 262 s

The new shift check (``scripts/check_shift_timing.tcl``, ``make
check-shift-timing``) reads only the shift files on a database. On the
floorplan database of this synthesis (``2_6_scan_swap.odb``):

::

   old shift file
   FAIL   endpoints        65440 unconstrained endpoints in shift mode (first: rsp_data[0], rsp_data[1000], ...)
   PASS   enable pins      33316 scan flop and 170 clock gate SE pins
   FAIL   enable timed     33486 SE pins without a setup and hold slack (first: _289157_/SE, ...)

   new shift file
   PASS   endpoints        0 unconstrained endpoints in shift mode
   PASS   enable pins      33316 scan flop and 170 clock gate SE pins
   PASS   enable timed     0 SE pins without a setup and hold slack
   PASS   enable source    SE pins reach back to scan_en

It also stops on a missing database. On the stitched database of
``flow_r18`` (``4_1_scan_stitch.odb``, ``scan_en`` buffered by the stitch
stage) every item passes, with the worst slack from ``scan_en`` at +2,929.9
ps setup and +17.4 ps hold at SS on placement parasitics. The four-state
reset simulation passes on the synthesized netlists of ``flow_r18`` (RTL of
441235d, 34 s) and ``flow_r18b`` (RTL of f7ba3e8, 38 s): 2 edges in reset,
300 after it with every control output known, ``req_ready`` high from
``e0+1``.

2. Layout run ``flow_r18``
--------------------------

``flow_r18`` is the flow of main at a41862c with the RTL of 441235d (the
charge rule before its parts were registered apart), 10 threads, from an
empty build folder. Synthesis gave 174,916 cells and 33,316 flops (172,671
and 33,314 at bf0b070): the row test adds about 2,200 cells.

==========================  ================  =================================================
Stage                       Time              Result at SS (placement parasitics)
==========================  ================  =================================================
synthesis                   12 min            174,916 cells, 34,092.7 um2
global placement            24.1 min          timing-driven worst slack -136.5 ps
repair                      10.6 min          -220.3 -> -63.1 ps, 247 endpoints, TNS -2.84 ns
detailed placement          1.1 min
scan stitch                 3.9 min           16 chains of 2,082 to 2,083; -61.9 ps
tree                        15.6 min          -194.7 ps, hold -143.2 ps
tree repair and hold        30.2 min          see below
global route                130.3 min         2 overflow on M6 left, stage stopped; see below
==========================  ================  =================================================

After placement the two worst endpoints were the mends' own paths:

::

   Startpoint: rst_n (input port clocked by clk)
   Endpoint: req_ready (output port clocked by clk)
     380.0  380.0 v input external delay
      23.4  408.1 v wire10619/Y (BUFx16f_ASAP7_75t_SL)
      64.5  472.6 v place45858/Y (BUFx12f_ASAP7_75t_SL)
      34.8  507.4 v _287591_/Y (AND2x4_ASAP7_75t_SL)
      29.4  536.8 v place36870/Y (BUFx24_ASAP7_75t_SL)
      74.5  611.3 v output47260/Y (BUFx12f_ASAP7_75t_SL)
    -420.0  550.0   output external delay
                    -61.8   slack (VIOLATED)

   Startpoint: req_addr[14] (input port clocked by clk)
   Endpoint: u_request.r_row_full$_DFF_P_
                    -56.0   slack (VIOLATED)   (13 gates, three AND4 at the end)

The ``rst_n`` pin is at x 0, y 99.4 um and ``req_ready`` at x 197.3, y 0
(frozen pin order), 297 um apart. Three buffered spans of about 100 um
take 45 to 75 ps each on the placement estimate, which uses the average
layer resistance (32 Ohm/um); M6 and M7 have 12 to 13 Ohm/um. The path has
the 200 ps that the two budgets leave, less 30 ps of uncertainty.

After the tree, the row test path read -142.6 ps: 617 ps of logic from the
pin, and the capture clock of the R control slice 90 ps ahead of the mean
arrival that the input budget counts from (598.2 against 688.6 ps). The
tree stage then repaired setup to -144.5 ps (TNS -8.7 ns, ``r_row_full``
worst), and the functional hold repair (8,807 HB4xp67 delay cells, +2.3%
area) left hold at +6.0 / +5.0 ps at SS / FF but setup at -256.8 ps at SS
and -62.8 ps at FF:

::

   Startpoint: req_addr[404] (input port clocked by clk)
   Endpoint: u_request.r_row_full$_DFF_P_
        685.7  685.7   clock network delay (propagated)
        380.0 1065.7 v input external delay
         16.5 1082.2 v req_addr[404] (in)
        143.2 1225.3 v hold55893/Y (HB4xp67_ASAP7_75t_L)
         ...
                       -246.7   slack (VIOLATED)

The repair walks a failing path from its start and, with setup violations
allowed, buffers the first driver whose loads fail hold: here the input
pin, ahead of both the R register that needed the delay and the row test.
The shift hold repair added 4 buffers; ``shift`` reads +1,635.9 ps setup and
+6.0 ps hold at SS with every register timed. At the end of the tree stage:
setup -275.6 ps (TNS -12.8 ns) at SS and -62.4 ps at FF, hold +4.5 ps at
SS and -0.1 ps at FF. Violating endpoints by unit: scan tree 1,222,
forward 281, bank control 131, banks 20, response 17, request 9, decode 9,
``req_ready`` 1.

The global route ran its 30 congestion iterations and stopped the stage on
2 overflow left on M6 (GRT-0704 suggests an adjustment of 9% in place of
15%), so no timing on its estimate was taken:

::

   M2             1958655        894738           45.68%             0 /  0 /  0
   M3             2604960       1314387           50.46%             0 /  0 /  0
   M6             1521606        623228           40.96%             1 /  0 /  2
   Total         11764750       4337226           36.87%                         1 /  0 /  2
   [INFO GRT-0018] Total wirelength: 2935752 um
   [INFO GRT-0303] Global routing runtime = 02:08:04
   Error: global_route.tcl, 75 global_route: 2 overflow left after the congestion iterations

The wire is 12% longer than on the RTL before the mends (2,614,556 um,
33.0% used, ``global_route_r16_split``). The row test adds about 2,200 cells
whose inputs come from every request lane, so each address bit of the south
pins now also feeds reductions that span half or all of the block; its
share of the added wire was not measured.

Two fixes followed, both in ``flow_r18b``: the row test's parts are
registered apart and joined behind R (f7ba3e8), which takes the three AND4
gates off the pin path and matches the depth of the quad flags' AND on the
room path (+61.8 ps at placement), and the tree stage repairs hold first
without setup violations and only then with them (2cac344).

3. Layout run ``flow_r18b``
---------------------------

``flow_r18b`` is the flow of main at 2cac344 (RTL of f7ba3e8), 6 threads,
from an empty build folder, beside the global route of ``flow_r18``.
Synthesis gave 175,201 cells and 33,328 flops (the row test's seven parts
are registered in R and the skid).

==============================================  ======================  =====================
Figure (SS unless named, placement parasitics)  ``flow_r18``            ``flow_r18b``
==============================================  ======================  =====================
Worst slack after placement repair              -63.1 ps                -98.1 ps
Violating endpoints / TNS after repair          247 / -2.84 ns          8 / -0.34 ns
Worst endpoint after repair                     ``req_ready``           ``r_row_parts[5]``
``rst_n`` to ``req_ready`` after placement      -61.8 ps                -49.8 ps
After the tree, before repair                   -194.7 ps               -205.8 ps
After setup repair                              -144.5 ps, -8.7 ns      -135.9 ps, -21.0 ns
After the ``func`` hold repair, SS / FF         -256.8 / -62.8 ps       -198.7 / -1.0 ps
End of the tree stage, setup SS / FF            -275.6 / -62.4 ps       -217.9 / -1.0 ps
End of the tree stage, TNS at SS                -12.8 ns                -19.6 ns
End of the tree stage, hold SS / FF             +4.5 / -0.1 ps          +7.5 / +1.2 ps
Delay cells (HB4xp67) in the database           8,811                   8,169
``shift`` after its hold repair, setup / hold   +1,635.9 / +6.0 ps      +1,749.5 / +7.0 ps
Scan hops between clock nets after reorder      5,787                   5,772
Minutes: place, repair, tree, tree repair       24.1, 10.6, 15.6, 30.2  20.9, 5.1, 13.3, 29.8
==============================================  ======================  =====================

The hold repair's own buffer count is not usable for the two-pass run: the
first pass reported 133 buffers and +2.1% area, and the repair resets its
count whenever it backs a buffer out, so the table counts the delay cells in
the database instead. The first pass left 9 endpoints, all request and skid
registers (``u_request.r_data[883]``, ``u_request.skid_addr[273]``), whose
hold needs a delay on an input net that the row test shares. The second pass
put one there, and the worst path carries it again, with less delay than
before (78.4 ps against 143.2 ps):

::

   Startpoint: req_addr[235] (input port clocked by clk)
   Endpoint: u_request.skid_row_parts[5]$_DFF_P_
        683.0  683.0   clock network delay (propagated)
        380.0 1063.0 v input external delay
         78.4 1143.8 v hold57663/Y (HB4xp67_ASAP7_75t_L)
         ...
        610.1 1610.1   clock network delay (propagated)
                       -183.8   slack (VIOLATED)   (a single-scene session; the stage reads -217.9 ps)

Violating endpoints at the end of the tree stage, by unit: scan tree 1,192,
forward 131, bank control 113, banks 39, request 19 (the row-test parts,
``req_ready_q`` at -142.9 ps and ``queue_block`` at -140.6 ps, ``r_quad_full``),
response 1, decode 1, ``req_ready`` 1. Registering the row test's parts
apart took three gates off the pin path but moved the parts' flops to
x 233 to 270 um, 17 to 62 um east of the quad flags' east group, and the
room path through ``r_cost`` and ``req_ready_q``, +61.8 ps at placement in
``flow_r18``, now misses too.

The scan shift simulation passes on the netlist of the tree database of
``flow_r18b`` (16 chains, 33,328 flops, 2,147 bits shifted, 1,128 s, 0
flops wrong).

The own clock report on the tree database of ``flow_r18b`` (placement
parasitics, no derates) reads skew 160.4 ps at SS and 121.4 ps at FF,
insertion delay 547.9 to 708.3 ps at SS, port registers within 100.9 ps of
their mean at SS (574 of 4,115 beyond 30 ps; 87.0 ps and 50 at FF), and
every macro clock ahead of its earliest launch register at both corners.

The causes that are left are of the clock tree as much as of the logic.
The input budget counts from the mean clock arrival (683 to 689 ps), but
the capture clocks of the request registers are not balanced to it: the
row-test flops get theirs 73 to 90 ps early, which costs setup, and some
R and skid data registers theirs late enough that a hold delay must sit on
the input net that also feeds the row test. The port-register target of
the specification (within 30 ps of the mean) is not met by the tree (see
``signoff/pending``, ``clock_skew_latency``). The row test itself needs
about 620 ps from the pin against about 560 ps of budget with the clock at
the mean, so it misses by about 60 ps even then.

The global route of ``flow_r18b`` started at the end of its tree stage and
had not ended when this record was written.

4. Not run
----------

* The global route of ``flow_r18b`` and everything after it.
* Detailed route, extraction, ECO, fill and GDS of either run, and so the
  sign-off's slack, electrical, clocks, routing, DRC, LVS, IR drop and
  parasitics checks on a layout of these changes. The route of the committed
  flow needs about 2 h 25 min to the global route and 3 h 40 min for the
  router's first two iterations on this machine (``flow_route_r17``), more
  than was left of the session.
* The Murphi pipeline model was not run again: its two-lane charge rule is
  the lane-order case, and the specification (section 12) says why.
* ``eco.tcl`` now repairs hold in the same two passes as the tree stage
  (committed after these runs); the ECO stage has not run with it.
