Interface specification
=======================

The sparse-residency load unit (``srlu``) takes a warp's load from the address
stage, decides for each of the 32 lanes whether its 64 KB tile is resident,
sends the load to the L1 once, and writes back the L1's data with a 2-bit
status per lane. It fetches residency-map words from the L2 and reports absent
map pages to the MMU. This page gives what you can see at the ports, and it is
the reference for the testbench and the reference model.

Every interface is valid/ready. All ports are on ``core_clk`` except the MMU
link, which is on ``mmu_clk``. The two clocks are asynchronous to each other.

Handshake
---------

A transfer takes place at a rising edge of the interface's clock at which both
valid and ready are high. The unit keeps each valid that it drives, and the
payload with it, stable from the cycle it rises until the transfer, and it never
waits for ready before raising valid. Its neighbours must do the same on the
inputs. The one exception is a reset, which drops the valids (see `Resets`_).
A ready driven by the unit can rise and fall without a transfer (for example
``req_ready`` falls when no ticket is free), and it never depends on the valid
of the same cycle.

All valids and readies that leave the unit come from registers, and no
combinational path runs from an input port to an output port. Data outputs carry
no meaning while their valid is low, so your testbench must not check them then.
The writeback outputs are the one exception (see `Writeback out`_).

Ports
-----

Clocks, resets and scan
~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 18 6 6 10 60

   * - Port
     - Dir
     - Width
     - Clock
     - Meaning
   * - ``core_clk``
     - in
     - 1
     -
     - Core clock, 937.5 ps
   * - ``core_rst_n``
     - in
     - 1
     - async
     - Core domain reset, active low
   * - ``mmu_clk``
     - in
     - 1
     -
     - MMU link clock, 1,250 ps, asynchronous to ``core_clk``
   * - ``mmu_rst_n``
     - in
     - 1
     - async
     - MMU domain reset, active low
   * - ``scan_en``
     - in
     - 1
     -
     - Scan shift enable. Held low in functional operation.
   * - ``scan_in``
     - in
     - 16
     -
     - Scan chain inputs, bit k heads chain k
   * - ``scan_out``
     - out
     - 16
     -
     - Scan chain outputs, bit k ends chain k. Low while ``scan_en`` is
       low.

Request in
~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 18 6 6 10 60

   * - Port
     - Dir
     - Width
     - Clock
     - Meaning
   * - ``req_valid``
     - in
     - 1
     - core
     - A load is offered
   * - ``req_ready``
     - out
     - 1
     - core
     - The unit can take a load. Low during a reset, while no ticket is free,
       and in the cycle after a load is taken while a replay pass holds the
       load before it out of C1 (never in two cycles running for that reason)
   * - ``req_addr``
     - in
     - 1536
     - core
     - 48-bit virtual address of each lane, lane i at bits 48i+47 to 48i
   * - ``req_mask``
     - in
     - 32
     - core
     - Lane i is active when bit i is set. An empty mask is allowed.
   * - ``req_warp``
     - in
     - 6
     - core
     - Warp ID
   * - ``req_dest``
     - in
     - 16
     - core
     - Destination tag, returned unchanged in ``wb_dest``

Writeback out
~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 18 6 6 10 60

   * - Port
     - Dir
     - Width
     - Clock
     - Meaning
   * - ``wb_valid``
     - out
     - 1
     - core
     - A finished load is offered
   * - ``wb_ready``
     - in
     - 1
     - core
     - The shader core takes it
   * - ``wb_data``
     - out
     - 1024
     - core
     - 32-bit data of each lane, lane i at bits 32i+31 to 32i. Zero unless the
       lane's status is 00.
   * - ``wb_status``
     - out
     - 64
     - core
     - Status code of each lane, lane i at bits 2i+1 to 2i
   * - ``wb_warp``
     - out
     - 6
     - core
     - The load's ``req_warp``
   * - ``wb_dest``
     - out
     - 16
     - core
     - The load's ``req_dest``

While ``wb_valid`` is low, ``wb_data``, ``wb_status``, ``wb_warp`` and
``wb_dest`` keep the values of the last writeback handshake, so that the idle
bus does not toggle. From the start of a reset until the first writeback
handshake after it, they are unspecified.

