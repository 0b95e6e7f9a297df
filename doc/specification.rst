Tone-reservation CFR engine specification
=========================================

The engine reduces the peak-to-average power ratio of one transmit chain of a
5G NR radio unit. It takes each 1,024-sample OFDM symbol from an AXI4-Stream,
shapes a cancellation signal on 64 reserved tones by a fixed number of
conjugate-gradient iterations, and sends the symbol out with that signal
added. It is one flat ASAP7 hard macro, top module ``cfr``, clocked by
``core_clk`` at 1.125 GHz. Ports and registers are specified in the interface
document, and the bit-exact arithmetic is implemented by the reference model
in ``model/cfr_model.py``.

This is release 1.1. It adds the step scale ``STEP_SCALE`` to release 1.0 and
changes nothing else at the ports; `Changes from release 1.0`_ lists the
differences. Release 1.7 adds a STOPPED event to the 1.6 part; `Changes in
release 1.7`_ lists what it adds. Release 1.8 adds the packed part, which
holds the tone and twiddle tables in smaller memories, and `Changes in
release 1.8`_ lists what differs.

Normal operation
----------------

You load the twiddle table and the 64 tone indices through AXI4-Lite while
the engine is stopped, write the threshold and the iteration count, and set
``CONTROL.RUN``. From then on every symbol that arrives on ``s_axis`` is
stored in one of three symbol buffers, processed and sent on ``m_axis`` in
arrival order. Each symbol is processed on its own: it starts from a zero
cancellation vector, a zero direction and no previous gradient, so the output
for a symbol never depends on the symbols before it.

The settings that a symbol uses (threshold, iteration count and step scale)
are captured when its first beat is accepted. A setting written later takes
effect from the next symbol whose first beat transfers after the edge at
which the write is performed. A first beat that waits in the skid buffer
counts from one cycle before it leaves it.

Iterations
----------

Let ``x`` be the symbol, ``T`` the threshold, ``N`` the iteration count
(``min(ITERATIONS, 6)``) and ``k[t]``, ``t`` = 0 to 63, the tone indices.
The cancellation vector ``C[t]``, the gradient ``g[t]`` and the direction
``d[t]`` are complex values with 18-bit parts. Iteration ``i`` (1 to ``N``)
does the following:

1. If ``i`` > 1, an IFFT of the cancellation vector gives the time-domain
   cancellation signal ``c``. In iteration 1 ``c`` is zero and no IFFT runs.
2. The peak pass forms ``y = x + c`` and the clipping residual ``r``, which is
   nonzero only where ``|y|`` exceeds ``T``.
3. An FFT of ``r`` gives the gradient ``g[t]`` at the reserved tones.
4. The update forms the Fletcher-Reeves direction and the step from two inner
   products over the tones, and moves ``C`` along the direction.

After iteration ``N`` the output pass runs an IFFT of ``C`` and writes
``sat16(x + c)`` over the symbol in its buffer. With ``N`` = 0 the output pass
adds zero and the symbol leaves unchanged.

Number formats
--------------

All values are two's complement integers. A complex value is stored with its
real (I) part in the low bits.

=====================  ==========  ==========================================
Quantity               Width       Where
=====================  ==========  ==========================================
Symbol sample          16 + 16     stream beats and symbol buffers
Bank word              17 + 17     transform banks, bits 16:0 I, 33:17 Q
Twiddle                16 + 16     twiddle table, Q1.15
Tone value (C, g, d)   18 + 18     tone table
Inner products         48          unsigned accumulators
Step and ratio         16          unsigned Q2.14
=====================  ==========  ==========================================

The helper functions used below are:

- ``sat(v, n)`` clamps ``v`` to the ``n``-bit signed range.
- ``rnd(v, s)`` is ``(v + 2**(s-1)) >> s`` with an arithmetic shift
  (round half up), and ``rnd(v, 0)`` is ``v``.
- ``rev(n)`` reverses the five base-4 digits of ``n`` (0 to 1,023).
- ``digitsum(n)`` is the sum of the base-4 digits of ``n``.
- ``div(a, b)`` is 0 when ``b`` is 0, and otherwise
  ``min(floor(a * 2**14 / b), 65535)``.

Transform banks
---------------

