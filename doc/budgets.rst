=========================
Bootes-AGU slice budgets
=========================

The slice ``agu_slice`` is built and timed alone, and the top level holds
four copies of it (``u_slice0`` to ``u_slice3``). On its own, the slice sees
the top only through the input and output delays on its ports, which stand
for the part of the clock period that the top uses outside the slice. These
port budgets are derived from the top's own timing, so that a slice which
meets its constraints also meets timing where the top places it. Flat timing
across both levels then checks the assembled design with extracted
parasitics.

Every slice port is registered at the slice's pin edge, so the first slice
constraints gave the top 65% of the period at every port and left the slice
the rest. The figures below replace that first guess with measured ones.

Method
======

The budgets follow section 2.2 (interface timing constraints) of the
reference *Hierarchical Flow Pitfalls Guide: Layered Practice of Digital IC
Design from Logic Synthesis to Place and Route* (published in Chinese). The
top is timed first, the real delay outside the block is measured at every
port, and each group of ports gets the mean of its ports plus a margin. The
guide's margin of 200 to 300 ps is given for a 2 ns clock, so the margin
here is 10% of the period, the lower end of that range scaled to the clock.

The figures are taken on the top's layout with the slice as its timing view,
one session for each mode and corner.

* An input's share is the arrival time at the slice pin, launched by the
  top's register, after the mean clock arrival at the slice's registers.
* An output's share is the time from the slice pin to the top's capturing
  register, counted the same way. It equals the period plus the mean clock
  arrival minus the required time at the pin.
* The mean clock arrival at a copy's registers is the arrival at its
  ``clk`` pin plus the slice's own mean insertion delay. A session on the
  slice's layout measures that delay as the slice's constraints do
  (``mean_clock_arrival``), with the clock port driven at the slew that the
  top gives the four clock pins. The tree is the same in both modes, so the
  functional constraints serve, in their timing-view form without driving
  cells.
* Clock uncertainty is left out, because the slice's constraints apply it
  again at the slice's registers.
* Late figures come from the SS corner and early figures from the FF corner,
  over all four copies.

A group's budget, the least input or output delay that the slice must assume,
is the mean of its ports plus the margin, rounded up to a whole percent. It is
never below the group's worst port, because the slice would otherwise be
closed against less than the top actually takes. The early figure, the most
that the slice may assume for ``-min``, is the group's earliest port, rounded
down. A negative early figure means that the top changes the slice's input,
or needs the slice's output held, before the slice's registers see the
clock edge.

.. table:: Port groups

   ===============  ===========================================  =========  =====
   Group            Ports                                        Direction  Mode
   ===============  ===========================================  =========  =====
   reset            ``rst_n``                                    input      func
   write            ``wr_*``                                     input      func
   element read     ``rd_*``                                     input      func
   scale read       ``sc_valid``, ``sc_bank``, ``sc_row``,       input      func
                    ``sc_tag``
   scale return     ``sc_ret_*``                                 output     func
   exponent         ``ex_*``                                     input      func
   drain            ``dr_head``                                  input      func
   drain            ``dr_valid``, ``dr_data``, ``dr_error``      output     func
   configuration    ``cfg_*``                                    input      func
   status           ``st_*``                                     output     func
   scan             ``scan_in``, ``scan_out``                    both       shift
   ===============  ===========================================  =========  =====

While the chains shift, nothing captures a functional port, so the
functional groups take a budget in ``func`` only. In ``func`` the scan ports
are bounded by the top's one-period path delay and take none. ``clk`` is the
clock, and ``scan_mode`` and ``scan_en`` are held by case analysis in both
modes.

Building the top to the budgets
===============================

The slice's timing view times an input against what the slice needs inside,
which is less than its budget whenever the slice meets its constraints with
slack. A top timed against the view alone can therefore take more of the
period than the slice was built for, and its repair leaves such paths as
they are. The top-level flow (``flow/run_bootes_agu.sh``) times the slices
against budget views instead, which ``flow/bootes_agu/budget_view.py``
writes from the slice's slow and fast views before each stage. Each
functional input's setup constraint is raised to at least

