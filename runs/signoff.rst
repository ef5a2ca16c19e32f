Sign-off of Releases 1.7, 1.6, 1.5, 1.4, 1.3, Release 1.2 and its fifth ECO round, and runs I, J and L
=======================================================================================================

Runs
----

Five runs of the same flow, each in a fresh clone with an empty ``build/`` (a link to a new folder):

- **A**, ``make signoff`` at commit 9924d2a, started 23:23 UTC. Its fourth ECO round stopped at 01:00 with
  ``RSZ-0074`` inside ``repair_timing`` (``route/final.rst``). Commit e364942 makes the ECO stage repair
  again without buffering and gate cloning when that happens; the clone was brought to e364942 and the
  fourth round run again in the same ``build/`` (``make flow-eco ECO_ROUNDS=4``), then ``make flow-finish
  flow-route-image`` and ``make signoff-layout``, 01:36 to 02:16. Only ``flow/eco.tcl`` differs between the
  two commits, so every stage before the fourth round is the same for both.
- **B**, ``make signoff`` at commit e364942 in one command, started 01:36 UTC: the release run of
  Release 1.2 (`Run B: one command at e364942`_ below).
- **C**, run A's ``build/`` continued at commit 46b4234, which adds a fifth ECO round that splits clock
  trunk nets over the slew limit (``route/eco_clock_split_trial.rst``): ``make flow-eco ECO_ROUNDS=5``,
  ``make flow-finish flow-route-image`` and ``make signoff-layout``, 02:50 to 03:39, at the flow's thread
  counts.

- **D**, ``make signoff`` at commit b2052e1 (five ECO rounds) in one command, started 04:25 UTC: the release
  run of Release 1.3 (`Run D: one command at b2052e1`_ below).
- **E**, ``make signoff`` at commit 53cdfd2 in one command on a replaced machine, started 08:36 UTC
  (`Run E: the same layout rebuilt on a replaced machine`_ below).
- **F**, ``make signoff`` at commit 76c232b in one command on another replaced machine, started 15:25 UTC
  on the next day: the release run of Release 1.4, whose hand-off views hold the long-life derates
  (`Run F: one command at 76c232b`_ below).
- **G**, ``make signoff`` at commit e6478ff in one command on another replaced machine, started 20:27 UTC
  two days later: the release run of Release 1.5, with the clock trunk cells placed ahead of routing
  (`Run G: one command at e6478ff`_ below).

- **H**, ``make signoff`` at commit b83bd2d in one command, started 23:13 UTC the same night: the release
  run of Release 1.6, with the trunk wires held through the ECO rounds (`Run H: one command at b83bd2d`_
  below).

- **I**, ``make signoff`` at commit 5352b0a in one command, started 04:39 UTC three nights later, with
  the clock trunks routed by themselves on met3 and met4 (`Run I: one command at 5352b0a`_ below). Two
  earlier starts of the same run, at commits f3de510 and 4a51b57, were stopped in placement and in the
  detailed route when trials showed the changes of the next commit.

- **J**, ``make signoff`` at commit 2402dca in one command, started 07:53 UTC the next morning, with width
  patches on the held trunk wires while the router runs (``route/width_patches.rst``). It stopped in ECO
  round 1 (`Run J: one command at 2402dca`_ below); its ``build/`` was then continued at commit 43f46f2
  from that round on.

- **K**, ``make signoff`` at commit ecdc4c0, started 13:13 UTC the same day, was stopped in its detailed
  route when run J's ``build/``, carried on at that commit, failed sign-off on a slew fault that the next
  commit mends (`Run J's build/ continued at ecdc4c0 and at 80d9f2e`_ below).
- **L**, ``make signoff`` at commit 80d9f2e in one command, started 14:53 UTC, with the ECO rounds' antenna
  repair in sessions of their own and route points on one pin joined (`Run L: one command at 80d9f2e`_
  below); its ``build/`` was then continued at commit 3d88b80 with a sixth ECO round.
- **M**, ``make signoff`` at commit 3d88b80 in one command, started 17:52 UTC, ended unrecorded when the
  machine was replaced.
- **N**, ``make signoff`` at commit e8bd577 in one command on the replaced machine, started 19:05 UTC the
  next day: the release run of Release 1.7 (`Run N: one command at e8bd577`_ below). The flow of e8bd577
  is that of 3d88b80; the commits between them change run records and documents only.
- **S**, ``make layout`` at commit b3bfdbe and ``make signoff-layout`` at 63c0b1f in the same build (`Run S:
  revision 2 with the twiddle port select, in two steps`_ below).

``runs/signoff.csv`` holds the recorded figures of run N; runs C, D, E and F recorded the same figures as
each other. The reports themselves are in ``build/signoff/baq_rc`` and are not committed; what follows is
copied from their summaries.

Run J: one command at 2402dca
-----------------------------

Commit 2402dca gives each held trunk wire a patch over each wide segment while the detailed router runs,
since the router reads a wire path at its layer's width (``route/width_patches.rst``); every other stage is
that of run I. ``make signoff`` at commit 2402dca, in one command on a fresh clone with an empty
``build/``, from 07:53:52 to 09:34:52 UTC (1 h 41 min), at the flow's thread counts, beside the trials of
``route/width_patches.rst`` at 2 threads. It ended with exit status 2 in ECO round 1, before sign-off::

    [ERROR FLW-0897] remove_width_patches: net31073 was given no patches
    Error: eco.tcl, 538 FLW-0897

The antenna repair inside the round had taken the wire of the held trunk net ``net31073`` without changing
its pins, so the net stayed among the held trunk nets; ``add_width_patches`` passes over a net without a
wire, and ``remove_width_patches`` then stopped on it, as it must for a net it gave no patches. The router
itself had ended that route with 0 markers. Commit 43f46f2 gives patches only to held trunk nets that still
have a wire.

