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

The picture shows the placed block of run `flow_placement_r6` (commit
bf0b070), with the flops coloured by unit: scan tree green, network and
forwarding blue, bank control red, banks and write queues orange, request
stage purple, response stage brown, decode pink, logic grey. The eight macros
(dark) stand along the north edge in MY/R0 pairs above their lanes, and the
request and response registers lie along the south pins. `make picture`
draws it again from a placed database.

## Targets and results

The table gives each target of the specification against the latest
measured figure, with the run that produced it. The block is **not signed
off**: the whole sign-off has not run, and the open items are listed in
`signoff/pending`.

| Target | Specification | Measured | Run, commit |
|---|---|---|---|
| Clock | 1.0 GHz at SS (0.63 V, 100 C), uncertainty 30/8 ps, 5% OCV | placed setup WNS +12.5 ps, TNS 0 at SS, ideal clock | `flow_placement_r6`, bf0b070 |
| Clock after the tree | as above, propagated clock | setup -80.3 ps (TNS -7.0 ns) at SS, +73.3 ps at FF, placement parasitics | `flow_cts_r6`, bf0b070 |
| Hold at SS and FF | no negative slack | +5.4 ps at SS, -7.9 ps at FF after the tree | `flow_cts_r6`, bf0b070 |
| Clock tree | port registers within 30 ps of their mean | skew 166 ps, port registers -72 to +68 ps at SS; every macro clock ahead of its launch registers | `flow_cts_r6`, bf0b070 |
| Stream rate | 128 bytes per cycle | 128 | bench `+test=workload`, bf0b070 |
| Scan rate | at most 2 cycles per warp | 1.984 | bench `+test=workload`, bf0b070 |
| Conflict-free load latency | at most 8 cycles | 8, checked on every eligible load | bench, all runs, bf0b070 |
| Size | about 50,000 cells; 100,000 planned in the limits | 172,671 synthesized, 33,314 flops; 221,399 cells after the tree | `flow_placement_r6`, `flow_cts_r6`, bf0b070 |
| Outline | about 2:1 at 46% | 397.44 x 200.88 um (1.98:1), 46.0% at the floorplan | `flow_placement_r6`, bf0b070 |
| Pins | wide pins south on M5/M7 in lane order | 2,563 south pins; `check-floorplan` passes | `flow_placement_r6`, bf0b070 |
| SLVT share | at most 28% of cells | 3.9% placed, 3.7% after the tree | `flow_placement_r6`, `flow_cts_r6`, bf0b070 |
| Scan chains | 16 chains, west pins | 16 chains of 2,082 or 2,083 flops (`flow_cts_r6`, bf0b070); shift simulation passes on the chains of `flow_cts_r3` (f2040fa) | `flow_cts_r6`, `flow_cts_r3` |
| Global route | no overflow | 186 overflow beside banks 3 and 4 (estimate on the placement) | `flow_placement_r6`, bf0b070 |
| IR drop | 3% per rail | not measured (no routed database) | none |
| Bench coverage | 90% lines and branches | 100% of 475 lines and 164 branches | `signoff run --only coverage`, 43c1868 |
| Mutants | 26 of 30, 14 of 20 control | 30 of 30 and 20 of 20 caught | `signoff run --only mutants`, 43c1868 |
| Sign-off | SIGNOFF PASS | not run in full: no routed database | none |

## Status

The RTL is complete at full size and passes its 12-run bench, the mutant
draw and the coverage bar. Its placement meets the clock at SS with an
ideal clock (`runs/flow_placement_r6.rst`). The Murphi models of the ordering
rules pass at two lanes, two banks and two rows; they model the queue rules
as they stood before the last throttle change (section 12 of the
specification). The flow runs from synthesis through scan stitching and the
clock tree (`runs/flow_cts_r6.rst`); its routing, ECO, fill and GDS stages
are written but have not completed a run: global routing of the older r3
tree was stopped after 75 minutes without a result. The whole
sign-off has not run, so the block is **not signed off**, and RTL freeze is
not declared: the routed timing of the current RTL, which freeze waits for,
does not exist yet.

Open items:

- Size: the synthesized netlist is about 1.7 times the 100,000 cells that the
  limits plan and over the 150,000 that the size check allows. Most of it is
  flops (about 33,000, each with an inverter, because the only ASAP7 scan flop
  has an inverted output), the scan tree and, after the tree, about 26,000
  hold buffers.
- Clock tree: the tree builder gives each of the 162 clock gates its own
  subtree, which leaves 166 ps of skew at SS, fails the port-register rule,
  costs the gate enables their setup slack and needs about 38,600 hold
  buffers (`runs/flow_cts_r6.rst`).
- Routing: the global route estimate leaves 186 overflow where the central
  column meets banks 3 and 4, and global routing of a tree database took
  longer than 75 minutes.
- Four-state reset simulation: it fails on the stitched netlists. With the
  chain ends of commit 12b33f7, two `scan_out` pins (chains ending on
  `u_bank_ctrl.a_own`) stay unknown for three edges after reset, a cause not
  yet traced; 300 edges failed on the first stitching.
- Not run yet: routing, GDS, the whole sign-off (gate simulation,
  equivalence, crossings, timing at every corner, IR drop, power, DRC, LVS),
  the scan shift and reset simulations on a final netlist, and the hand-off
  views.

## Integration

The pin order for the compute-unit top is `flow/skipper_rsu.pins`, generated
by `flow/pin_order.tcl` from the lane order: every wide pin on the south edge
in lane slices, lane 0 at the west corner, alternating M5 and M7 at double
pitch, and the 35 shared control pins between lanes 15 and 16. It is offered
for acceptance at RTL freeze, which is not declared yet. The hand-off views
(GDS, LEF, Liberty at SS and FF, final netlist, SPEF) are not built yet.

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
| `scripts/` | the project's own checks: floorplan and scan rules, scan shift, four-state reset, clock tree |
| `signoff/` | sign-off configuration, locked limits and open items |
| `doc/` | specification, interface specification and review table |
| `runs/` | table of runs and a record of each run that decided something |

## Tools

The project needs the machine's `signoff` command, which is its sign-off:
only `SIGNOFF PASS` counts as signed off. It also uses OpenROAD-flow-scripts
(synthesis only) with OpenROAD and Yosys, KLayout, Verilator, Icarus
Verilog, Python 3, GNU time and, for `make model`, the Debian package `rumur`.

## Use

| Command | Does |
|---|---|
| `make bench` | runs the testbench through `signoff run --only design,bench` |
| `make vectors` | regenerates `tests/cases/` from the reference model |
| `make model` | runs both Murphi models (outside CI) |
| `make synth` | synthesizes the RTL (ORFS, slow corner) |
| `make place-ci` | floorplan through global placement, with the CI failure checks |
| `make place` | floorplan through detailed placement |
| `make cts` | scan stitching and the clock tree |
| `make route`, `make final`, `make gds` | routing and ECO, filled database and netlist, GDS |
| `make check-floorplan` | holds the placed design to the floorplan and scan rules |
| `make scan-shift`, `make reset-sim`, `make clock-report` | the project's own simulations and clock report |
| `make signoff` | rebuilds everything to GDS, then runs the whole sign-off and the own checks |

`.ci/run` is the landing check. It installs GNU time if it is missing, runs
`signoff run --only lock,design,bench,mutants`, the flow through global
placement, `signoff run --early` on the placed database and the floorplan
rule check. On a clean clone of commit 7c43f10 it took 44 minutes, 32 of them
in the flow, beside a clock tree run on the same machine.

The block has one level, so there is no flat timing across a hierarchy to
check.
