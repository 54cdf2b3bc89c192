first-placement
===============

The first run of the CI part of the flow on the full RTL (LANES = 4): synthesis,
floorplan, scan swap, power grid, global placement with the chains stitched,
then the flow's checks and the equivalence check. It fixed the outline and
showed that the planned chains cannot stay under 800 flops.

Synthesis and outline
---------------------

=========================================  ===================================
Synthesized cells                          36,895 standard cells and 9 macros
Of them buffers                            1,996 (34,899 cells without)
Registers                                  6,299
Standard-cell area after synthesis         594,467 um2
Cells as the outline counts them           746,170 um2 (scan flops, one tie
                                           cell per tied pin)
Macros                                     1,143,637 um2
Core                                       1837.44 x 1837.08 um
Die                                        1887.36 x 1890.00 um
Utilization at the floorplan               56.0 %
Utilization after global placement         56.7 % (769,309 um2 of cells)
=========================================  ===================================

Cell area is 15 % above the plan's 0.65 mm2, so the core is 47 um wider than the
plan's 1,790 um. About 60,000 um2 of it are tie cells: every kit flop has a reset
pin, and each flop without a reset gets its own tie cell at the floorplan.

Placement timing
----------------

Slow corner, placement parasitics, ideal clocks::

    Checks: setup clk_core   WNS   -0.139 ns  TNS     -0.139 ns  1 failing endpoints
    Checks: setup clk_link   WNS    -0.61 ns  TNS     -0.610 ns  1 failing endpoints
    Checks: setup clk_ring   WNS   20.984 ns  TNS      0.000 ns  0 failing endpoints
    Checks: setup clk_scan   WNS    5.719 ns  TNS      0.000 ns  0 failing endpoints

The clk_core path runs from a lane's distance register into the segment lookup
of ``seek_table`` (0.14 ns short), one of the paths the plan expected.
The clk_link path runs from ``link_tx_ready`` to the enables of a 64-bit entry
register, which is not yet buffered at this stage. Both are within 5 % of their
periods, and both were met after repair and the clock tree (see first-route).

Scan
----

All 6,299 functional flops were swapped. After placement the chains were traced
from each ``scan_in`` to its ``scan_out``::

    Checks: chain 0, 962 flops, 25 leaf clock nets, ends at u_sched.u_window.g_entry\[21\].entry\[23\]$_DFF_P_
    ...
    Checks: chain 5, 957 flops, 1 leaf clock nets, ends at u_stage.write_data\[54\]$_DFF_P_
    Checks: chain 6, 409 flops, 1 leaf clock nets, ends at u_link_tx.entry_data0\[30\]$_DFFE_PP_
    Checks: chain 7, 111 flops, 1 leaf clock nets, ends at u_ring.pipe_data\[6\]\[0\]$_DFF_P_

The core domain has 5,771 chained flops, so six core chains hold 957 to 962
each, over the plan's 800. Meeting it takes eight core chains (ten scan ports in
all) or fewer core flops. This is a fault of the plan, left open; the flow warns
and goes on.

Equivalence
-----------

The stitched, placed netlist with scan enable held at 0 was proved equal to the
RTL (mode replace, registers free, glitches on clocks not judged, 9 macros
compared at their pins).

Run time
--------

From a clean build folder, synthesis through the checks and the equivalence
check took 29 s on 8 threads; global placement was 6 s of it.
