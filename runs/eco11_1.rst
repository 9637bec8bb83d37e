eco11_1
=======

The first run of the release 1.1 ECO stage (``make eco-route``, 8 threads)
on the final database of release 1.0, with ``eco/`` of commit eb0e82d. The
build machine of this run was replaced afterwards; its logs went with it, and
the figures below are the lines that were read off them during the run.

Change list (``make eco-plan``, ``build/eco/flow/reports/eco_plan.txt``)::

   registers and pins compared          15,311 bits (eco/rtl_changes.py on both RTL trees)
   changed next-state functions         42
   new registers                        2 (u_vlsm_io.status_held, u_vlsm_cm.status_held)
   endpoints compared in the netlists   15,238
   new gates                            457 (second attempt; the first, with value matches, left 18 endpoints unproved)
   changed endpoints proved by ABC      44 of 44 (miter, &fraig -x)

The two new registers took the clock leaf and scan chain of the register
ahead of which they were stitched (``u_vlsm_cm.pending_valid`` on
``lclk_leaf_29_net``, ``u_vlsm_io.pending_valid`` on ``lclk_leaf_32_net``).

Placement (``1_eco_place.odb``): 459 new cells, largest move from the centre of
their connections 11.6 um, 4,352 fill cells taken out around them, no start
cell moved, 723 nets changed.

Detailed route of the changed nets (``eco/eco_route.tcl`` of eb0e82d)::

   pin access                  7 min 47 s
   iteration 0                 24 min 53 s, 2,436 violations
   iteration 1                 583 violations
   iteration 2, at 60%         509 violations, then
   [ERROR DRT-1231] Pin u_rx_flit_check.g_hold\[1\].entry_data\[218\]$_DFF_P_/SE does not have access point

The pin belongs to a register and a net that the change does not touch. The
stage wrote no database. This is the same stop as in ``eco_2`` and ``eco_3``
of release 1.0 (scan pins of untouched registers). What the router does there,
and what the stage does about it since, is in :doc:`eco11_2`.

Not run: timing after the change, fill, the final database and its views, and
the sign-off of the ECO.
