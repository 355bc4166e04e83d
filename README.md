# Charmeuse-TRSM

Charmeuse-TRSM is the FP32 blocked triangular-solve engine of one tile of an
HPC linear-algebra accelerator. It holds a lower or upper triangular factor
of up to 56 x 56 in 8 x 8 blocks, inverts the diagonal blocks when the factor
loads, and applies it to 56 x 16 right-hand-side tiles by blocked forward or
back substitution on four FP32 multiply-add lanes. Every stored word carries
a (39,32) SEC-DED check. The block is one flat ASAP7 hard macro, level and top
`trsm_tile`, clocked at 1.2 GHz (833 ps) with eight SRAM macros.

![trsm_tile after routing](doc/trsm_tile_routed.png)

The picture is drawn from the final DEF by `make routed-picture`
(`flow/picture.tcl`).

This is release 1.0 of trsm_tile. Its figures come from the run
`release_1_0`: `make signoff SIGNOFF_FLAGS=--release` and then
`make handoff` on a clean checkout of commit 7d544a0 (record in
`runs/release_1_0.rst`). Later commits change only documents and run
records.

## Targets and results

Setup is at SS (0.63 V, 100 C) with 5% OCV and 25 ps uncertainty, hold at FF
with 8 ps. Figures marked as estimates rest on the typical-only SRAM views.

| target | limit | result | from |
|---|---|---|---|
| sign-off verdict | SIGNOFF PASS | SIGNOFF PASS, 29 checks, release bars | sign-off |
| clock | 833 ps (1.2 GHz) | setup slack +34.0 ps, TNS 0 | sign-off, func and shift |
| hold | met at SS and FF | +11.6 ps at FF | sign-off |
| tile time, four lanes | at most 7,600 cycles | 7,210 cycles | bench workload run, `tile_cycles` |
| tile time, two lanes | at most 15,200 cycles | 14,402 cycles | `make sim-lanes2`, workload |
| results against the model | bit-exact | every beat and flag of 13 cases | bench, 10 runs |
| lane loop | at most 8 cycles | 8 stages in every lane | `make checks` (stage report), lane assertion |
| lane stage balance | within 83.3 ps of the worst stage | 65.6 ps over the four lanes | `make checks`, routed with SPEF |
| idle power | at most 15% of full load | 11.3% (2.32 of 20.42 mW) | `make checks`, routed |
| flops behind clock gates | at least 90% | 99.0% | `make checks` |
| SLVT share | at most 28% of cells | 0.15% | `make checks` |
| outline | aspect at most 1.2, 53% start, die at most 26,200 um2 | 1.00, 53.0%, 26,174 um2 (161.838 x 161.73 um) | `make check-floorplan`, sign-off goal |
| static IR drop | at most 3% per rail | 2.74% VDD, 2.06% VSS | sign-off (estimate) |
| layers | M1-M7 signal, M8-M9 power | M2-M7 signal, M8-M9 power | sign-off, floorplan check |
| port budgets | 300 ps streams, 290 ps tc_* | met | sign-off `sdc` and `slack` |
| scan | 16 chains | 16 chains of 600 or 601 flops, shift simulated | `make checks` |
| coverage | 90% lines and branches | 99.4% lines, 98.9% branches | sign-off |
| mutants | 26 of 30, 14 of 20 control | 29 of 30, 19 of 20 | sign-off |
| size | about 48,000 cells | 40,717 placed, 35,899 synthesised | sign-off |
| macro area | at least 7,022 um2 | 7,022.4 um2 | sign-off goal |
| DRC, LVS | clean | 0 markers, clean | sign-off |

## Status

The block signs off: the release run gave SIGNOFF PASS in both modes and at
every corner, and the project's own checks pass on the routed layout. No
item is open, so there is no `signoff/pending`. The hand-off views were
built from that run and read back in a test top (`runs/handoff_readback.rst`).

RTL freeze: the RTL in `rtl/` as of commit 6fa5152 is frozen. It synthesises
to 35,899 cells. The outline was fixed at the freeze, a core of 159.678 x
159.57 um (25,480 um2).

Closed since the first sign-off:

