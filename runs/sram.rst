SRAM registers and tree size
============================

Release 1.1 (``route-10``) left the data-out registers of the SRAMs where
their loads pulled them. Those of the background SRAMs stood 725 to
1,209 um from their macros at global route, so that the macro's own output
drove the wire, and all five worst placed paths ran from channel 3's
background ``B_DOUT`` to its ``rdata_q`` (-0.075 ns with ideal clocks). Its
clock tree had 3,920 cells, 583 more than ``route-9`` with the same settings,
and full load rose to 179.11 mW. The trials below put every data-out flop
in the rows outside its macro's pin edge (specification, Floorplan, SRAM
interface registers) and give the tree a slew aim that lets its leaves fill
to the fanout limit (Clocking, Tree size). They are judged at placement and
at the global route after the tree, on the same netlist, outline, pins,
taps and channel regions.

Each trial ran the committed scripts with a file of setting changes
(``runs/trials/NAME.tcl``, read through ``FLOW_TRIAL``) into a build folder
of its own. ``route-10`` was rebuilt from 818a375 to global route for the
baseline row, and reproduced its tree of 3,920 cells.

How the figures were taken
--------------------------

- Data-out distance: from the placed pin shapes of each macro (its LEF pins
  with placement and orientation) to the centre of the flop that captures
  the pin, the worst of all 512, by the SRAM register check
  (``scripts/sram_regs.py``) on the placed, globally routed and final DEF.
- Share: each channel's standard cells inside its region on the placed DEF
  (``scripts/region_share.py``).
- Long paths: endpoints of ``clk_smp`` paths inside one channel whose worst
  path starts more than 1,000 um away, after placement, at the slow corner in
  ``func`` (``scripts/trial_paths.tcl``).
- Tree: buffers and inverters that the tree builder inserted. Clock power
  is the tree stage's estimate at the slow corner with default activity and
  placement wires, so it compares trials and is not the sign-off figure.
- Wire, buffers and inverters: the route stage's global route after the
  tree and its repair, and the cells of the same database. Overflow is that
  route's, which the flow gate reads.
- Setup: worst slack at the slow corner in ``func`` after that route.

Trials
------

``sram-0`` to ``sram-6`` ran at four threads on an earlier build machine,
whose folders were lost with it. Their figures are the ones read then, and
``sram-5`` and ``sram-6`` (Metal2 at 0.60, three rows, each on ``sram-4``)
were not read before the loss. They were run again on ``sram-7`` as
``sram-8`` and ``sram-9``. From ``sram-7`` on every trial ran at eight
threads, as the release build does, and each row is reproduced exactly by
its settings file.

.. list-table::
   :header-rows: 1
   :widths: 9 33 9 11 7 11 7 6 7 8

   * - Trial
     - What changed, and why
     - Data-out worst, placed / routed (um)
     - Share ch 0 to 3 (%)
     - Wire (m)
     - Buffers / inverters
     - Tree cells
     - Clock est. (mW)
     - Overflow
     - Setup (ns)
   * - ``route-10``
     - release 1.1
     - 1,209 / 1,209
     - 98.5, 98.5, 98.3, 98.4
     - 10.34
     - 17,301 / 17,359
     - 3,920
     - 14.3
     - 0
     - +0.891
   * - ``sram-0``
     - slew aim of 0.12 ns alone, for the tree
     - not read
     - not read
     - not read
     - not read
     - 3,141
     - not read
     - 1
     - +0.754
   * - ``sram-1``
     - data-out flops at their pins in two rows, fixed for global placement
     - not read
     - not read
     - not read
     - not read
     - 3,367
     - not read
     - 43
     - not read
   * - ``sram-2``
     - ``sram-1`` and the 0.12 ns slew aim. The repair after global route
       moved placed capture flops 77 to 210 um
     - fails twice at global route
     - not read
     - not read
     - not read
     - 3,125
     - 11.7
     - 45
     - +0.967
   * - ``sram-3``
     - ``sram-2`` with the tree built without the data paths
     - not read
     - not read
     - not read
     - not read
     - 3,084
     - 12.9
     - not routed
     - +0.372 after the tree
   * - ``sram-4``
     - ``sram-2`` with the capture flops fixed to the end
     - 12.8 / 12.8
     - 97.8 to 98.0
     - not read
     - 15,513 / 17,576
     - 3,124
     - 13.5
     - 5
     - +0.963
   * - ``sram-7``
     - ``sram-2`` with the flops placed through the tree and fixed from
       global route on, since fixed flops made the tree 0.5 ns later
       (``sram-4``)
     - 12.8 / 26.9
     - 98.0, 97.8, 97.9, 98.0
     - 10.22
     - 15,605 / 18,073
     - 3,125
     - 11.7
     - 14
     - +1.139
   * - ``sram-8``
     - ``sram-7`` with Metal2 keeping 0.60 in reserve, for the Metal2
       columns at the gap mouths
     - 12.8 / 26.9
     - as ``sram-7``
     - 10.21
     - 15,622 / 17,913
     - 3,125
     - 11.7
     - 2
     - +1.263
   * - ``sram-9``
     - ``sram-7`` with the flops over three rows, which leaves more of the
       strip's Metal2 to wires past the pin edge
     - 16.6 / 26.2
     - 98.0, 97.7, 97.9, 97.9
     - 10.21
     - 15,791 / 17,721
     - 3,113
     - 12.0
     - 5
     - +1.234
   * - ``sram-10``
     - both fixes, ``sram-8`` and ``sram-9``
     - 16.6 / 26.2
     - 98.0, 97.7, 97.9, 97.9
     - 10.17
     - 15,865 / 17,550
     - 3,113
     - 12.0
     - 0
     - +1.169
   * - ``sram-11``
     - ``sram-8`` with Metal3 keeping 0.25, for its two gcells over by a
       track on Metal3 and Metal5
     - 12.8 / 26.9
     - as ``sram-7``
     - 10.19
     - 15,632 / 17,998
     - 3,125
     - 11.7
     - 1
     - +1.273

