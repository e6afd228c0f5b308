Power, IR drop and electromigration
===================================

Naranjilla-COR draws its supply through ten TopMetal2 taps, five of VDD and
five of VSS, into TopMetal2 and TopMetal1 straps, Metal5 straps over the SRAMs
and Metal1 rails fed by via stacks from TopMetal1. We measure three loads
with sign-off's power and ir checks, each from its own configuration that
shares the common part of the sign-off configuration:

- The full load is the testbench's ``workload`` run, with four channels on
  back-to-back shots and saturating echoes, over the bench's peak window of
  one shot period (8.8 us).
- The memory BIST load is the plain session on channel 1 in the ``bist`` run,
  over its peak window: the last March element on the checkerboard (r0,
  4.1 us), the worst of the session's twelve element windows.
- The idle load is the ``idle`` run, with every channel enabled and waiting
  and no shots (96 us).

The full load draws the most, so it is the sign-off load and the main
configuration keeps its window.

Run
---

The figures below are those of ``route-8``, the layout of the whole sign-off
run ``signoff-4``, with the netlist synthesized from the RTL with gated
result FIFOs (commit 6795648). Sign-off 1.6d computed power at the typical
corner (1.20 V, 25 C) with parasitics extracted from the layout.

.. code-block:: text

   make power-loads
   make load-check load-check-fails em-check em-check-fails idle-power idle-power-fails
   make bist-windows

Results
-------

.. list-table::
   :header-rows: 1

   * - Load
     - Total (mW)
     - SRAM (mW)
     - Standard cells (mW)
     - IR drop
   * - full load
     - 174.10
     - 19.96
     - 154.14
     - 0.287%
   * - memory BIST, peak element
     - 58.40
     - 15.87
     - 42.53
     - 0.208%
   * - idle
     - 9.66
     - 0.003
     - 9.66
     - 0.084%

The IR drop is sign-off's static drop at the load's power, the worse of the
two rails. The limit of 1.6% is the specification's 2% at 1.25 times peak
power, since the drop scales with the current. The full load's drop is judged
by sign-off itself, and the BIST load's by the load check.

Idle power
----------

On ``route-6`` standard-cell power with no shots was 14.95% of that at full
load, against the specification's 15%. We summed sign-off's
``power/instances.tsv`` of the idle run by unit and by clock branch
(``scripts/power_by_unit.py``). A unit's figure includes its SRAMs.

.. list-table:: Idle power by unit (mW), largest first
   :header-rows: 1

   * - Unit
     - ``route-6``
     - ``route-8``
   * - result FIFO storage (1,984 flops)
     - 10.56
     - 0.00
   * - clock tree from the ``clk_smp`` pin, ungated part
     - 6.52
     - 2.94
   * - trigger acceptance
     - 1.34
     - 1.34
   * - record input registers (248 flops)
     - 1.32
     - 0.00
   * - front ends, other
     - 1.20
     - 1.22
   * - request crossings
     - 0.92
     - 0.92
   * - all else
     - 3.19
     - 3.24
   * - total
     - 25.04
     - 9.66

The FIFOs' storage and the record registers took a clock edge every cycle,
although a record is written a few times a shot, and the ungated tree that
clocked them took most of the rest. Each FIFO bank now has a gate enabled by
its own write, and each record register one enabled by ``gate_en`` a cycle
late (specification, Clock gating; review rows G1 to G8).

.. list-table::
   :header-rows: 1

   * - Figure
     - ``route-6``
     - ``route-8``
   * - full load, standard cells (mW)
     - 167.48
     - 154.14
   * - idle, standard cells (mW)
     - 25.04
     - 9.66
   * - idle ratio
     - 14.95%
     - 6.27%

.. code-block:: text

   PASS idle_ratio 6.27 % of full load (at most 15 %)

BIST windows
------------

``make bist-windows`` runs sign-off's power check over each March element
window of the plain session on channel 1, from the bench's ``bist_eK``
figures. The windows were measured on ``route-7``, the first layout with the
gated FIFOs, whose ECO differs from ``route-8`` only on the repaired paths.

.. list-table::
   :header-rows: 1

   * - Element
     - Operation
     - Total (mW)
     - Standard cells (mW)
   * - 1, 7
     - w0 (solid, checkerboard)
     - 54.98, 57.03
     - 37.78, 38.52
   * - 2 to 5
     - r0,w1 and r1,w0 (solid)
     - 51.51 to 51.55
     - 38.62 to 38.68
   * - 6
     - r0 (solid)
     - 52.36
     - 37.79
   * - 8 to 11
     - r0,w1 and r1,w0 (checkerboard)
     - 52.52 to 52.53
     - 40.25
   * - 12
     - r0 (checkerboard)
     - 58.38
     - 42.51

