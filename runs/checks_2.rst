checks_2
========

Sign-off's ``clocks`` check on the routed database of ``route_4`` finished
without the ECO (the folder of ``checks_1``, scripts of commit 7f5d547), in
a folder of its own, beside the ECO of ``eco_3``::

   signoff run signoff/cxl_arbmux.toml -D layout=build/flow_noeco --only clocks -j 3

It ran 8,127 s: its audit sessions ran one at a time on one thread each.

::

   FAIL  clocks       27 of 29 items passed, 8127 s
           fail pending/tree/*: nothing fails under the pending row cxl_arbmux:clocks:tree/*: remove the row
           fail pending/port_skew/*: nothing fails under the pending row cxl_arbmux:clocks:port_skew/*: remove the row

Every clock item passes in func, shift and capture; the two failures are the
pending rows, which are removed. Excerpts of the items:

::

   tree/func                 pass  10851 clock pins
   port_skew/func/SS/lclk    pass  0.023141 ns (at most 0.05), u_pass_through.pt_stage1[67]$_DFF_P_/CLK at 0.2483, mean 0.2715; 0 of 3689 port registers over
   port_skew/func/SS/rxclk   pass  0.012247 ns (at most 0.05), u_rx_capture.capture_data[337]$_DFF_P_/CLK at 0.2898, mean 0.2775; 0 of 515 port registers over
   port_skew/func/SS/pclk    pass  0.0067169 ns (at most 0.5), u_apb_regs.clear_hold[4]$_DFFE_PP_/CLK at 0.24, mean 0.2467; 0 of 46 port registers over
   port_skew/func/FF/lclk    pass  0.015225 ns (at most 0.05), u_pass_through.pt_stage2[128]$_DFF_P_/CLK at 0.1664, mean 0.1817; 0 of 3689 port registers over
   slew/func/TT              pass  36.898 ps (at most 60), u_apb_regs.snapshot[87]$_SDFF_PN0_/CLK; 0 of 10835 pins over
   port_skew/shift/SS/scan_clk pass 0.024852 ns (at most 0.25), u_apb_regs.clear_hold[4]$_DFFE_PP_/CLK at 0.243, mean 0.2679; 0 of 4250 port registers over

The port-register skew of lclk, 51.4 ps in ``signoff_1`` on the previous
flow, is 23.1 ps at SS on the new tree; each clock port's own buffer closes
the tree item. The ECO of ``eco_3`` adds data-path buffers only and leaves the
tree's cells and wires as they are; the whole run on the final database
judges the clocks again.

Own simulations and views on the same database
----------------------------------------------

Run beside the clocks check, on the netlist and database of ``route_4``
finished without the ECO (same tree and clock cells as the final database;
not the final netlist, which has the ECO's 68 new cells)::

   make sim-scan-shift NETLIST=build/flow_noeco/6_final.v                 sim_scan_shift: PASS
   make sim-occ-netlist-sdf NETLIST=build/flow_noeco/6_final.v ...        RESULT: PASS, 88 checks (SS and FF)
     PASS lclk controller 12 switchovers, shortest high pulse 0.5065 ns, shortest low pulse 6.7469 ns
     PASS rxclk controller 12 switchovers, shortest high pulse 0.5039 ns, shortest low pulse 6.7364 ns
   make views views-check views-check-fail VIEWS_DB=build/flow_noeco/6_final.odb ...
     timing SS: 2143 inputs, 2121 outputs; largest difference setup 1.42 ps (ll_io_rx_data[489]), hold 0.00 ps
     check_views: PASS

The first ``views-check`` stopped on its own flat timing session at SS
(``error renaming ... flat_SS.txt.new: no such file or directory``) while
``views-check-fail`` ran beside it under ``make -j 3`` in the same folder;
run alone it passed. ``make signoff`` runs the two one after the other.
These figures are not quoted in the README, which waits for the same scripts
on the final netlist.
