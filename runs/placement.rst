Placement and global route
==========================

``place-1`` placed the ``synth-1`` netlist (107,607 cells) on the designed
floorplan: a 2,712 x 1,807 um core (1.50:1), four SRAM rows in two pairs, an
80 um west slot and a 60 um east column. Scan swap and stitching gave eight
chains of 1,988 to 1,989 flops with 69 TAP flops left out. Starting
utilization was 62.0% of the free area, 60.6% on the placed layout. The
channel regions reached 75% after placement, because the keep-outs take much
of the free area.

Worst setup slack with ideal clocks was +0.52 ns in ``func`` and ``mbist``,
on an SRAM output into its wrapper's register. Global route left 761 tracks
over capacity, mostly on Metal2 in the gaps beside the coefficient SRAMs.

Causes and fixes, each judged at global route:

- Cells placed in the room between the two SRAM rows of a pair crowded the
  gaps. Blocking that room took overflow from 7,674 to 3,268, and a
  placement density of 0.80 (from 0.70) took it to 761.
- The island keep-outs between the rows now span the macro halos too, and
  the APB slave is held at the east end of the north band, so its request bus
  to the four channels passes the SRAM rows through the east blocks.
  Adjustments of 0.65 on Metal2, 0.5 on Metal3 and 0.15 above.
- Fences per channel were tried and dropped: worst slack fell to -0.86 ns
  and overflow rose to 23,275.

``place-2`` (``synth-3`` netlist, 112,479 cells) ran while the clock-tree
and routing stages were being written, and has not been repeated on the
committed scripts:
eight chains of 2,307 to 2,311 flops, worst setup slack +0.52 ns in ``func``
and ``mbist``, global route 14 tracks over capacity with 29.2% usage.
Placement took 20 s and 3.4 GB, global route 3.5 s.

.. list-table::
   :header-rows: 1

   * - Figure
     - ``place-1``
     - ``place-2``
   * - netlist cells
     - 107,607
     - 112,479
   * - scan flops in chains
     - 15,911
     - 18,484
   * - worst setup slack, func (ns)
     - +0.52
     - +0.52
   * - global-route overflow (tracks)
     - 761
     - 14
   * - starting utilization (placed)
     - 60.6%
     - 60.0%

Open after ``place-2``:

- The floorplan check fails starting utilization at 60.0% against 62% (two
  points allowed), because the rows were cut wider beside the macros and the
  shared bands grew. The core is not yet resized for that.
- ``shift`` reports -14.85 ns of setup slack at placement, not yet read.
- Slack is with ideal clocks. No hold check, no clock tree and no detailed
  route are in these figures. The clock tree, routing and GDS scripts exist
  but were not run to the end.
- The layout picture ``layout_place2.png`` shows macros and pins only.

An early sign-off run (``signoff run --early`` on the placed DEF) first failed
to read the DEF, because the flow had read the kit's technology LEF, whose
two extra via rules sign-off's LEF lacks. The flow now reads the platform's
LEF.

A later run of the whole flow (the clock-tree, routing and GDS scripts
committed here, on a netlist resynthesized after ``synth-3``) reached a
merged GDS outside CI. After extraction, ``func`` and ``mbist`` met setup by
0.33 ns and hold by 0.096 ns at the fast corner, with 0 router DRC, 0
unrouted nets and 0 antenna violations, 126,593 cells and 70% utilization.
Port registers lay within 0.14 ns of the clk_smp mean at the slow corner. The
flow gate still fails that run: ``shift`` misses setup by 18.4 ns because the
8 ns crossing bound applies to ``scan_en`` paths into ``pclk`` flops (a
constraint fault), ``apb_paddr[1:0]`` are unconstrained endpoints, and 7
tracks of global-route overflow remain. That run was not repeated on the
committed files, and its figures are not in the table.
