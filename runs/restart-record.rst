Restart after an output stall
=============================

When the output of a frame is stalled while the next frame is decoded, the
next frame decodes up to its iteration-5 outer pass and waits there
(Interface, section "Where requests meet"). This record gives the cycles from
the start of that pass to the fall of ``DECODING`` at two and four windows.

What was run
------------

The command, in a checkout of commit 3ebeb36::

    make restart-record NUM_CORES=1

The script builds the bench under Verilator around ``tb/own/restart_tb.sv``,
once with the top's ``WINDOWS`` default of 2 and once with a copy of
``rtl/tdec.sv`` whose default is 4, and runs the bench's ``test=backpressure``
on each. In that run the first frame's output stops for 1.2 times its decode
time, so the second frame waits for it. The wrapper prints the edge at which
the waiting pass starts (the sequencer leaves its hold phase), the edge that
accepted the stalled frame's last output beat, and the edge at which
``DECODING`` falls. The script fails unless each run gives exactly one wait,
one fall and ``BENCH PASS``, and unless the pass starts at the edge after the
last output beat. ``make restart-record-fails`` runs it on a wrapper that
reports the start one edge late, and passes only if the script then fails.

Result
------

Output of the command::

    2 windows: pass started at edge 48541, the edge after the last output beat (48540); DECODING fell 4316 cycles later
    4 windows: pass started at edge 25204, the edge after the last output beat (25203); DECODING fell 2188 cycles later

``make restart-record-fails`` printed ``PASS: the check rejected the bad
input (FAIL: 2 windows: the pass started at edge)``.

======= ===================================== ======================
windows pass start after the last output beat DECODING falls
======= ===================================== ======================
2       next edge                             4,316 cycles later
4       next edge                             2,188 cycles later
======= ===================================== ======================

Only one wait per window count was measured, since the bench's backpressure
run has one. That the figure is the same on every wait rests on the fixed
length of each pass (specification, section "Schedule and cycle budget"); this
record does not measure a second wait.
