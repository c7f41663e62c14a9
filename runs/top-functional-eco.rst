Functional ECO of the top for the ring node
===========================================

The ring node change (run record Ring node faults of release 1.0) reaches the top as a functional ECO on its
routed database of release 1.0. The partition, its eight placements, the pins and the outline stay as they are.

Start database
--------------

The repository keeps no copy of the release 1.0 top. ``eco/ring_node.patch`` holds the RTL change against
release 1.0 (``make eco-patch`` writes it from the tag). The base stages copy the current RTL, take the patch
back and synthesize that, which gave a netlist equal byte for byte to the release 1.0 synthesis of the top.
From it the top's stages, floorplan to timing ECO, run as in release 1.0. In the working build their DEF
(``build/mme/eco/mme.def``) equals the one of the release 1.0 run byte for byte, and that DEF is the start of the
functional ECO and of sign-off's frozen check.

Patch
-----

``flow/functional_patch.py`` compares the synthesized netlists before and after the change. Synthesis of the
whole top maps the unchanged logic differently each time (3,277 endpoints had other cones), so the changed
module is named: its registers (``u_cfg_node.*``) and the inputs that only it reads (``ring_in_*``). Of the 287
endpoints that these reach through logic, 75 have new cones.

.. list-table::
   :header-rows: 1
   :widths: 50 15

   * - endpoints with a new cone
     - count
   * - node output register (``ring_out_data``, ``ring_out_first``, ``ring_out_valid``)
     - 34
   * - crossing's held descriptor bits fed by the staged fields (``held_desc``)
     - 34
   * - crossing's held index, request flop and held word's clock-gate enable
     - 7

The other 24 held descriptor bits (the ranks) come straight from the ring input before and after. The node
loses 44 registers (42 flip-flops of the staged header, word 1, position and capture, and its two clock gates)
and gains 71 (the two holding stages and the framing flop). The new cones take 115 cells from the synthesized
current RTL.

Stage
-----

The functional stage (``flow/functional.tcl``, part of ``make layout``) runs on the start database:

- disconnects the changed endpoints and deletes the removed registers
- adds the new cones and flip-flops, joined to the routed design at registers and ports of the same names,
  with ring inputs taken behind their port buffers
- deletes every cell of the old cones, the scan links between removed flip-flops and the buffers under the
  removed clock gates once it drives nothing
- places the new cells in the head region, each first at the mean place of what it connects to, with every
  other cell locked (largest move 4.9 um, all of them within 25 um of the head's south-west corner, beside the
  ring pins)
- puts each new flip-flop on the least loaded ``cfg_clk`` leaf and ``scan_en`` branch within 25 um, so the
  two leaves that fed the removed clock gates take new flip-flops
- stitches the new flip-flops into the ``cfg_clk`` chain, in a snake of their own after the crossing's last
  flip-flop, and relinks the kept ones around the removed ones
- repairs slew, load and hold on the touched nets alone, every other net held
- routes the touched nets again (incremental global route, detailed route, the router's marker mender)

.. figure:: ../doc/functional_eco.png

   The head's south end (0 to 40 um by 0 to 30 um) after the ECO, wires hidden, with the new cells marked
   (``make picture-functional-mme``)

The timing ECO (``flow/eco.tcl``) then runs again as the final stage. Both stages together took under a minute at 8
threads (21 s and 37 s).

.. list-table::
   :header-rows: 1
   :widths: 50 15

   * - figure, functional stage against its start (own count, working build of 11dbb8e)
     - value
   * - cells added (186 patch cells, 21 hold buffers)
     - 207
   * - cells removed (151 of the old cones and registers, 11 buffers of old scan links)
     - 162
   * - start cells resized or moved
     - 0
   * - nets rerouted
     - 450
   * - routing markers after the mender
     - 0
   * - ``cfg_clk`` chain, flip-flops (was 149)
     - 178
   * - scan links made anew
     - 96

The final stage added 24 hold buffers (7 endpoints under the 12 ps margin), resized one cell and routed 49
nets again, with no marker left.

Sign-off
--------

Sign-off's runs on the working build of 11dbb8e (``--only`` runs of everything but the testbench groups and
DRC, and the recording run) passed every check that they made. The frozen check compared the final DEF with
the start DEF for ports, pins, pin order, outline, clock tree and placement. Its exceptions are the node's
own cells and the 118 other cells that the patch took out (``make frozen-except`` writes them from the two DEFs and
fails if a start cell moved). The clock tree's changes are the new flip-flops as sinks on existing leaves and
the removal of the old clock gates with the one buffer under them.

