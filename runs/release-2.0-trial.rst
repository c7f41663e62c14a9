Release 2.0 trial at 1.111 ns
=============================

We laid out both levels at the 900 MHz period on the floorplan of release 1.3, with the release 1.3 RTL
merged into ``rtl/`` and nothing else changed but the period: scan flip-flops, clock gates, the trunk, 5% OCV
and the specification's uncertainty all in. The partition's port budgets were scaled by 1.111 / 1.25 for the
trial (lanes and reset 667 ps, take 711 ps, offers 800 ps, credit 667 ps). ``make layout`` at 8 threads on
commit c236544 took 17 min 11 s, GDS included.

Synthesis
---------

Synthesis estimated the partition 24 ps short of 1,111 ps on its offer outputs (22,448 cells, 5,122 of them
registers) and the top 6 ps short on ``req2_ready`` (27,277 cells, 6,669 registers), with the partition timed by
its slow view. Both estimates count buffers that layout builds. Neither netlist has an SLVT cell.

Worst path of each class
------------------------

``make path-classes-LEVEL CLASS_STAGE=STAGE`` times the stage's database at SS, on placement estimates before
the tree and on the stage's own extraction after routing. Slacks in ps; placement has ideal clocks at the top.

.. list-table:: Top
   :header-rows: 1
   :widths: 34 11 11 44

   * - class
     - placed
     - final
     - worst path, final
   * - issue loop
     - -134.7
     - +66.0
     - ``u_issue.lane_valid[28]`` to ``u_issue.pending_count[4]``
   * - request ports' score registers (issue loop)
     - -191.2
     - -12.6
     - ``u_issue.lane_valid[17]`` to ``u_req_port3.head_score[13]``
   * - return loop
     - -152.1
     - +50.9
     - ``u_return.g_port[3].oldest_single`` to ``u_return.g_port[3].result_q[23]``
   * - take into the partitions
     - -129.2
     - +38.8
     - ``u_return.g_port[0].valid_q`` to ``u_bank0/take0``
   * - offers across the spine
     - -91.9
     - +54.7
     - ``u_bank3/offer1_step[2]`` to ``u_return.g_port[1].result_q[41]``
   * - credit returns across the spine
     - +380.7
     - +191.7
     - ``u_bank2/credit_queue`` to ``u_issue.credit_queue_q[2]``
   * - request lanes to the partitions
     - +5.2
     - +136.4
     - ``u_issue.lane_wdata[48]`` to ``u_bank7/lane0_wdata[48]``
   * - partition reset input
     - -247.6
     - +154.2
     - ``core_rst_n_q2`` to ``u_bank3/rst_n``
   * - request ports in
     - +188.9
     - +94.6
     - ``req1_valid`` to ``u_req_port1.ready_q``
   * - ready ports out
     - -64.9
     - +67.3
     - ``core_rst_n_q2`` to ``req0_ready``
   * - return ports out
     - +144.5
     - +148.5
     - ``u_return.g_port[2].valid_q`` to ``ret2_valid``
   * - scan inputs
     - +372.1
     - +278.5
     - ``scan_in[3]`` to a return register's scan input
   * - scan outputs
     - +147.1
     - +161.3
     - ``u_return.g_port[1].list_count[47]`` to ``scan_out[6]``

.. list-table:: Partition
   :header-rows: 1
   :widths: 34 11 11 44

   * - class
     - placed
     - final
     - worst path, final
   * - queue address match and forwarding
     - +43.3
     - +3.4
     - ``rst_n`` to ``u_queue.write_tail[0]`` (the reset, below)
   * - read-modify-write
     - +57.2
     - +58.9
     - ``rst_n`` to ``u_rmw.sram_enable[0]``
   * - SRAM read
     - +323.3
     - +240.1
     - ``g_sram[0]`` ``rd_out[39]`` to ``u_rmw.g_sram_inputs[1].held_write_data[39]``
   * - return buffer
     - -15.9
     - +33.2
     - ``take2`` to ``u_retbuf.head_sequence_ahead[10]``
   * - lanes in
     - +226.8
     - +136.4
     - ``lane2_wdata[41]`` to ``lane_wdata[169]``
   * - take in
     - -15.9
     - +33.2
     - as the return buffer
   * - offers out
     - +86.1
     - +59.6
     - ``u_retbuf.offer_valid[2]`` to ``offer2_valid``
   * - credit out
     - +167.4
     - +140.6
     - ``u_queue.credit_queue`` to ``credit_queue``
   * - reset input
     - +57.2
     - +3.4
     - ``rst_n`` to ``u_queue.write_tail[0]``
   * - scan inputs
     - +435.2
     - +351.0
     - ``scan_in[1]`` to ``lane_mem[18]``

Final stage summaries: partition setup +3.5 ps, hold +5.6 ps; top setup -12.6 ps (TNS -46.2 ps), hold
+11.3 ps. Placement times the top with ideal clocks, and the tree, repair after global routing and the ECO
stage took every class but one from its placed slack to the final one.

What the trial showed
---------------------

- The issue loop and the return loop close in one cycle at 1.111 ns by layout alone. The one class left short
  is the issue loop's last half, from the lane valid registers' credit count to the request ports' score
  registers (26 levels, 1,025 ps of data). It launches 71 ps later than it captures, because the lane
  registers sit on a deeper branch of the head's tree. No path calls for a change of the RTL.
- The partition's reset input was 3 ps from failing while the top's side of it had 154 ps in hand: its
  budget moved 67 ps to the partition (600 ps). Every other spine budget had its slack shared about evenly
  between the two sides (lanes 136 and 136 ps, take 33 and 39 ps, offers 60 and 55 ps).
- The partition's ECO stage spent 30 ps of setup slack on clock sizes for port-register skew (from 98.5 to
  52.4 ps against an aim of 44.4 ps), because its floor let setup fall to 0. The floor is now 20 ps.
- ``signoff run --only timing`` on the same databases read the top at +7.2 ps setup and -2.4 ps hold (SS and
  FF), the partition at +5.0 and +4.3 ps. The hold miss is a path into ``u_bank0``'s lanes, and its cause is
  in the run record Release 2.0 correlation.
- The scan input ports no longer limit: with the chain-head flip-flops of attempt 1 (run record Release 2.0
  closure) each ``scan_in`` pin drives a head register beside it.
