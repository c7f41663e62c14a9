Enfield-MME design review
=========================

The plan was reviewed against the requirements alone, by reviewers who had no part in it. They worked concrete
cases through it and reported only faults that they could show. Every finding below was accepted, and the
Enfield-MME specification carries the fix. Findings R1 to R15 come from the review of the first plan, S1 to S3
from a second review of the revised plan. O1 to O3 are faults that we found ourselves, by model checking and in
the checks of the first RTL, and they are listed here in the same way. F1 to F3 were found after release 1.0,
in the configuration ring node and the descriptor table (run record Ring node faults of release 1.0).

.. list-table::
   :header-rows: 1
   :widths: 5 33 8 30 24

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - R1
     - Eight four-port ORDERED memories whose rank orders alternate between clusters 0 to 3 and 3 to 0. The
       four heads line up on one memory and only one is granted per cycle, which gives 1.0 request per cycle
       against 3.95.
     - serious
     - Every head of one memory whose ranks form an unbroken run from the next rank (ORDERED), or that belongs
       to the step in progress (DONT_CARE), is granted in the same cycle, and the scoreboard moves on by the run.
     - the pipeline model of the issue loop, and +test=runs
   * - R2
     - Heads of clusters 0 and 1 both for bank 2. With one request per bank per cycle the loser waits at its
       head while bank 2's queue stays empty, and random interleaved traffic reaches about 3.31 requests per
       cycle.
     - serious
     - Up to four requests per bank per cycle enter its queue in rank order, and the credit update subtracts
       the count.
     - +test=workload and +test=conflict
   * - R3
     - Four ports take from bank 7 in one cycle and a one-bit pulse reports one freed entry. After six such
       cycles bank 7 has no return credit left.
     - minor
     - The top counts return credits from the ``take`` signals that it drives.
     - +test=conflict, with every credit counter checked full when the engine is idle
   * - R4
     - Engine 5's crossing is busy, its packet passes with hop count zero, and engine 6 takes it. Engine 5
       never gets its descriptor and engine 6 is corrupted.
     - serious
     - Every node decrements the hop count of the headers it forwards, takes only a header that arrives with
       count zero and taken clear, and marks one that it cannot take as missed (hop count 63).
     - +test=ring
   * - R5
     - Engine 2's configuration reset alone is asserted while the master writes engine 9. The packet vanishes
       in engine 2 and nothing says so.
     - minor
     - The specification states that packets passing a node in configuration reset are lost and that the master
       retries them after a time-out.
     - +test=ring, configuration reset alone in mid-traffic
   * - R6
     - A READ to ORDERED memory 4 from undeclared port 6 never matches the next rank and stops its cluster.
       After a core reset an invalid memory's request is checked against power-up fields and its grant goes
       to X.
     - serious
     - Errors without a rank skip the order check and return ERROR through bank ``c``. Errors with a rank take
       it like a NOP. A reserved opcode returns ERROR.
     - the four-state reset simulation, +test=core_reset and +test=errors
   * - R7
     - In ``shift`` every port has 2 ns of input delay, so the reset synchronizers' 1.25 ns bound fails by
       0.75 ns at every corner.
     - serious
     - The reset crossing bound applies in ``func``. In ``shift`` the synchronizers are bypassed and the
       resets are timed as tester inputs.
     - ``signoff run --early`` and shift-mode timing at both levels
   * - R8
     - ``rst_n`` falls 0.4 ns before an edge while the registered ``req0_ready`` is 1. The transfer completes at
       that edge and the skid buffer's reset throws it away.
     - serious
     - ``req<c>_ready`` is the ready register ANDed with the inverted reset that drives the skid buffers.
     - no handshake from the reset edge to its end, and an access in the first cycle after it, in +test=core_reset
   * - R9
     - Memory 7 goes from two to three declared ports after rank 0 of step 20. Rank 1 issues, the next rank
       becomes 2, and step 21 waits for good.
     - minor
     - A descriptor write clears the memory's scoreboard entry. The specification states the stall of a busy
       rewrite and its recovery by core reset.
     - +test=rewrite
   * - R10
     - Back-to-back single-read steps on one port. With a registered step change, captures land every other
       cycle and the fifth read takes 13 cycles. Without it the loop is about 860 um of wire and 1.17 ns at SS.
     - serious
     - The step compare and take sit in the column logic, banks offer their oldest result with its step, the
       current step moves on from the registered lane, and the loop is a one-cycle path in LVT on M6 and M7.
     - +test=latency with back-to-back single-read steps, and the first placement timing report
   * - R11
     - Memory 5 loaded, then a core reset held for 10 cycles with no ring traffic. The clock gate of the
       descriptor never opens and memory 5 still serves reads.
     - minor
     - Every clock gate's enable is ORed with its domain's reset.
     - +test=core_reset, reading a loaded memory after the reset and expecting ERROR
   * - R12
     - About 5,100 flip-flops and 11,500 other cells need about 3,200 um2, 61 to 66% of a 25 um head that holds
       the issue loop. The top comes to about 24,000 cells.
     - serious
     - The head is about 35 um wide, and the budget carries 24,000 cells until synthesis counts them.
     - the head's placed density and timing, and the first synthesis cell count
   * - R13
     - The area estimate used xp cell sizes that the stock list bars. With the smallest allowed cells the
       partition comes to 60% rather than 56%.
     - minor
     - The set-up script keeps the xp sizes and the HB hold cells, and the partition is about 11,650 um2 until
       the first full pass fixes the outline.
     - floorplan check in CI
   * - R14
     - With the crossbar registers at the columns, the 430 um run falls into the issue cycle.
     - minor
     - The four lane registers sit at the west end of the spine beside the issue logic.
     - first placement timing report
   * - R15
     - Each SRAM's 74 inputs need about 370 hold buffers beside its pins, and a hard 2 um halo admits none.
     - minor
     - A small hard halo for pin access and a soft blockage on the pin side that only hold repair fills.
     - partition hold repair after the tree, and the floorplan check in CI
   * - S1
     - A configuration reset during a transfer opens the clock gate of the held descriptor word through its
       reset OR, so the word reloads from the node while the core may be copying it.
     - serious
     - That gate's enable leaves the reset out, so the word loads only when the node accepts a packet.
     - +test=ring
   * - S2
     - After a configuration reset in mid-packet, the node cannot tell a header from a data word. A data word
       whose top bits read as hop count zero is taken as a descriptor write.
     - serious
     - ``ring_in_first`` and ``ring_out_first`` mark the first word. After a reset the node drops words until a
       first word, and a first word cancels an unfinished packet.
     - +test=ring
   * - S3
     - The reset synchronizers assert asynchronously, and their outputs reached synchronous resets, ``ready``
       and clock-gate enables directly. An assertion close to an edge then meets some registers at one edge and
       others at the next, and an enable can change inside a gate's open phase.
     - serious
     - Two plain flops follow each reset synchronizer, and the second feeds every synchronous reset, clock-gate
       enable, the ready gating and the partitions' ``rst_n``.
     - the crossing check, and +test=core_reset
   * - O1
     - In ORDERED, a partial write P to word Y and a read R0 of Y are queued. In the next step a read R of word X
       (rank 0) and a write W of X (rank 1) join them. While P is in its read-modify-write, R0 is blocked, R
       waits behind R0, and W takes the free slot, so R returns W's data. Found by the Murphi message model.
     - serious
     - A write never passes an older queued read of any row. With the rule the message model finds no error in
       16.7 million states.
     - the Murphi message model, and +test=ordered
   * - O2
     - At power-up the configuration reset is asserted after the core reset and released later. The core leaves
       reset while the crossing's request flop still holds its power-up value, and the table takes a write of an
       unknown descriptor.
     - minor
     - The core reset must be held until four ``cfg_clk`` and four ``clk`` cycles after the configuration reset
       was asserted, as the Enfield-MME integration notes state in section Resets. Release 1.3 lifts this
       rule (section Release 1.3 plan below).
     - the four-state reset check, which also runs the failing order and shows the unknown write; since
       release 1.3 it runs every release order on the patched top and keeps release 1.2 as its bad input
   * - O3
     - A configuration reset cuts a request that the core has already seen. Its acknowledge reaches the node a
       few cycles after the reset, when the node has taken a new write and raised the request again, and clears
       it. The new write is dropped although its header left taken.
     - minor
     - The crossing counts as busy for seven ``cfg_clk`` cycles after a configuration reset, and packets for this
       engine in that window are forwarded as missed.
     - +test=ring
   * - F1
     - A descriptor write for this engine passes the node with its header and word 1, and then a new first word
       arrives, or no word, where word 2 should be. The second is what an upstream node shows when its
       configuration reset drops word 2. The node of release 1.0 had already sent the header on as taken, and
       nothing was written, so the master never resends it.
     - serious
     - The node holds every word for two cycles and decides when word 2 is due. A header leaves taken only when
       words 1 and 2 followed it, and a cut one leaves missed. Words now leave three ``cfg_clk`` cycles after
       they arrive.
     - +test=ring_cut, and its cases at the end of +test=ring
   * - F2
     - A word with ``ring_in_first`` low arrives after a complete packet. The node of release 1.0 dropped it,
       although the interface said that every word is forwarded.
     - minor
     - From the first first word after a configuration reset, the node forwards every word, also one that
       belongs to no packet.
     - +test=ring_stray, and its cases at the end of +test=ring
   * - F3
     - The interface said that the descriptor fields hold their value through both resets. A core reset opens
       every table entry's clock gate, and the fields load whatever the write port carries.
     - minor
     - The interface was changed, not the RTL. No port can see the fields after a core reset, because
       ``valid`` is cleared and every later write is whole, and keeping them would need a second clock gate for
       each of the 32 entries or a hold path on 1,824 flip-flops.
     - +test=core_reset, whose reads after a core reset must return ERROR. A copy of the table whose valid
       bit ignored the core reset returned data there and failed. No check looks at the fields themselves.

