Design review
=============

This is the review of the plan of ``baq_rc``, made before the RTL from the customer's requirements and the
plan alone. It keeps only faults shown on a concrete case. Each finding is given with its failing case, its
severity, the fix in the specification, and the bench run or flow run that shows the fix. A finding stays
open until that run passes. A second reading of the plan adds four more cases, and the review of the plan
of revision 2 adds five.

First review
------------

.. list-table::
   :header-rows: 1
   :widths: 5 33 8 30 24

   * - id
     - failing case
     - severity
     - fix
     - shown by
   * - R1
     - One domain resets alone during a bridge access: the core sees a stale request after ``rst_n`` and does
       an access nobody issued, or ``hresetn`` leaves the toggles unequal and a table word is corrupted
     - high
     - Neither reset reaches the other domain asynchronously. Each half sees the other's reset and ready
       through synchronizers, clears its toggle synchronously, and requests only when ready and
       acknowledge equals request (specification, *Resets*)
     - bench runs ``reset_core`` and ``reset_ahb``: resets in mid-access and mid-traffic, every table word
       read back, an access in the first cycle after each reset
   * - R2
     - The first AHB transfer after ``hresetn`` is dropped but answered OKAY by a slave held in reset by a
       synchronizer
     - high
     - ``hresetn`` drives the hclk flops directly and is timed as an AHB input (recovery and removal)
     - bench run ``reset_ahb``: ``SCRATCH`` write and read-back in the first cycle after release
   * - R3
     - The last lines of a burst wait for later packets; after reset the output sends a line that does not
       exist
     - high
     - Line-valid bit per buffer; the rotation advances with an empty fill slot; empty buffers are skipped;
       the block goes idle when every line has left
     - bench run ``single`` (one packet alone, three back to back, then rate-3 packets A and B back to back
       and C about 2,000 cycles after B, at ``TRIM`` 0 with ``out_ready`` high): a lone packet's line
       leaves within four line periods (24,000 cycles) of its last word, and a line of a burst starts within
       one line period of the line before it, or within 6,300 cycles when a lone packet's fill holds the
       rotation. The bench counts a packet as a burst when three or more earlier lines have not started to
       leave as its last word is taken. The worst line leaves 21,524 cycles after its packet's last word.
       ``make bench-late-fill`` builds the late fill: a line of a burst starts 6,259 cycles after the line
       before it
   * - R4
     - Table accesses collide with running engines on port 0 of ``u_tw`` and ``u_rep_*``
     - high
     - Table access only in the stopped state, ERROR otherwise; ``table_ctrl`` drives port 0 only then
     - bench run ``tables``: reads and writes during traffic end with ERROR and change nothing
   * - R5
     - Each engine's first pass takes its shift from another line's peak and overflows on a full-scale line
       after a weak one
     - high
     - ``recon`` records each line's peak; the forward engine records its tenth-pass peak; both travel in the
       line descriptor
     - bench run ``fullscale``: each rate, bit-exact, ``SAT_COUNT`` 0
   * - R6
     - The buffer in its fill phase holds two lines but one descriptor, so the tail of line n goes out with
       the tag of line n+3
     - medium
     - ``out_stage`` keeps its own descriptor copy; ``trim`` and ``ref_exp`` are sampled with each header
     - bench run ``trim``: registers written mid-line, ``out_tag`` and ``out_last`` checked on every sample
   * - R7
     - The SRAM address and mask pins have a 0.04 ns slew limit that a flop or mux output does not meet
     - medium
     - ``wmask0`` tied high; at each address pin a driver chain (``buf_8``, then two ``clkinv_16``) fixed
       within about 15 um of the pin. A single strong buffer is not enough: the SRAM view measures
       transition from 10% to 90% and the cells from 20% to 80%, so 0.04 ns at the pin is about 0.030 ns in
       the cells' terms, which ``buf_16`` alone missed (0.062 to 0.130 ns after global placement)
     - sign-off item ``electrical`` on every macro pin at every corner, and the floorplan report of driver
       distances
   * - R8
     - A keep-out built with blockages alone still gets tap cells and met1 rails
     - medium
     - The floorplan script removes the rows inside the keep-out before taps and the grid, then adds the
       placement and routing blockages
     - the project's keep-out check (no instance and no shape below met4 inside the corner), seen to fail
       once on a layout with a cell inside

