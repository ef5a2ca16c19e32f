Interface of baq_rc
===================

``baq_rc`` takes echo packets from the ingest DMA, decodes their BAQ samples, compresses each line in range
with a forward FFT, a multiply by the replica spectrum and an inverse FFT, and sends the trimmed, normalized
line to the corner-turn memory controller. This page gives what is seen at the ports and in the registers.
Every figure that verification needs is given here once.

Ports
-----

Pin edges of the outline: the packet input (``in_*``) on the west edge, next to the ingest DMA; the output
stream (``out_*``) on the east edge, towards the corner-turn controller; every other port (AHB-Lite slave,
``irq``, clocks, resets and test ports) on the south edge. ``scripts/check_floorplan.tcl`` holds the layout to
these edges.

.. list-table::
   :header-rows: 1
   :widths: 18 8 8 10 56

   * - port
     - dir
     - width
     - clock
     - function
   * - ``clk_core``
     - in
     - 1
     -
     - core clock, 80 MHz (12.5 ns)
   * - ``rst_n``
     - in
     - 1
     - async
     - core reset, active low, asserted asynchronously, released inside through a two-flop synchronizer
   * - ``in_valid``, ``in_ready``
     - in, out
     - 1, 1
     - clk_core
     - packet word handshake; a word moves on a rising edge where both are high
   * - ``in_data``
     - in
     - 32
     - clk_core
     - packet word
   * - ``in_last``
     - in
     - 1
     - clk_core
     - marks the last word of a packet
   * - ``out_valid``, ``out_ready``
     - out, in
     - 1, 1
     - clk_core
     - output sample handshake
   * - ``out_data``
     - out
     - 32
     - clk_core
     - I in [31:16], Q in [15:0], two's complement
   * - ``out_tag``
     - out
     - 16
     - clk_core
     - line tag of the packet that the sample comes from
   * - ``out_last``
     - out
     - 1
     - clk_core
     - high with the sample of address 1023 (the last sample of the line)
   * - ``hclk``
     - in
     - 1
     -
     - AHB clock, 50 MHz (20 ns), asynchronous to ``clk_core``
   * - ``hresetn``
     - in
     - 1
     - hclk
     - AHB reset, active low, asserted asynchronously and released synchronously to ``hclk`` by the fabric
   * - ``hsel``, ``haddr``, ``htrans``, ``hwrite``, ``hsize``, ``hwdata``, ``hready``
     - in
     - 1, 14, 2, 1, 3, 32, 1
     - hclk
     - AHB-Lite slave inputs
   * - ``hreadyout``, ``hresp``, ``hrdata``
     - out
     - 1, 1, 32
     - hclk
     - AHB-Lite slave outputs
   * - ``irq``
     - out
     - 1
     - hclk
     - interrupt, level, active high
   * - ``scan_en``, ``test_mode``
     - in
     - 1, 1
     -
     - scan shift enable and test mode; both 0 in functional mode
   * - ``scan_in``, ``scan_out``
     - in, out
     - 16, 16
     - per chain
     - scan chains; chains 0 to 14 are on ``clk_core``, chain 15 on ``hclk``

Packet format
-------------

A packet is one line: three header words and 64 x rate payload words, so 195, 259 or 323 words. ``in_last``
is high with the last word.

.. list-table::
   :header-rows: 1

   * - word
     - bits
     - field
   * - 0
     - [31:24]
     - sync byte, must be 0xBA
   * - 0
     - [23:20]
     - BAQ rate: 3, 4 or 5 bits per I and per Q
   * - 0
     - [19:16]
     - receiver gain code, 0 to 15
   * - 0
     - [15:0]
     - line tag
   * - 1
     - [8b+5:8b]
     - sigma code of block b, b = 0 to 3 (128 samples a block); bits [8b+7:8b+6] are ignored
   * - 2
     - [8b+5:8b]
     - sigma code of block 4 + b, b = 0 to 3
   * - 3 onward
     -
     - payload bit stream, bit m in bit (m mod 32) of payload word (m div 32)

Sample k (0 to 1,023) has its I code at payload bits [2rk + r - 1 : 2rk] and its Q code at
[2rk + 2r - 1 : 2rk + r], for rate r. Codes are offset binary: code 0 is the most negative level.

Packet checks
-------------

