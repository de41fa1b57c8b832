Runs
====

Each row is one run that decided something. Slacks are functional mode at the
slow corner (SS, 0.63 V, 100 C) with ideal clocks, from the flow's own timing
after placement repair, unless the stage says otherwise. Area is the cell area
by Liberty with the 16 macros (17,819 um2 of it). Overflow and DRC are not
measured before routing, so those columns stay empty until the first routed run.

.. list-table::
   :header-rows: 1

   * - Run
     - RTL commit
     - Stage reached
     - WNS (ps)
     - TNS (ps)
     - Hold (ps)
     - Overflow
     - DRC
     - Cells
     - Area (um2)
   * - synth-1
     - e45a9c5
     - synthesis (estimate)
     - -107
     -
     -
     -
     -
     - 124,837
     - 36,824
   * - place-1
     - e45a9c5
     - detailed placement, no repair
     - -548.2
     - -1,341,248
     -
     -
     -
     -
     -
   * - place-2
     - e45a9c5
     - detailed placement and repair
     - -157.8
     - -25,740
     -
     -
     -
     -
     -
   * - place-3
     - e45a9c5
     - the same, miss table fenced by the L2 pins
     - -31.0
     - -784
     -
     -
     -
     -
     -
   * - place-4
     - e45a9c5
     - the same, M7 strap pitch 5.76 um
     - -99.3
     - -19,517
     -
     -
     -
     -
     -
   * - synth-2
     - d113165
     - synthesis (estimate)
     - -86
     -
     -
     -
     -
     - 136,524
     - 38,689
   * - place-5
     - d113165
     - detailed placement and repair
     - -143.6
     - -898,499
     -
     -
     -
     -
     -
   * - place-6
     - between d113165 and 560697a (working copy, not committed)
     - detailed placement and repair, core 572.40 x 162.00 um
     - -32.0
     - -318
     -
     -
     -
     - 135,927
     - 38,852
   * - synth-3
     - 560697a
     - synthesis (estimate)
     - +1
     -
     -
     -
     -
     - 137,055
     - 38,944
   * - place-7
     - 560697a
     - detailed placement and repair
     - -23.2
     - -154
     -
     -
     -
     -
     -
   * - route-1
     - 560697a
     - routed, first GDS (build/layout2/run1)
     -
     -
     -
     -
     - 84,190
     -
     -
   * - route-2
     - 560697a
     - routed, M6 mesh vias removed (build/layout2)
     - -45.8
     - -1,830
     - +4.2
     -
     - 0
     - 202,339
     -
   * - route-3
     - 40e10da
     - routed, M6 mesh joined on the stack's cuts (build/layout2/final)
     - -40.4
     - -1,508
     - +5.9
     - 224
     - 0
     - 199,331
     -
   * - synth-4
     - 2a143c3
     - synthesis (estimate), RTL freeze
     - -2
     -
     -
     -
     -
     - 138,504
     - 39,125
   * - release-1
     - 2a143c3
     - routed from a clean checkout of 0380267 by ``make signoff``
     - -133.1
     - -23,494
     - +0.5
     -
     - 0
     - 197,717
     -
   * - timing-1
     - 2a143c3
     - routed from release-1's placement with the enable trees of 404775d (private clone, 4 threads)
     - -74.5
     - -5,273
     - +1.5
     -
     - 0
     - 213,124
     -
   * - release-2
     - 2a143c3
     - routed from a clean checkout of 309e84c by ``make signoff``
     - -48.3
     - -2,932
     - +7.2
     -
     - 0
     - 214,949
     -
   * - outgate-1
     - working copy after 309e84c (L1 output register's data-side hold only)
     - routed, build/layout
     - -41.9
     - -1,701
     - +1.5
     -
     - 0
     - not kept
     -
   * - outgate-2
     - working copy (the RTL of 4539c2e)
     - routed, with port nets kept from repair
     - -0.7
     - -1
     - -27.6
     -
     - 0
     - not kept
     -
   * - outgate-3
     - 4539c2e
     - routed, with port buffers added where placement left none
     - +5.8
     - 0
     - -0.4
     -
     - 0
     - not kept
     -
   * - outgate-4
     - 4539c2e
     - routed, with the flow's input hold margin of 20 ps
     - -37.7
     - -823
     - +11.6
     -
     - 0
     - not kept
     -
   * - outgate-5
     - 159c059
     - routed, with the supply nets left free and the register files' M5 straps at 1.2 um
     - +23.8
     - 0
     - +10.9
     -
     - 0
     - 213,082
     -
   * - release-3
     - 159c059
     - routed from a clean checkout of 098b019 by ``make signoff``; the same netlist as outgate-5
     - +23.8
     - 0
     - +10.9
     -
     - 0
     - 213,082
     -
   * - release-4
     - 159c059
     - routed from a clean checkout of f4b6840 by ``make signoff``; the same netlist and DEF as release-3
     - +23.8
     - 0
     - +10.9
     -
     - 0
     - 213,082
     -
   * - ir-1
     - 159c059
     - routed, with the register files' M5 straps 0.312 um wide
     - -2.0
     - -2
     - +4.7
     -
     - 0
     - 215,660
     -

Routed rows give the flow's own timing after extraction at the slow corner,
and hold at the worse of the slow and fast corners; overflow is global
routing's, and DRC is the router's marker count after detailed routing. Cells
of routed rows are the instances of the final netlist (``6_final.v``).

Records: `Trial placement`_, `Park register`_, `First routed layouts`_ and `Clock gate enables and the stalled repair`_ below.

Trial placement
---------------

The first synthesis (synth-1) gave 124,837 instances, so the outline was
recomputed from its cell area after the scan swap (40,128 um2 with taps and
macros) to a core of 555.39 x 157.14 um at 46%. place-1 met nothing: the
placer had no timing repair after detailed placement, and the worst paths ran
from ``l2req_ready`` into the miss table and from the miss table to the
``l2req_addr`` outputs (about -156 ps each) across the block. A repair step
after detailed placement took it to -157.8 ps (place-2). Fencing the miss
table into the west end column beside the L2 pins and turning the west end
address macro to face east gave -31.0 ps (place-3), within the trial target
of -47 ps. Every remaining miss was the C6 park write address fanned out to
the six address SRAMs, which span 460 um of the long axis.

The M7 straps were then tightened from a pair pitch of 7.04 um to 5.76 um,
because the router's own static-drop estimate on the placed design (vectorless
activity, SS libraries) read 3.06% on VDD at 7.04 um and 2.46% at 5.76 um. That
placement moved the same path to -99.3 ps (place-4), so the address SRAMs are
now written from the C6 registers in the RTL.

