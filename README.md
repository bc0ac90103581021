# RSU periphery

This block is the hit-readout and token-ring backbone periphery of one
repeated sensor unit (RSU) of a stitched pixel sensor, built on sky130
(sky130_fd_sc_hd and the kit's 512x32 SRAM) at 80 MHz. It takes priority-encoded
hits from the 256 double columns of the matrix above it, packs neighbouring
pixels into 32-bit cluster words stamped with the bunch crossing, frames them
into packets, and merges those packets with upstream traffic onto a 32-bit
backbone that runs west to east through the twelve units of a segment. A
circulating token decides which source sends next, credits protect the
neighbour's elastic buffer, and the token and credit state is duplicated and
compared by a two-rail self-checking checker.

The design has two levels: the tile `rsu_tile` (64 double columns, hardened
once and placed four times) and the top `rsu_top` (four tiles, five SRAMs,
packet and elastic buffers, ring merge, checker, AXI4-Lite register block).

![Routed top level](runs/rsu_top_route.png)

## Targets and results

The tile's figures come from run r42, which built it from scratch on the
present RTL and port budgets (commit 59be88f) and signed it off with SIGNOFF
PASS (`runs/r42_rebuild.rst`). The frozen top's figures come from run r44
(layout at commit 38bd956, `runs/r44_port_skew.rst`), on the present RTL,
signed off with SIGNOFF PASS. The late change's top
has no layout on the present RTL: its r43 build has not finished its
route stage (see Status), and its last sign-off (r41, SIGNOFF PASS at commit
68cf038, `runs/r39_eco_wires.rst`) was on the RTL before commits 673b97f
and 6bb3949, which mend four faults. SRAM timing and power rest on the
kit's typical-only view, so every figure that involves an SRAM is an
estimate.

| Target (specification) | Required | Measured | Run |
|---|---|---|---|
| Core clock, setup at ss_100C_1v60, 5% OCV, 0.375 ns uncertainty | 12.5 ns, slack >= 0 | tile +0.420 ns; top +0.300 ns | r42, r44 |
| Hold at every corner, 0.05 ns uncertainty | slack >= 0 | tile +0.033 ns; top +0.262 ns at ss, +0.104 ns at tt, +0.030 ns at ff | r42, r44 |
| Flat timing across both levels, extracted | slack >= 0 | passes in both modes at every corner (own check): setup +0.300 ns at ss; hold into the tiles +0.023 ns at ff (func), +0.022 ns (shift) | r44 |
| Registers on ports near the mean clock arrival (sign-off) | within 0.3 ns (tile), 0.5 ns (top, with macros) | tile 0.190 ns; top 0.328 ns at ss, 0.204 ns at tt, 0.135 ns at ff | r42, r44 |
| Port registers across the levels (own check) | within 0.5 ns at every corner | passes at every corner in both modes, scan and status ports included | r44 |
| Clock-pin slew at tt | at most 150 ps | tile 107 ps; top 129 ps | r42, r44 |
| Slew at ss and tt, capacitance | at most 0.75 ns | both levels pass; top worst 0.698 ns at ss (an SRAM address pin) | r42, r44 |
| Scan shift | 50 ns; every chain in order | top +20.04 ns setup in shift at ss; chains of both levels shift in order on the final netlists: 4 of up to 948 registers in the tile, the top's own 4 of up to 533 (its 20 scan ports include the tiles' 16) | r44 |
| Downstream throughput, all tiles loaded, upstream at half rate | 1,000 words per 1,000 cycles | 1,000 (east_util_permille); the gate-level runs of both final netlists pass | bench workload, r44 |
| Hits lost | 0 | 0 | bench workload |
| West-to-east pass-through without contention | at most 3 cycles | 3 edges for 2- and 16-word packets | bench link |
| Static IR drop, per rail | 1% tile + 2% top, 3% in all | tile 0.008%; top 1.857% VDD, 1.947% VSS; sum 1.865% VDD, 1.955% VSS (own check) | r42, r44 |
| Outline | strip about 4:1, tiles at 50%, channels <= 40 um | 3,900 x 1,058.08 um; tile 50% at floorplan; channels 30.36 um | r42 |
| Signal layers | tile met1-met4, top met1-met5 | both pass the routing check | r42, r44 |
| Size | about 67,000 cells placed (14,000 a tile, 11,000 top) | 78,242 placed (tile 15,253, top 17,230); 47,483 logic cells at both levels | r42, r44 |
| Column FIFO depth | 1 to 3 | 2 | r01 |
| Scan chains | at most about 1,000 registers | tile 948, top 533 | r42, r44 |
| DRC, LVS, antennas | clean | clean at both levels | r42, r44 |
| Equivalence and gate-level simulation | final netlist equals the synthesised one | both pass | r42, r44 |
| Power (workload) | reported | tile 16.33 mW; top 132.05 mW with the four tiles | r42, r44 |
| Tile port budgets kept by the top (own check `make tile-budgets`) | the top within the budgets that the tile is signed off with | **miss**: func `dc_addr`, `dc_valid` minimums -0.484, -0.469 ns, `dc_ready`, `scan_in`, `stat_rdata` maximums -0.360, -0.261, -1.732 ns; shift `dc_addr`, `dc_valid`, `pkt_ready` minimums -0.494, -0.479, -0.249 ns | r44 |
| Sign-off | SIGNOFF PASS at both levels | tile SIGNOFF PASS; frozen top SIGNOFF PASS (31 checks); late change's top not signed off on the present RTL | r42, r44 |

