release-3.0
===========

Release 3.0 is the 125 MHz grade: release 2.0's function, both patches included, with
``clk_core`` at 8.0 ns, on release 2.0's floorplan and footprint (specification, section
125 MHz grade). It is **cut from commit 78eb0f8** (section Release cut): from a clean clone
of that commit beside the locked limits, with an empty build folder, ``make signoff
SIGNOFF_RECORD=--record`` gave ``SIGNOFF PASS`` on all five configurations with every own
check on each layout, and ``signoff run signoff/tokay_rpo_125.toml --release`` on the same
build then gave ``SIGNOFF PASS``. Commit 78eb0f8 carries the bench of commit 9cee968, the
one in the lock, and the layout of commit 507caeb.

The sections after Release cut hold this run's first attempt, as it happened. The
comparison with release 2.0, the path classes, the own checks and the layout are that
attempt's. On the same DEF the cut repeated the recorded figures (record passed), the
sign-off drop (1.13 mV), port skew (0.153 ns) and power (40.37 mW), the own-check figures
given in section Release cut, and, by ``make path-report LAYOUT=g125`` on the cut's build
after the release run, the fifteen path classes to the picosecond; the table's other
figures were not compared one by one. A clean clone of commit
507caeb beside the locked limits, with an empty build folder, ran ``make signoff
SIGNOFF_RECORD=--record``: it rebuilt release 1.0 from the frozen scripts, ECO 1 and ECO 2
on it, release 1.2's views, the derivative and its views, and the grade and its views,
in 125 minutes. It ended::

    sign-off FAILED: signoff-run(g125)