Up to the ECO stage the run went as designed. The trunk route routed 100 trunk nets alone; the detailed
route held them with 4,095 patches; the antenna rounds routed 7, 1, 1 and 1 trunk nets again
(``clknet_5_12_0_clk_core_regs`` in rounds 2 to 4, as in run I), and round 5 found no violation. With the
patches, the router found 979, 64 and 13 markers in the first iteration of the routes of antenna rounds 1
to 3, against 760, 59 and 21 in run I, and ended each with 0. Every patch was found again and taken off,
shape for shape. On run J's ``5_2_route.odb`` (after the antenna rounds) the trunk report has 405 trunk
nets, 4,015 trunk segments, 426 pin access segments, 3,683 vias and 0 exceptions, and
``scripts/trunk_width_check.tcl`` passes: 4,015 patches, 32 router markers, none between a trunk net and
another net (69 on run I's ``5_2_route.odb``). Both were run by hand on a copy of that database, outside
``make signoff``.

Run J's ``build/`` was then continued at commit 43f46f2 (``make flow-eco flow-finish flow-route-image``, then
``make signoff-layout``), from 11:47 UTC. ECO round 1 passed the route where run J had stopped (404 held trunk
wires with 4,008 patches, all taken off again), and stopped at 12:03 after the third route of its antenna
loop, with ``invalid command name "NULL"`` inside that loop: after the router's call, a held trunk net that
had been given patches had no wire, and taking the patches off failed on it. Within that one session, each
route of the loop read held trunk wires that had been written again (patches on, then off) since the
router's previous call; run I's loop, which did not write them again between calls, went through. Sign-off
was not reached.

Run S: revision 2 with the twiddle port select, in two steps
-----------------------------------------------------------

``make layout`` at commit b3bfdbe, in a fresh clone with an empty ``build/``, from 16:58:22 to 21:45:58 UTC
(4 h 48 min), beside the CI runs and the bench and sign-off runs of other work. Then ``git pull`` to
commit 63c0b1f, which changes only the bench, its models and cases, the pending list and documents, and
``make signoff-layout`` in the same build from 21:46 UTC. The flow's five ECO rounds split 107, 5, 1, 0 and
1 nets; each round began at -0.46, -0.16, -0.06, -0.04 and -0.23 ns of setup at ss in the flow's extraction
and ended at +0.04 to +0.08 ns; no round changed a trunk net. The flow's final report gives +0.09 ns.

Sign-off read the routed layout lower than the flow did::

    FAIL  electrical   17 of 19 items passed, 525 s
            fail slew/func/ss_100C_1v60: 2 pins over; worst place26506/A 0.7883 ns (at most 0.75), _63695_/Y 0.7882 ns (at most 0.75)
    FAIL  slack        47 of 48 items passed, 528 s
            fail setup/func/ss_100C_1v60: -0.10868 ns (at least 0), u_recon.factor_block[1]$_SDFFE_PP0P_/Q to u_recon.tab_rdata[3]$_DFF_P_/D; 13 of 12932 endpoints miss, by 0.581 ns in all
    FAIL  clocks       14 of 16 items passed, 816 s
            fail slew/func/tt_025C_1v80: 151.94 ps (at most 150), u_inv.sat$_DFF_PN0_/CLK; 15 of 4840 pins over
    PASS  lvs          11 of 11 items passed, 2166 s

Every other check that had ended when this record was written passed (lock, design, size, structure,
bench, equiv, coverage, crossings, placement, grid, antenna, macros, mutants, gatesim, parasitics,
corners, power, routing, exceptions, constrained, sdc, ir, rtl, lvs); DRC was still running, and its
result and the verdict line are not recorded here. The own checks on ``6_final.odb``, run from a copy of
the scripts while sign-off ran: the clock tree check passes (``clk_core`` ss 2.479 to 2.893 ns, skew
0.414 ns; ``hclk`` ss 0.834 to 0.852 ns), the scan flush passes on 16 chains of 4,840 flops, and the
clock-trunk report fails with 3 met1 segments on ``net33357`` (250 trunk nets, 3,999 segments). The
outline is 3,164.80 x 2,268.48 um, one met2 pitch narrower than Release 1.7's, since the floorplan sizes
it from the synthesized area.

The misses stand in ``signoff/pending``. The cause common to ``slack`` and ``electrical`` is that the
flow's extraction reads lower than sign-off's, as the ECO of revision 2 showed (``eco/rev2.rst``). The next
step is a repair round on this routed database with sign-off's parasitics, with margin, as a scripted stage.

Run N: one command at e8bd577
-----------------------------

Commit e8bd577 holds the flow of commit 3d88b80: the clock trunks routed by themselves on met3 and met4
with width patches on their held wires, each ECO round's antenna repair in sessions of its own, route
points on one pin joined, and the ECO repair with 0.05 ns of setup margin. ``make signoff`` at commit
e8bd577, in one command on a fresh clone with an empty ``build/``, on a
replaced machine, from 19:05:04 to 22:11:15 UTC (3 h 6 min), at the flow's thread counts, with no other
run beside it. ECO round 1 found 107 nets over the slew limit and split 95 of them along their routes
(``lb0_e_rdata[4]`` among them, 903.88 um), round 2 split 8 and round 3 one; rounds 4 and 5 found none.
No ECO round changed a trunk net (``eco_trunks: 0 of 405 trunk nets changed by the round`` in each); the
antenna rounds repaired twice in each of ECO rounds 1 to 3 and found no violation in rounds 4 and 5. The
flow's worst setup slack at ss after the rounds was +0.08 ns. Sign-off's verdict::

    SIGNOFF PASS baq_rc: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

Worst slack in ns, each corner timed alone with extracted parasitics, from sign-off's ``slack`` items
(48 of 48 pass):

==============  ===============  ===============  ===============
mode, check     ss_100C_1v60     tt_025C_1v80     ff_n40C_1v95
==============  ===============  ===============  ===============
func setup      +0.077           +2.785           +3.850
func hold       +0.364           +0.195           +0.090
func removal    +0.549           +0.274           +0.160
shift setup     +17.659          +18.693          +19.049
shift hold      +0.364           +0.195           +0.090
shift removal   +0.549           +0.309           +0.221
==============  ===============  ===============  ===============

The worst setup path at ss runs from ``u_lb2_o.u_ram.p1_rdata[4]`` to ``u_fwd.forward.sum_im[15]``; the
``in_ready`` output budget holds with +1.365 ns at ss. Other figures: 0 pins over their slew,
capacitance or fanout limit at any corner (worst slew at ss ``_54605_/A`` 0.7493 ns against 0.75 ns;
worst SRAM pin ``u_rep_o.u_macro/addr1[8]`` 0.0255 ns at tt against 0.04 ns); 0 antenna nets; routing 0
violations and 0 opens of 63,181 signal nets; IR drop VDD 0.749 mV and VSS 0.699 mV (0.04%); power
135.9 mW; DRC 0 violations (236 KLayout rules); LVS 11 of 11 (555,667 instances, 63,516 nets, 215
ports); clock-pin transition 132.2 ps at tt; port registers at most 0.220 ns from the mean ``clk_core``
arrival at ss (limit 0.5 ns). ``runs/signoff.csv``: cell area 515,259 um2, wire length 3,398,370 um.

