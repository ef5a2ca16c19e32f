Clock tree of clk_core: SRAM pins, port drive and clustering
============================================================

The block has 4,664 clk_core sinks: 3,281 registers on the free clock, 785 behind the forward engine's clock
gate, 598 behind the inverse engine's, and the 20 clock pins of the ten SRAMs. hclk has 142. Figures below
are late arrivals of the rising edge at the slow corner (ss_100C_1v60, long-life derates), with placement
parasitics, as measured by ``flow/corner_views.tcl`` or the same measurement in a scratch session.

Stock tree
----------

Run in ``build/flowx`` (variant ``bands_stock``) with the stock flags. The tree builder put the SRAM
pins and the two clock gates on a tree of their own and balanced it against the registers only at its
root::

    [INFO CTS-0011]  Clock net "clk_core" for macros has 22 sinks.
    [INFO CTS-0011]  Clock net "clk_core_regs" for registers has 3281 sinks.

``report_clock_latency`` then gave 4.62 ns at the earliest register and 7.48 ns at
``u_lb1_e.u_ram.u_macro/clk1``, a spread of 2.86 ns. The port drove the millimetre of wire to the tree's
root alone, from the SDC's ``buf_4``, with a slew of 1.354 ns at the root buffer's input, over the clock
limit of 0.40 ns.

Changes
-------

- ``flow/cts_prepare.tcl`` takes the SRAM clock pins off their net before the tree, and
  ``flow/cts_finish.tcl`` hangs each on the nearest leaf of the register tree (report
  ``sram_clock_pins.txt``: 20 pins, 37 to 694 um from the leaf buffer).
- ``flow/cts_finish.tcl`` puts a ``clkbuf_16`` beside each clock port after the tree. The port's slew
  fell to 0.079 ns and its buffer drives the wire to the root with 0.451 ns.
- Clusters of up to 30 registers within 100 um (``CTS_ARGS``), from the scratch runs below.

Scratch runs, each with the port buffer, SRAM pins left off (registers only):

=====  ===============================================  ==========  ==========  ==========
run    flags beyond the stock ones                       min (ns)    max (ns)    spread (ns)
=====  ===============================================  ==========  ==========  ==========
A      none                                              3.946       4.852       0.906
B      ``-distance_between_buffers 300``                  4.573       5.436       0.863
C      B and clusters of 30 within 80 um                 4.530       5.393       0.864
D      B and ``-balance_levels``                          4.573       5.436       0.863
E      clusters of 30 within 100 um                      3.897       4.750       0.854
F      ``-balance_levels``                                3.946       4.852       0.906
G      clusters of 10 within 50 um                       3.957       5.147       1.190
H      E with ``buf_16`` for every tree buffer            3.323       4.431       1.108
=====  ===============================================  ==========  ==========  ==========

``-balance_levels`` changed nothing, and buffers every 300 um added 0.6 ns. E was taken. H is 0.4 ns
faster, because ``buf_16`` is faster than ``clkbuf_16`` at the slow corner (0.23 against 0.28 ns into a
light load), but spreads further.

Result
------

With E, the port buffers and the SRAM pins on the leaves (``make flow-cts``, 515 s):

===========================  =====================  ==============
figure (ss, placement RC)    flow                   target
===========================  =====================  ==============
insertion delay, latest      4.871 ns               3.5 ns
earliest sink                3.901 ns
spread over all sinks        0.970 ns               0.6 ns
hclk spread                  0.027 ns               0.6 ns
trunk nets on clock_trunk    80 (371 leaves)
===========================  =====================  ==============

