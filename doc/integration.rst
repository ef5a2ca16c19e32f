Integration guide of baq_rc
===========================

``baq_rc`` is a hard block for the payload top of the SAR processor. The top carries two instances, one per
receive polarization, each between the ingest DMA and the corner-turn memory controller. This guide tells
you how to integrate them. The ports, registers and behaviour are specified in :doc:`interface`.

This guide covers revision 2 of the block's function with the fix of the twiddle-table port (see
`Revisions`_), and its routed layout ``bands_final`` of run T. Run T is the routed database of run S
(``make layout`` at commit b3bfdbe) repaired by two more ECO rounds of the flow on that database, round 6
at commit 0bdbaa3 and round 7 at commit a415a1c, after which ``make flow-finish`` wrote the final layout
and ``make signoff-layout`` ran at commit 5c3b6b8, which changes only the list of pending misses. Run T
was therefore built in steps on run S's database, and not by one ``make signoff`` at one commit. Its RTL
and constraints are those of b3bfdbe, and the flow scripts of each round are those of its commit. Its
sign-off (``signoff run signoff/baq_rc.toml --record``) passes, with 29 checks passed and frozen, rebuilt,
levels, faults and record not applicable, and the own checks that ``make signoff-layout`` runs after it
pass too. Release 1.8 is declared once one ``make signoff`` at one commit passes. Every layout figure in
this guide was measured on run T unless it names another run. What the block leaves open is listed under
`Known limits and open items`_.

Run Z2 (``runs/signoff.rst``) is the layout that the tree's flow makes: run Z's ``make signoff`` at commit
cb541bd up to its seventh ECO round, carried on at commit 6a8f177 with the eighth ECO round, finishing and
``make signoff-layout``. It has run T's RTL and constraints (commit b3bfdbe) and its outline, a clock tree
whose every pin is within the specification's 0.40 ns of transition, and passes sign-off (28 checks,
``lock`` not applicable) and every own check. Its figures differ from run T's in
detail: setup at ss +0.056 ns, hold at ff +0.095 ns, sign-off's mean ``clk_core`` arrival at the registers
3.094 ns at ss, 1.703 ns at tt and 1.170 ns at ff (``hclk`` 0.895, 0.498 and 0.345 ns), ``clk_core`` port
skew 0.220 ns at ss. Its views are written by ``make handoff`` as run T's are; take them from a build of
the tree's commit, and the tables below as run T's.

Revisions
---------

Two revisions of the function of ``baq_rc`` exist, and the chip can carry either. Revision 1 is Release
1.7, whose routed layout ``bands_final`` was built and signed off in run N (commit e8bd577,
``runs/signoff.rst``). The layout of run T carries revision 2 with one fix. Port 0 of the twiddle macro
``u_tw`` is selected by ``table_port``, a copy of ``stopped`` without reset, so a core reset during a
twiddle-table write can no longer write the word into another entry (:doc:`design_review`, T1). The fix adds
one flip-flop, ``u_tables.table_port``.

Software sees the change in two registers, which :doc:`interface` gives for both revisions. Read ``ID`` to
tell which revision an instance is.

.. list-table::
   :header-rows: 1
   :widths: 30 35 35

   * - register
     - revision 1
     - revision 2
   * - ``ID`` (0x0000)
     - 0xBA0C0001
     - 0xBA0C0002
   * - ``DROP_COUNT`` (0x0030)
     - wraps from 0xFFFF to 0
     - holds 0xFFFF until the next core reset

The chip sees a different outline. The floorplan sizes the outline from the synthesized cell area. Run S's
outline, which the ECO rounds of run T keep, is 3,164.80 x 2,268.48 um, one met2 pitch (0.46 um) narrower than
Release 1.7's 3,165.26 x 2,268.48 um. Its east edge, with the pins on it, the west edge of the keep-out and
the east ends of the met5 straps lie 0.46 um further west, and so do 64 of the 127 pins on the south edge (the
first bits of ``scan_in``, ``haddr`` and ``scan_out``, ``hclk``, ``hresetn``, ``clk_core`` and ``irq`` among
them). The pins of the west edge and the heights of the east-edge pins are unchanged. The pin table below and
``runs/handoff/lef.rst`` were written from run T's abstract, and differ from Release 1.7's in these places. A
floorplan made with Release 1.7's LEF therefore does not take run T's layout as it is. Place each instance
with the LEF of its own layout, and time it with its own layout's views, since the timing views differ too.
The abstract of run T is the same as run S's, byte for byte, because the ECO rounds only add and resize cells
and route nets again.

``make handoff`` writes the views of the design in the tree to ``build/handoff`` from ``bands_final``. It
needs the routed layout in ``build/``, which ``make layout`` builds, and ``make signoff`` builds the layout,
writes the views and signs it off. Release 1.7's views come from ``make handoff`` at commit e8bd577.

