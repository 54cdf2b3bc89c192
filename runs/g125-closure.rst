g125-closure
============

The 125 MHz grade was closed on release 2.0's floorplan in six trials. Each trial was a
whole ``make g125`` at 8 threads (under two minutes, synthesis included) and a ``signoff run
signoff/tokay_rpo_125.toml --only timing`` on its routed layout, with ``make path-report
LAYOUT=g125`` for the path classes of the specification's section "125 MHz grade". Trial 6
is the layout of release 3.0. The whole sign-off of trial 4 is in section Bench at 8.0 ns,
and that of trial 6 is run release-3.0.

Before any change
-----------------

The release 2.0 layout, timed by sign-off under the grade's constraints (a copy of
signoff/tokay_rpo_125.toml with its files pointed at build/compact), failed setup in func and
capture at the slow corner::

    FAIL  slack        43 of 45 items passed, 90 s
            fail setup/func/slow_1p08V_125C: -0.25789 ns (at least 0), u_ring.bus_address[2]$_DFFE_PP_/Q
              to u_ring.holding[8]$_DFFE_PP_/D; 4 of 19279 endpoints miss, by 0.536 ns in all
    figures: period_ns=8 setup_slack_ns=-0.25789 hold_slack_ns=0.076957

The worst path crosses the die twice. The bus address leaves the ring node at the west ring
pins (x 187 um), is decoded near x 415 and 617 um, selects a register bit at x 988 um, and
the bit comes back through a ``nand4_1`` that drives 68 fF in 1.10 ns and a ``nor4_1`` that
takes 1.48 ns, with transitions of 1.24 and 1.31 ns. The fourth endpoint was a lane arrival
sum (``settle`` into ``stage5_arrival``, -0.008 ns), whose path is about 30 logic levels with
short wires.

Trials
------

=====  ==========================================  ===========  ===========  =========================
Trial  Change                                      Setup        Hold         Worst setup path
=====  ==========================================  ===========  ===========  =========================
0      release 2.0 layout at 8.0 ns                -0.258 ns    +0.077 ns    ring read mux
1      synthesis at 8.0 ns                         +0.164 ns    +0.111 ns    ring read mux;
                                                                             ``clk_ring`` fanout 14
2      root buffers on clock ports over eight      +0.026 ns    +0.104 ns    ring read mux
       loads (flow/g125/cts.tcl)
3      the ring node's register bus fenced         +0.018 ns    +0.102 ns    segment select, ring
       between the seek table and the control                                read mux +0.052 ns
       registers (flow/g125/fence.tcl)
4      synthesis at high effort, a 0.3 ns repair   +0.228 ns    +0.108 ns    segment select, ring
       margin and a 1.0 ns transition target                                 read mux +0.332 ns
5      trial 4 with every signal pin at release    +0.427 ns    +0.067 ns    own clk_core skew
       2.0's place (flow/g125/pins.tcl)                                      0.641 ns, over 0.6 ns
6      trial 5 with a clock buffer on each core    +0.485 ns    +0.109 ns    lane arithmetic;
       SRAM that leads by over 0.30 ns                                       own skew 0.469 ns
=====  ==========================================  ===========  ===========  =========================

Setup and hold are sign-off's worst over every mode and corner. In trial 1 the tree builder
hung 14 of ``clk_ring``'s leaf buffers straight on its port, and the electrical check failed
on the fanout limit of eight. A single root buffer only moved the 14 loads to its own output,
so flow/g125/cts.tcl splits such a port's loads into groups of eight by height, each behind a
buffer at its centre. The ring path then read +0.026 ns. The difference between trials 1 and
2 is placement noise, since the tree change touched only the ring clock.

The fence of trial 3 halved the distance from the holding register to the seek table, which
holds most of the register map, but the path still reached the control registers at
x 771 um and came back through single-strength gates (an ``inv_1`` into 157 fF in 1.08 ns, a
``nand4_1`` into 104 fF in 1.62 ns). The flow's own final report read +0.28 ns on the trial 2
layout where sign-off read +0.026 ns, so the repair stopped short on these long wires.
Trial 4 made both changes that this points to: every repair works to 0.3 ns of setup slack,
and the flow's constraints ask for 1.0 ns transitions. Synthesis at high effort built at
both efforts and kept the high one (0.3% better by its estimate), for the lane classes.
Trial 4 met both goals, +0.1 ns setup and +0.05 ns hold.

