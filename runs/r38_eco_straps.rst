r38: the late change's top with channel straps, to sign-off
============================================================

``make eco NUM_THREADS=8`` at commit 5604d05 (channel straps, split gaps,
antenna reroutes allowed to end congested, rowless cells to the nearest
row), tile and frozen top held. Route stage: no overflow, detailed
routing 2,547 s, antenna rounds 98, 14, 4, 1, 1 nets (4,791 s in all).
Repair stage done by 10:10. ``signoff run --record`` at 5604d05: SIGNOFF
FAIL, 28 passed, failed ``slack`` and ``electrical``; ``ir`` now passes
(VDD 1.817%, VSS 1.795%; r37 2.019%). Hold +0.031 ns, power 132.56 mW.
Own checks: all pass but flat timing func ss (same path).

Cause of both misses: ``wire18210``, a ``clkbuf_1`` that the fix
session's ``repair_design`` put over ``u_pkt_buffer3`` and the move off
macros took 62.9 um to the SRAM's south edge, drives 222 fF to a load by
the north edge: 4.1 ns slew, setup -0.666 ns at ss (8 endpoints). Other
pins: ``u_regs/_2111_/A2`` 1.29 ns, a split buffer 0.975 ns, an SRAM
output ``dout1[29]`` at 28.75 fF (limit 27.56). Fix committed (13a3daf):
moved buffers get buf_8 strength; on a copy of the fix session it
replaced wire18210 only. Not yet rebuilt or signed off.

Frozen top and tile rebuilt at 5604d05 in the release clone's build:
final databases byte-equal to r35f's; SIGNOFF PASS both (setup +0.082,
hold +0.031 ns, 131.74 mW). Repair-stage change 13a3daf comes after it.
