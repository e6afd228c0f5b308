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
the memory holds zeros.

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
     - zero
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
At ``LAGS`` = 1 correlation takes 2,048 cycles and P is 2,100. For a trigger
accepted at edge T, the shot-end record enters the result FIFO at edge
T + 1,582 at ``LAGS`` = 2 and T + 2,606 at ``LAGS`` = 1.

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

The result FIFO's pointers and counters, the trigger acceptance, the owner
state and every crossing into the channel lie on the ungated branch, so none
of them depends on the channel gate.

The FIFO's storage and the record register ahead of it take a clock edge only
when they load. Each of the FIFO's two banks (the even and the odd entries)
has a gate of its own, enabled by a write to that bank, so a bank is clocked
in exactly the cycles that write it. The record register ``rec_data_q`` is
gated by ``gate_en`` one cycle late. The core's record outputs come from its
own registers and change only on a core clock edge, which follows a cycle
with ``gate_en`` high, so the delayed enable samples every change. All of
these enables come from ``clk_smp`` registers, never from logic behind a gate,
and ``scan_mode`` opens the gates. Together they stop 2,232 of the 3,192
ungated flops while the channels wait (review rows G1 to G8).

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

Sizes
-----

We set ``LAGS`` = 2 from the first synthesis of the whole RTL (``synth-1``
in Synthesis at full size), which gave 107,607 cells. Scan, the clock tree
and repair were expected to add 5 to 15%, which put two lags a cycle at
115,000 to 125,000 placed cells. On an earlier snapshot of the RTL, one lag a
cycle synthesized to 94,500 cells against 119,500 at two, so it would have
placed near 100,000. Two lags a cycle came nearer the planned 110,000 placed
cells and sustain the shorter shot period of 1,100 cycles.

The gated result FIFOs (Clock gating) added 36 cells to the frozen RTL's
112,351, among them 12 gating cells and 4 enable registers. The netlist of
``route-8`` has
112,387 cells, 16 of them SRAMs, of which 18,577 are registers and 6,624
buffers. Its standard cells take 1.802 mm2 beside 1.438 mm2 of SRAMs.

Release 1.3 changes the RTL once more, for the revision bits of Metal
revision: the wrappers ``id_revision`` and ``idcode_version`` drive ``ID``
bits 7:0 and IDCODE bits 31:28 from tie cells in place of constants, which
a metal-only revision could not change. Synthesis then gives 112,383 cells
(18,577 registers, 6,630 buffers) and 3.2403 mm2 of cells and SRAMs.

.. list-table:: Synthesis of ``route-8`` by unit
   :header-rows: 1

   * - Unit
     - Cells
     - Buffers
     - Standard-cell area (um2)
     - SRAMs
   * - ``u_ch0`` .. ``u_ch3``
     - 24,520 each
     - 1,320 each
     - 385,000 each
     - 4 each
   * - ``u_front0`` .. ``u_front3``
     - 3,073 to 3,089
     - 260 to 287
     - 57,241 to 57,335
     - none
   * - shared (APB, TAP, BIST controller, merger, shared registers)
     - 1,981
     - 236
     - 33,543
     - none
   * - total
     - 112,387
     - 6,624
     - 1,802,000
     - 16

The first plan estimated 19,800 cells a channel and 83,000 in all, and about
110,000 once placed. A channel came out 24% larger, mostly in the correlator
(14,771 cells in ``synth-1`` against 12,000 planned) and in the stages that
were split to close at 8 ns, which cost 4,700 cells (``synth-2``).

The layout replaces the netlist's buffers and adds scan, the trees, port
buffers and repair. We count the layout's cells by the unit of their name,
and give a cell that the flow added the unit of its neighbours over its nets
(``make views``, 13.1% of the cells). Cells of the clock and ``scan_en``
trees, lockup latches and antenna diodes stay apart.

.. list-table:: Cells of ``route-8`` by unit, synthesis against the final layout
   :header-rows: 1

   * - Unit
     - Synthesis
     - Final layout
   * - channel N with its front end (each of four)
     - 27,589 to 27,605
     - 29,477 to 29,655
   * - shared
     - 1,981
     - 2,306
   * - clock trees, ``scan_en`` tree, lockup latches, antenna diodes
     - none
     - 6,062
   * - total (SRAMs aside)
     - 112,371
     - 126,617

.. list-table:: Cells through the layout stages of ``route-8`` (SRAMs aside)
   :header-rows: 1

   * - After
     - Cells
     - Added or removed
   * - synthesis
     - 112,371
     -
   * - placement
     - 121,701
     - 9,055 of the netlist's buffers and inverters replaced by 14,324
       repair buffers; the ``scan_en`` tree (2,647 buffers); 27 lockup
       latches and their tie cells; 1,056 tie cells of the SRAMs' unused
       pins; 306 port buffers
   * - clock tree and repair
     - 125,454
     - 3,342 clock buffers and inverters, setup and hold repair
   * - routing and ECO
     - 126,617
     - repair on the extracted design, 21 antenna diodes (fill excluded)

The placed design is 12.7% over its synthesis and 15.1% over the planned
110,000 cells. Of what the layout adds, repair takes 16,060 cells for the
9,484 that it removed, the trees 5,989 and the port buffers 306. The
standard cells take 2.203 mm2, and with the SRAMs the design fills 70% of
the core.

Floorplan
---------

The block is laid out in bands along the data flow. Each channel has one row
of four SRAMs, and two rows stand back to back in a pair band, so that the
pins of every row face the logic band of its own channel. Samples and the
trigger enter on the west edge, the return stream leaves on the east, APB is
on the north edge and TAP and scan on the south. Macros, keep-outs, regions
and pins are placed by the floorplan stage, which finds them by name and
computes every position from the netlist's cell area.

Outline
~~~~~~~

The core is sized so that the standard cells of the scan netlist take 62% of
the core less the SRAMs and their halos, at 1.5:1 east to west. Each flop that
the scan step will swap is counted at the area of its scan twin.

    core area = 2,070,679 / 0.62 + 1,438,314 + 450,662 = 5.229 mm2 (areas in
    um2)

The width is the square root of 1.5 times that area, rounded up to the site
(0.48 um), and the height is the area over the width in whole rows (3.78 um).
The SRAM rows need 2,425 um of width (west slot, row, halo, a channel block
of at least 150 um and the east column), which the core exceeds, so it was not
widened.

