Interface
=========

The decoder takes frames of 2,048 channel LLRs on a 64-bit AXI4-Stream input
and returns 1,024 decoded bits per frame on a 32-bit AXI4-Stream output. A
small AXI4-Lite register block gives identification, counters and status.
Every input frame gives exactly one output frame, in order, unless a core
reset drops it or it is discarded after a long frame.

In this chapter an edge is a rising edge of ``clk`` unless ``axil_clk`` is
named, and a cycle is a ``clk`` cycle. A transfer is accepted at the edge that
samples its valid and its ready both high. An output that rises or falls at
an edge is first sampled with its new value at the next edge.

Ports
-----

======================= ===== ===== ========== =================================================
port                    dir   width clock      function
======================= ===== ===== ========== =================================================
``clk``                 in    1                core clock, 1.0 GHz
``rst_n``               in    1     clk        core reset, active low, synchronous
``axil_clk``            in    1                register clock, 500 MHz, divided from ``clk``
``axil_rst_n``          in    1     axil_clk   register reset, active low, synchronous
``s_axis_tdata``        in    64    clk        eight channel LLRs
``s_axis_tvalid``       in    1     clk
``s_axis_tlast``        in    1     clk        last beat of a frame
``s_axis_tready``       out   1     clk
``m_axis_tdata``        out   32    clk        32 decoded bits
``m_axis_tvalid``       out   1     clk
``m_axis_tlast``        out   1     clk        beat 31 of a frame
``m_axis_tuser``        out   16    clk        frame status on beat 31, zero otherwise
``m_axis_tready``       in    1     clk
``stat_busy``           out   1     clk        a frame is held anywhere in the decoder
``stat_frame_start``    out   1     clk        one-cycle pulse as a frame's first pass starts
``s_axil_awaddr``       in    8     axil_clk   byte address
``s_axil_awvalid``      in    1     axil_clk
``s_axil_awready``      out   1     axil_clk
``s_axil_wdata``        in    32    axil_clk
``s_axil_wstrb``        in    4     axil_clk   only bit 0 is used
``s_axil_wvalid``       in    1     axil_clk
``s_axil_wready``       out   1     axil_clk   equal to ``s_axil_awready``
``s_axil_bresp``        out   2     axil_clk   always OKAY (0)
``s_axil_bvalid``       out   1     axil_clk
``s_axil_bready``       in    1     axil_clk
``s_axil_araddr``       in    8     axil_clk   byte address
``s_axil_arvalid``      in    1     axil_clk
``s_axil_arready``      out   1     axil_clk
``s_axil_rdata``        out   32    axil_clk   valid only while ``s_axil_rvalid`` is high
``s_axil_rresp``        out   2     axil_clk   always OKAY (0)
``s_axil_rvalid``       out   1     axil_clk
``s_axil_rready``       in    1     axil_clk
``scan_en``             in    1                scan shift enable, 0 in functional mode
``scan_in``             in    16    see note   scan chain inputs
``scan_out``            out   16    see note   scan chain outputs
======================= ===== ===== ========== =================================================

Chains 0 to 14 are timed on ``clk`` and chain 15 on ``axil_clk``. Every
output is driven by flops or is constant, and no input reaches an output in
the same cycle, except that ``axil_rst_n`` gates the AXI4-Lite ready and valid
outputs directly.

LLR stream
----------

A frame is 256 beats. Beat b carries the LLRs of channel bits 8b to 8b + 7,
one per byte lane, lane i in bits 8i + 7 to 8i. Each LLR is a 6-bit two's
complement number in bits 5 to 0 of its lane. Bits 7 and 6 are ignored, and
-32 is read as -31. ``s_axis_tlast`` marks beat 255.

The decoder holds two frame buffers and fills them in turn. Buffer 0 is
filled first after a core reset. A beat is
accepted (``s_axis_tready`` high) while the buffer to fill is free. A frame
whose last beat is stored waits in its buffer until the decoder is free, and
the buffer is free again once that frame has been decoded.

Two framing errors are handled so that every stored frame still produces one
output frame with the same latency:

* Early ``tlast`` at beat b < 255: the frame ends there. Channel bits from
  8(b + 1) onward read as zero LLRs. Status bit ``EARLY`` is set.
* No ``tlast`` at beat 255: the frame ends at beat 255 and is decoded at
  once. The beats that follow are accepted and discarded up to and including
  the next beat with ``tlast``. Status bit ``LONG`` is set. If the next
  ``tlast`` is that of the following frame, the whole following frame is
  discarded, gives no output and is not counted.

