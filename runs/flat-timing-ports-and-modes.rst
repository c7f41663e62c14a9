Flat timing on register paths, and the mode check on what the stages act on
===========================================================================

The top is now the functional ECO on the release 1.0 top, followed by the timing ECO. Its final database is
``build/mme/final``. The partition is unchanged, and its ECO database is byte for byte the release one (DEF
and netlist). We changed two of our own checks and ran them on these databases.

Flat timing
-----------

The constraints set every port budget of ``clk`` against the register whose clock arrives nearest the mean
arrival of the registers. Sign-off times the top with the partitions as blocks, so that mean is taken over the
top's own registers. Flat timing links all eight copies, so the mean also takes in the partitions' 41,008
registers and the budgets stand on a register inside a partition. Every port path of ``clk`` is then timed
against another reference than the constraints are written for (run record Flat timing on sign-off's
parasitics, section The port paths at FF). ``cfg_clk`` reaches no partition register, so its reference is the
same in both.

Flat timing exists for the joined paths between the top and the partitions. Port paths are sign-off's at the
top, so the verdict now takes register paths only:

- The session puts every path from a data input of the top into a path group ``port_inputs`` and every path
  to an output into ``port_outputs``. A named group takes a path before its clock's group does.
- Setup and hold WNS and TNS are taken over the other groups (``clk``, ``cfg_clk``, asynchronous, path delay,
  gated clock). A negative figure there fails the check.
- The port groups' WNS and TNS are written beside them, with the reference pin of ``clk``, and the output
  gives the reason in one line. They never fail the check.
- The worst register path is also split by where it runs: inside the top, top to partition, partition to
  top, inside a copy, or from a copy back to itself through the top.

A sign-off run with ``--out`` has no level folder, so each level's sign-off folder can now be given alone
(``FLAT_SIGNOFF_DIR_mme`` and ``FLAT_SIGNOFF_DIR_mme_bank``, both ``FLAT_SIGNOFF_DIR/LEVEL`` by default). We ran

.. code-block:: text

    make flat-timing FLAT_PARASITICS=signoff FLAT_SIGNOFF_DIR_mme=build/signoff/top_partial \
        FLAT_SIGNOFF_DIR_mme_bank=<release build>/signoff/mme_bank

on ``build/mme/final`` and ``build/mme_bank/eco``. The top's extraction comes from a partial sign-off run of
the current top (groups from frozen to lvs, with parasitics and slack), which extracted the same DEF. The
partition's comes from the release sign-off run. Every driver was annotated. Four sessions ran side by side on
one thread each. The run took 12 min 56 s, and a first run of the same inputs gave the same figures in 11 min
1 s.

.. code-block:: text

    mode   corner check   WNS ps   TNS ps   in top  top>bank  bank>top  in bank     loop    ports  time s  result
    func   slow   setup     55.2      0.0     55.2     104.0      68.3    112.3        -     29.2     685  PASS
    func   fast   hold       7.6      0.0     10.6      14.8     108.0      7.6        -     -2.6     775  PASS
    shift  slow   setup    294.1      0.0    294.1    8854.0    8818.3   8862.3        -   7279.2     669  PASS
    shift  fast   hold       7.6      0.0     10.6      14.8     108.0      7.6        -     -2.6     771  PASS
    port paths, not in the verdict: linked flat, their budgets count from the mean clock arrival of every register, the partitions' included, where the top's constraints mean its own
      func   fast       -2.6 ps  TNS     -2.6  u_req_port2.ready_q$_SDFF_PP1_/QN -> req2_ready
                    clk reference pin u_bank1/u_retbuf.g_slot[10].stored_data[56]$_DFF_P_/CLK
    FLAT TIMING PASS

Sign-off's figures below are from the same partial run of the top, and for the partition from the release
run. Figures in ps.

.. list-table::
   :header-rows: 1

   * - paths
     - flat, verdict
     - flat, ports (listed)
     - sign-off
   * - top, func, setup SS
     - +55.2 (``u_return.g_port[0]`` to ``result_q[17]``)
     - +29.2 (``scan_in[3]``)
     - +55.2, same path (+80.9 from ``scan_in[3]``)
   * - top, func, hold FF
     - +10.6 (``u_cfg_node.held2_data[2]`` to ``[7]``)
     - -2.6 (``req2_ready``), 0.0 (``req1_ready``)
     - +10.6, same path (+57.6 at ``req2_ready``, +9.9 from ``ring_in_data[18]``)
   * - top to partitions, hold FF
     - +14.8
     - \-
     - not reported
   * - partitions to top, setup SS
     - +68.3
     - \-
     - +60.2 through the partition's timing view
   * - inside a partition, setup SS and hold FF
     - +112.3 and +7.6
     - \-
     - +112.3 and +7.6
   * - top, shift, setup SS
     - +294.1
     - +7279.2
     - +294.1

On register paths flat timing and sign-off agree wherever both report the same path. Under the former verdict,
which took every path, this run would have failed at -2.6 ps on ``req2_ready``. The hold from the top into the
partitions reads +14.8 ps, against +11.5 on the release databases (run record Flat timing on sign-off's
parasitics).

``ring_in_data[18]`` is a ``cfg_clk`` port and reads +9.9 ps in flat timing and at sign-off, since its
reference register is the same in both (``u_cfg_cdc.settle[2]``).

Mode check
----------

