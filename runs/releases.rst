Releases
========

Every release is the flat block ``tokay_rpo``. Releases 1.0 to 3.1 are built from the RTL
frozen at commit 562b67c (specification, section RTL freeze), changed only through the ECOs'
patches, eco/readback.patch for release 1.1 and eco/reset_seen.patch for release 1.2, which
is applied after the first. Releases 1.3, 2.1 and 3.2 take the RTL mended at commit c7e1793
and the same patches. Because the block is one flat level, the sign-off command's timing is
the flat timing.

Each release comes from ``make signoff`` in a clean checkout, followed by ``signoff run
CONFIG --release`` on the same build. Today ``make signoff`` builds everything from a clean
build to the five layouts and their three sets of views, then runs the sign-off command on
the five configurations and the project's own checks on each layout (clock insertion, drop, scan
flush, four-state start-up, controller simulation, floorplan and scan check), the model
check and the mutant proofs. It runs every check, then fails with a line naming each one
that failed.

Releases 1.3, 2.1 and 3.2
-------------------------

Releases 1.3, 2.1 and 3.2 are releases 1.2, 2.0 and 3.1 with two mends in the RTL and scan
insertion: ``scan_en`` reaches the scan flops, the clock gates and the capture select only
through an AND gate with ``test_mode``, and a ring write that meets a core reset is held and
carried out after the reset, so cause 5 is no longer logged. Each line is laid out again with
its outline and every pin kept, and release 1.3 makes ECO 1 and ECO 2 again on a new base
layout. Run releases-1.3-2.1-3.2 holds the causes, the tests before and after, the
``clk_ring`` figures and the sign-off: a clean ``make signoff`` of commit f4ca7d1 (``SIGNOFF
PASS`` on the base, compact and 125 MHz configurations) and a clean rebuild and sign-off of
the three 1.x layouts at commit cfae51f (``SIGNOFF PASS`` on both ECO configurations). Setup
is +0.637, +0.315 and +0.230 ns, hold +0.117, +0.117 and +0.103 ns, and release 3.2 takes
31.15 mW. The base layout's utilization (57.1%) stays open, and no release run was made.
Releases 1.2, 2.0 and 3.1 are built from commit 3efb4a7.

Release 3.1
-----------

Release 3.1 is release 3.0 with the seek table's shadow and active sets behind two clock
gates, from ``eco/power.patch`` on the grade's own copy of the RTL after both ECO patches,
and a repair margin of 0.4 ns. It takes release 3.0's place in ``make g125``, in
signoff/tokay_rpo_125.toml (with eco/design131.json and a goal of at most 36.3 mW) and in
views/g125. Run power-breakdown found where release 3.0's 40.37 mW go, and run release-3.1
holds its two trials and the sign-off of the chosen layout at commit 27a2e9e: ``SIGNOFF
PASS`` at 31.34 mW, setup +0.318 ns and hold +0.109 ns. Release 3.1 is **cut from commit 00d03d3** (run release-3.1, section Release cut): a clean
checkout of commit bd8b080 beside the locked limits, with an empty build folder, ran ``make
signoff`` (127 minutes, ``SIGNOFF PASS`` on all five configurations and every project script,
runs/signoff.csv unchanged from commit 27a2e9e), and after moving on to commit 00d03d3, which
changes no build input, ``signoff run signoff/tokay_rpo_125.toml --release`` on the same build
(15 minutes, ``SIGNOFF PASS``, 31 checks passed). Release 3.0 is rebuilt from commit 78eb0f8.

Release 3.0
-----------

Release 3.0 is the 125 MHz grade: release 2.0's function, both patches included, with
``clk_core`` at 8.0 ns and 0.24 ns of setup uncertainty. ``make g125`` (flow variant g125,
build/g125) synthesizes the patched copy at 8.0 ns at high effort and lays it out on release
2.0's floorplan with release 2.0's pins, with constraints by mode in constraints/g125, a
fence for the ring node's register bus, clock root buffers, early SRAM clocks buffered, a
0.3 ns repair margin and a 1.0 ns transition target. Its six trials are in run g125-closure.

Release 3.0 is **cut from commit 78eb0f8** (run release-3.0, section Release cut). A clean
checkout of commit 507caeb first ran ``make signoff``: ``SIGNOFF PASS`` on the four earlier
configurations and every project script on all five layouts, but the grade's run ended
``SIGNOFF OPEN`` on two bench runs that failed at exactly 8.0 ns, where the bench's core
reset released on a ``clk_core`` edge (run release-3.0, first attempt). The bench was then
changed so that no reset or test input meets an edge that samples it (run
bench-reset-edges), and a clean checkout of commit 9cee968, with the same RTL and layout,
ran ``make signoff`` with ``SIGNOFF PASS`` on all five configurations and every project
script. Once that bench was locked, a clean checkout of commit 78eb0f8 beside the locked
limits, with an empty build folder, ran ``make signoff`` (135 minutes, ``SIGNOFF PASS`` on
all five configurations and every project script, runs/signoff.csv unchanged) and ``signoff
run signoff/tokay_rpo_125.toml --release`` on the same build (17 minutes, ``SIGNOFF PASS``,
31 checks passed). The release 3.0 figures in the README's targets table come from that run,
but for the held-read runs at periods other than 8.0 ns, which are run bench-reset-edges',
and the README's picture (doc/layout.png) is its layout.

