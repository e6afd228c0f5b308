Channel regions
===============

Up to release 1.0.1 the placer interleaved the channels (``route-8``): only
32% of channel 2's cells and 50% of channel 1's lay in the regions that the
specification now gives them, and the worst setup path ran 2,037 um from
channel 2's coefficient SRAM to its correlator in channel 3's band. The
trials below place each channel in a region of its own (specification,
Floorplan, Channel regions) on the same netlist, outline, pins and taps,
and are judged at placement and at the global route after the clock tree.
Only trials with no overflow went on to detailed routing and the ECO.

Each trial ran the committed scripts of its time from a copy of the tree
into a build folder of its own, at 8 threads.

How the figures were taken
--------------------------

- Share: standard cells named ``u_chN`` and ``u_frontN`` with their centre
  inside channel N's boxes of the plan (``scripts/region_share.py``, on the
  placed DEF). ``route-8`` is counted against the same boxes.
- Long paths: endpoints of ``clk_smp`` register-to-register paths inside one
  channel whose worst path starts more than 1,000 um away, start to end,
  at the slow corner in ``func`` after placement (``scripts/trial_paths.tcl``).
  An SRAM pin counts at its own shape.
- Worst placed paths: the five worst setup endpoints at the slow corner in
  ``func`` after placement, with scan flops, clock gates, 5% OCV and the
  clock uncertainty, under ideal clocks (Worst placed paths, below). Up to
  ``region-6`` they were read with the LEF's wire resistance, as the flow
  then estimated; ``region-7`` and ``region-11`` with the platform's fitted
  resistance and capacitance, so the two groups do not compare.
- Wire, buffers and inverters: the global route after the tree, and the
  cells of the same database.
- Overflow: the route stage's global route after the tree and its repair,
  which the flow gate reads.

Trials
------

.. list-table::
   :header-rows: 1
   :widths: 10 36 12 8 8 8 8 10

   * - Trial
     - What changed, and why
     - Share (ch 0 to 3, %)
     - Long paths
     - Wire (m)
     - Buffers / inverters
     - Overflow
     - Setup after global route (ns)
   * - ``route-8``
     - release 1.0's layout: no channel regions
     - 78.2, 50.3, 32.4, 55.1
     - 2,131
     - 9.21
     - 14,524 / 16,918
     - 2
     - +1.121
   * - ``region-1``
     - each channel fenced to its band and east block for global placement
       only, lifted before legalization; four-row shared strip
     - 98.5, 98.5, 98.4, 98.3
     - 2,616
     - 9.97
     - 14,849 / 17,060
     - 11
     - +1.247
   * - ``region-2``
     - two-row strip, so that every region is 657,205 um2 (channel 1 was at
       80.0% after placement); TAP and BIST fenced under their pins; half
       density at the corner of each east block, where ``region-1``
       overflowed; repair margins 1.0 and 0.95 ns for the +0.8 ns aim;
       hold margin 0.13 ns
     - 98.5, 98.4, 98.4, 98.5
     - 2,891
     - 10.44
     - 15,321 / 17,207
     - 84
     - +1.051
   * - ``region-3``
     - as ``region-2`` without the TAP and BIST region, to see whether their
       wires to the SRAM rows caused the overflow
     - 98.4, 98.4, 98.4, 98.4
     - 2,621
     - 10.57
     - 15,079 / 17,289
     - 136
     - +1.078
   * - ``region-4``
     - as ``region-2``, with global-route adjustments of 0.35 on Metal3 and
       0.10 on Metal5 (from 0.5 and 0.15): the overflow was horizontal, in
       the bands, where the regions put each channel's traffic
     - as ``region-2``
     - 2,891
     - 10.30
     - 15,302 / 17,206
     - 2
     - +1.070
   * - ``region-5``
     - each channel's sample capture in a box at the west end of its band,
       beside its pins and window SRAMs; the placer had put it 2,200 um
       east, so the samples crossed the band twice
     - 98.4, 98.5, 98.4, 98.6
     - 2,616
     - 9.87
     - 15,107 / 17,605
     - 2
     - +1.058
   * - ``region-6``
     - estimates from the platform's layer resistance and capacitance
       fitted to extraction, with each corner's capacitance scale, since
       global route had read up to 1.5 ns better than extraction; hold
       margin back to 0.1 ns
     - 98.4, 98.5, 98.4, 98.6
     - 2,517
     - 9.95
     - 15,127 / 18,033
     - 8
     - +0.405
   * - ``region-7``
     - each channel's APB request target at the east edge of its block,
       and the shared registers west of the APB in the north band: 88 of
       the 174 nets through the pair 0/1 gap that overflowed were the APB
       bus to targets in the middle of the bands
     - 98.5, 98.5, 98.3, 98.5
     - 2,602
     - 10.34
     - 16,196 / 17,360
     - 0
     - +0.714
   * - ``region-8``
     - each SRAM wrapper's registers in a strip along its row's pin edge,
       since the background wrappers' read registers lay 600 to 1,200 um
       from their SRAM; not taken
     -
     -
     - 10.41
     -
     - 5
     - +0.971

