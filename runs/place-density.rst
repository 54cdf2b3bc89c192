place-density
=============

Global placement packs the scheduler's cells to its target density in the
middle of the west part and leaves the north-west corner empty (first-route).
We tried a lower target to spread them, from the same synthesized netlist as
capture-select-path, through global routing.

=========================================  ==================  ==================
Target density                             0.62                0.50
=========================================  ==================  ==================
Edges over the derated capacity            593                 701
Tracks over the derated capacity           1,624               2,005
Metal2 / Metal3 usage                      29.0 % / 26.9 %     34.4 % / 28.4 %
Worst setup slack after global routing     -1.13 ns            -1.06 ns
=========================================  ==================  ==================

The worst slack in both is the capture select path of capture-select-path, so
it does not tell the two apart. Spreading the cells lengthened the wires and
raised the overflow, so the target stays at 0.62.
