# Charmeuse-TRSM

Charmeuse-TRSM is the FP32 blocked triangular-solve engine of one tile of an
HPC linear-algebra accelerator. It holds a lower or upper triangular factor
of up to 56 x 56 in 8 x 8 blocks, inverts the diagonal blocks when the factor
loads, and applies it to 56 x 16 right-hand-side tiles by blocked forward or
back substitution on four FP32 multiply-add lanes. Every stored word carries
a (39,32) SEC-DED check. The block is one flat ASAP7 hard macro, level and top
`trsm_tile`, clocked at 1.2 GHz (833 ps) with eight SRAM macros.

![trsm_tile after routing](doc/trsm_tile_routed.png)

The picture is release 1.4's ECO layout, drawn from its final DEF by
`flow/picture.tcl`.

This is release 1.5 of trsm_tile, under way: ECO 1 in the source, and spare
cells in the base. The patches of release 1.4 (ECO 1, STATUS word 1 with two
tile counts) are applied to `rtl/`, `tb/`, `model/`, `tests/` and
`design.json`, and the count logic goes through synthesis, placement, the
tree builder and the stitch like every other register. The table below
still gives release 1.4's results (run `release_1_4`, `runs/release_1_4.rst`)
until release 1.5's run replaces them.

Earlier releases, each a commit that builds as it stands:

- Release 1.4, commit fa0a24e (`runs/release_1_4.rst`, `runs/eco1.rst`):
  ECO 1 on release 1.3's routed database. Its `eco/eco1/` holds the patches,
  cases and ECO script, and its `make signoff` builds release 1.3 and the ECO
  layout and signs off both (`trsm_tile` and `trsm_tile-eco1`).
- Release 1.3, commit 8712a79 (`runs/release_1_3.rst`): the lane's register
  rows moved so that every stage holds about the same logic. Its layout is
  the start of ECO 1 and is rebuilt and signed off again by `make signoff`.
- Release 1.2, commit 7c64038 (`runs/release_1_2.rst`): scan chains stitched
  by clock branch, and the input port registers clocked ahead of the mean.
- Release 1.1, commit e12ab06 (`runs/release_1_1.rst`): the SRAM clocks and
  the upper clock tree stop in the idle state.
- Release 1.0, commit 7d544a0 (`runs/release_1_0.rst`).

Releases 1.2, 1.1 and 1.0 were last rebuilt for releases 1.3, 1.2 and 1.1.

## Targets and results

Setup is at SS (0.63 V, 100 C) with 5% OCV and 25 ps uncertainty, hold at FF
with 8 ps. Figures marked as estimates rest on the typical-only SRAM views.
Results are those of the ECO layout; release 1.3's follow in parentheses
where they differ.

