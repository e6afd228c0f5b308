BIST and TAP runs on the final netlist
======================================

Chip integration receives, with the views of ``naranjilla_cor``, the bench's
memory BIST and TAP runs simulated on the routed netlist. The three runs are
the lines of ``tb/runs.txt`` that start with ``+test=bist``,
``+test=bist_faults`` and ``+test=tap``. The netlist is simulated with the
kit's standard-cell models (the sixteen ``sg13g2_slgcp_1`` clock gates
included), the SRAM models of ``tb/models`` and the kit's core models that
they instantiate. It starts from X, as the RTL does.

No SDF is read and specify blocks are off, so the netlist runs without
back-annotated delays (zero delay). These runs check function only. Setup and
hold are sign-off's timing checks at the three corners.

The netlist has exactly the 31 ports of the RTL, so no port is left open.
The bench holds ``scan_en`` and ``scan_mode`` at 0 through every run, as
sign-off does in the func and mbist modes. ``scan_in`` carries the bench's
noise, which the scan flops ignore while ``scan_en`` is low.

Commands
--------

.. list-table::
   :header-rows: 1

   * - Command
     - What it does
   * - ``make netlist-sim``
     - the three runs on ``build/flow/final/naranjilla_cor.v`` into
       ``build/netsim/``; ``NETSIM_NETLIST``, ``NETSIM_DIR`` and
       ``NETSIM_RUNS`` (plusargs separated by ``;``) choose others
   * - ``make handoff-sim``
     - the same runs on the netlist that the hand-off ships
       (``build/handoff/verilog/naranjilla_cor.v``) into
       ``build/handoff/sim/``. ``make handoff`` runs it before it writes the
       manifest, which lists the logs
   * - ``make netlist-sim-fails``
     - the BIST run on a copy of the netlist with one SRAM read data bit
       tied high, which must fail

Each run is judged from its own log. It passes when the simulator exits with
0 and the log holds ``BENCH PASS`` and no ``BENCH FAIL``. A netlist that cannot
be read, a run that does not finish within 30 minutes and a crash all fail.
The first lines of every log give the netlist's path and sha256, the plusargs,
the models and the note that no delays were back-annotated. The last line
gives the verdict, the exit code and the wall time.

Netlists
--------

``make handoff`` ran the three runs on the shipped netlist of ``route-8``
(sha256 ``a3539b9ee2f7a4df...``, without the 21 antenna diodes) in the fresh
clone of ``signoff-4`` at commit 6657fba, and all three passed:

.. code-block:: text

   PASS +test=bist (38.41 s wall, 488752 kB peak, build/handoff/sim/test_bist.log)
   PASS +test=bist_faults +sram_fault=... (24.81 s wall, build/handoff/sim/...)
   PASS +test=tap (2.72 s wall, 378744 kB peak, build/handoff/sim/test_tap.log)
   [83712.9 ns] APB session on channel 0: fail flags 0101, expected 0101
   [167392.9 ns] APB session on channel 1: fail flags 0000, expected 0000
   [419767.3 ns] TAP session on channel 3: fail flags 1100, expected 1100
   [589847.3 ns] TAP session on channel 1: fail flags 0000, expected 0000
   [642407.3 ns] BIST windows: start seen at 85437.3 ns, apb_irq rose at 167437.3 ns, 10.0 cycles after the last window

The figures below were made first on ``route-7``, with the committed flow
scripts of commit 37adb9b (final DEF ``cd0e7597...``).

.. list-table::
   :header-rows: 1

   * - Netlist
     - sha256
   * - ``build/flow/final/naranjilla_cor.v`` (``route-7``)
     - ``d8d4a1d16a79611302af5316a07e3fe9b092f4ce7eba574a4d545df1d9a01328``
   * - ``build/handoff/verilog/naranjilla_cor.v`` (``route-7``, shipped)
     - ``a05bb8d99df7357f5480925032e3c91f2ae6c28ba26b5c4dc9b8a362a42c338f``

Results
-------

Every run passed on both netlists of ``route-7``. Each used 4 threads and at
most 0.4 GB, and the whole target took about 20 s on either netlist.

.. list-table:: Wall time of each run (s), ``route-7``
   :header-rows: 1

   * - Run
     - Final netlist
     - Shipped netlist
     - RTL
   * - ``+test=bist``
     - 8.3, PASS
     - 8.8, PASS
     - 2.7, PASS
   * - ``+test=bist_faults`` with six SRAM faults
     - 9.7, PASS
     - 8.0, PASS
     - 2.5, PASS
   * - ``+test=tap``
     - 1.0, PASS
     - 1.1, PASS
     - 0.3, PASS

