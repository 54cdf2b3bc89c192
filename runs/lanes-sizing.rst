lanes-sizing
============

The whole RTL was synthesized at the slow corner with the flow constraints for each lane
count, to set LANES to the value whose cell count comes nearest to the planned 32,000.
Everything but LANES was the same in the four runs, on the RTL of commit 69815f8.

=====  ======  =========  ===========================  ===============
LANES  Cells   Registers  Buffers and ties among them  Decision cycles
=====  ======  =========  ===========================  ===============
2      27,471  5,603      1,983                        26
3      32,464  5,952      1,894                        21
4      36,976  6,301      2,052                        18
5      42,202  6,650      2,492                        17
=====  ======  =========  ===========================  ===============

Each lane costs about 4,600 cells, of which roughly 2,500 are the lane itself and the rest
its segment lookup inside the seek table. LANES = 3 is 464 cells over the target and was
taken. The decision bound 10 + ceil(32/LANES) becomes 21 cycles.

Synthesis at LANES = 3 reports the latest path in the seek table's lookup
(``u_sched.u_table.active_start[8][1]`` to ``u_sched.u_table.segment_offset[9]``), met by
0.009 ns on its own estimate of the layout. Six was not synthesized, since five is already
10,000 cells over.

The scan flops then number 5,418 on the core clock, so the six core chains hold 903 flops
each, above the plan's figure of about 800. This stays open (signoff/pending).