Own checks: all pass, ``make signoff`` exited with status 0. The trunk report on ``6_final.odb`` has 0
exceptions (``route/clock_trunks.rst``)::

    report_clock_trunks: 405 trunk nets, 4015 trunk segments, 426 pin access segments and 3683 vias (not
      counted as trunk segments), 0 exceptions, 0 unrouted nets
    report_clock_trunks: PASS every trunk segment on met3 or met4 at double width and spacing

The clock tree check: ``clk_core`` at ss 2.689 to 3.103 ns, skew 0.413 ns; at ff 1.133 to 1.263 ns, skew
0.130 ns; ``hclk`` at ss 0.784 to 0.839 ns, skew 0.055 ns, at ff 0.323 to 0.351 ns, skew 0.028 ns. The
scan flush passes on 16 chains (4,839 flops, 76 s). The floorplan, LEF and SDC checks pass, and the
keep-out wiring test fails on its bad copy, as it must. The layout holds 66,483 cells (3,769 antenna
diodes) besides fill, tap and decap cells, counted on ``6_final.odb``.

Views: GDS 125,117,680 bytes, LEF 65,133, netlist 7,546,954, SDC 91,010 (func) and 91,098 (shift),
Liberty 169,145, 169,138 and 169,135 (ss, tt, ff), SPEF 76,278,022, 75,525,266 and 74,763,441. Run N is
the release run of Release 1.7; its picture is ``route/baq_rc_routed.png``.

Run L: one command at 80d9f2e
-----------------------------

Commit 80d9f2e holds every change since run J: the ECO rounds call the router once a session and repair
antennas in sessions of their own (ecdc4c0), and measure a net's route through the pins that join its
stubs (80d9f2e). ``make signoff`` at commit 80d9f2e, in one command on a fresh clone with an empty
``build/``, from 14:53:48 to 17:50:01 UTC (2 h 56 min), at the flow's thread counts, beside a trial at the
same thread counts and a CI run. Up to the ECO stage it went as run J: the trunk route routed 100 trunk nets, the antenna rounds routed 7, 1, 1 and 1 trunk nets again,
and the router's first iterations of those routes found 979, 64, 13 and 13 markers and ended each with 0.
ECO round 1 split 95 nets along their routes, ``lb0_e_rdata[4]`` among them (903.88 um); rounds 4 and 5
found no net over the slew limit in the flow's extraction. No ECO round changed a trunk net; the antenna
rounds repaired twice in each of ECO rounds 1 to 3. Sign-off's verdict::

    SIGNOFF FAIL baq_rc (not signed off): 28 passed; failed: slack; not applicable: frozen, rebuilt,
      levels, faults, record
    fail setup/func/ss_100C_1v60: -0.000741 ns (at least 0), u_lb2_o.u_ram.p1_rdata[6]$_DFFE_PP_/Q to
      u_fwd.forward.sum_im[15]$_DFF_P_/D; 1 of 12930 endpoints miss, by 0.000741 ns in all

Worst slack in ns from sign-off's ``slack`` items (47 of 48 pass):

==============  ===============  ===============  ===============
mode, check     ss_100C_1v60     tt_025C_1v80     ff_n40C_1v95
==============  ===============  ===============  ===============
func setup      -0.001           +2.785           +3.850
func hold       +0.365           +0.195           +0.090
func removal    +0.549           +0.274           +0.160
shift setup     +17.659          +18.693          +19.049
shift hold      +0.365           +0.195           +0.090
shift removal   +0.549           +0.309           +0.221
==============  ===============  ===============  ===============

The flow's own report on the same layout (``final/timing_ss_100C_1v60.txt``) gives that endpoint +0.006
ns: the ECO rounds repair setup against the flow's extraction with no margin, and sign-off times the path
some picoseconds lower. Commit 3d88b80 makes the ECO rounds repair setup with 0.05 ns of margin. Every
other check passed: 0 pins over their slew, capacitance or fanout limit (worst slew at ss ``_54605_/A``
0.7492 ns against 0.75 ns); routing 0 violations and 0 opens; 0 antenna nets; IR drop VDD 0.749 mV and
VSS 0.699 mV; power 135.9 mW; DRC 0 violations; LVS 11 of 11; clock-pin transition 132.2 ps at tt.

Own checks: all pass. The trunk report on ``6_final.odb`` has 0 exceptions::

    report_clock_trunks: 405 trunk nets, 4015 trunk segments, 426 pin access segments and 3683 vias (not
      counted as trunk segments), 0 exceptions, 0 unrouted nets
    report_clock_trunks: PASS every trunk segment on met3 or met4 at double width and spacing

The clock tree check: ``clk_core`` at ss 2.689 to 3.103 ns, skew 0.413 ns; at ff 1.133 to 1.263 ns, skew
0.130 ns; ``hclk`` at ss 0.784 to 0.839 ns, skew 0.055 ns, at ff 0.323 to 0.351 ns, skew 0.028 ns. The
scan flush passes on 16 chains (4,839 flops). ``make signoff`` exited with status 2 from sign-off's
verdict alone. Views: GDS 125,115,604 bytes, LEF 65,133, netlist 7,547,119, SDC 87,734 (func) and 87,794
(shift), Liberty 169,145, 169,138 and 169,135 (ss, tt, ff), SPEF 76,271,323, 75,519,608 and 74,758,549.
Run L is not a release; Release 1.6 stays the release. Its picture is ``route/trunk_route_run_l.png``.

Run L's ``build/`` was then continued at commit 3d88b80 with one more ECO round (``make flow-eco
ECO_ROUNDS=6``, ``make flow-finish flow-route-image``, ``make signoff-layout``), 17:53 to 18:36 UTC, beside
run M. With the 0.05 ns margin the round's repair resized one instance (RSZ-0051, one up) and the flow's
worst setup slack at ss went from +0.01 to +0.09 ns; its antenna round found no violation. Sign-off's
verdict::

    SIGNOFF PASS baq_rc: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

Worst setup slack at ss +0.089 ns (``u_lb2_o.u_ram.p1_rdata[4]`` to ``u_fwd.forward.sum_im[15]``), at tt
+2.785 ns, at ff +3.850 ns; hold with removal +0.365, +0.195 and +0.090 ns; every other figure as in run L.
``make signoff-layout`` exited with status 0: every own check passed, the trunk report with 0 exceptions
(405 trunk nets, 4,015 trunk segments) and the clock tree check with ``clk_core`` skew at ss 0.413 ns and
insertion delay 3.103 ns. This layout was built in two steps and is not a release.

