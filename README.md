# Enfield-MME

Enfield-MME is the design-memory model engine of an emulator compute chip. Four processor clusters send it
read and write requests for up to 32 user memories. A descriptor table, loaded over the chip's configuration
ring, maps each memory onto eight bank partitions of four 256 x 64 SRAMs. An issue loop keeps each memory's
declared port order within an emulation step, and read data returns to the clusters in step order, four
requests per cycle. The block is built in ASAP7 with RVT and LVT cells only, at 800 MHz, as a top level
`mme` that holds the hardened partition `mme_bank` eight times.

![Routed top level: west head, two rows of four partitions around the spine](doc/layout.png)

## Targets and results

Release 1.3 lifts the power-up order of the two resets by a metal-only change of the routed release 1.2 top on
its spare cells (the specification, sections Resets and Spare cells; run record Release 1.3 metal-only ECO).
The partition and the base top are release 1.2's, rebuilt byte for byte; the change touches M1 to M4 and V1 to
V3 of the top and no cell. Function at the pins, clocks, outlines, pins and targets are those of release 1.2.
Figures are from the whole sign-off of the working build of commit 6bf78f2, which gave SIGNOFF PASS at both
levels and recorded runs/signoff.csv. The release run of `make signoff RELEASE=1` from a clean
checkout of commit d581bd3, tagged v1.3 (run record Release 1.3), built the same databases byte for byte and
gave SIGNOFF PASS at both levels under the release bars, [frozen], the record check and the own checks
included, in 1 h 26 min at 8 threads with a peak of 11.2 GB.

| target (the specification's) | limit | `mme_bank` | `mme` | source |
|---|---|---|---|---|
| core clock, setup slack at SS with 5% OCV | 800 MHz, slack >= 0 | +43.3 ps | +49.0 ps | sign-off, slack |
| hold slack at FF (and SS, TT) | >= 0 | +7.5 ps | +6.2 ps | sign-off, slack |
| configuration clock | 400 MHz | (none) | met, in the same check | sign-off, slack |
| uncertainty, port budgets, 5% derates | 35/10 ps, 500/560/1,250 ps | met | met | sign-off, sdc |
| SLVT instances | 0 | 0 | 0 | own SLVT count on the final netlists and DEFs |
| outline frozen at RTL freeze (goal) | 12,000 / 119,500 um2 | 112.32 x 104.76 um, 11,767 um2 | 499.824 x 234.36 um, 117,139 um2 | sign-off, goals |
| partition utilization | 56% | 58.7% (spares 0.34 points) | (none) | sign-off, placement |
| plain channels between partitions | <= 10 um | (none) | 4.32 um | floorplan check |
| static IR drop per rail (0.5% partition, 1.5% top) | 2% in all | 0.24% | 1.21% | sign-off, ir |
| spare cells, every standard cell within 30 um of a group | 1 to 2% of the standard-cell area | 17 groups, 306 cells, 1.02% | 46 groups, 828 cells, 1.82%; 10 in use | floorplan and spare checks |
| metal-only change: cells added, removed, resized, moved | 0 | (none) | 0; 24 nets changed | sign-off, frozen |
| read latency without contention | <= 12 cycles | 9 | 9 | testbench, +test=latency |
| sustained rate, interleaved traffic | >= 3.95 requests per cycle | 3.999 | 3.999 | testbench, +test=workload |
| scan chain lengths within one partition | within 10% | 1,280 to 1,281 (0.1%) | (none) | scan shift simulation |
| cells at synthesis, against the planned size | 22,000 / 26,828 | 22,376 | 27,041 own (patched RTL) | sign-off, size |
| power at the workload (estimate, SRAM views typical only) | (none) | 25.1 mW | 217.0 mW | sign-off, power |
| sign-off verdict, under the release bars | SIGNOFF PASS | SIGNOFF PASS | SIGNOFF PASS | release run of d581bd3 |

The planned sizes are the specification's: 22,000 cells for the partition at depth 19, and 26,828 for the top,
the measured figure that replaced the requirements' 16,000 (the specification's size table gives each unit).
The limits' ceilings are 44,000 and 32,000 cells, and sign-off's size check allows 1.5 times those. The
requirements' 192,000 cells as placed compare with 276,123 in the final databases (43,539 in the
top and 29,073 in each partition, spare cells included), which also hold the clock trees, repeaters, hold
buffers and taps. The spare cells are 306 in each partition and 828 in the top, 3,276 in all; ten of the top's
are now in use.

## What is closed and what is open

Closed:

- Release 1.3: at power-up both resets may come from one power-on reset, each held four cycles of its own
  clock after that clock starts, released in any order, with either clock starting after the other domain
  has left reset. The crossing takes a write only once the configuration side is seen out of reset after a
  core reset, and the node sees the core ready only once the core reset is seen released in `cfg_clk`; both
  reset synchronizers assert without a clock. A configuration reset alone still writes every header that the
  node returned as taken. The interface document and the integration notes give the new rule and the two
  reset rows that changed.
