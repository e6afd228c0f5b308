Naranjilla-COR specification
============================

Naranjilla-COR is the four-channel coded-pulse correlator and detector of an
APD lidar receiver. Each channel takes four 8-bit ADC samples a cycle at
``clk_smp`` (125 MHz, the 500 MS/s sample rate over four), captures a
2,048-sample window after each shot trigger, correlates it against the shot's
16-chip code, and reports range bins that stand out from their background.
The block is one flat level, ``naranjilla_cor``, in IHP SG13G2, with four
channels, 16 SRAMs and shared APB, memory BIST, TAP and return-stream logic.
Ports, registers and records are in the interface note. This note gives the
function bit by bit, the timing of a shot, the structure, and the main sizes
and margins of the layout.

Channel function
----------------

Notation
~~~~~~~~

A shot's window holds samples x[0] to x[2047] (word i of the capture holds
x[4i] to x[4i+3]). x[n] is 0 for n of 2,048 and above. The code of a shot is
c = ``HOP_TABLE[h]``, where h is the hop position of its trigger. The
original coefficients of code c are o[0] to o[15], byte j of coefficient word
4c + w (bits 8j+7:8j) being o[4w + j], all signed 8-bit. ``>>>`` is an
arithmetic shift right (it rounds toward minus infinity) and sat8(v) clamps
v to -128 to 127.

Amplitude class
~~~~~~~~~~~~~~~

Codes use chip amplitudes -2 to +2, written as coefficients of 32 times the
amplitude. The class of a coefficient v is:

.. list-table::
   :header-rows: 1

   * - v
     - class
   * - v < -32
     - -2
   * - -32 <= v <= -1
     - -1
   * - 0
     - none
   * - 1 <= v <= 32
     - +1
   * - v > 32
     - +2

Saturation tracker
~~~~~~~~~~~~~~~~~~

The tracker keeps an echo (valid, lag E, magnitude) taken from the
detections of the shot that is being correlated. The echo is cleared when a
correlation starts and when the channel enters ``RUN``. Each detection whose
bin magnitude is greater than the echo's (or any detection while the echo is
not valid) replaces the echo and clears the clip counts. This includes
detections past the first four.

During the capture of the current shot the tracker counts, for each class
-2, -1, +1, +2, the samples x[n] that are full scale (+127 or -128) and lie
in the window E <= n < E + 32 of the valid echo. Sample n belongs to chip
(n - E) >>> 1, and it counts under the class of that chip's original
coefficient in the current shot's code. Samples of class none are not
counted. The counts are cleared at the start of each capture. Each count
saturates at 63.

A sample is counted against the echo as it stands when the sample is
processed. The detection of lag L of the correlated shot always comes before
sample L of the next capture (see the lead under Shot timing), so in
operation the counts at the end of a capture are exactly the full-scale
samples of the current shot that lie in the window of the strongest detection
of the previous shot.

Gains and reweighting
~~~~~~~~~~~~~~~~~~~~~

At the end of capture each class gets a gain G = 16 + min(count, 16), in
sixteenths (1.0 to 2.0). The reweighted coefficients are

    r[k] = sat8((o[k] * G[class(o[k])]) >>> 4)

with G = 16 for class none. With no valid echo every count is 0 and r = o.
The reweighted copy of code c is written to coefficient words 128 + 4c to
128 + 4c + 3 in the layout of the originals, read back, and used by the
correlator.

Correlation
~~~~~~~~~~~

For each lag L from 0 to 2,047,

    y[L] = sum over k = 0..15 of r[k] * (x[L + 2k] + x[L + 2k + 1])

Pair sums are 9 bits, products 17 bits and lags 21 bits, all signed, with no
overflow. Even lags use the pair sums of even index (phase 0) and odd lags
those of odd index (phase 1).

Range bins
~~~~~~~~~~

Bin b (0 to 511) covers lags 4b to 4b + 3. Its magnitude M[b] is the largest
magnitude abs(y[L]) of the four, and its position p[b] the lowest of the four offsets that
reach it. The bin's lag is 4b + p[b]. M is at most 2^19, so 20 bits hold it.

Background and threshold
~~~~~~~~~~~~~~~~~~~~~~~~

