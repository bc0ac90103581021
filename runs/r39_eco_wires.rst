r39 to r41: the late change's top, nets split along their routed wires
======================================================================

r38 (``runs/r38_eco_straps.rst``) failed sign-off on one setup path and
on slew and capacitance, every miss on a net that the repair stage's fix
session had changed. Reading the routed wires showed why the fix
session's own estimate had missed them. The session times a new net
without wires and splits a slow net on the straight line from driver to
loads. Nets from the channel to the strip south of the SRAMs cross the
SRAM row through the 55 um gaps between SRAMs, and where a gap has no free
track the router takes them round the next one:

======================================  =========  ===========  =================================
Net (r38)                               Driver     Routed wire  Sign-off at ss
======================================  =========  ===========  =================================
``net18190`` (to the merge FIFO)        clkbuf_1   1,117 um     4.10 ns slew, 222.5 fF, -0.666 ns
``slew_split_net_018191`` (``u_regs``)  buf_8      1,964 um     0.975 ns at the driver, 1.29 ns
``u_pkt_buffer3/read_data[29]``         SRAM       106 um       28.75 fF (at most 27.56)
======================================  =========  ===========  =================================

The second net's split buffer stood 25 um from the ``clkbuf_16`` that had
driven the whole net before: the straight line to the loads runs down a
gap with no row, so the first point with room lay by the driver.

Fix (commit a5289ed)
--------------------

A wires session follows the fix session on the late change's top. At ss,
on the fix session's extracted parasitics, it takes every net over the
slew or capacitance limit, builds a graph of its routed wire (joined
through pin shapes), finds the point halfway along the wire to the
farthest load, and puts a ``buf_8`` into the nearest gap of fillers within
25 um of it, driving every load beyond that point. A weaker buffer that
drives such a net gets ``buf_8`` strength. The session then legalizes and
routes only what it changed, as the other sessions do. Commit 13a3daf
(moved buffers get ``buf_8``) was taken out again, so that the sessions up
to the fix session repeat r38's, and the frozen top runs the same commands.

On a copy of r38's repaired database the session read exactly sign-off's
figures before it ran (setup -0.666 ns, 10 slew and 2 capacitance pins)::

    repair: wire18210 driving net18190, sky130_fd_sc_hd__clkbuf_1 replaced by sky130_fd_sc_hd__buf_8
    repair: net18190 over the slew limit split at (3069, 590) um, 670 of 1117 um along its wire, for 5 loads
    repair: slew_split_net_018191 over the slew limit split at (1520, 598) um, 786 of 1964 um along its wire, for 3 loads
    repair: u_pkt_buffer3/read_data\[29\] over the capacitance limit split at (3522, 166) um, 21 of 106 um along its wire, for 2 loads
    repair: 6_repair_wires written after 137 s

r39
---

``make eco NUM_THREADS=8`` at commit a5289ed, tile and frozen top held.
Only the repair stage and the finish ran again (85 minutes). The fix
session's database equals r38's byte for byte (md5), and the wires session
did what it had done on the copy. ``signoff run --record``: SIGNOFF FAIL,
29 checks passed, ``electrical`` failed on one pin::

    fail capacitance/func/ss_100C_1v60: 1 pins over; worst u_pkt_buffer3/u_sram/u_macro/dout1[30] 28.06 fF (at most 27.56)

The split buffer of ``dout1[29]``, put a fifth of the way along that wire,
lay right under the next output pin, and the rerouted wire of ``dout1[30]``
went round it. In r38 that pin was under its limit.

Fix (commit 9d97008): a net over the capacitance limit is also split near
halfway, away from the SRAM's row of output pins, and the wires session
runs twice, so that the second one takes any neighbour that the first
one's routing pushes over.

r40
---

