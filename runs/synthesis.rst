Synthesis at full size
======================

The first synthesis of the whole RTL (``synth-1``) gave 107,607 cells, of
which 5,554 buffers, and 15,980 registers, in 1.637 mm2 of standard cells
beside 1.438 mm2 of SRAMs. Each channel was 23,488 cells, its correlator
alone 14,771. Synthesis took 7.6 s.

We set ``LAGS`` = 2 from this count. Scan, the clock tree and repair add
roughly 5 to 15% to a synthesized count, which puts ``LAGS`` = 2 at about
115,000 to 125,000 placed cells. A trial at ``LAGS`` = 1 on an earlier RTL
gave 94,500 synthesized cells against 119,500 at 2 on the same snapshot, so
one lag a cycle would have placed near 100,000 or fewer. Two lags a cycle come
nearer 110,000 and sustain the shorter shot period.

Worst paths of ``synth-1``, each a single arithmetic stage::

    u_chN/u_corr coef -> g_phase[p].product        8x9 multiply       -0.92 ns
    u_chN/u_thr  cfg_k -> scaled_2_q               8x16 multiply      -1.33 ns
    u_chN/u_tracker gain_q -> weight_q             reweighting        -0.93 ns
    u_frontN/u_shot holdoff -> accept -> count     trigger accept     -1.03 ns

The fixes went into the RTL (commit 0c43500). The correlator recodes each
weight into radix-4 Booth digits when it loads, so the multiply stage adds
only pairs of partial products. The threshold multiply takes four stages, and
the tracker registers its product before the shift and saturation. That cost
4,700 cells (``synth-2``: 112,433 cells, +0.013 ns). The last path,
``ret_ready`` into the FIFO pointers of all four fronts, was cut by
registering the merger's pop (commit c201ed0, ``synth-3``: +0.542 ns, worst
path ``u_chN/u_bg`` deviation update).

.. list-table:: ``synth-3`` by unit
   :header-rows: 1

   * - Unit
     - Cells
     - Buffers
     - Area with SRAMs (um2)
   * - ``u_ch0`` .. ``u_ch3``
     - 24,569 each
     - 1,338 each
     - 745,186 each
   * - ``u_front0`` .. ``u_front3``
     - 3,064 to 3,081
     - 256 to 287
     - 57,029 to 57,125
   * - shared
     - 1,906
     - 225
     - 32,366
   * - total
     - 112,479
     - 6,670
     - 3,241,422

The equivalence check proved the ``synth-3`` netlist equal to the RTL.
