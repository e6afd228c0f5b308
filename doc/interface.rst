Naranjilla-COR interface
========================

This note gives what a user of the block sees at its ports and registers.
Together with the specification it is meant to be enough to write a
testbench from. Cycle numbers count rising edges of ``clk_smp`` unless
another clock is named. "Edge T" is the rising edge at which a port value is
sampled.

Ports
-----

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Clock
     - Function
   * - ``clk_smp``
     - in
     - 1
     -
     - sample clock, 125 MHz (150 MHz in the 150 MHz grade)
   * - ``rst_smp_n``
     - in
     - 1
     -
     - reset of the ``clk_smp`` domain, active low, asynchronous to every clock
   * - ``adc_ch0`` .. ``adc_ch3``
     - in
     - 32 each
     - ``clk_smp``
     - four two's complement samples a cycle, earliest in bits 7:0
   * - ``shot_trig``
     - in
     - 1
     - ``clk_smp``
     - shot trigger, common to all channels
   * - ``ret_data``
     - out
     - 64
     - ``clk_smp``
     - return record
   * - ``ret_valid``
     - out
     - 1
     - ``clk_smp``
     - ``ret_data`` holds a record
   * - ``ret_ready``
     - in
     - 1
     - ``clk_smp``
     - the sink takes the record
   * - ``pclk``
     - in
     - 1
     -
     - APB clock, 50 MHz, asynchronous to ``clk_smp``
   * - ``presetn``
     - in
     - 1
     -
     - APB reset, active low
   * - ``apb_psel``, ``apb_penable``, ``apb_pwrite``
     - in
     - 1 each
     - ``pclk``
     - APB control
   * - ``apb_paddr``
     - in
     - 16
     - ``pclk``
     - byte address of a 32-bit word; bits 1:0 must be 0
   * - ``apb_pwdata``, ``apb_pstrb``
     - in
     - 32, 4
     - ``pclk``
     - write data and byte strobes
   * - ``apb_prdata``
     - out
     - 32
     - ``pclk``
     - read data, valid in the cycle with ``apb_pready`` high
   * - ``apb_pready``, ``apb_pslverr``
     - out
     - 1 each
     - ``pclk``
     - transfer end and error
   * - ``apb_irq``
     - out
     - 1
     - ``pclk``
     - interrupt, active high level
   * - ``tck``, ``trst_n``
     - in
     - 1 each
     -
     - IEEE 1149.1 test clock (25 MHz) and asynchronous test reset
   * - ``tap_tms``, ``tap_tdi``
     - in
     - 1 each
     - ``tck``
     - test mode select and test data in, sampled on the rising edge
   * - ``tap_tdo``
     - out
     - 1
     - ``tck``
     - test data out, from a rising-edge register (see below)
   * - ``scan_mode``
     - in
     - 1
     -
     - test mode: opens every clock gate (channels, result FIFOs); 0 in operation
   * - ``scan_en``
     - in
     - 1
     -
     - scan shift enable; 0 in operation
   * - ``scan_in``, ``scan_out``
     - in, out
     - 8 each
     -
     - scan chains, stitched after synthesis; ``scan_out`` is 0 in the RTL

``scan_mode`` and ``scan_en`` must be 0 in operation and in memory BIST.

Sample input
------------

Samples of channel N arrive on ``adc_chN`` as four bytes a cycle. Byte j
(bits 8j+7:8j) is sample 4i+j of the word sampled at cycle i of a capture.
Samples are two's complement, and +127 and -128 are full scale (clipped).

A trigger is a cycle in which ``shot_trig`` is sampled high after a cycle in
which it was sampled low. Holding ``shot_trig`` high gives one trigger.

Trigger acceptance
~~~~~~~~~~~~~~~~~~

Every trigger advances the shared hop position by one (modulo 32), whether
any channel takes it or not. A shot uses the hop position as it was before
that trigger's advance.

