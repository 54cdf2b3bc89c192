release-1.0
===========

Commit 1e812f1, cloned into an empty folder with an empty build folder. ``make signoff
SIGNOFF_RECORD=--record`` rebuilt everything (synthesis, layout with the post-route ECO, GDS,
views, picture) and ran the sign-off command and the project's scripts. Then
``signoff run signoff/tokay_rpo.toml --release`` ran on the same build. The layout is the one
of run floorplan-closure, variant e, with the core SRAM clock buffers. The figures were
written to runs/signoff.csv.

Sign-off command
----------------

``make signoff``, 26 minutes at 12 jobs::

    PASS  rebuilt      7 of 7 items passed
    PASS  slack        45 of 45 items passed
    PASS  clocks       30 of 30 items passed
    PASS  drc          3 of 3 items passed
    PASS  lvs          12 of 12 items passed
    PASS  mutants      2 of 2 items passed
    PASS  goals        5 of 5 items passed
    PASS  faults       9 of 9 items passed
    SIGNOFF PASS tokay_rpo: 30 passed; not applicable: lock, frozen, levels, record

The release run::

    PASS  rebuilt      7 of 7 items passed, 2 s
    PASS  slack        45 of 45 items passed, 677 s
    PASS  lvs          12 of 12 items passed, 853 s
    PASS  clocks       30 of 30 items passed, 893 s
    PASS  drc          3 of 3 items passed, 1021 s
    PASS  mutants      2 of 2 items passed, 1145 s
    PASS  goals        5 of 5 items passed, 0 s
    PASS  faults       9 of 9 items passed, 115 s
    PASS  record       20 of 20 items passed, 0 s
    SIGNOFF PASS tokay_rpo: 31 passed; not applicable: lock, frozen, levels

Lock is not applicable in that clone, because the locked files are compared from a fixed
place beside the project's own folder and the clone stands elsewhere; the working copy's
lock check passes (``signoff lock``). Record is not applicable on the ``--record`` run of
``make signoff``, which writes the figures, and passed in the release run. As at every release of over 10,000 cells, the
kit's extra DRC rules were not run, and density was not checked.

=================================  ==============================================
Figure                             Release 1.0
=================================  ==============================================
worst setup, slow corner           +0.516 ns (func and capture), shift +3.295 ns
worst hold, fast corner            +0.108 ns (func and shift)
utilization                        56.7% (707,025 um2 of cells, 41,115 placed)
die                                1855.20 x 1859.76 um, 3,450,227 um2
router violations, DRC             0, 0
power on the workload              38.0 mW
static drop                        0.067% (0.81 mV) per rail
coverage                           98.0% lines, 97.6% branches
mutants                            86.7% of 30, 70.0% of 20
=================================  ==============================================

Project scripts
---------------

==========================  ===========================================================
Script                      Result
==========================  ===========================================================
clock insertion and skew    clk_core 1.342 to 1.890 ns, skew 0.548 ns; clk_link 1.256 to
                            1.664 ns, skew 0.408 ns; CLOCK INSERTION PASS
static drop (flow)          worst 2.2 mV at the typical corner
scan flush                  SCAN PASS, 8 chains
four-state start-up         XPROP PASS on the RTL and the final netlist, 1,319 checks
controller simulation       OCC PASS, 8 seeds
floorplan and scan check    passed, 903 flops on each core chain
model check                 PASS, 2,139 figures within 25 ps, largest 19.4 ps
==========================  ===========================================================

Not checked in this run: the kit's extra DRC rules and density. A clean-checkout run of
``.ci/run`` with an empty HOME passed on commit 3836279 in 21 min 33 s.
