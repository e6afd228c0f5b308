Runs
====

One line a run that decided something. Slack is the worst setup slack at the
slow corner in ``func``. Figures of synthesis are the synthesis tool's own
estimate (ideal clocks, wires by fan-out). Placed figures have ideal clocks
and no extraction. Area is standard-cell area without the SRAMs.

.. list-table::
   :header-rows: 1

   * - Run
     - Commit
     - Stage reached
     - WNS (ns)
     - TNS (ns)
     - Hold
     - Overflow
     - DRC
     - Cells
     - Area (mm2)
   * - ``synth-1``
     - RTL before 0c43500
     - synthesis
     - -0.72
     - -241
     - not run
     -
     -
     - 107,607
     - 1.637
   * - ``place-1``
     - b5b8a92 (netlist of ``synth-1``)
     - global route
     - +0.52
     - 0
     - not run
     - 761
     - not run
     - 107,607 synthesized
     - 1.637
   * - ``synth-2``
     - 0c43500
     - synthesis
     - +0.013
     - 0
     - not run
     -
     -
     - 112,433
     - 1.803
   * - ``synth-3``
     - c201ed0
     - synthesis
     - +0.542
     - 0
     - not run
     -
     -
     - 112,479
     - 1.803
   * - ``place-2``
     - c201ed0, flow scripts in progress
     - global route
     - +0.52
     - 0
     - not run
     - 14
     - not run
     - 112,479 synthesized
     - 1.803

   * - ``route-0``
     - c201ed0, scripts in progress
     - GDS
     - +0.329
     - 0
     - +0.096
     - 7
     - 0
     - 126,593
     - not recorded
   * - ``route-1``
     - acba7e3 and new shift constraints
     - GDS
     - -0.311
     - -0.738
     - +0.010
     - 2
     - 0
     - 126,269
     - not recorded
   * - ``place-3``
     - b6d6b5c, channel fences
     - global route
     - -1.09 (global route)
     - not recorded
     - not run
     - 110
     - not run
     - not recorded
     - not recorded
   * - ``route-2``
     - b6d6b5c
     - GDS
     - +0.143
     - 0
     - +0.096
     - 8
     - 0
     - 127,011
     - not recorded
   * - ``route-3``
     - ee18a74
     - GDS
     - +0.258
     - 0
     - +0.081
     - 5
     - 0
     - 126,329
     - not recorded
   * - ``route-4``
     - 76843e3 (ECO)
     - GDS
     - +0.307
     - 0
     - +0.099
     - 2
     - 0
     - 127,015
     - 2.204
   * - ``signoff-1``
     - 76843e3 (route-4)
     - whole sign-off
     - +0.013
     - 0
     - +0.109
     - 2
     - 0
     - 127,015
     - 2.204
   * - ``route-5``
     - 14a787c (port buffers)
     - GDS
     - +0.414
     - 0
     - +0.111
     - 5
     - 0
     - 126,527
     - not recorded
   * - ``signoff-2``
     - 14a787c (route-5)
     - whole sign-off
     - +0.042
     - 0
     - +0.111
     - 5
     - 0
     - 126,511
     - 2.198
   * - ``route-6``
     - 737b466 (ECO margins)
     - GDS
     - +0.608
     - 0
     - +0.111
     - 5
     - 0
     - see ``signoff-3``
     - see ``signoff-3``
   * - ``signoff-3``
     - 737b466 (``route-6``)
     - whole sign-off, PASS
     - +0.120
     - 0
     - +0.111
     - 5
     - 0
     - 126,627
     - 2.199
   * - ``route-7``
     - 37adb9b (gated FIFOs, clock on Metal4 and Metal5)
     - GDS
     - +0.300 (sign-off's slack check -0.178)
     - 0
     - +0.112
     - 2
     - 0
     - 126,423
     - not recorded
   * - ``route-8``
     - 57a8808 (extraction at each corner's capacitance)
     - GDS
     - +0.212 (at 1.12 times the capacitance)
     - 0
     - +0.111
     - 2
     - 0
     - see ``signoff-4``
     - see ``signoff-4``
   * - ``signoff-4``
     - 2f0b81d (``route-8``)
     - whole sign-off, PASS
     - +0.396
     - 0
     - +0.112
     - 2
     - 0
     - 126,633
     - 2.203
   * - ``release-1``
     - 6657fba (``route-8``)
     - ``--release``, PASS
     - +0.396
     - 0
     - +0.112
     - 2
     - 0
     - 126,633
     - 2.203
   * - ``signoff-5``
     - 6657fba (``route-8``)
     - whole sign-off, PASS
     - +0.396
     - 0
     - +0.112
     - 2
     - 0
     - 126,633
     - 2.203
   * - ``signoff-6``
     - 80b4687 (``route-8``)
     - whole sign-off, PASS, own checks all pass
     - +0.396
     - 0
     - +0.112
     - 2
     - 0
     - 126,633
     - 2.203
   * - ``release-2``
     - 80b4687 (``route-8``)
     - ``--release``, PASS
     - +0.396
     - 0
     - +0.112
     - 2
     - 0
     - 126,633
     - 2.203
   * - ``region-1`` to ``region-15``
     - trials before 3ca7a48 and 818a375
     - placement, global route, some to the ECO
     - see ``regions.rst``
     -
     -
     - 0 to 136
     - 0
     -
     -
   * - ``route-9``
     - 3ca7a48 (channel regions)
     - GDS
     - +0.893 (at 1.12 times the capacitance)
     - 0
     - +0.112
     - 0
     - 0
     - 129,443
     - 2.228
   * - ``signoff-7``
     - 3ca7a48 (``route-9``)
     - whole sign-off, stopped after crossings failed
     - passed
     -
     - passed
     - 0
     - not run
     - 129,443
     - 2.228
   * - ``route-10``
     - 818a375 (channel regions)
     - GDS
     - +0.924 (at 1.12 times the capacitance)
     - 0
     - +0.127
     - 0
     - 0
     - 131,081
     - 2.242
   * - ``signoff-8``
     - 818a375 (``route-10``)
     - whole sign-off, PASS; own checks all pass when run again
     - +0.971
     - 0
     - +0.156
     - 0
     - 0
     - 131,081
     - 2.242
   * - ``release-3``
     - 818a375 (``route-10``)
     - ``--release``, PASS
     - +0.971
     - 0
     - +0.156
     - 0
     - 0
     - 131,081
     - 2.242
   * - ``sram-0`` to ``sram-11``
     - 21fb429 with a settings file each (``sram-0`` to ``sram-6``: its uncommitted forerunner)
     - global route (``sram-10``: GDS)
     - see ``sram.rst``
     -
     -
     - 0 on ``sram-10``
     -
     -
     -
   * - ``route-11``
     - 21fb429 (SRAM data-out flops at their pins, tree slew aim)
     - GDS
     - +0.857 (at 1.12 times the capacitance)
     - 0
     - +0.138
     - 0
     - 0
     - 129,632
     - 2.229
   * - ``signoff-9``
     - 21fb429 (``route-11``)
     - whole sign-off, FAIL on one SRAM input's slew
     - +1.025
     - 0
     - +0.145
     - 0
     - 0
     - 129,632
     - 2.229
   * - ``route-12``
     - 0a9c1d2 (slew repaired again after hold in the ECO)
     - GDS
     - +0.860 (at 1.12 times the capacitance)
     - 0
     - +0.138
     - 0
     - 0
     - 129,831
     - 2.230
   * - ``signoff-10``
     - 0a9c1d2 (``route-12``)
     - whole sign-off, PASS; own checks pass but the layout check (listed)
     - +1.029
     - 0
     - +0.145
     - 0
     - 0
     - 129,831
     - 2.230
   * - ``release-4``
     - 0a9c1d2 (``route-12``)
     - ``--release``, PASS
     - +1.029
     - 0
     - +0.145
     - 0
     - 0
     - 129,831
     - 2.230
   * - ``route-13``
     - ec83f4f (``clk_smp`` root buffer level with its pin after hold repair)
     - GDS
     - +1.109 (at 1.12 times the capacitance)
     - 0
     - +0.137
     - 0
     - 0
     - 129,875
     - 2.231
   * - ``signoff-11``
     - ec83f4f (``route-13``)
     - whole sign-off, PASS; all nine own checks pass
     - +1.242
     - 0
     - +0.147
     - 0
     - 0
     - 129,875
     - 2.231
   * - ``release-5``
     - ec83f4f (``route-13``)
     - ``--release``, PASS
     - +1.242
     - 0
     - +0.147
     - 0
     - 0
     - 129,875
     - 2.231

   * - ``route-14``
     - d5c8309 (revision wrappers, spare cells)
     - GDS
     - +0.948 (at 1.12 times the capacitance)
     - 0
     - +0.144
     - 1
     - 0
     - 133,748
     - 2.281
   * - ``signoff-12``
     - d5c8309 (``route-14``)
     - whole sign-off, PASS; all ten own checks pass
     - +1.167
     - 0
     - +0.151
     - 1
     - 0
     - 133,748
     - 2.281
   * - ``release-6``
     - d5c8309 (``route-14``)
     - ``--release``, PASS (record 47 of 47)
     - +1.167
     - 0
     - +0.151
     - 1
     - 0
     - 133,748
     - 2.281

``synth-1`` and ``synth-2`` are recorded in ``synthesis.rst``, the channel
region trials and ``route-9`` and ``route-10`` in ``regions.rst``, ``place-1``,
``place-2`` and ``place-3`` in ``placement.rst`` and ``routing.rst``, the
``route`` runs and the overflow trials in ``routing.rst``, the SRAM register trials in ``sram.rst``, the power loads in
``power.rst``, the whole sign-off runs in ``signoff.rst`` and the CI runs in
``ci.rst``. Slack of a
``route`` run up to ``route-7`` is after the router's own extraction at
nominal capacitance, and from ``route-8`` on at each corner's capacitance
scale. Slack of a ``signoff`` run is sign-off's, whose slow corner takes 1.12
times the extracted capacitance. Hold is at the fast corner.

RTL freeze
----------

The RTL is frozen at commit b6d6b5c, the last change to ``rtl/``: the
misaligned-access refusal and the registered BIST start handshake, both
called for by routed runs (review rows L1 and L2). Later RTL changes need a
reason from a report, a review or a failing test, written in their commit.

.. list-table::
   :header-rows: 1

   * - Figure
     - At freeze
     - Run
   * - ``LAGS``
     - 2
     - ``synth-1`` count (107,607 cells at 2, about 94,500 at 1)
   * - ``bench_shot_cycles``
     - 1,100 (goal at most 1,100)
     - bench ``workload``, ``signoff-2``
   * - synthesized cells
     - 112,351, of which 18,573 registers
     - synthesis of b6d6b5c
   * - standard-cell area, synthesized
     - 1.801 mm2 (3.240 mm2 with the 16 SRAMs' 1.438 mm2)
     - synthesis of b6d6b5c
   * - core outline at 62% starting utilization
     - 2,800.80 x 1,867.32 um, 1.500:1
     - floorplan of ``route-6``
   * - die outline
     - 2,820.96 x 1,890.00 um
     - floorplan of ``route-6``

From freeze on, CI also runs sign-off's coverage check.

The one RTL change after the freeze gated the result FIFOs' storage and the
record registers (commit 6795648). Its reason is the idle power run of
``route-6``, where they drew 11.9 of 25.04 mW with no shots (``power.rst``,
Idle power), and review rows G1 to G8 work its cases through. It added 36
cells (112,387 with the SRAMs) and changed no port or register at the block's
boundary.

Release 1.3 changed the RTL once more, for the revision bits (specification,
Metal revision): ``ID`` bits 7:0 and IDCODE bits 31:28 come from tie cells
behind the wrappers ``id_revision`` and ``idcode_version`` (commit a50c5bb),
so that a metal-only revision can change them. Their values and every port
stay as they were. Synthesis gives 112,383 cells against 112,387, and the
locked bench, coverage, mutants and equivalence passed on the new RTL before
any layout ran (``signoff run --only lock,design,bench,mutants,coverage``).
