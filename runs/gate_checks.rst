Scan shift and reset from X
===========================

Both checks simulate the final netlist of ``route-6`` (commit 737b466) with
the kit's cell and SRAM models and no delays. ``make scan-shift`` traces each
chain in the netlist from ``scan_in`` to ``scan_out`` through the scan flops
and lockup latches, compares the trace with the placement's chain report,
and then shifts 0s, 1s and a pseudo-random sequence through all eight chains
at once with ``scan_mode`` and ``scan_en`` high and the three clocks at 40 ns
in phase. ``make reset-x`` starts the netlist from X, runs the clocks at 8,
20 and 40 ns, releases the three resets a little after their minimum
lengths, and checks every control output in every cycle up to 6 us.

.. code-block:: text

   PASS chain0 shift over 2313 flops: 9252 cycles compared, scan_out equal to scan_in 2313 cycles before
   ...
   PASS chain6 shift over 2311 flops: 9244 cycles compared, scan_out equal to scan_in 2311 cycles before
   PASS chain_ends every chain begins and ends on a clk_smp flop
   PASS reset_sync_unscanned no u_apb.u_prst flop in a chain
   PASS lockup_half_cycle 13 latches, 110 output changes, every one at a falling clock edge and equal to the value launched at the rising edge before
   PASS scan shift

   PASS ret_valid known in all 707 clk_smp cycles (known from 25.3 ns)
   PASS apb_pready known in all 283 pclk cycles (known from 24.7 ns)
   PASS apb_irq known in all 283 pclk cycles (known from 24.7 ns)
   PASS tap_tdo known in all 141 tck cycles (known from 51.1 ns)
   PASS read_IDCODE through the TAP: 1c0a5001
   PASS reset from X

The shift took 77 s and 1.2 GB, the reset run 1.5 s. ``make scan-shift-fails``
ties one scan input in chain 3 to 0 and must see ``FAIL chain3 shift``;
``make reset-x-fails`` takes the reset from the register behind ``ret_valid``
and must see ``FAIL ret_valid``. Both did.

On the older layout ``route-0`` the shift failed in four chains. The APB reset
synchronizer sat in chain 1, and shifting 0s through it cleared 50 pclk flops
of chains 1, 2, 4 and 6 asynchronously. It has been out of scan since.

Not covered: hold margins of the shift (timed by sign-off in shift mode), and
the chains' capture cycle. Data outputs are unknown after reset until a record
is sent (``ret_data``), which the specification allows. After reset 14,960 of
18,502 scan flops are still unknown, nearly all datapath registers of the
channels and front ends, and all SRAM outputs.

route-8
-------

Both checks ran again on ``route-8`` (``make signoff`` from a fresh clone of
commit 2f0b81d), with the result FIFOs' gates and 27 lockup latches in the
chains:

.. code-block:: text

   PASS chain0 traced 2314 flops, 3 lockups, 3 root changes (0 without lockup), inversions 0; flow report 2314, same order; clocks clk_smp 2278, pclk 36; ends clk_smp .. clk_smp
   PASS chain7 shift over 2314 flops: 9256 cycles compared, scan_out equal to scan_in 2314 cycles before
   PASS lockup_half_cycle 27 latches, 238 output changes, every one at a falling clock edge and equal to the value launched at the rising edge before
   PASS scan shift
   PASS ret_valid known in all 707 clk_smp cycles (known from 25.3 ns)
   PASS tap_tdo known in all 141 tck cycles (known from 51.1 ns)
   PASS reset from X

The shift took 49 s and 1.2 GB, the reset run 1 s. Their twins failed as
they must:

.. code-block:: text

   FAIL chain3 shift over 2314 flops: 4637 of 9256 cycles wrong (0 unknown), first at shift cycle 4628 (saw 0)
   FAIL ret_valid unknown in 707 of 707 clk_smp cycles, first at 345.3 ns
