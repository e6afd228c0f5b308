Final layout checks
===================

The routed ``naranjilla_cor`` layout carries the ``clk_smp`` trunk on a
non-default rule at twice the minimum width and spacing, from the west pin to
the four channel clock gates (``u_frontN.u_cg.u_icg``) and to the root of the
ungated branch. The tree is built to one insertion delay, and the floorplan
gives each band and channel block its own share of the core. We check these
three targets on the final layout, since sign-off does not measure them.

``make layout-check`` runs ``scripts/check_layout.tcl`` in three sessions of
the layout tool: one on the final DEF and the floorplan's region list, and one
for each corner on the final netlist with the routed SPEF and the functional
constraints. The report is ``build/layout/layout_check.rpt``, and every figure
in it names its input files and their dates. ``LAYOUT_SPEF`` can name
sign-off's parasitics in place of the router's, and ``FLOW_DIR`` another run.
``make layout-check-fails`` must see each check fail on a bad copy of its
input.

Checks
------

- ``trunk_width``: the trunk is found by tracing from the ``clk_smp`` port
  through buffers and inverters, and a net belongs to it if a channel clock
  gate lies below it. Its wires are read from the DEF's ``NETS`` section. Each
  segment is drawn at the net's rule width for its layer, which must be at
  least twice the layer's minimum, and the rule's spacing must be at least
  twice the minimum spacing. The router draws a tapered segment at the
  layer's own width where it enters a pin. Such a segment passes only inside
  the global-routing cell (7.2 um) of a pin of the same net or a cell next to
  it, so a net between two cells a few microns apart may be all taper (one
  trunk net of the 150 MHz grade's trial ``g150-6``, 4 um long). Minimum-area
  patches at via stacks are counted and not judged.
- ``region_utilization``: every placed cell but fill and SRAMs counts in the
  region that holds its centre, and a region's free area is its boxes less
  the union of the keep-outs inside them. The region list must give the
  layout's own core, or it is from another floorplan. Bands and channel
  blocks must stay at or below 85%. The rows regions and the east column are
  only reported, and the rows regions exceed 100% because the wrapper
  registers stand in the halos along the pin edges. The figure after
  placement is shown beside it when the placed DEF is older than the final
  one.
- ``clock_insertion``: insertion is the midway point of the early and late
  rising arrival at each clock pin. We report min, mean and max for each
  channel's gated flops, each channel's SRAMs, the ungated flops, the
  registers of each port bus, ``pclk`` and ``tck``. The means of the five
  ``clk_smp`` flop groups must lie within 0.15 ns of each other at each
  corner. The SRAMs are clocked early on purpose, and the port registers'
  spread is judged by sign-off, so neither is judged here. Every clock net
  must carry parasitics from the SPEF.

Results
-------

On ``route-6`` (commit 737b466, final views of 18:53 UTC), the layout of the
passing whole sign-off run, all three checks pass:

.. code-block:: text

   PASS trunk_width            18 nets to 4 gates and the ungated branch at 2 x minimum width and spacing
   PASS region_utilization     5 bands and channel blocks at most 78.1 % (bound 85 %)
   PASS clock_insertion        slow: clk_smp flop group means 2.359 to 2.397 ns (channel1 to channel3), spread 0.038 ns, at most 0.15
   PASS clock_insertion        fast: clk_smp flop group means 1.082 to 1.112 ns (channel0 to channel3), spread 0.031 ns, at most 0.15

The earlier runs below were made while the check was written.

We ran the checks on three complete runs: the older run in ``build/f3/flow``
(final views of 2026-12-23 15:16 UTC), and two runs of ``build/flow`` (16:01
and 16:14 UTC). The 16:01 run was copied to ``build/layout/input/run1`` before
the flow replaced it. The placed DEF beside the 16:14 run is from a later
placement, so that run has no figures after placement.

.. list-table:: Region utilization, final (after placement)
   :header-rows: 1

   * - Region
     - f3, 15:16
     - flow, 16:01
     - flow, 16:14
   * - north
     - 56.9% (56.0%)
     - 58.9% (57.9%)
     - 56.1%
   * - south
     - 63.2% (62.2%)
     - 63.9% (62.9%)
     - 65.2%
   * - channel0
     - 78.7% (77.1%)
     - 77.4% (76.1%)
     - 78.2%
   * - channel12
     - 77.7% (76.0%)
     - 77.6% (76.0%)
     - 77.6%
   * - channel3
     - 78.3% (77.0%)
     - 78.1% (77.0%)
     - 78.5%

Clock and repair buffers added 1.1 to 1.7 points to each channel region after
placement.

.. list-table:: Mean clk_smp insertion of the flop groups (ns), slow / fast
   :header-rows: 1

   * - Group
     - f3, 15:16
     - flow, 16:01
     - flow, 16:14
   * - channel0
     - 2.542 / 1.174
     - 2.370 / 1.118
     - 2.288 / 1.037
   * - channel1
     - 2.549 / 1.155
     - 2.370 / 1.089
     - 2.248 / 1.013
   * - channel2
     - 2.446 / 1.146
     - 2.365 / 1.086
     - 2.268 / 1.016
   * - channel3
     - 2.564 / 1.187
     - 2.382 / 1.098
     - 2.238 / 1.035
   * - ungated
     - 2.601 / 1.212
     - 2.368 / 1.116
     - 2.225 / 1.008
   * - spread
     - **0.155** / 0.066
     - 0.017 / 0.031
     - 0.063 / 0.029

Every run has 11 trunk nets, each with the ``clock_trunk`` rule. Every
untapered segment is 0.40 um on Metal2 to Metal5 (twice 0.20 um), at a rule
spacing of 0.42 um (twice 0.21 um). The longest tapered segment was 9.66 um in
f3, a Metal4 climb from the ``clk_smp`` pin, and 3.84 um in the 16:14 run. In
the 16:14 run the ungated branch leaves the trunk twice
(``clkbuf_4_2_0_clk_smp`` and ``clkbuf_5_0_0_clk_smp``), in the other runs
once. The SRAM clock pins lay about 0.8 ns ahead of their channel's flops at the
slow corner. The port registers lay at most 0.140 ns (f3) and 0.086 ns
(16:14) from the flop mean there.

The f3 run fails ``clock_insertion`` at the slow corner:

.. code-block:: text

   FAIL clock_insertion        slow: clk_smp flop group means 2.446 to 2.601 ns (channel2 to ungated), spread 0.155 ns, at most 0.15

Both runs of ``build/flow`` pass all three checks. The three sessions take
about 9 s with the layout tool, and 2 min 12 s with the open ``openroad``,
whose figures agree within 1 ps.

The bad inputs of ``layout-check-fails``, made from the 16:14 run, failed as
expected:

.. code-block:: text

   FAIL trunk_width            5 faults: {clk_smp has no rule} {clk_smp Metal3 at 0.200 um} ...
   FAIL region_utilization     {channel3 371.2 %}
   FAIL clock_insertion        slow: clk_smp flop group means 2.225 to 23.074 ns (ungated to channel0), spread 20.849 ns, at most 0.15

These are the port's trunk net without its rule, channel 3's band covered by a
keep-out, and channel 0's clock gate output with 1000 times its wire
capacitance.

A later route stage (16:40) ran without the final stage, which left the 16:14
netlist beside a new SPEF in ``build/flow``. The check on that pair failed
``parasitics`` on 3,933 clock nets, so it must be run after the final stage.

Not checked
-----------

- Widths come from the rule that the DEF names for each segment, not from
  drawn shapes. The spacing is the rule's, and the distance to neighbouring
  wires is not measured.
- The SPEF leaves 140 drivers without parasitics. None is on a clock network:
  they are the unused read outputs of the 2P SRAMs, four tie cells and eight
  buffers with no load.
- Insertion is timed in the functional mode only.

route-8
-------

On ``route-8`` (``make signoff`` from a fresh clone of commit 2f0b81d) the
check judges the result FIFOs' gated flops as a group of their own. They sit
earliest, 0.12 ns before channel 3, within the bound:

.. code-block:: text

   PASS trunk_width            14 nets to 4 gates and the ungated branch at 2 x minimum width and spacing
   PASS region_utilization     5 bands and channel blocks at most 77.7 % (bound 85 %)
   PASS clock_groups           20 groups, 20 SRAM clock pins
   PASS clock_insertion        slow: clk_smp flop group means 2.327 to 2.449 ns (result_fifos to channel3), spread 0.123 ns, at most 0.15
   PASS clock_insertion        fast: clk_smp flop group means 1.071 to 1.155 ns (result_fifos to channel3), spread 0.084 ns, at most 0.15

The twin's three bad inputs failed:

.. code-block:: text

   FAIL trunk_width            5 faults: {clk_smp has no rule} {clk_smp Metal3 at 0.200 um} ...
   FAIL region_utilization     {channel3 367.1 %}
   FAIL clock_insertion        slow: clk_smp flop group means 2.327 to 3.096 ns (result_fifos to channel0), spread 0.769 ns, at most 0.15

route-12 and route-13
---------------------

On ``route-12`` (``signoff-10``, commit 0a9c1d2) the check failed on one
item. The tree builder had placed the root buffer 70 um below the
``clk_smp`` pin, and the router ran the pin's net down the west die edge at
the layer's own width:

.. code-block:: text

   FAIL trunk_width            2 faults: {clk_smp tapered on Metal5 at (0.480 874.860) away from its pins} {clk_smp tapered on Metal4 at (0.480 874.860) away from its pins}

The route stage now moves the root buffer level with the pin after hold
repair (commit ec83f4f, specification, Clocking). On ``route-13``
(``signoff-11``, the release build of that commit) every item passes. The
pin's net runs on Metal4 and Metal5 at 0.40 um, with two tapered pieces of
at most 2.1 um, each in a global-routing cell next to one of its pins:

.. code-block:: text

   PASS trunk_width            8 nets to 4 gates and the ungated branch at 2 x minimum width and spacing
   PASS region_utilization     7 bands and channel blocks at most 80.2 % (bound 85 %)
   PASS clock_groups           20 groups, 20 SRAM clock pins
   PASS clock_insertion        slow: clk_smp flop group means 2.302 to 2.388 ns (result_fifos to channel1), spread 0.086 ns, at most 0.15
   PASS clock_insertion        fast: clk_smp flop group means 1.029 to 1.087 ns (result_fifos to channel0), spread 0.058 ns, at most 0.15

     net                      layers                        narrowest 2 x min spacing  tapers  longest patches
     clk_smp                  Metal4,Metal5               0.400 Metal5   0.400   x2.00       2    2.100       3

The twin's three bad inputs failed in the same run:

.. code-block:: text

   FAIL trunk_width            4 faults: {clk_smp has no rule} {clk_smp Metal5 at 0.200 um} {clk_smp Metal5 spacing 0.210 um} {clk_smp Metal4 spacing 0.210 um}
   FAIL region_utilization     {channel3 378.1 %}
   FAIL clock_insertion        slow: clk_smp flop group means 2.302 to 13.546 ns (result_fifos to channel0), spread 11.244 ns, at most 0.15
