..
   ==========================================================================
   flow_route_r10.rst
   Whole sign-off of the first-iteration route, ECO trials, and the full
   detailed route with snapshots
   ==========================================================================

Whole sign-off of the first-iteration route, ECO trials and the full route
==========================================================================

All runs below start from the databases of ``flow_route_r9`` (commit
9819bed flow, RTL bf0b070): its global route (0.15 on every layer, 0
overflow) and its first-iteration detailed route, fill and GDS. Nothing was
rebuilt. Every run was started by hand in a scratch build folder with the
stage scripts named, as the notes say.

1. Whole sign-off run
---------------------

``signoff run signoff/skipper_rsu.toml -D flow_build=build/flow_grt_c -j 8
--record`` ran on the GDS of the first-iteration route (no ECO) beside the
router runs below, started at 23:08 and ended 3 h 14 min later with
``SIGNOFF FAIL``: 19 checks pass, power fails only on its stale pending
row (now removed), and size, routing, ir, drc, lvs, slack, clocks and
electrical are open. Every check now has a figure, and ``--record`` wrote
the run's 15 main figures to ``runs/signoff.csv``. In the order the checks
ended:

===========  ========  =====================================================
Check        Time      Result
===========  ========  =====================================================
lock         0 s       pass
size         37 s      open: 159,540 cells against 150,000
design       67 s      pass
bench        70 s      pass, 15 of 15
structure    95 s      pass
coverage     177 s     pass
equiv        277 s     pass (scan_en = 0)
gatesim      439 s     pass, 24 of 24 runs
mutants      454 s     pass
lvs          1,225 s   open: 5,485 shorts, one of them VDD to VSS; the other
                       six items pass (no device is extracted: the kit has
                       no LVS deck, so the metal is traced to the cell pins)
drc          1,377 s   open, on 168 of the 840 windows: 3,798 judged
                       markers in 22 rules (M4.AUX.3 1,118, M4.S.1 898,
                       M4.S.2 891, upper via spacing 493); 92,980 more in
                       16 rules that stock blocks break too, not judged
rtl          1,953 s   pass, 1 of 102,797 compare points on 20,000 random
                       cycles
crossings    2,167 s   pass (shift mode not searched)
electrical   2,925 s   open: 1,134 pins over the 0.32 ns slew limit at SS,
                       538 at TT, 492 at FF, worst 0.87 ns
parasitics   2,933 s   pass
antenna      -         not applicable: the kit has no antenna rules
corners      2,942 s   pass
slack        2,943 s   open: as ``flow_route_r9``, section 5
exceptions   8,520 s   pass, 3 of 3 (2 exceptions, no endpoint excepted)
clocks       8,520 s   open: clock slew at TT 104.6 ps against 60 ps
                       (197 of 33,314 clock pins), in both modes
constrained  8,521 s   pass, 19 of 19
sdc          8,528 s   pass, 20 of 20
placement    8,538 s   pass
power        8,909 s   fail only on its stale pending row: 159.7 mW at the
                       power workload
grid         8,992 s   pass
macros       9,375 s   pass
ir           9,595 s   open: 10.9% on VDD and 10.7% on VSS against 3%
routing      11,628 s  open: 0 of 222,110 nets open, 17,949 shorts and
                       109,049 rule markers in 42 of 45 items
goals        -         pass, 2 of 2
===========  ========  =====================================================

The clock-tree and constraint audits (clocks, sdc, constrained) ran for
about 45 minutes for each mode at SS, one after the other, on one thread
each; they are why the run of ``flow_route_r9`` had not ended at hand-in.

**IR drop.** Total power is 0.160 W at TT. The average drop is 2.0 mV
(0.3%), but every one of the eight macros reads 73 to 77 mV (10.5 to 10.9%)
and 1,384 VDD nodes exceed 3%, all in the rows at y = 100 to 120 um, just
below the macros (worst 36.7 mV at 159.6, 113.1 um). The grid database
(``2_5_pdn.odb``) shows why: over the macros there are 2,616 M4-M5 vias and
no M5-M6 or M6-M7 via, because M6 is kept out over the macros and the M5
straps there have no other way up. Each macro's current (2.9 mW) therefore
runs down 0.12 um M5 straps for up to 84 um to the first M6 crossing below
the macros. The fix is a connection from the M5 straps over the macros to
the M7 straps above them (a V5-V6 stack, or M6 straps over the macros),
which is a floorplan-stage change and needs a rebuild; it has not been made.

