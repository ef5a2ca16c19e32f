Review findings and their evidence
==================================

Each finding of the design review (:doc:`design_review`, first table R1 to R8, second reading S1 to S4,
revision 2 E1 to E5) with
its fix, the test or run that shows the fix, and its state. A finding is closed only when that test or run has
passed on the design as it stands; the run and commit are named.

.. list-table::
   :header-rows: 1
   :widths: 6 30 34 30

   * - id
     - fix
     - shown by
     - state
   * - R1
     - No reset crosses domains asynchronously; each half of ``cfg_bridge`` sees the other's reset and ready
       through ``sync_2ff`` and clears its toggle synchronously
     - bench runs ``reset_core`` and ``reset_ahb``
     - closed: both runs pass bit-exact (``make bench`` and sign-off ``bench``, commit 5f31347)
   * - R2
     - ``hresetn`` drives the hclk flops directly and is timed as an AHB input
     - bench run ``reset_ahb`` (``SCRATCH`` write and read in the first cycle after release)
     - closed: the run passes bit-exact (``make bench`` and sign-off ``bench``, commit 5f31347)
   * - R3
     - Line-valid bit per buffer; rotation with an empty fill slot; empty buffers skipped
     - bench run ``single``: a lone packet's line leaves within four line periods (24,000 cycles) of its
       last word, and a line of a burst starts within one line period of the line before it, or within
       6,300 cycles when a lone packet's fill holds the rotation. A packet is of a burst when three or more
       earlier lines have not started to leave as its last word is taken
     - closed: ``single`` passes bit-exact (``make bench`` and sign-off ``bench``). The worst line, the last
       of three packets sent back to back, leaves 21,524 cycles after its packet's last word, and packet C, sent alone
       while the line before it waits in the fill slot, 20,715 cycles after its own. ``make bench-late-fill``
       passes: its line of a burst, held by a lone packet's fill, starts 6,259 cycles after the line before
       it
   * - R4
     - Table access only while stopped; ERROR otherwise
     - bench run ``tables``
     - closed: the run passes bit-exact (``make bench`` and sign-off ``bench``, commit 5f31347)
   * - R5
     - Each line's own peak sets its first-pass shift
     - bench run ``fullscale``
     - closed: the run passes bit-exact (``make bench`` and sign-off ``bench``, commit 5f31347)
   * - R6
     - ``out_stage`` keeps its own descriptor; ``trim`` and ``ref_exp`` sampled with each header
     - bench run ``trim``
     - closed: the run passes bit-exact (``make bench`` and sign-off ``bench``, commit 5f31347)
   * - R7
     - ``wmask0`` tied high, each mask pin's tie cell fixed beside it (``flow/mask_ties.tcl``); a chain of
       ``buf_8`` and two ``clkinv_16`` within about 15 um of each SRAM address pin
       (``flow/address_drivers.tcl``); a ``buf_4`` within about 12 um of each write data pin
       (``flow/data_drivers.tcl``); read registers at the data outputs, whose nets are kept from repair, and
       a buffer at each output whose net the antenna repair loaded with diodes (``flow/eco.tcl``)
     - sign-off ``electrical`` on every macro pin; floorplan report of driver distances
     - closed on the layout of run C (``runs/signoff.rst``): sign-off ``electrical`` passes, with every
       address and mask pin within 0.04 ns at every corner (worst ``u_rep_e`` ``addr1[8]``, 0.0389 ns at
       ss_100C_1v60) and every data output within its capacitance limit. What closed it: SRAM top edges
       0.58 um above a routing-cell boundary, so that the global router no longer counts the crossing above
       a top-edge pin as blocked (``runs/route/sram_edge_probe.rst``; on Release 1.1 the routes of five
       address and mask pins, one write data pin and four data outputs detoured round the macro), and each
       mask pin's tie cell fixed beside it (``flow/mask_ties.tcl``)
   * - R8
     - Rows removed inside the keep-out before taps and grid; placement and routing blockages
     - ``scripts/check_floorplan.tcl`` (keep-out: no instance, row or shape below met4)
     - closed: on the routed layout ``bands_final`` (``make layout-checks``, commit 7ba6759) the keep-out
       holds no instance, no row, no supply shape and no signal wire or via below met4 among 63,636 routed
       nets; the check fails when a cell is moved into the keep-out (``make flow-check-test``) and when a met2 wire
       is put into it (``make flow-check-wire-test``, commit 19e556c)
   * - S1
     - A packet is decoded only when complete with the right length; errors drop it and set a status bit
     - bench run ``malformed``
     - closed: the run passes bit-exact (``make bench`` and sign-off ``bench``, commit 5f31347)
   * - S2
     - SRAM views scaled by the standard cells' corner ratio before derates
     - ``scripts/longlife_grade.py`` (``build/grade/grade.txt``), slow-corner SRAM read paths
     - closed: on the routed layout ``bands_final`` of the release run no SRAM read register is among the 200
       worst ``clk_core`` setup endpoints at ss_100C_1v60 (``runs/route/worst_paths_ss.rst``, the hand-off's
       ss session with the long-life views and derates), whose 200th has +0.78 ns: every SRAM read path
       meets with at least that. The block's worst setup paths are elsewhere (``runs/signoff.rst``)
   * - S3
     - Cross-domain reset synchronized; access in progress finished, then the bridge cleared synchronously
     - bench runs ``reset_core``, ``reset_ahb``; sign-off ``crossings``
     - closed in the bench: both runs pass bit-exact (``make bench`` and sign-off ``bench``, commit 5f31347);
       sign-off ``crossings`` passed on the placed database (bands arrangement, commit d63e3ce) and is judged
       again on the final layout
   * - S4
     - ``STOP`` at the packet boundary; ``STOPPED`` only with the ingress buffer, fill, line buffers and output
       empty
     - bench run ``stop``
     - closed: the run passes bit-exact (``make bench`` and sign-off ``bench``, commit 5f31347)
   * - E1
     - ``drop_count`` coded as ``sat_count`` is, with no enable; the ECO script stops on a register with no
       instance of its name
     - ``eco/rev2.patch``; the ECO script's stop; sign-off ``frozen`` on the ECO database
     - closed: the flow's synthesis of the patch keeps all 16 ``$_DFF_PN0_`` names; the stop is seen on
       the enable patch (``make test-eco-stop``, commit 724c3a0); ``frozen`` passes on run R
       (``runs/eco/rev2.rst``)
   * - E2
     - Cone inputs joined to the nets that the swept gates read; one repair round with extracted parasitics
     - sign-off ``electrical`` and ``slack`` on the ECO database
     - closed on run R, built in steps: both pass after a repair round that buffers the new loads and the
       weak start nets near them; run O failed ``electrical`` with the joins alone
   * - E3
     - ``malformed`` run with back-to-back one-word drops; step into 0xFFFF and ``LINE_COUNT`` wrap in the
       AHB unit bench
     - ``make signoff-function-rev2``, ``make unit-rev2``
     - closed: both pass (commit 1950cee)
   * - E4
     - Changed nets routed through the detailed-route step with the width patches
     - sign-off ``routing`` and ``drc``, clock-trunk report on the ECO database
     - closed on run R: both pass, and the trunk report has 405 nets, 4,015 segments, 0 exceptions
   * - E5
     - ``doc/interface.rst`` gives both revisions
     - the register table against the patched benches
     - closed: the table's ``ID`` and ``DROP_COUNT`` match what the patched benches check