Below the header, every netlist log holds the same lines as the RTL's run,
figures and simulated times included (the fault run lists its faults in
another order). From the BIST run:

.. code-block:: text

   [482907.3 ns] simultaneous starts: APB accepted 15 times, TAP 1 times
   [642407.3 ns] BIST windows: start seen at 85437.3 ns, apb_irq rose at 167437.3 ns, 10.0 cycles after the last window
   FIGURE bist_e1_start_ns 85437.3
   FIGURE bist_e12_end_ns 167357.3
   BENCH PASS
   netlist-sim: PASS, exit code 0, 8.26 s wall, 371228 kB peak

The fault run holds u_ch0.u_win0 dout0 at 1, u_ch0.u_coef addr7 at 0,
u_ch2.u_win1 addr8 at 1, u_ch2.u_bg dout17 at 0, u_ch3.u_coef dout30 at 1
and u_ch3.u_bg addr0 at 0. Each session reports the flags of its own channel
(u_win0, u_win1, u_coef and u_bg from the right):

.. code-block:: text

   [83712.9 ns] APB session on channel 0: fail flags 0101, expected 0101
   [167392.9 ns] APB session on channel 1: fail flags 0000, expected 0000
   [251072.9 ns] APB session on channel 2: fail flags 1010, expected 1010
   [334752.9 ns] APB session on channel 3: fail flags 1100, expected 1100
   [419767.3 ns] TAP session on channel 3: fail flags 1100, expected 1100
   [504807.3 ns] TAP session on channel 2: fail flags 1010, expected 1010
   [589847.3 ns] TAP session on channel 1: fail flags 0000, expected 0000
   [674887.3 ns] TAP session on channel 0: fail flags 0101, expected 0101
   BENCH PASS

The TAP run prints no register values. The bench compares every ``tap_tdo``
bit with its own TAP model and each IDCODE read with ``1C0A5001``, and prints
only a mismatch, so its log is the start line and ``BENCH PASS``. To see the
values we repeated the run on the final netlist of ``route-7`` with
``+verbose``, which prints every TDO bit, and read the shifted registers back
from it:

.. list-table::
   :header-rows: 1

   * - Register
     - Read
     - When
   * - IDCODE
     - ``1c0a5001``
     - every one of the 8 reads: after ``trst_n``, after a TMS reset,
       through Pause-DR, after an empty DR scan, after resets from Shift-DR
       and Pause-IR, in the first scan after ``trst_n`` and at the end of
       the test
   * - MBIST_STATUS
     - ``019``
     - during the TAP session on channel 1 (busy, started from the TAP,
       channel 1), equal to ``BIST_STATUS`` read over APB
   * - MBIST_STATUS
     - ``000``
     - while the ``clk_smp`` domain is in reset, and after it

The verbose log is not shipped, because it holds about 970 lines of TDO bits.

Bad inputs
----------

``make netlist-sim-fails`` disconnects bit 0 of ``A_DOUT`` of
``u_ch1.u_win0.u_mem`` in a copy of the final netlist (``route-7``) and
drives the net from a ``sg13g2_tiehi`` cell. The BIST run then sets the
window SRAM's flag on channel 1, and the target fails as it must (9 s):

.. code-block:: text

   FAIL +test=bist (8.32 s wall, 383456 kB peak, build/netsim_fails/sim/test_bist.log)
   BENCH ERROR at 167687.3 ns: APB BIST end: BIST fail flags 0001, expected 0000
   BENCH FAIL (1 errors)
   PASS netlist-sim-fails

Runs that could not run were also seen to fail:

.. list-table::
   :header-rows: 1

   * - Input
     - Result
   * - a netlist path that does not exist
     - the copy fails and the target stops
   * - a netlist with an added input ``scan_test``
     - ``FAIL netlist-sim: ports that the bench does not drive: scan_test``
   * - a netlist cut off at line 300,000
     - ``FAIL +test=tap``, exit code 1, the module has no end
   * - ``+test=bist`` with a 3 s time limit
     - ``FAIL +test=bist``, exit code 124
   * - ``+test=nonesuch``
     - ``FAIL``, ``BENCH ERROR at 432.9 ns: unknown test 'nonesuch'``

Not covered
-----------

- Delays, glitches and timing checks, since the netlist runs at zero delay.
- The other nine runs of the bench. Sign-off runs the whole bench on the
  synthesized and final netlists.
- The IDCODE and MBIST_STATUS values appear only in the verbose run above,
  not in the shipped TAP log.
