Protocol Models
===============

The backbone protocol is described by two Murphi models in ``model/``, which
Rumur turns into explicit-state checkers. ``backbone_msgs.m`` holds the
messages that pass between stitched units (data words with their packet
framing, and credit pulses) and the token that the ring merge passes among
its sources. ``merge_pipeline.m`` holds the elastic buffer, its bypass and
the upstream prefetch FIFO register by register. This is the pipeline that
reads the merge's state (the free prefetch entries) and changes it again some
cycles later. The late change's patch (``eco/rsu_late_change.patch``) adds
its turn rule to the message model, where a constant selects it in place of
exhaustive service. Every rule of both models is one clock edge of the whole
segment, so a counterexample is a cycle-by-cycle case that you can replay in
the testbench.

The models use the plan's names: sources U (upstream), T0 to T3 in token
order, the ports ``bb_w_*`` and ``bb_e_*``, and the registers of the plan's
data flow.


Running the models
------------------

You need the Debian package ``rumur`` and a C compiler. From the top of the
checkout, run:

.. code-block:: sh

   make model          # both models, each must report no error
                       # (with the late change's patch, its two runs too)
   make model-faults   # the broken variants, each must fail on its property

``model/check.sh`` copies a model to ``build/model/``, sets the constants
given on its command line, generates the verifier with ``rumur --threads 2``,
compiles it with ``cc -O2 -mcx16 -pthread`` and runs it with a limit of
300 s. A run that times out, crashes or cannot start fails. A broken variant
passes only when the verifier stops on the named property. The variants run
on one thread, so each gives the same shortest counterexample every time.
The log and the trace of each run are in ``build/model/NAME.log``.

The results below were measured with Rumur v2025.02.02 (Debian package
2025.02.02-1) and GCC 12.4 on two threads.

.. list-table::
   :header-rows: 1

   * - Model
     - State size
     - States
     - Rules fired
     - Time
     - Result
   * - ``backbone_msgs``
     - 138 bits
     - 207,480
     - 1,130,416
     - 26 s
     - no error
   * - ``merge_pipeline``
     - 201 bits
     - 911,632
     - 4,516,192
     - 57 s
     - no error

Most of the time goes to the liveness proof, which starts once the state
space is complete (after about 3 s and 12 s).


Backbone message model
----------------------

The model holds one unit and both its neighbours.

* The west neighbour sends packets of 2 or 3 words, one word a cycle, and
  starts a packet only when its credit count covers all of it. Its count
  starts at 4, the size of this unit's upstream buffer.
* This unit has the west input register, one upstream queue of 4 words that
  stands for the elastic buffer and the upstream prefetch FIFO together, the
  ``bb_w_credit`` register, tiles T0 and T1, and the ring merge (current
  source, words left, east credit count, registered ``bb_e_credit`` and the
  east output register). A tile has one packet slot, and a committed packet
  has all its words present.
* The east neighbour has its west input register, an elastic buffer of 4
  words kept as a count, and its own ``bb_w_credit`` register. It frees at
  most one word a cycle.

A credit takes three edges from the freed word to the count: the
neighbour's ``bb_w_credit`` register, this unit's registered
``bb_e_credit``, then the count. The west link works the same way.

In each cycle the environment chooses whether the west neighbour starts a
2- or 3-word packet, whether each tile commits a 2- or 3-word packet (into a
free slot, or into the slot whose last word leaves in that cycle), and
whether the east neighbour frees a word.

The ring holds U, T0 and T1. Two tiles are the smallest ring in which the
token can move past a ready source on its way to another one. With one
tile the token can only alternate, so the hand-over order is never tested.

.. list-table::
   :header-rows: 1

   * - Property
     - Check in the model
   * - Ownership
     - Invariant ``one token holder``: only the current source has an open
       packet, and only while it has words left.
   * - Data
     - The east neighbour's receiver keeps the packet parity of each source
       and the index within a packet, and stops on ``packet lost or
       repeated``, ``word lost, repeated or reordered inside a packet`` or
       ``body word outside a packet``.
   * - Contiguity
     - ``bubble inside a packet on the east link`` and ``word of another
       source inside a packet``.
   * - Credit bounds
     - ``credit count below zero``, ``credit count above the buffer
       capacity``, and a pulse that arrives with the count already at
       capacity, on either link.
   * - Unexpected messages
     - A word into a full elastic buffer (either link), a body word outside a
       packet, and an upstream word missing inside a packet.
   * - Deadlock
     - Rumur's deadlock check (a state whose every successor is itself) and
       liveness ``segment drains``: from every state, a state with every
       buffer empty, both credit counts back at 4 and every packet delivered
       can be reached.
   * - Bounded wait
     - Invariant ``bounded wait for the token``: while a source is ready, the
       token is handed to another source at most once. This is the number
       of sources that can lie between the holder and the waiting source.

