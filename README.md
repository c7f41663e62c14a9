# Enfield-MME

Enfield-MME is the design-memory model engine of an emulator compute chip. Four processor clusters send it
read and write requests for up to 32 user memories. A descriptor table, loaded over the chip's configuration
ring, maps each memory onto eight bank partitions of four 256 x 64 SRAMs. An issue loop keeps each memory's
declared port order within an emulation step, and read data returns to the clusters in step order, four
requests per cycle. The block is built in ASAP7 with RVT and LVT cells only, at 800 MHz, as a top level
`mme` that holds the hardened partition `mme_bank` eight times.

![Routed top level: west head, two rows of four partitions around the spine](doc/layout.png)

## Targets and results

Figures are from the release run of `make signoff RELEASE=1` from a clean checkout of commit 5163479, tagged
v1.0 (run record Release 1.0 in runs/), which gave SIGNOFF PASS at both levels under the release bars. It
took 1 h 14 min at 8 threads, with a peak of 10.6 GB in its largest process. Its databases are byte for byte
those of the working copy's depth-19 build of commit 8a76033 (run record Depth-19 sign-off).

| target (the specification's) | limit | `mme_bank` | `mme` | source |
|---|---|---|---|---|
| core clock, setup slack at SS with 5% OCV | 800 MHz, slack >= 0 | +38.2 ps | +55.2 ps | sign-off, slack |
| hold slack at FF (and SS, TT) | >= 0 | +6.1 ps | +10.8 ps | sign-off, slack |
| configuration clock | 400 MHz | (none) | met, in the same check | sign-off, slack |
| uncertainty, port budgets, 5% derates | 35/10 ps, 500/560/1,250 ps | met | met | sign-off, sdc |
| SLVT instances | 0 | 0 | 0 | own SLVT count on the final netlists and DEFs |
| outline frozen at RTL freeze (goal) | 12,000 / 119,500 um2 | 112.32 x 104.76 um, 11,767 um2 | 499.824 x 234.36 um, 117,139 um2 | sign-off, goals |
| partition utilization | 56% | 57.9% | (none) | sign-off, placement |
| plain channels between partitions | <= 10 um | (none) | 4.32 um | floorplan check |
| static IR drop per rail (0.5% partition, 1.5% top) | 2% in all | 0.21% | 1.21% | sign-off, ir |
| read latency without contention | <= 12 cycles | 9 | 9 | testbench, +test=latency |
| sustained rate, interleaved traffic | >= 3.95 requests per cycle | 3.999 | 3.999 | testbench, +test=workload |
| scan chain lengths within one partition | within 10% | 1,280 to 1,281 (0.1%) | (none) | scan shift simulation |
| cells at synthesis, against the planned size | 22,000 / 26,828 | 22,376 | 26,828 own; 205,761 with the partitions | sign-off, size |
| power at the workload (estimate, SRAM views typical only) | (none) | 25.1 mW | 216.6 mW | sign-off, power |
| sign-off verdict, under the release bars | SIGNOFF PASS | SIGNOFF PASS | SIGNOFF PASS | release run |

The planned sizes are the specification's: 22,000 cells for the partition at depth 19, and 26,828 for the top,
the measured figure that replaced the requirements' 16,000 (the specification's size table gives each unit).
The limits' ceilings are 44,000 and 32,000 cells, and sign-off's size check allows 1.5 times those. The
requirements' 192,000 cells as placed compare with 205,761 at synthesis and 266,039 in the final databases,
which also hold the clock trees, repeaters, hold buffers and taps.

## What is closed and what is open

Closed:

- Both levels are signed off: one `make signoff RELEASE=1` from a clean checkout of 5163479 gave SIGNOFF
  PASS at `mme_bank` (29 checks) and at `mme` (30 checks), with the outline goals met and the recorded
  figures matched, and the own checks passed on its databases. The pending list is empty.
