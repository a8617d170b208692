r17: padding and port gates, a full run lost in routing
=======================================================

Run r17 is ``make signoff NUM_CORES=14`` from a checkout of commit 4f0a490,
started on an empty build folder. It is the first run with the one-site
padding of the multi-input AND-OR cells (commit d8eb422), the port gates at
the clock leaves and the post-tree repair on fresh port budgets (commit
b67dda8). Other work ran beside it: a CI trial at up to eight threads
during synthesis and placement, a tree trial at two threads, and from
21:17 the detailed route of trial r18.

Up to global route
------------------

Synthesis, floorplan, placement, the tree and global route took 58 minutes
(r14: about 75). On the placement, ``flow/report_paths.tcl`` at one thread
gives setup +1.0 ps at the slow corner and hold -10.9 ps at the fast one
(r14: +32.4 ps), with an HPWL of 248,890 um after detailed placement. The tree stage repeated the b67dda8 build of r16 line for
line: 4 port gates with 148 flops, 9 leaf splits, 17 lifts and 9 delay
cells::

    Port balance round 1, 0 cells, slow corner: 257 registers, -14.9 to +36.6 ps from the mean of all registers (521.9 ps), 0 more than 50 ps from it
    Post-CTS: 2 clock buffers without loads removed

The post-tree repair, on budgets from the final tree, found 61 setup
endpoints (worst -85.5 ps, ``u_loader/beat[1]``) and closed them with 7
resizes to +1.5 ps. Hold repair stopped at its buffer limit (693 buffers)
with -65.9 ps left for global route to finish.

Global route ended without overflow at 457,113 um (M2 demand 92,860). After
its repairs and the input-port mend (39 endpoints), no setup or hold
endpoint is violated (setup +3.2 ps, hold +2.1 ps)::

    Post-GRT: 0 setup and 0 hold endpoints violated

``make clock-report`` on the global routes:

=============================== ================== ================== ==================
global routes                   slow               typical            fast
=============================== ================== ================== ==================
port registers from the mean    -14.7 to +31.0 ps  -14.5 to +26.8 ps  -14.3 to +23.7 ps
worst register clock-pin slew   52.6 ps            38.6 ps            32.4 ps
=============================== ================== ================== ==================

r14's global routes gave -17.7 to +34.7 ps (slow) and +39.4 ps at the
fast corner, with a worst typical slew of 40.6 ps.

Detailed route
--------------

The router started at 19:00 on 14 threads. Pin access took 6 minutes and
the first iteration 65 minutes (12 hours 38 minutes of CPU time), with 28 GB
at its peak. It ended with 18,915 violations, against 19,735 in r14 and
23,480 in r13::

    [INFO DRT-0199]   Number of violations = 18915.
    Viol/Layer          M1     M2     V2     M3     V3     M4     V4     M5     V5     M6     V6     M7
    Recheck             29   4974      0   3612      0    811      0     78      0     27      0      3
    eolKeepOut           0   4554      0    232      0    369      0     21      0      0      0      3
    Short                0    982     17    182     20    231     22     64      0      7      0      0
    [INFO DRT-0267] cpu time = 12:38:08, elapsed time = 01:04:54, memory = 24830.63 (MB), peak = 27751.43 (MB)

The padding moved little. ``make drc-summary`` puts the padded AND-OR
cells under violations at nearly the same multiple of their share of cell
width as in r14 (OA211x2 2.33, AO221x1 6.38, AO33x2 5.45, OA33x2 4.31,
AO32x1 3.59), so their violations do not come from abutting neighbours.
They lie between the pins of one cell, mostly M2 end-of-line keep-outs at
the access points. Violations grow with the local cell density: tiles of
5 um at 45% density hold 15.8 on average, at 60% 26.4 and at 65% 30.9.

The second iteration had reached 70% with 9,420 violations after 68 minutes
when the router was killed by the kernel for want of memory, at 30.5 GB:
a second detailed route (trial r18, below) had started beside it at 21:17.
The machine has 48 GB, and one router of this block takes up to 30, so two
routes cannot run at once. r17 therefore has no routed database and no
sign-off run.