**LVS.** The 5,485 shorts are those of an unfinished route; the VDD to VSS
short among them has not been traced.

2. ECO trials on the first-iteration route
------------------------------------------

Extraction of the first-iteration route (``extract.tcl``, one thread) took
2 min 44 s and 2.4 GB, for 222,110 nets (a 464 MB SPEF). The ECO stage's
starting slack equals the sign-off's at SS (setup -160.2 ps, hold
-10.4 ps); at FF its hold reads -13.8 ps against the sign-off's -12.7 ps,
1.1 ps on the safe side.

=====================  ====================  =================  =============
ECO stage              Setup SS              Hold SS / FF       Time
=====================  ====================  =================  =============
before 54dcc29         -75.3 ps (TNS -23)    +6.2 / +3.7 ps     29 min
as at 54dcc29          -41.2 ps (TNS -0.7)   +6.2 / +3.7 ps     63 min
=====================  ====================  =================  =============

The first trial repaired hold before setup and called setup repair with
``-repair_tns 0``, which works on the worst endpoint only: it mended one of
1,475 failing endpoints, by 2,578 Vt swaps. The second (the committed
stage) repairs setup on every failing endpoint first: 485 cells sized up,
1,088 Vt swaps, 192 pin swaps, 10 clones and 13 buffers. Both then found
673 slew misses (564 buffers) and about 850 hold endpoints within the 5 ps
margin (870 hold buffers); the second changed 2,622 cells and rerouted
4,363 nets globally. The slack after the ECO is the stage's own estimate,
with wire-load parasitics on the new nets (EST-0027); the ECO route was not
run on either trial, since it would be a detailed route of a route that
still has 115,651 violations.

The first trial stopped after writing its database, on a line that did not
exist when it started: the stage script had been edited while it ran, and
OpenROAD reads a script line by line as it runs it. Stage scripts are
therefore copied before a long run by hand, and not edited while make runs
them.

The DRT-1231 handling of ``eco_route.tcl`` and ``detail_route.tcl`` was run
on the second trial's database with the router replaced by a stub that
raised DRT-1231 on a real pin: the pin's net was found and its wires
destroyed, and the second attempt went on; a stub error naming no pin
stopped the stage with its message. No real router run has taken this
branch yet.

3. Detailed route taken up from the first iteration
---------------------------------------------------

The router ran on the first-iteration database itself (7 threads,
``FLOW_DRT_END_ITER=64``). It works incrementally on a routed database:
pin access (7.4 minutes) and track assignment ran again, and the first
pass reworked the whole die. 12.5 minutes into that pass, holding 29.7 GB,
it stopped with DRT-1231 on two pins whose nets it had routed before
(``g_bank[0].u_bank.entry_data[5][114]`` D and ``u_forward.n1_old[211]``
SI). This is what the retry in ``detail_route.tcl`` now handles.

4. Full detailed route
----------------------

The committed stage script (``FLOW_DRT_END_ITER=64``) ran from the global
route of ``flow_route_r9``:

- 10 threads: the first iteration took 49.2 minutes (peak 44.6 GB) and
  left 115,651 violations, the same count as on 14 threads, so the route
  does not depend on the thread count there. The second iteration stood at
  93,623 after 20 minutes and 30% of the die, about an hour an iteration;
  the run was stopped to start again with snapshots.
- 14 threads, with a snapshot after each iteration (``FLOW_DRT_SNAPSHOTS``):
  three iterations, then stopped by hand (section 7).

On 14 threads, with the machine's 48 GB and the rest in swap:

=========  ==========  ===========  ===========  ==================
Iteration  Wall time   Peak so far  Violations   Snapshot
=========  ==========  ===========  ===========  ==================
0          41.5 min    45.3 GB      115,651      ``drt_iter0.odb``
1          62.0 min    45.3 GB      37,577       ``drt_iter1.odb``
2          46.4 min    47.7 GB      33,154       ``drt_iter2.odb``
=========  ==========  ===========  ===========  ==================

After the third iteration the largest classes are end-of-line keep-out
(14,887; 6,918 on M2 and 4,489 on M4), shorts (6,172) and metal spacing
(5,631; 3,380 on M3); total wire length is 2,216,887 um.

