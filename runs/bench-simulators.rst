bench-simulators
================

Sign-off runs the bench in Verilator, and the team simulates in its own four-state
simulator. On the bench of release 3.1 every one of the twelve runs of every configuration
ended in ``BENCH FAIL`` in the team's simulator, while all of them pass in Verilator. This
run finds why from the runs, fixes the bench where the bench was at fault, and records the
one cause that lies in the RTL. It was made on commits 9eb2157 (before) and 28e0c51 (after),
with release 3.0's RTL taken from its release commit 78eb0f8 and, after, with the changed
bench files and ECO patches copied over it.

Settings
--------

The team's simulator runs the RTL of the configuration, the bench, and the kit's models from
the PDK: the five files of the SRAM macros (``RM_IHPSG13_1P_64x64_c2_bm_bist``,
``RM_IHPSG13_1P_512x64_c2_bm_bist``, ``RM_IHPSG13_2P_256x32_c2_bm_bist`` and the two
behavioral cores) and the cell models (``sg13g2_stdcell.v``, ``sg13g2_udp.v``). The models
are in their default view, with their specify blocks and timing checks, and a time scale of
1ns/1ps. Each run gets its plusargs and ``+period_ns`` of the configuration's core clock,
8.695 ns for releases 1.0.1 to 2.0 and 8.0 ns for releases 3.0 and 3.1. The command lines
are in ``tools/sim/bench.py`` and tools/README.rst, section Simulation, and each log has its
own beside it (``.log.cmd``). The only setting that differs from a plain run is the start of
the registers, from X (four-state, the simulator's default) or from 0 (the project's setting
after this run, as in the sign-off bench). Verilator is sign-off's own bench (``signoff run
CONFIG --only design,bench``), whose runs start from 0.

The five configurations have four RTL sources, because release 2.0 (compact) has the RTL and
bench of release 1.2. Before, its runs in the team's simulator are those of 1.2, and after,
both ran.

Before
------

