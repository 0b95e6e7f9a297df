CFR engine interface
====================

The engine has two AXI4-Stream ports on ``core_clk``, an AXI4-Lite slave and
an interrupt on ``cfg_clk``, and the scan ports. Every output comes straight
from a flip-flop.

Ports
-----

=====================  =====  ====  ==========  ================================
Port                   Dir    Bits  Clock       Use
=====================  =====  ====  ==========  ================================
``core_clk``           in     1                 datapath clock, 1.125 GHz
``cfg_clk``            in     1                 register clock, ``core_clk``/2
``core_rst_n``         in     1     core_clk    synchronous reset, active low
``cfg_rst_n``          in     1     cfg_clk     synchronous reset, active low
``s_axis_tdata``       in     128   core_clk    input beat
``s_axis_tvalid``      in     1     core_clk
``s_axis_tready``      out    1     core_clk
``s_axis_tlast``       in     1     core_clk    last beat of a symbol
``m_axis_tdata``       out    128   core_clk    output beat
``m_axis_tvalid``      out    1     core_clk
``m_axis_tready``      in     1     core_clk
``m_axis_tlast``       out    1     core_clk
``s_axil_awaddr``      in     12    cfg_clk     byte address
``s_axil_awvalid``     in     1     cfg_clk
``s_axil_awready``     out    1     cfg_clk
``s_axil_wdata``       in     32    cfg_clk
``s_axil_wstrb``       in     4     cfg_clk     ignored, every write is whole
``s_axil_wvalid``      in     1     cfg_clk
``s_axil_wready``      out    1     cfg_clk
``s_axil_bresp``       out    2     cfg_clk     OKAY (0) or SLVERR (2)
``s_axil_bvalid``      out    1     cfg_clk
``s_axil_bready``      in     1     cfg_clk
``s_axil_araddr``      in     12    cfg_clk
``s_axil_arvalid``     in     1     cfg_clk
``s_axil_arready``     out    1     cfg_clk
``s_axil_rdata``       out    32    cfg_clk
``s_axil_rresp``       out    2     cfg_clk     OKAY (0) or SLVERR (2)
``s_axil_rvalid``      out    1     cfg_clk
``s_axil_rready``      in     1     cfg_clk
``irq``                out    1     cfg_clk     level, high while an enabled
                                                event is set
``scan_en``            in     1                 shift enable
``scan_in``            in     8                 chain inputs
``scan_out``           out    8                 chain outputs
=====================  =====  ====  ==========  ================================

Streams
-------

A symbol is 256 beats. Beat ``a`` carries samples ``4a`` to ``4a+3``, sample
``m`` in ``tdata[32m+31:32m]`` with I in the low half. Beat 256 carries
``tlast``. The stream rules of AXI4-Stream apply: a beat transfers at an edge
where ``tvalid`` and ``tready`` are both high, and a source holds ``tvalid``
and its data until it transfers.

``s_axis_tready`` is high while ingest can take a beat: ``CONTROL.RUN`` is
set or a symbol is in progress, the buffer under the ingest pointer is free
or filling, and the core is out of reset. It comes from a two-entry skid
buffer. After a beat 256 with ``tlast``, ``s_axis_tready`` is low for four
cycles, and until the next buffer is free, because the ingest pointer moves
on only after its buffer has turned full. After a beat that ends a symbol in
error, it is low for at most three cycles. Beats leave the skid buffer in
order, each at the earliest one cycle after it transfers, and a first beat
that would leave it in the cycle after an early ``tlast`` on beat 2 or 3 has
left it waits one cycle more. ``m_axis_tvalid`` rises when a processed
symbol is ready and stays high for 256 beats while ``m_axis_tready`` allows.
Backpressure of any length on either stream loses nothing. Held input
backpressure stops ingest, and held output backpressure fills the buffers
and then holds ``s_axis_tready`` low.

``CONTROL.RUN`` reaches ingest one cycle after the write. Beats that the
skid buffer took in that cycle, before a symbol had started, wait there
while the engine is stopped, and they start the next symbol when RUN is set
again, with the settings in force then. ``STATUS.STOPPED`` can be set
while they wait, because no symbol holds a buffer.

A beat with ``tlast`` before beat 256 ends the symbol with a framing error. A
beat 256 without ``tlast`` ends it with a framing error too, and the beats
that follow are taken and dropped up to and including the next beat with
``tlast``. A discarded symbol is never processed or sent.

Registers
---------

Addresses are byte offsets, and every register is 32 bits wide. Bits not
listed read as zero and ignore writes.