``region-1`` to ``region-3`` show what the fences alone do. Every channel
stays in its region (98.3% to 98.5%), but each channel now spans its whole
band, so wire grew by 8% and the long in-channel paths by a quarter. The
horizontal layers carry each channel's traffic along its band, and
``region-2`` and ``region-3`` overflowed in the bands above the coefficient
and background SRAMs. The TAP and BIST region was not the cause
(``region-3``).

Worst placed paths
------------------

Slack, start-to-end distance, startpoint and endpoint. An SRAM pin counts at
its own shape. ``region-4`` placed as ``region-2``, and ``region-11`` as
``region-7``.

.. code-block:: text

   route-8:
     +0.505 ns     73 um  u_ch3.u_bg.u_ram.u_mem/B_DOUT[3] -> u_ch3.u_bg.u_ram.rdata_q[3]$_DFF_P_/D
     +0.506 ns     71 um  u_ch3.u_bg.u_ram.u_mem/B_DOUT[27] -> u_ch3.u_bg.u_ram.rdata_q[27]$_DFF_P_/D
     +0.509 ns     63 um  u_ch1.u_bg.u_ram.u_mem/B_DOUT[27] -> u_ch1.u_bg.u_ram.rdata_q[27]$_DFF_P_/D
     +0.510 ns     59 um  u_ch3.u_bg.u_ram.u_mem/B_DOUT[29] -> u_ch3.u_bg.u_ram.rdata_q[29]$_DFF_P_/D
     +0.510 ns     58 um  u_ch3.u_bg.u_ram.u_mem/B_DOUT[4] -> u_ch3.u_bg.u_ram.rdata_q[4]$_DFF_P_/D
   region-1:
     +0.091 ns   1447 um  u_apb.req_addr[7]$_DFFE_PP_/Q -> u_front1.u_req.ack_rdata[22]$_DFFE_PP_/D
     +0.235 ns    428 um  u_mbist.bist_req[1]$_SDFF_PP0_/Q -> u_front1.u_req.ack_rdata[22]$_DFFE_PP_/D
     +0.411 ns     25 um  u_ch2.u_bg.u_ram.u_mem/B_DOUT[11] -> u_ch2.u_bg.u_ram.rdata_q[11]$_DFF_P_/D
     +0.415 ns     63 um  u_ch0.u_bg.u_ram.u_mem/B_DOUT[13] -> u_ch0.u_bg.u_ram.rdata_q[13]$_DFF_P_/D
     +0.428 ns     28 um  u_ch0.u_bg.u_ram.u_mem/B_DOUT[14] -> u_ch0.u_bg.u_ram.rdata_q[14]$_DFF_P_/D
   region-2:
     +0.055 ns    356 um  u_ch2.u_win1.u_mem/A_DOUT[23] -> u_ch2.u_win1.rdata_q[23]$_DFF_P_/D
     +0.120 ns    509 um  u_ch1.u_win0.u_mem/A_DOUT[15] -> u_ch1.u_win0.rdata_q[15]$_DFF_P_/D
     +0.152 ns    670 um  u_front1.u_req.ack$_SDFFE_PP0P_/Q -> u_front1.u_req.ack_rdata[27]$_DFFE_PP_/D
     +0.186 ns    534 um  u_ch3.u_win1.u_mem/A_DOUT[31] -> u_ch3.u_win1.rdata_q[31]$_DFF_P_/D
     +0.191 ns   1766 um  u_apb.req_addr[6]$_DFFE_PP_/Q -> u_front1.u_req.ack_rdata[22]$_DFFE_PP_/D
   region-3:
     -1.794 ns      0 um  u_mbist.element[2]$_DFFE_PP_/Q -> u_mbist.element[2]$_DFFE_PP_/D
     -1.330 ns     80 um  u_mbist.element[2]$_DFFE_PP_/Q -> u_mbist.address[2]$_DFFE_PP_/D
     -1.228 ns    314 um  u_mbist.element[2]$_DFFE_PP_/Q -> u_mbist.address[6]$_DFFE_PP_/D
     -1.014 ns    612 um  u_front1.state[2]$_SDFFE_PP0P_/Q -> u_front1.u_req.ack_rdata[17]$_DFFE_PP_/D
     -0.991 ns    109 um  u_front1.state[2]$_SDFFE_PP0P_/Q -> u_front1.u_req.ack_rdata[25]$_DFFE_PP_/D
   region-4:
     +0.055 ns    356 um  u_ch2.u_win1.u_mem/A_DOUT[23] -> u_ch2.u_win1.rdata_q[23]$_DFF_P_/D
     +0.120 ns    509 um  u_ch1.u_win0.u_mem/A_DOUT[15] -> u_ch1.u_win0.rdata_q[15]$_DFF_P_/D
     +0.152 ns    670 um  u_front1.u_req.ack$_SDFFE_PP0P_/Q -> u_front1.u_req.ack_rdata[27]$_DFFE_PP_/D
     +0.186 ns    534 um  u_ch3.u_win1.u_mem/A_DOUT[31] -> u_ch3.u_win1.rdata_q[31]$_DFF_P_/D
     +0.191 ns   1766 um  u_apb.req_addr[6]$_DFFE_PP_/Q -> u_front1.u_req.ack_rdata[22]$_DFFE_PP_/D
   region-5:
     +0.017 ns    807 um  u_ch0.u_bg.u_ram.u_mem/B_DOUT[21] -> u_ch0.u_bg.u_ram.rdata_q[21]$_DFF_P_/D
     +0.059 ns    696 um  u_ch0.u_bg.u_ram.u_mem/B_DOUT[28] -> u_ch0.u_bg.u_ram.rdata_q[28]$_DFF_P_/D
     +0.063 ns    674 um  u_ch0.u_bg.u_ram.u_mem/B_DOUT[23] -> u_ch0.u_bg.u_ram.rdata_q[23]$_DFF_P_/D
     +0.071 ns    650 um  u_ch0.u_bg.u_ram.u_mem/B_DOUT[20] -> u_ch0.u_bg.u_ram.rdata_q[20]$_DFF_P_/D
     +0.075 ns    625 um  u_ch0.u_bg.u_ram.u_mem/B_DOUT[17] -> u_ch0.u_bg.u_ram.rdata_q[17]$_DFF_P_/D
   region-6:
     -0.109 ns   1305 um  u_ch2.u_capture.index[3]$_DFFE_PP_/Q -> u_ch2.corr_num[5]$_DFFE_PP_/D
     -0.104 ns   1302 um  u_ch2.u_capture.index[3]$_DFFE_PP_/Q -> u_ch2.corr_num[8]$_DFFE_PP_/D
     -0.104 ns   1279 um  u_ch2.u_capture.index[3]$_DFFE_PP_/Q -> u_ch2.corr_num[10]$_DFFE_PP_/D
     -0.103 ns   1285 um  u_ch2.u_capture.index[3]$_DFFE_PP_/Q -> u_ch2.corr_num[1]$_DFFE_PP_/D
     -0.102 ns   1306 um  u_ch2.u_capture.index[3]$_DFFE_PP_/Q -> u_ch2.corr_num[2]$_DFFE_PP_/D
   region-7:
     -0.068 ns   1076 um  u_ch3.u_bg.u_ram.u_mem/B_DOUT[7] -> u_ch3.u_bg.u_ram.rdata_q[7]$_DFF_P_/D
     -0.068 ns   1193 um  u_ch3.u_bg.u_ram.u_mem/B_DOUT[4] -> u_ch3.u_bg.u_ram.rdata_q[4]$_DFF_P_/D
     -0.057 ns   1136 um  u_ch3.u_bg.u_ram.u_mem/B_DOUT[3] -> u_ch3.u_bg.u_ram.rdata_q[3]$_DFF_P_/D
     -0.034 ns   1070 um  u_ch3.u_bg.u_ram.u_mem/B_DOUT[2] -> u_ch3.u_bg.u_ram.rdata_q[2]$_DFF_P_/D
     -0.024 ns    931 um  u_ch3.u_bg.u_ram.u_mem/B_DOUT[0] -> u_ch3.u_bg.u_ram.rdata_q[0]$_DFF_P_/D
   region-11:
     -0.068 ns   1076 um  u_ch3.u_bg.u_ram.u_mem/B_DOUT[7] -> u_ch3.u_bg.u_ram.rdata_q[7]$_DFF_P_/D
     -0.068 ns   1193 um  u_ch3.u_bg.u_ram.u_mem/B_DOUT[4] -> u_ch3.u_bg.u_ram.rdata_q[4]$_DFF_P_/D
     -0.057 ns   1136 um  u_ch3.u_bg.u_ram.u_mem/B_DOUT[3] -> u_ch3.u_bg.u_ram.rdata_q[3]$_DFF_P_/D
     -0.034 ns   1070 um  u_ch3.u_bg.u_ram.u_mem/B_DOUT[2] -> u_ch3.u_bg.u_ram.rdata_q[2]$_DFF_P_/D
     -0.024 ns    931 um  u_ch3.u_bg.u_ram.u_mem/B_DOUT[0] -> u_ch3.u_bg.u_ram.rdata_q[0]$_DFF_P_/D

