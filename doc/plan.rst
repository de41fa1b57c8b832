Hirundo-SRL plan
================

The sparse-residency load unit (``srlu``) sits in each shader core's load path,
between the address stage and the L1 data cache, one unit to a core of a 96-core
GPU. It takes a warp's load of 32 lanes, finds which lanes touch resident 64 KB
tiles, sends those lanes to the L1 and parks the lanes that it cannot yet
decide. On the way back it zeroes the data of each lane that is not resident
and writes a 2-bit status for each lane. What you see at the ports and
registers is specified in the interface specification.

The block is built flat, as one level named ``srlu``, on ASAP7 with the metal
stack cut from nine layers to seven. The module hierarchy is kept for placement
guidance and debug, but no partition is hardened. A partition would add boundary
budgets, a second share of the IR-drop limit and abstract views, and nothing in
the block is repeated often enough to pay for them.

Function
--------

A residency-map word holds one bit for each of 64 tiles of 64 KB and maps
4 MB. Four two-way banks of 256 sets hold 2,048 words, which covers 8 GB
of virtual address space. The word index is split into bank, set and tag as the
interface specification gives under Lane address.

Every accepted load takes one of 64 tickets and keeps it until its writeback.
The ticket names the load's row in the status table, in the six address SRAMs
and in the replay queue. A ticket whose L1 request is out stays busy across a
core reset alone until the L1 has returned it, so that a late return can never
be matched to a newer load.

A pass of a load through the coalescer covers at most ``LOOKUP_SLOTS`` distinct
map words, at most one in each bank, taken in lane order. The parameter is
planned at 4 and may be set from 2 to 4 after the first synthesis. Lanes that a
pass leaves uncovered stay unresolved, and the load parks in the replay queue
with them. Nothing recirculates in the front end, and the coalescer does not wait
on the bank compare.

A load parks in the replay queue when any lane is unresolved or when its warp
already has a load there. An entry keeps its age from its first park until its
load leaves for the L1. It is ready for a lookup pass when it has unresolved
lanes and what it waits for has arrived, whatever its warp's other loads are
doing. A picked entry is not ready again until its pass has parked. It is ready for its issue pass when all its lanes are resolved and all
older entries of its warp have been picked. A load goes to the L1 only as the
oldest entry of its warp still in the queue, and otherwise parks again. Lanes
resolved earlier keep their status in the status table, which is written on
every pass through a mask of the lanes resolved in that pass. Each entry keeps a
32-bit mask of its resident lanes for the final L1 request.

A map word that misses takes one of eight miss table entries, which sends one
L2 fetch. The table is compared at C3 for lookups and again at C6 for
allocation, so that loads in C4 to C6 join an entry allocated after their own
C3. A fill is written into its bank and also held in the entry. A load holds
each entry that it waits on until one of its passes has taken the entry's word
or error at C3. At C6 a slot that waited or missed at C3 waits on its entry
whatever the entry's state by then, and a replay keeps its earlier waits on the
entries whose words got no slot in that pass, because a bank was under
maintenance or the slot limit was reached. An entry is freed once it is filled
or in error and no queued load waits on it. Lookups compare against the miss
table as well, so that a replayed lane cannot miss again on a word evicted in
between. A word that missed at C3 and finds its entry in error at the C6
compare is not resolved in that pass, and its lanes resolve as fault on the
next pass.

An entry never has more than one L2 fetch in flight. When an invalidate finds
its entry waiting for a fill, or for the MMU's reply to a fault record, the
entry is marked stale, drops that fill or reply when it arrives, and only then
fetches the word again. An invalidate that finds its entry filled sends it back
to fetching, and its waiters go on waiting. An entry with a fetch outstanding is also kept from
reuse across a core reset alone until the fill has arrived. The L2 can
therefore return fills in any order, and the 3-bit entry in ``l2req_id`` is
never ambiguous.

A load whose lanes find the table full, and that waits on no entry, is ready
again once an entry is free. If such loads were ready at once, the oldest of
them would take every pick, and the loads whose replays release the entries
would starve. A load that finds the table full while it holds entries is ready
once they have arrived, and its next pass gives no slot to the banks whose
words found the table full. Otherwise its earlier words could take both slots
in every pass, its held words would never be looked up, and a table full of
such holders would never free an entry.

Because the bank SRAMs have no write mask, a fill reads the set and writes it
back with one way replaced in two adjacent cycles, and the bank takes no lookup
in those two cycles. A single-word invalidate does the same on the tag SRAM.
Only one fill or invalidate works on the banks at a time. A fill of a word that
the set already holds replaces it in place. Otherwise an invalid way is
replaced first, and else the way named by the bank's toggle bit, which flips at
each eviction. Valid bits are kept in 2,048 flip-flops, so that a core reset or
``INVAL_ALL`` clears them in one cycle. An MMU reset alone makes the core
perform the same invalidate-all, because invalidates that the unit had
accepted may have been lost in the inbound queue.

The fault path, the invalidate rules and the reset rules are given in the
interface specification. They were model-checked in two Murphi models before
the replay queue and miss table RTL was written. The notes titled Protocol
models give their sizes, the rules that their counterexamples fixed, and what
each model leaves out.

The second review of the plan changed four of these rules after the models
were first checked: the invalidate of an entry that waits on the MMU, the
invalidate-all at an MMU reset alone, the 8-bit link generation on the MMU link,
and the tickets and entries held across a core reset alone. The message model
has since been updated and checks the new rules, with the link generation
counted modulo 2. The tickets held across a core reset are in neither model,
because the message model has no L1 and the pipeline model no resets. The
design review gives what covers each rule.

