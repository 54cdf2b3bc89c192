release-1.2
===========

Release 1.2 is a metal-only ECO of release 1.1. A ring read that meets a core reset is held
and sampled at the first edge after the reset, and the sticky bit RESET_SEEN (STATUS bit 14,
cleared by a write of ERR_CTRL with bit 1 at 1) lets firmware detect a dump of the active set
that a core reset tore (specification, section Held reads and reset indication). It comes
from a clean clone of commit 16c32e5 beside the locked limits, with an empty build folder:
``make signoff SIGNOFF_RECORD=--record`` rebuilt release 1.0 from the frozen scripts, ECO 1
on it and ECO 2 on ECO 1 (``make eco2``), and ended ``sign-off PASSED: SIGNOFF PASS on base,
eco1 and eco2, and every own check on each`` after 71 minutes, while a CI run shared the
machine. The release 1.0.1 and 1.1 rows of runs/signoff.csv came out unchanged. While the
own checks ran, the clone was moved on to commit 141a5f9, which adds only the new figures of
runs/signoff.csv, documents and a picture target, and ``signoff run
signoff/tokay_rpo_eco2.toml --release`` then ran on the same build. The ECO settings are
those of trial 4 in run eco2-reset-seen, and the run repeated its figures exactly.

Sign-off command
----------------

From ``make signoff`` (release 1.2 configuration)::

    PASS  lock         1 of 1 items passed, 0 s
    PASS  rebuilt      8 of 8 items passed, 1 s
    PASS  frozen       13 of 13 items passed, 126 s
        note: clock_tree: frozen.except allows 1 changes
    PASS  slack        45 of 45 items passed, 340 s
    PASS  equiv        6 of 6 items passed, 343 s
    PASS  lvs          12 of 12 items passed, 606 s
    PASS  drc          3 of 3 items passed, 767 s
    PASS  gatesim      24 of 24 items passed, 836 s
    PASS  mutants      2 of 2 items passed, 895 s
    PASS  goals        12 of 12 items passed, 0 s
    N/A   record       18 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS tokay_rpo_eco2: 31 passed; not applicable: levels, faults, record

The release run, ``signoff run signoff/tokay_rpo_eco2.toml --release`` on the same build::

    PASS  lock         1 of 1 items passed, 0 s
    PASS  rebuilt      8 of 8 items passed, 2 s
    PASS  frozen       13 of 13 items passed, 150 s
        note: clock_tree: frozen.except allows 1 changes
    PASS  slack        45 of 45 items passed, 383 s
    PASS  equiv        6 of 6 items passed, 536 s
    PASS  lvs          12 of 12 items passed, 722 s
    PASS  clocks       30 of 30 items passed, 801 s
    PASS  drc          3 of 3 items passed, 861 s
    PASS  mutants      2 of 2 items passed, 1285 s
    PASS  goals        12 of 12 items passed, 0 s
    PASS  record       20 of 20 items passed, 0 s
    SIGNOFF PASS tokay_rpo_eco2: 32 passed; not applicable: levels, faults

Lock passed, because the clone stood beside the locked limits. Record is not applicable on
the ``--record`` run of ``make signoff``, which writes the figures, and passed in the release
run. The rtl check notes that 125 of its 20,614 compare points (the lane multipliers) rest on
random cycles.

Release 1.1 against release 1.2
-------------------------------

=================================  ========================  ==========================
Figure                             Release 1.1               Release 1.2
=================================  ========================  ==========================
synthesized cells                  33,124                    33,128
placed cells                       43,890                    43,890
cells added, removed, moved,       3,701, 926, 0, 0          0, 0, 0, 0
resized by the ECO
spare cells used                   \-                        7 of 665: group 12 mux2_1,
                                                             nand3_1, o21ai_1, nand2_1;
                                                             group 13 nand3_1, mux2_1;
                                                             group 17 sdfrbpq_1
nets routed again                  7,702                     24
layers changed                     all                       Metal1 to Metal4, Via1 to
                                                             Via3
