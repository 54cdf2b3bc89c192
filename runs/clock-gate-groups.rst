clock-gate-groups
=================

Sign-off of the clock-trunks layout failed two checks::

    FAIL clocks: slew/func/typ_1p20V_25C: 306.15 ps (at most 150), u_sched.u_window.g_entry[9].entry[23]$_DFF_P_/CLK; 1040 of 5952 pins over (same in shift and capture)
    FAIL electrical: slew/func/slow_1p08V_125C: 1 pins over; worst _47868_/A 2.525 ns (at most 2.507)
                     capacitance/*/*: 1 pins over; worst u_stage.capture1[42]$_DFF_P_/Q 395.1 fF (at most 300)

Clock slew. The pins over are the window entries' flops behind the copied clock
gates. ``sg13g2_slgcp_1`` comes in one size, and eight flop clock pins alone
(3 fF each) take its typical rising edge to about 105 ps before any wire. The
copies took their eight flops from strips of the placement that run across the
entry's flops. A group spanned up to 390 um of half-perimeter (median 196 um),
and the worst copy drove 76 fF. The gate
cannot meet 150 ps with eight flops; with four it can, so the copying stays.
Each entry's flops are now halved along the wider side until a group has four
flops at most and spans 100 um at most (half-perimeter), and each copy sits at
the middle of its group's clock pins. The 32 entry gates now have 347 copies
and 379 gated nets, the widest group of four drives 26 fF. The plan's rule
that each entry's clock gate is the last cell before its flops still holds.

Measured on the routed layout with the flow's extraction and the typical
library (a scratch script, not kept), then by sign-off where marked:

=================================  ======  ===========================  ===========
Grouping                           Copies  Worst clock-pin slew (typ)   Pins over
=================================  ======  ===========================  ===========
8 flops, strips                    128     311 ps (sign-off 306.15 ps)  1,048 (1,040)
4 flops, halving                   256     183 ps                       40
4 flops within 100 um, halving     347     113 ps (sign-off 108.78 ps)  0 (0)
=================================  ======  ===========================  ===========

Electrical. Both items are one net. ``u_stage.capture1[42]`` sits between
banks 2 and 3 and drives ``_47868_``, the first gate of the 3:1 mux register,
above bank 3. The net is not dont_touch. The stage's repair_design ran before
timing repair and its reroutes. After those reroutes the net went round
the bank, and nothing checked it again. At the end of global routing::

    u_stage.capture1[42]$_DFF_P_/Q          0.30    0.33   -0.03 (VIOLATED)

The router's wire took it to 0.35 pF in the flow's extraction and sign-off's to
0.395 pF. repair_design run by hand on that 5_1_grt.odb mended it with a buffer
at the flop. The flow now runs repair_design again after the last repair of
global routing, beside the port buffers (route_ports.tcl), with 20 % of each
capacitance and slew limit in hand. That covers the 20 % that detailed
routing and sign-off's extraction added to this net. On this layout the net
was routed directly (0.15 pF), and the last repair inserted 22 buffers and
resized 25 cells. The flow's check after it shows no violator.

=============================================  =======================  =======================
Routed                                         Before                   After
=============================================  =======================  =======================
Sign-off clocks, clock-pin slew (typ)          306.15 ps, 1,040 over    108.78 ps, 0 over
Sign-off electrical, slew / capacitance over   1 / 1                    0 / 0
Sign-off clocks, electrical, slack             fail, fail, \-           30/30, 28/28, 45/45
Sign-off setup (slow) / hold (fast)            \-                       +0.208 / +0.037
Window gate copies / gated nets                128 / 160                347 / 379
clk_core setup (slow) / hold (fast), flow      +0.187 / +0.075          +0.416 / +0.047
clk_link setup (slow) / hold (fast), flow      +0.201 / +0.111          +0.210 / +0.142
clk_core flops, insertion (ns)                 1.384 to 1.698           1.450 to 1.683
clk_core skew, all sinks (ns)                  0.428                    0.439
clk_link skew, all sinks (ns)                  0.255                    0.247
Global route, edges over derated capacity      1,045                    889
Global route, edges short of tracks            86                       34
Router violations                              0                        0
Design area (um2)                              1,834,319                1,846,668
=============================================  =======================  =======================

Insertion and skew are from ``make clock-insertion`` with the flow's
extraction. The worst skew, 0.44 ns for all of clk_core's sinks, is the SRAMs'
early clock and stays within the specification's 0.6 ns. Sign-off's own clock
skew figure is 0.379 ns.

Not checked: sign-off's other checks on this layout, equivalence of the routed
netlist with its added gate copies, and whether the last repair_design would mend
a net like ``capture1[42]`` in a full run; that was shown only by hand on the
earlier layout. Hold at the fast corner in sign-off is +0.037 ns, into the
descriptor SRAM. The 100 um span and the 20 % margins are set from this
layout alone.
