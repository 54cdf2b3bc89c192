g125-closure
============

The 125 MHz grade was closed on release 2.0's floorplan in four trials. Each trial was a
whole ``make g125`` at 8 threads (under two minutes, synthesis included) and a ``signoff run
signoff/tokay_rpo_125.toml --only timing`` on its routed layout, with ``make path-report
LAYOUT=g125`` for the path classes of the specification's section "125 MHz grade". Trial 4
is the layout of release 3.0, and its whole sign-off run follows below.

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

===============================  ===========  ==========  ==========  ==========  ==========
Class                            2.0 at       2.0 at      Trial 2     Trial 3     Trial 4
                                 8.695 ns     8.0 ns
===============================  ===========  ==========  ==========  ==========  ==========
bank read                        +0.882       +0.208      +0.546      +0.297      +0.584
capture flop to read mux         +4.108       +3.434      +2.744      +2.917      +4.115
read mux to FIFO                 +5.808       +5.134      +5.629      +5.515      +5.991
ring read mux                    +0.450       -0.224      -0.017      +0.048      +0.315
seek lookup                      +0.627       -0.047      +0.122      -0.044      +0.239
segment select                   +0.628       -0.046      +0.128      -0.081      +0.157
lane arithmetic                  +0.551       -0.123      +0.500      +0.132      +0.496
lane to ``min_reduce``           +2.375       +1.701      +1.908      +2.131      +1.845
descriptor read                  +2.224       +1.550      +1.602      +1.625      +1.281
dispatch outputs                 +2.151       +1.477      +1.504      +0.949      +1.406
servo inputs                     +1.938       +1.264      +1.025      +1.134      +1.499
command inputs                   +1.648       +0.974      +1.113      +1.068      +0.830
command ready                    +1.176       +0.502      \-          \-          +0.917
formatter ports                  +1.545       +0.871      \-          \-          +1.220
link outputs                     +1.635       +1.635      +1.795      +1.295      +1.880
===============================  ===========  ==========  ==========  ==========  ==========

Slacks are in ns. The command ready and formatter classes were added to the report after
trials 2 and 3.

Trial 5
-------

Trial 5 placed every signal pin where release 2.0's committed abstract has it
(flow/g125/pins.tcl, commit 8d9e236), so that the grade would keep release 2.0's footprint.
Its LEF matched release 2.0's pins exactly and sign-off's timing read +0.427 ns setup and
+0.067 ns hold, but the project's clock script measured 0.641 ns of ``clk_core`` skew over
flops and SRAMs (SRAMs from 1.413 ns, flops to 2.053 ns), over the 0.6 ns limit. The change
was taken back (commit 071590d), and trial 4 stays the chosen layout. Balancing the early
SRAM clocks of trial 5 is left open.

Chosen layout
-------------

.. image:: ../doc/layout.png

.. image:: g125-closure-congestion.png

The layout is release 2.0's floorplan. The ring bus fence (x 560 to 660 um, y 1,060 to
1,160 um) holds 61 flops, and the read mux fence in the spine is unchanged. The cells take
731,118 um2 against 719,059 um2 in release 2.0, and utilization is 72.4% against 71.9%. The
global route ended 1,219 tracks over the router's planned capacity on 414 edges, against 988
on 410 edges for release 2.0, again at the mouths of banks 0/1 and 4/5. No edge is short of
physical tracks, and detailed routing closed without a violation. The congestion map shows
the global route's report before its last repairs (1,616 tracks on 507 edges).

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

``make g125-full-drc`` ran the kit's extra rules once on this layout, drc alone, from a copy
of the grade's configuration with ``extra_rules = true``::

    PASS  drc          3 of 3 items passed, 1483 s
    "deck": "ran 862 KLayout rules; markers in build/signoff/g125_full_drc/drc"
    drc_violations 0

The main deck alone runs 590 rules. No rule of either left a marker, so no marker needed a
fix or a reason. Density was not checked, and the kit's macros were taken as black boxes.

Not checked here: density, and the typical corner's own extraction (sign-off scales the
nominal extraction for its slow and fast corners). Trials 1 to 3 were judged on timing alone,
without their congestion maps.
