eco_2
=====

The ECO stage on the routed database of ``route_4``, by ``make gds
FLOW_THREADS=8``. Three attempts; the third is the flow of commit 5fc6137.

First attempt (``flow/eco.tcl`` of commit 1ea03e7)
---------------------------------------------------

It read ``5_2_route.spef``, whose lclk leaf and level nets OpenSTA could not
annotate (``route_4``), and had repaired hold on those parasitics when the
fault was found. It was stopped.

Second attempt (commit 7f5d547)
-------------------------------

The ECO renamed the nets that share a name with an instance and extracted the
routed database afresh in its own session, before the repair. Hold repair
found 28 endpoints and inserted 28 hold buffers (hold -8.18 ps, -47.85 ps in
all at FF before it, +2.04 ps after it on the flow's margin of 2 ps), but the
incremental detailed route then reported::

   Completing 20% with 0 violations.
   Completing 30% with 1049588 violations.

on a database that the full route had left without a marker. Extraction
rewrites the wires in memory and drops the router's patches (the reason why
``flow/detail_route.tcl`` and ``flow/finish.tcl`` write their database before
extracting), so the router started from damaged wires everywhere. The run was
stopped.

Third attempt (commit 5fc6137)
------------------------------

``flow/eco_extract.tcl`` renames and extracts in a session of its own and
writes ``5_3_eco_start.spef``; ``flow/eco.tcl`` renames the same nets, reads
that SPEF and leaves the wires as the router wrote them. The repair was the
same (28 endpoints, 28 hold buffers, no setup miss; 28 new cells, 56 nets
lose their wires). The first detailed route now started from 74 violations,
and stopped after 20 minutes on a pin without an access point beside a new
cell::

   [ERROR DRT-1231] Pin u_flit_builder.build_data\[302\]$_DFF_P_/SE does not have access point
   eco: u_flit_builder.build_data\[302\]$_DFF_P_/SE has no access point, rerouting net6828

and the stage routed again with that net's wires removed.

The second detailed route ran its first pass (293 violations) and one
iteration (down to 227) and then stopped on another pin without an access
point, again on a register of the flit builder beside the new cells::

   [ERROR DRT-1231] Pin u_flit_builder.build_data\[92\]$_DFF_P_/SI does not have access point
   eco: u_flit_builder.build_data\[92\]$_DFF_P_/SI has no access point, rerouting _01291_

Each attempt costs about 30 minutes, most of it in the pin access and the
first pass over the whole die, and the stage was stopped there when this pass
ended, with no ``5_3_eco.odb``. Two changes are open for the next run of
the stage: ``repair_design`` on the extracted wires (the slew misses of
``checks_1``), and destroying, before the first route, the wires of every net
with a pin on a cell next to a new or resized one, so that the router does
not stop on one pin at a time.
