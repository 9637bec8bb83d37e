narrow20_1
==========

The first build of ``cxl_arbmux_narrow`` from a clean checkout, ``make
narrow-signoff`` on commit 3aea5be (with the usage map's fix of 1db7d60 pulled
in before it was needed), at 7 threads. It reached the global route after the
clock trees and was stopped there.

The floorplan, placement and global route of the placed database were first
judged on the same scripts in the working build (commit 3d13e42, spare step
run on its own after a fix to the grid count). The clean run gave the same
placement, and its figures are the ones below.

::

   floorplan: cells 7989 um2, macros 13108 um2, core 231.44 x 145.26 um
   floorplan: strip 40.00 um, bit pitch 0.374 um, replay channel 14.26 um
   spares: 64 groups of 12 cells, 768 cells, 102.6 um2
   placed cells 51255, SLVT 0.1%, utilization 65.2% of a 231.44 x 145.26 um core
   congestion: 0 congested gcells
   4_cts: setup: wns -3.9 ps, tns -9.3 ps
   4_cts: hold: wns -3.5 ps, tns -3.5 ps
   [INFO RSZ-0032] Inserted 7680 hold buffers.
   legalized HPWL         705805.9 u
   delta HPWL                   16 %

Global placement ran at a target density of 0.75. The placed database routed
globally without overflow (the usage map committed at 1db7d60, 188 of
107,532 gcells at 95% of their capacity or more, all over the CRC trees in the
central strip). The floorplan check passed, with the farthest cell 22.8 um
from a spare group.

The clock trees met their limits (lclk skew 50.8 ps and rxclk 16.6 ps at SS).
The hold repair after them then added 7,680 buffers, mostly on scan inputs of
the receive path. At 0.75 the CRC trees and the north band had no room left
for them, so legalization moved cells by up to 30.1 um and raised HPWL by 16%.
The global route of that database needed 61 extra iterations and still had
not removed its overflow after 25 minutes, when the run was stopped.

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.0 (``signoff_4``)
     - narrow20_1
   * - Die
     - 294.84 x 149.58 um
     - 235.764 x 149.58 um
   * - Utilization at the floorplan
     - 50.0%
     - 63.3%
   * - Placed HPWL
     - 613,333 um (working build)
     - 581,693 um
   * - Utilization after the clock trees
     - 55.3%
     - 69.5%
   * - HPWL change at the hold repair's legalization
     - +6% (10.9 um at most)
     - +16% (30.1 um at most)
   * - Hold buffers after the trees
     - 11,796
     - 7,680

The next run places at a density of 0.65, as release 1.0 does, which leaves
the dense regions room to grow by the quarter that the trees and the hold
repair add.
