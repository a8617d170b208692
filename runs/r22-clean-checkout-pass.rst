r22: a clean checkout to SIGNOFF PASS
======================================

Run r22 is ``make signoff NUM_CORES=14`` in a clean clone of commit
1598954, with an empty build folder, alone on the machine. It started at
17:39 and ended at 19:32: 1 hour 52 minutes 52 seconds for the whole
target, from synthesis to the end of the own checks. It is the first run
of the global-route hold mend for SRAM inputs (commit cffbe6d) and of the
own checks beside sign-off (commit 96d3f02).

The machine was new to this run, and much faster than the one of r21: the
router's first iteration took 3 h 45 min of CPU time here against
13 h 31 min for similar work in r21. Most of the time gained below is the
machine's, not the flow's.

Stage times
-----------

====================== ============ ============
stage                  r22          r21
====================== ============ ============
synthesis              1.1 min      not run
floorplan              1.0 min      not run
placement              5.1 min      not run
clock tree             4.8 min      not run
global route           12.1 min     31 min
detailed route         62.3 min     203 min
routed ECO             5.1 min      11 min
finish and report      3.3 min      8 min
views                  about 3 min  about 3 min
sign-off and own       15 min       25 min
====================== ============ ============

Detailed routing proper (iterations 0 to 6) took 59 min 47 s at 14 threads
(12 h 59 min of CPU time, 30.1 GB peak): 14,616 violations after
iteration 0 (17 min), then 1,134 (27 min), 374 (11 min), 3 (3.5 min), 1,
1 and 0. The targets of 2 hours for detailed routing and 4.5 hours for
``make signoff`` are met on this machine. On r21's machine the same work
took 3 h 16 min.

Global route
------------

0 overflow and 458,749 um of wire, as in r21. Hold repair again stopped at
its 1% buffer limit with 655 buffers, on the same scan input
(``u_outer/g_window[1].u_window/boundary[1][168]`` SI). The delay-cell mend
closed 1 endpoint, the input-port mend 10, and the new SRAM mend found 484
SRAM data, address and control inputs and put delay cells on 10 of them
(``Post-GRT: 484 SRAM input pins get 25 ps of hold room``). At the end of
the stage, hold is met at +9.5 ps (fast corner) and setup is -12.1 ps on
seven enables of the loader's port gates, left to the routed ECO as in r21.

Routed ECO
----------

On the flow's extraction of the routed layout the ECO started from setup
+8.1 ps and hold -13.8 ps on 40 endpoints (r21: -20.8 ps on 42). After the
threshold swaps, hold-path slowing and capture-flop trial, its report of
the worst paths per group reads setup +8.8 ps and hold +0.4 ps (axil_clk)
and +3.1 ps (clk) at the fast corner. SLVT is 2.7% of the cells.

Its summary line after the capture flops reads setup -1,676.9 ps (TNS
-523,400 ps) with 0 failing endpoints, and hold -4.0 ps on 5 endpoints,
which the same stage's path reports do not show. The setup part was
traced on r22's global-route database in a separate session (eco.tcl in
its unrouted mode, one thread): after the capture-flop trial
``worst_slack -max`` read -1,959.5 ps and ``total_negative_slack -max``
-787,137 ps, with the worst vertex on the scan-enable pin of a flop
(``u_inner/g_window[1].u_window/input_buffer[0][100]`` SE), while
``report_checks`` in the same session read -1.8 ps. After a full timing
update (``sta::find_timing_cmd 1``) both read -1.8 ps. The timer's
incremental worst-slack figures therefore go stale when the trial swaps
flop masters. The trial's setup guard uses that figure, so after the first
stale swap it refuses later flavors; this makes the trial more cautious,
not less. The hold part of the line was not traced. The flow was not
changed, because this run's layout passes sign-off.

Sign-off
--------

