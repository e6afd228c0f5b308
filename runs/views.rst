Placement, congestion and path views
====================================

The floorplan lays ``naranjilla_cor`` out along its data flow. Samples enter
each channel's logic band from the west edge, each channel's row of SRAMs runs
west to east as ``u_win0``, ``u_win1``, ``u_coef``, ``u_bg`` with its pins
facing that band, and the result FIFOs feed the merger at the east edge, from
which the return stream leaves. APB sits in the north band and the TAP and
BIST controller belong to the south band (the specification, Floorplan). The
views below show how far the placed cells, the global route and the worst
paths of ``route-8``, the final layout, follow that plan.

``make views`` builds them into ``build/views/``. OpenROAD reads the stage's
DEF, never the router's database, and writes tables of cells, nets, ports and
gcells. Python scripts draw the pictures as our own palette PNGs, with the
legend drawn in and a text summary beside each. ``VIEWS_STAGE=place`` draws
the placement from the placed DEF instead of the final one.

Placement by channel and by unit
--------------------------------

.. image:: placement_route8.channels.png

.. image:: placement_route8.units.png

Every standard cell is coloured by its dominant class in each pixel (2.35 um),
and SRAMs are grey boxes with their instance names. The white ticks on the die
edge are the ports. Units are read from the instance names of the final DEF,
which keep the RTL hierarchy:

.. list-table::
   :header-rows: 1

   * - Unit
     - Instances
   * - capture
     - ``u_chN.u_capture``, with the shot registers ``capture_num``, ``capture_code``
   * - windows
     - ``u_chN.u_win0``, ``u_chN.u_win1`` (SRAM wrappers)
   * - tracker and coefficients
     - ``u_chN.u_tracker``, ``u_chN.u_coef``
   * - correlator
     - ``u_chN.u_corr``
   * - bin maximum and peak picker
     - ``u_chN.u_binmax``, ``u_chN.u_peak``
   * - background and threshold
     - ``u_chN.u_bg``, ``u_chN.u_thr``
   * - channel registers
     - the rest of ``u_chN``
   * - result FIFO
     - ``u_frontN.u_fifo``
   * - front end
     - the rest of ``u_frontN``
   * - shared
     - ``u_apb``, ``u_tap``, ``u_mbist``, ``u_merge``, ``u_smp_regs``, ``u_smp_reset``

Cells that the flow added have no hierarchical name. Clock and scan enable
trees, lockup latches and antenna diodes form a class of their own. Repair,
hold, fanout and port buffers take the unit that most of their neighbours on
their nets have, in rounds, until no cell changes.

.. list-table:: Cells of the final DEF of ``route-8`` (fill excluded)
   :header-rows: 1

   * - Class
     - Cells
     - Share
   * - mapped to a unit by name
     - 103,941
     - 82.1%
   * - clock and scan enable trees, lockup latches, antenna diodes
     - 6,062
     - 4.8%
   * - no name pattern (12,124 rebuffer, 2,197 hold, 1,430 fanout, 306 port buffers, 557 other)
     - 16,614
     - 13.1%
   * - no unit found after the nets
     - 0
     - 0.0%

What the pictures show
~~~~~~~~~~~~~~~~~~~~~~

On ``route-8`` the channels' logic does not stay in the bands that the
floorplan meant for it. The table counts every cell by the floorplan region
that holds its centre:

.. list-table:: Cells by floorplan region and channel (``route-8``, final DEF, after the nets)
   :header-rows: 1

   * - Region
     - Channel 0
     - Channel 1
     - Channel 2
     - Channel 3
   * - channel 0 band
     - 16,763
     - 5,523
     - 86
     - 1
   * - channel 0 east block
     - 5,880
     - 0
     - 2
     - 0
   * - band of channels 1 and 2
     - 269
     - 21,915
     - 13,525
     - 5,856
   * - east blocks of channels 1 and 2
     - 5,264
     - 750
     - 24
     - 6,100
   * - channel 3 band
     - 4
     - 3
     - 13,656
     - 9,997
   * - channel 3 east block
     - 0
     - 0
     - 0
     - 6,172
   * - south band
     - 0
     - 0
     - 1,440
     - 783
   * - every region, north band and SRAM rows included
     - 29,477
     - 29,557
     - 29,560
     - 29,655

