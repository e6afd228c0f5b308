# Naranjilla-COR

Naranjilla-COR is the four-channel coded-pulse correlator and detector of an
APD lidar receiver, one flat block (`naranjilla_cor`) in IHP SG13G2 at
125 MHz. Each channel captures a 2,048-sample window after every shot
trigger into one of two window SRAMs, rescales the code's coefficients for
clipped chips, correlates the previous shot at two lags a cycle, and reports
range bins above an adaptive background threshold on a 64-bit valid/ready
return stream. APB registers, memory BIST and an IEEE 1149.1 TAP are shared.
The block has 16 SRAMs and about 112,000 synthesized cells.

![layout after global route, macros and pins](runs/layout_place2.png)

The block is **not signed off**. It is placed and globally routed at full
size; the clock tree, detailed routing and GDS are not yet run to the end.

## Targets and results

| Target | Limit | Measured | Run |
|---|---|---|---|
| shot period at `LAGS` = 2 | at most 1,100 cycles | 1,100 | bench `workload`, commit f8a2315 |
| bench on RTL | every run passes | 12 of 12 pass | sign-off `bench`, commit f8a2315 |
| weight update distance | at most 18 cycles | 16 | RTL assertion, every shot of the bench |
| setup at 8 ns, slow corner | no negative slack | +0.542 ns (synthesis estimate), +0.52 ns placed with ideal clocks | `synth-3`, `place-2` |
| hold, fast corner | no negative slack | not measured | |
| starting utilization | 62% | 60.0% placed (check fails, 2 points allowed) | `place-2` |
| outline | 1.5:1 | 1.50:1 (2,712 x 1,807 um core) | `place-1` |
| scan chains | 8, within 10% | 8, 2,307 to 2,311 flops | `place-2` |
| global-route overflow | none | 14 tracks | `place-2` |
| static IR drop | 1.6% at peak power | not measured at peak power | |
| EM at 1.25 x peak current | half the LEF limit | not measured | |
| clock trunk width | twice minimum | not measured | |
| idle power | at most 15% of full load | not measured | |
| equivalence, synthesized netlist | proved | proved | equivalence step of `make ci`, commit c201ed0 |
| sign-off constraints (early run) | pass | pass (lock, sdc, constrained, exceptions) | `make signoff-early` on `place-2` |

## Closed and open

Closed: specification and interface note, reference model and generated
cases, the whole RTL at `LAGS` = 2, a self-checking bench of twelve runs that
passes in sign-off's `bench` check, synthesis that meets 8 ns in its own
estimate, equivalence of the synthesized netlist, the floorplan, power grid,
scan stitching, placement and global route at full size, and the early
sign-off of the constraints.

Open (each is listed in `signoff/pending`):

- mutants: the bench fails its `tap` checks on the RTL as Yosys reads it,
  with no mutant on, so no mutant is judged yet
- coverage, gate-level simulation and every layout, timing and deck check
  of the whole sign-off run
- the floorplan check's starting utilization (60.0% against 62%)
- clock tree, detailed routing, antenna repair, fill and GDS
- the project's own scripts for EM, IR at the BIST load, idle power, trunk
  width, port skew and the scan shift simulation

## Building

The project needs the `signoff` command, the IHP SG13G2 kit in `$PDK_ROOT`,
OpenROAD, KLayout and Python 3, and four tools named in `tools/README.rst`
(synthesis, place and route, simulation, equivalence).

| Command | What it does |
|---|---|
| `make ci` | the test command: model self-test and cases, sign-off `lock,design,bench,mutants`, the flow through global route with its floorplan check, sign-off `--early` on the placed DEF, equivalence |
| `make model` | reference model self-test |
| `make synth` | synthesis into `build/synth/` |
| `make place`, `make grt` | layout stages into `build/flow/` |
| `make sim` | the bench on the RTL |
| `make signoff` | the whole sign-off run |

Documents are in `doc/`: the specification (`spec.rst`), the interface note
(`interface.rst`) and the design review (`design_review.rst`). Runs and their
records are in `runs/`.
