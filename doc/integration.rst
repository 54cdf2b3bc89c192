===========================
Tokay-RPO integration notes
===========================

Tokay-RPO is delivered as one flat hard block, ``tokay_rpo``, of 1,855.20 x 1,859.76 um
(die, 3.450 mm2) with a core of 1,805.28 x 1,806.84 um inside a 25 um margin, in IHP SG13G2.
The outline was fixed at RTL freeze from 56% starting utilization. It sits between the
drive's firmware processor (command port and register ring), the servo controller, the disk
formatter and the SAS port layer. Ports and their behaviour are given in the Tokay-RPO
interface specification, with the registers, ring frames, resets and every resource
conflict. The Tokay-RPO specification gives the units, arithmetic, decision pipeline,
memories, clocks and modes, floorplan, power grid and clock budgets, and the Tokay-RPO
design review the faults found by working cases through the plan, with their fixes. These
notes cover what the chip has to provide and check, and the hand-off views.

Release 1.1 is release 1.0 with one functional ECO, which adds read-only registers of the
active seek set (ACTIVE_SETTLE, ACTIVE_HEAD_SWITCH, ACTIVE_START k, ACTIVE_BASE k and
ACTIVE_SLOPE k at the shadow addresses with bit 7 set, in the interface specification,
section Registers) and 35 groups of spare cells. The outline, the pins and the placement of
every release 1.0 cell are unchanged, and the abstract (LEF) is the same file. The timing
models and the mode SDC files are release 1.1's and must replace release 1.0's (section
Hand-off views). The figures below are release 1.1's unless they name release 1.0.

Release 1.2 is release 1.1 with one metal-only ECO. A ring read that meets a core reset is
now held until the reset ends, and the new status bit RESET_SEEN shows that a core reset
happened (section Release 1.2). Seven spare cells of release 1.1 carry it. Every cell, the
outline and the pins are unchanged, and so is every wire on Metal5, TopMetal1 and TopMetal2.

Release 2.0 is the compact derivative: release 1.2's function, registers and port behaviour
laid out again in a die a fifth smaller (section Release 2.0). It is a different layout with
its own views, so a chip takes either release 1.2 or release 2.0, never both.

Release 3.0 is the 125 MHz grade: release 2.0's function with ``clk_core`` at 8.0 ns, laid
out again on release 2.0's floorplan with release 2.0's footprint (section 125 MHz grade).
A chip that has placed release 2.0 can take release 3.0 in the same place, with new timing
models and mode SDC files.

Releases 1.3, 2.1 and 3.2 are new layouts of the three lines with two changes: ``scan_en``
acts only while ``test_mode`` is 1, and a ring write that meets a core reset is held and
carried out after the reset (section Releases 1.3, 2.1 and 3.2).


Releases 1.3, 2.1 and 3.2
=========================

Release 1.3 is release 1.2's function with ECO 1 and ECO 2 made again on a new base layout,
release 2.1 is the compact derivative and release 3.2 the 125 MHz grade, each with the two
changes below. Each keeps the outline and every pin of its line but is a new layout, so a
chip reads its own timing models, mode SDC files, LEF and GDS.

=================  ==================================================================
Item               Change from releases 1.2, 2.0 and 3.1
=================  ==================================================================
``scan_en``        reaches the scan flops, the clock gates outside the controllers and
                   the capture select through an AND gate with ``test_mode``, so with
                   ``test_mode`` at 0 it is ignored and may toggle, also on a net
                   shared with other blocks
mode SDC files     shift and capture hold only ``test_mode``, and ``scan_en`` is timed
                   through the gate (16 ns budget in shift, 6.0 ns bound in capture)
ring write in a    held and carried out at the first ``clk_core`` edge after the
core reset         reset, its frame served with hop 0. Later frames for the node are
                   refused until its handshake has completed, and firmware repeats
                   them.
error log          cause 5 is never logged
RESET_SEEN         a clear held through a core reset clears it after the reset
=================  ==================================================================

A write that meets a core reset takes effect after it, so its register then holds the
written value and not its reset value. A register written before the first edge of the
reset returns to its reset value. The exact rules are in the interface specification,
sections Ports, Register ring, Error log, Where requests meet and Resets.


125 MHz grade
=============

Release 3.0 has release 2.0's ports, registers, port behaviour, bench and cell name
``tokay_rpo``. It is synthesized and laid out again, so its cells, wires, timing models,
power and GDS are its own. Release 3.1 is release 3.0 with the seek table's register sets
behind two clock gates, for 31.34 mW in place of 40.37 mW on the testbench's workload, with
the same ports, pins, outline, clocks and budgets (specification, section Power recovery).
It takes release 3.0's place in views/g125, and release 3.0 is rebuilt from its release
commit (README, section Releases).

Footprint
---------

The releases fall into two footprints:

==========================  ==========================  =================================
Footprint                   Releases                    Abstract
==========================  ==========================  =================================
1,855.20 x 1,859.76 um      1.0, 1.0.1, 1.1, 1.2        views/ (1.1's LEF is 1.0's file;
                                                        1.2's has the same pins and
                                                        shapes in another order)