On a chip with Release 1.7, a core reset asserted during a twiddle-table write can write that word into
another twiddle entry. After such a reset, reload the whole twiddle table before you set ``LOADED``
(:doc:`design_review`, T1).

Placing the instances
---------------------

Each instance is the macro ``baq_rc`` of ``baq_rc.lef`` (``CLASS BLOCK``, 3,164.80 x 2,268.48 um). Place it
so that its west edge faces the ingest DMA and its east edge the corner-turn controller, which leaves two
orientations:

- ``R0``: the AHB-Lite edge is at the south and the keep-out at the northeast corner.
- ``MX`` (mirrored about the x axis): the AHB-Lite edge is at the north and the keep-out at the southeast
  corner.

With the ``MX`` instance below the ``R0`` instance, the two AHB-Lite edges face each other across one
channel, which then carries the AHB fabric, both clocks, the resets and the scan ports of both instances.
Do not rotate the block by 90 degrees or mirror it about the y axis, since the packet input would then no
longer face the DMA.

The outline is a whole number of met2 pitches wide (6,880 x 0.46 um) and met3 pitches tall
(3,336 x 0.68 um), and the pins sit on the kit's met2 and met3 tracks. With the instance origin on a
multiple of 0.46 um in x and 0.68 um in y, every pin lands on a chip track in both orientations.

Outline
-------

