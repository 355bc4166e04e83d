# Charmeuse-TRSM

Charmeuse-TRSM is the FP32 blocked triangular-solve engine of one tile of an
HPC linear-algebra accelerator. It holds a lower or upper triangular factor
of up to 56 x 56 in 8 x 8 blocks, inverts the diagonal blocks when the factor
loads, and applies it to 56 x 16 right-hand-side tiles by blocked forward or
back substitution on four FP32 multiply-add lanes. Every stored word carries
a (39,32) SEC-DED check. The block is one flat ASAP7 hard macro, level and top
`trsm_tile`, with eight SRAM macros, clocked at 1.25 GHz (800 ps); the same
layout serves 1.2 GHz (833 ps) parts.

![trsm_tile after routing](doc/trsm_tile_routed.png)

The picture is drawn by `make routed-picture` (`flow/picture.tcl`, spare
groups marked by `flow/mark_spares.py`) from the final DEF of closure_1_9 (DEF 4450d700b104).

This is release 1.9: release 1.8's outline, pins and clock of 800 ps, with
two faults of release 1.8 closed in a new layout. A signalling NaN
operand of a multiply-add, or a signalling NaN divisor of the reciprocal,
now raises invalid (commit afb350c), and scan_en, which case analysis held
constant in both sign-off modes, is timed as a data input in a third
sign-off mode, scan_enable. Figures below come from the record run
closure_1_9 (`make signoff SIGNOFF_FLAGS=--record` at commit 50d5f63) and
the release run release_1_9 (`make signoff SIGNOFF_FLAGS=--release`, `make handoff`, `make
handoff-readback`, `make handoff-drop-in` on a clean checkout of commit
047ef5f with an empty HOME, 20 minutes), which rebuilt the same layout
byte for byte (DEF 4450d700b104, GDS 40c4da02764a); the runs are in
`runs/release_1_9.rst`.

## Targets and results

Setup at SS (0.63 V, 100 C), hold at FF, both with 5% OCV; 25 ps setup and
8 ps hold uncertainty. Power is the idle-power check's, at SS with the
workload's activity on the routed layout; the SRAM figures are estimates
from typical-only views.