The size is above the estimates at both levels. The tile places 15,253
cells (r42) against about 14,000, because scan, the clock tree and the
resizer's buffers add some 5,100 cells to its 10,163 logic cells. The top
places 17,230 cells (r44) against about 11,000, because its logic is
spread along a 3.9 mm strip. Of r19's 16,726 cells (taps aside), 6,842 are logic,
6,905 are data buffers on the wires between the SRAM row, the channel and
the south strip, 1,239 are clock buffers and gates, and 1,701 are antenna
diodes.

## Status

Figures and states below are those of commit 38bd956's flow and the
frozen top it built in run r44, and of the tile of run r42; this README is
from the commit that records r44.

The RTL changed after the earlier sign-offs of the tops. Commits 673b97f
and 6bb3949 mend four faults: the packer folded a hit into a map bit that
was already set when a later readout had the same 8-bit bc, the register
slave lost a tile write whose handshake had completed when a register
reset followed, it performed a write that was never taken when the master
withdrew its valids as the reset began, and one stuck net inside the
two-rail checker could turn checking off unseen. The same change set the
tile's port budgets from the top's figures (minimums included), added the
own check `make tile-budgets`, and completed the content stamps.

The tile is signed off on the present RTL and budgets with SIGNOFF PASS in
r42 (29 checks; setup +0.420 ns, hold +0.033 ns). The frozen top is laid
out again on the present RTL (r42 to GDS, r43 and r44 new repair stages)
and signed off with SIGNOFF PASS in r44 (31 checks; setup +0.300 ns, hold
+0.030 ns at ff, port registers within 0.328 ns of the mean at ss). r44's
repair stage measures the port registers as sign-off does, the midpoint of
the early and late arrival against the mean of all of the top's flip-flops,
where r43's had judged them by their late arrival and missed one register
by 13 ps (`runs/r44_port_skew.rst`). The whole repair stage, run again
by `make` in a separate checkout of commit 571b680, gave r44's databases
byte for byte. The late change's top has no layout
on the present RTL: its r43 route stage reached a clean detailed route
(0 violations) and was stopped in its first antenna round by the end of
that session; restarted from the kept database by
`flow/route_resume.tcl`, that round's detailed routing was at 1
violation after about 60 passes when this README was written. The bench on RTL
passes at both levels and for the late change.

Closed:
- specification, interface, review table and integration notes in `doc/`
- protocol models of the backbone and the merge pipeline (`make model`)
- RTL of both levels at full size, `COL_FIFO_DEPTH` = 2
- bench on RTL at both levels, with directed tests of the four faults above
- the tile routed to GDS and signed off on the present RTL: SIGNOFF PASS
  (r42)
- the frozen top routed to GDS and signed off on the present RTL: SIGNOFF
  PASS (r44); own checks pass there (scan shift, flat timing in both modes
  at every corner, port registers across the levels for every port group,
  summed drop), except `make tile-budgets`
- the flow's content stamps: synthesis hashes only the part of the design
  JSON that it reads and the RTL's content, the late change's stages the
  frozen top's settings file, and the repair stage the shift SDC

Open:
- the tile's port budgets: `make tile-budgets` fails on r44's frozen top.
  The top drives `dc_addr` and `dc_valid` up to 0.484 ns earlier than the
  tile's minimum, captures `dc_ready` 0.360 ns and `stat_rdata` 1.732 ns
  earlier than the tile's output budget, and gives `scan_in` in func 0.261
  ns less than its maximum; in shift `dc_*` and `pkt_ready` miss their
  minimums (up to -0.494 ns). Flat timing across both levels passes on the
  same pins. Tile builds with wider minimums (-1.0, -0.5, -0.25 ns on every
  input) did not route (`runs/r42_rebuild.rst`)
- the late change's top on the present RTL: route stage, repair stage,
  sign-off and own checks; its first global routes overflow (1,001
  gcells, 809 on met5) along the SRAMs' south edges and at the south-east
  corner of the last SRAM, and its detailed routing takes hours
  (`runs/r43_repair_and_balance.rst`)
- Release 1.0 and the hand-off views of the late change's top wait for its
  sign-off; a clean `make signoff` has not run since the fault fixes
