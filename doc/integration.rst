Pauri-UMB integration notes
===========================

The block is delivered as the top level ``umb`` with four placed copies of
the hardened partition ``umb_bank`` (``u_bank0`` at the west to
``u_bank3`` at the east), in two revisions. The chip instantiates ``umb``
only. Its ports, formats and reset rules are in the Pauri-UMB interface
specification, and its floorplan and budgets in the Pauri-UMB plan. This
page says what the hand-off views are, which corner and mode each one is
for, and what the chip has to provide around them.

The partition is signed off in both revisions. The top is not signed
off, and its current build (the sixth pass) has been taken only to its
global route, so the top's views can't be written yet. Every figure below
names the run in ``runs/runs.csv`` whose record it comes from.

Revisions
---------

In the base revision a mover read always wins over the write queue at a
bank's arbiter. In revision B, which ships in the next stepping, a write
wins when the bank's write queue has one free entry or none, and the read
is refused with ``rt_nack``. The top's read scheduler already replays a
refused read, so the top's RTL is the same in both revisions. The change
is about 40 gates in the arbiter (``umb_bank_arb``) and one flop, the write
queue's registered ``free_low``, which the base synthesis removes because
nothing reads it there.

Revision B is an ECO on the base partition's routed database. Its macros,
pins, power grid and clock tree are the base revision's, so the
partition's outline, pins and LEF abstract and both levels' constraints
are the same in both revisions. The GDS, netlists, timing models and
parasitics differ. The module names stay ``umb_bank`` and ``umb``, and
only the build folders carry the suffix (levels ``umb_bank_eco`` and
``umb_eco``), so the two sets of views hold the same file names. What the chip may notice is that a move can take
longer while ingress fills the write queue of the bank that the move
reads from. Nothing changes at the ports of ``umb``. Of revision B's
views, only the partition's build (its GDS, abstract and Liberty, from
``make`` on the ECO stage) has been made; ``make views-eco`` has not been
run.

Hand-off views
--------------

``make views`` builds both sets, and ``make views-base`` or ``make
views-eco`` one of them, into ``build/handoff/base/`` and
``build/handoff/eco/``. Each view depends on its level's final database,
so make first builds whatever is missing, which for the top takes hours.
``LEVELS_DIR=FOLDER`` takes the levels from a folder of copies instead
(``FOLDER/umb_bank/final.gds`` and so on, with the partition's LEF and
Liberty), builds no level, and stops at the first file that is missing
there, naming it. Each folder also gets ``manifest.txt``, which lists every
view with its level, corner, mode and the first digits of its SHA-1, and
the commit at which it was written. Nothing built is committed.

.. list-table::
   :header-rows: 1
   :widths: 27 18 55

   * - file
     - view
     - what it holds
   * - ``umb.gds``, ``umb_bank.gds``
     - layout
     - The top's GDS holds the four partitions' layout. The kit has no
       layout for its SRAM macros, which stay empty cells.
   * - ``umb_bank.lef``
     - abstract
     - The partition's outline, its pins on M5 along the north edge, its
       supply pins on M6, and every layer that it uses blocked whole, so
       the top routes over it on M7 only.
   * - ``umb_bank_<corner>.lib``
     - timing model
     - The partition's ports as seen from outside, one corner a file, each
       written in an OpenROAD session with that corner alone loaded.
   * - ``umb.v``, ``umb_bank.v``
     - gate netlist
     - The final databases without taps and fillers. ``umb.v`` instantiates
       ``umb_bank`` as a cell.
   * - ``umb_<corner>.spef``, ``umb_bank_<corner>.spef``
     - parasitics
     - The kit's extraction of each level's routed database, one session a
       corner. The top's file covers its own nets, and the partitions
       appear in it as cells.
   * - ``umb_<mode>.sdc``, ``umb_bank_<mode>.sdc``
     - constraints
     - The committed SDC of the level in one mode, resolved by OpenSTA
       (``write_sdc``) on the routed level.

Corners and modes
~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 15 25 60

   * - corner
     - standard cells
     - use
   * - ``slow``
     - SS, 0.63 V, 100 C
     - setup, clock insertion
   * - ``typical``
     - TT, 0.7 V, 25 C
     - power
   * - ``fast``
     - FF, 0.77 V, 0 C
     - hold

