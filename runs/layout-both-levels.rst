Both levels to GDS
==================

Both levels went from floorplan to merged GDS at ``QUEUE_DEPTH`` 16, at 8 threads, with the 21.6 um spine,
the top's clock trunk and the shift-mode hold repair in the tree stage. Slack is from the flow's own reports:
setup at the slow corner and hold at the worse corner, with placement estimates up to the tree and extracted
parasitics after detailed routing. Placement is timed with ideal clocks. Overflow is that of global routing
(a trial route at placement). Utilization counts cells, taps and macros over the core, and at the top
the partitions count as macros.

.. list-table::
   :header-rows: 1

   * - level
     - stage
     - WNS (ps)
     - TNS (ps)
     - hold (ps)
     - overflow
     - DRC
     - utilization
     - runtime
   * - ``mme_bank``, 109.30 x 102.06 um
     - place
     - +65.3
     - 0
     - -4.0
     - 0
     - \-
     - 55.6%
     - 9 s
   * -
     - tree
     - +21.2
     - 0
     - +7.2
     - \-
     - \-
     - 56.8%
     - 12 s
   * -
     - route
     - +37.8
     - 0
     - +0.9
     - 0
     - 0
     - 57.1%
     - 13 s
   * - ``mme``, 487.73 x 228.96 um
     - place
     - -326.9
     - -17,567
     - +10.1
     - 0
     - \-
     - 85.2%
     - 20 s
   * -
     - tree
     - +40.8
     - 0
     - +5.0
     - \-
     - \-
     - 85.3%
     - 18 s
   * -
     - route
     - +34.6
     - 0
     - +5.0
     - 0
     - 0
     - 85.9%
     - 96 s

The partition's three timing views (slow, typical, fast) were each written in a session of its own. Shift-mode
hold, read in the tree stage after the functional repair, was already met at both levels (partition +7.2 ps,
top +5.5 ps), so it inserted nothing.

Loops of the top after routing, slow corner, extracted:

.. list-table::
   :header-rows: 1

   * - path
     - worst slack (ps)
     - endpoint
   * - return loop, current step to ``take`` at the partition
     - +82.0
     - ``u_bank4/take2``
   * - return loop, offers to the head's result registers
     - +146.6
     - ``u_return.g_port[2].result_q[47]``
   * - issue loop, grant into the request port's bypassed score
     - +34.6
     - ``u_req_port2.stage1_score[10]``
   * - issue loop, within ``u_issue``
     - +131.8
     - ``u_issue.pending_count[20]``

Not met or not checked
----------------------

- The top has 8 slew violations after routing, the worst 456 ps against 320 ps, on a few column-logic nets
  and one offer pin of ``u_bank6``. Repairing slew after global routing at the top buffered about 19,000 of
  the spine's nets and detailed routing no longer converged, so the top repairs slew in the tree stage only
  (with a 20% margin, which took the count from 34 to 8).
- The partition's hold after routing is +0.9 ps against the 5 ps margin that the flow aims at for flat timing.
- Sign-off was not run on these layouts, and the routed netlists were not checked for equivalence.
