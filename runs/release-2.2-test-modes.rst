Release 2.2: test-mode timing and closure
=========================================

Release 2.1 held ``scan_en`` by case analysis in both modes, so no run timed its change before and after a
capture (design review G9), and the partition's views were written in ``func`` alone. Release 2.2 frees
``scan_en`` in ``shift`` at both levels and writes the views with it free (Enfield-MME specification, section
Test modes). Both levels were laid out afresh from release 2.1's RTL.

Trial on release 2.1's databases
--------------------------------

Before any layout, release 2.1 was rebuilt from a clean clone of its commit 1acca2d (``make layout
abstract-mme_bank``, 8 threads, 5 min) and the new constraints were tried on it with the flow's timer and
with sign-off's checks run alone:

- ``func``: the head's chain into ``u_bank<k>/scan_in[0]`` was timed at 1.111 ns on release 2.1, +236.1 ps at
  SS into ``u_bank3``. The views of 2.1, written with ``scan_en`` held at 0, already carried the ``scan_in``
  setup and hold arcs. With the new false path no path ends there.
- ``shift``: the false paths by clock through the ``scan_en`` port took effect (every ``cfg_clk`` scan enable
  was launched at ``cfg_clk``'s reference, every ``clk`` one at ``clk``'s). ``scan_en`` missed hold by 17.2 ps
  at FF at the head's registers behind ``u_req_port3``'s gates, clocked at 314 ps where the mean is 267 ps in
  the flow's reading; nothing had repaired that path.
- Sign-off's crossing check (``--only crossings``) passed 12 of 12 with the new constraints, in ``shift``
  too, with the same entries: it holds the inserted scan enable at 0 and leaves the chains unsearched.
- ``--only sdc,constrained,exceptions`` passed at the partition. At the top ``constrained`` failed in
  ``shift``: "clk to cfg_clk: no bound on the paths to cfg_rst_n_q1$_DFF_P_/SE ...; cfg_clk to clk: no bound on
  the paths to core_rst_n_q1$_DFF_P_/SE and 6563 more". A full false path between the clocks removes the
  bound that a crossing must keep, so the two exceptions became false paths for hold alone; their setup stays
  timed at 10 ns.

Closure steps
-------------

Sign-off's ``--only slack`` (and ``clocks``, ``constrained``, ``exceptions`` where marked) on each top
layout of the working build. Figures in ps.

.. list-table::
   :header-rows: 1

   * - layout
     - change
     - setup ``func`` SS
     - hold ``func`` FF
     - hold ``shift`` SS, TT, FF
     - result
   * - 1
     - new constraints, 2.1's flow
     - +7.1
     - +10.6
     - -5.2, -9.3, -17.1
     - ``scan_en`` into ``u_req_port3.head[58]`` and ``u_desc_table.g_entry[24].fields_q[7]``, 40 ends at FF
   * - 2
     - the ECO stage repairs ``scan_en`` hold on the tree's nets, 5 hold cells
     - +7.1
     - +10.6
     - +25.8, +19.8, +10.6
     - slack, clocks, constrained and exceptions pass
   * - 3
     - return registers' guard band 20 to 28 ps
     - +8.3
     - +10.3
     - +27.1, +18.2, -0.7
     - ``u_return.g_port[3].result_q[61]`` into ``u_bank4/scan_in[0]``
   * - 4
     - the mode switch clears exceptions on partition pins; ``shift`` hold repair into the partitions
     - +8.5
     - +10.3
     - +27.3, +18.3, +10.3
     - pass; the repair padded 319 lane paths as well
   * - 5
     - that repair on the scan inputs alone, 4 hold cells
     - +8.3
     - +10.3
     - +27.2, +18.2, +10.3
     - pass; the working build

Layout 1 missed because the flow repaired ``scan_en``'s hold only in the tree stage, on placement estimates;
the ECO stage's slew repair of the ``scan_en`` tree, which followed, moved its branches. Layout 3 missed
because the false path of ``func`` ends on the partitions' pins, and the clean reading of a mode cleared
exceptions to ports and registers only: the stages' ``shift`` reading kept it and never timed the head's chain
into ``scan_in[0]``, which 2.1's ``func`` had repaired with the partitions' 22 ps margin. The first guard band
of 28 ps moved the return registers' cells and so that path. The partition passed sign-off's slack, clocks
and electrical checks on its first 2.2 layout (+32.4 ps setup, +6.7 ps hold, ``shift`` hold +34.1, +19.0 and
+6.7 ps at SS, TT and FF).

Scan enable on the working build
--------------------------------

``make scan-enable-LEVEL`` on sign-off's parasitics of the working build (commit a2789e1), worst path from the
``scan_en`` port by capture clock, in ps:

.. list-table::
   :header-rows: 1

   * - level, clock
     - setup SS
     - hold SS
     - hold TT
     - hold FF
     - tree: buffers and inverters, hold cells, sinks
   * - ``mme_bank``, ``clk``
     - +6,858.2
     - +52.0
     - +29.1
     - +12.5
     - 230, 1, 5,187
   * - ``mme``, ``clk``
     - +5,159.0
     - +112.8
     - +66.6
     - +34.0
     - 612, 5, 6,754
   * - ``mme``, ``cfg_clk``
     - +6,822.3
     - +58.1
     - +33.0
     - +16.7
     - (the same tree)

The same report on release 2.1's databases with the new constraints read -31.3, -24.3 and -25.0 ps of hold
at SS, TT and FF in the partition (``u_retbuf.g_offer[2].shown_step[6]/SE``) and -7.8, -11.4 and -17.6 ps at
the top, with no hold cell in either tree.

The top's ``func`` endpoints, listed by the flow's timer at SS on each final database with its own
constraints and views, are those of release 2.1 less the 32 partition scan inputs (17,716 against 17,684),
apart from two clock-gating checks on gates that synthesis named differently. No other path is new.

The views of the working build against release 2.1's (``make view-arcs-against``), worst value of each arc
group at SS: the new ``scan_en`` arcs (setup 930.4 ps, hold 197.9 ps); offers' clock to output -103.7 to
+64.2 ps (worst 706.3 against 722.8 ps); lanes' setup -45.1 to +66.3 ps; takes' setup -6.0 to +1.2 ps;
``scan_in`` within 1 ps; the clock tree paths within 0.5 ps. These are layout changes, judged by sign-off and
flat timing, not by a comparison.
