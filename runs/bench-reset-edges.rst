bench-reset-edges
=================

Run release-3.0 (commit 507caeb) left the 125 MHz grade open on two bench runs at exactly
8.0 ns, held_reads,decision (seed 2) and curve,readback (seed 4), with their gate-level runs,
coverage and mutants. Commits d93360c and 9cee968 change the bench so that no reset or test
input is driven at an instant where a clock or a bench model samples it. The two runs now
pass at 7.999, 8.0, 8.001 and 8.695 ns on the RTL and on both netlists of the grade. The RTL
is unchanged. Commit 9cee968 holds the tb/ and eco/ to be locked for release 3.0; that bench
was locked, and release 3.0 was cut with it from commit 78eb0f8 (run release-3.0, section
Release cut).

Diagnosis
---------

The first failures of the old bench at 8.0 ns (``signoff run`` of the two runs, bench
only). The bench prints its time stamps in picoseconds::

    ERROR 31844300 ns: held read: read of 02 held to edge 3939, after ring edge 5 at 3938, not refused
    ERROR 31844300 ns: held read: repeat of a refused read sampled at 3939, inside the reset
    ERROR 1419804300 ns: read of 83 at edge 177417, held to edge 177429 after ring edge 5, not refused

Both runs place a minimum core reset against a ring read (``send_with_reset`` and
``read_against_core_reset``). The raw reset falls half a ``clk_core`` period after an edge,
which at 8.0 ns is exactly a falling edge, so the release 100 ns (12.5 periods) later falls
exactly on a rising edge. An instrumented copy of the bench, which reads the core reset
synchronizer, gave these values for the reset that fails first in each run.

==========================================  ==========================  ==========================
At the release                              held_reads,decision         curve,readback
==========================================  ==========================  ==========================
release time                                31,484,300 ps               1,419,404,300 ps
``clk_core`` rising edge at that instant    3936, 0 ps away             177426, 0 ps away
``core_release_edge`` (core_reset)          3935                        177425
``reset_rise_cycle`` (posedge counter)      3936                        177426
stage 1 / stage 2 after edge N, N+1         0/1, 0/0                    0/1, 0/0
last reset edge, bench (rise count + 2)     3938                        177428
last reset edge, design                     3937                        177427
==========================================  ==========================  ==========================

The simulator ran the release before the clock generator's edge, so the synchronizer's
first stage took the released value at edge 3936 and the design's last reset edge is 3937.
The bench's ``always @(posedge rst_core_n)`` counter woke after the edge had been counted
and recorded 3936, so the bench took 3938 as a reset edge. The bench and the design part at
edge 3938. The held read is sampled there by the design, inside its frame's deadline, and
served, while the bench expects it at 3939 and refused. At 7.999 and 8.001 ns the same
releases lie 12 or 13 ps off the edge and both counts agree. At 8.695 ns they lie 7 or 8 ps
after a rising edge, which is why the locked runs passed there.

The instrumented copy logged every drive of ``rst_core_n``, ``rst_link_n``, ``rst_ring_n``,
``test_mode``, ``scan_en`` and ``scan_in`` with its distance to the last and the next edge of
each clock, in all 12 runs at 8.0 and at 8.695 ns. The table gives each group of drive
sites of the old bench, the clocks that sample the input, and whether a drive can fall
exactly on a sampling edge. "Seen" means that a run did so. The other entries follow from
the drive times (every ``clk_core`` edge lies at 300 ps modulo 4,000 ps at 8.0 ns, ring
edges at 3,700 ps modulo 20,000 ps, and link edges at 1,100 + 3,333k ps, which meets every
phase of the others in a run).

