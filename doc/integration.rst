====================================
Skipper-RSU Integration Notes
====================================

1. Design
=========

``skipper_rsu`` is a hard block of the compute unit, placed four times in
each of the 128 compute units, 512 times in all. It is one flat ASAP7 block
with eight ``fakeram_256x128`` macros, on one clock ``clk`` at 1.0 GHz. Its
request and response ports lie on the south edge, where the operand
collectors and the register write-back crossbar abut it, and its clock,
reset and scan pins on the west edge. Every port is registered inside the
block, except that ``rst_n`` also gates the ``req_ready`` port, so exactly
one path crosses the block from an input to an output (section 9.1).

The behaviour at the ports is given in the Skipper-RSU Interface
Specification, and the block's design in the Skipper-RSU Specification.
These notes give what the top needs to place, power, clock and time the
block.

The block is not signed off. No detailed route has ended. The whole
sign-off has run on a first, dirty route, and most of its checks on the
route after thirteen router iterations (run ``route_r14s``: 927 router
violations left, no ECO), whose database is the best routed one so far;
the open items are listed in ``signoff/pending``. Every figure below names
the run that made it, and figures that need the final route are marked as
not yet measured.

2. Views
========

``make handoff`` writes the views into ``build/handoff/`` from the final
database, ``build/flow/6_final.odb``. ``HANDOFF_DB`` names another database
(the best routed one, or an earlier one while the route is open), and
``HANDOFF_GDS`` and ``HANDOFF_DEF`` its GDS and DEF. Each view but the GDS
is made by its own script in one OpenROAD session, and every view is made
again only when the hash of its inputs changes. The views are listed in the following table.

============================  ==============================  ==================================================
File                          Made by                         Contents
============================  ==============================  ==================================================
``skipper_rsu.gds``           copy of ``6_final.gds``         the layout that the sign-off judged, with filler
                                                              and decap cells; the macros are empty cells,
                                                              since the kit has no GDS for them
``skipper_rsu.lef``           ``flow/handoff_lef.tcl``        abstract: outline, signal and supply pins,
                                                              obstructions (sections 3 to 5)
``skipper_rsu_ss.lib``,       ``flow/handoff_liberty.tcl``    timing models in mode ``func`` (section 9)
``skipper_rsu_ff.lib``
``skipper_rsu.v``             ``flow/handoff_netlist.tcl``    final netlist without fill, decap and tap cells
``skipper_rsu_physical.v``    ``flow/handoff_netlist.tcl``    final netlist with them and with the supply
                                                              connections, for a layout comparison
``skipper_rsu.spef``          ``flow/handoff_spef.tcl``       parasitics of the final route
``skipper_rsu_func.sdc``,     ``flow/handoff_sdc.tcl``        constraints of each mode (section 9.3)
``skipper_rsu_shift.sdc``
============================  ==============================  ==================================================

The corners of the models are given in the following table. Setup is timed
at SS and hold at SS and FF.

======  =========  ===========  ==========================================
Corner  Supply     Temperature  Libraries
======  =========  ===========  ==========================================
SS      0.63 V     100 C        ASAP7 NLDM, LVT and SLVT, slow
FF      0.77 V     0 C          ASAP7 NLDM, LVT and SLVT, fast
======  =========  ===========  ==========================================

The macros have one typical view (0.7 V, 25 C), which serves both corners
with a 10% derate in place of 5%. Every figure that passes a macro arc is
therefore an estimate. The port paths do not pass a macro, but the clock
tree figures include the macros' clock pins.

The kit's extraction rules hold one RC corner, so one SPEF serves SS, TT and
FF, as in the sign-off. It is extracted by OpenRCX from the routed database.
On a database that is not routed, the placement estimate stands in, and the
header of each model says which parasitics it was made with.

3. Outline and abutment
=======================

The die is 397.44 by 200.88 um (79,837.7 um2) with its origin at the south
west corner, and was fixed at RTL freeze. The core is inset 2.16 um on every
side. Cells stay inside the core, and the supply rails and straps at least
2.13 um inside every edge, so nearer an edge the block has only pins and
signal wires. The east and north edges have no pins.

Both neighbours abut the south edge: the operand collectors with the
load-store pipe, and the register write-back crossbar. Each wide pin is a
rectangle at the die edge, 0.4 um deep, 24 nm wide on M5 and 32 nm wide on
M7. The neighbour's pin of the same net stands at the same x on the same
layer and meets it at the edge, so the wide ports need no routing at the
top. Other metal of a neighbour on M5 and M7 must keep the layer's spacing
from these pins across the edge.

