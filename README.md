# Skipper-RSU

Skipper-RSU is the shared-memory reduction and scan unit of the GPU compute
unit. It is one flat ASAP7 block, `skipper_rsu`, on one 1.0 GHz clock. It
takes one warp operation per cycle (32 lanes of 32 bits) on a valid/ready
request port, holds the 32 KB scratchpad in eight `fakeram_256x128` banks,
routes lane data through a 32-lane inverse butterfly, computes reductions and
scans in a 16-lane tree, and returns results in order on a valid/ready
response port. A conflict-free load takes 8 cycles from the request register
to the response register.

![Placed layout](doc/layout.png)

The picture shows the placed block of run `flow_r20` (flow of commit
1c6613d, RTL of b94dcf1, `runs/flow_r20.rst`), with the flops coloured by unit: scan tree green, network and
forwarding blue, bank control red, banks and write queues orange, request
stage purple, response stage brown, decode pink, logic grey. The eight macros
(dark) stand along the north edge in MY/R0 pairs above their lanes, and the
request and response registers lie along the south pins. `make picture`
draws it again from a placed database.

![Routed layout](doc/layout_routed.png)

The second picture is the GDS of run `flow_r20` (flow of commit 0828e1d,
RTL of b94dcf1, `runs/flow_r20.rst`, section 5): the detailed route after
its first router iteration, with 132,476 router violations left and no ECO
(`FLOW_DRT_END_ITER=0 FLOW_ECO=0`). `make route-picture` draws it with only
the signal metals shown: M2 blue, M3 green, M4 orange, M5 red, M6 purple
and M7 black (the supply straps and, in the middle, the lane network's long
vertical wires). Upper layers are drawn over lower ones, so the middle of
the block, where the lane network crosses it, shows mostly M6 and M7,
although M3 holds the most wire (756 mm of 2,405 mm).

## Targets and results

The table gives each target of the specification against the latest
measured figure, with the run that produced it. The block is **not signed
off**: no detailed route has finished, and the open items are listed in
`signoff/pending`. Three faults changed the RTL and constraints after
freeze (`runs/flow_r18.rst`), and the timing of one of those mends moved
the row test of the store charge behind R, with write queues 8 deep
(`runs/flow_r19.rst`). A fourth fault made that row test read the swizzled
banks, which R now loads (b94dcf1, `runs/flow_r20.rst`). That RTL was laid
out on the frozen outline to a first-iteration detailed route with no ECO,
the final views and the GDS (`flow_r20`, flow of 0828e1d), and the whole
sign-off was run on it (section 6 of the record). Its `rtl` check fails,
so the run cannot pass, and some of its timing audits had not ended when
this was written. Its figures are in the second table, with the other unfinished routes. The
`rtl` check failed there on the names of the write queues' registers, and
8b5cd74 declares those arrays packed so that the netlist keeps the RTL's
names. That commit passes the `rtl` check on a synthesis of its own but
has not been laid out.

