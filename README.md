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
groups marked by `flow/mark_spares.py`) from the final DEF of closure_1_8 (DEF 2224dca144ba).

This is release 1.8: release 1.7's function at 800 ps with less power at
full load, and the same outline, pins and LEF. The lane's special word and
T index rows are held behind the flags that read them (commit d00659f, the
RTL change after the freeze of 2e6a07a), the clock tree's leaves aim at a
higher slew with every clock net at twice the spacing, and the repair on
the routed wires stops at the margin that the timer comparison gives.
Figures below come from the record run closure_1_8 (`make signoff
SIGNOFF_FLAGS=--record` at commit 88c9926) and the release run release_1_8
(`make signoff SIGNOFF_FLAGS=--release`, `make handoff`, `make
handoff-readback`, `make handoff-drop-in` on a clean checkout of commit
7a8e995 with an empty HOME, 18.4 minutes), which rebuilt the same layout
byte for byte (GDS 3595ec20f994); the runs are in `runs/release_1_8.rst`.

## Targets and results

Setup at SS (0.63 V, 100 C), hold at FF, both with 5% OCV; 25 ps setup and
8 ps hold uncertainty. Power is the idle-power check's, at SS with the
workload's activity on the routed layout; the SRAM figures are estimates
from typical-only views.

| figure | release 1.7 | target of release 1.8 | release 1.8 | from |
|---|---|---|---|---|
| standard cells at full load | 20.103 mW | at most 18.0 mW | 17.387 mW (tree 3.913, registers 8.176, logic 4.953, gates 0.346) | `make checks` |
| block at full load, SRAM estimates | 23.854 mW | at most 21.8 mW | 21.137 mW | `make checks` |
| sign-off's power figure (TT) | 44.922 mW | reported | 41.534 mW | sign-off `power` |
| idle, standard cells / block | 0.857 mW / 1.888 mW | at most 1.00 mW and 15% / 2.5 mW; no edge at an SRAM or spare | 0.764 mW (4.4%) / 1.795 mW; no edge; free root 0.620 to 0.534 mW | `make checks` |
| sign-off | SIGNOFF PASS at 800 ps | SIGNOFF PASS under the release bars, no new exception | SIGNOFF PASS under the release bars, 29 checks, record 21 of 21, exceptions only rst_n's (release_1_8) | sign-off |
| setup at SS / hold at FF | +44.0 / +13.3 ps | at least +15 / +10 ps | +19.8 / +11.7 ps | sign-off |
| gate enables | +70.2 ps worst | every gate at least +15 ps at SS | group +236.0, lane +340.5, SRAM +227.1, count +40.7, other inferred (88 new among them) +19.8 ps | `make check-gate-timing` |
| mean register clock arrival; arcs at the stream and tc_* pins | release 1.7's views | within 5 ps at FF, 10 ps at SS | mean +0.8 / -0.1 ps; latest insertion +5.5 / +10.1 ps; pin arcs miss (see Status) | `make handoff-drop-in` |
| further seeds | +32.6, +47.7 ps | setup at least 0, spread within 80 ps, each with its power | seed 2: +23.4 ps, spread 25.4 ps, 18.089 mW; seed 3: +24.2 ps, spread 26.8 ps, 18.072 mW, fails sign-off's port window (44.0 ps, see Status) | `make seed` |
| lane stage spread | 27.8 ps | at most 50 ps, each lane's own with its cause | 14.8 ps over four lanes; lanes 76.9, 21.8, 66.7, 35.6 ps, causes in `runs/release_1_8.rst` | `make checks` |
| port registers from the mean | 23.2 ps | within 40 ps at every corner; every stream port holds in the read-back top | sign-off 29.7 ps at SS; every stream port holds at FF, out_data +2.5 ps | sign-off `clocks`, `make handoff-readback` |
| functional standard-cell area | 6,911.0 um2 | at most release 1.7's | 6,856.0 um2 | `make check-spares` |
| SLVT share, added leakage at SS | 0.10%, 0.030 mW | at most 10%, 0.14 mW | 0.20%, 0.029 mW routed (0.035 mW after placement repair) | `make check-vt` |
| flops behind clock gates | 99.46% | at least 99% | 99.46% (9,646 of 9,698) | `make checks` |
| hold buffers: total, scan, in_data | 370, 116, 174 | at most 500, 150, 200 | 398, 116, 160 | `make check-hold-buffers` |
| spares | 50 groups, 1.65%, 19.71 um | same lattice and groups, registers within 20 um | 50 whole groups, 1.66%, 19.55 um | `make check-spares` |
| static IR drop | 1.83% VDD, 2.25% VSS | at most 3% per rail | 1.45% VDD, 2.31% VSS, peak at the clock root buffer (estimate) | sign-off `ir` |
| tile time / factor load | 7,210 / 8,358 cycles | unchanged; every case bit-exact | 7,210 / 8,358; every locked case on the RTL and both netlists | sign-off `bench`, `gatesim` |
| outline, pins, LEF | release 1.7's | unchanged; LEF equal to release 1.7's | 161.838 x 161.73 um, same pins and shapes; LEF COMPARE PASS | `make handoff-lef-compare` |
| scan | 16 chains of 606 or 607 | within one flop, shift simulated | 16 chains of 606 or 607, 10 lockup latches, shift simulated | `make checks` |
| coverage, mutants | 99.4/99.0%; 27 of 30, 17 of 20 | sign-off's bars; survivors get better tests | 99.5/99.0%; 26 of 30, 17 of 20; new survivor 17 proved harmless | sign-off, `make prove-survivors` |
| netlist against the RTL | equal | equal | EQUIVALENT (routed netlist with spares) | `make equiv-final` |