Second reading
--------------

.. list-table::
   :header-rows: 1
   :widths: 5 33 8 30 24

   * - id
     - failing case
     - severity
     - fix
     - shown by
   * - S1
     - A short packet (``in_last`` 100 words early) leaves the fill waiting for samples that never come, so
       the rotation stops and lines in the engines never leave; the next packet is decoded as the rest of
       the short one. A DMA pause inside a packet holds back earlier lines in the same way
     - high
     - A packet is decoded only once all its words are in ``u_ib`` with the right length. A header or length
       error restores the write pointer, discards words through ``in_last`` and sets an error bit
     - bench run ``malformed``: short, long and bad-header packets among good ones, and a long pause inside
       a packet while earlier lines are in the engines
   * - S2
     - The SRAMs have a typical view only; derates of about 1.23 cover variation and aging but not the
       change of corner, so the half-cycle read is signed off with nearly typical delays at ss
     - high
     - The long-life grade script first scales the SRAM timing tables by the standard cells' ratio from
       typical to each corner, measured from the kit's Liberty files, then the SDC adds OCV, aging and the
       10% typical-view margin
     - ``scripts/longlife_grade.py`` output (``grade.txt``) and the slow-corner timing of the macro read
       paths
   * - S3
     - One domain's reset clears the bridge asynchronously under logic running in the other domain, which can
       sample the half-cleared state; an access already in ``table_ctrl`` can flip a cleared acknowledge
     - high
     - As R1: the other domain's reset is synchronized first; the core half finishes the access in progress,
       then clears synchronously; ready rises only when both halves are clear
     - bench runs ``reset_core`` and ``reset_ahb``, and the sign-off ``crossings`` check
   * - S4
     - The stopped state ignores packets already accepted, so tables can change under lines that were
       accepted with the old ones
     - high
     - ``STOP`` acts at the input packet boundary; ``STOPPED`` (and the table grant) only when the ingress
       buffer, the fill pipeline, every line buffer and the output are empty
     - bench run ``stop``: packets waiting in the ingress buffer when ``STOP`` is set are processed with the
       old tables; ``STOPPED`` rises only after they leave

State of the second reading
~~~~~~~~~~~~~~~~~~~~~~~~~~~

All four cases break the plan without its fixes. The specification carries the four fixes, and the RTL
implements them:

- S1: handled. ``ingress`` commits a packet to ``u_ib`` only with its last word at the right length, and the
  unpacker reads only committed packets; the ``malformed`` run (short, long and bad-header packets, a one-word
  packet, a DMA pause inside a packet while earlier lines are in the engines) passes (commit 5f31347).
- S2: handled. ``scripts/longlife_grade.py`` scales the SRAM views by the measured ratio of the standard
  cells (1.764 for delay at ss_100C_1v60) before the SDC's derates; the slow-corner timing of the read paths
  is judged by the sign-off ``slack`` check on the layout.
- S3: handled. No reset crosses domains asynchronously; ``reset_core`` and ``reset_ahb`` pass, and the AHB unit
  bench (``tests/unit/ahb``) resets each domain at random points of accesses.
- S4: handled. ``STOP`` acts at the packet boundary and ``STOPPED`` needs every stage empty; the ``stop`` run
  passes, with packets waiting in ``u_ib`` sent with the old tables and a table write meeting the start of the
  stopped state in each of 24 cycles.

Review of revision 2
--------------------

The plan of revision 2 (``DROP_COUNT`` holds at 0xFFFF, ``ID`` reads 0xBA0C0002, made as a functional ECO
on the routed database of Release 1.7) was worked through as planned, from the requirements and the plan
alone.

