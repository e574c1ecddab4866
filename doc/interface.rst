Interface
=========

The directory slice ``dir_slice`` sits between the tile's mesh stop (south edge), the memory side (west edge), the data bank (east edge, north in the ECO revision) and the tile's control bus (north edge).
Every transfer on a link is one cycle of ``clk`` with the valid signal high.
Bit fields are listed most significant first.
A line address is PA[43:6] of the 44-bit physical address (38 bits).

Ports
-----

All link ports are timed to ``clk_core`` and have a flip-flop at the pin with no logic in front of it.
The register bus is timed to ``clk_ctrl``.

============================  =====  =====  ==========================================
port                          dir    width  function
============================  =====  =====  ==========================================
``clk``                       in     1      core clock, 900 MHz
``rst_core_n``                in     1      core reset, active low, asynchronous to ``clk``
``rst_ctrl_n``                in     1      control reset, active low, asynchronous to ``clk``
``req_valid``                 in     1      request transfer
``req_data``                  in     72     request message
``req_credit``                out    1      one request credit returned
``rsp_valid``                 out    1      response transfer
``rsp_data``                  out    40     response message
``rsp_credit``                in     1      one response credit granted
``inv_valid``                 out    1      invalidate transfer
``inv_data``                  out    80     invalidate message
``inv_credit``                in     1      one invalidate credit granted
``ack_valid``                 in     1      ack transfer
``ack_data``                  in     12     ack message
``ack_credit``                out    1      one ack credit returned
``mem_req_valid``             out    1      memory request transfer
``mem_req_data``              out    56     memory request message
``mem_req_credit``            in     1      one memory request credit granted
``mem_cpl_valid``             in     1      memory completion transfer
``mem_cpl_data``              in     16     completion message
``mem_cpl_credit``            out    1      one completion credit returned
``dbk_cmd_valid``             out    1      data-bank command transfer
``dbk_cmd_data``              out    24     data-bank command
``csr_awvalid``               in     1      AXI4-Lite write address valid
``csr_awready``               out    1      write address ready
``csr_awaddr``                in     12     write byte address
``csr_wvalid``                in     1      write data valid
``csr_wready``                out    1      write data ready
``csr_wdata``                 in     32     write data
``csr_wstrb``                 in     4      write byte strobes
``csr_bvalid``                out    1      write response valid
``csr_bready``                in     1      write response ready
``csr_bresp``                 out    2      write response
``csr_arvalid``               in     1      read address valid
``csr_arready``               out    1      read address ready
``csr_araddr``                in     12     read byte address
``csr_rvalid``                out    1      read data valid
``csr_rready``                in     1      read data ready
``csr_rdata``                 out    32     read data
``csr_rresp``                 out    2      read response
``csr_phase``                 out    1      high in the core cycle that ends on a ``clk_ctrl`` edge
``csr_irq``                   out    1      interrupt, level
``scan_en``                   in     1      scan shift enable
``test_mode``                 in     1      test mode, opens every clock gate
``scan_in``                   in     8      scan chain inputs
``scan_out``                  out    8      scan chain outputs
============================  =====  =====  ==========================================

Request (``req_data``, 72 bits)
-------------------------------

=========  ======  ================================================
bits       field   meaning
=========  ======  ================================================
[71:68]    op      request opcode
[67:63]    core    requesting core, 0 to 31
[62:25]    line    line address PA[43:6]
[24:17]    txn     the core's transaction id, returned in the response
[16:0]     -       reserved, ignored
=========  ======  ================================================

