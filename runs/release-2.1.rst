Release 2.1
===========

Release 2.1 takes the 900 MHz grade's power at the workload down by a clock gate in front of each SRAM, laid
out afresh at both levels as a drop-in for release 2.0 (Enfield-MME specification, section Power at 900 MHz).
This record gives the SRAM clock in the tree stage, each closure step with its cause and fix, the working build
whose figures the README and runs/signoff.csv hold, release 2.0 rebuilt from its tag, and the release run.
The breakdown that came first is in run record Release 2.1: power breakdown. Every power figure rests on the
SRAM's typical-only view and is an estimate.

SRAM clock in the tree stage
----------------------------

The RTL of commit 64407b5 puts ``mme_clock_gate`` (ICGx1) in front of each SRAM. The tree stage adds a BUFx8
beside the macro's clock pin behind it, builds the tree with the gates' clock inputs off the net, and then
hangs each gate on the tree. Where it hangs decides the SRAM's clock arrival, and the stage was judged on the
placed partition (tree stage only, about 30 s a try) against the registers' range at SS:

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - gate's clock input on
     - registers (earliest to latest)
     - SRAM clocks
   * - input of the nearest buffer one level above the leaves
     - 224.2 to 248.7 ps
     - 245.7 to 255.1 ps, three of four late
   * - input of the nearest buffer two levels above the leaves
     - 225.7 to 265.5 ps
     - 212.2 to 237.6 ps, one early
   * - the tree buffer input within 50 um that clocks the SRAM nearest the registers' mean, each tried
     - 224.6 to 247.8 ps
     - 220.0 to 249.8 ps after repair, within 15 ps of the mean

Gate and buffer take 84 to 91 ps at SS, more than two tree levels, and the wire to a far net adds to it, so no
fixed level served. The stage now measures every candidate. The registers' spread is only 23 to 30 ps, so
the stage holds each SRAM clock within 30 ps of the registers' mean rather than inside their range, and the top
balances to the registers' mean that the views' stage writes, not to the mean of the views' earliest and
latest paths (design review H3).

Closure steps
-------------

The partition closed at its first layout (commit 64407b5): sign-off of its timing, power and drop gave
+30.5 ps of setup at SS, +6.1 ps of hold at FF and 17.67 mW at the workload. The top needed three steps.

1. First top, same commit. The flow's timer ended at -12.0 ps, guard bands included, on the request ports'
   score registers, and sign-off read one end at -3.1 ps::

       fail setup/func/SS: -0.003119 ns (at least 0), u_bank3/offer0_step[2] to
       u_return.g_port[0].result_q[50]$_DFF_P_/D; 1 of 16783 endpoints miss

   The routing stage repairs setup on global-route estimates, which read the top's return and take paths
   some 60 ps worse than the extraction (-74 ps against -12 ps), and it stops short of its target there. The
   ECO stage repaired hold, slew and port skew on the extraction but not setup. Fix (commit 5a42945): the ECO
   stage repairs setup on the extraction where a level sets a margin (2 ps at the top), a few cells at a time
   with no cell moved. It resized 20 cells, the flow ended at +3.4 ps, and sign-off's slack, power and drop
   then passed.
2. The top's standard-cell leakage at SS read 187.4 uW (``make vt-report-mme``) against release 2.0's 165.5 uW,
   with 919 LVT repair buffers against 558. Most sit on the offers into the return registers, which carry the
   20 ps guard band. The leakage stage kept 15 ps of setup in hand for the ECO's later changes, and no end
   below that margin may lose slack. Fix (commit 2f3acff): with the ECO stage now repairing setup after it,
   the stage keeps 4 ps. Leakage 174.0 uW, the flow +2.7 ps.
3. The partition's offers had left with 22 to 90 ps in hand against their 800 ps budget, so no stage held
   them, and the first 2.1 partition's clock-to-offer arcs at SS came out at 342.6 ps on average and up to
   403 ps, against 334.8 ps and 382 ps in release 2.0. Every ps of them is lost by the top's return and take
   paths. Fix (commit bb1d0a4): the partition's stages time the offers against 840 ps, sign-off still reads
   800 ps. The arcs came to 323.6 ps on average and at most 351 ps, the partition's own leakage fell from
   58.5 to 57.7 uW and its setup slack rose to +29.5 ps in the flow. The top's leakage stage then began at
   -23.4 ps and ended at 158.3 uW, and the ECO's setup repair took the flow from -21.9 ps to +0.6 ps. Final
   top: 158.7 uW, 2,974 LVT cells.