.. list-table::
   :header-rows: 1
   :widths: 34 40 26

   * - item
     - value
     - layout
   * - die (the macro's ``SIZE``)
     - 3,164.80 x 2,268.48 um, 7.179 mm2
     - run T, on the floorplan of run S, which is sized from the synthesized cell area
   * - core
     - 3,144.56 x 2,246.72 um at (10.12, 10.88) um
     - run T, on the floorplan of run S
   * - SRAM macros
     - 10 (nine 512 x 32, one 256 x 32), 2.752 mm2
     - fixed by the floorplan
   * - placed standard cells
     - 69,543 besides fill and taps, 5,267 of them antenna diodes (536,829 um2 of cell area with the
       diodes, counted on ``6_final.odb``)
     - ``bands_final``, run T
   * - tap cells
     - 51,665
     - ``bands_final``, run T
   * - utilization of the core
     - 47.5% (macros, logic, taps and diodes)
     - ``bands_final``, run T

The abstract obstructs nwell, pwell, li1 and met1 to met5 over the whole outline, except below met4 in the
keep-out. Route the chip's signals around it. Signals inside the block use met1 to met4, and met5 carries
only the block's supply.

Pins
----

Signal pins stand on the block's edges, 2 um deep. The packet input is on the west edge and the output
stream on the east edge, both on met3 (2.0 x 0.3 um). The AHB-Lite slave, ``irq``, the clocks, the resets
and the test ports are on the south edge on met2 (0.28 x 2.0 um). ``scripts/check_lef.py`` fails when a pin
of the abstract is off its edge.

The table gives each port's edge and the centre of its pin along that edge, in the block's coordinates
(``R0``). It is generated from the abstract by ``scripts/pin_table.py``, which you run again on each new
abstract (``python3 scripts/pin_table.py build/handoff/baq_rc.lef``). The exact rectangles are in the LEF.

.. pin table begin: generated by scripts/pin_table.py

Pins of the abstract of ``bands_final``, as ``scripts/pin_table.py`` wrote them.

.. list-table::
   :header-rows: 1
   :widths: 22 10 10 10 48

   * - port
     - direction
     - edge
     - layer
     - centre along the edge (um)
   * - ``in_data[31:0]``
     - input
     - west
     - met3
     - 1,750.66 (bit 0) to 2,119.22 (bit 31)
   * - ``in_last``
     - input
     - west
     - met3
     - 2,131.46
   * - ``in_ready``
     - output
     - west
     - met3
     - 2,143.02
   * - ``in_valid``
     - input
     - west
     - met3
     - 2,155.26
   * - ``out_data[31:0]``
     - output
     - east
     - met3
     - 530.74 (bit 0) to 961.18 (bit 31)
   * - ``out_last``
     - output
     - east
     - met3
     - 974.78
   * - ``out_ready``
     - input
     - east
     - met3
     - 988.38
   * - ``out_tag[15:0]``
     - output
     - east
     - met3
     - 1,002.66 (bit 0) to 1,210.74 (bit 15)
   * - ``out_valid``
     - output
     - east
     - met3
     - 1,224.34
   * - ``scan_in[15:0]``
     - input
     - south
     - met2
     - 1,264.77 (bit 0) to 1,340.67 (bit 15)
   * - ``test_mode``
     - input
     - south
     - met2
     - 1,345.73
   * - ``scan_en``
     - input
     - south
     - met2
     - 1,350.79
   * - ``hsel``
     - input
     - south
     - met2
     - 1,355.85
   * - ``haddr[13:0]``
     - input
     - south
     - met2
     - 1,360.45 (bit 0) to 1,426.23 (bit 13)
   * - ``htrans[1:0]``
     - input
     - south
     - met2
     - 1,431.29 (bit 0) to 1,436.35 (bit 1)
   * - ``hwrite``
     - input
     - south
     - met2
     - 1,441.41
   * - ``hsize[2:0]``
     - input
     - south
     - met2
     - 1,446.47 (bit 0) to 1,456.59 (bit 2)
   * - ``hready``
     - input
     - south
     - met2
     - 1,461.65
   * - ``hwdata[31:0]``
     - input
     - south
     - met2
     - 1,466.71 (bit 0) to 1,622.65 (bit 31)
   * - ``hclk``
     - input
     - south
     - met2
     - 1,627.71
   * - ``hresetn``
     - input
     - south
     - met2
     - 1,632.77
   * - ``clk_core``
     - input
     - south
     - met2
     - 1,637.83
   * - ``rst_n``
     - input
     - south
     - met2
     - 1,642.89
   * - ``hreadyout``
     - output
     - south
     - met2
     - 1,647.95
   * - ``hresp``
     - output
     - south
     - met2
     - 1,653.01
   * - ``hrdata[31:0]``
     - output
     - south
     - met2
     - 1,658.07 (bit 0) to 1,814.01 (bit 31)
   * - ``irq``
     - output
     - south
     - met2
     - 1,819.07
   * - ``scan_out[15:0]``
     - output
     - south
     - met2
     - 1,824.13 (bit 0) to 1,900.03 (bit 15)
   * - ``VSS``
     - ground
     - top face
     - met5
     - 83 straps 1.6 um wide, y = 24.48 to 2,254.88, pitch 27.2 um
   * - ``VDD``
     - power
     - top face
     - met5
     - 82 straps 1.6 um wide, y = 38.08 to 2,241.28, pitch 27.2 um

.. pin table end

Keep-out
--------

The northeast corner of the block is kept out for the chip's ring-oscillator aging monitor. It spans 20%
of the core's width and 25% of its height from the core's northeast corner, and reaches out to the die
edge:

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - orientation
     - keep-out in the instance's coordinates (um)
   * - ``R0``
     - (2,525.768, 1,695.920) to (3,164.800, 2,268.480)
   * - ``MX``
     - (2,525.768, 0.000) to (3,164.800, 572.560)

The x edge at 2,525.768 um is off the 0.005 um manufacturing grid, as the floorplan computes it. Keep the
monitor's shapes at x = 2,525.770 um or more.

Below met4 the block draws nothing in the keep-out: no cells, rows, wells, li1, met1, met2, met3 or vias up
to via3. The floorplan removes the rows there before the tap cells and the grid go in, and blocks li1 to met3
for routing. ``scripts/check_floorplan.tcl`` checks the routed database for instances, rows and shapes below
met4 inside the corner, and ``flow/block_views.tcl`` stops without writing the abstract if it finds any.
Everything below met4 there is yours, for the monitor and its wiring. In the GDS of run T, every shape
that touches the keep-out lies on met4 (506 shapes on 71/20), via4 (483 on 71/44) or met5 (525 on 72/20
and 42 pin shapes on 72/16), except the outline (235/4) and one box on layer 14/0, which the platform's
layer table does not name. That box covers exactly the keep-out: it is the keep-out's placement blockage
as the flow streams it. These counts are KLayout's, over every shape of the hierarchy that touches the
keep-out.

Above met4 the block's supply grid crosses the keep-out, and the abstract shows it as obstructions taken
from the layout: 23 met4 straps (1.6 um wide, running north-south, 27.14 um apart), 42 met5 straps (1.6 um
wide, running east-west, 13.6 um apart) and the 483 via4 cuts that join them (abstract of run T, as
``scripts/check_lef.py`` counts them), and nothing below met4. The chip may use met4 and met5 between these
straps. The straps carry the block's ``VDD`` and ``VSS``. Whether the monitor may take its supply from them
is the chip's decision, and the block's drop figures below do not include such a load.
``runs/handoff/lef.rst`` shows these lines of the abstract.

Power
-----

The block has one supply, ``VDD`` and ``VSS``, at 1.8 V nominal. Its pins are the met5 straps of its grid,
82 of ``VDD`` and 83 of ``VSS`` (abstract of run T), 1.6 um wide, running east-west from
x = 10.12 to 3,154.68 um. The straps of each net are 27.2 um apart, and each ``VDD`` strap is 13.6 um from
the next ``VSS`` strap. Inside, met4 straps every 54.28 um join them to the met1 rails of the cells and to
the supply rings of the SRAMs. Connect every strap on met5. met5 is the kit's top layer, so the chip cannot
cross the block with supply and can only reach the straps from the west and east edges, or from above
where the chip has a layer there.

The specification's limit on static IR drop is 3% of the supply on each rail, and in the chip the drops of
the chip's grid and of the block's grid add. Sign-off measures the block's drop at the typical corner with
the workload's activity, from its met5 pins as if each strap were fed along its whole length. The block
uses the share in the table below (sign-off of run T), and the rest of the 3% is the chip's.

.. list-table::
   :header-rows: 1
   :widths: 20 30 50

   * - rail
     - drop
     - share of the 3%
   * - ``VDD``
     - 0.749 mV (0.04%)
     - 1.4% (0.749 mV of the 54 mV that 3% of 1.8 V allows)
   * - ``VSS``
     - 0.699 mV (0.04%)
     - 1.3%

If the chip feeds the straps only at their west and east ends, the drop along each 3.1 mm met5 strap is
outside what the block measures, so count it in the chip's share. You can measure it at the chip level by
giving sign-off the chip's real feed points (``power.sources``).

Sign-off's per-instance power report of run T, at the typical corner in its workload, sums to 98.0 mW. By its
cells, the clock network (clock buffers, inverters and gates) takes 15.4 mW, the registers 18.3 mW, the
combinational logic 21.1 mW and the ten SRAMs 43.1 mW by their Liberty views. Leakage is 0.17 mW. For IR
analysis the specification assumes 4 mW for each 512 x 32 SRAM and 3 mW for the 256 x 32 SRAM, 39 mW in all.
Sign-off's total power of run T is 137.0 mW, in which the SRAMs count 82.1 mW, their Liberty views' 43.1 mW
with the assumed 39 mW added. The SRAMs' power is only what their Liberty views and that assumption state, and
the activity comes from a simulation without cell delays, so glitch power is left out. The power and the IR
drop are therefore estimates.

Clocks
------

.. list-table::
   :header-rows: 1
   :widths: 14 14 72

   * - clock
     - period
     - use
   * - ``clk_core``
     - 12.5 ns (80 MHz)
     - packet input, output stream, every unit but the AHB slave; 40 ns in scan shift
   * - ``hclk``
     - 20 ns (50 MHz)
     - AHB-Lite slave and ``irq``; 40 ns in scan shift

The two clocks are asynchronous. Inside, every path between them ends in a two-flop synchronizer or carries
data held stable until a synchronized toggle qualifies it, so the chip needs no relation between them. Do
not balance one against the other.

Each clock drives a tree of its own from its port. Balance the chip's registers that talk to the block
against the block's insertion delay, the mean clock arrival at its registers, because the port budgets
below count from that arrival. The table gives it for each corner, with the spread of the latest arrivals
over all sinks, SRAM clock pins included.

.. list-table::
   :header-rows: 1
   :widths: 16 16 34 34

   * - clock
     - corner
     - mean of the late arrivals at the registers (ns), run T
     - earliest to latest sink, late (ns)
   * - ``clk_core``
     - ss_100C_1v60
     - 3.186
     - 2.943 to 3.570
   * - ``clk_core``
     - tt_025C_1v80
     - 1.706
     - 1.601 to 1.892
   * - ``clk_core``
     - ff_n40C_1v95
     - 1.171
     - 1.109 to 1.293
   * - ``hclk``
     - ss_100C_1v60
     - 0.968
     - 0.956 to 0.978
   * - ``hclk``
     - tt_025C_1v80
     - 0.523
     - 0.516 to 0.530
   * - ``hclk``
     - ff_n40C_1v95
     - 0.362
     - 0.357 to 0.367

Both columns are from the reports of ``make handoff`` (``clock_tree_CORNER.txt``) of run T, which take the
late arrival with the long-life derates at every sink. On ``clk_core`` the latest sink is ``u_inv.sat`` (see
below). Sign-off's mean arrival at the registers, midway between the early and the late arrival (its
port-register items), is 2.947, 1.630 and 1.120 ns on ``clk_core`` and 0.897, 0.499 and 0.345 ns on
``hclk`` at ss_100C_1v60, tt_025C_1v80 and ff_n40C_1v95 on run T.