.. list-table::
   :header-rows: 1
   :widths: 30 18 13 13 13 13

   * - Drive sites (file, task)
     - Sampled by
     - ``clk_core`` 8.0 ns
     - ``clk_core`` 8.695 ns
     - ``clk_link`` 6.666 ns
     - ``clk_ring`` 40 ns
   * - ``rst_core_n`` release after a placed fall at half a core period
       (readback_tests ``read_against_core_reset``, reset_seen_tests ``read_around_reset``,
       ``clear_around_reset``, ``firmware_dump``)
     - core, link rising; core falling (bench)
     - seen, 140 of 140
     - no, 7 to 8 ps after a rise
     - yes, core-tied
     - \-
   * - ``rst_core_n`` fall started at a clock-edge wait (tokay_rpo_tests
       ``test_core_reset``, ``test_reset_sweep``)
     - same
     - seen, 6
     - seen, 6
     - seen, 2
     - \-
   * - ``rst_core_n`` at a ring-edge wait or ring-tied offset (``test_ring_reset``,
       ``test_segments``, ``test_readback``, ``reset_seen_basics``)
     - same
     - no, 400 to 600 ps
     - no, ring-tied
     - yes, ring-tied
     - \-
   * - ``rst_core_n`` after random whole or tenth nanoseconds (``test_core_reset``,
       ``test_reset_random``)
     - same
     - yes
     - yes, for a zero draw
     - yes
     - \-
   * - ``rst_core_n`` release in ``start_up`` (300 to 380 ns) and ``leave_test_mode``
     - same
     - no
     - no
     - no
     - \-
   * - ``rst_link_n`` fall (``link_reset``, guarded 50 ps from core rises only)
     - link, core rising; link falling (bench, port layer)
     - no
     - no
     - seen, 1 (``test_link_reset`` after ``link_cycles``)
     - \-
   * - ``rst_link_n`` release 100 to 130 ns after the fall (every caller)
     - same
     - yes, unguarded
     - yes, unguarded
     - no, 10 ps or more
     - \-
   * - ``rst_ring_n`` fall and release at a ring-edge wait (``test_ring_reset``,
       ``reset_seen_basics``)
     - ring, core rising; ring falling (ring master)
     - no, 600 ps
     - no
     - \-
     - seen, 14 of 14
   * - ``rst_ring_n`` placed at half a core period (``clear_against_ring_reset``,
       ``firmware_dump``), random (``test_reset_random``)
     - same
     - yes (random draw)
     - no
     - \-
     - yes at 8.695 ns
   * - ``scan_en`` and ``test_mode`` (``test_scan_modes``: after ``clear_of_edges``, which keeps
       1 ns from core and link edges, or 100 ns after another drive)
     - core, link, scan rising (clock controllers, capture select); ring rising in a scan
       netlist (chain 7)
     - seen, ``scan_en`` rise 1
     - no
     - no, 1 ns kept where guarded
     - yes, unguarded
   * - ``scan_in`` (``test_scan_modes``, fixed offsets from the hand-pulsed ``clk_scan``)
     - scan rising; ring rising for bit 7 in a scan netlist
     - \-
     - \-
     - \-
     - yes, for bit 7
   * - ``cmd_*``, ``servo_*`` (1 ns after a core rise), formatter, port layer and ring master
       outputs (1 ns after a rise of their own clock)
     - their own clock
     - no, clock-launched
     - no
     - no
     - no

The hand-pulsed ``clk_scan`` of the test-mode run has rising edges on ``clk_core`` rises
(1,006 at 8.0 ns). It carries no data into the core clock: in shift both controllers pass
``clk_scan`` alone, and the controllers' own simulation checks the switch.

Fix
---

Of the two ways, the bench takes the first: every such edge is driven at an instant where no
sampling clock has an edge. The second, accepting each outcome the specification allows at
an edge, would widen checks whose exact outcomes are the point of the held-read and
reset-sweep tests, and it leaves the verdict tied to the simulator's order.

- ``between_edges`` waits until no edge of the given clocks lies within 50 ps, predicting the
  next edge of each free-running clock from its last one. It only ever waits, so a drive
  moves later and a reset only gets longer. Every fall and release of the three resets in
  ``core_reset``, ``link_reset``, ``ring_reset`` and ``start_up``, and every drive of
  ``test_mode``, ``scan_en`` and of all of ``scan_in`` goes through it. The random phases
  stay: a drive moves by about 0.15 ns at most.
- The port layer reads ``rst_link_n`` 1 ns after each rising ``clk_link`` edge, and the ring
  master drives 1 ns after each rising ``clk_ring`` edge, where its queue flush on
  ``rst_ring_n`` would race it. The link and ring resets keep 50 ps from those instants too.
- A monitor records the last rising and falling edge of each clock and the last change of
  each raw input. A change at the same instant as an edge that samples it fails the run,
  whichever of the two the simulator runs first. Rising edges count for the design's flops,
  the falling edge of a reset's own clock for the bench's and the models' samplers, and the
  instant 1 ns after a rising edge for the two models.
- The frame that test_core_reset checks after a cut request was taken at a rising
  ``clk_link`` edge, where the bench also pops it, so it is now taken 0.1 ns after the
  falling edge at which the port layer queues it. The ring-write sweep waits until its
  placed reset has ended, since that reset may now start 50 ps late.
- No check was changed, and no test, run or seed was removed or shortened.