The clock tree stage repairs hold in shift up to its margin (``cts(hold_margin)``, 5 ps at both levels). The
ECO stage repairs slew and load limit violators and the ``scan_en`` tree in shift. Both read the shift
constraints over the functional ones, so the functional exceptions on the reset pins stay in force there. The
check used to fail on any difference between that reading and a clean shift reading. Its verdict now compares
exactly what the stages act on:

- limit violators (slew, capacitance and fanout)
- every hold endpoint under the margin, at each corner, with its slack (the worst over the path groups, as
  the repair reads it)
- the nets and pins of the ``scan_en`` tree, with load, fanout, logic value and slew

Every other difference is counted and the worst setup and hold ones are listed as differences no stage acts
on. A hold endpoint under the margin in either reading is judged above and not listed again.

``--sequence`` repeats either stage. ``eco`` reads the stage's SPEF files, as before. ``cts`` reads the
functional constraints before the tree and again behind it, estimates the wires from placement, reads shift
over them and estimates again, as the clock tree stage does. Its clean reading needs two things to match the
stage:

- The placement estimate depends on the clocks that the constraints define. Estimated before any constraints,
  ``scan_en`` nets read other loads (net1015 11.76 fF against 0.94 fF), and a first trial showed 7,581
  differences in the tree from that alone. The estimate now follows the constraints.
- The budgets' reference register is chosen when the constraints are read, and the stage reads shift behind
  its estimate. The clean reading is therefore read once more behind the estimate. Without this, 5,275
  endpoint slacks differed (the worst setup of ``clk`` by 8.0 ps).

.. list-table::
   :header-rows: 1

   * - database
     - sequence
     - limit violators
     - ``scan_en`` tree
     - hold under 5 ps, SS and FF
     - verdict
     - differences no stage acts on
     - time
   * - partition, ``build/mme_bank/eco``
     - eco
     - 0 and 0
     - 255 nets and 5,691 pins, equal
     - 0 and 0 in both
     - PASS
     - 0
     - 7 s
   * - top, ``build/mme/final``
     - eco
     - 0 and 0
     - 430 nets and 7,607 pins, equal
     - 0 and 0 in both
     - PASS
     - 18 (16 setup, 2 hold)
     - 9 s
   * - top, ``build/mme/cts``
     - cts
     - 0 and 0
     - 430 nets and 7,580 pins, equal
     - 0 and 0 in both
     - PASS
     - 18 (16 setup, 2 hold)
     - 7 s

``make mode-switch`` runs all three in 28 s, two sessions of one thread at a time. The former check failed on
the top's final database with 23 differences (10 s), and it could not time the clock tree database, which has
no SPEF. The 18 differences that remain listed are all on the reset pins, as on the release databases. The
worst on the final database:

.. code-block:: text

    endpoint max slow path delay core_rst_n_q1$_DFF_P_/D: only over func (-1679.88)
    endpoint max slow asynchronous u_core_reset_sync.stage2$_DFF_PN0_/RESETN: -1511.03 over func, 7677.66 in clean shift
    endpoint min fast cfg_clk cfg_rst_n_q1$_DFF_P_/D: 38.28 over func, 10.79 in clean shift
    endpoint min slow cfg_clk cfg_rst_n_q1$_DFF_P_/D: 89.44 over func, 40.63 in clean shift

At the clock tree stage's database the hidden hold path at ``cfg_rst_n_q1`` reads +13.25 ps at FF in the
clean reading. That is above the 5 ps margin, so the repair would have left it alone in either reading.

Bad inputs
----------

.. code-block:: text

    FLAT_CORE_PERIOD=1180, func at SS only (10 min 17 s)
        func   slow   setup    -14.8    -16.5    -14.8      34.0      -1.7     42.3        -    -40.8     617  FAIL
            setup slack -14.8 ps on a register path                            FLAT TIMING FAIL
    FLAT_SIGNOFF_DIR_mme without a parasitics folder
        signoff parasitics: build/timing_review2/parasitics/SS.spef missing or empty   FLAT TIMING FAIL
    tests/cases/mme_bank_scan_in_multicycle.sdc (MODE_SWITCH_SDC_mme_bank)
        hold under 5 ps fast lane_row[3]$_DFF_P_/SI: only over func (-9974.54)
        ... 8 differences the stages act on                                    MODE SWITCH FAIL

- A first flat run overlapped a rebuild of the top's ECO database and of its extraction. It failed on 12
  drivers without parasitics, 174 partly annotated drivers and a changed input. No figure of it is used.
- The new mode case adds a functional two-cycle setup path from the scan inputs without its hold line. Read
  over the functional constraints, shift checks hold at the first register of each of the four chains a whole
  shift cycle late, so the repair would pad them by about 10 ns.
- ``tests/cases/mme_bank_scan_in_false_path.sdc`` now passes, with 16 differences listed. Its hidden hold
  paths have 18.6 to 25.5 ps, above the margin, so no stage would act on them.

Not checked
-----------

- Flat timing at TT.
- Port paths of the top in flat timing. They are left to sign-off.
- A new sign-off run of the partition. Its DEF and netlist equal those of the release run whose extraction we
  read.
- The mode check on the partition's clock tree database and on either level's route database.
- The clock tree stage repaired hold before its detailed placement. Its saved database is after placement and
  mirroring, so the check reads that database rather than the state the repair saw. At the ECO stage the
  check reads the final extraction, not the start extraction on which the stage chose its limit violators.
