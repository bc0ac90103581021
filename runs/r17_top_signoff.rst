Top sign-off after the clean balance, and the routed repair
============================================================

Runs: r17 built the top from its placement at commit d05c8cb (4 threads),
with the tile of r16a. ``signoff run -j 6 signoff/rsu_top.toml`` ran on
its final database, with the tile's sign-off of r16a beside it. r19 reran
the routed repair and the finish stage of r17's routed database at commit
833fba9.

The route of r17
----------------

With each balance pass routed from scratch, the route's global part read
setup +0.027 ns after its repairs, and the hold session at ff went from
-0.012 to +0.064 ns. The detailed part's global route had no overflow,
and the router converged to no violations (27 minutes, then 22 for the
antenna rounds). Extracted, the routed database read setup -0.988 ns at
ss, on the reset's path from ``core_reset_n_q`` through the elastic
buffer's write select into merge FIFO 0, and hold -0.779 ns at ss from the
tiles into packet buffers 1 and 2's SRAM data inputs. The SRAMs now
arrive with the registers, so these hold misses are the tiles' own
earlier launch, which the ss hold repair then fixed.

.. list-table::
   :header-rows: 1

   * - Database (ss, func)
     - Setup (ns)
     - Hold (ns)
     - Slew misses
   * - routed (r16c)
     - -2.579
     - -0.888
     - 121
   * - routed (r17)
     - -0.988
     - -0.779
     - 98
   * - after the slow repair session (r17)
     - -0.295
     - +0.040
     - 176
   * - final (r17)
     - -0.295
     - +0.172
     - 179

Sign-off of r17
---------------

::

   SIGNOFF FAIL rsu_top (not signed off): 17 passed; failed: gatesim, equiv,
   rtl, structure, crossings, placement, power, ir, parasitics; open: slack,
   clocks, electrical, record