The pin order holds for the block placed unrotated (R0). Placed mirrored
(MY), the block would reverse the lane order along the south edge.

The pins stand on the kit's tracks counted from the block's origin (M4 and
M5 at 48 nm, M6 and M7 at 64 nm). The block's origin must therefore lie on
multiples of 0.192 um in x and y of a top whose tracks have the kit's
offsets from its own origin. Off that grid, the router finds no access to
some pins: in a trial route of seven nets from a top's pins to the block's,
made with the abstract of section 2, the block at (20.000, 20.000) um
stopped the router with no access point for a pin (DRT-0073), and at
(19.968, 19.968) um the nets routed with no violation.

The abstract obstructs M1 to M7 over the whole die, pins included, as
OpenROAD's own abstracts do. The top routes over the block on M8 and M9
only, and these layers carry its supply grid.

4. Pins
=======

The pin order is ``flow/skipper_rsu.pins``, written by ``flow/pin_order.tcl``
from the compute unit's lane order and accepted by the top at RTL freeze
(commit bf0b070). The file has not changed since. It lists the south edge
from west to east and the west edge from south to north, each pin with its
layer. The block is done only with this file unchanged, and the abstract is
checked against it at every hand-off (section 10).

The pin groups are given in the following table.

=================  =====  ========  =====  ==============================================
Group              Edge   Layers    Pins   Order
=================  =====  ========  =====  ==============================================
lane slices 0-15   south  M5, M7    1,264  lane 0 at the west corner; in each slice
                                           ``req_data`` 32, ``req_addr`` 13,
                                           ``req_mask`` 1, ``rsp_data`` 32, ``rsp_mask`` 1
control            south  M5, M7    35     ``req_valid``, ``req_ready``, ``req_desc``,
                                           ``req_tag``, ``rsp_valid``, ``rsp_ready``,
                                           ``rsp_tag``, between lanes 15 and 16
lane slices 16-31  south  M5, M7    1,264  as lanes 0 to 15
scan, reset,       west   M4, M6    35     ``scan_in[0..15]``, ``rst_n``, ``scan_en``,
clock                                      ``clk``, ``scan_out[0..15]``
=================  =====  ========  =====  ==============================================

The 2,563 south pins stand at even steps of 153.4 nm across the core width
(393.12 um), each on its layer's nearest track, and alternate between M5 and
M7, so that pins on one layer are at least two tracks apart. The west pins
stand 1 um apart, centred on the core's height, and alternate between M4
and M6. ``clk`` is on M4 at y = 101.436 um.

5. Supply
=========

The supply pins are the block's M7 straps, 37 for ``VDD`` and 37 for
``VSS``. They run north to south from y = 2.151 to 198.729 um and are
described in the following table.

====================  ================================================
Item                  Value
====================  ================================================
width                 0.544 um
pitch of one net      10.8 um
``VSS`` straps        x = 3.888 + 10.8 k um (left edge), k = 0 to 36
``VDD`` straps        x = 4.560 + 10.8 k um (left edge), k = 0 to 36
``VSS`` to ``VDD``    0.128 um apart in each pair
====================  ================================================

The block draws nothing on M8 or M9. The top's M8 straps run east to west
over the block and must land on every M7 strap with V7 vias, at most 20 um
apart along each strap, and its M9 grid lies above them. The block's static
drop was computed with its supply fed on every M7 strap at y = 10, 30, ...,
190 um, which is this landing pattern. Note that the kit's default via
arrays between upper metals break the DRC deck's cut spacing, so the top's
grid stage must set the cut pitch of its M7 to M8 connection.

The block's limit is 3% static drop per rail, counted from its own supply
pins at the power of the sustained workload with each macro at 3 mW. The
drop of the top's grid up to those pins adds to it, so the top's share is
the chip's limit less 3%. The figures so far are given in the following
table.

=================================  ============  ===========================
Figure                             Value         Run
=================================  ============  ===========================
power at the sustained workload    158.2 mW      ``route_r14s``
static drop, ``VDD``               1.21%         ``route_r14s``
static drop, ``VSS``               2.53%         ``route_r14s``
=================================  ============  ===========================

The power was measured on the route after thirteen router iterations (927
violations left, no ECO), at the typical corner (0.7 V): internal 85.1 mW,
switching 47.7 mW, leakage 1.4 mW, of which the clock takes 28.8 mW and
the macros 47.1 mW. It is about 226 mA a rail, and 81.0 W for the 512
instances. The first-iteration route read 159.7 mW (``flow_route_r10``).
The drop figures are of the same route with the current grid. Both are to
be measured again on the final route.