The first iteration routes every clip; the next two reroute every clip
that holds a marker, which after the first is nearly all of them, and take
as long. The later iterations rework only the markers. At 40 to 65 minutes
an iteration the whole route does not fit a session beside the sign-off,
which is why the snapshots exist: a route that a session cannot finish is
taken up again in the next (``FLOW_DRT_RESUME``).

5. Where the markers lie
------------------------

The first iteration's 54,267 markers (the marker file keeps at most 10,000
of each type), counted on a 20 x 10 grid of the die, are two to four times
denser in the middle of the lower band (x 160 to 180 um, y 60 to 100 um:
up to 2,203 a bin) than elsewhere, and sparse over the macros. Cell area
there is 53 to 61% of the bin and signal pins 15.7 to 15.9 per um2, against
50 to 65% and about 14 per um2 across the lower band: the hot spot is not a
density outlier. Most of its flops are response-stage registers (116 of
the 156 scan flops there, 32 of bank control). Why the router crowds there
has not been traced further. The judged DRC classes of section 1 (M4 bends
and spacing) lie in the same place.

6. Static drop: probe and grid change
-------------------------------------

Section 1 traced the 10.9% drop to the grid over the macros. A probe with
OpenROAD's own drop analysis (not the sign-off's: the placed database
``3_3_detail_place.odb`` without the tree, Liberty at SS, default activity,
sources along the M7 straps, 0.63 V; 108 mW) compared the grid as built
with M6 strap pairs added over each macro by odb, with vias copied from the
grid's own to every M5 and M7 strap of the same net that they cross:

==========================================  ===========  =============
Grid over the macros                        Worst drop   At the macros
==========================================  ===========  =============
as built (M5 only)                          5.26%        33.2 mV
an M6 strap pair every 21.6 um              1.31%        3.6 mV
an M6 strap pair every 10.8 um              1.31%        3.6 mV
==========================================  ===========  =============

With the straps every 21.6 um the worst cell reads 8.3 mV (14.8 mV before)
and no cell is over 10 mV. The probe's absolute figures are not the
sign-off's (it reads 5.3% where the sign-off read 10.9%), only the
comparison is. Redrawing the grid with pdngen on the placed database did
not end (it recursed in its channel repair for over 10 minutes and was
stopped), so the probe drew the straps itself.

``flow/pdn.tcl`` now leaves a 5.4 um gap every 21.6 um in the M6 keep-out
over each macro, so that one core M6 strap pair crosses it there. On the
taps database of the r9 build the grid stage took 9 s and put 96 M5-M6 and
48 M6-M7 vias on VDD over the macros (none before). M6 supply then covers
2.7% of each macro; the floorplan check now allows up to 5% (it read 11.0%
and failed on a grid drawn without the keep-out, and 0.0% on the old one).
The specification's floorplan section says the same.

``make`` then rebuilt the block from the grid stage with the new grid, on
14 threads (synthesis and the stages before the grid were kept by their
input hashes). Placement and the tree gave the old grid's figures again:
placed setup +12.5 ps at SS with an ideal clock; after the tree -57.6 ps at
SS (TNS -8.2 ns) and +79.3 ps at FF, hold +8.3 and -4.1 ps. Global
placement took 7.6 minutes, repair 3.9, detailed placement 0.8, scan
stitching 2.3 and the tree 27.2 (3.8 GB). The global route was running at
hand-in; the new grid has not been routed or signed off, so every layout
figure from the route on in this record is of the old one.

7. The full route at hand-in
----------------------------

The route was stopped at the start of its fourth iteration (the first
that reroutes only the clips with markers), to free the machine for the
rebuild with the new grid (section 6): the router's state belongs to the
old grid. Its three snapshots stay in the scratch build folder of the run
(``drt_snapshots``), and ``FLOW_DRT_RESUME`` can take the old layout's
route up from the last one. The second and third iterations cut the count
by two thirds and then by 12%, so the later iterations, not the first,
decide how long a whole route takes; that has not been measured.

8. Not done
------------

The full detailed route, the ECO on its extracted wires and the ECO route
did not end in this session. The new grid has been carried through
placement and the tree; its route and sign-off have not run.
The clock-tree changes for the macro clocks and skew, and the size, are
open as listed in ``signoff/pending``.
