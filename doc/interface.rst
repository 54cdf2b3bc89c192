=================================
Tokay-RPO interface specification
=================================

Firmware posts read commands on the command port and reads and writes registers over the
register ring. The servo controller reports the head position, the disk formatter asks for
commands on the dispatch port and returns their sectors on the formatter port, and the SAS
port layer takes the data as frames on the link port. This document gives everything that is
seen at these ports, cycle by cycle, so that the block can be verified from it. How the
design meets it is in the Tokay-RPO specification.

Every valid/ready port transfers at a rising edge of its clock at which both signals are 1.
A word once offered (valid at 1) stays unchanged until it is taken. LANES is the lane count
(2 to 6, 4 at plan) and I = ceil(32/LANES).


Ports
=====

==================  ====  =====  ========  ==============================================================
Port                Dir   Width  Clock     Meaning
==================  ====  =====  ========  ==============================================================
clk_core            in    1                core clock, 115 MHz (8.695 ns), through ``u_occ_core``
clk_link            in    1                link clock, 150 MHz (6.666 ns), through ``u_occ_link``
clk_ring            in    1                ring clock, 25 MHz (40 ns), no controller
clk_scan            in    1                scan shift clock, 25 MHz (40 ns), into both controllers
rst_core_n          in    1      async     core domain reset, active low
rst_link_n          in    1      async     link domain reset, active low
rst_ring_n          in    1      async     ring domain reset, active low
test_mode           in    1      static    0 functional, 1 test
scan_en             in    1      clk_scan  1 shift, 0 capture, ignored (may toggle) while test_mode is 0
scan_in             in    8      see note  chain inputs, chains 0 to 5 core, 6 link, 7 ring
scan_out            out   8      see note  chain outputs
cmd_valid           in    1      core      command offered
cmd_ready           out   1      core      command taken
cmd_data            in    64     core      descriptor, format below
ring_in_data        in    8      ring      ring byte in
ring_in_frame       in    1      ring      1 with the first byte of a frame
ring_out_data       out   8      ring      ring byte out
ring_out_frame      out   1      ring      frame marker out
servo_valid         in    1      core      one-cycle strobe per wedge report
servo_wedge         in    8      core      wedge index, wedge *w* begins at angle 16 *w*
servo_cyl           in    20     core      current cylinder
servo_head          in    4      core      current head
disp_req            in    1      core      formatter asks for its next command (level)
disp_valid          out   1      core      dispatch register holds a command
disp_ready          in    1      core      formatter takes it
disp_data           out   64     core      dispatched descriptor, same format as posted
fmt_valid           in    1      core      formatter offers a data word
fmt_ready           out   1      core      word taken
fmt_data            in    64     core      sector data word
fmt_last            in    1      core      last word of a sector
fmt_flush_req       out   1      core      formatter must cancel every command it holds
fmt_flush_ack       in    1      core      formatter has cancelled them
link_tx_valid       out   1      link      word offered
link_tx_ready       in    1      link      port layer takes it
link_tx_data        out   64     link      frame word
link_tx_last        out   1      link      last word of a frame
link_tx_abort       out   1      link      with link_tx_last, the frame and its command are aborted
link_conn_req       out   1      link      connection request for one staged frame
link_conn_tag       out   8      link      tag of the frame's command, valid with link_conn_req
link_conn_words     out   8      link      words in the frame (1 to 128), valid with link_conn_req
link_conn_ack       in    1      link      grant
==================  ====  =====  ========  ==============================================================

Chains 0 to 6 shift on ``clk_scan`` through the controllers. Chain 7 belongs to the ring
domain and shifts on ``clk_ring``, so ``scan_in[7]`` and ``scan_out[7]`` are timed against
``clk_ring``.

``scan_en`` reaches every scan flop's enable, the test enable of every clock gate outside
the controllers and the capture select through one AND gate with ``test_mode``, and the two
controllers pass their functional clocks while ``test_mode`` is 0. With ``test_mode`` at 0
the block therefore works normally whatever ``scan_en`` does, so a test controller may share
one ``scan_en`` net between blocks. This holds from releases 1.3, 2.1 and 3.2. Earlier
releases need ``scan_en`` at 0 in function.


Descriptor
==========

Commands are posted and dispatched in one 64-bit format. Angles are in ticks of 1/4096
revolution.

