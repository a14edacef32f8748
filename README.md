# Emmet-RBF

Emmet-RBF is the cable demultiplexer and refocusing front end of a 3D cardiac ultrasound receive chip, in IHP SG13G2 at
120 MHz. It takes 24 cable channels of four interleaved sub-aperture slots each (40 MSPS, 12 bits), aligns each channel by
a programmed skew, delays each of the 96 slots by a time-varying fractional delay (a sample ring in SRAM and a cubic Farrow
interpolator) and emits 96 refocused 16-bit slots at 10 MSPS. Four hardened partitions `rbf_lanes` (two lanes and two ring
SRAMs each) sit in the top `rbf_top` with the refocus generator and its two table SRAMs.

![rbf_top after routing](runs/img/rbf_top_routed.png)

**Release 1.2** is the signed-off release: commit `300aca1` builds it. One `make signoff` in a clean checkout of that
commit, with an empty home, gave **SIGNOFF PASS** for `rbf_lanes` and `rbf_top` with the power goals of the locked
limits, and every one of the project's own checks passed; `make handoff` after it wrote and checked the views, and
`signoff run --release` on the same layouts gave SIGNOFF PASS at both levels (`doc/release.rst`, runs records
`scan_enable` and `model_reset_ports`). Later commits change only documents, records and pictures. Release 1.2
lowers the power with a clock gate for each slot's window, state and next values, 36 a lane, in place of their hold
multiplexers, and each slot's window flops shift their own window (`doc/plan.rst`, Power). Its function is that of
release 1.1. The top's layout is held to the partition's port budgets at every partition pin, `scan_en` is timed in
`shift` through a tree that the flow builds, and the top's timing models agree with flat timing on every port.

**Release 1.1** stays rebuildable at commit `f77b243` (`git checkout f77b243`, then `make signoff` and
`make handoff`; runs record `signoff_release_1_1`).

## Targets and results

Figures of release 1.2 from the clean-checkout run of commit `300aca1` and the `make handoff` after it, unless the
row says otherwise. Power is judged on the steady window of the workload run (192,726 to 208,510 ns), in which every
lane gives an output in every cycle; the whole-run figures beside it are those of the runs named. The last column
names the check or run; `runs/` holds the records and `runs/signoff.csv` the recorded figures.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Power on the steady window, partition | 37.73 mW (75% of 1.1, locked goal) | 36.39 mW; 1.1: 50.31 mW (`scripts/reference_power.sh` on `f77b243`) | sign-off `power`, `goals` |
| Power on the steady window, top | 163.73 mW (75% of 1.1, locked goal) | 162.75 mW, of which the top's own 17.20 mW; 1.1: 218.31 mW (same) | sign-off `power`, `goals` |
| Power on the whole workload run (for comparison only) | none | 1.2 as frozen (`6ad99ed`): 11.00 and 53.95 mW; 1.1 (`f77b243`): 18.54 and 84.13 mW | sign-off `power` of those runs |
| Top's part at every partition pin | within the partition budgets (5.0 ns `func`, 10.0 ns `shift`, 14.0 ns `scan_en`) | worst 3.378 ns in `func` (`cfg_lane_en[1]` into `u_lanes0`), `scan_en` 12.081 ns | `make partition-budget` |
| `scan_en` in `shift`, flat | at least 0 | setup +15.258 ns (slow), hold +0.548 ns (fast); into a partition +25.585 and +0.919 ns | `make own-checks` (flat timing) |
| Samples in and out per cycle | at least 8 | 8.000, 8.000 | bench `+test=workload` |
| Net latency | at most 18 cycles | 13 (raw 25 at d = 1) | bench `+test=workload` |
| Bench runs | all pass | 11 of 11 partition, 12 of 12 top, and the size runs at 1 and 3 lanes a group | sign-off `bench`, `make bench-sizes` |
| Bench on netlists | all pass | synthesized and final, 3 random starts and all ones | sign-off `gatesim` |
| Coverage, lines and branches | 90% | 99.3%, 98.2% at both levels | sign-off `coverage` |
| Mutants, partition | 85% and 70% | 90.0%, 85.0% | sign-off `mutants`, `rbf_lanes` |
| Mutants, top | 85% and 70% | 96.7%, 85.0% | sign-off `mutants`, `rbf_top` |
| Setup slack, slow corner | at least 0 | +0.773 ns partition, +0.616 ns top | sign-off `slack` |
| Hold slack | at least 0 | +0.059 ns partition, +0.042 ns top | sign-off `slack` |
| Gating checks of the clock gates | at least 0 | setup +2.008 ns (slow), hold +0.494 ns (fast) | flat clock report |
| Flat timing, `func` slow / fast | at least 0 | setup +0.604 / +2.786 ns, hold +0.185 / +0.042 ns | `make own-checks` |
| Flat timing, `shift` slow / fast | at least 0 | setup +6.542 / +7.463 ns, hold +0.185 / +0.042 ns | `make own-checks` |
| Clock skew over both levels | at most 0.7 ns | 0.200 ns slow, 0.090 ns fast | flat clock report |
| Skew shares (plan) | 0.3 ns inside a partition, 0.3 ns between levels | 0.170 ns, 0.141 ns slow | flat clock report |
| Insertion delay | at most 5.1 ns | 2.49 ns slow, 1.05 ns fast | flat clock report |
| Hold buffers | under 10% of cell area | 0.67% | flat clock report |
| Clock gates at their flops (plan) | within 30 um of their flops' centre | 29.4 um worst (a lane gate), slot gates 7 to 9 um median | `make gate-distance` |
| Static IR drop at the steady-window power | 1.5% a level | 0.089% partition, 0.197% top | sign-off `ir` |
| DRC, LVS | clean | clean at both levels, the kit's extra DRC rules included | sign-off `drc`, `lvs` |
| Stricter antenna deck | no violation | 0 at both levels (GDS of the build of `300aca1`, same DEF as the clean run) | `make antenna-strict` |
| Scan chains | 10, every position | 10 of 10 shift 0 and 1 through every stage | `make own-checks` |
| Scan entered and left under both resets | `ID`, `STATUS` and frames as the model | pass, 656 outputs compared | `make scan-entry` |
| Control outputs known after reset | no X | none in 14,185 cycles | `make reset-x` (four-state) |
| Top timing model against flat timing | at most 20 ps optimistic | at most 10.8 ps optimistic (scan ports) on 2,770 figures; reset ports at most 14.5 ps pessimistic (4,517 ps optimistic in `b38e6bb`) | `make handoff` |
| `rbf_lanes` cells (estimate 17,000) | 1.5 x 34,000 | 23,572 (31,284 in release 1.1) | sign-off `size` |
| `rbf_top` cells (estimate 12,000) | 1.5 x 24,000 | 7,008 | sign-off `size` |
| Die, partition | 1.233 to 1.258 mm2 (lock) | 1116.96 x 1115.10 um, 1.246 mm2 (1.366 in release 1.1) | sign-off `goals` |
| Die, top | 5.869 to 5.988 mm2 (lock) | 2340.96 x 2532.60 um, 5.929 mm2 (6.412 in release 1.1) | sign-off `goals` |
| Starting utilization | 52% | 52.0% partition, 51.8% top (core less partitions and channels) | `scripts/area_check.py` |
| Plain channel between partitions | at most 30 um | 22.68 um | `scripts/area_check.py` |

