150 MHz grade: floorplan trials
===============================

The grade's trials (``g150-0`` to ``g150-7``) ran with ``make RELEASE=1.4``
and a build folder each, from the grade's synthesized netlist (112,204
cells, the same RTL as release 1.3.1, synthesized against the grade's
constraints), at eight threads. Each was judged at placement, after the
tree and at global route before any detailed routing, with the path-class
report of the specification's timing plan (``flow/path_classes.tcl``) and
the placement picture. Slacks are ``func`` at the slow corner, 6.667 ns, by
the flow's timer; sign-off's figures are named as such. ``g150-0`` to
``g150-2`` ran before the specification's plan was committed; the plan took
their figures.

.. list-table:: Trials
   :header-rows: 1
   :widths: 10 30 12 12 12 24

   * - Trial
     - Change
     - After the tree: WNS / TNS (ns)
     - Global route overflow (tracks)
     - Final (ECO) setup / hold (ns)
     - Result
   * - ``g150-0``
     - ``route-14``'s floorplan and flow at 6.667 ns
     - -0.069 / -3.29 (84 SRAM reads)
     - not reached
     - not reached
     - the route stage stopped on a spare cluster that found no room
       (ODB-0372 on its dont-touch tie net); the drop of such a cluster was
       mended in the spare script
   * - ``g150-1``
     - units in data-flow order, channel block opened after the
       coefficient SRAM, background SRAM moved east
     - -0.138 / -7.86 (165: 128 background, 37 window reads)
     - 8 (1 track, Metal2)
     - not routed
     - every class but the SRAM reads met after the tree (+0.36 ns or
       more); overflow at the mouth of channel 1's window gap
   * - ``g150-2``
     - SRAM clocks three cells up the gated tree, data-out flops behind a
       delay cell
     - +0.600 / 0
     - 0
     - +0.557 / +0.136; sign-off +0.667 / +0.150
     - own checks failed: pin-edge intruders 456 (249 allowed), region
       share 0.930 to 0.961 (the repair after the tree placed every cell
       again), one cell 185.7 um from a spare cluster, flop groups 0.40 ns
       apart
   * - ``g150-3``
     - pin-edge strips hard for the first legalization, the skew cells
       legalized before the repair
     - (placed again) stopped
     - not reached
     - not reached
     - floorplan check passed (0 intruders); the repair still placed every
       cell again
   * - ``g150-4``
     - the repair after the tree keeps the placement
     - +0.684 / 0
     - 3
     - +0.270 / +0.146
     - region share 0.979 to 0.982; flop groups 0.53 ns apart (the lifted
       SRAM clocks' buffers loaded the tree)
   * - ``g150-5``
     - SRAM clocks left on the builder's leaves
     - +0.455 / 0
     - 6
     - +0.469 / +0.140
     - groups balanced (port registers within 0.03 ns after the tree);
       overflow at the window gaps of channels 1 and 2 (coefficient
       wrapper nets) and beside channel 0's background SRAM (FIFO nets)
   * - ``g150-6``
     - coefficient wrapper with the correlator, correlator box at 79%, east
       block's west strip at half density, chain ends
     - +0.438 / 0
     - 0
     - +0.455 / +0.128; sign-off slack and electrical passed
     - own checks: floorplan, region share (0.981 to 0.983), SRAM
       registers, spares, reset-x passed; scan shift failed on chains 2 and
       4 (the data-lost request flops, cleared by the ``clk_smp`` reset
       state, were on them); the layout check's trunk rule failed on a
       4 um trunk net that is all taper
