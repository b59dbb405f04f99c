# Bootes-AGU

Bootes-AGU is the MX activation gather unit of one compute tile of the MoE
inference accelerator. It takes token lists from the router, reads each MXFP8
block from its 48 SRAM macros, rescales every block to the largest exponent of
its 32-block tile and sends dense 8-bit tiles with their exponent to the matrix
array. It also passes the HBM weight bus through its spine. The design is built
in ASAP7 for a core clock of 1.0667 GHz (0.9375 ns) as two levels: four copies
of the hardened partition `agu_slice` and the top level `bootes_agu`, which
holds the spine logic, the weight-bus stations and the PLL `core_pll`.

![Routed agu_slice, slice run Q](runs/pictures/agu_slice_route.png)

![Routed bootes_agu, top run 25 with its repair pass, swaps and the register crossing ECO, slices as their abstracts](runs/pictures/bootes_agu_route.png)

The specification is [doc/plan.rst](doc/plan.rst), the ports and registers are
in [doc/interface.rst](doc/interface.rst), and the review findings with their
covering runs are in [doc/design_review.rst](doc/design_review.rst).

## Status

The design is **not signed off**: its partition is, its top level is
open on one item that the sign-off command cannot judge as the
specification states it. `agu_slice` (slice run Q with its two repair
passes on the routed database) gives **SIGNOFF PASS**, 28 checks passed
and none pending, against the port budgets derived from the routed top.
`bootes_agu` is top run 25 with the register crossing ECO on its routed
database (see ECO). Its sign-off run (`signoff/bootes_agu_eco.toml`) gives
**SIGNOFF OPEN**: every check passes but `ir`, which is pending with a
reason that begins `tool:` (see Open). `scripts/ir_split.sh` stands in
for it and passes on both rails. The project's own checks all pass on it,
the scan shift check among them.

The register crossing has been changed twice after the freeze. Commit
abfdd14 made a core register write answered ERROR no longer take effect
after a short core reset, and the PLL's `FB_DIV` pin change only while
its `RESET` pin is high; top run 25 was built on it from synthesis. The
ECO (`eco/reg_crossing.patch`) then made the crossing withdraw every
request while it is closed, so that no order of fabric and core resets
leaves it closed, made its open flag a scan flop, and gave every register
of its reset handshake a known value, so that a four-state simulation of
a release of both resets opens it.

The RTL was frozen at commit 678b9b1. Three changes followed, each with
its reason from a report: the slices' reset through its own OR cell
(commit cfd58cd; the port budgets of top run 23), the register crossing
and PLL control mends (commit abfdd14; `runs/top-route.rst`, run 25), and
the register crossing ECO (`runs/top-eco.rst`). A later RTL change needs
a reason from a report, a review or a failing test, recorded in `runs/`.

Slice rows come from slice run Q (flow of commit 5509673 with its two
repair passes), the RTL of commit abfdd14 and the bench of commit a6d9ed2.
Top, flat and cross-level rows come from the ECO on top run 25 (flow of
commit e614df3, RTL and tests of `eco/reg_crossing.patch`), on slice run
Q, unless they name another run. Rows that name older runs have not been
measured again.

