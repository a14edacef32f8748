# Emmet-RBF

Emmet-RBF is the cable demultiplexer and refocusing front end of a 3D cardiac ultrasound receive chip, in IHP SG13G2 at
120 MHz. It takes 24 cable channels of four interleaved sub-aperture slots each (40 MSPS, 12 bits), aligns each channel by
a programmed skew, delays each of the 96 slots by a time-varying fractional delay (a sample ring in SRAM and a cubic Farrow
interpolator) and emits 96 refocused 16-bit slots at 10 MSPS. Four hardened partitions `rbf_lanes` (two lanes and two ring
SRAMs each) sit in the top `rbf_top` with the refocus generator and its two table SRAMs.

![rbf_top after routing](runs/img/rbf_top_routed.png)

The design is **not signed off**. Both levels are routed to GDS with no router, DRC or LVS violation, and the installed
`signoff` command gives SIGNOFF OPEN at both levels: the partition's bench catches 25 of 30 drawn mutants against 26,
and the top waits on the partition's run. The top's starting utilization misses its target. The RTL is frozen
(`runs/rtl_freeze.rst`).

## Targets and results

Layout and sign-off figures come from the build of commit `8e4b135` (RTL as frozen at `4fbe1eb`), bench figures from
commit `4fbe1eb`. The last column names the run; `runs/` holds the records and `runs/signoff.csv` the recorded figures.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Samples in per cycle | at least 8 | 8.000 | bench `+test=workload` |
| Samples out per cycle | at least 8 | 8.000 | bench `+test=workload` |
| Net latency | at most 18 cycles | 13 (raw 25 at d = 1) | bench `+test=workload` |
| Bench runs | all pass | 10 of 10, and the size runs at 1 and 3 lanes a group | `signoff --only bench`, `make bench-sizes` |
| Coverage, lines and branches | 90% | 99.3%, 98.2% | sign-off `coverage` |
| Mutants, top | 85% and 70% | 96.7%, 85.0% | sign-off `mutants`, `rbf_top` |
| Mutants, partition | 85% and 70% | **83.3%, open**; 85.0% | sign-off `mutants`, `rbf_lanes` |
| Setup slack, slow corner | at least 0 | +1.001 ns partition, +0.778 ns top | full sign-off of each level |
| Hold slack, fast corner | at least 0 | +0.056 ns partition, +0.030 ns top | full sign-off of each level |
| Flat timing across both levels | at least 0 | setup +0.777 ns, hold +0.029 ns | `make own-checks`, `runs/own_checks_first.rst` |
| Clock skew over both levels | at most 0.7 ns | 0.342 ns slow, 0.177 ns fast | flat clock report |
| Insertion delay | at most 5.1 ns | 2.23 ns slow | flat clock report |
| Hold buffers | under 10% of cell area | 0.37% | flat clock report |
| Static IR drop | 1.5% a level | 0.07% partition, 0.11% top | sign-off `ir` |
| DRC, LVS | clean | clean at both levels | sign-off `drc`, `lvs` |
| Scan chains | 10, every position | 10 of 10 shift 0 and 1 through every stage | `make scan-shift-rbf_top` |
| Control outputs known after reset | no X | none in 14,185 cycles | `make reset-x` (four-state) |
| `rbf_lanes` cells (estimate 17,000) | 1.5 x 34,000 | 31,201 | sign-off `size` |
| `rbf_top` cells (estimate 12,000) | 1.5 x 24,000 | 6,611 | sign-off `size` |
| Starting utilization, `rbf_lanes` | 52% | 52.0% | `scripts/area_check.py` |
| Starting utilization, `rbf_top` (owned area) | 52% | **36.2%, open** | `scripts/area_check.py` |
| Plain channel between partitions | at most 30 um | 22.68 um | `scripts/area_check.py` |
| Power on the workload | | 17.7 mW a partition, 80.7 mW top (tables included) | sign-off `power` |

## Open

- The partition's bench catches 25 of the 30 mutants drawn over its modules, against 26. The survivors are listed
  in `signoff/pending` and get better tests.
- The top's starting utilization is 36.2% of the area it owns, against 52%. The partitions fix the die's width and
  the tables the north band's height, and the top has 6,611 cells against 12,000 estimated. The plan (Floorplan, Top)
  gives the change of architecture that would mend it, which needs its own review.
- The slow-corner skew between the partitions and the top's sinks is 0.306 ns against its share of 0.3 ns in the
  plan. The total skew is within its limit.
- The static drop is computed with the grid fed over all its top straps, not from the chip's bumps, so it shows
  little. The stricter antenna deck has not been run on the top's GDS.

## Layout of the repository

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog, one module per file; `rbf_pkg` holds `LANES_PER_GROUP` |
| `model/` | reference model (Python), bit-exact at the pins, and its self-test |
| `tb/`, `tests/` | top-level testbench; `tests/gen_cases.py` writes the vectors in `tests/cases/` |
| `constraints/` | SDC for `func` and `shift` at both levels |
| `flow/` | floorplan, grid, scan, placement, clock tree, repair, routing, fill and final stages (OpenROAD commands) |
| `tools/` | the synthesis script and the make rules that call the team's tools, with their versions (`tools/README.rst`) |
| `scripts/` | the project's own checks (floorplan, area, flat timing, clock report, scan shift), GDS merge, pictures |
| `signoff/` | sign-off configurations and locked limits |
| `doc/` | plan (the specification), interface, design review, verification plan |
| `runs/` | run table and records |

## Building and testing

Required tools: the installed `signoff` command (the project's sign-off), Verilator, Yosys, OpenROAD, Python 3, GNU make
and the tools listed in `tools/README.rst`. The IHP SG13G2 kit is read from `$PDK_ROOT` (default `/opt/pdk`) and the
flow platform from `$FLOW_HOME` (default `/opt/orfs/flow`).

The test command, which CI runs through `.ci/run`, is

    make ci

It runs the model's self-test, `signoff run --only lock,design,bench,coverage,mutants` at both levels, the bench at
1 and 3 lanes a group, the partition through global placement with its placement checks, the equivalence of that
netlist with the RTL, and `signoff run --early` at both levels. `make signoff` rebuilds both levels from synthesis to
GDS, runs the full sign-off of each (the partition first) and then the project's own checks (`make own-checks`).
Other targets: `make place`, `make route`, `make gds`, `make views`, `make images`.

The bench builds at 1 and 3 lanes a group with `+define+RBF_LANES_PER_GROUP=N` (see `doc/verification.rst`).
