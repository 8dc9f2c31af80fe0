# bernina-hed: header editor array

The header editor array edits the first 64 bytes of every packet of one 800G port
of a carrier-router network processor. Eight hardened edit tiles (`hed_tile`, four
threads each) sit in one column under a top (`hed_top`) that holds the dispatcher,
a 256 x 256 microcode store, a 2048 x 39 label map, a 64 x 28 QoS map, the output
collector and an AXI4-Lite port at half the core clock. The kit is ASAP7 and the
clock is 1,190 MHz (840 ps), one minimum-size frame per cycle.

![Routed top: eight tiles in one column, the SRAM stack in the west spine](doc/images/hed_top_routed.png)

The design is **not signed off**. Both levels reach GDS and hand-off views by
`make`. The tile's whole sign-off run ends OPEN on its mutant check alone. The
top's last whole run (`top-signoff-5`) ends OPEN: it misses setup by 53.2 ps at
71 endpoints, keeps 31 router spacing violations under one tile and reads
2.27% of IR drop where the check overcharges an SRAM; its LVS, DRC and
electrical checks pass.
The RTL is frozen at commit `c5afaca` (`runs/rtl_freeze.rst`). The figures
below come from the scripts of commit `440a121` and the runs named in the last
column.

## Targets and results

Runs are named as in the run table (`runs/runs.csv`); the records in `runs/`
give the reports behind them. "Sign-off" means the installed `signoff` command.

| Target (requirements) | Measured | Run |
| --- | --- | --- |
| Throughput at least 800 Gb/s of minimum-size frames | 800.0 Gb/s, one header out per cycle | bench `+test=workload` |
| Tile latency fixed, at most 38 cycles | 38 cycles for every header (575 in `gaps`, 2,500 in `workload`), measured in simulation at every tile's pins | `make targets` |
| Core clock 840 ps at SS with 5% OCV | tile: +9.0 ps setup (sign-off); top: **-53.2 ps** setup at SS, 71 of 9,841 endpoints (sign-off); flat: -42.4 ps at 63 endpoints | tile-signoff-7, top-signoff-4, flat-timing-2 |
| Hold at every corner, both modes | tile: +5.7 ps (sign-off); top: +1.0 ps, shift mode at FF (sign-off); flat: -5.7 ps at one output port (`scan_out[3]`), whose budget moves with the flat mean arrival | tile-signoff-7, top-signoff-4, flat-timing-2 |
| SLVT at most 28% of instances at each level | tile 11.9% of logic cells (10.2% of all instances), top 0.0% | `make targets` on tile-route-4, top-eco-6 |
| Tile outline 1.2 times as tall as wide, 56% starting utilization | die 79.92 x 95.85 um (1.199), 55.8% at the floorplan, 65.9% routed | `make targets` |
| Tile pins: headers west and east, program, map and control south; M1 to M6 | every port group on its edge; signals and grid on M1 to M6 | `make targets`, tile-signoff-7 |
| Channels at most 12 um; top signals to M7, M8 and M9 power only | 11.86 um between tiles, 11.90 um under tile 0; signals on M1 to M7; only VDD and VSS on M8 and M9 | `make targets` on top-eco-6 |
| Static IR drop at 1.25 times peak: tile 0.8%, top 1.6%, 3% in all | tile 0.30% (sign-off, workload power); top by the project's per-instance report: 1.21% at the top's cells and SRAMs, 0.97% in all at the worst tile with its own 0.30% (estimate: SRAMs at the assumed 6, 4 and 1 mW); the top's sign-off check reads 2.27% at the QoS map, where it charges that SRAM 4.4 mW | tile-signoff-7, top-ir-4, top-signoff-4 |
| Scan: 36 chains on `scan_in[35:0]` and `scan_out[35:0]` | 32 tile chains of 1,637 flip-flops and 4 top chains of 725 or 726 shift without a mismatch in the final netlists | `make scan-shift-top` |
| No control output unknown after reset (four-state) | none at the top from cycle r+3, none at the tile | `make reset-x-top`, `reset-x-tile` |
| Coverage at least 90% of lines and branches | tile 100% and 100%; top 100% and 99.3% | tile-signoff-7, top-signoff-4 |
| Clock balance of the tiles against the top's registers | tiles from -23.5 to +39.8 ps of the top registers' mean, within the 42 ps that the project holds them to | `make targets` on top-eco-6 |
| About 26,000 instances per tile; the top's own cells about 14,000 | tile 22,053 synthesized, 30,588 routed; top 8,679 synthesized, 32,232 routed | tile-route-4, top-eco-6 |
| Sign-off at both levels | tile: OPEN, 26 checks pass, mutants 25 of 30 (83.3%, 85% needed); top: OPEN, 25 checks pass; open: setup, routing, IR, levels, record | tile-signoff-7, top-signoff-5 |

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
  routing and two scripted ECO rounds (shift-mode hold, then functional setup
  with clock skew between the tiles) to GDS and views by `make`, with whole
  sign-off runs (`runs/top_cts_route.rst`, `runs/top_closure.rst`,
  `runs/top_signoff.rst`); its LVS, DRC and slew, capacitance and fanout
  checks pass;
- the project's own checks: scan shift through all 36 chains, four-state reset,
  per-instance drop, the clock balance of the tiles, and the other targets that
  sign-off does not measure (`runs/own_checks.rst`).

Open (each is a row of `signoff/pending`):

- the tile's mutant check: 25 of 30 caught, 85% needed; the five survivors
  change reset values, enables and a thread numbering that no stimulus at the
  ports can reveal, by the reasoning in the pending row and a scratch
  side-by-side simulation, and the bench has no run left to add;
- the top's setup: 71 endpoints miss by up to 53.2 ps at SS, the collector
  bits of `u_tile_0` and the broadcast to `u_tile_7` at the two ends of the
  750 um column (`runs/top_closure.rst`);
- the top's routing: 31 M5 spacing violations along the south pins of
  `u_tile_1`, where the channel's supply straps end 0.17 um below the tile;
- the top's IR drop check, which reads 2.27% at the QoS map because the locked
  SRAM powers are added to the SRAM Liberty's placeholder power; the
  per-instance report with the specified powers stands in;
- the top's `levels` check, open while the tile is, and its `record` row, which
  waits for a run with nothing else open;
- own checks: flat setup (-42.4 ps, the top's own end-tile paths) and flat
  hold at the output `scan_out[3]` in shift mode at FF (-5.7 ps, where the
  flat mean arrival moves the port budget).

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
