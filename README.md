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
groups marked by `flow/mark_spares.py`) from the final DEF of closure_1_7 (DEF c57d9d3cf000).

This is release 1.7: the layout closed at 800 ps from a source that holds
ECO 2 (the counts of STATUS word 1 cleared by each STATUS read, release
1.6's function). `rtl/`, `model/`, `tb/`, `tests/` and `design.json` are
release 1.6's patched copy byte for byte (commit c9ad903, the RTL change
after the freeze of 2e6a07a). Figures below come from the record run
closure_1_7 (`make signoff SIGNOFF_FLAGS=--record` at commit cd1d8e2) and
the release run release_1_7 (`make signoff SIGNOFF_FLAGS=--release`, `make
handoff`, `make handoff-readback` on a clean checkout of commit f501129
with an empty HOME, 18.2 minutes), which rebuilt the same layout byte for
byte (GDS 1cbf83c3e187) and passed every step (`runs/release_1_7.rst`).

## Targets and results

Setup at SS (0.63 V, 100 C), hold at FF, both with 5% OCV; 25 ps setup and
8 ps hold uncertainty. Estimates rest on the typical-only SRAM views.

| figure | release 1.6 (833 ps) | target of release 1.7 | release 1.7 (800 ps) | from |
|---|---|---|---|---|
| sign-off | SIGNOFF PASS at 833 ps | SIGNOFF PASS at 800 ps under the release bars, no new timing exception | SIGNOFF PASS under the release bars, 29 checks (5 not applicable), record 21 of 21, exceptions only rst_n's (release_1_7) | sign-off |
| setup at SS / hold at FF | +43.2 / +12.1 ps | at least +15 / +10 ps at 800 ps | +44.0 / +13.3 ps, func and shift (closure_1_7) | sign-off |
| gate enables | +43.6 ps | every group, lane, SRAM and count gate at least +15 ps at SS | group +323.1, lane +339.3, SRAM +251.4, count +70.2, other inferred gates +72.4 ps (closure_1_7) | `make check-gate-timing` |
| further placement seeds | one seed | two more, timed by sign-off: setup at least 0, four-lane spread within 80 ps | seed 2: +32.6 ps, spread 33.5 ps; seed 3: +47.7 ps, spread 27.0 ps; seed 2 fails sign-off's port-register window (46.1 ps, see Status) | `make seed` (seed2_c, seed3_c) |
| lane stage spread | 35.9 ps | at most 50 ps, each lane's own with its cause | 27.8 ps over four lanes; lanes 26.0, 30.0, 31.8, 30.7 ps (`runs/release_1_7.rst`) | `make checks` |
| port registers from the mean | within 41.65 ps | within 40 ps at every corner; every stream port holds at FF in the read-back top | sign-off 23.2 ps at SS (529 registers); own check 23.2 ps; every stream port holds in the test top at FF, out_data +5.8 ps (release_1_7) | sign-off `clocks`, `make check-port-timing`, `make handoff-readback` |
| SLVT share, leakage | 0.21% | at most 10% and about 0.25 mW added at SS | 0.10%; 0.030 mW added after routed repair, 0.035 mW after placement repair | `make check-vt` |
| idle, standard cells / block | 3.8% / 1.766 mW | at most 5% / 2.5 mW; no edge at an SRAM, spare flop or latch | 4.3% / 1.888 mW (estimate); no edge | `make checks` |
| full load, cells and SRAMs | 22.751 mW | at most 26.0 mW (estimate) | 23.854 mW (estimate) | `make checks` |
| functional standard-cell area | 6,839.8 um2 | at most 5% above | 6,911.0 um2 (+1.0%) | `make check-spares` |
| flops behind clock gates | 99.46% | at least 99% | 99.46% (9,646 of 9,698) | `make checks` |
| hold buffers: total, scan, in_data | 330, 96, 160 | at most 500, 150, 200 | 370, 116, 174 | `make check-hold-buffers` |
| spares | 50 groups, 1.66%, 19.44 um | same lattice and groups, registers within 20 um | 50 whole groups, 1.65%, 19.71 um | `make check-spares` |
| scan | 16 chains of 606 or 607 | 16 chains within one flop, shift simulated | 16 chains of 606 or 607, 10 lockup latches, shift simulated | `make checks` |
| static IR drop | 1.66% VDD, 2.13% VSS | at most 3% per rail | 1.83% VDD, 2.25% VSS, peak at the clock root buffer (estimate) | sign-off `ir` |
| tile time / factor load | 7,210 / 8,358 cycles | at most 7,600; every locked case bit-exact | 7,210 / 8,358; 24 cases in 12 runs, both netlists | sign-off `bench`, `gatesim` |
| outline, pins, LEF | release 1.0's | unchanged; LEF size and pins equal to release 1.6's | 161.838 x 161.73 um, 363 pins with the same shapes; LEF COMPARE PASS (release_1_7) | `make handoff-lef-compare` |
| netlist against the RTL | equal | equal | EQUIVALENT (routed netlist with spares); sign-off `equiv`, `rtl` | `make equiv-final` |
| coverage, mutants | 99.4/99.0%; 27 of 30, 17 of 20 | 90%; 85%, 70% | 99.4/99.0%; 27 of 30, 17 of 20; count mutants 19 of 19 | sign-off, `make test-counts-mutants` |
| size | 40,097 placed | about 48,000 cells | 40,659 placed with the spares, 35,523 synthesised | sign-off |

## Status

