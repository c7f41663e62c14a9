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
