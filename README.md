# Naranjilla-COR

Naranjilla-COR is the four-channel coded-pulse correlator and detector of an
APD lidar receiver, one flat block (`naranjilla_cor`) in IHP SG13G2. Each
channel captures a 2,048-sample window after every shot trigger into one of
two window SRAMs, rescales the code's coefficients for clipped chips,
correlates the previous shot at two lags a cycle, and reports range bins
above an adaptive background threshold on a 64-bit valid/ready return
stream. APB registers, memory BIST and an IEEE 1149.1 TAP are shared. The
block has 16 SRAMs and about 112,000 synthesized cells.

It comes in two grades with the same function, registers, pins, outline and
supply taps. The 125 MHz block is release 1.3 (base layers) and release
1.3.1, its first metal revision (a data-lost interrupt). The 150 MHz grade,
for a 600 MS/s ADC, is release 1.4: new base layers from release 1.3.1's
RTL with `clk_smp` at 6.667 ns, each channel's logic placed west to east in
the order of its data flow, and useful skew on the SRAM reads.

![release 1.4, the 150 MHz grade: standard cells by unit, in data-flow order along each channel's band](runs/placement_g150.units.png)

The picture is the final placement of release 1.4 by unit (`make
RELEASE=1.4 views`); the routed layout is `runs/layout_g150.png` and the
global route's usage `runs/congestion_g150.png`. Release 1.3.1's metal
revision is drawn in `runs/eco_r131.png`.

The synthesis, place-and-route, simulation and equivalence tools are named
in `tools/README.rst`; the rest of the project speaks of them by their step.

## Status

Release 1.4, the 150 MHz grade, is the layout `g150-12`, built by commit
1d2efc5: new base layers from release 1.3.1's RTL with `clk_smp` at 6.667 ns
(`constraints/g150`, `flow/g150_settings.tcl`). In a fresh clone of 1d2efc5
with `build/` empty and the locked files beside it, `make RELEASE=1.4
signoff SIGNOFF_FLAGS=--record` (`signoff-16`) ends in **SIGNOFF PASS** with
29 checks of `signoff/naranjilla_cor_g150.toml`, the lock included, and
all ten of release 1.3's own checks passed in the same run, each after its twin failed (floorplan, scan shift, reset-x, layout, load, EM, idle, region share, SRAM registers, spares). `signoff run signoff/naranjilla_cor_g150.toml --release`
(`release-8`) in the same clone ends in **SIGNOFF PASS** with 30 checks, the lock and the record (47 of 47 figures equal to `signoff-16`'s) included. In the same clone, `make
release-digests` rebuilt releases 1.3 and 1.3.1 (`route-14` and `eco-9`)
with the GDS digests of their release runs (`route-14` f6fd5402 and `eco-9` 5a0a7c92, each check after its twin failed). CI (`bash .ci/run`
in a fresh clone with an empty HOME) passed on 8aa72dd (`ci-2`, `runs/ci.rst`) in 2,215 s, over its 30-minute aim, with release 1.4's function checks, flow through detailed routing and the GDS, its flow checks with their twins (the flow gate judging overflow, with no pending row for release 1.4), the early sign-off and the final netlist's equivalence, and the lock and design checks of releases 1.3.1 and 1.3; it passed on 45a1671 too (`ci-1`), and on c4cd0f9 in 1,005 s on an earlier machine.

Release 1.4 meets every aim of its job but one: its full-load power is
209.63 mW against the aim of 208.2 mW (release 1.3.1's 173.52 mW scaled by
150/125), after three attempts; the 165 delay cells that carry the SRAM
reads' useful skew draw 1.42 mW of it (150 MHz grade below).
An earlier run of the same flow (`signoff-15`, commit d8c1745) passed
sign-off but failed the layout check's one insertion target (0.165 ns
between the flop groups against 0.15 ns); commit 1d2efc5 balances the
ungated branch in the ECO.

Releases 1.3 and 1.3.1 are unchanged: `make RELEASE=1.3` and the default
build them as before, and every grade setting is unset there. Release
1.3.1 is the layout `eco-9`, built by commit 48168a8 and signed off in
`signoff-14` and `release-7`; release 1.3 is `route-14` (`signoff-12`,
`release-6`). Release 1.3's one aim missed stays in `signoff/pending`: its
final global route after the tree left one gcell edge one track over its
adjusted capacity, which release 1.3.1 keeps with the base layers. The
grade has no overflow, and its flow gate fails on any.

The block is signed off for supply electromigration in every release.
Figures below come from the runs named with them. The README's figures
were last brought up to date at the commit that changed this file.

## Targets and results

The specification's targets, each release with its own run's figures:
release 1.3 from `signoff-12` (layout `route-14`), release 1.3.1 from
`signoff-14` (`eco-9`) and release 1.4 from `signoff-16` (`g150-12`), with
the own checks of the same runs. Where release 1.4's limit differs, it is
given in the row.

| Target | Limit | Release 1.3 | Release 1.3.1 | Release 1.4 |
|---|---|---|---|---|
| shot period at `LAGS` = 2 | at most 1,100 cycles | 1,100 | 1,100 | 1,100 (bench at 6.667 ns) |
| outline | die 5,225,000 to 5,340,000 um2, aspect 1.48 to 1.52 | die 2,821.44 x 1,890.00 um (5,332,522 um2, 1.493:1) | the same | the same, core 2,801.28 x 1,867.32 um held |
| bench on RTL and netlists | every run passes | 12 of 12 on RTL; 24 of 24 on both netlists | the same, with `lost`, `fifo_edge` and `scan_toggle` | the same at 6.667 ns (17 of 17 bench items) |
| mutants | 26 of 30, 14 of 20 in control | 29 of 30 (96.7%), 18 of 20 (90.0%) | the same | the same |
| coverage | 90% of lines and branches | lines 100%, branches 99.7% | 100%, 100% | 100%, 100% |
| setup at the slow corner (1.08 V, 125 C) | no negative slack (1.4's aim +0.33 ns in func and mbist) | +1.167 ns func and mbist, +1.380 ns shift | +1.167, +1.387 ns | +0.552, +1.077 ns |
| hold at the fast corner | no negative slack (1.4's aim +0.10 ns) | +0.151 ns | +0.151 ns | +0.155 ns |
| slew, load, fanout, port buffers | Liberty and SDC | no violation | no violation | no violation |
| clock checks | sign-off's `clocks` | passed | passed | 33 of 33, the delay cells' clock pins included |
| DRC and LVS (kit decks) | no marker, every pin on its net | 0 markers, LVS clean | the same | the same |
| clock-domain crossings | every crossing through its synchronizer | 14 of 14 | 15 of 15 | 15 of 15 |
| starting utilization | 62% | 62.0% | (base layers) | 61.9% in the held outline |
| supply taps | 3 + 3 north, 2 + 2 south, TopMetal2 | as required | the same | the same |
| scan chains | 8, within 10% | 8 of 2,308 to 2,314 flops | the same, 13 new flops off them | 8 of 2,313 to 2,314 flops, 213 spare flops and the data-lost request flops off them |
| scan shift through every chain | every bit out as shifted in | 8 of 8, 34 lockup latches | the same | 8 of 8, 27 lockup latches |
| no control output unknown after reset | none | none from 25.3 ns | the same | none from 25.3 ns; `ID` 0x4E43_0101 and IDCODE 0x2C0A_5001 read |
| static IR drop | at most 1.6% | 0.297% at 173.43 mW | 0.297% at 173.52 mW | 0.333% at 209.63 mW |
| IR drop, BIST load at its peak element | same | 0.195% at 58.36 mW | 0.195% at 58.43 mW | 0.220% at 71.23 mW |
| EM of wires at 1.25 x peak current | half the kit's limit | 0.470 of it | 0.470 | 0.607 |
| EM of vias, same | half the kit's limit per via | 0.086 of it | 0.086 | 0.118 |
| idle power | at most 15% of full load | 6.19% | 6.23% | 6.32% (11.74 mW in standard cells) |
| clock trunk width | twice minimum | 11 trunk nets | the same | 6 trunk nets to the four gates and the ungated branch at 2 x minimum width and spacing |
| utilization by region | bands at most 85% | at most 81.7% | the same | bands and unit boxes at most 82.6% |
| one insertion target for clk_smp | flop groups within 0.15 ns | 0.138 ns slow, 0.078 ns fast | the same | 0.071 ns slow, 0.060 ns fast |
| global route after the clock tree | no overflow | **missed**: 1 track (pending) | the same (base layers) | 0 |
| equivalence, final netlist with RTL | proved | proved | proved | proved |

## 150 MHz grade: the aims of release 1.4

The grade's plan is in `doc/spec.rst` (150 MHz grade), its review in
`doc/design_review.rst` (cases P1 to P17), its trials in
`runs/g150_trials.rst` (`g150-0` to `g150-11`) and the chip team's notes in
`doc/integration.rst` (150 MHz grade). Each channel's band runs west to east
as the data moves: capture and the window SRAMs, the channel's own box
(window wrappers, channel registers, tracker and coefficient logic), the
correlator over the band and a channel block opened after the coefficient
SRAM, the bins, background, threshold and peak picker beside the background
SRAM, which moved to the east of the row, and the front end with the
result FIFO at the east end by the merger. No RTL changed. The SRAM reads
meet 6.667 ns by useful skew: the window and background SRAMs' data-out
flops take their clock through a delay cell, about 0.6 ns late.

| Aim | Measured | Run |
|---|---|---|
| `signoff run` of the grade's configuration passes, and release 1.3's own checks pass in the same run | SIGNOFF PASS (29 checks); all ten own checks pass, each after its twin failed | `signoff-16` |
| setup at the slow corner at least +0.33 ns in func and mbist, positive in shift | +0.552 ns func and mbist, +1.077 ns shift | `signoff-16` |
| hold at the fast corner at least +0.10 ns | +0.155 ns (+0.253 typical, +0.398 slow) | `signoff-16` |
| no global-route overflow after the clock tree | 0 in the route stage's final global route (`runs/congestion_g150.png`) | `g150-12` |
| the worst paths of each class with their wire, against the plan | every class within its planned distance but the peak picker's echo to the tracker, planned long (`runs/path_classes_g150.txt` against `runs/path_classes_route14_g150.txt`; sign-off's worst paths in `runs/paths_g150.txt`) | `g150-12` ECO stage; `signoff-16` |
| full-load power at most 208 mW | **missed**: 209.63 mW (flops 125.94, clock 35.18 of which 1.42 in the delay cells, logic 24.58, SRAMs 23.94); the attempts: the release layout, power recovery in the ECO (209.39 mW, setup down to +0.25 ns in the flow's timer), a looser tree with four flops a delay cell (211.07 mW) | `signoff-16`; trials `g150-9`, `g150-10` |
| idle ratio at most 15% | 6.32% (11.74 mW in standard cells) | idle-power check, `signoff-16` |
| IR and EM pass at the new load; trunks at twice minimum width | IR 0.333%; EM 0.607 on wires, 0.118 on vias; 6 trunk nets to the four gates and the ungated branch at 2 x minimum width and spacing | `signoff-16` and its EM and layout checks |
| starting utilization 62% in the same outline; bands at most 85% | 61.9%; bands and unit boxes at most 82.6% | floorplan and layout checks, `signoff-16` |
| spares within 2% and 150 um, twelve revision bits and their partners | 1.38% of the standard-cell area (107 clusters), every covered cell within 144.7 um; 12 of 12 revision bits with their partners, `ID[7:0]` 0x01 and IDCODE[31:28] 0x2 | spare check, `signoff-16` |
| bench on the RTL and both netlists at 6.667 ns; coverage 90%; mutants; equiv and rtl; crossings; DRC, LVS and antenna | 17 of 17 bench items, 24 of 24 gate-level runs; lines and branches 100%; mutants 96.7% and 90.0% in control; equiv 6 of 6, rtl 6 of 6; crossings 15 of 15; DRC 0 markers, LVS clean, antenna clean | `signoff-16` |
| releases 1.3 and 1.3.1 rebuild with their digests | `route-14` f6fd5402 and `eco-9` 5a0a7c92, each check after its twin failed | `make release-digests` in `signoff-16`'s clone |

| Figure | Release 1.3.1 (`eco-9`, `signoff-14`, 8 ns) | Release 1.4 (`g150-12`, `signoff-16`, 6.667 ns) |
|---|---|---|
| setup, func and mbist, slow / typical / fast (ns) | +1.167 / +2.066 / +2.505 | +0.552 / +1.416 / +1.912 |
| setup, shift, slow / typical / fast (ns) | +1.387 / +4.098 / +5.573 | +1.077 / +3.352 / +4.567 |
| hold, every mode, fast / typical / slow (ns) | +0.151 / +0.259 / +0.440 | +0.155 / +0.253 / +0.398 |
| full-load power (mW) | 173.52 (flops 104.96, clock 27.42, logic 21.18, SRAMs 19.96) | 209.63 (flops 125.94, clock 35.18, logic 24.58, SRAMs 23.94) |
| static IR drop, full load | 0.297% | 0.333% |
| BIST load and its drop | 58.43 mW, 0.195% | 71.23 mW, 0.220% |
| EM, worst wire / via share of half the limit | 0.470 / 0.086 | 0.607 / 0.118 |
| idle ratio | 6.23% | 6.32% (11.74 mW in standard cells) |
| worst path wire, by class (flow's timer; slack at the release's own period, repeaters and wire in ns, start to end in um) | SRAM reads at the pin; sample to taps +1.259, 0.57, 1,711; adder trees +1.176, 0.08, 1,583; coefficients +1.087, 1.34, 1,378; bins to background +0.948, 3.75, 2,186; echo to tracker +1.920, 0.80, 1,029; channel to merger +2.150, 2.62, 1,291; crossings +1.218, 2.34, 1,157; other +1.053, 4.45, 2,938 | SRAM reads at the pin; sample to taps +1.007, 0.05, 902; adder trees +0.583, 0.02, 640; coefficients +0.876, 1.13, 435; bins to background +0.718, 1.22, 530; echo to tracker +0.851, 1.58, 1,556; channel to merger +0.802, 1.40, 120; crossings +0.965, 1.28, 1,062; other +0.682, 1.07, 2,193 |
| global-route overflow after the tree (tracks) | 1 (base layers) | 0 |
| placed cells (fill excluded) / synthesized | 133,748 / 112,408 | 134,218 / 112,188 |
| utilization of the core | 71.1% | 71.3% |
| spares: clusters, area, reach | 144 clusters, 1.87%, 136.9 um (209.6 um for those left after the revision) | 107 clusters, 1.38%, 144.7 um |

## Metal revision 1: the aims of release 1.3.1

Release 1.3.1 changes the function in the metal and via layers alone
(`doc/spec.rst`, Metal revision 1; `doc/interface.rst`, Global registers and
Data lost). The ECO stage (`flow/r131_eco.tcl`) applies the hand-written
patch `eco/r131_patch.tsv` to `route-14`'s final database and routes only the
nets whose pins it changed, below Metal5, with the wiring of every net on
Metal5 and above and of every clock net held as it is. The trials are in
`runs/r131_eco.rst`, the review in `doc/design_review.rst` (Metal revision
1), and the chip team's notes in `doc/integration.rst` (Metal revision 1).

| Aim | Measured | Run |
|---|---|---|
| base layers of `route-14` unchanged, no cell added, removed, moved or resized | `[frozen]` passes: base layers, ports, pins, pin order, outline, and Metal5, Via4, TopMetal1, TopVia1, TopMetal2 and TopVia2 with 0 changes each; the comparison with `route-14` finds 0 cells added, removed, moved or resized; sign-off's netlist figures count 3 cells added and 3 removed, the three revision ties whose outputs now drive and the three left open, in the same places | `signoff-14` frozen; eco comparison |
| masks that change, from the two GDS | Metal1, Via1, Metal2, Via2, Metal3, Via3 and Metal4; every other layer and the 253,129 placed cells and macros unchanged | eco comparison, `eco-9` (`doc/integration.rst`) |
| ECO-1 and ECO-2 on the RTL, the new synthesized netlist and the final netlist | bench 12 of 12 runs on the RTL (`lost`, `fifo_edge` and `scan_toggle` among them) and 24 of 24 runs on both netlists; `ID` 0x4E43_0101, IDCODE 0x2C0A_5001 | `signoff-14` bench, gatesim |
| equiv and rtl prove | equiv 6 of 6, rtl 6 of 6 | `signoff-14` |
| mutants reach the new logic; coverage at least 90% | 29 of 30 (96.7%), 18 of 20 in control (90.0%); lines 100%, branches 100% | `signoff-14` |
| setup at the slow corner at least +1.0 ns in every mode | +1.167 ns func and mbist, +1.387 ns shift; the new logic's worst +3.15 ns in the flow's timer | `signoff-14`; `eco-9` |
| hold at the fast corner at least +0.112 ns | +0.151 ns; the new logic's worst +0.179 ns in the flow's timer | `signoff-14`; `eco-9` |
| no slew, load or fanout violation, the leaves that took new flops included | none (28 of 28 items) | `signoff-14` electrical |
| DRC, LVS and antenna clean | 0 markers, LVS clean, no antenna violation | `signoff-14` |
| crossings pass with the new one | 15 of 15, the request and acknowledge synchronizers of spare flops included | `signoff-14` crossings |
| full-load power at most 174.10 mW | 173.52 mW (flops 104.96, clock tree 27.42, SRAMs 19.96) | `signoff-14` |
| idle ratio at most 15% | 6.23% (9.57 mW in standard cells) | idle-power check, `signoff-14` |
| IR and EM pass | IR 0.297% (3.56 mV); EM wires 0.470, vias 0.086 of half the limit | `signoff-14` and its EM check |
| every other own check and locked goal | all twelve own checks pass, each after its twin failed: floorplan (268 spare flops off the chains on the placed DEF; 275 spare and 13 used spare flops off the chains on the final DEF), scan shift (8 of 8 chains, 34 lockups), reset-x, layout (insertion spread 0.138 ns, bands 81.7%), load (BIST 58.43 mW), EM, idle, region share (97.6% to 98.0%), SRAM registers, spares (the patch's 153 pins on their nets, every unused spare tied), the comparison with release 1.3 and the base GDS digest; the flow gate names its 275 unclocked pins as spare flops, so its pending row is gone; every locked goal passes | `signoff-14` and its own checks |
| the new logic's worst paths with their wire | setup: channel 3's drop register to the request's pending flop across 2.3 mm, +3.15 ns; hold: the acknowledge synchronizer's two flops, +0.179 ns (`runs/paths_eco9.txt`) | `eco-9` |

| Figure | Release 1.3 (`route-14`, `signoff-12`, `release-6`) | Release 1.3.1 (`eco-9`, `signoff-14`, `release-7`) |
|---|---|---|
| setup, func and mbist, slow / typical / fast (ns) | +1.167 / +2.066 / +2.505 | +1.167 / +2.066 / +2.505 |
| setup, shift, slow / typical / fast (ns) | +1.380 / +4.093 / +5.577 | +1.387 / +4.098 / +5.573 |
| hold, every mode, fast / typical / slow (ns) | +0.151 / +0.259 / +0.440 | +0.151 / +0.259 / +0.440 |
| full-load power (mW) | 173.43 | 173.52 |
| spare cells used / left, flops | none / 288 | 13 / 275 |
| spare cells used / left, gates | none / 1,872 | 34 / 1,838 (nand2 10, nor2 8, inv 5, buf 5, a22oi 2, a21oi 2, mux2 1, nand4 1) |
| clusters untouched | 144 | 132 |
| reach of the spares left, worst kind (um) | 136.9 | 209.6 (`a22oi`, round the APB) |
| cells added, moved or resized | none | none (sign-off's netlist figures: 3 added, 3 removed, the revision ties) |
| nets rerouted | none | 148: 126 that the patch changed and 22 neighbours moved below Metal5 |
| masks changed | none | Metal1 to Metal4, Via1 to Via3 |
| static IR drop, full load | 0.297% | 0.297% (3.56 mV) |
| EM, worst wire / via share of half the limit | 0.470 / 0.086 | 0.470 / 0.086 |
| idle ratio | 6.19% | 6.23% |
| global-route overflow after the tree (tracks) | 1 | 1 (base layers unchanged) |

## Spare cells and revision bits: the aims of release 1.3

Release 1.3 keeps the outline, pins, taps, SRAM rows, channel regions and
bench of release 1.2. Its only RTL change drives `ID` bits 7:0 and IDCODE
bits 31:28 from tie cells behind wrappers instead of constants. The layout
adds spare-cell clusters and a partner of the other value beside each
revision tie cell (`doc/spec.rst`, Floorplan, Spare cells and Metal
revision). The trials are in `runs/spares.rst`, and the chip team's notes
in `doc/integration.rst` (Spare cells, Revision bits).

| Aim | Measured | Run |
|---|---|---|
| spare cells at most 2% of the standard-cell area | 42,626 um2, 1.87% of 2,280,679 um2 (144 clusters of 20 cells, the spare clock gate and its tie); the spare clock's tree adds 203 buffers and 3,796 um2, 2.04% with it | spare check, `route-14` |
| every kind of the mix within 150 um of every cell of the control units | worst 136.9 um over 19,326 cells; the twin without the cluster that alone covers most leaves 225 cells beyond | spare check, `route-14` |
| inputs tied, outputs open, none on a clock tree or chain without a reason | every input on its cluster's tie nets, every output open, 288 spare flops off the chains; the flops hang below one clock gate on `tck` with its enables tied low, because a flop with a tied clock pin is an unclocked register to the timer | spare check, `route-14` |
| structure, equivalence, LVS and power pass with the spares | pass, no entry needed | `signoff-12` |
| each revision bit on its own cell with a partner of the other value, a change in the lowest layers | 12 of 12, partners at the same x in the next row, output pins 2.65 um apart on one Metal2 track; seven bits routed on Metal1, Via1 and Metal2 alone near the pair, five with Via2 and Metal3 too | spare check, `route-14` |
| `ID` and IDCODE read as before on RTL, synthesized and final netlists | 0x4E43_0100 and 0x1C0A_5001; the locked bench passes unchanged | `signoff-12` bench and gatesim |
| setup at the slow corner at least +1.0 ns in every mode | +1.167 ns func and mbist, +1.380 ns shift | `signoff-12` |
| hold at the fast corner at least +0.112 ns | +0.151 ns | `signoff-12` |
| full-load power at most 174.10 mW, the spares' share reported | 173.43 mW; spare cells 0.001 mW, the spare clock's tree 0.0005 mW, the `tck` tree 0.091 mW (0.050 in `route-13`) | `signoff-12` |
| idle ratio at most 15% | 6.19% (9.50 mW in standard cells) | idle-power check, `route-14` |
| no global-route overflow after the tree | **missed**: one gcell edge on Metal3 at (1,044.0, 1,116.0) um, one track over its adjusted capacity, raw tracks free; six attempts left one to three tracks at the west corners of the coefficient SRAMs (`runs/spares.rst`) | flow, `route-14` |
| each channel at least 97% in its region | 97.6% to 98.0% | region share check, `route-14` |
| every SRAM data-out register within 150 um of its pin, and every read pin captured | worst 20.8 um; all 32 read pins of each of the 16 macros captured by one flop each, and the new twin (one capture flop's D on its own Q net) fails | SRAM register check, `route-14` |
| congestion picture from the final global route | markers from the route stage's own table of its final route (`route/overflow_final.tsv`), one marker | `runs/congestion_route14.png` |
| every other own check and locked goal | all ten own checks and every locked goal pass; the floorplan check counts the spare flops off the chains apart, the layout check's insertion spread is 0.138 ns of 0.15 at the slow corner, and the bands reach 81.7% of 85% | `signoff-12` and its own checks |

| Figure | Release 1.2 (`route-13`, `signoff-11`, `release-5`) | Release 1.3 (`route-14`, `signoff-12`, `release-6`) |
|---|---|---|
| setup, func and mbist, slow / typical / fast (ns) | +1.242 / +2.080 / +2.504 | +1.167 / +2.066 / +2.505 |
| setup, shift, slow / typical / fast (ns) | +1.710 / +4.274 / +5.684 | +1.380 / +4.093 / +5.577 |
| hold, every mode, fast / typical / slow (ns) | +0.147 / +0.247 / +0.412 | +0.151 / +0.259 / +0.440 |
| full-load power (mW) | 173.28 | 173.43 |
| of which flops / clock tree / SRAMs / logic (mW) | 104.58 / 27.50 / 19.96 / 14.83 | 104.79 / 27.33 / 19.96 / 14.70 |
| of which repair buffers / hold buffers / spares (mW) | 5.20 / 0.80 / none | 5.51 / 0.71 / 0.001 |
| spare cells, area | none | 144 clusters, 2,882 cells, 42,626 um2 (1.87%); with the spare clock's tree 46,422 um2 (2.04%) |
| clock tree cells (flow, spare clock's tree included) | 3,113 | 3,388, of which 203 below the spare clock gate |
| routed wire length (m, sign-off) | 7.89 | 8.03 |
| buffers (delay cells included) / inverters (final DEF) | 18,982 / 17,550 | 19,410 / 18,044 |
| global-route overflow after the tree (tracks) | 0 | 1 |
| static IR drop, full load | 0.300% | 0.30% (3.56 mV) |
| IR drop, BIST peak | 0.204% | 0.195% at 58.36 mW |
| EM, worst wire / via share of half the limit | 0.517 / 0.089 | 0.470 / 0.086 |
| idle ratio | 6.30% | 6.19% |
| SRAM data-out register, worst distance from its pin (um) | 26.2 | 20.8 |
| channel cells in their regions (final) | 97.7% to 98.0% | 97.6% to 98.0% |

## SRAM registers, tree and power: the aims of release 1.2

Release 1.2 keeps the RTL, outline, pins, taps, channel regions and bench of
release 1.1. Every SRAM data-out register is placed in the rows outside its
macro's pin edge, and the clock tree's leaves aim at 0.12 ns of slew so that
they fill to the fanout limit (`doc/spec.rst`, Floorplan, SRAM interface
registers, and Clocking, Tree size). The trials are in `runs/sram.rst`.

| Aim | Measured | Run |
|---|---|---|
| every SRAM data-out capture register within 150 um of its pin, final DEF, own check with a failing twin | worst 26.2 um (`route-10`: up to 1,209 um at global route); address, data-in and enable flops reported, up to 909, 1,764 and 943 um, with reasons in `runs/sram.rst` | SRAM register check, `route-13` |
| full-load power below 174.10 mW | 173.28 mW (`route-10`: 179.11 mW); by class and unit before and after in `runs/power.rst` | `signoff-11` |
| idle ratio at most 15% at its peak window | 6.30% (9.65 mW in standard cells) | idle-power check, `route-13` |
| tree cells within 5% on two placements a small netlist change apart | 3,113 against 3,127 and 3,192 (0.4% and 2.5%), and 3,113 on `route-13`; `route-9` and `route-10` were 17.5% apart | `sram-10`, `sram-10s`, `sram-10t` |
| clock-tree power against `route-8`'s 28.52 mW | 27.50 mW (`route-10`: 31.10 mW) | `signoff-11` |
| setup at the slow corner at least +0.8 ns in every mode | +1.242 ns func and mbist, +1.710 ns shift | `signoff-11` |
| hold at the fast corner at least +0.112 ns | +0.147 ns | `signoff-11` |
| no global-route overflow after the tree | 0 | flow, `route-13` |
| each channel at least 97% in its region | 97.7% to 98.0% placed and final | region share check, `route-13` |
| every other own check and locked goal | all nine own checks and every locked goal pass (`route-13` had failed the layout check's trunk width at the `clk_smp` pin) | `signoff-11` and its own checks |

| Figure | Release 1.1 (`route-10`, `signoff-8`, `release-3`) | Release 1.2 (`route-13`, `signoff-11`, `release-5`) |
|---|---|---|
| setup, func and mbist, slow / typical / fast (ns) | +0.971 / +2.154 / +2.583 | +1.242 / +2.080 / +2.504 |
| setup, shift, slow / typical / fast (ns) | +1.541 / +4.261 / +5.759 | +1.710 / +4.274 / +5.684 |
| hold, every mode, fast / typical / slow (ns) | +0.156 / +0.260 / +0.440 | +0.147 / +0.247 / +0.412 |
| full-load power (mW) | 179.11 | 173.28 |
| of which flops / clock tree / SRAMs / logic (mW) | 106.72 / 31.10 / 19.97 / 14.20 | 104.58 / 27.50 / 19.96 / 14.83 |
| of which repair buffers / hold buffers (mW) | 5.91 / 0.83 | 5.20 / 0.80 |
| clock tree cells | 3,920 | 3,113 |
| clock insertion, mean of the `clk_smp` flops, slow / fast (ns, flow) | 2.230 / 0.957 | 2.477 / 1.015 |
| routed wire length (m, sign-off) | 8.05 | 7.89 |
| buffers (delay cells included) / inverters (final DEF) | 19,345 / 17,359 | 18,982 / 17,550 |
| SRAM data-out register, worst distance from its pin (um) | 1,209 (global route) | 26.2 |
| global-route overflow after the tree (tracks) | 0 | 0 |
| static IR drop, full load | 0.294% | 0.300% |
| IR drop, BIST peak | 0.188% | 0.204% |
| EM, worst wire / via share of half the limit | 0.495 / 0.097 | 0.517 / 0.089 |
| idle ratio | 6.21% | 6.30% |
| channel cells in their regions (placed / final) | 98.3% to 98.5% / 98.3% to 98.5% | 97.7% to 98.0% / 97.7% to 98.0% |

The clock insertion grew by 0.25 ns at the slow corner with the slower leaf
edges. `route-12`, the first layout of this release's settings, differs from
`route-13` only in the place of the `clk_smp` root buffer; its figures are in
`runs/signoff.rst` and `runs/power.rst`. The chip balances to the block's mean (`doc/integration.rst`,
Clocks).

## Channel regions: the aims of release 1.1

Release 1.1 keeps the RTL, outline, pins, taps and bench of release 1.0.1 and
places each channel in a region of its own (`doc/spec.rst`, Floorplan,
Channel regions; trials in `runs/regions.rst`).

| Aim | Measured | Run |
|---|---|---|
| each channel's cells in its region, at least 97% | 98.3% to 98.5% placed, 98.3% to 98.5% final (release 1.0.1: 32% to 78%) | region share check, `route-10` |
| setup at the slow corner at least +0.8 ns in func and mbist, no loss in shift | +0.971 ns and +1.541 ns | `signoff-8` |
| hold at the fast corner at least +0.112 ns | +0.156 ns | `signoff-8` |
| full-load power below 174.10 mW | **missed: 179.11 mW** (best routed trial 176.09 mW) | `signoff-8` |
| no global-route overflow after the tree | 0 | flow, `route-10` |
| every other own check and locked goal | all pass | `signoff-8` and its own checks |

The power aim was missed after four attempts (power recovery, fuller clock
leaves, less repair before the ECO, and the regions themselves): each channel
now spreads its logic and flops along a band 2,741 um long, so the clock tree
and the wires grew, and the +0.8 ns aim added repair buffers
(`runs/regions.rst`, Power).

Release 1.1's figures against release 1.0.1 are in `runs/regions.rst` (Final layout).

## Closed and open

Closed: the specification with its physical part (the spare cells of
release 1.3, metal revision 1 of release 1.3.1 and the 150 MHz grade of
release 1.4 included), the interface note, the review tables and the
integration notes; the reference model; the RTL at `LAGS` = 2, with the
result FIFOs' storage gated after the freeze for idle power, the revision
wrappers of release 1.3 and the data-lost interrupt of release 1.3.1; the
bench with twelve runs (fifteen tests), fault injection into the SRAM
models included, at either grade's period; synthesis of every release;
floorplan with a region for each channel (and, in the grade, a box for each
group of units in data-flow order) and every SRAM data-out register at its
pin, power grid, scan, placement with spare-cell clusters, a clock tree
whose leaves fill to the fanout limit, routing, an ECO stage timed at
sign-off's capacitance, and the GDS at full size; the metal-only ECO stage
with held wiring and its comparison with the base layers; whole sign-off
runs and releases of all three; the project's own checks, each seen to fail
on a bad input; the hand-off views with their read-back checks.

Open, listed here:

- Release 1.4's full-load power, 209.63 mW, is over the aim of 208.2 mW
  (release 1.3.1's scaled by 150/125) by 1.4 mW, the power of the 165 delay
  cells that clock the window and background SRAMs' data-out flops late.
  Flops and SRAMs scale exactly, logic came out 0.8 mW under its share, and
  the tree 0.8 mW over. Power recovery in the ECO gave back 0.29 mW for
  0.30 ns of setup (`g150-9`), and a looser tree with four flops a delay
  cell drew more (211.07 mW, `g150-10`); both are recorded, neither taken.
- `ID` and IDCODE of release 1.4 equal release 1.3.1's, as its job requires,
  so software and the TAP cannot tell the grades apart; the interface note
  leaves that to the part's marking and the test program.
- In release 1.4 the data-lost request flops (`u_lost`), which the
  `clk_smp` reset state clears asynchronously, stay off the scan chains as
  in release 1.3.1; the APB side's are on them.
- The grade's plan in the specification was written after its first three
  trials (`g150-0` to `g150-2`) had run, and those trials and `g150-9` to
  `g150-11` ran on scripts of the working tree or with a trial's settings,
  so only the release layout (`g150-12`) rebuilds from a commit. The first
  release run of the grade (`signoff-15`) failed the layout check's
  insertion target and is recorded.
- The grade's SRAM reads rest on useful skew that the layout check does not
  judge: the delayed data-out flops are reported as a group of their own.
  Their scan inputs need hold buffers.
- CI took 2,215 s in `ci-2`, over its 30-minute aim: on this machine the
  floorplan check and its two twins take about 4 minutes each.
- CI runs only release 1.4's flow; the layouts of releases 1.3 and 1.3.1
  are rebuilt and compared by their GDS digests by `make release-digests`,
  which the release run of 1.4 ran, not by CI.
- The layout check's trunk rule now passes a trunk net all of whose tapered
  pieces lie in its pins' cells (one 4 um net of the grade's trial
  `g150-6`); a net with no wire at the rule's width elsewhere still fails.

- Global route after the tree leaves one gcell edge one track over its
  adjusted capacity, on Metal3 at (1,044.0, 1,116.0) um, the west corner of
  channel 1's coefficient SRAM, with its raw tracks free; detailed routing
  has no violation. Six layouts with spare cells left one to three tracks at
  these corners (`runs/spares.rst`). Release 1.3.1 keeps the base layers, so
  it keeps this too. It stands in `signoff/pending` under the flow gate's key,
  for releases 1.3 and 1.3.1 and a count of one track only; a project row
  there names its releases, and the gate's rows their figure
  (`scripts/pending.py`).
- The 13 flops of the data-lost path are off the scan chains, so no scan
  pattern reaches the new logic's stuck-at faults (13 flops and 34 gates);
  only the functional bench exercises them. In capture mode they are
  uncontrolled inputs to `prdata[2]` and `apb_irq`.
- The ECO's router moved 22 neighbouring nets below Metal5 to make room
  (held wiring keeps Metal5 and above and the clock nets as they are).
- The reach of the spares left grew to 209.6 um round the APB, where five
  clusters gave cells; the 150 um target of release 1.3 is reported, not
  judged, for a revised layout.
- The bench times the data-lost bound from the trigger's sampling edge at
  the port, about two edges before the RTL's drop cycle ends, and no run
  shows a drop that waits for a handshake in flight taking visibly longer
  (the variant without `pending` fails the run).
- `make RELEASE=1.3 signoff` was not run in this release; release 1.3's
  base layers were rebuilt and compared by their GDS digest only.
- The spare cells take 1.87% of the standard-cell area, and 2.04% with the
  203 buffers that the tree builder put below the spare clock gate.
- For five of the twelve revision bits the router stacked Via2 and Metal3
  within 5 um of the tie-cell pair; IDCODE bits 28 and 29 of those were
  changed in release 1.3.1 on Metal1 to Metal4 as the patch allows.
- The `tck` tree also reaches the spare clock gate, and the TAP's flops are
  clocked 2.28 ns after the pin at the slow corner (0.56 ns in `route-13`);
  the `tck` ports keep their 20 ns budgets.
- The spare check's items on the spare clock gate were seen to fail on
  hand-edited copies only.
- The spare-cell trials of release 1.3 changed the layout scripts, so only
  the release layout rebuilds from a commit; `spare-2`'s region share (93.8%
  to 94.7%) was not traced. The ECO trials eco-2 to eco-5 ran by hand on
  scripts that later commits hold.
- Activity for power comes from a zero-delay simulation, so glitch power is
  left out, and the drop is static only.
- The flops' 0.56 mW of internal power that fell from `route-10` to
  `route-13` was not traced (`runs/power.rst`, Flop power).
- Channel register-to-register paths are long: each channel spans a band
  2,741 um long. The address, data-in and enable registers of the
  background SRAMs stand up to 1,764 um from their pins (`runs/sram.rst`).
- Repeated code: the top's four channel instantiations, the SRAM wrappers'
  BIST collars and the three SRAM fault models; the two revision wrappers,
  which hold one statement a cell on purpose; release 1.3's copies of the
  seven changed RTL files, kept so that the base layers rebuild; and the
  spare check's LEF reader, which repeats the SRAM register check's; and
  short same-shape runs in the bench's new tests and the check scripts
  (`duplicates` lists them). The grade's constraints (`constraints/g150`)
  repeat the 125 MHz files with the grade's values, and its BIST and idle
  configurations the 125 MHz ones; `duplicates` reads neither kind as code
  and found nothing that this release's change adds.

## Release 1.4

Release 1.4, the 150 MHz grade, is the layout `g150-12`, built by commit
1d2efc5, with the records of its runs in the commits that follow it.
`signoff-16` (`make RELEASE=1.4 signoff SIGNOFF_FLAGS=--record`, fresh
clone, `build/` empty) passed sign-off with 29 checks and wrote the grade's
rows of `runs/signoff.csv`; all ten of release 1.3's own checks passed in the same run, each after its twin failed, and `signoff run
signoff/naranjilla_cor_g150.toml --release` (`release-8`) passed with 30 checks, the lock and the record (47 of 47) among them. `make release-digests` in the same clone rebuilt `route-14` and `eco-9` with their release runs' GDS digests. The
first run of the grade (`signoff-15`, d8c1745) passed sign-off and failed
the layout check's insertion target (`runs/signoff.rst`). The hand-off views
were built and read back in the same clone (`runs/handoff.rst`). Its trials
are in `runs/g150_trials.rst`.

## Release 1.3.1

Release 1.3.1 is the layout `eco-9`, built by commit 48168a8, with the
records of its runs in the commits that follow it. `signoff-14` (`make signoff SIGNOFF_FLAGS=--record`, fresh clone, `build/` empty) passed sign-off with 30 checks, `[frozen]` among them, wrote `runs/signoff.csv`, and all twelve own checks passed in the same run. `signoff run signoff/naranjilla_cor.toml --release` (`release-7`) passed with 31 checks, the lock and the record (47 of 47) among them. An earlier fresh run of f11cadd (`signoff-13`) failed equiv, size and gatesim because make had not built the new RTL's synthesized netlist; 48168a8 adds that prerequisite. The hand-off views were built and read back with all six checks passing and each twin failing, and the BIST, BIST-fault, TAP and data-lost runs passed on the shipped netlist (`runs/handoff.rst`). Release 1.3.1 meets every aim of its job; it keeps release 1.3's one track of global-route overflow with the base layers.

## Release 1.3

Release 1.3 is the layout `route-14`, built by commit d5c8309, with the
records of its runs in the commits that follow it. It is the trial
`spare-6` (`runs/spares.rst`) rebuilt from a clean clone. In a fresh clone
of d5c8309 with `build/` empty, `make signoff SIGNOFF_FLAGS=--record`
(`signoff-12`) passed sign-off with 28 checks, wrote `runs/signoff.csv`, and
all ten own checks passed in the same run. `signoff run
signoff/naranjilla_cor.toml --release` (`release-6`) then passed with 30
checks, the lock and the record equal on all 47 figures among them. The
hand-off views were built there and read back with all six checks, and the
BIST and TAP runs passed on the shipped netlist (`runs/handoff.rst`).
Release 1.3 is signed off for supply electromigration and meets the power
aim (173.43 mW against 174.10 mW); it misses the aim of no global-route
overflow by one track.

## Release 1.2

Release 1.2 is the layout `route-13`, built by commit ec83f4f, with the
records of its runs in the commits that follow it. Three release builds
came before it:

- `route-11` (commit 21fb429, `signoff-9`) failed sign-off's electrical
  check on one SRAM data input (0.612 ns of slew against 0.595), which a
  hold buffer of the ECO had left on a long wire. The ECO now repairs slew
  and load again after hold.
- `route-12` (commit 0a9c1d2, `signoff-10` and `release-4`) passed sign-off
  and the release run, but its layout check failed: the tree builder had put
  the `clk_smp` root buffer 70 um below the pin, and the router ran the
  pin's net down the die edge at minimum width.
- Commit ec83f4f moves the root buffer level with its pin after hold repair,
  before the final global route, so that placement, tree and repair stay as
  they were (`runs/sram.rst`, The clock root and `route-13`).

In a fresh clone of ec83f4f with `build/` empty, `make signoff
SIGNOFF_FLAGS=--record` (`signoff-11`) passed sign-off with 29 checks, wrote
`runs/signoff.csv`, and all nine own checks passed in the same run.
`signoff run signoff/naranjilla_cor.toml --release` (`release-5`) then
passed with 30 checks and the record equal on all 47 figures. The hand-off
views were built there and read back with all six checks, and the BIST and
TAP runs passed on the shipped netlist (`runs/handoff.rst`). Release 1.2 is
signed off for supply electromigration and meets the job's power aim
(173.28 mW against 174.10 mW). CI (`bash .ci/run` in a fresh clone with an
empty HOME) passed on 55422e8, the records commit of release 1.2, in 925 s.

## Release 1.0

Release 1.0 is commit 6657fba. From a clean clone of it (the clone of
`signoff-4`, fast-forwarded, whose build stood by its content stamps),
`signoff run signoff/naranjilla_cor.toml --release` (`release-1`) and
`make signoff` (`signoff-5`) both end in **SIGNOFF PASS** with 30 checks,
the record check comparing all 47 figures with `signoff-4`, and the
hand-off views were built and read back there (`runs/signoff.rst`,
`runs/handoff.rst`).

Release 1.0 was not signed off for supply electromigration. Its EM check
read the cut layers' limit both per cut and per square micron of cut and
judged the stricter, so the vias failed at 2.604 of half the limit read per
area and stood in `signoff/pending` beside the 2 tracks of global-route
overflow. The kit's process specification gives the cut limits per via, and
the EM check now judges them so.

## Release 1.1

Release 1.1 is the layout `route-10`, built by commit 818a375, with the
records of its runs in the commit that follows it. In a fresh clone of
818a375 with `build/` empty, `make signoff SIGNOFF_FLAGS=--record`
(`signoff-8`) passed sign-off with 29 checks and wrote `runs/signoff.csv`;
its own checks ran out of disk space and all eight passed when run again in
the same clone. `signoff run signoff/naranjilla_cor.toml --release`
(`release-3`) then passed with 30 checks and the record equal on all 47
figures. The hand-off views were built there and read back, and the BIST and
TAP runs passed on the shipped netlist (`runs/signoff.rst`,
`runs/handoff.rst`). Release 1.1 is signed off for supply electromigration,
as release 1.0.1 was. It misses the job's own power aim (179.11 mW against
174.10 mW), and keeps the limitations listed above.

## Release 1.0.1

Release 1.0.1 is commit 80b4687, the layout `route-8` with the EM check that
judges each via array per cut against half the kit's limit per via. In a
fresh clone with `build/` empty, `make signoff` (`signoff-6`) and then
`signoff run signoff/naranjilla_cor.toml --release` (`release-2`) both ended
in **SIGNOFF PASS** with 30 checks and the record equal on all 47 figures,
and every own check passed after its twin failed, the EM check included: the
vias stand at 0.094 of half the limit at 1.25 times the full load and 0.088
at the BIST peak, the wires at 0.559 (Metal1 rails). From those runs release
1.0.1 is **signed off for supply electromigration**. It keeps the 2 tracks of
global-route overflow after the tree (pending at that commit) and the
limitations listed below. The hand-off views were rebuilt there and read
back (`runs/signoff.rst`, `runs/handoff.rst`).

## Hand-off

`make handoff` builds the views that chip integration takes into
`build/handoff/`, and `make handoff-checks` reads them back, each check with
a twin that must fail on a bad copy. `doc/integration.rst` gives the chip
team's notes.

| View | File in `build/handoff/` | Check | Run |
|---|---|---|---|
| GDS | `gds/naranjilla_cor.gds` | sign-off's drc and lvs; `handoff-check-lef` | `signoff-14`; hand-off of `eco-9` |
| LEF | `lef/naranjilla_cor.lef` | `handoff-check-lef`: outline, pins and taps equal to the GDS | hand-off of `eco-9` |
| Liberty, three corners | `lib/naranjilla_cor_*.lib` | `handoff-check-lib`: arcs in a test top against the block's own timing | hand-off of `eco-9` |
| netlist, with and without physical cells | `verilog/naranjilla_cor.v`, `.physical.v` | sign-off's equiv and gatesim; BIST, TAP and data-lost runs on it | `signoff-14`; `handoff-sim` |
| SPEF, three corners | `spef/naranjilla_cor_*.spef` | `handoff-check-sdc` | hand-off of `eco-9` |
| SDC, three modes | `sdc/naranjilla_cor.*.sdc` | `handoff-check-sdc`: worst setup and hold per mode and corner against the flow's final report | hand-off of `eco-9` |
| EM and IR reports, both loads | `power/` | the EM, load and idle-power checks | `signoff-14` own checks |
| BIST, TAP and data-lost runs | `sim/*.log` | every run passes | `handoff-sim` |
| manifest | `manifest.tsv` | sha256 of every file, the commit and the runs | hand-off of `eco-9` |

The table's runs are release 1.3.1's. Release 1.4's views (`make RELEASE=1.4
handoff handoff-checks`, into `build/handoff_g150/`, timed at 6.667 ns) were
built and read back in `signoff-16`'s clone: all six checks passed and their
twins failed, the port slacks of the Liberty views within 3.6 ps of the
block's own timing, and the BIST, BIST-fault, TAP and data-lost runs passed
on the shipped netlist. The hand-off's figures are in `runs/handoff.rst` and
`runs/handoff_sim.rst`.

## Building

The project needs the `signoff` command, the IHP SG13G2 kit in `$PDK_ROOT`,
the flow scripts' platform in `$FLOW_HOME`, OpenROAD, KLayout and Python 3,
and four tools named in `tools/README.rst` (synthesis, place and route,
simulation, equivalence).

| Command | What it does |
|---|---|
| `make ci` | the test command: model self-test and cases; for release 1.4, sign-off `lock,design,bench,mutants,coverage`, the flow at full size through detailed routing, the ECO and the GDS with the floorplan, spare and SRAM register checks, the region share and the flow gate (each with its failing twin; the gate's twins are a negative slack, an unclocked register and one track more of global-route overflow), sign-off `--early` on the placed DEF and the equivalence of the final netlist with the RTL; for releases 1.3.1 and 1.3, sign-off `lock,design` |
| `make signoff` | the flow, the whole sign-off run, and every own check with its failing twin (`SIGNOFF_FLAGS=--record` renews the release's rows of `runs/signoff.csv`); release 1.3.1 unless `RELEASE=1.3` or `RELEASE=1.4` |
| `make release-digests` | releases 1.3 and 1.3.1 rebuilt from this checkout, `route-14` and `eco-9`, with the GDS digests of their release runs (`runs/route14_gds.digest`, `runs/eco9_gds.digest`), each check with its failing twin |
| `make r131-flow` | release 1.3.1's ECO on release 1.3's final database, its views, picture and comparison |
| `make handoff handoff-checks` | the hand-off views, the BIST and TAP runs on the shipped netlist, and the read-back checks (`RELEASE=1.4` for the grade's, into `build/handoff_g150/`) |
| `make views` | pictures of the placement by channel and unit (spare clusters and revision bits marked), the global route's usage with the final route's overflow, and the worst paths |
| `make bist-windows` | the BIST session's power over each March element |
| `make model` | reference model self-test |
| `make synth` | synthesis of the release's layout netlist (`build/synth/` for 1.3 and 1.3.1, `build/synth_g150/` for 1.4) |
| `make flow` | every layout stage into `build/flow/` (`build/flow_g150/` for 1.4), the GDS and its picture |
| `make sim` | the bench on the RTL (`SMP_PERIOD_NS=6.667` for the grade's period) |

`RELEASE` selects the release: 1.3 (base layers of the 125 MHz block),
1.3.1 (the default, its metal revision) or 1.4 (the 150 MHz grade, with
`constraints/g150`, `flow/g150_settings.tcl` and `signoff/naranjilla_cor_g150.toml`).
Each builds into folders of its own, so all three build from one checkout.
CI (`bash .ci/run`) runs release 1.4's flow through detailed routing and
keeps the lock and design checks of releases 1.3.1 and 1.3; their layouts
are rebuilt and compared by `make release-digests`, which the release run
of 1.4 ran.

Documents are in `doc/`: the specification (`spec.rst`), the interface note
(`interface.rst`), the design review (`design_review.rst`) and the
integration notes (`integration.rst`). Runs and their records are in
`runs/`.
