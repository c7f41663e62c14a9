Top routing markers
===================

The final sign-off of 0806770 failed the top's routing check on three ``Lef58EolKeepOut`` markers on M2 in
the west head, between net ``_27308_`` and the pin of ``u_issue.g_score[18].count_q[2]``:

.. code-block:: text

    fail rules/Lef58EolKeepOut/M2: 3 ... _27308_ and inst:u_issue.g_score[18].count_q[2]$_SDFF_PP0_ at 15.338 133.524 um

Cause
-----

The router reads the same rule and saw the same place. Its own check at the end of the route stage left
two markers there, and the log said so:

.. code-block:: text

    [WARNING DRT-9910] 2 violations are left after 3 rounds; this layout does not close.
    [INFO DRT-9984] Why: new starts and the exact solver did not open the last knots.

The ECO stage routed around them and ended with the same two. The stage went on regardless, because no step
of the flow counted what the router left. The rule sets agree: the routing check of sign-off, run on the
routed database with every layer open for routing, and the router's check with the layers of the flow give
the same two markers (sign-off counts the same edge as three). The knot is a pin-access one. ``_27308_`` runs
on M2 between a gate at x = 14.63 um and one at 15.66 um and ends next to the flip-flop's M2 pin at 15.34 um.

The first top run had three markers of the same rule at (11.66, 146.18) um, and the clean-checkout runs of
30ce577 and b2c7bdf had none. These builds did not share their inputs. The clean checkout synthesized the
top before the partition's slow view existed, so its top netlist differed from the working copy's, and with
it placement and routing (fixed in 099dfb4, where ``make layout`` builds the partition and its views first).
Where the inputs agree, stages repeat exactly at the pinned 8 threads. The partition's synthesized netlist,
routed database and slow view of the clean run of b2c7bdf are byte for byte those of the working copy.

Fix
---

- After detailed routing, in the route and ECO stages, the router's marker mender runs on what is left.
  On the routed top of 0806770 it cleared both markers in 4 s.
- Then the same check that sign-off's routing check runs counts the markers over the whole die (2 s at the
  top). Any marker left stops the stage, with the database kept beside the report, so a rebuild cannot
  carry markers into sign-off silently.

Both were run on the final top of 0806770 in a scratch session. The mender and count gave 0 markers. Without
the mender the count found the two markers and the stage stopped.

.. list-table::
   :header-rows: 1

   * - database
     - router's last check
     - check after mender
   * - top, route stage of 0806770
     - 2
     - not run
   * - top, ECO stage of 0806770
     - 2
     - 0
