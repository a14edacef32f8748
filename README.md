# Emmet-RBF

Emmet-RBF is the cable demultiplexer and refocusing front end of a 3D cardiac ultrasound receive chip, in IHP SG13G2 at
120 MHz. It takes 24 cable channels of four interleaved sub-aperture slots each (40 MSPS, 12 bits), aligns each channel by
a programmed skew, delays each of the 96 slots by a time-varying fractional delay (a sample ring in SRAM and a cubic Farrow
interpolator) and emits 96 refocused 16-bit slots at 10 MSPS. Four hardened partitions `rbf_lanes` (two lanes and two ring
SRAMs each) sit in the top `rbf_top` with the refocus generator and its two table SRAMs.

![rbf_top after routing](runs/img/rbf_top_eco_routed.png)

Release 1.1 (`doc/release.rst`) adds the `STATUS.repeated` bit and the `LINE` register as an ECO on the routed top of
release 1.0: the RTL change is a patch in `eco/`, and `make eco` adds 130 cells to the 1.0 database without moving
any (`runs/eco_release_1_1.rst`, picture `runs/img/rbf_top_eco_cells.png`). The partition, the 1.0 top and the ECO's
top each give **SIGNOFF PASS** from the installed `signoff` command in one `make signoff` from a clean checkout, and
every one of the project's own checks that `make signoff` runs after it passes on the 1.0 top and on the ECO's top
(flat timing in both modes at both corners, the flat clock report, the boundary margins, the scan shift and four-state
simulations, the floorplan and area checks). All three also pass `signoff run --release`. `signoff/pending` is
empty. The release 1.0 RTL is frozen
(`runs/rtl_freeze.rst`) and locked.

## Targets and results

Figures of release 1.1 from the clean-checkout run of commit `f77b243` (`runs/signoff_release_1_1.rst`). The top's
figures are the ECO's; the partition is that of release 1.0. The last column names the check or run; `runs/` holds the
records and `runs/signoff.csv` the recorded figures.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Samples in per cycle | at least 8 | 8.000 | bench `+test=workload` |
| Samples out per cycle | at least 8 | 8.000 | bench `+test=workload` |
| Net latency | at most 18 cycles | 13 (raw 25 at d = 1) | bench `+test=workload` |
| Bench runs | all pass | 10 of 10 partition, 12 of 12 top (release 1.1), and the size runs at 1 and 3 lanes a group | sign-off `bench`, `make bench-sizes`, `make eco-bench-sizes` |
| Bench on netlists | all pass | synthesized and final, 3 random starts and all ones | sign-off `gatesim` |
| Coverage, lines and branches | 90% | 99.3%, 98.3% partition; 99.3%, 98.2% top | sign-off `coverage` |
| Mutants, partition | 85% and 70% | 90.0%, 85.0% | sign-off `mutants`, `rbf_lanes` |
| Mutants, top | 85% and 70% | 96.7%, 85.0% | sign-off `mutants`, `rbf_top` |
| Setup slack, slow corner | at least 0 | +1.046 ns partition, +0.717 ns top | sign-off `slack` |
| Hold slack | at least 0 | +0.040 ns partition, +0.049 ns top | sign-off `slack` |
| Flat timing, `func` slow / fast | at least 0 | setup +0.715 / +2.679 ns, hold +0.186 / +0.049 ns | `make own-checks-eco` |
| Flat timing, `shift` slow / fast | at least 0 | setup +6.890 / +7.562 ns, hold +0.186 / +0.049 ns | `make own-checks-eco` |
| Clock skew over both levels | at most 0.7 ns | 0.291 ns slow, 0.123 ns fast | flat clock report |
| Skew shares (plan) | 0.3 ns inside a partition, 0.3 ns between levels | 0.224 ns, 0.132 ns slow | flat clock report |
| Insertion delay | at most 5.1 ns | 2.15 ns slow, 0.95 ns fast | flat clock report |
| Hold buffers | under 10% of cell area | 0.46% | flat clock report |
| Static IR drop | 1.5% a level | 0.080% partition, 0.131% top | sign-off `ir` |
| DRC, LVS | clean | clean at both levels | sign-off `drc`, `lvs` |
| Stricter antenna deck | no violation | none at either level, none in the ECO's top | `make antenna-strict` (`runs/antenna_strict.rst`, `runs/eco_release_1_1.rst`) |
| Scan chains | 10, every position | 10 of 10 shift 0 and 1 through every stage, `clk_core` chain of 1288 flops | `make own-checks-eco` |
| Control outputs known after reset | no X | none in 14,185 cycles | `make reset-x` (four-state) |
| `rbf_lanes` cells (estimate 17,000) | 1.5 x 34,000 | 31,284 | sign-off `size` |
| `rbf_top` cells (estimate 12,000) | 1.5 x 24,000 | 6,720 (patched RTL) | sign-off `size` |
| ECO cells added, moved | 129 to 150, none moved (plan) | 130 added, 0 removed, resized or moved | sign-off `frozen`, `goals` |
| Die area | 1.32 to 1.42 mm2 partition, 6.33 to 6.44 mm2 top | 1.366 mm2, 6.412 mm2 | sign-off `goals` |
| Starting utilization, `rbf_lanes` | 52% | 52.0% | `scripts/area_check.py` |
| Starting utilization, `rbf_top` (core less partitions and channels) | 52% | 51.5% | `scripts/area_check.py` |
| Plain channel between partitions | at most 30 um | 22.68 um | `scripts/area_check.py` |
| Power on the workload | | 18.5 mW a partition, 84.1 mW top (tables included) | sign-off `power` |