setup func, slow / typ / fast      +0.139 / +1.894 / +2.444  +0.118 / +1.894 / +2.444
setup shift, slow / typ / fast     +3.295 / +4.418 / +5.035  +3.295 / +4.418 / +5.035
setup capture, slow / typ / fast   +0.139 / +1.894 / +2.444  +0.118 / +1.894 / +2.444
hold func, slow / typ / fast       +0.389 / +0.204 / +0.108  +0.389 / +0.204 / +0.108
hold shift, slow / typ / fast      +0.389 / +0.214 / +0.108  +0.389 / +0.214 / +0.108
hold capture, slow / typ / fast    +0.391 / +0.204 / +0.109  +0.391 / +0.204 / +0.109
clk_core insertion, skew (own)     1.342 to 1.890 ns,        1.342 to 1.890 ns,
                                   0.548 ns, 5,433 sinks     0.548 ns, 5,434 sinks
clk_core flops only (own)          0.252 ns skew             0.252 ns skew
clk_link insertion, skew (own)     1.256 to 1.664 ns,        the same
                                   0.408 ns
clock skew, sign-off               0.240 ns                  0.240 ns
core chains                        six of 903                five of 903, chain 5 904
wire length                        2,959,061 um              2,962,168 um
power on the workload              38.04 mW                  38.05 mW
static drop, sign-off              0.067% (0.80 mV)          0.067% (0.80 mV)
static drop, own script            0.41% (4.97 mV, VDD)      0.41% (4.97 mV, VDD)
coverage, lines / branches         99.8% / 99.5%             99.8% / 99.5%
mutants, all and control draw      93.3% / 90.0%             93.3% / 90.0%
=================================  ========================  ==========================

Slacks are in ns, sign-off's worst of each mode and corner. The own clock figures are
scripts/clock_insertion.tcl at the slow corner on the sign-off parasitics. The worst setup
path of release 1.2 is the release 1.1 read path into ``u_ring.holding[4]``, which the ECO
does not change: the rerouted nets raise its coupling, from +0.143 ns to +0.118 ns (run
eco2-reset-seen). Both headroom aims (+0.1 ns setup, +0.05 ns hold) hold as goals of the
configuration, with the ECO's size goals: no cell added, removed, moved or resized, and 24
nets routed again against the estimate of 26 and the bound of 30. The estimate of 7 spare
cells was met.

The frozen table held ports, pins, pin order, outline, base layers (every cell, fill
included, in its place) and the clock tree, with only the RESET_SEEN flop excepted as a new
sink, and every wire and via on Metal5, TopMetal1, TopMetal2, Via4, TopVia1 and TopVia2. The
equiv check proved the layout's netlist equal to the resynthesized patched RTL, and the rtl
check compared it with the patched RTL. The bench on the patched design (12 runs) and the
gate-level bench on the ECO 2 netlist (24 items) passed. The mutants of the patched design
left the four survivors of release 1.1, mutants 14, 23, 92 and 109.

Own checks
----------

On the release 1.2 layout, from the same ``make signoff``:

=========================  ==============================================================
Check                      Result
=========================  ==============================================================
clock insertion and skew   pass, figures above, the new sink included
drop                       VDD 4.97 mV (0.41%), VSS 4.81 mV (0.40%), fed at the strap ends
scan flush                 8 chains pass, chain 5 904 flops (969 bits compared)
four-state start-up        patched RTL and ECO 2 netlist pass, 1,319 checks
controller simulation      8 seeds pass
floorplan and scan check   passed on the final DEF, at most 904 flops a chain
model check                2,139 figures within 25 ps, largest 20.1 ps
mutant proofs              5 proofs pass
=========================  ==============================================================

The picture runs/release-1.2-eco-nets.png (``make eco2-picture`` on the release build)
shows the 24 rerouted nets by layer and the seven used spare cells, over the whole die on the
left and over the ECO's area on the right. The layout picture of release 1.2 is
runs/release-1.2-layout.png (doc/layout.png until release 2.0).

Not run: the kit's extra DRC rules and density (as in every release), and the coupling-aware
routing that the blockages of trial 3 tried.
