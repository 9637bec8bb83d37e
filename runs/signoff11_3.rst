signoff11_3
===========

Release 1.1's whole sign-off again, on commit 8c77075::

   make eco-signoff SIGNOFF_JOBS=12

A read of the session's diff found that the repair's net list left out
nets whose pins changed on a cell that kept its master: in ``eco11_4`` a pin
swap on ``_53911_`` (A1 and A2) left ``_20892_`` off the list of the second
route. Commit 57a5820 lists every net whose pins the repair changed (297
nets, one more); a first start of this run on that commit rebuilt nothing
after the repair, because the second route's key did not hash the net list,
and was stopped. Commit 8c77075 adds the list to that key.

The run redid the repair and the second route (297 changed nets and 46 kept
nets with an end on a gcell line, 22 min 24 s, no restart, no marker). The
routed database it wrote is byte for byte that of ``eco11_4`` (the finishing
stage's key, which hashes it, was unchanged), so the final database, netlist,
SPEF, GDS and picture are those that ``signoff11_2`` judged. The sign-off
command took 1,522 s and ended as in ``signoff11_2``::

   OPEN  equiv        5 of 6 items passed, 839 s
   PASS  sdc          32 of 32 items passed, 1522 s
   PASS  goals        7 of 7 items passed, 0 s
   figures: ... setup_slack_ns=0.004034 hold_slack_ns=0.002034 ...
   SIGNOFF OPEN cxl_arbmux-eco (not signed off): 28 passed; open: equiv; not applicable: antenna, rebuilt, levels, faults, record

Goals: cells_moved 0, cells_resized 19, cells_added 481, nets_rerouted 1,125.
The ``runs/signoff.csv`` rows that ``--record`` wrote equal those of
``signoff11_2``. The own scripts passed again (clock-tree check, scan shift
simulation, clock-controller simulations, ``make eco-cone-check``, views,
their checks and the SDC read-back, each failing case failing), and
``make eco-signoff`` ended with exit status 0.