Run J's ``build/`` continued at ecdc4c0 and at 80d9f2e
------------------------------------------------------

Commit ecdc4c0 lets each ECO round's session call the router once: the round's antenna repair follows in
sessions of its own after its trunk reroute, as in the detailed-route stage (``flow/route_antennas.tcl``, then
``flow/trunk_route.tcl`` and ``flow/detail_route.tcl``, up to five rounds), and ``flow/eco_fill.tcl`` puts
the fillers back at the end of the round. Run J's ``build/`` was continued at ecdc4c0 from its pre-ECO
``5_route.odb`` (``make flow-eco flow-finish flow-route-image``, then ``make signoff-layout``), 13:13 to
14:31 UTC, at the flow's thread counts, beside the start of a release run. The five ECO rounds went through:
each held all 405 trunk wires with 4,015 patches and took all 4,015 off again; no round changed a trunk net;
the antenna rounds repaired twice in each of ECO rounds 1 to 3 and found no violation in rounds 4 and 5;
every route ended with 0 markers. Sign-off's verdict::

    SIGNOFF FAIL baq_rc (not signed off): 28 passed; failed: electrical; not applicable: frozen, rebuilt,
      levels, faults, record
    fail slew/func/ss_100C_1v60: 3 pins over; worst wire30893/A 0.945 ns (at most 0.75),
      u_lb0_e.u_ram.p1_rdata[4]$_DFFE_PP_/Q 0.9157 ns (at most 0.75)

``routing`` and ``drc`` passed (0 violations), and the trunk report on ``6_final.odb`` gave 0 exceptions
(405 trunk nets, 4,015 trunk segments, 426 pin access segments, 3,683 vias). The three pins are on one net,
``lb0_e_rdata[4]``: every ECO round found it over the limit and passed it over as "8.455 um of route to its
farthest load". The router reaches the driver's pin by two stubs, one 6 um to a near load and one that
runs 900 um round to the wire buffer the net drives, and only the pin's own shape joins them; read from the
wire alone, the far part was not reached from the driver. Commit 80d9f2e joins the route points that lie
on one pin (``route_join_pins`` in ``flow/route_paths.tcl``; ``tests/checks/route_paths_test.tcl`` holds
the case, and fails without the join). A release run started at ecdc4c0 was stopped in its detailed route.

The same ``build/`` was then continued at 80d9f2e with one more ECO round (``make flow-eco ECO_ROUNDS=6``,
``make flow-finish flow-route-image``, ``make signoff-layout``), 14:55 to 15:44 UTC. The round measured
903.88 um of route on ``lb0_e_rdata[4]`` and split it; its antenna round found no violation. Sign-off's
verdict::

    SIGNOFF PASS baq_rc: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

Worst slack in ns from sign-off's ``slack`` items (all 48 pass):

==============  ===============  ===============  ===============
mode, check     ss_100C_1v60     tt_025C_1v80     ff_n40C_1v95
==============  ===============  ===============  ===============
func setup      +0.047           +2.785           +3.850
func hold       +0.364           +0.195           +0.090
func removal    +0.549           +0.276           +0.161
shift setup     +17.667          +18.697          +19.053
shift hold      +0.364           +0.195           +0.090
shift removal   +0.549           +0.309           +0.221
==============  ===============  ===============  ===============

The worst setup path at ss runs from ``u_lb2_o.u_ram.p1_rdata[5]`` to ``u_fwd.forward.sum_im[15]``. Other
figures: 0 pins over their slew, capacitance or fanout limit at any corner; routing 0 violations, 0 opens
of 63,184 signal nets; 0 antenna nets; IR drop VDD 0.749 mV, VSS 0.699 mV; power 135.9 mW; DRC 0
violations (236 KLayout rules); LVS 11 of 11. ``make signoff-layout`` exited with status 0: every own
check passed, the trunk report with 0 exceptions (the same figures as above) and the clock tree check with
``clk_core`` at ss 3.102 ns of insertion delay and 0.415 ns of skew (1.262 ns and 0.130 ns at ff). This
layout was built in three steps on one ``build/`` and is not a release; the release run follows.

Run I: one command at 5352b0a
-----------------------------

Commit 5352b0a routes the clock trunks by themselves on met3 and met4 ahead of the detailed route, holds
them while the block is routed around them, and repairs antennas in up to five rounds of sessions of their
own (``route/trunk_route.rst``); every stage before the detailed route is that of runs G and H (the same
``5_1_grt.odb`` by instance locations and guides). ``make signoff`` at commit 5352b0a, in one command on a
fresh clone with an empty ``build/``, from 04:39:49 to 07:07:18 UTC (2 h 27
min), at the flow's thread counts, beside trials at 2 to 4 threads and a CI run. Its sign-off verdict::

    SIGNOFF FAIL baq_rc (not signed off): 27 passed; failed: routing, drc; not applicable: frozen, rebuilt,
      levels, faults, record

The two failures have one cause::

    FAIL  routing      5 of 6 items passed, 545 s
            fail rules/Metal_Spacing/met3: 63 in .../routing/violations.txt: _00093_ and
              clknet_5_12_0_clk_core_regs at 869.630 1108.467 um, ...
    FAIL  drc          3 of 4 items passed, 1764 s
            fail rule/m3.2: 44 of 'm3.2 : min. m3 spacing : 0.3um' at (2135.09, 2173.89) in baq_rc, ...

All 44 DRC markers lie within 3 um of one of the 63 routing markers, and every routing marker is between a
trunk net and another net on met3: 60 on five of the seven trunk nets that the first antenna round routed
again by themselves (``clknet_5_27_0``, ``5_6_0``, ``5_17_0``, ``5_12_0`` and ``5_11_0`` of ``clk_core_regs``;
15, 13, 13, 10 and 9), 2 on ``clknet_3_3_0_clk_core_regs`` and 1 on ``clknet_5_3_0_clk_core_regs``. In the
case read in full, a met3 wire of ``clknet_5_12_0_clk_core_regs`` has its upper edge at y = 1,108.36 um and the met3 pad of
a ``M2M3_PR`` via of ``_00093_`` starts 0.215 um above it, under the 0.30 um of the LEF. The detailed router
ended each route of the flow with 0 markers, and ``drt::check_drc`` on the flow's ``5_2_route.odb``, on the
database after ECO round 2 and on ``6_final.odb`` finds no marker between two nets (689 to 695 markers, each
on a single net, most of them trunk nets), and none on ``6_final.odb`` with the trunks' rule taken off either:
the router's own check does not see these faults, while sign-off's check of its DEF copy and the DRC deck on
the GDS do. Why has not been found. Run I is therefore not a release; Release 1.6 stays the release.

