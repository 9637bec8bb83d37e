# Dunagiri-ARBMUX

`cxl_arbmux` is one x8 port of a CXL 3.x controller hard macro in ASAP7 at
1.0 GHz: the flit layer and the ARB/MUX between the CXL.io and CXL.cache/mem
link layers and the PHY. It carries one 256-byte flit every 4 cycles in each
direction (64 GB/s each way), with a 128-flit replay buffer in eight
`fakeram_256x128`, a 16-flit elastic buffer from `rxclk` into `lclk` in eight
`fakeregfile_64x64`, two vLSMs with their ALMP exchange, APB3 registers, and a
two-stage pass-through of the neighbouring port's 528-bit transmit bus. It is
closed in functional, scan shift and at-speed capture modes.

![routed layout](runs/layout_routed.png)

The final database of the new flow after the ECO (run `eco_3`, scripts of
commit af758cb, picture by `make flow-picture-routed`), clock cells in red.

**Status: not signed off.** The new flow (hand-built lclk tree of `cts_4`,
the supply grid of `ir_1`, the spacing-only trunk rule, clocks on M5 to M7)
has been built from the floorplan, routed with no router marker (run
`route_4`), and taken through the ECO and the finishing stage to a final
database and GDS (run `eco_3`). The ECO repaired 25 slew misses and 41 hold
endpoints on the extracted wires and then, since the router's incremental
mode stopped on scan pins of untouched nets (DRT-1231), removed every wire
and routed completely from the kept guides, with no marker in 1 h 48 min.
On that final database sign-off's slack and electrical checks pass every
item (run `checks_3`: setup +18.9 ps at SS, hold +2.0 ps at FF, no slew or
capacitance miss), and on the routed database before the ECO sign-off's
clocks and ir checks passed every item (runs `checks_1`, `checks_2`). The
only pending row is the whole run with `--record`: `make signoff` has not
yet been run on the new flow, so DRC, LVS, routing, antenna, IR and clocks
have not been read on the final database, nor the own simulations, views and
view check on its netlist (the floorplan and clock-tree checks pass on it);
rows below that name `signoff_1` or `route_2`
still describe the previous flow. The RTL is frozen as of commit 0fdf3a9.

## Targets and results

| Target | Specification | Measured | Run |
|---|---|---|---|
| Transmit throughput | 64.0 GB/s | 64.00 GB/s | bench `workload` in sign-off's bench check, commit e897c57; again with the bench of `gatesim_reset`, commit 5b45909 |
| Receive throughput | 64.0 GB/s | 64.00 GB/s | bench `workload`, commit e897c57; again with the bench of `gatesim_reset`, commit 5b45909 |
| Transmit latency (half-flit to its CRC at the PHY) | at most 6 cycles | 4 cycles on the RTL; the bench's bound also holds on the final netlist | bench `lo_latency`, commit e897c57; gate simulation in `signoff_1` and `gatesim_reset` (bench of commit 5b45909, final netlist of commit ec391ee) |
| Receive latency (elastic-buffer read to link layer) | at most 6 cycles | 5 cycles on the RTL; the bench's bound also holds on the final netlist | bench `lo_latency`, commit e897c57; gate simulation in `signoff_1` and `gatesim_reset` (bench of commit 5b45909, final netlist of commit ec391ee) |
| Setup at SS, 1.0 GHz | slack at least 0 in every mode | +18.9 ps in func and capture at SS, +131.5 ps at TT, +185.5 ps at FF, +803 ps in shift, on the final database of the new flow | `checks_3`, sign-off's slack check on the final database of `eco_3` (scripts of commit af758cb) |
| Hold at FF and TT | slack at least 0 in every mode | +2.0 ps at FF in func and capture, +2.6 ps in shift, at least +10.1 ps at TT, on the final database of the new flow | `checks_3`, sign-off's slack check on the final database of `eco_3` (scripts of commit af758cb) |
| Skew and insertion delay of lclk and rxclk, controllers included | 80 ps and 350 ps | lclk 259.9 to 313.9 ps (skew 54.0 ps) at SS and 172.2 to 210.5 ps (38.3 ps) at FF, rxclk 294.9 to 311.0 ps (16.2 ps) at SS, 12 of 12 trees pass in func, shift and capture, on the final database; sign-off's clocks check passed every item on the routed database before the ECO (port-register skew of lclk 23.1 ps at SS against 50 ps) | `scripts/check_clock_tree.tcl` on the final database of `eco_3` (scripts of commit af758cb); sign-off's clocks check on the database of `route_4` (`checks_2`) |
| Outline | 2:1 at 50% starting utilization | die 294.84 x 149.58 um (44,102 um2), core 290.52 x 145.26 um | floorplan of the frozen RTL, `cts_2`, commit 94f3215 |
| Placed cells | about 50,000 | 50,616 after placement (with 547 tie cells), 63,688 with the clock trees and 11,796 hold buffers | placement of commit e3045e0 and `cts_4`, commit cd5f2d8 |
| Utilization | starts at 50% | 51.6% after placement, 55.3% of the core after the tree | placement of commit e3045e0, `cts_4`, commit cd5f2d8 |
| SLVT share | at most 28% | 1.9% of 63,768 cells | `make check-final` on the final database of `eco_3` (scripts of commit af758cb) |
| Pins, layers, macro orientation | north, south and west edges, M1 to M7, R0 and MY | passes `make check-final` on the final database | `make check-final` on the final database of `eco_3` (scripts of commit af758cb) |
| Static IR drop | 2% per rail | 1.43% on VDD and 1.63% on VSS | `checks_1`, sign-off's ir check on the routed database of `route_4` before the ECO (grid of commit 6e5b037, scripts of commit 7f5d547) |
| DRC and LVS | clean | DRC clean, LVS clean, no router marker (previous flow) | `signoff_1`, commit ec391ee |
| Power on the workload | reported | 166.3 mW at 1.0 GHz (previous flow) | `signoff_1`, commit ec391ee |
| Scan shift through every chain | every chain gives its input back | 16 of 16 chains (149 to 721 flops) on the final netlist (previous flow) | `scripts/sim_scan_shift.sh` on the final netlist of commit ec391ee |
| Clock-controller simulation | two pulses 1.0 ns apart, no pulse shorter than half a period | 42 of 42 checks on the RTL, 84 of 84 on the final netlist at zero delay, 88 of 88 with the routed delays of SS and of FF; pulses exactly one source period apart, shortest switchover pulse 0.5000 ns (RTL), 0.5052 ns (SS), 0.5017 ns (FF) | `occ_sim`, scripts of commit f9dbff5 on the final netlist of commit ec391ee |
| Hand-off views | GDS, LEF, Liberty at SS, TT and FF, netlist, SPEF, SDC per mode | built by `make views`; pins match the DEF, model port timing within 1.64 ps of the routed block | `views_1`, scripts of commit 2a15c22 on the final database of commit ec391ee |
| Gate-level simulation | every bench test on both netlists | 20 of 20 items | `gatesim_reset`, bench of commit 5b45909 on the final netlist of commit ec391ee |
| Coverage | 90% lines and branches | 99.2% and 98.4% | `gatesim_reset`, sign-off's coverage check with the bench of commit 5b45909 |
| Mutants | 26 of 30, 14 of 20 control | 29 of 30, 20 of 20 | `gatesim_reset`, sign-off's mutants check with the bench of commit 5b45909 |