| target | limit | result | from |
|---|---|---|---|
| sign-off verdict | SIGNOFF PASS for trsm_tile and trsm_tile-eco1 | SIGNOFF PASS for both (29 and 30 checks), release bars | sign-off |
| start cells moved, removed (release 1.4) | 0, 0 | 0, 0 | sign-off `frozen` of trsm_tile-eco1 |
| cells added (release 1.4) | at most 600 | 314 (32 flops, 2 gates, 211 logic, 16 lockup latches, 53 hold buffers) | sign-off, `runs/eco1.rst` |
| nets rerouted (release 1.4) | at most 1,000 | 477 | sign-off |
| ECO netlist against the patched RTL | equal | equal (equiv and rtl; the equivalence checker) | sign-off, `make eco1-equiv` |
| clock | 833 ps (1.2 GHz); at least +40 ps | setup slack +45.4 ps (+45.3), TNS 0 | sign-off, func and shift |
| hold | met at SS and FF; at least +10 ps | +12.5 ps at FF (+11.5) | sign-off |
| tile time, four lanes | at most 7,600 cycles | 7,210 cycles | bench workload run, `tile_cycles` |
| tile time, two lanes | at most 15,200 cycles | 14,402 cycles (release 1.3 RTL) | `make sim-lanes2`, workload |
| results against the model | bit-exact | every beat and flag of 18 cases, word 1 on every STATUS beat | bench of the patched copy, 12 runs |
| counts in the idle state | counted and cleared | pass; counts on the output group's clock fail | `make test-eco1-idle`, `test-eco1-idle-fault` |
| count saturation | holds at 65,535 | pass, 525,049 checks | `make test-eco1-units` |
| lane loop | at most 8 cycles | 8 stages in every lane | `make eco1-checks` (stage report), lane assertion |
| lane stage balance | within 83.3 ps of the worst stage; at most 50 ps | 45.6 ps over the four lanes (45.7) | `make eco1-checks`, routed with SPEF |
| idle power, standard cells | at most 5% of their full load | 3.8% (0.704 mW) (3.7%) | `make eco1-checks`, routed |
| SRAM clock pins, idle window | no edge | no edge | `make eco1-checks` (idle power, clock edges) |
| idle power of the block | at most 2.5 mW | 1.735 mW (estimate) (1.729) | `make eco1-checks`, routed |
| SRAM edges in scan shift | none | none | `make eco1-checks` |
| full load, standard cells and SRAMs | no higher than 47.3 mW | 22.321 mW (estimate) (22.309) | `make eco1-checks`, routed |
| flops behind clock gates | at least 90%; at least 99% | 99.5% | `make eco1-checks` |
| SLVT share | at most 28% of cells | 0.24% (0.23%) | `make eco1-checks` |
| outline | aspect at most 1.2, 53% start, die at most 26,200 um2 | 1.00, 53.0%, 26,174 um2 (161.838 x 161.73 um) | floorplan check, sign-off goal |
| static IR drop | at most 3% per rail | 1.78% VDD, 2.12% VSS | sign-off (estimate) |
| layers | M1-M7 signal, M8-M9 power | M2-M7 signal, M8-M9 power | sign-off, floorplan check |
| port budgets | 300 ps streams, 290 ps tc_* | met | sign-off `sdc` and `slack` |
| scan | 16 chains, every new flop scanned | 16 chains of 606 or 607 flops with 26 lockup latches, shift simulated (604 or 605, 10) | `make eco1-checks` |
| hold buffers | at most 500, 150 on scan inputs, 200 on in_data | 373, 102, 188 (320, 102, 173) | `make check-hold-buffers` on the ECO layout |
| standard-cell area | at most 1% above release 1.3 (6,791.4 um2) | 6,829.1 um2 (+0.55%) | sign-off |
| port registers from the mean | within 41.65 ps at every corner | at most 34.7 ps (sign-off); input port registers 7.6 to 18.5 ps ahead at FF, 17.5 to 34.7 at SS | sign-off `clocks`, `make check-port-timing` |
| stream ports in a test top | hold met at FF | out_data 2.4 ps, the thinnest (1.7 ps) | `make handoff-readback` |
| hand-off LEF (release 1.4) | outline and pins of release 1.3 | same size and 363 pins; 6 more SLVT implant obstructions | `make handoff-lef-compare` |
| timing exceptions | none beyond rst_n | none beyond rst_n | sign-off `exceptions` |
| coverage | 90% lines and branches | 99.4% lines, 99.0% branches | sign-off |
| mutants | 26 of 30, 14 of 20 control | 27 of 30, 17 of 20; 16 of 16 of the count logic | sign-off, `make test-eco1-mutants` |
| size | about 48,000 cells | 39,141 placed, 35,311 synthesised (38,827, 35,280) | sign-off |
| macro area | at least 7,022 um2 | 7,022.4 um2 | sign-off goal |
| DRC, LVS | clean | 0 markers, clean | sign-off |

The idle and full-load figures are at SS on the routed layout, with the
workload's windows, which are those of release 1.0 (the bench and its cases
did not change).

## Status

Release 1.4 signs off: the release run gave SIGNOFF PASS for release 1.3's
rebuilt layout (trsm_tile) and for the ECO layout (trsm_tile-eco1), in both
modes and at every corner, and the project's own checks pass on both
layouts. No item is open, so there is no `signoff/pending` and no
`tb/pending`.

RTL freeze: the RTL in `rtl/` is frozen again at the commit that folds ECO
1 into the source (release 1.5). That commit is the RTL change after the
freeze of 59b0204 (release 1.3); its reason is release 1.4's function in the
new base. `rtl/`, `tb/`, `model/`, `tests/` and `design.json` then equal
release 1.4's patched copy (`make eco1-src` at fa0a24e) byte for byte. The
outline stays that of release 1.0, a core of 159.678 x 159.57 um (25,480
um2), with the same macro placement and pin plan.

Closed in release 1.4 (`runs/eco1.rst`, `runs/release_1_4.rst`):

