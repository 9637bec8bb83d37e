eco_3
=====

The ECO stage on the routed database of ``route_4``, by ``make gds
FLOW_THREADS=8``, with ``flow/eco.tcl`` of commit e46ab83: slew and
capacitance repair on the extracted wires, then hold and setup repair, new and
resized cells legalised one site clear of their neighbours, and, ahead of the
incremental detailed route, the wires removed from the nets of the changed
cells and from the small signal nets (16 pins at most) of the 246 cells
beside them in their rows.

Repair
------

::

   [INFO RSZ-0034] Found 25 slew violations.
   [INFO RSZ-0039] Resized 2 instances.
   [INFO RSZ-0038] Inserted 27 buffers in 25 nets.
   [INFO RSZ-0046] Found 41 endpoints with hold violations.
           0 |  0 |  0 | 0 | +0.0% |  -8.177 | -99.453 | u_pass_through.pt_stage1[515]$_DFF_P_/D
       final |  0 | 41 | 0 | +0.0% |   2.042 |   0.000 | u_pass_through.pt_stage1[451]$_DFF_P_/D
   [INFO RSZ-0098] No setup violations found
   eco: 70 new or resized cells, 246 cells beside them, 494 nets rerouted

Hold is read in the flow's merged constraints at FF with a 2 ps margin; the
41 endpoints (28 in ``eco_2``) are all pass-through first-stage inputs, more
than before because the slew repair buffered the input nets. The largest
move in legalisation was 8.2 um.

Incremental detailed route
--------------------------

The route stopped three times on a register's scan pin without access point
(DRT-1231), and the stage removed that net's wires and routed again each
time::

   route 1: first pass 369 violations at 40%, then
            [ERROR DRT-1231] Pin u_flit_builder.build_data\[302\]$_DFF_P_/SE does not have access point
   route 2: first pass 1,639, second 561, third pass at 50%:
            [ERROR DRT-1231] Pin u_flit_builder.build_data\[92\]$_DFF_P_/SI does not have access point
   route 3: first pass 1,807, second 728, third pass:
            [ERROR DRT-1231] Pin u_flit_builder.delay_data\[104\]$_DFF_P_/SI does not have access point

The first two pins are those on which ``eco_2`` stopped, in the same passes,
although ``eco_2`` had 28 new cells and this run 70, in other places, and
although the nets of the cells beside the new ones had lost their wires: the
stops come from the routed database's own wires of untouched nets, met when a
pass's windows fall across those pins, not from the new cells. Each route of
the incremental mode covered the whole die (about 28 minutes a pass at 8
threads, 27 GB), and each stop cost 20 to 60 minutes. The fourth route was
stopped in its first pass after 3 h 5 min of the stage.

Complete detailed route (commit af758cb)
----------------------------------------

``flow/eco.tcl`` now removes every wire after the repair and the incremental
global route, and routes completely from the kept guides, with the same
repair as above (25 slew violations, 27 buffers, 2 resized cells; 41 hold
endpoints, 41 hold buffers; no setup miss)::

   eco: 70 new or resized cells
   eco: wires of 67271 nets removed ahead of the detailed route
   [INFO DRT-0199]   Number of violations = 16012.
   [INFO DRT-0199]   Number of violations = 2332.
   [INFO DRT-0199]   Number of violations = 1682.
   [INFO DRT-0199]   Number of violations = 39.
   [INFO DRT-0199]   Number of violations = 2.
   [INFO DRT-0199]   Number of violations = 2.
   [INFO DRT-0199]   Number of violations = 0.
   [INFO DRT-0267] cpu time = 13:17:11, elapsed time = 01:48:01, memory = 25989.70 (MB), peak = 28679.12 (MB)

No pin without access point, no retry, and no marker, in 1 h 48 min at 8
threads (``route_4``: 1 h 49 min from the same guides). The stage's report,
in the flow's merged constraints with the ECO's own extraction::

   5_3_eco: setup: wns 18.9 ps, tns 0.0 ps
   5_3_eco: hold: wns -1.0 ps, tns -1.0 ps
   5_3_eco: tree lclk slow: 10104 registers, latency 259.9 to 313.9 ps, mean 293.8, skew 54.0 ps
   5_3_eco: tree lclk fast: 10104 registers, latency 172.2 to 210.5 ps, mean 195.6, skew 38.3 ps
   5_3_eco: tree rxclk slow: 563 registers, latency 294.9 to 311.0 ps, mean 302.0, skew 16.2 ps
   5_3_eco: cells 63768, 9954 um2, utilization 55.3%
   5_3_eco: router markers 0

Hold in the flow's reading went from -8.2 ps (47.9 ps in all) to -1.0 ps at
one endpoint: the new route moved wires that the repair had timed on the old
ones. The flow's reading of ``route_4`` was 7.8 ps more pessimistic than
sign-off's (``checks_1``), but sign-off's slack and electrical checks have
not been run on this database, so hold and slew stay open until they are.
The rerouted clock wires give lclk 259.9 to 313.9 ps (skew 54.0 ps) against
260.3 to 313.0 ps (52.7 ps) before.