Pipeline
--------

The hit path may take at most 8 cycles from the request handshake to the L1
request handshake. A load that enters C1 from the request register reaches
the L1 request handshake 7 cycles after its request handshake, through the
eight stages below, and the eighth cycle is left for a request that waits one
cycle behind a replay at C1. Work may move between stages, but no stage may be
added. The bench measures the figure (``hit_latency_cycles``) on single-pass
loads, also while other loads replay.

.. list-table::
   :header-rows: 1
   :widths: 8 62 30

   * - Stage
     - Work
     - Unit
   * - C0
     - Request register and skid, ticket, replay injection
     - ``request_port``
   * - C1
     - For each bank, the first unresolved active lane whose word falls in it
     - ``coalescer``
   * - C2
     - All lanes compared with the chosen words, up to ``LOOKUP_SLOTS`` slots
       granted, uncovered lanes marked, set index sent to the bank SRAMs,
       valid bits read
     - ``coalescer``, ``bank_crossbar``
   * - C3
     - Tag and data read (218 ps), tag compare, way select, miss table compare
       from the coalescer's own copy of the slot words
     - ``residency_bank``, ``miss_table``
   * - C4
     - Choice between the bank word and the miss table word, bank words and
       hits driven along the long axis to the lane groups
     - ``bank_crossbar``
   * - C5
     - Each lane takes its slot's word and tile bit
     - ``lane_select``
   * - C6
     - Lane status, order check, issue or park, status table write, miss table
       compare and allocation
     - ``resolve``, ``replay_queue``
   * - C7
     - L1 request register and skid
     - ``l1_request_port``

C1 to C6 never stall. When C7 cannot take a load, the load parks with all its
lanes resolved and is picked again for its issue pass.

The return path (``return_merge``) registers the L1 return (R0), reads the
status table row named by the ticket and zeroes each lane whose status is not
00 (R1), and registers the writeback (R2). It takes 3 cycles against the limit
of 4.

The replay pick (``replay_queue``) works from ready bits registered the cycle
before. An age matrix of 64 entries picks the oldest ready entry and clears its
ready bit in the same cycle (P0). The address SRAMs are read at the picked row
(P1), and the replay enters C1 while C0 holds (P2). The address SRAMs have one
port. A first pass that may park writes its addresses into its row at C6, from
the C6 registers, whether or not it parks in the end. In a cycle with such a
write, a read waiting in P1 waits a cycle. It also waits a cycle while a
replay in P2 holds C0's request out of C1 in the same cycle, or while C0's skid
register holds a request, so that C0 holds a request for one cycle at most and
a one-pass load keeps within the 8-cycle limit. In either case no new pick is
made. The write
enable is a simple condition (an uncovered lane, a slot that did not hit, C7
full or an older load of the warp in the queue), so that the long C6 decision
does not reach the six macros, which span most of the long axis.

The age order is kept as two 64-bit rows for each entry, one of the entries
parked before it and one of those of its warp. The rows take a registered copy
of a first park one cycle later, so that the park decision does not fan out to
the 8,192 order flops in the C6 cycle. The pick loop was estimated at about
730 ps at the slow corner, which leaves about 180 ps of the 909.5 ps that
remain after the setup uncertainty. It is the tightest loop in the design.

Derived rates
~~~~~~~~~~~~~

The core period of 937.5 ps is the LPDDR5X-8533 transfer rate over eight
(8,533 MT/s / 8 = 1,066.7 MHz), which also meets 1.066 GHz.

One writeback of 1,024 bits (128 B) per cycle gives 128 B x 1.0667 GHz =
136.5 GB/s against the required 136 GB/s, a margin of 0.4%. The return path
must therefore take one return per cycle.

A ticket is held for 7 cycles up to the L1 request handshake, for the L1's
latency L, for 3 cycles from the L1 return to the writeback handshake and for 2
cycles until a load can take it again. At one load per cycle, 12 + L tickets
are in use. With 64 tickets, full rate holds for L up to 52 cycles. Beyond that
the rate falls to 64 / (12 + L) loads per cycle.

Memories
--------

.. list-table::
   :header-rows: 1
   :widths: 34 18 6 14 28

   * - Function
     - Kit macro
     - Count
     - Size (um)
     - Ports and clocks
   * - Residency data, one per bank (two ways of 64 bits)
     - ``fakeram_256x128``
     - 4
     - 16.72 x 84.0
     - 1RW, core
   * - Residency tags, one per bank (two ways of 16 bits)
     - ``fakeram_256x64``
     - 4
     - 16.72 x 42.0
     - 1RW, core
   * - Replay lane addresses (SRAM k holds bits 256k+255 to 256k)
     - ``fakeram7_64x256``
     - 6
     - 33.25 x 46.8
     - 1RW, core
   * - Lane status table
     - ``fakeregfile_64x64``
     - 1
     - 8.36 x 28.0
     - 1R1W, core
   * - Fault record queue to the MMU
     - ``fakeregfile_64x64``
     - 1
     - 8.36 x 28.0
     - write core, read mmu

Six address SRAMs of 64 x 256 bits hold 64 loads of 32 lanes x 48 bits
(1,536 bits a row). The status table holds 32 lanes x 2 bits for each ticket.
The macros cover 4 x 1,404.5 + 4 x 702.2 + 6 x 1,556.1 + 2 x 234.1 =
18,232 um².

