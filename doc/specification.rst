==========================
Skipper-RSU Specification
==========================

1. Design
=========

Skipper-RSU is the reduction and scan unit of the GPU compute unit, and it
holds the unit's 32 KB scratchpad. It is one flat ASAP7 block,
``skipper_rsu``, on one clock ``clk`` at 1.0 GHz. It accepts one warp
operation per cycle on the request port and returns results in request order
on the response port. Its units are the
request stage, the lane permute network, the scan tree, bank control, eight
scratchpad banks and the response stage. Every operation passes the same
pipeline of eight stages, so a conflict-free load leaves the response register
8 cycles after it entered the request register.

The sizing parameter is ``SCAN_LANES``, the width of the scan tree. Only 16
and 32 are allowed, because 8 would take four cycles per scan and miss the
rate of one scan every two cycles. The value is 16, because it already meets
that rate and 32 lanes cost about 24,000 more cells (section 11.1).

The ports, the results of every operation and the ordering seen at the ports
are specified in the Skipper-RSU Interface Specification. This document
specifies how the block produces them.

2. Operations and descriptor
============================

The descriptor ``req_desc[14:0]`` holds the fields below.

=========  ==================  =====================================================
Bits       Field               Values
=========  ==================  =====================================================
[3:0]      opcode              see the next table
[6:4]      scan function       0 add, 1 signed min, 2 unsigned min, 3 signed max,
                               4 unsigned max, 5 AND, 6 OR, 7 XOR
[8:7]      group               0 = 4 lanes, 1 = 8, 2 = 16, 3 = 32
[13:9]     amount              0 to 31
[14]       configuration flag  1 selects the configuration operations
=========  ==================  =====================================================

The opcodes with the configuration flag at 0 are listed in the following
table, with the passes each operation takes. A pass is one cycle of the
operation at stage P.

======  ==========================  ========  ===============
Opcode  Operation                   Response  Passes
======  ==========================  ========  ===============
0       load                        yes       1 to 32
1       store                       no        1 to 32
2       XOR shuffle                 yes       1
3       rotate                      yes       1
4       clamped shift up            yes       1
5       clamped shift down          yes       1
6       compaction of active lanes  yes       1
7       reduction                   yes       32 / SCAN_LANES
8       inclusive scan              yes       32 / SCAN_LANES
9       exclusive scan              yes       32 / SCAN_LANES
10-15   reserved                    no        1
======  ==========================  ========  ===============

With the configuration flag at 1, opcode 0 is a configuration write (no
response), opcode 1 a configuration read (response) and opcodes 2 to 15 are
reserved. Each takes one pass. Reserved opcodes have no effect, and fields
that an operation does not use are ignored.

3. Scratchpad and bank mapping
==============================

The scratchpad is 32 KB in eight banks of 16 bytes. Each bank is one
``fakeram_256x128`` macro (256 rows of 128 bits, single port, no write mask)
behind the wrapper ``rsu_sram_256x128``.

A 13-bit word address ``a`` splits into row ``a[12:5]``, bank field ``a[4:2]``
and word ``a[1:0]``. The swizzle XORs three bits of the row into the bank field.

  bank = a[4:2] XOR (enable ? row[s+2:s] : 0)

``enable`` and the field position ``s`` (0 to 5, where 6 and 7 act as 5) are
set by a configuration write. Word ``w`` of row ``r`` of bank ``b`` is bits
``32w+31:32w`` of row ``r`` of macro ``b``. The network position, or slot, of a
word is ``4 x bank + word``, so bank ``b`` owns slots ``4b`` to ``4b+3``, which
lie directly above lanes ``4b`` to ``4b+3``.

4. Lane permute network
=======================

The network is a 32-lane, 32-bit inverse butterfly of five stages with pair
distances 1, 2, 4, 8 and 16 from input to output. Each switch is two 2:1
multiplexers per bit with their own selects, so a switch can pass, swap or
broadcast. The stages of distance 1, 2 and 4 sit in N1 and those of distance
8 and 16 in N2.

For permutes the selects are computed at D from the descriptor and mask:

* Rotate and clamped shift use the parallel rotation control of the reference
  paper on the reconfigurable rotation unit on the InverseButterfly/Butterfly
  network, section 3.2 (parallel rotation algorithm) and section 3.3 (its
  extension to rotations within sub-words of 2^i bits), applied per group.
* Compaction uses the extract-shift routing of Research and Design of
  High-speed Reconfigurable Extract-shift Unit, section 3 (routing information
  from prefix population counts of the mask) and section 4 (the tree of
  population counts), with the counts restarted at every group boundary.
* XOR shuffle uses one select per stage, from bit k of the amount.

Clamped shift is routed as a rotate within the group. Lanes whose source would
cross the group edge take their own value at W, so the permute's own data is
carried alongside the network.

For loads and stores the network is the lane-to-bank path. Each output selects
by its source tag. The node before the stage of distance 2^k carries the
source whose bits 4..k and the destination's bits k-1..0 name it. A load routes
slots to lanes (source = slot, destination = lane) and a store routes lanes to
slots (source = lane, destination = slot). Two destinations that need different
sources at one node have a routing conflict, which is the second conflict class
beside bank conflicts.

5. Scan tree
============

The scan tree is a Sklansky parallel prefix over ``SCAN_LANES`` lanes of 32
bits with a carry between passes for groups wider than the tree. It lies along
the band below the macros in lane order, where the operands already lie. At 16
lanes a warp takes two passes (lanes 0 to 15, then 16 to 31), and the request
port accepts one scan or reduction every two cycles.

Each combine level is one 32-bit adder for add, a magnitude compare beside
it for min and max, and a select. Every combining lane pair has its own copy
of the level's select registers, so no select flop drives more than one
pair's combine. Such a level maps to about 700 to 800 ps at SS before placement,
so every stage holds exactly one level, as the following table shows.

=====  ==================================================================
Stage  Logic in front of the stage's register
=====  ==================================================================
A      level 0 (span 1), identity for inactive lanes after the combine
M      level 1 (span 2)
N1     level 2 (span 4)
N2     level 3 (span 8) and, in the second pass of a group of 32, the
       carry of the first pass (lanes 8 to 15 take three operands in one
       combine), exclusive shift, reduction broadcast within 16 lanes,
       carry register loaded with the inclusive value of lane 15
W      none at 16 lanes (level 4 and the group-32 broadcast at 32 lanes)
=====  ==================================================================