.. list-table:: Outline of ``route-4``
   :header-rows: 1

   * - Figure
     - Value
   * - standard cells, as scan netlist
     - 2,070,679 um2 (18,502 flops at their scan twins' area)
   * - SRAMs
     - 1,438,314 um2
   * - halos (20 um on every side)
     - 450,662 um2
   * - core
     - 2,800.80 x 1,867.32 um (494 rows), aspect 1.500
   * - die
     - 2,820.96 x 1,890.00 um (10.08 um and 11.34 um margins, on the track
       and row grid)
   * - starting utilization
     - 62.0%, and 64.1% with the cells that placement adds

The gated result FIFOs' 36 cells made the core one site wider in ``route-8``:
2,801.28 x 1,867.32 um, in a die of 2,821.44 x 1,890.00 um (5,332,522 um2,
1.493:1), inside the outline bounds of the limits.

Bands
~~~~~

A pair band holds the two tallest macros (the two-port SRAMs, 219.77 um), a
halo on each side of each row and two rows of slack for putting the macros
on the row grid, which gives 140 rows. The five logic bands share what is
left. Their heights are chosen so that every band reaches the same density
with its own cells, and the channel bands count the blocks east of the
neighbouring SRAM rows as their room. That density is 77.0%. The north and
south bands hold so little logic that they stop at their minimum of six rows.

.. list-table:: Bands of ``route-4`` from north to south
   :header-rows: 1

   * - Band
     - Height (um)
     - y (um, die)
     - Contents
   * - north
     - 22.68
     - 1,855.98 to 1,878.66
     - APB slave, fenced to the east 1,100 um
   * - channel 0
     - 189.00
     - 1,666.98 to 1,855.98
     - channel 0 core and front end
   * - SRAM pair 0/1
     - 529.20
     - 1,137.78 to 1,666.98
     - channel 0 row (``MX``, pins north), channel 1 row (``R0``, pins
       south), east blocks of channels 0 and 1
   * - channels 1 and 2
     - 385.56
     - 752.22 to 1,137.78
     - channels 1 and 2, shared ``clk_smp`` registers
   * - SRAM pair 2/3
     - 529.20
     - 223.02 to 752.22
     - channel 2 row (``MX``, pins north), channel 3 row (``R0``, pins
       south), east blocks of channels 2 and 3
   * - channel 3
     - 189.00
     - 34.02 to 223.02
     - channel 3 core and front end
   * - south
     - 22.68
     - 11.34 to 34.02
     - TAP, memory BIST controller

SRAM rows
~~~~~~~~~

Every row runs west to east in the order of the data flow: ``u_win0``,
``u_win1``, ``u_coef``, ``u_bg``. The rows of a pair are aligned on their pin
edges, the upper one hanging from the top of the band and the lower one
standing on its bottom. All macro pins are on Metal2 along one long edge.

.. list-table:: Macros of each row (``route-4``)
   :header-rows: 1

   * - Unit
     - Macro
     - Size (um)
     - x (um, die)
   * - ``u_win0``
     - ``RM_IHPSG13_1P_512x32_c2_bm_bist``
     - 416.64 x 191.34
     - 90.24 to 506.88
   * - ``u_win1``
     - ``RM_IHPSG13_1P_512x32_c2_bm_bist``
     - 416.64 x 191.34
     - 566.88 to 983.52
   * - ``u_coef``
     - ``RM_IHPSG13_1P_256x32_c2_bm_bist``
     - 416.64 x 118.78
     - 1,043.52 to 1,460.16
   * - ``u_bg``
     - ``RM_IHPSG13_2P_512x32_c2_bm_bist``
     - 685.49 x 219.77
     - 1,520.16 to 2,205.65

Keep-outs
~~~~~~~~~

Every keep-out below is a soft blockage. The global placer keeps logic out of
it, and later buffers may still be legalized there. For legalization at
placement they are hardened, except for the strip along each pin edge, where
the wrapper registers belong.

- A halo of 20 um surrounds every macro, and standard-cell rows stop 10.56 um
  (x) and 3.78 um (y) short of each macro. The margin keeps the rails' via
  stacks away from the SRAM grid's Metal5 straps, which reach to the
  TopMetal1 strap over the macro's edge.
- The gaps between the macros of a row are 60 um, two halos with a 20 um
  strip between them, and are kept free of cells for the wires that pass
  between the bands.
- Islands fill the room between the two rows of a pair behind the shorter
  macros. They span the halos too, or a strip as wide as a halo would be left
  open beside the gap.
- A west slot of 80 um lies between the core edge and the first macro of
  every row (60 um of keep-out and the halo). It carries the ``clk_smp``
  trunk and the nets of the west pins past the pair bands.
- An east column of 60 um runs down the east edge between the north and
  south bands. It carries the request, BIST and return buses and is kept free
  of cells except in the merger's box.
- A band 12 um deep outside each macro's halo on its pin edge is held at 50%
  density (from ``route-3`` on, see Clock tree and routing).

Regions and pins
~~~~~~~~~~~~~~~~

Two exclusive regions hold a unit and nothing else:

- APB: the east 1,100 um of the north band (x 1,710.88 to 2,810.88). Its
  request bus to the four channels then passes the SRAM rows through the east
  blocks, because the gaps between the SRAMs can't carry it.
- merger: a box in the east column beside the return pins, centred on the
  band of channels 1 and 2 (y 808.92 to 1,081.08, 272.16 um tall), sized to
  the merger's 8,085 um2 at 50%.

Channel regions
~~~~~~~~~~~~~~~

Up to release 1.0 the channels were not fenced, and the placer interleaved
them: channel 1's logic filled the west of channel 0's band, channel 2's the
west of channel 3's, and channels 0 and 3 took the east blocks. The worst
setup path of ``route-8`` ran 2,037 um from channel 2's coefficient SRAM to
its correlator in channel 3's band. We now place each channel as one piece
beside its own SRAM row.

Each channel has a region of two boxes, its logic band (or its half of the
shared band) and its own east block:

.. list-table:: Channel regions (x and y in um, die, for the outline of ``route-8``)
   :header-rows: 1

   * - Region
     - Logic band
     - East block
   * - channel 0
     - channel 0 band, y 1,666.98 to 1,855.98
     - upper half of the east block of pair 0/1, y 1,402.38 to 1,666.98
   * - channel 1
     - north part of the shared band, from the shared strip to y 1,137.78
     - lower half of the east block of pair 0/1, y 1,137.78 to 1,402.38
   * - channel 2
     - south part of the shared band, from y 752.22 to the shared strip
     - upper half of the east block of pair 2/3, y 487.62 to 752.22
   * - channel 3
     - channel 3 band, y 34.02 to 223.02
     - lower half of the east block of pair 2/3, y 223.02 to 487.62

The logic bands run from the west core edge to the east column (x 10.08 to
2,751.36) and the east blocks from 20 um east of the background SRAMs to the
east column (x 2,225.65 to 2,751.36). Channel N's region takes every cell of
``u_chN`` and ``u_frontN``. Two of its units have boxes of their own inside
it, at the ends where their wires leave the channel:

- The sample capture (``u_chN.u_capture``) takes the west 50 um of the band,
  beside the channel's ``adc_chN`` pins and the window SRAMs that it writes.
  Without the box the placer put it 2,200 um east among the control logic,
  so that the samples crossed the band twice (``region-4``).
- The APB request target (``u_frontN.u_req``) takes the east 40 um of the
  east block, beside the east column where the request bus comes down.
  Without the box the targets sat in the middle of the bands, and the APB
  bus to them took 88 of the 174 nets through the gap between the
  coefficient and background SRAMs of pair 0/1, where global route
  overflowed (``region-6``).

The regions are sized as the bands always were: every band gets its own
cells at one common density, and a channel band counts the east block beside
its SRAM row as its room. The shared band holds channels 1 and 2 with a strip
of two rows (7.56 um) between them. Each channel then has 50 rows, and each
region 657,205 um2, a gross density of 77.3% to 77.4% with the cell areas of
``route-8``'s floorplan (508,290 to 508,384 um2 a channel, as scan netlist).
The floorplan stage prints each region's area and density, and the floorplan
check holds each to 80% after placement, when the port and repair buffers
have been added.

The shared units are placed by their pins and their loads:

- The APB slave keeps its exclusive region, the east 1,100 um of the north
  band, under its pins.
- The shared ``clk_smp`` registers (``u_smp_regs``), which have an APB
  request target of their own, sit in the 500 um of the north band west of
  the APB.
- The TAP and the memory BIST controller get an exclusive region of their
  own, the middle 1,400 um of the south band under their pins (12,084 um2 of
  cells in 31,752 um2).
- The merger keeps its exclusive box in the east column beside the return
  pins, at the height of the shared band (y 805.14 to 1,081.08).
- The strip between channels 1 and 2 holds the top's glue and the
  synchronizer of ``rst_smp_n``, beside ``clk_smp``, ``rst_smp_n`` and
  ``shot_trig`` on the west edge.

The corner of each east block that meets its channel's band, beside the
background SRAM, is held at half density over 60 x 60 um. The wires between
the band and the block turn there past the SRAM's pin edge, and the first
trial overflowed in those gcells.

The regions are fences for global placement only. The placer then keeps
each group's cells inside its own boxes and every other cell outside them.
Before the first legalization the channel, capture, request target and
register regions are lifted, and only those of the APB, the merger and the
TAP and BIST stay. The legalizer keeps every cell that is in no group out of
a fenced region, and the clock tree, port, repair, hold and antenna cells
join no group, so with standing fences they would be pushed outside the
bands, away from the pins that they serve. That is how the fences of
``place-1`` and ``place-3`` failed (worst slack -0.86 and -1.09 ns on repair
chains across the fenced front ends). After the lift a placed cell moves
only by legalization, so the share of each channel's cells that stays inside
its region is measured on the placed and on the final DEF, against an aim of
97%.

Each channel's front end sits in its east block or at the east end of its
band, beside the east column. The result FIFOs' read data and the return
handshake run in the east column, which stays free of cells outside the
merger's box. The bands of channels 1 and 2 end at the merger's box, and
their east blocks 53 to 57 um from it. The east blocks of channels 0 and 3
end 318 to 586 um from it, so the merger's pop-to-data path through channel
0's or channel 3's FIFO crosses that distance twice, at about 0.5 ns/mm of
buffered wire at the slow corner. The APB request bus runs down the east
column and the east blocks from the north-east to each channel's request
target, up to about 1,650 um for channel 3, and the read data comes back the
same way, within the bound of one clk_smp period.

Those two paths, and the coefficient broadcast from each coefficient SRAM to
a correlator that spans most of its band, are the ones that the job's setup
aim of +0.8 ns at the slow corner rests on. The repair after global route and
the ECO therefore keep 1.0 and 0.95 ns of setup slack (0.8 ns and the ECO's
extraction error of 0.09 ns on ``route-7``, with some room). Hold is repaired
to 0.1 ns up to the route stage and to 0.14 ns by the ECO, above the
+0.112 ns of release 1.0, so that the placement and the global route do not
change with it. Estimates of wires take the platform's layer resistance and
capacitance, which were fitted to extraction, with each corner's capacitance
scale. With the LEF's sheet resistance, global route read setup up to
1.5 ns better than extraction (``region-4``), and the repair after global
route left the worst paths to the ECO. A registered FIFO head in the front
end and a ``clk_smp`` capture of the held APB request at each target would
cut the two crossings. Both change the RTL and would be taken only if a
routed layout missed the aim.

The regions put each channel's traffic along its band, on the horizontal
layers. Global route therefore keeps 0.30 of Metal3 and 0.10 of Metal5 in
reserve, against 0.65 of Metal2, which carries the cells' pin access and the
SRAM pins. With 0.5 and 0.15 the bands overflowed by 84 tracks
(``region-2``), and with 0.35 on Metal3 a change of two scan nets moved the
overflow between 0 and 2 tracks.

Scan chains are stitched by place after global placement (Structure). A
lockup latch between two clock roots takes the last flop of the first root
as data, so no root's run of flops may end on a synchronizer's first stage,
as no chain may end on one.

A strip along each row's pin edge for the SRAM wrappers' registers was also
tried (``region-8``). It brought the background wrappers' read registers
next to their SRAM, but left 5 tracks of global-route overflow in the bands,
and was not taken.

The SRAM rows, the band heights, the outline, the pins and the taps are
those of ``route-8``.

.. list-table:: Pins of ``route-4``
   :header-rows: 1

   * - Edge
     - Ports
     - Layer
     - Placement
   * - west
     - ``rst_smp_n``, ``clk_smp``, ``shot_trig``
     - Metal3
     - 10 um apart at the middle of the band of channels 1 and 2 (y about 945)
   * - west
     - ``adc_ch0`` .. ``adc_ch3``
     - Metal3
     - each beside its own channel's logic band, ``adc_ch1`` above the clock
       and ``adc_ch2`` below it
   * - east
     - ``ret_data``, ``ret_valid``, ``ret_ready``
     - Metal3
     - along the merger's box
   * - north
     - APB ports, ``pclk``, ``presetn``
     - Metal4
     - over the middle half of the edge, ``pclk`` and ``presetn`` at its centre
   * - south
     - TAP ports, ``tck``, ``trst_n``, ``scan_en``, ``scan_mode``,
       ``scan_in``, ``scan_out``
     - Metal4
     - over the middle third of the edge

Signals are routed on Metal2 to Metal5. Metal1 carries the cells' pins and the
rails.

SRAM interface registers
~~~~~~~~~~~~~~~~~~~~~~~~

Up to release 1.1 the placer put each wrapper's registers where their loads
pulled them. The data-out registers of the background SRAMs ended 956 to
1,589 um from their macros (``route-10``), so that the macro's own output
drove that wire, against SRAM read paths above. From release 1.2 the
placement stage puts them at the pins.

- Data out. Each of the 32 flops that take a macro's data outputs (512 in
  all) is placed before global placement in front of the pin that it
  captures, in the three rows just outside the pin edge (3.78 to 15.12 um
  from the macro, inside the halo's pin-edge strip, which legalization
  leaves open). The bits go round the three rows in turn, because the
  outputs of a one-port macro stand 11.24 um apart and the flop is 16.8 um
  wide, and the flop is centred on its pin's x. The flops leave their
  channel's group, whose region stops short of the pin edge. They are fixed
  through global placement, placed cells through the tree (fixed, they made
  the tree 0.5 ns later, ``sram-4``), and fixed again from global route to
  the end, because the repair after global route moved placed ones by up to
  210 um (``sram-2``). The aim is 150 um at most from the captured pin in
  the final layout, checked by ``sram_regs`` in ``make signoff``, and we
  expect less than 30 um.
- Address, data in and enables (functional and BIST). These stay with the
  placer. Each has its whole cycle less the macro's setup (the address had
  about 5 ns to spare in ``route-4``), its fan-in comes from the channel's
  band, and several drive pins along the whole edge (the two BIST pattern
  flops drive 16 data pins each, and the mask and data flops stand beside
  their own bits). ``sram_regs`` reports their worst distance per macro and
  group without judging it, and the run record gives the reason where one
  stands further than 150 um.

