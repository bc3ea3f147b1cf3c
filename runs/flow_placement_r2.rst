..
   ==========================================================================
   flow_placement_r2.rst
   Placement of the split pass select with scan_en held in func
   ==========================================================================

Placement after the first RTL timing round
==========================================

1. Run
------

The RTL of commit 2d4c6ac (one combine level per scan tree stage, two pass
select copies, throttle from registered bank sets) was synthesized and placed
with ``make synth place FLOW_BUILD=build/flow_r2`` on 8 threads. Timing is at
SS with 5% derates, 10% on the macros, an ideal clock and placement
parasitics.

2. Cause
--------

The placed result of that run read -2,718 ps, on ``scan_en`` to the SE pins
of the 26,995 scan flops (``scan_en (input) ->
g_bank[7].u_bank.entry_data[4][127]/SE``). The functional SDC left
``scan_en`` free, so the bounded setup repair spent its passes on a net that
is static in functional mode. With ``scan_en`` held at 0 the same database
read -132 ps, and the 3,000 worst paths fell into a few groups::

    -132.0     3  req_addr[62] -> u_request.queue_block
    -121.1   632  u_scan_tree.n2_select[5] -> u_response.w_data[]
     -90.8   239  u_bank_ctrl.p_served[0] -> u_scan_tree.g_slice[].a_stored[]
     -84.2    58  u_bank_ctrl.load_source[7] -> u_bank_ctrl.replay_active
     -76.3    36  u_bank_ctrl.load_source[67] -> g_bank[].u_sram.u_macro/addr_in[]

3. Fix
------

The functional SDC now holds ``scan_en`` at 0 by case analysis (the shift
SDC holds it at 1), and setup repair works on every violating endpoint
(``-repair_tns 100``, 40 passes at most, 20 ps margin). Repair and detailed
placement were rerun on the global placement of this run, which was made
before the SDC change. A clean rerun from the floorplan was not made.

4. Results
----------

The table compares the placed database before and after the fix.

==========================  ================  ================
Figure                      Before            After
==========================  ================  ================
Worst setup slack           -2,718 ps         -48.1 ps
Total negative slack        -27,445 ns        -0.094 ns
Failing endpoints           not counted       2
Placed cells                not counted       177,951
Buffers                     not counted       24,040
Cell area                   not counted       25,456 um2
SLVT share                  not counted       7.5%
Utilization (with macros)   not counted       49.6%
==========================  ================  ================

The synthesized netlist has 168,182 cells (14,266 ABC buffers, removed at the
floorplan) and 26,995 flops. The die is 388.8 x 196.6 um. The two failing
endpoints are ``req_addr[88] -> u_request.queue_block`` (-48.1 ps, the raw
request port into the queue rule) and ``u_decode.d_row[39] ->
u_bank_ctrl.replay_active`` (-45.5 ps, the first-pass select). Repair took
19 minutes.

5. Not done
-----------

Hold was not timed (ideal clock), the global route estimate was not rerun,
and the shift mode was not timed on this database.
