Spare cells and metal revision
==============================

Release 1.3 adds spare-cell clusters over the control logic and twelve
revision bits that a metal-only change can set (specification, Floorplan,
Spare cells and Metal revision). The trials below were judged against
``route-13`` on the same outline, pins, taps, SRAM rows and channel regions,
and on the netlist with the revision wrappers. Each ran the whole flow at
eight threads into a build folder of its own. They changed the layout
scripts (``flow/spares.tcl`` and its settings) rather than a settings file,
so only the last of them rebuilds from a commit. Their figures were read
from their folders and are listed here as read.

How the figures were taken
--------------------------

- Clusters and coverage: the spare check (``scripts/spare_check.py``) on
  the final DEF. Coverage is the largest distance from a cell of the
  covered units to the farthest cell of the nearest complete cluster, and
  the count beyond 150 um. Its twin removes the cluster that alone covers
  the most cells, and must fail.
- Share: each channel's cells inside its region on the final DEF
  (``scripts/region_share.py``).
- Wire, buffers and inverters: summed from the final DEF
  (``scripts/trial_figures.py``), delay cells counted with the buffers.
- Tree: the buffers and inverters of the tree stage, the spare clock's tree
  included where there is one.
- Overflow: the route stage's final global route after the tree, read from
  the router's gcell grid (``route/overflow_final.tsv``).
- Setup and hold: the ECO stage's report at the slow (setup) and fast
  (hold) corner, and sign-off's where it ran.
- Placed paths: the five worst setup paths of the placed design at the slow
  corner in ``func`` with placement wires (``scripts/place_paths.tcl``).
  The first five of every trial are the background SRAMs' read paths at
  +0.520 ns, which placement cannot change, so the table gives the worst
  five that start at a flop or a port.

Trials
------

``spare-0``, the plan as first written (units without ``cor_channel``'s own
level, 100 um cover, clusters fixed before legalization), never ran to the
end: its cover loop did not stop, and the review's cases changed the plan
before it was run again.

.. list-table::
   :header-rows: 1
   :widths: 9 33 10 10 7 11 7 7 6

   * - Trial
     - What changed, and why
     - Clusters (cover + top-up), coverage worst
     - Share ch 0 to 3 (%)
     - Wire (m)
     - Buffers / inverters
     - Tree cells
     - Setup / hold, ECO (ns)
     - Overflow
   * - ``route-13``
     - release 1.2
     - none
     - 97.96, 97.72, 97.81, 97.90
     - 7.89
     - 18,982 / 17,550
     - 3,113
     - +1.109 / +0.137
     - 0
   * - ``spare-1``
     - revised plan: ``cor_channel``'s own cells covered, 120 um cover,
       clusters placed after the first legalization, a clock gate in each
       cluster on ``clk_smp``, top-up at placement only
     - 131 (127 + 4), 312.4 um, 9 cells beyond 150 um
     - 98.01, 97.53, 97.56, 98.00
     - 8.00
     - 19,686 / 17,284
     - 3,157
     - +1.017 / +0.137
     - 3
   * - ``spare-2``
     - the clusters' clock gates left out of the tree and hung on the
       nearest ``clk_smp`` leaf with room afterwards, against the tree's
       growth in ``spare-1``
     - 131 (127 + 4), not read
     - 94.36, 94.72, 94.16, 93.84
     - 7.67
     - 20,002 / 17,642
     - 3,137
     - +0.940 / +0.142
     - 0
   * - ``spare-3``
     - the clusters' clock gates on ``tck``; a top-up after repair at
       140 um
     - 144 (131 + 13), 136.2 um, 0 beyond
     - 97.97, 97.54, 97.58, 97.98
     - 7.99
     - 19,105 / 17,579
     - 3,203
     - +1.022 / +0.092
     - 2
   * - ``spare-4``
     - clusters kept 30 um off the halos to the north and south; top-up
       after repair at 148 um
     - 141 (136 + 5), not read
     - 97.99, 97.53, 97.60, 97.99
     - 8.05
     - 19,577 / 17,817
     - 3,204
     - +1.010 / +0.141
     - 1
   * - ``spare-6``
     - one clock gate on ``tck`` for every spare flop; clusters kept 60 um
       off each gap's mouths
     - 144 (134 + 10), 136.9 um, 0 beyond
     - 97.98, 97.59, 97.61, 97.98
     - 8.03
     - 19,410 / 18,044
     - 3,388
     - +0.948 / +0.144
     - 1
   * - ``spare-8``
     - clusters kept 100 um off each gap's mouths
     - 146 (141 + 5), not read
     - 98.01, 97.59, 97.59, 97.98
     - 7.98
     - 18,635 / 17,857
     - 3,375
     - +0.999 / +0.140
     - 3
   * - ``spare-9``
     - ``spare-6``'s placement and tree, Metal3 adjustment 0.25 in place
       of 0.30 from the route stage on
     - 142 (134 + 8), not read
     - 98.00, 97.57, 97.61, 97.98
     - 8.02
     - 19,408 / 17,916
     - 3,388
     - +1.007 / +0.141
     - 1
   * - ``spare-10``
     - as ``spare-9``, and Metal2 0.55 in place of 0.60
     - 140 (134 + 6), not read
     - 98.00, 97.59, 97.62, 97.97
     - 8.03
     - 19,384 / 18,287
     - 3,388
     - +0.975 / +0.143
     - 1
   * - ``spare-11``
     - ``spare-6``'s placement and tree, 200 rounds against congestion in
       the route stage's final global route in place of 50
     - as ``spare-6``
     - as ``spare-6``
     - as ``spare-6``
     - as ``spare-6``
     - 3,388
     - +0.948 / +0.144
     - 1

