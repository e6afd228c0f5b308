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

``make handoff handoff-checks`` ran on ``route-8`` in the fresh clone of
``signoff-4``, at commit 6657fba, in 5 minutes 17 seconds and 1.8 GB. The
manifest names that commit, the final layout and both power runs:

.. code-block:: text

   # commit	6657fba468e22c53678127a4b77700510411cb26
   # flow	build/flow/final: naranjilla_cor.def 8fba62235cc0203a, naranjilla_cor.gds 7ba37d941f892ed4, naranjilla_cor.odb b6e972549feaf468
   # sign-off	build/power/workload: version 1.6d, power and ir, PARTIAL, 174.1 mW, IR drop 0.287 %, DEF 8fba62235cc0203a
   # sign-off	build/power/bist: version 1.6d, power and ir, PARTIAL, 58.4 mW, IR drop 0.208 %, DEF 8fba62235cc0203a
   # em-check	em check: FAIL (power/em_check.txt)

The hand-off keeps the EM check's output as it is, and the manifest states
its verdict. In release 1.0 that was a failure of the vias read per square
micron of cut (then pending). A check that can't
judge the loads stops ``make handoff``, and so does a missing power run or one
that read another DEF. ``make handoff`` runs the BIST and TAP simulations on
the shipped netlist before it writes the manifest (``handoff_sim.rst``).

For release 1.0.1 the views were built again on ``route-8`` in the fresh
clone of commit 80b4687, after ``signoff-6`` and ``release-2``, in 4 minutes
and 1.8 GB, so that the hand-off's EM reports are those of the check that
judges vias per cut. The DEF and the database equal those of release 1.0.
All six checks gave the same lines as before, and the BIST and TAP runs on
the shipped netlist passed:

.. code-block:: text

   # commit	80b46877b8f697fd90ca9d01ddabf5d16aaa0ea6
   # flow	build/flow/final: naranjilla_cor.def 8fba62235cc0203a, naranjilla_cor.gds 9964e04564b40d6e, naranjilla_cor.odb b6e972549feaf468
   # sign-off	build/power/workload: version 1.6d, power and ir, PARTIAL, 174.1 mW, IR drop 0.287 %, DEF 8fba62235cc0203a
   # sign-off	build/power/bist: version 1.6d, power and ir, PARTIAL, 58.4 mW, IR drop 0.208 %, DEF 8fba62235cc0203a
   # em-check	em check: PASS (power/em_check.txt)

The merged GDS has another hash than release 1.0's, although the DEF and
the database that it is drawn from are equal. We did not compare the two
streams. Sign-off's drc and lvs of ``signoff-6`` and ``release-2`` read this
rebuild and passed.

For release 1.1 the views of ``route-10`` were built in the clone of
``signoff-8`` and ``release-3`` (commit 818a375), in 4 minutes and 1.8 GB.
The manifest notes the uncommitted change of that clone, the
``runs/signoff.csv`` that ``signoff-8`` had written:

.. code-block:: text

   # commit	818a3757778382b079d57e25dd09597b605ccd56 with uncommitted changes to tracked files
   # flow	build/flow/final: naranjilla_cor.def 26539660480b6c0b, naranjilla_cor.gds 33ef31091bef4468, naranjilla_cor.odb 04eb5eb2f5998f2d
   # sign-off	build/power/workload: version 1.6d, power and ir, PARTIAL, 179.1 mW, IR drop 0.294 %, DEF 26539660480b6c0b
   # sign-off	build/power/bist: version 1.6d, power and ir, PARTIAL, 59.9 mW, IR drop 0.188 %, DEF 26539660480b6c0b
   # em-check	em check: PASS (power/em_check.txt)

All six checks passed and their twins failed. The outline, the 314 pins and
both tap orders are those of ``route-8``. The Liberty views lie within
2.9 ps (slow), 1.9 ps (typical) and 1.7 ps (fast) of the block's own port
slacks, and the SDCs within 3.7 ps of the flow's report:

