# Bootes-AGU

Bootes-AGU is the MX activation gather unit of one compute tile of the MoE
inference accelerator. It takes token lists from the router, reads each MXFP8
block from its 48 SRAM macros, rescales every block to the largest exponent of
its 32-block tile and sends dense 8-bit tiles with their exponent to the matrix
array. It also passes the HBM weight bus through its spine. The design is built
in ASAP7 for a core clock of 1.0667 GHz (0.9375 ns) as two levels: four copies
of the hardened partition `agu_slice` and the top level `bootes_agu`, which
holds the spine logic, the weight-bus stations and the PLL `core_pll`.

![Placed top level](runs/pictures/bootes_agu_place.png)

The specification is [doc/plan.rst](doc/plan.rst), the ports and registers are
in [doc/interface.rst](doc/interface.rst), and the review findings with their
covering runs are in [doc/design_review.rst](doc/design_review.rst).

## Status

The design is **not signed off**. This checkout holds the trial netlist: full
RTL of both levels, the testbench, the reference models, constraints by mode,
and both levels placed on a designed floorplan. Clock trees, routing, GDS and
the full sign-off runs are not done yet. The figures below come from the RTL
of commit 7ce1b1c with the testbench of commit e771d7e and the flow of commit
7c7d029, in the runs that each row names.

| Target | Limit | Measured | Source |
|---|---|---|---|
| Sustained gather rate (workload run) | at least 3.5 blocks per cycle | 3.646 | `test=workload`, `make bench` |
| Peak gather rate (contiguous tiles) | 4 blocks per cycle | 4.000 in steady state | `test=peak`, `make bench` |
| Gather latency, issue to port | at most 8 edges | 7 edges by design | `doc/plan.rst`, Latency; no netlist check yet |
| Weight bus latency | at most 4 cycles, all bits aligned | 3 cycles, checked every cycle | every testbench run |
| Mutants | 26 of 30, and 14 of 20 in control logic | 28 of 30, 20 of 20 | `make mutants`, `runs/mutants.rst` |
| Slice cells (planned 24,000) | 48,000 | 15,846 at `REORDER_DEPTH` 7 | slice synthesis, `runs/synth-1.rst` |
| Slice utilization | 53% | 53.1% placed | slice run D, `runs/slice-place.rst` |
| Slice pin channels | at most 10 um | 7.49 um | slice run D |
| Slice setup at SS, placed | WNS no worse than -47 ps | +17.0 ps (ideal clocks) | slice run D |
| Slice global route | no overflow | 6,269 overflow | slice run D |
| Top setup at SS, placed | WNS no worse than -47 ps | +25.7 ps placed, -14.0 ps at global route, no overflow (ideal clocks, stand-in slice timing); slice pins open | top run 4, `runs/top-place.rst` |
| SLVT share | at most 35% of cells | 17.9% in the placed slice | slice run D |
| Timing, drop, DRC, LVS at sign-off | `signoff/*.limits.toml` | not run | no routed layout yet |


### Open

The full list, with figures, is `signoff/pending`; `tb/pending` is empty
because every testbench run passes.

- No clock tree, routing, GDS or hand-off views yet, so every layout, timing
  and deck check of both levels is open, and `make signoff` is not written.
- The slice does not route yet: run D overflows by 6,269 in global routing,
  mostly on M5 over the macro row and on M6 between the scale macros. The
  scale-macro placement has to change, and the plan's floorplan with it.
- The upper slices (MX, R180) cannot have both their M4 and M6 pins on track, so `scripts/check_floorplan_top.tcl` fails (337 pins off track on each); the slice's pins must move to one layer.
- The top holds about 10,300 flops, so its four scan chains would carry about
  2,600 flops each against the target of about 1,500.
- The top synthesizes to more cells than its planned 16,000 (the beat buffer
  alone is about 14,500); the slice to fewer than its planned 24,000.
- Per-slice port budgets are a uniform 65% of the period until they are
  derived from the top's placed timing.
- Not written yet: scan shift simulation, four-state Icarus simulation, flat
  timing, and the checks of latency, skew, SLVT share and drop split.
- Mutant 27 (fabric clock mux select held in functional position) survives:
  the specification gives the fabric domain no effect at the ports in scan
  mode. Mutant 30 is caught since the interface fixed the ready release at R4
  (confirmed by the run in `runs/mutants.rst`).
- The Murphi models run at reduced sizes, listed in `doc/plan.rst`,
  Verification.
- The slice timing views come from the placed database with an ideal clock,
  so the top is not balanced to them yet.

### Closed

- Specification, interface and review table (DR-1 to DR-13, R2-1 to R2-6).
- Python reference model, cycle model and Murphi models (`make model`: twelve
  runs pass, sixteen planted faults found).
- Full RTL of both levels; the nine testbench runs pass at both levels with
  `signoff run --only lock,design,bench`.
- Both levels placed on their designed floorplans with constraints by mode;
  `signoff run --early` passes sdc, constrained and exceptions at both levels.


## Tools

The build needs the installed tools of the machine image and reads no file
outside the checkout and the tool installations.

| Tool | Use |
|---|---|
| `signoff` | the project's sign-off command; only `SIGNOFF PASS` from it counts as signed off |
| OpenROAD-flow-scripts (`$FLOW_HOME`), OpenROAD, Yosys with `read_slang` | synthesis, floorplan, placement |
| Verilator, Icarus Verilog | testbench (through `signoff`), four-state simulation |
| KLayout (`$PYTHON_EXE` has its module) | layout pictures |
| rumur (Debian package) | the Murphi models, `make model` only |

## Building

Run everything from the repository root. Results go to `build/`.

| Command | What it does |
|---|---|
| `make bench` | `signoff run --only lock,design,bench` at both levels |
| `make mutants` | `signoff run --only mutants` at the top level |
| `make slice-gp` | `agu_slice` through global placement |
| `make slice-place` | `agu_slice` through placement and timing repair |
| `make slice-views` | abstract LEF and timing views of the placed slice, one corner a session |
| `make top-synth`, `make top-place` | `bootes_agu` synthesis, and placement with the slice views |
| `make early` | `signoff run --early` on the placed slice and the synthesized top |
| `make check-floorplan` | the floorplan and scan target check on the placed slice |
| `make model` | the Murphi models (outside CI) |
| `make ci` | the CI set below |

The test command, which `.ci/run` calls, is:

    make ci

It runs the function checks of both levels and the mutants, takes `agu_slice`
through global placement and checks the placed database (no unconstrained
endpoint, no constraint that matches nothing, legal macros, every supply pin
connected), holds it to the floorplan and scan targets, synthesizes the top
and runs `signoff run --early` on both levels. It took 22 minutes on this
machine, with the flow pinned to 4 threads.