The project's clock tree check (``scripts/check_clock_tree.tcl``, with the flow's extraction), which takes
the arrivals without derates at every sink, SRAM clock pins included (4,720 pins of ``clk_core``, 140 of
``hclk``), measured on run T:

.. list-table::
   :header-rows: 1
   :widths: 20 20 30 30

   * - clock
     - corner
     - insertion delay, earliest to latest sink (ns)
     - skew (ns)
   * - ``clk_core``
     - ss_100C_1v60
     - 2.480 to 3.037
     - 0.558
   * - ``clk_core``
     - ff_n40C_1v95
     - 1.070 to 1.249
     - 0.179
   * - ``hclk``
     - ss_100C_1v60
     - 0.834 to 0.852
     - 0.018
   * - ``hclk``
     - ff_n40C_1v95
     - 0.343 to 0.354
     - 0.011

All four are within the specification's 3.5 ns of insertion delay and 0.6 ns of skew, and the check passes.
At both corners the latest ``clk_core`` sink is ``u_inv.sat``, 440 um from its leaf buffer, which ECO round 6
gave a ``clkbuf_16`` of its own beside that buffer (``clkbuf_eco_leaf_0``). At ss_100C_1v60 it comes 144 ps
after the next sink.

The clock trunks keep their rule, which puts every trunk segment on met3 or met4 at double width and spacing
(the ``clock_trunk`` rule). The project's trunk report (``scripts/report_clock_trunks.tcl``) on run T counts
251 trunk nets with 4,050 trunk segments, 338 pin-access segments and 3,363 vias, none unrouted and no
exception, and passes.