On ``route-8`` the five worst placed paths were SRAM reads into their
wrapper registers 60 to 70 um away. With the regions, the read registers of
the window and background SRAMs were pulled along the band toward the logic
that reads them (356 to 1,193 um), and the APB request into channel 1's
target ran 1,447 to 1,766 um until the targets got their box at the east
edge (``region-7``). The capture box of ``region-5`` moved the worst path of
``region-6`` to the capture's index into the channel's control, 1,300 um
east; the repair after the tree closed it.

Routed trials
-------------

Trials with 2 tracks or fewer went on through detailed routing and the ECO.
Each of them routed with 0 violations. The slack is the flow's own, after
extraction at sign-off's capacitance per corner. Power is sign-off's power
check at full load (the ``workload`` window) on the trial's final views.

.. list-table::
   :header-rows: 1
   :widths: 10 34 8 8 8 8 8 8 8

   * - Trial
     - What changed, and why
     - Overflow
     - Setup func, before the ECO (ns)
     - Setup func (ns)
     - Setup shift (ns)
     - Hold, fast (ns)
     - ECO hold buffers
     - Power (mW)
   * - ``route-8``
     - release 1.0, sign-off's figures
     - 2
     - -0.449
     - +0.396
     - +0.495
     - +0.112
     - 609
     - 174.10
   * - ``region-4``
     -
     - 2
     - -0.440
     - +0.461
     - +0.759
     - +0.122
     - 1,421
     - not run
   * - ``region-5``
     -
     - 2
     - -0.309
     - +0.946
     - +1.641
     - +0.143
     - 1,612
     - not run
   * - ``region-6``
     -
     - 8
     - -0.160
     - +0.984
     - +1.509
     - +0.112
     - 945
     - not run
   * - ``region-7``
     -
     - 0
     - +0.472
     - +0.963
     - +1.751
     - +0.101
     - 903
     - 178.02
   * - ``region-9``
     - ``region-7`` with hold repaired to 0.12 ns in the ECO only, so that
       the placement and the global route stay as they were
     - 0
     - +0.472
     - +0.954
     - +1.748
     - +0.133
     - 1,529
     - not run
   * - ``region-10``
     - ``region-9`` with power recovery after the tree (cells on paths
       with over 1.5 ns of setup slack sized down)
     - 1
     - -0.057
     - +0.995
     - +1.190
     - +0.133
     - 1,537
     - 178.03
   * - ``region-11``
     - ``region-9`` with leaf clusters of the clock tree up to 100 um across,
       since ``region-7``'s tree had 3,855 cells against ``route-8``'s 3,342
       for the same sinks (6.9 sinks a leaf against 8.4)
     - 0
     - -0.133
     - +0.893
     - +1.556
     - +0.112
     - 1,545
     - 176.09
   * - ``region-12``
     - ``region-11`` with the repair after global route keeping 0.5 ns in
       place of 1.0, to add fewer buffers before the ECO
     - 2
     - -0.202
     - +0.865
     - +1.566
     - +0.104
     - 1,628
     - 175.94

   * - ``region-13``
     - ``region-11`` with the scan stitching fixed so that no clock root's
       run of flops ends on a synchronizer's first stage (sign-off's
       crossings check failed on ``route-9``, ``signoff.rst``): one pair of
       flops in chain 7 swapped
     - 2
     - +0.310
     - +0.926
     - +1.857
     - +0.109
     - 1,696
     - not run
   * - ``region-14``
     - ``region-13`` with Metal3 keeping 0.30 in reserve, since a change of
       two scan nets moved the band's horizontal overflow between 0 and 2
       tracks, and hold repaired to 0.14 ns in the ECO, since its estimate
       read 0.02 ns more than the extraction after routing
     - 0
     - +0.372
     - +0.924
     - +1.485
     - +0.127
     - 2,881
     - see ``route-10``
   * - ``region-15``
     - ``region-13`` with Metal3 at 0.25, as a check on ``region-14``
     - 0
     - +0.228
     - +0.909
     - +1.389
     - +0.129
     - not counted
     - not run