``spare-5`` (``spare-4`` with one clock gate for all spare flops) stopped
in its route stage, where the top-up found no room for a cluster beside a
covered cell in a pocket between two SRAM rows at (1,470.7, 1,483.7) um.
The route stage's top-up now reports such a cell and goes on, and the
spare check judges it on the final layout.

Placed paths
~~~~~~~~~~~~

.. list-table:: Five worst placed setup paths from a flop or a port, slow corner, ``func`` (ns)
   :header-rows: 1

   * - Trial
     - Paths
   * - ``route-13``
     - +0.672 to +0.733, all ``u_apb.req_addr[3]`` to channel 3's request
       target read data
   * - ``spare-1``, ``spare-3``
     - +0.716 ``u_ch1.acc_source[4]`` to ``u_ch1.acc_rdata_q[1]``, +0.828
       merger ``fifo_pop[2]`` to ``ret_data[61]``, then +0.870 to +0.893
       from ``ret_ready`` to ``ret_data``
   * - ``spare-2``
     - +0.711 ``u_ch1.acc_source[4]`` to ``u_ch1.acc_rdata_q[1]``, then
       +0.797 to +0.904 merger ``fifo_pop[2]`` to ``ret_data``
   * - ``spare-4``
     - +0.714 ``u_ch1.acc_source[4]`` to ``u_ch1.acc_rdata_q[1]``, +0.831
       merger ``fifo_pop[2]`` to ``ret_data[61]``, then +0.876 to +0.891
       from ``ret_ready``
   * - ``spare-6``
     - +0.723 ``u_ch1.acc_source[4]`` to ``u_ch1.acc_rdata_q[1]``, +0.851
       merger ``fifo_pop[2]`` to ``ret_data[61]``, then +0.879 to +0.898
       from ``ret_ready``
   * - ``spare-8``
     - +0.750 ``u_ch1.acc_source[4]`` to ``u_ch1.acc_rdata_q[1]``, +0.836
       merger ``fifo_pop[2]`` to ``ret_data[61]``, then +0.859 to +0.881
       from ``ret_ready``

``spare-1`` and ``spare-3`` share their placement, since the clock of the
clusters' gates does not enter it, and ``spare-9`` to ``spare-11`` share
``spare-6``'s.

What the trials showed
----------------------

