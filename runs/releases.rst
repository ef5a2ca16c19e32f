Releases 1.0 to 1.7 and the clock-trunk work
============================================

Each release of ``baq_rc`` is one commit and one ``make signoff`` run from an empty ``build/`` of a fresh
clone, except Release 1.0, which was made stage by stage. The runs themselves are recorded in
``signoff.rst``, with one row each in ``runs.rst``. The README gives the current release only.

Releases
--------

Release 1.7 is commit e8bd577: ``make signoff`` at that commit, in one command from an empty ``build/`` of a
fresh clone on a replaced machine (run N, 19:05 to 22:11 UTC, 3 h 6 min), built the layout and the views
and ran sign-off and the own checks. Verdict: SIGNOFF PASS, 29 checks; every own check passes and the
command ends with exit status 0. What is new is the routing of the clock trunks by themselves on met3 and
met4 with width patches on their held wires, the ECO rounds' antenna repair in sessions of their own, the
join of route points on one pin, and a setup margin of 0.05 ns in the ECO repair: the trunk report has 0
exceptions (233 on Release 1.6), and setup at ss is +0.077 ns (+0.006 ns on Release 1.6). The flow of
e8bd577 is that of commit 3d88b80; the commits between them change run records and documents only.
Release 1.7 replaces Release 1.6.

Run L at commit 80d9f2e is not a release: its ``make signoff`` gave SIGNOFF FAIL on one setup endpoint
at ss by 0.0007 ns (``signoff.rst``), with every own check passing and 0 trunk exceptions.

Run I at commit 5352b0a, with the trunks routed by themselves on met3 and met4, is not a release: its
``make signoff`` gave SIGNOFF FAIL (routing and drc, ``signoff.rst``). Nor is run J at commit 2402dca, with
width patches on the held trunk wires: its ``make signoff`` stopped in ECO round 1 with FLW-0897, before
sign-off (``signoff.rst``).

Release 1.6 is commit b83bd2d: ``make signoff`` at that commit, in one command from an empty ``build/`` of a
fresh clone (run H, 23:13 to 02:05 UTC, 2 h 52 min), built the layout and the views and ran sign-off and the
own checks. Verdict: SIGNOFF PASS, 29 checks. What is new is that the ECO rounds hold the clock trunk wires
in place (``flow/trunk_wires.tcl``): the trunk report's 233 exceptions after the detailed route came
through the rounds unchanged, against 407 at the end of Release 1.5. Setup at ss is +0.006 ns and the
clock tree check's ``clk_core`` skew at ss 0.414 ns. The own checks pass but the clock-trunk report (233
exceptions), so the block was not finished in Release 1.6 either. Release 1.6 replaced Release 1.5.

Release 1.5 is commit e6478ff: ``make signoff`` at that commit, in one command from an empty ``build/`` of a
fresh clone on a replaced machine (run G, 20:27 to 22:55 UTC, 2 h 28 min), built the layout and the views
and ran sign-off and the own checks. Verdict: SIGNOFF PASS, 29 checks. What is new is the placement of the
clock trunk cells ahead of routing (``flow/trunk_cells.tcl``): the trunk report fell from 645 exceptions to
407, and the clock tree check's ``clk_core`` skew at ss from 0.591 ns to 0.412 ns; setup at ss fell from
+0.047 ns to +0.002 ns. The own checks pass but the clock-trunk report (407 exceptions), so the block is not
finished in Release 1.5 either. Release 1.5 replaced Release 1.4.

Release 1.4 is commit 76c232b: ``make signoff`` at that commit, in one command from an empty ``build/`` of a
fresh clone on a replaced machine (run F, 15:25 to 17:40 UTC, 2 h 14 min), built the layout and the views
and ran sign-off and the own checks. Verdict: SIGNOFF PASS, 29 checks, with ``signoff.csv`` and the
picture byte for byte as in Release 1.3; the layout is Release 1.3's. What is new are the Liberty views,
which now hold the long-life derates (``handoff/derated_views.rst``): at ss_100C_1v60 they add a median
0.49 to 0.56 ns to the clock-to-output arcs and 0.32 ns to the setup constraints, and no port's slack in a
view comes out more than 1 ps above sign-off's timing with ``set_timing_derate``. The own checks pass but
the clock-trunk report (645 exceptions), so the block is not finished in Release 1.4 either.