Cells give the first failing check and the time of the run, on a machine shared with other
runs. S is "disp_valid at edge N, so the decision started at edge N - 21, where no start was
possible" with N, X is "disp_data xxxxxxxxxxxxxxxx is no command in the window" at core
edge N. Verilator is the clean sign-off run of the release 3.1 cut (commit bd8b080, whose
bench equals 9eb2157's), and for release 3.0 that of its own cut.

**Team's simulator, from X**

==============  ================  ================  ================  ================  ================
Run             1.0.1             1.1               1.2, 2.0          3.1               3.0             
==============  ================  ================  ================  ================  ================
workload        S 15830, 1.4 s    S 15830, 1.6 s    S 15830, 1.8 s    S 4253, 2.2 s     S 4253, 2.4 s   
decision        S 3991, 2.2 s     S 3991, 2.5 s     X 11629, 12.5 s   X 12621, 13.2 s   X 12621, 12.7 s 
ordering        S 3991, 4.5 s     S 3991, 5.4 s     S 3991, 5.5 s     S 4278, 9.5 s     S 4278, 7.5 s   
curve           X 13845, 7.7 s    X 13845, 16.0 s   X 13845, 16.2 s   X 15040, 21.3 s   X 15040, 19.0 s 
sectors         X 3913, 5.1 s     X 3913, 5.6 s     X 3913, 5.7 s     X 4244, 9.9 s     X 4244, 9.3 s   
link reset      X 3909, 24.8 s    X 3909, 24.0 s    X 3909, 29.0 s    X 4240, 34.8 s    X 4240, 33.0 s  
core reset      X 3909, 9.2 s     X 3909, 8.2 s     X 3909, 10.5 s    X 4240, 14.3 s    X 4240, 13.3 s  
ring reset      S 68626, 2.1 s    S 68626, 2.7 s    S 77526, 2.8 s    S 81592, 2.9 s    S 81592, 3.1 s  
reset sweep     X 3909, 23.6 s    X 3909, 27.3 s    X 3909, 26.1 s    X 4235, 32.7 s    X 4235, 27.5 s  
reset random    X 3902, 14.3 s    X 3902, 15.5 s    X 3902, 14.7 s    X 4233, 17.3 s    X 4233, 14.6 s  
segments        X 236, 8.0 s      X 236, 11.5 s     X 236, 8.3 s      X 254, 15.3 s     X 254, 11.7 s   
queue           X 3909, 6.1 s     X 3909, 5.8 s     X 3909, 6.5 s     X 4240, 6.0 s     X 4240, 6.8 s   
==============  ================  ================  ================  ================  ================

**Team's simulator, from 0**

==============  ================  ================  ================  ================  ================
Run             1.0.1             1.1               1.2, 2.0          3.1               3.0             
==============  ================  ================  ================  ================  ================
workload        S 15830, 2.2 s    S 15830, 1.6 s    S 15830, 2.5 s    S 4253, 1.9 s     S 4253, 1.8 s   
decision        S 3991, 2.9 s     S 3991, 2.5 s     S 11673, 13.2 s   S 12744, 13.7 s   S 12744, 14.3 s 
ordering        S 3991, 5.5 s     S 3991, 5.7 s     S 3991, 5.4 s     S 4278, 7.2 s     S 4278, 7.0 s   
curve           S 13977, 4.7 s    S 13977, 7.6 s    S 13977, 9.7 s    S 15040, 9.8 s    S 15040, 10.1 s 
sectors         S 7333, 2.1 s     S 7333, 1.7 s     S 7333, 2.1 s     S 7642, 2.2 s     S 7642, 1.3 s   
link reset      S 10505, 18.9 s   S 10505, 18.0 s   S 10505, 21.3 s   S 4265, 20.5 s    S 4265, 18.2 s  
core reset      S 6825, 6.5 s     S 6825, 5.5 s     S 6825, 7.8 s     S 5036, 6.0 s     S 5036, 5.6 s   
ring reset      S 68626, 2.1 s    S 68626, 1.9 s    S 77526, 2.5 s    S 81592, 3.2 s    S 81592, 2.2 s  
reset sweep     S 12287, 12.3 s   S 12287, 10.4 s   S 12287, 11.2 s   S 6380, 10.5 s    S 6380, 9.9 s   
reset random    S 18647, 13.3 s   S 18647, 16.7 s   S 18647, 13.6 s   S 4255, 15.6 s    S 4255, 14.0 s  
segments        S 236, 12.9 s     S 236, 14.3 s     S 236, 13.9 s     S 254, 13.4 s     S 254, 13.2 s   
queue           S 4005, 2.6 s     S 4005, 2.5 s     S 4005, 2.4 s     S 4272, 2.2 s     S 4272, 3.0 s   
==============  ================  ================  ================  ================  ================

**Verilator**

==============  ================  ================  ================  ================  ================  ================
Run             1.0.1             1.1               1.2               2.0               3.1               3.0             
==============  ================  ================  ================  ================  ================  ================
workload        pass, 0.5 s       pass, 1.0 s       pass, 0.9 s       pass, 0.7 s       pass, 0.8 s       pass, 0.5 s     
decision        pass, 0.8 s       pass, 0.5 s       pass, 10.2 s      pass, 8.7 s       pass, 9.4 s       pass, 10.6 s    
ordering        pass, 1.6 s       pass, 2.0 s       pass, 1.1 s       pass, 1.1 s       pass, 1.7 s       pass, 2.3 s     
curve           pass, 1.6 s       pass, 3.5 s       pass, 5.2 s       pass, 3.8 s       pass, 3.8 s       pass, 4.7 s     
sectors         pass, 0.5 s       pass, 0.6 s       pass, 0.8 s       pass, 0.6 s       pass, 0.5 s       pass, 0.5 s     
link reset      pass, 8.9 s       pass, 6.3 s       pass, 8.0 s       pass, 5.7 s       pass, 8.9 s       pass, 8.6 s     
core reset      pass, 3.0 s       pass, 1.6 s       pass, 2.4 s       pass, 1.4 s       pass, 1.4 s       pass, 2.3 s     
ring reset      pass, 1.5 s       pass, 1.9 s       pass, 2.5 s       pass, 1.5 s       pass, 1.5 s       pass, 1.8 s     
reset sweep     pass, 4.5 s       pass, 3.8 s       pass, 7.0 s       pass, 4.2 s       pass, 3.9 s       pass, 5.0 s     
reset random    pass, 8.5 s       pass, 7.0 s       pass, 6.9 s       pass, 6.2 s       pass, 7.3 s       pass, 8.7 s     
segments        pass, 2.7 s       pass, 3.5 s       pass, 3.7 s       pass, 3.5 s       pass, 3.3 s       pass, 4.1 s     
queue           pass, 0.8 s       pass, 0.8 s       pass, 0.8 s       pass, 1.0 s       pass, 0.7 s       pass, 0.8 s     
==============  ================  ================  ================  ================  ================  ================

Port traces
-----------

A copy of the bench wrote every port of the design 1 ps after each clock edge, in both
simulators, on the failing segments run (release 1.0.1) and on the workload runs after the
fix. The bench departs first, at its own random numbers. ``$urandom`` is each simulator's own
generator, so the idle bytes on ``ring_in_data`` before the reset differ from the first draw,
and after the resets the core reset is released at another instant:

::

    26000 c in  ring_in_data: Verilator f3, team 07    resets released: no
    324000 L in rst_core_n: Verilator 0, team 1         resets released: yes
    335000 C out cmd_ready: Verilator 0, team 1         resets released: yes

From there the stimulus differs run by run, so the traces cannot be compared cycle by cycle,
and the failing checks were read at their own edges instead.

Causes
------

**1. Signed ring-buffer indices in the bench.** The start-condition history
(``start_maybe``, ``start_certain``, ``flush_history``) has 256 entries indexed by
``8'(edge)``, and the held-read test's ring-edge table 1,024 indexed by ``10'(edge + 2)``,
with a ``longint`` edge. A size cast keeps the signedness of its operand (IEEE 1800,
casting), so for every edge whose bit 7 (or 9) is 1 the index is negative. The team's
simulator writes nothing and reads the default there, and Verilator takes the bits unsigned.
A five-line test gives ``8'(longint'(215)) = -41`` in the team's simulator. In the segments
run, the history write at the falling edge before edge 215 is lost although the start
conditions hold:

::

    1861030 RACE top edge 215 maybe 0 sure 1 req 1 dv 0 dr 1 ffr 0 win 2 lo 0 hi 0 flushing 0
    ERROR 2052320 ns: disp_valid at edge 236, so the decision started at edge 215, where no start was possible

The indices are now part-selects (``edge[7:0]``), and the held-read test reads the table
through a function that does the same. Every S entry above has this cause, and the held-read
test's "frame accepted at 0 while the read was held" did too.

**2. X from the RTL's cross-lane minimum (open item).** From a four-state start, a lane that
has no valid slot in a decision loads its result registers from pipeline stages that no reset
clears, so its access time is X. The cross-lane minimum compares
``{~lane_valid, access, slot}`` keys with ``<``, which gives X for any X bit, although the
invalid bit alone decides in silicon. The winner slot, the SRAM address and ``disp_data`` then
go X (segments run, release 1.0.1, lane 2 without a valid slot):

::

    2022000 M lane_valid 011 lane_access xxxxX00000001 lane_slot 0820 best_valid x best_slot xx winner xx
    2031000 D read_en 1 read_slot x address Xx read_data xxxxxxxxxxxxxxxx
    ERROR 2052320 ns: disp_data xxxxxxxxxxxxxxxx is no command in the window

This is a fault of the released RTL in a four-state simulation, not in silicon, and rtl/ does
not change in this work. A copy of the RTL outside the repository with a key of all ones for a
lane without a valid slot passed all 60 four-state runs with the changed bench (releases
1.0.1, 1.1, 1.2, 3.1 and 3.0). The change is
planned as a release of its own. Until then the team's simulator starts registers
and memories at 0, as the sign-off bench does. The segments run of release 1.0.1 fails at
edge 236 without it and passes that edge with it, and every X entry above has this cause.

**3. Processes that the simulator orders.** Two were seen in the runs and four more were
found by reading the bench for processes that wake at one instant:

- At every falling ``clk_core`` edge the top's checks read ``formatter.flushing`` and the
  command records' ``data_done_cycle``, which the formatter model's own falling-edge process
  sets. Verilator ran the formatter first and the team's simulator the
  top first:

  ::

      Verilator  1782775 RACE formatter edge 206 ... then 1782775 RACE top edge 206 ...
      team       1782775 RACE top edge 206 ...       then 1782775 RACE formatter edge 206 ...

- ``check_frame`` at a rising ``clk_link`` edge wrote ``delivered_edge`` from the core edge
  count that the rising ``clk_core`` edge updates. These edges meet 4 to 5 times in a workload
  run at 8.695 ns (both simulators ran the counter first) and never at 8.0 ns, with the
  bench's clock phases.
- At 8.695 ns a rising ``clk_link`` edge also meets falling ``clk_core`` edges (52 times in
  3 ms), where ``check_frame`` and the top's checks both touch the records, and the
  formatter's error-log expectation reads ``discarded``, which ``check_frame`` sets.
