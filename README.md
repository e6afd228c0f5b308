# Naranjilla-COR

Naranjilla-COR is the four-channel coded-pulse correlator and detector of an
APD lidar receiver, one flat block (`naranjilla_cor`) in IHP SG13G2 at
125 MHz. Each channel captures a 2,048-sample window after every shot
trigger into one of two window SRAMs, rescales the code's coefficients for
clipped chips, correlates the previous shot at two lags a cycle, and reports
range bins above an adaptive background threshold on a 64-bit valid/ready
return stream. APB registers, memory BIST and an IEEE 1149.1 TAP are shared.
The block has 16 SRAMs, 112,387 synthesized cells and 126,633 placed cells.

![routed layout of route-8: metal, supply grid, SRAMs and pins, with a legend](runs/layout_route8.png)

The picture (1,800 pixels across) is drawn by `make views` (`scripts/views_layout.py`) from
the final GDS and DEF of `route-8`.

## Status

The whole sign-off run `signoff-4` (`make signoff` from a fresh clone of
commit 2f0b81d, layout `route-8`, all three modes at the slow, typical and
fast corners) ends in **SIGNOFF PASS**: 29 checks passed, and frozen,
rebuilt, levels, faults and record had nothing to judge (record wrote
`runs/signoff.csv`). The project's own checks of the targets that the
command does not measure all pass on the same layout. The EM check now
judges each via array per cut against half the kit's limit per via, as the
kit's process specification states it (*SG13G2 Process Specification*,
section 2.15), and the vias stand at 0.094 of it. Global route after the
clock tree leaves 2 tracks over capacity, which the flow gate allows only
while its row in `signoff/pending` stands. CI (`bash .ci/run` in a fresh
clone with an empty HOME) passed on 2f0b81d in 1,308 s.

Figures below come from `signoff-4` (commit 2f0b81d, layout
`route-8`) unless another run is named; `signoff-5` and `release-1` on
commit 6657fba gave the same figures. The README's figures were last
brought up to date at the commit that changed this file.

## Targets and results

| Target | Limit | Measured | Run |
|---|---|---|---|
| shot period at `LAGS` = 2 | at most 1,100 cycles | 1,100 | bench `workload`, `signoff-4` |
| outline | die 5,225,000 to 5,340,000 um2, aspect 1.48 to 1.52 | die 2,821.44 x 1,890.00 um (5,332,522 um2, 1.493:1), core 2,801.28 x 1,867.32 um | `signoff-4` goals |
| bench on RTL and netlists | every run passes | 12 of 12 on RTL; 24 of 24 on the synthesized and final netlists | `signoff-4` bench, gatesim |
| memory BIST fail path | faults detected | stuck read data bits and address faults on all three SRAM types, sessions from APB and TAP: flags, channel and source as the interface note gives | bench `bist_faults` on RTL and both netlists, `signoff-4` |
| mutants | 26 of 30, 14 of 20 in control | 29 of 30 (96.7%), 18 of 20 (90.0%) | `signoff-4` |
| coverage | 90% of lines and branches | lines 100%, branches 99.7% (609 of 611), no exclusion | `signoff-4` |
| setup at the slow corner (1.08 V, 125 C) | no negative slack | +0.396 ns func and mbist, +0.495 ns shift | `signoff-4` |
| hold at the fast corner | no negative slack | +0.112 ns | `signoff-4` |
| slew, load, fanout, port buffers | Liberty and SDC | no violation | `signoff-4` electrical |
| DRC and LVS (kit decks) | no marker, every pin on its net | 0 markers, LVS clean (extra rules left out over 10,000 cells, as a release does) | `signoff-4` |
| starting utilization | 62% | 62.0% | floorplan check, `route-8` |
| supply taps | 3 + 3 north, 2 + 2 south, TopMetal2 | as required | floorplan check, `route-8` |
| scan chains | 8, within 10% | 8 of 2,308 to 2,314 flops, 27 lockup latches | floorplan check, `route-8` |
| scan shift through every chain | every bit out as shifted in | 8 of 8 chains, every bit out 2,308 to 2,314 cycles after it went in; 27 lockups change on the falling edge | scan-shift check, `route-8` |
| no control output unknown after reset | none | none unknown from 25.3 ns (51.1 ns for `tap_tdo`) | reset-x check, `route-8` |
| static IR drop | at most 1.6% (2% at 1.25 x peak power) | 0.287% at 174.10 mW | `signoff-4` |
| IR drop, BIST load at its peak element | same | 0.208% at 58.40 mW | load check, `route-8` (`runs/power.rst`) |
| EM of wires at 1.25 x peak current | half the kit's limit (11 years at 105 C) | worst 0.559 of it (Metal1 rails), both loads | EM check, `route-8` |
| EM of vias, same | half the kit's limit per via | worst 0.094 of it (0.0188 of 0.2 mA a cut, Via1 to Via4), 0.088 at the BIST peak | EM check, `route-8` |
| idle power | at most 15% of full load | 6.27% (9.66 of 154.14 mW in standard cells) | idle-power check, `route-8` |
| clock trunk width | twice minimum | 14 trunk nets at 2 x minimum width and spacing | layout check, `route-8` |
| utilization by region | bands at most 85% | at most 77.7% | layout check, `route-8` |
| one insertion target for clk_smp | flop groups within 0.15 ns | 0.123 ns slow, 0.084 ns fast | layout check, `route-8` |
| global route after the clock tree | no overflow | **2 tracks over capacity**; detailed routing 0 violations | flow, `route-8`; pending |
| equivalence, final netlist with RTL | proved | proved (functional mode, scan held off) | `signoff-4` equiv and rtl; CI's equivalence step |