=======  ===============================  ==========================================
Bits     Field                            Values
=======  ===============================  ==========================================
63:44    cylinder                         0 to 1,048,575
43:40    head                             0 to 15
39:28    start angle                      ticks
27:16    end angle                        ticks, exact, on the same track
15:8     length in 4 KiB sectors          1 to 255, 0 is rejected
7:0      tag                              any
=======  ===============================  ==========================================

A command of length 0 is taken, logged with cause 1 and its tag, and never dispatched.


Command port and window
=======================

A taken command is held in the intake and filed at the next edge into the lowest free slot
of the 32-entry window. Filing waits while no slot is free or while the dispatch read holds
the descriptor SRAM at that edge, and ``cmd_ready`` stays 0 while a held command cannot be
filed, so the block holds at most 33 commands (32 in the window and one in the intake). A
zero-length command stays held, with ``cmd_ready`` at 0, until its error event has been
accepted by the log.


Servo port
==========

At a rising edge with ``servo_valid`` at 1 the tracker takes cylinder and head, sets the
angle to ``{servo_wedge, 4'b0}`` and clears its tick counter. Between reports, when
TICK_PERIOD is not 0, the counter counts core cycles and the angle advances by one tick
every TICK_PERIOD cycles. The low four bits of the angle stop at 15, so the estimate never
passes into the next wedge before that wedge is reported. With TICK_PERIOD at 0 the angle
holds. A write of TICK_PERIOD does not clear the counter. The next tick comes when the
counter reaches the new period, or at the next edge if it is already past it. After a core
reset the tracker is at cylinder 0, head 0, angle 0.


Decisions and dispatch
======================

A decision starts at a rising edge of ``clk_core`` (edge 0) at which all of the following
hold:

- ``disp_req`` is 1 and no decision is running,
- the dispatch register is empty or is emptied at this edge by a dispatch handshake,
- at least one window entry is valid before this edge,
- the dispatched-command queue has a free entry after this edge's push,
- ``fmt_flush_req`` is 0, no seek-table commit is pending, and the core is not in reset.

``disp_req`` is sampled only there. A decision that has started always ends with
``disp_valid`` at 1, and ``disp_valid`` then stays 1 until the handshake. ``disp_data`` is the
dispatch register itself. It changes only at the last edge of a decision, after which
``disp_valid`` is 1 unless the core reset begins at that edge, and at every other edge it
holds the last winner, also while ``disp_valid`` is 0.

========  ====================================================================================
Edge      Seen from outside
========  ====================================================================================
0         start, with a command filed at this edge taking part and one filed later
          waiting for the next decision
1         reference and the snapshot of valid slots are taken
2 to I+7  lanes evaluate the window (stages in the Tokay-RPO specification, section Decision
          pipeline)
I + 8     winner chosen, its window entry is no longer valid
I + 9     descriptor SRAM read, the winner's slot is free again
I + 10    ``disp_data`` holds the winner, ``disp_valid`` is 1 after this edge
========  ====================================================================================

The decision latency is exactly 10 + I edges, 18 at four lanes. The testbench counts it from
the start edge (with ``disp_req`` held high, the dispatch handshake edge) to the edge after
which ``disp_valid`` is 1, and prints the largest count of the run with 32 commands queued as
``FIGURE decision_cycles N``. The limit is 10 + 32/LANES rounded up. A start condition that
changes through a clock crossing (a queue entry released by a delivery on the link, a COMMIT
from the ring) is seen at the ports only to within a few edges. The result must then come
10 + I edges after one of the edges that met the start conditions, and no later than 10 + I
edges after the first edge that met them for certain.

The winner is the valid slot with the least predicted access time, ties going to the lowest
slot, computed as in the Tokay-RPO specification, section Fields and arithmetic. The
reference is the end position (cylinder, head, end angle) of the most recently dispatched
command while any dispatched command is still in flight, counting the one handed over at
edge 0 and one whose last ``fmt_last`` is taken at edge 0. Otherwise it is the tracker's
position at edge 1. A command is in flight from its dispatch handshake until the
``fmt_last`` of its last sector (sector number equal to its length) has been taken, whether
its data were kept or dropped.


Dispatched-command queue
========================

The queue holds up to eight dispatched commands in dispatch order, each with its tag,
length and state. An entry is pushed at the dispatch handshake.

Returning sectors belong to the oldest entry that still expects formatter data, and that
pointer moves on when the ``fmt_last`` of the entry's last sector is taken. An entry is
delivered when the last word of its last frame (the frame marked last-of-command) is taken
on the link. It is released, oldest first, once its formatter data are complete and it is
delivered or discarded. No decision starts while the queue would be full.


Formatter data and frames
=========================

The six banks are given to the formatter in round-robin order 0 to 5 and read by the frame
builder in the same order. ``fmt_ready`` is 1 when a bank is free for the current sector or
when words are being dropped, and 0 otherwise. It is 0 while no dispatched command expects
data (outside a flush), at the edge after the dispatch handshake that gives the queue its
first such command, at up to two edges after each ``fmt_last``, and while a short or long
sector's error event waits for the log. A normal sector is 512 words with ``fmt_last`` on
the last one.

=================================  =================================================================
Sector                             Outcome
=================================  =================================================================
512 words                          stored and sent as four frames of 128 words
short (``fmt_last`` before 512)    closed at ``fmt_last``, logged with cause 2
long (no ``fmt_last`` at 512)      words from 513 up to and including the one with ``fmt_last``
                                   are dropped, the bank keeps 512 words, logged with cause 3
=================================  =================================================================

A short or long sector's frames are sent, the last of them ends with ``link_tx_last`` and
``link_tx_abort``, and the remaining sectors of that command are taken and dropped. The
command counts as delivered once that aborted frame has been taken. For example, a short
sector of 300 words goes out as frames of 128, 128 and 44 words, the last one aborted.

A frame is 128 words of one command. A short sector's last frame carries the remainder (1
to 128 words).

