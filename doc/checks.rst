Layout checks
=============

Five scripts check the layout flow's databases for what sign-off does not measure.

Running the checks
------------------

Each check takes one database of the flow (``build/flow/results/sky130hd/baq_rc/RUN/STAGE.odb``). It reads
the database in place or from a copy and never writes into ``build/flow``. Every run uses at most two
threads. Each check prints one line per result and a last line that starts with ``PASS`` or ``FAIL``. It
exits non-zero on a fault, and also when it cannot run: a missing file, an empty result or a line that it
cannot read fails the check.

.. list-table::
   :header-rows: 1
   :widths: 18 50 32

   * - check
     - command
     - database
   * - scan flush
     - ``python3 scripts/scan_flush.py DB [--report scan_chains.txt]``
     - placed and stitched (``3_6_place_repair_timing.odb`` on)
   * - clock gates
     - ``CHECK_ODB=DB openroad -no_init -threads 2 -exit scripts/check_clock_gates.tcl``
     - synthesized or later
   * - clock tree
     - ``CHECK_ODB=DB [CHECK_SPEF=FILE] openroad -no_init -threads 2 -exit scripts/check_clock_tree.tcl``
     - after the clock tree (``4_cts.odb`` on)
   * - clock trunks
     - ``CHECK_ODB=DB [CHECK_REPORT=FILE] openroad -no_init -threads 2 -exit scripts/report_clock_trunks.tcl``
     - routed (``5_route.odb`` on)
   * - clock transition
     - ``make check-clock-slew ODB=DB [SPEF_DIR=DIR]``
     - final (``6_final.odb``), with sign-off's parasitics

``tests/checks/run_checks.sh`` runs every check on a database of the flow and on copies with one fault
each, and fails unless each check gives the expected result (see `Tests`_). It also tests the guard of
``flow/clock_inverters.tcl``, which fails the tree step if any clock sink sees an odd count of inverters
after the buffers are swapped for inverter pairs (``tests/checks/check_inverters.tcl``).

The trunk route of the detailed-route step (``flow/trunk_route.tcl``) stops the flow when the router leaves
a marker on the trunks or a trunk net without a wire, since those wires are then held into the block. It
was seen to fail on a copy of the global-route database with met3 and met4 blocked around one trunk driver
(``scripts/trunk_route_bad_input.tcl``; ``runs/route/trunk_route.rst``). ``make trunk-route-guard-test
[GRT_ODB=DB]`` repeats that test on a global-route database, by default ``5_1_grt.odb`` of ``bands_final``.
It writes the copy into a flow variant of its own (``bands_trunk_guard``), runs ``flow/trunk_route.tcl``
there at four threads, and fails unless the step stops with FLW-0895 on router markers or a trunk net
without a wire. On the global-route database of Release 1.7 (run N) it stopped the step as it must, with
met3 and met4 blocked around ``clkbuf_3_6__f_u_fwd.engine_clk``: ``[ERROR FLW-0895] trunk_route: 6 router
markers left on the trunks``, after the router's 64 iterations (17 min).

The router's report at the end of its iterations can leave out a marker that its check of the finished
wires finds, and a check in the routing session itself found none on such wires. So after writing its wires
the step runs ``scripts/trunk_width_check.tcl`` on them in a new openroad session, every trunk wire at its
full width, and stops with FLW-0895 on any marker between two trunk nets. It stopped so on a database of run
V after its first ECO round (``runs/signoff.rst``) with the wire of ``clknet_leaf_3_u_inv.engine_clk_eco``
taken off and its trunk rule left on: the route of that net ended with a report of no marker, and the check
found three met3 spacing markers between it and ``clknet_2_0_0_u_inv.engine_clk``. ``make
trunk-check-guard-test TRUNK_CHECK_ODB=DB TRUNK_CHECK_NET=NET`` repeats that test on a routed database in a
flow variant of its own (``bands_trunk_check``; ``tests/checks/trunk_wire_off.tcl`` takes the wire off). It
needs a database where the route of that net by itself leaves such a marker, as run V's after round 1 (at
commit 72e1bbe) does; the flow at the tree's commit gives that net no trunk rule.

The detailed router reads a wire path of the database at its layer's width, not at the width of the rule
the path carries, so its own check takes a trunk segment that it did not draw in the same session for
0.30 um wide where it is 0.60 um (``runs/route/width_patches.rst``). While the router runs, each held trunk
wire carries a patch over each of its wide segments (``flow/trunk_wires.tcl``); ``remove_width_patches``
stops the step with FLW-0897 unless it finds every patch again and the wire then has its shapes from before.
It was seen to fail on a lost patch and on a segment moved while patched
(``tests/checks/width_patches_bad_input.tcl``, run by hand: ``CHECK_ODB=DB openroad -no_init -threads 1
-exit tests/checks/width_patches_bad_input.tcl`` on a database with routed trunk nets).
``make check-trunk-width ODB=DB`` runs ``scripts/trunk_width_check.tcl`` at four threads: the router's
check over a routed database with those patches on every trunk wire. It fails on any marker between a trunk
net and another net, and writes the router's markers to ``build/checks/trunk_width``. It failed on run I's
final layout with the 23 net pairs of sign-off's 63 routing faults, and passed on that of Release 1.6. On
the final layout of Release 1.7 (run N) it passed in 52 s: 405 routed trunk nets, 4,015 width patches, 32
router markers, none between a trunk net and another net. It is a check of the flow's databases beside
sign-off, not a part of it, and ``make own-checks`` does not run it.

