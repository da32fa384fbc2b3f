Miss, replay and fill protocol of the TMU
=========================================

The TMU never stalls its bank pipeline on a cache miss. A part that misses is
dropped at the accumulators together with every later part in flight, the
missing line is fetched, and the conflict scheduler issues the part again. This
document describes that protocol as it is modelled in Murphi and checked with
Rumur before the RTL is written. Port names are those of the Interface of the
TMU.

Normal operation
----------------

Tap groups and parts
~~~~~~~~~~~~~~~~~~~~

The tap expander splits the taps of a quad into tap groups. A bilinear quad
gives one group, a trilinear quad two, and an N:1 anisotropic quad 2N. Each
group is written into one entry of the tap queue. The first entry of a quad
also holds the pixel positions, which every later group of the quad needs.

The conflict scheduler issues each group to the four banks. A group is split
into parts when the taps of one bank need more than one line, or more than one
word in one of the bank's two data macros. A part therefore needs at most one
line in each bank. Parts are issued in order, one a cycle.

The tap queue has a write pointer, an issue pointer and a retire pointer. All
entries of a quad are freed together when its last part retires, so the first
entry stays readable for every replay of the quad.

Bank pipeline
~~~~~~~~~~~~~

A part takes 7 cycles through a bank and 2 cycles through the top, so it
reaches the accumulators 9 cycles after issue. The pipeline never stalls. The
tag memory samples the set index directly, so the lookup takes place in the
issue cycle.

Each bank has 32 sets of two ways. The valid and LRU bits are flops. A hit
makes its way the most recently used one.

Every part carries a head flag, which the scheduler sets only on the oldest
part not yet retired. A bank that misses on a head part takes the LRU way of
the set as the victim, clears its valid bit and requests the line. A bank has
at most one fill outstanding. A miss on any other part requests nothing. In
both cases the bank returns its share of the part marked as missed.

A line arrives in 4 beats, which are written into the data macros of the
victim way. The tag is written with the last beat, and the filled way becomes
the most recently used one. A fill write wins over a lookup in the same cycle,
and that lookup is reported as a miss.

Miss unit and fill credits
~~~~~~~~~~~~~~~~~~~~~~~~~~

The miss unit merges requests for the same line from several banks into one
memory request. Tags 0 to 3 are used for line requests and tag 4 for the
descriptor request. Each fill beat carries the tag of its request, and its data
is written into every bank that asked for the line. A beat whose tag matches no
outstanding request is dropped and counted.

The fill buffer has 4 entries. The TMU returns one credit for each free entry,
at most one a cycle, and memory sends a beat only while it holds a credit.

Descriptor cache
~~~~~~~~~~~~~~~~

The descriptor cache has 64 entries. A miss stops the request input and fetches
the 32-byte descriptor in 2 beats with tag 4. A request behind the miss waits,
even if its own descriptor hits.

Accumulators and replay
~~~~~~~~~~~~~~~~~~~~~~~

The accumulators retire parts in order and sum those that hit. On the first
missed part they drop it and every later part in flight. The scheduler rewinds
the issue pointer to that part, waits until no bank has a fill outstanding,
reads the quad's first entry again and issues from there. The replayed part is
then the oldest part not retired, so it carries the head flag.

Results pass through a skid buffer of two entries. When it is full, the
accumulators treat the last part of a quad as missed and the scheduler rewinds
to it. No result is lost, and results leave in request order.

Reset
~~~~~

A core reset clears the request input, the descriptor and line valid bits, the
tap queue, the pipeline, the miss unit, the fill buffer and the credits. The
memory partner shares the reset and forgets its requests and credits.

Decisions
---------

