Flat timing: port budgets against the top's own registers
=========================================================

The constraints count every port budget from the register nearest the mean clock arrival
(``at_mean_arrival``). Sign-off times the top with the partitions as blocks, so that mean is taken over the
top's own registers. Flat timing links all eight partitions, and the same helper then took in their 41,008
registers as well. The port paths were therefore listed outside the verdict. In release 2.1 they read -5.0 ps
of setup at SS on ``req3_valid`` into ``u_req_port3.ready_q``, which sign-off passed.

We changed the flat session so that port paths decide as register paths do:

- After each file that the constraints source, the session replaces ``at_mean_arrival`` with its own. It
  takes the helper's measurement of every register's clock arrival, drops the registers under ``u_bank0``
  to ``u_bank7``, and picks the register nearest the remaining mean, as at sign-off.
- The pin, its arrival, the top's mean and the mean over every register are written for each clock and
  session. A clock whose reference can't be found, or whose budgets don't use it, fails the check.
- Port paths join the verdict in both modes, setup and hold at both corners. Register paths are judged as
  before.

Both levels are release 2.1 rebuilt, with sign-off's parasitics of each level (``SS.spef`` and ``FF.spef``).
Four sessions ran on one thread each in about 10 min:

.. code-block:: text

    make flat-timing BUILD=<release 2.1 build> FLAT_SIGNOFF_DIR_mme=<sign-off>/mme \
        FLAT_SIGNOFF_DIR_mme_bank=<sign-off>/mme_bank FLAT_SESSION_THREADS=1 [FLAT_SDC=...]

References
----------

Figures in ps, the same in ``func`` and ``shift``. The arrivals are midway between early and late.

.. list-table::
   :header-rows: 1

   * - clock, corner
     - mean over every register (before)
     - mean over the top's own registers (now)
     - reference register now, its arrival
   * - ``clk``, SS
     - 541.6 (47,495 registers)
     - 498.6 (6,487)
     - ``u_desc_table.g_entry[0].fields_q[9]``, 498.6
   * - ``clk``, FF
     - 333.9
     - 285.3
     - ``u_return.g_port[0].list_step[58]``, 285.3
   * - ``cfg_clk``, SS
     - 88.8 (182)
     - 88.8 (182)
     - ``u_cfg_node.held1_data[6]``, 84.9
   * - ``cfg_clk``, FF
     - 49.0
     - 49.0
     - ``u_cfg_node.held1_data[6]``, 47.2

Before, the ``clk`` budgets stood on ``u_bank7/u_queue.g_entry[13].stored_write_data[45]`` at SS and
``u_bank7/u_queue.g_entry[2].stored_write_row[0]`` at FF. Sign-off's own session of the same release picks
the same four registers as the flat session does now, at 498.576, 285.344, 84.917 and 47.236 ps.
``cfg_clk`` reaches no partition register, so its reference has not moved.

The req3_valid path
-------------------

.. code-block:: text

                                         flat, before   flat, now   top alone (sign-off's inputs)
    reference register, late arrival          578.4        532.0       532.0
    input external delay                      500.0        500.0       500.0
    port to ready_q/D                         448.2        448.3       448.3
    data arrival                             1526.6       1480.3      1480.3
    ready_q/CLK                              1587.0       1587.0      1587.0
    required (35.0 uncertainty, 30.4 setup)  1521.7       1521.7      1521.7
    slack                                      -5.0        +41.4       +41.4

The whole 46.4 ps comes from the reference. The partitions' registers move the mean by 43.0 ps at SS, and
on the late clock path the two reference registers lie 46.4 ps apart. The data path and the capture clock
are the same in all three readings to 0.1 ps, so neither the extraction nor linking the partitions flat
changes this path. The path holds three hold buffers (``hold12426``, ``hold25717`` and ``hold27578``, 120.5
ps together at SS) and the input buffer sized to ``HB2xp67_ASAP7_75t_R`` (53.5 ps). They are in every
reading and leave 41.4 ps. The same path has +128.8 ps of hold at SS and +52.0 ps at FF at sign-off.

The top-alone figure comes from a session on sign-off's own inputs (database, parasitics, partition views
and the release constraints), because sign-off's report gives only the worst path an endpoint, here
``u_issue.return_credit[30]`` at +23.1 ps.

Results
-------

Before is the former check on the release's constraints. Now is the changed check on the constraints of
commit e51de71, in which ``scan_en`` is free in ``shift``. Worst slack in ps.

.. list-table::
   :header-rows: 1

   * - session
     - registers, setup and hold
     - ports before (listed only)
     - ports now
     - result now
   * - ``func`` SS
     - +6.8 and +35.0
     - -5.0 and +43.6
     - +41.4 and +43.6
     - PASS
   * - ``func`` FF
     - +421.1 and +7.4
     - +260.9 and +13.4
     - +313.4 and +13.4
     - PASS
   * - ``shift`` SS
     - +135.4 and +35.0
     - +7,129.1 and +43.6
     - +5,349.6 and -6.9
     - FAIL
   * - ``shift`` FF
     - +641.5 and +7.4
     - +7,493.6 and +13.4
     - +6,718.8 and -17.7
     - FAIL

The register figures are the same before and now, on either set of constraints. With the release's
constraints the changed check gives +41.4 ps on the ports in ``func`` at SS.

The ``shift`` failures are ``scan_en`` hold with its 0 ps minimum budget: -17.7 ps at FF into
``u_desc_table.g_entry[25].fields_q[46]`` (TNS -291.7 ps) and -6.9 ps at SS into ``u_req_port3.head[70]``,
both at scan enable pins of the top's own flip-flops. A top-alone session on sign-off's inputs reads the
same -17.7 ps at FF, with the constraints just before that commit, whose ``scan_en`` exceptions differ in
setup only. These are therefore misses of the new ``shift`` constraints at the top and not a property of
the flat reading. Release 2.1's layout was built when no mode timed ``scan_en``, so nothing repaired that hold;
the 2.2 layout repairs it in the top's ECO stage (run record Release 2.2).

Bad inputs
----------

- ``tests/cases/mme_request_budget_650.sdc`` gives ``req3_valid`` 650 ps of the request budget in
  ``func``. Run on ``func`` at SS (``FLAT_MODES=func FLAT_CORNERS=slow``) it fails with ``setup slack -108.6
  ps on a port path``, TNS -290.2 ps.
- ``tests/cases/mme_budgets_before_tree.sdc`` reads the constraints as before the clock tree. It fails with
  ``reference of clk cannot be computed: the clock is not propagated or reaches no register`` and the same
  for ``cfg_clk``.

Not run: the typical corner, which flat timing does not read, and the changed check with the release's
constraints in ``shift`` and at FF.
