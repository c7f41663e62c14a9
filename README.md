# Enfield-MME

Enfield-MME is the design-memory model engine of an emulator compute chip. Four processor clusters send it
read and write requests for up to 32 user memories. A descriptor table, loaded over the chip's configuration
ring, maps each memory onto eight bank partitions of four 256 x 64 SRAMs. An issue loop keeps each memory's
declared port order within an emulation step, and read data returns to the clusters in step order, four
requests per cycle. The block is built in ASAP7 with RVT and LVT cells only, as a top level `mme` that holds
the hardened partition `mme_bank` eight times.

The releases share one outline and one set of top-level pins. A clone of main carries no tags, so each
release is also named by its commit:

- Release 2.3 (tag v2.3, commit f0144b1; this build): release 2.2 with the return pins driving 0 at the edge
  at which a core reset acts, the top laid out again on release 2.2's partition, and a hand-off that carries
  sign-off's parasitics. It is a drop-in for release 2.2; the one change at the pins is that reset edge.
- Release 2.2 (tag v2.2, commit 741da47): the 900 MHz grade (1.111 ns) of release 2.1, laid out afresh at both
  levels with `scan_en` timed in scan shift, the partition's timing views written for both modes, flat timing
  on sign-off's port reference and the reset check extended to overlapping resets.
- Release 2.1 (tag v2.1, commit 1acca2d): the 900 MHz grade with a clock gate in front of each SRAM. A clone
  of that commit rebuilt its databases and gave its sign-off timing figures again in run record Release 2.2.
- Release 2.0 (tag v2.0, commit cf791bf): the first 900 MHz grade.
- Release 1.3 (tag v1.3, commit d581bd3): the 800 MHz engine of the current chip. It keeps its constraints,
  which hold `scan_en` by case analysis in both modes, so no mode of it times `scan_en`'s change between shift
  and capture. A later change to it takes the constraints of release 2.2. Earlier tags: v1.2 (cb76da6), v1.1
  (f620c9f), v1.0 (5163479).

![Routed release 2.3 top level: west head, two rows of four partitions around the spine](doc/layout.png)

## Targets and results

Figures are from the whole sign-off of the working build of commit 0e1e04d (`make signoff
SIGNOFF_ARGS=--record`, 8 threads), which recorded runs/signoff.csv (commit f0144b1, tagged v2.3) and passed at
both levels, and from the own checks on the same databases (run record Release 2.3). The partition is release
2.2's, rebuilt byte for byte, so its figures are release 2.2's. Power figures rest on the SRAM's typical-only
view and are estimates. The release run of `make signoff RELEASE=1` from a clean checkout of commit f0144b1,
tagged v2.3, with an empty build folder, built the same databases byte for byte (GDS equal in content) and gave
SIGNOFF PASS at both levels under the release bars, the goals and the record check included, and the own
checks passed with the same figures, in 1 h 4 min at 8 threads with a largest process of 11.5 GB; its
`make handoff-views` collected 40 files with sign-off's parasitics (run record Release 2.3). Later commits
change documents and one comment in the top's constraints (commit b5d080c). From that commit the working
build's top layout came out byte for byte as before (GDS equal in content), its whole sign-off (`make signoff`,
8 threads, 53 min) gave SIGNOFF PASS at both levels with the same figures and the own checks passed, and
`.ci/run` on a clean clone passed in 12 min 26 s (run record Release 2.3, section After the tag).

