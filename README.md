# Charmeuse-TRSM

Charmeuse-TRSM is the FP32 blocked triangular-solve engine of one tile of an
HPC linear-algebra accelerator. It holds a lower or upper triangular factor
of up to 56 x 56 in 8 x 8 blocks, inverts the diagonal blocks when the factor
loads, and applies it to 56 x 16 right-hand-side tiles by blocked forward or
back substitution on four FP32 multiply-add lanes. Every stored word carries
a (39,32) SEC-DED check. The block is one flat ASAP7 hard macro, level and top
`trsm_tile`, clocked at 1.2 GHz (833 ps) with eight SRAM macros.

![trsm_tile after routing](doc/trsm_tile_routed.png)

The picture is drawn from the ECO layout's final DEF (DEF 7e6c3b45d95e, the
layout of eco2_record2 and release_1_6) by `flow/picture.tcl`, with the 50
spare groups marked by white squares (`flow/mark_spares.py`).

This is release 1.6 of trsm_tile: ECO 2, the counts of STATUS word 1
cleared by the STATUS read, as a metal-only change on release 1.5. Both
counts return to zero at each STATUS beat's snapshot, so a beat carries the
events since the previous one (`doc/interface.rst`, section "STATUS"). The
RTL, model, bench and case changes are patches in `eco/eco2/`, which `make
eco2-src` applies to a copy under `build/`; `rtl/`, `tb/`, `tests/`,
`model/`, the flow scripts, constraints and `signoff/trsm_tile.toml` stay
those of release 1.5. The ECO rewires five spare cells of two groups on
metal below M6 (`runs/eco2.rst`). `make signoff` rebuilds release 1.5 byte
for byte (GDS 6f7368b05694), signs it off, applies ECO 2 and signs the ECO
layout off with its own configuration, `signoff/trsm_tile_eco2.toml`. The
figures below come from the ECO layout (GDS 5a6aada1953b, DEF 7e6c3b45d95e)
and its run eco2_record2 (`make eco2-signoff SIGNOFF_FLAGS=--record`, then
`make handoff` and `make handoff-readback`, `runs/release_1_6.rst`). The
release run release_1_6 (`make signoff SIGNOFF_FLAGS=--release`, `make
handoff` and `make handoff-readback` on a clean checkout of commit 9b1cc1c
with an empty HOME, 33.7 minutes) rebuilt both layouts byte for byte and
passed every step: SIGNOFF PASS for trsm_tile and for trsm_tile-eco2 under
the release bars, record 21 of 21 for each.

Earlier releases, each a commit that builds as it stands:

- Release 1.5, commit 3d53716 (`runs/release_1_5.rst`, `runs/spares.rst`):
  ECO 1 in the source and 50 groups of spare cells in the base; its layout
  is the start of ECO 2.

- Release 1.4, commit fa0a24e (`runs/release_1_4.rst`, `runs/eco1.rst`):
  ECO 1 on release 1.3's routed database. Its `eco/eco1/` holds the patches,
  cases and ECO script, and its `make signoff` builds release 1.3 and the ECO
  layout and signs off both (`trsm_tile` and `trsm_tile-eco1`).
- Release 1.3, commit 8712a79 (`runs/release_1_3.rst`): the lane's register
  rows moved so that every stage holds about the same logic.
- Release 1.2, commit 7c64038 (`runs/release_1_2.rst`): scan chains stitched
  by clock branch, and the input port registers clocked ahead of the mean.
- Release 1.1, commit e12ab06 (`runs/release_1_1.rst`): the SRAM clocks and
  the upper clock tree stop in the idle state.
- Release 1.0, commit 7d544a0 (`runs/release_1_0.rst`).

## Targets and results

Setup is at SS (0.63 V, 100 C) with 5% OCV and 25 ps uncertainty, hold at FF
with 8 ps. Figures marked as estimates rest on the typical-only SRAM views.
Release 1.4's figures (its ECO layout) follow in parentheses where they
differ.

