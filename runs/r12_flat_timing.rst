Flat timing of r11: annotation and the two flat misses
=====================================================

Runs: ``make flat-timing``, ``make clock-skew``, ``make flat-timing-fault``
and the new ``make flat-annotation-fault`` on r11's sign-off netlists and
SPEFs, single-threaded sta (commit a3dd04b, which adds the tt corner and
the annotation check). No layout stage ran.

Annotation
----------

Every flat session of r11 reported 1,339 drivers unannotated. None of
them has a load, so no net that times anything was missing. Both SPEFs
use ``|`` as divider, so the escaped flat names match, and OpenSTA joins
each tile port net to the top net that continues it at the tile's pin
(``pkt_valid[0]``: 0.0611 + 0.0018 pF in the two SPEFs, 0.0626 pF read).
The join holds only with the top's SPEF read first; read last, it
replaces 3,600 joined networks, which the old count would not have seen.

.. list-table::
   :header-rows: 1

   * - Drivers without a load
     - Count
   * - clock-tree dummy loads (``clkload*``)
     - 1,131
   * - SRAM port 0 read data (port 0 only writes)
     - 160
   * - unused tie-cell outputs
     - 21
   * - cells whose output reaches nothing (``scan_out`` tie buffers, three
       gates of the merge's copy B)
     - 23
   * - unread inputs ``s_axi_araddr[1:0]``, ``s_axi_awaddr[1:0]``
     - 4

The session now names these classes and stops with ``FAIL, unannotated
nets`` on any other unannotated or partly annotated driver. With every
tenth tile net dropped it stops as it should::

   flat_timing: func ss_100C_1v60: extracted parasitics, 5612 drivers with loads unannotated, 360 partially annotated, 1339 without a load left out
   flat_timing: func ss_100C_1v60: FAIL, unannotated nets

The 23 dead cells are left in the frozen netlists (they cost no timing).

Results of r11
--------------

.. list-table::
   :header-rows: 1

   * - Mode
     - Corner
     - Setup (ns)
     - Hold (ns)
     - Hold into the tiles (ns)
   * - func
     - ss_100C_1v60
     - -0.317
     - +0.078
     - +0.298
   * - func
     - tt_025C_1v80
     - +1.808
     - -0.040
     - 0.000
   * - func
     - ff_n40C_1v95
     - +2.627
     - -0.071
     - +0.011
   * - shift
     - ss_100C_1v60
     - +19.113
     - +0.078
     - +0.298
   * - shift
     - tt_025C_1v80
     - +21.883
     - -0.078
     - 0.000
   * - shift
     - ff_n40C_1v95
     - +22.901
     - -0.075
     - +0.011

Setup at ss, -0.317 ns flat against +0.152 ns for the top alone, is the
same path (``bb_e_credit`` to ``u_ring_merge/u_state_b/credit_in_q``), equal
stage for stage. Only the clock edge that the port's input delay hangs
from differs. The constraints take it from the register nearest the mean
clock arrival. Sign-off times the top with the tiles as views, so the mean
is over the top's 2,029 registers (5.737 ns). The flat session adds the
tiles' 15,156 registers, which arrived 0.49 to 0.55 ns later, and the
reference moved from 6.035 to 6.505 ns::

   group top    2029 pins, mean 5.737 ns, nearest u_ring_merge/g_source[1].u_fifo/entry_q[33]$_DFF_P_/CLK at 5.748
   group all   17195 pins, mean 6.195 ns, nearest u_tile1/g_column[38].u_fifo/entry_q[9]$_DFF_P_/CLK at 6.195
   u_tile0 clk pin arrival late 4.121 ns, registers mean 6.238 ns, so internal 2.313 ns

The tile itself matches its view (2.31 ns inside against the view's
2.30 ns). The lateness is the top's tile branch, balanced on estimates
and slow once routed (its three buffers at 1.039, 0.609 and 0.928 ns at
ss). The same cause gives the shift-mode hold miss on ``s_axi_rdata[19]``
(+0.116 ns for the top alone) and the failing port-register check at ss,
and r12 fixes it in the tree.

Hold into the tiles at ff (+0.011 ns) is ``u_pkt_buffer2/ready_q`` through
``u_tile2/pkt_ready`` to the framer's ``skid_valid_q``: the tile's register
is clocked 0.480 ns after the top's, against a data path of 0.482 ns.
The top alone read +0.099 ns on it with the tile's view, and of the
0.088 ns between them about 0.049 ns is the 0.215 ns clock slew at the tile
pin, which the view takes as an ideal edge. A faster branch with sharper
edges helps both levels.
