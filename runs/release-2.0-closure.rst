Release 2.0 closure at 1.111 ns
===============================

From the trial (run record Release 2.0 trial) to the release build, each step with the cause that it
answered and what it gave. Flow figures are the ECO stage's summaries at SS (setup) and FF (hold); sign-off
figures are ``signoff run --only timing`` on the same databases, with the whole sign-off of the working build
at the end. Slacks in ps. Every layout ran at 8 threads.

.. list-table::
   :header-rows: 1
   :widths: 16 12 12 12 12 36

   * - step
     - partition flow
     - partition sign-off
     - top flow
     - top sign-off
     - worst top path at sign-off
   * - trial, commit c236544
     - +3.5 / +5.6
     - +5.0 / +4.3
     - -12.6 / +11.3
     - +7.2 / -2.4
     - hold: ``u_issue.lane_wdata[122]`` to ``u_bank0/lane1_wdata[58]``
   * - attempt 1, repair price 10 at both levels
     - +26.3 setup
     - +30.8 / +7.8
     - detailed route failed
     - not run
     - (none)
   * - attempt 1b, stock price at the top, commit b1f2e77
     - as attempt 1
     - as attempt 1
     - -7.6 / +11.8
     - -0.7 / +10.9
     - setup: ``u_bank3/offer3_step[7]`` to ``u_return.g_port[3].result_q[50]``
   * - attempt 2, commits d8b9401 and 55e2eac
     - +26.6 / +5.9
     - +26.2 / +7.0
     - -4.5 / +11.5
     - +4.4 / +10.9
     - setup: ``u_return.g_port[0].valid_q`` to ``u_bank4/take0``

Attempt 1: layout
-----------------

Causes read off the trial's paths, and the fix that went in for each (commit b1f2e77):

- The partition's reset input had 3 ps (the whole partition's worst path) while the top's side of it had
  154 ps: the partition's reset budget became 600 ps, 67 ps of the top's slack.
- The partition's ECO stage took setup from +33.6 to +3.5 ps by sizing clock buffers for port-register skew,
  since its floor let setup fall to zero: the floor is now ``route(skew_setup_floor)`` = 20 ps.
- The trunk reached the partitions 22 ps later at sign-off than in the flow, which turned a +11 ps hold path
  into the lanes into -2.4 ps (run record Release 2.0 correlation): repeaters every 80 um on the trunk.
- ``scan_in[k]`` ran from the head into the first flip-flop of partition k's chain, 450 um across the spine,
  with 139 ps less than at 1.25 ns: each core chain now starts at the head flip-flop nearest its pin.
- LVT logic was 29.5% of the top's standard-cell area after repair: the leakage recovery stage runs between
  routing and the ECO stage (run record Release 2.0 leakage recovery).
- The repair priced area at 10% for 1% of period at both levels, so that it would upsize where the trial
  had missed by 12.6 ps. At the partition this took setup from +3.5 to +26.3 ps. At the top it added 8,717
  buffers along the spine, and detailed routing stopped with about 150,000 markers: the top went back to the
  stock price (attempt 1b), the partition kept 10.

Attempt 1b gave the top +10.9 ps of hold at sign-off (the trunk's repeaters) but -0.7 ps of setup, on an
offer from ``u_bank3`` into a return register. The flow had read that path 15 ps better (run record Release
2.0 correlation).

Attempt 2: the guard band
-------------------------

- The return registers got 20 ps of setup uncertainty over the specification's 35 ps in the stages alone
  (``timing(setup_guard)``), so that the flow repairs the offers against sign-off's reading.
- The partition's spare grid went from 25 to 22 um (25 groups), since the partition's standard-cell area grew
  with the repair price and 17 groups would sit on the 1% floor.

The top's flow still closed with -4.5 ps, on a take into ``u_bank4``; sign-off read it +4.4 ps. The worst path
of each class on attempt 2's top, in the flow's timer with the stages' extraction and with sign-off's SPEF of
the same database (``make path-classes-mme CLASS_STAGE=eco``, with ``CLASS_NAME=signoff`` and ``CLASS_SPEF``
for the second). Both readings include the 20 ps guard band on the return registers, so that class's
slack at sign-off is 20 ps more than the second column.

.. list-table::
   :header-rows: 1
   :widths: 40 12 12 36

   * - class
     - flow
     - sign-off SPEF
     - worst path (sign-off SPEF)
   * - issue loop
     - +77.6
     - +70.1
     - ``u_bank7/offer3_step[5]`` to ``u_issue.take_q[27]``
   * - request ports' score registers (issue loop)
     - -1.8
     - +17.9
     - ``u_req_port3.head[112]`` to ``u_req_port3.head_score[9]``
   * - offers across the spine into the return registers (guarded)
     - +15.2
     - -2.5
     - ``u_bank3/offer2_valid`` to ``u_return.g_port[2].result_q[67]``
   * - take into the partitions
     - -4.5
     - +3.6
     - ``u_return.g_port[0].valid_q`` to ``u_bank4/take0``
   * - request lanes to the partitions
     - +17.7
     - +53.7
     - ``u_issue.lane_be[3]`` to ``u_bank7/lane0_be[3]``
   * - credit returns across the spine
     - +221.9
     - +251.1
     - ``u_bank3/credit_queue`` to ``u_issue.credit_queue_q[3]``
   * - partition reset input
     - +64.9
     - +70.3
     - ``core_rst_n_q2`` to ``u_bank3/rst_n``
   * - request ports in
     - +83.8
     - +94.4
     - ``req0_valid`` to ``u_req_port0.ready_q``
   * - ready ports out
     - +58.5
     - +59.8
     - ``core_rst_n_q2`` to ``req0_ready``
   * - return ports out
     - +68.6
     - +77.8
     - ``u_return.g_port[3].result_q[61]`` to ``ret3_data[51]``
   * - scan inputs
     - +222.8
     - +224.4
     - ``scan_in[6]`` to ``u_return.g_port[3].result_q[63]``
   * - scan outputs
     - +94.1
     - +97.6
     - ``u_req_port1.stage1_request[14]`` to ``scan_out[5]``

The offers read 17.7 ps slower with sign-off's extraction, more than the 15 ps measured on attempt 1, and the
guard band's 20 ps cover it. Every other class reads as well or better at sign-off. The take class, which is
not guarded, reads 8.1 ps better. Sign-off's own timing check gave +17.8 ps on the offers without the guard.

What limits the period
----------------------

The top closes at 1.111 ns with +4.4 ps at sign-off, on the return loop's take into the far partitions: the
return register's valid in the head, through the take select, across the spine to the partition's take
input, which the partition's view times against its 711 ps budget. The next paths are the offers back into
the return registers (+17.8 ps) and the score registers of the issue loop (+17.9 ps in sign-off's reading).
No RTL change was needed, so no microarchitectural attempt was made.

The flow closes hold to margins that it keeps over zero at FF: at the top 12 ps (``route(hold_margin)``) and
22 ps on paths into the partitions (``route(partition_hold_margin)``), since sign-off reads hold into the
partitions shorter than the flow; in the partition 5 ps at the tree and after routing, for the flat-timing
difference at the top. The release build's hold at sign-off is in run record Release 2.0.