Release 1.3 is commit b2052e1: ``make signoff`` at that commit, in one command from an empty ``build/`` of a
fresh clone (run D, 04:25 to 06:52 UTC, 2 h 27 min), built the layout and the views and ran sign-off and the
own checks. Verdict: SIGNOFF PASS, 29 checks. The own checks pass but the clock-trunk report (645
exceptions), so the block is not finished in Release 1.3. Every stage of run D matched runs B and C figure
for figure (``signoff.rst``). Run E repeated that command at commit 53cdfd2, whose changes since b2052e1
are run records, documents and trial scripts outside the flow, on a replaced machine (08:36 to 11:08 UTC,
2 h 32 min): the same verdict, the same figures, and the same 645 exceptions.

Release 1.2 is commit e364942: ``make signoff`` at that commit, in one command from an empty ``build/`` of a
fresh clone (run B, 01:36 to 04:08 UTC, 2 h 32 min), built the layout and the views and ran sign-off and the
own checks. Verdict: SIGNOFF FAIL, 28 checks pass and electrical fails (five slew pins at ss, four of them
on one clock trunk net, and the stale capacitance row of the pending list); the clock-trunk report fails
among the own checks. Every stage of run B matched run A figure for figure (placement, tree, global route,
detailed route and each of the four ECO rounds; sign-off's figures), so the figures of run A in
``signoff.rst`` are those of the release. The block is not finished in Release 1.2. Run B's views differ
from run A's by a few bytes at most (the clone's path in their headers): GDS 125.7 MB, netlist 7.5 MB, SPEF
77.0, 76.2 and 75.4 MB, SDC 90.4 and 90.5 kB, LEF 65 kB and Liberty 169 kB.

Commit 46b4234, after Release 1.2, adds the fifth ECO round that splits clock trunk nets over the slew
limit; run C ran it on run A's database first.

Release 1.1 is commit 7c886cb (one ``make signoff``, SIGNOFF FAIL with 30 slew and 4 capacitance faults at
ss). Release 1.0 is commit e29122d (made stage by stage, SIGNOFF FAIL with setup -0.039 ns at ss). Release
1.3 replaced all three.

The clock-trunk work
--------------------

The specification asks for the clock trunks on met3 and met4 at double width and double spacing, and for a
routed-database report that shows every trunk segment there. Releases 1.3 to 1.6 passed sign-off while that
report still listed exceptions: 645 (Releases 1.3 and 1.4), 407 and 233, so their ``make signoff`` ended
with exit status 2. Each step below is recorded in ``route/trunk_reroute_trials.rst``,
``route/trunk_route.rst``, ``route/width_patches.rst`` and ``signoff.rst``.

Clock trunk cells placed ahead of routing (``flow/trunk_cells.tcl``, Release 1.5): each delay chain of the
tree's balance stands in the row of the clock buffer it feeds, output pin against input pin, and each
group's trunk pins stand 1.5 um clear of the met4 supply straps. Before the ECO stage the trunk report went
from 544 exceptions (run F) to 233 (run G), 255 to 12 of them on the delay nets; the clock tree check's
``clk_core`` skew at ss went from 0.591 ns to 0.412 ns.

Clock trunk wires held in place through the ECO rounds (``flow/trunk_wires.tcl``, Release 1.6): each round
holds the trunk wires as fixed wires while it routes, and routes again after it only the trunk nets it
changed. In run H no round changed a trunk wire, and the 233 exceptions of the detailed route came through
the five rounds as they were, line for line (407 in run G, where the rounds left 393 after the first).

