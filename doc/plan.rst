Pujili-DIR specification
========================

Pujili-DIR is one slice (``dir_slice``) of the inclusive last-level-cache directory of a 32-core server processor.
The chip has 32 slices over 16 MB of LLC, so a slice tracks 512 KB, which is 8,192 lines of 64 B in 512 sets of 16 ways.
For each line the slice keeps the tag, the MESI state and a 32-bit core-valid vector.
The line data is held by the data bank next to the slice, and the slice tells the data bank which set and way to use with a 24-bit command.

We close the slice flat in ASAP7 at 900 MHz at the SS corner (0.63 V, 100 C), with 18 SRAM macros and about 72,000 placed cells (see Budgets, Cell count).
A second revision (``dir_slice_eco``) changes only I/O timing and the data-bank pin edge, and is made by an ECO on the routed database.

Messages, credits, states, lookup outcomes, ordering rules, registers and resets as seen at the ports are defined in the interface specification.

Addressing and storage
----------------------

The physical address is 44 bits and the line address is PA[43:6].
The set index is PA[14:6].
Its lowest bit, PA[6], selects one of two banks, so each bank holds 256 sets and is addressed by row PA[14:7].
The tag is PA[43:15] (29 bits).
The mesh picks the slice by a hash, which is not visible here.

A way word is 32 bits and holds the tag, two state bits and even parity, as laid out in the interface specification, section Directory state.
Each way also has a 32-bit core-valid word.

.. list-table:: Macros per bank
   :header-rows: 1

   * - macro
     - count
     - word
     - contents
   * - ``fakeram_256x128`` (tag)
     - 4
     - 4 ways x 32 bits
     - ways 4k to 4k+3 of one set per row
   * - ``fakeram_256x128`` (core-valid)
     - 4
     - 4 ways x 32 bits
     - core-valid words of the same ways
   * - ``fakeregfile_128x64`` (LRU)
     - 1
     - 2 sets x 32 bits
     - 15-bit tree LRU per set, written with the mask of its half

The two banks use 18 macros.
Each macro is instantiated through a wrapper (``dir_sram_256x128``, ``dir_rf_128x64``).
The 256x128 macro has no write mask, so a write stores the whole 128-bit word, rebuilt from the word that the same pass read.

Units
-----

.. list-table::
   :header-rows: 1
   :widths: 22 18 60

   * - unit
     - module
     - function
   * - request ingress
     - ``dir_req_in``
     - 72-bit credited request link, 16-entry ingress buffer, 16-entry park store for waiting requests, credit return
   * - arbiter
     - ``dir_arb``
     - per bank and per cycle, picks the oldest eligible request, the bank's reservation holder first
   * - bank pipeline (2)
     - ``dir_bank``
     - read, 16-way compare, hit and victim decision, write, message build
   * - way-group compare (4 per bank)
     - ``dir_way_group``
     - compare of four ways and selection of their core-valid word, placed in a macro channel
   * - tree LRU
     - ``dir_plru``
     - victim choice preferring invalid ways and skipping locked ways, update on each hit or allocation
   * - in-flight tracker
     - ``dir_tracker``
     - ``TRK_ENTRIES`` entries for fills, writebacks and invalidations, the CAM and way locks of both banks, and the messages sent after a pass
   * - response out
     - ``dir_rsp_out``
     - 40-bit credited response link, with queues for each bank's pass responses, held WB_ACKs and entry answers
   * - invalidate and ack
     - ``dir_inv``
     - 80-bit multicast invalidate out, 12-bit acks in
   * - memory side
     - ``dir_mem``
     - 56-bit requests for fills and writebacks, 16-bit completions
   * - data-bank command
     - ``dir_dbk_out``
     - 24-bit command (operation, bank, row, way, core)
   * - registers
     - ``dir_csr``
     - AXI4-Lite slave on ``clk_ctrl``, with counters and error capture kept in the core domain
   * - clocks and resets
     - ``dir_clk_rst``
     - divided clock, reset synchronizers, wrappers ``dir_clock_gate`` and ``dir_sync``

``TRK_ENTRIES`` may be set from 24 to 40 and was planned at 32.
It was fixed after the first synthesis at 24, the bottom of the range, because the requirements' estimate of 50,000 placed cells lies below every allowed size (the first synthesis record in ``runs/`` gives the counts).

Bank pipeline
-------------

Each bank has four stages of one cycle each.

A (arbitrate)
  The arbiter loads the bank's pass register.
  When the ingress buffer is empty it takes the request straight from the input register.
  A new request whose bank is busy goes from the input register to the bank's staging register at once, unless an older request is staged in that cycle, so it enters A as soon as the bank is free.

R (read)
  The pass register drives the row address of the bank's eight 256x128 macros, and the LRU word is read in the same cycle.
  The tracker CAM compares the pass's line against the line and the victim line of each valid entry, and its set against the locked ways.
  The match and the 16-bit lock mask are registered with the pass.

L (lookup and decide)
  The tag and core-valid words arrive about 240 ps after the clock edge.
  Each way group compares its four ways in its channel and selects the matching core-valid word.
  The bank then decides hit or miss and chooses the victim from the LRU tree, the lock mask and the invalid ways.
  The eight read words, the decision and a free tracker entry chosen in the previous cycle are registered next to the logic that uses them.

W (write and emit)
  A pass that writes drives the tag and core-valid macros of one way group and the LRU write port with its half mask.
  The tracker entry and its clock-gate enable are written from W's registers.
  The pass places its response, invalidate, memory and data-bank messages into their egress queues, or directly into the output register when the queue is empty and a credit is held.

Two holds keep the pipeline correct.

* A write in W uses the R slot of its bank in that cycle, so the pass in R holds for one cycle.
* A pass in R whose set equals the set of the pass in L holds until that pass has written.
  This compares two registered 8-bit rows and is the check against the pass one cycle ahead.

With these holds no pass reads a row that an older pass is about to change, passes to one set stay in order, and the CAM in R sees all entries allocated by older passes of the same set.
There is no replay.
A bank reads in each cycle while no pass writes, and in alternate cycles while all passes write.

Room in the egress is claimed in two steps.
A reserves one response slot and one data-bank command slot for the pass.
L checks room for a memory request or an invalidate, and for a writeback that writes its line also a place in the WB_ACK queue, and a pass without that room waits like a conflict.
W therefore never stalls, and hits are still answered while the memory side is full.

