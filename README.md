# Emmet-RBF

Emmet-RBF is the cable demultiplexer and refocusing front end of a 3D cardiac ultrasound receive chip, in IHP SG13G2 at
120 MHz. It takes 24 cable channels of four interleaved sub-aperture slots each (40 MSPS, 12 bits), aligns each channel by
a programmed skew, delays each of the 96 slots by a time-varying fractional delay (a sample ring in SRAM and a cubic Farrow
interpolator) and emits 96 refocused 16-bit slots at 10 MSPS. Four hardened partitions `rbf_lanes` (two lanes and two ring
SRAMs each) sit in the top `rbf_top` with the refocus generator and its two table SRAMs.

![rbf_top after routing](runs/img/rbf_top_routed.png)

**Release 1.3.1** is the signed-off release: commit `5e7fc76` builds it. It is a **metal-only change** on the routed top of
release 1.3: `STATUS` bit 7 `realigned` tells a realignment of the top's frame counter from a lone misplaced marker, and
`REVISION` reads 0x00010301. The change moves 24 pins onto spare cells that release 1.3 placed (seven of one north-band
group, a buffer and a tie-high of the spine groups, the top's spare clock gate, `REVISION` bit 0) and adds, removes,
resizes or moves no cell. The masks that change are **Metal1 to Metal5 and Via1 to Via4**; every base layer and
TopVia1, TopMetal1, TopVia2 and TopMetal2 are held. The partition and its views are those of release 1.3. One
`make signoff` in a clean checkout of `5e7fc76`, with an empty home, rebuilt both levels of 1.3, held them to the start
digests of `162d3e1`, made the change and gave **SIGNOFF PASS** for `rbf_lanes`, the 1.3 `rbf_top` and the change
`rbf_top_131`, with every one of the project's own checks passing on both tops; `make handoff` after it wrote and
checked the views from the changed top, and `signoff run --release` gave SIGNOFF PASS for all three (`doc/release.rst`,
runs record `metal_change`, with a picture of the change in `runs/img/rbf_top_131_change.png`). Later commits change
only documents, records and pictures.

**Release 1.3** stays rebuildable at commit `162d3e1`, **release 1.2** at `300aca1` and **release 1.1** at `f77b243`
(`git checkout COMMIT`, then `make signoff` and `make handoff`; runs records `spare_cells`, `scan_enable` and
`signoff_release_1_1`). Release 1.3 added `REVISION` and spare cells at both levels (`doc/plan.rst`, Release 1.3).

## Targets and results

Figures of release 1.3.1 from the clean-checkout run of commit `5e7fc76` and the `make handoff` after it, unless the row
says otherwise; the partition's are those of its layout of release 1.3, which that run rebuilds. Power is judged on the
steady window of the workload run (192,726 to 208,510 ns), in which every lane gives an output in every cycle. The last
column names the check or run; `runs/` holds the records and `runs/signoff.csv` the recorded figures.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Metal-only change | no cell added, removed, resized or moved | 0, 0, 0, 0; 24 pins moved, 23 nets rerouted | sign-off `frozen`, `goals` (`rbf_top_131`) |
| Base layers and held layers of the change | as the rebuilt 1.3 top | 0 changes on the base layers, TopVia1, TopMetal1, TopVia2 and TopMetal2; ports, pins, pin order, outline, placement and clock tree unchanged | sign-off `frozen` |
| Rebuilt 1.3 start | as the digest of `162d3e1` | 77,408 and 32,743 instances, 8 base layers a level and 4 and 8 layer records of TopVia1 to TopMetal2 match | `make start-digest` |
| Masks changed | only those of the touched nets' wires | Metal1 to Metal5, Via1 to Via4; every other net's wires as in 1.3 | `scripts/eco_wires.py` |
| Nets that the change joins | carry their RTL signals | 9 of 9 in every one of 183,442 cycles of six cases | `make net-check` |
| `STATUS.realigned` | interface | set by a realignment while locked and not by a lone misplaced marker or the first lock, cleared by a write of one (a set in the same cycle wins) and by a core reset, kept by a register reset, unchanged under a held read | bench `frames`, `regport`, `resets` |
| `REVISION` and `ID` at 1, 2 and 3 lanes a group | interface | 0x00010301 at every size and first after each reset; 0x52424601, 0x52424602, 0x52424603 | bench `regport`, `size1`, `size3`, `resets` |
| Power on the steady window, partition | 37.73 mW (75% of 1.1, locked goal) | 36.26 mW (1.2: 36.39 mW; 1.1: 50.31 mW) | sign-off `power`, `goals` |
| Power on the steady window, top | 163.73 mW (75% of 1.1, locked goal) | 162.85 mW, of which the top's own 17.82 mW; opening its spare gate added 0.26 mW (1.3: 162.59 mW; 1.2: 162.75 mW; 1.1: 218.31 mW) | sign-off `power`, `goals` |
| Spare cells, partition / top | 1 to 1.5% of the cells (plan) | 349 of 27,766 cells (1.26%) / 122 of 10,149 (1.20%), 9 of them and a tie-high now in use | sign-off `size`, `doc/plan.rst` |
| Top's part at every partition pin | within the partition budgets (5.0 ns `func`, 10.0 ns `shift`, 14.0 ns `scan_en`) | worst 3.366 ns in `func` (`cfg_lane_en[1]` into `u_lanes0`), `scan_en` 12.457 ns | `make own-checks-131` |
| `scan_en` in `shift`, flat | at least 0 | setup +14.918 ns (slow), hold +0.599 ns (fast); into a partition +25.231 and +1.047 ns | `make own-checks-131` |
| Samples in and out per cycle | at least 8 | 8.000, 8.000 | bench `+test=workload` |
| Net latency | at most 18 cycles | 13 (raw 25 at d = 1) | bench `+test=workload` |
| Bench runs | all pass | 12 of 12 on the patched top, the size runs at 1 and 3 lanes a group; 11 of 11 partition and its own bench | sign-off `bench`, `make eco-bench-sizes`, `make bench-partition` |
| Bench on netlists | all pass | synthesized and final, 3 random starts and all ones | sign-off `gatesim` |
| Coverage, lines and branches | 90% | 99.3%, 98.3% (top), 99.3%, 98.2% (partition) | sign-off `coverage` |
| Mutants, partition | 85% and 70% | 90.0%, 85.0% | sign-off `mutants`, `rbf_lanes` |
| Mutants, top | 85% and 70% | 96.7%, 85.0% (none drawn in the new logic; ten hand-placed faults all caught) | sign-off `mutants`, `rbf_top_131` |
| Setup slack, slow corner | at least 0 | +0.838 ns partition, +0.827 ns top | sign-off `slack` |
| Hold slack | at least 0 | +0.062 ns partition, +0.044 ns top | sign-off `slack` |
| Flat timing, `func` slow / fast | at least 0 | setup +0.826 / +2.805 ns, hold +0.190 / +0.044 ns | `make own-checks-131` |
| Flat timing, `shift` slow / fast | at least 0 | setup +6.552 / +7.468 ns, hold +0.190 / +0.044 ns | `make own-checks-131` |
| Clock skew over both levels | at most 0.7 ns | 0.163 ns slow, 0.089 ns fast, spare flops included | flat clock report |
| Skew shares (plan) | 0.3 ns inside a partition, 0.3 ns between levels | 0.150 ns, 0.112 ns slow | flat clock report |
| Insertion delay | at most 5.1 ns | 2.51 ns slow, 1.08 ns fast | flat clock report |
| Hold buffers | under 10% of cell area | 0.84%, none added by the change | flat clock report |
| Static IR drop at the steady-window power | 1.5% a level | 0.088% partition, 0.200% top | sign-off `ir` |
| DRC, LVS | clean | clean at both levels and on the change, the kit's extra DRC rules included | sign-off `drc`, `lvs` |
| Stricter antenna deck | no violation | 0 on the partition, the 1.3 top and the change | `make antenna-strict` |
| Scan chains | 10, every position, spare flops included | 10 of 10 shift 0 and 1 through every stage; 2,176 and 2,177 flops a partition chain, 1,300 and 143 at the top, the used spare flop in its place | `make own-checks-131` |
| Spare and revision cells | fixed and unchanged to the routed layouts | 345 and 168 fixed cells unchanged, the used ones included | `make spare-kept` |
| Scan entered and left under both resets | `ID`, `STATUS` and frames as the model | pass, 656 outputs compared | `make scan-entry` |
| Control outputs known after reset | no X | none in 14,185 cycles, patched RTL | `make reset-x` (four-state) |
| Top timing model against flat timing, slow, typical and fast | at most 20 ps optimistic | at most 11.4 ps optimistic on 4,155 figures; reset ports at most 24.7 ps pessimistic | `make handoff` |
| `rbf_lanes` cells (estimate 17,000) | 1.5 x 34,000 | 23,572 synthesized, 27,766 routed | sign-off `size` |
| `rbf_top` cells (estimate 12,000) | 1.5 x 24,000 | 6,864 synthesized from the patched RTL, 10,149 routed | sign-off `size` |
| Die, partition | 1.233 to 1.258 mm2 (lock) | 1116.96 x 1115.10 um, 1.246 mm2 | sign-off `goals` |
| Die, top | 5.869 to 5.988 mm2 (lock) | 2340.96 x 2532.60 um, 5.929 mm2 | sign-off `goals` |
| Starting utilization | 52% | 52.4% partition (51.9% without spare cells), 52.0% top (51.8%) | `scripts/area_check.py` |
| Plain channel between partitions | at most 30 um | 22.68 um | `scripts/area_check.py` |

## Open

Nothing stands in `signoff/pending`, and nothing is waived. Opening the top's spare gate cost 0.26 mW, so the top's
goal leaves 0.88 mW of margin on the steady window. None of the mutants that sign-off draws on the patched top falls in
the new logic; ten faults placed by hand stand in, and each fails a bench run (`doc/verification.rst`). The new
checks are appended to three existing bench runs, since sign-off takes at most twelve runs a bench. A read of
`REVISION` tells release 1.3 and later from the earlier releases, but a read alone cannot tell 1.0 from 1.1 or 1.2 at
1 and 2 lanes a group, nor 1.1 from 1.2. The spare pool is sized by its share of the cells, not by a worked change, and
a change that opens a partition's spare gate clocks 23 flops in each partition, whose power no run measures (design
review W1, W3). The partition's own bench runs in CI and the own checks, not in sign-off. `test_mode` is held by case
analysis in every mode as a static test pin. The partition's own timing views still take its clock latency off the
bounded `rst_core_n` check; the top's models and flat timing do not. The static drop is computed with the grid fed
over each level's own top straps rather than the chip's bumps. CI's equivalence proof of the placed partition reaches an
answer only while the scan stitch feeds the reset synchronizer's last stage from a flop on the shared clock, as it does
now (`tools/README.rst`). Mutants that survive and that no run can show are argued in `doc/verification.rst`.