- Channel 2's logic fills much of the channel 3 band, the southern logic band
  below channel 3's SRAM row: 13,656 of its 29,560 cells, and 1,440 more in
  the south band, against 13,525 in its own band. Nearly all of channel 2's
  correlator lies in these two bands (13,278 of its 13,841 named cells),
  while its windows, tracker and coefficient read registers stay at the pin
  edge of channel 2's own SRAM row, on the other side of the SRAM pair.
- Channel 3 holds only 9,997 of its 29,655 cells in its own band. 12,272 sit
  in the east blocks beside the SRAM pair of channels 2 and 3, among them
  8,602 of its correlator's 13,839 named cells, and 5,856 in the band of
  channels 1 and 2, where its front end, its result FIFO and most of its
  channel registers stand.
- Channel 1 reaches into channel 0's band with 5,523 cells, most of them
  its correlator (4,794 named cells), which takes the west end of that band.
- Channel 0's correlator spreads over its band and both east blocks of the
  upper SRAM pair (5,880 and 5,264 cells of channel 0 in the east blocks).

By the median x of their cells, every channel keeps its windows and capture
at the west end, next to its sample pins and window SRAMs. The correlator,
the largest unit, does not follow them. It sits at the east end in channels
0 and 3, at the west end of channel 0's band for channel 1, and in the
channel 3 band for channel 2:

.. code-block:: text

   units of each channel from west to east, by the median x of their cells (um):
     0  windows 683, capture 950, tracker 953, control 1368, background 1483, front 1769, bins 1934, correlator 2444, fifo 2625
     1  correlator 294, windows 658, capture 771, tracker 818, background 1305, bins 1337, control 1463, front 1834, fifo 2308
     2  windows 688, correlator 902, tracker 1049, capture 1164, control 1592, background 1725, bins 1929, front 2019, fifo 2479
     3  windows 726, capture 810, front 2055, background 2090, tracker 2114, control 2147, bins 2308, correlator 2536, fifo 2667

The shared cells of the middle band are the whole BIST controller (327 named
cells), the TAP (248) and part of the shared registers (110). Neither the TAP
nor the BIST controller is fenced, and both sit beside the channels they serve
rather than in the south band. The APB (521 cells) stays in its fence in the
north band and the merger (365) in its box.

This is an observed weakness of the layout and not a fault. Channels are not
fenced because fences made slack and overflow worse twice (the specification,
Regions and pins), and the spill costs wire on the paths below. No change of
the floorplan was made for it.

Congestion after the clock tree
-------------------------------

.. image:: congestion_route8.png

Each gcell (7.2 um) is coloured by the share of its free tracks that the
global route uses, in 10% steps, for the horizontal layers (Metal3, Metal5)
and the vertical ones (Metal2, Metal4). Gcells without a free track are grey,
and the SRAMs are outlined in grey.

The router keeps no per-gcell usage in a form OpenROAD can read, so the usage
comes from OpenROAD's own global router. ``scripts/views_congestion.tcl``
reads the route stage's DEF and the functional constraints, drops the detailed
wires and routes globally with the flow's layers and adjustments. The router
writes capacity and usage of every gcell and layer into the gcell grid, and it
counts the tracks that blockages and adjustments take as used. A first route
of one net whose pins lie within 2 um gives those blocked tracks alone. The
share drawn is (used - blocked) / (capacity - blocked). ``read_guides`` with
the route stage's guides was tried first, but it leaves the heat map empty.

.. list-table:: Global route of the same placement (``route-8``, tracks)
   :header-rows: 1

   * - Layer
     - Route stage: resource, demand
     - OpenROAD: resource, demand
   * - Metal2
     - 333,706, 139,000 (41.7%)
     - 349,099, 202,280 (57.9%)
   * - Metal3
     - 599,719, 254,126 (42.4%)
     - 600,924, 303,746 (50.5%)
   * - Metal4
     - 826,355, 245,708 (29.7%)
     - 854,310, 185,816 (21.8%)
   * - Metal5
     - 1,286,360, 302,409 (23.5%)
     - 1,022,636, 253,262 (24.8%)
   * - overflow
     - 2
     - 0

Both routes put nearly the same demand on each direction (556,535 and
557,008 horizontal tracks, 384,708 and 388,096 vertical), and they split it
between the layers differently. OpenROAD finds 20% less Metal5 capacity. The
map is therefore read by direction and not by layer.

