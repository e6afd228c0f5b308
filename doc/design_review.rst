Design review
=============

The plan was reviewed before any design work by working concrete cases
through it: area and pin counts against the floorplan, timing budgets, the
clock and power plans, and the design's own hazards. A second round on the
plan added cases C1 to C6, and the first routed layouts added L1 and L2. Each fault below was fixed in the plan or the
specification, and each names the bench run (``+test=NAME``) or the flow run
that shows it.

The gating of the result FIFO came up a second time, after R1, when its
storage (an even and an odd bank of four 62-bit entries) and the record
register ``rec_data_q`` were put behind clock gates of their own. The aim is
idle power, which ``route-6`` put only 0.05 points below the 15% limit. The
bank gates are enabled by the bank's write, and the record register's gate by
``gate_en`` one cycle late. We worked the cases of R1, reset, scan and timing
through the change and added G1 to G8. No functional fault was found. A row
that holds gives the reason in its fix column. Where no bench run reaches a
case, the row names the run that would. G7 and G8 stay open until the next
layout, and are now settled on ``route-8``.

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
   * - G1
     - A storage or record-register gate whose enable passed through logic
       behind a gate would repeat R1, since a closed gate could then never
       open again.
     - none
     - None needed. The bank enables are made from ``rec_valid_q``, the
       write pointer, the count and the merger's registered pop, and the
       record register's enable is ``rec_gate_en``, which is loaded from
       ``gate_en`` and ``scan_mode``. All of them are ``clk_smp`` registers
       or a port, and none reads a storage entry or a core register.
     - ``workload``, ``backpressure``
   * - G2
     - A record arrives while its bank's gate is closed, or finds eight
       records held and is dropped.
     - none
     - None needed. The enable of a bank is the write itself (``push`` and
       not full, split by bit 0 of the write pointer), so the gate passes
       the edge that ends the writing cycle and no other. A dropped record
       leaves both enables low, so no entry is clocked, and ``OVF_COUNT``
       counts it as before.
     - ``backpressure`` (records dropped with ``ret_ready`` low, the kept
       records and ``OVF_COUNT`` checked). No run writes a FIFO of eight in
       the cycle after its head left, when the record goes into the freed
       entry. ``backpressure`` with ``ret_ready`` raised while a channel's
       detections still arrive would.
   * - G3
     - ``ret_ready`` is held low across the end of a shot, the channel's gate
       closes, and the FIFO must keep its records and drain them later.
     - none
     - None needed. The head is read from the storage without a clock, and
       a pop moves only the read pointer and the count, which stay on
       ``clk_smp``. The storage needs no edge to drain.
     - ``backpressure`` (``ret_ready`` low over three shots, and one
       channel at a time held over its shot and then drained)
   * - G4
     - ``rec_data_q`` misses a change of the core's record outputs, so a
       record leaves with the data of an earlier one.
     - none
     - None needed. ``rec_data`` is a multiplexer of peak picker registers,
       so it changes only at a core clock edge, and such an edge follows a
       cycle with ``gate_en`` or ``scan_mode`` high. ``rec_gate_en`` is that
       condition one cycle later, so ``rec_data_q`` equals ``rec_data`` one
       cycle late at all times, as it did ungated. Reset sets both
       ``gate_en`` and ``rec_gate_en``, and the first shot after an enable
       follows the same rule. When ``scan_mode`` rises it opens the gate at
       once. When it falls, ``rec_gate_en`` stays high one more cycle, which
       takes the last forced edge. Nothing checks that the record outputs
       stay free of logic from ``clk_smp``, so a later change to the peak
       picker must keep them register-only.
     - ``workload``, ``detect``, ``steady``, and ``resets`` (records after
       ``rst_smp_n`` in mid-traffic). No run covers ``scan_mode`` rising or
       falling, since the bench holds it low. A ``resets`` case that raises
       ``scan_mode`` for a few cycles at idle and during a shot, then checks
       the next records, would.
   * - G5
     - Shift or capture leaves a flop behind the new gates unclocked, or a
       chain breaks where it passes between them and the ungated flops.
     - none
     - None needed in the RTL. All three gates take ``scan_mode`` on their
       test enable, so every storage flop and ``rec_data_q`` is clocked in
       shift and capture, and the storage keeps its write condition for
       capture. The stitching treats each gate as a clock root of its own,
       so twelve roots are added and the chains through the channel bands
       gain lockup latches, beyond the 13 counted in the specification.
       Chain lengths are balanced by flop count and do not change. Note
       that the test enable hides the enables at the gates in capture. The
       bank enables are still observed through the write condition, but
       ``rec_gate_en`` is not.
     - No bench run (the bench holds ``scan_mode`` low). The gate-level
       scan shift check and the CI chain check on the next layout.
   * - G6
     - The storage has no reset, so an output or register could read an
       entry that was never written.
     - none
     - None needed, as before the change. ``head_valid`` and the level come
       from the count, ``OVF_COUNT`` has a reset, and the merger loads
       ``ret_data`` only from a FIFO that shows a valid head. The gating
       latches hold a known enable from the first reset edge on, because
       ``rec_gate_en`` is set and ``rec_valid_q`` and the count clear.
     - ``resets``, ``apb`` (``STATUS`` and ``OVF_COUNT`` after reset), and
       the gate-level reset check (``ret_data`` known whenever
       ``ret_valid`` is high)
   * - G7
     - The bank enable reaches its gating cell too late, or glitches into
       the gated clock.
     - low
     - None needed, measured. The latest terms are the count and the
       merger's registered pop, which pass the full and write terms to
       ``u_even_cg`` and ``u_odd_cg``. The cell samples the enable at its
       own clock pin, above the bank's subtree, so the path loses that
       subtree's insertion against a flop-to-flop path. On ``route-8``
       sign-off's slack check gives the bank enables at least +3.37 ns at
       the slow corner (``u_front0.u_fifo.u_odd_cg``, from the count). The
       latch is closed while the clock is high, so changes after the
       launching edge cannot glitch the gated clock once setup is met.
     - sign-off's ``slack`` on ``route-8`` (``func`` setup at the gating
       cells' enable pins). No bench run, since the bench has zero delay.
   * - G8
     - The documents and layout checks still describe four gates. The
       specification puts the whole result FIFO on the ungated branch
       (Clock gating, and the fix of R1), balances the tree through four
       root gates (Clocking) and proposes this change in Idle power, and
       the interface gives ``scan_mode`` as opening the channel gates only.
       The final layout checks judge insertion for the channel gates and
       ``clk_smp`` alone, so the flops behind the new gates are only listed.
       The FIFO head path into the merger, which missed from the read
       pointer before the ECO of ``route-4``, now also launches from them.
     - low
     - Clock gating, Clocking, Sizes and Idle power now give the sixteen
       gates, of which only the four channel gates are placed at their
       sinks and reached by the trunk. The layout check judges the result
       FIFO group with the other ``clk_smp`` flop groups.
     - the layout check (clock insertion) and sign-off's ``clocks`` on the
       final layout

