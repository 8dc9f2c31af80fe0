# bernina-hed: header editor array

The header editor array edits the first 64 bytes of every packet of one 800G port
of a carrier-router network processor. Eight hardened edit tiles (`hed_tile`, four
threads each) sit in one column under a top (`hed_top`) that holds the dispatcher,
a 256 x 256 microcode store, a 2048 x 39 label map, a 64 x 28 QoS map, the output
collector and an AXI4-Lite port at half the core clock. The kit is ASAP7 and the
clock is 1,190 MHz (840 ps), one minimum-size frame per cycle.

![Routed top: eight tiles in one column, the SRAM stack in the west spine](doc/images/hed_top_routed.png)

Release 1.0 was **not signed off**, and neither is the layout that follows it,
so there is no release 1.1 yet: the tile's whole sign-off ends OPEN on its
mutant check alone (25 of 30 caught, 26 needed), and so the top's `levels`
check stays open. The current layouts are the tile's `tile-route-5`, unchanged
since release 1.0, and the top's `top-eco-18`, built by the scripts of commit
`be3c4dd`. Since release 1.0 the locked limits let the top's power and drop
checks run, the QoS map has straps of its own so that the drop passes at
1.6%, and a last ECO round keeps hold on the top's registers against
sign-off's extraction. The top's run with `--record` (`top-signoff-18`) ends
OPEN on `levels` alone: every other check passes, with setup +2.5 ps at SS, hold +1.7 ps at FF, clock slew 46.0 ps at TT and the drop at 1.54% (VDD) and 1.50% (VSS). Under `--release` (`top-signoff-19`) it fails on `levels` alone, with the record check 19 of 19. The tile's runs at commit `a65b2f4` (`tile-signoff-12` under
`--release`, `tile-signoff-13` recorded by `make signoff
SIGNOFF_OPTIONS=--record` on a clean checkout) stand for its unchanged layout.
Flat timing of the whole array, the per-instance drop report, the equivalence
of both final netlists with their RTL, the scan shift of all 36 chains, the
four-state reset and every other target of the project's own checks pass on
the current layouts. The RTL is the one frozen at commit `c5afaca`
(`runs/rtl_freeze.rst`). The figures below come from the runs named in the
last column. `make signoff` from a clean checkout ran whole at commit
`a65b2f4` on `top-eco-17`, the layout before the last hold round, whose top
run failed on hold by 1.6 ps. On `top-eco-18` the top's run and each step
after it ran one by one, in a clean checkout of `be3c4dd` whose build folder
held the earlier stages.

## Targets and results

Runs are named as in the run table (`runs/runs.csv`); the records in `runs/`
give the reports behind them. "Sign-off" means the installed `signoff` command.

