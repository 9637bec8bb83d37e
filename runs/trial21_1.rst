trial21_1
=========

First layout of the repaired RTL (``rtl/`` with ``eco/rtl.patch`` and
``eco/rtl21.patch``): a fresh clone of commit f5f4b55, ``make narrow-gds``
with the flow threads at 7, the balance stage and SRAM hookup of release 2.0
unchanged. It served to measure the new clock-tree verdict on a tree of the
repaired design (``cts21_1`` to ``cts21_4`` ran on its ``4_1_tree.odb`` and
``4_2_balance.odb``) and was stopped in detailed routing once the release run
``narrow21_1`` started.

::

   synthesis: 46438 cells
   4_cts: setup: wns 18.5 ps, tns 0.0 ps   hold: wns 1.9 ps, tns 0.0 ps
   5_1_global_route: setup: wns -2.0 ps, tns -16.0 ps   hold: wns -0.2 ps, tns -0.2 ps
   5_1_global_route: overflow 0 / 0 / 0, wire length 871,511 um
   5_2_route: 3,381 violations after the first optimization iteration (stopped)

The repairs add the stale mark of the elastic buffer (a 6-bit pointer copy,
two flags and two pipeline bits) and a few gates in the vLSMs and the replay
buffer. At the clock-tree stage the timing is that of ``narrow20_3``
(setup +17.5 ps, hold +9.0 ps). Nothing after global routing was measured.