A packet with a wrong sync byte or a rate outside 3 to 5 has a header error. A header-correct packet whose
``in_last`` comes before, or does not come with, word 2 + 64 x rate has a length error. A packet with either
error is dropped whole: every word up to and including the one with ``in_last`` is accepted and discarded,
none of it is decoded, and ``IRQ_STATUS.HDR_ERR`` or ``IRQ_STATUS.LEN_ERR`` is set and ``DROP_COUNT`` counts
it. The bit is set, and ``DROP_COUNT`` counts, one ``clk_core`` cycle after the word that shows the error is
taken. That word is the header word for a header error. For a length error it is the word with an early
``in_last``, or word 2 + 64 x rate if it comes without ``in_last``. The packet that follows is decoded
normally. A packet is decoded only once all of its words are in the ingress buffer, so a pause of the DMA
inside a packet never holds back lines that were accepted earlier.

Input flow control
------------------

``in_ready`` is low in core reset. Between packets (after a word with ``in_last``, and after reset) it is low
exactly while any table is not marked loaded (``LOADED`` is not 0xF), while ``CTRL.STOP`` is set, or while
the 512-word ingress buffer is full, and high otherwise. Inside a packet it is low only while the buffer is
full. So ``CTRL.STOP`` takes effect at the next packet boundary, and a packet that has started is always
taken whole. The source may lower ``in_valid``, and change the word, before the word is taken.

Output
------

Each line is sent as the samples at addresses ``trim`` to 1,023, in address order, where ``trim`` is the value
of the ``TRIM`` register when the line's header word was accepted. Every sample carries the line's tag, and
``out_last`` is high with address 1,023. ``out_valid`` is low in core reset. Lines are sent in the order their
packets were accepted, and the samples of two lines never interleave. A held ``out_ready`` stalls the output
without loss, then the fill of the line buffer, then ``in_ready``. While ``out_ready`` is low, an offered
sample (``out_valid``, ``out_data``, ``out_tag``, ``out_last``) holds until it is taken.

Every accepted packet is sent without any later packet. Once ``out_ready`` is held high, a line's last sample
leaves within four line periods (4 x 6,000 cycles) of its packet's last word. A packet whose last word is
taken while three or more earlier lines have not started to leave (a burst) instead starts its line within
one line period (6,000 cycles) of the start of the line before it, or within 6,300 cycles when the fill of a
lone packet, started just before the engines finish, holds the rotation.

Sample values
-------------

The outputs are bit-exact to the reference model (``model/baq_model.py``), which implements the arithmetic
of the specification (*Arithmetic* in the design specification). ``out_data`` for address n is the inverse
engine's result at address n, shifted by d = E - ``ref_exp``, where E is the line's exponent and ``ref_exp``
the value of ``REF_EXP`` when the line's header word was accepted: left by min(d, 16) with saturation when
d >= 0, right by min(-d, 16) with rounding otherwise.

AHB-Lite slave
--------------

Only 32-bit accesses at word addresses are served (``hsize`` = 2, ``haddr[1:0]`` = 0). Every other access,
and every access to an address not in the map, ends with a two-cycle ERROR response and changes nothing.
Bursts are answered as single transfers. Writes to read-only registers are ignored and end OKAY.

Registers marked *hclk* are served in the AHB domain with no wait state. All others (*core*) are served
through a one-access handshake to the core clock domain, with the wait states given in `Access latency`_.

Two revisions of ``baq_rc`` exist. They have the same ports and register map, and differ only in
``ID`` and ``DROP_COUNT``, as the table gives. Read ``ID`` to tell which revision you have.