The reset tests gain release cases. Each reset is released 1 ps before and 1 ps after a rising
edge of each clock it reaches, at an edge chosen so that the other sampling clocks are at
least 50 ps away. The case checks the placement and the clearance at the release and the
step at the edge, and then a transfer at the first edge after the reset ends, which is the
third edge after the release.

=====================  ============  ====================================================
Reset                  Edge of       Transfer at the first edge after the reset
=====================  ============  ====================================================
``rst_core_n``         ``clk_core``  command held at the port taken at core edge +3
``rst_core_n``         ``clk_link``  same, and a waiting request granted at link edge +3
                                     gives one aborted zero word
``rst_link_n``         ``clk_link``  command offered for core edge +3 taken there, the
                                     waiting frame discarded, the next frames whole
``rst_link_n``         ``clk_core``  same
``rst_ring_n``         ``clk_ring``  read frame whose first byte is sampled at ring edge +3
                                     served with the register's value, one sampled at
                                     ring edge +2 (the reset's last) lost, and a command
                                     taken at core edge +3
``rst_ring_n``         ``clk_core``  read sampled at ring edge +3 served, and a command
                                     taken at core edge +3
=====================  ============  ====================================================

The ECO patches keep their RTL hunks byte for byte. Two bench hunks of eco/reset_seen.patch
no longer matched their context (they applied only with fuzz) and were re-based. Their added
lines are unchanged::

    -@@ -685,6 +688,7 @@
    -   task automatic core_reset(real length);
    +@@ -800,6 +803,7 @@
    +     fall = $realtime;
          drain_frames();
          rst_core_n = 0;
     +    reset_seen_expected = 1;
    ...
    -@@ -1411,6 +1430,7 @@
    +@@ -1422,6 +1441,7 @@
          while (clk_scan) #1;
          scan_clock_free = 0;
          scan_test = 1;
     +    reset_seen_expected = -1;
          cmd_valid = 0;
          #100;
    -     test_mode = 1;
    +     between_edges(TEST_INPUT_CLOCKS);

Results
-------

All runs are ``signoff run`` of a copy of signoff/tokay_rpo_125.toml whose design file names
the run's plusargs and sources (the grade's patched copy of commit 9cee968 unless said). The
bench times are those of a loaded machine.

=====================================================  =========  ========  ===============================
Runs                                                   Bench      Check     Result
=====================================================  =========  ========  ===============================
held_reads,decision s2, curve,readback s4 at 8.0 ns    b0d669a    bench     FAIL, both (as above)
the same two at 7.999, 8.0, 8.001, 8.695 ns            9cee968    bench     pass, 8 of 8
the same eight, synthesized and final netlists         9cee968    gatesim   pass, 16 of 16, 1,968 s
all 12 runs of the grade at 8.0 ns                     9cee968    bench     pass, 12 of 12
core_reset, link_reset, ring_reset at 8.0, 8.695 ns    9cee968    bench     pass, 6 of 6
the same six, synthesized and final netlists           9cee968    gatesim   pass, 12 of 12, 1,045 s
=====================================================  =========  ========  ===============================

The release cases print, on the RTL and on both netlists at each period::

    core reset released -1 ps from a clk_core edge: command taken at core edge +3, frame granted at link edge +3 is one aborted word
    link reset released 1 ps from a clk_link edge: command taken at core edge +3, waiting frame discarded
    ring reset released 1 ps from a clk_ring edge: command taken at core edge +3, read sampled at ring edge +3 status 1 value 0000203b
    ring reset released 1 ps from a clk_ring edge: command taken at core edge +3, read sampled at ring edge +2 status 4 value 00000000

The clean sign-off of all five configurations is in section Sign-off below.

Checks seen failing
-------------------

Four deliberate faults under tests/faults were applied to a copy of the patched sources. The
third flop on the core reset was run against both benches (all 12 runs at each period), the
others against the new bench's three reset runs.