.. code-block:: text

    PASS  frozen       7 of 7 items passed, 252 s
            note: clock_tree: frozen.except allows 116 changes
            note: placement: frozen.except allows 172 changes
    cells_added=231 cells_removed=162 cells_resized=1 cells_moved=0 nets_rerouted=737

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - top, sign-off
     - release 1.0 (run record Release 1.0)
     - after the ECO
   * - setup slack, SS
     - +55.2 ps
     - +55.2 ps
   * - hold slack, FF
     - +10.8 ps
     - +9.9 ps
   * - static IR drop
     - 1.21% (8.46 mV)
     - 1.21% (8.45 mV)
   * - power at the workload (estimate)
     - 216.6 mW
     - 216.4 mW
   * - cells at synthesis, own
     - 26,828
     - 26,945

The worst hold path is not in the ring node. Sign-off's equivalence check proved the final netlist equal to
the synthesis of the current RTL, and its rtl check equal to the RTL itself. The equivalence checker also
proved that synthesis equal to the RTL (``make equiv-top``, 18 s).

The scan shift simulation passed every chain of the final top, the ``cfg_clk`` chain with 178 flip-flops
(inverted 0), and the four-state reset check passed its eight cases with its bad inputs failing.

Partition
---------

The partition's stages did not run again. Against the release 1.0 build, its synthesized and final
netlists, DEF, SPEF, abstract and three timing views are equal byte for byte, and ``strmcmp`` found its GDS
equal in content. The first 16 hex digits of the SHA-256 sums, the same in both builds:

.. list-table::
   :header-rows: 1
   :widths: 50 25

   * - file
     - SHA-256
   * - ``mme_bank/synth/mme_bank.v``
     - 7e412056ebb3b457
   * - ``mme_bank/eco/mme_bank.v``
     - e81c8eaafa8f31d1
   * - ``mme_bank/eco/mme_bank.def``
     - 74ee258e368ad082
   * - ``mme_bank/eco/mme_bank_slow.spef``
     - 63dbc5b8d49d1d63
   * - ``mme_bank/views/mme_bank.lef``
     - bdff370b91b860a2
   * - ``mme_bank/views/mme_bank_slow.lib``
     - f49dc74071ad2319
   * - ``mme_bank/views/mme_bank_typical.lib``
     - 236a55c226b27ee8
   * - ``mme_bank/views/mme_bank_fast.lib``
     - ceceea8d94cf3b0c

Its whole sign-off passed (SIGNOFF PASS, 28 checks). Its power moved from 25.08 to 25.06 mW because the top's
workload run, which gives its activity, now loads descriptors with the new ring timing.

Release 1.0 from its tag
------------------------

A clone checked out at the tag v1.0 built both levels with ``make layout`` at 4 threads in 11 min 14 s. Its
top synthesis, top DEF, partition DEF and partition views equal those of the release 1.0 run byte for byte.

Not checked
-----------

- The patch generator names the changed module by hand; a change that reaches other endpoints through logic
  outside the named registers and inputs would be missed. Sign-off's equivalence and rtl checks would show it.
- The ECO's own timing repair reads placement estimates for the new nets. The final timing ECO reads the
  extraction.