- The queue is at the specification's depth of 19, with one-hot pointers that the equivalence checker proves
  register for register (6 s), and sign-off's own comparison with the RTL leaves no register undecided. The
  RTL is frozen again at 8a76033, and the outlines with it, as a width and height in the flow's settings.
- The router's last markers are mended in the route and ECO stages, and any marker left stops the stage
  (runs/, top routing markers record).
- The flow's timing was compared with sign-off's on both levels (runs/, flow and sign-off correlation). The
  stages already extract with the kit's cut resistances; the top's hold repair no longer derates the clk
  trunk, and its 12 ps hold margin is sized by the 9.5 ps measured on hold into the partitions.
- The own checks pass on the final databases: SLVT count, floorplan and scan check of both levels, the
  four-state reset check, scan shift through all 4 partition chains and all 9 top chains, and flat timing
  (setup +30.3 ps at SS, hold +2.7 ps at FF).
- The testbench has sixteen runs in twelve sign-off entries, with directed runs for a full queue, the
  pointers' wrap and forwarding across it, and DONT_CARE steps judged as a whole. Mutants: 30 of 30 and 19
  of 20 at the partition, 28 of 30 and 19 of 20 at the top; coverage 100% of lines and branches.
- CI (`.ci/run`, which runs `make ci`) passes on a clean clone with an empty HOME in 13 minutes at 6
  threads, with a peak of 2.1 GB (run record Release 1.0).
- `make handoff` builds the hand-off views of both levels from the final databases (doc/integration.rst
  lists them).

Open:

- At power-up the core reset must be held until four cfg_clk and four clk cycles after the configuration
  reset was asserted (the integration notes). Outside that order the crossing can write a random
  descriptor, which the four-state reset check shows.
- The SRAM has only a typical timing view, derated in every corner, and an abstract, so timing, power and
  drop figures that rest on it are estimates.
- Known weaknesses: the engine never holds more than 18 of the 19 queue entries, so no testbench run fills
  the queue; the full-queue run shows that the credits run out and the ports wait. Four mutants survive at
  the top and one at the partition, within the bars, and we judge them unreachable (the mutants record).
  Flat timing reads 8 ps less hold than sign-off on one output port path, for a cause not found. The
  stages' mode switch keeps the functional exceptions when the shift constraints are read over them. The
  Murphi models leave out resets, the ring, descriptor rewrites and more than two clusters.

## Using it

Synthesis, place and route, simulation and equivalence run through the tools named in
[tools/](tools/), whose notes also give their versions. Open tools do the rest: Verilator,
OpenROAD and OpenSTA, KLayout, rumur and Python 3.11. The installed sign-off command `signoff` judges
both levels and is a tool the project needs; only its SIGNOFF PASS counts as signed off.

| command | what it does |
|---|---|
| `make ci` | the test command that CI runs: sign-off's design, bench, mutant and coverage checks at both levels, the partition through placement, equivalence of the placed partition with its RTL, sign-off's early checks of both levels, the floorplan check |
| `make bench` | every testbench run in Verilator (`make bench-sim` in the four-state simulator) |
| `make layout` | both levels to GDS, with pictures and the partition's abstract and timing views |
| `make signoff` | every level from a clean checkout to GDS, the whole sign-off of each, then the own checks (`RELEASE=1` applies the release bars) |
| `make reset-check scan-check flat-timing` | the own checks: four-state reset simulation, scan shift through every chain, flat timing of the top with all partition copies |
| `make handoff` | GDS, netlists, DEF, SPEF at three corners, each mode's constraints with the budgets as numbers, the partition's LEF and Liberty views, the set-up script and lists, and a manifest, in build/handoff |
| `make correlation` | the flow's timing reading of both final databases, for comparison with sign-off's |
| `make congestion-mme` | the routing demand map of the placed top |
| `make model` | the Murphi models (outside CI, about five minutes) |

doc/ holds the Enfield-MME specification, with its floorplan and clocking, the interface document (ports,
registers and the outcome wherever requests meet), the design review table with the test or run that covers
each finding, and the integration notes. runs/ holds the run table and the records of the runs that decided
something.