Channel regions
---------------

The plan to place each channel in a region of its own (specification,
Floorplan, Channel regions) was reviewed before any run against the
specification and its limits, in the same way as the first plan and without
a part in writing it. Its cases are below. Figures of the trials are in the placement record of the channel
regions (``runs/regions.rst``), and the final layout is ``route-10``.

.. list-table::
   :header-rows: 1
   :widths: 6 40 8 30 16

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - P1
     - The regions exceed the 80% bound once placement adds its buffers.
       At 3.4 to 3.8% growth over the scan netlist, channels 1 and 2, at
       646,843 um2 with a four-row shared strip, reach 81.2 to 81.6%, and
       the half-density band along each pin edge leaves channel 2 at 80.1%
       of its usable area before placement.
     - high
     - The shared strip is two rows, so every channel region is
       657,205 um2. ``region-1`` measured channel 1 at 80.0% after
       placement with four rows, and the floorplan check now holds every
       region to 80% on each layout.
     - floorplan check on ``route-10`` (region utilization)
   * - P2
     - The +0.8 ns setup aim cannot be reached while repair stops at
       +0.2 ns after global route and +0.15 ns in the ECO. Shortening the
       worst path alone leaves it near +0.63 to +0.73 ns.
     - high
     - The repair after global route keeps 1.0 ns and the ECO 0.95 ns. The
       trials also showed that global route read setup up to 1.5 ns better
       than extraction, because estimates took the LEF's sheet resistance.
       They now take the platform's layer resistance and capacitance,
       which were fitted to extraction, with each corner's capacitance
       scale (``region-6``).
     - sign-off's slack check on ``route-10``
   * - P3
     - The merger's pop-to-data loop through the FIFOs of channels 0 and 3
       crosses 318 to 586 um twice, about 0.26 to 0.53 ns more than
       ``route-8``'s worst loop of +0.437 ns.
     - high
     - None in the RTL. The repair keeps 0.95 ns on the routed design, and
       the loop is measured there. A registered FIFO head stays the fix if
       a layout misses.
     - sign-off's slack check on ``route-10`` (paths through
       ``u_merge.fifo_pop``)
   * - P4
     - The APB crossing to channel 3's request target grows from 858 um to
       1,679 to 2,469 um, leaving about +0.08 ns of its 8 ns bound.
     - high
     - Each request target has a box of its own at the east edge of its
       channel's east block, where the request bus comes down the east
       column, and the shared registers with their own target sit west of
       the APB in the north band (``region-7``). No RTL change.
     - sign-off's slack check on ``route-10`` (``shift`` and the
       ``path delay`` group)
   * - P5
     - The hold aim of +0.112 ns at the fast corner is above the hold
       repair target of 0.1 ns, and the TAP's synchronizers that set it
       move with the regions.
     - medium
     - The ECO repairs hold to 0.12 ns on the routed design. The stages
       before it keep 0.1 ns, so that the placement and global route are
       not changed by it (``region-9``).
     - sign-off's slack check on ``route-10`` (hold, fast corner)
   * - P6
     - The east column's 150 usable vertical tracks cannot carry the FIFO
       heads of channels 0 and 1 and the APB bus at y 1,100 together.
     - medium
     - None needed, measured. The global route after the tree of the final
       layout has no gcell over capacity, in the column or elsewhere.
     - global route after the tree on ``route-10``
   * - P7
     - The 97% aim is not defined. The flow's own cells have no channel,
       the SRAMs lie outside every region, and the final DEF carries no
       regions.
     - medium
     - The region share check counts the standard cells named ``u_chN`` and
       ``u_frontN`` against the floorplan stage's boxes, and it runs on the
       placed and the final DEF.
     - region share check on ``route-10``, and its failing twin
   * - P8
     - The plan's text does not match the boxes: the east blocks of
       channels 1 and 2 end 53 to 57 um from the merger's box, and the box
       is 805.14 to 1,081.08 um.
     - low
     - Corrected in the specification.
     - none needed
   * - P9
     - Nothing supports that the TAP and BIST controller fall into the
       south band, where the channel regions only keep them out of the
       bands.
     - low
     - They have an exclusive region of their own in the middle 1,400 um of
       the south band, under their pins.
     - region share and floorplan checks on ``route-10`` (south band)

SRAM registers, tree size and full-load power
---------------------------------------------

