# Emmet-RBF

Emmet-RBF is the cable demultiplexer and refocusing front end of a 3D cardiac ultrasound receive chip, in IHP SG13G2 at
120 MHz. It takes 24 cable channels of four interleaved sub-aperture slots each (40 MSPS, 12 bits), aligns each channel by
a programmed skew, delays each of the 96 slots by a time-varying fractional delay (a sample ring in SRAM and a cubic Farrow
interpolator) and emits 96 refocused 16-bit slots at 10 MSPS. Four hardened partitions `rbf_lanes` (two lanes and two ring
SRAMs each) sit in the top `rbf_top` with the refocus generator and its two table SRAMs.

![rbf_top after routing](runs/img/rbf_top_routed.png)

**Release 1.3** is the signed-off release: commit `162d3e1` builds it. One `make signoff` in a clean checkout of that
commit, with an empty home, gave **SIGNOFF PASS** for `rbf_lanes` and `rbf_top` with the power goals of the locked
limits, and every one of the project's own checks passed; `make handoff` after it wrote and checked the views, and
`signoff run --release` on the same layouts gave SIGNOFF PASS at both levels (`doc/release.rst`, runs record
`spare_cells`). Later commits change only documents, records and pictures. Release 1.3 adds the `REVISION` register
(0x0011, 0x00010300), whose 24 bits come from tie-cell pairs that a change of metal alone can rewire, and spare cells
at both levels: 23 groups of 15 cells in each partition and 8 at the top, fixed before global placement, with the spare
flops on the scan chains behind clock gates that only `test_mode` opens (`doc/plan.rst`, Release 1.3). The release
after it is planned as a metal-only change on its routed database. Its function is otherwise that of release 1.2.

**Release 1.2** stays rebuildable at commit `300aca1` and **release 1.1** at commit `f77b243` (`git checkout COMMIT`,
then `make signoff` and `make handoff`; runs records `scan_enable` and `signoff_release_1_1`).

## Targets and results

Figures of release 1.3 from the clean-checkout run of commit `162d3e1` and the `make handoff` after it, unless the
row says otherwise. Power is judged on the steady window of the workload run (192,726 to 208,510 ns), in which every
lane gives an output in every cycle; the whole-run figures beside it are those of the runs named. The last column
names the check or run; `runs/` holds the records and `runs/signoff.csv` the recorded figures.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Power on the steady window, partition | 37.73 mW (75% of 1.1, locked goal) | 36.26 mW, of which the spare cells 0.016 mW; 1.2: 36.39 mW; 1.1: 50.31 mW (`scripts/reference_power.sh` on `f77b243`) | sign-off `power`, `goals` |
| Power on the steady window, top | 163.73 mW (75% of 1.1, locked goal) | 162.59 mW, of which the top's own 17.56 mW and its spare cells 0.010 mW with 0.016 mW for the buffers ahead of their gate; 1.2: 162.75 mW; 1.1: 218.31 mW | sign-off `power`, `goals` |
| Spare cells, partition / top | 1 to 1.5% of the cells (plan) | 349 of 27,766 cells (1.26%), 1.11% of the cell area / 122 of 10,149 (1.20%), 1.11% | sign-off `size`, `doc/plan.rst` |
| `REVISION` and `ID` at 1, 2 and 3 lanes a group | interface | 0x00010300 at every size; 0x52424601, 0x52424602, 0x52424603 | bench `regport`, `size1`, `size3`, `resets` |
| Power on the whole workload run (for comparison only) | none | 1.2 as frozen (`6ad99ed`): 11.00 and 53.95 mW; 1.1 (`f77b243`): 18.54 and 84.13 mW | sign-off `power` of those runs |
| Top's part at every partition pin | within the partition budgets (5.0 ns `func`, 10.0 ns `shift`, 14.0 ns `scan_en`) | worst 3.362 ns in `func` (`cfg_lane_en[1]` into `u_lanes0`), `scan_en` 12.457 ns | `make partition-budget` |
| `scan_en` in `shift`, flat | at least 0 | setup +14.919 ns (slow), hold +0.603 ns (fast); into a partition +25.232 and +1.047 ns | `make own-checks` (flat timing) |
| Samples in and out per cycle | at least 8 | 8.000, 8.000 | bench `+test=workload` |
| Net latency | at most 18 cycles | 13 (raw 25 at d = 1) | bench `+test=workload` |
| Bench runs | all pass | 11 of 11 partition, 12 of 12 top, the size runs at 1 and 3 lanes a group, and the partition's own bench (`update_swap`) | sign-off `bench`, `make bench-sizes`, `make bench-partition` |
| Bench on netlists | all pass | synthesized and final, 3 random starts and all ones | sign-off `gatesim` |
| Coverage, lines and branches | 90% | 99.3%, 98.2% at both levels | sign-off `coverage` |
| Mutants, partition | 85% and 70% | 90.0%, 85.0% | sign-off `mutants`, `rbf_lanes` |
| Mutants, top | 85% and 70% | 96.7%, 85.0% | sign-off `mutants`, `rbf_top` |
| Setup slack, slow corner | at least 0 | +0.838 ns partition, +0.827 ns top | sign-off `slack` |
| Hold slack | at least 0 | +0.062 ns partition, +0.043 ns top | sign-off `slack` |
| Gating checks of the clock gates | at least 0 | setup +1.965 ns (slow), hold +0.490 ns (fast) | flat clock report |
| Flat timing, `func` slow / fast | at least 0 | setup +0.826 / +2.805 ns, hold +0.188 / +0.043 ns | `make own-checks` |
| Flat timing, `shift` slow / fast | at least 0 | setup +6.551 / +7.468 ns, hold +0.188 / +0.043 ns | `make own-checks` |
| Clock skew over both levels | at most 0.7 ns | 0.170 ns slow, 0.089 ns fast, spare flops included | flat clock report |
| Skew shares (plan) | 0.3 ns inside a partition, 0.3 ns between levels | 0.150 ns, 0.115 ns slow | flat clock report |
| Insertion delay | at most 5.1 ns | 2.51 ns slow, 1.08 ns fast | flat clock report |
| Hold buffers | under 10% of cell area | 0.84% | flat clock report |
| Clock gates at their flops (plan) | within 30 um of their flops' centre | 23.0 um worst (the shared gate), slot gates 6 to 7 um median | `make gate-distance` |
| Static IR drop at the steady-window power | 1.5% a level | 0.088% partition, 0.199% top | sign-off `ir` |
| DRC, LVS | clean | clean at both levels, the kit's extra DRC rules included | sign-off `drc`, `lvs` |
| Stricter antenna deck | no violation | 0 at both levels (GDS of the clean-checkout run) | `make antenna-strict` |
| Scan chains | 10, every position, spare flops included | 10 of 10 shift 0 and 1 through every stage; 2,176 and 2,177 flops a partition chain (23 spare flops each), 1,300 and 143 at the top (12 and 4 spare) | `make own-checks` |
| Spare and revision cells | fixed, tied and clocked as planned, unchanged to the routed layout | 23 and 8 groups on their grid, every check of the floorplan check, 345 and 168 fixed cells unchanged | floorplan check (CI), `make spare-kept` |
| Scan entered and left under both resets | `ID`, `STATUS` and frames as the model | pass, 656 outputs compared | `make scan-entry` |
| Control outputs known after reset | no X | none in 14,185 cycles | `make reset-x` (four-state) |
| Top timing model against flat timing, slow, typical and fast | at most 20 ps optimistic | at most 11.4 ps optimistic on 4,155 figures; reset ports at most 24.7 ps pessimistic | `make handoff` |
| `rbf_lanes` cells (estimate 17,000) | 1.5 x 34,000 | 23,572 synthesized, 27,766 routed (31,284 synthesized in release 1.1) | sign-off `size` |
| `rbf_top` cells (estimate 12,000) | 1.5 x 24,000 | 6,819 synthesized, 10,149 routed | sign-off `size` |
| Die, partition | 1.233 to 1.258 mm2 (lock) | 1116.96 x 1115.10 um, 1.246 mm2 (1.366 in release 1.1) | sign-off `goals` |
| Die, top | 5.869 to 5.988 mm2 (lock) | 2340.96 x 2532.60 um, 5.929 mm2 (6.412 in release 1.1) | sign-off `goals` |
| Starting utilization | 52% | 52.4% partition (51.9% without spare cells), 52.0% top (51.8%), top over the core less partitions and channels | `scripts/area_check.py` |
| Plain channel between partitions | at most 30 um | 22.68 um | `scripts/area_check.py` |