L1 request out
~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 18 6 6 10 60

   * - Port
     - Dir
     - Width
     - Clock
     - Meaning
   * - ``l1req_valid``
     - out
     - 1
     - core
     - A load is offered to the L1
   * - ``l1req_ready``
     - in
     - 1
     - core
     - The L1 takes it
   * - ``l1req_addr``
     - out
     - 1536
     - core
     - Lane addresses, packed as in ``req_addr``. Equal to the load's
       ``req_addr`` on the lanes in ``l1req_mask``, unspecified elsewhere.
   * - ``l1req_mask``
     - out
     - 32
     - core
     - Lanes to be read, which are the lanes of status 00 and no others.
       Can be empty.
   * - ``l1req_tag``
     - out
     - 29
     - core
     - Tag that the L1 returns unchanged (see `L1 tag`_)

L1 return in
~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 18 6 6 10 60

   * - Port
     - Dir
     - Width
     - Clock
     - Meaning
   * - ``l1ret_valid``
     - in
     - 1
     - core
     - The L1 returns a load
   * - ``l1ret_ready``
     - out
     - 1
     - core
     - The unit takes it. Low during a reset, and while the return path is
       full because ``wb_ready`` is low
   * - ``l1ret_data``
     - in
     - 1024
     - core
     - Lane data, packed as in ``wb_data``. Ignored on lanes outside the mask.
   * - ``l1ret_mask``
     - in
     - 32
     - core
     - Must equal the request's ``l1req_mask``
   * - ``l1ret_tag``
     - in
     - 29
     - core
     - Must equal the request's ``l1req_tag``

L2 map port
~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 18 6 6 10 60

   * - Port
     - Dir
     - Width
     - Clock
     - Meaning
   * - ``l2req_valid``
     - out
     - 1
     - core
     - A map word fetch is offered
   * - ``l2req_ready``
     - in
     - 1
     - core
     - The L2 takes it
   * - ``l2req_addr``
     - out
     - 40
     - core
     - Byte address of the map word (see `Map word fetch`_)
   * - ``l2req_id``
     - out
     - 4
     - core
     - Request ID, bit 3 the core generation bit, bits 2 to 0 the miss table
       entry
   * - ``l2fill_valid``
     - in
     - 1
     - core
     - The L2 answers a fetch
   * - ``l2fill_ready``
     - out
     - 1
     - core
     - The unit takes the answer. Low during a reset, and while two fills wait
       behind a bank update that is still pending
   * - ``l2fill_data``
     - in
     - 64
     - core
     - The map word, bit t set when tile t is resident. Ignored when
       ``l2fill_absent`` is set.
   * - ``l2fill_id``
     - in
     - 4
     - core
     - Must equal the ``l2req_id`` of the fetch it answers
   * - ``l2fill_absent``
     - in
     - 1
     - core
     - The page that holds the map word is not present

MMU link
~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 18 6 6 10 60

   * - Port
     - Dir
     - Width
     - Clock
     - Meaning
   * - ``mmu_tx_valid``
     - out
     - 1
     - mmu
     - A packet to the MMU is offered
   * - ``mmu_tx_ready``
     - in
     - 1
     - mmu
     - The MMU takes it
   * - ``mmu_tx_data``
     - out
     - 64
     - mmu
     - Packet (see `MMU link packets`_)
   * - ``mmu_rx_valid``
     - in
     - 1
     - mmu
     - The MMU offers a packet
   * - ``mmu_rx_ready``
     - out
     - 1
     - mmu
     - The unit takes it. Low during a reset, and while the inbound queue is
       full
   * - ``mmu_rx_data``
     - in
     - 64
     - mmu
     - Packet

Field layouts
-------------

Lane address
~~~~~~~~~~~~

One residency-map word covers 64 tiles of 64 KB, one bit a tile. A lane address
A[47:0] splits as follows.

.. list-table::
   :header-rows: 1
   :widths: 25 20 55

   * - Field
     - Bits
     - Use
   * - Word index W
     - A[47:22]
     - Names the map word (26 bits)
   * - Tile bit
     - A[21:16]
     - Bit of the map word that covers the lane's tile
   * - Bank
     - A[23:22] (W[1:0])
     - Residency cache bank
   * - Set
     - A[31:24] (W[9:2])
     - Set within the bank
   * - Cache tag
     - A[47:32] (W[25:10])
     - Compared with the bank's tag SRAM

