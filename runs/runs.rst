Runs
====

Each row is a run that decided something. Slacks are at the slow corner (SS, 0.63 V, 100 C) with 5% OCV
and the specification's uncertainty, from the flow's own reports unless the row says sign-off. Hold is at the
fast corner. A dash means the stage did not reach that figure.

.. list-table::
   :header-rows: 1
   :widths: 6 14 12 9 9 8 9 7 16 10

   * - run
     - level and change
     - stage reached
     - WNS (ps)
     - TNS (ps)
     - hold (ps)
     - overflow
     - DRC
     - area
     - record
   * - 1
     - both, first synthesis, ``QUEUE_DEPTH`` 16
     - synthesis
     - +2 (estimate)
     - 0
     - \-
     - \-
     - \-
     - bank 19,547 cells, 5,394 um2; top 26,219 cells
     - first-synthesis
   * - 2
     - ``mme_bank``, depth sweep 12 to 20
     - synthesis
     - +1 to +7 (estimate)
     - 0
     - \-
     - \-
     - \-
     - 17,197 to 23,119 cells
     - first-synthesis
   * - 3
     - ``mme_bank``, first layout, depth 19
     - detailed route
     - +50.9
     - 0
     - +6.0
     - 0
     - 0
     - 112.32 x 104.76 um, 57.1%
     - partition-first-layout
   * - 4
     - ``mme``, first layout, 12 um spine
     - detailed route, stopped
     - -132 (after tree)
     - -148,000
     - +0.9
     - 0 (5.3% of the die over detailed-route capacity)
     - 51,700 after 9 passes
     - 487.7 x 219.8 um
     - top-first-route
   * - 5
     - ``mme_bank``, first partial sign-off of run 3
     - sign-off, logic, timing, layout, decks
     - slack passed
     - \-
     - passed
     - \-
     - 0
     - \-
     - partition-first-signoff
   * - 6
     - ``mme_bank``, equivalence at depth 19 and 16
     - equivalence
     - \-
     - \-
     - \-
     - \-
     - \-
     - \-
     - queue-depth
   * - 7
     - both, first ECO
     - ECO
     - bank +33.8, top +34.6
     - 0
     - bank +10.2, top +7.2
     - \-
     - 0
     - bank 57.45%
     - eco-first
   * - 8
     - ``mme``, spine 12 to 21.6 um
     - global route, then detailed route
     - +26.9 (after the ECO)
     - 0
     - +7.2
     - 0
     - 0
     - 487.73 x 228.96 um
     - top-spine-routing
   * - 9
     - ``mme_bank``, whole sign-off of the final partition
     - sign-off, SIGNOFF PASS
     - +37.2
     - 0
     - +10.1
     - \-
     - 0 (deck)
     - 57.4%, 10,949 um2 core
     - partition-first-signoff
   * - 10
     - ``mme``, first whole sign-off
     - sign-off, six checks failed
     - +53.0
     - 0
     - +6.8
     - \-
     - 3 router markers
     - 111,670 um2 die
     - top-first-signoff
   * - 11
     - ``mme``, grid redesign for static drop
     - sign-off ir, grid, routing
     - \-
     - \-
     - \-
     - \-
     - 0
     - drop 4.6% to about 1.1%
     - top-ir-drop
   * - 12
     - ``mme``, hold into the partitions
     - sign-off slack
     - met
     - 0
     - -22 ps, then -0.2 ps
     - \-
     - 0
     - \-
     - top-first-signoff
   * - 13
     - both, clean-checkout ``make signoff`` of 30ce577
     - sign-off; partition PASS, top electrical only
     - bank +37.2, top +69.4
     - 0
     - bank +10.1, top +10.8
     - \-
     - 0 (deck)
     - top 111,670 um2 die
     - signoff-30ce577
   * - 14
     - ``mme``, slew on the scan_en tree
     - sign-off electrical
     - met
     - 0
     - met
     - \-
     - 0
     - \-
     - top-electrical
   * - 15
     - both, whole sign-off of 0806770
     - sign-off; partition PASS, top routing only
     - bank +37.1, top +80.1
     - 0
     - bank +10.1, top +10.2
     - \-
     - 3 markers (top)
     - top 111,670 um2 die
     - signoff-final
   * - 16
     - ``mme_bank``, one-hot queue pointers, depth 19
     - synthesis, equivalence, partition to ECO
     - +56 (route)
     - 0
     - +4.1
     - 0
     - 0
     - 22,376 cells, 57.9%
     - queue-depth-19
   * - 17
     - ``mme``, router markers of 0806770
     - routing check on the routed top
     - \-
     - \-
     - \-
     - \-
     - 2, then 0 after the mender
     - \-
     - top-routing-markers
   * - 18
     - both, flow and sign-off timing on the databases of 0806770
     - timing readings
     - top +62.9 (flow) against +80.1
     - 0
     - top +11.9 against +10.2
     - \-
     - \-
     - \-
     - flow-signoff-correlation
   * - 19
     - both, depth 19 at the frozen outlines, whole sign-off of 8a76033
     - sign-off; every design check passed, record and pending row failed
     - bank +38.2, top +55.2
     - 0
     - bank +6.1, top +10.8
     - 0
     - 0
     - 11,767 and 117,139 um2 die
     - signoff-depth19
   * - 20
     - both, release run of 5163479 from a clean checkout
     - sign-off under the release bars; SIGNOFF PASS at both levels
     - bank +38.2, top +55.2
     - 0
     - bank +6.1, top +10.8
     - 0
     - 0
     - 11,767 and 117,139 um2 die
     - release-1.0
   * - 21
     - ``mme``, directed ring runs on the 1.0 node
     - testbench; ``ring_cut``, ``ring_stray`` and ``ring`` fail
     - \-
     - \-
     - \-
     - \-
     - \-
     - \-
     - ring-node-faults
   * - 22
     - both, flat timing of the release databases on sign-off's parasitics, and the stages' shift reading
     - timing readings
     - flat +29.3 (sign-off SPEF) against +30.3 (flow SPEF)
     - 0
     - flat -2.6 against +2.7, at ``req2_ready``
     - \-
     - \-
     - \-
     - flat-timing-signoff-parasitics
   * - 23
     - both, flat timing judged on register paths and the mode check on what the stages act on, ECO top
     - timing readings; flat timing and the mode check pass
     - flat +55.2 on register paths (ports +29.2, listed)
     - 0
     - flat +7.6 on register paths (ports -2.6 at ``req2_ready``, listed)
     - \-
     - \-
     - \-
     - flat-timing-ports-and-modes
   * - 24
     - ``mme``, functional ECO of the ring node on the release 1.0 top (working build of 11dbb8e)
     - sign-off of every group but the testbench's and DRC; all pass, frozen included
     - +55.2 (sign-off)
     - 0
     - +9.9 (sign-off)
     - 0
     - 0
     - 231 cells added, 162 removed, 0 moved, 737 nets rerouted
     - top-functional-eco
   * - 25
     - both, release run of f620c9f from a clean checkout
     - sign-off under the release bars; SIGNOFF PASS at both levels, frozen included
     - bank +38.2, top +55.2
     - 0
     - bank +6.1, top +9.9
     - 0
     - 0
     - 11,767 and 117,139 um2 die
     - release-1.1
   * - 26
     - both, first layouts with spare cells, commits b75fe10 to 79781ab
     - detailed route; top ECO with 1,435 markers, then sign-off failing partition hold, top hold, slew and placement
     - top +10.9 to +86.1 (flow)
     - 0
     - bank -1.8, top -8.3 (sign-off)
     - 0
     - 1,435 to 0
     - top clk skew 163.3 ps with spares in no group, 24.8 ps in groups
     - release-1.2-base
   * - 27
     - both, new base with spare cells, working build of eb942a7
     - whole sign-off with ``--record``; SIGNOFF PASS at both levels
     - bank +43.3, top +49.0 (sign-off)
     - 0
     - bank +7.5, top +6.3 (sign-off)
     - 0
     - 0
     - 17 and 46 spare groups; 58.7% and 86.3%
     - release-1.2-base
   * - 28
     - both, release run of cb76da6 from a clean checkout
     - sign-off under the release bars; SIGNOFF PASS at both levels
     - bank +43.3, top +49.0
     - 0
     - bank +7.5, top +6.3
     - 0
     - 0
     - 11,767 and 117,139 um2 die; databases equal to row 27's
     - release-1.2
   * - 29
     - top, metal-only ECO on the rebuilt release 1.2 top, commits e9cac85 to ec9e7b0 (working tree)
     - metal ECO stage; hold of the unbounded new crossing, then the T2 synchronizer
     - +28.6 (flow)
     - 0
     - -360.3 in ``func``, -378.1 in ``shift`` (flow), then +7.2
     - 0
     - 0
     - 10 spares used, 0 cells changed
     - release-1.3-eco
   * - 30
     - both, release 1.3, working build of 6bf78f2
     - whole sign-off with ``--record``; SIGNOFF PASS at both levels, [frozen] at the top
     - bank +43.3, top +49.0 (sign-off)
     - 0
     - bank +7.5, top +6.2 (sign-off)
     - 0
     - 0
     - 24 nets changed, M1 to M4 and V1 to V3
     - release-1.3-eco
   * - 31
     - both, release run of d581bd3 from a clean checkout
     - sign-off under the release bars; SIGNOFF PASS at both levels, [frozen] at the top
     - bank +43.3, top +49.0
     - 0
     - bank +7.5, top +6.2
     - 0
     - 0
     - databases equal to row 30's; base equal to release 1.2's
     - release-1.3
   * - 32
     - both, release 2.0 trial at 1.111 ns on the release 1.3 floorplan, commit c236544
     - detailed route and ECO stage; ``signoff run --only timing``
     - bank +3.5, top -12.6 (flow); bank +5.0, top +7.2 (sign-off)
     - top -46.2 (flow)
     - bank +5.6, top +11.3 (flow); bank +4.3, top -2.4 (sign-off)
     - not recorded
     - not recorded
     - bank 22,448 cells, top 27,277 at synthesis
     - release-2.0-trial
   * - 33
     - both, attempt 1: chain-head flip-flops, trunk repeaters, leakage stage, skew floor, partition reset
       budget, repair price 10 at both levels
     - partition to sign-off timing; top detailed route stopped with about 150,000 markers
     - bank +26.3 (flow), +30.8 (sign-off)
     - \-
     - bank +7.8 (sign-off)
     - \-
     - top about 150,000 markers (8,717 buffers on the spine)
     - \-
     - release-2.0-closure
   * - 34
     - top, attempt 1b: stock repair price at the top, commit b1f2e77
     - ECO stage; ``signoff run --only timing``
     - -7.6 (flow), -0.7 (sign-off)
     - \-
     - +11.8 (flow), +10.9 (sign-off)
     - not recorded
     - not recorded
     - \-
     - release-2.0-closure
   * - 35
     - both, attempt 2: guard band on the return registers, partition spares on 22 um, commits d8b9401 and
       55e2eac
     - ECO stage; ``signoff run --only timing``
     - bank +26.6, top -4.5 (flow); bank +26.2, top +4.4 (sign-off)
     - top -6.2 (flow)
     - bank +5.9, top +11.5 (flow); bank +7.0, top +10.9 (sign-off)
     - not recorded
     - not recorded
     - bank 58.7%; top LVT logic 28.8% to 9.4% of logic area by the leakage stage
     - release-2.0-closure
   * - 36
     - both, working build of attempt 2 (commit 55e2eac), whole sign-off with ``--record``
     - SIGNOFF PASS at ``mme_bank``; at ``mme`` equiv and rtl failed on the 8 rewired first scan inputs of the
       partitions, which commit 9f35f82 holds; ``--only equiv`` and ``--only rtl`` then passed
     - bank +26.2, top +4.4 (sign-off)
     - 0
     - bank +7.0, top +10.9 (sign-off)
     - not recorded
     - 0
     - top 230.6 mW, drop 1.28%
     - release-2.0
   * - 37
     - both, release run of cf791bf (tag v2.0) from a clean checkout
     - sign-off under the release bars; SIGNOFF PASS at both levels, own checks pass
     - bank +26.2, top +4.4
     - 0
     - bank +7.0, top +10.9
     - not recorded
     - 0
     - databases equal to row 36's byte for byte
     - release-2.0
   * - 38
     - both, release 1.3 from a clean clone at tag v1.3
     - ``make layout`` at 4 threads, 12 min 4 s
     - \-
     - \-
     - \-
     - \-
     - \-
     - metal-only ECO DEF and netlist equal release 1.3's; base equal to release 1.2's ten files
     - release-2.0
   * - 39
     - partition, SRAM clock gates and their buffers, first layout (commit 64407b5)
     - sign-off timing, power and drop
     - +30.5 (sign-off)
     - 0
     - +6.1 (sign-off)
     - 0
     - 0
     - 17.67 mW at the workload
     - release-2.1
   * - 40
     - top, first 2.1 layout on row 39's views
     - sign-off timing: one end misses
     - -12.0 (flow), -3.1 (sign-off)
     - \-
     - +11.9
     - 0
     - 0
     - leakage at SS 187.4 uW
     - release-2.1
   * - 41
     - top, setup repair in the ECO stage (commit 5a42945)
     - sign-off timing, power and drop pass
     - +3.4 (flow)
     - 0
     - +11.9
     - 0
     - 0
     - 17.58 mW own cells, leakage 187.4 uW
     - release-2.1
   * - 42
     - top, leakage stage keeps 4 ps (commit 2f3acff)
     - ECO
     - +2.7 (flow)
     - 0
     - +11.9
     - 0
     - 0
     - leakage at SS 174.0 uW
     - release-2.1
   * - 43
     - both, the partition's offers timed against 840 ps (commit bb1d0a4)
     - ECO, views
     - bank +29.5, top +0.6 (flow)
     - 0
     - bank +7.8, top +11.8
     - 0
     - 0
     - leakage 57.7 and 158.7 uW
     - release-2.1
   * - 44
     - both, working build of row 43 (commit 5cbd90a), whole sign-off with ``--record``
     - SIGNOFF PASS at both levels, goals met
     - bank +30.8, top +2.2 (sign-off)
     - 0
     - bank +7.4, top +10.7 (sign-off)
     - not recorded
     - 0
     - power 17.7 and 159.2 mW
     - release-2.1
   * - 45
     - both, release 2.0 from a clean clone at tag v2.0
     - ``make layout`` at 8 threads, 15 min 25 s
     - \-
     - \-
     - \-
     - \-
     - \-
     - databases equal to release 2.0's release run byte for byte, GDS equal in content
     - release-2.1
   * - 46
     - both, release run of 1acca2d (tag v2.1) from a clean checkout
     - sign-off under the release bars; SIGNOFF PASS at both levels, own checks pass
     - bank +30.8, top +2.2
     - 0
     - bank +7.4, top +10.7
     - not recorded
     - 0
     - databases equal to row 44's byte for byte
     - release-2.1
   * - 47
     - both, release 2.1 from a clean clone of 1acca2d; new constraints tried on it
     - ``make layout`` 5 min; sign-off ``--only slack``
     - bank +30.8, top +2.2 (sign-off)
     - 0
     - bank +7.4, top +10.7 (sign-off)
     - not recorded
     - 0
     - release 2.1's figures; with the new constraints ``scan_en`` hold -31.3 (bank, SS) and -17.6 ps (top, FF)
     - release-2.2-test-modes
   * - 48
     - top, trunk repeaters every 40 um (trial on 2.1's build)
     - ECO stage, sign-off's extraction
     - -6.1 (flow), take -0.6 (sign-off)
     - -36.6
     - +11.3
     - not recorded
     - 0
     - offers' gap 9.0 ps mean, insertion +50 to 77 ps; not taken
     - release-2.2-correlation
   * - 49
     - both, first 2.2 layout, ``scan_en`` free in shift
     - sign-off ``--only slack`` at the top
     - bank +32.4, top +7.1 (sign-off)
     - 0
     - top shift -17.1 (sign-off)
     - not recorded
     - 0
     - ``scan_en`` hold at the head's late registers, 40 ends
     - release-2.2-test-modes
   * - 50
     - top, ``scan_en`` hold repaired on its tree in the ECO stage
     - sign-off slack, clocks, constrained, exceptions
     - +7.1 (sign-off)
     - 0
     - +10.6 (sign-off)
     - not recorded
     - 0
     - 5 hold cells
     - release-2.2-test-modes
   * - 51
     - top, guard band 28 ps; then the mode switch clears exceptions on partition pins and the ECO stage repairs shift hold into the scan inputs
     - sign-off ``--only slack``
     - +8.3 (sign-off)
     - 0
     - -0.7 into ``u_bank4/scan_in[0]``, then +10.3 (sign-off)
     - not recorded
     - 0
     - 4 hold cells on the scan inputs (319 with every partition input)
     - release-2.2-test-modes
   * - 52
     - both, working build of a2789e1
     - whole sign-off with ``--record``; own checks
     - bank +32.4, top +8.3 (sign-off)
     - 0
     - bank +6.7, top +10.3 (sign-off)
     - not recorded
     - 0
     - power 17.7 and 159.2 mW; leakage 58.1 and 160.1 uW
     - release-2.2
   * - 53
     - both, release run of 741da47 (tag v2.2) from a clean checkout
     - sign-off under the release bars; SIGNOFF PASS at both levels, own checks pass
     - bank +32.4, top +8.3
     - 0
     - bank +6.7, top +10.3
     - not recorded
     - 0
     - databases equal to row 52's byte for byte
     - release-2.2
   * - 54
     - top, return ports' reset as a clear of the columns' match
     - layout through the ECO stage
     - -63.8
     - -4,719
     - +9.1
     - 0
     - 0
     - not taken: the reset reached the takes
     - release-2.3
   * - 55
     - top, the reset on the result registers' load
     - layout through the ECO stage; sign-off ``--only slack,electrical``
     - +2.2; -4.5 (sign-off)
     - 0
     - +11.8
     - 0
     - 0
     - one slew miss at ``u_bank6/lane1_kind[0]`` (349.8 ps)
     - release-2.3
   * - 56
     - top, 10 ps on the partitions' clock pins from the tree stage on
     - layout through the ECO stage
     - -13.1 (with the band)
     - -39.1
     - +11.0
     - 0
     - 0
     - not taken
     - release-2.3
   * - 57
     - top, limit rounds after the ECO's routing
     - ECO stage; sign-off ``--only slack,electrical``
     - +2.2; -4.5 (sign-off)
     - 0
     - +11.8
     - 0
     - 0
     - electrical pass
     - release-2.3
   * - 58
     - top, limit rounds and an ECO setup margin of 10 ps
     - ECO stage
     - -1.3
     - -1.3
     - +11.8
     - 0
     - 0
     - not taken
     - release-2.3
   * - 59
     - top, limit rounds and 10 ps on the partitions' clock pins in the ECO stage alone
     - ECO stage; sign-off ``--only slack,electrical``
     - -7.6 (with the band); +10.0 (sign-off)
     - -32.2 (with the band)
     - +11.8; +10.0 (sign-off)
     - 0
     - 0
     - taken
     - release-2.3
   * - 60
     - both, working build of 0e1e04d
     - whole sign-off with ``--record``; own checks
     - bank +32.4, top +10.0 (sign-off)
     - 0
     - bank +6.7, top +10.0 (sign-off)
     - not recorded
     - 0
     - power 17.7 and 159.1 mW; leakage 58.1 and 152.5 uW
     - release-2.3
   * - 61
     - both, release run of f0144b1 (tag v2.3) from a clean checkout
     - sign-off under the release bars
     - bank +32.4, top +10.0
     - 0
     - bank +6.7, top +10.0
     - not recorded
     - 0
     - databases equal to row 60's byte for byte
     - release-2.3
   * - 62
     - top, working build of b5d080c (a comment in the top's constraints)
     - layout from synthesis through the ECO stage
     - -7.6 (with the band)
     - -32.2 (with the band)
     - +11.8
     - 0
     - 0
     - databases equal to row 60's byte for byte, GDS equal in content
     - release-2.3
   * - 63
     - both, working build of b5d080c
     - whole sign-off without ``--record``; own checks
     - bank +32.4, top +10.0 (sign-off)
     - 0
     - bank +6.7, top +10.0 (sign-off)
     - not recorded
     - 0
     - power 17.7 and 159.1 mW, as row 60
     - release-2.3
