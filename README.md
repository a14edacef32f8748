# Emmet-RBF

Emmet-RBF is the cable demultiplexer and refocusing front end of a 3D cardiac ultrasound receive chip, in IHP SG13G2 at
120 MHz. It takes 24 cable channels of four interleaved sub-aperture slots each (40 MSPS, 12 bits), aligns each channel by
a programmed skew, delays each of the 96 slots by a time-varying fractional delay (a sample ring in SRAM and a cubic Farrow
interpolator) and emits 96 refocused 16-bit slots at 10 MSPS. Four hardened partitions `rbf_lanes` (two lanes and two ring
SRAMs each) sit in the top `rbf_top` with the refocus generator and its two table SRAMs.

![rbf_top after routing](runs/img/rbf_top_routed.png)

**Release 1.1** is the signed-off release: commit `f77b243` builds it and gives SIGNOFF PASS for `rbf_lanes`, `rbf_top`
and the ECO's top (`doc/release.rst`, runs record `signoff_release_1_1`). Check it out there to rebuild it.

**Release 1.2** (this branch) lowers the workload power with a clock gate for each slot's window, state and next values,
36 a lane, in place of their hold multiplexers (`doc/plan.rst`, Power). Its function is that of release 1.1, whose
change is now part of the RTL, and both levels are rebuilt from synthesis with outlines derived again at 52%. The RTL is
frozen (`runs/rtl_freeze.rst`). One `make signoff` in a clean checkout of commit `6ad99ed`, with an empty home, gave
**SIGNOFF PASS** for `rbf_lanes` (29 checks) and `rbf_top` (30 checks), and every one of the project's own checks
passed; `make handoff` after it wrote and checked the views, and `signoff run --release` on the same layouts gave
SIGNOFF PASS at both levels (runs record `power_release_1_2`). Release 1.2 is not yet released.

## Targets and results

Figures of release 1.2 from the clean-checkout run of commit `6ad99ed` (runs record `power_release_1_2`); the run of
commit `6fb50a1` before it gave the same figures. The last column names the check or run; `runs/` holds the records
and `runs/signoff.csv` the recorded figures.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Power on the workload, partition | at most 14.0 mW | 11.00 mW (18.54 in release 1.1) | sign-off `power` |
| Power on the workload, top | at most 66.0 mW | 53.95 mW (84.13 in release 1.1) | sign-off `power` |
| Samples in and out per cycle | at least 8 | 8.000, 8.000 | bench `+test=workload` |
| Net latency | at most 18 cycles | 13 (raw 25 at d = 1) | bench `+test=workload` |
| Bench runs | all pass | 11 of 11 partition, 12 of 12 top, and the size runs at 1 and 3 lanes a group | sign-off `bench`, `make bench-sizes` |
| Bench on netlists | all pass | synthesized and final, 3 random starts and all ones | sign-off `gatesim` |
| Coverage, lines and branches | 90% | 99.3%, 98.2% at both levels | sign-off `coverage` |
| Mutants, partition | 85% and 70% | 90.0%, 85.0% | sign-off `mutants`, `rbf_lanes` |
| Mutants, top | 85% and 70% | 96.7%, 90.0% | sign-off `mutants`, `rbf_top` |
| Setup slack, slow corner | at least 0 | +0.742 ns partition, +0.441 ns top | sign-off `slack` |
| Hold slack | at least 0 | +0.067 ns partition, +0.041 ns top | sign-off `slack` |
| Gating checks of the clock gates | at least 0 | setup +2.528 ns (slow), hold +0.511 ns (fast) | flat clock report |
| Flat timing, `func` slow / fast | at least 0 | setup +0.440 / +2.456 ns, hold +0.197 / +0.041 ns | `make own-checks` |
| Flat timing, `shift` slow / fast | at least 0 | setup +6.621 / +7.489 ns, hold +0.197 / +0.041 ns | `make own-checks` |
| Clock skew over both levels | at most 0.7 ns | 0.228 ns slow, 0.114 ns fast | flat clock report |
| Skew shares (plan) | 0.3 ns inside a partition, 0.3 ns between levels | 0.164 ns, 0.174 ns slow | flat clock report |
| Insertion delay | at most 5.1 ns | 2.42 ns slow, 1.05 ns fast | flat clock report |
| Hold buffers | under 10% of cell area | 0.64% | flat clock report |
| Clock gates at their flops (plan) | within 30 um of their flops' centre | 26.2 um worst, slot gates 6 to 8 um median | `make gate-distance` |
| Static IR drop | 1.5% a level | 0.100% partition, 0.149% top | sign-off `ir` |
| DRC, LVS | clean | clean at both levels, the kit's extra DRC rules included | sign-off `drc`, `lvs` |
| Stricter antenna deck | no violation | none at either level | `make antenna-strict` |
| Scan chains | 10, every position | 10 of 10 shift 0 and 1 through every stage | `make own-checks` |
| Control outputs known after reset | no X | none in 14,185 cycles | `make reset-x` (four-state) |
| `rbf_lanes` cells (estimate 17,000) | 1.5 x 34,000 | 23,520 (31,284 in release 1.1) | sign-off `size` |
| `rbf_top` cells (estimate 12,000) | 1.5 x 24,000 | 6,720 | sign-off `size` |
| Die, partition | derived at 52% | 1116.96 x 1115.10 um, 1.246 mm2 (1.366 in release 1.1) | sign-off `goals` |
| Die, top | derived at 52% | 2340.96 x 2532.60 um, 5.929 mm2 (6.412 in release 1.1) | sign-off `goals` |
| Starting utilization | 52% | 52.0% partition, 51.5% top (core less partitions and channels) | `scripts/area_check.py` |
| Plain channel between partitions | at most 30 um | 22.68 um | `scripts/area_check.py` |