Horizontal usage is highest in the channel 3 band, which holds most of
channel 2's correlator beside channel 3's own logic: 258 of the 588
horizontal gcells over 90% lie there. Of the 107 full horizontal gcells, 40
lie on the two pin edges inside the pair band of rows 0 and 1 (y 1,159 and
1,642 um), 27 in the channel 3 band and 17 in the pair band of rows 2 and 3.
Vertical usage is high in the west slot and the gaps between the SRAMs, which
carry the wires between the bands, and in the east blocks and the east
column, where the request, BIST and return buses pass the SRAM rows. Of the
34 full vertical gcells, 13 lie in the band of channels 1 and 2 and 11 in
channel 3's east block. The two gcells that the route stage left over
capacity are ringed in magenta:

.. code-block:: text

   horizontal 20 of 19 at (1540.8, 180.0) um, channel 3; here 17 of 20 (85%)
   vertical   3 of 2 at (1454.4, 604.8) um, SRAM rows 2 and 3; here 0 of 17 (0%)

OpenROAD sees 17 free vertical tracks in the second one, at the corner of
channel 2's coefficient SRAM, against the route stage's 2. Of all gcells with
free tracks, 0.76% of the horizontal and 0.20% of the vertical ones are over
90%, and 107 and 34 are full.

Worst paths
-----------

``scripts/views_paths.py`` reads sign-off's own reports, which hold the five
worst paths of every path group for each mode and corner. They come from
sign-off's slack and electrical checks, run alone on ``route-8``
(``build/signoff/slack_r8``), which passed with +0.396 ns of setup at the
slow corner and +0.112 ns of hold at the fast corner. The script refuses
reports of another layout by comparing sign-off's copy of the DEF with the
final one.

.. code-block:: text

   SETUP func, slow corner
   1. slack +0.3963, func, group clk_smp, data path 6.869 over 8 cells (1 buffer)
      from u_ch2.u_coef.u_ram.rdata_q[29]$_DFF_P_/Q  ch2 tracker  (1415, 769) channels 1 and 2
      to   u_ch2.u_corr.bias[1][6]$_DFFE_PP_/D  ch2 correlator  (368, 153) channel 3
      runs 2037 um (1663 um start to end) through channels 1 and 2 > channel 3
   2. slack +0.4365, func, group clk_smp, data path 6.886 over 17 cells (9 buffers)
      from u_merge.fifo_pop[1]$_SDFF_PP0_/Q  shared  (2776, 1079) merger box
      to   u_merge.ret_data[39]$_DFFE_PP_/D  shared  (2781, 962) merger box
      runs 1749 um (122 um start to end) through merger box > channels 1 and 2 > channels 1 and 2 east block > merger box
   3. slack +0.4475, func, group clk_smp, data path 6.841 over 8 cells (1 buffer)
      from u_ch2.u_coef.u_ram.rdata_q[29]$_DFF_P_/Q  ch2 tracker  (1415, 769) channels 1 and 2
      to   u_ch2.u_corr.bias[3][6]$_DFFE_PP_/D  ch2 correlator  (652, 142) channel 3
      runs 1753 um (1390 um start to end) through channels 1 and 2 > channel 3
   4. slack +0.4950, func, group path, data path 7.166 over 9 cells (1 buffer)
      from u_apb.req_addr[10]$_DFFE_PP_/Q  shared  (1921, 1862) north band
      to   u_front2.u_req.ack_rdata[8]$_DFFE_PP_/D  ch2 front  (2034, 1117) channels 1 and 2
      runs 2874 um (857 um start to end) through north band > channel 0 > channels 1 and 2 > channel 0 > SRAM rows 0 and 1 > channels 1 and 2

   HOLD every mode, fast corner
   1. slack +0.1118, func and mbist and shift, group tck, data path 0.141 over 1 cell (1 buffer)
      from u_tap.g_status[5].u_sync.meta$_DFF_P_/Q  shared  (1977, 1094) channels 1 and 2
      to   u_tap.g_status[5].u_sync.sync$_DFF_P_/D  shared  (1990, 1094) channels 1 and 2

