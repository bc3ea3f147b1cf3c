..
   ==========================================================================
   flow_cts_r12.rst
   Rebuild on a new machine, and a clock-slew stage after the tree (rejected)
   ==========================================================================

Rebuild on a new machine and a clock-slew stage after the tree
==============================================================

The build folder was lost with the machine, so the flow was rebuilt from a
clean ``build/flow`` at commit 0ac0556 (RTL bf0b070) with ``make`` on 14
threads. The detailed route of ``flow_route_r11`` and its snapshots were
lost with it.

1. Rebuild to the tree
----------------------

Synthesis took 267 s by its own log; floorplan to detailed placement 10
minutes (global placement 6.0, repair 3.0). Placed setup +12.5 ps at SS,
TNS 0, as ``flow_placement_r6``. The tree stage took 26.5 minutes and ended
at setup -57.6 ps at SS (TNS -8.2 ns), +79.3 ps at FF, hold +8.3 ps at SS
and -4.1 ps at FF: every figure as ``flow_cts_r7``.

2. Clock-slew stage (trial, not in the flow)
--------------------------------------------

A stage between the tree and global route was written for the clock pin
slew (the specification's 60 ps at TT): each tree net whose input pins were
over 55 ps at SS on the placement estimate had its buffer twinned (a second
buffer of the same cell on the same input net, taking the far half of the
loads along the net's longer extent) or, for a single load or a clock gate,
its cell made one size larger; four passes, then hold repair in both modes
as in the tree stage. It ran 18.8 minutes on the rebuilt tree:

=======  =========================================  ==========
Pass     Clock pins over 55 ps at SS                Worst
=======  =========================================  ==========
0        860 on 147 nets                            161.5 ps
1        265 on 89 nets                             256.2 ps
2 to 4   265, on 148, 237 and 258 nets              256.2 ps
=======  =========================================  ==========

Slack at the end: setup -348.0 ps at SS (TNS -98.5 ns) and -18.1 ps at FF;
hold +8.2 and +5.1 ps. Right after the twins setup read -84.2 ps at SS and
hold -104.2 ps; the functional hold repair left setup at -83.8 ps, and the
shift-mode hold repair then took functional setup to -348.0 ps.

Causes read from the stage's report and slack table:

- Twins of the first-level buffers hang on the clock port's own net, which
  has no buffer to twin; its two input pins went from under the limit to
  256.2 ps, and every later pass found them again.
- From pass 1 on, the nets over the limit have one pin over each (55.7 to
  80.3 ps), on twins and on gated-branch buffers; twinning again halves
  loads that are not the cause, so the pin count stays at 265 while the net
  count grows.
- The hold repair in shift mode, with the functional case lifted, places
  buffers on paths that functional setup needs.

The stage is therefore not in the flow. The next form twins only nets that
drive registers (leaves), never a buffer on the port's net, judges a net by
its pins' wire share before twinning, and measures functional setup after
each hold pass.