A channel in state ``RUN`` accepts a trigger at edge T when it has accepted
no trigger since it entered ``RUN``, or when its previous accepted trigger
was at edge T - P or earlier, where P is the shot period (1,100 cycles at
``LAGS`` = 2, 2,100 at ``LAGS`` = 1). A trigger that comes sooner is dropped
and counted in ``DROP_COUNT``. A channel in any other state ignores triggers
and does not count them.

An accepted trigger at edge T captures the 512 words sampled at edges T + 16
to T + 527 on that channel's ``adc_chN``. The channel's shot number is the
count of its accepted triggers since ``rst_smp_n``, modulo 4096, starting at
0.

Return stream
-------------

``ret_valid`` and ``ret_ready`` follow the usual valid and ready rules. A
record is transferred at each edge at which both are high. While
``ret_valid`` is high and ``ret_ready`` low, ``ret_data`` and ``ret_valid``
hold. With ``ret_ready`` held high the block can send one record a cycle.

.. list-table:: Return record
   :header-rows: 1

   * - Bits
     - Field
     - Detection (type 0)
     - Shot end (type 1)
   * - 63:62
     - channel
     - channel number
     - channel number
   * - 61:60
     - type
     - 0
     - 1
   * - 59:48
     - shot
     - shot number
     - shot number
   * - 47:37
     - lag or count
     - lag of the detection, 0 to 2,047
     - number of detections in the shot, saturated at 2,047
   * - 36:32
     - code
     - code index used for the shot
     - code index used for the shot
   * - 31:20
     - reserved
     - 0
     - 0
   * - 19:0
     - amplitude
     - bin magnitude of the detection
     - largest bin magnitude among the shot's detections, 0 if none

For each shot a channel sends its first four detections in range order,
then one shot-end record. Records of one channel leave in the order in which
the channel made them.

Each channel holds up to eight records in its result FIFO. A record that
finds its channel's FIFO full is dropped and counted in ``OVF_COUNT``. This
holds for shot-end records too.

Between channels, the merger serves the FIFOs in round-robin order. When the
output register is free or is being emptied, the next record comes from the
first non-empty FIFO after the channel served last, in the order 0, 1, 2, 3,
0. After ``rst_smp_n`` the search starts at channel 0. A testbench should
check the order within each channel and the set of records, and may check
this rule.

Registers
---------

APB transfers follow AMBA APB with ``apb_pready`` and ``apb_pslverr``.
Registers in the ``pclk`` domain answer with no wait state. Every other
register and memory lies in the ``clk_smp`` domain and answers after the
request has crossed and its acknowledge has come back, which takes 6 to 14
``pclk`` cycles from the start of the setup phase to the completing edge
(2 for a ``pclk`` register), and up to 23 (21 at 125 MHz) for one whose
setup phase is sampled within 32 ``clk_smp`` cycles of that domain leaving
reset, for any ``clk_smp`` period up to 8.8 ns. Writes honour
``apb_pstrb`` on every register and memory word, byte by byte. Reserved bits
read 0. Writes to ``ID``, ``BIST_STATUS``, ``CH_STATE``, ``STATUS`` and the
counters change nothing and complete without ``apb_pslverr``. An address that
is not in the map completes with ``apb_pslverr`` high and reads 0. So does an
address with bits 1:0 not zero (a misaligned access): it names no word, is
answered in the first access cycle like a ``pclk`` register and after
``presetn`` waits as a ``pclk`` register does, and changes nothing, in any
space.

.. list-table:: Address map
   :header-rows: 1

   * - Address
     - Space
   * - 0x0000 - 0x00FF
     - global registers (``pclk``)
   * - 0x0100 - 0x01FF
     - shared registers (``clk_smp``)
   * - 0x2000 + N x 0x2000
     - channel N, N = 0 to 3, 8 KiB each (0x2000 to 0x9FFF)

