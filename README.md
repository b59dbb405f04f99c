# Bootes-AGU

Bootes-AGU is the MX activation gather unit of one compute tile of the MoE
inference accelerator. It takes token lists from the router, reads each MXFP8
block from its 48 SRAM macros, rescales every block to the largest exponent of
its 32-block tile and sends dense 8-bit tiles with their exponent to the matrix
array. It also passes the HBM weight bus through its spine. The design is built
in ASAP7 for a core clock of 1.0667 GHz (0.9375 ns) as two levels: four copies
of the hardened partition `agu_slice` and the top level `bootes_agu`, which
holds the spine logic, the weight-bus stations and the PLL `core_pll`.

![Routed agu_slice, slice run P](runs/pictures/agu_slice_route.png)

![Routed bootes_agu, top run 20, slices as their abstracts](runs/pictures/bootes_agu_route.png)

The specification is [doc/plan.rst](doc/plan.rst), the ports and registers are
in [doc/interface.rst](doc/interface.rst), and the review findings with their
covering runs are in [doc/design_review.rst](doc/design_review.rst).

## Status

The design is **not signed off**: its partition is, its top level is not.
`agu_slice` (slice run P with its two repair passes on the routed
database) gives **SIGNOFF PASS**, 27 checks passed and none pending. Its
outline was made 28 rows taller for the plan's 53% utilization, and its
write inputs are built for 50% of the period, the budget that the routed
top called for. The top's first run on its views (top run 22, with the spine widened to
89.2 um) did not finish detailed routing, so the top has not yet been
through sign-off on this slice.
The last whole sign-off run of `bootes_agu` (top run 20 on the views of
the earlier slice run N, with the two repair passes and the threshold
swaps, `make top-eco`) gave **SIGNOFF OPEN**: 29 checks passed, slack,
electrical, DRC, LVS, clocks and levels among them, and only the static IR
drop was open. Sign-off's drop analysis loads the memories with the
limits' power figures on top of their own Liberty power (see Open), and
the project's own drop split, with the specification's figures, passes.
The RTL is frozen at commit 678b9b1; a later RTL change needs a reason
from a report, a review or a failing test, recorded in `runs/`.

