# bernina-hed: header editor array

The header editor array edits the first 64 bytes of every packet of one 800G port
of a carrier-router network processor. Eight hardened edit tiles (`hed_tile`, four
threads each) sit in one column under a top (`hed_top`) that holds the dispatcher,
a 256 x 256 microcode store, a 2048 x 39 label map, a 64 x 28 QoS map, the output
collector and an AXI4-Lite port at half the core clock. The kit is ASAP7 and the
clock is 1,190 MHz (840 ps), one minimum-size frame per cycle.

![Routed top: eight tiles in one column, the SRAM stack in the west spine](doc/images/hed_top_routed.png)

The design is **not signed off**. Both levels reach GDS and hand-off views by
`make`, and the whole sign-off run of each level ends OPEN: the tile on its
mutant check alone, the top on setup timing, routing, DRC, LVS, slew and IR
drop. The RTL is frozen at commit `c5afaca` (`runs/rtl_freeze.rst`). The
figures below come from the scripts of commit `7bc6b35` and the runs
named in the last column.

## Targets and results

Runs are named as in the run table (`runs/runs.csv`); the records in `runs/`
give the reports behind them. "Sign-off" means the installed `signoff` command.

| Target (requirements) | Measured | Run |
| --- | --- | --- |
| Throughput at least 800 Gb/s of minimum-size frames | 800.0 Gb/s, one header out per cycle | bench `+test=workload` |
| Tile latency fixed, at most 38 cycles | 38 cycles for every header (575 in `gaps`, 2,500 in `workload`), measured in simulation at every tile's pins | `make targets` |
| Core clock 840 ps at SS with 5% OCV | tile: +9.0 ps setup (sign-off); top: **-220.2 ps** setup at SS, 1,443 of 9,841 endpoints (sign-off); flat: -210.5 ps at 1,744 endpoints | tile-signoff-7, top-signoff-3, flat-timing-1 |
| Hold at every corner, both modes | tile: +5.7 ps (sign-off); top: +9.3 ps, shift mode included (sign-off); flat: -3.7 ps at 34 of the top's input ports, whose budgets move with the flat mean arrival | tile-signoff-7, top-signoff-3, flat-timing-1 |
| SLVT at most 28% of instances at each level | tile 11.9% of logic cells (10.2% of all instances), top 0.0% | `make targets` on tile-route-4, top-eco-1 |
| Tile outline 1.2 times as tall as wide, 56% starting utilization | die 79.92 x 95.85 um (1.199), 55.8% at the floorplan, 65.9% routed | `make targets` |
| Tile pins: headers west and east, program, map and control south; M1 to M6 | every port group on its edge; signals and grid on M1 to M6 | `make targets`, tile-signoff-7 |
| Channels at most 12 um; top signals to M7, M8 and M9 power only | 11.86 um between tiles, 11.90 um under tile 0; signals on M1 to M7; only VDD and VSS on M8 and M9 | `make targets` on top-eco-1 |
| Static IR drop at 1.25 times peak: tile 0.8%, top 1.6%, 3% in all | tile 0.30% (sign-off, workload power); top by the project's per-instance report: 1.13% at the top's cells and SRAMs, 0.96% in all at the worst tile with its own 0.30% (estimate: SRAMs at the assumed 6, 4 and 1 mW); the top's sign-off check reads 2.24% at the QoS map, where it charges that SRAM 4.4 mW | tile-signoff-7, top-ir-3, top-signoff-3 |
| Scan: 36 chains on `scan_in[35:0]` and `scan_out[35:0]` | 32 tile chains of 1,637 flip-flops and 4 top chains of 725 or 726 shift without a mismatch in the final netlists | `make scan-shift-top` |
| No control output unknown after reset (four-state) | none at the top from cycle r+3, none at the tile | `make reset-x-top`, `reset-x-tile` |
| Coverage at least 90% of lines and branches | tile 100% and 100%; top 100% and 99.3% | tile-signoff-7, top-signoff-3 |
| Clock balance of the tiles against the top's registers | tiles from -57.0 to +3.7 ps of the top registers' mean; two tiles beyond the 42 ps that the project holds them to | `make targets` on top-eco-1 |
| About 26,000 instances per tile; the top's own cells about 14,000 | tile 22,053 synthesized, 30,588 routed; top 8,679 synthesized, 42,353 routed | tile-route-4, top-eco-1 |
| Sign-off at both levels | tile: OPEN, 26 checks pass, mutants 25 of 30 (83.3%, 85% needed); top: OPEN, 22 checks pass; open: setup, routing, DRC, LVS, slew, IR, levels, record | tile-signoff-7, top-signoff-3 |

