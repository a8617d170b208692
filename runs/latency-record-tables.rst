.. Written by scripts/latency_record.py (make latency-record). Do not edit.

Written by ``scripts/latency_record.py`` from these logs:

=========== ======== ================================================================
name        test     log
=========== ======== ================================================================
rtl         workload ``build/bench/run.test=workload.log``
rtl         latency  ``build/bench/run.test=latency.log``
final/ones  workload ``build/signoff/tdec/gatesim/final/run.test=workload.ones.log``
final/ones  latency  ``build/signoff/tdec/gatesim/final/run.test=latency.ones.log``
final/seed1 workload ``build/signoff/tdec/gatesim/final/run.test=workload.seed1.log``
final/seed1 latency  ``build/signoff/tdec/gatesim/final/run.test=latency.seed1.log``
final/seed2 workload ``build/signoff/tdec/gatesim/final/run.test=workload.seed2.log``
final/seed2 latency  ``build/signoff/tdec/gatesim/final/run.test=latency.seed2.log``
final/seed3 workload ``build/signoff/tdec/gatesim/final/run.test=workload.seed3.log``
final/seed3 latency  ``build/signoff/tdec/gatesim/final/run.test=latency.seed3.log``
=========== ======== ================================================================

Frames of ``test=workload``:

====================================================== ===== ====== ======= ======= ========== =============== ======= =======
runs                                                   frame vector stored  start   first beat start to output latency spacing
====================================================== ===== ====== ======= ======= ========== =============== ======= =======
rtl, final/ones, final/seed1, final/seed2, final/seed3 0     0      283     286     21,781     21,495          21,498
rtl, final/ones, final/seed1, final/seed2, final/seed3 1     1      539     21,780  43,275     21,495                  21,494
rtl, final/ones, final/seed1, final/seed2, final/seed3 2     7      22,035  43,274  64,769     21,495                  21,494
rtl, final/ones, final/seed1, final/seed2, final/seed3 3     2      43,529  64,768  86,263     21,495                  21,494
rtl, final/ones, final/seed1, final/seed2, final/seed3 4     3      65,023  86,262  107,757    21,495                  21,494
rtl, final/ones, final/seed1, final/seed2, final/seed3 5     4      86,517  107,756 129,251    21,495                  21,494
rtl, final/ones, final/seed1, final/seed2, final/seed3 6     9      108,011 129,250 150,745    21,495                  21,494
rtl, final/ones, final/seed1, final/seed2, final/seed3 7     11     129,505 150,744 172,239    21,495                  21,494
====================================================== ===== ====== ======= ======= ========== =============== ======= =======

Frames of ``test=latency``:

====================================================== ===== ====== ====== ====== ========== =============== =======
runs                                                   frame vector stored start  first beat start to output latency
====================================================== ===== ====== ====== ====== ========== =============== =======
rtl, final/ones, final/seed1, final/seed2, final/seed3 0     0      283    286    21,781     21,495          21,498
rtl, final/ones, final/seed1, final/seed2, final/seed3 1     5      22,954 22,957 44,452     21,495          21,498
rtl, final/ones, final/seed1, final/seed2, final/seed3 2     6      45,781 45,784 67,279     21,495          21,498
====================================================== ===== ====== ====== ====== ========== =============== =======

=========================================== ============== ====== =======
claim                                       bound          result verdict
=========================================== ============== ====== =======
start to first output, every workload frame equal          21,495 PASS
latency, every frame with the decoder free  equal          21,498 PASS
latency with the decoder free               at most 23,200 21,498 PASS
frame start spacing, workload               at most 23,000 21,494 PASS
=========================================== ============== ====== =======