The response link has four queues in front of its pin register: one of 8 for the responses of each bank's passes, one of 4 for WB_ACKs that wait for their ``WR_CORE``, and one of 8 for the answers of tracker entries.
A pass response carries the cycle in which its request reached the input register, modulo 16, and of the two banks' responses the older goes first, so a hit that waited in the staging register or was held in R behind writing passes is not passed by a younger hit of the other bank.
A WB_ACK waits until its ``WR_CORE`` loads the data-bank pins and can load the response pins in the same cycle.
It waits in its own queue, so the later responses of its bank do not wait for the data-bank link.
Each entry of that queue counts the responses of its bank that were queued ahead of it, and leaves only once they have gone.
Once released it competes by age with the banks' responses, unless its request reached the input register six or more cycles before, which means it can no longer be answered within 7 cycles.
Such a late WB_ACK moves to a register of its own and goes after the pass responses, so the WB_ACKs behind it in the queue keep their time.
The register holds one: a second late WB_ACK stays at the head of the queue, and those behind it wait, until the register is free.
Stamps are compared modulo 16, and of two stamps the one that the other does not precede by fewer than 8 cycles counts as the later, so the age order holds while two requests arrived less than 8 cycles apart.
A bank response or WB_ACK to the set of a WB_ACK in the queue or the register waits behind it once the older responses of that bank have gone, when every such response is younger, so requests to one line are answered in arrival order.
A writeback that writes passes L only while the WB_ACK queue has a place for it after the WB_ACKs already queued, those of both W stages and, in bank 1, one that bank 0's L may add in the same cycle, so a held WB_ACK always finds a place and the banks' queues hold no response that waits for the data bank.
A writeback without that place waits and wakes once the count allows it again.
An entry answer waits until the last data-bank command of its entry is at the pins.
In the cycle in which it becomes the head of the answer queue, it notes the responses queued ahead of it: those of its bank's queue, the WB_ACKs in the WB_ACK queue and a WB_ACK in the late register.
It waits until those of its bank's queue have gone and until those of the WB_ACKs that are to its set have gone, since an older response to its line must leave first, but responses queued after that cycle do not hold it.
It leaves when no pass response and no WB_ACK can.
A late WB_ACK that has been passed over in 15 cycles in which it could have left goes before the pass responses.
An entry answer that has been passed over in 15 such cycles goes first once its bank's queue is empty, or in a cycle that follows one in which the slice held no response credit, and one passed over in 63 such cycles goes first in any cycle.
So an entry answer waits for the responses it noted, at most the 8 of its bank and 5 WB_ACKs, for the responses of the other bank and the WB_ACKs that go before them in the link's own order, and then for at most 63 cycles in which it could have left, or 15 when the link is short of credits, which bounds the time until its entry retires.
So the hits' responses keep the latency of their passes while fill grants wait for their data-bank commands.
A bank starts a pass in A only while its queue has room for its passes already past A and one more, and the tracker chooses an answer only while the answer queue has room for it.

Tracker entries and the last egress slots are decided in L but taken in W, so the checks count every write that can still come.

* The tracker offers each bank a free entry a cycle ahead, the lowest to bank 0 and the highest to bank 1.
  An entry offered to a busy L stage is withheld in the next cycle, whether or not its pass takes it, and an entry that W is writing is never offered.
  When only one entry is free it is offered to one bank only, the one whose pass reaches L next, else by turns.
