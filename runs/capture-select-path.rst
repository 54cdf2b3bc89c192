capture-select-path
===================

A run on a later RTL, in which each clock controller holds ``gate_closed`` in a
flop of its own for the mux select. Nothing in the flow changed. The CI checks
passed, but clk_link missed at placement::

    Checks: setup clk_core   WNS    0.152 ns  TNS      0.000 ns  0 failing endpoints
    Checks: setup clk_link   WNS   -0.976 ns  TNS     -2.384 ns  3 failing endpoints

    Startpoint: u_capture_select.field[1]$_DFFE_PP_
    Endpoint: u_occ_link.gate_closed$_DFF_P_
               -0.976   slack (VIOLATED)

Synthesis had already reported the same path, missing clk_link by 0.81 ns.
It runs from the capture select, on clk_scan, into the link controller's new
flop. The crossing constraints bound the capture select only into the
controllers' ``state`` registers, so this path is timed as a synchronous one
between clk_scan (at the core period in the flow constraints) and clk_link. It
needs the same bound as the ``state`` registers in the constraints. It is not a
layout fault, and the run went on to GDS.

=========================================  ===================================
Routed, clk_core setup (slow)              +0.47 ns
Routed, clk_link setup (slow)              -1.22 ns, TNS -4.49 ns (from the capture select)
Hold (fast)                                +0.04 ns, into bank 2
Global route                               593 edges over the derated capacity
                                           by 1,624 tracks, none beyond tracks
Router violations                          0
Design area                                1,906,108 um2 (56 %)
clk_core tree                              1.48 to 1.84 ns, 0.36 ns skew
                                           (0.53 ns by the timer with derates)
=========================================  ===================================