=========  ====================  ======  ========  ===============================
Offset     Name                  Access  Reset     Content
=========  ====================  ======  ========  ===============================
0x000      ``ID``                RO      43465231  constant
0x004      ``CONTROL``           RW      0         [0] RUN
0x008      ``STATUS``            RO      note 1    [0] BUSY, [1] STOPPED,
                                                   [2] CORE_RESET
0x00C      ``EVENTS``            RW1C    0         [0] SYMBOL_DONE, [1] FRAMING,
                                                   [2] STOPPED (release 1.7;
                                                   zero before)
0x010      ``IRQ_ENABLE``        RW      0         [2:0], one bit for each event
                                                   ([1:0] before release 1.7)
0x014      ``THRESHOLD``         RW      0x4000    [15:0] T, unsigned
0x018      ``ITERATIONS``        RW      6         [2:0]; 7 runs as 6
0x01C      ``STEP_SCALE``        RW      0x4000    [15:0] step scale s,
                                                   unsigned Q2.14 (release 1.1;
                                                   unmapped in 1.0)
0x020      ``SYMBOL_COUNT``      RO      0         [15:0] symbols sent, wraps
0x024      ``FRAMING_COUNT``     RO      0         [15:0] framing errors,
                                                   saturates at 65,535
0x028      ``LAST_ITERATIONS``   RO      0         [2:0] iterations done on the
                                                   last processed symbol
0x02C      ``LAST_STALL``        RO      0         [15:0] scaler wait cycles of
                                                   the last processed symbol
0x030      ``LAST_CYCLES``       RO      0         [15:0] processing cycles of the
                                                   last processed symbol,
                                                   saturates at 65,535 (note 2)
0x040      ``TWIDDLE_DATA0``     RW      0         staging, entry bits 31:0
0x044      ``TWIDDLE_DATA1``     RW      0         staging, entry bits 63:32
0x048      ``TWIDDLE_DATA2``     RW      0         staging, entry bits 95:64
0x04C      ``TWIDDLE_ACCESS``    WO      0         [7:0] entry, [31] 1 writes the
                                                   staging registers to the
                                                   entry, 0 reads the entry into
                                                   them
0x100 +4t  ``TONE[0..63]``       RW      memory    [9:0] bin index of tone
                                                   ``t``
=========  ====================  ======  ========  ===============================

Note 1: ``STATUS`` reads 2 (STOPPED) after both resets, except at the offsets
where the core side takes a symbol while it still sees RUN set. It then reads
1 (BUSY) until that symbol has drained (specification, Both resets together).
BUSY is set while any buffer holds an accepted symbol or ingest is inside a
symbol. STOPPED is set when the core side sees RUN low and BUSY clear.
CORE_RESET is set while ``core_rst_n`` is low. Counters and ``LAST_*`` belong
to the core domain and clear on ``core_rst_n``.

Note 2: ``LAST_CYCLES`` counts the cycles from the edge at which the
sequencer starts the symbol to the edge at which its output pass ends. For
a symbol that meets no wait (the sequencer idle when its beat with ``tlast``
transfers on ``s_axis``, and ``m_axis_tready`` high), the start is four
cycles after that beat, and the first output beat can transfer
``LAST_CYCLES`` + 11 cycles after it. For the first symbol after a core
reset the two figures are three and ``LAST_CYCLES`` + 9, because the
processing and drain pointers then already point at its buffer.

``EVENTS.SYMBOL_DONE`` is set two ``core_clk`` cycles after the last beat of
a symbol transfers on ``m_axis``. ``EVENTS.FRAMING`` is set three cycles
after the beat that ends a symbol in error transfers on ``s_axis`` (the
early ``tlast``, or beat 256 without it), later if that beat waited in the
skid buffer. A write of 1 to a bit clears it. A new event and a clear of the
same bit at one core edge leave the bit set, and an event at any other edge
around the clear is never lost. ``irq`` is high while ``EVENTS &
IRQ_ENABLE`` is nonzero, one ``cfg_clk`` cycle after the event bit rises.

The STOPPED event (release 1.7)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Release 1.7 adds ``EVENTS.STOPPED`` (bit 2) and ``IRQ_ENABLE`` bit 2, so
that software can clear RUN and wait for ``irq`` before a table access
instead of polling ``STATUS.STOPPED``. Releases 1.0 to 1.6 read both bits
as zero and ignore writes to them.

- Set: ``EVENTS.STOPPED`` is set at the core edge that follows the core
  edge at which ``STATUS.STOPPED`` rises (goes from 0 to 1). The rise is
  seen by comparing ``STATUS.STOPPED`` with its value one core edge
  earlier, so the bit is set one ``core_clk`` cycle after the rise, and a
  read may see ``STATUS.STOPPED`` set while the event is still clear.
