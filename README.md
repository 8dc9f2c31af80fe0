# bernina-hed: header editor array

The header editor array edits the first 64 bytes of every packet of one 800G
port of a carrier-router network processor, one minimum-size frame per cycle
at 1,190 MHz (840 ps). Eight hardened edit tiles (`hed_tile`, four threads
each) sit in one column under a top (`hed_top`) that holds the dispatcher, a
256 x 256 microcode store, a 2048 x 39 label map, a 64 x 28 QoS map, the
output collector and an AXI4-Lite port at half the core clock. The kit is
ASAP7. Release 1.1 adds one register, the errored-headers count at `0x900C`,
as an ECO on the routed top.

![Routed top after ECO 1: eight tiles in one column, the SRAM stack in the west spine](doc/images/hed_top_eco_routed.png)

## Targets and results

Runs are named as in the run table (`runs/runs.csv`); the records in `runs/`
give the reports behind them. "Sign-off" means the installed `signoff` command.

| Target (requirements) | Measured | Run |
| --- | --- | --- |
| Throughput at least 800 Gb/s of minimum-size frames | 800.0 Gb/s, one header out per cycle | bench `+test=workload` |
| Tile latency fixed, at most 38 cycles | 38 cycles for every header (575 in `gaps`, 2,500 in `workload`), measured in simulation at every tile's pins | `make targets` |
| Core clock 840 ps at SS with 5% OCV | tile +18.2 ps, top +4.3 ps setup at SS (sign-off, ECO layout); flat array +4.6 ps | tile-signoff-14, eco1-signoff-4, flat-timing-8 |
| Hold at every corner, both modes | tile +4.4 ps, top +2.5 ps (sign-off, ECO layout); flat array +4.4 ps (functional) and +2.0 ps (shift) at FF | tile-signoff-14, eco1-signoff-4, flat-timing-8 |
| SLVT at most 28% of instances at each level | tile 7.3% of logic cells (7.0% of all instances), top 0.0% | `make targets-eco` |
| Tile outline 1.2 times as tall as wide, 56% starting utilization | die 79.92 x 95.85 um (1.199, 7,660 um2 against the 7,700 um2 goal), 55.8% at the floorplan, 64.0% routed | `make targets`, tile-signoff-13 |
| Tile pins: headers west and east, program, map and control south; M1 to M6 | every port group on its edge; signals and grid on M1 to M6 | `make targets`, tile-signoff-13 |
| Channels at most 12 um; top signals to M7, M8 and M9 power only | 11.86 um between tiles, 11.90 um under tile 0; signals on M1 to M7; only VDD and VSS on M8 and M9 | `make targets-eco` |
| Static IR drop at 1.25 times peak: tile 0.8%, top 1.6%, 3% in all | tile 0.43% (0.35% at the workload, sign-off). Top sign-off check 1.55% VDD and 1.50% VSS at the QoS map, which it charges its placeholder 3.48 mW (2.5 mW over the specified 1 mW). Per-instance report with the SRAMs at 6, 4 and 1 mW: top cells and SRAMs 1.51% VDD and 1.50% VSS, worst tile 1.46% in all. All estimates, resting on the SRAMs' assumed power | tile-signoff-14, eco1-signoff-4, eco1-ir-1 |
| Scan: 36 chains on `scan_in[35:0]` and `scan_out[35:0]` | 32 tile chains of 1,637 flip-flops and 4 top chains of 725, 725, 760 (with the ECO's 35) and 726 shift without a mismatch in the final netlists | `make scan-shift-eco`, `doc/scan_map.rst` |
| No control output unknown after reset (four-state) | none at the top from cycle r+3, none at the tile | `make reset-x-eco`, `reset-x-tile` |
| Coverage at least 90% of lines and branches | tile 100% and 100% (its own testbench); top 99.6% and 98.6% on the patched RTL (the counter's upper half is not reached) | tile-signoff-14, eco1-signoff-4 |
| Final netlists equal to the RTL (scan off) | both levels proved equivalent from a reset, the top's ECO layout against the patched RTL | `make eq-final-tile`, `eq-final-eco` |
| Clock balance of the tiles against the top's registers | tiles from -17.0 to +22.9 ps of the top registers' mean, within 42 ps; clock slew at most 46.0 ps at TT against 60 ps | `make targets-eco`, eco1-signoff-4 |
| About 26,000 instances per tile; the top's own cells about 14,000 | tile 22,053 synthesized, 28,595 routed; top 8,885 synthesized (patched RTL), 32,712 logic cells routed | tile-signoff-14, eco1-signoff-4, `make targets-eco` |
| Sign-off at both levels | tile: OPEN, mutants 25 of 30 (83.3%, 85% needed), FAIL under the release bars on that alone; ECO layout: OPEN on `levels` alone (the tile is open), FAIL under the release bars on that alone, 30 checks passed | tile-signoff-14, tile-signoff-12, eco1-signoff-3, eco1-signoff-4 |

## Status

Release 1.1 is commit `3e2d7f0`. Figures in the table and below come from its
whole `make signoff` on a clean checkout with an empty build folder
(`release-1.1`, 3 h 32 min, `runs/top_eco1.rst`), on the tile's `tile-route-5`
and the ECO layout `eco1-layout-1`, which that run rebuilt unchanged, unless a
row names another run. The commits after it add the run's records and documents only.

Closed:

- specification, interface description with the register `0x900C`, design
  review (DR-1 to DR-14, R1 to R12), grid plan, integration notes, scan chain
  map and release notes in `doc/`;
- the reference model, the RTL frozen at `c5afaca`, the top's testbench and
  the tile's own; the tile, the top to `top-eco-18` and ECO 1 on it to GDS and
  views by `make`;
- ECO 1, the errored-headers count, as one patch on the frozen RTL
  (`eco/errcount.patch`) and a scripted stage on the routed top; the patched
  bench fails on the frozen RTL (`make bench-eco-bad`, in CI);
- the ECO configuration's sign-off passes every check but `levels`
  (`eco1-signoff-3` with `--record`, `eco1-signoff-4` with `--release`):
  timing, DRC, LVS, routing, grid, power, drop, frozen (910 cells added, 241
  removed, none moved or resized), goals, bench, coverage, gate simulation,
  mutants (30 of 30) and record;
- flat timing of the array in both modes (`flat-timing-8`), the per-instance
  drop report (`eco1-ir-1`), both final-netlist equivalences, scan shift of
  all 36 chains, four-state reset and targets (`eco1-checks-2`), all PASS.
- each level's power by component and cells by role, from the sign-off runs
  of release 1.1 (`make power-breakdown`; design review R13).

Open:

- the tile's mutant check, 25 of 30 caught with 85% needed, a plain miss in
  `signoff/pending` (`tile-signoff-14`, `runs/tile_mutants.rst`); it holds the
  `levels` check of the top open, and so the release bars of both levels;
- no bench run reaches the errored-headers counter's upper half (65,535
  errored headers needed), so lines 231 and 232 of the patched memory engine
  are not covered (`eco1-signoff-3`); only a 400,000-cycle probe outside the
  bench showed that half stepping.
- power recovery for release 1.2 (run record "Power recovery"), not yet
  released: `make` still builds release 1.1, and the low-power layouts of
  both levels, with spare cells, are built beside it by the stages of commit
  `143a87b` (`make views-tile-lp eco-top-lp`), which rebuilt the layouts of
  the sign-off runs below byte for byte. The low-power tile opens in a
  whole sign-off on mutants alone at 7.82 mW against 9.13 mW, with +11.6 ps
  of setup and +6.0 ps of hold (`tile-lp-signoff-1`). The low-power top fails
  its sign-off on goals alone (`top-lp-signoff-1`): the array draws 113.98 mW
  against 125.52 mW and the 113.0 mW aimed at, the top's own cells 38.08 mW
  against 35.0 mW, with 30,477 routed logic cells against 28,000 and hold
  +2.1 ps against +2.5 ps. Flat timing of the low-power array passes with no
  margin below release 1.1's (`lp-flat-timing-1`).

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
check on its bad inputs, and for ECO 1 the patched model's tests, the patched
testbench in sign-off and its failure on the frozen RTL. It ends with a line
`N passed, N failed`.

`make` rebuilds every result from the committed files: the tile, the top's
layout `top-eco-18` and the ECO on it to GDS and views, then `make signoff` and
the own checks on their bad inputs. `make signoff` runs the tile's sign-off,
the ECO's configuration (`signoff/hed_top_errcount.toml`) with `--record` and
then `--release`, the flat timing, the per-instance drop report, the
final-netlist equivalences and the other own checks on the ECO layout, and
lists each verdict in `build/signoff/verdicts.txt`. `make views` builds the
hand-off views of the tile and of the ECO layout (integration notes).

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
| `eco/` | ECO 1 as one patch on the frozen RTL, model and testbench |
| `designs/` | design descriptions of the tile and of the patched top |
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