| Target (requirements) | Measured | Run |
| --- | --- | --- |
| Throughput at least 800 Gb/s of minimum-size frames | 800.0 Gb/s, one header out per cycle | bench `+test=workload` |
| Tile latency fixed, at most 38 cycles | 38 cycles for every header (575 in `gaps`, 2,500 in `workload`), measured in simulation at every tile's pins | `make targets` |
| Core clock 840 ps at SS with 5% OCV | tile +18.2 ps, top +2.5 ps setup at SS (sign-off); flat array +3.3 ps | tile-signoff-13, top-signoff-18, flat-timing-6 |
| Hold at every corner, both modes | tile +4.4 ps, top +1.7 ps at FF (sign-off); flat array +4.1 ps (functional) and +3.5 ps (shift) at FF | tile-signoff-13, top-signoff-18, flat-timing-6 |
| SLVT at most 28% of instances at each level | tile 7.3% of logic cells (7.0% of all instances), top 0.0% | `make targets` on tile-route-5, top-eco-18 |
| Tile outline 1.2 times as tall as wide, 56% starting utilization | die 79.92 x 95.85 um (1.199, 7,660 um2 against the 7,700 um2 goal), 55.8% at the floorplan, 64.0% routed | `make targets`, tile-signoff-13 |
| Tile pins: headers west and east, program, map and control south; M1 to M6 | every port group on its edge; signals and grid on M1 to M6 | `make targets`, tile-signoff-13 |
| Channels at most 12 um; top signals to M7, M8 and M9 power only | 11.86 um between tiles, 11.90 um under tile 0; signals on M1 to M7; only VDD and VSS on M8 and M9 | `make targets` on top-eco-18 |
| Static IR drop at 1.25 times peak: tile 0.8%, top 1.6%, 3% in all | tile 0.43% (0.35% at the workload, sign-off). Top sign-off check 1.54% VDD and 1.50% VSS at the QoS map, which it charges its placeholder 3.48 mW (2.5 mW over the specified 1 mW). Per-instance report with the SRAMs at 6, 4 and 1 mW: top cells and SRAMs 1.51% VDD and 1.46% VSS, worst tile 1.46% in all. All estimates, resting on the SRAMs' assumed power | tile-signoff-13, top-signoff-18, top-ir-9 |
| Scan: 36 chains on `scan_in[35:0]` and `scan_out[35:0]` | 32 tile chains of 1,637 flip-flops and 4 top chains of 725 or 726 shift without a mismatch in the final netlists | `make scan-shift-top`, `doc/scan_map.rst` |
| No control output unknown after reset (four-state) | none at the top from cycle r+3, none at the tile | `make reset-x-top`, `reset-x-tile` |
| Coverage at least 90% of lines and branches | tile 100% and 100% (its own testbench); top 100% and 99.3% | tile-signoff-13, top-signoff-18 |
| Final netlists equal to the RTL (scan off) | both levels proved equivalent from a reset | `make eq-final-tile`, `eq-final-top` |
| Clock balance of the tiles against the top's registers | tiles from -13.8 to +26.1 ps of the top registers' mean, within 42 ps; clock slew at most 46.0 ps at TT against 60 ps | `make targets` on top-eco-18, top-signoff-18 |
| About 26,000 instances per tile; the top's own cells about 14,000 | tile 22,053 synthesized, 28,595 routed; top 8,677 synthesized, 32,043 routed | tile-signoff-13, top-signoff-18, `make targets` |
| Sign-off at both levels | tile: OPEN, mutants 25 of 30 (83.3%, 85% needed), FAIL under the release bars on that alone; top: OPEN on `levels` alone (the tile's run is OPEN); under the release bars the tile fails on mutants alone and the top on levels alone, record 19 of 19 | tile-signoff-13, tile-signoff-12, top-signoff-18, top-signoff-19 |

## Status

Closed:

- specification, interface description, design review (DR-1 to DR-14 and
  R1 to R10), grid plan with its bump map, integration notes with the scan
  chain map, and release notes in `doc/`;
- the reference model and its tests, the RTL of both levels at `THREADS` = 4
  and 3, the top's twelve-run testbench and the tile's own eleven-run testbench;
- the tile from synthesis to GDS and views by `make`, with shift-mode port
  budgets from the top's context (`runs/tile_signoff.rst`);
- the top from synthesis through placement, clock tree, shift-mode hold, the
  QoS map's straps, routing and six scripted ECO rounds to GDS and views by
  `make` (`runs/top_closure.rst`, `runs/top_signoff.rst`);
- the top's power and drop in sign-off, under the locked limits' positive SRAM
  offsets: the drop at the QoS map fell from 1.90% and 1.96% to 1.54% and
  1.50% with its own straps (`runs/top_ir.rst`, grid plan section SRAMs);
- the array's flat timing in both modes, the per-instance drop report, the
  equivalence of both final netlists, scan shift, four-state reset and the
  other targets that sign-off does not measure (`runs/own_checks.rst`);
- `make signoff` runs the release's sign-off and labels every step PASS, OPEN
  or FAIL from its result line (`make verdicts-bad` shows it rejecting bad
  step logs); `make views` builds the hand-off views of both levels.

Open (each is a row of `signoff/pending`, or follows from one):

- the tile's mutant check: 25 of 30 caught, 85% needed (`tile-signoff-13`).
  Every survivor's proof and counterexample was read (`runs/tile_mutants.rst`):
  none has a counterexample within the legal stimulus, since each needs
  `scan_en` high, a reset shorter than five cycles or headers closer than eight
  cycles, and survivors 15 and 17 are equivalent with `scan_en` low. The
  check's proof of 17 stops at its 20 s CPU limit, which `patience` did not
  raise. No test was added and the row stays a plain miss;
- the top's `levels` check, which stays open while the tile's run is OPEN;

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
