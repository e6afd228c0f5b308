Power, IR drop and electromigration
===================================

Naranjilla-COR draws its supply through ten TopMetal2 taps, five of VDD and
five of VSS, into TopMetal2 and TopMetal1 straps, Metal5 straps over the SRAMs
and Metal1 rails fed by via stacks from TopMetal1. We measured three loads
with sign-off's power and ir checks, each from its own configuration that
shares the common part of the sign-off configuration:

- The full load is the testbench's ``workload`` run, with four channels on
  back-to-back shots and saturating echoes, over the bench's peak window of
  one shot period (8.8 us).
- The memory BIST load is the plain session on channel 1 in the ``bist`` run.
  Its four SRAMs run March C- while the other channels idle (82.4 us).
- The idle load is the ``idle`` run, with every channel enabled and waiting
  and no shots (96 us).

The full load draws the most, so it is the sign-off load and the main
configuration keeps its window.

Run
---

All three runs read the same copy of the final views, made by the layout
flow with the routing ECO (commit 76843e3, final DEF and GDS of 23 Dec 2026,
17:15 UTC), and the netlist synthesized from the RTL of b6d6b5c, which is
unchanged since. The testbench was the one committed in ac8ded3, with its
netlist race fixed and the BIST window printed. Sign-off 1.6d computed power
at the typical corner (1.20 V, 25 C) with parasitics extracted from the
layout.

.. code-block:: text

   make power-loads POWER_INPUT=build/power/input POWER_SYNTH=build/power/input/synth
   make load-check em-check idle-power (same variables)

Results
-------

.. list-table::
   :header-rows: 1

   * - Load
     - Total (mW)
     - SRAM (mW)
     - Standard cells (mW)
     - IR drop VDD / VSS
   * - full load
     - 189.65
     - 19.96
     - 169.69
     - 0.291% / 0.310%
   * - memory BIST
     - 66.68
     - 12.32
     - 54.36
     - 0.170% / 0.170%
   * - idle
     - 25.08
     - 0.003
     - 25.08
     - 0.105% / 0.106%

The IR drop is sign-off's static drop at the load's power. The limit of 1.6%
is the specification's 2% at 1.25 times peak power, since the drop scales with
the current. The full load's drop is judged by sign-off itself, and the BIST
load's by the load check:

.. code-block:: text

   PASS signoff_load workload 189.646 mW, bist 66.680 mW
   PASS ir/bist 0.170 % (at most 1.6 %)

Standard-cell power with no shots is 14.78% of that at full load, against the
specification's 15%. Most of it is the clock tree and the flops of the enabled
channels (7.0 mW of clock and 17.8 mW of sequential power).

.. code-block:: text

   PASS idle_ratio 14.78 % of full load (at most 15 %)

Electromigration
----------------

The EM check takes the current of every resistor in sign-off's grid solution
(``ir/VDD.current.csv`` and ``ir/VSS.current.csv``), scales it by 1.25 and
compares it with half the technology LEF's DCCURRENTDENSITY. A wire segment
is judged by the width of the supply metal under it, from the DEF (straps,
rails, pins and via landings). A via array is judged by the current summed
over its resistors, per cut, and the LEF's value for a cut layer is read as
mA per cut. Pin metal inside the standard cells and the SRAMs (182,617
segments on Metal1 and 2,560 on Metal4) is the cells' own and is not judged.
Metal2 and Metal3 carry no supply wire.

.. list-table:: Worst share of the limit by layer
   :header-rows: 1

   * - Layer
     - Limit
     - Full load
     - Memory BIST
   * - Metal1
     - 0.5 mA/um
     - 0.475
     - 0.348
   * - Via1, Via2, Via3
     - 0.2 mA a cut
     - 0.089
     - 0.061
   * - Metal4 (via landings)
     - 1 mA/um
     - 0.042
     - 0.027
   * - Via4
     - 0.2 mA a cut
     - 0.089
     - 0.061
   * - Metal5
     - 1 mA/um
     - 0.095
     - 0.060
   * - TopVia1
     - 0.7 mA a cut
     - 0.059
     - 0.033
   * - TopMetal1
     - 7.5 mA/um
     - 0.100
     - 0.034
   * - TopVia2
     - 5 mA a cut
     - 0.031
     - 0.011
   * - TopMetal2
     - 8 mA/um
     - 0.132
     - 0.052

The Metal1 rails limit the grid: the worst segment carries 0.238 mA/um at
1.25 times the full load, in a 0.44 um rail of VSS at (571.79, 1704.78) um.
The vias are below a tenth of their limit.

Before and after the routing ECO
--------------------------------

A first set of runs on the final views of 16:15 UTC (RTL of b6d6b5c, the
bench before its netlist fix) gave the figures below. The BIST run failed
there, since the bench did not yet pass on a netlist.

.. list-table::
   :header-rows: 1

   * - Figure
     - 16:15 layout
     - 17:15 layout (ECO)
   * - full load (mW)
     - 189.91
     - 189.65
   * - full-load IR drop
     - 0.306%
     - 0.310%
   * - idle (mW)
     - 25.31
     - 25.08
   * - idle ratio
     - 14.89%
     - 14.78%
   * - worst Metal1 EM share, full load
     - 0.383
     - 0.475

Failure demonstrations
----------------------

Each check fails on a bad copy of the good reports (``make load-check-fails
em-check-fails idle-power-fails``):

.. code-block:: text

   FAIL ir/bist 1.700 % (at most 1.6 %)
   FAIL em/workload/Metal1 35.722 of the limit: 17.9 mA/um in 0.44 um of VDD at (844.69, 181.44), limit 0.5 mA/um
   FAIL idle_ratio 111.76 % of full load (at most 15 %)

Open
----

- The idle ratio leaves 0.22 points of margin. A change that adds flops or
  clock buffers to the enabled channels, or gates less of their clock while
  they wait, can take it over 15%.
- The figures are for the 17:15 layout. The flow has changed since (ports
  buffered in 14a787c), and the loads must be run again on the next final
  views.
- Power comes from a zero-delay simulation, so glitch power is left out, and
  the drop is static. Dynamic drop is not analysed.
- The BIST window is the whole session. A shorter window inside it, on one
  March element, may draw somewhat more.