.. code-block:: text

   PASS pin_places 314 pins on the same layer and box in both
   LEF CHECK PASSED
   PASS slow_1p08V_125C 309 ports, 611 slacks within 10 ps, worst -2.9 ps at ret_data[59] hold
   PASS typ_1p20V_25C 309 ports, 611 slacks within 10 ps, worst -1.9 ps at ret_data[5] hold
   PASS fast_1p32V_m40C 309 ports, 611 slacks within 10 ps, worst -1.7 ps at apb_paddr[7] setup
   LIBERTY CHECK PASSED
   PASS func slow hold: 0.4294 ns, flow 0.433 ns, -3.6 ps
   PASS shift slow hold: 0.4293 ns, flow 0.433 ns, -3.7 ps
   SDC CHECK PASSED

The BIST, BIST-fault and TAP runs passed on the shipped netlist (6.5, 9.0
and 0.9 s).

For release 1.2 the views of ``route-12`` were built in the clone of
``signoff-10`` and ``release-4`` (commit 0a9c1d2), once the load check had
written the power runs, in 4 minutes with the six checks and the BIST and TAP
runs. Each Liberty view was written in a session of its own. The manifest
notes the clone's uncommitted ``runs/signoff.csv``:

.. code-block:: text

   # commit	0a9c1d2bf8287d461bc8601a1c39f56893e3f0fa with uncommitted changes to tracked files
   # flow	build/flow/final: naranjilla_cor.def c09437cd81f712d5, naranjilla_cor.gds 8e1e93c5e0cff72d, naranjilla_cor.odb 16afe68faee7e90b
   # sign-off	build/power/workload: version 1.6d, power and ir, PARTIAL, 173.1 mW, IR drop 0.299 %, DEF c09437cd81f712d5
   # sign-off	build/power/bist: version 1.6d, power and ir, PARTIAL, 58.8 mW, IR drop 0.204 %, DEF c09437cd81f712d5
   # em-check	em check: PASS (power/em_check.txt)

All six checks passed and their twins failed. The outline, the 314 pins and
both tap orders are those of ``route-8``. The Liberty views lie within
3.2 ps (slow), 2.0 ps (typical) and 1.6 ps (fast) of the block's own port
slacks, and the SDCs within 5.0 ps of the flow's report:

.. code-block:: text

   PASS pin_places 314 pins on the same layer and box in both
   LEF CHECK PASSED
   PASS slow_1p08V_125C 309 ports, 611 slacks within 10 ps, worst -3.2 ps at ret_valid hold
   PASS typ_1p20V_25C 309 ports, 611 slacks within 10 ps, worst -2.0 ps at scan_out[1] hold
   PASS fast_1p32V_m40C 309 ports, 611 slacks within 10 ps, worst -1.6 ps at apb_paddr[15] setup
   LIBERTY CHECK PASSED
   PASS func slow setup: 0.8550 ns, flow 0.860 ns, -5.0 ps
   PASS func fast hold: 0.1379 ns, flow 0.138 ns, -0.1 ps
   SDC CHECK PASSED

The BIST, BIST-fault and TAP runs passed on the shipped netlist (10.9, 10.5
and 1.6 s).

The release layout of 1.2 is ``route-13`` (commit ec83f4f), which moves the
``clk_smp`` root buffer level with its pin. Its views were built in the
clone of ``signoff-11`` and ``release-5``, after the own checks had written
the power runs, in 4 minutes with the six checks and the BIST and TAP runs,
each Liberty view in a session of its own. The manifest notes the clone's
uncommitted ``runs/signoff.csv``:

.. code-block:: text

   # commit	ec83f4f422269b9585dba36aaac36286e44d95e3 with uncommitted changes to tracked files
   # flow	build/flow/final: naranjilla_cor.def 548b37c5550c3638, naranjilla_cor.gds 601a80dff773d491, naranjilla_cor.odb d2fe9184f7000545
   # sign-off	build/power/workload: version 1.6d, power and ir, PARTIAL, 173.3 mW, IR drop 0.300 %, DEF 548b37c5550c3638
   # sign-off	build/power/bist: version 1.6d, power and ir, PARTIAL, 58.9 mW, IR drop 0.204 %, DEF 548b37c5550c3638
   # em-check	em check: PASS (power/em_check.txt)

