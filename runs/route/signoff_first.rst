First whole sign-off run: the first routed layout
=================================================

Run: ``signoff run signoff/baq_rc.toml -j 4`` (signoff 1.6d, patience 4) on the first routed layout,
variant ``bands_route`` of commit 27465e3 (``runs/route/final.rst``), in 47 minutes. It was not recorded
(``--record``) and its report was not committed: it judged a layout that the flow no longer makes. What it
found, and what changed because of it:

.. list-table::
   :header-rows: 1
   :widths: 14 46 40

   * - check
     - failure (slowest corner shown where several failed)
     - cause and change
   * - rtl
     - 213 of 4,740 registers differ from the RTL or have no partner, first ``u_fwd.forward.dif_im[0]``
     - Yosys had re-encoded both engines' 2-bit ``shift`` registers as state machines, whose bits took the
       names ``shift[1]`` and ``shift[2]``; the comparison matched them by name to the RTL's binary bits.
       Synthesis now runs with ``-nofsm`` (``flow/config.mk``), and ``signoff --only rtl`` then passed 7 of
       7 items on the floorplan database of the new netlist
   * - slack
     - setup in ``func`` at ss_100C_1v60: -0.672 ns, ``u_lb1_o`` ``dout1[13]`` to its read register, 21
       endpoints
     - the read register stood 560 um from its pin; the current placement fixes each read register at its
       pin
   * - slack
     - removal in ``shift``: -0.955 ns at ss, -0.365 ns at tt, -0.249 ns at ff, ``rst_n`` to
       ``u_core_reset.stage2``, 15 of 349 endpoints
     - with the synchronizer bypassed, ``rst_n`` (input delay -min 0 from the mean clock arrival) reached
       the registers with the latest clocks too early. ``flow/cts_finish.tcl`` puts two ``dlygate4sd3_1``
       (1.17 ns each at ss, 0.42 ns at ff) after the input buffer
   * - clocks
     - clock-pin transition at tt_025C_1v80: 250 ps at ``u_tables.access_wdata[30]``, 44 of 4,806 pins
       over 150 ps
     - leaves of up to 30 registers and SRAM pins up to 1,050 um from their leaf: see ``cts_tree.rst``
   * - electrical
     - slew: 1,690 pins over at ss (worst 1.515 ns at a diode); capacitance: 27 pins, all SRAM ``dout1``
       pins (160 fF against 27.56 fF); fanout: 98 drivers, worst a leaf buffer with 21 loads
     - diodes added after the last repair; read registers far from their pins; clusters of 30. Clusters
       are now 14. A repair with 50% slew and 20% capacitance margin before the diodes, and a repair after
       them, were tried and dropped: both stopped the flow (``flow/antenna_repair.tcl``, ``runs/runs.rst``)
   * - drc
     - 9 ``nwell.2a`` (n-well spacing 1.27 um) at y = 530 um, above the south macros
     - gaps between fixed address drivers and taps left without filler cells, because the placement
       blockages along the SRAM edges (``flow/global_route_settings.tcl``) kept the filler out.
       ``flow/detail_route_settings.tcl`` removes those blockages before detailed routing
   * - lvs
     - VDD in two pieces, the smaller the n-well of ``addr_driver_u_tw_addr1_0236`` at (2804.6, 510.0)
     - the same gaps: the driver's n-well touched no tap
   * - record
     - no row for ``baq_rc`` in ``runs/signoff.csv``
     - the final run is made with ``--record``

Passed: lock, design, size, structure, equiv, crossings, bench, placement, grid, antenna, parasitics,
coverage, corners, constrained, exceptions, sdc, routing, power (137.9 mW), ir, macros, gatesim (24 of
24), mutants, goals. Not applicable: frozen, rebuilt, levels, faults.