## Open

Nothing stands in `signoff/pending`, and nothing is waived. The top's goal leaves 0.98 mW of margin on the steady
window. `ID` does not tell releases 1.0, 1.1 and 1.2 apart, and a load-flag write by an update in the swap cycle of
its own slot is reached by no run (design review G7); both need a change of the testbench, which is locked for this
release, so they wait for the next one. `test_mode` is held by case analysis in every mode as a static test pin. The
partition's own timing views still take its clock latency off the bounded `rst_core_n` check; the top's models and
flat timing do not. The timing models are compared with flat timing at the slow and fast corners, not at the
typical one. The static drop is computed with the grid fed over each level's own top straps rather than the chip's
bumps. CI's equivalence proof of the placed partition ties the reset synchronizer's two scan data pins low in its
netlist copy (`tools/README.rst`). Mutants that survive and that no run can show are argued in
`doc/verification.rst`.

## Layout of the repository

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog, one module per file; `rbf_pkg` holds `LANES_PER_GROUP` |
| `model/` | reference model (Python), bit-exact at the pins, and its self-test |
| `tb/`, `tests/` | top-level testbench; `tests/gen_cases.py` writes the vectors in `tests/cases/` |
| `constraints/` | SDC for `func` and `shift` at both levels |
| `flow/` | floorplan, grid, scan, placement, clock tree, repair, routing, fill, final and abstract stages, and the ECO stages (OpenROAD commands) |
| `tools/` | the synthesis script and the make rules that call the team's tools, with their versions (`tools/README.rst`) |
| `scripts/` | the project's own checks (floorplan, area, flat timing, clock report, clock gate placement, boundary margins, the top's part at the partition pins, scan shift and scan entry, antennas), budget views of the partition, power by class and gate activity, the 1.1 power reference, hand-off SDCs and their checks, GDS merge, pictures |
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
1 and 3 lanes a group, the partition through global placement with its placement checks (and on to its timing views, which the top's floorplan reads), the equivalence of that
netlist with the RTL, and `signoff run --early` on both levels after global placement. `make signoff` rebuilds both levels from synthesis to
GDS, runs the full sign-off of the partition and then of the top, and then the project's own checks (`make
own-checks`). `make handoff`, after it, writes and checks the hand-off views in `build/handoff`
(`doc/integration.rst`). `make eco ECO_CHANGE=FILE` makes a change on the routed top (`eco/README.rst`). Other targets:
`make place`, `make route`, `make gds`, `make views`, `make images`, `make antenna-strict`, `make pin-tables`,
`make gate-distance`, `make partition-budget`, `make scan-entry`; `scripts/reference_power.sh` measures release 1.1 on the locked window.

The bench builds at 1 and 3 lanes a group with `+define+RBF_LANES_PER_GROUP=N` (see `doc/verification.rst`).