The first ``signoff`` 1.6d run ended SIGNOFF FAIL with 27 checks passed and
only slack failed, on one item: nothing failed under the pending row
``tdec:slack:hold/*`` any more, and ``signoff`` asks that a row with nothing
under it be removed. Hold now passes at every corner in both modes.

With the row removed (``signoff/pending`` is now empty), a second run on
the same layout, ``signoff run signoff/tdec.toml -j 14 --record``, ended::

    SIGNOFF PASS tdec: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record

Lock was not applicable because the clone had no locked files beside it,
and record because this run wrote ``runs/signoff.csv`` instead of
comparing it. The first run compared the record (r21's figures) and passed
it, 17 of 17.

============================== ===================== ======================
figure                         r21                   r22
============================== ===================== ======================
setup, slow corner             +4.6 ps               +6.9 ps
hold, fast corner              -8.9 ps, 2 endpoints  +0.4 ps
hold, typical corner           +11.3 ps              +11.5 ps
hold, slow corner              +28.1 ps              +29.0 ps
worst port register, SS/TT/FF  40.9 / 32.9 / 25.5 ps 40.7 / 32.8 / 25.4 ps
worst clock-pin slew, typical  39.3 ps               39.2 ps
placed cells                   63,787                63,797
cell area                      11,152 um2            11,153 um2
routed wire                    340,816 um            340,819 um
IR drop                        1.47%                 1.47%
mutants                        27 of 30, 19 of 20    27 of 30, 19 of 20
verdict                        OPEN, 27 passed       PASS, 27 passed
============================== ===================== ======================

The worst hold path at the fast corner is
``u_counters/last_status[10]`` to ``u_regs/s_axil_rdata[10]`` D, +0.4 ps,
and setup is limited by ``s_axis_tvalid`` to the loader's port gate enable
(``u_loader_port_gate_1_leaf_2`` ENA). Hold has 0.4 ps of room at the fast
corner: the block passes, with no margin to spare there.

Own checks
----------

All passed in ``make signoff``: idle power 14.2% of full load at the slow
corner (1.082 of 7.602 mW) and 9.1% at the typical corner (0.833 of
9.134 mW), against 15%; SLVT 2.9% of 63,797 cells; the 16 scan chains
shift; 26 control outputs known after reset; utilization 53.35%; clock
tree clk skew 144 ps slow and 108 ps fast; the sequencer gate proof. After
the run, ``make own-fanout own-clones OWN_RUN=r22`` renewed the records
"Register fanout" and "Cloned registers" in ``runs/`` (worst fanout 17
loads, no clone, worst broadcast slack +12.0 ps routed and +127.6 ps
placed), and ``make latency-record`` renewed the latency tables from r22's
gate-level runs.

The router on a routed database
-------------------------------

The routed ECO with hold buffers (``make eco``) is meant to route only the
new buffers' nets, but r21 measured it at 10% of its first iteration after
20 minutes at 4 threads. Reading the detailed router's source in OpenROAD
(``FlexDR::main``, ``FlexDR::searchRepair``, ``FlexDRWorker::main``,
``FlexDRWorker::initNetObjs``, ``FlexDRConnectivityChecker::check``) gives
the reason; none of this was run:

- When any net has wires already, iterations 0 to 2 rip up in the
  incremental mode, which leaves those wires alone.
- Iterations 0 to 2 still tile the whole die with workers, and a worker
  skips its work only from iteration 1 on, and only when its window holds
  no violation. So iteration 0 builds and checks every window whatever was
  changed.
- Only iteration 0 takes a net from its global-route guides. Later
  iterations take nets only from the wires in a window, so a new net with
  no wire is routed in iteration 0 or not at all.
- After each iteration the connectivity check stops the router with
  DRT-0206 if a net's pins are not connected, so the routing cannot start
  at a later iteration (``-single_step_dr`` with ``drt::step_dr``) and
  leave the new nets to it.
- The tile flows that place workers only around violations start only
  below the violation threshold, in the later iterations.

With this router, a routed ECO that adds nets therefore costs one first
iteration over every window of the die (17 minutes at 14 threads on this
machine). Hold room has to be made before detailed routing, which is what
the global-route mends do. The ``make eco`` target stays as it is.

What went unchecked
-------------------

``make eco`` was not run on r22's layout. The hold part of the ECO's
summary line (-4.0 ps on 5 endpoints) was not traced. The drift of the
first iteration's violations from r21 (14,616 against 14,783) comes from
the 10 SRAM delay cells and was not looked into further.