Background word b holds the mean m[b] (bits 15:0) and deviation d[b] (bits
31:16), both unsigned. The scaled magnitude is s[b] = min(M[b] >> 4, 65535).
The threshold is

    t[b] = m[b] + ((K * max(d[b], DEV_MIN)) >> 4)

in 21 bits, with ``K`` and ``DEV_MIN`` from the channel registers.

Detection
~~~~~~~~~

Bin b is a detection when all three hold:

- s[b] > t[b]
- M[b] > M[b - 1], with M[-1] = 0
- M[b] >= M[b + 1], with M[512] = 0

A peak split evenly across two bins is thus reported once, at the nearer
bin. The first four detections in bin order give records of type 0, and
every detection goes to the tracker.

Background update
~~~~~~~~~~~~~~~~~

Every bin that is not a detection is folded into its background:

    e = s[b] - m[b] (signed)

    m'[b] = m[b] + (e >>> 4)

    d'[b] = d[b] + ((abs(e) - d[b]) >>> 4)

A detected bin keeps its word, so a steady target is never absorbed into its
own background, while bins of rising noise keep adapting. Both results stay
within 0 to 65,535. ``DEV_MIN`` keeps the threshold above the mean even when
the memory holds zeros, as after memory BIST.

Shot end
~~~~~~~~

After bin 511 the channel sends a shot-end record with the number of
detections and the largest detection magnitude of the shot.

Reference model and workload cases
----------------------------------

``model/cor_model.py`` models one channel at the level of the shot. It has
no cycle timing. For each accepted trigger it takes the 512 window words and
the hop position, and returns the clip counts, gains, reweighted
coefficients, the 2,048 lags, the bins, the detections and the records. The
background, the tracker echo and the reweighted copy in coefficient words 128
to 255 carry over from shot to shot. A ``Block`` object holds the shared hop
position and advances it on every trigger. The model uses only the Python
standard library and runs 24 shots on four channels in about a second.

``python3 model/cor_model.py --self-test`` runs hand-checked cases and ends
with the line ``N passed, N failed``. Its exit status is 0 only when none
failed. The cases are:

- class table edges and sat8 of negative products, which must round toward
  minus infinity
- full-scale correlation (2^19 at every complete lag) and the zeros past the
  window
- bin position at ties, a split peak, a plateau of full-scale bins and the two
  window edges
- the four-record limit, with the largest magnitude and the echo taken from a
  fifth detection
- a zero background with and without ``DEV_MIN``, and the rounding of the
  background update
- an echo at each of the four lag positions, which must count under the right
  chip class and give exactly the hand-computed weights
- a shot without detections, after which the gains return to 1
- a steady target over 64 shots, which must stay detected while its bin keeps
  its background word
- noise rising from 200 to about 800 over a background of mean 200,
  deviation 20 and ``K`` = 0x50, which must stop being detected

``python3 tests/cases/gen_cases.py`` writes ``tests/cases/workload/`` from
the model with a fixed seed and prints the statistics of the workload. With
``--check`` it writes nothing and fails when a committed file differs from
what it would write. It also fails when the workload misses one of its
coverage goals.

Workload
~~~~~~~~

The workload has 24 shots on all four channels. Each channel has its own
hop table and 32 codes. Thirty codes have seven chips of amplitude 2, eight
of amplitude 1 and one of 0, with random signs and order, chosen for low
sidelobes. Two codes a channel are off the grid of 32 times the amplitude and
contain -128, 127, -33, 33, -32, 32, -1, 1 and 0, so the reweighting reaches
its rounding and saturation. The strongest echo of a channel stays at one lag
for three shots, so the tracker sees it again, and the eight groups cover the
four lag positions twice. Most shots add one to three weaker echoes and
Gaussian noise. Two shots a channel add six, one has a weak echo alone and
one has noise alone.

.. list-table::
   :header-rows: 1

   * - Channel
     - ``K``
     - ``DEV_MIN``
     - Starting background
     - Noise (LSB rms)
   * - 0
     - 0x40
     - 0x0010
     - settled on noise
     - 3
   * - 1
     - 0x50
     - 0x0020
     - zero, as after memory BIST
     - 4
   * - 2
     - 0x30
     - 0x0000
     - settled on noise
     - 3, then 8 from shot 12
   * - 3
     - 0xC8
     - 0x0008
     - settled, 24 bins at extreme words
     - 5