Release 2.0
-----------

Release 2.0 is the compact derivative: release 1.2's function, both patches included, laid
out again in a die of 2,759,534 um2, four fifths of release 1.x's. ``make compact`` (flow
variant compact, build/compact) synthesizes the patched copy afresh and lays it out with its
own floorplan (flow/compact): the macros in a two-by-two block over the south with a 220 um
spine between the columns, the scheduler in a band above, and release 1.1's 35 spare groups
placed with the design. Its trials are in run compact-floorplan, and the first failing
sign-off of it in run compact-signoff-first.

Release 2.0 is cut from commit 0119871 (run release-2.0). From a clean checkout beside the
locked limits, with an empty build folder, ``make signoff`` gave ``SIGNOFF PASS`` on all four
configurations with every project script passing on every layout, and ``signoff run
signoff/tokay_rpo_compact.toml --release`` then gave ``SIGNOFF PASS``. The release 2.0
figures in the README's targets table come from that run. Its layout picture is
runs/release-2.0-layout.png (the README's until release 3.0).

Release 1.2
-----------

Release 1.2 is release 1.1 with one metal-only ECO, ECO 2. A ring read that meets a core
reset is held and sampled after the reset instead of returning 0, and the sticky bit
RESET_SEEN (STATUS bit 14, cleared by ERR_CTRL bit 1) lets firmware detect a dump of the
active set that a core reset tore. Seven of release 1.1's spare cells carry the fix, no cell
is added, removed, moved or resized, and only the 24 changed nets are routed again, on
Metal1 to Metal4. ``make eco2`` (flow variant eco2) applies it to release 1.1's routed
database, which ``make`` rebuilds from the frozen scripts and ECO 1 (eco/reset_seen.patch,
eco/spare_map.py, eco/reset_seen_eco.tcl, eco/route_changed.tcl). The ECO's layout changes
are in run eco2-reset-seen.

Release 1.2 is cut from commit 16c32e5 (run release-1.2). From a clean checkout beside the
locked limits, with an empty build folder, ``make signoff`` gave ``SIGNOFF PASS`` on all
three configurations (signoff/tokay_rpo.toml, signoff/tokay_rpo_eco1.toml and
signoff/tokay_rpo_eco2.toml) with every project script passing on every layout, and
``signoff run signoff/tokay_rpo_eco2.toml --release`` then gave ``SIGNOFF PASS`` (32
checks). The release 1.2 figures in the README's targets table come from that run, and are
release 1.2's unless marked.

The layout picture runs/release-1.2-layout.png (the README's until release 2.0) shows the routed block of release 1.2. The
bank column with its channels is near the east edge, the FIFO pair sits in the middle of it
with the link logic in the pocket east of it, the descriptor SRAM runs along the south edge
and the scheduler fills the west part. Release 1.2 differs from release 1.1 only in 24 nets
on Metal1 to Metal4 (runs/release-1.2-eco-nets.png).

Release 1.1
-----------

Release 1.1 is release 1.0 with one functional ECO, ECO 1. It adds read-only registers of
the active seek set over the register ring, and 35 spare-cell groups for later metal-only
fixes. The ECO is a script on release 1.0's routed database (``make eco``, flow variant
eco1, eco/), which ``make`` rebuilds from the frozen RTL and scripts, so the release 1.0
layout stays buildable (``make gds``). The ECO's layout changes are in run eco1-readback.

Releases 1.0.1 and 1.1 are cut from commit bb11bb4. From a clean checkout beside the locked
limits, with an empty build folder, ``make signoff`` gave ``SIGNOFF PASS`` on both
configurations (signoff/tokay_rpo.toml and signoff/tokay_rpo_eco1.toml) with every project
script passing on both layouts, and ``signoff run ... --release`` then gave ``SIGNOFF PASS``
on each (runs release-1.0.1 and release-1.1). signoff/pending is empty.

Release 1.0.1
-------------

Release 1.0.1 is the release 1.0 layout, with the stricter sign-off target and the mutant
proofs. It comes from the same run as release 1.1 at commit bb11bb4 (run release-1.0.1).

Release 1.0
-----------

Release 1.0 is cut from commit 1e812f1 (run release-1.0), where ``make signoff`` and the
release run gave ``SIGNOFF PASS`` with the project's scripts passing. Its layout changes
since run signoff-final are in the runs floorplan-closure, post-route-eco and
metal5-rail-straps (a grid trial, not kept).
