# Ubrique-LLR

Ubrique-LLR is the four-carrier HSDPA 64QAM soft demapper of a handset modem,
built in ASAP7 at 1.125 GHz. Four copies of the hardened partition
`llr_carrier` buffer one window of 32 symbols per code, estimate the
constellation amplitude and the noise blindly and by decision-directed
refinement, and compute six max-log LLRs per symbol. The top `llr_top` parses
the in-band configuration, packs the LLRs into a two-bank window buffer and
combines them with stored HARQ soft bits on a 256-bit AXI4-Stream to the east.

![top floorplan: partitions in blue, banks in violet, the monitor keep-out in red, fences hatched, the top's cells in grey](runs/release_1_1/llr_top_layout.png)

The picture is `make top-image-layout` on the final top of release 1.1 (run
`release_1_1`). `runs/release_1_1/llr_carrier_layout.png` shows the final
partition: its two window memories in violet at the north corners, the demap
lane's cells in green, the other cells in grey and the 118 signal pins in red
on the south edge.

The specification is in `doc/` (reStructuredText, start at `doc/index.rst`).

## Status

**Release 1.1 is commit 3b5ef67.** It recovers stored HARQ streams that end
early, stop or run long at `harq_in_tlast` (`doc/interface.rst`, "Stored
streams that break the rules"), times the scan enable tree in scan shift and
derates the banks' setup checks (`doc/release.rst`). It is laid out by the
flow from its own RTL. `make signoff SIGNOFF_RUN_ARGS=--record` at that
commit from a clean checkout (run `release_1_1`, `runs/release_1_1.rst`)
passed all 12 steps: **SIGNOFF PASS at both levels** and every own check,
flat timing included. The partition has setup +11.1 ps at SS and hold
+4.2 ps at FF, the top setup +14.0 ps and hold +3.9 ps, and `scan_en` is
timed in shift at both levels (+3.8 ns and +4.0 ns of setup at SS).
`signoff/pending` is empty. Release 1.1's hand-off views build at commit
4924568. There, from a clean checkout with an empty `build/`, the layout
came out as in run `release_1_1`, `make signoff SIGNOFF_RUN_ARGS=--release`
passed all 12 steps with the record's figures, and `make views` wrote and
checked all 18 views of both levels (`runs/release_1_1.rst`, "Release bars
and hand-off views"). Open: the top's finish stage reruns in a checkout in
another folder, because its input list names the partition's GDS by its
absolute path.

Release 1.0 is commit 364b3c2 (tag `release-1.0`), signed off by run
`release_1_0` (`runs/release_1_0.rst`). `eco/` holds the patches and make
rules of a functional ECO of release 1.1's change on release 1.0's layout,
which are not part of the build or CI and run at commit 6104c9f.

A grant allowed in the cycle of a bank swap, planted in a copy of the RTL,
passes every bench run. It changes no output port in any cycle
(`doc/protocol.rst`, "Grant in the cycle of a swap"), so it stays listed as a
miss of the planted faults (`doc/verification.rst`). The memories have
typical timing only, so power, IR drop and the Liberty views at SS and FF are
estimates.

| Target | Limit | Measured | Source |
|---|---|---|---|
| Clock, partition, setup at SS with 5% OCV | 889 ps | +11.1 ps, routed, sign-off | runs `release_1_0`, `release_1_1` |
| Hold, partition, at FF | met | +4.2 ps, routed, sign-off | runs `release_1_0`, `release_1_1` |
| Clock, top, setup at SS | 889 ps | +14.0 ps routed, sign-off; flat across both levels +3.0 ps (in the top) | run `release_1_1` |
| Hold, top, at FF | met | +3.9 ps routed, sign-off (both modes); flat +2.3 ps | run `release_1_1` |
| Partition cells | 52,000 locked (plan corrected to 32,000) | 32,471 synthesized at LANES = 1 | sign-off, runs `eleventh_pass`, `release_1_0` |
| Top cells | at most 30,000 | 22,628 synthesized (sign-off's count); 26,616 placed cells in the final layout | sign-off, run `release_1_1` |
| Partition starting utilization | 54% | 53.95% (123.12 x 84.78 um outline) | `make carrier-utilization`, runs `eleventh_pass`, `release_1_0` |
| Top die and keep-out | 1.4:1, 3% square at 0.6 W | 326.592 x 233.01 um (76,099 um2), 48.06 um square (3.04%) | `make check-targets-top`, runs `eleventh_pass`, `release_1_0` |
| Window time x lanes | at most 1,200 | 1,047 x 1 | partition bench, sign-off |
| HARQ combine latency | at most 5 cycles | 3 | top bench, sign-off |
| SLVT share | at most 35% per level | partition 7.54%, top 17.81% of cells, routed | `make check-vt`, run `release_1_1` |
| Plain top channels | at most 12 um | widest 10.80 um on the check's 0.27 um grid (the 10.368 um column channel), routed top | `make check-channels`, runs `eleventh_pass`, `release_1_0` |
| Partition pins on track | every pin | 4 x 118 pin shapes, 0 off track, routed top | `make check-pin-tracks`, runs `eleventh_pass`, `release_1_0` |
| IR drop, static (estimate: typical-only SRAM models) | 1% partition, 2% top, 3% together | partition 0.32%; top 1.58% VDD, 1.52% VSS; together 1.91% | sign-off; `make check-ir-share`, run `release_1_1` |
| Power (estimate: typical-only SRAM models) | none | partition 19.16 mW; block 111.11 mW at TT, partitions at their own figure | sign-off, run `release_1_1` |
| Scan | full scan, chains flushed | partition 4 chains of 981 to 982 flops; top 4 chains of 1,691 to 1,692 flops; all 20 chains and 327 clock gates shifted on the routed netlist | `make check-scan`, `make check-targets-top`, runs `eleventh_pass`, `release_1_0` |
| Flat timing | budgets met across the hierarchy, both modes | every path met; every budget item passes at SS and FF in both modes (least margin 2.8 ps, top side of `cfg_clip` of `u_carrier0` at FF) | `make flat-timing`, runs `eleventh_pass`, `release_1_0` |

Rows that name only runs of release 1.0 were not read again on release 1.1's layout.

`signoff/pending` lists the open items with their reasons; it is empty at this commit.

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
| `make top-eco` | timing, slew, hold and partition input budget repair of the routed top with local rerouting, which also takes on the route's own violations, then a slew repair of the nets that this rerouting left over the limit; each writes a result only at 0 violations |
| `make top-final` | the top through GDS from the ECO's result; `TOP_FINAL_FROM=route` takes the route's own database, violations included |
| `make carrier-image-layout` | a picture of the final partition: window memories, lane logic and pins |
| `make survivor-proofs` | the equivalence proofs of the top's surviving mutants, with their controls (`runs/survivor_proofs.txt`) |
| `make signoff` | both levels to GDS, `signoff` on each beside the project's own checks; `SIGNOFF_RUN_ARGS=--record` writes `runs/signoff.csv` |
| `make top-image-final` | a picture of the top's GDS (M3 to M9) |
| `make top-fence-report` | the cell area in each fence of the placed top (`TOP_CHECK_DB` names another database) |
| `make top-image-layout` | a floorplan picture of the finished top: partitions, banks, keep-out, fences and cells |
| `make flat-timing` | flat timing of both levels at SS and FF from their final netlists and SPEF |
| `make views` | the hand-off views of both levels in `build/views`, from their final databases as they stand: GDS, LEF, Liberty at SS, TT and FF, netlist, SPEF, the SDC of each mode and `notes.txt`; `make views-selftest` runs each check on a bad input |
| `make pin-table` | `doc/pins.rst`, the top's pin definition, from its routed database |
| `make checks` | the project's own checks (four-state, scan, targets, Vt) |
| `make model` | the protocol models |
