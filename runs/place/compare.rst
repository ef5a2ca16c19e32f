Placement: the two macro arrangements
=====================================

Both arrangements were taken from the synthesized netlist (52,739 cells, ten SRAMs) through floorplan,
macro placement, pins, taps, power grid, address drivers and read registers, scan replacement, global
placement, scan stitching, repair and detailed placement, side by side at four threads each
(``make flow-place``, which then ran ``flow-place-grid`` and ``flow-place-bands``). Each was then measured by
``flow/report_place.tcl`` on ``3_6_place_repair_timing.odb``: setup slack at ss_100C_1v60 with
``constraints/baq_rc_func.sdc`` and ``constraints/longlife.tcl`` (scan flops, clock gates, OCV, aging and
uncertainty), placement parasitics and ideal clocks, and a global route of five rerouting rounds with the
layer settings of ``flow/fastroute.tcl``. ``scripts/check_floorplan.tcl`` passed on both databases.

The arrangements
----------------

Both put the ingress buffer and the replica pair in the west column, the six line-buffer macros in the
two centre columns and leave the northeast slot to the keep-out.

- ``grid`` has three macro rows with a band of logic between each pair. The middle row holds ``u_rep_e``,
  ``u_lb1_e``, ``u_lb1_o`` and the twiddle macro ``u_tw``, so the two engines sit in different bands.
- ``bands`` puts the two upper macro rows one channel apart at the north edge and the twiddle macro in the
  southeast, which leaves one band 708 um high between the south row and the upper rows for both engines,
  ``recon`` and the output stage.

Figures
-------

From ``python3 flow/compare.py build/flow/reports/sky130hd/baq_rc/{grid,bands}/figures.json`` (``make
flow-compare``):

.. list-table::
   :header-rows: 1

   * - figure
     - grid
     - bands
   * - core (um)
     - 3143 x 2247
     - 3143 x 2247
   * - utilization, plan / placed without taps (%)
     - 44.0 / 45.8
     - 44.0 / 45.8
   * - standard cells
     - 61,155
     - 61,453
   * - cell area (um2)
     - 479,567
     - 478,919
   * - HPWL (m)
     - 2.902
     - 2.949
   * - global route wire length (m)
     - 4.487
     - 4.347
   * - global route usage (%)
     - 20.6
     - 19.9
   * - global route overflow
     - 10,480
     - 75
   * - clk_core WNS (ns)
     - -0.030
     - -0.032
   * - clk_core TNS (ns)
     - -0.05
     - -0.05
   * - clk_core failing endpoints
     - 4
     - 2
   * - hclk WNS (ns)
     - 4.142
     - 3.732
   * - hclk TNS (ns)
     - 0.00
     - 0.00
   * - hclk failing endpoints
     - 0
     - 0

Both meet the placement limits of -0.62 ns on clk_core and -1.0 ns on hclk by a wide margin.

Result
------

``bands`` is kept, and ``flow/config.mk`` names it as the default arrangement. The ``grid`` arrangement
(``flow/arrangement_grid.tcl``), ``flow/compare.py`` and its target ``flow-compare`` were removed from the
tree after Release 1.7, so that the tree holds one flow; commit cec32cb holds them as this comparison ran
them. The timing of the two
is the same at this stage, so routability decides. In ``grid`` the router could not cross the middle macro
row: 9,100 of its 10,480 overflows lie in routing cells over ``u_lb1_e`` and ``u_lb1_o`` and 900 more in
the channels beside them, most of it on met2 (``congestion.txt``). Every line buffer serves ``recon``,
both engines and the output stage, and with the engines in different bands that traffic has to pass the
middle row through 97 um channels. ``bands`` keeps it inside one band; its overflow is 75 and its routed
wire length 3% shorter. Its HPWL is
1.6% longer, because the upper line buffers read out on their north edges, one macro height further from
the band.

The picture of the placed ``bands`` design is ``baq_rc_place.png``: cells are coloured by unit (forward
engine blue, inverse engine red, ``recon`` green, output stage olive, read registers orange at the macro
edges).

What limits timing
------------------

At placement every clk_core path within 0.35 ns of failing is a multiplication done in one cycle
(``bands_worst_clk_core.txt``):

