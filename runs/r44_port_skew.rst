r44: the frozen top's port skew, measured as sign-off measures it
==================================================================

r43 left the frozen top with one sign-off miss: sign-off put
``u_regs/east_packets_q[7]`` (the last register of a scan chain, whose
output reaches ``scan_out[16]``) 0.513 ns before the mean clock arrival at
ss, against 0.5 ns, where the repair stage's fix session had timed it
0.242 ns early and left it. r44 finds the cause, mends the fix session and
runs the frozen top's repair stage again from its fix session. The late
change's top is in its own section below.

The cause
---------

Read on r43's final database with sign-off's parasitics at ss, in OpenSTA
sessions by hand (scratch scripts, not kept):

* For all 2,130 clock pins of the top's flip-flops, the arrival that
  sign-off wrote in its timing facts of the func mode at ss equals, within
  2 ps, the midpoint of the earliest and the latest rising arrival at the
  pin. With the 5% early and late derates, that midpoint is the arrival
  without derates. ``east_packets_q[7]``: earliest 5.159 ns, latest
  5.702 ns, midpoint 5.430 ns, sign-off's figure 5.430 ns.
* Sign-off's mean, 5.943 ns, is the mean of those midpoints over the 2,036
  flip-flops of clk, the same figure as the own clock-skew check's top
  mean.
* The fix session judged each port register by its latest arrival (5.702
  ns here) against the mean of the port registers' latest arrivals (5.944
  ns), which put the register 0.242 ns early. Both measures agree on the
  mean by chance: the latest arrivals of the port registers lie about
  5% above their midpoints, and the port registers lie below the mean of
  all flip-flops.
* r43's record said that OpenSTA with sign-off's parasitics gave
  5.702 ns; that was the latest arrival. A first probe here also read
  sign-off's SPEF without its own path divider (``|``), which leaves the
  hierarchical nets unannotated; read with it, the figures above agree.

In that measure 28 port registers of r43's top lay 0.41 to 0.51 ns before
the mean at ss: 24 west data registers, ``west_valid_q`` and
``credit_out_q`` of the elastic buffer, ``u_checker/rail_q[1]`` and
``east_packets_q[7]``.

The own clock-skew check judged the registers behind the tile ports, the
backbone ports and the register port only. With the scan ports and the
status outputs added (``scripts/clock_skew/clock_skew.tcl``), it fails on
r43's sign-off views at ss: ``scan clk: 40 registers from -0.513 to
+0.228 ns of the mean, 1 over 0.500 ns: FAIL``, the same register as
sign-off.

Changes
-------

* Commit 58746aa: the fix session measures the port registers' arrivals
  and their reference as sign-off does (``clock_pin_arrival`` and
  ``top_register_means`` in ``flow/repair.tcl``) and acts from 0.4 ns; the
  slow sessions keep their measure, so their databases are unchanged.
* Commit 38bd956: the fix session updates the timer before each reading.
  Read straight after ``insert_buffer`` or ``replace_cell``, the arrival at
  a clock pin is the one from before the edit (r44a below).

The frozen top's repair stage was run from its fix session onwards, with
the recipe's commands in order and 6 threads, from r43's database of the
session before (``6_repair_slew2.odb``); the stage's stamp was brought up
to date first, so that ``make`` built the final database and the GDS from
it. The sessions before the fix session run code that these commits leave
as it was, so their databases are those that the whole stage writes.

Frozen top, r44a (commit 58746aa)
---------------------------------

The fix session pulled in 2 late port registers and gave 31 a clock delay
(the 28 above and the four east data registers that r43 delayed too).
Full sign-off (``signoff run -j 8 --record signoff/rsu_top.toml``, no
pending rows): SIGNOFF PASS, 31 checks, port skew 0.427 ns at ss. But
``west_data_q[23]`` clocked 0.427 ns *after* the mean, where the fix
session had put it at the mean. Read on r43's slew database: after
``insert_buffer`` of a clkdlybuf4s50_1 at that register, its arrival still
read 5.526 ns (midpoint) until the timing was updated, and then 6.306 ns;
a clkdlybuf4s25_1 gives 5.974 ns against a mean of 5.963 ns. Every delay
cell of r44a had been chosen on the stale figure, which commit 38bd956
mends. r44a's database is not kept.

Frozen top, r44 (commit 38bd956)
--------------------------------