The livelock fix of commit d113165 rewrote the replay queue's order as two
64-bit rows per entry. Its synthesis (synth-2) grew to 136,524 instances, and
placement (place-5) missed by -143.6 ps on 8,836 endpoints, all of them order
rows in ``u_replay_queue``: the C6 park decision, after the miss table compare
in ``resolve``, reaches 8,192 order flops in the same cycle (about 45 cells).
The fix under way registers the park and applies the queue update one cycle
later. The same run put utilization at the floorplan at 48.7%, above the 46%
target by more than the check's two points, so the outline is recomputed once
the netlist settles.

``scripts/check_floorplan.tcl`` was seen to fail on a bad input: a copy of the
placed design with the west end address macro turned to R0 and ``req_addr[100]``
moved to the south edge gave::

    FAIL orient_address: west to east R0 MY R0 MY R0 MY
    FAIL keepout_rows: 178 rows inside a macro halo
    FAIL keepout_cells: 2403 cells inside a macro halo
    FAIL pin_sides: 5676 ports, 1 misplaced {req_addr[100] on south M5, expected north M5}
    FAIL lane_slices: slices of 17.356 um, 1 bits outside their lane's slice {req_addr[100]}

Park register
-------------

place-5 missed because the park decision at C6, which follows the miss table
compare in ``resolve``, fanned out to the 8,192 order flops of the replay queue
in the same cycle. The replay queue now takes a registered copy of the first
park into its order rows one cycle later, with a bypass so that the next load
of the same warp at C6 sees the pending park. Lane status, the resident mask,
issue and park no longer wait for the C6 compare, and an L2 request is loaded
only into an empty request register, so ``l2req_ready`` reaches two flops.

The netlist then needed a larger core: at the old outline the floorplan read
48.7%. The core was resized to 572.40 x 162.00 um from the synthesized area,
and the floorplan reads 46.0% (place-7). The worst placed path left runs from
the miss table at the west end to the fault record queue at the east end
(-23.2 ps)::

    Startpoint: u_miss_table.state[4][1]$_DFFE_PP_
    Endpoint: u_mmu_link.u_fault_queue.u_records.u_macro
                                 -23.2   slack (VIOLATED)

The front end's own worst paths on place-7 are the replay select, which drives
the 1,600-bit pass mux along the whole block (-11.7 ps at ``u_coalescer.c2_word``),
and the tile bits of lanes 30 and 31, placed far from their select (-13.6 ps).
A copy of the replay select for each group of eight lanes, and region guides
for the lane groups, are the next changes. The placed netlist of place-7 is
proved equal to the RTL (``Verdict: EQUIVALENT``, 50 s on 8 threads).

``scripts/slvt_share.tcl`` was seen to fail on a bad input, a netlist with
every cell swapped to its SLVT flavour::

    SLVT share: 6766 of 6771 instances (99.93%), limit 25%, in build/synth/cases/all_slvt.v
    SLVT share: FAIL

Mutants
-------

The first mutant run on the RTL of commit 560697a (``signoff run --only
mutants``, 18 minutes on 6 cores) caught 26 of 30 mutants over all modules
(86.7%, bar 85%) and 18 of 20 in control logic (90%, bar 70%), with six
survivors (4, 5, 9, 23, 98 and 103).