The writes of w0 draw the most SRAM power, and the reads of the checkerboard
the most logic power. Element 12 draws the most in all, so the BIST load
takes its window. Note that the bench places the windows from the session's
start as software sees it, about six cycles after the controller starts, so
each window ends up to six cycles after its element. The whole-session
average on ``route-6`` (66.03 mW) held the idle channels' ungated FIFOs.

Electromigration
----------------

The EM check takes the current of every resistor in sign-off's grid solution
(``ir/VDD.current.csv`` and ``ir/VSS.current.csv``), scales it by 1.25 and
compares it with half the technology LEF's DCCURRENTDENSITY. A wire segment
is judged by the width of the supply metal under it, from the DEF. A via
array is judged by the current summed over its resistors, per cut. Pin metal
inside the standard cells and the SRAMs is the cells' own and is not judged.

The limits are those of the kit's process specification (*SG13G2 Process
Specification*, section 2.15, Maximum Current Densities), for 11 years at
105 C: metal lines in mA per um of width, contacts and vias in mA per via.
The technology LEF's DCCURRENTDENSITY carries the same values (Via1 to Via4
0.4, TopVia1 1.4, TopVia2 10, Metal1 1, Metal2 to Metal5 2, TopMetal1 15,
TopMetal2 16), and the check compares all thirteen with the document's
table before it judges. A cut layer's value is therefore a limit per via,
although LEF's convention would read it per square micron of cut. Each via
array is judged per cut against half the per-via limit, and the figure read
per square micron of cut is printed as a note that judges nothing.

Release 1.0 read the cut values both ways and judged the stricter, so Via1
to Via4 failed at 2.604 of the per-area reading and stood in the pending
list. Read as the kit states them, they pass with a wide margin.

.. list-table:: Worst share of half the limit, ``route-8``
   :header-rows: 1

   * - Layer
     - Full load
     - Memory BIST, peak
   * - Metal1 rails (0.5 mA/um)
     - 0.559
     - 0.405
   * - Via1 to Via4 (0.2 mA a cut)
     - 0.094
     - 0.088
   * - Metal5 (1 mA/um)
     - 0.092
     - 0.068
   * - TopVia1 (0.7 mA a cut)
     - 0.057
     - 0.042
   * - TopMetal1 and TopMetal2
     - at most 0.13
     - at most 0.05
   * - TopVia2 (5 mA a cut)
     - 0.028
     - 0.011

Every Via1 to Via4 figure is the stack from a Metal1 rail to a TopMetal1
strap, four cuts on each layer. The worst at full load sits in the bottom
rows of the south band at (1047.58, 30.24) um, and the worst of the BIST
load beside channel 1's window SRAMs' pin edge.

.. code-block:: text

   PASS em/limits the technology LEF's DCCURRENTDENSITY equals the process specification's table on all 13 layers
   PASS em/workload/Metal1 0.559 of the limit: 0.279 mA/um in 0.44 um of VDD at (877.165, 22.68), limit 0.5 mA/um
   PASS em/workload/Via1 0.094 of the limit: 0.0188 mA a cut in 4 cuts of VDD at (1047.58, 30.24), limit 0.2 mA a cut
   note: em/workload/Via1 19702 via arrays, mA a cut at 1.25 times the load: mean 0.00408, 99th percentile 0.0108, worst 0.0188 (4.6 times the mean)
   note: em/workload/Via1 not judged: read per square micron of cut, as LEF's convention for cut layers would have it, the worst array stands at 2.604 of half the value: ...

Release 1.1: route-10
---------------------

The same loads and checks on ``route-10``, the layout with a region for each
channel, in the clone of ``signoff-8`` (own checks run again after the disk
filled, ``signoff.rst``):

.. list-table::
   :header-rows: 1

   * - Figure
     - ``route-8``
     - ``route-10``
   * - full load (mW)
     - 174.10
     - 179.11
   * - full-load IR drop
     - 0.287%
     - 0.294%
   * - BIST load, peak element (mW)
     - 58.40
     - 59.87
   * - BIST IR drop
     - 0.208%
     - 0.188%
   * - idle ratio
     - 6.27%
     - 6.21%
   * - worst Metal1 EM share, full load / BIST
     - 0.559 / 0.405
     - 0.495 / 0.359
   * - worst via EM share, per cut, full load / BIST
     - 0.094 / 0.088
     - 0.097 / 0.085