Closed: throughput and both latency bounds, the bench on both netlists,
coverage, mutants, the outline, the clock-controller simulation (RTL, and
final netlist at zero delay and with routed SS and FF delays, previous flow),
the hand-off views and their check (previous flow), DRC, LVS, routing and
equivalence on the previous flow's routed database; on the new flow's final
database (`checks_3`), setup and hold in every mode at every corner, slew and
capacitance; on its routed database before the ECO (`checks_1`, `checks_2`),
IR drop, the clock-port buffers, sign-off's clocks check and the
specification's clock skew and insertion delay. Open, in `signoff/pending`:
the whole run with `--record` that writes `runs/signoff.csv`, which also
judges DRC, LVS, IR and clocks again on the final database.

## Use

The test command, which CI runs, is

    make ci

It runs `signoff run signoff/cxl_arbmux.toml --only lock,design,bench,mutants,coverage`,
the reference model's self-test, the clock-controller simulation, the
four-state reset simulation, and the flow through global placement followed by
`signoff run --early`, the floorplan check, the scan shift simulation on the
globally placed netlist, and a copy of each own check's input made wrong on
purpose, which must fail.

`make signoff` rebuilds everything from a clean checkout: synthesis,
floorplan, placement, clock trees (`make cts`), routing (`make route`), the
slew, hold and setup ECO on the routed database with a complete detailed route (`make eco`), fill, the final
database, DEF and GDS (`make gds`) and the routed picture. It then runs the
whole `signoff run` with `--record`, which writes `runs/signoff.csv`, and the
own scripts on the final database and netlist: `make check-clock-tree`,
`make check-final` (pins, layers, chains, SLVT share and utilization),
`make sim-scan-shift`, `make sim-occ-netlist`, the CI simulations, and the
hand-off views with their check (`make views views-check`). Each stage saves
its database under `build/flow` and is redone only when the content of its
inputs changes. `make gds FLOW_ECO=0` takes the routed database without the
ECO.

`make views` writes the hand-off views of the final database into
`build/views`: the GDS, the LEF abstract, the netlist with and without the
physical cells, the SPEF, standalone SDC for func, shift and capture, and a
Liberty timing model at SS, TT and FF, each written in a session of its own.
`make views-check` holds the abstract's pins to the routed DEF and each
model's port timing to the routed block (doc/integration.rst).
`make model` runs the Murphi models (outside CI, needs the `rumur` package)
and `make bench` the bench alone.

`build/` is a link to a folder under `/var/cache`, made by hand and never
committed, so every run starts from the committed files.

## Tools

The project needs the machine's `signoff` command, which is its sign-off (only
SIGNOFF PASS is signed off), OpenROAD with OpenROAD-flow-scripts in
`$FLOW_HOME`, Yosys with `read_slang`, Verilator, Icarus Verilog, KLayout,
Python 3 and, for `make model`, rumur. The kit is ASAP7 as installed with the
flow. The own scripts check only what `signoff` does not measure: clock skew
and insertion delay, the floorplan and pin rules, the SLVT share, the scan
shift, the clock controllers and the four-state reset.

## Layout of the repository

| Folder | Contents |
|---|---|
| `rtl/` | The design, one module per file |
| `models/` | Behavioural models of the two SRAM macros |
| `tb/` | The self-checking top-level testbench |
| `model/` | The Python reference model |
| `formal/` | Murphi models of the link protocol and the transmit pipeline |
| `constraints/` | SDC for func, shift and capture |
| `flow/` | ORFS synthesis settings and the own Tcl stages |
| `signoff/` | The sign-off configuration, the locked limits and the pending list |
| `scripts/`, `tests/` | Own simulations and checks, and their inputs |
| `doc/` | The specification and the other documents |
| `runs/` | The run table, run records and layout pictures |