## Open

Nothing stands in `signoff/pending`. What the release does not cover is listed in `doc/release.rst`: the static
drop is computed with the grid fed over the block's own top straps rather than the chip's bumps, the kit's extra DRC
rules are left out by the sign-off command at this size, CI's equivalence proof of the placed partition ties the
reset synchronizer's two scan data pins low in its netlist copy (`tools/README.rst`), the stricter antenna deck runs
outside `make signoff`, the top's timing model is compared with flat timing in `func` at the slow and fast corners
only, `ID` does not tell release 1.0 from 1.1, and the mutants that survive and that no run can show are argued in
`doc/verification.rst`.

## Layout of the repository

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog, one module per file; `rbf_pkg` holds `LANES_PER_GROUP` |
| `model/` | reference model (Python), bit-exact at the pins, and its self-test |
| `tb/`, `tests/` | top-level testbench; `tests/gen_cases.py` writes the vectors in `tests/cases/` |
| `constraints/` | SDC for `func` and `shift` at both levels |
| `flow/` | floorplan, grid, scan, placement, clock tree, repair, routing, fill, final and abstract stages, and the ECO's stages (OpenROAD commands) |
| `tools/` | the synthesis script and the make rules that call the team's tools, with their versions (`tools/README.rst`) |
| `scripts/` | the project's own checks (floorplan, area, flat timing, clock report, boundary margins, scan shift, antennas), hand-off SDCs and their checks, GDS merge, pictures |
| `signoff/` | sign-off configurations and locked limits |
| `eco/` | release 1.1: the patches of RTL, model and bench, the ECO's design file and notes |
| `doc/` | plan (the specification), interface, design review, verification plan, integration notes, release notes |
| `runs/` | run table and records, layout and congestion pictures |

## Building and testing

Required tools: the installed `signoff` command (the project's sign-off), Verilator, Yosys, OpenROAD, OpenSTA, KLayout,
ImageMagick, Python 3, GNU make and the tools listed in `tools/README.rst`. The IHP SG13G2 kit is read from `$PDK_ROOT`
(default `/opt/pdk`) and the flow platform from `$FLOW_HOME` (default `/opt/orfs/flow`).

The test command, which CI runs through `.ci/run`, is

    make ci

It runs the model's self-test, `signoff run --only lock,design,bench,coverage,mutants` at both levels, the bench at
1 and 3 lanes a group, the partition through global placement with its placement checks, the equivalence of that
netlist with the RTL, `signoff run --early` at both levels, and on the patched copy of release 1.1 (`make eco-source`,
which fails if a patch no longer applies) the same function checks of `signoff/rbf_top_eco.toml` and the bench at 1
and 3 lanes. `make signoff` rebuilds both levels from synthesis to GDS, then the ECO of release 1.1 on the routed top
(`make eco`), runs the full sign-off of the partition, the 1.0 top and the ECO's top, and then the project's own checks
on the 1.0 top (`make own-checks`) and on the ECO's top (`make own-checks-eco`). `make handoff`, after it, writes and
checks the hand-off views of release 1.1 in `build/handoff` (`doc/integration.rst`). Other targets: `make place`,
`make route`, `make gds`, `make views`, `make eco`, `make images`, `make antenna-strict`, `make pin-tables`.

The bench builds at 1 and 3 lanes a group with `+define+RBF_LANES_PER_GROUP=N` (see `doc/verification.rst`).
