..
   ==========================================================================
   flow_route_r7.rst
   Global and detailed route of the r7 tree
   ==========================================================================

Global and detailed route of the r7 tree
========================================

1. Runs
-------

Two global routes ran on the tree database of ``flow_cts_r7`` (RTL bf0b070),
both with the layer adjustment of 0.15, 30 congestion iterations and
resistance-aware layer assignment:

- ``make`` ran the global route stage of commit 7f4c919 on 4 threads, with
  its electrical repair, incremental route and setup repair, in 106 minutes.
- A copy of the stage without the repair section, run outside ``make``, wrote
  its database after the first route. Detailed routing (commit 1c185f5) was
  started on it.

2. Global route
---------------

The first route took about 58 minutes and left no overflow. Resistance-aware
assignment moved wire from M2 and M3 to M6 and M7 (M7 8.6% used, against
4.5% on the r6 tree), and setup at SS came out 4 ps below the tree's instead
of 150 ps::

    Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
    M2             1940863        806586           41.56%             0 /  0 /  0
    M3             2588344       1185238           45.79%             0 /  0 /  0
    M4             2034743        683958           33.61%             0 /  0 /  0
    M5             2103168        442036           21.02%             0 /  0 /  0
    M6             1521175        552138           36.30%             0 /  0 /  0
    M7             1503426        128989            8.58%             0 /  0 /  0
    Total         11691719       3798945           32.49%             0 /  0 /  0

The repair section then made timing worse. Electrical repair inserted 448
buffers on 278 nets, and the incremental route that followed moved most of
the wire to M6 and M7 (M2 23.7%, M6 57.9%, M7 42.5% used). Setup at SS fell
to -243 ps, and setup repair brought it back only to -152 ps.

The table gives the slack of each step on the route's parasitics.

========================================  ==============  ==============
Step                                      Setup WNS, SS   Hold WNS, SS/FF
========================================  ==============  ==============
Tree (``flow_cts_r7``, placement)         -57.6 ps        +8.3 / -4.1 ps
First route                               -62.0 ps        -8.8 / -8.3 ps
After electrical repair and reroute       -243.1 ps       not reported
After setup repair and reroute            -153.1 ps       -32.7 / -46.7 ps
========================================  ==============  ==============

The worst endpoint after repair is in the scan tree's result stage
(``u_scan_tree.g_result_slice[5].n2_stored[126]``), with 1,391 failing
endpoints and a TNS of -74.5 ns. Its path starts at ``u_scan_tree.carry[0]``
and runs through a chain of BUFx12f repair buffers whose wires take 84 and
179 ps::

     5   31.3   15.6   22.2  658.3 v place36515/Y (BUFx12f_ASAP7_75t_SL)
     1   35.8   20.9   84.3  742.7 v place36514/Y (BUFx12f_ASAP7_75t_SL)
     5    7.5   31.0  178.8  921.4 v place36513/Y (BUFx12f_ASAP7_75t_SL)

On the first route the worst path (-62.0 ps) runs from
``u_scan_tree.g_slice[1].n1_stored[101]`` to
``u_scan_tree.g_result_slice[6].n2_stored[95]`` with no such wire, and its
capture clock arrives 76 ps before its launch clock (535.7 against 459.4 ps
of network delay), so skew between the scan tree's gated branches sets it.
Why the incremental route made those wires slow was not traced. The stage
therefore now ends after the first route, and its electrical repair joins the
hold and setup repair of the ECO stage on the extracted wires of the detailed
route. The copy of the stage without its repair section, which wrote the
database for detailed routing here, is that stage.

3. Detailed route
-----------------

Detailed routing on 10 threads reached 20% of its first iteration in 16
minutes and 42.4 GB, and was stopped before the machine's 47 GB ran out::

    Completing 10% with 0 violations.
    elapsed time = 00:05:26, memory = 23264.54 (MB).
    Completing 20% with 0 violations.
    elapsed time = 00:16:23, memory = 42382.95 (MB).

A second detailed route on 6 threads, with glibc limited to two malloc
arenas (MALLOC_ARENA_MAX=2), was started to tell the threads' share of that
memory from the design's. Beside a CI run, it finished 30,000 of the 100,000
pin access groups in 32 minutes, where the first run had finished all of
them in 17, and was stopped. A third run on 4 threads with the default allocator
reached 10% of the first iteration in 13.5 minutes with 22.2 GB, against
23.3 GB on 10 threads::

    Completing 10% with 0 violations.
    elapsed time = 00:13:32, memory = 22222.24 (MB).

The memory therefore grows with the routed share of the design, about
1.6 GB for each percent, and hardly with the threads, so no thread count
lets the first iteration finish in 47 GB. Its cause was not found.

4. Not done
-----------

No detailed route finished, so the ECO stage, fill, GDS, the final netlist
and the whole sign-off did not run on this tree.
