Top route on a new build machine
================================

Runs: ``make -j3 finish`` at 4 threads into an empty build folder, first at
commit c4caeeb (r16a), then at e998516 (r16b) and 0ffff83 (r16c), each
time from the stage that its change touched. The tile rebuilt from scratch
in r16a and passed sign-off again with r06's figures (setup +0.654 ns, hold
+0.049 ns), so the tile's views equal those of r06 and r11.

Clock balance on the global routes (r16a)
-----------------------------------------

The second balance of the top's tree, on the global routes at ss, chased
its own target. Each pass delayed every group to the latest group's mean
clock arrival, with chains of ``clkbuf_4`` estimated at 0.2 ns each. On
the global routes a buffer of the chain took about 0.245 ns, so the
delayed groups passed the old latest group and became the new one::

   balance: pass 1 on global routing, ungated 5.902 ns, tiles 5.930 ns, latest 6.470 ns, 51 groups delayed
   balance: pass 2 on global routing, ungated 6.581 ns, tiles 6.668 ns, latest 6.870 ns, 46 groups delayed
   balance: pass 3 on global routing, ungated 6.836 ns, tiles 6.893 ns, latest 7.228 ns, 47 groups delayed
   balance: pass 4 on global routing, ungated 7.302 ns, tiles 7.334 ns, latest 7.486 ns, 41 groups delayed
   balance: 301 balancing buffers inserted

The global part's repairs then added 426 buffers for 568 slew misses, and
the incremental route that followed stopped::

   [ERROR GRT-0116] Global routing finished with congestion.

The balance now keeps the first pass's latest group as its target and
rounds each chain's length down, so a group never passes the target by
more than the error of one buffer. The same placement then balanced in
two passes with 87 buffers (r16b)::

   balance: pass 1 on global routing, ungated 5.626 ns, tiles 5.400 ns, latest 6.055 ns, target 6.055 ns, 49 groups delayed
   balance: pass 2 on global routing, ungated 6.041 ns, tiles 6.150 ns, latest 6.169 ns, target 6.055 ns, 1 groups delayed

The tree stage's own balance, on placement estimates, took the same
change: 231 buffers in two passes, against 317 in four.

Incremental routes of the repairs (r16b)
----------------------------------------

With the balance fixed, the detailed part stopped at the same error. Its
full global route of the hold session's database had no overflow
(30.25% of the resources used), and the antenna repair (1,078 diodes, 478
jumpers) and the slew repair (143 buffers) that followed were routed
incrementally, which ended congested. An incremental route moves only the
changed nets and leaves the others where they are, so a few hundred
changed nets in the dense merge column found no room.

The top now ends each part's repairs with a full global route of every
net, and repairs the antennas on that route last (``route_global_again``
in the top's route steps). The global part's setup estimate went from
-1.205 ns on its congested incremental routes to -0.324 ns on the full
route of the same database.

Routed top of r16c
------------------

The detailed route converged to no violations in 36 minutes and its
antenna rounds in another 22. Extracted at ss, the routed database read::

   timing: func ss_100C_1v60 setup -2.5790 ns at scan_out[13] (from u_tile3/scan_out[1])
   timing: func ss_100C_1v60 hold -0.8877 ns at u_pkt_buffer1/u_sram/u_macro/din0[11] (from u_tile1/pkt_data[11])

The setup misses were all on scan ports. Tile 3's ``scan_out[1]`` reached
its port on the south edge through a net of 1.104 pF, 7.1 ns at ss. Its
buffers stood on a detour: one net ran from the channel under tile 3 up to
the north edge, west along it to the gap between tiles 1 and 2 and down
to the south strip. They came from the global part's slew repair, which
had been timed on the congested incremental routes left by the balance
passes. The routed repair (``make repair``) could not undo them and ended
at -2.337 ns.

The hold miss was an SRAM clock that arrived 0.93 ns after the launch
from tile 1. The SRAMs' own clock buffers hang on leaves of the register
tree, so the balance pass that delayed the ungated registers by 0.42 ns
delayed the SRAMs too, and the same pass gave them two buffers of their
own. The flow repaired hold only at ff, where the same path had room.

For r17 each balance pass routes every net again from scratch, the SRAMs
are delayed only in a pass that delays no other group, and hold is also
repaired at ss, in the route's global part and in the routed repair's
slow session.
