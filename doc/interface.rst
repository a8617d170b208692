Interface
=========

The decoder takes frames of 2,048 channel LLRs on a 64-bit AXI4-Stream input
and returns 1,024 decoded bits per frame on a 32-bit AXI4-Stream output. A
small AXI4-Lite register block gives identification, counters and status.
Every input frame gives exactly one output frame, in order.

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
``s_axil_wstrb``        in    4     axil_clk
``s_axil_wvalid``       in    1     axil_clk
``s_axil_wready``       out   1     axil_clk
``s_axil_bresp``        out   2     axil_clk   always OKAY (0)
``s_axil_bvalid``       out   1     axil_clk
``s_axil_bready``       in    1     axil_clk
``s_axil_araddr``       in    8     axil_clk   byte address
``s_axil_arvalid``      in    1     axil_clk
``s_axil_arready``      out   1     axil_clk
``s_axil_rdata``        out   32    axil_clk
``s_axil_rresp``        out   2     axil_clk   always OKAY (0)
``s_axil_rvalid``       out   1     axil_clk
``s_axil_rready``       in    1     axil_clk
``scan_en``             in    1                scan shift enable, 0 in functional mode
``scan_in``             in    16               scan chain inputs
``scan_out``            out   16               scan chain outputs
======================= ===== ===== ========== =================================================

Clocks and resets
-----------------

``axil_clk`` has half the frequency of ``clk``, and each of its rising edges
coincides with a rising edge of ``clk`` at the pins. The two clocks are timed
together, so signals cross between them without synchronizers.

Both resets are synchronous and active low. Hold ``rst_n`` low for at least two
``clk`` cycles and ``axil_rst_n`` low for at least one ``axil_clk`` cycle. Each
reset may be asserted alone, at any time.

A core reset is counted in ``clk`` edges. R0 is the first edge that samples
``rst_n`` low, and R1 the first edge that samples it high again.

* The handshake and status outputs (``s_axis_tready``, ``m_axis_tvalid``,
  ``m_axis_tlast``, ``m_axis_tuser``, ``stat_busy`` and ``stat_frame_start``)
  are low from R0 until R1 + 3. They come from flops, so they can still be
  high in the cycle before R0, and a transfer at R0 completes normally.
* The core logic is reset at the edges R0 + 3 to R1 + 2. The delay lets a
  beat accepted at R0, and a register write accepted up to two cycles later,
  act before the logic behind them is reset. No port accepts a transfer while
  the core logic is in reset.
* Every frame in the decoder is dropped, whether it is being loaded, waiting,
  being decoded or being output, and its remaining output beats are never
  sent. A beat accepted at R0 is dropped with the frame that it belongs to.
* The counters and ``LAST_STATUS`` are cleared.
* The AXI4-Lite slave accepts no new transaction after the first
  ``axil_clk`` edge at or after R0, until the core is out of reset (see
  "Registers"). A response that is already pending is still given.

``s_axis_tready`` can rise again after R1 + 3, so the first beat after a core
reset is accepted at R1 + 4 at the earliest. That beat is always beat 0 of a
new frame. A source that resumes a frame interrupted by the reset therefore
produces one output frame from the remaining beats. Ended by ``tlast`` before
256 beats, it is a frame with an early ``tlast`` and has ``EARLY`` set in its
status.

While ``axil_rst_n`` is low, every AXI4-Lite ready and valid output is low and
any transaction in progress is abandoned. The core keeps decoding and counting.

A clear command acts exactly once for each write that is accepted. A reset of
either domain alone never creates a clear and never loses one that was
accepted before it. A transfer offered in the first cycle after either reset
ends is held by its source and is accepted at the edge given above for the
stream, and under "Registers" for AXI4-Lite.

LLR stream
----------

A frame is 256 beats. Beat b carries the LLRs of channel bits 8b to 8b + 7,
one per byte lane, lane i in bits 8i + 7 to 8i. Each LLR is a 6-bit two's
complement number in bits 5 to 0 of its lane. Bits 7 and 6 are ignored, and
-32 is read as -31. ``s_axis_tlast`` marks beat 255.

The decoder holds two frame buffers. A beat is accepted (``s_axis_tready``
high) while a buffer is being filled. A frame whose last beat is stored waits
in its buffer until the decoder is free, and the buffer is free again once that
frame has been decoded. When both buffers hold frames, ``s_axis_tready`` stays
low and the offered beat waits.

Two framing errors are handled so that every frame still produces one output
frame with the same latency:

* Early ``tlast`` at beat b < 255: the frame ends there. Channel bits from
  8(b + 1) onward read as zero LLRs. Status bit ``EARLY`` is set.
* No ``tlast`` at beat 255: the frame ends at beat 255 and is decoded at
  once. The beats that follow are accepted and discarded up to and including
  the next beat with ``tlast``. Status bit ``LONG`` is set.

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
are paced. Beat 0 is presented within 16 cycles of the frame's last decision,
and each later beat 33 cycles after the one before it while
``m_axis_tready`` is high. ``m_axis_tvalid`` is low between beats, and the
last beat comes 1,023 cycles after the first.