Most failures had one cause. The final netlist did not read back::

   ERROR: Cannot add cell `\tile_clock_0_0' because a signal with the same name was already created

The tree's tile branch names each buffer's output net after the buffer,
and a Verilog module keeps nets and instances in one name space. The
same 11 nets were the ones that ``parasitics`` found without parasitics.
The finish stage now renames such nets (commit 894bf30).

The clock-pin slew at tt passed (126 ps against 150 ps, 0 of 2,123 pins
over), and so did DRC, LVS, antennas, routing, the grid, the macros and
the port skew of the register clock. The remaining misses:

* ``placement``: one buffer (``place11780``) on a 25.8 um row segment at
  the foot of the gap between tiles 0 and 1, inside the tiles' 2 um halo,
  where tapcell put no tap. The repair stage now moves cells off such
  segments (commit 833fba9). The floorplan should not leave them.
* ``slack``: setup -0.295 ns at ss from ``u_pkt_buffer2/data_valid_q``
  to ``scan_out[19]``, and hold -0.047 ns at ff in the shift mode from
  ``s_axi_wstrb[1]`` into the register port (3 endpoints). The repair
  stage now ends with a hold session in the shift mode (commit a3228a2).
* ``clocks``: port skew at ss, ``u_pkt_buffer2/data_valid_q`` at 6.355 ns
  against a mean of 5.788 ns (0.567 ns, limit 0.5 ns). The register's
  leaf hangs on ``clkbuf_3_7_1_clk_regs``, which drives 437 fF at 0.66 ns
  of slew. The same late clock costs the scan_out[19] path its setup.
* ``electrical``: 179 pins over 0.75 ns at ss and 6 at tt, worst 1.323 ns.
  The slow repair session estimated 52 before its hold buffers and diodes
  were routed. The repair stage now runs its slow session twice (commit
  214a2b7).

The repair of r19
-----------------

r19 ran the repair and finish stages of commit 03cb334 on r17's routed
database: two slow sessions, then hold at ff in the func and the shift
mode, the tapless row segments removed (3 segments, 22 fillers) and
``place11780`` moved one row down, and ``u_pkt_buffer2/data_valid_q``
pulled onto its cluster buffer's input net (0.561 ns after the mean of
41 port registers, 0.264 ns earlier after the move). Sign-off ran with
``-j 10`` in 13 minutes::

   SIGNOFF FAIL rsu_top (not signed off): 21 passed; failed: gatesim, equiv,
   rtl, power, ir, clocks, record; open: slack, electrical

``clocks`` and ``record`` failed only because their pending rows had
nothing left under them: every clock item passed (port skew 0.308 ns at
ss, clock-pin slew 126 ps at tt), and ``--record`` wrote the row.
``placement``, ``parasitics``, ``structure`` and ``crossings`` passed once
the netlist read back.

.. list-table::
   :header-rows: 1

   * - Item
     - r17
     - r19
   * - setup at ss (ns)
     - -0.295
     - -0.234 (one output, scan_out[19])
   * - hold at ff, func / shift (ns)
     - +0.030 / -0.047
     - -0.026 / -0.027
   * - port skew at ss (ns)
     - 0.567
     - 0.308
   * - slew misses at ss / tt
     - 179 / 6
     - 85 / 33
   * - placement (taps)
     - 1 cell
     - pass

``equiv`` then showed a fault of the tree stage that the unreadable
netlist of r17 had hidden: packet buffer 1's SRAM read clock (``clk1``)
hangs on ``clknet_0_reg_clk``, because the stage took the nearest leaf of
any net ending in ``_clk``, and the gated register clock's leaves end so
too::

   macros fail 1 of 3375 macro inputs differ from the synthesised netlist: u_pkt_buffer1.u_sram.u_macro/clk1

Every gate-level run then failed, and with them power and the drop. The
filter is fixed at commit c0c4c7f, which changes the tree stage; no run
has been made with it. The hold misses at ff (``dc_valid`` into tile 2,
36 endpoints) follow the ports' reference, which moved with the pulled-in
register. The slew misses sit on long nets that the antenna rounds loaded
with diodes (22 on one net into merge FIFO 0), which no session buffers
again.

The own checks (``make -k checks`` on r19's sign-off netlists and
parasitics) passed scan shift at both levels, flat timing in both modes
at every corner (worst setup +0.031 ns at ss, worst hold +0.004 ns at ff in
shift) and the port registers across the levels (the tiles' column
registers +0.12 to +0.49 ns after the top's mean at ss). The summed drop
had no top drop to read.

The SRAM clock fed again (r21)
------------------------------

r21 tried the tree stage's fix on r19's routed database without a new
tree: ``flow/sram_clock_refeed.tcl``, run through the repair stage's edit
hook in a slow session, moved ``sram_clock_buffer5`` from
``clknet_0_reg_clk`` to ``clknet_3_3_1_clk_regs``, the feed of the same
SRAM's other clock buffer. A fast session followed, then the finish stage
and the GDS, each session started by hand with the stage's own variables
(the run's script is not part of make)::

   sram_clock_refeed: sram_clock_buffer5 moved from clknet_0_reg_clk to clknet_3_3_1_clk_regs
   repair: before repair after 16 s, setup -0.234 ns, hold 0.209 ns, 85 slew, 0 capacitance violations
   repair: after repair, before routing after 35 s, setup -0.234 ns, hold 0.290 ns, 58 slew, 0 capacitance violations
   repair: before repair after 13 s, setup 3.240 ns, hold -0.023 ns, 0 slew, 0 capacitance violations

Sign-off then passed equivalence, the gate-level runs, power and the drop,
and every hold; what stays open is one setup endpoint and the slew:

::

   SIGNOFF OPEN rsu_top (not signed off): 27 passed; open: slack, electrical

.. list-table::
   :header-rows: 1

   * - Item
     - r19
     - r21
   * - setup at ss (ns)
     - -0.234
     - -0.181 (one output, scan_out[19])
   * - hold at ss / tt / ff (ns)
     - +0.209 / +0.007 / -0.026
     - +0.325 / +0.095 / +0.029
   * - slew misses at ss / tt
     - 85 / 33
     - 40 / 6
   * - equivalence, gate-level runs
     - fail (SRAM clk1)
     - pass
   * - power in the workload (mW)
     - \-
     - 131.3
   * - static drop, VDD / VSS (%)
     - \-
     - 1.996 / 1.976

The run was signed off twice: first with the pending rows of r19, whose
equivalence, gate-level, power and drop rows then had nothing under them,
and again with those rows removed and ``--record``, which gave the verdict
above. r21 is the best routed top so far, but it was made by hand from
committed scripts, not by make: the flow now carries the fix in the tree
stage instead (commit c0c4c7f), which no run has built.

``make -k checks`` on r21's sign-off netlists and parasitics passed every
own check: scan shift through every chain of both levels, flat timing in
both modes at every corner (worst setup +0.043 ns at ss, worst hold
+0.042 ns at ff), the tiles' port registers within +0.48 ns of the top's
mean at ss, and the summed drop (2.004% VDD, 1.984% VSS against 3%).
