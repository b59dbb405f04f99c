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

![Routed bootes_agu, slices as their abstracts](runs/pictures/bootes_agu_route.png)

The specification is [doc/plan.rst](doc/plan.rst), the ports and registers are
in [doc/interface.rst](doc/interface.rst), and the review findings with their
covering runs are in [doc/design_review.rst](doc/design_review.rst).

## Status

The design is **not signed off**. Both levels go from RTL to routed GDS and
through whole sign-off runs. `agu_slice` (slice run I) leaves three checks
open: slack, clocks and electrical. `bootes_agu` (top run 14) routes with no
violation and passes 20 checks, DRC, LVS, equivalence, the gate-level bench
and power among them; it leaves IR drop, slack, clocks, electrical and the
levels check open. The RTL is frozen at commit 678b9b1; a later RTL change
needs a reason from a report, a review or a failing test, recorded in
`runs/`. The figures come from the RTL of commit 678b9b1 and the runs that
each row names (`runs/runs.rst`): slice run I (flow of commit 5313755)
judged against the constraints of commit ae2287f, and top run 14 (flow of
commit 17cacb1) judged by the sign-off configuration of commit 8ee7a03.
The later flow change of commit 8ee7a03 (a second M7 strap over the slices)
has not been in a run.

| Target | Limit | Measured | Source |
|---|---|---|---|
| Sustained gather rate (workload run) | at least 3.5 blocks per cycle | 3.632 | `make bench` |
| Peak gather rate (contiguous tiles) | 4 blocks per cycle | 4.000 | `make bench` |
| Gather latency, issue to port, no contention | at most 8 cycles | 7 | `scripts/gather_latency.sh` on the RTL |
| Weight bus latency, all bits aligned | at most 4 cycles | 3 on all 517 bits | `scripts/weight_bus.tcl`, top run 14 |
| Mutants | 85% of all, 70% in control | 96.7%, 100% | `make mutants` |
| Coverage of the RTL | 90% of lines and branches | 100%, 100% | `make coverage` |
| Slice register clock arrival after the tree | port registers within 46.9 ps of the mean | 312.3 to 339.9 ps, mean 326.7 ps at SS | slice run I, `runs/clock-tree.rst` |
| Top balanced to the slices | gap as small as buffers allow | +1.3 ps at SS, +8.9 ps at FF after 10 trunk delay buffers | top run 14, `runs/top-route.rst` |
| Clock skew across both levels | boundary registers within 46.9 ps of their mean | 96.1 ps at SS, 82.7 ps at FF | `scripts/clock_skew.tcl`, slice run I, top run 14 |
| SLVT share | at most 35% of cells | 14.43% slice, 12.63% top, 13.71% design | `scripts/slvt_share.tcl`, slice run I, top run 14 |
| Static IR drop, VDD | 1% slice, 2% top, 3% in all | 1.03% slice, 3.20% top, 4.23% in all (sign-off's own analysis of the top: 4.82%) | `scripts/ir_split.sh`, slice run I, top run 14 |
| Static IR drop, VDDPLL | 2% | 0.93% | same |
| Flat timing, both routed levels with SPEF | WNS at least 0 | setup -110.2 ps at SS func; hold -71.1 ps at FF func, -473.7 ps at SS shift | `scripts/flat_timing.sh`, slice run I, top run 14 |
| Slice global route | no overflow | 0 | slice run I |
| Slice detailed route | no violation | 0 after 33 iterations | slice run I, `runs/slice-route.rst` |
| Top global route | no overflow | 0 (960,452 um) | top run 14 |
| Top detailed route | no violation | 0 after 8 iterations (840,477 um) | top run 14, `runs/top-route.rst` |
| Scan chains | 16, each under about 1,500 flops | 16 shift through on the routed netlists; slice chains up to 1,492 flops, top chains 2,743 | `scripts/scan_shift_sim.sh`, slice run I, top run 14 |
| Slice sign-off, whole run | SIGNOFF PASS | SIGNOFF OPEN: 24 passed, open electrical, slack, clocks | slice run I, `signoff run signoff/agu_slice.toml` |
| Slice setup, worst of SS, TT, FF | WNS at least 0 | -12.0 ps at SS (9 endpoints inside the slice) | same |
| Slice hold, worst corner | at least 0 | -22.1 ps at FF (190 endpoints, slice inputs), -6.9 ps at TT | same |
| Slice slew | at most 0.32 ns | 409 pins over at SS, worst 0.910 ns | same |
| Slice clock skew, port skew | port registers within 46.9 ps | skew 34.9 ps, port skew 19.0 ps; clock slew 62.2 ps at one pin (limit 60) | same |
| Slice static IR drop, VDD | 1% | 0.44% (3.1 mV) | same |
| Slice DRC, LVS | no violation | 0 router violations, 0 DRC beyond the stock markers, LVS passes | same |
| Slice utilization | 53% +- 3 | 53% placed, 62.2% routed | `scripts/check_floorplan_slice.tcl`, slice run I |
| Slice pin channels | at most 10 um | 7.49 um | same |
| Top sign-off, whole run | SIGNOFF PASS | SIGNOFF FAIL only on 4 pending rows that now pass (gatesim, equiv, rtl, power); 20 passed; open ir, slack, clocks, electrical, levels | top run 14, `signoff run signoff/bootes_agu.toml` |
| Top DRC, LVS | no violation | 0 DRC beyond the stock markers, LVS passes | same |
| Top setup, worst corner | WNS at least 0 | -110.2 ps at SS func (49 endpoints) | same |
| Top hold, worst corner | at least 0 | -71.1 ps at FF func; -473.7 ps at SS in shift | same |
| Top port skew, clock slew | port registers within 46.9 ps; slew at most 60 ps | 81.2 ps at SS; 92.8 ps at TT at 47 pins | same |
| Top slew | at most 0.32 ns | 278 pins over at SS, worst 0.688 ns | same |
| Gate-level bench on the top's final netlist | every run passes | 9 of 9 (top run 13, with core_clk_out on a fab_clk leaf: 0 of 9) | same |

### Open

The full list, with figures, is `signoff/pending`.

- Top run 13's tree step hung `core_clk_out`'s port buffer on a `fab_clk`
  leaf, which the sign-off's equivalence check and every gate-level bench
  run found. The tree step now keeps each such pin on a leaf of its own
  clock (commit 17cacb1), and top run 14 passes those checks.
- The slice's whole sign-off run leaves three checks open. Slew: 409 pins
  over 0.32 ns at SS, the worst on the inverter from `scan_mode` to the
  memories' chip enables, and the three `scan_out` ports without a buffer.
  Slack: hold -22.1 ps at FF on slice inputs, since the derived budgets'
  minimums are negative, and setup -12.0 ps at SS inside the slice. Clocks:
  one clock pin at 62.2 ps of slew against 60.
- The routed-database repair stage (`flow/run_agu_slice.sh eco`), run on
  slice run I, still had 144 routing violations after 24 iterations at one
  thread's pace and was stopped; the slice stays on run I. Slice run J
  (derived budgets from synthesis) routed with one marker left.
- The top (run 14) misses setup by 110.2 ps at SS (`u_write_path.claim_valid`
  to the write data), hold by 71.1 ps at FF (entry queue row words) and by
  474 ps at SS in shift mode, where a chain steps from the AHB slave's
  `fab_clk` flops to the weight station's `core_clk` flops, which see the
  clock later through the core tree's trunk (putting each chain's
  `fab_clk` flops at its tail is the planned fix, not yet made); its port registers spread 81.2 ps around
  their mean against 46.9, 47 clock pins exceed 60 ps of slew and 278 pins
  0.32 ns.
