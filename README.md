# Enfield-MME

Enfield-MME is the design-memory model engine of an emulator compute chip. Four processor clusters send it
read and write requests for up to 32 user memories. A descriptor table, loaded over the chip's configuration
ring, maps each memory onto eight bank partitions of four 256 x 64 SRAMs. An issue loop keeps each memory's
declared port order within an emulation step, and read data returns to the clusters in step order, four
requests per cycle. The block is built in ASAP7 with RVT and LVT cells only, at 800 MHz, as a top level
`mme` that holds the hardened partition `mme_bank` eight times.

![Routed top level: west head, two rows of four partitions around the spine](doc/layout.png)

## Targets and results

Figures are from whole sign-off runs of both levels on the databases of commit 0806770, built in the
team's working copy (runs/signoff.csv holds their recorded figures). A clean-checkout run of `make signoff`
on the earlier commit 30ce577 gave the same partition figures. The run and record behind each other figure
are named in runs/.

| target (the specification's) | limit | `mme_bank` | `mme` | source |
|---|---|---|---|---|
| core clock, setup slack at SS with 5% OCV | 800 MHz, slack >= 0 | +37.1 ps | +80.1 ps | sign-off, slack |
| hold slack at FF (and SS, TT) | >= 0 | +10.1 ps | +10.2 ps | sign-off, slack |
| configuration clock | 400 MHz | (none) | met, in the same check | sign-off, slack |
| uncertainty, port budgets, 5% derates | 35/10 ps, 500/560/1,250 ps | met | met | sign-off, sdc |
| SLVT instances | 0 | 0 | 0 | own SLVT count on the synthesized and final netlists and DEFs |
| partition utilization | 56% | 57.4% | (none) | sign-off, placement |
| plain channels between partitions | <= 10 um | (none) | 4.32 um | floorplan check |
| static IR drop per rail (0.5% partition, 1.5% top) | 2% in all | 0.18% | 1.14% | sign-off, ir |
| read latency without contention | <= 12 cycles | 9 | 9 | testbench, +test=latency |
| sustained rate, interleaved traffic | >= 3.95 requests per cycle | 3.999 | 3.999 | testbench, +test=workload |
| scan chain lengths within one partition | within 10% | 1,168 to 1,169 (0.1%) | (none) | scan shift simulation |
| cells (planned size, 1.5 times allowed) | 44,000 / 32,000 | 19,567 | 27,455 own; 183,916 with the partitions | sign-off, size |
| power at the workload, each SRAM at 3 mW | (estimate) | 24.8 mW | 214.3 mW | sign-off, power |
| sign-off verdict | SIGNOFF PASS | SIGNOFF PASS | SIGNOFF FAIL, routing only (28 checks passed, DRC and LVS among them) | whole sign-off runs |

## What is closed and what is open

Closed:

- Both levels are built at full size from a clean checkout by `make signoff` (79 minutes at 8 threads,
  10.0 GB peak in one process, on 30ce577). The partition `mme_bank` gives SIGNOFF PASS.
- The top passes 28 of its 29 sign-off checks on 0806770, timing at every mode and corner, electrical,
  static IR, DRC, LVS, crossings, equivalence, gate simulation and mutants among them.
- The own checks pass on the final databases of 0806770: SLVT count (0 at both levels), the floorplan and
  scan check of both levels, the four-state reset check, scan shift through all 4 partition chains and all
  9 top chains, and flat timing of the top with all eight partition copies and their parasitics (func setup
  +51.1 ps at SS, hold +10.2 ps at FF; shift met).
- CI (`.ci/run`, which runs `make ci`) passes on a clean checkout with an empty HOME in 12 minutes at 6
  threads, with a peak of 1.9 GB.
- The testbench's twelve runs pass in Verilator and in the four-state simulator, coverage is 100% of lines
  and branches, and the mutant bars are met at both levels. The Murphi models pass (`make model`).
- RTL freeze is at commit 689a079.

Open:

- The top is not signed off. Sign-off's routing check finds three end-of-line keep-out markers on M2 at one
  place in the west head (15.34, 133.53 um), where the router's own check after the ECO's detailed route
  found none; the item stands in signoff/pending. The first whole run of the top had three markers of the
  same rule at another place, which a rebuild cleared. A clean-checkout run of `make signoff` on the final
  commit was not made.
- The queue holds 16 entries, not the 19 that come nearest the planned 22,000 partition cells, because the
  equivalence checker could not prove the depth-19 pointers (runs/, queue depth record). The partition
  has 19,567 cells.
- At power-up the core reset must be held until four cfg_clk and four clk cycles after the configuration
  reset was asserted (the integration notes). Outside that order the crossing can write a random
  descriptor, which the four-state reset check shows.
- Known weaknesses: the testbench accepts each DONT_CARE read on its own rather than as one order for the
  whole step, and checks only the status of words not written since a reset. Four mutants survive at the
  top and one at the partition, within the bars; two are judged unreachable and three are reachable by
  tests not yet written (the mutants record in runs/).
  The flow's extraction used the technology file's resistance per cut, lower than the kit's values that
  sign-off uses, so long spine nets read fast in the flow. The top's ECO now extracts with the kit's values
  and its hold repair also takes the clk trunk 30% slower; the partition's flow keeps the technology file's.
  The Murphi models leave out resets, the ring, descriptor rewrites and more than two clusters.

## Using it

Synthesis, place and route, simulation and equivalence run through the tools named in
[tools/](tools/), whose notes also give their versions. Open tools do the rest: Verilator,
OpenROAD and OpenSTA, KLayout, rumur and Python 3.11. The installed sign-off command `signoff` judges
both levels and is a tool the project needs; only its SIGNOFF PASS counts as signed off.

| command | what it does |
|---|---|
| `make ci` | the test command that CI runs: sign-off's design, bench and mutant checks at both levels, the partition through placement, equivalence of the placed partition with its RTL, sign-off's early checks of both levels, the floorplan check |
| `make bench` | every testbench run in Verilator (`make bench-sim` in the four-state simulator) |
| `make layout` | both levels to GDS, with pictures and the partition's abstract and timing views |
| `make signoff` | every level from a clean checkout to GDS, the whole sign-off of each, then the own checks |
| `make reset-check scan-check flat-timing` | the own checks: four-state reset simulation, scan shift through every chain, flat timing of the top with all partition copies |
| `make handoff` | GDS, netlists, DEF, SPEF, constraints, the partition's LEF and Liberty views and the set-up lists in build/handoff |
| `make model` | the Murphi models (outside CI, about five minutes) |

doc/ holds the Enfield-MME specification, with its floorplan and clocking, the interface document (ports,
registers and the outcome wherever requests meet), the design review table with the test or run that covers
each finding, and the integration notes. runs/ holds the run table and the records of the runs that decided
something.
