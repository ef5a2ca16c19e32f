Trunk wires read at their layer's width by the detailed router (commit 2402dca)
===============================================================================

Question
--------

Run I (``runs/signoff.rst``, commit 5352b0a) failed sign-off on 63 met3 spacing faults, each between a
clock trunk net and another net, while the detailed router ended every route of the flow with 0 markers and
its own check (``drt::check_drc``) on the flow's databases showed no marker between two nets. Why does the
router not see them?

Cause
-----

In the case read in full, a met3 segment of ``clknet_5_12_0_clk_core_regs`` on the ``clock_trunk`` rule
(0.60 um) spans y = 1,107.76 to 1,108.36 um in ``5_2_route.odb``, and the met3 wire of ``_00093_`` starts
at y = 1,108.59 (its ``M2M3_PR`` pad at 1,108.555): 0.23 um and 0.195 um, under the 0.30 um of the LEF.
The router's check on that database, over a box around the place, reports nothing. The same check after
the nets were read back from sign-off's DEF copy (``routing/nets.def``, which gives each segment of a trunk
net a patch rectangle of the segment's own size as well as its path) reports four markers there, the same
two net pairs that sign-off names. The two databases have the same wire shapes, path for path.

The router reads a wire path of the database at its layer's width (0.30 um on met3) and passes over the
non-default rule that the path carries; a patch rectangle it reads at its full size. A trunk segment that
the router did not draw in the same session therefore counts as 0.30 um wide on the same centre line, and a
net 0.15 um too close to it shows no marker. This is read from the tests above and below; the router's
database reader in the OpenROAD source read for this (``io::Parser::updateNetRouting`` of the detailed
router) skips the rule of a path in the same way, but the source of the installed build was not read.

Until commit f3de510 the router drew the trunks in the same session as their neighbours, so the reading did
not matter there (Release 1.6 passes sign-off's routing check). Since f3de510 the trunks are routed by
themselves (``flow/trunk_route.tcl``) and held while the block is routed around them in another session
(``flow/detail_route.tcl``). In the main route the rule's double spacing, which the router applies from the
shape it reads, kept most neighbours away; in the antenna rounds, a trunk net routed again by itself among
the nets already routed was placed next to them, and the route that followed read both as legal.

Fix
---

``flow/trunk_wires.tcl`` gives each held trunk wire a patch over each segment wider than its layer's width
(``add_width_patches``; a path of its own with one point at the segment's lower left corner and the
rectangle) for the time of a detailed route, and takes them off again before the wire is released
(``remove_width_patches``), which stops the step with FLW-0897 unless each patch is found and the wire then
has the same shapes as before. ``flow/detail_route.tcl`` and ``flow/trunk_route.tcl`` do so around their one
route; ``flow/eco.tcl`` around each route of its antenna loop, with no patch while antennas are checked and
repaired, where a patch would count as metal area a second time.

Tests
-----

``scripts/trunk_width_check.tcl`` runs the router's check over a whole routed database with the width
patches on every trunk wire and fails on any marker between a trunk net and another net (2 threads each).

.. list-table::
   :header-rows: 1
   :widths: 44 56

   * - database
     - result
   * - run I, ``5_2_route.odb`` (after the antenna rounds)
     - FAIL: 405 trunk nets, 4,028 patches, 103 markers, 69 between a trunk net and another net, all
       Metal Spacing on met3
   * - run I, ``6_final.odb``
     - FAIL: 4,021 patches, 92 markers, 58 between a trunk net and another net, all Metal Spacing on met3;
       the 23 net pairs are those of the 63 faults of sign-off's routing check, pair for pair
   * - run H (Release 1.6), ``6_final.odb``
     - PASS: 2,388 patches, 29 markers, none between a trunk net and another net (sign-off's routing check
       passed on this layout)
   * - run I's ``5_2_route.odb`` routed again by ``flow/detail_route.tcl`` at 2402dca (below)
     - PASS: 4,028 patches, 34 markers, none between a trunk net and another net

The markers on a single net (li1 ``NS Metal`` and others) are in every database of the flow, Release 1.6
included, and sign-off's routing check passes those of Release 1.6.

The route: ``flow/detail_route.tcl`` at 2402dca, in a clone with a build folder of its own, on run I's
``5_2_route.odb`` as both ``DETAIL_ROUTE_INPUT`` and ``DETAIL_ROUTE_TRUNKS`` (8 threads, about 4 minutes).
It held all 405 trunk wires with 4,028 patches; the router found 67 markers in its iterations 0 to 2 and 0
after iteration 3, routing again only the nets beside the trunks; all 4,028 patches were then found and
taken off, shape for shape. This route was not carried on to a layout, and sign-off was not run on it.

``tests/checks/width_patches_bad_input.tcl`` on run I's ``5_2_trunks.odb`` (net ``clk_core``): with the last
patch lost, and with the first wide segment moved up by one met3 pitch while patched, ``remove_width_patches``
stopped with FLW-0897 both times ("1 patches of clk_core not found", "the wire of clk_core has other shapes
than before its patches").

In the release run at 2402dca (run J, ``runs/signoff.rst``) the routes of the antenna rounds found 979, 64
and 13 markers in their first iteration (760, 59 and 21 in run I) and ended with 0, and the check above
passes on its ``5_2_route.odb`` (4,015 patches, 32 markers, none between a trunk net and another net).

Not done
--------

Run J stopped in ECO round 1 (FLW-0897, mended in 43f46f2), and its continuation at 43f46f2 stopped in the
same round after the third route of the antenna loop of ``flow/eco.tcl``, where a patched held trunk net had
no wire after the router's call (``runs/signoff.rst``). Writing the held wires again between calls of the
router in one session is not safe; the ECO antenna loop is to route in sessions of its own, as the antenna
rounds of the detailed-route stage do, or keep the patches through the loop. No layout with the patches has
yet been through sign-off's routing check.
