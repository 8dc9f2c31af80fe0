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
| Core clock 840 ps at SS with 5% OCV | tile +18.2 ps, top +4.3 ps setup at SS (sign-off, ECO layout); flat array +4.6 ps | tile-signoff-13, eco1-signoff-1, flat-timing-7 |
| Hold at every corner, both modes | tile +4.4 ps, top +2.5 ps (sign-off, ECO layout); flat array +4.4 ps (functional) and +2.0 ps (shift) at FF | tile-signoff-13, eco1-signoff-1, flat-timing-7 |
| SLVT at most 28% of instances at each level | tile 7.3% of logic cells (7.0% of all instances), top 0.0% | `make targets-eco` |
| Tile outline 1.2 times as tall as wide, 56% starting utilization | die 79.92 x 95.85 um (1.199, 7,660 um2 against the 7,700 um2 goal), 55.8% at the floorplan, 64.0% routed | `make targets`, tile-signoff-13 |
| Tile pins: headers west and east, program, map and control south; M1 to M6 | every port group on its edge; signals and grid on M1 to M6 | `make targets`, tile-signoff-13 |
| Channels at most 12 um; top signals to M7, M8 and M9 power only | 11.86 um between tiles, 11.90 um under tile 0; signals on M1 to M7; only VDD and VSS on M8 and M9 | `make targets-eco` |
| Static IR drop at 1.25 times peak: tile 0.8%, top 1.6%, 3% in all | tile 0.43% (0.35% at the workload, sign-off). Top sign-off check 1.54% VDD and 1.50% VSS at the QoS map, which it charges its placeholder 3.48 mW (2.5 mW over the specified 1 mW). Per-instance report with the SRAMs at 6, 4 and 1 mW: top cells and SRAMs 1.51% VDD and 1.46% VSS, worst tile 1.46% in all. All estimates, resting on the SRAMs' assumed power; before the ECO, whose drop runs are not finished | tile-signoff-13, top-signoff-18, top-ir-9 |
| Scan: 36 chains on `scan_in[35:0]` and `scan_out[35:0]` | 32 tile chains of 1,637 flip-flops and 4 top chains of 725, 725, 760 (with the ECO's 35) and 726 shift without a mismatch in the final netlists | `make scan-shift-eco`, `doc/scan_map.rst` |
| No control output unknown after reset (four-state) | none at the top from cycle r+3, none at the tile | `make reset-x-eco`, `reset-x-tile` |
| Coverage at least 90% of lines and branches | tile 100% and 100% (its own testbench); top 100% and 99.3% | tile-signoff-13, top-signoff-18 |
| Final netlists equal to the RTL (scan off) | both levels proved equivalent from a reset, the top's ECO layout against the patched RTL | `make eq-final-tile`, `eq-final-eco` |
| Clock balance of the tiles against the top's registers | tiles from -17.0 to +22.9 ps of the top registers' mean, within 42 ps; clock slew at most 46.0 ps at TT against 60 ps | `make targets-eco`, eco1-signoff-1 |
| About 26,000 instances per tile; the top's own cells about 14,000 | tile 22,053 synthesized, 28,595 routed; top 8,885 synthesized (patched RTL), 32,712 logic cells routed | tile-signoff-13, eco1-signoff-1, `make targets-eco` |
| Sign-off at both levels | tile: OPEN, mutants 25 of 30 (83.3%, 85% needed), FAIL under the release bars on that alone; top before the ECO: OPEN on `levels` alone (top-signoff-18); ECO layout: the groups run pass, the whole run is not made yet | tile-signoff-13, tile-signoff-12, top-signoff-18, eco1-signoff-1 |

## Status

Figures in the table and below come from the ECO layout of commit `2597047`
(`eco1-layout-1`) and the tile's `tile-route-5`, unless a row names another run.

Closed:

- specification, interface description with the register `0x900C`, design
  review (DR-1 to DR-14, R1 to R12), grid plan, integration notes, scan chain
  map and release notes in `doc/`;
- the reference model, the RTL frozen at `c5afaca`, the top's testbench and
  the tile's own; the tile and the top to GDS and views by `make`
  (`tile-route-5`, `top-eco-18`, `runs/top_closure.rst`);
- ECO 1, the errored-headers count, as one patch on the frozen RTL
  (`eco/errcount.patch`) and a scripted stage on the routed top
  (`runs/top_eco1.rst`): the patched bench, coverage and mutants pass
  (`eco1-bench-1`, `eco1-mutants-1`), and the patched bench fails on the
  frozen RTL (`make bench-eco-bad`, in CI);
- the ECO layout's own checks: final-netlist equivalence with the patched RTL,
  scan shift of all 36 chains, four-state reset and the targets
  (`eco1-checks-1`), and flat timing of the array in both modes (`flat-timing-7`:
  setup +4.6 ps, hold +4.4 ps functional and +2.0 ps shift at FF);
- the ECO's sign-off configuration by groups (`eco1-signoff-1`): timing,
  logic (equivalence with the patched RTL and the frozen check: 910 cells
  added, 241 removed, none moved or resized), power (125.52 mW), drop (1.55%
  VDD and 1.50% VSS at the QoS map) and LVS pass, with setup +4.3 ps and hold
  +2.5 ps.

Open:

- the tile's mutant check, 25 of 30 caught with 85% needed, a plain miss in
  `signoff/pending` (`tile-signoff-13`, `runs/tile_mutants.rst`); it holds the
  `levels` check of the top open;
- on the ECO layout, not run yet: the sign-off checks of routing, DRC,
  grid, macros, placement, the bench, coverage, gate simulation and mutants of
  the final patch, goals and record, and the own per-instance drop report;
- release 1.1 as one whole `make signoff` from a clean checkout (R11): not run
  yet.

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
