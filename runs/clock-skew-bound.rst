clock-skew-bound
================

Three builds of the clock tree on the same placement, with leaf clusters of
eight sinks for the kit's fanout limit in each.

================================  =====================  =========  ========  =============
Setting                           clk_core latency (ns)  Skew (ns)  Depth     Clock buffers
================================  =====================  =========  ========  =============
buffer distance 100 um            1.95 to 2.74           0.79       24 to 34  2,535
no buffer distance                0.93 to 1.79           0.86       7 to 14   1,139
no buffer distance, skew 0.45 ns  1.40 to 1.81           0.42       10 to 14  1,128
================================  =====================  =========  ========  =============

A buffer distance made the tree builder repeat the trunk many times, so the
farthest register saw 2.74 ns, beyond the specification's 2.7 ns insertion. The
builder spends skew on timing unless it is bounded, which gave 0.86 ns, beyond
the 0.6 ns budget. We bound it at 0.45 ns, keeping 0.15 ns for routing, and left
the distance out.

With that tree the timing repair reached +0.52 ns setup and +0.10 ns hold over
both corners. clk_link came out at 1.45 to 1.76 ns (skew 0.31 ns). In the
final run (first-route) clk_core has 1.49 to 1.90 ns and 0.42 ns of skew by the
tree builder, which expects routing to add 0.08 ns. By the timer, over all
edges and with the 5 % derates, its registers lie 0.585 ns apart, just inside
the 0.6 ns budget.

Not done yet: the trunk and top levels on Metal4 and Metal5 at double width and
spacing, the FIFO's port B clock pin on an early branch, and the insertion per
sink group that the plan asks for before the outline is frozen. clk_scan, which
reaches four registers, still gets a tree of 15 buffers through the controllers.