| figure | release 1.8 | target | release 1.9 | from |
|---|---|---|---|---|
| signalling NaN operands | no flag | invalid from a multiply-add and from the reciprocal, into the tile's or the factor's flags | raised; bench case `signalling_nans` passes on four and two lanes and fails on release 1.8's RTL; lane bench, model and unit tests likewise | `make test` |
| scan_en timed | not timed (case analysis in both modes) | timed at the shift period at SS and FF to the SE pins, gate test enables and SRAM gate enables, or stated as a miss | sign-off mode scan_enable at SS, TT and FF, PASS; needs 867 ps before the edge at SS (SRAM gate enables; 767 at the gate test enables, 641 at the SE pins), hold +90.8 ps at FF | sign-off, `make check-scan-enable` |
| sign-off | SIGNOFF PASS | SIGNOFF PASS under the release bars, no new exception | SIGNOFF PASS under the release bars, 29 checks, record 21 of 21, in three modes; exceptions only rst_n's, in each mode (release_1_9) | sign-off |
| setup at SS / hold at FF | +19.8 / +11.7 ps | at least +15 / +10 ps | +21.9 / +11.9 ps | sign-off |
| standard cells at full load | 17.387 mW | at most 18.0 mW | 17.575 mW (tree 4.080, registers 8.209, logic 4.938, gates 0.347) | `make checks` |
| block at full load, SRAM estimates | 21.137 mW | at most 21.8 mW | 21.326 mW | `make checks` |
| sign-off's power figure (TT) | 41.534 mW | reported | 41.766 mW | sign-off `power` |
| idle, standard cells / block | 0.764 mW / 1.795 mW | at most 1.00 mW and 15% / 2.5 mW; no edge at an SRAM or spare | 0.783 mW (4.5%) / 1.814 mW; no edge; free root 0.551 mW | `make checks` |
| gate enables | +19.8 ps worst | every gate at least +15 ps at SS | group +221.2, lane +335.3, SRAM +179.4, count +34.6, other inferred +33.1 ps | `make check-gate-timing` |
| lane stage spread | 14.8 ps | at most 50 ps | 23.4 ps over four lanes; lanes 36.9, 25.0, 61.5, 43.1 ps | `make checks` |
| port registers from the mean | 29.7 ps at SS | within 40 ps at every corner; every stream port holds in the read-back top | 29.7 ps at SS; every stream port holds at FF in the read-back top, out_data +3.5 ps | sign-off `clocks`, `make handoff-readback` |
| functional standard-cell area | 6,856.0 um2 | at most 6,911.0 um2 (release 1.7's) | 6,818.8 um2 | `make check-spares` |
| SLVT share, added leakage at SS | 0.20%, 0.029 mW | at most 10%, 0.14 mW | 0.17%, 0.029 mW | `make check-vt` |
| flops behind clock gates | 99.46% | at least 99% | 99.46% (9,647 of 9,699) | `make checks` |
| hold buffers: total, scan, in_data | 398, 116, 160 | at most 500, 150, 200 | 337, 90, 160 | `make check-hold-buffers` |
| spares | 50 groups, 1.66%, 19.55 um | same lattice and groups, registers within 20 um | 50 whole groups, 1.67%, 19.71 um | `make check-spares` |
| static IR drop | 1.45% VDD, 2.31% VSS | at most 3% per rail | 1.34% VDD, 1.12% VSS (estimate) | sign-off `ir` |
| tile time / factor load | 7,210 / 8,358 cycles | unchanged; every case bit-exact | 7,210 / 8,358; every case on the RTL and both netlists | sign-off `bench`, `gatesim` |
| outline, pins, LEF | release 1.7's | unchanged | 161.838 x 161.73 um, same pins and shapes; LEF COMPARE PASS against release 1.7's LEF | `make handoff-lef-compare` |
| scan | 16 chains of 606 or 607 | within one flop, shift simulated | 16 chains of 606 or 607, 10 lockup latches, shift simulated | `make checks` |
| coverage, mutants | 99.5/99.0%; 26 of 30, 17 of 20 | sign-off's bars; survivors answered | 99.5/99.2%; 27 of 30, 17 of 20; the six survivors probed or proved | sign-off, `make probe-survivors`, `make prove-survivors` |
| netlist against the RTL | equal | equal | EQUIVALENT (routed netlist with spares) | `make equiv-final` |

## Status

Release 1.9 signs off at 800 ps: closure_1_9, and release_1_9 under the
release bars with every own check, EQUIVALENT, PORTS AGREE, LEF COMPARE
PASS against release 1.7 and READBACK PASS; `make handoff-drop-in` fails
(below).
`tb/pending` held the lock's row `trsm_tile:*` while the work went on and
was dropped at the release commit (047ef5f); there is no `signoff/pending`.

Closed in release 1.9:

- Signalling NaNs: `rtl/fma_special.sv` raises invalid in its NaN branch
  when a, b or c is signalling, beside the special result at stage 2, and
  `rtl/recip_unit.sv` raises it for a signalling divisor into the factor
  flags. The model, the specification (Multiply-add step 3, Reciprocal
  step 2, the Flags table) and the tests follow; the locked case
  r2_infinities holds a quiet NaN.
- scan_en: sign-off's mode scan_enable times scan_en and scan_in as data
  at the shift period. The flow now builds scan_en's tree at the stitch
  behind a BUFx12f port buffer, keeps later repairs off it, and repairs its
  hold; on release 1.8's layout the same mode failed hold by 67 ps at SS
  and found no port buffer, and scan_en needed 1,679 ps.

Open, and weaknesses:

- scan_en needs 867 ps before the clock edge, more than the 560 ps that the
  functional SDC's written 240 ps outside would leave at 800 ps; that
  budget is not met and stays untimed in func. At the shift period it
  leaves 2,633 ps. The SRAM gate enables bind, 164 ps of it from the SRAM
  gates' early clock. The standalone SDCs and Liberty models carry no
  scan_en arc.
- Drop-in: `make handoff-drop-in` compares the views with release 1.7's,
  release 1.8's target, which release 1.8 missed at the pins. It fails: the
  mean clock arrival moved -7.1 ps at FF and -2.8 ps at SS, and the stream
  and tc_* arcs move by more than 5 ps at FF. The chip must time its ports
  with release 1.9's views.
- The clock tree's rule that strengthens a feed's overloaded driver did
  not act in this layout, and the placement that needed it (r1) was not
  run with it. The tree has 982 cells against release 1.8's 859, not traced.
- The placement seeds were not run for this release; release 1.8's seed 3
  failed the port-register window.
- Each lane's own spread reaches 61.5 ps (lane 2).
- The count registers share the port registers' early feed and are not
  judged by the window; the VSS drop peaks at a clock leaf buffer; spare
  flops unclocked in the flow's timer; typical-only SRAM views; lockup
  latches as wires in the proofs; one enable register for an SRAM pair's
  two gates, 48 um from the check gate.
- The lane's datapath rows are read in 89.5% of the cycles and stay clocked
  on every cycle; holding them on pass slots was not tried.

## Commands

| command | what it does |
|---|---|
| `make test` | the test command: model tests, unit benches, the long lane run, the lane proofs against releases 1.2 and 1.7, the STATUS exclusion proof, sign-off's function checks (lock, design, bench, coverage, mutants), the four-lane bench over every run with the tile time, the two-lane run, the four-state reset check, the idle-clocking benches, the probes, the count tests (unit and read benches, idle cases, 19 mutants) |
| `make faults` | feeds each own check a damaged input, which it must fail (CI runs it on the placed layout) |
| `make place`, `make gds` | the flow to placement, or through routing, two ECO rounds and the final database to GDS, under `build/flow/` |
| `make signoff` | builds the layout, runs the whole sign-off, the floorplan check, the own checks (`make checks`), the gate-enable and port-register checks, the scan_en figure (`make check-scan-enable`), `make equiv-final` and the hold-buffer check |
| `make check-timer-compare` | after a sign-off run: the flow's timer against sign-off's on the 200 worst setup and hold endpoints |
| `make seed SEED=N` | the layout with placement seed N in `build/seed_N`, timed by sign-off's timing group and the lane check |
| `make handoff`, `make handoff-readback`, `make handoff-drop-in` | after `make signoff`: GDS, LEF, Liberty at SS and FF (a session each), netlist, SPEF, SDC by mode and corner, stage, idle-power and spare reports, the LEF compared with release 1.7's; the views read back in a test top; the views against release 1.7's |
| `make report-power` | after the checks: power by lane register row with its read share, and the tree's buffers by size and level |
| `make routed-picture` | the routed layout with the spare groups marked |

The project needs the sign-off command `signoff` (`signoff help`); it
judges the design from `signoff/trsm_tile.toml` against the locked limits
in `signoff/trsm_tile.limits.toml`, and only its SIGNOFF PASS counts as
signed off. The synthesis, layout, simulation and equivalence tools, their
versions and which one runs each step are in `tools/README.rst`; every
command line that names them is in `tools/`. `build/` should be a link to a
folder under `/var/cache` and is never committed. The flow pins eight
threads and the checks four to cores of their own on twelve cores or more.

Documents: `doc/spec.rst` (specification, with the timing budgets),
`doc/interface.rst`, `doc/design_review.rst` (findings and their tests),
`doc/verification.rst`, `doc/integration.rst` (hand-off notes), and
`runs/runs.rst` (every layout run, with a record of each that decided
something).

## Earlier releases

Each is a commit that builds as it stands; its record is in `runs/`.

- Release 1.8, commit d4aef83 (`runs/release_1_8.rst`): full-load power recovery at 800 ps.
- Release 1.7, commit 8eb2f3e (`runs/release_1_7.rst`): closed at 800 ps with ECO 2 in the source.
- Release 1.6, commit 8b61d0f (`runs/release_1_6.rst`, `runs/eco2.rst`): ECO 2, the STATUS read clears the counts, metal-only on release 1.5.
- Release 1.5, commit 3d53716 (`runs/release_1_5.rst`, `runs/spares.rst`): ECO 1 in the source and 50 spare groups in the base.
- Release 1.4, commit fa0a24e (`runs/release_1_4.rst`, `runs/eco1.rst`): ECO 1, the tile counts, on release 1.3's routed database.
- Release 1.3, commit 8712a79 (`runs/release_1_3.rst`): the lane's register rows rebalanced.
- Release 1.2, commit 7c64038 (`runs/release_1_2.rst`): scan chains by clock branch, input port registers clocked ahead.
- Release 1.1, commit e12ab06 (`runs/release_1_1.rst`): SRAM and upper-tree clocks stopped in the idle state.
- Release 1.0, commit 7d544a0 (`runs/release_1_0.rst`).