Each stage registers the one-hot selects of the level after it, so only level
0 decodes the scan function. At 16 lanes the N2 register holds the first pass
in its low half until the second pass arrives, and a reduction over 32 lanes
loads its total into both halves, so the response select takes the scan
result straight from flops.

6. Bank control
===============

6.1 Pass select
---------------

A load or store warp is served in one or more passes. ``pend`` starts as the
active lanes, and each pass applies the steps below.

1. For each bank ``b``, ``win_row[b]`` is the row of the lowest pending lane in
   bank ``b``.
2. A lane ``i`` is a candidate when it is pending and its row equals the
   winning row of its bank. ``s_i`` is its slot.
3. Load: lane ``i`` is blocked when a lower candidate ``j`` has ``s_j != s_i``
   and ``lconf(i, j)``. With ``m`` the lowest set bit of ``i XOR j``,
   ``lconf(i, j)`` holds when ``m >= 1`` and ``s_i[4:m] == s_j[4:m]``. Served
   lanes are the candidates that are not blocked.
4. Store: a candidate is shadowed when a higher candidate writes the same slot
   in this pass, and the unshadowed candidates are writers. Lane ``i`` is
   blocked when a lower writer ``j`` has ``sconf(i, j)``. With ``M`` the highest
   set bit of ``i XOR j``, ``sconf(i, j)`` holds when ``M <= 3`` and
   ``s_i[M:0] == s_j[M:0]``. Served lanes are the shadowed candidates and the
   writers that are not blocked. Shadowed lanes retire without writing, so the
   highest lane that names a word writes it, whatever pass that takes.
5. Served lanes leave ``pend``. Another pass follows while ``pend`` is not
   empty.

A warp with no active lane takes one empty pass. The lowest pending lane is
always served, so a warp takes 1 to 32 passes. ``lconf`` and ``sconf`` are
exactly the node collisions of source-tag routing. The test runs against every
lower candidate or writer, served or not. This is conservative, and it keeps
the loop from pending mask to served mask to pending mask within one cycle.

The rule is built twice. The first-pass copy reads the D register and the
replay copy reads the P register, and ``replay_active`` selects between their
results, so no multiplexer sits in front of the compares inside the loop. The
relations of every lane pair that do not depend on the pending mask (same bank,
same bank and row, same word, load conflict, store conflict) are computed once,
from the lane fields being loaded into D, and registered in D beside them. The
first-pass copy reads them from D and the replay copy from P, so both copies
are AND-OR logic over flops. The relations take 2,480 flops in each of D and
P.

6.2 Replay and front hold
-------------------------

The P register holds the warp being served. For passes 2 to k the pass select
reads the pending mask and lane fields back from the P register, and the front
(request skid, R and D) holds. The hold comes from the flop ``replay_active``,
set at the edge that issues a pass leaving lanes pending, because it fans out
to about 5,000 registers through their clock gates. No bubble is inserted
between warps.

A single-pass warp loaded into R at edge n is in the response register from
edge n+8, and a warp of k passes from edge n+7+k. Each extra pass of a warp
delays every younger warp by one cycle, and longer when a replay pass of a
store waits for a credit (section 6.3). The 8-cycle load therefore holds for a
conflict-free load whenever every older warp that has not finished its passes
when the load enters R takes one pass (a scan takes 32 / ``SCAN_LANES``) and
the response port has not stalled.

6.3 Write queues
----------------

Each bank has a write queue of ``WQ_DEPTH`` entries of one merged row each
(row, 128 bits, valid). ``WQ_DEPTH`` is 8 (``rsu_pkg``). A store pass produces
at W one complete merged row for every bank it writes, and that row enters the
bank's queue at the W edge. Entries drain oldest first, one per cycle, in
cycles where the bank's port is free, which is when the pass at A does not
read that bank. An entry is eligible from the cycle after it enters.

A store is uncharged when it passes either of the tests below, and charged
otherwise.

* Quad test: every group of four lanes (``4q`` to ``4q+3``) is wholly
  inactive, or wholly active with equal ``a[12:2]`` and four different
  ``a[1:0]``, where lanes ``4q`` and ``4q+1`` differ in ``a[0]``, as do lanes
  ``4q+2`` and ``4q+3``. Such a quad has no routing conflict inside it, and
  it meets every other lane of the warp as a whole, so the pass select serves
  it whole and every pass writes full rows. The test reads the request's own
  address and mask fields. Four lanes of one row take one swizzle value, so
  the outcome does not depend on the mapping.
* Row test: with ``bank`` the swizzled bank of section 3 and ``slot`` the
  pair ``{bank, a[1:0]}`` of each active lane, no two active lanes have the
  same ``bank`` and different rows ``a[12:5]``, no two name the same
  ``slot``, each bank is named in none or all four of its slots, and no two
  active lanes ``i`` and ``j`` have ``sconf(i, j)`` on ``slot`` (with ``M``
  the highest set bit of ``i XOR j``, ``M <= 3`` and
  ``slot_i[M:0] == slot_j[M:0]``). These are exactly the stores that take one
  pass with no bank conflict under the mapping in force, write every word of
  each bank row they write and name no word twice. The pass writes full rows
  of one or more rows.

The row test reads the swizzled banks that D is loaded with, so a
configuration write applies to it as to the lane fields. A store in which two
active lanes name one word fails the row test and is charged unless it passes
the quad test, although its pass may still write full rows.

The two tests are made in different stages. The quad test compares only the
four lanes of a quad, so it is made at the request pins and registered with
the request in the skid and R (``r_quad_full``). The row test gathers fields
from all 32 lanes and missed the input budget when it was made at the pins
(Skipper-RSU Design Review, section 5, finding F1), so ``rsu_decode`` makes
it in the R cycle from the R register (``r_addr``, ``r_mask``). R therefore
charges every store that fails the quad test (``r_cost``), and D is loaded
with ``d_cost = r_cost AND NOT row_full``. A store that passes only the row
test is charged while it is in R and uncharged from D on, so its pass in P
reads no bank. ``r_cost`` is never below the ``d_cost`` that follows it,
and ``req_ready`` is still computed from flops.

A pass of a load or of a charged store reads every bank in which its warp
still has a pending lane, and a pass of an uncharged store reads no bank. For single-pass loads this is exactly the
banks of the served lanes. For multi-pass loads and charged stores it holds
ports that the pass does not need, which slows drains behind such warps.

The credit register of a bank counts its queue entries plus the store passes
writing it in A, M, N1 and N2. The room checks bound the rest from the bank
sets of the warps in P and D, never from decoded write lanes. For bank ``b``
they use the terms below.