| Target | Specification | Measured | Run, commit |
|---|---|---|---|
| Clock | 1.0 GHz at SS (0.63 V, 100 C), uncertainty 30/8 ps, 5% OCV | placed setup WNS -66.6 ps (936 endpoints, TNS -6.1 ns) at SS, ideal clock, worst `rst_n` to `req_ready`; row test into `d_cost` +50.0 ps, swizzled bank into `r_bank` +95.8 ps, quad-test flags +195.6 ps; 467 of 480 SS violators in the scan tree (`rst_n` to `req_ready` +12.5 ps on the RTL before the post-freeze changes, `flow_placement_r6`, bf0b070) | `flow_r20`, 1c6613d (RTL b94dcf1) |
| Clock after the tree | as above, propagated clock | setup -93.3 ps (TNS -40.4 ns) at SS, -29.1 ps at FF, placement parasitics, port reference on the mean clock arrival (1c6613d); worst the scan tree's adder chain; in a single-scene session the row test into `d_cost` -41.1 ps (its flop clocked 92 ps before `r_mask`), `rst_n` to `req_ready` -75.7 ps, `req_ready_q` -7.1 ps, quad-test flags +37.3 ps, `r_bank` +3.3 ps (-79.6 ps with the reference 61 ps late and the one-row test, `flow_r19b`, f1c511d; -69.9 ps on the RTL before the post-freeze changes, `flow_cts_r16_split`, f63a8d2) | `flow_r20`, 1c6613d (RTL b94dcf1) |
| Clock on the global route | as above | setup -98.7 ps (TNS -49.1 ns) at SS, +45.0 ps at FF, hold -11.1 and -10.0 ps, on the global route's estimate (-109.5 ps on the RTL of 1fb75d5, `flow_r19b`; -59.8 ps on the RTL before the post-freeze changes, `global_route_r16_split`, f63a8d2) | `flow_r20`, 0828e1d (RTL b94dcf1) |
| Clock on the finished route | as above, extracted by the sign-off | not measured: no route has finished | none |
| Hold at SS and FF | no negative slack; a few thousand hold buffers in each mode | +5.6 ps at SS and +2.3 ps at FF at the end of the tree stage, with 9,153 delay cells in the database (8,734 in `flow_r19b`); `shift` hold +5.1 ps with every register timed | `flow_r20`, 1c6613d |
| Clock tree | skew 50 ps at SS, port registers within 30 ps of their mean, clock slew 60 ps at TT, macro clocks ahead of their launch registers (section 9.1) | on the tree's estimate (own clock report): skew 205.0 ps at SS and 122.6 ps at FF, port registers within 90.6 ps of their mean at SS (181 of 4,101 beyond 30 ps; 80.8 ps and 294 in `flow_r19b`), every macro clock 14.9 to 53.5 ps ahead of its earliest launch register at SS (bank 2 was 25.8 ps late in `flow_r19b`); on the route of the RTL before the post-freeze changes (`route_r14s`): skew 180.1 ps, slew 112.56 ps at TT on 227 pins | `flow_r20`, 1c6613d; `route_r14s`, 2abee9e |
| Stream rate | 128 bytes per cycle | 128 | bench `+test=workload`, bf0b070 |
| Stream rate, other lane orders | 128 bytes per cycle for conflict-free full-row stores | 128: 600 stores with words reversed in each quad, 600 rotated rows, and 600 stores of two rotated half rows of two rows with the swizzle off (stream C) and on (stream D, every position), each in 600 cycles with `req_ready` high (64.4 and 66.7 for C and D before the mend) | bench `+test=throttle`, 5ad65b4 (RTL b94dcf1) |
| Reset at the request port | no transfer while the logic behind the port is in reset | no transfer at an edge that samples `rst_n` low in nine trials with a store offered as `rst_n` falls (a transfer and a lost store before the mend); the four-state reset simulation passes on the synthesized netlist; `rst_n` to `req_ready` -75.7 ps against its 200 ps at the end of the tree stage (-62.9 ps in `flow_r19b`, -9.1 ps there with only its own nets routed globally) | bench `+test=reset`, 1fb75d5; `flow_r20`, 1c6613d |
| Scan rate | at most 2 cycles per warp | 1.984 | bench `+test=workload`, bf0b070 |
| Conflict-free load latency | at most 8 cycles | 8, checked on every eligible load | bench, all runs, bf0b070 |
| Size | about 50,000 cells estimated; 170,000 planned in the limits (section 11.1 of the specification), at most 1.5 times that synthesized | 181,663 synthesized, 34,426 flops, 34,932.2 um2 (179,545 and 34,754.2 um2 at 1fb75d5; 175,201 and 33,328 flops with 7 queue entries, `flow_r18b`; 172,671 and 33,314 before the post-freeze changes); 202,680 cells after the tree | `flow_r20`, b94dcf1 |
| Outline | about 2:1 at 46%, frozen at RTL freeze | 397.44 x 200.88 um (1.98:1), 47.2% at the floorplan with the cells of 1fb75d5 (46.0% at freeze, `flow_placement_r6`, bf0b070); `check-floorplan` fails on any other die | `flow_r19b`, f1c511d |
| Pins | wide pins south on M5/M7 in lane order | 2,563 south pins; `check-floorplan` passes | `flow_placement_r6`, bf0b070 |
| SLVT share | at most 28% of cells | 5.5% of 202,680 cells after the tree (3.9% placed and 3.5% after the tree on the RTL before the post-freeze changes, `flow_placement_r6`, `flow_cts_r7`, bf0b070) | `flow_r20`, 1c6613d |
| Scan chains | 16 chains, west pins | 16 chains of 2,151 to 2,152 flops (34,426), ordered by clock leaf after the tree; the shift simulation passes through all 34,426 flops of the tree's netlist (2,216 bits shifted, 1,103 s); `shift` timing covers every register and `scan_en` to every SE pin (`make check-shift-timing`) | `flow_r20`, 1c6613d |
| Global route | no overflow | on the RTL of b94dcf1 (`flow_r20`, 0828e1d): 0 overflow at an adjustment of 0.10, 33.2% used (M2 46.3%, M3 45.0%), wire 2,769,780 um, 41 minutes on 8 threads (at 0.15 not ended after 2 h 37 min, and stopped in its 21st congestion iteration after 66 min); on the RTL of 1fb75d5 on the frozen outline (`flow_r19b`, f1c511d): 0 overflow, 34.79% used (M2 45.6%, M3 47.1%), wire 2,757,270 um, 71 minutes on 8 threads; on the RTL before the post-freeze mends: 0 overflow at an adjustment of 0.15, 33.0% used (M2 43.8%, M3 45.7%); 51.8 minutes on 14 threads on the machine of `flow_cts_r16` (34 minutes on an earlier one); M2 and M3 held back (0.45/0.30, 0.65/0.50) had not ended after 3 hours (`flow_route_r9`), nor at the placer's own 0.35/0.25 after 170 minutes (`global_route_r17_adj`); CUGR (`-use_cugr`) took 5.3 minutes but left 158,656 overflow in its own model and setup at -587.2 ps at SS on its detours (`global_route_r17_cugr`): not taken; on the changed RTL of `flow_r18` (a41862c): 2 overflow on M6 after 130 minutes on 10 threads, wire 2,935,752 um (12% more), 36.9% used | `grt_r21_adj10` (stage output of `flow_r20`), 0828e1d; `global_route_r16_split`, f63a8d2; `global_route_r16`, 9d1fe16; `global_route_r17_adj`, `global_route_r17_cugr`, f63a8d2; `flow_r19b`, f1c511d |
| Detailed route | no violation, within about two hours on 14 threads | not measured: no route has finished | none |
| DRC | no class beyond a stock block's | not measured on a finished route | none |
| LVS | no short or open | not measured on a finished route | none |
| IR drop | 3% per rail | not measured on a finished route | none |
| Bench coverage | 90% lines and branches | 100% of 503 lines and 178 branches | `signoff run --only coverage`, 5ad65b4 (RTL b94dcf1) |
| Mutants | 26 of 30, 14 of 20 control | 30 of 30 and 20 of 20 caught | `signoff run --only mutants`, 5ad65b4 (RTL b94dcf1) |
| Logic checks on the final netlist | pass | not measured on a finished route | none |
| Own checks on the final design | pass | not measured on a finished route | none |
| Sign-off | SIGNOFF PASS | not run on a finished route | none |

