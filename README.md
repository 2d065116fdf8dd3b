# Ubrique-LLR

Ubrique-LLR is the four-carrier HSDPA 64QAM soft demapper of a handset modem,
built in ASAP7 at 1.125 GHz. Four copies of the hardened partition
`llr_carrier` buffer one window of 32 symbols per code, estimate the
constellation amplitude and the noise blindly and by decision-directed
refinement, and compute six max-log LLRs per symbol. The top `llr_top` parses
the in-band configuration, packs the LLRs into a two-bank window buffer and
combines them with stored HARQ soft bits on a 256-bit AXI4-Stream to the east.

![placed partition](runs/trial/llr_carrier_placed.png)

The specification is in `doc/` (reStructuredText, start at `doc/index.rst`).

## Status

The design is not signed off. Both levels have been synthesized at full size
and taken through global and detailed placement at 889 ps. The figures below
come from run `trial` (`runs/trial.rst`) on the commit that carries this
README, and from `make bench` on the same commit. No clock tree,
routing or GDS exists yet, so the layout, timing and deck checks of `signoff`
have not run. The RTL is not frozen.

| Target | Limit | Measured | Source |
|---|---|---|---|
| Clock, partition, setup at SS with 5% OCV | 889 ps | WNS -0.05 ps after placement, ideal clock | run `trial` |
| Clock, top, setup at SS | 889 ps | WNS -0.3 ps after placement, ideal clock | run `trial` |
| Hold at FF | met | +11.2 ps at the top and -11.1 ps at the partition with ideal clocks; not measured after a clock tree | run `trial` |
| Partition cells | 52,000 locked (plan corrected to 32,000) | 32,473 synthesized at LANES = 1 | run `trial` |
| Top die and keep-out | 1.4:1, 3% square at 0.6 W | 326.592 x 233.01 um, 48.06 um square (3.04%) | run `trial` |
| Window time x lanes | at most 1,200 | 1,047 x 1 | partition bench, `make bench` |
| HARQ combine latency | at most 5 cycles | 3 | top bench, `make bench` |
| Partition starting utilization | 54% | 53.95% (123.12 x 84.78 um outline) | `make check-targets-carrier`, run `trial` |
| SLVT share | at most 35% per level | partition 6.0%, top 18.9% after placement | `make check-vt`, run `trial` |
| Plain top channels | at most 12 um | widest 10.26 um | `make check-channels`, run `trial` |
| IR drop | 1% partition, 2% top | not measured | |
| Scan | full scan, chains flushed | partition 4 chains of 981 to 982 flops, pattern flushed through each | `make check-scan`, run `trial` |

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
| `make top-place` | the top through detailed placement, after the partition's abstract |
| `make checks` | the project's own checks (four-state, scan, targets, Vt) |
| `make model` | the protocol models |
