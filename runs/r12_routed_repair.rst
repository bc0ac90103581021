Flow timing against sign-off, and the routed repair
===================================================

Runs: the new ``flow/extract.tcl`` and ``flow/timing.tcl`` on r11's routed
top (``final.odb``, equal to ``5_route.odb``), one session per mode and
corner, then the new repair stage on r11's ``5_route.odb`` at 4 threads
(commit 803d5d7). Sign-off's figures are those of r11's reports.

Timing
------

On r11 the routed repair stage read setup at -0.183 ns where sign-off read
+0.152 ns, and then changed 329 cells. The whole 335 ps came from the order
in which the session read its files. ``read_checkpoint`` reads the SDC
before any parasitics, and the SDC hangs the port delays from the mean
clock arrival (``at_mean_arrival``), which without parasitics came out
335 ps later. The free scan enable changed neither worst slack, and the
missing cut resistances cost 1.2 ps of setup and 3.8 ps of hold.

The flow now extracts each corner with sign-off's rules and cut
resistances, and reads the SPEF, the SDC and the SPEF again. It extracts
sign-off's network exactly (17,932 nets and 91,254 resistors at ss), and
every worst slack equals sign-off's, at the same endpoint:

.. list-table::
   :header-rows: 1

   * - Mode
     - Corner
     - Setup, flow / sign-off (ns)
     - Hold, flow / sign-off (ns)
     - Slew misses, flow / sign-off
   * - func
     - ss_100C_1v60
     - 0.1522 / 0.1522
     - 0.0784 / 0.0784
     - 42 / 42
   * - func
     - tt_025C_1v80
     - 2.1427 / 2.1427
     - -0.0399 / -0.0399
     - 10 / 10
   * - func
     - ff_n40C_1v95
     - 2.8301 / 2.8301
     - -0.0715 / -0.0715
     - 6 / 6
   * - shift
     - ss_100C_1v60
     - 19.5896 / 19.5896
     - 0.0784 / 0.0784
     - 42 / 42
   * - shift
     - tt_025C_1v80
     - 22.1229 / 22.1229
     - -0.0399 / -0.0399
     - 10 / 10
   * - shift
     - ff_n40C_1v95
     - 23.0532 / 23.0532
     - -0.0715 / -0.0715
     - 6 / 6

Sign-off also lists 90 SRAM address and mask pins against the view's
0.04 ns limit, which the flow's copy of the view leaves out and the SDC's
0.75 ns holds instead.

Repair
------

r11's repair started detailed routing at about 12,000 violations. Run
again with a count of unrouted nets, its own edits had destroyed the wires
of 736 nets, and the incremental global route, without
``-allow_congestion``, destroyed those of 676 more that merely crossed a
congested routing cell::

   destroyed by the script 736, without wires before detailed routing 1,412
   pass 0: 17,325 violations (r11: 13,003); with -allow_congestion: 7,567

The repair had also found 419 slew misses at a 30% margin against
sign-off's 42, worked from the wrong setup slack, and let cells move up to
164 um with every filler removed. The new stage uses sign-off's timing,
margins of 10% and 0.03 ns, clears fillers only within 10 um of a changed
cell, locks every other cell while legalizing, and routes only the nets
that it changed. On r11:

.. list-table::
   :header-rows: 1

   * - Session
     - Cells added or resized
     - Nets rerouted
     - Router violations by pass
     - Time
   * - slow (slew, setup)
     - 2
     - 6
     - 91, 10, 6, 0
     - 2.6 min
   * - fast (hold)
     - 122
     - 244
     - 380, 171, 157, 14, 3, 3, 0, then an antenna round 32, 6, 3, 0
     - 9.2 min

Hold went from -0.0715 to +0.0303 ns at ff and from -0.0399 to +0.0294 ns
at tt, in both modes, and setup moved by 1.6 ps or less. The hold repair
left one scan-data endpoint at -0.037 ns (RSZ-0064), so the fast session
puts a delay cell on each load pin still under its margin (five here).
The slow session's one buffer landed over a macro and was moved to its
edge, adding one slew miss. The 23 clock pins and the tied ``tile_id``
net among r11's slew misses are beyond this stage and are fixed in the
tree and at placement (r12). Sign-off was not run on this repaired r11.
