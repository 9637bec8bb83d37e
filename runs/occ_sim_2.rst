occ_sim_2
=========

The clock-controller simulation on the final netlist of the new flow (final
database of ``eco_3``, scripts of commit af758cb), under ``make signoff`` of
run ``signoff_2`` and again after the fix below, with the scripts of commit
60c1990::

   make sim-occ-netlist-sdf sim-occ-netlist-sdf-fail NETLIST=build/flow/6_final.v

Both controllers go through shift, capture and back to shift, with ``rxclk``
600 ppm slow (1.0006 ns) and fast (0.9994 ns), as described in the clocking
document (section "Own checks").

What failed
-----------

Under ``make signoff`` (scripts of commit d281a82) every simulation passed,
but the copy made wrong on purpose did not fail as required::

   ! bash scripts/sim_occ.sh --netlist build/flow/6_final.v --sdf SS --break-sdf --out build/occ_sim/sdf_break
   grep -q "FAIL lclk controller delays" build/occ_sim/sim_occ_sdf_break.log
   make[1]: *** [flow/gatesim.mk:36: sim-occ-netlist-sdf-fail] Error 1

The broken SDF leaves the cells of ``u_occ_lclk`` out and misnames one entry.
The run still failed on the SDF reader's message, but the ``lclk`` controller's
delay from the source edge read 20.9 ps rise and 22.0 ps fall, above the 1 ps
that the check asks::

   PASS lclk controller delays from func_clk rise 0.0209 fall 0.0220 ns, from scan_clk rise 0.0199 fall 0.0212 ns

Cause: the new flow puts a buffer on each clock port ahead of the controllers
(required by sign-off's port-buffer item), and the delay from the source edge
now includes that buffer and its wires. In the previous flow, without the port
buffer, a controller without annotation read 0.0 ps there. The check could
therefore no longer tell an unannotated controller from an annotated one.

Fix
---

Commit 60c1990: the probe file also names the clock pin of each controller's
two gates (``u_func_gate.u_icg`` and ``u_scan_gate.u_icg``), and the bench
requires each controller's own delay, from the clock pin of the gate that
passed the edge to the controller output, to exceed 1 ps for both edges and
both sources. The design and the SDF are unchanged.

Result
------

.. list-table::
   :header-rows: 1

   * - Run
     - Result
   * - SS, ``rxclk`` slow and fast
     - 90 of 90 checks each; ``lclk`` controller own delay 41.7 ps rise, 47.0 ps fall (func gate), 40.1 and 45.7 ps
       (scan gate), ``rxclk`` controller 45.6 and 48.0 ps, 40.9 and 45.1 ps; shortest switchover pulse
       0.5065 ns (``lclk``) and 0.5033 ns (``rxclk``)
   * - FF, ``rxclk`` slow and fast
     - 90 of 90 checks each; ``lclk`` controller own delay 22.2 and 23.7 ps, ``rxclk`` controller 24.0 and
       24.5 ps (func gates); shortest switchover pulse 0.5017 ns (``lclk``) and 0.5004 ns (``rxclk``)
   * - SS with ``--break-sdf``
     - fails as required: ``FAIL lclk controller delays of its own cells from the func gate's clock pin rise 0.0000
       fall 0.0000 ns``, 1 of 90 checks, and ``SDF ERROR ... Unable to find no_such_instance``
   * - Zero delay, ``--netlist`` alone
     - 84 of 84 checks (``make signoff``, run ``signoff_2``; again with the scripts of commit 60c1990)
   * - Zero delay with AND2 functional gates, ``--bad``
     - fails, 100 of 156 checks failed (scripts of commit 60c1990)

In every capture each controller passes exactly two functional pulses, 1.0000
ns apart for ``lclk`` and one ``rxclk`` period apart (0.9994 or 1.0006 ns) for
``rxclk``. Edges of one capture at SS with ``rxclk`` slow
(``build/occ_sim/sdf_ss/occ_netlist_tb_1.0006.log``)::

   edges of capture 5 at the lclk controller, scan_en low at 330.2500 ns
       325.3109  rise, scan
       327.8178  fall
       335.5647  rise, func edge at 335.5000
       336.0711  fall
       336.5647  rise, func edge at 336.5000
       337.0711  fall
       350.3109  rise, scan edge at 350.2500
   edges of capture 5 at the rxclk controller, scan_en low at 330.2500 ns
       325.3118  rise, scan
       327.8173  fall
       335.1386  rise, func edge at 335.0707
       335.6425  fall
       336.1392  rise, func edge at 336.0713
       336.6431  fall
       350.3118  rise, scan edge at 350.2500

Not covered: the register clock pins are still judged by their delay from the
source edge, so an SDF that annotated the port buffer but no cell of the tree
would pass that item (the SDF reader's messages and the preparation step's
check that every cell behind the watched pins has an entry remain the guard).
TT was not run; what Icarus cannot annotate is listed in the clocking
document.
