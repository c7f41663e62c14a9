Release 2.2: flow and sign-off correlation by path class
========================================================

Release 2.1's top closed at +2.2 ps of setup at sign-off on the offers of ``u_bank3`` and ``u_bank7`` into the
return registers, which carried a 20 ps guard band in the stages. We measured the gap again, class by class,
on release 2.1 rebuilt from its commit, and again on the 2.2 working build.

Both readings are the flow's own timer (``make path-classes-LEVEL``) on the final database, ``func``, guard
bands off (``CLASS_GUARD=off``): once with the stage's own extraction and once with sign-off's SPEF of the same
layout (``CLASS_SPEF``). A positive gap means that the flow reads the class optimistically. On sign-off's SPEF
the timer gives sign-off's own figures to 0.1 ps at the top (+2.2 setup, +10.7 hold) and at the partition's
hold (+7.4); the partition's setup reads 2.3 ps pessimistic, as in the earlier record.

Release 2.1, top, setup at SS
-----------------------------

.. list-table::
   :header-rows: 1

   * - class
     - worst endpoint at sign-off
     - flow (ps)
     - sign-off's SPEF (ps)
     - gap at that endpoint (ps)
   * - return loop, offers into ``result_q``
     - ``u_bank3/offer2_step[0]`` to ``u_return.g_port[2].result_q[1]``
     - +21.7
     - +2.2
     - +23.0
   * - take into the partitions
     - ``valid_q`` to ``u_bank0/take3``
     - +6.0
     - +14.3
     - -8.3
   * - issue loop
     - ``u_issue.pending_count[10]``
     - +23.2
     - +41.2
     - -18.0
   * - request lanes
     - ``u_bank7/lane0_wdata[45]``
     - +21.4
     - +63.1
     - -27.9
   * - request ports' registers
     - ``u_req_port0.head[87]``
     - +6.9
     - +20.4
     - -8.7
   * - partition reset
     - ``u_bank3/rst_n``
     - +27.1
     - +46.7
     - -19.6

Every other class has 40 ps or more at sign-off, and the flow reads it 2 to 20 ps pessimistically. At FF only
the paths into the partitions differ by more than 2 ps: the takes by 13.2 ps and the lanes by 15.6 ps
optimistic, which the 22 ps hold margin into the partitions covers. In the partition the flow is pessimistic
on every setup class, by 1 to 25 ps, and hold agrees within 2.5 ps.

Over the 20 worst return-loop endpoints at sign-off the gap at the same endpoint is 15.3 to 29.1 ps, mean 20.8
ps, standard deviation 3.3 ps, with sign-off slack from +2.2 to +9.7 ps. Over all 296 offer-fed endpoints of
the return registers: median 14.6, p95 23.8, p99 29.0, at most 32.9 ps. Thirteen of the worst 20 lie above the
20 ps guard band, so release 2.1 passed only because the flow had left those endpoints slack of their own.

Cause
-----

The gap of those 20 paths, split by part, mean and range in ps:

.. code-block:: text

    launch clock, trunk to u_bank3 / u_bank7 clk     12.2   (12.1 to 12.2)
    capture clock in the head                          1.5
    setup time                                         1.2
    data-path wires                                  +14.1
    data-path drivers                                 -7.8
    data path, net                                    about +6  (3 to 11)

- Sign-off reads the trunk 11.0 to 12.4 ps later at all eight partition pins. The gap grows piece by piece
  along it: the wire into the split buffer reads 12.3 ps in the flow and 15.9 ps at sign-off, the one into
  the east branch 6.5 against 9.8 ps. The 80 um repeaters of release 2.0 did not remove it.
- The data part is spread over about 15 buffered nets of each path, 1.5 to 9.7 ps each, the largest the
  last nets into ``result_q``. The net from the partition's pin reads 0 to 1.6 ps apart.
