Runs
====

Each run below decided something about the layout flow. Timing is the flow's own
(flow constraints, slow corner for setup, both corners for hold), not sign-off.
A dash means that the run did not reach the stage where the figure is taken. The rows
lanes-sizing, signoff-first, signoff-full1, signoff-final, floorplan-closure, release-1.0,
eco1-readback, release-1.0.1, release-1.1, eco2-reset-seen, release-1.2, compact-signoff-first,
release-2.0, g125-closure, release-3.0, bench-reset-edges, release-3.1 and releases-1.3-2.1-3.2 are synthesis and sign-off runs. Their timing is
sign-off's worst over the modes and corners, and their area is the synthesized cell count.

The `releases`_ record gives the history of each release, newest first, with the commit and
the run that cut it.

========================  =============  ========  ========  =========  =====================  ===  ======================
Run                       Stage reached  WNS (ns)  TNS (ns)  Hold (ns)  Global-route overflow  DRC  Area (um2)
========================  =============  ========  ========  =========  =====================  ===  ======================
`first-placement`_        global place   -0.610    -0.749    \-         \-                     \-   769,309 cells, 56.7 %
`metal5-straps`_          power grid     \-        \-        \-         \-                     \-   \-
`clock-skew-bound`_       clock tree     +0.52     0         +0.10      \-                     \-   \-
`first-route`_            GDS            +0.35     0         +0.04      none beyond tracks     0    1,906,157 design, 56 %
`spine-density`_          global route   +0.40     0         +0.10      none beyond tracks     \-   \-
`capture-select-path`_    GDS            -1.22     -4.49     +0.04      none beyond tracks     0    1,906,108 design, 56 %
`place-density`_          global route   -1.13     -2.31     \-         none beyond tracks     \-   \-
`port-buffers`_           GDS            +0.258    0         +0.058     1,522 over, 247 short  0    1,839,476 design, 56 %
`clock-trunks`_           GDS            +0.187    0         +0.075     1,045 over, 86 short   0    1,834,319 design, 56 %
`metal5-core-straps`_     power grid     \-        \-        \-         \-                     \-   \-
`clock-gate-groups`_      GDS            +0.210    0         +0.047     889 over, 34 short     0    1,846,668 design, 57 %
`lanes-sizing`_           synthesis      \-        \-        \-         \-                     \-   32,464 cells at LANES 3
`signoff-first`_          sign-off       +0.024    0         +0.048     \-                     \-   32,429 cells, 56 %
`signoff-full1`_          sign-off       +0.004    0         +0.027     \-                     0    32,429 cells, 56.5 %
`signoff-final`_          sign-off       +0.004    0         +0.027     \-                     0    32,429 cells, 56.5 %
`post-route-eco`_         GDS            +0.149    0         +0.134     10 over, 0 short       0    1,846,949 design, 57 %
`metal5-rail-straps`_     GDS            +0.059    0         +0.135     2,620 over, 382 short  0    1,847,047 design, 57 %
`floorplan-closure`_      sign-off       +0.269    0         +0.110     75 over, 0 short       0    variant e           
`release-1.0`_            sign-off       +0.516    0         +0.108     \-                     0    32,429 cells, 56.7 %
`bench-closure`_          bench          \-        \-        \-         \-                     \-   \-
`eco1-readback`_          sign-off       +0.139    0         +0.108     831 over, 0 short      0    33,124 cells, 57.6 %
`release-1.0.1`_          sign-off       +0.516    0         +0.108     \-                     0    32,429 cells, 56.7 %
`release-1.1`_            sign-off       +0.139    0         +0.108     \-                     0    33,124 cells, 57.6 %
`eco2-reset-seen`_        sign-off       +0.118    0         +0.108     \-                     0    7 spare cells, 24 nets
`release-1.2`_            sign-off       +0.118    0         +0.108     \-                     0    33,128 cells, 57.6 %
`compact-floorplan`_      global route   \-        \-        \-         3,118 over, 0 short    \-   trial 1, 72 %
`compact-floorplan`_      global route   \-        \-        \-         1,802 over, 0 short    \-   trial 2, 72 %
`compact-floorplan`_      GDS            +0.706    0         +0.072     447 over, 0 short      0    trial 4, 1,863,690 design, 72 %
`compact-floorplan`_      GDS            +0.724    0         +0.101     988 over, 0 short      0    chosen, 1,862,700 design, 71.9 %
`compact-signoff`_        sign-off       \-        \-        \-         \-                     \-   failed: gatesim, rebuilt, record
`release-2.0`_            sign-off       +0.416    0         +0.077     \-                     0    33,128 cells, 71.9 %
`g125-closure`_           sign-off       -0.258    -0.536    +0.077     \-                     \-   trial 0, 2.0 at 8.0 ns
`g125-closure`_           sign-off       +0.228    0         +0.108     1,219 over, 0 short    0    trial 4, 32,443 cells, 72.4 %
`g125-closure`_           sign-off       +0.485    0         +0.109     1,400 over, 0 short    0    trial 6, 32,443 cells, 72.7 %
`release-3.0`_            sign-off       +0.485    0         +0.109     \-                     0    32,443 cells, 72.7 %; open
`bench-reset-edges`_      sign-off       +0.485    0         +0.109     \-                     0    32,443 cells, 72.7 %; pass
`release-3.0`_            sign-off       +0.485    0         +0.109     \-                     0    32,443 cells, 72.7 %; cut
`power-breakdown`_        sign-off       \-        \-        \-         \-                     \-   3.0's 40.37 mW by unit and group
`release-3.1`_            sign-off       +0.121    0         +0.118     2,244 over, 200 short  0    trial 1, 32,494 cells, 31.33 mW
`release-3.1`_            sign-off       +0.318    0         +0.109     1,037 over, 36 short   0    trial 2, 32,494 cells, 73.2 %, 31.34 mW
`release-3.1`_            sign-off       +0.318    0         +0.109     \-                     0    32,494 cells, 73.2 %, 31.34 mW; cut
`bench-simulators`_       bench          \-        \-        \-         \-                     \-   12 of 12 runs in both simulators
`releases-1.3-2.1-3.2`_   sign-off       +0.637    0         +0.117     \-                     0    release 1.3, 33,121 cells, 58.0 %
`releases-1.3-2.1-3.2`_   sign-off       +0.315    0         +0.117     \-                     0    release 2.1, 33,121 cells, 71.9 %
`releases-1.3-2.1-3.2`_   sign-off       +0.230    0         +0.103     \-                     0    release 3.2, 32,299 cells, 31.15 mW
========================  =============  ========  ========  =========  =====================  ===  ======================

