metal5-straps
=============

The first power grid put horizontal Metal5 straps (2 um wide, 75.6 um pitch)
over the whole core, besides the Metal1 rails and the vertical TopMetal1 straps.
The grid generator stopped::

    [WARNING PDN-0178] Remaining channel (24.9600, 113.1800) - (1075.6800, 132.5200) on Metal1 for nets: VDD, VSS
    [WARNING PDN-0178] Remaining channel (24.9600, 188.7800) - (1075.6800, 208.1200) on Metal1 for nets: VDD, VSS
    ...
    [ERROR PDN-0179] Unable to repair all channels.

There were 25 such channels, one under each Metal5 strap pair. Metal1 rails and
Metal5 straps run in the same direction, so the rails reach the supply only
through via stacks to TopMetal1, and those stacks pass through Metal5, where a
strap of the other net stands over the rails below it.

We kept Metal5 out of the cell area. It now carries only the SRAM grids, which
cross the macros' upright Metal4 supply pins and join TopMetal1, and the
horizontal side of the core ring. This also leaves Metal5 free for signals over
the cell area. The grid then built, with two warnings (PDN-0257) for the rail along
the back edge of banks 1 and 3, which lay inside the SRAM grids' 2 um halo and
had no via up. With the SRAM grids' halo at 0 the grid builds without warnings.

The static drop of the final layout, from the flow's own analysis with the
straps fed at all their ends, was 2.58 mV (0.22 %). That feed is optimistic, and
the drop at sign-off's sources was not run.
