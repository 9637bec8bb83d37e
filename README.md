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

The final database of release 1.0 (scripts of commit 8a712dd, as rebuilt for
run `signoff_4`), drawn by `make flow-picture-routed` with the picture script
of commit eb0e82d. Clock cells are red, the hand-built lclk taps and leaf
buffers and the clock-port buffers among them.

**Status: release 1.0 is signed off. Release 1.1 is open on one tool item.
Release 2.0 has no sign-off from one run and carries functional faults,
which release 2.1 repairs. Release 2.1 gave SIGNOFF PASS in one `make
narrow-signoff` from a clean checkout (run `narrow21_4`), but that target
ended with exit status 2, because the own views check failed on one output
port by 0.02 ps.** For
release 1.0, one `make signoff` on commit 8a712dd (run
`signoff_4`) gave **SIGNOFF PASS** on the final database in func, shift and
capture at SS, TT and FF: 28 checks pass, and frozen, antenna (the kit has no
antenna rules), rebuilt, levels, faults and record (whose figures that run
wrote to `runs/signoff.csv`) have nothing to judge. Every own script passed on
the same database and netlist, each failing copy failed, and `make signoff`
ended with exit status 0. The release run on the same database (run
`release_2`) gave SIGNOFF PASS with the release bars, 29 checks passing.
Release 1.0 signs off again on this build machine (run `signoff_5`, commit
fc10d22). For release 1.1, one `make eco-signoff` on commit 8c77075 (run
`signoff11_3`) gave **SIGNOFF OPEN**: 28 checks pass in func, shift and
capture at SS, TT and FF, the frozen check and the goals on the change among
them, and the one open item is the equivalence check's, whose proof leaves
140 CRC and receive-check registers undecided; it stands in
`signoff/pending` with a reason starting `tool:`, and an own check stands in
for it. `signoff/pending` holds no row of release 1.0. The RTL of release
1.0 is frozen as of commit 0fdf3a9. Release 2.0, the narrow derivative
`cxl_arbmux_narrow` at commit ce1de9f, gave SIGNOFF PASS in run `narrow20_3`,
which was made in two steps, so it is not signed off, and its RTL has the
faults that release 2.1 repairs (section Release 2.1). For release 2.1, one
`make narrow-signoff` from a clean checkout of commit 55abf79 (run
`narrow21_4`) gave **SIGNOFF PASS** on the final database in func, shift and
capture at SS, TT and FF, 27 checks passing, and the project's clock-tree
check passed all 12 trees with the SRAM clock pins counted. The same target
failed the own views check (section Release 2.1), so release 2.1's hand-off
views are open. The last ECO stage of commit 14edf12 mends that miss's cause,
and on that run's ECO database the views check passes (trial `eco54_5`);
the one `make narrow-signoff` of this flow from a clean checkout is still to
be made.

![release 1.1 layout](runs/layout_eco.png)

The final database of release 1.1 (run `signoff11_3`), drawn by `make
eco-picture`, clock cells in red.

## Release 1.0

Release 1.0 is commit 96e3b95. Its figures come from run `signoff_4`, one
`make signoff` with `--record` on commit 8a712dd, and from the release run
`signoff run --release` on the same database (run `release_2`). Commit 96e3b95
differs from 8a712dd only in the README and the records under `runs/`. No
step of the build reads a tag.
The final database was rebuilt from an empty build folder by the committed
files (run `signoff_3`, commit e28c08b, same design, constraints, flow
scripts and sign-off configuration), and every figure of `signoff_4` equals
that of `signoff_2`, the first whole run on the same flow on an earlier build
machine (commit 05349e4), whose `runs/signoff.csv` `signoff_4` rewrote
unchanged.

Delivered, each built by `make views` from the final database and none
committed: the routed GDS with fill, the LEF abstract (pins on the north,
south and west edges on their layers, M1 to M7 obstructed over the die), the
final netlist with and without the physical-only cells, SPEF, standalone SDC
for func, shift and capture, and Liberty timing models at SS, TT and FF, each
corner written in a session of its own. Also delivered: the clock-controller
simulation on the RTL and on the final netlist with the routed delays of SS
and FF, the read-back of each standalone SDC in `sta` on the delivered
netlist and SPEF (`make views-sdc-check`), and the integration notes
(doc/integration.rst).

Open: no row of release 1.0 on the pending list. Listed weaknesses: the one surviving
mutant (verification document, section "Mutation check"); what the sign-off
command's notes say it leaves out or estimates (listed in
`runs/signoff_4.rst`); what the routed SDF simulation of the clock controllers cannot
annotate (clocking document); and a hold margin of only +2.0 ps at FF, which a
chip-level flat timing run would read as a miss if it saw hold inside the
block more than 2 ps worse than the block's own run does.

