=======================
Tokay-RPO design review
=======================

Each fault below was shown by working a concrete case step by step through the plan before
design work began, and the plan was fixed for every one of them. DR-13 to DR-16 were shown
the same way in the refined plan, and their fixes are part of the Tokay-RPO interface
specification. Bench runs are the plusargs entries of design.json (test=NAME), and a run
can name several tests.

.. list-table::
   :header-rows: 1
   :widths: 6 8 36 30 20

   * - Id
     - Severity
     - Failing case
     - Fix, or reason for none
     - Covered by
   * - DR-1
     - high
     - Command A (slot 3, tag 0x21, four sectors) is dispatched and slot 3 is refilled at
       once. With the dispatch port always ready some 32 commands leave within 600 cycles,
       long before A's first frame, and nothing still holds A's tag or length, so A's
       frames carry the wrong tag.
     - A queue of eight dispatched commands (tag, length, state) in ``sched_ctrl``, and no
       dispatch while it is full.
     - bench run ordering, with 32 queued multi-sector commands, every frame's
       tag, word count and order checked against the reference model
   * - DR-2
     - high
     - At four lanes the winner register loaded at edge 17, the descriptor SRAM sampled it
       at 18 and its capture flops loaded at 19, one cycle over the bound. The SRAM also sat
       on the north edge, about 1.7 mm from the dispatch pins.
     - ``u_desc`` moved to the south edge beside ``min_reduce``, addressed straight from
       the winner register, with its capture flops as the dispatch register. The edge table
       sums to 10 + ceil(32/LANES).
     - bench run decision (``FIGURE decision_cycles``), and placed timing of the
       winner-to-address and capture-to-``disp_data`` paths (signoff-full1, all modes met)
   * - DR-3
     - high
     - A decision made right after each dispatch handshake waits in ``disp_data`` through
       the previous command's service. Command C, posted during A's service and starting
       where A ends, then loses to B, which costs three quarters of a revolution more.
     - A decision starts on the formatter's ``disp_req``, and the bound is counted from
       that request.
     - bench run ordering, in which a command posted during another's
       service must win the next decision, checked against the model
   * - DR-4
     - high
     - The window kept only the start track, so a 600-sector command ending on another
       track gave the next decision the wrong reference. A sector pitch rounded to eighths
       of a tick put a sequential command 20 ticks off, so a command starting where the
       last one ended was predicted to wait almost a revolution.
     - A command lies on one track and firmware gives its exact end angle. The descriptor
       carries cylinder, head, start and end angle, length (1 to 255) and tag, and length 0
       is rejected and logged.
     - bench run ordering, with sequential commands with zero wait and a rejected
       length-0 command, against the model
   * - DR-5
     - medium
     - A seek-curve update takes many ring frames and spans many decisions, and each
       register crossed into the core on its own, so a decision could use a new D_5 with
       the old B_5 and S_5.
     - Ring writes go to a shadow set, and COMMIT copies the whole set between decisions.
     - bench run curve, which rewrites the curve during traffic, with every
       decision checked against the whole old or the whole new curve
   * - DR-6
     - high
     - A's sector ends with ``fmt_last`` at word 300. Bank 0 never completes, banks 1 to 5
       fill, and ``fmt_ready`` stays low until a core reset. A sector of 513 words shifts
       every later command by one word.
     - ``fmt_last`` marks every sector's end. A short or long sector is closed at
       ``fmt_last``, extra words are dropped, its last frame ends with ``link_tx_abort``,
       and tag and cause go into an eight-entry error log with an overflow bit.
     - bench run sectors, with a short and a long sector in mid-stream, followed
       by a command whose data must arrive intact
   * - DR-7
     - high
     - The FIFO holds A's last frame, which is on the link, and B's first frame. A link
       reset empties both, and the core goes on with B from word 128, so the host gets B
       without its first 1 KiB and nothing is logged.
     - A link reset discards and logs every command with a word in the FIFO or in the
       frame being written.
     - bench run link_reset, with a link reset at each word across a command
       boundary, with the log and the next command checked
   * - DR-8
     - medium
     - The core controller's mux followed the raw ``scan_en``, so a tester raising it
       40 ns after the fall cut the second core pulse into a runt. Two independent capture
       enables also let one pattern pulse both domains across untimed crossings.
     - The mux returns to ``clk_scan`` only once the controller shows its gate closed, the
       shortest capture window is specified (12 functional periods), and a decoded two-bit
       field lets at most one domain pulse.
     - controller simulation (tools/sim/occ.sh, passing on eight seeds) at the shortest capture window and with
       ``scan_en`` raised early, reporting the pulse widths
   * - DR-9
     - medium
     - A core reset cleared the ring handshake's holding register and acknowledge at one
       edge while the ring's synchronized acknowledge still read 1, so the ring sampled
       changing bits. A write pending across the reset was carried out or not depending on
       the cycle.
     - The core side of the handshake is cleared only by the ring reset and returns to
       idle through the handshake. From releases 1.3, 2.1 and 3.2 a write that meets a core
       reset is held and carried out after it (DR-33), where earlier releases drop and log
       it. The outcome of every phase is specified.
     - bench run ring_reset, with a core reset in each cycle of a ring write and
       of a ring status read
   * - DR-10
     - high
     - The farthest ``clk_core`` sink is about 2.7 mm of wire from the pin. At 0.5 ns/mm,
       with a leaf gate and a leaf buffer, the tree alone takes 2.07 ns, and the
       controller's two cells add 0.52 to 0.58 ns, so insertion reaches about 2.6 ns, or
       2.75 ns with the late derate, against 2.7 ns.
     - Trunk and top two levels on Metal4 and Metal5 at double width and spacing (about
       0.2 ns/mm), entry clock gates as the last cell before their flops, and a budget of
       0.6 + 1.8 + 0.3 ns.
     - clock tree on the first placement, with insertion and skew measured per sink group
       by the project's own script (scripts/clock_insertion.tcl on the signoff-full1 layout:
       1.80 ns and 0.53 ns on ``clk_core``)
   * - DR-11
     - medium
     - With the compares and segment muxes in each lane, 4 x 864 seek-table bits leave the
       table, and a cut across the scheduler area carries about 2,500 wires, 61% of its
       vertical tracks, before local nets.
     - Each lane's segment lookup sits inside ``seek_table``, so a lane sends its distance
       and receives about 55 bits.
     - congestion map of the first global route (run first-route)
   * - DR-12
     - low
     - The plan left 0.9 ns for the FIFO's port B read at 150 MHz without 5% OCV on the
       macro's 5.3 ns and a scan flop's setup, which leave about 0.5 ns.
     - Capture flops at the pins, and port B's clock pin on an early branch using up to
       0.3 ns of the skew budget.
     - slow-corner setup of the port B reads after the clock tree (signoff-full1, met)
   * - DR-13
     - high
     - The formatter holds A (tag 0x10, three sectors) and has returned one sector when the
       core is reset. The queue is now empty, so A's two remaining sectors are taken as the
       data of the next dispatched command C, and C's frames carry A's data.
     - After a core reset ``fmt_flush_req`` stays 1 until ``fmt_flush_ack``. Meanwhile
       ``fmt_ready`` is 1, every formatter word is dropped and no decision starts.
     - bench run core_reset, with a core reset while the formatter holds commands,
       with the flush and the next command's data checked
   * - DR-14
     - high
     - A link reset discards A (four sectors) after its first sector. If A's queue entry
       were released at once, the formatter pointer would move to B and A's three
       remaining sectors would be stored and sent as B's.
     - A discarded command stays in the queue, marked discarded, until its remaining
       sectors have arrived and been dropped.
     - bench run link_reset, with a multi-sector command cut after its first
       sector
   * - DR-15
     - medium
     - A core reset comes while ``link_conn_req`` is high and not yet granted. Dropping the
       request breaks the rule that it stays up until ``link_conn_ack``, and a grant that
       crosses the drop leaves the port layer with an open connection and no frame.
     - The request stays up until the grant, and the frame is then one zero word with
       ``link_tx_last`` and ``link_tx_abort``.
     - bench run core_reset, with the core reset in each cycle of a pending
       request
   * - DR-16
     - medium
     - "In flight" was not defined. If it lasted until A's last frame was delivered, a link
       stalled for 2 ms after A's last sector leaves the reference at A's end angle while
       the disk turns about 980 ticks on (7,200 rpm), so the decision picks a command whose
       start has just passed, which costs almost a revolution.
     - A command is in flight until the ``fmt_last`` of its last sector. After that the
       reference is the tracker's position.
     - bench run ordering, with a stalled link after the last sector, with the next
       decision checked against the model
   * - DR-17
     - medium
     - Node N's handshake is still busy when a write for it arrives, and N forwards the
       frame as it came (served 0, hop 0). Node N+1 reads that as its own frame, carries
       the write out on its registers and marks it served, so firmware never repeats it.
     - A refused frame leaves with served 1 and hop 63, which no serving node produces,
       so later nodes pass it on and firmware sees the refusal. A read acknowledged too
       late is refused the same way.
     - bench run curve, with a ring frame sent while the handshake is busy
   * - DR-18
     - medium
     - ``fmt_ready``, ``disp_valid``, ``link_tx_valid`` and ``link_conn_req`` are
       registered, so at the first edge with the synchronized reset at 1 they still show
       their old value, and a word or a command is taken at that edge and then lost.
     - Each of them is held at 0 by its domain's synchronized reset as well.
     - the reset checks of every bench run, which watch each handshake output during its domain's
       reset
   * - DR-19
     - medium
     - The specification had every link output at 0 while the FIFO's link side is in reset,
       but a core reset puts that side in reset too, and DR-15 needs the pending request and
       the abort word to go out during it.
     - Only the link reset forces the link outputs to 0. A core reset stops the FIFO reads
       and ends the frame as DR-15 says.
     - bench run core_reset, with a core reset during a link transfer
   * - DR-20
     - low
     - A's last word is taken by the port layer two core cycles before a link reset. The
       consumed descriptor has not yet crossed to the core side, so A is counted as
       discarded and logged with cause 4 although the host has it.
     - None in the logic, because the crossing needs that time. The specification gives
       the outcome exactly: A counts as delivered only if a ``clk_core`` edge comes between
       its last word and the fall of ``rst_link_n``, and is otherwise discarded and logged
       with cause 4. Firmware treats a cause-4 entry for a fully received command as void.
     - bench run link_reset, which lets the reset fall at 16 offsets spread over 1.6 core
       periods after a command's last word and checks each outcome, and every other link
       reset of the bench by the same rule
   * - DR-21
     - low
     - Chain 7 holds the ring flops, which shift on ``clk_ring``, yet ``scan_in[7]`` and
       ``scan_out[7]`` were listed on ``clk_scan``.
     - Chain 7's ports are timed on ``clk_ring``, and the tester pulses ``clk_ring`` during
       shift.
     - shift-mode timing at sign-off, and the scan flush of chain 7 on the final netlist
   * - DR-22
     - medium
     - A reset empties the data FIFO but leaves a frame descriptor, so the link side asks
       for a connection for a frame that has no data.
     - The descriptor queue is emptied together with the data FIFO by either reset.
     - bench run reset_sweep, with link and core resets over every cycle of a frame handover