Both clk_core targets are missed. Each level of ``clkbuf_16`` costs 0.43 to 0.58 ns at this corner, and
the register tree has nine levels from the port, two of them single-fanout (the root of the register tree
below the gates' tree, and a buffer along a long segment). Taking out the single-fanout buffers in a
scratch session lowered the latest arrival only to 4.50 ns and widened the spread to 1.67 ns, so it was
not kept.

Sinks left on trunks
--------------------

Between the 1st and 99th percentile the arrivals spread only 0.49 ns (4.267 to 4.755 ns). The extremes
are 16 registers that the tree builder left on trunk nets, one or two levels early, and SRAM pins far from
their leaf, late. ``flow/clock_balance.tcl`` moves each register on a trunk to the nearest leaf of its own
tree; in the flow it runs at the start of global routing (``flow/global_route_settings.tcl``), since the
tree step had already been run. In a scratch session on the tree step's database:

===============================  ==========  ==========  ==========
                                 min (ns)    max (ns)    spread (ns)
===============================  ==========  ==========  ==========
after the tree step              3.901       4.871       0.970
16 registers moved to leaves     4.242       4.871       0.629
===============================  ==========  ==========  ==========

The latest sink is still ``u_lb1_o.u_ram.u_macro/clk1``, 474 um from its leaf buffer. Routed and
extracted, clk_core spreads 0.719 ns and reaches 4.667 ns at ss_100C_1v60, and passes both targets at
the other corners (final.rst). A shallower trunk and a buffer of its own for each distant SRAM pin are
the next attempts.

Inverter pairs, leaves of 14 and buffers for distant SRAM pins
--------------------------------------------------------------

On the first routed layout the latest ``clk_core`` sink arrived at 3.894 ns at ss_100C_1v60 (nominal
delays, extracted parasitics), over the 3.5 ns limit, with a skew of 0.572 ns. The path to it had nine
``clkbuf_16`` levels, each 0.32 to 0.57 ns. At this corner a ``clkbuf_16`` has about 1 kOhm of drive and
0.16 ns of intrinsic delay, and takes 0.42 to 0.47 ns into 0.10 to 0.15 pF; a ``clkinv_16``, with one stage
where the buffer has two, takes 0.23 to 0.27 ns into the same load (the grade's Liberty tables at 0.3 ns
input transition).

Scratch runs on the current placement of ``bands``, each measured by ``scripts/check_clock_tree.tcl`` with
placement parasitics (latest and earliest register or SRAM pin, slow corner):

===============================================================  ==========  ==========  ==========
tree                                                             min (ns)    max (ns)    spread (ns)
===============================================================  ==========  ==========  ==========
tree builder, clusters of 16 within 100 um                       3.231       4.023       0.792
the same, single-fanout root buffers removed                     3.056       4.134       1.078
the same, every tree buffer a ``buf_16``, roots removed           2.910       3.813       0.903
own tree by recursive bisection, four ``clkbuf_16`` levels       2.801       4.668       1.867
tree builder, inverter pairs                                     2.365       3.125       0.760
the same, registers on trunks moved to leaves                    2.626       3.125       0.499
===============================================================  ==========  ==========  ==========

The own tree was dropped: at this corner each buffer must keep its net short, so the levels it saves it
loses in slow, heavily loaded nets. ``flow/clock_inverters.tcl`` swaps every tree buffer whose output net
drives only other tree buffers for a ``clkinv_16``, together with all the buffers that it drives, so the
clock is inverted on that one net and upright again below; pairs are taken from the top of each tree down,
and the script fails if any sink then sees an odd count of inverters. ``flow/cts_finish.tcl`` runs it
after the SRAM pins are hung and before timing repair.

The same runs showed 44 clock pins over 150 ps of transition at tt_025C_1v80 on the first routed layout
(sign-off ``clocks``), and 98 drivers over the fanout limit of 16, the worst of them leaf buffers of the
clusters of 30 (up to 21 loads). Three changes followed:

- Clusters of at most 14 registers (``CTS_ARGS``), and SRAM pins and moved registers join only leaves with
  fewer than 16 loads, leaving room for the tree builder's dummy loads.
- An SRAM clock pin more than 150 um from its nearest leaf buffer gets a ``clkbuf_16`` of its own beside
  the pin, driven from that leaf's parent net (8 of 20 pins; ``sram_clock_pins.txt``). The ``u_tw``
  ``clk1`` pin under its macro had hung on a leaf 1,050 um away, whose registers then saw 206 ps.
- With both, a scratch run with placement parasitics had 9 clock pins over 150 ps at tt before the
  registers on trunks were moved to leaves, and those moves took the rest to at most 152 ps.

Routed result
-------------

On the routed layout ``bands_final`` (``runs/route/final.rst``), ``scripts/check_clock_tree.tcl`` with the
flow's extracted parasitics (``make layout-checks``, commit ddb5449):

===================  ==========  ==========  ==========  ==========
clock, corner        min (ns)    max (ns)    spread (ns) limits
===================  ==========  ==========  ==========  ==========
clk_core, slow       2.317       3.010       0.694       3.5, 0.6
clk_core, fast       0.990       1.251       0.261
hclk, slow           0.842       0.875       0.033
hclk, fast           0.347       0.365       0.018
===================  ==========  ==========  ==========  ==========

Insertion delay now meets its limit at the slow corner with 0.49 ns to spare; the spread misses by
0.094 ns. Its latest pins are registers of the forward engine's gated tree, its earliest ``u_out`` output
registers. Sign-off's own clock checks (clock-pin transition at tt within 150 ps, port registers within
3% or 500 ps of the mean) pass in both modes at every corner.