Each macro is reached through a wrapper (``sram_256x128``, ``sram_256x64``,
``sram_64x256``, ``regfile_64x64``), as are the clock gates (``clock_gate``, on
ICGx1) and the synchronizers (``synchronizer``, ``reset_synchronizer``). The
kit ships no usable simulation model for ``fakeram7_64x256`` or the register
file. The project keeps its own in ``models/``.

Clocks and resets
-----------------

.. list-table::
   :header-rows: 1
   :widths: 14 12 18 56

   * - Clock
     - Period
     - Setup uncertainty
     - Clocks
   * - ``core_clk``
     - 937.5 ps
     - 28 ps
     - Everything except the MMU link
   * - ``mmu_clk``
     - 1,250 ps
     - 35 ps
     - The MMU link, the read side of the fault record queue and the write
       side of the inbound packet FIFO
   * - Shift
     - 10 ns
     - 35 ps
     - Both clock ports, driven together by the tester

Hold uncertainty is 8 ps on all clocks. The two functional clocks are
asynchronous to each other. Inbound packets cross in an eight-entry flop FIFO
with Gray-coded pointers, and fault records in the ``fakeregfile_64x64`` queue,
also with Gray-coded pointers. All other crossings go through
``synchronizer``.

Each reset is synchronized in its own domain and then used synchronously,
because ASAP7's scan flops have no asynchronous reset. Each reset also reaches
the other domain through a ``reset_synchronizer``, and either reset empties both
sides of both queues. The core neither reads the inbound FIFO nor raises
``mmu_rx_ready`` until both sides have left reset, so that the queue pointers
are not reset apart. Datapath registers that a valid bit qualifies have no
reset. The outcome of each reset alone is given in the interface specification
under Resets.

Responses to requests made before a reset are recognized in two ways. A core
reset alone toggles a generation bit that travels in ``l1req_tag`` and
``l2req_id``, and every reset of one domain alone advances an 8-bit link
generation that travels in fault records and their replies. A response of an
old generation is accepted and dropped. One bit cannot tell two core resets
apart, so a ticket or miss table entry whose L1 return or fill is still owed is
held across a core reset alone until that response has arrived and been
dropped. Only a power-on reset, with both reset pins low at the same rising
edge of ``core_clk``, clears these marks.

Stage registers are clock gated by their valid and stall conditions through
``clock_gate``, whose test enable is ``scan_en``.

Targets
-------

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Target
     - Value
   * - Corners
     - Setup at SS, 0.63 V, 100 C. Hold at SS and at FF (0.77 V, 0 C).
   * - Modes
     - ``func`` and ``shift``
   * - Hit path, request in to L1 request out
     - At most 8 cycles
   * - Return path, L1 data in to writeback out
     - At most 4 cycles
   * - Hit throughput
     - One warp per cycle under the hit condition
   * - Return bandwidth
     - At least 136 GB/s
   * - Replay pick
     - One cycle, from wakeups registered the cycle before
   * - Utilization at the start
     - 46%, and the outline is frozen at RTL freeze
   * - SLVT share
     - At most 25% of instances, LVT unrestricted
   * - Static IR drop
     - At most 3% on each rail
   * - Grid track use
     - At most 30% of the M6 tracks and 30% of the M7 tracks, from the routed
       database
   * - Scan
     - 16 chains, lengths within 5% of each other, full scan
   * - Signal layers
     - M1 to M7

Port budgets
~~~~~~~~~~~~

The budgets are input and output delays against the mean clock arrival at the
port registers. The last column is what is left for the path inside the block
after the budget and the setup uncertainty.

.. list-table::
   :header-rows: 1
   :widths: 30 12 12 18

   * - Interface
     - Clock
     - Budget
     - Left inside
   * - Request in
     - core
     - 375 ps
     - 534.5 ps
   * - Writeback out
     - core
     - 375 ps
     - 534.5 ps
   * - L1 request out
     - core
     - 420 ps
     - 489.5 ps
   * - L1 return in
     - core
     - 470 ps
     - 439.5 ps
   * - L2 map port, each way
     - core
     - 515 ps
     - 394.5 ps
   * - MMU link, each way
     - mmu
     - 625 ps
     - 590 ps

A combinational path from an input to an output would have to fit in what two
budgets leave. That is 19.5 ps from the L1 return to the L1 request
(937.5 - 470 - 420 - 28), 64.5 ps from the L1 return to the writeback and less
than nothing across the L2 port. All valids and readies that leave the block are
therefore registered, and each input interface that can be stalled has one skid
register.

Fanout
~~~~~~

The kit's Liberty limits the slew and capacitance of every pin but sets no
fanout limit, so both modes' constraints set a maximum fanout of 32 for the
whole block. At the median input pin load of the kit's cells, 0.57 fF, 32 pins
load a net by about 18 fF, which is below the 23 fF capacitance limit of the
weakest drivers before any wire is counted. The layout's repair builds a buffer
tree for every wider net. Release 1.0's final netlist, built without a limit,
had 1,850 nets with more than 32 loads and none with more than 64.

Technology
----------

The seven-layer technology is derived at build time by a script that only
removes M8, M9, V7 and V8 from the installed kit's technology LEF, tracks, RC
settings and layer map. The kit's DRC and LVS decks therefore still apply.
Signals and supply use M1 to M7.

.. list-table::
   :header-rows: 1
   :widths: 12 18 18 52

   * - Layer
     - Direction
     - Pitch (um)
     - Use
   * - M1
     - vertical
     - 0.036
     - Cells, followpin rails
   * - M2
     - horizontal
     - 7 tracks a row
     - Followpin rails, local routing
   * - M3
     - vertical
     - 0.036
     - Local routing
   * - M4
     - horizontal
     - 0.048
     - Macro pins, east and west pins, bank broadcast
   * - M5
     - vertical
     - 0.048
     - North and south pins, crossing wires, straps over macros
   * - M6
     - horizontal
     - 0.064
     - Grid straps, bank broadcast
   * - M7
     - vertical
     - 0.064
     - Grid straps, feed points, crossing wires