A[15:0] does not affect the residency decision.

L1 tag
~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 25 20 55

   * - Field
     - Bits
     - Meaning
   * - Generation
     - [28]
     - The core generation bit (see `Generations`_)
   * - Ticket
     - [27:22]
     - The load's ticket, a row of the status table
   * - Warp
     - [21:16]
     - The load's ``req_warp``
   * - Destination
     - [15:0]
     - The load's ``req_dest``

The L1 must treat the tag as opaque. Your testbench must not predict the ticket
that a load gets.

Status codes
~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 10 20 70

   * - Code
     - Name
     - Lane data in ``wb_data``
   * - 00
     - resident
     - The L1's data for the lane
   * - 01
     - nonresident
     - Zero. The tile bit is clear.
   * - 10
     - fault
     - Zero. The map page could not be made present.
   * - 11
     - inactive
     - Zero. The lane's ``req_mask`` bit is clear.

A lane of status 00 whose ``l1ret_mask`` bit is clear is also written back as
zero, although the L1 must not return such a mask.

MMU link packets
----------------

A packet is 64 bits with the opcode in bits 63 to 60. Bits not listed are
zero in packets that the unit sends and are ignored in packets that it receives.

.. list-table::
   :header-rows: 1
   :widths: 8 16 10 66

   * - Opcode
     - Packet
     - Direction
     - Fields
   * - 1
     - ``SET_BASE``
     - to unit
     - [39:0] map base, the byte address in the L2 of map word 0
   * - 2
     - ``SET_ENABLE``
     - to unit
     - [0] map enable
   * - 3
     - ``INVAL_WORD``
     - to unit
     - [25:0] word index W
   * - 4
     - ``INVAL_ALL``
     - to unit
     - No fields
   * - 5
     - ``FAULT_REPLY``
     - to unit
     - [58:56] miss table entry, [55:48] link generation, [0] 1 for error and
       0 for retry
   * - 8
     - ``FAULT_RECORD``
     - to MMU
     - [58:56] miss table entry, [55:48] link generation, [25:0] word index W

Bit 59 carries nothing in either packet. The link generation is given under
`Generations`_.

The unit accepts packets with any other opcode and drops them. It takes the
packets that it receives in the order in which they arrive.

Registers
---------

The unit has two programmer-visible registers, and no bus reaches them. They
are written only by packets on the MMU link.

.. list-table::
   :header-rows: 1
   :widths: 16 8 8 18 50

   * - Register
     - Width
     - Reset
     - Written by
     - Effect
   * - Map base
     - 40
     - 0
     - ``SET_BASE``
     - Byte address in the L2 of map word 0
   * - Map enable
     - 1
     - 0
     - ``SET_ENABLE``
     - When 0, all active lanes resolve as resident (00) without a lookup
       and without L2 traffic

Both registers are reset by the core reset. After a core reset alone the MMU
must send them again. An MMU reset alone keeps their values but discards the
packets still queued inside the unit (see `MMU reset alone`_). ``SET_BASE``
does not invalidate cached map words, so the MMU must follow a change of base
with ``INVAL_ALL``.

A packet's effect is visible to all loads whose request handshake comes 64
``core_clk`` cycles or more after the packet's ``mmu_rx`` handshake. The order
between a packet and loads accepted earlier is free. Each lane of such a load
resolves either as it would before the packet or as it would after it.

Normal operation
----------------

Resolving lanes
~~~~~~~~~~~~~~~

With the map enabled, each active lane resolves from bit A[21:16] of map word
W: 00 when the bit is set and 01 when it is clear. A lane whose map page is
absent, and whose ``FAULT_REPLY`` is error, resolves as 10. Inactive lanes
resolve as 11 whatever the map holds. With the map disabled, active lanes
resolve as 00.

Every accepted load goes to the L1 exactly once, even when no lane is
resident, so that its writeback keeps the warp's order. ``l1req_mask`` holds
the lanes of status 00 and no others. The writeback carries the status of all
32 lanes, the L1's data on lanes of status 00 and zero on all other lanes, and the
load's warp and destination.

Order
~~~~~

Loads of one warp leave on ``l1req`` and on ``wb`` in the order of their
request handshakes. The order between loads of different warps is free on both
ports, and a load that misses can be passed by younger loads of other warps.

