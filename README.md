# Emmet-RBF

Emmet-RBF is the cable demultiplexer and refocusing front end of a 3D cardiac ultrasound receive chip, in IHP SG13G2 at
120 MHz. It takes 24 cable channels of four interleaved sub-aperture slots each (40 MSPS, 12 bits), aligns each channel by
a programmed skew, delays each of the 96 slots by a time-varying fractional delay (a sample ring in SRAM and a cubic Farrow
interpolator) and emits 96 refocused 16-bit slots at 10 MSPS. Four hardened partitions `rbf_lanes` (two lanes and two ring
SRAMs each) sit in the top `rbf_top` with the refocus generator and its two table SRAMs.

![rbf_top after routing](runs/img/rbf_top_routed.png)

Release 1.0 (`doc/release.rst`). Both levels give **SIGNOFF PASS** from the installed `signoff` command in one
`make signoff` from a clean checkout, and every one of the project's own checks that `make signoff` runs after it
passes (flat timing in both modes at both corners, the flat clock report, the boundary margins, the scan shift and
four-state simulations, the area check). `signoff/pending` is empty. The RTL is frozen (`runs/rtl_freeze.rst`).

## Targets and results

Figures from the clean-checkout run of commit `8360c0a` (`runs/signoff_release.rst`), which gave the same layouts as
run `signoff_floorplan`. The last column names the check or run; `runs/` holds the records and `runs/signoff.csv` the
recorded figures.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Samples in per cycle | at least 8 | 8.000 | bench `+test=workload` |
| Samples out per cycle | at least 8 | 8.000 | bench `+test=workload` |
| Net latency | at most 18 cycles | 13 (raw 25 at d = 1) | bench `+test=workload` |
| Bench runs | all pass | 10 of 10, and the size runs at 1 and 3 lanes a group | sign-off `bench`, `make bench-sizes` |
| Bench on netlists | all pass | synthesized and final, 3 random starts and all ones | sign-off `gatesim` |
| Coverage, lines and branches | 90% | 99.3%, 98.3% partition; 99.3%, 98.2% top | sign-off `coverage` |
| Mutants, partition | 85% and 70% | 90.0%, 85.0% | sign-off `mutants`, `rbf_lanes` |
| Mutants, top | 85% and 70% | 96.7%, 85.0% | sign-off `mutants`, `rbf_top` |
| Setup slack, slow corner | at least 0 | +1.046 ns partition, +0.717 ns top | sign-off `slack` |
| Hold slack | at least 0 | +0.040 ns partition, +0.049 ns top | sign-off `slack` |
| Flat timing, `func` slow / fast | at least 0 | setup +0.715 / +2.679 ns, hold +0.186 / +0.049 ns | `make own-checks` |
| Flat timing, `shift` slow / fast | at least 0 | setup +6.889 / +7.562 ns, hold +0.186 / +0.049 ns | `make own-checks` |
| Clock skew over both levels | at most 0.7 ns | 0.290 ns slow, 0.123 ns fast | flat clock report |
| Skew shares (plan) | 0.3 ns inside a partition, 0.3 ns between levels | 0.224 ns, 0.131 ns slow | flat clock report |
| Insertion delay | at most 5.1 ns | 2.15 ns slow, 0.95 ns fast | flat clock report |
| Hold buffers | under 10% of cell area | 0.46% | flat clock report |
| Static IR drop | 1.5% a level | 0.080% partition, 0.131% top | sign-off `ir` |
| DRC, LVS | clean | clean at both levels | sign-off `drc`, `lvs` |
| Stricter antenna deck | no violation | none at either level | `make antenna-strict` (`runs/antenna_strict.rst`) |
| Scan chains | 10, every position | 10 of 10 shift 0 and 1 through every stage | `make scan-shift-rbf_top` |
| Control outputs known after reset | no X | none in 14,185 cycles | `make reset-x` (four-state) |
| `rbf_lanes` cells (estimate 17,000) | 1.5 x 34,000 | 31,284 | sign-off `size` |
| `rbf_top` cells (estimate 12,000) | 1.5 x 24,000 | 6,611 | sign-off `size` |
| Die area | 1.32 to 1.42 mm2 partition, 6.33 to 6.44 mm2 top | 1.366 mm2, 6.412 mm2 | sign-off `goals` |
| Starting utilization, `rbf_lanes` | 52% | 52.0% | `scripts/area_check.py` |
| Starting utilization, `rbf_top` (core less partitions and channels) | 52% | 51.5% | `scripts/area_check.py` |
| Plain channel between partitions | at most 30 um | 22.68 um | `scripts/area_check.py` |
| Power on the workload | | 18.5 mW a partition, 84.0 mW top (tables included) | sign-off `power` |

## Open

Nothing stands in `signoff/pending`. What the release does not cover is listed in `doc/release.rst`: the static
drop is computed with the grid fed over the block's own top straps rather than the chip's bumps, the kit's extra DRC
rules are left out by the sign-off command at this size, CI's equivalence proof of the placed partition does not
look for glitches on clocks and resets (`tools/README.rst`), the stricter antenna
deck runs outside `make signoff`, the top's timing model was compared with flat timing on one lane, and the mutants
that survive and that no run can show are argued in `doc/verification.rst`.

## Layout of the repository

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog, one module per file; `rbf_pkg` holds `LANES_PER_GROUP` |
| `model/` | reference model (Python), bit-exact at the pins, and its self-test |
| `tb/`, `tests/` | top-level testbench; `tests/gen_cases.py` writes the vectors in `tests/cases/` |
| `constraints/` | SDC for `func` and `shift` at both levels |
| `flow/` | floorplan, grid, scan, placement, clock tree, repair, routing, fill, final and abstract stages (OpenROAD commands) |
| `tools/` | the synthesis script and the make rules that call the team's tools, with their versions (`tools/README.rst`) |
| `scripts/` | the project's own checks (floorplan, area, flat timing, clock report, boundary margins, scan shift, antennas), hand-off SDCs and their checks, GDS merge, pictures |
| `signoff/` | sign-off configurations and locked limits |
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
netlist with the RTL, and `signoff run --early` at both levels. `make signoff` rebuilds both levels from synthesis to
GDS, runs the full sign-off of each (the partition first) and then the project's own checks (`make own-checks`).
`make handoff`, after it, writes and checks the hand-off views in `build/handoff` (`doc/integration.rst`). Other
targets: `make place`, `make route`, `make gds`, `make views`, `make images`, `make antenna-strict`, `make pin-tables`.

The bench builds at 1 and 3 lanes a group with `+define+RBF_LANES_PER_GROUP=N` (see `doc/verification.rst`).