1,838.88 x 1,500.66 um      2.0, 3.0, 3.1               views/compact, views/g125
==========================  ==========================  =================================

Release 3.0's abstract has release 2.0's outline, obstructions, supply straps and every
signal pin on the same layer at the same place and size: its LEF differs from release 2.0's
only in the antenna figures of the pins (``ANTENNAPARTIALMETALAREA`` and the like). The flow
places every pin from release 2.0's committed abstract before the pin placer runs, and the
floorplan check fails the layout unless all 364 signal pins match that abstract. A chip
that swaps release 2.0 for 3.0 keeps its placement and its wiring to the pins, but checks
its antennas again with the new LEF, reads the new models and SDC files, and runs its GDS
merge, DRC and LVS with the new GDS. Releases of different footprints never replace each
other in place.

What the chip changes
---------------------

- ``clk_core`` at 8.0 ns (125 MHz) from the PLL, with 0.24 ns of setup uncertainty, in every
  mode that times it; ``clk_link``, ``clk_ring`` and ``clk_scan`` stay as in the section
  Clocks.
- The port budgets stay the same in ns (section Pins and budgets): the chip keeps 4.35 ns
  outside the block on the command port, 3.5 ns on the south ports, 3.0 ns on the link port
  and 16 ns on the ring. The block's share is what the shorter period loses, so the west
  edge's inside time falls from 4.35 to 3.65 ns and the south edge's from 5.2 to 4.5 ns.
- The chip's own paths that run between its registers and these ports, and its logic between
  the formatter and the block, must meet 8.0 ns. The formatter may then deliver up to
  31.25 M 64-bit words/s, one word every four core cycles.
- At-speed capture runs at 125 MHz through the block's core controller. The tester's capture
  window stays at three ``clk_scan`` periods (120 ns), which holds twelve 8.0 ns periods and
  twelve link periods; shift stays at 25 MHz.