.. math::

   T (1 - b_\mathrm{late}) - t_\mathrm{ins,SS} - u_\mathrm{setup}

and its hold constraint to at least

.. math::

   t_\mathrm{ins,FF} + b_\mathrm{early} T - u_\mathrm{hold}

where :math:`b` are the group's budgets from the slice's constraints,
:math:`t_\mathrm{ins}` the slice's mean register clock arrival that its
views record, and :math:`u` the top's clock uncertainty, which the budgets
leave to the slice. A path that meets the budget view then takes no more
than its group's budget of the period. Sign-off, flat timing and the
derivation below read the slice's own views. A placed slice's views record
no insertion delay, so a top built on them (CI) uses them as they are.

Running
=======

You derive the budgets with ``scripts/port_budgets.sh``. By default it reads
the routed top and slice (``6_final.odb`` and ``6_final.spef`` of each level)
and the slice's views in ``build/agu_slice/views``:

.. code-block:: sh

   scripts/port_budgets.sh
   scripts/port_budgets.sh --odb build/bootes_agu/results/4_cts.odb \
     --slice-odb build/agu_slice/results/4_cts.odb --estimate

``--estimate`` takes both levels' parasitics from placement, and
``--ideal-clocks`` serves a top without a clock tree. The script prints a
table of the groups and the proposed ``[[timing.port]]`` entries, and writes
both to ``build/port_budgets`` (``budgets.toml``, ``budgets.rst``). It then
holds each group to the budget in ``signoff/agu_slice.toml`` and ends in
FAIL when the top takes more of the period than the slice is built for, when
the top's earliest figure lies below the slice's ``-min``, when a port of a
group is not timed against the slice's clock in its mode, or when the top
does not hold exactly the four copies.

Flat timing runs with ``scripts/flat_timing.sh``. It links the top's final
netlist with the slice's netlist for every copy, reads the top's parasitics
and the slice's once for each copy (``read_spef -path``), and times both
modes at SS, TT and FF with propagated clocks, the top's constraints and their
derates, and the 10% derate on the memories. A missing netlist or SPEF, or a
loaded net without parasitics, ends the run in FAIL:

.. code-block:: sh

   scripts/flat_timing.sh             # sign-off layouts in build/signoff
   scripts/flat_timing.sh flow        # the flow's 6_final netlists and SPEF

``tests/cases/run_timing_cases.sh`` runs both scripts on bad inputs and
passes when each of them fails.

Results
=======

The figures below come from the tree databases (``4_cts``) of top run 9 and
slice run I, with parasitics estimated from placement, and are therefore
estimates. Routed figures replace them when both levels are routed. The
slices' registers see the clock at 541 to 543 ps at SS, against 549 ps for
the top's registers, so the two levels are balanced within 8 ps.

.. table:: Slice port budgets after clock tree synthesis (estimate)

   =============  =========  =====  =====  ======  =======  ======  ========
   Port group     Direction  Mode   Ports  Mean %  Worst %  Budget  Earliest
   =============  =========  =====  =====  ======  =======  ======  ========
   reset          input      func       4    40.0     41.7      50        10
   write          input      func    1148    28.5     42.2      43        -1
   element read   input      func     144    22.2     44.3      45        -1
   scale read     input      func      76    19.8     33.2      34        -1
   scale return   output     func      52    15.1     21.3      26        -4
   exponent       input      func      48    30.0     36.9      40         4
   drain          input      func      20    37.7     45.0      48         7
   drain          output     func    1032    28.8     38.5      39        -2
   configuration  input      func      24    40.3     48.0      51        11
   status         output     func      24    14.4     19.1      25        -2
   scan           input      shift     12    52.2     52.7      63         0
   scan           output     shift     12    51.4     51.6      62         1
   =============  =========  =====  =====  ======  =======  ======  ========

Every late budget fits within the 65% that the slice was first built for. The scan
ports come closest (63% of the 10 ns scan period), because the top spends
half of that period outside the chip. Among the functional groups, the
configuration and reset inputs take the most (51% and 50%), since they fan
out from single registers in the spine to all four copies.