Active-set read-back (ECO 1)
============================

The read-back change of release 1.1 (specification, section Active-set read-back) was reviewed
the same way, with only the requirements and the change's specification, and its cases were
worked step by step. The fixes are in the interface specification, sections Registers and
Where requests meet. Bench runs are those of the ECO's design file, eco/design.json.

.. list-table::
   :header-rows: 1
   :widths: 6 8 36 30 20

   * - Id
     - Severity
     - Failing case
     - Fix, or reason for none
     - Covered by
   * - DR-23
     - high
     - The COMMIT write is carried out just before a ring reset, a decision holds the copy
       off for 19 edges at four lanes, and a read is sent in the first cycle after a ring
       reset one ring edge long. It is sampled 18 or 19 edges after the write and sees the
       pending copy, so the claim that a pending copy is never seen over the ring fails.
     - The ring reset lasts at least 200 ns (section Resets of the interface
       specification), so the next read is sampled at least 315 ns, 36 core edges, after
       a write carried out before the reset, against at most 27 for the copy. The bound and
       its derivation are now stated. A shorter ring reset is outside the specification.
     - derivation in section Registers; bench run ring_reset covers accesses after a ring
       reset of the minimum length, but no read of the active set is sent there
   * - DR-24
     - high
     - A core reset falls inside a 50-read dump of the active set. Reads before it return
       the curve and reads after it return 0, and 0 is a valid curve value, so firmware
       logs a torn dump as good. A read during the reset is acknowledged although the logic
       behind it is in reset.
     - None in the logic: the ring node is frozen release 1.0 logic and acknowledges an
       access that meets a core reset without effect (section Where requests meet), so that
       the ring never stalls on the core. Firmware drives the core reset itself and must
       discard a dump during which it reset the core. Stated as a limit in the integration
       notes.
     - bench run curve,readback, core-reset sweep over every edge around a read
   * - DR-25
     - high
     - The outcomes for a read while the copy is pending and at the copy edge cannot be
       produced from the ports, so they are promises that no port test can check.
     - The rows now say that these cases cannot be produced over the ring, give the outcome
       as it follows from the RTL, and the bench measures the margin instead. There is no
       RTL assertion, because the bench also runs on the netlists, where the internal
       names differ.
     - bench run curve,readback: COMMIT sweep of 54 points, closest read 45 edges after the
       copy
   * - DR-26
     - medium
     - A read is sampled two edges before a core reset and its acknowledge reaches the ring
       during the reset. If the reset cleared the holding register, the ring would get 0,
       which the rows did not say.
     - Only the ring reset clears the holding register and the core side of the handshake,
       so such a read returns the active set. Now stated in the row for a read against a
       core reset.
     - bench run curve,readback, core-reset sweep from 15 edges before the read's sampling
       edge
   * - DR-27
     - medium
     - With a simulated core period of 8.696 ns, 16 of 8,696 phases give a gap of 45 edges
       between a write and the next read, so a check written to "at least 46" fails on a
       legal run. Coincident edges and netlist insertion delay were not covered.
     - The bound is now at least 45 in simulation and 44 in silicon, a coincident edge
       does not count as after, and the exact edge rules hold for RTL simulation at the
       block's pins, with one edge of tolerance on a netlist.
     - bench run curve,readback, whose sweep computes each edge from the ports and was
       checked against the internal edges in a scratch copy (86 of 86 equal)
   * - DR-28
     - medium
     - The change gave no cost, no ECO targets and no timing of the lane lookups, which the
       same active flops feed.
     - The specification now gives the ECO's cost and bounds, and the ECO's sign-off
       configuration holds them as goals with the headroom aims. The lane lookups keep
       their release 1.0 cells and nets, which the ECO holds.
     - sign-off of signoff/tokay_rpo_eco1.toml (goals, frozen, slack)
   * - DR-29
     - medium
     - The bench clears the seek sets with a core reset of one edge, below the 100 ns
       minimum, and promises that outcome.
     - Kept, and stated as a property of the seek table only: its sets are cleared at every
       edge of the core reset, so a reset of any length clears them. The minimum still
       applies to the core as a whole. The one-edge case is the only one that shows the
       reset copying a shadow field into the active set (mutant 98 of the ECO's draw).
     - bench run curve,readback, one-edge reset and full-curve reset at the minimum length
   * - DR-30
     - low
     - A write decode that ignored bit 7 would write the shadow set through the active
       addresses and pass a bench that checks only the active set.
     - Already covered: the bench reads the whole shadow set back after the writes to the
       active addresses, and a copy with the shadow base decoded without bit 7 failed it.
       Whether a read of 0x86 leaves the error log alone is not checked.
     - bench run curve,readback
   * - DR-31
     - low
     - "As it stands at that edge", "returns its reset value 0" and "22 at three lanes"
       were loose or incomplete.
     - Reworded: as held just before that edge, 0 until the next COMMIT, and the copy bound
       at two, three and four lanes.
     - none needed

Release 1.2 change
==================

The held ring read and RESET_SEEN were reviewed from the requirements and the change's own
specification alone. The reviewer worked a read at each edge from five before to five after a
core reset of the minimum length, a late acknowledge after a refusal and the next frame, the
clear and a core reset at one edge, a ring reset with a clear in flight, and a dump torn at
each of its reads. Cases that the specification already gave exactly and correctly are not
listed. Bench run held_reads,decision is the release 1.2 run of eco/design2.json.

.. list-table::
   :header-rows: 1
   :widths: 6 8 36 30 20

   * - Id
     - Severity
     - Failing case
     - Fix, or reason for none
     - Covered by
   * - DR-32
     - high
     - The rule "served if that edge comes before ring edge 5" was read as ring edge 5
       setting the served bit, which two synchronizer flops could not meet for a read
       sampled at the 13th core edge.
     - The rule was right and is now derived in section Register ring: the first
       synchronizer flop catches the acknowledge at ring edge 5, the second shows it at
       ring edge 6, and the control byte leaves at ring edge 7.
     - bench run held_reads,decision, every core edge around a reset of the minimum length, served
       and refused outcomes predicted from the port edges
   * - DR-33
     - high
     - A write that meets a core reset is still acknowledged during the reset, so the ring
       port completes a transfer while the logic behind it is in reset.
     - Fixed in releases 1.3, 2.1 and 3.2, which are new layouts. The core side holds the
       write through the reset and carries it out at the first edge after it, so a write
       whose frame left served takes effect after the reset. The handshake stays busy
       meanwhile, so later frames for the node are refused and repeated. Nothing is dropped
       or logged, and cause 5 is not used. Releases 1.2, 2.0, 3.0 and 3.1 keep the release
       1.1 outcome (dropped and logged with cause 5).
     - the bench's test of a ring write in a core reset (held, carried out after the reset,
       nothing logged)
   * - DR-34
     - high
     - The gates listed for the RESET_SEEN next state (two NAND2, an O21AI, a NOR2 and an
       inverter) gave ``core_rst | ~(reset_seen & ~clear)``, which toggles the bit outside
       reset.
     - Mapped again before any layout run: a NAND3, an O21AI and a NAND2 give
       ``core_rst | (reset_seen & ~clear)``, and the cost estimate fell from 9 spare cells
       to 7. eco/spare_map.py now compares the mapped netlist with the resynthesized one
       before layout, which would have shown the fault.
     - eco/spare_map.py compare, and the sign-off's equiv check of the ECO netlist
   * - DR-35
     - high
     - The dump rule let firmware send frames ahead and repeat refused ones later, so a
       clear refused behind a held read could be carried out after a reset while the
       reads sent before it had returned the old set, and STATUS then read 0.
     - The rule now sends one frame at a time, each only once the last came back served,
       and starts again from the clear when a frame is lost.
     - bench run held_reads,decision, dump torn at each of its 50 reads
   * - DR-36
     - medium
     - It was not said when ``access`` falls, so a read sampled before the reset could look
       held and return 0.
     - The specification now says that ``access`` falls at the edge that samples a read.
     - bench run held_reads,decision, reads sampled before the first reset edge
   * - DR-37
     - medium
     - "Until its handshake has completed" gave no edge at which the node takes frames
       again after a held read.
     - Section Register ring now gives it: a frame whose ring edge 2 comes at least six
       ring edges after the held sample edge is taken. That bound is derived from the RTL.
       From the bench in the team's simulator (DR-88) the held-read test checks it: in the
       sweep ring edge 5 after the sample edge is refused and 6 is served.
     - bench run held_reads,decision, frames after a held read; a ring node freed one edge
       late fails it (run bench-simulators)
   * - DR-38
     - medium
     - A refused or lost clear was said to leave the bit "set", where it leaves it as it
       was, and the coincident edge with a ring reset was not given.
     - Reworded, and the clear follows the rule of any ring write against a ring reset.
     - bench run held_reads,decision, clear lost in a ring reset
   * - DR-39
     - medium
     - If the RESET_SEEN flop's clock leaf were behind a clock gate, a reset edge could be
       missed.
     - The leaf is taken only from the ungated branch that clocks the ring node's
       core-side flops, which the specification now says.
     - eco/spare_map.py (the leaf's root must be that of ``u_ring.access``), clock check of
       the sign-off
   * - DR-40
     - medium
     - The random-pattern register compares were read as a copy of the sign-off's
       equivalence check.
     - They stay as mapping aids, named so in the specification. The proof is the
       sign-off's equiv check.
     - none needed
   * - DR-41
     - low
     - A held ERR_POP read that is then refused could seem to remove an entry.
     - Now in Where requests meet: it is sampled after the reset with the log empty, so it
       removes nothing.
     - bench run held_reads,decision
   * - DR-42
     - low
     - The STATUS bit's multiplexer seemed to force holding bit 14 during a hold.
     - It cannot, because the STATUS select holds ``~core_rst``, which the specification
       now says.
     - eco/spare_map.py compare, equiv check
   * - DR-43
     - low
     - Loose words: "completes no read while in reset", "the first three changes", "stays
       set", a dump being one set with a COMMIT written during it, and the data bytes of a
       refused held read.
     - Reworded, and the COMMIT condition and unchanged data bytes added.
     - none needed
   * - DR-44
     - low
     - The first reset edge is given as two or three edges after the fall in section Resets
       and as the third in simulation elsewhere.
     - Not changed: the first is the silicon range and the second the simulation case.
     - none needed


Compact derivative
==================

The compact derivative of release 2.0 was reviewed from the requirements and the
specification's section Compact derivative alone. The reviewer worked every pin of each edge
with its pitch, the bank mux's track demand against the tracks through the channels and the
spine, clock insertion to the farthest SRAM clock pin, the drop at the densest region, and the
seek-lookup and bank read paths at the slow corner with the new wire lengths. The trials are
those of run compact-floorplan.

.. list-table::
   :header-rows: 1
   :widths: 6 8 36 30 20

   * - Id
     - Severity
     - Failing case
     - Fix, or reason for none
     - Covered by
   * - DR-45
     - high
     - A bank channel mouth carries about 153 wires against about 150 planned tracks, so
       it has no margin, and the chosen floorplan still read 447 tracks over the planned
       capacity at global route. The reviewer asked for 60 to 65 um channels.
     - Tried and not taken: 65 um channels (trial 3) and 60 um channels with the 220 um spine
       (trial 6) did not lower the overflow (1,785 and 1,290 tracks), and the same floorplan
       read 447 to 1,198 with only the spare groups moved (trial 7). The overflow is against
       the router's planned capacity only, no edge is short of physical tracks, and the
       detailed router closes the layout without a violation. The section now says so, and
       what the pin keep-outs leave of a channel.
     - run compact-floorplan, trials 3, 4, 6 and 7; sign-off routing and drc
   * - DR-46
     - high
     - The requirements set the outline at 56% starting utilization, which a 2.76 mm2 die
       cannot give (3.35 mm2 of core would be needed), yet the section said every other
       limit is the block's.
     - The section now says that the die goal replaces the utilization target for release
       2.0, and the floorplan check holds the placed and final designs to 72% within 1.5
       points. The departure from the requirements is listed as an open item.
     - floorplan check (utilization), README open items
   * - DR-47
     - medium
     - The spine cut counted only 330 wires and left out the address and control wires of
       the second upper pair, resets, the spine's own exchange with the band and the clock
       trunk, and the model did not explain why a 180 um spine overflowed.
     - Recounted at about 400 wires against about 550 planned tracks, and the trials'
       overflow by region is given (mouths of banks 4/5 and 0/1, then the spine).
     - run compact-floorplan, congestion maps
   * - DR-48
     - medium
     - Skew and the other clocks' insertion were not addressed, and the early sinks beside
       the pin could spread ``clk_core`` by about 0.5 ns.
     - The section now gives the tree builder's 0.45 ns bound and the SRAM clock buffers
       that hold it, as in release 1.x, and estimates for ``clk_link``, ``clk_ring`` and
       ``clk_scan``.
     - own clock insertion and skew script on the derivative, sign-off clocks
   * - DR-49
     - medium
     - Rails that end at their rows form stubs fed from one strap, which could take the
       rail drop to four to six times release 1.x's. The voltage of the 3% was not given.
     - The straps start 13.6 um inside the core, so a rail end lies at most 37 um from a
       strap except in the link pocket (61 um). The 3% is of the 1.2 V typical supply. The
       project's strap-end drop on the chosen layout is 5.14 mV (0.43%), macros included.
     - own drop script on the derivative, sign-off grid and ir drop
   * - DR-50
     - medium
     - The section placed no lanes, window or ``min_reduce``, so the seek-lookup path and
       the lanes' legs to ``min_reduce`` had no wire lengths.
     - The band is left to the placer as release 1.x's scheduler area was, with its
       distances given, and a table of the worst path of each class at the slow corner
       against release 1.2 (the seek lookup +0.627 ns against +0.324 ns).
     - make path-report on the derivative and release 1.2; sign-off slack
   * - DR-51
     - medium
     - The section did not say that both patches are applied before synthesis, nor name the
       derivative's sign-off configuration and CI checks.
     - Added.
     - make compact-source; CI (compact-ci)
   * - DR-52
     - low
     - The bank read path had no budget after the capture flop.
     - Given: up to about 1.3 mm to the read mux, in the path table with +4.108 ns.
     - make path-report
   * - DR-53
     - low
     - The port paths were not budgeted, although the port buffers are moved after
       placement.
     - The path table gives the dispatch, servo, command and link ports (the command inputs
       and link outputs are the tightest at +1.65 and +1.64 ns).
     - make path-report; sign-off slack and port budgets
   * - DR-54
     - low
     - The single column's height left out the gaps between its groups, "about 700 um" did
       not follow from the figures, the margins are not exactly 25 um, and release 1.x's
       scheduler width did not add up to its core.
     - Corrected (1,652 um with the gaps, about 740 um, 24.96 and 26.46 um, 861 um).
     - none needed
   * - DR-55
     - low
     - The clock pins stand on adjacent tracks among the test pins, and the 190 south pins
       fill more Metal2 than the router plans with at the foot of the spine.
     - Not changed: the arrangement is release 1.x's, the clocks run straight up the spine
       to their controllers, and the global route shows no overflow at the spine's foot.
     - run compact-floorplan, congestion maps
   * - DR-56
     - low
     - The bank channels hold about 5% of the cells but get no spare group.
     - Not changed: a fix in a channel would route through its crowded mouth, and every
       channel lies within about 200 um of a group in the spine. One group in each channel
       was tried (trial 7) and read more overflow.
     - floorplan check (spares); run compact-floorplan, trial 7

125 MHz grade
=============

The 125 MHz grade of release 3.0 was reviewed from the requirements and the specification's
section "125 MHz grade" alone, as first written, with its table of the release 2.0 layout
under the 8.0 ns constraints. The reviewer worked the ring node's read mux into
``u_ring.holding`` in each mode and corner, the seek lookup and multiply in one cycle with
the decision loop at 21 of 21 cycles, a command input with 3.65 ns and a south output with
4.5 ns inside the block, at-speed capture at 125 MHz with shift at 25 MHz, and hold at the
fast corner after any useful skew. The trials are those of run g125-closure. The answers
give the figures of the chosen layout, trial 6, from run release-3.0.

.. list-table::
   :header-rows: 1
   :widths: 6 8 36 30 20

   * - Id
     - Severity
     - Failing case
     - Fix, or reason for none
     - Covered by
   * - DR-57
     - high
     - The 0.3 ns repair margin was set from a 0.25 ns gap between the flow and sign-off,
       but the section's own figures (-0.224 ns by the path report, -0.258 ns by sign-off)
       show 0.034 ns. If the gap were 0.25 ns, the margin would leave about +0.05 ns.
     - Fixed in the text: the 0.25 ns is between the flow's own final timing (+0.28 ns) and
       sign-off (+0.026 ns) on trial 2, and the path report's scaled extraction stays within
       about 0.03 ns of sign-off. The chosen layout reads +0.712 ns on the path by the path
       report and +0.485 ns worst by sign-off.
     - run g125-closure, trials 2, 4 and 6; run release-3.0
   * - DR-58
     - medium
     - "Every path class must close with the pipeline as it is" is too broad. The ring read
       lies outside the decision loop, and could take a stage, a two-cycle path or useful
       skew.
     - Fixed in the text: only the loop's classes are bound by the 21 cycles. A stage in
       the ring read would move edges that the bench judges (held reads, the copy edge), so
       it stays the last resort, and it was not needed.
     - run g125-closure; bench run held_reads,decision
   * - DR-59
     - medium
     - The fence's position, size and distances to the decoder groups were not given, and it
       might lengthen the lane paths.
     - Fixed in the text: the fence is 100 x 100 um at x 560 to 660, y 1,060 to 1,160 um,
       with the register groups' medians given. Trial 3 measured it before sizing: the ring
       path moved +0.03 ns, the lane classes by placement noise only (-0.08 to +0.13 ns).
       The floorplan check holds the fence's box and its 61 flops (``ring_bus_fence``).
     - run g125-closure, trial 3
   * - DR-60
     - medium
     - Only func and capture at the slow corner were stated for the ring mux; shift and the
       fast-corner hold after upsizing were missing.
     - Fixed in the text: the Result table gives setup and hold of each mode and corner.
       In shift the core registers run at 40 ns (+3.735 ns worst), and fast hold is
       +0.109 ns worst.
     - grade sign-off, slack
   * - DR-61
     - medium
     - Synthesis effort was the only fix for the lane classes, with no fallback and no rule
       for "faster".
     - Fixed in the text: synthesis keeps the build that rates faster by its own layout
       estimate, and a carry-save arrival sum completed in the lane-to-``min_reduce`` stage
       is named as the fallback that adds no cycle. It was not needed.
     - run g125-closure, trials 4 and 6; bench run decision (21 cycles)
   * - DR-62
     - medium
     - Only endpoints below zero were treated, not those below the +0.1 ns goal (the lane
       product at +0.010 ns, the bank read at +0.208 ns in the path report).
     - Fixed by the closure: no endpoint of any mode or corner is under +0.1 ns on the
       chosen layout. The bank read reads +0.535 ns there.
     - grade sign-off, goals
   * - DR-63
     - medium
     - The south output figure left out the 0.24 ns uncertainty, and neither port figure
       named OCV or the port register's offset from the mean arrival.
     - Fixed in the text: the edge table has a column after uncertainty (3.41 and 4.26 ns),
       and the offset is given from sign-off's port skew (0.153 ns at most on the chosen
       layout, 0.121 ns on release 2.0's, against 0.5 ns).
     - grade sign-off, clocks (port skew) and slack
   * - DR-64
     - medium
     - The section did not say how "mean clock arrival" is expressed in the constraints or
       whether the views use the same reference.
     - Fixed in the text: the constraints take the measured mean arrival from the layout,
       and the views' SDC carry it per corner.
     - model check of the grade's views (within 25 ps)
   * - DR-65
     - medium
     - The path table had no class for the command ready output or the formatter data.
     - Fixed: ``make path-report`` has both classes (+0.502 and +0.871 ns on release 2.0 at
       8.0 ns, +0.942 and +0.803 ns on the chosen layout).
     - make path-report
   * - DR-66
     - low
     - The 96 ns capture window had no start or end and is no whole number of scan periods.
     - Fixed in the text: from the fall of ``scan_en`` to its rise, twelve periods of each
       domain, so three ``clk_scan`` periods (120 ns) serve both.
     - controller simulation at 8.0 ns
   * - DR-67
     - low
     - The controller simulation had no stated pass limits or phase sweep, and the link
       controller was not named.
     - Fixed in the text: both controllers, eight seeds of random clock phases and
       ``scan_en`` timing, exactly two pulses within 50 ps of the functional high time, and
       no runt in shift. The third-pulse fault fails it at 8.0 ns.
     - make occ LAYOUT=g125; tests/faults/occ_third_pulse.patch
   * - DR-68
     - low
     - The clock table lacked ``clk_ring``, left "free, bounds only" unexplained, and did not
       say that each domain captures in patterns of its own.
     - Fixed in the text. The controllers' own paths are timed by sign-off in every mode and
       are not a path class of their own.
     - grade sign-off, slack and clocks
   * - DR-69
     - medium
     - Hold was called unchanged by the period, but the grade rebuilds the layout, release
       2.0's hold was only 27 ps over the goal, and no skew figure was given.
     - Fixed in the text: no useful skew, the tree builder's 0.45 ns bound and the same
       repair margin; the tree script only delays an early SRAM clock, and did so for five
       SRAMs on the chosen layout (trial 6). It holds +0.109 ns, with 0.292 ns of skew by
       sign-off and 0.469 ns over ``clk_core``'s flops and SRAMs by the clock script.
     - grade sign-off; make clock-insertion LAYOUT=g125
   * - DR-70
     - medium
     - Closure was claimed with only the "before" figures shown.
     - Fixed: the section has a Result part, and run g125-closure has every trial.
     - run g125-closure
   * - DR-71
     - medium
     - Harder synthesis, sizing and a fence add area in a fixed die, and no area or
       utilization was given.
     - Fixed in the text: 739,513 um2 of cells, 72.7% against 71.9%. The floorplan check
       passes on the placed (in CI) and final designs.
     - floorplan check of the grade
   * - DR-72
     - medium
     - The drop rises with the core clock, and no figure was given at 8.0 ns.
     - Fixed in the text: 1.13 mV (0.094%) by sign-off on the 8.0 ns workload and 5.53 mV
       (0.46%) by the strap-end script.
     - grade sign-off, ir; make ir-drop LAYOUT=g125
   * - DR-73
     - low
     - "Only the period and uncertainty change" contradicted the transition target.
     - Fixed in the text.
     - constraints/g125
   * - DR-74
     - low
     - The bench was called release 1.2's, with no word on the patches' runs or the stream
       rate it expects.
     - Fixed in the text: the locked bench carries both patches' runs, and at 8.0 ns its
       formatter delivers 31.25 M words/s, the locked limit.
     - grade sign-off, bench (stream 31.25)
   * - DR-75
     - low
     - "7.76 ns less 5% of the path" left out the setup time and the clock branches' derate,
       and "scaled as the slow views are" was unclear.
     - Fixed in the text.
     - \-

Release 3.0 bench
=================

The bench change of run bench-reset-edges (resets and test inputs moved clear of the clock
edges that sample them, a monitor on every such change, and release cases one step either
side of each clock edge) was reviewed from the bench diff against commit b0d669a and the
interface specification's section Resets alone. The reviewer looked for a check that got
wider, a race left and a test that got weaker, and found none of the first kind. The
answers refer to commit 9cee968, and the faults are those of tests/faults.

.. list-table::
   :header-rows: 1
   :widths: 6 8 36 30 20

   * - Id
     - Severity
     - Failing case
     - Fix, or reason for none
     - Covered by
   * - DR-76
     - high
     - The link reset's release cases have no check that depends on the release. The
       command they time is outside the link reset, and it cannot be taken before core edge
       +3 anyway.
     - Not fixed, listed as a limit. The link reset empties the FIFO and the port layer, so
       nothing can cross the link port at the first edge after it, and the discard is
       decided at the fall. The cases still check the placement, the discard and the frames
       after the reset. A third flop on the link domain's synchronizer passes all 12 runs
       of the grade at 8.0 ns. The start of the link reset is observed from DR-92 on, the
       release stays a limit.
     - run bench-reset-edges, fault third_link_reset_flop (a miss there, caught by the
       DR-92 case in run bench-simulators)
   * - DR-77
     - medium
     - The ring reset's cases at a ``clk_core`` edge check nothing tied to the release, and
       those at a ``clk_ring`` edge catch a reset that ends late but not one that ends early.
     - Fixed for ``clk_ring``: each step adds a read sampled at the reset's last ring edge,
       which must be lost. The ``clk_core`` cases stay, with the same limit as DR-76, since
       the core side's copy ends long before any ring access reaches the core.
     - ring_reset; faults single_ring_reset_flop and third_ring_reset_flop (both caught)
   * - DR-78
     - medium
     - The core reset's cases at a ``clk_link`` edge come out the same whenever the link
       side's copy of the reset ends, and the grant edge was printed, not measured.
     - The grant edge is now measured and must be link edge +3. The link side takes the
       grant whatever its copy of the reset does, so that copy's length stays unobserved,
       listed as a limit.
     - core_reset
   * - DR-79
     - medium
     - The port layer reads ``rst_link_n`` 1 ns after each rising ``clk_link`` edge, and
       ``link_reset_at_word`` drops the reset at exactly that instant. The ring master's
       queue flush races its drive the same way.
     - Fixed: the link and ring resets also keep 50 ps from 1 ns after a rising edge of
       their clock, and the monitor fails a change at that instant.
     - link_reset, queue, ring_reset; the monitor seen failing with the guard removed
   * - DR-80
     - medium
     - The frame that test_core_reset and the new cases check was taken at a rising
       ``clk_link`` edge, where another block pops the same queue, so the pass depended on
       the order of the two.
     - Fixed: it is taken 0.1 ns after the falling edge at which the port layer queues it.
     - core_reset
   * - DR-81
     - low
     - A ring reset moved clear of a core edge can start after the ring-write sweep has
       stopped waiting for it, and the first-frame case is then skipped silently.
     - Fixed: the sweep waits until its placed reset has ended.
     - ring_reset
   * - DR-82
     - low
     - After test mode, the next ``clk_scan`` edge was predicted from the last hand pulse
       and not from the free-running grid.
     - Fixed: it is predicted on the grid.
     - \-
   * - DR-83
     - low
     - The clearance from the other clocks at a placed release was computed but not
       checked, a counter was unused, and two printed edge numbers were fixed text.
     - Fixed: each case checks the clearance at the release, the counter is removed, and the
       printed edges are measured or verified.
     - core_reset, ring_reset
   * - DR-84
     - high
     - The seek table's shadow and active sets are cleared by the synchronous core reset.
       Gated on the ring write and the commit copy alone, they see no edge during a 100 ns
       core reset without a ring write, so the active set keeps the old curve where release
       3.0 returns to zero, and decisions and read-back differ until the next COMMIT. Groups
       on the FIFO reset would be exposed the same way.
     - Fixed: each gate's enable holds the reset that its registers use (``rst |
       reg_write_en`` and ``rst | commit_copy``). No group on another reset is gated.
     - proof ``seek_table_gates`` against release 3.0's ``seek_table``, and seen failing with
       ``rst`` left out of the active gate's enable; core_reset, reset_sweep and
       reset_random on the release 3.1 RTL (run release-3.1)
   * - DR-85
     - high
     - The grade took the same patches as the compact derivative, and its design file named
       the copy shared with releases 1.2 and 2.0. A gate patched there makes 1.2 and 2.0
       compare unchanged netlists with gated RTL, and one patched only in the layout's copy
       leaves the grade's bench, coverage, mutants and rtl check on release 3.0's RTL.
     - Fixed: ``eco/power.patch`` goes to the grade's own copy alone, after both ECO
       patches, and eco/design131.json names that copy.
     - ``make signoff``: the base, eco1, eco2 and compact rows of runs/signoff.csv unchanged;
       the grade's bench, mutants, coverage and rtl check on the release 3.1 RTL
   * - DR-86
     - high
     - The locked bench's test_mode run, also run on the final netlist, wants each chain's
       first zero after exactly 903, 409 and 111 shifts. A registered enable or a
       decision-active flop would lengthen a core chain, and the gate-level run would then
       fail against a bench that cannot change.
     - Fixed: the patch adds and removes no flop. Both enables are decoded from existing
       registers (``rst``, ``bus_write_done``, ``commit_pending``, ``running``), and
       synthesis keeps every register.
     - sectors,test_mode on the RTL and in gate simulation of the final netlist, 5,953
       registers as in release 3.0, and the scan flush (run release-3.1)
   * - DR-87
     - medium
     - With the power target only in the README, a release 3.1 at 38 mW would still sign
       off, and a miss could not stand in the pending list with its figure.
     - Fixed: a goal on ``power_mw`` of at most 36.3 in signoff/tokay_rpo_125.toml beside
       the headroom goals. The release is cut only with it met.
     - sign-off of tokay_rpo_125 with the goal (run release-3.1)

