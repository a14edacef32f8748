# Emmet-RBF

Emmet-RBF is the cable demultiplexer and refocusing front end of a 3D cardiac ultrasound receive chip, in IHP SG13G2 at
120 MHz. It takes 24 cable channels of four interleaved sub-aperture slots each (40 MSPS, 12 bits), aligns each channel by
a programmed skew, delays each of the 96 slots by a time-varying fractional delay (a sample ring in SRAM and a cubic Farrow
interpolator) and emits 96 refocused 16-bit slots at 10 MSPS. Four hardened partitions `rbf_lanes` (two lanes and two ring
SRAMs each) sit in the top `rbf_top` with the refocus generator and its two table SRAMs.

![rbf_top after routing](runs/img/rbf_top_routed.png)

**Release 1.3.2, hand-off B** is the current hand-off, built by commit `464118f`. It is **not a new die**: the masks,
the GDS of both levels and `REVISION` (0x00010302) are those of release 1.3.2, and the rebuilt layouts are held to
digests of every layer and instance of the release's clean build. Only the partition's timing views, the top's
sign-off inputs that name them, the checks and the proofs change. The partition's views are now written, for each
grade, mode and corner, from the parasitics of the partition's own sign-off run of that grade, in place of the layout
flow's extraction; the top's sign-off at both grades reads them, and two new checks hold them to the partition's own
timing and, at every partition pin, to flat timing of both levels. A proof of the routed partition against its placed
netlist, and of that against the RTL, now runs on the build that is signed off. One `make signoff` in a clean
checkout of `464118f`, with an empty home, rebuilt both levels, found them equal to the release's layout digests,
wrote the partition's views of each grade from that grade's partition run and gave **SIGNOFF PASS** for `rbf_lanes`,
`rbf_top_132`, `rbf_lanes_133` and `rbf_top_133`, with the project's own checks passing at both grades, the views'
checks and the partition's proofs included; `make handoff` after it wrote and checked the views of both grades, and
`signoff run --release` gave SIGNOFF PASS for all four (`doc/release.rst`, runs record `views_signoff`). Commits after `464118f` change
only documents and records. Release 1.3.2 as first handed off stays rebuildable at `f0bd655`.

**Release 1.3.2** is the signed-off release: commit `f0bd655` built it first. One set of masks serves **two grades**
of the chip, with `clk_core` at **120 MHz** (8.333 ns, a cable at 40 MSPS) and at **133.3 MHz** (7.5 ns, a cable at
44.4 MSPS), with the function of release 1.3.1 in both. At 7.5 ns the routed 1.3.1 top missed by 6.2 ps on three bits
of the geometry table's read register, so release 1.3.2 is a **metal-only change** on it: the clock pins of two read
registers move to other existing leaves of the core tree, whose added wire delays the leaves of the failing bits, and
`REVISION` reads 0x00010302. No cell is added, removed, resized or moved. The masks that change are **Metal1 to Metal5
and Via1 to Via4**; every base layer and TopVia1, TopMetal1, TopVia2 and TopMetal2 are held. The partition and its
layout are those of release 1.3. One `make signoff` in a clean checkout of `f0bd655`, with an empty home, rebuilt
both levels of 1.3, held them to the start digests of `162d3e1`, made the 1.3.1 change, held it to its digest, made the
1.3.2 change and gave **SIGNOFF PASS** for `rbf_lanes` and `rbf_top_132` at 120 MHz and for `rbf_lanes_133` and
`rbf_top_133` at 133 MHz, with every one of the project's own checks passing at both grades; `make handoff` after it
wrote and checked the views of both grades, and `signoff run --release` gave SIGNOFF PASS for all four (`doc/release.rst`,
runs record `grade_133`, with a picture of the change in `runs/img/rbf_top_132_change.png`).

**Release 1.3.1** stays rebuildable at commit `5e7fc76`, **release 1.3** at `162d3e1`, **release 1.2** at `300aca1` and
**release 1.1** at `f77b243` (`git checkout COMMIT`, then `make signoff` and `make handoff`; runs records
`metal_change`, `spare_cells`, `scan_enable` and `signoff_release_1_1`). `make signoff-rbf_top signoff-rbf_top_131`
still signs off the 1.3 top and the 1.3.1 change on this branch.

