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

This is release 1.1 of trsm_tile. It stops the SRAM clocks and the upper
clock tree in the idle state. Its figures come from the run `release_1_1`:
`make signoff SIGNOFF_FLAGS=--release` and then `make handoff` on a clean
checkout of commit e12ab06 (record in `runs/release_1_1.rst`). Later
commits change only tests, documents and run records. The same release run
on a clean checkout of commit 051bf3c, which adds the mutant probes of
`tests/probes`, gave SIGNOFF PASS with the same GDS and figures (run
`release_1_1b`).

Release 1.0 is commit 7d544a0 (run `release_1_0`, `runs/release_1_0.rst`).
A clean checkout of it still builds to the same GDS (`runs/release_1_1.rst`).

## Targets and results

Setup is at SS (0.63 V, 100 C) with 5% OCV and 25 ps uncertainty, hold at FF
with 8 ps. Figures marked as estimates rest on the typical-only SRAM views.

| target | limit | result | from |
|---|---|---|---|
| sign-off verdict | SIGNOFF PASS | SIGNOFF PASS, 29 checks, release bars | sign-off |
| clock | 833 ps (1.2 GHz) | setup slack +34.8 ps, TNS 0 | sign-off, func and shift |
| hold | met at SS and FF | +11.2 ps at FF | sign-off |
| tile time, four lanes | at most 7,600 cycles | 7,210 cycles | bench workload run, `tile_cycles` |
| tile time, two lanes | at most 15,200 cycles | 14,402 cycles | `make sim-lanes2`, workload |
| results against the model | bit-exact | every beat and flag of 13 cases | bench, 10 runs |
| lane loop | at most 8 cycles | 8 stages in every lane | `make checks` (stage report), lane assertion |
| lane stage balance | within 83.3 ps of the worst stage | 80.7 ps over the four lanes | `make checks`, routed with SPEF |
| idle power, standard cells | at most 5% of their full load | 3.6% (0.672 of 18.761 mW) | `make checks`, routed |
| SRAM clock pins, idle window | no edge | no edge | `make checks` (idle power, clock edges) |
| idle power of the block | at most 2.5 mW | 1.703 mW (estimate) | `make checks`, routed |
| SRAM edges in scan shift | none | none | `make check-clock-edges`, `check-sram-retention` |
| full load, standard cells and SRAMs | no higher than 47.3 mW | 22.404 mW (estimate) | `make checks`, routed |
| flops behind clock gates | at least 90% | 99.5% | `make checks` |
| SLVT share | at most 28% of cells | 0.15% | `make checks` |
| outline | aspect at most 1.2, 53% start, die at most 26,200 um2 | 1.00, 53.0%, 26,174 um2 (161.838 x 161.73 um) | `make check-floorplan`, sign-off goal |
| static IR drop | at most 3% per rail | 1.29% VDD, 1.38% VSS | sign-off (estimate) |
| layers | M1-M7 signal, M8-M9 power | M2-M7 signal, M8-M9 power | sign-off, floorplan check |
| port budgets | 300 ps streams, 290 ps tc_* | met | sign-off `sdc` and `slack` |
| scan | 16 chains | 16 chains of 600 or 601 flops, shift simulated | `make checks` |
| timing exceptions | none beyond rst_n | none beyond rst_n | sign-off `exceptions` |
| coverage | 90% lines and branches | 99.4% lines, 99.0% branches | sign-off |
| mutants | 26 of 30, 14 of 20 control | 27 of 30, 17 of 20 | sign-off |
| size | about 48,000 cells | 39,501 placed, 35,180 synthesised | sign-off |
| macro area | at least 7,022 um2 | 7,022.4 um2 | sign-off goal |
| DRC, LVS | clean | 0 markers, clean | sign-off |

The idle and full-load figures are at SS on the routed layout, with the
workload's windows, which are those of release 1.0 (the bench and its cases
did not change).

## Status

The block signs off: the release run gave SIGNOFF PASS in both modes and at
every corner, and the project's own checks pass on the routed layout. No
item is open, so there is no `signoff/pending` and no `tb/pending`.

RTL freeze: the RTL in `rtl/` as of commit 3ed3377 is frozen for release
1.1. With the synthesis settings of commit d4709c3 it synthesises to 35,180
cells. The outline stays that of release 1.0, a core of 159.678 x 159.57 um
(25,480 um2), with the same macro placement and pin plan.

