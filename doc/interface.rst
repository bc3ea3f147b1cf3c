=====================================
Skipper-RSU Interface Specification
=====================================

1. Overview
===========

``skipper_rsu`` takes one warp operation per cycle on a valid/ready request
port and returns results in request order on a valid/ready response port.
Everything that can be observed at these ports is specified here. The
descriptor encoding, the address mapping and the pass-select rule are given in
the Skipper-RSU Specification, sections 2, 3 and 6.1, and are not repeated.

2. Ports
========

All ports are on one clock, ``clk``. Lane ``i`` of a wide port occupies bits
``32i+31:32i`` (data) or ``13i+12:13i`` (addresses).

===============  ===  =====  ========================================================
Port             Dir  Width  Function
===============  ===  =====  ========================================================
``clk``          in   1      clock, 1.0 GHz
``rst_n``        in   1      synchronous reset, active low
``req_valid``    in   1      request valid
``req_ready``    out  1      request ready, a flop ANDed with ``rst_n``
``req_data``     in   1024   lane data
``req_addr``     in   416    lane word addresses
``req_mask``     in   32     active lanes
``req_desc``     in   15     descriptor
``req_tag``      in   8      returned with the response
``rsp_valid``    out  1      response valid, from a flop
``rsp_ready``    in   1      response ready
``rsp_data``     out  1024   lane results, from flops
``rsp_mask``     out  32     lanes written back, from flops
``rsp_tag``      out  8      the request's tag, from flops
``scan_en``      in   1      scan shift enable, test enable of every clock gate
``scan_in``      in   16     scan chain inputs, unused in RTL
``scan_out``     out  16     scan chain outputs, 0 in RTL, stitched after placement
===============  ===  =====  ========================================================

3. Handshakes
=============

A request transfers at a rising edge where ``req_valid`` and ``req_ready`` are
both high, and a response at an edge where ``rsp_valid`` and ``rsp_ready`` are
both high. ``req_valid`` may fall, and the request may change, before the
transfer. Once ``rsp_valid`` is high it stays high, and ``rsp_data``,
``rsp_mask`` and ``rsp_tag`` stay stable, until the transfer. No response is
lost or duplicated, whatever the pattern of ``rsp_ready``. ``rsp_tag`` always
equals the request's ``req_tag``, and lanes whose ``rsp_mask`` bit is 0 return
0.

``req_ready`` is low while the request skid is full, during reset, while some
bank's write queue could not take one more store (the room rule of the
Skipper-RSU Specification, section 6.3), and while a queued store has waited
too long. With ``e`` the edge that queues the oldest entry, ``req_ready``
falls after an edge from ``e + 34`` to ``e + 65``, counting unfrozen edges
only (Skipper-RSU Specification, section 7), unless the entry has drained by
then. It can also fall at a frozen edge just before that one.

4. Registers
============

Configuration operations read and write the registers below. All of them are
cleared by reset.

=====================  ======  =====================================================
Register               Width   Content
=====================  ======  =====================================================
configuration          4       bit 3 swizzle enable, bits 2:0 field position s
                               (6 and 7 act as 5). A read returns the value
                               written.
pass counter           32      +1 for every pass of a load or store warp
replay counter         32      +1 for every pass of a load or store warp after its
                               first
stall counter          32      +1 for every cycle with ``req_ready`` low because of
                               the write queue credits or wait bound, frozen cycles
                               included, reset excluded
=====================  ======  =====================================================

The counters wrap. A configuration read returns every pass of every older warp
and no pass of a younger one. The stall count is exact but depends on timing,
so it is checked as 0 in traffic without stores, as nonzero after a stream of
partial stores to one bank, and as never above the number of cycles with
``req_ready`` low since reset, nor falling between two reads without a reset.

5. Operation results
====================

For an operation with group size ``G``, lane ``i`` belongs to the group that
starts at ``g = G * floor(i / G)`` and has index ``j = i - g`` in it. The
results are bit-exact.

=====================  ==========================================================  ====================
Operation              ``rsp_data`` of active lane ``i``                           ``rsp_mask``
=====================  ==========================================================  ====================
load                   scratchpad word at ``req_addr[i]``                          ``req_mask``
store                  no response, word at ``req_addr[i]`` = ``req_data[i]``      none
XOR shuffle            ``req_data`` of lane ``g + (j XOR (amount mod G))``         ``req_mask``
rotate                 ``req_data`` of lane ``g + ((j + amount) mod G)``           ``req_mask``
clamped shift up       lane ``i - amount`` if ``j >= amount``, else own value      ``req_mask``
clamped shift down     lane ``i + amount`` if ``j + amount < G``, else own value   ``req_mask``
compaction             active lanes of the group packed in lane order into its     bits ``g`` to
                       lowest lanes, other lanes 0                                 ``g + c - 1``
