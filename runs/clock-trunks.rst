clock-trunks
============

Three changes to the clock trees, on the netlist of port-buffers, all judged on
the routed layout.

Window gates. Each window entry's clock gate drove an inverter and a small tree
of its own, because its 40 flops exceed the kit's fanout of eight. Before the
tree is built the flow now copies each gate once for every eight flops, places
each copy at the middle of its flops and marks the gated nets dont_touch. The
tree builder then leaves them alone (CTS-9354, 160 nets) and balances only the
gates' clock pins. 128 copies were added, and each of the 160 gated nets drives
flops alone.

Trunks. The tree builder's own rule (double spacing on the root levels) is off.
After the tree, the trunk and the top two levels of ``clk_core`` and
``clk_link``, counted from each controller's mux and ending at every branch,
get a rule of twice the width and spacing on Metal4 and Metal5 (42 nets). Every
clock net that reaches no register is routed on Metal4 and Metal5.

FIFO read clock. Both ``B_CLK`` pins hang on a buffer of their own. It is fed
from the highest tree net of the same sense whose arrival, plus the buffer,
stays within 0.3 ns ahead of the mean of the link registers (1.514 ns). The
tree builder had already left the pins about 0.2 ns early, so the branch makes
that lead deliberate rather than larger.

Insertion and skew, slow corner, the flow's extraction, from the block pin
through the controller (``make clock-insertion`` on 6_final.def)::

    clock      group  sinks    min_ns    max_ns   skew_ns
    clk_core   flop    5424     1.384     1.698     0.314
    clk_core   sram       9     1.270     1.645     0.375
    clk_core   all     5433     1.270     1.698     0.428
    clk_link   flop     415     1.499     1.588     0.088
    clk_link   sram       2     1.332     1.332     0.000
    clk_link   all      417     1.332     1.588     0.255

===========================================  ===================  ===================
Routed                                       Before               After
===========================================  ===================  ===================
clk_core flops, insertion (ns)               1.546 to 1.727       1.384 to 1.698
clk_core SRAMs, insertion (ns)               1.271 to 1.591       1.270 to 1.645
clk_core skew, all sinks (ns)                0.457                0.428
clk_link flops, insertion (ns)               1.579 to 1.661       1.499 to 1.588
clk_link FIFO B_CLK (ns)                     1.406                1.332
clk_link skew, all sinks (ns)                0.255                0.255
clk_core setup (slow) / hold (fast)          +0.369 / +0.058      +0.187 / +0.075
clk_link setup (slow) / hold (fast)          +0.258 / +0.113      +0.201 / +0.111
Global route, edges over derated capacity    1,522                1,045
Global route, edges short of tracks          247                  86
Router violations                            0                    0
===========================================  ===================  ===================

The worst insertion is 1.70 ns against the specification's 2.7 ns, and the
worst skew 0.43 ns against 0.6 ns. ``scan_en`` reaches its 6,121 pins through
a repair tree of 1,096 buffers and inverters, 18 deep, with a fanout of eight at
most.

Not checked: sign-off's clock, equivalence and timing checks on this layout
(the copied gates in particular), the clock insertion with sign-off's SPEF, and
how much of each trunk the router really kept on Metal4 and Metal5. The global
route still ends with edges over the derated capacity, the worst at the east
edge beside the link pins, though detailed routing is clean.
