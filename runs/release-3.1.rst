release-3.1
===========

Release 3.1 is release 3.0 with the seek table's shadow and active sets behind two clock
gates (specification, section Power recovery). Release 3.0 took 40.37 mW on the workload
run at 8.0 ns, and the goal is at most 36.3 mW with nothing else given up. Run
power-breakdown found 11.2 mW in the two sets, which see every clock edge and change in
0.15% and 0.003% of the cycles, and estimated 9.2 mW for gating them. Sign-off measured
31.34 mW on the chosen layout, 9.03 mW less.

Release 3.1 is **cut from commit 00d03d3** (section Release cut): from a clean clone beside
the locked limits, with an empty build folder, ``make signoff SIGNOFF_RECORD=--record``
gave ``SIGNOFF PASS`` on all five configurations with every own check, and ``signoff run
signoff/tokay_rpo_125.toml --release`` on the same build then gave ``SIGNOFF PASS`` with the
power goal met at 31.342 mW.

Cause and fix
-------------

A flop on the free clock takes about 5.3 uW at 125 MHz, almost all of it in its clock pin,
and the two sets hold 1,688 of them. ``eco/power.patch`` clocks the shadow set through a
gate enabled by ``rst | reg_write_en`` and the active set through one enabled by ``rst |
commit_copy``. The reset term is there because both sets clear on the synchronous core
reset (design review DR-84): without it a core reset with no ring write would leave the
active set at the old curve. The patch goes to the grade's own copy after both ECO patches
(DR-85), adds no flop (DR-86), and the configuration carries the goal on ``power_mw``
(DR-87). The proof ``seek_table_gates`` holds the gated unit equal to release 3.0's, output
for output and register for register, and fails at the first edge with the reset left out
of the active gate's enable.

Trials
------

Both trials ran the whole flow from synthesis, so each was taken to GDS (the flow takes
three minutes) and judged by sign-off on the routed layout. Each was also judged at global
route with the workload's activity: ``scripts/power/stage_power.tcl`` takes release 3.0's
sign-off activity by pin name, gives each new gate's copies and flops the core clock times
the gate's enable rate from the RTL monitor (0.00302 and 0.00145), and estimates wires from
placement. On release 3.0's global route it reads 40.9 mW against sign-off's 40.37 mW.

=====  ===================================  ==========  ========  ========  ========  =====================
Trial  Change                               Global      Sign-off  Setup     Hold      Worst setup path
                                            route
=====  ===================================  ==========  ========  ========  ========  =====================
0      release 3.0                          40.9 mW     40.37 mW  +0.485    +0.109    lane arithmetic
1      the two gates                        32.2 mW     31.33 mW  +0.121    +0.118    ring node's read mux
2      as 1, repair margin 0.4 ns (chosen)  32.2 mW     31.34 mW  +0.318    +0.109    segment select
=====  ===================================  ==========  ========  ========  ========  =====================

In trial 1 the seek table's flops sat about 110 um further west than in release 3.0
(``shadow_*`` at a mean x of 399 um against 512 um), since placement now saw each set on a
clock net of its own. The ring node's read mux, which reads both sets back, grew longer,
and sign-off timed it at +0.121 ns where the flow's own extraction read +0.395 ns. The flow
repaired only below its margin of 0.3 ns, so the path was left as it was, with weak
address decode gates driving 60 to 80 fF. That gap of 0.27 ns is larger than the 0.25 ns
that the margin had allowed for, so trial 2 raises ``SETUP_SLACK_MARGIN`` to 0.4 ns. The
post-route repair then sized the path (the flow's slack went from +0.336 to +0.418 ns, with
420 cells added and 113 resized), and the path report reads +0.728 ns on it. The global
route's last pass ended 2,244 tracks over the planned capacity on 1,275 edges (200 of them
short of tracks) in trial 1 and 1,037 on 530 (36 short) in trial 2, and both routed without
a violation.

Where the power went
--------------------

Sign-off's groups, and the breakdown by class and unit (scripts/power on each release's
sign-off power folder). The estimate column is run power-breakdown's.

===========================  ==========  ==========  ==========
Group                        Release     Release     Estimate
                             3.0         3.1
===========================  ==========  ==========  ==========
total                        40.37 mW    31.34 mW    31.2 mW
internal                     33.06 mW    24.77 mW
switching                    7.30 mW     6.56 mW
clock network                13.13 mW    13.03 mW
sequential                   24.80 mW    15.90 mW
macros                       1.697 mW    1.696 mW
leakage                      0.012 mW    0.012 mW
workload energy              10,048 nJ   7,800 nJ
===========================  ==========  ==========  ==========