## Targets and results

Figures of release 1.3.2, hand-off B, from the clean-checkout run of commit `464118f` and the `make handoff` after it,
unless the row says otherwise. Where a figure differs between the grades, the row gives 120 MHz / 133 MHz. The partition's are
those of its layout of release 1.3, which that run rebuilds. Power is judged on the steady window of the workload run,
in which every lane gives an output in every cycle; the bench runs at each grade's period. The last column names the
check or run; `runs/` holds the records and `runs/signoff.csv` the recorded figures.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Setup slack, slow corner, partition | at least 0 | +0.838 / +0.005 ns | sign-off `slack`, `rbf_lanes` / `rbf_lanes_133` |
| Setup slack, slow corner, top | at least 0 | +0.851 / +0.018 ns (1.3.1 top at 7.5 ns: −0.006 ns) | sign-off `slack`, `rbf_top_132` / `rbf_top_133` |
| Hold slack, fast corner | at least 0 | +0.062 ns partition, +0.043 ns top, at both grades | sign-off `slack` |
| Flat timing, `func` slow / fast | at least 0 | setup +0.838 / +2.805 ns at 120 MHz, +0.005 / +2.405 ns at 133 MHz; hold +0.188 / +0.043 ns | `make own-checks-132`, `make own-checks-133` |
| Flat timing, `shift` slow / fast | at least 0 | setup +6.552 / +7.468 ns, hold +0.188 / +0.043 ns | `make own-checks-132`, `make own-checks-133` |
| Geometry read register at 7.5 ns, flat | +10 ps (plan) | worst +17.7 ps (bit 2; 1.3.1: −6.6 ps at bit 32) | `make own-checks-133` (`endpoint-margin`) |
| Top's part at every partition pin | 5.0 / 4.5 ns `func`, 10.0 ns `shift`, 14.0 ns `scan_en` | worst 3.366 ns in `func` (`cfg_lane_en[1]` into `u_lanes0`), `scan_en` 12.457 ns | `make own-checks-132`, `make own-checks-133` |
| `scan_en` in `shift`, flat | at least 0 | setup +14.918 ns (slow), hold +0.599 ns (fast); into a partition +25.231 and +1.047 ns | `make own-checks-132` |
| Power on the steady window, partition | 37.73 / 41.92 mW (locked goals) | 36.26 / 40.29 mW | sign-off `power`, `goals` |
| Power on the steady window, top | 163.73 / 181.91 mW (locked goals) | 162.85 / 180.94 mW, margins 0.88 / 0.97 mW; the top's own 17.82 / 19.78 mW (the first hand-off: 162.86 mW, with the flow's partition pin loads) | sign-off `power`, `goals` |
| Static IR drop at each grade's power | 1.5% a level | 0.088 / 0.098% partition, 0.200 / 0.222% top | sign-off `ir` |
| Metal-only change | no cell added, removed, resized or moved | 0, 0, 0, 0; 4 pins moved, 8 nets rerouted (at most 8) | sign-off `frozen`, `goals` (`rbf_top_132`) |
| Base layers and held layers of the change | as the rebuilt 1.3.1 top | 0 changes on the base layers, TopVia1 to TopMetal2, ports, pins, pin order, outline and placement; the clock tree unchanged but the two moved read registers, excepted | sign-off `frozen` |
| Rebuilt starts | as their digests | 1.3 levels as `162d3e1` (77,408 and 32,743 instances, base and held layers); 1.3.1 top as its digest with every layer, metal included | `make start-digest`, `make start-digest-132` |
| Masks changed | only those of the touched nets' wires | Metal1 to Metal5, Via1 to Via4; every other net's wires as in 1.3.1 | `scripts/eco_wires.py` |
| Nets that the change joins | carry their signals | the two `REVISION` ties in every compared cycle; the two clock leaves by flat timing and the clock report | `make net-check`, `make own-checks-132` |
| Equivalence of the routed top with its RTL | every point decided | EQUIVALENT, 1,133 compare points (outputs and the pins of the partitions and table SRAMs) | `make eq-top` |
| `REVISION` and `ID` at 1, 2 and 3 lanes a group | interface | 0x00010302 at every size and first after each reset; 0x52424601, 0x52424602, 0x52424603 | bench `regport`, `size1`, `size3`, `resets` |
| Samples in and out per cycle | at least 8 | 8.000, 8.000 at both grades | bench `+test=workload` |
| Net latency | at most 18 cycles | 13 (raw 25 at d = 1) at both grades | bench `+test=workload` |
| Bench runs | all pass | 12 of 12 on the patched top at both grades, the size runs at 1 and 3 lanes a group; 11 of 11 partition and its own bench | sign-off `bench`, `make eco-132-bench-sizes`, `make bench-partition` |
| Bench on netlists | all pass | synthesized and final, 3 random starts and all ones, at both grades | sign-off `gatesim` |
| Coverage, lines and branches | 90% | 99.3%, 98.3% (top), 99.3%, 98.2% (partition) | sign-off `coverage` |
| Mutants, partition / top | 85% and 70% | 90.0%, 85.0% / 96.7%, 85.0% | sign-off `mutants` |
| Clock skew over both levels | at most 0.7 ns | 0.163 ns slow, 0.089 ns fast | flat clock report |
| Skew shares (plan) | 0.3 ns inside a partition, 0.3 ns between levels | 0.150 ns, 0.112 ns slow | flat clock report |
| Insertion delay | at most 5.1 ns | 2.51 ns slow, 1.08 ns fast | flat clock report |
| Clock-pin slew at typical | at most 150 ps | 72 ps top (1.3.1: 57 ps), 64 ps partition | sign-off `clocks` |
| Hold buffers | under 10% of cell area | 0.84%, none added by either change | flat clock report |
| DRC, LVS | clean | clean at both levels and on the change, the kit's extra DRC rules included | sign-off `drc`, `lvs` |
| Stricter antenna deck | no violation | 0 on the partition and the 1.3.2 top | `make antenna-strict` |
| Scan chains | 10, every position, spare flops included | 10 of 10 shift 0 and 1 through every stage; 2,176 and 2,177 flops a partition chain, 1,300 and 143 at the top | `make own-checks-132` |
| Spare and revision cells | fixed and unchanged to the routed layouts | 345 and 168 fixed cells unchanged | `make spare-kept` |
| Scan entered and left under both resets | `ID`, `STATUS` and frames as the model | pass, 656 outputs compared | `make scan-entry` |
| Control outputs known after reset | no X | none, patched RTL | `make reset-x` (four-state) |
| Top timing model against flat timing, slow, typical and fast | at most 20 ps optimistic | at most 11.4 ps optimistic on 4,155 figures at 120 MHz and on 2,073 at 133 MHz; reset ports at most 24.8 ps pessimistic | `make handoff` |
| Partition views against the partition's own timing, every port, both modes, slow, typical and fast, both grades | at most 20 ps optimistic, pin capacitance within 1% | at most 0.1 ps optimistic, capacitance within 0.35%; `rst_core_n` 3.0 to 12.5 ps pessimistic (the flow's views: 1,704 faults, up to 139.6 ps on clock to output) | `make view-arcs-rbf_lanes`, `make view-arcs-rbf_lanes_133` (own checks, `make handoff`) |
| Top with the partition views against flat timing at every partition pin, setup and hold, both modes, slow, typical and fast, both grades | at most 20 ps optimistic | at most 9.7 ps optimistic (`upd_slope[12]` setup, slow); the flow's views: 2,636 faults | `make view-flat` (own checks, `make handoff`) |
| Top's own sign-off in `shift` at the partition pins | judged by flat timing | reads the `func` views (the command takes a block's view by corner only): 4.35 ns optimistic on `rst_core_n` at the slow corner (2.70 typical, 1.74 fast), `scan_en` untimed there; flat timing in `shift` passes on every such path | `make view-flat` with the `func` views, `flat-timing-shift-*` |
| Parasitics of the partition views | the run that each grade's top configuration names, during that run, after the routed partition | both runs tied; seen failing on a copied run, on parasitics older than the routed partition, on the other grade's parasitics copied in and on the other grade's configuration | `make views-rbf_lanes`, `make views-rbf_lanes_133` in `make signoff` |
| Layouts of release 1.3.2 | as their digests (every instance and layer, metal and vias included) | partition and 1.3.2 top as the clean build of `f0bd655` (77,408 instances and 32 layers; 32,743 and 36) | `make layout-digest` in `make signoff` |
| Equivalence of the routed partition | every point decided | placed netlist against the RTL EQUIVALENT, 627 points; routed against placed EQUIVALENT, 22,380 points, register by register with the scan stitch and `scan_en` free | `make eq-partition` in `make own-checks-132` |
| `rbf_lanes` cells (estimate 17,000) | 1.5 x 34,000 | 23,572 synthesized, 27,766 routed | sign-off `size` |
| `rbf_top` cells (estimate 12,000) | 1.5 x 24,000 | 6,828 synthesized from the patched RTL, 10,149 routed | sign-off `size` |
| Die, partition | 1.233 to 1.258 mm2 (lock) | 1116.96 x 1115.10 um, 1.246 mm2 | sign-off `goals` |
| Die, top | 5.869 to 5.988 mm2 (lock) | 2340.96 x 2532.60 um, 5.929 mm2 | sign-off `goals` |
| Starting utilization | 52% | 52.4% partition (51.9% without spare cells), 52.0% top (51.8%) | `scripts/area_check.py` |
| Plain channel between partitions | at most 30 um | 22.68 um | `scripts/area_check.py` |

