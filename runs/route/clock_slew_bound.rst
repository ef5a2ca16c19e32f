Clock transition bound at the tree step: where the driver copies go
===================================================================

Runs: the tree step (``make flow-route-start flow-cts``, 4 threads) on run X's placement (``bands``
synthesis and ``3_6_place_repair_timing.odb`` of ``make signoff`` at 835164f, copied into a clone with an
empty ``build/``), with the flow of commit cb541bd and, for the first variants, the same flow with the
placement of the copies or the target changed by hand in the clone. The chosen variant then went through
global routing (``make flow-grt``, 8 threads). Figures come from the flow's logs, from
``scripts/check_clock_tree.tcl`` on ``4_cts.odb`` with placement parasitics, and from
``scripts/probe_tree_slew.tcl``. Nothing of these runs was routed in detail; run Z
(``runs/signoff.rst``) is the whole flow of cb541bd.

The problem
-----------

The specification limits the transition on clock nets to 0.40 ns. On run X's routed layout, with sign-off's
parasitics, 73 clock pins were over it at ss_100C_1v60 (``make check-clock-slew``). The same nets read
0.42 to 0.61 ns on run X's ``4_cts.odb`` with placement parasitics::

  probe_tree_slew: clknet_5_15_0_clk_core_regs        L8  trunk 0.604 ns   1639 um   9 loads  driver clkinv_16 clkbuf_5_15_0_clk_core_regs at (841, 1312); loads clkbuf_16 x8, inv_12 x1
  probe_tree_slew: clknet_3_2__leaf_u_fwd.engine_clk  L3  trunk 0.596 ns    410 um  12 loads  driver clkinv_16 clkbuf_3_2__f_u_fwd.engine_clk at (695, 967); loads clkinv_16 x12
  probe_tree_slew: clknet_5_10_0_clk_core_regs        L8  trunk 0.498 ns   1346 um  15 loads  driver clkinv_16 clkbuf_5_10_0_clk_core_regs at (799, 1527); loads clkbuf_16 x15

With sign-off's parasitics on run X's ``6_final.odb`` the same three read 0.543, 0.582 and 0.457 ns. The level-8 nets of ``clk_core_regs`` are wire-bound: ``clknet_5_10_0_clk_core_regs``
drives eight leaf buffers at the west edge (x 26 to 56 um) and seven at x 204 to 456 um from a driver at
x 799 um. ``clknet_3_2__leaf_u_fwd.engine_clk`` is pin-bound: twelve clkinv_16 inputs (0.49 pF) within
410 um.

Placement estimate against sign-off's parasitics
------------------------------------------------

``scripts/probe_tree_slew.tcl`` on run X's ``4_cts.odb`` (placement parasitics) and on its
``6_final.odb`` with sign-off's ``ss_100C_1v60.spef``: of the 265 tree nets that read over 0.15 ns on the
estimate and kept their names, the routed value was 0.979 times the estimate on average; 238 trunk nets
0.977 (0.80 to 1.369), 27 leaf nets 0.998 (0.961 to 1.077). The largest ratio, 1.369, is
``clknet_5_4_0_clk_core_regs`` (0.274 to 0.375 ns), whose parent net ``clknet_3_1_0_clk_core_regs``
was itself over the limit. A target of 75% of the limit (0.30 ns) on the estimate therefore leaves
0.40 ns after routing at the largest ratio seen.

Variants
--------

All split each tree net whose load pins read over the target among copies of its driver, by location, in
up to six passes (``bound_clock_slew`` in ``flow/clock_fanout.tcl``), before the delay buffers of
``flow/clock_balance.tcl``.

.. list-table::
   :header-rows: 1
   :widths: 30 14 14 42

   * - copies placed
     - target
     - copies
     - result
   * - beside the driver (commit a5ced2a, run Y)
     - 0.30 ns
     - 41
     - worst 0.366 ns; skew at ss 0.278 ns; after routing the far groups hung on nets of about 2,000 um,
       which the ECO rounds gave repeaters: skew 1.043 ns, port skew 0.629 ns (run Y)
   * - at the middle of their loads
     - 0.30 ns
     - stopped
     - diverged: each copy took its far wire onto the parent net; worst 0.794, 0.680, 0.562, 0.693 and
       0.997 ns after passes 1 to 5; the flow stopped with FLW-0960 (three nets over 0.40 ns)
   * - half way from the driver to their loads
     - 0.28 ns
     - 47
     - nine nets left over the target (0.292 to 0.356 ns), the root net ``clknet_0_clk_core_regs`` at
       0.356 ns among them; 122 delay buffers
   * - half way from the driver to their loads (cb541bd)
     - 0.30 ns
     - 32
     - worst 0.606, 0.578, 0.410 and 0.356 ns after passes 1 to 4; none left over the target but four nets
       that cannot take a copy (0.322 to 0.356 ns); 181 delay buffers