.. list-table:: Top, on the flow's timer and ``make vt-report-mme``
   :header-rows: 1
   :widths: 34 22 22 22

   * - step
     - setup after the ECO
     - hold after the ECO
     - standard-cell leakage at SS
   * - first top (64407b5)
     - -12.0 ps
     - +11.9 ps
     - 187.4 uW
   * - 1, ECO setup repair
     - +3.4 ps
     - +11.9 ps
     - 187.4 uW
   * - 2, leakage margin 4 ps
     - +2.7 ps
     - +11.9 ps
     - 174.0 uW
   * - 3, offers timed against 840 ps
     - +0.6 ps
     - +11.8 ps
     - 158.7 uW
   * - release 2.0
     - -4.5 ps
     - +11.5 ps
     - 165.5 uW

The take into the partition nearest the head was release 2.0's worst path. The column logic scans the columns
from east to west and column 0 takes only when no column further east matched, so the takes of ``u_bank0``
and ``u_bank4`` wait on every other column's offer. That order is the return order of the specification,
so it stays (design review H10). On the final top the flow reads the takes of column 0 at +6.0 to +11.2 ps
(``u_bank0``) and +16.3 to +54.7 ps (``u_bank4``), and those of ``u_bank5`` and ``u_bank7`` as low as +6.9 and
+9.7 ps, so column 0 is no longer the only tight one.

Working build
-------------

``make signoff SIGNOFF_ARGS=--record THREADS=8`` ran on commit 5cbd90a, whose databases ``make layout`` had built
at commit bb1d0a4 with the same inputs. Sign-off took about 17 min for the partition and 62 min for the top, most of it the top's DRC.

- ``mme_bank``: SIGNOFF PASS, 28 checks passed, the goals met (period 1.111 ns, power 17.7 mW against 19.4 mW).
- ``mme``: SIGNOFF PASS, 29 checks passed, the goals met (period 1.111 ns, power 159.2 mW against 172.9 mW).

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - figure (sign-off)
     - ``mme_bank``
     - ``mme``
   * - setup at SS, TT, FF (``func``)
     - +30.8, +132.3, +186.0 ps
     - +2.2, +219.1, +313.4 ps
   * - hold at SS, TT, FF (``func``)
     - +29.3, +18.6, +7.4 ps
     - +35.0, +21.3, +10.7 ps
   * - power at the workload, of it macros
     - 17.72 mW, 13.51 mW
     - 159.16 mW, 141.73 mW (the partitions)
   * - internal, switching, leakage
     - 3.10, 2.09, 0.52 mW
     - 8.45, 8.97, 0.014 mW
   * - clock, sequential, combinational
     - 0.91, 1.59, 1.71 mW
     - 2.44, 5.74, 9.25 mW
   * - static drop
     - 0.18% (1.24 mV)
     - 0.92% (6.47 mV)
   * - utilization, placed cells
     - 58.3%, 28,198
     - 86.2%, 41,727
   * - clock skew, port skew
     - 30.5 ps, 15.9 ps
     - 34.1 ps, 14.5 ps
   * - read latency, rate (testbench)
     - 9 cycles, 3.999 a cycle
     - 9 cycles, 3.999 a cycle

The top's worst setup paths are the offers of ``u_bank3`` and ``u_bank7`` into the return registers
(+2.2 to +6.0 ps). The flow read them at +0.6 ps and more with their 20 ps guard band, so sign-off's extraction
read them about 18 ps slower than the flow's, inside the guard band. The next class, the request ports' score
registers, has +135 ps.

Power by group at the partition (``make power-breakdown-mme_bank``, mW at the workload, estimate):

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - group
     - release 2.0
     - release 2.1
   * - SRAMs from their view (SRAM 0; each of SRAMs 1 to 3)
     - 10.21 (2.56; 2.55)
     - 1.52 (1.13; 0.13)
   * - the specification's 3 mW per SRAM
     - 12.00
     - 12.00
   * - clock network, gates and the SRAM clock buffers included
     - 0.91
     - 0.91
   * - lanes, queue, RMW, return buffer
     - 0.70, 0.24, 0.38, 0.34
     - 0.70, 0.24, 0.36, 0.29
   * - repair buffers, unnamed logic
     - 1.45, 0.39
     - 1.29, 0.41
   * - all
     - 26.62
     - 17.72

SRAM 0's clock pin now toggles 7.32e8 times a second, 40.7% of the clock's rate, which is its enable rate, and
SRAMs 1 to 3 see no edge. The four gates take 1.7 uW and the four buffers 5.8 uW.

Own checks of the working build
-------------------------------