reduction              fold of the function over the group's active lanes          ``req_mask``
inclusive scan         fold over the active lanes ``g`` to ``i``                   ``req_mask``
exclusive scan         fold over the active lanes ``g`` to ``i - 1``               ``req_mask``
configuration write    no response, lane 0 data bits 3:0 into the configuration    none
configuration read     lane 0 configuration, lanes 1, 2 and 3 the pass, replay     ``0x0000000F``
                       and stall counters
reserved opcodes       no response, no effect                                      none
=====================  ==========================================================  ====================

The permutes read their source lanes whether active or not, and inactive
destination lanes return 0. With ``amount >= G`` every lane of a clamped shift
keeps its own value. In compaction ``c`` is the number of active lanes of the
group. Inactive lanes of a reduction or scan contribute the identity, a group
with no active lane reduces to the identity, and the first active lane of an
exclusive scan returns the identity. The configuration write ignores the mask,
and the configuration read returns 0 above bit 3 of lane 0.

Scan functions and identities are the following.

========  ===============  ==============
Function  Operation        Identity
========  ===============  ==============
0         add mod 2^32     ``0x00000000``
1         signed min       ``0x7FFFFFFF``
2         unsigned min     ``0xFFFFFFFF``
3         signed max       ``0x80000000``
4         unsigned max     ``0x00000000``
5         AND              ``0xFFFFFFFF``
6         OR               ``0x00000000``
7         XOR              ``0x00000000``
========  ===============  ==============

6. Order and common resources
=============================

Operations take effect in request order. Every load sees every older store and
no younger one, and a configuration write applies to every younger request
and to no older one. The outcomes below hold wherever requests meet on one
address or resource.

=================================================  ================================================
Case                                               Outcome
=================================================  ================================================
several active lanes of one store name one word    the highest lane's data is written, whatever
                                                   passes the store takes
several active lanes of one load name one word     each lane returns the word (a broadcast), in
                                                   one pass when no other lane conflicts
a load 1 or more cycles behind a store to its row  the load returns the store's words, and a
                                                   single-pass store does not delay it
partial stores to one row back to back             merge in order, the second sees the first
a configuration write behind memory operations     older operations use the old swizzle, younger
                                                   ones the new one
a swizzle change with data in the scratchpad       data stays where it was written, so an address
                                                   then names the word that the new mapping
                                                   selects
a configuration read behind load or store warps    counts every pass of the older warps
a store behind a multi-pass warp                   order is kept, the store may wait at the port
=================================================  ================================================

7. Latency and rate
===================

A warp whose request is loaded into R at edge ``n`` and that takes ``k``
passes puts its response in the response register at edge ``n + 7 + k``, when
the response port has not stalled and every older warp that had not finished
its passes when this one entered R takes one pass. Each extra pass of a warp
delays every younger warp by one cycle, and longer when a replay pass of a
store waits for room (below). Each cycle of a response stall delays every
warp still in the pipeline by one cycle.

The passes and response edge of each operation are given in the following
table.

===============================================  ===================  ===============================
Operation                                        Passes ``k``         Response at
===============================================  ===================  ===============================
conflict-free load, permute, configuration read  1                    ``n + 8``
load with conflicts                              2 to 32              ``n + 7 + k``
reduction, scan                                  32 / ``SCAN_LANES``  ``n + 7 + 32 / SCAN_LANES``
store, configuration write                       1 to 32, 1           no response
===============================================  ===================  ===============================

The request port accepts one warp per cycle for a stream of single-pass
loads, permutes, configuration operations and full-row stores. A full-row
store is one that passes the quad test or the row test of the Skipper-RSU
Specification, section 6.3. In the quad test every group of four lanes is
inactive or writes the four words of one row, in an order in which lanes
``4q`` and ``4q+1`` differ in ``a[0]``, as do lanes ``4q+2`` and ``4q+3``. In
the row test, under the bank mapping in force, no two active lanes meet in
one bank on different rows, no word is named twice, every bank reached is
written in all four words, and no two lanes collide on a route (section 8).
A row stored with its words reversed in each group of four, or rotated, is
therefore a full-row store, and so is a store whose lanes 0 to 15 write
whole banks of one row and lanes 16 to 31 whole banks of another, in
disjoint banks, each half in a routable order. An order with a routing conflict, such
as words 0, 2, 1 and 3 in each group of four, is not. Such a stream moves 128 bytes
per cycle. ``req_ready`` stays high for it while each bank's queue drains as fast
as stores enter it, which a full-row store stream to one bank at one per cycle
does when no other warp reads that bank. Loads that read a bank every cycle
keep its entries from draining, and ``req_ready`` then falls by the room rule
or the wait bound. Scans and reductions are accepted at one every
32 / ``SCAN_LANES`` cycles. A single-pass store never delays a younger load
that has transferred. A replay pass of a store waits while a bank that it
writes lacks room, and every younger warp waits with it.

