Starvation of a miss to a fully locked set
===========================================

This run is the reason for the first change to the frozen RTL. The bench case
``locked_set_progress`` (``test=limits``) locks all 16 ways of set 0x1EA and then sends a miss to it
while the other cores keep reading the set's lines.

Case
----

Cores 1 to 16 each own one of 16 lines of the set. Cores 17 to 31 send one RD_X to each line with
their acks held, so every way is locked by a tracker entry, and a second RD_X to each line parks
behind it. Core 0 then sends RD_S to a 17th line of the set. The acks are released after 4 to 40
cycles each, except the one of the lowest-numbered locking entry, which comes 3,000 cycles later.
For 5,000 cycles cores 1 to 31 keep reading the 16 lines (80% RD_X, 20% RD_S). The case checks that
the miss's fill READ and its answer come within 2,000 cycles, and that no request to the set that
arrived after the miss has an invalidate or downgrade sent for it before the miss's READ.

Frozen RTL
----------

On commit 72e2085 the miss waited on the lowest-numbered entry that locked its set, as the
specification then said, while the other 15 ways were locked again and again by newer requests.
The first version of the case gave:

.. code-block:: text

   [1055] locked_set_progress: miss of core 0 to set 1ea sent with 16 requests parked, bound 2000 cycles for its READ and answer
   [6055] locked_set_progress: 1166 requests to the set after the miss, its READ 3060 and its answer 3103 cycles after it
   [6055] CHECK FAIL locked_set_progress: READ of the miss 3060 cycles after its request, bound 2000
   [6055] CHECK FAIL locked_set_progress: miss answered 3103 cycles after its request, bound 2000
   [6055] CHECK FAIL locked_set_progress: 622 invalidates or downgrades for requests to set 1ea later than the miss, sent before its READ
   BENCH FAIL locked_set_progress: READ of the miss 3060 cycles after its request, bound 2000 (3 failed checks)

The miss was answered only when the bench let the one entry it waited on retire, 3,000 cycles later.
Its wait was bounded by that entry alone, however often the other ways drained. The bench was built
with the simulator options that the sign-off command uses for its bench (seed 1, ``+test=limits``),
and every other case and run passed.

The case as committed checks the specification's bound instead: the miss's READ must leave within
12 cycles of the first answer of an entry that locked the set (8 cycles after the retirement, two
holds in R and two cycles to the pins). On the frozen RTL it fails the same way, and so do the two
stalled-holder cases:

.. code-block:: text

   [6055] locked_set_progress: 1175 requests to the set after the miss, its READ 3064 cycles after it and 3010 after the first answer of a locking entry
   [6055] CHECK FAIL locked_set_progress: READ of the miss 3010 cycles after the first answer of a locking entry, bound 12 (8 after the retirement, 2 holds in R, 2 to the pins)
   [6055] CHECK FAIL locked_set_progress: 585 invalidates or downgrades for requests to set 1ea later than the miss, sent before its READ
   [8480] CHECK FAIL locked_set_stall_mem: 65 READs or invalidates of other passes while the holder waited for memory room, the first 21 cycles after the first locking entry answered (bound 12)
   [10123] CHECK FAIL locked_set_stall_entry: 19 READs or invalidates of other passes while the holder waited for an entry, the first 166 cycles after the first locking entry answered (bound 12)

Set reservation
---------------

With the set reservation (plan, Set reservation) the same case passes. The miss takes its bank's
reservation when it finds every way locked, no later request to the set takes an entry, and the miss
is looked up again once the first locking entry retires:

.. code-block:: text

   [6055] locked_set_progress: 1176 requests to the set after the miss, its READ 64 cycles after it and 10 after the first answer of a locking entry
   [6220] case locked_set_progress: pass
   [8333] locked_set_stall_mem: 9 rival messages in the 100 cycles before the first locking entry answered, 21 rivals waiting through the holder's wait, 11 of them sent in it, holder's READ 161 cycles after that answer and 11 after the credits resumed
   [9817] locked_set_stall_entry: 20 rivals waiting through the holder's wait, 8 of them sent in it, holder's READ 166 cycles after the first locking entry answered and 16 after the fills were let go

The case also sends a younger request to the miss's line, which must complete after it. The two
stalled-holder cases make the holder wait for memory room (``locked_set_stall_mem``) and for a tracker
entry (``locked_set_stall_entry``) with misses and invalidating hits running in both banks. Rivals
that arrive during the holder's wait are held, and none of their READs or invalidates leaves from 12
cycles after the first locking answer until the holder's READ.

==============================  ==================  ==================
figure                          frozen RTL          set reservation
==============================  ==================  ==================
miss READ after its request     3,064 cycles        64 cycles
READ after first locking answer 3,010 cycles        10 cycles
later invalidates before it     585                 0
``req_per_kcycle`` (workload)   994                 994
``hit_latency_cycles``          7                   7
==============================  ==================  ==================

Not checked here
----------------

The bench is built at ``TRK_ENTRIES`` = 24, where only one set of the slice can be fully locked at a
time. Two fully locked sets in one bank (32 to 40 entries) rest on the pipeline model and on the
argument in the plan.