The early figures of three input groups and of three output groups are
negative, while the slice's constraints assume ``-min 0``. The inputs change
at most 6 ps before the slices' registers see the clock (``rd_token[0]`` of
``u_slice0``). The outputs are worse, because the top's capturing registers
need the scale return held up to 32 ps after the edge (``sc_ret_scale[3]``
of ``u_slice0``), and the drain and status outputs up to 14 ps. The check
failed on these six groups while the slice's constraints assumed ``-min 0``.

Routed figures
--------------

``scripts/port_budgets.sh`` on the routed databases and extracted parasitics
of slice run N with its repair and top run 20 with its repairs and
threshold swaps (``make check-port-budgets``) gives:

.. table:: Slice port budgets on the routed levels (slice run N, top run 20)

   =============  =========  =====  =====  ======  =======  ======  ========  ======  ====
   Port group     Direction  Mode   Ports  Mean %  Worst %  Budget  Earliest  Slice   OK
   =============  =========  =====  =====  ======  =======  ======  ========  ======  ====
   reset          input      func       4    43.1     49.7      54         9  9, 54   PASS
   write          input      func    1148    32.4     48.2      49         1  -1, 43  FAIL
   element read   input      func     144    23.7     38.0      39         1  -1, 45  PASS
   scale read     input      func      76    23.4     33.2      34         1  -1, 34  PASS
   scale return   output     func      52     6.0     17.8      18        -6  -6, 26  PASS
   exponent       input      func      48    28.0     34.4      39         4  4, 40   PASS
   drain          input      func      20    32.9     40.7      43         3  3, 48   PASS
   drain          output     func    1032    33.6     50.7      51         0  -2, 51  PASS
   configuration  input      func      24    37.9     43.5      48         9  9, 51   PASS
   status         output     func      24    25.5     33.7      36         0  -2, 36  PASS
   scan           input      shift     12    51.8     52.1      62         0  0, 63   PASS
   scan           output     shift     12    50.9     51.5      61         0  0, 62   PASS
   =============  =========  =====  =====  ======  =======  ======  ========  ======  ====

The Slice column gives the early and late figures that the slice's
constraints now hold. Each is the tree estimate, widened to the routed
figure where the routed top takes more, so no constraint that the slice
was closed against is loosened. Slice run N, built against the tree
estimates, signs off against the widened figures.

The write inputs failed. The routed top takes up to 48.2% of the period at
``wr_data[8]`` of ``u_slice3``, where slice run N is built for 43%, and
against 49% slice run N misses setup by 32 ps at ``wr_data[181]``. Flat
timing, which times both levels together, passes on these paths, so the
design as routed has the time and only the split between the levels was
off. The slice is now built for 50%, one point above the derived budget,
because its new outline makes the die 15 um taller and lengthens the
write broadcast to the upper slices. Slice run P meets setup against it
by +17.7 ps at SS. The derivation on slice run P and the top built on
its views is still to be run.

Until this run the script merged the catch-all ``"*"`` entry (65%) into
every group and passed groups that the top overran. It now holds each
group to its own entry, and fell on seven groups against the previous
constraints (reset, write, drain in both directions, configuration,
status and the scan outputs) before they were widened.

Routed figures on slice run P and top run 23
--------------------------------------------

The same derivation on slice run P with its two repair passes and top run
23 with its repair and threshold swaps:

.. table:: Slice port budgets on the routed levels (slice run P, top run 23)

   =============  =========  =====  =====  ======  =======  ======  ========  ======  ====
   Port group     Direction  Mode   Ports  Mean %  Worst %  Budget  Earliest  Slice   OK
   =============  =========  =====  =====  ======  =======  ======  ========  ======  ====
   reset          input      func       4    56.0     58.7      67        21  9, 54   FAIL
   write          input      func    1148    34.1     47.8      48         1  -1, 50  PASS
   element read   input      func     144    24.5     37.0      37         1  -1, 45  PASS
   scale read     input      func      76    23.7     33.7      34         2  -1, 34  PASS
   scale return   output     func      52     7.1     21.9      22        -6  -6, 26  PASS
   exponent       input      func      48    28.8     35.3      39         4  4, 40   PASS
   drain          input      func      20    34.2     47.1      48         4  3, 48   PASS
   drain          output     func    1032    31.6     46.1      47        -2  -2, 51  PASS
   configuration  input      func      24    40.7     55.0      56         8  9, 51   FAIL
   status         output     func      24    17.3     32.7      33        -2  -2, 36  PASS
   scan           input      shift     12    52.0     52.5      62         0  0, 63   PASS
   scan           output     shift     12    50.8     51.5      61         0  0, 62   PASS
   =============  =========  =====  =====  ======  =======  ======  ========  ======  ====

