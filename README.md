# Bootes-AGU

Bootes-AGU is the MX activation gather unit of one compute tile of the MoE
inference accelerator. It takes token lists from the router, reads each MXFP8
block from its 48 SRAM macros, rescales every block to the largest exponent of
its 32-block tile and sends dense 8-bit tiles with their exponent to the matrix
array. It also passes the HBM weight bus through its spine. The design is built
in ASAP7 for a core clock of 1.0667 GHz (0.9375 ns) as two levels: four copies
of the hardened partition `agu_slice` and the top level `bootes_agu`, which
holds the spine logic, the weight-bus stations and the PLL `core_pll`.

![Routed agu_slice](runs/pictures/agu_slice_route.png)

The specification is [doc/plan.rst](doc/plan.rst), the ports and registers are
in [doc/interface.rst](doc/interface.rst), and the review findings with their
covering runs are in [doc/design_review.rst](doc/design_review.rst).

## Status

The design is **not signed off**. `agu_slice` goes from RTL to GDS and
through whole sign-off runs, which leave three checks open, and
`bootes_agu` reaches detailed routing (top run 11), where one spot of
clock gates holds the router; the top has no sign-off run yet. The RTL is
frozen at commit 678b9b1; a later RTL change needs a reason from a report,
a review or a failing test, recorded in `runs/`. The figures come from the
RTL of commit 678b9b1 and the runs that each row names (`runs/runs.rst`);
the slice rows come from slice run I (flow of commit 5313755) judged against
the constraints of commit ae2287f, and the top rows from top run 11 (flow of
commit ae2287f).

| Target | Limit | Measured | Source |
|---|---|---|---|
| Sustained gather rate (workload run) | at least 3.5 blocks per cycle | 3.632 | `make bench` |
| Peak gather rate (contiguous tiles) | 4 blocks per cycle | 4.000 | `make bench` |
| Gather latency, issue to port, no contention | at most 8 cycles | 7 | `scripts/gather_latency.sh` on the RTL |
| Weight bus latency, all bits aligned | at most 4 cycles | 3 on all 517 bits | `scripts/weight_bus.tcl`, top run 8 tree database |
| Mutants | 85% of all, 70% in control | 96.7%, 100% | `make mutants` |
| Coverage of the RTL | 90% of lines and branches | 100%, 100% | `make coverage` |
| Slice register clock arrival after the tree | port registers within 46.9 ps of the mean | 312.3 to 339.9 ps, mean 326.7 ps at SS | slice run I, `runs/clock-tree.rst` |
| Top balanced to the slices | gap as small as buffers allow | +1.3 ps at SS, +8.9 ps at FF | top run 11, `runs/top-route.rst` |
| SLVT share | at most 35% of cells | 14.43% routed slice; 12.77% top and 13.90% design on the tree databases | `scripts/slvt_share.tcl`, slice run I, top run 8 |
| Static IR drop, VDD | 1% slice, 2% top, 3% in all | 0.94% slice, 3.16% top, 4.10% in all | `scripts/ir_split.sh`, slice run I routed, top run 11 tree database, placement parasitics |
| Static IR drop, VDDPLL | 2% | 0.93% | same |
| Slice global route | no overflow | 0 | slice run I |
| Slice detailed route | no violation | 0 after 33 iterations | slice run I, `runs/slice-route.rst` |
| Top global route | no overflow | 0 | top run 11 |
| Top detailed route | no violation | 70 after eight iterations, 123 of the 126 after five in one 20 um bin of clock gates; still routing when recorded | top run 11, `runs/top-route.rst` |
| Top setup at SS after the tree | WNS no worse than 0 | -13.4 ps (`tok_data[10]` behind two hold cells) | top run 11 |
| Scan chains | 16, each under about 1,500 flops | 16 shift through; top chains 2,743 flops | `scripts/scan_shift_sim.sh` on the slice tree and top placed netlists |
| Slice sign-off, whole run | SIGNOFF PASS | SIGNOFF OPEN: 24 passed, open electrical, slack, clocks | slice run I, `signoff run signoff/agu_slice.toml` |
| Slice setup, worst of SS, TT, FF | WNS at least 0 | -12.0 ps at SS (9 endpoints inside the slice) | same |
| Slice hold, worst corner | at least 0 | -22.1 ps at FF (190 endpoints, slice inputs), -6.9 ps at TT | same |
| Slice slew | at most 0.32 ns | 409 pins over at SS, worst 0.910 ns | same |
| Slice clock skew, port skew | port registers within 46.9 ps | skew 34.9 ps, port skew 19.0 ps; clock slew 62.2 ps at one pin (limit 60) | same |
| Slice static IR drop, VDD | 1% | 0.44% (3.1 mV) | same |
| Slice DRC, LVS | no violation | 0 router violations, 0 DRC beyond the stock markers, LVS passes | same |
| Slice utilization | 53% +- 3 | 53% placed, 62.2% routed | `scripts/check_floorplan_slice.tcl`, slice run I |
| Slice pin channels | at most 10 um | 7.49 um | same |
| Top sign-off | SIGNOFF PASS | not run: the top was in detailed routing (run 11) when recorded | |

### Open

The full list, with figures, is `signoff/pending`.

- The slice's whole sign-off run leaves three checks open. Slew: 409 pins
  over 0.32 ns at SS, the worst on the inverter from `scan_mode` to the
  memories' chip enables, and the three `scan_out` ports without a buffer.
  Slack: hold -22.1 ps at FF on slice inputs, since the derived budgets'
  minimums are negative, and setup -12.0 ps at SS inside the slice. Clocks:
  one clock pin at 62.2 ps of slew against 60.
