150 MHz grade: floorplan trials
===============================

The grade's trials (``g150-0`` to ``g150-11``) ran with ``make RELEASE=1.4``
and a build folder each, from the grade's synthesized netlist (112,204
cells, the same RTL as release 1.3.1, synthesized against the grade's
constraints), at eight threads. Each was judged at placement, after the
tree and at global route before any detailed routing, with the path-class
report of the specification's timing plan (``flow/path_classes.tcl``) and
the placement picture. Slacks are ``func`` at the slow corner, 6.667 ns, by
the flow's timer; sign-off's figures are named as such. ``g150-0`` to
``g150-2`` ran before the specification's plan was committed; the plan took
their figures. ``g150-9`` and ``g150-10`` are the power attempts of
``runs/power.rst``.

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
   * - ``g150-7``
     - the data-lost request flops off the chains, a synchronizer's two
       stages kept in one chain (``scan_sync_pairs``)
     - +0.462 / 0
     - 2 (1 track each, Metal3, channel 2's band)
     - stopped after the route stage
     - the stitching first stopped on the reset synchronizer's first stage
       alone among its root's flops in chain 4; sign-off's ``clocks`` on
       ``g150-6`` found 41 clock pins behind a delay cell at 153 ps of slew
       at the typical corner (150 allowed)
   * - ``g150-8``
     - a delay cell drives at most three flops, Metal3 keeps 0.25 in
       reserve at global route
     - +0.462 / 0
     - 0
     - +0.549 / +0.150
     - sign-off (``signoff-15``, its rebuild from d8c1745) passed; the
       layout check failed: the flop groups' means 0.165 ns apart (0.15
       allowed), the routed channel branches 0.14 ns later than the
       ungated branch
   * - ``g150-9``
     - ``g150-8`` with the ECO's setup slack over its margin given back for
       power
     - (``g150-8``'s)
     - 0
     - +0.246 / +0.151
     - 209.39 mW (sign-off's power check), setup under the aim; not taken
   * - ``g150-10``
     - ``g150-8`` with a tree slew aim of 0.15 ns and four flops a delay cell
     - (``g150-8``'s placement)
     - 0
     - +0.517 / +0.136
     - 211.07 mW; not taken
   * - ``g150-11``
     - ``g150-8``'s route with the ECO balancing the ungated branch (one
       buffer on its tap)
     - (``g150-8``'s)
     - 0
     - +0.425 / +0.149; sign-off +0.552 / +0.155
     - flop groups within 0.071 ns slow, 0.060 ns fast; layout check and
       sign-off's slack, electrical and clocks passed
   * - ``g150-12``
     - the release: ``g150-11``'s settings, rebuilt from commit 1d2efc5
     - +0.462 / 0
     - 0
     - +0.425 / +0.149; sign-off +0.552 / +0.155 (``signoff-16``)
     - sign-off and every own check passed; 209.63 mW

``g150-12`` is release 1.4. Its timing equals ``g150-11``'s, whose CTS and
route stages are ``g150-8``'s. The classes of ``g150-8`` after the ECO, by
the flow's timer with extraction (``flow/path_classes.tcl``; logic,
repeaters and wire in ns, distance start to end in um), are below; the
release's own are in ``runs/path_classes_g150.txt`` (the balancing buffer
moved the ungated branch, and with it the classes that start or end there,
by up to 0.2 ns) and ``route-14``'s at 6.667 ns in
``runs/path_classes_route14_g150.txt``.

.. list-table::
   :header-rows: 1

   * - Class
     - Slack
     - Logic / repeaters / wire
     - Distance
   * - SRAM read, 2P (background)
     - +0.549
     - 6.940 / 0 / 0
     - at the pin
   * - SRAM read, 1P 512 (windows)
     - +0.594
     - 6.736 / 0 / 0
     - at the pin
   * - SRAM read, 1P 256 (coefficients)
     - +1.208
     - 5.438 / 0 / 0
     - at the pin
   * - sample to the taps
     - +1.007
     - 4.323 / 0 / 0.054
     - 902
   * - adder trees
     - +0.787
     - 4.974 / 0.190 / 0.024
     - 640
   * - coefficients and rescale
     - +0.888
     - 3.981 / 1.032 / 0.076
     -
   * - bins to background and threshold
     - +0.924
     - 3.824 / 0.531 / 0.071
     - 321
   * - peak picker to the tracker
     - +0.713
     - 2.231 / 2.847 / 0.134
     - 2,023
   * - a channel to the merger
     - +1.560
     - 1.482 / 2.429 / 0.055
     -
   * - ports in
     - +0.603
     - 4.090 / 0.928 / 0.069
     -
   * - ports out
     - +1.008
     - 0.368 / 1.289 / 0.247
     -
   * - crossings (bound 6.667 ns)
     - +1.104
     - 3.745 / 1.428 / 0.065
     - 1,062
   * - other (front end to channel registers)
     - +0.762
     - 3.206 / 1.798 / 0.157
     - 1,407

Against ``route-14`` at 6.667 ns (specification, 150 MHz grade), the
classes that failed there on distance now run 321 to 902 um where they ran
1,378 to 2,938 um, except the tracker's echo, which the plan let grow
(2,023 um, +0.713 ns). The power estimate of the tree stage (slow corner,
default activity) fell from 175 mW on ``route-14``'s floorplan (``g150-0``)
to 136 mW in the data-flow floorplans; sign-off's figure at the workload is
in the release record.

Each trial's build folder was removed before the release run. The trials
ran on the scripts of the commits that name them (``g150-0`` to ``g150-2``
on the working tree before the layout commit, ``g150-9`` to ``g150-11`` with
a trial's settings from a copy of ``g150-8``'s stages), so only the release
layout ``g150-12`` rebuilds from a commit.
