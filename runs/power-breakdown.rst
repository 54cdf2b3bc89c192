power-breakdown
===============

Release 3.0 takes 40.37 mW on the workload run at 8.0 ns (sign-off's power check, typical
corner, extracted parasitics, run release-3.0), and the next drive wants at most 36.3 mW
on the same run. This run shows where release 3.0's power goes, before any change, and
estimates what each candidate measure would save. It reads release 3.0's cut build, the
build of commit 78eb0f8: sign-off's per-instance power (``power/instances.tsv``) and the
activity it was computed with, and the final netlist. The scripts are in scripts/power
(``breakdown.py`` and ``load_rates.py``, see the README there).

Measured and derived figures
----------------------------

Sign-off's totals and the power of each instance are measured, and so are the sums of
those rows by unit, class and register group. The share of leaf-buffer power that we give
each group is derived: each leaf buffer's power is split over the clock pins that it drives
in proportion to their Liberty pin capacitance, since the netlist has no wire lengths, and
a gate's share passes on to the registers behind it. Enable rates (GCLK over CLK
transitions) come from sign-off's activity. Load rates come from a monitor bound into the
locked testbench's workload run on release 3.0's RTL, run in Verilator with sign-off's own
options, which repeats sign-off's run (31,108 core edges, the same bench summary). A load
rate is the fraction of the clock's edges at which at least one register of the group
changes. The breakdown checks each against the gate-level activity, and all 17 groups lie
between their busiest bit's toggle rate and the sum of their bits' rates. The estimates in
the last table are ours, from these figures.

Sign-off's groups
-----------------

============================  ==========
Group                         Release 3.0
============================  ==========
total                         40.37 mW
internal                      33.06 mW
switching                     7.30 mW
leakage                       0.012 mW
clock network                 13.13 mW
sequential                    24.80 mW
combinational                 0.746 mW
macros                        1.697 mW
============================  ==========

By cell class and unit
----------------------

===========================  =========  ========  =======
Class                        Instances  Power     Share
===========================  =========  ========  =======
flops                        6,023      24.8 mW   61.4%
clock buffers                898        12.3 mW   30.5%
SRAM macros                  9          1.70 mW   4.2%
clock gates                  411        0.777 mW  1.9%
other buffers and inverters  11,672     0.576 mW  1.4%
logic                        21,404     0.120 mW  0.3%
delay cells                  305        0.070 mW  0.2%
===========================  =========  ========  =======

Of the clock buffers, the 699 leaf buffers take 8.53 mW. A flop that sees every edge takes
about 5.3 uW at 125 MHz (6.6 uW on ``clk_link``), whether it loads or not, almost all of it
internal power of its clock pin. A flop behind a closed gate takes about 1.3 nW.

==============================  =========  ========
Unit                            Instances  Power
==============================  =========  ========
clock tree buffers              893        12.3 mW
``u_sched.u_table``             2,120      9.69 mW
``u_stage``                     1,872      3.79 mW
``u_link_tx``                   358        2.03 mW
``u_link_fifo``                 767        1.88 mW
``u_sched.u_ctrl``              354        1.54 mW
each ``u_sched.g_lane[*]``      about 340  1.49 mW
``u_ring``                      336        1.14 mW
clock gates and copies          409        0.767 mW
``u_sched.u_intake``            112        0.499 mW
``u_frames``                    111        0.486 mW
repair buffers                  7,033      0.570 mW
``u_sched.u_tracker``           78         0.361 mW
``u_sched.u_store``             278        0.301 mW
``u_sched.u_window``            1,359      0.198 mW
both clock controllers          18         0.103 mW
==============================  =========  ========

Register groups
---------------