Full-load power rose by 5.0 mW, of which the clock tree took 2.6 mW
(3,920 cells against 3,342), the repair and hold buffers 1.4 mW and the rest
of the logic 1.0 mW (``regions.rst``, Power). The EM check's lines::

   PASS em/limits the technology LEF's DCCURRENTDENSITY equals the process specification's table on all 13 layers
   PASS em/workload/Metal1 0.495 of the limit: 0.248 mA/um in 0.44 um of VDD at (2262.45, 1852.2), limit 0.5 mA/um
   PASS em/workload/Via1 0.097 of the limit: 0.0195 mA a cut in 4 cuts of VSS at (1772.58, 41.58), limit 0.2 mA a cut
   PASS em/bist/Via1 0.085 of the limit: 0.017 mA a cut in 4 cuts of VDD at (397.58, 1118.88), limit 0.2 mA a cut

Release 1.2: route-12 and route-13
----------------------------------

The same loads and checks on ``route-12``, the layout with the SRAM
data-out registers at their pins and a tree whose leaves fill to eight
(``sram.rst``), in the clone of ``signoff-10``, and on ``route-13``, the
release layout, which differs from it only in the ``clk_smp`` root buffer
moved level with its pin after hold repair, in the clone of ``signoff-11``:

.. list-table::
   :header-rows: 1

   * - Figure
     - ``route-10``
     - ``route-12``
     - ``route-13``
   * - full load (mW)
     - 179.11
     - 173.12
     - 173.28
   * - full-load IR drop
     - 0.294%
     - 0.299%
     - 0.300%
   * - BIST load, peak element (mW)
     - 59.87
     - 58.83
     - 58.90
   * - BIST IR drop
     - 0.188%
     - 0.204%
     - 0.204%
   * - idle ratio
     - 6.21%
     - 6.28%
     - 6.30%
   * - worst Metal1 EM share, full load / BIST
     - 0.495 / 0.359
     - 0.518 / 0.354
     - 0.517 / 0.358
   * - worst via EM share, per cut, full load / BIST
     - 0.097 / 0.085
     - 0.088 / 0.093
     - 0.089 / 0.093

Sign-off's instance power at full load, summed by the project's power
script, by cell class and by unit. ``route-10``'s figures are those of
``signoff-8``, ``route-12``'s of ``signoff-10`` and ``route-13``'s of
``signoff-11``.

.. list-table:: Full-load power by cell class (mW)
   :header-rows: 1

   * - Class
     - ``route-10``
     - ``route-12``
     - Cells, ``route-12``
     - ``route-13``
     - Cells, ``route-13``
   * - flops
     - 106.72
     - 104.61
     - 18,577
     - 104.58
     - 18,577
   * - clock tree
     - 31.10
     - 27.31
     - 3,113
     - 27.50
     - 3,113
   * - SRAM macros
     - 19.97
     - 19.96
     - 16
     - 19.96
     - 16
   * - logic
     - 14.20
     - 14.80
     - 85,162
     - 14.83
     - 85,192
   * - repair buffers and inverters
     - 5.91
     - 5.24
     - 14,798
     - 5.20
     - 14,798
   * - hold buffers
     - 0.83
     - 0.80
     - 3,936
     - 0.80
     - 3,950
   * - port buffers, lockup latches, clock gates, scan enable tree
     - 0.39
     - 0.41
     - 3,008
     - 0.41
     - 3,008
   * - total
     - 179.11
     - 173.12
     - 255,304
     - 173.28
     - 255,325

