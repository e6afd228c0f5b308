Continuous integration and the flow gate's pending rows
========================================================

The flow gate reads ``signoff/pending``. A project row there names its
releases and, for the gate, begins with the figure that it excuses
(``scripts/pending.py``)::

    flow_overflow@1.3,1.3.1 global route overflow 1: the route stage's final global route ...

So release 1.3's one track of global-route overflow excuses that count in
releases 1.3 and 1.3.1 only; release 1.4, which CI runs, has no row and
fails on any overflow. The gate's third twin raises the routed report's
overflow by one track and must fail with the pending list as it is, every
other item unchanged.

ci-1: commit 45a1671
-------------------

``bash .ci/run`` in a fresh clone of 45a1671, with ``build/`` empty and an
empty HOME, passed in 2,180 s. It ran pinned to 8 of the 15 cores, beside
release 1.3.1's flow on the other 7, so its time says little about the
30-minute aim. Release 1.4's gate on its own routed reports, then the new
twin (``build/flow_g150/gate_fails/overflow.log``; the twins' folder has
been ``gate_fails_eco`` since 3de80a1)::

    python3 scripts/flow_gate.py --release 1.4 --stage eco  build/flow_g150 signoff/pending
    PASS    flow_overflow
    FLOW GATE PASSED

    FAIL    flow_overflow: global route overflow 1
    FLOW GATE FAILED

The report of the ``eco`` stage with ``global route overflow 40`` and the
project's pending list, run as ``flow-gate`` runs it for release 1.4::

    FAIL    flow_overflow: global route overflow 40
    FLOW GATE FAILED

Releases 1.3 and 1.3.1: ``make RELEASE=1.3 flow-gate flow-gate-fails`` and
``make RELEASE=1.3.1 flow-gate flow-gate-fails`` at 3de80a1, in a clone that
built both flows (``route-14`` and ``eco-9``); not part of CI::

    PENDING flow_overflow: global route overflow 1 (listed for release 1.3: the route stage's ...)
    FLOW GATE PASSED
    FAIL    flow_overflow: global route overflow 2 (release 1.3's row lists another figure: global route overflow 1)

    PENDING flow_overflow: global route overflow 1 (listed for release 1.3.1: the route stage's ...)
    FLOW GATE PASSED
    FAIL    flow_overflow: global route overflow 2 (release 1.3.1's row lists another figure: global route overflow 1)

Before 3de80a1 both releases wrote their twins into ``build/flow/gate_fails``,
so release 1.3's twins did not run after release 1.3.1's in the same folder;
each routed stage now has its own.

ci-2: commit 8aa72dd
--------------------

``bash .ci/run`` in a fresh clone of 8aa72dd (the records of ``ci-1``), with
``build/`` empty and an empty HOME, alone on the machine, passed in 2,215 s,
6.9 minutes over the 30-minute aim. The flow took 13 minutes from synthesis
to the ECO; the floorplan check and its two twins took 11 minutes, about 4
each, and the function checks (the mutants 284 s of them), the other flow
checks, the early sign-off and the equivalence the rest. Release 1.4's gate
passed with ``PASS    flow_overflow`` and its twins failed as they must, the
new one with::

    FAIL    flow_overflow: global route overflow 1
    FLOW GATE FAILED