The table above carries figures of finished routes only. No detailed route
has finished yet, so the routing, DRC, LVS, drop and sign-off rows are not
measured there. Unfinished routes are diagnostics, and the following table
keeps their figures apart: the first-iteration route of b94dcf1 (`flow_r20`,
132,476 router violations), the route of `flow_cts_r14` as it stood after
its thirteenth router iteration (927 violations), taken as the route
(`FLOW_DRT_END_ITER=-1`) in run `route_r14s`, and the first-iteration routes
before it (about 116,000 violations). A first-iteration route says little
about the finished block.

| Diagnostic (unfinished route) | Specification | Measured | Run, commit |
|---|---|---|---|
| Sign-off on the first-iteration route of b94dcf1 | SIGNOFF PASS | whole run, no verdict yet: after 2 h 30 min, when the work was landed, 22 checks had ended and its timing audits (clocks, exceptions) were still running. Pass: lock, size, design, structure, bench, placement, coverage, equiv, mutants, grid, gatesim, macros, power, crossings, parasitics and corners. `rtl` fails on register names (3,312 registers of the RTL and 3,315 of the netlist unpaired, all in the write queues' entry arrays; mended in 8b5cd74, not laid out). Open: drc, lvs, electrical and slack. Not reported: routing, ir, clocks, sdc, constrained, exceptions and record. With `rtl` failing, the verdict is SIGNOFF FAIL in any case | `flow_r20`, 0828e1d (RTL b94dcf1) |
| Clock on that route | as above, extracted by the sign-off | setup -165.0 ps in `func` at SS (2,041 of 70,131 endpoints, -99.48 ns), worst `r_bank` into `d_cost`; +20.8 ps at TT and +36.7 ps at FF; `rst_n` to `req_ready` -8.0 ps; hold -17.8, -17.8 and -20.4 ps at SS, TT and FF (21, 40 and 335 endpoints), the same in `shift`, whose setup passes; no ECO | `flow_r20`, 0828e1d |
| Electrical on that route | slew 0.32 ns, Liberty's capacitance | 624, 206 and 183 pins over the slew limit at SS, TT and FF, worst 1.01 ns on the SE pin of a cloned clock gate | `flow_r20`, 0828e1d |
| LVS and DRC on that route | no short or open; no DRC class beyond a stock block's | 6,023 shorts, one group joining VDD and VSS, 0 opens; DRC fails 22 of 25 judged rules on 168 of 840 windows (M4.AUX.3 1,312, M4.S.1 1,104, M4.S.2 742), 89,939 markers in rules that stock blocks break too | `flow_r20`, 0828e1d |
| Own checks on that route | pass | scan shift (1,450 s), four-state reset on both netlists, shift timing reach, floorplan, pin and scan rules and the SLVT share (5.5%) pass; the clock report fails: 7 of 8 macro clocks up to 36.4 ps after their earliest launch register at SS (5 of 8 at FF), skew 277.6 ps, port registers within 183.9 ps of their mean | `flow_r20`, 0828e1d |
| Clock on the route after 13 iterations | as above, extracted by the sign-off | setup -205.8 ps in `func` at SS (1,782 endpoints, -68.15 ns); hold -6.6, -7.5 and -6.8 ps at SS, TT and FF. `shift` was then read with `scan_en` held at 1, which left every register behind a clock gate untimed, so that run gave no `shift` figure. The ECO stage on these wires reaches -69.0 ps (TNS -4.8 ns) and repairs hold with 232 buffers; its reroute has not run | `route_r14s`, `eco_r14s`, 2abee9e |
| Electrical on that route | slew 0.32 ns, Liberty's capacitance | 1,320, 601 and 481 pins over the slew limit at SS, TT and FF, worst 1.118 ns on the scan tree's clock gate SE pins; 2 pins over capacitance | `route_r14s`, 2abee9e |
| Detailed route | no violation, within about two hours on 14 threads | b94dcf1 with the global route at 0.10: 132,476 violations after the first iteration (81.8 min on 14 threads, peak 48.9 GB), stopped there by its setting. Before the post-freeze changes: 121,490 violations after the first iteration, 927 after the thirteenth (4 h 32 min, 14 threads, peak 47.8 GB), not ended; taking it up again from a snapshot rewinds it (3,873 after the first resumed iteration) and stops on DRT-1231. With the hot spot spread at placement: 112,821 and 30,438 after the first two iterations (40.0 and 54 min), not ended. With the delay-cell hold repair: 107,064 and 28,041 after the first two (76.7 and 107.6 min on a slower machine, peak 47.1 GB), not ended. The flow as committed (with the leaf split): 107,461 and 27,448 (83.8 and 136 min on 12 threads, peak 45.2 GB), stopped; 69% of the second iteration's markers lie in x 120 to 260 um, y 0 to 120 um (`doc/route_markers_r17.png`) | `detail_route_r14`, 6d45797; `detail_route_r14resume`, 6b70dd4; `detail_route_r15`, 53ceae6; `detail_route_r16`, 9d1fe16; `detail_route_r17`, f63a8d2; `flow_r20`, 0828e1d |
| LVS | no short or open | 96 short groups, 0 opens; no group joins VDD and VSS (each supply touches three signal nets through router shorts); on the first-iteration routes 5,492 shorts with one VDD-VSS group | `route_r14s`, 2abee9e; `flow_route_r11`, 0e631ba |
| IR drop | 3% per rail | passes: 1.21% on VDD and 2.53% on VSS | `route_r14s`, 2abee9e |
| Routing and DRC | no violation; no DRC class beyond a stock block's | 0 of 204,741 nets open, 205 shorts and 913 rule markers, nearly all in the hot spot; DRC 27 judged markers in 7 rules on 168 of 840 windows (4,035 on the first-iteration route), 103,140 in rules that stock blocks break too | `route_r14s`, 2abee9e; `flow_route_r11`, 0e631ba |
| Logic checks on the final netlist | pass | equivalence, RTL comparison (1 of 102,797 points on 20,000 random cycles), gate simulation (24 of 24), structure and crossings pass on the netlist of `route_r14s`, as on the first-iteration route | `route_r14s`, 2abee9e; `flow_route_r9`, bf0b070 |
| Own checks on the final design | pass | on `route_r14s`: scan shift (880 s), four-state reset on both netlists, floorplan, pin and scan rules and the SLVT share (3.9%) pass; the clock report fails (banks 3 and 6 at SS, bank 3 at FF) | `route_r14s`, 2abee9e |
| Hand-off views | all six kinds, view checks pass | built from `route_r14s`; 27 of 27 view checks pass | `handoff_r14s`, 2abee9e |
| Sign-off | SIGNOFF PASS | SIGNOFF FAIL on the whole run of the first-iteration route (3 h 14 min). On `route_r14s`, `--only` in three parts: parasitics, grid, power (158.2 mW), ir, structure, equiv, rtl, crossings and gatesim pass; slack, electrical, clocks (slew at TT), routing, drc and lvs open | `flow_route_r10`, bf0b070; `route_r14s`, 2abee9e |

## Release 1.0

Release 1.0 has not been made: the block is **not signed off**, and the
release run (`make signoff` from a clean checkout, then `signoff run
signoff/skipper_rsu.toml --release` and `make handoff`) has not been run,
since the flow cannot yet reach a finished route in one session. The
detailed route of `flow_cts_r14` reached 927 violations after its
thirteenth iteration in 4 h 32 min and did not end; taking a route up
again from a snapshot rewinds it (927 to 3,873 violations in the first
resumed iteration) and stops on DRT-1231 (`runs/flow_cts_r14.rst`,
section 6). The aim of a 6-hour release run, with the router within about
two hours, is not met.

What the top can have now, and how it is built:

- The views come from the best routed database, the route of
  `flow_cts_r14` taken as it stood after its thirteenth iteration (927
  router violations, no ECO): `make handoff
  HANDOFF_DB=FOLDER/6_final.odb` after `make gds
  FLOW_DRT_RESUME=build/flow/drt_snapshots/drt_iter12.odb
  FLOW_DRT_END_ITER=-1 FLOW_ECO=0` in a build folder of its own
  (`FLOW_BUILD=FOLDER`). GDS, LEF, Liberty at SS and FF, netlists with and
  without physical cells, SPEF and the SDC of both modes: every view check
  of `make handoff-check` passes on them (27 of 27, run `handoff_r14s`).
  They are views of an unfinished route and carry its open items.
- Those views carry the RTL before the post-freeze changes. The layout of
  b94dcf1 reached only a first-iteration route (`flow_r20`), built at
  commit 32f9334 by `make gds FLOW_DRT_END_ITER=0 FLOW_ECO=0` in a build
  folder of its own and judged by `signoff run signoff/skipper_rsu.toml
  -D flow_build=FOLDER`. `make own-checks` on such a folder needs the same
  `FLOW_` settings, or its floorplan check starts the route again. No
  views were built from it.
- Signed off: nothing as a whole. On `route_r14s` the sign-off's grid,
  power, IR drop and parasitics checks pass; see the targets table and
  `signoff/pending` for the rest.
- Open, each with its best figure and cause: `signoff/pending`.

`signoff` is the project's sign-off tool; only `SIGNOFF PASS` from it is
signed off.

## Status

The RTL is complete at full size and passes its 12-run bench, the mutant
draw and the coverage bar. RTL freeze is declared (below). The Murphi models
of the ordering rules follow the queue rules as built and pass (section 12
of the specification). The flow runs through `make` from synthesis through
scan stitching, the clock tree, global and detailed routing, extraction, the ECO stage and its reroute, fill and GDS,
and `make handoff` builds the views for the top. No detailed route has run
to its end. The whole sign-off has run on two first-iteration routes, of
the RTL at freeze (`runs/flow_route_r10.rst`, SIGNOFF FAIL) and of b94dcf1
(`runs/flow_r20.rst`, section 6), where `rtl` fails and the timing audits
had not ended when the work was landed.

A rebuild (`runs/flow_cts_r13.rst`) tried a spread placement (target
density 0.55, one site of padding kept through every legalization) and a
tree with the clock gates at their registers, leaf clusters sized for the
slew limit, leaf delays and a scan order set after the tree. Both came out
worse and are not in the flow: setup at SS after the tree -136.1 ps against
-57.6, hold buffers 29,093 and 9,948 against 27,506 and 9,158, the global
route 2 overflow, and the router's first iteration 143,192 violations
against 117,598. A stage with designed trees for `scan_en` and `rst_q`
(worst slew 110 ps at SS, was 0.84 ns) is written and has run, but it is
not in the flow, since the tree stage after it lost a macro clock arrival
in two of four runs. Placement and the tree builder are those of
`flow_cts_r12`.

The tree stage runs in two sessions and reorders the scan chains after the
tree, so that each chain takes the flops of one clock leaf together
(`runs/flow_cts_r14.rst`): scan hops between clock nets fell from 24,737 to
5,341 and hold buffers from 27,506 and 9,158 to 18,957 and 300 (`func` and
`shift`), for 8 ps of setup at SS (-66.0 ps after the tree). The global
route on it has 0 overflow (33.2% used, 34 minutes on 14 threads). Its
detailed route reached 927 violations after the thirteenth iteration (4 h
32 min) and did not end in that session. Taking it up again from that
snapshot did not work: a route read back from a database runs the router's
first three iterations again in its incremental mode, which raised the
count to 3,873 in the first of them and then stopped on DRT-1231 (a routed
pin without an access point in the worker's box) three times, each time
on the SE pin of a scan flop; stripping all 1,294 scan enable nets first
only made the first iteration longer (section 6 of the record). A route
therefore has to end in one run.

The route after its thirteenth iteration was taken as it stands
(`route_r14s`, section 7 of the record) and judged in part: IR drop
(1.21% and 2.53%), grid, power and parasitics pass; setup at SS is -205.8
ps on the extracted wires, and the ECO stage on them reaches -69.0 ps and
clears hold (its reroute has not run); LVS has 96 short groups and, unlike
the first-iteration routes, no group joining VDD and VSS. The hand-off
views were built from it and pass their 27 checks. The block is **not
signed off**.

Open items:

- Detailed routing: no route ends within a session. The fresh route needs
  40 to 54 minutes for each of its first three iterations (121,490 to
  37,195 violations, most on M2 beside the cell pins), then falls to 927
  after thirteen iterations while each iteration takes longer (7 to 19
  minutes from the sixth on), since 60% of the markers after the sixth lie
  in one window just west of the centre (x 160 to 200 um, y 60 to 80 um),
  where the lane network's wires cross and the global route rates the
  demand as fitting. The window is not full of cells (0.39 of its area
  against 0.55 in the fullest bins) but has the highest wire demand on
  M2 to M4, which the placer's congestion estimate did not see. Global
  placement now rates congestion with M2 and M3 held back for pin access
  (`runs/flow_route_r15.rst`): the window's cells fall from 3,046 to 1,880
  and its M2 and M3 demand by 18%, the global route takes 25 minutes, and
  the router leaves 112,821 and 30,438 violations after its first two
  iterations (121,490 and 40,061 before).
  That route was started late in a session and had not ended at its close;
  the count per iteration is in the record. The marker file after the
  second iteration of the committed flow (`runs/flow_route_r17.rst`,
  section 4; picture `doc/route_markers_r17.png` from
  `scripts/marker_map.py`) places 69% of its 25,209 markers in the middle
  of the logic band under the four inner banks (x 120 to 260 um, y 0 to
  120 um, 21% of the die), so the window above is one peak of a wider
  band. Two guide changes were judged at the global route and not taken:
  CUGR (fast, but detours that cost 527 ps of setup on its estimate) and
  M2 and M3 held back to the placer's 0.35 and 0.25 (FastRoute did not
  end in 170 minutes). The band has a fifth more cells and pins per area
  than the rest of the logic but two to four times the guide length on M4
  to M7, and its horizontal layers are the full ones (M2, M4 and M6 at 80,
  73 and 61% of their raw tracks, M5 and M7 at 32 and 10%;
  `scripts/probe_band.tcl`): east-west wires in the middle of the logic
  set the router's later iterations; the longest are buffered nets of 150
  to 180 um (`scripts/probe_band_nets.tcl`). Of the 200 longest that reach
  a named register within one cell, 108 of 148 are the scan tree's
  (`u_scan_tree` carries and slice operands; `scripts/probe_net_ends.tcl`):
  the placer split the scan tree into a west half (x 47 to 116 um) and an
  east half (x 283 to 361 um, with its carry registers), and spread two
  of its register groups across the band (`scripts/probe_unit_spread.tcl`).
  The next placement run keeps the scan tree together. The router keeps
  a whole batch of workers until the batch ends, so the routing stages
  need 64 GB of memory and swap together.
- Timing of the post-freeze mends (`runs/flow_r18.rst`, `runs/flow_r19.rst`,
  design review section 5): the row test of the store charge missed its
  input budget from the request pins; it is now made from R into `d_cost`,
  with 8 queue entries (1fb75d5), and passes after placement (+46.0 ps) but
  reads -10.4 ps after the tree of `flow_r19b`, whose capture clocks for it
  and for the quad-test flags (-97.6 ps from the pins) come early. `rst_n`
  to `req_ready` has 170 ps for 297 um between the frozen pins and reads
  -62.9 ps there on the average-layer estimate, -9.1 ps with only its nets
  routed globally: it needs more repeaters on the upper layers. The end of
  the tree stage reads -79.6 ps at SS (`flow_r19b`), led by the scan tree's
  adder chain.
- Timing: setup -205.8 ps at SS on the route after 13 iterations, -69.0 ps
  after the ECO stage on those wires; the worst paths have x1 gates driving
  long routed wires and a capture clock behind a different clock gate,
  78 ps early. Hold -6.6 to -7.5 ps before the ECO.
- Clock tree: skew 180.1 ps at SS on the route (aim 50 ps); clock slew at
  TT 112.56 ps on 227 pins (limit 60 ps). The slew's cause is found
  (`runs/flow_cts_r16.rst`): the builder clusters by location only above
  about 200 sinks, so the slice gates' trees (156 to 184 registers over up
  to 160 um) share their registers among 16 leaf buffers by count, often
  80 um from them. The tree stage now splits such leaves and moves their
  buffers: on the tree's estimate no clock pin is over 60 ps at TT (600
  before), setup at SS gains 31 ps, and skew by the stage's report rises
  from 231.7 to 247.6 ps; not yet measured on a route. Hold repair now
  takes the LVT delay cells (HB4xp67): 8,475 and 0 buffers in `func` and
  `shift` with the split (14,521 and 0 with buffers only); one delay cell
  adds 71 ps, and on the global route's estimate the worst setup path
  carries one that a short branch of the same flop output needed. Port registers within 49.8 ps of
  their mean by the sign-off's measure (its limit 50 ps passes), and 837
  of 4,101 beyond the specification's 30 ps by the own report, whose set
  includes the reset register (441 ps); banks 3 and 6 get their clock
  after their earliest launch register; 18,957 and 300 hold buffers with
  the scan order by clock leaf, 14,521 and 0 with a hold margin of 5 ps
  (`flow_cts_r15`; aim: a few thousand). The designed forms of
  `flow_cts_r13` missed as well (skew 125 ps, 29,093 and 9,948 hold
  buffers, -136.1 ps). The tree stage's own report measures the macro lead
  against the mean late arrival of the launch registers and reads 109.5 to
  130.9 ps; the own check's measure (earliest register, no derates) is the
  one that fails.
