release-1.0.1
=============

Commit bb11bb4, cloned into an empty folder beside the locked limits, with an empty build
folder. ``make signoff SIGNOFF_RECORD=--record`` rebuilt both layouts (release 1.0 and its
ECO, release 1.1), ran the sign-off command on each, and ran every project script on each.
Then ``signoff run signoff/tokay_rpo.toml --release`` ran on the same build. Release 1.0.1
is release 1.0's layout, unchanged, with a stricter ``make signoff``, the mutant proofs and
the floorplan check on the final layout. The figures were written to runs/signoff.csv.

Sign-off command
----------------

From ``make signoff`` (base configuration)::

    PASS  lock         1 of 1 items passed
    PASS  slack        45 of 45 items passed
    PASS  drc          3 of 3 items passed
    PASS  lvs          12 of 12 items passed
    PASS  mutants      2 of 2 items passed
    PASS  faults       9 of 9 items passed
    SIGNOFF PASS tokay_rpo: 30 passed; not applicable: frozen, rebuilt, levels, record

The release run, ``signoff run signoff/tokay_rpo.toml --release`` on the same build::

    PASS  lock         2 of 2 items passed, 0 s
    PASS  equiv        6 of 6 items passed, 123 s
    PASS  slack        45 of 45 items passed, 619 s
    PASS  drc          3 of 3 items passed, 805 s
    PASS  clocks       30 of 30 items passed, 978 s
    PASS  lvs          12 of 12 items passed, 1027 s
    PASS  mutants      2 of 2 items passed, 1541 s
    PASS  goals        5 of 5 items passed, 0 s
    PASS  faults       9 of 9 items passed, 168 s
    PASS  record       20 of 20 items passed, 0 s
    SIGNOFF PASS tokay_rpo: 31 passed; not applicable: frozen, rebuilt, levels

Lock passed, because the clone stood beside the locked limits. Record is not applicable on
the ``--record`` run of ``make signoff``, which writes the figures, and passed in the release
run.

=================================  ==============================================
Figure                             Release 1.0.1
=================================  ==============================================
worst setup, slow corner           +0.516 ns (func and capture), shift +3.295 ns
worst hold, fast corner            +0.108 ns
utilization                        56.7% (707,025 um2 of cells, 41,115 placed)
die                                1855.20 x 1859.76 um, 3,450,227 um2
router violations, DRC, LVS        0, 0, clean
power on the workload              38.0 mW
static drop, sign-off              0.067% (0.81 mV) per rail, fed from every TopMetal1 pin
coverage                           99.8% lines, 99.5% branches
mutants                            90.0% of 30, 85.0% of 20
bench                              30.3 s of simulation over the 12 runs
=================================  ==============================================

The layout and its timing equal release 1.0's. The bench is that of run bench-closure.

Project scripts
---------------

==========================  ===========================================================
Script                      Result
==========================  ===========================================================
clock insertion and skew    clk_core 1.342 to 1.890 ns, skew 0.548 ns; clk_link 1.256 to
                            1.664 ns, skew 0.408 ns; CLOCK INSERTION PASS
static drop (own script)    VDD 4.86 mV (0.41%), VSS 4.71 mV (0.39%), fed only at the strap
                            ends, typical corner, activity 0.1
scan flush                  SCAN PASS, 8 chains
four-state start-up         XPROP PASS on the RTL and the final netlist, 1,319 checks
controller simulation       OCC PASS, 8 seeds
floorplan and scan check    passed on the final DEF, 903 flops on each core chain
mutant proofs               PROOF PASS for 23, 14 (two proofs), 29 and 98
==========================  ===========================================================

``make signoff`` fails on a failure
-----------------------------------

The target now runs every check on both layouts even after one fails, ends with one line
naming each failed check, and exits non-zero. A verdict other than SIGNOFF PASS counts as a
failure. To see it fail, a scratch clone of commit b67597a had the fault patch
tests/faults/occ_third_pulse.patch applied (a third capture pulse), and ran
``make signoff SIGNOFF_CHECKS="occ xprop" NUM_CORES=4``, with the list of checks narrowed to
save the hour of the whole run. It built both layouts, the views and the pictures, ran the
two checks on both layouts, the model check and the mutant proofs, and ended with::

    sign-off FAILED: occ(base) occ(eco1)
    make: *** [Makefile:418: signoff] Error 1

and exit status 2, in 25 minutes. xprop passed on both layouts, and the model check and the
proofs passed. A failing verdict of the command itself was not tried on a bad input.

Open
----

Mutants 92 and 109 still survive, argued unreachable and not proved. The sign-off command
still counts 14, 23, 29 and 98 as survivors, since it does not read the proofs. Not checked:
the kit's extra DRC rules and density.
