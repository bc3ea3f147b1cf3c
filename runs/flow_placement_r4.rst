..
   ==========================================================================
   flow_placement_r4.rst
   Placement after the first round of path fixes
   ==========================================================================

Placement after the first round of path fixes
=============================================

1. Run
------

The RTL of commit f1d96a8 (pair relations registered in D, quad test at the
request pins, queue row match in the A cycle, per-bank forward store flags,
group-32 scan carry in N2) was synthesized and placed with ``make place`` on 4
threads in 44 minutes. Timing is at SS with 5% derates, 10% on the macros, an
ideal clock and placement parasitics. The floorplan rules pass on the placed
database (``make check-floorplan``).

2. Results
----------

The table compares this run with ``flow_placement_r3``.

==========================  ===================  ===================
Figure                      r3 (f2040fa)         r4 (f1d96a8)
==========================  ===================  ===================
Synthesized cells           167,390              172,186
Flops                       30,081               33,118
Die                         390.96 x 198.72 um   397.44 x 200.88 um
Utilization (floorplan)     46.2%                46.3%
Placed cells                183,847              179,763
Worst setup slack           -479.0 ps            -211.3 ps
Total negative slack        -428.0 ns            -283.0 ns
Failing endpoints           4,525                2,082
SLVT share                  7.6%                 5.4%
==========================  ===================  ===================

The first-pass select, request ready, queue capture and forward groups of r3
no longer lead. The failing endpoints now fall into these groups (worst
slack in ps, endpoints, start to end)::

    -211.3   256  u_scan_tree.g_level[].select[] -> u_scan_tree.g_slice[].n1_stored[]
    -210.2   998  u_scan_tree.g_slice[].n1_stored[] -> u_scan_tree.g_result_slice[].n2_stored[]
    -199.4   256  u_scan_tree.a_select[] -> u_scan_tree.g_slice[].m_stored[]
    -181.8   256  u_bank_ctrl.p_scan_chunk[] -> u_scan_tree.g_slice[].a_stored[]
    -150.5    32  u_response.freeze -> u_bank_ctrl.p_remaining[]
    -145.5    31  u_scan_tree.g_slice[].n1_stored[] -> u_scan_tree.carry[]
    -137.4     1  u_decode.d_pend[] -> u_bank_ctrl.replay_active

3. Diagnosis
------------

The scan tree's combine levels now set the clock. In the worst path a level-2
select flop reaches the first combine gate through a buffer tree of 234 ps
(BUFx6, INVx8, BUFx2), since one select flop drives the 32 bits of many
lanes; the adder, compare and select behind it take about 30 gates. The scan
chunk flag and the response stage's ``freeze`` flop have the same fan-out
problem. The next RTL change replicates these registers per lane group, so
the combine starts from a local flop.

4. Not done
-----------

Hold was not timed (ideal clock), and no global route estimate was made on
this placement.
