# Enfield-MME

Enfield-MME is the design-memory model engine of an emulator compute chip. Four processor clusters send it
read and write requests for up to 32 user memories. A descriptor table, loaded over the chip's configuration
ring, maps each memory onto eight bank partitions of four 256 x 64 SRAMs. An issue loop keeps each memory's
declared port order within an emulation step, and read data returns to the clusters in step order, four
requests per cycle. The block is built in ASAP7 with RVT and LVT cells only, as a top level `mme` that holds
the hardened partition `mme_bank` eight times.

Three releases share one function at the pins, one outline and one set of top-level pins:

- Release 2.1 (this commit's build): the 900 MHz grade (1.111 ns) with a clock gate in front of each SRAM,
  laid out afresh at both levels as a drop-in for release 2.0, with 31% less power at the workload.
- Release 2.0 (tag v2.0): the first 900 MHz grade. A clone at v2.0 still builds its databases byte for byte
  (run record Release 2.1).
- Release 1.3 (tag v1.3): the 800 MHz engine of the current chip. A clone at v1.3 built its databases byte for
  byte in run record Release 2.0; any later change to it starts from that tag.

![Routed release 2.1 top level: west head, two rows of four partitions around the spine](doc/layout.png)

## Targets and results

Figures are from the whole sign-off of the working build of commit 5cbd90a (`make signoff
SIGNOFF_ARGS=--record`, 8 threads), which recorded runs/signoff.csv and passed at both levels, and from the own
checks on the same databases (run record Release 2.1). Power figures rest on the SRAM's typical-only view and
are estimates. The release run of `make signoff RELEASE=1` from a clean checkout of commit
1acca2d, tagged v2.1, with an empty build folder, built the same databases byte for byte (GDS equal in
content) and gave SIGNOFF PASS at both levels under the release bars, the goals and the record check
included, and the own checks passed, in 2 h 5 min at 8 threads with a peak of 10.6 GB (run record Release
2.1). Later commits change documents and the hand-off's file list only.

| target (the specification's) | limit | `mme_bank` | `mme` | source |
|---|---|---|---|---|
| core clock, setup slack at SS with 5% OCV | 900 MHz (goal `period_ns` at most 1.111), slack >= 0 | +30.8 ps | +2.2 ps | sign-off, slack and goals |
| hold slack at FF (and SS, TT) | >= 0 | +7.4 ps | +10.7 ps | sign-off, slack |
| configuration clock, scan shift | 400 MHz, 100 MHz | (none), met | met, met | sign-off, slack |
| uncertainty, port budgets, 5% derates | 35/10 ps, 500/560/1,250 ps | met | met | sign-off, sdc |
| power at the workload (goal `power_mw`) | 19.4 mW (partition), 172.9 mW (top, 75% of release 2.0) | 17.7 mW | 159.2 mW | sign-off, power and goals |
| standard cells' own power at the workload | release 2.0's: 4.41 mW, 17.62 mW | 4.20 mW | 17.43 mW | sign-off, `power_mw` less `macro_power_mw` |
| standard-cell leakage at SS, LVT cells | release 2.0's: 59.6 uW, 165.5 uW | 57.7 uW, 707 (3.42% of area) | 158.7 uW, 2,974 (10.57% of area) | own count, `make vt-report-LEVEL` |
| idle power after configuration (own figure, no target) | (none) | 2.29 mW (14.29 mW with 4 x 3 mW) | 22.58 mW (118.58 mW with 32 x 3 mW) | `make idle-power-mme` |
| SLVT instances | 0 | 0 of 66,700 | 0 of 127,426 | own SLVT count on the final netlists and DEFs |
| outline (goal) and top pins | release 1.3's | 112.32 x 104.76 um | 499.824 x 234.36 um; 818 pins equal to release 1.3's | sign-off, goals; own pin check |
| partition utilization | 56% | 58.3% | (none) | sign-off, placement |
| plain channels between partitions | <= 10 um | (none) | 4.32 um | floorplan check |
| static IR drop per rail (0.5% partition, 1.5% top) | 2% in all | 0.18% (1.24 mV) | 0.92% (6.47 mV) | sign-off, ir |
| static IR drop with the SRAMs at 3.375 mW (own estimate; bound) | 0.5%, 1.5% | 0.19%; 0.20% | 1.00%; 1.04% | own estimate from sign-off's drop and power |
| spare cells, every standard cell within 30 um of a group | 1 to 2% of the standard-cell area | 21 groups, 378 cells, 1.28% | 46 groups, 828 cells, 1.84%; none in use | floorplan and spare checks |
| read latency without contention | <= 12 cycles (the testbench holds 9) | 9 | 9 | testbench, +test=latency |
| sustained rate, interleaved traffic | >= 3.95 requests per cycle | 3.999 | 3.999 | testbench, +test=workload |
| scan chain lengths within one partition | within 10% | 1,280 to 1,281 (0.1%) | core chains 5,932 to 5,933 with the partition's | scan shift simulation |
| sign-off verdict | SIGNOFF PASS | SIGNOFF PASS | SIGNOFF PASS | working build and release run of 1acca2d (tag v2.1) |

Against release 2.0 (working build of 55e2eac): setup +26.2 and +4.4 ps, hold +7.0 and +10.9 ps, power 26.6
and 230.6 mW, drop 0.18% and 1.28%, idle power 11.98 mW and 100.14 mW without the 3 mW per SRAM (our own
figure on its release build). Each partition's SRAMs now draw 1.52 mW at the workload from their own view
against 10.21 mW: SRAM 0 is enabled in 40.7% of the cycles and SRAMs 1 to 3 never. The integration notes give
2.1 against 2.0 in full.

## What is closed and what is open

Closed:

- Release 2.1: each SRAM's clock pin is fed by its own clock gate, enabled by the SRAM's registered enable,
  and a clock buffer beside the pin (Enfield-MME specification, section Power at 900 MHz). Power at the
  workload fell from 26.6 to 17.7 mW in the partition and from 230.6 to 159.2 mW at the top, under
  both goals, with the standard cells' own power and leakage below release 2.0's at both levels. The
  testbench is unchanged and passes, with 9 cycles per uncontended read.
- The tree stage builds the tree with the gates off the net, hangs each gate where its SRAM is clocked nearest
  the registers' mean, and fails on an SRAM clock pin that is not behind a gate and buffer of its own. The
  partition's flow writes the registers' mean arrival beside its views, and the top's trunk, and the chip,
  balance to it (design review H2 and H3).
- The rule for the SRAM's read word between enables holds under all testbench runs with assertions in every
  bank, and its two mutants fail it (`make sram-read-rule sram-read-rule-mutant`).
- Closure: the ECO stage repairs setup on the extraction (the first 2.1 top read -3.1 ps at sign-off), the top's
  leakage recovery keeps 4 ps of setup where it kept 15, and the partition's stages time the offers against
  840 ps, which took the top's standard-cell leakage at SS from 187.4 uW to 174.0 uW and then 158.7 uW
  (design review H7 to H9, run record Release 2.1).
- The power breakdown of release 2.0 (run record Release 2.1: power breakdown, `make power-breakdown-LEVEL`)
  and the idle power figure of both releases (`make idle-power-mme`).
- The own checks on the working build's databases: no SLVT cell; the floorplan and spare checks, with each SRAM's gate and buffer held and the
  share at 1.28% and 1.84% (bad inputs fail); the top's 818 pins and die equal to release 1.3's; the reset
  check at the 2.25 ratio on the RTL and the final top netlist with its two-state runs and mutants; scan shift
  through every chain; the mode switch; flat timing of the top with all eight partitions on sign-off's
  parasitics, +6.8 ps of setup and +7.4 ps of hold on register paths; the SRAM read rule and its mutants; idle
  power at both levels.
- Release 2.0 rebuilt from its tag: a clone at v2.0 ran `make layout` at 8 threads, and its synthesized and
  final netlists, final DEFs, the partition's LEF and three Liberty views equal those of release 2.0's release
  run byte for byte, its GDS files equal in content (run record Release 2.1).
- CI (`.ci/run`, which runs `make ci`): a clean clone of 1acca2d with an empty HOME passed in 20 min 21 s at 6 threads while the release
  run shared the machine (exit 0); a clone of 5cbd90a passed in 19 min 33 s beside the working build's
  sign-off.
- Earlier closures stand: the 900 MHz grade (release 2.0), spare cells on both levels (release 1.2) with the
  metal-only ECO stage kept as the procedure for a later change (release 1.3), the ring node of release 1.1,
  the queue at depth 19 with one-hot pointers.

Open:

- The top closes with +2.2 ps of setup at sign-off (the offers of the far columns `u_bank3` and `u_bank7` into the return registers in the head; the next class, the request ports' score registers, has +135 ps). The flow's extraction still reads
  some classes of long path differently from sign-off's; the return registers' 20 ps guard band covers the
  class that it reads optimistically, and the gap is measured, not cured.
- Flat timing's port paths, which it reports outside its verdict, read -5.0 ps at SS (`req3_valid` into
  `u_req_port3.ready_q`, through three hold cells), where release 2.0 read +59.0 ps. Flat, a budget counts
  from the mean arrival of every register with the partitions' (578 ps), where sign-off's port check counts
  from the top's own registers (498.6 ps) and passed. The cause of the larger gap was not looked into.
- The partition's lane registers load every cycle and take 0.70 mW at the workload; a gate on them would save
  about 0.5 mW a partition. It was left for a later release, since the SRAM gating met the targets.
- SRAM 3's clock lies 0.5 ps before the partition's earliest register at FF; the views' stage holds the SRAM
  clocks within 30 ps of the registers' mean, not inside their range.
- The SRAM has only a typical timing view, derated in every corner, and an abstract, so timing, power and
  drop figures that rest on it are estimates. Sign-off counts each SRAM at 3 mW, the 800 MHz figure, whatever
  its activity; the 900 MHz drop beside it is our own estimate (design review G8).
- `scan_en` and `test_mode` are held by case analysis in both modes, so no mode times their change between
  shift and capture (design review G9); only their slew and load are checked.
- When a core reset ends while the configuration reset is still seen, a header taken before both resets and
  still pending is not written; no reset check case overlaps the two resets in operation.
- Known weaknesses: the engine never holds more than 18 of the 19 queue entries, so no testbench run fills
  the queue. Mutants of the reset terms of entry clock gates and of an inverted gate clock survive and are
  judged unreachable, and a write released early by a wrong read index is not sent on purpose by any run (the
  mutants record). The SRAM read rule compares words, so a wrong-cycle use whose stale word equals the fresh
  one is not seen. The Murphi models leave out resets, the ring, descriptor rewrites and more than two
  clusters.

## Using it

Synthesis, place and route, simulation and equivalence run through the tools named in
[tools/](tools/), whose notes also give their versions. Open tools do the rest: Verilator,
OpenROAD and OpenSTA, KLayout, rumur and Python 3.11. The installed sign-off command `signoff` judges
both levels and is a tool the project needs; only its SIGNOFF PASS counts as signed off.

| command | what it does |
|---|---|
| `make ci` | the test command that CI runs: sign-off's design, bench, mutant and coverage checks at both levels, the four-state reset check with its two-state run, the partition through placement, equivalence of the placed partition with its RTL, sign-off's early checks of both levels, the floorplan and spare checks with their bad inputs |
| `make bench` | every testbench run in Verilator (`make bench-sim` in the four-state simulator) |
| `make layout` | both levels to GDS at 1.111 ns, with the SRAM clock gates' buffers in the tree stage, the leakage recovery stage between routing and the ECO stage, pictures, and the partition's abstract and timing views with the registers' mean clock arrival |
| `make signoff` | every level from a clean checkout to GDS, the whole sign-off of each, then the own checks (`RELEASE=1` applies the release bars) |
| `make check-floorplan check-spares check-spares-top` | the placed databases against the floorplan and scan targets, and the spare cells of each level's final database against the plan, their placement and the 1 to 2% share |
| `make check-pins` | the top's pins and die area against release 1.3's final DEF, by the table eco/release-1.3-top-pins.csv |
| `make reset-check reset-check-netlist reset-check-two-state reset-check-mutants` | the reset check on the RTL and the final top netlist at the 2.25 clock ratio, release 1.2's crossing as the bad input, from random starts, and on mutants of the crossing |
| `make scan-check flat-timing` | scan shift through every chain of both levels, flat timing of the top with all partition copies |
| `make mode-switch` | the stages' shift reading against a session with the shift constraints alone, on both levels' final databases |
| `make path-classes-LEVEL CLASS_STAGE=STAGE` | the worst setup path of each class of a level on a stage's database, on the stage's or sign-off's extraction (`CLASS_SPEF`) |
| `make power-breakdown-LEVEL idle-power-mme sram-read-rule` | sign-off's power of a level by instance group with each SRAM's enable rate; the idle power of both levels; the testbench with the SRAM read rule bound into every bank (`sram-read-rule-mutant` runs its mutants) |
| `make vt-report-LEVEL register-slack-LEVEL` | LVT cells and standard-cell leakage of a final database (`VT_DIR` names another build's), and the register paths' setup slack quantiles |
| `make correlation` | the flow's timing reading of both final databases, for comparison with sign-off's |
| `make handoff` | GDS, netlists, DEF, SPEF at three corners, each mode's constraints with the budgets as numbers, the partition's LEF and Liberty views, the set-up script and lists, and a manifest, in build/handoff |
| `make metal-eco` | the metal-only ECO stage of release 1.3, kept as the procedure for a later change on this base; it stops until a patch and tables are given |
| `make picture-spares-mme congestion-mme` | the south half of the top's head with the spare cells marked; the routing demand map of the placed top |
| `make model` | the Murphi models (outside CI, about five minutes) |

doc/ holds the Enfield-MME specification, with its floorplan, clocking and speed grade, the interface
document (ports, registers and the outcome wherever requests meet), the design review table with the test or
run that covers each finding, and the integration notes. runs/ holds the run table and the records of the
runs that decided something.
