..
   ==========================================================================
   flow_route_r6.rst
   Global route of the r6 tree, stopped in hold repair
   ==========================================================================

Global route of the r6 tree
===========================

1. Run
------

The global route stage ran on 7 threads on the tree database of
``flow_cts_r6`` (RTL bf0b070), with the layer adjustment lowered from 0.25 to
0.15 and 30 congestion iterations. Apart from the hold repair, which it still
held, and the resistance-aware layer assignment, which it did not, the stage
was the one committed with this record. It was stopped after 2 hours 29 minutes,
in its hold repair, so it wrote no database.

2. Results
----------

The router left no overflow, where the estimate on the placement at an
adjustment of 0.25 had left 186 beside banks 3 and 4::

    Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
    M2             1941001        840450           43.30%             0 /  0 /  0
    M3             2588344       1223203           47.26%             0 /  0 /  0
    M4             2034743        706229           34.71%             0 /  0 /  0
    M5             2103168        493037           23.44%             0 /  0 /  0
    M6             1521175        493490           32.44%             0 /  0 /  0
    M7             1503426         67542            4.49%             0 /  0 /  0
    Total         11691857       3823951           32.71%             0 /  0 /  0

The first route took about 45 minutes. The table gives the slack on the
route's parasitics before and after the setup repair of the stage.

=====================  ==================  ==================
Figure                 After the route     After setup repair
=====================  ==================  ==================
Setup WNS, SS          -229.4 ps           -122.1 ps
Setup TNS, SS          -122.5 ns           -75.0 ns
Failing endpoints      1,899 (repair)      1,771
Setup WNS, FF          +24.6 ps            not reported
Hold WNS, SS / FF      -42.0 / -70.4 ps    -88.7 ps, 3,360 failing
=====================  ==================  ==================

The worst setup endpoints were in the scan tree's result stage
(``u_scan_tree.g_result_slice[0].n2_stored[30]``) and the bank control's row
register (``u_bank_ctrl.bank_row[61]``).

3. Diagnosis and change
-----------------------

Setup lost 150 ps between the tree's placement parasitics (-80.3 ps) and the
global route, while M7 stayed 5% used. M2 and M3 carry three times the
resistance per micron of M6 and M7, so the stage now routes with
resistance-aware layer assignment. Hold repair on the global route
parasitics made no reported progress for over an hour. The stage now leaves
hold to the ECO stage, which repairs on the extracted wires of the detailed
route.

4. Not done
-----------

No database was written, so detailed routing, the congestion map and the
paths after repair were not examined on this tree.