.. list-table::
   :header-rows: 1

   * - start
     - end
     - cells (buffers)
     - slack (ns)
   * - ``u_recon.lookup_factor``
     - ``u_recon.partial_i_low``, ``partial_i_high`` (``lookup_level_i * factor_low``, 15 x 9 bits)
     - 30 to 38 (10 to 14)
     - -0.032
   * - ``u_fwd.forward.u_cmul_sum.w_dif_1``
     - ``u_fwd.forward.u_cmul_sum.k2`` (``x_re_1 * w_dif_1``, 17 x 18 bits)
     - 34 to 38 (7 to 8)
     - 0.156
   * - ``u_inv.inverse.u_cmul.x_sum_1``
     - ``u_inv.inverse.u_cmul.k1`` (``w_re_1 * x_sum_1``)
     - 36 (11)
     - 0.261

Their depth is set by the RTL, about 25 logic cells between two registers. The worst one is also long
(1,016 um from start to end) because ``lookup_factor`` feeds all four ``recon`` multipliers, which the
placer spread on both sides of the forward engine. The slowest hclk path, from ``haddr`` to
``u_ahb.hrdata``, has 3.7 ns of slack.

Changes on the way
------------------

The first run of ``grid`` went through with the hooks as first written. Its figures, against the final
run:

.. list-table::
   :header-rows: 1

   * - grid
     - first run
     - final
   * - clk_core WNS (ns)
     - -0.067
     - -0.030
   * - read registers more than 50 um from their macro pin
     - 254 of 416, up to 2,260 um (after global placement)
     - none, farthest 33 um
   * - worst transition at an SRAM address pin, ss (ns)
     - 0.130 (after global placement)
     - 0.038
   * - fanout of the scan_en net
     - 4,807, unbuffered
     - buffered by repair

The fixes, in the order they were found:

- ``scan_replace`` maps enable and reset flops to the Q_N twins (``sedfxbp_1``, ``sdfrbp_1``);
  ``flow/scan_replace.tcl`` swaps the 3,024 whose Q_N is unused for ``sedfxtp_1`` and ``sdfrtp_1``, about
  8,000 um2 less. It also connects scan enable and then releases the case analysis on ``scan_en`` and
  ``test_mode`` for the flow, since repair ignored the 4,807-pin enable net while it was constant.
- ``buf_16`` at the address pins gave 0.062 to 0.130 ns at ss after global placement, where the views
  allow 0.04 ns. The views measure transitions from 10% to 90%, the cells from 20% to 80%, so the limit is
  0.030 ns in cell terms, and only ``clkinv_16`` with a sharp input reaches it. ``flow/address_drivers.tcl``
  now puts ``buf_8``, ``clkinv_16`` and ``clkinv_16`` at each pin; with ``buf_4`` and ``clkinv_8`` in front
  of the last stage the worst pin was 0.0404 ns. The first stage must stay free of dont_touch, or repair
  stops::

      [WARNING ODB-1211] InsertBufferBeforeLoads: Load pin 'addr_buffer_u_lb2_o_addr1_8/A' is dont_touch.
      [ERROR RSZ-3006] Failed to insert buffer before loads for net u_lb2_o.read_row\[8\]

- With free placement the read registers sat with their readers. ``flow/read_registers.tcl`` fixes each
  at its ``dout`` pin for global placement, and ``flow/after_global_place.tcl`` releases them before
  repair. Kept fixed through repair, registers that repair had resized overlapped taps and each other
  (141 overlaps), and detailed placement stopped (DPL-0033).
- Inserting the scan port buffers in the global placement step stopped with EST-0104 (inconsistent
  parasitics state), so stitching moved to the start of the repair step.
- The first congestion estimate of ``grid`` ran the router's 50 rerouting rounds for 25 minutes, and a
  later one stopped with ``[ERROR GRT-0229] Vertical edge usage exceeds the maximum allowed. (30, 14)
  usage=65535`` at the routing cell below the south edge of ``u_rep_o``. The router counts a routing cell
  (6.9 um) that a macro partly covers as blocked, so the pins of cells placed in the rest of it cannot be
  reached. The macros now sit on that grid in x (a 512x32 macro is 99 cells wide, and the channels are
  96.6 um, 14 cells), and ``flow/tapcell.tcl`` leaves no rows in the partly covered cells along the top
  and bottom edges. The error has not come back, and the estimate is now capped at five rounds.
- ``repair_timing`` after detailed placement used ``probec_p_8`` as a buffer, as that step does not apply
  the platform's DONT_USE_CELLS; ``flow/place_settings.tcl`` now does.

Not checked here
----------------

Hold, the clock tree, routed timing and the shift mode were not judged at this stage. The congestion
figures are global-route estimates after five rounds. The SRAM timing rests on views scaled from the
kit's typical view, so every slack that passes through a macro is an estimate.