- The chip reads views/g125: the three timing models, the three mode SDC files (their clock
  periods, uncertainty and measured clock arrivals are release 3.1's), the LEF, and the GDS,
  netlist and SPEF that ``make g125-views`` writes.

Arcs and power
--------------

The models' arcs at the slow corner, at their smallest slew and load
(``scripts/model_arcs.py`` on the committed views, release 3.0's from its release commit),
worst pin of each group:

==============================  ============  ============  ============
Arc, worst pin, slow corner     Release 2.0   Release 3.0   Release 3.1
==============================  ============  ============  ============
``cmd_*`` setup                 0.628 ns      0.746 ns      0.386 ns
``servo_*`` setup               1.188 ns      1.784 ns      1.024 ns
``fmt_*`` setup                 1.583 ns      1.682 ns      1.190 ns
``disp_ready`` setup            1.972 ns      1.556 ns      1.392 ns
``disp_req`` setup              1.031 ns      0.296 ns      0.567 ns
``link_*`` inputs setup         1.540 ns      1.574 ns      1.527 ns
``ring_*`` setup                0.629 ns      0.598 ns      0.583 ns
``disp_*`` clock to output      4.247 ns      4.505 ns      4.680 ns
``fmt_*`` clock to output       4.757 ns      4.821 ns      4.751 ns
``link_*`` clock to output      2.746 ns      2.482 ns      2.492 ns
``cmd_ready`` clock to output   4.379 ns      3.963 ns      3.913 ns
``ring_*`` clock to output      1.047 ns      1.381 ns      1.654 ns
==============================  ============  ============  ============

Setup is what the chip must give at the pin, clock-to-output what it receives, both counted
from the edge at the block's clock pin. Every figure meets the budgets of the section Pins
and budgets at 8.0 ns. At the slow corner the mean register arrival of ``clk_core`` is 1.70
ns after the pin's edge (sign-off), so a south input that uses its 3.5 ns outside arrives
5.20 ns after the pin's edge, where the worst south setup arc asks for it by 8.0 - 1.784 =
6.216 ns; a command input arrives at 6.05 ns against 8.0 - 0.746 = 7.254 ns. The worst south
output is valid 4.821 ns after the pin's edge, where the budget wants it by 1.70 + 8.0 - 3.5
= 6.20 ns, and ``cmd_ready`` at 3.963 ns against 5.35 ns. These margins are before the
chip's own uncertainty and derates. The hold arcs are positive on every group but the ring
port, whose inputs the model lets change up to 0.269 ns before the edge, as in release 2.0
(0.276 ns).

Power at the typical corner with the testbench's workload at 8.0 ns is 40.37 mW against
37.12 mW for release 2.0 at 8.695 ns, of which the clock takes 13.13 mW (11.81 mW). The rise,
8.8%, is about the clock ratio. The sign-off's static drop is 1.13 mV (0.094%) and the
project's strap-end figure 5.53 mV (0.46%, VDD), inside the 0.5% that section Power reserves
for the block. The ``clk_core`` insertion at the slow corner runs from 1.482 to 1.951 ns over
flops and SRAMs (0.469 ns of skew), against 1.397 to 1.911 ns in release 2.0. Sign-off's
mean register arrival is 1.705 ns at the slow corner, and the mode SDC files carry the early
and late arrival of the register nearest it (1.587 and 1.754 ns). Figures from run
release-3.0.

Release 3.1's arcs meet the same budgets. With its mean ``clk_core`` arrival of 1.731 ns at
the slow corner, the worst south output is valid at 4.751 ns (``fmt_ready``) where the
budget wants it by 6.23 ns, and ``cmd_ready`` at 3.913 ns against 5.38 ns. The ring port's
hold arc allows a change up to 0.167 ns before the edge. The chip must read the release 3.1
models and SDC files, whose clock arrivals are the new layout's (``clk_core`` early and
late 1.611 and 1.781 ns at the slow corner). Power on the same workload is 31.34 mW, of which
the clock network takes 13.03 mW and the flops 15.90 mW, so a chip's supply for the block
may drop by 9.0 mW at 125 MHz. The drop is 0.95 mV (0.079%) by sign-off and 5.09 mV (0.42%,
VDD) by the strap-end script. The ``clk_core`` insertion runs from 1.387 to 1.898 ns over
flops and SRAMs (0.511 ns of skew). Figures from run release-3.1.



Release 2.0
===========

The derivative has the same ports, registers and port budgets as release 1.2, on the same
edges, and the same cell name ``tokay_rpo``. Its outline, its pin positions, its timing models
and its power differ, and its views are in views/compact.

=================  ==================================  ==================================
Item               Release 1.2                         Release 2.0
=================  ==================================  ==================================
die                1,855.20 x 1,859.76 um, 3.450 mm2   1,838.88 x 1,500.66 um, 2.760 mm2
core               1,805.28 x 1,806.84 um              1,788.96 x 1,447.74 um
west pins          ``cmd_*`` y 478 to 526,             ``cmd_*`` y 995 to 1,047,
                   ring y 1,201 to 1,209               ring y 1,277 to 1,285
south pins         x 891 to 1,006 (dispatch and        x 871 to 986 (formatter, then test
                   servo, test and clocks, then        and clocks, then servo and
                   formatter)                          dispatch)
east pins          y 1,134 to 1,208                    y 151 to 256, near the south-east
                                                       corner
supply pins        TopMetal1 straps over the die       TopMetal1 straps over the die
spare cells        35 groups added by ECO 1            35 groups placed with the design,
                                                       at other places
=================  ==================================  ==================================

The models' arcs at the slow corner, at their smallest slew and load, change as below. Setup
and hold are what the chip must give at the pin, clock-to-output what it receives. Every
figure still meets the budgets in section Pins and budgets, and the chip's timing must be
run again with the release 2.0 models and SDC files.

==============================  ============  ============
Arc, worst pin, slow corner     Release 1.2   Release 2.0
==============================  ============  ============
``cmd_*`` setup                 0.373 ns      0.628 ns
``servo_*`` setup               0.665 ns      1.188 ns
``fmt_*`` setup                 1.622 ns      1.583 ns
``disp_ready`` setup            1.547 ns      1.972 ns
``link_*`` inputs setup         1.027 ns      1.540 ns
``ring_*`` setup                0.934 ns      0.629 ns
``disp_*`` clock to output      4.340 ns      4.247 ns
``fmt_*`` clock to output       4.668 ns      4.757 ns
``link_*`` clock to output      2.793 ns      2.746 ns
``cmd_ready`` clock to output   4.135 ns      4.379 ns
==============================  ============  ============

Power at the typical corner with the testbench's workload activity is 37.12 mW against
38.05 mW, of which the clock takes 11.81 mW. The sign-off's static drop is 0.85 mV (0.071%)
and the project's strap-end figure 5.14 mV (0.43%, VDD).

A chip picks release 1.2 where a near-square block fits its floorplan and release 2.0 where
the 0.69 mm2 matter. With release 2.0 its south-side wiring meets all 190 south pins within
115 um at mid-south, and the link pins sit low on the east edge, so the SAS port layer is best
placed beside the block's south-east corner.


Release 1.2
===========

=================  ==================================================================
Item               Change from release 1.1
=================  ==================================================================
STATUS (0x01)      bit 14 is RESET_SEEN, set by every core reset, 1 after power-up
ERR_CTRL (0x07)    bit 1 at 1 clears RESET_SEEN; bit 0 still clears the overflow bit
ring read in a     held until the reset ends and sampled after it, then served or
core reset         refused (served 1, hop 63), never answered with a value in reset
ring write in a    unchanged: acknowledged, dropped, logged with cause 5, unless it
core reset         arrives behind a held read, when it is refused (held and carried
                   out after the reset from releases 1.3, 2.1 and 3.2)
masks              Metal1 to Metal4 and Via1 to Via3 change (24 nets routed again);
                   every base layer, Metal5, TopMetal1, TopMetal2, Via4, TopVia1 and
                   TopVia2 are release 1.1's
scan               chain 5 has 904 flops (RESET_SEEN), the other core chains 903
views              LEF with the same pins and shapes in another order; timing models
                   and mode SDC files from the release 1.2 layout (clock arrivals
                   within 1 ps of release 1.1's, model check within 20.1 ps)
timing             worst setup +0.118 ns (release 1.1 +0.139 ns), hold +0.108 ns
drop               sign-off 0.80 mV (0.067%), own script 4.97 mV (0.41%, VDD; VSS 4.81 mV)
=================  ==================================================================

The other figures in these notes are release 1.1's, which release 1.2 repeats.

Firmware that dumps the active set sends one frame at a time, each only after the last came
back served, and repeats refused frames. It writes ERR_CTRL with bit 1 at 1, reads the 50
registers, then reads STATUS. If a frame was lost or RESET_SEEN reads 1, it starts again from
the clear. A dump with RESET_SEEN at 0 is one set, provided no COMMIT was written during it.
The exact rules are in the interface specification, sections Registers and Where requests
meet.


Clocks
======

===========  ========  ==================================  ==================================
Clock        Period    Source                              Needed
===========  ========  ==================================  ==================================
clk_core     8.695 ns  SoC PLL                             always, including reset and test
clk_link     6.666 ns  SAS port layer, asynchronous        always, including reset and test
clk_ring     40 ns     register ring, asynchronous, and    always in function, and from
                       tester in test                      the tester in test
clk_scan     40 ns     tester                              in test only
===========  ========  ==================================  ==================================

The block's own controllers gate ``clk_core`` and ``clk_link``, so the chip feeds them
ungated and free-running. Both must keep running in shift, because the controllers' own
flops run on them, and in capture, where they give the at-speed pulses. All crossings
between the three functional clocks are handled inside the block, so the chip declares them
asynchronous and needs no crossing logic of its own at these ports.

The insertion delay below runs from each clock pin through the controller to every flop and
SRAM clock pin, at the slow corner with the sign-off parasitics and the 5% late derate, from
release 1.1 (make clock-insertion), which equal release 1.0's. The latency that the chip's
tree must balance is the mean arrival at the block's registers, which the timing models and
the mode SDC files carry as numbers for each corner.

==========  ==================  =========  ==========  ==========================
Clock       Insertion (ns)      Skew (ns)  Limit (ns)  Mean arrival (ns), slow,
                                                       typ, fast
==========  ==================  =========  ==========  ==========================
clk_core    1.342 to 1.890      0.548      2.7 / 0.6   1.672, 1.084, 0.748
clk_link    1.256 to 1.664      0.408      2.7 / 0.6   1.535, 1.020, 0.728
clk_ring    by sign-off only    \-         2.7 / 0.6   0.394, 0.255, 0.178
clk_scan    by sign-off only    \-         2.7 / 0.6   1.511, 0.982, 0.678 (shift)
==========  ==================  =========  ==========  ==========================

The own script reports only the two controller clocks, over flops and SRAM clock pins
together. ``clk_ring`` and ``clk_scan`` are held to their limits by sign-off's clocks check,
which passes. The mean arrivals are sign-off's, in the functional mode except for
``clk_scan``.

Hand-off views
==============

``make views`` writes the views into ``build/views/`` from the routed database of release
1.2, ``make compact-views`` writes release 2.0's, with the same file names, into
``build/compact/views/``, and ``make g125-views`` release 3.0's into ``build/g125/views/``.
The LEF, the three timing models and the three mode SDC files are also kept in ``views/``,
``views/compact/`` and ``views/g125/``, and every whole sign-off run checks that they equal a
fresh build.

==================  ====================================================  ==========================
View                File                                                  Note
==================  ====================================================  ==========================
layout              ``tokay_rpo.gds``                                     merged with the cell and
                                                                          SRAM layouts
abstract            ``tokay_rpo.lef``                                     pins, obstructions,
                                                                          TopMetal1 supply pins
timing model        ``tokay_rpo_slow.lib``, ``tokay_rpo_typ.lib``,        functional mode, one per
                    ``tokay_rpo_fast.lib``                                corner
netlist             ``tokay_rpo.v``                                       scan-inserted, as routed
parasitics          ``tokay_rpo_slow.spef``, ``tokay_rpo_typ.spef``,      one per RC corner
                    ``tokay_rpo_fast.spef``
constraints         ``tokay_rpo_func.sdc``, ``tokay_rpo_shift.sdc``,      one per mode, stand-alone
                    ``tokay_rpo_capture.sdc``
==================  ====================================================  ==========================

The typical parasitics are the router's extraction, and the slow and fast ones scale every
capacitance by 1.12 and 0.88, as sign-off does. The macros' fast-corner views are
characterized at -55 C and are used with the cells' -40 C library, which is conservative
for hold.

Each timing model is of the functional mode at one corner and is written in a session that
loads only that corner. It contains no port drivers, so the chip applies its own. The models
include the block's 5% OCV derates in their setup and hold arcs but not in their delay arcs,
so the chip's derates are applied to the block as to any cell. Paths that the SDC bounds with
``-through`` or ``-to`` exceptions are not in the model, which may make it tighter there.

Each mode's SDC stands alone and keeps the written reason of every exception. Its port
budgets count from the clock arrival at the register nearest each clock's mean, measured on
the routed layout at every corner, and the variable ``tokay_rpo_corner`` (slow, typ or fast,
default slow) selects the corner before the file is read. It times inputs like the sign-off
constraints and outputs up to 150 ps harder, because the clock reconvergence credit cannot be
written as a number.

``make model-check`` compares each model with the routed netlist and its parasitics at every
corner, under the functional SDC, for every input's setup and hold and every output's
clock-to-output delay. The tolerance is 25 ps. It covers the table interpolation (a few ps)
and the clock driver, which sees the model's clock pin as one lumped capacitance but the
netlist's pin behind its wire. In release 1.1 the largest difference is 20.1 ps
(``ring_in_data[0]`` hold at the slow corner; release 1.0 had 19.4 ps), in release 2.0 19.3
ps (``link_tx_data[50]`` at the slow corner) and in release 3.0 22.4 ps
(``link_conn_words[6]`` clock to output at the slow corner). Every clk_link and clk_ring arc
reads a little late in the model, so the chip should keep 25 ps of margin on those ports.
The SDC bounds ``scan_en``, ``scan_in``, ``scan_out`` and the three resets in the functional
mode, and from releases 1.3, 2.1 and 3.2 ``scan_en`` in capture as well, with latency-free
``set_max_delay`` constraints. A model times these ports only against their clocks, so such
a bound applied to the model also counts the block's insertion delay, and reads up to 1.5 ns
off.


The ECO changes no pin, but some ports' timing. Release 1.0's models, checked the same way
against the release 1.1 netlist and parasitics, miss the 25 ps tolerance at 45 figures. The
flops behind ``fmt_flush_req``, ``fmt_ready``, ``cmd_ready`` and ``disp_valid`` now also feed
the read multiplexer (the STATUS word), so these outputs come later, ``fmt_flush_req`` by up
to 335 ps at the slow corner and the others by up to 235 ps. The ring ports moved by up to
88 ps. Every port still meets its budget in sign-off. The mode SDC files change only in the
measured clock arrivals, by at most 5 ps.


Spare cells
===========

Release 1.1 holds 35 groups of 19 spare cells (665 in all) on a grid of seven columns by
five rows, moved off the macros into the channels and lanes beside them. Each group has
inverters, a buffer, NAND, NOR, AOI, OAI, XOR and multiplexer cells, two scan flops and its
own tie cells. Their inputs are tied, their outputs open, and the flops have no clock. A
later fix can use them by changing metal and vias only. The groups and their cells are
listed in the specification, section Spare cells.


Pins and budgets
================

=====  ========================================================  =====  =========  =====================
Edge   Ports                                                     Pins   Layer      Span (um)
=====  ========================================================  =====  =========  =====================
West   ``cmd_*``                                                 66     Metal3     y 478.4 to 525.8
West   ``ring_*``, ``clk_ring``, ``rst_ring_n``                  20     Metal3     y 1,201.2 to 1,209.2
South  ``disp_*``, ``servo_*``                                   100    Metal2     x 890.9 to 939.8
South  ``clk_core``, ``clk_scan``, ``rst_core_n``, ``scan_*``,   90     Metal2     x 951.4 to 1,005.6
       ``test_mode``, ``fmt_*``
East   ``link_*``, ``clk_link``, ``rst_link_n``                  88     Metal3     y 1,134.4 to 1,207.9
Top    VDD, VSS                                                  2      TopMetal1  vertical straps
=====  ========================================================  =====  =========  =====================

Signal pins are on Metal2 and Metal3, and nothing of the block is above TopMetal1. The
chip's logic may use up to the budget below outside the block, counted from the clock's mean
arrival at the block's registers (the numbers in the mode SDC files). An input must arrive
within its budget, and an output is ready a period minus its budget after the edge. The
block was closed with ``sg13g2_buf_2`` driving every data input, ``sg13g2_buf_8`` every
clock input, and 15 fF on every output.

======================================  ==============  ====================
Ports                                   Modes           Input and output
======================================  ==============  ====================
``cmd_*``                               func, capture   4.35 ns
``ring_*``                              all             16 ns
``servo_*``, ``disp_*``, ``fmt_*``      func, capture   3.5 ns
``link_*``                              func, capture   3.0 ns
``scan_in*``, ``scan_out*``             shift, capture  16 ns
``scan_en``                             shift           16 ns
``rst_*_n``                             all             asynchronous
``test_mode``                           all             static
======================================  ==============  ====================

``scan_en`` is ignored in func and changes only between capture windows in capture, so in
these modes it has no budget outside the block, and the SDC bounds it at 6.0 ns inside. The
capture SDC of releases 1.2, 2.0 and 3.1 holds it at 0 instead.


Power
=====

The block's supply pins are its vertical TopMetal1 straps, VDD and VSS. The chip connects
them from its own TopMetal2 grid, which may run anywhere over the block, since TopMetal2
belongs to the chip and the block uses nothing above TopMetal1. The SRAM array supply
(VDDARRAY!) is joined to VDD inside the block, so there is no separate array supply pin.

The static IR-drop limit is 3% per rail. Drops in a hierarchy add, so the 3% is shared
between the block and the chip's grid. The block's own drop is measured two ways, and both
are within the limit.

==================================  =======================  ===============================  ========================
Measurement                         Feed                     Activity                         Worst drop, release 1.1
==================================  =======================  ===============================  ========================
sign-off's ir check                 every TopMetal1 pin      the simulated workload, 38.0 mW  0.80 mV, 0.067%
own script (``make ir-drop``)       the two ends of each     0.1 on data, clocks as the SDC   4.97 mV, 0.41% (VDD)
                                    TopMetal1 strap only     says, typical corner
==================================  =======================  ===============================  ========================

Release 1.0 gave 0.81 mV and 4.86 mV. The chip's TopMetal2 grid will feed the straps at more
points than their ends, so the own script's figure is the pessimistic one, and the budget is
set from it. We reserve 0.5% for the block, 0.09 points above that figure, which leaves 2.5%
for the chip's grid up to the block's pins. A chip that needs more can take it, as long as the
block's measured drop plus the chip's stays within 3%.


Test
====

===================  =================================================================
Signal               In test
===================  =================================================================
test_mode            1 and static for every test pattern, 0 in function
scan_en              1 during shift, 0 during the capture window, ignored while
                     test_mode is 0
clk_scan             25 MHz shift clock, held low through the capture window
clk_ring             pulsed by the tester to shift and capture chain 7, held low in
                     core and link patterns
clk_core, clk_link   free-running at their functional rates
scan_in[7:0]         chains 0 to 5 core, 6 link, 7 ring
scan_out[7:0]        the same chains
===================  =================================================================

From releases 1.3, 2.1 and 3.2 ``scan_en`` reaches every scan flop, every clock gate outside
the controllers and the capture select through an AND gate with ``test_mode``. With
``test_mode`` at 0 the block works normally whatever ``scan_en`` does, so the test
controller may drive one ``scan_en`` net to several blocks. Earlier releases need
``scan_en`` at 0 in function.

There are eight chains, balanced so that a pattern shifts for as long as the longest.

=====  ========  =====  ======================  ==================
Chain  Domain    Flops  Shift clock             scan_in, scan_out
=====  ========  =====  ======================  ==================
0-4    clk_core  903    clk_scan, through the   bits 0 to 4
                        core controller
5      clk_core  904    the same                bit 5
6      clk_link  409    clk_scan, through the   bit 6
                        link controller
7      clk_ring  111    clk_ring from the       bit 7
                        tester
=====  ========  =====  ======================  ==================

In release 1.2 chain 5 holds the RESET_SEEN flop as well (903 before). At 25 MHz one load
takes 904 x 40 ns = 36.16 us, and a pattern about 36.28 us with its
capture window, since each unload overlaps the next load. ``clk_ring`` must be pulsed in step
with ``clk_scan`` while chain 7 shifts.

Each at-speed pattern pulses one domain. The domain is chosen by the last two bits shifted
into ``scan_in[0]`` before ``scan_en`` falls, which load a two-bit field beside chain 0. With
the last bit 1 and the one before it 0 the core pulses, with the last bit 0 and the one
before it 1 the link pulses, and with equal bits neither does (used for ring patterns). After
``scan_en`` falls, the tester must hold ``scan_en`` and ``clk_scan`` low for at least 120 ns
(12 functional periods, 105 ns for the core and 80 ns for the link), during which the
selected controller gives two functional pulses, launch and capture. The sequence is: shift
with ``test_mode`` at 1, ``scan_en`` at 1 and ``clk_scan`` running, with the domain bits last
on ``scan_in[0]``; stop ``clk_scan`` low; lower ``scan_en``; wait the capture window; raise
``scan_en``; and shift out while the next pattern shifts in. The controller sees the fall of
``scan_en`` within three functional edges, starts in one more, gives its two pulses and closes
its gate, seven functional periods at the most, so the window leaves five periods for the
``scan_en`` wire and the tester's edge placement.


Resets
======

The three resets are active low and asynchronous at the pins, and the block synchronizes
each one into its own domains. Each must be held low for at least its minimum length with
the clocks running, and they can be asserted and released in any order, alone or together.

==========  ===========  ====================================================
Reset       Minimum low  Chip must also
==========  ===========  ====================================================
rst_core_n  100 ns       let the formatter answer ``fmt_flush_req`` after it
rst_link_n  100 ns       reset the port layer with its clock domain
rst_ring_n  200 ns       nothing
==========  ===========  ====================================================

After every core reset, including the first one, ``fmt_flush_req`` stays 1 until the
formatter has cancelled every command it holds and answered with ``fmt_flush_ack``. The
formatter must lower ``fmt_flush_ack`` within 100 ns after ``fmt_flush_req`` falls. Firmware
must load the seek curve and TICK_PERIOD again after a core reset. From release 1.2 a ring
read that meets a core reset is held and sampled after it, and RESET_SEEN shows the reset,
so firmware detects a dump of the active set that a core reset tore (section Release 1.2).
From releases 1.3, 2.1 and 3.2 a write that meets a core reset is held as well and carried
out after it, so no write is dropped and cause 5 is never logged. Earlier releases drop such
a write and log cause 5.


Simulation
==========

The block's RTL and its bench run in any simulator that takes SystemVerilog, with the kit's
SRAM and cell models from the PDK in their default view and ``timescale`` 1ns/1ps. The kit
models' ``$hold`` checks report on every SRAM access in a zero-delay run, because the
address, data and enables change in the same time step as the macro's clock (about 25,000
messages in the twelve runs). The models' notifier is read by nothing, so these messages
never change data, and the runs give the same results with the checks off.

Start registers and memories at 0, as the sign-off bench in Verilator starts (a random start
was not run on the RTL). The setting of the team's simulator is in tools/README.rst, section
Simulation. From X, a lane with no valid slot keeps an unknown access time, and the
cross-lane minimum's compare then makes the winner and ``disp_data`` X, although the lane's
valid bit decides in silicon. The bench fails 8 or 9 of its 12 runs that way. This is an
open item of the RTL, planned for its own release. The chip's own four-state runs see
``disp_data`` at X at the first dispatch after a decision in which a lane had no valid slot,
until then.

Open items
==========

These are the block's known limits and the gaps in its checks, as of releases 1.3, 2.1 and
3.2. The From
column names the run, commit or design review row behind each one.

=================================  ============================================================  ======================
Item                               What is known                                                 From
=================================  ============================================================  ======================
mutants 14, 23 (all draw)          proved equivalent by SymbiYosys miters that make              commit 05067ce,
                                   mutant-proofs runs (tests/proofs); the sign-off command       release-1.0.1
                                   still counts them as survivors
mutants 29, 98 (release 1.0 draw)  proved equivalent on the release 1.0 RTL, where no register   release-1.0.1,
                                   reads the active set back; caught in the ECO's draw by bench  release-1.1
                                   run curve,readback, 98 only by a core reset of one edge
mutants 92, 109 (control draw)     survive in both draws; their queue states (two or three       bench-closure,
                                   released entries behind an undelivered one) are argued        release-1.1
                                   unreachable, not proved, and no test reaches them
sign-off's rtl check               124 compare points in the lane multipliers                    release-1.0.1,
                                   (stage3_product_high) rest on 20,000 random cycles, not a     release-1.1,
                                   proof; 125 of 20,614 in release 1.2, 124 in release 2.0       release-1.2, release-2.0
crossings                          checks the synchronizer structure only; the Gray coding       release-1.0.1
                                   rests on the bench and on the binary-pointer fault
timing models                      clk_ring and clk_link arcs read up to 20.1 ps from flat       release-1.1 model
                                   timing (a lumped clock-pin capacitance), 19.3 ps in release   check, release-2.0,
                                   2.0, 22.4 ps in release 3.0; section Hand-off views asks the  release-3.0
                                   chip for 25 ps margin
views' SPEF                        the router's extraction scaled by 1.12 and 0.88, not          make views
                                   sign-off's own
controller simulation              no metastability model                                        make occ
DRC                                density was never run; the kit's extra rules (862 rules)      every release,
                                   ran only on releases 3.0 and 3.1, with no marker              g125-closure,
                                                                                                 release-3.1
floorplan check                    CI reads the placed DEF, because CI stops at global           commit 8772560
                                   placement; make signoff reads the final DEF, for both
                                   floorplan checks
rail-strap grid trial              never went through DRC or LVS                                 metal5-rail-straps
spare cells                        release 1.0.1 has none, so a fix to it needs new base         release-1.1,
                                   layers. Release 1.1 has 665, and release 1.2 uses 7 of them.  eco2-reset-seen
                                   The output of spare_17_flop_16 is shut in by held wiring, so
                                   it cannot be used in metal; other spares' pin access is
                                   known only once a fix routes to them
ECO 1 port timing                  flops that now also feed the read multiplexer drive their     commit ce93b07
                                   ports later (fmt_flush_req up to 335 ps at the slow corner),
                                   so release 1.0's models do not hold for release 1.1
ECO 1 size                         the ECO copies whole cones, so it rebuilt the old read        eco1-readback
                                   multiplexer too (926 cells out, 1,814 in)
read-back against a core reset     in release 1.1 a dump of the active set torn by a core reset  design review DR-24,
                                   is not marked; release 1.2 holds the read and sets            release-1.2
                                   RESET_SEEN
ring write in a core reset         in releases 1.2, 2.0 and 3.1 still acknowledged and dropped   design review DR-33
                                   (logged with cause 5); releases 1.3, 2.1 and 3.2 hold it and
                                   carry it out after the reset
frames after a held read           the rule that a frame is taken from six ring edges after the  design review DR-37,
                                   held sample edge is derived from the RTL and checked by the   bench-simulators
                                   held-read test; its converse, that an earlier frame is
                                   refused, holds in the sweep but is not checked at each edge
ring reset against a write         the core-side edge of a ring reset is not given exactly for   bench held_reads
                                   simulation, and the bench takes either outcome for a write
                                   carried out at that one edge
ECO 2 setup                        the rerouted nets slow the read path into u_ring.holding[4]   eco2-reset-seen,
                                   by coupling, from +0.143 to +0.118 ns; blockages beside such  release-1.2
                                   nets were tried in the routing session and broke it
release 2.0 utilization            the requirements' 56% starting utilization cannot hold in     design review DR-46
                                   the derivative's 2.76 mm2 die, whose goal stands in its
                                   place; the floorplan check holds it to 72%
release 2.0 channel mouths         the spine-side mouths of the channels of banks 4/5 and 0/1    compact-floorplan
                                   run over the router's planned capacity (988 tracks on 560
                                   edges at global route), never short of physical tracks;
                                   taller channels and fences did not lower it
