Latency and frame time, frame by frame
======================================

At two windows the decoder must start frames no more than 23,000 cycles apart
under back-to-back input, and must give a frame's first output beat no more
than 23,200 cycles after its last stored beat when the decoder is free
(Interface, section "Timing"). The same section asks that this latency be
the same for every frame, and that under back-to-back input the time from
``stat_frame_start`` to the frame's first output beat be the same for every
frame. This record checks each claim frame by frame, on the RTL and on the
final (routed) netlist of run r26, the release run of 1.1.

What was run
------------

The bench prints one line per frame at its first output beat. The line
gives the cycle of the frame's ``stat_frame_start`` pulse, the cycle of its
last stored beat, and the cycles from each of them to the output::

    cycle 43275: frame 1 (vector 1) first beat, started at cycle 21780, stored at cycle 539, 21495 cycles from its start, 42736 from its last stored beat

The record is this command, run in the clean checkout of commit 8423005
after run r26's ``make signoff``, which left the gate-level logs in
``build/signoff/tdec/gatesim/final``::

    make latency-record NUM_CORES=4

It runs ``tb/run_bench.sh +test=workload +test=latency`` on the RTL under
Verilator (logs named ``rtl`` below), then ``scripts/latency_record.py``
over those two logs and over the workload and latency logs of the
sign-off's gate-level runs on r26's final (routed) netlist, from its four
start states (``final/ones`` and ``final/seed1`` to ``final/seed3``). The
sign-off built its gate-level bench from the same ``tb/tdec_tb.sv``, so
every log prints the per-frame lines, and every column is read from them.

Result
------

Every claim holds, on the RTL and from all four gate-level starts, which
agree with the RTL to the cycle in every column::

    PASS: start to first output, every workload frame: 21,495 cycles over 40 frames, equal
    PASS: latency, every frame with the decoder free: 21,498 cycles over 20 frames, equal
    PASS: latency with the decoder free: 21,498 cycles over 20 frames, at most 23,200
    PASS: frame start spacing, workload: 21,494 cycles over 35 intervals, at most 23,000
    PASS: latency_record: 10 logs, start to first output 21495, latency 21498, frame start spacing at most 21494 cycles

The latency leaves 1,702 cycles to its bound and the frame time 1,506. The
20 frames with the decoder free are the three frames of each latency run,
an early-``tlast`` and a long frame among them, and frame 0 of each workload
run. ``signoff`` judges the bench's headline frame time and latency on the
RTL against the same bounds. This record adds every frame and the
gate-level runs. The earlier record of run r13 read gate-level logs that
were built before the per-frame line existed; its figures were the same.

Tables
------

A frame counts as having the decoder free when every earlier frame of its
run had given its last output beat before the frame's last beat was stored.
Latency is given only for those frames. Spacing is the cycles from the
previous frame's start. A row that is the same in several logs is written
once, with every log named in its first column. The rest of this section
is written by ``scripts/latency_record.py``.

.. include:: latency-record-tables.rst

Bad inputs
----------

``make latency-record-fails`` takes one cycle off frame 1's latency in r26's
``final/ones`` latency log, in its first-beat line and its last-beat line
alike, and runs the script on it with the matching workload log. The
script must fail on it, and did on r26's logs::

    FAIL: latency, every frame with the decoder free: 21,497, 21,498 cycles over 4 frames, equal
    FAIL: latency_record: latency, every frame with the decoder free is 21,497, 21,498, not equal
    PASS: the check rejected the bad input (decoder free is [^;]* not equal)

Before the case edited both lines, it edited only the last-beat line. On
r22's logs the script then failed on the disagreement between the two
lines ("frame 1's latency disagrees with its first beat line"), not on the
unequal latency, and the target reported that the check failed for the
wrong reason.

These cases were run by hand, each with the script exiting 1:

================================================ ==============================================================
bad input                                        the script's last line
================================================ ==============================================================
a latency log that does not exist                ``FAIL: latency_record: ... does not exist``
a Verilator warning inserted in a log            ``FAIL: latency_record: ... line 10 is not understood: ...``
an empty log                                     ``FAIL: latency_record: ... has no run header``
a latency log without its frame lines            ``FAIL: latency_record: ... holds no frames``
RTL frame 3 started one cycle late, line intact  ``... frame 3's start differs from the frame start interval``
one gate-level start interval set to 23,001      start to output not equal, frame start spacing not at most 23,000
``BENCH FAIL`` in place of ``BENCH PASS``        ``... ends with verdicts ['FAIL'], not one BENCH PASS``
a workload log alone                             ``FAIL: latency_record: no test=latency log was given``
================================================ ==============================================================

Not run
-------

The sign-off's logs on the synthesized netlist were not read. Frame time
and latency under output backpressure are outside these claims and were
not tabulated. The hand-run bad inputs in the table above were run on
r13's logs and were not repeated on r22's or r26's. The tables of section
"Result" are r26's, and equal r22's to the cycle.
