Release 2.0
===========

Release 2.0 is the 900 MHz speed grade of the engine: both levels laid out afresh at 1.111 ns from the RTL of
release 1.3, with the outlines and top-level pins of release 1.3 (Enfield-MME specification, section Speed
grade 900 MHz). This record gives the working build whose figures the README and runs/signoff.csv hold, the
release run that rebuilt it from a clean checkout of the tagged commit, and release 1.3 rebuilt from its tag.

Working build
-------------

``make signoff SIGNOFF_ARGS=--record THREADS=8`` ran on commit 55e2eac in 1 h 22 min (wall clock, with the own
checks up to the mode switch), with a peak of 10.8 GB in its largest process.

- ``mme_bank``: SIGNOFF PASS, 28 checks passed, the period goal met (1.111 ns).
- ``mme``: 27 checks passed and the goals met, but equiv and rtl failed. Both found the same 8 macro inputs
  different from the synthesized netlist and the RTL: ``u_bankK/scan_in[0]``, which the RTL ties to
  ``scan_in[K]`` and the layout rewires to the head flip-flop that now starts core chain K (design review G2).
  The rtl check also left 43 registers of ``u_issue`` undecided, which it reports as a failure while other
  points differ. Commit 9f35f82 holds ``u_bank*/scan_in[0]`` at 0 with ``scan_en`` and ``test_mode`` in the
  configuration's inserted scan, with its reason; ``signoff run --only equiv`` and ``--only rtl`` on the same
  databases then passed (6 of 6 items each, 38 s and 76 s).
- The own checks stopped at the mode switch, whose script read the mode constraints without the procedure
  that applies the guard bands. Commit 2c45d7a moved that procedure beside the mode reading. ``make layout``
  at 8 threads on 2c45d7a rebuilt both levels, and both synthesized netlists, both final DEFs and netlists,
  the partition's LEF and its three Liberty views equal the working build's byte for byte; the GDS files
  differ in their header's date. ``make final-checks`` on these databases then passed (exit 0).

Own checks of the working build
-------------------------------

- SLVT: 0 of 67,451 kit cell instances in the partition and 0 of 127,087 in the top, netlist and DEF alike.
- Floorplan and spares: 0 failed at both levels, placed and final; spare share 1.34% placed and 1.26% final in
  the partition (21 groups, 378 cells), 2.08% placed and 1.73% final at the top (44 groups, 792 cells, none in
  use); every bad input fails as it must, among them the share at 0.96% and 0.66%.
- Pins: the top's 818 pins equal release 1.3's table in set, direction, use, layers, position, orientation,
  shape and order along both edges, with the die area; the four bad inputs fail.
- Reset check at the 2.25 ratio: the RTL passes 56 of 56 sequences and release 1.2's crossing fails its 8
  (115 passed as expected in all); on the final top netlist 56 of 56 pass and release 1.2's synthesized
  crossing fails its 8 (112 as expected); two-state 194 as expected; mutants 22 as expected, all 21 killed.
- Scan shift: the partition's 4 chains (1,280 and 1,281 flip-flops; chains 1 and 3 invert) and the top's 9
  (core chains of 5,932 and 5,933 with the partitions', chains 1, 3, 4, 6 and 7 inverting; the configuration
  chain of 180 passing the data unchanged) shift every pattern; the cut link of the bad input fails.
- Mode switch: PASS at the partition and at the top after routing and after the tree. The top's only
  differences are the 20 ps guard band on the return registers' setup, which no stage acts on in shift.
- Flat timing of the top with all eight partitions on sign-off's parasitics: setup +4.8 ps at SS (from
  ``u_return.g_port[0].valid_q`` into ``u_bank4``), hold +7.1 ps at FF (inside ``u_bank3``), ports +59.0 ps and
  +12.4 ps; into the partitions +4.8 and +35.5 ps, out of them +22.0 and +67.8 ps. FLAT TIMING PASS.

Sign-off figures
----------------

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - figure
     - ``mme_bank``
     - ``mme``
   * - setup at SS, TT, FF (``func``)
     - +26.2, +130.3, +172.5 ps
     - +4.4, +213.5, +285.6 ps
   * - hold at FF, TT, SS
     - +7.0, +12.8, +21.2 ps
     - +10.9, +20.6, +31.7 ps
   * - power at the workload
     - 26.6 mW (SRAMs 22.2 mW)
     - 230.6 mW (partitions 213.0 mW)
   * - leakage in sign-off's power (TT)
     - 0.52 mW: the SRAMs' views 0.516, the standard cells 0.006
     - 0.014 mW, the top's own standard cells
   * - static drop, worst rail
     - 0.18% (1.28 mV)
     - 1.28% (8.98 mV)
   * - clock skew, port registers from their mean (SS)
     - 42.4 ps, 34.7 ps
     - 26.8 ps; ``clk`` 13.9 ps, ``cfg_clk`` 5.9 ps
   * - mean clock arrival at the registers, SS, TT, FF
     - 221.9, 161.9, 128.2 ps
     - ``clk`` 505.6, 368.5, 289.5 ps; ``cfg_clk`` 93.1, 66.1, 51.3 ps
   * - cells at synthesis, placed cells
     - 22,450, 28,841
     - 27,075, 42,204
   * - wire
     - 219.7 mm
     - 827.9 mm
   * - read latency, rate
     - 9 cycles, 3.999 per cycle
     - 9 cycles, 3.999 per cycle