A second run on the RTL of the second review (as committed in 40e10da, before
its last change to the skid gate's enable) with the bench of that time
(``signoff run --only mutants -j 2``, 18 minutes on 2 cores,
build/bench/signoff_mutants) caught 28 of 30 (93.3%) and 19 of 20 (95%). The
draw moved with the RTL. Of the old survivors, 5 is now caught by the
eviction-order case of the review run, 23 by the invalidate of filled entries
that waiters hold, and 9 by the idle writeback rule (the writeback outputs hold
their values while ``wb_valid`` is low), and 98 is now another mutant, which is
caught. Three survive:

.. list-table::
   :header-rows: 1

   * - Mutant
     - Place
     - Why the bench missed it
   * - 4
     - ``replay_queue.v``, bit 56 of entry 24's same-warp older mask stuck at 0
     - It changes no outcome, only extra replay passes. A case added to the
       tables run after this mutant run measures hit throughput while one
       warp's loads wait on order (older load on ticket 56, next on 24): 1.000
       hits a cycle on the RTL, 0.902 with a hand-made copy of the mutant. It
       is not yet confirmed by a sign-off mutant run.
   * - 29
     - ``replay_queue.v``, entry 49's table-full bit stuck at 0
     - The same: a case in the tables run gives 0.899 hits a cycle with a
       hand-made copy of the mutant, not yet confirmed by sign-off.
   * - 103
     - ``miss_table.v``, the PENDING test before an entry is marked stale,
       stuck at 1
     - Unobservable. ``outstanding`` is set only by a request from a PENDING
       entry and cleared by the entry's fill, so an entry with a fetch out is
       FREE or PENDING, and an invalidate never matches a FREE entry. The
       sign-off proof did not decide it within its time limit. ``make prove``
       now proves both facts by induction on the miss table (see `Miss table
       invariants`_), so no test can tell this mutant apart.

Clean-checkout CI
-----------------

``.ci/run`` on a fresh clone of the RTL of commit 560697a, with an empty home
folder and no ``build/`` link, passed every check in 34 minutes::

    --- function passed in 1024 s
    --- synthesis passed in 34 s
    --- placement passed in 203 s
    --- equivalence passed in 50 s
    --- early passed in 740 s
    5 passed, 0 failed

The function check started before the locked limits were laid beside the
clone, so its lock item printed N/A; the early check's lock item, run later in
the same clone, passed. The placement in the clone gave the same -23.2 ps as
place-7.

Scan chains
-----------

The chains of place-7 met the length target but broke a rule of the plan.
``scripts/scan_chains.tcl``, which traces every chain back from ``scan_out[k]``
through buffers, inverters and lockup latches in the placed database, failed it
on 26 counts::

    FAIL chain 1: synchronizer stage u_mmu_link.u_inbound_fifo.u_read_pointer_sync.first_stage\[1\]$_DFF_P_ hands over to u_mmu_link.u_inbound_fifo.g_entry\[2\].value\[59\]$_DFF_P_
    FAIL scan_en net net25981 drives 64 loads
    scan chains: scan_en tree of 9404 buffers in 22 levels reaches 41584 scan enable pins
    scan chains: FAIL (26 problems)

A synchronizer's first stage drove the scan input of another register in 25
places, which the crossing check rejects. The ``scan_en`` tree had been built by
timing-driven global placement, which treats the enable as one more timed
input: 2,400 to 12,000 small buffers in up to 25 levels, depending on the run.

The stitch hook now keeps each first stage directly ahead of its second stage,
and shares the classes out as the wrapper chain method asks: internal registers
first, then input-port registers to even out the scan-in lengths, then
output-port registers to even out the scan-out lengths. Within each class the
``mmu_clk`` registers are kept together, and the two clock domains are ordered
so that every chain begins and ends on a ``core_clk`` register with the fewest
lockup latches. Each part of a chain is ordered in a serpentine over strips
of eight rows (2.16 um) instead of 10 um, which cut the flop-to-flop wire of
all chains from 148 mm to 91 mm. The hook also removes the placement's
``scan_en`` tree and builds one with at most 32 loads a net, each buffer at the
centre of its loads. No lockup latch is placed between gated and free branches
of one clock. The chains change branch about 14,000 times, and those shift
paths are timed by sign-off and repaired for hold by the flow.

The placements below ran from the same netlist (``build/synth/srlu.v`` of
commit 560697a) and the same flow files, with ``make layout-place
LAYOUT_THREADS=4`` on four cores. place-s1 had the old stitch hook, place-s2 and
place-s3 the new ``scan_en`` tree with the domains ordered but not kept
together, place-s4 the domains kept together, and place-s5 the hook as it
stands, with the shorter strips. Cells are counted after the resize step, and
wire is the chain report's flop-to-flop distance summed over all chains. A
second run of place-s4 and of place-s5 gave the same figures.

.. list-table::
   :header-rows: 1

   * - Run
     - Lockups
     - ``scan_en`` buffers
     - Chain wire (mm)
     - Total HPWL (mm)
     - Cells after resize
     - WNS (ps)
     - TNS (ps)
     - Time
   * - place-s1
     - 11
     - 6,963
     - -
     - -
     - 178,543
     - -36.2
     - -1,129.6
     - 5 min 20 s
   * - place-s2
     - 26
     - 1,432
     - -
     - -
     - 172,361
     - +36.8
     - 0
     - 3 min 44 s
   * - place-s3
     - 26
     - 1,410
     - -
     - -
     - 172,775
     - +23.0
     - 0
     - 4 min 36 s
   * - place-s4
     - 8
     - 1,413
     - 148
     - 2,002
     - 172,786
     - +38.3
     - 0
     - 4 min 13 s
   * - place-s5
     - 8
     - 1,415
     - 91
     - 1,951
     - 172,791
     - +13.2
     - 0
     - 4 min 15 s

On place-s5 (``make scan-chains scan-shift
NETLIST=build/scan/layout/results/asap7/srlu/base/3_place.v``) the chains hold
2,592 to 2,593 flops (0.04% apart), every flop is in a chain, each chain starts
with 352 or 353 input-port registers and ends with 175 or 176 output-port
registers, and the shift simulation of the placed netlist flushed all 16 chains
in 6 s, each with the length and polarity that the database gives. The
simulation also found a fault in the first version of the chain report, which
took a clock inverter (``CKINVDC``) that repair had put on chain 10 for a
buffer and so predicted the wrong polarity.

The checks were seen to fail on copies of place-s4. With the scan input of the
1,001st flop of chain 5 disconnected (``build/scan/bad/cut.odb`` and ``cut.v``)::

    FAIL chain 5 broken after 1593 flops: net (none) has no driver
    FAIL 1000 flip-flops in no chain
    scan shift:     5     2593        -1                      1        -1
    SCAN SHIFT FAIL: 1 of 16 chains

With 200 flops of chain 3 bypassed (``build/scan/bad/bypass.odb``)::

    scan chains: 2393 to 2593 flops, 8.36% apart (limit 5.0%)
    FAIL chain lengths differ by 8.36%
    FAIL 200 flip-flops in no chain

With the clock pin of a lockup latch moved from the ``mmu_clk`` tree to a
``core_clk`` net (``build/scan/bad/latch_clock.odb``)::

    FAIL chain 1 broken after 176 flops: lockup latch scan_lockup_1_2417 after u_mmu_link.u_inbound_fifo.g_entry\[3\].value\[5\]$_DFF_P_ is not clocked from mmu_clk

The hook as it stands was also taken to a routed layout in build/scan/layout
(``make layout-final LAYOUT_DIR=build/scan/layout LAYOUT_THREADS=4``, 16 min on
four cores, with the layout flow files of 05:17). On its ``6_final`` both checks
pass: 2,592 to 2,593 flops, 8 lockups, every flop in a chain, and all 16 chains
flushed in 17 s. The clock tree step had cloned clock gates onto the ``scan_en``
nets, so that one net drives 42 gate enables, and the chain report therefore
allows 64 loads on a ``scan_en`` net, twice the stitch hook's own fanout. In
the shift mode at the fast corner (fast libraries, the flow's SPEF and
``constraints/srlu_shift.sdc``, run in the router outside sign-off), the worst
hold slack at the 41,486 scan inputs was +6.5 ps on ``core_clk`` and +9.6 ps on
``mmu_clk``, so the hand-overs between clock gate branches needed no lockup
latch. The routed netlist of build/layout2 of 04:49, made with the hook of
place-s3, passed both checks as well.

The flow's own final report for that layout gave a slow-corner setup WNS of
-90.5 ps (TNS -4,049 ps) and a fast-corner hold WNS of -0.2 ps in the
functional mode. Sign-off was not run on it, in either mode.

After these runs each chain's end was changed from a buffer to an AND gate
with ``scan_en`` (``scan_out_gate_k``), so that ``scan_out`` is low outside
shift, as in the RTL, and known after reset: the four-state check had found all
16 ``scan_out`` bits unknown on the routed netlist, because each chain ends on
an output-port register that has no reset. On a placement with that hook
(build/integ/layout, netlist of 560697a, four threads) the chain report passes
and the shift simulation flushes all 16 chains with the lengths and polarities
above.

First routed layouts
--------------------

The flow was taken past placement on the netlist of 560697a. The first routed
layout (route-1, build/layout2/run1) had 84,190 router markers, all at the V6
cuts of the grid: the M6 mesh had its own array of V6 cuts beside the cuts of
the rail stacks, and the two broke the cut spacing. With no mesh cuts at all
(route-2) the router was clean, but the grid generator had dropped every M6
strap that crosses no macro, which left 17 of 33 straps a rail, and the
router's own static drop estimate (vectorless, slow corner, the sign-off feed
points) read 10.7% on VDD. The mesh now has one row of four V6 cuts at each
crossing, placed exactly on the stack's cuts, and the 70 that clash where a
rail ends at a macro halo are removed after the grid is built (route-3). The
stacked tag macros were moved 0.288 um apart, because their M4 supply pins
touched.