A frame's last stored beat is its ``tlast`` beat, or beat 255 of a long frame.

Decoded stream
--------------

Each frame gives 32 beats. Bit i of beat b is the decision on information bit
u(32b + i). ``m_axis_tlast`` is high on beat 31, and ``m_axis_tuser`` carries
the frame status on beat 31 and is zero on the other beats.

=========== ============= ==========================================================
tuser bits  field         meaning
=========== ============= ==========================================================
10:0        ``DISAGREE``  decisions that differ between iterations 5 and 6 (0 to 1024)
11          ``AGREE``     ``DISAGREE`` is zero
12          ``EARLY``     the frame ended with an early ``tlast``
13          ``LONG``      the frame had no ``tlast`` at beat 255
15:14                     zero
=========== ============= ==========================================================

The reorder buffer shifts one decision out per cycle, so the beats of a frame
are paced. Beat 0 is offered at the second edge after the one at which the
frame's decoding ends (``STATUS`` bit ``DECODING`` falls), and each later
beat 33 cycles after the one before it while ``m_axis_tready`` is high.
``m_axis_tvalid`` is low between beats, and the last beat comes 1,023 cycles
after the first.

The stream follows the AXI4-Stream rules. Once ``m_axis_tvalid`` is high, it
and the data stay unchanged until the beat is accepted, unless a core reset
begins. Behaviour under backpressure is given in section "Where requests
meet".

Timing
------

=============== =================================================================
figure          definition
=============== =================================================================
frame time      cycles between the ``stat_frame_start`` pulses of consecutive
                frames under back-to-back input with the output always ready
latency         cycles from the edge that accepts a frame's last stored beat to
                the edge that accepts its first output beat, when the last beat
                arrives with no frame being decoded or waiting and the output
                ready
=============== =================================================================

The limits on both and the measured figures are in the specification,
section "Schedule and cycle budget". The latency is the same for every frame,
including frames with framing errors. A frame that arrives while another is
being decoded waits for it, so its latency from the last beat is longer.
Under back-to-back input the time from the edge that samples
``stat_frame_start`` high to the edge that accepts the frame's first output
beat is the same for every frame (21,495 cycles in r13 and r22).

``stat_frame_start`` is high for one cycle. It rises at the second edge
after the one that accepts the frame's last stored beat if the decoder is
free, and otherwise at the edge after the previous frame's decoding ends.
``stat_busy`` rises at the edge that accepts a frame's first beat and falls at
the edge that accepts the last output beat of the last frame held.

Registers
---------

The register block is an AXI4-Lite slave with an 8-bit byte address and 32-bit
data. Address bits 1 and 0 are ignored. Reads of unmapped addresses (0x24 to
0xFF) return zero, writes to them and to read-only registers are ignored, and
every response is OKAY. The reset values are those after a core reset.

======= =================== ====== ============ ==============================================
address name                access reset        contents
======= =================== ====== ============ ==============================================
0x00    ``ID``              RO     0x54444543   "TDEC" in ASCII
0x04    ``CONFIG``          RO     0x04000602   bits 7:0 window datapaths per array (2),
                                                bits 15:8 iterations (6), bits 31:16 frame
                                                bits (1024)
0x08    ``STATUS``          RO     0x00000000   decoder state, see below
0x0C    ``FRAMES_IN``       RO     0x00000000   frames whose last beat was stored
0x10    ``FRAMES_OUT``      RO     0x00000000   frames whose last output beat was accepted
0x14    ``FRAMING_ERRORS``  RO     0x00000000   frames with ``EARLY`` or ``LONG`` set,
                                                counted with ``FRAMES_IN``
0x18    ``DISAGREE_FRAMES`` RO     0x00000000   frames output with ``AGREE`` clear
0x1C    ``LAST_STATUS``     RO     0x00000000   bits 15:0 the status of the last frame
                                                output, bits 31:16 zero
0x20    ``CONTROL``         WO     reads 0      bit 0 ``CLEAR``: write 1 to clear the four
                                                counters and ``LAST_STATUS``
======= =================== ====== ============ ==============================================

The counters are 32 bits wide and wrap around. ``FRAMES_IN`` and
``FRAMING_ERRORS`` count at the second edge after the edge that accepts a
frame's last stored beat. ``FRAMES_OUT``, ``DISAGREE_FRAMES`` and
``LAST_STATUS`` change at the edge that accepts a frame's last output beat. A
write clears only if ``s_axil_wstrb[0]`` and ``s_axil_wdata[0]`` are both
set.

