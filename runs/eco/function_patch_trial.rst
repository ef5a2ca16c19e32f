Revision 2 functional patch on Release 1.7
==========================================

Run: the scripts of commit 99ad5dd on copies of Release 1.7's run N (commit e8bd577), in the flow variant
``bands_rev2`` at 8 threads. ``eco/cones.py`` compared Release 1.7's synthesized netlist with the netlist
of the revision 2 RTL synthesized by the same script. ``eco/function_patch.tcl`` then patched
``bands_final/6_final.odb`` and wrote ``5_route.odb``. ``eco/compare_start.tcl`` compared the result with
``6_final.odb``, and ``eco/quick_timing.tcl`` timed it from the parasitics of ``flow/eco_extract.tcl``.
Antenna repair, the repair round, fill, the final extraction and sign-off were not run.

Changed registers
-----------------

The proof compared 8,593 points (register data, reset and enable inputs, SRAM inputs, clock gate enables and
output ports) over 5,592 cone inputs matched by name. ABC's ``fraig`` proved 8,571 of them equal, and
``iprove`` decided the other 22 one at a time: four ``u_recon.partial_*_low`` bits equal, 18 different.
The 72 registers that Yosys names by number alone (``_95664_`` in Release 1.7, ``_96276_`` in revision 2)
were paired in the order of their numbers, and every pair was proved equal.

.. list-table::
   :header-rows: 1
   :widths: 40 12 16 16

   * - register
     - pin
     - cone cells
     - cone inputs
   * - ``u_tables.drop_count[15:0]``
     - D
     - 36 to 45 each
     - 18 each
   * - ``u_ahb.hrdata[0]``
     - D
     - 19
     - 23
   * - ``u_ahb.hrdata[1]``
     - D
     - 18
     - 22

The enable pins of ``hrdata[1:0]`` were proved unchanged and keep their net, which serves all 32 bits.
The union of the cones is 107 cells with 45 cone inputs.

Patch
-----

.. list-table::
   :header-rows: 1
   :widths: 50 50

   * - figure
     - value
   * - registers of the new netlist found by name in the database
     - 4,839 of 4,839
   * - cells added
     - 107 (``eco_rev2_*``), no tie cell
   * - cells swept
     - 65 (61 gates, 4 ``buf_2`` repair buffers), no antenna diode
   * - start cells moved or resized
     - 0 (``eco/compare_start.tcl``)
   * - nets routed
     - 169 (107 new, 62 whose pins changed)
   * - nets whose wire changed beyond those
     - 51, three of them clock leaf nets, no trunk net
   * - router markers
     - 388, 275, 285, then 0
   * - time
     - 56 s proof, 3 min 46 s patch and route, 16 s comparison

``hdr_error`` and ``len_error`` keep their buffering. Their cone inputs joined the nets that the swept gates
read behind the existing buffers: ``net30141`` behind ``place30142`` (``buf_12``) and ``net30116`` behind
``place30117`` (``buf_2``), each about 88 um from the ``drop_count`` registers.

Quick timing
------------

These figures come from the flow's extraction (``flow/eco_extract.tcl``) and the flow's corners, not from
sign-off, and the patch's new cells are not yet sized.

.. list-table::
   :header-rows: 1
   :widths: 40 20 40

   * - figure
     - value
     - where
   * - worst setup
     - +0.08 ns
     - ss, ``u_fwd.forward.sum_im[15]``, outside the patch
   * - worst hold
     - +0.05 ns
     - ff, ``u_fwd.exp_sum[3]`` scan input, outside the patch
   * - worst setup through the patch
     - +0.42 ns
     - ss, ``len_error`` to ``drop_count[14]``
   * - worst hold through the patch
     - +0.34 ns
     - ff, ``haddr[3]`` to ``hrdata[1]``
   * - slew over 0.75 ns
     - 26 pins, worst 1.33 ns
     - 14 on new cells, worst on the ``hrdata[1]`` cone
   * - fanout over 16
     - 1 (23)
     - ``clkbuf_5_12_0_clk_core_regs``, a clock tree cell that the patch did not touch

The slew faults sit on the unsized copies of the cones and the nets they drive; the plan leaves them to
the repair round with extracted parasitics, which was not run here. The fanout figure of Release 1.7 was not read with this script, so whether it
predates the patch is not checked here.

Stops seen
----------

.. list-table::
   :header-rows: 1
   :widths: 35 65

   * - input
     - result
   * - ``tests/cases/eco/rev2_enable.patch``, synthesized in a copy of the tree (1 min 30 s)
     - ``[ERROR FLW-0941] function_patch: register u_tables.drop_count[0]$_DFFE_PN0P_ of the new netlist has
       no instance of that name in the database (16 such registers)``, 4 s after the start
   * - Release 1.7's netlist given as both netlists
     - ``cones: ERROR no register of the new netlist differs from the old one: nothing to patch``
   * - the result with ``drop_count[3]`` moved by a site (``tests/checks/eco_moved_cell.tcl``)
     - ``[ERROR FLW-0951] compare_start: 1 start cells moved``