| target | limit | result | from |
|---|---|---|---|
| sign-off verdict | SIGNOFF PASS under the release bars, no new timing exception | SIGNOFF PASS, 29 checks (5 not applicable), record 21 of 21 | sign-off |
| clock | 833 ps (1.2 GHz); at least +40 ps | setup slack +43.2 ps (+45.4), TNS 0 | sign-off, func and shift |
| hold | met at SS and FF; at least +10 ps | +12.1 ps at FF (+12.5) | sign-off |
| function | the locked bench and cases | every beat and flag of 18 cases in 12 runs, word 1 on every STATUS beat | sign-off `bench`, `gatesim` on both netlists |
| tile time, four lanes | at most 7,600 cycles | 7,210 cycles; factor load 8,358 | bench workload run |
| tile time, two lanes | at most 15,200 cycles | 14,402 cycles | `make sim-lanes2`, workload |
| counts in the idle state | counted and cleared | pass; counts on the output group's clock fail | `make test-counts-idle`, `test-counts-idle-fault` |
| count saturation | holds at 65,535 | pass, 525,049 checks | `make test-counts-units` |
| lane loop | at most 8 cycles | 8 stages in every lane | `make checks` (stage report), lane assertion |
| lane stage balance | within 83.3 ps of the worst stage; at most 50 ps | 35.9 ps over the four lanes (45.6) | `make checks`, routed with SPEF |
| idle power, standard cells | at most 5% of their full load | 3.8% (0.734 mW) | `make checks`, routed |
| clock pins in the idle window | no edge at an SRAM, spare flop or spare latch | none | `make checks` (idle power, clock edges) |
| idle power of the block | at most 2.5 mW | 1.765 mW (estimate) (1.735) | `make checks`, routed |
| edges in scan shift | none at an SRAM, spare flop or spare latch | none | `make checks` |
| full load, standard cells and SRAMs | no higher than 47.3 mW | 22.751 mW (estimate) (22.321) | `make checks`, routed |
| flops behind clock gates | at least 90%; at least 99% of functional flops | 99.46% (9,646 of 9,698) | `make checks` |
| SLVT share | at most 28% of cells | 0.21% (0.24%) | `make checks` |
| outline | aspect at most 1.2, 53% start, die at most 26,200 um2 | 1.00, 53.0%, 26,174 um2 (161.838 x 161.73 um) | floorplan check, sign-off goal |
| pins | release 1.0's places | the west pins placed at release 1.0's centres | `flow/floorplan.tcl`, `make handoff-lef-compare` |
| static IR drop | at most 3% per rail | 1.66% VDD, 2.13% VSS (1.78%, 2.12%) | sign-off (estimate) |
| layers | M1-M7 signal, M8-M9 power | M2-M7 signal, M8-M9 power | sign-off, floorplan check |
| port budgets | 300 ps streams, 290 ps tc_* | met; the outputs hold 20 ps beyond the budget of 0 | sign-off `sdc` and `slack` |
| scan | 16 chains of 606 or 607 functional flops, shift simulated, spares named and off the chains | 16 chains of 606 or 607 with 10 lockup latches, shift simulated; 100 spare flops and 50 spare latches named and left out | `make checks` |
| hold buffers | at most 500, 150 on scan inputs, 200 on in_data | 330, 96, 160 (373, 102, 188); in_data's 160 are its delay-cell port buffers, counted as hold buffers | `make check-hold-buffers` |
| functional standard-cell area | at most 1% above release 1.4 (6,829.1 um2) | 6,839.5 um2 (+0.15%) | `make check-spares` |
| spares | whole groups on the 17 um lattice, at most 2% of the standard-cell area, every functional register and gate within 20 um | 50 whole groups, 800 cells, 113.7 um2 (1.66%); worst register 19.44 um from a group | `make check-spares`, spare report |
| port registers from the mean | within 41.65 ps at every corner | sign-off `clocks` pass; input port registers 1.6 to 22.3 ps ahead at FF, -2.0 to 35.0 at SS | sign-off `clocks`, `make check-port-timing` |
| stream ports in a test top | hold met at FF | every port met; out_data +5.3 ps, out_valid +13.3 ps at FF (out_data +2.4) | `make handoff-readback` |
| hand-off LEF | outline and pins of release 1.4 | same size and 363 pins with the same shapes | `make handoff-lef-compare` |
| netlist against the RTL | equal | equal (sign-off `equiv`, `rtl`; `make equiv-final` on the routed netlist with its spares) | sign-off, the equivalence checker |
| timing exceptions | none beyond rst_n | none beyond rst_n | sign-off `exceptions` |
| coverage | 90% lines and branches | 99.4% lines, 99.0% branches | sign-off |
| mutants | 26 of 30, 14 of 20 control | 27 of 30, 17 of 20; 16 of 16 of the count logic | sign-off, `make test-counts-mutants` |
| size | about 48,000 cells | 40,097 placed with the spares, 35,311 synthesised | sign-off |
| macro area | at least 7,022 um2 | 7,022.4 um2 | sign-off goal |
| DRC, LVS | clean | 0 markers, clean | sign-off |