The route steps of the flow end after their last router iteration whatever markers are left. After the last
ECO round the flow runs ``make flow-route-clean`` (``flow/flow.mk``, between ``flow-eco`` and
``flow-finish``): ``flow/route_check.tcl`` runs the router's check over the whole block with width patches
on every trunk wire, as ``make check-trunk-width`` does, and lists every net that a marker between two nets
names, trunk nets excepted. ``flow/route_clean.tcl`` then takes the wires of the listed nets off, routes
them again globally and in detail with every trunk wire held at its full width, and stops (FLW-0958) if a
net so routed breaks the antenna rule, since no antenna round follows. The check then runs again and fails
the flow (FLW-0957) on any marker between two nets, as the first check does on a marker between trunk nets
only. Markers on one net or between a net and a cell are counted by type and not acted on. ``make
route-clean-test ROUTED_ODB=DB`` gives one signal net of a copy of DB a met3 piece 0.15 um from a 0.60 um
trunk segment (``scripts/route_check_bad_input.tcl``), which the router's check sees only with the trunk
wire at its full width, in a flow variant of its own (``bands_route_clean_test``). It fails unless the
final check stops on the copy with FLW-0957 on a marker between those two nets, and the step then routes
the net again and passes.

``make time-handoff-views`` reads the hand-off views as the chip would (``scripts/time_handoff_views.tcl``
in OpenSTA): the netlist with one corner's SPEF and one mode's SDC, and the long-life Liberty views of that
corner, one session for each corner and mode. ``VIEWS_DIR`` and ``VIEWS_GRADE`` name the views and the
long-life folder (``build/handoff`` and ``build/grade`` unless set). It prints the worst setup and hold
slack of each clock and fails when a file cannot be read or a clock has no timed path, as it did with
``VIEWS_DIR`` set to a folder without views (each session ended with exit status 1 and
``time_handoff_views: cannot read build/no_views/baq_rc.v``). It compares nothing
with sign-off. On the views of Release 1.7 (run N) it took 76 s, and ``runs/handoff/views.rst`` gives its
figures beside sign-off's.

The ECO rounds measure a net's route on a graph of its wire (``flow/route_paths.tcl``), in which the route
points that lie on one pin are joined, since the router may reach a pin by two stubs that only the pin's
shape connects. ``tests/checks/route_paths_test.tcl`` (``make route-paths-test``, part of ``make ci``) holds
such a route, that of ``lb0_e_rdata[4]`` in run J's build: it fails unless the wire alone leaves the far
load unreached and the joined graph reaches it 903.88 um along the route. With the join replaced by a
procedure that returns the graph unchanged, it failed, as it should.