All six checks passed and their twins failed. The outline, the 314 pins and
both tap orders are those of ``route-8``. The Liberty views lie within
3.1 ps (slow), 2.1 ps (typical) and 1.9 ps (fast) of the block's own port
slacks, and the SDCs within 7.5 ps of the flow's report:

.. code-block:: text

   PASS pin_places 314 pins on the same layer and box in both
   LEF CHECK PASSED
   PASS slow_1p08V_125C 309 ports, 611 slacks within 10 ps, worst -3.1 ps at scan_out[1] hold
   PASS typ_1p20V_25C 309 ports, 611 slacks within 10 ps, worst -2.1 ps at scan_out[1] hold
   PASS fast_1p32V_m40C 309 ports, 611 slacks within 10 ps, worst -1.9 ps at apb_paddr[15] setup
   LIBERTY CHECK PASSED
   PASS func slow setup: 1.1085 ns, flow 1.109 ns, -0.5 ps
   PASS func fast setup: 2.4035 ns, flow 2.411 ns, -7.5 ps
   PASS func fast hold: 0.1372 ns, flow 0.137 ns, +0.2 ps
   SDC CHECK PASSED

The BIST, BIST-fault and TAP runs passed on the shipped netlist (5.3, 5.5
and 0.6 s).

The release layout of 1.3 is ``route-14`` (commit d5c8309), which adds
the spare cells and the revision bits. Its views were built in the clone of
``signoff-12`` and ``release-6``, each Liberty view in a session of its own
corner. The first ``make handoff`` stopped before the EM report, because the
own checks had not yet written the BIST power run; run again once they had,
it finished with the six checks and the BIST and TAP runs:

.. code-block:: text

   # Generated by scripts/handoff_manifest.py: the hand-off views of naranjilla_cor.
   # commit	d5c83090f382bc01db21bf733e4eecd370d2c990 with uncommitted changes to tracked files
   # flow	build/flow/final: naranjilla_cor.def c7a20090859d6d53, naranjilla_cor.gds 5e37a0e1770aaddf, naranjilla_cor.odb 402eb25dd37cd4ab
   # sign-off	build/power/workload: version 1.6d, power and ir, PARTIAL, 173.4 mW, IR drop 0.297 %, DEF c7a20090859d6d53
   # sign-off	build/power/bist: version 1.6d, power and ir, PARTIAL, 58.4 mW, IR drop 0.195 %, DEF c7a20090859d6d53
   # em-check	em check: PASS (power/em_check.txt)

All six checks passed and their twins failed. The outline, the 314 pins and
both tap orders are those of ``route-8``. The Liberty views lie within
3.4 ps (slow), 2.1 ps (typical) and 1.3 ps (fast) of the block's own port
slacks, and the SDCs within 2.7 ps of the flow's report:

.. code-block:: text

   PASS pin_places 314 pins on the same layer and box in both
   PASS slow_1p08V_125C 309 ports, 611 slacks within 10 ps, worst -3.4 ps at scan_out[7] hold
   PASS typ_1p20V_25C 309 ports, 611 slacks within 10 ps, worst -2.1 ps at ret_data[56] hold
   PASS fast_1p32V_m40C 309 ports, 611 slacks within 10 ps, worst -1.3 ps at scan_out[5] hold
   PASS func slow setup: 0.9482 ns, flow 0.948 ns, +0.2 ps
   PASS func fast setup: 2.3993 ns, flow 2.402 ns, -2.7 ps
   PASS func fast hold: 0.1437 ns, flow 0.144 ns, -0.3 ps

The BIST, BIST-fault and TAP runs passed on the shipped netlist (7.2, 7.6
and 0.9 s), so the netlist with the spare cells and the revision tie cells
reads ``ID`` and IDCODE and runs the BIST as before.

The release layout of 1.3.1 is ``eco-9`` (commit 48168a8), release 1.3's
base layers with metal revision 1. Its views were built in the clone of
``signoff-14`` and ``release-7`` after the own checks had written the power
runs, and read the release's final views (``build/flow/r131_final``) and its
routed stage. The manifest's commit carries the ``runs/signoff.csv`` that
``signoff-14`` had just rewritten:

