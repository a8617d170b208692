r21: the merged flow through detailed routing
=============================================

Run r21 continues run r20 with ``make signoff NUM_CORES=14``. It starts
from r20's clock-tree database, which is the same flow as commit a5277e8
(the commits between them change only ``runs/`` and the README), so
synthesis, placement and the tree were not run again. It is therefore not
a run from a clean checkout. It started at 00:04 and ran alone on the
machine.

Global route
------------

Global route took 31 minutes, 25 of them in the post-route repair. After
the setup repair, hold repair found 22,857 endpoints short of the 60 ps
margin and added 655 buffers to its 1% limit, over 1,960 passes, with the
same scan input as in r20 last
(``u_outer/g_window[1].u_window/boundary[1][168]`` SI, 19.1 ps short of
the margin). The delay-cell mend then closed 1 endpoint, and the
input-port mend 10 more. Wire and layer use match r20 exactly (458,749 um,
M2 demand 94,169, no overflow), as the same database went in.

After the final placement legalization and incremental route, setup is
-12.1 ps on seven enables of the loader's port gates
(``u_loader_port_gate_1_leaf_3`` ENA and its siblings, TNS -66.6 ps) and
hold is -1.6 ps on one SRAM data input (``u_chan_1/u_macro`` ``wd_in[63]``).
Both are left to the routed ECO.

``make clock-report`` on the global routes (one thread, 4 minutes)::

    Port balance on 5_1_grt.odb, global routes, slow corner: 258 registers, -20.3 to +16.6 ps from the mean of all registers (552.4 ps), 0 more than 50 ps from it
    Clock pins on 5_1_grt.odb, global routes, slow corner: 16205 pins, worst slew 60.1 ps at u_outer/g_window[0].u_window/beta_last[0][3]$_DFFE_PP_/CLK, 11 over 60 ps
    Port balance on 5_1_grt.odb, global routes, typical corner: 258 registers, -14.9 to +15.3 ps from the mean of all registers (395.2 ps), 0 more than 50 ps from it
    Clock pins on 5_1_grt.odb, global routes, typical corner: 16205 pins, worst slew 41.2 ps at u_outer/g_window[0].u_window/beta_last[0][3]$_DFFE_PP_/CLK, 0 over 60 ps
    Port balance on 5_1_grt.odb, global routes, fast corner: 258 registers, -13.5 to +16.0 ps from the mean of all registers (306.5 ps), 0 more than 50 ps from it
    Clock pins on 5_1_grt.odb, global routes, fast corner: 16205 pins, worst slew 31.8 ps at u_perm_pi2_wr/odd_chip_enable$_SDFF_PN0_/CLK, 0 over 60 ps

The slew limit of 60 ps applies at the typical corner only. The spread of
the port registers is 15 ps narrower than in r17 at the slow corner.

Detailed route
--------------

The first iteration left 14,783 violations in 62 minutes (13 h 31 min of
CPU time, 27.3 GB peak), against r17's 18,915 and trial r18's 14,643
(``make drc-summary``)::

     4474  30.3%  M2 Recheck
     3261  22.1%  M3 Recheck
     1935  13.1%  M2 Lef58EolKeepOut
      866   5.9%  M2 Short
      823   5.6%  M4 Recheck
      739   5.0%  M3 Metal Spacing

