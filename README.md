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

This is release 1.2 of trsm_tile. It stitches the scan chains by clock
branch, with lockup latches where a chain passes from one branch to
another, and clocks the input port registers ahead of the registers' mean,
which takes out most of the hold buffers at their cause. Its figures come
from the run `release_1_2`: `make signoff SIGNOFF_FLAGS=--release`, then
`make handoff` and `make handoff-readback` on a clean checkout of commit
7c64038 (record in `runs/release_1_2.rst`). Later commits change only
documents and run records.

Earlier releases, each a commit that builds as it stands:

- Release 1.1, commit e12ab06 (`runs/release_1_1.rst`): the SRAM clocks and
  the upper clock tree stop in the idle state.
- Release 1.0, commit 7d544a0 (`runs/release_1_0.rst`).

A clean checkout of e12ab06 rebuilt release 1.1's GDS on the day of release
1.2; release 1.0 was last rebuilt to its GDS for release 1.1
(`runs/release_1_2.rst`).

## Targets and results

Setup is at SS (0.63 V, 100 C) with 5% OCV and 25 ps uncertainty, hold at FF
with 8 ps. Figures marked as estimates rest on the typical-only SRAM views.

| target | limit | result | from |
|---|---|---|---|
| sign-off verdict | SIGNOFF PASS | SIGNOFF PASS, 29 checks, release bars | sign-off |
| clock | 833 ps (1.2 GHz) | setup slack +41.6 ps, TNS 0 | sign-off, func and shift |
| hold | met at SS and FF | +12.0 ps at FF | sign-off |
| tile time, four lanes | at most 7,600 cycles | 7,210 cycles | bench workload run, `tile_cycles` |
| tile time, two lanes | at most 15,200 cycles | 14,402 cycles | `make sim-lanes2`, workload |
| results against the model | bit-exact | every beat and flag of 13 cases | bench, 10 runs |
| lane loop | at most 8 cycles | 8 stages in every lane | `make checks` (stage report), lane assertion |
| lane stage balance | within 83.3 ps of the worst stage | 74.2 ps over the four lanes | `make checks`, routed with SPEF |
| idle power, standard cells | at most 5% of their full load | 3.9% (0.734 of 18.889 mW) | `make checks`, routed |
| SRAM clock pins, idle window | no edge | no edge | `make checks` (idle power, clock edges) |
| idle power of the block | at most 2.5 mW | 1.765 mW (estimate) | `make checks`, routed |
| SRAM edges in scan shift | none | none | `make check-clock-edges`, `check-sram-retention` |
| full load, standard cells and SRAMs | no higher than 47.3 mW | 22.532 mW (estimate) | `make checks`, routed |
| flops behind clock gates | at least 90% | 99.5% | `make checks` |
| SLVT share | at most 28% of cells | 0.10% | `make checks` |
| outline | aspect at most 1.2, 53% start, die at most 26,200 um2 | 1.00, 53.0%, 26,174 um2 (161.838 x 161.73 um) | `make check-floorplan`, sign-off goal |
| static IR drop | at most 3% per rail | 1.59% VDD, 2.06% VSS | sign-off (estimate) |
| layers | M1-M7 signal, M8-M9 power | M2-M7 signal, M8-M9 power | sign-off, floorplan check |
| port budgets | 300 ps streams, 290 ps tc_* | met | sign-off `sdc` and `slack` |
| scan | 16 chains | 16 chains of 600 or 601 flops with 10 lockup latches, shift simulated | `make checks` |
| hold buffers (release 1.2) | at most 500, 150 on scan inputs, 200 on in_data | 313, 94, 195 | `make check-hold-buffers` |
| standard-cell area (release 1.2) | lower than release 1.1 (6,816 um2) | 6,769.5 um2 | sign-off |
| port registers from the mean | within 41.65 ps at every corner | 9.0 to 17.2 ps ahead at FF, 11.8 to 33.0 at SS | sign-off `clocks`, `make check-port-timing` |
| stream ports in a test top | hold met at FF | out_data 4.3 ps, the thinnest | `make handoff-readback` |
| timing exceptions | none beyond rst_n | none beyond rst_n | sign-off `exceptions` |
| coverage | 90% lines and branches | 99.4% lines, 99.0% branches | sign-off |
| mutants | 26 of 30, 14 of 20 control | 27 of 30, 17 of 20 | sign-off |
| size | about 48,000 cells | 38,648 placed, 35,180 synthesised | sign-off |
| macro area | at least 7,022 um2 | 7,022.4 um2 | sign-off goal |
| DRC, LVS | clean | 0 markers, clean | sign-off |

The idle and full-load figures are at SS on the routed layout, with the
workload's windows, which are those of release 1.0 (the bench and its cases
did not change).