====  ========  ============================================================
op    name      meaning
====  ========  ============================================================
1     RD_S      read for a shared copy (core holds the line invalid)
2     RD_X      read for ownership (core holds the line invalid)
3     UPG       upgrade to ownership (core holds the line shared)
4     WB        writeback of a modified line (data waits in the core's writeback buffer)
5     EVC       clean eviction (core held the line shared or exclusive and clean)
====  ========  ============================================================

Any other opcode is reserved. Such a request is dropped without a response, logged (``ERR_INFO`` type 4) and counted (``CNT_BADOP``), and its credit is returned.

Response (``rsp_data``, 40 bits)
--------------------------------

=========  ======  ================================================
bits       field   meaning
=========  ======  ================================================
[39:37]    op      response opcode
[36:32]    core    destination core
[31:24]    txn     transaction id of the request
[23:0]     line    PA[29:6] of the request's line
=========  ======  ================================================

====  ========  ============================================================
op    name      meaning
====  ========  ============================================================
1     GNT_S     shared copy granted, data comes from the data bank
2     GNT_M     ownership granted, data comes from the data bank
3     GNT_UPG   ownership granted, no data (answer to an upgrade from a holder)
4     WB_ACK    writeback or eviction done, the writeback buffer may be freed
====  ========  ============================================================

Invalidate (``inv_data``, 80 bits)
----------------------------------

One invalidate is multicast to every core in its mask.
Each core in the mask answers with exactly one ack.

=========  ======  ================================================
bits       field   meaning
=========  ======  ================================================
[79:76]    op      1 INV (invalidate), 2 DOWNGRADE (keep a shared copy)
[75:38]    line    line address PA[43:6]
[37:6]     mask    one bit per core that must act and ack
[5:0]      trk     tracker entry that waits for the acks
=========  ======  ================================================

Ack (``ack_data``, 12 bits)
---------------------------

=========  ======  ================================================
bits       field   meaning
=========  ======  ================================================
[11:6]     trk     tracker entry from the invalidate
[5:1]      core    acking core
[0]        dirty   the core holds modified data for the line
=========  ======  ================================================

A dirty ack makes the slice send a data-bank ``WR_CORE`` command for the acking core, which the data bank serves from that core's line or writeback buffer.

Memory request (``mem_req_data``, 56 bits)
------------------------------------------

=========  ======  ================================================
bits       field   meaning
=========  ======  ================================================
[55:54]    op      1 READ (fill), 2 WRITE (writeback)
[53:16]    line    line address
[15:10]    trk     tracker entry
[9:5]      core    core whose request allocated the entry
[4:1]      way     data-bank way that receives or supplies the line
[0]        bank    data-bank bank (PA[6])
=========  ======  ================================================

A WRITE takes its data from the data bank's ``RD_MEM`` command of the same entry, which the slice sends in the same cycle or earlier.

Memory completion (``mem_cpl_data``, 16 bits)
---------------------------------------------

=========  ======  ================================================
bits       field   meaning
=========  ======  ================================================
[15:14]    op      1 FILL_DONE (fill data is held for the data bank), 2 WB_DONE
[13:8]     trk     tracker entry of the request
[7:0]      -       reserved, ignored
=========  ======  ================================================

Data-bank command (``dbk_cmd_data``, 24 bits)
---------------------------------------------

=========  ======  ================================================
bits       field   meaning
=========  ======  ================================================
[23:21]    op      command
[20]       bank    PA[6]
[19:12]    row     PA[14:7]
[11:8]     way     way of the set
[7:3]      core    core that receives or supplies the line
[2:0]      -       reserved, driven low
=========  ======  ================================================

====  =========  ============================================================
op    name       meaning
====  =========  ============================================================
1     RD_CORE    read the way and send the line to the core
2     WR_CORE    write the way with the core's line (dirty ack or writeback)
3     RD_MEM     read the way and send the line to memory (writeback)
4     FILL       write the way with the memory's fill data and forward the line to the core
====  =========  ============================================================

The data bank accepts one command in every cycle and executes commands in order, so the order in which the slice sends them is the order of their effects.
``RD_MEM`` carries the core of the entry's request in its core field.

Credits
-------

Every link except the data-bank command is credited.
The data bank takes one command in every cycle. The slice queues up to 16 commands, and a bank starts a pass only while the commands queued, those that passes in R, L and W may still add and one that the tracker writes in that cycle number at most 13, so the queue never overflows. Under sustained hits of both banks with tracker commands in the same cycles, a command can therefore wait in the queue for up to 13 cycles.
A credit signal high for one cycle passes one credit.
A sender never sends without a credit, and the receiver's behaviour is undefined if it does.

==============  =============  ==============================================
link            credits from   count
==============  =============  ==============================================
request         slice          16, one per ingress entry
ack             slice          4, one per ack buffer entry
completion      slice          4, one per completion buffer entry
response        mesh stop      as many as its buffer holds, at most 16
invalidate      mesh stop      as many as its buffer holds, at most 16
memory request  memory side    as many as its buffer holds, at most 16
==============  =============  ==============================================

The slice returns its initial credits only after a core reset has ended and both banks have walked their rows, one per cycle on each of its three links, the three starting within two cycles of each other.
The mesh stop and the memory side must grant their first credit to the slice only after they have received the slice's first credit on their own link (``req_credit`` and ``mem_cpl_credit``), so no credit is lost while the slice leaves reset.
A request credit comes back when the request leaves the ingress buffer, either into a bank pass or into the park store.
An ack or completion credit comes back when the tracker has taken the message.
``rst_core_n`` is also the reset of the mesh stop's and memory side's link state toward the slice, so after a core reset every credit count on both ends starts from zero and no message of the old traffic arrives.

Directory state
---------------

A set holds 16 ways.
A way word is 32 bits: [28:0] tag (PA[43:15]), [30:29] state and [31] even parity over all 32 bits.
An invalid way is written as all zeros.
Each way also has a 32-bit core-valid vector, one bit per core.

=====  ==========  ====================================================================
code   state       meaning
=====  ==========  ====================================================================
0      I           way invalid
1      S           the cores in the vector hold shared copies, the data bank equals memory
3      M           the cores in the vector hold shared copies, the data bank may be newer than memory
2      E           the one core in the vector owns the line and may modify it, and the line is written back to memory when it leaves
=====  ==========  ====================================================================

The vector of an S or M line may be empty.
An E line is always written back when it is cast out, because the slice does not know whether the data bank's copy is newer than memory.

Lookup outcomes
---------------

Each request makes exactly one pass through its bank.
A pass hits when a way's tag equals the request's and its state is not I.
The tables give the state and vector written by the pass, the messages sent from the pass and the messages that its tracker entry sends later.
``r`` is the requesting core, ``o`` the owner of an E line.

Read for a shared copy (RD_S):

=========================  ===========================  ================================================================
case                       written                      messages
=========================  ===========================  ================================================================
hit S or M                 vector + r                   GNT_S and RD_CORE from the pass
hit E, owner r             M, vector r                  GNT_S and RD_CORE from the pass
hit E, owner o             M, vector o + r              DOWNGRADE to o from the pass, entry: after its ack GNT_S and RD_CORE
miss                       S, vector r, in the victim   entry: fill (see below), then GNT_S
=========================  ===========================  ================================================================

Read for ownership (RD_X), and upgrade (UPG) from a core that is not in the vector:

=========================  ===========================  ===================================================================
case                       written                      messages
=========================  ===========================  ===================================================================
hit, no other holder       E, vector r                  GNT_M and RD_CORE from the pass
hit, other holders         E, vector r                  INV to the others from the pass, entry: after every ack GNT_M and RD_CORE
miss                       E, vector r, in the victim   entry: fill, then GNT_M
=========================  ===========================  ===================================================================

An upgrade from a core that is in the vector is answered like RD_X, with GNT_UPG and no ``RD_CORE``.

Writeback (WB):

=================================  ==================  ==============================================
case                               written             messages
=================================  ==================  ==============================================
hit E, owner r                     M, vector empty     WR_CORE and WB_ACK from the pass
hit, otherwise (stale writeback)   vector - r          WB_ACK
miss                               nothing             WB_ACK
=================================  ==================  ==============================================

Clean eviction (EVC):

=========================  ==================  ==============================
case                       written             messages
=========================  ==================  ==============================
hit E, owner r             M, vector empty     WB_ACK
hit, otherwise             vector - r          WB_ACK
miss                       nothing             WB_ACK
=========================  ==================  ==============================

A pass that writes the vector also writes the state and tag of the same way.
A pass that hits or allocates with RD_S, RD_X or UPG updates the set's LRU toward its way.
WB and EVC passes leave the LRU alone.

Fill and cast-out
-----------------

A miss takes a victim way, writes the new tag, state and vector into it in its own pass, and allocates a tracker entry.
The entry holds the new line and the victim line, and sends the fill READ to memory from the pass.
If the victim's vector is not empty, the pass also sends one INV for the victim line to those cores (back-invalidation).
The entry then proceeds as follows.

1. Each dirty ack sends ``WR_CORE`` for the acking core.
2. Once every core in the mask has acked, a victim that was E or M, or that received a dirty ack, is written back: ``RD_MEM`` to the data bank and a memory WRITE, in that order.
3. Once the fill has completed (FILL_DONE) and step 2 has been sent or found unneeded, ``FILL`` goes to the data bank with the requester as its core, and the grant goes to the requester.
4. The entry retires when the grant has been sent and, if a writeback was sent, its WB_DONE has arrived.

Every entry, for a hit as well as for a miss, locks the way of its line until it retires.
An entry for a hit (downgrade or ownership) has no fill and no writeback.
It answers once every core in its mask has acked and retires once the answer has left on the response link.

Victim choice
-------------

The LRU word of a set is a 15-bit tree: node ``i`` has children ``2i+1`` and ``2i+2``, and the 16 leaves, left to right, are ways 0 to 15.
At a node with bit 0 the walk goes to the lower ways, with bit 1 to the upper ways.
An update toward way ``w`` sets every node on the path to point away from ``w``.

1. If a way is invalid and not locked, the victim is the lowest such way.
2. Otherwise the walk starts at the root and, at each node, takes the subtree that the node names unless every way in it is locked, in which case it takes the other.
3. If all 16 ways are locked, the request waits.

LRU storage: row PA[14:8] of the bank's LRU macro, 32-bit half PA[7], tree in the half's bits [14:0], the rest written as zeros.

Waiting requests
----------------

A request waits when

* its line equals the line or the victim line of a valid tracker entry, whatever its opcode,
* an older request to its line has not completed (it is in a pass, on its way to the park store, or parked),
* it misses and all 16 ways of its set are locked,
* it needs a tracker entry and none is free,
* it needs room for a memory request or an invalidate and the egress has none, or
* it is a WB that writes its line and the WB_ACK queue has no place for its WB_ACK (see below).

A pass that needs the memory link (a miss) has room while at most two requests wait in the slice's memory queue of 8 places, and a pass that sends an invalidate (a back-invalidation, or the INV or DOWNGRADE of the entry that a hit allocates) has room while no invalidate waits.
So with the memory side withholding its credits, misses of one bank that come one at a time proceed until three READs wait in the slice, and the next miss waits.
Each credit then returned sends one READ, and waiting misses proceed while their lookup finds at most two requests waiting.
A lookup does not see the READ of its bank's pass one cycle ahead, nor the memory requests that the other bank and the tracker add in these cycles, so two misses of a bank can proceed on one credit and none on the next.
For example, of 7 misses of bank 0 sent while the credits are withheld, 3 proceed and 4 wait, and the first credit returned lets 2 more proceed.

A WB that writes its line (a hit in E owned by its core) sends its WB_ACK no earlier than its ``WR_CORE``, and the slice keeps up to four such WB_ACKs apart from the other responses.
The lookup counts the WB_ACKs already waiting, those of the writing passes one cycle ahead in both banks (also one whose ``WR_CORE`` reaches the pins in that cycle) and, in bank 1, a WB in bank 0's lookup in the same cycle, and the WB waits when they fill the four places.
So while the data-bank link is busy, a fifth writing WB waits until one of the four WB_ACKs has left, and a response of another pass waits for the data-bank link only behind a WB_ACK to its set.
A waiting WB that is looked up again competes for the place with newer WBs already on their way, so its wait has no fixed bound, though it ends once the data-bank link drains.

A waiting request moves to the park store (16 entries) and returns its ingress credit.
While the park store is full it stays in the ingress buffer.
It becomes eligible again as soon as its cause has gone and is looked up again with no limit on the number of tries.
A request that waits on an entry is eligible once that entry is invalid or holds another line and victim line, so an entry that retires and is allocated again in the next cycle does not hold it.

Among the eligible requests of a bank, the holder of the bank's reservation (see Locked sets) goes first, then the oldest by arrival, whether it waits in the park store or in the ingress buffer or has never waited.
A new request of a set with no request in the slice whose bank is busy goes to its bank's staging register at once, unless an older request is staged in that cycle, and enters its bank as soon as the bank is free.
A waiting request is therefore overtaken in its bank only by older requests, by the holder, and, once each time it becomes eligible, by a new request of another set, which either goes straight from the pin register to an idle bank while the waiting request is staged or was staged in the cycle before the waiting request became eligible.

Locked sets
~~~~~~~~~~~

A read miss that finds every way of its set locked takes its bank's reservation of the set, or waits for the reservation if the bank holds it for another set.
Each bank has one reservation, and the miss holds it until its pass proceeds.

* While the set is reserved, no other request to it takes a tracker entry or a way. Requests that need no entry (a plain hit, WB, EVC) are not held.
* While the holder waits for a tracker entry or egress room, no other request that needs an entry proceeds in either bank, except a pass that was already in L when that wait began, and a single free entry is offered to the holder's bank.
* The holder is looked up again, with a free way, within 8 cycles after the first of the entries that locked its set retires, plus one cycle for each cycle in which its bank cannot start a pass for want of response or data-bank room or its bank's R stage holds a pass.
* Seen at the ports, the holder's READ leaves on ``mem_req_`` within 12 cycles after the answer on ``rsp_`` of the first locking entry to retire (or its WB_DONE on ``mem_cpl_``, if that comes later). The 12 cycles include two holds in R, and the bound grows by every further cycle that the previous bullet adds and every cycle in which the holder waits for a tracker entry or egress room. In the testbench's locked-set cases the READ leaves 9 to 10 cycles after the answer.
* When a lock of the reserved set retires and frees the only free entry, a request that waits for any free entry can take it before the holder is looked up again. The holder then waits for the next free entry as above.
* A request held by a reservation is eligible again once the reservation is free or has passed to another holder, and then takes its turn by age. A miss does not take a free reservation while an older request of its bank is held by that bank's reservation, so a released reservation goes to the oldest request held behind it.

So the locks of a reserved set drain, because their entries wait only for acks, completions and egress credits, and none of these waits on a request that has not passed.
A core reset clears both reservations.

Order
-----

* Requests to one line complete in arrival order. A request is looked up only after every older request to its line has completed, including one that is still in its pass or on its way to the park store.
* Between requests to different lines, even of one set, the order of the passes is free, and with it the choice of victims.
* Passes of one set never overlap in their read and write of the set.
* Messages of one tracker entry leave in the order of its steps. Otherwise the order between messages of different entries and passes is free, with the exceptions that follow.
* The tracker takes its entries' memory WRITEs in turn by entry number: after the WRITE of entry p, the next WRITE taken is that of the lowest-numbered waiting entry above p, wrapping round to entry 0. So after an entry's ``RD_MEM`` has been sent, at most ``TRK_ENTRIES`` + 7 other WRITEs leave before its own. Its responses and data-bank commands are taken in turn in the same way.
* Data-bank commands leave in the order in which they are issued, a pass's command in its W stage and an entry's command at its step. A command of a pass therefore goes before every command of a later pass of the same set and of the entry that such a pass allocates, so a hit's ``RD_CORE`` reads its way before a later ``FILL`` or ``WR_CORE`` changes it. Every data-bank command of an entry is sent before the entry retires.
* An answer of a tracker entry leaves ``rsp_`` no earlier than the cycle after the last data-bank command of the entry leaves ``dbk_cmd_``. A WB_ACK leaves ``rsp_`` no earlier than the cycle in which its pass's ``WR_CORE`` leaves ``dbk_cmd_``. A grant sent from a pass (a plain hit) can leave before its ``RD_CORE``.
* A response of a later pass does not wait for a WB_ACK that waits for its ``WR_CORE``, unless it is to the same set. A WB_ACK whose request arrived six or more cycles before goes after the pass responses, and while one such WB_ACK waits, a second one and the WB_ACKs behind it wait for it.
* A response sent from a pass (the grant of a plain hit, or a WB_ACK) that can leave goes before the answers of tracker entries. An entry answer waits for the responses that were queued when it became the next answer to leave, or that were queued in that cycle: the responses of passes of its bank, and the WB_ACKs to its set. Responses queued later do not hold it. Once those have gone, it leaves at the latest once other responses have gone ahead of it in 15 cycles in which it could have left, if its bank has no pass response queued or the slice held no response credit in the cycle before, and otherwise once they have gone ahead of it in 63 such cycles. So a pass response can reach ``rsp_`` before an older entry answer (one that waits for its ``FILL``, for instance), and a hit's grant does not wait behind a fill's. Entry answers leave in the order in which the tracker took them.
* A response is never overtaken by a later response to the same core for the same line, because a core has at most one request outstanding for a line and an entry locks its line until its answer has left.
* The response and invalidate links keep no order between them, even for one core and one line. An invalidate can leave before the grant of an earlier pass to the same core, for instance when a hit's grant waits for a response credit and a later miss in the set casts the line out. The core obligations below make this safe.
* An ack or completion is taken whenever it arrives. When it retires an entry in the cycle in which a matching request is looked up, the request either waits and wakes at once or proceeds: both are allowed.
* Acks and completions never wait behind requests.

Obligations of the cores
------------------------

The cores, through the mesh stop, keep these rules, which the protocol relies on.

* A core has at most one request outstanding for a line. After WB or EVC it waits for WB_ACK before it sends another request for that line.
* A core answers every invalidate it receives with one ack.
* A core with RD_S or RD_X outstanding for the line holds an invalidate or downgrade of that line until the grant and the line's data have arrived, then applies it and acks.
* A core with UPG outstanding that still holds its shared copy applies an invalidate or downgrade at once and acks. If a GNT_UPG then arrives it ends shared after a downgrade and invalid after an invalidate. A GNT_M with data installs the line modified.
* Once that copy is invalid, the core holds further invalidates and downgrades of the line until its grant has arrived, as with RD_X outstanding.
* A core acks dirty when it holds the line modified or its writeback buffer holds the line. It keeps the line in its writeback buffer until WB_ACK arrives.
* A core with WB or EVC outstanding for the line never holds an invalidate or downgrade of it. It acks at once, dirty after WB (the data bank takes the line from the writeback buffer) and clean after EVC.
* A writeback that reaches its pass after such an ack finds the core no longer the owner. It is a stale writeback: its data is not written, the pass at most clears the core's vector bit, and WB_ACK frees the buffer.
* INV leaves the core's copy invalid. DOWNGRADE leaves a shared copy, or none if the line was being written back.

Errors
------

==============================  ==============  ======================================================================
event                           ``ERR_INFO``    action
==============================  ==============  ======================================================================
tag word parity error           type 1          counted once a lookup, waiting ones too, and a pass proceeds as read
ack for no entry or core        type 2          dropped, counted
completion no entry waits for   type 3          dropped, counted
reserved request opcode         type 4          dropped, counted, credit returned
==============================  ==============  ======================================================================

Parity is checked on all 16 way words of every lookup while ``CTRL.PARITY_EN`` is set.
A lookup whose request then waits is checked, counted and logged like a pass.
A write regenerates the parity of every way in the written word.
An ack is stray when its entry is not valid or its core is not in the entry's mask of cores still to ack, and a completion is stray when its entry is not valid or does not wait for that kind of completion.

Registers
---------

The registers sit behind the AXI4-Lite port on ``clk_ctrl``.
Addresses are byte addresses of 32-bit words, and bits not listed read as zero.
Event counters and error capture live in the core domain and reset with ``rst_core_n``.
Control fields live in the control domain and reset with ``rst_ctrl_n``.

=======  ================  ======  ===================================================================
offset   name              access  fields
=======  ================  ======  ===================================================================
0x000    ``ID``            RO      0x4449_5201
0x004    ``CONFIG``        RO      [7:0] ``TRK_ENTRIES``, [15:8] ingress entries (16), [23:16] park entries (16), [31:24] ways (16)
0x008    ``CTRL``          RW      [0] ``PARITY_EN`` (reset 1)
0x00C    ``STATUS``        RO      [0] ``READY`` (walk done), [1] tracker full, [2] park store full, [13:8] tracker entries in use (one cycle older than [1]), [20:16] park entries in use
0x010    ``ERR_INFO``      RO      [0] valid, [3:1] type, [31:8] detail of the first error since the last clear
0x014    ``ERR_CLEAR``     W1P     [0] clears ``ERR_INFO``
0x018    ``INJECT``        RW      [0] ``ARM`` (reads 1 until the injection has happened), [4:1] way
0x01C    ``IRQ_STATUS``    W1C     [0] an error occurred
0x020    ``IRQ_ENABLE``    RW      [0] enables ``csr_irq`` for ``IRQ_STATUS[0]`` (reset 0)
0x024    ``CNT_CLEAR``     W1P     [0] clears every counter
0x040    ``CNT_REQ``       RO      passes that completed (every request once, reserved opcodes included)
0x044    ``CNT_HIT``       RO      RD_S, RD_X and UPG passes that hit
0x048    ``CNT_MISS``      RO      passes that allocated a fill
0x04C    ``CNT_BACKINV``   RO      back-invalidations sent
0x050    ``CNT_WRBACK``    RO      memory writebacks sent
0x054    ``CNT_STRAYACK``  RO      stray acks
0x058    ``CNT_STRAYCPL``  RO      stray completions
0x05C    ``CNT_PARITY``    RO      lookups with a parity error
0x060    ``CNT_BADOP``     RO      reserved opcodes
=======  ================  ======  ===================================================================

``ERR_INFO`` detail, in ``ERR_INFO`` bits:

=====  ===============================================
type   detail
=====  ===============================================
1      [20] bank, [19:12] row, [11:8] way (the lowest failing way)
2      [19:8] the ack message
3      [23:8] the completion message
4      [16:13] opcode, [12:8] core
=====  ===============================================

When several errors occur in one cycle, the lowest type is logged, and bank 0 before bank 1.
A new error in the cycle of an ``ERR_CLEAR`` is logged.
``IRQ_STATUS[0]`` sets with every error, also while ``ERR_INFO`` holds an earlier one, and clears when written with 1.
An error that occurs while ``rst_ctrl_n`` is asserted does not set ``IRQ_STATUS[0]`` after the release, but ``ERR_INFO`` and the counters keep it.
``csr_irq`` is ``IRQ_STATUS[0]`` and ``IRQ_ENABLE[0]``.
Counters are 32 bits and wrap, and a clear in the cycle of an event wins.

Writing ``INJECT`` with ``ARM`` set makes the next lookup that follows the write, in either bank and also one whose request then waits, see the parity bit of the given way inverted, as the parity check reads it.
Exactly one lookup is corrupted, and the stored words are not changed.
A write of ``ARM`` that acts in the cycle in which a lookup takes the previous injection arms again, and the next lookup takes the new one.
``ARM`` is a control field and is cleared only by ``rst_ctrl_n``, by a write of ``ARM`` = 0 and by the injection.
A write of ``ARM`` while only the core domain is in reset is taken (OKAY) and ``ARM`` reads 1, and the first lookup after the core domain's walk takes the injection.

W1P bits act once, in the core cycle that ``csr_phase`` marks after the write.
The core domain sees a RW field as a level.

Bus behaviour:

* Write address and write data are taken together, in the cycle in which both are valid and no write response is pending.
* A write to an RW, W1C or W1P register honours the byte strobes. Every writable bit is in byte 0, so a write without the strobe of byte 0 has no effect. A write to an RO register has no effect.
* The response is OKAY for a mapped address and SLVERR for any other, including a byte address with bits [1:0] not zero, and reads of other addresses return zero.
* A read accepted in the cycle of a write to the same register returns the value before the write.
* While the control domain is in reset every ready and valid output is low.
* While only the core domain is in reset the bus works, and core-domain registers read their reset values.

Resets
------

Each reset must be held low for at least three cycles of ``clk``.

``rst_core_n`` resets the core domain: ingress buffer, park store, banks, tracker, egress queues, credit counts, counters and error capture.
After it, each bank walks its 256 rows and writes every way word, core-valid word and LRU word to zero, then ``STATUS.READY`` rises and the slice returns its initial credits.
No credit is returned and no message is sent while the core domain is in reset or walking.
The control domain, the divided clock and ``csr_phase`` keep running.

``rst_ctrl_n`` resets the control domain: the bus interface and the RW and W1C registers.
Traffic is not disturbed.
While it is held, ``clk_ctrl`` runs at the core rate and ``csr_phase`` is low.
After it, ``clk_ctrl`` runs divided and ``csr_phase`` rises in the cycle before each ``clk_ctrl`` edge.
High marks the edge, and the bus takes no transfer before the first ``clk_ctrl`` edge that ``csr_phase`` marks.