A "Recheck" marker is not a spacing rule. The router's connectivity check
places one on a net whose routed pieces do not connect after an iteration
(``FlexDRConnectivityChecker::addMarker`` in OpenROAD's detailed router),
so that the next iteration routes it again. 8,662 of the 14,783
violations (59%) are such open nets, 89% of them on M2 and M3. The first
iteration therefore fails mostly by leaving connections unmade in the
lower layers, not by spacing. Scan flops (SDFHx1) lie under 42% of the
violations with 52% of the cell width, and 21% of the violations involve
a clock net.

The router reached no violations at its seventh iteration, in 3 h 16 min
of routing (3 h 23 min for the stage with pin access, 42 h 27 min of CPU
time, 30.2 GB peak). Run r13 took 4 h 18 min:

========= ============= ========== ============= ==========
iteration r21 left      r21 time   r13 left      r13 time
========= ============= ========== ============= ==========
0         14,783        62 min     23,480        63 min
1         1,078         86 min     2,752         87 min
2         413           32 min     1,792         52 min
3         3             13 min     87            30 min
4 to 6    1, 1, 0       3 min      9, 9, 0       19 min
========= ============= ========== ============= ==========

The second iteration, which repairs the first one's open nets, is now the
longest. The target of 2 hours for detailed routing is not met.

Routed ECO and finish
---------------------

The routed ECO (``flow/eco.tcl``, threshold swaps only, as in every
``make signoff``) started from setup +4.9 ps and hold -20.8 ps on 42
endpoints in the flow's extraction. Raising cells one threshold step took
SLVT from 15.2% to 2.7% of the cells, and slowing cells and trying other
capture flops left hold at -8.9 ps on 17 endpoints, with setup +5.5 ps.
The stage took 11 minutes. Its last summary line reads setup
-1,528.7 ps with 0 failing endpoints, after the capture-flop trial. This
line is wrong, since sign-off times the same layout at +4.6 ps, and its
cause was not looked into.

Sign-off
--------

``signoff`` 1.6d ended SIGNOFF FAIL with 26 checks passed, in 25 minutes:

- slack is open on its pending row: hold at the fast corner misses by
  8.9 ps on 2 of 33,677 endpoints in both modes, worst
  ``u_loader/write_data[63]`` to the SRAM input ``u_chan_1/u_macro``
  ``wd_in[63]``. Setup is +4.6 ps at the slow corner (``s_axis_tvalid`` to
  the loader's port gate enable), hold +11.3 ps typical and +28.1 ps slow;
- clocks failed only on its two pending rows, because nothing fails under
  them: every port register lies within 50 ps of the mean at every corner
  (worst 40.9 ps slow, 32.9 ps typical, 25.5 ps fast, all at
  ``u_loader/beat[1]``), and the worst register clock-pin slew at the
  typical corner is 39.3 ps against 60 ps. Both rows are removed;
- record failed on two figures that the cell change of commit 02764cc
  moved: 59,031 cells at synthesis against 63,939 recorded, and
  340,816 um of wire against 348,386 um.

Routing, DRC, LVS, IR drop (1.47% against 3%), electrical, power, the
bench on both netlists, coverage and mutants (27 of 30, 19 of 20) pass.
The layout holds 63,787 placed cells with 11,152 um2 of cell area, and the
SLVT share is 2.8%.

The own checks in ``make signoff`` all passed. Idle power is 14.2% of full
load at the slow corner (1.079 of 7.599 mW) and 9.1% at the typical
corner (0.833 of 9.132 mW), against 15%, so the sequencer's gate, the
BUFx6f SRAM clock buffers and the late port registers' gate sizing close
r13's miss (17.5%) on a routed layout. Its pending row is removed. The
clock tree reads clk skew 144 ps slow (insertion 508 to 653 ps) and
108 ps fast, the worst register fanout is 17 loads, and the 16 scan chains
shift.

Hold buffers on the routed layout
---------------------------------

``make eco`` ran on a copy of the routed database at 4 threads, beside the
sign-off run. It added 35 hold buffers on 70 nets, kept the guides of
4,151 nearby nets and set aside those of 60,059 others. Its router then
needed 20 minutes for the first 10% of its first iteration, and was
stopped. With guides on only 4,221 nets the router still builds and
checks every window of the die, and at 4 threads that costs about as much
as an iteration of the full route. The ECO route therefore does not fit a
session as written, and the hold misses stay open.

Second sign-off run
-------------------

With the two clock rows removed from ``signoff/pending``, ``signoff run
signoff/tdec.toml -j 10 --record`` on the same layout ended SIGNOFF OPEN
with 27 checks passed, in 29 minutes (beside the own checks at 3
threads)::

    SIGNOFF OPEN tdec (not signed off): 27 passed; open: slack; not applicable: frozen, antenna, rebuilt, levels, faults, record

Only hold at the fast corner is open, on its pending row. The run wrote
its figures to ``runs/signoff.csv``, which now holds r21's figures in
place of r13's.

=============================== ===================== =====================
figure                          r13                   r21
=============================== ===================== =====================
cells at synthesis              63,939                59,031
placed cells                    68,198                63,787
cell area                       10,987 um2            11,152 um2
routed wire                     348,386 um            340,816 um
detailed route                  4 h 18 min            3 h 16 min
setup, slow corner              +10.4 ps              +4.6 ps
hold, fast corner               -6.0 ps, 1 endpoint   -8.9 ps, 2 endpoints
worst port register, slow       58.6 ps               40.9 ps
worst clock-pin slew, typical   63.6 ps               39.3 ps
idle power, slow / typical      17.5% / 13.2%         14.2% / 9.1%
verdict                         FAIL, 24 passed       OPEN, 27 passed
=============================== ===================== =====================

From global route to the end of the own checks, ``make signoff`` took
5 hours 11 minutes at 14 threads.

What went unchecked
-------------------

The run is not from a clean checkout, since it continued r20's database.
The cause of the ECO's false setup line was not looked into. The hold
misses were not mended, and no routed database with hold buffers exists.
