eco54_5
=======

Trial of the ``5_4_eco`` stage of commit 14edf12 on the flow's ECO
database (``5_3_eco``) of ``narrow21_4``, copied with the rest of that
run's build folder, 14 threads: the stage of ``narrow21_4`` with the strips
in front of a macro at the core edge obstructed on the routing layers under
the edge's pin layers, and the nets with a guide there routed again. The
output buffers move by the rule of ``narrow21_4`` (port nets over 700 ohm).
Then ``make FLOW_DERIVATIVE=narrow gds``, ``make views`` and ``make
views-check`` on the final database.

::

   eco: west strip of u_replay_buffer.u_bank0_slice0.u_ram, 2.27 x 84.00 um, 34 output pins: M2 M3 obstructed, 15 nets to route again
   eco: 4 nets over the slew limit, 21 buffers for their loads
   eco: 10 cells moved
   eco: 22 new or resized cells, 308 nets to route again
   eco: route restarts after DRT-1231: 0
   eco: router markers 0
   5_4_eco: setup: wns 33.4 ps, tns 0.0 ps
   5_4_eco: hold: wns 4.7 ps, tns 0.0 ps
   5_4_eco: tree lclk slow: 10128 registers, latency 272.2 to 329.5 ps, mean 298.0, skew 57.3 ps
   5_4_eco: cells 63947, 10092 um2, utilization 69.6%
   5_4_eco: slew violations 0
   timing SS: 2143 inputs, 2121 outputs; largest difference setup 1.80 ps (apb_pslverr), hold 0.00 ps (ll_cm_tx_data[272]); ...
   timing TT: 2143 inputs, 2121 outputs; largest difference setup 1.66 ps (apb_prdata[15]), hold 0.00 ps (phy_rx_data[325]); ...
   timing FF: 2143 inputs, 2121 outputs; largest difference setup 1.63 ps (apb_prdata[15]), hold 0.00 ps (ll_cm_tx_data[192]); ...
   check_views: PASS

Port nets on the extracted wires of ``5_4_eco`` (resistance from the driver
to the pin), against ``narrow21_4``; no other output port net changed its
resistance:

.. list-table::
   :header-rows: 1

   * - Port
     - ``narrow21_4``
     - ``eco54_5``
   * - ``apb_pslverr``
     - 491.6 ohm
     - 439.0 ohm
   * - ``apb_prdata[27]``
     - 695.0 ohm
     - 585.3 ohm
   * - ``apb_prdata[29]``
     - 606.3 ohm
     - 469.1 ohm
   * - ``apb_prdata[31]``
     - 619.7 ohm
     - 540.5 ohm

``apb_pslverr`` now leaves its pin upwards and runs along the macro on M5;
3.2 um on M3 remain between its buffer and the macro's lower end, where
rows lie, and the vias take a larger share. The largest gap of the views
check fell from 2.02 ps to 1.80 ps at SS, 0.20 ps inside the tolerance.
Setup, hold and the lclk skew after the stage are those of ``narrow21_4``
within 0.1 ps.

make narrow-signoff on the trial's build folder
-----------------------------------------------

Then ``make narrow-signoff`` ran in the same checkout (the files of commit
14edf12) and build folder, 09:39 to 10:36 UTC. Every flow stage up to GDS
was kept by its key, so the target ran the pictures, the whole sign-off
with ``--record``, the own checks, and beside them the views and their
checks. This is not a release run: the stages up to ``5_3_eco`` come from
``narrow21_4``'s clean checkout by way of a copied build folder, and
``runs/signoff.csv`` and the pictures it wrote were not kept.

::

   check_clock_tree: PASS, 12 of 12 trees within 80.0 ps skew and 350.0 ps insertion
   PASS func SS lclk: insertion 252.0 to 329.5 ps, register mean 298.0 ps, skew 57.3 ps, 10128 registers and 16 SRAM pins from lclk
   PASS func SS rxclk: insertion 273.0 to 343.9 ps, register mean 324.1 ps, skew 42.0 ps, 568 registers and 8 SRAM pins from rxclk
   check_views: PASS
   check_sdc_readback: PASS
   figures: ... power_mw=158.53 period_ns=1 setup_slack_ns=0.033711 hold_slack_ns=0.004686 ...
   SIGNOFF PASS cxl_arbmux_narrow: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record
   rc 0

signoff 1.6d passed 27 checks in func, shift and capture at SS, TT and FF,
with the figures of ``narrow21_4`` (setup +33.7 ps, hold +4.7 ps, 158.53
mW). Each own check passed and each failing copy failed, and the target
ended with exit status 0. With the views beside the sign-off, the part after
GDS took 57 minutes, against 97 minutes in ``narrow21_4``.
