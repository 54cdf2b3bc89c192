release-2.0
===========

Release 2.0 is the compact derivative: release 1.2's function, both patches included, laid
out again in a die of at most 2,760,000 um2 (specification, section Compact derivative). It
comes from a clean clone of commit 0119871 beside the locked limits, with an empty build
folder: ``make signoff SIGNOFF_RECORD=--record`` rebuilt release 1.0 from the frozen scripts,
ECO 1 and ECO 2 on it, release 1.2's views, and the derivative with its views, and ended
``sign-off PASSED: SIGNOFF PASS on base, eco1, eco2 and compact, and every own check on each``
after 104 minutes. The release 1.0.1, 1.1 and 1.2 rows of runs/signoff.csv came out
unchanged. The clone was then moved on to commit 23d3c8e, which adds only the new rows of
runs/signoff.csv, documents and pictures, and ``signoff run signoff/tokay_rpo_compact.toml
--release`` ran on the same build. The layout is that of run compact-floorplan, whose figures
the run repeated exactly.

Sign-off command
----------------

From ``make signoff`` (release 2.0 configuration)::

    N/A   frozen       the configuration freezes nothing
    PASS  lock         3 of 3 items passed, 0 s
    PASS  rebuilt      7 of 7 items passed, 2 s
    PASS  slack        45 of 45 items passed, 359 s
    PASS  bench        18 of 18 items passed, 370 s
    PASS  lvs          12 of 12 items passed, 726 s
    PASS  drc          3 of 3 items passed, 940 s
    PASS  ir           2 of 2 items passed, 979 s
    PASS  gatesim      24 of 24 items passed, 979 s
    PASS  mutants      2 of 2 items passed, 1107 s
    PASS  goals        7 of 7 items passed, 0 s
    N/A   record       18 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS tokay_rpo_compact: 30 passed; not applicable: frozen, levels, faults, record

The release run, ``signoff run signoff/tokay_rpo_compact.toml --release`` on the same build::

    N/A   frozen       the configuration freezes nothing
    PASS  lock         3 of 3 items passed, 1 s
    PASS  rebuilt      7 of 7 items passed, 1 s
    PASS  equiv        6 of 6 items passed, 250 s
    PASS  slack        45 of 45 items passed, 272 s
    PASS  clocks       30 of 30 items passed, 406 s
    PASS  lvs          12 of 12 items passed, 569 s
    PASS  drc          3 of 3 items passed, 589 s
    PASS  gatesim      24 of 24 items passed, 761 s
    PASS  mutants      2 of 2 items passed, 822 s
    PASS  goals        7 of 7 items passed, 0 s
    PASS  record       20 of 20 items passed, 0 s
    SIGNOFF PASS tokay_rpo_compact: 31 passed; not applicable: frozen, levels, faults

Lock passed, because the clone stood beside the locked limits. Record is not applicable on
the ``--record`` run of ``make signoff``, which writes the figures, and passed in the release
run.

The goals are the die area (at most 2,760,000 um2, the locked limit), the decision latency,
the lanes and the stream rate, and setup of at least +0.1 ns and hold of at least +0.05 ns as
headroom for later metal fixes. Frozen is not applicable, because the derivative is a new
layout. The rtl check notes that 124 of its 20,614 compare points (the lane multipliers)
rest on random cycles.

Release 1.2 against release 2.0
-------------------------------

==================================  ==============================  ==============================
Figure                              Release 1.2                     Release 2.0
==================================  ==============================  ==============================
die                                 1,855.20 x 1,859.76 um,         1,838.88 x 1,500.66 um,
                                    3,450,227 um2                   2,759,534 um2
