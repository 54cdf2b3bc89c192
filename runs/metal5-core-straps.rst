metal5-core-straps
==================

A second try at horizontal Metal5 straps over the cell area (see metal5-straps).
This time each strap was centred on a rail of its own net: 2 um wide, VDD on an
odd row edge and VSS on the next, the pair repeated every 20 rows (75.6 um).
The stacks from the other net's rails to TopMetal1 then pass beside the straps,
not through them. We checked on the routed layout that VSS rails lie on the even
row edges (VSS at 94.50 um, VDD at 98.28 um, core from 26.46 um).

The grid generator still stopped, with one channel around each strap pair::

    [WARNING PDN-0178] Remaining channel (24.9600, 105.6200) - (1043.5200, 124.9600) on Metal1 for nets: VDD, VSS
    [ERROR PDN-0179] Unable to repair all channels.

The channel is 19.3 um high and takes in the two rails under the straps and two
rails on either side, so the generator keeps rail stacks out of a wider band
around any Metal5 strap than the straps themselves, even of the same net. We did
not find the setting that narrows it, and the grid stays with Metal5 over the
SRAMs only. Routing and drop were therefore not judged for this grid.

The static drop of the kept grid at the typical corner, fed only at the two ends
of each TopMetal1 strap that forms the block pins (``make ir-drop``, 34.4 mW at
an activity of 0.1), is 4.43 mV on VDD (0.37 %) and 4.59 mV on VSS (0.38 %),
against the specification's 3 %. The power is the flow's estimate, not the
workload's.
