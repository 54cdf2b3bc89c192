post-route-eco
==============

The flow now has an ``eco`` stage between ``route`` and ``gds``. It reads the routed and
filled database of the route stage and times it with the flow's own extraction and the flow
constraints, with both corners loaded. Each repair then runs only where its figure misses:
repair_design for slew, capacitance and fanout, setup repair below the flow's setup margin
(0), and hold repair below its hold margin (0.1 ns) at either corner. Setup repair swaps no
pins, copies no gates and removes no buffers. We legalize the new and resized cells with every other cell locked, take the
wires off each net whose pins changed or moved, and route those nets again incrementally.
Fill goes back in, the placement and the router's rule check are run, and the layout is timed
again. The stage writes ``5_4_eco.odb`` only if the router leaves no violation and no count
of failing ends or limit violations has grown. The gds stage copies it over ``5_route.odb``,
which the finish reads, so later metal-only ECOs start from it too.

Cause
-----

On the current layout the route stage leaves no setup, slew, capacitance or fanout violation,
but 49 ends below the hold margin at the fast corner. The worst is the descriptor SRAM's data
input, as in sign-off::

    u_sched.u_intake.hold_data[14] -> u_sched.u_store.u_desc.u_mem/A_DIN[14]   hold +0.046 ns   fast

Of the 49 ends, 39 are SRAM inputs (18 of the descriptor SRAM, 19 of the staging banks and 2
of the FIFO pair) and 10 are the first registers behind ``cmd_data``, ``servo_cyl`` and
``fmt_data``. Hold repair at global route had met the margin on the global routes, and
detailed routing and the extraction took it away again.

What the stage changed
----------------------

Hold repair added 341 cells (338 ``sg13g2_buf_1`` and one each of ``sg13g2_dlygate4sd1_1``,
``sd2`` and ``sd3``) and resized 94. Of these, 78 were delay cells made slower and 16 buffers
made smaller or turned into delay cells. No cell of the clock tree changed (1,469 clock
buffers before and after). The router then routed 795 nets again and cured 8 antenna
violations on them with metal bridges. The incremental global route ended with 10 gcell edges
over the derated capacity and none short of tracks. The table of runs gives that figure, which
counts only the ECO's own route. The stage's own report::

    ECO: figure                       before      after
    ECO: setup slow                   +0.149     +0.149
    ECO: hold slow                    +0.132     +0.319
    ECO: hold fast                    +0.046     +0.134
    ECO: router violations                 0          0
    ECO: cells added 341, resized 94, nets routed again 795

==============================================  ===================  ===================
Flow's own timing and checks                    Before               After
==============================================  ===================  ===================
Setup, slow corner                              +0.149 ns            +0.149 ns
Hold, slow corner                               +0.132 ns            +0.319 ns
Hold, fast corner                               +0.046 ns            +0.134 ns
Ends below the 0.1 ns hold margin               49                   0
clk_core hold (fast), finish report             +0.05 ns             +0.13 ns
clk_link hold (fast), finish report             +0.12 ns             +0.15 ns
Failing ends, setup and hold                    0                    0
Slew, capacitance, fanout violations            0, 0, 0              0, 0, 0
Router violations, antenna violations           0, 0                 0, 0
Design area                                     1,844,387 um2, 57 %  1,846,949 um2, 57 %
==============================================  ===================  ===================

After the ECO the worst hold end of clk_core is a scan shift path
(``u_sched.u_window.g_entry[31].entry[16]`` to ``g_entry[10].entry[37]``, SCD), and that of
clk_link is the ``link_tx_data[27]`` output. Setup did not move in either clock.

Checks
------

``make gds`` with the stage ran end to end in a build folder of its own, from synthesis, in
1 min 26 s on 4 threads. The ECO stage alone took 12.5 s and the finish with the GDS merge
about 13 s. On the final database ``check_placement`` passed, the router's rule check found
0 violations, no signal net was left without wires, the antenna check found none, and the gds
stage's port check passed. The routed netlist after the ECO was proved equal to the one
before it, register by register, with the 9 macros compared at their pins and glitches on
clocks and resets not judged. The same proof with one NAND gate of the later netlist changed
to an AND gate failed, as it should.

Run on its own result, the stage added and resized nothing, and the DEF it wrote was
identical to that of its input, fill included. A first version called hold repair
unconditionally. On that clean input it still padded 52 ends that met the margin narrowly,
with 28 buffers, which is why each repair is now called only on a miss.

Each fault check was seen to fail on a bad input:

- A Metal2 obstruction over one cell's pins left 9 router violations, and the stage stopped
  without writing its database.
- A hold margin of 1.5 ns added 8,184 buffers and two capacitance violations, and the stage
  stopped on the second.
- A signal net without its wires stopped the first extraction.

An 8 um obstruction on Metal3 over routed wires did not stop the stage, because the router
cleared the 22 violations that it made. No step of the stage crashed. The tools' own lines are in
Log excerpts, section post-route-eco.

Not checked
-----------

Sign-off was not run on this layout, because its configuration reads the main build. Its
27 ps of hold into the descriptor SRAM at the fast corner and its 4 ps of setup on the
``link_tx_ready`` input are therefore not measured again. repair_design, setup repair and the
antenna repair round after detailed routing did not run here, since nothing called for them.
The repair works on the extracted wires of the nets that it does not touch and on estimates
for the nets that it changes, until the second extraction. The figures are those of the flow
constraints, which time all modes at once, and not of the three sign-off modes. A miss that
the input already had and the repair cannot mend is printed and passed on, so the stage does
not fail on it.