Closed in release 1.1 (`runs/idle_clocking.rst`):

- Each SRAM macro takes its clock through a gate of its own on its
  registered chip enable ANDed with inverted scan_en. The SRAM clock pins
  see no edge in the idle window and none in scan shift, and the macros'
  estimated power falls from 26.9 to 3.6 mW at full load and from 26.9 to
  1.0 mW (leakage) in the idle state.
- Five group gates near the root stop the factor bank, the reciprocal unit,
  the RHS bank, stream_out and the sequencer's schedule in the idle state.
  A packet that finds its group stopped waits two cycles at the head of the
  input skid buffer. The tile time is unchanged at 7,210 cycles.
- The idle clock tree falls from 1.732 to 0.433 mW, with at most 16 bits
  behind each inferred gate.
- The SRAM contents survive a scan shift when the last pattern shifted in
  is the reset state (`make check-sram-retention`). Release 1.0's
  integration notes claimed retention across any shift, which was false
  there.
- Review findings I1 to I3 have their tests (`doc/design_review.rst`).
- Each survivor of the sign-off command's mutant run has an answer: four
  are caught by own probes, two are proved harmless (`tests/probes`).

Closed in release 1.0: the SRAM clock schedule and the hold repair
(`runs/hold_schedule.rst`), and the per-lane broadcast registers
(`runs/broadcast_fanout.rst`).

Known weaknesses, left open:

- Margins are thin: 34.8 ps of setup at SS and 11.2 ps of hold at FF. Hold
  lost 0.4 ps against release 1.0, on a scan input as before.
- The four-lane stage spread is 80.7 ps against the limit of 83.3 ps (65.6 ps
  in release 1.0). Taken lane by lane, lanes 0 to 2 spread 100.1, 103.6 and
  118.0 ps. These are not judged, and they come from repair sizing the same
  path differently in each lane. The spread moves from run to run, and one
  of five seeds of an earlier flow failed the combined rule
  (`runs/lane_regions.rst`). Release 1.1 was not run over several seeds.
- 1,468 hold buffers remain (1,185 in release 1.0): 560 on in_data into the
  input skid buffer, whose gates come later at FF than the port budget's
  reference register, 849 on scan paths and a few on lane data.
- The SRAM gates' feed buffers stay clocked in the idle state (0.091 mW).
- The SRAM timing and power views are typical only, so their 10% derate and
  every figure that rests on them are estimates.
- With the router's registers abutting and no wire, out_data kept 6.3 ps of
  hold at FF in the hand-off test top of release 1.0. The test top was not
  run again for release 1.1.
- The SRAMs are clocked ahead of the registers, so the timing model's
  shortest clock path ends at an SRAM pin (`doc/integration.rst`).
- The sign-off command's mutant draw leaves six survivors (27 of 30, 17 of
  20 control), which the bench held fixed for the release does not catch.
  Four are caught by own probes (`make probe-survivors`, in `make test`):
  a reset that fails to stop a reciprocal (7), an ECC flag taken from the
  held read word (18), an RHS flag that resets to 1 and keeps its group
  awake (102) and a wake term stuck at 1 (109). Two change no output and are
  proved so (6 and 103, `make prove-survivors`, outside CI). See
  `tests/probes/README.rst`.

## Using the repository

| command | what it does |
|---|---|
| `make test` | the test command: model tests, unit benches, the sign-off command's function checks (lock, design, bench, coverage, mutants), the two-lane run, the four-state reset check, the idle-clocking benches, the probe cases and the probes against the sign-off mutant survivors |
| `make place` | synthesis, floorplan, scan, power grid and placement with timing repair |
| `make ci-flow equiv` | the flow through global placement and the equivalence proof of its netlist, as CI runs them |
| `make check-floorplan early PLACED=5_scan_stitch` | the floorplan and scan check, and the sign-off command's early constraint check |
| `make checks` | the project's own target checks (lane stages, gated flops, SLVT share, idle power, scan shift, idle and shift clock edges, SRAM contents across a shift); writes the stage and idle-power reports |
| `make check-gate-timing` | after `make signoff`: the enable slack of every group, lane and SRAM gate and the SRAM inputs' hold, from the sign-off timing tables |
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
