Final block: routed, repaired, filled and streamed
==================================================

Run: ``make signoff`` on a fresh clone at commit 9924d2a with an empty ``build/`` (a link to a new folder),
started 23:23 UTC (run A of ``runs/signoff.rst``). Its fourth ECO round stopped at 01:00 (below); the clone
was brought to commit e364942, which changes only ``flow/eco.tcl``, and the fourth round was run again in the
same ``build/`` with ``make flow-eco ECO_ROUNDS=4``, then ``make flow-finish flow-route-image`` (01:36 to
01:48) and ``make signoff-layout`` (run A of ``runs/signoff.rst``). The clone was then brought to commit
46b4234 and a fifth round run in the same ``build/`` (``make flow-eco ECO_ROUNDS=5``, ``make flow-finish
flow-route-image``, ``make signoff-layout``, 02:50 to 03:39: run C), which gave SIGNOFF PASS. Variant ``bands_final``; placement at 8 threads, the tree and global
route at 8, detailed route and the ECO stage at 12. Database ``build/flow/results/sky130hd/baq_rc/
bands_final/6_final.odb``, GDS ``6_final.gds`` beside it. Run D (Release 1.3: one ``make signoff`` at
commit b2052e1 from an empty ``build/``) rebuilt this block figure for figure (``runs/signoff.rst``).

.. image:: baq_rc_routed.png
   :width: 70%

Six macros stand in two rows at the north edge (ingress buffer and the second line-buffer pair; the even
replica and the first line-buffer pair), four at the south edge (the odd replica, the line-buffer pair 0
and the twiddle macro), the logic in one band between them, and the northeast corner is kept out.

What changed in the floorplan
-----------------------------

Every SRAM top edge stands 0.58 um above a routing-cell boundary (0.8 um up to commit a2b18e3), and the tie
cell of each write mask pin is fixed next to its pin (``flow/mask_ties.tcl``: 40 cells, the farthest
12.54 um from its pin). ``route/sram_edge_probe.rst`` gives the reason. The global route now ends with no
overflow, where Release 1.1 accepted 91 at SRAM pin edges, and no route from an SRAM pin detours round its
macro: at every corner each SRAM pin meets its slew and capacitance limits (``runs/signoff.rst``).

Stages
------

=======================  ============  ==================================================================
stage                    finished      result
=======================  ============  ==================================================================
synthesis                23:24         44 s (Yosys)
placement                23:42         global placement 12 min, whole step 17 min
clock tree               23:44         1 min 26 s
global route             23:50         overflow 0; repair of 286 slew faults with 266 buffers in 282
                                       nets and 136 resized cells; 6 min 4 s
antenna stage            23:50         2,651, 411, 116, 49 and 16 diodes over its rounds
detailed route           00:18         35,708 markers after the first pass, 0 at the end; 73 and 5
                                       diodes in its antenna rounds; 27 min 45 s
ECO round 1              00:36         extracted before: setup +0.03 ns, hold +0.01 ns (flow's view,
                                       ss); no SRAM output over its capacitance limit; 112 nets over
                                       the slew limit: 95 split along their routes, 2 port buffers
                                       moved to their ports, 1 clock net routed again, 14 shorter than
                                       200 um; repair: 18 slew and 23 fanout faults, 43 buffers in 41
                                       nets, 19 cells resized; 1 setup endpoint (1 resized); 11 hold
                                       buffers; 168 cells new, resized or moved, wires of 107 nets
                                       removed; antenna rounds 28, 5 and 1 nets (100, 24 and 11 diodes);
                                       trunk reroute to 0 markers
ECO round 2              00:50         extracted before: setup -0.31 ns (TNS -0.77), hold +0.05 ns; 13
                                       nets over: 10 split, 1 clock net, 2 short; repair: 4 buffers in 4
                                       nets; setup repair on 9 endpoints (1 buffer, 8 resized); 22
                                       cells, wires of 24 nets; antenna rounds 4 and 1 nets (22 and 3
                                       diodes), then 0
ECO round 3              00:59         extracted before: setup -0.19 ns (TNS -0.33); 2 nets over: 1
                                       split, 1 clock net; repair: 1 buffer in 2 nets; setup repair on 11
                                       endpoints (1 buffer, 11 resized); 13 cells, wires of 25 nets; 0
                                       antenna nets
ECO round 4 (9924d2a)    01:00         extracted before: setup -0.16 ns (TNS -0.33); 1 clock net routed
                                       again; ``repair_timing`` stopped with ``RSZ-0074`` (below)
ECO round 4 (e364942)    01:44         the same up to the error; repair again without buffering and
                                       gate cloning: 2 endpoints, 3 cells resized; 5 cells, wires of 1
                                       net; 0 antenna nets
finish                   01:48         fill, the flow's final report, GDS merge
ECO round 5 (46b4234)    03:04         run C: extracted before: setup +0.04 ns, hold +0.05 ns; the
                                       clock trunk net ``clknet_5_15_0_clk_core_regs`` (1,990 um of
                                       route) split by ``clkbuf_eco_split_0`` at (1509.26, 1732.64), 4
                                       of its 9 loads behind it, and ``net29873`` (907 um) by a
                                       ``buf_8``; no repair needed; 2 cells new; 0 markers, 0 antenna
                                       nets
finish                   03:10         run C; picture above
=======================  ============  ==================================================================

The fourth round's stop
-----------------------

The tool's lines::

    [ERROR RSZ-0074] Failed to build tree from global routes for pin 'fanout31719/X' and net 'net31702' at
    grid (955650, 1079850): found route to 2 pins, expected 16
    Error: eco.tcl, 377 RSZ-0074

``net31702`` is driven by ``fanout31719``, a ``clkbuf_4`` that the third round's ``repair_design`` added for
a fanout fault, and its 16 loads are one ``buf_1`` and 15 antenna diodes: the resizer counts diodes as
fanout, which sign-off sets aside. ``repair_timing`` builds its buffer trees from the routes, and could not
follow this net's route to its loads. A first change (commit 878ecc5: end the incremental global route and
start it again before ``repair_timing``) stopped the same way on the same net in a run of the fourth round
and was taken out. Commit e364942 catches ``RSZ-0074`` and runs the setup repair again with
``-skip_buffering -skip_gate_cloning``; the round then ended at +0.01 ns in the flow's view, and sign-off
measured +0.034 ns at ss.

Open after run A, closed by run C
---------------------------------

After round 4 five pins stood over the slew limit at ss: four loads of the clock trunk net
``clknet_5_15_0_clk_core_regs``, whose level-5 inverter at (835, 1,436) um drives leaf buffers at
y = 1,660 um and, about 1,100 um of route away round the upper SRAM row, three leaf buffers and an SRAM
clock buffer at the north edge (0.86 to 0.91 ns); and ``place29873/A`` (0.756 ns). Rounds 1 to 4 only
route clock nets again. Round 5 splits both nets (``route/eco_clock_split_trial.rst``), and sign-off then
finds no electrical fault.

Open after run C: the clock trunks, 645 exceptions (``route/clock_trunks.rst``); the clock tree check's
``clk_core`` skew at ss is 0.591 ns against 0.6 ns.
