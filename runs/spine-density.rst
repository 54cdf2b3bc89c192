spine-density
=============

The spine beside the macro column carries the formatter's write data up to the
six banks and the three pair buses down to the FIFO. We tried to keep tracks
free for these buses by capping the cell density in the 120 um strip at 50 %
(a partial placement blockage), and compared it with leaving the strip to the
placer. Both runs started from the same synthesized netlist and went through
global routing.

=========================================  ==================  ==================
Global route                               Half density cap    No cap
=========================================  ==================  ==================
Edges over the derated capacity            1,682               815
Tracks over the derated capacity           3,399               1,933
Metal2 / Metal3 usage                      31.3 % / 27.3 %     30.7 % / 26.9 %
Worst setup slack after the clock tree     +0.36 ns            +0.39 ns
Worst setup slack after global routing     +0.10 ns            +0.40 ns
=========================================  ==================  ==================

The cap pushed the stream logic into the channels and the scheduler's edge,
where it crowded Metal2 and Metal3, and stretched the bank read paths. We left
the spine to the placer. The floorplan still places the formatter pins at its
foot and checks that they fit there.
