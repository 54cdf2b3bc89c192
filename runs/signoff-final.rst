signoff-final
=============

``make signoff SIGNOFF_RECORD=--record`` on commit ff670aa, with the pending row for the
record taken out (committed together with this record). It cleaned the build, rebuilt every
stage to GDS and the hand-off views, ran the sign-off command and then the project's own
scripts. The layout came out the same as in signoff-full1, and so did the timing.

::

    PASS  bench        18 of 18 items passed
    PASS  coverage     3 of 3 items passed
    PASS  mutants      2 of 2 items passed
    PASS  gatesim      24 of 24 items passed
    PASS  slack        45 of 45 items passed
    PASS  drc          3 of 3 items passed
    PASS  lvs          12 of 12 items passed
    N/A   record       18 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS tokay_rpo: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

The mutation check caught 26 of 30 and 14 of 20 control mutants after the bench gained the
register-map, servo, segments and queue checks. Of the survivors, 14 and 23 change nothing
that the ports can show, 29 and 98 only move reset values that a legal reset or the next
commit overwrites, 91 only delays frames, and 20, 93 and 110 act in test mode, which the
bench does not drive. The controller simulation covers the two-pulse capture instead.

==========================  ===============================================
Own script                  Result
==========================  ===============================================
clock insertion and skew    pass: clk_core 1.28 to 1.80 ns, skew 0.53 ns;
                            clk_link 1.51 to 1.78 ns, skew 0.28 ns
scan flush                  pass on all eight chains of the final netlist
four-state start-up         pass on the RTL and on the final netlist
controller simulation       pass on eight seeds
floorplan and scan targets  open: the six core chains hold 903 flops
==========================  ===============================================

The floorplan check ran on the placed design of the same build. On the routed DEF it stopped
at the routing-layer step, whose wire query does not exist in this database version, so the
routed layers rest on the sign-off routing check (top layer Metal5, supply on TopMetal1).