===========================  ==========  ==========  ==========  ==========
Class                        Cells, 3.0  Power, 3.0  Cells, 3.1  Power, 3.1
===========================  ==========  ==========  ==========  ==========
flops                        6,023       24.8 mW     6,023       15.9 mW
clock buffers                898         12.3 mW     733         11.4 mW
clock gates                  411         0.777 mW    846         1.60 mW
SRAM macros                  9           1.70 mW     9           1.70 mW
other buffers and inverters  11,672      0.576 mW    12,455      0.564 mW
logic                        21,404      0.120 mW    21,135      0.115 mW
delay cells                  305         0.070 mW    253         0.053 mW
===========================  ==========  ==========  ==========  ==========

=============================  ==========  ==========
Unit                           3.0         3.1
=============================  ==========  ==========
clock tree buffers             12.3 mW     11.4 mW
``u_sched.u_table``            9.69 mW     0.775 mW
``u_stage``                    3.79 mW     3.80 mW
``u_link_tx``                  2.03 mW     2.03 mW
``u_link_fifo``                1.88 mW     1.88 mW
clock gates and copies         0.767 mW    1.59 mW
``u_sched.u_ctrl``             1.54 mW     1.54 mW
each lane                      1.49 mW     1.49 mW
``u_ring``                     1.14 mW     1.14 mW
=============================  ==========  ==========

By register group, with each leaf buffer's power split over its clock pins (derived):

=====================  ======================  ======================  =========
Group                  3.0 (flops, leaf)       3.1 (flops, leaf,       Enable
                                               gates)                  rate
=====================  ======================  ======================  =========
shadow set             4.49 + 1.15 = 5.63 mW   0.014 + 0.67 + 0.42     0.00302
                                               = 1.11 mW
active set             4.45 + 1.17 = 5.61 mW   0.007 + 0.70 + 0.42     0.00145
                                               = 1.12 mW
=====================  ======================  ======================  =========