.. list-table::
   :header-rows: 1
   :widths: 10 14 8 8 60

   * - address
     - name
     - domain
     - access
     - fields (reset value 0 unless given)
   * - 0x0000
     - ``ID``
     - hclk
     - RO
     - 0xBA0C0001 in revision 1, 0xBA0C0002 in revision 2
   * - 0x0004
     - ``SCRATCH``
     - hclk
     - RW
     - [31:0] any value; reset by ``hresetn``
   * - 0x0008
     - ``BRIDGE``
     - hclk
     - RO
     - [0] ``CORE_READY``: core registers can be reached; [1] ``CORE_IN_RESET``: the core is in reset as seen
       from ``hclk``
   * - 0x0010
     - ``CTRL``
     - core
     - RW
     - [0] ``STOP``: refuse new packets from the next packet boundary
   * - 0x0014
     - ``STATUS``
     - core
     - RO
     - [0] ``STOPPED``; [1] ``NOT_LOADED`` (``LOADED`` is not 0xF); [2] ``STOP`` (copy of ``CTRL.STOP``);
       [3] ``BUSY`` (from the first word of a packet until no word, packet or line is held in the block)
   * - 0x0018
     - ``LOADED``
     - core
     - RW
     - [0] sigma, [1] gain, [2] replica, [3] twiddle table marked loaded
   * - 0x001C
     - ``TRIM``
     - core
     - RW
     - [9:0] samples dropped at the start of each line (overlap-save)
   * - 0x0020
     - ``REF_EXP``
     - core
     - RW
     - [5:0] reference exponent
   * - 0x0024
     - ``IRQ_STATUS``
     - core
     - W1C
     - [0] ``HDR_ERR``, [1] ``LEN_ERR``, [2] ``LINE_DONE`` (a last sample sent), [3] ``SAT`` (a butterfly output
       saturated), [4] ``STOPPED`` (the stopped state was entered)
   * - 0x0028
     - ``IRQ_ENABLE``
     - core
     - RW
     - [4:0] enables of the ``IRQ_STATUS`` bits
   * - 0x002C
     - ``LINE_COUNT``
     - core
     - RO
     - [15:0] lines sent, wraps from 0xFFFF to 0 in both revisions
   * - 0x0030
     - ``DROP_COUNT``
     - core
     - RO
     - [15:0] packets dropped, one count for each. Revision 1 wraps from 0xFFFF to 0. Revision 2 holds
       0xFFFF from the cycle it reaches it until the next core reset, for a step of one count or of two in
       one ``clk_core`` cycle (0xFFFE and two counts give 0xFFFF)
   * - 0x0034
     - ``SAT_COUNT``
     - core
     - RO
     - [15:0] butterflies with a saturated output, sticks at 0xFFFF in both revisions
   * - 0x1000 + 4i
     - sigma table
     - core
     - table
     - [15:0] sigma factor of code i, i = 0 to 63, unsigned
   * - 0x1100 + 4i
     - gain table
     - core
     - table
     - [15:0] gain-step correction of code i, i = 0 to 15, unsigned Q1.15
   * - 0x2000 + 4a
     - replica
     - core
     - table
     - {re[31:16], im[15:0]}, Q1.15, for line address a = 0 to 1,023 (frequency bin bitrev10(a))
   * - 0x3000 + 4k
     - twiddles
     - core
     - table
     - {cos[31:16], sin[15:0]} of 2 pi k / 1024, Q1.15, k = 0 to 255

Register reads return 0 in bits not listed. ``IRQ_STATUS`` bits are set by their events and cleared by writing
1; an event in the same cycle as the clearing write wins. ``irq`` is high while any enabled status bit is set.
It follows at the second ``hclk`` edge after the ``clk_core`` edge that follows a change of an ``IRQ_STATUS``
or ``IRQ_ENABLE`` bit, or after an assertion of ``rst_n`` at the second ``hclk`` edge after it, and in either
case at the third if its synchronizer resolves late.

Access latency
--------------

An access to a *core* register or table crosses to ``clk_core`` through a two-flop synchronizer, is served
by ``table_ctrl``, which registers its answer, and returns to ``hclk`` through a second two-flop
synchronizer. Reads and writes take the same time. Either clock may run at any frequency up to its rated one,
in any ratio to the other. Only the wait states below, and the time until ``BRIDGE.CORE_READY`` rises after
a reset, depend on the ratio. With ``clk_core`` at 80 MHz and ``hclk`` at 50 MHz the data phase has these
wait states:

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - target
     - ``clk_core`` cycles from the request to the registered answer
     - wait states
   * - *hclk* registers (``ID``, ``SCRATCH``, ``BRIDGE``)
     - none
     - 0
   * - *core* registers (``CTRL`` to ``SAT_COUNT``)
     - 1
     - 9
   * - sigma and gain tables
     - 2
     - 9 or 10
   * - replica and twiddle tables
     - 4
     - 11
   * - a table while not ``STOPPED`` (ERROR)
     - 1
     - 10, the last one the first cycle of the ERROR response
   * - an address in no register or table, from 0x0010 up (ERROR)
     - 1
     - 10, the last one the first cycle of the ERROR response
   * - the hole at 0x000C, and every access that is not a word at a word address (ERROR)
     - none
     - 1, the first cycle of the ERROR response