reset release cases                the bench's cases that release a reset 1 ps either side of    bench-reset-edges,
                                   an edge pin the synchronizer's length only in the core and    bench-simulators,
                                   ring domains; the link domain's length is pinned at the       design review DR-76,
                                   start of its reset (DR-92), not at the release, since         DR-78, DR-92
                                   nothing crosses the link port at the first edge after a
                                   link reset; the far-domain copies are not observed
release 3.0 channel mouths         as release 2.0's: 1,400 tracks over the planned capacity on   release-3.0,
                                   574 edges after the route's repairs, never short of tracks    g125-closure
release 3.1 power                  only the seek table is gated; the lanes, ``link_tx`` and the  power-breakdown
                                   ring node's core side stay on the free clock (estimated 4.7,
                                   1.9 and 1.0 mW), and glitch power is outside the figure
four-state simulation              from X the cross-lane compare makes ``disp_data`` X (section  bench-simulators
                                   Simulation), so the bench's runs start registers at 0 in
                                   both simulators; the fix is an RTL change of its own release
bench process order                two orders that the simulator chooses remain: the quiet       bench-simulators
                                   detection of ``drain`` when a ``clk_link`` fall meets a
                                   ``clk_core`` rise (stimulus timing only), and a core and a
                                   link reset forked onto one picosecond, where one count and
                                   one check depend on which reset runs first