| Target | Limit | Measured | Source |
|---|---|---|---|
| Sustained gather rate (workload run) | at least 3.5 blocks per cycle | 3.682 | `make bench` |
| Peak gather rate (contiguous tiles) | 4 blocks per cycle | 4.000 | `make bench` |
| Gather latency, issue to port, no contention | at most 8 cycles | 7 | `scripts/gather_latency.sh` on the ECO's RTL, both resets released together |
| Four-state simulation after reset | no control output unknown | RTL: 0 unknown samples on 11 outputs (32 bits) and 44 slice outputs; routed netlists: 0 unknown samples on 10 outputs (16 bits) and 44 slice pins, with `scan_out` counted apart (unknown in 25 of 1,500 samples, see Open) | `scripts/four_state_sim.sh` on the ECO's RTL, `scripts/four_state_gate.sh` on slice run Q's and the ECO's final netlists |
| Weight bus latency, all bits aligned | at most 4 cycles | 3 on all 517 bits | `scripts/weight_bus.tcl` |
| Mutants | 85% of all, 70% in control | top draw 100% (30 of 30), 100% (20 of 20); slice draw 100% (30 of 30), 100% (20 of 20) | the ECO's sign-off run and the slice's (slice run Q), `runs/mutants.rst` |
| Coverage of the RTL | 90% of lines and branches | 100%, 100% | `make coverage` |
| Slice register clock arrival after the tree | port registers within 46.9 ps of the mean | 312.3 to 339.9 ps, mean 326.7 ps at SS | slice run I, `runs/clock-tree.rst` |
| Top balanced to the slices | gap as small as buffers allow | 11 trunk delay buffers | top run 24, `runs/top-route.rst` |
| Clock skew across both levels | boundary registers within 46.9 ps of their mean | 34.0 ps at SS, 23.0 ps at FF | `scripts/clock_skew.tcl` |
| SLVT share | at most 35% of cells | 13.83% slice, 13.84% top, 13.84% design | `scripts/slvt_share.tcl` |
| Static IR drop, VDD | 1% slice, 2% top, 3% in all | 0.80% slice, 1.40% top, 2.20% in all | `scripts/ir_split.sh` |
| Static IR drop, VSS | 1% slice, 2% top, 3% in all | 0.81% slice, 1.73% top, 2.54% in all | same |
| Static IR drop, VDDPLL | 2% | 0.93%; across the PLL's supply pins (VDDPLL down, VSS up) 2.33%, reported | same |
| Slice port budgets against the routed top | the slice is built for what the top takes | 12 of 12 groups; the write inputs take 46.4% against the slice's 50%, the drain outputs 51.0% against 51% | `scripts/port_budgets.sh` |
| Flat timing, both routed levels with SPEF | WNS at least 0 | setup +10.9 ps at SS func, +145.3 at TT, +195.4 at FF, shift at least +867.6; hold at least +9.8 ps (FF, both modes) | `scripts/flat_timing.sh` |
| Slice global route | no overflow | 0 (368,786 um) | slice run Q |
| Slice detailed route | no violation | 0 after 7 iterations (326,346 um); 0 after each repair pass's route from the kept guides | slice run Q, `runs/slice-route.rst` |
| Top global route | no overflow | 0 (986,317 um) | top run 25 |
| Top detailed route | no violation | 0 after 8 iterations (864,709 um); 0 after the repair pass's route of 394 changed nets (7 iterations); the swaps and the abstract change no wire; 0 after the ECO's route of 29 changed nets (4 iterations, 864,884 um) | top run 25, `runs/top-route.rst`; the ECO, `runs/top-eco.rst` |
| Scan chains | 16, each under about 1,500 flops, every flop on a chain but reset synchronizers | 16 shift through on the routed netlists, every flop on a chain but reset synchronizers; slice chains up to 1,492 flops, top chains up to 2,752 (open, see Open) | `scripts/scan_shift_sim.sh` |
| Slice sign-off, whole run | SIGNOFF PASS | SIGNOFF PASS: 28 passed | slice run Q with its two repair passes on the routed database, `signoff run signoff/agu_slice.toml`, with the bench of commit a6d9ed2 |
| Slice setup, worst of SS, TT, FF | WNS at least 0 | +23.6 ps at SS (`wr_data[239]`, against the write budget of 50%); TT +132.8, FF +178.6; shift at least +3.05 ns | same, against the budgets of top runs 23 and 24 |
| Slice hold, worst corner | at least 0 | +14.4 ps at FF in both modes; SS +28.8, TT +22.4 | same |
| Slice slew | at most 0.32 ns | passes at every corner; every port meets a buffer | same |
| Slice port skew, clock slew | port registers within 46.9 ps; clock slew at most 60 ps | port skew 16.5 ps at FF; clock slew 29.8 ps at TT | same |
| Slice static IR drop | 1% | 0.84% (VSS, 5.9 mV, at a memory clock buffer); VDD 0.54% | same |
| Slice DRC, LVS | no violation | DRC and LVS pass | same |
| Slice utilization | 53% +- 3 | 53.1% routed (3,944 of 7,428 um2) | `scripts/check_floorplan_slice.tcl`, slice run Q with its repair passes |
| Slice pin channels | at most 10 um | 7.49 um | same |
| Top floorplan | outline about 1.3 wide to tall, slices mirrored at the die edges, PLL and keep-out at the spine's foot | 421.09 x 323.84 um, aspect 1.300 | `scripts/check_floorplan_top.tcl` |
| Top sign-off, whole run | SIGNOFF PASS | SIGNOFF OPEN: 29 passed; open ir | the ECO on top run 25, `signoff run signoff/bootes_agu_eco.toml --record` |
| ECO against top run 25 (`[frozen]`) | ports, pins, outline, placement and clock tree unchanged but the crossing's cells; at most 24 cells added and removed, none moved | passes: 16 added and 16 removed (8 of each the crossing's renamed registers), none resized or moved, 203 nets routed again | same |
| Top DRC, LVS | no violation | DRC and LVS pass (no marker in the deck's 284 of 1,419 windows); routing (864,885 um, 0 router violations), macros, structure, crossings, equivalence and RTL checks pass | same |
| Top setup, worst corner | WNS at least 0 | +10.9 ps at SS func (the core reset synchronizer's gate through the reset buffers into a beat buffer clock gate's enable); TT +140.9, FF +188.6; shift at least +0.87 ns | same |
| Top hold, worst corner | at least 0 | +9.8 ps at FF in both modes; TT +13.2, SS +10.8 | same |
| Top port skew, clock slew | port registers within 46.9 ps; slew at most 60 ps | port skew 36.7 ps; clock slew 56.9 ps at TT (60.8 before the clock slew swaps, `flow/bootes_agu/eco_clock_slew.tcl`) | same |
| Top slew, capacitance | at most 0.32 ns, Liberty limits | passes at every corner and mode, with the constraints' 320 ps limit at every pin; capacitance passes | same |
| Gate-level bench on the top's final netlist | every run passes | 24 of 24 | same |

### Open

The full list, with figures, is `signoff/pending`.

- Top IR, sign-off's `ir` check (a limit of the command): on the ECO it
  gives VDD 2.22% (15.5 mV at `u_slice2`) and VSS 3.01% (21.1 mV at the
  PLL) against 2%, as on top runs 24 and 25, and `signoff` 1.6d gives the
  same figures when its `ir` check is run again on the ECO's database.
  The command adds the locked memory power (`power.macro_mw`, 4.0 mW for
  each `fakeram_256x128` and 1.5 mW for each `fakeram7_256x32`) to each
  memory model's own Liberty power (the `fakeram_256x128` view carries
  1.345 pJ an edge, about 2.9 mW at 1.0667 GHz) and cannot be told to
  replace it, so it loads the design with about 375 mW where the
  specification's figures give far less. `scripts/ir_split.sh`, which
  replaces each macro's Liberty power with the specification's figure,
  stands in and judges VDD and VSS alike: on slice run Q and the ECO
  it reads VDD 0.80% and VSS 0.81% in the slice, 1.40% and 1.73% in the
  top grid, 2.20% and 2.54% in all, and VDDPLL 0.93%, within their limits.