Map word fetch
~~~~~~~~~~~~~~

The unit caches 2,048 map words. A word that it does not hold takes one of
eight miss table entries, and the entry sends one fetch to the L2 at

  ``l2req_addr`` = (map base + 8 W) mod 2\ :sup:`40`

with ``l2req_id`` = {core generation bit, entry}. All lanes of all loads that
need the word while the entry is in use wait on the same entry. At most one
fetch is outstanding for each miss table entry, whatever the generation, and
for each word within one generation, so the L2 never holds two fetches with the
same ``l2req_id`` bits 2 to 0 and can return fills in any order. When the fill
arrives the word is installed in the cache and the waiting lanes are replayed.
A load holds each entry that it waits on until one of its passes has taken the
entry's word or error for its lanes at C3. A pass in which those lanes get no
lookup slot, or which looked the word up before the entry was filled or turned
to error, leaves the load waiting on the entry, and the load replays at once.
The entry is freed once it is filled or in error and no load holds it.

The miss table sends at most one fetch every two cycles, and ``l2req_valid``
is low for at least one cycle after each handshake. Fills and invalidates reach
the banks in the order in which the miss table accepted them.

When the miss table is full, a lane that needs a new entry stays unresolved.
If its load waits on no other entry, it makes its next lookup pass once an
entry is free. A load that waits on entries makes its next pass once all of
them have been filled or have failed. In that pass the banks whose words found
the table full get no slot, so that the words that the load waits on are
looked up. This changes only the latency.

Absent map pages
~~~~~~~~~~~~~~~~

A fill with ``l2fill_absent`` set sends a ``FAULT_RECORD`` for its entry to the
MMU, and the lanes that wait on the entry go on waiting. A ``FAULT_REPLY`` of
retry makes the entry fetch the word again. A reply of error makes each lane
that waits on the entry, or that looks the word up while the entry is held,
resolve as 10. A reply is accepted and dropped when its link generation is not
the current one or its entry is not waiting for a reply. An entry waits for a
reply from the time the miss table has handed its record to the link side
until the reply arrives or an MMU reset turns it to error.

Invalidates
~~~~~~~~~~~

``INVAL_WORD`` drops the word from the residency cache. If a miss table entry
holds the word, the outcome depends on what the entry is doing when the miss
table accepts the invalidate. The entry always keeps its waiting lanes, and it
never has more than one fetch outstanding. A fetch counts as outstanding from
the first cycle in which it is offered on the port (``l2req_valid`` high),
because an offered fetch is withdrawn only by a reset (see Resets).

.. list-table::
   :header-rows: 1
   :widths: 34 66

   * - Entry
     - Outcome of the invalidate
   * - Fetch not yet offered
     - No change. The fetch that is offered later reads the map as it is
       then.
   * - Fetch outstanding
     - The entry is marked stale. Its fill, absent or not, is accepted and
       dropped when it arrives, and only then is a new fetch sent with the same
       ``l2req_id``. The waiting lanes resolve from the new fill.
   * - Filled
     - The entry goes back to fetching and sends a new fetch. The waiting
       lanes resolve from the new fill.
   * - Page absent, record not yet handed to the link
     - The record is cancelled and never sent. The entry sends a new fetch.
   * - Page absent, record handed to the link, queued or sent
     - The entry is marked stale. The ``FAULT_REPLY``, when it comes, is
       accepted and dropped whatever it says, and the entry then sends a new
       fetch. An MMU reset before the reply still turns the entry to error.
   * - Error
     - No change. Its lanes resolve as 10.

A second invalidate of a stale entry changes nothing more, so any number of
invalidates before the stale fill or reply arrives give one new fetch.
``INVAL_ALL`` clears every valid bit of the four banks in one cycle and treats
each miss table entry as ``INVAL_WORD`` of its own word would.

Latency and throughput
----------------------

A latency is the number of ``core_clk`` rising edges from the first handshake
to the second, so a handshake at edge n followed by one at edge n + 8 is
8 cycles.