``sram-1`` to ``sram-3`` ran to the tree while the plan was being written.

Causes and fixes
----------------

- Placed capture flops moved with the repair after global route, which
  legalized the cells that it added beside them (77 to 210 um in
  ``sram-2``). Fixed from the start (``sram-4``) they stayed within 13 um,
  but the tree builder then balanced around them and the insertion delay
  rose by 0.5 ns, with 13.5 mW of estimated clock power. The flow now fixes
  them for global placement, leaves them placed through the tree, whose
  legalization took the worst from 16.6 to 26.2 um from its pin
  (``sram-10``), and fixes them again before global route.
- With two rows the flops fill 65% of the rows along a one-port macro.
  ``sram-7`` overflowed on Metal2 by one or two tracks in 13 gcells, all at
  the mouths of the 60 um gaps between the window and coefficient SRAMs of
  channels 0 and 1 (x 986 to 1,037 um, y 1,159 to 1,173 and 1,613 to
  1,641 um), where vertical wires between the bands pass the pin edges.
  Metal2 at 0.60 in place of 0.65 left two gcells over by one track on
  Metal3 and Metal5 in channel 0's band (``sram-8``), and three rows alone
  left five (``sram-9``). Together they left none (``sram-10``).
- ``sram-11`` took a smaller Metal3 reserve instead of the third row and
  kept one gcell over. It was not taken further.

Tree size
---------

The tree was built on further placements of ``sram-10``'s settings, each
with a small netlist change: two neighbours of chain 3 traded (positions
1,000 and 1,001, ``sram-10s``), and two of chain 5 (positions 500 and 501,
``sram-10t``). ``sram-10r`` took ``route-9``'s stitching rule, whose clock
roots' runs may end on a synchronizer's first stage. On this placement no
run ends on one, so its placed and tree databases are the same as
``sram-10``'s and it is not a second test.