## Open

Nothing stands in `signoff/pending`, and nothing is waived. At 133 MHz the top's power leaves 0.97 mW of its goal and
the partition's worst path +5 ps; both pass as the layout stands, and the partition was not changed. Both grades are
signed off at the slow corner, so every good die meets both; the chip's production test sorts the dies by a functional
test at 7.5 ns, since the block's scan test captures at 40 ns only and no at-speed capture mode exists. The macros'
views give no cycle time, so the 133 MHz grade rests on their timing arcs at 7.5 ns. Sign-off's check of each level
against its RTL leaves the Farrow products and fraction powers of the partition (410 of 13,312 points) and the slope
products of the top (93 of 5,441) to random cycles; the top's own proof (`make eq-top`) decides every point at its
outputs and box pins, and the partition's two proofs (`make eq-partition`) carry the RTL to the routed partition;
the scan stitch itself is proved only between the placed and routed netlists, and checked by simulation. The proof
of the placed partition reaches an answer only while the scan stitch feeds the reset synchronizer's last stage from a
flop on the shared clock, as it does now (`tools/README.rst`). The top's own sign-off reads the partition's `func`
views in both modes, since the command takes a block's view by corner only: in `shift` it is 4.35 ns optimistic on
`rst_core_n` at the slow corner and does not time `scan_en` at the partition pins, which flat timing of both levels in
`shift` judges. The top was laid out with the layout flow's partition views, which the sign-off extraction shows up to
139.6 ps optimistic on clock to output; its layout is held, and its sign-off and flat timing pass with the new views.
The views' provenance check does not tell a parasitics file copied with its time stamp from the other grade's run of
the same minute, which is equal but for its date line. Flat timing counts the top's port budgets from the mean clock
arrival of all registers, the partitions' included, which lands 38 ps later at the slow corner than the mean over the
top's own registers that the interface and the top's sign-off use; the view-against-flat check names the sign-off's
register on both sides, but the flat checks of the own checks keep the later reference, so their hold at the input
ports and setup at the output ports are up to 38 ps optimistic (runs record `views_signoff`). The stricter antenna
deck was not run again for hand-off B, whose layouts equal by digest those on which it found nothing. None of the mutants that sign-off draws on the patched top falls in the logic
of release 1.3.1; ten faults placed by hand stand in. A read of `REVISION` tells release 1.3 and later from the earlier
releases, but a read alone cannot tell 1.0 from 1.1 or 1.2 at 1 and 2 lanes a group, nor 1.1 from 1.2. The spare pool
is sized by its share of the cells, and a change that opens a partition's spare gate is unmeasured (design review W1,
W3). The partition's own bench runs in CI and the own checks, not in sign-off. `test_mode` is held by case analysis in
every mode as a static test pin. The static drop is computed with the grid fed over each level's own top straps rather
than the chip's bumps. Mutants that survive and that no run can show are argued in `doc/verification.rst`.