6. Clock
========

``clk`` is the only clock, 1.0 ns in ``func`` and 10 ns in ``shift``. It
drives one clock tree inside the block, with a clock gate in front of every
register group that has an enable and a gate of its own for each macro.

The port budgets of section 9 count from the block's mean register clock
arrival, which the hand-off constraints name as a reference register. This
arrival behind the ``clk`` pin is the latency that the top balances: the
top's registers that launch the requests and take the responses must see
their clock that much after the edge at the block's ``clk`` pin. The models
give the insertion delay of ``clk`` as its minimum and maximum clock tree
path, and each of their arcs already holds the block's own latency.

The clock figures so far are given in the following table. The port
register mean is of late arrivals, and the reference arrival is given early
to late, with the derates of the constraints.

=====================================  ===============  ===============  =================================
Figure                                 SS               FF               Database
=====================================  ===============  ===============  =================================
register arrival, earliest to latest   261 to 441 ps    154 to 265 ps    route after 13 iterations
                                                                         (``route_r14s``), extracted,
                                                                         no derates
port register arrival, mean            702.7 ps         419.9 ps         tree of run A of
                                                                         ``flow_cts_r13``, placement
                                                                         estimate
reference register arrival             618.8 to         370.5 to         as above
                                       702.4 ps         419.5 ps
model insertion delay, min to max      555 to 785 ps    333 to 483 ps    as above
model insertion delay, min to max      373 to 567 ps    232 to 340 ps    views of ``route_r14s``
``clk`` pin capacitance                14.6 fF          15.1 fF          tree of run A of
                                                                         ``flow_cts_r13``
``clk`` pin capacitance                15.4 fF          15.9 fF          views of ``route_r14s``
=====================================  ===============  ===============  =================================

The tree of run A of ``flow_cts_r13`` is a database before routing, so its
figures are estimates, and its tree has since changed. The views of
``route_r14s`` hold the tree of the flow as it is, on wires that still have
927 router violations; the figures of the final route are not yet
measured.

7. Reset
========

``rst_n`` is a synchronous reset, active low, timed like a request input
(380 ps). The block registers it once near the west edge, and the raw pin
also clears the ``req_ready`` and ``rsp_valid`` flops and gates the
``req_ready`` port, so ``req_ready`` is low in every cycle in which ``rst_n``
is low and no request transfers at an edge that samples reset. ``rst_n`` must be low
for at least two rising edges of a running ``clk`` (Skipper-RSU
Specification, section 8), and a request can transfer from the second edge
after the first edge that samples it high. The block has no reset
synchronizer, so the top drives ``rst_n`` from a register on ``clk``.

8. Scan
=======

Every flop is a scan flop, stitched after placement into 16 chains by
location, from ``scan_in[k]`` to ``scan_out[k]``. The chains hold 2,082 or
2,083 flops (33,314 in all), and each ends on a register that the reset
clears. The chain order is written by the flow into ``scan_chains.txt``
beside the database.

``scan_en`` high selects shift mode, in which every flop takes its scan
input and every clock gate is forced open through its test enable. Shift
runs at 100 MHz. In ``func``, ``scan_en`` is held low by case analysis. In
``shift`` it is not held, since OpenSTA passes no clock edge through a clock
gate whose SE pin is held at 1. It is timed there as an input to the SE pin
of every scan flop and clock gate. The scan ports and ``scan_en`` have the
port budgets of each mode, given in the following table.

===========  ==========  ===========  ============================
Mode         Period      Input delay  Output delay
===========  ==========  ===========  ============================
``func``     1.0 ns      380 ps       420 ps
``shift``    10 ns       4.0 ns       4.0 ns
===========  ==========  ===========  ============================

9. Port timing
==============

9.1 Budgets
-----------

The request inputs (``rst_n``, ``req_valid``, ``req_data``, ``req_addr``,
``req_mask``, ``req_desc``, ``req_tag``, ``rsp_ready``) arrive at most 380
ps after the block's mean register clock arrival. The response outputs
(``req_ready``, ``rsp_valid``, ``rsp_data``, ``rsp_mask``, ``rsp_tag``)
leave 420 ps of the cycle, counted to the next such arrival, to the
registers that take them. The minimum delays are 0 on both sides. ``rst_n``
also reaches the ``req_ready`` port through one AND gate in the same cycle.
That path is timed by the two budgets together, so it has the 200 ps that
they leave, less the setup uncertainty, and the top sees it as a
combinational arc of the block. The block is timed with a ``BUFx4_ASAP7_75t_L`` driving each
input and a 4 fF load on each output, with 30 ps setup and 8 ps hold
uncertainty and 5% OCV.