The frame builder reads the closed sectors in bank order, one word per core cycle while the
FIFO has room, and a frame is staged once all its words and its descriptor are in the FIFO.
The FIFO holds 256 words and the descriptor queue four frames. A frame of W words is staged at
most W + 8 core cycles after both its sector has closed and the previous frame was staged,
given room for its words and a free descriptor entry. A descriptor entry is free again at most
five core cycles after the last word of its frame was taken on the link.


Link port
=========

The link side raises ``link_conn_req`` only for a staged frame. The request rises with
``link_conn_tag`` and ``link_conn_words``, stays high with both stable until the edge that
samples ``link_conn_ack`` at 1, and falls at that edge. The frame's words then go out with
``link_tx_valid`` and ``link_tx_ready``, with ``link_tx_last`` on the last one and
``link_tx_abort`` with it on an aborted frame. The first word is offered by the third
``clk_link`` edge after the edge that samples ``link_conn_ack`` at 1. The link side never
runs out of words inside a frame. ``link_conn_tag`` and ``link_conn_words`` change only at
the edge where ``link_conn_req`` rises and hold their values while it is 0, until the link
reset clears them.

The next request rises at the first ``clk_link`` edge after the last word of the previous
frame was taken, if its frame was staged by then. Otherwise it rises at the latest at the
third ``clk_link`` edge after the frame is staged (two synchronizer flops and the request
flop). For example, with six one-frame commands staged behind a held grant, the first four
frames have descriptors and the fifth waits for an entry. Once the grant is given at once,
each request rises one link cycle after the previous frame's last word, because the first
frame frees an entry long before the fourth one ends.


Register ring
=============

The ring carries one byte per ``clk_ring`` cycle. A frame is six bytes, and
``ring_in_frame`` is 1 with its first byte.

====  ======================================================
Byte  Content
====  ======================================================
0     control, with bit 7 read (1) or write (0), bit 6
      served and bits 5:0 hop count
1     register address
2..5  data, most significant byte first
====  ======================================================

The node forwards every byte and its frame bit eight ``clk_ring`` cycles after it came in.

=====================================  ====================================================
Frame arrives with                     Node does
=====================================  ====================================================
served 0, hop 0, handshake idle        serves it and forwards it with served 1. A read has
                                       its data bytes replaced by the register value. A
                                       write is forwarded unchanged and carried out.
served 0, hop 0, handshake busy        refuses it: forwards it with served 1 and hop 63,
                                       which no serving node leaves, so later nodes pass
                                       it on. Firmware sees hop 63 and repeats the frame.
served 0, hop not 0                    forwards it with hop decremented by 1
served 1                               forwards it unchanged
=====================================  ====================================================

A read must be acknowledged by the core within three ``clk_ring`` cycles of its request to
be served, which the core side always meets while ``clk_core`` runs and the core is out of
reset. A read that misses it is refused in the same way. From release 1.2 a read that meets
a core reset is held until the reset ends (section Resets), so it can miss the deadline. Frames for this node
should start at least 16 ``clk_ring`` cycles apart, or the later one may find the handshake
busy.