.. code-block:: text

   # commit	48168a8b1e42f55b7beafd23d3e8c00776fec1c8 with uncommitted changes to tracked files
   # flow	build/flow/r131_final: naranjilla_cor.def 7be4d6e0daa22cad, naranjilla_cor.gds 81a909912c165a68, naranjilla_cor.odb 212cc2feaede112b
   # sign-off	build/power/workload: version 1.6d, power and ir, PARTIAL, 173.5 mW, IR drop 0.297 %, DEF 7be4d6e0daa22cad
   # sign-off	build/power/bist: version 1.6d, power and ir, PARTIAL, 58.4 mW, IR drop 0.195 %, DEF 7be4d6e0daa22cad
   # em-check	em check: PASS (power/em_check.txt)

All six checks passed and their twins failed; the pins, the outline and the
port arcs are release 1.3's:

.. code-block:: text

   PASS pin_places 314 pins on the same layer and box in both
   PASS slow_1p08V_125C 309 ports, 611 slacks within 10 ps, worst -3.4 ps at scan_out[7] hold
   PASS typ_1p20V_25C 309 ports, 611 slacks within 10 ps, worst -2.1 ps at scan_out[2] hold
   PASS fast_1p32V_m40C 309 ports, 611 slacks within 10 ps, worst -2.3 ps at apb_paddr[14] setup
   PASS func slow setup: 0.9487 ns, flow 0.949 ns, -0.3 ps
   PASS func fast hold: 0.1437 ns, flow 0.144 ns, -0.3 ps

The BIST, BIST-fault, TAP and data-lost runs passed on the shipped netlist
(7.4, 8.2, 1.1 and 14.6 s), so that netlist reads ``ID`` 0x4E43_0101 and
IDCODE 0x2C0A_5001 and raises ``IRQ_STATUS`` bit 2 on drops, with no
back-annotated delays.

Earlier, the views of a rebuild of ``route-6`` and of ``route-7`` passed the
same six checks. ``route-7`` was checked on the nominal extraction.

For release 1.4, the 150 MHz grade, ``make RELEASE=1.4 handoff
handoff-checks`` built the views of ``g150-12`` into ``build/handoff_g150/``
in the clone of ``signoff-16`` and ``release-8`` (commit 1d2efc5, whose
``runs/signoff.csv`` held the new record), timed at 6.667 ns with the
grade's constraints, each timing view in a session of its own corner:

.. code-block:: text

   # commit	1d2efc5caf9ba15a39a4417ec5cd988a989eb280 with uncommitted changes to tracked files
   # flow	build/flow_g150/final: naranjilla_cor.def 45c8e8fb6dd28f3d, naranjilla_cor.gds 32153470b34b06ee, naranjilla_cor.odb 61f1b8fae694416a
   # sign-off	build/power_g150/workload: version 1.6d, power and ir, PARTIAL, 209.6 mW, IR drop 0.333 %, DEF 45c8e8fb6dd28f3d
   # sign-off	build/power_g150/bist: version 1.6d, power and ir, PARTIAL, 71.2 mW, IR drop 0.220 %, DEF 45c8e8fb6dd28f3d
   # em-check	em check: PASS (power/em_check.txt)

All six checks passed and their twins failed. The outline, all 314 pins and
both tap orders are the 125 MHz block's, and the Liberty views' port slacks
lie within 3.6 ps of the block's own timing:

.. code-block:: text

   PASS pin_places 314 pins on the same layer and box in both
   PASS taps_north VDD VSS VDD VSS VDD VSS west to east on TopMetal2, the floorplan's VDD VSS VDD VSS VDD VSS
   PASS slow_1p08V_125C 309 ports, 611 slacks within 10 ps, worst -3.6 ps at apb_irq setup
   PASS typ_1p20V_25C 309 ports, 611 slacks within 10 ps, worst -2.3 ps at apb_irq setup
   PASS fast_1p32V_m40C 309 ports, 611 slacks within 10 ps, worst -1.7 ps at apb_irq setup
   PASS func slow setup: 0.4207 ns, flow 0.425 ns, -4.3 ps
   PASS func fast hold: 0.1495 ns, flow 0.149 ns, +0.5 ps