The count depends on the phase between the two clocks, and a synchronizer that resolves late can add one
``hclk`` cycle, so software must wait for ``hreadyout`` and not count cycles. The counts above were measured
in an RTL simulation at 13 phase offsets of ``clk_core`` against ``hclk``.

Tables and the stopped state
----------------------------

A table access (read or write) is served only while ``STATUS.STOPPED`` is 1. Any other table access ends with
ERROR and changes nothing. ``STOPPED`` is 1 when ``CTRL.STOP`` is 1, the input is between packets, and the
ingress buffer, the decoding pipeline, all three line buffers and the output are empty. It is set within two
``clk_core`` cycles once ``CTRL.STOP`` is 1 and the last sample has been taken (or the last word of a packet
that is dropped). It stays 1 until ``CTRL.STOP`` is cleared. So every line accepted before ``STOP`` was set is
processed and sent with the tables and registers it started with, and a table access never meets a running
engine.

``LOADED`` is written by software and cleared by core reset. Lines are refused while it is not 0xF. Writing a
table does not change ``LOADED``. ``TRIM`` and ``REF_EXP`` can be written at any time; each packet uses the
values that held when its header word was accepted, so a write in mid-line changes only later packets.

Resets
------

.. list-table::
   :header-rows: 1
   :widths: 20 40 40

   * - what
     - ``rst_n`` alone
     - ``hresetn`` alone
   * - packet input
     - ``in_ready`` low; the packet in progress and all packets in the ingress buffer are lost
     - unaffected
   * - lines in flight
     - lost; ``out_valid`` low while ``rst_n`` is low
     - unaffected
   * - core registers
     - reset to 0 (``LOADED`` too)
     - unchanged
   * - tables (register files, SRAMs)
     - contents kept, a write in flight too, which lands at its own address or not at all (Release 1.7
       can put a twiddle word in flight into another entry); ``LOADED`` is 0, so lines are refused until
       software marks them again
     - contents kept
   * - hclk registers
     - unchanged
     - ``SCRATCH`` is 0, ``irq`` low
   * - AHB access to core registers
     - ends with ERROR while ``BRIDGE.CORE_IN_RESET`` is 1 and changes nothing; an access in flight when the
       reset comes ends with ERROR, and if it was a write it may or may not have been done
     - the access in flight is lost with the master; the core finishes a table or register access that it
       had started, then clears its half of the handshake
   * - first access after the reset ends
     - ends with ERROR, or completes normally, depending on whether ``hclk`` has seen the release
       (``BRIDGE``); software waits for ``BRIDGE.CORE_READY`` first. Either way no access is done twice and
       none is done without having been issued
     - hclk registers are served from the first cycle; a core register access waits (``hreadyout`` low)
       until ``CORE_READY`` is 1, then completes normally

Either reset may be a pulse of any length down to the flip-flops' minimum reset pulse width, and acts as a
longer one. At power-up both resets must be asserted at least once. Each reset alone brings its own domain's
outputs to known values (``make xprop`` shows this for the control outputs), but an hclk half that was never
reset may issue an access with an unknown address and data once the link comes up, and no design can keep it
from writing core registers.

Contention
----------

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - requests that meet
     - outcome
   * - fill of line n+3 and output of line n in one buffer
     - the fill writes address k only after the output has read address k (or k is below the old line's
       ``trim``); never in the same cycle at the same address. Line n is sent unchanged
   * - table access and running lines
     - the access ends with ERROR unless ``STOPPED``; nothing changes
   * - table access and a packet arriving while ``STOPPED``
     - the packet is refused (``in_ready`` low) until ``CTRL.STOP`` is cleared
   * - two AHB accesses
     - served in bus order, one at a time
   * - ``IRQ_STATUS`` clear and a new event of that bit
     - the bit stays set
   * - ``TRIM`` or ``REF_EXP`` write and a header word in the same cycle
     - the packet takes the old value