An access reaches the core by a four-phase request and acknowledge. The ring side holds the
access (read or write, address, data) stable from request to acknowledge. The core side
carries out a write, or samples a read value into a holding register, and then
acknowledges. The holding register stays unchanged until the request falls. While a COMMIT
copy is pending, writes are acknowledged only after the copy, and reads go on.

Number the ``clk_ring`` rising edges from the one that samples a frame's control byte (edge 0,
with ``ring_in_frame`` at 1). The node accepts the frame at edge 2. A read is sampled into the
holding register at the fourth rising ``clk_core`` edge after ring edge 2. A write is carried
out at the fourth ``clk_core`` edge after ring edge 6, which follows the last data byte, or at
the first edge after a pending copy if that comes later. The acknowledge rises at the edge
that samples a read. The first flop of its synchronizer must catch it at ring edge 5, so
that the second shows it at ring edge 6, where the node decides between served and refused
for the control byte that leaves at ring edge 7. A read that would be sampled at an edge of
a core reset is sampled at the first edge after the reset instead. It is served if that edge
comes before ring edge 5 (a coincident edge is not before it), and refused otherwise. That
holds for a read sampled up to the 13th ``clk_core`` edge after ring edge 2, fails from the
15th on, and depends on the phase of the two clocks at the 14th. A normal read, sampled at
the fourth edge, meets it with about nine core periods to spare. From releases 1.3, 2.1 and
3.2 a write that would be carried out at an edge of a core reset is likewise carried out at
the first edge after the reset. Its frame is served all the same, because the served bit
of a write does not wait for the acknowledge.

For a core reset of the minimum length (100 ns, twelve reset edges F to L = F + 11 in
simulation, with ``clk_core`` at 8.695 ns and ``clk_ring`` at 40 ns) the outcome of a read by
its sample edge s is as follows. The row at F + 2 is the 14th edge after ring edge 2, where
the phase decides.

==================  ====================================  ===================================
Sample edge s       Outcome, ring idle                    Outcome, command traffic running
==================  ====================================  ===================================
before F            served, value before the reset        the same
F, F + 1            refused                               refused
F + 2               refused (ring edge 5 at L)            served at L + 1 (ring edge 5 after
                                                          L + 1)
F + 3 to L          served, sampled at L + 1              served, sampled at L + 1
after L             served, value after the reset         the same
==================  ====================================  ===================================

A read served at L + 1 returns the values after the reset, for example STATUS 0x0000_5000
(RESET_SEEN and the flush request), TICK_PERIOD 234 and 0 for every seek register.

After a held read the handshake is busy until the ring side sees the acknowledge fall. The
request falls at the third ring edge after the sample edge, the acknowledge at the third
core edge after that, and the ring side sees it low two ring edges later. A frame whose ring
edge 2 comes at least six ring edges after the held sample edge is therefore taken, and an
earlier one is refused. The spacing of 16 ring cycles above holds between frames that meet
no core reset. The node accepts its next frame no
earlier than 14 ``clk_ring`` edges after this one. These edges are exact in simulation. In
silicon a synchronizer flop can miss an edge that falls in its setup and hold window, so each
``clk_core`` edge above can come one edge later.


Registers
=========

Registers are 32 bits at word addresses. Unlisted addresses and unlisted bits read 0, and
so does ERR_CTRL. Writes to unlisted addresses are ignored.
Shadow registers read back the shadow value. Each active register sits at the address of its
shadow register with bit 7 set and reads the value that decisions use. Writes to the active
registers are ignored.

=========  ==================  ==================  ================================================  =====
Address    Name                Access              Bits                                              Reset
=========  ==================  ==================  ================================================  =====
0x00       CAPABILITY          RO                  [7:0] LANES, [15:8] 32 window entries,
                                                   [23:16] 8 queue entries, [31:24] 6 banks
0x01       STATUS              RO                  [5:0] valid window entries, [11:8] queue entries
                                                   used, [12] fmt_flush_req, [13] decision
                                                   running, [14] RESET_SEEN, [19:16] error log
                                                   entries, [20] error log overflow. Fields
                                                   show the state just before the sample edge,
                                                   [5:0] the state one edge earlier.
0x02       TICK_PERIOD         RW                  [15:0] core cycles per angle tick                 234
0x03       SETTLE              RW, shadow          [15:0] ticks                                      0
0x04       HEAD_SWITCH         RW, shadow          [15:0] ticks                                      0
0x05       COMMIT              W, R                write requests the copy, read [0] copy pending
0x06       ERR_POP             RO, read pops       [31] entry valid, [30] overflow, [11:8] cause,
                                                   [7:0] tag