Worst slack in ns from sign-off's ``slack`` items (all 48 pass):

==============  ===============  ===============  ===============
mode, check     ss_100C_1v60     tt_025C_1v80     ff_n40C_1v95
==============  ===============  ===============  ===============
func setup      +0.005           +2.779           +3.847
func hold       +0.368           +0.195           +0.090
shift setup     +17.70           +18.72           +19.07
==============  ===============  ===============  ===============

Other figures of run I: IR drop VDD 0.749 mV, VSS 0.699 mV; power 135.94 mW; wire length 3,396,580 um;
antenna 1 of 1 item passed, LVS 11 of 11. The own checks: the clock tree check passes (``clk_core`` at ss
2.649 to 3.112 ns, skew 0.463 ns; at ff 1.138 to 1.279 ns, skew 0.141 ns; ``hclk`` at ss 0.787 to 0.840
ns, at ff 0.324 to 0.351 ns), and the trunk report on ``6_final.odb`` gives 2 exceptions, against 233 on
Release 1.6::

    report_clock_trunks: 405 trunk nets, 4021 trunk segments, 428 pin access segments and 3677 vias (not
      counted as trunk segments), 2 exceptions, 0 unrouted nets
    report_clock_trunks: exception net31073 met1 (1333.70 586.94)-(1335.45 587.08): on met1
    report_clock_trunks: exception net31073 met1 (1335.31 586.94)-(1337.90 587.08): on met1

The report gave 0 exceptions on the database after the detailed route and its five antenna rounds; the 2 come
from ECO round 1, in which ``net31073`` lost its wire while the round routed and repaired antennas, and whose
trunk step routed it again among the other nets with met1 to met4 (``route/trunk_route.rst``). ``make
signoff`` exited with status 2. The picture of run I is ``route/trunk_route_run_i.png``; ``runs/signoff.csv``
and the README's picture stay those of run H.

Run H: one command at b83bd2d
-----------------------------

Commit b83bd2d holds the clock trunk wires as fixed wires while each ECO round routes and routes again
after it only the trunk nets it changed (``route/trunk_reroute_trials.rst``); every stage before the ECO
rounds is that of run G, and run H's trunk report after the detailed route equals run G's line for line.
``make signoff`` at commit b83bd2d, in one command on a fresh clone with an
empty ``build/``, from 23:13:04 to 02:05:17 UTC (2 h 52 min), at the flow's thread counts, beside trials
at 3 and 8 threads and a CI run. Its sign-off verdict::

    SIGNOFF PASS baq_rc: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

Worst slack in ns, each corner timed alone with extracted parasitics, from sign-off's ``slack`` items:

==============  ===============  ===============  ===============
mode, check     ss_100C_1v60     tt_025C_1v80     ff_n40C_1v95
==============  ===============  ===============  ===============
func setup      +0.006           +2.774           +3.844
func hold       +0.358           +0.196           +0.092
func removal    +0.534           +0.268           +0.157
shift setup     +17.678          +18.701          +19.051
shift hold      +0.358           +0.196           +0.092
shift removal   +0.560           +0.315           +0.225
==============  ===============  ===============  ===============

The worst setup path at ss runs from ``u_lb2_o.u_ram.p1_rdata[4]`` to ``u_fwd.forward.sum_im[15]``. Other
figures: 0 pins over their slew, capacitance or fanout limit at any corner (worst slew at ss
``place25490/A`` 0.7495 ns against 0.75 ns; worst SRAM pin 0.0256 ns at tt against 0.04 ns); 0 antenna
nets; routing 0 violations and 0 opens of 63,171 signal nets; IR drop VDD 0.749 mV and VSS 0.699 mV
(0.04%); power 135.9 mW; DRC 0 violations (236 KLayout rules); LVS 11 of 11 (555,678 instances, 63,506
nets, 215 ports); clock-pin transition 131.5 ps at tt; port registers at most 0.214 ns from the mean
``clk_core`` arrival at ss (limit 0.5 ns). ``runs/signoff.csv``: cell area 515,147 um2, wire length
3,401,322 um.

Own checks: all pass but the trunk report. The clock tree check: ``clk_core`` at ss 2.663 to 3.077 ns, skew
0.414 ns; at ff 1.123 to 1.250 ns, skew 0.126 ns; ``hclk`` 0.777 to 0.828 ns at ss, skew 0.051 ns, 0.320 to
0.346 ns at ff, skew 0.026 ns. The scan flush passes on 16 chains of 140 to 314 flops (72 s). The trunk
report: 405 trunk nets, 2,388 trunk segments, 1,376 pin access segments, 3,361 vias, 233 exceptions (85 on
met1, 148 on met2), against 407 on run G (``route/clock_trunks.rst``). ``make signoff`` ended with exit
status 2 from the trunk report alone.

Views: GDS 125,770,624 bytes, LEF 65,133, netlist 7,546,212, SDC 92,684 (func) and 92,772 (shift), Liberty
169,148, 169,138 and 169,137 (ss, tt, ff), SPEF 76,893,203, 76,112,899 and 75,322,399. The LEF and SDC
checks pass.

Run G: one command at e6478ff
-----------------------------

The machine was replaced again, with its build folders emptied. Commit e6478ff adds ``flow/trunk_cells.tcl``
before the global route (``route/trunk_reroute_trials.rst``); every other stage is that of run F. ``make
signoff`` at commit e6478ff, in one command on a fresh clone with an empty
``build/``, from 20:27:44 to 22:55:28 UTC (2 h 28 min), at the flow's thread counts, beside trials at 4
threads from 21:50. Its sign-off verdict::

    SIGNOFF PASS baq_rc: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

Worst slack in ns, each corner timed alone with extracted parasitics, from sign-off's ``slack`` items:

==============  ===============  ===============  ===============
mode, check     ss_100C_1v60     tt_025C_1v80     ff_n40C_1v95
==============  ===============  ===============  ===============
func setup      +0.002           +2.772           +3.842
func hold       +0.359           +0.195           +0.092
func removal    +0.530           +0.267           +0.156
shift setup     +17.677          +18.702          +19.057
shift hold      +0.359           +0.195           +0.092
shift removal   +0.561           +0.316           +0.226
==============  ===============  ===============  ===============