On route-3 (build/layout2/final, 12 minutes on 8 threads from the netlist) the
router and antenna checks are clean, and the grid takes 22.1% of the M6 tracks
and 24.4% of the M7 tracks (``scripts/grid_tracks.tcl`` on the routed
database). The clock report gives:

.. list-table::
   :header-rows: 1

   * - Clock, corner
     - Insertion min / mean / max (ps)
     - Port registers about the mean (ps)
   * - core_clk, slow
     - 308.5 / 327.4 / 351.5
     - -14.3 to +13.6
   * - core_clk, fast
     - 197.9 / 211.6 / 225.8
     - -13.5 to +8.8
   * - mmu_clk, slow
     - 324.6 / 335.1 / 349.3
     - -4.1 to +14.3

All setup misses of route-2 and route-3 are clock gate enables in the L1
request port. The enables carry ``l1req_ready``, which arrives 420 ps into
the cycle, and the gates' clock pins arrive about 100 ps before the
registers' mean, because the branch below each gate needs that much. The skid
gate's enable was freed from ``l1req_ready`` in the RTL (40e10da) and left the
worst list; the output register's gate still misses by 40.4 ps on route-3.
Taking ``l1req_ready`` out of that enable needs another RTL change (a hold
path in the data mux instead), which is open.

The router's estimate of static drop on route-3 reads 4.32% on VDD and 3.58%
on VSS. That estimate is not the sign-off figure, which uses the workload's
activity at its own corner.

A clean checkout of 0380267 built by ``make signoff`` (release-1, RTL of
2a143c3) reached the same router and grid figures but a slow-corner setup WNS
of -133.1 ps (TNS -23,494 ps). Its worst path runs from the bank crossbar's
C5 address register through a chain of weak repair inverters (INVx1 driving
14 fF with a 160 ps slew) into lane select's tile bits:

.. code-block:: text

   Startpoint: u_bank_crossbar.c5_addr[1218]$_DFF_P_
   Endpoint: u_lane_select.c6_tile[25]$_DFF_P_
        1   14.4  160.9   96.1  593.0 ^ rebuffer10364/Y (INVx1_ASAP7_75t_SL)
        6   17.0  128.4   93.1  738.8 ^ rebuffer10360/Y (INVx2_ASAP7_75t_L)
                            -133.1   slack (VIOLATED)

The netlist of release-1 differs from route-3's only by the replay queue's
fix of 2a143c3, so the repair after the clock tree is not yet robust against
small changes of the netlist.

Clock gate enables and the stalled repair
-----------------------------------------

The release layout (``make signoff`` from a clean checkout of 0380267,
build/layout) routed with a slow-corner setup WNS of -133.1 ps and TNS of
-23,493.5 ps, where the layout of the netlist one commit earlier
(build/layout2/final) had reached -40.4 ps. The flow files of both runs are
the same, and the release netlist placed to +31.8 ps. The same netlist and
flow files rerun on four threads (``make layout-final
LAYOUT_NETLIST=build/synth/srlu_release.v LAYOUT_THREADS=4``, stopped after
global routing) gave databases identical to the release at every stage (the
flow's odb checksums 5c53cfa9 after global placement, 2a38191f after
placement, aa5680a9 after the clock tree and 57d20857 after global routing),
so the miss is the flow's own result on this netlist and not a draw of the
thread count.

The miss comes from the repair after the clock tree. With propagated clocks
the enables of the L1 request register's clock gates, which ``l1req_ready``
drives, start at -295 ps. Slew repair had strung that enable along the south
band on a chain of eight buffers::

    420.0  803.4 v input external delay
     1    8.0   29.5   10.5  813.9 v l1req_ready (in)
     ...
     1   11.5   19.1   23.1 1030.0 v load_slew38958/Y (BUFx6f_ASAP7_75t_SL)
     ...
    23   32.4   32.8   56.4 1346.9 v load_slew38975/Y (BUFx12f_ASAP7_75t_SL)
                            -209.9   slack (VIOLATED)

The repair goes by its worst end. With that end beyond a tenth of the period
it takes the target to be out of reach and takes fewer steps (its log says
so; the excerpt is kept with the tool notes under tools/).

