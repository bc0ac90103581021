=============
Design Review
=============

The plan was reviewed before any design work by reading it against the
requirements. Each row below gives the failing case that the review worked
through, its severity, the fix that *RSU Periphery Specification* now carries,
and the run that covers it. No target was relaxed for any fix.

Bench runs are named by their plusargs (``+test=...``), own checks by their
script or make target, and model runs by the names that *Protocol Models*
gives them. The last column names the test, script or run that covers each
case. A case that rests on a layout result names the run record that holds
its figure, and a case that no test covers yet says so in its row.

.. list-table::
   :header-rows: 1
   :widths: 5 37 9 27 22

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - The elastic buffer holds one word, whose read has already started, so
       it reads as empty. The next header is bypassed, reaches the prefetch
       FIFO ahead of that word and breaks the framing of all units to the
       east, and a 16-word bypass can overrun the eight-entry FIFO.
     - critical
     - The bypass requires an empty SRAM, no read in either read stage and a
       free entry in the upstream FIFO by the registered count.
     - ``+test=link`` (a header in each cycle from 4 before to 6 after the
       buffer's last credit), the RTL assertions ``bypass_rule`` and
       ``no_overflow`` (``make assertions``), the model run
       ``merge_pipeline``
   * - R2
     - With whole-packet readiness, a 16-word packet into an idle unit leaves
       18 edges after its header against a limit of 3, and a packet of 9 to
       16 words cannot fit the eight-entry FIFO, so upstream can stall for
       good.
     - critical
     - Upstream packets are cut-through and count as ready once their
       header heads the FIFO. Tiles keep whole-packet readiness.
     - ``+test=link`` (latency of 2- and 16-word packets through an idle
       unit, 512 words held upstream), contiguity in the model runs
       ``merge_pipeline`` and ``backbone_msgs`` and in the RTL assertion
       ``packet_contiguous``
   * - R3
     - Credit returns one a cycle from 0. Whenever it reaches 2, a tile's
       2-word packet wins over upstream's 16-word packet, so upstream never
       starts and the segment west of it stops.
     - serious
     - The token moves to the next ready source and stays there until
       credit covers its packet.
     - ``+test=link`` (credit from 0, mixed lengths, bound on the wait),
       the model run ``backbone_msgs`` (bounded wait for the token)
   * - R4
     - At full rate the credit count never strays more than 16 from 512,
       and the source does not set its two upper bits together. Cells fed by
       such bits receive only two code inputs of four and hide their stuck
       faults.
     - serious
     - All pairs are scrambled (S5), and the enable pair is XORed with the
       phase.
     - ``scripts/checker_codes`` (code inputs of every cell counted over
       ``+test=workload``)
   * - R5
     - Synthesis merges copy B with copy A when both come from the same
       logic. The checker then compares a register with itself, while
       equivalence and the bench still pass.
     - serious
     - Each copy is a kept instance that computes its own next state and
       registers its own credit input. The enable rails are two separately
       written bits.
     - the synthesis stage, which fails unless both ``rsu_token_state``
       instances keep at least 18 flip-flops each, and ``+test=checker`` in
       sign-off's gate-level runs (``gatesim``, r11), which shows the
       injected noncode on the netlists
   * - R6
     - A unit reset alone, while its east neighbour holds 300 of its words,
       reloads 512 credits and overruns the neighbour. Words it drops on its
       west port never return credit upstream.
     - serious
     - ``rst_n`` resets the whole segment and ends at the same edge in all
       units.
     - *Integration Notes*, ``+test=resets`` with the neighbour models reset
       together, the model variant ``backbone_msgs-reset-alone``
   * - R7
     - ``dc_ready`` rises in the first cycle out of a core reset, while UNIT
       still holds its reset value, so early hits carry that value. A
       register reset alone also cleared the unit number and check enable
       under a running core.
     - serious
     - A run bit, 0 after reset, holds ``dc_ready`` low. Only
       ``rst_n`` resets the configuration that the core uses.
     - ``+test=config`` (no hit before RUN, register reset in traffic),
       ``scripts/xcheck``
   * - R8
     - With the elastic buffer flipped about the x axis, its write control
       pins sat on the west face against the core edge, far from their writer
       and without rows for buffers. The read address pins of packet buffer 3
       met the east margin in the same way.
     - serious
     - The elastic buffer stays in R0, at least 30 um of rows from the west
       edge. The merge column lies east of packet buffer 3.
     - floorplan check in CI (elastic buffer in R0, packet buffers in MX,
       at least 30 um of rows west of the elastic buffer). No check yet
       holds the merge column east of packet buffer 3.
   * - R9
     - The prefetch FIFOs (about 57,000 um2) and 115 to 185 long horizontal
       nets did not fit a 100 um south strip with about 236 horizontal
       tracks.
     - serious
     - The merge has its own east column, the strip is at least 150 um tall
       and the upstream crossing uses the channel.
     - global-route overflow of 0 at the top's placement in r07, after the
       channel grew to 85 um and the register block was fenced at the
       middle SRAM gap, and at its routing in r11, with no violation left
       by detailed routing
   * - R10
     - An 880 by 340 um tile at 50% allows 149,600 um2, of which the 2,304
       FIFO bits as scan flip-flops take 60,000 to 84,000 um2, and only 43 um
       of die height was spare.
     - serious
     - Trial synthesis at 50% fixes the tile height, and the die height
       (about 1,050 um) follows.
     - tile utilization in the floorplan check in CI, trial synthesis in
       r01
   * - S1
     - A hit was stamped with the BC current when its FIFO took it. A
       readout that stalls on a full FIFO across a crossing boundary gets its
       later hits stamped with the next crossing.
     - serious
     - Each column loads the BC when a readout starts, and all hits of the
       readout carry it.
     - ``+test=config`` (a readout held by ``dc_ready`` across crossing
       boundaries), the BC check of every hit in every run
   * - S2
     - The drop analysis fed the unit at its west and east met5 joins, taking
       the neighbours' rails as ideal supplies. In a segment each neighbour
       draws the same current and is fed the same way, so the real drop of
       the stitched rails did not show.
     - serious
     - Each unit has its own supply entries along the south edge, and the
       analysis feeds it there. The joins carry no current by symmetry.
     - sign-off drop analysis at the top with south-edge sources (r11:
       1.99% on VDD, 1.97% on VSS; r35f: 1.997% and 1.976%),
       ``scripts/ir_sum`` for both levels together (r11: 2.00%; r35f:
       2.005%)
   * - S3
     - The late change said only that the token passes after a tile inserts
       16 words. Passed on in ring order with every tile saturated, upstream
       gets one turn in five, about a fifth of the cycles if its turns are
       limited too, and it starves the tiles if they are not.
     - serious
     - After each tile's turn the token returns to upstream, which sends until
       it has matched that turn's words or has no packet ready. The frozen
       design keeps exhaustive service.
     - ``+test=saturation`` of the patched design (upstream share at least
       500 permille). The late change's sign-off configuration is
       ``signoff/rsu_top_eco.toml``. As an edit of the frozen routed
       database its layout does not route (run records r25, r27, r35 and
       r36); its top is laid out anew from the frozen floorplan
       (``make eco``). Its build r41 passes sign-off (SIGNOFF PASS), the
       bench goals among its checks.
   * - S4
     - An AXI access was taken, and a core reset alone then reset the register
       block. The access was dropped, and the master waits for ever for a
       response.
     - serious
     - Only ``s_axi_aresetn`` resets the AXI slave. An access pending at a
       core reset is answered with SLVERR, and no new one is taken during it.
     - ``+test=resets`` (core reset at the handshake of a write, a read and
       both)
   * - S5
     - Pairing constant bits with toggling ones fails when the link is idle,
       since then no state bit moves. Cells whose two input pairs move
       together also see only two codes, so their stuck faults stay hidden.
     - serious
     - Both rails of each pair are XORed with a bit of a free-running
       scramble register, so that the two inputs of each cell carry
       linearly independent combinations.
     - ``scripts/checker_codes`` and ``+test=checker``. ``make
       checker-codes-idle`` counts the code inputs over the first 20 cycles
       out of core reset only, and all 19 cells see all four (27 in the late
       change's top).
       ``make checker-codes-idle-fault`` counts a single cycle and fails.
   * - P1
     - During a core reset the phase register is held at 1, so the register
       clock runs at the core rate of 12.5 ns. The AXI port budgets of
       12.5 ns outside each way assume a 25 ns register clock. At the core
       rate they leave 12.5 - 12.5 - 0.375 ns inside the block, which is
       negative.
     - serious
     - The AXI slave stands still during a core reset, and ``reg_phase``,
       now the phase and a delayed core reset, is low, so the master outside
       sees a stopped clock. An access in the core when the reset came is
       answered with SLVERR after it, and an address handshake not yet done
       completes after it.
     - ``+test=resets``
   * - M1
     - Under exhaustive service a holder whose next packet is always ready
       keeps the token without limit. Every other source waits as long, and
       only the 16-word limit of the late change bounds that wait.
     - known limitation of the frozen design
     - The late change (S3, L1 to L7).
     - ``+test=saturation`` and ``+test=backlog`` of the patched design,
       the model variant ``backbone_msgs-exhaustive-wait`` (wait unbounded)
       and the model run ``backbone_msgs-late-wait`` (wait bounded)

Second review
=============

Cases S1 to S5 come from a second review of the plan, also found by reading
it against the requirements before any RTL was written. S1, S2, S4 and S5 are
fixed in the specification. S3 is built as the late change beside the
frozen design, which keeps exhaustive service. Its rule was reviewed again
before its RTL was written (cases L1 to L7). It needs new logic beside the
token state rather than spare cells; the layout keeps a room free for it
there, but the change does not route as an edit of the frozen routed
database, so its top is laid out anew from the frozen floorplan.

Later findings
==============

Cases P1 and M1 were found after the reviews. P1 came up while the port
timing of *Ports and Registers* was written against the RTL, and it is fixed
in the specification and the RTL. M1 is a finding of the protocol models
(*Protocol Models*). The frozen design keeps exhaustive service, and the late
change removes the limitation.

Review of the late change
=========================

The late change alters the merge's service rule, so it was reviewed against
the requirements before its RTL was written. The review worked through
saturation with mixed packet sizes, credit stalls during upstream's answer,
resets in mid-turn, the turn count at its limit, the units east of this one
and the duplicated state, with small word-level and segment-level models of
the rule. Cases L1 to L7 below came out of it, and *RSU Periphery
Specification* (Late change) now carries each fix.

The tests named for L1 to L7, S3 and M1 are those of the patched design,
which the late change's patch in ``eco/`` makes from the frozen tree. It adds
the bench runs ``+test=saturation``, ``+test=backlog`` and
``+test=turn_resets`` and the check of every packet start against the turn
rule, and it adds the model runs ``backbone_msgs-late`` and
``backbone_msgs-late-wait`` with their broken variants (*Protocol Models*,
Late change). They run on a copy of the tree with the patch applied
(``patch -p1``), which ``make eco`` makes in ``build/rsu_top_eco/src``.

.. list-table::
   :header-rows: 1
   :widths: 5 37 9 27 22

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - L1
     - Tile 0 is the only source with packets and sends 2-word packets. Its
       count passes 16 and rule 1 lets it go on, since no other source is
       ready. A 5-bit count wraps at word 32, so when upstream's header
       arrives after 34 words tile 0 keeps the token for seven more packets,
       and upstream would owe an answer of 34 words that the count cannot
       hold. "A turn is 16 to 31 words" is false.
     - serious
     - The count stops at 31. A tile at 16 or more passes the token at the
       first packet end at which another source has a packet ready.
     - ``+test=backlog`` (tile 0 alone, turns over 31 words), the model run
       ``backbone_msgs-late`` (``turn count wraps``)
   * - L2
     - Tile 0's turn is 31 words and upstream sends 15-word packets, so its
       answer must be 45 words. One 5-bit up-count for both turns wraps
       during the answer, and the 31 it must reach was never kept.
     - serious
     - The count keeps the tile turn's words and falls by one with each
       word of the answer. The answer ends at the first upstream packet end
       with the count at 0, so no count exceeds 31.
     - ``+test=saturation``, ``+test=backlog`` (order of every packet
       start against the rule), the model run ``backbone_msgs-late``
       (``answer shorter than the tile turn``)
   * - L3
     - The tiles are empty and upstream has a backlog, so upstream keeps the
       token "while it has packets ready". Tile 2 commits a packet and waits
       as long as the backlog lasts, in a saturated segment for ever, and
       its buffer fills.
     - serious
     - Upstream outside an answer passes the token at every packet end at
       which a tile has a packet ready.
     - ``+test=backlog`` (every tile sends while upstream always has a
       packet ready), the model run ``backbone_msgs-late-wait`` (bounded
       wait in words for every source)
   * - L4
     - Tile 0 sends one 2-word packet and nothing is ready for seven cycles.
       Then tile 0 and upstream become ready together. One reading ends the
       turn and lets upstream answer first, the other lets tile 0 go on for
       up to 29 more words.
     - minor
     - A tile's turn ends at any packet end at which the tile has no packet
       ready, and the answer follows even while nothing is ready.
     - the model run ``backbone_msgs-late`` (``answer shorter than the
       tile turn``). No bench test yet, because the order check accepts
       either source after the idle cycles.
   * - L5
     - The new bits have no reset values. After a reset in tile 2's turn
       with every tile ready, tile 0 or tile 1 goes first depending on the
       last-tile value, and bits without reset could leave the copies
       unequal and raise the checker.
     - minor
     - A core reset loads both copies with upstream as holder, the answer
       bit set, count 0 and tile 3 as served last.
     - ``+test=turn_resets`` (reset alone in a tile's turn and in an
       answer, tile 0 served first after it, ``check_rail`` in every
       cycle)
   * - L6
     - The shares hold over whole rounds, but a fixed window of 4,000
       cycles with 16-word packets reads 124 for the smallest tile, and
       9-word packets read 499 for upstream.
     - minor
     - The specification gives the window bounds with the long-run shares.
       The saturation run measures 4,096 cycles, a whole number of
       128-cycle rounds.
     - ``+test=saturation``
   * - L7
     - Over a segment every unit gives its upstream at least half of its
       east link, so a saturated unit's share halves at each step west. With
       twelve saturated units and 16-word packets the end cap's unit gets
       500 permille of the last link and the two westmost units about 0.5
       permille each.
     - known limitation
     - No tile is locked out and the requirement's share for upstream is
       met. The specification states the per-unit shares as a limitation.
     - no test. No run measures the shares of the units in a segment.

Faults found after the RTL freeze
---------------------------------

These faults were found in the frozen RTL by reading it against the
specification. Each fix changed the RTL of both tops, and the packer's that
of the tile, so all three levels were laid out again (r42).

.. list-table::
   :header-rows: 1
   :widths: 5 37 9 27 22

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - F1
     - Tile 3 stalls on east credit while column 192 holds addresses 10
       and 12 of a readout at bc 144. Exactly 512 cycles later the column
       takes address 12 again at bc 144. The packer joins it to the open
       word and sets map bit 1 a second time, so the hit is counted in HITS
       and appears in no cluster word.
     - critical
     - An entry joins an open word only if its address lies above the last
       address taken into the word, so a repeated address starts a word of
       its own.
     - ``+test=config`` (repeated_crossing), ``+test=stress``
       (slow_end_cap)
   * - F2
     - A write to tile 0's MASK_LO completes its handshake at active edge
       *H* and the master asserts the register reset at *H*. The reset
       clears the slave's request before the core engine's write step, so
       the mask keeps its old value.
     - serious
     - The core engine keeps its own copy of the write flag, tile, strobes
       and data from the step at which it starts.
     - ``+test=registers`` (register_reset_after_write)
   * - F3
     - The master withdraws a write to UNIT, or to CHECK_F, and asserts the
       register reset at the edge at which the slave raises its readies.
       The slave takes the request two edges later anyway, and the core
       writes it.
     - serious
     - The slave takes a request only at an edge where its valids and its
       readies are both high.
     - ``+test=registers`` (register_reset_before_handshake)
   * - F4
     - With checking on, one net that reduced the two enable rails to a
       single select is stuck at checking off. ``check_rail`` then
       alternates whatever the copies hold, and an injected error sets no
       CHECK_ERR.
     - serious
     - Each enable rail selects one output rail, the off code is the
       opposite alternation, and the enable pair and the copies' parity are
       leaves of their own, so a stuck enable register, enable leaf or
       rail select gives noncodes while checking is on.
     - ``+test=checker``, ``make checker-codes`` (ten stuck nets), the
       sign-off configurations' planted faults
