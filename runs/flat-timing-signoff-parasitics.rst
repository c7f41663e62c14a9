Flat timing on sign-off's parasitics
====================================

Flat timing links the top with all eight partition copies and times every copy under the partition's own
extraction. Until now it read the stages' SPEF files, so it repeated the flow's reading of the wires. It now
reads sign-off's extraction of each level by default (``FLAT_PARASITICS=signoff``). Sign-off extracts each
level once from the ECO stage's DEF and writes ``SS.spef``, ``TT.spef`` and ``FF.spef`` into the level's
``parasitics`` folder. Flat timing takes ``SS`` at the slow corner and ``FF`` at the fast one.

- ``FLAT_PARASITICS=flow`` reads the stage's ``LEVEL_slow.spef`` and ``LEVEL_fast.spef`` instead.
- There is no fallback between the two. A missing file, or a file whose header names another design, fails
  the check before any session starts. A SPEF of the right design but another layout fails the annotation
  check inside the session.
- The output lists, for each mode and corner, the SPEF file that each level was read from.
- ``make final-checks`` runs after sign-off, so it passes ``FLAT_PARASITICS=signoff`` and sign-off's folder.
- The target no longer depends on the route stage's database. It builds nothing and fails when an input is
  missing, so it can time databases kept outside the build folder. Its stage folders default to the ECO stage.

Runs
----

We timed the release 1.0 databases (ECO stage of both levels) and the release run's own sign-off folders,
passing the release build's stage, set-up and sign-off folders as ``FLAT_TOP_STAGE``, ``FLAT_BANK_STAGE``,
``FLAT_CELLS`` and ``FLAT_SIGNOFF_DIR``, once with each value of ``FLAT_PARASITICS``. Each run took four
sessions side by side on one thread each, 11 min 43 s (flow SPEF) and 12 min 24 s (sign-off SPEF). Sign-off was
not run again. Its figures below come from the release run (run record Release 1.0).

.. code-block:: text

    mode   corner check   WNS ps   TNS ps  top>bank  bank>top  in bank     loop  time s  result
    func   slow   setup     29.3      0.0     104.5      68.2    112.3        -     671  PASS
    func   fast   hold      -2.6     -2.6      11.5     108.0      7.6        -     744  FAIL
        hold slack -2.6 ps
    ...
    parasitics: signoff
      func   fast   mme       .../signoff/mme/parasitics/FF.spef
      func   fast   mme_bank  .../signoff/mme_bank/parasitics/FF.spef
    FLAT TIMING FAIL

The flow-SPEF run gives exactly the figures of the release run's own flat timing. Every driver was annotated
in both runs. In the table the top's figure is the worst path that is not wholly inside one copy, and the
partition's is the worst register-to-register path inside a copy (sign-off's own figure for the partition is
its worst register-to-register endpoint, since its overall worst is an input port path). Figures in ps.

.. list-table::
   :header-rows: 1

   * - level, mode, check
     - flat, flow SPEF
     - flat, sign-off SPEF
     - sign-off
   * - top, func, setup SS
     - +30.3 (port ``scan_in[3]``)
     - +29.3 (port ``scan_in[3]``)
     - +55.2 (+79.4 from ``scan_in[3]``)
   * - top, func, setup SS, ``u_return`` port 0 register path
     - +44.1
     - +55.2
     - +55.2
   * - top, func, hold FF
     - +2.7 (``req2_ready``)
     - -2.6 (``req2_ready``)
     - +10.8 (+58.3 at ``req2_ready``)
   * - top, shift, setup SS
     - +270.0
     - +294.4
     - +294.4
   * - top, shift, hold FF
     - +2.7 (``req2_ready``)
     - -2.6 (``req2_ready``)
     - +10.8
   * - top into the partitions, hold FF
     - +18.3
     - +11.5
     - not reported
   * - partition, func, setup SS
     - +97.9
     - +112.3
     - +112.3
   * - partition, func, hold FF
     - +7.8
     - +7.6
     - +7.6
   * - partition, shift, setup SS
     - +8847.9
     - +8862.3
     - +8862.3

