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

The picture shows the placed block of run `flow_placement_r3` (commit
f2040fa), with the flops coloured by unit: scan tree green, network and
forwarding blue, bank control red, banks and write queues orange, request
stage purple, response stage brown, decode pink, logic grey. The eight macros
(dark) stand along the north edge in MY/R0 pairs above their lanes, and the
request and response registers lie along the south pins. `make picture`
draws it again from a placed database.

## Targets and results

The table gives each target of the specification against the latest
measured figure, with the run that produced it. The block is **not signed
off**: the open items are listed in `signoff/pending`.

| Target | Specification | Measured | Run, commit |
|---|---|---|---|
| Clock | 1.0 GHz at SS (0.63 V, 100 C), uncertainty 30/8 ps, 5% OCV | placed setup WNS -479 ps, TNS -428 ns at SS, ideal clock (best so far -48.1 ps at 2d4c6ac, `flow_placement_r2`) | `flow_placement_r3`, f2040fa |
| Hold at SS and FF | no negative slack | not timed yet (no clock tree) | none |
| Stream rate | 128 bytes per cycle | 128 | bench `+test=workload`, f2040fa |
| Scan rate | at most 2 cycles per warp | 1.984 | bench `+test=workload`, f2040fa |
| Conflict-free load latency | at most 8 cycles | 8, checked on every eligible load | bench, all runs, f2040fa |
| Size | about 50,000 cells; 100,000 planned in the limits | 167,390 synthesized (154,029 without ABC buffers), 30,081 flops | `flow_placement_r3`, f2040fa |
| Outline | about 2:1 at 46% | 390.96 x 198.72 um (1.97:1), 46.2% at the floorplan, 50.1% placed | `flow_placement_r3`, f2040fa |
| Pins | wide pins south on M5/M7 in lane order | 2,563 south pins, 37% of double-pitch slots; `check-floorplan` passes | `flow_placement_r3`, f2040fa |
| SLVT share | at most 28% of cells | 7.6% | `flow_placement_r3`, f2040fa |
| IR drop | 3% per rail | not measured (no routed database) | none |
| Bench coverage | 90% lines and branches | 100% of lines and branches | `signoff run --only coverage`, f2040fa |
| Mutants | 26 of 30, 14 of 20 control | 30 of 30 and 18 of 20 caught, 2 survivors | `signoff run --only mutants`, 2e3e390 |
| Sign-off | SIGNOFF PASS | not run in full: no routed database | none |

## Status

The RTL is complete at full size and passes its 12-run bench, the mutant
draw (two survivors, listed below) and the coverage bar. The Murphi models
of the ordering rules pass at two lanes, two banks and two rows; they model the
queue rules as they stood before the last throttle change (section 12 of the
specification). The flow runs from synthesis through detailed placement on the
designed floorplan. The clock tree, scan stitching, routing, GDS and the whole
sign-off run are not done yet, so the block is **not signed off**, and RTL
freeze is not declared.

Open items:

- Size: the synthesized netlist is about 1.67 times the 100,000 cells that the
  limits plan and over the 150,000 that the size check allows. Most of it is
  flops (about 30,000, each with an inverter, because the only ASAP7 scan flop
  has an inverted output) and the scan tree.
- Timing at placement: the current RTL misses 1 ns at SS by 479 ps after
  placement (`runs/flow_placement_r3.rst`). The worst path is the first-pass
  select from the D register into `replay_active`; the record names the next
  RTL changes. Commit 2d4c6ac placed at -48.1 ps, before the request port was
  registered.
- Surviving mutants: bit 21 of the stall counter, which a short run cannot
  reach, and a stuck load enable of one scan-tree result slice
  (`g_result_slice[4].load`), whose extra loads happen while no response is
  presented; no test from the specification catches it yet.
- Not built yet: scan chain stitching and the shift simulation, the four-state
  reset simulation, clock skew and insertion delay, hold at FF, IR drop.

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
| `flow/` | synthesis set-up, floorplan, pin order and placement stages |
| `scripts/` | the project's own floorplan and scan rule check |
| `signoff/` | sign-off configuration, locked limits and open items |
| `doc/` | specification, interface specification and review table |
| `runs/` | table of runs and a record of each run that decided something |

## Tools

The project needs the machine's `signoff` command, which is its sign-off:
only `SIGNOFF PASS` counts as signed off. It also uses OpenROAD-flow-scripts
(synthesis only) with OpenROAD and Yosys, Verilator, Python 3 and, for
`make model`, the Debian package `rumur`.

## Use

| Command | Does |
|---|---|
| `make bench` | runs the testbench through `signoff run --only design,bench` |
| `make vectors` | regenerates `tests/cases/` from the reference model |
| `make model` | runs both Murphi models (outside CI) |
| `make synth` | synthesizes the RTL (ORFS, slow corner) |
| `make place-ci` | floorplan through global placement, with the CI failure checks |
| `make place` | floorplan through detailed placement |
| `make check-floorplan` | holds the placed design to the floorplan and scan rules |
| `make signoff` | runs the whole sign-off |

`.ci/run` is the landing check. It runs `signoff run --only
lock,design,bench,mutants`, the flow through global placement, `signoff run
--early` on the placed database and the floorplan rule check. On a clean clone
of commit 8fa97d1 it took 34 minutes, 24 of them in the flow.

The block has one level, so there is no flat timing across a hierarchy to
check.