Wires cross the macros on M5 to M7, because the macros block M1 to M4 only.

Floorplan
---------

Outline
~~~~~~~

The core is sized so that the cells after scan insertion, the taps and the
macros fill 46% of it, at an aspect ratio of 3.5:1. The plan first estimated
about 11,000 um² of cells, which gave a core of about 471 x 135 um. The first
synthesis of the RTL as committed has about 21,000 um² of cells, and after the
scan flops are swapped in the cells, taps and macros take about 42,690 um². The
core therefore holds 42,690 / 0.46 = 92,804 um². With the die at 3.5:1 and a
margin of 1.08 um on each side, the core height h solves
(3.5 (h + 2.16) - 2.16) h = 92,804, which gives h = 162.07 um.

The floorplan rounds the outline to whole sites (0.054 um) and rows (0.27 um)
and keeps 3.5:1 on the die. The die is 574.56 x 164.16 um, and the core is
572.40 x 162.00 um (92,729 um², 600 rows of 10,600 sites) with its lower-left
corner at (1.08, 1.08). The floorplan check reads 46.0% at the floorplan.
The outline is frozen at RTL freeze.

Bands
~~~~~

The datapath is sliced by lane along the long axis. Lane i's request,
writeback, L1 request and L1 return bits sit in the same slice of
572.40 / 32 = 17.9 um on both long edges, with lane 0 at the west end. The core
has three horizontal bands.

.. list-table::
   :header-rows: 1
   :widths: 14 12 74

   * - Band
     - Height
     - Contents
   * - North
     - 38.5 um
     - Request port, coalescer, writeback register
   * - Middle
     - 85 um
     - The 16 macros, the bank compare logic in the channels, the replay
       queue, resolve, miss table and MMU side
   * - South
     - 38.5 um
     - Lane select, L1 request register, return merge

Macros
~~~~~~

The four banks sit at the centre of the long axis. The tag macros of two banks
stack in one 84 um column, as tall as a data macro, so that four data macros
and two tag columns make 6 x 16.72 = 100.3 um of macros in the bank span. Each
data macro and its bank's tag macro face one channel with their pin edges, and
the bank's compare logic is placed in that channel. Because the macro pins are
on M4 along one vertical edge, a macro is only mirrored (R0 puts the pins on
the west edge and MY on the east edge) and not turned by 90 degrees.

.. list-table::
   :header-rows: 1
   :widths: 36 30 34

   * - West to east
     - Macro
     - Orientation
   * - West end column (miss table logic)
     -
     -
   * - Address SRAMs 0, 1 and 2
     - ``fakeram7_64x256``
     - MY, MY, R0
   * - Bank 0 data
     - ``fakeram_256x128``
     - MY
   * - Tags, bank 0 above and bank 1 below
     - ``fakeram_256x64`` x 2
     - R0 above, MY below
   * - Bank 1 data
     - ``fakeram_256x128``
     - R0
   * - Centre gap, with the status table
     - ``fakeregfile_64x64``
     - R0
   * - Bank 2 data
     - ``fakeram_256x128``
     - MY
   * - Tags, bank 2 above and bank 3 below
     - ``fakeram_256x64`` x 2
     - R0 above, MY below
   * - Bank 3 data
     - ``fakeram_256x128``
     - R0
   * - Address SRAMs 3, 4 and 5
     - ``fakeram7_64x256``
     - MY, R0, MY
   * - Fault queue, under address SRAM 5
     - ``fakeregfile_64x64``
     - MY
   * - East end column (MMU link)
     -
     -

The bank channels are 16.5 um wide and the centre gap 26 um, so the span is
100.3 + 4 x 16.5 + 26 = 192.3 um, centred on the core. A channel that pins face
is 16.5 um wide so that its rows stay longer than 14 um inside the 1 um row
halos, because shorter rows beside a macro get no tap. Macros back to back
stand at least 2 um apart. The two tag macros of a column stand 0.288 um apart,
because their M4 supply pins touch when they abut, so a column is 84.29 um
tall. The miss table logic is fenced into the west end column beside the L2
pins. The status table stands unrotated at the south edge of the macro band in
the centre gap, near the ``l1ret_tag`` pins. It is 28 um high, which is why it
first did not fit a port band. The fault queue stands under address SRAM 5,
east edges flush, by the MMU pins.

Address SRAM k holds lane address bits 256k to 256k + 255, so its lanes centre
on lane (256k + 128) / 48. Each address SRAM stands as near that as the bank
span and its neighbours allow. SRAMs 0 and 5 sit over their lanes, 1 and 4
about 26 um from them, and 2 and 3 about 69 um. The replay read has a whole
cycle (P1) for that distance.

Pins
~~~~

.. list-table::
   :header-rows: 1
   :widths: 10 48 10 10 22

   * - Edge
     - Signals
     - Pins
     - Layer
     - Length used
   * - North
     - Request in, writeback out, and ``core_clk``, ``core_rst_n`` and
       ``scan_en`` at the centre
     - 2,707
     - M5
     - 259.9 of 572.4 um
   * - South
     - L1 request out, L1 return in
     - 2,686
     - M5
     - 257.9 of 572.4 um
   * - West
     - L2 map port, ``scan_in``
     - 133
     - M4
     - 12.8 of 162.0 um
   * - East
     - MMU link, ``mmu_clk``, ``mmu_rst_n``, ``scan_out``
     - 150
     - M4
     - 14.4 of 157.1 um

