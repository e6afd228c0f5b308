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

``synth-1`` and ``synth-2`` are recorded in ``synthesis.rst``, and ``place-1``
and ``place-2`` in ``placement.rst``.