- The top grid drops 3.20% of VDD against its 2% share (4.23% in all) by
  `scripts/ir_split.sh`, and the sign-off's own analysis of the whole top
  gives 4.82% of VDD and 3.89% of VSS; the slice's own share measures 1.03%
  against 1%. A probe that adds a 1.5 um M7 strap per net and pitch over
  the slices brings the top to 1.97% and the
  sum to 2.87% (`runs/top-route.rst`); the floorplan draws it since
  commit 8ee7a03, and no placed or routed run has used it yet.
- Port budgets derived again from both routed levels exceed the slice's
  budget in four groups (the reset input takes 82% at the top on run 14
  against 65%);
  the committed budgets (`doc/budgets.rst`) are still the estimates from the
  tree databases.
- Clock skew across both levels: slice-boundary registers lie up to 96.1 ps
  from their mean at SS against the 46.9 ps window.
- The routed slice fills 62.2% of its rows against the plan's 53%.
- Minimum input delays of zero at the top's ports make hold repair put
  HB4xp67 cells on inputs, and `tok_data` inputs still miss hold by 17.5 ps
  at SS.
- The top's tree builder runs without its own latency balancing, which
  crashes on the mux-driven root; the trunk and the clock gate taps balance
  the tree instead.
- The top holds about 10,900 flops, so its four scan chains carry 2,743
  flops each against the target of about 1,500; sixteen chains of about
  1,500 cannot hold the design's 28,800 flops.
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
  insertion delay; the tree builder's stacked clock cells spread
  (`flow/bootes_agu/clock_spread.tcl`).
- The slice's port budgets derived from the top (`doc/budgets.rst`) stand in
  its constraints of both modes and in `signoff/agu_slice.toml`; sign-off's
  sdc check passes them.
- `agu_slice` routed with no violation and streamed to GDS; its whole
  sign-off run passes every check but electrical, slack and clocks (DRC,
  LVS, antennas, drop, equivalence, gate-level simulation, crossings and
  power among them).
- `bootes_agu` routed with no violation and streamed to GDS with the slices'
  GDS (top run 14); its whole sign-off run passes 20 checks: placement,
  macros, grid, routing, DRC, LVS, corners, parasitics, the constraint
  checks, equivalence, the gate-level bench, power, structure, crossings,
  bench, coverage and mutants among them.
- The top's clock-domain crossings stand in `signoff/bootes_agu.toml` with
  their schemes (two-stage synchronisers, reset synchronisers, data
  qualified by the register crossing's synchronised request and
  acknowledge; the scan inputs as `other`, taken on the reason alone), and
  its tied and unread ports under `[[allow]]` with the interface's reasons.
- The project's own checks on both routed levels: four-state simulation (no
  control output unknown after reset), gather latency, scan shift through
  all 16 chains, SLVT share, weight bus and the top floorplan check pass,
  each seen to fail on its bad input in `tests/cases/` (the top floorplan
  check on a copy of top run 13 with one slice moved by 5.4 um).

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
| `make slice-final`, `make slice-views-final` | `agu_slice` to GDS, and its views from the routed database |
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