A pin takes two tracks, which is 0.096 um on both M4 and M5. On the north edge
a lane slice carries 48 address bits, 1 mask bit, 32 data bits and 2 status
bits, which is 83 pins or 8.0 um of its 17.9 um. The south edge needs 82 pins a
slice. The warp, destination, tag and handshake pins fill the free ends of the
slices next to the centre. The end pins are centred on the macro band. The
south edge has two pins more than first counted, because the L1 tag grew to
29 bits when the generation bit was added.

Routing margins
~~~~~~~~~~~~~~~

The request and return buses cross the short dimension. Over the macros only
M5 and M7 run north to south. A lane slice has 17.9 / 0.048 = 372 M5 tracks,
less the straps over the macros, and 17.9 / 0.064 = 279 M7 tracks, of which
the grid leaves at least 73%. That is about 575 tracks before the M5 straps.
The lane's crossing wires (48 address bits south, 32 data and 2 status bits
north, and the mask) take about 83 of them, or 14%.

The bank broadcast at C4 runs east to west on M4 and M6 and is the main
routing risk, because the grid shares M6. It carries, for each of the
``LOOKUP_SLOTS`` slots, the 64-bit word and its hit state, about 2 x 67 = 134
wires. Over the macro band M6 has 85 / 0.064 = 1,328 tracks, of which the grid
leaves about 79%, or 1,050. The broadcast takes about 13% of them. These
shares are estimates from these wire counts, and the global router's congestion
map at the first placement replaces them.

Power grid
----------

Structure
~~~~~~~~~

Followpin rails on M1 and M2 join vertical straps on M7 through via stacks.
Horizontal straps on M6 lie over rails of their own net and form a mesh of
their own, since M6 runs parallel to the rails and cannot join them directly.
The mesh joins M7 wherever an M6 strap crosses an M7 strap of its net. M5
straps over each macro join its M4 supply pins to M6. The feed points land on
M7.

.. list-table::
   :header-rows: 1
   :widths: 10 14 12 24 40

   * - Layer
     - Direction
     - Strap width
     - Pitch of a VDD and VSS pair
     - Tracks the straps take, at most
   * - M6
     - horizontal
     - 0.288 um
     - 4.86 um (nine rails)
     - 16 in 75.9 tracks, 21.1%
   * - M7
     - vertical
     - 0.544 um
     - 5.76 um (90 tracks)
     - 24 in 90 tracks, 26.7%
   * - M5
     - vertical
     - 0.12 um over the SRAMs, 0.408 um over the two register files
     - 2.4 um over the SRAMs, 1.08 um over the two register files
     - not limited