The path report (flow extraction scaled as the slow views, func mode, slow corner) over the
trials. Trial 1's layout was not kept.

===============================  ===========  ==========  ==========  ==========  ==========  ==========
Class                            2.0 at       2.0 at      Trial 2     Trial 3     Trial 4     Trial 6
                                 8.695 ns     8.0 ns
===============================  ===========  ==========  ==========  ==========  ==========  ==========
bank read                        +0.882       +0.208      +0.546      +0.297      +0.584      +0.535
capture flop to read mux         +4.108       +3.434      +2.744      +2.917      +4.115      +3.946
read mux to FIFO                 +5.808       +5.134      +5.629      +5.515      +5.991      +4.924
ring read mux                    +0.450       -0.224      -0.017      +0.048      +0.315      +0.712
seek lookup                      +0.627       -0.047      +0.122      -0.044      +0.239      +0.426
segment select                   +0.628       -0.046      +0.128      -0.081      +0.157      +0.394
lane arithmetic                  +0.551       -0.123      +0.500      +0.132      +0.496      +0.412
lane to ``min_reduce``           +2.375       +1.701      +1.908      +2.131      +1.845      +1.763
descriptor read                  +2.224       +1.550      +1.602      +1.625      +1.281      +1.092
dispatch outputs                 +2.151       +1.477      +1.504      +0.949      +1.406      +1.183
servo inputs                     +1.938       +1.264      +1.025      +1.134      +1.499      +0.696
command inputs                   +1.648       +0.974      +1.113      +1.068      +0.830      +0.905
command ready                    +1.176       +0.502      \-          \-          +0.917      +0.942
formatter ports                  +1.545       +0.871      \-          \-          +1.220      +0.803
link outputs                     +1.635       +1.635      +1.795      +1.295      +1.880      +1.935
===============================  ===========  ==========  ==========  ==========  ==========  ==========

Slacks are in ns. The command ready and formatter classes were added to the report after
trials 2 and 3.

Trial 5
-------

Trial 5 placed every signal pin where release 2.0's committed abstract has it
(flow/g125/pins.tcl, commit 8d9e236), so that the grade would keep release 2.0's footprint.
Its LEF matched release 2.0's pins exactly and sign-off's timing read +0.427 ns setup and
+0.067 ns hold, but the project's clock script measured 0.641 ns of ``clk_core`` skew over
flops and SRAMs (SRAMs from 1.413 ns, flops to 2.053 ns), over the 0.6 ns limit. The change
was taken back (commit 071590d).

Trial 6
-------

Trial 6 is trial 5 with the early SRAM clocks balanced (commit 507caeb). The block's tree
script already gives a core SRAM its own clock buffer (``sg13g2_buf_2``) when it leads the
latest core flop by more than 0.45 ns, but it judges that at the placement estimate, where
trial 5's first SRAM read under the threshold and no SRAM was buffered; on the sign-off
parasitics the same SRAM led by 0.641 ns. The grade sets the threshold to 0.30 ns
(``CORE_SRAM_LEAD_NS`` in flow/g125/config.mk; the other layouts keep 0.45 ns). Five SRAMs
were buffered (the descriptor SRAM and banks 0 to 3, from 1.304 to 1.340 ns against
1.728 ns at the estimate), before timing repair, so the repair sees their new arrivals.

===============================  =================  =================
Figure                           Trial 5                                                      Trial 6
===============================  =================  =================
setup, sign-off, worst           +0.427 ns          +0.485 ns
hold, sign-off, worst            +0.067 ns          +0.109 ns
``clk_core`` flops (own)         1.651 to 2.053 ns  1.644 to 1.951 ns
``clk_core`` SRAMs (own)         1.413 to 1.658 ns  1.482 to 1.629 ns
``clk_core`` skew (own)          0.641 ns (fail)    0.469 ns
sign-off's port skew, clk_core   \-                 0.153 ns
LEF against release 2.0          same pins          same pins
===============================  =================  =================

