# bernina-hed: header editor array

The header editor array edits the first 64 bytes of every packet of one 800G port
of a carrier-router network processor. Eight hardened edit tiles (`hed_tile`, four
threads each) sit in one column under a top (`hed_top`) that holds the dispatcher,
a 256 x 256 microcode store, a 2048 x 39 label map, a 64 x 28 QoS map, the output
collector and an AXI4-Lite port at half the core clock. The kit is ASAP7 and the
clock is 1,190 MHz (840 ps), one minimum-size frame per cycle.

![Placed tile, with the M5 (vertical) and M6 (horizontal) supply straps](doc/images/hed_tile_placed.png)

The design is **not signed off**. The figures below come from runs of the
scripts in commit `19a0d46`, named in the last column.

## Targets and results

Runs are named as in the run table (`runs/runs.csv`); the records in `runs/`
give the reports behind them.

| Target (requirements) | Measured | Run |
| --- | --- | --- |
| Throughput at least 800 Gb/s of minimum-size frames | 800.0 Gb/s, one header out per cycle | bench `+test=workload` |
| Tile latency fixed, at most 38 cycles | 38 in every header (42 at the top with its 4) | bench `+test=gaps` |
| Core clock 840 ps at SS with 5% OCV, 25 ps setup uncertainty | tile: +9.0 ps setup, routed, sign-off timing; top: +84.7 ps placed, +36.7 ps after the clock tree (flow timing), not routed | tile-signoff-6; top-place-4, top-cts-4 |
| Hold at FF, 8 ps uncertainty | tile: +5.7 ps (worst of func and shift, all corners); top: +9.6 ps after the clock tree (flow timing) | tile-signoff-6; top-cts-4 |
| SLVT at most 28% of instances | tile 11.9%, top 0.0% | tile-route-4; top-place-4 |
| Tile outline 1.2 times as tall as wide, 56% starting utilization | core 77.76 x 93.69 um (1.205), 56% at the floorplan, 66.4% routed | tile-signoff-6 |
| Channels at most 12 um | 11.88 um between tiles and under tile 0 | top-place-1 |
| Tile signals and grid on M1 to M6 | M1 to M6, sign-off routing check passes | tile-signoff-6 |
| Static IR drop, tile share 0.8% | 0.30% of 0.63 V, fed at the tile's M6 straps (estimate: activity of the workload run, no SRAM in the tile) | tile-signoff-6 |
| Static IR drop, top share 1.6%, 3% in all at 1.25 times peak | top grid at the tiles' pins at most 0.63%, top cells 1.14%, worst tile with its own drop 0.93% (estimate: SRAMs at the assumed 6, 4 and 1 mW, top cells vectorless; on a routed database that still has router violations) | top-ir-2 |
| About 26,000 instances per tile | 22,053 synthesized, 30,588 routed | tile-synth, tile-signoff-6 |
| Top's own cells about 14,000 | 8,689 synthesized, 19,968 placed | top-synth, top-place-4 |
| Sign-off at both levels | tile: 25 checks pass, mutants open (83.3% of 85%), figures recorded by that run; top: not run | tile-signoff-6 |

## Status

Closed:

- specification, interface description, design review and integration notes
  in `doc/`;
- the reference model and its tests, the RTL of both levels at `THREADS` = 4
  (the tile's default) and 3, and the twelve-run testbench, which passes at both
  levels under the sign-off command's `lock`, `design` and `bench` checks;
- the top's mutant check (every mutant of the draw caught);
- the tile from synthesis to GDS and views by `make`, with a whole sign-off run
  that passes 25 checks (see `runs/tile_signoff.rst`);
- the top from synthesis to a placed layout with a clock tree.

Open (each is in `signoff/pending` or below):

- the tile's mutant check: 25 of 30 caught, 85% needed; the five survivors
  change reset values and enables whose effect we found no way to see at the
  ports;
- the top's routing: a first routed layout exists (flow report: -319.9 ps
  setup at SS, 4,788 router violations), but it is not clean, so the top's GDS,
  views and whole sign-off run, and the `levels` check, are still to come;
- flat timing across the hierarchy, the per-instance IR report on a clean
  routed top with the workload's activity, the scan shift and four-state simulations, and the project's own
  checks of SLVT share, latency and channel widths;
- coverage in continuous integration, which starts at RTL freeze; RTL freeze has
  not been declared.

## Test command

```
bash .ci/run
```

It installs what the checks need (pytest, and Debian packages if any command is
missing), then runs `make ci`: the reference model's tests, the sign-off
command's lock, design, bench and mutant checks on both levels, the tile's flow
through placement with its flow checks, the equivalence check of the placed tile
netlist against the RTL, the early sign-off check of both levels, and the
floorplan and scan check (with its expected failure on a bad case). It ends with
a line `N passed, N failed`.

`make` rebuilds every result from the committed files; `make signoff-tile` and
`make signoff-top` run the whole sign-off of each level.

## Tools

The project needs the installed `signoff` command, which is its sign-off, and
the synthesis, layout, simulation and equivalence tools described in
[tools/README.rst](tools/README.rst), with OpenROAD, KLayout, Yosys, Verilator
and Python 3.11 (pytest). The ASAP7 platform is read from `$FLOW_HOME`.

## Layout of the repository

| Folder | Contents |
| --- | --- |
| `doc/` | specification, interface description, design review, images |
| `rtl/` | SystemVerilog RTL, one module per file |
| `sim/` | simulation models of the SRAM macros and the clock-gate cell |
| `tb/` | self-checking testbench of the array |
| `model/` | Python reference model and the directed-vector generator |
| `tests/` | model tests, test cases |
| `constraints/` | SDC by level and mode |
| `flow/` | floorplan, grid, placement, clock tree, routing and view scripts by level |
| `scripts/` | checks, bump map, IR report, pictures, GDS merge |
| `signoff/` | sign-off configurations, locked limits, pending items |
| `runs/` | run table and run records |
| `tools/` | tool-specific make include, synthesis scripts and notes |
