Runs
====

One line for each run of the layout flow that decided something. Figures are the flow's own, at
ss_100C_1v60 with the long-life derates, unless the record says otherwise; "-" is a figure the run did not
reach. WNS and TNS are clk_core setup slack in ns; hold is the worst hold slack in ns; overflow is the
global router's; area is the standard-cell area in um2 (macros excluded). A trial or probe script that has
since been removed from the tree is named with the commit that holds it as it ran.

.. list-table::
   :header-rows: 1
   :widths: 22 14 8 8 8 10 7 10 13

   * - run
     - stage reached
     - WNS
     - TNS
     - hold
     - overflow
     - DRC
     - area
     - record
   * - synthesis, ``-noabc``
     - synthesis
     - -
     - -
     - -
     - -
     - -
     - 404,859
     - ``synth/cell_count.rst``
   * - synthesis, ``-noabc -booth`` (kept)
     - synthesis
     - -
     - -
     - -
     - -
     - -
     - 353,787
     - ``synth/cell_count.rst``
   * - grid, first hooks
     - placement
     - -0.067
     - -
     - not judged
     - -
     - -
     - -
     - ``place/compare.rst``
   * - grid, final hooks
     - placement
     - -0.030
     - -0.05
     - not judged
     - 10,480 (estimate)
     - -
     - 479,567
     - ``place/compare.rst``
   * - bands, final hooks (kept)
     - placement
     - -0.032
     - -0.05
     - not judged
     - 75 (estimate)
     - -
     - 478,919
     - ``place/compare.rst``
   * - ``bands_route``: clock tree on an earlier bands placement
     - clock tree
     - +0.004
     - -
     - -0.087
     - -
     - -
     - -
     - ``route/cts_tree.rst``, ``route/cts_test_controls.rst``
   * - ``bands_route``: global route, first to third run
     - global route, stopped
     - -0.003
     - -
     - +0.050
     - 1,657 at round 20 (first); 49 with blockages
     - -
     - -
     - ``route/global_route.rst``
   * - ``bands_route``: global route, fourth run, and detailed route
     - detailed route, antenna rounds
     - -
     - -
     - -
     - routed through
     - 0 router markers after 7 iterations (1,836 s); antenna faults 93, 13, 5 after successive repair rounds
     - -
     - this table; the flow logs of the run were not kept
   * - ``bands_route``: final database and GDS
     - final, hand-off views
     - -0.670
     - -5.10
     - +0.08
     - 49 (one track at SRAM top-edge pins)
     - 0 router markers, 0 antenna faults
     - -
     - ``route/final.rst``
   * - ``bands_tree``: own ``clk_core`` tree by recursive bisection, on the current placement
     - clock tree
     - -
     - -
     - -
     - -
     - -
     - -
     - ``route/cts_tree.rst`` (clk_core 2.801 to 4.668 ns at ss with placement parasitics; dropped)
   * - ``bands_final``, first: inverter pairs; repair with 50% slew and 20% capacitance margin at global
       route
     - global route, stopped
     - -0.02 (tree step)
     - -
     - +0.05 (tree step)
     - 47
     - -
     - -
     - this table: the global route's ``repair_design`` took 72 minutes (16 without margins) and the run was
       stopped
   * - ``bands``, synthesis with ``-nofsm``: placement
     - placement
     - -0.096
     - -0.10
     - not judged
     - -
     - -
     - 484,138
     - ``make flow-report-bands``; the first attempt stopped with a segmentation fault in ``repair_design``
       with the same margins, and was resumed from global placement without them
   * - ``bands_final``: tree step, first and second attempt
     - clock tree, stopped
     - -
     - -
     - -
     - -
     - -
     - -
     - this table: a segmentation fault in ``repair_design`` with the margins; then ``insert_buffer`` refused
       the second delay cell behind a first one already kept from repair (RSZ-3003)
   * - ``bands_final``: global route, first attempt
     - global route, stopped
     - -
     - -
     - -
     - 127
     - -
     - -
     - this table: ``repair_design`` after the antenna repair stopped with EST-0104 (inconsistent parasitics
       state) and the step failed
   * - ``bands_final``: global route, second attempt
     - global route, stopped
     - -
     - -
     - -
     - 127
     - -
     - -
     - this table: with placement parasitics the same repair ran, and the legalization inside the
       incremental global route after it stopped with a segmentation fault; its database from before the
       antenna repair (``5_1_grt_before_antennas.odb``) was kept, the repair after the diodes dropped, and
       the antenna repair made a stage of its own (``flow/antenna_repair.tcl``), run on that database
   * - ``bands_final``: final database and GDS (whole sign-off run)
     - final, sign-off
     - -0.660 (sign-off, ss)
     - -2.62
     - +0.093 (ff)
     - 127 (accepted)
     - 0 router markers, 0 DRC violations, 10 antenna nets
     - 532,847
     - ``route/final.rst``, ``signoff.rst``
   * - clock tree trial on the previous placement, hooks of 1515663 and of 0e7b216
     - clock tree
     - +0.01, +0.03
     - -
     - +0.05, +0.05
     - -
     - -
     - -
     - ``route/clock_tree_trial.rst``: nets over 16 loads 3 to 0; ``clk_core`` skew at ss 0.707 to 0.343 ns
       with placement parasitics
   * - ECO stage trial on the previous routed layout (``eco_try``)
     - ECO, routed
     - -0.66 before
     - -4.16 before
     - +0.06 before
     - -
     - 0 router markers, 0 antenna nets (``check_antennas``)
     - -
     - ``route/eco_trial.rst``: four tries; DPL-0033, DRT-0509 and DRT-1010 fixed in turn
   * - ``bands``: placement of the netlist with the registered table answer (437f8e2), 8 threads
     - placement
     - +0.02
     - 0.0
     - -
     - 42 (placement's global route)
     - -
     - 480,835
     - ``place/bands_placed.rst``
   * - ``bands_final`` (0e7b216): clock tree, first attempt
     - clock tree, stopped
     - -
     - -
     - -
     - -
     - -
     - -
     - this table: the fanout check stopped the step (FLW-0882): two sinks moved in one pass onto
       ``clknet_leaf_129_clk_core_regs`` gave it 17 loads; fixed in commit b685686
   * - ``bands_final`` (b685686): clock tree, second attempt
     - clock tree
     - +0.04
     - 0.00
     - +0.05
     - -
     - -
     - -
     - ``route/final.rst``: own check with placement parasitics, ``clk_core`` skew 0.367 ns, insertion
       3.411 ns at ss
   * - ``bands_final``: global route and antenna stage, first attempt
     - antenna stage, stopped
     - -0.095 (global route)
     - -0.1
     - +0.050
     - 91 (accepted)
     - -
     - -
     - this table: ODB-0373, the antenna repair tried to connect a diode to a read-register net kept from
       repair; ``with_nets_released`` in ``flow/common.tcl`` (d2af3fd)
   * - ``bands_final`` (4fe7175): ECO stage, first and second attempts
     - ECO, stopped
     - -0.29 before (extracted)
     - -0.36 before
     - +0.04 before
     - -
     - 0 router markers before the antenna round
     - -
     - this table: a segmentation fault in ``RepairAntennas::setDiodeLoc`` after diodes were destroyed in
       the session (2ce2ed5: moved instead), then GRT-0183 on a trunk net (4fe7175: rules lifted around the
       repair)
   * - ``bands_final`` (4fe7175): ECO stage, finish and whole sign-off run
     - final, sign-off
     - -1.180 (sign-off)
     - -
     - -0.146 (sign-off, ss)
     - -
     - 60 trunk nets open; 177 min-area markers; 0 antenna nets
     - 525,380
     - ``route/signoff_eco_opens.rst``: the ECO session's route after the antenna rounds left the trunks
       open; ``flow/eco_trunks.tcl`` (4150805)
   * - ``bands_final`` (8d2a878): trunk reroute, ECO round 2, trunk reroute, finish
     - final
     - -1.50 before round 2 (flow's extraction)
     - -40.9 before
     - +0.04 before
     - -
     - 0 router markers; 1 antenna net
     - -
     - ``route/final.rst``; the whole sign-off run on it in ``signoff.rst``
   * - ``bands`` and ``bands_final`` rebuilt from an empty ``build/`` (136872e, 937df83): placement, tree,
       global route, antenna stage, detailed route
     - detailed route
     - +0.02 (placement)
     - 0.0
     - +0.05 (global route)
     - 91 (accepted)
     - 0 router markers after the eighth pass; antenna rounds 48, 2, 1 nets
     - 480,835 (placement)
     - ``route/final.rst``: the placement repeated the previous build's figures to the digit
   * - ``bands_final`` (75cbfd9): ECO stage, first try
     - ECO, stopped
     - -
     - -
     - -
     - -
     - -
     - -
     - this table: ``repair_design`` stopped with EST-0104 (inconsistent parasitics state): the placement
       estimate came before the SRAM output buffers, which left it stale; f079c11 estimates after them
   * - ``bands_final`` (f079c11): ECO round 1 and its trunk reroute
     - ECO, routed
     - -0.17 before (flow's extraction)
     - -0.17 before
     - +0.04 before
     - -
     - 0 router markers; antenna rounds 30, 3, 1 nets
     - -
     - ``route/final.rst``: repair with placement estimates for the nets it makes; trunks routed with
       their rule, 0 markers
   * - ``bands_final`` (f079c11): ECO round 2, first try
     - ECO, stopped
     - -0.46 before (flow's extraction)
     - -2.47 before
     - +0.05 before
     - -
     - -
     - -
     - this table: the setup repair stopped with GRT-0703 when it removed a buffer; 08292e7 repairs without
       buffer removal
   * - whole sign-off run on round 1 (f48424a), stopped before ``drc``
     - sign-off, stopped
     - -0.462 (sign-off, ss)
     - -2.515
     - -
     - -
     - lvs, routing passed; 1 antenna net
     - -
     - ``route/final.rst``: slew 267 pins at ss, capacitance 11; ``in_ready`` met; stopped to make room for
       round 2
   * - ``bands_final`` (08292e7): ECO round 2 without buffer removal, trunk reroute, finish; release run
       (``make signoff-layout`` at ed5efd7)
     - final, sign-off
     - -0.039 (sign-off, ss)
     - -0.102
     - +0.086 (sign-off, ff)
     - -
     - 0 router markers, 0 DRC violations, 0 antenna nets
     - 525,517
     - ``route/final.rst``, ``signoff.rst``: SIGNOFF FAIL (slack and electrical open under their pending
       rows; antenna failed only on a stale pending row); trunk report 668 exceptions
   * - ``bands_eco3``: third ECO round as a trial on the release layout (changes not committed)
     - ECO, routed
     - -0.334 after (flow's extraction)
     - -1.047 after
     - +0.011 after
     - -
     - 0 router markers; slew faults 231 to 152, capacitance 11 to 1
     - -
     - ``route/eco_round3_trial.rst``: not taken into the flow, setup and hold worse
   * - ``bands_eco4``: the output buffers of the third-round trial alone, as an extra round on the release
       layout
     - ECO, routed
     - +0.001 after (flow's extraction)
     - 0.000 after
     - +0.051 after
     - -
     - 0 router markers; slew faults 231, capacitance 11 to 1
     - -
     - ``route/eco_round3_trial.rst``: taken into ``flow/eco.tcl`` after the release
   * - ``bands_s6a``, ``bands_s6b``, ``bands_s6c``: ECO rounds 3 to 6 as trials on copies of the release
       layout, splitting long nets along their routes
     - ECO, routed
     - +0.015 after round 6 on ``bands_s6c`` (flow's extraction)
     - 0.000
     - +0.057
     - -
     - 0 router markers; slew faults 231 to 10, capacitance 11 to 1
     - -
     - ``route/eco_split_trial.rst``: taken into ``flow/eco.tcl`` (7c886cb, a2b18e3); splitting a clock net
       was tried and left out (hold -0.011 ns)
   * - ``bands_final`` (7c886cb): one ``make signoff`` from an empty ``build/`` of a fresh clone; four ECO
       rounds that split long nets along their routes; release run of Release 1.1
     - final, sign-off
     - +0.014 (sign-off, ss)
     - 0.000
     - +0.086 (sign-off, ff)
     - 91 (global route, as before)
     - 0 router markers, 0 DRC violations, 0 antenna nets
     - 526,875
     - ``route/final.rst``, ``signoff.rst``: SIGNOFF FAIL (slack only on its stale pending row, then PASS
       alone; electrical open: 30 slew and 4 capacitance faults at ss); trunk report 775 exceptions
   * - SRAM edge probe: global route of the nets among the cells fixed at the floorplan, with top edges
       0.8, 3.5 and 0.58 um above a routing-cell boundary (commit a2b18e3 with the offset changed in a
       scratch copy, and 9924d2a)
     - floorplan
     - -
     - -
     - -
     - met4 615, 608, 67; 6 at 9924d2a
     - -
     - -
     - ``route/sram_edge_probe.rst``: 115, 71 and 0 congested routing cells on SRAM address and data nets;
       0.58 um taken into ``flow/macro_place.tcl`` (9924d2a)
   * - ``bands_final`` (9924d2a), run A: ``make signoff`` from an empty ``build/`` of a fresh clone; SRAM top
       edges 0.58 um above a routing-cell boundary, mask tie cells at their pins
     - ECO round 4, stopped
     - -0.16 before round 4 (flow's extraction)
     - -0.33
     - +0.05
     - 0 (global route)
     - 0 router markers after round 3
     - -
     - ``route/final.rst``: ``RSZ-0074`` in ``repair_timing`` on a fanout buffer's net of 15 antenna diodes;
       ending and restarting the incremental global route before it (878ecc5) stopped the same way
   * - ``bands_final``, run A continued at e364942: round 4 again (setup repair without buffering and gate
       cloning after ``RSZ-0074``), finish, ``make signoff-layout``
     - final, sign-off
     - +0.034 (sign-off, ss)
     - 0.000
     - +0.091 (sign-off, ff)
     - 0 (global route)
     - 0 router markers, 0 DRC violations, 0 antenna nets
     - 515,004
     - ``route/final.rst``, ``signoff.rst``: SIGNOFF FAIL on electrical alone (5 slew pins at ss, 4 of them on
       one clock trunk net; none at tt or ff; no capacitance fault; its stale capacitance row); trunk report
       673 exceptions
   * - ECO round 5 as a trial on a copy of run A's layout: the clock trunk net over the slew limit split
       with a ``clkbuf_16`` (4 threads)
     - final, sign-off (slack, electrical, clocks)
     - +0.047 (sign-off, ss)
     - 0.000
     - +0.091 (sign-off, ff)
     - -
     - 0 router markers, 0 antenna nets; no slew, capacitance or fanout fault at any corner
     - -
     - ``route/eco_clock_split_trial.rst``: taken into the flow as round 5 (46b4234); clock tree check skew
       0.591 ns at ss against 0.6
   * - ``bands_final``, run C: run A's layout with a fifth ECO round at 46b4234 (clock trunk nets over the
       slew limit split), finish, ``make signoff-layout``
     - final, sign-off
     - +0.047 (sign-off, ss)
     - 0.000
     - +0.091 (sign-off, ff)
     - 0 (global route)
     - 0 router markers, 0 DRC violations, 0 antenna nets
     - 515,044
     - ``signoff.rst``: SIGNOFF PASS (29 checks); own checks pass but the trunk report (645 exceptions);
       clock tree check skew 0.591 ns at ss
   * - ``bands_final`` (e364942), run B: one ``make signoff`` from an empty ``build/`` of a fresh clone;
       release run of Release 1.2
     - final, sign-off
     - +0.034 (sign-off, ss)
     - 0.000
     - +0.091 (sign-off, ff)
     - 0 (global route)
     - 0 router markers, 0 DRC violations, 0 antenna nets
     - 515,004
     - ``signoff.rst``: SIGNOFF FAIL on electrical, every stage and all 89 sign-off figures equal to run A's;
       2 h 32 min; trunk report 673 exceptions
   * - trunk reroute trials on a copy of run C's layout: trunks routed again with the 7,157 signal nets near
       their pins (``scripts/trunk_trial_neighbours.tcl`` of e07dbb6), with guides narrowed at their pins
       (``scripts/trunk_trial_guides.tcl`` of e07dbb6), and with the trunk rule on met1 and met2 too
       (``scripts/trunk_trial_lower_rule.tcl`` of 53cdfd2), 4 threads
     - detailed route of the trunk reroute
     - -
     - -
     - -
     - -
     - first: 0 router markers, 8 antenna nets; second: stopped with DRT-0229 before routing; third: 0
       router markers, 2 antenna nets
     - -
     - ``route/trunk_reroute_trials.rst``: trunk report 659 and 1,093 exceptions against run C's 645; none
       taken into the flow; the exceptions' places from ``scripts/trunk_exception_probe.tcl`` of e07dbb6
   * - ``bands_final`` (b2052e1), run D: one ``make signoff`` from an empty ``build/`` of a fresh clone;
       release run of Release 1.3
     - final, sign-off
     - +0.047 (sign-off, ss)
     - 0.000
     - +0.091 (sign-off, ff)
     - 0 (global route)
     - 0 router markers, 0 DRC violations, 0 antenna nets
     - 515,044
     - ``signoff.rst``: SIGNOFF PASS (29 checks) in one command, 2 h 27 min; every stage and 88 of 89 sign-off
       figures equal to runs B and C (the other a run time); trunk report 645 exceptions
   * - trunk trials on a copy of run E's layout: trunks routed alone with every other signal net removed
       (``scripts/trunk_trial_alone.tcl`` of bf4ef3a), 8 threads; trunks routed first and held while the
       other nets are routed (``scripts/trunk_trial_held.tcl`` of bf4ef3a), 12 threads
     - detailed route of the trunks
     - -
     - -
     - -
     - -
     - alone: 0 router markers; held: 0 router markers on the trunks, then a crash (signal 11) while the
       router wrote pin access points, before the other nets were routed
     - -
     - ``route/trunk_reroute_trials.rst``: alone, 115 exceptions on the 59 trunk nets the report reaches
       there, against 293 on the same nets in run E; held, no figure; neither taken into the flow
   * - ``bands_final`` (53cdfd2), run E: one ``make signoff`` from an empty ``build/`` of a fresh clone on a
       replaced machine
     - final, sign-off
     - +0.047 (sign-off, ss)
     - 0.000
     - +0.091 (sign-off, ff)
     - 0 (global route)
     - 0 router markers, 0 DRC violations, 0 antenna nets
     - 515,044
     - ``signoff.rst``: SIGNOFF PASS (29 checks) in one command, 2 h 32 min; ``signoff.csv`` and the routed
       picture byte for byte as in runs C and D; trunk report 645 exceptions
   * - ``bands_final`` (76c232b), run F: one ``make signoff`` from an empty ``build/`` of a fresh clone on a
       replaced machine, with the hand-off views' derates
     - final, sign-off
     - +0.047 (sign-off, ss)
     - 0.000
     - +0.091 (sign-off, ff)
     - 0 (global route)
     - 0 router markers, 0 DRC violations, 0 antenna nets
     - 515,044
     - ``signoff.rst``: SIGNOFF PASS (29 checks) in one command, 2 h 14 min; ``signoff.csv`` and the routed
       picture byte for byte as in runs C, D and E; Liberty views with the long-life derates, no port's
       slack more than 1 ps above sign-off's timing (``handoff/derated_views.rst``); trunk report 645 exceptions, of
       which 499 lie in runs below met3 over 5 um long or between two met3 pieces
       (``route/trunk_reroute_trials.rst``)
   * - ``bands_final`` (e6478ff), run G: one ``make signoff`` from an empty ``build/`` of a fresh clone on a
       replaced machine, with the clock trunk cells placed ahead of routing
     - final, sign-off
     - +0.002 (sign-off, ss)
     - 0.000
     - +0.092 (sign-off, ff)
     - 0 (global route)
     - 0 router markers, 0 DRC violations, 0 antenna nets
     - 515,207
     - ``signoff.rst``: SIGNOFF PASS (29 checks) in one command, 2 h 28 min; trunk report 233 exceptions after
       the detailed route and 407 at the end, against 544 and 645 on run F; clock tree check ``clk_core`` skew
       0.412 ns at ss (``route/clock_trunks.rst``, ``route/trunk_reroute_trials.rst``)
   * - ``bands_final`` of run G, ECO round 1 again at b83bd2d (trunk wires held), trial
     - ECO round 1
     - -
     - -
     - -
     - -
     - 0 router markers
     - -
     - ``route/trunk_reroute_trials.rst``: the round's repairs as in run G, no trunk wire changed, trunk
       report 233 exceptions against 393 in run G; a trial that wrote the trunk wires back after the round
       instead gave 824
   * - ``bands_final`` (b83bd2d), run H: one ``make signoff`` from an empty ``build/`` of a fresh clone, with
       the trunk wires held through the ECO rounds
     - final, sign-off
     - +0.006 (sign-off, ss)
     - 0.000
     - +0.092 (sign-off, ff)
     - 0 (global route)
     - 0 router markers, 0 DRC violations, 0 antenna nets
     - 515,147
     - ``signoff.rst``: SIGNOFF PASS (29 checks) in one command, 2 h 52 min; trunk report 233 exceptions,
       those of the detailed route, unchanged by the five ECO rounds (407 in run G)
   * - ``bands_final`` of run G after the global route, trunks routed alone then held, trial
     - detailed route
     - -
     - -
     - -
     - -
     - 0 router markers after 23 iterations
     - -
     - ``route/trunk_reroute_trials.rst``: crashed in the antenna repair after the route; no trunk report
   * - ``bands_final`` after the global route of Releases 1.5 and 1.6, trunks routed by themselves on met3
       and met4, trials at f3de510, 4a51b57 and 5352b0a
     - detailed route and antenna rounds
     - -
     - -
     - -
     - -
     - 0 router markers after each route
     - -
     - ``route/trunk_route.rst``: trunk report 93 exceptions at f3de510, 0 at 4a51b57 with one antenna
       violation left, 0 with none after a fourth round (5352b0a makes five)
   * - ``bands_final`` (5352b0a), run I: one ``make signoff`` from an empty ``build/`` of a fresh clone,
       with the trunks routed by themselves on met3 and met4
     - final, sign-off
     - +0.005 (sign-off, ss)
     - 0.000
     - +0.090 (sign-off, ff)
     - 0 (global route)
     - 0 router markers in the flow; sign-off: 63 met3 spacing faults (routing), 44 m3.2 (DRC); 0 antenna
       nets
     - 515,204
     - ``signoff.rst``: SIGNOFF FAIL (routing, drc; 27 checks pass), 2 h 27 min; trunk report 0 exceptions
       after the detailed route, 2 at the end (one net routed again in ECO round 1); not a release
   * - ``bands_final``, run I's ``5_2_route.odb`` routed again by ``flow/detail_route.tcl`` at 2402dca with
       width patches on the held trunk wires (trial)
     - detailed route
     - -
     - -
     - -
     - -
     - 67 router markers in iterations 0 to 2, 0 after iteration 3
     - -
     - ``route/width_patches.rst``: the router's check with the patches: 69 markers between a trunk net and
       another net before, 0 after; not carried on to a layout
   * - ``bands_final`` (2402dca), run J: one ``make signoff`` from an empty ``build/`` of a fresh clone,
       with width patches on the held trunk wires
     - ECO round 1 (stopped)
     - -
     - -
     - -
     - 0 (global route)
     - 0 router markers after each route; 0 trunk spacing markers by ``scripts/trunk_width_check.tcl``
       after the antenna rounds
     - -
     - ``signoff.rst``: stopped with FLW-0897 in ECO round 1 (mended in 43f46f2), 1 h 41 min; trunk report
       0 exceptions after the detailed route and antenna rounds; continued at 43f46f2, stopped again in ECO
       round 1 (a patched trunk net without a wire after the third route of the round's antenna loop);
       not a release
   * - ``bands_final``, run J's ``build/`` continued at ecdc4c0 from its pre-ECO database: the ECO rounds'
       antenna repair in sessions of their own
     - final, sign-off
     - +0.047 (sign-off, ss)
     - 0.000
     - +0.090 (sign-off, ff)
     - 0 (global route)
     - 0 router markers after each route; sign-off routing and DRC 0
     - 515,300 (to 4 figures)
     - ``signoff.rst``: SIGNOFF FAIL (electrical: 3 pins over the slew limit at ss on one net whose route
       the ECO rounds misread); trunk report 0 exceptions; not a release
   * - ``bands_final``, the same ``build/`` with a sixth ECO round at 80d9f2e (route points on one pin
       joined)
     - final, sign-off
     - +0.047 (sign-off, ss)
     - 0.000
     - +0.090 (sign-off, ff)
     - 0 (global route)
     - 0 router markers after each route; sign-off routing and DRC 0
     - 515,317
     - ``signoff.rst``: SIGNOFF PASS (29 checks), own checks pass, trunk report 0 exceptions; built in three
       steps, not a release
   * - ``bands_final`` (80d9f2e), run L: one ``make signoff`` from an empty ``build/`` of a fresh clone,
       with the ECO rounds' antenna repair in sessions of their own and route points on one pin joined
     - final, sign-off
     - -0.001 (sign-off, ss); +0.006 (flow)
     - -0.001
     - +0.090 (sign-off, ff)
     - 0 (global route)
     - 0 router markers after each route; sign-off routing and DRC 0; 0 antenna nets
     - 515,274
     - ``signoff.rst``: SIGNOFF FAIL (slack: 1 endpoint at ss by 0.0007 ns; 28 checks pass), 2 h 56 min;
       every own check passes, trunk report 0 exceptions; not a release
   * - ``bands_final``, run L's ``build/`` with a sixth ECO round at 3d88b80 (0.05 ns setup margin in the
       ECO repair)
     - final, sign-off
     - +0.089 (sign-off, ss)
     - 0.000
     - +0.090 (sign-off, ff)
     - 0 (global route)
     - 0 router markers after each route; sign-off routing and DRC 0; 0 antenna nets
     - 515,274
     - ``signoff.rst``: SIGNOFF PASS (29 checks), every own check passes, trunk report 0 exceptions; built
       in two steps, not a release
   * - ``bands_final`` (e8bd577), run N: one ``make signoff`` from an empty ``build/`` of a fresh clone on a
       replaced machine; the flow of 3d88b80
     - final, sign-off
     - +0.077 (sign-off, ss)
     - 0.000
     - +0.090 (sign-off, ff)
     - 0 (global route)
     - 0 router markers after each route; sign-off routing and DRC 0; 0 antenna nets
     - 515,259
     - ``signoff.rst``: SIGNOFF PASS (29 checks), 3 h 6 min; every own check passes, trunk report 0
       exceptions; Release 1.7
   * - ``bands_rev2`` (99ad5dd): the revision 2 functional patch on a copy of run N's final layout, patch and
       route only
     - functional patch, routed
     - +0.08 (flow's extraction, ss)
     - 0.000
     - +0.05 (flow's extraction, ff)
     - -
     - 0 router markers
     - -
     - ``eco/function_patch_trial.rst``: 18 registers patched, 107 cells added, 65 swept, 169 nets routed,
       0 start cells moved; 26 slew pins over the limit before any repair
   * - ``bands_rev2``, run O (882d6f8): revision 2's functional patch, routes and repair round on a copy
       of run N's final layout, start cells and untouched nets kept from the repair
     - final, sign-off
     - +0.078 (sign-off, ss)
     - 0.000
     - +0.095 (sign-off, ff)
     - -
     - 0 router markers; sign-off DRC 0
     - 515,479
     - ``eco/rev2.rst``: SIGNOFF FAIL, ``electrical`` (9 pins up to 0.776 ns at ss, start nets moved by the
       routes) and a ``frozen`` except entry that matched nothing
   * - ``bands_rev2``, run P (6b469b0): as O, with the new loads of 45 start nets behind buffers
     - final, sign-off
     - +0.078 (sign-off, ss)
     - 0.000
     - +0.093 (sign-off, ff)
     - -
     - 0 router markers; sign-off DRC 0
     - -
     - ``eco/rev2.rst``: SIGNOFF FAIL, ``electrical`` (the same 9 pins, 0.772 ns)
   * - ``bands_rev2``, run Q (767f2e1): as P, with 19 weak start nets near the new cells buffered at their
       drivers
     - final, sign-off in part
     - +0.078 (sign-off, ss)
     - 0.000
     - -
     - -
     - 0 router markers
     - -
     - ``eco/rev2.rst``: ``electrical`` failed on one new cell at 0.753 ns, goal ``nets_rerouted`` 406 of
       400; run stopped
   * - ``bands_rev2``, run R (42cbdd7): as Q, with the repair at 20% slew margin; in steps from run N's build
     - final, sign-off
     - +0.078 (sign-off, ss)
     - 0.000
     - +0.094 (sign-off, ff)
     - -
     - 0 router markers; sign-off DRC 0, LVS 11 of 11
     - 515,866
     - ``eco/rev2.rst``: SIGNOFF PASS (29 checks) on ``signoff/baq_rc_rev2.toml``, every own check passes;
       171 cells added, 0 moved, 409 nets rerouted; revision 2
   * - ``bands_final``, run S: revision 2 with the ``table_port`` select, ``make layout`` at b3bfdbe from an
       empty ``build/`` of a fresh clone, ``make signoff-layout`` at 63c0b1f in the same build
     - final, sign-off
     - -0.109 (sign-off, ss)
     - -0.581
     - +0.096 (sign-off, ff)
     - -
     - 0 router markers; sign-off routing 6 of 6, LVS 11 of 11; DRC not read
     - -
     - ``signoff.rst``: SIGNOFF FAIL on ``slack``, ``electrical`` and ``clocks``; clock-trunk report 3
       exceptions; flow's own slack +0.09 after five ECO rounds
   * - ``bands_final``, run T: run S's routed layout with ECO rounds 6 (0bdbaa3) and 7 (a415a1c) in the
       same build, the rounds' extraction with the kit's cut resistances; ``make signoff-layout`` at 5c3b6b8
     - final, sign-off
     - +0.015 (sign-off, ss)
     - 0.000
     - +0.096 (sign-off, ff)
     - -
     - 0 router markers; sign-off DRC 0, LVS 11 of 11
     - 536,829
     - ``signoff.rst``: SIGNOFF PASS (29 checks); clock-trunk report 0 exceptions; round 6 split u_inv.sat's
       clock leaf and repaired setup (its sign-off: +0.037 ns, 7 pins over the slew limit), round 7 split 51
       nets over 0.7125 ns
   * - ``bands_final``, run U: ``make layout`` at 94b55df from an empty ``build/`` of a fresh clone, seven ECO
       rounds
     - ECO round 2 (stopped)
     - -0.18 (round 2's input)
     - -1.21
     - +0.02
     - -
     - 0 router markers after the detailed route
     - -
     - ``signoff.rst``: FLW-0836 in round 2's trunk step on the local trunk net ``net33357``; fixed at
       738a718 (clock-trunk report and ``flow/eco_trunks.tcl``)
   * - ``bands_final``, run V: ``make signoff`` at 72e1bbe from an empty ``build/`` of a fresh clone
     - ECO round 2 (stopped)
     - -0.18 (round 2's input)
     - -1.21
     - +0.02
     - -
     - router's check after round 1: 3 met3 spacing markers between two trunk nets
     - -
     - ``signoff.rst``: round 1 put the trunk rule on ``clknet_leaf_3_u_inv.engine_clk_eco`` and routed it by
       itself; the router's last report left its marker out; fixed at 764e32f, route check at 88cb055
   * - ``bands_final``, run W: run V's routed database carried on through seven ECO rounds and the route
       check at 764e32f; ``make signoff-layout`` at 764e32f
     - final, sign-off
     - +0.055 (sign-off, ss)
     - 0.000
     - +0.096 (sign-off, ff)
     - -
     - 0 markers between two nets in the route check; sign-off routing 0, DRC 0, LVS 11 of 11
     - 536,812
     - ``signoff.rst``: SIGNOFF PASS (28 checks, ``lock`` not applicable); clock-trunk report 0 exceptions;
       the ECO leaf net ``clknet_leaf_3_u_inv.engine_clk_eco`` on the default rule
   * - ``bands_final``, run X: ``make signoff`` at 835164f from an empty ``build/`` of a fresh clone
     - final, sign-off
     - +0.055 (sign-off, ss)
     - 0.000
     - +0.096 (sign-off, ff)
     - -
     - 0 markers between two nets in the route check; sign-off routing 0, DRC 0, LVS 11 of 11
     - 536,812
     - ``signoff.rst``: SIGNOFF PASS (28 checks), every figure as run W's; the clock transition check of
       2387871 fails: 73 clock pins over 0.40 ns at ss, worst 0.5816 ns
   * - ``bands_final``, run Y: run X's placement carried on from the clock tree at 2387871 (clock transition
       bound at the tree step, ECO clock splits in rounds 1 and 5); ``make signoff-layout``
     - final, sign-off
     - +0.036 (sign-off, ss)
     - 0.000
     - +0.096 (sign-off, ff)
     - 0 / 4 / 23 on met4 before the repair at global route
     - 0 markers between two nets in the route check; sign-off routing 0, DRC 0, LVS 11 of 11
     - 542,259
     - ``signoff.rst``: every clock pin within 0.40 ns; SIGNOFF FAIL on ``clocks`` (port skew 0.629 ns at ss,
       over 0.5); clock tree check: ``clk_core`` skew 1.043 ns and insertion 3.626 ns at ss; flow taken back at
       a1944c0
   * - ``bands_*``, tree step on run X's placement at cb541bd and three variants of its transition bound
       (copies half way to their loads, target 0.30 ns)
     - global route (the chosen variant)
     - 0.000 (after the step's repair)
     - -
     - +0.05
     - 0 / 0 / 0
     - -
     - -
     - ``route/clock_slew_bound.rst``: 32 copies, worst tree load pin 0.356 ns with placement parasitics
       (run X 0.606); ``clk_core`` skew at ss 0.314 ns; copies at their loads' middle diverged
   * - ``bands_final``, run Z: ``make signoff`` at cb541bd from an empty ``build/`` of a fresh clone
     - final, sign-off
     - +0.056 (sign-off, ss)
     - 0.000
     - +0.095 (sign-off, ff)
     - 0 / 0 / 0
     - 0 markers between two nets in the route check; sign-off routing 0, DRC 0, LVS 11 of 11
     - 539,196
     - ``signoff.rst``: SIGNOFF PASS (28 checks); clock transition check FAIL, 4 pins of one net over
       0.40 ns at ss, worst 0.5085 ns (run X 73 pins, 0.5816 ns); ``clk_core`` skew at ss 0.583 ns
   * - ``bands_final``, run Z2: run Z's layout after round 7 carried on at 6a8f177 (eighth ECO round,
       route check, finishing, ``make signoff-layout``)
     - final, sign-off
     - +0.056 (sign-off, ss)
     - 0.000
     - +0.095 (sign-off, ff)
     - -
     - 0 markers between two nets in the route check; sign-off routing 0, DRC 0, LVS 11 of 11
     - 539,258
     - ``signoff.rst``: SIGNOFF PASS (28 checks) and every own check: every clock pin within 0.40 ns, worst
       0.3511 ns at ss; ``clk_core`` skew at ss 0.393 ns, port skew 0.220 ns