| target (the specification's) | limit | `mme_bank` | `mme` | source |
|---|---|---|---|---|
| core clock, setup slack at SS with 5% OCV | 900 MHz (goal `period_ns` at most 1.111), slack >= 0 | +32.4 ps | +10.0 ps | sign-off, slack and goals |
| hold slack at FF (and SS, TT), both modes | >= 0 | +6.7 ps | +10.0 ps | sign-off, slack |
| configuration clock, scan shift | 400 MHz, 100 MHz | (none), met | met, met | sign-off, slack |
| `scan_en` in shift, setup at SS, hold at SS, TT, FF (own figure on sign-off's parasitics) | >= 0 | +6,858 ps; +52.0, +29.1, +12.5 ps | +4,694 ps; +158.0, +101.3, +67.2 ps (`cfg_clk`), +66.9, +35.2, +18.1 ps (`clk`) | `make scan-enable-LEVEL` |
| uncertainty, port budgets, 5% derates | 35/10 ps, 500/560/1,250 ps | met | met | sign-off, sdc |
| return pins 0 while their valid is 0, also at a core reset's edge | every judged `clk` edge | (none) | met | locked testbench, `core_reset` and every run |
| power at the workload (goal `power_mw`) | 19.4 mW (partition), 172.9 mW (top) | 17.7 mW | 159.1 mW | sign-off, power and goals |
| standard-cell leakage at SS, LVT cells | release 2.0's: 59.6 uW, 165.5 uW | 58.1 uW, 695 (3.45% of area) | 152.5 uW, 3,659 (11.53% of area) | own count, `make vt-report-LEVEL` |
| SLVT instances | 0 | 0 of 66,585 | 0 of 125,220 | own SLVT count on the final netlists and DEFs |
| outline (goal) and top pins | release 1.3's | 112.32 x 104.76 um | 499.824 x 234.36 um; 818 pins equal to release 1.3's | sign-off, goals; own pin check |
| plain channels between partitions | <= 10 um | (none) | 4.32 um | floorplan check |
| static IR drop per rail (0.5% partition, 1.5% top) | 2% in all | 0.18% (1.24 mV) | 0.96% (6.74 mV) | sign-off, ir |
| static IR drop with the SRAMs at 3.375 mW (own estimate; bound) | 0.5%, 1.5% | 0.19%; 0.20% | 1.04%; 1.08% | own estimate from sign-off's drop and power |
| spare cells, every standard cell within 30 um of a group | 1 to 2% of the standard-cell area | 21 groups, 378 cells, 1.27% | 44 groups, 792 cells, 1.79%; none in use | floorplan and spare checks |
| read latency without contention | <= 12 cycles (the testbench holds 9) | 9 | 9 | testbench, +test=latency |
| sustained rate, interleaved traffic | >= 3.95 requests per cycle | 3.999 | 3.999 | testbench, +test=workload |
| scan chain lengths within one partition | within 10% | 1,280 to 1,281 (0.1%) | core chains 5,932 to 5,933 with the partition's | scan shift simulation |
| flat timing of the top with all partitions, register and port paths, both modes | >= 0 | (none) | registers +11.9 ps setup, +6.7 ps hold; ports +15.4 and +11.9 ps in `func`, +4,717 and +11.9 ps in `shift` | `make flat-timing` on sign-off's parasitics |
| sign-off verdict | SIGNOFF PASS | SIGNOFF PASS | SIGNOFF PASS | working build and release run of f0144b1 (tag v2.3) |

Against release 2.2 (its working build of a2789e1): the top's setup +8.3 ps, hold +10.3 ps, power 159.2 mW,
leakage 160.1 uW with 3,123 LVT cells (10.54%), drop 0.92%; the top's worst setup path is still a take, now
into `u_bank4`. The top's port paths in flat timing lost margin (+75.4 to +15.4 ps in `func`, on `req1_valid`
into its port's ready register), a move of the new layout within the budget.

## What is closed and what is open

Closed:

- Release 2.3: the return pins drive 0 at the edge at which a core reset acts. The result registers now clear
  with their valid bit on that edge (`if (rst) result_q <= '0`). The locked testbench checks at every judged
  `clk` edge that the return pins are 0 while their valid is 0; its `core_reset` run failed on release 2.2's
  RTL (12 errors) and passes, with every other run, on this one (run record Release 2.3). The ring output's
  data is undefined while its valid is low, so no other output register needed it.
- The hand-off carries sign-off's parasitics of each corner, the extraction that the release was signed off
  on, and `make handoff` runs the whole sign-off first. The copy stops unless sign-off's report of the level
  gives SIGNOFF PASS on the delivered DEF (`make handoff-parasitics-bad-input` gives it another DEF, and it
  stops). The integration notes say so, and give the clocks' arrivals of this release at three corners.
- The top's ECO stage reads the slew and load limits again after its own routing and repairs what its
  rerouting broke (one lane net grew from 111 to 271 um and read 351 ps against 320 ps at sign-off), and it
  alone holds the partitions' clock pins 10 ps tighter, since sign-off read one take 4.5 ps short where the
  stage read +2.2 ps.
- The specification's issuing rule binds each declared port of a memory to one cluster in every step; the
  ring, crossing, transfer and reset points of the interface that a reader had to guess are written out.
- Release 2.2: `scan_en` is timed in scan shift at both levels, with the shift budget against each domain's
  own reference, to every scan select, clock gate test enable and partition `scan_en` pin; `test_mode` stays
  held, with its reason. The top's ECO stage repairs `scan_en`'s hold on its tree (5 hold cells) and the
  head's chain into the partitions' scan inputs in shift (4). On release 2.1's layouts the same constraints
  read -31.3 ps (partition, SS) and -17.6 ps (top, FF) of `scan_en` hold. The SDC comments say exactly what
  each mode times (Enfield-MME specification, section Test modes; integration notes, section Test-mode
  timing).
- The partition's views are written with `scan_en` free and serve both modes. Written with it held at 0 from
  the same database, their 1,496 functional arcs are equal at every corner (`make view-arcs`, which fails on a
  view with one moved arc). The top's `func` removes the views' `scan_in` arcs by a false path with its proof;
  its endpoints otherwise equal release 2.1's.
- Flat timing takes every port budget from the top's own registers' mean, as sign-off does, and its port
  paths decide in both modes. Release 2.1's -5.0 ps on `req3_valid` was the reference alone: +41.4 ps on the
  top's own (run record Flat timing: port budgets against the top's own registers).
- The reset check overlaps the core and configuration resets in operation, in both orders of release, with a
  transfer pending, on the RTL (131 cases) and the final netlist (128) at the 2.25 clock ratio, and a new
  mutant fails only those cases (23 mutant runs, every mutant killed).
- The extraction gap was measured again by class at both levels, and the return registers' guard band set
  from it (28 ps); a shorter trunk repeater spacing cured most of the gap but broke closure (run record
  Release 2.2: flow and sign-off correlation by path class).
- SRAM clocks: the window stays 30 ps around the registers' mean. SRAM 3 at FF lay 0.5 ps before the earliest
  register in release 2.1; that is not a fault, because every SRAM path is timed at every corner by the views
  and sign-off (design review J4).
- Earlier closures stand: SRAM clock gating (release 2.1), the 900 MHz grade (release 2.0), spare cells
  (release 1.2) with the metal-only ECO stage kept as the procedure for a later change (release 1.3), the ring
  node of release 1.1, the queue at depth 19 with one-hot pointers.
- CI (`.ci/run`, which runs `make ci`): a clean clone of f0144b1 (tag v2.3) with an empty HOME passed in 12 min
  40 s at 6 threads while the release run shared the machine (exit 0). Its `lock` check read N/A there, since
  a clone outside the project's folder has no locked limits beside it.

Open:

- The interface's row for overlapping resets read "applied only if the core then sees the configuration side
  out of reset". Read as a promise for the order in which the configuration reset ends first, it fails on the
  RTL: the configuration reset clears the request while the core is in reset, so the transfer is dropped in
  both orders. Keeping it would also keep a request left by power-up. The row now states that outcome, and
  the cases check it; the first cases, which expected the transfer applied, failed 8 of 16 on the RTL and on
  release 2.1's netlist (run record Release 2.2).
- The return registers' extraction gap is covered by a guard band, not cured. It moves with the layout (20.6
  ps mean over the worst 20 endpoints on release 2.1, 8.7 ps on 2.2). The takes' gap is covered the same way,
  in the ECO stage alone (10 ps): on this top the stage reads the worst take at -7.6 ps with that band and
  +2.4 ps without it, and sign-off +10.0 ps.
