Naranjilla-COR integration notes
================================

Naranjilla-COR (``naranjilla_cor``) is the four-channel coded-pulse
correlator of the lidar receiver, delivered as one flat hard block in IHP
SG13G2. It holds 16 SRAMs, runs on three asynchronous clocks (``clk_smp`` at
125 MHz, ``pclk`` and ``tck``), and has an APB slave, memory BIST, an IEEE
1149.1 TAP and eight scan chains. The interface note gives its ports and
registers, and the specification gives its function and layout.

We write these notes for the chip team that places, supplies, clocks, resets
and tests the block. A figure taken from a run names the run in parentheses.
Most come from ``route-14``, the final layout of release 1.3, and from
``signoff-12``, the whole sign-off run on it, which passed with all of the
project's own checks. ``route-14`` has the outline, pins, taps, channel
regions and bench of ``route-13`` (release 1.2), with the SRAM data-out
registers at their pins and the ``clk_smp`` root buffer level with its pin,
and adds spare-cell clusters and twelve revision bits (Spare cells,
Revision bits). A figure not measured on ``route-14`` keeps the name of the
layout it was measured on.

Views
-----

``make handoff`` builds the views into ``build/handoff/`` from the final
stage of the layout flow, and ``make handoff-checks`` reads them back. Each
read-back check has a failing twin that was seen to fail on a bad copy.