The worst setup path at ss runs from ``u_lb2_o.u_ram.p1_rdata[4]`` (an SRAM read register) to
``u_fwd.forward.sum_im[16]``; on run F it was +0.047 ns. The worst hold at ff is ``haddr[6]`` into
``u_ahb.h_addr[6]``, as before. Other figures: 0 pins over their slew, capacitance or fanout limit at any
corner (worst slew at ss ``place26658/A`` 0.7497 ns against 0.75 ns; worst SRAM pin 0.0256 ns at tt against
0.04 ns); 0 antenna nets; routing 0 violations and 0 opens of 63,172 signal nets; IR drop VDD 0.749 mV and
VSS 0.699 mV (0.04%); power 135.9 mW at the workload; DRC 0 violations (236 KLayout rules); LVS 11 of 11
(555,697 instances, 63,507 nets, 215 ports); clock-pin transition 131.5 ps at tt against 150 ps; port
registers at most 0.211 ns from the mean ``clk_core`` arrival at ss in the functional mode (limit 0.5 ns).
``runs/signoff.csv``: cell area 515,207 um2, wire length 3,401,556 um.

Own checks (``make own-checks``): all pass but the trunk report. The clock tree check (``clk_core``, 4,719
pins): at ss 2.671 to 3.083 ns, skew 0.412 ns (run F 0.591 ns); at ff 1.125 to 1.256 ns, skew 0.132 ns;
``hclk`` (140 pins) 0.777 to 0.826 ns at ss, skew 0.049 ns, and 0.320 to 0.345 ns at ff, skew 0.025 ns.
The scan flush passes on 16 chains of 140 to 314 flops (4,839 flops). The trunk report: 405 trunk nets,
2,394 trunk segments, 1,406 pin access segments, 3,493 vias, 407 exceptions (151 on met1, 256 on met2),
against 645 on run F (``route/clock_trunks.rst``). ``make signoff`` ended with exit status 2 from the trunk
report alone.

Views (``make handoff``): GDS 125,803,034 bytes, LEF 65,133, netlist 7,547,784, SDC 91,568 (func) and
91,656 (shift), Liberty 169,149, 169,138 and 169,137 (ss, tt, ff), SPEF 76,933,254, 76,147,888 and
75,356,926. The LEF and SDC checks pass.

Run F: one command at 76c232b
-----------------------------

The machine was replaced again, with its build folders emptied. Commits after 53cdfd2 change the hand-off
only: ``make handoff`` now writes each Liberty view with the long-life derates in its delays
(``handoff/derated_views.rst``); the flow's stages and their inputs are those of run E. ``make signoff`` at
commit 76c232b, in one command on a fresh clone with an empty ``build/``,
from 15:25:53 to 17:40:18 UTC (2 h 14 min), at the flow's thread counts. Its sign-off verdict::

    SIGNOFF PASS baq_rc: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

``runs/signoff.csv`` and the routed picture came out byte for byte as committed from runs C, D and E. The
slack of each mode and corner (``func`` setup +0.047, +2.786 and +3.848 ns at ss, tt and ff; hold with
removal +0.384, +0.196 and +0.091 ns; ``shift`` setup +17.68, +18.71 and +19.07 ns), the IR drop (VDD
0.749 mV, VSS 0.699 mV) and the clock tree check (``clk_core`` at ss 2.497 to 3.087 ns, skew 0.591 ns)
equal run D's. The LEF and SDC views have the sizes of run E's. The GDS (125,737,280 bytes) is 28 bytes,
the netlist (7,531,098 bytes) 7 bytes and each SPEF (76,995,906, 76,192,722 and 75,414,889 bytes) one byte
longer than run E's; the files of run E are gone with its machine, so the difference was not read (sign-off
checks this GDS and netlist, and its figures are run E's). The Liberty views are new (169,147, 169,140 and
169,138 bytes at ss, tt and ff). Own checks: all pass but the trunk report,
645 exceptions with the same totals as runs D and E. ``make signoff`` ended with exit status 2 from the
trunk report alone.

Two earlier starts of this run were stopped. The first, at commit 63f59de (views from library copies with
the cell derates in their tables), was stopped during placement once a test on a placed database showed
those copies 14 to 26 ps off ``set_timing_derate``. The second, at commit a2d0e9f (views from derated
SDF), routed the same layout (the same 645 trunk exceptions) and stopped in ``make handoff`` at
ss_100C_1v60, where the ``in_ready`` hold slack of the view came out 110 ps above the reference; it was
ended during sign-off's DRC. Commit 76c232b mends that (``handoff/derated_views.rst``).

Run E: the same layout rebuilt on a replaced machine
----------------------------------------------------

The machine that ran run D was replaced, with its build folders emptied. ``make signoff`` at commit 53cdfd2
(commits after b2052e1 add run records, documents and trial scripts outside the flow), in one command on a
fresh clone with an empty ``build/``, from 08:36:45 to 11:08:55 UTC (2 h 32
min), at the flow's thread counts. Its sign-off verdict::

    SIGNOFF PASS baq_rc: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

``runs/signoff.csv`` and the routed picture came out byte for byte as committed from runs C and D. The slack
of each mode and corner, the IR drop (0.749 mV), the clock skew and port skew figures of sign-off's report
equal run D's; the clock tree check gave the figures of run C below (``clk_core`` at ss 2.497 to 3.087 ns,
skew 0.591 ns); the views have the sizes of run D's. Own checks as in run D: all pass but the trunk report,
645 exceptions with the same totals (406 trunk nets, 2,350 trunk segments, 1,667 pin access segments, 3,908
vias). ``make signoff`` ended with exit status 2 from the trunk report alone.

Run D: one command at b2052e1
-----------------------------

``make signoff`` at commit b2052e1, in one command on a fresh clone with an
empty ``build/``, from 04:25:33 to 06:52:12 UTC (2 h 27 min), at the flow's thread counts. Commits 46b4234
to b2052e1 change only run records and documents, so the flow is that of run C. Its sign-off verdict::

    SIGNOFF PASS baq_rc: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

