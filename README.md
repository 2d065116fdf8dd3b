# Ubrique-LLR

Ubrique-LLR is the four-carrier HSDPA 64QAM soft demapper of a handset modem,
built in ASAP7 at 1.125 GHz. Four copies of the hardened partition
`llr_carrier` buffer one window of 32 symbols per code, estimate the
constellation amplitude and the noise blindly and by decision-directed
refinement, and compute six max-log LLRs per symbol. The top `llr_top` parses
the in-band configuration, packs the LLRs into a two-bank window buffer and
combines them with stored HARQ soft bits on a 256-bit AXI4-Stream to the east.

![placed top](runs/third_pass/llr_top_placed.png)

The specification is in `doc/` (reStructuredText, start at `doc/index.rst`).

## Status

The design is not signed off. The RTL is frozen (see the specification's
section on the freeze). `llr_carrier` is routed and gives SIGNOFF PASS in a
whole `signoff` run on its layout (run `first_pass`, `runs/first_pass.rst`,
layout from commit 14362bd). `llr_top` meets setup and hold after repair on
its global routes, with no overflow (run `third_pass`, `runs/third_pass.rst`,
flow of commit c3c38ef). Its detailed routing stood at 64 violations after
five passes and 63 after six, all in one 3 x 5 um square of the packer where
staging flops, clock gates and clock buffers crowd (run `fourth_pass`,
`runs/fourth_pass.rst`). The route stage now stops after five passes (commit
836fa2f). The top has no GDS and no whole sign-off run yet.

| Target | Limit | Measured | Source |
|---|---|---|---|
| Clock, partition, setup at SS with 5% OCV | 889 ps | +1.0 ps, routed, sign-off | run `first_pass` |
| Hold, partition, at FF | met | +8.0 ps, routed, sign-off | run `first_pass` |
| Clock, top, setup at SS | 889 ps | +1.9 ps after repair on the global routes, not routed in detail | run `third_pass` |
| Hold, top, at FF | met | +9.3 ps after repair on the global routes | run `third_pass` |
| Partition cells | 52,000 locked (plan corrected to 32,000) | 32,471 synthesized at LANES = 1 | run `first_pass`, sign-off |
| Top cells | at most 30,000 | 22,679 synthesized; 31,328 instances after global route, taps, tree and buffers included | synthesis report, run `third_pass` |
| Partition starting utilization | 54% | 53.95% (123.12 x 84.78 um outline) | `make carrier-utilization`, run `first_pass` |
| Top die and keep-out | 1.4:1, 3% square at 0.6 W | 326.592 x 233.01 um (76,099 um2), 48.06 um square (3.04%) | run `first_pass` |
| Window time x lanes | at most 1,200 | 1,047 x 1 | partition bench, sign-off |
| HARQ combine latency | at most 5 cycles | 3 | top bench, sign-off |
| SLVT share | at most 35% per level | partition 8.0% routed, top 19.7% after global route | `make check-vt`, run `third_pass` |
| Plain top channels | at most 12 um | widest 10.80 um, top after global route | `make check-channels`, run `third_pass` |
| Partition pins on track | every pin | 4 x 118 pin shapes, 0 off track, top after global route | `make check-pin-tracks`, run `third_pass` |
| IR drop, static | 1% partition, 2% top, 3% together | partition 0.32%; top not measured | sign-off, run `first_pass`; `make check-ir-share` |
| Scan | full scan, chains flushed | partition 4 chains of 981 to 982 flops flushed after routing (run `first_pass`); top 6,765 scan flops on its 4 chains, all 20 chains flushed after global route | `make check-scan`, `make check-targets-top`, run `third_pass` |
| Flat timing | budgets met across the hierarchy | not run on routed parasitics; the script and its seven failing cases are in place | `make flat-timing` |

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
| `make top-final` | the top through GDS |
| `make top-clean` | local spreading and rerouting around the routed top's last router violations; not yet taken by `make top-final` |
| `make top-eco` | a timing repair of the routed top with local rerouting; not yet taken by `make top-final` |
| `make signoff` | both levels to GDS, `signoff` on each, and the project's own checks |
| `make flat-timing` | flat timing of both levels at SS and FF from their final netlists and SPEF |
| `make checks` | the project's own checks (four-state, scan, targets, Vt) |
| `make model` | the protocol models |
