===========================
Tokay-RPO integration notes
===========================

Tokay-RPO is delivered as one flat hard block, ``tokay_rpo``, of 1,840 x 1,840 um (planned,
fixed at RTL freeze) in IHP SG13G2. It sits between the drive's firmware processor
(command port and register ring), the servo controller, the disk formatter and the SAS
port layer. Ports and their behaviour are given in the Tokay-RPO interface specification.
These notes cover what the chip has to provide and check.


Clocks
======

===========  ========  ==================================  ==================================
Clock        Period    Source                              Needed
===========  ========  ==================================  ==================================
clk_core     8.695 ns  SoC PLL                             always, including reset and test
clk_link     6.666 ns  SAS port layer, asynchronous        always, including reset and test
clk_ring     40 ns     register ring, asynchronous, and    always in function, and from
                       tester in test                      the tester in test
clk_scan     40 ns     tester                              in test only
===========  ========  ==================================  ==================================

The block's own controllers gate ``clk_core`` and ``clk_link``, so the chip feeds them
ungated and free-running. Both must keep running in shift, because the controllers' own
flops run on them, and in capture, where they give the at-speed pulses. All crossings
between the three functional clocks are handled inside the block, so the chip declares them
asynchronous and needs no crossing logic of its own at these ports. The insertion delay from
each clock pin to the block's sinks is at most 2.7 ns, with the measured value in the
Liberty model, and the chip's clock tree must balance the block's clock pins against it.


Hand-off views
==============

``make views`` builds the views from the routed database into ``build/views/``. Each timing
model is written in a session that loads only its own corner.

==================  ====================================================  ==========================
View                File                                                  Note
==================  ====================================================  ==========================
layout              ``tokay_rpo.gds``                                     merged with the cell and
                                                                          SRAM layouts
abstract            ``tokay_rpo.lef``                                     pins, obstructions,
                                                                          TopMetal1 supply pins
timing model        ``tokay_rpo_slow.lib``, ``tokay_rpo_typ.lib``,        one per corner
                    ``tokay_rpo_fast.lib``
netlist             ``tokay_rpo.v``                                       scan-inserted, as routed
parasitics          ``tokay_rpo.spef``                                    extracted from the routed
                                                                          block
constraints         ``tokay_rpo_func.sdc``, ``tokay_rpo_shift.sdc``,      one per mode
                    ``tokay_rpo_capture.sdc``
==================  ====================================================  ==========================

The macros' fast-corner views are characterized at -55 C and are used with the cells'
-40 C library, which is conservative for hold.


Pins and budgets
================

=====  =====================================================================  =====
Edge   Ports                                                                  Pins
=====  =====================================================================  =====
West   ``cmd_*``, ``ring_*``, ``clk_ring``, ``rst_ring_n``                    86
South  ``servo_*``, ``disp_*``, ``fmt_*``, ``scan_*``, ``test_mode``,         190
       ``clk_core``, ``clk_scan``, ``rst_core_n``
East   ``link_*``, ``clk_link``, ``rst_link_n``                               88
=====  =====================================================================  =====

Pins are on Metal1 to Metal5. The chip's logic may use up to the budget below outside the
block, counted from the clock edge at the block's clock pin. An input must arrive within its
budget, and an output is ready a period minus its budget after the edge. The block was
closed with ``sg13g2_buf_2`` driving every data input, ``sg13g2_buf_8`` every clock input,
and 15 fF on every output.

======================================  ==============  ====================
Ports                                   Modes           Input and output
======================================  ==============  ====================
``cmd_*``                               func, capture   4.35 ns
``ring_*``                              all             16 ns
``servo_*``, ``disp_*``, ``fmt_*``      func, capture   3.5 ns
``link_*``                              func, capture   3.0 ns
``scan_in*``, ``scan_out*``, scan_en    shift, capture  16 ns
``rst_*_n``                             all             asynchronous
``test_mode``                           all             static
======================================  ==============  ====================