## Open

Nothing stands in `signoff/pending`. The stricter antenna deck found no violation in either level's GDS of the
clean-checkout run of `6ad99ed`. The power figures hold on the workload run, which is mostly set-up; the plan estimates
a partition in sustained operation at about 38 mW, and no run measures it (design review G3). The top's share at the
partition pins of `cfg_lane_en` and `zone_tick` is over its budget, though flat timing closes the whole paths (G8).
`test_mode` is never changed in a run (G6). The static drop is computed with the grid fed over each level's own top
straps rather than the chip's bumps. CI's equivalence proof of the placed partition ties the reset synchronizer's two
scan data pins low in its netlist copy (`tools/README.rst`). The top's timing model is compared with flat timing in
`func` at the slow and fast corners only. `ID` does not tell releases 1.0, 1.1 and 1.2 apart. Mutants that survive and
that no run can show are argued in `doc/verification.rst`.

## Layout of the repository

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog, one module per file; `rbf_pkg` holds `LANES_PER_GROUP` |
| `model/` | reference model (Python), bit-exact at the pins, and its self-test |
| `tb/`, `tests/` | top-level testbench; `tests/gen_cases.py` writes the vectors in `tests/cases/` |
| `constraints/` | SDC for `func` and `shift` at both levels |
| `flow/` | floorplan, grid, scan, placement, clock tree, repair, routing, fill, final and abstract stages, and the ECO stages (OpenROAD commands) |
| `tools/` | the synthesis script and the make rules that call the team's tools, with their versions (`tools/README.rst`) |
| `scripts/` | the project's own checks (floorplan, area, flat timing, clock report, clock gate placement, boundary margins, scan shift, antennas), power by class, hand-off SDCs and their checks, GDS merge, pictures |
| `signoff/` | sign-off configurations and locked limits |
| `eco/` | how a change is given to the ECO stages (`eco/README.rst`) |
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
GDS, runs the full sign-off of the partition and then of the top, and then the project's own checks (`make
own-checks`). `make handoff`, after it, writes and checks the hand-off views in `build/handoff`
(`doc/integration.rst`). `make eco ECO_CHANGE=FILE` makes a change on the routed top (`eco/README.rst`). Other targets:
`make place`, `make route`, `make gds`, `make views`, `make images`, `make antenna-strict`, `make pin-tables`,
`make gate-distance`.

The bench builds at 1 and 3 lanes a group with `+define+RBF_LANES_PER_GROUP=N` (see `doc/verification.rst`).
