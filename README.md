# bernina-hed: header editor array

The header editor array edits the first 64 bytes of every packet of one 800G
port of a carrier-router network processor, one minimum-size frame per cycle
at 1,190 MHz (840 ps). Eight hardened edit tiles (`hed_tile`, four threads
each) sit in one column under a top (`hed_top`) that holds the dispatcher, a
256 x 256 microcode store, a 2048 x 39 label map, a 64 x 28 QoS map, the
output collector and an AXI4-Lite port at half the core clock. The kit is
ASAP7. Release 1.1 added one register, the errored-headers count at `0x900C`,
as an ECO on the routed top. Release 1.2, in preparation, takes power and
cells out of both levels (run record "Power recovery") and mends two faults of
the AXI port at the resets with ECO 2 (run record "ECO 2: the AXI port at the
resets"). `make` builds its low-power layouts.

![Routed low-power top with ECO 2 (lp-top-27): eight tiles in one column, the SRAM stack in the west spine](doc/images/hed_top_lp_routed.png)

## Targets and results

Runs are named as in the run table (`runs/runs.csv`); the records in `runs/`
give the reports behind them. "Sign-off" means the installed `signoff` command.
The figures are those of the layouts that `make` builds at commit `b218f29`:
the tile `lp-tile-9` and the top `lp-top-27` (`lp-top-17` with ECO 2 and a
last rail stage on its routed database), unless a row names another run. The
build of commits `c741517` and `ae8969e` from a clean checkout gave the same
sign-off figures (`clean-make-1`, `clean-signoff-2`).
Release 1.1's figures are in its release notes and run records.

| Target (requirements, release 1.2) | Measured | Run |
| --- | --- | --- |
| Throughput at least 800 Gb/s of minimum-size frames | 800.0 Gb/s, one header out per cycle | bench `+test=workload` in top-lp-signoff-7 |
| Tile latency fixed, at most 38 cycles | 38 cycles for every header (575 in `gaps`, 2,500 in `workload`) at every tile's pins | `make targets-lp` (lp-checks-5) |
| Array power at the peak workload at most 113.0 mW (125.52 at 1.1) | 112.22 mW | top-lp-signoff-7 |
| Tile power over its workload window at most 8.2 mW (9.13 at 1.1) | 7.60 mW | tile-lp-signoff-3 |
| The top's own cells at most 35.0 mW (39.04 at 1.1) | 38.06 mW: a plain miss after three attempts, in `signoff/pending` | top-lp-signoff-7 |
| The top's routed logic cells at most 28,000 (32,712 at 1.1) | 31,267 and 240 spare cells: a plain miss after three attempts, in `signoff/pending` | `make targets-lp` (lp-checks-5) |
| Core clock 840 ps at SS with 5% OCV; setup no lower than 1.1's (top +4.3 ps, flat +4.6 ps; tile at least +10 ps) | tile +11.6 ps, top +11.4 ps; flat array +4.9 ps | tile-lp-signoff-3, top-lp-signoff-7, lp-flat-timing-8 |
| Hold at every corner, both modes, no lower than 1.1's (tile +4.4 ps, top +2.5 ps; flat +4.4 ps functional, +2.0 ps shift) | tile +6.3 ps, top +4.45 ps; flat array +6.4 ps (functional) and +4.1 ps (shift) at FF | tile-lp-signoff-3, top-lp-signoff-7, lp-flat-timing-8 |
| SLVT at most 28% of instances at each level | tile 2.3% of logic cells (2.5% of all instances), top 0.0% | `make targets-lp` |
| Tile outline 1.2 times as tall as wide, 56% starting utilization | die 79.92 x 95.85 um, as at 1.1 (the tile keeps its floorplan), 64.0% routed | `make targets-lp` |
| Tile pins: headers west and east, program, map and control south; M1 to M6 | every port group on its edge; signals and grid on M1 to M6 | `make targets-lp` |
| Channels at most 12 um; top signals to M7, M8 and M9 power only | 11.86 um between tiles, 11.90 um under tile 0; signals on M1 to M7; only VDD and VSS on M8 and M9 | `make targets-lp` |
| Static IR drop at 1.25 times peak: tile 0.8%, top 1.6%, 3% in all | tile 0.35% at 1.25 times. Per-instance report with the SRAMs at 6, 4 and 1 mW: top cells and SRAMs 1.44% VDD and 1.54% VSS, worst tile 1.30% (`u_tile_4`, VDD) in all. Estimates, resting on the SRAMs' assumed power | tile-lp-signoff-3, lp-ir-5 |
| Scan: 36 chains on `scan_in[35:0]` and `scan_out[35:0]` | 32 tile chains of 1,637 flip-flops and 4 top chains (734 to 739) shift without a mismatch in the final netlists, 55,325 flip-flops | `make scan-shift-tile-lp scan-shift-top-lp`, `doc/scan_map.rst` |
| No control output unknown after reset (four-state) | none at the top from cycle r+3, none at the tile | `make reset-x-tile-lp reset-x-top-lp` |
| Coverage at least 90% of lines and branches | tile 100% and 100% (its own testbench); top 99.6% and 98.6% on the RTL with both patches (the counter's upper half is not reached) | tile-lp-signoff-3, top-lp-signoff-7 |
| Final netlists equal to the RTL (scan off) | both levels proved equivalent from a reset, the top against the RTL with both patches | `make eq-final-tile-lp eq-final-top-lp` |
| Clock balance of the tiles against the top's registers | tiles from -23.7 to +40.1 ps of the top registers' mean, within 42 ps | `make targets-lp` |
| Spare cells, about 1% of the logic cells, tied, open and off the clock | tile 25 groups of 10 (250 cells), top 24 groups (240 cells), drawing leakage only | `make spares-tile-lp spares-top-lp` |
| Sign-off at both levels | tile: OPEN on mutants alone (25 of 30, 85% needed); top: OPEN on `levels` (the tile is open) and on two goals that are plain misses in `signoff/pending` (own power and cells), 27 checks passed, DRC, LVS and mutants (30 of 30) among them | tile-lp-signoff-3, top-lp-signoff-7 |

## Status

Release 1.1 is commit `3e2d7f0` and stays the latest release; its figures are
in its release notes and in `runs/top_eco1.rst`. Release 1.2 is not cut yet.

Closed:

- specification, interface description with the register `0x900C` and the
  reset cycles of ECO 2, design review (DR-1 to DR-14, R1 to R20), grid plan,
  integration notes with the spare cells, scan chain map and release notes in
  `doc/`;
- the reference model, the RTL frozen at `c5afaca` with the patches of ECO 1
  and ECO 2, the top's testbench and the tile's own, all locked (ECO 2's patch
  carries its test changes);
- ECO 2 (`eco/axi_resets.patch`, design review R17 and R18): the memory engine
  takes the core reset two cycles after the datapath, the slave stops from the
  datapath's first reset cycle to the engine's last, and a status read whose
  response an AXI reset drops clears no bit. Its tests fail on ECO 1's RTL at
  four and three threads (`make bench-eco2-bad`) and pass on the patched RTL,
  with the bench of the patched design in sign-off (`make bench-eco2`);
- each level's power by component and cells by role (`make power-breakdown`
  for release 1.1, `make power-breakdown-lp` for the low-power layouts; R13);
- the low-power tile (`lp-tile-9`): 9.13 to 7.60 mW with +11.6 ps of setup and
  +6.3 ps of hold, OPEN in sign-off on mutants alone (`tile-lp-signoff-3`);
- the low-power top with ECO 2 and a last rail stage on its routed database
  (`lp-top-27`): 112.22 mW for the array against 125.52 mW, setup +11.4 ps
  and hold +4.45 ps, OPEN in its whole sign-off on `levels` and the two goals
  in `signoff/pending`, with 27 checks passed, DRC, LVS and mutants (30 of
  30) among them (`top-lp-signoff-7`); flat timing passes all 8 checks, each
  at or above release 1.1's margin (`lp-flat-timing-8`); the per-instance
  drop report passes all 18 rows, the top grid at 1.44% on VDD and 1.54% on
  VSS (`lp-ir-5`);
- `make signoff` in a clean checkout: each step builds what it reads and ends
  with its verdict and result line. From an empty build folder, commit
  `c741517` built both layouts and stopped at the top's GDS for want of the
  tile's final views (`clean-signoff-1`); from that point, in that folder,
  the fix ran every step (`clean-signoff-2`: commit `84b34ab`, the checkout
  moved to `ae8969e` during the top's first sign-off run; see Open for the
  misses that it lists);
- spare cells at both levels, and the own checks on the low-power layouts:
  both final-netlist equivalences (the top against the RTL with both
  patches), scan shift of all 36 chains, four-state reset and spare checks
  pass (`lp-checks-5`); `make targets-lp` passes 32 of 33 lines and fails only
  the top's routed logic cells.

Open:

- release 1.2 itself: one whole `make` from a clean checkout with an empty
  build folder, with the top's sign-off `--record` and then `--release`, and
  the release notes, README and documents at its figures. The last such run,
  of `c5cd630`, built both layouts with the DEFs of `lp-tile-9` and
  `lp-top-26` and was stopped during the top's sign-off, with 25 checks passed
  and none failed, since the release is deferred (`release-1.2-try-2`);
- the top's own cells at 38.06 mW against 35.0 mW and its routed logic cells
  at 31,267 against 28,000, plain misses in `signoff/pending` after three
  attempts each (run record "Power recovery"): the broadcast's wires draw most
  of the top's own power, and the repeaters along the column make most of its
  cells;
- `make signoff` exits non-zero while these misses stand. Its verdicts
  (`clean-signoff-2`): the tile's sign-off OPEN on mutants; the top's OPEN on
  `levels` and the goals `own_power_mw` (38.062 mW) and `placed_cells`
  (31,507); the top's run under the release bars FAIL on those same items;
  `targets-lp` FAIL on the top's routed logic cells (31,267 against 28,000);
  the other ten steps PASS;
- `runs/signoff.csv` also keeps rows that `make signoff` at this commit
  neither renews nor compares: `hed_tile` and `hed_top_errcount`, which
  release 1.1's `make signoff` met at commit `3e2d7f0` (`release-1.1`), and
  release 1.0's top `hed_top` (`top-signoff-18`, commit `be3c4dd`). Their
  configurations compare with them; their layouts are release 1.1's (see
  below);