- Top run 25's flow read the slice's abstract at synthesis from an earlier
  view of the slice, whose obstructions end 108 nm lower, and routed
  against it; the slices take the final abstract in the routed database
  (`make top-abstract`), with the same pins. Sign-off's routing and DRC
  checks pass on it. A clean build synthesizes with the final abstract.
- The top's repair pass on the routed database stopped once in the router
  with `DRT-1231` (a scan enable pin with no access point on a net that the
  repair had not touched); it routed with that net's wires taken off as
  well (`runs/top-route.rst`, run 25).
- The ECO's gates load the core reset synchronizer's gate 34 um away, and
  the reset path from it into a beat buffer clock gate's enable is now the
  top's worst at SS, +10.9 ps of setup; top run 25's worst was +22.6 ps.
- The top holds about 10,900 flops, so its four scan chains carry 2,750
  flops each against the target of about 1,500; sixteen chains of about
  1,500 cannot hold the design's 28,800 flops.
- After stitching, `scan_out` shows the last flop of each chain. Chains 0,
  3, 6 and 9 end on a slice's `u_write.write_data[218]` and chain 12 on
  the crossing's `acc_index[1]`, data registers without a reset, so in
  the gate-level four-state run `scan_out` is unknown until about 186 ns,
  after the first NoC write and core register request. The interface
  gives `scan_out` no meaning outside scan, so that run counts it and does
  not judge it.
