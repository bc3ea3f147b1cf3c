..
   ==========================================================================
   flow_synthesis_16.rst
   First synthesis of the full RTL, SCAN_LANES 16 and 32
   ==========================================================================

First synthesis of the full RTL
===============================

1. Run
------

The RTL of commit 6b7d98e was synthesized by ``make synth`` (flow/config.mk:
slow corner, LVT and SLVT, no adder map, ABC speed script, flat). The same RTL
was synthesized with ``SCAN_LANES=32`` in a separate build folder for the cell
count only, and once with ``ABC_AREA=1`` to compare ABC scripts.

2. Results
----------

The table gives the figures of the synthesized netlists as yosys' ``stat``
reports them. Cell area includes the eight macros (11,236 um2).

==============================  ===========  ===========  ===============
Figure                          16 lanes     32 lanes     16, ABC_AREA=1
==============================  ===========  ===========  ===============
Cells                           159,818      183,739      176,327
Flops                           26,920       28,419       26,920
ABC buffers (BUFx2)             13,460       not counted  11,382
Inverters                       21,953       not counted  29,786
Clock gates                     161          172          161
Cell area (um2)                 31,601       34,374       32,387
SLVT share of cells             12.3%        13.7%        12.0%
Run time                        13 min       15.5 min     7 min
==============================  ===========  ===========  ===============

The ABC area script gave more cells and more area and was not adopted. The
floorplan stage removes the ABC buffers (``RSZ-0026 Removed 13460 buffers``)
before it sizes the die, so 146,358 cells enter placement.

3. Findings
-----------

The netlist has 1.6 times the 100,000 cells that the specification plans and
exceeds the 1.5 times that the size check allows. Most of the excess comes
from the flops: the only ASAP7 flop with a scan twin has an inverted output, so
a register that feeds another register or a port costs an inverter as well.
The flop count of 26,920 is above the plan's budget of 20,000 to 25,000.

Timed at the slow corner with ideal wires, the worst slack is -590 ps and the
total negative slack -604 ns. The 400 worst endpoints lie in the scan tree
(``u_scan_tree.m_control[0]`` to ``u_scan_tree.g_slice[2].n1_stored[57]``,
about 55 cells in one stage). The pass loop misses by 138 ps
(``u_bank_ctrl.replay_active`` to itself) and ``req_ready`` by 88 ps. Every
other unit has more than 300 ps of slack before placement.

4. Not done
-----------

The 32-lane netlist was neither placed nor timed. The size check of the
sign-off command was not run.
