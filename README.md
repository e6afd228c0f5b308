# Naranjilla-COR

Naranjilla-COR is the four-channel coded-pulse correlator and detector of an
APD lidar receiver, one flat block (`naranjilla_cor`) in IHP SG13G2 at
125 MHz. Each channel captures a 2,048-sample window after every shot
trigger into one of two window SRAMs, rescales the code's coefficients for
clipped chips, correlates the previous shot at two lags a cycle, and reports
range bins above an adaptive background threshold on a 64-bit valid/ready
return stream. APB registers, memory BIST and an IEEE 1149.1 TAP are shared.
The block has 16 SRAMs, 112,351 synthesized cells and 126,627 placed cells.

![routed layout, route-6](runs/layout_route6.png)

## Status

The whole sign-off run `signoff-3` (the `signoff` command on commit 737b466,
layout `route-6`, all three modes at the slow, typical and fast corners)
ends in **SIGNOFF PASS**: 29 checks passed, and frozen, rebuilt, levels,
faults and record had nothing to judge. The project's own checks of the
targets that the command does not measure (scan shift, reset from X, EM, the
BIST load's IR drop, idle power, trunk width, utilization by region, clock
insertion, floorplan and scan targets) all pass on the same layout, each
also seen to fail on a bad input. The design is therefore signed off at its
targets, with the weaknesses listed under Open. The RTL is frozen at commit
b6d6b5c (`runs/runs.rst`, RTL freeze).

Figures below come from `signoff-3` unless another run is named. The
README's figures were last brought up to date at the commit that changed
this file.

## Targets and results

| Target | Limit | Measured | Run |
|---|---|---|---|
| shot period at `LAGS` = 2 | at most 1,100 cycles | 1,100 | bench `workload`, `signoff-3` |
| bench on RTL and netlists | every run passes | 12 of 12 on RTL; 24 of 24 on the synthesized and final netlists | `signoff-3` bench, gatesim |
| mutants | 26 of 30, 14 of 20 in control | 28 of 30, 16 of 20 | `signoff-3` |
| coverage | 90% of lines and branches | 100% and 100% (one exclusion, with its reason) | `signoff-3` |
| weight-update distance | at most 18 cycles | 16 | RTL assertion, every shot of the bench |
| setup at the slow corner (1.08 V, 125 C) | no negative slack | +0.120 ns func and mbist, +0.208 ns shift | `signoff-3` |
| hold at the fast corner | no negative slack | +0.111 ns | `signoff-3` |
| port registers from the clock mean | sign-off's bound | 0.081 ns | `signoff-3` |
| slew, load, fanout, port buffers | Liberty and SDC | no violation | `signoff-3` electrical |
| DRC and LVS (kit decks) | no marker, every pin on its net | 0 markers, LVS clean (extra rules left out, as a release does) | `signoff-3` |
| router DRC, antennas | none | 0, 0 | `signoff-3` |
| starting utilization | 62% | 62.0% | floorplan check, `route-6` |
| outline | 1.5:1 | core 2,800.80 x 1,867.32 um (1.500:1), die 2,820.96 x 1,890.00 um | `signoff-3` |
| supply taps | 3 + 3 north, 2 + 2 south, TopMetal2 | as required | floorplan check, `route-6` |
| scan chains | 8, within 10% | 8 of 2,311 to 2,313 flops | floorplan check, `route-6` |
| scan shift through every chain | every bit out as shifted in | 8 of 8 chains, 9,244 to 9,252 cycles each | scan-shift check, `route-6` (`runs/gate_checks.rst`) |
| no control output unknown after reset | none | none unknown from 25 ns (51 ns for `tap_tdo`) | reset-x check, `route-6` (`runs/gate_checks.rst`) |
| static IR drop | at most 1.6% (2% at 1.25 x peak power) | 0.306% at 187.4 mW | `signoff-3` |
| IR drop, BIST load | same | 0.189% at 66.0 mW (the full load draws more and is the sign-off load) | load check, `route-6` (`runs/power.rst`) |
| EM at 1.25 x peak current | half the LEF limit | worst 0.447 of it (Metal1 rails), vias 0.085, both loads | EM check, `route-6` (`runs/power.rst`) |
| idle power | at most 15% of full load | 14.95% (25.04 of 167.48 mW in standard cells) | idle-power check, `route-6` (`runs/power.rst`) |
| clock trunk width | twice minimum | 18 trunk nets at 0.40 um (2 x 0.20) and 2 x minimum spacing | layout check, `route-6` (`runs/layout_checks.rst`) |
| utilization by region | bands at most 85% | at most 78.1% | layout check, `route-6` |
| one insertion target for clk_smp | flop groups within 0.15 ns | 0.038 ns slow, 0.031 ns fast | layout check, `route-6` |
| equivalence, final netlist with RTL | proved | proved (functional mode, scan held off) | `signoff-3` equiv and rtl; CI's equivalence step |

## Closed and open

Closed: the specification with its physical part, the interface note and the
review table; the reference model; the RTL at `LAGS` = 2, frozen; the bench
with twelve runs; synthesis; floorplan, power grid, scan, placement, clock
tree, routing, an ECO stage and the GDS at full size; a whole sign-off run
that passes; the project's own checks, each seen to fail on a bad input.

Open, each in `signoff/pending` or listed here:

- Global route after the clock tree leaves 5 tracks over capacity beside the
  two-port SRAMs (`route-6`). The detailed router finishes with no violation.
- The EM check reads the technology LEF's DC limit of a cut layer as mA per
  cut. If the kit means mA per square micron of cut, the vias would stand at
  about 2.5 times their limit; the kit's layout rules were not read to settle
  it.
- The idle ratio passes by 0.05 points. Gating the result FIFOs' clock while
  a channel waits is the first remedy if it moves over 15%.
- Activity for power comes from a zero-delay simulation, so glitch power is
  left out, and the drop is static only.
- The bench injects no memory fault, so the BIST compare is exercised only
  in its passing direction.

## Building

The project needs the `signoff` command, the IHP SG13G2 kit in `$PDK_ROOT`,
the flow scripts' platform in `$FLOW_HOME`, OpenROAD, KLayout and Python 3,
and four tools named in `tools/README.rst` (synthesis, place and route,
simulation, equivalence).

| Command | What it does |
|---|---|
| `make ci` | the test command: model self-test and cases; sign-off `lock,design,bench,mutants,coverage`; the flow at full size through detailed routing, the ECO and the GDS, with the floorplan check and the flow gate (each with its failing twin); sign-off `--early` on the placed DEF; equivalence of the final netlist with the RTL |
| `make signoff` | the flow, the whole sign-off run, and every own check with its failing twin |
| `make model` | reference model self-test |
| `make synth` | synthesis into `build/synth/` |
| `make flow` | every layout stage into `build/flow/`, the GDS and its picture |
| `make sim` | the bench on the RTL |

Documents are in `doc/`: the specification (`spec.rst`), the interface note
(`interface.rst`) and the design review (`design_review.rst`). Runs and their
records are in `runs/`.