held ring write (1.3, 2.1, 3.2)    a RESET_SEEN clear held through a core reset clears the bit   releases-1.3-2.1-3.2
                                   after it, so a dump begun with that clear shows no reset,
                                   though every later read follows the reset; firmware cannot
                                   tell a served write carried out just before a reset (and
                                   then reset) from one held through it; while a write is held
                                   every other frame for the node is refused; a ring reset in
                                   the hold loses the write without a log entry
grade's seek-table gates           not tested under ``scan_en`` on their own, since the old RTL  releases-1.3-2.1-3.2
                                   fails on the window's gates first
=================================  ============================================================  ======================

Where the From column names a release, the figures come from that release's run, at commit
bb11bb4 for releases 1.0.1 and 1.1, at commit 16c32e5 for release 1.2, at commit 0119871
for release 2.0, at commit 507caeb for release 3.0 and at commit 27a2e9e for release 3.1.


Integrator's checklist
======================

- Feed ``clk_core`` from the PLL and ``clk_link`` from the port layer, ungated, and keep
  both running in reset and in test.
- Place the block with its west edge toward the firmware interface, the south edge toward
  the servo controller and formatter, and the east edge toward the SAS port layer.
- Connect VDD and VSS from TopMetal2 to the block's TopMetal1 straps, and keep the chip's
  own drop at the block's pins within the share of the 3% limit that the block is checked
  against.
- Balance the chip's clock trees against the block's mean clock arrival in the timing
  models and the mode SDC files.
- Meet the port budgets above in the func and capture modes, and the ring and scan budgets
  in every mode that times them.
- Wire the scan chains, ``scan_en`` and ``test_mode`` to the test controller, and give the
  tester the 120 ns capture window and the capture-select bits. From releases 1.3, 2.1 and
  3.2 ``scan_en`` may be shared with other blocks (section Test).
- Hold each reset for its minimum length, and connect the formatter's flush handshake.
- Read the timing model with the functional SDC, select the corner with ``tokay_rpo_corner``,
  and keep 25 ps of margin on the clk_link and clk_ring ports.
- For release 3.0, clock ``clk_core`` at 8.0 ns with 0.24 ns of setup uncertainty, take
  every view from views/g125, and check the chip's antennas at the block's pins again
  (section 125 MHz grade).
