route_4
=======

The whole flow from the floorplan, started by ``make gds FLOW_THREADS=8`` at
commit 1ea03e7 (scripts of commit 8266ffe): the supply grid of ``ir_1``, the
hand-built lclk tree of ``cts_4``, the spacing-only rule on the lclk trunk and
clocks routed on M5 to M7. Synthesis was taken from the cache, as its inputs
had not changed. The run was stopped in the ECO, once the detailed route's
parasitics were found to be misread (below); the ECO was then run again with
the fix of commit 7f5d547 (run ``eco_2``).

Placement and tree
------------------

The floorplan, placement and tree gave the same figures as ``cts_4``, whose
placement the grid of ``ir_1`` does not change::

   4_cts: setup: wns 0.2 ps, tns 0.0 ps
   4_cts: hold: wns 6.9 ps, tns 0.0 ps
   4_cts: tree lclk slow: 10104 registers, latency 286.1 to 340.0 ps, mean 318.9, skew 54.0 ps
   4_cts: tree rxclk slow: 563 registers, latency 302.8 to 329.4 ps, mean 315.0, skew 26.6 ps
   4_cts: cells 63688, 9945 um2, utilization 55.3%

Global route
------------

No overflow (M2 32.7%, M3 40.2%, M4 27.7%, M5 21.4%, M6 20.5%, M7 11.1%,
865,841 um). On global-route parasitics::

   5_1_global_route: setup: wns 3.0 ps, tns 0.0 ps
   5_1_global_route: hold: wns -14.1 ps, tns -1012.4 ps
   5_1_global_route: tree lclk slow: 10104 registers, latency 289.4 to 350.9 ps, mean 323.6, skew 61.5 ps
   5_1_global_route: tree lclk fast: 10104 registers, latency 193.4 to 237.4 ps, mean 217.3, skew 43.9 ps
   5_1_global_route: tree rxclk slow: 563 registers, latency 310.6 to 334.2 ps, mean 321.6, skew 23.6 ps

The latest lclk register reads 0.9 ps past 350 ps on these estimates, against
344.2 ps in ``route_3``'s global route of the same tree with the old grid: the
new M5 straps and M6 pairs over the elastic-buffer SRAMs take tracks in the
south band.

Detailed route
--------------

The detailed route converged to no marker in 1 h 49 min on 8 threads (pin
access, track assignment and eight iterations; peak 27.3 GB)::

   [INFO DRT-0199]   Number of violations = 15931.   (iteration 0, 35 min)
   [INFO DRT-0199]   Number of violations = 2113.    (iteration 1, 39 min)
   [INFO DRT-0199]   Number of violations = 1489.    (iteration 2, 22 min)
   [INFO DRT-0199]   Number of violations = 52.      (iteration 3)
   [INFO DRT-0199]   Number of violations = 0.       (iteration 7)
   5_2_route: router markers 0

Misread parasitics
------------------

The stage's own report then read the lclk tree far faster than global routing
had::

   5_2_route: hold: wns -28.2 ps, tns -98.4 ps
   5_2_route: tree lclk slow: 10104 registers, latency 211.2 to 242.6 ps, mean 233.3, skew 31.4 ps

and reading ``5_2_route.spef`` printed more than 1,000 warnings::

   [WARNING STA-1652] build/flow/5_2_route.spef line 144439, pin lclk_leaf_22:54 not found.

``flow/cts.tcl`` gives each leaf and level buffer of the lclk tree the same
name as its output net (``lclk_leaf_N``, ``lclk_tree_L_N``). OpenSTA reads a
SPEF node ``lclk_leaf_22:54`` as pin 54 of the instance ``lclk_leaf_22``, so
the wires of those nets were dropped: ``report_parasitic_annotation`` found
332 partially unannotated drivers, all of them leaf and level buffers, and
``report_net lclk_leaf_22`` gave 0.00 fF of wire. The ECO that had started on
these parasitics was stopped.

Fix: ``flow/net_names.tcl`` renames every net that shares its name with an
instance (332 nets, suffix ``_net``) ahead of extraction, in the ECO and in
the finishing stage (commit 7f5d547). Renamed and extracted again, the same
routed database reads no partially unannotated driver (the 37 unannotated
ones are unused APB write-data inputs and the tree builder's dummy loads,
which have no wire), and::

   tree lclk slow: 10104 registers, latency 260.3 to 313.0 ps, mean 293.7, skew 52.7 ps
   tree lclk fast: 10104 registers, latency 172.5 to 209.9 ps, mean 195.5, skew 37.4 ps
   tree rxclk slow: 563 registers, latency 295.1 to 311.4 ps, mean 302.3, skew 16.2 ps
   tree rxclk fast: 563 registers, latency 179.8 to 194.1 ps, mean 186.4, skew 14.3 ps
   hold: wns -8.18 ps, tns -47.85 ps

The detailed route's own stage report (``5_2_route.rpt``) still reads the
misread SPEF, since its stage was not run again; the figures of this run are
those just above. Naming the nets apart in ``flow/cts.tcl`` itself is left
for the next change of the tree, since it would rebuild every stage from the
tree on.