## Release 1.1 (commit 8c77075, sign-off open on one tool item)

Release 1.1 corrects three functional faults that a read of release 1.0's
RTL found (design review document, rows 18 to 20). Each is corrected in the
RTL patch `eco/rtl.patch` and has a testbench case that fails on release
1.0's RTL and passes on the patched RTL (run `bench11_1`):

| Fault | Fix | Testbench case |
|---|---|---|
| A NAK in a flit-decision cycle let one more new flit out, so the partner counted a sequence error and the window was replayed twice | A requested replay blocks the new grant and the replay grant of its cycle | `nak_decision`: 4 replays and no partner sequence error for four damaged flits (release 1.0: 5 and 1, and a gap at the partner) |
| A vLSM took a received status while a replay was outstanding | A matched status is held until no replay is requested or running | `status_hold`: `STATUS` polled through a 105-flit replay (release 1.0: `io_state` changes while `replay_active` is high) |
| A NAK request raised in the cycle of a sent NAK was dropped | The stored request keeps a NAK of that cycle | `nak_decision`: a second NAK within 12 cycles of a lost one (release 1.0: none) |

The patched testbench also checks the link partner's sequence-error count in
every run, and `make ci` runs it on both RTL trees. On the patched RTL the
sign-off command's bench (18 of 18), coverage (99.25% lines, 98.44%
branches) and mutation checks (29 of 30, 20 of 20 control) pass (run
`bench11_1`); the transmit-pipeline model finds the first fault with
release 1.0's rule and none with release 1.1's (run `model11_1`).

