Release 1.3
===========

``make signoff RELEASE=1`` ran once from a clean checkout of commit d581bd3, with an empty build folder, at 8
threads. It builds the partition and the release 1.2 top from the RTL, then the metal-only ECO of the top,
runs the whole sign-off of each level under the release bars, and then the own checks on the final databases:
the base against release 1.2, the ECO netlist's equivalence, the spare checks against the patch tables and the
reset check on the ECO netlist among them. The commit is tagged v1.3.

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - part
     - time
   * - synthesis and layout of both levels, the metal-only ECO, views, bumps
     - 8.1 minutes
   * - sign-off of ``mme_bank``
     - 13.5 minutes
   * - sign-off of ``mme``
     - 46.8 minutes, 46.8 of them in the DRC deck
   * - own checks
     - 17.6 minutes
   * - whole run
     - 1 h 26 min 5 s, peak 11.2 GB in its largest process, exit 0

A CI run (``.ci/run``) on a clean clone of the same commit, with an empty HOME and 6 threads, passed in 15 min
29 s while this run shared the machine.

Verdicts
--------

.. code-block:: text

    PASS  drc          3 of 3 items passed, 718 s
    PASS  mutants      2 of 2 items passed, 784 s
    PASS  goals        1 of 1 items passed, 0 s
    PASS  record       16 of 16 items passed, 0 s
    SIGNOFF PASS mme_bank: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

    PASS  frozen       20 of 20 items passed, 212 s
    PASS  mutants      2 of 2 items passed, 1994 s
    PASS  drc          3 of 3 items passed, 2808 s
    PASS  levels       1 of 1 items passed, 0 s
    PASS  goals        7 of 7 items passed, 0 s
    PASS  record       17 of 17 items passed, 0 s
    SIGNOFF PASS mme: 31 passed; not applicable: antenna, rebuilt, faults

The record check compared every main figure with runs/signoff.csv, recorded by the whole sign-off of the
working build of 6bf78f2 (run record Release 1.3 metal-only ECO). The [frozen] check passed with its goals of
no cell added, removed, resized or moved. The lock check passed at both levels: the bench and the limits equal
the locked copies. The checks left not applicable have nothing to judge here: the kit has no antenna rules, no
committed view is listed for rebuilding, no fault is planted, the partition is not a frozen change, and it
holds no hardened block.

Databases
---------

This run's databases equal the working build's byte for byte: the top's ECO DEF, netlist and chain list, the
patched synthesis, the base's final DEF and netlist of both levels, both base synthesized netlists, and the
partition's abstract and three timing views (SHA-256 of the ECO DEF c18314fbada9e21d..., of the ECO netlist
6567d60d2b6a17f8...). ``make check-base`` found the base equal to the release 1.2 run's ten files. The GDS files
differ from the working build's in their header's date only.

Own checks
----------

- Base against release 1.2: 10 of 10 files equal.
- Equivalence of the ECO netlist with the patched RTL: equivalent.
- SLVT: none in either level's final netlist and DEF.
- Floorplan and spare checks: 0 failed; the ten used spares on their 36 pins, the other spares to the plan; the
  six bad inputs of the patch tables fail.
- Reset check: 53 passed (the patched RTL's 25 sequences, release 1.2's and three other bad inputs as
  expected), on the ECO netlist 50 passed, two-state 194 passed, mutants 22 passed with all 21 killed.
- Scan shift: the 4 partition chains and, by the ECO stage's chain list, the 9 top chains pass; placement's list
  fails as it should.
- Flat timing: setup +49.0 ps, hold +5.8 ps on register paths, PASS.

Hand-off
--------

``make handoff-views`` in the release checkout wrote 38 files, 829 MB, with a manifest that names d581bd3 and a
clean tree. The top's source constraints are now two files, ``mme.sdc`` and ``mme_eco.sdc``. Every file of the
partition's hand-off equals release 1.2's byte for byte, but its GDS, which ``strmcmp`` finds equal in content
and which differs in its header's date.

Figures
-------

The figures are those of the working build, which the record check confirmed within 2% and the databases byte
for byte; the run record Release 1.3 metal-only ECO gives them beside release 1.2's.