0x07       ERR_CTRL            W                   bit 0 at 1 clears the overflow bit, bit 1 at
                                                   1 clears RESET_SEEN
0x10+k     SEG_START k         RW, shadow          [19:0] D_k (D_0 reads 0 and ignores writes)       0
0x20+k     SEG_BASE k          RW, shadow          [15:0] B_k                                        0
0x30+k     SEG_SLOPE k         RW, shadow          [15:0] S_k, unsigned 4.12                         0
0x83       ACTIVE_SETTLE       RO, active          [15:0] settle of the active set                   0
0x84       ACTIVE_HEAD_SWITCH  RO, active          [15:0] head switch of the active set              0
0x90+k     ACTIVE_START k      RO, active          [19:0] D_k of the active set (0x90 reads 0)       0
0xA0+k     ACTIVE_BASE k       RO, active          [15:0] B_k of the active set                      0
0xB0+k     ACTIVE_SLOPE k      RO, active          [15:0] S_k of the active set                      0
=========  ==================  ==================  ================================================  =====

COMMIT copies the whole shadow set (D, B, S, settle and head switch) into the active set at
the first ``clk_core`` edge at which no decision is running, and no decision starts at that
edge. A decision therefore always uses one complete set. The shadow set, the active set and
TICK_PERIOD are reset by the core reset, so firmware must load the curve again after every
core reset. With the reset values every seek time is 0.

RESET_SEEN (STATUS bit 14, from release 1.2) is set at every edge of a core reset and reads 1
after it, including after the first reset at power-up. A ring reset leaves it as it is. Only
a write of ERR_CTRL with bit 1 at 1 clears it, at the edge that carries out the write. From
releases 1.3, 2.1 and 3.2 a write that meets a core reset is held and carried out at the
first edge after the reset, so a clear and a reset at one edge leave the bit at 0 after the
reset, as does a clear carried out at the first edge after a reset. Earlier releases drop
that write and leave the bit set. A clear that is
refused, or lost in a ring reset, leaves the bit as it was, and firmware then at most
repeats work. Scan shifting loads the bit like any flop, and the core reset after a test sets it. A read
of STATUS does not clear the bit, because that read could itself be
refused or lost.

Firmware reads a consistent dump of the active set (its 50 registers, ACTIVE_SETTLE,
ACTIVE_HEAD_SWITCH and the three groups of 16) as follows. It sends one frame at a time and
sends the next only once the last has come back served, repeating a refused frame until it
is. It writes ERR_CTRL with bit 1 at 1, reads the 50 registers and then reads STATUS. If a
frame of the sequence is lost, or RESET_SEEN reads 1, firmware starts again from the clear,
because a core reset may have torn the dump. If RESET_SEEN reads 0, no edge of a core reset
came between the edge that carried out the clear and the edge that sampled STATUS, and every
read of the dump was sampled in that interval, so the dump is one set, provided no COMMIT was
written during it. A reset between the clear and the first read, or between the last read
and STATUS, also makes firmware repeat a dump that was in fact whole.

The copy edge is the first ``clk_core`` edge after the one that carries out the COMMIT write
at which no decision is running. A decision runs at edges 1 to I + 10 counted from its start
(section Decisions and dispatch), and one may start at the edge that carries out the write.
The copy therefore comes at the next edge, or at edge I + 11 of the decision that is running
(the edge after ``disp_valid`` rose), and never more than I + 11 edges after the write.
COMMIT reads 1 from the edge after the write up to and including the copy edge.

A read of an active register returns the set as it was held just before the edge where the
node samples it. Sampled up to and including the copy edge it returns the set from before the
copy, because the holding register and the active set load at the same edge, and sampled
after the copy edge it returns the new set. Over the ring, the order in which the node serves
the two frames decides which case applies. The next frame is accepted no earlier than 14 ring
edges after the COMMIT frame, and its read is sampled four core edges after that, so at
least 10 ring periods (400 ns) after the ring edge that ends the write. That is 46.0 core
periods, so at least 45 core edges in simulation at any period near 8.696 ns (a coincident
edge does not count as after) and 44 in silicon. After a ring reset the bound is shorter
but still enough. A write carried out before the reset stays, the reset lasts at least
200 ns (section Resets), and the next frame's read is sampled at least two ring periods and
four core edges after the reset ends, so at least 315 ns or 36 core edges after the write. The copy comes at
most I + 11 edges after the write (27 at two lanes, 22 at three, 19 at four), so a read
served after the COMMIT frame always returns the new set and reads COMMIT as 0, and a read
served before it returns the old set. A pending copy and a read at the copy edge therefore
cannot be produced over the ring. Their outcomes above follow from the RTL and are given for
completeness, and the bench measures the margin instead (the closest read it produces comes
45 edges after a copy). Firmware confirms a COMMIT by reading the active set back. A
port-level observer sees which frame was served first but not the sampling edges themselves.
In RTL simulation, with edges taken at the block's pins, the rules in section Register ring
give them exactly. On a netlist the insertion delay of ``clk_core`` moves each of them by up
to one edge.