- The routed-database repair stage (`flow/run_agu_slice.sh eco`) fixes the
  slew and hold misses that it sees, but routing the repaired slice again
  left one or two markers in slice run J, at one spot under two M5 straps;
  it was being run on slice run I when this was recorded.
- Slice run J, built with the derived budgets from synthesis, routed with
  one marker left after 64 iterations, so the top keeps slice run I.
- The top was still in detailed routing when recorded: 36 of the entry
  queue's 64 row clock gates and 49 tree buffers sit in a few square
  microns of the spine, and the router's iterations there run at one
  thread's pace. Placement padding on the gates (top run 12) moved the
  cluster but did not spread it. No sign-off run has judged the top, and flat timing, the
  port budget derivation, the IR split and the scan shift simulation have
  not run on routed netlists of both levels.
- The top grid drops 3.16% of VDD against its 2% share on run 11's tree
  database (4.71% before the mesh went to 2 um straps every 10 um), worst
  inside `u_slice2`, where the slices' current enters through the M7 straps.
- The routed slice fills 62.2% of its rows against the plan's 53%.
- Minimum input delays of zero at the top's ports make hold repair put two
  HB4xp67 cells on some inputs, which costs 13.4 ps of setup at the top's
  token inputs (run 11).
- The slice's port budgets (`doc/budgets.rst`) are estimates from the tree
  databases of top run 9 and slice run I; they are not yet derived again
  from a routed top.
- The top's tree builder runs without its own latency balancing, which
  crashes on the mux-driven root; the trunk and the clock gate taps balance
  the tree instead. An upper tree net drives 72 loads at 122 ps of slew at
  SS (run 11).
- The top holds about 10,900 flops, so its four scan chains carry 2,743
  flops each against the target of about 1,500; sixteen chains of about
  1,500 cannot hold the design's 28,800 flops.
- In the flat rehearsal (routed slice, top tree with placement parasitics),
  the fabric-to-core register chain misses hold by 492 ps at SS in shift
  mode, behind the core tree's trunk delay buffers.
- Mutant 27 (fabric clock mux select held in functional position) survives:
  the specification gives the fabric domain no effect at the ports in scan
  mode.
- The Murphi models run at reduced sizes, listed in `doc/plan.rst`,
  Verification.

### Closed

- Specification, interface and review table (DR-1 to DR-13, R2-1 to R2-6).
- Python reference model, cycle model and Murphi models (`make model`).
- Full RTL of both levels, frozen at commit 678b9b1; the nine testbench runs
  pass at both levels, with 100% line and branch coverage.
- Clock trees of both levels: memories on their slice's register leaves, the
  top's trunk to the four slices at equal length, balanced to the slices'
  insertion delay.
- The slice's port budgets derived from the top (`doc/budgets.rst`) stand in
  its constraints of both modes and in `signoff/agu_slice.toml`; sign-off's
  sdc check passes them.
- `agu_slice` routed with no violation and streamed to GDS; its whole
  sign-off run passes every check but electrical, slack and clocks (DRC,
  LVS, antennas, drop, equivalence, gate-level simulation, crossings and
  power among them).
- The project's own checks: four-state simulation (no control output unknown
  after reset), gather latency, scan shift through all 16 chains, SLVT share,
  weight bus, each seen to fail on its bad input in `tests/cases/`.

## Tools

The build needs the installed tools of the machine image and reads no file
outside the checkout and the tool installations.

| Tool | Use |
|---|---|
| `signoff` | the project's sign-off command; only `SIGNOFF PASS` from it counts as signed off |
| OpenROAD-flow-scripts (`$FLOW_HOME`), OpenROAD, Yosys with `read_slang` | synthesis to GDS, and the project's layout checks |
| Verilator, Icarus Verilog 13 | testbench (through `signoff`), four-state, latency and scan shift simulations |
| KLayout | GDS merge in the flow |
| OpenROAD's GUI, drawn offscreen | layout pictures (`scripts/layout_picture.tcl`) |
| rumur (Debian package) | the Murphi models, `make model` only |

## Building

Run everything from the repository root. Results go to `build/`.

| Command | What it does |
|---|---|
| `make bench` | `signoff run --only lock,design,bench` at both levels |
| `make mutants`, `make coverage` | `signoff run --only mutants` and `--only coverage` at the top level |
| `make slice-gp`, `make slice-place` | `agu_slice` through global placement, and through placement and repair |
| `make slice-views` | abstract LEF and timing views of the placed slice, one corner a session |
| `make slice-final`, `make slice-views-final` | `agu_slice` to GDS with the routed-database repair stage, and its views from the routed database |
| `make top-synth`, `make top-place`, `make top-final` | `bootes_agu` synthesis, placement and the run to GDS |
| `make signoff` | both levels to GDS from a clean checkout, `signoff run` at both levels and `make checks` (hours, outside CI) |
| `make checks` | the project's own checks on the routed databases, logged in `build/checks/` |
| `make cases` | each own check on its bad inputs in `tests/cases/`, which it must fail |
| `make pictures` | pictures of the routed layouts into `runs/pictures/` |
| `make early` | `signoff run --early` on the placed slice and the synthesized top |
| `make check-floorplan` | the floorplan and scan target check on the placed slice |
| `make model` | the Murphi models (outside CI) |
| `make ci` | the CI set below |

The slice flow runs on 4 threads and the top flow on 8, fixed, so that a run
repeats exactly. Each stage group is redone when the content of its inputs
changes (`flow/common/stamps.sh`).

The test command, which `.ci/run` calls, is:

    make ci

It runs the function checks of both levels, the mutants and coverage, takes
`agu_slice` through global placement and checks the placed database (no
unconstrained endpoint, no constraint that matches nothing, legal macros,
every supply pin connected), holds it to the floorplan and scan targets,
synthesizes the top and runs `signoff run --early` on both levels. It took
8 to 11 minutes on this machine.
