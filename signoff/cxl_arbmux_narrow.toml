include = ["signoff/cxl_arbmux_narrow.limits.toml", "signoff/cxl_arbmux_block.toml"]
design = "$design_json"
patience = 3

# release 1.1's patched RTL and bench, synthesized afresh and laid out on the
# narrow outline; -D layout=... points a trial at another database
[vars]
design_json = "build/eco/design.json"
layout = "build/narrow/flow"

[files]
synth = "build/narrow/flow/orfs/results/asap7/cxl_arbmux/base/1_2_yosys.v"
odb = "$layout/6_final.odb"
gds = "$layout/6_final.gds"

# Spare cells: 64 groups named spare_<column>_<row>_*, each two NAND2x1, two
# NOR2x1, two INVx1, an AOI22x1, an OAI22x1, a BUFx4 (SLVT), two SDFHx1 and a
# TIELOx1, placed and fixed by flow/spares.tcl after global placement. They
# are there for later metal-only fixes: every input tied low, outputs open,
# flop clocks tied, no flop in a scan chain. The command judges them as
# ordinary cells and needs no entry for them.

# release 2.1's elastic buffer also publishes the pointer of admitted flits
[[crossing]]
scheme = "synchroniser"
from = ["u_elastic_buffer.write_flit_gray"]
reason = "Gray pointer of the admitted flits of the elastic buffer, two flops in lclk"

# replay timer expiry in a flit-decision cycle, a status matched in the cycle
# in which a replay ends, a request judged after a status held over a replay,
# a NAK taken as its flit takes its number, a short link-down, and link-downs
# of one or two cycles in the middle of a received flit, with a flit on its
# way to a receive link layer, and with transmit traffic
[[extra_bench]]
top = "cxl_edge_tb"
files = ["tests/edge/cxl_edge_tb.sv"]
inc = ["build/eco/src/tb", "tests/edge"]
timescale = "1ns/1ps"
plusargs = ["+test=timer_decision", "+test=status_replay_end", "+test=status_request_held",
            "+test=nak_on_number", "+test=short_link_down", "+test=link_down_mid_flit",
            "+test=link_down_egress", "+test=link_down_transmit"]
