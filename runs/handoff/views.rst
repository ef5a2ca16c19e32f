Hand-off views of Release 1.7, of revision 2 and on the previous layout
=======================================================================

Release 1.7: the SDC read alone
-------------------------------

Run: ``scripts/time_handoff_views.tcl`` in ``sta``, one session for each corner and mode, on the views
that ``make handoff`` wrote in run N (Release 1.7, commit e8bd577, ``../signoff.rst``) and with the
long-life views of ``build/grade``, as the chip would read them::

    VIEW_DIR=build/handoff GRADE_DIR=build/grade CORNER=ss_100C_1v60 MODE=func \
      sta -no_init -no_splash -exit scripts/time_handoff_views.tcl

Each session reads only that corner's cell and SRAM views, ``baq_rc.v``, that corner's SPEF and the
mode's SDC, with ``SIGNOFF_CORNER`` set to the corner, and took about 20 s. The SPEF leaves 558 drivers
unannotated at every corner: 7 x 32 data outputs of SRAM port 0 and 284 cell outputs, none of which has
a load (the tree's dummy loads among them), 49 tie cells, and ``htrans[0]``. Worst slack in ns, against
sign-off's ``slack`` items on the same layout:

==============  ====================  ====================  ====================
check, mode     ss_100C_1v60          tt_025C_1v80          ff_n40C_1v95
==============  ====================  ====================  ====================
setup, func     +0.082 (+0.077)       +2.775 (+2.785)       +3.839 (+3.850)
hold, func      +0.361 (+0.364)       +0.197 (+0.195)       +0.091 (+0.090)
setup, shift    +17.660 (+17.659)     +18.694 (+18.693)     +19.051 (+19.049)
hold, shift     +0.361 (+0.364)       +0.197 (+0.195)       +0.091 (+0.090)
==============  ====================  ====================  ====================

Sign-off's figure is in brackets. The views read alone come within 11 ps of sign-off in every case; at
ss_100C_1v60, where the SDC's reference pins were chosen, setup reads 5 ps above sign-off's on the same
endpoint (``u_fwd.forward.sum_im[15]``). At tt_025C_1v80 and ff_n40C_1v95 the worst setup endpoint is
``u_out.queue_data[3][23]`` (sign-off: ``u_out.queue_data[3][23]`` at tt and ``[2][3]`` at ff). Which
paths make the differences was not traced.

``make time-handoff-views`` now runs these sessions. Run once more on the same views and long-life folder of
run N, read in place from its build folder (``VIEWS_DIR`` and ``VIEWS_GRADE``), it gave every figure of the
table again, in 76 s for all six sessions.

Revision 2: the SDC read alone
------------------------------

Run: ``make time-handoff-views`` with ``VIEWS_DIR`` and ``VIEWS_GRADE`` naming copies of the views that
``make handoff`` wrote for run R (``bands_rev2``, revision 2) and of its long-life folder, in 92 s for the
six sessions, exit status 0. The SPEF leaves 558 drivers unannotated at every corner, as in run N. Worst
slack in ns, against sign-off's ``slack`` items on run R's layout:

==============  ====================  ====================  ====================
check, mode     ss_100C_1v60          tt_025C_1v80          ff_n40C_1v95
==============  ====================  ====================  ====================
setup, func     +0.083 (+0.078)       +2.776 (+2.785)       +3.840 (+3.850)
hold, func      +0.364 (+0.366)       +0.201 (+0.201)       +0.094 (+0.094)
setup, shift    +17.660 (+17.659)     +18.694 (+18.693)     +19.051 (+19.049)
hold, shift     +0.364 (+0.366)       +0.201 (+0.201)       +0.094 (+0.094)
==============  ====================  ====================  ====================

Sign-off's figure is in brackets. The views read alone come within 11 ps of sign-off in every case, the
largest difference being setup at ff_n40C_1v95 (10 ps below). At ss_100C_1v60 setup reads 5 ps above
sign-off's on the same endpoint (``u_fwd.forward.sum_im[15]``), as on run N. Which paths make the
differences was not traced.

The views of run R differ from those of run N as ``doc/integration.rst`` (*Revisions*) lists. The LEF is
the same but for the comment that names the layout. The SDC files are the same but for that comment and
the two reference pins of the port delays. The Liberty views have the same pins and arcs with other
values, compared arc by arc.

The previous layout, bands_s3
-----------------------------

Run: ``make handoff ROUTE_VARIANT=bands_s3 HANDOFF_DIR=$PWD/build/handoff_test``, on the routed layout
``bands_s3`` (the layout of the whole sign-off run recorded in ``signoff.rst``), in 6 minutes at two threads
(the first attempt, on a loaded machine, took 25). It tried the new abstract, the stand-alone SDC of each
mode and the marked Liberty views before the layout ``bands_final`` is rebuilt. The views are written again
from ``bands_final`` when it is ready.

Abstract and keep-out
---------------------

The abstract that ``write_abstract_lef -bloat_occupied_layers`` writes obstructs every layer over the whole
block, the keep-out included, which leaves the chip no room for its aging monitor. ``check_lef.py`` fails on
that abstract (the one of the previous hand-off)::

    check_lef: FAIL keepout_obs      6 obstructions below met4 in the keep-out, first nwell 0 0 3165.26 2268.48

``flow/block_views.tcl`` now cuts the keep-out out of every obstruction and adds the block's own shapes on
met4 and above inside it, found in the database. It stops if it finds a cell or a shape below met4 there::

    block_views: met4 has 23 shapes of the block inside the keep-out
    block_views: via4 has 483 shapes of the block inside the keep-out
    block_views: met5 has 42 shapes of the block inside the keep-out
    check_lef: PASS keepout_obs      0 obstructions below met4 in the keep-out
    check_lef: PASS pins             0 pins off their edge or in the keep-out; signal pins by edge: east 51, south 127, west 35

The check failed on each copy with one fault that its self-test writes under ``build/handoff_work/bad_lef``
(a met2 obstruction in the keep-out, and ``in_data[0]`` moved 5 um off the west edge). ``lef.rst`` shows the
lines of the new abstract.

The GDS agrees: inside the keep-out it holds only met4 (71/20), via4 (71/44) and met5 (72/20, and the pin
shapes on 72/16), the outline (235/4), and one box on 14/0, the keep-out's placement blockage as the flow
streams it.
This was counted with KLayout over every shape of the hierarchy that touches the keep-out.

Constraints
-----------

The project's SDC sources the sign-off tool's ``sdc.tcl`` for its port reference pins, and its shared file
and derates by path, so it cannot be handed off as it is. ``scripts/check_sdc.py`` fails on all three files
of ``constraints/``. ``flow/corner_views.tcl`` now writes each mode's constraints as read at ss_100C_1v60,
with the reference pins resolved, and writes the long-life derates out in full in place of the corner's
fixed values. The shift mode is read in a session of its own. Both files pass the check, which failed on its
two self-test copies (a ``source`` of a platform file, and a kit path).

Read alone in OpenSTA (``sta``) with the hand-off netlist and SPEF at ss_100C_1v60, the SDC files gave
sign-off's figures once the netlist held the antenna diodes:

.. list-table::
   :header-rows: 1
   :widths: 34 22 22 22

   * - figure at ss_100C_1v60
     - flow's ``6_final.v``
     - netlist with diodes
     - sign-off
   * - setup slack, ``func``
     - -0.50 ns
     - -0.66 ns
     - -0.660 ns
   * - hold slack, ``func``
     - 0.37 ns
     - 0.37 ns
     - 0.374 ns
   * - setup slack, ``shift``
     - 15.31 ns
     - 15.06 ns
     - 15.053 ns
   * - SPEF lines naming no instance or net
     - 24,361
     - 0
     - -

The flow's ``6_final.v`` leaves out every physical-only master, the 5,656 antenna diodes among them, whose
pins load nets of the SPEF. ``block_views.tcl`` now writes ``baq_rc.v`` from the database with the diodes
and without taps, decaps and fill.

At the other corners the files, written at ss_100C_1v60, keep the reference pins chosen there, while
sign-off chooses them at each corner. Setup came out slightly above sign-off's; which paths differ was not
traced:

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - figure, netlist with diodes
     - SDC read alone
     - sign-off
   * - setup slack, ``func``, tt_025C_1v80
     - 2.86 ns
     - 2.836 ns
   * - setup slack, ``func``, ff_n40C_1v95
     - 3.84 ns
     - 3.811 ns
   * - hold slack, ``func``, tt_025C_1v80 and ff_n40C_1v95
     - 0.20 and 0.09 ns
     - 0.200 and 0.093 ns
   * - setup slack, ``shift``, tt_025C_1v80 and ff_n40C_1v95
     - 17.37 and 18.25 ns
     - 17.368 and 18.246 ns

Liberty views
-------------

Each view now begins with a comment that marks its SRAM figures as estimates, and its ``comment`` attribute
says so too. A view written at ss_100C_1v60 with the derates unset was the same as the hand-off view, arc for
arc: ``write_timing_model`` leaves ``set_timing_derate`` out. The views therefore carry no long-life margin,
which ``doc/integration.rst`` tells the chip.

Not run
-------

LVS of the new netlist against the GDS, and sign-off on the views, were not run. The IR drop of ``bands_s3``
was not measured, since sign-off's ``ir`` could not run on it.