ASAP7 has one set of extraction rules, so the three SPEF files of a level
hold the same parasitics. Each comes from a session of its own, so that a
kit with rules for each corner needs only their names in
``flow/views.mk``. The corner a file is for is in its name.

.. list-table::
   :header-rows: 1
   :widths: 15 85

   * - mode
     - meaning
   * - ``func``
     - ``scan_en`` held at 0. ``core_clk`` at 0.952 ns and ``match_clk`` at
       1.111 ns, asynchronous to each other.
   * - ``shift``
     - ``scan_en`` held at 1. Both clocks at 10 ns.

The committed constraints are one SDC for each level
(``constraints/umb.sdc``, ``constraints/umb_bank.sdc``), which chooses the
mode from the Tcl variable ``umb_mode`` (sign-off sets it for each mode in
``signoff/*.toml``). Left unset, the file gives the flow's view: the
functional clocks with ``scan_en`` free, so that shift paths get hold
repair too. The committed files source the sign-off package for their port
delays, which count from the mean clock arrival at the level's registers.
The resolved files in the hand-off need nothing of that kind: OpenSTA
writes every constraint out as it was applied, and each port delay names
the clock pin of one register (``-reference_pin``), the one nearest the
mean arrival at all three corners. Their last lines give each clock's
mean arrival at the level's registers at each corner. Sign-off loads one
corner a session and may pick another register near the mean. On the
partition the resolved ``func`` file reads the worst setup slack at SS as
+11.03 ps where the committed file, read as sign-off reads it, gives
+10.20 ps, and both give the same hold slacks (run ``handoff_views``).
The reasons for the timing exceptions are written only in the committed
files.

The timing models are written from the committed SDC with no mode set and
without its ``set_driving_cell``, because ``write_timing_model`` would count
the driving cell into every arc. With ``scan_en`` free they carry the scan
arcs as well, and the same file serves both modes. Each model was written
with only its own corner loaded, since a session with several corners
gives every model the slow clock-to-output, which hides hold misses at the
top.

Timing the block in the chip
----------------------------

There are two ways to time the block in the chip's own analysis:

- By level: link ``umb.v``, read ``umb_bank_<corner>.lib`` for the four
  copies, read ``umb_<corner>.spef``, and apply ``umb_<mode>.sdc``. This is
  how sign-off times the top. The model leaves out paths inside the
  partition, which is signed off on its own, and every partition port is
  registered next to its pin.
- Flat: link ``umb.v`` with ``umb_bank.v``, read ``umb_<corner>.spef``,
  and read ``umb_bank_<corner>.spef`` four times with ``-path u_bank0`` to
  ``-path u_bank3``. ``make check-flat`` does this inside the project.

Clock
-----

The chip clocks the packet parser, the DMA engine and the matcher so that
their registers on these interfaces are balanced to the block's registers.
The plan allows at most 600 ps at SS from the block's ``core_clk`` port to
any flop or SRAM, with skew within 100 ps over both levels, and the parser
and the DMA engine are built to the same figure. The port budgets below
count from the mean arrival at the block's registers, which the last lines
of ``umb_func.sdc`` give for each clock and corner once the top is routed.
Until then the figures are these:

.. list-table::
   :header-rows: 1
   :widths: 45 35 20

   * - figure
     - value
     - run
   * - partition, clock pin to registers, SS
     - 220 ps, skew 34 ps
     - ``bank_rebuild``
   * - partition, ``max_clock_tree_path`` (rise) of its timing models,
       slow / typical / fast
     - 220.0, 166.6 and 138.4 ps
     - ``handoff_views``
   * - partition, mean arrival at its registers in ``func``, slow /
       typical / fast
     - 219.5, 161.4 and 129.0 ps
     - ``handoff_views``
   * - top, ``core_clk`` port to registers, SS, on the placement
       estimate after its tree
     - 236.8 to 559.3 ps, mean 410.4 ps
     - ``top_fourth_pass``
   * - top, ``core_clk`` port to the partitions' clock pins, same estimate
     - 192.0 to 193.8 ps
     - ``top_fourth_pass``
   * - both levels flat, ``core_clk``, routed third pass, SS, SRAM
       clock pins included (an estimate)
     - 426.0 to 682.1 ps, skew 256.1 ps
     - ``top_third_pass``
   * - both levels flat, ``match_clk``, routed third pass, SS / TT / FF
     - insertion 278, 202 and 160 ps, skew 12 to 14 ps
     - ``top_third_pass``

The routed third pass misses the 600 ps limit and the skew limit. The
later passes have not been routed. On the sixth pass's tree estimate
(``sixth_pass``, tree stage) the core clock reaches the top's registers
from 308.0 to 409.1 ps and the partitions' clock pins from 160.8 to
195.7 ps at SS.

Port budgets
------------

Each figure is the part of the cycle that belongs to the chip's side of a
path, counted from the mean clock arrival at the block's registers. For an
input it ends at the block's port, and for an output it starts there. Each
ready uses its own interface's figure.

.. list-table::
   :header-rows: 1
   :widths: 30 15 25 30

   * - ports
     - clock
     - ``func``
     - ``shift``
   * - ingress ``in_*``
     - ``core_clk``
     - 0.38 ns
     - 20% of 10 ns
   * - DMA stream ``dma_*``
     - ``core_clk``
     - 0.50 ns
     - 20% of 10 ns
   * - match commands ``mcmd_*``
     - ``match_clk``
     - 0.45 ns
     - 20% of 10 ns
   * - completions ``cpl_*``
     - ``match_clk``
     - 0.45 ns
     - 20% of 10 ns
   * - ``scan_en``, ``scan_in``, ``scan_out``
     - ``core_clk``, chain 16 on ``match_clk``
     - 30% of the period
     - 20% of 10 ns

Every input is timed as driven by a ``BUFx2_ASAP7_75t_L`` and every
output with a 3 fF load (``signoff/umb.limits.toml``). A chip driver that
is weaker, or a load that is larger, must be timed again with the
block's views.

``core_rst_n`` and ``match_rst_n`` are asynchronous. Each is synchronized
inside, in its own domain and in the other one, and its path to the first
synchronizer stages is bounded to one ``core_clk`` period with no clock
latency counted. The only other paths between the clocks are the Gray
pointers of the two clock-crossing FIFOs, bounded in the same way.

Inside ``umb`` each partition keeps 0.25 ns of the 0.952 ns cycle with its
uncertainty, and its SDC gives the outside 0.70 ns against its own mean
arrival (``signoff/umb_bank.toml``, 20% of the period in shift). The top
is built to that split. The chip needs it only where it times a partition
on its own.

Power
-----

The block has one supply, ``VDD`` and ``VSS``. Its supply pins are the
top's M9 straps, 1.6 um wide and running north to south, one pair every
10.8 um, with the first ``VSS`` strap centred at x = 6.16 um and the first
``VDD`` strap at x = 8.16 um. Below them the top has M8 straps at the same
pitch, M7 straps (0.544 um wide, 10.8 um apart) over the whole die, and its
own rails in the strip. The partitions' supply pins are M6 straps, which
the top's M7 straps join.

The top's static drop is analysed with the chip's flip-chip bumps as its
sources, as ``scripts/bump_sources.py`` places them: a 50 um grid starting
at (25, 25) um, ``VDD`` and ``VSS`` alternating as a checkerboard with
``VDD`` at the south-west corner, 38 ``VDD`` and 37 ``VSS`` bumps over the
762 by 254 um die, each a 16 um pad on the nearest M9 strap of its own rail,
taken as three points 6 um apart along that strap. A chip whose bumps
stand elsewhere must have the drop analysed again.

The specification allows 2.5% of static drop on each rail from the bumps
to any cell, shared as 1.8% for the top down to the partitions' M6 pins and
0.7% inside a partition.

.. list-table::
   :header-rows: 1
   :widths: 45 35 20

   * - figure
     - value
     - run
   * - partition, static drop from its M6 pins
     - 0.42% ``VDD``, 0.45% ``VSS``
     - ``bank_rebuild``
   * - top, static drop, third pass (M8 and M9 straps 21.6 um apart)
     - 5.49% ``VDD``, 5.24% ``VSS``
     - ``top_third_pass``
   * - partition, power of the bench's workload at TT
     - 49.6 mW, 47.6 mW of it in the SRAMs
     - ``bank_rebuild``
   * - whole block, same workload at TT, each partition at its own run's
       power
     - 244.6 mW
     - ``top_third_pass``

The third pass is over its share. The grid since the fourth pass halves
the M8 and M9 pitch to 10.8 um, and its drop has not been analysed on a
routed top.

Scan
----

The block has 33 chains. Each holds the flops of one clock domain and is
shifted with ``scan_en`` at 1 and both clocks at 10 ns (100 MHz).

.. list-table::
   :header-rows: 1
   :widths: 30 30 40

   * - ``scan_in[k]``, ``scan_out[k]``
     - flops of
     - clock
   * - k = 0 to 15
     - the top
     - ``core_clk``
   * - k = 16
     - the top
     - ``match_clk``
   * - k = 17 + 4b + c
     - chain c of ``u_bank<b>``
     - ``core_clk``

On the top's third pass the 33 chains held 42,548 flops, 579 to 1,314
stages a chain (run ``top_third_pass``), and the partition rebuilt for
this hand-off has chains of 1,314, 1,314, 1,314 and 1,311 flops (run
``handoff_views``). The scan flop has only an inverted output, so every
stage inverts, and a chain of odd length returns its pattern inverted. In
revision B one chain of each partition takes the new flop, so that chain
is one stage longer and its output polarity is the opposite of the base
revision's. Every clock gate takes ``scan_en`` on its test enable, so
shift clocks every flop. The flow stitches the chains by location after
global placement, and the stitching log lists each chain's clock and
length. ``make sim-checks`` shifts a pattern through every chain of a
routed netlist.

``scan_en`` is a constant in both modes, so its own paths are timed in
neither. It fans out to every scan flop and clock gate through a buffer
tree, and the tester must change it while the clocks are stopped or slow
enough for that tree to settle. The partition's slow timing model, for
example, asks for 576.9 ps of setup on ``scan_en`` (run
``handoff_views``).

Reset
-----

Each reset port passes a synchronizer of its own in each domain. The
synchronizers assert and release with the raw reset, after their number
of stages.

.. list-table::
   :header-rows: 1
   :widths: 25 20 20 35

   * - reset port
     - clock
     - stages
     - resets
   * - ``core_rst_n``
     - ``core_clk``
     - 8
     - the top's core logic, then the partitions
   * - ``core_rst_n``
     - ``match_clk``
     - 2
     - the match side of both FIFOs, ``mcmd_ready``
   * - ``match_rst_n``
     - ``match_clk``
     - 4
     - the match logic
   * - ``match_rst_n``
     - ``core_clk``
     - 2
     - the core side of both FIFOs, and the notice unit, which then
       announces every stored message again

The core synchronizer is the longest, so ``mcmd_ready`` falls before the
core logic enters reset. Each partition registers the synchronized core
reset at its pin, so the banks leave reset one cycle after the top's core
logic, and no write or read can reach a bank that is still in reset.

The chip must keep both clocks running while either reset is asserted and
hold each reset for as long as the interface specification's Resets
section requires. Either reset may be asserted alone. After a core reset
the first notice on ``cpl_*`` is RESET, ``mcmd_ready`` stays low until the
matcher has taken it, and the matcher then sends the reset acknowledge
before any new command. After a matcher reset the core announces every
stored message again.

Estimates
---------

The SRAM macros have a Liberty view at the typical corner only (0.7 V,
25 C): ``fakeram_256x128`` in each partition, and ``fakeram_256x64`` and
``fakeram7_256x32`` at the top. Every corner reads that view, and the SDC
derates it by 10% early and late. Every figure at the slow or fast corner
on a path that starts or ends at an SRAM pin is therefore an estimate, and
so is every clock figure that counts SRAM clock pins. This covers:

- the partition's paths into and out of its SRAMs (address, enables,
  write data and read data), which its sign-off passes with the rest
  (worst setup +10.2 ps at SS and worst hold +8.7 ps at FF over all
  paths, run ``bank_rebuild``);
- the top's paths to and from its table macros at SS and FF;
- the flat clock figures above, which count the SRAMs' clock pins.

The partition's timing models hold only setup, hold and clock-to-output
arcs at the registers next to its pins and its clock tree paths, so they
do not rest on the SRAM view. The extraction and the resolved constraints
do not depend on it either.