.. list-table::
   :header-rows: 1
   :widths: 28 54 18

   * - Figure
     - Measured from, to, and when
     - Limit
   * - ``hit_latency_cycles``
     - Request handshake to L1 request handshake, on loads whose lanes all
       resolve in one pass, with ``l1req_ready`` held high
     - at most 8
   * - ``return_latency_cycles``
     - L1 return handshake to writeback handshake, with ``wb_ready`` held high
       from the L1 return handshake to the writeback handshake
     - at most 4
   * - ``hit_warps_per_cycle``
     - Request handshakes per cycle, sustained, under the condition below
     - at least 1
   * - ``return_gbps``
     - 128 bytes per writeback handshake, sustained, at the core period
     - at least 136

A load resolves in one pass when its active lanes touch at most
``LOOKUP_SLOTS`` distinct map words (2 in this design), each in a different
bank, all held in the cache, and no fill or invalidate uses those banks at the
time. The sustained figures also need the L1 to answer within 52 cycles and
``wb_ready`` and ``l1req_ready`` to stay high. A load whose lanes touch two
words in one bank, or more than ``LOOKUP_SLOTS`` words, is not a hit. It is
correct, but it parks and replays its uncovered lanes.

Requests that meet
------------------

This table gives the outcome wherever two requests can meet on one address or
resource. Where the order is free, your testbench must accept either outcome.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Case
     - Outcome
   * - Two lanes of one load on one map word
     - The word is looked up once in one slot and fetched at most once. Both
       lanes take their status from the same word.
   * - Two loads on one map word that misses
     - One miss table entry and one L2 fetch serve both. Neither load's status
       depends on which arrived first.
   * - A fill and a lookup on one bank
     - The fill takes the bank for two cycles (read the set, write it back
       with one way replaced). Lookups in that bank get no slot then and are
       replayed. The status is the same either way.
   * - An invalidate and a lookup on one bank
     - An ``INVAL_WORD`` takes the bank for two cycles on its tag SRAM, and
       lookups in that bank are replayed as for a fill. The order is free for
       loads accepted less than 64 cycles after the packet's handshake (see
       `Registers`_). Later loads do not see the old word.
   * - An invalidate and a miss table entry of the word
     - As given under `Invalidates`_ for what the entry is doing. The fill or
       reply that the entry still waits for is dropped, and the lanes resolve
       from a fetch sent after the invalidate.
   * - An invalidate and a fill of one word
     - They reach the bank in the order in which the miss table accepted
       them. The fill of a fetch sent before the invalidate is dropped, and
       the fill of the fetch sent after it is installed.
   * - Two invalidates of one word in a row
     - One new fetch, sent after the fill or reply that was outstanding at
       the first invalidate.
   * - More missing words than free miss table entries
     - Lanes that find the table full wait until an entry is free, and then
       look their words up again. Only the latency changes.
   * - ``SET_ENABLE`` and loads in flight
     - Free per lane for loads accepted less than 64 cycles after the packet's
       handshake.
   * - ``SET_BASE`` and fetches
     - A fetch already sent keeps its address. The ``INVAL_ALL`` that must
       follow the change makes those words be fetched again from the new
       base. Loads accepted less than 64 cycles after the handshake of the
       ``INVAL_ALL`` can resolve from either base.
   * - A replay pass and a new load at C1
     - The replay goes first, but a load waits at most one cycle. After a
       cycle in which a load waited, or while one is held in the skid
       register, the next replay waits a cycle instead. Only the latency of
       replays changes.
   * - A park write and a replay read on the address SRAMs
     - The park write goes first and the replay waits one cycle. Only the
       latency changes.
   * - Ticket reuse
     - A ticket is freed at the writeback handshake and can go to a load
       accepted two cycles after it. The old load's L1 return has already
       arrived, and the two cannot be confused.
   * - A core reset alone and an L1 request that the L1 still holds
     - The ticket stays busy across the reset and any further resets. The
       return is accepted and dropped, with no writeback, and only then is the
       ticket free. A new load never gets a ticket whose return is still
       owed.
   * - A core reset alone and a fetch that the L2 still holds
     - The entry is emptied but not given to a new word until the fill has
       arrived. The fill is accepted and dropped, whatever its generation
       bit.
   * - A reset and a fault record that the MMU still holds
     - The link generation has moved on, so the reply to the record is
       accepted and dropped.
   * - An MMU reset alone and an invalidate still in the inbound queue
     - The invalidate is lost, and the unit performs an invalidate-all in its
       place (see `MMU reset alone`_).
   * - Two loads of one warp
     - The younger load never reaches the L1 or the writeback port before the
       older one, even when the younger resolves first.
   * - Loads of different warps
     - Free order on ``l1req`` and ``wb``.
   * - Two fills, or two replies, for different entries
     - Free order. Each is matched by its ID or entry.