The stream follows the AXI4-Stream rules. Once ``m_axis_tvalid`` is high, it
and the data stay unchanged until the beat is accepted. While the output is
stalled, decoding of the next frame goes on until it reaches its iteration-5
outer pass, where it waits until the stalled frame's last beat is accepted.

Timing
------

===================== =========================================================== ===========
figure                definition                                                  bound
===================== =========================================================== ===========
frame time            cycles between the starts of consecutive frames under        23,000
                      back-to-back input with the output always ready
latency               cycles from a frame's last stored beat to its first output  23,200
                      beat, when the last beat arrives with no frame being
                      decoded or waiting and the output ready
===================== =========================================================== ===========

The bounds are those of the two-window build (``WINDOWS = 2``), which the
requirements set at twice the four-window figures of 11,500 and 11,600
cycles.

The latency is the same for every frame, including frames with framing
errors. A frame that arrives while another is being decoded waits for it, so
its latency from the last beat is longer. Under back-to-back input the time
from ``stat_frame_start`` to the frame's first output beat is the same for
every frame. The measured figures are given in the run records.

``stat_frame_start`` pulses for one cycle in the cycle in which a frame's first
pass starts. ``stat_busy`` is high from the first accepted beat of a frame
until the last output beat of the last frame held is accepted.

Registers
---------

The register block is an AXI4-Lite slave with an 8-bit byte address and 32-bit
data. Address bits 1 and 0 are ignored. Reads of unmapped addresses return
zero, writes to them are ignored, and every response is OKAY.

======= =================== ===== =================================================
address name                type  contents
======= =================== ===== =================================================
0x00    ``ID``              RO    0x54444543
0x04    ``CONFIG``          RO    bits 7:0 window datapaths per array (2), bits 15:8
                                  iterations (6), bits 31:16 frame bits (1024)
0x08    ``STATUS``          RO    bit 0 busy, bit 1 buffer 0 holds a frame, bit 2
                                  buffer 1 holds a frame, bit 3 decoding, bit 4
                                  output pending
0x0C    ``FRAMES_IN``       RO    frames whose last beat was stored
0x10    ``FRAMES_OUT``      RO    frames whose last output beat was accepted
0x14    ``FRAMING_ERRORS``  RO    frames with ``EARLY`` or ``LONG`` set, counted at
                                  the last stored beat
0x18    ``DISAGREE_FRAMES`` RO    frames output with ``AGREE`` clear
0x1C    ``LAST_STATUS``     RO    bits 15:0 the status of the last frame output
0x20    ``CONTROL``         WO    bit 0 ``CLEAR``: clear the four counters and
                                  ``LAST_STATUS``. Reads as zero
======= =================== ===== =================================================

The counters are 32 bits wide and wrap around. A write acts on ``CONTROL``
only where ``s_axil_wstrb[0]`` is set.

``s_axil_arready`` is high whenever no read response is pending, so a read is
accepted at the first ``axil_clk`` edge at which ``s_axil_arvalid`` is high.
``s_axil_rvalid`` rises after that edge with the data sampled there.

A write is accepted one cycle after ``s_axil_awvalid`` and ``s_axil_wvalid``
are first seen high together with no write response pending.
``s_axil_awready`` and ``s_axil_wready`` rise together for that one cycle, and
``s_axil_bvalid`` rises after the accepting edge. The registered ready keeps
the port's input budget and output budget in separate cycles, because both
together exceed the ``axil_clk`` period.

The slave follows the core reset through a flop on ``axil_clk``, because
its ready outputs must come from ``axil_clk`` flops to meet the port budgets.
With A0 the first ``axil_clk`` edge at or after R0, a read or a write can
still be accepted at A0. It completes against the core as it was before the
reset: a read returns the values of that edge, and a clear acts at the next
``clk`` edge, before the core logic is reset at R0 + 3. With A1 the first
``axil_clk`` edge at or after R1 + 3, no transfer is accepted after A0 up to
and including A1, and transfers are accepted again from the edge after A1. A read or a write that is offered during a core reset, and
held, is therefore accepted at the ``axil_clk`` edge that follows A1.

Because ``axil_rst_n`` acts directly on the ready and valid outputs, they are
low for the whole of a register reset, including its first cycle. A read or
a write offered in the first cycle after a register reset ends follows the
rules above.

Where requests meet:

* A read and a write accepted in the same cycle are independent. A read of a
  counter in the cycle that a clear is accepted returns the value before the
  clear.
* A clear takes effect in the core one ``clk`` cycle after the write is
  accepted, before any later read can be accepted, so a read accepted after
  the write response returns the cleared value.
* A clear and a counted event in the same ``clk`` cycle: the clear wins and
  the event is not counted.