- the tile's mutant check, 25 of 30 caught with 85% needed, a plain miss in
  `signoff/pending` (`tile-signoff-14`, `runs/tile_mutants.rst`); it holds the
  `levels` check of the top open, and so the release bars of both levels;
- no bench run reaches the errored-headers counter's upper half (65,535
  errored headers needed), so lines 246 and 247 of the twice-patched memory
  engine are not covered; only a 400,000-cycle probe outside the bench showed
  that half stepping;
- weaknesses seen: the top's flow follows small changes far (R15; the netlist
  with both patches laid out afresh ended 127 to 347 ps short, so ECO 2 went
  onto the routed database), and flat timing's output reference is the
  register nearest the array's mean clock arrival, which a 0.1 ps shift moved
  19.5 ps later at FF (the last output round covers it with 24 ps); other
  strong clock buffers stand past their rail's last via at row ends too
  (R20), none over the top grid's share; the engine's abort of a pending
  access under a core reset is no longer reached by any test, since the
  datapath leaves every SRAM free before the engine's reset.

Scripts of ECO 1's change on release 1.1's routed top (`flow/eco.mk`'s change,
repair and view targets) stay in the tree outside `make` and CI, and run whole
at commit `3e2d7f0`; the patch and routed-database scripts that they share with
ECO 2 (`scripts/eco_patch.py`, `flow/top/eco_change.tcl`,
`flow/top/eco_repair.tcl`) have changed since.

