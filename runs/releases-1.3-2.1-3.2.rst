Run releases-1.3-2.1-3.2
========================

Releases 1.2, 2.0 and 3.1 had two faults in every line and at every LANES. With ``test_mode``
at 0 a ``scan_en`` at 1 opened every window entry's clock gate, so every entry loaded the
intake's write data at each edge and decisions came out wrong, and in the netlist every scan
flop took its scan input at each functional edge. A ring write that met a core reset was
acknowledged at once and dropped, although its frame had already left served. Both are
mended in the RTL and in scan insertion, and each line is laid out once more, as releases
1.3 (1.2's function, ECO 1 and ECO 2 made again on a new base layout), 2.1 (the compact
derivative) and 3.2 (the 125 MHz grade). The clock script now measures ``clk_ring`` as well.

Causes and fixes
----------------

``scan_en``
   rtl/tokay_rpo.v passed the raw port to the scheduler, whose window gates and (in the
   grade) seek-table gates take it as test enable, and to the capture select, and flow/scan.tcl
   hung every SCE pin on the port net. A kit AND cell (rtl/scan_enable.v, ``u_scan_enable``)
   now gives ``scan_en & test_mode`` to all of them, and scan insertion connects every SCE to
   its output. The controllers keep the raw ``scan_en``, which they ignore while ``test_mode``
   is 0.

Ring write in a core reset
   The core side of the handshake completed a write in reset without effect and logged
   cause 5 (DR-33). ``access_done`` now holds a write through the reset, and it is carried out
   at the first edge after it. The drop logic and cause 5 are gone. Release 1.2's hold of reads
   (ECO 2) keeps its place, so from release 1.3 every access waits out a core reset.

Constraints
   Shift and capture hold only ``test_mode``, so the paths from ``scan_en`` through the gate
   are timed: against the tester's 16 ns budget in shift, and with the functional mode's
   6 ns bound in capture. In shift the controllers' own flops, which stay out of the chains,
   hold 1 at their scan enables and synchronizer inputs by case analysis, as their mux
   selects do. Sign-off's crossing search lists ``scan_en`` into the controllers'
   synchronizers and ``scan_in[0]`` into the capture select (static in function).

Layout
   Each line keeps its outline and every pin. The 1.x base takes the core size frozen with
   the RTL and the pins of release 1.2's abstract, the compact derivative those of release
   2.0's (the grade already did so). ECO 1 and ECO 2 run again on the new base, with ECO 2's
   mapping extended to the new netlist's forms.

Tests, before and after
-----------------------