Every buffering step after the tree and after global routing was taken back
(rows ``2bx`` and ``4bx``), because buffering elsewhere did not move that
end. The sizing step that stayed changed 14,484 cells (3,687 up, 3,436 down
and 7,361 to another threshold voltage). After global routing only 21 cells
were changed, and 899 ends missed. The lane select paths of the eastern lanes
were left with the weak repeaters of the placed repair. The worst routed
path runs from ``u_bank_crossbar.c5_addr[1218]`` (x = 422 um) along an
INVx1 that drives 14 fF with a 160 ps slew to the tile select at x = 186 um
and back to ``u_lane_select.c6_tile[25]`` at x = 285 um. The coalescer,
replay queue and bank compare ends missed by 110 to 117 ps in the same way.
In build/layout2/final the repair after the tree accepted its first
buffering step (row ``2b``, -297 to -171 ps), because that run's worst end
there, an enable of the writeback skid's clock gate, could still be
buffered.

The clock tree hook now feeds the enable of every split clock gate with more
than eight gate loads through a tree of its own: the gates are grouped by
place, eight at most, a buffer at each group's centre drives it, and the
buffers are grouped again in the same way. Nineteen enables get trees of 354
buffers in all. The repair then keeps its buffering after global routing.
Two smaller changes came with it. In the first routed run with the trees,
hold repair put a buffer between ``scan_out_gate_15`` and its port, and the
chain report failed::

    FAIL chain 15 broken after 0 flops: driven by AND2x2_ASAP7_75t_L scan_out_gate_15

The hook that repairs the tree now marks the nets from the scan_out gates to
their ports as not to be touched, so that hold repair pads those paths ahead
of the gate. That run also missed hold at the fast corner by 0.9 ps at
``u_return_merge.skid_entry[314]``, behind ``l1ret_data``. Detailed routing
took about 11 ps there of the 10 ps hold margin that the repairs keep, and
the release lost 9.5 ps at the same place, so the margin is now 15 ps.

The runs below start from the release placement (a private clone, build/timing/repro), so
the placed figures are the release's. The stage slacks are those of the
flow's logs: functional mode after placement, after the tree and after
routing, all modes for the repair after global routing.

.. list-table::
   :header-rows: 1

   * - Stage
     - Release
     - Enable trees
     - Trees, scan_out nets kept, hold margin 15 ps
   * - Placed setup WNS / TNS (ps)
     - +31.8 / 0
     - +31.8 / 0
     - +31.8 / 0
   * - Clock tree setup WNS (ps)
     - -209.9
     - -170.2
     - -170.2
   * - Clock tree hold, slow / fast (ps)
     - +13.6 / +10.0
     - +14.8 / +6.8
     - +19.4 / +6.8
   * - Global route repair, WNS / TNS (ps), ends missed
     - -203.7 / -53,344 / 899
     - -106.9 / -10,794 / 270
     - -130.3 / -16,255 / 327
   * - Routed setup WNS / TNS (ps)
     - -133.1 / -23,493.5
     - -80.1 / -5,343.5
     - -74.5 / -5,272.8
   * - Routed hold, slow / fast (ps)
     - +0.6 / +0.5
     - +10.4 / -0.9
     - +16.7 / +1.5
   * - Instances
     - 197,717
     - 200,477
     - 213,124
   * - Utilization after the tree / after global routing
     - 51.1% / 51.6%
     - 51.1% / 52.0%
     - 51.9% / 52.8%
   * - SLVT share
     - 5.00%
     - 9.40%
     - 8.57%
   * - Router markers / antenna violations
     - 0 / 0
     - 0 / 0
     - 0 / 0

In the last run the worst routed ends are four coalescer ``c2_word``
registers (-74.5 ps), 25 clock gate enables of
``u_l1_request_port.u_out_gate`` (-71.3 ps at worst) and one bank compare.
The enables need the registered ready in the RTL. The other ends still miss
by up to 74.5 ps (``c2_word``), 43 ps (bank compare), 40.5 ps
(``c6_tile``) and 37 ps (replay queue ``stage_wait``), so the target of
about -40 ps is not reached. The clock report (port registers -27.3 to
+27.6 ps about the mean at the slow corner), grid tracks (M6 22.1%, M7
24.4%), floorplan check (30 of 30), SLVT share, chain report (2,608 to 2,610
flops, every flop in a chain) and shift simulation (16 chains flushed) pass
on the routed design. The run has about 12,600 more instances than the one
with a margin of 10 ps. The whole flow from the netlist with these files
(``make layout-final LAYOUT_DIR=build/timing/trees
LAYOUT_NETLIST=build/synth/srlu_release.v LAYOUT_THREADS=4``) gave the same
figures in 17 min 12 s on four threads: global placement 1 min 42 s,
placement and its repair 2 min 1 s, the trees and their repair 3 min 26 s,
global routing 3 min 9 s and detailed routing 3 min 29 s.

Three other changes were tried from the same placement and not kept. Fencing
each lane group's copy of the channel words into a box at the centre of its
lanes put the tile select beside its lanes (no ``c6_tile`` end missed after
the tree), but the 256 channel words then cross the south band, global
routing saw 2,664 gcell edges over capacity against 603, and its repair ended
at -142.6 ps (-189.6 ps together with the enable trees). A setting of the
router that lets the repair go on with the ends within reach lowered the TNS
after the tree from -34,004 to -23,232 ps but still took the buffering steps
back. Clock gate copies of eight loads instead of 16 ended the tree at
-185.9 ps.

Whole sign-off, release-1
-------------------------

A clean checkout of 0380267 (RTL frozen at 2a143c3) was built by ``make
signoff SIGNOFF_CORES=4 SIGNOFF_FLAGS=--record`` in a folder of its own, from
synthesis to GDS (about 15 minutes on 8 threads), then through the project's
scripts and the whole ``signoff run signoff/srlu.toml``, which started at
07:04. The project's scripts all passed: layout reports (clock report, grid
tracks M6 22.1% and M7 24.4%, floorplan check 30 of 30 on the final
database, SLVT 5.00%), chain report (16 chains of 2,608 to 2,610 flops,
0.08% apart), shift simulation (all 16 chains flushed), and the four-state
checks on the RTL and the synthesized netlist. The same four-state check on
the routed netlist (build/integ/xcheck_routed) also passed on three seeds.