.. list-table:: Global registers (``pclk``)
   :header-rows: 1

   * - Address
     - Name
     - Access
     - Reset
     - Bits
   * - 0x0000
     - ``ID``
     - RO
     - 0x4E43_0101
     - block identification: 31:8 block and base-layer release (0x4E43_01);
       7:0 metal revision, which a metal-only revision can change (0x01 since
       release 1.3.1, the first metal revision; 0x00 in release 1.3)
   * - 0x0004
     - ``IRQ_STATUS``
     - RW1C
     - 0
     - bit 0: a memory BIST session ended; bit 1: a memory BIST start was refused;
       bit 2: data lost, a channel dropped a trigger or a result record (since
       release 1.3.1)
   * - 0x0008
     - ``IRQ_MASK``
     - RW
     - 0
     - bits 2:0; ``apb_irq`` is high when any bit is set in both ``IRQ_STATUS`` and ``IRQ_MASK``

``IRQ_STATUS`` bits 0 and 1 are set within eight ``pclk`` cycles of their
event. Refusals close together may set bit 1 once.

Data lost (``IRQ_STATUS`` bit 2)
--------------------------------

A channel drops data in any ``clk_smp`` cycle in which its ``DROP_COUNT`` or
its ``OVF_COUNT`` advances, or would advance if it were not saturated at
0xFFFF: a trigger refused in ``RUN`` within the hold-off, or a result record
that finds the channel's FIFO full. A channel outside ``RUN`` ignores triggers,
so a trigger there is no drop. Each drop sets ``IRQ_STATUS`` bit 2, and
``apb_irq`` is high while bit 2 is set in both ``IRQ_STATUS`` and
``IRQ_MASK``.

- Bound: the bit is set within 14 ``pclk`` cycles (280 ns) of the ``clk_smp``
  edge that ends the cycle of the drop (edge T + 2 for a trigger sampled at
  edge T). A drop reaches ``pclk`` through a
  four-phase request and acknowledge, each through a two-flop synchronizer; a
  drop that comes while a request is in flight waits for that request's
  acknowledge to fall, and then makes a request of its own. The bound is that
  wait at the clocks' periods (8 ns and 20 ns), with one extra cycle of each
  clock for synchronizer settling, and one ``clk_smp`` cycle in which each
  channel's drops are registered: 10 ``pclk`` and 9 ``clk_smp`` periods,
  272 ns. It holds for a ``clk_smp`` period up to 8.8 ns.
- No drop is lost across a clear: writing 1 to bit 2 clears it at the edge that
  completes the write, a drop in that cycle still sets it, and every drop that
  comes more than the bound after the clearing write sets it again. A drop
  shortly before the write may set it again after the write.
- Drops in several channels in one cycle, or in many cycles close together, set
  the bit once; the count of drops is in each channel's ``DROP_COUNT`` and
  ``OVF_COUNT``.
- Resets: a ``clk_smp`` reset clears the request side and sets nothing, and
  a drop that was waiting for the handshake is forgotten with the channel's
  counts. A channel leaves ``RUN`` on it, and the handshake settles within
  eight ``pclk`` cycles, long before software can return a channel to
  ``RUN``. An APB reset clears the bit and the mask; drops during it set the
  bit again after it, and a drop shortly before it may.
- Scan: the flops of this path are not on the scan chains in release 1.3.1
  (see the specification, Metal revision 1). In the 150 MHz grade the APB
  side's are, and the request side's (cleared asynchronously by the
  ``clk_smp`` reset) are not.

.. list-table:: Shared registers (``clk_smp``)
   :header-rows: 1

   * - Address
     - Name
     - Access
     - Reset
     - Bits
   * - 0x0100
     - ``HOP_POS``
     - RW
     - 0
     - 4:0 shared hop position
   * - 0x0104
     - ``BIST_CTRL``
     - WO, reads 0
     -
     - 8: start; 1:0 channel. A write with bit 8 set asks for a session; a
       start written without byte 0 tests channel 0
   * - 0x0108
     - ``BIST_STATUS``
     - RO
     - 0
     - 0 busy; 1 done; 2 last start refused; 3 last accepted start came from
       the TAP; 5:4 channel of the last session; 11:8 fail flags of the last
       session (8 window 0, 9 window 1, 10 coefficients, 11 background);
       done and the fail flags clear when a start is accepted
   * - 0x010C
     - ``CH_STATE``
     - RO
     - 0
     - 3N+2:3N owner state of channel N (codes below)