* ``settled`` is the credit register, plus one when the pass in P belongs to
  a store with an active lane in ``b``, minus one when ``b`` has an entry, is
  not in the read set of the pass in P and the pipeline is not frozen. The
  read set of a pass of a load or charged store is every bank with an active
  lane of its whole warp, pending or not. P holds no pass while a replay pass
  waits.
* ``after_issue`` is ``settled`` plus one, at an unfrozen edge, when a replay
  is active and the store in P has an active lane in ``b``, whether its replay
  pass issues or waits, or when no replay is active and D holds a store with
  an active lane in ``b``.
* ``front_after`` counts the request skid when it holds any store, R when it
  holds a store that fails the quad test (``r_cost``), and D when it holds a
  charged store (``d_cost``) that does not move at the edge.

The ready flop ``req_ready_q`` is loaded with ``rst_n``, ``rst_q``, an empty
request skid after the edge, no expired wait and, for every bank,
``after_issue + front_after + req_ready_q <= WQ_DEPTH``, and the ``req_ready``
port is that flop ANDed with ``rst_n`` (section 8). The last term charges
the request that may arrive at the edge whatever its kind, because its charge
is known only once it is in R. These counts are never below the exact
ones, so the checks are conservative. They are exact for single-pass loads,
single-pass uncharged stores and permutes, except that a store in R which
passes only the row test is counted in ``front_after``.

A first pass never waits at P for a credit. A replay pass of a store issues
at the first unfrozen edge at which, for every bank its warp writes,
``settled + 1`` plus the store warps in the skid and R, the charged store in
D and ``req_ready`` is within ``WQ_DEPTH``. This leaves room for every store
already accepted behind the replaying one and for the one that may arrive at
the same edge. A waiting replay pass can always issue once its queue has
drained, because this sum is at most 4 with an empty queue.

The depth follows from a stream of full-row stores at one warp per cycle,
counted in a bank that every store writes. After the edge the bank holds
four passes in A to N2, one entry that drains at the coming edge, the pass
in P and the pass issuing from D, which gives 6. The charge of the arriving
request adds one, so 7 is enough for stores in lane order, which pass the
quad test and are uncharged in R. A store that passes only the row test,
such as a row rotated by ``k`` words (lane ``i`` writes word
``(i + k) mod 32`` of one row, ``k`` not a multiple of 4), is also charged
while it is in R, which adds one more, so ``WQ_DEPTH`` is 8. The cycle
model of the request port (``PortTiming`` in ``model/rsu_model.py``) drops
``req_ready`` on the rotated-row stream at a depth of 7 and keeps 128 bytes
per cycle with ``req_ready`` high at 8. Leaving the arriving request
uncharged until its charge is known overflowed a queue in the bench at a
depth of 6 (Skipper-RSU Design Review, section 4).

``req_ready`` also falls while some entry has waited too long. A 5-bit tick
counter of unfrozen cycles pulses every 32 cycles, and each entry counts two
ticks. The second tick comes 33 to 64 unfrozen edges after the edge that
queues the entry, and ``req_ready`` falls at the next edge and stays low until
the entry drains. An exact count of 64 would take a 7-bit age per entry.
Partial stores to one bank use its port twice, once to read and once to
drain, so a stream of them runs at one store per two cycles in that bank,
whatever the rows.

The credits of a bank, which are the credit register plus a store pass of the
bank in P, can exceed ``WQ_DEPTH`` by one. Only the first pass of a store
takes this extra credit, because a replay pass issues only within
``WQ_DEPTH`` and a first pass never waits. It happens in two ways.

* Late handshake. ``req_ready`` is loaded a cycle before the handshake that
  it allows, and the room check charges only the request of the coming edge.
  A request is therefore charged first by the check of the cycle that ends in
  its handshake. When that check fails, ``req_ready`` falls at the handshake
  edge, but the request is taken, and the first pass of a store taken this
  way, charged or uncharged, can take the extra credit.
* Uncharged store left out. The room check does not count a store in R that
  passes the quad test, and neither check counts an uncharged store while it
  waits in D behind a replay or a freeze. A request or a replay pass let in
  during that time can take its credit, and its first pass then takes the
  extra credit although its handshake passed the check.

The queue still has room for the extra credit. An entry would be lost only
where ``WQ_DEPTH`` entries and a store pass in N2 meet an edge with no drain,
which needs ``WQ_DEPTH + 1`` in the credit register while the pass in P reads
the bank.

* The pass of an uncharged store reads no bank. With the extra credit its
  bank holds at least ``WQ_DEPTH - 4`` entries, since A to N2 hold at most
  four passes, so the oldest entry drains at the A edge of that pass and the
  credit register stays within ``WQ_DEPTH``. This includes a store that
  passes only the row test. Its charge in R only makes the checks stricter
  while it is there, and its pass in P is uncharged and reads no bank.
* The pass of a charged store reads its banks, so the credit register reaches
  ``WQ_DEPTH + 1`` at its A edge. A charged store is counted from its
  handshake on, so it takes the extra credit only after a late handshake, at
  which ``req_ready`` fell. When the front does not hold, no warp taken after
  the store is in P in the cycle after its first pass, and the store's own
  replay pass waits for a credit, so the bank drains at the next unfrozen
  edge.

This reasoning does not cover a late store that waits in D behind a replay or
a freeze, which only the pipeline model of section 12 checked, at two lanes
and on the rule before the row test moved to D.

