Design specification of baq_rc
==============================

``baq_rc`` is the block-adaptive-quantization (BAQ) decoder and range compressor of a spaceborne SAR payload
processor. The payload processor carries two copies, one per receive polarization, between the ingest DMA and
the corner-turn memory controller. Each copy decodes echo packets of 3, 4 or 5 bits per I and Q into 16-bit
complex samples, compresses each 1,024-sample line in range (forward FFT, multiply by the calibrated replica
spectrum, inverse FFT) and sends the trimmed line on. It is one flat level on sky130hd, closed at a long-life
grade at 80 MHz. What is seen at the ports and registers is in :doc:`interface`.

Data flow
---------

.. list-table::
   :header-rows: 1
   :widths: 16 14 70

   * - unit
     - instance
     - function
   * - ``ingress``
     - ``u_ingress``
     - takes packet words, checks the header and length, and writes them into the ingress buffer ``u_ib``
       (512 x 32, a circular FIFO: port 0 writes, port 1 reads). A packet is committed when its last word
       arrives with the right length, and dropped otherwise
   * - ``unpacker``
     - ``u_unpacker``
     - reads committed packets from ``u_ib``, parses the header, and yields one complex code pair a cycle
   * - ``recon``
     - ``u_recon``
     - normalized level times the block factor, rounded to 16-bit I and Q; holds the sigma (64 x 16) and
       gain (16 x 16) register files; records each line's peak
   * - ``line_bank``
     - ``u_lb0_e`` ... ``u_lb2_o``
     - one line-buffer macro (512 x 32) with its write-port and read-port multiplexers
   * - ``fft_engine``
     - ``u_fwd``, ``u_inv``
     - in-place 1,024-point radix-2 FFT, one butterfly a cycle, block floating point, own clock gate.
       ``u_fwd`` also multiplies by the replica in its tenth pass
   * - ``cmul``
     - inside the engines
     - pipelined complex multiplier with rounding
   * - ``out_stage``
     - ``u_out``
     - reads the finished line in address order, trims, normalizes and sends it through a skid buffer
   * - ``line_seq``
     - ``u_seq``
     - rotation of the three line buffers, line-valid bits and line descriptors
   * - ``ahb_regs``
     - ``u_ahb``
     - AHB-Lite slave, hclk registers, interrupt output
   * - ``cfg_bridge``
     - ``u_bridge``
     - one-access request and acknowledge handshake between ``hclk`` and ``clk_core``
   * - ``table_ctrl``
     - ``u_tables``
     - core registers, table accesses, loaded marks, stopped state, interrupt status
   * - wrappers
     -
     - ``sram_512x32`` (sky130_sram_2kbyte_1rw1r_32x512_8), ``sram_256x32``
       (sky130_sram_1kbyte_1rw1r_32x256_8), ``clock_gate`` (sky130_fd_sc_hd__sdlclkp_4), ``sync_2ff``,
       ``reset_sync``

Memories
--------

.. list-table::
   :header-rows: 1

   * - instance
     - size
     - port 0 (read and write)
     - port 1 (read)
   * - ``u_ib``
     - 512 x 32
     - ``ingress`` writes
     - ``unpacker`` reads
   * - ``u_lb{0,1,2}_e``, ``u_lb{0,1,2}_o``
     - 512 x 32 each
     - fill, forward or inverse engine writes
     - output, forward or inverse engine reads
   * - ``u_rep_e``, ``u_rep_o``
     - 512 x 32 each
     - ``table_ctrl``, while stopped
     - forward engine reads (tenth pass)
   * - ``u_tw``
     - 256 x 32
     - forward engine reads; ``table_ctrl`` while ``table_port`` is 1
     - inverse engine reads

``table_ctrl`` reaches port 0 of ``u_tw`` while ``table_port`` is 1. ``table_port`` is a copy of ``stopped``
without reset, which clears at the first ``clk_core`` edge in reset, so a core reset never moves the address
of a table write in flight. Such a write lands at its own address or not at all.

Sample address a (0 to 1,023) of a line buffer or of the replica lives in bank ``a[9]^a[8]^...^a[0]``
(address parity; 0 is ``_e``, 1 is ``_o``) at row ``a[9:1]``. The two addresses of a radix-2 butterfly
differ in one bit, so they always fall in different banks.