The own figures are scripts/clock_insertion.tcl at the slow corner on sign-off's
parasitics, from a ``signoff run --only slack,clocks`` of the trial, whose clocks check
passed. Hold improved with the SRAM inputs' later clocks. The worst setup path is now the lane
arithmetic (``segment_offset`` into ``stage3_product_low``), and the worst hold a scan input
of the ring log at the fast corner. In the path report (above) the ring read mux gained
0.40 ns over trial 4, while the servo and formatter inputs lost 0.80 and 0.42 ns. Their pins
now stand where release 2.0's pin placer put them for release 2.0's placement, no longer
where trial 4's placer put them for its own; the paths behind them were not traced further,
since both classes keep over 0.69 ns. On trial 6 the floorplan check on
the final DEF, the model check (2,139 figures within 25 ps, largest 12.4 ps at the fast
corner), the scan flush and both drops (VDD 5.53 mV, 0.46%; VSS 4.50 mV) passed, and trial 6
became the chosen layout.

Chosen layout
-------------

.. image:: release-3.0-layout.png

.. image:: g125-closure-congestion.png

Trial 6 is the layout of release 3.0 (run release-3.0, which rebuilt it from a clean clone
with the same DEF). It is release 2.0's floorplan with release 2.0's pins. The ring bus
fence (x 560 to 660 um, y 1,060 to 1,160 um) holds 61 flops, and the read mux fence in the
spine is unchanged. The cells take 739,513 um2 against 719,059 um2 in release 2.0, and
utilization is 72.7% against 71.9%. The congestion map is the global route's report before
its repairs (1,957 tracks over the router's planned capacity on 759 edges); after them the
route ended 1,400 tracks over on 574 edges, against 988 on 560 edges for release 2.0 and
1,219 on 414 for trial 4, again at the mouths of the channels of banks 4/5 and 0/1, with a
scatter in the scheduler band. No edge was short of physical tracks, and detailed routing
closed without a violation.

Trial 4's pictures are kept as g125-closure-trial4.png and
g125-closure-trial4-congestion.png (1,616 tracks on 507 edges before its last repairs).

Bench at 8.0 ns
---------------

The whole sign-off of trial 4 passed every layout and timing check, but two of the locked
bench's runs fail at exactly 8.0 ns::

    FAIL  bench        16 of 18 items passed, 368 s
            fail run/test=held_reads,decision,seed=2,period_ns=8.0: BENCH FAIL, after: ERROR 31844300 ns:
              held read: read of 02 held to edge 3939, after ring edge 5 at 3938, not refused
            fail run/test=curve,readback,seed=4,period_ns=8.0: BENCH FAIL, after: ERROR 1419804300 ns:
              read of 83 at edge 177417, held to edge 177429 after ring edge 5, not refused

The bench places a core reset of the minimum length, 100 ns, so that rst_core_n falls half a
period after a clk_core edge. At 8.0 ns its rise then lands 13 periods later, on a clk_core
edge. The bench's edge count and the reset synchronizer then order the same instant
differently, and the design and the bench disagree by one edge on when the held read is
sampled. The
same two runs passed at 7.999 and 8.001 ns, where the rise falls 12.5 ps after or before the
edge (a bench-only run of the grade's configuration with those periods). At 8.695 ns the rise
lands 7.5 ps after an edge, which is why no earlier release met it. The design cannot settle
an instant that the bench leaves to the simulator's order, and the bench is locked, so the
runs stand as misses in signoff/pending, with the gate-level runs of the same tests and the
coverage and mutant checks, which need every run to pass. A 13th run, ``decision`` alone at
8.0 ns, measures the decision bound (21 cycles) that the failing run also carried.

Full DRC
--------

``make g125-full-drc`` ran the kit's extra rules on the chosen layout (trial 6, commit
507caeb, DEF md5 1fae3adac322587dd244a6e8fae02812), drc alone, from a copy of the grade's
configuration with ``extra_rules = true``, at 4 threads::

    PASS  drc          3 of 3 items passed, 1422 s
    "deck": "ran 862 KLayout rules; markers in build/signoff/g125_full_drc/drc"
    drc_violations 0

The main deck alone runs 590 rules. No rule of either left a marker, so no marker needed a
fix or a reason. The same run on trial 4 (1,483 s) and trial 5 (1,254 s) had left none
either. Density was not checked, and the kit's macros were taken as black boxes.

Not checked here: density, and the typical corner's own extraction (sign-off scales the
nominal extraction for its slow and fast corners). Trials 1 to 3 were judged on timing alone,
without their congestion maps.