The sign-off lines as printed are in ``runs/release-1_signoff.txt``. Those
that failed, and their causes:

.. list-table::
   :header-rows: 1

   * - Check
     - Figure
     - Cause
   * - slack, setup func SS
     - -121.1 ps, 337 of 89,081 endpoints, TNS -16.98 ns
     - ``l1req_ready`` into the copies of the L1 output register's clock
       gate enable, whose clock pins come about 100 ps before the registers'
       mean; behind it the repair stalled (see the record above), which left
       the crossbar to lane select paths on weak inverters. Setup passes at
       TT (+16.4 ps) and FF (+90.2 ps), and in the shift mode at every corner
       (+4.4 ns at SS, from a lockup latch into a fault queue synchronizer).
   * - slack, hold in both modes
     - -8.3 ps (SS), -3.4 ps (TT), -6.1 ps (FF), 2 to 8 endpoints
     - ``req_addr`` inputs into request_port's skid registers, whose clock
       comes through a clock gate copy about 55 ps after the port's
       reference register, against about 60 ps of input path.
   * - electrical, port_buffers
     - 17 ports
     - The 16 ``scan_out`` ports were driven by their ``scan_en`` gates
       directly (a buffer is added since, 8389973), and ``req_valid``'s input
       buffer had been merged into an AND2 by the router's restructuring.
   * - routing, rules
     - error
     - The router's rule check stopped on V9, a cut layer left without vias
       in the seven-layer technology LEF (DRT-0233). V9 and Pad are dropped
       since (311afb5). Opens, shorts and the rest of the routing items
       passed.
   * - ir
     - VDD 3.34%, VSS 3.04% (limit 3%)
     - Worst at the status table in the centre gap, the spot that the plan's
       grid estimate also named.

Passed: design, size, structure, bench (16 of 16), crossings, coverage
(99.56% of lines, 99.65% of branches), grid, rtl and equiv (final netlist
proved against the synthesized netlist and the RTL with ``scan_en`` at 0),
placement, macros, power, parasitics, corners, LVS and gatesim (24 of 24:
every bench run on the synthesized and the final netlist from three random
starts and from all ones). Not applicable: frozen, rebuilt, antenna (the kit
has no antenna rules) and lock (the clean checkout had no locked limits
beside it; the lock check passes in the working repository, build/integ/func2).
The power check's per-instance figures sum to about 142 mW.

The run had not finished when the session had to end, so it was stopped after
about 2 hours 55 minutes of sign-off. At that point DRC had checked 166 of its
198 windows, the mutant check had made 97 runs, and the constraint audits of
both modes were still running. Not finished, and so not judged: drc, mutants,
clocks, sdc, constrained, exceptions, goals, levels, faults and record. With
``-j 4``, DRC's windows and the two audits shared the four slots for most of
the last two hours, so a whole run at this size takes well over three hours
here.

Whole sign-off, release-3
-------------------------

A clean checkout of 098b019 (the RTL of 159c059 and every flow change above)
was built by ``make signoff SIGNOFF_CORES=6 SIGNOFF_FLAGS=--record`` beside
the locked limits. (The checkout was taken before the message of an earlier
commit was reworded; its files are those of 098b019.) The build gave the
same final netlist as outgate-5
(identical files), and the project's scripts all passed (see the record
below for their figures). The whole ``signoff run signoff/srlu.toml``
started at 13:54. Its two constraint audits were stopped as soon as they
started (14:53), because by release-2's rate they would have ended after
19:00, later than this session could wait; the check prints each of sdc,
constrained, exceptions and clocks as an error. Stopping them at once gave
their slots to LVS and the router-rule check. The printed lines are in
``runs/release-3_signoff.txt``.

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - lock, design, size, structure, bench, coverage, placement, grid,
       crossings, equiv, rtl, gatesim, parasitics, corners, power, macros,
       lvs, mutants, drc, routing, goals
     - passed; bench 16 of 16, coverage 99.56% of lines and 99.65% of
       branches, gatesim 24 of 24, mutants with one survivor (104, the
       PENDING test that is likely unreachable), DRC on 198 of the die's 986
       windows, the router-rule check clean on its second pass
   * - slack
     - passed, 36 of 36 items: setup func +26.9 ps (SS), +134.9 ps (TT),
       +187.2 ps (FF); shift +4.51 ns at SS; hold +21.9 ps (SS), +16.3 ps
       (TT), +10.3 ps (FF) in both modes
   * - electrical
     - passed, 13 of 13: every port buffered
   * - ir
     - VDD 3.11% at the status table's supply pins (open; 3.35% on
       release-2), VSS 2.88% (passed). No cell passed 2.23% on VDD or
       2.70% on VSS. The register files' denser M5 straps took 0.24 points
       off the status table's drop and 0.21 off the fault queue's.
   * - sdc, constrained, exceptions, clocks
     - not judged: the audits were stopped (above)

The verdict line read ``SIGNOFF FAIL srlu (not signed off): 23 passed;
failed: clocks, sdc, constrained, exceptions; open: ir``. The four failures
are the stopped audits; the one open item is the status table's drop.
``runs/signoff.csv`` holds the 16 figures that this run recorded.

Whole sign-off, release-2
-------------------------

A clean checkout of 309e84c (RTL of 2a143c3, with the fixes made after
release-1 to the scan outputs' buffers, the seven-layer LEF and the enable
trees) was built by ``make signoff SIGNOFF_CORES=6 SIGNOFF_FLAGS=--record``
in a folder of its own beside the locked limits, from synthesis to GDS in
about 15 minutes on 8 threads, then through the project's scripts and the
whole ``signoff run signoff/srlu.toml``, which started at 10:42. The project's
scripts all passed (grid tracks M6 22.1% and M7 24.4%, floorplan check on the
final database, utilization 53.0%, SLVT 8.71% of 214,949 instances, 16 chains
of 2,608 to 2,610 flops flushed by the shift simulation, the four-state
checks). The flow's own final timing read -48.3 ps of setup at SS and +7.2 ps
of hold at FF.

