..
   ==========================================================================
   flow_cts_r7.rst
   Clock tree with balanced gated branches
   ==========================================================================

Clock tree with balanced gated branches
=======================================

1. Run
------

``make cts`` ran on 8 threads on the placed database of
``flow_placement_r6`` (RTL bf0b070) with the stitching of commit 8097338 and
the tree stage of commit 0d59142. Stitching took 4 minutes and the tree stage
77, beside other runs on the machine. Timing is on placement parasitics, SS
with the slow scene and FF with the fast one, propagated clocks, 5% derates and 10% on the macros.

2. Cause
--------

In ``flow_cts_r6`` the mean arrival of the registers behind each clock gate
ranged from 510 to 640 ps at SS. The builder's own latency balance had put
up to ten ``delaybuf`` cells (BUFx12) in front of the small gates, for
example five between ``clkbuf_leaf_38_clk`` and
``u_request.u_gate_r_ctrl.u_icg``, which then arrived 100 ps after the
branches of the large gates::

    clkbuf_leaf_38_clk               BUFx12_ASAP7_75t_L   arr=451.7
    delaybuf_95_clk                  BUFx12_ASAP7_75t_L   arr=481.9
    ...
    delaybuf_94_clk                  BUFx12_ASAP7_75t_L   arr=581.5
    u_request.u_gate_r_ctrl.u_icg    ICGx1_ASAP7_75t_L    arr=607.1

3. Fix
------

After the tree, each gate whose registers' mean arrival lies more than 15 ps
from the median of all gated registers is moved toward it: a late gate loses
``delaybuf`` cells from the single-load chain above its clock pin, an early
gate gets BUFx2 delays in front of it. Four rounds removed 10 delay cells and
added 97 buffers, and hold TNS at SS before repair fell from -221.2 ns on the
tree as built to -148.0 ns. The chains ended on registers that the reset clears, picked
by the reset net in front of their D pin (commit 8097338).

4. Results
----------

The table compares the tree with ``flow_cts_r6``. Slack is from the stage's
own report; the clock figures are from ``make clock-report`` (no derates).

==============================  ===================  ===================
Figure                          r6 tree              r7 tree
==============================  ===================  ===================
Setup WNS, SS                   -80.3 ps             -57.6 ps
Setup TNS, SS                   -7.0 ns              -8.2 ns
Setup WNS, FF                   +73.3 ps             +79.3 ps
Hold WNS, SS                    +5.4 ps              +8.3 ps
Hold WNS, FF                    -7.9 ps              -4.1 ps (TNS -0.1 ns)
Hold buffers, func and shift    25,201 and 13,386    27,506 and 9,158
Cells after the tree            221,399              219,570
SLVT share                      3.7%                 3.5%
Skew over registers, SS / FF    166 / 108 ps         126 / 89 ps
Port registers from mean, SS    -72 to +68 ps        -58 to +41 ps
Beyond 30 ps, SS / FF           2,350 / 299          140 / 5
==============================  ===================  ===================

Every macro clock still leads its earliest launch register, by 22 to 48 ps
at SS and 15 to 30 ps at FF. The worst setup endpoint is still a gate
enable, ``u_bank_ctrl.u_gate_replay_count.u_icg/ENA``. The four-state reset
simulation passes on the stitched netlist of this run (300 edges after reset,
every control output known).

5. Not done
-----------

Hold repair in func mode ended with RSZ-0064 at -56.6 ps on an SI pin, and
the shift-mode pass that followed cleared it. Setup repair stopped with 617
failing endpoints at SS. The skew within the largest branches (up to 100 ps
under ``u_forward.u_gate_n2_ctrl``) is left as the builder made it.
