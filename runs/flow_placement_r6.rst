..
   ==========================================================================
   flow_placement_r6.rst
   Placement that meets the clock at SS
   ==========================================================================

Placement that meets the clock at SS
====================================

1. Runs
-------

Two RTL changes followed ``flow_placement_r4``, each synthesized and placed
with ``make place`` on 4 or 5 threads (35 to 45 minutes a run). Timing is at
SS with 5% derates, 10% on the macros, 30 ps setup uncertainty, scan flops
and clock gates in, an ideal clock and placement parasitics. Setup repair at
placement may take 80 passes (40 before).

* r5, commit 43c1868: every scan-tree lane pair has its own select
  registers, the scan chunk flag and the response skid's full flag are
  replicated per consumer, and min and max compare beside the adder.
* r6, commit bf0b070: whether a pass leaves a lane behind is decided from
  pending lane pairs instead of from the served mask, which takes the select
  chain out of the path into ``replay_active``.

2. Results
----------

The table compares the three placements of this round.

==========================  ===================  ===================  ===================
Figure                      r4 (f1d96a8)         r5 (43c1868)         r6 (bf0b070)
==========================  ===================  ===================  ===================
Synthesized cells           172,186              not counted          172,671
Flops                       33,118               33,314               33,314
Die                         397.44 x 200.88 um   397.44 x 200.88 um   397.44 x 200.88 um
Utilization (floorplan)     46.3%                not counted          46.4%
Slack before repair         -304.1 ps            -300.3 ps            -107.7 ps
Worst setup slack           -211.3 ps            -121.5 ps            +12.5 ps
Total negative slack        -283.0 ns            -0.27 ns             0
Failing endpoints           2,082                69                   0
SLVT share                  5.4%                 not counted          3.9%
==========================  ===================  ===================  ===================

In r5 the scan-tree groups of r4 closed and one path was left, from
``p_remaining`` through the replay copy of the pass select into
``replay_active`` (-121.5 ps, 31 gates). In r6 the worst path runs from the
scan tree's carry-pass flag into the N2 result register::

    Startpoint: u_scan_tree.g_two_passes.n1_carry_pass$_DFF_P_
    Endpoint:   u_scan_tree.g_result_slice[0].n2_stored[92]$_DFF_P_
                 934.2   data arrival time
                 946.7   data required time
                  12.5   slack (MET)

3. Reasoning for the replay change
----------------------------------

A pass of a load or store leaves a lane behind exactly when one bank holds two
pending lanes on different rows. Otherwise every pending lane is a candidate,
and a lane is left only when it collides on a route with a lower pending
lane, which for stores must both be unshadowed. Both are OR terms over the
registered pair relations and the pending mask, two gate levels deep. The
assertions ``a_first_more`` and ``a_replay_more`` in ``rsu_bank_ctrl`` compare
the new flag with the OR of the lanes left on every edge. They were seen to
fire in four bench runs on a copy where the store term was dropped.

4. Global route estimate
------------------------

``make report`` routed the r6 placement globally on M2 to M7 (layer
adjustment 0.25, 10 congestion iterations, 26 minutes) and left 186 overflow
in 125 gcells::

    Layer   Resource   Demand    Usage   Overflow
    M2      1699878    773218    45.49%        35
    M3      2369036   1172467    49.49%         9
    M4      1824343    662488    36.31%        65
    M5      1870830    500583    26.76%        13
    M6      1329186    450249    33.87%        60
    M7      1310919     64603     4.93%         4

All but four of the overflowing gcells lie between y = 60 and 140 um, 116 of
the overflow beside bank 3 (x = 150 to 175 um) and 68 beside bank 4 (x = 225
to 250 um), where the central column meets the inner macros' lower edge. This
is the same place as the 84 overflow of ``flow_placement_16``, now larger with
the added registers. The detailed router has not run on it.

5. Not done
-----------

Hold was not timed (ideal clock). r5 was not counted for cells, Vt or
overflow.