The ECO rounds read three files of other tools through ``flow/eco_inputs.tcl``: the kit's cut resistances
from the contact table of its magic technology file (for the round's extraction), the design slew limit
from the SDC (the round repairs to 5% under it and writes the SDC's own limit back), and the trunk nets
with exceptions from the clock-trunk report of the round's input (routed again). Each reader stops the
round, naming the file, when the file is missing or lacks what the round needs, such as a cut without a
contact line or a report without its summary line. ``tests/checks/eco_inputs_test.tcl`` (``make
eco-inputs-test``, part of ``make ci``) runs them on the hand-written inputs of ``tests/cases/eco_inputs``:
three good inputs give the expected values and four bad ones fail, each naming its file (7 of 7 cases at
commit fda1f35).

``make layout-checks`` runs the four checks and the floorplan check (``scripts/check_floorplan.tcl``,
described in ``runs/place/compare.rst``) on the final layout of ``bands_final``, the clock tree check
with the flow's extracted parasitics (``6_final.spef``).

Scan flush
----------

``scripts/scan_flush.py`` writes the netlist of the database with ``write_verilog`` (taps, decaps, fill and
diodes left out), reads it and traces every chain from its ``scan_in`` port, through buffers and inverters,
from each flop's ``Q`` to the next flop's ``SCD``, until it reaches a ``scan_out`` port. The traced chains
are compared with the stitching report ``scan_chains.txt`` of the run (its length, clock and last flop).
A chain that forks, loops, ends nowhere or ends on another chain's port, a chain whose flops are on another
clock, and any flop that is on no chain are faults.

The netlist is then simulated in Verilator. Cell models are written by Yosys from the Liberty functions of
the kit (``sky130_fd_sc_hd__tt_025C_1v80.lib``), the clock gates get a latch model written by the script,
since the Liberty file gives them no function, and the SRAMs use the models in ``tb/models``. The bench holds
``test_mode`` and ``scan_en`` at 1 and both resets released. It runs one phase per clock, pulsing only that
clock: ``clk_core`` for chains 0 to 14, then ``hclk`` for chain 15. Each phase shifts ones to fill the
longest chain, then ``0011`` repeated, then its inverse, then zeros, and records every ``scan_out`` before
each rising edge. Each ``scan_out`` must equal its ``scan_in`` delayed by exactly the traced length, for every
cycle from that length on, and the chains of the other clock must not move.

The kit's own Verilog models are not used. Their flops are zero-delay primitives, and with them Verilator
lets a flop whose output feeds a clock gate's enable or the reset multiplexer (``u_fwd.busy``,
``u_seq.fwd_start``, ``u_core_reset.stage2``) update before the next flop in its chain samples it. With those
models, chains 9 and 10 of the ``grid`` arrangement (the second arrangement of ``runs/place/compare.rst``,
since removed) came out two and three cycles short although their structure was sound. Models from Liberty
use non-blocking flops, and with them every chain passes.

Limits of the check:

- The simulation has no delays, so it shows the chains' logic, not their shift timing. Hold on the shift
  paths is left to sign-off's timing in the ``shift`` mode.
- The order of flops inside a chain is not compared with the stitching report, which lists only each chain's
  length and last flop. Two flops swapped inside one chain pass.
- A build takes about two minutes at 60,000 cells, most of it in Verilator and the C++ compiler (run without
  optimization, since the shift lasts a second).

Clock gates
-----------

``scripts/check_clock_gates.tcl`` looks in each engine (``u_fwd``, ``u_inv``) for its one
``sky130_fd_sc_hd__sdlclkp`` cell. Its ``CLK`` must come from ``clk_core`` and its test enable ``SCE`` from
``test_mode``, each through buffers only and not inverted, and its ``GATE`` must be driven by logic, not a
tie. The check follows the gated clock through the tree's buffers to the registers it reaches, and counts
them. Every register on the gated clock must belong to the engine, none may be on an inverted branch, and the
gate must clock at least 95% of the engine's registers. The registers on the free clock are listed by name.

In the RTL only ``busy`` and ``done`` of each engine run on the free clock, since they start the engine and
end its last pass, so 2 of 787 (``u_fwd``) and 2 of 600 (``u_inv``) are expected there. The 95% share is a
floor against a resynthesis that moves part of an engine off its gate. It does not tell which registers
should be gated.

Clock tree
----------

``scripts/check_clock_tree.tcl`` times each corner in an OpenROAD session of its own, slow
(``ss_100C_1v60``) and then fast (``ff_n40C_1v95``), as ``flow/config.mk`` gives them: the cell Liberty of
``build/grade`` and the flow's SRAM views in ``build/flow/lib``. It reads ``constraints/baq_rc_func.sdc``
with ``::clock_tree_built`` set, so clocks are propagated, and ``SIGNOFF_CORNER`` set, so the long-life
derates are those of the corner. Parasitics are estimated from placement with the platform's layer values,
or read from ``CHECK_SPEF`` when it is given (one file, read at both corners). Both corners take about
80 s together.

Every clock pin is measured: flip-flop ``CLK`` pins, the clock gates' ``CLK`` pins and the SRAMs' ``clk0``
and ``clk1``. An SRAM clock pin without a net, or a clock pin that no clock reaches, fails the check. For each
clock and corner the check prints the range of arrivals, the five latest pins and the five earliest, and
judges against the limits of the specification:

.. list-table::
   :header-rows: 1

   * - figure
     - taken over
     - limit
   * - insertion delay
     - the latest arrival of any clock pin, gates included
     - 3.5 ns
   * - skew
     - the latest minus the earliest arrival of the register and SRAM clock pins
     - 0.6 ns

Arrivals are taken without the constraints' derates (5% OCV, and 8% aging at the slow corner), because
those are margins of the timing checks, not delay of the tree. The late arrival with the derates is printed
beside them and not judged.

A clock gate's ``CLK`` pin is a node inside the tree, above its gated subtree, so it arrives earlier than the
registers by that subtree's delay (1.1 to 1.8 ns at the slow corner on the trees in `Results`_). It counts
toward the insertion delay but not the skew, as in OpenSTA's ``report_clock_latency``. The skew with the gates
counted is printed too.

Clock transition
----------------

The specification limits the transition on clock nets to 0.40 ns, which the constraints set with
``set_max_transition -clock_path 0.40 [all_clocks]``. Sign-off's ``electrical`` check passed on run X
(``make signoff`` at 835164f, ``runs/signoff.rst``), whose layout has 73 clock pins over that limit at
ss_100C_1v60, and this OpenSTA's ``report_check_types -max_slew -violators`` named none of them on its
clock tree database. ``scripts/check_clock_slew.tcl`` measures the clock pins itself and stands in for that
limit; ``make signoff`` runs it among the layout checks. It reads the database with the grade's Liberty views of the cells and SRAMs at each corner,
as sign-off reads them,
the mode's SDC with propagated clocks, and the SPEF of that corner from ``SPEF_DIR``, by default the
parasitics that sign-off extracted from the layout (``build/signoff/baq_rc/parasitics/CORNER.spef``), so it
runs after sign-off. Each of the six sessions, ``func`` and ``shift`` at ss_100C_1v60, tt_025C_1v80 and
ff_n40C_1v95, runs in an openroad process of its own.

In each session it walks both clocks from their ports through buffers, inverters, delay buffers and clock
gates (``clock_tree_nets`` of ``flow/clock_tree.tcl``), and takes the transition at every pin of every net
of the trees, drivers and loads, and at each clock port. A pin over the limit, which the check reads from
the line of ``constraints/baq_rc_common.tcl`` that sets it, fails the session; so do a pin without a
transition, fewer than 100 pins or a missing file. Each session prints its pin count, its worst pin and
the five worst pins over the limit; ``CHECK_REPORT`` (``build/checks/clock_slew.txt`` from the make target)
gets every pin over the limit.

``scripts/probe_tree_slew.tcl`` is no check: it prints the worst transition of every tree net at
ss_100C_1v60 with placement parasitics or with a SPEF file (``PROBE_ODB``, ``PROBE_SPEF``,
``PROBE_FLOOR``), and judges nothing. The run records compare the tree step's estimates with routed
parasitics by it (``runs/route/clock_slew_bound.rst``).

Clock trunks
------------

``scripts/report_clock_trunks.tcl`` walks each clock from its port through buffers, inverters and clock
gates. A trunk net is a net of that tree that drives another buffer or inverter of it, from the clock root
down to the last level of buffers. This is the same division as the flow's ``flow/cts_finish.tcl``, which
gives the trunks their rule. The tree builder's dummy loads, whose outputs are open, do not make a net a
trunk. A net that drives a register's clock pin is a leaf, also where it drives a buffer as well: an ECO
round's buffer for the far registers of a clock leaf (``flow/eco.tcl``) hangs on the leaf net, which
keeps the default rule (``drives_register_clock`` in ``flow/clock_tree.tcl``, used by
``flow/detail_route_settings.tcl`` too). Before the ECO rounds no trunk net drives a register. Leaf nets
are counted and not listed.

Every wire segment and via of each trunk net is written to the report (``build/checks/clock_trunks/``, or
``CHECK_REPORT``) with the net, layer, width, length, the net's non-default rule and a status:

.. list-table::
   :header-rows: 1

   * - status
     - meaning
   * - trunk
     - a segment on met3 or met4 at twice the layer's default width (0.60 um), in a rule with twice the
       layer's spacing (0.60 um) on both layers
   * - trunk via
     - a via between met3 and met4
   * - pin access
     - a via below met3, or a segment below met3 at most 5 um long and within 1 um of a pin of its net. These
       are listed and not counted as trunk segments
   * - local
     - a segment or via below met3 of a local trunk net: one with no port and its instance pins within 5 um
       of half perimeter, which the flow routes without the trunk rule as pin access
       (``flow/detail_route_settings.tcl``, ``flow/eco_trunks.tcl``). Local segments are listed and not
       counted as trunk segments
   * - exception
     - any other segment, a trunk segment at another width or with another rule, or a via up to met5; on a
       local trunk net, a segment or via on met3 or above, or more than 20 um of wire in all

A trunk net without a routed wire fails the report, and so does any exception. The summary line gives the
number of local trunk nets and their shapes, and the report's log names them. The report is part of the
hand-off. It shows every clock trunk segment, and the block is not finished while it shows an exception.

Limits of the report: a short met1 or met2 stub at a pin is accepted whatever its length within the 5 um,
and a trunk net whose wire consists only of such stubs has no trunk segment, which the summary line shows
only in its totals. A local trunk net's wire may run anywhere below met3 within its 20 um.

``make check-clock-trunks-test ODB=DB`` shows the local-net limit failing: it writes a copy of the database
with a met1 segment of 25 um added to the first local trunk net that the report names
(``scripts/report_clock_trunks_test.tcl``) and fails unless the report fails on it. On run T's final layout
the copy's report failed with ``exception net33357 local trunk net: 27.06 um of wire, over 20.0 um``.

Results
-------

Rows that name ``grid`` are from the second macro arrangement of the placement comparison
(``runs/place/compare.rst``), which has since been removed from the flow.

.. list-table::
   :header-rows: 1
   :widths: 28 16 56

   * - database
     - check
     - result
   * - grid ``3_3_place_gp``
     - scan flush
     - PASS: 16 chains, 4,806 flops, every pattern out after exactly the traced length (310 on chain 0,
       311 on chains 1 to 14, 142 on chain 15), 62,542 cells, 133 s
   * - bands ``3_3_place_gp``
     - scan flush
     - PASS: as grid, 59,296 cells, 125 s
   * - grid ``3_6_place_repair_timing``
     - scan flush
     - PASS: as above, 63,422 cells, 118 s
   * - bands ``3_6_place_repair_timing``
     - scan flush
     - PASS: as above, 60,256 cells, 103 s
   * - bands ``4_cts`` (first tree)
     - scan flush
     - PASS: as above, 62,322 cells, 104 s
   * - grid and bands ``3_6``, bands ``4_cts``
     - clock gates
     - PASS: ``u_fwd`` gate clocks 785 of 787 registers, ``u_inv`` gate 598 of 600 (99.7% each), the rest
       ``busy`` and ``done``
   * - bands ``4_cts`` (first tree)
     - clock tree
     - FAIL: ``clk_core`` at slow 4.086 to 4.976 ns, skew 0.891 ns, gates at 2.302 and 2.533 ns; at fast
       1.577 to 1.976 ns, skew 0.399 ns. ``hclk`` PASS: slow 1.037 to 1.061 ns, fast 0.414 to 0.427 ns
   * - bands ``4_cts`` (second tree)
     - clock tree
     - FAIL: ``clk_core`` at slow 3.460 to 4.323 ns, skew 0.862 ns, latest ``u_lb1_o.u_ram.u_macro/clk1``;
       at fast 1.377 to 1.779 ns, skew 0.401 ns. ``hclk`` PASS: slow 1.129 to 1.153 ns, fast 0.450 to
       0.462 ns
   * - ``bands_final`` ``6_final`` of run X (``make signoff`` at 835164f), sign-off's parasitics
     - clock transition
     - FAIL at ss_100C_1v60 in both modes: 668 tree nets, 6,562 pins, 73 over 0.40 ns, worst 0.5816 ns at
       ``clkbuf_leaf_13_u_fwd.engine_clk/A`` (seven trunk nets; 6 of the pins are antenna diodes and 6 the
       nets' drivers). PASS at tt_025C_1v80 (worst 0.3819 ns) and ff_n40C_1v95 (0.2913 ns); 187 s
   * - ``bands_final`` ``6_final`` of run Y (run X's placement, flow of 2387871), sign-off's parasitics
     - clock transition
     - PASS: 597 tree nets, 6,387 pins, worst 0.3740 ns at ss, 0.2432 ns at tt, 0.1790 ns at ff, all at
       ``clkbuf_leaf_84_clk_core_regs/A``; that layout fails the clock tree check (skew 1.043 ns at ss)
   * - ``bands_final`` ``6_final`` of run Z (``make signoff`` at cb541bd), sign-off's parasitics
     - clock transition
     - FAIL at ss_100C_1v60 in both modes: 712 tree nets, 6,668 pins, 4 over 0.40 ns, worst 0.5085 ns at
       ``clkbuf_5_23_0_clk_core_regs_split_0_split_0/A``, the pins of one trunk net routed round
       ``u_lb1_o``; PASS at tt_025C_1v80 (0.3251 ns) and ff_n40C_1v95 (0.2394 ns)
   * - ``bands_final`` ``6_final`` of run Z2 (run Z with the eighth ECO round of 6a8f177), sign-off's
       parasitics
     - clock transition
     - PASS: 713 tree nets, 6,670 pins, worst 0.3511 ns at ss, 0.2158 ns at tt, 0.1588 ns at ff, all at
       ``clkbuf_leaf_277_clk_core_regs/A``, in both modes
   * - ``bands_final`` ``6_final`` (routed, commit ddb5449)
     - scan flush
     - PASS: 16 chains, 4,804 flops, every pattern out after exactly the chain's length (311 cycles on the
       longest clk_core chain, 140 on hclk's), 153 s
   * - ``bands_final`` ``6_final``
     - clock gates
     - PASS: each engine's gate clocks 99.7% of its registers, test enables on ``test_mode`` (antenna diodes
       on the gated clocks are not counted as foreign pins)
   * - ``bands_final`` ``6_final`` (commit 7ba6759), flow's ``6_final.spef``
     - clock tree
     - PASS: ``clk_core`` at slow insertion 3.106 ns, skew 0.467 ns; at fast 1.385 ns, 0.268 ns. ``hclk``
       slow 0.824 / 0.047 ns, fast 0.344 / 0.025 ns. The layout of commit 1515663 had failed at slow with a
       skew of 0.694 ns
   * - ``bands_final`` ``6_final`` (commit 7ba6759)
     - clock trunks
     - FAIL: 410 trunk nets, 2,433 trunk segments on met3 and met4 at 0.60 um in the ``clock_trunk`` rule,
       1,757 pin-access segments, 4,112 vias, 0 unrouted nets, and 721 exceptions, all on met1 and met2
       (243 on the layout of commit 1515663)
   * - ``bands_final`` ``6_final`` (commit 7ba6759)
     - floorplan (``scripts/check_floorplan.tcl``)
     - PASS: utilization 43.99%, outline, keep-out (no instance, row, supply shape, or signal wire or via
       below met4 among 63,636 routed nets), pins, macros, read registers (farthest 33.9 um), scan
   * - ``bands_final`` ``6_final`` of the release run (``make own-checks``, commit ed5efd7)
     - scan flush
     - PASS: 16 chains, 4,839 flops, every pattern out after exactly the chain's length, 91 s
   * - ``bands_final`` ``6_final`` of the release run
     - clock gates
     - PASS: each engine's gate clocks 99.7% of its registers, test enables on ``test_mode``
   * - ``bands_final`` ``6_final`` of the release run, flow's ``6_final.spef``
     - clock tree
     - PASS: ``clk_core`` at slow 2.699 to 3.188 ns, skew 0.489 ns; at fast 1.119 to 1.434 ns, skew
       0.315 ns. ``hclk`` slow 0.774 to 0.821 ns, skew 0.047 ns; fast 0.318 to 0.342 ns, skew 0.025 ns
   * - ``bands_final`` ``6_final`` of the release run
     - clock trunks
     - FAIL: 410 trunk nets, 2,392 trunk segments, 1,725 pin-access segments, 4,001 vias, 0 unrouted nets,
       and 668 exceptions (394 on met1, 274 on met2); the trunk reroute after each ECO round now keeps the
       rule in global routing
   * - ``bands_final`` ``6_final`` of the release run
     - floorplan (``scripts/check_floorplan.tcl``)
     - PASS: utilization 43.99%, outline, keep-out (no instance, row, supply shape, or signal wire or via
       below met4 among 63,646 routed nets), 213 signal pins, 10 macros, read registers (farthest 33.9 um),
       4,839 scan flops in 16 chains
   * - ``bands_final`` ``6_final`` of the one-command release run (``make signoff``, commit 7c886cb)
     - scan flush
     - PASS: 16 chains, 4,839 flops, every pattern out after exactly the chain's length, 74 s
   * - ``bands_final`` ``6_final`` of the one-command release run
     - clock gates
     - PASS: each engine's gate clocks 99.7% of its registers, test enables on ``test_mode``
   * - ``bands_final`` ``6_final`` of the one-command release run, flow's ``6_final.spef``
     - clock tree
     - PASS: ``clk_core`` at slow 2.700 to 3.089 ns, skew 0.390 ns; at fast 1.119 to 1.309 ns, skew
       0.189 ns. ``hclk`` slow 0.774 to 0.821 ns, skew 0.047 ns; fast 0.318 to 0.342 ns, skew 0.025 ns
   * - ``bands_final`` ``6_final`` of the one-command release run
     - clock trunks
     - FAIL: 410 trunk nets, 2,454 trunk segments, 1,732 pin-access segments, 4,056 vias, 0 unrouted nets,
       and 775 exceptions (422 on met1, 353 on met2), after four ECO rounds, each with its trunk reroute
   * - ``bands_final`` ``6_final`` of the one-command release run
     - floorplan (``scripts/check_floorplan.tcl``)
     - PASS: utilization 43.99%, outline, keep-out (no instance, row, supply shape, or signal wire or via
       below met4 among 63,760 routed nets), 213 signal pins, 10 macros, read registers (farthest 33.9 um),
       4,839 scan flops in 16 chains
   * - ``bands_final`` ``6_final`` of run N (Release 1.7, one ``make signoff`` at e8bd577)
     - scan flush, clock gates, clock tree, clock trunks, floorplan, LEF, SDC
     - PASS: scan flush 16 chains, 4,839 flops (76 s); each engine's gate clocks 99.7% of its registers;
       ``clk_core`` at slow 2.689 to 3.103 ns, skew 0.413 ns, at fast 1.133 to 1.263 ns, skew 0.130 ns;
       ``hclk`` slow 0.784 to 0.839 ns, skew 0.055 ns, fast 0.323 to 0.351 ns, skew 0.028 ns. Clock trunks
       PASS: 405 trunk nets, 4,015 trunk segments, 426 pin-access segments, 3,683 vias, 0 unrouted nets,
       0 exceptions. Floorplan: utilization 43.99%, keep-out clear (no signal wire or via below met4 among
       62,956 routed nets), 213 signal pins, 10 macros. The keep-out wiring test failed on its bad copy, as
       it must
   * - ``bands_final`` ``6_final`` of run H (Release 1.6, one ``make signoff`` at b83bd2d)
     - scan flush, clock gates, clock tree, clock trunks, floorplan
     - PASS but the trunks: scan flush 16 chains (72 s); ``clk_core`` at slow 2.663 to 3.077 ns, skew
       0.414 ns, at fast 1.123 to 1.250 ns, skew 0.126 ns; ``hclk`` slow 0.777 to 0.828 ns, skew 0.051 ns,
       fast 0.320 to 0.346 ns, skew 0.026 ns. Clock trunks FAIL: 405 trunk nets, 2,388 trunk segments,
       1,376 pin-access segments, 3,361 vias, 0 unrouted nets, 233 exceptions (85 on met1, 148 on met2)
   * - ``bands_final`` ``6_final`` of run G (Release 1.5, one ``make signoff`` at e6478ff)
     - scan flush, clock gates, floorplan
     - PASS: 16 chains of 140 to 314 flops, 4,839 flops, 94 s; each engine's gate clocks 99.7% of its
       registers; floorplan as for run A below (62,947 routed nets, none in the keep-out below met4; read
       registers farthest 31.7 um)
   * - ``bands_final`` ``6_final`` of run G, flow's ``6_final.spef``
     - clock tree
     - PASS: ``clk_core`` at slow 2.671 to 3.083 ns, skew 0.412 ns; at fast 1.125 to 1.256 ns, skew
       0.132 ns. ``hclk`` slow 0.777 to 0.826 ns, skew 0.049 ns; fast 0.320 to 0.345 ns, skew 0.025 ns
   * - ``bands_final`` ``6_final`` of run G
     - clock trunks
     - FAIL: 405 trunk nets, 2,394 trunk segments, 1,406 pin-access segments, 3,493 vias, 0 unrouted nets,
       and 407 exceptions (151 on met1, 256 on met2); 233 on its ``5_2_route.odb``
   * - ``bands_final`` ``6_final`` of run D (Release 1.3, one ``make signoff`` at b2052e1)
     - scan flush, clock gates, clock tree, clock trunks, floorplan
     - as for run C below, with the same figures (the scan flush took 75 s); clock trunks FAIL with the same 645
       exceptions, line for line
   * - ``bands_final`` ``6_final`` of run C (run A of Release 1.2 with a fifth ECO round at 46b4234)
     - scan flush, clock gates, floorplan
     - PASS, as for run A below (floorplan: 62,960 routed nets, none in the keep-out below met4)
   * - ``bands_final`` ``6_final`` of run C, flow's ``6_final.spef``
     - clock tree
     - PASS: ``clk_core`` at slow 2.497 to 3.087 ns, skew 0.591 ns; at fast 1.095 to 1.333 ns, skew
       0.238 ns. ``hclk`` slow 0.773 to 0.825 ns, skew 0.051 ns; fast 0.318 to 0.345 ns, skew 0.027 ns
   * - ``bands_final`` ``6_final`` of run C
     - clock trunks
     - FAIL: 406 trunk nets, 2,350 trunk segments, 1,667 pin-access segments, 3,908 vias, 0 unrouted nets,
       and 645 exceptions (320 on met1, 325 on met2)
   * - ``bands_final`` ``6_final`` of run A of Release 1.2 (``make signoff`` at 9924d2a, fourth ECO round
       and the rest at e364942)
     - scan flush
     - PASS: 16 chains, 4,839 flops, every pattern out after exactly the chain's length, 86 s
   * - ``bands_final`` ``6_final`` of run A of Release 1.2
     - clock gates
     - PASS: each engine's gate clocks 99.7% of its registers, test enables on ``test_mode``
   * - ``bands_final`` ``6_final`` of run A of Release 1.2, flow's ``6_final.spef``
     - clock tree
     - PASS: ``clk_core`` at slow 2.617 to 3.087 ns, skew 0.471 ns; at fast 1.119 to 1.388 ns, skew
       0.268 ns. ``hclk`` slow 0.773 to 0.825 ns, skew 0.051 ns; fast 0.318 to 0.345 ns, skew 0.027 ns
   * - ``bands_final`` ``6_final`` of run A of Release 1.2
     - clock trunks
     - FAIL: 405 trunk nets, 2,264 trunk segments, 1,666 pin-access segments, 3,889 vias, 0 unrouted nets,
       and 673 exceptions (341 on met1, 332 on met2)
   * - ``bands_final`` ``6_final`` of run A of Release 1.2
     - floorplan (``scripts/check_floorplan.tcl``)
     - PASS: utilization 43.99%, outline, keep-out (no instance, row, supply shape, or signal wire or via
       below met4 among 62,958 routed nets), 213 signal pins, 10 macros, read registers (farthest 31.7 um),
       4,839 scan flops in 16 chains

Tests
-----

``tests/checks/run_checks.sh`` copies the databases it uses into ``build/checks/tests``, then puts one fault
into a copy with ``tests/checks/make_bad_input.tcl`` for each case. Each case must give the expected result
and message. Its placed database is ``3_6_place_repair_timing.odb`` of ``bands`` unless ``PLACED_ODB`` is
set. The flow stitches the scan chains at the start of placement repair, so ``3_3_place_gp.odb`` has none,
and the scan flush failed on that database of run N (``FAIL chain 0 ends at scan_in[0]``). On the databases
of Release 1.7 (run N: ``bands`` ``3_6_place_repair_timing``, ``bands_final`` ``4_cts`` and ``5_route``)
all 13 cases gave the expected result in 241 s; ``scan_enable`` differed in 646 of 979 cycles of chain 5.

.. list-table::
   :header-rows: 1
   :widths: 18 46 36

   * - case
     - fault
     - result seen
   * - ``scan_cut``
     - the scan input of flop 100 of chain 3 left open
     - FAIL: chain 3 ends after the flop before it
   * - ``scan_swap``
     - the scan inputs of flop 100 of chains 3 and 4 swapped
     - FAIL: chain 3 ends at ``scan_out[4]``
   * - ``scan_enable``
     - the scan enable of flop 100 of chain 5 moved to ``hsel``, which the bench holds low
     - FAIL in simulation: 639 of 967 cycles of chain 5 differ
   * - ``gate_bypassed``
     - every load of ``u_fwd``'s gated clock moved to ``clk_core``
     - FAIL: gated share 0.0%
   * - ``gate_removed``
     - the clock gate of ``u_inv`` removed
     - FAIL: ``u_inv`` has no clock gate
   * - ``early_sink``
     - one ``hclk`` register's clock pin moved from its leaf net to the port's net, ahead of the buffers
     - FAIL: ``hclk`` skew at the slow corner 0.911 ns on the first tree and 1.173 ns on the second, from
       that register
   * - ``trunk_on_met2``
     - one trunk net's wire replaced by a met2 path at default width
     - FAIL: exception on met2 at the rerouted net (``bands_final`` ``5_route.odb``); the report also ran
       on the unchanged copy, where it fails on its own exceptions as above
   * - ``single_inverter``
     - one leaf ``clkbuf_16`` of ``clk_core`` swapped alone for a ``clkinv_16`` (``check_inverters.tcl``)
     - FAIL: 1 sink sees an inverted clock (``u_fwd.u_clock_gate.u_cell/CLK``); on the tree step's database
       of ``bands_final`` both clocks pass
   * - ``weak_leaf`` (``make check-clock-slew-test ODB=DB [SPEF_DIR=DIR]``)
     - the driver of the first ``clk_core`` leaf with eight or more register clock pins swapped for the
       smallest cell of its kind (``scripts/check_clock_slew_test.tcl``), the wires and parasitics unchanged
     - FAIL at ss and tt, naming the driver's pins: on run X's database before its fourth ECO round, with the
       flow's extraction standing in for sign-off's (its ss file also read at tt), 78 pins over 0.40 ns at
       ss against 73 on the unchanged copy, ``clkbuf_leaf_283_clk_core_regs`` made a clkbuf_1 (0.7472 ns
       at its output)
   * - ``keepout_wire`` (``make flow-check-wire-test``)
     - a met2 segment of 20 um added to a routed signal net in the middle of the keep-out of a copy of
       ``6_final.odb`` (``scripts/check_floorplan_test.tcl`` with ``BAD_KIND=wire``)
     - FAIL ``keepout_wiring``: 2 signal wire and via shapes below met4 inside (on the previous routed layout,
       commit 19e556c)

The structural faults are found before the simulation is built. The ``scan_enable`` case leaves the chain's
connections intact, so only the simulation finds it. The clock tree cases use ``hclk``, whose tree passes on
the flow's database, because ``clk_core`` fails there already.

The ECO of revision 2 from Release 1.7
--------------------------------------

Revision 2 was first built as a functional ECO on Release 1.7's routed database. Its function is now in the
tree, and its layout is a new one (run T, run S's routed layout repaired by two more ECO rounds), so the
ECO's patch (``eco/rev2.patch``), scripts and targets
(``eco/eco.mk``, ``eco/layout.mk``) are no longer part of the build or of CI. They run at commit 8d841fb,
where the Makefile includes them. Their results there:

.. list-table::
   :header-rows: 1
   :widths: 22 46 32

   * - target
     - what it does
     - result
   * - ``eco-rev2-tree``
     - copies the committed sources to ``build/eco_rev2/tree``, applies ``eco/rev2.patch`` with no fuzz,
       and writes the tree's design JSON (``eco/rev2_design.py``)
     - made in under 1 s at commit 1950cee; a new date alone remakes nothing
   * - ``signoff-function-rev2``
     - sign-off's ``lock``, ``design``, ``bench``, ``coverage`` and ``mutants`` on
       ``signoff/baq_rc_rev2.toml``
     - all pass at commit 8d841fb in CI
   * - ``test-eco-stop``
     - synthesizes a copy of the tree with ``tests/cases/eco/rev2_enable.patch`` (the hold of ``drop_count``
       coded as an enable) and passes only if ``eco/function_patch.tcl`` stops with FLW-0941 naming
       ``u_tables.drop_count[0]$_DFFE_PN0P_``
     - passes at commit 724c3a0 on run N's final database
   * - ``test-eco-compare``
     - moves one start cell of the ECO's final layout by a site (``tests/checks/eco_moved_cell.tcl``) and
       passes only if ``eco/compare_start.tcl`` stops with FLW-0951
     - passes on run R's final database (commit 42cbdd7)

Placement in continuous integration
-----------------------------------

CI takes the ``bands`` arrangement through global placement in a variant of its own, ``bands_ci``
(``make flow-ci-place``, in ``flow/ci_place.mk``): the floorplan, held to the floorplan and scan targets
as before (``make flow-floorplan-check``), then the flow's steps 3_1 to 3_3 with the hooks of
``flow/config.mk`` as ``make layout`` runs them. Global placement runs at four threads, so that it repeats
exactly: the CI run of commit 4f4a9e3 and a run of the same steps with the same flow scripts in another
checkout gave every one of the 112,491 instances the same place, orientation and cell. It took 12 min 38 s
in that CI run and 11 min 21 s in the other, each on a machine with other jobs on it.

The flow then stops on the placed database, ``3_3_place_gp.odb``, with a line that names the object, on
any of four faults (``make flow-ci-stops``). You can run the stops on a placement already made with
``make flow-ci-stops``, and see each of them fail on its bad input with ``make test-flow-stops``
(``tests/checks/flow_stops.sh``), which is part of CI. A bad case passes the test only when it fails on its
own items and on no other.

.. list-table::
   :header-rows: 1
   :widths: 14 34 18 34

   * - stop
     - what it checks
     - how it fails
     - bad input and the line it failed with (CI run of commit 4f4a9e3)
   * - unconstrained endpoint
     - ``scripts/check_placed.tcl`` reads ``constraints/baq_rc_func.sdc`` and ``baq_rc_shift.sdc`` each in
       a session of its own, with the test controls held as sign-off holds them, and runs OpenSTA's
       ``check_setup``: every input and output port has a delay, every register clock pin a clock and
       every endpoint a constraint
     - ``FAIL input_delays``, ``output_delays``, ``register_clocks`` or ``endpoints``, with the mode and
       the first ten ports or pins
     - ``tests/cases/flow_stops/no_input_delay.patch`` leaves ``in_last`` out of the shift mode's input
       delays: ``FAIL input_delays shift: 1 input port without an input delay: in_last``
   * - constraint that matches nothing
     - OpenSTA warns about a name that matches nothing and goes on, so any message while a mode's
       constraints are read fails the check, and so does an error that ends the read
     - ``FAIL sdc_objects`` with the mode and each message
     - ``missing_port.patch`` adds ``hmastlock``, which is not a port, to the functional mode's AHB inputs:
       ``FAIL sdc_objects func: 1 message while reading baq_rc_func.sdc: [WARNING STA-0366] port
       'hmastlock' not found.``
   * - illegal macro
     - ``scripts/check_floorplan.tcl`` with ``CHECK_STAGE=global_place``: each macro fixed, inside the core
       and out of the keep-out, on the placement grid (the site grid from the core's west edge in x, as
       ``flow/macro_place.tcl`` places it, and the 5 nm manufacturing grid), unrotated, and at least
       90 um from every other macro. The same run finds any placed cell in the keep-out
     - ``FAIL macros`` with each macro and its fault
     - ``tests/cases/flow_stops/bad_placed.tcl`` with ``BAD_KIND=macro_overlap`` moves
       ``u_lb0_e.u_ram.u_macro`` onto ``u_ib.u_macro``: ``u_ib.u_macro overlaps u_lb0_e.u_ram.u_macro``.
       ``read_registers`` fails beside it, since the moved macro's read registers stay where they were
   * - unconnected supply
     - ``scripts/check_placed.tcl``: every supply pin of every cell and macro is on a supply net of its
       kind, or belongs to a cell that the flow joins later (see below)
     - ``FAIL supply_pins`` with the first ten pins
     - ``bad_placed.tcl`` with ``BAD_KIND=supply_open`` takes the power pin of the first scan flop off
       ``VDD``: ``_95665_/VPWR on no net, while the cell's other supply pins are joined``

Two things are not judged on the placed database, because the flow does them later:

- The scan chains are stitched in the resize step after global placement (``flow/scan_stitch.tcl``), so
  every scan flop's ``SCD`` pin has no net yet. Those pins (4,839) are left out of the unconstrained
  endpoints and counted on a line of their own, and the floorplan check prints its chain item as not
  judged. A scan data pin that has a net is judged.
- The flow joins the supply pins of the cells that global placement inserts (port buffers and the buffers
  of its timing repair) and of the dont-touch address predrivers only after the clock tree
  (``flow/cts_finish.tcl``) and before detailed routing (``flow/detail_route_settings.tcl``). On the placed
  database of commit 4f4a9e3, 9,056 cells, 356 of them dont-touch, have every supply pin open. The check
  joins them in its own session as those steps do, with the block's connection rules of ``flow/pdn.tcl``
  and dont-touch released, and fails on any pin that no rule joins. It does not write the database. A macro
  with an open supply pin, or a cell with one supply pin open while others are joined, fails at once. A
  cell whose supply pins were all taken off passes, since the flow's later ``global_connect`` joins it.

CI then runs sign-off's early run on the placed database (``make signoff-early-placed``, reports in
``build/signoff/early``), which also judges the taps, and fails when it fails. It replaces the early run on
the synthesized netlist in CI, which stays as ``make signoff-early``. On commit 4f4a9e3 the placed run
judged each of the 45 items of ``sdc``, ``constrained`` and ``exceptions`` that the netlist run judged,
with the same result and the same figures (17,020 timed endpoints, 8 exceptions, 348 excepted endpoints),
and the two tap items of ``placement`` besides, on 60,797 of the 60,816 cells that lie on a row. Neither
judges the scan chains, since both have them unstitched. Its placement item took 85 s at four cores,
where the whole netlist run took 20 s.

CI runs as two branches side by side (``.ci/run`` calls ``make -j2 --output-sync=line ci``): the function
checks, and the layout branch (``grade``, ``flow-ci-place``, ``signoff-early-placed``,
``test-flow-stops``). Each branch is a serial make with its log in ``build/ci``, which is printed when the
branch ends. Global placement and sign-off's runs use four threads each, so CI keeps to about eight.

Mutant survivors
----------------

Sign-off's mutant draw on the tree's RTL (``make signoff-function``, 30 of 30 and 18 of 20 caught, one
proved equivalent) leaves two survivors, and no test can tell them from the design at a port or a register:

- Mutant 104 leaves ``u_fwd.rd_en`` without reset, which only reloads a read register that no unit uses
  while the engine is idle.
- Mutant 106 loads ``u_bridge.error_hold`` on every cycle, which differs only right after a reset, where
  the access ends with ERROR either way.