The flow of cb541bd, on this placement::

  clock_fanout: slew pass 1, worst 0.606 ns at a tree load pin, 14 nets over 0.300 ns or 16 loads, 13 split now, 3 that cannot be split
  clock_fanout: slew pass 4, worst 0.356 ns at a tree load pin, 1 nets over 0.300 ns or 16 loads, 1 split now, 4 that cannot be split
  clock_fanout: slew pass 5, worst 0.356 ns at a tree load pin, 0 nets over 0.300 ns or 16 loads, 0 split now, 4 that cannot be split
  clock_fanout: net33267, 2 loads, 0.356 ns over 0.300 ns or 16 loads, left
  clock_fanout: clknet_1_0_0_u_fwd.engine_clk, 6 loads, 0.354 ns over 0.300 ns or 16 loads, left
  clock_fanout: clknet_0_u_inv.engine_clk, 4 loads, 0.337 ns over 0.300 ns or 16 loads, left
  clock_fanout: clknet_2_2_0_u_inv.engine_clk, 15 loads, 0.322 ns over 0.300 ns or 16 loads, left
  cts_finish: 32 tree buffers copied to bound clock transition to 0.300 ns, under the SDC's 0.400 ns
  cts_finish: 181 clk_core delay buffers added

``net33267`` is the ``clk_core`` port buffer's net and ``clknet_0_u_inv.engine_clk`` the net below
``u_inv``'s clock gate; on run X's layout sign-off's parasitics read them at 0.337 and 0.300 ns. On the
finished ``4_cts.odb`` the worst tree net is ``clknet_0_u_inv.engine_clk`` at 0.337 ns, then ``net33267``
at 0.319 ns; the others are at or under 0.298 ns.

The clock tree check on that ``4_cts.odb`` (placement parasitics)::

  check_clock_tree: slow: clk_core, 4720 register and macro clock pins: insertion delay 2.930 to 3.243 ns, skew 0.314 ns
  check_clock_tree: slow: hclk, 140 register and macro clock pins: insertion delay 0.868 to 0.886 ns, skew 0.019 ns

Run X's tree read 2.786 to 3.163 ns (skew 0.377 ns). The step's repair left setup at +0.02 ns and hold at
+0.05 ns with placement parasitics. A second tree step at the committed code gave the same database
(``4_1_cts.odb`` hash 15ff10330bf2 in both logs).

Global routing of that tree (8 threads): no overflow (run X: 2 on met4), 4,798,356 um of route (run X
4,767,962 um); the step's repair ended at 0.000 ns of setup slack with 93 buffers and 16 hold buffers.

After routing
-------------

Run Z (``make signoff`` at cb541bd, ``runs/signoff.rst``) repeated the tree step of the chosen variant, to
the same copies, delay buffers and slacks. With the flow's extraction before the ECO rounds,
``scripts/probe_tree_slew.tcl`` on its ``5_route_before_eco.odb`` found one tree net over the limit::

  probe_tree_slew: clknet_3_5_0_clk_core_regs_split_0  L8  trunk 0.508 ns  610 um  3 loads  driver clkinv_16 clkbuf_3_5_0_clk_core_regs_split_0 at (1774, 1078); loads clkinv_16 x3

(line shortened), and every other tree net at or under 0.358 ns. Its far load, the copy
``clkbuf_5_23_0_clk_core_regs_split_0_split_0`` at (1799, 1658) um, lies above ``u_lb1_o`` (y 1233.1 to
1649.7 um); the driver and the two other loads lie below it. The detailed route runs east on met3 to
x 2352 um, past the macro's east end at 2311.5 um, north on met4 and west again: 1,806 um (1,175 um of
met3, 631 um of met4) for 610 um across. The placement estimate, whose Steiner tree crosses the macro, had
read 0.264 ns. Sign-off's parasitics then read 0.5085 ns at that load, and run Z failed the clock
transition check on this net's four pins alone.

The eighth ECO round of commit 6a8f177 (``flow/clock_detours.tcl``) gives such a load a copy of its
driver at the middle of the row's channel nearest the way from driver to load, here the 96.6 um channel
between ``u_lb1_e`` and ``u_lb1_o`` at x 1580.1 um. In a scratch session on run Z's routed database before
its ECO rounds, with that extraction and placement estimates for the new nets, the two near loads read
0.146 ns, the copy's net 0.212 ns and the driver's input net 0.266 ns (0.148 ns before). Run Z2
(``runs/signoff.rst``) ran that round on run Z's layout: every clock pin within 0.40 ns with sign-off's
parasitics, worst 0.3511 ns at ss, and ``clk_core`` skew at ss 0.393 ns (run Z 0.583 ns), since the
latest registers hung below that load.