- Tests woken at a rising ``clk_core`` edge read the edge count before or after the counter.

The formatter's sampling is now a function that the top's falling-edge process calls first,
frames due at a coinciding ``clk_link`` edge are checked before it, and every edge stamp taken
at a core edge counts that edge whether the counter has run or not (``core_edges_now``). Two
remain, because neither changes a verdict of today's runs: ``drain`` detects a quiet port one
core cycle apart in the two orders when a ``clk_link`` fall meets a ``clk_core`` rise, which
shifts later stimulus, and a core and a link reset forked in ``reset_sweep`` and
``reset_random`` can land on one picosecond (about 1.5 % of link phases), where the printed
count of link resets with one allowed outcome, and the check that a command must be discarded
behind one that must not, depend on which reset the simulator takes first.

**Candidates that were not causes.** The kit models' functional view (``FUNCTIONAL``
defined), specify blocks off and timing checks off were each run on 24 runs (releases 1.0.1
and 3.1) after the fix. All passed, and the eight runs compared line by line (workload,
decision, link reset and segments) printed the same summary lines as in the default view.
Before the fix they failed at the same edges in every setting. The design's gated and muxed
clocks reach its flops and SRAMs a delta after the bench's clock, and the bench drives
inputs 1 ns after a rising edge and samples on falling edges, so none of its samples meets
those edges.

Timing-check messages
---------------------

Only ``$hold`` checks report, on all nine SRAMs, about 24,000 to 25,000 messages over the
twelve runs of a configuration. In a zero-delay RTL run the address, data and enables of a
macro change in the same time step as its clock edge, so the model's hold check (limit
1.0 ns) sees both events at one tick. The models' notifier
is declared and named in the checks but read by nothing, so their arrays never see it and the
messages cannot change data. The runs above gave the same results with the checks off. Each
run's list, by instance, check and pin with the first and last tick, is ``timing_checks.tsv``
beside its logs (``make bench-sim``). Release 3.1, twelve runs:

=================================  =====================================  ==============  ===============
SRAM                               Pins                                   Messages        First to last
=================================  =====================================  ==============  ===============
``u_sched.u_store.u_desc``         MEN, REN, WEN, ADDR, DIN (port A)      5,759           1.79 to 4,309 us
``u_stage.u_bank0`` to ``5``       MEN, REN, WEN, ADDR, DIN (port A)      7,701           2.06 to 4,343 us
``u_link_fifo.u_fifo_lo``, ``hi``  MEN, WEN, ADDR, DIN (A), MEN, REN,     11,776          6.20 to 740 us
                                   ADDR (B)
=================================  =====================================  ==============  ===============

After
-----

Commit 28e0c51. The team's simulator from 0 is ``make bench-sim`` of each configuration, and
its four-state runs fail only with cause 2. Release 3.0 is commit 78eb0f8 with the bench
files and both ECO patches of 28e0c51 copied over it, as they will be locked. The sign-off
bench figures are unchanged in Verilator: 28.752 Mwords/s (8.695 ns) and 31.25 Mwords/s (8.0
ns), 21 decision cycles, 3 lanes.

**Team's simulator, from 0**

==============  ================  ================  ================  ================  ================  ================
Run             1.0.1             1.1               1.2               2.0               3.1               3.0             
==============  ================  ================  ================  ================  ================  ================
workload        pass, 2.8 s       pass, 2.3 s       pass, 2.3 s       pass, 1.6 s       pass, 2.4 s       pass, 1.9 s     
decision        pass, 3.0 s       pass, 3.2 s       pass, 17.1 s      pass, 11.3 s      pass, 19.7 s      pass, 16.0 s    
ordering        pass, 7.2 s       pass, 6.1 s       pass, 6.8 s       pass, 5.0 s       pass, 10.9 s      pass, 8.4 s     
curve           pass, 5.2 s       pass, 9.3 s       pass, 11.5 s      pass, 8.1 s       pass, 10.2 s      pass, 11.1 s    
sectors         pass, 2.5 s       pass, 1.7 s       pass, 2.0 s       pass, 1.4 s       pass, 2.5 s       pass, 1.5 s     
link reset      pass, 29.1 s      pass, 24.1 s      pass, 23.2 s      pass, 18.3 s      pass, 30.2 s      pass, 23.6 s    
core reset      pass, 7.8 s       pass, 8.8 s       pass, 7.4 s       pass, 5.9 s       pass, 7.4 s       pass, 9.1 s     
ring reset      pass, 3.3 s       pass, 3.3 s       pass, 3.4 s       pass, 2.2 s       pass, 3.9 s       pass, 4.1 s     
reset sweep     pass, 16.1 s      pass, 15.3 s      pass, 13.8 s      pass, 9.2 s       pass, 13.9 s      pass, 11.6 s    
reset random    pass, 17.7 s      pass, 22.4 s      pass, 21.2 s      pass, 13.7 s      pass, 23.5 s      pass, 15.0 s    
segments        pass, 19.0 s      pass, 17.9 s      pass, 16.7 s      pass, 13.9 s      pass, 17.0 s      pass, 16.5 s    
queue           pass, 3.0 s       pass, 4.0 s       pass, 3.6 s       pass, 2.2 s       pass, 3.9 s       pass, 3.4 s     
==============  ================  ================  ================  ================  ================  ================