Depth-19 queue
--------------

The bank queue went to the specification's depth of 19 with one-hot head and tail pointers (run record Queue
depth 19). Its RTL was worked through the seven cases below at depth 19, cycle by cycle, against the Enfield-MME
specification, section Bank partition, and the Enfield-MME interface, section Where requests meet. No case
fails, so no row carries a fix. Every case was also run in a simulation of the queue alone, with the issue
stage's credit counter in front of it, which checks each selection, index, fetch and credit pulse against an
integer model of both lists. Five seeds of 400,000 cycles held 19 entries in 50,923 cycles and wrapped each
list about 36,000 times, with no error. The counts in the last column come from a monitor bound into every bank
queue for the named runs. The simulation, the monitor and the faulty copies of the queue named below are not
kept in the repository.

.. list-table::
   :header-rows: 1
   :widths: 5 33 8 30 24

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - Q1
     - Empty queue, heads and tails at entry 4, and one read on a lane. Its slot is the read tail rotated by
       zero, which is the head, so its valid bit is set and cleared at the same edge and both read pointers
       move to 5. The fetch one cycle later reads entry 4, loaded at that edge. With a full write and a read of
       its word in one cycle, the read goes first and forwards from the write's slot. With a read and a write of
       its word, the write's record of the read is born cleared and the write leaves in the next cycle.
     - none
     - None needed. A lane entry is selected only when both lists are empty, so no stored entry is compared.
     - +test=lane_forward, with 146 entries per bank selected in their own cycle
   * - Q2
     - Full queue with heads waiting for credit. The issue stage's counter, the partition input register, the
       queue and the two credit pulse registers always hold 19 together. Last cycle's grants are taken off
       before the check, and a head is granted only if the credits left also cover every candidate of a lower
       cluster for its bank, so four grants in one cycle never pass the count. A credit is away from the queue
       for five cycles after its entry leaves (pulse, top register, counter, lane register, input register).
     - none
     - None needed. No 20th entry can enter. A busy queue goes at most two cycles without a departure (the
       block and the write-back of a partial write), so the engine holds at most 18 entries.
     - the credit range assertion in every run. +test=queue_full reaches 18 entries, and its check that ready
       falls only after 19 requests is met with entries in flight, so no run fills the queue. Only the
       queue-alone simulation, with departures held for five cycles, held 19.
   * - Q3
     - Read tail at 17 and four reads, which take entries 17, 18, 0 and 1 and leave the tail at 2. Write tail at
       18 and four writes, which take 18, 0, 1 and 2 and leave it at 3. The heads then leave 17, 18, 0 and 1 in
       order, and the indices passed on are 17, 18, 0 and 1.
     - none
     - None needed. A rotation has no end to pass, and the slots of one cycle differ.
     - +test=queue_wrap (four reads at read tail 17 or 18 in banks 0, 1, 2, 4 and 5) and +test=wrap_forward
       (four writes at write tail 17 or 18 in every bank)
   * - Q4
     - Four entries in the cycle that brings the queue to 19. With 6 reads and 9 writes queued, one read and
       three writes arrive and take read entry 17 and write entries 3, 4 and 5, and 19 valid bits are set. A
       list's tail meets its own head only when all 19 entries are of its kind.
     - none
     - None needed. Every slot of the cycle is a free entry, since the credits leave room for it.
     - the queue-alone simulation only, since the engine never holds 19 (Q2)
   * - Q5
     - Write tail at 1, writes of word X at 16 and 17, of Y at 18 and of Z at 0, then a read of X. No hit lies
       below the tail, so the highest hit, 17, is the youngest and the read forwards from it. With X at 17 and
       at 0, the hit at 0 lies below the tail and wins. When the youngest match leaves in the read's own cycle,
       the read's record is born cleared and it reads the SRAM.
     - none
     - None needed.
     - +test=wrap_forward, with 33 reads per bank whose stored hits lie only above the write tail and 5 with
       hits on both sides. A copy of the queue that always took the highest hit failed queue_full, queue_wrap
       and wrap_forward.
   * - Q6
     - A read of word X and a write of X ranked after it arrive in one cycle while reads are queued. The write
       records the read's entry, its own read slot rotated back by one, and waits until that read leaves. If the
       read is the stored head leaving in that cycle, the record is born cleared and the write can leave one
       cycle later, after the read's SRAM access.
     - none
     - None needed.
     - +test=lane_forward (every lane arrangement at an idle bank), and +test=queue_full and +test=queue_wrap
       (writes arriving behind a queued read of their word). A copy that recorded the read two entries back
       failed all four queue runs.
   * - Q7
     - Indices 19 to 31. Every index stored in an entry or passed to the read-modify-write pipeline is encoded
       from a one-hot vector of 19 bits, so it lies in 0 to 18, or is 0 with its forward bit clear. The
       pipeline's index registers have no reset, but what they fetch is used only behind the reset access valid
       bit, and an index past 18 fetches zero.
     - none
     - None needed.
     - no fetch index above 18 in the four queue runs and in conflict, workload, random, ordered and
       bank_limits. Equivalence at depth 19 in run record Queue depth 19.