- The gate-level four-state run is zero-delay (flops switch 10 ps after
  their clock, no SDF), so it finds no unknown that comes from timing. The
  core domain leaves reset one core edge earlier there than in the RTL run,
  since the PLL model raises `LOCK` and its clock together, and the random
  traffic then differs (62 cycles with `tile_valid` high against 53).
- DRC is judged on the deck's sample of 284 of the die's 1,419 windows;
  run 23 had one V1.S.2 marker there, runs 24 and 25 none, and the other
  windows have not been run.
- The top's tree builder runs without its own latency balancing, which
  crashes on the mux-driven root; gate taps, leaf delays, the leaf split
  and the trunk balance the tree instead. Clock gates whose registers
  lie far apart, such as the entry queue's 64 row gates, are copied by
  location ahead of the tree, and each copy drives its part of the
  registers with no buffer (`flow/bootes_agu/gate_clone.tcl`; top run 25:
  68 gates copied 145 times, at most 12 registers a gate).
- The slice's static drop peaks at a memory clock buffer at the logic
  band's lower edge (0.84% against 1%, slice run Q).
- The bench may not reach inside the design, so it judges the PLL's
  divider and `LOCK` at `core_clk_out`: an `FB_DIV` change shows only
  once the clock runs on it, and a change to a divider that more than
  doubles the period would look like a restart.
- Weight bus station 2 sits at 0.29 of the die height, below the plan's
  centre (the latency check passes).
- The Murphi models run at reduced sizes, listed in `doc/plan.rst`,
  Verification.

### Closed

- Four-state simulation of the routed netlists
  (`scripts/four_state_gate.sh`, `runs/four-state-gate.rst`): the ECO's
  four-state bench on slice run Q's and the ECO's final netlists shows no
  unknown on the 10 judged control outputs and the 44 slice output pins,
  and fails with `tok_ready` unknown when that port's flop has its D pin
  open (`tests/cases/four_state_gate_ready_open.sed`). `make cases` now
  also judges the four-state, gather latency and scan shift cases by their
  failure lines, not by their exit status alone.
- Specification, interface and review table (DR-1 to DR-13, R2-1 to R2-6).
- Python reference model, cycle model and Murphi models (`make model`).
- Register crossing ECO (`eco/reg_crossing.patch`,
  `flow/bootes_agu/eco_reg_crossing.tcl`, `runs/top-eco.rst`): after a
  fabric reset and then a core reset during one core register write, in
  either order, apart or overlapping, the crossing opens again and the
  register reads its reset value (bench run `reg_reset`, 42 writes, fails
  on the previous RTL); the open flag is a scan flop on a chain, so the
  scan shift check passes with no new exception; and every register of the
  crossing's reset handshake has a known value, so a four-state simulation
  of a release of both resets together shows CORE_READY and takes core
  register writes (the four-state bench checks both, and fails on the
  previous crossing). The gather latency bench releases both resets
  together again.
- Register crossing and PLL control (commit abfdd14): a core register
  request raised before a core reset ends is never performed after it,
  for a reset pulse of any length, and the PLL's `FB_DIV` pin changes only
  while `RESET` is high, from power-up on. The bench runs `reg_abort` (80
  CONFIG writes cut by reset pulses of 0.3 to 12.5 ns, INJECT and
  ERR_COUNT) and `pll_restart` (resets of both domains after `FB_DIV` 12)
  fail on the previous RTL and pass. Top run 25 carries the mends from
  synthesis and gives SIGNOFF OPEN with only the `tool:` row of `ir`.
- Port budgets across both levels: top run 25, built against budget views
  (`flow/bootes_agu/budget_view.py`, `doc/budgets.rst`), takes no more of
  the period at any slice pin than the slice is built for, in all 12
  groups (write inputs 46.4% against 50%; top run 24: 56.8%).
- Top clock slew at the typical corner: the drivers of register clock pins
  over 57 ps take a faster flavour (`make top-clock-slew`); top run 25's
  ICGx8DC copy of an entry queue row went from 60.8 to 56.9 ps, and
  sign-off's clocks check passes.
- The top's repair pass routes again, with the net's wires taken off as
  well, when the router stops on a pin with no access point (`DRT-1231`);
  before, the failing stage ended the script ahead of its fallback.