- Only a rise sets it. While ``STATUS.STOPPED`` stays high nothing sets it
  again: a table access holds ``STATUS.STOPPED`` high, so it raises no
  event, and a clear while the engine stays stopped leaves the bit clear.
  RUN set and cleared again gives a second rise and a second event.
- Clear: a write of 1 to bit 2 of ``EVENTS`` clears it, with the rules of
  bits 1:0. The core side acts on the clear at exactly one core edge. If
  that edge is the edge at which the event is set (the edge after the
  rise), the bit stays set; a clear that acts at any other edge clears the
  bit, and a rise after it sets the bit again.
- ``irq``: with ``IRQ_ENABLE`` bit 2 set, ``irq`` rises at the first
  ``cfg_clk`` edge after the core edge at which the bit is set: one
  ``cfg_clk`` cycle after it when that core edge coincides with a
  ``cfg_clk`` edge, one ``core_clk`` cycle after it when the core edge
  falls between two ``cfg_clk`` edges. With the enable clear, the bit never
  raises ``irq``.
- ``core_rst_n``: clears the bit, and sets the value that the rise is seen
  against to 1, as it sets ``STATUS.STOPPED``. No core reset raises the
  event, whether the engine was idle, stopped or processing, and a stop
  after the reset ends raises it as usual.
- ``cfg_rst_n``: clears ``IRQ_ENABLE`` bit 2 and the clear toggle of bit 2,
  and ``irq`` is low from the first ``cfg_clk`` edge at which the
  registered reset is low. It leaves ``EVENTS`` alone, and the core side
  ignores the clear toggles while the cfg side is in reset. The cfg reset
  raises no event itself, but it clears RUN: a running engine then stops
  when its last buffer drains, and that rise of ``STATUS.STOPPED`` sets
  the bit as any other does.
- Both resets together: the outcome depends on the offset d between the
  resets, as the table in Both resets together (specification) gives it. If
  the core logic leaves reset while the core side still sees RUN set (d <=
  1-L, d <= -7 at the minimum lengths), ``STATUS.STOPPED`` falls and rises
  again, and the rise sets the bit as any other does. At d = -L and 1-L the
  bit is set at C0+5 with no traffic. At d <= -L-1 it is set when the symbol
  taken in that window has drained, provided RUN is still clear. At larger
  offsets the bit is clear afterwards and no event follows, because the core
  reset clears any event set before it ends.
- A read of ``EVENTS`` returns the value captured when the read is
  performed and holds it until ``RREADY``, whatever happens to the bit
  meanwhile.

The interrupt can therefore be used as follows: write ``IRQ_ENABLE`` bit 2,
clear RUN, wait for ``irq``, write 1 to ``EVENTS`` bit 2, and make the table
accesses.

Table accesses
--------------

``TONE`` reads and writes and ``TWIDDLE_ACCESS`` writes reach the tables
through the core side. They are served only while ``STATUS.STOPPED`` is set
and ``core_rst_n`` is high. Otherwise they complete with SLVERR and have no
effect, and a read returns zero. A ``TONE`` write stores the index and clears
the rest of the tone word. ``TWIDDLE_ACCESS`` with bit 31 clear loads the
entry into the three staging registers before its response.

The packed part of release 1.8 holds the tables in other memories
(specification, Memories). You access them exactly as in 1.7, and each
register reaches the following bits:

=================  =====================  =====================================================
Register           Releases 1.0 to 1.7    Packed part
=================  =====================  =====================================================
``TONE`` [9:0]     tone word bits 9:0     tone table ``u_macro_0`` (``fakeregfile_64x64``), 9:0
``TWIDDLE_DATA0``  entry bits 31:0        twiddle table ``u_macro_0`` (``fakeram_256x64``), 31:0
``TWIDDLE_DATA1``  entry bits 63:32       twiddle table ``u_macro_0`` (``fakeram_256x64``), 63:32
``TWIDDLE_DATA2``  entry bits 95:64       twiddle table ``u_macro_1`` (``fakeram7_256x32``), 31:0
=================  =====================  =====================================================

A request reaches the core side as a level held in a cfg register and is
answered by a core register. Let W be the ``cfg_clk`` edge at which the
request is raised, four ``core_clk`` cycles after the last handshake of the
request (``AWVALID`` and ``WVALID`` for a write, ``ARVALID`` for a read).
The core side serves it at the next core edge (W+1). A write reaches the
table at W+2 and is answered at W+2. A read captures its data at W+3 and is
answered at W+4. A request that is refused at W+1, because the core side is
in reset or the engine is not stopped, is answered at W+2. With C0 the
first ``cfg_clk`` edge that samples ``cfg_rst_n`` low, each cycle of such a
transfer meets the resets as follows:

+----------------------------------------+------------------------------------+
| Event during the transfer              | Outcome                            |
+========================================+====================================+
| ``core_rst_n`` sampled low at W        | SLVERR, no effect, answered at W+2 |
+----------------------------------------+------------------------------------+
| ``core_rst_n`` first sampled low at    | SLVERR and zero, no effect,        |
| W+1 or W+2, for a read                 | answered at W+4                    |
+----------------------------------------+------------------------------------+
| ``core_rst_n`` sampled low first after | OKAY, the access has taken effect  |
| W (a write) or after W+2 (a read)      |                                    |
+----------------------------------------+------------------------------------+
| C0 at or before W-2                    | no response, no effect             |
+----------------------------------------+------------------------------------+
| C0 at W or later                       | the access takes effect, and the   |
|                                        | response is lost if C0 is at or    |
|                                        | before its answer edge             |
+----------------------------------------+------------------------------------+
| Both resets: ``core_rst_n`` sampled    | no response, no effect             |
| low at W, and ``cfg_rst_n`` first      |                                    |
| sampled low at W or W+2                |                                    |
+----------------------------------------+------------------------------------+

A response that is already up at the first edge of the configuration reset
completes there if ``BREADY`` or ``RREADY`` is high. In the both-resets row
the core refuses the write at W+1, and the configuration reset holds
``BVALID`` low at W+2. A ``TONE`` write raised at W with ``core_rst_n``
first sampled low at W and ``cfg_rst_n`` at W+2 (d = -2) is an example.

AXI4-Lite ordering
------------------

The slave holds one write and one read at a time. ``AWVALID`` and ``WVALID``
may come in either order or together. The write is performed at the next
``cfg_clk`` edge after both are taken, and ``BVALID`` rises there. A read
is performed at the next ``cfg_clk`` edge after ``ARVALID`` is taken, and
``RVALID`` rises there. A table access raises its request at the
``cfg_clk`` edge after the one at which it is performed, and is answered
as Table accesses gives. The response is held until ``BREADY`` or
``RREADY``.

- A write and a read of one register that are performed at the same edge:
  the read returns the value from before the write, except for a ``TONE``
  register, whose write is served first.
- A write and a read that both wait for the core side at one edge: the
  write is served first. A request already raised is answered first.
- A write of ``CONTROL`` while a symbol is being processed: RUN changes at
  once, and the effect on ingest follows the stopping rule of the
  specification.
- A write of ``THRESHOLD``, ``ITERATIONS`` or ``STEP_SCALE`` while symbols
  are in flight: each symbol keeps the settings captured at its first beat.
- Unmapped offsets: reads return zero with SLVERR, and writes have no effect
  and complete with SLVERR.
- Writes to read-only registers have no effect and complete with OKAY.
- A read of the write-only ``TWIDDLE_ACCESS`` returns zero with OKAY.

Scan
----

``scan_en`` selects shift in every scan flip-flop and opens every clock
gate. Chains 0 to 6 are on ``core_clk`` and chain 7 on ``cfg_clk``. In the
RTL ``scan_out`` is driven low, and the chains are stitched after placement.
Chain lengths and order are written by the flow into the build folder; the
integration notes give them for 1.1 and 1.0.

Changes in release 1.8
----------------------

- The packed part of release 1.8 has every port, register and timing
  budget of 1.7, with ``core_clk`` at 800 ps. Only its tone and twiddle
  tables are held in other memories (Table accesses, above).
- Its outline is smaller and its pin places are new, while the ports keep
  the order of 1.7 along each edge. The chip therefore takes the part as a
  new abstract.

Changes in release 1.7
----------------------

- ``EVENTS`` bit 2 STOPPED and ``IRQ_ENABLE`` bit 2 are new (The STOPPED
  event, above). They exist only in the 1.7 part, which is the 1.6 part
  with this change made in its metal and via layers. Every other register,
  every port and its timing budget are as in 1.6.

Changes from release 1.0
------------------------

- ``STEP_SCALE`` at 0x01C is new. In 1.0 the offset is unmapped: reads
  return zero and writes have no effect, both with SLVERR. In 1.1 both
  answer OKAY, the register resets to 0x4000 with the other settings on
  ``cfg_rst_n``, and a core reset leaves it.
- Scan chains 2 to 5 and 7 hold the flip-flops that 1.1 adds (1,301, 1,307,
  1,307, 1,300 and 250 against 1,283 and 234).
- Ports, their timing budgets and every other register are as in 1.0.
