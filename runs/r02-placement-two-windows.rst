r02: placement at two windows
=============================

The two-window RTL (commit 3234e08) went through synthesis, floorplan, scan
swap, power grid, global placement with scan stitching, repair and detailed
placement at 4 threads, with the flow's SDC (scan_en free, ideal clocks,
5% OCV and 30 ps setup uncertainty). The timing below is from
``flow/report_paths.tcl`` on ``3_place.odb`` with placement parasitics.

========================================= ==================
figure                                    value
========================================= ==================
core (width x height)                     209.7 x 131.2 um
starting utilization (scan cells, macros) 52.9%
placed cells                              61,314
clock gates                               787
SLVT share                                16.2%
setup WNS, slow corner                    +39.8 ps
setup TNS, slow corner                    0
hold WNS, fast corner (before the tree)   -10.9 ps
========================================= ==================

Compared with the four-window placement of the same flow (77,591 cells,
setup WNS -338 ps), the worst path of that run ran from a ``clk`` flop
(``u_counters/running``) to the ``s_axil_awready`` port. A ``clk`` launch
leaves 1.0 ns against the port's 1.1 ns output budget on ``axil_clk``, so
no placement could meet it. The register block now samples ``rst_n`` on
``axil_clk`` (commit 3234e08). The next worst path of that run, ``scan_en``
into the clock-gate test enables, is timed at the shift period now.

The worst setup path is the output handshake into the frame counter:

.. code-block:: text

   Startpoint: m_axis_tready (input port clocked by clk)
   Endpoint: u_counters/frames_out[31]$_SDFFE_PP0P_
             (rising edge-triggered flip-flop clocked by clk)
   Path Group: clk
   Path Type: max
   Corner: slow
   
   Fanout  Delay   Time   Description
   -------------------------------------------------------------
             0.0    0.0   clock clk (rise edge)
             0.0    0.0   clock network delay (ideal)
           400.0  400.0 ^ input external delay
        1   80.5  480.5 ^ m_axis_tready (in)
        3   49.7  530.2 ^ input938/Y (BUFx2_ASAP7_75t_L)
        2   65.1  595.3 ^ u_reorder/_2488_/Y (AND3x1_ASAP7_75t_SL)
        3   25.3  620.5 v u_counters/_0908_/Y (INVx2_ASAP7_75t_SL)
       34   64.6  685.2 v u_counters/place4311/Y (BUFx3_ASAP7_75t_L)
        4   66.5  751.7 v u_counters/_0910_/Y (OR5x1_ASAP7_75t_SL)
        3   45.3  797.0 v u_counters/_0911_/Y (OR3x1_ASAP7_75t_SL)
        4   53.8  850.8 v u_counters/_0918_/Y (OR4x1_ASAP7_75t_SL)
        1   26.3  877.1 ^ u_counters/_1282_/Y (OAI21x1_ASAP7_75t_R)
        1   24.4  901.4 ^ u_counters/_1284_/Y (AND3x1_ASAP7_75t_SL)
             0.0  901.5 ^ u_counters/frames_out[31]$_SDFFE_PP0P_/D (SDFHx1_ASAP7_75t_L)
                  901.5   data arrival time
   
          1000.0 1000.0   clock clk (rise edge)
             0.0 1000.0   clock network delay (ideal)
           -30.0  970.0   clock uncertainty
             0.0  970.0   clock reconvergence pessimism
                  970.0 ^ u_counters/frames_out[31]$_SDFFE_PP0P_/CLK (SDFHx1_ASAP7_75t_L)
           -28.7  941.3   library setup time
                  941.3   data required time
   -------------------------------------------------------------
                  941.3   data required time
                 -901.5   data arrival time
   -------------------------------------------------------------
                   39.8   slack (MET)

The hold misses are SRAM inputs before the clock tree and hold repair, which
follow at the clock-tree stage. The placement picture of this run was
replaced by that of the routed run r09 (``tdec_routed.png``), coloured the same
way: inner array light blue, middle array green, outer array orange, loader
and prefetch yellow, reorder pink, permutation networks and address
generators violet, macros dark blue. The middle array spreads
along the south edge under the pi2 and pi1 columns, since the channel between
those columns holds only its permutation logic.