- The IR split judges VSS as it judges VDD, and fails on
  `tests/cases/ir_vss_few_vias.tcl` (slice VSS 19.43%).
- Full RTL of both levels, frozen at commit 678b9b1, with three changes
  from reports since (commit cfd58cd, the slices' reset; commit abfdd14,
  the register crossing and PLL control; the register crossing ECO); the
  twelve testbench runs of the top and the slice's pass, with 100% line
  and branch coverage.
- Top clock slew: the gate copies hold at most 12 registers each, and top
  run 24 gives 51.0 ps at TT at the worst clock pin, none over 60 (top run
  23: 92.5 ps at a copy with 16 registers).
- Slice reset budget: the slices take their reset through an OR cell of
  their own on the synchronizer's second stage, and the top now takes 49%
  of the period at their `rst_n` pins (top run 23: 67%), within the 60%
  that slice run P meets.
- Slew at the slice and PLL pins: the top's constraints of both modes set a
  limit of 320 ps at every pin, which their views lacked. On top run 23's
  database the limit fails 358 pins at SS (the write broadcast into the
  upper slices, up to 0.636 ns); top run 24 passes it at every corner.
- Flat timing across both routed levels passes at every corner and mode
  (top run 25 on slice run Q: setup +15.9 ps at SS func, hold +9.8 ps at
  FF).
- Top DRC: runs 24 and 25 have no marker in the deck's windows (run 23:
  one V1.S.2).
- Slice mutant survivor 18 (lane 28's normal flag with exponents 0 and 2
  swapped) is caught: the `errors` run gathers elements of exponent 0 to 3
  in every lane with `RESCALE_BIAS` at +7 (`runs/mutants.rst`).
- `agu_slice` signs off: slice run Q with its two repair passes on the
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
- Hand-off views of both levels (`make handoff`, see Hand-off), written
  from slice run Q and the ECO on top run 25 (26 files).
- Mutants: every mutant of the top's draw is caught. Survivor 27 (the fabric
  clock mux held in functional position) is caught by the `ahb` run's
  register reads on `scan_clk` in shift mode, with `fab_clk` running and
  stopped.
- `bootes_agu` routed with no router marker and streamed to GDS with the
  slices' GDS (top runs 20 and 23). On slice run N's views, top run 20 with
  its repairs and swaps passed 29 checks of its whole sign-off run: slack at every corner and mode, electrical,
  placement, macros, grid, routing, DRC, LVS, structure, equivalence, RTL,
  corners, parasitics, the constraint checks, the gate-level bench, power,
  crossings, bench, coverage, mutants and record among them, and every
  item of clocks and levels. The port-buffer step after global routing
  keeps each port on its own net, which ended run 16's doubly driven
  `tile_mask[0]`.
- Top setup and slew: the threshold swaps on the repaired database
  (`flow/common/eco_vt.tcl`, the last step of `make top-eco`) give cells a
  faster flavour of the same footprint, with no new routing: on top run 20
  they took setup at SS from -13.6 to +12.5 ps, on top run 23 they took
  its 4 slew pins under the limit with 2 swaps, and on top run 24 they
  took setup at SS from +3.6 to +20.7 ps with 4 swaps. The repair frees
  the hold cells for the hold repair alone, so that they no longer serve
  as wire repeaters.
- Top clock slew of the tree's leaves: top run 20 gave 33.9 ps at TT, no
  pin over 60 ps (top run 17: 140.2 ps at 62 pins), and top run 24 51.0
  ps at a gate copy. The leaf split (`flow/bootes_agu/leaf_split.tcl`) cuts
  every register leaf over 40 um, dummy loads counted, into halves on
  sibling buffers; port skew 43.4 ps against 46.9.
- Top levels: top run 25 is built on the views and GDS of slice run Q,
  and sign-off's levels check passes on it.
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
  at every corner and mode of top run 23 (+5.6 ps at FF); top run 24 met
  hold without it (+3.1 ps at FF).
- Clock skew across both levels: the slice-boundary registers of slice run
  Q and top run 25 lie within 33.9 ps of their mean at SS and 22.6 ps at
  FF (window 46.9). The check's earlier figures (73.4 and
  59.6 ps) counted the slice constraints' port driving cell into every
  slice register, about 80 ps at SS, because `set_drive 0` leaves a
  driving cell in place; the slice is now timed with its constraints in
  their timing-view form, as its views are written.
