Integration notes
=================

The sparse-residency load unit is delivered as one hard macro, ``srlu``, built
flat on ASAP7 with seven metal layers. You place one instance in each shader
core, in the long, narrow slot between the address stage and the L1. The
block's ports, their meaning and the conditions that its neighbours must keep
are given in the interface specification. Its outline, pin placement, grid and
feed points are derived in the plan. The die is 574.56 x 164.16 um, sized from
the synthesis of the RTL as committed, and it is fixed at RTL freeze.

Views
-----

The views are built by ``make handoff`` into ``build/handoff/``, from the
routed layout that ``make layout-final`` leaves, and none of them is kept in
the repository. The timing models cover the ``func`` mode. Each corner's model
is written in a session of its own, with that corner's libraries alone, and
from a copy of the block's constraints without their ``set_driving_cell``
lines, so that your own drivers are counted once and the clock port's assumed
driver is not counted into every arc. The models leave out the block's path
exceptions, so an arc can be tighter than the block's own timing. The hand-off
also checks that the merged GDS draws on M1 to M7 and their vias and holds no
shape on V7, M8, V8 or M9.

.. list-table::
   :header-rows: 1
   :widths: 18 82

   * - View
     - Use
   * - GDS
     - The layout on M1 to M7, merged with the kit's cells. The kit has no
       layout for its SRAM macros, so they stand in the GDS as empty cells
       under the macros' names, and the chip's assembly must supply their
       layout.
   * - LEF
     - Abstract for placement and routing at the shader core: the outline,
       the pins on their edges and layers, and obstructions over M1 to M7
   * - Liberty
     - Timing model of the block at each corner: ``srlu_slow.lib`` (SS,
       0.63 V, 100 C), ``srlu_typical.lib`` (TT, 0.70 V, 25 C) and
       ``srlu_fast.lib`` (FF, 0.77 V, 0 C). The macros' timing in all three
       comes from the kit's typical view.
   * - Netlist
     - Verilog netlist of the final layout, for gate-level simulation and
       equivalence
   * - SPEF
     - Extracted parasitics of the final layout, for flat timing. The kit has
       one set of extraction rules, so the one file serves every corner: the
       sign-off's own extraction wrote the same file, byte for byte, for SS,
       TT and FF.
   * - SDC
     - The block's constraints, one file for each mode (``func`` and
       ``shift``). Both source the sign-off tool's ``sdc.tcl``
       (``/opt/signoff/sdc.tcl``), which sets each budget's reference
       register, so they can only be read where that tool is installed.
   * - Scan chains
     - ``srlu_scan_chains.txt``, the order of the flops in each chain

Timing models against flat timing
---------------------------------

A model holds the block's cells and wires at its corner, with the clock
insertion inside each arc, but not the block's clock uncertainty (28 ps for
setup and 8 ps for hold on ``core_clk``, 35 ps and 8 ps on ``mmu_clk``) or its
on-chip derates (5% early and late on cells and wires, 10% on the macros).
``make handoff-arcs`` sets one port of each interface beside the flat sign-off
timing of the same port at the same corner. On the block's routed layout
(repairs-4, ``make handoff-arcs``) the models' input setup arcs are 41 to 62 ps
smaller than the flat figures, their input hold arcs 22 to 47 ps smaller, and
their clocks to output 3 to 21 ps earlier, the most at SS. The one exception is
the earliest clock to output of ``l1req_valid``, which the models give 1.0, 2.3
and 3.4 ps later than flat timing at FF, TT and SS. Time the block at the
shader core with your own uncertainty and derates on its arcs; where you do
not, leave these margins, and above all the hold margins at the block's inputs
and at the L1's ``l1req_valid`` input, where the models are the optimistic
side.

Metal stack
-----------

The derivative has seven metal layers, M1 to M7, and the block uses all of
them. Signals are routed on M2 to M7 and clock nets on M4 to M7. M1 and M2
carry the followpin rails, and the grid's straps take 22.1% of the M6 tracks
and 24.4% of the M7 tracks over the core, as counted on the routed database
(repairs-4, ``make layout-reports``); the block's own signals use the rest. No
track over the block is left free, so shader-core wires must route around it,
never over it. The abstract obstructs M1 to M7 over the whole core except at
the pins.

Pins
----

.. list-table::
   :header-rows: 1
   :widths: 12 58 30

   * - Edge
     - Interfaces
     - Layer
   * - North
     - Request in, writeback out, and ``core_clk``, ``core_rst_n`` and
       ``scan_en`` at the centre
     - M5
   * - South
     - L1 request out, L1 return in
     - M5
   * - West
     - L2 map port, ``scan_in``
     - M4
   * - East
     - MMU link, ``mmu_clk``, ``mmu_rst_n``, ``scan_out``
     - M4

The lane buses are sliced along the long edges, so lane i's bits of all four
lane buses sit in the same slice of 17.9 um, lane 0 at the west end. If
you place the address stage and the L1 with the same lane order, the wires to
the block stay short and do not cross.