``region-11`` was built as ``route-9`` at commit 3ca7a48. Its DEF after the
ECO was byte for byte the same as the trial's, and sign-off failed its
crossings check on the scan stitching (``signoff.rst``). ``region-14`` is the
layout that the flow now builds (``route-10``). Its global route after the
tree has no gcell over capacity on any layer, and the router wrote no
congestion report at all. ``route-9``'s final report had also counted 0, but
its congestion report had listed four gcells one track over capacity in the
two horizontal layers together, and ``region-15``'s listed one.

Power
-----

Full-load power rose with the regions, by 3.9 mW on ``region-7``. Summed by
cell class from sign-off's instance power, against ``route-8``:

.. list-table::
   :header-rows: 1

   * - Class (mW)
     - ``route-8``
     - ``region-7``
     - ``region-11`` (``route-9``)
     - ``route-10`` (``signoff-8``)
   * - clock tree (``clkbuf``, ``clkload``)
     - 28.52
     - 30.34
     - 28.77
     - 31.10
   * - repair buffers (``rebuffer``)
     - 3.78
     - 4.95
     - 4.88
     - 4.74
   * - hold buffers
     - 0.37
     - 0.45
     - 0.47
     - 0.82
   * - logic and all else
     - 141.43
     - 142.27
     - 141.97
     - 142.45
   * - total
     - 174.10
     - 178.02
     - 176.08
     - 179.11