- STATUS word 1 carries the corrected-tile count (bits 15:0) and the
  error-completion count (bits 31:16), cleared by reset and a valid CONFIG,
  saturating at 65,535, and covering exactly what the beat's union covers.
  The counts run on the free clock behind the two gates that synthesis
  infers for their enables (review finding L1). Word 1 is held in the
  STATUS beat's existing register, which release 1.3 loaded with zero, so
  the ECO adds 32 flops, not the 64 of the plan (finding L4).
- The ECO script (`eco/eco1/eco.tcl`) adds the patched synthesis's new
  cells to release 1.3's routed database by query, moves and removes no
  start cell, splices two new flops and a lockup latch in at the scan-in
  end of every chain, repairs and routes its own nets in two rounds and
  fills afresh. Sign-off's frozen items hold ports, placement, pins, pin
  order, outline and clock tree, with the new flops, gates and latches
  excepted by name.
- The copy's bench and model check word 1 on every STATUS beat, with five
  new cases; the idle cases fail on counts clocked from the output group;
  a unit bench takes both counts past 65,535; 16 mutants of the count
  logic are all caught (`doc/verification.rst`).
- Review findings L1 to L4 have their tests or runs (`doc/design_review.rst`).

Closed in release 1.3 (`runs/lane_rebalance.rst`, `runs/release_1_3.rst`):

- The lane's low sum covers 16 places in place of 24, the trailing-zero
  count moves from stage 6 to stage 7, and stage 7 shifts by multiples of 16
  while stage 8 shifts by 0 to 15 places. Stages 1 to 3 are unchanged, the
  loop stays eight stages, and the rows grow by 13 flops a lane. The stage
  spread is 45.7 ps on the adopted layout (74.2 ps in release 1.2) and 27.1,
  69.2 and 77.4 ps on seeds 2 to 4 (100.7, 39.2, 86.8). The specification
  derives each stage from the new cuts (section "Lane pipeline").
- The lane is proved equal to the release 1.2 lane with the loop opened at
  the registers both keep (`make prove-lane`), and the lane bench runs 24
  directed corner cases and a long random run (`make test-lane-long`). A
  lane that loses the alignment sticky fails both (`make faults`).
- The ECO stage moves an ungated port register that the tree builder left
  far from the mean to a nearer leaf; it moved four on the adopted layout,
  where sign-off had found tc_error 42.2 ps late against 41.65 ps.
- Setup +45.3 ps (+41.6), hold +11.5 ps (+12.0), 320 hold buffers (313),
  6,791.4 um2 (+0.3%), 38,827 placed cells; tile and factor load times and
  every bench result unchanged.
- Review findings K1 to K4 have their tests or runs (`doc/design_review.rst`).

Closed in release 1.2 (`runs/scan_order.rst`, `runs/release_1_2.rst`): scan
chains stitched by clock branch with lockup latches at the ten branch
crossings, the input port registers' gates on a short branch ahead of the
mean, hold buffers by cause, port timing and the read-back of every stream
port. Closed in release 1.1 (`runs/idle_clocking.rst`): SRAM gates and five
group gates that stop the SRAMs and the upper tree in the idle state, SRAM
contents kept across a shift, answers to every survivor of the mutant run.
Closed in release 1.0: the SRAM clock schedule and the hold repair
(`runs/hold_schedule.rst`), and the per-lane broadcast registers
(`runs/broadcast_fanout.rst`).

Known weaknesses, left open:

- The chains hold 606 or 607 flops, not the 608 or 609 of the plan, since
  ECO 1 adds 32 flops (finding L4). The 32 tie cells that held word 1 at
  zero stay in the layout without a load, since the ECO removes no start
  cell.
- The new gates load `port_clock_3`, the clock net of some input port
  registers, and made those registers a little later: the ECO put 15 hold
  buffers on in_data paths (188 against the target of 200).