The strip of ``region-8`` held all wrapper registers, about 1,700 with their
input logic, so that every input register's fan-in crossed the band's edge
into the strip, and global route overflowed by 5 tracks. Here only the
data-out flops move, and each moves along a net that it already ended: the
macro's output net shrinks to a few microns, and the flop's output takes the
route that the macro's output took to the channel logic. The nets across the
pin edge and their ends in the band stay as they were. Over two rows the
flops filled 65% of the rows along a one-port macro, and Metal2 overflowed
by up to two tracks at the mouths of the gaps between the window and
coefficient SRAMs (``sram-7``). Three rows leave 43% filled (26% along a
two-port macro), and with Metal2 keeping 0.60 of its tracks in reserve
in place of 0.65 global route after the tree has no overflow (``sram-10``).

Spare cells
~~~~~~~~~~~

From release 1.3 the block carries spare cells, so that a fix after tapeout
can be made in the metal layers alone. A late fix most likely touches the
control logic: the channel fronts with their owner state, shot sequencer,
request target and result FIFO (``u_front0`` .. ``u_front3``), each
channel's own registers and update sequencer (the cells of ``u_ch0`` ..
``u_ch3`` outside their submodules, such as ``cfg_k``, ``hop_table`` and
``update_step``), the shared registers (``u_smp_regs``), the merger
(``u_merge``), the APB slave (``u_apb``), the TAP (``u_tap``) and the BIST
controller (``u_mbist``). We call these the covered units. The correlators,
trackers and other datapath units are left out, since a fix there would
take more gates than a cluster holds.

The mix starts from the cells that synthesis chose for the control logic in
``route-13``. Flops are a quarter of them (all ``dfrbpq``), and after the
FIFO read multiplexers (``a22oi``), inverters and buffers come NAND2, O21AI,
NOR2, NAND4, A21OI and the XOR family. A fix more often adds a multiplexer,
a short path that needs hold delay, or a register, so one cluster holds:

.. list-table:: One spare-cell cluster
   :header-rows: 1

   * - Cell
     - Count
     - Area (um2)
   * - ``sg13g2_sdfrbpq_1`` (scan flop with reset)
     - 2
     - 127.01
   * - ``sg13g2_a22oi_1``, ``sg13g2_mux2_1``
     - 1 each
     - 28.99
   * - ``sg13g2_nand2_1``, ``sg13g2_nor2_1``
     - 2 each
     - 29.03
   * - ``sg13g2_inv_1``, ``sg13g2_buf_2``, ``sg13g2_dlygate4sd3_1``
     - 1 each
     - 30.84
   * - ``sg13g2_nand4_1``, ``sg13g2_o21ai_1``, ``sg13g2_a21oi_1``,
       ``sg13g2_xnor2_1``
     - 1 each
     - 43.55
   * - ``sg13g2_tielo``
     - 5
     - 36.29
   * - Cluster
     - 20
     - 295.72

