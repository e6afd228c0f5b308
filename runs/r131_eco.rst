Metal revision 1 (release 1.3.1)
================================

Release 1.3.1 patches release 1.3's final database (``route-14``) in the
metal and via layers alone (specification, Metal revision 1). The trials
below ran the ECO stage (``flow/r131_eco.tcl``) on the same database, at
eight threads, each after reading the paths and the router's report of the
one before. eco-1 and eco-6 to eco-8 ran through make in the main build
folder; eco-2 to eco-5 ran the same script by hand into folders of their own,
with the route mode and the patch as the list gives them. Every patch was
first proved equal to the new RTL by the equivalence job of the tool flow,
on the netlist with the patch applied in text; each passed.

How the figures were taken
--------------------------

- Nets changed, and those on held layers: ``scripts/eco_compare.py``, the
  final DEF against ``route-14``'s, net by net. A net changes by its pins
  (the patch) or by its wiring alone (a neighbour that the router moved).
  Held layers are Metal5, Via4, TopMetal1, TopVia1, TopMetal2 and TopVia2.
- Router violations: the detailed router's last iteration.
- New logic: the worst setup path at the slow corner and hold path at the
  fast corner through an output of a used spare, in ``func``, from the
  stage's extraction in the flow's own timer. On ``route-14`` that timer
  read setup 0.948 ns where sign-off read 1.167 ns.
- Spares used: the instances named in the patch.

Trials
------

.. list-table::
   :header-rows: 1

   * - Trial
     - Change
     - Router violations
     - Nets changed (moved neighbours)
     - Held-layer nets changed
     - New-logic setup / hold (ns)
   * - eco-1
     - incremental global route and the detailed router on the patch of
       commit bd42063, after review
     - 0
     - 136 (32)
     - 7
     - +1.36 / +0.179
   * - eco-2
     - the router's session for small edits
     - 0
     - 127 (23); the 119,365 fill cells removed
     - 5
     - not judged
   * - eco-3
     - held: every untouched net's wiring made special while the patch's
       nets route
     - 6
     - not written
     - not written
     - not judged
   * - eco-4
     - held: only nets on Metal5 and above, and clock nets
     - 2
     - not written
     - not written
     - not judged
   * - eco-5
     - repeaters moved to clusters c097 and c092, whose buffer pins are free
     - 0
     - 134 (30)
     - 0
     - +0.39 (``prdata[2]``) / +0.178
   * - eco-6
     - ``apb_pwdata[2]`` through a spare buffer (sign-off's port buffer item
       on eco-1)
     - 0
     - 136 (31)
     - 0
     - +0.26 (``pending``) / +0.178
   * - eco-7
     - the drop into each next state through two gates; the OR into
       ``prdata[2]`` in c085 beside the flop
     - 0
     - not written
     - 0
     - +0.29 (``pending``) / +0.179
   * - eco-8
     - each channel's drops registered beside the channel (RTL and patch)
     - 0
     - 148 (22)
     - 0
     - +3.15 / +0.179
   * - eco-9
     - eco-8 with the new nets that hold a bit index named as escaped
       scalars, as the netlist's own are (the netlist writer had made buses
       of them)
     - 0
     - 148 (22)
     - 0
     - +3.15 / +0.179

eco-1. The incremental route connected every pin with no violation, and
the new logic met setup by 1.36 ns in the flow's timer (the read of
``prdata[2]`` from the channel acknowledge, through the old bit-2 logic
and the new OR). But the detailed router ripped up and rerouted 32 nets
that the patch never touched, and seven of them lost or gained a Via4 or
Metal5 segment, so sign-off's ``[frozen]`` failed on Metal5 and Via4 (six
changes listed, ``_0808_``, ``net6394``, ``u_apb._0065_`` and more). The
same run showed sign-off's ``electrical`` failing its port-buffer item on
``apb_pwdata[2]``, whose port net the patch read directly. ``equiv``,
``rtl``, ``structure``, ``crossings`` (15 of 15, the new synchronizers
included), ``antenna`` and ``slack`` passed.

eco-2. The router's session for small edits keeps no fill: it took all
119,365 fill cells out, which ``[frozen]``'s base layers forbid, and still
moved five neighbours on Metal5.

eco-3 and eco-4. Holding wiring is the way round: each held net's wire is
copied shape by shape into special wiring, which neither router touches, its
own wire is set aside, and both are swapped back after the route. Holding
every net left six shorts and spacing faults at spare output pins that held
Metal2 runs over. Holding only the nets with wiring on Metal5 and above,
and the clock nets, left two, both shorts between the output of a spare
``buf_2`` (clusters c011 and c007) and a clock leaf that crosses its pin.

eco-5 to eco-7. With the repeaters in clusters c097 (halfway from channel 3
to channel 2) and c092, the route closed with no violation and no held-layer
change. The paths then showed the held wiring's price: the patch's nets
route round the held nets, and the combinational path from channel 3's
merger pop to ``u_lost.pending`` (2.3 mm, the and3 of the overflow, four
spare gates and three repeaters) arrived at 9.5 ns against the clock's
10.35 ns. Two gates fewer at the request (``a21oi`` with ``pending``'s
complement) gained 0.03 ns only, since the gate went to the next cluster.

eco-8. Each channel's drops go into a spare flop beside the channel
(``u_lost.lost_q``), on a leaf with room, so the long nets start at a flop.
The worst new-logic setup path is now +3.15 ns, and no path of the design
moved: the flow's timer reads the same setup and hold as on ``route-14``
(0.948 and 0.144 ns). The bound grows by one ``clk_smp`` cycle, to 272 ns
within the 14 ``pclk`` cycles of the interface note.

Masks
-----

eco-9 against ``route-14`` (``build/flow/r131_final/masks.tsv``): Metal1 to
Metal4 and Via1 to Via3 change; Metal5, Via4, TopVia1, TopMetal1, TopVia2
and TopMetal2 keep every shape, and the 253,129 placed cells and macros are
the same in the same places.

eco-9 is the layout of release 1.3.1, rebuilt from its commit in the
release's sign-off run. Its patch uses 47 spare cells (13 flops and 34
gates) in 12 clusters and moves three base pins, 153 pins in all; the
spare check finds each on the net that the patch names.