The groups that run on a free clock, with the window's gated entries for comparison
(power in mW, load rate as a fraction of the clock's edges):

======================  =====  =====  =====  =====  ========  =====================================
Group                   Flops  Flops  Leaf   Total  Load      Load condition, its rate
                               (mW)   share         rate
======================  =====  =====  =====  =====  ========  =====================================
seek table, shadow set  844    4.49   1.15   5.63   0.00154   ``rst | reg_write_en``, 0.00302
seek table, active set  844    4.45   1.17   5.61   0.000032  ``rst | commit_copy``, 0.00145
sector stage            544    2.72   0.80   3.52   0.504
``link_tx``             309    2.03   0.73   2.76   0.171
control                 307    1.54   0.43   1.97   \-
each lane               297    1.49   0.45   1.94   0.0035    any stage valid, 0.0006 to 0.0012
ring node, core side    184    0.98   0.26   1.24   0.012
seek lookup registers   156    0.75   0.27   1.02   0.0008
FIFO, core side         126    0.64   0.18   0.82   0.245
FIFO, link side         98     0.60   0.25   0.84   0.171
frame builder           96     0.49   0.15   0.64   0.206
tracker                 68     0.36   0.10   0.46   0.999
window entries (gated)  1,152  0.001  1.25   2.02   0.00019   gate enable, 0.00019
======================  =====  =====  =====  =====  ========  =====================================

The window's 32 gates (409 copies) have a mean enable rate of 6.0e-6 in the workload: 26
never open and 6 open once. The two controllers' gates are open in every cycle of func
mode. The lanes change in more cycles than a stage is valid, because their entry and slot
multiplexer registers load at every edge.

Candidate measures
------------------

The seek table's two sets take 11.2 mW with the leaf share, and change in 0.15% and 0.003%
of the cycles. Each loads on one condition, and both are cleared by the core reset, so a
gate can hold exactly the condition under which the register may change, and the gated
RTL is equal to release 3.0's register for register. We estimate a measure's saving as the
flop power times (1 - enable rate) plus the group's leaf share, less its gate copies at the
window's cost (1.9 uW for each copy and 3.1 uW of leaf power for its clock pin), with four
flops for each copy.

=============================  =========  ==========================================  ==========
Measure                        Estimate   Cost                                        Built
=============================  =========  ==========================================  ==========
seek table's shadow and        9.2 mW     about 422 gate copies (13,000 um2), two     yes,
active sets behind two gates              enable terms, the enable's setup at the     run
(``rst | reg_write_en``,                  gate; no flop added                         release-3.1
``rst | commit_copy``)
the three lanes behind a gate  4.7 mW     about 223 copies; the lanes load parked     no
on their running decision                 operands at every edge, so a gated lane
                                          holds other register values and needs a
                                          proof of its outputs over unequal states;
                                          the lane arithmetic and segment select are
                                          the worst setup classes
``link_tx`` entries on         1.9 mW     about 78 copies on ``clk_link``; the link   no
``clk_link``                              FIFO's reset must be in each enable
sector stage                   1.2 mW     loads at half of the edges                  no
ring node, core side           1.0 mW     about 46 copies                             no
seek lookup registers          0.8 mW     load at every edge, as the lanes            no
threshold swap                 none       the kit has one threshold voltage           no
SRAM enables                   none       each SRAM is enabled only for its own       already
                                          accesses                                    in 3.0
=============================  =========  ==========================================  ==========

The first measure alone brings the estimate to 31.2 mW, 5.1 mW under the goal, so it is the
only one built. Its result is in run release-3.1: sign-off measured 31.34 mW, 9.03 mW less
than release 3.0 against the estimated 9.2 mW.

What this run left out
----------------------

The leaf shares split each leaf buffer by pin capacitance and leave its wire out, so they
are estimates. The control registers have no load condition in the monitor. Glitch power
is outside sign-off's figure (its activity comes from a run without cell delays). In the
team's simulator the locked testbench's workload run on release 3.0's RTL ends in ``BENCH
FAIL`` on one decision timing check (``disp_valid at edge 4253, so the decision started at
edge 4232, where no start was possible``), and so does release 3.1's, where Verilator, which
sign-off uses, passes, so the monitor runs in Verilator. That simulator also reports the
kit's SRAM models failing their ``$hold`` checks at zero delay, which Verilator does not
evaluate. The cause of the difference was not analysed here. Run bench-simulators found it
later, in the bench's signed history indices and an X from a four-state start.
