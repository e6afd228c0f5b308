Clock tree and routing
======================

The layout stages after placement are ``cts`` (the ``clk_smp`` trunk to the
four channel clock gates and the ungated branch, then the trees of every
clock, hold and setup repair against the three modes), ``route`` (global
route, repair, antenna diodes, fill, detailed route, extraction and the
report of every mode at both corners) and ``final`` (hand-off views and the
GDS). The slack below is after the router's own extraction, in all modes at
the slow and the fast corner.

``route-0`` ran outside CI on scripts that were still being written. Its
``func`` and ``mbist`` timing met, but shift mode missed setup by 18.4 ns and
two address inputs were unconstrained endpoints.

route-1: constraints of shift mode
----------------------------------

Shift mode failed on paths from ``scan_en`` into pclk flops::

    Startpoint: scan_en (input port clocked by clk_smp)
    Endpoint: u_apb.req_addr[7]$_DFFE_PP_ (rising edge-triggered flip-flop clocked by pclk)
    max_delay 8.0 ... slack -18.36 (VIOLATED)

The crossing bounds were written from clocks, so they took in every port
timed against ``clk_smp``. They now start at the launching domain's registers
(lockup latches included), and ports keep their budgets and hold checks. A
second fault showed at once: ``scan_out`` of a chain ending on a pclk flop
got the same 8 ns bound against a 20 ns output budget. Chains now begin and
end on ``clk_smp`` flops, with the pclk flops after the first ``clk_smp``
root. ``apb_paddr[1:0]`` drove nothing, so misaligned accesses are now
refused (review row L1).

``route-1`` met shift and ``mbist`` timing, and missed ``func`` setup by
0.311 ns on three endpoints of the BIST controller::

    u_mbist.tap_changed/Q -> u_mbist (4 gates) -> u_front0._0375_ (1.35 ns, a wire across the die)
      -> u_mbist (6 gates, 1.44 and 1.39 ns of wire) -> u_mbist.fail[2]/D   slack -0.31

A BIST start went from the controller in the south band to a channel's front
end in its east block and its answer came straight back. The request and the
answer are now registered (review row L2).

place-3: channel fences
-----------------------

The placement left up to a third of a channel's cells in a neighbour's band
(7,329 cells of channel 1 above row 0, 9,062 of channel 2 below row 3). Each
channel was fenced to its band and east block for global placement, with a
four-row strip for the shared logic. Global route then grew from 888,000 to
1,035,000 tracks of demand and from 14 to 110 tracks of overflow, and its
worst slack fell to -1.09 ns, on repair chains across the fenced front ends.
The fences were dropped, as in ``place-1``.

route-2 and route-3: pin edges
------------------------------

``route-2`` took the registered BIST handshake and met timing in every mode
at both corners. Global route after the tree left 8 tracks over capacity, one
track each in gcells beside the macros' pin edges and at the mouths of the
gaps. Routability-driven placement changed nothing at that level of
congestion. A band 12 um deep outside each pin-edge halo is now kept at half
density (``route-3``), which took the overflow to 5 tracks, all beside the
two-port background SRAMs, and gained setup slack.

.. list-table::
   :header-rows: 1

   * - Figure
     - ``route-0``
     - ``route-1``
     - ``route-2``
     - ``route-3``
   * - func setup, slow (ns)
     - +0.329
     - -0.311
     - +0.143
     - +0.258
   * - mbist setup, slow (ns)
     - +0.329
     - +0.083
     - +0.143
     - +0.258
   * - shift setup, slow (ns)
     - -18.359
     - +0.381
     - +0.171
     - +0.542
   * - hold, fast (ns)
     - +0.096
     - +0.010
     - +0.096
     - +0.081
   * - global-route overflow (tracks)
     - 7
     - 2
     - 8
     - 5
   * - router violations
     - 0
     - 0
     - 0
     - 0
   * - cells (fill excluded)
     - 126,593
     - 126,269
     - 127,011
     - 126,329
   * - port registers from the clk_smp mean, slow (ns)
     - 0.140
     - 0.047
     - 0.086
     - 0.074

route-4: ECO on the routed design
---------------------------------

The stitching fix for the scan outputs (the RTL's tie and buffer stayed on a
net named after each ``scan_out``, so the written netlist drove the port
twice) moved sixteen cells, and the run landed elsewhere: ``func`` setup
-0.205 ns on one endpoint, a result FIFO's read pointer through its read
multiplexer into the merger (a ``nand4_1`` with 2.2 ns of wire). Placement
and routing of a design this size move by a few tenths of a nanosecond from
such small changes, so the last misses are now repaired by an ECO stage on
the routed database: repair on the router's extraction, the wires of every
net on a changed cell taken up (1,316 nets), incremental global and detailed
routing, and extraction again. It took 51 s and 5.2 GB.