The flops are scan flops, so that a fix can also put them on a chain. Every
input is tied low, at most eight to a tie cell (Liberty's fanout limit),
but the flops' ``CLK``. A flop whose clock pin is tied is an unclocked
register to the timer, which sign-off's check of the constraints fails, so
every spare flop takes its clock from one clock gate (``spare_clock_gate``,
``sg13g2_slgcp_1``), whose ``CLK`` is on ``tck`` and whose ``GATE`` and
``SCE`` are tied low. The tree builder buffers the gate's output like any
gated clock, but the gate never opens, so that tree and the flops never
switch, and the flops are held in reset (``RESET_B`` low). Outputs are left
open. A fix reconnects the tie net of a cell it uses, and moves a flop's
clock pin to a leaf of the clock it needs.

Clusters are placed after the first legalization of the placement stage,
after the scan chains and the port buffers. The stage bins the cells of the
covered units into 10 um squares and picks, until every bin is covered, the
bin centre that covers the most cells, a bin counting as covered when all
of it lies within 120 um (Manhattan) of the centre. Each cluster is packed
into three rows about 32 um long (11.34 um high), centred on its bin and
moved to the nearest place where its rows are free of macros, keep-outs,
the gaps, the pin-edge strips, the APB, test and merger fences, fixed cells
and other clusters, 30 um clear of the halos to the north and south and
60 um clear of each gap's mouths. Where no such place lies within
60 um, it is packed one cell wide, which fits the 20 um pockets where a gap
crosses the room between two SRAM rows. Any covered cell that is then
further than 145 um from the farthest corner of every cluster gets a
cluster of its own. A second legalization moves the logic that the clusters
cover. After repair, the tree and hold repair, the route stage adds a
cluster beside any covered cell further than 148 um, since repair moves some
cells by hundreds of microns (``route-13``: 28 cells of the covered units
by over 100 um). The flops of those clusters hang on the nearest leaf of
the spare clock's tree with room. The aim is 150 um in the final layout,
checked by ``spares`` in ``make signoff``.

- Placement. The cluster's cells are fixed (``FIRM``) and stay fixed to the
  end.
- Repair. The gates, tie cells and tie nets are marked don't-touch, so
  repair, hold repair and the ECO stage neither size, buffer nor remove
  them. The flops and the clock gate are not marked, because a don't-touch
  sink stops the tree builder. The flops have no timed path, so no repair
  visits them.
- Clock. One clock pin on ``tck`` switches, at a fifth of ``clk_smp``'s
  rate. A clock gate in every cluster on ``clk_smp`` took 1.44 mW more
  tree power (``spare-1``); hung on existing leaves after the tree, the
  nearest leaf with room lay up to 947 um away (``spare-2``); on ``tck``
  the gates' tree took 0.37 mW (``spare-3``).
- Scan. The clusters are created after the chains are stitched, and their
  flops are on no chain, because a spare on a chain would have to be
  re-stitched by the fix that uses it. The floorplan check counts a spare
  flop apart only when its scan input is on a spare tie net.
- Power. The cells sit on the rails like any other. With every input low
  they draw leakage alone, about 14 nW a cluster at the slow corner by
  Liberty.

.. list-table:: Planned cost of the spare cells
   :header-rows: 1

   * - Item
     - Figure
   * - Clusters, cells
     - about 135 (127 by the cover on the first trial's placement),
       20 cells each
   * - Area
     - 295.72 um2 a cluster; 2% of the 2.231 mm2 of standard cells of
       ``route-13`` allows 150
   * - Gap mouths and pin-edge strips
     - none taken
   * - Channel region utilization
     - about +1.4 points (77.4 to 78.2% after placement in ``route-13``,
       against a limit of 80%)
   * - Leakage
     - about 2 uW at the slow corner
   * - Full-load power
     - one clock pin on ``tck``; the aim of 174.10 mW leaves 0.82 mW over
       ``route-13`` for the displaced logic
   * - Global route
     - five short tie nets a cluster and the spare clock's tree, which
       never switches; the displaced logic moves by a few microns

On ``route-14`` the cover gave 127 clusters, the placement stage's top-up 7
and the route stage's 10, 144 in all. They take 42,626 um2 with the spare
clock gate and its tie (1.87% of the standard cells), and the spare clock's
tree adds 203 buffers and 3,796 um2 (2.04% with it). Every covered cell lies
within 136.9 um of every kind of some cluster. Full load is 173.43 mW, of
which the spare cells draw 0.001 mW. The channel regions stood at 78.5% to
79.5% after placement. One gcell edge at the west corner of channel 1's
coefficient SRAM is one track over in the final global route (spare-cell
trial record).

Metal revision
~~~~~~~~~~~~~~

Twelve constant bits can be changed by a metal-only revision: the low byte
of ``ID`` (bits 7:0, 0x00, the metal revision) and the version field of the
TAP's IDCODE (bits 31:28, 0x1). The rest of ``ID`` (0x4E43_01) and of IDCODE
stays in the base layers. Each bit is driven by a tie cell of its own,
instantiated by a wrapper with one statement per cell (``id_revision`` in
``u_apb`` and ``idcode_version`` in ``u_tap``). Synthesis keeps these cells
and their nets (don't-touch), so the read multiplexers take the bit as a
signal and fold no constant.

The placement stage marks the drivers and their nets don't-touch before
repair, which would otherwise merge tie cells that serve neighbouring loads.
After the first legalization it puts a tie cell of the other value
(``<driver>_alt``) at the driver's x in the next row, below a driver in an
R0 row and above one in an MX row, and fixes both. Both output pins then
stand on one vertical Metal2 track, 2.65 um apart. The partner's output is
open, and it joins the driver's fence. A change of a bit moves the net's
connection from one output pin to the other, which rewrites Via1 and Metal2
over the pair. No base layer changes. The check of the layout reports, for
each bit, the layers that the routed net uses over the pair, since the
router may also stack Via2 to Metal3 there.

.. list-table:: Revision bits
   :header-rows: 1

   * - Bits
     - Value
     - Drivers
   * - ``ID`` 7:0
     - 0x00
     - ``u_apb.u_revision.u_tie0`` .. ``u_tie7``, all ``sg13g2_tielo``
   * - IDCODE 31:28
     - 0x1
     - ``u_tap.u_version.u_tie0`` ``sg13g2_tiehi``, ``u_tie1`` .. ``u_tie3``
       ``sg13g2_tielo``

The locked testbench reads ``ID`` and IDCODE as before, on the RTL and on
the netlists.

Metal revision 1 (release 1.3.1)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Release 1.3.1 is the first metal revision. It changes the function in the
metal and via layers alone, on release 1.3's routed database (``route-14``),
through the spare cells and the revision bits that release 1.3 placed. No
cell is added, removed, moved or resized.

- ECO-1: ``IRQ_STATUS`` bit 2, data lost, and ``IRQ_MASK`` bit 2, as the
  interface note gives them (Global registers; Data lost). Software learned of
  a dropped trigger or record only by polling ``DROP_COUNT`` and ``OVF_COUNT``.
- ECO-2: the metal revision becomes 1: ``ID`` reads 0x4E43_0101 and IDCODE
  0x2C0A_5001.

This plan was written before the first ECO run; the figures of the runs are
in the trial record and in Sizes and runs.

RTL change
^^^^^^^^^^

``shot_ctrl`` brings out its ``drop`` (a trigger in ``RUN`` within the
hold-off, counted or not), ``result_fifo`` its ``ovf_event`` (a record that
finds the FIFO full), and ``ch_front`` their OR as ``lost``. The counters
count the same signals as before. A new module ``lost_notify`` (``u_lost``,
``clk_smp``) registers the four ``lost`` bits (``lost_q``, one flop beside
each channel, since the channels lie up to 2.3 mm from the request), ORs them
and raises a request level ``req``
when no handshake is in flight; a drop during a handshake waits in
``pending`` and raises the next request once the acknowledge has fallen.
``u_apb`` synchronizes ``req`` in two flops (``lost_meta``, ``lost_sync``);
``lost_sync`` is the acknowledge, synchronized back in two flops
(``u_lost.ack_meta``, ``u_lost.ack_sync``), and its rising edge
(``lost_sync`` and not ``lost_seen``) sets ``irq_status[2]``. ``irq_mask``
gains bit 2, the read multiplexer bit 2 of both registers, and ``apb_irq``
the term ``irq_status[2] & irq_mask[2]``. ECO-2 changes one statement in
each revision wrapper: ``id_revision.u_tie0`` becomes ``sg13g2_tiehi``, and
``idcode_version.u_tie0`` and ``u_tie1`` swap values.

Resets: the new ``pclk`` flops take the APB reset (``prst_n``, the
``rst_sync`` output) on their asynchronous reset pins, as ``irq_status``
does. The new ``clk_smp`` flops take the synchronized ``clk_smp`` reset on
theirs: the spare flops have no free input for a synchronous reset, and the
synchronized reset rises and falls with a ``clk_smp`` edge, so they leave
reset in the same cycle as the rest of the domain, and the timer checks its
recovery and removal. A four-phase handshake needs no reset masking: a
``clk_smp`` reset only lowers the request, and only a rising edge sets the
bit.

Bound: from the ``clk_smp`` edge that ends the drop's cycle, at most a
request in flight (up to 3 ``pclk`` edges to reach ``lost_sync``, 3
``clk_smp`` edges back and one to fall, 3 ``pclk`` edges down, 3 ``clk_smp``
edges back and one to rise) and then 4 ``pclk`` edges to the bit, after the
``clk_smp`` cycle of ``lost_q``: 10 ``pclk`` and 9 ``clk_smp`` periods,
272 ns, within 14 ``pclk`` cycles. The bench
asserts 14 on every drop of its runs.

How the patch is made
^^^^^^^^^^^^^^^^^^^^^

No tool computes a functional patch. The new RTL is synthesized
(``build/synth_r131``) with the script of the base layers; it is the netlist
that sign-off's ``equiv`` compares with the final netlist. Its registers
match the base netlist's by name, and the cones that differ are those of the
13 new registers (``irq_status[2]`` and ``irq_mask[2]`` among them), of
``prdata[2]`` and of ``apb_irq``. Synthesis maps them onto cells that the spare mix lacks
(``nor2b``, ``and3``, ``nand3``), and gate and net names differ from the
routed netlist's, so the cones are mapped onto the spare kinds by hand, from
nets of ``route-14`` found by their function:

- each channel's drop and overflow exist as nets, in both polarities (found
  by enumerating the functions of the nets near each channel's counters over
  their registers: ``trig_event``, the channel state, ``first`` and
  ``holdoff_done``; ``rec_valid_q``, ``count[3]`` and the merger's pop);
- ``irq_status[0]``'s clear (a ``nand4`` with ``pwdata[0]``),
  ``irq_mask[0]``'s write enable, ``prdata[0]``'s read selects and
  qualification, and the ``a22oi`` that drives ``apb_irq`` through an
  inverter serve bit 2 with ``pwdata[2]``, ``irq_status[2]`` and
  ``irq_mask[2]`` in their place.

The patch is ``eco/r131_patch.tsv``, written by hand for that reason and
read by the ECO stage. Each line names a spare instance and the nets of its
pins, a base pin that moves to another net, or a revision bit; the stage
applies nothing else. sign-off's ``equiv`` (final netlist against
``build/synth_r131``) and ``rtl`` (against the RTL) prove it, and the
equivalence job of the tool flow is run on the patched netlist before the
route.

.. list-table:: Spare functions by cluster
   :header-rows: 1

   * - Cluster (centre, um)
     - Beside
     - Used
   * - ``spare_c011`` (1,113, 156)
     - channel 3's front end
     - ``nand2``: a drop in channel 3; flop ``u_lost.lost_q[3]``
   * - ``spare_c097`` (1,012, 487)
     - halfway to channel 2
     - ``buf_2``: repeats ``lost_q[3]``
   * - ``spare_c071`` (1,194, 833)
     - channel 2's front end
     - ``nand2``: a drop in channel 2; flop ``lost_q[2]``; ``nor2``: none
       registered in channels 2 and 3; ``buf_2``
   * - ``spare_c007`` (1,124, 1,744)
     - channel 0's front end
     - ``nand2``: a drop in channel 0; flop ``lost_q[0]``; ``inv`` and
       ``nand2``: one registered in channel 0, 2 or 3
   * - ``spare_c092`` (1,093, 1,755)
     - beside it
     - ``buf_2`` onto the net to the request
   * - ``spare_c100`` (2,514, 1,343)
     - channel 1's front end
     - ``nand2``: a drop in channel 1; flop ``lost_q[1]``; ``buf_2``
   * - ``spare_c009`` (1,683, 1,823)
     - ``clk_smp`` leaf 88, north band
     - flops ``u_lost.req`` and ``u_lost.pending``; two ``nor2``, ``a21oi``
       and ``inv`` of their next states; ``buf_2`` from the ``apb_pwdata[2]``
       port
   * - ``spare_c066`` (1,653, 1,763)
     - same leaf
     - flops ``u_lost.ack_meta`` and ``u_lost.ack_sync``; ``nor2`` and
       ``a21oi`` of ``pending``'s next state
   * - ``spare_c044`` (2,063, 1,850)
     - APB, north band
     - flops ``u_apb.lost_meta`` and ``lost_sync``; two ``nand2`` and two
       ``nor2`` of the read of bit 2
   * - ``spare_c059`` (2,243, 1,850)
     - APB
     - flops ``u_apb.lost_seen`` and ``irq_status[2]``; ``nand4`` (the
       clear), ``inv`` and ``a22oi`` of the status; two ``nor2`` and a
       ``nand2`` of the read of bit 2
   * - ``spare_c085`` (2,564, 1,850)
     - ``prdata[2]``
     - ``inv`` and ``nand2``: the read of bit 2 ORed into ``prdata[2]``
   * - ``spare_c136`` (2,163, 1,736)
     - APB
     - flop ``irq_mask[2]``; ``mux2`` of its write; ``inv`` of the status;
       ``a22oi`` and ``nand2`` of bits 1 and 2 of ``apb_irq``

Thirteen flops and 34 gates of twelve clusters are used. Where a net of
``route-14`` that the patch would read already has eight loads (the
``_0083_`` and ``_0096_`` decodes of the APB read), its complement or a
buffered copy with room is read instead. A net whose wiring reaches Metal5
in ``route-14`` is not touched either, since its wiring would be routed
again below Metal5: the clear reads the complement of the decode in place of
``apb_paddr[2]``'s buffer, the mask and the clear read the ``apb_pwdata[2]``
port's net, and the ``clk_smp`` reset is taken from a buffer whose net stays
below Metal5. ``apb_irq`` keeps its driver and nets: the ``a22oi`` that ORs
bits 0 and 1 takes bits 1 and 2 together on its second pair of inputs. Each
long net of the drop tree starts at a spare ``buf_2``.

The registered drop of channel 3 reaches the ``clk_smp`` flops through
channels 2 and 0 (about 2.3 mm of wire), and channel 1's comes alone (about
1.4 mm). Without the registers, channel 3's path read +0.29 ns of setup in
the flow's timer (trials 4 and 5), so each channel's drops are registered
beside it, on a ``clk_smp`` leaf with room there (leaves 91, 11, 66 and 137),
with its reset from a net of the synchronized reset nearby.

Clocks, hold and the spare clock
^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^

The ``clk_smp`` and ``pclk`` leaves fill to eight sinks, but not all:
``clknet_leaf_88_clk_smp`` (driver at 1,696, 1,867 um) has one sink, and
takes the four ``clk_smp`` flops of the request; ``clknet_leaf_11_pclk``
(2,225, 1,709 um) and ``clknet_leaf_10_pclk`` (2,241, 1,697 um) have one
each, and take three and two of the ``pclk`` flops. The four ``lost_q`` flops
take one place each on leaves with six or seven sinks beside their channels.
No leaf goes over eight, so no spare buffer is needed. Their arrivals sit among the other leaves of the
same tree; the report of each trial gives the new flops' arrival against the
flops that they talk to (the channels' counters' neighbours, ``irq_status``,
``prdata``). Hold at the fast corner: the synchronizer pairs share a leaf and
a cluster, and the channel paths run through four gates and millimetres of
wire; a spare ``dlygate4sd3`` is held for any hold miss. The 13 used flops
leave the spare clock's tree: their clock pins move from the spare clock's
nets to the leaves above, and the spare clock gate keeps the other 275 spare
flops on its unchanged tree. Reset pins take a net of the reset's buffer
tree with room under the fanout limit of eight (``clk_smp``: the nearest
net of ``smp_rst_n``'s polarity; ``pclk``: nets of ``prst_n``).

Crossing
^^^^^^^^

``u_lost.req`` enters ``pclk`` through ``lost_meta``/``lost_sync``, and
``lost_sync`` enters ``clk_smp`` through ``ack_meta``/``ack_sync``, each a
synchronizer of spare flops that feed nothing but the next stage. Release
1.3.1's sign-off configuration lists both under a ``synchroniser`` entry.
The constraints already bound every path from one of these clocks to the
other to 8 ns without hold, so they need no change. No drop is lost: a drop
sets ``pending`` whenever a request or its acknowledge is up, and
``pending`` raises a request once both are down, so every drop is followed
by a rising ``lost_sync`` within the bound; the bench checks it.

Scan
^^^^

The used flops stay off the scan chains, with their scan enable and scan
input on the spare tie nets: a chain restitched in metal would change the
chains that the tester's patterns and the scan-shift check know. The cost is
the stuck-at faults of the new logic (13 flops and 34 gates), which no scan
pattern reaches; the functional bench covers them. The floorplan and
scan-shift checks count the used flops apart.

Masks
^^^^^

The patch rewrites Metal1 to Metal4 and Via1 to Via3 only; Metal5,
TopMetal1, TopMetal2 and Via4, TopVia1 and TopVia2 are held, and release
1.3.1's ``[frozen]`` entry holds them and the base layers. The changed nets
are limited to Metal1-Metal4 and routed by the router's incremental mode with
all other wires in place; the trial record compares every net's wiring with
``route-14``'s and lists those that changed, and the comparison fails if any
net's wiring on a held layer changed or any cell was added, removed, moved
or resized. If the router moves other nets,
the held-net splice (unchanged nets made special in a scratch session from
the DEF, the changed nets routed, their wiring spliced into the patched DEF)
takes its place. ECO-2 moves three nets from one pin of a revision pair to
the other: ``ID`` bit 0 (``u_apb.u_revision.u_tie0`` to ``u_tie0_alt``),
IDCODE bits 28 and 29 (``u_tap.u_version.u_tie0``, ``u_tie1`` to their
``_alt``). ``ID`` bit 0 rewrites Via1 and Metal2 over its pair; IDCODE bits 28
and 29 also have Via2 and Metal3 near their pairs (Metal revision), which the
incremental route may rewrite.

Builds
^^^^^^

``make`` builds both releases from one checkout. The base layout is built
from release 1.3's RTL (``rtl/`` with the files that release 1.3.1 changed
taken from ``rtl/release_1_3/``) through the unchanged layout stages to
``build/flow/final``, which is ``route-14``; its GDS digest is compared with
the one recorded for ``release-6`` (Sizes and runs). The ECO stages take
``build/flow/final`` and ``eco/r131_patch.tsv``, and write
``build/flow/r131_route`` and ``build/flow/r131_final``. ``signoff/naranjilla_cor.toml`` is release 1.3.1's
configuration, with ``[frozen]`` against ``build/flow/final``;
``signoff/naranjilla_cor_r1_3.toml`` is release 1.3's.

Changes in release 1.3.1
^^^^^^^^^^^^^^^^^^^^^^^^

- RTL: ``shot_ctrl``, ``result_fifo`` and ``ch_front`` bring out the drops
  they already counted; ``lost_notify`` is new; ``apb_slave`` and the top
  gain bit 2 and the handshake (ECO-1); ``id_revision`` and
  ``idcode_version`` change one tie cell each and two (ECO-2). Release 1.3's
  copies of the changed files are in ``rtl/release_1_3/``.
- Bench (``naranjilla_cor_tb``), each change defined by ECO-1, ECO-2 or the
  review rows G2 and G4:

  - ``ID`` is expected as 0x4E43_0101 and IDCODE as 0x2C0A_5001; under
    ``+release=1.3`` the bench expects release 1.3's values, with
    ``IRQ_STATUS`` and ``IRQ_MASK`` bit 2 reading 0.
  - ``apb`` expects ``IRQ_MASK`` written with all ones to read 0x7, and
    bit 2 to read back alone.
  - The interrupt monitor follows ``IRQ_STATUS`` bit 2: each refused trigger
    and each dropped record must set it within 14 ``pclk`` cycles, seen on
    ``apb_irq`` and on register reads, with the clear and both resets as the
    interface note gives them.
  - ``period`` sets ``IRQ_MASK`` bit 2 and reads ``IRQ_STATUS`` after its
    refused triggers; ``backpressure`` reads it after its stall.
  - New run ``lost`` (ECO-1): refused triggers in each channel, drops in
    four channels in one cycle and in bursts, a drop at each ``clk_smp``
    edge around a clearing write, ``apb_irq`` over all mask values, a FIFO
    overflow, triggers outside ``RUN`` (no drop), ``presetn`` and
    ``rst_smp_n`` during drops, and a drop with ``DROP_COUNT`` saturated.
  - New run ``fifo_edge`` (G2): a full FIFO written one to three edges
    before, on, and one edge after the edge that moves its head out, against
    the model, ``OVF_COUNT`` and bit 2. The record that comes in the cycle
    after the head left is kept, as the specification says.
  - New run ``scan_toggle`` (G4): ``scan_mode`` raised and lowered in idle,
    capture, correlation and around the end records, over 22 shots, every
    record against the model.
  - The reset-x bench expects release 1.3.1's ``ID`` and IDCODE unless
    ``+release=1.3`` is given.

Utilization by region
~~~~~~~~~~~~~~~~~~~~~

A region's free area is its boxes less the keep-outs inside them, and each
placed cell counts in the region that holds its centre. The floorplan check
allows 80% in the bands and channel blocks after placement.

.. list-table:: Utilization after placement (``route-4``, floorplan check)
   :header-rows: 1

   * - Region
     - Free area (um2)
     - Cells (um2)
     - Utilization
   * - north
     - 63,522
     - 37,926
     - 59.7%
   * - south
     - 63,522
     - 42,940
     - 67.6%
   * - channel 0 (band and east block)
     - 656,987
     - 499,069
     - 76.0%
   * - channels 1 and 2 (band and two east blocks)
     - 1,334,695
     - 1,011,314
     - 75.8%
   * - channel 3 (band and east block)
     - 656,987
     - 505,485
     - 76.9%
   * - SRAM rows of pair 0/1
     - 10,812
     - 19,797
     - 183.1%
   * - SRAM rows of pair 2/3
     - 10,812
     - 17,678
     - 163.5%
   * - east column
     - 16,330
     - 8,110
     - 49.7%

The channel regions sit near the band density of 77% by design. With a
region for each channel (``route-10``), the floorplan check measured 79.2%,
78.7%, 78.6% and 79.1% in channels 0 to 3 after placement, 28.6% in the north
band, 21.2% in the south band and 7.7% in the strip between channels 1 and
2. The starting
figure of 62% counts the gaps, islands, west slot, east column and
half-density bands as free, and all of that room is kept out of the regions.
The north and south bands hold the APB, TAP and BIST controller with their
port buffers and cells of the channel bands beside them, since only the APB's
stretch is fenced. The rows regions exceed 100% because the wrapper registers
stand in the halos along the pin edges, and they are only reported. The east
column holds the merger at half density.

Changes from the first plan
~~~~~~~~~~~~~~~~~~~~~~~~~~~

- The gaps between macros are 60 um instead of 40. At 40 um the gaps beside
  the coefficient SRAMs overflowed in global routing.
- The north and south bands are six rows (22.68 um) instead of 45 um, because
  their cells need no more.
- The pair bands are 529.20 um instead of 500, to hold the two-port SRAMs
  with halos and two rows of slack, and the core is 2,800.80 x 1,867.32 um
  instead of 2,770 x 1,850 um for the larger cell area.
- Each channel block east of the rows is 525 x 265 um instead of about
  590 x 250 um.
- The room between the rows of a pair is blocked, and the pin edges have
  half-density bands.
- The APB is fenced at the north-east end of the north band.

Clocking
--------

``clk_smp`` enters at the middle of the west edge and feeds one tree, which
is balanced to a single insertion target through four channel root gates and
the ungated branch. Each root gate is an ``sg13g2_slgcp_1`` in the RTL's
clock gate wrapper (``u_frontN.u_cg.u_icg``) with its test enable on
``scan_mode``. The cell is on the flow's do-not-use list, so no other gate is
added. After global placement each gate is moved to the centroid of the sinks
of its gated clock and fixed there, so that the tree below it is balanced
from the start. The result FIFO's bank gates and the record register's gate
(twelve more ``sg13g2_slgcp_1``, three in each front end) sit on the ungated
branch, where the placer leaves them beside their flops. The tree builder
balances their flops with the rest, and the layout check judges them as the
``result_fifos`` group. Clock nets are routed on Metal4 and Metal5, the layers
that the tree's wires are estimated on.

The tree builder makes the trees of all three clocks in one run, with
clusters of at most eight sinks (the library's fanout limit binds clock nets
too) up to 100 um across, and buffers at most 600 um apart. Without the bound
on the span, the builder filled its leaves with 6.9 sinks on average once the
channels spread along their bands, and the tree took 513 more cells and
1.8 mW more than in ``route-8`` (``region-7`` in the placement record of the
channel regions). In ``route-4`` it placed 4,020
buffers and inverters for 18,626 sinks. Afterwards the flow traces every
net from the ``clk_smp`` pin through buffers and inverters to the four gates,
and puts the ``clock_trunk`` rule on each of them: twice the minimum width
and twice the minimum spacing, which is 0.40 um wide at 0.42 um spacing on
Metal2 to Metal5. The ungated branch leaves this trunk on its way. The
``route-4`` tree had 9 trunk nets. The Final layout checks measure the
trunk's widths and the insertion of the flop groups on the final layout.

The plan had the trunk's buffers placed by script. The tree builder now
builds the trunk, and the script only finds it and sets its rule.

The root buffer, the only cell on the ``clk_smp`` pin's net, stands level
with the pin. The tree builder places it where its sinks pull it, which was
70 um below the pin in ``route-12``, and the router then drew the pin's net
down the die edge at the layer's own width, outside the trunk's rule. The
route stage therefore moves the root to the row that holds the pin's
centre, at the builder's x, after hold repair and before the final global
route, and legalizes it. Moved earlier, before the repair, it changed the
repair's buffers, and the final global route overflowed by 3 tracks beside
the coefficient SRAMs. In ``route-13`` the root stands at (40.8, 945.0) um,
40 um east of the pin.

``pclk`` (120 APB registers) and ``tck`` (69 TAP registers) have their own
small trees.

The SRAM clock pins are left early. The macros' inputs need up to 1 ns of
hold at the slow corner, and an early clock eases it (hold is repaired with
0.1 ns of margin), while each read path to its wrapper register gains the
same time.

.. list-table:: Clock insertion after the ECO (``route-4``), mean and range in ns
   :header-rows: 1

   * - Group
     - Sinks
     - Slow corner
     - Fast corner
   * - channel 0 flops
     - 3,798
     - 2.340 (2.288 to 2.406)
     - 1.047 (1.027 to 1.073)
   * - channel 1 flops
     - 3,798
     - 2.348 (2.288 to 2.457)
     - 1.050 (1.018 to 1.102)
   * - channel 2 flops
     - 3,798
     - 2.319 (2.267 to 2.381)
     - 1.030 (0.996 to 1.069)
   * - channel 3 flops
     - 3,798
     - 2.341 (2.275 to 2.422)
     - 1.042 (1.009 to 1.078)
   * - ungated flops
     - 3,192
     - 2.342 (2.288 to 2.416)
     - 1.083 (1.033 to 1.136)
   * - all ``clk_smp`` flops
     - 18,384
     - 2.338 (2.267 to 2.457)
     - 1.049 (0.996 to 1.136)
   * - SRAM clock pins, by channel
     - 5 each
     - 1.506 to 1.566
     - 0.693 to 0.718
   * - ``pclk``
     - 120
     - 0.778 (0.773 to 0.786)
     - 0.347 (0.342 to 0.354)
   * - ``tck``
     - 69
     - 0.817 (0.813 to 0.821)
     - 0.372 (0.368 to 0.375)

The means of the five ``clk_smp`` flop groups lie within 0.029 ns of each
other at the slow corner and 0.053 ns at the fast corner. The SRAMs are
clocked about 0.8 ns and 0.35 ns ahead of their channel's flops. The port
registers (``adc_chN``, ``shot_trig``, ``ret_data``, ``ret_ready``) lie at
most 0.065 ns (slow) and 0.076 ns (fast) from the ``clk_smp`` mean, and
sign-off judges that spread.

Tree size
~~~~~~~~~

With the same settings the tree had 3,337 cells on ``route-9`` and 3,920 on
``route-10``, whose netlists differ by two scan nets. The leaves decide the
size, and their slew aim of 92.5 ps at the slow corner (the libraries' pace)
stopped them at 5 to 7 sinks wherever a leaf's wire grew long, so that their
number followed the placement. From release 1.2 the tree is planned as
follows.

- Sinks per leaf: eight, the library's fanout limit, which then binds
  everywhere. The leaves aim at 120 ps at the slow corner, which an
  ``sg13g2_buf_2`` or ``sg13g2_buf_4`` reaches with eight flops over 100 um.
  Sign-off allows 150 ps at the typical corner, where ``route-10``'s worst
  clock pin had 85.5 ps. The clock pin's internal power of the flop is flat
  below 0.3 ns of slew in the library, so the flops pay nothing for it.
- Cluster diameter: 100 um, about half the height of a channel band
  (189 um). A channel's 3,800 to 4,400 flops in its 657,205 um2 give one flop
  per 150 to 170 um2, so eight flops lie within about 40 um, and the bound
  only keeps a leaf from spanning a band.
- Cells: the builder picks ``sg13g2_buf_2`` to ``sg13g2_buf_16`` and the
  inverters by load. The trunk nets from ``clk_smp`` to the four channel
  gates keep the ``clock_trunk`` rule, with buffers at most 600 um apart.
- Levels: 18,448 ``clk_smp`` sinks make about 2,310 leaves, three levels of
  eight above them reach the channel gates and the ungated branch, and the
  trunk from the west pin adds its repeaters. A flop then sits 9 to 12 cells
  from the pin, and balancing against the early SRAM clocks and the gates
  adds the rest of the path depth that the builder reports.
- Size: leaves then number the sinks over eight, and the levels above them
  the leaves over eight, whatever the placement. The tree builder still
  spends skew on the data paths. Building it without looking at them is the
  other candidate.

We judge the size by building the tree on two placements whose netlists
differ by two scan nets (two neighbours of one chain traded), and accept
settings whose two trees lie within 5% of each other in cells.

With a slew aim of 0.12 ns the tree of release 1.2 (``route-12`` and
``route-13``) has 3,113 cells. Built on placements with two neighbours of chain 3 and of chain 5
traded, it had 3,127 and 3,192 cells, 0.4% and 2.5% apart. Building it
without the data paths (``sram-3``) took the setup after the tree from
+1.19 to +0.37 ns, so the builder keeps them in view.

Power grid
----------

The grid feeds 1.2 V from ten TopMetal2 taps on the die edge down to the
Metal1 rails. Over the SRAMs a Metal5 grid meets the macros' own Metal4
supply pins.

.. list-table:: Grid layers
   :header-rows: 1

   * - Layer
     - Use
     - Width (um)
     - Pitch of each net (um)
   * - Metal1
     - follow-pin rails, joined to TopMetal1 by via stacks of four cuts on
       each of Via1 to Via4 and TopVia1
     - 0.44
     - every row
   * - Metal5
     - horizontal straps over the SRAMs only, across every Metal4 supply pin
       (the shortest pin is 38.8 um) and up to TopMetal1
     - 2
     - 30
   * - TopMetal1
     - vertical straps over the whole core, 56 of each net
     - 10
     - 50
   * - TopMetal2
     - horizontal straps across the core (22 pairs)
     - 12
     - 80
   * - TopMetal2
     - a pair along the north edge and a pair along the south edge, 5 um
       apart, the outer strap VDD in the north and VSS in the south
     - 20
     -

The rail via stacks are narrow so that they take few Metal2 to Metal5
tracks. The plan also had Metal5 straps over the logic. The rails reach
TopMetal1 directly instead.

Each tap is 20 um wide and reaches from the die edge to the middle of its own
edge strap, above a TopMetal1 strap of its net. A tap of the inner net passes
the outer strap through a gap cut into it, where the outer strap has no vias.

.. list-table:: Taps (centres, um)
   :header-rows: 1

   * - Edge
     - VDD at x
     - VSS at x
   * - north
     - 247.58, 1,197.58, 2,097.58
     - 722.58, 1,622.58, 2,572.58
   * - south
     - 1,047.58, 2,447.58
     - 372.58, 1,772.58

Electromigration limits
~~~~~~~~~~~~~~~~~~~~~~~

The kit's limits come from its process specification (*SG13G2 Process
Specification*, section 2.15, Maximum Current Densities). They hold for
11 years of operation at 105 C with under 0.01% failures, as the note
Maximum Current Density of Metal Lines, Contacts and Vias in its appendix
states. The sensor's mission profile is 15 years at 125 C junction, so we
allow half of each limit, at 1.25 times the peak current of each load.

.. list-table:: Limits for the grid (11 years at 105 C, and half of it)
   :header-rows: 1

   * - Layer
     - Kit's limit
     - Allowed
   * - Metal1, wider than 0.36 um
     - 1 mA/um
     - 0.5 mA/um
   * - Metal2 to Metal5, wider than 0.3 um
     - 2 mA/um
     - 1 mA/um
   * - TopMetal1
     - 15 mA/um
     - 7.5 mA/um
   * - TopMetal2
     - 16 mA/um
     - 8 mA/um
   * - Via1 to Via4
     - 0.4 mA a via
     - 0.2 mA a cut
   * - TopVia1
     - 1.4 mA a via
     - 0.7 mA a cut
   * - TopVia2
     - 10 mA a via
     - 5 mA a cut

The technology LEF's ``DCCURRENTDENSITY`` values are the same numbers, so a
cut layer's value is a limit per via (one cut), although LEF's convention
would read it per square micron of cut. The EM check compares every LEF
value with this table before it judges. Below 0.36 um (Metal1) and 0.3 um
(Metal2 to Metal5) the document allows 0.36 and 0.6 mA a line, which is more
than the LEF's figure per width there. The LEF is therefore the stricter for
narrow lines, and every wire of the grid is wider.

First sizing for IR and EM
~~~~~~~~~~~~~~~~~~~~~~~~~~

This is an estimate. At placement, ``route-4`` draws 69.9 mW at the slow
corner with the tool's default activity (43.1 mW sequential, 23.5 mW
combinational, 1.0 mW clock and 2.2 mW in the SRAMs). That is 58.3 mA a rail
at 1.2 V, and 72.8 mA at 1.25 times. Shared evenly by the five taps of a net
it is 14.6 mA a tap, 0.73 mA/um in a 20 um tap. The placement stage also runs
a static analysis of the grid fed at the taps, and its largest currents per
layer give the table below, against the allowed limits above. The grid's
widths were chosen for 250 mW, so we scale the same currents to that load
too.