Error log
=========

The log keeps eight entries (cause and tag) in arrival order and has an overflow bit. The
cause-4 entries of one link reset are logged oldest command first. Their order against a
cause-1 event is free.

=====  ===================================  =============================
Cause  Event                                Tag field
=====  ===================================  =============================
1      zero-length command rejected         command tag
2      short sector                         command tag
3      long sector                          command tag
4      command discarded by a link reset    command tag
5      not used                             \-
=====  ===================================  =============================

Cause 5 is never logged from releases 1.3, 2.1 and 3.2 on. Earlier releases log it for a
ring write dropped by a core reset, with the register address as its tag.

A read of ERR_POP returns the oldest entry and removes it, or returns 0 in bit 31 when the
log is empty. Bit 30 shows the overflow bit on every read, also of an empty log. When the
log is full, a new event sets the overflow bit and is lost.


Where requests meet
===================

=====================================  ========================================================
Place                                  Outcome
=====================================  ========================================================
descriptor SRAM, intake write and      The dispatch read wins, and the held command is filed at
dispatch read at one edge              a later edge.
slot reuse after dispatch              The winner's slot is free after edge I + 9 and can be
                                       filed from edge I + 10 on, after the read has sampled
                                       it.
command filed at a decision's start    It takes part, because it is valid after edge 0. A
edge                                   command filed from edge 1 on waits for the next
                                       decision.
bank ownership                         A bank is written only by the formatter until its
                                       sector closes and then read only by the frame builder
                                       until it is empty, so the two never meet on one bank.
FIFO full                              The frame builder waits, and the bank keeps its words.
FIFO empty                             It cannot occur inside a frame, because a frame is
                                       requested only when all of its words are in the FIFO.
ring write against COMMIT              A write is acknowledged only after a pending copy. A
                                       write to COMMIT while a copy is pending waits for that
                                       copy and then requests another.
COMMIT against a decision              The copy waits for the first edge with no decision
                                       running, and no decision starts at that edge.
read of the active set against a       A read sampled while the copy is pending returns the
pending COMMIT copy                    set from before the copy. Over the ring this cannot
                                       occur, even after a ring reset (section Registers).
                                       A read served before the COMMIT frame returns the old
                                       set.
read of the active set at the COMMIT   The holding register and the active set load at the
copy edge                              same edge, so the read returns the old set. Over the
                                       ring this cannot occur either.
read of the active set after the       It returns the new set. Every read served after the
COMMIT copy                            COMMIT frame is sampled after the copy edge.
ring write against a core reset        From releases 1.3, 2.1 and 3.2 a write not yet
                                       carried out at the first edge of the reset is held
                                       and carried out at the first edge after it. Its frame
                                       has left served with hop 0, and nothing is logged.
                                       Earlier releases acknowledge it without effect, drop
                                       it and log one cause-5 entry after the reset.
ring read against a core reset         From release 1.2 it is held until the reset ends and
                                       sampled at the first edge after it, so it never
                                       returns a value sampled in reset. It is served with
                                       that value if the edge comes before ring edge 5 of its
                                       frame (section Register ring), and refused otherwise.
                                       Release 1.1 acknowledged it at once and returned 0.
frames after a held read or write      While a read or write is held and until its
                                       handshake has completed, every frame for this node
                                       finds the handshake busy and is refused. A write in
                                       such a frame is neither carried out nor logged, so
                                       firmware repeats it. During a long core reset the
                                       first frame for this node is held and every later
                                       frame of the reset is refused. Writes are held from
                                       releases 1.3, 2.1 and 3.2, and earlier releases take
                                       and drop them until the first read.
ERR_CTRL clear of RESET_SEEN and a     From releases 1.3, 2.1 and 3.2 the write is held and
core reset at one edge                 carried out at the first edge after the reset, before
                                       any later frame is served, so the bit reads 0 after
                                       the reset. Earlier releases drop it and leave the bit
                                       set. A clear carried out at the edge before the first
                                       edge of the reset is followed by the reset, which sets
                                       the bit again.