## Status

Closed:

- specification, interface description, design review (DR-1 to DR-14) and
  integration notes in `doc/`;
- the reference model and its tests, the RTL of both levels at `THREADS` = 4
  and 3, and the twelve-run testbench, which passes at both levels in RTL and in
  both levels' synthesized and final netlists;
- RTL freeze at `c5afaca`, with coverage in continuous integration;
- the tile from synthesis to GDS and views by `make`, signed off but for the
  mutant check (`runs/tile_signoff.rst`);
- the top from synthesis through placement, clock tree, shift-mode hold,
  routing and a scripted ECO to GDS and views by `make`, with a whole sign-off
  run (`runs/top_cts_route.rst`, `runs/top_signoff.rst`);
- the project's own checks: scan shift through all 36 chains, four-state reset,
  flat timing, per-instance drop, and the targets that sign-off does not
  measure (`runs/own_checks.rst`).

Open (each is a row of `signoff/pending`):

- the tile's mutant check: 25 of 30 caught, 85% needed; the five survivors
  change reset values and enables whose effect we found no way to see at the
  ports;
- the top's setup: the paths along the 750 um column between the top and the
  tiles (map requests, program and header broadcast, collector) miss by up to
  220 ps at SS;
- the top's routing: 54 violations by the sign-off router check, with 4 DRC
  markers and 8 LVS shorts among them, in the east spine beside the collector's
  output register and along the south pins of `u_tile_1`, and 9 pins over the
  slew limit;
- the top's IR drop check, which reads 2.24% at the QoS map because the locked
  SRAM powers are added to the SRAM Liberty's placeholder power; the
  per-instance report with the specified powers stands in;
- the top's `levels` check, open while the tile is, and its `record` row, which
  waits for a run with nothing else open;
- own checks: the clock balance of tiles 1 and 2 (57.0 and 52.5 ps against
  42 ps), flat setup (-210.5 ps, the top's own paths) and flat hold at the
  top's input ports (-3.7 ps, where the flat mean arrival moves the port
  budgets).

## Test command

```
bash .ci/run
```

It installs what the checks need (pytest, and Debian packages if any command is
missing), then runs `make ci`: the reference model's tests, the sign-off
command's lock, design, bench, coverage and mutant checks on both levels, the
tile's flow through placement with its flow checks, the equivalence check of
the placed tile netlist against the RTL, the early sign-off check of both
levels, the scan shift and four-state reset of the placed netlists, and every
own check on its bad inputs. It ends with a line `N passed, N failed`.

`make` rebuilds every result from the committed files, both levels to GDS and
views, then runs the netlist checks, `make targets` and `make flat-timing`;
`make signoff-tile` and `make signoff-top` run the whole sign-off of each level.

## Tools

The project needs the installed `signoff` command, which is its sign-off, and
the synthesis, layout, simulation and equivalence tools described in
[tools/README.rst](tools/README.rst), with OpenROAD, KLayout, Yosys, Verilator
and Python 3.11 (pytest). The ASAP7 platform is read from `$FLOW_HOME`.

## Layout of the repository

| Folder | Contents |
| --- | --- |
| `doc/` | specification, interface description, design review, integration notes, images |
| `rtl/` | SystemVerilog RTL, one module per file |
| `sim/` | simulation models of the SRAM macros and the clock-gate cell |
| `tb/` | self-checking testbench of the array, scan shift and four-state reset benches |
| `model/` | Python reference model and the directed-vector generator |
| `tests/` | model tests, test cases and the bad inputs of the own checks |
| `constraints/` | SDC by level and mode |
| `flow/` | floorplan, grid, placement, clock tree, routing, ECO, view and check scripts by level |
| `scripts/` | checks, bump map, IR report, pictures, GDS merge, scan chain tracer |
| `signoff/` | sign-off configurations, locked limits, pending items |
| `runs/` | run table, run records and sign-off excerpts |
| `tools/` | tool-specific make includes, synthesis scripts, hooks and notes |