The protocol above leaves several points open. The models settle them as
follows, and the RTL must follow the same rules.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - point
     - decision
   * - head flag
     - A part is the head when the issue pointer equals the registered retire
       pointer in its issue cycle. A part that is issued while an older part is
       still in flight never requests a line, so a line that is first met by
       such a part costs two replays, one to make the part the head and one to
       fetch the line.
   * - replay bound
     - A part misses at most twice before it retires, not counting rewinds for
       a full skid buffer. Both models check this bound.
   * - lookup timing
     - Tag and data are read in the issue cycle, and a fill beat written into
       the same bank in that cycle turns the lookup into a miss.
   * - lookup that loses to a fill
     - It is a miss. It requests a line only if the tag lookup missed as well
       and the part is the head. Both models show that a head part never meets
       a fill write, because a head is only issued when no fill is outstanding.
   * - rewind target
     - Exactly the missed part. Parts already retired keep their sums. A rewind
       to the first part of the group or of the quad livelocks (see below).
   * - end of the wait
     - A bank's fill is outstanding from the head miss until the cycle in
       which its tag is written. The wait ends in the next cycle, the quad's
       first entry is read in the cycle after, and the replayed part is issued
       in the third cycle after the tag write.
   * - stale parts
     - The accumulators drop every part whose index differs from the retire
       pointer. Indices in flight are distinct because the tap queue holds
       every part that has not retired.
   * - merging
     - A request is merged into an outstanding one for the same line only while
       no beat of that request has arrived. Otherwise it gets its own tag. In
       the cycle model all banks raise the requests of one head part in the
       same cycle, so a late merge never arises there.
   * - tag release
     - A line tag is free again when its last beat has been written into the
       banks, and the descriptor tag when its last beat is written into the
       descriptor cache.
   * - credit return
     - A credit is returned for an entry once its beat has been written into
       the banks, never on the beat's arrival. After a reset the 4 credits go
       out one a cycle.
   * - skid buffer full
     - The accumulators sample the registered count of the skid buffer, so a
       result taken in the same cycle does not free a place for the last part.
   * - tap queue depth
     - The tap queue must hold every group of the largest quad, 2N entries for
       the specification's highest anisotropy N, because no entry of a quad is
       freed before its last part retires. With one entry fewer the expander
       and the scheduler deadlock.
   * - fill beats across a reset
     - A beat on the fill bus when `rst_n` is asserted is lost with the reset
       and returns no credit. The memory partner must not deliver after the
       reset a beat that it sent before it. Otherwise memory ends up with one
       credit more than the fill buffer has entries.

Models
------

Both models are small instances of the protocol in which requests still
collide. Their sizes are the same.

==========================  =====  ============================================
item                        size   note
==========================  =====  ============================================
banks                       2      four in the design
sets per bank               2      32 in the design
ways                        2
lines                       4      L0, L1 and L3 in set 0, L2 in set 1
line tags                   4      plus tag 4 for descriptors
fill buffer                 4
descriptor cache            2      64 in the design
tap queue                   3      groups
skid buffer                 2
quads per scenario          3      at most
parts per scenario          4      at most
==========================  =====  ============================================

Each model has three start states, one for each scenario below. A line is
given for each bank, and a dash marks a bank that the part does not use.

============  ======  =====  ====  ======  ======  ==================================
scenario      quad    group  part  bank 0  bank 1  purpose
============  ======  =====  ====  ======  ======  ==================================
collide       0 (d0)  0      0     L0      L0      both banks miss one line
collide       0       1      0     L1      L2      two different lines at once
collide       1 (d1)  0      0     L2      L0      descriptor miss, later quad
collide       2 (d0)  0      0     L1      --      reuses the first quad's queue slot
thrash        0 (d0)  0      0     L0      L1      three groups thrash set 0
thrash        0       1      0     L1      L3      in both banks
thrash        0       2      0     L3      L0
three lines   0 (d0)  0      0     L0      L2      one group needs L0, L1 and L3
three lines   0       0      1     L1      --      of set 0 in bank 0
three lines   0       0      2     L3      L2
three lines   1 (d1)  0      0     L0      --      L0 is needed again
============  ======  =====  ====  ======  ======  ==================================

The quad column gives the descriptor index in parentheses.

The thrash quad has three groups, which no filter mode produces. It stands for
the first three groups of a 2:1 anisotropic quad, whose fourth group would add
states but no new conflict.

Message model
~~~~~~~~~~~~~

The message model treats the request input, the expander, the scheduler, each
bank, the miss unit, memory, the fill buffer, the accumulators and the shader
as separate processes that exchange messages in any order. A bank takes parts
from an input queue of two and returns its shares through an output queue of
two. The fill bus holds two beats and the memory request queue three. Memory
sends the beats of each request in order, interleaves requests freely, and
takes requests and sends beats at any time it holds a credit. A lookup in a
bank with a fill outstanding may be reported as a miss, which covers every
timing of the fill write against the lookup. A core reset can occur once, at
any point of the thrash scenario. Every message that arrives in a state that
does not expect it ends the run with an error.

This model covers orderings that a fixed latency would hide, such as a bank
request that reaches the miss unit after beats of the same line have arrived.
It leaves out the pipeline latency, the descriptor contents, the AHB port, the
LOAD and INVALIDATE commands and the counters.

Replay model
~~~~~~~~~~~~

The replay model advances the whole TMU by one clock cycle in each step. The
9 stages from issue to the accumulators are a shift register. In each cycle
the model chooses whether the shader raises a request, whether it takes a
result, whether memory takes a request, and which beat, if any, memory sends.
Memory latency is therefore any number of cycles. The only stalls are those of
the protocol: a descriptor miss stops the request input, a full tap queue stops
the expander, and the scheduler waits after a rewind. The only bypass is that
of a fill write over a lookup.