.. list-table::
   :header-rows: 1

   * - Figure
     - ``route-4`` before the ECO
     - ``route-4`` after the ECO
   * - func and mbist setup, slow (ns)
     - -0.205
     - +0.307
   * - shift setup, slow (ns)
     - +0.953
     - +0.946
   * - hold, fast (ns)
     - +0.099
     - +0.099
   * - router violations
     - 0
     - 0
   * - cells (fill excluded)
     - 127,011
     - 127,015

Global route after the tree left 2 tracks over capacity in ``route-4``,
beside the two-port SRAMs. That stays open in the pending list.

route-7 and route-8: the clock layers, overflow trials and the extraction
-------------------------------------------------------------------------

``route-6`` left 5 tracks of global-route overflow after the tree, one in
each of five gcells at the corners of the two-port SRAMs' pin edges. Four of
the five gcells carried clock nets on Metal2 or Metal3 (``clknet_leaf_293``,
``clknet_6_0__f_clk_smp``, ``clknet_8_37__f``), although the tree and its
repair estimate clock wires on Metal4 and Metal5. The rest of their demand
was the two-port SRAM's own pins (376 on Metal2 along its 685 um edge, four
to a gcell, against five Metal2 tracks left by the adjustment), the
background unit's wires, which enter the pin channel from the west, and the
traffic between the fronts in the middle band and the outer channel bands,
which crosses the SRAM rows through the 60 um gaps and turns at their
mouths. The usage map (``make views``) shows the outer bands at 70 to 90%
of their horizontal tracks over most of their length.

Each trial below ran the flow from the changed stage to a global route of
the tree's database at 8 threads, and reads its overflow there. Trials on
the gated netlist started from the floorplan.

.. list-table::
   :header-rows: 1

   * - Trial
     - Netlist
     - Overflow (tracks)
   * - ``route-6`` as built (first global route of the tree's database)
     - frozen
     - 7
   * - clock nets on Metal4 and Metal5
     - frozen
     - 2
   * - the same with region adjustments of 0.3 on Metal2 and Metal3 in the
       halos (the command reduces capacity further)
     - frozen
     - 12
   * - the same with Metal3 at 0.45 in place of 0.5
     - frozen
     - 2
   * - 50% density over each gap's mouth, 40 um deep
     - frozen
     - 5
   * - gaps of 80 um between the SRAMs of a row
     - frozen
     - 5
   * - clock nets on Metal4 and Metal5, as committed
     - gated
     - 4
   * - the same with pin-edge bands twice as deep at the two-port SRAMs and
       reaching over the gaps
     - gated
     - 3
   * - the same with 15% more room for the outer channel bands
     - gated
     - 6
   * - the same with no cell at all in the two-port SRAMs' pin-edge halos
     - gated
     - 5
   * - the same with each background unit in a region against its
       two-port SRAM's pin edge
     - gated
     - 104
   * - the same with 100 congestion iterations
     - gated
     - 4

Routing the clock on its estimated layers removed most of the overflow and
is committed. No placement-side trial brought the rest to zero: each one
moved the last one-track overflows to another SRAM corner. The route stage
of ``route-8`` gives 2 tracks (one on Metal3 below channel 3's two-port
SRAM, one on Metal4 at a corner of channel 2's coefficient SRAM), the
detailed router ends with 0 violations, and the pending row stays.

The gated FIFOs' first layout, ``route-7``, closed the ECO at +0.300 ns, and
sign-off's slack check read -0.178 ns on four paths from channel 1's
coefficient SRAM read registers to its correlator's bias registers. The flow
had timed the routed design on the nominal extraction at both corners, while
sign-off takes 1.12 and 0.88 times the capacitance at its slow and fast
corners. The route and ECO stages now read a scaled copy for each corner.
On ``route-7``'s database the scaled copies read -0.265 ns, 0.09 ns below
sign-off, so the ECO's setup margin fell from 0.3 to 0.15 ns.

.. list-table::
   :header-rows: 1

   * - Figure
     - ``route-7``
     - ``route-8``
   * - extraction at the slow corner
     - nominal
     - 1.12 times the capacitance
   * - func setup, slow, flow's ECO (ns)
     - +0.300
     - +0.212
   * - func setup, slow, sign-off's slack check (ns)
     - -0.178
     - +0.396
   * - hold, fast, sign-off (ns)
     - +0.110
     - +0.112
   * - global route overflow after the tree (tracks)
     - 2
     - 2
   * - router violations
     - 0
     - 0
   * - cells with the SRAMs (fill excluded)
     - 126,423
     - 126,633
