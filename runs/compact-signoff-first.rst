compact-signoff-first
=====================

The first ``make signoff`` with the compact derivative, in a clean clone of commit 8964d44
beside the locked limits, with an empty build folder. That commit had the derivative's flow,
its sign-off configuration and the four-configuration ``make signoff``, but no committed views
of the derivative and no floorplan check for it yet, and its chains still came out unequal.
To keep the run short it was limited to the derivative's own checks::

    make signoff SIGNOFF_LAYOUTS=compact

It rebuilt every layout and both sets of views from clean, ran the sign-off command and every
own check on the derivative, both model checks and the mutant proofs, and took 53 minutes.
It exited non-zero and named the two failed checks::

    SIGNOFF FAIL tokay_rpo_compact (not signed off): 28 passed; failed: gatesim, rebuilt, record; not applicable: frozen, levels, faults
    make[1]: *** [Makefile:722: signoff-run] Error 1
    [ERROR STA-0340] cannot open 'scripts/check_floorplan_compact.tcl'.
    make[2]: *** [Makefile:651: floorplan-check] Error 1
    sign-off FAILED: signoff-run(compact) floorplan-check-final(compact)
    make: *** [Makefile:703: signoff] Error 1

The sign-off command's failures were these:

- rebuilt: ``rebuilt.committed: there is no file views/compact/tokay_rpo.lef``, because the
  views were not committed yet.
- gatesim: ``scan chain 0 gave its first zero after 904 shifts, expected 903``. The core
  chains came out 904, 904, 904, 904, 904 and 899 flops, where the locked testbench expects
  chain 5 to hold the one extra flop.
- record: ``runs/signoff.csv has no row for tokay_rpo_compact``, which only a run with
  ``--record`` writes.

The clock insertion, drop, scan flush, four-state and controller checks passed on the
derivative, and both model checks and the mutant proofs passed. The fixes followed in
commits 0c8ba09 and 80da697 (chains within one flop, the extra flop in chain 5), 2325d92 (the
floorplan check) and 6f2a1a5 and ad53c40 (the views). The record row is written by the
release run (run release-2.0).
