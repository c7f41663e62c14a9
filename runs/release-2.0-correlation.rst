Release 2.0 correlation of the flow's timer with sign-off
========================================================

At 800 MHz the top closed with 49 ps of setup slack at sign-off, which hid how far the stages' reading of a
path could stray from sign-off's. At 1.111 ns that margin is gone, so we compared the two readings on the same
databases, found where they part, and closed the flow against what is left as stated guard bands
(specification, section Speed grade 900 MHz).

Method
------

- Same timer, two extractions: the stage's database was timed in the flow's timer once with the stage's own
  extraction and once with the SPEF that sign-off wrote for the same layout, at SS with the specification's
  constraints. ``make path-classes-LEVEL CLASS_STAGE=STAGE CLASS_SPEF=FILE`` gives the worst path of each class
  for either reading.
- The flow's timer on sign-off's SPEF gave the same slack as sign-off's own timing check on every path that we
  compared (the trial's top and partition databases), so the timers agree and the gap lies in the extraction.

The cause
---------

The clock trunk's nets have equal total resistance and capacitance in both extractions, but sign-off's SPEF
describes each long trunk net with far fewer nodes (27 against 78 on the net from the root to the split
point). Its Elmore delay puts more of the wire's load behind more of its resistance: root to split 113.1 ps
against 94.4 ps, split to the west branch 37.6 ps against 30.1 ps. On the trial's top the trunk reached
``u_bank0``'s ``clk`` pin at the fast corner 265.3 ps after the root in sign-off's reading and 243.0 ps in the
stages', 22 ps later. The partitions' registers were then clocked later than the head's against which the tree
had been balanced, and a path from the head into ``u_bank0``'s lanes, repaired for hold at +11 ps in the flow,
read -2.4 ps at sign-off (trial).

The same lumping slows any long signal wire's slope. It is largest where a net runs the length of the spine
with one driver and few taps: the offers from the far partitions to the return registers in the head.

The cure and the gap that is left
---------------------------------

- The trunk: repeaters every ``cts(trunk_segment)`` = 80 um (flow/clock.tcl) cut each long run into pieces
  short enough that the two extractions read the same delay. Attempt 1's top then read hold +11.8 ps in the
  flow and +10.9 ps at sign-off (attempt 1b), where the trial had read +11.3 against -2.4 ps.
- Signal paths, attempt 1 (same database, flow extraction against sign-off's SPEF, both in the flow's timer,
  worst path of each class, ps):

  .. list-table::
     :header-rows: 1
     :widths: 40 15 15 30

     * - class
       - flow
       - sign-off SPEF
       - flow reads
     * - offers into the return loop
       - +12 to +15
       - -0.9
       - 15 ps optimistic
     * - request lanes to the partitions
       - -0.4
       - +25.6
       - 26 ps pessimistic
     * - request ports' score registers
       - -7.6
       - +11.1
       - 19 ps pessimistic
     * - take into the partitions
       - +15.1
       - +18.2
       - 3 ps pessimistic

- The lanes and the score registers are paths inside the head or into the near side of a partition whose
  nets have many taps; there the stages read more delay than sign-off. Only the return loop's long offer nets
  read less. We closed the flow against that gap with a guard band: the return registers
  (``u_return.g_port*.result_q*``) get 20 ps of setup uncertainty on top of the specification's 35 ps, in the
  stages alone (``timing(setup_guard)`` in flow/config_mme.tcl, applied by flow/load.tcl after every reading
  of the constraints). Sign-off reads the constraints as they are. The 20 ps are the 15 ps measured and 5 ps
  for the spread between attempts.
- We also tried the timer's sign-off aim (``timing(signoff_aim)``): it read the spine's paths 220 to 547 ps
  worse than sign-off, which is no model of sign-off's reading, and is not used.

What was not done
-----------------

- The stages' extraction was not changed to sign-off's node density; the guard band stands in for it, and it
  holds only as far as the classes measured. A new floorplan or partition placement needs the comparison
  again.
- The comparison of attempt 2 and of the release build is in run record Release 2.0 closure.