- Electrical: 1,320 pins over the slew limit at SS on the route, worst
  1.118 ns on the SE pin of a cloned clock gate. Only 9 are SE pins: the
  clones kept their original gate's `scan_en` buffer, up to 218 um away,
  and the ECO's `repair_design` buffers on a Steiner estimate with less
  than half of the extracted resistance. The ECO stage now moves such pins
  to the nearest `scan_en` buffer (92 pins on `route_r14s`, none left over
  on the estimate); the reroute has not run on a finished route, and the
  other 1,311 pins are not yet traced.
- LVS: 96 short groups on the unfinished route, all router shorts; DRC not
  yet read on it.
- Flow time: the release run (`make signoff` from a clean checkout, aim 6
  hours) cannot end while the router alone takes more than a session.
- Murphi: the pipeline model finds a queue overflow only when the whole
  throttle is removed, since two lanes make for short traffic. Credits can
  exceed `WQ_DEPTH` by one first pass; section 6.3 of the specification
  states when and why the queue has room, and the bench run `throttle`
  drives that case at a full queue. The case of a late store held in D
  behind a replay or a freeze rests on the pipeline model alone, at two
  lanes.

## RTL freeze

RTL freeze is declared at commit bf0b070. The 46% rule gave a die of
397.44 x 200.88 um (core 393.12 x 196.56 um), and the pin order is
`flow/skipper_rsu.pins` as committed. The placed r6 database met 1 ns at SS
with an ideal clock, and the tree and first global route of that RTL miss
by about 60 ps, with a clock gate enable as the tree's worst endpoint. The
clock tree, routing and ECO stages are to close that. From freeze on, an RTL
change needs a reason from a report, a review or a failing test, written in
its commit and run record, and CI runs the coverage check.