Release 1.2 plan
----------------

Release 1.2 lays out both levels afresh from the RTL of release 1.1, with spare cells for metal-only ECOs
(Enfield-MME specification, section Spare cells). The review of its plan found the faults P1 to P5, and the
specification, the flow's settings or the integration notes carry each fix. P6 was found in the first layout.

.. list-table::
   :header-rows: 1
   :widths: 5 33 8 30 24

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - P1
     - A new base moves the main figures by more than 2%, so the release run's record check fails against the
       figures recorded for release 1.1. Recording them in that run changes the commit after it was built, so
       the recorded commit never ran clean, and no file can name its own commit.
     - serious
     - As in release 1.1, the figures and the README are recorded from a working build whose final databases
       the release run reproduces, and the release record, committed after the tag, names the tagged commit.
     - the release run's record check against the recorded figures
   * - P2
     - Every group holds an ``SDFHx1`` with its clock pin on a tie net. A stitcher that takes every scan
       flip-flop puts it into a chain, which then cannot shift, and the floorplan check, which counts every
       placed scan flip-flop against the chains, finds one more for each group and fails.
     - serious
     - Spares are made after the chains are stitched. The stitcher skips the prefix ``spare_`` and stops on
       any other scan flip-flop without a clock, and the floorplan check counts the scan flip-flops without
       the spares.
     - the floorplan check and the spare check, in CI and in the release run, seen to fail on a spare scan
       flip-flop stitched into a chain (``spares_bank_chain_stitched``)
   * - P3
     - dont_touch on every spare keeps repair and the sweep of dead logic away from them, but the tree builder
       stops on a dont_touch flip-flop, so the clock tree stage of either level fails on the first spare
       flip-flop or clock gate.
     - serious
     - dont_touch holds the spare gates and the tie nets only. The spare flip-flops and the clock gate stay
       free of it, and the spare check confirms after the final stage that each is in place and unconnected.
     - the spare check on the final databases, seen to fail on a spare flip-flop moved or with its clock pin
       on ``clk`` (``spares_bank_final_moved``, ``spares_bank_final_clock``)
   * - P4
     - A new layout builds new clock trees at both levels. Pins stay where they were, but the mean clock
       arrival at the port registers and the partition's insertion delay move, and a chip balanced to the
       arrivals of release 1.1 then skews the paths across the engine's boundary.
     - serious
     - Pin shapes, layers and order are unchanged. The Enfield-MME integration notes, section Clocks, give
       the new mean arrivals and insertion delays and ask the chip to rebalance.
     - the integration notes' table of arrivals, taken from the release run's views
   * - P5
     - The spine's hot spots were to come from the congestion map, but that map is drawn from the placed
       database, which already holds the spares, and a clean build has no earlier map to take them from.
     - minor
     - The hot spots, the partitions' pin rows along both edges of the spine in the congestion map of release
       1.1, are fixed keep-outs in the flow's settings.
     - the spare check's region rule, seen to fail on a group moved into a hot spot
       (``spares_top_hot_spot``, ``spares_bank_hot_spot``)
   * - P6
     - Found in the first layout, not by the review. Spares that belong to no group made the tree builder's
       legalization scatter the top's clock buffers: ``clk`` skew 163 ps and 38.5 mm of clock wire against
       25 ps and 15.7 mm with the spares taken out, and 1,435 routing markers after the ECO.
     - serious
     - Each group of spares belongs to a region: the head's where it lies in the top's head, else one of its
       own, exactly its box. Sign-off reads a region as a fence, so the head's groups could not have regions
       of their own inside it.
     - the top's clock tree figures in run record Release 1.2 base with spare cells