Every other check passed: ``SIGNOFF PASS`` on base, eco1, eco2 and compact, every own check
on all five layouts, the three model checks and the mutant proofs. The grade's own run ended
``SIGNOFF OPEN`` on the two bench runs that the signoff/pending rows then listed (section
Bench below). The release 1.0.1, 1.1, 1.2 and 2.0 rows of runs/signoff.csv came out
unchanged, and the run added the grade's 18 rows. The clone was then moved on to commit
3c2a5ee, which adds those rows and moves trial 4's two pictures under runs/, on top of two
commits that touch no input of the layout or of the sign-off command (the tools' README, and
the floorplan check's two grade items with the arcs script), and ``signoff run
signoff/tokay_rpo_125.toml --release`` ran on the same build (section Release run, first
attempt). That attempt did not sign off: its layout, timing and every physical check
passed, and the misses were the bench's, whose cause and fix are run bench-reset-edges.

Release cut
-----------

A clean clone of commit 78eb0f8 stood beside the locked limits with an empty build folder.
Before it, the lock was copied over the project's files (every file but tb/pending); no
file changed, so the bench, both patches and the three limits files are the lock's, and
they are those of commit 9cee968. ``make signoff SIGNOFF_RECORD=--record`` took 135 minutes
(8,112 s) and ended::

    SIGNOFF PASS tokay_rpo: 30 passed; not applicable: frozen, rebuilt, levels, record
    SIGNOFF PASS tokay_rpo_eco1: 31 passed; not applicable: levels, faults, record
    SIGNOFF PASS tokay_rpo_eco2: 31 passed; not applicable: levels, faults, record
    SIGNOFF PASS tokay_rpo_compact: 30 passed; not applicable: frozen, levels, faults, record
    SIGNOFF PASS tokay_rpo_125: 30 passed; not applicable: frozen, levels, faults, record
    sign-off PASSED: SIGNOFF PASS on base, eco1, eco2, compact and g125, and every own check on each

Afterwards the clone had no changed file: the 90 rows of runs/signoff.csv were written again
byte for byte (file compared with the commit's), and signoff/pending holds no row. The own
checks on the grade repeated this record's figures: ``clk_core`` insertion 1.482 to
1.951 ns, drop VSS 4.50 mV, model check 22.4 ps at the slow corner, eight scan chains, the
controller simulation and both four-state runs passing, and all five mutant proofs. The
grade's bench took 55 s in all against the 40 s guide (a note, not a failure), and its
mutants left survivors 14, 23, 92 and 109, as in run bench-reset-edges.

``signoff run signoff/tokay_rpo_125.toml --release`` then ran on the same build at the same
commit, in 17 minutes (1,014 s)::

    N/A   frozen       the configuration freezes nothing
    PASS  lock         3 of 3 items passed, 0 s
    PASS  rebuilt      7 of 7 items passed, 2 s
    PASS  design       14 of 14 items passed, 3 s
    PASS  size         2 of 2 items passed, 8 s
    PASS  placement    3 of 3 items passed, 20 s
    PASS  structure    6 of 6 items passed, 34 s
    PASS  antenna      1 of 1 items passed, 53 s
    PASS  equiv        6 of 6 items passed, 220 s
    PASS  grid         7 of 7 items passed, 231 s
    PASS  parasitics   3 of 3 items passed, 309 s
    PASS  corners      15 of 15 items passed, 310 s
    PASS  electrical   28 of 28 items passed, 313 s
    PASS  slack        45 of 45 items passed, 314 s
    PASS  bench        18 of 18 items passed, 320 s
    PASS  clocks       30 of 30 items passed, 423 s
    PASS  constrained  26 of 26 items passed, 424 s
    PASS  exceptions   3 of 3 items passed, 429 s
    PASS  sdc          35 of 35 items passed, 434 s
    PASS  crossings    14 of 14 items passed, 436 s
    PASS  coverage     3 of 3 items passed, 452 s
    PASS  routing      6 of 6 items passed, 504 s
    PASS  macros       15 of 15 items passed, 602 s
    PASS  rtl          7 of 7 items passed, 676 s
    PASS  power        6 of 6 items passed, 695 s
    PASS  lvs          12 of 12 items passed, 712 s
    PASS  drc          3 of 3 items passed, 717 s
    PASS  ir           2 of 2 items passed, 831 s
    PASS  gatesim      24 of 24 items passed, 995 s
    PASS  mutants      2 of 2 items passed, 1005 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        7 of 7 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    PASS  record       20 of 20 items passed, 0 s
    SIGNOFF PASS tokay_rpo_125: 31 passed; not applicable: frozen, levels, faults

The release run ran 31 checks, all passed, and took three as not applicable: frozen (the
configuration freezes nothing), levels (no hardened block) and faults (no ``[[fault]]``
listed). Within the checks it ran, it left out, as printed::

    note: the kit's extra rules were not run: this is a release of over 10,000 cells
    note: density was not checked
    note: black boxes, not checked inside: RM_IHPSG13_1P_512x64_c2_bm_bist, RM_IHPSG13_1P_64x64_c2_bm_bist, RM_IHPSG13_2P_256x32_c2_bm_bist (the kit's)
    note: not a full proof: 125 of 20614 compare points rest on 20000 random cycles (u_sched.g_lane[0].u_lane.stage3_product_high[10], u_sched.g_lane[0].u_lane.stage3_product_high[11], u_sched.g_lane[0].u_lane.stage3_product_high[12] and 122 more)
    note: compared only with scan_en = 0
    note: structure only: Gray coding, pulse widths and the data's stability are left to the bench

The release run's coverage is 99.786% of lines (934 of 936) and 99.539% of branches (432
of 434), the two lines and two branches not reached being ``clock_ctrl.v`` line 65's default
case and one arm of ``min_reduce.v`` line 35. Its mutants are 93.333% (28 of 30 caught) and
90% of the control draw (18 of 20), survivors 14, 23, 92 and 109. The report marks the run
as a release and lists no check as not run.

The kit's extra rules were run on this layout's DEF by ``make g125-full-drc`` (run
g125-closure, trial 6, no marker), not in this run. Record passed its 20 items against the
grade's rows of runs/signoff.csv, so no row moved, and its figures line is the same as that
of ``make signoff``::

    figures: bench_stream_mwords_per_s=31.25 bench_decision_cycles=21 bench_lanes=3 synth_cells=32443 die_area_um2=2.7595e+06 core_area_um2=2.5899e+06 cell_area_um2=7.3951e+05 wire_length_um=2.9704e+06 power_mw=40.374 period_ns=8 setup_slack_ns=0.48512 hold_slack_ns=0.10892 timed_endpoints=39759 exceptions=31 excepted_endpoints=13400 max_delays_ns=6 multicycles=7 decision_excess_cycles=0.33333

The final DEF of this build is md5 1fae3adac322587dd244a6e8fae02812, the layout of the
picture below. The open items that the README lists stay as they were, DR-76 and DR-78
(the link domain's reset length, unobserved by the bench) among them.

Sign-off command, first attempt
-------------------------------

From ``make signoff`` at commit 507caeb (the grade's configuration)::

    N/A   frozen       the configuration freezes nothing
    PASS  lock         3 of 3 items passed, 0 s
    PASS  rebuilt      7 of 7 items passed, 2 s
    PASS  design       14 of 14 items passed, 3 s
    PASS  size         2 of 2 items passed, 7 s
    PASS  placement    3 of 3 items passed, 26 s
    PASS  structure    6 of 6 items passed, 30 s
    PASS  antenna      1 of 1 items passed, 59 s
    PASS  grid         7 of 7 items passed, 75 s
    PASS  crossings    14 of 14 items passed, 109 s
    OPEN  coverage     1 of 2 items passed, 321 s
    OPEN  bench        16 of 18 items passed, 331 s
    PASS  equiv        6 of 6 items passed, 331 s
    PASS  parasitics   3 of 3 items passed, 400 s
    PASS  electrical   28 of 28 items passed, 415 s
    PASS  corners      15 of 15 items passed, 416 s
    PASS  slack        45 of 45 items passed, 439 s
    PASS  routing      6 of 6 items passed, 474 s
    PASS  macros       15 of 15 items passed, 517 s
    PASS  constrained  26 of 26 items passed, 517 s
    PASS  clocks       30 of 30 items passed, 517 s
    PASS  exceptions   3 of 3 items passed, 517 s
    PASS  sdc          35 of 35 items passed, 518 s
    OPEN  mutants      0 of 1 items passed, 670 s
    PASS  lvs          12 of 12 items passed, 692 s
    PASS  power        6 of 6 items passed, 722 s
    PASS  drc          3 of 3 items passed, 823 s
    PASS  ir           2 of 2 items passed, 858 s
    PASS  rtl          7 of 7 items passed, 899 s
    OPEN  gatesim      20 of 24 items passed, 1021 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        7 of 7 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    N/A   record       18 figures were written to runs/signoff.csv, not compared
    SIGNOFF OPEN tokay_rpo_125 (not signed off): 26 passed; open: bench, coverage, mutants, gatesim; not applicable: frozen, levels, faults, record

Release run, first attempt
--------------------------

``signoff run signoff/tokay_rpo_125.toml --release`` on the same build, at commit 3c2a5ee,
in 15 minutes::

    N/A   frozen       the configuration freezes nothing
    PASS  lock         3 of 3 items passed, 1 s
    PASS  rebuilt      7 of 7 items passed, 2 s
    PASS  design       14 of 14 items passed, 3 s
    PASS  size         2 of 2 items passed, 7 s
    PASS  structure    6 of 6 items passed, 28 s
    PASS  placement    3 of 3 items passed, 30 s
    PASS  antenna      1 of 1 items passed, 66 s
    PASS  grid         7 of 7 items passed, 70 s
    PASS  equiv        6 of 6 items passed, 104 s
    FAIL  bench        16 of 18 items passed, 237 s
    PASS  parasitics   3 of 3 items passed, 238 s
    PASS  electrical   28 of 28 items passed, 239 s
    PASS  corners      15 of 15 items passed, 297 s
    ERROR coverage     1 of 2 items passed, 331 s
    PASS  slack        45 of 45 items passed, 335 s
    ERROR mutants      0 of 1 items passed, 437 s
    PASS  crossings    14 of 14 items passed, 486 s
    PASS  routing      6 of 6 items passed, 503 s
    PASS  macros       15 of 15 items passed, 505 s
    PASS  exceptions   3 of 3 items passed, 518 s
    PASS  constrained  26 of 26 items passed, 518 s
    PASS  clocks       30 of 30 items passed, 518 s
    PASS  sdc          35 of 35 items passed, 518 s
    PASS  power        6 of 6 items passed, 572 s
    PASS  ir           2 of 2 items passed, 682 s
    PASS  lvs          12 of 12 items passed, 703 s
    PASS  rtl          7 of 7 items passed, 836 s
    PASS  drc          3 of 3 items passed, 842 s
    FAIL  gatesim      20 of 24 items passed, 878 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        7 of 7 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    PASS  record       20 of 20 items passed, 0 s
    SIGNOFF FAIL tokay_rpo_125 (not signed off): 27 passed; failed: bench, coverage, mutants, gatesim; not applicable: frozen, levels, faults

A release run takes no pending row, so the four checks that ``make signoff`` left open end
here as failures (bench, gatesim) or errors (coverage and mutants, which cannot start while
a bench run fails), on the same two bench runs, and nothing else fails. Lock passed, because
the clone stood beside the locked limits. Rebuilt passed, so the committed views/g125 equal
the run's own, and record passed (20 items) against the grade's rows of runs/signoff.csv.
That attempt was not cut.

Bench
-----

The four open checks all came from the same two runs of the bench as locked then, at exactly
8.0 ns::

    fail run/test=held_reads,decision,seed=2,period_ns=8.0: BENCH FAIL, after: ERROR 31844300 ns:
      held read: read of 02 held to edge 3939, after ring edge 5 at 3938, not refused
    fail run/test=curve,readback,seed=4,period_ns=8.0: BENCH FAIL, after: ERROR 1419804300 ns:
      read of 83 at edge 177417, held to edge 177429 after ring edge 5, not refused

Coverage and the mutant runs need every bench run to pass on the unmutated RTL, and the
gate-level runs repeat the same two tests on the synthesized and routed netlists (four
items). The cause, a core reset whose release the bench places exactly on a ``clk_core``
edge at 8.0 ns, is given in the specification (section 125 MHz grade, Bench at 8.0 ns) and
in run g125-closure; both runs passed at 7.999 and 8.001 ns there. The eight signoff/pending
rows named these items then. The other eleven bench runs pass, the decision run (21 cycles) among
them, and the bench measured the stream at 31.25 M words/s.

Release 2.0 against release 3.0
-------------------------------

==================================  ==============================  ==============================
Figure                              Release 2.0                     Release 3.0
==================================  ==============================  ==============================
``clk_core`` period                 8.695 ns                        8.0 ns, 0.24 ns setup
                                                                    uncertainty
die                                 1,838.88 x 1,500.66 um,         the same outline, pins and
                                    2,759,534 um2                   shapes (floorplan check,
                                                                    footprint)
utilization (cells and macros)      71.9%                           72.7%
cell area                           719,059 um2                     739,513 um2
synthesized, placed cells           33,128, 42,089                  32,443, 43,609
wire length                         2,747,097 um                    2,970,436 um
setup func, slow / typ / fast       +0.416 / +1.783 / +2.379        +0.485 / +1.770 / +2.365
setup shift, slow / typ / fast      +3.202 / +4.382 / +5.005        +3.735 / +4.659 / +5.167
setup capture, slow / typ / fast    +0.416 / +1.783 / +2.379        +0.485 / +1.770 / +2.365
hold func, slow / typ / fast        +0.392 / +0.229 / +0.124        +0.394 / +0.215 / +0.109
hold shift, slow / typ / fast       +0.334 / +0.161 / +0.077        +0.394 / +0.222 / +0.109
hold capture, slow / typ / fast     +0.410 / +0.229 / +0.127        +0.401 / +0.215 / +0.117
clk_core insertion, skew (own)      1.397 to 1.911 ns, 0.513 ns     1.482 to 1.951 ns, 0.469 ns
clk_core SRAMs (own)                1.397 to 1.643 ns, bank 3       1.482 to 1.629 ns, bank 4
                                    latest                          latest; five SRAM clocks
                                                                    buffered
clk_link insertion, skew (own)      0.832 to 1.245 ns, 0.414 ns     0.883 to 1.277 ns, 0.394 ns
clock skew, sign-off                0.301 ns                        0.292 ns
port skew, sign-off (clk_core)      0.121 ns                        0.153 ns
chains                              five of 903, chain 5 904,       the same
                                    409 link, 111 ring
power on the workload               37.12 mW (clock 11.81 mW)       40.37 mW (clock 13.13 mW)
static drop, sign-off               0.071% (0.85 mV)                0.094% (1.13 mV)
static drop, own script             0.43% (5.14 mV, VDD; VSS        0.46% (5.53 mV, VDD; VSS
                                    3.55 mV)                        4.50 mV)
DRC, LVS, antennas                  clean                           clean; the kit's extra rules
                                                                    also clean (862 rules, run
                                                                    g125-closure)
model check, largest difference     19.3 ps                         22.4 ps (``link_conn_words``,
                                                                    slow corner)
coverage, lines / branches          99.8% / 99.5%                   99.8% / 99.5% (release cut)
mutants, all and control draw       93.3% / 90.0%                   93.3% / 90.0% (release cut)
==================================  ==============================  ==============================

Slacks are in ns, sign-off's worst of each mode and corner; the release 2.0 column is run
release-2.0's, which this run repeated exactly. The worst setup path of release 3.0 is the
lane arithmetic (``segment_offset[4]`` into ``stage3_product_low[27]`` of lane 0), and the
worst hold a scan input of the ring log (``u_ring.log_entry[3][5]``) at the fast corner. The
own clock figures are scripts/clock_insertion.tcl at the slow corner on the sign-off
parasitics. The workload's power rises with the clock, by 8.8%, where 8.695 / 8.0 would give
8.7%.

Worst path of each class (``make path-report``, func mode, slow corner, the flow's
extraction scaled as the slow views), on each release's layout at its own period, both rerun on this run's build:

=============================================  ==========  ==========
Path class                                     2.0         3.0
=============================================  ==========  ==========
bank read, macro to capture flop               +0.882 ns   +0.535 ns
capture flop to read mux                       +4.108 ns   +3.946 ns
read mux to FIFO write pins                    +5.808 ns   +4.924 ns
ring node's read mux into ``u_ring.holding``   +0.450 ns   +0.712 ns
seek lookup, lane to segment registers         +0.627 ns   +0.426 ns
segment select, active set to segment          +0.628 ns   +0.394 ns
lane arithmetic, segment to lane registers     +0.551 ns   +0.412 ns
lane to ``min_reduce``                         +2.375 ns   +1.763 ns
descriptor SRAM to dispatch register           +2.224 ns   +1.092 ns
dispatch outputs                               +2.151 ns   +1.183 ns
servo inputs                                   +1.938 ns   +0.696 ns
command inputs                                 +1.648 ns   +0.905 ns
command ready output                           +1.176 ns   +0.942 ns
formatter ports, to registers and bank pins    +1.545 ns   +0.803 ns
link outputs                                   +1.635 ns   +1.935 ns
=============================================  ==========  ==========

Every class keeps at least +0.39 ns at 8.0 ns by this report. Against the 0.695 ns that the
shorter period takes from every core path, the ring read mux gained 0.26 ns (the fence and
the sizing), the lane classes, the capture flop and the command ready output lost only 0.14
to 0.23 ns, and the bank read, the ``min_reduce`` stage, the command inputs and the
formatter ports lost 0.35 to 0.74 ns. The descriptor read (1.13 ns), the dispatch outputs (0.97 ns), the read mux to the
FIFO (0.88 ns) and the servo inputs (1.24 ns) lost more than the period; these were not
traced further, since each keeps over +0.69 ns. The specification (section 125 MHz grade)
gives release 2.0's layout at 8.0 ns before any change.

Own checks
----------

On the release 3.0 layout, from the same ``make signoff``:

=========================  ==============================================================
Check                      Result
=========================  ==============================================================
clock insertion and skew   pass, figures above; farthest SRAM clock pin bank 4's at
                           1.629 ns
drop                       VDD 5.53 mV (0.46%), VSS 4.50 mV (0.38%), fed at the strap ends
scan flush                 8 chains pass, chain 5 904 flops
four-state start-up        patched RTL and the grade's netlist pass, 1,319 checks each
controller simulation      8 seeds pass at a core period of 8.0 ns: every capture gives
                           two pulses of 4.000 ns (core) and 3.333 ns (link), shift passes
                           364 ``clk_scan`` pulses without a runt
floorplan and scan check   passed on the final DEF: outline, 72.7% utilization, macro
                           block, keep-outs and the read mux fence, 35 spare groups, pin
                           edges, layers, chains
model check                2,139 figures within 25 ps, largest 22.4 ps (slow), 16.9 ps
                           (typ), 12.4 ps (fast)
mutant proofs              5 proofs pass
=========================  ==============================================================

The floorplan check's ring bus fence and footprint items came after this run (commit
41d472a). They were run on this run's final DEF from that commit and passed: 61 ring bus
flops inside the fence, and 364 signal pins on release 2.0's layers and shapes.

Layout
------

.. image:: release-3.0-layout.png

The picture is the release 3.0 layout from this run: release 2.0's macro block over the
south with the spine between its columns and the scheduler band above, the ring bus fence
in the band west of centre. The DEF is that of trial 6 of run g125-closure (md5
1fae3adac322587dd244a6e8fae02812), on which the kit's extra DRC rules left no marker.

Not run: density, as in every release.