The BIST, BIST-fault, TAP and data-lost runs passed on the shipped netlist
at 6.667 ns (6.4, 6.0, 0.9 and 10.0 s), with no back-annotated delays.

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
   PASS drawn_Metal2 648155 top-level shapes, 0 pieces outside obstructions and pins
   LEF CHECK PASSED

``handoff-check-lib`` times every port of the flat block (physical netlist and
the corner's SPEF) and of a test top that holds the view as one cell with each
port wired straight through. Both sides get the func mode's clocks, loads,
derates, case analysis and port budgets, counted from the clock's edge at the
port, and the false path on the resets' hold. The worst setup and hold slack
from each input and to each output must agree within 10 ps, a tenth of the
flow's hold margin:

.. code-block:: text

   PASS slow_1p08V_125C 309 ports, 611 slacks within 10 ps, worst -6.4 ps at scan_out[3] setup
   PASS typ_1p20V_25C 309 ports, 611 slacks within 10 ps, worst -1.9 ps at ret_data[63] hold
   PASS fast_1p32V_m40C 309 ports, 611 slacks within 10 ps, worst -1.4 ps at ret_data[2] hold

``handoff-check-sdc`` times the physical netlist with each mode's written SDC
and the flow's own extraction at each corner's capacitance scale (1.12 slow,
0.88 fast), as the flow's final report was made, and compares the worst setup
and hold slack with the table in ``build/flow/eco/eco.rpt``. It first checks
that the report is of the layout that the views were built from. The
tolerance is 10 ps, for the spread of the report's own reference register
between modes that ``route-7`` showed (0.6 ps over 5 ps). On ``route-8`` every
row agrees within 1 ps:

.. list-table:: Worst slack (ns) of ``route-8``, written SDC against the flow's report
   :header-rows: 1

   * - Mode
     - Slow setup
     - Slow hold
     - Fast setup
     - Fast hold
   * - func
     - 0.2122 (0.212)
     - 0.3351 (0.335)
     - 2.2080 (2.207)
     - 0.1107 (0.111)
   * - mbist
     - 0.2122 (0.212)
     - 0.3351 (0.335)
     - 2.2080 (2.207)
     - 0.1107 (0.111)
   * - shift
     - 0.3962 (0.396)
     - 0.3351 (0.335)
     - 5.2580 (5.258)
     - 0.1107 (0.111)

Each twin failed on its bad copy of the ``route-8`` views: a LEF with
``apb_paddr[0]`` moved 2 um, a slow view with the setup arc of ``adc_ch0[0]``
50 ps later, and func constraints without the false path on the resets'
hold.

.. code-block:: text

   FAIL pin apb_paddr[0] LEF [('Metal4', (719980, 1889280, 720180, 1890000))], GDS [('Metal4', (717980, 1889280, 718180, 1890000))] (nm)
   FAIL slow_1p08V_125C adc_ch0[0] setup: block 4.8962 ns, view 4.8462 ns, -50.0 ps (at most 10 ps)
   FAIL func slow hold: -1.3899 ns, flow 0.335 ns, -1724.9 ps
   FAIL func fast hold: -0.7561 ns, flow 0.111 ns, -867.1 ps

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
- The hand-off SPEFs of ``route-8`` against sign-off's own extraction. The
  hand-off extracts as sign-off does, and on the rebuild of ``route-6`` the
  two matched byte for byte below the date line.
- The scan chains in the written netlist. It is the final layout's own
  netlist, and the scan-shift check simulates its chains.
- The LEF's antenna figures, which come from the router unchanged, and the
  cells' own metal, which lies inside the core's obstruction.
- Liberty views of the shift and mbist modes, which were not asked for.
- The typical corner against a flow report, since the flow reports slow and
  fast only. The written SDCs were not timed on the hand-off SPEFs against
  sign-off's own slack.