.. list-table:: Grid currents at 1.25 times the load (placement of ``route-4``)
   :header-rows: 1

   * - Element
     - Allowed limit
     - At 69.9 mW
     - Scaled to 250 mW
   * - TopMetal2 tap, 20 um (12.5 mA at the south VDD tap)
     - 8 mA/um
     - 0.78 mA/um
     - 2.8 mA/um
   * - TopMetal1 strap, 10 um (2.5 mA)
     - 7.5 mA/um
     - 0.31 mA/um
     - 1.1 mA/um
   * - TopVia2, one element of a strap crossing (0.48 mA)
     - 5 mA a cut
     - 0.6 mA
     - 2.1 mA
   * - rail via stack, Via1 to Via4, four cuts (87 uA a stack)
     - 0.2 mA a cut
     - 0.027 mA a cut
     - 0.097 mA a cut
   * - TopVia1 and Metal5 over the SRAMs (65 uA)
     - 0.7 mA a cut, 1.0 mA/um
     - 0.04 mA/um in a 2 um strap
     - 0.15 mA/um
   * - Metal1 rail, 0.44 um (66 uA)
     - 0.5 mA/um
     - 0.19 mA/um
     - 0.67 mA/um

The static drop at placement was 3.35 mV on VDD and 3.20 mV on VSS (0.28%
of 1.2 V), or 0.35% at 1.25 times the load, against the specification's 2%.
Scaled to 250 mW it would be 1.25%.

