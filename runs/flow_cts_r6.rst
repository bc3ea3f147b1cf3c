..
   ==========================================================================
   flow_cts_r6.rst
   Scan stitching and clock tree of the placement that meets the clock
   ==========================================================================

Scan stitching and clock tree of the r6 placement
=================================================

1. Run
------

``make cts`` ran on 6 threads on the placed database of ``flow_placement_r6``
(RTL bf0b070), with the back-end stages of commit 7c43f10, in about 62
minutes (stitching 5, tree and repair 57). The stitching stage of that run
ended each chain on any register with a synchronous reset; commit 12b33f7
narrowed the end rule to active-low resets without an enable over them, and
the tree was not rebuilt after that change. Timing is on placement
parasitics, SS with the slow scene and FF with the fast one, propagated
clocks, 5% derates and 10% on the macros.

2. Results
----------

The table compares the slack after the tree with that of ``flow_cts_r3``,
the same stages on the older RTL.

======================  ===================  ===================
Figure                  r3 (f2040fa)         r6 (bf0b070)
======================  ===================  ===================
Setup WNS, SS           -456.3 ps            -80.3 ps
Setup TNS, SS           -705.6 ns            -7.0 ns
Setup WNS, FF           -118.8 ps            +73.3 ps
Hold WNS, SS            -91.0 ps             +5.4 ps
Hold WNS, FF            -102.0 ps            -7.9 ps (TNS -0.1 ns)
Hold buffers            26,088               38,587
Cells after the tree    238,556              221,399
SLVT share              7.1%                 3.7%
======================  ===================  ===================

The clock report (``make clock-report``) gives these figures.

========================  ===================  ===================
Figure                    SS                   FF
========================  ===================  ===================
Insertion delay           407 to 573 ps        256 to 363 ps
Mean insertion delay      494 ps               306 ps
Skew over registers       166 ps               108 ps
Port registers (4,101)    -72 to +68 ps        -42 to +52 ps
Beyond 30 ps of the mean  2,350                299
Macros ahead of launch    every macro          every macro
========================  ===================  ===================

The worst setup path after the tree ends at the enable of a clock gate
(``u_bank_ctrl.u_gate_pass_count.u_icg/ENA``, -214 ps before the last
repair), because the gates' clock pins sit about 200 ps earlier in the tree
than their registers. ``make check-floorplan`` with the chains required
passes on this database: 16 chains of 2,082 or 2,083 flops, each ending at
its own ``scan_out``.

3. Diagnosis
------------

With the RTL's long paths gone, the tree is what is left. Each of the 162
clock gates gets its own subtree, so gated registers arrive 100 to 200 ps
after the gates that feed them, which costs the gate enable paths their
setup slack, needs 25,201 hold buffers in func mode and 13,386 in shift mode,
and leaves the port registers outside the 30 ps rule at both corners. The
next tree should balance the gated branches against the gates' own clock
pins, for example by placing each gate at the centroid of its registers and
listing the gated nets for the tree builder, before routing is started.

4. Not done
-----------

Global and detailed routing, the ECO stage, fill, GDS and the whole sign-off
were not run on this database. A run of the stages on the r3 tree was
stopped in global routing after 75 minutes without a result.
