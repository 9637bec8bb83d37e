signoff_5
=========

Release 1.0's whole sign-off again, on commit fc10d22 with the release 1.1
work beside it (the ECO's patch, scripts and sign-off configuration; none of
release 1.0's RTL, constraints, flow scripts or configuration differs from
``signoff_4``)::

   make signoff SIGNOFF_JOBS=6

It ran on this machine's rebuild of release 1.0 (``make gds`` on commit
69fb2ea, see ``runs/eco11_2.rst``); every stage key matched, so nothing was
rebuilt, and ``runs/layout_routed.png`` was drawn again byte for byte. The
sign-off command ran beside the ECO's timing repair and took 2,791 s::

   PASS  equiv        6 of 6 items passed, 195 s
   PASS  bench        16 of 16 items passed, 280 s
   PASS  electrical   19 of 19 items passed, 633 s
   PASS  slack        63 of 63 items passed, 634 s
   PASS  gatesim      20 of 20 items passed, 1048 s
   PASS  routing      6 of 6 items passed, 1330 s
   PASS  drc          3 of 3 items passed, 1456 s
   PASS  clocks       27 of 27 items passed, 2787 s
   PASS  goals        3 of 3 items passed, 0 s
   N/A   record       17 figures were written to runs/signoff.csv, not compared
   figures: ... setup_slack_ns=0.018939 hold_slack_ns=0.002033 ...
   SIGNOFF PASS cxl_arbmux: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

The release 1.0 rows that ``--record`` wrote into ``runs/signoff.csv`` equal
the committed ones. The own scripts (clock-tree check, floorplan check, scan
shift simulation, clock-controller simulations, views with their checks and
the SDC read-back, each with its failing case) passed, and ``make signoff``
ended with exit status 0. Release 1.0 still builds and signs off by
``make signoff``.