- Per net, total R and C agree within 1 to 2.5%. The difference is where the capacitance sits. The flow's
  extraction cuts a straight 90 um M6 run of 1,070 ohm (net6612) into 22 pieces of 48.6 ohm and 1.1 fF;
  sign-off's SPEF gives it as one resistor with 22.7 fF of the net's 26.6 fF on its far node. Elmore delay to
  the load is 17.2 against 28.7 ps, the timer's wire delay 16.3 against 26.0 ps. net6583 (70 um of M6) reads
  9.6 against 15.0 ps. The error is about half the run's RC, so it grows with the square of the longest
  straight run, on M6 and M7 alike.
- Letting the flow's extractor lump whole nets (``-max_res 100000``) cut the mean gap to 10.3 ps but spread
  it from 3.8 to 18.8 ps, another wrong model, so it was not taken.

Trial cure
----------

The data part would need repeaters on every long run in the head, each costing 15 to 25 ps of real delay
to remove 2 to 5 ps of reading error. The clock part is one setting, so the trunk's repeater spacing
``cts(trunk_segment)`` was cut from 80 to 40 um in a copy of the 2.1 build, the top rebuilt from its
floorplan (6 min 8 s at 4 threads) and sign-off's extraction run on it (``--only parasitics``).

.. list-table::
   :header-rows: 1

   * - figure
     - 80 um (release 2.1)
     - 40 um (trial)
   * - trunk repeaters
     - 4
     - 9
   * - sign-off less flow, late arrival at the partitions' ``clk``
     - +11.0 to +12.4 ps
     - -1.4 to +5.5 ps
   * - offers' gap, worst 20 endpoints, mean and most
     - 20.6 and 29.0 ps
     - 9.0 and 16.7 ps
   * - sign-off's SPEF, worst offer and worst take
     - +2.2 and +14.3 ps
     - +11.0 and -0.6 ps
   * - flow, ECO stage setup WNS and TNS
     - +0.6 and 0 ps
     - -6.1 and -36.6 ps

The insertion grew by 50 to 77 ps on both sides of the spine, and 5% OCV on that length cost the takes and
the head's paths into the return registers. The change cures the reading but breaks closure, so it was not
taken.

Guard band
----------

The return registers' guard band is the mean and two standard deviations of the same-endpoint gap over the
20 worst endpoints, 20.6 + 2 x 3.4 = 27.4 ps, taken as 28 ps (``timing(setup_guard)``, was 20). The leakage
recovery stage keeps its 4 ps setup margin, which protects the ECO stage's later changes and is not the
extraction gap (design review J8).

Release 2.2, after
------------------

The same readings on the 2.2 working build (databases of commit a2789e1, guard bands off in both readings),
top, setup at SS, worst path of each class in ps:

.. list-table::
   :header-rows: 1

   * - class
     - flow
     - sign-off's SPEF
   * - offers across the spine, into the return registers
     - +33.1
     - +22.2
   * - return loop into the partitions (take)
     - +3.3
     - +8.2
   * - request ports' registers
     - +3.9
     - +20.3
   * - request lanes to the partitions
     - +9.5
     - +38.0
   * - issue loop
     - +41.0
     - +64.4
   * - partition reset input
     - +29.1
     - +37.0

Sign-off's worst path is now a take into ``u_bank0`` (+8.3 ps at sign-off), which the flow reads 4.9 ps
pessimistically, and the offers have +22.2 ps at sign-off where release 2.1 had +2.2 ps. Over the 20 worst
offer-fed endpoints of the return registers at sign-off the same-endpoint gap is 3.7 to 13.7 ps, mean 8.7 ps,
standard deviation 2.8 ps; over all 364 offer endpoints, median 4.9, p95 11.2, at most 15.8 ps. The gap moves
with the layout (20.6 ps mean on 2.1, 8.7 ps on 2.2, with the same flow and trunk), so the 28 ps guard band,
set from 2.1's, stays: it costs no closure here and covers a layout like 2.1's. In the partition the flow reads
every class 1.7 to 18.5 ps pessimistically (offers out +31.8 against +35.1 ps, takes in +29.3 against +31.0 ps).