Every spacing is at least 1,100 cycles, with four longer gaps (1,101,
1,500, 2,100 and 4,000). The records do not depend on the spacing, so a
testbench at ``LAGS`` = 1 can stretch every spacing to 2,100 cycles and use
the same expected files.

.. list-table:: Generated workload
   :header-rows: 1

   * - Channel
     - Records
     - Detections a shot
     - Shots over four
     - Shots with none
     - Clipped samples counted
     - Gains seen (sixteenths)
   * - 0
     - 119
     - 3 to 63
     - 23
     - 0
     - 149
     - 18 to 28
   * - 1
     - 120
     - 5 to 108
     - 24
     - 0
     - 158
     - 17 to 28
   * - 2
     - 120
     - 16 to 133
     - 24
     - 0
     - 162
     - 17 to 28
   * - 3
     - 108
     - 0 to 18
     - 19
     - 2
     - 150
     - 17 to 26

Most detections are sidelobes of the clipped echoes and, on channels 1 and 2,
noise while the background adapts. Each channel has counted clips at all four
lag positions, and one clip window on channel 3 runs past sample 2,047. No
class reaches a gain of 2.0 in the workload, because that needs eight clipped
chips of one class. The self-test covers it.

Decisions
~~~~~~~~~

We read the specification as follows where it left room:

- The echo that sets the gains of shot k is the strongest detection of the
  channel's previous accepted shot, however long ago that shot was. Only a
  new correlation or an entry into ``RUN`` clears it.
- Among detections of equal magnitude the nearest stays the echo, because
  only a greater magnitude replaces it.
- The class table applies to every coefficient value, not only to multiples
  of 32.
- The record's code field is the code index ``HOP_TABLE[h]``, not the hop
  position h.
- The reweighted copy is written before it is read on every shot, so its
  starting contents never matter. The case file loads zeros there.
- The model has no timing and assumes the lead of the correlation over the
  capture is positive. A detection that comes after its sample has passed
  would make the hardware's clip counts differ from the model's.

Four limits of the specification can never be reached, so a testbench cannot
reach them and a coverage exclusion is justified. A clip count stays at 32 or
below, because the window holds 32 samples and a new echo clears the counts.
The scaled magnitude stays at 32,768 or below, because M is at most 2^19. A
shot has at most 256 detections, because two adjacent bins can never both be
detections. The background update stays within 0 to 65,535, because the new
mean lies between the old mean and s, and the new deviation between the old
deviation and \|e\|. The model keeps the clamps as the specification writes
them and asserts the last bound.

Shot timing
-----------

Each channel has two engines that overlap: the capture of shot k and the
correlation of shot k - 1. At ``LAGS`` = 2 a shot is captured in 512 cycles
and correlated in 1,024 (two lags a cycle); the period P is 1,100 cycles.
At ``LAGS`` = 1 correlation takes 2,048 cycles and P is 2,100.

Weight update
~~~~~~~~~~~~~

Cycle 0 is the cycle in which the capture presents the last window word to
its SRAM. A read through an SRAM wrapper returns data three cycles after its
request (input register, macro, output register), which adds two cycles to
the plan's table.

.. list-table::
   :header-rows: 1

   * - Cycle
     - Step
   * - 2
     - clip counts final
   * - 3 - 6
     - gains applied to words 0 - 3, one word a cycle
   * - 4 - 7
     - shifted products registered
   * - 5 - 8
     - reweighted words saturated, registered and written to the reweighted
       copy
   * - 9 - 12
     - four words read back
   * - 12 - 15
     - read data loads the coefficient registers
   * - 2 - 13
     - first nine window words read into the pair-sum line (other SRAM)
   * - 16
     - first multiply

The limit is 18 cycles, so two remain. Reweighting one word a cycle, in
step with the writes, needs four scalers instead of sixteen. An assertion in
``cor_channel`` checks the distance on every shot with the update
sequencer's own step counter.

Lead of the correlation over the capture
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Let the trigger of shot k - 1 be at edge 0. Its capture takes the words of
edges 16 to 527, and its first multiply is at 543. At ``LAGS`` = 2, lag L is
multiplied at 543 + L/2 and detected a latency D later. The next trigger is
at P or later, so sample L of shot k arrives at P + 16 + L/4 or later. The
lead is

    P + 16 + L/4 - (543 + L/2 + D) = P - 527 - L/4 - D