- The change is a patch to the release 1.2 RTL (eco/), applied by make to a copy. `make layout` builds the
  partition and the release 1.2 top as release 1.2 does, then the metal-only ECO stage: ten spares of three
  groups wired by a table, the wire of each leaving pin taken back to its first joint, only the new branches
  routed on M2 to M4 with all other wire held, and spliced into the kept wire. `make check-base` shows the
  rebuilt base equal to the release 1.2 run's, and a clone at v1.2 still builds it byte for byte.
- Sign-off at `mme` signs off the ECO top, with [frozen] from the rebuilt base: no cell added, removed,
  resized or moved, V0 and V4 to Pad unchanged, the clock tree kept but for five new sinks. Sign-off reads
  23.6 ps of clock skew (release 1.2 22.5 ps) and the port registers within 10.7 ps of their clock's
  mean (10.4 ps); the sinks of the two leaves that gained flip-flops moved by at most 4.4 ps.
- The own checks pass on the working build's databases: the base against release 1.2, the ECO netlist equal to
  the patched RTL, no SLVT cell, the floorplan and spare checks (used spares held to the patch tables, with a
  used spare that the patch does not name among the bad inputs), the four-state reset check on the patched RTL
  and the ECO netlist with release 1.2 as the bad input (25 sequences, every release order, either clock
  late, configuration resets around a header's load edge), its two-state run from random starts and its 21
  mutants (all killed), scan shift by the ECO stage's chain list (placement's list fails as it should), and
  flat timing (+49.0 ps setup, +5.8 ps hold on register paths). The pending list is empty.
- CI (`.ci/run`, which runs `make ci`) passes on a clean clone of d581bd3 with an empty HOME in 15 min 29 s at
  6 threads, while the release run shared the machine (run record Release 1.3).
- `make handoff` builds the hand-off views of both levels from the final databases: 38 files, 829 MB in the
  release checkout, the partition's equal to release 1.2's (its GDS in content), the top's constraints now
  two files (doc/integration.rst lists them).
- Earlier closures stand: spare cells on both levels (release 1.2), the ring node of release 1.1, the queue at
  depth 19 with one-hot pointers, the router's markers mended in the route and ECO stages, and the flow's
  timing correlated with sign-off's.

Open:

- The SRAM has only a typical timing view, derated in every corner, and an abstract, so timing, power and
  drop figures that rest on it are estimates.
- Four new synchronizer flip-flops are in no scan chain (eight with the reset synchronizers), and their
  stuck-at faults are untested; the write enable is in chain `scan_out[0]`.
- When a core reset ends while the configuration reset is still seen, a header taken before both resets and
  still pending is not written; no reset check case overlaps the two resets in operation. The clock ratio
  that the fix rests on (`cfg_clk` slower than `clk`) is stated but run at the specified periods only.
- A change of the size of the 1.1 ring node patch (115 gates, 71 flip-flops) is beyond the spares near one
  place; the spares serve fixes of a few gates and flip-flops, as this one of ten did.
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
| `make ci` | the test command that CI runs: sign-off's design, bench, mutant and coverage checks at both levels, the four-state reset check with its two-state run, the partition through placement, equivalence of the placed partition with its RTL, sign-off's early checks of both levels, the floorplan and spare checks with their bad inputs |
| `make bench` | every testbench run in Verilator (`make bench-sim` in the four-state simulator) |
| `make layout` | both levels to GDS: the partition and the release 1.2 top from the RTL, then the top's metal-only ECO, with pictures and the partition's abstract and timing views |
| `make metal-eco` | the metal-only ECO on the routed release 1.2 top, from eco/cfg_reset_order.csv |
| `make check-base` | the rebuilt base against the release 1.2 run, byte for byte |
| `make eco-rtl bench-eco equiv-eco` | the patched RTL, the locked bench on it, and the ECO netlist proved equal to it |
| `make check-spares check-spares-eco` | the spare cells of each level's final database against the plan and their placement, the top's used ones against the patch tables |
| `make picture-spares-mme picture-eco-mme` | the south half of the top's head with the spare cells marked; the change's corner with the used spares marked |
| `make signoff` | every level from a clean checkout to GDS, the whole sign-off of each, then the own checks (`RELEASE=1` applies the release bars) |
| `make reset-check reset-check-netlist reset-check-two-state reset-check-mutants` | the reset check on the patched RTL and the ECO netlist, release 1.2 as the bad input, from random starts, and on the patch's mutants |
| `make scan-check-eco flat-timing` | scan shift through every chain by the ECO's chain list, flat timing of the top with all partition copies |
| `make mode-switch` | the stages' shift reading against a session with the shift constraints alone, on both levels' final databases |
| `make handoff` | GDS, netlists, DEF, SPEF at three corners, each mode's constraints with the budgets as numbers, the partition's LEF and Liberty views, the set-up script and lists, and a manifest, in build/handoff |
| `make correlation` | the flow's timing reading of both final databases, for comparison with sign-off's |
| `make congestion-mme` | the routing demand map of the placed top |
| `make model` | the Murphi models (outside CI, about five minutes) |

doc/ holds the Enfield-MME specification, with its floorplan and clocking, the interface document (ports,
registers and the outcome wherever requests meet), the design review table with the test or run that covers
each finding, and the integration notes. runs/ holds the run table and the records of the runs that decided
something.
