Enfield-MME integration notes
=============================

The engine is handed over as one hard block, ``mme``, of 487.73 x 228.96 um. The chip carries 16 of them beside
its processor array. These notes cover what the chip needs to place, clock, reset, connect and test it. Ports,
budgets and cycle timing are in the Enfield-MME interface document.

Placement
---------

- The outline is fixed at RTL freeze from the first full pass, and the figure above is the planned size.
- Request and return ports sit on the west edge in cluster order, cluster 0 at the north end, with ``clk`` and
  ``rst_n`` at the height of the spine (about the middle). Each cluster's 181 pins take about 56 um of the edge.
  The west edge should face the processor clusters.
- The ring, ``cfg_clk``, ``cfg_rst_n`` and the scan and test pins sit on the south edge within the first 35 um
  from the west corner.
- The block routes signals on M1 to M7 and carries its own power mesh on M8 and M9, so the chip routes no
  signal over it.
- The block contains only RVT and LVT cells and uses no SLVT mask.

Power
-----

- The block is fed from bumps on a 40 um array per rail, VDD at (20 + 40i, 20 + 40j) um from the block's
  south-west corner and VSS moved by (20, 20) um. If the chip's bump array differs, we derive the grid again
  from the Enfield-MME specification, section Power.
- The static drop inside the block is held to 2% of 0.7 V per rail, measured from the bumps. The drop ahead of
  the bumps is the chip's.
- The power figure of about 200 mW is an estimate. The figure measured on the sustained workload replaces it.

Clocks
------

- ``clk`` runs at 800 MHz and ``cfg_clk`` at 400 MHz. They may be unrelated, since the block crosses between
  them itself.
- The block's timing views give the insertion delay from ``clk`` to its registers, and the port budgets count
  from the mean arrival there. The chip balances its own registers that face the block to that delay.
- In ``shift`` both clocks run at 100 MHz.
- The block has no generated clocks. Its clock gates are transparent while ``scan_en`` is 1.

Resets
------

- ``rst_n`` and ``cfg_rst_n`` are active low. In operation they may be asserted at any time, together or
  alone, without regard to the clocks. Release is synchronized inside the block.
- Both clocks must run while their resets are held, because the logic behind the synchronizers is reset
  synchronously. Hold each reset for at least four cycles of its own clock.
- At power-up, hold ``rst_n`` until four ``cfg_clk`` cycles and four ``clk`` cycles after ``cfg_rst_n`` was
  asserted. The crossing's request flop has a power-up value until the configuration reset reaches it, and a
  core that leaves reset before that can write a random descriptor. The rule does not apply to a reset of
  either domain alone in operation.
- A core reset invalidates every descriptor, so the ring master must load the memories again after it. A
  configuration reset leaves the descriptors in place.
- While the core reset is held, ``req<c>_ready`` is 0, so no request is accepted. While the configuration reset
  is held, ``ring_out_valid`` is 0, so no ring word is sent.

Configuration ring
------------------

- ``ring_out_*`` of one engine drives ``ring_in_*`` of the next. Each engine adds one ``cfg_clk`` cycle to the
  ring.
- The master sets a header's hop count to the number of engines that the packet passes before its target, 0 for
  the first engine after the master. Hop counts run from 0 to 62, and 63 is reserved for missed packets.
- The master drives ``ring_in_first`` on the first word of every packet and sends the three words back to back.
- When the header comes round, taken set means done and hop count 63 means the engine was busy, so the master
  sends the packet again. An engine also reports missed for seven ``cfg_clk`` cycles after its configuration
  reset ends and in the first ``cfg_clk`` cycle after its core reset ends, so retries right after a reset are
  normal. A packet that does not come round within the master's time-out was lost in an engine
  under configuration reset and is sent again too. The time-out must exceed the ring's length in cycles.
- The ring ports have 1,250 ps budgets on both sides, which leaves the wire between two engines the
  ``cfg_clk`` period less the two engines' own port paths in their timing views.

Scan
----

- ``scan_en`` and ``test_mode`` are 1 throughout scan test and 0 in function. ``test_mode`` bypasses both reset
  synchronizers, so the tester drives the resets directly.
- There are eight core chains (``scan_in[7:0]`` to ``scan_out[7:0]``, ``clk``) and one configuration chain
  (``cfg_scan_in`` to ``cfg_scan_out``, ``cfg_clk``). Chains never mix the two clocks.
- Every scan port has 2 ns of input or output delay against the 10 ns shift clock.
- Each core chain runs through the four chains of one partition (4,675 flip-flops) and about 783 of the top's
  own flip-flops, about 5,900 in all. The configuration chain has 149 flip-flops.

Views handed over
-----------------

- GDS and LEF of the block
- Liberty at the slow corner (SS, 0.63 V, 100 C) and the fast corner, each written on its own
- the netlist and SPEF after routing
- the SDC for ``func`` and ``shift``
- the set-up script with the RVT and LVT cell lists that every stage used