The two sets went from 11.24 to 2.23 mW, which is the whole saving. The estimate had the
flops' 8.94 mW and the leaf share of 2.32 mW, less 2.09 mW for 422 copies at the window's
cost. The layout made 443 copies, and they and their leaf share came to 2.21 mW. Each gate
opens in exactly the cycles that the RTL monitor counts for its enable (0.00302 and
0.00145), every copy alike. Apart from the clock tree, which has 167 fewer buffers, no unit
moved by more than 0.06 mW (the layout's slew buffers, 0.105 to 0.047 mW).

Sign-off on the chosen layout
-----------------------------

Run ``signoff run signoff/tokay_rpo_125.toml -j 8 --record`` on commit 27a2e9e's build:
``SIGNOFF PASS tokay_rpo_125: 30 passed; not applicable: frozen, levels, faults, record``.
The goals read::

    setup_slack_ns  0.31843 (at least 0.1)
    hold_slack_ns   0.1092 (at least 0.05)
    power_mw        31.342 (at most 36.3)

Worst slack of each mode and corner, in ns:

=========  ==========  ==========  ==========  ==========  ==========  ==========
Mode       Setup slow  Setup typ   Setup fast  Hold slow   Hold typ    Hold fast
=========  ==========  ==========  ==========  ==========  ==========  ==========
func       +0.318      +1.811      +2.381      +0.402      +0.232      +0.109
capture    +0.319      +1.811      +2.381      +0.414      +0.238      +0.121
shift      +3.572      +4.557      +5.112      +0.369      +0.218      +0.109
=========  ==========  ==========  ==========  ==========  ==========  ==========

The bench passed all twelve runs on the gated RTL (43.9 s in all against the 40 s guide, a
note) and in gate simulation, coverage is 99.786% of lines and 99.539% of branches, and the
mutants score 93.333% and 90.0% with survivors 14, 23, 92 and 109 as in release 3.0. Only the
grade's rows of runs/signoff.csv moved: cell area 751,142 um2, 14,270 excepted and 41,499
timed endpoints (the new gates' clock nets), 31.3418 mW, +0.318 and +0.109 ns, 32,494
synthesized cells, and 2.934 m of wire.

Own checks on the same layout:

=========================  ===========================================  ====================
Check                      Release 3.1                                  Release 3.0
=========================  ===========================================  ====================
``clk_core`` insertion     flops 1.709 to 1.898 ns, SRAMs 1.387 to      1.482 to 1.951 ns,
and skew, slow corner      1.682 ns, 0.511 ns over both                 0.469 ns
``clk_link``               1.146 to 1.249 ns over flops, 0.394 ns       1.277 ns, 0.394 ns
                           with B_CLK
clock-pin slew             114 ps at a ``shadow_slope`` flop behind a   111 ps
(sign-off, typical)        new copy, limit 150 ps
scan flush                 eight chains: 903 x 5, 904, 409, 111         the same
drop, strap-end script     VDD 5.09 mV (0.42%), VSS 4.99 mV             VDD 5.53 mV
model check                21.2 ps at the slow corner (25 ps allowed)   22.4 ps
four-state start-up        RTL and final netlist pass                   pass
controller simulation      8 seeds at 8.0 ns pass                       pass
floorplan check            release 2.0's 364 pins, final DEF            pass
=========================  ===========================================  ====================

Release 3.0's global route had ended 1,344 tracks over on 656 edges (52 short) by the same
log line, against trial 2's 1,037 on 530. ``make g125-full-drc`` ran the kit's 862 extra
rules on the same GDS outside sign-off (``decks.extra_rules`` on, drc alone, 1,410 s):
``PASS drc``, with no marker.
The cells take 751,142 um2 and utilization is 73.2% (release 3.0: 72.7%).

.. image:: ../doc/layout.png
   :width: 360px
   :alt: routed layout of release 3.1

Release cut
-----------

Before the cut the lock was copied over the project's files (every file but tb/pending).
No file changed, and ``signoff lock`` passed on all 12 locked files. A clean clone of
commit bd8b080 beside the locked limits, with an empty build folder, ran ``make signoff
SIGNOFF_RECORD=--record`` in 127 minutes (7,633 s). It ended::

    SIGNOFF PASS tokay_rpo: 30 passed; not applicable: frozen, rebuilt, levels, record
    SIGNOFF PASS tokay_rpo_eco1: 31 passed; not applicable: levels, faults, record
    SIGNOFF PASS tokay_rpo_eco2: 31 passed; not applicable: levels, faults, record
    SIGNOFF PASS tokay_rpo_compact: 30 passed; not applicable: frozen, levels, faults, record
    SIGNOFF PASS tokay_rpo_125: 30 passed; not applicable: frozen, levels, faults, record
    sign-off PASSED: SIGNOFF PASS on base, eco1, eco2, compact and g125, and every own check on each

All six proofs passed, ``seek_table_gates`` among them, and so did the three model checks
and every own check on the five layouts. Afterwards the clone had no changed file. The 91
rows of runs/signoff.csv were written again byte for byte, so the rows that commit 27a2e9e
had recorded stand, and against release 3.0's commit 78eb0f8 only the grade's eight rows
moved (cell area, excepted and timed endpoints, hold, power, setup, synthesized cells and
wire length). The grade's final DEF equals the one of section Sign-off on the chosen layout
(md5 b35a2e3d). The own checks on the grade repeated this record's figures: ``clk_core``
insertion 1.387 to 1.898 ns with 0.511 ns of skew, drop VDD 5.09 mV and VSS 4.99 mV, model
check within 25 ps, eight scan chains, eight controller simulation seeds and both four-state
runs passing. The grade's bench took 41 s in all against the 40 s guide (a note).

The clone was then moved on to commit 00d03d3, whose commits after bd8b080 change only
documents, the power scripts, two proof cases and the tools' README, and ``signoff run
signoff/tokay_rpo_125.toml --release`` ran on the same build in 922 s::

    PASS  record       20 of 20 items passed, 0 s
    SIGNOFF PASS tokay_rpo_125: 31 passed; not applicable: frozen, levels, faults

The report marks the run as a release and lists no check as not run. The goals read
setup +0.31843 ns, hold +0.1092 ns and power 31.342 mW (at most 36.3). Coverage is 99.786%
and 99.539%, and mutants 93.333% and 90.0% with survivors 14, 23, 92 and 109. The run left
out, as printed: the kit's extra DRC rules ("this is a release of over 10,000 cells", run
separately above), density, the insides of the SRAM black boxes, 124 of 20,614 rtl compare
points resting on 20,000 random cycles, equivalence only with ``scan_en`` = 0, and crossings
for structure only. signoff/pending holds no row. A clean-checkout ``.ci/run`` with an empty
HOME passed in 16 minutes (978 s) on commit 00d03d3.

What was not checked
--------------------

The global-route figures rest on release 3.0's activity and the RTL monitor's enable rates,
not on a gate-level run of the stage, and the router's own power report was not used for
them, because on release 3.0's final database it reads 29.1 mW (13.3 mW in the flops, where
sign-off reads 24.8 mW). The proof models the gate's function, not
its timing, and compares RTL with RTL; the netlist rests on sign-off's equivalence and rtl
checks. No other candidate of run power-breakdown was built. In the team's simulator the
locked testbench's workload run fails a decision timing check on release 3.1's RTL as on
release 3.0's (run power-breakdown), so the load rates were measured in Verilator. Density
was not checked.
