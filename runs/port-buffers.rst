port-buffers
============

Sign-off of the routed layout failed one electrical item::

    fail port_buffers: 5 ports meet logic with no buffer or pad between: link_tx_ready, scan_in[1], scan_in[2], scan_in[6], scan_in[7]

The ports are buffered before global placement, when ``scan_in[1]`` to
``scan_in[7]`` still drive nothing, so they get no buffer. The chains are
stitched after global placement and then join each of these ports straight to
the SCD pin of the chain's head. ``scan_in[3]`` to ``scan_in[5]`` passed only
because hold repair happened to put a delay cell there. ``link_tx_ready`` had
lost its buffer before the stitch, and repair later put a second cell on the
port net beside it::

    link_tx_ready INPUT: 2 rebuffer8264(sg13g2_buf_1).A _28908_(sg13g2_nand2_2).A
    scan_in[1] INPUT: 2 u_sched.u_window.g_entry[8].entry[25]$_DFF_P_(sg13g2_sdfrbpq_1).SCD ANTENNA_5(sg13g2_antennanp).A

The flow now gives every switching port without one a ``sg13g2_buf_2`` at its
pin right after the stitch, and once more after the last repair of global
routing. Each port net is then marked dont_touch, so repair may size the buffer
but can neither bypass it nor add cells on the port net. The final DEF is read
again by a script of the gds stage, which fails the stage if a port other than
a clock meets logic directly. Antenna diodes do not count as logic.

======================================  ================  ================
Routed, flow's own report               Before            After
======================================  ================  ================
Ports without a buffer                  5                 0
Buffers added at the stitch             \-                8
Buffers added after global routing      \-                0
clk_core setup (slow) / hold (fast)     +0.474 / +0.054   +0.369 / +0.058
clk_link setup (slow) / hold (fast)     +0.238 / +0.069   +0.258 / +0.113
Router violations                       0                 0
======================================  ================  ================

Not run on this layout: sign-off's electrical check, which found the fault.
The script's test of a buffer is by cell name (``sg13g2_buf_*`` and
``sg13g2_dlygate*``).