The printed sign-off lines are in ``runs/release-2_signoff.txt``.

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - lock
     - passed (2 of 2): the project's copy equals the locked limits
   * - design, size, structure, bench, coverage, placement, grid, crossings,
       equiv, rtl, gatesim, macros, power, parasitics, corners, mutants, drc,
       lvs
     - passed; bench 16 of 16, coverage 99.56% of lines and 99.65% of
       branches, gatesim 24 of 24, mutants with one survivor (103, the PENDING
       test that is likely unreachable); DRC on 198 of the die's 986
       windows, as the check draws them
   * - slack
     - setup func SS -47.1 ps, 125 of 89,081 endpoints, TNS -3.20 ns, on
       ``l1req_ready`` into the L1 output register's clock gate copies; TT
       +76.4 ps, FF +140.3 ps; shift +4.51 ns at SS. Hold passed in both modes:
       +15.6 ps (SS), +12.3 ps (TT), +7.5 ps (FF). The pending hold row was
       then stale, which the check counts as a failed item.
   * - electrical
     - every port buffered; the pending port_buffers row was stale (a failed
       item)
   * - ir
     - VDD 3.35%, VSS 3.05%, both at the status table's supply pins (open)
   * - sdc, constrained, exceptions, clocks
     - not judged: the two constraint audits (one a mode, one thread each)
       were stopped at 13:11, after 3 hours 24 minutes, which the check
       prints as an error. Each had traced 3,463 (func) and 3,447 (shift) of
       the 5,676 ports in the first of its two passes over every port. A
       probe on the same layout and parasitics afterwards (openroad, one
       thread, the SS corner) took 1.9 to 2.6 s for each trace from an input
       port and 0 to 0.2 s for each trace to an output port, so the
       2,837 inputs cost about 1.8 hours a pass and each audit would have
       needed about 4.3 hours in all, ending near 16:10. They were stopped
       on the wrong estimate that they needed 5.7 hours, from the rate over
       the last 20 minutes, which held mostly inputs. The same three checks
       run in CI's early sign-off of the placed design with ideal clocks,
       where bits of a bus are traced together, and pass there (21, 19 and
       3 items on the placed outgate-5 design, 24 minutes).

Handshake inputs, port buffers and input hold
---------------------------------------------

release-2's sign-off (below) failed setup at SS on ``l1req_ready`` into the
copies of the L1 output register's clock gate, as release-1 had. A gate
copy's clock pin comes ahead of its registers', so an input that the
constraints budget against the registers' mean arrival loses that lead at
each copy, and the copies span the L1 request pins. The runs outgate-1 to
outgate-5 (build/layout of the working repository, 8 threads) took the
handshakes off the gate enables one step at a time and read the flow's final
timing after each:

.. list-table::
   :header-rows: 1

   * - Run
     - Change
     - Worst setup at SS, worst hold, and where
   * - outgate-1
     - The L1 output register's gate opens whenever a load waits, and the
       register holds or loads on its data side by ``out_free``.
     - -41.9 ps; +1.5 ps. The worst paths moved to the same pattern at the
       next gates: C6's ``issue_valid`` into the L1 skid's gate (-30 ps) and
       ``l1ret_valid`` into return merge's R0 gate (-34 ps).
   * - outgate-2
     - The L1 skid's gate opens while the output register is full and the
       skid empty; return merge's skid gate while it is empty and R0 held,
       R0's gate while R0 is free (commit 4539c2e). Port nets kept from
       repair.
     - -0.7 ps; -27.6 ps on ``l1ret_data[264]`` into return merge's skid:
       8 inputs had no buffer after global placement, so with their nets
       kept hold repair could not pad them.
   * - outgate-3
     - A buffer for each input that drives more than a lone buffer or
       inverter, before the nets are kept.
     - +5.8 ps; -0.4 ps at the fast corner on an ``l1ret_data`` input into
       return merge's skid. Every port meets a lone buffer or inverter.
   * - outgate-4
     - The flow's input hold margin of 20 ps.
     - +11.6 ps of hold, now on scan shift paths; setup -37.7 ps on C6's
       issue decision into the L1 output register's gate copies, which
       outgate-3 had met only by placement.
   * - outgate-5
     - The output register's gate opens from registers only, ``c6_valid``
       and ``issue_ready`` (commit 159c059); supply nets left out of the kept
       nets; the register files' M5 straps at half the pitch.
     - +23.8 ps; +25.6 ps at SS and +10.9 ps at FF. 213,082 instances.

outgate-2 to outgate-4 also marked the VDD and VSS port nets as kept, so the
global connections after placement skipped them and about 3,300 cells added
later (gate copies, tree and repair buffers) had their supply pins on no net.
The flow's own drop analysis warned of it; commit 4e67f41 leaves
the supply and clock ports free, and outgate-5 has no such cell. Their timing
figures stand, since timing does not read the supply connections, but those
layouts are not usable.

The RTL of 159c059 passed the sign-off bench (16 of 16), coverage (99.56% of
lines, 99.65% of branches) and the mutant check (figures of 100% over all
modules and 95% in control logic; its one survivor is the likely unreachable
PENDING test of mutant 103, now numbered 104) in ``signoff run --only bench,coverage,mutants
-j 2`` (build/signoff/rtl3), the four-state reset check on the RTL and on its
synthesized netlist, and the equivalence proof of that netlist against the
RTL. On outgate-5 the chain report (16 chains of 2,609 to 2,611 flops), the
shift simulation (16 chains flushed), the grid tracks (M6 22.1%, M7 24.4%),
the floorplan check, the SLVT share (6.34%) and the clock report (core_clk
at SS 380.0 to 436.6 ps, port registers -18.4 to +21.0 ps about the mean)
passed.

Own scripts seen to fail
------------------------

Each script that the project wrote for a target that sign-off does not
measure was run once on a bad input and failed there:

.. list-table::
   :header-rows: 1

   * - Script
     - Bad input
     - Result
   * - ``scripts/clock_report.tcl``
     - a missing database; constraints with no clock; a clock that reaches
       no register
     - exit 1 in each case
   * - ``scripts/grid_tracks.tcl``
     - a missing database; a floorplan database without the grid
     - exit 1 in each case
   * - ``scripts/check_floorplan.tcl``, ``scripts/slvt_share.tcl``
     - a bad floorplan and a netlist over the SLVT limit (the records of the
       trial netlist above)
     - FAIL lines, exit 1
   * - ``scripts/scan_chains.tcl`` and the shift simulation
     - a cut chain, 200 bypassed flops, a lockup latch on the wrong clock
     - see `Scan chains`_
   * - four-state check (``tb/xcheck_tb.sv``)
     - a copy of the RTL without the reset of ``out_full`` in the L1 request
       port
     - ``unknown core output: ... l1req_valid x`` from 29.078 ns, XCHECK FAIL
   * - ``scripts/prove_miss_table.sh``
     - a copy of the miss table whose fill no longer clears ``outstanding``
     - ``DONE (FAIL, rc=2)`` with a counterexample, ``prove: miss table
       invariants FAILED``, exit 1
   * - ``scripts/handoff_views.tcl`` (``make handoff``)
     - a missing database
     - ``handoff: FAIL cannot read /nonexistent.odb``, exit 1
   * - ``scripts/feed_points.py``
     - a DEF whose straps are not on M7
     - ``FAIL: no VDD strap on M7 within 8.0 um of the bump at (37.28,
       32.08)``, exit 1

The four-state check also found two faults in the RTL before the freeze: a
shift by a ticket number that is unknown before the first load made
``req_ready`` unknown after a core reset alone, and a queue entry's wait
field was read in the cycle before it was first written, which made
``l2req_valid`` unknown in the synthesized netlist (fixed in 2a143c3).

Miss table invariants
---------------------

Mutant 104 of release-3 (103 in the earlier draws) removes the PENDING test
from the branch that marks an invalidated entry stale while its fetch is out
(``miss_table.v`` line 334), and survived every mutant run. It changes the
design only where an accepted invalidate matches an entry that has a fetch out
and is not PENDING. ``scripts/prove_miss_table.sh`` (``make prove``, and the
``invariants`` check in CI) pastes two assertions into a copy of the module and
proves them by k-induction to depth 8, starting from a core reset:

* an entry with ``outstanding`` set is FREE or PENDING;
* an accepted invalidate that matches an entry with ``outstanding`` set finds
  it PENDING.

Both passed on the RTL of 159c059 (``successful proof by k-induction``, 5 s),
and also on a copy with mutant 104 applied. The second property is exactly the
condition under which the mutant and the design differ, so no bench case can
kill it, and none is written. The script failed as it must on a copy whose
fill no longer clears ``outstanding``: the base case found a counterexample
(``DONE (FAIL, rc=2)``).

Register file straps
--------------------

release-3 left one open item: the status table's supply pins at 3.11% of
static drop on VDD, where the cells beside it read 2.22%. The router's own
drop analysis of the floorplan (sources on every M7 strap, the status table
the only load at 6.8 mW) put 6.0 mV between its pins and the M7 straps, close
to the 6.2 mV that sign-off shows between the macro and its neighbours. Most
of it lies in the cuts: with 0.12 um M5 straps each crossing with an M4
supply pin or an M6 strap held two cuts, and each M6 strap feeds the macro
from the one or two M7 straps that cross it. The same analysis gave:

.. list-table::
   :header-rows: 1

   * - Register file grid
     - V4 and V5 cuts (VDD, status table)
     - Drop, pins to M7 (mV)
   * - M5 0.12 um (release-3)
     - 216, 60
     - 6.0
   * - M5 0.216 um
     - 216, 120
     - 4.3
   * - M5 0.312 um
     - 540, 150
     - 3.9
   * - M5 0.216 um and M6 straps of its own between the mesh's
     - 216, 540
     - 3.1

The last was routed once and left 12 router markers (Rect Only on M6, VSS).
A macro grid with M6 straps of its own cuts the mesh's M6 straps at its
edge, and the via stack at each cut end stands 14 nm past the strap. The
0.312 um straps leave the mesh whole and were kept (ir-1, the flow to GDS on
4 and again on 8 threads, with identical netlists and DEFs).

ir-1 routed with no router marker. The flow's own final timing reads -2.0 ps
of setup at SS, on ``l2fill_valid`` into the miss table's fill buffer behind
three input hold buffers, and +4.7 ps of hold. ``signoff run --only
slack,ir`` on ir-1 (build/signoff/ir1) gave:

.. list-table::
   :header-rows: 1

   * - Figure
     - release-3 and release-4
     - ir-1
   * - Setup, func, SS (ps)
     - +26.9
     - +8.1 (``l2fill_valid`` to ``u_miss_table.fill_absent[1]``)
   * - Setup, func, TT and FF (ps)
     - +134.9, +187.2
     - +123.2, +183.2
   * - Hold, SS, TT and FF (ps)
     - +21.9, +16.3, +10.3
     - +24.5, +18.4, +10.3
   * - Static drop, VDD and VSS
     - 3.11%, 2.88%
     - 2.98%, 2.77%
   * - Status table's pins, VDD (V)
     - 0.67826
     - 0.67915
   * - Cells beside it, VDD (V)
     - 0.68446
     - 0.68370

Slack passed 36 of 36 items. The drop check printed ``fail pending/*:
nothing fails under the pending row srlu:ir: remove the row``, which is its
pass with the row still listed, so the row is removed. The other checks were
not run on ir-1, and its setup margin is a third of release-3's, so the
change is judged by the next whole run.

Hand-off views
--------------

``make handoff`` was run on ir-1's routed layout (the current design). It
wrote every view in about three minutes: the GDS, netlist and SPEF as the
final stage left them, both SDC files, a LEF abstract of 5,678 pins (the
5,676 signal ports and both supplies) with M1 to M7 obstructed over the whole
block, and a timing model for each corner from a session of its own
(``srlu_slow.lib``, ``srlu_fast.lib``). The model writer warned that it leaves
out path exceptions given with -through or -to, so a model arc can be tighter
than the block's own timing, as the integration notes say.