Sign-off's clock checks pass 16 of 16 items on run T. Sign-off allows the registers at the ports to differ
from the mean arrival by at most 0.5 ns on ``clk_core`` and 0.6 ns on ``hclk`` in the functional mode. On run
T their largest difference is 0.180 ns on ``clk_core`` (``u_out.out_data[8]``) and 0.011 ns on ``hclk``,
both at ss_100C_1v60.

The specification limits the transition on every clock net to 0.40 ns at every corner, the block's own
clock port nets included, so drive each clock port with an edge no slower than that. Inside the block run
Z2 meets it: every clock pin is within 0.40 ns in both modes at every corner, worst 0.3511 ns at
ss_100C_1v60 (``clkbuf_leaf_277_clk_core_regs/A``), 0.2158 ns at tt_025C_1v80 and 0.1588 ns at
ff_n40C_1v95, by the project's clock transition check with sign-off's parasitics (``doc/checks.rst``). Run
X (``make signoff`` at 835164f) had 73 clock pins over it at ss, and run T's layout was not measured by
that check. Sign-off's ``electrical`` check does not apply this limit. The block's
constraints assume a ``sky130_fd_sc_hd__buf_4`` at each clock port, as at every other input. The Liberty
views are written without these drivers, so that the chip's own drivers count in their place. Sign-off's
clock-pin transition at the typical corner is 117.32 ps on run T, at
``u_fwd.forward.u_cmul_sum.y_im[15]$_DFF_P_/CLK``, against its limit of 150 ps, and none of the 4,840
register clock pins is over the limit in either mode.

Resets
------

Each clock domain has its own reset, and each can be asserted alone. :doc:`interface` (*Resets*) gives what
each one does at every port and register.

``rst_n`` resets the ``clk_core`` domain. It is asserted asynchronously, at any time, and the block
releases it inside through a two-flop synchronizer on the second ``clk_core`` edge after the pin rises, so
the chip can release it at any time too. While it is low, ``in_ready`` and ``out_valid`` are low, and an AHB
access to a core register ends with ERROR. After the release, wait for ``BRIDGE.CORE_READY`` before you
access core registers, and set ``LOADED`` again, since the core reset clears it. The table
contents are kept.

``hresetn`` resets the ``hclk`` domain. It is asserted asynchronously and must be released synchronously to
``hclk``, as AHB-Lite defines it, because the block uses it directly. It is timed as an AHB input, with the
AHB budget, for recovery and removal. The block answers a transfer in the first cycle after its release.

In scan shift (``test_mode`` = 1) the synchronizer is bypassed and ``rst_n`` reaches the core registers
directly, timed as a ``clk_core`` input with a quarter of the 40 ns period.

Port budgets
------------