## Test command

```
bash .ci/run
```

It installs what the checks need (pytest, and Debian packages if any command is
missing), then runs `make ci`: the reference model's tests, the sign-off
command's lock, design, bench, coverage and mutant checks on both levels, the
tile's flow through placement with its flow checks, the equivalence check of
the placed tile netlist against the RTL, the early sign-off check of both
levels, the scan shift and four-state reset of the placed netlists, every own
check on its bad inputs, for ECO 1 the patched model's tests and the patched
testbench's failure on the frozen RTL, and for ECO 2 the model's tests with
both patches, the new tests' failure on ECO 1's RTL at four and three threads,
the reset runs at three threads and the bench of the design with both patches
in sign-off. It ends with a line `N passed, N failed`.

`make` rebuilds every result from the committed files: the low-power tile and
top to GDS, views and pictures, then `make signoff` and the own checks on their
bad inputs. `make signoff` runs the tile's sign-off
(`signoff/hed_tile_lp.toml`), the top's (`signoff/hed_top_lp.toml`) with
`--record` and then `--release`, the flat timing, the per-instance drop report,
the final-netlist equivalences, scan shift, four-state reset, targets and
spare-cell checks on the low-power layouts, and lists each verdict in
`build/signoff/verdicts.txt`. Each step builds what it reads, so `make signoff`
also runs from an empty build folder; it fails unless every step passes, and an
open item counts (integration notes, section Release sign-off). `make views`
builds the hand-off views of both low-power levels (integration notes). Release
1.1's layouts stay buildable by their own targets (`make handoff-tile
handoff-eco`), and whole from commit `3e2d7f0`.

## Tools

The project needs the installed `signoff` command, which is its sign-off, and
the synthesis, layout, simulation and equivalence tools described in
[tools/README.rst](tools/README.rst), with OpenROAD, KLayout, Yosys, Verilator
and Python 3.11 (pytest). The ASAP7 platform is read from `$FLOW_HOME`.

## Layout of the repository

| Folder | Contents |
| --- | --- |
| `doc/` | specification, interface description, design review, grid plan and bump map, integration notes and scan chain map, release notes, images |
| `rtl/` | SystemVerilog RTL, one module per file, frozen at `c5afaca` |
| `eco/` | ECO 1 and ECO 2, each one patch on the frozen RTL, model and testbench, applied in that order |
| `designs/` | design descriptions of the tile, of the top with ECO 1 and of the top with both patches |
| `sim/` | simulation models of the SRAM macros and the clock-gate cell |
| `tb/` | self-checking testbenches of the array and of the tile, scan shift and four-state reset benches |
| `model/` | Python reference model and the directed-vector generator |
| `tests/` | model tests, test cases and the bad inputs of the own checks |
| `constraints/` | SDC by level and mode |
| `flow/` | floorplan, grid, placement, clock tree, routing, ECO, view and check scripts by level |
| `scripts/` | checks, bump map, IR report, pictures, GDS merge, scan chain tracer |
| `signoff/` | sign-off configurations, locked limits, pending items |
| `runs/` | run table, run records and sign-off excerpts |
| `tools/` | tool-specific make includes, synthesis scripts, hooks and notes |
