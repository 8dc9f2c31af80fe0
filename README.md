# bernina-hed: header editor array

The header editor array edits the first 64 bytes of every packet of one 800G port
of a carrier-router network processor. Eight hardened edit tiles (`hed_tile`, four
threads each) sit in one column under a top (`hed_top`) that holds the dispatcher,
a 256 x 256 microcode store, a 2048 x 39 label map, a 64 x 28 QoS map, the output
collector and an AXI4-Lite port at half the core clock. The kit is ASAP7 and the
clock is 1,190 MHz (840 ps), one minimum-size frame per cycle.

![Routed top: eight tiles in one column, the SRAM stack in the west spine](doc/images/hed_top_routed.png)

This is **release 1.0**, which is **not signed off**: the whole sign-off of
each level ends OPEN, not PASS. Both levels reach GDS and hand-off views by
`make`, and `make signoff` from a clean checkout gives the verdicts below. The
tile's run ends OPEN on its mutant check alone (25 of 30 mutants caught, 85%
needed). The top's run ends OPEN: it meets setup by 4.7 ps and hold by 0.9 ps,
its clock slew is 46.6 ps against 60 ps, and it passes DRC, LVS, routing and
electrical; its power and drop checks stop on the locked limits' negative SRAM
power offset (`tool:` rows), and its `levels` check stays open while the
tile's run is OPEN. Flat timing of the whole array, the per-instance drop
report, the equivalence of both final netlists with their RTL, the scan shift
of all 36 chains, the four-state reset and every other target of the
project's own checks pass on the final layouts. The RTL is the one frozen at
commit `c5afaca` (`runs/rtl_freeze.rst`); a pipelined column was tried and
withdrawn. The layouts come from the scripts of commit `2d48e9c`: a clean
checkout of that commit built both (`make layouts`), equal in their DEFs to
the incremental build, and at commit `9096bf6`, which changed no stage's input,
`make signoff` in that checkout ran every sign-off step without rebuilding
anything. The figures below come from those runs, named in the last column.

## Targets and results

Runs are named as in the run table (`runs/runs.csv`); the records in `runs/`
give the reports behind them. "Sign-off" means the installed `signoff` command.