On sign-off's parasitics, flat timing equals sign-off on every register-to-register path we could compare.
What stays different is on port paths, and that is not in the wires (next section). Hold from the top into
the partitions drops from +18.3 to +11.5 ps, which is the trunk that sign-off's extraction reads later at FF
(run record Flow and sign-off timing correlation). The drop of 6.8 ps is within the top's 12 ps hold margin.

With sign-off's parasitics the check fails on the release databases, at -2.6 ps on ``req2_ready`` and 0.0 ps
on ``req1_ready`` (both modes at FF). ``make signoff`` will therefore end with a failed own check until flat
timing takes the port budgets from the same reference as sign-off, or leaves port paths to sign-off.

The port paths at FF
--------------------

The release record compared flat timing's +2.7 ps on ``u_req_port2.ready_q`` to ``req2_ready`` with
sign-off's worst hold of +10.8 ps, which is another path (``u_desc_table`` entry 16 to entry 23). Sign-off
reads +58.3 ps on ``req2_ready`` itself (its slack table for func at FF), so the difference on that path is
55.6 ps with the flow's SPEF and 60.9 ps with its own.

The cause is the reference pin of the port budgets. The constraints set every port delay against the register
whose clock arrives nearest the mean arrival of the registers. Sign-off times the top with the partitions as
hardened blocks, so its mean is taken over the top's own registers. The flat session sources the same
constraints with all eight copies linked, so the mean also takes in the partitions' registers, which sit behind
the trunk and their own trees.

.. list-table::
   :header-rows: 1

   * - session
     - registers of ``clk`` (counted in our flat session)
     - mean arrival, FF
     - reference pin
     - its early arrival, FF
   * - sign-off, top alone
     - 6,484
     - 285.5
     - ``u_desc_table.g_entry[6].fields_q[12]``
     - 266.8
   * - flat, sign-off SPEF
     - 47,492 (41,008 in the partitions, mean 360.2)
     - 350.0
     - ``u_bank1/u_retbuf.g_slot[10].stored_data[36]``
     - 327.7

From our flat session on sign-off's SPEF:

.. code-block:: text

     263.97 ^ u_req_port2.ready_q$_SDFF_PP1_/CLK (SDFHx1_ASAP7_75t_R)
     335.12 ^ req2_ready (out)                      data arrival time
     327.72 ^ u_bank1/u_retbuf.g_slot[10].stored_data[36]$_DFF_P_/CLK
     337.72   data required time                    -2.60 slack (VIOLATED)

    with the output delay set against sign-off's reference pin
     266.84 ^ u_desc_table.g_entry[6].fields_q[12]$_DFF_P_/CLK
     276.84   data required time                    58.28 slack (MET)

The whole difference is the 60.9 ps between the two reference pins, and with sign-off's pin the flat session
gives sign-off's +58.28 ps. That rules out the rest:

- Both sessions propagate both clocks. The launch clock path is the same in both.
- The output delay is 0 ps for hold in both, and the uncertainty 10 ps.
- The path's nets read 0.70, 0.85 and 5.57 fF in sign-off's SPEF and 0.7, 0.9 and 5.7 fF in the flow's. The
  data arrives 1.1 ps earlier on sign-off's wires. Sign-off's extraction also clocks the chosen reference register
  4.2 ps later. Together these are the 5.3 ps between the two flat runs.

The same shift moves every input delay 61 ps later in the flat session, so flat setup from the inputs is
pessimistic by about that much (``scan_in[3]`` reads +29.3 flat against +79.4 at sign-off), and flat hold
from the inputs and setup to the outputs are optimistic by it. Sign-off counts the budgets from the
top's own registers, with the partitions as blocks, so its port figures are the ones the release was signed
off with.

Shift constraints read over the functional ones
-----------------------------------------------

