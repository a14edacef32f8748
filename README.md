# Emmet-RBF

Emmet-RBF is the cable demultiplexer and refocusing front end of a 3D cardiac ultrasound receive chip, in IHP SG13G2 at
120 MHz. It takes 24 cable channels of four interleaved sub-aperture slots each (40 MSPS, 12 bits), aligns each channel by
a programmed skew, delays each of the 96 slots by a time-varying fractional delay (a sample ring in SRAM and a cubic Farrow
interpolator) and emits 96 refocused 16-bit slots at 10 MSPS. Four hardened partitions `rbf_lanes` (two lanes and two ring
SRAMs each) sit in the top `rbf_top` with the refocus generator and its two table SRAMs.

![rbf_top after routing](runs/img/rbf_top_routed.png)

Both levels give **SIGNOFF PASS** from the installed `signoff` command, in a full run from a clean checkout
(`make signoff`, `runs/signoff_clean.rst`). The design is still **not fully signed off**: of the project's own checks,
which `make signoff` runs after the command, flat timing, the flat clock report, the scan shift simulation and the
four-state simulation pass, but the top's starting utilization misses its target (listed in `signoff/pending`).
The RTL is frozen (`runs/rtl_freeze.rst`).

## Targets and results

Figures from the clean-checkout run of commit `779f181` (`runs/signoff_clean.rst`). The last column names the check or
run; `runs/` holds the records and `runs/signoff.csv` the recorded figures.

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
| Setup slack, slow corner | at least 0 | +1.001 ns partition, +0.904 ns top | sign-off `slack` |
| Hold slack | at least 0 | +0.068 ns partition, +0.054 ns top | sign-off `slack` |
| Flat timing across both levels | at least 0 | setup +0.904 ns, hold +0.054 ns | `make own-checks` |
| Clock skew over both levels | at most 0.7 ns | 0.444 ns slow, 0.173 ns fast | flat clock report |
| Insertion delay | at most 5.1 ns | 2.33 ns slow, 1.03 ns fast | flat clock report |
| Hold buffers | under 10% of cell area | 0.42% | flat clock report |
| Static IR drop | 1.5% a level | 0.066% partition, 0.109% top | sign-off `ir` |
| DRC, LVS | clean | clean at both levels | sign-off `drc`, `lvs` |
| Scan chains | 10, every position | 10 of 10 shift 0 and 1 through every stage | `make scan-shift-rbf_top` |
| Control outputs known after reset | no X | none in 14,185 cycles | `make reset-x` (four-state) |
| `rbf_lanes` cells (estimate 17,000) | 1.5 x 34,000 | 31,284 | sign-off `size` |
| `rbf_top` cells (estimate 12,000) | 1.5 x 24,000 | 6,611 | sign-off `size` |
| Starting utilization, `rbf_lanes` | 52% | 52.0% | `scripts/area_check.py` |
| Starting utilization, `rbf_top` (owned area) | 52% | **36.2%, open** | `scripts/area_check.py` |
| Plain channel between partitions | at most 30 um | 22.68 um | `scripts/area_check.py` |
| Power on the workload | | 18.2 mW a partition, 82.8 mW top (tables included) | sign-off `power` |

## Open

- The top's starting utilization is 36.2% of the area it owns, against 52%. The partitions fix the die's width and
  the tables the north band's height, and the top has 6,611 cells against 12,000 estimated. The plan (Floorplan, Top)
  gives the change of architecture that would mend it, which needs its own review.
- At the slow corner the skew between the partitions and the top's sinks is 0.361 ns, against the plan's share of
  0.3 ns. The total skew is within its limit.
- The static drop is computed with the grid fed over all its top straps, not from the chip's bumps, so it shows
  little. The stricter antenna deck has not been run on the top's GDS.
- The top's own abstract and timing views are not written yet (`doc/integration.rst`).
- Mutants that survive and no run can show are argued in `doc/verification.rst`.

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
| `doc/` | plan (the specification), interface, design review, verification plan, integration notes |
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
Other targets: `make place`, `make route`, `make gds`, `make views`, `make images`, `make handoff` (the hand-off
views in `build/handoff`).

The bench builds at 1 and 3 lanes a group with `+define+RBF_LANES_PER_GROUP=N` (see `doc/verification.rst`).
