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

The picture shows the placed block (STATUS_PICTURE).

## Targets and results

The table gives each target of the specification against the latest
measured figure, with the run that produced it. The block is **not signed
off**: the open items are listed in `signoff/pending` and `tb/pending`.

TARGETS_TABLE

## Status

STATUS_TEXT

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
--early` on the placed database and the floorplan rule check.

The block has one level, so there is no flat timing across a hierarchy to
check.
