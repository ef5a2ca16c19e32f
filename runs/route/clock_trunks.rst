Clock-trunk report of Release 1.7, run I, Release 1.6 and Release 1.5
=====================================================================

Release 1.7 (run N, ``make signoff`` at commit e8bd577, ``../signoff.rst``), with the trunks routed by
themselves on met3 and met4, width patches on the held trunk wires, and each ECO round's antenna repair in
sessions of its own: ``scripts/report_clock_trunks.tcl`` in ``make own-checks`` on
``bands_final/6_final.odb``, the database that sign-off passed. The whole report (every segment and via
of the 405 trunk nets, one line each) is ``build/checks/clock_trunks/bands_final_6_final.txt`` and is not
committed. Its summary::

    report_clock_trunks: 405 trunk nets, 4015 trunk segments, 426 pin access segments and 3683 vias (not
      counted as trunk segments), 0 exceptions, 0 unrouted nets
    report_clock_trunks: PASS every trunk segment on met3 or met4 at double width and spacing

By kind and layer (counted from the report's lines):

==========  ============  ===============  ========
kind        layer         status           count
==========  ============  ===============  ========
wire        met3          trunk            3,522
wire        met4          trunk            493
via         M3M4_PR       trunk via        803
wire        met1          pin access       413
wire        met2          pin access       13
via         below met3    pin access       2,880
==========  ============  ===============  ========

Every one of the 4,015 trunk segments is 0.600 um wide, in the ``clock_trunk`` rule. A few lines of each
layer, with the spacing between columns narrowed (columns: clock, net, kind, layer, width in um, length
in um, rule, status, location in um)::

    clk_core net30899   wire  met3   0.600   25.76  clock_trunk  trunk       (1631.32 24.52)-(1657.68 25.12)
    hclk     hclk       wire  met3   0.600    0.23  clock_trunk  trunk       (1629.48 22.65)-(1630.31 23.25)
    clk_core net30899   wire  met4   0.600   30.60  clock_trunk  trunk       (1556.80 776.60)-(1557.40 807.80)
    hclk     hclk       wire  met4   0.600   21.08  clock_trunk  trunk       (1627.64 1.40)-(1628.24 23.08)
    clk_core net30899   via   M3M4_PR   -       -   clock_trunk  trunk via   (1556.91 776.74)-(1557.29 777.07)
    clk_core net30909   wire  met1   0.140    1.38  clock_trunk  pin access  (361.72 544.78)-(363.24 544.92)
    clk_core net30942   wire  met2   0.140    1.36  clock_trunk  pin access  (684.18 777.00)-(684.32 778.50)
    clk_core net30899   via   M2M3_PR   -       -   clock_trunk  pin access  (1657.44 23.11)-(1657.78 23.48)

The report lists 405 trunk nets and leaves out 418 leaf nets. Its last line::

    405 trunk nets (418 leaf nets not listed): 4015 trunk segments, 426 pin access segments, 3683 vias,
      0 exceptions, 0 unrouted nets

Run I (``make signoff`` at commit 5352b0a, not a release: sign-off fails on met3 spacing,
``../signoff.rst``), with the trunks routed by themselves on met3 and met4 (``trunk_route.rst``), on
``bands_final/6_final.odb``::

    report_clock_trunks: 405 trunk nets, 4021 trunk segments, 428 pin access segments and 3677 vias (not
      counted as trunk segments), 2 exceptions, 0 unrouted nets
    report_clock_trunks: exception net31073 met1 (1333.70 586.94)-(1335.45 587.08): on met1
    report_clock_trunks: exception net31073 met1 (1335.31 586.94)-(1337.90 587.08): on met1

After its detailed route and antenna rounds the same report gave 0 exceptions (4,028 trunk segments, 426
pin access segments, 3,679 vias); ECO round 1 routed ``net31073`` again with met1 to met4.

Release 1.6 (run H, ``make signoff`` at commit b83bd2d): ``scripts/report_clock_trunks.tcl`` in ``make
own-checks`` on ``bands_final/6_final.odb``::

    report_clock_trunks: 405 trunk nets, 2388 trunk segments, 1376 pin access segments and 3361 vias
    (not counted as trunk segments), 233 exceptions, 0 unrouted nets
    report_clock_trunks: FAIL 233 trunk segments off met3 and met4 or off double width and spacing

The 233 exceptions (85 on met1, 148 on met2) lie on 68 nets; 78 are at most 1 um long, 73 between 1 and
5 um, 75 between 5 and 20 um and 7 longer. Their lines are those of run G's report on its
``5_2_route.odb``, line for line: with the trunk wires held, no ECO round of run H changed a trunk wire
(the same report on run H's database after each of the five rounds: 233 each time).

Release 1.5 (run G, the release run at commit e6478ff), on ``bands_final/6_final.odb`` after the fifth ECO
round. The whole report
(every segment and via of the 405 trunk nets, one line each) is
``build/checks/clock_trunks/bands_final_6_final.txt`` and is not committed. Its summary::

    report_clock_trunks: 405 trunk nets, 2394 trunk segments, 1406 pin access segments and 3493 vias
    (not counted as trunk segments), 407 exceptions, 0 unrouted nets
    report_clock_trunks: FAIL 407 trunk segments off met3 and met4 or off double width and spacing

By kind and layer:

==========  ============  ===============  ========
kind        layer         status           count
==========  ============  ===============  ========
wire        met3          trunk            1,949
wire        met4          trunk            445
via         M3M4_PR       trunk via        624
wire        met1          pin access       811
wire        met2          pin access       595
via         below met3    pin access       2,869
wire        met1          exception        151
wire        met2          exception        256
==========  ============  ===============  ========

The 407 exceptions lie on 72 of the 405 nets; 122 are at most 1 um long, 132 between 1 and 5 um, 117
between 5 and 20 um and 36 longer. Ten lie on the 322 two-pin nets between a delay buffer of the tree's
balance and the clock buffer it feeds, which ``flow/trunk_cells.tcl`` places pin against pin. Every trunk
segment on met3 and met4 has 0.60 um, twice the default width, in the ``clock_trunk`` rule.

The same report on the databases of run G between stages (the same script with ``CHECK_ODB`` set to a copy
of each database):

=================================================  ===========  ======  ======
database of run G                                  exceptions   met1    met2
=================================================  ===========  ======  ======
``5_2_route.odb``, after the detailed route        233          85      148
after ECO round 1 and its trunk reroute            393          143     250
after round 2                                      404          149     255
after round 3                                      400          147     253
after round 4                                      407          151     256
after round 5 (``6_final.odb`` the same)           407          151     256
=================================================  ===========  ======  ======

Earlier layouts: 645 after five ECO rounds on Releases 1.3 and 1.4 (320 on met1, 325 on met2, on 237 of
406 nets; 544 after their detailed route), 673 on Release 1.2, 775 on Release 1.1 and 668 on Release 1.0.

Lines of each layer, as the report gives them:

::

    clock    net                                      kind  layer  width_um length_um rule         status     location
    clk_core clk_core                                 wire  met3      0.600     17.25 clock_trunk  trunk      (1637.99 6.16)-(1655.84 6.76)
    hclk     hclk                                     wire  met3      0.600      0.23 clock_trunk  trunk      (1627.64 2.08)-(1628.47 2.68)
    clk_core clk_core                                 wire  met4      0.600     14.28 clock_trunk  trunk      (1655.24 6.16)-(1655.84 21.04)
    clk_core clk_core                                 via   M3M4_PR        -         - clock_trunk  trunk via  (1655.35 6.29)-(1655.73 6.62)
    clk_core delaynet_1_clk_core                      wire  met1      0.140      2.23 clock_trunk  pin access (1638.22 608.02)-(1640.59 608.16)
    clk_core clk_core                                 wire  met2      0.140      4.69 clock_trunk  pin access (1638.22 1.70)-(1638.36 6.53)
    clk_core net30899                                 wire  met1      0.140      6.44 clock_trunk  exception  (1624.88 23.22)-(1631.46 23.36)
    clk_core clknet_2_0_0_clk_core_regs               wire  met1      0.140      3.63 clock_trunk  exception  (862.66 1036.76)-(866.43 1036.90)
    clk_core net30899                                 wire  met2      0.140      0.51 clock_trunk  exception  (1624.88 22.71)-(1625.02 23.36)
    clk_core clknet_2_1_0_clk_core_regs               wire  met2      0.140    102.00 clock_trunk  exception  (830.46 1251.47)-(830.60 1353.61)