Every stage matched runs B and C figure for figure: the metrics of floorplan, placement, tree, global route,
detailed route and fill (the flow's ``.json`` files) equal run B's, the lines of the first four ECO rounds
and of their trunk reroutes equal run B's but for a new line that names the round's kind, the lines of the
fifth round and its trunk reroute and the final report's metrics equal run C's, and 88 of the 89 figures of sign-off's report equal run C's; the other is the
RTL simulation's run time (23.9 s against 22.8 s). The recorded ``runs/signoff.csv`` and the routed picture
came out byte for byte as committed from run C. The synthesized netlist differs from run C's only in the
clone's path in its source attributes, and the views have the sizes of run C's.

Own checks: scan flush (16 chains, 4,839 flops), clock gates, clock tree (the figures of run C below),
floorplan and keep-out, the four-state simulation, the hand-off checks and the keep-out wiring test passed;
the trunk report failed with 645 exceptions, line for line the report of run C. ``make signoff`` ended with
exit status 2 from the trunk report alone.

Run C: the layout of commit 46b4234
-----------------------------------

Verdict (``signoff run signoff/baq_rc.toml --record``, signoff 1.6d, both modes at ss_100C_1v60,
tt_025C_1v80 and ff_n40C_1v95, 27 minutes)::

    SIGNOFF PASS baq_rc: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

Every check passed: lock, design, size (52,981 cells), structure, bench (16 of 16 items), equiv, crossings,
coverage (lines 100%, branches 99.8%), grid, placement, antenna (0 nets), macros, gatesim (24 of 24),
parasitics, electrical (19 of 19), slack (48 of 48), corners, power, mutants (29 of 30, control 18 of 20),
routing (0 router markers, no open), constrained, exceptions, clocks (16 of 16), sdc, ir, rtl (7 of 7; 344 of
15,254 compare points rest on random cycles), lvs (11 of 11; the SRAMs are black boxes), drc (0 violations;
density not checked), goals (die area 7,180,329 um2 against at most 7,215,000). ``signoff/pending`` held
only the own trunk report's row.

``make signoff-layout`` ended with exit status 2: the clock-trunk report failed among the own checks
(645 exceptions, ``route/clock_trunks.rst``). Scan flush, clock gates, clock tree, floorplan and keep-out,
the four-state simulation, the hand-off checks and the keep-out wiring test passed.

Worst slack in ns, each corner timed alone with extracted parasitics (the kit's max, nominal and min
rules), the long-life views and derates, clocks propagated:

=================  ==============  ==============  ==============  ==============
corner             setup func      hold func       setup shift     hold shift
=================  ==============  ==============  ==============  ==============
ss_100C_1v60       +0.047          +0.384          +17.681         +0.384
tt_025C_1v80       +2.786          +0.196          +18.706         +0.196
ff_n40C_1v95       +3.848          +0.091          +19.066         +0.091
=================  ==============  ==============  ==============  ==============

The worst setup path at ss runs from the line-buffer read register ``u_lb2_e.u_ram.p1_rdata[0]`` into the
butterfly sum ``u_fwd.forward.sum_im[15]`` (``route/worst_paths_ss.rst``). ``in_ready`` meets its output
budget with +1.34 ns (setup) and +2.12 ns (hold) at ss.

Electrical: no pin over its slew, capacitance or fanout limit at any corner. The worst SRAM address pin is
``u_rep_e`` ``addr1[8]`` at 0.0389 ns against 0.04 ns at ss; the worst SRAM data output carries 8.3 fF
against 27.56 fF.

Clocks: mean ``clk_core`` arrival 3.083 ns at ss, skew 0.616 ns by sign-off's own measure, port registers
within 0.299 ns of the mean (limit 0.5 ns in ``func``), clock-pin transition 134.3 ps at tt (limit 150).

Own clock tree check (every register and macro clock pin, the flow's extraction): ``clk_core`` at ss 2.497
to 3.087 ns, skew 0.591 ns; at ff 1.095 to 1.333 ns, skew 0.238 ns; ``hclk`` at ss 0.773 to 0.825 ns, skew
0.051 ns; at ff 0.318 to 0.345 ns, skew 0.027 ns. PASS (limits 3.5 ns and 0.6 ns).

IR drop, static, at the workload's power with 4 mW per 512 x 32 macro and 3 mW for the 256 x 32: VDD
0.749 mV at ``u_lb1_o``, VSS 0.699 mV at ``u_lb0_o`` (0.04% each, limit 3%). Power at the workload:
135.9 mW (an estimate: SRAM power by Liberty and the assumed macro power). Outline: die 3,165.26 x
2,268.48 um, core 3,145.02 x 2,246.72 um; 66,199 placed cells, 515,044 um2 of cell area, 47.1% of the core
with taps and macros; 3.41 m of signal wire.

Run A: the layout of commit e364942
-----------------------------------

Verdict (``signoff run signoff/baq_rc.toml --record``, 23 minutes)::

    SIGNOFF FAIL baq_rc (not signed off): 28 passed; failed: electrical; not applicable: frozen, rebuilt,
    levels, faults, record

``electrical`` failed on two counts: five pins over the slew limit at ss (below), and the pending row for
capacitance, written for the previous layout, under which nothing fails any more (``nothing fails under the
pending row baq_rc:electrical:capacitance/*: remove the row``). The row was removed, and after run C
the slew row went too: ``signoff/pending`` now holds only the trunk report's row. ``lock`` passed: the clone had the specification's lock
beside it.

``make signoff`` ended with exit status 2: sign-off's verdict, and the clock-trunk report among the own
checks. ``make own-checks``: scan flush, clock gates, clock tree, floorplan and keep-out, the four-state
simulation, the hand-off checks and the keep-out wiring test passed; the trunk report failed.

Checks
~~~~~~

Passed: lock, design, size (52,981 cells), structure, bench (16 of 16 items), crossings, equiv, coverage
(lines 100%, branches 99.8%), placement, antenna (0 nets), grid, gatesim (24 of 24), parasitics, slack (48 of
48), corners, macros, routing (0 router markers, no open), constrained, clocks (16 of 16), exceptions,
mutants (29 of 30, control 18 of 20), sdc, power, ir, rtl (7 of 7; 344 of 15,254 compare points rest on
random cycles), lvs (11 of 11; the SRAMs are black boxes), drc (0 violations; density not checked), goals
(die area 7,180,329 um2 against at most 7,215,000).

Failed: electrical (17 of 20 items).

Timing
~~~~~~

Worst slack in ns, each corner timed alone with extracted parasitics (the kit's max, nominal and min
rules), the long-life views and derates, clocks propagated:

=================  ==============  ==============  ==============  ==============
corner             setup func      hold func       setup shift     hold shift
=================  ==============  ==============  ==============  ==============
ss_100C_1v60       +0.034          +0.384          +17.681         +0.384
tt_025C_1v80       +2.784          +0.196          +18.670         +0.196
ff_n40C_1v95       +3.848          +0.091          +19.028         +0.091
=================  ==============  ==============  ==============  ==============

The worst setup path at ss ends at the butterfly sum ``u_fwd.forward.sum_im[15]``
(``route/worst_paths_ss.rst``). Hold, with removal, meets in both modes at every corner.

Sign-off's clock figures: mean ``clk_core`` arrival 3.085 ns at ss, skew 0.488 ns by its own measure, port
registers within 0.180 ns of the mean in ``func`` (0.221 ns in ``shift``), clock-pin transition 134.3 ps at
tt (limit 150).

Electrical
~~~~~~~~~~

=================  =================  =================  =================
corner             slew over          capacitance over   fanout over
=================  =================  =================  =================
ss_100C_1v60       5                  0                  0
tt_025C_1v80       0                  0                  0
ff_n40C_1v95       0                  0                  0
=================  =================  =================  =================

The five pins at ss::

    clkbuf_leaf_133_clk_core_regs/A         0.750000    0.908557   -0.158557 (VIOLATED)
    clkbuf_leaf_134_clk_core_regs/A         0.750000    0.903230   -0.153230 (VIOLATED)
    clkbuf_leaf_135_clk_core_regs/A         0.750000    0.889373   -0.139373 (VIOLATED)
    clk_u_lb2_e_clk1/A                      0.750000    0.861787   -0.111787 (VIOLATED)
    place29873/A                            0.750000    0.755506   -0.005506 (VIOLATED)

Four are loads of one clock trunk net, ``clknet_5_15_0_clk_core_regs``: its level-5 inverter
(``clkinv_16``) stands at (835, 1,436) um in the middle band; four of its leaf buffers stand at y = 1,660 um
and the three named above, with the clock buffer of ``u_lb2_e``'s read port, at the north edge (y = 2,168
to 2,176 um), about 1,100 um of double-width route from the inverter. The ECO stage routes clock nets again
and does not split them. The fifth is a data pin 5.5 ps over.

Every SRAM pin meets its 0.04 ns at every corner (the worst at tt, ``u_rep_e`` ``addr1[8]``, 0.026 ns), and
every SRAM data output its capacitance limit (the worst, ``u_tw`` ``dout0[2]``, 8.3 fF against 27.56 fF):
review finding R7 is closed on this layout.

Other figures
~~~~~~~~~~~~~

- Antenna: 0 nets.
- IR drop, static, at the workload's power with 4 mW per 512 x 32 macro and 3 mW for the 256 x 32: VDD
  0.749 mV at ``u_lb1_o``, VSS 0.699 mV at ``u_lb0_o`` (0.04% each, limit 3%).
- Power at the workload: 135.9 mW (SRAM power by Liberty and the assumed macro power: an estimate).
- Outline: die 3,165.26 x 2,268.48 um, core 3,145.02 x 2,246.72 um; 66,197 placed cells, 515,004 um2 of cell
  area, 47.1% of the core with taps and macros; 3.41 m of signal wire.

Own checks
~~~~~~~~~~

- Clock tree (``scripts/check_clock_tree.tcl``, every register and macro clock pin, the flow's extraction):
  ``clk_core`` at ss 2.617 to 3.087 ns, skew 0.471 ns; at ff 1.119 to 1.388 ns, skew 0.268 ns. ``hclk`` at ss
  0.773 to 0.825 ns, skew 0.051 ns; at ff 0.318 to 0.345 ns, skew 0.027 ns. PASS (limits 3.5 ns and 0.6 ns).
- Clock trunks: 405 trunk nets, 2,264 trunk segments, 1,666 pin-access segments, 3,889 vias, 0 unrouted, 673
  exceptions (341 on met1, 332 on met2). FAIL (``route/clock_trunks.rst``).
- Scan flush: 16 chains, 4,839 flops, every pattern out after exactly the chain's length. PASS.
- Clock gates, floorplan and keep-out, four-state simulation, LEF and SDC checks, keep-out wiring test: PASS.

Against Release 1.1
~~~~~~~~~~~~~~~~~~~

Release 1.1 is commit 7c886cb. The differences come from the floorplan (SRAM top edges 0.58 um above a
routing-cell boundary, mask tie cells fixed at their pins: ``route/sram_edge_probe.rst``) and the ECO stage
of a2b18e3 and e364942.

===============================  ==========================  ==========================
figure                           Release 1.1 (7c886cb)       run A (e364942)
===============================  ==========================  ==========================
global route overflow            91                          0
setup func ss                    +0.014 ns                   +0.034 ns
hold func ss / tt / ff           +0.307 / +0.189 / +0.086    +0.384 / +0.196 / +0.091
slew over ss / tt / ff           30 / 4 / 3                  5 / 0 / 0
capacitance over ss / tt / ff    4 / 4 / 4                   0 / 0 / 0
antenna nets                     0                           0
clk_core skew ss / ff (own)      0.390 / 0.189 ns            0.471 / 0.268 ns
clk_core insertion ss / ff       3.089 / 1.309 ns            3.087 / 1.388 ns
sign-off's skew figure           0.402 ns                    0.488 ns
trunk exceptions                 775                         673
IR drop VDD / VSS                0.748 / 0.695 mV            0.749 / 0.699 mV
power                            136.9 mW                    135.9 mW
placed cells                     68,356                      66,197
===============================  ==========================  ==========================

Run B: one command at e364942
-----------------------------

``make signoff`` at commit e364942 in one command, on a fresh clone with an empty ``build/``, from 01:36 UTC
04:08 (2 h 32 min), beside runs A and C on the same machine. Its sign-off verdict::

    SIGNOFF FAIL baq_rc (not signed off): 28 passed; failed: electrical; not applicable: frozen, rebuilt,
    levels, faults, record

``electrical`` failed as in run A: five slew pins at ss and the stale capacitance row (its clone held the
pending rows of commit e364942). Every stage matched run A figure for figure: the metrics of floorplan,
placement, tree, global route, detailed route and fill (the flow's ``.json`` files), the lines of each of
the four ECO rounds, and all 89 figures of sign-off's report. The views differ from run A's by a few bytes
at most, from the clone's path in their headers. Own checks: scan flush, clock gates, clock tree, floorplan and keep-out, the four-state simulation, the
hand-off checks and the keep-out wiring test passed; the trunk report failed with 673 exceptions, as in run A.
``make signoff`` ended with exit status 2.
