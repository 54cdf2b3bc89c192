first-route
===========

The first run of the whole flow, through detailed routing and the GDS merge, on
the same netlist and floorplan as first-placement and the clock tree of
clock-skew-bound.

Global route
------------

::

    Metal2          206012         63311           30.73%             0 / 14 / 1957
    Metal3          374029        100726           26.93%             5 /  0 / 810
    Metal4          588788        132480           22.50%             0 /  4 / 119
    Metal5          864957        134469           15.55%             3 /  0 / 199

After the repairs, 815 gcell edges exceed the derated capacity (0.65 on Metal2,
0.5 on Metal3, 0.15 above) by 1,933 tracks in all, and none exceeds the
physical tracks. The tightest spot, at (201.6, 1108.8) um, is filled to 110 %
of what detailed routing can take, and 0.2 % of the die is above 100 %. It is in
the scheduler, whose cells global placement packs to its target density of 0.62
in the middle of the west part, leaving the north-west corner empty. Others are
the east margin beside the FIFO channel, where the 88 link pins meet the read
data, and the east ends of the bank channels. The router finished with no
violations.

Timing
------

After routing, with the flow's extraction and the flow constraints::

    clk_core  setup +0.35 ns  u_sched.u_table.active_start[3][1] -> u_sched.u_table.segment_base[30]   slow
    clk_link  setup +0.45 ns  u_link_fifo.u_fifo_hi.u_mem -> u_link_fifo.read_data[55]   slow
    clk_core  hold  +0.04 ns  u_stage.write_data[25] -> u_stage.u_bank2.u_mem   fast
    clk_link  hold  +0.06 ns  u_link_fifo.read_pointer[7] -> u_link_fifo.u_fifo_hi.u_mem   fast

The worst core path is the segment lookup in ``seek_table``, and the worst link
path the FIFO's port B read, both as the plan expected. The hold margin into the
SRAMs is under the 0.1 ns that the flow asks for.

==========================  =========================
Design area                 1,906,157 um2 (56 %)
Static drop, flow's own     2.58 mV (feed at every strap end)
Run time, CI state to GDS   91 s on 8 threads
==========================  =========================

Not checked here: sign-off timing in the three modes, DRC and LVS by the kit's
decks, antennas beyond the router's own count, and the drop at real sources.