- The engine has no at-speed capture mode; a chip that wants transition-fault test needs one.
- The partition's lane registers load every cycle and take 0.70 mW at the workload; a gate on them would save
  about 0.5 mW a partition.
- The SRAM has only a typical timing view, derated in every corner, and an abstract, so timing, power and
  drop figures that rest on it are estimates. Sign-off counts each SRAM at 3 mW, the 800 MHz figure, whatever
  its activity; the 900 MHz drop beside it is our own estimate (design review G8).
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
| `make reset-check reset-check-netlist reset-check-two-state reset-check-mutants` | the reset check on the RTL and the final top netlist at the 2.25 clock ratio, with both resets overlapping in operation in either order, release 1.2's crossing as the bad input, from random starts, and on mutants of the crossing and of the ports' reset |
| `make scan-check flat-timing` | scan shift through every chain of both levels, flat timing of the top with all partition copies, register and port paths in both modes, budgets from the top's own registers' mean |
| `make view-arcs view-arcs-against scan-enable-LEVEL` | the views' functional arcs with `scan_en` free and held (equal at every corner), the views against another build's (`VIEW_OLD_DIR`), and `scan_en`'s worst setup and hold in shift with its tree's hold cells |
| `make mode-switch` | the stages' shift reading against a session with the shift constraints alone, on both levels' final databases |
| `make path-classes-LEVEL CLASS_STAGE=STAGE` | the worst setup path of each class of a level on a stage's database, on the stage's or sign-off's extraction (`CLASS_SPEF`) |
| `make power-breakdown-LEVEL idle-power-mme sram-read-rule` | sign-off's power of a level by instance group with each SRAM's enable rate; the idle power of both levels; the testbench with the SRAM read rule bound into every bank (`sram-read-rule-mutant` runs its mutants) |
| `make vt-report-LEVEL register-slack-LEVEL` | LVT cells and standard-cell leakage of a final database (`VT_DIR` names another build's), and the register paths' setup slack quantiles |
| `make correlation` | the flow's timing reading of both final databases, for comparison with sign-off's |
| `make handoff` | the whole sign-off (`make signoff`), then GDS, netlists, DEF, sign-off's parasitics at three corners, each mode's constraints with the budgets as numbers, the partition's LEF and Liberty views, the set-up script and lists, and a manifest, in build/handoff; `make handoff-views` collects them from a sign-off run already there, and stops unless that run passed on the DEF delivered (`make handoff-parasitics-bad-input` gives it a DEF that sign-off did not judge) |
| `make metal-eco` | the metal-only ECO stage of release 1.3, kept as the procedure for a later change on this base; it stops until a patch and tables are given. Release 1.3's patch and tables, and the scripts that ran them on its base, are at commit d581bd3 (tag v1.3), outside the build and CI |
| `make picture-spares-mme congestion-mme` | the south half of the top's head with the spare cells marked; the routing demand map of the placed top |
| `make model` | the Murphi models (outside CI, about five minutes) |

doc/ holds the Enfield-MME specification, with its floorplan, clocking and speed grade, the interface
document (ports, registers and the outcome wherever requests meet), the design review table with the test or
run that covers each finding, and the integration notes. runs/ holds the run table and the records of the
runs that decided something.