**Team's simulator, from X**

==============  ================  ================  ================  ================  ================
Run             1.0.1             1.1               1.2, 2.0          3.1               3.0             
==============  ================  ================  ================  ================  ================
workload        pass, 2.2 s       pass, 1.7 s       pass, 1.6 s       pass, 2.3 s       pass, 1.6 s     
decision        pass, 3.9 s       pass, 3.1 s       X 11629, 13.0 s   X 12621, 13.6 s   X 12621, 13.5 s 
ordering        pass, 7.9 s       pass, 5.5 s       pass, 4.7 s       pass, 6.7 s       pass, 7.2 s     
curve           X 13845, 9.4 s    X 13845, 18.6 s   X 13845, 15.5 s   X 15040, 15.3 s   X 15040, 17.4 s 
sectors         X 3913, 8.9 s     X 3913, 6.3 s     X 3913, 6.0 s     X 4244, 6.0 s     X 4244, 6.0 s   
link reset      X 3909, 28.6 s    X 3909, 24.4 s    X 3909, 25.5 s    X 4240, 25.6 s    X 4240, 24.7 s  
core reset      X 3909, 10.4 s    X 3909, 8.5 s     X 3909, 8.3 s     X 4240, 9.0 s     X 4240, 8.4 s   
ring reset      pass, 2.5 s       pass, 2.4 s       pass, 2.3 s       pass, 2.3 s       pass, 2.6 s     
reset sweep     X 3909, 29.7 s    X 3909, 22.8 s    X 3909, 24.0 s    X 4235, 26.3 s    X 4235, 23.9 s  
reset random    X 3902, 16.1 s    X 3902, 14.0 s    X 3902, 15.2 s    X 4233, 15.0 s    X 4233, 13.2 s  
segments        X 236, 9.2 s      X 236, 7.6 s      X 236, 8.1 s      X 254, 8.6 s      X 254, 8.5 s    
queue           X 3909, 4.5 s     X 3909, 4.4 s     X 3909, 4.4 s     X 4240, 4.4 s     X 4240, 4.5 s   
==============  ================  ================  ================  ================  ================

**Verilator**

==============  ================  ================  ================  ================  ================  ================
Run             1.0.1             1.1               1.2               2.0               3.1               3.0             
==============  ================  ================  ================  ================  ================  ================
workload        pass, 1.1 s       pass, 0.6 s       pass, 1.1 s       pass, 0.7 s       pass, 1.1 s       pass, 0.5 s     
decision        pass, 0.5 s       pass, 0.5 s       pass, 10.1 s      pass, 10.5 s      pass, 9.6 s       pass, 9.2 s     
ordering        pass, 1.4 s       pass, 1.0 s       pass, 1.6 s       pass, 1.8 s       pass, 2.5 s       pass, 1.5 s     
curve           pass, 1.3 s       pass, 3.6 s       pass, 4.0 s       pass, 3.8 s       pass, 4.5 s       pass, 3.6 s     
sectors         pass, 0.8 s       pass, 0.6 s       pass, 0.8 s       pass, 0.5 s       pass, 0.5 s       pass, 0.5 s     
link reset      pass, 7.6 s       pass, 7.1 s       pass, 7.9 s       pass, 7.0 s       pass, 8.2 s       pass, 6.3 s     
core reset      pass, 2.7 s       pass, 2.3 s       pass, 2.1 s       pass, 2.4 s       pass, 2.6 s       pass, 1.8 s     
ring reset      pass, 2.7 s       pass, 2.4 s       pass, 1.9 s       pass, 1.5 s       pass, 1.9 s       pass, 1.5 s     
reset sweep     pass, 6.3 s       pass, 5.5 s       pass, 4.4 s       pass, 4.0 s       pass, 5.0 s       pass, 4.0 s     
reset random    pass, 4.8 s       pass, 6.2 s       pass, 5.6 s       pass, 4.6 s       pass, 6.5 s       pass, 6.4 s     
segments        pass, 3.0 s       pass, 5.1 s       pass, 3.3 s       pass, 3.0 s       pass, 3.8 s       pass, 2.9 s     
queue           pass, 0.9 s       pass, 0.9 s       pass, 0.9 s       pass, 1.1 s       pass, 0.8 s       pass, 0.8 s     
==============  ================  ================  ================  ================  ================  ================