Because a fill buffer entry is written into the banks in the cycle after its
beat arrives, and the write never stalls, the fill buffer never holds more than
one beat in this model. A credit overflow can therefore only be shown in the
message model. The reset is only in the message model.

Checks
------

Both models stop with an error on the first violation of any of the checks
below.

=======================  ===================================================================
check                    how it is expressed
=======================  ===================================================================
ownership                a beat is written only into a bank that has a fill outstanding for
                         that line, into the victim way, which must be invalid. A bank asks
                         once for a line, and each busy bank is listed by exactly the tag
                         of its line. A line is valid in at most one way of a set.
data                     a retired part hit in every bank it uses, on a way whose tag and
                         all four data beats belong to the line the part asked for. The
                         tap group entry and the quad's first entry are checked at every
                         issue and at every reread.
in-order results         the shader sees quads in request order, and the accumulators
                         never see a part older than the retire pointer.
lost or repeated part    a part retires exactly once at the retire pointer, a result never
                         goes into a full skid buffer, and every result returns.
credits                  memory credits, credits owed, beats on the bus and beats in the
                         fill buffer always add up to 4. A beat into a full fill buffer and
                         a credit beyond 4 are errors.
forward progress         from every reachable state a state with all results returned can
                         be reached (Rumur's liveness property), and no part misses more
                         than twice in a row.
deadlock                 Rumur's stuttering check, so a state whose every successor is
                         itself is an error. After the last result the model starts the
                         scenario again.
=======================  ===================================================================

Idle record fields and empty queue places are undefined with Murphi's
`undefine`, so that they do not multiply the states. Rumur has no command-line
option for this. A read of an undefined value is an error in Rumur, which adds
a check of its own.

Running the models
------------------

`proto/run.sh` generates each verifier with Rumur (4 threads), compiles it with
`cc -O2 -mcx16` and runs it. The script installs nothing and fails when Rumur
is missing, when a verifier reports an error, or when its log lacks Rumur's
final "No error found". With the argument `mutants` it also runs every seeded
bug below and fails unless each one is caught with its expected error. The
results of the last run are shown below (4 threads).

========  =========  ==========  =======  ======
model     states     rules       seconds  memory
========  =========  ==========  =======  ======
messages  5,775,618  32,732,411  150      0.6 GB
replay    32,181     109,239     2        6 MB
========  =========  ==========  =======  ======

Four runs of the message model took between 129 and 150 seconds, most of it in
the liveness proof. The 21 seeded bugs take about four and a half minutes
together, three at a time.

Seeded bugs
-----------

Each check was shown to fail once with a bug seeded into a copy of a model.
`proto/mutants.py` holds the edits. The models themselves contain none of them.

==========================================  ====================================  ====================================
seeded bug                                  first error in the message model      first error in the replay model
==========================================  ====================================  ====================================
a non-head part requests a fill             second fill request in one bank (18)  second fill request in one bank (10)
first entry freed with the first group      first entry of the quad is gone (44)  first entry was overwritten (35)
fill written into way 0, not the victim     fill into a valid way (51)            not run
fill beats go to every bank                 bank asked twice for one line (18)    fill for a bank that did not ask (13)
request merged after its first beat         fill beats mixed in one way (29)      cannot arise
parts after a miss are kept                 second rewind before the first (21)   not run
full skid buffer ignored                    result lost in the skid buffer (136)  result lost in the skid buffer (87)
credit returned on the beat's arrival       credits conserved (6)                 cannot arise
scheduler replays without waiting           second fill request in one bank (26)  second fill request in one bank (22)
rewind to the first part of the group       liveness, three lines (54)            liveness, three lines (15)
rewind to the first part of the quad        liveness, thrash (241)                liveness, thrash (5)
beats on the fill bus survive the reset     credit overflow (7)                   not modelled
tap queue of 2 entries                      deadlock (112)                        deadlock (60)
==========================================  ====================================  ====================================

The number in parentheses is the length of the trace in steps. The replay
model has no late merge, because all banks raise their requests in the same
cycle, and no credit error, because its fill buffer never holds more than one
beat. For the reset bug the two credit invariants were also removed, so that the
overflow itself shows. For a liveness error the steps lead to a state from
which no path returns every result.

Counterexamples as testbench cases
----------------------------------

No counterexample was found in the protocol as decided above. Each case below
comes from a trace of a seeded bug or of a sizing found while modelling. Lines
A, B and C fall into one set of bank 0 and bank 1, and line D into another set.
The testbench chooses texture coordinates so that the taps land on these lines,
and every case starts after a core reset and a LOAD with all caches empty. The
reference model checks every result, and results must leave in request order.

Merged miss and a non-head miss behind it
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

1. Send a trilinear quad. Its first group needs line A in bank 0 and bank 1,
   and its second group needs line B in bank 0 and line D in bank 1.
2. Hold every fill beat for 12 cycles after `mem_req_valid` first rises.

Exactly one request for line A must appear, and no other request may appear
until its four beats have arrived. The second group then misses without a
request, is replayed as the head and requests B and D. LINE_MISSES ends at 3.
A non-head part that requests a line makes two fills outstanding in bank 0.

Replay waits for the fill
~~~~~~~~~~~~~~~~~~~~~~~~~

1. Send a bilinear quad that needs line A in both banks, followed at once by
   a trilinear quad whose groups need lines B and D.
2. Deliver the beats of line A 20 cycles after the request, one every second
   cycle.

After the rewind the scheduler must issue nothing before the third cycle after
the tag write of the last beat, and no bank may raise `miss_valid` while its own
fill is outstanding. Without the wait, the replayed head misses again and
requests a second line in a busy bank.

First entry kept until the quad retires
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

1. Send a trilinear quad whose first group hits after one fill and whose
   second group misses, then enough bilinear quads to fill the tap queue.
2. Let the first group retire while the second group waits for its fill.

The next quad must not be written into the first quad's first entry until the
first quad's last part retires. The replayed second group must use the first
quad's pixel positions. Freeing the entry with the first group lets the next
quad overwrite it, and the replay then reads another quad's positions.

Full skid buffer
~~~~~~~~~~~~~~~~

1. Hold `shd_rsp_ready` low.
2. Send three quads whose lines are all present (send them once beforehand to
   warm the cache).
3. Keep `shd_rsp_ready` low for 50 cycles, then raise it.

Two results wait in the skid buffer. The last part of the third quad is
replayed until a place is free, and then all three results leave in order.
QUADS grows by 3. If the full skid buffer were ignored, the
third result would be lost.

One group that needs three lines of one set
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

1. Send an anisotropic quad whose first group needs lines A, B and C in bank 0
   (three parts) and line D in bank 1 for the first and third parts.
2. Send a bilinear quad that needs line A in bank 0 again.
3. Answer each request after a random delay of 1 to 40 cycles.

The first quad must finish with one request each for A, B, C and D, because
each part keeps its sum once it has retired. The second quad misses on A once
more. A rewind to the first part of the group livelocks here, since the two
ways of the set can never hold all three lines.

Groups that thrash one set
~~~~~~~~~~~~~~~~~~~~~~~~~~

1. Send a 2:1 anisotropic quad whose first three groups need A in bank 0 and
   B in bank 1, then B and C, then C and A.
2. Answer each request after a random delay of 1 to 40 cycles.

The quad must finish. Each group brings in at most one line per bank, and the
LRU victim is always a line that a retired part no longer needs. A rewind to
the first part of the quad livelocks.

Late merge of a line request
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

1. Send a bilinear quad that needs line A in both banks.
2. Take bank 0's request at once and hold bank 1's `miss_ready` low for
   5 cycles, with memory returning the first beat of A two cycles after the
   request.

Bank 1's request must get a request of its own (or all four beats), because
the request of bank 0 already has a beat delivered. A merge at that point
gives bank 1 only the last beats, and its way holds a mixture of lines.

Tap queue depth
~~~~~~~~~~~~~~~

1. Send a quad of the highest anisotropy in which every group misses.
2. Send a bilinear quad behind it.

Both quads must complete. The model deadlocks when the tap queue holds one
group fewer than a quad has, because the expander waits for a free entry and
no entry is freed before the quad's last part retires.

Fill beats across a core reset
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

1. Request a line and let memory send two of its four beats.
2. Assert `rst_n` in the cycle after the second beat, with a third beat on
   the bus, and reset the memory partner with it.
3. After the reset, count the `mem_fill_credit` pulses before the first new
   beat.

Exactly four credits must be returned, one a cycle, and the beat on the bus
must return none. A beat that crosses the reset and returns its credit gives
memory five credits for four fill buffer entries, and the fifth beat overflows
the buffer.

Credit return
~~~~~~~~~~~~~

1. Request two lines in different banks and let memory send a beat in every
   cycle in which it holds a credit.

A credit may only be returned once a beat has been written into the banks.
Memory must never hold more than four credits, and the fill buffer must never
receive a beat while full. Returning the credit on the beat's arrival breaks
the count after the first beat.

Fill ownership
~~~~~~~~~~~~~~

1. Send a quad whose first part needs line A in bank 0 and line B in bank 1,
   both of the same set index, with line C already valid in that set of both
   banks.

Each bank must write its own line into its own victim way, and line C must
stay valid where it was not the victim. Writing into a way other than the
victim, or into a bank that did not ask, destroys a valid line.

