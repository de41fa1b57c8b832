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

Records: `Trial placement`_ and `Park register`_ below.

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
(86.7%, bar 85%) and 18 of 20 in control logic (90%, bar 70%). Six survive, and
each still needs a better test:

.. list-table::
   :header-rows: 1

   * - Mutant
     - Place
     - Why the bench misses it
   * - 4
     - ``replay_queue.v`` line 142, bit 56 of the same-warp older mask stuck at 0
     - No run parks an older load of one warp in entry 56 while a younger one waits.
   * - 5, 98
     - ``residency_bank.v`` line 119, the way a fill takes in bank 2 when the word is already in way 1
     - The replacement choice shows only in later misses, which no run counts.
   * - 9
     - ``return_merge.v`` line 189, the writeback skid's valid stuck at 1 in the load enable
     - The writeback register then loads whenever it is empty, which changes ``wb_data`` only while ``wb_valid`` is low. The interface leaves the data of an idle port unspecified, so a test needs that rule first.
   * - 23
     - ``miss_table.v``, bit 2 of the entry written in the state array inverted
     - Not yet understood; the runs keep more than four entries busy, so the swap of entries 0 to 3 with 4 to 7 should show.
   * - 103
     - ``miss_table.v`` line 311, the PENDING test before marking an entry stale stuck at 1
     - Likely changes nothing reachable: ``outstanding`` is set only by a request from a PENDING entry and cleared by its fill or by a reset, so the test is implied. The sign-off proof did not decide it; no test is written for it yet.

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
