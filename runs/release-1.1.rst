release-1.1
===========

Release 1.1 is ECO 1 of release 1.0: the active seek set reads back over the register ring
(specification, section Active-set read-back), and 35 spare-cell groups stand ready for
metal-only fixes. It comes from the same run as release-1.0.1: commit bb11bb4, a clean clone
beside the locked limits, ``make signoff SIGNOFF_RECORD=--record``, which rebuilt release
1.0's routed database from the frozen scripts and ran ``make eco`` on it, and then
``signoff run signoff/tokay_rpo_eco1.toml --release`` on the same build. The ECO settings
are those of trial 9 in run eco1-readback, and the run repeated its figures exactly.

Sign-off command
----------------

From ``make signoff`` (ECO configuration)::

    PASS  lock         1 of 1 items passed
    PASS  rebuilt      8 of 8 items passed
    PASS  frozen       7 of 7 items passed
        note: placement: frozen.except allows 926 changes
        note: clock_tree: frozen.except allows 70 changes
    PASS  equiv        6 of 6 items passed
    PASS  slack        45 of 45 items passed
    PASS  drc          3 of 3 items passed
    PASS  lvs          12 of 12 items passed
    PASS  mutants      2 of 2 items passed
    PASS  goals        10 of 10 items passed
    SIGNOFF PASS tokay_rpo_eco1: 31 passed; not applicable: levels, faults, record

The release run, ``signoff run signoff/tokay_rpo_eco1.toml --release`` on the same build::

    PASS  lock         1 of 1 items passed, 0 s
    PASS  rebuilt      8 of 8 items passed, 1 s
    PASS  equiv        6 of 6 items passed, 166 s
    PASS  frozen       7 of 7 items passed, 172 s
    PASS  slack        45 of 45 items passed, 589 s
    PASS  clocks       30 of 30 items passed, 868 s
    PASS  lvs          12 of 12 items passed, 926 s
    PASS  drc          3 of 3 items passed, 1181 s
    PASS  mutants      2 of 2 items passed, 1711 s
    PASS  goals        10 of 10 items passed, 0 s
    PASS  record       20 of 20 items passed, 0 s
    SIGNOFF PASS tokay_rpo_eco1: 32 passed; not applicable: levels, faults

Lock passed, because the clone stood beside the locked limits. Record is not applicable on
the ``--record`` run of ``make signoff``, which writes the figures, and passed in the release
run.

Release 1.0.1 against release 1.1
---------------------------------

=================================  ========================  ==========================
Figure                             Release 1.0.1             Release 1.1
=================================  ========================  ==========================
synthesized cells                  32,429                    33,124
placed cells                       41,115                    43,890
cells added, removed by the ECO    \-                        3,701 (665 spare), 926
cells moved or resized             \-                        0, 0
nets routed again                  \-                        7,702
utilization                        56.7%                     57.6%
setup func, slow / typ / fast      +0.516 / +1.894 / +2.444  +0.139 / +1.894 / +2.444
setup shift, slow / typ / fast     +3.295 / +4.418 / +5.035  +3.295 / +4.418 / +5.035
setup capture, slow / typ / fast   +0.516 / +1.894 / +2.444  +0.139 / +1.894 / +2.444
hold func, slow / typ / fast       +0.387 / +0.205 / +0.108  +0.389 / +0.204 / +0.108
hold shift, slow / typ / fast      +0.389 / +0.215 / +0.108  +0.389 / +0.214 / +0.108
hold capture, slow / typ / fast    +0.387 / +0.205 / +0.110  +0.391 / +0.204 / +0.109
wire length                        2,734,353 um              2,959,061 um
power on the workload              37.98 mW                  38.04 mW
static drop, sign-off              0.067% (0.81 mV)          0.067% (0.80 mV)
static drop, own script            0.41% (4.86 mV)           0.41% (4.97 mV)
spare cells                        0                         665 in 35 groups
coverage                           99.8% / 99.5%             99.8% / 99.5%
mutants, all and control draw      90.0% / 85.0%             93.3% / 90.0%
=================================  ========================  ==========================

Slacks are in ns, sign-off's worst of each mode and corner. The worst setup path of release
1.1 is the new read path, from ``u_ring.bus_address`` through the address decode and the
multiplexer to ``u_ring.holding``; the lane lookups keep release 1.0's cells and nets.
Both headroom aims (+0.1 ns setup at the slow corner, +0.05 ns hold at the fast corner) are
met, as goals of the ECO configuration, together with the ECO's size bounds from the
specification (at most 4,000 added, 1,000 removed, 8,500 rerouted).

Project scripts on the ECO layout
---------------------------------

==========================  ===========================================================
Script                      Result
==========================  ===========================================================
clock insertion and skew    clk_core 1.342 to 1.890 ns, skew 0.548 ns; clk_link 1.256 to
                            1.664 ns, skew 0.408 ns; CLOCK INSERTION PASS (as release 1.0)
static drop (own script)    VDD 4.97 mV (0.41%), VSS 4.83 mV (0.40%)
scan flush                  SCAN PASS, 8 chains, lengths unchanged
four-state start-up         XPROP PASS on the patched RTL and the ECO netlist
controller simulation       OCC PASS, 8 seeds, on the patched copy
floorplan and scan check    passed on the final DEF, utilization 57.6% within the ECO's
                            allowance of one point above the band
model check                 PASS, 2,139 figures within 25 ps, largest 20.1 ps
                            (``ring_in_data[0]`` hold, slow corner)
==========================  ===========================================================

Against the ECO layout, release 1.0's models miss the 25 ps tolerance at 45 figures
(``fmt_flush_req`` up to 335 ps at the slow corner), so the committed views are release
1.1's. The LEF is unchanged.

Mutants of the ECO's draw
-------------------------

28 of 30 and 18 of 20 are caught. Mutants 29 and 98 (the active start written to the wrong
entry by the reset, and the reset copying a shadow base into the active set) are caught by
bench run curve,readback, 98 only by its core reset of a single edge. 14 and 23 survive and
are proved equivalent (make mutant-proofs), and 92 and 109 survive, as in release 1.0.1.

Open
----

The kit's extra DRC rules and density were not run. The ECO copies whole cones, so it
rebuilt the old read multiplexer along with the new part (run eco1-readback).