.. list-table::
   :header-rows: 1

   * - Placement
     - Tree cells
     - Apart from the first
   * - ``route-9`` and ``route-10`` (release 1.1's settings)
     - 3,337 and 3,920
     - 17.5%
   * - ``sram-7`` and its trade ``sram-7s``
     - 3,125 and 3,192
     - 2.1%
   * - ``sram-10``
     - 3,113
     -
   * - ``sram-10s``
     - 3,127
     - 0.4%
   * - ``sram-10t``
     - 3,192
     - 2.5%

Both trades stay within the 5% aim, the wider at 79 cells. Which levels
of the tree the difference lies in was not read.

At sign-off's full load the tree draws 27.30 mW on ``sram-10`` against
31.10 mW on ``route-10`` and 28.52 mW on ``route-8``.

SRAM pins and their registers
-----------------------------

Worst distance per macro and pin group on ``sram-10``'s final DEF, in um.
Data out is judged at 150 um. The other groups are reported.

.. list-table::
   :header-rows: 1

   * - Macro
     - Data out (``route-10``)
     - Data out
     - Address
     - Data in
     - Enable
   * - ``u_ch0.u_win0``
     - 192.8
     - 26.2
     - 349.2
     - 478.3
     - 134.2
   * - ``u_ch0.u_win1``
     - 73.3
     - 17.2
     - 195.7
     - 499.6
     - 132.8
   * - ``u_ch0.u_coef``
     - 241.8
     - 17.8
     - 121.2
     - 909.5
     - 160.8
   * - ``u_ch0.u_bg``
     - 65.8
     - 16.6
     - 908.7
     - 1,503.8
     - 943.0
   * - ``u_ch1.u_win0``
     - 174.9
     - 13.3
     - 281.1
     - 338.2
     - 70.8
   * - ``u_ch1.u_win1``
     - 85.3
     - 13.3
     - 281.5
     - 469.6
     - 142.5
   * - ``u_ch1.u_coef``
     - 90.2
     - 13.3
     - 655.3
     - 868.6
     - 108.3
   * - ``u_ch1.u_bg``
     - 883.8
     - 13.3
     - 674.6
     - 1,375.6
     - 760.4
   * - ``u_ch2.u_win0``
     - 75.0
     - 18.1
     - 308.4
     - 656.4
     - 98.7
   * - ``u_ch2.u_win1``
     - 67.2
     - 16.9
     - 262.3
     - 665.9
     - 134.4
   * - ``u_ch2.u_coef``
     - 246.1
     - 17.9
     - 649.0
     - 938.7
     - 96.4
   * - ``u_ch2.u_bg``
     - 725.0
     - 16.6
     - 637.5
     - 1,381.2
     - 721.9
   * - ``u_ch3.u_win0``
     - 226.9
     - 13.3
     - 340.6
     - 549.6
     - 135.5
   * - ``u_ch3.u_win1``
     - 66.6
     - 13.4
     - 256.9
     - 717.9
     - 160.5
   * - ``u_ch3.u_coef``
     - 163.7
     - 13.3
     - 577.5
     - 1,092.9
     - 131.1
   * - ``u_ch3.u_bg``
     - 1,208.8
     - 13.3
     - 680.4
     - 1,764.3
     - 738.4

``route-10``'s column is its global route. The input registers stay with
the placer, as the plan says, for these reasons:

- Data in. The worst of every window SRAM, of channel 3's coefficient SRAM
  and of the background SRAMs of channels 0 and 3 is a BIST pattern flop
  (``bist_data_q[0]`` or ``[1]``), each of which drives 16 data-in pins
  spread over 397 um of a one-port edge and 645 um of a two-port one
  through up to seven buffers. The other coefficient SRAMs' ``wdata_q``
  (869 to 939 um) and the background SRAMs' ``wr_data_q`` of channels 1
  and 2 (1,376 and 1,381 um) stand west of their macros in the band, where
  the placer pulled them towards their fan-in.
- Address and enable of the background SRAMs (637 to 943 um). The write
  address and the BIST write enable come from the band as well, and each
  path has the whole 8 ns cycle less the macro's setup.
- Window addresses (196 to 350 um) and enables (71 to 161 um). Each
  address flop sits between its macro's pins and the capture counter that
  feeds it.

Worst placed paths
------------------

Five worst setup endpoints after placement at the slow corner in ``func``,
with ideal clocks.

.. code-block:: text

   route-10
   -0.075  1209 um  u_ch3.u_bg.u_ram.u_mem/B_DOUT[4] -> u_ch3.u_bg.u_ram.rdata_q[4]
   -0.068  1081 um  u_ch3.u_bg.u_ram.u_mem/B_DOUT[7] -> u_ch3.u_bg.u_ram.rdata_q[7]
   -0.059  1034 um  u_ch3.u_bg.u_ram.u_mem/B_DOUT[1] -> u_ch3.u_bg.u_ram.rdata_q[1]
   -0.057  1025 um  u_ch3.u_bg.u_ram.u_mem/B_DOUT[6] -> u_ch3.u_bg.u_ram.rdata_q[6]
   -0.051  1132 um  u_ch3.u_bg.u_ram.u_mem/B_DOUT[3] -> u_ch3.u_bg.u_ram.rdata_q[3]
   sram-7
   +0.304  1868 um  u_mbist.bist_addr[0] -> u_ch0.u_win1.bist_data_q[1]
   +0.321  1930 um  u_mbist.bist_addr[0] -> u_ch0.u_win0.bist_data_q[1]
   +0.351  1913 um  u_mbist.bist_addr[0] -> u_ch0.u_win0.bist_data_q[0]
   +0.354  1900 um  u_mbist.bist_addr[0] -> u_ch0.u_win1.bist_data_q[0]
   +0.521    13 um  u_ch0.u_bg.u_ram.u_mem/B_DOUT[21] -> u_ch0.u_bg.u_ram.rdata_q[21]
   sram-10
   +0.520    17 um  u_ch0.u_bg.u_ram.u_mem/B_DOUT[17] -> u_ch0.u_bg.u_ram.rdata_q[17]
   +0.520    17 um  u_ch0.u_bg.u_ram.u_mem/B_DOUT[23] -> u_ch0.u_bg.u_ram.rdata_q[23]
   +0.520    17 um  u_ch0.u_bg.u_ram.u_mem/B_DOUT[29] -> u_ch0.u_bg.u_ram.rdata_q[29]
   +0.520    17 um  u_ch2.u_bg.u_ram.u_mem/B_DOUT[17] -> u_ch2.u_bg.u_ram.rdata_q[17]
   +0.520    17 um  u_ch2.u_bg.u_ram.u_mem/B_DOUT[23] -> u_ch2.u_bg.u_ram.rdata_q[23]

With the flops at the pins the read paths keep +0.52 ns under ideal
clocks, which is the two-port macro's own clock to output against the
period. The tree clocks the SRAMs about 0.8 ns ahead of the flops, which
adds that much. Long paths rose from 2,611 (``route-10``) to 2,713,
because each capture flop now launches the wire to the channel logic.

``sram-10`` to the end
----------------------

``sram-10`` was routed and repaired by the ECO with no router violation.
Sign-off's power and slack checks on its final layout gave 173.08 mW at
full load, setup +1.025 ns at the slow corner in ``func`` and ``mbist``
and +1.737 ns in ``shift``, and hold +0.145 ns at the fast corner. The
first release build, ``route-11`` (commit 21fb429), has the same final DEF
byte for byte. Its whole sign-off run ``signoff-9`` failed the electrical
check on one SRAM input: ``u_ch0.u_win1.u_mem/A_DIN[18]`` had 0.612 ns of
slew at the slow corner against the macro's 0.595 ns. The ECO's hold repair
had left a hold buffer driving the wire to the pin, and the repair's own
warning had read 0.574 ns there. The ECO now repairs slew and load again
after hold, and hold once more. That took the pin under 0.463 ns in the
flow, added 199 buffers and kept setup and hold (+0.860 and +0.138 ns in
the flow). The layout of that commit is ``route-12``, the release.

The clock root and ``route-13``
-------------------------------

On ``route-12`` the tree builder had put the ``clk_smp`` root buffer 70 um
below the pin, and the router drew the pin's net down the west die edge on
Metal4 at the layer's own width, so the layout check's trunk-width item
failed (``signoff.rst``). Two attempts moved the root buffer level with the
pin:

- After the tree, before the repair: the layout check passed on that build,
  but the repair then placed its buffers differently and the final global
  route left 3 tracks of overflow at the mouths of the gaps beside the
  coefficient SRAMs. It was not kept.
- After hold repair, before the final global route (commit ec83f4f), with a
  legalization that gives the buffer a free site: placement, tree and repair
  are those of ``route-12``. The root stands at (40.8, 945.0) um, level with
  the pin at y 945.0 um; the final global route has no track over capacity
  (the router's tightest area, at (734.4, 763.2) um, stands at 103% of what
  detailed routing can fill, and 0.1% of the die above 100%), the router left no violation and no antenna, and the ECO
  gave +1.109 ns of setup and +0.137 ns of hold in the flow. This is
  ``route-13``, the release layout. Its layout check passes with the pin's
  net at twice the minimum width on Metal4 and Metal5.

The second attempt was first run as a trial build of the same commit
content, then rebuilt from a fresh clone for ``signoff-11``; the two gave the
same final slacks, overflow and root position.