=========================  ========  ===================================  ===================================================
Fault                      Period    Old bench (b0d669a)                  New bench (9cee968)
=========================  ========  ===================================  ===================================================
third_core_reset_flop      8.0 ns    3 runs: held_reads,decision and      4 runs: the same three and core_reset ("command
                                     curve,readback (both fail without    taken at edge 69905, expected 69904")
                                     the fault too), ring_reset
third_core_reset_flop      8.695 ns  3 runs: held_reads,decision,         4 runs: the same three and core_reset
                                     curve,readback, ring_reset
third_ring_reset_flop      8.0 ns    not run                              ring_reset ("ring output 2f/0 during ring reset")
third_ring_reset_flop      8.695 ns  not run                              ring_reset
single_ring_reset_flop     8.0 ns    not run                              ring_reset, only by the new case ("read at the
                                                                          reset's last ring edge not lost")
single_ring_reset_flop     8.695 ns  not run                              ring_reset, the same case
third_link_reset_flop      8.0 ns    not run                              none of the 12 runs (a miss, DR-76)
=========================  ========  ===================================  ===================================================

The monitor was seen to fail on a copy of the new bench whose ``between_edges`` returns at
once, at 8.0 ns: link_reset ("rst_link_n changed 1 ns after a rising edge of clk_link, where
a bench model reads it"), held_reads,decision ("rst_ring_n changed at a rising edge of
clk_ring"), curve,readback ("rst_core_n changed at a falling edge of clk_core") and
core_reset ("rst_core_n changed at a rising edge of clk_core").

Review
------

One reviewer with no part in the change read the bench diff against commit b0d669a and the
interface specification's section Resets, looking for a check that got wider, a race left
and a test that got weaker. It found no widened or removed check and no removed or shortened
test, run or seed, and eight faults (1 high, 4 medium, 3 low). They are DR-76 to DR-83 in the
design review. Commit 9cee968 fixes DR-79 to DR-83 and the ring part of DR-77, and DR-76 and
DR-78 stand as limits.

Sign-off
--------

A clean clone of commit 9cee968 beside the locked limits, with an empty build folder, ran
``make signoff SIGNOFF_RECORD=--record`` in 134 minutes. It builds all five layouts from
clean, runs the sign-off command on each configuration and every own check on each layout.
The summary lines::

    SIGNOFF PASS tokay_rpo: 30 passed; not applicable: frozen, rebuilt, levels, record
    SIGNOFF PASS tokay_rpo_eco1: 31 passed; not applicable: levels, faults, record
    SIGNOFF PASS tokay_rpo_eco2: 31 passed; not applicable: levels, faults, record
    SIGNOFF PASS tokay_rpo_compact: 30 passed; not applicable: frozen, levels, faults, record
    SIGNOFF PASS tokay_rpo_125: 30 passed; not applicable: frozen, levels, faults, record
    sign-off PASSED: SIGNOFF PASS on base, eco1, eco2, compact and g125, and every own check on each

signoff/pending holds no row. The grade's coverage and mutants were measured for the first
time, and every configuration keeps its figures from before the change.

=====================  ============================  ============================  ==================
Configuration          Coverage, lines / branches    Mutants, all / control draw   Kill list
=====================  ============================  ============================  ==================
tokay_rpo (1.0.1)      99.78% / 99.52%               90.0% / 85.0%                 same verdicts
tokay_rpo_eco1 (1.1)   99.79% / 99.54%               93.3% / 90.0%                 same verdicts
tokay_rpo_eco2 (1.2)   99.79% / 99.54%               93.3% / 90.0%                 same verdicts
tokay_rpo_compact      99.79% / 99.54%               93.3% / 90.0%                 same verdicts
tokay_rpo_125 (3.0)    99.79% / 99.54%               93.3% / 90.0%                 first measured
=====================  ============================  ============================  ==================

The kill lists were compared, mutant by mutant, with those of the clean run of commit
507caeb. Every verdict is the same, and only the first run to catch a mutant moved (base
mutant 30, now caught first by ring_reset). The grade's list equals release 2.0's, with the
survivors 14, 23, 92 and 109. The base configuration's 90.0% and 85.0% are those of release
1.0.1 (its own draw), and the 93.3% and 90.0% are the patched configurations'. The 90
figures of runs/signoff.csv came out unchanged for every configuration, the grade's 18 rows
included, so the bench's release 1.x, 2.0 and 3.0 figures (decision cycles, stream rate and
the workload's power) did not move. The patched configurations' bench runs took 47 to 53 s
in all on the loaded machine, against a 40 s guide that only slows gatesim and mutants;
release 2.0's clean run read 47 and 48 s.

Not covered
-----------

- The release cases pin the synchronizer's length only in the core domain (command taken at
  core edge +3) and the ring domain (read served at ring edge +3, lost at +2). For the other copies (the
  core reset in the link domain, the link reset in both domains, the ring reset in the core
  domain) the transfer at the first edge after the reset passes whether the copy ends one
  edge earlier or later. The link domain has nothing to transfer at that edge, because its
  reset empties the FIFO. A third flop on the link domain's reset synchronizer passes all 12
  runs at 8.0 ns.
- A one-flop synchronizer was run on the ring reset only.
- The scan-netlist branch of the test-mode run (chain lengths) was not instrumented.
