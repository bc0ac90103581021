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
at commit 6ca2d25. The top's figures come from run r35f, signed off with
SIGNOFF PASS at commit e3ea773 (the run with `--record` that renewed
`runs/signoff.csv`, then `--release`, see Release 1.0), with `make -k
checks` passing on it: r35's placement, clock tree and global route by
make at commit dce795e, the route stage's detailed part by hand with the
recipe's command, the repair stage by make, and the repair stage's fix
and last fast sessions (commit e3ea773) by hand with the recipe's
environment on r35's last slew session, then the finish stage by make
(`runs/r35_top_signoff.rst`, `runs/r34_top_rebuild.rst`). A clean `make
signoff` of commit cde84f2, which builds the same stages in the same
order, rebuilt the tile and r35f's top byte for byte (databases and
netlists), signed both off again with the same figures and passed the own
checks. SRAM timing and power rest on the kit's
typical-only view, so every figure that involves an SRAM is an estimate.

| Target (specification) | Required | Measured | Run |
|---|---|---|---|
| Core clock, setup at ss_100C_1v60, 5% OCV, 0.375 ns uncertainty | 12.5 ns, slack >= 0 | tile +0.654 ns; top +0.082 ns | r16a, r35f |
| Hold at every corner, 0.05 ns uncertainty | slack >= 0 | tile +0.049 ns; top +0.215 ns at ss, +0.085 ns at tt, +0.031 ns at ff | r16a, r35f |
| Flat timing across both levels, extracted | slack >= 0 | passes in both modes at every corner: setup +0.082 ns at ss, hold +0.025 ns at ff (shift); into the tiles +1.060 ns setup at ss and +0.025 ns hold at ff | r35f |
| Registers on ports near the mean clock arrival (sign-off) | within 0.3 ns (tile), 0.5 ns (top, with macros) | tile 0.178 ns; top 0.434 ns at ss, 0.223 ns at tt, 0.147 ns at ff | r16a, r35f |
| Port registers across the levels (own check) | within 0.5 ns at every corner | tiles' column registers -0.109 to +0.260 ns from the top's mean at ss, -0.008 to +0.185 ns at tt | r35f |
| Clock-pin slew at tt | at most 150 ps | tile 109 ps; top 99 ps | r16a, r35f |
| Slew at ss and tt, capacitance | at most 0.75 ns | both levels pass; top worst 0.680 ns at ss (an SRAM address pin) | r16a, r35f |
| Scan shift | 50 ns; every chain in order | top +20.36 ns setup in shift at ss; chains of both levels shift in order on the final netlists: 4 of up to 948 registers in the tile, the top's own 4 of up to 531 (its 20 scan ports include the tiles' 16) | r35f |
| Downstream throughput, all tiles loaded, upstream at half rate | 1,000 words per 1,000 cycles | 1,000 (east_util_permille); the gate-level runs of both final netlists pass | bench workload, r35f |
| Hits lost | 0 | 0 | bench workload |
| West-to-east pass-through without contention | at most 3 cycles | 3 edges for 2- and 16-word packets | bench link |
| Static IR drop, per rail | 1% tile + 2% top, 3% in all | tile 0.008%; top 1.997% VDD, 1.976% VSS; sum 2.005% VDD, 1.984% VSS (own check) | r16a, r35f |
| Outline | strip about 4:1, tiles at 50%, channels <= 40 um | 3,900 x 1,055.36 um; tile 50% at floorplan; channels 30.36 um | r07, r35f |
| Signal layers | tile met1-met4, top met1-met5 | both pass the routing check | r16a, r35f |
| Size | about 67,000 cells placed (14,000 a tile, 11,000 top) | 77,972 placed (tile 15,245, top 16,992); 47,031 logic cells at both levels | r16a, r35f |
| Column FIFO depth | 1 to 3 | 2 | r01 |
| Scan chains | at most about 1,000 registers | tile 948, top 531 | r16a, r35f |
| DRC, LVS, antennas | clean | clean at both levels | r16a, r35f |
| Equivalence and gate-level simulation | final netlist equals the synthesised one | both pass | r16a, r35f |
| Power (workload) | reported | tile 16.39 mW; top 131.74 mW with the four tiles | r16a, r35f |
| Sign-off | SIGNOFF PASS at both levels | SIGNOFF PASS at both levels | r16a, r35f |

