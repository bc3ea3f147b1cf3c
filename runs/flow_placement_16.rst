..
   ==========================================================================
   flow_placement_16.rst
   First floorplan and placement of the full RTL
   ==========================================================================

First floorplan and placement
=============================

1. Run
------

The netlist of ``flow_synthesis_16`` (RTL of commit 6b7d98e, 16 scan lanes)
was taken through ``make place-ci``, ``make place`` and ``make report`` with
8 threads. Timing is at the slow corner with 5% derates, 10% on the macros and
an ideal clock, on placement parasitics.

2. Floorplan
------------

The floorplan stage removed the 13,460 ABC buffers and sized the core from
21,568 um2 of cells (flops counted as their scan twins) and 11,236 um2 of
macros at 46%. The table gives the resulting outline.

=========================  ===========================
Item                       Value
=========================  ===========================
Core                       378.00 x 187.92 um
Die                        382.32 x 192.24 um (1.99:1)
Utilization at floorplan   46.6% (cells, taps, macros)
South pins                 2,563 at 0.147 um steps
Double-pitch slots used    37.2% of 6,890 on M5 and M7
Macro tops                 0.24 um under the core top
=========================  ===========================

``scripts/check_floorplan.tcl`` passes every target it checks on the placed
database. The scan chains were not checked, because they are not stitched
yet.

3. Failed attempts
------------------

The first global placement ran with no constraints. The SDC was read inside
``with_output_to_variable``, which evaluates its body with ``catch`` and
dropped the error of an unset variable, so no clock existed. A separate
timing session showed it (``clocks: 0``). ``read_flow_sdc`` now captures the
messages with its own procedure, rethrows errors and requires one clock.

The next run stopped in ``place_checks``::

    Warning: There are 26920 unconstrained endpoints.
      u_scan_tree.m_control[0]$_DFF_P_/SI

The SI pins of the swapped flops were open. Until stitching, each SI now takes
its own flop's QN. The run after that failed the supply check, because
``check_power_grid`` also judges cells that global placement leaves off the
rows (``PSM-0038 Unconnected shape on net VDD``). After global placement only
the grid and the fixed cells are judged (``-floorplanning``), and detailed
placement checks the rest.

4. Results
----------

The table compares global placement, before port buffering and repair, with
the placed result.

=============================  =================  =================
Figure                         Global placement   Detailed placement
=============================  =================  =================
Worst setup slack              -2,484 ps          -967 ps
Total negative slack           -31,560 ns         -1,015 ns
Worst path                     scan_en to SE      scan tree A to M
Cells (standard, no taps)      not counted        177,827
Buffers                        not counted        31,470
Cell area                      not counted        24,357 um2
SLVT share                     not counted        7.6%
=============================  =================  =================

The worst path before repair was the unbuffered ``scan_en`` net to the SE pins
of all 26,920 scan flops. Port buffering and ``repair_design`` removed it from
the worst paths. Setup repair was bounded to the worst endpoint and five
passes (3,884 Vt swaps, -1,017 to -970 ps). After detailed placement the worst
path is ``u_scan_tree.a_control[2]`` to ``u_scan_tree.g_slice[1].m_stored[107]``.
The pass loop of bank control (-424 ps), the queue rule into ``req_ready``
(-409 ps), the address of bank 6 from bank control (-277 ps) and
``req_addr[4]`` into ``u_request.queue_block`` (-251 ps) follow. The macro read
to its capture flop has 624 ps of slack and the outputs 300 ps.

5. Congestion
-------------

The report stage estimates routing with the global router (M2 to M7, 0.25
adjustment, 10 extra iterations, 14.5 minutes on 8 threads)::

    Layer   Resource    Demand    Usage (%)   Max H / Max V / Total Overflow
    M4       1653004    580429       35.11%       4 /  0 / 34
    M6       1226840    406819       33.16%       2 /  0 / 24
    Total    9508380   3345741       35.19%       9 /  7 / 84

The 49 congested cells lie along the macros' bottom edge (y 100 to 120 um),
30 of them at x 160 to 180 um beside bank 3 and 15 at x 200 to 220 um beside
bank 4, where the central column meets the inner macros. The first report of
this run parsed the table's maximum (9) as the total. The parser was corrected
and the report stage was run again.

6. Checks on planted faults
---------------------------

Each check of ``place_checks.tcl`` and ``check_floorplan.tcl`` was run once on
a copy of a database, or with a copy of the SDC, that carried a fault. The
table lists what each reported.

================================================  ==============================================
Fault                                             Report
================================================  ==============================================
``set_false_path`` to a pin that does not exist   ``STA-0363``, stage stops in ``read_flow_sdc``
``req_data`` left without an input delay          1,024 unconstrained endpoints, 1,024 ports
Bank 3 moved 10 um west and 7 nm off the grid     not fixed, off the site and row grid
Bank 3 moved onto bank 2                          ``overlaps g_bank[2]``
VDD vias over bank 0 removed                      ``supply VDD is not connected throughout``
Bank 3 flipped to MY on the placed database       orientation, position, halo, M6 over macros
================================================  ==============================================

On the unchanged databases both scripts pass, except that the chain count is
reported as not checked.

7. Not done
-----------

Hold was not analysed, since the clock is ideal before the tree. The goal of
a placed worst slack within 50 ps of zero is missed by about 920 ps, and the
causes lie in the RTL's stage depth, not in the placement. A full setup
repair was not run. Only the slow corner was loaded. The path through
``make place-ci`` took about 35 minutes (synthesis 13, floorplan 2, global
placement 14, checks 5), over the 20 minutes that CI aims at.
