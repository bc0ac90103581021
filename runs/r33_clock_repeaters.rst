Top: clock repeaters in the tree stage
======================================

Run: r33, the top rebuilt by make from its tree stage at commit 75b1b89
(route stage's detailed part at 3e615b1), on r32's synthesis, floorplan
and placement, with 6 threads.

Long clock nets
---------------

r27 and r32 reached sign-off with 45 slew pins at ss on three clock nets
that the tree stage left long, and ``repair_design`` never buffers a
clock net:

.. list-table::
   :header-rows: 1

   * - Net (r32)
     - Driver
     - Loads
     - Pins over at ss
   * - ``clknet_leaf_10_clk``
     - leaf of the clock gates' tree at x 2,684 um
     - four balancing chains at x 1,933 to 3,857 um, 27 diodes
     - 32
   * - ``clknet_3_7_1_clk_regs``
     - level 3 of the register tree
     - leaves and an SRAM clock buffer up to 947 um away
     - 9
   * - ``clknet_1_0_2_clk``
     - trunk of the clock gates' tree
     - loads up to 2,145 um away
     - 4

The tree builder clusters the 45 clock gates as macros, without the
diameter limit that it keeps for registers, so one leaf net of the gates'
tree spans the south strip. Splitting these nets in the repair stage
moved branches of a balanced tree (r29: hold -1.279 ns). The tree stage
is where the balancing sees such a buffer.

The repeater step
-----------------

Commit 75b1b89 adds ``repeat_long_clock_nets`` to the top's tree steps,
after the tiles' branch and the cluster buffers and before the balancing.
For each clock net other than the root net and the tiles' branch, the
loads farther than 700 um from the driver are grouped by 500 um median
cuts, and a chain of ``clkbuf_16`` repeaters at most 500 um apart runs
from the driver toward each group's centroid. A repeater that would fall
on a macro moves to the nearer of its north and south edges. A first
version repeated every load beyond 400 um with ``clkbuf_8`` on its own
chain: it added 90 repeaters, the balancing target moved from 5.157 to
5.949 ns and 368 balancing buffers were needed. The kept version:

.. list-table::
   :header-rows: 1

   * - Tree stage, on r32's placement
     - r32
     - r33
   * - Repeaters
     - 0
     - 13 on 9 groups
   * - Balancing target (ns, estimate)
     - 5.157
     - 5.157
   * - Balancing buffers, tree stage
     - 231
     - 267
   * - Balancing buffers, global routes
     - 59
     - 103
   * - Target on the global routes (ns)
     - 5.959
     - 6.149

Route
-----

The global part routed with no overflow. The hold session that follows
read -0.180 ns at ff on 330 endpoints (r32: -0.224 ns on 244) and left
-0.154 ns. The detailed part's first full global route then ended at
662 overflowed gcells, 479 of them on met5, and stopped the stage
(GRT-0116), the channel's signature of r22 and r28. Commit 3e615b1 lets
the detailed part's first global route keep its overflow. Its
``repair_design`` then added 197 buffers on 152 nets, and the second full
global route, which still refuses overflow, passed. The detailed router
went from 16,962 to 0 violations in 64 minutes, with another run sharing
the cores.

Repair
------

The repair stage ran the sessions of commit 75b1b89 on r33's route. Each
session's own figures at its corner, before and after its repair (its
routing follows):

.. list-table::
   :header-rows: 1

   * - Session
     - Corner
     - Setup before (ns)
     - Setup after (ns)
     - Hold before (ns)
     - Hold after (ns)
     - Slew pins before
     - Slew pins after
   * - setup
     - ss
     - -1.215
     - +0.025
     - -0.842
     - +0.030
     - 75
     - 63
   * - slow
     - ss
     - +0.026
     - +0.069
     - +0.031
     - +0.031
     - 123
     - 49
   * - fast
     - ff
     - \-
     - \-
     - -0.054
     - +0.030
     - 25
     - 25
   * - shift
     - ff
     - \-
     - \-
     - -0.038
     - +0.030
     - 25
     - 25
   * - slew
     - ss
     - +0.078
     - +0.078
     - +0.183
     - +0.183
     - 81
     - 46