.. list-table:: Full-load power by unit (mW), largest first
   :header-rows: 1

   * - Unit
     - ``route-10``
     - ``route-12``
     - ``route-13``
   * - correlator
     - 67.08
     - 65.84
     - 65.82
   * - clock tree, gated branches
     - 27.64
     - 24.08
     - 24.24
   * - channel core, other
     - 25.61
     - 25.60
     - 25.60
   * - background and threshold (SRAM included)
     - 20.62
     - 20.46
     - 20.46
   * - window reads (two SRAMs a channel)
     - 18.45
     - 18.24
     - 18.23
   * - top, other (flow's repair, hold and scan enable cells, fill)
     - 7.16
     - 6.67
     - 6.66
   * - clock tree, ``clk_smp`` before the gates
     - 3.17
     - 2.96
     - 2.99
   * - capture
     - 2.00
     - 1.95
     - 1.94
   * - trigger acceptance
     - 1.40
     - 1.40
     - 1.40
   * - record input register
     - 1.23
     - 1.23
     - 1.23
   * - front end, other
     - 1.23
     - 1.22
     - 1.22
   * - request crossing
     - 0.93
     - 0.92
     - 0.92
   * - all else
     - 2.61
     - 2.57
     - 2.57

Full load fell by 5.99 mW. The tree gave back 3.79 mW with 807 fewer
cells, 3.56 mW of it in the gated branches. The flops gave back 2.11 mW
(Flop power, below). Repair
buffers fell by 0.67 mW, hold buffers by 0.03 mW, and the logic rose by
0.60 mW. The clock tree's 27.31 mW compares with 28.52 mW on ``route-8``.
``route-13`` draws 0.16 mW more than ``route-12`` (173.28 against
173.12 mW): the tree 0.19 mW more with the same 3,113 cells, and every
other class within 0.05 mW. The root's move and the last global route
changed wires; which ones drew the tree's extra power was not traced. The
job's aim, below 174.10 mW, holds on both.

The EM check's lines on ``route-12``::

   PASS em/limits the technology LEF's DCCURRENTDENSITY equals the process specification's table on all 13 layers
   PASS em/workload/Metal1 0.518 of the limit: 0.259 mA/um in 0.44 um of VSS at (1980.41, 41.58), limit 0.5 mA/um
   PASS em/workload/Via1 0.088 of the limit: 0.0175 mA a cut in 4 cuts of VDD at (2447.58, 52.92), limit 0.2 mA a cut
   PASS em/bist/Via1 0.093 of the limit: 0.0186 mA a cut in 4 cuts of VSS at (372.58, 1152.9), limit 0.2 mA a cut

and on ``route-13``::

   PASS em/workload/Metal1 0.517 of the limit: 0.259 mA/um in 0.44 um of VSS at (1980.41, 41.58), limit 0.5 mA/um
   PASS em/workload/Via1 0.089 of the limit: 0.0177 mA a cut in 4 cuts of VDD at (1047.58, 37.8), limit 0.2 mA a cut
   PASS em/bist/Via1 0.093 of the limit: 0.0185 mA a cut in 4 cuts of VSS at (372.58, 1152.9), limit 0.2 mA a cut

The worst Metal1 rail share rose from 0.495 to 0.518 although the full load
fell. It is a local figure, on a VSS rail in the south band at
(1,980.41, 41.58) um, and we did not trace which cells on it drew more.

Flop power
~~~~~~~~~~

``route-10`` was rebuilt from commit 818a375 at eight threads (the flow's
final slack equal to its record, +0.924 ns), and sign-off's power check run
alone on it gave 179.11 mW, as ``signoff-8`` did. Its instance power was
then compared flop by flop with ``route-13``'s (``signoff-11``); the 18,603
flops and lockup latches of ``route-10`` all stand in ``route-13`` with the
same cells. Their power fell from 106.80 to 104.69 mW:

- switching power of the nets that the flops drive, 7.62 to 6.06 mW
  (-1.56), of which 1.46 mW in the correlators, 1.28 mW of that in their
  adder-tree pipeline registers (``g_phase``) and 0.22 mW in the sample line;
- internal power, 99.17 to 98.61 mW (-0.56), spread over every unit by 1 to
  2%; its cause was not traced further.

The correlators moved. On ``route-10`` each spread along its band (10th to
90th percentile of its cells' x: 1,550 to 1,760 um wide, y: 121 to 125 um
tall); on ``route-13`` each sits at the east end of its region, band and
east block together (790 to 980 um wide, 336 to 359 um tall). Its pipeline nets are
shorter, so the flops drive less wire.

Earlier layouts
---------------

.. list-table::
   :header-rows: 1

   * - Figure
     - ``route-4``
     - ``route-6``
     - ``route-8``
   * - full load (mW)
     - 189.65
     - 187.44
     - 174.10
   * - full-load IR drop
     - 0.310%
     - 0.306%
     - 0.287%
   * - BIST load (mW)
     - not run
     - 66.03 (whole session)
     - 58.40 (peak element)
   * - idle ratio
     - 14.78%
     - 14.95%
     - 6.27%
   * - worst Metal1 EM share, full load
     - 0.475
     - 0.447
     - 0.559
   * - worst via EM share, per cut, full load
     - not read
     - 0.085 (2.345 read per area)
     - 0.094

Failure demonstrations
----------------------

Each check fails on a bad copy of the good reports (``make load-check-fails
em-check-fails idle-power-fails``). The EM check's twin makes three copies:
one Via1 array of VSS carries 1 A more on one of its resistors, one Metal1
rail segment a hundred times its current, and one technology LEF gives Via2
a tenth of its value. Each must fail on its own item and only there.

.. code-block:: text

   FAIL ir/bist 1.700 % (at most 1.6 %)
   FAIL em/limits/Via2 the technology LEF gives 0.04, the process specification 0.4
   FAIL em/workload/Metal1 55.881 of the limit: 27.9 mA/um in 0.44 um of VDD at (877.165, 22.68), limit 0.5 mA/um
   FAIL em/workload/Via1 1562.587 of the limit: 313 mA a cut in 4 cuts of VSS at (372.58, 26.46), limit 0.2 mA a cut
   FAIL idle_ratio ... of full load (at most 15 %)

Open
----

- Power comes from a zero-delay simulation, so glitch power is left out, and
  the drop is static. Dynamic drop is not analysed.
- The element windows were measured on ``route-7``, one ECO before the final
  layout.

Release 1.3: route-14
---------------------

Full load on ``route-14`` is 173.43 mW (sign-off's power check of
``signoff-12``), 0.15 mW over ``route-13``. The spare cells draw 0.001 mW,
their clock's tree 0.0005 mW (203 buffers that never switch), and the
``tck`` tree, which now reaches the spare clock gate, 0.091 mW against
0.050. The rest moved with the placement that the clusters displaced.

.. list-table:: Full load by cell class (mW), ``scripts/power_by_unit.py`` on sign-off's power report
   :header-rows: 1

   * - Class
     - ``route-13``
     - ``route-14``
   * - flops
     - 104.580
     - 104.794
   * - clock tree
     - 27.501
     - 27.330
   * - SRAM macros
     - 19.955
     - 19.955
   * - logic
     - 14.834
     - 14.696
   * - repair buffers and inverters
     - 5.202
     - 5.506
   * - hold buffers
     - 0.797
     - 0.711
   * - port buffers, lockup latches, clock gates, scan enable tree
     - 0.410
     - 0.438
   * - spares (clusters, spare clock gate and tie, revision partners)
     - none
     - 0.001
   * - total
     - 173.279
     - 173.431

The BIST load at its peak element is 58.36 mW with a drop of 0.195%, and
the idle load 9.50 mW in standard cells, 6.19% of full load (load and
idle-power checks of ``route-14``).

Release 1.4: the 150 MHz grade (g150-12)
-----------------------------------------

The grade's aim is release 1.3.1's full load scaled by the clock, 173.52 x
150 / 125 = 208.2 mW, for the same work each cycle. ``signoff-16`` measured
209.63 mW on the workload's peak window at the typical corner:

.. list-table:: Full load by group (mW)
   :header-rows: 1

   * - Group
     - Release 1.3.1 (``signoff-14``)
     - scaled by 150/125
     - Release 1.4 (``signoff-16``)
   * - flops
     - 104.96
     - 125.95
     - 125.94
   * - clock network
     - 27.42
     - 32.90
     - 35.18
   * - logic
     - 21.18
     - 25.42
     - 24.58
   * - SRAMs
     - 19.96
     - 23.95
     - 23.94
   * - total
     - 173.52
     - 208.22
     - 209.63

Flops and SRAMs scale exactly. The logic draws 0.84 mW less than its share,
for the shorter wires of the data-flow floorplan. The clock network draws
2.28 mW more: 1.42 mW in the 165 ``sg13g2_dlygate4sd3_1`` cells that clock
the window and background SRAMs' data-out flops late (the SRAM reads'
useful skew), and 0.76 mW more in the tree itself (33.66 mW in 3,331 cells).
The aim is missed by 1.4 mW, the delay cells' power.

Two further attempts were made on the trial ``g150-8``, each timed and
measured by sign-off's power check on its final views:

- ``g150-9``: the ECO gave its setup slack over the margin back for power
  (``repair_timing -recover_power 100``). 209.39 mW, with setup down to
  +0.246 ns in the flow's timer (the aim is +0.33 ns) and 13,235 nets
  routed again; not taken.
- ``g150-10``: a tree with a slew aim of 0.15 ns in place of 0.12 and four
  flops a delay cell in place of three: 211.07 mW, more than before; not
  taken.

The BIST load at its peak element draws 71.23 mW with a drop of 0.220%
(load check), and the idle load 11.74 mW in standard cells, 6.32% of the full load (idle-power check). Both scale with the clock
as the full load does.
