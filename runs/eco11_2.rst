eco11_2
=======

The release 1.1 ECO stage on the final database of release 1.0 (``make
eco-gds``, 8 threads), with the stop of :doc:`eco11_1` found and removed.
Release 1.0's database was rebuilt first from an empty build folder by ``make
gds`` on commit 69fb2ea; its routers gave the same counts as in
``signoff_3`` (``5_2_route`` 15,931, 2,113, 1,489, 52, 3, 3, 1, 0 violations;
``5_3_eco`` 16,012 to 0, 63,768 cells, 0 markers).

Cause of DRT-1231
-----------------

The router writes a wire in pieces split where its workers met, so a routed
wire can have a truncated end on a gcell line. In the passes of an
incremental route, whose workers also lie on the gcell grid, every kept wire
in a worker is read back, and a truncated end that lies on a pin shape of its
own net makes that pin one of the worker's terminals. The router then takes the pin's access points inside the
worker's box and stops if there is none (``FlexDRWorker::initNet_term_helper``
in the router's source). The pins where that happens are the M2 parts of the
SDFH scan pins and the M4 pins of the SRAMs, which reach across a gcell line,
with the wire's end on the line and every access point on the other side.

The stopping pin of a trial made to find it (the same change on release
1.0's routed database before its own ECO, with fill put in) shows it::

   [ERROR DRT-1231] Pin u_flit_builder.build_data\[302\]$_DFF_P_/SE does not have access point

   SE pin (SDFHx1, R0 at 190.296, 140.400)   M2 190.507 to 191.525 at y 140.436 to 140.454
   preferred access point                     M1 (190.521, 140.445)
   kept wire of net6828 on M2                 191.493 to 191.520, 191.520 to 191.601, then VIA23
   gcell line                                 x = 191.520 (column 336, a multiple of 7)

A worker that starts at x = 191.520 holds the end of the second piece on the
pin's M2 shape but none of the pin's access points, which lie to the left of
the line. The full routes of release 1.0 read no kept wire in their first
pass and never stopped there.

A scan of every kept wire for ends on a gcell line on one of their own pin
shapes (``eco/boundary_nets.py``) finds 80 nets on that trial's database and
72 on release 1.0's final database. They contain every pin at which an ECO
route has stopped so far: ``build_data[302]`` SE, ``build_data[92]`` SI and
``delay_data[104]`` SI (``eco_2`` and ``eco_3`` of release 1.0, and the trial),
and ``g_hold[1].entry_data[218]`` SE (:doc:`eco11_1`).

::

   nets found            pins by cell
   72 on release 1.0     SDFHx1 SI 28, SE 13, D 8; fakeram_256x128 wd_in[100] 8, wd_in[5] 8, rd_out[46] 8;
                         fakeregfile_64x64 wdata_in[11] 8; ICGx4 CLK 1

Fix: the ECO's route removes the wires of those nets as well as those of the
changed nets, and routes both. A route that still stops on DRT-1231 would
remove the named net's wire and start again, at most three times, each
counted in the log.

A first trial of another idea, asking the router for every valid access
point of each pin (``detailed_route -min_access_points 100``, 12,964 valid
via access points against 7,665 by default), stopped on the same pin in the
same pass, so the set of access points was not the cause.

Change, placement and route
---------------------------

::

   eco_netlist: 42 of 15238 endpoints change, 2 are new
   eco_netlist: attempt 1: 285 new gates, 18 endpoints not proved
   eco_netlist: attempt 2: 457 new gates, 0 endpoints not proved
   eco: register u_vlsm_cm.status_held on lclk_leaf_29_net, chain ahead of u_vlsm_cm.pending_valid$_SDFF_PP0_
   eco: register u_vlsm_io.status_held on lclk_leaf_32_net, chain ahead of u_vlsm_io.pending_valid$_SDFF_PP0_
   eco: 459 new cells (2 registers), 4352 fill cells taken out
   eco: 723 nets changed
   boundary nets: 67149 routed nets read, 72 with an end on a gcell line on their own pin
   eco: 72 kept nets with an end on a gcell line on their own pin, 72 wires removed

.. list-table::
   :header-rows: 1

   * - Route of the changed nets
     - :doc:`eco11_1`
     - eco11_2
   * - Nets routed
     - 723
     - 723 changed and 72 kept
   * - Pin access
     - 7 min 47 s
     - 3 min 13 s
   * - Violations by iteration
     - 2,436, 583, then DRT-1231 at 60% of the third
     - 2,836, 595, 449, 21, 2, 2, 0
   * - Detailed route
     - stopped
     - 23 min 58 s, no restart, 0 markers

The machine of this run is faster than that of :doc:`eco11_1`, so the times
compare only within a row's own run.

The finishing stage and the frozen check of the sign-off configuration
(``signoff run signoff/cxl_arbmux_eco.toml --only frozen``) on this database::

   PASS  frozen       4 of 4 items passed, 97 s
         pass pins: 0 changes
         pass pin_order: 0 changes
         pass outline: 0 changes
         pass placement: 0 changes
   figures: cells_added=459 cells_removed=0 cells_resized=0 cells_moved=0 nets_rerouted=928

Of the 928 rerouted nets, 723 changed and 72 were the kept nets above; the
rest are kept nets that the router took up to clear its markers.

Timing after the first route
----------------------------

The finishing stage's mode reports (``build/eco/flow/reports``) against those
of release 1.0's final database, SS for setup and FF for hold, ps:

.. list-table::
   :header-rows: 1

   * - Mode
     - Release 1.0 setup
     - ECO setup
     - Release 1.0 hold
     - ECO hold
   * - func, capture
     - +18.9
     - -213.8
     - +2.6
     - +2.2
   * - shift
     - +803.3
     - +803.3
     - +16.1
     - +16.1

``make eco-paths`` (paths through the ECO's 459 cells) gives the same
-213.8 ps on ``u_replay_buffer.replay_flit[3]`` and -213.5 ps on
``replay_ptr[9]``, and at least +40.6 ps of hold. The failing path starts at
``ack_ptr[0]``, runs through the NAK compare that now feeds
``replay_request``, and reaches the replay pointer and flit registers through
14 new gates as synthesis left them, all x1 and LVT, one of them
(``eco_54553``, OAI21x1) driving 24 pins at a 319 ps slew. Release 1.0's
cells on it are unchanged. This is the path that the specification's fault 1
fix adds (a replay request blocks the replay grant of its cycle).