Release 1.7 signs off at 800 ps: closure_1_7, and release_1_7 under the
release bars with every own check, EQUIVALENT, PORTS AGREE, LEF COMPARE
PASS and READBACK PASS (`runs/release_1_7.rst`). `tb/pending` held the lock's row
`trsm_tile:*` while the work went on and was dropped at the release commit;
there is no `signoff/pending`.

Closed in release 1.7:

- ECO 2 in the source (commit c9ad903). The exclusion proof moved to
  `tests/formal/status_clear` (`make prove-status-clear`, in `make test`;
  its fault in `make faults`), the read unit bench and two faults to
  `tests/counts/`. `eco/eco2/` and `signoff/trsm_tile_eco2.toml` left the
  tree; release 1.6's commit keeps them.
- Re-closure at 800 ps with no RTL change beyond the fold and no new
  exception. Synthesis, placement, tree, routing and a two-round ECO work to
  800 ps; the repair kept SLVT out, and the threshold recovery returns
  cells with slack to RVT. Gate enables are a class with a 15 ps floor
  (O1); each group, lane and SRAM gate's enable register sits beside its
  gate before the tree. O2 was not taken: 16 chains are restitched
  balanced. Findings O1 to O4 have their tests (`doc/design_review.rst`).
- The two timers: on the first routed layout at 800 ps (a800) the flow
  read setup 2.0 to 13.7 ps below sign-off on the 200 worst endpoints,
  mostly in the extraction, and hold up to 5.4 ps above it, on port and
  scan paths. The setup margin stays 40 ps; hold is repaired to 14 ps
  (`runs/release_1_7.rst`).
- Port registers: the window is judged on the registers that take a
  port's data; each port feed is moved down only where its registers stay
  inside the window.

Open, and weaknesses:

- Seed 2 fails sign-off's port-register window: 16 of 529 registers lead
  the mean by up to 46.1 ps at SS (seed2_c). The tree stage places the port
  feeds on a placement estimate that reads SS leads 25 to 45 ps below the
  routed ones; release layout and seed 3 pass.
- The tile counts' 32 registers share the port registers' early feed and
  lead the mean by up to 42.7 ps at SS (closure_1_7). They take no port
  data, so the window does not judge them; taking their gates off the feed
  cost the out_ready enable path about 20 ps of setup (flow_e).
- Hold at the ports stays thin in the read-back top: out_data +5.8 ps at
  FF (release_1_7). The VSS drop peaks at the clock root buffer (2.25%).
- idle_valid_config no longer tells counts clocked from the output group
  (the STATUS read of its opening clears them first, since the fold); the
  new case idle_config_unread does, and the count fault's runs leave
  idle_valid_config out. CI on f501129 had passed two count faults for the
  wrong reasons (a patch that no longer applied, a bench built without the
  design); bf73707 mends both.
- The flow reads the spare gates' tied-low enables as constants, so spare
  flops and latches are unclocked in its timer; sign-off times them.
- The SRAM timing and power views are typical only; lockup latches are
  wires in the equivalence proofs; the sign-off mutant draw leaves the
  survivors of earlier releases (`tests/probes/README.rst`).
- An SRAM pair's two gates share one enable register, which sits beside
  the data gate, about 48 um from the check gate.

## Commands

| command | what it does |
|---|---|
| `make test` | the test command: model tests, unit benches, the long lane run, the lane proof against release 1.2, the STATUS exclusion proof, sign-off's function checks (lock, design, bench, coverage, mutants), the four-lane bench over every run with the tile time, the two-lane run, the four-state reset check, the idle-clocking benches, the probes, the count tests (unit and read benches, idle cases, 19 mutants) |
| `make faults` | feeds each own check a damaged input, which it must fail (CI runs it on the placed layout) |
| `make place`, `make gds` | the flow to placement, or through routing, two ECO rounds and the final database to GDS, under `build/flow/` |
| `make signoff` | builds the layout, runs the whole sign-off, the floorplan check, the own checks (`make checks`), the gate-enable and port-register checks, `make equiv-final` and the hold-buffer check |
| `make check-timer-compare` | after a sign-off run: the flow's timer against sign-off's on the 200 worst setup and hold endpoints |
| `make seed SEED=N` | the layout with placement seed N in `build/seed_N`, timed by sign-off's timing group and the lane check |
| `make handoff`, `make handoff-readback` | after `make signoff`: GDS, LEF, Liberty at SS and FF (a session each), netlist, SPEF, SDC by mode and corner, stage, idle-power and spare reports, the LEF compared with release 1.6's, and the views read back in a test top |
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

- Release 1.6, commit 8b61d0f (`runs/release_1_6.rst`, `runs/eco2.rst`): ECO 2, the STATUS read clears the counts, metal-only on release 1.5.
- Release 1.5, commit 3d53716 (`runs/release_1_5.rst`, `runs/spares.rst`): ECO 1 in the source and 50 spare groups in the base.
- Release 1.4, commit fa0a24e (`runs/release_1_4.rst`, `runs/eco1.rst`): ECO 1, the tile counts, on release 1.3's routed database.
- Release 1.3, commit 8712a79 (`runs/release_1_3.rst`): the lane's register rows rebalanced.
- Release 1.2, commit 7c64038 (`runs/release_1_2.rst`): scan chains by clock branch, input port registers clocked ahead.
- Release 1.1, commit e12ab06 (`runs/release_1_1.rst`): SRAM and upper-tree clocks stopped in the idle state.
- Release 1.0, commit 7d544a0 (`runs/release_1_0.rst`).