The idle and full-load figures are at SS on the routed layout, with the
workload's windows, which are those of release 1.0.

## Release 1.6 targets

The ECO layout's own figures (eco2_record2 and release_1_6). Every target of the table
below holds on it with release 1.5's figures, but where this table says
otherwise.

| target | limit | result | from |
|---|---|---|---|
| sign-off | SIGNOFF PASS for trsm_tile and trsm_tile-eco2, no new timing exception | SIGNOFF PASS for both under the release bars (29 and 30 checks), record 21 of 21 each (release_1_6) | sign-off |
| cells added, removed, moved, resized | 0, 0, 0, 0 | 0, 0, 0, 0 | sign-off goals |
| base layers, M6 to M9 and V5 to V8 | unchanged | unchanged; frozen 15 of 15 | sign-off `frozen` |
| nets rerouted | only those whose connections change, at most 30 | 12, each with its layers in `runs/eco2.rst`, none above M5 | sign-off goal, `make eco2` |
| spare cells used | about six, at most 12, each within 20 um of the logic it joins | 5 of two groups, farthest reach 17.5 um | `eco/eco2/wires.py plan`, spare report |
| setup at SS, hold at FF | at least +40 ps, +10 ps | +43.2 ps, +12.1 ps; the error count's gate enable +43.4 ps | sign-off |
| scan | 16 chains of 606 or 607, shift simulated | unchanged, shift simulated on the ECO layout | `make eco2-checks` |
| gated flops, idle | at least 99%; at most 5% / 2.5 mW, no edge at an SRAM, spare flop or latch | 99.46%; 3.8% / 1.766 mW; no edge | `make eco2-checks` |
| hold buffers | 330, 96, 160 | 330, 96, 160 | `make check-hold-buffers` |
| standard-cell area, outline, pins | unchanged; LEF equal to release 1.5's | 6,953.3 um2; LEF COMPARE PASS, every obstruction layer equal | sign-off, `make handoff-lef-compare` |
| stream ports in a test top | hold met at FF | out_data +5.3 ps, out_valid +13.3 ps | `make handoff-readback` |
| ECO netlist against the patched RTL | equal | sign-off `equiv` and `rtl`; `make eco2-equiv` EQUIVALENT | sign-off, the equivalence checker |
| function | word 1 on every STATUS beat, six new cases | every case of the copy, 15 bench items | `make test-eco2`, sign-off `bench` |

## Status

Release 1.6 signs off (release_1_6): SIGNOFF PASS for trsm_tile and
trsm_tile-eco2 under the release bars, every own check on both layouts,
EQUIVALENT for both routed netlists, PORTS AGREE, LEF COMPARE PASS against
release 1.5 and READBACK PASS. There is no `signoff/pending` and no
`tb/pending`. Open in release 1.6 (`runs/eco2.rst`):