Three faults changed the RTL and constraints after freeze, each with a bench
case or check that failed before its mend (`runs/flow_r18.rst`): the
`req_ready` port is now gated by `rst_n`, so no request transfers at an edge
that samples reset (dd803f8); a store whose passes write whole rows in any
routable lane order is no longer charged, so such streams run at 128 bytes
per cycle (441235d, f7ba3e8); and the shift constraints time `scan_en` and
every register (c76ccfb). The row test of that charge missed its input
budget at the pins, so it is now made from R into `d_cost`, R charges a
store unless it passes the quad test, and the write queues are 8 deep
(1fb75d5, `runs/flow_r19.rst`). The row test then still charged
conflict-free stores that write whole rows of two rows, so it now reads the
swizzled bank of each lane, which R loads, and passes every store that
takes one pass with no bank conflict under the mapping in force, writes
whole rows and names no word twice (b94dcf1, `runs/flow_r20.rst`). The pin order is unchanged. The floorplan
stage sized the die from the netlist until f1c511d, so the cells added after freeze had widened it
(399.60 x 200.88 um at f7ba3e8, 401.76 x 203.04 um at 1fb75d5); it now
builds the frozen outline, and `check-floorplan` fails on any other. No ECO
script or metal patch of an earlier layout exists outside the flow: the
ECO stage (`flow/eco.tcl`) is part of `make`. The sign-off's `rtl` check on
the layout of b94dcf1 found the write queues' registers renamed by
synthesis, which at 8 entries infers each entry array as a memory and
widens it. Commit 8b5cd74 declares those arrays packed, with no change of
logic, so that the netlist keeps the RTL's register names.