The figures come from the RTL of commit 678b9b1 and the runs that each row
names (`runs/runs.rst`). Slice rows come from slice run P (flow and
repair of this file's commit). Top and flat rows come from slice run N
(flow of commit 8d94be8, repair of commit 641e19d) and top run 20 (flow of
commit aa209fe) with the repair passes of commit 032d1e5 and the swaps of
commit e095425, judged by the sign-off configuration and checks of commit
2c703a9. The whole sign-off runs of top run 20 used the testbench of
commit 51c68cc; slice run P's used that of this file's commit. Rows that
name older runs have not been measured again.

| Target | Limit | Measured | Source |
|---|---|---|---|
| Sustained gather rate (workload run) | at least 3.5 blocks per cycle | 3.632 | `make bench` |
| Peak gather rate (contiguous tiles) | 4 blocks per cycle | 4.000 | `make bench` |
| Gather latency, issue to port, no contention | at most 8 cycles | 7 | `scripts/gather_latency.sh` on the RTL |
| Weight bus latency, all bits aligned | at most 4 cycles | 3 on all 517 bits | `scripts/weight_bus.tcl`, top run 20 with its repairs and swaps |
| Mutants | 85% of all, 70% in control | 100% (30 of 30), 100% (20 of 20) | `make mutants`, `runs/mutants.rst` |
| Coverage of the RTL | 90% of lines and branches | 100%, 100% | `make coverage` |
| Slice register clock arrival after the tree | port registers within 46.9 ps of the mean | 312.3 to 339.9 ps, mean 326.7 ps at SS | slice run I, `runs/clock-tree.rst` |
| Top balanced to the slices | gap as small as buffers allow | 12 trunk delay buffers; fabric tree 8 delay cells | top run 17, `runs/top-route.rst` |
| Clock skew across both levels | boundary registers within 46.9 ps of their mean | 41.6 ps at SS, 42.1 ps at FF | `scripts/clock_skew.tcl`, slice run N with its repair, top run 20 with its repairs and swaps |
| SLVT share | at most 35% of cells | 14.07% slice, 12.55% top, 13.46% design; slice run P alone 13.97% | `scripts/slvt_share.tcl`, slice run N with its repair, top run 20 with its repairs and swaps |
| Static IR drop, VDD | 1% slice, 2% top, 3% in all | 0.85% slice, 1.94% top, 2.80% in all (sign-off's own analysis of the top, with the memories' power counted twice: 2.93%, VSS 3.75%) | `scripts/ir_split.sh`, slice run N with its repair, top run 20 with its repairs and swaps |
| Static IR drop, VDDPLL | 2% | 0.93% (sign-off, with the PLL's power counted twice: 1.88%) | same |
| Slice port budgets against the routed top | the slice is built for what the top takes | 11 of 12 groups; the write inputs take up to 48.2% against 43% | `scripts/port_budgets.sh`, slice run N with its repair, top run 20 with its repairs and swaps |
| Flat timing, both routed levels with SPEF | WNS at least 0 | setup +5.2 ps at SS func, +119.2 at TT, +175.5 at FF, shift at least +846.2; hold at least +10.0 ps (FF) | `scripts/flat_timing.sh`, slice run N with its repair, top run 20 with its repairs and swaps |
| Slice global route | no overflow | 0 (368,576 um) | slice run P |
| Slice detailed route | no violation | 0 after 8 iterations; 0 after each repair pass's route from the kept guides (325,821 um) | slice run P, `runs/slice-route.rst` |
| Top global route | no overflow | 0 (969,392 um); the repair's incremental routes left 0 congested cells | top run 20 |
| Top detailed route | no violation | 0 after 10 iterations (850,405 um); 0 after 5 and 7 iterations of the two repairs' routes of their changed nets (853,619 um); the swaps change no wire | top run 20 with its repairs, `runs/top-route.rst` |
| Scan chains | 16, each under about 1,500 flops | 16 shift through on the routed netlists; slice chains up to 1,492 flops, top chains 2,750 | `scripts/scan_shift_sim.sh`, slice run N with its repair, top run 20 with its repairs and swaps |
| Slice sign-off, whole run | SIGNOFF PASS | SIGNOFF PASS: 27 passed | slice run P with its two repair passes on the routed database, `signoff run signoff/agu_slice.toml` |
| Slice setup, worst of SS, TT, FF | WNS at least 0 | +17.7 ps at SS (`wr_data[246]`); TT +135.0, FF +178.8; shift at least +3.05 ns | same |
| Slice hold, worst corner | at least 0 | +13.7 ps at FF in both modes; SS +27.6, TT +22.5 | same |
| Slice slew | at most 0.32 ns | passes at every corner; every port meets a buffer | same |
| Slice clock skew, port skew | port registers within 46.9 ps; clock slew at most 60 ps | skew 29.7 ps, port skew 14.7 ps; clock slew 28.0 ps | same |
| Slice static IR drop | 1% | 0.83% (VSS, 5.8 mV, at a memory clock buffer); VDD 0.54% | same |
| Slice DRC, LVS | no violation | DRC and LVS pass | same |
| Slice utilization | 53% +- 3 | 52.8% routed (3,925 of 7,428 um2); 43.3% placed, projected to 52.8% | `scripts/check_floorplan_slice.tcl`, slice run P with its repair passes |
| Slice pin channels | at most 10 um | 7.49 um | same |
| Top floorplan | outline about 1.3 wide to tall, slices mirrored at the die edges, PLL and keep-out at the spine's foot | 421.09 x 323.84 um, aspect 1.300; passes on the placed and tree databases | `scripts/check_floorplan_top.tcl`, top run 22 |
| Top sign-off, whole run | SIGNOFF PASS | SIGNOFF OPEN: 29 passed; open ir | top run 20 with its repairs and swaps, `signoff run signoff/bootes_agu.toml` |
| Top DRC, LVS | no violation | DRC and LVS pass; structure, equivalence and RTL checks pass | same |
| Top setup, worst corner | WNS at least 0 | +12.5 ps at SS func (output `tile_data[572]`; registers +13.0); TT +117.4 (registers +151.3), FF +168.8 (registers +226.4); shift at least +846 | same |
| Top hold, worst corner | at least 0 | +9.2 ps at FF func, +10.0 in shift; TT +10.4, SS +10.4 | same |
| Top port skew, clock slew | port registers within 46.9 ps; slew at most 60 ps | port skew 43.5 ps at FF; clock slew 33.9 ps at TT | same |
| Top slew, capacitance | at most 0.32 ns, Liberty limits | passes at every corner and mode (worst 0.319 ns at SS); capacitance passes | same |
| Gate-level bench on the top's final netlist | every run passes | all pass | same |

### Open

The full list, with figures, is `signoff/pending`.

- Top IR (top run 20 with its repairs and swaps): sign-off's analysis
  gives VDD 2.93% (at `u_slice2`) and VSS 3.75% (at the PLL) against 2%.
  Sign-off adds the limits' memory power (`power.macro_mw`, 4.0 mW for each
  `fakeram_256x128` and 1.5 mW for each `fakeram7_256x32`) to the memory
  models' own Liberty power, about 3.0 mW each, so it loads a slice with
  84.5 mW where the specification's figures give about 48 mW, and the
  design with 371.9 mW where they give about 223 mW. The PLL's 3 mW is
  counted twice in the same way (VDDPLL 1.88%). The locked figures
  therefore misstate the specification's memory power for this check.
  `scripts/ir_split.sh`, which replaces each macro's Liberty power with the
  specification's figure, gives 1.94% for the top grid, 2.80% in all and
  0.93% on VDDPLL, within their limits. The flow's grid now adds a 1 um
  strap beside each 2 um M8 and M9 strap, 16 um bump pads and a bottom bump
  row of the other parity; drawn into run 20's database it gives VDD 2.25%
  and VSS 3.01% in sign-off's check (`runs/top-route.rst`). Top run 22 is
  its first routed run.
- Top run 22, on slice run P's views: its detailed route did not converge
  (41 violations after 9 iterations, run 20: 0 after 10) and was stopped.
  The markers lie at the clock trees of the entry queue's 64 row clock
  gates, each rooted in a BUFx24, which the next run must thin (`runs/top-route.rst`). Its repairs,
  its sign-off run and the checks across both levels (port budgets, flat
  timing, clock skew, IR split, SLVT share, scan shift, weight bus) have
  not yet run on it, so the rows of these checks still name slice run N
  and top run 20.
- Port budgets: the last derivation (slice run N with its repair, top run
  20 with its repairs and swaps) found the routed top taking up to 48.2% of
  the period at the write inputs (`wr_*`, budget 49% with the margin),
  where slice run N was built for 43%. Slice run P is built for 50% and
  meets setup by +17.7 ps at SS there. The derivation on slice run P and
  top run 22 is still to run.
- The top holds about 10,900 flops, so its four scan chains carry 2,750
  flops each against the target of about 1,500; sixteen chains of about
  1,500 cannot hold the design's 28,800 flops.
- The top's tree builder runs without its own latency balancing, which
  crashes on the mux-driven root; gate taps, leaf delays, the leaf split
  and the trunk balance the tree instead. Clock gates whose registers
  lie far apart, such as the entry queue's 64 row gates, are copied by
  location ahead of the tree, and each copy drives its part of the
  registers with no buffer (`flow/bootes_agu/gate_clone.tcl`; top run 23:
  244 gates, 1,137 clock cells against run 22's 2,198).
- The slice's static drop peaks at a memory clock buffer at the logic
  band's lower edge (0.83% against 1%).
- The Murphi models run at reduced sizes, listed in `doc/plan.rst`,
  Verification.

### Closed

- Specification, interface and review table (DR-1 to DR-13, R2-1 to R2-6).
- Python reference model, cycle model and Murphi models (`make model`).
- Full RTL of both levels, frozen at commit 678b9b1; the nine testbench runs
  pass at both levels, with 100% line and branch coverage.
- `agu_slice` signs off: slice run P with its two repair passes on the
  routed database, SIGNOFF PASS with every check of the command
  (`runs/slice-route.rst`).
- Slice utilization: the outline is 165.92 x 146.92 um, sized from the
  routed cell area, and the routed slice fills 52.8% (slice run N, in the
  outline sized from the placed area: 63.3%). The floorplan check in CI
  scales the placed area by the growth that slice run P measured from
  placement to routing (1.22) and holds that projection to the target.
  Each memory has a clock leaf buffer of its own beside its pin, on the
  register tree (`flow/common/post_cts.tcl`), which took the slice's clock
  slew from 82.7 to 27.1 ps; the repair stage
  (`flow/common/eco_repair.tcl`, `make slice-eco`) fixed the last slew
  pins and routes again from the kept guides.
- Clock trees of both levels: memories on their slice's register tree, the
  top's trunk to the four slices at equal length, balanced to the slices'
  insertion delay; the tree builder's stacked clock cells spread
  (`flow/bootes_agu/clock_spread.tcl`).
- The slice's port budgets derived from the top (`doc/budgets.rst`) stand in
  its constraints of both modes and in `signoff/agu_slice.toml`; sign-off's
  sdc check passes them. They were widened where the routed top takes more
  (reset, scale return, drain, configuration, status, scan output, and
  the write inputs to 50%), and slice run P signs off against them. `scripts/port_budgets.sh` now holds
  a group to its own entry; before, it merged the catch-all entry's 65%
  into every group and passed groups that the top overran.
- Hand-off views of both levels (`make handoff`, see Hand-off), written from
  slice run N and top run 20; they have not been written again for slice
  run P and top run 22.
- Mutants: every mutant of the draw is caught. Survivor 27 (the fabric
  clock mux held in functional position) is caught by the `ahb` run's
  register reads on `scan_clk` in shift mode, with `fab_clk` running and
  stopped.
- `bootes_agu` routed with no router marker and streamed to GDS with the
  slices' GDS (top run 20); with its repairs and swaps, its whole sign-off
  run passes 29 checks: slack at every corner and mode, electrical,
  placement, macros, grid, routing, DRC, LVS, structure, equivalence, RTL,
  corners, parasitics, the constraint checks, the gate-level bench, power,
  crossings, bench, coverage, mutants and record among them, and every
  item of clocks and levels. The port-buffer step after global routing
  keeps each port on its own net, which ended run 16's doubly driven
  `tile_mask[0]`.
- Top setup and slew: the threshold swaps on the repaired database
  (`flow/common/eco_vt.tcl`, the last step of `make top-eco`) gave 9 cells
  a faster flavour of the same footprint, with no new routing, and took
  setup at SS from -13.6 to +12.5 ps and the 2 slew pins (0.363 ns) under
  the limit. The repair now frees the hold cells for the hold repair alone,
  so that they no longer serve as wire repeaters.
- Flat timing across both routed levels passes at every corner and mode
  (setup +5.2 ps at SS func, hold +10.0 ps at FF).
- Top clock slew: 33.9 ps at TT, no pin over 60 ps (top run 17: 140.2 ps
  at 62 pins). The leaf split (`flow/bootes_agu/leaf_split.tcl`) cuts
  every register leaf over 40 um, dummy loads counted, into halves on
  sibling buffers; port skew 43.4 ps against 46.9.
- Top levels: top run 20 was built on the views and GDS of slice run N
  with its repair, then signed off; top run 22 is built on those of slice
  run P.
- Repair after global routing at both levels
  (`flow/common/post_global_route.tcl`), with `scan_mode` freed for the
  slew repair.
- The top's clock-domain crossings stand in `signoff/bootes_agu.toml` with
  their schemes (two-stage synchronisers, reset synchronisers, data
  qualified by the register crossing's synchronised request and
  acknowledge; the scan inputs as `other`, taken on the reason alone), and
  its tied and unread ports under `[[allow]]` with the interface's reasons.
- Top hold: the repair on the routed database (`make top-eco`) ends with
  plain buffers where hold buffers would break setup at SS, and met hold
  at every corner and mode of top run 20 (+9.2 ps at FF), the NoC inputs
  and the scan path that missed at TT included.
- Clock skew across both levels: the slice-boundary registers of slice run
  N with its repair and top run 20 with its repairs lie within 41.6 ps of
  their mean at SS and 42.1 ps at FF (window 46.9). The check's earlier figures (73.4 and
  59.6 ps) counted the slice constraints' port driving cell into every
  slice register, about 80 ps at SS, because `set_drive 0` leaves a
  driving cell in place; the slice is now timed with its constraints in
  their timing-view form, as its views are written.
- The project's own checks on both routed levels: four-state simulation (no
  control output unknown after reset), gather latency, scan shift through
  all 16 chains, SLVT share, weight bus, the IR split and the top floorplan
  check pass, each seen to fail on its bad input in `tests/cases/` (the top
  floorplan check on a copy of top run 13 with one slice moved by 5.4 um).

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
| `make slice-final`, `make slice-eco`, `make slice-views-final` | `agu_slice` to GDS, the repair on its routed database, and its views from the result |
| `make top-synth`, `make top-place`, `make top-final`, `make top-eco` | `bootes_agu` synthesis, placement, the run to GDS and the two repair passes on its routed database |
| `make handoff` | the hand-off views of both levels into `build/handoff/` (see Hand-off) |
| `make signoff` | both levels to GDS from a clean checkout (both with their repair), the hand-off views, `signoff run` at both levels and `make checks` (about four hours, outside CI) |
| `make checks` | the project's own checks on the routed databases, logged in `build/checks/` |
| `make cases` | each own check on its bad inputs in `tests/cases/`, which it must fail |
| `make pictures` | pictures of the routed layouts into `runs/pictures/` |
| `make early` | `signoff run --early` on the placed slice and the synthesized top |
| `make check-floorplan` | the floorplan and scan target check on the placed slice |
| `make model` | the Murphi models (outside CI) |
| `make ci` | the CI set below |