A track counts as used by the grid when a minimum-width wire on it would
overlap a strap or come closer to it than the wide-metal spacing of 0.072 um.
A strap of width w therefore takes a band of w + 2 x (0.072 + 0.016) um. For
the 0.544 um M7 strap (the widest entry of the kit's width table) that band is
0.72 um and holds at most 12 tracks of 0.064 um, and a pair takes 24. For the
0.288 um M6 strap the band is 0.464 um and holds at most 8 tracks, and a pair
takes 16. M7 stays at least 3.3 points and M6 8.9 points below the limit of
30%. Each M6
strap lies centred on a rail of its own net and is kept to 0.288 um, because a
wider strap would cover the other net's via stacks on the next rail. The grid
report after the power grid step counts the share from the database by this
rule. On the placed design it gives 24.4% of the M7 tracks and 22.0% of the M6
tracks, where the M6 figure also counts the pads of the via stacks. The same
count on the routed database is the figure that stands with the sign-off
result: 24.4% on M7 and 22.1% on M6 for release-1, release-2 and release-3.

In die coordinates the VSS straps on M7 lie at x = 2.08 + 5.76k um and the VDD
straps at x = 4.96 + 5.76k um. On M6 the VSS straps lie at y = 2.16 + 4.86k um
and the VDD straps at y = 4.59 + 4.86k um.

The V6 cuts of the via stacks are spaced at 0.078 um, because the default via
arrays break the deck's V6 spacing. At each crossing of the mesh with M7 the
rail's stack already stands under the M7 strap. The mesh is therefore joined
there by a single row of four V6 cuts at the same pitch, which falls exactly on
the stack's cuts. A full V6 array beside the stack breaks the cut spacing, and
with no mesh vias at all the grid generator drops every M6 strap that crosses
no macro.

Feed points
~~~~~~~~~~~

The design assumes bumps at a 50 um pitch for each rail, in rows 50 um apart,
and in each row VDD and VSS alternate at 25 um. With W and H the core's
length and height, and coordinates relative to the core's lower-left corner,
the bumps lie as follows.

.. list-table::
   :header-rows: 1
   :widths: 12 44 44

   * - Rail
     - x (um)
     - y (um)
   * - VDD
     - W/2 + 50k, for each whole k that falls inside the core
     - H/2 - 50, H/2, H/2 + 50
   * - VSS
     - W/2 + 25 + 50k, for each whole k that falls inside the core
     - H/2 - 50, H/2, H/2 + 50

For the core of 572.40 x 162.00 um that gives 33 VDD bumps at x = 36.2,
86.2, ..., 536.2 and 36 VSS bumps at x = 11.2, 61.2, ..., 561.2, all in the
rows y = 31, 81 and 131 (core coordinates). A bump pad is taken as 16 um wide. Each
bump feeds its rail's M7 straps whose centre lies within 8 um of the bump's x,
at the bump's y. At 5.76 um between straps of one rail that is two or three
straps a bump. The sign-off configuration lists these points in die
coordinates for the frozen outline.

IR budget
~~~~~~~~~

The limit is 3% on each rail. The sign-off command computes the drop at the
typical corner's power and supply (0.70 V, where 3% is 21 mV) unless its
configuration names another corner, and both rails are held to it there. At
the slow corner's 0.63 V, 3% would be 18.9 mV, and the drop is not computed
there. The estimated macro powers add up to
4 x 2.0 + 4 x 1.2 + 6 x 1.6 + 2 x 0.8 = 24.0 mW. The power of the cells comes
from the bench's workload on the routed netlist.

The kit's RC settings give about 0.40 ohm per square on M7 and 0.38 on M6. With
one strap of each rail in each pair pitch, each rail's grid acts as a sheet of
about 0.40 x 5.76 / 0.544 = 4.2 ohm per square along M7 and
0.38 x 4.86 / 0.288 = 6.4 along M6. Each of the 33 VDD bumps carries about
1/33 of the block's current.

The M7 pair pitch was first 7.04 um (21.8% of the tracks at most). A
static-drop estimate by the router's own analysis on the placed design, at the
slow corner with vectorless activity and these feed points, gave 3.06% on VDD
and 2.95% on VSS at that pitch, and 2.46% and 2.63% at 5.76 um. The worst spot
was the centre gap beside the status table. That estimate only sized the grid.
The drop of record is the sign-off figure at its own corner and activity.

Sign-off adds the specification's macro powers to what each macro's Liberty
view draws. The kit's views charge 1.345 pJ on each edge of each clock pin,
about 2.9 mW for a macro with one clock at 1.07 GHz and 5.7 mW for a register
file, which has a read and a write clock, so sign-off counts the macros at
3.0 to 6.8 mW each where the specification estimates 0.8 to 2.0 mW. At
release-2 the drop was 3.35% on VDD and 3.05% on VSS, and the only nodes over
3% were the supply pins of the status table, a 64 x 64 register file in the
centre gap (6.8 mW there). The other register file, the fault queue's at the
east end, came next with 2.98% on VDD; no cell's drop passed 2.33% on VDD or
2.59% on VSS. The register files are 8.36 um wide, so the M5 straps
at a 2.4 um pitch met their M4 supply pins only three times for each rail.
Their straps are therefore at half that pitch since release-2, and release-3
measured 3.11% on VDD (still at the status table) and 2.88% on VSS.

Most of what remained lay in the cuts between the register file and the M6
mesh. With 0.12 um straps each crossing with an M4 supply pin or an M6 strap
held two cuts, and the router's own drop analysis of the floorplan, with the
status table as the only load, put 6.0 mV between its pins and the M7 straps.
At 0.312 um each crossing holds five cuts and that figure is 3.9 mV. The
sign-off drop check on that layout (ir-1) read 2.98% on VDD, at the status
table, and 2.77% on VSS. Extra M6 straps over the register files gave 3.1 mV
in the same analysis (with 0.216 um M5 straps), but a macro grid's own M6
straps cut the mesh at the macro's edge, and the via stacks at the cut ends
broke a router rule.

The register files' M5 straps are now 0.408 um wide at a 1.08 um pitch, which
puts 882 V4 and 245 V5 cuts under the status table's VDD straps and takes the
same analysis to 3.1 mV. With them the drop check read 2.81% on VDD and 2.74%
on VSS (slots2-3), both at the status table's supply pins, against 2.91% and
2.69% with the 0.312 um straps on the same RTL (slots2-1). That leaves each
rail at least 0.19 points below the limit, so a new placement does not take
the centre gap over it, and the grid's track shares stay at 22.1% on M6 and
24.4% on M7.

Clock trees
-----------

The ``core_clk`` pin is at the centre of the north edge. The tree is the tree
builder's own balanced tree from the pin, rooted in the centre gap between the
banks, with its buffers in the port bands and in the channels between the
macros, because the macros block M1 to M4 and take no buffers. Clock nets are
routed on M4 and above, so the tree builder estimates its wires on M5 rather
than on the kit's default, which is close to M2, and the tree buffers are
sized for the wires they drive. It is bounded to 30 ps of skew.

After extraction (slots2-3) the tree reaches the 40,655 ``core_clk``
registers at the slow corner between 362.4 and 424.7 ps after the pin, 385.3
ps on the mean, about 41% of the period, and the 8,339 port registers lie
between -14.5 and +20.4 ps of that mean, inside sign-off's window of 46.9 ps.

A scripted trunk along the long axis was tried twice and not kept. The
first ran out of memory in the tree step. The second (trunk-2) put a root
buffer by the pin, a drop through the centre gap and, in each port band, an
H-tree along the long axis to 8 leaves, each 7 stages from the pin, fed 236
taps from them, and let the tree builder build only below the taps by naming
the tap nets. That cut the mean insertion at the slow corner from 412.5 to
372.2 ps at the tree step, with every port register inside the window. But
the tree builder does not balance tap trees against each other (their mean
arrivals ranged from 290 to 407 ps until 280 delay buffers evened them), gate
outputs could not be named as well, because each named net costs the tree
builder 8 to 11 MB (27 GB with all 3,115), so 2,725 more gate copies were
needed to keep register slews in bounds, and after the repair its setup was
2.0 ps worse than the stock tree's at the slow corner, for 6% more cell area
and 46 ps of spread against 31. The run records give its figures.

``mmu_clk`` enters at the east end and has a small tree of its own there for
the MMU link, the read side of the fault queue and the write side of the
inbound FIFO.

The SRAM clock pins are taken off their nets before the trees are built.
Left on the nets, they would get a macro tree of their own, clocked ahead of
the registers around them, which costs setup on the paths into the macros and
hold on the paths out of them. Once the trees are built, each SRAM clock pin
is joined to a leaf net of the register tree of its own clock, the one with a
register nearest to the pin. The search for a leaf stops at clock gates, so
each macro hangs on an ungated leaf, and the fault queue's read side hangs on
the ``mmu_clk`` tree. A leaf takes one macro at most, because a macro clock
pin loads a leaf buffer as much as a dozen registers, and a leaf net that a
macro makes long is buffered again.

A clock gate that drives many registers would sit high in its tree, and its
enable would have to arrive a whole subtree ahead of the registers' data.
Before the tree is built, each such gate is therefore copied once for every
group of nearby loads, and each copy is placed among its own group. The enable
nets, which now reach copies across the block, are buffered before timing
repair.

A gate copy's clock pin arrives ahead of its registers' clock pins, so an
enable loses that lead against a path to a register's data pin. No input port
and no late decision therefore reaches a clock gate's enable where a wide
register sits behind it. The L1 output register's gate opens whenever its skid
or C6 holds a load while ``issue_ready`` is high, and the register takes the
held or the new load by ``out_free`` on its data side, so ``l1req_ready`` and
C6's issue decision reach data pins only. The L1 skid's gate opens while the
output register is full and the skid empty, return merge's skid gate while it
is empty and R0 is held, and R0's gate whenever R0 is free. A register written
without a transfer stays invalid. Sign-off of release-1 and release-2 had
failed setup on ``l1req_ready`` into the output register's gate copies.

With both trees built, the constraints are read again so that the port delays
count from the mean arrival of the built tree, and setup and hold are repaired
with propagated clocks at the slow and the fast corner. Hold repair may use the
kit's delay cells, which the flow bars by default, because most hold misses
are on the short scan paths between neighbouring flops, where one delay cell
takes the place of several buffers. The port registers on all four edges must
lie within sign-off's window around the mean clock arrival, 5% of the period
(46.9 ps on ``core_clk``). The tree builder is given a skew bound, because it
would otherwise spend skew on setup and move port registers out of that
window.

In the shift mode the tester drives both clock ports together at 10 ns. The
two trees still differ in delay, and the lockup latches given under Scan
absorb that difference.

Scan
----

Scan flops replace all flip-flops after the floorplan, and 16 chains are
stitched by location after the first global placement. The chains are
partitioned and ordered as A. M. Amory's thesis, "Lógica e Escalonamento de
Teste para Sistemas com Redes Intra-Chip Baseadas em Topologia de Malha"
(UFRGS, 2007), describes for wrapper chains in chapter 5, Test Wrappers for
Cores, section 5.3.3, Partitioning and Ordering of Wrapper Chain Items. The
port registers form the wrapper boundary, and the other registers take the
place of the core's internal chains.

.. list-table::
   :header-rows: 1
   :widths: 18 52 30

   * - Class
     - Registers
     - Place in a chain
   * - Input-port
     - Registers whose D input a data or control input port reaches through
       logic alone, with no register between
     - Head
   * - Inner
     - All other registers
     - Middle
   * - Output-port
     - Registers that drive a data or control output port through logic
       alone
     - Tail

Clock, reset and scan ports take no part in the classes, so the reset
synchronizers are inner registers. A register that is both input-port and
output-port counts as input-port.

The classes are shared out over the 16 chains in the order that the section
gives. The inner registers go first, with each share going to the chain that is
shortest so far. The input-port registers follow, so that the longest scan-in
length (input-port and inner registers) is as short as it can be, and then the
output-port registers, so that the longest scan-out length is as short as it
can be. The section shares out last the cells of ports that carry test data in
parallel, and the block has none. Each share is a run of its class from west to
east, ordered in a serpentine over strips eight rows (2.16 um) tall, so that
each chain covers one slice of the long axis and its wires stay short.

The second stage of a synchronizer follows its first stage directly in the
chain, so that the first stage drives nothing but the second, as the crossings
check requires. The ``mmu_clk`` registers sit at the east end, so only the
easternmost chains hold them. Within each class of a chain they are kept
together, so that the chain hands over between the trees as seldom as it can.
Every chain begins and ends on a ``core_clk`` register, because the constraints
time ``scan_in`` and ``scan_out`` against ``core_clk``.

A lockup latch is placed wherever a chain passes from a register on one clock
tree to a register on the other. The latch is open while its launching clock
is low, so the next register captures the value that the launching register
held before the edge, whatever the skew between the trees. A change between a
gated and an ungated branch of one clock gets no latch. Sign-off times those
shift paths, and the flow repairs their hold, because the constraints that
the flow reads leave ``scan_en`` free.

``scan_en`` enters at the centre of the north edge. It drives the scan enable
of every scan flop and the test enable of every clock gate. Timing-driven
placement buffers it like any other timed input, into a deep tree of small
buffers, so the stitching step rebuilds that tree from the pin's buffer down,
with a bounded number of loads on each net. Each ``scan_in`` pin on the west
end has a buffer next to it. Each ``scan_out`` pin on the east end is driven
by an AND gate of its chain's tail and ``scan_en``, so that the output is low
outside the shift mode, as in the RTL, and known after reset.

With F scan flops each chain holds F / 16, rounded up or down, and the longest
chain may be at most 5% longer than the shortest. The synthesis of the RTL as
committed has 41,486 registers, which gives chains of about 2,593 flops, and one
load of the chains then takes 2,594 x 10 ns = 25.9 us. On the placed design
of run place-s4 the chains hold 2,592 to 2,593 flops (0.04% apart), with 352 or
353 input-port registers at each head, 175 or 176 output-port registers at each
tail, and 8 lockup latches in all. The project's own shift simulation must
flush all 16 chains of the final netlist.

Layout flow
-----------

The layout runs from the synthesized netlist through the stages below. Each
stage is a step of the flow with the project's own hook, and the hooks find
every object by query.

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - Stage
     - Work
   * - Floorplan
     - Outline, pins by lane slice, flip-flops swapped for scan flops
   * - Macro placement
     - The 16 macros in the order and orientation given under Macros
   * - Taps and grid
     - Tap cells, followpin rails, the M5, M6 and M7 straps and the grid
       report
   * - Global placement
     - Placement, then the 16 scan chains stitched by location
   * - Detailed placement
     - Legalization, setup repair with ideal clocks and the placed checks
   * - Clock trees
     - Both trees built, the SRAM clock pins joined to the register trees,
       setup and hold repaired at both corners with propagated clocks
   * - Routing
     - Global routing, antenna repair, detailed routing with DRC repair
   * - Finishing
     - Filler cells, extraction, the final netlist and DEF, functional timing
       at both corners with ``scan_en`` held low, and the GDS merged with the
       kit's cells

Each data input that drives more than a lone buffer or inverter after global
placement gets a buffer of its own at detailed placement, and every port's own
net is then kept from timing repair, which otherwise folds a port buffer into
the gate behind it. Repair still sizes the buffers and works beyond them.

Hold repair keeps 20 ps of slack at data endpoints (``HOLD_SLACK_MARGIN``)
and 6 ps at the scan hops (``SCAN_HOLD_SLACK_MARGIN``), and the inputs keep no
margin of their own. The flow once moved the inputs' earliest arrival 20 ps
before the mean clock arrival, on top of 15 ps for every endpoint, because
their hold had fallen by about 15 ps from global routing to extraction on
outgate-3. Most of that fall was the reference register: the port budgets
count from a register at the mean clock arrival, which the constraints pick
when they are read with the tree built, and on ir-1 the register picked after
the tree stood 9.5 ps before the mean at the fast corner once global routing
had priced the clock wires by layer. So the flow now reads the constraints
again before each timing repair (after the tree and after global routing)
and before its final report, and picks the reference register anew from the
parasitics of that step, as sign-off picks it from its own extraction. With
that, the 7,787 input-port endpoints moved by a median of -0.5 ps from global
routing to extraction, but fell by more than 14.6 ps at 1% of them and by up
to 33.5 ps behind ``l1ret_data`` (slots2-2, at 15 ps), so data endpoints keep
20 ps.

The scan hops are short local wires, and their extracted hold lay a median
of 0.2 ps from the placement estimate and less than 5 ps below it at 99% of
them (slots2-1). At 15 ps, 25,347 of the 41,263 hops carried 27,758 hold
cells although only 2,448 missed hold before repair; at 6 ps, 11,242 hops
carry 13,627 (slots2-2), and the closest hop kept 5.65 ps after extraction.
Hold repair therefore runs first with the hops taken out of its hold checks,
and then on the hops alone at their own margin.

Signals are routed on M2 to M7. M1 carries only the cells' pins and the
followpin rails. Clock nets are routed on M4 and above, near the M5 that their
estimate assumed. No layer above M7 can be reached, because the seven-layer
technology has no via rule from M7 upwards, so the router cannot leave the
stack that the derivative keeps. Global routing keeps back less of M6 and M7
as margin than of the lower layers, because the straps already take part of
their tracks and every east-west wire over the macros must use M6. The grid
shares M6 and M7 with the signals, and the share of their tracks that the grid
takes is counted again on the routed database, since only that figure stands
with the sign-off result.

Synthesis and size
------------------

Synthesis uses LVT as the base flavour, with SLVT allowed on at most 25% of the
instances, which the project's own script counts. The planned size was 52,000
instances with ``LOOKUP_SLOTS`` at 4, and the parameter was to be set within
2 to 4 to come nearest that size once the first synthesis had counted the
cells.

The first synthesis gave 133,524 instances at 2, 135,839 at 3 and 137,055 at
4 (Team tools, Cell counts by lookup slots). Every value is more than twice
the planned 52,000, because most of the size is in the stage registers of the
1,536-bit address path and the 1,024-bit data path and in the replay queue's
two 64-bit order rows for each of its 64 entries. The parameter touches none
of these: the lookup slots feed only the coalescer, the bank crossbar and lane
select, so it moves the size by 3% at most. ``LOOKUP_SLOTS`` is therefore 2,
the value nearest the planned size, and the planned size is corrected to
about 134,000 instances at synthesis. The sign-off limits carry twice that,
268,000, as the instance ceiling. This is an RTL change after the freeze, and
the outline stays frozen: at 2 the synthesis as committed gives 134,829
instances, 41,263 registers and 38,730 um² of Liberty area, against 136,920
instances at 4 on the same RTL, so the cells still fill the core at about the
46% of the frozen outline.

A warp whose lanes touch three or four map words in different banks now takes
a second pass through the replay queue. The sustained workload uses warps
that touch at most two words, in different banks, and keeps its figures. In
the sign-off function checks of this RTL (slots2-function) it gave 1 warp per
cycle, 136.5 GB/s, a hit latency of 7 cycles and a return latency of 3, and a
load over three or four words reached the L1 after 17 cycles, in two passes.
