r01: first synthesis at four windows
====================================

The first synthesis of the full RTL (commit 4448dc9, ``WINDOWS = 4``) ran
through the flow's Yosys step with hierarchy kept, clock gates inferred,
the slow corner's LVT, RVT and SLVT cells, and ABC's speed script.

================================ ======== ===========
unit                             cells    area (um2)
================================ ======== ===========
outer array (``u_outer``)        34,325   4,922.6
middle array (``u_middle``)      19,255   2,754.2
inner array (``u_inner``)        16,587   2,390.3
reorder buffer                   2,347    387.1
permutation networks (4)         2,174    284.0
channel prefetch                 1,562    231.5
address generators (2)           839      101.4
counters                         822      102.3
sequencer                        343      43.4
loader                           329      50.5
register block                   295      35.3
clock gates (5)                  15       2.3
SRAM wrappers (10 macros)        10       4,127.8
top level                        57       4.9
total                            78,960   15,400
================================ ======== ===========

The netlist holds 18,155 flops, 793 inferred clock gates, about 10,900
inverters and about 4,600 buffers. The three arrays hold 89% of the cells.

Choice of window count
----------------------

The count is 65% above the planned 48,000 cells, and placement adds repair
buffers. The window datapaths (add-compare-select, extrinsic sums and
maxima) make up most of the array cells, while the stored metrics and
buffers are the same at either window count. Two windows per array halve
the datapaths and keep the stores. The same flow step on the two-window RTL
(commit b8cebb1) measured:

================================ ============ ============
unit                             4 windows    2 windows
================================ ============ ============
outer array                      34,325       25,824
middle array                     19,255       14,789
inner array                      16,587       13,458
row gathers (6)                  none         276
rest of the design               8,793        9,054
total                            78,960       63,401
flops                            18,155       16,182
================================ ============ ============

Two windows bring the design 15,559 cells nearer 48,000, so it is built with
``WINDOWS = 2``. The frame time and latency double, to 21,494 and 21,498
cycles in the bench, which the requirements accept at two windows (bounds of
23,000 and 23,200 cycles). The limits file still carries the four-window
bounds of 11,500 and 11,600 cycles. They are listed in ``signoff/pending``
with this reason.
