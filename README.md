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
PASS (`runs/r42_rebuild.rst`). The top's figures come from run r35f (frozen
top, SIGNOFF PASS at commit e3ea773, `runs/r35_top_signoff.rst`) and the
late change's from r41 (SIGNOFF PASS at commit 68cf038,
`runs/r39_eco_wires.rst`). Both tops were built from the RTL before commits
673b97f and 6bb3949, which mend four faults (a hit lost in the packer, two
register-slave faults at a register reset, and a checker enable that one
stuck net could turn off), so their figures no longer describe the sources:
both tops are being laid out again in r42 and are not signed off on the
present RTL. SRAM timing and power rest on the kit's typical-only view, so
every figure that involves an SRAM is an estimate.

| Target (specification) | Required | Measured | Run |
|---|---|---|---|
| Core clock, setup at ss_100C_1v60, 5% OCV, 0.375 ns uncertainty | 12.5 ns, slack >= 0 | tile +0.420 ns; top +0.082 ns | r42, r35f |
| Hold at every corner, 0.05 ns uncertainty | slack >= 0 | tile +0.033 ns; top +0.215 ns at ss, +0.085 ns at tt, +0.031 ns at ff | r42, r35f |
| Flat timing across both levels, extracted | slack >= 0 | passes in both modes at every corner: setup +0.082 ns at ss, hold +0.025 ns at ff (shift); into the tiles +1.060 ns setup at ss and +0.025 ns hold at ff | r35f |
| Registers on ports near the mean clock arrival (sign-off) | within 0.3 ns (tile), 0.5 ns (top, with macros) | tile 0.190 ns; top 0.434 ns at ss, 0.223 ns at tt, 0.147 ns at ff | r42, r35f |
| Port registers across the levels (own check) | within 0.5 ns at every corner | tiles' column registers -0.109 to +0.260 ns from the top's mean at ss, -0.008 to +0.185 ns at tt | r35f |
| Clock-pin slew at tt | at most 150 ps | tile 107 ps; top 99 ps | r42, r35f |
| Slew at ss and tt, capacitance | at most 0.75 ns | both levels pass; top worst 0.680 ns at ss (an SRAM address pin) | r42, r35f |
| Scan shift | 50 ns; every chain in order | top +20.36 ns setup in shift at ss; chains of both levels shift in order on the final netlists: 4 of up to 948 registers in the tile, the top's own 4 of up to 531 (its 20 scan ports include the tiles' 16) | r35f |
| Downstream throughput, all tiles loaded, upstream at half rate | 1,000 words per 1,000 cycles | 1,000 (east_util_permille); the gate-level runs of both final netlists pass | bench workload, r35f |
| Hits lost | 0 | 0 | bench workload |
| West-to-east pass-through without contention | at most 3 cycles | 3 edges for 2- and 16-word packets | bench link |
| Static IR drop, per rail | 1% tile + 2% top, 3% in all | tile 0.008%; top 1.997% VDD, 1.976% VSS; sum 2.005% VDD, 1.984% VSS (own check, r16a's tile) | r42, r35f |
| Outline | strip about 4:1, tiles at 50%, channels <= 40 um | 3,900 x 1,058.08 um; tile 50% at floorplan; channels 30.36 um | r42 |
| Signal layers | tile met1-met4, top met1-met5 | both pass the routing check | r42, r35f |
| Size | about 67,000 cells placed (14,000 a tile, 11,000 top) | 77,004 placed (tile 15,253, top 16,992); 47,031 logic cells at both levels (r16a's tile) | r42, r35f |
| Column FIFO depth | 1 to 3 | 2 | r01 |
| Scan chains | at most about 1,000 registers | tile 948, top 531 | r42, r35f |
| DRC, LVS, antennas | clean | clean at both levels | r42, r35f |
| Equivalence and gate-level simulation | final netlist equals the synthesised one | both pass | r42, r35f |
| Power (workload) | reported | tile 16.33 mW; top 131.74 mW with the four tiles (r16a's) | r42, r35f |
| Sign-off | SIGNOFF PASS at both levels | tile SIGNOFF PASS; the tops' (r35f, r41) were on the earlier RTL, and r42's tops are not yet signed off | r42, r35f |

The size is above the estimates at both levels. The tile places 15,253
cells (r42) against about 14,000, because scan, the clock tree and the
resizer's buffers add some 5,100 cells to its 10,163 logic cells. The top
places 16,992 cells (r35f) against about 11,000, because its logic is
spread along a 3.9 mm strip. Of r19's 16,726 cells (taps aside), 6,842 are logic,
6,905 are data buffers on the wires between the SRAM row, the channel and
the south strip, 1,239 are clock buffers and gates, and 1,701 are antenna
diodes.

## Status

The RTL changed after the last sign-off of the tops. Commits 673b97f and
6bb3949 mend four faults: the packer folded a hit into a map bit that was
already set when a later readout had the same 8-bit bc, the register slave
lost a tile write whose handshake had completed when a register reset
followed, it performed a write that was never taken when the master
withdrew its valids as the reset began, and one stuck net inside the
two-rail checker could turn checking off unseen. The same change set the
tile's port budgets from the top's figures (minimums included), added the
own check `make tile-budgets`, and completed the content stamps.

The tile is signed off on the present RTL and budgets with SIGNOFF PASS in
r42 (29 checks; setup +0.420 ns, hold +0.033 ns). The frozen top and the
late change's top are not signed off on the present RTL. Their last
sign-offs (r35f, r41) were on the earlier RTL, and r42 lays both out
again. The frozen top reached GDS in r42: sign-off's timing checks alone
(`--only slack,electrical`) pass setup at +0.273 ns and hold at +0.028 ns
but fail on 61 slew pins at ss (worst 1.725 ns on an antenna diode's net)
and one capacitance pin (202.1 fF against 181.3 fF); the other checks have
not run on it. The late change's top was at this commit in its route stage, whose first global route
had 891 overflowed gcells and whose clock balance on those routes added
256 buffers (`runs/r42_rebuild.rst`). The bench on
RTL passes at both levels. `signoff/pending` lists the frozen top's
electrical miss; the checks that cannot run until the tops' layouts are
complete have no rows.

Closed:
- specification, interface, review table and integration notes in `doc/`
- protocol models of the backbone and the merge pipeline (`make model`)
- RTL of both levels at full size, `COL_FIFO_DEPTH` = 2
- bench on RTL at both levels, with directed tests of the four faults above
- the tile routed to GDS and signed off on the present RTL: SIGNOFF PASS
  (r42)
- the flow's content stamps: synthesis hashes only the part of the design
  JSON that it reads and the RTL's content, the late change's stages the
  frozen top's settings file, and the repair stage the shift SDC

Open:
- sign-off of the frozen top (r42: 61 slew pins and one capacitance pin
  over at ss, the rest not run) and of the late change's top (r42 in its
  route stage) on the present RTL; the own checks on them (scan shift, flat timing,
  port registers across the levels, summed drop, macro places, and the new
  `make tile-budgets`) have not run on r42
- the tile's minimum input delays are -0.25 ns for inputs that the top's
  registers drive and 0 ns for `dc_*`, less than the 0.945 ns early that
  r11's top launched `dc_addr`: tile builds at -1.0, -0.5 and -0.25 ns on
  every input did not route (`runs/r42_rebuild.rst`); whether r42's tops
  keep the budgets is for `make tile-budgets` to show
- the hand-off views and Release 1.0 wait for the tops' sign-off
- from r35f and r41, to be judged again on r42: small margins on the
  frozen top (static drop 1.997% against 2%, clk port registers 0.434 ns
  from their mean against 0.5 ns, hold +0.031 ns), a repair stage that
  splits slow nets by rules read off the layout and whose wires sessions
  judge ss alone, and the late change's slow route stage (r38: detailed
  routing 2,547 s, antenna rounds 4,791 s)

The sign-off tool is `signoff` (installed on the build machine), and only its
verdict SIGNOFF PASS counts as signed off.

## Release 1.0

Release 1.0 has not been made. It needs `make signoff` from a clean
checkout to give SIGNOFF PASS for the tile, the frozen top and the late
change's top on the present RTL, and `signoff run --release` on each. Of
these, the tile's sign-off passed on r42; the tops' are open (see Status).
The earlier releases of the tops' configurations (`--release` on r35f at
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
| `make repair` | incremental repair of the routed top on its extracted parasitics: slew, setup and hold at ss twice, hold at ff in the func and the shift mode, slew alone at ss twice, then a fix session for port registers far from their mean and slow nets left unsplit, on the late change's top a wires session that splits each net still over the slew or capacitance limit at a point on its routed wire, and hold at ff again, rerouting only the changed nets |
| `make timing-STAGE` | the routed top's timing (for example `timing-final`) in every mode and corner, one session each, as sign-off times it |
| `make views` | the tile's LEF and Liberty for the top |
| `make handoff` | hand-off views of the tile, the top and the ECO top in `build/handoff/` (GDS, LEF, Liberty, netlists, SPEF, SDC, tile port budgets) |
| `make eco` | the late change's top: patches a copy of the sources with `eco/`, synthesizes it and lays it out anew from the frozen floorplan with the top's own stages (`build/rsu_top_eco/`) |
| `make eco-edit` | the late change as an edit of the frozen top's routed database (`build/rsu_top_eco/6_eco.odb`); its detailed routing does not converge |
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
