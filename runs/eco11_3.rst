eco11_3
=======

Timing repair of the release 1.1 ECO (``make eco-gds``, 8 threads, commit
e598a36) on the routed database of :doc:`eco11_2`, which missed setup by
213.8 ps at SS in func and capture. The routed ECO is extracted in a session
of its own (``eco/eco_extract.tcl``), repaired on those parasitics in the
flow's merged constraints (``eco/eco_repair.tcl``), and what the repair
changed is routed again by ``eco/eco_route.tcl``.

Attempts
--------

.. list-table::
   :header-rows: 1

   * - Attempt
     - Setting
     - Result
   * - 1
     - Release 1.0's cells dont_touch
     - ``[ERROR RSZ-3006] Failed to insert buffer before loads for net net4002``: a dont_touch load pin bars a buffer in front of it
   * - 2
     - Any cell sized, release 1.0's cells given their own master back after the repair, fill taken out in windows around the changed cells, setup margin 20 ps
     - -10.55 ps after the repair, -29.16 ps once 37 cells of release 1.0 had their master back; legalisation failed on three buffers (``DPL-0036``: ``wire23683``, ``hold23692``, ``hold23693``)
   * - 3
     - As 2, all fill taken out (the finishing stage fills again), setup margin 50 ps
     - -10.74 ps after the repair, -29.43 ps once 70 cells of release 1.0 had their master back; placed and routed

The larger margin of attempt 3 did not help: the repair reaches about -10 ps
only by resizing release 1.0's cells on the path (the inverter
``_54271_`` after ``ack_ptr[0]`` drives 16 pins), and restoring them costs
about 19 ps.

Repair of attempt 3 (``build/eco/flow/logs/3_eco_repair.log``)::

   [INFO RSZ-0034] Found 5 slew violations.
   [INFO RSZ-0038] Inserted 6 buffers in 5 nets.
   [INFO RSZ-0094] Found 66 endpoints with setup violations.
   [INFO RSZ-0045] Inserted 4 buffers, 4 to split loads.
   [INFO RSZ-0051] Resized 239 instances: 38 up, 0 up match, 0 down, 201 VT
   [WARNING RSZ-0062] Unable to repair all setup violations.
   [INFO RSZ-0046] Found 2 endpoints with hold violations.
   [INFO RSZ-0032] Inserted 2 hold buffers.
   eco: 70 cells of release 1.0 given their own master back
   eco: 132 new or resized cells, 488341 fill cells taken out, 290 nets changed
   eco: 290 changed nets, 0 of them still had wires
   eco: 46 kept nets with an end on a gcell line on their own pin, 46 wires removed

The two hold buffers sit at pass-through first-stage inputs of release 1.0
(``pt_stage1[364]`` at -7.0 ps in the repair's reading with its 2 ps
margin); the worst hold after the repair is +2.16 ps on
``check_data[31]`` SI.

Route and result
----------------

The route of the 290 changed nets and 46 kept nets found by
``eco/boundary_nets.py`` went 2,225, 379, 257, 7, 0 violations in 21 min 37 s,
with no restart and no marker. The finishing stage then filled, extracted and
wrote the final database, GDS and mode reports.

.. list-table::
   :header-rows: 1

   * - Flow's mode reports, ps
     - Release 1.0
     - eco11_2 (no repair)
     - eco11_3
   * - Setup at SS, func and capture
     - +18.9
     - -213.8 (TNS -4,625)
     - -13.6 (TNS -49.7)
   * - Setup at SS, shift
     - +803.3
     - +803.3
     - +803.3
   * - Hold at FF, func and capture
     - +2.6
     - +2.2
     - +1.8
   * - Hold at FF, shift
     - +16.1
     - +16.1
     - +16.1

The setup misses are the replay pointer and flit registers
(``replay_ptr[7]`` -13.6 ps, ``replay_flit[5]`` -9.5 ps, ``replay_ptr[4]``
-5.9 ps in ``make eco-paths``); hold through the ECO's cells stays at least
+40.8 ps. The worst hold, +1.8 ps on ``check_data[31]`` SI, is a path of
release 1.0 that read +2.6 ps in the same report before the ECO: the margin
got thinner, against the aim.

Frozen check (``signoff run signoff/cxl_arbmux_eco.toml --only frozen``)::

   PASS  frozen       4 of 4 items passed
   figures: cells_added=471 cells_removed=0 cells_resized=0 cells_moved=0 nets_rerouted=1117

Goals of the change
-------------------

The goals in ``signoff/cxl_arbmux_eco.toml`` follow from the change list: no
cell of release 1.0 moved or resized (the repair gives every resized one its
master back); at most 503 cells added, the change list's 459 and at most one
repair cell for each of its 44 changed or new register inputs; at most 1,500
nets rerouted, the 723 nets of the change list and the 290 of the repair, the
118 kept nets found with an end on a gcell line, and a third again for the
nets that the router takes up to clear its markers (205 of 928 in
:doc:`eco11_2`). This database meets them (471, 0, 0, 1,117). They were not
judged by a sign-off run.

Open
----

- Setup at SS misses by 13.6 ps in func and capture. Attempts 2 and 3
  reached about -10 ps only with resized cells of release 1.0. The next attempt is to let those cells grow where
  the free sites beside them allow it, so that none moves.
- Hold at FF in the flow's reading went from +2.6 to +1.8 ps on a release 1.0
  path.
- Not run: the ECO's whole sign-off (``make eco-signoff``), its views, the
  clock-controller simulation, the scan shift simulation and
  ``scripts/check_clock_tree.tcl`` on this database, and its picture.
