# Enfield-MME

Enfield-MME is the design-memory model engine of an emulator compute chip. Four processor clusters send it
read and write requests for up to 32 user memories. A descriptor table, loaded over the chip's configuration
ring, maps each memory onto eight bank partitions of four 256 x 64 SRAMs. An issue loop keeps each memory's
declared port order within an emulation step, and read data returns to the clusters in step order, four
requests per cycle. The block is built in ASAP7 with RVT and LVT cells only, at 800 MHz, as a top level
`mme` that holds the hardened partition `mme_bank` eight times.

![Routed top level: west head, two rows of four partitions around the spine](doc/layout.png)

## Targets and results

Release 1.1 changes the configuration ring node, which reaches the top as a functional ECO on the routed
top of release 1.0 (run record Functional ECO of the top for the ring node). The partition is unchanged.
Figures are from the release run of `make signoff RELEASE=1` from a clean checkout of commit f620c9f, tagged
v1.1 (run record Release 1.1 in runs/), which gave SIGNOFF PASS at both levels under the release bars, the
frozen check included. It took 1 h 18 min at 8 threads, with a peak of 11.2 GB in its largest process. Its
final databases are byte for byte those of the working build of 11dbb8e, from which runs/signoff.csv was
recorded.

| target (the specification's) | limit | `mme_bank` | `mme` | source |
|---|---|---|---|---|
| core clock, setup slack at SS with 5% OCV | 800 MHz, slack >= 0 | +38.2 ps | +55.2 ps | sign-off, slack |
| hold slack at FF (and SS, TT) | >= 0 | +6.1 ps | +9.9 ps | sign-off, slack |
| configuration clock | 400 MHz | (none) | met, in the same check | sign-off, slack |
| uncertainty, port budgets, 5% derates | 35/10 ps, 500/560/1,250 ps | met | met | sign-off, sdc |
| SLVT instances | 0 | 0 | 0 | own SLVT count on the final netlists and DEFs |
| outline frozen at RTL freeze (goal) | 12,000 / 119,500 um2 | 112.32 x 104.76 um, 11,767 um2 | 499.824 x 234.36 um, 117,139 um2 | sign-off, goals |
| partition utilization | 56% | 57.9% | (none) | sign-off, placement |
| plain channels between partitions | <= 10 um | (none) | 4.32 um | floorplan check |
| static IR drop per rail (0.5% partition, 1.5% top) | 2% in all | 0.21% | 1.21% | sign-off, ir |
| top frozen against release 1.0 (ports, pins, pin order, outline, clock tree, placement) | unchanged | (none) | 231 cells added, 162 removed, 0 moved, 737 nets rerouted | sign-off, frozen |
| read latency without contention | <= 12 cycles | 9 | 9 | testbench, +test=latency |
| sustained rate, interleaved traffic | >= 3.95 requests per cycle | 3.999 | 3.999 | testbench, +test=workload |
| scan chain lengths within one partition | within 10% | 1,280 to 1,281 (0.1%) | (none) | scan shift simulation |
| cells at synthesis, against the planned size | 22,000 / 26,828 | 22,376 | 26,945 own; 205,878 with the partitions | sign-off, size |
| power at the workload (estimate, SRAM views typical only) | (none) | 25.1 mW | 216.4 mW | sign-off, power |
| sign-off verdict, under the release bars | SIGNOFF PASS | SIGNOFF PASS | SIGNOFF PASS | release run |

The planned sizes are the specification's: 22,000 cells for the partition at depth 19, and 26,828 for the top,
the measured figure that replaced the requirements' 16,000 (the specification's size table gives each unit).
The limits' ceilings are 44,000 and 32,000 cells, and sign-off's size check allows 1.5 times those. The
requirements' 192,000 cells as placed compare with 266,108 in the final databases (41,652 in the top and
28,057 in each partition), which also hold the clock trees, repeaters, hold buffers and taps. Release 1.0
had 26,828 cells at synthesis and 266,039 placed.

## What is closed and what is open

Closed:

- Release 1.1: the ring node no longer returns a header taken for a packet that it did not write, and it
  forwards every word after the first first word. Directed runs (`ring_cut`, `ring_stray`, also in `ring`)
  fail on the release 1.0 node and pass on the new one (run record Ring node faults of release 1.0). The
  interface and the specification give the new ring timing, three `cfg_clk` cycles an engine, and what the
  master sees for a cut packet.
- The top takes the change as a functional ECO on its release 1.0 database, which the base stages rebuild
  from the current RTL with the change taken back. Sign-off's frozen check keeps ports, pins, pin order,
  outline, clock tree and placement against that database, with no start cell moved. The partition's
  netlists, DEF, views and GDS equal release 1.0's, and release 1.0 still builds from its tag (run record
  Functional ECO of the top for the ring node).
