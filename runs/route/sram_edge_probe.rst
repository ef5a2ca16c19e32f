SRAM top edges and the global router: probe routes on the floorplan
====================================================================

Question
--------

On the layout of commit 7c886cb every SRAM pin fault of the electrical check was at a pin on a macro's top
edge: ``u_lb0_e din0[3]`` (0.99 ns), the address pins ``u_lb0_e addr0[0]``, ``u_rep_e addr1[7]`` and
``u_lb0_o addr1[7]``/``addr0[0]``, and the data outputs ``u_lb1_e dout1[19]``/``dout1[20]`` and
``u_rep_e dout0[2]``/``dout0[26]`` (capacitance). Each is driven or loaded from within about 15 um, and
each route detoured round the macro (``route/final.rst``). The top edges then stood 0.8 um above a
boundary of the router's 6.9 um cells. This probe asks whether another offset lets the router take the
pins straight out.

Method
------

``scripts/sram_edge_probe.tcl`` reads a floorplan database, removes every cell that the floorplan left
unplaced, and global-routes what remains: the nets between the SRAM pins and the cells fixed beside them
(address drivers, write data drivers, read registers, and from commit 9924d2a the mask tie cells), with
the layers and adjustments of the flow and no extra iterations, so that the congestion report shows where
the first routes found no capacity. ``scripts/sram_edge_probe.py`` counts the congested routing cells on
each group of SRAM pins. Both scripts were removed from the tree after Release 1.7; commit a9c0592 holds
them as they ran. Floorplans: ``do-floorplan`` of a scratch copy of commit a2b18e3 in which
``snap_sram_top`` read its offset from the environment (0.8, 0.58 and 3.5 um, mask tie cells still left
at the floorplan's default place), and ``do-floorplan`` of commit 9924d2a (0.58 um, tie cells fixed by
``flow/mask_ties.tcl``). Two threads each, one to two minutes a probe.

Reasoning for 0.58 um: a top-edge pin is a met4 rectangle 1.06 um tall at the edge, and the macro's
obstruction ends 0.62 um inside the edge. With the edge 0.53 to 0.62 um above a boundary, the pin's centre
lies in the cell above the boundary and the obstruction ends in the cell below it.

Results
-------

======================  =========  ==============  ====================================  =====  ======
floorplan               met4       met4 overflow   congested cells on addr, din and      csb1   wmask0
                        resources  (first routes)  dout nets (addr / din0 / dout)
======================  =========  ==============  ====================================  =====  ======
0.8 um (a2b18e3)        538,865    615             115 (5 / 29 / 81)                     7      677
3.5 um                  544,150    608             71 (2 / 32 / 37)                      7      1,512
0.58 um                 544,935    67              0                                     6      671
0.58 um, ties fixed     544,935    6               0                                     6      0
(9924d2a)
======================  =========  ==============  ====================================  =====  ======

The ``wmask0`` congestion of the first three rows comes from the 40 mask tie cells, which the floorplan
leaves together at one point until global placement moves them; fixed at their pins (``mask_ties.tcl``:
40 cells, the farthest 12.54 um from its pin) they add none. The six cells on ``csb1`` are at
``u_rep_e``'s read select pin, which the probe reaches from a cell left unplaced at the floorplan's corner;
they are not an edge effect. The 314 cells on ``clk_core`` in every row are the clock net before its
tree, and are left out of the table.

Decision
--------

``flow/macro_place.tcl`` puts every SRAM top edge 0.58 um above a multiple of 6.9 um (commit 9924d2a).
The outline is unchanged. The release run at 9924d2a shows the effect on the routed layout
(``signoff.rst``).

What was not run: a probe with placed standard cells, whose routes compete with the SRAM pins for the
same cells; the routed layout answers that.