New tests run in the bench (Verilator, RTL and netlist, and the team's simulator) and in
the scan test of the final netlists. The old RTL is that of commit 3efb4a7.

=====================================  ============================================  ==================
Test                                   Old RTL or netlist                            New
=====================================  ============================================  ==================
bench scan_enable, directed            tag 0x0a (access 3000) dispatched first        0x0b first, pass
bench scan_enable, 800 toggles         38 wrong decisions (e.g. edge 16905)           pass
bench held_writes, 2 us reset          SETTLE reads 0, cause-5 entry tag 0x03         0x1234, pass
bench held_writes, sweep               write due at the first reset edge lost         pass
bench ring_reset sweep                 TICK_PERIOD lost, cause-5 entry                pass
scan test, functional phase            chains 0 to 7 shift with ``scan_en`` at 1      no chain shifts
=====================================  ============================================  ==================

Both bench tests were run on the old RTL in the team's simulator, and the scan test's
functional phase on the base netlist of commit 3efb4a7. Verilator was not run on the old RTL
with the new bench.

``clk_ring`` insertion and skew
-------------------------------

The clock script measured ``clk_core`` and ``clk_link`` only. On the layouts of releases
1.2, 2.0 and 3.1 (built from commit 3efb4a7, placement-estimate parasitics, slow corner)
``clk_ring`` reads:

===========  ===============  ==============
Release      Insertion (ns)   Skew (ns)
===========  ===============  ==============
1.2          0.619            0.009
2.0          0.392            0.011
3.1          0.644            0.032
===========  ===============  ==============

All three are far inside 2.7 and 0.6 ns, so no tree was changed. The 125 MHz grade's tree
script still adds root buffers on any clock port that the tree builder leaves over the
fanout limit. The figures of the new layouts, on sign-off's extraction, are under Sign-off.

Along the way
-------------

- The mended netlist is nine flops smaller, so the outline script made the base core one
  site narrower, and the east supply straps left nine TopVia1 violations in detailed
  routing. The outline now keeps the frozen core size (CORE_SIZE).
- The pin placer moved almost every pin of the base and compact layouts with the new
  netlists. flow/pins.tcl now places every layout's pins from its line's committed abstract.
- ECO 2's mapping did not find the handshake's hold as one net (synthesis folds it into the
  gate of the done term), took a ``core_rst`` tap that matched only on the random patterns
  and closed a loop, routed a tie net whose Metal5 via the frozen check then missed, and put
  the RESET_SEEN flop 600 um from its gates (setup -0.276 ns). Each is mended in
  eco/spare_map.py, and spare_2_13, whose output the held wiring shuts in, is avoided.
- With ``scan_en`` free in shift, its paths to the controllers' own flops failed by up to
  13.2 ns, and a false path then left them unbounded as crossings. Case analysis on those
  flops' pins, true throughout shift, replaced both.
- Sign-off timed the 1.x base's ring read mux 0.55 ns slower than the flow's extraction
  (setup -0.030 ns into ``u_ring.holding[12]``), so the base's post-route repair now works
  to a 0.8 ns setup margin, as ECO 1's does.
- The bench's scan test expects the chain lengths of a fresh stitch (longer chains last), so
  ECO 2 now cuts the last of the shortest core chains for the RESET_SEEN flop.

Weaknesses
----------

These follow from the chosen outcome and are listed in the integration notes:

- A RESET_SEEN clear held through a core reset clears the bit after that reset, so a dump
  that starts with the clear shows no reset, although every later read is taken after it.
- A served write is either carried out just before the reset, and then reset, or held and
  kept. Nothing tells firmware which, now that cause 5 is gone.
- While a write is held, every other frame for the node is refused, so firmware polling
  through a long core reset sees only refusals.
- A ring reset during the hold clears the handshake, so a write that left served is lost
  without a log entry, as any write not yet carried out at a ring reset.
- The seek-table gates of the grade are not tested under ``scan_en`` on their own, since
  the old RTL fails on the window first.

Sign-off
--------

A clean checkout of commit f4ca7d1 beside the locked limits ran ``make signoff
SIGNOFF_RECORD=--record`` with an empty build folder (159 minutes). It gave ``SIGNOFF PASS``
on the base, compact and 125 MHz configurations, and the mutant proofs and the mutated bench
copies passed. It ended ``sign-off FAILED: signoff-run(eco1) signoff-run(eco2)
scan-shift(compact) scan-shift(g125) floorplan-check-final(base)``:

=====================================  ==================================================  =========
Failure                                Cause and mend                                      Commit
=====================================  ==================================================  =========
ECO 1 frozen placement                 rebuffer8595, resized by the repair after the ECO,  13e85f4
                                       moved one site; such cells join the exceptions
release 1.3 equiv, rtl, gate bench     RESET_SEEN's next state took a gate that matched    bcd696e
                                       ``~core_rst`` only on the random patterns; taps
                                       now need their fan-in within the value's registers
scan test, compact and 125 MHz         chains 4 and 5 end in capture registers that load   8a1c20f
                                       unwritten SRAM words, unknown in function; an
                                       unknown tail now counts as a mismatch
base floorplan check                   utilization 57.1% against 56% within one point,     open
                                       from the 0.8 ns setup repair margin
=====================================  ==================================================  =========

A clean checkout of commit cfae51f then rebuilt the base, ECO 1 and ECO 2 layouts and ran
the sign-off command and every own check on the two ECO layouts, with the model check of
release 1.3's views: ``SIGNOFF PASS`` on both, no own check failed. The base, compact and
125 MHz layouts of that commit are byte for byte those of f4ca7d1 (their DEF files' digests),
so their sign-off stands. The mended scan test passes on the compact and 125 MHz netlists of
the first run. runs/signoff.csv holds the base, compact and 125 MHz figures of the first run and
the ECO figures of the second.

====================================  ==============  ==============  ==============
Figure                                Release 1.3     Release 2.1     Release 3.2
====================================  ==============  ==============  ==============
setup, hold (worst mode and corner)   +0.637, +0.117  +0.315, +0.117  +0.230, +0.103
power on the workload                 37.53 mW        37.31 mW        31.15 mW
synthesized cells                     33,121          33,121          32,299
utilization                           58.0%           71.9%           72.9%
``clk_core`` insertion, skew          1.916, 0.580    1.877, 0.525    1.870, 0.556
``clk_link`` insertion, skew          1.613, 0.437    1.274, 0.384    1.261, 0.426
``clk_ring`` insertion, skew          0.245, 0.007    0.328, 0.007    0.456, 0.007
drop, sign-off and own script         0.067%, 0.44%   0.070%, 0.32%   0.117%, 0.32%
timing models, largest difference     22.1 ps         23.2 ps         22.1 ps
====================================  ==============  ==============  ==============

Release 1.3's base layout reads setup +0.710 ns and hold +0.116 ns, ECO 1's +0.644 and
+0.117 ns, with ECO 1 adding 3,777 cells and removing 965, and ECO 2 using seven spare cells
and routing 24 nets again. Insertion and skew are the clock script's, on sign-off's slow
extraction, in ns. From the sign-off logs::

    SIGNOFF PASS tokay_rpo: 30 passed; not applicable: frozen, rebuilt, levels, record
    SIGNOFF PASS tokay_rpo_compact: 30 passed; not applicable: frozen, levels, faults, record
    SIGNOFF PASS tokay_rpo_125: 30 passed; not applicable: frozen, levels, faults, record
    SIGNOFF PASS tokay_rpo_eco1: 31 passed; not applicable: levels, faults, record
    SIGNOFF PASS tokay_rpo_eco2: 31 passed; not applicable: levels, faults, record
    clk_ring   all      111     0.449     0.456     0.007  2.7/0.6 pass (latest u_ring.pipe_frame[4]$_DFF_P_/CLK)
    Model check: PASS, 2133 figures at slow, typ, fast within 25 ps

Not run: ``signoff run --release``, the kit's extra DRC rules on release 3.2, and one
``make signoff`` of the last commit from clean. The layout pictures are
release-1.3-layout.png, release-2.1-layout.png and release-3.2-layout.png.
