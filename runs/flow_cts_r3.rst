..
   ==========================================================================
   flow_cts_r3.rst
   First scan stitching and clock tree, on the r3 placement
   ==========================================================================

First scan stitching and clock tree
===================================

1. Run
------

The back-end stages were first run on the placed database of
``flow_placement_r3`` (RTL f2040fa, placed setup slack -479 ps), to give
every later stage a first figure while the RTL fixes went on. ``make cts``
ran on 8 threads. Timing is on placement parasitics, SS with the slow scene
and FF with the fast one, propagated clocks, 5% derates and 10% on the
macros.

2. Results
----------

The table lists each stage with its wall time, peak memory and figures.

============  =========  ========  =====================================================
Stage         Time       Memory    Figures
============  =========  ========  =====================================================
scan_stitch   5:31       1.9 GB    16 chains of 1,880 or 1,881 flops, ``scan_en``
                                   buffered (30,243 loads)
cts           53:01      3.6 GB    4,745 tree buffers, 180 delay buffers; 25,681 hold
                                   buffers in func mode and 407 in shift mode
============  =========  ========  =====================================================

The slack after the tree and repair, from ``reports/slack.txt``::

    cts   slow   setup WNS  -456.3 ps  TNS  -705.6 ns  hold WNS  -91.0 ps  TNS  -1.8 ns
    cts   fast   setup WNS  -118.8 ps  TNS    -0.6 ns  hold WNS -102.0 ps  TNS  -3.7 ns

The clock report (``make clock-report``) gives at SS an insertion delay of
446 to 696 ps over the 30,081 registers (mean 529), a skew of 250 ps, and the
4,064 port registers from -77 to +121 ps of their mean. At FF the port
registers lie from -38 to +92 ps of their mean. Every macro clock arrives
ahead of its earliest launch register, by 17.6 to 51.8 ps at SS and 6.6 to
25.9 ps at FF. After the tree the block holds 238,556 cells, 7.1% SLVT.

3. Diagnosis
------------

The tree builder gives each of the 162 ICGx1 clock gates a subtree of its own
and balances them only coarsely. Gates far from their registers get long-wire
buffers after the balancing, so the registers spread over 250 to 330 ps. The
skew costs about 400 ps on the clock gate enable paths (gate clock pins near
210 ps, registers near 600 ps), leaves hold repair short (RSZ-0064, -91 ps
after 25,681 buffers, about 11% of the cells) and puts the port registers far
outside the 30 ps rule of sign-off's clock check. The tree has to be rebuilt
around the gates (gates placed at their registers' centroid, or the gated
nets listed for the tree builder with their gates balanced by hand) before
routed timing means much.

The scan chains passed the shift simulation (``make scan-shift``: 1,945
bits through all 16 chains, every flop at its position, 963 s in Icarus).
The four-state reset simulation failed on this stitched netlist: 9 of the 16
``scan_out`` pins stayed unknown after reset, because their chains ended on
data registers that the reset does not clear. The stitching stage now ends
every chain on a register that the reset clears.

4. Not done
-----------

Global routing of this database ran for more than 75 minutes without a
result, since its log is captured until the router returns. Detailed routing,
the ECO stage, fill, GDS and the whole sign-off run had not run when this
record was written. Setup repair after the tree is bounded (10 passes): an
unbounded run with two scenes made no progress in 30 minutes.
