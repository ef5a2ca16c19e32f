Whole sign-off run on the routed layout
=======================================

Run: ``signoff run signoff/baq_rc.toml -j 10 --record`` (signoff 1.6d, patience 4) at commit 1515663, on
``bands_final`` (``runs/route/final.rst``), both modes (``func``, ``shift``) at ss_100C_1v60,
tt_025C_1v80 and ff_n40C_1v95, in 56 minutes. Its figures are in ``runs/signoff.csv``. The report
itself is in ``build/signoff/baq_rc`` and is not committed; what follows is copied from its summary.

Verdict::

    SIGNOFF FAIL baq_rc (not signed off): 24 passed; failed: grid, antenna, ir, slack, electrical; not applicable: frozen, rebuilt, levels, faults, record

Checks
------

Passed: lock, design, bench (16 of 16 items), coverage, mutants, gatesim (24 of 24, the final netlist
included), size, equiv, rtl (7 of 7; 344 of 15,149 compare points rest on random cycles), structure,
crossings, placement, macros, routing (0 router markers), power, drc (0 violations), lvs (11 of 11; the
SRAMs are black boxes), corners, parasitics, clocks (16 of 16), sdc, constrained, exceptions, goals.
Failed: grid (6 of 7), antenna (0 of 1), slack (47 of 48), electrical (3 of 19). Could not run: ir.
Not applicable: frozen, rebuilt, levels, faults, record (the run wrote the record's first rows).

``signoff/pending`` was written after the run, from its failures; a run with it in place reports those
items as open.

Failing items by class
----------------------

Every failing item stands in ``signoff/pending`` with its reason.

- Timing: setup in ``func`` at ss_100C_1v60, -0.660 ns on 12 of 12,827 endpoints (TNS -2.616 ns). The
  five worst are the table read from ``u_tables.access_addr[4]`` through the register-file read mux to
  ``u_bridge.rdata_hold``, across the die in one cycle behind four wire repeaters.
- Electrical: slew over 0.75 ns on 600 pins at ss (3 at tt), 406 of them antenna diodes, 45 SRAM
  ``din0`` pins (up to 1.196 ns) and one SRAM address pin (``u_lb0_o`` ``addr1[8]``, 0.060 ns against
  0.04 ns); capacitance on 16 SRAM data outputs at ss (12 at tt, 10 at ff), ``u_rep_e`` ``dout0[12]``
  131.4 fF against 27.56 fF; fanout over 16 on 3 clock tree drivers (20 and 18 loads).
- Antennas: 10 nets after the flow's last repair round, SRAM ``din0`` inputs on met4 and ``p1_rdata``
  scan inputs on met1.
- Supply connection: 1,432 supply pins of the 358 dont-touch cells on no net (grid), and with them the
  IR-drop analysis, which cannot count those cells' current (ir could not run).

Timing
------

Worst slack in ns, each corner timed alone with extracted parasitics (the kit's max, nominal and min
rules), the long-life views and derates, clocks propagated:

=================  ==============  ==============  ==============  ==============
corner             setup func      hold func       setup shift     hold shift
=================  ==============  ==============  ==============  ==============
ss_100C_1v60       -0.660          +0.374          +15.053         +0.374
tt_025C_1v80       +2.836          +0.200          +17.368         +0.200
ff_n40C_1v95       +3.811          +0.093          +18.246         +0.093
=================  ==============  ==============  ==============  ==============

Hold includes removal: the shift-mode removal from ``rst_n``, which missed by 0.955 ns on the first
routed layout, now meets. Sign-off's clock figures: latency 2.805 ns and skew 0.717 ns (its own measure
at the registers), port skew 0.444 ns, clock-pin transition 126 ps. Power at the workload 137.1 mW.
Outline: core 3,145.02 x 2,246.72 um, die 3,165.26 x 2,268.48 um; 69,404 placed cells (no fill, decap or
tap), 532,847 um2 of cell area, 47.4% of the core with taps and macros.