- Tree and power. With a clock gate in every cluster on ``clk_smp``, the
  tree balanced 131 more sinks across the die: insertion at the slow corner
  rose from 2.29 to 2.56 ns after the tree, and sign-off's power check gave
  175.35 mW, 1.44 mW of it in the tree (27.50 mW in ``route-13``) and
  0.24 mW in the gates. Hung on leaves after the tree instead, the gates
  found the nearest leaf with room a median 90 um and at most 947 um away
  (``spare-2``), which left one register group 0.6 ns late. On ``tck`` the
  gates' tree cost 0.37 mW (``tck`` tree 0.42 mW against 0.05) and full
  load was 174.10 mW (``spare-3``, sign-off's power check), at the aim.
  One gate for every spare flop leaves a single clock pin switching.
- Coverage. Without a top-up after repair, nine cells ended beyond 150 um,
  among them the result FIFOs' bank clock gates, which the tree stage
  moves, and inverters that repair moved by up to 2,335 um in
  ``route-13`` (``spare-1``). A top-up at 140 um added 13 clusters and put
  the area at 2.06% (``spare-3``), because the cover leaves cells up to
  141.5 um from a cluster's far corner. At 148 um it added 5.
- Gap mouths. Every overflow sat in the gcell column at x 1,036.8 to
  1,051.2 um, at the west corner of a coefficient SRAM where the wires of
  the gap beside it turn into the band: on Metal3 with a cluster 26 um
  (``spare-3``) or 40 um (``spare-4``) away, still on Metal3 with the
  clusters kept 60 um (``spare-6``) and 100 um (``spare-8``, three edges)
  off the mouths, then on Metal2 with Metal3 at 0.25 (``spare-9``) and on
  Metal5 with Metal2 at 0.55 too (``spare-10``). With 200 rounds the router
  stopped after 20 with the same edge over (``spare-11``). The router
  reports every such edge with free raw tracks, and detailed routing
  ended with no violation in every trial. These corners overflowed by 1 to
  3 tracks in most trials of the SRAM register trial record too, and
  ``route-13``'s first global route had one there.

The aim of no overflow after the tree is missed. The best figure is one
track on one gcell edge, in ``spare-6``, ``spare-9``, ``spare-10`` and
``spare-11``. Of these ``spare-6`` keeps the route stage's settings of
``route-13`` and has the best sign-off figures, so the release layout is
``spare-6``'s. The flow gate's overflow item stands in the pending list
with this reason.

Sign-off on the trials
~~~~~~~~~~~~~~~~~~~~~~

``signoff run --only power,slack,constrained`` on ``spare-6``: setup
+1.167 ns (``func`` and ``mbist``, slow), +1.380 ns (``shift``), hold
+0.151 ns (fast), full load 173.43 mW, of which the spare cells draw
0.001 mW and the ``tck`` tree 0.091 mW (0.050 mW in ``route-13``).


``signoff run --only power,slack,electrical,clocks,constrained`` on
``spare-3`` passed: setup +1.209 ns (``func`` and ``mbist``, slow), +1.642 ns
(``shift``), hold +0.143 ns (fast), electrical and power passed, full load
174.10 mW. On ``spare-1`` structure, equiv and rtl passed with the spares in
the netlist, and power gave 175.35 mW.

Release layout
--------------

``route-14``, built by commit d5c8309 in a fresh clone, is byte for byte
``spare-6`` (the final DEF's sha256 begins c7a20090 in both). ``signoff-12``
passed sign-off and all ten own checks, the spare check among them::

    PASS spare_check/clusters 144 of 144 clusters whole, each 15 cells of the mix and 5 ties (2,880 cells)
    PASS spare_check/ties 5,763 inputs of spare cells, 720 tie nets of at most 8 loads, 288 of 288 spare flops below spare_clock_gate on tck, its GATE and SCE tied low by spare_clock_tie
    PASS spare_check/outputs 2,160 outputs of spare gates and flops open, 288 scan flops off the chains
    PASS spare_check/coverage worst 136.9 um (u_ch3._3184_ -> spare_c018), 19,326 cells of the covered units, 144 complete clusters, 0 cells beyond 150 um
    PASS spare_check/area 42,626 um2 in 2,882 spare cells (the clusters, spare_clock_gate and spare_clock_tie), 1.87% of 2,280,679 um2 of standard cells
    PASS spare_check/revision 12 of 12 bits in order, ID[7:0] 0x00 and IDCODE[31:28] 0x1

The check's area leaves out the tree that the builder put below the spare
clock gate: 203 buffers and inverters, 3,796 um2, which bring the spares to
46,422 um2, 2.04% of the cell area. Setup +1.167 ns, hold +0.151 ns and
173.43 mW are as in ``spare-6``.

CI on the records commit stopped at the flow gate: the flow's own timer
reports the 288 spare flops as unclocked registers in every mode
(``eco/check_setup_MODE.rpt``), because it does not carry the clock through
the closed spare clock gate, while sign-off's constrained check does and
passes. The review had foreseen this for the flow gate (S2). The item now
stands in ``signoff/pending`` under the gate's key, and CI was run again.