Sample or bin position ``n`` is stored in bank ``digitsum(n) mod 4`` at address
``n >> 2``. The four positions of a butterfly differ in one base-4 digit, so
they always lie in four different banks, in every stage of both transforms.
The four consecutive time samples ``4a`` to ``4a+3`` also lie in four
different banks at address ``a``.

Transforms
----------

Both transforms are radix-4 with five stages of 256 butterflies, computed in
place in the four banks. Twiddles are applied ahead of the butterfly. The FFT
takes time samples in natural order and leaves bin ``k`` at position
``rev(k)``. The IFFT takes bin ``k`` at position ``rev(k)`` and leaves time
samples in natural order.

**Butterfly positions.** In stage ``s`` (0 to 4) the butterfly digit is
``d = 4 - s`` for the FFT and ``d = s`` for the IFFT. Butterfly ``b`` (0 to
255) has its base position formed by inserting a zero digit at digit ``d`` of
``b``, that is ``base = ((b >> 2d) << (2d + 2)) | (b mod 4**d)``. Its inputs
and outputs ``m`` = 0 to 3 are at ``base + m * 4**d``. Butterflies run in
increasing ``b``.

**Twiddle entry.** Entry ``e`` of the twiddle table holds ``W**e``,
``W**2e`` and ``W**3e`` with ``W = exp(-2j*pi/1024)``. The entry that stage
``s`` uses for butterfly ``b`` is:

- IFFT: ``e = (b mod 4**s) * 4**(4-s)``;
- FFT: ``e = r_s(b >> (8 - 2s)) * 4**(4-s)``, where ``r_s`` reverses the
  ``s`` low base-4 digits of its argument.

Stage 0 of both transforms uses entry 0. Input 0 is never multiplied. Input
``m`` = 1 to 3 is multiplied by the entry's ``W**(m*e)``, and the IFFT uses
the conjugate.

**Twiddle product.** For input ``a`` (17-bit parts) and twiddle ``w``
(16-bit parts, conjugated for the IFFT):

.. code-block:: text

   p.re = rnd(a.re*w.re - a.im*w.im, 15)
   p.im = rnd(a.re*w.im + a.im*w.re, 15)

No saturation is applied here. The products keep 19 bits into the butterfly.
The conjugate is exact, so an imaginary part of -32768 becomes +32768.

**Butterfly.** With inputs ``p0`` (the unmultiplied input 0) to ``p3``:

.. code-block:: text

   t0 = p0 + p2     t1 = p0 - p2     t2 = p1 + p3     t3 = p1 - p3
   X0 = t0 + t2     X2 = t0 - t2
   FFT:  X1 = t1 - j*t3     X3 = t1 + j*t3
   IFFT: X1 = t1 + j*t3     X3 = t1 - j*t3

Output ``q`` is written as ``sat(rnd(Xq, shift[s]), 17)`` for each part.

**Stage shifts.**

=========  =====  =====  =====  =====  =====  =====
Transform  s = 0  s = 1  s = 2  s = 3  s = 4  Total
=========  =====  =====  =====  =====  =====  =====
FFT        1      1      1      1      1      5
IFFT       0      0      0      0      1      1
=========  =====  =====  =====  =====  =====  =====

The totals make the steepest-descent step exact for an isolated peak. An
excess ``e`` at one sample gives ``|g| = e/32`` at each tone, and a cancellation
vector of ``-g`` on 64 tones returns ``64 * e/32/2 = e`` at that sample. So the
update needs no scale factor, and a step of 1.0 (16,384 in Q2.14) is the
natural one.

**Pruning.** A butterfly is marked when one of its four positions is
``rev(k[t])`` for some tone. Stage 0 of the IFFT and stage 4 of the FFT both
have the butterfly digit 0, so one 256-bit mask serves both, and only marked
butterflies run there. The others would read zeros (IFFT) or produce bins
that nobody reads (FFT). The mask and a copy of the 64 indices are rebuilt
from the tone table at the start of every symbol.

Butterfly pipeline
------------------

