Final block: routed, filled and streamed
========================================

Run: ``make flow-route-start flow-cts flow-grt flow-detail-route flow-finish flow-route-image`` (variant
``bands_final``, tree and global route at 8 threads, detailed route at 12), on the placement of ``bands``
from the ``-nofsm`` netlist (commit 607a5ec), with the flow scripts of commit 1780324, then
``make flow-rename-clock-nets`` (commit 1515663). Database
``build/flow/results/sky130hd/baq_rc/bands_final/6_final.odb``, GDS ``6_final.gds`` beside it. How the
run went, stop by stop, is in ``runs/runs.rst``; the global route's database before the antenna repair
came from its second attempt, and the antenna repair ran as the stage that ``flow-grt`` now runs after it.

The previous routed layout (variant ``bands_route``, commit 27465e3) and the first whole sign-off run on
it are described in ``signoff_first.rst``; this record replaces the one written for it.

Outline
-------

Core 3,145.02 x 2,246.72 um (7.066 mm2), die 3,165.26 x 2,268.48 um (7.180 mm2), at 43.99% starting
utilization by the plan's count (cells 357,024 um2 of the synthesized netlist, macros 2,751,559 um2;
``scripts/check_floorplan.tcl`` on the final database).

Global and detailed routing
---------------------------

Global routing ended with an overflow of 127 (106 on met2, 21 on met4) and was accepted
(``-allow_congestion``); the global route's repair inserted 659 buffers and resized 228 cells, and its
timing repair left setup at -0.143 ns (3 endpoints, ``u_fwd.forward.u_cmul_dif.k3[24]``) with the flow's
estimates. The antenna repair then took 1,242 violations to 0 in five rounds (4,971 diodes, 629 jumpers).

Detailed routing converged in eight iterations (37,511, 16,125, 13,849, 1,144, 62, 21, 21, 0 violations,
31 minutes), and three rounds of antenna repair and rerouting followed (97, 23 and 13 violations; 407,
175 and 103 diodes), each rerouted to 0 markers. 10 nets still broke an antenna rule after the third round,
where the flow stops.

Timing by the flow's own final report (both corners in one session): setup WNS -0.19 ns at the slow
corner. Sign-off's figures, one corner a session with extracted parasitics, are in ``signoff.rst``.