===== ==================== ===========================================================
bit   field                set while
===== ==================== ===========================================================
0     ``BUSY``             ``stat_busy`` is high
1     ``BUFFER_0``         frame buffer 0 holds a whole frame that is not yet decoded
2     ``BUFFER_1``         frame buffer 1 holds a whole frame that is not yet decoded
3     ``DECODING``         a frame is being decoded, from its ``stat_frame_start``
4     ``OUTPUT_PENDING``   a decoded frame has output beats not yet accepted
31:5                       zero
===== ==================== ===========================================================

Let E be the edge at which ``DECODING`` falls for a frame. Its buffer bit
falls and ``OUTPUT_PENDING`` rises at E + 1, and ``OUTPUT_PENDING`` falls at
the edge that accepts the frame's last output beat. A buffer bit rises at the
edge after the one that accepts the frame's last stored beat.

A read is accepted at the first ``axil_clk`` edge at which
``s_axil_arvalid`` is high and no read response is pending.
Outside a reset, ``s_axil_arready`` is high whenever no read response is
pending. The read
returns the register values of the cycle before the accepting edge, and
``s_axil_rvalid`` rises at that edge.

A write is accepted at the ``axil_clk`` edge after the first one that samples
``s_axil_awvalid`` and ``s_axil_wvalid`` high together with no write response
pending. ``s_axil_awready`` and ``s_axil_wready`` are high together for that
one ``axil_clk`` cycle, and ``s_axil_bvalid`` rises at the accepting edge. A
``CLEAR`` acts at the ``clk`` edge after the accepting edge.

With ``s_axil_rready`` and ``s_axil_bready`` held high, a read can be
accepted every second ``axil_clk`` cycle and a write every third.

Clocks and resets
-----------------

``axil_clk`` has half the frequency of ``clk``, and each of its rising edges
coincides with a rising edge of ``clk`` at the pins. The two clocks are timed
together, so signals cross between them without synchronizers.

Both resets are synchronous and active low. Hold ``rst_n`` low for at least two
``clk`` cycles and ``axil_rst_n`` low for at least one ``axil_clk`` cycle.
Assert both at power-up. After that, each reset may be asserted alone or
together with the other, at any time, with the outcomes below.

Core reset
~~~~~~~~~~

A core reset is described by these edges:

====== ==========================================================================
edge   definition
====== ==========================================================================
R0     the first edge that samples ``rst_n`` low
R1     the first edge that samples ``rst_n`` high again
A0     the first ``axil_clk`` edge at or after R0
A1     the first ``axil_clk`` edge at or after R1 + 3
====== ==========================================================================

* A stream beat or an output beat can still be accepted at R0, and an
  AXI4-Lite read or write at A0. They complete normally, and a ``CLEAR``
  accepted at A0 acts before the core logic is reset. A read accepted at A0
  returns the values from before the reset, except that ``BUSY`` follows
  ``stat_busy``.
* ``s_axis_tready``, ``m_axis_tvalid``, ``m_axis_tlast``, ``m_axis_tuser``,
  ``stat_busy`` and ``stat_frame_start`` go low at R0. ``s_axis_tready``
  rises again at R1 + 3, and the other outputs can rise from R1 + 3. The
  first beat after a core reset is accepted at R1 + 4 at the earliest.
* The core logic is reset at the edges R0 + 3 to R1 + 2. No port accepts a
  transfer while the core logic is in reset.
* Every frame in the decoder is dropped, whether it is being loaded, waiting,
  being decoded or being output, and its remaining output beats are never
  sent. A beat accepted at R0 is dropped with the frame that it belongs to.
* The counters and ``LAST_STATUS`` are cleared. ``axil_rst_n`` does not
  clear them.
* The AXI4-Lite slave accepts nothing after A0 up to and including A1, and
  accepts again from the ``axil_clk`` edge after A1. A response that is
  already pending is still given. A core reset whose R0 comes at or before
  the previous reset's A1 extends that window to its own A1.

The first beat accepted after a core reset is always beat 0 of a new frame.
A source that resumes a frame interrupted by the reset therefore produces one
output frame from the remaining beats. Ended by ``tlast`` before 256 beats,
it is a frame with an early ``tlast`` and has ``EARLY`` set in its status.