ERR_CTRL clear against a ring reset    A clear lost in the ring pipeline or not yet carried
                                       out is not carried out, and the bit is unchanged. One
                                       already carried out stays, as for any ring write.
ERR_POP read against a core reset      A held ERR_POP read is sampled at the first edge after
                                       the reset, when the log is empty, so it returns bit 31
                                       at 0 and removes nothing, even if it is then refused.
read of the active set against a       A read sampled before the first edge of the reset
core reset                             returns the active set, even when its acknowledge
                                       reaches the ring during the reset, because only the
                                       ring reset clears the holding register and the core
                                       side of the handshake. A read that meets the reset is
                                       held as above, and one sampled after the reset
                                       returns 0 until the next COMMIT. A dump torn by the
                                       reset is shown by RESET_SEEN (section Registers).
                                       In simulation the first edge of the reset is
                                       the third rising ``clk_core`` edge after
                                       ``rst_core_n`` falls, and the last is the second after
                                       it rises. Both seek sets are cleared at every edge of
                                       the reset, so a reset of a single edge, far below the
                                       100 ns minimum that the rest of the core needs,
                                       still leaves them at 0.
ring access against a ring reset       Frames in the ring pipeline are lost. A write not yet
                                       carried out in the core is dropped and not logged,
                                       and one already carried out stays.
ring access against a link reset       There is no interaction.
ERR_POP read against a ring reset      An entry removed by a read whose frame is then lost in
                                       the ring reset is lost.
log full                               A new event sets the overflow bit and is lost, unless
                                       an ERR_POP read removes an entry at the same edge, in
                                       which case the event is stored.
overflow event and ERR_CTRL clear at   The overflow bit stays set.
one edge
two error sources at one edge          The scheduler (causes 1 and 4) goes first, then the
                                       sector stage (2 and 3). A source
                                       holds its event until the log accepts it and holds off
                                       its own port meanwhile, so no event is lost before the
                                       log is full.
link reset against a command just      A command whose last word was taken at a ``clk_link``
delivered                              edge counts as delivered if a rising edge of
                                       ``clk_core`` comes after that word and before
                                       ``rst_link_n`` falls. Otherwise its consumed
                                       descriptor has not reached the core side, and it is
                                       discarded and logged with cause 4 like a command with
                                       words in the FIFO. In silicon, edges within the
                                       synchronizer flops' setup and hold window of either
                                       event can resolve either way.
=====================================  ========================================================


Resets
======

Each domain has its own raw reset. It is synchronized by two flops and used as a synchronous
reset, so a domain is in reset at every edge at which its synchronized reset is 1. That
begins two or three edges after the raw input falls and ends two or three edges after it
rises. At every edge of a domain's reset, the ready and valid outputs of its ports are 0, so
no port completes a transfer while the logic behind it is in reset. A transfer at the first
edge after the reset ends is taken normally, except that ``fmt_ready`` rises at the second
edge after a core reset.

======================  ====================================================================
Port                    During the reset of its domain
======================  ====================================================================
cmd_ready               0
disp_valid              0
fmt_ready               0
fmt_flush_req           1
link_tx_valid           0, also link_tx_last and link_tx_abort
link_conn_req           0
ring_out_data, _frame   0
servo, cmd, fmt inputs  ignored
ring inputs             ignored, and arriving frames are lost
======================  ====================================================================

Ready and valid outputs have these values at every edge of the reset, the other outputs from
its second edge on.

**Core reset alone.** The window, queue, banks, frame builder, seek tables, TICK_PERIOD,
tracker and error log return to their reset values, and the FIFO and its frame descriptors
are emptied on both sides. The link side reads nothing more from the FIFO but stays out of
reset. A frame on the link ends at once with one extra word (data 0) carrying
``link_tx_last`` and ``link_tx_abort``. A word already offered stays until it is taken and
the extra word follows it, unless that word already carried ``link_tx_last``, in which case
the frame simply ends. If ``link_conn_req`` is high and not yet granted, it stays high until
``link_conn_ack``, and the frame is then the single extra word. The core side of the ring
handshake runs on. From release 1.2 it holds a read until the reset ends, so that no read
value is sampled in reset, and from releases 1.3, 2.1 and 3.2 it holds a write in the same
way and carries it out at the first edge after the reset. Earlier releases acknowledge a
write at once and drop it. A read
sampled before the first edge of the reset can still be served during it. After the reset the flush handshake below runs before any decision.

