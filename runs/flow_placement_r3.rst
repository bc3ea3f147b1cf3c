..
   ==========================================================================
   flow_placement_r3.rst
   Clean synthesis and placement of the registered request port
   ==========================================================================

Placement of the current RTL
============================

1. Run
------

The RTL of commit f2040fa (request port registered, bank reads decided
beside each bank, lane-pair relations registered into P, write queue depth
7) was taken from a clean clone through ``.ci/run`` (synthesis to global
placement, legalized copy, ``signoff --early``, floorplan rules) and then
``make place`` on 8 threads. The functional SDC holds ``scan_en`` at 0. Timing
is at SS with 5% derates, 10% on the macros, an ideal clock and placement
parasitics.

2. Results
----------

The table compares this run with ``flow_placement_r2`` (commit 2d4c6ac).

==========================  ===================  ===================
Figure                      r2 (2d4c6ac)         r3 (f2040fa)
==========================  ===================  ===================
Synthesized cells           168,182              167,390
Flops                       26,995               30,081
Die                         388.8 x 196.6 um     390.96 x 198.72 um
Utilization (with macros)   49.6%                50.1%
Placed cells                177,951              183,847
Worst setup slack           -48.1 ps             -479.0 ps
Total negative slack        -0.094 ns            -428.0 ns
Failing endpoints           2                    4,525
SLVT share                  7.5%                 7.6%
==========================  ===================  ===================

The floorplan rules and ``signoff --early`` pass on this run. The failing
endpoints after repair fall into these groups (worst slack, endpoints, start
to end)::

    -483.3    97  u_decode.d_row[60] -> u_bank_ctrl.replay_active
    -289.8   256  u_bank_ctrl.p_served[0] -> u_scan_tree.g_slice[].a_stored[]
    -276.0    78  g_bank[7].u_bank.entry_row[4][6] -> g_bank[].u_bank.capture_data[]
    -262.6   609  u_forward.n2_kind[2] -> u_forward.n1_net[]
    -262.5    22  u_request.r_addr[2] -> u_request.req_ready
    -257.7   100  u_scan_tree.carry[3] -> u_response.w_data[]

3. Diagnosis
------------

The worst path is the first-pass select, from the D register's row field
through the row compare, the lowest-lane and conflict terms and the OR of the
remaining lanes into ``replay_active``: 26 cells and 1,429 ps. Its logic is
unchanged from r2 (-45.5 ps there), but every group above starts 200 to 450
ps worse than in r2, and setup repair, bounded to 40 passes over 4,899
failing endpoints, ended at -479 ps. The request register to ``req_ready``
path is new: the partial-store flag is now decoded from the request register,
in the cycle that also makes the queue rule. The global placement of r3 spread
the logic evenly over the core, where r2's, made while ``scan_en`` was still
free, packed it into the lower middle (compare the two pictures).

The next changes are in the RTL: compute the lane-pair relations from the
request register and register them into D, so that the first-pass select is an
AND-OR over registered bits as the replay select already is, and decode the
partial-store flag one stage earlier, into the request skid and R.

4. Not done
-----------

Hold was not timed (ideal clock), and the shift mode was not timed on this
database. The global route estimate of ``make report`` ran for 54 minutes
beside a CI rehearsal without finishing and was stopped, so this placement has
no overflow figure. The latest one is that of ``flow_placement_16``.
