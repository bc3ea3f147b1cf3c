=========================
Skipper-RSU Design Review
=========================

1. Scope
========

The architecture plan was reviewed against the requirements before design
work started, by working concrete cases through it: area and pin counts,
timing budgets, clock and reset behaviour, and the design's own ordering
hazards. A second review covered the changes made afterwards, and a third
the changes after RTL freeze (section 5). The design carries every fix
below except those marked open, and the Skipper-RSU Specification and
Interface Specification state the result.

Edges count from the request register (R at 0, D 1, P 2, A 3, M 4, N1 5, N2 6,
W 7, O 8). Bench runs are ``tb/skipper_rsu_tb.sv`` with ``+test=NAME``. A run
marked "not yet run" is a layout or synthesis run whose record does not exist
yet.

2. First review
===============

The findings of the first review are listed in the following table.

.. list-table::
   :header-rows: 1
   :widths: 4 30 7 30 29

   * - No.
     - Failing case
     - Severity
     - Fix or reason for none
     - Test or run
   * - 1
     - A load of a row stored 1 to 3 cycles earlier was held at P until the
       store reached the pending write. Store at 0, load at 1: response at
       10, not 8.
     - high
     - Store words are forwarded in slot order into the network's input
       select: the store one ahead from its N2 output, two ahead from its N2
       register, older from the write queue. No load waits for a store's
       write.
     - Bench run ``forward`` (loads 1 to 4 cycles behind full and partial
       stores, data and exact 8-cycle latency). ``rsu_pipeline.m``, sequences
       of a store and loads 1 to 4 behind, with the 8-cycle check.
   * - 2
     - One pending write per bank had no drain slot. Stores to rows 0 and 1
       followed by four loads lose data or deadlock, and mixes lost up to 6
       cycles in 20 operations.
     - high
     - A write queue per bank, drained oldest first in free port slots, with
       credits taken at ``req_ready`` and a bound on an entry's wait.
     - ``rsu_pipeline.m`` (store, store, four loads, no lost store, no
       overflow, bounded waits). Bench runs ``forward`` (the same mix, a
       32-pass partial store) and ``workload`` (throughput).
   * - 3
     - A queued store could drain and be replaced between a reader's read and
       its forward, so the reader merged stale data (full store to row 0,
       loads, partial stores to rows 1 and 0, free slot at 12).
     - high
     - A read captures the youngest queue entry of its row at the read. Later
       stores are forwarded at N1, and a store's old row is assembled there,
       so every queue entry is a complete row.
     - ``rsu_pipeline.m``, the same sequence. Bench run ``forward``, the same
       sequence on banks 0 and 3.
   * - 4
     - ``req_ready`` was still high at the first edge that samples reset, so
       a request held valid through reset was accepted and dropped.
     - high
     - The raw ``rst_n`` also clears the ``req_ready`` and ``rsp_valid``
       flops, and the ``req_ready`` port is that flop ANDed with ``rst_n``.
       Clearing the flop alone acts only after the first reset edge, at which
       a request could still transfer, so the gate keeps ``req_ready`` low in
       every cycle with ``rst_n`` low and no request transfers at an edge that
       samples reset.
     - Bench run ``reset``: nine trials offer a full-row store in the cycle
       in which ``rst_n`` falls, and a load after release must return the old
       row. Any transfer at an edge that samples ``rst_n`` low fails every
       run. Four-state reset simulation of the synthesized netlist (run
       ``flow_r18``).
   * - 5
     - With only a registered ``rsp_ready`` the response register was
       overwritten, and under a frozen pipeline the ungated macro clock
       latched the access held in A.
     - high
     - The raw ``rsp_ready`` gates O and its skid. The skid's full flag
       freezes the rest, each macro's clock gate included.
     - Bench runs ``backpressure`` and ``random``. ``rsu_pipeline.m`` with
       every stall pattern. Placed timing of the ``rsp_ready`` path: not
       reported separately in ``flow_placement_r2``, which has no failing
       output or ``rsp_ready`` endpoint.
   * - 6
     - "Highest lane wins" failed when writers of one word were served in
       different passes (lanes 0, 1 and 2, lanes 1 and 2 on one word).
     - high
     - Each slot routes only its highest candidate writer. Lower writers of
       that word retire in the same pass and leave the conflict check.
     - Bench runs ``scatter`` and ``conflicts`` (including the sweep of lane
       pairs one address bit apart).
   * - 7
     - Words of one row read by several lanes do not route in one pass: lane i reading
       word i/16 takes 2 passes, i/8 takes 4, a float4 de-interleave 4.
       Clamped shift by source tags conflicts.
     - high
     - One-pass list corrected, routing conflicts are a second conflict class
       with pass counts in the Interface Specification, and clamped shift is
       a rotate with an own-value select at W. Not removed: a single-pass path
       for every gather needs a second network or a crossbar of about 32,000
       cells.
     - Bench runs ``conflicts`` (group broadcasts, de-interleaves, strides,
       pass counts) and ``permute`` (clamped shift in every group and
       amount).
   * - 8
     - The plan counted 1,024 network wires across every cut. A cut under
       bank 3 carries 1,344, and about 2,550 in all with the scan tree in the
       central column (111% of usable tracks).
     - high
     - The scan tree lies in lane order along the band, M6 carries only one
       strap pair every 21.6 um over the macros (the supply's way from M5
       to M7 there), and the cuts under banks 2 to 5 set the routing
       budget.
     - Run record ``flow_placement_16`` (global route estimate, overflow 84,
       M4 35% and M6 33% used, congestion beside banks 3 and 4). The
       estimate was not rerun in ``flow_placement_r2``.
   * - 9
     - The central column could not hold scan tree, bank control and flops,
       and three min or max levels in one stage need 0.9 to 1.15 ns.
     - medium
     - Scan tree moved out of the column with its levels spread over four
       stages, and the column sized from synthesis.
     - Run records ``flow_placement_16`` and ``flow_placement_r2`` (scan
       stage paths repaired, worst remaining endpoints outside the scan tree).
       Placed density of the column: not reported.
   * - 10
     - The front hold left the pass loop late and reached about 5,200
       registers: 935 to 1,085 ps against 1,000.
     - medium
     - The hold comes from the flop ``replay_active``, and the specification
       states the latency of a k-pass warp (n+7+k).
     - Bench runs ``conflicts`` (exact 7+k latency up to k = 32) and
       ``scan`` (exact 9-cycle latency). Run record ``flow_placement_r2``
       (first-pass select into ``replay_active`` at -45.5 ps). The current
       RTL's placement: not yet run.
   * - 11
     - The plan's 14,000 flops and 6,500 um2 of cells were low.
     - medium
     - Budgets restated at 20,000 to 25,000 flops and about 11,000 um2 of
       cells, set from the first synthesis.
     - Run record ``flow_synthesis_16`` (26,920 flops, 159,818 cells) and
       row L11 below.
   * - 12
     - Partial stores to different rows of one bank need the port twice and
       cannot run at one per cycle.
     - medium
     - None possible with a single-port macro without write mask. The
       Interface Specification states one store per two cycles in that bank.
     - Bench runs ``bankstall`` (measured 2.000 cycles per store) and
       ``throttle`` (partial stores at the rate the credits allow).
   * - 13
     - A store could wait in the queue indefinitely under a steady load
       stream, so a reset could lose a store accepted long before.
     - medium
     - An entry that has waited too long holds ``req_ready`` low until it
       drains (Interface Specification, section 3), and the specification
       states which stores survive a reset.
     - Bench run ``reset`` (stores queued under a load stream for 136
       cycles, then read back after reset). ``rsu_pipeline.m`` bounds the
       wait with a tick every cycle, not every 32 cycles as built.