A write to ``HOP_POS`` in the cycle of a trigger takes effect and the
trigger's own advance is lost. The trigger's shot uses the old position.

.. list-table:: Channel registers, offsets from the channel base
   :header-rows: 1

   * - Offset
     - Name
     - Access
     - Reset
     - Where
     - Bits
   * - 0x0000
     - ``CTRL``
     - RW
     - 0
     - front
     - 0 enable
   * - 0x0004
     - ``STATUS``
     - RO
     - 0
     - front
     - 2:0 owner state; 11:8 result FIFO level (0 to 8)
   * - 0x0008
     - ``SHOT_COUNT``
     - RO
     - 0
     - front
     - 11:0 accepted shots (the next shot number)
   * - 0x000C
     - ``DROP_COUNT``
     - RO
     - 0
     - front
     - 15:0 dropped triggers, saturating
   * - 0x0010
     - ``OVF_COUNT``
     - RO
     - 0
     - front
     - 15:0 dropped records, saturating
   * - 0x0020
     - ``K``
     - RW
     - 0x40
     - core
     - 7:0 threshold factor, unsigned, four fraction bits (0x40 is 4.0)
   * - 0x0024
     - ``DEV_MIN``
     - RW
     - 0x0010
     - core
     - 15:0 least deviation used by the threshold
   * - 0x0080 + 4e
     - ``HOP_TABLE[e]``
     - RW
     - e
     - core
     - 4:0 code index of hop position e, e = 0 to 31
   * - 0x0400 + 4a
     - coefficient memory
     - RW
     - kept
     - core
     - word a, a = 0 to 255
   * - 0x0800 + 4b
     - background memory
     - RW
     - kept
     - core
     - word b, b = 0 to 511: 15:0 mean, 31:16 deviation
   * - 0x1000 + 4a
     - window 0 memory
     - RW
     - kept
     - core
     - word a, a = 0 to 511
   * - 0x1800 + 4a
     - window 1 memory
     - RW
     - kept
     - core
     - word a, a = 0 to 511

Addresses in a channel's space that are not listed complete with
``apb_pslverr``. SRAM contents are never cleared by a reset.

Channel owner state
-------------------

.. list-table::
   :header-rows: 1

   * - Code
     - State
     - Meaning
   * - 0
     - ``OFF``
     - disabled, nothing in progress
   * - 1
     - ``RUN``
     - enabled, takes triggers
   * - 2
     - ``DRAIN``
     - disabled while a shot was in progress, finishing it
   * - 3
     - ``BIST``
     - memory BIST session on this channel
   * - 4
     - ``MEM``
     - an APB access to the channel core in progress

Front registers (``CTRL`` to ``OVF_COUNT``) are read in every state. The rules
for everything else are below. A refused request completes with
``apb_pslverr`` high, changes nothing, and reads 0.

.. list-table:: Outcome of requests by owner state
   :header-rows: 1

   * - Request
     - ``OFF``
     - ``RUN``
     - ``DRAIN``
     - ``BIST``
   * - ``CTRL`` write, enable 1
     - to ``RUN``
     - no change
     - refused
     - refused
   * - ``CTRL`` write, enable 0
     - no change
     - to ``DRAIN``, or to ``OFF`` if no shot is in progress
     - no change
     - no change
   * - core register or memory, read or write
     - done (through ``MEM``)
     - refused
     - refused
     - refused
   * - memory BIST start, from APB or TAP
     - accepted if no session runs
     - refused
     - refused
     - refused

