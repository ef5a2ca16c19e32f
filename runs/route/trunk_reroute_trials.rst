Trials: where the clock-trunk exceptions lie, five trunk reroutes, and the trunk cells and wires held
=====================================================================================================

Question
--------

The clock-trunk report of run C (``signoff.rst``, commit 46b4234) lists 645 exceptions: met1 and met2
segments of trunk nets that are not pin access by the definition of doc/checks.rst (at most 5 um long and
within 1 um of a pin of the net). The flow routes the trunks again after each ECO round in a session of
their own (``flow/eco_trunks.tcl``), with every other net already routed. Where do the exceptions lie, and
does routing the trunks before their neighbours, with narrower guides at their pins, with their rule
extended to met1 and met2, alone, or first and then held while the other nets are routed, remove them?

The trial and probe scripts of this record were removed from the tree after Release 1.7. Each is named
below with the commit that holds it as it ran.

Where the exceptions lie
------------------------

``scripts/trunk_exception_probe.tcl`` (commit e07dbb6) reads the report's exception lines and the database,
and gives each exception its distance to the nearest pin of its net, its distance to the nearest met4 supply
strap, and the layers of the net's global-route guides at that place. It fails on a report line it cannot
read, a net that is not in the database, and a report without exceptions (run once on a one-line report with a
net that is not in the database: exit 1, ``FAIL net netX of the report is not in the database``). Run on run
C's ``6_final.odb`` and its report::

    PROBE_ODB=.../bands_final/6_final.odb PROBE_REPORT=.../checks/clock_trunks/bands_final_6_final.txt \
      PROBE_OUT=probe.txt openroad -no_init -threads 1 -exit scripts/trunk_exception_probe.tcl
    trunk_exception_probe: 645 exceptions, 116 met4 straps, see probe.txt

=====================================  ========  ========
class                                  met1      met2
=====================================  ========  ========
at most 5 um, 1 to 3 um from a pin     277       82
at most 5 um, over 3 um from a pin     18        121
over 5 um, within 1 um of a pin        6         70
over 5 um, 1 to 3 um from a pin        12        11
over 5 um, over 3 um from a pin        7         41
inside a guide on its own layer        300       221
where the net has guides on other      19        96
layers only (met3, met4)
outside every guide of the net         1         8
within 1 um of a met4 supply strap     74        60
=====================================  ========  ========

Most exceptions are short runs inside the routing cell of a pin (6.9 um square), where the global router gives
the net guides on li1, met1, met2 and met3: the detailed router drops from the double-width met3 wire to met1
or met2 a few micrometres before the pin and runs there to it. In the case read in full
(``clknet_1_1_0_clk_core_regs`` at the input of ``clkbuf_2_3_0_clk_core_regs``, a ``clkinv_16`` at (1,923.6,
705.9) um), the met3 wire ends at x = 1,918.7 um, 6.0 um short of the pin's met1, and a met1 run from x =
1,918.4 to 1,924.9 um joins them: the supply via stack of the met4 VSS strap at x = 1,922.7 um has a met3 pad
at y = 707.03 um, 0.55 um from the trunk wire's edge, within the rule's 0.60 um spacing. The 96 met2 runs
where the net has only met3 and met4 guides include the long detours: the longest, 96 um, lies in the 97 um
channel between the southern SRAMs ``u_lb0_e`` and ``u_lb0_o`` that carries the ``clk_core`` root north from
its port. Of the 147 exceptions over 5 um, 20 lie in that channel and 32, in it or elsewhere, within 12 um of
an SRAM edge; the rest lie among the rows of cells. Why the router left met4 there was not read net by net.
Only one exception in five lies within 1 um of a supply strap, so the straps' via stacks are one cause among
others.

Trial 1: trunks routed before their neighbours
----------------------------------------------

``scripts/trunk_trial_neighbours.tcl`` (commit e07dbb6): the trunk reroute of ``flow/eco_trunks.tcl``, with
every signal net that has a met1 to met3 shape or a via within 3 um of a trunk pin also taken up and routed
again in the same detailed route; the router orders nets with a non-default rule first. Run on a copy of run
C's ``build/flow`` (input ``5_route.odb`` after the fifth round), 4 threads::

    eco_trunks_first: 406 trunk nets, 7157 signal nets near their pins
    [INFO DRT-0199]   Number of violations = 0.
    [INFO ANT-0002] Found 8 net violations.