3. Second review
================

The second review covered the changes above and found the cases in the
following table.

.. list-table::
   :header-rows: 1
   :widths: 4 30 7 30 29

   * - No.
     - Failing case
     - Severity
     - Fix or reason for none
     - Test or run
   * - S1
     - Synchronous reset did not reach flops whose clocks a response stall
       had stopped.
     - high
     - Every clock gate is forced on while reset is asserted, the response
       gates by the raw ``rst_n`` and all others by ``rst_q``.
     - Bench run ``reset`` (reset with ``rsp_ready`` low throughout and 6
       cycles after).
   * - S2
     - A conflict-free load behind partial stores to different rows of one
       bank took more than 8 cycles, because the stores stalled at P.
     - high
     - The stall is taken at ``req_ready`` with credits, and a first pass
       never waits at P.
     - Bench run ``bankstall`` (load from bank 1 behind the stream, exactly
       8 cycles). ``rsu_pipeline.m`` runs the partial-store stream under the
       room rule as built and checks the load after it takes 8 cycles.
   * - S3
     - Choosing ``SCAN_LANES`` by cell count picked 8, which fails the rate
       of one scan every two cycles.
     - medium
     - Only 16 or 32 are allowed, and 16 is chosen (32 lanes gave 183,739
       cells against 159,818).
     - Bench runs ``workload`` (cycles per scan, fails above 2) and
       ``scan``.