## Integration

The pin order for the compute-unit top is `flow/skipper_rsu.pins`, generated
by `flow/pin_order.tcl` from the lane order: every wide pin on the south edge
in lane slices, lane 0 at the west corner, alternating M5 and M7 at double
pitch, and the 35 shared control pins between lanes 15 and 16. It is offered
for acceptance with RTL freeze. `make handoff` builds the views (GDS, LEF,
Liberty at SS and FF, netlists, SPEF, SDC by mode) and `doc/integration.rst`
gives what the top needs. The views have been built from the best routed
database so far, the route after thirteen router iterations (`route_r14s`,
927 violations left, no ECO), and all 27 view checks pass on them
(`handoff_r14s`); they carry that route's open items.

## Layout of the repository

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog RTL, one module per file |
| `tb/` | self-checking top-level testbench |
| `model/` | Python reference model and test vector generator |
| `tests/cases/` | generated test vectors (made by `model/gen_cases.py`) |
| `murphi/` | Murphi models of the ordering and replay rules |
| `constraints/` | SDC files by mode |
| `flow/` | synthesis set-up and every stage from floorplan to GDS |
| `scripts/` | the project's own checks: floorplan and scan rules, scan shift, four-state reset, clock tree; diagnostics that judge nothing: clock slew and hold-buffer probes; `marker_map.py` (the router's markers by region, with a picture); `probe_band.tcl` and `probe_band_nets.tcl` (cells, pins and guide length by region, layer and net); `probe_net_ends.tcl` (a net's ends through buffers); `probe_unit_spread.tcl` (where a unit's register groups stand); `check_shift_timing.tcl` (every register and SE pin timed in `shift`) |
| `signoff/` | sign-off configuration, locked limits and open items |
| `doc/` | specification, interface specification, integration notes and review table |
| `runs/` | table of runs and a record of each run that decided something; `signoff.csv`, the main figures of a whole sign-off written by `signoff run --record`, is kept only for a finished route, so there is none yet |