- The counts' incrementer is a ripple chain of 13 OR gates, as synthesis of
  the patched RTL built it (setup +52.3 ps into the top count bit on the
  flow's timer); the worst new path runs from out_ready to a new gate's
  enable (+49.7 ps).
- The gates drive their registers with no tree below them, so they are the
  five-drive gate, in place of the one-drive gate and leaf buffer of the
  rest of the design.
- Stage 2, whose logic did not change, is now the worst stage (736.5 ps, and
  750.8 and 747.5 ps on seeds 3 and 4), and sets the spreads of 69.2 and
  77.4 ps there: resynthesis sized it slower. Each lane's own spread is not
  judged; lane 0's is 149.1 ps, from a stage 8 sized small where it has
  slack.
- Hold is thin: +12.5 ps at FF on the ECO layout (+11.5 ps on release
  1.3's) against a repair margin of 10 ps. In release 1.3, seed 2 gave
  setup +37.3 ps, under the release's 40 ps, and seeds 2 and 4 put 330 and
  310 hold buffers on in_data (173 on the adopted layout, target 200).
- The flow's own timer reads the clock detours of ungated port registers
  about 30 ps later than sign-off does, so the ECO's move of a port
  register uses its offsets only to rank leaves, with a gain of 15 ps.
- The lane proof runs in Yosys and ABC, because the equivalence checker
  gave no answer on lanes with moved rows (`tools/README.rst`).
- The idle figures still include the clocked feed buffers of the port
  registers' and SRAM gates. IR drop rose to 1.78% on VDD and 2.12% on VSS
  (1.59% and 2.06%); the VSS peak lies at the clock root buffer. Its cause
  was not traced.
- The equivalence proof in CI sees the lockup latches as wires, because the
  checker gave no answer with them; their timing rests on sign-off's shift
  mode only.
- With the router's registers abutting and no wire, out_data keeps the
  least hold at FF in the hand-off test top (2.4 ps in release 1.4, 1.7 ps
  in release 1.3, 4.3 ps in release 1.2). The block's setup from out_ready
  at SS fell from 68.9 to 53.0 ps in release 1.4, since the count logic
  reads out_ready.
- The SRAM timing and power views are typical only, so their 10% derate and
  every figure that rests on them are estimates.
- The SRAMs are clocked ahead of the registers, so the timing model's
  shortest clock path ends at an SRAM pin (`doc/integration.rst`).
- The sign-off command's mutant draw leaves the same six survivors as in
  release 1.2 (27 of 30, 17 of 20 control), for trsm_tile-eco1 too, and
  none of its draw lies in the count logic, which the own count mutants
  cover. Four survivors are caught by own probes (`make probe-survivors`
  and, on the patched copy, `make test-eco1-probes`, both in `make test`),
  and two change no output and are proved so (`make prove-survivors`,
  outside CI; it passed on the release 1.3 RTL and, as `make
  prove-eco1-survivors`, on the patched copy). See
  `tests/probes/README.rst`.

## Using the repository

| command | what it does |
|---|---|
| `make test` | the test command: model tests, unit benches with the lane's directed cases, the long lane run, the lane proof against release 1.2, the sign-off command's function checks (lock, design, bench, coverage, mutants), the two-lane run, the four-state reset check, the idle-clocking benches, the probe cases and the probes against the sign-off mutant survivors, and the tile counts' tests (`make test-counts`: unit bench past 65,535, each idle case alone, 16 count mutants) |
| `make place` | synthesis, floorplan, scan, power grid and placement with timing repair |
| `make ci-flow equiv` | the flow through global placement and the equivalence proof of its netlist, as CI runs them |
| `make check-floorplan early PLACED=5_scan_stitch` | the floorplan and scan check, and the sign-off command's early constraint check |
| `make checks` | the project's own target checks (lane stages, gated flops, SLVT share, idle power, scan shift, idle and shift clock edges, SRAM contents across a shift); writes the stage and idle-power reports |
| `make check-gate-timing` | after `make signoff`: the enable slack of every group, lane and SRAM gate and the SRAM inputs' hold, from the sign-off timing tables |
| `make check-hold-buffers`, `make check-port-timing` | after `make signoff` (which runs them): the hold buffers by cause against the release's targets, and the input port registers' lead and slack from the sign-off timing tables |
| `make handoff-readback` | after `make handoff`: the timing models in a test top with a flop on every stream pin |
| `make faults` | feeds each own check a damaged design, which it must fail |
| `make signoff` | rebuilds the design to GDS, runs its whole sign-off and the own checks |
| `make handoff` | after `make signoff`: GDS, LEF, Liberty at SS and FF, netlist, SPEF, standalone SDC for each mode and corner, the reports and a manifest under `build/flow/handoff/`, and the LEF compared with release 1.4's (`make handoff-lef-compare`, reference `runs/release_1_4/trsm_tile.lef`) |

The project needs the sign-off command `signoff` (read `signoff help`), which
judges the design from `signoff/trsm_tile.toml` against the locked limits in `signoff/trsm_tile.limits.toml`. Only its SIGNOFF PASS counts as signed off.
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
