# Charmeuse-TRSM

Charmeuse-TRSM is the FP32 blocked triangular-solve engine of one tile of an
HPC linear-algebra accelerator. It holds a lower or upper triangular factor
of up to 56 x 56 in 8 x 8 blocks, inverts the diagonal blocks when the factor
loads, and applies it to 56 x 16 right-hand-side tiles by blocked forward or
back substitution on four FP32 multiply-add lanes. Every stored word carries
a (39,32) SEC-DED check. The block is one flat ASAP7 hard macro, level and top
`trsm_tile`, clocked at 1.2 GHz (833 ps) with eight SRAM macros.

![trsm_tile after routing](doc/trsm_tile_routed.png)

## Targets and results

Figures come from the whole sign-off run `signoff_5` of `make signoff` on a
clean checkout of commit 7137877 (record in `runs/`), and from the runs named in
the last column. Setup is at SS (0.63 V, 100 C) with 5% OCV and 25 ps
uncertainty, hold at FF with 8 ps.

| target | limit | result | from |
|---|---|---|---|
| clock | 833 ps (1.2 GHz) | setup slack +33.6 ps, TNS 0 | sign-off, func and shift |
| hold | met at SS and FF | +10.7 ps at FF | sign-off |
| sign-off verdict | SIGNOFF PASS | SIGNOFF PASS, 29 checks | sign-off |
| tile time, four lanes | at most 7,600 cycles | 7,210 cycles | bench workload run, `tile_cycles` |
| tile time, two lanes | at most 15,200 cycles | 14,402 cycles | `make sim-lanes2`, workload |
| results against the model | bit-exact | every beat and flag of 13 cases | bench, 10 runs |
| lane loop | at most 8 cycles | 8 stages in every lane | `make checks` (loop), lane assertion |
| lane stage balance | within 83.3 ps of the worst | 80.0 ps (stage 8 lowest) | `make checks`, routed with SPEF |
| idle power | at most 15% of full load | 12.0% (2.61 of 21.73 mW) | `make checks`, routed |
| flops behind clock gates | at least 90% | 99.0% | `make checks` |
| SLVT share | at most 28% of cells | 0.13% | `make checks` |
| outline | aspect at most 1.2, 53% start | 1.00, 53.0% (159.7 x 159.6 um core) | `make check-floorplan` |
| static IR drop | at most 3% per rail | 2.74% VDD, 2.12% VSS | sign-off |
| layers | M1-M7 signal, M8-M9 power | M2-M7 signal, M8-M9 power | sign-off, floorplan check |
| port budgets | 300 ps streams, 290 ps tc_* | met | sign-off `sdc` and `slack` |
| scan | 16 chains | 16 chains of 600 or 601 flops, shift simulated | `make checks` |
| coverage | 90% lines and branches | 99.4% lines, 98.9% branches | sign-off |
| mutants | 26 of 30, 14 of 20 control | 29 of 30, 19 of 20 | sign-off |
| size | about 48,000 cells | 43,850 placed, 35,899 synthesised | sign-off |
| macro area | at least 7,022 um2 | 7,022.4 um2 | sign-off goal |
| DRC, LVS | clean | 0 markers, clean | sign-off |


## Status

The block signs off: one whole run of the sign-off command gave SIGNOFF
PASS in both modes and at every corner, and the project's own checks pass on
the routed layout. No item is open, so there is no `signoff/pending`.

RTL freeze: the RTL in `rtl/` as of commit 6fa5152 is frozen. It synthesises
to 35,899 cells, and the routed core is 159.7 x 159.6 um (25,480 um2). Every
later RTL change must name, in its commit, the report, review finding or
failing test that calls for it.

Margins are thin: 33.6 ps of setup at SS, 10.7 ps of hold at FF and 0.26
points of IR drop on VDD. Other weaknesses that are known and left open:

- The stage balance is judged over the four lanes together. Taken lane by
  lane, lane 0 spreads 134 ps across its stages after routing, lane 1 92 ps
  and lane 2 88 ps, over the 83.3 ps limit. Placement moves those paths from
  lane to lane.
- The final netlist holds 4,264 hold buffers. About 2,716 serve the SRAM
  inputs and 665 register paths, and the hold repairs pad endpoints that
  already meet the margin (`runs/hold_buffers.rst`). Limiting repair to
  failing endpoints saved 890 buffers but halved the hold margin, so it was
  not adopted.
- The SRAM clock pins toggle in the idle state, although the macros are
  disabled. Their power is outside the idle-power figure, which counts
  standard cells only.
- The SRAM timing and power views are typical only, so their 10% derate and
  every figure that rests on them are estimates.
- The ECO stage found nothing to repair, so its repair branch has run only on
  a scratch copy with a forced margin.


## Using the repository

| command | what it does |
|---|---|
| `make test` | the test command: model tests, unit benches, the sign-off command's function checks (lock, design, bench, coverage, mutants), the two-lane run and the four-state reset check |
| `make place` | synthesis, floorplan, scan, power grid and placement with timing repair |
| `make ci-flow equiv` | the flow through global placement and the equivalence proof of its netlist, as CI runs them |
| `make check-floorplan early PLACED=5_scan_stitch` | the floorplan and scan check, and the sign-off command's early constraint check |
| `make checks` | the project's own target checks (lane stages, gated flops, SLVT share, idle power, scan shift) |
| `make signoff` | rebuilds everything to GDS, ECO included, and runs the whole sign-off and the own checks |
| `make handoff` | GDS, LEF, Liberty at SS and FF, netlist, SPEF and SDC under `build/flow/handoff/` |

The project needs the sign-off command `signoff` (read `signoff help`), which
judges the design from `signoff/trsm_tile.toml` against the locked limits in
`signoff/trsm_tile.limits.toml`. Only its SIGNOFF PASS counts as signed off.
Open items stand in `signoff/pending`. The synthesis, layout, simulation and
equivalence tools, their versions and which one runs each step are in
`tools/README.rst`, and every command line that names them is in `tools/`.
`build/` should be a link to a folder under `/var/cache`. It is never
committed.

## Documents

- `doc/spec.rst`: the specification, with the order of every operation, the
  arithmetic, the check code, flags, reset, clocking and floorplan.
- `doc/interface.rst`: ports, beats, packets and the outcome of every case
  where requests meet.
- `doc/design_review.rst`: the review findings and the tests that cover them.
- `doc/verification.rst`: what is tested where, and what is not.
- `doc/integration.rst`: notes for chip integration.
- `runs/runs.rst`: the table of layout and sign-off runs, with a record of each
  run that decided something.
