cts21_4
=======

Fourth hookup of the SRAM clock pins, as committed in e39d769: the balance
stage of release 1.0 unchanged, then ``flow/sram_clocks.tcl``
(``FLOW_SRAM_CLOCKS`` in flow/narrow.mk) on its database. Every rxclk write
clock, and each lclk pin more than 25 ps after its plan, moves to the tree or
pad net whose loads with the stage model (the larger of 45 ps plus 0.82 ps per
um and 40 ps plus 1 ps per um) put it nearest the plan. An lclk pin moves only
when the model expects it closer. The last rxclk pad is then taken off while
the rxclk mean of scan_clk runs more than 15 ps past the lclk tree's.

Run on the balanced trees of ``trial21_1`` (``4_2_balance.odb``, copied):

::

   sram_clocks: u_elastic_buffer.u_slice0.u_ram/rclk at 324.6 ps on lclk_root_trunk through sram_clock_buffer_1, loads at 105.6 ps, 133.7 um away, aiming at 269.6 ps
   sram_clocks: u_elastic_buffer.u_slice0.u_ram/wclk at 383.6 ps on rxclk_root_pad_2 through sram_clock_buffer_0, loads at 119.5 ps, 119.6 um away, aiming at 271.5 ps
   sram_clocks: rxclk_root_pad_buffer_6 taken off, scan_clk mean 324.8 ps against 304.4 ps
   PASS func SS lclk: insertion 240.4 to 335.3 ps, register mean 311.1 ps, skew 58.2 ps, 10115 registers and 16 SRAM pins from lclk
   PASS func SS rxclk: insertion 266.5 to 326.8 ps, register mean 310.5 ps, skew 40.3 ps, 563 registers and 8 SRAM pins from rxclk
   check_clock_tree: PASS, 12 of 12 trees within 80.0 ps skew and 350.0 ps insertion

.. list-table::
   :header-rows: 1

   * - Figure at SS, func
     - Balance stage alone (``cts21_1``)
     - With ``flow/sram_clocks.tcl``
   * - lclk registers
     - 280.6 to 334.2 ps
     - 282.4 to 335.3 ps
   * - lclk SRAM pins
     - 270.3 to 324.9 ps
     - 240.4 to 298.5 ps
   * - lclk skew at the planned lead
     - 84.2 ps
     - 58.2 ps
   * - rxclk registers
     - 301.2 to 328.0 ps
     - 300.1 to 326.8 ps
   * - rxclk SRAM pins
     - 278.4 to 383.6 ps
     - 266.5 to 300.4 ps
   * - rxclk skew at the planned lead
     - 122.4 ps
     - 40.3 ps

Five lclk pins moved (three read clocks of the elastic buffer to the lclk
trunk, two replay SRAMs to level-3 nets) and all eight rxclk write clocks.
These figures come from the placement's wire estimate. The routed figures
are those of the release run.