Power
=====

The block's supply pins are its vertical TopMetal1 straps, VDD and VSS. The chip connects
them from its own TopMetal2 grid, which may run anywhere over the block, since TopMetal2
belongs to the chip and the block uses nothing above TopMetal1. The SRAM array supply
(VDDARRAY!) is joined to VDD inside the block, so there is no separate array supply pin.

The static IR-drop limit is 3% per rail. The block is flat, so it was signed off with the
whole 3% measured from its TopMetal1 pins. Drops in a hierarchy add, so a chip whose own grid
drops voltage before those pins must share the 3% out between the levels. For example, a
chip grid that loses 1% at the block's pins leaves 2% for the block, which must then be
checked again against that share.


Test
====

===================  =================================================================
Signal               In test
===================  =================================================================
test_mode            1 and static for every test pattern, 0 in function
scan_en              1 during shift, 0 during the capture window
clk_scan             25 MHz shift clock, held low through the capture window
clk_ring             pulsed by the tester to shift and capture chain 7, held low in
                     core and link patterns
clk_core, clk_link   free-running at their functional rates
scan_in[7:0]         chains 0 to 5 core, 6 link, 7 ring
scan_out[7:0]        the same chains
===================  =================================================================

There are eight chains of at most about 800 flops each. Chains 0 to 6 shift on ``clk_scan``
through the controllers, and chain 7 shifts on ``clk_ring``, which the tester must pulse in
step with ``clk_scan``.

Each at-speed pattern pulses one domain. The domain is chosen by the last two bits shifted
into ``scan_in[0]`` before ``scan_en`` falls, which load a two-bit field beside chain 0. With
the last bit 1 and the one before it 0 the core pulses, with the last bit 0 and the one
before it 1 the link pulses, and with equal bits neither does (used for ring patterns). After
``scan_en`` falls, the tester must hold ``scan_en`` and ``clk_scan`` low for at least 120 ns
(12 functional periods, 105 ns for the core and 80 ns for the link), during which the
selected controller gives two functional pulses, launch and capture.


Resets
======

The three resets are active low and asynchronous at the pins, and the block synchronizes
each one into its own domains. Each must be held low for at least its minimum length with
the clocks running, and they can be asserted and released in any order, alone or together.

==========  ===========  ====================================================
Reset       Minimum low  Chip must also
==========  ===========  ====================================================
rst_core_n  100 ns       let the formatter answer ``fmt_flush_req`` after it
rst_link_n  100 ns       reset the port layer with its clock domain
rst_ring_n  200 ns       nothing
==========  ===========  ====================================================

After every core reset, including the first one, ``fmt_flush_req`` stays 1 until the
formatter has cancelled every command it holds and answered with ``fmt_flush_ack``. The
formatter must lower ``fmt_flush_ack`` within 100 ns after ``fmt_flush_req`` falls. Firmware
must load the seek curve and TICK_PERIOD again after a core reset.


Integrator's checklist
======================

- Feed ``clk_core`` from the PLL and ``clk_link`` from the port layer, ungated, and keep
  both running in reset and in test.
- Place the block with its west edge toward the firmware interface, the south edge toward
  the servo controller and formatter, and the east edge toward the SAS port layer.
- Connect VDD and VSS from TopMetal2 to the block's TopMetal1 straps, and keep the chip's
  own drop at the block's pins within the share of the 3% limit that the block is checked
  against.
- Balance the chip's clock trees against the block's insertion delay from the Liberty model.
- Meet the port budgets above in the func and capture modes, and the ring and scan budgets
  in every mode that times them.
- Wire the scan chains, ``scan_en`` and ``test_mode`` to the test controller, and give the
  tester the 120 ns capture window and the capture-select bits.
- Hold each reset for its minimum length, and connect the formatter's flush handshake.
- Read the timing model with the SDC of the mode being checked (func, shift or capture).