.. _first-placement: first-placement.rst
.. _metal5-straps: metal5-straps.rst
.. _clock-skew-bound: clock-skew-bound.rst
.. _first-route: first-route.rst
.. _spine-density: spine-density.rst
.. _capture-select-path: capture-select-path.rst
.. _place-density: place-density.rst
.. _port-buffers: port-buffers.rst
.. _clock-trunks: clock-trunks.rst
.. _metal5-core-straps: metal5-core-straps.rst
.. _clock-gate-groups: clock-gate-groups.rst
.. _lanes-sizing: lanes-sizing.rst
.. _signoff-first: signoff-first.rst
.. _signoff-full1: signoff-full1.rst
.. _signoff-final: signoff-final.rst
.. _post-route-eco: post-route-eco.rst
.. _metal5-rail-straps: metal5-rail-straps.rst
.. _floorplan-closure: floorplan-closure.rst
.. _release-1.0: release-1.0.rst
.. _bench-closure: bench-closure.rst
.. _eco1-readback: eco1-readback.rst
.. _release-1.0.1: release-1.0.1.rst
.. _release-1.1: release-1.1.rst
.. _eco2-reset-seen: eco2-reset-seen.rst
.. _release-1.2: release-1.2.rst
.. _compact-floorplan: compact-floorplan.rst
.. _compact-signoff: compact-signoff-first.rst
.. _release-2.0: release-2.0.rst
.. _g125-closure: g125-closure.rst
.. _release-3.0: release-3.0.rst
.. _bench-reset-edges: bench-reset-edges.rst
.. _power-breakdown: power-breakdown.rst
.. _release-3.1: release-3.1.rst
.. _bench-simulators: bench-simulators.rst
.. _releases-1.3-2.1-3.2: releases-1.3-2.1-3.2.rst
.. _releases: releases.rst