- SLVT: 0 of 66,700 kit cell instances in the partition and 0 of 127,426 in the top, netlist and DEF alike.
- Floorplan and spares: 0 failed at both levels, placed and final. Each SRAM has a clock gate of its own at
  placement and a gate and buffer of its own beside its pin edge in the final DEF. Spare share 1.34% placed
  and 1.28% final in the partition (21 groups, 378 cells), 2.17% placed and 1.84% final at the top (46 groups,
  828 cells, none in use). Every bad input fails, among them ``spares_bank_sram_ungated``.
- Pins: the top's 818 pins equal release 1.3's table in set, direction, use, layers, position, orientation,
  shape and order, with the die area; the bad inputs fail.
- Reset check at the 2.25 ratio: RTL 115 as expected, final top netlist 112 as expected, with release 1.2's
  crossing failing its 8 in both; two-state and mutants as expected.
- Scan shift: the partition's 4 chains (1,280 and 1,281 flip-flops) and the top's 9 (core chains of 5,932
  and 5,933 with the partitions', the configuration chain of 180) shift every pattern.
- Mode switch: PASS at the partition and at the top after routing and after the tree.
- Flat timing of the top with all eight partitions on sign-off's parasitics: setup +6.8 ps at SS and hold
  +7.4 ps at FF on register paths, FLAT TIMING PASS. Its port paths, which it reports outside the verdict,
  read -5.0 ps at SS (``req3_valid`` into ``u_req_port3.ready_q``, through three hold cells) and +13.4 ps
  at FF, against +59.0 and +12.4 ps in release 2.0. Flat, a port budget counts from the mean arrival of
  every register, the partitions' included (578 ps at SS here), where sign-off's port check counts from the
  top's own registers (498.6 ps) and passed.
- SRAM read rule: all 19 testbench runs pass on the RTL with the assertions in every bank, and both mutants
  fail it.
- Idle power: the partition 2.29 mW (14.29 mW with 4 x 3 mW), with no SRAM clock edge in the
  window, the top's own cells 4.28 mW, the top 22.58 mW (118.58 mW with 32 x 3 mW); IDLE POWER PASS at both
  levels, with 0.43% and 4.84% of pins without activity, all of them still in the window.

Release 2.0 rebuilt from its tag
--------------------------------

A clean clone at v2.0 ran ``make layout abstract-mme_bank`` at 8 threads in 15 min 25 s, beside other runs.
Both synthesized netlists, both final DEFs and netlists, the partition's LEF and its three Liberty views equal
those of release 2.0's release run byte for byte (SHA-256), and both GDS files equal them in content
(``strmcmp``, exit 0); their bytes differ in the header's date. ``make vt-report-LEVEL`` on that clone gave
the release 2.0 leakage against which release 2.1 is held: 59.6 uW (936 LVT cells) and 165.5 uW (3,380).

Release run
-----------

``make signoff RELEASE=1 THREADS=8`` ran in a clean checkout of commit 1acca2d (tag v2.1) with an empty build
folder, with CI sharing the machine for its first 20 minutes. It ended with exit 0 in 2 h 5 min 9 s (layout about
10 min, the partition's sign-off about 17 min, the top's 67 min, the own checks about 32 min). The largest
process reached 10.6 GB.

- ``mme_bank``: SIGNOFF PASS under the release bars, 29 checks passed, goals 3 of 3 and the record check.
- ``mme``: SIGNOFF PASS under the release bars, 30 checks passed, the record check 17 of 17.
- Both synthesized netlists, both final DEFs and netlists, the partition's LEF, its three Liberty views and the
  three files of the registers' mean arrival equal the working build's byte for byte, and both GDS files
  equal them in content (``strmcmp``). Sign-off's figures equal the working build's: setup +30.8 and +2.2 ps,
  hold +7.4 and +10.7 ps, power 17.72 and 159.16 mW, drop 0.177% and 0.924%.
- The own checks passed with the working build's figures: SLVT 0, floorplan and spares (1.28% and 1.84%),
  pins, reset check, scan shift, mode switch, flat timing (+6.8 and +7.4 ps), the SRAM read rule with its
  mutants, idle power (2.29 and 22.58 mW).
- ``make handoff-views`` in the same checkout: 37 files, 788 MB, the manifest naming 1acca2d with a clean
  tree. From commit 37cf156 on the hand-off also holds the partition's three files of the registers' mean
  clock arrival.

CI
--

``.ci/run`` on a clean clone of 1acca2d with an empty HOME, at 6 threads while the release run shared the
machine: exit 0 in 20 min 21 s. A clone of 5cbd90a passed in 19 min 33 s beside the working build's sign-off.
