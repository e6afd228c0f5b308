# Naranjilla-COR

Naranjilla-COR is the four-channel coded-pulse correlator and detector of an
APD lidar receiver, one flat block (`naranjilla_cor`) in IHP SG13G2 at
125 MHz. Each channel captures a 2,048-sample window after every shot
trigger into one of two window SRAMs, rescales the code's coefficients for
clipped chips, correlates the previous shot at two lags a cycle, and reports
range bins above an adaptive background threshold on a 64-bit valid/ready
return stream. APB registers, memory BIST and an IEEE 1149.1 TAP are shared.
The block has 16 SRAMs, 112,387 synthesized cells and 131,081 placed cells.
Each channel is placed in a region of its own beside its row of four SRAMs.

![routed layout of route-10: metal, supply grid, SRAMs and pins, with a legend](runs/layout_route10.png)

The picture (1,800 pixels across) is drawn by `make views` (`scripts/views_layout.py`) from
the final GDS and DEF of `route-10`.

## Status

Release 1.1 is the layout `route-10`, built by commit 818a375. The whole
sign-off run `signoff-8` (`make signoff SIGNOFF_FLAGS=--record` in a fresh
clone of 818a375 with `build/` empty) ends in **SIGNOFF PASS**: 29 checks
passed, and frozen, rebuilt, levels, faults and record had nothing to judge
(record wrote `runs/signoff.csv`). Its own checks then ran out of disk space
on the build machine and were run again in the same clone, with the same
make targets in the same order: all eight pass, each after its twin failed
(floorplan, scan shift, reset-x, layout, load, EM, idle power and region
share). `signoff run signoff/naranjilla_cor.toml --release` (`release-3`) in
the same clone ends in **SIGNOFF PASS** with 30 checks, the record equal on
all 47 figures. CI (`bash .ci/run` in a fresh clone with an empty HOME)
passed on 818a375 in 1,100 s and on the records commit 2ec95c0 in 856 s.

The block is signed off for supply electromigration: the EM check judges
every supply wire and via per the kit's process specification (*SG13G2
Process Specification*, section 2.15) and passes. Global route after the
clock tree has no track over capacity, and `signoff/pending` is empty.

Figures below come from `signoff-8` and its own checks (layout `route-10`)
unless another run is named. The README's figures were last brought up to
date at the commit that changed this file.

## Targets and results

| Target | Limit | Measured | Run |
|---|---|---|---|
| shot period at `LAGS` = 2 | at most 1,100 cycles | 1,100 | bench `workload`, `signoff-8` |
| outline | die 5,225,000 to 5,340,000 um2, aspect 1.48 to 1.52 | die 2,821.44 x 1,890.00 um (5,332,522 um2, 1.493:1), core 2,801.28 x 1,867.32 um | `signoff-8` goals |
| bench on RTL and netlists | every run passes | 12 of 12 on RTL; 24 of 24 on the synthesized and final netlists | `signoff-8` bench, gatesim |
| memory BIST fail path | faults detected | stuck read data bits and address faults on all three SRAM types, sessions from APB and TAP: flags, channel and source as the interface note gives | bench `bist_faults` on RTL and both netlists, `signoff-8` |
| mutants | 26 of 30, 14 of 20 in control | 29 of 30 (96.7%), 18 of 20 (90.0%) | `signoff-8` |
| coverage | 90% of lines and branches | lines 100%, branches 99.7% (609 of 611), no exclusion | `signoff-8` |
| setup at the slow corner (1.08 V, 125 C) | no negative slack | +0.971 ns func and mbist, +1.541 ns shift | `signoff-8` |
| hold at the fast corner | no negative slack | +0.156 ns | `signoff-8` |
| slew, load, fanout, port buffers | Liberty and SDC | no violation | `signoff-8` electrical |
| DRC and LVS (kit decks) | no marker, every pin on its net | 0 markers, LVS clean (extra rules left out over 10,000 cells, as a release does) | `signoff-8` |
| clock-domain crossings | every crossing through its synchronizer | 14 of 14 | `signoff-8` crossings |
| starting utilization | 62% | 62.0% | floorplan check, `route-10` |
| supply taps | 3 + 3 north, 2 + 2 south, TopMetal2 | as required | floorplan check, `route-10` |
| scan chains | 8, within 10% | 8 of 2,308 to 2,314 flops | floorplan check, `route-10` |
| scan shift through every chain | every bit out as shifted in | 8 of 8 chains, every bit out 2,308 to 2,314 cycles after it went in; 26 lockup latches change on the falling edge | scan-shift check, `route-10` |
| no control output unknown after reset | none | none unknown from 25.3 ns (51.1 ns for `tap_tdo`) | reset-x check, `route-10` |
| static IR drop | at most 1.6% (2% at 1.25 x peak power) | 0.294% at 179.11 mW | `signoff-8` |
| IR drop, BIST load at its peak element | same | 0.188% at 59.87 mW | load check, `route-10` (`runs/power.rst`) |
| EM of wires at 1.25 x peak current | half the kit's limit (11 years at 105 C) | worst 0.495 of it (Metal1 rails), 0.359 at the BIST peak | EM check, `route-10` |
| EM of vias, same | half the kit's limit per via | worst 0.097 of it (0.0195 of 0.2 mA a cut, Via1 to Via4), 0.085 at the BIST peak | EM check, `route-10` |
| idle power | at most 15% of full load | 6.21% (9.88 of 159.15 mW in standard cells) | idle-power check, `route-10` |
| clock trunk width | twice minimum | 16 trunk nets at 2 x minimum width and spacing | layout check, `route-10` |
| utilization by region | bands at most 85% | at most 81.8% | layout check, `route-10` |
| one insertion target for clk_smp | flop groups within 0.15 ns | 0.092 ns slow, 0.045 ns fast | layout check, `route-10` |
| global route after the clock tree | no overflow | 0 tracks over capacity, no gcell in the router's congestion report; detailed routing 0 violations | flow, `route-10` |
| equivalence, final netlist with RTL | proved | proved (functional mode, scan held off) | `signoff-8` equiv and rtl; CI's equivalence step |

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