Sign-off's leakage figure is at its power corner (TT), where the leakage stage's and ``make vt-report``'s are
at SS, about seven times more; at the top the partitions count by their whole power.

Static drop with the SRAMs at 900 MHz
-------------------------------------

Sign-off counts each SRAM at 3 mW, the specification's figure for 800 MHz, beside the 2.55 to 2.56 mW that its
typical view gives at the workload. Scaling the SRAMs' share s of the level's power by 1.125 gives the drop
times (1 + 0.125 s), our own estimate; the drop times 1.125 bounds it (specification, section Speed grade
900 MHz).

.. list-table::
   :header-rows: 1
   :widths: 20 20 20 20 20

   * - level
     - drop, sign-off
     - SRAMs' share s
     - estimate
     - bound
   * - ``mme_bank``
     - 0.18% (1.28 mV)
     - 83.4% (22.2 of 26.6 mW)
     - 0.20% (1.42 mV)
     - 0.21% (1.44 mV)
   * - ``mme``
     - 1.28% (8.98 mV)
     - 77.1% (177.7 of 230.6 mW)
     - 1.41% (9.84 mV)
     - 1.44% (10.10 mV)

Both stay within the limits' shares, 0.5% and 1.5%.

Release run
-----------

``make signoff RELEASE=1 THREADS=8`` ran once from a clean checkout of commit cf791bf, tagged v2.0, with an
empty build folder. It built both levels to GDS, ran the whole sign-off of each under the release bars, then
the own checks on the final databases. Exit 0.

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - part
     - time
   * - synthesis and layout of both levels, views, bumps
     - 10.6 minutes
   * - sign-off of ``mme_bank``
     - 14.4 minutes
   * - sign-off of ``mme``
     - 59.2 minutes, 59.0 of them in the DRC deck
   * - own checks
     - 29.2 minutes
   * - whole run
     - 1 h 53 min 15 s, peak 10.2 GB in its largest process, exit 0

A CI run of commit 2c45d7a shared the machine for the first 8 minutes.

.. code-block:: text

    PASS  equiv        6 of 6 items passed, 130 s
    PASS  rtl          6 of 6 items passed, 208 s
    PASS  drc          3 of 3 items passed, 721 s
    PASS  mutants      2 of 2 items passed, 861 s
    PASS  goals        2 of 2 items passed, 0 s
    PASS  record       16 of 16 items passed, 0 s
    SIGNOFF PASS mme_bank: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

    PASS  equiv        6 of 6 items passed, 146 s
            note: compared only with scan_en = 0, test_mode = 0, u_bank*/scan_in[0] = 0
    PASS  rtl          6 of 6 items passed, 409 s
    PASS  mutants      2 of 2 items passed, 2522 s
    PASS  drc          3 of 3 items passed, 3542 s
    PASS  levels       1 of 1 items passed, 0 s
    PASS  goals        4 of 4 items passed, 0 s
    PASS  record       17 of 17 items passed, 0 s
    SIGNOFF PASS mme: 30 passed; not applicable: frozen, antenna, rebuilt, faults

The goals hold each level's period to at most 1.111 ns and the outlines to release 1.3's. The record check
compared every main figure with runs/signoff.csv, written by the working build. The lock check passed at both
levels. Not applicable: the kit has no antenna rules, no committed view is listed for rebuilding, no fault is
planted, nothing is frozen (both levels are a new base), and the partition holds no hardened block.

This run's synthesized netlists, final DEFs and netlists of both levels, and the partition's LEF and three
Liberty views equal the working build's byte for byte (SHA-256 of the top's DEF be14d31b3dd9a623..., of its
netlist 526dd50b374dc2b1..., of the partition's DEF 65f637f0e7a49807...). ``strmcmp`` finds both GDS files
equal in content; they differ in their header's date. signoff/mme_bumps.toml, which the run writes again, is
unchanged.

The own checks all passed, with the working build's figures: no SLVT cell in 67,451 and 127,087 kit cell
instances; floorplan, spare and pin checks 0 failed with every bad input failing; reset check 115, 112, 194 and
22 as expected; scan shift of all 13 chains; MODE SWITCH PASS three times; FLAT TIMING PASS with +4.8 ps of
setup and +7.1 ps of hold on register paths.

Release 1.3 rebuilt from its tag
--------------------------------

A clone at the tag v1.3 (commit d581bd3), with an empty build folder, ran ``make layout`` at 4 threads in
12 min 4 s, while an 8-thread layout shared the machine. Its metal-only ECO DEF and netlist have the SHA-256
c18314fbada9e21d... and 6567d60d2b6a17f8..., those of release 1.3 (run record Release 1.3), and ``make
check-base`` found its base equal to the ten files of the release 1.2 run that eco/release-1.2-base.sha256
holds at that tag. ``make vt-report-LEVEL VT_DIR=...`` counted its LVT cells and leakage for run record Release
2.0 leakage recovery.

Hand-off
--------

``make handoff-views`` in the release checkout, after the release run, wrote 37 files, 828 MB, in 1 min 21 s,
with a manifest that names commit cf791bf and a clean tree: both levels' GDS, final and power netlists,
synthesized netlists, DEF, SPEF at three corners, each mode's constraints with the budgets as numbers and the
source constraints, the partition's LEF and its three Liberty views at 1.111 ns, and the set-up script and
lists. The top's source
constraints are ``mme.sdc`` alone again, one file fewer than in release 1.3.