The ECO is a scripted stage on release 1.0's final database (`make
eco-gds`). Its change list adds 457 gates and 2 scan registers, each on the
clock leaf and in the chain of its unit, every changed register input proved
equal to the patched netlist by ABC; a new load of a signal that release 1.0
buffers on to its place takes the nearest buffered copy, and a new load of an
input port always the port's buffer. Only the changed nets are routed, with
the few kept nets whose stored wire ends on a gcell line on their own pin
(the cause of the earlier DRT-1231 stops, `runs/eco11_2.rst`); the timing
repair then buffers the ECO's nets of more than 12 loads, sizes, swaps and
clones, adds hold buffers, keeps a resized cell of release 1.0 only where it
lies on the ECO's paths and grows in place, and routes what it changed
(`runs/eco11_4.rst`).

Figures of release 1.1 from run `signoff11_3` (`make eco-signoff` on commit
8c77075), whose final database is byte for byte that of `eco11_4` and
`signoff11_2` (commit 21b2f9e); release 1.0's from `signoff_4` (commit
8a712dd) and `signoff_5` (commit fc10d22). Flow's-report figures are from
`eco11_4` (commit 88035d0).

| Figure | Release 1.0 (run) | Release 1.1 (run) | Status |
|---|---|---|---|
| Cells added, moved, resized, removed | | 481, 0, 19, 0 (`signoff11_3`; goals at most 503, 0, 44) | closed: frozen check and goals pass |
| Nets rerouted | | 1,125 (`signoff11_3`; goal at most 1,525) | closed |
| Setup at SS, func and capture (sign-off) | +18.9 ps (`signoff_4`, `signoff_5`) | +4.0 ps, `phy_tx_hold` to `replay_flit[5]` (`signoff11_3`); -225.6 ps before the repair in its own reading (`eco11_4`) | closed |
| Setup at TT and FF, func and capture (sign-off) | +131.5 ps, +185.5 ps (`signoff_4`) | +110.8 ps, +168.3 ps (`signoff11_3`) | closed |
| Setup at SS, shift (sign-off) | +803.3 ps (`signoff_4`) | +803.3 ps (`signoff11_3`) | closed |
| Hold at FF, func and capture (sign-off) | +2.0 ps (`signoff_4`, `signoff_5`: +2.033) | +2.0 ps (+2.034, the same release 1.0 path, `signoff11_3`) | closed: not thinner |
| Hold at FF, func (flow's reports) | +2.6 ps (`eco11_3`) | +7.2 ps (`eco11_4`) | closed |
| Clock trees (`make check-clock-tree`) | lclk skew 54.0 ps at SS (`signoff_4`) | lclk skew 54.2 ps at SS, 12 of 12 trees pass (`signoff11_3`) | closed |
| Equivalence with the resynthesized patched RTL | pass (`signoff_4`) | 140 registers undecided by the sign-off (`signoff11_1` to `signoff11_3`); `make eco-cone-check` passes (`signoff11_3`) | open: `tool:` row in `signoff/pending` |
| Whole sign-off verdict | SIGNOFF PASS (`signoff_4`, `signoff_5`) | SIGNOFF OPEN, 28 checks pass, equivalence open (`signoff11_3`) | open |

The goals on the change's figures are derived from the size of the change
in `runs/eco11_4.rst`. The ECO's views are built from its database
(`build/eco/views`) and pass `make views-check` and the SDC read-back; the
scan shift simulation, the clock-controller simulations and
`scripts/check_clock_tree.tcl` pass on it (`signoff11_2`, `signoff11_3`). Its picture is
`runs/layout_eco.png` (`make eco-picture`), clock cells in red.

Release 1.1 is marked by commit 8c77075, whose figures come from `signoff11_3`;
it is not signed off. The sign-off command's verdict is SIGNOFF OPEN: every
check passes but its equivalence check, which leaves 140 registers
undecided, the 128 contribution registers of the two CRC units and 12
receive-check and egress registers behind them. That item stands in
`signoff/pending` with a reason starting `tool:` (`runs/signoff11_1.rst`), and
`make eco-cone-check` stands in for it (section Tools). Listed weaknesses of
release 1.1: the 12-cycle bound on the second NAK in `nak_decision` was
measured on the patched RTL, the specification gives none; no directed case
makes the replay timer expire in a flit-decision cycle, or matches a status in
the cycle in which a replay ends; the surviving mutant of release 1.0
survives again (`bench11_1`).

## Release 2.1 (cxl_arbmux_narrow with RTL repairs, SIGNOFF PASS in run narrow21_4, views open)

Release 2.1 is the narrow derivative of release 2.0 with functional faults of
its RTL repaired in `eco/rtl21.patch` and `eco/rtl21_link_down.patch`, which
make applies in that order after `eco/rtl.patch` to the copy in
`build/eco/src`. Each repair has a case in the edge bench that fails without
it: `make edge-bench-v20-fail` runs the bench on release 2.0's RTL, and `make
edge-bench-v21-fail` on release 2.1's without `eco/rtl21_link_down.patch`.

| Fault | Repair | Edge-bench case (failure without the repair) |
|---|---|---|
| A request received after a status held over a replay was judged against the old state, so a legal request counted as an ALMP error and the handshake hung | While `status_held` is set, a request is judged against the held target with nothing pending (`rtl/vlsm.v`, `eco/rtl21.patch`) | `status_request_held` (`ALMP_ERRORS` reads 1, the partner stays in L2 with Reset pending) |
| A NAK accepted in the cycle in which the naked flit takes its number started no replay | The NAK's window counts the flit numbered in that cycle (`rtl/replay_buffer.v`, `eco/rtl21.patch`) | `nak_on_number` (a new flit where the replay was due, a partner sequence error) |
| Flits written into the elastic buffer before a short link-down were checked as new after the link-up | Flits admitted before the last link-down are marked stale, and the receive check never takes a stale flit as live (`rtl/elastic_buffer.v`, `rtl/rx_flit_check.v`, `eco/rtl21.patch`) | `short_link_down` (a flit of the previous link-up delivered after the link-up) |
| After a link-down of one or two cycles, the flit whose beat 0 the PHY delivered as the link fell was taken as the first flit of the next link-up | The writer publishes a Gray pointer of admitted flits (`write_flit_gray`), noted while `link_up` is low and in the four cycles after it rises; beats in the SRAM-read and read registers are marked stale while `link_up` is low (`rtl/elastic_buffer.v`, `eco/rtl21_link_down.patch`) | `link_down_mid_flit` (the flit begun at the link-down delivered on `ll_io_rx` after it) |
| After a link-down of one or two cycles, the rest of an accepted flit was delivered in the next link-up with beats left out | The hold buffer is emptied while `link_up` is low (`rtl/rx_flit_check.v`, `eco/rtl21_link_down.patch`) | `link_down_egress` (beat 3 delivered in place of beat 1) |
| After a link-down of one cycle, a transmit beat of the previous link-up went out outside any slot | The CRC stage is cleared with the builder register (`rtl/flit_builder.v`, `eco/rtl21_link_down.patch`) | `link_down_transmit` (`phy_tx_valid` high for one cycle outside a slot) |

On release 2.1's RTL with both patches the edge bench passes 8 of 8 and the
three link-down cases fail without `eco/rtl21_link_down.patch` (CI dry run
`ci34`, commit 4569868). The patched bench passed 18 of 18 and the coverage
check 3 of 3 and the mutation check 29 of 30 on the same RTL (run `bench21_2`). The edge bench is described in
the verification document, section "Edge cases". The sign-off's mutation
check counts the status-copy gate mutant as surviving, because its bench sees
only ports, and `make sim-snapshot-hold` kills it (verification document,
section "Mutation check"). The new Gray crossing is listed in
`signoff/cxl_arbmux_narrow.toml`. The specification, control, transmit,
receive and interface documents state the repaired rules.

The clock-tree check (`make check-clock-tree`) counts every SRAM clock pin, in
the insertion verdict as measured and in the skew verdict at its planned lead
of 40 ps ahead of the register mean. On the derivative's outline the elastic
buffer's SRAMs lie up to 134 um from every early tree net, so
`flow/sram_clocks.tcl` hangs their clock pins again after the balance stage,
each through a chain of `BUFx4` cells, one for every 30 um of its path
(floorplan document, section "SRAM clock pins"). A single buffer driving the
whole path, the hookup of runs `narrow21_1` and `narrow21_2`, came 15 to 51 ps
off the placement estimate after routing, and left the lclk skew at the lead
at 91.7 ps at SS on the final database of `narrow21_2`. On that run's placed
database the chains give an lclk skew at the lead of 60.8 ps after global
routing (run `cts21_6`).

Release 2.1 was laid out and given SIGNOFF PASS in one `make
narrow-signoff` from a fresh clone of commit 55abf79 with an empty build
folder and an empty `HOME` (run `narrow21_4`, 14 flow threads, 6.0 hours). Its design,
constraints, flow and sign-off configuration are those of commit 58c426f,
and its stage reports repeat those of run `narrow21_3`, which was stopped in
the last ECO stage. signoff 1.6d gave SIGNOFF PASS with 27 checks passing;
frozen, antenna, rebuilt, levels, faults and record have nothing to judge,
and the lock comparison, which needs the lock folder beside the checkout,
passed 3 of 3 in the working tree on the same `signoff/` files. The run
wrote its figures to `runs/signoff.csv`. Every own check on the same final
database and netlist passed, and each failing copy failed, except the views
check (`make views-check`). Its SS model gives `apb_pslverr` a setup slack
2.02 ps larger than the block's, where the check allows 2.0 ps, the
model's omission of the wire from the port buffer to the pin. `make
narrow-signoff` therefore ended with exit status 2, and the views of release
2.1 are not handed over as checked. The miss stands in `signoff/pending`
(`check-views:cxl_arbmux_narrow:apb_pslverr`).

The cause is in the floorplan: the 34 APB output pins face the replay SRAM
`u_bank0_slice0`, which starts at the west core edge, so their buffers stay
beyond the macro's end, 12 to 19 um from the pins, and `apb_pslverr` ran
387 ohm of M3 along the edge. Moving more buffers does not reach these pins
(trial `eco54_4`). From commit 14edf12 the last ECO stage obstructs M2 and
M3 in that strip and routes the 15 nets with a guide there again, so they
run on M5 (floorplan document, section "Last repairs"). On `narrow21_4`'s
ECO database this gives `apb_pslverr` 439.0 ohm and the views check passes
with 1.80 ps at SS, setup, hold and lclk skew unchanged within 0.1 ps (trial
`eco54_5`). `make narrow-signoff` on that trial's build folder, with every
stage up to the flow's ECO kept from `narrow21_4`, gave SIGNOFF PASS with
the figures above and ended with exit status 0, the views and their checks
running beside the sign-off. That is not a release run. Release 2.1 is laid
out again with this stage by one `make narrow-signoff` from a clean checkout;
until that run, the views stay open.

| Target or figure | Measured on release 2.1 | Run (commit) | Status |
|---|---|---|---|
| Edge bench, 8 cases; the link-down cases failing without `eco/rtl21_link_down.patch`, the three earlier ones on release 2.0 | 8 of 8 pass; 3 fail without the patch, 3 on release 2.0 | `bench21_2` (CI dry run `ci34`, 4569868), again in `narrow21_4` | closed |
| Patched bench, coverage, mutants | 18 of 18; 99.57% lines, 98.81% branches (sign-off: 99.3% and 98.5% by the design's own bench alone); 29 of 30 (control 20 of 20), survivor the status-copy gate, killed by `make sim-snapshot-hold` | `bench21_2` (4569868), `narrow21_4` (55abf79) | closed |
| Setup and hold in func, shift and capture at SS, TT and FF, extracted parasitics and OCV | worst setup +33.7 ps (func and capture, SS), worst hold +4.7 ps (FF) | `narrow21_4` (55abf79) | PASS |
| Clock insertion at most 350 ps and skew at most 80 ps, SRAM pins included (`make check-clock-tree`) | 12 of 12 trees; lclk skew at the SRAM lead 57.3 ps, rxclk 42.0 ps at SS; latest sink 343.9 ps (rxclk) | `narrow21_4` (55abf79) | PASS |
| Crossings, with the new Gray pointer `write_flit_gray` | 14 of 14 | `narrow21_4` (55abf79) | PASS |
| DRC, LVS, IR drop, power, equivalence, gate simulation | 3, 7, 2, 5, 6 and 24 items, all passing; 158.5 mW | `narrow21_4` (55abf79) | PASS |
| Routing, cells, utilization | 0 router markers; 63,947 cells, 69.6% | `narrow21_4` (55abf79) | PASS |
| Own checks: floorplan, SLVT share, scan shift, clock controllers in gate simulation with SS delays, edge bench copies | each passes, each failing copy fails | `narrow21_4` (55abf79) | PASS |
| Views against the block (`make views-check`), tolerance 2.0 ps | FAIL: `apb_pslverr` setup slack 2.02 ps larger in the SS model; every other port within 2.0 ps. With the last ECO stage of 14edf12 on that run's ECO database: PASS, largest gap 1.80 ps (`apb_pslverr`, SS) | `narrow21_4` (55abf79); `eco54_5` (14edf12) | open until one `make narrow-signoff` of 14edf12's flow, row in `signoff/pending` |
| `make narrow-signoff` exit status | 2 (the views check); 0 on the trial's build folder with the stages up to the flow's ECO kept from `narrow21_4`, which is not a release run | `narrow21_4` (55abf79); `eco54_5` (14edf12) | open until one run from a clean checkout of 14edf12's flow |

![release 2.1 layout](runs/layout_narrow.png)

The final database of run `narrow21_4`, drawn by `flow/picture.tcl` in `make
narrow-signoff`: spare groups green, clock cells red. The last ECO stage of
commit 14edf12 changes only the routes of the 15 strip nets (trial
`eco54_5`), whose picture was not kept; the release run of that flow
replaces this one. The usage map of the
placed database's global route is `runs/congestion_narrow_placed.png` (no
congested gcell), and the placed picture `runs/layout_narrow_placed.png`.

The layout flow is release 2.0's with `flow/sram_clocks.tcl` added, built by
`make narrow-signoff` (section Use).

## Release 2.0 (commit ce1de9f, cxl_arbmux_narrow, not signed off in one run, replaced by release 2.1)

`cxl_arbmux_narrow` is release 1.1's RTL on an outline 80% as wide as
release 1.0's, for a processor that carries twelve of these ports side by
side. The RTL is release 1.1's (`rtl/` with `eco/rtl.patch`), synthesized
afresh with release 1.0's settings. The layout is release 1.0's flow run with
`FLOW_DERIVATIVE=narrow` (`flow/narrow.mk`), which sets the die outline, packs
the replay pairs back to back, closes the gap between the SRAM bands and adds
64 spare groups. A last ECO stage on the routed database (`flow/eco_final.tcl`)
repairs hold, slew, far clock pins and resistive port nets, and routes only
the changed nets again. The floorplan document derives the outline, bands, macro
places, channels, pin spacing, grid and spares (section "Narrow derivative").

![release 2.0 layout](runs/layout_narrow20.png)

The final database of run `narrow20_3`, drawn by `flow/picture.tcl`: spare
groups green, clock cells red. The usage map of the placed database's global
route is `runs/congestion_narrow20_placed.png` (no overflow), and the placed
picture `runs/layout_narrow20_placed.png`, both from run `narrow20_2`.

Figures of release 2.0 from run `narrow20_3` (a clean clone built through the
flow's ECO at commit 3bba087, then `make narrow-signoff` at commit ce1de9f,
`runs/narrow20_3.rst`); release 1.0's from `signoff_5` (commit fc10d22)
and, for the clock trees and SLVT share, `signoff_4` (commit 8a712dd).

| Figure | Release 1.0 (run; `signoff_5` is commit fc10d22, `signoff_4` commit 8a712dd) | Release 2.0 (`narrow20_3`, commit ce1de9f) | Status in `narrow20_3` |
|---|---|---|---|
| Die width | 294.84 um (`signoff_5`) | 235.764 um, limit 235.9 um | closed: floorplan check |
| Die area | 44,102 um2 (`signoff_5`) | 35,266 um2, goal at most 35,282 | closed: goal passes |
| Utilization of the core | 55.3% (`signoff_5`) | 63.3% at the floorplan, 69.6% final | measured |
| Cells in the final database | 63,768 (`signoff_5`) | 64,138, of them 768 spare cells | measured |
| Wire length | 755,245 um (`signoff_5`) | 768,852 um | measured |
| Setup, func and capture, SS / TT / FF | +18.9 / +131.5 / +185.5 ps (`signoff_5`) | +12.9 / +128.6 / +188.6 ps | closed |
| Setup, shift, SS | +803.3 ps (`signoff_5`) | +792.2 ps | closed |
| Hold, func and capture, SS / TT / FF | +12.2 / +10.3 / +2.0 ps (`signoff_5`) | +15.3 / +11.1 / +5.0 ps | closed |
| Hold, shift, FF | +2.6 ps (`signoff_5`) | +5.2 ps | closed |
| lclk insertion and skew at SS | 259.9 to 313.9 ps, 54.0 ps (`signoff_4`) | 268.9 to 322.5 ps, 53.6 ps | closed: 12 of 12 trees |
| rxclk insertion and skew at SS | 294.9 to 311.0 ps, 16.2 ps (`signoff_4`) | 321.7 to 345.6 ps, 23.9 ps | closed, 4.4 ps under the 350 ps limit |
| Clock slew at TT | 36.6 ps (`signoff_5`) | 56.6 ps, limit 60 ps | closed |
| Signal slew | passes (`signoff_5`) | no pin over the limit | closed |
| Static IR drop, VDD / VSS | 1.40% / 1.63% (`signoff_5`) | 1.42% / 1.41% | closed |
| SLVT share | 1.9% (`signoff_4`) | 2.0% | closed |
| Power on the workload | 158.0 mW (`signoff_5`) | 158.4 mW | measured |
| Spare cells | none | 64 groups, 102.6 um2 (1.01% of the cell area), farthest cell 22.9 um from a group | closed: floorplan check |
| Equivalence with the fresh synthesis | pass (`signoff_5`) | pass, 6 of 6 | closed |
| Bench, gate simulation, coverage, mutants | pass (`signoff_5`) | 18 of 18, 24 of 24, 99.25% lines and 98.44% branches, 96.7% (control 100%) | closed |
| Throughput and latency | 64 GB/s each way, 4 and 5 cycles (`signoff_5`) | the same | closed |
| DRC, LVS, routing | clean (`signoff_5`) | clean | closed |

Passed in `narrow20_3`: the whole sign-off (SIGNOFF PASS in func, shift and
capture at SS, TT and FF), the outline (width, height, area), the floorplan and spare-cell
checks and their wider copy, equivalence with the fresh synthesis, the bench
and gate simulation, the clock trees (`make check-clock-tree`), the scan
shift simulation, the clock-controller simulations on the RTL and on the
netlist with the routed SDF at SS and FF, the SDC read-back, the views check
(largest difference 1.97 ps at `apb_pslverr`, against 2.0 ps), IR drop, DRC
and LVS, each own check with its failing copy. Hold at FF is +5.0 ps,
thicker than release 1.0's +2.0 ps.

Open: release 2.0 has no sign-off from one run. `narrow20_3` was made in two
steps, through the flow's ECO at commit 3bba087 and from there at commit
ce1de9f, whose stage keys kept every earlier stage, and `flow/port_nets.py`,
an input of the last ECO stage, has changed since.
Release 2.0's RTL has the three faults that release 2.1 repairs, and its
clock-tree check did not judge the SRAM clock pins.

Release 1.1 was also rebuilt once from an empty build folder (run
`signoff11_4`, a fresh clone of commit 0ed330a): the same SIGNOFF OPEN, and of
128 figures only the RTL simulation's wall time differs from `signoff11_3`.

## Targets and results of release 1.0

Figures from run `signoff_4` (`make signoff` on commit 8a712dd: sign-off
command, own scripts and views on the final database of `eco_3` as rebuilt by
`signoff_3`) unless another run is named.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Transmit throughput | 64.0 GB/s | 64.00 GB/s | `signoff_4` (commit 8a712dd), bench `workload` in sign-off's bench check |
| Receive throughput | 64.0 GB/s | 64.00 GB/s | `signoff_4` (commit 8a712dd), bench `workload` |
| Transmit latency (half-flit to its CRC at the PHY) | at most 6 cycles | 4 cycles on the RTL; the bench's bound also holds on the final netlist | `signoff_4` (commit 8a712dd), bench `lo_latency` and sign-off's gate-level simulation |
| Receive latency (elastic-buffer read to link layer) | at most 6 cycles | 5 cycles on the RTL; the bench's bound also holds on the final netlist | `signoff_4` (commit 8a712dd), bench `lo_latency` and sign-off's gate-level simulation |
| Setup at 1.0 GHz | slack at least 0 in every mode | +18.9 ps in func and capture at SS, +131.5 ps at TT, +185.5 ps at FF, +803.3 ps in shift; transmit CRC +135.6 ps, replay read to the PHY port +703.1 ps, elastic-buffer read into the receive CRC +117.5 ps (flow's report at SS) | `signoff_4` (commit 8a712dd), sign-off's slack check |
| Hold at FF and TT | slack at least 0 in every mode | +2.0 ps at FF in func and capture, +2.6 ps in shift, at least +10.1 ps at TT and +12.2 ps at SS | `signoff_4` (commit 8a712dd), sign-off's slack check |
| Skew and insertion delay of lclk and rxclk, controllers included | 80 ps and 350 ps | lclk 259.9 to 313.9 ps (skew 54.0 ps) at SS and 172.2 to 210.5 ps (38.3 ps) at FF, rxclk 294.9 to 311.0 ps (16.2 ps) at SS, 12 of 12 trees pass in func, shift and capture; port-register skew of lclk 23.4 ps at SS against 50 ps, clock slew 36.6 ps against 60 ps | `signoff_4` (commit 8a712dd), `make check-clock-tree` and sign-off's clocks check |
| Outline | 2:1 at 50% starting utilization | die 294.84 x 149.58 um (44,102 um2, goal at most 44,103), core 290.52 x 145.26 um | `signoff_4` (commit 8a712dd), sign-off's placement check and goal |
| Placed cells | about 50,000 | 50,616 after placement (with 547 tie cells); 63,768 in the final database with the clock trees and hold buffers | placement of commit e3045e0; `signoff_4` (commit 8a712dd) |
| Utilization | starts at 50% | 51.6% after placement, 55.3% of the core in the final database | placement of commit e3045e0; `signoff_4` (commit 8a712dd) |
| SLVT share | at most 28% | 1.9% of 63,768 cells | `signoff_4` (commit 8a712dd), `make check-final` |
| Pins, layers, macro orientation | north, south and west edges, M1 to M7, R0 and MY | passes | `signoff_4` (commit 8a712dd), `make check-final` |
| Static IR drop | 2% per rail | 1.40% on VDD and 1.63% on VSS | `signoff_4` (commit 8a712dd), sign-off's ir check |
| DRC and LVS | clean | DRC clean, LVS clean, no router violation | `signoff_4` (commit 8a712dd) |
| Power on the workload | reported | 158.0 mW at 1.0 GHz, TT (the breakdown of `signoff_2`, whose total was the same, put 111.0 mW of it in the SRAMs) | `signoff_4` (commit 8a712dd), sign-off's power check |
| Scan shift through every chain | every chain gives its input back | 16 of 16 chains (149 to 721 flops) on the final netlist | `signoff_4` (commit 8a712dd), `make sim-scan-shift` |
| Clock-controller simulation | two pulses 1.0 ns apart, no pulse shorter than half a period | 42 of 42 checks on the RTL; on the final netlist 84 of 84 at zero delay and 90 of 90 with the routed delays of SS and of FF; pulses exactly one source period apart; shortest switchover pulse 0.5065 ns (lclk) and 0.5033 ns (rxclk) at SS, 0.5017 and 0.5004 ns at FF | `signoff_4` (commit 8a712dd), `make sim-occ sim-occ-netlist sim-occ-netlist-sdf` |
| Hand-off views | GDS, LEF, Liberty at SS, TT and FF, netlist, SPEF, SDC per mode | built by `make views`; 4,269 pins match the DEF, model port timing within 1.51 ps of the routed block; each standalone SDC read back in `sta` on the delivered netlist and SPEF times the same 52,378 (func), 13,565 (shift) and 52,381 (capture) endpoint checks as the routed block, every slack equal | `signoff_4` (commit 8a712dd), `make views views-check views-sdc-check` |
| Gate-level simulation | every bench test on both netlists | 20 of 20 items | `signoff_4` (commit 8a712dd), sign-off's gatesim check |
| Coverage | 90% lines and branches | 99.2% and 98.4% | `signoff_4` (commit 8a712dd), sign-off's coverage check |
| Mutants | 26 of 30, 14 of 20 control | 29 of 30, 20 of 20 | `signoff_4` (commit 8a712dd), sign-off's mutants check |

Closed: every target above, in every mode at every corner that the
specification names. Open: no row of release 1.0 on the pending list. Weaknesses that stay
listed: the one surviving mutant of the sign-off (an inverted test enable of
the APB status-copy clock gate, which lets `status_copy` sample the snapshot
while it changes, a torn read that a zero-delay bench at the ports cannot
show; `make sim-snapshot-hold` fails on it, verification document, section
"Mutation check"), the notes that sign-off prints on what it leaves
out (`runs/signoff_4.rst`), what the routed SDF simulation cannot annotate
(clocking document), and a hold margin of only +2.0 ps at FF.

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
hand-off views with their checks (`make views views-check views-sdc-check`). Each stage saves
its database under `build/flow` and is redone only when the content of its
inputs changes. `make gds FLOW_ECO=0` takes the routed database without the
ECO.

`make views` writes the hand-off views of the final database into
`build/views`: the GDS, the LEF abstract, the netlist with and without the
physical cells, the SPEF, standalone SDC for func, shift and capture, and a
Liberty timing model at SS, TT and FF, each written in a session of its own.
`make views-check` holds the abstract's pins to the routed DEF and each
model's port timing to the routed block, and `make views-sdc-check` reads each
standalone SDC back in `sta` on the delivered netlist and SPEF and holds every
endpoint's slack to the routed block's under the project's own constraints
(doc/integration.rst).
`make model` runs the Murphi models (outside CI, needs the `rumur` package)
and `make bench` the bench alone.

Release 1.1 is built by `make eco-signoff` at its own commit, 8c77075. At
later commits `build/eco/src` also takes release 2.1's patches, so these targets
would lay out release 2.1's repairs as an ECO on release 1.0's database,
which no release uses; they stay in the tree outside CI. At commit 8c77075,
`make eco-signoff` builds release 1.0's final
database as `make signoff` does, applies the RTL and testbench patches of
`eco/` to a copy of the sources (`make eco-src`), synthesizes the patched RTL
(`make eco-synth`), derives the change list from both RTL trees and both
netlists and proves every changed register input equal to the patched
netlist with ABC (`make eco-plan`), adds and places the new cells on release
1.0's final database (`make eco-place`), routes the changed nets
(`make eco-route`), repairs the timing of the ECO's own cells on the
extracted wires and routes what the repair changed (`make eco-repair`),
finishes the database by release 1.0's own rules
(`make eco-gds`, into `build/eco/flow`), and runs the whole sign-off of
`signoff/cxl_arbmux_eco.toml` with `--record` and the own scripts and views
on the ECO database, with `make eco-cone-check`, whose picture `make eco-picture` draws into
`runs/layout_eco.png`. `make eco-function-ci` runs the patched bench on the
patched RTL (at later commits release 2.1's) and `make eco-bench-v10-fail`
runs it on release 1.0's RTL, where its two new runs must fail; both are part
of `make ci`.

Release 2.1 is built by `make narrow-signoff`. It runs release 1.0's stages
with `FLOW_DERIVATIVE=narrow` into `build/narrow/flow`, from the fresh
synthesis of the patched RTL (`rtl/` with `eco/rtl.patch`,
`eco/rtl21.patch` and `eco/rtl21_link_down.patch`) to GDS with the last ECO stage `5_4_eco` before
the fill, then the whole sign-off of
`signoff/cxl_arbmux_narrow.toml` with `--record`, and beside it the own
scripts and the views with their checks on that database
(`build/narrow/views`, log in `build/signoff/narrow_views.log`), with the usage map of the
placed database (`make narrow-congestion`) and the floorplan check with its
wider copy (`make narrow-check-floorplan narrow-check-floorplan-fail`).
`make narrow-place` and the other `narrow-` targets stop at one stage.
`make edge-bench` runs the derivative's extra bench, `make edge-bench-fail`
its failing designs of releases 1.0 and 1.1, `make edge-bench-v20-fail`
release 2.0's RTL, where the three cases of the first repairs must fail, and
`make edge-bench-v21-fail` release 2.1's RTL without
`eco/rtl21_link_down.patch`, where the three link-down cases must fail; all
four are part of `make ci`. `make sim-snapshot-hold`, one of the own checks in
`make ci`, holds the APB status snapshot around each load of `status_copy`
inside the design, and its copy with the status-copy gate held open must
fail.

`build/` is a link to a folder under `/var/cache`, made by hand and never
committed, so every run starts from the committed files.

## Tools

The project needs the machine's `signoff` command, which is its sign-off (only
SIGNOFF PASS is signed off), OpenROAD with OpenROAD-flow-scripts in
`$FLOW_HOME`, Yosys with `read_slang`, Verilator, Icarus Verilog, KLayout,
Python 3, GNU patch and, for `make model`, rumur. The kit is ASAP7 as installed with the
flow. The own scripts check only what `signoff` does not measure: clock skew
and insertion delay with the SRAM clock pins, the floorplan and pin rules, the
SLVT share, the scan shift, the clock controllers, the four-state reset and
the hold of the APB status snapshot around each load of its `pclk` copy,
which a bench at the ports cannot see. One own check stands
in where `signoff` cannot serve the design, with a row starting `tool:` in
`signoff/pending`: on the ECO database its equivalence check cannot decide the
two CRC units' contribution registers and the receive checks behind them,
because the patched RTL's synthesis builds the 512-bit XOR trees differently
from release 1.0's; `make eco-cone-check` (`eco/cone_check.py`) holds every
register whose next state the patch leaves alone to release 1.0's input cone,
gate by gate, and fails on a change list with no register in it.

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
| `signoff/` | The sign-off configurations of release 1.0, release 1.1 and the narrow derivative, the locked limits and the pending list |
| `eco/` | The RTL and testbench patches of release 1.1, release 2.1's RTL repairs (`eco/rtl21.patch`, `eco/rtl21_link_down.patch`), and release 1.1's ECO stage on release 1.0's database |
| `scripts/`, `tests/` | Own simulations and checks, and their inputs; `tests/edge/` holds the derivative's extra bench |
| `doc/` | The specification and the other documents |
| `runs/` | The run table, run records and layout pictures |