Conditions on the neighbours
----------------------------

The unit is correct only when its neighbours keep to these rules. The
testbench's models must keep to them too.

.. list-table::
   :header-rows: 1
   :widths: 18 82

   * - Neighbour
     - Rule
   * - L1
     - Accepts a request whose mask is empty, and returns it.
   * - L1
     - Returns each request exactly once, with ``l1ret_mask`` and ``l1ret_tag``
       equal to the request's, also when resets of the unit come in between.
   * - L1
     - Returns the requests of one warp (tag bits 21 to 16) in the order in
       which it accepted them. Requests of different warps can return in any
       order.
   * - L1
     - For full bandwidth, makes the return handshake within 52 cycles of the
       request handshake. A slower L1 lowers throughput, not correctness.
       The plan derives the bound from the 64 tickets.
   * - L2
     - Answers each fetch with exactly one fill that carries the fetch's
       ``l2req_id``, also when resets of the unit come in between. Fills can
       return in any order.
   * - MMU
     - Answers each ``FAULT_RECORD`` with one ``FAULT_REPLY`` that carries the
       record's entry and link generation unchanged. An MMU domain reset may
       drop the records that the MMU holds. A record is answered, or dropped,
       before 255 further resets of either domain have begun.
   * - MMU
     - After an MMU domain reset, sends again each ``SET_BASE`` and
       ``SET_ENABLE`` whose ``mmu_rx`` handshake came less than 64
       ``core_clk`` cycles before ``mmu_rst_n`` fell, or while it was low,
       because the reset may have discarded it. Follows each ``SET_BASE``
       that it sends again with ``INVAL_ALL``, because the words fetched
       between the reset's invalidate-all and the new ``SET_BASE`` come from
       the old base.
   * - Clocks
     - Both clocks run at all times outside the shift mode.
   * - Resets
     - Power-on asserts both resets together. A reset is held low for at least
       8 cycles of each clock. A reset pin, once high, stays high for at least
       8 cycles of each clock before it falls again.
   * - Resets
     - Both resets are low together only when no neighbour has a response
       outstanding to the unit, as at power-on.
   * - Scan
     - ``scan_en`` is held low outside the shift mode.

Resets
------

Each reset is synchronized in its own domain and also reaches the other
domain. A port counts as being in reset while either domain is in reset. In
that state all readies and valids that the unit drives are low, so no port
accepts or offers a transfer while the logic behind it is in reset.

Entering and leaving reset
~~~~~~~~~~~~~~~~~~~~~~~~~~

The outputs follow a reset pin after a short delay, because the reset is
synchronized first.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Event
     - Rule
   * - Either reset pin falls
     - From the seventh rising edge of each port's clock after the pin falls,
       every valid and ready that the unit drives is low, and known even when
       the simulation started from unknown state. A transfer at one of the
       first six edges is either not made or has the outcome of a transfer
       made just before the reset.
   * - Both pins high again
     - The reset holds ``mmu_rx_ready`` and the core domain's readies low
       until both domains are out of reset, at most 100 ``core_clk`` cycles
       after both pins are high. From then on each ready is low only for the
       conditions that the port tables give it. The first transfer on each
       port after that is handled normally.

Power-on
~~~~~~~~

Power-on asserts both resets. Whenever both reset pins are low at the same
rising edge of ``core_clk``, the unit is set as at power-on. The core
generation bit and the link generation are cleared, every ticket is free, no
miss table entry is held for a fill, and the miss table, the cache, both
two-clock queues and the registers are empty or at their reset values. The
cache's valid bits are flip-flops cleared by the reset, so no lookup can hit on
what the tag and data SRAMs held before, and every word is fetched before its
first use. A response still owed from before such a reset could be taken for a
new one, which is why both resets may be low together only when no response is
outstanding.

Core reset alone
~~~~~~~~~~~~~~~~

A core reset with ``mmu_rst_n`` held high has this outcome:

- Loads accepted before it are lost and are not written back.
- Every ticket becomes free except those whose L1 request has been handed over
  (``l1req`` handshake) and whose return has not yet been taken. Those stay
  busy across this and any further resets. When the return of such a ticket
  arrives it is accepted and dropped, without a writeback, and the ticket can
  go to a load accepted three cycles after the return handshake, or later
  while ``wb_ready`` is low and the return path is full. ``req_ready``
  therefore stays low after the reset while every ticket is still owed by the
  L1. Under the conditions on the neighbours, every return that carries the
  old generation bit belongs to such a ticket.
- The miss table and the residency cache are emptied, map base and map
  enable return to 0, and an invalidate not yet completed is dropped. An
  entry whose fetch has been handed over (``l2req`` handshake) and not yet
  answered is not given to a new word until its fill has arrived. That fill is
  accepted and dropped, and the entry is free from then on. A fetch that was
  offered but not handed over is withdrawn by the reset.
- Fault records not yet sent and packets received but not yet taken are
  discarded, because both two-clock queues are emptied.
- The core generation bit toggles and the link generation advances by one.
  L1 returns and fills that carry the old generation bit are accepted and
  dropped, and so is every ``FAULT_REPLY`` to a record sent before the reset.

A response to a request made before a core reset alone can therefore arrive at
any time after it, also after further resets, and it is never taken for a
response to a newer request.

MMU reset alone
~~~~~~~~~~~~~~~

An MMU reset with ``core_rst_n`` held high has this outcome:

- Fault records not yet sent and packets still in the inbound queue are
  discarded. This includes ``SET_BASE`` and ``SET_ENABLE``, so map base and
  map enable keep the value they had, and the MMU must send such packets again
  (see `Conditions on the neighbours`_). A packet that the core has already
  taken keeps its effect, and an invalidate that was waiting for the miss
  table is carried out as part of the invalidate-all below.
- The core performs an invalidate-all as soon as it sees the MMU domain enter
  reset, with the same outcome as an ``INVAL_ALL`` packet. This is done because
  an ``INVAL_WORD`` or ``INVAL_ALL`` that the unit had accepted on ``mmu_rx``
  may still have been in the inbound queue and lost with it, and the unit
  cannot tell which words it named. Every cached word is then fetched again on
  its next use, which changes only the latency.
- Each miss table entry of an absent page goes to error, whether its fault
  record was sent or not and also when an invalidate has marked it stale, and
  its lanes resolve as 10. Until the
  entry is released, a lane of a later load that looks up its word also
  resolves as 10, as after an error reply. A lane of a load accepted after the
  reset can therefore resolve either as 10 or from the map word, and your
  testbench must accept both.
- The link generation advances by one, so a reply to a record sent before the
  reset is accepted and dropped. The core generation bit does not change.
- All ports pause while the MMU domain is in reset. No load is lost, and
  each load accepted before the reset is written back once. A
  writeback that was offered when the reset came is offered again after it.

Generations
~~~~~~~~~~~

Two counters in the core domain tell responses to requests made before a reset
from responses to newer ones.

.. list-table::
   :header-rows: 1
   :widths: 18 8 26 48

   * - Counter
     - Bits
     - Carried in
     - Changes
   * - Core generation bit
     - 1
     - ``l1req_tag`` bit 28, ``l2req_id`` bit 3
     - Cleared at power-on. Toggles at each core reset alone.
   * - Link generation
     - 8
     - ``FAULT_RECORD`` and ``FAULT_REPLY`` bits 55 to 48
     - Cleared at power-on. Advances by one, modulo 256, at each core reset
       alone and at each MMU reset alone.

Each counter changes once per reset, when the reset is seen in the core
domain. One bit cannot tell apart two core resets, so the L1 and the L2 are
covered by the held tickets and entries above, and the bit is a second check.
The link generation repeats only after 256 resets, which the MMU's condition
under `Conditions on the neighbours`_ rules out for a record still unanswered.

Scan
----

In the shift mode the tester drives ``core_clk`` and ``mmu_clk`` together at
10 ns, holds ``scan_en`` high and both resets high. There are 16 chains from
``scan_in[k]`` to ``scan_out[k]``. Chain lengths are set by scan insertion and
are given in the plan.
