Miss protocol models
====================

The miss protocol of a tag bank is checked in two Murphi models in
``formal/``, which ``make model`` builds with rumur and runs, each on four
threads and for at most five minutes. The message model
(``miss_messages.m``) lets every actor move in any order and checks the
protocol. The pipeline model (``tag_pipeline.m``) steps the bank one clock
edge at a time with the registers and tables of the RTL and checks the same
properties, so it covers the stalls, bypasses and choices of the
implementation.

Both models give the data bank and the memory system their own state. The
memory writes the line of a miss into a fill buffer by entry when it returns
the fill. The data bank keeps the line that each way holds, and writes it
only when it processes a fill request, from the fill buffer of that entry.
Lines are numbered, and a line's number stands for its data.

Message model
-------------

One bank with one set, two ways, two miss entries, three wait places, three
lines and two credits. The data bank queue is as deep as the credits. The
actors are the request source, the tag bank, the memory system and the data
bank. The messages are:

- a lookup from the source, taken in one step by the bank as a hit, a
  secondary miss, a primary miss or not at all,
- a miss from an entry to the memory system,
- a fill return, after the memory has written the fill buffer,
- a hit or fill request into the in-order data-bank queue, each spending a
  credit,
- a credit, one for each request the data bank has processed.

Each move is enabled whenever the protocol allows it, so fill latency is free
and can be shorter than the time the data bank needs to drain, and credits
can be held at zero across a fill. A message that its receiver does not
expect is an error: a miss for an entry whose miss is outstanding, a fill
return for a free entry or for one that expects none, a credit with no
request in the data bank, a fill credit for an entry that expects none.

Pipeline model
--------------

One bank with one set, two ways, two miss entries, two wait places, three
lines, two credits and the two-entry skid. One rule is one clock edge, and
its inputs are chosen freely: a request while ``req_ready`` is 1, a fill
return for an entry with a miss outstanding, a data-bank step that processes
the head of the queue and returns its credit, and ``miss_ready``. The model
keeps, as the RTL does:

- the input register, the skid buffer and ``req_ready`` from the state
  after the edge,
- the tag word, its read register, which stage 1 loads for the oldest
  request every cycle, and the registered bypass of a tag written in the
  same cycle,
- stage 2 with its held compare result,
- the valid, pending and LRU flags with the registered update of stage 2,
  merged into the next read,
- the miss entries with their flags, the wait places with their next
  pointers and each entry's head and tail,
- the waiter and fill choices made one cycle ahead, and the registered
  "last waiter" of the chosen list,
- the output register priority, the credit counter with the credit
  returned last cycle, and the credit queue,
- one entry retired a cycle, lowest first,
- the unsent entry offered for the miss, chosen one cycle ahead and held
  until it is taken,
- the miss output register, which holds until ``miss_ready``.

Properties
----------

.. list-table::
   :header-rows: 1

   * - class
     - check
     - models
   * - ownership
     - a pending way has exactly one busy entry, which holds the way's tag
       and is the only entry on the way; a pending way is never replaced;
       an entry is not reused while its fill request is in the data bank
     - both
   * - data
     - every hit the data bank processes reads the line its request asked
       for; every fill writes the line of its own miss from a fill buffer
       that holds data
     - both
   * - order
     - waiters leave after their fill request (a hit before it reads the
       wrong line); a fill request leaves after every request that read the
       way's old line (a fill before one of them changes its line); the
       waiters of an entry leave in lookup order
     - both, lookup order in the pipeline model
   * - messages
     - no unexpected miss, fill return or credit; no request without a
       credit; the data-bank queue never overruns; credits balance
     - both
   * - miss choice
     - the entry offered for the miss is busy and not yet sent
     - pipeline model
   * - pipeline
     - no request is lost or sent twice; ``req_ready`` never overruns the
       skid; the tail of a chosen list does not move
     - pipeline model
   * - deadlock
     - from every reachable state the bank can drain to no request, no busy
       entry and an empty data bank (a liveness property); no state without
       a move
     - both

Covers check that the hard cases are reached: zero credits held while a
filled entry waits for its fill request, a fill returning while another
entry's fill credit is outstanding, both ways pending, a full wait buffer, a
filled line that still has waiters, stage 2 held with a full skid, a
bypassed tag read, a secondary miss in the cycle its fill request leaves, a
stage 2 read of a set whose flag update is not yet written and a release
that walks a list past its first waiter. A cover that is never reached fails
the run.

Results
-------

.. list-table::
   :header-rows: 1

   * - model
     - states
     - rules fired
     - time
     - result
   * - messages
     - 1,883,068
     - 6,651,825
     - 30 s
     - no error, every cover reached
   * - pipeline
     - 692,069
     - 4,606,085
     - 85 s
     - no error, every cover reached

Times are on four threads and most of the pipeline model's time goes to the
liveness check. ``make model-mutants`` plants each fault listed in
``formal/mutants.txt`` into a copy of a model and requires the model to fail
with the error that the fault should raise. There are 27 such faults, and
every check above is seen to fail at least once.

What the models leave out
-------------------------

- Sizes are cut to the smallest at which requests collide: one set, two
  entries, two or three wait places and two credits instead of 64 sets, 12
  entries, 24 places and 12 credits. The pipeline model has two wait places
  to stay under five minutes, which still allows a list of two waiters.
- With one set every tag write meets the read of the same set, so the set
  compare of the bypass and of the flag merge is not exercised. It is a
  plain equality of two registers.
- Null requests are not in the pipeline model. In the RTL they take the path
  of a hit that needs no tag and no way.
- One bank stands for four. The slice's round robin among the banks' misses
  is covered only by ``miss_ready``, which the model holds low at will.
- The data bank processes a request and returns its credit in one step,
  which is the latest point at which it reads a fill buffer.
- ``inv``, reset and scan are not modeled. ``inv`` is sent only while the
  slice is drained.
- Request payloads (quad tag, line number, texel mask) are reduced to the
  line.
- The pipeline model parks into the lowest free wait place. The RTL keeps
  its registered choice of a free place until a park takes it, which changes
  only which place a waiter uses, because places are reached through the
  list pointers.

What the models found
---------------------

No counterexample was found against the protocol of the interface note. The
model runs did fix the following decisions, which the plan's Tag bank
section now states:

- ``req_ready`` must come from the skid occupancy after the edge, counting
  the request that leaves the input register. A ``req_ready`` that stays 1
  while one skid place is free overruns the skid when stage 2 holds.
- The tag bypass is needed for every lookup that follows a primary miss of
  the same set by one cycle. Without it, three back-to-back lookups of one
  line into an empty set allocate the line twice, once in each way, and a
  later waiter parks under the wrong entry.
- The registered flag update of stage 2 must be merged into the next read of
  its set. Without the merge, a hit reads a way that a second allocation has
  just taken.
- A way stays pending until its entry retires, that is until its fill credit
  has returned and its last waiter has left. Clearing pending when the fill
  request leaves lets a new miss take the way while old waiters still wait,
  and they then read the new line.
- An entry is reused only after its fill credit. Freeing it when its fill
  request leaves lets a fast fill of the next miss overwrite the fill buffer
  before the data bank reads it.
- A released waiter must never wait for stage 2. If it does, a stage 2 that
  holds for a wait place and a list that holds for stage 2 wait for each
  other, and the bank never drains.
- The credit counter must count a credit returned in the cycle one is spent.

Each of these is a planted fault in ``formal/mutants.txt``, with the model
error it raises.
