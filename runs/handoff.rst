Hand-off views
==============

Chip integration takes ``naranjilla_cor`` as a set of views of the final
layout. ``make handoff`` builds them into ``build/handoff/`` from the flow's
final stage (``build/flow/final``), and three read-back checks, each with a
failing twin, test them in sessions of their own. ``make handoff-checks`` runs
all six.

Views
-----

.. list-table::
   :header-rows: 1

   * - File
     - Contents
     - Made by
   * - ``gds/naranjilla_cor.gds``
     - the merged stream that sign-off's drc and lvs read
     - copy
   * - ``lef/naranjilla_cor.lef``
     - abstract with 312 signal pins on their edge layers, VDD and VSS as
       five TopMetal2 taps each, obstructions on Metal1 to Metal5 over the
       core and over the wires outside it, and on the TopMetal1 and
       TopMetal2 straps
     - the router's abstract, obstructions redrawn by ``handoff_lef.py``
   * - ``verilog/naranjilla_cor.v``
     - netlist without fill cells and antenna diodes, scan chains as stitched
     - the router
   * - ``verilog/naranjilla_cor.physical.v``
     - every cell, fill cells and antenna diodes included
     - the router
   * - ``spef/naranjilla_cor_CORNER.spef``
     - parasitics at the three sign-off corners
     - OpenROAD
   * - ``lib/naranjilla_cor_CORNER.lib``
     - timing view of the func mode, one session a corner
     - the router
   * - ``sdc/naranjilla_cor.MODE.sdc``
     - func, shift and mbist constraints, self-contained
     - ``handoff_sdc.tcl`` in the router
   * - ``power/``
     - ``report.json``, the ir solver's reports and node voltages of the full
       and BIST loads, and the EM check's output
     - sign-off's power and ir runs, ``em_check.py``
   * - ``sim/*.log``
     - the bench's BIST and TAP runs on the shipped netlist
     - the simulator, by ``make handoff-sim``
   * - ``manifest.tsv``
     - every file with its sha256, the commit, the final stage's hashes, the
       power runs, the EM verdict and the simulation logs
     - ``handoff_manifest.py``

The corners are sign-off's: ``slow_1p08V_125C`` with maximum RC,
``typ_1p20V_25C`` with nominal RC and ``fast_1p32V_m40C`` with minimum RC. We
read sign-off's extraction from its own run folder (``signoff run --only
parasitics,corners`` into ``build/handoff_check_signoff/rc``). It runs
OpenRCX in OpenROAD on the final DEF with the kit's nominal rules, which equal
the platform's ``rcx_patterns.rules``, and writes each corner's copy with its
capacitance unit set to 1.12, 1 and 0.88 pF. ``handoff_spef.tcl`` does the
same. On the rebuild of ``route-6`` its three files equalled sign-off's byte
for byte below the date line.

The timing views use the flow's Liberty from the kit's ``libs.ref``, with the
SRAMs' ``fast_1p32V_m55C`` view at the fast corner. Sign-off reads the
platform's copy of the cell libraries, whose capacitance ranges differ
slightly.

In each SDC, the project's files are written in place of their ``source``
lines, every comment kept, and the clock-tree condition is decided as for the
final layout. Each call of sign-off's ``at_mean_arrival`` stands as the words
that it returned, with the reference register written as ``get_pins`` and a
comment giving its clock arrival at the three corners. It was evaluated with
all three corners and their SPEFs loaded, so it is the register nearest the
mean arrival at every corner. On ``route-7`` that is
``u_ch1.u_thr.multiple_1_q[1][1]$_DFF_P_/CLK`` for ``clk_smp``, at 2.454,
1.577 and 1.088 ns. Sign-off picks its register at each corner instead, and
on ``route-8`` those lie at the mean of the ``clk_smp`` flops, 2.461, 1.578
and 1.085 ns (sign-off's slack check of ``route-8``).

Runs
----

The views were built and read back on two layouts before the final one.

.. list-table::
   :header-rows: 1

   * - Layout
     - Final DEF (sha256)
     - ``make handoff``
     - Read-back checks
   * - ``route-6``, rebuilt
     - ``059eb3d9f7359407``
     - completed
     - all six passed
   * - ``route-7`` (commit 37adb9b)
     - ``cd0e75978d2d78b0``
     - stopped at the power step
     - all six passed
   * - ``route-8``
     - ``8fba62235cc0203a``
     - built after ``signoff-4``
     - not yet run

On the rebuild of ``route-6`` the power runs of both loads had read the final
DEF, so ``make handoff`` completed:

.. code-block:: text

   # sign-off  build/power/workload: version 1.6d, power and ir, PARTIAL, 187.4 mW, IR drop 0.306 %, DEF 059eb3d9f7359407
   # sign-off  build/power/bist: version 1.6d, power and ir, PARTIAL, 66.0 mW, IR drop 0.189 %, DEF 059eb3d9f7359407
   # em-check  em check: FAIL (power/em_check.txt)
   manifest: 24 files, commit 65c16ce1cfca (uncommitted changes)

The hand-off keeps the EM check's output as it is, and the manifest states
its verdict. A check that can't judge the loads stops ``make handoff``, and
so does a missing power run or one that read another DEF. For ``route-7``
the power runs had not been made, and ``make handoff`` stopped there:

.. code-block:: text

   handoff: build/power/workload/report.json is missing; make power-loads writes it

The power runs of ``route-8`` have read its final DEF. They give 174.1 mW
with 0.287% of IR drop at full load and 58.4 mW with 0.208% at the BIST peak,
and the EM check fails on Via1 to Via4 at 2.604 and 2.433 of half the
per-area limit (``route-8``). ``make handoff`` now runs the BIST and TAP
simulations on the shipped netlist before it writes the manifest, so the
manifest lists their logs.

The check results below are of ``route-7``. Its views were rebuilt in about
two minutes, one of them for extraction.

Checks
------

``handoff-check-lef`` reads the LEF and the hand-off GDS with KLayout's
Python module. Outline, pin names, pin layers and boxes must be equal in the
two. Every signal pin must touch one die edge, on Metal3 at the west and east
edges and Metal4 at the north and south. The taps must follow the floorplan's
order on each edge. Obstructions must cover the core on Metal1 to Metal5, and
every top-level shape of the GDS on Metal1 to TopMetal2 must lie under an
obstruction or a pin of its layer.

.. code-block:: text

   PASS outline LEF 2821.440 x 1890.000 um at (0, 0), GDS boundary (0, 0, 2821440, 1890000)
   PASS pin_places 314 pins on the same layer and box in both
   PASS pin_edges east 66, north 92, south 23, west 131
   PASS taps_north VDD VSS VDD VSS VDD VSS west to east on TopMetal2, the floorplan's VDD VSS VDD VSS VDD VSS

``handoff-check-lib`` times every port of the flat block (physical netlist and
the corner's SPEF) and of a test top that holds the view as one cell with each
port wired straight through. Both sides get the func mode's clocks, loads,
derates, case analysis and port budgets, counted from the clock's edge at the
port, and the false path on the resets' hold. The worst setup and hold slack
from each input and to each output must agree within 10 ps, a tenth of the
flow's hold margin:

.. code-block:: text

   PASS slow_1p08V_125C 309 ports, 611 slacks within 10 ps, worst -3.2 ps at ret_data[2] hold
   PASS typ_1p20V_25C 309 ports, 611 slacks within 10 ps, worst -2.0 ps at ret_data[45] hold
   PASS fast_1p32V_m40C 309 ports, 611 slacks within 10 ps, worst -1.8 ps at apb_paddr[13] setup

``handoff-check-sdc`` times the physical netlist with each mode's written SDC
and the flow's own extraction, at the flow's slow and fast corners, and
compares the worst setup and hold slack with the table in
``build/flow/eco/eco.rpt``. It first checks that the report is of the layout
that the views were built from. From ``route-8`` on, the flow and the check
read the extraction at each corner's capacitance scale (1.12 slow, 0.88
fast), as sign-off does. ``route-7`` was checked on the nominal extraction.
The fast corner's worst setup path starts at ``ret_ready``, whose budget
counts from the register that ``at_mean_arrival`` picks. The flow's report
picks it anew for each mode with other scenes loaded, and gave that path
2.177 ns in func and 2.171 ns in mbist on ``route-7``, although their budgets
are equal. We allowed 5 ps at first, which ``route-6`` met (2.5 ps at most)
and the mbist row of ``route-7`` missed by 0.6 ps. The tolerance is now
10 ps, for that spread of the report's own.

.. list-table:: Worst slack (ns) of ``route-7``, written SDC against the flow's report
   :header-rows: 1

   * - Mode
     - Slow setup
     - Slow hold
     - Fast setup
     - Fast hold
   * - func
     - 0.2998 (0.300)
     - 0.3329 (0.333)
     - 2.1766 (2.177)
     - 0.1120 (0.112)
   * - mbist
     - 0.2998 (0.300)
     - 0.3329 (0.333)
     - 2.1766 (2.171)
     - 0.1120 (0.112)
   * - shift
     - 0.5973 (0.597)
     - 0.3329 (0.333)
     - 4.9007 (4.901)
     - 0.1120 (0.112)

Each twin failed on its bad copy of the ``route-7`` views: a LEF with
``apb_paddr[0]`` moved 2 um, a slow view with the setup arc of ``adc_ch0[0]``
50 ps later, and func constraints without the false path on the resets'
hold.

.. code-block:: text

   FAIL pin apb_paddr[0] LEF [('Metal4', (719980, 1889280, 720180, 1890000))], GDS [('Metal4', (717980, 1889280, 718180, 1890000))] (nm)
   FAIL slow_1p08V_125C adc_ch0[0] setup: block 4.8871 ns, view 4.8371 ns, -50.0 ps (at most 10 ps)
   FAIL func slow hold: -1.4154 ns, flow 0.333 ns, -1748.4 ps
   FAIL func fast hold: -0.7442 ns, flow 0.112 ns, -856.2 ps

Notes for integration
---------------------

- The timing views' setup and hold checks carry the block's 5% derates, but
  their clock-to-output arcs are written without them. The top must apply the
  same derates to the block's instance, as the check does, or outputs read
  about 0.2 ns early in setup and late in hold at the slow corner
  (``route-6``).
- The resets' bound of one ``clk_smp`` period (``set_max_delay
  -ignore_clock_latency``) can't be carried by a Liberty check arc, which
  holds the clock latency. The views give each reset a setup arc against
  its clock pin and no hold arc, and the top must bound the resets itself.
- Time the block with ``naranjilla_cor.physical.v``. The SPEF names the
  antenna diodes' pins, which the logical netlist leaves out.
- The router warns that the timing views leave out exceptions with
  ``-through`` or ``-to``. Those of the func mode start at registers, so no
  port arc is affected.

Not checked
-----------

- The IR and EM figures themselves, which are sign-off's and the EM
  check's. The hand-off copies them and checks only that the runs read the
  final DEF.
- The views of ``route-8``, which are built and read back after
  ``signoff-4``.
- The hand-off SPEFs of ``route-7`` against sign-off's own extraction.
- The scan chains in the written netlist. It is the final layout's own
  netlist, and the scan-shift check simulates its chains.
- The LEF's antenna figures, which come from the router unchanged, and the
  cells' own metal, which lies inside the core's obstruction.
- Liberty views of the shift and mbist modes, which were not asked for.
- The typical corner against a flow report, since the flow reports slow and
  fast only. The written SDCs were not timed on the hand-off SPEFs against
  sign-off's own slack.
