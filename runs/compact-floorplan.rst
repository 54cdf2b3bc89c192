compact-floorplan
=================

Floorplan trials of the compact derivative (release 2.0), from commit c382027 onwards, each
judged at global route by its congestion map and the flow's timing, and taken to detailed
routing only once no global-route edge was short of physical tracks and setup was met. The
macros stand in a two-by-two block over the south with the spine between the columns and
the scheduler in a band of the full width above (specification, section Compact derivative).

Trials 1 to 3 were rebuilt for this record from their settings in clones of commit fb93d9d
at 4 threads, for their pictures and figures. Trials 4 to 8 and the chosen layout ran in the
main build at 8 threads. Overflow is counted against the router's planned (derated) capacity;
in every trial all such edges still had free tracks.

First runs
----------

The first routed run had 57 router violations, every one a Metal1 short between a rail and
bank 0::

    [WARNING DRT-9910] 57 violations are left after 5 rounds; this layout does not close.
    ECO: router violations                57         57
    violation type: Short
        srcs: net:VDD inst:u_stage.u_bank0.u_mem
        bbox = (24.9600, 105.6200) - (809.4400, 106.0600) on Layer Metal1

Two causes stacked. Rails extended to the core ring crossed the west column, which stands
flush with the core's west edge, and the spare groups, fixed in the floorplan stage, held
rows that the row cutter then refused to cut under the macros
(``[WARNING ODB-0386] ROW_21 contains 13 placed instances and will not be cut``). The grid
of the derivative (flow/compact/pdn.tcl) ends the rails at their rows, and the spare groups
are placed after the rows are cut (flow/compact/spares.tcl as the tapcell stage's hook).

Trials
------

=====  ===========================================  ==============  ===========  ==============
Trial  Change                                       Over planned    Wire (GRT)   Result
                                                    (tracks/edges)
=====  ===========================================  ==============  ===========  ==============
1      180 um spine, 50 um bank and FIFO channels,  3,118 / 1,400   3.532 m      read mux in the
       read mux and port buffers where placed                                    0/1 channel
2      read mux fenced in the spine, port buffers   1,802 / 969     3.599 m      mouths crowded
       at their pins, 85 um FIFO channel
3      trial 2 with 65 um bank channels             1,785 / 656     3.703 m      no gain
4      220 um spine, 50 um bank channels, 80 um     447 / 262       3.561 m      chosen
       FIFO channel
5      trial 4 with the head tracker fenced above   782 / 420       3.694 m      not taken
       the spine
6      trial 4 with 60 um bank channels and a       1,290 / 559     3.610 m      not taken
       spare group in each bank channel
7      trial 4 with a spare group in each bank      1,198 / 611     3.581 m      not taken
       channel
8      trial 7 with the bank channels capped at     \-              \-           placement
       30% density                                                               refused
final  trial 4 with chains balanced (chain 5 at     988 / 560       3.532 m      released
       904 flops)
=====  ===========================================  ==============  ===========  ==============

The flow found no setup violation at global route in any trial.

**Trial 1.** The congestion lay at the spine-side mouths of the channels of banks 0/1 and
4/5, at the FIFO channel and along the east margin beside banks 4 and 5. The congestion
report named the pair capture buses (``u_stage.capture0`` to ``capture2``) and
``u_stage.read_data`` at the mouth of banks 0/1, because the 64 read mux flops had gone into
that channel (x 548 to 967 um), so the other pairs' buses turned into it. At the mouth of banks
4/5 it named ``servo_cyl``, ``disp_data`` and ``scan_out``: global placement had taken the
south pins' port buffers into the free rows of that channel (``input8083`` at
(1060, 559) um for ``servo_cyl[6]``). Along the east margin it named ``u_link_fifo.read_data``
and ``u_link_tx.entry_data2`` and ``3``: the four-entry link queue did not fit the 81.65 um
pocket.

.. image:: compact-floorplan-trial1.png
   :width: 360px

.. image:: compact-floorplan-trial1-congestion.png
   :width: 360px

**Trial 2.** The read mux flops joined a fence in the spine between the channel of banks 0/1
and the FIFO channel. The fence's members are added after the scan swap, which makes every
flop anew and had silently dropped them from the floorplan's group on the first try. The
port buffers are moved to their pins after global placement, and the FIFO channel grew to
85 um for the link queue. The east margin and the FIFO channel cleared, and what was left sat
at the two mouths, with the capture buses leaving the channels and crossing into the spine.

.. image:: compact-floorplan-trial2-congestion.png
   :width: 360px

**Trial 3.** Taller bank channels (65 um) raised the mouths' capacity by 30% but did not lower
the overflow. Detours moved to the west margin beside banks 0 to 3, where the report named
``u_stage.capture1`` and ``capture2``, so the limit was the spine's vertical capacity.

.. image:: compact-floorplan-trial3-congestion.png
   :width: 360px

**Trial 4.** A 220 um spine (bank channels back at 50 um, FIFO channel 80 um so that the
descriptor SRAM still fits under the band) cut the overflow to a quarter. It routed in detail
without a violation, with setup at +0.706 ns and hold at +0.072 ns in the flow's own timing.
The sign-off command on that layout (build/signoff/compact_t6) passed 29 checks and failed
gatesim and record. Gatesim failed because the core chains came out 904, 904, 904, 904, 904
and 899 flops, so chain 0 was not the 903 flops that the locked testbench's scan test expects::

    fail final/test=sectors,test_mode,seed=5: ... ERROR 246384700 ns: scan chain 0 gave its
    first zero after 904 shifts, expected 903

The strips now differ by one flop at most, with the last taking the remainder, so chain 5 has
904 flops as in release 1.2 (flow/scan.tcl; release 1.x's 5,418 flops split exactly as before,
and the release 1.0 and 1.2 DEFs rebuilt identical). Record failed because runs/signoff.csv
had no row for the derivative yet.

.. image:: compact-floorplan-trial4-congestion.png
   :width: 360px

**Trials 5 to 8.** Each addressed one of the two remaining mouths and was judged against trial
4. Fencing the head tracker, whose flops global placement had put in the mouth of banks 4/5,
cleared that mouth but moved the overflow to the mouth of banks 0/1 (trial 5). Channels of
60 um again gave no gain (trial 6). One spare group in each bank channel, which would follow
the channels' share of cells, read 1,198 tracks (trial 7), and capping the channels at 30%
density made the detailed placer refuse the fixed spare cells under the cap
(``[WARNING DPL-9532] 57 of them are fixed and lie under a placement blockage``, then
``DPL-0033``, trial 8). The spread between trials 4 and 7, which differ only in three spare
groups, shows that the overflow at the mouths follows the placement more than the floorplan.

.. image:: compact-floorplan-trial5-congestion.png
   :width: 360px

.. image:: compact-floorplan-trial6-congestion.png
   :width: 360px

Chosen layout
-------------

Trial 4 with the balanced chains. Its global route read 988 tracks over the planned capacity
on 560 edges, again at the two mouths, with no edge short of tracks, and it routed without a
violation. The flow's timing after the post-route ECO stage was +0.724 ns setup and +0.101 ns
hold. The floorplan check passed on its placed and final DEFs.

.. image:: compact-floorplan-final.png
   :width: 360px

.. image:: compact-floorplan-final-congestion.png
   :width: 360px

Not done: no trial changed the macro arrangement itself, since the two-by-two block met the
die goal, timing and routing at its first workable spine width.
