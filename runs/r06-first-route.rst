r06: clock tree, global route and first detailed route
======================================================

The RTL of commit 04c5b4d (delayed core reset, flop-driven loader gate
enable) was synthesized and placed at 7 threads, and the clock tree, global
route and detailed route ran with the hooks of commit a03a5c9, which move
each root gate's reset flop and enable logic beside the gate before the tree
is built. Setup is at the slow corner and hold at the fast corner, with the
flow's parasitics at each stage.

================ ========= ========= ======== ===========================================
stage            setup WNS setup TNS hold WNS notes
================ ========= ========= ======== ===========================================
synthesis        none      none      none     63,537 cells
placement        +22.3     0.0       -10.8    61,420 cells, SLVT 16.4%, 52.4% of the core
clock tree       0.0       0.0       -33.0    one setup endpoint before repair
global route     -4.3      -6.5      -8.2     0 overflow, 467,628 um, 0 antenna violations
================ ========= ========= ======== ===========================================

The clock tree met setup, against -182 ps in r05a. Hold repair left
``u_loader/beat[3]`` 33 ps short at the tree. After global routing three
setup endpoints missed by up to 4.3 ps, all inputs from the stream port into
the loader (``s_axis_tvalid`` to ``s_axis_tready`` and the beat counter),
and two hold endpoints by up to 8.2 ps::

    u_loader/s_axis_tready$_SDFF_PN0_/D  1651.1  1655.4  -4.3 (VIOLATED)
    u_loader/beat[5]$_SDFFE_PP0P_/D      1650.4  1652.2  -1.9 (VIOLATED)
    u_loader/beat[0]$_SDFFE_PP0P_/D      1650.3  1650.6  -0.4 (VIOLATED)

The clock tree, from ``make own-clock-tree`` on the tree database:

====== ======= ========= ===============
clock  corner  skew      insertion
====== ======= ========= ===============
clk    slow    159 ps    647 to 806 ps
clk    fast    145 ps    351 to 495 ps
axil   slow    19 ps     682 to 701 ps
axil   fast    10 ps     395 to 405 ps
====== ======= ========= ===============

Detailed routing
----------------

The router's first iteration took 63 minutes at 7 threads and 22 GB and
left 26,041 violations, most of them on M2 (eol keep-out 6,795, recheck
6,349, shorts 2,452)::

    Viol/Layer    M1   V1    M2   V2    M3   V3   M4   V4   M5
    EOL            0    0  1194    0   168    0   87    0    3
    Metal Spacing 28    0   638    0  1264    0  386    0   47
    Short          0    2  2452   96   401    6  237   10   22
    eolKeepOut     0    0  6795    0   568    0  354    0    9

Global routing put 38% of M2's capacity to use and 26% of M3's, with the
platform's adjustment of 0.25 on every layer. A trial from the same tree
database with adjustments of 0.50 on M2 and 0.35 on M3 (``flow/fastroute.tcl``
as ``PRE_GLOBAL_ROUTE_TCL``) moved demand up to M4:

====== =================== ===================
layer  demand, 0.25 (r06)  demand, trial
====== =================== ===================
M2     213,482             168,149
M3     221,308             217,633
M4     113,145             151,177
M5     25,309              31,594
M6     35,875              40,944
====== =================== ===================

The trial also had 0 overflow, 469,064 um of wire (+0.3%), setup WNS
-6.5 ps over four endpoints and hold WNS -8.7 ps over three, against -4.3
and -8.2 ps. The flow now uses these adjustments. Whether they shorten
detailed routing has not been run.

The r06 detailed route was stopped 60% into its second iteration, which
had brought the count to 13,651 violations after about 60 minutes. No GDS was
written.

Loader inputs after r06
-----------------------

The three setup misses at global route run from ``s_axis_tvalid`` through
the AND gate that closed the stream port during a core reset, then through
the loader's accept logic to its ``s_axis_tready`` flop and beat counter.
The commit after this run takes that gate out of both port paths: the
loader's ready flop now closes itself on ``core_open``, with the same port
levels from R0 (all ten bench runs pass). It has not yet been run through the
flow.