- The worst ``func`` paths, which are also the worst ``mbist`` paths, start
  at a read register of channel 2's coefficient SRAM, at the pin edge of
  channel 2's SRAM row, and end in bias registers of channel 2's correlator
  in the channel 3 band. Their ends lie 1,390 and 1,663 um apart and the
  routes run 1,753 and 2,037 um, across the SRAM pair of channels 2 and 3.
  Eight cells take 6.9 ns, so the wire dominates. The same kind of path was
  the worst on the earlier layouts: channel 0's on ``route-6`` (1.6 mm,
  +0.120 ns in ``signoff-3``) and channel 1's on ``route-7`` (-0.178 ns in
  sign-off's slack check, before the flow timed at each corner's
  capacitance).
- The second path pops channel 1's result FIFO into the merger. Both ends
  stand in the merger's box, 122 um apart, but the route of 1.7 mm runs out
  through channel 1's FIFO in the middle band and its east block, with nine
  buffers.
- The worst ``shift`` path, fourth in ``func``, is the register read
  crossing from the APB to ``u_front2``, timed against the crossing's 8 ns
  bound. Its ends lie 857 um apart, and the route of 2.9 mm runs from the
  north band down to the middle band, back up into the channel 0 band and
  down again.
- The worst hold paths are the TAP's status synchronizers, which sit in the
  middle band beside the BIST controller.

Not checked
-----------

- The congestion map is OpenROAD's global route of the route stage's
  placement and not the router's own. Per direction the two agree within 1%
  in demand, but OpenROAD finds no overflow where the route stage found 2
  tracks.
- In 319 gcell directions along the SRAM edges the full route reads one track
  fewer than the blocked tracks, and those count as unused.
- 13.1% of the cells have a unit from their nets only. A buffer between two
  units takes the one with more neighbours, and logic that synthesis shared
  between channels keeps the name of one of them.
- The placed DEF of ``route-8`` was not drawn, so these views do not show
  whether the spill between bands comes from global placement or from the
  repairs after it. On ``route-6`` the placed picture showed the same kind of
  spill as the final one.
- The views are not a check and have no failing twin. The scripts stop on a
  missing table, an unread line or a report of another layout.

Routed layout
-------------

``runs/layout_route8.png`` (1,800 x 1,418 pixels) is drawn by
``scripts/views_layout.py`` from the final GDS and DEF of ``route-8``
(``make build/views/layout_final.png VIEWS_RUN=route-8``, about 6 s). KLayout
draws Metal1 to Metal5 from the GDS as texture, and the supply grid, the SRAM
outlines with their instance names and the pins come from the DEF on top.
The image has a palette of 13 colours, each named in the legend, and the
script stops if the drawing holds any other. TopMetal1 straps are drawn as
centre lines and TopMetal2 straps as outlines, since at their true widths
they hide the routing. VDD and VSS share a colour, and supply vias are not
drawn. Signal pins are 0.2 um wide, so neighbouring pins merge into bars.

Release 1.1: route-10
---------------------

The same views of ``route-10``, the layout with a region for each channel
(``regions.rst``), are in ``runs/``: ``placement_route10.channels.png``,
``placement_route10.units.png``, ``congestion_route10.png``,
``layout_route10.png`` and ``paths_route10.txt`` (from the timing reports
of ``signoff-8``). The pictures were drawn from the build of commit 818a375
in its trial folder, whose final DEF is byte for byte that of
``signoff-8``'s clone.

.. image:: placement_route10.channels.png

.. image:: placement_route10.units.png

Each channel now fills its own band and east block. Its capture sits at the
west end beside its pins, the windows' wrappers and the correlator along the
band, and the background, bins, control, front end and result FIFO in the
east block by the east column::

    units of each channel from west to east, by the median x of their cells (um):
      0  capture 38, tracker 282, windows 505, correlator 1481, background 1932, bins 2356, front 2547, fifo 2560, control 2628
      1  capture 43, tracker 286, windows 476, correlator 1447, background 2304, bins 2464, control 2474, front 2570, fifo 2636
      2  capture 42, windows 559, correlator 1058, tracker 2236, background 2305, control 2432, bins 2513, front 2539, fifo 2645
      3  capture 48, windows 600, correlator 1027, background 2228, control 2289, tracker 2365, front 2442, bins 2551, fifo 2643

.. image:: congestion_route10.png