**Link reset alone.** ``link_tx`` and the FIFO's link side reset, and the FIFO is emptied on
both sides. ``link_conn_req`` and ``link_tx_valid`` fall at the first edge of the reset,
because the port layer resets with its clock domain. The core side discards every command
that has a word in the FIFO or in the frame being written, logs each one with cause 4, drops
their remaining sectors from the banks and from the formatter, and goes on with the next
command from its first word. A discarded command stays in the queue, marked discarded, until
its remaining sectors have arrived and been dropped. The scheduler and the window are not
affected.

The discarded commands are always the oldest ones in the queue, up to the one whose frame is
being written or was staged last. A frame is being written from the moment the frame builder
turns to its bank, even while the FIFO has no room for its first word. The frame builder
turns to a closed sector's bank at the second ``clk_core`` edge after its ``fmt_last``, or at
the edge after it staged the previous bank's last frame if that is later. The state after
the second ``clk_core`` edge after ``rst_link_n`` falls decides. A frame whose last word was
taken at a ``clk_link`` edge counts as still in the FIFO unless a rising ``clk_core`` edge
comes after that word and before ``rst_link_n`` falls, as for a command just delivered. A
command is never discarded if the sector of its next frame had not closed when
``rst_link_n`` fell, or if that frame lies more than 256 words or more than four frames
behind the word on the link. Such a command waits in the banks, and its frames not yet
taken are sent after the reset. For example, if the port layer holds off the grant after A
and B (one sector each) have closed their sectors, the FIFO fills with A's first 256 words
and A's third frame is being written, so A is discarded and B goes out whole.

**Ring reset alone.** The ring pipeline and both sides of the ring handshake reset.
``ring_out_data`` and ``ring_out_frame`` are 0 from the second edge of the reset. Frames in
the pipeline are lost, and a frame that has started to leave the node goes on with 0 in its
remaining bytes. The core's
registers are unchanged, and a ring write not yet carried out in the core is dropped and not
logged.

**Resets together.** Each domain does what its own reset does. Where two rules meet, the
domain that drives the port decides, so with core and link in reset together no abort word
is sent, and with core and ring in reset together a write not yet carried out is dropped
and not logged, as in a ring reset alone.

Minimum lengths
---------------

A raw reset must reach every domain that it clears and be applied there for at least one
edge, and all of its synchronized copies must be in reset together so that both sides of
every crossing are cleared at once. Each copy asserts at most three periods of its clock
after the raw fall (one edge may be missed, then two flops), so a low time of four periods
of the slowest clock reached is enough. The Gray pointers and the ring handshake's request
and acknowledge are reset by these copies, and the two-flop synchronizers that carry them,
which have no reset, follow within two edges. Every pipeline in the block has its control
state reset, so one applied edge clears it. The clocks must run at their nominal rates
during a reset.

============  =================================================  ==========  =========
Reset         Domains reached                                    Needed      Minimum
============  =================================================  ==========  =========
rst_core_n    core (8.695 ns), FIFO link side (6.666 ns)         4 x 8.695   100 ns
                                                                 = 34.8 ns
rst_link_n    link (6.666 ns), FIFO core side (8.695 ns)         34.8 ns     100 ns
rst_ring_n    ring (40 ns), core side of the ring handshake      4 x 40      200 ns
              (8.695 ns)                                         = 160 ns
============  =================================================  ==========  =========

The core copy of the ring reset comes straight from ``rst_ring_n`` and is in reset within
about 35 ns (four core periods), before the ring side changes its request or held fields (at least 80 ns), so a
ring write is either carried out whole before the reset or not at all.

Formatter flush
---------------

After a core reset the queue no longer knows the commands that the formatter still holds,
so their sectors would be taken as the data of the next dispatched command. The formatter
must therefore cancel them.

``fmt_flush_req`` is 1 during the core reset and after it until the first edge at which
``fmt_flush_ack`` is sampled 1, where it falls. While it is 1 after the reset, ``fmt_ready``
is 1 from the second edge on and every formatter word is taken and dropped, commands are
still taken into the window, and no decision starts. The formatter raises ``fmt_flush_ack``
once it has cancelled every command it holds, and lowers it after it sees ``fmt_flush_req``
at 0. An acknowledge still at 1 when a later core reset ends would end that flush at once,
so the formatter must lower it within 100 ns, the shortest core reset. STATUS bit 12 shows
the request.