New cases
---------

**Link reset start (DR-76, DR-92).** The link reset test now waits until a word of a frame is
offered and not taken, holds ``link_tx_ready`` low, and samples ``link_tx_valid`` at the
falling ``clk_link`` edge after each of the first three rising edges after ``rst_link_n``
falls. The two synchronizer flops put the link domain in reset at the second edge, so the
case wants 1, 0, 0. With one flop it reads 000 and with three 110 (mutated copies
``tests/cases/link_reset_sync_one_flop.patch`` and ``link_reset_sync_three_flops.patch``), in
both simulators. The release side of the synchronizer stays unobserved.

**Frames after a held read (DR-37).** The held-read test now fails a frame whose ring edge 2
comes six or more ring edges after the held sample edge and is not taken. It passes in both
simulators, so the derived bound stands. The sweep has frames at ring edges 0 to 13 after the
sample edge, 5 is refused and 6 is served (hold 45). A ring node whose handshake frees one ring
edge late (``tests/cases/held_read_idle_late.patch``) fails the check at hold 45 in both
simulators.

``make bench-cases`` applies these three copies and a bench with the signed history index
restored (``bench_signed_history_index.patch``), which the team's simulator
fails and Verilator passes, and
fails unless each is caught as ``tests/cases/bench_cases.txt`` says. ``make bench-sim`` on the
bench of 9eb2157 gave 0 of 12 runs for every configuration (tables above).

Sign-off
--------

A clean clone of commit 28e0c51 beside the locked limits, with an empty build folder, ran
``make signoff`` in 153 minutes (on a machine shared with a CI run): ``SIGNOFF PASS`` on
tokay_rpo, tokay_rpo_eco1, tokay_rpo_eco2, tokay_rpo_compact and tokay_rpo_125, every own
check on each layout, the twelve runs of each configuration in the team's simulator, the
model checks, the proofs and ``make bench-cases``. Of the figures in runs/signoff.csv only
``power_mw`` of the four configurations at 8.695 ns moved, and it was recorded again
(``signoff run ... --only power --record`` on the same build):

==================  ===========  ===========
Configuration       Before (mW)  After (mW)
==================  ===========  ===========
tokay_rpo           37.9791      37.9785
tokay_rpo_eco1      38.0371      38.0365
tokay_rpo_eco2      38.0468      38.0462
tokay_rpo_compact   37.1249      37.1244
tokay_rpo_125       31.3418      31.3418
==================  ===========  ===========

The cause is the edge stamps of ``drain`` and the waits, which now count the core edge at
which they are taken. Verilator had run those test threads before the edge counter, so at
8.695 ns the workload run now ends 40 ns later (284,907.7 against 284,867.7 ns at its final
reset), and the activity that the power check uses covers 32,807 ``clk_core`` cycles
against 32,802. A bench copy with only those stamps put back ends at the old instant. At
8.0 ns the run is the same as before. Every other figure, the bench figures among them, is
unchanged.

What was not checked
--------------------

- The design was not compared cycle by cycle under the same stimulus in both simulators,
  since the bench draws its stimulus from each simulator's own generator. - Four-state runs
  fail until the RTL's cross-lane key is changed (cause 2), so every figure of the team's
  simulator above, but the four-state tables, starts registers at 0. - The two remaining
  process orders of cause 3 are listed, not fixed. - The release side of the link reset
  synchronizer, and the far-domain copies of the core and ring resets (DR-78), are not
  observed. - Metastability is not modelled in either simulator.