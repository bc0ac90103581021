Top clock tree against its routes
=================================

Runs: r12, the top from synthesis to the hold session of the route stage
(commit a36498c, stopped there), and two trials of the clock-tree stage on
r12's placement (the second became commit 87355aa). Every figure below is
at ff_n40C_1v95 for hold and ss_100C_1v60 otherwise.

Cause
-----

On the routed top of r11 the tiles' column registers arrived 0.36 to
0.73 ns after the top's mean at ss, trunk buffers of the tree saw 1.42 ns
of slew, and hold missed by 0.071 ns behind a 0.1 ns margin at the tree.
All three come from one estimate. The tree was built and balanced with
clock wires at met3's resistance (0.16 ohm per um), but the router laid
most clock wire on met1 and met2. The clock nets of r11 by layer, from its
DEF and sign-off's SPEF at ss::

   trunk nets  36,351 um: met1 10,435, met2 4,807, met3 15,047, met4 5,893
   leaf nets   48,750 um: met1 23,266, met2 20,413, met3 4,284, met4 752
   resistance  0.77 ohm per um on both, vias included
   tile_clock_middle  2,008 um, 1,684 of them on met1, 3,045 ohm, 0.44 pF

The clock layer range (``set_routing_layers -clock met3-met5``) did not
move them: global routes of the same database with the range at met3 and
at met4 gave the same 537 um of met1 and 543 um of met2 on the trunk net
``clknet_1_1_0_clk`` and 814 to 1,047 um of met1 on the tiles' branch.

Fixes
-----

- Clock wires are estimated at 0.75 ohm and 0.16 fF per um.
- The tiles' branch runs from the clock pin through the nearest SRAM gap
  and along the channel with a buffer every 500 um at most. At every 300 um
  it took the tiles to 6.17 ns at ss and the tree needed 688 balancing
  buffers; at 500 um, 5.16 ns and 453.
- A tie cell beside each constant input (``repair_tie_fanout``), and the
  antenna rounds' diodes legalized with the tie cell's padding.
- Hold is repaired on the global routes at ff, in a session of its own.

r12 reached the global routes with setup at -0.007 ns after repair. Its
hold session then read -0.447 ns on the global routes, with 937 endpoints
under the 0.15 ns margin, 607 of them in the merge's FIFOs. The worst path
captured through two trunk nets that read 0.443 and 0.561 ns at ff, far
more than the tree had balanced on. Repair brought hold to -0.013 ns with
about 800 delay cells, and the incremental global route then stopped::

   [WARNING RSZ-0064] Unable to repair all hold checks within margin.
   [ERROR GRT-0232] Routing congestion too high.

Two more fixes went into the tree, tried on r12's placement:

- ``-distance_between_buffers 250`` for the tree builder, so that no trunk
  net is long enough for its route to stray far from the estimate.
- Each SRAM clock pin gets a buffer of its own beside it, fed in parallel
  with the nearest leaf buffer. Hung on the leaf net, as before, the pin of
  packet buffer 3 added 400 um of wire to it (0.64 ns at ff on the global
  routes).

.. list-table::
   :header-rows: 1

   * - Tree on r12's placement
     - Hold, placement estimate
     - Hold, global routes
     - Endpoints under 0.1 ns, global routes
   * - r12 (estimate fixed, branch buffered)
     - +0.100 ns
     - -0.447 ns
     - 937 under 0.15 ns
   * - trunk buffered every 250 um
     - +0.080 ns
     - -0.277 ns
     - 258
   * - and SRAM clock pins on their own buffers
     - +0.080 ns
     - -0.035 ns
     - 138

The hold session's margin is now 0.1 ns, and its incremental global route
may end congested, because the detailed part routes globally again from
scratch. Not checked here: the tiles' arrival after routing, which the
sign-off of r13 measures.
