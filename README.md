# Ubrique-LLR

Ubrique-LLR is the four-carrier HSDPA 64QAM soft demapper of a handset modem,
built in ASAP7 at 1.125 GHz. Four copies of the hardened partition
`llr_carrier` buffer one window of 32 symbols per code, estimate the
constellation amplitude and the noise blindly and by decision-directed
refinement, and compute six max-log LLRs per symbol. The top `llr_top` parses
the in-band configuration, packs the LLRs into a two-bank window buffer and
combines them with stored HARQ soft bits on a 256-bit AXI4-Stream to the east.

![top floorplan: partitions in blue, banks in violet, the monitor keep-out in red, fences hatched, the top's cells in grey](runs/eighth_pass/llr_top_layout_seventh_route.png)

The picture is `make top-image-layout` on the routed top of run `seventh_pass`
after the ECO trial of run `eighth_pass`.

The specification is in `doc/` (reStructuredText, start at `doc/index.rst`).

## Status

The design is not signed off at this commit: the top has not yet been built
and signed off on the present partition. The RTL is frozen (see the
specification's section on the freeze).

The partition `llr_carrier` gives SIGNOFF PASS in run `eighth_pass`
(`runs/eighth_pass.rst`, flow of commit 303a3ac): setup +11.1 ps at SS, hold
+4.2 ps at FF. Its build on the constraints of commit d8fd387 had missed setup
by 33.5 ps, because the clock tree put the solver's gated product registers
58 ps before the register that launches their longest path. The partition's
tree now delays five gated branches by one or two tree buffers and clocks that
launching register one tree level early (`doc/clocking.rst`).

The top `llr_top` last gave SIGNOFF PASS in run `sixth_pass`, on the partition
of run `first_pass` (setup +9.6 ps, hold +2.8 ps). It is being rebuilt on the
partition of run `eighth_pass`, through the ECO stage of commit 0c4dfbf, which
on the clean route of run `seventh_pass` inserted 29 cells, routed clean in one
attempt and left setup +12.1 ps and hold +4.6 ps. On the present partition
the top's global routes had no overflow, setup -3.2 ps at SS (TNS -8.9 ps, on
`harq_out_tready` into the combiner's output register) and hold +10.0 ps;
its detailed routing, ECO, sign-off and flat timing of both levels had not yet
run at this commit.

| Target | Limit | Measured | Source |
|---|---|---|---|
| Clock, partition, setup at SS with 5% OCV | 889 ps | +11.1 ps, routed, sign-off | run `eighth_pass` |
| Hold, partition, at FF | met | +4.2 ps, routed, sign-off | run `eighth_pass` |
| Clock, top, setup at SS | 889 ps | +9.6 ps routed, sign-off; flat across both levels +2.0 ps (inside a partition) | run `sixth_pass` |
| Hold, top, at FF | met | +2.8 ps routed, sign-off (both modes; removal in shift mode +6.4 ps); flat -2.1 ps inside the top | run `sixth_pass` |
| Partition cells | 52,000 locked (plan corrected to 32,000) | 32,471 synthesized at LANES = 1 | run `first_pass`, sign-off |
| Top cells | at most 30,000 | 22,673 synthesized (sign-off's count); 31,544 instances after global route, taps, tree and buffers included | sign-off, run `sixth_pass`; instances: run `fifth_pass` |
| Partition starting utilization | 54% | 53.95% (123.12 x 84.78 um outline) | `make carrier-utilization`, run `first_pass` |
| Top die and keep-out | 1.4:1, 3% square at 0.6 W | 326.592 x 233.01 um (76,099 um2), 48.06 um square (3.04%) | run `first_pass` |
| Window time x lanes | at most 1,200 | 1,047 x 1 | partition bench, sign-off |
| HARQ combine latency | at most 5 cycles | 3 | top bench, sign-off |
| SLVT share | at most 35% per level | partition 8.0% routed (run `first_pass`), top 19.05% routed | `make check-vt`, run `sixth_pass` |
| Plain top channels | at most 12 um | widest 10.80 um, routed top | `make check-channels`, run `sixth_pass` |
| Partition pins on track | every pin | 4 x 118 pin shapes, 0 off track, routed top | `make check-pin-tracks`, run `sixth_pass` |
| IR drop, static (estimate: typical-only SRAM models) | 1% partition, 2% top, 3% together | partition 0.32% (run `eighth_pass`); top 1.58% VDD, 1.52% VSS (run `sixth_pass`); together 1.90% | sign-off; `make check-ir-share` |
| Scan | full scan, chains flushed | partition 4 chains of 981 to 982 flops flushed after routing (run `first_pass`); top 6,765 scan flops on its 4 chains, all 20 chains flushed on the routed netlist | `make check-scan`, `make check-targets-top`, run `sixth_pass` |
| Flat timing | budgets met across the hierarchy, both modes | not yet run on the partition of run `eighth_pass`; the partition of run `seventh_pass` with the top of run `sixth_pass` met setup at SS (+1.3 ps) and missed hold by 1.1 ps inside the top and 9.0 to 10.9 ps on the partition's side of `llr_*` at FF, which the constraints of commit d8fd387 answer | `make flat-timing`, run `seventh_pass` |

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
| `make top-route` | the top through detailed routing (five passes, 12 threads) |
| `make top-eco` | timing, slew and hold repair of the routed top with local rerouting, which also takes on the route's own violations; writes a result only at 0 violations |
| `make top-final` | the top through GDS from the ECO's result; `TOP_FINAL_FROM=route` takes the route's own database, violations included |
| `make signoff` | both levels to GDS, `signoff` on each, and the project's own checks |
| `make top-image-final` | a picture of the top's GDS (M3 to M9) |
| `make top-image-layout` | a floorplan picture of the finished top: partitions, banks, keep-out, fences and cells |
| `make flat-timing` | flat timing of both levels at SS and FF from their final netlists and SPEF |
| `make views` | the hand-off views of both levels in `build/views`, from their final databases as they stand: GDS, LEF, Liberty at SS, TT and FF, netlist, SPEF, the SDC of each mode and `notes.txt`; `make views-selftest` runs each check on a bad input |
| `make pin-table` | `doc/pins.rst`, the top's pin definition, from its routed database |
| `make checks` | the project's own checks (four-state, scan, targets, Vt) |
| `make model` | the protocol models |
