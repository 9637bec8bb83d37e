cts21_5
=======

Fifth hookup of the SRAM clock pins, as committed in 4712c2d: the hookup of
``cts21_4`` with each moved lclk pin aimed 0.25 ps per um of its stage ahead
of its 40 ps plan, after the routed database of ``narrow21_1`` put
``u_slice0``'s read clock 17.6 ps after the lclk register mean (0.5 ps under
the skew limit at SS). Run in a copy of ``narrow21_1``'s build folder, whose
key-based make built the tree again (the same tree), then the balance stage,
``flow/sram_clocks.tcl`` and the repair (``make narrow-cts``, 7 threads). It
was stopped after the 4_cts report, in the mode reports.

::

   sram_clocks: u_elastic_buffer.u_slice0.u_ram/rclk at 324.6 ps on lclk_root through sram_clock_buffer_1, loads at 67.8 ps, 133.2 um away, aiming at 236.3 ps
   sram_clocks: u_elastic_buffer.u_slice1.u_ram/rclk at 295.5 ps on lclk_root_trunk through sram_clock_buffer_3, loads at 105.6 ps, 109.8 um away, aiming at 242.1 ps
   sram_clocks: u_elastic_buffer.u_slice7.u_ram/rclk at 326.6 ps on lclk_root through sram_clock_buffer_15, loads at 67.8 ps, 126.4 um away, aiming at 238.0 ps
   sram_clocks: u_replay_buffer.u_bank0_slice0.u_ram/clk at 304.7 ps on lclk_tree_1_4 through sram_clock_buffer_16, loads at 240.2 ps, 8.4 um away, aiming at 267.5 ps
   sram_clocks: u_replay_buffer.u_bank1_slice3.u_ram/clk at 300.5 ps on lclk_tree_1_15 through sram_clock_buffer_23, loads at 237.3 ps, 8.0 um away, aiming at 267.6 ps
   4_cts: setup: wns 18.5 ps, tns 0.0 ps
   4_cts: hold: wns -5.8 ps, tns -5.8 ps
   4_cts: tree lclk slow: 10115 registers, latency 285.6 to 338.5 ps, mean 314.3, skew 52.9 ps
   4_cts: tree lclk slow: macro u_elastic_buffer.u_slice7.u_ram/rclk at 238.9 ps, -75.3 ps from the mean
   4_cts: tree lclk slow: macro u_elastic_buffer.u_slice0.u_ram/rclk at 249.3 ps, -65.0 ps from the mean
   4_cts: tree lclk slow: macro u_elastic_buffer.u_slice1.u_ram/rclk at 244.0 ps, -70.3 ps from the mean
   4_cts: tree lclk slow: macro u_replay_buffer.u_bank0_slice0.u_ram/clk at 303.8 ps, -10.4 ps from the mean
   4_cts: tree lclk slow: macro u_replay_buffer.u_bank1_slice3.u_ram/clk at 301.6 ps, -12.7 ps from the mean

.. list-table::
   :header-rows: 1

   * - Figure at SS, func, 4_cts
     - ``cts21_4`` hookup (``narrow21_1``)
     - This hookup
   * - lclk register mean
     - 310.5 ps
     - 314.3 ps
   * - ``u_slice0``, ``u_slice1``, ``u_slice7`` read clocks from the mean
     - -41.6, -70.7, -51.0 ps
     - -65.0, -70.3, -75.3 ps
   * - lclk skew at the 40 ps lead, worked out from the report lines (each SRAM pin plus 40 ps among the registers)
     - 58.0 ps (337.7 against 279.7 ps)
     - 64.9 ps (343.8 against 278.9 ps)
   * - setup, hold
     - +18.5 ps, -5.8 ps
     - +18.5 ps, -5.8 ps

Two of the long stages now hang on ``lclk_root`` rather than its trunk, which
puts the lclk register mean 3.8 ps later. The rxclk hookup is that of
``cts21_4``. These are placement-estimate figures; the routed ones are those
of the release run ``narrow21_2``. The project's check (``make
check-clock-tree``) was not run on this database.
