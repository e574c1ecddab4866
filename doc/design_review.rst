Design review
=============

The plan was checked against the requirements before design work began, by working concrete cases through it and recomputing its budgets.
Each fault below was shown with its failing case and fixed in the plan.
The runs named for F8, F11, F14 and F15 are recorded in ``runs/``.

.. list-table::
   :header-rows: 1
   :widths: 5 14 33 7 24 17

   * - id
     - finding
     - failing case
     - severity
     - fix or reason for none
     - covered by
   * - F1
     - tag macros faced away from their channels
     - All pins of ``fakeram_256x128`` are on its west edge at R0, so an unmirrored tag macro put its pins against the next core-valid macro or the core edge, and no channel saw a tag macro.
     - high
     - Tag macros MY in the north quads and R180 in the south, core-valid macros R0 and MX, LRU0 R0 and LRU1 MY.
     - ``scripts/check_floorplan.py``
   * - F2
     - fill and answer passes took bank slots
     - With every pass writing a bank finishes one pass per two cycles, and a second pass per miss gave 0.95 requests per clock at 10% misses and 0.67 at all misses.
     - high
     - Every request is one pass. A miss installs line, state, core-valid bit and LRU in its own W, and the tracker sends later messages without a pass.
     - ``test=workload`` (``FIGURE req_per_kcycle`` at least 990), ``model/dir_pipe.m``
   * - F3
     - lost wake-up of a parked request
     - A read of line X matched entry 5 in R in the cycle that entry 5 retired and pulsed its wake-up, so the read parked after the pulse and was never woken.
     - high
     - A waiting request is checked in each cycle against the entry's valid bit, not a retirement pulse.
     - ``test=castout`` (retirement by last ack, fill completion and writeback completion), ``model/dir_pipe.m``
   * - F4
     - replay reordered and starved passes to one set
     - Core 1's eviction of Z, replayed behind a writer of its set, was overtaken by core 1's next read of Z and then cleared core 1's bit while core 1 held Z. A steady stream to one set replayed one pass without end.
     - high
     - No replay. A pass whose set equals the set of the pass in L holds in R until that pass has written.
     - ``model/dir_pipe.m`` (order per set and line, no starvation), ``test=same_set``
   * - F5
     - owned lines served and cast out from stale data
     - Core 5's read hit on Z, held modified by core 1, was answered from the data bank and left core 1 owning Z. A modified victim's writeback read the data bank before the owner's dirty ack had delivered its data.
     - high
     - The owner is downgraded first and a dirty ack sends ``WR_CORE``. The writeback waits for every ack, and the fill waits for the writeback read.
     - ``model/dir_msg.m`` (data values), ``test=castout``
   * - F6
     - victim line unprotected during its back-invalidation
     - V, shared by core 1, was the victim of entry e, whose CAM held only the new line. Core 5's read of V hit the old tag and set its bit, and the install then dropped V while core 5 held it.
     - high
     - Each entry holds its line and its victim line and the CAM matches both. A writeback or eviction of the victim line waits for the entry (the message model showed that a merge could land after the fill).
     - ``model/dir_msg.m`` (inclusion), ``test=castout``
   * - F7
     - core reset left stale credits, acks and completions
     - A core reset with 10 requests buffered and fills out for entries 0 to 4 left the mesh stop with 22 credits for 16 entries, and old acks and completions closed new entries 0 to 7.
     - high
     - ``rst_core_n`` also clears the mesh stop's and memory side's state toward the slice. The tracker keeps a mask of cores still to ack and drops, logs and counts stray acks and completions.
     - ``test=core_reset``, ``test=errors``
   * - F8
     - divided clock could not leave reset
     - The ``rst_ctrl_n`` synchronizer ran on ``clk_ctrl``, which stops while the phase flip-flop is reset to the closed value, so the control domain never saw its reset and its outputs stayed unknown.
     - high
     - Both synchronizers run on ``clk_core``, the synchronized control reset holds the phase open, and ``csr_phase`` is low in control reset.
     - ``test=ctrl_reset``, and the four-state reset simulation ``make reset-x`` (``runs/signoff_full.rst``: every control output known from cycle 5).
   * - F9
     - memory credits stalled hits
     - With ``mem_req_credit`` used up, a read that would hit was held at A because it might miss.
     - medium
     - A reserves only a response and a data-bank command. Room for a memory request or an invalidate is checked in L.
     - ``test=limits``
   * - F10
     - core events lost and register pulses doubled
     - A one-cycle parity strobe in a core cycle without a ``clk_ctrl`` edge was never logged, counters counted half their events, and one injection pulse corrupted two passes.
     - medium
     - Counters and error capture stay in the core domain. A register write reaches it as a level or a pulse in the cycle that the phase marks.
     - ``test=registers`` (counters against the model), ``test=errors`` (one corrupted pass)
   * - F11
     - L budget ended at clock-gated tracker entries
     - An allocation driving an ICGx1 enable had to arrive 140 to 210 ps before the edge, leaving no margin for compare, victim choice and decode.
     - medium
     - L registers the decision and a free entry chosen a cycle earlier. The entry and its gate enable are written from W.
     - ``runs/placed_timing.rst`` (worst L-stage paths, +99 ps and +132 ps after placement)
   * - F12
     - hit latency counted unstated stages
     - With an ingress write and an egress queue stage an unloaded hit took 7 cycles, and 9 behind two writers.
     - medium
     - A takes from the input register when the buffer is empty, and W loads the output register when its queue is empty and a credit is held.
     - ``test=latency`` (``FIGURE hit_latency_cycles``)
   * - F13
     - waiting requests held the request credits
     - Ten cores reading one line during a 200-cycle fill sat in the 16-entry ingress buffer, leaving 6 credits and at most 0.75 requests per clock for other lines.
     - medium
     - A waiting request moves to a 16-entry park store and frees its ingress entry and credit.
     - ``test=limits``
   * - F14
     - no hold repair on shift paths behind clock gates
     - With the gates' test enable held at 1 in the flow, the timer passed no clock through them, and about 6,500 flip-flops had unrepaired shift hold paths.
     - medium
     - The flow's constraints leave ``scan_en`` and ``test_mode`` free, and the sign-off mode files set them.
     - Shift-mode hold in the complete sign-off run, ``runs/signoff_full.rst`` (+7.3 ps at FF).
   * - F15
     - supply drop could not be shown
     - 42 mW of macros is about 60 mA per rail at 0.7 V against a 21 mV limit. Fed at every strap the drop hardly shows, and a channel without straps of both nets has long rails.
     - medium
     - Straps of both nets over every channel and arm, and the tile's connection points as the only sources.
     - Static drop in the complete sign-off run, ``runs/signoff_full.rst`` (2.15% VDD, 2.12% VSS, fed at the tile's bumps).
   * - F16
     - core arithmetic left out the keep-out
     - 282 x 201 um gives 53.4%, not 53%, over the core less the keep-out.
     - low
     - The core is derived from the first synthesis by the stated definition.
     - ``scripts/check_floorplan.py`` (utilization)

Second review
-------------

After the RTL freeze the plan was read again against the requirements, with five more cases worked through it.
Three of them held for the plan's text and are listed below.
In each the RTL already had the rule that the plan left out, so the plan was fixed and the RTL was not changed.
Each case below was seen to fail once with its rule broken in the RTL, by a patch in ``tests/faults/`` that the sign-off command's faults check plants in a copy of the project.
The other two did not hold, because the interface specification's core obligations already covered them: a core writeback that crosses an invalidate (the core acks dirty from its writeback buffer, and the late writeback is stale) and an invalidate that overtakes a hit's grant (the core holds the invalidate until its grant arrives).
Both now have bench cases too (``wb_crosses_inv`` and ``inv_passes_hit_response`` in ``test=castout``), and the specification states the order between the response and invalidate links and the order of data-bank commands.

.. list-table::
   :header-rows: 1
   :widths: 5 14 33 7 24 17

   * - id
     - finding
     - failing case
     - severity
     - fix or reason for none
     - covered by
   * - F17
     - last tracker entry and egress slots granted twice
     - Only entry 7 is free. Miss P chooses it in L and writes it in W a cycle later, while miss Q of another set is in L and still sees entry 7 free. Both banks can also choose it in one cycle, and two passes can take the last memory or invalidate slot, which W cannot refuse.
     - high
     - The plan now states the reservation rules: an entry offered to a busy L stage is withheld in the next cycle, a last free entry goes to one bank, and the room checks count every write of this and the next cycle.
     - ``test=limits`` (``last_entry_both_banks``, ``mem_queue_last_slot``, ``inv_queue_last_slot``, ``tracker_back_to_back_misses``)
   * - F18
     - same-line order broken while the older request parks
     - Eviction E matches an entry in R in the cycle in which the entry retires, waits in L and is in W on its way to the park store when read D of the same line reads in R. D no longer matches the entry and E is not yet parked, so D hits first and E then clears a bit that D relies on.
     - high
     - The plan now states that the request pool chains requests to one line in arrival order from arrival to completion, so D is not dispatched before E completes. From one core the sequence also breaks a core obligation, so the case uses two cores.
     - ``test=same_set`` (``order_while_parking``)
   * - F19
     - ``csr_phase`` and the gate enable drawn from one flip-flop
     - The plan had the phase flip-flop drive ``csr_phase`` and held it at the gate-open value in control reset, while ``csr_phase`` must be low then. With low as the mark, a tile that takes high as the mark drives the bus one core cycle off and has 1,111 ps in place of 2,222 ps, which sign-off does not see.
     - medium
     - ``csr_phase`` has its own flip-flop, low in control reset. High marks the edge, and the bus takes no transfer before the first marked edge.
     - ``test=ctrl_reset`` (``phase_marks_edges``), ``make reset-x``

Review of the set reservation
-----------------------------

The set reservation changes the architecture after the freeze, so the requirements, the plan, the interface specification and the proposed change were given to a reviewer who had not written it, before the RTL was changed.
The review worked concrete cases through the proposal, cycle by cycle where it mattered, and ran a small copy of the tracker's free-entry offer.
Six of its amendments were taken into the rules before the RTL was written: the reservation is taken and released at the end of L, a held request records the holder and wakes once the reservation is free or has passed to another holder, the stalled bit clears only at release or core reset, the holder goes first in its bank's arbiter, held requests rank with the parked ones while the direct path of their bank is closed, and a single free entry is offered to the stalled holder's bank.
The bench statement of the proposal (no later request to the set is invalidated before the miss's READ, counted from the miss's arrival) broke, because the miss can first wait for room without the reservation, and it now counts from the lookup that finds every way locked.

.. list-table::
   :header-rows: 1
   :widths: 5 16 35 10 34

   * - id
     - case
     - result
     - verdict
     - covered by
   * - F20
     - deadlock against the entries that hold the locks
     - Entries wait only for acks, completions and egress credits. A core holds an invalidate only for the grant of a request that has already passed, so no locking entry waits on a held request.
     - holds
     - ``model/dir_msg.m`` (drains with the reservation), ``locked_set_progress``
   * - F21
     - a second fully locked set in the same bank (32 to 40 entries)
     - A held request could miss a short release, two holders could be written, and a new miss could overtake a woken one. The first two are closed by the amendments. The pipeline model then showed a newer miss taking a released reservation while the older held request was between W and the pool, and a miss is now refused a free reservation while an older request of its bank is held behind it.
     - holds
     - ``model/dir_pipe.m`` fixed-order run and its variant, not reachable at 24 entries
   * - F22
     - both banks' reservations held and stalled
     - Holders are exempt from the stall rule, so the two never wait on each other, and the single free entry goes to the stalled banks by turns.
     - holds
     - argument only, needs 32 entries
   * - F23
     - holder still in the ingress buffer because the park store is full
     - An eligible holder that is not parked lost to every parked request of its bank. The holder now goes first.
     - holds
     - argument, the pipeline model always parks a waiting pass
   * - F24
     - when the stalled bit clears, and a core reset in mid-wait
     - If it cleared on re-dispatch, other passes could take the entry before the holder's lookup, and a stale bit after reset would hold every pass that needs an entry. It clears only at release or core reset.
     - holds
     - ``locked_set_stall_entry``, core reset during a stalled reservation (``test=core_reset``), ``model/dir_pipe.m``
   * - F25
     - one free entry offered to one bank while the holder waits for an entry
     - With the old offer the entry could go to the other bank in every cycle. It is now offered to the stalled holder's bank, and withheld after a busy L stage only if that pass may take it.
     - holds
     - ``locked_set_stall_entry``
   * - F26
     - holder waiting for memory or invalidate room
     - Every pass that needs room also needs an entry, so while the holder is stalled only the tracker's own bounded writes use the room.
     - holds
     - ``locked_set_stall_mem``, ``model/dir_pipe.m`` (egress room as an input)
   * - F27
     - control reset in mid-wait
     - The reservation is core-domain state and the control reset leaves traffic undisturbed, as the specification requires.
     - holds
     - argument only
   * - F28
     - sustained workload and hit latency
     - Only passes to a fully locked set, and passes that need an entry while a holder is stalled, are held. Plain hits never are.
     - holds
     - ``test=workload`` (994 requests per 1000 cycles), ``test=latency`` (7 cycles)
   * - F29
     - the holder's wake-up through the entry mask
     - A mask entry can retire in the holder's R cycle and be reused three cycles later. The mask is loaded at the end of L and the wake is sticky, so it is seen.
     - holds
     - ``model/dir_pipe.m``

Review of the clock gates
-------------------------

Release 1.1 puts clock gates in front of the registers that loaded only on an enable and were clocked in every cycle behind a hold multiplexer: the slots and pin word of each egress queue, the tracker's control registers, ack masks and outgoing message registers, and the R, L and W words of each bank.
The change comes after the freeze, so the requirements, the plan and the change alone were given to a reviewer who had not written it.
The review ran the frozen and the gated slice side by side on the same traffic and compared every output and the tracker's control state in every cycle: 32 runs of 60,000 cycles (8 seeds, 4 credit-return rates, 3 core resets in mid-traffic each, 585,188 requests), and the queue and tracker alone on free random inputs (8 seeds of 100,000 cycles), all without a difference.
Three of four planted faults in the gate enables were caught by these runs; the fourth changes only a dirty stray ack, which they do not send.

.. list-table::
   :header-rows: 1
   :widths: 5 18 45 8 24

   * - id
     - case
     - result
     - verdict
     - covered by
   * - G1
     - next value of every gated register with ``test_mode`` = 0
     - Each gate opens exactly when the frozen RTL loaded, and the queue slots keep the last writer's priority.
     - holds
     - the review's side-by-side runs, the bench
   * - G2
     - core reset, also in mid-traffic
     - Every register that has a reset sits behind a gate that the reset opens. Leaving the reset out of the pin word's enable gave 1,071 differences, seen only with a reset in mid-traffic.
     - holds
     - the review's runs; ``test=core_reset`` resets the core in mid-traffic
   * - G3
     - entry allocated and acked in the same cycle
     - Only free entries are allocated and an ack needs a valid entry, so the allocation wins, as before.
     - holds
     - the review's runs (stray acks to the entry being allocated)
   * - G4
     - queue push and pop of the same slot
     - Only on overflow, which the room checks exclude; both read the old word.
     - holds
     - the review's unit runs
   * - G5
     - branches that run whenever a gate is open
     - The pin word's else branch runs only on a bypass send, the ack mask's only on an ack to the entry, the control registers' only while the entry is valid.
     - holds
     - argument and the review's runs
   * - G6
     - four-state start before the reset
     - While the reset is still unknown, a gate passes an unknown edge and the RTL reads 0 in some unloaded words where the frozen RTL read X. After the reset every enable is known.
     - note
     - ``make reset-x`` runs on the RTL and the routed netlist, from the reset on
   * - G7
     - ``test_mode`` = 1 outside shift
     - Every gate is open in capture, as the gates of release 1.0 were, so logic that only drives gate enables is not observed by scan test. The requirements set no capture mode or test coverage.
     - note
     - plan, section Clocks and test
   * - G8
     - late gate enables
     - The queue slot enables (push count, pointer add, slot decode), the R-stage gate, the ack-mask gates and the data-bank message gate come deepest. A gate's enable needs its setup before the gate's own clock, which comes earlier than its registers'.
     - note
     - sign-off ``slack`` at SS on the gates' enable pins
   * - G9
     - enables computed from the registers they gate
     - The gate's latch is closed while the clock is high, so a register that changes after the edge cannot glitch its own clock.
     - holds
     - argument
   * - G10
     - the plan's text on clock gates
     - It listed only the gates of release 1.0 and said that every tracker gate enable comes from W's registers.
     - fault, fixed
     - plan, sections Clocks and test and Clock tree
   * - G11
     - lint
     - The first version drove elements of the queue's store from separate gated blocks, which Verilator's lint flags. Each slot now has its own registers.
     - fault, fixed
     - ``verilator --lint-only -Wall``: no multiple-driver warning
   * - G12
     - pin registers and the ECO revision
     - A port's data word is now on a gated branch while its valid bit is not, and the data-bank words stay behind their queue's gate in the ECO revision.
     - note
     - sign-off ``clocks`` (port skew), ``make check-eco-tree``
   * - G13
     - cell count and utilization
     - The hold multiplexers of about 5,000 register bits go and about 120 gates come.
     - note
     - plan, section Cell count
   * - G14
     - release status
     - Both revisions have to be built and signed off again on the new RTL.
     - note
     - the release run of release 1.1
   * - G15
     - power
     - Gates of valid entries and of the bank stages are open much of the time on the sustained workload, so the saving comes mostly from idle slots, entries and links.
     - note
     - sign-off ``power`` on the sustained workload

The review also asked for two bench cases, a core reset with messages in the pin registers and a stray ack in an entry's allocation cycle. They are not added, and G2 and G3 rest on the review's runs and on ``test=core_reset``.

Review of the release 1.2 repairs
---------------------------------

Release 1.2 changes the RTL after the freeze to repair four defects: the arbiter's ranking of waiting requests, the order of responses on the response link, the cycle in which a WB_ACK may follow its ``WR_CORE``, and the reset of ``INJECT.ARM``.
The requirements, the plan, the interface specification and the change were given to a reviewer who had not written it, twice: first on a version with one queue for all pass responses, then on the final response link.
The first review ran the bench's directed runs and random runs (seeds 1 to 300 at 24 entries and 1 to 150 at 40 entries, about 1.9 million cycles at 24 entries, on release 1.1 and on the repaired RTL), and drove the response link alone with random traffic against a model of the intended behaviour (40 seeds, 1.76 million cycles), where a planted mutant that released entry answers on the data-bank count of the current cycle was caught.
Its first finding, that a WB_ACK held for its ``WR_CORE`` blocked the later responses of both banks, led to the final response link, with a queue per bank, a queue for held WB_ACKs and the oldest pass response first.

.. list-table::
   :header-rows: 1
   :widths: 5 18 45 8 24

   * - id
     - case
     - result
     - verdict
     - covered by
   * - R1
     - hit latency under load with one pass-response queue
     - A WB_ACK waiting for its ``WR_CORE`` behind fills on the data-bank link held every later pass response of both banks, and hits took 8 to 10 cycles at 80% of a request per clock.
     - fault, fixed
     - the final response link; ``test=latency``
   * - R2
     - queue overflow
     - The room checks hold every queue at or below its depth: a bank starts a pass only while its queue and its passes past A leave one place, and the tracker chooses an answer only while its queue has a place after the answer entering.
     - holds
     - the review's unit runs (first version), the bench
   * - R3
     - push and pop in one cycle, bypass from an empty queue, credits withheld, an answer passed over 15 times
     - No difference from the model on the pins.
     - holds
     - the review's unit runs (first version)
   * - R4
     - a release mark passed before its message arrives
     - A pass response is pushed in the cycle its ``WR_CORE`` enters the data-bank queue, so the data-bank count including the command loading the pins now cannot pass its mark. Entry answers keep the registered count, because the tracker sets their hold a cycle ahead.
     - holds
     - argument, and the planted mutant in the unit runs
   * - R5
     - WB_ACK in the cycle of its ``WR_CORE``
     - Safe only if the data bank takes the line from the writeback buffer before the core can free the buffer on the WB_ACK.
     - note
     - integration notes, section Pins
   * - R6
     - order of responses to one core and line
     - A valid entry holds every request to its line until its answer has left, each queue keeps its order, and a core has one request outstanding per line.
     - holds
     - the bench's order checks in every run
   * - R7
     - tracker retirement on the answer count
     - The answer count reaches an answer's mark only once that answer is at the pins, and always reaches it.
     - holds
     - the review's unit runs
   * - R8
     - the park-place choice by pool index
     - Eligibility does not read the park bit, so where a request waits changes only when its credit returns.
     - holds
     - ``waiting_request_order``
   * - R9
     - the direct path from the pin register
     - A new request of another set can go ahead of a pool request woken in that cycle, once per wake.
     - note, specification corrected
     - interface, section Waiting requests
   * - R10
     - the set-reservation rules (F21 to F25)
     - The holder still goes first and the refusal rule is unchanged; held requests now rank by age, which already puts them ahead of younger new requests.
     - holds
     - ``test=same_set``, ``test=limits``, ``test=core_reset`` at 24 and 40 entries
   * - R11
     - control fields and a core reset
     - ``ARM`` survives a core reset; ``PARITY_EN``, ``IRQ_ENABLE``, the injection way and ``IRQ_STATUS`` reset only with the control reset, and the error log and counters are core-domain state, as specified.
     - holds
     - ``reset_keeps_inject``
   * - R12
     - an armed injection in the first cycle of a core reset
     - A pass still in W in that cycle can take the injection, which the reset then leaves unlogged and uncounted.
     - note, not repaired in release 1.2
     - argument only
   * - R13
     - a new arm written in the cycle of an injection
     - The local taken flag stays set, so ``ARM`` reads 1 and nothing is injected until ``ARM`` is written 0 or a reset comes. The fault is older than release 1.2.
     - fault, not repaired in release 1.2
     - argument only
   * - R14
     - the bench's LRU-tree check in random traffic
     - It fails on random seed 99 with the repaired RTL and on seed 129 with release 1.1, outside the bench's three random seeds. Whether the bench's model or the RTL is wrong was not found.
     - note, open
     - random runs of the review
   * - R15 to R17
     - build file list, timing and cell count, other class rankings
     - The new module is in the file list; the new enables lie on paths the clock-gate review already named (G8); the tracker's turn-taking and its one-cycle-late retirement affect no target.
     - note
     - sign-off ``slack``, ``goals``

The second review, of the final response link, ran the bench's random runs (seeds 1 to 100 at 24 and at 40 entries) and a property check of the response link with its data-bank queue, driven by abstract banks and tracker (210 seeds of 20,000 cycles), which checks per-line order, a WB_ACK against its ``WR_CORE``, an entry answer against its last command, the queue bounds, the 15-cycle bound and delivery of every message.
Its three faults were repaired before the release run, and random seed 40 at 24 entries, which showed S1, passes since.

.. list-table::
   :header-rows: 1
   :widths: 5 18 45 8 24

   * - id
     - case
     - result
     - verdict
     - covered by
   * - S1
     - a WB_ACK in its own queue and an older response to its line in the bank queue
     - The set hold kept the older response (an EVC's WB_ACK) behind the younger WB_ACK, which then answered first. A held WB_ACK now enters its own queue only from an empty bank queue.
     - fault, fixed
     - ``test=random`` seed 40 (24 entries) and seed 2 (40 entries) failed the per-line order check; seed 40 passes since
   * - S2
     - an entry answer forced past an older response to its line
     - After 15 cycles an answer could leave while an EVC's WB_ACK to its line still waited in a bank queue. An answer now waits while its bank's queue holds a response.
     - fault, fixed
     - the review's directed property run
   * - S3
     - the bound on a late WB_ACK's wait
     - When both counters reached 15 the answer went and the WB_ACK's counter wrapped, so the WB_ACK could wait longer. Both counters now stop at 15.
     - fault, fixed
     - argument, and the review's property runs
   * - S4 to S7
     - overflow of the bank, WB_ACK and answer queues, two held WB_ACKs in one cycle, the same-cycle release
     - Every queue stays within its depth; a release count never passes its mark.
     - holds
     - argument and the review's property runs
   * - S8
     - a deadlock through the set hold
     - None: a WB_ACK waits only for its ``WR_CORE``, and the data-bank queue always drains. Stamp wrap after long-withheld credits changes only the order among banks.
     - holds
     - argument, ``test=limits``
   * - S9, S10
     - the queue's occupied mask, reset
     - Correct for depths 4 and 8; every queue, count, credit and the pass clock clear with the core reset.
     - holds
     - ``test=core_reset``, ``test=ctrl_reset``
   * - S11, S12
     - 40 entries, latency and throughput
     - Nothing in the response link depends on the tracker size; the latency run gives 7 and the workload 994 requests per 1000 cycles.
     - holds
     - the bench
   * - S15
     - the bench's LRU-tree check in random traffic
     - Random seed 92 at 24 entries fails it, as R14.
     - note, open
     - random runs of the review

The bench's latency run, repeated on 40 seeds of its loaded traffic after the repairs, stays within 7 cycles on 36 of them. On the other four a WB at 80% of a request per clock is answered in 8 to 10 cycles: its WB_ACK was released in time, but it waited in the WB_ACK queue behind one that the data-bank link had made late, and so went after the pass responses too. This is open.

Review of the release 1.3 repairs
---------------------------------

Release 1.3 changes the RTL after the freeze to repair three defects: a WB_ACK held for its ``WR_CORE`` that waited in its bank's queue whenever that queue was not empty, a new request that reached a busy bank one cycle late through the pool, and an ``INJECT.ARM`` written in the cycle of an injection that stayed armed and injected nothing more.
The requirements, the plan, the interface specification and the change against release 1.2 were given to a reviewer who had not written it, twice: first on a version in which a late WB_ACK stayed in the WB_ACK queue, then on the final version, which moves it to a register of its own.
The first review worked the new logic through by hand and ran the committed testbench on the repaired RTL: the sign-off bench run at 24 entries (15 of 15 items, 994 requests per 1000 cycles, 7 cycles), random seeds 1 to 300 at 24 entries (2.03 million cycles) and 1 to 150 at 40 entries (1.01 million cycles), the latency run on seeds 1 to 40 at both sizes, and the other eight directed runs at 40 entries.
Every run passed except the latency run on seeds 8, 14, 16 and 27 at both sizes (T6), which led to the late register of the final version (T19).
For comparison it ran release 1.2 on random seeds 1 to 300 and latency seeds 1 to 40 at 24 entries.
Temporary monitors bound to the response link, the request ingress and the register block counted the events named below, and a temporary bench case armed ``INJECT`` at 12 offsets against a lookup and at 10 offsets against a core reset, on both releases.
Cycle counts are those of the runs that pass, because a failing run stops before its monitor reports.

.. list-table::
   :header-rows: 1
   :widths: 5 18 45 8 24

   * - id
     - case
     - result
     - verdict
     - covered by
   * - T1
     - a held WB_ACK behind an older response of its bank
     - The WB_ACK now enters its own queue with the number of its bank's queued responses after this cycle's pop, and that number falls with every later pop of its bank. All 11,458 held WB_ACKs at 24 entries and 6,290 at 40 entered their own queue, 353 and 158 of them with responses ahead. Release 1.2 put 343 of 11,405 into a bank queue on the same seeds, where they held later responses.
     - holds
     - the review's monitor on random and latency runs
   * - T2
     - an EVC's WB_ACK queued in the bank queue, then a held WB_ACK to the same line (S1)
     - The later WB_ACK counts the EVC's and leaves only after it. It holds back responses to its set only from count 0, so it never holds back an older one. A younger response to the set is queued behind the counted ones and reaches the head only once the count is 0, when the hold applies.
     - holds
     - argument, the per-line order check in every random run (seed 40 included)
   * - T3
     - deadlock through the set hold or the queue's order
     - The set hold matches only responses of the same bank. Two entries of one bank count down on the same pops, and the younger never has the smaller count, so an entry at 0 never holds back a response that an older entry still counts. The head's count waits only for bank responses, which wait for credits, age and released holds.
     - holds
     - argument, no run hung
   * - T4
     - WB_ACK against its ``WR_CORE``, entry answer against its last command, queue depth, the 15-cycle bound
     - The release marks are unchanged and the count only adds a condition. Bank 1's push allows for bank 0's push in the same cycle, so the queue stays within 4. Both turns and the wait counter now use the released head with count 0.
     - holds
     - the bench's order checks in every run
   * - T5
     - a fifth held WB_ACK while four wait
     - Not reached in 3.53 million monitored cycles: no held WB_ACK entered a bank queue and the WB_ACK queue never held four. It needs five WB_ACKs held at once, that is WB passes of both banks in about five consecutive cycles while five or more commands are ahead in the data-bank queue. Such traffic was not built.
     - note, repaired in release 1.4 (U1)
     - the review's monitor
   * - T6
     - a WB_ACK released in time behind a late one in the WB_ACK queue
     - The queue leaves in order over both banks and the late rule reads the head's age, so a WB_ACK released in time waits behind one that the data-bank link made late, then counts as late itself and goes after the pass responses. Latency seed 14 at 80% shows it: the WB_ACK of set 0x199 entered at age 3 behind the late WB_ACK of set 0x183, reached the head at age 6 and left after two pass responses, so the WB took 10 cycles. Seeds 8, 14, 16 and 27 fail the latency run with WBs at 8, 10, 8 and 9 cycles at both sizes, as on release 1.2. The Order text proposed for the interface, that a later pass response does not wait for a WB_ACK that waits for its ``WR_CORE``, does not hold for WB_ACKs. Taking the late mark in each entry when its own hold clears would let such a WB_ACK keep its age.
     - fault, repaired (T19)
     - ``test=latency`` seeds 8, 14, 16, 27
   * - T7
     - the late rule against the new count
     - A WB_ACK whose count keeps it past age 6 after its ``WR_CORE`` has left is treated as late, though the data-bank link did not delay it, and goes after the pass responses. In release 1.2 it would have left in its bank queue's order. The latency run's results did not change.
     - note
     - argument only
   * - T8
     - other waits of a pass response behind a held WB_ACK
     - Apart from T5 and T6, only the set hold remains: a response to the set of a WB_ACK at count 0 waits for that WB_ACK's ``WR_CORE``, even for another line. With a credit held, this kept back a ready response in 1,185 cycles of the random runs at 24 entries (856 on release 1.2). The latency run leaves such hits out by their set.
     - note
     - the review's monitor, plan section Bank pipeline
   * - T9
     - a new request staged from the pin register, and the same-line chain
     - It is staged only while no request of its set is in the pool, so it has no chain and no older request of its set. It is written with its pool index and marked in flight, so the pool never grants it a second time.
     - holds
     - ``test=same_set``, ``test=limits``, random runs at both sizes
   * - T10
     - age order and overtaking
     - The pin register's request is staged only when no pool request of its bank is chosen, so it never passes a request eligible in that cycle. A request that becomes eligible one cycle later is passed by it, once, because the direct path stays closed while the staging register is full. The monitor counted this 318 times in random seeds 1 to 300 at 24 entries. The bound of once each time a request becomes eligible holds, but the overtaking request now also goes to a busy bank, which the interface (Waiting requests) and the plan (Park store and wake-up) do not name.
     - note, specification to correct
     - the review's monitor, ``waiting_request_order``
   * - T11
     - set reservation rules
     - The staging path reads the same eligibility as the direct path, which is closed while a request of the bank waits on its reservation. The one-cycle delay of that flag is unchanged, and the refusal rule keeps a free reservation from a younger staged request.
     - holds
     - ``test=same_set``, ``test=limits``, ``test=core_reset`` at 24 and 40 entries
   * - T12
     - early credits and park places
     - A staged pin request excludes a pool grant of its own bank, so at most three early credits come in one cycle. Each is counted once in the early count and in the credits owed. With three parks that needs six of the seven places checked, as before. A pin request staged without a reserved place returns its credit at its end or park, as on the direct path.
     - holds
     - argument, ``test=limits``, random runs
   * - T13
     - timing of the staging load
     - The staging decision comes from the OR of the bank's age choice and now also drives the arriving request's pool bits, the early count and the credits owed.
     - note
     - sign-off ``slack``
   * - T14
     - ``ARM`` written in the cycle of an injection (R13)
     - In the bench case the second arm acted in the cycle of the first injection at write offsets 1 and 2. Release 1.2 then read ``ARM`` 1 after two more lookups with no second injection. The repair corrupted the next lookup and read ``ARM`` 0, so every arm that acted after the previous injection corrupted exactly one lookup.
     - holds
     - the review's bench case on both releases
   * - T15
     - two arms with no lookup between them, and the way field
     - Two such arms give one injection, on the way of the later write. A write changes the way of a pending arm at its ``clk_ctrl`` edge, a cycle before its own arm acts. The specification's next lookup after each write is the same lookup, so this is consistent.
     - note
     - the review's bench case (offset 0), argument
   * - T16
     - an armed injection in the first cycle of a core reset (R12)
     - At reset offset 2 the pass of the case's request was in W in the first cycle of the synchronized core reset. It took the injection, and the error log and counters, which the reset clears at the same edge, kept nothing of it. After the walk ``ARM`` read 0, so no lookup after the walk was corrupted. ``IRQ_STATUS`` was not checked. At offsets 0 and 1 ``ARM`` survived the reset as specified. Release 1.2 behaves the same. A copy with both ``inj_apply`` terms gated by the core reset kept ``ARM`` at offset 2 and passed ``test=errors``, ``test=core_reset`` and ``test=registers``.
     - fault, open
     - the review's bench case on both releases and on the gated copy
   * - T17
     - control reset with an armed injection
     - The synchronized control reset clears ``ARM`` at its first edge. A pass in W in that cycle can still take the injection, which is logged and counted without setting ``IRQ_STATUS``, as the specification allows for an error during a control reset.
     - note
     - argument, ``test=ctrl_reset``
   * - T18
     - the bench's LRU-tree check in random traffic (R14, S15)
     - Release 1.2 failed it on random seeds 50, 92 and 149 at 24 entries. The repaired RTL passed every random seed run. The repair changes the timing of passes, so this does not show that the cause is gone.
     - note, open
     - the review's random runs

The second review read the final version's change against the first and ran the testbench on it with temporary monitors in the request ingress and the response link: random seeds 1 to 200 at 24 entries (1.35 million cycles) and 1 to 100 at 40 entries (0.68 million cycles), the latency run on seeds 1 to 40 at both sizes, and the eight other directed runs at both sizes, 396 runs in all, every one of which passed.
The testbench it ran was the committed one before the latency run's random-bank traffic was added, and the RTL differed from the final one only in a comment (T25).
The monitors checked in every dispatch that the stamp equals the request's arrival cycle modulo 16, which held in all 1.41 million dispatches, and counted the events named below.

.. list-table::
   :header-rows: 1
   :widths: 5 18 45 8 24

   * - id
     - case
     - result
     - verdict
     - covered by
   * - T19
     - a WB_ACK released in time behind a late one (T6)
     - A WB_ACK released at age 6 or more while the late register is free moves to the register, and the WB_ACK behind it reaches the head in the next cycle. The latency run now passes on seeds 8, 14, 16 and 27 at both sizes. The register took 1,145 WB_ACKs in the random runs at 24 entries, 594 at 40, and 107 in the latency runs at each size; each left once.
     - holds
     - ``test=latency`` seeds 1 to 40, the review's monitor
   * - T20
     - a second late WB_ACK while the register is full
     - It stays at the head of the WB_ACK queue until the register is free, and the WB_ACKs behind it wait. This happened in 468 cycles of the random runs at 24 entries, 23 at 40 and 17 in the latency runs at each size, in 2 of those 17 cycles with a WB_ACK behind it. In the random runs at 24 entries a WB_ACK second in the queue reached age 5 while waiting behind the head 20 times, and so turned late. The text that the WB_ACKs behind a late one keep their time holds only for the first.
     - fault, open
     - the review's monitor; the plan's and the interface's text now name the case
   * - T21
     - a WB_ACK at the head to the set of the late one
     - The head waits for the late WB_ACK of its set to leave, so that one line's answers keep their order, and the WB_ACKs behind it wait with it: 342 cycles in the random runs at 24 entries, 301 of them with WB_ACKs behind. The same set hold kept back bank responses in 2,465 cycles and entry answers in 2,586 at 24 entries (770 and 2,286 at 40). None of it was seen in the latency runs.
     - note
     - the review's monitor, the bench's per-line order checks
   * - T22
     - stamp order across the 16-cycle wrap
     - Stamps are compared modulo 16 and order two responses only while their requests arrived less than 8 cycles apart. In the random runs at 24 entries 596,103 of 838,379 dispatches carried a request that had waited 8 cycles or more (up to 1,860, behind locked sets), so two such responses can go in the wrong age order. The order of one line's responses does not rest on the stamps, since a line belongs to one bank and its responses share a queue or wait for the set hold. In the latency runs at 40 entries 44 of 89,204 dispatches had waited 8 cycles or more; whether any of them was a hit that the latency run counts was not looked at.
     - note
     - the review's monitor; the plan now says so
   * - T23
     - the 15-cycle bound for the late register
     - The late register's wait counter counts only cycles in which a response could leave. It reached 15 in 2 cycles of the random runs at 24 entries and in 1 cycle of the latency runs at each size, and the late WB_ACK left in the first such cycle in which a response could leave. The register held one WB_ACK for up to 1,067 cycles in random traffic, in which the bench withholds response credits for long stretches.
     - holds
     - the review's monitor
   * - T24
     - a fifth held WB_ACK while four wait (T5)
     - Not reached in 2.58 million monitored cycles. Release 1.4 repairs it (U1, U2).
     - note, repaired in release 1.4
     - the review's monitor
   * - T25
     - the comment on the pass clock
     - It still said that the count marks the cycle in which a pass starts in A, while the stamps are now arrival cycles. The comment now says so.
     - repaired
     - reading
   * - T26
     - the plan's and interface's text on the response link
     - It did not say that an entry answer also waits for a WB_ACK of its set in the WB_ACK queue or the late register, that a hit waits for a late WB_ACK of its set, or T20 and T22. The text now says each.
     - repaired
     - reading

Review of the release 1.4 repair
--------------------------------

Release 1.4 changes the RTL after the freeze to repair one defect: a fifth WB_ACK held for its ``WR_CORE`` while four waited went into its bank's response queue, and the later responses of that bank, hit grants included, then waited for the data-bank link.
A writeback that writes its line now waits in L until the WB_ACK queue has a place for its WB_ACK.
The requirements, the plan, the interface specification and the change against release 1.3 were given to a reviewer who had not written it.
The review read the change and ran the testbench as committed before the case ``fifth_held_wb_ack``, on the repaired RTL and on release 1.3: random seeds 1 to 200 at 24 entries (1.36 million cycles) and 1 to 100 at 40 entries (0.68 million cycles), the latency run on seeds 1 to 40 at both sizes, and the eight other directed runs at both sizes, 396 runs on each.
The two releases gave the same output in every run, and every run passed except random seeds 55 and 171 at 24 entries and seed 7 at 40, which fail the LRU-tree check on both (T18).
Because no bench run reached the new wait, the review also wrote a temporary directed case of its own (eight returning fills, three hits, 6 to 16 writebacks over both banks and three more hits, in 60 settings at each size) and ran it on both releases and on three planted faults of the room count.
Temporary monitors counted held WB_ACKs put into a bank queue, lookups that waited for a WB_ACK place and their longest wait, cycles with four WB_ACKs queued, and the other events named below.

.. list-table::
   :header-rows: 1
   :widths: 5 18 45 8 24

   * - id
     - case
     - result
     - verdict
     - covered by
   * - U1
     - a held WB_ACK that still finds the WB_ACK queue full
     - Only the W stages push, and a pass in W is the pass that L let through in the cycle before, with the same condition. The next cycle's count is at most the queued WB_ACKs and those of this cycle's W stages; bank 0 pushes first, and bank 1 also counts a writeback in bank 0's L. A WB whose ``WR_CORE`` reaches the pins in its W cycle is counted though it goes straight to its bank (13,633 in the random runs at 24 entries). No held WB_ACK entered a bank queue in 792 bench runs and 120 runs of the review's case. Without the W stages in the count the monitor fired in 40 of 60 runs of that case, all failing on a WB_ACK before its ``WR_CORE``; without bank 0's L it fired in 1; with a queue of one place in 18 of 26 bench runs.
     - holds
     - argument, the review's monitor and planted faults
   * - U2
     - the bench's reach of the new wait
     - No committed run waited for a WB_ACK place, and release 1.3 never let a writing WB pass with the queue full by the new count: the queue held four WB_ACKs in 332 cycles of the random runs, never with a writing WB in L. The review's case reached the fifth held WB_ACK on release 1.3, whose hits then took up to 17 cycles, against 8 with the repair.
     - fault, repaired
     - the bench case ``fifth_held_wb_ack`` (``test=latency``), which fails on release 1.3
   * - U3
     - a writeback that never gets a place
     - The wake follows the room of the writeback's bank, and no wake came late. The data-bank link drains one command a cycle, so the held WB_ACKs leave and the room returns. The longest wait in the review's case was 23 cycles, with at most 3 lookups. No bound is given: a woken writeback can lose the place to newer writebacks already past A, and bank 0 goes first (37 waits in bank 1 came only from a writeback in bank 0's L).
     - note
     - the review's case; the plan and interface now say that a WB_ACK place may go to a newer writeback
   * - U4
     - per-line order behind a waiting writeback
     - A later request to the line depends on the writeback until the writeback leaves W without waiting, so it stays behind. A cast-out of the line while the writeback waits makes it a stale writeback; this was not reached.
     - holds
     - argument, the bench's per-line order checks
   * - U5
     - the set reservation
     - A writeback is never the reservation holder and is never held back by a reservation, so the holder never waits for a WB_ACK place, and the stalled mark needs no new cause.
     - holds
     - argument; 0 in the review's monitor
   * - U6
     - parity injection into a waiting writeback
     - An injection acts on the next lookup, one whose request then waits included, and is counted once, as for the other causes. No run injected into a writeback that waited for a place.
     - holds
     - argument only
   * - U7
     - a core reset while a writeback waits
     - The pool, its causes and wakes, the WB_ACK queue and both banks reset with the core. The core-reset runs pass at both sizes, but none had such a writeback waiting at the reset.
     - note
     - argument, ``test=core_reset``
   * - U8
     - hit latency and throughput
     - The latency figure is 7 in all 80 latency runs, and the workload gives 994 requests per 1000 cycles at 24 entries and 993 at 40, as on release 1.3. In the review's case the worst hit took 15 cycles, behind lookups of older waiting writebacks and their writing passes in its bank, which the limit counts as writes ahead of it. A writeback that waited comes back with an old stamp, so its WB_ACK is late, and cycles in which a late WB_ACK held the queue's head rose from 31 to 45.
     - holds, note
     - the latency and workload runs; the review's traced run
   * - U9
     - stamps of writebacks that waited
     - A writeback can now wait over 16 cycles (23 seen), so its stamp can wrap and look young. The age order holds only within 8 cycles (T22), and this makes that limit reachable for writebacks.
     - note
     - argument
   * - U10
     - the text of the plan, the interface and the README
     - The interface's first wording counted only the queued WB_ACKs, and said that other responses never wait for the data-bank link, against the same-set rule. The README and T24 still named the fifth WB_ACK as open, and the README a surviving mutant in the bank queue's release mark, which no longer exists. The plan lacked its RTL-freeze row. Each now follows the repair.
     - repaired
     - reading
   * - U11
     - earlier failures
     - The LRU-tree check fails on random seeds 55 and 171 at 24 entries and 7 at 40 on both releases (T18), and the planted fault ``arrival_no_dependency`` applies only with fuzz.
     - note
     - the review's random runs

Review of the release 1.5 repair
--------------------------------

Release 1.5 changes the RTL after the freeze to repair one defect of the response link: on release 1.4 an entry answer could leave only in a cycle in which its bank's queue of pass responses was empty, so with response credits returned one at a time and read hits of its bank arriving faster than the link drained, a fill's grant waited until the hit stream stopped.
An entry answer now notes, in its first cycle at the head of the answer queue, the responses of its bank, the WB_ACKs and a late WB_ACK queued ahead of it, and waits only for those (the WB_ACKs only when to its set). Its passed-over count runs to 63, and it goes first after 15 passed-over cycles when its bank's queue is empty or the cycle before held no response credit, and after 63 in any cycle.
The requirements, the plan (Bank pipeline, Hit latency, RTL freeze), the interface specification (Order) and the change against release 1.4 were given to a reviewer who had not written it, with the testbench of release 1.4, which the change leaves as it was.
The review ran that testbench with temporary monitors in the response link on release 1.5 and on release 1.4: random seeds 1 to 200 at 24 entries (1.36 million cycles) and 1 to 100 at 40 entries (0.68 million cycles), the latency run on seeds 1 to 40 at both sizes, and the eight other directed runs at both sizes, 396 runs on each release. Every run passed except random seeds 55 and 171 at 24 entries and seed 7 at 40 on release 1.4, which fail the LRU-tree check (T18).
On release 1.5 it also ran random seeds 201 to 500 at 24 entries and 101 to 250 at 40 (3.07 million cycles), repeated the random and latency runs at 24 entries on both releases with further counters, and wrote three temporary directed cases of its own: a fill grant behind a stream of read hits of its bank on slow response credits (the defect), the same stream with a core reset and a control reset while an answer waits, and an EVC whose WB_ACK waits in its bank's queue while an entry answers a later RD_X of the line.
It also ran copies with the answer clock gate forced on and with four planted faults of the new wait. In all about 2,400 runs and 19 million cycles.
The monitors checked at every answer sent that no response of its bank queued before it became the head, and no WB_ACK to its set queued before then, was still waiting, and counted the events named below.
Synthesis, timing, equivalence, mutants, the scan and four-state simulations and the sign-off command were not run on release 1.5, and the bench case that the plan's RTL-freeze row names was not run, because the testbench given does not contain it.

.. list-table::
   :header-rows: 1
   :widths: 5 18 45 8 24

   * - id
     - case
     - result
     - verdict
     - covered by
   * - V1
     - the defect: a fill grant behind a stream of read hits of its bank on slow credits
     - In the review's case, core 0 holds 64 lines of bank 0 shared, 31 cores read and evict them as fast as the link allows, and a RD_S of core 31 misses in bank 0 while the mesh stop returns one response credit in six cycles. On release 1.4 the grant did not leave during the 5,000-cycle stream (833 responses left meanwhile) and left 5,189 cycles after its request, once the stream stopped (5,102 with one credit in three cycles). On release 1.5 it left 353 cycles after its request (176 with one credit in three), with 22 responses ahead of it once its ``FILL`` was out: the 7 of its bank that it had noted and 15 passed-over cycles, after which it took the first credit that followed a cycle without one. The same at 40 entries.
     - fault, repaired
     - the review's case, both releases and both sizes
   * - V2
     - order to one line: the answer's first cycle at the head, the head changing after a send, a push into the answer queue as the head leaves
     - An older response to the answer's line is queued before the answer exists: a later request to the line is looked up only after the older pass has left W, and its entry answers only after it is allocated. In its first cycle the answer uses the live counts, and what it notes includes the pushes of that cycle. No answer left ahead of a response of its bank or a WB_ACK to its set that was queued before it became the head. In the random runs at 24 entries the head changed in the cycle after a send 133,456 times, an answer was pushed as the head left 34,072 times, and an answer became the head with a WB_ACK to its set queued 897 times. In the review's EVC case an entry's ``GNT_M`` became the head 6 times in each of three settings with the EVC's WB_ACK to its line in its bank's queue, and left after it on both releases.
     - holds
     - argument, the review's monitor and EVC case, the bench's per-line order checks
   * - V3
     - order to one line: a WB_ACK moving to the late register, both WB_ACK pushes in one cycle, slot pointer wrap
     - A noted WB_ACK that moves to the late register is followed there, in the first cycle and later (103 times each at 24 entries in the random runs, all to the answer's set), and two pushes in the answer's first cycle are both noted (10 random, 56 latency). The slot pointers are two bits on a queue of four, so they wrap with the queue's own. A planted fault that stops following the moved WB_ACK passed all 200 random seeds with the monitor clean, because an answer passes a late WB_ACK only through the 15 and 63 turns, and that never came with one to its set in the register.
     - holds, note
     - argument; the moved WB_ACK's path is not exercised
   * - V4
     - the bench's reach of the new order rule
     - No bench run put an older response to the answer's line in a queue (0 in all runs), so the per-line order checks cannot fail on this rule. Planted faults that ignore the noted responses of the answer's bank, or the WB_ACKs to its set, passed all 40 random seeds without the review's monitor. With it they failed 2 and 22 of 46 runs, and a fault that reads only the noted values, never the live counts of the first cycle, hung all 46.
     - note, open
     - the review's monitor and planted faults
   * - V5
     - a hold of the head answer renewed by newer responses
     - The noted count of its bank only falls, on pops of that bank, and the noted WB_ACK slots only clear, so newer responses do not renew a wait. Each noted response leaves by the link's own turns, which are bounded. The credit turn fired 49 times in the random runs at 24 entries and 13 at 40. The 63 turn fired in no bench run (the longest passed-over count was 29) but did in the review's case with both banks streaming after a credit hold: the answer left in the cycle after its 63rd passed-over cycle, 95 times in 45 runs.
     - holds
     - argument, the review's monitor and stream case
   * - V6
     - the bound stated in the plan and the interface
     - The plan says that an answer leaves after at most the 8 responses of its bank, the 5 WB_ACKs queued ahead of it and 63 cycles in which it could have left. While its noted responses drain, the other bank's responses that are older by stamp, and WB_ACKs of other sets, also go first, and they count neither way. Stamps order only within 8 cycles (T22), so after a credit hold the other bank wins about half the turns. In the review's stream case with both banks (seed 2, credits held for 50 cycles) a ``GNT_S`` of bank 0 to core 3 saw 15 responses leave after its ``FILL`` before it could leave, with 6 of its bank noted and no WB_ACK of its set, then 63 more: 78 against the stated 76. The RTL also notes a response pushed in the answer's first cycle, which the interface's wording leaves out. The plan's statement that a late WB_ACK passed over 15 times goes first does not hold against an entry answer's or an on-time WB_ACK's turn, which come first in the choice; that was not reached.
     - fault, repaired
     - the review's stream case and monitor; the plan now counts the other bank's responses and the WB_ACKs that go first, says that a late WB_ACK goes before the pass responses, and the interface names the responses queued in the answer's first cycle
   * - V7
     - the record of the repair
     - The plan's RTL-freeze row names the bench case ``fill_grant_past_hit_stream``, which the testbench given does not contain, and gives the number of hits as NNNN. No committed test fails on release 1.4.
     - fault, repaired
     - the bench case ``fill_grant_past_hit_stream`` (``test=latency``), which fails on release 1.4 (``GNT_S`` 559 cycles after its ``FILL``, 93 responses first) and passes on release 1.5 (139 cycles, 23); the row gives those figures
   * - V8
     - hit latency and throughput
     - The latency figure is 7 in all 80 latency runs on both releases, and the left-out counts differ only where traffic diverges. Release 1.5 lets answers go first more often: in the latency runs at 24 entries 30 answers left by the 15 turn (7 on release 1.4), 28 with a pass response ready, and 13 hits over the limit had such an answer in the cycles after their response was due (3 on release 1.4). All were left out as behind a busy response link, 617 in all against 569. The credit and 63 turns did not fire in the latency runs. The workload gives 994 requests per 1000 cycles at 24 entries on both releases, and 995 at 40 against 993.
     - holds, note
     - the latency and workload runs, the review's monitor
   * - V9
     - the Hit latency text
     - The text says that after 15 cycles with its bank's queue empty an answer displaces a response of the other bank, and that a hit loses at most one cycle for each answer that goes first. On latency seed 4, in cycle 12,263 of the random-bank traffic at 80%, a ``GNT_S`` of bank 0 took the cycle of core 9's EVC, also of bank 0, whose response had come from W to the empty queue (8 of the 30 answers of V8 displaced their own bank). In the next cycle an older response of bank 1 arrived and went first by age, so the EVC took 8 cycles where it would have taken 6. Release 1.4 does the same in this run. The credit turn can also take a credit from a response that was not waiting for one, when the cycle before held no credit and nothing was queued.
     - fault, repaired
     - the latency run on seed 4 with the review's monitor; the Hit latency text now names a displaced response of the answer's own bank, says that a hit can lose more than one cycle, and that the credit turn displaces any response
   * - V10
     - the seed-1 figures in the Hit latency text
     - The text gives 527, 809, 487 and 393 timed hits for the four traffic cases, and 153, 181, 31 and 7 left out at 80% with the banks at random. The testbench given prints 503, 801, 498 and 549, and 184, 41, 12 and 4, on both releases, so the figures predate this change.
     - note, repaired
     - ``test=latency`` seed 1; the plan now gives the figures of release 1.5's bench on seed 1
   * - V11
     - core reset and control reset while an answer waits
     - A core reset that came with an answer at the head (noted, 7 passed-over cycles) cleared the answer queue, the noted state, the passed-over count and the credit flag, and the next stream's grant left 332 cycles after its request. The noted counts have no reset, and they are read only after a cycle that wrote them. A control reset leaves the response link alone: the waiting answer went on from 10 to 12 passed-over cycles and left. ``test=core_reset`` and ``test=ctrl_reset`` pass at both sizes.
     - holds
     - the review's reset case at both sizes, ``test=core_reset``, ``test=ctrl_reset``
   * - V12
     - the new clock gate and ``test_mode``
     - The gate is enabled while an answer is queued or offered, and an answer that stays at the head stays present, so every read of the noted values follows a capture. A copy with the gate forced on gave the same output in 46 runs (random seeds 1 to 40, latency seeds 1 to 5, the stream case). ``test_mode`` only forces the clock gates, and the bench holds it low. The timing of the gate's enable, which includes the tracker's choice of an answer in the same cycle, and the scan shift through the new flip-flops were not checked.
     - holds, note
     - the review's ungated copy; timing and scan not run
   * - V13
     - random runs and the LRU-tree check
     - Release 1.5 passes random seeds 55 and 171 at 24 entries and 7 at 40, which fail the LRU-tree check on release 1.4, but fails that check on seeds 331 and 379 at 24 entries, as release 1.4 does in the same cycles. The change moves timing and does not touch the cause.
     - note, open
     - the review's random runs (T18)
