signoff-full1
=============

The first whole sign-off run, on commit 562b67c: the RTL at LANES = 3, the ten-run bench and
the layout of `make gds` with port buffers that keep their port nets. It ended in
``SIGNOFF FAIL`` with 28 checks passed and two failed, mutants and record::

    PASS  bench        16 of 16 items passed
    PASS  coverage     3 of 3 items passed
    PASS  gatesim      20 of 20 items passed
    PASS  slack        45 of 45 items passed
    PASS  drc          3 of 3 items passed
    PASS  lvs          12 of 12 items passed
    FAIL  mutants      0 of 2 items passed
            fail all: 70 % (at least 85), 21 of 30 caught
            fail control: 65 % (at least 70), 13 of 20 caught
    ERROR record       runs/signoff.csv has no row for tokay_rpo

Every mode closed at every corner. The worst setup path is ``link_tx_ready`` into the
link-side word counter, which leaves 4 ps against its 3.0 ns input budget. The worst hold
path is at the fast corner into the descriptor SRAM.

===========  ==================  ==================  ==================
Mode         Slow setup / hold   Typical             Fast
===========  ==================  ==================  ==================
func         +0.004 / +0.169     +1.409 / +0.081     +2.156 / +0.027
shift        +4.032 / +0.169     +4.882 / +0.081     +5.298 / +0.027
capture      +0.004 / +0.169     +1.409 / +0.081     +2.156 / +0.027
===========  ==================  ==================  ==================

Other figures: lines 98.0 % and branches 97.6 % covered, 32,429 synthesized cells, 56.5 %
utilization, 38.5 mW on the workload, static drop 1.03 mV (0.09 %) fed at the TopMetal1 pins,
clock skew 0.28 ns and clock-pin slew 108 ps as sign-off counts them, decision 21 cycles,
stream 28.752 M words/s.

The mutants that survived are listed below. None was set aside for a reason that applies,
and no RTL changes for them: each gets a better test.

=======  =====================================================================================
Number   Change
=======  =====================================================================================
0        ``reg_addr[7]`` stuck at 0 in the SEG_START decode (a write above 0x80 aliases)
2, 28    the discard mask of a link reset includes delivered entries
5        the tracker takes ``servo_head`` on every cycle
14       ``best_valid`` stuck at 1 in the cross-lane minimum
20       a controller's scan-clock input stuck at 1 (test mode only)
23       ``q_fmt_valid`` ignores whether the formatter entry is used
26       one bit of lane 2's segment compare inverted
29       the commit copy writes one segment start to the wrong index
91       the descriptor queue reads as full on a pointer match
92       the log search ignores whether an entry is used
93       the capture field shifts in capture instead of shift
98, 106  reset values of the active seek set
109      the delivery search skips half of the queue
110      the gate opens in the wrong states of the capture sequence
=======  =====================================================================================