Port budgets
------------

Each port's budget is an input or output delay, counted from the mean clock
arrival at the block's registers of the port's clock. On the built tree the
constraints take it from the clock pin of the register whose arrival is
nearest that mean, at every corner. In the Liberty views this shows as the block's clock
insertion delay inside each arc, so the shader core balances its own tree
against the arcs as they stand.

.. list-table::
   :header-rows: 1
   :widths: 40 14 23 23

   * - Interface
     - Clock
     - ``func``
     - ``shift``
   * - Request in, writeback out
     - core
     - 375 ps
     - 2.5 ns
   * - L1 request out
     - core
     - 420 ps
     - 2.5 ns
   * - L1 return in
     - core
     - 470 ps
     - 2.5 ns
   * - L2 map port, each way
     - core
     - 515 ps
     - 2.5 ns
   * - MMU link, each way
     - mmu
     - 625 ps
     - 2.5 ns
   * - ``scan_in``, ``scan_out``
     - core
     - 468.75 ps
     - 2.5 ns

In ``shift`` the tester drives both clock ports at 10 ns and takes a quarter of
the period on each side of every port. Every valid and ready that leaves the
block comes from a register, and no path runs from an input port to an output
port.

Clocks and resets
-----------------

.. list-table::
   :header-rows: 1
   :widths: 18 18 64

   * - Port
     - Period
     - Notes
   * - ``core_clk``
     - 937.5 ps
     - Clocks every port except the MMU link
   * - ``mmu_clk``
     - 1,250 ps
     - Clocks the MMU link, asynchronous to ``core_clk``
   * - ``core_rst_n``
     - 
     - Active low, asynchronous at the pin, synchronized inside
   * - ``mmu_rst_n``
     - 
     - Active low, asynchronous at the pin, synchronized inside

Both clocks must run at all times outside the shift mode. Power-on must
assert both resets together, and each reset must stay low for at least 8
cycles of each clock. A reset pin, once high, must stay high for at least 8
cycles of each clock before it falls again. Both resets
may be low together only when no neighbour has a response outstanding to the
block, as at power-on. Each reset
is synchronized in its own domain and also reaches the other, and a port
counts as in reset while either domain is. The interface specification gives
the full rules (Resets); in short:

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Event
     - What the block does
   * - Either reset pin falls
     - From the seventh rising edge of each port's clock after the pin falls,
       every valid and ready that the block drives is low, and it stays low
       while either domain is in reset. A transfer at one of the first six
       edges is either not made or has the outcome of a transfer made just
       before the reset.
   * - Both pins high again
     - The reset holds ``mmu_rx_ready`` and the core domain's readies low
       until both domains are out of reset, at most 100 ``core_clk`` cycles
       after both pins are high. From then on each ready is low only for the
       conditions in the port tables of the interface specification. The
       first transfer on each port after that is handled normally.
   * - Core reset alone
     - Loads accepted before it are lost. The core generation bit toggles, so
       L1 returns, fills and MMU replies to requests made before it are
       accepted and dropped whenever they arrive; tickets whose L1 request was
       handed over stay busy until their return arrives. The map base and
       enable return to 0, so the MMU must send them again.
   * - MMU reset alone
     - All ports pause, and no load is lost. Both two-clock queues are
       emptied, the cache is invalidated, and every lane waiting on an MMU
       reply resolves as fault. The map base and enable keep their values,
       but the MMU must send again each ``SET_BASE`` and ``SET_ENABLE`` whose
       ``mmu_rx`` handshake came less than 64 ``core_clk`` cycles before
       ``mmu_rst_n`` fell, or while it was low, because the reset may have
       discarded it. Each ``SET_BASE`` sent again must be followed by
       ``INVAL_ALL``, because words fetched between the reset's
       invalidate-all and the new ``SET_BASE`` come from the old base.

The L1, the L2 and the MMU must go on answering requests made before a reset
of the block, and the MMU must copy the link generation of each fault record
into its reply.

Each clock has its own tree inside the block. The ``core_clk`` tree is a
balanced tree from the pin in the centre of the north edge, rooted in the
centre gap between the banks, with its buffers in the port bands and in the
channels between the macros, and the SRAMs are clocked from its leaves with
the registers around them. The ``mmu_clk`` tree is small and stays at the east
end. Every port register lies within 5% of its clock's period (46.9 ps on
``core_clk``, 62.5 ps on ``mmu_clk``) of that clock's mean arrival inside the
block, and the port budgets in the plan are taken against that mean arrival. The Liberty views carry the block's clock insertion delay,
so you balance the shader core's tree to it.

Scan
----