The global route of the route stage after the tree has no gcell over
capacity, and the router wrote no congestion report. The horizontal layers
are the busier (38.3% of their free tracks used, against 28.4% vertical),
and the fullest gcells lie in the bands above the coefficient and background
SRAMs.

The worst setup paths now start at a background SRAM's read data and end at
its wrapper's read register, which the placer put 950 to 1,600 um from the
SRAM's pins, at +0.971 ns with no buffer on the way. The worst ``shift``
path is the APB request to channel 1's target in its east block, +1.541 ns
over 1,836 um. Channel 2's coefficient broadcast, ``route-8``'s worst path,
is no longer among the five worst.


Release 1.2: route-13
---------------------

The same views of ``route-13``, the release layout of 1.2 (``sram.rst``),
are in ``runs/``: ``placement_route13.channels.png``,
``placement_route13.units.png``, ``congestion_route13.png``,
``layout_route13.png`` and ``paths_route13.txt`` (from the timing reports
of ``signoff-11``). They were drawn by ``make views`` in a copy of
``signoff-11``'s build, whose final DEF is that of the clone. The files of
``route-12`` are kept beside them.

.. image:: placement_route13.channels.png

.. image:: placement_route13.units.png

With the SRAM interface registers in the rows beside their macros, each
channel's units now order differently along its band: capture, tracker and
windows at the west end by the SRAM row, then control, background, front
end, bins and result FIFO, and the correlator at the east end::

    units of each channel from west to east, by the median x of their cells (um):
      0  capture 43, tracker 278, windows 531, control 575, background 883, front 1111, bins 1277, fifo 1544, correlator 2390
      1  capture 41, control 191, tracker 436, windows 476, background 905, front 1127, bins 1271, fifo 1777, correlator 2312
      2  capture 39, tracker 285, windows 517, control 737, background 916, front 1164, bins 1264, fifo 1542, correlator 2387
      3  capture 43, tracker 273, windows 473, control 590, background 905, front 1129, bins 1295, fifo 1550, correlator 2374

.. image:: congestion_route13.png

The final global route of the route stage has no gcell over capacity; 36.2%
of the horizontal and 29.9% of the vertical free tracks are used. The
picture's four marked gcells, at the gap mouths beside the coefficient
SRAMs (x 1,022 to 1,512 um), come from the congestion report, which the
router left holding the markers of the stage's first global route, before
repair; the router's log says so. The final route uses 45% to 88% of the
tracks there. The picture's script takes the report as the
final route's, since it assumes that the router writes none when no gcell
is over capacity; that assumption no longer holds, and the script was not
changed.

The worst setup paths at the slow corner now run inside the return merger
(+1.242 ns in ``func`` and ``mbist``, from its pop register through the
result FIFOs of channels 0 and 1 to its return data register); third is
channel 1's coefficient read register to its correlator, +1.318 ns over
1,351 um. The worst
``shift`` path is the APB request to channel 2's front end, +1.710 ns over
3,644 um. No SRAM read path is among the five worst of any mode.

Release 1.3: route-14
---------------------

The views of ``route-14``, the release layout of 1.3 (``spares.rst``), were
drawn by ``make views VIEWS_RUN=route-14`` in the clone of ``signoff-12``:
``placement_route14.channels.png``, ``placement_route14.units.png``,
``congestion_route14.png``, ``layout_route14.png`` and ``paths_route14.txt``
(from the timing reports of ``signoff-12``). Rings mark the 144 spare-cell
clusters and crosses the twelve revision bits, which stand in the north band
(``ID``) and the south band (IDCODE).

.. image:: placement_route14.units.png

.. image:: congestion_route14.png

The congestion picture's marker now comes from the route stage's own table
of its final global route (``route/overflow_final.tsv``), which the stage
writes from the router's grid after that route; the picture names the file.
It shows one gcell edge on Metal3 at (1,044.0, 1,116.0) um, in channel 1's
band below the west corner of its coefficient SRAM, at 18 tracks of 17. The
views' own global route of the routed placement uses 24 of the 24
horizontal tracks there.

The worst setup paths at the slow corner run from channel 0's background
SRAM read register at the east end of its SRAM row to the threshold's
``multiple_1_q`` at the west end of its band (+1.167 ns in ``func`` and
``mbist``, 2,435 um of wire). In ``route-13`` the merger's pop register led
(+1.242 ns). No spare cell lies on a timed path.