- The project's own checks on both routed levels: four-state simulation of
  the RTL and of the routed netlists (no control output unknown after
  reset), gather latency, scan shift through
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
| Verilator, Icarus Verilog 13 | testbench (through `signoff`), four-state (RTL and netlists), latency and scan shift simulations |
| KLayout | GDS merge in the flow |
| OpenROAD's GUI, drawn offscreen | layout pictures (`scripts/layout_picture.tcl`) |
| rumur (Debian package) | the Murphi models, `make model` only |

## Building

Run everything from the repository root. Results go to `build/`.

| Command | What it does |
|---|---|
| `make bench` | `signoff run --only lock,design,bench` at both levels, the top before and after its ECO |
| `make mutants`, `make coverage` | `signoff run --only mutants` and `--only coverage` at the top level, on the ECO's RTL |
| `make slice-gp`, `make slice-place` | `agu_slice` through global placement, and through placement and repair |
| `make slice-views` | abstract LEF and timing views of the placed slice, one corner a session |
| `make slice-final`, `make slice-eco`, `make slice-views-final` | `agu_slice` to GDS, the repair on its routed database, and its views from the result |
| `make top-synth`, `make top-place`, `make top-final`, `make top-eco`, `make top-eco2` | `bootes_agu` synthesis, placement, the run to GDS, the repair pass on its routed database (left out when it has no miss) with the threshold swaps, and a second pass for a database with the design's edits |
| `make top-abstract`, `make top-clock-slew` | the slices' final abstract into the top's routed database (nothing when it is unchanged), and threshold swaps of the drivers of register clock pins over 57 ps at TT |
| `make eco-src`, `make top-eco-synth`, `make top-eco-crossing` | the register crossing ECO (see ECO): the patched copy of the sources, its synthesis, and the change on a copy of the top's routed database |
| `make handoff` | the hand-off views of both levels into `build/handoff/` (see Hand-off), the top from the ECO's database |
| `make signoff` | both levels to GDS from a clean checkout (both with their repair), the top's ECO, the hand-off views, `signoff run` on the slice and on the top after its ECO, and `make checks` (about five hours, outside CI) |
| `make signoff-top-frozen` | `signoff run` on the top before its ECO (top run 25) |
| `make checks` | the project's own checks on the routed databases, logged in `build/checks/` |
| `make cases` | each own check on its bad inputs in `tests/cases/`, which it must fail |
| `make pictures` | pictures of the routed layouts into `runs/pictures/` |
| `make early` | `signoff run --early` on the placed slice and the synthesized top |
| `make check-floorplan` | the floorplan and scan target check on the placed slice |
| `make model` | the Murphi models (outside CI) |
| `make ci` | the CI set below |

The slice flow runs on 4 threads and the top flow on 12 (8 up to top run
22, and 11 for top run 25's route beside the slice's repair passes), fixed, so
that a run repeats exactly. Each stage group is redone when the content of its inputs
changes (`flow/common/stamps.sh`).

## ECO

The RTL and the flow scripts that build top run 25 stay as they are, so
that `make` rebuilds its database. The register crossing change after it is
an ECO: `eco/reg_crossing.patch` holds the change to the RTL and the tests,
which `make eco-src` applies to a copy of the sources in `build/eco/src/`,
and `flow/bootes_agu/eco_reg_crossing.tcl` makes the same change in the
gates of a copy of the routed top (`make top-eco-crossing`). The ECO has its
own sign-off configuration, `signoff/bootes_agu_eco.toml`, with the top's
limits, a `[frozen]` table against top run 25 and targets of its own, and
the project's checks run on its result. `runs/top-eco.rst` records it.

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

It applies the ECO's patch to a copy of the sources, runs the function
checks of both levels (the top before and after its ECO), the mutants and
coverage of the top's ECO RTL, takes
`agu_slice` through global placement and checks the placed database (no
unconstrained endpoint, no constraint that matches nothing, legal macros,
every supply pin connected), holds it to the floorplan and scan targets,
synthesizes the top and runs `signoff run --early` on both levels. It took
about 20 minutes on this machine.
