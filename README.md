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

The tile's figures come from run r16a, which built it from scratch at
commit c4caeeb on a new build machine and signed it off again with the
figures of its first sign-off (r06); `signoff run --release` passed on it
at commit 6ca2d25. The top's figures come from run r21, the best routed
top so far: the top's placement, clock tree and route of r17 (commit
d05c8cb), the repair and finish stages of commit 03cb334 (r19), then
packet buffer 1's SRAM read clock fed again by `flow/sram_clock_refeed.tcl`
through the repair stage's edit hook, with one slow and one fast repair
session and the finish stage run by hand at commit de95738, signed off
with `signoff run` and checked with `make -k checks` there. r21 is not
what the flow builds today.

The top built by `make finish` at commit a625214 is r24, whose stages ran
on a copy of r21's build folder, the tile and synthesis kept by their
content stamps, the top from its floorplan. Its own sign-off is SIGNOFF
FAIL (setup -0.659 ns at ss on 7 merge endpoints, 167 slew pins at ss,
one capacitance pin, and the `record` check on setup). r27 runs the
repair stage of commit c0011ed again on r24's route and reaches GDS: its
sign-off is SIGNOFF FAIL on `record` alone (its wire length against
r21's), with `slack` (-0.327 ns at ss on one endpoint) and `electrical`
(142 slew pins at ss, one capacitance pin) open on their pending rows.
r32 runs a last repair session of commit 6d18199, which splits slow data
nets halfway to their loads, on r27's databases: SIGNOFF FAIL on `record`
alone, with `slack` (-0.228 ns at ss on the same path) and `electrical`
(94 slew pins at ss, one capacitance pin) open. r33 rebuilds the top
from its tree stage at commit 305606b's flow, with clock repeaters and two
slew sessions: every register path meets setup and the slew pins at ss
fall to 44, but the `clocks` check fails on one port register 0.946 ns
after the mean (limit 0.5 ns) and one output misses setup by 0.383 ns
(`runs/r33_clock_repeaters.rst`). r34 rebuilt the top from its
placement (commit d941990) with clock repeaters from 450 um, slew splits
placed where filler room is free, and the late change's room grown to
100 x 100 um and centred on the token state: its last full global route
overflowed in the merge column and its detailed routing was stopped.
Judged at global route, the room 100 um higher (experiment e1, commit
dce795e) leaves no overflow and setup at +0.501 ns; r35 routes e1 in
detail (`runs/r34_top_rebuild.rst`); its route stage ended with no
router or antenna violation, and its repair stage had begun (setup
-0.750 ns at ss on the extracted route, +0.035 ns after the first
session's repair, before its routing) when these documents were
written, so no sign-off figure of r35 is given here. r32, the make-built top with the
fewest failed checks, is given beside r21 below. The runs r22 to r26 are in
`runs/r22_top_rebuild.rst`, r27 to r32 in `runs/r27_top_repair.rst`. The
tile's route stage kept its database across these runs because the scan
stage's new order applies to the top alone; its content stamp was
refreshed by hand, and the tile's GDS is the one signed off in r16a,
because KLayout stamps each stream with its time. SRAM timing and power
rest on the kit's typical-only view, so every figure that involves an
SRAM is an estimate.

| Target (specification) | Required | Measured | Run |
|---|---|---|---|
| Core clock, setup at ss_100C_1v60, 5% OCV, 0.375 ns uncertainty | 12.5 ns, slack >= 0 | tile +0.654 ns; top -0.181 ns on one endpoint (`scan_out[19]`), all other endpoints met; r32 -0.228 ns on one merge endpoint, every output met | r16a, r21, r32 |
| Hold at every corner, 0.05 ns uncertainty | slack >= 0 | tile +0.049 ns; top +0.325 ns at ss, +0.095 ns at tt, +0.029 ns at ff; r32 +0.163, +0.077 and +0.027 ns | r16a, r21, r32 |
| Flat timing across both levels, extracted | slack >= 0 | passes in both modes at every corner: setup +0.043 ns at ss, hold +0.042 ns at ff; into the tiles +1.467 ns setup at ss and +0.046 ns hold at ff | r21 |
| Registers on ports near the mean clock arrival (sign-off) | within 0.3 ns (tile), 0.5 ns (top, with macros) | tile 0.178 ns; top 0.294 ns at ss; r32 0.436 ns | r16a, r21, r32 |
| Port registers across the levels (own check) | within 0.5 ns at every corner | tiles' column registers +0.10 to +0.48 ns after the top's mean at ss, +0.12 to +0.33 ns at tt, +0.08 to +0.21 ns at ff | r21 |
| Clock-pin slew at tt | at most 150 ps | tile 109 ps; top 126 ps; r32 126 ps | r16a, r21, r32 |
| Slew at ss and tt, capacitance | at most 0.75 ns | tile passes; top 40 pins over at ss (worst 1.313 ns) and 6 at tt, capacitance passes; r32 94 pins at ss (worst 3.001 ns), 7 at tt, 2 at ff, one capacitance pin | r21, r32 |
| Scan shift | 50 ns; every chain in order | top +18.57 ns setup in shift at ss; chains of both levels (4 of 948 in the tile, 20 of up to 531 at the top) shift in order on the final netlists | r21 |
| Downstream throughput, all tiles loaded, upstream at half rate | 1,000 words per 1,000 cycles | 1,000 (east_util_permille); the gate-level runs of both final netlists pass | bench workload, r21 |
| Hits lost | 0 | 0 | bench workload |
| West-to-east pass-through without contention | at most 3 cycles | 3 edges for 2- and 16-word packets | bench link |
| Static IR drop, per rail | 1% tile + 2% top, 3% in all | tile 0.008%; top 1.996% VDD, 1.976% VSS; sum 2.004% VDD, 1.984% VSS (own check); r32 1.994% | r16a, r21, r32 |
| Outline | strip about 4:1, tiles at 50%, channels <= 40 um | 3,900 x 1,055.36 um; tile 50% at floorplan; channels 30.36 um | r07, r21 |
| Signal layers | tile met1-met4, top met1-met5 | both pass the routing check | r16a, r21 |
| Size | about 67,000 cells placed (14,000 a tile, 11,000 top) | 77,812 placed (tile 15,245, top 16,832); 47,031 logic cells at both levels; r32 top 16,940 | r16a, r21, r32 |
| Column FIFO depth | 1 to 3 | 2 | r01 |
| Scan chains | at most about 1,000 registers | tile 948, top 531 | r16a, r21 |
| DRC, LVS, antennas | clean | clean at both levels | r16a, r21 |
| Equivalence and gate-level simulation | final netlist equals the synthesised one | both pass | r16a, r21 |
| Power (workload) | reported | tile 16.39 mW; top 131.3 mW with the four tiles; r32 131.1 mW | r16a, r21, r32 |
| Sign-off | SIGNOFF PASS at both levels | tile SIGNOFF PASS, also with `--release`; top SIGNOFF OPEN (slack, electrical); r32 SIGNOFF FAIL (record; slack and electrical open) | r16a, r21, r32 |

The size is above the estimates at both levels. The tile places 15,245
cells against about 14,000, because scan, the clock tree and the
resizer's buffers add some 4,700 cells to its 10,565 logic cells. The top
places 16,832 cells against about 11,000, because its logic is spread
along a 3.9 mm strip. Of r19's 16,726 cells (taps aside), 6,842 are logic,
6,905 are data buffers on the wires between the SRAM row, the channel and
the south strip, 1,239 are clock buffers and gates, and 1,701 are antenna
diodes.

## Status

The tile is signed off (SIGNOFF PASS, r16a). The top is routed to GDS and
has a whole sign-off report, SIGNOFF OPEN (r21), but is not signed off:
its two misses stand in `signoff/pending` with their figures and causes.
The latest make-built top, r32, reaches GDS with SIGNOFF FAIL.
The RTL is frozen (specification, section RTL freeze).

Closed:
- specification, interface, review table and integration notes in `doc/`
- protocol models of the backbone and the merge pipeline (`make model`)
- RTL of both levels at full size, `COL_FIFO_DEPTH` = 2, frozen
- bench on RTL at both levels: 7 runs pass, goals met, mutants 30 of 30
  and 20 of 20 at the top, coverage 99.3% of lines and 98.8% of branches
  (coverage runs in CI); the frozen design's upstream share in the
  workload is 236 permille
- the tile routed to GDS and signed off: SIGNOFF PASS (r16a)
- the top routed to GDS with no global-route overflow and no router
  violation; at sign-off (r21) every hold, setup between registers,
  equivalence, gate-level simulation, power (131.3 mW), static drop
  (1.996% against 2%), DRC, LVS, antennas, routing layers, the power grid,
  placement (taps included), crossings, structure, parasitics, constraints
  and exceptions pass
- the top's clock: clock-pin slew 126 ps at tt against 150 ps, registers on
  ports within 0.294 ns of their mean at ss against 0.5 ns (r21)
- own checks on the final netlists: flat timing passes in both modes at
  every corner, the tiles' port registers sit within 0.5 ns of the top's
  mean at every corner, and every scan chain of both levels shifts in
  order (r21)
- the flow's timing of the routed top matches sign-off's (r12), and the
  routed repair (`make repair`) reroutes only the nets that it changes
  (r19, r24)
- the late change: its review rows, RTL, bench and model as a patch in
  `eco/`; on the patched RTL the bench passes with upstream at 500 and the
  smallest tile at 125 permille, mutants and coverage pass

Open (in `signoff/pending`, with each attempt in the run records):
- top setup: -0.181 ns at ss on one output in r21. r33 meets setup on
  every register path (+0.081 ns) and misses by 0.383 ns on
  `scan_out[12]`, 4.4 ns of buffered wire from tile 3. In the make-built tops
  every output passes, because each scan chain now ends beside its pin;
  r24 missed by -0.659 ns on 7 merge endpoints, r27 by -0.327 ns and r32
  by -0.228 ns on one, a 3.7 mm path from the elastic buffer to the merge
  (attempts r11, r17, r19, r21, r24, r27, r29, r32)
- top slew: 40 pins over 0.75 ns at ss in r21, 167 in r24, 142 in r27,
  94 in r32, 44 in r33 (attempts r11, r17, r19, r21, r24, r27, r29 to
  r33). In r33, 11 pins remained on one register-tree net whose loads
  lay inside the tree stage's 700 um repeater reach, and 33 on five data
  nets that the slew sessions left because their midpoints lay beside an
  SRAM. The reach is now 450 um (commit d941990), and the slew split now
  moves along the line from driver to loads to the first point with free
  room, and puts a buffer that lands in a fence into the fence's group
  (commit da4e308): tried on r33's shift-repaired database, it split all
  six nets and left 19 pins over at ss after routing, against 46, 11 of
  them on that clock net. No top with both changes has been signed off
  yet (r35)
- top clock: in r33, `u_pkt_buffer2/data_valid_q` clocks 0.946 ns after
  the mean of the clk port registers at ss (limit 0.5 ns); r32 passes at
  0.436 ns. Its leaf buffer sat at the far end of
  `clknet_3_7_1_clk_regs`, whose loads lay inside the repeaters' 700 um
  reach, and took 1.452 ns; with a reach of 450 um that net's loads are
  repeated (r34, r35), not yet signed off
- the merge's detours: the merge column holds 57,300 um2 of cells in
  116,500 um2, 46,500 um2 of them the five source FIFOs, and its lower
  part, where the source buses arrive, is the densest routing of the top.
  On r33's and r34's global routes some 80 nets ran more than 500 um
  beyond twice their pins' span, up to 7 mm for a 250 um net. With the
  room for the late change moved into the column's upper part (e1) there
  are 25 such nets, the longest 2.9 mm. Routing blockages over the tile
  gaps (r28) moved the overflow into the channel and the route failed;
  a fence extended under packet buffer 3 (e5) failed legalization
- `make signoff` from a clean checkout has not been run; r22 to r32 reused
  the stages of earlier builds through their content stamps
- the late change as an ECO (`make eco`): the edit is built and equivalent
  to the patched netlist on the legalized database (r20), but its first
  session's detailed routing does not converge: 4,811 violations after
  eight passes on r27's top, nearly all shorts and spacing on met1 and
  met2 round the token state's old cells, where the change's extra cells
  land in the column's densest routing, and over packet buffer 3. Wider
  spacing of the new cells (eco-5), the token state's logic moved up the
  column (eco-6, 45,422 after two passes) and a full route of the edited
  top (eco-7, 3,239 after nine passes, losing 10 to 15% a pass) did not
  converge either. Those runs placed the change's logic among the old
  cells, outside the 60 x 60 um room. The room is now 100 x 100 um in
  the column's upper part (commit dce795e), and the ECO places the token
  state's new logic inside it (commit 6cc2c85); the ECO has not yet run
  on a top built with that room. The ECO has no final database, hand-off
  view or sign-off
- release 1.0 has not been made (see below)

The sign-off tool is `signoff` (installed on the build machine), and only its
verdict SIGNOFF PASS counts as signed off.

The hand-off views of the tile and of the frozen top (`make -j3
handoff-as-built HANDOFF_VIEWS="rsu_tile rsu_top"`) were built from r24's
databases at commit a625214: GDS, LEF, Liberty at three corners each
written in a session of its own, netlists including the flat one (linked
with four tiles and 324,923 leaf instances), SPEF per corner, SDC per mode
and the tile's port budgets. They carry r24's misses. The ECO's view waits
for the ECO's final database.

## Release 1.0

Release 1.0 has not been made, because the top and the ECO are not signed
off. `signoff run --release` was run on the tile at commit 6ca2d25 and
gave SIGNOFF PASS, and on r24's top at commit a625214, where it gave
SIGNOFF FAIL on `slack`, `electrical` and `record`. The ECO has no final
database, so its configuration was not run. `make signoff` from a clean
checkout was not run, and neither was `--release` on r27, r32 or r33. What stays open
is listed under Status: the top's setup on one long path and its slew on
long clock and data nets, and the ECO's detailed routing round the token
state's old cells in the merge column. The table gives r32 (commit
6d18199) as the latest top built by make, beside r21.

| Target | Frozen top (r32, make-built) | Frozen top (r21, best) | ECO |
|---|---|---|---|
| Setup at ss | -0.228 ns, 1 endpoint | -0.181 ns, 1 endpoint | not built |
| Hold, worst | +0.027 ns | +0.029 ns | not built |
| Slew over 0.75 ns at ss | 94 pins | 40 pins | not built |
| Power | 131.1 mW | 131.3 mW | not built |
| Static drop | 1.994% | 1.996% | not built |
| Bench upstream share | 236 permille | 236 permille | 500 permille (patched RTL) |
| Bench smallest tile share | not measured | not measured | 125 permille (patched RTL) |
| Sign-off | SIGNOFF FAIL | SIGNOFF OPEN | not run |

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
| `make repair` | incremental repair of the routed top on its extracted parasitics: slew, setup and hold at ss twice, hold at ff in the func and the shift mode, then slew alone at ss, rerouting only the changed nets |
| `make timing-STAGE` | the routed top's timing (for example `timing-final`) in every mode and corner, one session each, as sign-off times it |
| `make views` | the tile's LEF and Liberty for the top |
| `make handoff` | hand-off views of the tile, the top and the ECO top in `build/handoff/` (GDS, LEF, Liberty, netlists, SPEF, SDC, tile port budgets) |
| `make eco` | the late change as an ECO: patches a copy of the sources with `eco/`, synthesizes it and edits the frozen top's routed database (`build/rsu_top_eco/`) |
| `make signoff` | every level and the ECO from a clean checkout to GDS, then the sign-off command and the own checks |
| `make checks` | own checks: scan shift, flat timing, port-register skew, IR sum |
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