9.2 Timing models
-----------------

The models are written by OpenSTA's ``write_timing_model``, one corner per
session. They hold the items in the following table.

==================================  ======================================================
Item                                Form
==================================  ======================================================
setup and hold at each clocked      one value for a rising and one for a falling input,
input                               against the rising ``clk``, with the block's clock
                                    latency and OCV derates
clock to output at each clocked     a table over the output load, rise and fall, from
output                              the late arrival, without derates
``clk`` insertion delay             minimum and maximum clock tree path
pin capacitance                     the pin's and its wire's, from the SPEF
area                                the die, 79,837.7 um2
supply pins                         ``VDD`` and ``VSS`` as ``pg_pin``
==================================  ======================================================

The scan ports are in the models with their functional arcs, and
``scan_en`` has none, since ``func`` holds it. The arcs do not depend on
the period, so the top can time shift mode at 100 MHz with the same
models.

The writer sets the block's derates aside. Its setup and hold values are
therefore measured again with the derates in the same session, which
changed them by up to 54 ps at SS on the tree database. The clock to output
arcs stay without derates, because the top derates them as its own cell
delays. The models leave out the clock uncertainty, which the top applies
as its own, and were written without driving cells, since the writer would
otherwise count the driver of ``clk`` into every arc.

A model has one clock to output table, made from the late arrivals. Hold at
the response outputs therefore reads up to 30 ps better at the top than in
the block, and the top must keep that much hold margin at the registers
that take the responses.

9.3 Constraints
---------------

The hand-off constraints are the block's own files of each mode, put
together into one file, with the reference register written in where the
committed files find it as they are read. They read in any OpenSTA session
with the final netlist and SPEF, for a flat run of the top. Their only
exceptions are the case analysis on ``scan_en`` (0 in ``func``; ``shift``
times the port instead), which defines the functional mode, and the 10% derate on the macros, which
have a typical view only, each with its reason written beside it.

10. Checks of the views
=======================

``make handoff-check`` checks the views. Each check runs even when another
fails, and a check that cannot read its inputs fails. The checks are given
in the following table.

===============================  ==========================================================
Script                           Checks
===============================  ==========================================================
``check_views_lef.tcl``          the abstract's size against the DEF's die; its signal
                                 pins, layers and shapes against the DEF and the pin order;
                                 the sides and the order of the south and west pins; the
                                 supply pins against the DEF's M7 straps; obstructions on
                                 M1 to M7 over the die and nothing on M8 or M9
``check_views_liberty.tcl``      each model's pins and directions against the final
                                 netlist; its setup, hold, clock to output and insertion
                                 arcs; its header and area
``check_views_block.tcl``,       a top that holds the block by its abstract and model,
``check_views_top.tcl``          timed at SS and FF, against the block's own port slack
                                 from its netlist, SPEF and constraints
===============================  ==========================================================

The top in the last check drives ``clk`` through the same buffer as the
block's constraints, derates cells and wires by 5%, and sets its port
delays from the reference register's arrival, late for setup and early for
hold. Each port's slack at the top must then lie within the tolerance of
the following table of the block's own slack at that port.

=======================  ===========  ====================================
Ports and check          Tolerance    Largest difference, SS and FF
=======================  ===========  ====================================
request inputs, setup    10 ps        +2.7 ps, +2.4 ps
request inputs, hold     10 ps        +2.3 ps, -2.0 ps
response outputs, setup  10 ps        +6.1 ps, +1.4 ps
response outputs, hold   30 ps        +25.8 ps, +16.4 ps
=======================  ===========  ====================================

The differences were measured on views of the tree database (section 6), on
which every check of the table passes. On the views of ``route_r14s``
(run ``handoff_r14s``) every check passes as well, with largest
differences of +1.4 and +2.6 ps (request setup, SS and FF), +2.2 and
-2.2 ps (request hold), +5.5 and +0.6 ps (response setup) and +18.7 and
+12.7 ps (response hold). A positive difference means that the top reads
more slack than the block.

Each check was seen to fail once on a bad input: the abstract check on an
abstract with two pins swapped, with no M7 obstruction and with one
``VDD`` strap missing, and on a DEF that does not exist; the model check on
a model with one pin turned round and one renamed; and the top check on a
model whose setup at one input was raised by 100 ps (difference -89.6 ps),
and on the first models of the tree database, written without the block's
derates (difference +55.7 ps at SS).

The views of the final route have not been built or checked yet; those of
``route_r14s``, the best routed database so far, have (27 of 27 checks
pass, run ``handoff_r14s``).