The estimate leaves wide margins on the straps, taps and vias. The Metal1
rails are the tightest element: they pass their half limit when the load
scaled from the placement figure exceeds about 187 mW. Power at the
workload's peak measured 189.6 mW in the first whole sign-off run
(``signoff-1`` in Whole sign-off runs), 2.7 times the placement figure, with a
static drop of 0.31%. Placement's default activity spreads the current
differently from the workload, so this scaling says only that the rails need
a measured check. Sign-off's ``ir`` check measures the drop, and the
project's EM check reads the current of every grid segment and via at both
loads. Their figures are in the power run record (Power, IR drop and
electromigration).

Full-load power
~~~~~~~~~~~~~~~

Release 1.1 drew 179.11 mW at full load against 174.10 mW for release 1.0.1.
Sign-off's instance power of ``route-10``, summed by the project's power
script (``scripts/power_by_unit.py``), gives the shares below.

.. list-table:: Full-load power of ``route-10`` by cell class (``signoff-8``)
   :header-rows: 1

   * - Class
     - mW
     - Cells
   * - flops
     - 106.72
     - 18,577
   * - clock tree
     - 31.10
     - 3,920
   * - SRAM macros
     - 19.97
     - 16
   * - logic
     - 14.20
     - 85,031
   * - repair buffers and inverters
     - 5.91
     - 15,089
   * - hold buffers
     - 0.83
     - 4,245
   * - port buffers
     - 0.26
     - 307
   * - scan lockup latches
     - 0.07
     - 26
   * - clock gates
     - 0.06
     - 16
   * - scan enable tree
     - 0.00
     - 2,647
   * - total (fill, antenna and tie cells draw nothing)
     - 179.11
     - 254,300