Every other store is partial and is charged one place in each bank it writes
from the edge that accepts it. Each pass of a partial store reads every bank
in which its warp still has a pending lane and later writes the merged row,
so it uses that bank's single port twice. A stream of partial stores to one
bank therefore runs at one store per two cycles, whether the stores name
different rows or one row, and ``req_ready`` falls as needed.

The room rule counts two requests before their charge is known. The
request that may arrive at an edge is charged whatever its kind, and a
full-row store that passes the row test but not the quad test is charged
one place in every bank while it is in R, because the row test is made from
the R register and clears the charge only from D on. ``req_ready`` can
therefore fall while a queue still has a free entry. The queue depth
(Skipper-RSU Specification, section 6.3) keeps ``req_ready`` high on the
full-row streams above in spite of both charges.

8. Conflicts and pass counts
============================

A load or store warp takes extra passes for two classes of conflict, both
defined exactly by the pass-select rule:

* a bank conflict, where two active lanes reach one bank on different rows,
* a routing conflict, where two lanes need different sources at one node of
  the inverse butterfly.

These patterns take one pass:

* unit stride that starts on a multiple of 4 words, with the swizzle off,
* unit stride within one scratchpad row (32 words), at any swizzle,
* a broadcast of one word to every lane,
* XOR shuffle, rotate, clamped shift and compaction in every group size.

Unit stride that does not start on a multiple of 4 words takes two passes at
any swizzle. The word at the start and the word 32 further on then sit in one
bank on consecutive rows (base 1: lane 0 reads word 1 of row ``r`` of bank 0,
lane 31 word 0 of row ``r + 1`` of bank 0). With the swizzle on, unit stride
that starts on a multiple of 4 words and spans two rows takes one pass when the
two rows map to disjoint banks and two passes otherwise. Unit stride never
takes more than two passes.

The pass counts of the listed patterns are given below, for lane ``i`` reading
or writing word address ``f(i)`` with all lanes active and the swizzle off.
They follow from the pass-select rule.

=====================================  =====================  =====  ======
Pattern                                ``f(i)``               Load   Store
=====================================  =====================  =====  ======
unit stride                            ``i``                  1      1
broadcast                              ``0``                  1      1
group broadcast by 2                   ``i/2``                5      1
group broadcast by 4                   ``i/4``                7      1
group broadcast by 8                   ``i/8``                4      1
group broadcast by 16                  ``i/16``               2      1
stride 2                               ``2i``                 2      7
stride 3                               ``3i``                 3      3
stride 4                               ``4i``                 4      13
odd strides 5, 7, 9, 17, 33            ``s i``                4      4
stride 8                               ``8i``                 8      27
stride 16                              ``16i``                16     31
stride 32 and above (powers of 2)      ``32i``                32     32
float2 de-interleave                   ``2(i%16) + i/16``     2      5
float4 de-interleave                   ``4(i%8) + i/8``       4      7
=====================================  =====================  =====  ======

Group broadcasts by 2 and 4 take more passes than those by 8 and 16, because
the routing test runs against every lower candidate, served or not, to keep the
pass select within one cycle. Stores of a group broadcast pattern take one pass
because all lanes that name one word but the highest are shadowed.

9. Reset at the ports
=====================

``rst_n`` must be low for at least two edges. ``req_ready`` is low in every
cycle in which ``rst_n`` is low, so no request transfers at an edge that
samples ``rst_n`` low. ``rsp_valid`` is low after the first such edge, and
the work in flight is discarded at the second, since the rest of the block
sees reset through ``rst_q``. A queued store can still drain at the first. A response that was not taken is
lost. With ``e0`` the first edge that samples ``rst_n`` high,
``req_ready`` rises at edge ``e0 + 1``, so the first request
can transfer at ``e0 + 2``, and ``rsp_valid`` stays low until a new response.
Reset acts while ``rsp_ready`` is held low.

After reset the swizzle is off and the counters are 0. The scratchpad keeps its
contents, except stores still in the pipeline or queued. When every load and
store warp takes one pass, a store whose handshake came at least 100 unfrozen
cycles (cycles in which the response skid is empty) before the first edge that samples
``rst_n`` low survives. The design needs about 88 of them. A younger store may
be lost whole or per bank. No such bound holds for multi-pass traffic, where a
rough count gives about 1,500 cycles (Skipper-RSU Specification, section 8).