The clock tree stage repairs hold, and the ECO stage finds and repairs slew and load limit violators, with
the shift constraints read over the functional ones after only the port delays are unset. The functional
exceptions therefore stay in force. ``make mode-switch`` loads each level's ECO database with its SPEF files and
the partition's timing views, as the stages do, in the program that runs the stages. In one session it reads
the shift constraints over the functional ones with the ECO stage's own procedure. In a second session it reads
the shift constraints alone. It compares clocks, limit violators (slew, capacitance, fanout), every net and pin
of the ``scan_en`` tree behind its buffers, the worst setup and hold slack of each path group and every
endpoint's slack, at both corners, and fails on any difference. The sessions take 5 to 10 s, and the whole
target 20 s for both levels. It runs in the stages' program rather than flat timing's, because in flat
timing's timer the constraints' helper refuses to unset a port delay that has a reference pin, so the stages'
sequence cannot run there. We ran it with the release build's folders passed as ``MODE_SWITCH_TOP_STAGE``,
``MODE_SWITCH_BANK_STAGE``, ``MODE_SWITCH_VIEWS`` and ``MODE_SWITCH_CELLS``.

On the release databases the partition shows no difference. The top shows 22, all on the reset pins:

.. code-block:: text

    check  corner group           over func ps   clean ps
    setup  fast   asynchronous        -1159.37    7827.77  differs
    setup  fast   path delay          -1242.41     759.41  differs
    setup  slow   asynchronous        -1510.98    7677.50  differs
    setup  slow   path delay          -1679.22     269.82  differs
    hold   fast   clk                    11.52      11.52
        endpoint min fast cfg_clk cfg_rst_n_q1$_DFF_P_/D: 39.15 over func, 13.26 in clean shift
    MODE SWITCH FAIL

- The functional ``set_max_delay 1250 -ignore_clock_latency`` from ``rst_n`` and ``cfg_rst_n`` stays in
  force. Against the shift input delay of 2000 ps it reads recovery at both reset synchronizers and setup at
  ``core_rst_n_q1`` and ``cfg_rst_n_q1`` 0.8 to 1.7 ns short, where they have 7.5 to 7.9 ns to spare.
- The functional hold false path from both reset pins stays in force, so the stages' shift view does not see
  hold from ``cfg_rst_n`` to ``cfg_rst_n_q1`` (+13.3 ps at FF when read cleanly).

Neither changed what the stages did on the release databases. Limit violators are none in both readings, the
430 nets of the ``scan_en`` tree read the same slew, load and fanout, and the worst hold of every group is
the same. The unseen hold path has 13.3 ps, above the clock tree stage's 5 ps margin. A hold path that needed
buffers behind those false setup violations could have been left alone by the repair, and one below the
margin from a reset pin would not have been repaired at all.

Bad inputs
----------

Each check was seen to fail:

.. code-block:: text

    FLAT_SIGNOFF_DIR without parasitics folders
        signoff parasitics: .../mme/parasitics/SS.spef missing or empty     FLAT TIMING FAIL
    the partition's SPEF under the top's names
        signoff parasitics: .../mme/parasitics/SS.spef is the extraction of mme_bank, not mme
    the route stage's top SPEF under the top's names (func, FF, 7 min 41 s)
        377 drivers without parasitics, first hold83689/Y hold83692/Y ...
        421 drivers with loads missing from their parasitics, first _29641_/Y ...
    tests/cases/mme_bank_scan_in_false_path.sdc (MODE_SWITCH_SDC_mme_bank)
        endpoint min fast clk lane_row[3]$_DFF_P_/SI: only in clean shift (25.46)
        ... 16 differences                                                    MODE SWITCH FAIL

The case adds a functional false path from the scan inputs. Read over the functional constraints, shift then
loses the first register of each of the partition's four chains.

Not checked
-----------

- Flat timing at TT.
- Sign-off's own launch latency at ``u_req_port2.ready_q``, which its reports do not list. Our session
  reproduces its slack to 0.01 ps with its reference pin.
- Flat timing with the port budgets taken from the top's own registers. That needs a change to how the
  session applies the constraints, which we did not make.
- The mode comparison at the clock tree stage's own database, where the hold repair ran. We compared the ECO
  stage's database, whose constraints are read by the same procedure.