Every wrapper registers the macro's read data: the macro latches its address on a rising edge, drives data
after the falling edge, and the wrapper's register captures it on the next rising edge. A read therefore
returns data two cycles after the requesting unit registered the address, and the read register sits beside
the macro's data pins. ``wmask0`` is tied high, since every write is a whole word. In ``test_mode`` both chip
selects are held inactive.

Line rotation
-------------

Each buffer goes FILL(n), FORWARD(n), INVERSE(n), FILL(n+3). In the last phase the output reads line n while
the fill writes line n+3. ``line_seq`` keeps a rotation index r (the fill buffer); the forward buffer is
r - 1 and the inverse buffer r + 1, modulo 3. Each buffer has a line-valid bit, cleared by reset.

- The rotation advances at a clock edge where the fill is idle or has finished its line, both engines and the
  output are idle, and some buffer holds a valid line. A fill slot that took no packet moves on marked empty,
  and the engines and output skip empty buffers. So every accepted line leaves with no later packet needed,
  and the block goes idle once every line has left. With ``out_ready`` held high, a line's last sample
  leaves within four line periods of its packet's last word (it can wait one period for the fill slot). A
  packet whose last word is taken while three or more earlier lines have not started to leave (a burst)
  instead starts its line within one line period (6,000 cycles) of the start of the line before it, or
  within 6,300 cycles when the fill of a lone packet, started just before the engines finish, holds the
  rotation: the rotation waits for a fill that has started, so that period lasts the engine time plus up to
  one fill. ``make bench-late-fill`` builds this case, and its burst line starts 6,259 cycles after the line
  before it.
- The fill starts a line only in a cycle without rotation, when the unpacker has a whole packet.
- Each line has a descriptor: tag, ``trim``, ``ref_exp`` (sampled when the header word was accepted), peak and
  exponent. The fill writes the descriptor of its buffer; the forward engine adds its exponent and replaces
  the peak with its tenth-pass peak; the inverse engine adds its exponent. At the rotation that starts the
  output of a line, ``out_stage`` takes its own copy, so the next fill in that buffer cannot change the tag or
  exponent of the samples still being sent.
- The fill writes address k only when k is below the fill limit from ``out_stage``: the next address that the
  output will read, or 1,024 when the output is idle. Addresses below ``trim`` are never read, so the limit
  starts at ``trim``.

Throughput
----------

One butterfly per engine per cycle: a pass is 512 butterflies and a line ten passes. The loop from read
address to written result is 8 cycles:

.. list-table::
   :header-rows: 1

   * - cycle
     - work
   * - 0
     - address and bank select from the engine's address register to the macro pins
   * - 1
     - macro read; data after the falling edge, captured by the read register at the macro
   * - 2
     - carry to the engine, bank swap, block-floating-point input shift (engine input register)
   * - 3 to 5
     - complex multiply, add and subtract, rounding (the forward engine adds before it multiplies, the inverse
       engine after)
   * - 6
     - saturation and peak; write data and address registered toward the macro
   * - 7
     - write multiplexer to the macro pins, written at the rising edge that ends cycle 7

A pass waits until the last write of the previous pass has been latched, so a pass takes 512 + 9 cycles and a
line about 10 x 521 = 5,210 cycles an engine, against 6,000 allowed. The fill takes 1,024 cycles and a few for
the header, the output at most 1,024. The bench measures the line period as ``FIGURE line_cycles``.

Arithmetic
----------

All values are two's complement unless called unsigned. Two operations are used throughout:

- ``rnd(x, n)`` = floor((x + 2^(n-1)) / 2^n) for n >= 1, and x for n = 0 (round half up, by an arithmetic
  shift).
- ``sat16(x)`` = x limited to -32,768 to 32,767.
- ``mag(x)`` = x for x >= 0 and -x - 1 (the bitwise inverse) otherwise, so 0 to 32,767 for a 16-bit x.