- The four nets cut on M2 (the reset-or-valid-CONFIG net, the clear
  driver's input net, the clear and one tie net) lose their start wires to
  the moved pins beyond the cut, on M1 to M5, where the router mended stubs
  that the cuts left under minimum area. A changed net therefore does not
  keep every start wire. Nothing above M5 changes. The item cannot stand in
  `signoff/pending`, since sign-off's lock check fails on a row under a key
  of the project's own.
- The flow's timer reads 15.6 ps of setup at the error count's gate enable,
  where sign-off reads +43.4 ps; the gap was not traced.
- The exclusion proof (`make prove-eco2`, k-induction in seconds, in `make
  test`) is on the RTL with the lanes and SRAMs cut free, and with 14
  helper invariants of its own. A fault whose request ignores a packet in
  progress was not made into a target (`eco/eco2/proof/README.rst`).
- The ECO's spare and clear choices rest on the query of release 1.5's
  netlist; a change of the base would need them run again.

Release 1.5 signs off: SIGNOFF PASS for trsm_tile under the release bars,
in both modes and at every corner, and every own check passes on the routed
layout (release_1_5b): `make signoff` ends with exit 0, `make handoff`
compares its LEF with release 1.4's and passes, and `make handoff-readback`
passes. There is no `signoff/pending` and no `tb/pending`.

RTL freeze: the RTL in `rtl/` is frozen at commit 2e6a07a, which folds ECO 1
into the source. That commit is the RTL change after the freeze of 59b0204
(release 1.3); its reason is release 1.4's function in the new base.
`rtl/`, `tb/`, `model/`, `tests/` and `design.json` there equal release
1.4's patched copy (`make eco1-src` at fa0a24e) byte for byte. It
synthesises to 35,311 cells. The outline stays that of release 1.0, a core
of 159.678 x 159.57 um (25,480 um2), with the same macro placement and pin
plan.

Closed in release 1.5 (`runs/spares.rst`, `runs/release_1_5.rst`):

- ECO 1 in the source. The bench and cases are the locked ones of release
  1.4. The count logic's unit bench, its idle-case fault and its 16 mutants
  run in `make test` and `make faults`. The 32 count registers and their two
  gates are placed, clocked and stitched like every other register, and
  their gates take the input port registers' early feed, since the counts
  read out_ready. ctrl_status stays on the free root (finding L1). The
  tie cells and five-drive gates of the ECO are gone.
- Spare groups. `flow/spares.tcl` places 50 groups of 16 RVT cells (two scan
  flops, a lockup latch, a clock gate and twelve logic and tie cells) on a
  lattice of rows 17 um apart and groups 34 um apart along a row, fixed,
  with every logic input tied and every output open. Six gates take the free
  root over the idle-state logic and 44 the net below a lane or group gate.
  The gates are taken off before the tree is built and hung on their branch
  afterwards; the flops, latches and gates are kept dont_touch after hold
  repair. The final stage writes a spare report (`trsm_tile_spares.rpt`),
  which the hand-off carries.
- Clock tree and ECO. The SRAM and port-register feeds are checked on the
  tree as built, and a port gate far behind its shared feed takes one of
  its own. Hold repair may use the delay cells. The ECO stage repairs setup
  to 40 ps on the routed wires, returns LVT and SLVT cells with more than
  90 ps of setup to RVT (without it the lane check failed the layout at
  86.8 ps), and moves an ungated port register left outside the window to
  a port feed behind a clock buffer of its own.
- Pins. The first release run (release_1_5a, commit cddb124) signed off but
  failed the LEF compare with release 1.4: the pin placer had moved the four
  west pins 12.9 um up for the folded netlist. They are now placed at their
  centres of releases 1.0 to 1.4.
- Checks. `make check-spares` checks whole groups, area and the 20 um reach;
  the scan check names the spares it leaves out, the clock-edge check
  follows every spare clock, the gated share counts functional flops only.
  Three new faults fail as they must (a functional flop off its chain under
  a spare's name, a free-root spare gate held open, a group removed).
- Review findings M1 to M5 have their tests or runs (`doc/design_review.rst`).
- In_data's port buffers and the outputs' hold. The first release run
  (release_1_5, commit 4a439dd) signed off but missed two own targets:
  218 hold buffers on in_data, and -2.8 ps of hold on out_data at FF in the
  test top. Each in_data bit feeds its skid register straight from its port
  buffer, so the tree stage now makes the 160 port buffers HB3xp67 delay
  cells and keeps them (in_data then takes no other hold cell; the count
  takes the 160 as its hold buffers). The outputs' minimum output delay is
  -20 ps against the budget's 0, for the hold time of the chip's register
  at the pin and the clock credit that it does not share; out_data holds
  +5.3 ps in the test top. The ECO's setup repair runs at a higher price of
  the period and reaches its margin (runs ports_a to ports_c,
  `runs/spares.rst`).
- The two timers. On the first layout the flow read at most 7.2 ps more
  hold than sign-off at 19,301 register inputs. On the release layout it
  reads up to 9.5 ps more at two SRAM inputs; OpenSTA gives each side's
  figure from each side's SPEF, so the gap lies in the extraction (more
  wire capacitance on the SRAM gate's long clock feed, less on the short
  data nets), and the registers' thin hold paths differ by 4.1 ps at most
  (`runs/release_1_5.rst`, section "The two timers on closure_1_5b").

Releases 1.4 to 1.0 are described in their own records (`runs/eco1.rst`,
`runs/release_1_4.rst` and earlier).

Known weaknesses, left open:

- The flow's timer reads the spare gates' tied-low enables as a constant
  and gives the 150 spare flop and latch clock pins no clock. The plan's
  fallback, the flops straight on the gate's clock net, was not taken: on
  the six free-root groups the flops would then toggle in the idle state,
  against the idle target, and the fault of finding M4 would have no gate
  to open. Sign-off's constrained, clocks and slack checks pass with them.
- in_data's count rests on its delay-cell port buffers: every bit carries
  one, so the port's figure cannot fall below 160. Legalising the wider
  cells moved some up to 25 um from their pins, and the in_data pins of the
  model take up to 4.96 fF (1.22 fF before).
- out_data's hold in the test top is +5.3 ps and out_valid's +13.3 ps. The
  test top clocks its flops at reference arrivals that count the clk
  driving cell while the model does not, which makes it cautious by about
  5 ps; that was left so.
- Setup and hold: +43.2 ps against the release's 40 ps, on lane paths of
  stage 4 to 5, and +12.1 ps of hold against 10 ps. A change away from the
  lanes (ports_b) moved the flow's own setup by 5.3 ps, so the margin rests
  on the ECO's repair to 40 ps.
- Nine ungated port registers (the valid, ready, done and error bits) hang
  on a port feed behind buffers of their own, since the tree left them
  50 ps late at SS. Their input port paths and scan links are timed by
  sign-off like every other path.
- Only the four-lane spread is judged. Each lane's own spread is not: on
  release_1_5b's lane report lanes 0 to 3 spread their stages over 38.0,
  57.4, 55.0 and 121.2 ps (lane 3's stage 8 at 604.0 ps). The threshold recovery evens the stages by slowing paths
  with slack to spare, not by moving logic.
- The farthest sample of the standard-cell area lies 20.6 um from a group,
  in corners that hold no register. Only one placement seed was run with the
  groups.
- The SRAM timing and power views are typical only, so their 10% derate and
  every figure that rests on them are estimates.
- The sign-off command's mutant draw leaves the same survivors as in release
  1.4 (27 of 30, 17 of 20 control); four are caught by own probes (`make
  probe-survivors`) and two change no output and are proved so (`make
  prove-survivors`, outside CI). See `tests/probes/README.rst`.
- The equivalence proofs see the scan chains' lockup latches as wires,
  since the checker gave no answer with them.

## Using the repository

| command | what it does |
|---|---|
| `make test` | the test command: model tests, unit benches with the lane's directed cases, the long lane run, the lane proof against release 1.2, the sign-off command's function checks (lock, design, bench, coverage, mutants), the two-lane run, the four-state reset check, the idle-clocking benches, the probe cases and the probes against the sign-off mutant survivors, the tile counts' tests (`make test-counts`: unit bench past 65,535, each idle case alone, 16 count mutants), and ECO 2's tests on the patched copy (`make test-eco2`: model, count unit bench, every case run, sign-off's function checks of trsm_tile-eco2) and its exclusion proof (`make prove-eco2`) |
| `make place` | synthesis, floorplan, scan, power grid, placement, the spare groups and timing repair, and the placed picture |
| `make ci-flow equiv` | the flow through the spare stage and the equivalence proof of its netlist, as CI runs them |
| `make check-floorplan early PLACED=5_1_spares` | the floorplan and scan check, and the sign-off command's early constraint check |
| `make checks` | the project's own target checks (lane stages, gated flops, SLVT share, idle power, scan shift, idle and shift clock edges with the spare clocks, SRAM contents across a shift, spare groups); writes the stage, idle-power and spare reports |
| `make check-gate-timing` | after `make signoff`: the enable slack of every group, lane and SRAM gate and the SRAM inputs' hold, from the sign-off timing tables |
| `make check-hold-buffers`, `make check-port-timing` | after `make signoff` (which runs them): the hold buffers by cause against the release's targets, and the input port registers' lead and slack from the sign-off timing tables |
| `make handoff-readback` | after `make handoff`: the timing models in a test top with a flop on every stream pin |
| `make faults` | feeds each own check a damaged design, which it must fail |
| `make signoff` | rebuilds release 1.5 to GDS, runs its whole sign-off, the own checks and `make equiv-final` (the routed netlist with its spares against the RTL), then applies ECO 2 and runs `make eco2-signoff`: sign-off of trsm_tile-eco2, the own checks on the ECO layout, `make eco2-equiv` and `make eco2-paths` |
| `make eco2-gds` | the patched copy, its synthesis, and the ECO on release 1.5's routed database to GDS under `build/eco2/flow/` |
| `make routed-picture` | the routed layout with the spare groups marked |
| `make handoff` | after `make signoff`: GDS, LEF, Liberty at SS and FF, netlist, SPEF, standalone SDC for each mode and corner, the reports and a manifest under `build/flow/handoff/`, from the ECO layout, and the LEF compared with release 1.5's (`make handoff-lef-compare`, reference `runs/release_1_5/trsm_tile.lef`) |

The project needs the sign-off command `signoff` (read `signoff help`), which
judges the design from `signoff/trsm_tile.toml` and the ECO layout from `signoff/trsm_tile_eco2.toml` against the locked limits in `signoff/trsm_tile.limits.toml`. Only its SIGNOFF PASS counts as signed off.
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
