narrow20_2
==========

The derivative ``cxl_arbmux_narrow`` from a clean checkout: a fresh clone of
commit 1b55ca0 with ``build`` linked to an empty folder, and::

   make narrow-signoff

at the pinned 7 flow threads and ``-j 8`` for the sign-off. Global placement
ran at a density of 0.65 (``narrow20_1`` used 0.75). Every stage was built
once, from synthesis to GDS, and the whole sign-off with ``--record`` and the
own scripts ran on the final database. The target failed: the sign-off gave
SIGNOFF FAIL on three checks, and two own checks failed.

::

   floorplan: core 231.44 x 145.26 um, strip 40.00 um, bit pitch 0.374 um, replay channel 14.26 um
   congestion: 0 congested gcells (placed database; 115 of 107,532 gcells at 95% or more)
   4_cts: setup: wns 17.5 ps   hold: wns 9.0 ps   (7,417 hold buffers, HPWL +9%)
   5_1_global_route: setup: wns -0.0 ps   hold: wns 4.4 ps   (no overflow, 34.4% of the tracks)
   5_2_route: 0 violations after the detailed route
   5_3_eco: setup: wns 6.0 ps, hold: wns 5.7 ps, router markers 0
   6_final.odb: 64122 cells, SLVT 2.0%, utilization 69.6%
   spares: 64 groups, 102.6 um2, 1.02% of the cell area, farthest cell 22.9 um from a group
   check_clock_tree: PASS, 12 of 12 trees within 80.0 ps skew and 350.0 ps insertion
   SIGNOFF FAIL cxl_arbmux_narrow (not signed off): 24 passed; failed: slack, clocks, electrical;
     not applicable: lock, frozen, antenna, rebuilt, levels, faults, record

What passed
-----------

Equivalence of the fresh synthesis with the final netlist passes (6 of 6
items, 120 s), spare cells included. So do the bench (18 of 18) and the gate
simulation on both netlists (24 of 24), coverage (99.25% lines, 98.44%
branches), mutants (96.7%, control 100%), crossings, DRC, LVS, routing,
placement, the grid, IR drop (1.42% on VDD, 1.41% on VSS), power, the
constraints and the goals (die area 35,265.6 um2 against at most 35,282).
The extra bench of the derivative ran in the coverage check, and both edge
cases passed.

Of the own scripts, the clock-tree check, the floorplan check on the placed
and the final database and its 2 um wider copy, the scan shift simulation
through all 16 chains and its broken copy, the clock-controller simulations
on the RTL and on the netlist at zero delay and with the routed delays of SS
and FF with their failing copies, the four-state reset simulation, the edge
bench's failing designs and the SDC read-back with its failing copy all gave
their expected results. The commit that this run cloned did not yet run the
clock tree's failing copy, the netlist clock-controller simulation's failing
copy, or the SLVT failing copy in a form that works with dont_touch spares.
After the run, on the same final database and commit bf48efd, the late-leaf
copy failed the clock-tree check at 408.5 ps of skew, the netlist without the
functional clock gates failed the clock-controller simulation, and the
all-SLVT copy failed the floorplan check at 100% SLVT, as each must.

What failed
-----------

.. list-table::
   :header-rows: 1

   * - Check
     - Figure
     - Cause as far as it was read
   * - Sign-off slack, hold at FF
     - -2.4 ps in func and capture, -1.3 ps in shift, 2 endpoints
     - ``pt_in[320]`` and ``pt_in[334]`` reach ``u_pass_through.pt_stage1`` through one
       input buffer. The port delay is referred to a register whose clock arrives at
       169.5 ps at FF, and the capturing register's clock arrives at 193.0 ps. The flow's
       ECO stage read +5.7 ps as its worst hold and repairs only under 2 ps, so it left
       these paths
   * - Sign-off electrical, slew
     - 0.512 ns against 0.32 ns at SS, 49 to 50 pins
     - The SE pins of the lclk gate clones of the flit builder and the transmit ingress.
       One repair buffer (BUFx12f) drives 48 of them along the north band (68 fF), where
       release 1.0 has 14 on such a net. Where the slew enters upstream of that buffer was
       not read
   * - Sign-off clocks, clock slew at TT
     - 66.0 ps against 60 ps, 4 of 10,837 clock pins
     - The two rxclk reset synchronizers, 59 to 76 ps at their clock pins on the final
       SPEF against 16 to 32 ps at the lclk ones; their branch of the tree was not read
   * - ``make views-check``
     - 2.3 ps against 2.0 ps tolerance
     - The Liberty model's setup slack at ``ll_io_rx_data[319]`` at SS and TT
   * - ``make check-slvt-fail``
     - the copy was not written
     - ``swapMaster`` refuses a dont_touch cell (ODB-0368), and the spare cells carry the
       mark. Fixed in bf48efd, after which the copy fails as it must

.. list-table:: Against release 1.0
   :header-rows: 1

   * - Figure
     - Release 1.0 (``signoff_5``)
     - narrow20_2
   * - Die
     - 294.84 x 149.58 um, 44,102 um2
     - 235.764 x 149.58 um, 35,266 um2
   * - Utilization of the core
     - 55.3%
     - 69.6%
   * - Cells in the final database
     - 63,768
     - 64,122
   * - Wire length
     - 755,245 um
     - 768,894 um
   * - Setup at SS, TT, FF (func)
     - +18.9, +131.5, +185.5 ps
     - +12.4, +128.2, +188.4 ps
   * - Hold at SS, TT, FF (func)
     - +12.2, +10.3, +2.0 ps
     - +7.9, +2.5, -2.4 ps
   * - Power on the workload
     - 158.0 mW
     - 158.4 mW

The three sign-off misses and the views-check miss stand in
``signoff/pending``. Each is a last repair on the routed database: hold
buffers on the two pass-through inputs, a split of the SE net of the gate
clones, and a look at the rxclk reset synchronizers' clock net.
