r12: port-driven enables off the clock gates
============================================

In run r11's netlist, three register-level clock gates stand among the port
registers: ``u_loader/_412_`` (enable ``last_beat``), ``u_loader/_413_``
(enable ``store``) and ``u_reorder/_2510_`` (enable ``load``). Their
enables come from ``s_axis_tvalid``, ``s_axis_tlast`` and ``m_axis_tready``,
so sign-off counts each gate's clock pin as a port register. A gate's clock
pin is the root of its own registers' subtree and arrives about 90 ps ahead
of them, so no placement of delay cells brings the gate and its registers
within 50 ps of the mean together.

Commit 782825e changes synthesis, not the RTL. Before ``clockgate``,
``flow/synth.tcl`` selects the flops whose enable lies in the combinational
fan-out of a stream or AXI4-Lite input and maps them back to plain flops
with a feedback multiplexer (``dffunmap -ce-only``). Every other enable
still gets its gate::

    synth_port_enabled.txt: 182 objects.

================================= ========== ==========
synthesis                         r11        r12
================================= ========== ==========
register-level gates              789        785
cell area                         13,329 um2 13,356 um2
cells after the scan swap         10,380 um2 10,407 um2
================================= ========== ==========

The loader's capture registers stay behind the loader's root gate, which
opens on its own ready flop, so the change costs no idle clock power there.

Run r12 took the RTL of commit 8a97c9f and that synthesis from the start at
3 threads, beside r11's detailed route. Its core is the one fixed for RTL
freeze (commit 9ef63c1): 210.114 x 131.490 um in a die of 212.274 x
133.650 um, 52.9% at the floorplan.

Layout
------

================ ========= ========= ======== =====================================
stage            setup WNS setup TNS hold WNS notes
================ ========= ========= ======== =====================================
clock tree       0.0       0.0       -54.7    port balance 41 cells
global route     -4.3      -11.2     +11.7    0 overflow, 461,392 um
================ ========= ========= ======== =====================================

The port register balance on the tree estimate::

    Port balance before: 275 registers, 537.6 to 636.3 ps, mean 608.5 ps, 2 more than 50 ps from it
    Port balance round 0, 41 cells: 275 registers, 598.4 to 636.3 ps, mean 620.6 ps, 0 more than 50 ps from it

The tree's hold repair and the first global-route round stuck on one
endpoint, ``reset_delay[0]/D`` (the ``rst_n`` input, -50.5 ps), and spent
their 1% limits elsewhere (706 buffers at global route). Commit 893d64b runs
the routed ECO's delay-cell mend after the global-route repair as well
(``flow/hold_mend.tcl``). The stage was run again with it::

    Post-GRT: round 0 put delay cells on 1 hold endpoints
    Post-GRT: round 1 put delay cells on 1 hold endpoints
    Post-GRT: 6 setup and 0 hold endpoints violated

Five of the six setup misses (-1.1 to -2.2 ps) are ``m_axis_tdata`` flops,
whose multiplexer select now comes from ``m_axis_tready`` through a fanout
of 32 where a single gate enable was before. The sixth is
``u_middle/g_window[0].u_window/beta[0][8]`` at -4.3 ps. Detailed routing
has not started, and the port skew is an estimate on the tree until then.