Release 1.3 plan
----------------

Release 1.3 removes the power-up order of the two resets by a metal-only change of the release 1.2 top on its
spare cells, made from an RTL patch of the crossing, and the review of its plan found E1 to E5. One reader then
worked the patch through the crossing, node and reset RTL cycle by cycle and compared its spare connections with
the base netlist, which they match gate for gate. Nothing was run for that reading, whose findings are T1 to T10.

.. list-table::
   :header-rows: 1
   :widths: 5 33 8 30 24

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - E1
     - The simplest fix blocks the table write while the core sees the configuration side in reset. A
       configuration reset alone that falls just before a header's load edge still lets the header leave
       taken, but the block closes at the ``clk`` edge at which the synchronized request rises. The acknowledge
       follows, nothing is written, and the master never sends a header again that it saw taken. The bench's
       cut transfers accept either outcome and never compare it with the header.
     - serious
     - Writes are enabled by a flip-flop that is set once the configuration side is seen out of reset and
       cleared only by the core reset, so a configuration reset alone never closes it. The requirement keeps
       taken means written at a configuration reset alone.
     - the four-state reset check, ``make reset-check`` on the patched RTL with cases from two ``clk`` edges
       before to two after the load edge, each matching headers taken against table writes,
       ``make reset-check-netlist`` on the final ECO netlist, and the mutant whose block follows the
       configuration reset in ``make reset-check-mutants`` (killed at four edges before the load edge)
   * - E2
     - ``cfg_clk`` starts 20 core cycles after the core leaves reset. The ring node's output register has a
       synchronous reset, so the ring outputs stay unknown until the third ``cfg_clk`` edge, and no spare can
       clear a flip-flop that gets no clock. A check that samples the ring outputs on ``cfg_clk`` edges takes
       no sample while the clock is stopped, and passes.
     - moderate
     - Known outputs are required for each domain, the core's once the core has left reset and the ring's from
       the third ``cfg_clk`` edge after ``cfg_rst_n`` falls. The check samples each domain on its own clock and
       fails when it took no sample.
     - the four-state reset check, ``make reset-check`` on the patched RTL with the release 1.2 RTL as its bad
       input, with ``cfg_clk`` stopped and starting 1, 4, 20 and 400 ``clk`` cycles after the core reset, and
       ``make reset-check-netlist`` on the final ECO netlist
   * - E3
     - Sign-off takes the locked limits of a configuration's own name, and only ``mme`` and ``mme_bank`` are
       locked, so a configuration of its own for the ECO top fails the lock. A second configuration named
       ``mme`` would share the first one's build folder, which every run empties.
     - serious
     - As in release 1.1, the top's configuration is the ECO top's. Its [frozen] table starts from the release
       1.2 top as make rebuilds it, which is shown equal to the release 1.2 run's. The clock tree is kept, and
       the new sinks are listed as exceptions.
     - sign-off at ``mme`` with ``signoff/mme.toml`` as the ECO top's configuration, and its [frozen] start
       the rebuilt release 1.2 top, shown equal by ``make check-base``
   * - E4
     - The ECO puts a spare scan flip-flop into a chain, so the shift simulation traces one flip-flop more than
       placement's chain list holds, and fails.
     - moderate
     - The ECO stage writes its own chain list, and the final checks read it. Placement's list is the bad
       input.
     - the scan shift check on the ECO stage's chain list, with the placement list as its bad input
   * - E5
     - Stripping and rerouting every net whose pins changed would move the wires of the clock leaf that gains
       sinks, the tie nets and the write strobe, which run on M5 to M7, so the upper masks would change. Routed
       again on M1 to M4 alone, the leaf's new wire and load would move the clock at all of its sinks, and no
       cell may be resized to correct it.
     - serious
     - Each touched net keeps its wires, and only the new branch is routed, on the lowest layers that reach.
       The run record gives the layers changed on each net and the clock arrival at the leaf's sinks before
       and after.
     - the [frozen] check of sign-off at ``mme`` with its layers list (V0, V4 to M9, V9, Pad), and the ECO run
       record's layers per net and clock arrivals at the leaf's sinks
   * - T1
     - The patch adds a crossing from the configuration reset synchronizer's output, on ``cfg_clk``, into the
       first stage of a new synchronizer on ``clk``, but the constraints are unchanged. Every other crossing is
       bounded to one core period and released for hold, and no clock group is used, so this path is timed as
       a synchronous one. Its hold check sets a ``cfg_clk`` launch against a ``clk`` leaf that the tree delays
       far more, and metal cannot add delay. In ``shift`` the pin reaches the same flip-flop through the
       ``test_mode`` mux, and the hold release there names only the synchronizers' own stages.
     - serious
     - The ECO's constraints bound the new crossing like the others and release it for hold in ``func``, and
       release the pin's path to it in ``shift``. Named from the synchronizer's second stage to ``clk``, one
       line matches both the patched synthesis and the spare flip-flop.
     - sign-off at ``mme``, whose timing in ``func`` and ``shift`` times the path, and its crossings check.
       The ECO stage's first run, before the bounds, read the hold of this path at -360 ps in ``func`` and
       -378 ps in ``shift`` (run record Release 1.3 metal-only ECO). No check fails on a crossing that is
       left unbounded but happens to meet hold.
   * - T2
     - The configuration reset is released first while ``clk`` has not started, which the new rule allows.
       ``core_running`` and ``ack`` keep their power-up values, so ``core_ready`` can read 1 and the node can
       take a header while the core has never been reset. Once ``clk`` starts, the core reset needs two edges
       to pass its plain flip-flops. At those edges a random ``ack`` can rise and clear the request, and a write
       can reach the table that the reset then clears. The header left taken and nothing is written.
     - moderate
     - The patch gains a second synchronizer, of the core reset synchronizer's output into ``cfg_clk``, which
       asserts without ``clk``, and the node sees the core ready only when that copy and the core's running
       state both say so. With ``clk`` stopped the node takes no header, so either clock may start late.
     - the reset check's sequences with the configuration side released first and ``clk`` stopped or starting
       1, 4, 20 and 200 ``cfg_clk`` cycles later, in four and two states. Release 1.2 fails the stopped, 20 and
       200 cases, and in two states shows this very fault (a header taken in reset and never written after a
       random acknowledge). The mutants without the new term are killed.
   * - T3
     - The cases of E1 place the configuration reset from two ``clk`` edges before to two after the load edge,
       and at six before. A reset that falls three or four edges before still lets the header leave taken, but
       reaches the request flop one ``cfg_clk`` cycle after the load, so the request lasts a single
       ``cfg_clk`` cycle. That is the tightest case of taken means written, and the one that rests on the clock
       ratio (T4). At five edges before, the header is lost as at six and sent again.
     - moderate
     - Cases at three, four and five edges before the load edge.
     - ``make reset-check`` and ``make reset-check-netlist``, with cases at three, four and five edges before
       the load edge: at three and four the header leaves taken and is written, at five it is lost and sent
       again.
   * - T4
     - The fix holds with ``cfg_clk`` at half the ``clk`` rate, as specified, and two margins rest on the
       ratio. At power-up the request is cleared at the third ``cfg_clk`` edge and the reset synchronizer's
       output rises at the sixth at the earliest, so their copies in ``clk`` are three ``cfg_clk`` cycles apart.
       That holds for a ``cfg_clk`` up to about 1.5 times the ``clk`` rate. At a configuration reset alone the
       shortest request (T3) lasts one ``cfg_clk`` period, which the core catches only if that period exceeds a
       ``clk`` period and the flip-flop's setup and hold window. Neither condition is written down.
     - minor
     - The specification states that ``cfg_clk`` must be slower than ``clk``, and why.
     - Not covered. The reset check runs the specified periods only.
   * - T5
     - The core is already out of reset, and ``cfg_rst_n`` is held for one ``cfg_clk`` cycle after
       ``cfg_clk`` starts. The request is cleared at the third edge, and the reset synchronizer's output rises at
       the same edge. Both reach ``clk`` together, so a late sample of the request can meet an open write for
       one edge with its power-up value. The four cycles of the new rule give three ``cfg_clk`` cycles of
       margin. A one-cycle configuration reset was allowed before, because the core was still held.
     - minor
     - The four cycles of ``cfg_rst_n`` after ``cfg_clk`` starts are stated as a minimum, with this reason.
     - Not covered. The reset check's one-cycle sequence holds the core, and no sequence releases a short
       configuration reset after the core.
   * - T6
     - The new synchronizer is a plain spare flip-flop and a spare scan flip-flop with SE and SI tied, joined
       by an inverter, and so is the second one that T2 brought. None of the four is in a chain, while both
       stages of every other two-flop synchronizer are scan flip-flops in a chain. The consensus term of the ``test_mode`` mux also brings the raw ``cfg_rst_n``
       into the first stage. The inverter costs little resolution time, because the input moves only at a
       reset.
     - minor
     - The specification's DFT section names the two flip-flops outside the chains. The crossing check must
       read the inverter and the mux as part of a synchronizer.
     - the crossings of sign-off at ``mme``. The four flip-flops without scan are covered by none.
   * - T7
     - Metal cannot repair the new links' timing. The write strobe gains the ``AO22`` in front of its
       ``NOR2``. The spare in the chain sits on a ``clk`` leaf between two flip-flops of entry 3 on their gated
       leaf, so the hold of both scan hops, in ``shift`` and in ``func``, rests on the skew between the two
       leaves.
     - minor
     - None in the patch. A failing path takes another spare or another place in the chain.
     - sign-off at ``mme``, timing in ``func`` and ``shift`` (both hops meet hold), and the scan shift check on
       the ECO stage's chain list
   * - T8
     - A core reset that ends while the configuration side is seen in reset leaves writes blocked until the
       configuration reset ends. A header taken before both resets and still pending is then lost, because
       the configuration reset clears the request. Release 1.2 lost it too in most timings, but the documents
       describe each reset alone only.
     - minor
     - The specification says that a pending write may be lost when the two resets overlap, and that the
       master loads the memories again after a core reset in any case.
     - Not covered. No case overlaps the two resets in operation.
   * - T9
     - In the first two ``clk`` edges after ``clk`` starts, the core reset has not yet passed its two plain
       flip-flops, so the reset and the write strobe can take any value and a random write can reach the
       table. The core reset clears it at the third edge, as in release 1.2. No descriptor that the ring did not
       send survives, but the requirement holds only from that edge on, which is not stated.
     - minor
     - The requirement counts writes from the third ``clk`` edge after ``clk`` starts.
     - ``make reset-check-two-state``, which counts writes only once the core reset has reached the table.
       The statement itself is covered by none.
   * - T10
     - The documents still give the old rule and its reason, in the interface's Resets at the ports, the
       specification's Resets, the integration notes' Resets and row O2 above. The specification's Resets also
       says that a configuration reset alone applies only a write that the core has already seen, where every
       header returned as taken must be written. Its DFT section says full scan.
     - moderate
     - Each text states the new rule, the outputs known in each domain (E2) and the conditions of T2, T4, T5
       and T9.
     - Not covered by a check. The specification, the interface document and the integration notes state the
       new rule, and row O2 is superseded by it.

