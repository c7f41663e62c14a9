Mutants
=======

Sign-off draws 30 mutants over all modules and 20 in control logic at each level. The first partition run
caught 25 of 30 (the bar is 26). Its survivors were a return-buffer slot that loads every cycle, a write
arriving on a lane in the same cycle as an older read and not held behind it, two return-buffer
bookkeeping terms, and bit 9 of a queued read's row in one entry.

The testbench run ``bank_limits`` was added for them: it fills a bank's return buffer to all sixteen
entries behind a read held up in a slow bank, sends a read and a later-ranked write of one word in one
cycle behind a partial write over sixteen rounds so the write lands in every queue entry and on every
lane, and queues reads of rows 520 to 1019 deep in two banks. Against mutated copies of the RTL it failed
for every slot, port and lane variant of those survivors but one.

.. list-table::
   :header-rows: 1

   * - level
     - all modules
     - control
     - coverage
   * - ``mme_bank``
     - 30 of 30 (bar 26)
     - 19 of 20 (bar 14)
     - 100% lines and branches
   * - ``mme``
     - 28 of 30 (bar 26)
     - 18 of 20 (bar 14)
     - 100% lines and branches

Survivors left, with our reading of each:

- Partition, control 97: the clock gate of queue entry 10 no longer opens during reset. Reset clears only
  fields that are read while the entry is valid, and every entry is written before it becomes valid, so
  we found no legal test that reaches it. The prover did not settle it.
- Top, 11: the clock into one write entry's gate is inverted in one partition copy. The entry would load
  half a cycle early with the same lane values, which shows only if a full write list takes a new write in
  the cycle its head drains. The credit that drain returns reaches the top too late for that, so we judge
  it unreachable.
- Top, 30: the youngest-hit search of a read's forward match. It is reachable: a read must meet its
  matching full write in the older part of the queue after the write pointer has wrapped. No test for it
  was written.
- Top, control 108 and 110: a read not sent straight through when a write of its word arrives in the
  same cycle (one cycle more latency, same data), and the wrong one of two same-row writes in one cycle
  chosen to forward from. Both are reachable with directed lane arrangements that the bench does not yet
  list.

The survivor 14 of the free-slot search on slot 14 of the return buffer cannot be reached: it needs a
seventeenth result, and only sixteen return credits exist.
