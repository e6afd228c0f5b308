Design review
=============

The plan was reviewed before any design work by working concrete cases
through it: area and pin counts against the floorplan, timing budgets, the
clock and power plans, and the design's own hazards. A second round on the
plan added cases C1 to C6, and the first routed layouts added L1 and L2. Each fault below was fixed in the plan or the
specification, and each names the bench run (``+test=NAME``) or the flow run
that shows it.

.. list-table::
   :header-rows: 1
   :widths: 6 40 8 30 16

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - The channel's gate enable came from logic behind the same gate. With
       all gates closed, a coefficient write to a disabled channel never got
       its acknowledge, an enable was never seen, a trigger could not open
       the gate, BIST had no SRAM clock, and a FIFO held by ``ret_ready`` low
       never drained.
     - high
     - An ungated front end per channel holds the owner state, the gate
       enable, the ``clk_smp`` side of every crossing, the trigger acceptance
       and the whole result FIFO. The SRAM's functional and BIST clock pins
       share one gated net.
     - ``bist`` (BIST and memory loads on disabled channels with closed
       gates), ``backpressure`` (drain with ``ret_ready`` low across the end
       of a shot)
   * - R2
     - Ownership rested on the APB enable bit. A TAP BIST session and an APB
       coefficient write on the same channel collided, an enable during a TAP
       session correlated memories under test, ``presetn`` cleared the
       configuration of a running channel, and simultaneous BIST starts from
       both ports were both taken.
     - high
     - One owner state per channel arbitrates enable, memory access and BIST
       start from both ports, and refuses the rest with a status flag and
       ``apb_pslverr``. The configuration lives in ``clk_smp`` registers
       inside the channel.
     - ``bist`` (starts from both ports, writes and enables during a
       session), ``resets`` (``presetn`` alone mid-traffic)
   * - R3
     - Halos were counted at 0.15 mm2 instead of 0.45 mm2, which put starting
       utilization at 69% overall and over 80% in the channel bands.
     - high
     - The core is sized with halos counted, and each region to its own
       cells at 62%, from the first synthesis.
     - floorplan utilization report and the CI floorplan check
   * - R4
     - SRAM clock to data out leaves 0.5 to 0.7 ns of the period, so a BIST
       compare far away, the window mux and pair-sum add, and APB read data
       all failed before the first register.
     - high
     - Every SRAM output is registered in its wrapper with no logic in front,
       and the BIST compare sits in the collar one cycle later.
     - placed and routed timing of the SRAM read paths in ``func`` and
       ``mbist``
   * - R5
     - Nothing vertical can cross an SRAM pair, and about 920 wires had to
       pass three 40 um gaps.
     - medium
     - Configuration moved into the channels, with narrow request and BIST
       buses in the east column and a west slot for the clock spine.
     - global-route congestion of the first placed run
   * - R6
     - A falling-edge ``tap_tdo`` bound nothing against its falling edge and
       missed by 0.85 ns against the rising edge that samples it.
     - medium
     - ``tap_tdo`` leaves a rising-edge register and is timed with the full
       20 ns. The chip's pin stage does the falling-edge retiming.
     - ``tap``, and sign-off timing of ``tap_tdo``
   * - R7
     - ``rst_smp_n`` in the middle of a weight update reached the SRAM address
       and enable flops in different cycles and could write a reweighted word
       over an original coefficient.
     - medium
     - The reset is synchronous in both directions, SRAM enables come from
       flops with a synchronous reset, and address and data flops have none.
     - ``resets`` (``rst_smp_n`` in each cycle of a weight update, then the
       originals read back)
   * - R8
     - Port registers on the gated and ungated branches differed by about
       0.7 ns in insertion, past the 500 ps allowed at sign-off.
     - medium
     - One ``clk_smp`` tree balanced to one insertion target through the gates
       and the ungated branch.
     - sign-off clock checks at both corners
   * - R9
     - IR drop and EM were judged at the run's average power, 9% below the
       window in which all channels capture and correlate.
     - medium
     - The power window is the peak window of the larger load.
     - ``workload`` prints the window, and the power run record
   * - R10
     - The tracker got the range bin instead of the lag, so an echo at lag
       4b + 2 counted every clipped sample under the neighbouring chip.
     - medium
     - The bin keeps the 2-bit lag position, carried to the peak picker, the
       record and the tracker.
     - ``detect`` and ``workload`` (echoes at all four positions, records
       against the model)
   * - R11
     - A steady target was folded into its own background and lost after
       about four shots.
     - medium
     - A detected bin is not folded in, and the bin scaling to 16 bits is
       stated.
     - ``steady`` (64 shots)
   * - R12
     - The locked shot-period bound of 2,100 cycles would pass a design at two
       lags a cycle that sustains only 2,000.
     - medium
     - The project's configuration adds its own goal of 1,100 cycles at
       ``LAGS`` = 2.
     - ``workload`` figure ``shot_cycles``
   * - R13
     - At one lag a cycle the tracker's lead over the capture is about 10
       cycles, so an early trigger left far echoes detected after their
       samples passed.
     - low
     - A trigger sooner than the period is dropped and counted, and the lead
       is derived for both settings in the specification.
     - ``period`` (triggers at the period and one cycle short)
   * - R14
     - Two chains per channel band could not stay within 10% once shared
       flops were stitched by location.
     - low
     - Eight chains balanced by flop count, each with a share of the shared
       logic, lockup latches at clock boundaries.
     - CI scan check of chain lengths
   * - C1
     - After BIST the background memory holds test data. With zeros in it,
       every bin lay above a threshold of 0 and was never folded in, and the
       statistics froze.
       Rising noise above a fixed threshold froze them the same way.
     - high
     - Every bin except detected peaks is folded in, and ``DEV_MIN`` sets a
       floor on the deviation used by the threshold.
     - ``bist`` (first shot after BIST), model self-test (noise rising to
       800 over a threshold of 300)
   * - C2
     - An echo split evenly between two bins gave two equal magnitudes, and
       neither bin was above both neighbours.
     - medium
     - A peak is greater than the previous bin and at least the next one.
     - ``detect`` (equal and saturated neighbours)
   * - C3
     - An asynchronous ``rst_smp_n`` during a write could retarget the write
       and then close the gate before the enable flop's synchronous reset.
     - high
     - ``rst_smp_n`` is synchronized on assertion too, and the gates open
       during reset.
     - ``resets`` (reset in each cycle of a weight update)
   * - C4
     - The hop position was not defined across dropped triggers, disabled
       channels and resets, so the receiver could fall one code behind the
       transmitter for good.
     - medium
     - One shared hop position advances on every trigger, resets to 0 and
       can be written over APB.
     - ``period`` (hop alignment across dropped triggers and disabled
       channels)
   * - C5
     - ``presetn`` could clear some request address bits while the
       ``clk_smp`` side sampled them, and clearing a toggle could look like a
       new request.
     - medium
     - Request address, data and strobes have no reset and change only while
       the crossing is idle, and the request is a four-phase level.
     - ``resets`` (resets in each cycle of a transfer between clocks)
   * - C6
     - APB and the TAP could start BIST on two channels at once with one
       controller.
     - medium
     - The controller grants one session at a time before any owner state
       changes, refuses and flags a start while busy, and APB wins a
       same-cycle tie.
     - ``bist`` (starts from both ports)
   * - L1
     - Address bits 1:0 were ignored, so ``apb_paddr[1:0]`` drove nothing:
       the two inputs were unconstrained endpoints and unread ports in the
       layout, and a misaligned access silently reached the word below it.
     - low
     - An access with bits 1:0 not zero is refused with ``apb_pslverr`` and
       changes nothing.
     - ``apb`` (reads and writes with each nonzero value of bits 1:0, in the
       ``pclk`` registers and in a channel space)
   * - L2
     - A BIST start went from the controller in the south band to a
       channel's front end and its answer came back in the same cycle, about
       4 ns of wire across the die: -0.31 ns of setup after routing.
     - medium
     - The request and the answer are registered, so the verdict comes two
       cycles later, and a start that arrives meanwhile is refused.
     - ``bist`` (APB and TAP starts at the same time and a few cycles apart)