Trial 2: trunk guides narrowed at their pins
--------------------------------------------

``scripts/trunk_trial_guides.tcl`` (commit e07dbb6): the trunk reroute, with each trunk guide below met3 that
holds a pin of the net narrowed to the pins' box grown by 0.5 um, so that a wire below met3 inside a guide is
pin access by the report's definition. The detailed router stopped before routing::

    eco_trunks_guides: 406 trunk nets, 3357 guides below met3 narrowed to their pins, 27 without a pin kept
    [ERROR DRT-0229] genGuides_split split_indices is empty on met1.

The detailed router takes guides only on the global router's grid of routing cells, so a guide cannot be
narrower than a routing cell (6.9 um), which is the size of the region the exceptions lie in.

Trial 3: the trunk rule on met1 and met2 too
--------------------------------------------

``scripts/trunk_trial_lower_rule.tcl`` (commit 53cdfd2): the trunk reroute, with the ``clock_trunk`` rule
given double width (0.28 um) and double spacing (0.28 um) on met1 and met2 as well, so that a trunk wire below
met3 costs the router room as it does on met3 and met4. Same copy and threads::

    trunk_trial_lower_rule: met1 width 280 spacing 280
    trunk_trial_lower_rule: met2 width 280 spacing 280
    [INFO DRT-0199]   Number of violations = 0.
    [INFO ANT-0002] Found 2 net violations.

The router made more short pieces below met3, not fewer: 516 of the exceptions are at most 1 um long
(249 in run C), and 482 met2 exceptions of at most 5 um (203 in run C).

Trial 4: trunks routed alone
----------------------------

``scripts/trunk_trial_alone.tcl`` (commit bf4ef3a): on a copy of the database, every signal net other than the
406 trunk nets is removed (the database alone, without the timer, which does not follow removed nets:
ORD-2008), and the trunks are routed again globally and in detail, so that only the cells, the SRAMs and the
supply grid stand in their way. The result is not a layout of the block; it shows how many exceptions the
cells and the grid cause by themselves. Run on a copy of run E's ``build/flow`` (input ``5_route.odb`` after
the fifth round, the same database as run C's), 8 threads, 38 s of detailed routing::

    trunk_trial_alone: 406 trunk nets kept, 62779 other signal nets removed
    [INFO DRT-0199]   Number of violations = 236.
    [INFO DRT-0199]   Number of violations = 0.
    report_clock_trunks: 59 trunk nets, 1696 trunk segments, 665 pin access segments and 1948 vias (not
      counted as trunk segments), 115 exceptions, 0 unrouted nets

