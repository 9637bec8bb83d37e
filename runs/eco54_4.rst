eco54_4
=======

Trial of the ``5_4_eco`` stage on the flow's ECO database (``5_3_eco``) of
``narrow21_4``, copied with the rest of that run's build folder, 14 threads.
The working tree of commit 4c39e1e was changed so that
``flow/port_nets.py`` chose the output buffers to move by the Elmore delay
of their port nets on the extracted wires, with the SDC's port load at the
pin, over 3.5 ps, instead of by the net's resistance over 700 ohm. Then
``make FLOW_DERIVATIVE=narrow gds``, ``make views`` and ``make views-check``
on the final database. The change was not kept.

Why 3.5 ps: on the 2,105 timed outputs of ``narrow21_4`` at SS the model's
setup slack exceeds the block's by 0.32 to 0.52 times that Elmore delay, so
an output under 3.5 ps stays under 1.8 ps.

::

   port nets: 2121 output ports, 111 with an Elmore delay over 3.5 ps, largest 8.23 ps (apb_prdata[27])
   eco: output8205 moved 12.4 um to the pin of apb_pslverr (5.16 ps)
   eco: output8205 legalised 12.4 um from its pin
   eco: 95 cells moved
   eco: 22 new or resized cells, 463 nets to route again
   eco: router markers 0
   5_4_eco: setup: wns 33.5 ps, tns 0.0 ps
   5_4_eco: hold: wns 4.8 ps, tns 0.0 ps
   FAIL SS apb_pslverr setup slack: block 9513.1 ps, model 9515.4 ps
   FAIL TT apb_pslverr setup slack: block 9635.0 ps, model 9637.1 ps
   timing FF: ... largest difference setup 1.74 ps (apb_pslverr)
   check_views: FAIL, 2 problems

What it showed:

- The 34 APB output pins sit on the west edge in front of the replay SRAM
  ``u_bank0_slice0``, which starts at the core edge, so no row lies between
  the pins and the macro. Their buffers were legalised back to the sites
  they had, 12.4 um (``apb_pslverr``) to 19.4 um from their pins. The
  ``narrow20_3`` note that ``apb_prdata[27]`` found no free site nearer than
  its own is the same cause.
- ``apb_pslverr`` keeps its buffer 12.4 um from the pin, and its port net
  runs along the edge, between die edge and macro, on M3. The gap grew from
  2.02 ps to 2.27 ps at SS (net 491 to 560 ohm).
- Buffers on the north edge that moved but could not reach their pins had
  their port nets routed again at a higher resistance:
  ``ll_io_rx_data[114]`` from 571 to 843 ohm, and its gap to 1.84 ps, the
  largest of any ``ll_`` port (1.65 ps in ``narrow21_4``).

Moving more buffers does not close the gap where the pin faces a macro. The
cause is the run along the edge on M3, which ``eco54_5`` takes off.
