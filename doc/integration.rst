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
the repository. The timing models cover the ``func`` mode. They are written
without the input driving cells of the block's constraints, so that your own
drivers are counted once, and they leave out the block's path exceptions, so
an arc can be tighter than the block's own timing. Both corners use the one
extraction of the final layout.

.. list-table::
   :header-rows: 1
   :widths: 18 82

   * - View
     - Use
   * - GDS
     - The layout, merged with the kit's cells. The kit has no layout for its
       SRAM macros, so they stand in the GDS as empty cells under the
       macros' names, and the chip's assembly must supply their layout.
   * - LEF
     - Abstract for placement and routing at the shader core, with pins,
       supply straps and obstructions on M1 to M7
   * - Liberty
     - Timing model of the block, one file for each corner (``srlu_slow.lib``
       and ``srlu_fast.lib``)
   * - Netlist
     - Verilog netlist of the final layout, for gate-level simulation and
       equivalence
   * - SPEF
     - Extracted parasitics of the final layout, for flat timing
   * - SDC
     - The block's constraints, one file for each mode (``func`` and
       ``shift``)

Metal stack
-----------

The derivative has seven metal layers, M1 to M7, and the block uses all of
them. Signals are routed on M2 to M7 and clock nets on M4 to M7. The grid's
straps take part of M6 and M7, and M1 and M2 carry the followpin rails. No
layer above the block is free, so shader-core wires must route around it,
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
lane buses sit in the same slice of about 17.4 um, lane 0 at the west end. If
you place the address stage and the L1 with the same lane order, the wires to
the block stay short and do not cross.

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

Both clocks must run during reset. Power-on must assert both resets together,
and each reset must stay low for at least 8 cycles of each clock. The
interface specification gives what a reset of each domain alone does, and
what the L1, the L2 and the MMU must keep to across such a reset. In
particular, they must go on answering requests made before it, and the MMU
must copy the link generation of each fault record into its reply.

Each clock has its own tree inside the block. The ``core_clk`` tree starts at
the pin in the centre of the north edge, runs along the long axis and drops
between the macros, and the SRAMs are clocked from its leaves with the
registers around them. The ``mmu_clk`` tree is small and stays at the east
end. Every port register lies within 5% of the core period of the mean clock
arrival inside the block, and the port budgets in the plan are taken against
that mean arrival. The Liberty views carry the block's clock insertion delay,
so you balance the shader core's tree to it.

Scan
----

In the ``shift`` mode the tester drives both clock ports together at 10 ns with
``scan_en`` high and both resets high. Hold ``scan_en`` low in every other
mode. The 16 chains run from ``scan_in[k]`` on the west end to
``scan_out[k]`` on the east end. Their lengths are within 5% of each other and
are given in the plan. Each ``scan_out`` bit is gated by ``scan_en`` inside the
block, so it stays low in functional operation.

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
the plan lists under Feed points, at a 50 um pitch for each rail. The block's
static drop is measured from those points down to its cells and held within 3%
of the supply. Any drop in the chip's own distribution above M7 adds to it, so
the chip must budget its share on top.

Status
------

The hand-off views come from the best routed database. Whether that database
meets every target is stated in the README's table of results, and figures
that later runs give are open until then.