The plan for release 1.2 (specification, Floorplan, SRAM interface
registers; Clocking, Tree size; Power grid, Full-load power) was read
against the rest of the specification and its limits without a part in
writing it. The text read was the plan as committed before the trials, and
the reading came after the first trials had run, with none of their figures
given to it. Its cases are below. The trials are in the SRAM register trial
record (``runs/sram.rst``), ``sram-10`` is the chosen layout and
``route-12`` its first release build. The release layout ``route-13`` moves
only the ``clk_smp`` root buffer; the covering runs named below are those of
``route-12``, and ``signoff-11`` passed the same checks on ``route-13``.

.. list-table::
   :header-rows: 1
   :widths: 6 40 8 30 16

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - Q1
     - The plan misses the power aim by its own sum. Winning back all of
       release 1.1's rise (tree 2.6 mW, repair and hold 1.4 mW, logic
       1.0 mW) only returns to 174.10 mW, and the two further attempts that
       it names had been tried (0.15 mW) or name no command.
     - high
     - Measured. The tree gave back 3.79 mW, more than its rise, and the
       flops 2.11 mW, 1.56 mW of it in the switching of their output nets,
       mostly in the correlators, which now sit more compactly at the east
       ends of their regions (power record, Flop power). Full load is 173.08 mW on
       ``sram-10`` and 173.12 mW on ``route-12``. The two further attempts
       were not needed and were not run.
     - sign-off's power check on ``sram-10`` and ``route-12``, summed by
       cell class
   * - Q2
     - The expected 0.5 to 1 mW of repair buffers has no basis. The
       background read paths had no buffers to free, and the wire that the
       macro drove now hangs on the flop's output, whose 0.3 pF limit up
       to 128 read nets can reach.
     - medium
     - Measured. Repair buffers and inverters fell from 15,089 cells
       (5.91 mW) to 14,798 (5.24 mW), and hold buffers from 4,245
       (0.83 mW) to 3,936 (0.80 mW) on ``route-12``.
     - sign-off's power check on ``route-12``, by cell class
   * - Q3
     - Sinks over eight gives about 2,640 tree cells, not the 3,150 that
       the plan counts on. The other 450 or so balance the gated branches
       and the early SRAM clocks and follow the placement. Along a
       two-port macro at most six capture flops fit in 100 um. The plan
       names no count to compare and one trade may be a lucky draw.
     - medium
     - The count compared is the tree report's inserted buffers and
       inverters, which the power script's clock-tree class equals. Two
       different netlist changes were built (a chain trade, and
       ``route-9``'s stitching), each against the same settings.
     - the tree built on ``sram-10``, ``sram-10s`` and ``sram-10r``
   * - Q4
     - At 120 ps only an ``sg13g2_buf_4`` leaf holds eight flops over
       100 um, and the slower clock edge costs every register path about
       24 ps of setup.
     - low
     - None in the plan, since the builder sizes the leaves by load.
       Setup after the tree stayed above the aim.
     - setup at the slow corner in every mode on ``sram-10``
   * - Q5
     - The capture flops are placed cells from the first legalization on,
       and each later detailed placement can move them as far as it must.
       Nothing bounds the move before the final check. The check also
       passes a one-port macro with an unloaded data output.
     - medium
     - The flops are fixed again from global route to the end, since the
       repair there moved them 77 to 210 um in ``sram-2``. Through the
       tree's legalization the worst rose from 16.6 um placed to 26.2 um,
       and it stayed there to the final layout. The SRAM register check runs on the final
       layout in ``make signoff`` and in CI, and it was run on each
       trial's placed and globally routed layouts. The count of 32
       captured pins a macro is printed, not judged, and stays open.
     - the SRAM register check on ``sram-10``'s three stages and on
       ``route-12``
   * - Q6
     - The strip along a pin edge holds more than the capture flops: the
       data-in stubs behind them, tie cells, wrapper registers in the halo,
       leaf and output buffers. Global route averages a gcell over several
       pin slots and can read no overflow where the detailed router cannot
       reach the pins.
     - medium
     - The flops go round three rows, not two, which also removed the
       overflow at the gap mouths. Detailed routing of ``sram-10`` ended
       with no violation and every pin reached.
     - global route after the tree and the router's violations on
       ``sram-10``, sign-off's DRC on ``route-12``
   * - Q7
     - Aim 1 asks for each input flop with a reason where it stands beyond
       150 um, and the plan gives only the worst per macro and group. A
       BIST pattern flop drives 16 data-in pins over 397 um of a one-port
       edge and 645 um of a two-port one, so it stands beyond 150 um by
       geometry.
     - low
     - The check measures each input pin to its driving flop through
       buffers, and reports the worst per macro and group with the flop.
       The run record gives the reasons by group. A list of every flop
       beyond 150 um is not made.
     - the SRAM register check on ``route-12``
   * - Q8
     - Timing at the moved flops. The read path gains about 2 ns, and the
       wire moves into the next stage. Hold at a capture flop has the
       macro's 2.35 ns of fast clock to output, and chain neighbours along
       an edge mostly share a leaf.
     - low
     - None, holds.
     - setup and hold in every mode on ``sram-10`` and ``route-12``
   * - Q9
     - The capture flops leave their channel's region, 128 cells a
       channel, or about 0.46 points of the share.
     - low
     - None, holds. The share fell from 98.3 to 98.5% to 97.7 to 98.0%.
     - region share check on ``sram-10`` and ``route-12``
   * - Q10
     - The plan is silent on the idle ratio, which rises as full load
       falls.
     - low
     - None, holds. The idle ratio stays far below 15%.
     - sign-off's power check at the idle load on ``route-12``

Spare cells and metal revision
------------------------------

The plan for release 1.3 (specification, Floorplan, Spare cells and Metal
revision) was read against the rest of the specification, its limits, the
layout scripts and the run records of ``route-13`` without a part in writing
it, before any trial had run. Its cases are below. Most changed the plan,
and the specification now holds the plan as changed. The trials are in the
spare-cell trial record (``runs/spares.rst``).

.. list-table::
   :header-rows: 1
   :widths: 6 40 8 30 16

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - S1
     - The channel registers and update sequencer sit at the level of
       ``cor_channel`` itself (6,803 cells, 1,100 flops in ``route-13``),
       outside the plan's units. About 1,800 of them were more than 150 um
       from a cluster in a replay of the cover.
     - high
     - The cells of ``u_ch0`` .. ``u_ch3`` outside their submodules are
       covered units. The cover radius went from 100 to 120 um, which
       keeps the clusters under 2% of the cell area.
     - ``spares`` check, coverage and area items, on every trial
   * - S2
     - A flop whose clock pin is tied is an unclocked register, which
       fails sign-off's check of the constraints in every mode and the
       flow's own check of the constraints.
     - high
     - Every spare flop is clocked by one clock gate on ``tck`` with
       ``GATE`` and ``SCE`` tied low, so the tree below it never switches.
       A gate in every cluster on ``clk_smp`` took 1.44 mW more tree power
       (``spare-1``), hung on existing leaves they lay up to 947 um from
       the leaf (``spare-2``), and on ``tck`` their tree took 0.37 mW
       (``spare-3``).
     - sign-off's constrained and power checks on ``spare-1``,
       ``spare-3`` and the release layout; the flow gate still reads the
       288 spare flops as unclocked, and lists the item as pending
   * - S3
     - The cover is taken once, and repair later moves some covered cells
       by hundreds of microns (28 by over 100 um in ``route-13``). A few
       front-end cells sit in the 20 um pockets where a gap crosses the
       room between two SRAM rows, where no cluster fits.
     - high
     - A top-up adds a cluster beside any covered cell beyond 145 um after
       placement and beyond 148 um after repair and the tree, and a
       cluster that finds no room within 60 um is packed one cell wide.
       The final layout is measured by the ``spares`` check, with a twin
       that removes the cluster that alone covers the most cells.
     - ``spares`` check on ``spare-1`` (9 cells beyond 150 um, no top-up
       after repair) and later trials
   * - S4
     - The APB, test and merger fences stay through legalization, and the
       plan neither avoids them nor adds the spares to their groups.
     - medium
     - Clusters keep out of the fences. Each revision partner joins its
       driver's fence.
     - floorplan check (keep-out cells, region utilization) on every trial
   * - S5
     - The channel regions' utilization after placement runs near the 80%
       limit (78.2% in channel 0 of ``route-13``), and the pin-edge
       intruder count has about 50 cells of room.
     - medium
     - Measured on each trial's placement by the floorplan check. Spare
       cells are not netlist cells and do not count as intruders.
     - floorplan check on every trial
   * - S6
     - Abutted in one row, the two tie cells' output pins are 1.92 um
       apart in x and 1.68 um in y, and Metal2 runs vertically, so a
       revision could need Metal3.
     - medium
     - The partner stands at the driver's x in the next row, on the side
       that puts both pins on one Metal2 track 2.65 um apart. The drivers
       and their nets are don't-touch in the layout too. The ``spares``
       check reports the layers of each bit's net over the pair.
     - ``spares`` check, revision item
   * - S7
     - The plan does not show how sign-off's equivalence and structure
       checks treat extra registers and gates with open outputs.
     - medium
     - Run on the first trial: structure, equiv and rtl passed with the
       spares in the netlist, and no entry was needed.
     - sign-off on ``spare-1``
   * - S8
     - The floorplan check counts every scan flop and would fail with the
       spare flops off the chains. Exempting them by name alone would
       let any flop of that name leave the chains unseen.
     - medium
     - A spare flop is counted apart only when its scan input is on a
       spare tie net. The ``spares`` check requires every spare flop's
       scan input on a tie net and its output open, and its twin moves
       one spare input onto a functional net.
     - floorplan check and ``spares`` check with its twins
   * - S9
     - The 0.82 mW of power headroom is smaller than the spread seen
       between past layouts, and the spares have no row in the power
       record.
     - medium
     - The power summary gives spare cells a unit and a class of their
       own. Measured on ``spare-1`` (175.35 mW, over the aim, which moved
       the clock gates to ``tck``) and later trials.
     - sign-off's power check, summed by unit and class
   * - S10
     - Setup has 0.242 ns over the aim of 1.0 ns in ``route-13``, and the
       worst paths run through the FIFO read logic and the merger, where
       clusters land.
     - low
     - Measured on each trial after the ECO and at sign-off.
     - sign-off's slack check
   * - S11
     - The mix copies the FIFOs' cells more than the control logic's, with
       no multiplexer or delay cell.
     - low
     - One ``a22oi`` became a ``mux2``, one inverter a
       ``dlygate4sd3``, and the reason for scan flops is written down.
     - none, a choice of the plan
   * - S12
     - Figures to correct: the cell-area base is 2.231 mm2, not 2.204;
       the cover read 12,899 cells at placement, not 12,687; three rows
       of 54 sites hold a cluster only with perfect packing.
     - low
     - Corrected in the specification. Rows are now sized from the cells'
       widths plus 2 um.
     - none

Metal revision 1
----------------

The plan for release 1.3.1 (specification, Metal revision 1) was read before
any ECO run, against the specification, the interface note (Global registers,
Data lost), the locked limits, the sign-off configuration and the RTL as
changed from release 1.3. We traced each cone of the patch through
``route-14``'s netlist with the cells' Liberty functions, expanded the channel
and APB nets that it reads down to registers and ports, and took wire lengths
and layers from its DEF. A row that holds gives the reason in its fix column.

.. list-table::
   :header-rows: 1
   :widths: 6 40 8 30 16

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - M1
     - A channel drops a trigger in ``RUN`` within the hold-off, or a record
       that finds its FIFO full, also with the counter saturated at 0xFFFF
       and with the channel in ``DRAIN``.
     - none
     - None needed. ``drop`` and ``ovf_event`` do not look at the counters.
       Over every value of the owner state, ``first``, ``holdoff_done``,
       ``trig_event``, ``rec_valid_q``, ``count[3]`` and the merger's pop,
       ``u_front0.u_shot._148_`` and ``u_front0.u_fifo._1591_`` are channel
       0's drop and overflow, and the six nets read in channels 1 to 3 are
       their complements, as the ``nor2`` and ``nand2`` terms need.
     - bench run ``lost`` (new), each kind in each channel, and ``equiv``
   * - M2
     - Drops in two or more channels in one cycle, or in cycles close
       together.
     - none
     - None needed. The four terms are ORed ahead of ``req``, so one
       request sets the bit once, and each channel counts its drops.
     - ``lost``, channels 0 and 3 in one cycle, counters read back
   * - M3
     - A drop arrives while a handshake is in flight (request up before its
       acknowledge, both up, or the acknowledge still up after the request
       fell).
     - none
     - None needed. ``pending`` is set while ``req`` or ``ack_sync`` is up
       and raises a new request once both are low, so a drop after the bit
       was set and cleared gets an edge of its own. The patch gives
       ``~ack_sync & (req | pending | lost)`` at ``u_lost.req`` and
       ``(req | ack_sync) & (lost | pending)`` at ``u_lost.pending``, as
       ``lost_notify`` does.
     - ``lost``, a drop on each phase of a handshake with a clear between
   * - M4
     - A drop in the cycle of a write of 1 to bit 2, and one just after it.
     - none
     - None needed. The event is ORed in after the clear, and a drop's edge
       reaches ``lost_sync`` two or more ``pclk`` edges after the drop, so
       both drops set the bit after the write. The ``nand4`` of
       ``u_apb._0084_``, ``u_apb._0087_``, ``apb_paddr[2]`` and
       ``apb_pwdata[2]`` is the clearing write of bit 2 over all decode
       inputs.
     - ``apb`` and ``lost``, clears 0 to 3 ``pclk`` cycles around an edge
   * - M5
     - The patch's cones of ``irq_mask[2]``, ``apb_irq`` and ``prdata[2]``.
     - none
     - None needed. ``u_apb._0100_`` is the write of ``IRQ_MASK`` and
       selects ``apb_pwdata[2]`` in the ``mux2``. ``apb_irq`` becomes
       ``~u_apb._0010_ | (irq_status[2] & irq_mask[2])``. The term ORed into
       the old D of ``prdata[2]`` is 1 only in a global read of
       ``IRQ_STATUS`` or ``IRQ_MASK`` with bit 2 set, where release 1.3 read
       0 (no difference in 300,000 random decodes).
     - ``equiv``, ``apb`` with bit 2 written and read
   * - M6
     - ``rst_smp_n`` alone in the middle of a handshake.
     - low
     - The request and ``pending`` clear at once. A request that
       ``lost_meta`` has taken still sets the bit, but a drop held in
       ``pending`` or not yet sampled is lost with its counts. The
       handshake is idle within three ``pclk`` edges, inside the minimum
       reset of 4 ``pclk`` cycles. The interface note (Data lost) should say
       that a drop within the bound before a ``clk_smp`` reset may leave no
       trace.
     - ``resets``, drops 0 to 14 ``pclk`` cycles before ``rst_smp_n``
   * - M7
     - ``presetn`` alone in the middle of a handshake.
     - low
     - ``lost_sync`` clears, the acknowledge falls, and the request rises or
       stays up until ``lost_meta`` samples it after ``prst_n`` rises. So
       every drop during the APB reset sets bit 2 after it, not only one
       within the bound before it. The interface note should say so.
     - ``resets``, a drop with ``presetn`` low, bit 2 read after it
   * - M8
     - The reset pins of the nine flops.
     - none
     - None needed. ``net25857`` is ``smp_rst_n`` from ``u_smp_reset.sync``
       and ``net23363`` is ``prst_n``, both of the polarity of ``RESET_B``.
       The ``clk_smp`` flops clear a cycle ahead of the domain's synchronous
       reset and leave it in the same cycle, and recovery and removal are
       timed at 8 ns. For the wiring of ``net25857`` see M13.
     - sign-off's slack check (recovery, removal), reset-x check
   * - M9
     - Scan mode and shift with the nine flops off the chains.
     - low
     - The chains do not change, since the flops keep ``SCD`` and ``SCE``
       on their tie nets, and the floorplan check counts them apart. In
       capture they are uncontrolled, and ``irq_status[2]`` and
       ``irq_mask[2]`` reach ``prdata[2]``, a chain flop, and ``apb_irq``.
       In shift the four ``clk_smp`` flops are reset by
       ``u_smp_reset.sync`` as it shifts, so ``rst_smp_n`` no longer acts
       in capture alone. The integration note (Scan) should name the nine
       flops for the chip's pattern generation.
     - floorplan and scan-shift checks. Capture is not covered, since no
       patterns are handed off.
   * - M10
     - The bound of 14 ``pclk`` cycles at 8 and 20 ns.
     - none
     - None needed. The worst drop comes just after a request rose. Three
       ``pclk`` edges up, four ``clk_smp`` edges to the fall, three down,
       four to the next rise and four ``pclk`` edges to the bit give
       10 x 20 + 8 x 8 = 264 ns against 280 ns (256 ns from the drop's
       edge), and the rest covers the crossings' wires and clock latency.
       The sum passes 14 cycles for a ``clk_smp`` period above 11.4 ns, so
       the bench's assertion holds at its 8 ns default only.
     - ``lost``, the assertion on every drop
   * - M11
     - Nets that the patch loads, against the fanout limit of eight.
     - none
     - None needed. ``net13662``, ``net23363``, ``u_front2.u_shot._069_``
       and ``u_front2.u_fifo._1596_`` reach eight loads and the rest six or
       fewer. ``u_apb._0083_``, already at eight, is read through
       ``u_apb._0180_``. Note that ``net23363`` is a ``buf_1`` that then
       drives eight reset pins in three clusters.
     - sign-off's electrical check, ECO trial record
   * - M12
     - ``eco_none_23`` runs about 980 um (Manhattan) from the ``nor2_1`` of
       ``spare_c071``, and ``eco_lost_1`` about 1,330 um from the
       ``nand2_1`` of ``spare_c100``, about 0.19 and 0.26 pF at
       0.173 fF/um. By Liberty the ``nor2_1`` rises in about 2.4 ns into
       0.19 pF (limit 2.507 ns), 0.26 pF is near the ``nand2_1``'s 0.3 pF,
       and we estimate channel 3's path to ``pending`` at 8 to 9 ns against
       7.75 ns.
     - high
     - Put the free ``buf_2`` of ``spare_c071``, ``spare_c007`` and
       ``spare_c100`` in the patch now, each driving its cluster's long net,
       rather than after a failed trial.
     - ECO trial record (slew, load, setup of the channel paths), sign-off's
       electrical and slack checks
   * - M13
     - The ECO stage removes the wires of every touched net and routes them
       again on Metal1 to Metal4. Six of them carry Metal5 and Via4 in
       ``route-14``: ``net19131`` (``apb_paddr[2]``), ``net19167``
       (``apb_pwdata[2]``), ``net19193`` (the old ``apb_irq`` driver),
       ``net25857``, ``u_apb._0010_`` and ``u_apb._0185_``, about 2.1 mm of
       Metal5 and 21 Via4 cuts. ``frozen`` fails on both layers.
     - high
     - Read nets below Metal5 where one exists, for example ``u_apb._0180_``
       for ``apb_paddr[2]`` at the ``nand4`` (the same clear) and
       ``net25657`` for the ``clk_smp`` reset (four loads). For ``apb_irq``,
       drive both ``B`` pins of ``u_apb._0478_`` with bit 1 or bit 2 set
       and enabled, from the free ``a22oi`` of ``spare_c136`` and a
       ``nand2`` as inverter, so that ``net19193`` and ``u_apb._0010_`` stay
       as they are. ``net19167`` and ``u_apb._0185_`` keep their wires and
       only the new branch is routed. The stage stops if a Metal5 or Via4
       shape changes.
     - ``frozen``, ECO trial record (each net against ``route-14``)
   * - M14
     - The three leaves with room carry a lockup latch each
       (``scan_lockup_2_0`` on ``clknet_leaf_88_clk_smp``,
       ``scan_lockup_7_1`` and ``scan_lockup_4_1`` on leaves 10 and 11 of
       ``pclk``), which the plan does not say. Leaf 11's driver is about
       310 um from ``spare_c044`` and leaf 88's about 165 um from
       ``spare_c066``, so the latches' clock arrival and slew move where the
       chains change clock root.
     - medium
     - The trial record gives each latch's arrival and slew before and after
       and the worst shift paths through the three latches, beside the new
       flops' arrival against ``irq_status``, ``prdata`` and the channel
       counters as planned.
     - sign-off's slack check in ``shift`` and ``func``, scan-shift check,
       ECO trial record
   * - M15
     - Hold at the fast corner on the new paths.
     - none
     - None needed. Each synchronizer pair is Q to D within one cluster on
       one leaf, like the existing pairs, and crossings have no hold check.
       The loops of ``req``, ``pending`` and ``irq_mask[2]`` pass gates of
       their own cluster. ``apb_pwdata[2]`` reaches ``irq_mask[2]`` through
       its input buffer, about 700 um of wire and the ``mux2``, no shorter
       than the path of ``irq_mask[0]``, which met hold with no delay cell.
       The ``dlygate4sd3`` of each used cluster stays free.
     - sign-off's slack check (hold, fast corner)
   * - M16
     - Synchronizer structure of the two new crossings.
     - low
     - ``lost_meta`` and ``ack_meta`` drive only the next flop, and each
       source is a flop output with no logic before the first stage. The
       constraints take the registers by clock, so the 8 ns bound covers
       the new flops once they are clocked. The crossing entry names
       ``u_lost.req`` and ``u_apb.lost_sync``, which are register names in
       the new synthesis only. In the final netlist they are
       ``spare_c009_sdfrbpq_0`` and ``spare_c044_sdfrbpq_1``, and the entry
       must name these if the check reads that netlist.
     - ``crossings`` (16 crossings, 14 before)
   * - M17
     - The plan pairs the registers of the new synthesis with the final
       netlist's by name, but the nine new ones carry the RTL names only on
       their output nets in the final netlist.
     - medium
     - Pair them by output net in the proof, try it on the patched netlist
       before the route as planned, and give the pairing in the run record.
     - ``equiv`` and ``rtl``, the flow's equivalence job
   * - M18
     - ECO-2 and the record of the revision bits.
     - low
     - The three moves give 0x4E43_0101 and 0x2C0A_5001
       (``u_apb._0179_`` to a ``tiehi``, ``u_tap._117_`` to a ``tielo`` and
       ``u_tap._121_`` to a ``tiehi`` partner), on nets of Metal1 to Metal3.
       The stage reroutes them whole, so more than the wiring over the pair
       can change. The RTL's ``u_tie0`` now stands for the layout's
       ``u_tie0_alt``. The Revision bits table of the specification and the
       ``spares`` check's revision item should give each bit's driving cell
       after the change and expect 0x01 and 0x2.
     - ``spares`` check (revision item) on the ECO layout, bench ``apb`` and
       ``tap``
   * - M19
     - What a later metal revision still has.
     - none
     - None needed. Each revision bit keeps a partner of the other value.
       279 spare flops stay on the spare clock. Beside the APB,
       ``spare_c127``, ``c048``, ``c085`` and ``c029`` are untouched and
       ``spare_c136`` keeps a flop, while ``spare_c044`` and ``c059`` have no
       flop, ``nand2``, ``nor2`` or inverter left. The spare clock's leaves
       130 to 135 lose all their sinks, and the pending note of the flow's
       constraints item should count 279 unclocked flops, not 288.
     - ``spares`` check, the flow's constraints item
   * - M20
     - Release 1.3's bench expects ``ID`` 0x4E43_0100 and IDCODE
       0x1C0A_5001, reads ``IRQ_MASK`` as 0x3 after a write of all ones, and
       reports any of ``IRQ_STATUS`` bits 31:2 set, so on the new RTL the
       ``apb`` and ``tap`` runs fail, and so does a status check after any
       drop. The run list has no ``lost``, and the specification (Metal
       revision) still says that the locked bench reads ``ID`` and IDCODE
       as before.
     - high
     - Change the expected values and the bench's model of bit 2, add
       ``lost`` to the run list with the cases of this table, record the
       change of the locked bench, and pass it on the RTL before the ECO's
       netlists are simulated.
     - bench on the RTL, then the gate-level runs of both netlists
   * - M21
     - A metal-only change cannot add antenna diodes. The new nets run up
       to about 1.3 mm, and the nets of M13 would lose their Metal5, all on
       Metal1 to Metal4 into the inputs of ``_1`` cells.
     - medium
     - Read the antenna report of each trial, and break a net that still
       fails with a jumper to Metal4 near the gate or a spare ``buf_2``.
     - the ECO stage's antenna report, sign-off's DRC

The review changed the patch before the ECO runs: M13 took every net with
Metal5 wiring in ``route-14`` out of the patch (the clear reads the decode's
complement, the mask and the clear read ``apb_pwdata[2]`` through a spare
buffer, the ``clk_smp`` reset comes from a net below Metal5, and
``apb_irq``'s ``a22oi`` takes bits 1 and 2 together), M12 put spare
buffers at the start of the long drop nets, and M20 and M18 were closed by
the bench and the documents. The trials then showed what M13 had not: the
router also moves untouched neighbours, seven of them on Metal5 in eco-1,
so the ECO stage holds the wiring of every net on Metal5 and above and of
every clock net while it routes (``runs/r131_eco.rst``). M12's timing
estimate held in substance: the combinational drop path from channel 3 read
+0.26 to +0.29 ns in the flow's timer (eco-6, eco-7), and each channel's
drops are now registered beside it (eco-8), which adds four flops to the
nine of M8 and M9 and one ``clk_smp`` cycle to M10's bound (272 ns, still
within 14 ``pclk`` cycles). The covering runs named in the table ran in
release 1.3.1's sign-off (``runs/signoff.rst``), M14's lockup latches
included in its shift mode, except where the table says not covered.

150 MHz grade
-------------

The plan for release 1.4 (specification, 150 MHz grade) was read against the
specification, the interface note and both locked limits files, with the
grade's constraints, configurations and layout settings, and with the first
trial layouts (``g150-2`` and ``g150-3``, ``runs/g150_trials.rst``) and
sign-off's slack check of ``route-14`` at 6.667 ns. No layout or sign-off
run was made for the review. A row that holds gives the reason in its fix
column.

.. list-table::
   :header-rows: 1
   :widths: 6 40 8 30 16

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - P1
     - The channel's own box (window wrappers, channel registers, tracker,
       coefficient store) takes 82% of its area by design where the plan
       says 77%, and no check reports it. Region share is 0.929 to 0.962 on
       the final layouts of ``g150-2`` and ``g150-3``.
     - high
     - The spill came from the repair after the tree, which placed every
       cell again with the regions lifted (``g150-4`` kept the placement and
       read 0.979 to 0.982). The coefficient SRAM's wrapper moved to the
       correlator's box and that box to 79%, which leaves the own box about
       72%; every unit box is now a region line that the floorplan check
       holds to 85%.
     - region share and floorplan check in ``make signoff`` (``signoff-16``:
       0.980 to 0.982)
   * - P2
     - The flop groups' mean insertions spread 0.40 ns (``g150-2``) and
       0.50 ns (``g150-3``) against the layout check's 0.15 ns. The SRAM
       clocks taken three cells up the gated tree load it through their
       buffers' wires and are no earlier; the delayed data-out flops fall in
       no group.
     - high
     - The SRAM clocks stay on the builder's leaves and the delay cells
       alone give the skew (``g150-5`` on). The delayed flops form the group
       ``late_captures`` of the layout check's insertion report.
     - layout check ``clock_insertion`` (``signoff-16``: 0.071 ns slow,
       0.060 ns fast, after the ECO's balance of ``g150-11``)
   * - P3
     - One covered cell stands 185.7 um from a complete spare cluster on
       ``g150-2``, put into a halo by a later repair; ``g150-3``'s route
       stage dropped a cluster that found no room.
     - medium
     - The repair no longer places the cells again (P1), and a dropped
       cluster now leaves cleanly. The spare check reads the final layout.
     - spare check (``signoff-16``: 1.38% of the standard-cell area, every
       covered cell within 144.7 um)
   * - P4
     - The budgets as first written (logic as built plus wire) run short
       for the sample taps, the adder trees and the crossings, omit the late
       launch of the read classes and state no setup aim.
     - medium
     - The plan now gives each class a distance, states the aim of
       +0.33 ns and the margins kept at global route and in the ECO, and
       names the late launch.
     - path classes after the tree and on the ECO stage of each trial;
       sign-off's slack check
   * - P5
     - ``eco-9``'s GDS was neither recorded nor checked, and CI did not run
       the grade.
     - medium
     - ``runs/eco9_gds.digest`` (from release-7) with a failing twin, among
       release 1.3.1's own checks; ``make release-digests`` rebuilds both
       125 MHz releases and compares both digests; CI runs the grade's flow.
     - ``make release-digests`` in ``signoff-16``'s clone (both digests
       equal); CI
   * - P6
     - Each delay cell clocks up to six flops, and sign-off's clock checks
       had not seen a delay cell in a clock network.
     - medium
     - Sign-off's ``clocks`` checks run on the grade's layout. They found 41
       clock pins at 153 ps on ``g150-6`` (150 allowed), and a delay cell now
       drives at most three flops.
     - sign-off ``clocks`` (``signoff-16``: 33 of 33)
   * - P7
     - An exported ``FLOW_GRADE`` would reach a release 1.3 or 1.3.1 build,
       and the layout and floorplan checks read the 125 MHz constraints and
       limits.
     - low
     - The Makefile sets ``FLOW_GRADE`` for each release and exports it, so
       every script of the grade's build reads the grade's settings and no
       other build does; the floorplan check reads the release's limits.
     - ``make -n`` with the variable exported; the digests of release-digests
   * - P8
     - The BIST load and the new clock cells are left out of the power plan.
     - low
     - The load check compares both loads at the grade's period, and the
       delay cells and the SRAM clocks are in the power figures.
     - load, EM and idle checks in ``make signoff`` (``signoff-16``: BIST
       71.23 mW, EM 0.607 and 0.118, idle 6.32%)
   * - P9
     - ``ID`` and IDCODE are release 1.3.1's, so software cannot tell the
       grade from the 125 MHz block.
     - low
     - Kept, as the grade's function and registers are release 1.3.1's; the
       interface note says that the part's marking and the test program
       tell them apart.
     - not covered by a run
   * - P10
     - The interface note gave 125 MHz alone, and the first-stage pattern
       missed the data-lost synchronizers, which the grade scans.
     - low
     - Interface note section on the grade; the pattern takes ``lost_meta``;
       the request side, cleared asynchronously by the ``clk_smp`` reset
       state, stays off the chains (``g150-6``'s shift check failed with it
       on them).
     - scan-shift check, floorplan check ``scan_chains``, sign-off
       ``crossings``
   * - P11
     - Hold into the delayed flops, shift, mbist and the BIST compare.
     - none
     - Holds: +0.150 ns at the fast corner on ``g150-2``; the scan input of
       a delayed flop is buffered by the hold repair.
     - sign-off ``slack``, scan-shift check
   * - P12
     - Port budgets and constraints against the limits.
     - none
     - Hold: 3.0, 2.667 and 3.667 ns, crossings 6.667 ns, scan ports
       3.333 ns outside shift, uncertainty and derates unchanged.
     - sign-off ``sdc`` and ``constrained``
   * - P13
     - The crossings within one period of the grade.
     - none
     - Hold: +0.96 ns at global route on ``g150-2``; the data-lost bound is
       260 ns within 14 ``pclk`` cycles.
     - sign-off ``slack``, bench ``+test=apb,lost`` at 6.667 ns
   * - P14
     - Outline, bands, merger box and pins held at release 1.3's.
     - none
     - Hold: all 314 pin entries equal ``route-14``'s.
     - floorplan check ``pin_sides`` and ``supply_taps``, sign-off goals
   * - P15
     - The pin-edge rule with unit boxes along other units' SRAMs.
     - none
     - Holds once the strips are hard for the first legalization.
     - floorplan check (``g150-3`` on: 0 intruders)
   * - P16
     - The revision bits read release 1.3.1's values.
     - none
     - Hold: ``ID[7:0]`` 0x01, IDCODE[31:28] 0x2, partners one row away
       inside their fences.
     - spare check ``revision``
   * - P17
     - The SRAM read budgets.
     - none
     - Hold: about 0.35 ns over the need before common-path pessimism is
       removed.
     - path classes ``sram_read_*``, sign-off ``slack``

The review changed the plan before the release: P1 and P3 led to the repair
after the tree keeping the placement and to the coefficient wrapper's move,
P2 to the useful skew by delay cells alone and to a group of their own in
the layout check, P4 to the budgets as distances with the setup aim stated,
P5 and P7 to the recorded ``eco-9`` digest, ``make release-digests`` and the
per-release ``FLOW_GRADE``, P6 to the cap of three flops a delay cell, and
P10 to the interface note's section and the scan rules. The layout check
then showed what P2 had not: after routing the channel branches were later
than the ungated branch by 0.14 ns (``signoff-15``), which the ECO now
balances. The covering runs named in the table ran in ``signoff-16`` and its
own checks (``runs/signoff.rst``) unless the table names another.