``make eco NUM_THREADS=8`` at commit 5bcd227: the repair stage and the
finish again (98 minutes). The fix session's database again equals r38's.
The first wires session split ``dout1[29]`` halfway (53 of 106 um), the
second found nothing over a limit, and the last fast session changed
three cells. ``signoff run --record``: SIGNOFF FAIL, 29 checks passed,
``electrical`` failed on the same pin as in r39::

    fail capacitance/func/ss_100C_1v60: 1 pins over; worst u_pkt_buffer3/u_sram/u_macro/dout1[30] 28.04 fF (at most 27.56)

The flow's extraction of that net equals sign-off's (27.86 to 28.04 fF,
the same in the flow's parasitics and in sign-off's), but OpenSTA in the
flow reports no violation on it: the SRAM's Liberty view gives the limit
to the bus ``dout1``, and OpenSTA checks no limit that a bus gives its
bits (it flagged ``dout1[29]`` at 28.75 fF in r38 for a reason not
found). Fix (commit 68cf038): the wires sessions read each macro's
Liberty view and add every macro output whose net exceeds its bus's or
pin's ``max_capacitance``. On r40's final database that check found this
pin alone and the session split it halfway along its 107 um wire.

r41
---

``make eco NUM_THREADS=8`` at commit 68cf038: the repair stage and the
finish again (90 minutes); the fix session's database again equals r38's.
The first wires session found both SRAM outputs over the bus limit::

    repair: u_pkt_buffer3/u_sram/u_macro/dout1[29] drives 28.75 fF, over its Liberty limit of 27.56 fF
    repair: u_pkt_buffer3/u_sram/u_macro/dout1[30] drives 28.08 fF, over its Liberty limit of 27.56 fF
    repair: 4 nets split along their wires

and the second found nothing. ``signoff run --record``: SIGNOFF PASS,
30 checks passed (``lock``, ``rebuilt``, ``faults`` and ``record`` not
applicable in the build's worktree), the worst capacitance at ss now
``dout1[30]`` at 26.27 fF. The own checks pass on it: scan shift of every
chain, flat timing in both modes at every corner, the tiles' column
registers -0.195 to +0.158 ns from the top's mean at ss, the summed drop
1.825% on VDD, the macros in the frozen top's places.

.. list-table::
   :header-rows: 1

   * - Figure (sign-off)
     - r38
     - r39
     - r40
     - r41
   * - Setup at ss
     - -0.666 ns
     - +0.047 ns
     - +0.047 ns
     - +0.047 ns
   * - Hold
     - +0.031 ns
     - +0.031 ns
     - +0.031 ns
     - +0.031 ns
   * - Slew pins over 0.75 ns at ss
     - 10
     - 0
     - 0
     - 0
   * - Capacitance pins over the limit at ss
     - 2
     - 1
     - 1
     - 0
   * - clk port registers from their mean at ss
     - not kept
     - 0.387 ns
     - 0.387 ns
     - 0.387 ns
   * - Static drop, VDD
     - 1.817%
     - 1.817%
     - 1.817%
     - 1.817%
   * - Power
     - 132.56 mW
     - 132.56 mW
     - 132.56 mW
     - 132.56 mW
   * - Verdict
     - FAIL: slack, electrical
     - FAIL: electrical
     - FAIL: electrical
     - SIGNOFF PASS

The frozen top and the tile were built again at commit a5289ed in the
release clone's build (repair stage and finish, 6 threads): the frozen
top's final database equals r35f's byte for byte (md5 821bee94), and
sign-off gave SIGNOFF PASS for both (tile 28 checks, top 30; setup +0.082
ns, hold +0.031 ns, 131.74 mW).

Weaknesses: the wires session judges only ss, where slew and the SRAMs'
capacitance bind; the last fast session after it repairs hold at ff and
is not followed by another slew check. Its split point needs a gap of
fillers within 25 um of the wire, so a net whose wire runs only through
gaps between SRAMs is left, with a line in the log.
Layout pictures of the final databases: ``runs/rsu_top_eco_final_r40.png`` (r40) and ``runs/rsu_top_eco_final_r41.png`` (r41).