**Reconstruction.** For rate r (3 to 5) the normalized level of code c is the constant
``L_r(c) = round_half_away((2c + 1 - 2^r) x D_r / 2 x 4096)`` with step D_3 = 0.5860, D_4 = 0.3352 and
D_5 = 0.1881 (the uniform quantizer steps for unit variance), a signed 15-bit number. The block factor of
block b is ``F_b = min(65535, rnd(sigma[s_b] x gain[g], 15))``, unsigned 16 bits, where s_b is the block's
sigma code and g the packet's gain code. Sample k of block b = k div 128 is
``I = sat16(rnd(L_r(cI) x F_b, 12))`` and likewise Q. The line's fill peak is the largest ``mag`` of all
I and Q values of the line.

**Block floating point.** Each pass scales every input by ``rnd(x, s)`` with s chosen from the peak P of the
values that the pass reads: s = 2 if P >= 16,384, s = 1 if P >= 8,192, else s = 0. The peak of pass 0 of the
forward engine is the fill peak; the peak of pass 0 of the inverse engine is the forward engine's tenth-pass
peak; every other peak is the largest ``mag`` of all components written by the previous pass of the same
engine. The engine's exponent is the sum of its ten shifts; the line exponent E is the sum of both engines'.

**Twiddles.** The table holds ``T[k] = {C, S}`` for k = 0 to 255. For k = 0 to 511,
``W(k) = (T[k].C, T[k].S)`` for k < 256 and ``(-T[k-256].S, T[k-256].C)`` for k >= 256. A complex multiply
``cmul(x, w) = (rnd(xr wr - xi wi, 15), rnd(xr wi + xi wr, 15))`` is exact before the rounding.

**Forward engine** (decimation in frequency, natural order in, bit-reversed order out). Pass p = 0 to 9 has
half-span h = 512 >> p. Butterfly m = 0 to 511 has j = m mod h, top address u = (m div h) x 2h + j, bottom
address v = u + h and k = j x 2^p. With a and b the scaled values at u and v, sum = a + b and dif = a - b
(17 bits each):

- passes 0 to 8: u gets ``sat16(sum)``, v gets ``sat16(cmul(dif, (W(k).C, -W(k).S)))``;
- pass 9 (k = 0): u gets ``sat16(cmul(sum, R[u]))`` and v gets ``sat16(cmul(dif, R[v]))``, R[a] being the
  replica word at address a.

**Inverse engine** (decimation in time, bit-reversed order in, natural order out). Pass p = 0 to 9 has
half-span h = 1 << p, j = m mod h, u = (m div h) x 2h + j, v = u + h and k = j x 2^(9-p). With a and b the
scaled values, t = ``cmul(b, W(k))`` (not saturated), u gets ``sat16(a + t)`` and v gets ``sat16(a - t)``.

A butterfly saturates when any of its four output components is limited by ``sat16``. Each such butterfly
counts once in ``SAT_COUNT``. The bounds above keep every output within range for tables of magnitude at
most 1 (``re^2 + im^2 <= 2^30``), so a saturation means a table out of range.

**Output.** d = E - ``ref_exp``; sample y at address n leaves as ``sat16(y x 2^min(d,16))`` for d >= 0 and
``rnd(y, min(-d, 16))`` for d < 0, I and Q alike.

Clocks and modes
----------------

.. list-table::
   :header-rows: 1

   * - mode
     - ``scan_en``, ``test_mode``
     - ``clk_core``
     - ``hclk``
   * - ``func``
     - 0, 0
     - 12.5 ns
     - 20 ns
   * - ``shift``
     - 1, 1
     - 40 ns
     - 40 ns

The two clocks are asynchronous. The crossings are:

- hclk to clk_core: the request toggle of ``cfg_bridge`` through ``sync_2ff``; its address, write flag and
  write data are held stable from before the toggle until the acknowledge returns (a qualified crossing), and
  ``hresetn`` through ``sync_2ff``.
- clk_core to hclk: the acknowledge toggle, the bridge-ready bit, the core-in-reset bit and the interrupt
  request through ``sync_2ff``; the read data and error flag are held stable (qualified).

Resets
------

``rst_n`` resets the clk_core domain through ``reset_sync`` (asserted asynchronously, released on the second
``clk_core`` edge). ``hresetn`` resets the hclk domain directly: the fabric releases it synchronously to
``hclk``, so the slave answers the first transfer after the release, and it is timed as an AHB input
(recovery and removal). Neither reset reaches a flop of the other domain asynchronously. Each domain sees
the other's reset through a two-flop synchronizer:

- The core half of ``cfg_bridge`` sees ``hresetn`` low, finishes the access that ``table_ctrl`` has started,
  then clears its toggles synchronously and drops its ready bit. It raises ready again only after ``hresetn``
  is high and the hclk request toggle reads 0, and after a hold of four cycles.
- The hclk half sees the core's reset and ready bits. An access that finds ready low ends with ERROR when the
  core is in reset and waits otherwise; an access in flight whose ready falls ends with ERROR. The hclk half
  clears its request toggle while ready is low, and issues a request only when ready is high and the
  acknowledge equals the request.

So the toggles always restart equal, no access is done that was not issued, and an access is done at most
once.

Test
----

Full scan, with chains of at most 600 flops, each within one clock domain, stitched by location after
placement. In ``test_mode`` ``reset_sync`` is bypassed (``rst_n`` drives the core flops directly), the clock
gates are forced on through their test enable, and the macros' chip selects are held inactive. The scan
ports are declared in the RTL, ``scan_out`` tied low there. No chain ends on the first stage of a
synchronizer.

Sizing
------

The number of transform engines sets the size. Two engines are built: each line then takes about 5,210 of
the 6,000 cycles allowed (15,300 lines/s at 80 MHz, against 13,000 lines/s needed at the 6 kHz PRF). One
engine would do both transforms of a line in turn, take about 10,400 cycles a line and halve the line rate,
below the 13,000 lines/s of the specification. The cell counts of trial synthesis are in ``runs/``.

Revision 2
----------

Revision 2 changes two registers at the request of the payload software, and nothing else. Release 1.7 is
revision 1.

.. list-table::
   :header-rows: 1
   :widths: 16 20 20 44

   * - register
     - revision 1
     - revision 2
     - reason
   * - ``ID``
     - 0xBA0C0001
     - 0xBA0C0002
     - software tells the two revisions apart by reading ``ID``
   * - ``DROP_COUNT``
     - wraps from 0xFFFF to 0
     - holds at 0xFFFF until core reset
     - after a long pass a wrapped count reads as a small one, and software must never take it for one

``LINE_COUNT`` still wraps, since it is a sequence number. ``SAT_COUNT`` holds at 0xFFFF in both revisions.

``table_ctrl`` takes a header error and a length error as two events and counts both if they come in one
cycle. ``drop_count`` is now coded as ``sat_count`` is: a 17-bit sum of the count and both events, whose
carry is ORed into every bit of the result, with no enable. A step of one or two from 0xFFFE or 0xFFFF
therefore gives 0xFFFF, and a step of two from 0xFFFD reaches it exactly. The ingress raises at most one of
the two events in a cycle, since each accepted word ends at most one packet, so only the AHB unit bench,
which drives the events directly, reaches the step of two. No flip-flop and no port is added. A hold coded
with an enable would have given synthesis another register cell, whose instance names differ from those of
Release 1.7, so an ECO would have had to replace 16 placed flip-flops on the frozen clock tree and
scan chains.

Revision 2 is the function of the RTL in this tree, and its layout is a new one (run T, run S's routed
layout repaired by two more ECO rounds), with the
twiddle port select of *Memories* that keeps a table write in flight through a core reset. Revision 2 was
first made as a functional ECO on the routed database of Release 1.7, with the RTL and bench changes as one
patch (``eco/rev2.patch``) and its scripts in ``eco/``. Those no longer take part in the build, and they run
at commit 8d841fb:

1. ``eco/cones.py`` compares every register, SRAM and output-port input of the patched netlist with that of
   Release 1.7's netlist by proof, with cone inputs matched by name, and writes the fan-in cones of the
   inputs that differ. Any point that the proof cannot decide stops the ECO.
2. ``eco/function_patch.tcl`` stops, naming the register, if a register of the patched netlist has no
   instance of that name in the database. It then disconnects the changed data pins, sweeps the gates left
   without a load, copies the cones, and joins each cone input to the net that a swept gate read. The new
   cells are placed on free sites beside their registers with every start cell locked, and the changed nets
   are routed with the clock-trunk wires held.
3. ``eco/repair.tcl`` runs one repair round (design rules, setup with 0.05 ns margin, hold) on the flow's
   extraction with every start cell locked, and routes what it changed; the finish and GDS follow.