The slice flow runs on 4 threads and the top flow on 12 (8 up to top run
22), fixed, so that a run repeats exactly. Each stage group is redone when the content of its inputs
changes (`flow/common/stamps.sh`).

## Hand-off

`make handoff` (`flow/handoff.sh`) writes the top's abstract and its timing
models, one session a corner, and collects the views of both levels into
`build/handoff/`, with a `MANIFEST` of checksums:

| Folder | Files |
|---|---|
| `agu_slice/`, `bootes_agu/` | GDS, abstract LEF, Liberty at SS, TT and FF (`_slow`, `_typical`, `_fast`), final netlist, SPEF, constraints of both modes |
| `core_pll/` | the PLL's LEF, Liberty at SS, TT and FF and its behavioural model |
| `doc/` | the specification with its floorplan, the interface and the port budgets |

The top's GDS holds the slices' GDS. The SPEF comes from the flow's own
extraction of each routed database. The slices' timing models are written
from their constraints without port driving cells, so the top adds its
own drive. The top's timing models carry the arcs of the `fab_clk` ports
and the forwarded clock only: its core clock is generated inside by the
PLL, which `write_timing_model` cannot model, so the core-clock ports are
given by their budgets in the constraints (`flow/sdc/bootes_agu_func.sdc`)
and not by arcs.

## Test command

The test command, which `.ci/run` calls, is:

    make ci

It runs the function checks of both levels, the mutants and coverage, takes
`agu_slice` through global placement and checks the placed database (no
unconstrained endpoint, no constraint that matches nothing, legal macros,
every supply pin connected), holds it to the floorplan and scan targets,
synthesizes the top and runs `signoff run --early` on both levels. It took
8 to 11 minutes on this machine.
