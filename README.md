# Naranjilla-COR

Naranjilla-COR is the four-channel coded-pulse correlator and detector of an
APD lidar receiver, one flat block (`naranjilla_cor`) in IHP SG13G2 at
125 MHz. Each channel captures a 2,048-sample window after every shot
trigger into one of two window SRAMs, rescales the code's coefficients for
clipped chips, correlates the previous shot at two lags a cycle, and reports
range bins above an adaptive background threshold on a 64-bit valid/ready
return stream. APB registers, memory BIST and an IEEE 1149.1 TAP are shared.
The block has 16 SRAMs, 112,387 synthesized cells and 129,875 placed cells.
Each channel is placed in a region of its own beside its row of four SRAMs.

![routed layout of route-13: metal, supply grid, SRAMs and pins, with a legend](runs/layout_route13.png)

The picture (1,800 pixels across) is drawn by `make views` (`scripts/views_layout.py`) from
the final GDS and DEF of `route-13`.

## Status

Release 1.2 is the layout `route-13`, built by commit ec83f4f. The whole
sign-off run `signoff-11` (`make signoff SIGNOFF_FLAGS=--record` in a fresh
clone of ec83f4f with `build/` empty) ends in **SIGNOFF PASS**: 29 checks
passed, and frozen, rebuilt, levels, faults and record had nothing to judge
(record wrote `runs/signoff.csv`). In the same run all nine of the project's
own checks passed, each after its twin failed: floorplan, scan shift,
reset-x, layout, load, EM, idle power, region share and SRAM registers.
`signoff run signoff/naranjilla_cor.toml --release` (`release-5`) in the
same clone ends in **SIGNOFF PASS** with 30 checks, the record equal on all
47 figures. CI (`bash .ci/run` in a fresh clone with an empty HOME) passed
on 55422e8 in 925 s.

The block is signed off for supply electromigration: the EM check judges
every supply wire and via per the kit's process specification (*SG13G2
Process Specification*, section 2.15) and passes. Global route after the
clock tree has no track over capacity. `signoff/pending` is empty.

Figures below come from `signoff-11` and its own checks (layout `route-13`)
unless another run is named. The README's figures were last brought up to
date at the commit that changed this file.

## Targets and results

| Target | Limit | Measured | Run |
|---|---|---|---|
| shot period at `LAGS` = 2 | at most 1,100 cycles | 1,100 | bench `workload`, `signoff-11` |
| outline | die 5,225,000 to 5,340,000 um2, aspect 1.48 to 1.52 | die 2,821.44 x 1,890.00 um (5,332,522 um2, 1.493:1), core 2,801.28 x 1,867.32 um | `signoff-11` goals |
| bench on RTL and netlists | every run passes | 12 of 12 on RTL; 24 of 24 on the synthesized and final netlists | `signoff-11` bench, gatesim |
| memory BIST fail path | faults detected | stuck read data bits and address faults on all three SRAM types, sessions from APB and TAP: flags, channel and source as the interface note gives | bench `bist_faults` on RTL and both netlists, `signoff-11` |
| mutants | 26 of 30, 14 of 20 in control | 29 of 30 (96.7%), 18 of 20 (90.0%) | `signoff-11` |
| coverage | 90% of lines and branches | lines 100%, branches 99.7% (609 of 611), no exclusion | `signoff-11` |
| setup at the slow corner (1.08 V, 125 C) | no negative slack | +1.242 ns func and mbist, +1.710 ns shift | `signoff-11` |
| hold at the fast corner | no negative slack | +0.147 ns | `signoff-11` |
| slew, load, fanout, port buffers | Liberty and SDC | no violation | `signoff-11` electrical |
| DRC and LVS (kit decks) | no marker, every pin on its net | 0 markers, LVS clean (extra rules left out over 10,000 cells, as a release does) | `signoff-11` |
| clock-domain crossings | every crossing through its synchronizer | 14 of 14 | `signoff-11` crossings |
| starting utilization | 62% | 62.0% | floorplan check, `route-13` |
| supply taps | 3 + 3 north, 2 + 2 south, TopMetal2 | as required | floorplan check, `route-13` |
| scan chains | 8, within 10% | 8 of 2,308 to 2,314 flops | floorplan check, `route-13` |
| scan shift through every chain | every bit out as shifted in | 8 of 8 chains, every bit out 2,308 to 2,314 cycles after it went in; 38 lockup latches change on the falling edge | scan-shift check, `route-13` |
| no control output unknown after reset | none | none unknown from 25.3 ns (51.1 ns for `tap_tdo`) | reset-x check, `route-13` |
| static IR drop | at most 1.6% (2% at 1.25 x peak power) | 0.300% at 173.28 mW | `signoff-11` |
| IR drop, BIST load at its peak element | same | 0.204% at 58.90 mW | load check, `route-13` (`runs/power.rst`) |
| EM of wires at 1.25 x peak current | half the kit's limit (11 years at 105 C) | worst 0.517 of it (Metal1 rails), 0.358 at the BIST peak | EM check, `route-13` |
| EM of vias, same | half the kit's limit per via | worst 0.089 of it (0.0177 of 0.2 mA a cut, Via1 to Via4), 0.093 at the BIST peak | EM check, `route-13` |
| idle power | at most 15% of full load | 6.30% (9.65 mW in standard cells) | idle-power check, `route-13` |
| clock trunk width | twice minimum | 8 trunk nets at 2 x minimum width and spacing, the pin's net included | layout check, `route-13` |
| utilization by region | bands at most 85% | at most 80.2% | layout check, `route-13` |
| one insertion target for clk_smp | flop groups within 0.15 ns | 0.086 ns slow, 0.058 ns fast | layout check, `route-13` |
| global route after the clock tree | no overflow | 0 tracks over capacity, no gcell in the router's congestion report; detailed routing 0 violations | flow, `route-13` |
| equivalence, final netlist with RTL | proved | proved (functional mode, scan held off) | `signoff-11` equiv and rtl; CI's equivalence step |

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