Repair stage from the fix session, 02:29 to 02:54. The fix session gave
the same 31 registers a delay cell, 27 clkdlybuf4s25_1 and 4
clkdlybuf4s50_1, each within 0.076 ns of the mean by its estimate; the
hold session moved its 4 hold buffers onto their loads. Full sign-off
(``signoff run -j 8 --record signoff/rsu_top.toml``, no pending rows)::

   PASS  clocks       13 of 13 items passed
   ...
   SIGNOFF PASS rsu_top: 31 passed; not applicable: frozen, rebuilt, record

Figures: setup +0.300 ns at ss, hold +0.030 ns at ff (+0.262 ns at ss,
+0.104 ns at tt), shift setup +20.04 ns; clk port registers within
0.328 ns of the mean at ss (``u_clock_ctrl/bc_q[7]``, after it), 0.204 ns
at tt and 0.135 ns at ff; clock-pin slew 129 ps at tt; worst slew
0.698 ns at an SRAM address pin at ss; 17,230 cells placed, 178,067 um2
of cells, 73.2%; power 132.05 mW; static drop 1.857% VDD and 1.947% VSS;
DRC, LVS and antennas clean. ``runs/signoff.csv`` holds these figures.

Own checks on r44's frozen top (``make -k checks``, on sign-off's
netlists and parasitics of r42's tile and r44's top): scan shift of every
chain of both levels in order; flat timing in both modes at every corner
(setup +0.300 ns at ss, hold into the tiles +0.023 ns at ff in func and
+0.022 ns in shift, from ``dc_valid[181]``); the port registers of every
port group against the top's mean at every corner, the scan and status
groups included (scan: -0.265 to +0.328 ns at ss); the summed drop
(1.865% VDD, 1.955% VSS against 3%). ``make tile-budgets`` fails as on
r43, with margins within 0.02 ns of r43's (maximum / minimum, ns):

.. list-table::
   :header-rows: 1

   * - Port group
     - Mode
     - Top
     - Tile's budget
     - Margin
   * - ``dc_addr`` input
     - func
     - 8.151 / 1.967
     - 9.209 / 2.451
     - +1.058 / -0.484
   * - ``dc_valid`` input
     - func
     - 8.182 / 1.982
     - 9.209 / 2.451
     - +1.027 / -0.469
   * - ``dc_ready`` output
     - func
     - 4.151 / -1.970
     - 3.791 / -2.451
     - -0.360 / +0.481
   * - ``scan_in`` input
     - func
     - 10.870 / 2.238
     - 10.609 / 2.201
     - -0.261 / +0.037
   * - ``stat_rdata`` output
     - func
     - 6.273 / -0.637
     - 4.541 / -2.451
     - -1.732 / +1.814
   * - ``dc_addr`` input
     - shift
     - 28.140 / 1.957
     - 30.209 / 2.451
     - +2.069 / -0.494
   * - ``dc_valid`` input
     - shift
     - 28.171 / 1.972
     - 30.209 / 2.451
     - +2.038 / -0.479
   * - ``pkt_ready`` input
     - shift
     - 3.924 / 2.202
     - 30.209 / 2.451
     - +26.285 / -0.249

Every other port group keeps its budget.

Release bars
------------

At commit 02c70e5, ``signoff run -j 8 --release signoff/rsu_top.toml`` on
r44's frozen top gave SIGNOFF PASS (32 checks, the record within 2% of
``runs/signoff.csv``), and ``signoff run -j 8 --release
signoff/rsu_tile.toml`` on r42's tile SIGNOFF PASS (29 checks). Release
1.0 also needs the late change's top, which has no layout on the present
RTL.

Rebuild of the repair stage
---------------------------

To show that the stage run by hand from its fix session is what the
committed flow builds, the whole repair stage ran again with ``make`` in a
separate checkout of commit 571b680, from a copy of r42's routed database
and its parasitics, 6 threads, 04:43 to 06:28 (104 min). Every session's
database (``6_repair_setup`` to ``6_repair``) equals r44's byte for byte
(``cmp``), the final repair database included.

Late change's top
-----------------

r43's route stage of the late change's top had reached a clean detailed
route and was stopped in its first antenna round. ``flow/route_resume.tcl``
(commit 58746aa) restarted it from the kept database at 01:14, 6 threads:
the antenna repair found the same 93 net violations as the stopped run
and put in 212 diodes, and the round's detailed routing went from 355
violations to 1 over about 60 passes by 06:48, when this record was
written. The restart writes no database before the stage's end, so a
stopped session loses that round; commit 2885032 keeps each round's
database for a later restart. No repair stage, sign-off or own check ran
on the late change's top in r44.