The ECO's own goals in ``signoff/baq_rc_rev2.toml`` follow from the size of the patch. The cones of the 18
changed registers (``drop_count[15:0]``, ``hrdata[1:0]``) hold 107 cells and replace 65 gates, and 169 nets
change. At most 214 cells may be added (the cones, and as many again for repair buffers, antenna diodes and
sizing), no start cell may move, and at most 400 nets may be routed again (the patch's own, and the nets
that the router moves beside them and that the repair round changes).

Unit interfaces
---------------

Signals are active high unless they end in ``_n``. All units but ``ahb_regs`` and the hclk half of
``cfg_bridge`` run on ``clk_core`` and reset on the synchronized ``rst_n`` (``core_rst_n``).

``sram_512x32`` and ``sram_256x32`` (AW = 9 or 8): ``clk``, ``test_mode``; port 0: ``p0_en``, ``p0_we``,
``p0_addr[AW-1:0]``, ``p0_wdata[31:0]``, ``p0_rdata[31:0]``; port 1: ``p1_en``, ``p1_addr[AW-1:0]``,
``p1_rdata[31:0]``. ``pX_rdata`` is the read register, loaded on the edge after a read cycle and held
otherwise. The macro instance inside is ``u_macro``.

``line_bank``: ``clk``, ``test_mode``, ``role[1:0]`` (0 fill and output, 1 forward, 2 inverse), write
sources ``fill_we``, ``fill_row[8:0]``, ``fill_wdata[31:0]``, ``fwd_we``, ``fwd_waddr[8:0]``,
``fwd_wdata[31:0]``, ``inv_we``, ``inv_waddr[8:0]``, ``inv_wdata[31:0]``; read sources ``out_re``,
``out_raddr[8:0]``, ``fwd_re``, ``fwd_raddr[8:0]``, ``inv_re``, ``inv_raddr[8:0]``; ``rdata[31:0]``.
The macro wrapper inside is ``u_ram``.

``ingress``: ``clk``, ``rst_n``, ``in_valid``, ``in_ready``, ``in_data[31:0]``, ``in_last``,
``accept_open`` (new packets may start), ``cfg_trim[9:0]``, ``cfg_ref_exp[5:0]``, ``ib_we``,
``ib_waddr[8:0]``, ``ib_wdata[31:0]``, ``ib_rd_ptr[9:0]`` (words released by the unpacker, with a wrap bit),
``pkt_avail`` (a committed packet waits), ``pkt_take`` (the unpacker takes it), ``pkt_trim[9:0]``,
``pkt_ref_exp[5:0]`` (of the oldest committed packet), ``at_boundary``, ``ib_empty``, ``hdr_error``,
``len_error`` (one-cycle pulses).

``unpacker``: ``clk``, ``rst_n``, ``pkt_avail``, ``pkt_take``, ``pkt_trim``, ``pkt_ref_exp``, ``ib_re``,
``ib_raddr[8:0]``, ``ib_rdata[31:0]``, ``ib_rd_ptr[9:0]``, ``fill_req`` (a packet waits to be filled),
``fill_grant`` (pulse from ``line_seq``), ``fill_limit[10:0]``, ``line_start`` (pulse) with ``hdr_rate[2:0]``,
``hdr_gain[3:0]``, ``hdr_tag[15:0]``, ``hdr_sigma[47:0]`` (block b in [6b+5:6b]), ``hdr_trim[9:0]``,
``hdr_ref_exp[5:0]``; ``recon_ready`` (from ``recon``: block factors done); ``smp_valid``, ``smp_index[9:0]``,
``smp_i[4:0]``, ``smp_q[4:0]``; ``busy``. It issues sample k only when k < ``fill_limit``.

``recon``: ``clk``, ``rst_n``, ``line_start``, ``hdr_rate``, ``hdr_gain``, ``hdr_sigma``, ``recon_ready``,
``smp_valid``, ``smp_index``, ``smp_i``, ``smp_q``; ``fill_we_e``, ``fill_we_o``, ``fill_row[8:0]``,
``fill_wdata[31:0]``; ``fill_done`` (pulse after the write of sample 1,023) with ``fill_peak[14:0]``;
``busy``; table port ``tab_we``, ``tab_sel`` (0 sigma, 1 gain), ``tab_addr[5:0]``, ``tab_wdata[15:0]``,
``tab_rdata[15:0]`` (registered, one cycle after the address).

