Whole sign-off runs
===================

Each run is ``signoff run signoff/naranjilla_cor.toml -j 8 --record`` on the
committed design, from the final views of the flow (``build/flow/final``) in
the three modes (``func``, ``shift``, ``mbist``) at the slow, typical and
fast corners. ``runs/signoff.csv`` holds the figures of the last run, written
by that command.

signoff-1 (route-4, commit 76843e3)
-----------------------------------

The first whole run took 27 minutes and 13.9 GB. Every check passed but
three, and two of those failed only because their pending rows had become
obsolete during the run (the bench had reached the bars meanwhile)::

    PASS  bench        17 of 17 items passed, 17 s
    FAIL  coverage     3 of 4 items passed, 180 s
            fail pending/*: nothing fails under the pending row naranjilla_cor:coverage: remove the row
    PASS  crossings    14 of 14 items passed, 313 s
    FAIL  electrical   18 of 28 items passed, 416 s
            fail slew/func/slow_1p08V_125C: 13 pins over; worst u_merge._0626_/B1 2.994 ns (at most 2.507)
            fail capacitance/func/slow_1p08V_125C: 9 pins over; worst u_apb.req_wdata[29]$_DFFE_PP_/Q 341.5 fF (at most 300)
            fail port_buffers: 89 ports meet logic with no buffer or pad between: apb_paddr[0], ...
    PASS  slack        63 of 63 items passed, 422 s
    PASS  gatesim      24 of 24 items passed, 1232 s
    PASS  power        5 of 5 items passed, 1267 s
    PASS  drc          3 of 3 items passed, 1324 s
    PASS  lvs          12 of 12 items passed, 1340 s
    PASS  ir           2 of 2 items passed, 1519 s
    FAIL  mutants      2 of 3 items passed, 1611 s
            fail pending/*: nothing fails under the pending row naranjilla_cor:mutants: remove the row
    SIGNOFF FAIL naranjilla_cor (not signed off): 26 passed; failed: coverage, mutants, electrical

Setup slack at the slow corner was +0.013 ns in ``func`` and ``mbist``
against +0.307 ns in the flow's own report. Sign-off times the slow corner
at 1.12 times the extracted capacitance, and the flow at the nominal value.
Hold was +0.109 ns at the fast corner. Power over the workload's peak window
was 189.6 mW and the static drop 0.31% of 1.2 V.

Fixes for the next run: a buffer at every port but the clocks (placement),
``repair_design`` on the extracted design in the ECO stage, 0.3 ns of setup
kept by the ECO, and the two obsolete pending rows removed.

signoff-2 (route-5, commit 14a787c)
-----------------------------------

With every port buffered and slew and load repaired on the extraction, 28
checks passed and only electrical failed, now on 3 pins over the slew limit
and 7 over the load limit, all at the slow corner (33 minutes, 13.5 GB)::

    FAIL  electrical   22 of 28 items passed, 631 s
            fail slew/func/slow_1p08V_125C: 3 pins over; worst u_front1.u_fifo._2076_/A2 2.599 ns (at most 2.507)
            fail capacitance/func/slow_1p08V_125C: 7 pins over; worst scan_lockup_7_0/Q 319.8 fF (at most 300)
    PASS  mutants      2 of 2 items passed, 1984 s
    SIGNOFF FAIL naranjilla_cor (not signed off): 28 passed; failed: electrical

Sign-off's slow corner takes 1.12 times the extracted capacitance, which the
ECO's repair on the nominal extraction did not allow for. The ECO now repairs
with 15% margins on slew and load.

signoff-3 (route-6, commit 737b466)
-----------------------------------

The whole run passed (29 minutes, 14.9 GB)::

    PASS  coverage     4 of 4 items passed
    PASS  equiv        6 of 6 items passed
    PASS  crossings    14 of 14 items passed
    PASS  electrical   28 of 28 items passed, 466 s
    PASS  slack        63 of 63 items passed, 474 s
    PASS  clocks       33 of 33 items passed, 793 s
    PASS  sdc          34 of 34 items passed, 793 s
    PASS  rtl          6 of 6 items passed, 809 s
    PASS  power        5 of 5 items passed, 1018 s
    PASS  gatesim      24 of 24 items passed, 1508 s
    PASS  ir           2 of 2 items passed, 1566 s
    PASS  drc          3 of 3 items passed, 1620 s
    PASS  mutants      2 of 2 items passed, 1726 s
    SIGNOFF PASS naranjilla_cor: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

.. list-table::
   :header-rows: 1

   * - Figure
     - ``signoff-1``
     - ``signoff-2``
     - ``signoff-3``
     - ``signoff-4``
   * - setup slack, slow corner, func (ns)
     - +0.013
     - +0.042
     - +0.120
     - +0.396
   * - setup slack, slow corner, shift (ns)
     - +0.570
     - not recorded
     - +0.208
     - +0.495
   * - hold slack, fast corner (ns)
     - +0.109
     - +0.111
     - +0.111
     - +0.112
   * - port registers from the clock mean (ns)
     - 0.132
     - 0.082
     - 0.081
     - 0.152
   * - power over the peak window (mW)
     - 189.6
     - 187.4
     - 187.4
     - 174.1
   * - static IR drop (%)
     - 0.310
     - 0.306
     - 0.306
     - 0.287
   * - placed cells
     - not recorded
     - 126,511
     - 126,627
     - 126,617 (126,633 with the SRAMs)
   * - mutants caught, all and control (%)
     - not judged (pending row)
     - 93.3 and 80.0
     - 93.3 and 80.0
     - 96.7 and 90.0

signoff-4 (route-8, commit 2f0b81d)
-----------------------------------

The whole run, started by ``make signoff SIGNOFF_FLAGS=--record`` from a
fresh clone of commit 2f0b81d, passed in 22 minutes. The RTL now gates the
result FIFOs, the bench injects SRAM faults (``bist_faults``), the coverage
check has no exclusion left, and the limits hold the locked outline goals::

    PASS  lock         2 of 2 items passed, 0 s
    PASS  bench        17 of 17 items passed, 23 s
    PASS  coverage     3 of 3 items passed, 318 s
    PASS  electrical   28 of 28 items passed, 378 s
    PASS  mutants      2 of 2 items passed, 393 s
    PASS  slack        63 of 63 items passed, 393 s
    PASS  gatesim      24 of 24 items passed, 633 s
    PASS  clocks       33 of 33 items passed, 676 s
    PASS  power        5 of 5 items passed, 778 s
    PASS  ir           2 of 2 items passed, 931 s
    PASS  lvs          12 of 12 items passed, 1229 s
    PASS  drc          3 of 3 items passed, 1300 s
    PASS  goals        5 of 5 items passed, 0 s
    N/A   record       45 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS naranjilla_cor: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

Not run by the command: the kit's extra DRC rules (left out over 10,000
cells, as a release does) and its density rules. The record check wrote the
figures to ``runs/signoff.csv`` in this run and compared nothing.

Release 1.0: release-1 and signoff-5 (route-8, commit 6657fba)
---------------------------------------------------------------

Commit 6657fba holds the closure, the hand-off views and the notes. Its runs
were made in the fresh clone of ``signoff-4``, fast-forwarded from 2f0b81d;
the two commits differ only in records, documents, the hand-off's scripts and
the make recipe's order of own checks, so every stage's content stamp stood
and the layout was not rebuilt. The hand-off views were built there too
(``handoff.rst``).

``signoff run signoff/naranjilla_cor.toml --release`` (``release-1``) passed
the release bars in 37 minutes and 13.3 GB. The record check now compared
47 figures with ``runs/signoff.csv`` from ``signoff-4`` and found them equal::

    PASS  lock         2 of 2 items passed, 0 s
    PASS  bench        17 of 17 items passed, 40 s
    PASS  coverage     3 of 3 items passed, 339 s
    PASS  slack        63 of 63 items passed, 606 s
    PASS  drc          3 of 3 items passed, 1577 s
    PASS  lvs          12 of 12 items passed, 1763 s
    PASS  gatesim      24 of 24 items passed, 2071 s
    PASS  mutants      2 of 2 items passed, 2220 s
    PASS  record       47 of 47 items passed, 0 s
    SIGNOFF PASS naranjilla_cor: 30 passed; not applicable: frozen, rebuilt, levels, faults

As for every run over 10,000 cells, the kit's extra DRC rules and the density
rules were not run.

``make signoff`` on the same commit was first started beside the release run.
The two runs together ran out of memory and the kernel ended that sign-off
run after its ir check; its own checks ran on and passed, the EM check
pending. It was run again alone afterwards (``signoff-5``, below).

``make signoff`` alone on commit 6657fba (``signoff-5``) took 21 minutes and
14.4 GB. Sign-off passed with the same figures as ``signoff-4`` (setup
+0.396 ns, hold +0.112 ns, 174.1 mW), its record check comparing 47 of 47::

    PASS  record       47 of 47 items passed, 0 s
    SIGNOFF PASS naranjilla_cor: 30 passed; not applicable: frozen, rebuilt, levels, faults
    PASS    floorplan_check
    PASS    scan_shift
    PASS    reset_x
    PASS    layout_check
    PASS    load_check
    PENDING em_check: em_check  Via1 to Via4 read per square micron of cut stand at 2.604 of half the limit ...
    PASS    idle_power

Each own check's failing twin ran first and failed its bad input, the EM
check's included.

Release 1.0.1: signoff-6 and release-2 (route-8, commit 80b4687)
-----------------------------------------------------------------

Commit 80b4687 holds the EM check that judges vias per cut against the kit's
limit per via (*SG13G2 Process Specification*, section 2.15), the pending
list without ``em_check``, and the records that say so. Both runs were made
in a fresh clone of it with ``build/`` empty, so synthesis and the flow ran
again and rebuilt ``route-8``.

``make signoff`` (``signoff-6``) took 65 minutes and 14.6 GB, beside layout
trials of the next job. Sign-off passed with 30 checks and the record check
equal on all 47 figures, and every own check passed after its twin failed::

    PASS  slack        63 of 63 items passed, 416 s
    PASS  power        5 of 5 items passed, 815 s
    PASS  ir           2 of 2 items passed, 975 s
    PASS  drc          3 of 3 items passed, 1371 s
    PASS  record       47 of 47 items passed, 0 s
    SIGNOFF PASS naranjilla_cor: 30 passed; not applicable: frozen, rebuilt, levels, faults
    PASS    floorplan_check
    PASS    scan_shift
    PASS    reset_x
    PASS    layout_check
    PASS    load_check
    PASS    em_check
    PASS    idle_power

The EM check's lines for the vias, and its twin's::

    PASS em/limits the technology LEF's DCCURRENTDENSITY equals the process specification's table on all 13 layers
    PASS em/workload/Via1 0.094 of the limit: 0.0188 mA a cut in 4 cuts of VDD at (1047.58, 30.24), limit 0.2 mA a cut
    PASS em/bist/Via1 0.088 of the limit: 0.0176 mA a cut in 4 cuts of VSS at (422.58, 1122.66), limit 0.2 mA a cut
    FAIL em/limits/Via2 the technology LEF gives 0.04, the process specification 0.4
    FAIL em/workload/Metal1 55.886 of the limit: 27.9 mA/um in 0.44 um of VDD at (877.165, 22.68), limit 0.5 mA/um
    FAIL em/workload/Via1 1562.587 of the limit: 313 mA a cut in 4 cuts of VSS at (372.58, 26.46), limit 0.2 mA a cut

Then ``signoff run signoff/naranjilla_cor.toml --release`` (``release-2``)
in the same clone took 24 minutes and 14.8 GB::

    PASS  lock         3 of 3 items passed, 0 s
    PASS  bench        17 of 17 items passed, 28 s
    PASS  coverage     3 of 3 items passed, 356 s
    PASS  mutants      2 of 2 items passed, 379 s
    PASS  slack        63 of 63 items passed, 400 s
    PASS  gatesim      24 of 24 items passed, 613 s
    PASS  drc          3 of 3 items passed, 1397 s
    PASS  record       47 of 47 items passed, 0 s
    SIGNOFF PASS naranjilla_cor: 30 passed; not applicable: frozen, rebuilt, levels, faults

The lock check now holds the bench too (three items). The kit's extra DRC
rules and the density rules were not run, as for every run over 10,000
cells.

signoff-7 (route-9, commit 3ca7a48): crossings failed, run stopped
-------------------------------------------------------------------

``make signoff SIGNOFF_FLAGS=--record`` (``signoff-7``) in a fresh clone of commit 3ca7a48
rebuilt ``route-9`` (the layout of the channel regions) and failed the
crossings check::

    FAIL  crossings    13 of 14 items passed, 307 s
            fail synchroniser/u_apb.req: u_mbist.end_toggle to u_apb.u_end_sync.meta: stage 1 of 2 (u_apb.u_end_sync.meta) must feed one flip-flop of its own clock and nothing else, and feeds scan_lockup_7_1, u_apb.u_end_sync.sync

The scan stitching ordered chain 7 so that the APB's end synchronizer's first
stage was the last ``pclk`` flop before a change of clock root, and the
lockup latch that follows such a flop takes its output as data. The chains
of ``route-8`` had kept only the chain ends off first stages. The stitching
now ends a clock root's run of flops on the flop before a first stage, and
fails if it can't. All other checks that had run by then passed (slack 63 of
63, power 176.1 mW, ir), and the run was stopped during drc and lvs, since
the fix changes the netlist and the layout.

Release 1.1: signoff-8 and release-3 (route-10, commit 818a375)
-----------------------------------------------------------------

``make signoff SIGNOFF_FLAGS=--record`` (``signoff-8``) ran in a fresh clone
of commit 818a375 with ``build/`` empty, so synthesis and the flow built
``route-10`` first. Its final DEF is byte for byte that of the layout trial
``region-14``. Sign-off passed with 29 checks and wrote 45 figures to
``runs/signoff.csv``, which the records commit carries::

    PASS  crossings    14 of 14 items passed, 394 s
    PASS  slack        63 of 63 items passed, 467 s
    PASS  power        5 of 5 items passed, 778 s
    PASS  ir           2 of 2 items passed, 972 s
    PASS  lvs          12 of 12 items passed, 1368 s
    PASS  drc          3 of 3 items passed, 1483 s
    N/A   record       45 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS naranjilla_cor: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

The worst slacks: setup +0.971 ns at the slow corner in ``func`` and
``mbist`` and +1.541 ns in ``shift``, hold +0.156 ns at the fast corner.
Power at full load is 179.1 mW, and the static drop 0.294%.

The machine's disk filled up with the folders of the layout trials while the
own checks ran, so the first two passed and the rest failed with "No space
left on device". After the trial folders were removed, the own checks were
run again in the same clone, with the same make targets in the same order,
each twin first (``own.sh`` beside the clone, a copy of the recipe's loop).
All eight passed, in 30 minutes beside ``release-3``::

    PASS    floorplan_check
    PASS    scan_shift
    PASS    reset_x
    PASS    layout_check
    PASS    load_check
    PASS    em_check
    PASS    idle_power
    PASS    region_share

Their figures: every bit of the eight chains out as shifted in, 26 lockup
latches; no control output unknown after reset; 16 trunk nets at twice the
minimum width, channel regions at most 81.8% in the layout check, and the
``clk_smp`` flop groups' insertion within 0.092 ns (slow) and 0.045 ns
(fast); BIST peak 59.87 mW with 0.188% drop; EM 0.495 of half the limit on
the wires and 0.097 on the vias; idle 6.21% of full load; each channel
98.3% to 98.5% inside its region, placed and final.

``signoff run signoff/naranjilla_cor.toml --release`` (``release-3``) ran in
the same clone beside the repeated own checks, in 21 minutes and 14.5 GB. The
record check compared the 47 figures with the ``runs/signoff.csv`` that
``signoff-8`` had written, which the clone held as an uncommitted change::

    PASS  lock         3 of 3 items passed, 0 s
    PASS  bench        17 of 17 items passed, 21 s
    PASS  mutants      2 of 2 items passed, 361 s
    PASS  coverage     3 of 3 items passed, 367 s
    PASS  slack        63 of 63 items passed, 380 s
    PASS  gatesim      24 of 24 items passed, 539 s
    PASS  drc          3 of 3 items passed, 1266 s
    PASS  record       47 of 47 items passed, 0 s
    SIGNOFF PASS naranjilla_cor: 30 passed; not applicable: frozen, rebuilt, levels, faults

The kit's extra DRC rules and the density rules were not run, as for every
run over 10,000 cells.


Release 1.2: signoff-9, signoff-10 and release-4 (route-12, commit 0a9c1d2)
---------------------------------------------------------------------------

``make signoff SIGNOFF_FLAGS=--record`` (``signoff-9``) ran first in a fresh
clone of commit 21fb429 with ``build/`` empty. Its layout ``route-11`` is
byte for byte the trial ``sram-10``. Sign-off failed on one check::

    FAIL  electrical   25 of 28 items passed, 1112 s
        fail slew/func/slow_1p08V_125C: 1 pins over; worst u_ch0.u_win1.u_mem/A_DIN[18] 0.6119 ns (at most 0.5952)
    SIGNOFF FAIL naranjilla_cor (not signed off): 28 passed; failed: electrical; not applicable: frozen, rebuilt, levels, faults, record

The same pin failed in ``shift`` and ``mbist``. The ECO's hold repair had
left a hold buffer driving the wire to the SRAM's data input, and had
warned of it at 0.574 ns. The run was stopped after the first own check,
which passed. The ECO now repairs slew and load again after hold, and hold
once more (commit 0a9c1d2). Sign-off's electrical and power checks on that
ECO's layout passed (28 of 28, 173.12 mW) before the release clone was
started.

``signoff-10`` then ran in a fresh clone of 0a9c1d2 with ``build/`` empty,
so synthesis and the flow built ``route-12`` first::

    PASS  crossings    14 of 14 items passed, 707 s
    PASS  electrical   28 of 28 items passed, 942 s
    PASS  slack        63 of 63 items passed, 960 s
    PASS  power        5 of 5 items passed, 1785 s
    PASS  ir           2 of 2 items passed, 2161 s
    PASS  lvs          12 of 12 items passed, 2718 s
    PASS  drc          3 of 3 items passed, 2914 s
    N/A   record       45 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS naranjilla_cor: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

The worst slacks: setup +1.029 ns at the slow corner in ``func`` and
``mbist`` and +1.725 ns in ``shift``, hold +0.145 ns at the fast corner.
Power at full load is 173.12 mW, and the static drop 0.299%. Routed wire is
7.91 m against 8.05 m on ``route-10``.

Each own check ran after its twin failed its bad input. The layout check
failed on the layout itself::

    PASS    floorplan_check
    PASS    scan_shift
    PASS    reset_x
    FAIL    layout_check
    PASS    load_check
    PASS    em_check
    PASS    idle_power
    PASS    region_share
    PASS    sram_regs

    FAIL trunk_width            2 faults: {clk_smp tapered on Metal5 at (0.480 874.860) away from its pins} {clk_smp tapered on Metal4 at (0.480 874.860) away from its pins}

The ``clk_smp`` pin stands at y 945.0 um on the west edge, and the tree
builder placed the root buffer 70 um below it, so the router ran the pin's
net down the die edge on Metal4 at minimum width. Its other items passed:
the bands at most 80.2%, and the ``clk_smp`` flop groups within 0.091 ns
(slow) and 0.057 ns (fast). The item stands in ``signoff/pending``.

Their figures: every bit of the eight chains out as shifted in, 38 lockup
latches; no control output unknown after reset; BIST peak 58.83 mW with
0.204% drop; EM 0.518 of half the limit on the wires and 0.088 on the vias;
idle 6.28% of full load; each channel 97.7% to 98.0% inside its region,
placed and final; every SRAM data-out register within 26.2 um of its pin.

``signoff run signoff/naranjilla_cor.toml --release`` (``release-4``) ran in
the same clone beside the own checks, and compared the record's figures
with the ``runs/signoff.csv`` that ``signoff-10`` had written, which the
clone held as an uncommitted change::

    PASS  lock         3 of 3 items passed, 0 s
    PASS  bench        17 of 17 items passed, 46 s
    PASS  mutants      2 of 2 items passed, 712 s
    PASS  slack        63 of 63 items passed, 993 s
    PASS  gatesim      24 of 24 items passed, 1122 s
    PASS  drc          3 of 3 items passed, 2902 s
    PASS  record       47 of 47 items passed, 0 s
    SIGNOFF PASS naranjilla_cor: 30 passed; not applicable: frozen, rebuilt, levels, faults

It took 49 minutes and 14.0 GB beside the own checks.

The kit's extra DRC rules and the density rules were not run, as for every
run over 10,000 cells.

Release 1.2: signoff-11 and release-5 (route-13, commit ec83f4f)
----------------------------------------------------------------

``route-12`` failed the layout check's trunk width at the ``clk_smp`` pin.
Commit ec83f4f moves the tree's root buffer level with the pin after hold
repair, before the final global route, so that the placement, the tree and
the repair before it stay as they were. ``make signoff
SIGNOFF_FLAGS=--record`` (``signoff-11``) ran in a fresh clone of ec83f4f
with ``build/`` empty, so synthesis and the flow built ``route-13`` first.
The flow placed the root at (40.8, 945.0) um, level with the pin, and its
final global route had no track over capacity::

    PASS  crossings    14 of 14 items passed, 374 s
    PASS  electrical   28 of 28 items passed, 442 s
    PASS  slack        63 of 63 items passed, 462 s
    PASS  power        5 of 5 items passed, 889 s
    PASS  ir           2 of 2 items passed, 1109 s
    PASS  lvs          12 of 12 items passed, 1448 s
    PASS  drc          3 of 3 items passed, 1654 s
    N/A   record       45 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS naranjilla_cor: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

The worst slacks: setup +1.242 ns at the slow corner in ``func`` and
``mbist`` and +1.710 ns in ``shift``, hold +0.147 ns at the fast corner.
The worst setup path is now inside the return merger (``paths_route13.txt``);
the port path from ``ret_ready`` that bound ``route-12`` at +1.029 ns has
+1.328 ns, with 1.430 ns of data path against 1.725. Power at full load is
173.28 mW, the static drop 0.300%, and routed wire 7.89 m.

Each own check ran after its twin failed its bad input, and all nine
passed::

    PASS    floorplan_check
    PASS    scan_shift
    PASS    reset_x
    PASS    layout_check
    PASS    load_check
    PASS    em_check
    PASS    idle_power
    PASS    region_share
    PASS    sram_regs

    PASS trunk_width            8 nets to 4 gates and the ungated branch at 2 x minimum width and spacing
    PASS clock_insertion        slow: clk_smp flop group means 2.302 to 2.388 ns (result_fifos to channel1), spread 0.086 ns, at most 0.15
    PASS clock_insertion        fast: clk_smp flop group means 1.029 to 1.087 ns (result_fifos to channel0), spread 0.058 ns, at most 0.15

The pin's net now runs on Metal4 and Metal5 at twice the minimum width, with
two tapered pieces of at most 2.1 um, each in a global-routing cell next to
one of its pins. Their figures: every bit of the eight chains out as shifted in, 38
lockup latches; no control output unknown after reset (from 25.3 ns, 51.1
ns for ``tap_tdo``); BIST peak 58.90 mW with 0.204% drop; EM 0.517 of half
the limit on the wires and 0.089 on the vias (0.358 and 0.093 at the BIST
peak); idle 6.30% of full load; each channel 97.72% to 97.96% inside its
region, placed and final; the bands at most 80.2%; every SRAM data-out
register within 26.2 um of its pin.

``signoff run signoff/naranjilla_cor.toml --release`` (``release-5``, its
own ``--out``) ran in the same clone beside the own checks, and compared the
record's figures with the ``runs/signoff.csv`` that ``signoff-11`` had
written, which the clone held as an uncommitted change::

    PASS  lock         3 of 3 items passed, 0 s
    PASS  bench        17 of 17 items passed, 23 s
    PASS  mutants      2 of 2 items passed, 465 s
    PASS  slack        63 of 63 items passed, 466 s
    PASS  gatesim      24 of 24 items passed, 648 s
    PASS  drc          3 of 3 items passed, 1513 s
    PASS  record       47 of 47 items passed, 0 s
    SIGNOFF PASS naranjilla_cor: 30 passed; not applicable: frozen, rebuilt, levels, faults

The kit's extra DRC rules and the density rules were not run, as for every
run over 10,000 cells.

Release 1.3: signoff-12 and release-6 (route-14, commit d5c8309)
----------------------------------------------------------------

``make signoff SIGNOFF_FLAGS=--record`` (``signoff-12``) ran in a fresh clone
of d5c8309 with ``build/`` empty, so synthesis and the flow built
``route-14`` first. Its layout is byte for byte the trial ``spare-6``
(``spares.rst``): 144 clusters of spare cells, ten of them added after
repair, and one track of global-route overflow after the tree::

    PASS  structure    7 of 7 items passed, 104 s
    PASS  equiv        6 of 6 items passed, 366 s
    PASS  slack        63 of 63 items passed, 513 s
    PASS  gatesim      24 of 24 items passed, 662 s
    PASS  constrained  26 of 26 items passed, 846 s
    PASS  power        5 of 5 items passed, 852 s
    PASS  rtl          6 of 6 items passed, 922 s
    PASS  lvs          12 of 12 items passed, 1476 s
    PASS  drc          3 of 3 items passed, 1696 s
    N/A   record       45 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS naranjilla_cor: 28 passed; not applicable: lock, frozen, rebuilt, levels, faults, record

The lock had nothing to compare in this run, because the clone had no copy
of the locked files beside it. ``release-6`` below compared it.

The worst slacks: setup +1.167 ns at the slow corner in ``func`` and
``mbist`` and +1.380 ns in ``shift``, hold +0.151 ns at the fast corner.
Power at full load is 173.43 mW, the static drop 0.297% (3.56 mV), and
routed wire 8.03 m. The spare cells pass structure, equivalence with the
synthesized netlist and the RTL, LVS and power with no entry in the
configuration, and the bench reads ``ID`` and IDCODE as before on the RTL
and on both netlists.

All ten own checks then passed in the same run, each after its twin failed::

    PASS    floorplan_check
    PASS    scan_shift
    PASS    reset_x
    PASS    layout_check
    PASS    load_check
    PASS    em_check
    PASS    idle_power
    PASS    region_share
    PASS    sram_regs
    PASS    spares

Their figures: every bit of the eight chains out as shifted in, 34
lockup latches, 268 spare flops of the placement counted apart; no control
output unknown after reset (from 25.3 ns, 51.1 ns for ``tap_tdo``); 11
trunk nets at twice the minimum width, the flop groups' insertion within
0.138 ns (slow) and 0.078 ns (fast), the bands at most 81.7%; BIST peak
58.36 mW with 0.195% drop; EM 0.470 of half the limit on the wires and
0.086 on the vias (0.329 and 0.076 at the BIST peak); idle 6.19% of full
load; each channel 97.59% to 97.98% inside its region; every SRAM data-out
register within 20.8 um of its pin, all 32 read pins of each macro captured;
144 complete spare-cell clusters, every covered cell within 136.9 um of
every kind of one, 1.87% of the cell area, twelve revision bits with their
partners.

``signoff run signoff/naranjilla_cor.toml --release`` (``release-6``, its
own ``--out``) ran in the same clone beside the own checks, with the locked
files beside the clone, and compared the record's figures with the
``runs/signoff.csv`` that ``signoff-12`` had written::

    PASS  lock         3 of 3 items passed, 0 s
    PASS  bench        17 of 17 items passed, 18 s
    PASS  equiv        6 of 6 items passed, 340 s
    PASS  slack        63 of 63 items passed, 509 s
    PASS  gatesim      24 of 24 items passed, 628 s
    PASS  lvs          12 of 12 items passed, 1489 s
    PASS  drc          3 of 3 items passed, 1710 s
    PASS  record       47 of 47 items passed, 0 s
    SIGNOFF PASS naranjilla_cor: 30 passed; not applicable: frozen, rebuilt, levels, faults

The kit's extra DRC rules and the density rules were not run, as for every
run over 10,000 cells.

Release 1.3.1: signoff-13, signoff-14 and release-7 (eco-9, commit 48168a8)
---------------------------------------------------------------------------

``signoff-13`` ran ``make signoff SIGNOFF_FLAGS=--record`` in a fresh clone
of f11cadd with ``build/`` empty. Synthesis and the flow rebuilt
``route-14``, whose GDS had release-6's digest (dates in the headers aside,
``runs/route14_gds.digest``), and the ECO stage rebuilt ``eco-9`` with the
same DEF and GDS as the trial. Sign-off failed three checks, all for one
cause: make had not built the synthesized netlist of the new RTL
(``build/synth_r131``), which ``equiv``, ``size`` and ``gatesim`` read::

    ERROR size         0 of 1 items passed, 0 s
    ERROR equiv        0 of 1 items passed, 67 s
    ERROR gatesim      12 of 13 items passed, 640 s
    SIGNOFF FAIL naranjilla_cor (not signed off): 26 passed; failed: gatesim, size, equiv; not applicable: lock, rebuilt, levels, faults, record

The other 26 passed, ``[frozen]`` (11 of 11), drc, lvs and slack among
them. The run was stopped during its own checks, after floorplan, scan
shift, reset-x and layout had passed. Commit 48168a8 makes the sign-off
target wait for that netlist.

``signoff-14`` ran the same command in a fresh clone of 48168a8 with
``build/`` empty; the clone had the locked files beside it, so the lock was
judged too. The rebuilt ``route-14`` again had release-6's GDS digest, and
``eco-9`` the trial's DEF and GDS::

    PASS  lock         2 of 2 items passed, 0 s
    PASS  bench        17 of 17 items passed, 16 s
    PASS  equiv        6 of 6 items passed, 273 s
    PASS  crossings    15 of 15 items passed, 316 s
    PASS  electrical   28 of 28 items passed, 323 s
    PASS  slack        63 of 63 items passed, 336 s
    PASS  frozen       11 of 11 items passed, 522 s
    PASS  gatesim      24 of 24 items passed, 554 s
    PASS  power        5 of 5 items passed, 700 s
    PASS  rtl          6 of 6 items passed, 746 s
    PASS  ir           2 of 2 items passed, 863 s
    PASS  lvs          12 of 12 items passed, 1151 s
    PASS  drc          3 of 3 items passed, 1328 s
    N/A   record       45 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS naranjilla_cor: 30 passed; not applicable: rebuilt, levels, faults, record

``[frozen]`` held the base layers, ports, pins, pin order, outline and
Metal5, Via4, TopMetal1, TopVia1, TopMetal2 and TopVia2 with no change; its
figures count 148 nets rerouted and 3 cells added and 3 removed in the
netlists that it compares, the revision ties whose outputs moved (the same
cells stand in the same places). The slacks are release 1.3's: setup
+1.167 ns at the slow corner in ``func`` and ``mbist`` and +1.387 ns in
``shift``, hold +0.151 ns at the fast corner. Power at full load is
173.52 mW (173.43 in ``signoff-12``), the static drop 0.297%. The bench's
twelve runs hold fifteen tests, the new ``lost``, ``fifo_edge`` and
``scan_toggle`` among them, and pass on the RTL and on both netlists;
mutants 96.7% and 90.0% in control; lines and branches 100%.

Each own check ran after its twin failed its bad input, and all twelve
passed::

    PASS    floorplan_check
    PASS    scan_shift
    PASS    reset_x
    PASS    layout_check
    PASS    load_check
    PASS    em_check
    PASS    idle_power
    PASS    region_share
    PASS    sram_regs
    PASS    spares
    PASS    eco_compare
    PASS    base_digest

Their figures: 275 spare flops and 13 used ones off the chains on the final
DEF, every chain shifted bit for bit with 34 lockup latches; BIST load
58.43 mW; EM 0.470 of half the limit on the wires and 0.086 on the vias
(0.329 and 0.076 at the BIST peak); idle 6.23% of full load (9.57 mW); each
channel 97.6% to 98.0% inside its region; the patch's 153 pins on the nets
that it names and every unused spare tied with its output open; no cell
added, removed, moved or resized and no net changed on a held layer; the
rebuilt ``route-14``'s GDS digest f6fd5402, release-6's.

``signoff run signoff/naranjilla_cor.toml --release`` (``release-7``, its
own ``--out``) ran in the same clone beside the own checks and compared the
record with the ``runs/signoff.csv`` that ``signoff-14`` had written::

    PASS  lock         2 of 2 items passed, 0 s
    PASS  frozen       11 of 11 items passed, 532 s
    PASS  record       47 of 47 items passed, 0 s
    SIGNOFF PASS naranjilla_cor: 31 passed; not applicable: rebuilt, levels, faults

The kit's extra DRC rules and the density rules were not run, as for every
run over 10,000 cells.



Release 1.4: signoff-15 (g150-8, commit d8c1745)
-------------------------------------------------

``signoff-15`` ran ``make RELEASE=1.4 signoff SIGNOFF_FLAGS=--record`` in a
fresh clone of d8c1745 with ``build/`` empty and the locked files beside it.
Synthesis and the flow rebuilt the grade's layout from the commit, with the
same repair tables as the trial ``g150-8``, and sign-off passed::

    PASS  lock         3 of 3 items passed, 0 s
    PASS  bench        17 of 17 items passed, 28 s
    PASS  equiv        6 of 6 items passed, 299 s
    PASS  crossings    15 of 15 items passed, 355 s
    PASS  electrical   28 of 28 items passed, 398 s
    PASS  slack        63 of 63 items passed, 438 s
    PASS  mutants      2 of 2 items passed, 651 s
    PASS  gatesim      24 of 24 items passed, 842 s
    PASS  clocks       33 of 33 items passed, 928 s
    PASS  power        5 of 5 items passed, 1067 s
    PASS  ir           2 of 2 items passed, 1271 s
    PASS  lvs          12 of 12 items passed, 1508 s
    PASS  drc          3 of 3 items passed, 1710 s
    SIGNOFF PASS naranjilla_cor_g150: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

Setup +0.556 ns at the slow corner in ``func`` and ``mbist`` and +1.205 ns
in ``shift``, hold +0.153 ns at the fast corner; full-load power 209.68 mW.
The own checks then ran: floorplan, scan shift and reset-x passed, and the
layout check failed on the clock's one insertion target::

    FAIL clock_insertion        slow: clk_smp flop group means 2.508 to 2.672 ns (ungated to channel1), spread 0.165 ns, at most 0.15

After the tree the groups lay within 0.05 ns, and routing made the channel
branches about 0.14 ns later than the ungated branch and the FIFO gates
below it. The run was stopped there and is not the release. Commit 1d2efc5
delays the ungated branch's tap on the trunk in the ECO where the routed
channel branches are later by over 0.05 ns (trial ``g150-11``: 0.071 ns
slow, 0.060 ns fast).

Release 1.4: signoff-16 and release-8 (g150-12, commit 1d2efc5)
----------------------------------------------------------------

``signoff-16`` ran ``make RELEASE=1.4 signoff SIGNOFF_FLAGS=--record`` in a
fresh clone of 1d2efc5 with ``build/`` empty and the locked files beside it.
The flow rebuilt the grade's layout (``g150-12``); its ECO balanced the
ungated branch with one buffer on its tap (gated flops 2.754 ns, ungated
2.617 ns at the slow corner before it), as in the trial ``g150-11``, whose
timing it equals. Sign-off passed::

    PASS  lock         3 of 3 items passed, 0 s
    PASS  bench        17 of 17 items passed, 35 s
    PASS  equiv        6 of 6 items passed
    PASS  crossings    15 of 15 items passed
    PASS  electrical   28 of 28 items passed, 383 s
    PASS  slack        63 of 63 items passed, 410 s
    PASS  gatesim      24 of 24 items passed
    PASS  clocks       33 of 33 items passed, 728 s
    PASS  power        5 of 5 items passed, 737 s
    PASS  rtl          6 of 6 items passed, 782 s
    PASS  ir           2 of 2 items passed, 913 s
    SIGNOFF PASS naranjilla_cor_g150: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

Setup at the slow corner +0.552 ns in ``func`` and ``mbist`` and +1.077 ns
in ``shift`` (+1.416 and +3.352 typical, +1.912 and +4.567 fast); hold
+0.155 ns at the fast corner, +0.253 typical and +0.398 slow. Full-load
power 209.63 mW (flops 125.94, clock 35.18, logic 24.58, SRAMs 23.94), the
static drop 0.333% (3.99 mV). 134,218 placed cells, 112,188 synthesized;
lines and branches 100%, mutants 96.7% and 90.0% in control. DRC had 0
markers and LVS was clean; the kit's extra DRC rules and the density rules
were not run, as for every run over 10,000 cells. The grade's rows of
``runs/signoff.csv`` (45 figures) were written beside release 1.3.1's.

Each own check ran after its twin failed its bad input, and all ten
passed::

    PASS    floorplan_check
    PASS    scan_shift
    PASS    reset_x
    PASS    layout_check
    PASS    load_check
    PASS    em_check
    PASS    idle_power
    PASS    region_share
    PASS    sram_regs
    PASS    spares

Their figures: starting utilization 61.9% in the held outline, no cell of
another unit along a pin edge, every pin on its edge and the taps in order;
8 chains of 2,313 to 2,314 flops with 27 lockup latches, each shifted bit for
bit, 213 spare flops off them; no control output unknown from 25.3 ns,
``ID`` 0x4E43_0101 and IDCODE 0x2C0A_5001; 6 trunk nets at twice the minimum
width and spacing, bands and unit boxes at most 82.6%, the flop groups'
mean insertions within 0.071 ns (slow) and 0.060 ns (fast); the BIST load
71.23 mW with a drop of 0.220%; EM 0.607 of half the limit on the wires
(Metal1 rails) and 0.118 on the vias at 1.25 times the full load, 0.452 and
0.094 at the BIST peak; idle 6.32% of full load (11.74 mW); each channel
98.0% to 98.2% inside its region; every SRAM data-out flop at its pin; spare
cells 1.38% of the standard-cell area in 107 clusters, every covered cell
within 144.7 um, twelve revision bits in order with their partners.

``signoff run signoff/naranjilla_cor_g150.toml --release`` (``release-8``,
its own ``--out``) ran in the same clone beside the own checks and compared
the record with the rows that ``signoff-16`` had written::

    PASS  lock         3 of 3 items passed, 0 s
    PASS  clocks       33 of 33 items passed, 861 s
    PASS  lvs          12 of 12 items passed, 1281 s
    PASS  drc          3 of 3 items passed, 1477 s
    PASS  record       47 of 47 items passed, 0 s
    SIGNOFF PASS naranjilla_cor_g150: 30 passed; not applicable: frozen, rebuilt, levels, faults

``make release-digests`` then ran in the same clone: it rebuilt release
1.3's ``route-14`` and release 1.3.1's ``eco-9`` from the same commit, saw
each digest check fail on a copy with one coordinate changed, and found
both GDS equal to their release runs' (dates in the headers aside)::

    PASS base_digest f6fd540224cfab1e5e4c7c1c6df61e70fe93022aa544c2208d30a3c4b5c690da
    PASS r131_digest 5a0a7c92dd614832e1409d49fcad9ebabbfcc6dd5e1ae758cec8f7eef9e0052a