| Figure | Release 1.0.1 (`route-8`, `signoff-6`, `release-2`) | Release 1.1 (`route-10`, `signoff-8`, `release-3`) |
|---|---|---|
| setup, func and mbist, slow / typical / fast (ns) | +0.396 / +1.776 / +2.313 | +0.971 / +2.154 / +2.583 |
| setup, shift, slow / typical / fast (ns) | +0.495 / +3.629 / +5.317 | +1.541 / +4.261 / +5.759 |
| hold, every mode, fast / typical / slow (ns) | +0.112 / +0.193 / +0.335 | +0.156 / +0.260 / +0.440 |
| full-load power (mW) | 174.10 | 179.11 |
| of which clock tree / repair buffers / hold buffers (mW) | 28.52 / 3.78 / 0.37 | 31.10 / 4.74 / 0.82 |
| routed wire length (m, sign-off) | 6.88 | 8.05 |
| buffers / inverters (final DEF) | 15,441 / 16,918 | 19,345 / 17,359 |
| clock tree cells | 3,342 | 3,920 |
| global-route overflow after the tree (tracks) | 2 | 0 |
| static IR drop, full load | 0.287% | 0.294% |
| IR drop, BIST peak | 0.208% | 0.188% |
| EM, worst wire / via share of half the limit | 0.559 / 0.094 | 0.495 / 0.097 |
| idle ratio | 6.27% | 6.21% |
| channel cells in their regions | 32% to 78% | 98.3% to 98.5% |
| endpoints inside a channel whose worst path starts over 1,000 um away (placed) | 2,131 | 2,611 |

## Closed and open

Closed: the specification with its physical part, the interface note, the
review tables and the integration notes; the reference model; the RTL at
`LAGS` = 2, with the result FIFOs' storage gated after the freeze for idle
power; the bench with twelve runs, fault injection into the SRAM models
included, held in the lock; synthesis; floorplan with a region for each
channel, power grid, scan, placement, clock tree, routing, an ECO stage timed
at sign-off's capacitance, and the GDS at full size; whole sign-off runs and
releases; the project's own checks, each seen to fail on a bad input; the
hand-off views with their read-back checks.

Open, listed here (`signoff/pending` is empty):

- Full-load power is 179.11 mW, above the aim of release 1.1 (below
  174.10 mW) and within no target of the specification's, which has none for
  it. The clock tree of `route-10` has 3,920 cells where `route-9` had
  3,337 with the same settings: the tree builder's leaves changed with a swap
  of two scan nets, so that figure is not robust (`runs/regions.rst`).
- Channel register-to-register paths grew longer: each channel now spans a
  band 2,741 um long, and more of its endpoints start over 1,000 um away than
  in `route-8`. The background SRAMs' read registers lie up to 1,200 um from
  their SRAM; a strip for the wrappers at the pin edges left overflow
  (`region-8`).
- Activity for power comes from a zero-delay simulation, so glitch power is
  left out, and the drop is static only.
- No bench run raises `scan_mode` in operation or writes a full FIFO in the
  cycle after its head left (review rows G2 and G4).
- Repeated code: the top's four channel instantiations, the SRAM wrappers'
  BIST collars and the three SRAM fault models.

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
| GDS | `gds/naranjilla_cor.gds` | sign-off's drc and lvs; `handoff-check-lef` | `signoff-8`; hand-off of `route-10` |
| LEF | `lef/naranjilla_cor.lef` | `handoff-check-lef`: outline, pins and taps equal to the GDS | hand-off of `route-10` |
| Liberty, three corners | `lib/naranjilla_cor_*.lib` | `handoff-check-lib`: arcs in a test top against the block's own timing | hand-off of `route-10` |
| netlist, with and without physical cells | `verilog/naranjilla_cor.v`, `.physical.v` | sign-off's equiv and gatesim; BIST and TAP runs on it | `signoff-8`; `handoff-sim` |
| SPEF, three corners | `spef/naranjilla_cor_*.spef` | `handoff-check-sdc` | hand-off of `route-10` |
| SDC, three modes | `sdc/naranjilla_cor.*.sdc` | `handoff-check-sdc`: worst setup and hold per mode and corner against the flow's final report | hand-off of `route-10` |
| EM and IR reports, both loads | `power/` | the EM, load and idle-power checks | `signoff-8` own checks |
| BIST and TAP runs | `sim/*.log` | every run passes | `handoff-sim` |
| manifest | `manifest.tsv` | sha256 of every file, the commit and the runs | hand-off of `route-10` |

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
