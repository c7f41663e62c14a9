Release 2.2
===========

Release 2.2 lays out both levels of the 900 MHz grade afresh from release 2.1's RTL with ``scan_en`` timed in
``shift``, the partition's views written for both modes, flat timing on sign-off's port reference, the reset
check extended to overlapping resets and the return registers' guard band set from a new correlation. The
test-mode timing and the closure steps are in run record Release 2.2: test-mode timing and closure, the
correlation in run record Release 2.2: flow and sign-off correlation by path class, the flat timing change in
run record Flat timing: port budgets against the top's own registers.

Release 2.1 rebuilt from its commit
-----------------------------------

A clean clone at commit 1acca2d (tag v2.1), with an empty build folder, ran ``make layout abstract-mme_bank``
at 8 threads in 5 min. Sign-off's ``--only slack`` on it gave +30.775 and +2.244 ps of setup and +7.387 and
+10.682 ps of hold at the partition and the top, release 2.1's figures (+30.8, +2.2, +7.4, +10.7 ps). The
release run's checksums of 2.1 had not been kept, so the comparison is of sign-off's figures, not of bytes.
For a later comparison, the rebuilt files' SHA-256 begin as follows:

.. code-block:: text

    mme_bank synthesized b63be56b358c6cd2   mme synthesized 05f19173c8426021
    mme_bank final DEF   f3e26cd8520a58dd   mme final DEF   c288016a4af1f308
    mme_bank final .v    d1ff752ba63e2004   mme final .v    5a5b47d3ba9bfd96
    mme_bank.lef         bdff370b91b860a2   slow / typical / fast .lib  a3d4a9228ff686c1 / b5c1bd8f52c9ae41 / 430534610e8ab87b

Working build
-------------

The working build is that of commit a2789e1, built at 8 threads (``make layout abstract-mme_bank``, 5 min 52 s
from an empty folder for the layout, after the closure steps). ``make signoff SIGNOFF_ARGS=--record`` at 8
threads recorded runs/signoff.csv:

- ``mme_bank``: SIGNOFF PASS, 28 checks passed. Setup +32.4 ps at SS, hold +6.7 ps at FF (``shift`` +34.1 SS,
  +19.0 TT, +6.7 FF; ``func`` the same), power 17.74 mW (4.22 mW of standard cells), drop 0.178% (1.24 mV).