## Open

Nothing stands in `signoff/pending`, and nothing is waived. The top's goal leaves 1.14 mW of margin on the steady
window. A read of `REVISION` tells release 1.3 and later from the earlier releases, but a read alone cannot tell 1.0
from 1.1 or 1.2 at 1 and 2 lanes a group, nor 1.1 from 1.2. The spare pool is sized by its share of the cells, not by
a worked change: the top's 12 core-clock spare flops and 72 logic cells would not hold a change the size of release
1.1's, and a change that opens a spare gate clocks 23 flops in each partition, whose power no run measures (design
review W1, W3). The partition's own bench, which covers an update in the swap cycle of its own slot, runs in CI and
the own checks, not in sign-off, so sign-off's mutant scores do not count it. `test_mode` is held by case analysis in
every mode as a static test pin. The partition's own timing views still take its clock latency off the bounded
`rst_core_n` check; the top's models and flat timing do not. The static drop is computed with the grid fed over each
level's own top straps rather than the chip's bumps. CI's equivalence proof of the placed partition ties the reset
synchronizer's two scan data pins low in its netlist copy (`tools/README.rst`). Mutants that survive and that no run
can show are argued in `doc/verification.rst`.

## Layout of the repository

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog, one module per file; `rbf_pkg` holds `LANES_PER_GROUP` |
| `model/` | reference model (Python), bit-exact at the pins, and its self-test |
| `tb/`, `tests/` | top-level testbench and the partition's own bench; `tests/gen_cases.py` writes the vectors in `tests/cases/` |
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
1 and 3 lanes a group, the partition's own bench, the partition through global placement with its placement checks
(and on to its timing views, which the top's floorplan reads), the floorplan check of the top after its global
placement, the equivalence of the partition's netlist with the RTL, and `signoff run --early` on both levels after
global placement. `make signoff` rebuilds both levels from synthesis to
GDS, runs the full sign-off of the partition and then of the top, and then the project's own checks (`make
own-checks`). `make handoff`, after it, writes and checks the hand-off views in `build/handoff`
(`doc/integration.rst`). `make eco ECO_CHANGE=FILE` makes a change on the routed top (`eco/README.rst`). Other targets:
`make place`, `make route`, `make gds`, `make views`, `make images`, `make antenna-strict`, `make pin-tables`,
`make gate-distance`, `make partition-budget`, `make scan-entry`, `make spare-kept`, `make bench-partition`; `scripts/reference_power.sh` measures release 1.1 on the locked window.

The bench builds at 1 and 3 lanes a group with `+define+RBF_LANES_PER_GROUP=N` (see `doc/verification.rst`).
