Timing views with the long-life derates
=======================================

Question
--------

The Liberty views of Release 1.3 held no derate: ``write_timing_model`` sets the constraints' derates aside
while it writes a view (``Sdc::swapDeratingFactors`` in OpenSTA's ``MakeTimingModel``), so a view written
with ``constraints/longlife.tcl`` in force had the same arcs as one written without it. How can a view carry
the long-life derates (5% early and late on every cell and wire delay, 8% more late at ss_100C_1v60 for
aging, 10% more on the SRAMs), and how close does it come to sign-off's timing with ``set_timing_derate``?

Three ways tried
----------------

Each way was judged by the same measure: the worst setup and hold slack from each of the 211 data ports
(``-from`` each input, ``-to`` each output), first under ``set_timing_derate`` with the kit-derived views, as
sign-off times the block, then in the view's session with the derates unset and the derated delays in
place.

1. Library copies with the derates in their ``cell_rise`` and ``cell_fall`` tables, read with
   ``read_liberty -max`` (late) and ``-min`` (early); commit 63f59de. On a placed database with
   global-route parasitics (``3_5_place_dp.odb`` of the release build, ``estimate_parasitics
   -global_routing``) the setup slacks of the AHB inputs came out 14 to 26 ps below those under
   ``set_timing_derate``: a derate scales the delay that the delay calculator gives at the driver pin,
   while a scaled table changes the calculator's driver model, which is not the same on resistive wires.
   The wire derates cannot be carried this way either. Not used.
2. The block's delays written as SDF (``write_sdf``, which writes them without derates), each cell
   (``IOPATH``) and wire (``INTERCONNECT``) delay multiplied by its early and late derate, read back as
   annotated delays with the derates unset; commit a2d0e9f. In a first test on the placed database above,
   a hold time annotated from the SDF file's timing checks came back 19 ps off the library's, so the
   timing checks are left out and stay computed. On the release
   layout, 210 of the 211 ports matched within 0.05 ps, but the hold slack of ``in_ready`` at ss came out
   110 ps above the reference (2.226 against 2.116 ns): ``write_sdf`` gives a cell with two arc sets between
   the same pins (the exclusive-or ``_64766_`` on that path) two ``IOPATH`` lines that a reader cannot tell
   apart, and the second was applied to both. ``make handoff`` stopped on it, as it must.
3. As 2, with the two lines of such a pin pair merged into one that takes the earlier minimum and the later
   maximum of each transition, which times both arc sets pessimistically (``scripts/derate_sdf.py``,
   commit 76c232b). The check in ``flow/corner_views.tcl`` is one-sided: a port whose slack comes out more
   than 1 ps above the reference stops the view, and the largest slack below it is reported. This is the
   way of ``make handoff``.

``scripts/derate_sdf.py --selftest`` derates a small sample with such a pair and an empty transition, and
rejects four unreadable delay lines (``make derate-selftest``, part of ``make ci``). The check in
``corner_views.tcl`` is run on a copy of the reference with one slack 10 ps below the view's, which it must
reject, before each view is written.

Result on the release layout
----------------------------

``make handoff`` in run F (``runs/signoff.rst``), reports ``view_derate_CORNER.txt`` beside the views.
At each corner, 128,493 cell and 142,036 wire delays were derated, 4,851 timing check groups were left to
the library, and 7,240 pairs of arc sets between the same pins were merged.

=================  ======================  ==========================  ============================
corner             derates (early, late)   largest slack above the     largest slack below the
                   cells / SRAMs / wires   reference (limit 1 ps)      reference
=================  ======================  ==========================  ============================
ss_100C_1v60       0.95,1.13 / 0.85,1.23   0.0 ps                      0.0 ps
                   / 0.95,1.05
tt_025C_1v80       0.95,1.05 / 0.85,1.15   0.0 ps                      19.4 ps (``in_ready`` hold)
                   / 0.95,1.05
ff_n40C_1v95       0.95,1.05 / 0.85,1.15   0.0 ps                      20.4 ps (``in_ready`` hold)
                   / 0.95,1.05
=================  ======================  ==========================  ============================

At every corner every other port came within 0.5 ps of the reference. Lines of the ss report::

    port                                     derate_setup derate_hold view_setup  view_hold
    in:haddr[0]                                6.950486   1.216492   6.950480   1.216489
    out:in_ready                               1.344377   2.115463   1.344388   2.115461
    out:out_valid                              3.165321   1.762582   3.165325   1.762581

What the derates add
--------------------

``scripts/compare_views.py`` (commit dfc57e0, removed from the tree after Release 1.7) compares two
views arc by arc. The view written at ss_100C_1v60 on run F's
layout and SPEF by ``flow/corner_views.tcl`` of commit c50c132 (without derates) against run F's hand-off
view (the middle value of each arc's table, ns)::

    631 arcs in both views; change of each arc's middle value, second minus first (ns)
    timing_type            table             arcs   median    least greatest
    hold_rising            fall_constraint    104    0.154    0.086    0.486
    hold_rising            rise_constraint    105    0.149    0.083    0.503
    rising_edge            cell_fall          102    0.556    0.231    0.973
    rising_edge            cell_rise          102    0.492    0.208    0.962
    setup_rising           fall_constraint    104    0.332    0.061    0.773
    setup_rising           rise_constraint    106    0.320    0.064    0.746
    clock tree path arcs (ns): first, second
    clk_core  max_clock_tree_path  cell_rise     3.008    3.380
    clk_core  min_clock_tree_path  cell_rise     2.414    2.293
    hclk      max_clock_tree_path  cell_rise     0.603    0.679
    hclk      min_clock_tree_path  cell_rise     0.550    0.522

At ss the derates add a median 0.49 to 0.56 ns to the clock-to-output arcs and 0.32 ns to the setup
constraints: the margin that the views of Release 1.3 left out. (``compare_views.py`` fails on a view cut
short: run once on the first 3,000 bytes of a view, exit 1, ``FAIL a group is not closed``.)

Not run
-------

The views were not read back into a chip-level timing run; sign-off does not time the views.