- Both levels are signed off: one `make signoff RELEASE=1` from a clean checkout of f620c9f gave SIGNOFF
  PASS at `mme_bank` (29 checks) and at `mme` (31 checks, the frozen check among them), with the recorded
  figures matched, and the own checks passed on its databases: SLVT count, floorplan and scan check, the
  four-state reset check, scan shift through every chain (the `cfg_clk` chain now 178 flip-flops) and flat
  timing. The pending list is empty. Flat timing now reads the parasitics that sign-off
  extracted, says which it read, and judges the paths between registers; port paths are sign-off's, since
  their budgets count from the top's own registers (run records on flat timing).
- The stages' reading of the shift constraints over the functional ones was compared with a clean reading:
  what the stages act on (limit violators, hold endpoints under the repair margin, the `scan_en` tree) is the
  same in both (`make mode-switch`).
- The testbench has 21 runs in twelve sign-off entries. The top's new mutant draw left one reachable
  survivor, a write held behind the wrong read, which the new run `write_release` now catches (the mutants
  record). Coverage 100% of lines and branches.
- CI (`.ci/run`, which runs `make ci`) passes on a clean clone of f620c9f with an empty HOME in 14 minutes at
  6 threads, with a peak of 2.1 GB (run record Release 1.1).
- `make handoff` builds the hand-off views of both levels from the final databases (doc/integration.rst
  lists them).
- Earlier closures stand: the queue at depth 19 with one-hot pointers, the router's markers mended in the
  route and ECO stages, and the flow's timing correlated with sign-off's.

Open:

- At power-up the core reset must be held until four cfg_clk and four clk cycles after the configuration
  reset was asserted (the integration notes). Outside that order the crossing can write a random
  descriptor, which the four-state reset check shows.
- The SRAM has only a typical timing view, derated in every corner, and an abstract, so timing, power and
  drop figures that rest on it are estimates.
- Known weaknesses: the engine never holds more than 18 of the 19 queue entries, so no testbench run fills
  the queue. Mutants of the reset terms of entry clock gates and of an inverted gate clock survive and are
  judged unreachable, and a write released early by a wrong read index is not sent on purpose by any run (the
  mutants record). The functional ECO names the changed module by hand. The Murphi models leave out resets,
  the ring, descriptor rewrites and more than two clusters, so the new ring rule has no model check.

## Using it

Synthesis, place and route, simulation and equivalence run through the tools named in
[tools/](tools/), whose notes also give their versions. Open tools do the rest: Verilator,
OpenROAD and OpenSTA, KLayout, rumur and Python 3.11. The installed sign-off command `signoff` judges
both levels and is a tool the project needs; only its SIGNOFF PASS counts as signed off.

| command | what it does |
|---|---|
| `make ci` | the test command that CI runs: sign-off's design, bench, mutant and coverage checks at both levels, the partition through placement, equivalence of the placed partition with its RTL, sign-off's early checks of both levels, the floorplan check |
| `make bench` | every testbench run in Verilator (`make bench-sim` in the four-state simulator) |
| `make layout` | both levels to GDS, with pictures and the partition's abstract and timing views; the top as the release 1.0 base, the functional ECO of the ring node and a final timing ECO |
| `make eco-patch` | writes eco/ring_node.patch, the RTL change against the tag v1.0, which the base stages take back |
| `make frozen-except` | writes signoff/mme_frozen.toml, the cells that the functional ECO took out, for sign-off's frozen check |
| `make signoff` | every level from a clean checkout to GDS, the whole sign-off of each, then the own checks (`RELEASE=1` applies the release bars) |
| `make reset-check scan-check flat-timing` | the own checks: four-state reset simulation, scan shift through every chain, flat timing of the top with all partition copies |
| `make mode-switch` | the stages' shift reading against a clean one, on both levels' final databases |
| `make handoff` | GDS, netlists, DEF, SPEF at three corners, each mode's constraints with the budgets as numbers, the partition's LEF and Liberty views, the set-up script and lists, and a manifest, in build/handoff |
| `make correlation` | the flow's timing reading of both final databases, for comparison with sign-off's |
| `make congestion-mme` | the routing demand map of the placed top |
| `make model` | the Murphi models (outside CI, about five minutes) |

doc/ holds the Enfield-MME specification, with its floorplan and clocking, the interface document (ports,
registers and the outcome wherever requests meet), the design review table with the test or run that covers
each finding, and the integration notes. runs/ holds the run table and the records of the runs that decided
something.
