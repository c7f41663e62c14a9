Queue depth and equivalence
===========================

With ``QUEUE_DEPTH`` at 19 the equivalence checker could not prove the synthesized bank equal to its RTL.

.. list-table::
   :header-rows: 1

   * - depth
     - job
     - result
     - time
   * - 19
     - replace, registers free, hints from synthesis
     - inconclusive, no relation between the registers found
     - 7 min
   * - 19
     - replace, reset ``rst_n`` = 0 for two cycles
     - inconclusive, budget used up
     - 16 min
   * - 19
     - reset mode, reset ``rst_n`` = 0 for two cycles
     - inconclusive, budget used up
     - 17 min
   * - 16
     - replace, registers free, hints from synthesis
     - equivalent
     - 5 s

The queue keeps five precomputed copies of each read and write pointer, each the tail plus a constant modulo
the depth, so that up to four entries can be written without an adder on the enqueue path. Their relation
holds only from reset, and the checker's search for it fails when the modulus is not a power of two. Sign-off's
own comparison with the RTL left 42 of these registers undecided in run 5.

We set the depth to 16. The partition falls to 19,550 cells, 11% under the planned 22,000, and the queue
absorbs three fewer cycles of bank conflict. The second step of the proof, the placed and scan-stitched
netlist against the synthesized one, is register by register and took 2 s at depth 19.
