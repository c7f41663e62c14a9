# Enfield-MME

Enfield-MME is the design-memory model engine of an emulator compute chip. Four processor clusters send it
read and write requests for up to 32 user memories. A descriptor table, loaded over the chip's configuration
ring, maps each memory onto eight bank partitions of four 256 x 64 SRAMs. An issue loop keeps each memory's
declared port order within an emulation step, and read data returns to the clusters in step order, four
requests per cycle. The block is built in ASAP7 with RVT and LVT cells only, as a top level `mme` that holds
the hardened partition `mme_bank` eight times.

Two speed grades share one function at the pins, one outline and one set of top-level pins:

- Release 2.0 (this commit's build): the 900 MHz speed grade (1.111 ns), laid out afresh at both levels from
  the release 1.3 RTL, for the next chip's processor array.
- Release 1.3 (tag v1.3): the 800 MHz engine of the current chip. A clone at v1.3 still builds release 1.3's
  databases byte for byte (run record Release 2.0); any later change to it starts from that tag.

![Routed release 2.0 top level: west head, two rows of four partitions around the spine](doc/layout.png)

## Targets and results

Figures are from the whole sign-off of the working build of commit 55e2eac (`make signoff
SIGNOFF_ARGS=--record`, 8 threads), which recorded runs/signoff.csv, and from the own checks on the same
databases. Its databases equal byte for byte those that `make layout` builds from commit 2c45d7a and later,
whose changes since 55e2eac move no cell or wire (run record Release 2.0). That sign-off passed at `mme_bank`;
at `mme` it failed equiv and rtl on the 8 first scan inputs of the partitions, which the layout rewires to the
new chain-head flip-flops, and passed both on the same databases once the configuration held those inputs with
`scan_en` (commit 9f35f82). The release run of `make signoff RELEASE=1` from a clean checkout of commit
cf791bf, tagged v2.0, with an empty build folder, built the same databases byte for byte (GDS equal in
content) and gave SIGNOFF PASS at both levels under the release bars, the period goals and the record check
included, and the own checks passed, in 1 h 53 min at 8 threads with a peak of 10.2 GB (run record Release
2.0).

| target (the specification's) | limit | `mme_bank` | `mme` | source |
|---|---|---|---|---|
| core clock, setup slack at SS with 5% OCV | 900 MHz (goal `period_ns` at most 1.111), slack >= 0 | +26.2 ps | +4.4 ps | sign-off, slack and goals |
| hold slack at FF (and SS, TT) | >= 0 | +7.0 ps | +10.9 ps | sign-off, slack |
| configuration clock, scan shift | 400 MHz, 100 MHz | (none), met | met, met | sign-off, slack |
| uncertainty, port budgets, 5% derates | 35/10 ps, 500/560/1,250 ps | met | met | sign-off, sdc |
| SLVT instances | 0 | 0 of 67,451 | 0 of 127,087 | own SLVT count on the final netlists and DEFs |
| outline (goal) and top pins | release 1.3's | 112.32 x 104.76 um | 499.824 x 234.36 um; 818 pins equal to release 1.3's | sign-off, goals; own pin check |
| partition utilization | 56% | 58.7% | (none) | sign-off, placement |
| plain channels between partitions | <= 10 um | (none) | 4.32 um | floorplan check |
| static IR drop per rail (0.5% partition, 1.5% top) | 2% in all | 0.18% (1.28 mV) | 1.28% (8.98 mV) | sign-off, ir |
| static IR drop with the SRAMs at 3.375 mW (own estimate; bound) | 0.5%, 1.5% | 0.20%; 0.21% | 1.41%; 1.44% | own estimate from sign-off's drop and power |
| spare cells, every standard cell within 30 um of a group | 1 to 2% of the standard-cell area | 21 groups, 378 cells, 1.26% | 44 groups, 792 cells, 1.73%; none in use | floorplan and spare checks |
| read latency without contention | <= 12 cycles (the testbench holds 9) | 9 | 9 | testbench, +test=latency |
| sustained rate, interleaved traffic | >= 3.95 requests per cycle | 3.999 | 3.999 | testbench, +test=workload |
| scan chain lengths within one partition | within 10% | 1,280 to 1,281 (0.1%) | core chains 5,932 to 5,933 with the partition's | scan shift simulation |
| cells at synthesis, against the planned size | 22,000 / 26,828 | 22,450 | 27,075 | sign-off, size |
| power at the workload (estimate, SRAM views typical only) | (none) | 26.6 mW | 230.6 mW | sign-off, power |
| LVT cells, standard-cell leakage at SS | LVT only where a path needs it | 936 (3.95% of area), 59.6 uW | 3,380 (11.26% of area), 165.5 uW | own count, `make vt-report-LEVEL` |
| sign-off verdict, under the release bars | SIGNOFF PASS | SIGNOFF PASS | SIGNOFF PASS | release run of cf791bf (tag v2.0) |

Against release 1.3 (800 MHz): setup +43.3 and +49.0 ps, hold +7.5 and +6.2 ps, power 25.1 and 217.0 mW,
drop 0.24% and 1.21%, and 1,040 and 11,007 LVT cells with 55.8 and 287.9 uW of standard-cell leakage (the
last two counted by `make vt-report-LEVEL` on a clone at v1.3). The integration notes give 2.0 against 1.3 in
full: clock arrivals, the partition's insertion and views, budgets, power and drop.

## What is closed and what is open

Closed:

- Release 2.0, the 900 MHz grade, at 1.111 ns at both levels with no change of the RTL and no added stage:
  the issue loop, the return loop and the credit returns close in one cycle by layout. The trial, three
  layout attempts and the release build are in run records Release 2.0 trial and Release 2.0 closure. Each
  core chain now starts at the head flip-flop beside its `scan_in` pin, the clock trunk has repeaters every
  80 um, the partition's reset budget moved 67 ps to the partition, and the return registers carry a 20 ps
  guard band in the flow for the extraction gap that run record Release 2.0 correlation measures.
- The period of 1.111 ns stands in every file that holds it (specification, section Speed grade 900 MHz,
  lists them): both constraint files and the crossings' bounds, the design files, the flow's settings, the
  partition's views, unit synthesis, the reset check's clock (ratio 2.25) and the period goals of both
  sign-off configurations.
- Leakage recovery (flow/leakage.tcl, run record Release 2.0 leakage recovery) swaps LVT logic to RVT where a
  path keeps 30 ps (partition) or 15 ps (top) of setup and the routing stage's hold margin at both corners,
  leaving spares, the clock network, registers and case-held cells alone: LVT logic 4.41% to 1.70% of the
  partition's logic area and 28.8% to 9.4% at the top, whose standard-cell leakage fell by 48%.
- The own checks on the working build's databases: no SLVT cell; the floorplan and spare checks with the
  share held to 1 to 2% (bad inputs at 0.96% and 0.66% fail); the top's pins, shapes, layers, order and die
  equal to release 1.3's (`make check-pins`, with four bad inputs); the four-state reset check at the 2.25
  ratio (56 sequences on the RTL and on the final top netlist, release 1.2's crossing failing its 8 in both),
  its two-state runs and 21 mutants (all killed); scan shift through every chain of both levels;
  the mode switch at both levels; and flat timing of the top with all eight partitions on sign-off's
  parasitics at 1.111 ns: +4.8 ps of setup (the take into `u_bank4`) and +7.1 ps of hold on register paths,
  +59.0 and +12.4 ps on port paths, where release 1.3 read +49.0 and +5.8 ps.
- Release 1.3 rebuilt from its tag: a clone at v1.3 ran `make layout` at 4 threads in 12 min 4 s. Its
  metal-only ECO DEF and netlist equal release 1.3's byte for byte (the SHA-256 that run record Release 1.3
  gives), and `make check-base` found its base equal to the ten files of the release 1.2 run (run record
  Release 2.0).
- CI (`.ci/run`, which runs `make ci`) passed on a clean clone of 8738dd9 with an empty HOME, alone on the
  machine, in 20 min 22 s at 6 threads with a peak of 2.2 GB (exit 0); a clone of 2c45d7a passed in 16 min
  57 s while the release layout shared the machine. Later commits change documents only.
- Earlier closures stand: spare cells on both levels (release 1.2) with the metal-only ECO stage kept as the
  procedure for a later change (release 1.3), the ring node of release 1.1, the queue at depth 19 with
  one-hot pointers, and the router's markers mended in the route and ECO stages.

Open:

- The top closes with +4.4 ps of setup at sign-off, on the take from a return register in the head into the
  far partition `u_bank4` across the spine; the next paths are the offers back (+17.8 ps) and the request
  ports' score registers. The flow reads the top at -4.5 ps on the same database, because its extraction reads
  some classes of long path differently from sign-off's; the guard band covers the one class where it reads
  optimistically, and the gap is measured, not cured.
- The SRAM has only a typical timing view, derated in every corner, and an abstract, so timing, power and
  drop figures that rest on it are estimates. Sign-off counts each SRAM at 3 mW, the 800 MHz figure; the
  900 MHz drop beside it is our own estimate (design review G8).
- `scan_en` and `test_mode` are held by case analysis in both modes, so no mode times their change between
  shift and capture (design review G9); only their slew and load are checked.
- When a core reset ends while the configuration reset is still seen, a header taken before both resets and
  still pending is not written; no reset check case overlaps the two resets in operation.
- Known weaknesses: the engine never holds more than 18 of the 19 queue entries, so no testbench run fills
  the queue. Mutants of the reset terms of entry clock gates and of an inverted gate clock survive and are
  judged unreachable, and a write released early by a wrong read index is not sent on purpose by any run (the
  mutants record). The Murphi models leave out resets, the ring, descriptor rewrites and more than two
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
| `make layout` | both levels to GDS at 1.111 ns, with the leakage recovery stage between routing and the ECO stage, pictures, and the partition's abstract and timing views |
| `make signoff` | every level from a clean checkout to GDS, the whole sign-off of each, then the own checks (`RELEASE=1` applies the release bars) |
| `make check-floorplan check-spares check-spares-top` | the placed databases against the floorplan and scan targets, and the spare cells of each level's final database against the plan, their placement and the 1 to 2% share |
| `make check-pins` | the top's pins and die area against release 1.3's final DEF, by the table eco/release-1.3-top-pins.csv |
| `make reset-check reset-check-netlist reset-check-two-state reset-check-mutants` | the reset check on the RTL and the final top netlist at the 2.25 clock ratio, release 1.2's crossing as the bad input, from random starts, and on mutants of the crossing |
| `make scan-check flat-timing` | scan shift through every chain of both levels, flat timing of the top with all partition copies |
| `make mode-switch` | the stages' shift reading against a session with the shift constraints alone, on both levels' final databases |
| `make path-classes-LEVEL CLASS_STAGE=STAGE` | the worst setup path of each class of a level on a stage's database, on the stage's or sign-off's extraction (`CLASS_SPEF`) |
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
