# Ubrique-LLR

Ubrique-LLR is the four-carrier HSDPA 64QAM soft demapper of a handset modem,
built in ASAP7 at 1.125 GHz. Four copies of the hardened partition
`llr_carrier` buffer one window of 32 symbols per code, estimate the
constellation amplitude and the noise blindly and by decision-directed
refinement, and compute six max-log LLRs per symbol. The top `llr_top` parses
the in-band configuration, packs the LLRs into a two-bank window buffer and
combines them with stored HARQ soft bits on a 256-bit AXI4-Stream to the east.

The specification is in `doc/` (reStructuredText, start at
`doc/index.rst`).

## Status

Work in progress: the design is not signed off.

## Tools

The project needs the installed tools of the `chip` machine: the `signoff`
command (the project's sign-off; only SIGNOFF PASS is signed off),
OpenROAD-flow-scripts with OpenROAD and Yosys, OpenSTA, Verilator, Icarus
Verilog and KLayout. `make model` also needs Debian's `rumur`.

## Test command

    make ci

CI runs it through `.ci/run` on every landing.
