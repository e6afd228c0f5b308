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

All three runs read the final views of ``route-6`` (commit 737b466, the
layout of the passing whole sign-off run ``signoff-3``) and the netlist
synthesized from the frozen RTL of b6d6b5c, with the bench of that commit.
Sign-off 1.6d computed power at the typical corner (1.20 V, 25 C) with
parasitics extracted from the layout.

.. code-block:: text

   make power-loads
   make load-check load-check-fails em-check em-check-fails idle-power idle-power-fails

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
     - 187.44
     - 19.96
     - 167.48
     - 0.306%
   * - memory BIST
     - 66.03
     - 12.32
     - 53.71
     - 0.189%
   * - idle
     - 25.04
     - 0.003
     - 25.04
     - 0.110%

The IR drop is sign-off's static drop at the load's power, the worse of the
two rails. The limit of 1.6% is the specification's 2% at 1.25 times peak
power, since the drop scales with the current. The full load's drop is judged
by sign-off itself, and the BIST load's by the load check:

.. code-block:: text

   PASS signoff_load workload 187.435 mW, bist 66.031 mW
   PASS ir/bist 0.189 % (at most 1.6 %)

Standard-cell power with no shots is 14.95% of that at full load, against the
specification's 15%. Most of it is the clock tree and the flops that stay
clocked while the channels wait, above all the four result FIFOs.

.. code-block:: text

   PASS idle_ratio 14.95 % of full load (at most 15 %)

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
     - 0.447
     - 0.295
   * - Via1, Via2, Via3
     - 0.2 mA a cut
     - 0.085
     - 0.062
   * - Metal4 (via landings)
     - 1 mA/um
     - 0.042
     - 0.027
   * - Via4
     - 0.2 mA a cut
     - 0.085
     - 0.062
   * - Metal5
     - 1 mA/um
     - 0.095
     - 0.060
   * - TopVia1
     - 0.7 mA a cut
     - 0.058
     - 0.033
   * - TopMetal1
     - 7.5 mA/um
     - 0.098
     - 0.033
   * - TopVia2
     - 5 mA a cut
     - 0.031
     - 0.011
   * - TopMetal2
     - 8 mA/um
     - 0.130
     - 0.052

The Metal1 rails limit the grid: the worst segment carries 0.224 mA/um at
1.25 times the full load, in a 0.44 um rail of VSS at (622.01, 1704.78) um,
0.447 of half the limit. The vias are below a tenth of their limit.

Earlier layouts
---------------

Runs on two earlier layouts, made while the checks were written, gave the
figures below. On the 16:15 UTC layout the BIST run failed, since the bench
did not yet pass on a netlist.

.. list-table::
   :header-rows: 1

   * - Figure
     - 16:15 layout
     - 17:15 layout (``route-4``)
     - ``route-6``
   * - full load (mW)
     - 189.91
     - 189.65
     - 187.44
   * - full-load IR drop
     - 0.306%
     - 0.310%
     - 0.306%
   * - idle (mW)
     - 25.31
     - 25.08
     - 25.04
   * - idle ratio
     - 14.89%
     - 14.78%
     - 14.95%
   * - worst Metal1 EM share, full load
     - 0.383
     - 0.475
     - 0.447

Failure demonstrations
----------------------

Each check fails on a bad copy of the good reports (``make load-check-fails
em-check-fails idle-power-fails``):

.. code-block:: text

   FAIL ir/bist 1.700 % (at most 1.6 %)
   FAIL em/workload/Metal1 41.847 of the limit: 20.9 mA/um in 0.44 um of VDD at (2246.75, 1829.52), limit 0.5 mA/um
   FAIL idle_ratio 111.92 % of full load (at most 15 %)

Open
----

- The idle ratio leaves 0.05 points of margin on ``route-6``. A change that
  adds flops or clock buffers to the waiting channels, or gates less of their
  clock, will take it over 15%. The four result FIFOs hold most of the flops
  that stay clocked, and gating them is the first remedy.
- The EM check reads the LEF's limit of a cut layer as mA a cut. Read as mA
  per square micron of cut, the vias would stand at about 2.5 times half the
  limit. The kit's layout rules were not read to settle it.
- Power comes from a zero-delay simulation, so glitch power is left out, and
  the drop is static. Dynamic drop is not analysed.
- The BIST window is the whole session. A shorter window inside it, on one
  March element, may draw somewhat more.