The write inputs, built for 50%, now pass (47.8% at ``wr_data[16]`` of
``u_slice3``). The reset and configuration inputs fail. Each fans out
from registers in the spine to all four slices, and the die grew 15 um
taller with slice run P's outline, so the top takes more: the reset
inputs 67% of the period (a mean of 56.0% with the 10% margin; the worst
port takes 58.7%) against the 54% that the slice was built for, and the
configuration inputs 56% against 51%, with their earliest change at 8.28%
of the period (``cfg_inject[1]`` of ``u_slice3``) against the slice's 9%.

The configuration inputs are widened to 8 and 56, and slice run P, routed
as it is, signs off against them. The reset inputs are widened as far as
slice run P allows: against 67% it misses setup by 49.8 ps at SS
(``rst_n`` to ``reset_n``, the slice's reset register), so they stand at
60%, where it meets setup by +15.8 ps (``runs/slice-route.rst``). The
reset group therefore still fails the derived budget (67% against 60%),
although the worst port's 58.7% fits; the slice must be built for the
reset budget to close it.

Routed figures on slice run P and top run 24
--------------------------------------------

Top run 24 gives the slices their reset through an OR cell of its own on
the synchronizer's second stage, away from the spine's reset tree, and its
constraints limit the slew at every pin to 320 ps, which the slice pins
had lacked. The same derivation on slice run P and top run 24 with its
threshold swaps (``make check-port-budgets``):

.. table:: Slice port budgets on the routed levels (slice run P, top run 24)

   =============  =========  =====  =====  ======  =======  ======  ========  ======  ====
   Port group     Direction  Mode   Ports  Mean %  Worst %  Budget  Earliest  Slice   OK
   =============  =========  =====  =====  ======  =======  ======  ========  ======  ====
   reset          input      func       4    38.8     40.6      49        10  9, 60   PASS
   write          input      func    1148    36.3     56.8      57         0  -1, 50  FAIL
   element read   input      func     144    23.1     38.1      39         0  -1, 45  PASS
   scale read     input      func      76    23.3     32.5      34         0  -1, 34  PASS
   scale return   output     func      52     8.6     22.7      23        -5  -6, 26  PASS
   exponent       input      func      48    29.1     33.9      40         4  4, 40   PASS
   drain          input      func      20    34.0     41.0      45         6  3, 48   PASS
   drain          output     func    1032    33.4     48.6      49        -1  -2, 51  PASS
   configuration  input      func      24    39.6     56.4      57         8  8, 57   PASS
   status         output     func      24    20.6     28.4      31         0  -2, 36  PASS
   scan           input      shift     12    52.1     52.4      63         0  0, 63   PASS
   scan           output     shift     12    51.2     51.7      62         0  0, 62   PASS
   =============  =========  =====  =====  ======  =======  ======  ========  ======  ====

The reset inputs now take 49% (run 23: 67%) and pass. The configuration
inputs take 57%, one point over their entry; they are widened to 8 and 57,
and slice run P signs off against that. The write inputs fail: 67 ports
of ``u_slice2`` and ``u_slice3`` take over 50%, the worst
``wr_data[103]`` of ``u_slice3`` 56.8%, while the group's mean is 36.3%.
Their paths run from the write path's registers through an inverter and
three BUFx2 to the upper slices (374 ps from the register's output to the
pin at SS), which the top's repair leaves as they are because the top
times them against the slice's view with +137 ps to spare. Against 57%,
slice run P misses setup by 47.9 ps at SS (``wr_data[246]``), so the
budget can't be widened; the top must be built to the write budget, or
the slice for 57%.

Routed figures on slice run Q and top run 25
--------------------------------------------

Top run 25 times the slices against budget views (section Building the top
to the budgets), so that its repair holds each slice input to its group's
budget rather than to the slack of the slice's own view. The same
derivation on slice run Q and top run 25 after its repair pass and swaps
(``make check-port-budgets``):

.. table:: Slice port budgets on the routed levels (slice run Q, top run 25)

   =============  =========  =====  =====  ======  =======  ======  ========  ======  ====
   Port group     Direction  Mode   Ports  Mean %  Worst %  Budget  Earliest  Slice   OK
   =============  =========  =====  =====  ======  =======  ======  ========  ======  ====
   reset          input      func       4    44.6     45.0      55        14  9, 60   PASS
   write          input      func    1148    35.2     46.4      47         1  -1, 50  PASS
   element read   input      func     144    23.3     36.7      37         0  -1, 45  PASS
   scale read     input      func      76    22.4     29.5      33         1  -1, 34  PASS
   scale return   output     func      52     6.7     13.9      17        -3  -6, 26  PASS
   exponent       input      func      48    28.2     33.9      39         5  4, 40   PASS
   drain          input      func      20    30.3     36.3      41         5  3, 48   PASS
   drain          output     func    1032    33.1     51.0      51        -1  -2, 51  PASS
   configuration  input      func      24    41.5     53.0      54         9  8, 57   PASS
   status         output     func      24    21.1     28.4      32         0  -2, 36  PASS
   scan           input      shift     12    52.2     52.3      63         0  0, 63   PASS
   scan           output     shift     12    51.3     51.7      62         1  0, 62   PASS
   =============  =========  =====  =====  ======  =======  ======  ========  ======  ====

Every group passes. The write inputs take 46.4% at the worst port
(``wr_data[71]`` of ``u_slice3``; run 24: 56.8%), within the 50% that the
slice is built for. The drain outputs take 51.0% of their 51%, the
tightest group. The slice's constraints are unchanged.

The slice's constraints carry these budgets in both files that sign-off
reads: ``flow/sdc/agu_slice_func.sdc`` and ``flow/sdc/agu_slice_shift.sdc``
give each group its ``-min`` and ``-max``, and ``signoff/agu_slice.toml``
holds the same figures as the entries below, ahead of a ``"*"`` entry that
keeps the first guess of 65% for the scan ports in ``func`` and the
functional ports in ``shift``, where nothing captures them. The slice runs
from J to N are built against the tree estimates, slice run N signs off
against the widened figures, and slice run P is built and signs off
against them with the write inputs at 50%.

.. code-block:: toml

   [[timing.port]]
   name = ["rst_n"]
   modes = ["func"]
   input_pct = [9, 60]

   [[timing.port]]
   name = ["wr_*"]
   modes = ["func"]
   input_pct = [-1, 50]

   [[timing.port]]
   name = ["rd_*"]
   modes = ["func"]
   input_pct = [-1, 45]

   [[timing.port]]
   name = ["sc_valid", "sc_bank*", "sc_row*", "sc_tag*"]
   modes = ["func"]
   input_pct = [-1, 34]

   [[timing.port]]
   name = ["sc_ret_*"]
   modes = ["func"]
   output_pct = [-6, 26]

   [[timing.port]]
   name = ["ex_*"]
   modes = ["func"]
   input_pct = [4, 40]

   [[timing.port]]
   name = ["dr_*"]
   modes = ["func"]
   input_pct = [3, 48]
   output_pct = [-2, 51]

   [[timing.port]]
   name = ["cfg_*"]
   modes = ["func"]
   input_pct = [8, 57]

   [[timing.port]]
   name = ["st_*"]
   modes = ["func"]
   output_pct = [-2, 36]

   [[timing.port]]
   name = ["scan_in*", "scan_out*"]
   modes = ["shift"]
   input_pct = [0, 63]
   output_pct = [0, 62]

Flat timing on the routed layouts of slice run N with its repair and top
run 20 with its repairs and threshold swaps passes at every corner and mode,
with setup at least +5.2 ps (SS func) and hold at least +10.0 ps (FF).