.. list-table::
   :header-rows: 1
   :widths: 5 33 8 30 24

   * - id
     - failing case
     - severity
     - fix
     - shown by
   * - E1
     - Synthesis names a register after its cell (``u_tables.drop_count[3]$_DFF_PN0_``). A hold coded with
       an enable gives ``$_DFFE_PN0P_``, the ECO finds no register of that name in the database, and
       swapping 16 flops breaks the frozen clock tree, placement and scan chains
     - high
     - ``drop_count`` is coded as ``sat_count`` is, a 17-bit sum whose carry is ORed back, with no enable;
       the ECO script stops when a register of the new netlist has no instance of its name
     - the coding, in ``eco/rev2.patch``; the ECO script's stop, seen once on a patch that adds an enable,
       (``make test-eco-stop``), and sign-off ``frozen`` (``clock_tree``) on the ECO database (run R)
   * - E2
     - Cone inputs joined at a flop's output net add about 250 fF of unbuffered branch to ``hdr_error`` and
       ``len_error``, which run from the northwest to the south, and the copied cells are unsized, with worst
       slew 0.7493 ns and setup +0.077 ns left
     - high
     - Each cone input joins the net that the swept gate read; one repair round with extracted parasitics
       and the start cells locked, which buffers the new loads of start nets and the start nets near the
       new cells close to the limit; the ECO's goals allow its buffers
     - sign-off ``electrical`` and ``slack`` on the ECO database (run R; run O failed ``electrical``)
   * - E3
     - The bench already has twelve runs, its limit, and a ``LINE_COUNT`` wrap in the bench needs 65,536
       lines, about 341 million cycles
     - high
     - The ``malformed`` run grows with one-word bad packets back to back; the step into 0xFFFF and the
       ``LINE_COUNT`` wrap are tested in the AHB unit bench, which drives the events directly
     - sign-off ``bench``, ``coverage`` and ``mutants`` on ``signoff/baq_rc_rev2.toml``
       (``make signoff-function-rev2``) and the patched AHB unit bench (``make unit-rev2``)
   * - E4
     - Trunk wires held as fixed wires alone are read at half width by the router, which drew 63 met3
       spacing faults in run I
     - high
     - Only the changed nets are routed again, through the base flow's detailed-route step with the width
       patches and one router call a session
     - sign-off ``routing`` and ``drc`` and the clock-trunk report on the ECO database (run R,
       ``runs/eco/rev2.rst``)
   * - E5
     - With the register map changed only inside the patch, ``doc/interface.rst`` gives ``ID`` 0xBA0C0001
       and a wrapping ``DROP_COUNT`` for revision 2
     - high
     - ``doc/interface.rst`` is edited in place and gives both revisions
     - the register table read against the patched benches, which expect the same values

State of the revision 2 review
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Revision 2's function is now in the tree, and its layout is a new one (run T, run S's routed layout
repaired by two more ECO rounds). The ECO was built from
Release 1.7's final database in steps (runs O to R, ``runs/eco/rev2.rst``), and its scripts run at commit
8d841fb. E1, E2 and E4 concern that ECO and were shown on run R. Run R rerouted 409 nets against the ECO's
goal of 400, a miss that stays listed under ``baq_rc_rev2`` in ``signoff/pending``.

- E1: handled. The flow's synthesis of the patched RTL names all 16 ``drop_count`` registers
  ``$_DFF_PN0_``, and ``eco/function_patch.tcl`` found all 4,839 registers of the patched netlist in the
  database by name. On the patch that codes the hold with an enable (``tests/cases/eco/rev2_enable.patch``)
  it stops with FLW-0941 naming ``u_tables.drop_count[0]$_DFFE_PN0P_`` (``make test-eco-stop``, commit
  724c3a0). Sign-off's ``frozen`` (clock tree, placement, pins) passes on run R.
- E2: handled. Each cone input joins the net that the swept gate read (``hdr_error`` behind ``place30142``,
  ``len_error`` behind ``place30117``, about 88 um from ``drop_count``). The joins alone were not enough:
  sign-off of run O found nine pins over the slew limit at ss, on start nets that the ECO's routes had
  moved (worst 0.776 ns). The repair round of run R gives the new loads of each start net a buffer at its
  driver, buffers the start nets near the new cells that come within 0.10 ns of the limit, and repairs the
  new cells with 20% slew margin; sign-off's ``electrical`` and ``slack`` pass on run R.
