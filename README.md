# Ubrique-LLR

Ubrique-LLR is the four-carrier HSDPA 64QAM soft demapper of a handset modem,
built in ASAP7 at 1.125 GHz. Four copies of the hardened partition
`llr_carrier` buffer one window of 32 symbols per code, estimate the
constellation amplitude and the noise blindly and by decision-directed
refinement, and compute six max-log LLRs per symbol. The top `llr_top` parses
the in-band configuration, packs the LLRs into a two-bank window buffer and
combines them with stored HARQ soft bits on a 256-bit AXI4-Stream to the east.

![routed top, M3 to M9](runs/sixth_pass/llr_top_routed.png)

The specification is in `doc/` (reStructuredText, start at `doc/index.rst`).

## Status

The design is not signed off at this commit. The last layouts that gave
SIGNOFF PASS in a whole `signoff` run are the partition of run
`seventh_pass` (`runs/seventh_pass.rst`, the budgets of commit e4d4ba9:
setup +0.4 ps at SS, hold +8.2 ps at FF) and the top of run `sixth_pass`
(`runs/sixth_pass.rst`, against the partition of run `first_pass`: setup
+9.6 ps, hold +2.8 ps). Since then the partition's constraints (commit
d8fd387) and the top's placement, clock tree and global-route repair
(commits 59b2cd5 to 7921062) have changed, so both levels are to be rebuilt
and signed off again at one commit with `make signoff`. The RTL is frozen
(see the specification's section on the freeze).

Run `seventh_pass` took the rebuilt top through global routing with no
overflow, setup +0.7 ps and hold -0.2 ps, and detailed routing ended clean
after five passes in 1 h 25 min (7,318, 741, 314, 1 and 0 violations; run
`sixth_pass`: 3 h 50 min with 11 left), with no DRT-1231. On that route the
ECO's own extraction read setup +12.1 ps at SS with TNS 0 and 2 pins over
the slew limit before any change. The packer's write register now stands in
bit order, so each beat's staging slots share one band of the fence and the
64 staging clock gates no longer stack their trees in one square
(`runs/packer_order.rst`).

Open, in `signoff/pending` with their reasons: flat timing across the
hierarchy (budget items of the partition of run `seventh_pass` with the top of
run `sixth_pass`, which commit d8fd387 answers with a rebuilt partition) and
the limits of the ECO stage.

| Target | Limit | Measured | Source |
|---|---|---|---|
| Clock, partition, setup at SS with 5% OCV | 889 ps | +0.4 ps, routed, sign-off | run `seventh_pass` |
| Hold, partition, at FF | met | +8.2 ps, routed, sign-off | run `seventh_pass` |
| Clock, top, setup at SS | 889 ps | +9.6 ps routed, sign-off; flat across both levels +2.0 ps (inside a partition) | run `sixth_pass` |
| Hold, top, at FF | met | +2.8 ps routed, sign-off (both modes; removal in shift mode +6.4 ps); flat -2.1 ps inside the top | run `sixth_pass` |
| Partition cells | 52,000 locked (plan corrected to 32,000) | 32,471 synthesized at LANES = 1 | run `first_pass`, sign-off |
| Top cells | at most 30,000 | 22,679 synthesized; 31,544 instances after global route, taps, tree and buffers included | synthesis report, run `fifth_pass` |
| Partition starting utilization | 54% | 53.95% (123.12 x 84.78 um outline) | `make carrier-utilization`, run `first_pass` |
| Top die and keep-out | 1.4:1, 3% square at 0.6 W | 326.592 x 233.01 um (76,099 um2), 48.06 um square (3.04%) | run `first_pass` |
| Window time x lanes | at most 1,200 | 1,047 x 1 | partition bench, sign-off |
| HARQ combine latency | at most 5 cycles | 3 | top bench, sign-off |
| SLVT share | at most 35% per level | partition 8.0% routed (run `first_pass`), top 19.05% routed | `make check-vt`, run `sixth_pass` |
| Plain top channels | at most 12 um | widest 10.80 um, routed top | `make check-channels`, run `sixth_pass` |
| Partition pins on track | every pin | 4 x 118 pin shapes, 0 off track, routed top | `make check-pin-tracks`, run `sixth_pass` |
| IR drop, static | 1% partition, 2% top, 3% together | partition 0.32% (run `seventh_pass`); top 1.58% VDD, 1.52% VSS (run `sixth_pass`); together 1.90% | sign-off; `make check-ir-share` |
| Scan | full scan, chains flushed | partition 4 chains of 981 to 982 flops flushed after routing (run `first_pass`); top 6,765 scan flops on its 4 chains, all 20 chains flushed on the routed netlist | `make check-scan`, `make check-targets-top`, run `sixth_pass` |
| Flat timing | budgets met across the hierarchy, both modes | partition of run `seventh_pass` with the top of run `sixth_pass`: setup met at SS (+1.3 ps), hold -1.1 ps at FF inside the top, and hold on the partition side of `llr_*` 9.0 to 10.9 ps short at FF in both modes; scan shift at SS passed with the shift budgets of commit d8fd387 | `make flat-timing`, run `seventh_pass` |

The open items, each with its reason, are in `signoff/pending`.

## Tools

The project needs the installed tools of the `chip` machine: the `signoff`
command (the project's sign-off; only SIGNOFF PASS is signed off),
OpenROAD-flow-scripts with OpenROAD and Yosys, OpenSTA, Verilator, Icarus
Verilog and KLayout. `make model` also needs Debian's `rumur`.

## Test command

    make ci

CI runs it through `.ci/run` on every landing. It lints both levels, runs
both benches, runs `signoff` on the function checks with coverage and
mutants, takes the
partition through placement, and runs `signoff --early` on both levels and the
project's target checks.

## Building

| Command | What it builds |
|---|---|
| `make bench` | both benches |
| `make carrier-place` | the partition through detailed placement |
| `make carrier-final` | the partition through clock tree, routing and GDS |
| `make top-place` | the top through detailed placement, after the partition's abstract |
| `make top-grt` | the top through clock tree and global routing, from the routed partition's views |
| `make top-route` | the top through detailed routing (six passes, 12 threads) |
| `make top-eco` | timing, slew and hold repair of the routed top with local rerouting, which also takes on the route's own violations; writes a result only at 0 violations |
| `make top-final` | the top through GDS from the ECO's result; `TOP_FINAL_FROM=route` takes the route's own database, violations included |
| `make signoff` | both levels to GDS, `signoff` on each, and the project's own checks |
| `make top-image-final` | a picture of the top's GDS (M3 to M9) |
| `make flat-timing` | flat timing of both levels at SS and FF from their final netlists and SPEF |
| `make views` | the hand-off views of both levels in `build/views`, from their final databases as they stand: GDS, LEF, Liberty at SS, TT and FF, netlist, SPEF, the SDC of each mode and `notes.txt`; `make views-selftest` runs each check on a bad input |
| `make pin-table` | `doc/pins.rst`, the top's pin definition, from its routed database |
| `make checks` | the project's own checks (four-state, scan, targets, Vt) |
| `make model` | the protocol models |
