# Release verification runs at commit 5621268

The release targets of `mk/release.mk` were run on an export of commit
5621268 with the release files added, outside CI. Place and route of all
eight variant and seed runs is recorded in `runs/pnr/cbf4ccc/`; the RTL did not
change between cbf4ccc and 5621268 except the frame-interval restart of
`ping_timing.v`. Here only `make release-pnr-128-1` was repeated.

| Target | Command | Result |
|---|---|---|
| Line coverage | `make coverage SIM_JOBS=1` | 20 runs (10 cases, both variants) pass the model check; 1,285 of 1,413 RTL lines, 90.94 %, against 90 % |
| Four-state run | `make fourstate` | both variants: every listed control output free of X and Z for 900 us after reset release at 3.2 us, beam packets sent |
| Netlist smoke test | `make netlist-smoke NETLIST_VARIANTS='128 256'` | cell check passes; the synthesized netlist passes `clean.json` against the model in both variants, 5 of 5 pings |
| Long drift (DR-12) | `make long-drift` | 256,000 frames (2.0 s) with the link at +100 and at -100 ppm, 128 beams: 63 of 63 pings match the model, no status packet, drop flag or packet gap |
| Place and route | `make release-pnr-128-1` | every timed clock met, clk_proc 116.5 MHz against 73.73 MHz, no hold violation reported, bitstream packed |

The least covered files were `register_file.v` (42.9 %, because register
access was not built at this commit), `weight_store.v` (85.2 %),
`conditioning.v` (93.8 %), `link_assembly.v` (95.6 %) and `ping_timing.v`
(97.9 %).

Each check was seen to fail once on a bad input: the coverage tool's
self-test rejects low coverage, a garbled line and an empty file; a copy of
`shell.v` driving `phy_mdc` from an unassigned register fails the four-state
run; a planted multiplier sign fault fails the netlist run (0 passed, 5
failed); `tools/release_drift.py` fails on the `crc_clock_stop` run, which has
loss events.

## Not covered

- The netlist run starts every flip-flop at a known value, so it carries no
  unknown-state check. The DP16KD and MULT18X18D models of `tb/netlist/` are
  checked against Yosys's own memory and multiplier mapping only.
- The four-state run covers one clean ping, with the SDRAM pins constant.
- The drift runs move only the link clock. The processing oscillator stays
  at its nominal frequency.
- A long run on an uncommitted working tree from before the weight-store
  reset fix (e5daa2f) failed in zone 3 (ranges 124 to 343); that fault is
  fixed and the run above is clean.