r32's slew session began at 179 pins at ss, r33's at 81: the clock nets
no longer reach it. The first run of the slew session split six nets and
stopped at legalization (DPL-0036): two split buffers, one moved off
packet buffer 3 into the lower merge column and one in the gap between
packet buffers 1 and 2, found no free site within 60 um. The split now
leaves a net whose midpoint lies on a macro or within 30 um of one, whose
route runs round the macro in any case. Run again, the session split one
net and left 46 pins over before routing. The slew sessions were run by
hand with the commands of the make recipe, at the repair script of the
commit that records this run, because the recipe had stopped.

Sign-off
--------

The finish stage ran by make on the slew sessions' database. Sign-off
(``signoff run -j 8 signoff/rsu_top.toml`` at commit 305606b):

.. list-table::
   :header-rows: 1

   * - At sign-off
     - r32
     - r33
   * - Setup between registers at ss (ns)
     - -0.228
     - +0.081
   * - Output setup at ss (ns)
     - +1.712
     - -0.383 (``scan_out[12]``)
   * - Hold, worst (ns)
     - +0.027
     - +0.032
   * - Slew pins at ss, tt, ff
     - 94, 7, 2
     - 44, 26, 25
   * - Capacitance pins
     - 1
     - 0
   * - Port registers of clk from their mean at ss (ns)
     - 0.436
     - 0.946 (limit 0.5)
   * - Clock-pin slew at tt (ps)
     - 126
     - 126
   * - Power (mW)
     - 131.08
     - 132.32
   * - Static drop, VDD
     - 1.994%
     - 1.999%
   * - Cell area (um2)
     - 173,289
     - 180,150
   * - Placed cells
     - 16,940
     - 17,457

Sign-off gives SIGNOFF FAIL on ``clocks`` and ``record``, with ``slack``
and ``electrical`` open. What it gained: every register path meets setup
at ss for the first time on a make-built top, including r32's path from
``core_reset_n_q`` (now +0.081 ns), the capacitance pin is gone, and the
slew pins at ss halve. The 44 pins at ss sit on six nets:
``clknet_3_7_1_clk_regs`` (11), whose loads at 486 to 682 um lie inside
the repeaters' 700 um reach, and the five data nets that the slew
sessions left because their midpoints lie beside a macro (``net2141``
12, ``net11090`` 8, ``net11051`` 8, and two with one pin each). At tt
and ff the same clock net and the two merge FIFO nets stay over, 26 and
25 pins.

What it lost: ``u_pkt_buffer2/data_valid_q`` clocks 0.946 ns after the
mean of the clk port registers at ss (0.562 ns at tt), against 0.436 ns
in r32, so ``clocks`` fails. Its clock path, timed with the flow's own
script on r33's final database and its extraction at ss, runs through
``clkbuf_3_7_1_clk_regs`` and then ``clkbuf_leaf_28_clk_regs``, which takes
1.452 ns against 0.3 to 0.4 ns for every other stage of the tree: the leaf
buffer's input is the far end of ``clknet_3_7_1_clk_regs``, the same net
that carries 11 of the slew pins. The port skew and those pins share that
one cause. ``scan_out[12]`` misses setup by 0.383
ns in the func mode on a path of 4.4 ns of buffered wire from tile 3's
scan output, a chain of five ``buf_12`` and ``buf_16`` on 170 to 260 fF
each. ``make -k checks`` on r33's final netlist: flat timing fails at ss
in the func mode alone, on the same output (-0.415 ns flat), and passes
in both modes elsewhere (hold +0.030 ns at ff); scan shift, the port
registers across the levels and the summed drop (2.008% VDD) pass.

.. figure:: rsu_top_route_r33.png

   r33's routed top (``make`` layout picture of its final database).

Next steps, from this run: a reach that covers the register tree's level
3 nets (``clknet_3_7_1_clk_regs`` has loads at 486 to 682 um), and a split buffer placed at the nearest free site
on the way to its loads instead of leaving the net.
