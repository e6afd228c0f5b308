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