Release 2.0 plan
----------------

Release 2.0 lays out both levels afresh from the RTL of release 1.3 at 900 MHz (Enfield-MME specification,
section Speed grade 900 MHz). The review of its plan found G1 to G5 (its findings F1 to F5, in that order),
and the specification, the flow's settings or the checks carry each fix. G6 was found in the trial layout of
commit c236544, and G7 to G9 while the documents of the release were written. Release 2.0 changes no RTL,
so no review of an RTL change adds a row.

.. list-table::
   :header-rows: 1
   :widths: 5 33 8 30 24

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - G1
     - A register added on the request spine or in the return lanes to ease timing at 1.111 ns. A read without
       contention then takes 10 cycles, and the testbench, which holds every such read to exactly 9, fails.
       The return lanes are also part of the return loop, so a register there costs a cycle at every step
       change of every port, which the rate of 3.95 requests per cycle cannot afford.
     - serious
     - No stage is added. The three loops across the spine close in one cycle by layout, and the partition's
       port budgets are derived again at 1.111 ns.
     - the testbench's +test=latency and +test=workload on the RTL of release 2.0 and on the synthesized and
       final netlists of both levels, in sign-off's bench and gatesim checks (run record
       Release 2.0)
   * - G2
     - ``scan_in[7]`` enters on the south edge of the head and runs across the spine to the first chain
       flip-flop of ``u_bank7``, up to about 450 um, under an input delay of 500 ps that stays absolute. Flat
       timing read that path at +20.5 ps at 1.25 ns in release 1.2, so at 1.111 ns it misses by about
       118 ps. The plan budgeted the test ports as a group.
     - serious
     - Every test port is budgeted on its own. Each core chain starts at the head's flip-flop nearest its
       ``scan_in`` pin, which feeds the partition through a register path of a whole period.
     - sign-off's port timing in ``func`` at ``mme``, which passed, where the flow's timer on sign-off's
       parasitics (``make path-classes-mme``, which reproduces sign-off's slack) read the ``scan_in`` paths at
       +224.4 ps, and flat timing at 1.111 ns (``make flat-timing``), both in run record
       Release 2.0
   * - G3
     - The period stands in more files than the constraints. With the two constraint files alone changed,
       sign-off would run the testbench's workload and hold the power check at 1.25 ns, the partition's views
       and unit synthesis would stay at 1.25 ns, and the reset check would run the 2:1 ratio, whose shared
       edge and reset lengths do not fit 1.111 ns. The limits allow 1.25 ns, so sign-off would still pass.
     - serious
     - One list of the files that hold the period, changed together. Each level's sign-off configuration
       holds ``period_ns`` to at most 1.111 with a goal.
     - sign-off's power and ir checks, which run at the design files' period, and the period goals at both
       levels (run record Release 2.0). The reset check at the 2.25 ratio passed all 56 sequences
       on the RTL, and release 1.2's crossing failed its 8 (commit a347902).
   * - G4
     - Leakage recovery by slack alone. Spares are LVT by the specification and sit on no timed path, so every
       one would be swapped. The clock network's cells, the top's trunk included, would be swapped too, which
       moves the insertion at the partition pins with no tree built again. A stage after the ECO stage would
       also undo the hold, slew and port-skew repairs that it made.
     - serious
     - Spares, the clock network with the registers, dont_touch cells, cells held by case analysis in either
       mode, macros, fill, taps and ties keep their threshold. The stage runs before the ECO stage, the last
       repair stage.
     - the spare check, which holds every spare to its cell, sign-off's hold and clock checks at both levels,
       and the stage's report, which counts the LVT cells among spares and clock cells before and after (run
       record Release 2.0 leakage recovery: 252 and 528 spare cells and 368 and 423 clock cells keep LVT)
   * - G5
     - In the trial layout the partition's spares took 1.01% of its standard-cell area, 17 groups on the 25 um
       grid, just over the floor of 1%. Any growth of the standard-cell area at 1.111 ns takes the share under
       the floor, and no check held it.
     - serious
     - The floorplan and spare check holds each level's spare area to 1 to 2% of its other standard cells,
       placed databases to the lower bound and final ones to both. The partition's group count follows its
       900 MHz area through a finer grid.
     - ``make check-spares`` and ``make check-spares-top`` on the release build (1.26% and
       1.73%), and the bad inputs ``spares_bank_share_low`` (0.96%) and ``spares_top_share_low``
       (0.66%), which fail
   * - G6
     - Found in the trial layout, not by the review. The flow's extraction read hold into the partitions at FF
       at +24.5 ps, over its margin of 22 ps, where sign-off read -2.4 ps. Sign-off's extraction models the
       trunk's long wires with far fewer nodes and clocked ``u_bank0`` at 265.3 ps against 243.0 ps in the
       flow.
     - serious
     - Repeaters cut the trunk's long runs into pieces of at most 80 um. The hold margin into the partitions is
       set from the gap measured again on the release build.
     - sign-off's hold at FF at ``mme`` and the flow's correlation reading (``make correlation``) on the
       release build, where the gap is 13.2 ps against a margin of
       22 ps (run record Release 2.0)
   * - G7
     - ``scan_out[7]`` leaves from the last flip-flop of its chain's share of the top's flip-flops. The chain
       order runs from south to north, so that flip-flop lies at the north end of the head, up to about 230 um
       from the pin on the south edge, and the output delay of 560 ps leaves the path 516 ps.
     - minor
     - None needed at 1.111 ns, since the path passed with margin. The specification states where each chain
       ends. If the path fails in a later layout, the chain's last flip-flop is taken nearest the pin, as its
       first is.
     - sign-off's port timing in ``func`` at ``mme``, which passed, where the flow's timer on sign-off's
       parasitics read the ``scan_out`` paths at +97.6 ps (run record Release 2.0)
   * - G8
     - Sign-off's ir check counts each SRAM at the specification's 3 mW, its figure for 800 MHz. At 900 MHz
       the SRAMs draw about an eighth more, which the check does not see.
     - minor
     - The integration notes give our own estimate of the drop with the SRAMs at 3.375 mW beside sign-off's,
       and its bound, the drop times 1.125.
     - Not covered by a check. The estimate rests on sign-off's drop and power of the release build.
   * - G9
     - ``scan_en`` and ``test_mode`` are held by case analysis at 0 in ``func`` and at 1 in ``shift``, so no
       mode times their paths, although the documents said that ``shift`` did. The change of ``scan_en``
       between shift and capture reaches every scan flip-flop and clock gate of both levels unchecked.
     - minor
     - The documents now say so. The nets' slew and load are checked, and the top repairs the ``scan_en`` tree
       for slew with a margin of its own.
     - Not covered by a timing check. Sign-off's slew and load checks cover the nets.

