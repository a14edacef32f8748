# Emmet-RBF

Emmet-RBF is the cable demultiplexer and refocusing front end of a 3D cardiac ultrasound receive chip, in IHP SG13G2 at
120 MHz. It takes 24 cable channels of four interleaved sub-aperture slots each (40 MSPS, 12 bits), aligns each channel by
a programmed skew, delays each of the 96 slots by a time-varying fractional delay (a sample ring in SRAM and a cubic Farrow
interpolator) and emits 96 refocused 16-bit slots at 10 MSPS. Four hardened partitions `rbf_lanes` (two lanes and two ring
SRAMs each) sit in the top `rbf_top` with the refocus generator and its two table SRAMs.

![rbf_top after detailed placement](runs/img/rbf_top_placed.png)

The design is **not signed off**. Both levels are placed at 8.333 ns; clock tree, routing and GDS are in progress.

## Targets and results

Figures from commit `5f4b132` unless the row says otherwise. The run named in the last column gives each figure.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Samples in per cycle | at least 8 | 8.000 | bench `+test=workload` (`signoff --only bench`) |
| Samples out per cycle | at least 8 | 8.000 | bench `+test=workload` |
| Net latency | at most 18 cycles | 13 (raw 25 at d = 1) | bench `+test=workload` |
| Bench runs | all pass | 8 of 8, both levels | `signoff --only lock,design,bench` |
| Coverage, lines and branches | 90% | pass | `signoff --only coverage` (commit `5f4b132`) |
| Mutants | 26 of 30, 14 of 20 | pass, 7 survivors listed | `signoff --only mutants` (commit `5f4b132`) |
| `rbf_lanes` cells (estimate 17,000) | 1.5 x 34,000 | 31,260 | first synthesis, `runs/placement_first.rst` |
| `rbf_top` cells (estimate 12,000) | 1.5 x 24,000 | 6,617 | first synthesis, `runs/placement_first.rst` |
| Placed setup WNS, slow corner, `rbf_lanes` | within 0.42 ns of 0 | +0.88 ns (ideal clock) | `runs/placement_first.rst` |
| Placed setup WNS, slow corner, `rbf_top` | within 0.42 ns of 0 | +0.79 ns (ideal clock) | `runs/placement_first.rst` |
| Starting utilization, `rbf_lanes` | 52% | 51.9% | `runs/placement_first.rst` |
| Starting utilization, `rbf_top` (owned area) | 52% | **37.5%, open** | `runs/placement_first.rst` |
| Plain channel between partitions | at most 30 um | 22.68 um | floorplan check |
| Clock skew, insertion delay, hold buffers | 0.7 ns, 5.1 ns, 10% | not measured yet | |
| Static IR drop | 1.5% a level | not measured yet | |
| DRC, LVS | clean | not run yet | |

## Open

- The top's starting utilization is 37.5% of the area it owns, against 52%. The partitions fix the die's width and
  the tables the north band's height, and the top has 6,617 cells against 12,000 estimated. The plan (Floorplan, Top)
  gives the change of architecture that would mend it, which needs its own review.
- Clock trees, routing, GDS, the full sign-off of both levels, flat timing, the flat clock report, the scan shift
  simulation and the four-state simulation are not done yet.
- Seven mutants survive the bench and are being answered with better tests.

## Layout of the repository

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog, one module per file; `rbf_pkg` holds `LANES_PER_GROUP` |
| `model/` | reference model (Python), bit-exact at the pins, and its self-test |
| `tb/`, `tests/` | top-level testbench; `tests/gen_cases.py` writes the vectors in `tests/cases/` |
| `constraints/` | SDC for `func` and `shift` at both levels |
| `flow/` | floorplan, grid, scan and placement stages (OpenROAD commands) |
| `tools/` | the synthesis script and the make rules that call the team's tools, with their versions (`tools/README.rst`) |
| `scripts/` | floorplan and scan check, layout pictures |
| `signoff/` | sign-off configurations and locked limits |
| `doc/` | plan (the specification), interface, design review, verification plan |
| `runs/` | run table and records |

## Building and testing

Required tools: the installed `signoff` command (the project's sign-off), Verilator, Yosys, OpenROAD, Python 3, GNU make
and the tools listed in `tools/README.rst`. The IHP SG13G2 kit is read from `$PDK_ROOT` (default `/opt/pdk`) and the
flow platform from `$FLOW_HOME` (default `/opt/orfs/flow`).

The test command, which CI runs through `.ci/run`, is

    make ci

It runs the model's self-test, `signoff run --only lock,design,bench` at both levels with the top's mutants, the
partition through global placement with its placement checks, the equivalence of that netlist with the RTL, and
`signoff run --early` at both levels. Other targets: `make place` (both levels through detailed placement),
`make images`, `make synth`.

The bench builds at 1 and 3 lanes a group with `+define+RBF_LANES_PER_GROUP=N` (see `doc/verification.rst`).