## Status

The block signs off: the release run gave SIGNOFF PASS in both modes and at
every corner, and the project's own checks pass on the routed layout. No
item is open, so there is no `signoff/pending` and no `tb/pending`.

RTL freeze: the RTL in `rtl/` as of commit 3ed3377 is frozen for releases
1.1 and 1.2. With the synthesis settings of commit d4709c3 it synthesises to
35,180 cells. The outline stays that of release 1.0, a core of 159.678 x
159.57 um (25,480 um2), with the same macro placement and pin plan.

Closed in release 1.2 (`runs/scan_order.rst`, `runs/release_1_2.rst`):

- The stitch finds each flop's leaf gate and branch from its clock pin,
  orders each leaf from the flop farthest from its gate to the nearest, and
  keeps the input port registers as a branch of their own. The 16 chains of
  600 or 601 flops cross branches ten times, each through a lockup latch
  clocked from the launching leaf. Hold buffers on scan inputs fall from 835
  to 94.
- The clock-tree script hangs the 21 gates of the registers that capture
  in_data, in_valid and out_ready on feed buffers from an earlier tree net,
  9.0 to 17.2 ps ahead of the mean at FF and 11.8 to 33.0 ps at SS, inside
  sign-off's window. Hold buffers on in_data fall from 616 to 195.
- 313 hold buffers in all (1,468 in release 1.1), 38,648 placed cells
  (39,501) and 6,769.5 um2 of standard cells (6,816.0). Setup rose to +41.6
  ps and hold to +12.0 ps.
- The hold buffers are counted by cause (`make check-hold-buffers`), the
  port registers' lead and slack are read from sign-off's timing (`make
  check-port-timing`), and the hand-off views are read back in a test top
  with every stream port (`make handoff-readback`). Each has a fault target
  that must fail.
- Review findings J1 to J5 have their tests or runs (`doc/design_review.rst`).
- The probe cases moved into `tests/cases` (`probe_ecc_last_read`,
  `probe_reset_pivot`), and the reason why the bench's reset run no longer
  catches reset_factor stuck at 0 was traced to the bench's random stream
  (`tests/probes/README.rst`).

Closed in release 1.1 (`runs/idle_clocking.rst`): SRAM gates and five group
gates near the root that stop the SRAMs and the upper tree in the idle
state, SRAM contents kept across a shift that ends in the reset state, and
answers to every survivor of the sign-off command's mutant run. Closed in
release 1.0: the SRAM clock schedule and the hold repair
(`runs/hold_schedule.rst`), and the per-lane broadcast registers
(`runs/broadcast_fanout.rst`).

Known weaknesses, left open:

- Hold is thin: +12.0 ps at FF against a repair margin of 10 ps.
- The four-lane stage spread is 74.2 ps against the limit of 83.3 ps, but
  two of three further placement seeds missed it (100.7 and 86.8 ps), so the
  rule sits close to failing. Lane by lane, lanes 0 and 1 spread 89.9 and
  91.0 ps, which is not judged (`runs/release_1_2.rst`).
- in_data keeps 195 hold buffers against the target of 200, and the seeds
  gave 177 to 315, so that target is met narrowly on this layout only.
- The idle figures lost a little: 3.9% of full load in place of 3.6%, and
  1.765 mW in place of 1.703 mW, because the six feed buffers of the port
  registers' gates stay clocked in the idle state. The SRAM gates' feed
  buffers do so too (0.091 mW in release 1.1).
- IR drop rose to 1.59% on VDD and 2.06% on VSS (1.29% and 1.38%); the VSS
  peak lies at the clock root buffer. Its cause was not traced.
- The equivalence proof in CI sees the lockup latches as wires, because the
  checker gave no answer with them; their timing rests on sign-off's shift
  mode only.
- With the router's registers abutting and no wire, out_data keeps 4.3 ps of
  hold at FF in the hand-off test top.
- The SRAM timing and power views are typical only, so their 10% derate and
  every figure that rests on them are estimates.
- The SRAMs are clocked ahead of the registers, so the timing model's
  shortest clock path ends at an SRAM pin (`doc/integration.rst`).
- The sign-off command's mutant draw leaves six survivors (27 of 30, 17 of
  20 control), which the bench held fixed does not catch. Four are caught by
  own probes (`make probe-survivors`, in `make test`), and two change no
  output and are proved so (`make prove-survivors`, outside CI). See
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
| `make check-hold-buffers`, `make check-port-timing` | after `make signoff` (which runs them): the hold buffers by cause against the release's targets, and the input port registers' lead and slack from the sign-off timing tables |
| `make handoff-readback` | after `make handoff`: the timing models in a test top with a flop on every stream pin |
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
