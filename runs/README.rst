Runs
====

Each row is one run that decided something. Slack is at ss_100C_1v60 in the
``func`` mode (setup) and at ff_n40C_1v95 (hold), as the stage's own report
gives it; placement and clock-tree figures use estimated parasitics, and
sign-off figures extracted ones. Overflow is global-route overflow in
gcells. A dash means the stage did not produce the figure. The records
beside this file give the cause and the fix.

.. list-table::
   :header-rows: 1

   * - Run
     - Level
     - Stage reached
     - WNS (ns)
     - TNS (ns)
     - Hold (ns)
     - Overflow
     - DRC
     - Area (um2)
     - Record
   * - synth-d2
     - tile
     - synthesis, depth 2
     - +1.634
     - 0
     - \-
     - \-
     - \-
     - 128,234
     - r01_trial_synthesis
   * - synth-d3
     - tile
     - placement, depth 3
     - \-
     - \-
     - \-
     - \-
     - \-
     - 169,035
     - r01_trial_synthesis
   * - place-d2
     - tile
     - placement
     - +1.211
     - 0
     - \-
     - 0
     - \-
     - 175,221
     - r02_placement
   * - place
     - top
     - placement
     - +1.745
     - 0
     - \-
     - 3,593
     - \-
     - 2,892,869 (macros included)
     - r02_placement
   * - cts-1
     - top
     - clock tree
     - \-
     - \-
     - not repaired
     - \-
     - \-
     - \-
     - r04_top_clock_tree
   * - cts-2
     - top
     - clock tree (failed in legalization)
     - \-
     - \-
     - \-
     - \-
     - \-
     - \-
     - r04_top_clock_tree
   * - route-3
     - tile
     - GDS and sign-off
     - +0.760
     - 0
     - +0.052
     - 0
     - 0
     - 195,489
     - r03_tile_signoff
   * - route-4
     - tile
     - GDS and sign-off
     - +0.779
     - 0
     - +0.047
     - 0
     - 0
     - 196,730
     - r05_tile_signoff
   * - route-5
     - tile
     - GDS and sign-off (SIGNOFF PASS)
     - +0.654
     - 0
     - +0.049
     - 0
     - 0
     - 198,572
     - r06_tile_signoff
   * - place-85
     - top
     - placement, channel 85 um, register block fenced
     - +2.404
     - 0
     - \-
     - 0
     - \-
     - 2,914,019 (macros included)
     - r07_top_channel
   * - cts-3
     - top
     - clock tree built in steps, hold to 0.05 ns
     - +2.215
     - 0
     - +0.050
     - \-
     - \-
     - 2,927,549 (macros included)
     - r08_top_clock_tree
   * - route-top-1
     - top
     - global route after the clock tree (failed)
     - \-
     - \-
     - \-
     - 7,661
     - \-
     - \-
     - r08_top_clock_tree
   * - route-top-2
     - top
     - GDS and sign-off (SIGNOFF FAIL)
     - -0.900
     - -23.8
     - -1.053
     - 0
     - 192
     - 184,907 (cells only)
     - r09_top_signoff
   * - route-top-3
     - top
     - global route, met1 and met2 capacity cut (failed)
     - \-
     - \-
     - \-
     - 5,107
     - \-
     - \-
     - r09_top_signoff
   * - grt-trials
     - top
     - global route of the clock-tree database, hold margin, clock clusters, tile gaps closed
     - +0.459
     - 0
     - +0.295 (ss)
     - 0
     - \-
     - \-
     - r10_top_route_estimate
   * - grt-straps
     - top
     - global route with 3.2 um met4 straps (failed)
     - \-
     - \-
     - \-
     - 1,014
     - \-
     - \-
     - r10_top_route_estimate
   * - route-top-4
     - top
     - GDS and sign-off from a clean checkout (SIGNOFF FAIL)
     - +0.152
     - 0
     - -0.071
     - 0
     - 0
     - 183,590 (cells only, global route)
     - r11_top_signoff
   * - repair-top-1
     - top
     - repair on the routed top, detailed routing stopped after 55 minutes
     - \-
     - \-
     - \-
     - \-
     - 432 (router)
     - \-
     - r11_top_signoff
   * - repair-top-2
     - top
     - repair on r11's routed top with sign-off's timing
     - +0.152 (moved 1.6 ps at most)
     - 0
     - +0.030
     - \-
     - 0
     - \-
     - r12_routed_repair
   * - route-6
     - tile
     - GDS and sign-off on a new machine (SIGNOFF PASS)
     - +0.654
     - 0
     - +0.049
     - 0
     - 0
     - 198,572
     - r16_top_route
   * - route-top-5
     - top
     - global route, clock balance ran away (failed)
     - \-
     - \-
     - \-
     - GRT-0116
     - \-
     - \-
     - r16_top_route
   * - route-top-6
     - top
     - detailed part's incremental route (failed)
     - -1.205 (global route)
     - -8.9
     - \-
     - GRT-0116
     - \-
     - \-
     - r16_top_route
   * - route-top-7
     - top
     - routed and repaired, extracted at ss
     - -2.337
     - \-
     - -0.890 (ss)
     - 0
     - 0
     - 2,949,519 (macros included, global route)
     - r16_top_route
   * - route-top-8
     - top
     - GDS and sign-off (SIGNOFF FAIL)
     - -0.295
     - \-
     - -0.047 (ff, shift)
     - 0
     - 0
     - 172,125 (cells only)
     - r17_top_signoff
   * - route-top-9
     - top
     - r17's route repaired again, GDS and sign-off (SIGNOFF FAIL)
     - -0.234
     - -0.234
     - -0.027 (ff, shift)
     - 0
     - 0
     - 172,460 (cells only)
     - r17_top_signoff
   * - route-top-10
     - top
     - r19 with the SRAM read clock fed again, sign-off (SIGNOFF OPEN)
     - -0.181
     - -0.181
     - +0.029
     - 0
     - 0
     - 173,536 (cells only)
     - r17_top_signoff
   * - route-top-11
     - top
     - r17's placement, tree stage of c0c4c7f; global part's full route
       failed
     - \-
     - \-
     - \-
     - GRT-0116, total 680 (met5 550)
     - \-
     - \-
     - r22_top_rebuild
   * - route-top-12
     - top
     - scan chains ending at their pins; repair stopped (DRT-0352)
     - -2.245 (routed, before repair)
     - \-
     - -0.914 (ss, before repair)
     - 0
     - \-
     - \-
     - r22_top_rebuild
   * - route-top-13
     - top
     - met4 and met5 at 0.1; GDS and sign-off (SIGNOFF FAIL)
     - -0.659
     - -1.888
     - +0.031 (ff, shift)
     - 0
     - 0
     - 173,458 (cells only)
     - r22_top_rebuild
   * - route-top-14
     - top
     - r24's route, repair stage with the global route before the wires
       go; stopped in its shift session (DPL-0036)
     - -0.234 (after the second slow session)
     - \-
     - +0.030 (ff, before the fast session's routing)
     - 0
     - \-
     - \-
     - r22_top_rebuild
   * - route-top-15
     - top
     - r24's route, repair stage with room for the diodes (c0011ed); GDS
       and sign-off (SIGNOFF FAIL)
     - -0.327
     - -0.327
     - +0.030 (ff)
     - 0
     - 0
     - 173,150 (cells only)
     - r27_top_repair
   * - route-top-16
     - top
     - r24's tree, routing blockages over the tile gaps; the hold
       session's global route failed (GRT-0116)
     - \-
     - \-
     - \-
     - 691 (met5 559)
     - \-
     - \-
     - r27_top_repair
   * - route-top-17
     - top
     - r29, r24's route, repair stage splitting slow nets, clock nets too;
       stopped in its slow session
     - -0.763 (after the setup session's routing)
     - \-
     - -1.279 (ss, same point)
     - 0
     - 3 (router, stalled)
     - \-
     - r27_top_repair
   * - route-top-18
     - top
     - r30, data nets split in every slow session; stopped in its setup
       session's detailed routing
     - \-
     - \-
     - \-
     - 0
     - 79 (router, stalled)
     - \-
     - r27_top_repair
   * - route-top-19
     - top
     - r31, r27's sessions with a last session that splits; stopped in
       its detailed routing
     - \-
     - \-
     - \-
     - 0
     - 66 (router, stalled)
     - \-
     - r27_top_repair
   * - route-top-20
     - top
     - r32, r27's sessions with a last session that splits nets whose
       loads lie 100 um or more from the driver; GDS and sign-off
       (SIGNOFF FAIL)
     - -0.228
     - -0.228
     - +0.027 (ff)
     - 0
     - 0
     - 173,290 (cells only)
     - r27_top_repair
   * - route-top-21
     - top
     - r33, clock repeaters in the tree stage, two slew sessions at the
       end of the repair stage; GDS and sign-off (SIGNOFF FAIL)
     - -0.383 (output; registers +0.081)
     - -0.383
     - +0.032 (ff)
     - 0
     - 0
     - 180,150 (cells only)
     - r33_clock_repeaters
   * - eco-1
     - top
     - late change on r16c's routed top, detailed routing stopped
     - \-
     - \-
     - \-
     - \-
     - 17,900 (router)
     - \-
     - r20_eco
   * - eco-2
     - top
     - late change on r21's routed top, first session's detailed routing
       stopped
     - \-
     - \-
     - \-
     - \-
     - 5,397 (router)
     - \-
     - r25_eco_route
   * - eco-3
     - top
     - late change on r24's routed top, first session's detailed routing
       stopped
     - \-
     - \-
     - \-
     - \-
     - 7,876 (router)
     - \-
     - r25_eco_route
   * - eco-4
     - top
     - late change on r24's routed top with the repair stage of c0011ed,
       first session's detailed routing stopped after five passes
     - \-
     - \-
     - \-
     - \-
     - 5,686 (router)
     - \-
     - r27_top_repair
   * - eco-5
     - top
     - late change on r27's routed top, first session's detailed routing
       stopped after eight passes
     - \-
     - \-
     - \-
     - \-
     - 4,811 (router)
     - \-
     - r27_top_repair
   * - eco-6
     - top
     - late change on r32's routed top, the token state's logic placed in
       the upper merge column; first session's detailed routing stopped
       after two passes
     - \-
     - \-
     - \-
     - \-
     - 45,422 (router)
     - \-
     - r27_top_repair
   * - eco-7
     - top
     - late change on r32's routed top, every net routed again after the
       edit; first session's detailed routing stopped after nine passes
     - \-
     - \-
     - \-
     - \-
     - 3,239 (router)
     - \-
     - r27_top_repair
   * - slew-trial
     - top
     - r33's shift-repaired database, the slew session with splits placed
       by free room (commit da4e308); 6 nets split, routed and extracted;
       not carried further
     - +0.078
     - \-
     - \-
     - \-
     - 0
     - \-
     - r34_top_rebuild
   * - route-top-22
     - top
     - r34, room of 100 x 100 um centred on the token state, clock
       repeaters from 450 um; detailed part's last full global route
       overflowed (55 gcells), detailed routing stopped after five passes
     - -1.845
     - -20.627
     - -0.347 (global routes)
     - 55
     - 5,030 (router)
     - \-
     - r34_top_rebuild
   * - grt-room-e0
     - top
     - r34's global part, detailed part stopped at its last full global
       route: 82 nets more than 500 um beyond twice their span
     - -9.646
     - -17.266
     - -0.347 (global routes)
     - 55
     - \-
     - \-
     - r34_top_rebuild
   * - grt-room-e1
     - top
     - room 100 um higher, placement to the detailed part's last full
       global route: 25 such nets
     - +0.501
     - 0
     - +0.025 (global routes)
     - 0
     - \-
     - \-
     - r34_top_rebuild
   * - grt-room-e5
     - top
     - as e1 with the merge column's fence extended under packet buffer
       3; legalization failed on 48 buffers (DPL-0036)
     - \-
     - \-
     - \-
     - \-
     - \-
     - \-
     - r34_top_rebuild
   * - route-top-23
     - top
     - r35, e1 routed in detail: 0 router violations after 58 minutes,
       three antenna rounds; extracted setup at ss -0.750 ns before the
       repair stage
     - +0.438 (last global route)
     - 0
     - \-
     - 0
     - \-
     - \-
     - r34_top_rebuild
   * - signoff-top-r35a
     - top
     - r35's repair stage by make, final, GDS; SIGNOFF FAIL: every path
       met, 20 slew pins at ss on two unsplit nets, port skew 0.719 ns
     - +0.076
     - 0
     - +0.031
     - 0
     - 0
     - 174,630
     - r35_top_signoff
   * - signoff-top-r35b
     - top
     - fix session (early port registers, splits off the line) on r35's
       last slew session; hold at ff -0.021 ns into a delayed register,
       port skew 0.505 ns, 3 SRAM data pins over the slew limit
     - +0.092
     - 0
     - -0.021
     - 0
     - 0
     - 174,688
     - r35_top_signoff
   * - signoff-top-r35e
     - top
     - port registers counted as sign-off does, late ones pulled in, a
       fast session after; 173 ps clock slew at tt on two registers
       pulled onto a repeater's net, the same 3 SRAM pins
     - +0.094
     - 0
     - +0.031
     - 0
     - 0
     - 174,708
     - r35_top_signoff
   * - signoff-top-r35f
     - top
     - no register onto a repeater's net, SRAM bus pins found and split;
       SIGNOFF PASS with the pending rows removed (run with --record)
     - +0.082
     - 0
     - +0.031
     - 0
     - 0
     - 174,753
     - r35_top_signoff
   * - eco-edit-r36
     - top, late change
     - edits of r35f's final database judged at global route, with a
       control on the frozen netlist each (room, modules' areas, column
       legalized or placed again, places from p1)
     - \-
     - \-
     - \-
     - 1,052 to 30,822
     - \-
     - \-
     - r36_eco_capacity
   * - p1
     - top, late change
     - patched netlist placed from scratch in the frozen floorplan,
       route stage's global part
     - +0.075
     - 0
     - \-
     - 0
     - \-
     - \-
     - r36_eco_capacity
   * - signoff-clean-cde84f2
     - tile and top
     - clean make signoff of commit cde84f2 (6 threads, empty build
       folder): both levels byte for byte equal to r16a's and r35f's
       databases, SIGNOFF PASS for both, own checks pass; its late-change
       step (that commit's edit of the frozen database) stopped on purpose
     - +0.082
     - 0
     - +0.031
     - 0
     - 0
     - 174,753
     - r35_top_signoff
   * - r37
     - top, late change
     - ``make eco`` to the route stage and the repair stage's first
       session, the other repair sessions by hand with the recipe's
       commands, finish and GDS by make; sign-off: SIGNOFF FAIL on ir
       (2.019%) and electrical (16 slew pins, 2 capacitance pins)
     - +0.057
     - 0
     - +0.033
     - 0
     - 0
     - 182,519
     - r37_eco_signoff
   * - r38
     - top, late change
     - ``make eco NUM_THREADS=8`` at commit 5604d05 with the channel
       straps; sign-off: SIGNOFF FAIL on slack and electrical, all from
       repair-stage repeaters and one split buffer (``ir`` passes,
       1.817%)
     - -0.666
     - -2.186
     - +0.031
     - 0
     - 0
     - 180,970
     - r38_eco_straps
   * - r39
     - top, late change
     - ``make eco NUM_THREADS=8`` at commit a5289ed, repair stage with
       the first wires session; sign-off: SIGNOFF FAIL on electrical,
       one SRAM output at 28.06 fF (limit 27.56)
     - +0.047
     - 0
     - +0.031
     - 0
     - 0
     - 181,020
     - r39_eco_wires
   * - r40
     - top, late change
     - ``make eco NUM_THREADS=8`` at commit 5bcd227, two wires sessions;
       sign-off: SIGNOFF FAIL on electrical, the same SRAM output at
       28.04 fF, which OpenSTA in the flow does not check
     - +0.047
     - 0
     - +0.031
     - 0
     - 0
     - 181,020
     - r39_eco_wires
   * - r41
     - top, late change
     - ``make eco NUM_THREADS=8`` at commit 68cf038, wires sessions that
       also check macro outputs against their Liberty bus; sign-off:
       SIGNOFF PASS (30 checks), own checks pass
     - +0.047
     - 0
     - +0.031
     - 0
     - 0
     - 181,040
     - r39_eco_wires
   * - r42a
     - tile
     - new RTL, -1.0 ns minimum on every input; tree stage's hold repair
       left -0.651 ns at 69% utilization, stopped in the route stage
     - -0.610
     - -102.219
     - -0.635
     - \-
     - \-
     - \-
     - r42_rebuild
   * - r42b
     - tile
     - -0.5 ns minimum on every input; route stage stopped by its first
       global route (``GRT-0116``)
     - +0.014
     - 0
     - +0.046
     - 235
     - \-
     - \-
     - r42_rebuild
   * - r42c
     - tile
     - -0.25 ns minimum on every input; route stage stopped after the
       antenna repair (``GRT-0232``)
     - +0.518
     - 0
     - +0.046
     - 0
     - \-
     - \-
     - r42_rebuild
   * - r42
     - tile
     - -0.25 ns minimum on inputs from the top's registers, 0 on
       ``dc_*``; SIGNOFF PASS (29 checks)
     - +0.420
     - 0
     - +0.033
     - 0
     - 0
     - 199,649
     - r42_rebuild
   * - r42
     - top
     - floorplan to the route stage by make on r42's tile
     - -0.175
     - -0.175
     - \-
     - 0
     - \-
     - \-
     - r42_rebuild
   * - r42
     - top, late change
     - first global route of the route stage: 891 overflowed gcells, 694
       on met5 (``GRT-0116``); rerun from the tree stage with congested
       global routes allowed
     - \-
     - \-
     - \-
     - 891
     - \-
     - \-
     - r42_rebuild
   * - r43a
     - top
     - repair stage again from r42's routed database, with the wires
       sessions; sign-off: electrical 8 slew pins, clocks (port skew
       0.571 ns, clock-pin slew 434 ps at tt), record
     - +0.272
     - 0
     - +0.032
     - \-
     - 0
     - 177,709
     - r43_repair_and_balance
   * - r43
     - top
     - repair stage again with delay cells and hold buffers in gaps and the
       clock trunk split; sign-off: 29 checks pass, electrical clean,
       clocks open (port skew 0.513 ns, ``signoff/pending``); own checks
       pass but ``tile-budgets``
     - +0.255
     - 0
     - +0.042
     - \-
     - 0
     - 177,777
     - r43_repair_and_balance
   * - r43
     - top, late change
     - tree stage with the chain trim, route stage without its balance;
       first global route 1,001 overflowed gcells; detailed routing at one
       violation near its 50th pass when the session ended
     - -0.188
     - -0.188
     - \-
     - 1,001
     - \-
     - \-
     - r43_repair_and_balance
   * - r44a
     - top
     - repair stage from the fix session, which measures port registers as
       sign-off does; SIGNOFF PASS, but delay cells chosen on stale
       arrivals left a west data register 0.427 ns after the mean
     - +0.300
     - 0
     - +0.030
     - \-
     - 0
     - 178,327
     - r44_port_skew
   * - r44
     - top
     - repair stage from the fix session, arrivals read after a timing
       update; SIGNOFF PASS (31 checks), port skew 0.328 ns at ss; own
       checks pass but ``tile-budgets``
     - +0.300
     - 0
     - +0.030
     - \-
     - 0
     - 178,067
     - r44_port_skew