``fft_engine #(INVERSE)``: ``clk``, ``rst_n``, ``test_mode``, ``start`` (pulse), ``first_peak[14:0]``,
``done`` (pulse) with ``exp_sum[4:0]`` and ``last_peak[14:0]``, ``busy``, ``sat`` (pulse a saturated
butterfly); reads ``rd_en``, ``rd_addr_e[8:0]``, ``rd_addr_o[8:0]``, ``rd_data_e[31:0]``,
``rd_data_o[31:0]`` (two cycles after the address); writes ``wr_en``, ``wr_addr_e[8:0]``, ``wr_addr_o[8:0]``,
``wr_data_e[31:0]``, ``wr_data_o[31:0]``; twiddles ``tw_en``, ``tw_addr[7:0]``, ``tw_data[31:0]`` (two cycles
after the address); replica (forward only) ``rep_en``, ``rep_addr_e[8:0]``, ``rep_addr_o[8:0]``,
``rep_data_e[31:0]``, ``rep_data_o[31:0]``.

``out_stage``: ``clk``, ``rst_n``, ``start`` (pulse) with ``desc_tag[15:0]``, ``desc_exp[5:0]``,
``desc_trim[9:0]``, ``desc_ref_exp[5:0]``; ``rd_en_e``, ``rd_en_o``, ``rd_row[8:0]``, ``rd_data_e[31:0]``,
``rd_data_o[31:0]``; ``out_valid``, ``out_ready``, ``out_data``, ``out_tag``, ``out_last``; ``done``
(pulse), ``line_sent`` (pulse), ``fill_limit[10:0]``.

``line_seq``: ``clk``, ``rst_n``, ``fill_req``, ``fill_grant``, ``line_start`` with ``hdr_tag``, ``hdr_trim``,
``hdr_ref_exp``, ``fill_done`` with ``fill_peak``; ``role_0[1:0]``, ``role_1[1:0]``, ``role_2[1:0]``,
``fwd_buf[1:0]``, ``inv_buf[1:0]``, ``out_buf[1:0]``; ``fwd_start``, ``fwd_first_peak``, ``fwd_done``,
``fwd_exp_sum``, ``fwd_last_peak``, and the same for ``inv_``; ``out_start`` with ``out_tag``, ``out_exp``,
``out_trim``, ``out_ref_exp``; ``out_done``; ``idle`` (no valid line, fill idle, engines and output idle).

``table_ctrl``: ``clk``, ``rst_n``; bridge ``req_valid`` (pulse), ``req_write``, ``req_addr[13:2]``,
``req_wdata[31:0]``, ``resp_valid`` (pulse), ``resp_error``, ``resp_rdata[31:0]``; ``accept_open``,
``cfg_trim``, ``cfg_ref_exp``, ``stopped``, ``table_port`` (selects ``table_ctrl`` on port 0 of ``u_tw``),
inputs ``seq_idle``, ``ib_empty``, ``at_boundary``, ``unpack_busy``, ``recon_busy``, events ``hdr_error``,
``len_error``, ``line_sent``, ``fwd_sat``, ``inv_sat``; ``irq_pending``; recon table port; table port 0 of
``u_rep_e``, ``u_rep_o`` and ``u_tw``: ``tp_rep_en_e``, ``tp_rep_en_o``, ``tp_tw_en``, ``tp_we``,
``tp_addr[8:0]``, ``tp_wdata[31:0]``, ``rep_rdata_e``, ``rep_rdata_o``, ``tw_rdata``.

``cfg_bridge``: hclk half ``hclk``, ``hresetn``, ``h_req`` (pulse), ``h_write``, ``h_addr[13:2]``,
``h_wdata[31:0]``, ``h_done`` (pulse), ``h_error``, ``h_rdata[31:0]``, ``h_core_ready``,
``h_core_in_reset``; core half ``clk_core``, ``core_rst_n``, and the ``table_ctrl`` request port above.

``ahb_regs``: the AHB-Lite ports, ``irq_pending`` (from the core, synchronized inside), ``irq``, and the
hclk half of ``cfg_bridge``.