## Tools

The project needs the machine's `signoff` command, which is its sign-off:
only `SIGNOFF PASS` counts as signed off. It also uses OpenROAD-flow-scripts
(synthesis only) with OpenROAD and Yosys, KLayout, Verilator, Icarus
Verilog, Python 3, GNU time, Debian's `libjemalloc2` (preloaded by the
detailed routing stages, which stop without it) and, for `make model`, the
Debian package `rumur`. Detailed routing needs about 62 GB of memory and
swap together (`FLOW_ROUTE_MEMORY_GB`, 64 by default, is checked before the
stage starts).

`signoff run signoff/skipper_rsu.toml -D flow_build=FOLDER` judges the
views of another build folder than `build/flow`.

## Use

| Command | Does |
|---|---|
| `make bench` | runs the testbench through `signoff run --only design,bench` |
| `make vectors` | regenerates `tests/cases/` from the reference model |
| `make model` | runs both Murphi models (outside CI) |
| `make synth` | synthesizes the RTL (ORFS, slow corner) |
| `make place-ci` | floorplan through global placement, with the CI failure checks |
| `make place` | floorplan through detailed placement |
| `make cts` | scan stitching, the clock tree with the scan order by clock leaf, and the post-tree repair |
| `make $PWD/build/flow/4_2_control_trees.odb` | the `scan_en` and reset trees on the stitched database, by hand (not yet in the flow; the target takes the absolute path) |
| `make route`, `make final`, `make gds` | global and detailed routing, extraction, ECO and its reroute, filled database and netlist, GDS |
| `make gds FLOW_DRT_END_ITER=0 FLOW_ECO=0` | a first, dirty route: the router's first iteration only, no ECO, then fill and GDS |
| `make route FLOW_DRT_SNAPSHOTS=DIR` | the router writes its database after each iteration into DIR (`drt_iterN.odb`) |
| `make route FLOW_DRT_RESUME=DIR/drt_iterN.odb` | takes the detailed route up again from a snapshot, in place of the global route |
| `make route FLOW_DRT_RESUME=DIR/drt_iterN.odb FLOW_DRT_RIPUP_TERMS=SE` | as above, with the nets on the named cell terminals stripped of their wires first (for a resume that stopped on DRT-1231; it did not help on `flow_cts_r14`) |
| `make gds FLOW_DRT_RESUME=DIR/drt_iterN.odb FLOW_DRT_END_ITER=-1 FLOW_ECO=0` | takes a snapshot's wires as the route without routing, then fill and GDS (in a build folder of its own) |
| `make route-picture` | picture of the routed GDS |
| `make check-floorplan` | holds the placed design to the floorplan and scan rules |
| `make check-shift-timing SHIFT_DB=DB` | reads only the shift files on a database and fails on an unconstrained endpoint or an SE pin that `scan_en` does not time |
| `make scan-shift`, `make reset-sim`, `make clock-report` | the project's own simulations and clock report |
| `make signoff` | rebuilds everything to GDS, then runs the whole sign-off and the own checks |
| `make handoff` | the views for the compute-unit top into `build/handoff/` from `build/flow/6_final.odb`, or from `HANDOFF_DB` (section 2 of the integration notes) |
| `make handoff-check` | holds the views to the DEF, the frozen pin order, the netlist and the block's own port timing |

`.ci/run` is the landing check. It installs GNU time if it is missing, runs
`signoff run --only lock,design,bench,coverage,mutants`, the flow through global
placement, `signoff run --early` on the placed database, the floorplan
rule check and the shift timing check on the placed database. On a clean
clone of commit 8b5cd74 with an empty HOME it took 46.3 minutes (8 of 8
steps pass), 33.5 of them in the flow, beside a sign-off run on the same
machine.

The block has one level, so there is no flat timing across a hierarchy to
check.