## Closed and open

Closed: the specification with its physical part, the interface note, the
review table and the integration notes; the reference model; the RTL at
`LAGS` = 2, with the result FIFOs' storage gated after the freeze for idle
power; the bench with twelve runs, fault injection into the SRAM models
included; synthesis; floorplan, power grid, scan, placement, clock tree,
routing, an ECO stage timed at sign-off's capacitance, and the GDS at full
size; a whole sign-off run; the project's own checks, each seen to fail on a
bad input; the hand-off views with their read-back checks.

Open, each in `signoff/pending` or listed here:

- Global route after the clock tree leaves 2 tracks over capacity at SRAM
  corners (`route-8`). The detailed router finishes with no violation
  (`runs/routing.rst` has the trials).
- The channels' logic does not stay in the bands that the floorplan meant:
  channel 2's fills much of the south band below channel 3's SRAM row,
  channel 3's the east blocks, and channel 1's reaches into channel 0's band.
  The worst setup paths run from a coefficient SRAM's read registers to a
  correlator over a millimetre or more (`runs/views.rst`).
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
| GDS | `gds/naranjilla_cor.gds` | sign-off's drc and lvs; `handoff-check-lef` | `signoff-4`; hand-off of `route-8` |
| LEF | `lef/naranjilla_cor.lef` | `handoff-check-lef`: outline, pins and taps equal to the GDS | hand-off of `route-8` |
| Liberty, three corners | `lib/naranjilla_cor_*.lib` | `handoff-check-lib`: arcs in a test top against the block's own timing | hand-off of `route-8` |
| netlist, with and without physical cells | `verilog/naranjilla_cor.v`, `.physical.v` | sign-off's equiv and gatesim; BIST and TAP runs on it | `signoff-4`; `handoff-sim` |
| SPEF, three corners | `spef/naranjilla_cor_*.spef` | `handoff-check-sdc` | hand-off of `route-8` |
| SDC, three modes | `sdc/naranjilla_cor.*.sdc` | `handoff-check-sdc`: worst setup and hold per mode and corner against the flow's final report | hand-off of `route-8` |
| EM and IR reports, both loads | `power/` | the EM, load and idle-power checks | `signoff-4` own checks |
| BIST and TAP runs | `sim/*.log` | every run passes | `handoff-sim` |
| manifest | `manifest.tsv` | sha256 of every file, the commit and the runs | hand-off of `route-8` |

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