core                                1,805.28 x 1,806.84 um          1,788.96 x 1,447.74 um
utilization (cells and macros)      57.6%                           71.9%
synthesized, placed cells           33,128, 43,890                  33,128, 42,089
wire length                         2,962,168 um                    2,747,097 um
global-route overflow, planned      82 tracks on 80 edges           trials 3,118 to 447, final
capacity                            (release 1.0's layers)          988 on 560 edges; none
                                                                    short of tracks
setup func, slow / typ / fast       +0.118 / +1.894 / +2.444        +0.416 / +1.783 / +2.379
setup shift, slow / typ / fast      +3.295 / +4.418 / +5.035        +3.202 / +4.382 / +5.005
setup capture, slow / typ / fast    +0.118 / +1.894 / +2.444        +0.416 / +1.783 / +2.379
hold func, slow / typ / fast        +0.389 / +0.204 / +0.108        +0.392 / +0.229 / +0.124
hold shift, slow / typ / fast       +0.389 / +0.214 / +0.108        +0.334 / +0.161 / +0.077
hold capture, slow / typ / fast     +0.391 / +0.204 / +0.109        +0.410 / +0.229 / +0.127
clk_core insertion, skew (own)      1.342 to 1.890 ns, 0.548 ns     1.397 to 1.911 ns, 0.513 ns
clk_core SRAMs (own)                \-                              1.397 to 1.643 ns, bank 3
                                                                    latest
clk_link insertion, skew (own)      1.256 to 1.664 ns, 0.408 ns     0.832 to 1.245 ns, 0.414 ns
clock skew, sign-off                0.240 ns                        0.301 ns
chains                              five of 903, chain 5 904,       the same
                                    409 link, 111 ring
power on the workload               38.05 mW                        37.12 mW (clock 11.81 mW)
static drop, sign-off               0.067% (0.80 mV)                0.071% (0.85 mV)
static drop, own script             0.41% (4.97 mV, VDD)            0.43% (5.14 mV, VDD; VSS
                                                                    3.55 mV)
DRC, LVS, antennas                  clean                           clean
coverage, lines / branches          99.8% / 99.5%                   99.8% / 99.5%
mutants, all and control draw       93.3% / 90.0%                   93.3% / 90.0%
==================================  ==============================  ==============================

Slacks are in ns, sign-off's worst of each mode and corner. The worst setup path of release
2.0 is the ring node's read mux into ``u_ring.holding`` (+0.416 ns), the path that ECO 1
rebuilt and ECO 2's coupling slowed in release 1.2. Without ECO 2's held wiring it has room
again. The worst hold is in shift mode at the fast corner, +0.077 ns against the goal of
+0.05 ns. The own clock figures are scripts/clock_insertion.tcl at the slow corner on the
sign-off parasitics, and the farthest SRAM clock pin is bank 3's at 1.643 ns. The release
1.2 column is run release-1.2's.

Own checks
----------

On the release 2.0 layout, from the same ``make signoff``:

=========================  ==============================================================
Check                      Result
=========================  ==============================================================
clock insertion and skew   pass, figures above
drop                       VDD 5.14 mV (0.43%), VSS 3.55 mV (0.30%), fed at the strap ends
scan flush                 8 chains pass, chain 5 904 flops
four-state start-up        patched RTL and the derivative's netlist pass, 1,319 checks each
controller simulation      8 seeds pass
floorplan and scan check   passed on the final DEF: outline, 71.9% utilization, macro
                           block, keep-outs and the read mux fence, 35 spare groups, pin
                           edges and spans, layers, chains
model check                2,139 figures within 25 ps, largest 19.3 ps
mutant proofs              5 proofs pass
=========================  ==============================================================

The layout picture runs/release-2.0-layout.png (doc/layout.png until release 3.0) is the release 2.0 layout, with the macro block over the
south, the spine between its columns and the scheduler band above. The trials that led to
it, with their pictures, are in run compact-floorplan, and the first failing sign-off of the
derivative is run compact-signoff-first.

Not run: the kit's extra DRC rules and density (as in every release). The requirements' 56%
starting utilization does not hold for the derivative, whose die goal stands in its place
(design review DR-46).