| Target (requirements) | Measured | Run |
| --- | --- | --- |
| Throughput at least 800 Gb/s of minimum-size frames | 800.0 Gb/s, one header out per cycle | bench `+test=workload` |
| Tile latency fixed, at most 38 cycles | 38 cycles for every header (575 in `gaps`, 2,500 in `workload`), measured in simulation at every tile's pins | `make targets` |
| Core clock 840 ps at SS with 5% OCV | tile +18.2 ps, top +4.7 ps setup at SS (sign-off); flat array +4.2 ps | tile-signoff-11, top-signoff-13, flat-timing-4 |
| Hold at every corner, both modes | tile +4.4 ps, top +0.9 ps at FF (sign-off); flat array +3.5 ps (functional) and +3.4 ps (shift) at FF | tile-signoff-11, top-signoff-13, flat-timing-4 |
| SLVT at most 28% of instances at each level | tile 7.3% of logic cells (7.0% of all instances), top 0.0% | `make targets` on tile-route-5, top-eco-16 |
| Tile outline 1.2 times as tall as wide, 56% starting utilization | die 79.92 x 95.85 um (1.199, 7,660 um2 against the 7,700 um2 goal), 55.8% at the floorplan, 64.0% routed | `make targets`, tile-signoff-11 |
| Tile pins: headers west and east, program, map and control south; M1 to M6 | every port group on its edge; signals and grid on M1 to M6 | `make targets`, tile-signoff-11 |
| Channels at most 12 um; top signals to M7, M8 and M9 power only | 11.86 um between tiles, 11.90 um under tile 0; signals on M1 to M7; only VDD and VSS on M8 and M9 | `make targets` on top-eco-16 |
| Static IR drop at 1.25 times peak: tile 0.8%, top 1.6%, 3% in all | tile 0.43% (0.35% at the workload, sign-off); top cells and SRAMs 1.50% VDD and 1.54% VSS; worst tile 1.47% in all (estimate: SRAMs at the specified 6, 4 and 1 mW). The top's sign-off drop check stops on the locked limits' negative SRAM offset, so the per-instance report stands in | tile-signoff-11, top-ir-7 |
| Scan: 36 chains on `scan_in[35:0]` and `scan_out[35:0]` | 32 tile chains of 1,637 flip-flops and 4 top chains of 725 or 726 shift without a mismatch in the final netlists | `make scan-shift-top`, `doc/scan_map.rst` |
| No control output unknown after reset (four-state) | none at the top from cycle r+3, none at the tile | `make reset-x-top`, `reset-x-tile` |
| Coverage at least 90% of lines and branches | tile 100% and 100% (its own testbench); top 100% and 99.3% | tile-signoff-11, top-signoff-13 |
| Final netlists equal to the RTL (scan off) | both levels proved equivalent from a reset | `make eq-final-tile`, `eq-final-top` |
| Clock balance of the tiles against the top's registers | tiles from -27.9 to +14.2 ps of the top registers' mean, within 42 ps; clock slew at most 46.6 ps at TT against 60 ps | `make targets` on top-eco-16, top-signoff-13 |
| About 26,000 instances per tile; the top's own cells about 14,000 | tile 22,053 synthesized, 28,595 routed; top 8,677 synthesized, 32,716 routed | tile-signoff-11, top-signoff-13, `make targets` |
| Sign-off at both levels | tile: OPEN, mutants 25 of 30 (83.3%, 85% needed); top: OPEN on power and ir (`tool:`) and levels (the tile's run is OPEN); under the release bars every open item fails | tile-signoff-11, top-signoff-13, tile-signoff-10, top-signoff-14 |

## Status

Closed:

- specification, interface description, design review (DR-1 to DR-14 and
  R1 to R7), grid plan with its bump map, integration notes with the scan
  chain map, and release notes in `doc/`;
- the reference model and its tests, the RTL of both levels at `THREADS` = 4
  and 3, the top's twelve-run testbench and the tile's own eleven-run testbench;
- the tile from synthesis to GDS and views by `make`, with shift-mode port
  budgets from the top's context (`runs/tile_signoff.rst`);
- the top from synthesis through placement, clock tree, shift-mode hold,
  routing and five scripted ECO rounds to GDS and views by `make`
  (`runs/top_closure.rst`, `runs/top_signoff.rst`): setup, hold, clock and
  data slew, load, routing, DRC and LVS pass in sign-off;
- the array's flat timing in both modes, the per-instance drop report, the
  equivalence of both final netlists, scan shift, four-state reset and the
  other targets that sign-off does not measure (`runs/own_checks.rst`);
- `make signoff` runs the release's sign-off and lists every verdict (run from
  a clean checkout for this release); `make views` builds the hand-off views
  of both levels.

Open (each is a row of `signoff/pending`):

- the tile's mutant check: 25 of 30 caught, 85% needed. Three testbenches (the
  top's, a side-by-side simulation of each mutant, the tile's own at its ports)
  left the same five survivors, which change reset values, enables and a thread
  numbering that no stimulus at the ports can reveal (reasoning in the pending
  row). The top's `levels` check stays open while the tile is;
- `tool:` the top's power and drop checks stop with "power.macro_mw:
  fakeram7_64x28 must be a macro of the layout, with a power above zero" on the
  locked limits' offset of -2.4 mW for the QoS map. Over the workload window the
  kit's placeholder Liberty gives the three SRAMs 3.61, 3.57 and 3.48 mW, so the
  offsets would bring them to 6.21, 4.17 and 1.08 mW, 0.21 and 0.17 mW off the
  specification's 6 and 4 mW. The project's per-instance drop report, with the
  SRAMs at exactly 6, 4 and 1 mW, stands in and passes. Sign-off 1.6d, tried
  again, stops the same way (`top-signoff-11`).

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

`make` rebuilds every result from the committed files: both levels to GDS and
views, then `make signoff` and the own checks on their bad inputs. `make
signoff` runs the whole sign-off of the tile and then the top, the flat timing,
the per-instance drop report (`make ir-top`), the final-netlist equivalence and
the own checks, and lists each verdict in `build/signoff/verdicts.txt`. `make
views` builds the hand-off views of both levels (integration notes).

## Tools

The project needs the installed `signoff` command, which is its sign-off, and
the synthesis, layout, simulation and equivalence tools described in
[tools/README.rst](tools/README.rst), with OpenROAD, KLayout, Yosys, Verilator
and Python 3.11 (pytest). The ASAP7 platform is read from `$FLOW_HOME`.

## Layout of the repository

| Folder | Contents |
| --- | --- |
| `doc/` | specification, interface description, design review, grid plan and bump map, integration notes and scan chain map, release notes, images |
| `rtl/` | SystemVerilog RTL, one module per file |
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