Each channel's flops now spread over a band 2,741 um long, and the tree
builder filled its leaves with 6.9 sinks on average where ``route-8``'s had
8.4, so the tree had 513 more cells. Leaves of up to 100 um took it back to
3,337 cells (``region-11``). The same settings gave 3,920 cells once two scan
nets had been swapped (``route-10``), so the bound on the span does not hold
the tree's size robustly. The repair for the +0.8 ns aim added about 2,000
buffers. Power recovery after the tree sized only 108 cells down and saved
nothing measurable (``region-10``). Keeping 0.5 ns in place of 1.0 after
global route saved 0.15 mW but left 2 tracks of overflow (``region-12``).

The job's aim of full-load power below ``route-8``'s 174.10 mW is therefore
missed after three different attempts (power recovery, fuller clock leaves,
less repair before the ECO). The best routed trial, ``route-9``, drew
176.08 mW (sign-off's power check of the stopped run on ``route-9`` gave
176.085 mW). What limits it is the channels' new shape: each spreads its logic and
flops along a band 2,741 um long, where ``route-8`` let them form compact
blocks across bands, and the setup aim adds buffers. Sign-off's figure for
the final layout, ``route-10``, is in the whole sign-off run's record.

Final layout
------------

``route-10`` (commit 818a375) in the whole sign-off run ``signoff-8``:

.. list-table::
   :header-rows: 1

   * - Figure
     - ``route-8`` (``signoff-6``)
     - ``route-10`` (``signoff-8``)
   * - channel cells in their regions (placed, final)
     - 32% to 78%
     - 98.3% to 98.5%, 98.3% to 98.5%
   * - setup, slow corner, func and mbist / shift (ns)
     - +0.396 / +0.495
     - +0.971 / +1.541
   * - hold, fast corner (ns)
     - +0.112
     - +0.156
   * - full-load power (mW)
     - 174.10
     - 179.11
   * - routed wire (m, sign-off)
     - 6.88
     - 8.05
   * - buffers / inverters (final DEF)
     - 15,441 / 16,918
     - 19,345 / 17,359
   * - global-route overflow after the tree
     - 2
     - 0
   * - long channel paths, placed
     - 2,131
     - 2,611

The worst setup paths of ``route-10`` run from a background SRAM's read
data to its wrapper's read register, which the placer put 950 to 1,600 um
from the SRAM's pins, at +0.971 ns (``paths_route10.txt``). The worst
``shift`` path is the APB request to channel 1's target, +1.541 ns, over
1,836 um. Hold is set by the TAP's status synchronizers in the south band,
+0.156 ns.