.. list-table::
   :header-rows: 1
   :widths: 28 36 36

   * - View
     - Contents
     - Checked by
   * - ``gds/naranjilla_cor.gds``
     - merged stream of the final layout
     - sign-off's drc and lvs with the kit's decks (``signoff-12``), and the
       LEF check below
   * - ``lef/naranjilla_cor.lef``
     - abstract with 312 signal pins (``route-14``), VDD and VSS as five
       TopMetal2 taps each, and obstructions
     - ``handoff-check-lef``: outline, name, layer and box of every pin
       equal to the GDS, pins on their edges, taps in the floorplan's order,
       every top-level shape of the GDS under an obstruction or a pin
       (passed, hand-off of ``route-14``)
   * - ``verilog/naranjilla_cor.v``
     - final netlist without fill cells and antenna diodes, scan chains as
       stitched
     - sign-off's equivalence with the RTL (functional mode, scan held off)
       and gate-level simulation (``signoff-12``), the scan-shift and
       reset-from-X checks (``route-14``)
   * - ``verilog/naranjilla_cor.physical.v``
     - every cell, with the fill cells and antenna diodes
     - as above
   * - ``spef/naranjilla_cor_CORNER.spef``
     - parasitics at the three sign-off corners
     - equal to sign-off's own extraction below the date line (hand-off of
       ``route-6``)
   * - ``lib/naranjilla_cor_CORNER.lib``
     - timing view of the ``func`` mode, one for each corner
     - ``handoff-check-lib``: worst setup and hold slack of every port
       through the view within 10 ps of the flat block (worst 3.4 ps,
       hand-off of ``route-14``)
   * - ``sdc/naranjilla_cor.MODE.sdc``
     - ``func``, ``shift`` and ``mbist`` constraints, self-contained
     - ``handoff-check-sdc``: worst setup and hold of each mode within
       10 ps of the flow's own report at the slow and fast corners (worst
       2.7 ps, hand-off of ``route-14``)
   * - ``power/``
     - sign-off's power report and IR reports of the full and BIST loads,
       and the EM check's output
     - sign-off's power and ir checks, the project's EM check (every wire
       and via within half the kit's limit, vias judged per cut)
   * - ``sim/*.log``
     - BIST and TAP simulations of the shipped netlist, which ``make
       handoff`` runs before the manifest
     - passed on the shipped netlist of ``route-14``
   * - ``manifest.tsv``
     - every file with its sha256, the commit, the final stage's hashes and
       the power runs
     -

The corners are sign-off's: ``slow_1p08V_125C`` with maximum RC (1.12 times
the extracted capacitance), ``typ_1p20V_25C`` with nominal RC and
``fast_1p32V_m40C`` with minimum RC (0.88 times).

The views of ``route-14`` were built and read back in the clone of
``signoff-12`` and ``release-6`` (commit d5c8309), each timing view in a
session of its own corner. The LEF and the GDS agree on the outline, all 314
pins and both tap orders; the Liberty views' port slacks lie within 3.4 ps
(slow), 2.1 ps (typical) and 1.3 ps (fast) of the block's own timing; and
the written SDCs give the flow's worst setup and hold per mode and corner
within 2.7 ps. ``signoff-12`` passed with +1.167 ns of setup at the slow
corner and +0.151 ns of hold at the fast corner, and with no pin over its
slew, load or fanout limit. The outline, every pin and every tap are where
they were in ``route-8`` (release 1.0.1). The layout check of ``route-14``
passes: the ``clk_smp`` trunk, the pin's net included, is at twice the
minimum width and spacing (Clocks).

The chip's timing of the block should keep to the following:

- Time the block with ``naranjilla_cor.physical.v``, since the SPEF names the
  antenna diodes' pins.
- The views' check arcs carry the block's 5% derates, but their
  clock-to-output arcs do not. Apply the same derates (0.95 early and 1.05
  late, cells and nets) to the block's instance, or its outputs read about
  0.2 ns early in setup and late in hold at the slow corner (hand-off of
  ``route-6``).
- A Liberty arc cannot carry the resets' bound of one ``clk_smp`` period, so
  the chip must bound ``rst_smp_n``, ``presetn`` and ``trst_n`` itself (see
  Port budgets).
- Only the ``func`` mode has timing views. Time ``shift`` and ``mbist`` with
  the netlist, the SPEF and their SDC.

Outline, pins and supply
------------------------

.. list-table:: Outline (``route-10``)
   :header-rows: 1

   * - Figure
     - Value
   * - die
     - 2,821.44 x 1,890.00 um, origin at the lower left corner
   * - core
     - 2,801.28 x 1,867.32 um from (10.08, 11.34) um, 494 rows
   * - aspect
     - 1.500:1, long east to west
   * - cells
     - 126,617 placed standard cells (fill excluded), 16 SRAMs

Every signal pin is a 0.20 x 0.72 um rectangle on the die edge, on Metal3 at
the west and east edges and on Metal4 at the north and south edges. The
positions below are pin centres. The floorplan computes them from the
netlist's cell area, so they move if the outline does.

.. list-table:: Pins (``route-10``, final DEF and hand-off LEF, coordinates in um)
   :header-rows: 1
   :widths: 10 42 8 10 30

   * - Edge
     - Ports
     - Pins
     - Layer
     - Place
   * - west
     - ``rst_smp_n``, ``clk_smp``, ``shot_trig``
     - 3
     - Metal3
     - y 934.9, 945.0, 955.1
   * - west
     - ``adc_ch0``
     - 32
     - Metal3
     - y 1,669.9 to 1,853.0
   * - west
     - ``adc_ch1``
     - 32
     - Metal3
     - y 977.3 to 1,135.3
   * - west
     - ``adc_ch2``
     - 32
     - Metal3
     - y 754.7 to 912.7
   * - west
     - ``adc_ch3``
     - 32
     - Metal3
     - y 37.0 to 220.1
   * - east
     - ``ret_data``, ``ret_ready``, ``ret_valid``
     - 66
     - Metal3
     - y 807.2 to 1,079.0, ``ret_ready`` at 1,074.8 and ``ret_valid`` at
       1,079.0
   * - north
     - APB inputs, then APB outputs, with ``pclk`` and ``presetn`` among the
       inputs
     - 92
     - Metal4
     - x 718.1 to 2,103.4, ``pclk`` at 1,129.0 and ``presetn`` at 1,144.3
   * - south
     - ``tap_tdi``, ``tap_tdo``, ``tap_tms``, ``tck``, ``trst_n``,
       ``scan_en``, ``scan_mode``, ``scan_in``, ``scan_out``
     - 23
     - Metal4
     - x 964.3 to 1,857.1

Supply taps
~~~~~~~~~~~

The block takes 1.2 V through ten TopMetal2 taps, three of each net on the
north edge and two of each on the south edge. Each tap is 20 um wide and
reaches from the die edge to the middle of its own edge strap, so the inner
net's taps are deeper. The east and west edges have no taps.

.. list-table:: Taps (``route-10``, um)
   :header-rows: 1

   * - Net
     - Edge
     - Centre x
     - y
     - Size
   * - VDD
     - north
     - 247.58, 1,197.58, 2,097.58
     - 1,858.66 to 1,890.00
     - 20 x 31.34
   * - VSS
     - north
     - 722.58, 1,622.58, 2,572.58
     - 1,833.66 to 1,890.00
     - 20 x 56.34
   * - VSS
     - south
     - 372.58, 1,772.58
     - 0 to 31.34
     - 20 x 31.34
   * - VDD
     - south
     - 1,047.58, 2,447.58
     - 0 to 56.34
     - 20 x 56.34

The chip's grid must meet every tap as follows:

- All ten taps are connected on TopMetal2 at the die edge, each over its
  full 20 um width. The block's drop and EM were solved with all ten taps
  held at the rail, and a tap left open moves its current to its
  neighbours.
- Each tap is held within the share of the IR budget that the block leaves
  the chip (IR budget, below).
- The chip's wires to the taps carry the block's current within their own EM
  limits. At 1.25 times the full load the block draws 181 mA from each rail
  (173.43 mW at 1.2 V, ``route-14``), 36 mA a tap if the taps share it
  evenly. The sharing depends on the chip's grid and was not measured. The
  busiest TopMetal2 segment inside the block, on the south VSS edge strap
  beside the tap at x 1,772.58, carries 0.99 mA/um in 20 um (about 20 mA)
  at that load (EM check, ``route-14``).

Routing over the block
~~~~~~~~~~~~~~~~~~~~~~

The block uses Metal1 to Metal5 over its whole core: cell pins and rails on
Metal1, signals on Metal2 to Metal5, the SRAMs' own metal and a Metal5 grid
over the SRAMs. The LEF obstructs these layers over the core and over the
block's wires in the die margin, and the chip must not route on them inside
the outline.

TopMetal1 and TopMetal2 carry the block's grid and are obstructed strap by
strap:

.. list-table:: Block grid on the top layers (``route-10``)
   :header-rows: 1

   * - Layer
     - Straps
     - Free between straps
   * - TopMetal1
     - vertical, 10 um wide, VDD and VSS alternating every 25 um over the
       whole core (56 of each net)
     - 15 um
   * - TopMetal2
     - horizontal, 12 um wide, VDD and VSS alternating every 40 um (22
       pairs from y 79 to 1,811)
     - 28 um
   * - TopMetal2
     - a pair of 20 um straps along each of the north and south edges, 5 um
       apart (y 21.34 to 66.34 and 1,823.66 to 1,868.66)
     - none

The chip may route over the block only in these gaps and along the straps,
vertical on TopMetal1 and horizontal on TopMetal2, at the kit's spacing to
wide metal (5 um on TopMetal2 beside a strap wider than 5 um). It must not
drop vias onto the block's straps, because the block's grid joins the chip
only at the taps.

IR budget
---------

The specification allows a static drop of 2% of 1.2 V on each rail at 1.25
times peak power, 24 mV from the chip's supply to the worst cell. The block's
share is its own drop from the taps, solved by sign-off with the taps held at
the rail. The drop scales with the current, so we scale the measured drop by
1.25. The rest of the 24 mV is left to the chip's grid and package down to
the taps.

.. list-table:: IR budget per rail (``route-14``)
   :header-rows: 1

   * - Load
     - Power
     - Block's drop, worse rail
     - At 1.25 times
     - Share of the budget
     - Left to the chip at 1.25 times
   * - full load, peak window of one shot period (8.8 us)
     - 173.43 mW
     - 3.56 mV (0.297%)
     - 4.45 mV (0.371%)
     - 19%
     - 19.5 mV (1.63%)
   * - memory BIST on one channel, peak March element (4.1 us)
     - 58.36 mW
     - 2.34 mV (0.195%)
     - 2.93 mV (0.244%)
     - 12%
     - 21.1 mV (1.76%)

The full load draws more and is the sign-off load, so the chip should plan
for 19.5 mV at each tap. The idle load (every channel waiting) draws 9.66 mW
with a drop of 0.101% (``route-13``). The BIST window is the last March
element (r0 on the checkerboard), which drew the most of the session's
twelve element windows when they were measured on ``route-7``. Note that the
drop is static, from a zero-delay activity.

Clocks
------

The three clocks are asynchronous to each other, and every crossing between
them passes a synchronizer or a qualified handshake.

.. list-table:: Clocks (registers of ``route-10``)
   :header-rows: 1

   * - Clock
     - Frequency
     - Registers
     - Use
   * - ``clk_smp``
     - 125 MHz (8 ns)
     - 18,388 flops, 20 SRAM clock pins
     - samples, channels, FIFOs, return stream, BIST, shared registers
   * - ``pclk``
     - 50 MHz (20 ns)
     - 120
     - APB slave and global registers
   * - ``tck``
     - 25 MHz (40 ns)
     - 69
     - TAP

The block was closed with these periods, 50% duty cycle, and 0.25 ns of
setup and 0.05 ns of hold uncertainty on every clock, which must cover the
sources' jitter. ``clk_smp`` must run through ``rst_smp_n``, through memory
BIST and whenever software reaches a ``clk_smp`` register, since all of these
work in the ``clk_smp`` domain. ``pclk`` must run through ``rst_smp_n`` too
(see Resets). In scan shift all three pins take the tester clock (see Scan).

``clk_smp`` feeds one tree, balanced to one insertion target through the four
channel clock gates and the ungated branch. The twelve gates of the result
FIFOs' banks and record registers sit on the ungated branch beside their
flops, which form the result FIFO group below. The SRAM clock pins are taken
early on purpose, about 0.8 ns ahead of their channel's flops at the slow
corner (``route-14``), which eases the SRAMs' hold. The chip should balance
its ``clk_smp`` to the mean of the block's flops and not to the earliest pin.
The timing views carry the range as their minimum and maximum clock tree
paths, and the minimum is an SRAM pin.

.. list-table:: Insertion in ns, min / mean / max (``route-14``, flow after the ECO, each corner's capacitance scale)
   :header-rows: 1

   * - Group
     - Sinks
     - Slow corner
     - Fast corner
   * - channel 0 flops
     - 3,798
     - 2.403 / 2.476 / 2.556
     - 0.972 / 1.010 / 1.048
   * - channel 1 flops
     - 3,798
     - 2.495 / 2.574 / 2.661
     - 1.017 / 1.048 / 1.077
   * - channel 2 flops
     - 3,798
     - 2.422 / 2.483 / 2.568
     - 0.995 / 1.017 / 1.053
   * - channel 3 flops
     - 3,798
     - 2.362 / 2.425 / 2.492
     - 0.965 / 0.999 / 1.040
   * - result FIFO flops (banks and record registers)
     - 2,232
     - 2.340 / 2.452 / 2.602
     - 0.944 / 0.997 / 1.051
   * - other ungated flops
     - 964
     - 2.351 / 2.443 / 2.542
     - 0.937 / 0.978 / 0.999
   * - all ``clk_smp`` flops
     - 18,388
     - 2.340 / **2.482** / 2.661
     - 0.937 / **1.014** / 1.077
   * - SRAM clock pins
     - 20
     - 1.444 to 1.795
     - 0.588 to 0.729
   * - ``pclk``
     - 120
     - 0.681 / **0.692** / 0.703
     - 0.293 / **0.307** / 0.316
   * - ``tck``
     - 69
     - 2.275 / **2.279** / 2.281
     - 0.944 / **0.947** / 0.950

From ``route-14`` the ``tck`` tree also feeds the spare clock gate, below
which the tree of the 288 spare flops spans the die (Spare cells). The tree
builder balances the TAP's flops against it, so their insertion grew from
0.555 to 2.279 ns at the slow corner (0.247 to 0.947 ns fast). The ``tck``
ports have 20 ns of budget each, and ``tap_tdo`` now settles about 1.7 ns
later than the figure under TDO.

The registers at the ``clk_smp`` ports lie at most 0.086 ns (slow) and
0.048 ns (fast) from the flop mean in the flow (``route-14``). Sign-off's
clock checks judge that spread, and passed (``signoff-8``, 0.143 ns at most).

Each port budget counts from the register nearest the mean arrival of its
clock's flops. Sign-off's own timing gives these means at all three corners:

.. list-table:: Mean clock arrival at the flops in ns (``route-10``, sign-off's clocks check of ``signoff-8``)
   :header-rows: 1

   * - Clock
     - Slow
     - Typical
     - Fast
   * - ``clk_smp``
     - 2.202
     - 1.405
     - 0.957
   * - ``pclk``
     - 0.963
     - 0.610
     - 0.409
   * - ``tck``
     - 0.446
     - 0.282
     - 0.187

Sign-off picks the reference register at each corner. The hand-off SDC names
one register for all three corners and gives its arrival in a comment
(``clk_smp`` at 2.415, 1.511 and 1.008 ns, hand-off of ``route-14``).

Resets
------

The block has one reset for each clock. Each is asynchronous at its port and
acts on its own domain only.

.. list-table::
   :header-rows: 1
   :widths: 12 20 30 38

   * - Reset
     - Minimum length
     - Clears
     - Effect when asserted alone
   * - ``rst_smp_n``
     - 16 ``clk_smp`` cycles and 4 ``pclk`` cycles, both clocks running
     - every ``clk_smp`` register: channels and their configuration,
       fronts, FIFOs, merger, BIST controller, shared registers
     - an APB access to a ``clk_smp`` register ends with ``apb_pslverr``, a
       running BIST session ends with no done, the TAP reads
       ``MBIST_STATUS`` as 0, SRAM contents are kept
   * - ``presetn``
     - 4 ``pclk`` cycles
     - the APB slave, ``IRQ_STATUS``, ``IRQ_MASK``
     - channels keep running with their configuration, a ``clk_smp``
       access in progress is abandoned and its write may or may not have
       taken effect
   * - ``trst_n``
     - 1 ``tck`` cycle
     - the TAP
     - a session that the TAP started runs on, a TAP start is taken once or
       lost

``rst_smp_n`` passes a two-flop synchronizer and then resets the
``clk_smp`` domain synchronously. The domain enters reset at the second edge
after the pin is sampled low and leaves it at the second edge after it is
sampled high. Meanwhile ``ret_valid`` is 0, samples and triggers are ignored,
and the channel clock gates are open. The 4 ``pclk`` cycles let the APB side
see the reset and abandon a request in flight. ``presetn`` clears the APB
side at once and is released through two ``pclk`` flops. ``trst_n`` acts at
once, and ``tap_tms`` must be high when it is released so that the TAP stays
in Test-Logic-Reset whichever ``tck`` edge comes first.

The block needs no release order between the three resets. The chip must
keep to the following at release:

- Software configures the channels only after both ``presetn`` and
  ``rst_smp_n`` are released. An access to a ``clk_smp`` register or memory
  whose setup phase is sampled while that domain is in reset ends with
  ``apb_pslverr``, and the first access after the domain leaves reset
  completes normally; the interface note (Resets) gives the accesses at the
  boundaries.
- After ``rst_smp_n`` the channels are disabled and ``K``, ``DEV_MIN``,
  ``HOP_TABLE`` and ``HOP_POS`` hold their reset values. Software reloads
  them and enables the channels. The SRAMs keep their contents.
- Before a channel's first enable after power-up, software loads its
  coefficients (words 0 to 127) and its background memory, since the SRAMs
  power up with any content.
- From the third ``clk_smp`` edge after ``rst_smp_n`` is sampled high,
  ``ret_ready`` may be high, and a channel takes triggers once software has
  enabled it.
- An access whose setup phase is sampled at the first or second ``pclk``
  edge after ``presetn`` rises waits two or one extra cycles.
- ``scan_mode`` and ``scan_en`` stay low.

The bench and the gate-level reset check assert all three resets at power-on
with the clocks running, then release ``trst_n``, ``presetn`` and
``rst_smp_n`` in that order. In the reset check every control output was
known from 25.3 ns (``tap_tdo`` from 51.1 ns, ``route-6``). ``ret_data`` is
unknown after reset until the first record is sent, so the chip must qualify
it with ``ret_valid``.

Port budgets
------------

Each port budget is the time outside the block, counted from the mean clock
arrival at the port's registers. The time left inside the block is the
period less the budget, of which the setup uncertainty takes 0.25 ns. Every
minimum delay is 0. The block was closed with each input driven by an
``sg13g2_buf_4`` and 20 fF on every port.

.. list-table:: Port budgets (specification, Margins)
   :header-rows: 1

   * - Ports
     - Clock (period, ns)
     - Budget (ns)
     - Left in the block (ns)
   * - ``adc_ch0`` .. ``adc_ch3`` in
     - ``clk_smp`` (8)
     - 3.6
     - 4.4
   * - ``shot_trig`` in
     - ``clk_smp`` (8)
     - 3.2
     - 4.8
   * - ``ret_data``, ``ret_valid`` out, ``ret_ready`` in
     - ``clk_smp`` (8)
     - 4.4
     - 3.6
   * - APB in and out
     - ``pclk`` (20)
     - 8
     - 12
   * - ``tap_tms``, ``tap_tdi`` in, ``tap_tdo`` out
     - ``tck`` (40)
     - 20
     - 20
   * - ``scan_en``, ``scan_mode``, ``scan_in`` in, ``scan_out`` out, in
       ``shift``
     - every clock (40)
     - 20
     - 20
   * - ``scan_in`` in, ``scan_out`` out, in ``func`` and ``mbist``
     - ``clk_smp`` (8)
     - 4
     - 4
   * - ``rst_smp_n``, ``presetn``, ``trst_n``
     - none
     - at most 8 from the pin to every register, clock latency ignored, no
       hold check
     -

Because the budgets count from the mean arrival at the block's registers, the
chip's registers at these ports must be clocked with the block's flops, one
insertion delay (2.202 ns slow, 0.957 ns fast, sign-off's clocks check of
``route-10``) after the block's ``clk_smp`` pin. Counted from the edge at the
pin instead, ``ret_valid``, which has +2.234 ns of setup slack at the slow
corner, would miss its 4.4 ns budget by 0.23 ns (``route-8``).

Every port met its budget in every mode and corner in sign-off's slack check
of ``route-10``. The worst setup slack of the whole block, +0.971 ns at the
slow corner in ``func`` and ``mbist``, lies inside it, on a background SRAM's
read register. On ``route-8`` the least setup slack of a ``clk_smp`` port at
the slow corner was +0.804 ns (``ret_ready`` into the merger), of a ``pclk``
port +5.98 ns (``apb_paddr``) and of a ``tck`` port +16.99 ns (``tap_tdi``),
and the least hold slack of a port +0.151 ns (``apb_pwdata`` at the fast
corner). These were not read again on ``route-10``.

TDO
~~~

``tap_tdo`` leaves a register clocked on the rising edge of ``tck`` and is
timed with the full 20 ns (design review, R6). A falling-edge ``tap_tdo`` had
bound nothing against its own edge and missed by 0.85 ns against the rising
edge that samples it. After each rising edge the pin shows the bit that IEEE
1149.1 presents after the following falling edge, so the chip's pin stage
must retime it on the falling edge of ``tck`` to give standard TDO timing.

The budget alone guarantees only that ``tap_tdo`` settles by that falling
edge. In fact it settles 3.43 ns after the rising edge at the ``tck`` pin at
the slow corner (setup slack +17.16 ns against 20 ns, sign-off's slack check
of ``route-8``). The pin stage's flop is timed with the view's
clock-to-output arc. ``tap_tdo`` is driven 0 outside Shift-IR and Shift-DR,
and the block has no TDO enable output.

Scan
----

The scan flops are stitched after placement into eight chains, balanced by
flop count. Each chain begins and ends on a ``clk_smp`` flop and has a
lockup latch (``sg13g2_dllrq_1``) wherever it changes clock root. Every
clock gate is a root of its own, the twelve result FIFO gates included. The
TAP (69 flops) and the APB reset synchronizer are left out of scan. The RTL
ties ``scan_out`` low, so the chains exist only in the final netlist.

.. list-table:: Chains (``route-10``, placement report)
   :header-rows: 1

   * - Chain
     - Flops
     - Lockup latches
     - Clock roots
   * - 0
     - 2,314
     - 1
     - 2
   * - 1
     - 2,314
     - 5
     - 6
   * - 2
     - 2,314
     - 2
     - 3
   * - 3
     - 2,314
     - 5
     - 6
   * - 4
     - 2,308
     - 2
     - 3
   * - 5
     - 2,314
     - 5
     - 6
   * - 6
     - 2,314
     - 1
     - 2
   * - 7
     - 2,314
     - 5
     - 6
   * - total
     - 18,506
     - 26
     -

The protocol is as follows:

- ``scan_mode`` is high for the whole test. It opens every clock gate, the
  channel gates and the result FIFO gates, through their test enable.
- ``scan_en`` is high to shift and low to capture. It drives a tree of 2,647
  buffers to the 18,506 scan enables (``route-10``), within its 20 ns budget.
- ``clk_smp``, ``pclk`` and ``tck`` take the one tester clock at 25 MHz
  (40 ns). Shift was timed with the three in phase at the pins, so the chip
  should add little skew between them.
- ``presetn`` stays high during shift. It clears the ``pclk`` flops
  asynchronously through its synchronizer, which is out of scan, and would
  corrupt the chains. ``rst_smp_n`` is synchronous and acts only in capture.
- A full load takes 2,314 shift cycles.

Shift timing met with +1.541 ns of setup at the slow corner, on the APB read
crossing into ``u_front1`` outside the chains, and +0.156 ns of hold at the
fast corner (sign-off's slack check of ``route-10``). The scan-shift check
shifted 0s, 1s and a pseudo-random sequence through all eight chains of the
final netlist at 40 ns, and every bit came out as shifted in, over 9,232 to
9,256 cycles a chain (``route-10``). The capture cycle was not simulated, and
the hand-off holds no test patterns.

Memory BIST
-----------

One controller tests the four SRAMs of one channel in a session: both window
SRAMs (1P 512x32), the coefficient SRAM (1P 256x32) and both ports of the
background SRAM (2P 512x32). It runs March C- twice, first with solid data
and then with a checkerboard, in 10,240 operation cycles of ``clk_smp`` (the
interface note, Memory BIST, gives the session's length). The twelve March
elements take 81.92 us at 125 MHz, and ``apb_irq`` rises 10 cycles after the
last one (bench run ``bist``).
``clk_smp`` runs at speed, ``rst_smp_n`` is released, and ``scan_mode`` and
``scan_en`` are low.

.. list-table:: Control and status
   :header-rows: 1

   * - Port
     - Register
     - Bits
   * - APB
     - ``BIST_CTRL`` (0x0104, write only)
     - 8 start, 1:0 channel
   * - APB
     - ``BIST_STATUS`` (0x0108, read only)
     - 0 busy, 1 done, 2 last start refused, 3 last accepted start came
       from the TAP, 5:4 channel, 11:8 fail flags (window 0, window 1,
       coefficients, background)
   * - APB
     - ``IRQ_STATUS`` (0x0004, RW1C)
     - 0 session ended, 1 start refused, to ``apb_irq`` through
       ``IRQ_MASK`` (0x0008)
   * - TAP
     - ``MBIST_CTRL`` (instruction 0x8), 3 bits
     - 2 start, 1:0 channel
   * - TAP
     - ``MBIST_STATUS`` (instruction 0x9), 12 bits, captured
     - as ``BIST_STATUS``

A session runs as follows:

1. Disable the channel (``CTRL`` enable 0) and wait for its owner state to
   read ``OFF`` (``STATUS`` bits 2:0 or ``CH_STATE``). A channel in
   ``DRAIN`` finishes its shot first.
2. Start from APB by writing ``BIST_CTRL`` with bit 8 set and the channel in
   bits 1:0. Start from the TAP by loading instruction 0x8 and shifting the
   3-bit register with bit 2 set, the start taking effect as the TAP leaves
   Update-DR.
3. Wait for ``IRQ_STATUS`` bit 0, or poll done in ``BIST_STATUS``. Through
   the TAP, load instruction 0x9 and capture ``MBIST_STATUS``. Its bits
   cross from ``clk_smp`` one by one, so read it again once done is set.
4. Read the fail flags. The channel is back in ``OFF``.

A start is refused while a session runs, when the channel is not in ``OFF``,
and within two ``clk_smp`` cycles of another start. A refused start sets
``BIST_STATUS`` bit 2 and ``IRQ_STATUS`` bit 1, and from APB it also ends
with ``apb_pslverr``. When APB and the TAP start in the same cycle, APB wins.

The session leaves the channel's SRAM contents undefined (the last element
leaves the checkerboard's 0 pattern). The channel registers (``K``,
``DEV_MIN``, ``HOP_TABLE``) are not touched. Before the channel is enabled
again, software must reload the original coefficients (words 0 to 127).
Software must also load the background memory (words 0 to 511), for example
with zeros or with the mean and deviation of the expected noise, because the
words that a session leaves put the threshold above any scaled magnitude for
over a hundred shots. The window memories and the reweighted coefficients are
written before they are read on every shot.

The fail path was tested with faults held in the SRAM models. The bench run
``bist_faults`` holds a read data bit and an address bit stuck on each of the
three SRAM types over channels 0, 2 and 3, and every session, from APB and
from the TAP, reported the flags of exactly the faulty SRAMs of its channel
(on the RTL, in sign-off's gate-level runs of ``signoff-8`` on the synthesized
and final netlists, and on the shipped netlist of ``route-10``).

Spare cells
-----------

The block carries 144 clusters of spare cells over its control logic, so
that a fix after tapeout can be made in the metal layers alone. Each cluster
holds two scan flops with reset (``sg13g2_sdfrbpq_1``), an ``a22oi``, a
``mux2``, two NAND2, two NOR2, an inverter, a buffer, a delay cell, a NAND4,
an O21AI, an A21OI and an XNOR2, and five tie cells (``sg13g2_tielo``).
Instances are named ``spare_cNNN_KIND_N`` and the tie cells
``spare_cNNN_tie_N`` on nets ``spare_cNNN_low_N``. Every input is tied low
and every output is open. The flops are held in reset, and their clock
pins hang on the tree of one clock gate (``spare_clock_gate`` on ``tck``)
whose enables are tied low by ``spare_clock_tie``, so nothing in the
clusters switches.

Every cell of the channel fronts and result FIFOs, the channels' own
registers and update sequencers, the shared registers, the merger, the APB
slave, the TAP and the BIST controller lies within 136.9 um (Manhattan) of
every kind of some cluster in ``route-14``. The spares take 42,626 um2, 1.87%
of the standard-cell area, and 0.001 mW at full load.

To use spare cells, a metal-only change:

- moves each input that the fix needs from the cluster's tie net to its
  new net, and connects the output;
- for a flop, also moves ``CLK`` from the spare clock's tree to a leaf of
  the clock it needs and ``RESET_B`` to that domain's reset, and keeps or
  stitches its scan pins;
- leaves the tie cells in place, since each still ties the rest.

The cells are fixed and don't-touch in the layout database (the flops and
the spare clock gate are fixed only).

.. include:: spare_cells.rst

Revision bits
-------------

Twelve bits can be changed by a metal-only revision: ``ID`` bits 7:0 (the
metal revision, 0x00) and IDCODE bits 31:28 (the version, 0x1). Each bit is
driven by a tie cell of its own (``u_apb.u_revision.u_tieN`` and
``u_tap.u_version.u_tieN``), and a tie cell of the other value
(``<driver>_alt``) stands at the same x in the next row with its output
open. Both output pins lie on one vertical Metal2 track, 2.65 um apart. To
change a bit, the revision moves the bit's net from the driver's output pin
to the partner's: it removes the Via1 on the driver's pin and the Metal2
between the two pins' tracks, and adds a Via1 on the partner's pin. In
``route-14`` the router reached seven of the twelve pins on Metal1, Via1 and
Metal2 alone; for ``ID`` bits 3, 4 and 7 and IDCODE bits 28 and 29 it also
stacked Via2 and Metal3 within 5 um of the pair, which such a change may
have to rewrite. No layer under Metal1 changes. The table above gives each
bit's cells and place.

Metal revision 1 (release 1.3.1)
--------------------------------

Release 1.3.1 is release 1.3 with its metal and via layers changed: the
base layers, the pins, the outline and the place and size of every cell are
release 1.3's, and so are Metal5, the top metals and the vias between them.
Only Metal1 to Metal4 and Via1 to Via3 are new masks.

What software and the tester see:

.. list-table::
   :header-rows: 1

   * - Item
     - Release 1.3
     - Release 1.3.1
   * - ``ID``
     - 0x4E43_0100
     - 0x4E43_0101 (metal revision 1)
   * - TAP IDCODE
     - 0x1C0A_5001
     - 0x2C0A_5001 (version 2)
   * - ``IRQ_STATUS`` bit 2
     - reads 0
     - data lost, RW1C, set within 14 ``pclk`` cycles of a dropped trigger
       or result record in any channel
   * - ``IRQ_MASK`` bit 2
     - reads 0
     - RW; ``apb_irq`` is high while bit 2 is set here and in ``IRQ_STATUS``

The ports, their timing budgets and the Liberty view's arcs are those of
release 1.3; ``apb_irq`` and ``apb_prdata[2]`` come from the same flops as
before. The 13 flops of the data-lost path are not on the scan chains, so
the tester's scan patterns and chain lengths are unchanged, and no pattern
reaches the new logic's stuck-at faults. In capture mode those flops hold
their functional state, so ``prdata[2]`` and ``apb_irq`` see them as
uncontrolled inputs; the four ``clk_smp`` flops of the request are cleared
by the synchronized reset, which a chain flop drives during shift.

The revision used 13 spare flops and 34 spare gates of 12 clusters (the
specification's table, Metal revision 1), and moved three revision bits:
``ID`` bit 0 and IDCODE bits 28 and 29. The next revision has these left
(spare check of ``eco-9``; the reach is the worst distance from a cell of
the covered units to the nearest left cell of the kind, where release 1.3's
complete clusters reached 136.9 um):

.. list-table::
   :header-rows: 1

   * - Kind
     - Used
     - Left
     - Reach of those left (um)
   * - ``sdfrbpq_1``
     - 13
     - 275
     - 209.5
   * - ``nand2_1``
     - 10
     - 278
     - 150.7
   * - ``nor2_1``
     - 8
     - 280
     - 204.5
   * - ``inv_1``
     - 5
     - 139
     - 207.1
   * - ``buf_2``
     - 5
     - 139
     - 148.9
   * - ``a22oi_1``
     - 2
     - 142
     - 209.6
   * - ``a21oi_1``
     - 2
     - 142
     - 209.5
   * - ``mux2_1``, ``nand4_1``
     - 1 each
     - 143 each
     - 186.6, 206.8
   * - ``o21ai_1``, ``xnor2_1``, ``dlygate4sd3_1``
     - none
     - 144 each
     - 128.7, 124.1, 127.9

132 of the 144 clusters are untouched. The reach grew only round the APB
and the request's clusters in the north band, where five clusters gave
cells. Of the twelve revision bits, ``ID`` bits 1 to 7 and IDCODE bits 30 and
31 keep their first driver; ``ID`` bit 0 and IDCODE bits 28 and 29 are now
driven by their ``_alt`` partner, and a later revision can move them back.

150 MHz grade (release 1.4)
---------------------------

Release 1.4 is the block for a 600 MS/s ADC: ``clk_smp`` at 150 MHz
(6.667 ns), built as new base layers from release 1.3.1's RTL. ``make
RELEASE=1.4 handoff handoff-checks`` builds its views into
``build/handoff_g150/`` and reads them back, as for the 125 MHz block.

What stays for the chip team:

- The outline (die 2,821.44 x 1,890.00 um), every pin with its layer and
  box, the ten supply taps and their order, so the grade takes the 125 MHz
  block's place in the floorplan unchanged; its LEF differs in the
  obstructions over the block's new layout.
- Ports, registers, records and resets, ``ID`` 0x4E43_0101 and IDCODE
  0x2C0A_5001 (release 1.3.1's, so software cannot tell the grades apart;
  the part's marking and the test program must), the scan ports and eight
  chains, memory BIST and the TAP.
- The ``pclk`` and ``tck`` budgets, the reset bounds' form (one ``clk_smp``
  period, now 6.667 ns) and the notes above on resets, scan and BIST.

What differs:

- Timing: ``clk_smp`` at 6.667 ns with the port budgets of the interface
  note's table (samples 3.0 ns, trigger 2.667 ns, return stream 3.667 ns).
  The SDCs of ``build/handoff_g150/sdc`` are the grade's, and the Liberty
  views are timed at 6.667 ns. Do not mix them with the 125 MHz views.
- Inside the block, each window and background SRAM's data-out flops take
  their clock about 0.6 ns late through delay cells, so that the SRAM reads
  meet the shorter period. This is internal; the ports see it only through
  the arcs of the views.
- Power: the full load is higher in step with the clock (figure in the
  README and ``runs/power.rst``); IR drop and EM of the grid are checked at
  that load against the same limits.
- Masks: every layer is new. A metal revision of the grade changes a
  revision bit by its partner as in release 1.3.1 (Revision bits).

The views of release 1.4 (``g150-12``) were built and read back in the
clone of ``signoff-16`` and ``release-8``: the LEF and the GDS agree on the
outline, all 314 pins and both tap orders; the Liberty views' port slacks
lie within 3.6 ps (slow), 2.3 ps (typical) and 1.7 ps (fast) of the block's
own timing; the written SDCs give the flow's worst setup and hold per mode
and corner within 4.3 ps; the BIST, BIST-fault, TAP and data-lost runs
passed on the shipped netlist at 6.667 ns. ``signoff-16`` passed with
+0.552 ns of setup at the slow corner and +0.155 ns of hold at the fast
corner, full-load power 209.63 mW (BIST load 71.23 mW), IR drop 0.333% and
EM 0.607 and 0.118 of half the limit on wires and vias.

On-chip variation reaches the chip's timing as for the 125 MHz block: the
views' check arcs carry the block's 5% derates, and their clock-to-output
arcs do not. Time the block's instance with the same derates (0.95 early
and 1.05 late, cells and nets), or time it flat with the netlist, the SPEF
and the grade's SDC, which hold them. The views carry no tables of
statistical or distance-based derates.

Known limitations and open items
--------------------------------

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Item
     - Figure
     - State
   * - Global route after the clock tree, judged by the flow gate.
     - one gcell edge on Metal3 one track over its adjusted capacity, with
       its raw tracks free, at the west corner of channel 1's coefficient
       SRAM; detailed routing 0 violations (``route-14``, kept by release
       1.3.1's base layers; ``route-13`` had none)
     - missed, pending
   * - Spare cells within 2% of the standard-cell area.
     - 1.87% for the clusters, the spare clock gate and its tie; 2.04% with
       the 203 buffers of the spare clock's tree, which never switch
       (``route-14``)
     - met for the cells, over with their tree
   * - Supply EM of wires and vias, vias judged per cut against half the
       kit's limit per via (*SG13G2 Process Specification*, section 2.15).
       The value read per square micron of cut is printed beside it and
       judges nothing, because the kit states its cut limits per via.
     - wires 0.470, vias 0.086 of half the limit at 1.25 times the full
       load; 0.329 and 0.076 at the BIST peak (EM check, ``route-14``)
     - met
   * - Each channel sits in its own region and spans a band 2,741 um
       long, so more of its register-to-register paths are long than in
       ``route-8``. Every SRAM data-out register now stands within 26.2 um
       of its pin, while the address, data-in and enable registers stand up
       to 1,764 um away.
     - +1.167 ns at 8 ns (sign-off's slack check of ``route-14``)
     - met, observed weakness
   * - Full-load power against the aim of releases 1.1 to 1.3.1, below
       release 1.0.1's 174.10 mW. The specification sets no bound on it.
     - 173.52 mW in release 1.3.1 (``signoff-14``); 173.43 mW in release
       1.3 (``signoff-12``)
     - met
   * - The 13 flops and 34 gates of release 1.3.1's data-lost path are off
       the scan chains.
     - no scan pattern reaches their stuck-at faults; the functional bench
       covers them (``lost``)
     - open, by the plan
   * - The ``clk_smp`` trunk at twice the minimum width, judged by the
       layout check.
     - 11 trunk nets at twice the minimum width and spacing, the pin's net
       included, with the root buffer level with the pin (layout check,
       ``route-14``; on ``route-12`` the pin's net ran 70 um at minimum
       width)
     - met
   * - Idle standard-cell power against its bound of 15% of the full load.
     - 6.19% (9.50 of 153.48 mW in standard cells, ``route-14``)
     - met
   * - Release 1.4's full-load power against its aim of 208.2 mW
       (release 1.3.1's scaled by 150/125).
     - 209.63 mW (``signoff-16``); the 165 delay cells of the SRAM reads'
       useful skew draw 1.42 mW
     - missed, three attempts recorded
   * - Release 1.4's ``ID`` and IDCODE equal release 1.3.1's.
     - the grades read alike from software and the TAP
     - open, by the job
   * - Power comes from a zero-delay simulation, so glitch power is left
       out, and the drop is static. Dynamic drop is not analysed.
     -
     - open

Limitations that stay with the block as delivered:

- Sign-off's DRC left out the kit's extra rules (over 10,000 cells, as a
  release does) and its density rules (``signoff-3``). Metal density and
  fill are the chip's.
- The typical corner of the views was not compared against a flow report.
  The timing views leave out exceptions with ``-through`` or ``-to``, but
  those of ``func`` start at registers, so no port arc is affected.
- Equivalence with the RTL is proved in the functional mode with scan held
  off. Scan was checked by shifting only. The capture cycle, hold margins in
  shift by simulation and test patterns are not part of the hand-off.
- After reset, 14,960 of the 18,502 scan flops and every SRAM output are
  still unknown (``route-6``), nearly all of them datapath registers.
  Gate-level simulations of the chip will see ``ret_data`` unknown until the
  first record.
- ``tap_tdo`` has no output enable and must be retimed by the chip (TDO).