.. list-table:: Full-load power of ``route-10`` by unit (``signoff-8``)
   :header-rows: 1

   * - Unit
     - mW
   * - correlator
     - 67.08
   * - clock tree, gated branches
     - 27.64
   * - channel core, other (tracker, coefficients, bins, control)
     - 25.61
   * - background and threshold (SRAM included)
     - 20.62
   * - window reads (two SRAMs a channel)
     - 18.45
   * - top, other (flow's repair, hold and scan enable cells, fill)
     - 7.16
   * - clock tree, ``clk_smp`` before the gates
     - 3.17
   * - capture
     - 2.00
   * - trigger acceptance
     - 1.40
   * - front end, other
     - 1.23
   * - record input register
     - 1.23
   * - request crossing
     - 0.93
   * - all else (FIFOs, BIST, merger, registers, APB, TAP, ports, other trees)
     - 2.61

Flops take 60% of the power, nearly all of it in their clock pins (5.35 uW a
flop at 125 MHz), and the SRAMs another 11%. Neither moves with the layout.
We expect the power to come back where the regions raised it:

- Clock tree, 31.10 mW: leaves of eight sinks (Tree size) cut the tree from
  3,920 cells to about 3,150, worth 2 to 3 mW. The sinks' pin load stays.
- Repair buffers, 5.91 mW: the background SRAMs' read paths were the worst
  setup paths, and with their registers at the pins the repair for the
  +0.8 ns aim has less to do. We expect 0.5 to 1 mW.
- Hold buffers, 0.83 mW: unchanged margins, so little.
- Logic, 14.20 mW: the wires of the data-out nets move from the macro's
  output to the flop's, at the same activity, so no change.

That is about 175 to 176 mW, short of 174.10 mW by 1 to 2 mW. The further
attempts, in this order, are a repair that prices power with the workload's
activity in place of the default, and a smaller setup margin at global
route where the trials read enough slack for it.

Release 1.2 draws 173.12 mW in its first layout (``route-12``) and
173.28 mW in its release layout (``route-13``), so neither further attempt
was made. Against ``route-10``, on ``route-12``, the clock tree gave back
3.79 mW (3,113 cells), the flops 2.11 mW, the repair buffers 0.67 mW and
the hold buffers 0.03 mW, and the logic took 0.60 mW more; moving the root
buffer added 0.19 mW to the tree. The tables by class and by unit before
and after are in the power record (Release 1.2).

Idle power
~~~~~~~~~~

With no shots in progress the four channel gates are closed, and only the
ungated branch, ``pclk``, ``tck`` and leakage remain. We estimate the share of
standard-cell power that this leaves from the placement figures of
``route-4`` (default activity, slow corner, 67.7 mW in standard cells).

.. list-table:: Share behind the channel gates (``route-4``)
   :header-rows: 1

   * - Figure
     - Behind the gates
     - Elsewhere
     - Share behind
   * - flops (scan chains and insertion table)
     - 15,192 (3,798 a channel)
     - 3,192 ungated, 120 ``pclk``, 69 ``tck``
     - 81.8%
   * - clock sinks, SRAM clock pins included
     - 15,212
     - 3,381
     - 81.8%
   * - standard-cell area (synthesis)
     - 1,539,670 um2
     - 261,793 um2
     - 85.5%

Sequential power goes with the flops, combinational power with the area and
clock power with the sinks. Idle then keeps 7.8 mW of sequential power,
3.4 mW of combinational power, 0.2 mW of clock power and 0.1 mW of leakage
behind the gates, about 11.5 mW or 17% of the full load. The placement figure
has no clock tree, but the tree's sinks divide in the same proportion, so
adding it leaves the ratio near 17%.

The estimate is pessimistic, because default activity gives the channels no
more data activity at full load than the ungated logic has at idle. In the
workload the correlators switch on nearly every cycle, while at idle the
ungated logic mostly holds its state. The margin to the specification's 15%
therefore rests on the channels' data power, and the idle run measures it
(power run record, Power, IR drop and electromigration). Note that the four
result FIFOs hold 2,088 of the 3,192 ungated flops, so their storage would be
the first thing to gate if the idle run missed the limit.

Margins
-------

The SRAM read paths are budgeted under Structure. With the SRAM clocks about
0.8 ns early at the slow corner, each read path gains that time.

Every port budget counts from the mean clock arrival at the port's registers.
The time left inside the block is the period less the budget, of which the
setup uncertainty takes 0.25 ns.

.. list-table:: Port budgets
   :header-rows: 1

   * - Ports
     - Clock (period)
     - Budget (ns)
     - Left in the block (ns)
   * - ``adc_ch0`` .. ``adc_ch3`` in
     - ``clk_smp`` (8)
     - 3.6
     - 4.4
   * - ``shot_trig`` in
     - ``clk_smp`` (8)
     - 3.2
     - 4.8
   * - ``ret_data``, ``ret_valid`` out, ``ret_ready`` in
     - ``clk_smp`` (8)
     - 4.4
     - 3.6
   * - APB in and out
     - ``pclk`` (20)
     - 8
     - 12
   * - ``tap_tms``, ``tap_tdi`` in, ``tap_tdo`` out
     - ``tck`` (40)
     - 20
     - 20
   * - ``scan_en``, ``scan_mode``, ``scan_in`` in, ``scan_out`` out, in
       ``shift``
     - every clock (40)
     - 20
     - 20
   * - ``scan_in`` in, ``scan_out`` out, in ``func`` and ``mbist``
     - ``clk_smp`` (8)
     - 4
     - 4

In ``func`` at the slow corner the worst ``pclk`` path is an APB input
(``apb_paddr[14]`` to the read data register) with 7.48 ns of slack, and the
worst ``tck`` path starts at ``tap_tdi`` with 17.91 ns. The ``clk_smp`` port
paths are not among the three worst paths of their group, so each has at
least +0.36 ns.

.. list-table:: Slack after extraction (``route-4`` after the ECO, ns)
   :header-rows: 1

   * - Mode
     - Corner
     - Setup
     - Hold
   * - ``func``
     - slow
     - +0.307
     - +0.289
   * - ``func``
     - fast
     - +2.385
     - +0.099
   * - ``mbist``
     - slow
     - +0.307
     - +0.298
   * - ``mbist``
     - fast
     - +2.391
     - +0.105
   * - ``shift``
     - slow
     - +0.946
     - +0.298
   * - ``shift``
     - fast
     - +5.051
     - +0.105

No endpoint fails in any mode. The flow keeps 0.2 ns of setup slack at global
route for extraction to take, and the ECO repairs to 0.05 ns on the extracted
design. Sign-off times the slow corner at 1.12 times the extracted
capacitance and found +0.013 ns of setup slack in ``func`` and ``mbist`` and
+0.109 ns of hold on the same layout (``signoff-1`` in Whole sign-off runs),
so the setup margin at 8 ns is thin.

150 MHz grade (release 1.4)
---------------------------

The 150 MHz grade takes samples from a 600 MS/s ADC: ``clk_smp`` at
6.667 ns, still four samples a cycle, with the function, registers, ``ID``
and IDCODE, pins, outline and supply taps of release 1.3.1. It is release
1.4, a new set of base layers built from release 1.3.1's RTL. Releases 1.3
and 1.3.1 keep their builds in the same checkout (Builds and checks below).
The grade's limits are those of the 125 MHz block but for the ``clk_smp``
period (6.667 ns in ``func`` and ``mbist``), the bound on every crossing
(6.667 ns) and the ``clk_smp`` port budgets, which keep their share of the
period: 3.0 ns on the samples, 2.667 ns on the trigger and 3.667 ns on the
return stream (45%, 40% and 55%). The scan ports outside shift keep half a
period each way (3.333 ns). The constraints are ``constraints/g150``, the
layout settings ``flow/g150_settings.tcl`` (read after the block's own) and
the configuration ``signoff/naranjilla_cor_g150.toml``.

Timing at 6.667 ns
~~~~~~~~~~~~~~~~~~

``route-14``'s final database, release 1.3's layout, was timed with the
grade's constraints and its own extraction in a timing session, without any
change to the layout (``flow/path_classes.tcl``, on the ECO stage), and by
sign-off's slack check on its final views (``signoff/naranjilla_cor_g150.toml``
with the final folder of ``route-14``, ``--only slack``). Sign-off read a
worst setup slack of -0.166 ns in ``func`` and ``mbist`` at the slow corner
(background read register of channel 0 to its threshold registers, 2,186 um
apart) and +0.151 ns of hold at the fast corner. The flow's timer, which
reads the slow corner a little harder, gives each class of ``clk_smp`` path
below. Logic is the delay of the path's cells but buffers and inverters,
repeaters that of its buffers and inverters, and wire that on its nets; the
capacitance of a long wire shows in its driver's delay, so the repeaters and
the drivers carry most of a wire's cost. Distance is start to end, Manhattan.

.. list-table:: ``route-14`` at 6.667 ns, slow corner, ``func`` (flow timer, worst path of each class)
   :header-rows: 1

   * - Class
     - Slack (ns)
     - Failing endpoints
     - Logic / repeaters / wire (ns)
     - Distance (um)
     - Plan (start to end)
   * - SRAM read, 2P 512x32 (background)
     - +0.023
     - 0
     - 6.918 / 0 / 0 (clock to data out)
     - 17
     - at least 1.2 ns between the SRAM's clock and its data-out flops'
       at the slow corner (Clocks of the grade)
   * - SRAM read, 1P 512x32 (windows)
     - +0.032
     - 0
     - 6.754 / 0 / 0
     - 10
     - at least 1.0 ns between the clocks
   * - SRAM read, 1P 256x32 (coefficients)
     - +1.397
     - 0
     - 5.443 / 0 / 0
     - 16
     - as built
   * - a sample's fanout to the taps (window read to the pair-sum line)
     - -0.074
     - 2
     - 5.407 / 0.449 / 0.123
     - 1,711
     - 1,000 um, launched 0.6 ns late by the delayed data-out flop
   * - adder trees (one level to the next)
     - -0.157
     - 1
     - 5.587 / 0 / 0.077
     - 1,583
     - 900 um
   * - coefficients and rescale (coefficient read to the Booth registers)
     - -0.246
     - 19
     - 4.700 / 1.187 / 0.154
     - 1,378
     - 900 um
   * - bins to background and threshold
     - -0.385
     - 10
     - 2.473 / 3.441 / 0.313
     - 2,186
     - 700 um, background reads launched 0.6 ns late
   * - peak picker to the tracker's echo
     - +0.587
     - 0
     - 4.498 / 0.709 / 0.092
     - 1,029
     - 2,200 um
   * - a channel to the merger (peak to record, FIFO to merger)
     - +0.817
     - 0
     - 2.216 / 2.502 / 0.115
     - 1,291
     - 1,300 um
   * - ports, in (``ret_ready`` to the merger)
     - +0.485
     - 0
     - 4.582 / 0.547 / 0.066
     - 102
     - 3.0 ns in the block (3.667 ns outside it)
   * - ports, out (merger to ``ret_data``)
     - +0.997
     - 0
     - 0.634 / 0.911 / 0.015
     - 85
     - 3.0 ns in the block
   * - crossings (APB request to a target's read data, bound 6.667 ns)
     - -0.115
     - 2
     - 4.130 / 1.989 / 0.348
     - 1,157
     - 2,600 um within the 6.667 ns bound
   * - other (capture to the channel registers)
     - -0.280
     - 43
     - 1.706 / 3.933 / 0.519
     - 2,938
     - 800 um

Every failing class but the SRAM reads fails on distance. The logic figures
above are those of drivers that carry long wires, and they shrink with the
wire: the same logic at the planned distances read 4.1 to 4.6 ns in the
trials, where ``route-14`` gives 5.4 to 5.6 ns. The grade's aim is +0.33 ns
of setup at the slow corner for every class (5% of the period), so each
class's plan is a distance, at which the trials at global route read the
class with at least that slack; a class that failed there would have needed a
pipeline stage. The read classes start at data-out flops that are clocked
0.6 ns late (Clocks of the grade), which the sample and background classes
pay for. The SRAM reads fail on the macros' clock to data out, which no
placement changes; they are met by useful skew alone. The crossings and the
ports meet their new budgets with the logic as it stands, and the resets hold
one period with 5.9 ns to spare. The repair keeps 0.6 ns of setup at global
route and 0.5 ns in the ECO (extraction read up to 0.09 ns above sign-off on
``route-7``), so that sign-off reads the aim.

Floorplan by data flow
~~~~~~~~~~~~~~~~~~~~~~

``route-14``'s SRAM rows follow the data flow (window SRAMs west,
coefficient SRAMs in the middle, background SRAMs east), but the logic in
each band does not: the placer was free inside each channel's region, and it
put the background and threshold logic, the channel registers and the
result FIFO west and in the middle, and the correlator east in the channel
blocks, far from the window SRAMs that feed it and the background SRAM that
follows it. The grade orders each channel band west to east as the data
moves, with a box for each group of units during global placement (lifted,
like the channel regions, before the first legalization):

.. list-table:: A channel's band, west to east (x in um, die; the grade's floorplan)
   :header-rows: 1

   * - Box
     - Units
     - Stretch of the band
     - Beside
   * - capture
     - ``u_capture``
     - 10.08 to 60.00
     - the ``adc_chN`` pins
   * - channel
     - window wrappers, channel registers and sequencer, tracker,
       coefficient store but its SRAM wrapper
     - 60.00 to the correlator's box (about 706)
     - the window SRAMs
   * - correlator
     - ``u_corr``, and the coefficient SRAM's wrapper registers
     - about 706 to 1,905.76, and the channel block (1,480.16 to 1,905.76
       in the pair band, the channel's half)
     - the second window SRAM, the coefficient SRAM, the channel block
   * - back end
     - bin maximum, background, threshold, peak picker
     - 1,905.76 to about 2,410
     - the background SRAM
   * - front end
     - result FIFO and the rest of ``ch_front``, then the request target
     - about 2,410 to 2,751.36, and the east block (2,631.25 to 2,751.36)
     - the east column and the merger

Each box takes its units' scan-netlist area at the regions' density of 77%
(79% for the correlator's), and the channel's own box takes what is left
west of the correlator, about 72%. The coefficient SRAM's wrapper registers
join the correlator's box, which runs along that SRAM's pins. The
correlator, half of a channel's cells, needs about 325,000 um2 at that
density, which is 1,720 um of a 189 um band; the band beside the coefficient
and background SRAMs cannot hold it and the back end too. The SRAM rows
therefore change: each row opens the channel block after its coefficient
SRAM, and the background SRAM moves east, next to an east block of 120 um
before the east column. The correlator then has a box of two parts, the
band and the block beneath (or above) it, 426 um wide and 265 um deep, where
its adder trees can close on themselves; the back end lies beside the
background SRAM's pins; the front end and the request target at the east
end, beside the column where the merger, the return pins and the request bus
are. The tracker stays in the channel's own box, west of the correlator,
since the correlator needs the room beside the coefficient SRAM; its echo
from the peak picker is the longer for it (class budget above).

.. list-table:: SRAM x positions (um, die; every row alike)
   :header-rows: 1

   * - Unit
     - ``route-14``
     - Grade
   * - ``u_win0``
     - 90.24 to 506.88
     - 90.24 to 506.88
   * - ``u_win1``
     - 566.88 to 983.52
     - 566.88 to 983.52
   * - ``u_coef``
     - 1,043.52 to 1,460.16
     - 1,043.52 to 1,460.16
   * - channel block
     - east of the row, 2,225.65 to 2,751.36
     - 1,480.16 to 1,905.76
   * - ``u_bg``
     - 1,520.16 to 2,205.65
     - 1,925.76 to 2,611.25
   * - east block
     - (the channel block)
     - 2,631.25 to 2,751.36

The outline, the bands (north 22.68 um, channel bands 189.00 um, pair bands
529.20 um), the merger's box (275.94 um), the pins and the supply taps are
held at release 1.3's by the grade's settings (``core_size``,
``band_held``, ``merger_held``), so that the pins stay where the chip has
them. The SRAM count and types stay.

.. list-table:: Interfaces, planned against ``route-14`` (start to end of the worst path, um)
   :header-rows: 1

   * - Interface
     - ``route-14``
     - Planned
   * - window read to the pair-sum line
     - 1,711
     - 1,000 (window pins at 90 to 984, the correlator from 780)
   * - coefficient read to the Booth registers
     - 1,378
     - 900 (the coefficient pins under the correlator's box)
   * - one adder-tree level to the next
     - 1,583
     - 900 (a box of 1,126 x 189 um and 426 x 265 um)
   * - background read to the threshold
     - 2,186
     - 700 (the back end's box beside the pins)
   * - peak picker to the record register (front end)
     - 1,291
     - 500
   * - a FIFO to the merger
     - about 900 (channels 0 and 3)
     - 900 (channels 0 and 3), 300 (channels 1 and 2)
   * - peak picker to the tracker
     - 1,029
     - 2,200
   * - capture to the channel registers
     - 2,938
     - 800
   * - APB request bus to a target's read data
     - 1,157
     - 2,600 (channel registers in the west box, the target at the east end)

RTL
~~~

No class needs a pipeline stage: each fails by its distance, which the
floorplan shortens, or by the SRAMs' clock to data out, which useful skew
meets. The RTL of the grade is release 1.3.1's, unchanged, so the function,
the registers, ``ID`` (0x4E43_0101) and IDCODE (0x2C0A_5001) and the latency
at the ports stay, and releases 1.3 and 1.3.1 rebuild as they were.

Clocks of the grade
~~~~~~~~~~~~~~~~~~~

- Insertion: about 2.6 ns at the slow corner and 1.1 ns at the fast one to
  the flops, balanced through the four channel gates and the ungated branch
  as in the 125 MHz block; port registers within 0.3 ns of their mean.
- Trunks: the nets from ``clk_smp`` to the four channel gates keep the
  ``clock_trunk`` rule at twice minimum width and spacing.
- Useful skew, used on the SRAM read paths alone. The tree builder already
  clocks each SRAM about 0.7 ns before the flops of its channel (its own
  leaves, on the same gated branch). The data-out flops of the window and
  background SRAMs take their clock through one ``sg13g2_dlygate4sd3_1`` a
  leaf, inserted after the tree and before the repair
  (``capture_clock_late``), about 0.6 ns at the slow corner. The budget is
  the SRAM read class's: at least 1.2 ns between a background SRAM's clock
  and its data-out flops' at the slow corner, and 1.0 ns for a window SRAM.
  The coefficient SRAMs' flops keep their clock. Taking the SRAMs' clocks
  three cells up the gated tree through a buffer of their own was tried
  (``sram_clock_lift``, ``g150-2`` and ``g150-4``): the buffer's wire loaded
  the tree above it, the channel groups' mean insertion spread by 0.40 to
  0.53 ns and the SRAMs were no earlier, so it is not used.
- Balance after routing: the routed channel branches came out about
  0.14 ns later than the ungated branch and the FIFO gates below it, where
  the tree's estimates had all groups within 0.05 ns (``g150-8``). The ECO
  measures both at the slow corner on the extracted design and, where the
  gated flops are later by over 0.05 ns, puts a ``sg13g2_buf_4`` in front of
  each tap of the ungated branch on the trunk (``eco_balance_ungated``).
- Hold: an early SRAM clock gives the paths into the macro more hold, not
  less. A later data-out flop takes hold from the paths into it: the SRAM's
  own output (over 2 ns of clock to data out at the fast corner) and the scan
  input from the flop before it in its chain, which the repair after the
  tree buffers. The paths out of a later flop gain hold. The hold aim stays
  +0.10 ns at the fast corner, repaired to 0.1 ns up to the route stage and
  0.14 ns by the ECO. The delayed flops are a group of their own in the
  layout check's insertion report, outside the balanced groups.

Power at 150 MHz
~~~~~~~~~~~~~~~~

Release 1.3.1 draws 173.52 mW at full load (``signoff-14``). Dynamic power
scales with the clock, so the grade's aim is 173.52 x 150 / 125 = 208.2 mW,
for the same work each cycle. The static drop scales with the current: 0.297%
becomes about 0.36%, against the limit of 1.6%. Electromigration's worst
share of half the LEF limit at 1.25 times peak current, 0.470 on the wires,
becomes about 0.56, under 1.0. The idle load (every channel enabled, no
shots) drew 9.57 mW, 6.23% of the standard cells' full-load power; both
scale alike, so the ratio stays near 6%, under 15%.

Spares and revision bits
~~~~~~~~~~~~~~~~~~~~~~~~

The placement stage places the spare clusters and the twelve revision bits
with their partners as release 1.3 does (Spare cells, Metal revision). The
bits' drivers are release 1.3.1's RTL values, so the grade reads release
1.3.1's ``ID`` and IDCODE from its base layers, and a metal revision of the
grade changes a bit by its partner as before. The spare check reads those
values (``SPARE_REVISION``). Spares stay within 2% of the standard-cell area
and 150 um of every covered cell.

Builds and checks
~~~~~~~~~~~~~~~~~

``make RELEASE=1.4`` builds the grade: ``build/synth_g150``,
``build/flow_g150`` and ``build/design_g150.json``, with the grade's own
folders for its checks, beside release 1.3's ``build/flow`` and release
1.3.1's revision of it. ``make RELEASE=1.3`` and the default (1.3.1) build
as before, and the layout scripts change nothing for them: every setting of
the grade is unset in their runs. The release run's clone rebuilds
``route-14`` and ``eco-9`` and compares their GDS digests with the recorded
ones. Continuous integration runs one release's flow through detailed
routing, the grade's, and the design checks and the lock of the others, for
its 30-minute aim (README gives the last run's time).

Results of the grade
~~~~~~~~~~~~~~~~~~~~

Release 1.4 is the layout ``g150-12``, signed off in ``signoff-16`` and
``release-8`` (Whole sign-off runs). Its figures against the plan:

- Timing: setup +0.552 ns at the slow corner in ``func`` and ``mbist``,
  +1.077 ns in ``shift``; hold +0.155 ns at the fast corner. The worst path
  is a background SRAM's read into its data-out flop. Every class met its
  planned distance but the tracker's echo, which was planned long and reads
  +0.85 ns at 1,556 um (flow's timer).
- Floorplan: starting utilization 61.9% in the held outline, bands and unit
  boxes at most 82.6%, 98.0% to 98.2% of each channel's cells in its region,
  no global-route overflow after the tree.
- Clocks: the flop groups within 0.071 ns at the slow corner; six trunk nets
  at twice the minimum width and spacing; 165 delay cells, none driving more
  than three flops, within sign-off's clock checks.
- Power: 209.63 mW at full load, 1.4 mW over the aim of 208.2 mW, the delay
  cells' power (three attempts in the power record); IR drop 0.333%, EM
  0.607 of half the limit on the wires and 0.118 on the vias, idle 6.32%.
- Spares: 107 clusters, 1.38% of the standard-cell area, every covered cell
  within 144.7 um; twelve revision bits reading release 1.3.1's ``ID`` and
  IDCODE.

