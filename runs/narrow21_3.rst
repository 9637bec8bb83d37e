narrow21_3
==========

Layout run of release 2.1 with the link-down repair and the chain hookup of
the SRAM clock pins: a fresh clone of commit 58c426f with ``build`` linked to
an empty folder and an empty ``HOME``, one ``make narrow-signoff``, 14 flow
threads (flow/narrow.mk). The later commits of this session change only
documents, run records, the README and ``signoff/pending``.
The run was still routing the nets of the last ECO stage (``5_4_eco``) when
the session had to land, at 22:45, so it has no final database, no own
checks on one and no sign-off verdict. What the log showed by then:

::

   4_cts: setup: wns 0.5 ps, tns 0.0 ps   hold: wns 11.5 ps
   4_cts: tree lclk slow: 10128 registers, latency 289.6 to 351.5 ps, mean 317.2, skew 61.8 ps
   4_cts: tree rxclk slow: 568 registers, latency 309.9 to 337.4 ps, mean 318.9, skew 27.5 ps
   5_1_global_route: setup: wns -9.9 ps, tns -127.6 ps   hold: wns 2.1 ps
   5_1_global_route: tree lclk slow: 10128 registers, latency 294.8 to 352.1 ps, mean 322.0, skew 57.3 ps
   5_1_global_route: tree lclk slow: SRAM pins 269.8 to 316.4 ps (u_slice7 read clock -52.2 ps from the mean)
   5_1_global_route: tree rxclk slow: 568 registers, latency 324.0 to 349.8 ps, mean 333.1, skew 25.7 ps
   5_2_route: router markers 0; setup -15.0 ps, hold -62.0 ps (before the ECO stages)
   eco: 39 new or resized cells
   5_3_eco: setup: wns 3.4 ps, tns 0.0 ps   hold: wns 5.1 ps; router markers 0
   5_3_eco: tree lclk slow: 10128 registers, latency 271.8 to 329.4 ps, mean 298.1, skew 57.6 ps
   5_3_eco: tree lclk slow: SRAM pins 252.6 to 287.7 ps (u_bank1_slice2 -45.5 to u_bank0_slice0 -10.5 ps from the mean)
   5_3_eco: tree rxclk slow: 568 registers, latency 316.0 to 343.9 ps, mean 324.1, skew 27.9 ps
   5_3_eco: tree rxclk slow: SRAM pins 273.0 to 315.0 ps
   eco: 22 new or resized cells, 293 nets to route again

.. list-table::
   :header-rows: 1

   * - Figure at SS, func
     - ``narrow21_2`` (single long stages)
     - This run
   * - lclk skew at the 40 ps lead, SRAM pins included, global route (from the report lines)
     - 99.9 ps
     - 61.6 ps
   * - the same after the flow's ECO stage, on its extracted wires
     - not worked out
     - 57.6 ps (the registers set both ends)
   * - rxclk skew at the lead after the flow's ECO stage, latest rxclk sink
     - not worked out
     - 42.0 ps, 343.9 ps

The chains hold after routing: on the extracted wires of the flow's ECO
stage the SRAM clock pins at their 40 ps lead keep both trees within the
80 ps skew limit, where ``narrow21_2``'s single stages had put three read clocks 88 to
102 ps ahead of the mean on its final database. These are the flow's report
lines, not the project's check (``make check-clock-tree``), which did not run
on this layout. The latest lclk register stood at 352.1 ps at the global
route and 329.4 ps after the ECO stage; the insertion limit is 350 ps.

Setup at SS went from +18.5 ps in ``narrow21_2`` to +0.5 ps at the clock-tree
stage. The paths were not read in this session. After the ECO stage setup is
+3.4 ps with no failing endpoint.

The chain hookup corrects each chain in up to three rounds, and the changes
of the last round are not measured again before the pad rule runs. In this
run the rounds ended after the second, with no change in it. One rxclk write
clock (``u_slice7``) stayed 37.7 ps later than its aim at the SRAM hookup,
because a chain can only lose the buffers added near the pin.

The routed database after the flow's ECO stage is drawn in
``runs/layout_narrow21_eco.png`` (``flow/picture.tcl`` on ``5_3_eco.odb``,
clock cells red, spare groups green).

Not run: the last ECO stage's route to its end, the finishing stage, the
sign-off, and every own check and view on a final database.

Stage times on this machine at 14 threads: synthesis to placement 29
minutes, clock trees 24 minutes, global route 18 minutes, global-route
database to routed database 73 minutes (``narrow21_2`` at 7 threads: 126
minutes), the flow's ECO stage with its complete reroute 83 minutes
(``narrow21_2``: 110 minutes).