## Layout of the repository

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog, one module per file; `rbf_pkg` holds `LANES_PER_GROUP` |
| `model/` | reference model (Python), bit-exact at the pins, and its self-test |
| `tb/`, `tests/` | top-level testbench and the partition's own bench; `tests/gen_cases.py` writes the vectors in `tests/cases/` |
| `constraints/` | SDC for `func` and `shift` at both levels |
| `flow/` | floorplan, grid, scan, placement, clock tree, repair, routing, fill, final and abstract stages, and the stages of a metal-only change (OpenROAD commands) |
| `tools/` | the synthesis script and the make rules that call the team's tools, with their versions (`tools/README.rst`) |
| `scripts/` | the project's own checks (floorplan, area, flat timing, clock report, clock gate placement, boundary margins, the top's part at the partition pins, scan shift and scan entry, antennas), budget views of the partition, power by class and gate activity, the 1.1 power reference, hand-off SDCs and their checks, GDS merge, pictures |
| `signoff/` | sign-off configurations and locked limits |
| `eco/` | the metal-only change of release 1.3.1: its change file, settings, RTL, model and bench patches, the nets it joins, and the start digests of release 1.3 (`eco/README.rst`) |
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
global placement, and the function checks of the 1.3.1 change on the patched copy of the sources (`make ci-eco`).
`make signoff` rebuilds both levels of release 1.3 from synthesis to GDS, holds them to the start digests
(`make start-digest`), makes the change of release 1.3.1 on the routed top (`make eco`), runs the full sign-off of the
partition, of the 1.3 top and of the change, and then the project's own checks on both tops (`make own-checks`,
`make own-checks-131`). `make handoff`, after it, writes and checks the hand-off views in `build/handoff` from the
changed top (`doc/integration.rst`). Other targets:
`make place`, `make route`, `make gds`, `make views`, `make images`, `make antenna-strict`, `make pin-tables`,
`make gate-distance`, `make partition-budget`, `make scan-entry`, `make spare-kept`, `make bench-partition`,
`make net-check`, `make eco-bench-sizes`; `scripts/reference_power.sh` measures release 1.1 on the locked window.

The bench builds at 1 and 3 lanes a group with `+define+RBF_LANES_PER_GROUP=N` (see `doc/verification.rst`).
