eco11_4
=======

Changes to the ECO after the first whole sign-off run (:doc:`signoff11_1`),
which failed setup at SS on ``phy_tx_hold`` to ``replay_ptr[7]`` (-13.2 ps),
output setup on ``ll_io_tx_ready`` (-9.4 ps) and the port-buffer rule on three
ports. Trials 4a to 4c ran in a build folder of their own
(``make eco-gds ECO_DIR=build/eco4``, 8 threads, uncommitted scripts of
commit 88035d0's content as each row says) on release 1.0's final database of
this machine; 4d is ``make eco-gds`` on commit 88035d0.

Attempts
--------

.. list-table::
   :header-rows: 1

   * - Attempt
     - Change
     - Result (the repair's own reading at SS, flow's merged constraints)
   * - 4a
     - New loads take the nearest buffered copy of their signal (26 pins: the three port signals, the reset after ``_54161_``, two others); hold margin 4 ps; repair as in :doc:`eco11_3`
     - Before the repair -225.6 ps on ``next_seq[1]`` to ``replay_flit[5]``; after it -21.8 ps, -24.7 ps once 70 cells of release 1.0 had their master back. Stopped before the second route
   * - 4b
     - As 4a, with pin swaps and cloning in the repair, and resized cells of release 1.0 kept where they grow on their own origin into free sites
     - -4.16 ps after the repair; 60 resized cells kept, 7 restored, no change in slack
   * - 4c
     - As 4b, with a BUFx4 at the centre of the loads of each ECO net with more than 12 loads (``eco_54553``, 24 loads; ``eco_54565``, 19 loads)
     - +2.8 ps after the repair (``phy_tx_hold`` to ``replay_flit[5]``); 67 resized cells kept, 7 restored. Its second route was stopped by the kernel for want of memory, since another ECO route ran beside it (each takes about 26 GB of the machine's 47 GB)

Cause of the repair's limit in 4a: the path from ``next_seq[1]`` through the
new NAK compare ends in ``eco_54553``, an OAI21x1 (the largest OAI21 of the
library) that drives 24 flit and pointer register inputs with a 347.6 ps
slew; the repair's own rebuffering failed on that net
(``[WARNING RSZ-0075] makeBufferedNet failed for driver eco_54553/Y``, and no
buffer was inserted in any pass), so only sizing was left. The fixed buffer
of 4c removes it.

In 4b and 4c the repair, which works on every endpoint under its 50 ps margin,
also resized 48 registers and gates of release 1.0 off the ECO's paths (the
receive CRC's ``running_crc`` registers among them). The final stage therefore
keeps a resized cell of release 1.0 only where it lies on a path through the
ECO's cells (364 cells: the fan-in of the ECO's cells back to their launching
registers and their fan-out on to the capturing ones); the others get their
own master back.

Also changed: ``eco/cone_check.py`` (``make eco-cone-check``) stands in for
the 140 equivalence points that the sign-off leaves undecided; on the database
of ``eco11_3`` it found 10,795 of 10,835 registers of release 1.0 with the
same input cone and the other 40 all listed as changed by the patch, and with
no register listed it fails (``make eco-cone-check-fail``).

Result (4d)
-----------

``make eco-gds`` on commit 88035d0 (8 threads): the first route of the 730
changed nets and 72 kept nets with an end on a gcell line ended with no
marker and no restart; the repair put ``eco_fanout_1`` and ``eco_fanout_2``
in, resized 221 cells (39 up, 182 to SLVT), swapped pins on 15, cloned 4 and
added 12 hold buffers at the 4 ps margin; of the 74 resized cells of release
1.0, 19 on the ECO's paths (of 366) kept their new master in place and 55 got
their own back, with the repair's reading unchanged at +2.8 ps. The second
route of 296 nets and 46 kept nets took 22 min 3 s and ended with no marker.

.. list-table::
   :header-rows: 1

   * - Flow's mode reports, ps
     - Release 1.0
     - eco11_3
     - eco11_4
   * - Setup at SS, func and capture
     - +18.9
     - -13.6 (TNS -49.7)
     - +4.1 (``phy_tx_hold`` to ``replay_flit[5]``)
   * - Setup at SS, shift
     - +803.3
     - +803.3
     - +803.3
   * - Hold at FF, func and capture
     - +2.6
     - +1.8
     - +7.2
   * - Hold at FF, shift
     - +16.1
     - +16.1
     - +16.1

``make eco-cone-check`` on this database: 10,795 of 10,835 registers of
release 1.0 with the same input cone, the other 40 listed as changed, 2 new;
pass.

Frozen check (``signoff run signoff/cxl_arbmux_eco.toml --only frozen``)::

   PASS  frozen       4 of 4 items passed, 111 s
   figures: cells_added=481 cells_removed=0 cells_resized=19 cells_moved=0 nets_rerouted=1125

Goals of the change
-------------------

The goals in ``signoff/cxl_arbmux_eco.toml`` follow from the change list: no
cell of release 1.0 moved; at most 503 cells added, the change list's 459 and
at most one repair cell for each of its 44 changed or new register inputs; at
most 44 cells of release 1.0 resized in place, one for each of those inputs
(only cells on the ECO's paths may keep a new size); at most 1,525 nets
rerouted, the 730 nets of the change list, the 296 of the repair and the 118
kept nets with an end on a gcell line (1,144), and a third again for the nets
that the router takes up to clear its markers. This database has 481, 0, 19
and 1,125.
