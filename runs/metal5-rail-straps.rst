metal5-rail-straps
==================

A third try at horizontal Metal5 straps over the cell area (see metal5-straps and
metal5-core-straps), this time in the usual structure for the kit. Rails join Metal5
and Metal5 joins TopMetal1, with no direct connection from Metal1 to TopMetal1. The SRAM
grids are the same as in the current grid. The grid is in ``flow/pdn_rails.tcl`` and
was run from a copy of the current build with ``PDN_TCL`` set to it on make's command
line. Note that the floorplan's stage key hashes ``flow/pdn.tcl`` only, so the stamps
from the floorplan on must be removed by hand for such a run.

Straps over every rail
----------------------

We first kept the pitch of metal5-core-straps (a VDD and VSS pair of 2 um straps every
20 rows, each on a rail of its own net) and joined only Metal1 to Metal5 and Metal5 to
TopMetal1. The grid generator stopped at once::

    [WARNING PDN-0178] Remaining channel (24.9600, 86.7200) - (1043.5200, 215.2400) on Metal1 for nets: VDD, VSS
    [WARNING PDN-0178] Remaining channel (24.9600, 215.2400) - (1830.2400, 272.3800) on Metal1 for nets: VDD, VSS
    ...
    [ERROR PDN-0179] Unable to repair all channels.

A strap that runs along the rails reaches only the rail under it. The 18 rails between
two strap pairs had no connection at all, and the generator reports each such band as
a channel. With this structure every rail needs a strap of its own net, so the pitch
is fixed at two rows (7.56 um for each net).

The width then follows from the tracks. A TopVia1 cut is 0.42 um with 0.1 um of
Metal5 around it, so a strap must be at least 0.62 um wide to reach TopMetal1. The
rails lie on Metal5 tracks (0.42 um pitch, nine to a row), and any strap from 0.62 to
1.0 um wide blocks the track under it and one on either side. We took 0.96 um, which
leaves 0.26 um to the next wires. Either way a third of the Metal5 tracks over the rows
is lost.

Joined straight, the rail and the strap overlap along the whole row, and the generator
makes one via array the length of the rail (575 cuts on a 236 um rail between the
descriptor SRAM and bank 0). Its Metal2 to Metal4 shapes would close every vertical
track across the rail. We split the stack into single cuts every 9.6 um, on the Metal2
and Metal4 tracks, so each rail blocks one vertical track in 20. A pitch of 19.2 um was
also run to global route.

The grid then built with no warning from the generator. A scan of the floorplan found a
strap of the rail's own net over each of the 239 VDD and 240 VSS rails, joined by 58,816
stacks in all.

Results
-------

Both layouts were built in the same trial folder by the same flow, the ECO stage
included. Timing is the flow's own (slow corner for setup, fast for hold). The drop is
the flow's analysis at the typical corner, fed at the two ends of each TopMetal1 strap
(``make ir-drop``), and sign-off's ``ir`` with the pin shapes as ideal sources. The
sign-off figures of the current grid come from its last full sign-off run, on the same
routing before the ECO stage was added.

=========================================  ==================  ====================
Figure                                     Current grid        Rail straps
=========================================  ==================  ====================
Metal5 capacity at global route (derated)  830,245             652,517
Metal3 capacity at global route (derated)  354,027             318,454
Global route, edges over derated capacity  812                 2,620
Global route, edges short of tracks        64                  382
Edges over after the repairs               760 (1,925 tracks)  2,036 (5,103 tracks)
Tightest area                              115 %               128 %
Worst setup slack at global route          +0.25 ns            +0.16 ns
Worst hold slack at global route           +0.10 ns            +0.10 ns
Setup after routing, before the ECO        +0.149 ns           -0.193 ns (2 ends)
Hold (fast) after routing, before the ECO  +0.046 ns           +0.053 ns
Setup, final                               +0.149 ns           +0.059 ns
Hold (fast), final                         +0.134 ns           +0.135 ns
Router violations, first pass and last     2,081 and 0         2,373 and 0
Cells added by the ECO                     341                 391
Wire length at sign-off (um)               2,828,018           2,790,818
Metal5 wire length at sign-off (um)        626,433             564,877
Design area                                1,846,949 um2       1,847,047 um2
Drop, flow's own (VDD, VSS)                4.57, 4.66 mV       2.71, 2.68 mV
Same, in % of 1.2 V (35.2 and 35.0 mW)     0.38, 0.39 %        0.23, 0.22 %
Drop, sign-off (VDD, VSS)                  1.03, 0.56 mV       0.81, 0.60 mV
Same, in % of 1.2 V (38.5 and 38.1 mW)     0.09, 0.05 %        0.07, 0.05 %
Sign-off grid and routing                  pass                pass
=========================================  ==================  ====================

The router sees the straps as lost capacity::

    Metal3     Horizontal     670446        318454          52.50%
    Metal5     Horizontal     795951        652517          18.02%
    [INFO GRT-9038] Overflow: 6278 tracks on 2620 gcell edges, 382 edges short of tracks.
    [INFO GRT-9011] Tightest area (1166.4, 1166.4) (1195.2, 1195.2) um: 128% of what detailed routing can fill; 0.7% of the die is above 100%.

Metal3 loses the track over each rail to the pads of the split stacks, and the demand
moves there from Metal5. The tightest area moves from the east end of the channel below
the FIFO pair into the channel between the two FIFO SRAMs. After detailed routing a link
port path missed setup, and the ECO stage had to mend it::

    link_tx_ready -> u_link_tx.count[0]   -0.19 ns   slow
    ECO: setup slow                   -0.193     +0.059

With a stack every 19.2 um, global route ended with 2,206 edges over and 258 short,
still nearly three times the current grid, and a worst setup slack of +0.01 ns. That
pitch went no further.

Conclusion
----------

The current grid routes and times better, and we keep ``flow/pdn.tcl``. The rail straps
build, route without violations and pass sign-off's grid and routing checks, and they
lower the flow's drop from 0.39 % to 0.23 %. Both drops are far under the
specification's 3 %, and at sign-off's sources the two grids are within 0.25 mV of each
other. Against that, the straps take a fifth of the Metal5 capacity and a tenth of
Metal3, triple the global-route overflow and cost 0.09 ns of final setup slack.

The grid generator no longer rules out Metal5 straps over the cells, since this structure
builds once each rail has a strap of its own. Their cost in routing does.

Not checked: sign-off timing, electrical limits, antennas, DRC and LVS of the rail-strap
layout (the kit's decks never saw its split stacks or its Metal5 density), the drop at
the workload's activity, and other placement seeds. Each grid was run once, so we do not
know how much of the slack difference a second seed would move.
