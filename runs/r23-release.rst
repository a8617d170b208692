r23: the release run of release 1.0
===================================

Run r23 is ``make signoff NUM_CORES=14 SIGNOFF_ARGS=--release`` in a clean
clone of commit 5487577, placed beside the specification's locked files so
that ``signoff`` compared the lock, with ``build/`` a link to an empty
folder, alone on the machine. It started at 20:12 and ended at 22:13:
2 hours 0 minutes 46 seconds for the whole target.

Commit 5487577 has the flow of commit 1598954, which run r22 built; the
commits between them change only ``runs/``, the documents, the README,
``signoff/pending`` (now empty) and the bad-input case of
``make latency-record-fails``.

Verdict
-------

::

    SIGNOFF PASS tdec: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

``report.json`` reads verdict PASS with the release bars on. Lock passed,
and record compared the run's figures with ``runs/signoff.csv`` (written
from r22) and passed 17 of 17. The own checks in ``make signoff`` all
passed, with the same figures as r22: idle power 14.2% slow and 9.1%
typical, SLVT 2.9% of 63,797 cells, worst register fanout 17, no clone,
the 16 scan chains shift, 26 control outputs known after reset,
utilization 53.35%, the clock tree and the sequencer gate proof.

Against run r22 and the README
------------------------------

The figures line is the same as r22's to the last digit::

    figures: bench_frame_cycles=21494 bench_latency_cycles=21498 bench_start_to_output_cycles=21495 synth_cells=59031 die_area_um2=28370 core_area_um2=27628 cell_area_um2=11153 wire_length_um=3.4082e+05 power_mw=67.41 period_ns=1 setup_slack_ns=0.006939 hold_slack_ns=0.000447 timed_endpoints=67562 exceptions=2 excepted_endpoints=0

Every figure of the README's table that ``signoff`` and the own checks
print matches (setup +6.9 ps, hold +0.4 ps at the fast corner, 63,797
cells, idle power, fanout, SLVT). The databases of placement, clock tree,
detailed route and the routed ECO have the same checksums as r22's
(``3_5_place_dp`` b110d412, ``4_1_cts`` 859f18b5, ``5_2_route`` c115cfc2,
``5_3_fillcell`` 9a4cfe71). The global-route database differs in its
checksum (r22 02f7c4a7, r23 aeb6ca43) while every figure of its log and
the detailed route that follows it are the same; the cause was not looked
into. The router's iterations left the same violation counts as in r22
(14,616 and 1,134 after the first two).

The machine was about 15% slower per core than during r22 (first router
iteration 4 h 17 min of CPU time against 3 h 45 min), and detailed
routing took 67 minutes against 62.

What went unchecked
-------------------

The views were not read back (``make views-check``) in this run; r22's
views, from the same layout, were. ``make eco`` was not run.