* A pass in L needs at most 2 of the 8 memory queue slots in use, because up to five other writes (both W stages now, the other bank's W and the tracker in the next cycle, and the tracker now) can come before its own.
  The tracker's own writes keep to 5 slots in use.
* A pass in L needs an empty invalidate queue (4 slots), because both W stages of this cycle and of the next can write it.

Tracker and flows
-----------------

Each request makes one pass, misses included.
The work that follows a pass is done by its tracker entry, which sends the later messages without another pass.
An entry holds its line, its victim line, the locked way (bank, row, way), the requester and transaction, and the mask of cores that still have to ack.
The states written and the messages sent are listed in the interface specification, sections Lookup outcomes and Fill and cast-out.

Read hit
  The response and the ``RD_CORE`` command leave from W.
  The pass writes the new core-valid word and updates the LRU.

Read hit on a line held exclusive by another core
  The pass writes the final state, allocates an entry and sends the owner a ``DOWNGRADE``.
  A dirty ack makes the entry send ``WR_CORE`` for the owner's data first.
  The requester is answered after the ack.

Ownership or upgrade with other holders
  The pass writes the final state, allocates an entry and sends one multicast ``INV`` to the other holders.
  The entry answers when every core in its mask has acked.

Miss
  The pass installs the new line in the victim way and allocates an entry, which locks the way and sends the fill ``READ``.
  If the victim has core-valid bits set, the pass also sends one ``INV`` to those cores (back-invalidation).
  Each dirty ack sends ``WR_CORE`` for that core.
  The writeback of a dirty victim (``RD_MEM`` and the memory ``WRITE``) waits for every ack, and the fill's ``FILL`` command waits for that read.
  The grant goes out with the ``FILL`` after the fill completes.

Core writeback and clean eviction
  The pass updates the state and the core-valid word, and sends ``WR_CORE`` for a dirty line.
  A writeback or eviction that meets the line or the victim line of an entry waits for the entry like any other request.
  The core acks the entry's invalidate dirty from its writeback buffer, so the data reaches the data bank before the entry's ``RD_MEM`` without a merge.

Stray ack or completion
  An ack from a core that is not in the entry's mask, or a completion for an entry that does not wait for one, is dropped, logged and counted.

Acks and completions are taken from separate buffers and do not wait behind requests.
All links into the slice are credited, so the slice's queues cannot deadlock.

Park store and wake-up
----------------------

A request waits when the CAM matches the line or victim line of an entry, when an older request to its line has not completed, when all 16 ways of its set are locked, when a set reservation holds it back, when no tracker entry is free, or when L finds no egress room.
A waiting request moves from the ingress buffer to the park store (16 entries) and returns its ingress credit, so waiting requests cannot use up the request credits.
While the park store is full, a request that has to wait stays in the ingress buffer.

Each parked request keeps its cause (the entry it matched, or the resource it lacked).
Its eligibility is evaluated in each cycle from the present state, such as the matched entry's valid bit, and not from a retirement pulse.
A request that matched an entry in the cycle in which the entry retired is therefore eligible again in the next cycle.
The arbiter takes the oldest eligible request of its bank, after the bank's reservation holder, and it does not matter whether that request waits in the park store or in the ingress buffer or has not waited at all.
A new request that finds its bank busy is staged at once when no older request is staged in that cycle, so it does not lose a cycle in the pool.
A waiting request is therefore passed only by older requests, by the holder, and once each time it becomes eligible by a new request, which either takes the direct path to an idle bank while the waiting request is staged or was staged in the cycle before the waiting request became eligible, and each returned credit or freed entry goes to the oldest request that waits for it.
A place in the WB_ACK queue is the exception: a writeback already past A can take it before a waiting one is looked up again.
A request that has to wait in the ingress buffer moves to a free park place in the order of pool indices. The move returns its ingress credit and leaves its turn unchanged.

Requests to one line are chained in arrival order in the request pool, which holds every request from its arrival until its pass completes, parked or not.
A request that arrives while an older one to its line is in the pool depends on it and is not dispatched before that one has completed.
The chain covers the cycle in which the older request leaves W for the park store, which the hold in R does not.

Set reservation
---------------

A miss whose set has all 16 ways locked needs one of the locks to drain, and newer hits to the set must not renew them meanwhile.
Each bank therefore holds one set reservation: the row, the holder's pool index, the mask of entries that locked the set (from the CAM in R), a bit that records that one of them has been seen invalid, and a stalled bit.

* A read miss that finds all ways locked takes the reservation at the end of L, so the next pass in L already sees it, and parks until an entry of its mask has been seen invalid.
* While the reservation is held, a pass to the reserved set that needs an entry waits, and so does a miss of another set that finds all its ways locked.
  Such a pass records the bank and the holder's pool index and is eligible again once that reservation is free or held by another request, so a release followed by a new reservation cannot be missed.
* When the holder is looked up again and has to wait for a tracker entry or egress room, the reservation is marked stalled.
  While either bank's reservation is stalled, no pass other than a holder takes an entry, the tracker offers a single free entry to the stalled bank, and an offer to a busy L stage is withheld only if that pass may take it.
  Every pass that needs memory or invalidate room also needs an entry, so the room drains to the holder as well.
* The holder releases the reservation when its pass proceeds, at the end of L. The stalled bit clears only then or at a core reset.
* The arbiter takes an eligible holder before every other request of its bank, and requests held by a reservation take their turn by age like every other request.
  While any of them waits, new requests of that bank go through the pool instead of the direct path.
* A miss that finds all ways locked while its bank holds no reservation does not take it if an older request of the bank waits on that bank's reservation. It waits as a held request instead and is eligible at once, so a released reservation goes to the oldest request held behind it, even one that is still between its W stage and the pool.

The locks drain because tracker entries wait only for acks, completions and egress credits, and a core holds an invalidate only for a grant of a request that has already passed.
At 24 entries only one set of the slice can be fully locked at a time (16 + 16 > 24). At 32 to 40 entries a second set in the same bank waits for the reservation.
Only passes to a fully locked set, and passes that need an entry while a holder is stalled, are affected, so throughput and hit latency are unchanged.

Clocks
------

The slice has one clock pin, ``clk``.
In the ``func`` mode it carries ``clk_core`` at 900 MHz (1.111 ns).
``clk_ctrl`` at 450 MHz (2.222 ns) is made inside by a clock gate on ``clk_core`` that one phase flip-flop enables in alternate cycles.
The register block runs on ``clk_ctrl`` and the rest of the slice on ``clk_core``.

The two clocks are synchronous, so the paths between them are timed and need no synchronizer.
A core-domain event reaches the register block as a level or a count held in the core domain.
A register write reaches the core domain as a level, or as a pulse in the core cycle that the phase marks.
``csr_phase`` has a flip-flop of its own at that pin, loaded with the phase's next value and low during control reset, so it can mark the edges while the gate's phase flip-flop is held open.

Resets
------

Both reset pins pass through two-stage synchronizers clocked by ``clk_core``, and all logic resets synchronously.
Each reset alone acts as follows.

``rst_core_n``
  Clears the core domain (ingress buffer, park store, banks, tracker, egress, credit counts, counters, error capture).
  When it ends, each bank writes zeros to its 256 rows, one per cycle, and then the slice returns its initial credits.
  No credit is returned and no message is sent before that.
  The control domain, the divided clock and ``csr_phase`` keep running, and the register bus keeps working.
  The mesh stop and the memory side clear their link state toward the slice with the same reset.

``rst_ctrl_n``
  Clears the bus interface and the control-domain registers.
  While it is held, the synchronized reset holds the phase flip-flop at the value that opens the gate, so ``clk_ctrl`` runs at the core rate and the control domain sees its reset.
  ``csr_phase`` is low, and all ready and valid outputs of the bus are low.
  Traffic on the links is not disturbed.

The full rules are in the interface specification, section Resets.

Modes
-----

.. list-table::
   :header-rows: 1
   :widths: 12 88

   * - mode
     - clocks and settings
   * - ``func``
     - ``clk_core`` on ``clk``, 1.111 ns, with ``clk_ctrl`` generated from it, divided by 2, 2.222 ns
   * - ``shift``
     - ``clk_scan`` on ``clk``, 10 ns, reaching every flip-flop, with ``scan_en`` = 1 and ``test_mode`` = 1

In ``shift`` the clock gates' test enable opens them in each cycle, so one clock shifts all chains and no clock multiplexer is needed.
Scan uses 8 chains.
Clock gates with a test enable are placed in front of every group of registers that loads only on an enable: the tracker entries (payload, control registers and ack mask), the tracker's outgoing message registers, the ingress entries, the R, L and W words and the registered L words of each bank, the slots and pin word of each egress queue, and the register block.
A gate opens for a write into its registers, and for the core reset where those registers have one.
In a capture cycle (``test_mode`` = 1, ``scan_en`` = 0) every gate is open, so the logic that only drives gate enables is not observed by scan test.
The flow's constraints leave ``scan_en`` and ``test_mode`` unset so that hold is repaired on the shift paths behind the gates, and the sign-off mode files set them by case analysis.

Floorplan
---------

The core is about 282 x 201 um, a 1.4:1 rectangle at 53% starting utilization over the core less the keep-out.
Coordinates below are core coordinates in um, with the origin at the south-west corner.

::

    north: clk, resets, csr_*, scan_*, test_mode     (dbk_* in the ECO revision)
   +-----------------------+------------------+-----------------------+
   | NW quad, bank 0       | registers, test  | NE quad, bank 1       |
   | T ch C  T ch C        |      [keep-out]  | T ch C  T ch C        |
   |-----------------------+  tracker         +-----------------------|
   | west arm: bank 0 L,   | arbiter, tracker | east arm: bank 1 L,   |
   | memory side           | LRU0       LRU1  | data-bank command     |  east: dbk_*
   |-----------------------+                  +-----------------------|
   | SW quad, bank 0       | ingress, egress  | SE quad, bank 1       |
   +-----------------------+------------------+-----------------------+
    south: req_*, rsp_*, inv_*, ack_*                west: mem_*

Each bank's eight 256x128 macros form two quads of four, one in each corner on the bank's side.
A quad is laid out as [tag | channel | core-valid] [tag | channel | core-valid], so each channel faces the tag macro and the core-valid macro of the same four ways.
The way group's compare and core-valid select are placed in that channel.
A band of logic in the shape of a "+" runs between the four quads.

.. list-table:: Regions
   :header-rows: 1

   * - region
     - x
     - y
     - contents
   * - SW, NW quads
     - 0 to 104.9
     - 0 to 84, 117 to 201
     - bank 0 macros and way groups
   * - SE, NE quads
     - 177.1 to 282
     - 0 to 84, 117 to 201
     - bank 1 macros and way groups
   * - west arm
     - 0 to 104.9
     - 84 to 117
     - bank 0 L logic, memory side
   * - east arm
     - 177.1 to 282
     - 84 to 117
     - bank 1 L logic, data-bank command
   * - centre column
     - 104.9 to 177.1
     - 0 to 201
     - ingress and egress (south), arbiter, tracker, LRU0 and LRU1 (middle), registers and test (north)

A quad is 4 x 16.72 + 2 x 19 = 104.9 um wide and 84 um high.
Each channel is 19 um wide, which leaves room for standard-cell rows with taps beside the macros.
The two quads on a side take 168 um of the 201 um height and leave a 33 um band for the arm.
The centre column takes the remaining 282 - 2 x 104.9 = 72.2 um.

All pins of both macro types are on M4 on the macro's west edge at R0, and the read data is at the south end of that edge.
Macros are therefore not rotated by 90 degrees.

.. list-table:: Macro orientations
   :header-rows: 1

   * - macro
     - north quads
     - south quads
     - pins face
   * - tag
     - MY
     - R180
     - east, toward the channel
   * - core-valid
     - R0
     - MX
     - west, toward the channel
   * - LRU0 (bank 0)
     - R0
     -
     - west, toward bank 0
   * - LRU1 (bank 1)
     - MY
     -
     - east, toward bank 1

The flip in y puts the read-data end of each macro at the arm, where the bank's L logic sits.

The keep-out for the tile's process and thermal monitor is 20 x 20 um at (150, 135) to (170, 155), in the north half of the centre column.
It blocks cells and signal routing on M1 to M7, and the M8 and M9 straps pass over it.

The data-bank command registers are placed at the inner end of the east arm, near (180, 100).
From there the east pins of the base revision and the north pins of the ECO revision are both within about 100 um.

.. list-table:: Pins by edge
   :header-rows: 1
   :widths: 12 58 10 20

   * - edge
     - signals
     - pins
     - placement
   * - south
     - ``req_*``, ``rsp_*``, ``inv_*``, ``ack_*``
     - 212
     - across the centre column, beside ingress and egress
   * - west
     - ``mem_req_*``, ``mem_cpl_*``
     - 76
     - on the west arm
   * - east
     - ``dbk_cmd_valid``, ``dbk_cmd_data`` (base revision)
     - 25
     - on the east arm
   * - north
     - ``clk``, ``rst_core_n``, ``rst_ctrl_n``, ``csr_*``, ``scan_*``, ``test_mode``
     - 129
     - ``clk`` at the centre, the rest across the centre column
   * - north
     - ``dbk_cmd_valid``, ``dbk_cmd_data`` (ECO revision)
     - 25
     - east of the centre column, in the data bank's pin order

Each mesh-stop and memory-side port has a flip-flop at the pin and no logic in front of it.
The mesh registers sit at their pins from the first floorplan, because the ECO revision takes 160 ps more from them.

Power grid
----------

The standard-cell rails are on M1 and M2.
The mesh is on M8 (horizontal) and M9 (vertical), and via stacks join it to the rails and to the macro straps.
Signals use M1 to M7 only.

* M9 straps run over the full core height, with VDD at x = 6 + 12k and VSS at x = 12k.
* M8 straps run over the full core width at the same pitch, with VDD at y = 6 + 12k and VSS at y = 12k.
* A 12 um pitch puts straps of both nets over each 19 um channel, the 33 um arms and the centre column.
* M5 straps cross each macro's M4 supply pins and connect to the M8 straps above.

The drop limit is 3% of the supply on each rail, with 2.5 mW per 256x128 macro and 1 mW per 128x64 macro.
The macros draw 16 x 2.5 + 2 x 1 = 42 mW, about 60 mA per rail at the typical 0.7 V, against a limit of 21 mV.
The standard cells add the power of the workload run.
This limit is the slice's share only, and the drop in the tile's grid above the connection points is counted by the tile.

Supply connection points
~~~~~~~~~~~~~~~~~~~~~~~~

The supply enters only at the tile's connection points on the M9 straps.
The tile's bumps stand over the slice at a 50 um pitch, with VDD and VSS alternating in both directions, so each VDD bump has VSS bumps 50 um away on four sides.
Each bump has a 16 um pad, which lands on the one M9 strap of its net that runs under it.
These points are the supply sources for the drop analysis.
Feeding the grid at all strap ends instead would understate the drop.

.. list-table:: Bump centres (core coordinates, um)
   :header-rows: 1

   * - y
     - x = 25
     - 75
     - 125
     - 175
     - 225
     - 275
   * - 182
     - VSS
     - VDD
     - VSS
     - VDD
     - VSS
     - VDD
   * - 132
     - VDD
     - VSS
     - VDD
     - VSS
     - VDD
     - VSS
   * - 82
     - VSS
     - VDD
     - VSS
     - VDD
     - VSS
     - VDD
   * - 32
     - VDD
     - VSS
     - VDD
     - VSS
     - VDD
     - VSS

Under each pad the sources are three points 6 um apart along the strap of the pad's net nearest its centre (VDD straps at x = 6 + 12k, VSS at x = 12k), at the bump's y and 6 um above and below it.
The array is centred on the core as it is sized from synthesis (about 296 x 212 um), and its outer pads end at least 8 um inside the core's edges.
The sign-off configuration adds the core's offset in the die (2.16 um).

Clock tree
----------

The clock pin is at the north centre of the die.

* Insertion delay from the pin is at most 350 ps for ``clk_core`` and 420 ps for ``clk_ctrl``, to match the tile's other blocks.
* Skew is at most 80 ps among all sinks of a domain, macros included.
* Macro clock pins may be clocked early within that skew, which gives hold margin at the macro inputs and setup margin on the read data.
* Clock wires are routed on M5 to M7 with a non-default rule of double width and double spacing.
* No gate enable depends on macro read data or on the decision in L, so no L-stage path ends at a clock gate. The tracker's payload and control gates are opened from W's registers and the entries' own state, its ack-mask gates from the ack at the head of the ack queue, its message gates from the send choice, and the queue slots from the push decode.

The first plan drew a trunk down the centre column to the middle of the band and an H-tree from there to the arms, the quads and their channels.
The tree as built keeps the trunk and lets the tree builder choose the branches, with five structures of our own around it (``flow/cts.tcl``):

* Memory clock buffers. Each channel end (the tag and core-valid macros of one way group) and each LRU macro gets a BUFx8 beside its clock pins before the tree is built, ten in all, placed in the way group's region.
  The tree builder takes them as leaf gates and balances them with the registers, where the pins alone got a macro tree of their own up to 150 ps late.
* Early memory clocks. A memory buffer that comes later than 20 ps before the registers' mean is fed from the tree net within 100 um that reaches no register (clock-gate inputs included) and whose arrival brings it nearest that aim, and a stage left without loads is removed. Release 1.0 only moved a buffer up one stage where the stage above drove nothing else, and most memory clocks stayed up to 14 ps after the mean, which took about 900 hold buffers at the memory inputs at FF.
* Split slow leaves. A leaf buffer whose registers stand along a narrow channel gets a twin on the same input net for the far half of its registers, so that both keep the latency of their level (31 leaves in the routed layout).
* Double-width trunk and branches. The nets from the pin down to the leaf nets carry the double-width, double-spacing rule, and the leaves keep the default rule, since they reach the registers' pins in full rows. A net that reaches a clock gate counts as a leaf, so the rule stays on the tree above the gates.
* Scan order by clock leaf. Once the tree stands, each chain is stitched again so that the flip-flops of one leaf net follow each other, nearest first, and the leaves keep the chain's serpentine. Most scan paths then see no skew, and the chains need about 500 hold buffers where release 1.0's chains, stitched by place alone before the tree, needed about 1,460.

The first levels of the routed tree (``reports/cts/tree_top.rpt``, die coordinates in um) are:

=====  ==========  ===============  ==============================================================
level  cell        place            role
=====  ==========  ===============  ==============================================================
0      BUFx24      (145.8, 213.6)   root at the pin
1      BUFx16f     (137.2, 113.4)   end of the trunk, in the middle band west of the keep-out
2      BUFx8       (65.3, 87.5)     west arm, toward the south-west quad
2      BUFx12      (108.4, 122.6)   west edge of the centre column, toward the north-west quad
2      BUFx4       (127.4, 112.3)   centre of the band
2      BUFx16f     (134.7, 52.9)    south part of the centre column and the south quads
2      BUFx16f     (166.9, 127.4)   east arm, toward the east quads
2      BUFx4       (176.5, 165.8)   north-east part of the centre column
=====  ==========  ===============  ==============================================================

The tree has seven levels at most.
We kept it rather than build the H-tree, because it meets insertion delay and skew with margin at every corner and its trunk ends where the plan put the H-tree's root, so an H-tree of our own would gain no target.

Budgets
-------

Area
~~~~

* Macros: 16 x 1404.5 + 2 x 280.9 = 23,034 um2 (16.72 x 84 um and 8.36 x 33.6 um).
* Standard cells: about 10,000 scan flip-flops at 0.36 um2 and 40,000 other cells at 0.08 um2 give 3,600 + 3,200, about 7,000 um2.
* Core: (23,034 + 7,000) / 0.53 + 400 um2 of keep-out = about 57,100 um2.
  At 1.4:1 this is about 283 x 202 um.
  We use 282 x 201 um, which gives 30,034 / (56,682 - 400) = 53.4% over the core less the keep-out.
* The first synthesis at 24 entries gave about 9,900 um2 of cells, and the same definition gave a core of 296.028 x 211.68 um (5,482 sites by 784 rows), a die of 300.35 x 216.0 um with the 2.16 um margin.
  That outline is now fixed, since the tile reserves it for the slice, and the floorplan no longer sizes the core from the netlist.
  The die is 64,875 um2, within the specification's 64,900 um2.

Cell count
~~~~~~~~~~

The requirements' 50,000 placed cells was an estimate made before the RTL existed, from about 10,000 flip-flops and 40,000 other cells.
At ``TRK_ENTRIES`` = 24, release 1.0 placed 82,568 cells, release 1.1 71,805, release 1.2 71,966, release 1.3 71,756, release 1.4 71,014 and release 1.5 places 71,194 (63,172 synthesized), and every one of them serves the function.
Release 1.2 adds the response link's stamps, queues and pin choice, with 28 queue places against the 32 of release 1.1's single queue.
The breakdown below is that of release 1.1's routed layout in its release run on commit 37863de (``runs/area_power_1_1.rst``), without tap and filler cells, with release 1.0's layout of commit 335bde9 beside it (``runs/area_power_1_0.rst``).

.. list-table::
   :header-rows: 1
   :widths: 22 11 11 56

   * - kind
     - release 1.1
     - release 1.0
     - where they come from
   * - scan flip-flops
     - 13,365
     - 13,365
     - the request pool with its age matrix (32 entries), the tracker (24 entries of line, victim line, way, requester and ack mask), the registered L words of both banks and the egress queues
   * - inverters
     - 10,292
     - 15,124
     - mostly at flip-flop outputs, because the kit's scan flip-flop has only an inverted output, and the rest in inverter pairs of setup repair
   * - buffers
     - 5,803
     - 7,567
     - clock tree, hold repair at SS and FF, repair of long nets, and one for each switching port
   * - clock gates and ties
     - 277
     - 138
     - 187 clock gates, in front of every group of registers that loads only on an enable, and 90 ties
   * - other logic
     - 42,068
     - 46,374
     - compare, select and decision logic, most of it reading every tracker entry or pool entry
   * - total
     - 71,805
     - 82,568
     - 

Release 1.1 owes most of the difference to the clock gates, which take the hold multiplexer and most of the inverters off every gated register, and to repairs that the flow no longer keeps or that the routed wires leave without need (``runs/area_power_recovery.rst``).

Every register keeps the polarity of the RTL.
With the registers free to store the complement, synthesis made 2,414 more cells, 1,379 of them inverters, and in the gated layout 8,502 of the 13,365 registers drive no inverter at all, so the stored polarity is no longer where the inverters are.
The equivalence, reset and scan checks therefore still pair each register with the RTL's value.

L stage at SS
~~~~~~~~~~~~~

The L stage starts at the macro outputs and ends at flip-flops.

* Period 1111 ps, less 30 ps uncertainty and 25 ps setup, leaves 1056 ps.
* Macro clock-to-output is 240 ps, including the 10% derate applied to a macro that has only a typical view, which leaves 816 ps.
* 5% OCV on the rest gives 816 / 1.05 = about 780 ps.
* About 150 ps of that is wire, from the channels to the arm and from the arm to the tracker's free-entry select.
* About 630 ps remains for the compare, hit detection, victim choice and decision.

These figures rest on the macros' typical-only model and are estimates until the placed timing run.

Hit latency
~~~~~~~~~~~

Pin to pin, a hit passes the input register, A, R, L, W and the output register.
The request is captured in the cycle it arrives, and the response leaves in the fifth cycle after, so an unloaded hit takes 5 cycles.
Behind two writing passes of the same bank the hit holds in R twice and takes 7 cycles, which is the limit.
A hit that arrives while its bank is busy waits in the staging register and enters A as soon as the bank is free, so it loses no cycle beyond those holds.
The response link adds no cycle while the hits' responses come at most one a cycle, because pass responses go before entry answers, the one whose request arrived first goes first, and a pass response waits for a WB_ACK held for the data-bank link, or for a late one, only if it is to that WB_ACK's set.
An entry answer takes the cycle of a pass response in three cases only, each after it has been passed over in cycles in which it could have left: after 15 such cycles while its bank's queue is empty, when the response it displaces is one of the other bank or one of its own bank that arrives in that cycle; after 15 in a cycle that follows one in which the slice held no response credit, whichever response it displaces, since the link is then short of credits; and after 63 in any cycle.
The responses that were ready in that cycle go a cycle later, and older responses that become ready meanwhile still go before them, so such a hit can lose more than one cycle. The bench leaves a hit that met the pins busy in every cycle from its due cycle out of the latency figure.
With the banks drawn at random a bank can get more than one request in two cycles, so a hit can find more than two writing passes ahead, and the two banks' responses can meet at the pins. Both are conflicts for a bank or for the response link.

The bench's latency run gives 7 cycles as its figure on seed 1: 5 unloaded, 7 behind two writing passes, at most 7 for three reads of one bank at every pair of spacings from one to four cycles, 7 for 503 and 801 hits among misses of other sets at 50% and 80% of a request per clock with the banks in turn, 7 for 498 and 549 hits with the banks drawn at random, and 7 for 36 hits while eight fills return.
With the banks in turn it leaves out only WBs whose ``WR_CORE`` waited for the data-bank link past the limit (1 at 50%, 10 at 80%, 1 among the fills), which no WB_ACK can meet.
With the banks at random it also leaves out 10 hits at 50% and 184 at 80% held behind more than two writes of their bank by the plan's pipeline, and at 80% 41 behind a held pass of their bank, 12 that met the response pins busy in every cycle from the one in which their response was due, and 4 that met their set in the slice.
The latency run on 40 seeds is recorded in ``runs/release_1_3.rst``.

Throughput
~~~~~~~~~~

A writing pass costs its bank two R slots, its own and the one its write takes.
With all passes writing, a bank therefore starts one pass in two cycles, and the two banks together start one per clock.
Since each request is one pass, misses included, the slice sustains 1 request per clock from the link when passes are spread over both banks.

Port budgets
~~~~~~~~~~~~

Port budgets count from the mean clock arrival at the registers, so the insertion delay is common to both sides.
What remains inside is the period less the external delay and 30 ps uncertainty.
It covers the pin wire and setup on inputs, and clock-to-output and the pin wire on outputs.

.. list-table::
   :header-rows: 1

   * - interface
     - clock
     - base in / out (ps)
     - inside (ps)
     - ECO in / out (ps)
     - inside (ps)
   * - mesh stop (``req_``, ``rsp_``, ``inv_``, ``ack_``)
     - ``clk_core``
     - 400 / 420
     - 681 / 661
     - 560 / 580
     - 521 / 501
   * - memory side (``mem_``)
     - ``clk_core``
     - 560 / 560
     - 521 / 521
     - 560 / 560
     - 521 / 521
   * - data-bank command (``dbk_``)
     - ``clk_core``
     - \- / 390
     - \- / 691
     - \- / 390
     - \- / 691
   * - registers (``csr_``)
     - ``clk_ctrl``
     - 890 / 890
     - 1302 / 1302
     - 890 / 890
     - 1302 / 1302

The mesh ports lose 160 ps on both sides in the ECO revision.
Their registers are already at the pins, so the ECO needs no change there.
The data-bank command moves from the east edge to the north edge, and its registers stay within about 100 um of either edge.

ECO revision
------------

The ECO revision ``dir_slice_eco`` raises the mesh-stop input and output delays to 560 and 580 ps and moves ``dbk_*`` to the north edge in the data bank's pin order.
It is a script run on the routed base database, with its own sign-off configuration.

* The RTL does not change.
* The macros and all other pins stay where they are.
* The clock tree matches the base cell for cell, with clock buffers, clock gates and their placement unchanged and every flip-flop on its base leaf.
* At most 2% of the standard-cell instances, about 1,600 at 82,000 cells, are added or moved.

Protocol and pipeline models
----------------------------

We check the message protocol and the bank pipeline with two Murphi models in ``model/``, run with Rumur at 4 threads.
``make model`` runs both and fails on any error, outside CI.
``make -C model variants`` sets each rule below back to the one it replaced and checks that its counterexample still appears.

The message model holds the cores, one set of the directory with its states and vectors, the tracker entries, memory and the data bank.
Links are unordered, with one message in flight per core and line on each link, and the cores keep the obligations of the interface specification.
Each write by an owner raises the line's version, and every grant and every held copy must carry the latest version.
The model checks a single writer or many readers, inclusion, the memory and data-bank contents of uncached, S and M lines, and that the slice drains once the cores stop sending.
Any message that a state does not expect is an error.

The pipeline model runs one bank cycle by cycle: stages A, R, L and W, the tracker's CAM and way locks, the park store, the LRU and the set reservation.
New requests, retiring entries, whether a hit needs an entry and whether egress room is free are inputs in every cycle.
It checks that no pass reads a stale row, that no entry is allocated twice, that no two passes evict one way, that requests to one line complete in arrival order, that a parked request whose cause has gone is eligible, and that an eligible request is looked up within 4 cycles.
For the set reservation it checks that no request other than the holder takes an entry or a way in the reserved set, that the holder reaches L and finds a free way within 4 cycles after an entry of its mask retires (cycles in which the bank's R stage holds a pass not counted), that a stalled holder reaches L within 3 cycles of a free entry with room, that a request held behind a released reservation is eligible in the next cycle, and that a held request is held again only by an older holder.
The model sees wake-ups in the cycle they happen, and the RTL adds its wake, staging and reservation registers, about 3 cycles, which gives the 8 cycles of the interface specification.
The message model lets a miss that finds every way locked take the reservation, holds other requests that need an entry while it is held, and checks that the slice still drains.

===========  ===========================================================================  ==========  ======
model        size                                                                         states      time
===========  ===========================================================================  ==========  ======
message      2 cores, 2 lines in 1 way, 2 entries, 2 writes per line                       26.1 M     399 s
message      3 cores, 1 line                                                               42 k       0 s
pipeline     3 lines in 2 sets of 1 way, 2 entries, park store 2, egress room              2.4 M      179 s
pipeline     as above with 1 entry, so that the holder stalls for an entry                 1.1 M      60 s
pipeline     4 lines, both sets fully lockable, 1 ingress place, no egress room            4.4 M      296 s
pipeline     5 lines, park store 3, a fixed arrival order                                  545 k      46 s
===========  ===========================================================================  ==========  ======

The fixed-order run first failed.
Two sets of one bank were fully locked, H held the reservation for one and P, a miss to the other, was held behind it.
In the cycle H proceeded and released, P was still in W and not yet eligible, so a newer miss X to H's set was dispatched, found the set locked again behind H's new entry and took the reservation, and P was held again.
A stream of such misses could repeat this at every release.
Two fully locked sets need 32 tracker entries, so the case cannot arise at ``TRK_ENTRIES`` = 24, the built size, but the range of the parameter allows it.
A miss is now refused the reservation while an older request of its bank is held behind it (Set reservation), and the run passes; its variant without that rule fails again.
The variant without the reservation fails the bound check after 12 cycles: a newer hit to the locked line takes the freed entry and locks the way again before the waiting miss is looked up.

The models leave out credits, the room at A, the WB_ACK room of a writing writeback, resets, parity, the second bank (with the stall across banks and the offer of a free entry) and the 16-way tree.
The message model lets a miss take any unlocked way when no way is invalid.
Larger sizes (3 cores with 2 lines, a park store of 3, one set of 2 ways) ran 10 to 15 minutes without an error and were cut there, so they are not proofs.

The models found seven faults in the first version of the rules, and the rules now read as follows.
Each counterexample is kept as a bench case in ``tests/cases/``.

* A writeback or clean eviction whose line is the victim line of a valid entry waits for the entry like any other request (``victim_writeback_after_fill``, ``victim_eviction_reread``).
  The first version merged such a writeback, whose late data-bank write could land after the fill, and answered such an eviction at once, which deadlocked against the core's held invalidate.
  The core acks the entry's invalidate at once, dirty from its writeback buffer, so the data reaches the data bank without a merge.
* A core whose upgrade is outstanding and whose shared copy has been invalidated holds further invalidates until its grant, as for RD_X (``upgrade_after_invalidate``).
* Every entry locks the way of its line, for a hit as well as for a miss (``hit_entry_way_victim``).
* The free entry chosen in L leaves out the entries that W allocates in the same cycle, and the two banks never get the same entry (``tracker_back_to_back_misses``).
* A request parked on an entry also becomes eligible when that entry no longer holds its line as line or victim line (``retire_reuse_wakeup``).
* The order check in L also covers requests woken from the park store and the pass in W that waits (``order_after_retire_race``).

The writer of the models had to decide these points, which the RTL follows:

* The ingress buffer and park store keep requests to one line in order, and only the oldest request of a line is looked up.
* A core may write between receiving its grant and applying an invalidate it was holding, and then acks dirty.
* The writeback of step 2 is unneeded once every ack is in and the victim is not dirty.
* Entries retire at the end of a cycle, so R still sees them valid in that cycle.

The first version of the RTL gave no forward-progress guarantee for a miss to a set whose 16 ways stay locked without a break: it waited on the lowest-numbered locking entry, and newer hits to the set could renew the locks in the meantime.
The set reservation (Park store and wake-up) replaced that rule after the bench case ``locked_set_progress`` showed the starvation.

RTL freeze
----------

The RTL is frozen at the version that passed the first complete sign-off run (the tracker at 24 entries, the model-checked rules in place).
From here on an RTL change needs a reason from a report, a review finding or a failing test, and the change is recorded with that reason.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - change
     - reason
   * - set reservation for a miss that finds all ways locked (Set reservation)
     - bench case ``locked_set_progress`` failed on the frozen RTL: the miss was never answered while other cores kept reading the 16 owned lines of its set (record in ``runs/locked_set.rst``)
   * - the tracker's memory, response and data-bank arbiters take requesters in turn (``dir_rr_arb``)
     - bench case ``write_turns`` failed on the frozen RTL: the arbiter marked the requesters below the last grant instead of those above it, so it always took the lowest-numbered entry (WRITEs left as 17 to 22, then 0 while entry 23 waited)
   * - a miss is refused a free reservation while an older request of its bank is held behind it
     - the pipeline model's fixed-order run failed: a newer miss took the released reservation ahead of a held request still on its way to the park store (Protocol and pipeline models)
   * - the arbiter takes the oldest eligible request of a bank after its reservation holder, wherever the request waits (Park store and wake-up)
     - bench case ``waiting_request_order`` failed on release 1.1: a miss that waited in the ingress buffer while the park store was full got its READ only after 34 later misses of its bank, because parked requests went first
   * - the response link queues each bank's pass responses, held WB_ACKs and entry answers apart, and sends the oldest pass response first (Bank pipeline)
     - bench case ``fill_answers`` failed on release 1.1: read hits took up to 11 cycles, queued behind fill grants that waited for their ``FILL`` commands; the latency run's loaded traffic then showed hits behind a WB_ACK that waited for the data-bank link, and a hit held in R passed by younger hits of the other bank
   * - a WB_ACK can load the response pins in the cycle in which its ``WR_CORE`` loads the data-bank pins
     - bench case ``hit_kinds`` failed on release 1.1: a WB behind two writing passes was answered in 8 cycles, because the WB_ACK always left a cycle after its ``WR_CORE``
   * - ``INJECT.ARM`` is cleared by the control reset only
     - bench case ``reset_keeps_inject`` failed on release 1.1: a core reset cleared ``ARM``, and an arm written during a core reset read 0 at once
   * - a held WB_ACK waits in the WB_ACK queue whenever it has room, counting the responses of its bank queued ahead of it, and a late WB_ACK moves to a register of its own (Bank pipeline)
     - bench case ``grant_past_held_wb_ack`` failed on release 1.2: a read hit's grant waited in its bank's queue behind a WB_ACK that waited for the data-bank link and was answered in 8 cycles; the latency run on further seeds answered WBs in 8 to 10 cycles behind a late WB_ACK in the WB_ACK queue (design review, T6)
   * - a new request whose bank is busy goes to the staging register at once when no older request is staged (Bank pipeline, Park store and wake-up)
     - bench case ``staged_hit`` failed on release 1.2: of three reads of one bank sent 2 and 1 cycles apart the third was answered in 8 cycles, because it was staged from the pool a cycle after its bank could take it
   * - pass responses are ordered at the response pins by the cycle in which their request reached the pin register (Bank pipeline)
     - the latency run's traffic with banks chosen at random failed on the repaired staging: a hit that waited in the staging register behind a pass held in R started in A with a younger hit of the other bank and lost the tie at the pins
   * - an arm of ``INJECT`` that acts in the cycle of an injection is taken by the next lookup
     - bench case ``inject_rearm`` failed on release 1.2: ``ARM`` read 1 after three more lookups and only one parity error was counted (design review R13)
   * - a writeback that writes its line passes L only while the WB_ACK queue has a place for its WB_ACK and waits otherwise, so no held WB_ACK enters a bank's response queue (Bank pipeline, Park store and wake-up)
     - bench case ``fifth_held_wb_ack`` failed on release 1.3: with four WB_ACKs waiting for the data-bank link, a fifth went into its bank's response queue and a read hit of that bank was answered 12 cycles after it arrived, and 13 cycles in the case's two variants
   * - an entry answer waits only for the responses queued ahead of it when it became the head of the answer queue, and goes first after 15 passed-over cycles when the link is short of credits or its bank's queue is empty, and after 63 in any cycle (Bank pipeline, Hit latency)
     - bench case ``fill_grant_past_hit_stream`` failed on release 1.4: with response credits returned one at a time, a fill grant of bank 0 left 559 cycles after its ``FILL``, behind 93 responses of read hits of the same bank that arrived after it and only once their stream had stopped, because it could leave only in a cycle in which its bank's queue was empty

Verification
------------

The self-checking testbench is written from the interface specification and compares the slice against a reference model.
Each run is selected with ``test=NAME``.

.. list-table::
   :header-rows: 1
   :widths: 18 82

   * - run
     - checks
   * - ``workload``
     - sustained mixed traffic over both banks with misses and back-invalidations, prints ``FIGURE req_per_kcycle N`` (at least 990) and gives the activity for power
   * - ``latency``
     - hits of every kind answered from their pass (RD_S, RD_X, UPG, WB, EVC), unloaded, behind two writing passes of one bank, three reads of one bank at every pair of spacings from one to four cycles (``staged_hit``), while misses of other sets complete at 50% and 80% of a request per clock with the banks in turn and drawn at random, while eight fills return with hits at one per clock (``fill_answers``), a read whose grant must not wait behind a WB_ACK held for the data-bank link (``grant_past_held_wb_ack``), and a read hit after five or six writing WBs while four WB_ACKs wait for the data-bank link, in three arrangements of banks (``fifth_held_wb_ack``); hits that meet their set in the slice or a resource conflict (a held pass of their bank, more than two writes of their bank ahead by the plan's pipeline, a response credit, a late ``WR_CORE``, or a response link busy in every cycle since their response was due) are left out and counted by reason; prints ``FIGURE hit_latency_cycles N`` (at most 7)
   * - ``same_set``
     - streams to one set, a core's eviction followed at once by its read of the same line, and order per set and per line
   * - ``castout``
     - back-invalidation, dirty victims and dirty acks, reads of an owned line and of a victim line during its back-invalidation, writebacks and evictions of a victim line that wait for the entry, and retirement in the cycle a matching request is in R
   * - ``limits``
     - withheld memory and invalidate credits with hits still answered in 7 cycles, a hot line during a long fill, full tracker, full park store, a miss to a fully locked set while other cores keep reading its lines (the bound after the first lock drains), its holder stalled for memory room and for an entry, memory room counted with credits withheld and returned one at a time, a full data-bank queue, WRITEs taken in turn, and misses that wait in the ingress buffer while the park store is full getting their READs in arrival order (``waiting_request_order``)
   * - ``errors``
     - parity injection corrupting one pass (counted and logged once, also with the bank idle after it), an arm written while a pass takes the previous injection (``inject_rearm``), stray acks and completions, reserved opcodes, error log and interrupt
   * - ``core_reset``
     - ``rst_core_n`` in mid-traffic with the link models reset alike, a request in the first cycle after the credits return, a reset while a reservation holder is stalled, and ``INJECT.ARM`` kept across a core reset and written during one (``reset_keeps_inject``)
   * - ``ctrl_reset``
     - ``rst_ctrl_n`` in mid-traffic with traffic undisturbed, and a register access in the first cycle after it
   * - ``registers``
     - all registers and bus rules, W1P timing against ``csr_phase``, and each counter compared with the model
   * - ``random``
     - constrained random traffic from all cores against the reference model

Beside the testbench, ``make model`` runs the message and pipeline models, a script checks the placed design against the floorplan and scan targets, and the sign-off run adds a flush of each scan chain and a four-state reset simulation.