The bench run ``throttle`` drives the worst case four times on bank 3 with
the sequence ``SSSSS`` + ``QB`` x (``WQ_DEPTH`` - 5) + ``BOS`` (full-row
stores ``S``, partial stores ``Q``, two-row loads ``B``, a load ``O`` of the
oldest entry's row), which is ``SSSSSQBQBQBBOS`` at a depth of 8. Two-row
loads of the bank hold its port until ``WQ_DEPTH`` entries wait, the load
then reads the oldest entry's row (the one written ``WQ_DEPTH`` stores back)
from the full queue, and the first pass of the full-row store behind it
takes the ninth credit while the queue is still full. Every handshake falls
on the edge that these rules give, the overflow assertion of every bank
holds, and every row reads back as written.

6.4 Read capture and forwarding
-------------------------------

Every read sees every older store and no younger one. No load waits for an
older store's write. Whether a pass reads a bank is decided at P, and a flag
beside each bank registers it at the A edge. The same flag enables that bank's
capture register, which loads at the M edge the youngest queue entry of its
bank and row present in the capture cycle, else the macro's read data. The
queue's row compare runs a cycle earlier, at the A edge, against the row being
read, and registers the youngest matching entry with its hit flags, so the
capture select in M is driven by flops. A row entering the queue at the M edge
is taken from its input. The input select at N1 then assembles each slot of a
load pass, and of the old row of a partial store pass, from the sources below,
in priority order.

========  ========================================  ===================================
Priority  Source                                    Condition
========  ========================================  ===================================
1         store pass one ahead, N2 stage output     writes the slot, same row in bank
2         store pass two ahead, N2 register         writes the slot, same row in bank
3         queue entry that entered at the M edge    same row (complete row)
4         captured row                              always
========  ========================================  ===================================

A store's old row is carried beside the macros through N1 and N2. At W the new
row is the store's own words over the old row, so every queue entry is a
complete row. Back-to-back partial stores to one row merge through source 1 in
one cycle: row compare, select and lane merge. Because the capture takes the
queue entry at the read, an entry may drain in the cycle after it enters.

6.5 Configuration and counters
------------------------------

The configuration register (swizzle enable and field position) is in decode,
and the counters of passes, replays and write queue stall cycles are in bank
control. A configuration write takes effect at the edge that moves it from R
to D. R loads the swizzled bank of every lane, and the request that enters R
at that same edge takes the written value, so the write applies to every
younger request and to no older one. A configuration read returns the
counters including every pass of every older warp. Their layout is in the
Interface Specification.

7. Pipeline
===========

Every operation uses the network in the same stages. Store and permute data is
delayed alongside the addresses. "Ends at edge" counts from the edge that loads
the request register.

=====  ============  ============================================================================
Stage  Ends at edge  Work
=====  ============  ============================================================================
R      0             request register at the south pins, request skid, quad test, swizzled bank
D      1             decode, row and slot per lane, permute selects, row test
P      2             pass select, credits, bank reads, routing tags (centre)
A      3             macro address, enable and write data, latched at this edge
M      4             macro access (218 ps), capture beside the macro pins
N1     5             input select with forwards, network stages 1, 2 and 4
N2     6             network stages 8 and 16 (the centre crossing)
W      7             store merge, queue entry, own-value select, response lanes
O      8             response register and response skid at the south pins
=====  ============  ============================================================================

The raw ``rsp_ready`` drives only the clock gate enables of O and the response
skid. When a response is not taken, the next one goes to the skid, and the full
flag of the skid (a flop) freezes every stage from R to W, the pass logic, the
write queues and each macro's clock gate from the next cycle. The flag is held
in several equal flops (bank control, each bank, the forward stage, the scan
tree, W and each response slice), so no copy drives the whole die. A frozen macro
never latches a new access, and no response is lost or duplicated. A request
that arrives while R cannot advance goes to the one-entry request skid.

8. Reset
========

``rst_n`` is registered once (``rst_q``, a plain flop near the west edge), and
``rst_q`` reaches every register within a full cycle. The raw ``rst_n`` also
clears the ``req_ready`` and ``rsp_valid`` flops, and the ``req_ready`` port
is that flop ANDed with ``rst_n``, so ``req_ready`` is low in every cycle in
which ``rst_n`` is low and no request transfers at an edge that samples reset.
This gate is the block's one path from an input to an output. Every clock gate is forced on while reset is
asserted, the gates of O and the response skid by the raw ``rst_n`` and all
others by ``rst_q``, so reset reaches flops whose clocks a response stall has
stopped. ``rst_n`` must be low for at least two edges.

The block has one clock domain, and a reset affects the state below.

=====================================  ===========================================
State                                  After reset
=====================================  ===========================================
pipeline valid bits, both skids        cleared, work in flight is lost
replay state, credits                  cleared
write queues                           cleared, queued stores are lost
configuration                          swizzle off (enable 0, field 0)
counters                               0
scratchpad macros                      kept
=====================================  ===========================================

For single-pass traffic (every load and store warp takes one pass, scans and
permutes allowed) and no freeze, a store accepted at edge ``a`` enters its
queue by ``a+11``, allowing one cycle for each scan ahead of it. Its entry
waits at most 65 cycles before ``req_ready`` falls, the warps already
accepted then pass A within four more cycles, and from then on every port
slot of the bank is free for the at most seven older entries ahead of it.
The entry has therefore drained by about ``a+88``. A store whose handshake
came at least 100 unfrozen cycles (cycles with the response skid empty)
before the first edge that samples ``rst_n`` low has reached the scratchpad,
with about 12 cycles of margin.

Multi-pass traffic has no such bound. Every extra pass of the store, of the
warps ahead of it and of the warps accepted before ``req_ready`` falls adds a
cycle, and a replay pass of a store can wait up to about 11 cycles for a
credit. A rough count with 32-pass warps everywhere gives about 1,500 cycles.
This figure was neither simulated nor model-checked. A younger store may be
lost whole or per bank.

9. Clocks, scan and clock gating
================================

``clk`` is the only clock. Mode ``func`` runs it at 1.0 ns and mode ``shift``
at 10 ns. The functional constraints hold ``scan_en`` at 0 by case analysis.
Left free in ``func``, ``scan_en`` reached the scan enable pins of every flop
as a timed path, and setup repair spent its effort on that static net (runs
record ``flow_placement_r2``). The shift constraints leave ``scan_en`` free
and time it as an input with the shift budget of 4.0 ns to the SE pin of
every scan flop and clock gate. Held at 1 by case analysis, it would stop
every clock edge at the clock gates in OpenSTA and leave the registers behind
them untimed. Setup uncertainty is 30 ps and hold uncertainty
8 ps in both modes. Setup is timed at SS (0.63 V, 100 C) and hold at SS and FF,
with 5% OCV and 10% on the macros, whose Liberty view is typical only, so
macro figures are estimates.

Every register group with an enable sits behind ``rsu_clock_gate`` (an ASAP7
ICG with its test enable on ``scan_en``). Wide stages have one gate per bank
slice of four lanes, placed with its registers, and each macro has its own
gate. Every flop is a scan flop, stitched after placement into 16 chains by
location and reordered after the clock tree so that each chain takes the
flops of one clock leaf together (section 9.1); each chain ends on a
register that the reset clears. The macro
clock pins are on their own branch of the clock tree, balanced to arrive ahead
of the bank registers, which covers the macros' 50 ps hold requirement. The
clock, reset and scan pins are on the west edge.

9.1 Clock tree
--------------

Nearly every register sits behind one of the 162 register clock gates, so
the tree is a trunk from the west ``clk`` pin to the gates and a branch
below each gate, built by the tool's tree builder with leaf clusters and
level balance. After the build, the mean arrival behind every gate is
brought within 15 ps of the median over all gated registers, by removing the
builder's delay buffers above a late gate or adding delays above an early
one. Delay above a gate is preferred to delay below it, because the gate's
own clock pin sees only the latency above it, and delay below a gate is lost
from the setup of its enable.

The targets of the tree are given in the following table.

===============================  ===============  ==========================================
Figure                           Target           Reason
===============================  ===============  ==========================================
Skew over all registers, SS      50 ps            5% of the cycle beside the 30 ps setup
                                                  uncertainty
Port registers from their mean   30 ps            the port budgets start at the mean
                                                  arrival at the port registers
Clock pin slew, TT               60 ps            limit of this specification
Macro clock lead                 above 0          the macros' 50 ps hold on their inputs
Hold buffers, each mode          a few thousand   see below
===============================  ===============  ==========================================

A scan hop, QN straight into SI, is the shortest path between two
registers. At FF the flop's clock to QN is about 30 ps and its SI hold time
about 12 ps, so with the 8 ps hold uncertainty a hop holds only while its
capture clock is at most about 10 ps later than its launch clock. The 5%
early and late derates on the clock paths below the last buffer that two
registers share take more than that whenever the registers sit on
different leaves, whatever the nominal skew. The SI checks are timed in
``func`` as well, because the case on ``scan_en`` does not reach them; a hop
holds in ``func`` exactly when it holds in ``shift``, since hold does not
depend on the clock period.

The chains are therefore stitched by location before the tree and reordered
after it (``flow/cts_tree.tcl``): each chain takes all its flops on one
clock net together, in their stitch order, where it first reaches that net.
The first and last flop of each chain keep their places beside the scan
pins, and every chain keeps its flops and its length. On the same placement
this cut the hops between clock nets from 24,737 to 5,341 and the hold
buffers from 27,506 to 18,957 in ``func`` and from 9,158 to 300 in
``shift``, for 8 ps of setup at SS (run record ``flow_cts_r14``). Of the
9,586 endpoints within the 10 ps repair margin at FF in ``func`` after the
reorder, 6,858 are D pins and 2,728 SI pins, and all but three of the D
pins are on paths between registers under different clock gates. The gates
hang close to the root, so two gated branches share little more than the
root buffer, and the 5% derates on the rest of the latency (about 300 ps at
FF) take about 30 ps between launch and capture before any nominal skew.
The hold-buffer and skew targets are therefore still not met; a tree whose
gated branches share a trunk down to near their registers is the next
step. A tree with gates at their registers, small leaf clusters and leaf
delays was tried and missed them as well (run record ``flow_cts_r13``).

9.2 Scan enable and reset trees
-------------------------------

The scan enable and the registered reset are to reach their loads through
buffer trees built after scan stitching, because case analysis holds
``scan_en`` constant in ``func``, the mode that repair runs in, and hides it
from repair. The stage that
builds them (``flow/control_trees.tcl``) is not yet in the flow, since the
tree stage after it failed in two of four runs (run record
``flow_cts_r13``), and until then ``scan_en`` keeps the buffers of repair. Both trees follow one
plan: a trunk of BUFx12f buffers every 48 um along the middle row of the
core, a BUFx8 rib for the northern and the southern half of each column,
and BUFx4 leaves beside the loads, so that no net spans much more than one
48 um tile. The ``scan_en`` tree starts at the west pin and has 1,635 leaves
of at most 24 SE pins in 12 um tiles, 89 branches of at most 24 leaves in
48 um tiles, 18 ribs and 9 trunk buffers. Its worst slew on the placement
estimate is 110 ps at SS against the 320 ps limit. Each polarity of
``rst_q`` starts at the reset register, with leaves of at most 16 loads in
24 um tiles, and reset loads on paths with less than 100 ps of setup slack
are driven from the root through an express buffer. The clock gates are
placed at their registers before the trees are built, so a gate's SE pin
shares a leaf with its registers. The builder later clones a few gates, and
each clone's SE pin stays on the leaf of the original, up to 165 um away,
where it read 368 ps at SS in a trial. Moving it to the nearest leaf is
open, since the tool stopped in setup repair after that change.

10. Floorplan
=============

The die is a rectangle of about 2:1, sized at 46% utilization (cells and macros
over the core) from the first synthesis and fixed at RTL freeze. The eight
macros stand upright (16.72 by 84 um) along the north edge in four pairs, bank
``b`` above lanes ``4b`` to ``4b+3``. In a pair the even bank is mirrored (MY)
and the odd bank unrotated (R0), so both face a common channel of about 10 um
that holds their address, write and capture flops. The read data pins lie on
the lower half of each macro, nearest the network.

Below the macros, from south to north, lie the port registers in lane slices,
the request data delay and the scan tree in lane order, network stage N1, and
N2 with the distance-16 crossing on the horizontal layers. Bank control,
decode and configuration sit in a central column between the second and third
macro pairs, next to the 35 control pins, and are sized from the synthesized
netlist.

Signals use M1 to M7, and M8 and M9 carry the top's grid. The grid has M1 and
M2 rails, M5 and M6 straps over the logic and M5 straps over the macros,
whose supply pins are M4 stripes. Over the macros M6 stays free for signals
but for one M6 strap pair every 21.6 um (about 3% of M6 there), which joins
the M5 straps to the M7 straps above them: M5 and M7 both run north-south,
and with M6 wholly free the macros' current ran down M5 to the logic below
and the static drop reached 10.9% (run record ``flow_route_r10``). Static
drop must stay within 3% per rail at the workload's power, counting each
macro at 3 mW. LVT is unrestricted and SLVT is limited to 28% of
cells.

11. Derived sizes and margins
=============================

11.1 Die and size
-----------------

The macros take 8 x 16.72 x 84 = 11,236 um2. The floorplan stage
(``flow/floorplan.tcl``) sizes a 2:1 core at 46% utilization from the
synthesized cell area (flops counted as their scan twins) plus the macros.
The runs so far gave the outlines and counts in the following table.

=================================  =========  ==========  ================  ======================
RTL                                Cells      Flops       Die (um)          Run record
=================================  =========  ==========  ================  ======================
first synthesis, 16 lanes          159,818    26,920      382.32 x 192.24   ``flow_synthesis_16``,
                                                                            ``flow_placement_16``
first synthesis, 32 lanes          183,739    28,419      not placed        ``flow_synthesis_16``
two pass-select copies (2d4c6ac)   168,182    26,995      388.8 x 196.6     ``flow_placement_r2``
``WQ_DEPTH`` 7, pair relations     167,390    30,081      390.96 x 198.72   ``flow_placement_r3``
in P (f2040fa)
path fixes (bf0b070)               172,671    33,314      397.44 x 200.88   ``flow_placement_r6``
=================================  =========  ==========  ================  ======================

The first synthesis had 21,568 um2 of cells, which with the macros at 46%
gave a core of 378.00 x 187.92 um. Cell counts include the ABC buffers, which
the floorplan stage removes (13,460 in the first synthesis, 14,266 in 2d4c6ac
and 13,121 in bf0b070).

The planned size is 170,000 cells, which is what the full function needs at
``SCAN_LANES`` = 16. The limits of the specification hold this figure, and
the size check allows 1.5 times it. The synthesized netlist of bf0b070 has
172,671 cells (159,540 without buffers and ties) and 33,314 flops. That is
more than three times the customer's estimate of about 50,000 cells, and the
flops are above the first budget of 20,000 to 25,000. No cell was added to
reach this size and no function was cut to stay near the estimate. The size
has the following causes.

* The lane data passes eight stages 1,024 bits wide. The request skid, R, D,
  P, A, M, the network and old-row registers of N1 and N2, W, O and the
  response skid are 13 registers of 1,024 bits (13,312 flops), and the read
  capture beside the macros adds 2,064 flops.
* The write queues hold 7,784 flops in this netlist, which is at the former
  depth of 7: seven entries in each of eight banks, each entry with its row,
  128 data bits, two age ticks and a valid bit (139 flops). The depth of 8
  adds one entry to each bank, 1,112 flops, which the figures of this
  section do not include.
* The lane pair relations of section 6.1 are registered in D and in P.
  Synthesis keeps 1,968 of the 2,480 flops in each, because the load and store
  relations of 256 pairs each are constant.
* The only ASAP7 flop with a scan twin (``DFFHQNx1``) has an inverted output,
  so most flops drive an inverter. 22,334 of the 33,314 flops do, and the
  flops and these inverters alone make 55,648 cells.

The following table gives the cells of each unit in that netlist. Flops,
clock gates and macros belong to the unit of their instance, and every other
cell to the unit of the nearest of these, or of the output port, that it
drives.

==========================  ==================  =======  ======  =====
Unit                        Module              Cells    Flops   Share
==========================  ==================  =======  ======  =====
banks and write queues      ``rsu_bank`` (8)    42,516   9,872   24.6%
scan tree                   ``rsu_scan_tree``   31,831   2,819   18.4%
bank control                ``rsu_bank_ctrl``   28,787   6,414   16.7%
forward and network         ``rsu_forward``     28,513   4,460   16.5%
decode                      ``rsu_decode``      17,950   3,519   10.4%
response stage              ``rsu_response``    15,833   3,214    9.2%
request stage               ``rsu_request``      7,223   3,015    4.2%
reset, scan output ties     ``rsu_reset``, top      18       1    0.0%
total                                           172,671  33,314  100%
==========================  ==================  =======  ======  =====

11.2 Pins
---------

The south edge holds 2,563 pins: 32 lane slices of 79 (``req_data`` 32,
``req_addr`` 13, ``req_mask`` 1, ``rsp_data`` 32, ``rsp_mask`` 1) and 35 common
control pins. They alternate between M5 and M7, so each layer carries 1,282
pins along 311 um, one every 243 nm. At double pitch M5 offers 3,240 slots
(96 nm) and M7 2,430 (128 nm), so the pins take 40% and 53% of them.

11.3 Routing cuts
-----------------

A vertical cut at a lane boundary ``c`` is crossed, for each stage of distance
``d``, by the pairs ``(n, n+d)`` with ``n`` below ``c``, ``n+d`` at or above it
and bit ``d`` of ``n`` clear, with 64 wires per pair (32 bits each way). At the
centre (c = 16) only the distance-16 stage crosses, with 16 pairs and 1,024
wires. Between lanes 12 and 13, under bank 3, the stages of distance 16, 8, 4,
2 and 1 cross with 13, 3, 3, 1 and 1 pairs, which gives 1,344 wires. The cuts
under banks 2 to 5 other than the centre carry 1,216 to 1,344 wires, and those
at the outer banks fall to 320. Below the macros M4 offers 1,490
horizontal tracks across the 71 um of logic height, and M6 offers 2,430 over
the full 155 um because it carries no straps over the macros. The network
therefore takes about 35% of the raw horizontal tracks of these cuts. The cuts
under banks 2 to 5 set the routing budget, and the first global route is
recorded in a run record.

11.4 Stage and port budgets
---------------------------

Each stage has 970 ps after the 30 ps setup uncertainty. The budgets below are
the ones the floorplan must meet.

===================================  =====================================================
Path                                 Budget
===================================  =====================================================
request pin to R register            1,000 - 380 - 30 = 590 ps, less setup
O register to response pin           1,000 - 420 - 30 = 550 ps, less clock to output
raw ``rsp_ready`` to O and skid      590 ps, about 320 ps needed
  clock gates
macro read (M)                       240 ps derated access, then the capture flop within
                                     10 um, about 300 ps in all, 670 ps margin
store forward (source 1)             store N2 output to load N1 register in one cycle,
                                     about 700 ps
pass loop (P)                        pending mask to served mask to pending mask, one cycle
scan levels                          one combine level per stage, about 750 ps
===================================  =====================================================

The flop and cell counts against their budgets are given in section 11.1.

12. Murphi models
=================

The ordering and replay rules of section 6 are the block's memory protocol.
They were model-checked with Rumur before the bank control RTL was written,
and both models now follow the queue rules of section 6.3 as built, with the
quad test made at the pins, the row test made in the R cycle and a depth of
8. The altered models of section 12.5 were run on the earlier rule, with both
tests made at the pins and a depth of 7, except where that section says
otherwise.

The models live in ``murphi/``. ``make model`` runs both through
``murphi/run.sh``, which fails on any error, unmet cover, missing tool or a
run longer than 300 s. The output goes to ``build/murphi``, or to the folder
named by ``MURPHI_OUT``.

12.1 Message model
------------------

``rsu_messages.m`` models the protocol as messages between the request port,
bank control, the passes in flight, the bank ports, the write queues and the
response port: REQ, PASS, READ with its DATA, FWD, ENTRY, DRAIN and RSP. It has
two lanes, two banks, two rows, one word per row and bank, a queue depth of 4,
three passes in flight and three requests. Timing is free, except that passes
keep their order at each stage and a reader assembles only when every FWD it is
owed has arrived. A FWD at a reader that does not wait for it and a response
out of order are errors.

Accepted warps wait in request order, and the oldest is at bank control. REQ is
accepted only while every bank has room for the credits in use, the store at
bank control before its first pass, every charged store behind it and one
entry for the request itself, whatever its kind. The first pass of a warp never
waits. A replay pass of a store waits until its credit leaves room for the next
warp, when that is a charged store, and for every store after it. A store is
uncharged when both lanes write one row of one bank. Its pass holds no bank
port, so every bank that has an entry drains its oldest one in the same step.
The throttle depends on that drain. The depth of 4 lies above the three passes
in flight, as ``WQ_DEPTH`` lies above the five store passes from P to N2.
The model has no R stage, so it leaves out the charge that R puts on a store
which passes only the row test. That charge only makes the room check
stricter, and the model was not changed for it.

The model checks that no write queue overflows, that the youngest holder of
each row (store in flight, queue entry or macro) holds its newest value, that
every load reads every older store and no younger one, that entries and
responses keep their order and that no store is lost. Deadlock is checked in
three ways: no state is without a move, every state can drain, and every state
can reach one in which the throttle admits a request or every request is in.

12.2 Pipeline model
-------------------

``rsu_pipeline.m`` follows sections 6 and 7 cycle by cycle: request skid, R, D,
P with pass select and replay, A with port use and drains, M with the capture,
N1 with the four sources of section 6.4, N2, W with the merge and queue entry,
the W register, O and the response skid with the freeze. It has two lanes, two
banks, two rows and two words per row and bank. The request skid, R and D
advance together only while no replay is active and the response skid is
empty, and a request that arrives during a freeze is loaded into an empty R.

The queue rules follow section 6.3 term by term. From the registers before the
edge the model forms the credit register, ``settled`` with the bank sets of the
warp in P and the coming drain, ``after_issue``, ``front_after`` and the charge
of the arriving request, and it loads ``req_ready`` from them. Replay passes
follow the replay rule, and a load or charged store holds the port of every
bank in which its warp has a pending lane. The two lanes stand for one quad. A
store passes the quad test when both lanes are active with lane i on word i of
one row, and the row test when both lanes write the two words of one row in
either order. The swapped-lane store (lane 0 on word 1, lane 1 on word 0)
passes only the row test, so it is charged in R (``r_cost``) and uncharged in
D and P (``d_cost``), where its single pass reads no bank. The wait bound keeps
the shared tick and the two ticks per entry, but the tick comes every cycle, so
``req_ready`` falls once an entry has waited two cycles.

Every load result and every merged row is compared with a sequential reference
memory. The model fails on any condition of the following table.

=====================  ==============================================================
Check                  Failing condition
=====================  ==============================================================
queue overflow         a row enters a full write queue
lost store             an idle block whose macros differ from the reference
issue order            an idle block whose issued stores differ from the reference
responses              a response out of order, lost or repeated
load latency           other than 8 cycles for a load of a review sequence or the load
                       after the partial stream
throttle bound         ``req_ready`` low for 24 unfrozen cycles in a row
replay bound           a replay pass that waits 12 cycles for a credit
drain bound            an entry with two ticks that waits 24 more cycles
full-row stream        ``req_ready`` low during the stream at a depth of 7
swapped-lane stream    ``req_ready`` low during the stream at a depth of 8
=====================  ==============================================================

The review sequences are those of findings 1 to 3 of the Skipper-RSU Design
Review. The first is a full or partial store followed by loads 1, 2, 3 and 4
cycles behind it, the second a store to row 0, a store to row 1 and four
loads, and the third a full store to row 0, loads, partial stores to rows 1
and 0, a free slot and a load. The model runs them with the other traffic of
the following table, each from reset. A request
may arrive in any cycle of free traffic, and in every cycle of a burst until
its budget is spent. A burst takes the row of each request from its position.
A full-row store has lane i on word i, so it is uncharged, and a
swapped-lane store is charged in R only.

=================  =====  ============================================================
Traffic            Depth  Requests
=================  =====  ============================================================
free               4      three, from 38 patterns of rows, conflicts and banks, with
                          routing conflicts free
response stalls    4      two, as above, under every pattern of ``rsp_ready``
review sequences   4      the eleven sequences above, on bank 0
full-row stream    7, 6   ten full-row stores to rows 0 and 1 of bank 0 at one per
                          cycle, then a load
partial stream     8      eight one-word stores to bank 0, then a load of bank 1
bank 0 traffic     8      four, from loads, full-row and one-word stores of either
                          row, and the two-row store
burst              4      ten, each a load, full-row store or one-word store of bank 0
mixed burst        4, 8   seven, each as in the burst or the two-row store
swapped stream     8, 7   ten swapped-lane stores to rows 0 and 1 of bank 0 at one
                          per cycle, then a load
swapped burst      4, 8   seven, each a load, swapped-lane store, one-word store or
                          the two-row store
=================  =====  ============================================================

12.3 Model depths
-----------------

Every room check compares a sum of counts with ``WQ_DEPTH``, and no term of the
sum depends on the depth. A smaller depth therefore exercises the same terms at
the boundary, with fewer requests. At a depth of 4 three requests take every
credit of a bank, while at 8 it takes at least four requests to one bank. The
free traffic therefore runs at 4, and the depth of 8 runs on the bank 0
traffic, the partial stream, the swapped stream and two of the bursts, where
the last credit is also reached. A depth of 4 is the smallest at which the
replay rule is live, because its sum is at most 4 with an empty queue (section
6.3). At 3 the model finds a replay pass that waits without bound (section
12.5).

Two cases differ at 4. The five store passes from P to N2 exceed the depth, so
a full-row stream is throttled there, and only the stream runs check the
derivation of the depth in section 6.3. Stores in lane order need 7 entries,
so that stream runs at 7 and 6. Swapped-lane stores need the eighth entry for
their charge in R, so that stream runs at 8 and 7. Entries also pile up only
while the bank's port is held, and each arrives five cycles after its pass issues, so a
queue overflows only after a long run of back-to-back store passes. At 4 the
burst of ten reaches an overflow once the throttle is removed. No traffic of
the model is long enough to do so at 7.

12.4 Results
------------

Both models pass. The runs on two threads, with state packing off, gave the
figures in the following table on a machine that was also running layout
jobs. The pipeline model took 231 s, and 274 s in a later run of the same
states with two probe checks added, so a heavily loaded machine can push it
past the 300 s limit.

========  =========  ===========  =====  ======
Model     States     Rules fired  Time   Result
========  =========  ===========  =====  ======
message   1,129,450  3,326,177    81 s   pass
pipeline  4,046,485  5,826,230    231 s  pass
========  =========  ===========  =====  ======

The pipeline model gave the following results on the throttle.

* A full-row store stream to one bank at one store per cycle keeps
  ``req_ready`` high at a depth of 7 and drops it at 6, as derived in section
  6.3.
* A stream of swapped-lane stores, which pass only the row test, keeps
  ``req_ready`` high at a depth of 8 and drops it at 7. The charge of each
  store in R takes the eighth entry.
* The last credit of a bank is reached at a depth of 8 (13,121 states of the
  partial stream, the bank 0 traffic and the two bursts at that depth).
* The credits held, which are the credit register plus the store pass in P,
  can exceed ``WQ_DEPTH``. A full-row store in R is not charged, and its first
  pass never waits. A probe that bounds the credits by the depth failed at 7,
  on the earlier rule, after full-row stores to rows 0 and 1, the two-row
  store, a full-row store, one-word stores to rows 0 and 1 and, after a cycle with ``req_ready`` low,
  another full-row store. When that store issues from D, three entries and
  four store passes in A to N2 hold the other credits, so eight are in use. At
  a depth of 4, six back-to-back full-row stores hold six. No queue overflows,
  because the pass of a full-row store holds no port and the oldest entry
  drains in its P cycle. The credit count therefore does not bound the queue by
  itself. A probe that allows two credits above the depth passed every run,
  and the 4-bit credit register does not wrap at such counts. On the present
  rule the same probe passes, and at a depth of 8 the credits reach 9 but
  never 10. Section 6.3 states the rule, including a second way to the extra credit that the model
  did not show (a late handshake of a charged store), and why the queue has
  room for it.
* The loads of the review sequences and the load of bank 1 after the partial
  stream take exactly 8 cycles, so no store ahead of them waits at P.

Before the rule was built, the first pipeline model found one fault. With the
replay rule first written (credit count plus front stores plus one), a two-pass
store, a store that took two passes by a routing conflict and a full-row store,
all to bank 0 and back to back, let the second store's replay pass take the
last credit at the edge where ``req_ready``, computed a cycle earlier, accepted
the third store. That store then waited at P. The ``req_ready`` term of the
replay rule fixes it.

12.5 Altered models
-------------------

To show that the checks can fail, altered copies of the models were run. They
are not kept in the repository. The results are in the following table.

========  ==============================================  ==============================================
Model     Change                                          Result
========  ==============================================  ==============================================
message   charge of the request itself removed from the   queue overflow: two two-row stores and a
          throttle                                        one-word store to bank 0
message   the pass of an uncharged store drains nothing   queue overflow: two two-row stores and a
                                                          full-row store to bank 0
message   queue depth 2                                   queue overflow
message   no FWD owed to a reader                         a load read a stale value
pipeline  throttle removed (``req_ready`` ignores room)   queue overflow in the burst: a load, stores of
                                                          two full rows, one word and two full rows, a
                                                          load, a one-word store and two loads, all to
                                                          bank 0
pipeline  queue depth 3                                   replay wait without bound: two loads, a
                                                          full-row store, the two-row store, a one-word
                                                          store and a full-row store
pipeline  source 1 removed                                a load one cycle behind a full store read the
                                                          old row
pipeline  queue capture removed                           a load four cycles behind a full store read the
                                                          old row
pipeline  replay rule without the ``req_ready`` term      no error (see below)
pipeline  charge of the arriving request removed          no error, only the throttled stream at a
                                                          depth of 6 is lost
pipeline  room check one above ``WQ_DEPTH``               no error, as above
pipeline  charge of a charged store in R removed          no error
pipeline  queue depth 7, on the present rule              ``req_ready`` fell during the swapped stream,
                                                          which must keep it high at the RTL depth
pipeline  R charge of the swapped-lane store removed, on  the swapped stream at 7 is not throttled, so
          the present rule                                its cover is not met
========  ==============================================  ==============================================

The overflow check of the pipeline model is therefore seen to fail only with
the whole throttle removed. With one term of the throttle removed it found no
overflow, because its traffic is short and entries pile up only while a port
is held (section 12.3). The bench did find such a fault: with the arriving
request not charged, a depth of 6 overflowed a queue in the bench run
``scatter``, whose 32-lane stores take several passes that each hold the port
(Skipper-RSU Design Review, section 4).

The replay rule without its ``req_ready`` term also passes. The fault that this
term fixed showed as a first pass that waited at P, which the rule as built
cannot do, and the extra credit that the replay pass then takes does not
overflow a queue in the traffic of the model.

12.6 Decisions and omissions
----------------------------

The following choices were made to build the models.

* Routing conflicts are a free choice: lane 1 may lose its pass to lane 0
  whenever both are candidates on different slots. Every conflict of the real
  network is one of these choices. Two lanes on the two words of one row
  never conflict, in either order, so an uncharged store is never split.
* Every store writes a value made of its own number and lane, and memory starts
  at 0, so every stale or misplaced word shows.
* Deadlock in the pipeline model is checked by the bounds of section 12.2,
  because a liveness proof over the states of its first, smaller version ran
  past an hour.
* Banks, rows and words are symmetric at reset, so the first free request uses
  bank 0 and row 0.
* The message model has no clock. Its throttle charges the request itself in
  place of the request that a stale ``req_ready`` may let in, and it does not
  count on a coming drain.
* The tick of the wait bound comes every cycle in the pipeline model, against
  every 32 cycles in the RTL, because a tick every two cycles took the run past
  300 s.
* The free traffic draws the swapped-lane store on bank 0 only, and the bank 0
  traffic and the first three bursts do not draw it, to keep the pipeline run
  within 300 s. Two further bursts draw it in place of the full-row store.
  Its charge in R is added to the room check of every bank, whatever its
  bank.

The models leave out the following, which the bench covers instead: 30 of the
32 lanes, and with them warps of more than two passes, uncharged stores of
more than one pass and stores that pass only the row test in any order other
than the swapped pair, six of the eight
banks, all but two rows, data width, the window of 33 to 64 cycles of the wait bound, the stall counter, the network
itself (slots only), permutes, scans and configuration operations, which take
pipeline slots but no credit, the swizzle, warps with no active lane, reset,
response stalls with more than two requests, and traffic longer than ten
requests. The reset figures of section 8 rest on reasoning and on the bench
run ``reset``, not on a model.