The size is above the estimates at both levels. The tile places 15,245
cells against about 14,000, because scan, the clock tree and the
resizer's buffers add some 4,700 cells to its 10,565 logic cells. The top
places 16,992 cells (r35f) against about 11,000, because its logic is
spread along a 3.9 mm strip. Of r19's 16,726 cells (taps aside), 6,842 are logic,
6,905 are data buffers on the wires between the SRAM row, the channel and
the south strip, 1,239 are clock buffers and gates, and 1,701 are antenna
diodes.

## Status

The tile is signed off with SIGNOFF PASS in r16a (and `--release`), the
frozen top with SIGNOFF PASS in r35f at commit e3ea773, and the own checks
pass on r35f (`make -k checks`: scan shift of every chain, flat timing in
both modes at every corner, the tiles' port registers against the top's
mean, the summed static drop). At commit a5289ed the tile and the frozen
top were built again by make in the release clone's build (the repair
stage and the finish ran again, since the repair stage's script had
changed): the frozen top's final database equals r35f's byte for byte, and
sign-off gave SIGNOFF PASS for both with r35f's figures
(`runs/r39_eco_wires.rst`). The late change's top is signed off with
SIGNOFF PASS in r41 at commit 68cf038 (30 checks passed, bench goals among
them: upstream 500 and the smallest tile 125 permille; setup +0.047 ns at
ss, hold +0.031 ns, static drop 1.817% on VDD). `signoff/pending` is
empty. The RTL is frozen (specification, section RTL freeze).

The figures of this README come from the runs named in its tables: the
frozen top's from r35f (recorded at commit 518196b), which the clean run of
commit cde84f2 rebuilt byte for byte, the late change's from r41 at commit
68cf038 (`runs/r39_eco_wires.rst`), and the release bars from commit
6a3b6db. Since commit cde84f2 the flow has changed for the late change
only, each change gated to it: its own layout from the frozen floorplan
(903878d), its split buffers in filler gaps (d9afa2e), 17 met4 supply straps
in the channels between the SRAMs (6e0bd15), antenna rounds allowed to end
congested and rowless repair cells sent to the nearest row (5604d05), and
two wires sessions after the fix session (a5289ed, 9d97008, 68cf038). Other
commits change no database: GDS written with zero dates (b4346a2), and
extraction and streaming rerun on content instead of dates (a9e16b7),
repair threads pinned by make (5bcd227).

Closed:
- specification, interface, review table and integration notes in `doc/`
- protocol models of the backbone and the merge pipeline (`make model`)
- RTL of both levels at full size, `COL_FIFO_DEPTH` = 2, frozen
- bench on RTL at both levels: 7 runs pass, goals met, mutants 30 of 30
  and 20 of 20 at the top, coverage 99.3% of lines and 98.8% of branches
  (coverage runs in CI); the frozen design's upstream share in the
  workload is 236 permille
- the tile routed to GDS and signed off: SIGNOFF PASS (r16a, and again at
  commit a5289ed)
- the frozen top routed to GDS and signed off: SIGNOFF PASS (r35f, and
  again at commit a5289ed on a byte-equal rebuild), setup +0.082 ns at ss,
  hold +0.031 ns at ff, no slew or capacitance pin over the limits, clk
  port registers within 0.434 ns of their mean, static drop 1.997%, power
  131.74 mW (`runs/r35_top_signoff.rst`)
- own checks on r35f's final netlists: flat timing passes in both modes at
  every corner, the tiles' column registers sit within 0.5 ns of the top's
  mean at every corner, every scan chain of both levels shifts in order,
  the summed drop is 2.005% against 3%