- ``mme``: SIGNOFF PASS, 29 checks passed. Setup +8.3 ps at SS (a take into ``u_bank0``), hold +10.3 ps at FF
  (+27.2 SS, +18.2 TT), power 159.23 mW (17.33 mW of the top's own cells), drop 0.921% (6.45 mV). Crossings 12 of
  12, constrained 19 of 19, exceptions 3 of 3 with 21 exceptions covering 16,448 of 40,988 endpoints.

``sign-off`` notes that the false path to ``u_bank*/scan_in*`` (the only false path inside one clock) needs
the project's proof: it is the partition's ``equiv`` and ``rtl`` checks, which pass with ``scan_en`` held at 0
and the scan inputs as inserted ports ("compared only with scan_en = 0").

The own checks on the same databases, ``make final-checks``: all passed in about 24 min at 5 threads.

- No SLVT cell in 66,585 and 128,075 kit cell instances of the final netlists and DEFs.
- Floorplan and spare checks 0 failed, spare share 1.27% and 1.84%, every bad input failing; the top's 818 pins
  and die equal to release 1.3's.
- Reset check: RTL 131 cases and final top netlist 128 cases pass (16 of them the overlapping resets), the
  two-state runs 194, the mutant runs 23 with every mutant killed.
- Scan shift through every chain: the partition's four of 1,280 and 1,281 flip-flops, the top's eight core
  chains of 5,932 and 5,933 and the configuration chain of 180.
- MODE SWITCH PASS at both levels and after the tree.
- FLAT TIMING PASS: ``func`` +10.4 ps setup and +6.7 ps hold on register paths, +75.4 and +11.0 ps on port
  paths; ``shift`` +114.0 and +6.7 ps on register paths, +5,187.9 and +11.0 ps on port paths. The ``clk``
  reference is 506.5 ps at SS and 290.1 ps at FF (552.0 and 341.6 ps over every register).
- SRAM read rule on every testbench run, and both mutants fail it.
- IDLE POWER PASS: the partition 2.29 mW (14.29 mW with 4 x 3 mW), the top's own cells 4.23 mW, the top
  22.56 mW (118.56 mW with 32 x 3 mW).
- VIEW ARCS PASS at the three corners: 1,496 functional arcs equal with ``scan_en`` free and held, 18 test arcs
  free against 16 held; the view pair with a moved arc fails.
- ``make scan-enable-LEVEL`` on sign-off's parasitics: the figures of run record Release 2.2: test-mode timing
  and closure.

Commit 02dc643 then changed four exceptions of the top from named first stages to the other clock, because
release 1.2's crossing, which the reset check synthesizes as its bad input, has no such stages and synthesis
stops on a dropped command; the first ``final-checks`` stopped there. Rebuilt with it, the working build's
synthesized and final netlists, final DEFs, LEF and three Liberty views were equal byte for byte.

Power, leakage and LVT against release 2.1
------------------------------------------

.. list-table::
   :header-rows: 1

   * - figure
     - release 2.1
     - release 2.2
   * - power at the workload, ``mme_bank`` and ``mme``
     - 17.72 and 159.16 mW
     - 17.74 and 159.23 mW
   * - standard cells' own power
     - 4.20 and 17.43 mW
     - 4.22 and 17.33 mW
   * - standard-cell leakage at SS (``make vt-report-LEVEL``)
     - 57.7 and 158.7 uW
     - 58.1 and 160.1 uW (release 2.0: 59.6 and 165.5 uW)
   * - LVT cells, share of area
     - 707 (3.42%) and 2,974 (10.57%)
     - 695 (3.45%) and 3,123 (10.54%)
   * - static drop
     - 0.177% and 0.924%
     - 0.178% and 0.921%
   * - ``scan_en`` tree, buffers and inverters (hold cells)
     - 229 (0) and 321 (0)
     - 230 (1) and 612 (5)

The top's ``scan_en`` tree holds 612 buffers and inverters where release 2.1's held 321. The tree is built by the
stages' slew repairs, which now see ``scan_en`` free in ``shift``; which repair added the cells was not looked
into. The leakage stays below release 2.0's.

Release run
-----------

``make signoff RELEASE=1 THREADS=8`` ran in a clean checkout of commit 741da47 (tag v2.2) with an empty build
folder, with the working build's own checks and then CI sharing the machine. It ended with exit 0 in 1 h 11 min
23 s. The largest process, a routing check of the top's sign-off, reached 11.2 GB (10.6 GiB).

.. code-block:: text

    SIGNOFF PASS mme_bank: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS mme: 30 passed; not applicable: frozen, antenna, rebuilt, faults
    figures: ... power_mw=159.23 period_ns=1.111 setup_slack_ns=0.008333 hold_slack_ns=0.01032
             timed_endpoints=40988 exceptions=21 excepted_endpoints=16448 max_delays_ns=1.111

- Both synthesized netlists, both final DEFs and netlists, the partition's LEF, its three Liberty views and the
  three files of the registers' mean arrival equal the working build's byte for byte (SHA-256), and both GDS
  files equal them in content (KLayout's layout comparison). Sign-off's figures equal the working build's,
  and the record check passed at both levels against runs/signoff.csv.
- The own checks passed with the working build's figures: SLVT 0, spares 1.27% and 1.84%, pins, reset check
  131, 128, 194 and 23, scan shift, mode switch, flat timing (+10.4 and +6.7 ps in ``func``), the SRAM read
  rule with its mutants, idle power (2.29 and 22.56 mW), view arcs at three corners.

``make handoff-views`` in that checkout stopped at the manifest: "manifest: no description for
mme_bank/register_arrival_fast.txt". The files of the registers' mean arrival had joined the hand-off in commit
37cf156 without a description, and no hand-off had been written since. Commit 415d129 adds it; a clean
checkout of that commit, with the release build's databases, wrote 40 files and a manifest naming 415d129 with
a clean tree, 802 MB with the logs.

CI
--

``.ci/run`` on a clean clone of 741da47 with an empty HOME, at 6 threads while the release run shared the
machine: exit 0 in 14 min 15 s. A clone of a2789e1 passed in 12 min 39 s beside the working build's sign-off.