The trunk report follows each clock from its port through buffers and clock gates. With the other nets
removed, its trace stops at the first removed net on the way (a net without the trunk rule ahead of a clock
gate or between two buffers of the tree), so it lists 59 of the 406 trunk nets: the ``clk_core`` root, the
register tree of ``clk_core`` (``clk_core_regs`` and its levels 0 to 5) and the ``hclk`` port net. The 347
it misses are the subtrees of ``hclk`` and of the two engine clock gates, and 322 nets that the resizer
named (``netN``) inside the trees. On those 59 nets the report of run E has 293 exceptions (77 met1, 216 met2) on 48 nets; trial 4
has 115 (28 met1, 87 met2) on 39 nets. The other 347 trunk nets of trial 4 were not reported, so the
figure is a comparison on the 59 nets only. Of the 115 (``scripts/trunk_exception_probe.tcl`` on the
trial's database): 17 of the 28 met1 exceptions lie within 1 um of a met4 supply strap, and 37 of the met2
exceptions are over 5 um long with one end on a pin of the net. The case read in full in run C
(``clknet_1_1_0_clk_core_regs`` at (1,923.6, 705.9) um, next to the VSS strap's via stack) is an
exception in trial 4 too, with a met1 run from x = 1,918.4 to 1,922.4 um.

About three in five of the exceptions on these nets come from the other signal nets around the trunk pins;
the rest (115) the router makes with no other signal net present, from the pins' places among the supply
via stacks and the cells.

Trial 5: trunks routed first, then held while the other nets are routed
-----------------------------------------------------------------------

``scripts/trunk_trial_held.tcl`` (commit bf4ef3a), in three steps on one database: A, every other signal net
loses its wire and guides and is made special, and the trunks are routed; B, the trunks' wires are copied into
special wires and the trunks made special, the other nets are made regular again with their saved guides and
routed in detail around the held trunks; C, the trunks are made regular again. A first attempt stopped in step
A with DRT-0218 (the detailed router reads a special net's guides), so step A removes the other nets' guides
as well. Run on a copy of run E's ``build/flow``, 12 threads. Step A routed the trunks to no violation and
then crashed while writing the result back to the database::

    trunk_trial_held: 406 trunks, 62779 other signal nets, 443981 guides kept
    [INFO DRT-0199]   Number of violations = 406.
    [INFO DRT-0199]   Number of violations = 7.
    [INFO DRT-0199]   Number of violations = 0.
    [INFO DRT-0198] Complete detail routing.
    Signal 11 received
     2# odb::dbITerm::setAccessPoint(odb::dbMPin*, odb::dbAccessPoint*)
     3# drt::io::Writer::updateDbAccessPoints(odb::dbBlock*, odb::dbTech*)

The router writes pin access points for every instance pin, and those of the 62,779 special nets have
none. Step B was not reached, so trial 5 gives no figure. Holding wires is done from the DEF instead: in a
separate session read from the DEF, the held nets are made special with their shapes as special wires, the
other nets are routed, and their wiring is put back into the database. That was not tried.

Exceptions joined into runs below met3
--------------------------------------

The report judges each wire shape below met3 on its own, and a route from a pin up to met3 is often two or
three shapes in a row (met1, a jog, met2), of which only the first lies within 1 um of the pin. Are the
exceptions such later pieces of short access routes? ``scripts/trunk_access_probe.tcl`` (commit 76c232b)
joins, for each
trunk net of the report, the wires on li1, met1 and met2 and the vias between them into connected runs
(shapes on one layer that touch; a via and the shapes it touches on its two layers); a run ends at the
vias up to met3. It gives each run its total wire length, whether it comes within 1 um of a pin of the net,
and the report's exceptions it holds, and fails when an exception of the report is not found among the
wires (run once on a report naming a net that is not in the database: exit 1, ``FAIL net netX of the
report is not in the database``). Run on the final database of the release run and its report::

    PROBE_ODB=.../bands_final/6_final.odb PROBE_REPORT=.../clock_trunks/bands_final_6_final.txt \
      PROBE_OUT=access.txt openroad -no_init -threads 1 -exit scripts/trunk_access_probe.tcl
    trunk_access_probe: 645 exceptions in the report; 351 runs below met3 hold them: 100 touch a pin and
      are at most 5 um in all (146 exceptions), 210 touch a pin and are longer (409), 41 touch no pin (90);
      0 not found

==========================  ==================  ==================  ==================
total wire length of a run  runs at a pin       runs at no pin      exceptions in them
==========================  ==================  ==================  ==================
at most 5 um                100                 17                  146 + 31
5 to 7 um                   100                 4                   131 + 10
7 to 10 um                  51                  4                   99 + 9
10 to 15 um                 27                  2                   53 + 2
15 to 30 um                 17                  5                   46 + 5
over 30 um                  15                  9                   80 + 33
==========================  ==================  ==================  ==================

Of the 645 exceptions, 146 are later pieces of an access route that is at most 5 um long in all. The other
499 lie in runs longer than 5 um that reach a pin (409, of which 230 in runs of 5 to 10 um, about one
routing cell) or in runs between two met3 pieces that reach no pin (90). Judging access routes as whole
runs, with the same 5 um, would leave about 500 exceptions: the per-shape rule is not what keeps the
report from passing. The router runs on met1 and met2 for one routing cell or more beside the pins.

Results
-------

=============================  ================  ================  ============  ================
figure                         run C             trial 1           trial 2       trial 3
=============================  ================  ================  ============  ================
exceptions (met1 / met2)       645 (320 / 325)   659 (327 / 332)   not routed    1,093 (476 / 617)
nets with exceptions           237               236               -             243
trunk segments met3 / met4     1,909 / 441       1,967 / 493       -             2,136 / 498
detailed-route markers         0                 0                 -             0
antenna nets after the route   0                 8                 -             2
=============================  ================  ================  ============  ================

Trials 4 and 5, on the 59 trunk nets that the report reaches in trial 4 (run E is run C's layout rebuilt):

=============================  ================  ================  ======================
figure                         run E             trial 4 (alone)   trial 5 (held)
=============================  ================  ================  ======================
exceptions (met1 / met2)       293 (77 / 216)    115 (28 / 87)     crashed in step A
nets with exceptions           48                39                -
detailed-route markers         0                 0                 0 (trunks, step A)
=============================  ================  ================  ======================

No trial is taken into the flow. Trial 1 shows that the order in which the router takes the nets is
not the cause: with their neighbours taken up, the trunks leave the met3 wire at the same places. Trial 2
shows that the guides cannot hold the router to the pins at the grid the global router uses. Trial 3
shows that a wider rule below met3 makes the router break the access into more pieces. Trial 4 shows that
even with no other signal net the router leaves met3 short of the pins: 115 exceptions on 59 nets, against
293 with the other nets. Holding trunks routed alone (trial 5) would therefore remove at most about three
in five of the exceptions, not all of them, and the database route to it crashes. What is left for a next
attempt: supply via stacks kept clear of the rows where trunk buffers sit (or trunk buffers kept clear of
the straps), room for a double-width met4 wire in the channel of the ``clk_core`` root, a global-route grid
fine enough that a pin's routing cell is within the report's 1 um, and the held-wire route from the DEF.

Trunk cells placed ahead of routing (commit e6478ff, Release 1.5)
-----------------------------------------------------------------

On run F's layout before any ECO round (``5_2_route.odb``), 255 of the 544 exceptions lay on the 322
two-pin nets between a delay buffer that ``flow/clock_balance.tcl`` adds to an early leaf (182
``clkdlybuf4s15_1``, 96 ``clkbuf_1``, 44 ``clkdlybuf4s25_1``) and the ``clkbuf_16`` it feeds, nets under
10 um long, and 71 of the other 289 within 1 um of a met4 supply strap (1.6 um wide, 54.28 um apart for
each supply). ``flow/trunk_cells.tcl`` runs before the global route (``flow/global_route_settings.tcl``):
each delay chain goes into the row of the clock buffer it feeds, west of it, each cell's output pin
against the next one's input pin, and each group (a chain and its buffer, or a lone tree cell with pins on
trunk nets) moves along its row until its trunk pins stand 1.5 um clear of the met4 straps. The groups are
locked while the other cells are legalized, and keep the row's orientation: a first version that mirrored
cells to bring pins together lost the mirroring in the later legalizations of the stage (a trial on run
F's placement: 494 exceptions after the detailed route). Run G's log::

    trunk_cells: groups 528 chains 322 moved 220 clear 525 near_strap 3 left 0 largest_gap_um 1.11

After the detailed route of run G, the trunk report gave 233 exceptions (12 on the delay nets, 221 on the
others), against 544 (255 and 289) on run F. After the five ECO rounds 407 were left (table in
``clock_trunks.rst``), against 645. Of the 233, 148 lie on met2: 64 of them more than 3 um from a pin of
their net and 69 over 5 um long, most of these the vertical run from a met3 trunk down to a pin some rows
away. 42 exceptions lie nearest to an antenna diode of the net.

Trunk wires from before the ECO round written back (trial, not taken)
---------------------------------------------------------------------

The first ECO round of run G raised the exceptions from 233 to 393. Of the 405 trunk nets, the round
changed the pins of 4 (antenna diodes) and the wires of 69 more; those 73 nets held 209 exceptions before
the round and 932 after its routes, with single-width routes on met1 and met2 where the rule had been
lifted for the antenna repair's global route. The trunk reroute after the round took them to 351, and the
332 nets the round left alone from 24 to 42, since it routes every trunk net again among the other nets.

The trial wrote the 69 wires back from the database the round started from, shape for shape (a wire
copied opcode by opcode through the wire decoder and encoder, each copy compared shape for shape with its
source), took out again the 6 restored wires that shared a marker of the router's rule check with another
net, and routed the trunk nets left without wire. The router's rule check over the whole block afterwards
found no marker shared by two nets, but the trunk report rose to 824: in its first iteration the router
counted 683 faults, 543 of them met3 spacing, and routed the restored trunks again. The other nets, routed
by the round where the trunks had moved away, stood within the trunks' double spacing of the restored
wires.

Trunk wires held as fixed wires while the ECO round routes (commit b83bd2d)
---------------------------------------------------------------------------

The detailed router takes a net whose first wire path has the type FIXED for a fixed net and routes no part
of it again; while any net is fixed, it runs its rip-up iterations in the incremental mode, which keeps the
wires of routed nets. ``flow/trunk_wires.tcl`` writes a net's wire again, shape for shape, with its paths of
type FIXED or ROUTED; a round trip over the 405 trunk nets of run G gave the same wire data, opcode for
opcode. ``flow/eco.tcl`` now holds every trunk wire that the round has not removed as fixed while it
routes and repairs antennas; a held trunk net that the antenna repair gives a diode loses its wire and is
routed. ``flow/eco_trunks.tcl`` then routes again only the trunk nets whose wires differ from those before
the round, with the others held.

Trial on run G's database before the ECO stage (``make flow-eco ECO_ROUNDS=1`` at 4 threads, 48 min): the
round made the same repairs as in run G (172 cells new, resized or moved; wires of 98 nets removed), held
405 trunk wires and routed none, and its routes ended with 0 router markers after each of its antenna
repairs, which inserted diodes on other nets only. The trunk session found no trunk net changed. The trunk
report after the round: 233 exceptions (85 on met1, 148 on met2), the figure before the round, against 393
in run G. Run H (``make signoff`` at commit b83bd2d, ``signoff.rst``) then ran all five rounds so: no round
changed a trunk wire (``eco_trunks: 0 of 405 trunk nets changed`` in each), no antenna repair touched a
trunk net, and the final report holds run G's 233 exceptions of the detailed route, line for line.

Trunks routed alone first, then held while the other nets are routed (trial)
----------------------------------------------------------------------------

The trial script is ``scripts/trunk_trial_first.tcl`` of commit 0573f04, as it ran the second time, with
the guard described below.

On run G's database after the global route (``5_1_grt.odb``): step ``alone`` removes every other signal net
and routes the 405 trunk nets in detail along their global routes (1 min 36 s at 3 threads, 0 markers); the
trunk report there reaches 58 trunk nets (the walk stops where the removed nets were) and counts 106
exceptions on them, against 150 on the same nets in run G's detailed route. Step ``route`` copies the 405
trunk wires into ``5_1_grt.odb`` shape for shape, holds them as fixed wires and runs the detailed route of
the flow's step. At 3 threads the route took 1 h 38 min and 23 iterations and ended with 0 markers (35,391
in the first iteration, 39 for most of the later ones, shorts between held trunk wires and neighbouring
nets). The antenna repair that follows then found 49 violations, inserted 65 diodes, and the script
crashed (signal 11 in ``dbWire::destroy``) on a held trunk net whose wire the repair had already removed.
Commit 343ae5d guards that case in ``flow/eco.tcl`` and the script; the trial was started again at 8
threads. Its route ended with 0 markers, three antenna rounds followed (49, 7 and 1 violations), and the
trunk report on its result gave 178 exceptions and 3 trunk nets without a wire: the two trunk nets that the
first repair gave diodes, which the router's next call in the same session did not route, and
``net31154``. Routing the trunks by themselves on met3 and met4 only, the step that the flow took from it,
is in ``trunk_route.rst``.