``DRAIN`` goes to ``OFF`` once the shot in progress has sent its records to
the FIFO. A channel enters ``RUN`` with no previous shot, so the first shot
after an enable uses gains of 1. Writes to ``K``, ``DEV_MIN`` and
``HOP_TABLE`` while the channel is enabled are refused, so configuration never
changes under a running shot.

Memory BIST
~~~~~~~~~~~

One controller tests one channel's four SRAMs at a time (both ports of the
background SRAM). A start from APB (``BIST_CTRL``) or from the TAP
(``MBIST_CTRL``) is accepted when no session runs and the channel is in
``OFF``. Otherwise it is refused, ``BIST_STATUS`` bit 2 is set and
``IRQ_STATUS`` bit 1 is set. A refused APB start also completes with
``apb_pslverr``. When an APB start and a TAP start reach the controller in
the same cycle, the APB start wins and the TAP start is refused. The
controller asks the channel's owner state for a start and has the answer two
``clk_smp`` cycles later, so a start that arrives in those two cycles is
refused as if a session ran, and the refusal can be flagged before the APB
transfer of the first start completes. Bit 2 is cleared by the next accepted
start, unless another start was refused while that one was being asked.

A session runs March C- (w0; up r0,w1; up r1,w0; down r0,w1; down r1,w0;
r0) twice, first with solid data (0 is 0x0000_0000) and then with a
checkerboard (0 is 0x5555_5555 at even addresses and 0xAAAA_AAAA at odd
ones), 10,240 operation cycles. A session sets busy when its start is
accepted and ends 10,252 cycles later, clearing busy and setting done. An APB
start is accepted or refused before its write completes; a TAP start is
accepted or refused within 7 ``clk_smp`` cycles of the rising ``tck`` edge
that leaves Update-DR. A session leaves the channel's SRAM contents undefined (the last element leaves the
checkerboard's 0 pattern, which no user may count on). At its end the channel returns to
``OFF``, ``BIST_STATUS`` shows done with the fail flags, and ``IRQ_STATUS``
bit 0 is set.

TAP
---

The TAP follows IEEE 1149.1 with a 4-bit instruction register. The IR
captures 0b0001. After ``trst_n`` or five TCK cycles with TMS high, the TAP
is in Test-Logic-Reset with ``IDCODE`` selected.

.. list-table:: Instructions
   :header-rows: 1

   * - Code
     - Instruction
     - Data register
   * - 0x0
     - ``EXTEST``
     - bypass (the block has no boundary-scan cells)
   * - 0x1
     - ``SAMPLE``
     - bypass (the block has no boundary-scan cells)
   * - 0x2
     - ``IDCODE``
     - 32 bits, 0x2C0A_5001; 31:28 version (0x2 since release 1.3.1, the first
       metal revision; 0x1 in release 1.3), which a metal-only revision can
       change; 11:1 manufacturer, 0 (no JEP106 code)
   * - 0x8
     - ``MBIST_CTRL``
     - 3 bits: 2 start, 1:0 channel. Update-DR with bit 2 set asks for a
       session. Capture-DR loads the value of the last Update-DR (start bit
       and channel), 0 after a TAP reset
   * - 0x9
     - ``MBIST_STATUS``
     - 12 bits, captured: 0 busy, 1 done, 2 last start refused, 3 from TAP,
       5:4 channel, 11:8 fail flags (as ``BIST_STATUS``)
   * - 0xF and all others
     - ``BYPASS``
     - 1 bit, captures 0

Data registers shift least significant bit first. ``tap_tdo`` leaves a
register clocked on the rising edge of ``tck``. After each rising edge it
shows the bit that IEEE 1149.1 would present after the following falling
edge, so a tester that samples TDO just before each rising edge sees
standard behaviour. It is 0 outside Shift-IR and Shift-DR. The chip's pin
stage retimes it to the falling edge.

``MBIST_STATUS`` bits cross from ``clk_smp`` one by one, so a read during a
change can mix old and new bits. Read it again when done is set.

Resets
------