Clock trunks routed by themselves on met3 and met4 ahead of the detailed route (``flow/trunk_route.tcl``,
Release 1.7). Run I (commit 5352b0a) left 2 trunk exceptions and 63 met3 spacing faults, because the
detailed router reads a held wire path at its layer's width, not at its rule's
(``route/width_patches.rst``). Width patches on the held trunk wires (commit 2402dca, run J) cleared both.
The ECO rounds' antenna repair in sessions of their own (ecdc4c0) and the join of route points on one pin
(80d9f2e, a net whose route was misread as 8.5 um instead of 903.88 um) let run J's ``build/`` pass
sign-off. Run L, one ``make signoff`` at 80d9f2e, missed setup at ss on one endpoint by 0.0007 ns, which the
flow's extraction put at +0.006 ns, and commit 3d88b80 repairs setup in the ECO rounds with 0.05 ns of
margin. Run N at e8bd577 is the first ``make signoff`` with that flow that ran to its end. On its final
layout the trunk report has 405 trunk nets and 4,015 trunk segments, all on met3 and met4 at 0.60 um in the
``clock_trunk`` rule, and 0 exceptions (``route/clock_trunks.rst``), against 233 on Release 1.6 (commit
b83bd2d, run H).

What earlier releases closed
----------------------------

These figures were measured on the layouts named, before Release 1.7:

- SRAM top edges stand 0.58 um above a routing-cell boundary (commit 9924d2a), which took the global
  route's overflow at SRAM pins from 91 (Release 1.1, commit 7c886cb) to 0 (run A at e364942;
  ``route/sram_edge_probe.rst``, ``signoff.rst``).
- Every SRAM read path met setup at ss with at least +0.87 ns on run D's layout
  (``route/worst_paths_ss.rst``).
- The ECO stage on the routed database: four rounds, each with its extraction; SRAM outputs buffered at
  their pins where needed; long nets over the slew limit split halfway along their detailed routes; a far
  port buffer moved to its port; repair with placement estimates for the nets it makes, and without
  buffering when the resizer cannot follow a net's route (``RSZ-0074``); a trunk reroute after each round;
  in a fifth round, clock trunk nets over the slew limit split with a clock buffer on the trunk rule. Slew
  faults at ss went from 30 (Release 1.1) to 5 after four rounds and to 0 after the fifth
  (``route/final.rst``, ``signoff.rst``).
- ``make signoff`` rebuilds every result from a clean checkout in one command; runs B and D repeated
  earlier builds figure for figure (``signoff.rst``).

The integration guide gave these figures of earlier layouts until it was measured again on Release 1.7:

- Read alone in OpenSTA, the hand-off SDC of Release 1.4 (run F) came within 8 ps of sign-off's worst slack
  at every corner (``handoff/views.rst`` holds the reading of Release 1.7).
- ``in_ready`` hold slack at ss_100C_1v60 in sign-off's functional timing: 2.12 ns on run C.
- The ``hclk`` port registers within 0.031 ns of the mean arrival at ss, on the build of ``bands_final`` at
  commit 7ba6759.
- Static IR drop: 0.749 mV on ``VDD`` and 0.699 mV on ``VSS`` (0.04%) on runs C and G as on run N; not
  measured on the routed layout of commit 1515663, where sign-off's ``ir`` could not run (1,432 supply pins
  of 358 dont-touch cells were on no net); 0.04%, 1.3% of the 3%, on the first routed layout
  ``bands_route``.

Run times
---------

``make ci`` from a clean clone took 10 minutes 55 s at commit 0037b41, with an empty home folder and no
other run beside it; 8 minutes 6 s at commit 80d9f2e, with an empty home folder, beside two layout runs; 12
minutes 8 s at commit c3852b3 beside one layout run at 12 threads; 7 minutes 20 s at commit 5352b0a on an
idle machine.

``make signoff``: run D at commit b2052e1 took 2 h 27 min in all, beside one trial at 4 threads on the same
machine; run F at commit 76c232b 2 h 14 min; run G at commit e6478ff 2 h 28 min, beside trials at 4
threads; run H at commit b83bd2d 2 h 52 min, beside trials at 3 and 8 threads and a CI run; run I at
commit 5352b0a 2 h 27 min, beside trials at 2 to 4 threads and a CI run; run L at commit 80d9f2e 2 h 56
min, beside a trial at the flow's thread counts and a CI run; run N at commit e8bd577 3 h 6 min on a
replaced machine, with no other run beside it. Placement of ``bands`` at 8 threads took 19 minutes in run
B, and sign-off's own run with its record 23 to 27 minutes.
