Clock-trunk report of the layout of commit 46b4234
==================================================

Run: ``scripts/report_clock_trunks.tcl`` in ``make own-checks`` of run C (``signoff.rst``), on
``bands_final/6_final.odb`` after the fifth ECO round. The whole report (every segment and via of the 406
trunk nets, one line each) is ``build/checks/clock_trunks/bands_final_6_final.txt`` and is not committed.
Run D (Release 1.3, one ``make signoff`` at commit b2052e1) wrote the same report line for line. Its
summary::

    report_clock_trunks: 406 trunk nets, 2350 trunk segments, 1667 pin access segments and 3908 vias
    (not counted as trunk segments), 645 exceptions, 0 unrouted nets
    report_clock_trunks: FAIL 645 trunk segments off met3 and met4 or off double width and spacing

By kind and layer:

==========  ============  ===============  ========
kind        layer         status           count
==========  ============  ===============  ========
wire        met3          trunk            1,909
wire        met4          trunk            441
via         M3M4_PR       trunk via        614
wire        met1          pin access       846
wire        met2          pin access       821
via         below met3    pin access       3,294
wire        met1          exception        320
wire        met2          exception        325
==========  ============  ===============  ========

The 645 exceptions lie on 237 of the 406 nets; 249 are at most 1 um long, 249 between 1 and 5 um, 118
between 5 and 20 um and 29 longer. Run A of Release 1.2 had 673 after four ECO rounds (341 on met1, 332 on
met2), Release 1.1 775 and Release 1.0 668. Every trunk segment on met3 and met4 has 0.60 um, twice the
default width, in the ``clock_trunk`` rule. Lines of each layer, as the report gives them:

::

    clock    net                                      kind  layer  width_um length_um rule         status     location
    clk_core clk_core                                 wire  met3      0.600      0.23 clock_trunk  trunk      (1637.76 2.08)-(1638.59 2.68)
    clk_core clk_core                                 wire  met3      0.600      2.99 clock_trunk  trunk      (1637.76 20.44)-(1641.35 21.04)
    clk_core clk_core                                 wire  met4      0.600     18.36 clock_trunk  trunk      (1637.76 2.08)-(1638.36 21.04)
    clk_core net30899                                 wire  met4      0.600    341.36 clock_trunk  trunk      (1557.72 776.60)-(1558.32 1118.56)
    clk_core clk_core                                 via   M3M4_PR        -         - clock_trunk  trunk via  (1637.87 2.21)-(1638.25 2.54)
    clk_core delaynet_1_clk_core                      wire  met1      0.140      0.44 clock_trunk  pin access (1640.06 608.02)-(1640.64 608.16)
    clk_core clk_core                                 wire  met2      0.140      0.61 clock_trunk  pin access (1638.22 1.70)-(1638.36 2.45)
    clk_core clknet_0_clk_core_regs                   wire  met1      0.140      3.17 clock_trunk  exception  (1890.76 1119.38)-(1894.08 1119.52)
    clk_core clknet_1_1_0_clk_core_regs               wire  met1      0.140      3.91 clock_trunk  exception  (1918.36 705.94)-(1922.41 706.08)
    clk_core net30899                                 wire  met2      0.140      6.63 clock_trunk  exception  (1558.18 1118.19)-(1558.32 1124.96)
    clk_core net30899                                 wire  met2      0.140      8.84 clock_trunk  exception  (1614.30 143.07)-(1614.44 152.05)
