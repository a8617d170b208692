r18: fewer multi-input AND-OR cells and a lower placement density (trial)
=========================================================================

Run r17's first router iteration showed that the padded AND-OR cells still
drew violations at two to six times their share of cell width, mostly M2
end-of-line keep-outs between the access points of one cell, and that
violations grow with the local cell density. Trial r18 takes the same
commit (4f0a490) with two changes in a working tree, and goes from
synthesis into detailed routing at 14 threads:

- synthesis and repair no longer use AO221, AO222, AO32, AO33, OA33,
  OA211 and OA22 (added to ``FLOW_DONT_USE`` in the Makefile);
- the placement density is 0.56 instead of 0.62 (``PLACE_DENSITY``).

Its router ran alone from 21:22, after run r17's router had been killed.

=================================== ================== ==================
figure                              r17                r18
=================================== ================== ==================
synthesis area                      13,330 um2         13,532 um2
global placement utilization        50.8%              52.2%
HPWL after detailed placement       248,890 um         267,398 um
setup / hold, placement (probe)     +1.0 / -10.9 ps    -0.9 / -10.8 ps
leaf splits after the tree          9                  30
port registers, tree, slow          -14.9 to +36.6 ps  -13.9 to +43.2 ps
global-route wire                   457,113 um         481,587 um
M2 demand, global route             92,860             103,903
setup / hold after global route     +3.2 / +2.1 ps     +5.8 / +2.6 ps
port registers, global route, slow  -14.7 to +31.0 ps  -15.1 to +39.5 ps
port registers, global route, fast  -14.3 to +23.7 ps  -12.1 to +32.4 ps
first iteration, violations         18,915             14,643
first iteration, elapsed            65 min             52 min
first iteration, CPU time           12 h 38 min        10 h 38 min
M2 end-of-line keep-out             4,554              1,899
=================================== ================== ==================

The end-of-line keep-outs on M2 fell by 58%, and no cell type now lies
under more than five times its share, the worst being AND5x1, OA222x2 and
OR5x1 with 24 to 37 violations each. Violations still grow with density,
from 14.2 per 5 um tile at 45% to 20.5 at 60%. What the router calls
rechecks, 59% of what is left, changed little (M2 4,708, M3 3,237).

The second iteration reached 40% in 32 minutes with 9,897 violations
left, where r17's took 36 minutes and had 13,466. The trial was stopped
there to free the machine, so it has no routed database.

Taking the two changes apart on r17's tiles: at equal local density r18's
tiles hold about a fifth fewer violations (20.5 against 26.4 per tile at
60%), while the lower density alone, applied to r17's rates, accounts for
about 6%. The cell change is therefore kept (commit 02764cc), and its
padding, which had no effect, is dropped. The density stays at 0.62: at
0.56 the tree needed 30 leaf splits instead of 9, and the latest port
register on global routes came 8.5 ps closer to the 50 ps limit, which in
r13 lay 16 ps under the extracted value.
