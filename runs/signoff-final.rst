Final sign-off runs
===================

Both levels were signed off from the team's working copy on the databases of commit 0806770, the partition
first with ``--record``, then the top with ``--record``. The partition passed. The top failed routing only:

.. code-block:: text

    signoff 1.6d: mme (block, asap7); logs in /var/cache/mme-build/signoff/mme
    N/A   frozen       the configuration freezes nothing
    N/A   rebuilt      no [[rebuilt]] view is listed
    PASS  lock         2 of 2 items passed, 0 s
    N/A   antenna      the kit has no antenna rules
    PASS  placement    4 of 4 items passed, 29 s
    PASS  size         2 of 2 items passed, 32 s
    PASS  design       14 of 14 items passed, 32 s
    PASS  structure    6 of 6 items passed, 38 s
    PASS  bench        16 of 16 items passed, 97 s
    PASS  coverage     3 of 3 items passed, 98 s
    PASS  crossings    8 of 8 items passed, 102 s
    PASS  equiv        6 of 6 items passed, 112 s
    PASS  grid         7 of 7 items passed, 152 s
    PASS  macros       7 of 7 items passed, 252 s
    PASS  rtl          6 of 6 items passed, 256 s
    PASS  electrical   13 of 13 items passed, 288 s
    PASS  parasitics   3 of 3 items passed, 288 s
    PASS  slack        42 of 42 items passed, 292 s
    PASS  corners      11 of 11 items passed, 294 s
    PASS  gatesim      24 of 24 items passed, 467 s
    PASS  power        4 of 4 items passed, 648 s
    PASS  lvs          7 of 7 items passed, 916 s
    PASS  constrained  19 of 19 items passed, 960 s
    PASS  clocks       16 of 16 items passed, 960 s
    PASS  exceptions   3 of 3 items passed, 960 s
    PASS  sdc          23 of 23 items passed, 961 s
    PASS  ir           2 of 2 items passed, 996 s
    FAIL  routing      5 of 6 items passed, 1059 s
    PASS  mutants      2 of 2 items passed, 1452 s
    PASS  drc          3 of 3 items passed, 2209 s
    PASS  levels       1 of 1 items passed, 0 s
    PASS  goals        2 of 2 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    N/A   record       15 figures were written to runs/signoff.csv, not compared
    SIGNOFF FAIL mme (not signed off): 28 passed; failed: routing; not applicable: frozen, antenna, rebuilt, faults,

The routing item:

.. code-block:: text

    fail rules/Lef58EolKeepOut/M2: 3 ... _27308_ and inst:u_issue.g_score[18].count_q[2]$_SDFF_PP0_ at 15.338 133.524 um

The router's own check after the ECO's detailed route reported no violation. The first whole run of the top
had three markers of the same rule at another place in the head, which a rebuild cleared. No ECO of the
routed top was tried for it.

Figures: setup +80.1 ps at SS, hold +10.2 ps at FF, static drop 1.14%, power 214.3 mW, 27,455 cells of
the top's own and 183,916 with the partitions. The own checks on the same databases passed, with flat
timing at +51.1 ps setup and +10.2 ps hold.