The port budgets are the specification's. Each input delay is the time the chip takes after the clock edge
to present the input at the block's pin, and each output delay the time it needs after the block's pin up to
its own register. Both count from the mean clock arrival at the block's registers (see `Clocks`_), and the
block is to meet its setup and hold with the rest of the period. On run T, ``in_ready`` meets its output
budget at ss_100C_1v60 with 2.00 ns of setup slack, the worst of all outputs there, and
1.67 ns of hold slack (sign-off's timing of the functional mode). Every input is assumed driven by a
``sky130_fd_sc_hd__buf_4`` and every output loaded with 20 fF, as in ``constraints/baq_rc_func.sdc``.

.. list-table::
   :header-rows: 1
   :widths: 24 40 12 24

   * - interface
     - ports
     - clock
     - input and output delay, functional mode (ns)
   * - packet input
     - ``in_valid``, ``in_data``, ``in_last`` in; ``in_ready`` out
     - ``clk_core``
     - 5.0 max, 0.0 min
   * - output stream
     - ``out_ready`` in; ``out_valid``, ``out_data``, ``out_tag``, ``out_last`` out
     - ``clk_core``
     - 6.8 max, 0.0 min
   * - AHB-Lite slave, its reset and the interrupt
     - ``hsel``, ``haddr``, ``htrans``, ``hwrite``, ``hsize``, ``hwdata``, ``hready``, ``hresetn`` in;
       ``hreadyout``, ``hresp``, ``hrdata``, ``irq`` out
     - ``hclk``
     - 9.0 max, 0.0 min
   * - scan chains 0 to 14, scan enable
     - ``scan_in[14:0]``, ``scan_en`` in; ``scan_out[14:0]`` out
     - ``clk_core``
     - 3.125 max (a quarter of the period), 0.0 min
   * - scan chain 15, scan enable
     - ``scan_in[15]``, ``scan_en`` in; ``scan_out[15]`` out
     - ``hclk``
     - 5.0 max (a quarter of the period), 0.0 min
   * - core reset
     - ``rst_n`` in
     - none
     - at most 12.5 ns from the pin to the reset synchronizer

In scan shift every port has a quarter of the 40 ns period, 10 ns, each way. With ``clk_core`` at 80 MHz and
``hclk`` at 50 MHz, an AHB access to a core register or table takes 9 to 11 wait states, and :doc:`interface`
(*Access latency*) gives the count for each.

Scan
----

The block has full scan in 16 chains, declared as ports in the RTL and stitched by location after placement.
Each chain stays within one clock domain, so no chain needs a lockup latch.

.. list-table::
   :header-rows: 1
   :widths: 30 20 50

   * - chains
     - clock
     - flops
   * - 0 to 14 (``scan_in[14:0]``, ``scan_out[14:0]``)
     - ``clk_core``
     - 314 in chains 2, 5, 8, 11 and 14, 313 in each of the others
   * - 15 (``scan_in[15]``, ``scan_out[15]``)
     - ``hclk``
     - 140

The specification allows at most 600 flops a chain. The lengths are those of the stitching report of the
``bands`` placement of run S, on which run T was built (``scan_chains.txt`` of its reports), 4,840 flops in
all. The scan flush (``scripts/scan_flush.py``), which shifts a pattern through every chain of a netlist in
simulation, traced the same lengths on the final database of run T and passed.

To shift, hold ``scan_en`` and ``test_mode`` at 1 and run both clocks at 25 MHz (40 ns). ``test_mode``
bypasses the reset synchronizer, forces the clock gates of both transform engines on through their test
enable, and holds both chip selects of every SRAM inactive, so the SRAMs keep their contents. In functional
operation hold both at 0. If you join chains of the two instances, or join them to the chip's chains, join
``clk_core`` chains to ``clk_core`` chains and the ``hclk`` chain to ``hclk`` chains, or put a lockup latch
at the join.

Power-up
--------

The SRAM contents are undefined at power-up, so the block refuses packets until software has loaded every
table and marked it loaded. The sequence is:

#. Start both clocks, release ``rst_n``, and release ``hresetn`` on an ``hclk`` edge.
#. Read ``BRIDGE`` until ``CORE_READY`` is 1.
#. Write ``CTRL.STOP`` = 1 and read ``STATUS`` until ``STOPPED`` is 1. Tables can be reached only in the
   stopped state, and any other table access ends with ERROR.
#. Write the sigma, gain, replica and twiddle tables, and ``TRIM``, ``REF_EXP`` and ``IRQ_ENABLE``.
#. Write ``LOADED`` = 0xF.
#. Write ``CTRL.STOP`` = 0. ``in_ready`` then rises, and the block accepts packets from the next packet
   boundary.

Until ``LOADED`` is 0xF, ``in_ready`` stays low between packets and ``STATUS.NOT_LOADED`` is 1. After a core
reset alone, the tables keep their contents and only ``LOADED`` is cleared, so steps 2, 5 and 6 are enough.

Long-life grade
---------------

The twelve-year orbit life sets the grade, which only tightens the kit's limits. Two project files carry
it, and the chip applies both at its own level.

``scripts/longlife_grade.py`` reads the kit's Liberty files of ``sky130_fd_sc_hd`` at ss_100C_1v60,
tt_025C_1v80 and ff_n40C_1v95, and the typical view (``TT_1p8V_25C``) of the two SRAMs, from
``$PDK_ROOT/sky130A/libs.ref``. It writes, into the folder given by ``--out`` (``build/grade``):

- a copy of each cell library with every maximum transition at most 0.75 ns and every maximum fanout at most
  16, adding a default fanout limit where the kit has none
- a view of each SRAM at each corner, made from the typical view by scaling its delay tables by the median
  ratio, corner over typical, of the cells' delays (1.764 at ss_100C_1v60), its transition tables by the
  cells' transition ratio, and its setup, hold and pulse-width checks by the delay ratio but never below the
  typical figure
- ``grade.txt``, with the ratios, the count of each limit that was changed, and the verdict of the check

Its check compares every limit of every copy with the kit's file it came from. A limit that is looser than
the kit's, missing, or looser than the grade fails the script. With ``--selftest`` it also loosens the
SRAM's 0.04 ns address-pin limit to 0.4 ns in a copy and confirms that the check rejects that copy.
``make grade`` runs it with ``--selftest``.

``constraints/longlife.tcl`` sets the derates of the corner being timed, named in ``SIGNOFF_CORNER``:
5% early and late on every cell and net delay, 8% more on late cell delays at ss_100C_1v60 for aging, and
10% more on the SRAMs, whose views are scaled from a typical one. It stops if no SRAM view is loaded,
because an empty list would derate every cell.

To apply the grade to the chip:

#. Run ``python3 scripts/longlife_grade.py --out FOLDER --selftest`` against the chip's installed kit, and
   time the chip with those views in place of the kit's, so that the chip's cells and SRAMs meet the same
   limits as the block's.
#. Time one corner a session, and source ``longlife.tcl`` in the chip's SDC after its clocks, with
   ``SIGNOFF_CORNER`` set to that corner.
#. Time the chip's side of each port against the block's Liberty views and the port budgets. The views
   hold the block's long-life derates, cell and wire delays alike. ``write_timing_model`` sets
   ``set_timing_derate`` aside, so the session that writes a view first times every data port's worst
   setup and hold path under ``set_timing_derate``, writes the block's delays as SDF (without derates),
   multiplies each cell and wire delay by its early and late derate (``scripts/derate_sdf.py``; the
   library's setup and hold times stay computed, and where a cell has two arc sets between the same pins,
   as an exclusive-or has, the two are merged into the earlier minimum and the later maximum, since a
   reader cannot tell their lines apart), reads them back as annotated delays with the derates unset, and
   times the same paths again. A port whose slack comes out more than 1 ps above the reference stops the
   view; the report ``view_derate_CORNER.txt`` lists every port and the largest slack below the
   reference. Exclude the block's instances from the chip's own
   cell derates (``set_timing_derate -cell_delay`` on the chip's library cells, not on ``baq_rc``), or its
   arcs are derated twice.

Hand-off views
--------------

``make handoff`` writes these files to ``build/handoff``. It reads each corner in sessions of its own,
because with several corners in one session the fast view would get the slow corner's delays. The sizes are
those of the views of run T.

.. list-table::
   :header-rows: 1
   :widths: 26 12 26 36

   * - file
     - size
     - content
     - rests on
   * - ``baq_rc.gds``
     - 126.6 MB
     - the layout, with the SRAMs' layouts merged in
     - the routed database and the kit's SRAM GDS
   * - ``baq_rc.lef``
     - 65.0 kB
     - abstract: outline, pins, obstructions with the keep-out cut out below met4
     - the routed database, by ``flow/block_views.tcl``, checked by ``scripts/check_lef.py``
   * - ``baq_rc.v``
     - 7.8 MB
     - netlist of the routed layout with its antenna diodes, without taps, decaps, fill and supply pins
     - the routed database, by ``flow/block_views.tcl``
   * - ``baq_rc_ss_100C_1v60.lib``, ``baq_rc_tt_025C_1v80.lib``, ``baq_rc_ff_n40C_1v95.lib``
     - 169.1 kB each
     - timing model of the functional mode at each corner, with that corner's long-life derates in its
       delays
     - the netlist, that corner's SPEF, the long-life cell views, and the SRAM views scaled from the typical
       one; the derates as annotated delays. Every figure that an SRAM path sets is an estimate, and each
       file says so in its header
   * - ``baq_rc_ss_100C_1v60.spef``, ``baq_rc_tt_025C_1v80.spef``, ``baq_rc_ff_n40C_1v95.spef``
     - 78.5, 77.6 and 76.7 MB
     - parasitics of every net
     - OpenRCX with the kit's rules, maximum RC at ss, nominal at tt, minimum at ff
   * - ``baq_rc_func.sdc``, ``baq_rc_shift.sdc``
     - 91.4 and 91.5 kB
     - the constraints of each mode as read on the layout
     - ``constraints/``, written at ss_100C_1v60. The port delays name the register clock pin nearest the
       mean clock arrival there, and the long-life derates are written out in full.
       ``scripts/check_sdc.py`` fails on a file that sources another or names an installed tool's path

The SDC files stand alone: they source no file and name no path. Read alone in OpenSTA with ``baq_rc.v``, that
corner's SPEF and the long-life views, one corner a session (``make time-handoff-views`` on copies of run T's
views, exit status 0), the views of run T come within 14 ps of sign-off's worst setup and hold slack at every
corner in both modes, as the views of Release 1.7 came within 11 ps (``runs/handoff/views.rst``). The SPEF
leaves 555 drivers unannotated at every corner. Worst slack in ns, with sign-off's figure in brackets:

.. list-table::
   :header-rows: 1
   :widths: 22 26 26 26

   * - check, mode
     - ss_100C_1v60
     - tt_025C_1v80
     - ff_n40C_1v95
   * - setup, ``func``
     - +0.019 (+0.015)
     - +2.953 (+2.962)
     - +3.898 (+3.911)
   * - hold, ``func``
     - +0.345 (+0.344)
     - +0.199 (+0.199)
     - +0.096 (+0.096)
   * - setup, ``shift``
     - +17.613 (+17.609)
     - +18.667 (+18.663)
     - +19.037 (+19.033)
   * - hold, ``shift``
     - +0.345 (+0.344)
     - +0.205 (+0.205)
     - +0.096 (+0.096)

The largest difference is setup in the functional mode at ff_n40C_1v95, 14 ps below sign-off's. At
ss_100C_1v60, where the SDC's reference pins were chosen, setup reads 5 ps above sign-off's on the same
endpoint (``u_recon.operand_sigma[8]``). To time an instance with the views, prefix the pin and cell names
with the instance's path, and set ``SIGNOFF_CORNER`` as for the chip.

The figures that rest on the scaled SRAM views are estimates: the SRAM paths in every Liberty view, the
setup and hold slack of the SRAM read and write paths, and the clock arrival at the SRAM clock pins.

Known limits and open items
---------------------------

The sign-off of run T timed each mode at each corner alone, with extracted parasitics, the long-life views
and derates and propagated clocks. Its worst slack, in ns (hold includes removal):

.. list-table::
   :header-rows: 1
   :widths: 24 19 19 19 19

   * - corner
     - setup, ``func``
     - hold, ``func``
     - setup, ``shift``
     - hold, ``shift``
   * - ss_100C_1v60
     - +0.015
     - +0.344
     - +17.609
     - +0.344
   * - tt_025C_1v80
     - +2.962
     - +0.199
     - +18.663
     - +0.205
   * - ff_n40C_1v95
     - +3.911
     - +0.096
     - +19.033
     - +0.096

- Setup at ss_100C_1v60 in the functional mode holds with 0.015 ns, from ``u_recon.factor_block[1]`` to
  ``u_recon.operand_sigma[8]``, so little margin is left for a change of the layout. The skew of
  ``clk_core`` at ss_100C_1v60 is 0.558 ns in the project's clock tree check, against its limit of 0.6 ns.
- Run T was built in steps on run S's routed database, with two ECO rounds at commits 0bdbaa3 and a415a1c
  and sign-off at commit 5c3b6b8, not by one ``make signoff`` at one commit. Release 1.8 is declared once
  one ``make signoff`` at one commit passes.
- The clock transition limit of 0.40 ns is met on run Z2 (worst 0.3511 ns at ss; see `Clocks`_ above).
  Run T's layout, which the figures of this guide describe, was not measured by that check. Run Z2 was
  built in two steps, and one ``make signoff`` at the tree's commit has not been run.
- LVS and DRC treat the SRAMs as black boxes and do not check inside them, and DRC does not check density.
- The SRAMs have only a typical view in the kit, so their timing at ss and ff is scaled from it (see
  `Long-life grade`_).
- The Liberty views cover the functional mode only. Time scan shift with the netlist, the SPEF and
  ``baq_rc_shift.sdc``.
- The SDC's reference pins were chosen at ss_100C_1v60. Sign-off chooses them at each corner. Read alone,
  run T's views come within 14 ps of sign-off's slacks, and at ss_100C_1v60 they read setup 5 ps above
  sign-off's (see `Hand-off views`_).
- One line period can run longer than 6,000 cycles. When the fill of a lone packet, started just before the
  engines finish, holds the rotation, a line of a burst starts up to 6,300 cycles after the line before it,
  as :doc:`interface` (*Output*) states. ``make bench-late-fill`` builds this case and checks that bound:
  the line starts 6,259 cycles after the line before it. It is no miss of the interface.
- The drop along the met5 straps, when the chip feeds them at their ends only, is not measured (see
  `Power`_).