A butterfly reads its four bank words and its twiddle entry at one clock edge
and writes its four results at the edge exactly ``L`` = 11 cycles later. This
latency is fixed. Reads take even slots and writes odd slots, so at four lanes
one butterfly starts every two cycles and a bank is never asked for a read and
a write in one cycle. Each bank wrapper asserts this, and the transform
asserts the latency at the bank ports.

The transform reads stage ``s + 1`` right after the last read of stage ``s``,
so up to five butterflies of the two stages overlap. In butterfly order the
last five butterflies of a stage and the first five of the next share no
position, so no read reaches a word before it is written. The reference model
checks this for every stage of both transforms. A pruned stage can have fewer
butterflies than the pipeline is deep, and a marked butterfly of FFT stage 4
can share positions with the last butterflies of stage 3. So the transform
waits for the pipeline to drain (the last write of the previous stage) before
it starts a pruned stage and before the stage after it. The wait keeps the
slot parity.

Peak pass
---------

The peak pass reads beat ``a`` of the symbol (samples ``4a`` to ``4a+3``) and,
after an IFFT, the cancellation samples at bank address ``a``. For each
sample:

.. code-block:: text

   y = x + c                       (18-bit parts, no saturation)
   p = y.re**2 + y.im**2           (unsigned)
   above = p > T**2
   m = floor(sqrt(p))              (only when above)
   q = min(floor(T * 2**16 / m), 65535)
   r = sat(y - rnd(y*q, 16), 17)   (each part; r = 0 when not above)

The residual ``r`` is written to the banks at the same positions, where the
FFT takes it in natural order.

**Shared scaler.** One scaler computes ``m``, ``q`` and ``r`` and takes one
sample per cycle. A beat occupies a slot of two cycles, so a beat with up to
two samples above the threshold passes without waiting. A beat with three or
four samples above it holds the pass for one extra slot of two cycles, so
that reads and writes keep their slots. The wait cycles are summed over the
symbol and reported in ``LAST_STALL``.

**Output pass.** After the last iteration the output pass reads each beat and
the cancellation samples and writes ``sat(x + c, 16)`` for each part back to
the same word of the symbol buffer.

Update
------

For iteration ``i`` and tones ``t`` = 0 to 63:

.. code-block:: text

   g[t]  = bank word at position rev(k[t]), sign-extended to 18 bits
   rho   = sum of g.re**2 + g.im**2
   beta  = 0 if i == 1 else div(rho, rho_prev)
   d[t]  = g[t] if i == 1 else sat(g[t] + rnd(beta*d_prev[t], 14), 18)
   delta = sum of d.re**2 + d.im**2
   mu    = div(rho, delta)
   mu_s  = min(rnd(mu*s, 14), 65535)               (s: the symbol's STEP_SCALE)
   C[t]  = sat(C_prev[t] - rnd(mu_s*d[t], 14), 18)   (C_prev = 0 when i == 1)
   rho_prev = rho

The step and the ratio are computed by one shared sequential divider. The
scaled step ``mu_s`` is formed on the update's multiplier while the banks are
cleared, so it adds no cycle. At the reset value ``s`` = 0x4000 (1.0),
``mu_s`` equals ``mu`` and the engine is bit-identical to release 1.0; at
``s`` = 0 the cancellation vector stays zero and every output sample equals
its input sample. Then all four banks are cleared, and ``sat(C[t], 17)`` is written to position
``rev(k[t])`` for ``t`` = 0 to 63 in order, which is the IFFT's input.

**Operating range.** The step ``mu`` is exact for isolated peaks, where the
tone kernel of one peak does not reach the others. When many samples lie
above the threshold, the kernels add in phase and the full step overshoots.
The model shows a peak growing from 21,861 to 24,552 in one iteration with
37.5% of samples above the threshold. At the full step (``s`` = 0x4000), set
the threshold so that a few percent of samples exceed it at the input. The
workload of the bench has 2% above it, and six iterations lower the
peak-to-average power ratio of its four symbols by 2.2 to 2.8 dB.

For thresholds with up to 37.5% of samples above, set ``STEP_SCALE`` to
0x0C00 (0.1875). In the model's high-clip case (the bench workload's four
symbols with the threshold 0x1FBC, which 37.5% of their samples exceed, six
iterations), each symbol's output peak exceeds its input peak by 24,075 to
25,375 at ``s`` = 0x4000, and every scale down to 0x1400 still grows all
four; at 0x1000 two still grow. From
0x0F00 down none grows, and at 0x0C00 the four peaks fall by 990 to 2,286.
The smaller step costs reduction at low clip rates: on the bench workload at
its own threshold (2% of samples above), the four peaks fall by 4,487 to
5,822 (PAPR by 2.2 to 2.8 dB) at 0x4000, and by 1,445 to 2,253 (0.6 to 0.9 dB)
at 0x0C00. Keep 0x4000 where a few percent of samples exceed the threshold,
and lower the scale for high clip rates. The model gives these figures
(``eco/gen_cases.py`` and the patched model's tests for the high-clip case).

Software tells release 1.1 from 1.0 by reading 0x01C after reset: 1.1
answers OKAY with 0x4000, 1.0 answers SLVERR. ``ID`` is the same in both.

**Duplicate indices.** Two tones with one index gather the same gradient and
so always hold equal ``C`` and ``d``. They count twice in ``rho`` and
``delta``, and the bank holds their common value. The mask has the
butterfly marked once.

Changes from release 1.0
------------------------

- ``STEP_SCALE`` at 0x01C is new (interface document, Registers). In release
  1.0 the offset is unmapped: a write has no effect and a read returns zero,
  both with SLVERR. In 1.1 both answer OKAY.
- The update uses ``mu_s`` in place of ``mu`` (Update). At the reset value of
  ``STEP_SCALE`` both streams and every other register behave as in 1.0, and
  the cycle count of a symbol is unchanged.
- Each symbol captures ``STEP_SCALE`` at its first beat with the threshold
  and the iteration count (Normal operation).

Changes in release 1.7
----------------------

- ``EVENTS`` bit 2 STOPPED is set at the core edge that follows a rise of
  ``STATUS.STOPPED``, and ``IRQ_ENABLE`` bit 2 lets it raise ``irq``
  (interface document, The STOPPED event). Its clear, its interrupt and
  each reset follow the rules of bits 1:0. The core reset leaves the value
  that the rise is seen against at 1, so no reset raises the event by
  itself.
- Stopping (below) is unchanged; software can now wait for the event in
  place of polling ``STATUS.STOPPED`` before a table access.
- Nothing else changes: the streams, the arithmetic, every other register
  and the cycle count of a symbol are those of 1.6.

Changes in release 1.8
----------------------

- The packed part of release 1.8 has the function of 1.7 and the targets of
  the low-power 1.25 GHz grade (``core_clk`` at 800 ps).
- Its tone and twiddle tables are held in smaller memories, which store only
  the used bits of each word (`Memories`_). The bits that are not stored
  read as zero.
- The streams, the arithmetic, the ports, every register and the cycle count
  of a symbol (33,288 on the bench workload) are those of 1.7.
- The part has an outline of its own, so it is a new abstract for the chip.
- The parts of releases 1.0 to 1.7 keep their memories.

Memories
--------

Every part has three symbol buffers and four transform banks in the same
macros. The tone and twiddle tables of the packed part are held in smaller
macros than in the other parts.

===============  ========================  ==========================================
Memory           Releases 1.0 to 1.7       Packed part (release 1.8)
===============  ========================  ==========================================
Symbol buffers   3 ``fakeram_256x128``     3 ``fakeram_256x128``
Transform banks  4 ``fakeram7_256x34``     4 ``fakeram7_256x34``
Tone table       1 ``fakeram7_64x256``     2 ``fakeregfile_64x64``
Twiddle table    1 ``fakeram_256x128``     1 ``fakeram_256x64``, 1 ``fakeram7_256x32``
Macros           9                         11
===============  ========================  ==========================================

Each memory returns its read data one cycle after the address in every part.

Tone table
----------

Each 256-bit word of the tone table holds one tone, and a word is always
written whole.

=========  ====================================
Bits       Field
=========  ====================================
9:0        bin index ``k[t]``
63:10      zero
81:64      C, I part
99:82      C, Q part
127:100    zero
145:128    g, I part
163:146    g, Q part
191:164    zero
209:192    d, I part
227:210    d, Q part
255:228    zero
=========  ====================================

A write through AXI4-Lite stores the index and clears the other fields. The
engine ignores the stored C and d in the first iteration of each symbol.

In releases 1.0 to 1.7 the wrapper ``cfr_sram_64x256`` holds the whole word
in one ``fakeram7_64x256``, which has no write mask. In the packed part the
same wrapper holds the 118 used bits in two ``fakeregfile_64x64`` register
files at the tone's address:

===========  =========  ==================  =========
Instance     Data bits  Field               Word bits
===========  =========  ==================  =========
u_macro_0    9:0        bin index ``k[t]``  9:0
u_macro_0    45:10      C                   99:64
u_macro_0    63:46      g, I part           145:128
u_macro_1    17:0       g, Q part           163:146
u_macro_1    53:18      d                   227:192
u_macro_1    63:54      zero                none
===========  =========  ==================  =========

The other bits of the word read as zero. Each register file is used as a
single-port memory. It reads when ``ce`` is high and ``we`` low, writes when
both are high, and has its write mask tied to all ones. Its read clock
``rclk`` and its write clock ``wclk`` each have a clock gate of their own,
enabled by ``ce && !we`` and ``ce && we`` respectively. This gives the
packed part 13 gated SRAM clock pins, against nine in 1.7.

Twiddle table
-------------

Entry ``e`` (0 to 255) holds ``W**e`` in bits 31:0, ``W**2e`` in bits 63:32
and ``W**3e`` in bits 95:64, each with the real part in the low 16 bits.
Bits 127:96 are zero. The values that the reference model writes are
``floor(32767*cos(a) + 0.5)`` and ``floor(-32767*sin(a) + 0.5)`` with
``a = 2*pi*n/1024``. The table is loaded by software, which can load other
values.

In releases 1.0 to 1.7 the table is a ``fakeram_256x128`` behind the wrapper
``cfr_sram_256x128``, which the symbol buffers use too. The packed part has
a wrapper of its own for the table, ``cfr_sram_256x96``, and keeps
``cfr_sram_256x128`` for the symbol buffers:

===========  ===================  =========  ===================
Instance     Macro                Data bits  Entry bits
===========  ===================  =========  ===================
u_macro_0    ``fakeram_256x64``   63:0       63:0 (W**e, W**2e)
u_macro_1    ``fakeram7_256x32``  31:0       95:64 (W**3e)
===========  ===================  =========  ===================

Bits 127:96 of the entry read as zero.

Symbol buffers
--------------

Word ``a`` of a symbol buffer holds beat ``a`` as it arrives on the stream.
Each buffer has its own state:

==========  ==========================================================
State       Meaning
==========  ==========================================================
free        holds nothing
filling     ingest is writing an accepted symbol
full        the whole symbol has arrived with ``tlast`` on beat 256
processing  the sequencer is running the iterations on it
done        the output pass has written the result
draining    drain is sending it
==========  ==========================================================

Ingest, processing and drain each keep a pointer into the ring of three
buffers and move it to the next buffer as soon as that buffer is in the
state that they need (free, full and done). A lone symbol is therefore
processed and sent without waiting for the next one.

Sequencer and schedule
----------------------

The sequencer starts a symbol when the processing pointer's buffer is full.
It reads the 64 tone words, keeps the indices and rebuilds the mask during
the first peak pass, and then runs the iterations and the output pass.

=====================================================  ==============
Step at four lanes                                     Cycles
=====================================================  ==============
Tone load and mask                                     64, hidden
Peak pass (256 beats of two cycles)                    about 540
FFT (four full stages and pruned stage 4)              about 2,210
IFFT (pruned stage 0 and four full stages)             about 2,200
Update (gather, ratio, direction, step, clear, write)  about 560
Iteration 1                                            about 3,310
Iterations 2 to 6                                      about 27,550
Output pass                                            about 2,740
Symbol without scaler waits                            about 33,600
=====================================================  ==============

The bound is 39,000 cycles from the input beat with ``tlast`` to the first
output beat of the same symbol, less the scaler's wait cycles. At the air
rate a symbol arrives every 40,137 cycles (35.68 us), so processing keeps
pace with the stream.

Lanes
-----

``LANES`` is the number of samples per cycle of the transform datapath and
the peak pass. The RTL is built for four lanes, the value that the first
synthesis chose. At four lanes a butterfly takes one read slot and one write
slot, and six iterations fit the symbol period. At two lanes a butterfly
takes two read slots and two write slots, and only three iterations fit,
with ``L`` chosen so that each write pair falls in a write slot. At three
lanes the four banks cannot be served in whole slots, so three lanes is not
offered.

Clocks
------

``core_clk`` runs the datapath, the memories and both streams. ``cfg_clk``
runs at half its frequency and runs the AXI4-Lite slave and its registers.
It is made from ``core_clk`` outside the macro, so every rising edge of
``cfg_clk`` meets a rising edge of ``core_clk``. Paths between the two clocks
are ordinary timed paths, with no synchronizers.

The two clock pins of each instance must be aligned within 10 ps. This skew
is added to the setup and hold uncertainty of every path between the clocks,
and the chip's clock plan must hold it at every instance.

Values pass between the domains in three ways only:

- Settings and table requests are cfg registers that the core side samples.
- Status, counters and event flags are core registers that the cfg side
  samples.
- Event clears are toggles. A write of 1 to an event bit inverts a cfg
  toggle, and the core side acts on it at exactly one core edge, so a new
  event at any core edge around the clear survives.

Resets
------

Both resets are synchronous and active low. Each clears only its own domain.
Every flip-flop with a reset has a synchronous one, because the ASAP7 scan
flip-flops have no asynchronous reset.

==============  =======================  ===================================
Reset           Minimum length           Clears
==============  =======================  ===================================
``core_rst_n``  8 ``core_clk`` cycles    buffer states, sequencer, datapath,
                                         event flags, counters, status
``cfg_rst_n``   4 ``cfg_clk`` cycles     AXI4-Lite slave, settings,
                                         ``CONTROL.RUN``, ``IRQ_ENABLE``,
                                         twiddle staging
==============  =======================  ===================================

Neither reset clears a memory. The tone and twiddle tables keep their
content, and a symbol after a reset of either domain uses the table as it
stands.

Each reset is registered once inside its domain, and the logic behind a port
takes that registered reset. The port's ready and valid flip-flops take the
reset pin directly and stay low until the logic has left reset. So a ready
output is low at every edge at which the logic behind it samples its reset.
A transfer that completes at the first edge of a reset is taken by the port
and then discarded by the reset.

Each clock gate is held open while its domain is in reset, so that every
flip-flop behind it sees the reset.

**Core reset alone.** Symbols in the buffers and in ingest are lost, and
``s_axis_tready`` and ``m_axis_tvalid`` are low. A register access that needs
the core side (a table access) completes with SLVERR and has no effect. Ingest
waits for a new symbol after the reset, so a symbol whose beats straddle the
reset is not accepted in part.

**Configuration reset alone.** The AXI4-Lite ready and valid outputs are low
and ``CONTROL.RUN`` clears, so ingest stops at the next symbol boundary. A
symbol in ingest is completed. Every accepted symbol is processed and
drained with the settings that it captured.

A register write whose last handshake is at C0-2 (C0 as in Both resets
together) is performed at C0 without a response, and the register holds
the written value until the reset clears it at C0+2, so the core side sees
it for two cycles. A cut RUN set therefore lets two beats into the skid
buffer, where they wait as after a RUN clear. An ``EVENTS`` clear performed
at C0 is dropped, because the core side ignores the clear toggles while the
cfg side is in reset. A write taken at C0, where the ready outputs are
still high, is discarded.

Both resets together
~~~~~~~~~~~~~~~~~~~~

When both resets are applied close together, the outcome depends on their
offset, and it is exact at each offset. Let K0 be the first core edge that
samples ``core_rst_n`` low and C0 the first ``cfg_clk`` edge that samples
``cfg_rst_n`` low. The offset d is K0 minus C0 in ``core_clk`` cycles, and
every edge below is counted in ``core_clk`` cycles from C0. L is the length
of the core reset in ``core_clk`` cycles and Lc that of the configuration
reset in ``cfg_clk`` cycles.

The core logic samples its registered reset at K0+1 to K0+L and runs again
from K0+L+1. The cfg logic samples its registered reset at C0+2 to C0+2Lc and
runs again from C0+2Lc+2. ``CONTROL.RUN`` clears at C0+2, and the core side
sees it clear from C0+3. The core side keeps no copy of RUN. If its logic
leaves reset while it still sees RUN set, the engine runs for a few cycles
before RUN clears, and this window decides the outcome.

Only ``cfg_clk`` flip-flops sample the ``cfg_rst_n`` pin (the registered
reset and the AXI4-Lite ready and valid flip-flops). You can therefore drive
``cfg_rst_n`` low, and high again, in either half of the ``cfg_clk`` period.
Both phases give the same outcome at every d.

With RUN set before the resets, the outcome is:

================  ==========================  ===================  ==================================
Offset            ``STATUS.STOPPED``          ``EVENTS.STOPPED``   Input stream
================  ==========================  ===================  ==================================
d <= -L-1         falls at K0+L+1, rises      set one cycle after  one symbol of 256 beats starts in
                  when the window symbol has  that rise            the window, with the settings from
                  drained if RUN is still                          before the configuration reset
                  clear
d = -L or 1-L     falls at K0+L+1, rises at   set at C0+5          two beats wait in the skid buffer
                  C0+4                                             and start the first symbol after
                                                                   RUN is set again
d >= 2-L          does not fall after the     clear                no beat is taken
                  core reset
================  ==========================  ===================  ==================================

The stream column assumes that your source offers a new symbol from the end of
the core reset and holds ``s_axis_tvalid`` high. In the first row
``s_axis_tready`` rises at K0+L+2, the first beat transfers at K0+L+3 and
starts the symbol at K0+L+4, and the port takes no beat after the symbol's
``tlast``. The window symbol is processed and drained like any other. It sets
``EVENTS.SYMBOL_DONE`` when it leaves, and ``STATUS`` reads 1 (BUSY) until
then. If you set RUN again before it drains, ``STATUS.STOPPED`` does not rise
and no STOPPED event follows. In the second row the two beats transfer at
K0+L+3 and K0+L+4, no symbol starts in the window, and the waiting beats take
the settings in force when RUN is set again. ``STATUS`` reads 2 (STOPPED).

The boundaries for the three length pairs that the testbench uses are:

==============================  =============  ==============  ==============
Lengths                         d <= -L-1      d = -L, 1-L     d >= 2-L
==============================  =============  ==============  ==============
8 ``core_clk``, 4 ``cfg_clk``   d <= -9        d = -8, -7      d >= -6
8 ``core_clk``, 8 ``cfg_clk``   d <= -9        d = -8, -7      d >= -6
16 ``core_clk``, 4 ``cfg_clk``  d <= -17       d = -16, -15    d >= -14
==============================  =============  ==============  ==============

In the second pair the edges that sample ``core_rst_n`` low lie inside those
that sample ``cfg_rst_n`` low for d = 0 to 7, and in the third pair the
reverse holds for d = -9 to 0. Neither nesting adds an outcome. The longer
configuration reset only moves the end of the cfg reset, and the longer core
reset moves the boundaries by its extra length.

For d <= 1-L the core reset ends the work in progress before the window opens.
An idle engine, a symbol in ingest, in processing or draining, and pending
events therefore all give the outcome of the table, and the core reset clears
the pending events. For d >= 2-L the configuration reset acts first, so a
symbol in flight continues under the rules for the configuration reset alone
until the core reset discards it. No event is left afterwards, because the core
reset clears any event set before it ends. With RUN clear before the resets,
nothing runs at any offset. ``STATUS.STOPPED`` stays set, no event is raised
and no beat is taken.

Releases 1.7 and 1.8 follow the whole table. Releases 1.0 to 1.6 have no
``EVENTS.STOPPED`` and follow the other columns, so there you see the fall and
rise of STOPPED only in ``STATUS.STOPPED``.

In the first cycles after each reset ends, the ports behave as follows:

==================================  ====================================  ===================================
Port                                After the core reset                  After the configuration reset
==================================  ====================================  ===================================
``s_axis_tready``                   low after K0+L and K0+L+1, high       low, unless a symbol is in ingest
                                    after K0+L+2 only if d <= 1-L
``m_axis_tvalid``                   low until a symbol is processed       low, unless a symbol is draining
``s_axil_awready``,                 not changed by the core reset, and    low after C0+2Lc, high after
``s_axil_wready``,                  low while the cfg side is in reset    C0+2Lc+2
``s_axil_arready``                  (C0 to C0+2Lc+1)
``s_axil_bvalid``,                  as for the ready outputs              low
``s_axil_rvalid``
``irq``                             low                                   low, since ``IRQ_ENABLE`` is clear
==================================  ====================================  ===================================

A symbol is in ingest or draining after the configuration reset only in the
window of the first row, or when the core reset comes after C0+2Lc+2. With
events pending and enabled, ``irq`` falls at the first ``cfg_clk`` edge after
K0+1 or at C0+2, whichever comes first. A STOPPED event set in the window
stays pending with ``IRQ_ENABLE`` clear, and ``irq`` rises one ``cfg_clk``
cycle after you set ``IRQ_ENABLE`` bit 2.

A ``TONE`` read that you start as the configuration reset ends is taken at
C0+2Lc+4, and its request reaches the core side at W = C0+2Lc+8. It returns
SLVERR and zero when ``core_rst_n`` is sampled low at W, W+1 or W+2, and in
the first row of the table, because the engine is then not stopped. When the
core reset comes after W+2, the read succeeds if the engine has stopped by
then, and returns SLVERR if a symbol from before the resets is still in
flight. How a table access in flight meets both resets is given in the
interface document (Table accesses).

Stopping
--------

Clearing ``CONTROL.RUN`` lets ingest finish the symbol that it has started
and then accept no more. Every accepted symbol is processed and drained. The
engine counts as stopped (``STATUS.STOPPED``) when the core side sees
``CONTROL.RUN`` low, no buffer holds a symbol and ingest is between symbols.
Table accesses are served only then.

Errors
------

A symbol whose ``tlast`` comes before beat 256 is discarded, and the beat
after it starts a new symbol. A symbol without ``tlast`` on beat 256 is
discarded, and ingest drops beats up to and including the next beat with
``tlast``. The error of a missing ``tlast`` is counted at beat 256, and the
beats dropped after it count as a symbol in progress (``BUSY`` is set, and
a RUN clear takes effect after the beat with ``tlast``). Each case counts
one framing error and sets ``EVENTS.FRAMING``.
Arithmetic saturates wherever it can overflow.

Targets
-------

=============================  ===============================================
Target                         Value
=============================  ===============================================
``core_clk``                   889 ps at SS, 0.63 V, 100 C; hold also at FF
``cfg_clk``                    1,778 ps, divided from ``core_clk``
Uncertainty                    27 ps setup, 8 ps hold; 10 ps more between
                               the two clocks
Derates                        5% early and late; 10% on the SRAMs
Input stream delays            355 ps in and out
Output stream delays           445 ps in and out
AXI4-Lite delays               980 ps in and out, against ``cfg_clk``
Symbol                         39,000 cycles without scaler waits, six
                               iterations
Butterfly latency              11 cycles, bank read to bank write
Register fanout                at most 32 endpoints for each register of the
                               transform engine and the sequencer, counted
                               through buffers and inverters, scan input
                               included
Vt mix                         SLVT at most 35% of cells, LVT unrestricted
Layers                         M1 to M7 for signals, M8 and M9 for power
Static IR drop                 3% per rail
Outline                        rectangle, aspect 1:1 to 1.4:1, 53% starting
                               utilization
Pins                           both streams on the west edge on M4 and M6;
                               the rest on the north edge
=============================  ===============================================

The fanout budget leaves 31 functional loads, because the scan input of the
next flip-flop in the chain is the 32nd endpoint. Registers that still reach
more are copied after the first placement, and each copy takes the loads
nearest to it.

Modes
-----

=========  ==================  ==============  ========================
Mode       ``core_clk``        ``cfg_clk``     ``scan_en``
=========  ==================  ==============  ========================
func       889 ps              1,778 ps        0
shift      5 ns                5 ns            1
=========  ==================  ==============  ========================

In shift mode the eight scan chains (seven on ``core_clk``, one on
``cfg_clk``) shift from ``scan_in`` to ``scan_out``, and every clock gate is
open.
