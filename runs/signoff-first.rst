signoff-first
=============

The first sign-off run on a routed layout, at LANES = 3, took the logic, timing and layout
groups (``--only timing,layout,logic``) on the RTL of commit ba68d49 and the flow of commit
5f1a289. The bench was still being written, so the function and deck groups were left out.

Every mode closed at every corner, with the worst setup slack in ``func`` at the slow corner
and the worst hold at the fast corner::

    PASS  slack        45 of 45 items passed
    PASS  clocks       30 of 30 items passed
    FAIL  electrical   27 of 28 items passed
            fail port_buffers: 5 ports meet logic with no buffer or pad between: link_tx_ready,
            scan_in[1], scan_in[2], scan_in[6], scan_in[7]
    PASS  ir           2 of 2 items passed
    figures: synth_cells=32429 power_mw=36.063 setup_slack_ns=0.023624 hold_slack_ns=0.047902

The scan inputs had no buffer because the ports were buffered before global placement,
while they still drove nothing, and the chains were stitched to them afterwards.
``link_tx_ready`` lost its buffer to a repair step. Run port-buffers added a buffer to
every switching port after stitching and after the last repair.

=========================  ======================
Figure                     Value
=========================  ======================
setup slack, worst         +0.024 ns (func, slow)
hold slack, worst          +0.048 ns (fast)
clock skew (sign-off)      0.19 ns
power, workload            36.1 mW
static drop                0.46 mV (0.04 %)
die                        1855.20 x 1859.76 um
=========================  ======================

The static drop is fed at the 26 TopMetal1 pin shapes of each supply, as the block's
supply pins, so it holds only this level's share. The power comes from the bench's workload
run in that state of the bench.
