bench-closure
=============

Commit 6cd09f1, testbench and interface specification only, after release 1.0. Run with
``signoff run signoff/tokay_rpo.toml --only design,bench,coverage,mutants`` at 4 jobs: all
four checks pass.

==========================  =====================  ==========================
Figure                      release-1.0            bench-closure
==========================  =====================  ==========================
mutants, all draw           26 of 30               27 of 30 (90%)
mutants, control draw       14 of 20               17 of 20 (85%)
line coverage               98.0%                  99.8% (916 of 918)
branch coverage             97.6%                  99.5% (419 of 421)
bench time, 12 runs         8.8 s                  18.6 s (machine under load)
decision cycles, stream     21, 28.752             21, 28.752
==========================  =====================  ==========================

The bench now checks the decision latency exactly from the start edge that the ports fix,
the link-reset discards against the bounds that the interface specification gives (a whole
sector in a bank is never discarded), the DR-20 outcome swept over 16 reset offsets,
seek saturation at the largest distances and at the access-time ceiling, the connection
request's delay bound, and the held dispatch and connection fields in every cycle. The run
``sectors,test_mode`` drives ``test_mode``, ``scan_en`` and ``clk_scan`` through shift and
capture on the RTL and catches mutants 20, 93 and 110. Mutant 91 is caught by the request
bound. Each new check was seen to fail on a deliberately broken copy of the RTL or bench.

Mutants 14, 23, 29 and 98 still survive. An induction over ``sched_ctrl`` shows that an
in-flight entry is always a used one, so 23 changes nothing. For 14, 29 and 98 the changed
value cannot reach an output (argued, not proved). Mutants 92 and 109 also survive and were
not studied. The gate-level check of sign-off was not rerun on this bench; ten runs on the
synthesized and final netlists passed. On the final netlist the test-mode run checks only
the chain lengths.
