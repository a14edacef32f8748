# Emmet-RBF

Emmet-RBF is the cable demultiplexer and refocusing front end of a 3D cardiac ultrasound receive chip, in IHP SG13G2 at
120 MHz. It takes 24 cable channels of four interleaved sub-aperture slots each (40 MSPS, 12 bits), aligns each channel by
a programmed skew, delays each of the 96 slots by a time-varying fractional delay (a sample ring in SRAM and a cubic Farrow
interpolator) and emits 96 refocused 16-bit slots at 10 MSPS. Four hardened partitions `rbf_lanes` (two lanes and two ring
SRAMs each) sit in the top `rbf_top` with the refocus generator and its two table SRAMs.

<img src="runs/img/rbf_top_routed.png" alt="rbf_top after routing" width="320">

Release 1.5.0 is signed off. One die serves two grades, with `clk_core` at 120 MHz and at 133.3 MHz, and `REVISION`
reads 0x00010500. The release repairs one fault of release 1.4.0: at 3 lanes a group, a stop whose last zone a
realignment shortened left the last lane load flags that the next prologue took, so that lane gave valid outputs before
line 0. Both levels are laid out again from synthesis. The figures below come from one `make signoff` and `make
handoff` in a clean checkout of commit `d588393` with an empty home (runs record `release_1_5_0`), and the commits
after it change only documents and records. The releases from 1.0 on, with the commit that rebuilds each, are listed in
the release notes (`doc/release.rst`). The change files, patches and stage scripts of the metal-only changes of releases
1.3.1 and 1.3.2 stay in `eco/`, `flow/` and `scripts/` outside the build and CI, and run at commit `d873604`.

## Targets and results

Where the grades differ, a figure reads 120 MHz / 133 MHz. Power is taken on the steady window of the workload run, in
which every lane gives an output in every cycle.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Samples in and out per cycle | at least 8 | 8.000 and 8.000 at both grades | bench `workload` |
| Latency beyond the programmed delay | at most 18 cycles | 13 at both grades | bench `workload` |
| Lanes per partition | 1 to 3 | bench passes at 1, 2 and 3 | bench `size1`, `size3`, sign-off `bench` |
| Setup slack, slow corner, OCV | at least 0 | partition +0.902 / +0.069 ns, top +0.892 / +0.059 ns | sign-off `slack` |
| Hold slack, fast corner | at least 0 | partition +0.068 ns, top +0.052 ns at both grades | sign-off `slack` |
| Flat timing of both levels, `func` | at least 0 | setup +0.882 / +0.049 ns slow, +2.893 / +2.493 ns fast; hold +0.224 ns slow, +0.052 ns fast | `flat-timing-*` in `make own-checks` / `-133` |
| Flat timing of both levels, `shift` | at least 0 | setup +6.564 ns slow, +7.475 ns fast; hold +0.224 ns, +0.052 ns | as above |
| `clk_core` ports against their budgets (samples 3.3 ns in, 3.7 ns out), flat | at least 0 | setup at the inputs +1.321 / +0.921 ns (`rst_core_n` recovery), at the outputs +2.215 / +1.382 ns (slow); hold at the inputs +0.086 ns, at the outputs +0.105 ns (fast) | `flat-timing-*` |
| Partition port budgets, one set for all four placements | 5.0 / 4.5 ns `func`, 10.0 ns `shift`, 14.0 ns `scan_en` | top's part at most 3.346 ns in `func`, 12.091 ns on `scan_en` | `make partition-budget` |
| Clock skew over both levels | at most 0.7 ns | 0.379 ns slow, 0.171 ns fast | flat clock report |
| Insertion delay | at most 5.1 ns | 2.52 ns slow, 1.06 ns fast | flat clock report |
| Hold buffers | under 10% of cell area | 0.80% | flat clock report |
| Static IR drop | 1.5% a level (lock; 3% a rail in the specification) | partition 0.108 / 0.120%, top 0.210 / 0.234% | sign-off `ir` |
| Power, partition | 37.73 / 41.92 mW (locked goals) | 36.25 / 40.28 mW | sign-off `power` |
| Power, top with its partitions | 163.73 / 181.91 mW (locked goals) | 162.93 / 181.03 mW | sign-off `power` |
| Die, partition | 1.233 to 1.258 mm2 (lock) | 1116.96 x 1115.10 um, 1.246 mm2 | sign-off `goals` |
| Die, top | 5.869 to 5.988 mm2 (lock) | 2340.96 x 2532.60 um, 5.929 mm2 | sign-off `goals` |
| Starting utilization | 52% | 52.5% partition, 52.0% top | `scripts/area_check.py` |
| Plain channel between partitions | at most 30 um | 22.68 um | `scripts/area_check.py` |
| Cells, partition (estimate 17,000) | 1.5 x 34,000 | 23,674 synthesized, 27,939 routed | sign-off `size` |
| Cells, top (estimate 12,000) | 1.5 x 24,000 | 6,821 synthesized, 11,161 routed | sign-off `size` |
| Coverage, lines and branches | 90% | top 99.3% and 98.3%, partition 99.3% and 98.2% | sign-off `coverage` |
| Mutants caught, all modules and control logic | 85% and 70% | partition 90.0% and 80.0%, top 90.0% and 85.0% | sign-off `mutants` |
| Final netlist against the synthesized one and the RTL | equal | sign-off `equiv` and `rtl` pass; the project's proofs decide every point of the routed top (1,133) and of the routed partition (627 and 22,380) | sign-off, `make eq-top`, `make eq-partition` |
| DRC, LVS, antennas | clean | clean at both levels, the kit's extra DRC rules and a stricter antenna deck included | sign-off `drc`, `lvs`, `make antenna-strict` |
| Full scan, 10 chains | every stage shifts 0 and 1 | 10 of 10 | `make own-checks` (`scan-shift-*`) |
| Control outputs after reset | never unknown | none | `make reset-x` |
| SRAM pins through a core reset | no change between clock edges | none at the tables and rings, every table word kept | `make bench-table-reset` |
| Timing views for the chip | at most 20 ps optimistic | top's models 5.5 ps against flat; partition's views 0.1 ps against the partition, 11.6 ps against flat at every partition pin | `make handoff` |