which is smallest at L = 2,047: 61 - D cycles at ``LAGS`` = 2 with
P = 1,100. At ``LAGS`` = 1 it is P - 527 - 3L/4 - D, or 38 - D cycles with
P = 2,100. D, from the multiply to the tracker seeing the detection, is 14
to 15 cycles at ``LAGS`` = 2 and 16 to 19 at ``LAGS`` = 1, so the lead at
the last lag is at least 46 and 19 cycles. The tracker's window has no
pre-roll (it starts at the echo lag), so a positive lead is enough. The
bench checks the records, and through them the gains, against the model on
every shot of the workload.

A trigger closer than P is dropped (``DROP_COUNT``), so the lead can never be
negative in operation.

Clock gating
~~~~~~~~~~~~

Each channel core runs on a gated branch of ``clk_smp``. The gate enable is
registered in the channel front end and is the OR of an accepted trigger
whose shot has not started, a shot in capture, update, correlation or
detection (the core's busy flag, which covers the detection pipeline until
the last record reaches the FIFO), a BIST session on the channel, an APB
access to the core, and the ``clk_smp`` reset. A channel with nothing in
progress has its gate closed, whether it is enabled or not. ``scan_mode``
opens every gate.

The result FIFO, the trigger acceptance, the owner state and every crossing
into the channel lie on the ungated branch, so none of them depends on the
gate.

Structure
---------

.. list-table::
   :header-rows: 1

   * - Instance
     - Module
     - Clock
     - Function
   * - ``u_smp_reset``
     - ``sync_2ff``
     - ``clk_smp``
     - synchronizes ``rst_smp_n``, both edges
   * - ``u_smp_regs``
     - ``smp_regs``
     - ``clk_smp``
     - trigger register and edge, shared hop position, shared registers
   * - ``u_apb``
     - ``apb_slave``
     - ``pclk``
     - APB decode, global registers, request crossing to ``clk_smp``
   * - ``u_tap``
     - ``jtag_tap``
     - ``tck``
     - TAP controller, IDCODE, bypass, BIST control and status
   * - ``u_mbist``
     - ``mbist_ctrl``
     - ``clk_smp``
     - March C- sequencer, one channel a session
   * - ``u_merge``
     - ``ret_merger``
     - ``clk_smp``
     - round-robin merge onto the return stream
   * - ``u_front0`` .. ``u_front3``
     - ``ch_front``
     - ``clk_smp``
     - owner state, clock gate, trigger acceptance, result FIFO, request
       target
   * - ``u_ch0`` .. ``u_ch3``
     - ``cor_channel``
     - gated ``clk_smp``
     - capture, tracker, coefficients, correlator, bins, background,
       threshold and peak picker, and the channel's four SRAMs

SRAM read paths
~~~~~~~~~~~~~~~

Clock to data out at the slow corner is 6.45 ns (1P 512x32), 5.19 ns (1P
256x32) and 6.62 ns (2P 512x32). Of the 8 ns period this leaves 1.55, 2.81
and 1.38 ns before setup, uncertainty and OCV, so every data output is
registered in its wrapper by flops placed at the macro's pin edge, with no
logic in front. The BIST compare uses the registered data in the next cycle,
inside the wrapper, and only one sticky fail flag per SRAM leaves it. The
enables of each macro come from flops with a synchronous reset, and its
address and data flops have no reset.

Resets
~~~~~~

``rst_smp_n`` passes a two-flop synchronizer and is then a synchronous reset
of the whole ``clk_smp`` domain, so assertion is as clean as release. An
asynchronous assertion could reach the address flops of an SRAM and its
enable flop in different cycles and write a retained word at a wrong
address. The channel gates open during reset, so every gated register sees
it. The minimum length of 16 ``clk_smp`` and 4 ``pclk`` cycles covers the
synchronizer (2 cycles), the gate (2 cycles), and the APB side's synchronizer
of the domain's reset state (2 ``pclk`` cycles), which must see the reset to
abandon a request in flight.

The request crossing from APB uses a four-phase level handshake. Its
address, data and strobes have no reset and change only while the crossing
is idle. After ``rst_smp_n`` the ``clk_smp`` side takes no request until it
has seen the request level low, so a request that was pending across the
reset is never taken twice. The TAP's BIST start is a toggle. During reset
the ``clk_smp`` side loads its copy of the toggle instead of clearing it, so
no start appears from the reset itself.