Four covers (every source ready, the token waiting for credit, a ready source
passed once, the neighbour's buffer full) show that the model reaches those
cases. A cover that is never reached is reported as an error.

For five sources the same argument gives at most three hand-overs past a
ready source. The testbench can check that bound in the R3 run.

The bounded wait counts hand-overs. Under exhaustive service a holder whose
next packet is always ready keeps the token, and the model does not bound
that. The variant ``backbone_msgs-exhaustive-wait`` counts the words instead
and fails. The turn rule of the late change bounds the wait (see
`Late change`_).

The model leaves out tiles T2 and T3, the packet buffer's write side and
read loop (a tile's packet is present at once), the elastic buffer's SRAM
path (see the merge pipeline model), packets longer than 3 words, buffers
larger than 4 words, the late change, and the duplicated token and credit
state with its checker (both copies compute the same next state). The only
reset is the segment reset at the start, apart from one broken variant that
resets this unit alone.


Merge pipeline model
--------------------

The model holds the upstream path of one unit at the register level, the
merge with the sources U and T0, and the east output register.

.. list-table::
   :header-rows: 1

   * - Element
     - In the model
   * - West input register
     - One word, loaded from the west neighbour
   * - Elastic buffer SRAM
     - 4 words, circular, with read pointer and count (512 in the design)
   * - Read stage 1
     - Read address latched in the SRAM
   * - Read stage 2
     - Read-data register beside the macro
   * - Bypass
     - West input register to the prefetch FIFO in one cycle
   * - Upstream prefetch FIFO
     - 8 entries, as planned
   * - Pop pulse register
     - At the merge, one pulse per upstream word sent
   * - Free-entry count
     - Register at the west end
   * - ``bb_w_credit`` register
     - One pulse per word bypassed or read
   * - Ring merge
     - Current source, words left, east credit count (6), registered
       ``bb_e_credit``
   * - East output register
     - One word
   * - Tile T0
     - One packet slot, all words present

The read loop is five edges. After the merge pops an upstream word in cycle
c, the registers load as follows.

.. list-table::
   :header-rows: 1

   * - Edge
     - Register loaded
   * - c+1
     - Pop pulse register at the merge
   * - c+2
     - Free-entry count at the west end, one higher
   * - c+3
     - Read address latched in the SRAM, free-entry count one lower
   * - c+4
     - Read-data register beside the macro
   * - c+5
     - Prefetch FIFO entry, which the merge can send in cycle c+5

The prefetch FIFO must therefore hold at least five entries, or an upstream
packet that comes through the SRAM leaves with a gap. The model passes at a
depth of 5 and fails at 4. The planned 8 leaves three entries spare. If the
RTL adds a register to the crossing, the loop becomes six edges and the
minimum depth six.

The east credit count starts at 6. This covers a 3-word packet plus the three
edges of a credit's return, so credit never holds back consecutive upstream
packets, which load the read loop hardest. In each cycle the environment
chooses whether the west neighbour starts a 2- or 3-word packet, whether T0
commits one, and whether a ``bb_e_credit`` pulse returns for a word already
sent.

.. list-table::
   :header-rows: 1

   * - Property
     - Check in the model
   * - R1, order
     - ``upstream word overtakes an older one``: every word written into the
       prefetch FIFO is the next upstream word.
   * - R1, write port
     - ``two words at the prefetch FIFO write port in one cycle``.
   * - R1, overrun
     - ``upstream prefetch FIFO overrun`` and ``elastic buffer overrun``.
   * - SRAM ports
     - ``SRAM read and write of one address at one edge``.
   * - R2, latency
     - A header captured in the west input register of an idle unit at edge n
       is in the prefetch FIFO at n+1 and in the east output register at
       n+2. Idle means that the SRAM, both read stages and the prefetch FIFO
       are empty, no packet is in progress, T0 has no packet and the credit
       covers the new packet. A tile packet committed at n+1 is contention
       and ends the check.
   * - R2, contiguity
     - The east-link receiver of the message model: ``bubble inside a packet
       on the east link`` and the order checks.
   * - Credit bounds
     - The east count never goes below 0 or above 6.
   * - Deadlock
     - Rumur's deadlock check and liveness ``pipeline drains``.

Seven covers show that the model reaches the cases that matter: a header
waiting behind a read in flight (the R1 case), a header and a body word
taking the bypass, a header timed through an idle unit, a full prefetch FIFO,
a full elastic buffer, and the token waiting for credit.

The model leaves out tiles T1 to T3 and the packet buffer's own read loop.
That loop is the elastic buffer's loop without the bypass, so the same depth
rule holds for it. It also leaves out SRAM depths above 4 words, packets
longer than 3 words, the downstream unit beyond its credit pulses, and the
token order among more than two sources (see the message model).


Late change
-----------

With ``LATE_CHANGE=1`` the message model replaces exhaustive service with the
turn rule of the late change. The merge then holds two more registers, the
turn count and the index of the tile served last. A tile's turn counts the
tile's words up from 0, header included, and the count stops at its maximum.
The tile passes the token at a choice between packets once the count has
reached the turn limit and another source has a packet ready, or as soon as
it has no packet ready itself. The token then goes to upstream, and the
count, which holds the tile's words, counts upstream's words down to 0.
Upstream's answer ends when the count is 0 or when a tile is ready and
upstream is not. The token then goes to the first ready tile after the one
served last, in ring order. Upstream keeps the token while no tile is ready.
After reset upstream holds the token with a count of 0 and the last tile is
the highest, so the first ready tile is served first.

The model keeps the design's proportions at a smaller size. The turn limit
equals the longest packet (3 words against the design's 16), so the count
stops at 5, as the design's 5-bit count stops at 31 = 15 + 16. A turn with
another source ready is 3 to 5 words long. The tiles T0 and T1, the credit
paths and the neighbours are those of the message model.

.. list-table::
   :header-rows: 1

   * - Property
     - Check in the model
   * - Turn limit
     - ``tile passes the token before its turn limit`` and ``tile keeps the
       token past its turn limit``: at every choice between packets, a tile
       that is ready keeps the token while it has sent fewer than 3 words in
       its turn and passes it once it has sent 3 or more and another source
       is ready. An observer counts the words on the link for this.
   * - Turn count
     - Invariant ``turn count wraps``: during a tile's turn the count equals
       the tile's words in the turn, held at 5.
   * - Answer
     - ``answer shorter than the tile turn``: no tile gets the token while
       upstream is ready and has sent fewer words than the last tile turn
       (held at 5). ``upstream keeps the token past its answer``: upstream
       does not keep the token with a packet ready once it has sent that
       many words while a tile is ready.
   * - Tile order
     - ``token goes to a tile out of turn``: the token reaches the first
       ready tile after the tile whose turn came last, checked against an
       observer that is reset to the last tile.
   * - No idle link
     - ``merge idle with a source ready and credit``: the link is idle while
       a source is ready only when the token holder waits for credit.
   * - Bounded wait
     - Invariant ``bounded wait in words``: while a source has a packet
       ready, the other sources send at most 5 words (upstream) or 19 words
       (a tile) on the east link before its header leaves.
   * - Deadlock
     - Rumur's deadlock check and liveness ``segment drains``.

The wait is counted in words sent by other sources, so the cycles in which
the token holder waits for credit do not count, and the bound does not depend
on the east neighbour. Because the link is idle with a source ready only
during such a wait, the bound in words is also the bound in cycles while
the credit covers every packet.

The bounds follow from the rule. Upstream waits through at most one tile
turn, because a tile passes the token to upstream whenever upstream is
ready. A turn that upstream waits through ends at the first packet end at
which the count is at least 16, so it is at most 15 + 16 = 31 words (5 in
the model). A tile waits longest when it is ready again as its own turn
ends. It then waits through upstream's answer to that turn, at most
31 + 15 = 46 words, and the turn and answer of each of the other three
tiles, at most 31 + 46 = 77 words each. The bound is 46 + 3 x 77 = 277 words
for a tile (19 in the model, 7 + 5 + 7). The design's figures hold for
every packet length from 2 to 16 words.

The model run of the late change gave the following results with the same
Rumur and GCC on two threads. The run ``backbone_msgs-late`` proves the drain
without the wait counts, and ``backbone_msgs-late-wait`` adds them without
the drain proof, since the counts only observe and the drain proof takes
too long over their states. Both check every other property above.

.. list-table::
   :header-rows: 1

   * - Run
     - Settings
     - States
     - Rules fired
     - Time
     - Result
   * - ``backbone_msgs-late``
     - ``LATE_CHANGE=1 WORD_WAIT=0``
     - 452,736
     - 2,959,280
     - 82 s
     - no error
   * - ``backbone_msgs-late-wait``
     - ``LATE_CHANGE=1 DRAIN_CHECK=0``
     - 6,661,488
     - 23,549,648
     - 118 s
     - no error

Upstream reaches its bound of 5 words (cover ``upstream waits the whole
bound``). A tile reaches 17 words, and the variant with a bound of 16 shows
this case. T0 sends a turn of 3 and 2 words and is ready again, upstream
answers with three 2-word packets, T1 sends 2 and 3 words and upstream
answers with 6 words again. The 19 words of the bound need an answer of 2,
2 and 3 words, and the model's 4-word upstream buffer cannot hold the third
header in time. With ``CAPACITY=5``, which makes every buffer and credit
count 5 words, a tile reaches the full 19 words, so the bound is exact. That
run (``TILE_WAIT_BOUND=18`` on four threads) stopped at the wait of 19 after
19,277,601 states and 181 s, and ``make model`` leaves it out.

The model leaves out the answer bit of the plan's state. Upstream with a
count of 0 behaves as upstream outside an answer, so the bit always equals
"upstream holds the token". It also leaves out the duplicated copy of the
new registers and their checker cells, and tiles T2 and T3, for which the
bounds above are derived by hand. The merge pipeline model keeps exhaustive
service.

The late change rests on these decisions, which the RTL and the testbench
must follow.

#. The turn rules act at every choice between packets, including the cycles
   in which the holder waits for credit. A tile at its limit that waits for
   credit passes the token as soon as another source is ready.
#. Upstream's answer stays open while no source is ready. When upstream and
   a tile become ready in the same cycle, upstream answers first if its
   count is above 0, and the tile goes first if the count is 0, which is the
   case after reset.
#. The tile served last is updated when the token reaches a tile, before its
   first header leaves.
#. A turn, an answer and every hand-over between them are decided in the
   same cycle as in the frozen design, so no cycle is lost at a hand-over.


Decisions the plan leaves open
------------------------------

Both models rest on the following decisions. The RTL and the testbench must
follow them, or the models must be changed with them.

#. The send decision compares the credit count register. A
   ``bb_e_credit`` pulse that arrives in the same cycle counts from the next
   edge.
#. In the cycle after a packet's last word the merge both moves the token
   and, when the credit covers it, sends the new holder's header, so
   consecutive packets leave without an idle cycle. When no source is ready
   the token stays where it is.
#. A holder that is ready but short of credit keeps the token (the R3 fix).
   No other source starts while it waits.
#. A tile's next packet can be ready in the cycle after its previous packet's
   last word, and exhaustive service then keeps the token with that tile.
#. The free-entry count falls when a word is bypassed or its read is issued,
   and rises one edge after the registered pop pulse. The reservation at
   read issue is what keeps the words in the read stages from overrunning
   the FIFO.
#. The ``bb_w_credit`` pulse belongs to the word bypassed or read in that
   cycle, so it appears on the port one edge later.
#. A word is read at the earliest one edge after it is written, because the
   read side uses the registered count. The two SRAM ports then never
   address one word at one edge.
#. The read-data register beside the macro is the only register between
   the SRAM and the prefetch FIFO, which gives the five-edge loop above.
#. A word written into the prefetch FIFO at edge n can be sent in cycle n.
   R2's three edges depend on it.
#. Inside an upstream packet the merge has nothing to send when the
   prefetch FIFO is empty. The models treat that gap as an error, because
   the link cannot hold a packet back.

The models found no fault in the planned protocol. They confirm two sizing
rules: the prefetch FIFO must be at least as deep as the read loop (5 edges,
8 planned), and the neighbour's elastic buffer, which sets the starting
credit, must hold the longest packet (512 against 16 words). Because the
token waits for credit and never skips, a packet longer than the
neighbour's buffer stops the ring for good.


Broken variants
---------------

Each broken variant changes one constant of a model and must fail on the
named property. ``make model-faults`` runs them all. The variants whose names
contain ``late`` also set ``LATE_CHANGE=1``, and all of them except the two
wait variants set ``WORD_WAIT=0``. The variants of the late change and
``backbone_msgs-exhaustive-wait`` need the late change's patch.

.. list-table::
   :header-rows: 1

   * - Variant
     - Change
     - Property that fails
     - States
     - Time
   * - ``backbone_msgs-token-skips``
     - ``FAULT=1``: the token skips to a later source that fits the credit
     - bounded wait for the token
     - 935
     - 0 s
   * - ``backbone_msgs-token-starves``
     - ``FAULT=1``, ``PASS_BOUND=3``
     - bounded wait for the token
     - 66,878
     - 1 s
   * - ``backbone_msgs-preempt``
     - ``FAULT=2``: the token moves in the middle of a packet
     - one token holder
     - 152
     - 0 s
   * - ``backbone_msgs-word-credit``
     - ``FAULT=3``: credit checked per word, a packet stalls at 0
     - bubble inside a packet
     - 48,136
     - 1 s
   * - ``backbone_msgs-no-credit-check``
     - ``FAULT=4``: a packet starts with one credit
     - credit count below zero
     - 5,641
     - 0 s
   * - ``backbone_msgs-reset-alone``
     - ``FAULT=5``: this unit can be reset alone
     - credit pulse with the count at the buffer capacity
     - 33,960
     - 0 s
   * - ``backbone_msgs-lost-pulse``
     - ``FAULT=6``: a credit pulse is lost in a cycle that sends a word
     - deadlock
     - 258,008
     - 8 s
   * - ``backbone_msgs-lost-pulse-live``
     - ``FAULT=6`` with Rumur's deadlock check off
     - liveness ``segment drains``
     - 371,560
     - 118 s
   * - ``backbone_msgs-stale-pop``
     - ``FAULT=7``: the pop follows the old source register
     - word lost, repeated or reordered
     - 506
     - 0 s
   * - ``merge_pipeline-bypass-overtakes``
     - ``FAULT=1``: the bypass ignores both read stages
     - upstream word overtakes an older one
     - 84,752
     - 2 s
   * - ``merge_pipeline-bypass-meets``
     - ``FAULT=2``: the bypass ignores the read-data register
     - two words at the prefetch FIFO write port
     - 106,364
     - 2 s
   * - ``merge_pipeline-bypass-uncounted``
     - ``FAULT=3``: the bypass ignores the free-entry count
     - upstream prefetch FIFO overrun
     - 50,330
     - 1 s
   * - ``merge_pipeline-whole-packet``
     - ``FAULT=4``: upstream is ready only with its whole packet in the FIFO
     - idle header not on the east link two edges later
     - 65
     - 0 s
   * - ``merge_pipeline-lost-free-return``
     - ``FAULT=5``: the free-entry count loses a return in a cycle that
       bypasses or reads
     - bubble inside a packet
     - 257,644
     - 5 s
   * - ``merge_pipeline-read-written``
     - ``FAULT=6``: a read is issued for the word being written
     - SRAM read and write of one address at one edge
     - 84,752
     - 3 s
   * - ``merge_pipeline-shallow-prefetch``
     - ``PREFETCH_DEPTH=4``
     - bubble inside a packet
     - 41,178
     - 1 s
   * - ``merge_pipeline-small-neighbour``
     - ``EAST_CAPACITY=2``, below the longest packet
     - deadlock
     - 22,649
     - 0 s
   * - ``backbone_msgs-exhaustive-wait``
     - ``WORD_WAIT=1`` with exhaustive service (M1)
     - bounded wait in words
     - 548,836
     - 12 s
   * - ``backbone_msgs-late-count-wraps``
     - ``FAULT=8``: the turn count wraps from 5 to 0
     - turn count wraps
     - 72,351
     - 3 s
   * - ``backbone_msgs-late-upstream-keeps``
     - ``FAULT=9``: upstream keeps the token while it has a packet ready
     - upstream keeps the token past its answer
     - 243
     - 0 s
   * - ``backbone_msgs-late-no-answer``
     - ``FAULT=10``: a turn goes straight to the next ready tile
     - answer shorter than the tile turn
     - 495
     - 0 s
   * - ``backbone_msgs-late-last-reset``
     - ``FAULT=11``: the last tile resets to T0
     - token goes to a tile out of turn
     - 54
     - 0 s
   * - ``backbone_msgs-late-pass-late``
     - ``FAULT=12``: the turn limit is compared with 4
     - tile keeps the token past its turn limit
     - 1,830
     - 0 s
   * - ``backbone_msgs-late-pass-early``
     - ``FAULT=13``: the turn limit is compared with 2
     - tile passes the token before its turn limit
     - 414
     - 0 s
   * - ``backbone_msgs-late-answer-waits``
     - ``FAULT=14``: the answer waits for upstream while a tile is ready
     - merge idle with a source ready and credit
     - 405
     - 0 s
   * - ``backbone_msgs-late-upstream-wait``
     - ``UPSTREAM_WAIT_BOUND=4``, below the bound
     - bounded wait in words
     - 493,409
     - 13 s
   * - ``backbone_msgs-late-tile-wait``
     - ``TILE_WAIT_BOUND=16``, below the largest wait reached
     - bounded wait in words
     - 6,247,321
     - 220 s


Counterexamples as testbench cases
----------------------------------

Edge k below is the k-th clock edge after the end of the segment reset. An
upstream packet is written Pn (the n-th from the west port), and its words
H, B1 and B2. The model's sizes are smaller than the design's, so the
testbench reaches the same state with more words. Fill the 8-entry prefetch
FIFO instead of the model's, and hold the east credit near the packet
length instead of near 4 or 6.

Token skips a waiting source (R3)
   At edge 1 T0 commits a 2-word packet and T1 a 3-word packet. T0 sends at
   edges 2 and 3, which leaves a credit of 2. P1 (2 words) enters the west
   input register at edge 2 and reaches the head of the upstream queue at
   edge 3. In cycle 3 the token moves on from T0. T1 is next and ready with
   3 words. The design stops the token at T1 until the credit reaches 3. The
   variant hands it to U, whose P1 fits and leaves at edge 4, and T1 has
   then been passed twice. In the bench, return ``bb_e_credit`` one pulse a
   cycle from a count of 0. Keep a 16-word packet ready at the next source
   in token order and 2-word packets at the others. Check that no header of
   another source leaves between the token's arrival at the long packet and
   that packet's header, and that a ready source is passed at most three
   times.

Token skips again and again
   With the bound raised to 3, the same variant passes U four times by
   edge 9. The credit moves between 1 and 2, U's 3-word packet never fits,
   and the tiles' 2-word packets keep arriving. Nothing ends this pattern
   while the tiles keep committing short packets, so U can wait for ever.
   This is the starvation that R3 describes.

Token moves inside a packet
   At edge 1 T0 commits a 2-word packet and sends its header at edge 2. At
   edge 2 T1 commits a packet. The variant hands the token to T1 in cycle 2
   and sends T1's header at edge 3, although T0 still has a word to send. In
   the bench, commit a packet in each tile while another source is in the
   middle of a packet. Check that no header leaves before the current
   packet's last word.

Credit checked per word
   T0 sends a 2-word packet at edges 2 and 3. A 3-word packet of T0 starts
   at edge 4 with a credit of 2, and its second word leaves at edge 5 with
   the count at 0. The variant then sends nothing at edges 6 to 8, a gap
   inside the packet. In the bench, set the credit one below a packet's
   length and check that the packet does not start. When it does start,
   every word must follow on consecutive edges even while ``bb_e_credit``
   stays low.

Packet starts without its whole credit
   This is the same sequence as above, but the variant keeps sending, so the
   third word at edge 6 takes the count below 0. In the bench, check that
   the CREDIT register never falls below 0 or wraps.

Unit reset alone (R6)
   T0 sends a 2-word packet at edges 2 and 3, and the count is 2. The east
   neighbour frees one word at edge 5, and its credit pulse is on the way.
   At edge 6 this unit alone is reset and loads 4. At edge 7 the registered
   pulse arrives with the count at 4, and the count would rise above the
   neighbour's capacity. This is why ``rst_n`` is a segment reset. The core
   reset tests must reset the neighbour models in the same cycle as the
   unit.

Credit pulse lost when a word is sent
   T0 sends a 2-word packet at edges 2 and 3. The neighbour frees both
   words, and the registered pulses are present in cycles 6 and 7, in which
   T0's next packet sends its header and body. The variant updates the
   count with either the send or the pulse, so both pulses are lost. When
   everything has drained, the count is 2 instead of 4. At edge 12 P1 (3
   words) is at the head of the upstream queue and the token waits there.
   At edge 13 T0 and T1 commit packets, and no state can change any more.
   In the bench, return credits in the same cycles as words are sent,
   during sustained traffic. When the link has drained, CREDIT must read
   512.

Header sent twice at a hand-over
   At edge 1 T0 commits a 2-word packet. In cycle 1 the token moves from U
   to T0 and T0's header is sent, but the variant pops T0's buffer only when
   the source register already points at T0. The header leaves again at
   edge 3. In the bench, cover a hand-over from every source to every other
   source and check that each header appears exactly once on ``bb_e_*``.

Header overtakes the last word in the SRAM (R1, offset 0)
   At edge 1 P1 (3 words) enters the west input register, and T0 commits
   the first of two 2-word packets, which hold the token until edge 5 and
   bring the credit down to 2. P1 waits at the head of the prefetch FIFO
   for a credit of 3 while P2, P3 and P4 (2 words each) take the bypass.
   U starts P1 in cycle 10. At edge 11 the FIFO holds 7 words, a pop is in
   flight, and the free-entry count at the west end is 0. P4's body word W
   is in the west input register, so W is written into the SRAM at edge 12.
   The count returns at edge 12, and W's read is latched at edge 13 (m).
   The SRAM is now empty, and P5's header H is in the west input register.
   The design writes H into the SRAM at m+1, behind W. The variant bypasses
   H into the FIFO at m+1, and W follows at m+2.

Header meets the last word at the FIFO (R1, offset 1)
   The same fill as above, but H reaches the west input register at m+1,
   while W is in the read-data register. The design writes H into the
   SRAM. The variant bypasses it, and H and W reach the FIFO's one write
   port together at m+2.

   In the R1 bench run, keep the token away from upstream (a tile sending,
   or the credit short) until the free-entry count reaches 0 and one word W
   goes into the SRAM. Then let the merge send, and present the next header
   so that it is in the west input register at m, m+1, m+2 and m+3, where
   m is the edge that latches W's read and empties the SRAM. At m and
   m+1 the header must go into the SRAM. At m+2 and m+3 it may take the
   bypass. In every case the packets must leave on ``bb_e_*`` complete and
   in order.

Bypass without a free entry (R1, overrun)
   T0 holds the token with three 2-word packets, which bring the credit to
   0 at edge 7. P1 to P4 (2 words each) take the bypass, and at edge 11 the
   FIFO is full and P5's header is in the west input register. The variant
   bypasses it, and the word reaches a full FIFO at edge 12. In the bench,
   hold ``bb_e_credit`` low while more than 8 upstream words arrive. Check
   that UP_LEVEL rises from the ninth word on and that no word is lost.

Idle header waits for its packet (R2)
   The unit is idle. P1's header is in the west input register at edge 1 and
   in the prefetch FIFO at edge 2. The design sends it to the east output
   register at edge 3. The variant waits for the whole packet. In the bench,
   send a 2-word and a 16-word packet into an idle unit with full credit, and
   check that each header appears on ``bb_e_*`` two edges after it was
   captured from ``bb_w_*``.

Free-entry count loses returns
   Upstream packets of 2 words arrive back to back and leave at once. Pop
   pulses that arrive in a cycle with a bypass are lost, so the count falls
   by one with each packet. It reaches 0 at edge 12 with only P5's header in
   the FIFO. U starts P5 in cycle 12. P5's body goes into the SRAM at edge
   13 and its read is latched only at edge 14, so the east link is empty at
   edge 14 inside P5. In the bench,
   send upstream packets back to back at the full rate for much longer than
   8 packets, and check that every packet on ``bb_e_*`` is contiguous.

Read of the word being written
   The same fill as the R1 offset 0 case. At edge 14 H is written into SRAM
   address 1, and the variant latches a read of address 1 at the same edge.
   The design reads H one edge later. Put an assertion in the testbench on
   the SRAM wrapper: a read and a write of the same address never happen at
   one edge.

Prefetch FIFO shallower than the loop
   With 4 entries, P1 (3 words) and P2's header fill the FIFO by edge 6, so
   the west end sees no free entry. P2's body word goes into the SRAM at
   edge 7. U sends P1 and P2's header at edges 6 to 9, but the body word
   reaches the FIFO only at edge 10, so the east link is empty inside P2 at
   edge 10. At a depth of 8 the body word takes the bypass. The R1 fill
   above followed by back-to-back upstream packets covers this case in the
   bench.

Neighbour buffer smaller than a packet
   With a starting credit of 2, P1 (3 words) waits at the head of the
   prefetch FIFO from edge 2 for ever. The token does not skip, so T0's
   packet at edge 14 never leaves either. The design needs a starting credit
   of 512 against packets of at most 16 words.

The cases below come from the variants of the late change. The design's
figures replace the model's: a turn limit of 16 instead of 3, a count held at
31 instead of 5, and packets of up to 16 words.

Exhaustive service does not bound the wait (M1)
   At edge 1 the west neighbour starts P1 and T0 commits a 2-word packet.
   P1's header heads the upstream queue from edge 2. T0 commits its next
   packet in each cycle in which its last word leaves, keeps the token and
   sends 6 words at edges 3 to 11 while upstream waits. Under the late change,
   keep T0 saturated with 2-word packets and upstream backlogged, and check
   that at most 31 words of T0 leave between the arrival of an upstream
   header at the head of its FIFO and that header on ``bb_e_*``.

Turn count wraps
   T0 alone sends 2-word packets, 6 words by edge 10, and the count wraps
   from 5 to 0 at the sixth word. In the bench, let T0 send more than 31
   words alone and then present an upstream header. T0 must pass the token
   at its next packet end, and upstream must answer with 31 to 46 words.

Upstream keeps the token
   After reset, P1's header and a packet of T0 are ready in cycle 2. The
   count is 0, so the design serves T0 first, and the variant sends P1. In
   the bench, present an upstream packet and a packet of every tile in the
   same cycle after reset, and check the order T0, U, T1. Also hold the
   tiles idle with upstream backlogged, commit one packet in each tile in
   turn, and check that its header leaves within 15 words of upstream.

Answer skipped
   T0 sends a 2-word packet at edges 2 and 3. At edge 3 P1's header heads
   the upstream queue and T1 commits a packet. T0 has nothing more, so its
   turn of 2 words ends in cycle 3. The design sends P1 first, and the
   variant hands the token straight to T1. In the bench, run a T0 turn of 31
   words against 15-word upstream packets. Exactly 3 upstream packets must
   leave before T1's header.

Wrong reset of the last tile
   Both tiles commit a packet at edge 1. The design serves T0 first, and the
   variant T1. The bench case is the reset order above.

Turn limit too late or too early
   T0 sends a 3-word packet at edges 2 to 4, and at edge 4 T0 and T1 each
   commit a packet. T0 has reached the limit, so the design passes the
   token, and the variant that compares with 4 keeps it. With a 2-word
   packet T0 is below the limit at edge 3 and keeps the token, and the
   variant that compares with 2 passes it. In the bench, keep T1 ready and
   give T0 one 16-word packet (it must pass after it) and then 15-word
   packets (it must send two before it passes).

Answer waits for upstream
   T0 sends a 2-word packet at edges 2 and 3 and has nothing more, and T1
   commits at edge 3. In cycle 3 the answer starts with nothing to send, and
   the design hands the token to T1 in the same cycle. The variant keeps it
   with upstream, and the link stays idle with T1 ready and credit 2. In the
   bench, check that T1's header leaves in the cycle after T0's last word.

Longest waits
   Upstream waits 5 words when its header and T0's packet are ready at the
   same time after reset. T0 sends 2 words, waits for credit and sends 3
   more, and upstream's header leaves at edge 12. The 17-word wait of a tile is described under
   `Late change`_. In the bench, measure the largest wait of each source in
   the workload run against 31 and 277 words.