## Open

Nothing stands in `signoff/pending` and nothing is waived. These points are known and not closed.

| Item | Figure | Cause | What stands in |
|---|---|---|---|
| Top's own sign-off in `shift` at the partition pins | 4.35 ns optimistic on `rst_core_n` (slow) in release 1.3.2, not measured again; `scan_en` untimed there | the sign-off command takes a block's view by corner only, so it reads the `func` views in both modes | flat timing of both levels in `shift`, and `make view-flat` with the `shift` views |
| Top laid out with the layout flow's partition views | up to 139.6 ps optimistic on clock to output in release 1.3.2, not measured again | the layout flow times the partition with budget views from the layout tool's extraction | sign-off and flat timing with the views from the sign-off parasitics pass |
| Reference register of the port budgets | the project's checks and the standalone SDCs count from other registers than the sign-off's session at the typical and fast corners, at most 0.5 ps apart | near ties at the mean, which the two sessions break differently | both pick a register of the top, as the interface does |
| Margins at 133 MHz | partition setup +69 ps, top +59 ps; top's power 0.80 / 0.88 mW under its goals at 120 / 133 MHz | the locked power goals leave about 0.5% over release 1.4.0; the closure stages aim at 7.5 ns | all pass |
| Clock skew between the levels | 0.379 ns at the slow corner, over the plan's share of 0.3 ns (marked OVER by the flat clock report) | the tables take their clock one leaf early and 31 of their read registers one buffer late, which the tables' 6.85 ns read at 7.5 ns needs | the skew limit of 0.7 ns; every path across the levels is timed flat and passes |
| Grade sort | functional test at 7.5 ns only | scan captures at 40 ns; no at-speed capture mode | the chip's production test |
| Macros at 7.5 ns | no cycle time in their views | the kit's SRAM views | their timing arcs |
| SRAM pins through a core reset | the bench shows no pin change and no lost word, but the kit's SRAM model does not corrupt a word on a violation | a simulation model | the pin check of `make bench-table-reset`, and the timed paths to every SRAM pin |
| Sign-off's equivalence | Farrow products and fraction powers (410 of 13,312 points) and the top's slope products (93 of 5,441) left to random cycles | multipliers | `make eq-top`, `make eq-partition` |
| Scan stitch | proved only between the placed and routed partition; the placed proof needs the current stitch order | the proof of the placed partition | scan shift simulation |
| `REVISION` of earlier releases | a read cannot tell 1.0 from 1.1 or 1.2 at 1 and 2 lanes, nor 1.1 from 1.2 | those releases had no revision register | none |
| Spare pool | a change that opens a partition's spare gate is unmeasured | sized by its share of the cells (design review W1, W3) | none |
| Digests of the 1.5.0 layouts | none kept | a new layout; the digests in `eco/` belong to the layouts of 1.3 and 1.3.1 | a rebuild gives the same layout; a later metal-only change would need them first |
| Partition's own bench | not run by sign-off | sign-off runs the top's bench | CI and `make bench-partition` |
| `test_mode` | held by case analysis in every mode | a static test pin | none |
| Static drop | fed over each level's own top straps | the chip's bumps are not known | none |
| Surviving mutants | listed, with why no run can show them | equivalent or unobservable | `doc/verification.rst` |

## Building and testing

Required tools: the installed `signoff` command (the project's sign-off), Verilator, Yosys, OpenROAD, OpenSTA, KLayout,
ImageMagick, Python 3, GNU make, and the synthesis, layout, simulation and equivalence tools listed with their versions
in `tools/README.rst`. The IHP SG13G2 kit is read from `$PDK_ROOT` (default `/opt/pdk`) and the flow platform from
`$FLOW_HOME` (default `/opt/orfs/flow`).

The test command, which CI runs through `.ci/run`, is

    make ci

It runs the model's self-test, `signoff run --only lock,design,bench,coverage,mutants` at both levels, the benches at
1 and 3 lanes a group, the partition's own bench, the runs of the repairs of releases 1.4.0 and 1.5.0 (`make
bench-repair`, `make bench-table-reset`), the partition through global placement with its checks and its equivalence with the RTL, the
top's floorplan check, `signoff run --early` on both levels, and both levels' benches at 7.5 ns.

`make signoff` rebuilds both levels from synthesis to GDS (the final layouts in `build/flow/rbf_lanes_150` and
`build/flow/rbf_top_140`), signs
off the partition and the top at 120 MHz (`rbf_lanes`, `rbf_top`) and at 133 MHz (`rbf_lanes_133`, `rbf_top_133`) with
the partition's views written between them, and runs the project's own checks at both grades (`make own-checks`,
`make own-checks-133`). It takes about 36 minutes with 8 threads. `make handoff` then writes and checks the
hand-off views of both grades in `build/handoff` (`doc/integration.rst`).

The documents are in `doc/` (plan, interface, integration notes, verification plan, design review, release notes), the
run table and records in `runs/`, and the digests and patches of the metal-only changes in `eco/`.
