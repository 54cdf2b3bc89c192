eco2-reset-seen
===============

Trial runs of ``make eco2`` on the rebuilt release 1.1 database, from commit ad311be to the
settings of commit a22656c. Each trial ran the mapping, the rewiring, the routing of the
changed nets and the finish. From the second on, sign-off's ``--only`` checks of frozen,
goals, slack, electrical rules, clocks, routing, antennas, equivalence and structure ran on
the result (build/signoff/eco2_try1 to eco2_try3).

The comparison of the release 1.1 netlist with the resynthesized one found exactly the
expected changes: the next states of ``u_ring.access``, ``u_ring.acknowledge`` and
``u_ring.holding[14]``, and the new register ``u_ring.reset_seen``. The mapped netlist then
matched the resynthesized one on all 12,067 register inputs and ports, in every trial.

Before any layout run the review showed that the first mapping of the RESET_SEEN next state
(two NAND2, an O21AI, a NOR2 and an inverter) computed the wrong function (DR-34). It was
mapped again to a NAND3, an O21AI and a NAND2, and the cost estimate was lowered from 9 spare
cells to 7 before trial 1.

=====  ==========================================  ============  ========  ==========  =====
Trial  Change                                      Router        Setup,    Hold,       Nets
                                                   violations    sign-off  sign-off    rerouted
=====  ==========================================  ============  ========  ==========  =====
1      first mapping, spare flop spare_17_flop_16  stopped,      \-        \-          25
                                                   no access to
                                                   its Q pin
2      spare_17_flop_17 instead                    0             +0.028    +0.108      25
3      STATUS bit 14 on the OR side of the         0             +0.090    +0.108      24
       holding flop's O21AI, not at its D pin
4      taps ranked by distance plus their own      0             +0.118    +0.108      24
       span
=====  ==========================================  ============  ========  ==========  =====

Every trial used 7 spare cells and added, removed, moved and resized no cell. The frozen
table (ports, pins, pin order, outline, base layers, clock tree, and Metal5, TopMetal1,
TopMetal2, Via4, TopVia1 and TopVia2) and the equivalence with the resynthesized patched RTL
passed in trials 2 to 4.

**Shut-in pin.** In trial 1 the router stopped at once: ``No access point for
spare_17_flop_16/Q``. With every other net held as fixed wiring, held Metal2 wires cross
above the unused output pin, and the router may not move them. The mapping now takes a list
of spares to avoid (``ECO2_AVOID``), and the flop's neighbour in the same group served.

**Multiplexer at the D pin.** Trial 2 met every check but the setup goal. Its worst path was
the release 1.1 read path into ``u_ring.holding[14]``, which now ran through the new
``mux2_1`` in front of the flop::

    eco1__31671_/Y (sg13g2_o21ai_1)   0.8150   8.6719 ^
    eco1__31672_/Y (sg13g2_o21ai_1)   0.5544   9.2262 v
    spare_13_13/X (sg13g2_mux2_1)     0.4680   9.6943 v
                                               0.0279   slack (MET)

The holding flop's next state is an O21AI whose B1 input carries that path, and whose OR
inputs are ``~holding[14]`` and the load. Trial 3 feeds both OR inputs from the multiplexer
(``~holding[14]`` without a load, the NAND3 of load, STATUS select and RESET_SEEN with one),
which gives the same function with no stage on the read path.

**Coupling.** Trial 3's worst path was the read path into ``u_ring.holding[4]``, which the
ECO does not touch, at +0.090 ns against +0.143 ns in release 1.1. The write strobe, which
the RESET_SEEN clear taps, had been routed again whole and now ran on Metal4 beside the long
net ``eco1__03822_`` of that path, on the next track for 31.5 um. The load of the NAND4 that
drives it rose from 111.5 to 113.2 fF and its delay from 1.668 to 1.691 ns. Blockages one
pitch beside such nets were tried in the scratch session and gave 195 router violations,
because they also covered held wires on the neighbouring tracks, so that idea was dropped.
Trial 4 ranks the candidate taps of each function by their distance plus the span of their
own pins, because a tapped net is routed again whole. The clear then took another net that
carries the strobe (``net16178``, an inverter output with seven loads), the strobe net beside
the read path kept its wiring, and setup came back to +0.118 ns. The sign-off counted 25
nets routed again in trial 2 and 24 from trial 3 on, against the estimate of 26.

A whole sign-off of trial 4 (``make signoff-run LAYOUT=eco2`` at commit 5acf2cd)
passed 30 checks, DRC, LVS, power, drop, coverage and mutants among them. It failed gatesim,
whose scan test still expected 903 flops in chain 5 (``scan chain 5 gave its first zero after
904 shifts, expected 903``), and record, because runs/signoff.csv had no row for the new
configuration yet. The bench patch now expects 904 there. The mutants of the patched design
left the same four survivors as release 1.1 (14, 23, 92 and 109).
