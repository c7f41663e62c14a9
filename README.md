# Enfield-MME

Enfield-MME is the design-memory model engine of an emulator compute chip. Four processor clusters send it
read and write requests for up to 32 user memories. A descriptor table, loaded over the chip's configuration
ring, maps each memory onto eight bank partitions of four 256 x 64 SRAMs. An issue loop keeps each memory's
declared port order within an emulation step, and read data returns to the clusters in step order, four
requests per cycle. The block is built in ASAP7 with RVT and LVT cells only, at 800 MHz, as a top level
`mme` that holds the hardened partition `mme_bank` eight times.

![Routed top level: west head, two rows of four partitions around the spine](doc/layout.png)

## Targets and results

Release 1.2 lays out both levels afresh from the RTL of release 1.1, so the ring node change of release 1.1
is in the base layout, and gives both levels spare cells for metal-only changes (the specification, section
Spare cells). Function, clocks, outlines, pins and targets are those of release 1.1. Figures are from the
whole sign-off of the working build of commit eb942a7 (run record Release 1.2 base with spare cells in
runs/), which gave SIGNOFF PASS at both levels and recorded runs/signoff.csv. The release run of `make signoff
RELEASE=1` from a clean checkout of commit cb76da6, tagged v1.2 (run record Release 1.2), built the same
databases byte for byte and gave SIGNOFF PASS at both levels under the release bars, the record check and the
own checks included, in 1 h 17 min at 8 threads with a peak of 10.4 GB.

| target (the specification's) | limit | `mme_bank` | `mme` | source |
|---|---|---|---|---|
| core clock, setup slack at SS with 5% OCV | 800 MHz, slack >= 0 | +43.3 ps | +49.0 ps | sign-off, slack |
| hold slack at FF (and SS, TT) | >= 0 | +7.5 ps | +6.3 ps | sign-off, slack |
| configuration clock | 400 MHz | (none) | met, in the same check | sign-off, slack |
| uncertainty, port budgets, 5% derates | 35/10 ps, 500/560/1,250 ps | met | met | sign-off, sdc |
| SLVT instances | 0 | 0 | 0 | own SLVT count on the final netlists and DEFs |
| outline frozen at RTL freeze (goal) | 12,000 / 119,500 um2 | 112.32 x 104.76 um, 11,767 um2 | 499.824 x 234.36 um, 117,139 um2 | sign-off, goals |
| partition utilization | 56% | 58.7% (spares 0.34 points) | (none) | sign-off, placement |
| plain channels between partitions | <= 10 um | (none) | 4.32 um | floorplan check |
| static IR drop per rail (0.5% partition, 1.5% top) | 2% in all | 0.24% | 1.21% | sign-off, ir |
| spare cells, every standard cell within 30 um of a group | 1 to 2% of the standard-cell area | 17 groups, 306 cells, 1.02% | 46 groups, 828 cells, 1.82% | floorplan and spare checks |
| read latency without contention | <= 12 cycles | 9 | 9 | testbench, +test=latency |
| sustained rate, interleaved traffic | >= 3.95 requests per cycle | 3.999 | 3.999 | testbench, +test=workload |
| scan chain lengths within one partition | within 10% | 1,280 to 1,281 (0.1%) | (none) | scan shift simulation |
| cells at synthesis, against the planned size | 22,000 / 26,828 | 22,376 | 27,386 own; 206,319 with the partitions | sign-off, size |
| power at the workload (estimate, SRAM views typical only) | (none) | 25.1 mW | 217.0 mW | sign-off, power |
| sign-off verdict, under the release bars | SIGNOFF PASS | SIGNOFF PASS | SIGNOFF PASS | release run |

The planned sizes are the specification's: 22,000 cells for the partition at depth 19, and 26,828 for the top,
the measured figure that replaced the requirements' 16,000 (the specification's size table gives each unit).
The limits' ceilings are 44,000 and 32,000 cells, and sign-off's size check allows 1.5 times those. The
requirements' 192,000 cells as placed compare with 276,123 in the final databases (43,539 in the
top and 29,073 in each partition, spare cells included), which also hold the clock trees, repeaters, hold
buffers and taps. The spare cells are 306 in each partition and 828 in the top, 3,276 in all.

## What is closed and what is open

Closed:

- Release 1.2: both levels are laid out afresh from the release 1.1 RTL. `make layout` builds them from the
  current RTL; the base stages, the functional ECO, its patch and its frozen configuration stay at the tag
  v1.1, which still builds: a clone at v1.1 ran `make layout` at 4 threads in 9 min 21 s and gave the top's
  and the partition's final DEF of its release run byte for byte.
- Spare cells: groups of 18 (NAND2, NOR2, inverters and buffers of two strengths, AOI22, OAI22, XOR2, AO22 as
  the multiplexer, a flip-flop with and one without scan, a clock gate, tie cells) on a grid over each level's
  standard-cell area, every standard cell within 30 um of a group, none in a channel, keep-out or hot spot
  of the spine. The floorplan check holds them to the plan at placement and the spare check on the final
  databases, and both are seen to fail on their bad inputs in tests/cases/.