## Layout of the repository

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog, one module per file; `rbf_pkg` holds `LANES_PER_GROUP` |
| `model/` | reference model (Python), bit-exact at the pins, and its self-test |
| `tb/`, `tests/` | top-level testbench and the partition's own bench; `tests/gen_cases.py` writes the vectors in `tests/cases/` |
| `constraints/` | SDC for `func` and `shift` at both levels, and for `func` of the 133 MHz grade (`*_133.func.sdc`) |
| `flow/` | floorplan, grid, scan, placement, clock tree, repair, routing, fill, final and abstract stages, and the stages of a metal-only change (OpenROAD commands) |
| `tools/` | the synthesis script and the make rules that call the team's tools, with their versions (`tools/README.rst`) |
| `scripts/` | the project's own checks (floorplan, area, flat timing, clock report, clock gate placement, boundary margins, the top's part at the partition pins, scan shift and scan entry, antennas), budget views of the partition, power by class and gate activity, the 1.1 power reference, the partition's timing views from each sign-off run with their provenance and checks (against the partition and against flat timing at every pin), hand-off SDCs and their checks, layout digests, GDS merge, pictures |
| `signoff/` | sign-off configurations and locked limits |
| `eco/` | the metal-only changes of releases 1.3.1 and 1.3.2 (`eco/132/`): their change files, settings, RTL, model and bench patches, the nets they join, the start digests of release 1.3 and of the 1.3.1 top, and the digests of the released 1.3.2 layouts (`eco/README.rst`) |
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
placement, the equivalence of the partition's netlist with the RTL, `signoff run --early` on both levels after global
placement, the function checks of the 1.3.1 change on its patched copy (`make ci-eco`), and those of the 1.3.2 change
with the benches of both levels at 7.5 ns (`make ci-132`).
`make signoff` rebuilds both levels of release 1.3 from synthesis to GDS, holds them to the start digests
(`make start-digest`), makes the change of release 1.3.1 on the routed top and holds it to its digest
(`make start-digest-132`), makes the change of release 1.3.2 on it (`make eco-132`), holds both final layouts to the
digests of release 1.3.2 (`make layout-digest`), runs the full sign-off of the partition and of the final top at
120 MHz (`rbf_lanes`, `rbf_top_132`) and at 133 MHz (`rbf_lanes_133`, `rbf_top_133`), two runs at a time, with the
partition's views of each grade written from its run between them (`make views-rbf_lanes`, `make
views-rbf_lanes_133`), and then the project's own checks at both grades (`make own-checks-132`, `make
own-checks-133`), which include the views' checks and the partition's proofs. `make handoff`, after it, writes and checks the hand-off views of both grades in
`build/handoff` from the changed top (`doc/integration.rst`). Other targets:
`make place`, `make route`, `make gds`, `make views`, `make images`, `make antenna-strict`, `make pin-tables`,
`make gate-distance`, `make partition-budget`, `make scan-entry`, `make spare-kept`, `make bench-partition`,
`make net-check`, `make eco-bench-sizes`, `make eq-top`, `make eq-partition`, `make view-arcs-rbf_lanes`, `make view-flat`, `make layout-digest`, `make signoff-rbf_top`, `make signoff-rbf_top_131`; `scripts/reference_power.sh` measures release 1.1 on the locked window.

The bench builds at 1 and 3 lanes a group with `+define+RBF_LANES_PER_GROUP=N` (see `doc/verification.rst`).
