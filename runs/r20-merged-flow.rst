r20: the merged flow to global route
====================================

Run r20 builds commit eca0c57 from an empty build folder with
``make grt NUM_CORES=6``: the sequencer's root gate, the AND-OR cells left
out of synthesis and repair, BUFx6f SRAM clock buffers and the gate
upsizing for late port registers, together for the first time. It ran
beside CI's clean-clone run of the same commit and was stopped at the end
of the session.

CI placed the same commit at 4 threads: 57,098 cells, 18.1% SLVT, setup
+24.5 ps at the slow corner and hold -11.0 ps at the fast one
(``check-placed``), against 61,498 cells and +1.0 ps for commit 4f0a490.

The tree stage moved the new gate's cells beside it and built a 58-sink
tree for ``seq_clk_regs``. It split 12 long leaves and put 19 port gates on
register leaves. No register gate needed upsizing::

    Port balance before, slow corner: 258 registers, -35.4 to +31.3 ps from the mean of all registers (534.2 ps), 0 more than 50 ps from it
    Port balance round 1, 0 cells, slow corner: 258 registers, -14.4 to +24.1 ps from the mean of all registers (534.5 ps), 0 more than 50 ps from it

The post-tree repair found 53 setup endpoints and ended at +6.3 ps with 4
resizes. Hold repair stopped at its buffer limit at -35.5 ps, for global
route to finish (r17: -65.9 ps).

Global route ended without overflow at 458,749 um, with an M2 demand of
94,169 (r17: 457,113 um and 92,860)::

    M2              176224         94169           53.44%             0 /  0 /  0
    Total          2962591        598676           20.21%             0 /  0 /  0

The global-route hold repair then stuck on one scan input,
``u_outer/g_window[1].u_window/boundary[1][168]`` SI, 19.1 ps short of its
60 ps margin, and added a buffer an iteration (201 buffers at iteration
1,550) towards its 1% limit. The run was stopped there at 23:42, so its
post-route mend, setup and hold after global route, port report and clock
report were not reached, and nothing of it was routed.
