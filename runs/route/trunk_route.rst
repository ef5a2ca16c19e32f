Clock trunks routed by themselves on met3 and met4 (commits f3de510, 4a51b57 and 5352b0a)
==========================================================================================

Question
--------

After the detailed route of Release 1.6 the trunk report (``scripts/report_clock_trunks.tcl``) listed 233
met1 and met2 segments of trunk nets that are not pin access: the detailed router, given met1 to met4,
leaves a trunk's met3 wire short of a pin and runs on met1 or met2 to it, or takes met2 for the vertical
step from a met3 trunk down to a pin some rows away. Earlier trials (``trunk_reroute_trials.rst``) showed
that the order of nets, narrower guides and a wider rule below met3 do not keep the router on met3 and met4,
and that trunks routed alone with met1 to met4 still leave exceptions. Does the router keep to met3 and met4
when those are the only routing layers it is given, and can the rest of the block be routed around such
trunks?

The flow steps
--------------

``make flow-detail-route`` now runs, on the global-route database ``5_1_grt.odb``:

1. ``flow/trunk_route.tcl`` (8 threads): every signal net but the trunks is removed from a copy of the
   database, and the trunk nets are routed in detail with ``set_routing_layers -signal met3-met4 -clock
   met3-met4``, so that the router reaches each pin by a via stack from met3 down (mcon, via, via2). Trunk
   nets without a port whose pins lie in a box of at most 5 um of half perimeter (the local trunk nets:
   305 of 405, most of them inside the delay chains of ``flow/clock_balance.tcl``) are not routed here.
   The step stops with FLW-0895 when the router leaves a marker or a trunk net without a wire, since such a
   wire would be held into the block as a fault. It writes ``5_2_trunks.odb``, which holds only the trunk
   wires.
2. ``flow/detail_route.tcl`` (12 threads): the trunk wires of ``5_2_trunks.odb`` are copied into the block
   shape for shape as fixed wires (``flow/trunk_wires.tcl``, ``hold_trunks_from``), the block is routed
   around them, and the trunk wires are written again as routed wires. It writes ``5_2_route.odb``.
3. Up to five antenna rounds, each in sessions of its own: ``flow/route_antennas.tcl`` repairs and writes
   ``5_2_route_repaired.odb`` only when it finds a violation, with no wire on the trunk nets that got a
   diode (the repair removes it, see below); then steps 1 and 2 run again on that database, step 1
   routing only the trunk nets without a wire around the held trunk wires, and step 2 holding all trunk
   wires while it routes what the repair changed.

In the trial that held the trunk wires through the antenna repair of the same session
(``scripts/trunk_trial_first.tcl`` of commit 0573f04, below), the router's next call in that session left the
two trunk nets released after the repair without a wire: it seems to keep a net that it first read as fixed
for fixed in later calls of the session (read from that outcome, not from the router's source). Each route
that must route a released trunk net therefore starts a session of its own.

Trials
------

All on the global-route database of Release 1.6 (``5_1_grt.odb``, the same content in runs G and H and in
the release run of this flow, checked by instance locations and guides), in clones of their commits.

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - trial
     - result
   * - trunks routed alone with met1 to met4, then held (``scripts/trunk_trial_first.tcl`` of commit 0573f04,
       8 threads)
     - route with 0 markers (23 iterations); antenna repair in the same session; trunk report on the result:
       178 exceptions and 3 trunk nets without a wire (the 2 released after the repair, and ``net31154``)
   * - all 405 trunk nets routed alone on met3 and met4
     - not converging: 243 markers after 31 iterations, on met3 between via stacks of neighbouring delay-chain
       pins (1.11 um apart); stopped
   * - 90 trunk nets routed alone on met3 and met4, local span 8 um (commit f3de510, step 1)
     - 0 markers after 6 iterations (36 s); 0 um of wire on met1 and met2; 27,464 um on met3, 24,318 um on
       met4
   * - ``make flow-detail-route`` at commit f3de510 (12 threads; antenna rounds in one session each, trunk
       nets that got a diode routed with met1 to met4)
     - main route 0 markers (13 iterations); antenna rounds: 49, 5 and 1 violations; round 1 gave diodes to 6
       trunk nets, routed again with met1 to met4. Trunk report on ``5_route.odb``: 93 exceptions (37 met1, 56
       met2), 90 on those 6 nets and 3 on local nets of 6.5 to 7.6 um
   * - ``make flow-detail-route`` at commit 4a51b57 (12 threads)
     - step 1: 100 trunk nets, 0 markers (6 iterations); step 2: 0 markers (8 iterations); antenna round 1: 49
       violations, 67 diodes, 7 trunk nets routed again by step 1 (0 markers) and step 2 (0 markers); round 2:
       4 violations, 6 diodes, 1 trunk net; round 3: 1 violation, 1 diode, the same trunk net. Trunk report on
       ``5_route.odb``: **0 exceptions**, 4,022 trunk segments, 426 pin access segments, 3,677 vias, 0
       unrouted nets; 1 antenna violation left (``clknet_5_12_0_clk_core_regs``, met3 ratio 430.8 against 400
       at a ``clkdlybuf4s15_1`` input)
   * - rounds 4 and 5 of the same steps on that trial's ``5_2_route.odb`` (4 threads; commit 5352b0a makes
       five rounds)
     - round 4: 1 violation, 1 diode, the same trunk net routed again by step 1 and step 2 (0 markers each);
       round 5: no violation. Trunk report on the result: **0 exceptions**, 4,028 trunk segments, 426 pin
       access segments, 3,679 vias, 0 unrouted nets; 0 antenna violations

