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

Figures come from one `make signoff` run from a clean checkout (run record
r11): both levels built and signed off from the files of commit d1cc862,
and the own checks (`make -k checks`) run at commit 1cdd22d, which left
the flow unchanged. The tile rebuilt byte for byte the
layout of its earlier sign-off (r06). SRAM timing and power rest on the
kit's typical-only view, so every figure that involves an SRAM is an
estimate.

| Target (specification) | Required | Measured | Run |
|---|---|---|---|
| Core clock, setup at ss_100C_1v60, 5% OCV, 0.375 ns uncertainty | 12.5 ns, slack >= 0 | tile +0.654 ns; top +0.152 ns | r11 |
| Hold at ff_n40C_1v95, 0.05 ns uncertainty | slack >= 0 | tile +0.049 ns; top -0.071 ns (95 endpoints) | r11 |
| Flat timing across both levels, extracted | slack >= 0 | setup -0.317 ns at ss, hold -0.071 ns at ff, both inside the top; across the tile boundary +1.608 ns setup, +0.011 ns hold | r11 |
| Registers on ports near the mean clock arrival (sign-off) | within 0.3 ns (tile), 0.5 ns (top, with macros) | tile 0.178 ns; top 0.479 ns at ss | r11 |
| Port registers across the levels (own check) | within 0.5 ns at every corner | tiles' column registers +0.36 to +0.73 ns at ss; all within 0.30 ns at ff | r11 |
| Clock-pin slew at tt | at most 150 ps | tile passes; top 401 ps on 27 of 2,123 pins | r11 |
| Slew at ss | at most 0.75 ns | tile passes; top 42 pins over, worst 2.424 ns (tied `tile_id` inputs) | r11 |
| Scan shift | 50 ns; every chain in order | tile +16.90 ns setup; chains of both levels shift in order on the final netlists | r11 |
| Downstream throughput, all tiles loaded, upstream at half rate | 1,000 words per 1,000 cycles | 1,000 (east_util_permille) | bench workload |
| Hits lost | 0 | 0 | bench workload |
| West-to-east pass-through without contention | at most 3 cycles | 3 edges for 2- and 16-word packets | bench link |
| Static IR drop, per rail | 1% tile + 2% top, 3% in all | tile 0.008%; top 1.99% VDD, 1.97% VSS; sum 2.00% | r11 |
| Outline | strip about 4:1, tiles at 50%, channels <= 40 um | 3,900 x 1,055.36 um; tile 50% at floorplan; channels 30.36 um | r07, r11 |
| Signal layers | tile met1-met4, top met1-met5 | both pass the routing check | r11 |
| Size | about 67,000 cells placed (14,000 a tile, 11,000 top) | 77,192 placed (tile 15,245, top 16,212); 47,031 logic cells at both levels | r11 |
| Column FIFO depth | 1 to 3 | 2 | r01 |
| Scan chains | at most about 1,000 registers | tile 948, top 531 | r11 |
| DRC, LVS, antennas | clean | clean at both levels | r11 |
| Power (workload) | reported | tile 16.39 mW; top 130.2 mW with the four tiles | r11 |
| Sign-off | SIGNOFF PASS at both levels | tile SIGNOFF PASS; top SIGNOFF FAIL | r11 |

## Status

The tile is signed off (SIGNOFF PASS). The top is routed to GDS from a
clean checkout and has a whole sign-off report, but is not signed off: its
misses stand in `signoff/pending` with their figures. The RTL is frozen
(specification, section RTL freeze).

Closed:
- specification, interface, review table and integration notes in `doc/`
- protocol models of the backbone and the merge pipeline (`make model`)
- RTL of both levels at full size, `COL_FIFO_DEPTH` = 2, frozen
- bench on RTL at both levels: 7 runs pass, goals met, mutants 30 of 30 and
  20 of 20, coverage 99.3% of lines and 98.8% of branches at the top
  (coverage runs in CI)
- `make signoff` from a clean checkout builds both levels to GDS and runs
  the sign-off command and the own checks (r11)
- the tile routed to GDS and signed off: SIGNOFF PASS with 28 checks
- the top: no global-route overflow, no router violation, setup met at
  every corner, port-register skew, static drop, DRC, LVS, antennas,
  gate-level simulation, equivalence, crossings and constraints pass at
  sign-off (r11)
- own checks on the final netlists: scan shift passes at both levels, the
  summed IR drop passes (2.00% against 3%)

Open (in `signoff/pending`):
- top hold: -0.071 ns at ff on 95 endpoints, from packet buffer 3's
  read-data registers into the merge FIFO
- top slew: 42 pins over 0.75 ns at ss, worst on the tiles' tied `tile_id`
  inputs and on the clock root's buffers
- top clock-pin slew: 401 ps at tt on 27 register clock pins, worst on the
  elastic buffer's read-data registers
- flat timing (setup -0.317 ns at ss inside the top, hold as above) and
  the port registers across the levels (the tiles' column registers up to
  0.73 ns after the top's mean at ss)
- the repair stage on the routed top (`make repair`) is built but not in
  the final database: its detailed routing did not converge (r11), and the
  top's settings still name its database as `final_input`, which the
  finish stage no longer reads
- the late change (ECO) is specified but not built

The sign-off tool is `signoff` (installed on the build machine), and only its
verdict SIGNOFF PASS counts as signed off.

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
| `make repair` | incremental repair of the routed top on its extracted parasitics: slew, setup and hold at ss, then hold at ff, rerouting only the changed nets |
| `make timing-STAGE` | the routed top's timing (for example `timing-final`) in every mode and corner, one session each, as sign-off times it |
| `make views` | the tile's LEF and Liberty for the top |
| `make handoff` | hand-off views of the tile, the top and the ECO top in `build/handoff/` (GDS, LEF, Liberty, netlists, SPEF, SDC, tile port budgets) |
| `make signoff` | every level from a clean checkout to GDS, then the sign-off command and the own checks |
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
