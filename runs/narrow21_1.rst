narrow21_1
==========

Release run of release 2.1: a fresh clone of commit ce7dfd0 with ``build``
linked to an empty folder and an empty ``HOME``, one ``make narrow-signoff``
with the flow threads at 7 (flow/narrow.mk). It was stopped in the flow's ECO stage, after detailed routing had finished,
before the sign-off, because the session that started it had to land. No
sign-off figure of release 2.1 comes from it.

::

   synthesis: 46438 cells
   3_2_detail_place: placed cells 52589, SLVT 0.1%, utilization 65.4% of a 231.44 x 145.26 um core
   4_2_sram_clocks: 5 lclk and 8 rxclk SRAM clock buffers moved, rxclk_root_pad_buffer_6 taken off
   4_cts: setup: wns 18.5 ps, tns 0.0 ps   hold: wns -5.8 ps, tns -5.8 ps
   4_cts: tree lclk slow: 10115 registers, latency 281.8 to 334.6 ps, mean 310.5, skew 52.9 ps
   5_1_global_route: setup: wns 0.1 ps, tns 0.0 ps   hold: wns -12.5 ps, tns -19.3 ps
   5_1_global_route: overflow 0 / 0 / 0, 34.0% of the tracks used, wire length 873,122 um
   5_1_global_route: tree lclk slow: macro u_elastic_buffer.u_slice7.u_ram/rclk at 213.7 ps, -104.1 ps from the mean
   5_1_global_route: tree rxclk slow: 563 registers, latency 311.0 to 335.0 ps, mean 322.0, skew 24.0 ps
   5_2_route: router markers 0, cells 65121, utilization 69.7%
   5_2_route: setup: wns -81.6 ps, tns -3050.2 ps   hold: wns -26.4 ps, tns -1766.0 ps (before the ECO stages)
   check_clock_tree on 5_2_route.odb with 5_2_route.spef, func only:
   PASS func SS lclk: insertion 195.2 to 254.7 ps, register mean 237.1 ps, skew 79.5 ps, 10115 registers and 16 SRAM pins from lclk
   PASS func FF lclk: insertion 131.0 to 194.2 ps, register mean 152.7 ps, skew 79.9 ps, 10115 registers and 16 SRAM pins from lclk
   PASS func SS rxclk: insertion 217.1 to 321.3 ps, register mean 311.5 ps, skew 64.2 ps, 563 registers and 8 SRAM pins from rxclk
   check_clock_tree: PASS, 4 of 4 trees within 80.0 ps skew and 350.0 ps insertion

The SRAM clock hookup of ``flow/sram_clocks.tcl`` repeated exactly that of
``cts21_4`` (the same trees at the same thread count). At the clock-tree stage
the far elastic-buffer clocks stay near their plan (``u_slice7`` read clock
at 259.5 ps, 51 ps ahead of the register mean, and write clock at 268.4 ps,
45 ps ahead). With the global-route parasitics the same stages are about
45 ps faster, and ``u_slice7``'s read clock comes 104 ps ahead of the lclk
register mean. Counted at the 40 ps lead, that is an lclk skew of 90.0 ps at
SS in the flow's view, over the 80 ps limit, while rxclk stays at 77.8 ps.
No buffer was added on the SRAM clock nets after the hookup (each of the 24
``sram_clock_N`` nets still has its one BUFx4 driver and one SRAM pin in
``4_cts.odb``), so the difference is the wire estimate. The stage model of
``flow/sram_clocks.tcl`` should be fitted to global-route parasitics, or the
pins measured again after the global route. This stays open, with a row in
``signoff/pending``.

On the routed database, before the ECO stages and in func only, the check
passes with lclk skew 79.5 ps at SS and 79.9 ps at FF, 0.5 and 0.1 ps under the limit,
with ``u_slice7``'s read clock again the earliest sink (195.2 ps). Its lclk
register insertion (215.2 to 245.7 ps) is far below the global-route
report's (282.5 to 343.7 ps); whether ``5_2_route.spef`` annotates every clock
net in that session was not examined, so this figure is not a verdict. The
setup and hold figures of the routed database come before the flow's ECO
stages, which repair them, and were not followed further.

The routed database before the ECO stages is drawn in
``runs/layout_narrow21_routed.png`` (``flow/picture.tcl``).

Not run: both ECO stages, the
finish, the views, the sign-off and every own check on the final database.