Closed: the specification with its physical part (the SRAM interface
registers, the tree's size and the full-load power plan of release 1.2
included), the interface note, the review tables and the integration notes; the reference model; the RTL at
`LAGS` = 2, with the result FIFOs' storage gated after the freeze for idle
power; the bench with twelve runs, fault injection into the SRAM models
included, held in the lock; synthesis; floorplan with a region for each
channel and every SRAM data-out register at its pin, power grid, scan,
placement, a clock tree whose leaves fill to the fanout limit, routing, an
ECO stage timed at sign-off's capacitance, and the GDS at full size; whole sign-off runs and
releases; the project's own checks, each seen to fail on a bad input; the
hand-off views with their read-back checks.

Open, listed here; none of them is a failing check, so `signoff/pending`
is empty:

- The mouths of the gaps beside the coefficient SRAMs are the tightest part
  of the global route. They overflowed by one or two tracks in most trials,
  and by 3 when the `clk_smp` root buffer was moved before the repair
  (`runs/sram.rst`); `route-13` clears them, but the margin there is thin.
- Activity for power comes from a zero-delay simulation, so glitch power is
  left out, and the drop is static only.
- The flops' share of full load fell by 2.11 mW from `route-10`: 1.56 mW in
  the switching of their output nets, mostly the correlators', which now sit
  more compactly (`runs/power.rst`, Flop power); the 0.56 mW of internal
  power was not traced. The SRAM register check prints, but does not judge,
  the count of 32 captured data-out pins a macro.
- Channel register-to-register paths are long: each channel spans a band
  2,741 um long, and 2,713 of its endpoints start over 1,000 um away after
  placement (`route-10`: 2,611). The address, data-in and enable registers
  of the background SRAMs stand up to 1,764 um from their pins, where the
  placer pulled them towards their fan-in (`runs/sram.rst`).
- No bench run raises `scan_mode` in operation or writes a full FIFO in the
  cycle after its head left (review rows G2 and G4).
- Repeated code: the top's four channel instantiations, the SRAM wrappers'
  BIST collars and the three SRAM fault models.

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
| GDS | `gds/naranjilla_cor.gds` | sign-off's drc and lvs; `handoff-check-lef` | `signoff-11`; hand-off of `route-13` |
| LEF | `lef/naranjilla_cor.lef` | `handoff-check-lef`: outline, pins and taps equal to the GDS | hand-off of `route-13` |
| Liberty, three corners | `lib/naranjilla_cor_*.lib` | `handoff-check-lib`: arcs in a test top against the block's own timing | hand-off of `route-13` |
| netlist, with and without physical cells | `verilog/naranjilla_cor.v`, `.physical.v` | sign-off's equiv and gatesim; BIST and TAP runs on it | `signoff-11`; `handoff-sim` |
| SPEF, three corners | `spef/naranjilla_cor_*.spef` | `handoff-check-sdc` | hand-off of `route-13` |
| SDC, three modes | `sdc/naranjilla_cor.*.sdc` | `handoff-check-sdc`: worst setup and hold per mode and corner against the flow's final report | hand-off of `route-13` |
| EM and IR reports, both loads | `power/` | the EM, load and idle-power checks | `signoff-11` own checks |
| BIST and TAP runs | `sim/*.log` | every run passes | `handoff-sim` |
| manifest | `manifest.tsv` | sha256 of every file, the commit and the runs | hand-off of `route-13` |

The hand-off's figures are in `runs/handoff.rst` and `runs/handoff_sim.rst`.

## Building

The project needs the `signoff` command, the IHP SG13G2 kit in `$PDK_ROOT`,
the flow scripts' platform in `$FLOW_HOME`, OpenROAD, KLayout and Python 3,
and four tools named in `tools/README.rst` (synthesis, place and route,
simulation, equivalence).

| Command | What it does |
|---|---|
| `make ci` | the test command: model self-test and cases; sign-off `lock,design,bench,mutants,coverage`; the flow at full size through detailed routing, the ECO and the GDS, with the floorplan check and the flow gate (each with its failing twin); sign-off `--early` on the placed DEF; equivalence of the final netlist with the RTL |
| `make signoff` | the flow, the whole sign-off run, and every own check with its failing twin (`SIGNOFF_FLAGS=--record` renews `runs/signoff.csv`) |
| `make handoff handoff-checks` | the hand-off views, the BIST and TAP runs on the shipped netlist, and the read-back checks |
| `make views` | pictures of the placement by channel and unit, the global route's usage, and the worst paths |
| `make bist-windows` | the BIST session's power over each March element |
| `make model` | reference model self-test |
| `make synth` | synthesis into `build/synth/` |
| `make flow` | every layout stage into `build/flow/`, the GDS and its picture |
| `make sim` | the bench on the RTL |

Documents are in `doc/`: the specification (`spec.rst`), the interface note
(`interface.rst`), the design review (`design_review.rst`) and the
integration notes (`integration.rst`). Runs and their records are in
`runs/`.