In the ``shift`` mode the tester drives both clock ports together at 10 ns with
``scan_en`` high and both resets high. Hold ``scan_en`` low in every other
mode. The 16 chains run from ``scan_in[k]`` on the west end to
``scan_out[k]`` on the east end. Chain k covers one slice of the long axis,
the slices in order from west to east, and holds 2,591 to 2,593 flops
(repairs-4; 0.08% apart). In each chain the input-port registers come first,
then the inner flops, then the output-port registers, each part in a
serpentine over strips of eight rows. The hand-off's ``srlu_scan_chains.txt``
lists every chain's flops in order from ``scan_in`` to ``scan_out``, with each
flop's class and clock domain. Each ``scan_out`` bit is gated by ``scan_en``
inside the block, so it stays low in functional operation.

The port registers act as the block's test wrapper. Each chain begins with
registers that capture input ports and ends with registers that drive output
ports, and both kinds are shared out over the 16 chains so that the scan-in and
scan-out lengths are balanced. With the chains loaded, the block's outputs are
driven from the scan data and its inputs are captured in the next capture
cycle, so you can test the wiring between the block and its neighbours without
testing their logic. ``scan_in`` and ``scan_out`` are timed against
``core_clk``, and lockup latches inside the chains cover the crossings between
the two clock trees. ``scan_en`` is buffered at its pin, like every input, and
a buffer tree inside the block takes it to every scan flop and clock gate.

Power
-----

The block has one supply net, ``VDD``, and one ground net, ``VSS``. Both are
reached on M7, on vertical straps of 0.544 um at a pair pitch of 5.76 um. The
block expects the chip's bumps to land on its M7 straps at the feed points that
the plan lists under Feed points: a 50 um pitch for each rail, in rows at 31,
81 and 131 um above the core's lower edge, with 33 VDD bumps at x = 36.2 +
50k um and 36 VSS bumps at x = 11.2 + 50k um from the core's west edge.

The block's static drop is computed at the typical corner (0.70 V, with the
power of the bench's sustained workload) and with ideal supplies at those feed
points, each bump feeding every M7 strap of its rail within 8 um of its
centre (93 VDD and 96 VSS points). It is held within 3% of the supply on each
rail. Repairs-4 read 2.83% on VDD (19.8 mV) and 2.75% on VSS (19.2 mV), both
at the status table's supply pins. The shader core's own drop from its bumps to
the feed points adds to the block's, so the two must share the 3%, and the
chip's distribution must keep its part within the 0.17 points (1.2 mV) on VDD
and 0.25 points (1.8 mV) on VSS that the block leaves. The drop was not
computed at the slow corner, where 3% of 0.63 V is 18.9 mV.

Macros
------

.. list-table::
   :header-rows: 1
   :widths: 26 10 64

   * - Macro
     - Count
     - Models
   * - ``fakeram_256x128``
     - 4
     - The kit's LEF and Liberty
   * - ``fakeram_256x64``
     - 4
     - The kit's LEF and Liberty
   * - ``fakeram7_64x256``
     - 6
     - The kit's LEF and Liberty
   * - ``fakeregfile_64x64``
     - 2
     - The kit's LEF and Liberty

The simulation models of all four are the project's own, in ``models/``: the
kit ships only an empty stub for ``fakeram7_64x256`` and a model with other
ports for the register file, and the two others are written the same way.
Each macro sits behind a wrapper in the RTL (``sram_256x128``, ``sram_256x64``,
``sram_64x256``, ``regfile_64x64``).

The kit gives the macros' Liberty at the typical corner only, and the block's
constraints derate them by 10% at every corner. Every figure on a path into or
out of a macro, in the block's sign-off and in the Liberty views, is therefore
an estimate. So is the power that the drop rests on. Sign-off counts each
macro at the power that the specification estimates for it, on top of the
clock power of its Liberty view, which comes to 3.0 to 6.8 mW a macro.

Limits to know
--------------

- The current design's whole run, repairs-4, printed SIGNOFF PASS, and every
  figure and view in these notes is repairs-4's.
- Paths through the macros and the block's static drop rest on the macros'
  typical-only views and estimated powers (Macros).
- The sign-off's two constraint audits trace every port on its own, twice.
  They took about 1 hour 53 minutes side by side in repairs-4, whose
  sign-off took 2 hours 24 minutes and whole ``make signoff`` with its build
  2 hours 32 minutes, but 3 hours 47 minutes and 4 hours 8 minutes in
  repairs-3, whose sign-off had other runs beside it, so leave six hours for
  a whole run.
- DRC ran on 198 of the die's 986 windows, which the sign-off draws, and
  193,179 markers in 14 rules that the kit's stock blocks break too were not
  judged. The kit has no LVS deck, so LVS traced the layout's metal and vias
  to the cells' pins and extracted no device, and it has no antenna rules.
- The sign-off proved the final netlist equal to the synthesized netlist and
  to the RTL at every compare point, but only with ``scan_en`` at 0 and
  without the ``scan_out`` bits; the chains rest on the project's shift
  simulation, which flushed all 16.

Status
------

The current design is that of commit 8761503 (RTL and constraints), signed
off by repairs-4, the whole run of commit ce88306. Its hand-off views were
built by ``make handoff`` from repairs-4's routed database, after its sign-off
printed SIGNOFF PASS. The README's table gives every target against its
figure and the run that gave it.