The trunk report on ``5_route.odb`` of the trial at commit 4a51b57 (``CHECK_ODB=.../5_route.odb openroad
-no_init -threads 1 -exit scripts/report_clock_trunks.tcl``)::

    report_clock_trunks: 405 trunk nets, 4022 trunk segments, 426 pin access segments and 3677 vias (not
      counted as trunk segments), 0 exceptions, 0 unrouted nets
    report_clock_trunks: PASS every trunk segment on met3 or met4 at double width and spacing

On that trial's ``5_2_route.odb`` after round 3, a session that only repaired and compared the trunk nets
(a trial script, not committed) saw the repair give ``clknet_5_12_0_clk_core_regs`` a diode (``ANTENNA_3677``
at (841.34, 1063.52) um) and remove the net's wire. Routed again by itself on met3 and met4, the net broke
the rule again at another of its pins in each of rounds 1 to 3, and no more after round 4.

The guard of step 1
-------------------

``scripts/trunk_route_bad_input.tcl`` writes a copy of the global-route database with met3 and met4 blocked
10 um around the first ``clkbuf_16`` that drives a trunk net routed in step 1
(``clkbuf_3_6__f_u_fwd.engine_clk``). ``flow/trunk_route.tcl`` of commit 4a51b57 (its guard is the same at
5352b0a) on that copy, run as the flow's ``run`` target of a variant of its own at 2 threads::

    trunk_route_bad_input: met3 and met4 blocked 10 um around clkbuf_3_6__f_u_fwd.engine_clk
    trunk_route: 5_1_grt.odb, 100 trunk nets routed here, 0 trunk wires held, 305 local trunk nets without a
      wire left to the detailed route, 62598 other signal nets removed
    [ERROR FLW-0895] trunk_route: 6 router markers left on the trunks, see .../5_2_trunks_drc.rpt
    Error: trunk_route.tcl, 106 FLW-0895

The same test with the step of commit f3de510 (local span 8 um) stopped with 8 markers.

``make trunk-route-guard-test`` now runs this test. On the global-route database of Release 1.7 (run N,
``5_1_grt.odb`` read in place through ``GRT_ODB``), with the step of e8bd577 at 4 threads, it blocked the
same driver and the step stopped the same way (100 trunk nets routed, 305 local trunk nets left, 6 router
markers after 64 iterations, 16 min 50 s in all)::

    [ERROR FLW-0895] trunk_route: 6 router markers left on the trunks, see .../5_2_trunks_drc.rpt
    trunk-route-guard-test: the trunk route stopped on the blocked driver, as it must

The release run at commit 5352b0a (run I)
-----------------------------------------

``make signoff`` at commit 5352b0a from an empty ``build/`` (``../signoff.rst``, run I) repeated the last
two trials: the same 100 trunk nets in step 1, the same iterations and marker counts in step 2 and in
rounds 1 to 3, round 4 clearing the last antenna violation and round 5 finding none. The trunk report on
the database after the detailed route (``5_route_before_eco.odb`` of ECO round 1)::

    report_clock_trunks: 405 trunk nets, 4028 trunk segments, 426 pin access segments and 3679 vias (not
      counted as trunk segments), 0 exceptions, 0 unrouted nets
    report_clock_trunks: PASS every trunk segment on met3 or met4 at double width and spacing

ECO round 1 held the 405 trunk wires while it routed and repaired antennas, and released 404 after: the
wire of ``net31073`` (a two-pin trunk net of 9.6 um) was gone, in one of the three antenna repairs of the
round or their routes (which one was not read), and the trunk step after the round (``flow/eco_trunks.tcl`` of that
commit) routed it again among the other nets with met1 to met4: 2 met1 exceptions, the 2 of the final
report. Rounds 2 to 5 changed no trunk net.

Sign-off failed on the layout: its routing check found 63 met3 spacing faults between trunk nets and
other nets, 60 of them on five of the seven trunk nets that antenna round 1 routed again by themselves,
and the DRC deck 44 m3.2 faults at the same places (``../signoff.rst``). The router's own check on the
flow's databases does not show them. Until that is understood, routing a trunk net by itself next to nets
that are already routed, and holding it while the router repairs what it meets, is not safe: the antenna
rounds do exactly that, and so does the ECO trunk step of commit 24a0ffa below.

The ECO trunk step routed like the detailed route (commit 24a0ffa, after run I)
-------------------------------------------------------------------------------

Commit 24a0ffa makes ``flow/eco_trunks.tcl`` only find the trunk nets whose wires or pins the round
changed, take their wires off and route them again globally; ``flow/trunk_route.tcl`` then routes them by
themselves around the other trunk wires and ``flow/detail_route.tcl`` routes the block with every trunk
wire held. Trial, on a copy of run I's database after ECO round 2 as ``5_route_before_eco.odb`` and the
same database with the wire of ``net31073`` taken off as ``5_route.odb``, the three steps as
``flow/flow.mk`` runs them, at 3 threads::

    eco_trunks: 1 of 405 trunk nets changed by the round and routed again globally with their rule: net31073
    trunk_route: 5_route_trunks_input.odb, 1 trunk nets routed here, 404 trunk wires held, 0 local trunk
      nets without a wire left to the detailed route, 62762 other signal nets removed
    [INFO DRT-0199]   Number of violations = 0.
    detail_route: 5_route_trunks_input.odb, 405 of 405 trunk wires copied from 5_5_trunks_9.odb and held
    [INFO DRT-0199]   Number of violations = 0.

The trunk report on the result: 0 exceptions (4,026 trunk segments, 426 pin access segments, 3,679 vias,
0 unrouted nets), and ``check_antennas`` finds no violation. Sign-off was not run on it, so whether its
routing check finds the faults of run I there as well is not known. Commit 24a0ffa has not been through
``make signoff``.