Bench in the team's simulator
=============================

The plan for the bench in the team's simulator was reviewed from the requirements, the plan,
the bench, both ECO patches, the RTL wrappers, the Makefile, this table and the kit's models,
by reading alone. Two bench races and the SRAM models' unconnected notifier were read there
and later confirmed by run bench-simulators, which gives the causes found in the runs.

.. list-table::
   :header-rows: 1
   :widths: 6 8 36 30 20

   * - Id
     - Severity
     - Failing case
     - Fix, or reason for none
     - Covered by
   * - DR-88
     - high
     - Both ECO patches carry bench hunks and create the held-read and read-back tests. With
       them frozen, a bench fix near their context stops eco1, eco2, compact and the grade
       from building, a race in the tests that they create cannot be fixed, and the DR-37
       check has no place.
     - Fixed: the bench hunks of both patches are regenerated against the changed bench and
       hold the index fix and the DR-37 check. Their RTL hunks are byte for byte those of
       release 3.1.
     - ``make signoff`` of all five configurations, and a comparison of the patches' RTL
       sections with commit 9eb2157 (run bench-simulators)
   * - DR-89
     - high
     - Release 3.0, on whose RTL the failure was first seen, is not one of the five
       configurations, so the changed bench would never judge it.
     - Fixed: release 3.0's commit 78eb0f8 with the changed bench files and patches copied
       over it runs its twelve runs in both simulators at 8.0 ns. The README says how it is
       rebuilt against the lock.
     - twelve runs of release 3.0 in each simulator (run bench-simulators)
   * - DR-90
     - high
     - An RTL edit whose netlists stay the same still changes the frozen RTL, the locked
       patches' context, the rtl check, coverage and the mutant draw.
     - Fixed: rtl/ and the patches' RTL hunks do not change. The one cause found in the RTL
       (the cross-lane compare's X from a lane without a valid slot) is an open item and
       a release of its own.
     - ``git diff 9eb2157 -- rtl`` empty, runs/signoff.csv unchanged by ``make signoff``
   * - DR-91
     - high
     - A setting that turns off timing checks or takes the kit models' functional view can
       hide a failure while its cause stays, and an integrator's default run still fails.
     - Fixed: no such setting is used. Each was run and changed no result. The one setting
       taken, registers started at 0, is named with the X it removes, the run is shown
       failing without it and passing with it at the same edge, and the integration notes
       give it.
     - run bench-simulators, sections Causes and Settings
   * - DR-92
     - medium
     - A case at the link reset's release cannot see the synchronizer length, since the
       reset empties the FIFO and the port layer and nothing crosses the port at the first
       edge after it.
     - Fixed: the case watches the start instead. With a word waiting on the link,
       ``link_tx_valid`` is 1 after the first ``clk_link`` edge after ``rst_link_n`` falls
       and 0 after the second. The release side stays a limit.
     - link_reset; one and three synchronizer flops both fail it in both simulators
       (``make bench-cases``)
   * - DR-93
     - high
     - A test controller that shares one ``scan_en`` net between blocks raises it while this
       block runs in function (``test_mode`` at 0). Command B (access 5) is filed with
       ``scan_en`` at 1 after command A (access 3000): every window entry's clock gate is
       open, both entries take B's intake data, and A is dispatched first. In the netlist
       every scan flop takes its scan input at each functional edge.
     - Fixed in releases 1.3, 2.1 and 3.2: one kit AND cell gives ``scan_en & test_mode`` to
       every scan flop's enable, every clock gate's test enable and the capture select.
       Shift and capture hold only ``test_mode``, so the gate's paths are timed in both.
     - bench run scan_enable (directed case and 800 toggles of ``scan_en`` in a random
       workload); the scan test's functional phase, in which no chain may shift
   * - DR-94
     - medium
     - The clock insertion script measured ``clk_core`` and ``clk_link`` only, and sign-off's
       clock check holds just the port registers, so ``clk_ring``'s insertion and skew
       against 2.7 and 0.6 ns were never measured on any layout.
     - Fixed: the script measures all three functional clocks on every layout that
       ``make signoff`` checks, and the specification's table gives ``clk_ring``.
     - ``make clock-insertion`` on each layout (run releases-1.3-2.1-3.2)