- margins on r44's frozen top: hold +0.030 ns at ff on the top and +0.022
  ns into the tiles in flat timing (shift), the static drop 1.947% on VSS
  against 2%; 31 port registers are clocked through a clock delay cell
  each; a repair stage that splits slow nets by rules read off the layout
  and whose wires sessions judge ss alone

The sign-off tool is `signoff` (installed on the build machine), and only its
verdict SIGNOFF PASS counts as signed off.

## Release 1.0

Release 1.0 has not been made. It needs `make signoff` from a clean
checkout to give SIGNOFF PASS for the tile, the frozen top and the late
change's top on the present RTL, and `signoff run --release` on each. Of
these, the tile's sign-off passed on r42 and the frozen top's on r44, and
`signoff run --release` passes on both at commit 02c70e5 (tile 29 checks,
frozen top 32 with the record); the late change's top has no layout on
the present RTL (see Status). The
earlier releases of the tops' configurations (`--release` on r35f at
commit 6a3b6db and on r41 at commit 15a47ba) were on the RTL before commit
673b97f.

## Building and testing

The test command is `make ci` (also what `.ci/run` calls). It runs the
sign-off command's lock, design, bench, coverage and mutant checks, synthesis, the
flow through placement of both levels, the floorplan and scan check, the
early sign-off of both levels, the four-state check and the scan shift
simulation, and ends with a line `N passed, N failed`.

| Command | What it does |
|---|---|
| `make synth` | synthesis of both levels (`build/<level>/synth.v`) |
| `make place`, `make cts`, `make route`, `make finish` | layout stages, each from the previous stage's database |
| `make repair` | incremental repair of the routed top on its extracted parasitics: slew, setup and hold at ss twice, hold at ff in the func and the shift mode, slew alone at ss twice, a fix session for port registers far from their mean and slow nets left unsplit, two wires sessions that split each net still over the slew or capacitance limit at a point on its routed wire (and put a buffer beside a driver that has no stronger size), hold at ff again, and a last wires session for the hold buffers' nets, rerouting only the changed nets |
| `make timing-STAGE` | the routed top's timing (for example `timing-final`) in every mode and corner, one session each, as sign-off times it |
| `make views` | the tile's LEF and Liberty for the top |
| `make handoff` | hand-off views of the tile, the top and the ECO top in `build/handoff/` (GDS, LEF, Liberty, netlists, SPEF, SDC, tile port budgets) |
| `make eco` | the late change's top: patches a copy of the sources with `eco/`, synthesizes it and lays it out anew from the frozen floorplan with the top's own stages (`build/rsu_top_eco/`) |
| `flow/route_resume.tcl` | by hand, outside the build and CI: restarts a route stage from the database kept after its detailed routing (`5_route_detailed.odb`) and runs the rest of `flow/route.tcl`; used on the late change's r43 route stage, stopped in its first antenna round |
| `make eco-edit` | the late change as an edit of the frozen top's routed database (`build/rsu_top_eco/6_eco.odb`); its detailed routing does not converge. Outside CI and `make signoff`; last run at commit cde84f2 (`runs/r35_top_signoff.rst`) |
| `make signoff` | from a clean checkout: the tile, then the frozen top and the late change's top side by side, to GDS; then the sign-off command on all three and the own checks on both tops. The layout stages use fixed thread counts (6, and 8 for the late change's repair stage), so that they repeat exactly; NUM_THREADS sets extraction, timing and sign-off |
| `make checks`, `make checks-eco` | own checks on the top or on the late change's top: scan shift, flat timing, port-register skew, IR sum, the top's delays at the tile pins against the tile's budgets (`make tile-budgets`); for the late change's top also its macros against the frozen top's places (`make macro-places`) |
| `make xcheck`, `make checker-codes`, `make checker-codes-idle` | four-state control outputs after reset; code inputs of every checker cell over the workload, and over its first 20 cycles out of reset |
| `make checks-fault`, `make checker-codes-idle-fault`, `make assertions-fault` | each own check run once on a broken input, where it must fail |
| `make model` | the Murphi protocol models (outside CI; needs the Debian package rumur) |

A stage reruns when the content of its inputs changes. Point `build/` at a
scratch folder if you like (for example a link to `/var/cache`); it is not
part of the repository.

Required tools, as installed on the build machine: the `signoff` command
(sign-off of each level; only its verdict SIGNOFF PASS counts as signed
off), Yosys with `read_slang`, OpenROAD and OpenSTA, Verilator, Icarus
Verilog, KLayout, Magic and Netgen (used by `signoff`), and the sky130A kit
in `$PDK_ROOT`.

## Documents

- `doc/plan.rst`: the specification, with floorplan, clocking and budgets
- `doc/interface.rst`: ports, registers and every same-resource outcome
- `doc/design_review.rst`: the review table and the tests that cover it
- `doc/models.rst`: the protocol models
- `doc/integration.rst`: notes for chip integration
- `runs/`: the table of runs, run records and layout pictures
