Clean-checkout sign-off of 30ce577
==================================

``make signoff`` ran on a fresh clone of commit 30ce577 with an empty build folder, at 8 threads. It built
both levels from the RTL to GDS, ran the whole sign-off of each with ``--record``, then the own checks. The
clone had no locked limits beside it, so the lock check was not applicable there; in the team's working
folder it passes. The partition passed. The top failed electrical only:

.. code-block:: text

    signoff 1.6d: mme_bank (block, asap7); logs in build/signoff/mme_bank
    N/A   rebuilt      no [[rebuilt]] view is listed
    N/A   frozen       the configuration freezes nothing
    N/A   antenna      the kit has no antenna rules
    PASS  placement    4 of 4 items passed, 13 s
    PASS  grid         7 of 7 items passed, 17 s
    PASS  size         2 of 2 items passed, 20 s
    PASS  design       14 of 14 items passed, 20 s
    PASS  structure    7 of 7 items passed, 23 s
    PASS  equiv        6 of 6 items passed, 71 s
    PASS  electrical   13 of 13 items passed, 72 s
    PASS  parasitics   3 of 3 items passed, 73 s
    PASS  slack        36 of 36 items passed, 74 s
    PASS  corners      11 of 11 items passed, 76 s
    PASS  macros       7 of 7 items passed, 78 s
    PASS  crossings    2 of 2 items passed, 80 s
    PASS  lvs          7 of 7 items passed, 85 s
    PASS  routing      6 of 6 items passed, 204 s
    PASS  bench        15 of 15 items passed, 305 s
    PASS  coverage     3 of 3 items passed, 306 s
    PASS  exceptions   3 of 3 items passed, 335 s
    PASS  constrained  19 of 19 items passed, 335 s
    PASS  clocks       10 of 10 items passed, 335 s
    PASS  sdc          20 of 20 items passed, 336 s
    PASS  rtl          6 of 6 items passed, 379 s
    PASS  power        3 of 3 items passed, 440 s
    PASS  gatesim      24 of 24 items passed, 484 s
    PASS  ir           2 of 2 items passed, 517 s
    PASS  drc          3 of 3 items passed, 530 s
    PASS  mutants      2 of 2 items passed, 573 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    N/A   goals        no [[goal]] has a bound
    N/A   faults       no [[fault]] is listed for this run
    N/A   record       14 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS mme_bank: 26 passed; not applicable: lock, frozen, antenna, rebuilt, levels, goals, faults, record
    signoff 1.6d: mme (block, asap7); logs in build/signoff/mme
    N/A   frozen       the configuration freezes nothing
    N/A   rebuilt      no [[rebuilt]] view is listed
    N/A   antenna      the kit has no antenna rules
    PASS  placement    4 of 4 items passed, 35 s
    PASS  size         2 of 2 items passed, 37 s
    PASS  design       14 of 14 items passed, 44 s
    PASS  structure    6 of 6 items passed, 46 s
    PASS  crossings    8 of 8 items passed, 115 s
    PASS  grid         7 of 7 items passed, 156 s
    PASS  equiv        6 of 6 items passed, 219 s
    PASS  parasitics   3 of 3 items passed, 264 s
    FAIL  electrical   9 of 13 items passed, 265 s
    PASS  slack        42 of 42 items passed, 268 s
    PASS  corners      11 of 11 items passed, 269 s
    PASS  coverage     3 of 3 items passed, 302 s
    PASS  rtl          6 of 6 items passed, 303 s
    PASS  bench        16 of 16 items passed, 303 s
    PASS  macros       7 of 7 items passed, 491 s
    PASS  gatesim      24 of 24 items passed, 517 s
    PASS  power        4 of 4 items passed, 587 s
    PASS  routing      6 of 6 items passed, 624 s
    PASS  lvs          7 of 7 items passed, 711 s
    PASS  ir           2 of 2 items passed, 818 s
    PASS  constrained  19 of 19 items passed, 927 s
    PASS  clocks       16 of 16 items passed, 927 s
    PASS  exceptions   3 of 3 items passed, 927 s
    PASS  sdc          23 of 23 items passed, 928 s
    PASS  mutants      2 of 2 items passed, 2261 s
    PASS  drc          3 of 3 items passed, 2829 s
    PASS  levels       1 of 1 items passed, 0 s
    PASS  goals        2 of 2 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    N/A   record       15 figures were written to runs/signoff.csv, not compared
    SIGNOFF FAIL mme (not signed off): 27 passed; failed: electrical; not applicable: lock, frozen, antenna, rebuilt

The two pins were on the scan_en tree toward the partitions:

.. code-block:: text

    fail slew/func/SS: 2 pins over; worst rebuffer1038/A 0.3877 ns (at most 0.32), rebuffer1033/A 0.3692 ns (at most 0.32)
    fail slew/func/TT: 1 pins over; worst rebuffer1038/A 0.3277 ns (at most 0.32)

The functional constraints hold scan_en at 0 by case analysis, so the ECO's slew search, which ran under
them, saw no slew on that tree. The ECO now also searches and repairs under the shift constraints. On the
rebuilt top, sign-off's electrical and slack checks pass (13 of 13 and 42 of 42 items).

Own checks on the final databases of the rebuilt working copy: SLVT count 0 on both netlists and DEFs,
floorplan checks 0 failed at both levels, the four-state reset check 8 of 8 (with its three bad inputs
failing), scan shift 7 of 7 at the partition and 10 of 10 at the top (with the cut and bypassed links
failing), flat timing PASS (func setup +51.1 ps at SS, hold +10.2 ps at FF).