- Pins, pin shapes, layers and order and both outlines are those of release 1.1, compared pin by pin. The
  clock trees are new: the integration notes give the new mean arrivals and the partition's insertion beside
  release 1.1's and ask the chip to rebalance its port registers. Sign-off reads 22.5 ps of clock
  skew over the top's registers (release 1.0 25.8 ps, release 1.1 53.5 ps), and the top's port registers
  lie within 10.4 ps of the `clk` mean and 2.7 ps of the `cfg_clk` mean (release 1.1 12.3 and 41.4 ps).
- Each stage reads each mode's constraints from a clean state, and `make mode-switch` shows no difference
  on both levels' final databases and the top's clock-tree database (a functional exception on pins, which the
  clean reading does not reach, is its bad input).
- The ECO stage keeps hold at its margin through its own sizing and limit repair, repairs the paths into the
  partitions to 22 ps and the `scan_en` tree with 45% of the slew limit in hand at the top, where sign-off
  clocks the partitions through the trunk 13 ps later at FF and reads long `scan_en` branches slower than the
  flow (run record Release 1.2 base with spare cells).
- The own checks pass on the working build's databases: no SLVT cell among 130,100 kit cell instances of the top
  and 67,547 of the partition, the floorplan and spare checks at placement and on the final databases (worst
  distance to a group 25.03 um in the partition and 28.62 um at the top), the four-state reset check (8 of 8),
  scan shift through the 4 partition chains and the 9 top chains, and flat timing (+49.0 ps setup, +5.8 ps hold
  on register paths). The pending list is empty.
- CI (`.ci/run`, which runs `make ci`) passes on a clean clone of cb76da6 with an empty HOME in 13 min 58 s
  at 6 threads, with a peak of 2.1 GB, while the release run shared the machine (run record Release 1.2).
- `make handoff` builds the hand-off views of both levels from the final databases: 37 files, 827 MB in the
  release checkout (doc/integration.rst lists them).
- Earlier closures stand: the ring node of release 1.1, the queue at depth 19 with one-hot pointers, the
  router's markers mended in the route and ECO stages, and the flow's timing correlated with sign-off's.

Open:

- At power-up the core reset must be held until four cfg_clk and four clk cycles after the configuration
  reset was asserted (the integration notes). Outside that order the crossing can write a random
  descriptor, which the four-state reset check shows.
- The SRAM has only a typical timing view, derated in every corner, and an abstract, so timing, power and
  drop figures that rest on it are estimates.
- A change of the size of the 1.1 ring node patch (115 gates, 71 flip-flops) is beyond the spares near one
  place; the spares serve fixes of a few gates and flip-flops. No metal-only change has been made on this
  base yet, so the procedure in the specification has not been run.
- Known weaknesses: the engine never holds more than 18 of the 19 queue entries, so no testbench run fills
  the queue. Mutants of the reset terms of entry clock gates and of an inverted gate clock survive and are
  judged unreachable, and a write released early by a wrong read index is not sent on purpose by any run (the
  mutants record). The flow's timer reads long wires' slew and the trunk's clock at the partitions more
  optimistically than sign-off's, which the ECO's margins cover rather than cure. The Murphi models leave
  out resets, the ring, descriptor rewrites and more than two clusters.

## Using it

Synthesis, place and route, simulation and equivalence run through the tools named in
[tools/](tools/), whose notes also give their versions. Open tools do the rest: Verilator,
OpenROAD and OpenSTA, KLayout, rumur and Python 3.11. The installed sign-off command `signoff` judges
both levels and is a tool the project needs; only its SIGNOFF PASS counts as signed off.

| command | what it does |
|---|---|
| `make ci` | the test command that CI runs: sign-off's design, bench, mutant and coverage checks at both levels, the partition through placement, equivalence of the placed partition with its RTL, sign-off's early checks of both levels, the floorplan and spare checks with their bad inputs |
| `make bench` | every testbench run in Verilator (`make bench-sim` in the four-state simulator) |
| `make layout` | both levels to GDS from the RTL, spare cells included, with pictures and the partition's abstract and timing views |
| `make check-spares check-spares-top` | the spare cells of each level's final database against the plan and against their placement |
| `make picture-spares-mme` | the south half of the top's head with the spare cells marked |
| `make signoff` | every level from a clean checkout to GDS, the whole sign-off of each, then the own checks (`RELEASE=1` applies the release bars) |
| `make reset-check scan-check flat-timing` | the own checks: four-state reset simulation, scan shift through every chain, flat timing of the top with all partition copies |
| `make mode-switch` | the stages' shift reading against a session with the shift constraints alone, on both levels' final databases |
| `make handoff` | GDS, netlists, DEF, SPEF at three corners, each mode's constraints with the budgets as numbers, the partition's LEF and Liberty views, the set-up script and lists, and a manifest, in build/handoff |
| `make correlation` | the flow's timing reading of both final databases, for comparison with sign-off's |
| `make congestion-mme` | the routing demand map of the placed top |
| `make model` | the Murphi models (outside CI, about five minutes) |

doc/ holds the Enfield-MME specification, with its floorplan and clocking, the interface document (ports,
registers and the outcome wherever requests meet), the design review table with the test or run that covers
each finding, and the integration notes. runs/ holds the run table and the records of the runs that decided
something.