.. list-table::
   :header-rows: 1

   * - Reset
     - Minimum length
     - Clears
     - Effect on the other domains
   * - ``rst_smp_n``
     - 16 ``clk_smp`` cycles and 4 ``pclk`` cycles
     - every ``clk_smp`` register: channels, fronts, FIFOs, merger, BIST
       controller, shared registers
     - an APB access to a ``clk_smp`` register completes with
       ``apb_pslverr``; a running BIST session ends with no done; the TAP
       reads ``MBIST_STATUS`` as 0
   * - ``presetn``
     - 4 ``pclk`` cycles
     - the APB slave, ``IRQ_STATUS`` and ``IRQ_MASK``
     - none; channels keep running and their configuration stays
   * - ``trst_n``
     - 1 ``tck`` cycle
     - the TAP
     - none; a session that the TAP started runs on

``rst_smp_n`` is synchronized in both directions. The ``clk_smp`` domain
enters reset at the second edge after ``rst_smp_n`` is sampled low and leaves
it at the second edge after it is sampled high. While it is in reset,
``ret_valid`` is 0, samples and triggers are ignored, and the channel clock
gates are open so that the synchronous reset reaches every register.
``SHOT_COUNT``, the counters and ``HOP_POS`` return to 0.

From the third ``clk_smp`` edge after ``rst_smp_n`` is sampled high, a
trigger is accepted by a channel once software has enabled it again, and
``ret_ready`` may be high. A rise of ``shot_trig`` sampled while the domain
is in reset gives no trigger, also when the level stays high after it. An
access to a ``clk_smp`` register or memory whose setup phase is sampled
while that domain is in reset completes with ``apb_pslverr``, and so does
an access in progress when that domain enters reset, whether its write took
effect being free. The first access after the domain leaves reset completes
normally. An access that completes within four ``pclk`` cycles after the
domain enters reset, or whose setup phase is sampled in the last ``pclk``
cycle before it leaves reset, may complete either way.

``presetn`` is synchronized on release by two ``pclk`` flops. An access whose
setup phase is sampled at the first or second ``pclk`` edge after
``presetn`` rises waits two or one extra cycles with ``apb_pready`` low, and
then completes normally. A ``clk_smp`` access in progress when ``presetn``
falls is abandoned, and whether its write took effect is free. A memory
BIST event while ``presetn`` is low may set no bit; ``BIST_STATUS`` keeps
done and the refusal flag.

``trst_n`` acts at once. A BIST start that the TAP issued before it is either
taken or lost, never taken twice.

150 MHz grade
-------------

Release 1.4 is the block for a 600 MS/s ADC: ``clk_smp`` runs at 150 MHz
(6.667 ns), still four samples a cycle. Ports, pins, registers, records,
resets and every latency counted in cycles are those of release 1.3.1.
What differs for a user is time:

.. list-table::
   :header-rows: 1

   * - Item
     - 125 MHz (release 1.3.1)
     - 150 MHz grade (release 1.4)
   * - ``clk_smp`` period
     - 8 ns
     - 6.667 ns
   * - ``adc_ch0`` .. ``adc_ch3`` input budget
     - 3.6 ns
     - 3.0 ns
   * - ``shot_trig`` input budget
     - 3.2 ns
     - 2.667 ns
   * - ``ret_data``, ``ret_valid`` out, ``ret_ready`` in
     - 4.4 ns
     - 3.667 ns
   * - ``scan_*`` outside shift
     - 4.0 ns
     - 3.333 ns
   * - APB, TAP and scan shift
     - 8, 20 and 20 ns
     - unchanged
   * - data-lost bound (10 ``pclk`` and 9 ``clk_smp`` periods)
     - 272 ns
     - 260 ns, inside the same 14 ``pclk`` cycles
   * - one shot per 1,100 ``clk_smp`` cycles
     - 8.8 us
     - 7.33 us

``ID`` reads 0x4E43_0101 and IDCODE 0x2C0A_5001, as in release 1.3.1, so
software and the TAP cannot tell the grade from the 125 MHz block; the
part's marking and the test program must.