Release 2.1 plan
----------------

Release 2.1 lays out both levels of the 900 MHz grade afresh with a clock gate in front of each SRAM, to take
power at the workload down by at least a quarter (Enfield-MME specification, section Power at 900 MHz). One
reviewer read the plan against the requirements, the limits, the testbench, the RTL, the flow, the sign-off
configurations and the cells' views, and found H1 to H6. The plan was fixed before work began. H7 to H10 are
the changes that closure added.

.. list-table::
   :header-rows: 1
   :widths: 5 33 8 30 24

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - H1
     - The clock gate wrapper holds ICGx1. Into the macro's 25 fF clock pin it gives about 230 ps of slew at
       TT and 360 to 385 ps at SS, where sign-off allows 60 ps on a clock pin at typical and the view 227 ps.
       No stage repairs a clock net.
     - serious
     - The gate stays the wrapper's ICGx1, which the testbench's own cell models cover, and the tree stage puts
       a BUFx8 clock buffer beside each SRAM clock pin behind it. Slew at the pin 28 ps at TT and 43 ps at SS.
       The floorplan check holds each SRAM's gate at placement and its gate and buffer on the final DEF. A
       spare group holds both cells, so a metal-only change can replace them.
     - sign-off's clocks and electrical checks at ``mme_bank``, the views' SRAM clock reports, and the
       floorplan check with its bad input ``spares_bank_sram_ungated`` (run record Release 2.1)
   * - H2
     - The tree stage takes every SRAM clock pin off its net and joins it to a leaf buffer's input. With a
       gate in the RTL each gate is left without a load, the SRAMs are clocked ungated again, and equivalence
       fails on the macro clock inputs. Dropping the step alone puts the SRAM clock a gate behind the
       registers, on 296 SRAM inputs that already need hold buffers.
     - serious
     - The stage keeps each SRAM clock pin on its own gate and buffer and fails if one is not. The gate's clock
       input stays off the net while the tree is built and then joins the tree buffer input within 50 um that
       clocks its SRAM nearest the registers' mean, every choice measured.
     - sign-off's equiv and power at ``mme_bank``, the stage's own check, and the views' SRAM clock reports at
       three corners (run record Release 2.1)
   * - H3
     - The partition's views take their earliest and latest clock paths over every clock pin, the SRAMs'
       included, and the top balances its trunk to their mean. A late SRAM clock moves that mean by about
       35 ps, and the take into ``u_bank4`` at +4.4 ps goes to about -31 ps. A chip balancing to the
       integration notes is skewed the same way.
     - serious
     - The partition's flow writes the registers' mean clock arrival a corner beside its views, and the top's
       trunk balances to it. The integration notes give that figure for the chip. The SRAM clocks are held
       within 30 ps of the registers' mean at every corner by the views' stage.
     - the top's sign-off timing and flat timing, and the integration notes' insertion table (run record
       Release 2.1)
   * - H4
     - The top counts its own 17.6 mW and eight partitions at their own run's power, so a top at 172.9 mW needs
       partitions at 19.4 mW, not 19.9. The workload places every memory in rows 0 to 223, so SRAM 0 of each
       bank is enabled about one cycle in two and SRAMs 1 to 3 never.
     - moderate
     - The top's goal is 172.9 mW and the partition's 19.4 mW, the top's own cells may not rise, and each
       SRAM's enable rate is measured. Every power figure is an estimate on the typical-only view.
     - the power goals in both sign-off configurations (run record Release 2.1) and the breakdown (run record
       Release 2.1 power breakdown)
   * - H5
     - The RMW unit loads ``result_data`` every cycle and the return buffer shows it on its offers while no
       result is valid, so an assertion that nothing reads ``rd_out`` outside the cycle after an enable
       either fires at once or catches nothing.
     - moderate
     - The rule is one of use: a word from ``rd_out`` reaches ``result_data`` with ``result_valid`` set, or a
       partial write's merge, only in the cycle after its SRAM's enable. The interface states that offer data
       is undefined while its valid is low.
     - ``make sram-read-rule`` on the RTL under all 19 testbench runs, and ``make sram-read-rule-mutant``, whose
       two mutants fail it
   * - H6
     - The partition's views carry no power, so the top's idle figure would count each ``u_bank`` at zero, and
       the partition's own figure leaves out the 3 mW per SRAM that sign-off adds.
     - moderate
     - The top's idle figure is its own cells plus eight times the partition's, and each figure is given with
       and without the 3 mW per SRAM.
     - ``make idle-power-mme`` (run record Release 2.1)
   * - H7
     - Found in closure. The top's repair before detailed routing times the return and take paths on
       global-route estimates some 60 ps worse than the extraction and stops short. Sign-off read -3.1 ps on
       an offer from ``u_bank3`` into a return register of the first 2.1 top.
     - serious
     - The ECO stage repairs setup on the extraction, a few cells at a time and with no cell moved, ahead of
       its hold repair.
     - sign-off's slack at ``mme`` (run record Release 2.1)
   * - H8
     - Found in closure. The top's leakage recovery kept 15 ps of setup in hand for the ECO's later changes,
       and left the top's standard-cell leakage at SS at 187.4 uW against release 2.0's 165.5 uW.
     - moderate
     - The stage keeps 4 ps, since the ECO stage now repairs setup after it.
     - ``make vt-report-mme`` against a build of v2.0 (run record Release 2.1)
   * - H9
     - Found in closure. The offers left the partition with 22 to 90 ps in hand against their 800 ps budget,
       so no stage held them, and the first 2.1 partition's offer arcs came out up to 403 ps at SS against
       382 ps in release 2.0. The top paid for it with LVT cells on the return paths.
     - moderate
     - The partition's stages time the offers against 840 ps. Sign-off reads the specification's 800 ps.
     - the partition's views and sign-off at both levels (run record Release 2.1)
   * - H10
     - Found in closure. The take into the partition nearest the head was the top's worst path in release
       2.0. Column 0 takes an offer only when no column further east took for the port, so its take waits on
       every other column's offer, and ``u_bank0`` and ``u_bank4`` sit at the end of that chain.
     - minor
     - None. The chain is the return order of the specification, and a change of it would change the cycle
       behaviour at the return ports. On the 2.1 top the flow reads the takes of column 0 at +6.0 ps and more.
     - sign-off's slack at ``mme`` (run record Release 2.1)

