cts21_6
=======

Third hookup of the SRAM clock pins, the chains of ``flow/sram_clocks.tcl``
as committed in 58c426f, tried on the placed database of ``narrow21_2``
(commit 4712c2d). The balance stage was run again in a copy of that build
folder (7 threads), the new ``flow/sram_clocks.tcl`` on its output, then the
repair and the global route (``make -o build/narrow/flow/4_2_balance.odb
FLOW_DERIVATIVE=narrow build/narrow/flow/5_1_global_route.odb``). The run was
judged at the global route, because in ``narrow21_2`` the global-route report
placed the long read-clock stages within 10 ps of the final database,
relative to the register mean, where the placement estimate was 30 to 40 ps
off.

Cause. A single ``BUFx4`` drove each far SRAM clock pin through 110 to 133 um
of wire. After global routing these stages came 15 to 51 ps off the placement
estimate, in ``narrow21_1`` later and earlier, in ``narrow21_2`` all earlier,
and the final database of ``narrow21_2`` kept them (lclk skew at the lead
91.7 ps at SS).

Fix. Each moved pin is driven through a chain of ``BUFx4`` cells, one for
every 30 um of the path, placed evenly from the driver of the chosen tree net
towards the pin, with more buffers near the pin where the pin would still be
early. The net and the length are chosen on a stage model, and the count is
corrected on the legalised placement estimate in up to three rounds. A first
try with one flat guess of 16 ps a stage put the pins 50 to 135 ps late, and
its measured stages gave the model: about 34 ps for a buffer driving the next
one 23 to 28 um away, and 45 ps plus 0.82 ps per um for the last one, which
drives the SRAM pin. A second try also hung rxclk chains on the rxclk root,
which the controller's OR2x2 drives; the committed hookup hangs them on the
pad nets, at most two on one net, with a register mean 0.7 ps different.

::

   sram_clocks: u_elastic_buffer.u_slice0.u_ram/rclk at 324.6 ps on lclk_root through sram_clock_buffer_1 and 4 more, loads at 67.8 ps, 133.2 um away, aiming at 269.6 ps
   sram_clocks: u_elastic_buffer.u_slice1.u_ram/rclk at 295.5 ps on lclk_root through sram_clock_buffer_3 and 4 more, loads at 67.8 ps, 109.3 um away, aiming at 269.6 ps
   sram_clocks: u_elastic_buffer.u_slice7.u_ram/rclk at 328.6 ps on lclk_root through sram_clock_buffer_15 and 4 more, loads at 67.8 ps, 126.4 um away, aiming at 269.6 ps
   4_cts: setup: wns 18.5 ps, tns 0.0 ps   hold: wns 11.8 ps
   5_1_global_route: setup: wns -9.2 ps, tns -120.6 ps   hold: wns 1.0 ps
   5_1_global_route: tree lclk slow: 10115 registers, latency 288.8 to 347.5 ps, mean 321.4, skew 58.7 ps
   5_1_global_route: tree lclk slow: macro u_elastic_buffer.u_slice7.u_ram/rclk at 273.2 ps, -48.2 ps from the mean
   5_1_global_route: tree lclk slow: macro u_elastic_buffer.u_slice1.u_ram/rclk at 279.8 ps, -41.7 ps from the mean
   5_1_global_route: tree lclk slow: macro u_elastic_buffer.u_slice0.u_ram/rclk at 287.9 ps, -33.5 ps from the mean
   5_1_global_route: tree lclk slow: macro u_replay_buffer.u_bank0_slice0.u_ram/clk at 309.6 ps, -11.8 ps from the mean
   5_1_global_route: tree rxclk slow: 563 registers, latency 331.2 to 354.9 ps, mean 342.1, skew 23.7 ps

.. list-table::
   :header-rows: 1

   * - Figure at SS, func, global route
     - ``narrow21_2`` (single long stages)
     - This hookup
   * - lclk register mean
     - 318.7 ps
     - 321.4 ps
   * - ``u_slice0``, ``u_slice1``, ``u_slice7`` read clocks from the mean
     - -98.6, -112.2, -95.0 ps
     - -33.5, -41.7, -48.2 ps
   * - lclk skew at the 40 ps lead, SRAM pins included, worked out from the report lines
     - 99.9 ps
     - 60.8 ps
   * - rxclk registers
     - 311.9 to 335.9 ps
     - 331.2 to 354.9 ps
   * - rxclk skew at the lead, worked out from the report lines
     - 54.4 ps
     - 31.1 ps
   * - setup, hold
     - -3.1 ps, +2.6 ps
     - -9.2 ps, +1.0 ps

The rxclk registers come 15 to 19 ps later than in ``narrow21_2``. There the
SRAM hookup took off the last pad buffer of the rxclk root, because the rxclk
mean of ``scan_clk`` ran 19.6 ps past the lclk tree's. Here it stays within
the 15 ps of that rule, so all seven pads stay. At the global route the
latest rxclk register is at 354.9 ps, over the 350 ps insertion limit; in
``narrow21_2`` the final database put the rxclk registers 12 ps (mean) to 16
ps (latest) earlier than its global route did. The figures of the final
database are those of the release run ``narrow21_3``. The project's check
(``make check-clock-tree``) was not run on this database.