- E4: handled. Every route of the ECO ran through the base flow's detailed-route step with the 405 trunk
  wires held under their 4,015 width patches, one router call a session. Sign-off's ``routing`` and the
  clock-trunk report (405 nets, 4,015 segments, 0 exceptions) pass on run R.
- E3: handled. At commit 1950cee the patched ``malformed`` run drops 65,528 one-word packets in 65,529
  cycles, reads ``DROP_COUNT`` at 0xFFFE, at 0xFFFF after one more drop and at 0xFFFF after 1,000 more of
  both kinds, then decodes the case's last line bit-exact and reads ``ID`` as 0xBA0C0002.
  The same runs are now the tree's own ``malformed`` run and AHB unit bench (``make bench``, ``make
  unit``). The patched benches fail on the RTL of Release 1.7, on ``ID``
  and on ``DROP_COUNT`` after the wrap.
- E5: handled. The register table gives ``ID`` and ``DROP_COUNT`` for each revision, with the same values
  as the patched benches check.

Core reset during a table write
-------------------------------

A later reading of the resets against the memory ports found one more case, and a reading of the output
timing one weakness.

.. list-table::
   :header-rows: 1
   :widths: 5 33 8 30 24

   * - id
     - failing case
     - severity
     - fix
     - shown by
   * - T1
     - ``rst_n`` falls inside the setup window of a twiddle-table write. ``stopped``, which selects port 0
       of ``u_tw``, clears at once, so ``addr0`` moves towards the forward engine's twiddle address while
       ``csb0`` and ``web0`` are still active, and the macro can write the word into another entry that
       software never repairs
     - high
     - Port 0 of ``u_tw`` is selected by ``table_port``, a copy of ``stopped`` without reset that clears at
       the first clock edge in reset. The replica ports and the register files take their address and
       data from registers without reset, so a reset can only drop their enable
     - the models of the replica and twiddle macros, whose contents a core reset keeps, check at every
       change of ``addr0`` or ``din0`` between clock edges that no write is active; bench run
       ``reset_core`` asserts ``rst_n`` between edges during a twiddle write, during a replica write and in
       line traffic
   * - T2
     - A lone packet whose fill starts just before the engines finish holds the rotation for that fill, so
       one line period lasts the engine time plus up to one fill, and a line of a burst that waits in that
       period starts more than one line period after the line before it
     - low
     - none in the design: the hold delays one line start by at most one fill and loses nothing, the
       sustained line period stays 5,212 cycles, and :doc:`interface` bounds that start at 6,300 cycles
     - ``make bench-late-fill`` (in CI) checks that bound on this case: a line of a burst starts 6,259
       cycles after the line before it


State of this reading
~~~~~~~~~~~~~~~~~~~~~

- T1: handled. On a copy of the RTL with ``stopped`` selecting the port, run ``reset_core`` stops with
  ``BENCH FAIL baq_rc_tb.dut.u_tw.u_macro: addr0 changed from 0xc8 to 0x0 ... between clk0 edges, during
  a write``, and sign-off's ``bench`` fails on it. On the tree's RTL the run passes, and after the recovery
  every table word reads back with the written entry holding its old or its new word. The run also asserts
  ``rst_n`` 4.1 ns into the cycle in which ``u_rep_o`` writes replica word 301. On a copy of the RTL whose
  replica address is cleared by the core reset, the run stops with ``BENCH FAIL
  baq_rc_tb.dut.u_rep_o.u_macro: addr0 changed from 0x96 to 0x0 ... between clk0 edges, during a write``,
  and on the tree's RTL it passes with the word old or new. The line
  banks and the ingress buffer are not checked: they hold only lines in flight, which a core reset
  discards. The run's reset in line traffic comes while line banks are written, and after it the tables
  read back whole and the later lines come out bit-exact.
- T2: handled. ``make bench-late-fill`` passes against the interface's bound.