Release 2.2 plan
----------------

Release 2.2 lays out both levels of the 900 MHz grade afresh from the RTL of release 2.1 with ``scan_en`` timed
in ``shift``, the partition's views written for both modes, flat timing on sign-off's port reference,
overlapping-reset cases in the reset check and the extraction gap measured again (Enfield-MME specification,
section Test modes). Two reviewers read the plan against the requirements, the constraints, the flow, the
sign-off configurations, the reset check and the documents, and found J1 to J9. The plan was fixed before
work began.

.. list-table::
   :header-rows: 1
   :widths: 5 33 8 30 24

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - J1
     - With the case analysis gone, ``scan_en`` carries a ``cfg_clk`` input delay beside the ``clk`` one in
       ``shift``. A change timed at ``cfg_clk``'s reference (88.8 ps at SS, 49.0 ps at FF) would be
       hold-checked at every ``clk`` scan enable (498.6 and 285.3 ps), some 236 to 410 ps short, and would
       fill the top's tree with hold cells.
     - serious
     - Each domain's scan enables are timed from that domain's reference only, by two commented false paths
       from one clock through the ``scan_en`` port to the other. The port keeps its hold check in each domain.
     - sign-off's hold in ``shift`` at FF, SS and TT, and ``make scan-enable-mme`` (run record Release 2.2)
   * - J2
     - A Liberty view's check arcs carry no condition, so the top's case analysis on ``u_bank*/scan_en`` does
       not remove the arcs of ``scan_in``. The top's ``func`` times the head's chain into
       ``u_bank<k>/scan_in[0]`` and each ``scan_out[j]`` into ``scan_in[j+1]`` at 1.111 ns, paths that
       ``func`` never uses. Release 2.1's views held these arcs already, and its ``func`` timed them with
       +236 ps of setup.
     - serious
     - A commented false path in the top's ``func`` section to ``u_bank*/scan_in*``, with its proof: the
       partition reads its scan inputs only with ``scan_en`` at 1, and its equivalence with ``scan_en`` held at
       0 and the scan inputs free shows it. The top's ``func`` endpoints are compared with 2.1's.
     - sign-off's timing, exceptions and equiv at ``mme`` (run record Release 2.2)
   * - J3
     - The plan expected the pending header dropped, the table kept and requests taken only after both
       releases. The interface's row for overlapping resets says that every descriptor is invalid after a
       core reset, that a pending transfer is applied only if the core then sees the configuration side out
       of reset, and that requests are served from the first core cycle after the core reset. Correct RTL
       would fail the cases.
     - serious
     - The cases take their outcomes from that row, for each order of release.
     - ``make reset-check reset-check-netlist`` and the overlap mutant (run record Release 2.2)
   * - J4
     - The tree stage aims each SRAM gate at the registers' mean at SS only. Gate and buffer take 84 to 91 ps at
       SS and 41 to 45 ps at FF, so the SRAM clocks land 3.5 to 6.7 ps earlier against the mean at FF, where
       the earliest register lies 8.0 ps below it. A check of the registers' range would fail SRAM 3 of a
       layout like 2.1's (107.1 against 107.6 ps).
     - serious
     - The 30 ps window stays. The open item is closed with its reason: every SRAM path is timed at every
       corner, so an SRAM clock outside the registers' range costs slack that sign-off sees, not a check.
     - the views' stage report and sign-off's timing at ``mme_bank`` (run record Release 2.2)
   * - J5
     - Both levels are laid out again, so every arc moves against 2.1 whatever ``scan_en`` does, and a
       comparison of the new views with 2.1's could not pass.
     - moderate
     - Views of one 2.2 database written with ``scan_en`` free and held are compared, and their functional
       arcs must be equal. 2.1 is compared separately, as a layout change, with no verdict.
     - ``make view-arcs view-arcs-bad-input view-arcs-against`` (run record Release 2.2)
   * - J6
     - The crossing entries name no modes and are judged in ``shift`` too. With ``scan_en`` free, the
       synchronizers' first stages, which are scan flip-flops, have a live select, and the functional paths
       between the two clocks that the scan muxes blocked are live at 10 ns.
     - moderate
     - ``shift`` gets the crossing bounds of ``func`` for these paths. The entries stand for both modes,
       because sign-off searches the crossings with the inserted scan enable held at 0. A trial run of the
       crossing check in ``shift`` with the new constraints passed before the layout.
     - sign-off's crossings and constrained checks in ``shift`` (run record Release 2.2)
   * - J7
     - ``shift`` releases the hold of the paths from ``cfg_rst_n`` and the configuration reset state into
       ``clk``, and from ``rst_n`` and the core reset state into ``cfg_clk``, because "nothing that shift reads
       depends on them". With the capture at the shift clock, the first synchronizer stages capture the
       bypassed reset pins, and their hold at FF goes unchecked.
     - moderate
     - The release of hold is kept to the reset pins alone (the states' false paths of ``shift`` went), and
       justified with the reason that applies in ``func``: each pin reaches the other clock only at that
       synchronizer's first stage, and an asynchronous change into a first stage has no hold relation. The
       reset states' bounds apply in both modes. Naming the first stages instead dropped the commands in the
       synthesis of release 1.2's crossing, the reset check's bad input, which has no such synchronizers.
     - sign-off's exceptions and constrained checks (run record Release 2.2)
   * - J8
     - The plan set the leakage recovery margin from the correlation residual. That margin protects the ECO's
       later changes. Cutting it from 15 to 4 ps took the top from 187.4 to 174.0 uW, and a margin the size of
       the 20 ps guard band would put the top's leakage back above release 2.0's 165.5 uW.
     - moderate
     - Only the return registers' guard band follows the residual. The leakage margin stays at 4 ps.
     - ``make vt-report-mme`` against release 2.0's figure (run record Release 2.2)
   * - J9
     - The integration notes already said that ``scan_en`` and ``test_mode`` time no path, and only the SDC
       comments claimed a timing in shift. A clone of main carries no tags, while the README named releases 1.3
       and 2.0 by tag alone.
     - moderate
     - The SDC comments are corrected, and the README gives each release's commit beside its tag.
     - the constraints and the README