Register reset
~~~~~~~~~~~~~~

While ``axil_rst_n`` is low, every AXI4-Lite ready and valid output is low,
including in the cycle in which it falls, and any transaction in progress is
abandoned with its response. The core keeps loading, decoding and counting,
and the registers keep their values. A ``CLEAR`` write accepted before the
reset still clears the counters, even if its response is lost.

Let X be the first ``axil_clk`` edge that samples ``axil_rst_n`` high. A read
offered in the cycle before X is accepted at X, and a write at the
``axil_clk`` edge after X, by the usual rules (section "Registers").

Where requests meet
-------------------

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Case
     - Outcome
   * - AXI4-Lite read and write offered in the same cycle
     - The read is accepted first, at the first ``axil_clk`` edge, and the
       write at the next. The read returns the values from before any clear
       that the write makes.
   * - Read accepted at the same edge as a ``CLEAR`` write
     - The read returns the values from before the clear. A read of
       ``CONTROL`` returns zero at any time.
   * - Read accepted after a ``CLEAR`` write
     - A read accepted at the next ``axil_clk`` edge returns zero in every
       counter and in ``LAST_STATUS``. Events from that edge on are counted
       again.
   * - Counted event at the ``clk`` edge at which a clear acts
     - The clear wins and the event is not counted. For a write accepted at
       edge A, a last output beat accepted at A + 1 is not counted, one at A
       or earlier is cleared, and one at A + 2 or later is counted. A frame
       whose last stored beat is accepted at A - 1 is likewise missing from
       ``FRAMES_IN`` and ``FRAMING_ERRORS``.
   * - Write address and write data offered in different cycles
     - Neither is accepted until both are valid, and then both are accepted
       at the same edge.
   * - Second read or write while a response is pending
     - It waits. A read is accepted at the ``axil_clk`` edge after the one
       that takes its read response, and a write at the second
       ``axil_clk`` edge after the one that takes its write response. The
       order in which you take the two responses is free.
   * - ``CLEAR`` written while a frame is loaded, decoded or output
     - Only the counters and ``LAST_STATUS`` change. The frame goes on and
       is counted in ``FRAMES_OUT`` when its last beat is accepted, so
       ``FRAMES_OUT`` can exceed ``FRAMES_IN`` after a clear.
   * - ``STATUS`` or a counter read while it changes
     - Every field comes from the same cycle, the one before the accepting
       ``axil_clk`` edge, and a change at that edge shows in the next read.
       A read accepted at E + 1 (section "Registers") finds neither
       ``DECODING`` nor ``OUTPUT_PENDING`` set, while ``BUSY`` and the
       frame's buffer bit are still set.
   * - Input while both buffers hold frames
     - ``s_axis_tready`` is low and the offered beat waits. With E as in
       section "Registers", ``s_axis_tready`` rises at E + 1 together with
       ``stat_frame_start`` of the waiting frame, one edge before the
       finished frame's beat 0 is offered, so the beat is accepted at E + 2
       at the earliest. While the beats after a long frame are discarded,
       ``s_axis_tready`` stays high even with both buffers full.
   * - Output backpressure
     - The offered beat and its data hold. The next beat is offered 33 cycles
       after the held one was offered, or at the edge that accepts the held
       one, whichever is later.
   * - Output backpressure while the next frame is decoded
     - The next frame decodes up to its iteration-5 outer pass and waits
       there. It starts that pass at the edge after the stalled frame's last
       beat is accepted, and ``DECODING`` falls 4,316 cycles later at two
       windows and 2,188 at four (record "Restart after an output stall").
       It cannot finish while the stalled
       frame is output. The free buffer fills, and then ``s_axis_tready``
       stays low.
   * - Core reset while the register domain runs
     - The register block stays out of reset and takes nothing from after
       A0 up to A1 (section "Core reset").
   * - Register reset while the core runs
     - Frames, counters and ``STATUS`` are not affected (section "Register
       reset").
   * - Access in the first cycle after a core reset ends
     - A stream beat offered after R1 is accepted at R1 + 4 at the earliest,
       as beat 0 of a new frame. An AXI4-Lite read or write offered after R1
       is accepted at the ``axil_clk`` edge after A1, which is R1 + 5 or
       R1 + 6, and a read returns zero counters.
   * - Access in the first cycle after a register reset ends
     - A read is accepted at X, a write at the ``axil_clk`` edge after X
       (section "Register reset").