- the flow's timing of the routed top matches sign-off's (r12, and r39's
  wires session read sign-off's setup to the picosecond), and the routed
  repair (`make repair`) reroutes only the nets that it changes
- hand-off views of the tile and of r35f's top (`make -j3
  handoff-as-built HANDOFF_VIEWS="rsu_tile rsu_top"`, commit 518196b):
  GDS, LEF, Liberty at three corners each written in a session of its
  own, netlists including the flat one (four tiles, 324,707 leaf
  instances), SPEF per corner, SDC per mode and the tile's port budgets
- a clean `make signoff` (commit cde84f2, 6 threads, an empty build
  folder) rebuilt the tile and the top byte for byte equal to r35f's
  databases and netlists, gave SIGNOFF PASS for both and passed `make -k
  checks`; its late-change step was that commit's edit of the frozen
  database, stopped on purpose (`runs/r35_top_signoff.rst`, A clean build)
- the late change: its review rows, RTL, bench and model as a patch in
  `eco/`; on the patched RTL the bench passes with upstream at 500 and the
  smallest tile at 125 permille, mutants and coverage pass
- the late change's top built to GDS by `make eco` and signed off:
  SIGNOFF PASS in r41 at commit 68cf038 (the stages up to the route stage
  from r38's build by their content stamps, the repair stage and the
  finish by make), setup +0.047 ns at ss, hold +0.031 ns, no slew or
  capacitance pin over the limits, clk port registers within 0.387 ns of
  their mean, static drop 1.817% on VDD, power 132.56 mW, upstream share
  500 and smallest tile 125 permille (`runs/r39_eco_wires.rst`); its own
  checks pass on it (`make -k checks-eco` targets with the built files
  held: scan shift of every chain, flat timing in both modes at every
  corner, the tiles' column registers within 0.195 ns of the top's mean
  at ss, the summed drop 1.825% against 3%, macro places), and its
  hand-off views built from it (`make -j2 handoff-as-built
  HANDOFF_VIEWS=rsu_top_eco`: GDS, LEF, Liberty at three corners, netlists
  including the flat one, SPEF per corner, SDC per mode, tile budgets)

Open:
- release 1.0 has not been made (see below)
- small margins on r35f: static drop 1.997% against 2% at the top, clk
  port registers 0.434 ns from their mean against 0.5 ns, hold +0.031 ns
  at ff (+0.025 ns into the tiles in flat timing)
- the repair stage's fix session keeps port registers near the mean with a
  clock delay cell on two checker rail registers and by moving three
  registers one level up the tree (`runs/r35_top_signoff.rst`); before
  it, r35's repair stage left them up to 0.72 ns from the mean (r35a)
- the repair stage on the late change's top splits slow nets by rules
  read off its layout (split buffers in filler gaps, then along the routed
  wire); its sessions before the wires sessions time new nets without
  wires, so their slew estimate misses long detours, and the wires
  sessions judge ss alone (`runs/r39_eco_wires.rst`)
- the late change's top routes slowly: in r38 its route stage's detailed
  routing took 2,547 s and the antenna rounds after it 4,791 s, and its
  repair stage's first session 39 to 57 minutes

The sign-off tool is `signoff` (installed on the build machine), and only its
verdict SIGNOFF PASS counts as signed off.

## Release 1.0

Release 1.0 has not been made, because `make signoff` from a clean
checkout has not finished after the last change. All three configurations
now pass sign-off on their own builds (the tile r16a, the frozen top r35f,
the late change's top r41). A fresh clone was started at commit 5bcd227
with an empty build folder (`make finish NUM_THREADS=6`, the tile and the
frozen top), and moved to commit 68cf038, which changes the repair stage's
script alone, while the frozen top was still in the route stage. It is to
be completed by `make signoff` in the same folder, which then builds the
late change's top and signs off all three; the stages that it finished
stand by their content stamps. `signoff run --release` gave SIGNOFF PASS
on the tile (29 checks passed) and on r35f's top (31 checks passed,
`record` among them) at commit 6a3b6db, as it had at commits 6ca2d25 and
518196b. `signoff run --release` on r41 gave SIGNOFF PASS for the late
change's configuration at commit 15a47ba (31 checks passed, `record` among
them), on its build from content stamps rather than a clean one. The table
gives the frozen top beside the late change's top.

| Target | Frozen top (r35f) | Late change's top (r41) |
|---|---|---|
| Setup at ss | +0.082 ns | +0.047 ns |
| Hold, worst | +0.031 ns | +0.031 ns |
| clk port registers from their mean at ss (at most 0.5 ns) | 0.434 ns | 0.387 ns |
| Slew over 0.75 ns at ss | 0 pins | 0 pins |
| Capacitance over the limit at ss | 0 pins | 0 pins |
| Power | 131.74 mW | 132.56 mW |
| Static drop, VDD (at most 2%) | 1.997% | 1.817% |
| Bench upstream share | 236 permille | 500 permille |
| Bench smallest tile share | not measured | 125 permille (goal 125) |
| Flat timing, port registers across the levels, summed drop (own checks) | pass | pass |
| Sign-off | SIGNOFF PASS (r35f) | SIGNOFF PASS (r41) |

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
| `make checks`, `make checks-eco` | own checks on the top or on the late change's top: scan shift, flat timing, port-register skew, IR sum; for the late change's top also its macros against the frozen top's places (`make macro-places`) |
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