## Status

Release 1.8 signs off at 800 ps: closure_1_8, and release_1_8 under the
release bars with every own check, EQUIVALENT, PORTS AGREE, LEF COMPARE
PASS against release 1.7 and READBACK PASS; `make handoff-drop-in` fails
at the pins (below).
`tb/pending` held the lock's row `trsm_tile:*` while the work went on and
was dropped at the release commit; there is no `signoff/pending`.

Closed in release 1.8:

- Held rows: 896 special word flops and 96 index flops capture only when
  read; registers 9.840 to 8.176 mW. A directed lane case and a two-step
  lane proof against release 1.2 check the function (P5).
- Clock tree: leaves at 45 ps at SS (limit 65; sign-off 43.1 ps at TT),
  859 cells at 3.913 mW against 954 at 4.763 mW, no gate moved (P3); the
  mean arrival moves by under 1 ps (P1).
- Repair: on the first routed layout the flow read bank paths up to 1.4 ps
  above sign-off and the rest 2.1 ps or more below; repair and recovery
  stop at 18 ps on the flow's timer, and a threshold swap keeps its wires
  (P4). The idle bar is absolute (P2). Findings P1 to P5 have their tests in
  `doc/design_review.rst`.

Open, and weaknesses:

- Drop-in at the pins: the hand-off arcs of the stream and tc_* pins move by
  more than 5 ps at FF against release 1.7's: in_data needs 10 ps more setup
  and 11 ps less hold at the median, out_data leaves 5.1 ps earlier at the
  median and up to 19.6 ps earlier at FF. The latest insertion path of clk
  misses by 0.5 ps at FF and 0.1 ps at SS. The chip must time its ports
  again with release 1.8's views; its tree needs no change for the mean.
- Seed 3 fails sign-off's port-register window: 112 of 529 registers lead
  the mean by up to 44.0 ps at SS. The tree stage sets the port feeds on a
  placement estimate that reads SS leads about 23 ps below the routed ones;
  seed 2, which missed in release 1.7, now passes (36.4 ps), as does the
  release layout (29.7 ps). The seeds' trees are 10 and 38 ps later at
  sign-off than the release layout's.
- Each lane's own spread reaches 76.9 ps (lane 0): with the repair at 18 ps,
  stage 8 keeps its slack.
- The count registers share the port registers' early feed and are not
  judged by the window; thin output hold in the read-back top (out_data
  +2.5 ps at FF); the VSS drop peaks at the clock root buffer; spare flops
  unclocked in the flow's timer; typical-only SRAM views; lockup latches as
  wires in the proofs; one enable register for an SRAM pair's two gates,
  48 um from the check gate.
- The lane's datapath rows are read in 89.5% of the cycles and stay clocked
  on every cycle; holding them on pass slots was not tried.

## Commands

| command | what it does |
|---|---|
| `make test` | the test command: model tests, unit benches, the long lane run, the lane proofs against releases 1.2 and 1.7, the STATUS exclusion proof, sign-off's function checks (lock, design, bench, coverage, mutants), the four-lane bench over every run with the tile time, the two-lane run, the four-state reset check, the idle-clocking benches, the probes, the count tests (unit and read benches, idle cases, 19 mutants) |
| `make faults` | feeds each own check a damaged input, which it must fail (CI runs it on the placed layout) |
| `make place`, `make gds` | the flow to placement, or through routing, two ECO rounds and the final database to GDS, under `build/flow/` |
| `make signoff` | builds the layout, runs the whole sign-off, the floorplan check, the own checks (`make checks`), the gate-enable and port-register checks, `make equiv-final` and the hold-buffer check |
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

- Release 1.7, commit 8eb2f3e (`runs/release_1_7.rst`): closed at 800 ps with ECO 2 in the source.
- Release 1.6, commit 8b61d0f (`runs/release_1_6.rst`, `runs/eco2.rst`): ECO 2, the STATUS read clears the counts, metal-only on release 1.5.
- Release 1.5, commit 3d53716 (`runs/release_1_5.rst`, `runs/spares.rst`): ECO 1 in the source and 50 spare groups in the base.
- Release 1.4, commit fa0a24e (`runs/release_1_4.rst`, `runs/eco1.rst`): ECO 1, the tile counts, on release 1.3's routed database.
- Release 1.3, commit 8712a79 (`runs/release_1_3.rst`): the lane's register rows rebalanced.
- Release 1.2, commit 7c64038 (`runs/release_1_2.rst`): scan chains by clock branch, input port registers clocked ahead.
- Release 1.1, commit e12ab06 (`runs/release_1_1.rst`): SRAM and upper-tree clocks stopped in the idle state.
- Release 1.0, commit 7d544a0 (`runs/release_1_0.rst`).