4. Faults found in later work
=============================

Writing the specifications and the Murphi models, the bench and the flow
runs found the faults in the following table.

.. list-table::
   :header-rows: 1
   :widths: 4 30 7 30 29

   * - No.
     - Failing case
     - Severity
     - Fix or reason for none
     - Test or run
   * - L1
     - The plan listed unit stride at any alignment as one pass. Base 1 puts
       word 1 of row r and word 0 of row r+1 in bank 0, a bank conflict, and
       with the swizzle on an aligned access across two rows can conflict.
     - medium
     - One-pass list corrected in the Interface Specification: unaligned unit
       stride takes two passes, aligned unit stride one with the swizzle off.
     - Bench run ``conflicts`` (unit stride at all 32 bases).
   * - L2
     - A two-pass store, a store with a routing conflict and a full-row
       store to bank 0, back to back: the second store's replay pass took
       the last credit at the edge where the stale ``req_ready`` accepted the
       third store, which then waited at P and delayed the loads behind it.
     - high
     - A replay pass also keeps a credit for the request that ``req_ready``
       can accept at the same edge.
     - ``rsu_pipeline.m`` (found the case, passes with the fix). Bench runs
       ``forward`` (2-pass store followed by single-pass stores and a load)
       and ``throttle`` (two-row stores in bursts that fill the queue, and
       timed streams in which every handshake must come at the edge that a
       cycle model of the throttle and credit rule predicts, with loads,
       full-row stores and scans waiting in the skid). ``rsu_pipeline.m``
       reached the last credit of a bank at the depth of 7 that the design
       had before finding F1, and has not been run at 8.
   * - L3
     - Credits count the store passes in flight, so a write queue of 5
       could not carry one full-row store per cycle, and the first throttle
       needed a depth of 9 for a pure stream of such stores.
     - medium
     - Full-row stores are not charged from D on, nor in R when they pass
       the quad test, and the depth is 8 (7 before finding F1). The
       derivation is in the specification, section 6.3.
     - Bench runs ``workload`` (mixed stream, fails below 128 bytes per
       cycle) and ``throttle`` (``req_ready`` checked at every edge of
       streams of up to five stores to one bank in eight warps, and every
       handshake of its timed streams checked against the cycle model), and
       in ``throttle`` two streams of 600 full-row stores in other lane
       orders (words reversed in each quad, rows rotated by amounts that are
       not multiples of four), each at one store per cycle with ``req_ready``
       high throughout. A full-row store stream to one bank at one per cycle
       is not measured.
   * - L4
     - The 100-cycle figure for stores that survive a reset holds only for
       single-pass traffic (about 88 cycles at the depth of 8). With
       32-pass warps around a store a rough count gives about 1,500
       cycles.
     - medium
     - Both bounds stated in the specification, section 8.
     - Bench run ``reset`` covers single-pass traffic only. The multi-pass
       bound is not tested.
   * - L5
     - Partial stores to one row of a bank also use its port twice, so they
       run at one per two cycles, not only those to different rows.
     - low
     - None possible for the same reason as finding 12. The Interface
       Specification states the rate for any rows.
     - Bench run ``bankstall`` measures different rows. The same-row rate is
       not measured.
   * - L6
     - Group broadcasts by 2 and 4 take 5 and 7 passes, more than those by 8
       and 16.
     - low
     - None: the routing test against every lower candidate keeps the pass
       select within one cycle. The counts are stated in the Interface
       Specification.
     - Bench run ``conflicts`` (pass counts of group broadcasts).
   * - L7
     - Compaction in groups of 4, 8 and 16 took data across the group
       boundary once an earlier group had active lanes (group 4, mask
       ``0x11``: lane 4 returned lane 5's data).
     - high
     - The prefix counts of the compaction routing restart at every group
       boundary.
     - Bench run ``permute`` (every compaction group with 19 masks each),
       and ``workload``, ``backpressure``, ``scan`` and ``random``.
   * - L8
     - Writes through a variable index in combinational logic (slot, bank
       and row decodes in bank control and the pass select) simulated
       differently once the RTL had been read by Yosys, so loads and stores
       failed in that form.
     - high
     - Every such write is decoded per position.
     - Every bench run on the Yosys-read RTL (base run of the sign-off
       mutants).
   * - L9
     - With the partial-store flag decoded from R, a depth of 6 either
       dropped ``req_ready`` on the full-row stream (arriving request
       charged) or overflowed a queue (arriving request not charged).
     - high
     - Depth 7 with the arriving request charged, raised to 8 by the fix
       of finding F1.
     - Bench runs ``scatter`` (queue overflow assertion of bank 0) and
       ``bankstall`` (2.094 cycles per store), both failing at depth 6
       without the charge and passing at 7 with it, and ``throttle``.
   * - L10
     - The functional constraints left ``scan_en`` free, so setup repair
       spent its passes on the scan enable pins of every flop and the
       placement read -2,718 ps.
     - high
     - ``scan_en`` held at 0 by case analysis in ``func``. ``shift`` leaves
       it free and times it with the shift budget, since a case at 1 stops
       every clock edge at the clock gates.
     - Run record ``flow_placement_r2`` (-48.1 ps after the fix, two
       failing endpoints).
   * - L11
     - The synthesized size is above the plan: 159,818 cells and 26,920
       flops in the first synthesis, 168,182 and 26,995 at commit 2d4c6ac,
       against 50,000 cells planned, 100,000 as the ceiling and 20,000 to
       25,000 flops. The current RTL has about 30,000 flops by a generic
       count.
     - high
     - The planned size is restated at 170,000 cells, what the full
       function needs at ``SCAN_LANES`` = 16, with its causes in section
       11.1 of the specification. Nothing was padded or cut.
     - Run records ``flow_synthesis_16`` and ``flow_placement_r2``; the
       size check on the synthesis of bf0b070 (172,671 cells, run
       ``flow_synthesis_r13``) passes.

5. Review of the changes after freeze
=====================================

Three changes after RTL freeze (the ``rst_n`` gate on ``req_ready``, the quad
and row tests of the store charge, and ``scan_en`` left free in ``shift``)
were reviewed by working cases through the RTL, the pass-select rule and the
port timing, and the review found the faults in the following table. It also
enumerated 9,513 stores that the quad test passes, with the swizzle off and
at all eight field positions (1,505 of several passes, 1,390 with shadowed
quads), and random one-row stores that the row test passes: every pass wrote
all four words of every bank it wrote. The change of 1fb75d5 was reviewed the
same way, with random traffic of row-test, quad-test, partial and two-pass
stores, loads, response stalls and configuration writes run on the RTL at
queue depths of 5, 6 and 8, and with all 390,625 back-to-back streams of eight
quad-test, partial and two-pass stores and two-pass loads run through the port
timing model at depths of 6, 7 and 8. The change of b94dcf1 (row test on the
swizzled banks, which R loads) was reviewed with 300,000 lane patterns run on
``rsu_decode`` and ``rsu_pass_select`` against a reference of the rule, with
the swizzle off and at every position (no difference either way, and no
partial row in any pass of an uncharged store), with 300,000 cycles of
configuration writes, reads and stores on ``rsu_request`` and ``rsu_decode``
under random front holds and resets (50,982 writes with a request behind
them, 5,595 of those in the skid, every ``d_bank`` under the mapping of its
request), and with 9,000 random streams through the port timing model at a
depth of 8. It found F8 and F9 and no fault in the RTL.

.. list-table::
   :header-rows: 1
   :widths: 4 30 7 30 29

   * - No.
     - Failing case
     - Severity
     - Fix or reason for none
     - Test or run
   * - F1
     - The row test gathered ``a[4:0]`` keys from 16 or 32 lanes, 155 to 311
       um of the south edge, before the first register. From
       ``req_addr[235]`` to ``skid_row_parts[5]``: -98.1 ps after placement
       with an ideal clock, -183.8 ps after the tree. Its parts could not be
       joined later, since the room path through ``r_cost`` also missed
       after the tree (-142.9 ps).
     - high
     - Fixed in 1fb75d5. Only the quad test is made at the pins. R charges
       a store unless it passes the quad test, ``rsu_decode`` makes the row
       test from R's flops in the R cycle and loads ``d_cost`` with
       ``r_cost`` and not the row test, and the queues are 8 deep, because
       a store that passes only the row test is charged while it is in R
       (the port timing model keeps 128 bytes per cycle for rotated rows at
       8 and gives 113.9 at 7).
     - Bench run ``throttle`` on 1fb75d5 (15 of 15 bench runs pass,
       ``signoff run --only design,bench``): streams A (words reversed in
       each quad) and B (rows rotated by k words, k not a multiple of 4)
       keep 128 bytes per cycle with ``req_ready`` high, the full-rate
       row-order stores are taken one per cycle with every handshake at the
       edge that the cycle model gives, and the worst-case sequence fills 8
       entries. Run record ``flow_r18``, section 3, for the failure. Timing
       of the layout of 1fb75d5: open, no run record yet
       (``signoff/pending``, slack).
   * - F2
     - ``rst_n`` at x 0, y 99.4 um and ``req_ready`` at x 197.3, y 0 um (frozen
       pins) are 297 um apart, and the path has 170 ps: -61.8 and -49.8 ps
       after placement.
     - medium
     - None yet, open. Proposed: the AND gate at the ``req_ready`` pin and
       the ``rst_n`` run buffered on M6 or M7. If it still misses on the
       route, a flop-driven port with the first-edge transfer discarded
       needs the customer's agreement.
     - Run record ``flow_r18``, sections 2 and 3; run record ``flow_r19``,
       section 4 (-62.9 ps after the tree of ``flow_r19b``, -9.1 ps with
       only the path's nets routed globally on resistance-aware layers,
       three buffers over the run); ``signoff/pending`` (slack).
   * - F3
     - The port table and section 6.3 of the specification still called
       ``req_ready`` a flop.
     - low
     - Both name the flop ``req_ready_q`` and the gate.
     - Reading of the documents.
   * - F4
     - A queued store at the head of a free bank drains at the first edge
       that samples ``rst_n`` low, since ``rst_q`` is still high, but the
       Interface Specification said all work in flight is discarded there.
     - low
     - Section 9 says work in flight is discarded at the second such edge
       and a queued store can still drain at the first.
     - Reading of ``rsu_bank.sv`` against the document.
   * - F5
     - "Lane order within a row is then free" is false: words 0, 2, 1, 3 in
       each quad put lanes ``4q`` and ``4q+1`` on one ``a[0]``, a routing
       conflict, so the store is charged and takes two passes.
     - low
     - Section 7 names that order as charged.
     - The model's own check of the charge rule.
   * - F6
     - Section 6.3 called the room counts exact for uncharged stores, but a
       multi-pass uncharged store keeps a bank in its count after its last
       write to it (quads on rows 1 and 2 of bank field 0 and row 1 of field
       1).
     - low
     - "single-pass uncharged stores". The count stays conservative.
     - Reading of ``after_issue`` against the document.
   * - F7
     - The eighth queue entry adds 1,098 flops (34,426 against 33,328 at
       f7ba3e8) and 675.3 um2 of cell area (25,230.2 against 24,554.9 um2
       as the floorplan stage counts it). That stage sizes the core from
       the netlist at 46%, so the die of 1fb75d5 comes out at 401.76 x
       203.04 um (81,573 um2) against the frozen 397.44 x 200.88 um
       (79,838 um2), and every south pin moves, the last one by 4.3 um.
       The row test at the pins had already widened the die to 399.60 x
       200.88 um at 441235d and f7ba3e8.
     - high
     - Fixed in f1c511d. The floorplan stage builds the frozen die and core
       (core 393.12 x 196.56 um) instead of sizing them from the netlist.
       With the cells of 1fb75d5 that core is at 47.2% utilization (46.3%
       at f7ba3e8).
     - ``make check-floorplan`` (die outline item, in CI) fails on the
       floorplans of ``flow_r18b`` and ``flow_r19``. Layout run
       ``flow_r19b`` on the frozen outline (run record ``flow_r19``). The
       sign-off judges the die goals on the final layout.
   * - F8
     - Section 7 of the Interface Specification called the halves of two
       rows in disjoint banks full-row stores in any routable order, but
       halves interleaved on even and odd lanes are not. Lane 2k on address
       288 + k and lane 2k + 1 on 400 + k: each half passes the row test
       alone, and together lanes 2k and 2k + 1 meet on slots k and 16 + k,
       so the store takes two passes and is charged.
     - low
     - The section names halves on lanes 0 to 15 and 16 to 31, which never
       meet on a route.
     - The model's self test (the store is charged and takes two passes,
       each half alone is uncharged), and a standalone run of
       ``rsu_decode`` and ``rsu_pass_select`` on the same vector.
   * - F9
     - The banner of ``rsu_decode.sv`` still named the swizzle, which b94dcf1
       moved to ``rsu_request.sv``, whose banner does not name it.
     - low
     - Fixed in 8b5cd74, with the packed write-queue arrays that change
       the RTL after the layout of b94dcf1 (``flow_r20``) in any case.
     - Reading of the two files.
