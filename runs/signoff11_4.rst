signoff11_4
===========

Release 1.1 from an empty build folder: a fresh clone of commit 0ed330a (the
commit after 8c77075 that holds only the ``signoff11_3`` record), with
``build`` linked to an empty folder, and::

   make eco-signoff

This rebuilt every stage: release 1.0's synthesis, floorplan, placement,
clock trees, routes, ECO and final database, then release 1.1's patched
sources, synthesis, change list, ECO place, route, repair and second route,
its final database, the whole sign-off with ``--record`` and the own scripts.
The flow ran at its pinned 8 threads and the sign-off at ``-j 8``
(``signoff11_3`` used ``SIGNOFF_JOBS=12``).

One interruption happened. About an hour in, a ``pkill -f`` that was meant
for another run of this session matched the command line of this run's
release 1.0 ECO stage (``FLOW_PLACE_DENSITY=0.65`` is in release 1.0's
environment too) and ended its shell and make. The openroad session of that
stage was left running, finished its route with no marker, and wrote
``5_3_eco.odb``, its SPEF and its report. ``make eco-signoff`` was then
started again in the same folder. It took that database by its key and went
on from the finishing stage; nothing else was rebuilt twice.

The verdict is that of ``signoff11_3``::

   OPEN  equiv        5 of 6 items passed, 1266 s
           error registers: 140 of 10841 registers' next states are undecided: u_flit_builder.u_crc.contribution_reg[0], ...
   PASS  goals        7 of 7 items passed, 0 s
   SIGNOFF OPEN cxl_arbmux-eco (not signed off): 27 passed; open: equiv; not applicable: lock, antenna, rebuilt, levels, faults, record

Every own script passed and ``make eco-signoff`` ended with exit status 0
(``check_clock_tree: PASS, 12 of 12 trees``, ``check_floorplan: pass``, scan
shift, clock controllers on the RTL and the netlist with SS and FF delays,
cone check, views, SDC read-back, each failing copy failing).

Comparison with ``signoff11_3``
-------------------------------

``scripts/compare_figures.py`` put the two reports side by side. Of 128
figures one differs, and one check's verdict:

.. list-table::
   :header-rows: 1

   * - Item
     - signoff11_3
     - signoff11_4
     - Cause
   * - ``rtl_simulation_s``
     - 1.384 s
     - 1.203 s
     - Wall time of the RTL simulation, which depends on the machine's load
   * - lock check
     - pass
     - N/A
     - The clone stands in a folder with no lock beside it, so there was nothing to compare

Every design figure is equal: setup +4.034 ps and hold +2.034 ps, 481 cells
added, 0 moved, 19 resized, 1,125 nets rerouted, the wire length, power, IR
drop, die and cell counts. The files agree as far as they can:

.. list-table::
   :header-rows: 1

   * - File
     - Against the build of ``signoff11_3``
   * - Release 1.0's and release 1.1's final netlists (``6_final.v``)
     - Equal byte for byte
   * - Release 1.1's final DEF
     - Equal byte for byte
   * - SPEF
     - Equal but for the ``*DATE`` line
   * - GDS
     - Differs in the header's time stamp
   * - Databases (``.odb``)
     - Differ, because a database keeps the path of each RTL module's source file
       (``src`` attributes from synthesis), and the clone's path is longer. The
       synthesized netlists are equal once those paths are taken out
   * - ``runs/signoff.csv`` and ``runs/layout_eco.png``
     - Equal; the clone's tree had no change after the run

Release 1.1's figures therefore do not depend on stages reused by their keys,
and its build repeats exactly at the pinned thread count.