- The SRAM clock pins are clocked about 60 ps at FF ahead of the registers,
  so the launching registers cover the macros' 50 ps of hold. Hold buffers
  fell from 4,264 to 1,185, none of them at an SRAM input, and the hold
  repairs pad only the ends that miss (`runs/hold_schedule.rst`).
- The broadcast operand keeps one register for each lane. One shared
  register was timed on a copy and saves 0.7% of the placed area, too little
  to reopen the frozen RTL (`runs/broadcast_fanout.rst`).

Known weaknesses, left open:

- Margins are thin: 34.0 ps of setup at SS, 11.6 ps of hold at FF and 0.26
  points of IR drop on VDD.
- The stage balance is judged over the four lanes together, as the
  specification states. Taken lane by lane, lane 2 spreads 92.7 ps across
  its stages, over the 83.3 ps limit (lanes 0, 1 and 3: 80.0, 74.5 and
  65.6 ps). The spread comes from repair sizing the same path differently in
  each lane where it has slack, and it moves from seed to seed. One of five
  seeds of an earlier flow failed the combined rule by 13.4 ps. Lane regions
  did not make it hold (`runs/lane_regions.rst`).
- About 737 hold buffers sit on scan shift paths and 354 on in_data into the
  input skid buffer, whose registers are clocked behind a gate after the
  mean arrival that the port budget counts from.
- The SRAM clock pins toggle in the idle state, although the macros are
  disabled. Their power is outside the idle-power figure, which counts
  standard cells only.
- The SRAM timing and power views are typical only, so their 10% derate and
  every figure that rests on them are estimates.
- With the router's registers abutting and no wire, out_data keeps 6.3 ps
  of hold at FF in the hand-off test top.
- The SRAMs are clocked ahead of the registers, so the timing model's
  shortest clock path ends at an SRAM pin. A chip tree balanced to that
  instead of the mean arrival costs the ports 81 ps at SS
  (`doc/integration.rst`).

## Using the repository

| command | what it does |
|---|---|
| `make test` | the test command: model tests, unit benches, the sign-off command's function checks (lock, design, bench, coverage, mutants), the two-lane run and the four-state reset check |
| `make place` | synthesis, floorplan, scan, power grid and placement with timing repair |
| `make ci-flow equiv` | the flow through global placement and the equivalence proof of its netlist, as CI runs them |
| `make check-floorplan early PLACED=5_scan_stitch` | the floorplan and scan check, and the sign-off command's early constraint check |
| `make checks` | the project's own target checks (lane stages, gated flops, SLVT share, idle power, scan shift); writes the stage and idle-power reports |
| `make faults` | feeds each own check a damaged design, which it must fail |
| `make signoff` | rebuilds everything to GDS, ECO included, and runs the whole sign-off and the own checks |
| `make handoff` | after `make signoff`: GDS, LEF, Liberty at SS and FF, netlist, SPEF, standalone SDC for each mode and corner, the two reports and a manifest under `build/flow/handoff/` |

The project needs the sign-off command `signoff` (read `signoff help`), which
judges the design from `signoff/trsm_tile.toml` against the locked limits in
`signoff/trsm_tile.limits.toml`. Only its SIGNOFF PASS counts as signed off.
Open items stand in `signoff/pending`. The synthesis, layout, simulation and
equivalence tools, their versions and which one runs each step are in
`tools/README.rst`, and every command line that names them is in `tools/`.
`build/` should be a link to a folder under `/var/cache`. It is never
committed. The flow pins its eight threads and the checks their four to
cores of their own on a machine with twelve cores or more.

## Documents

- `doc/spec.rst`: the specification, with the order of every operation, the
  arithmetic, the check code, flags, reset, clocking and floorplan.
- `doc/interface.rst`: ports, beats, packets and the outcome of every case
  where requests meet.
- `doc/design_review.rst`: the review findings and the tests that cover them.
- `doc/verification.rst`: what is tested where, and what is not.
- `doc/integration.rst`: notes for chip integration, with the hand-off views.
- `runs/runs.rst`: the table of layout and sign-off runs, with a record of each
  run that decided something.
