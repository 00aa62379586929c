Kauri-SCHED protocol models
===========================

The metadata side of the block behaves like a small coherence protocol. A
metadata word can sit in a data macro, in a channel's write-combining register,
in the M2 and M3 registers of lookups in flight, in the write-back register, on
the fill port and in the memory side, and every request must still see the
latest write of its line. Misses wait in the shared miss buffer, one fill request
per line goes out on the ordered port, and the lookup runs again as a replay once
the line is installed. We check these rules with two Murphi models at the
smallest sizes at which requests collide, using rumur from the Debian package.
The rules themselves are those of the specification's sections "Metadata",
"Metadata pipeline", "Miss buffer and fill port", "Installs and the set
interlock" and "Write-combining register".

The two models
--------------

The message model (``protocol/messages.m``) treats each lookup, port load,
memory step, fill response and install as one atomic step and lets the steps
interleave in any order. A message that its receiver does not expect is an
error. It checks the miss-buffer rules, the port order and the memory side
without any pipeline timing.

The pipeline model (``protocol/pipeline.m``) runs channel 0 one clock cycle per
step. It holds the M1 arbiter with its five users, the queue, completion and
miss-buffer credits, the M2 and M3 registers with both register bypasses, the
write-combining register with its forced and idle write slots, installs in two
slots with the set interlock, the write-back register, the miss buffer with its
states and age order, the fill port output register and the memory side, with
the tags, data words, pseudo-LRU bits and dirty bits. It has only the stalls and
bypasses that the specification states. Each cycle computes the next state from
the state at the start of the cycle, as the flops would.

.. list-table::
   :header-rows: 1

   * - Part
     - Message model
     - Pipeline model
   * - L2 request
     - accepted and looked up in one step
     - intake head, then M1, M2 and M3 in three cycles
   * - cache
     - tags, data, dirty bits, pseudo-LRU bit
     - the same, plus the write-combining register
   * - miss buffer
     - fill, join and replay states, age order, fill request loaded
     - the same, plus a replay in flight between M1 and its M3
   * - fill port
     - output register, in-order memory side with response slots
     - output register, memory side that answers whenever ``fill_rsp_ready`` is high
   * - channel 1
     - one line, reads only
     - its credit, miss-buffer entries, fill requests, installs and write-backs
   * - queue and completions
     - a sink
     - counters with credits, drained at any time

Reductions
~~~~~~~~~~

In the pipeline model only line 0 of word 0 carries a value. Every other line
travels only as part of whole-word copies, and writes of other lines keep the
checked value that their copy holds. The block never branches on metadata
except to tell a cleared line from a stored one, so a stale copy of a word shows
up on the checked line, and one line stands for all of them. Reads of other
lines go to the queue, and only the checked line is written with 0. Values are 1
for a line stored in bursts and 0 for a cleared line.

The intake buffer is reduced to its head. An arrival fills the head between two
cycles, so a request can follow another into M1 in the next cycle, as the
two-entry buffer allows. Channel 1 is reduced to its use of the shared units: it
enters M1 under its own miss-buffer credit, is written into the miss buffer at its
M3 (after channel 0's entry of the same cycle), and replays, installs and writes
back at any time. The queue completes a request in any cycle, and the cleared
FIFO drains in every cycle without a queue completion.

Sizes and runs
--------------

``protocol/check.sh`` builds each run with ``rumur --threads 2``, compiles the C
with ``gcc -O2 -mcx16 -pthread``, and runs it with a limit of five minutes. A run
fails on any failed invariant or assertion, deadlock, liveness violation, cover
that is never reached, missing verdict or time-out, and the script then exits
with status 1. The logs are kept in ``build/protocol``. Each run is a model with
some of its constants replaced, and a constant that the model does not have
fails the run. The table gives the sizes and the results on this machine.

.. list-table::
   :header-rows: 1

   * - Run
     - Sets x ways
     - Words (lines)
     - Miss-buffer entries
     - Other
     - States
     - Time (s)
   * - messages
     - 1 x 1
     - 2
     - 3
     - channel 1 with one line, 3 response slots, drain check
     - 827,597
     - 49
   * - messages_small_set
     - 1 x 2
     - 3
     - 2
     - channel 1 with one line, 1 response slot, drain check
     - 386,423
     - 27
   * - pipeline
     - 1 x 2
     - 3 (word 0 has 2 lines)
     - 2
     - channel 0 only, queue 3, cleared FIFO 3
     - 6,601,290
     - 152
   * - pipeline_two_sets
     - 2 x 1
     - 3 (word 0 has 2 lines)
     - 2
     - channel 0 only, words 0 and 2 share set 0
     - 2,561,250
     - 50
   * - pipeline_shared
     - 1 x 1
     - 2 (word 0 has 2 lines)
     - 2
     - channel 1, drain check
     - 1,035,128
     - 99

Every run passes. The drain check is a liveness property: from every reachable
state a state with no request, miss-buffer entry, install or port message left
can be reached. It roughly quadruples a pipeline run, so the two larger pipeline
runs check deadlock only (a state that no step leaves).

Properties
----------

.. list-table::
   :header-rows: 1

   * - Property
     - Name in the models
   * - ownership
     - "one fill entry per line", "line is cached or waiting", "join entry has
       an older fill entry", "line in one way only", "install of a line that is
       already cached", "fill request for a cached line"
   * - data
     - "cache and memory hold the latest write" (the newest copy anywhere,
       checked whenever no write of the line is in flight), "read did not return
       the latest older write", "fill overtook the write-back of its line",
       "register matches its way", "install over a dirty register"
   * - order
     - "request overtook an older request of its line", per 128-byte line, for
       requests leaving M3 (or the lookup step)
   * - unexpected messages
     - "fill response for an entry that does not wait for one", "fill response
       before its request", "fill response names another line" or "another
       channel", "replay found an older replay of its line"
   * - credits
     - "request reached M3 with no queue entry", "cleared completion with no
       FIFO entry", "miss buffer overflow"
   * - pipeline hazards
     - "lookup of the set beside install slot 1" and "slot 2"
   * - progress
     - deadlock in every run, "everything drains" where the table says so

Each model also lists the collisions that a run must reach as covers, for
example a write-back still queued when its line misses again, a response that
arrives while lookups of its set are in flight, an install that waits for the
write-combining register, a read at M3 that takes its entry from a dirty
register, and a full queue and miss buffer.

What the runs found
-------------------

No rule of the specification fails at these sizes. To show that the checks
catch the faults that the design review describes, each fix was taken out of a
copy of a model in turn. Every removal fails, and the shortest counterexample is
kept as a test input in ``tests/cases/protocol`` (single-threaded, so the trace
repeats). Each trace starts with a few lines on what happens and what the bench
must see instead.

.. list-table::
   :header-rows: 1

   * - Rule taken out
     - Run
     - Fails with
     - Trace
   * - M2 register bypass (R1)
     - pipeline
     - read did not return the latest older write
     - ``r1_register_bypass_m2.trace``
   * - M3 register bypass (R1)
     - pipeline
     - read did not return the latest older write
     - ``r1_register_bypass_m3.trace``
   * - set interlock (R2)
     - pipeline
     - register matches its way
     - ``r2_install_beside_lookup.trace``
   * - lookups in flight in the queue credit (R4)
     - pipeline
     - request reached M3 with no queue entry
     - ``r4_queue_credit.trace``
   * - write-back ahead of fill requests on the port (R5)
     - messages
     - fill overtook the write-back of its line
     - ``r5_fill_behind_write_back.trace``
   * - a line with entries only in state replay
     - messages
     - request overtook an older request of its line
     - ``hit_behind_replay.trace``
   * - memory side taking fill requests without waiting for ``fill_rsp_ready``
     - messages, three lines, request budget
     - deadlock
     - ``fill_agent_waits_for_ready.trace``

The runs also showed the following about the rules, which matters for the RTL
and its bench.

- A new request finds entries of its line that are all in state replay only
  when the oldest ready replay is held back by another set's install. Replays go
  ahead of the intake, and an install makes all entries of a line ready at once,
  so in one set the replays always leave first. This takes two sets and three
  entries, beyond the pipeline sizes here, and the case is checked by the
  message model only.
- A replay takes M1 in the cycle after slot 2 unless a credit holds it, because
  ``fill_rsp_ready`` follows the register and the next response is held two
  cycles after slot 2 at the earliest. A line is evicted before its replay only
  when a credit stalls the replay while a third word of the set waits for its
  fill, which needs three words in a set and three entries. The pipeline runs
  do not reach it, and the message model covers the replay that misses again.
- With two miss-buffer entries the port has nothing to carry beside a write-back
  and the re-fill of its line, so port order is checked by the message model.
- The block relies on the memory side taking fill requests without waiting for
  ``fill_rsp_ready``, as the specification's section "Clocks and resets"
  requires. With a memory side that holds a fill request back while the
  response register is full, the message model deadlocks (three lines in one
  way, three entries, and a budget of seven requests so that a stuck state has
  no way out). A response waits in the register for the write-back register, the
  write-back waits behind channel 1's fill request in the port register, and
  that fill request waits for ``fill_rsp_ready``. A memory side with one
  response slot passes at the sizes of messages_small_set, which is too small
  to show the same cycle, so it is no argument against the rule.

Decisions taken to write the models
-----------------------------------

The models follow the orderings that the specification lists under "Miss buffer
and fill port" (replays strictly oldest first, new entries only from entries
free at the start of the cycle, ages kept, every tag hit at M3 marks its way,
the idle write slot beside an M3 merge). These points are still open, and the
models take the reading below. The RTL and the reference model must take the
same one.

#. A replay that misses again becomes a fill entry whose request is not yet
   loaded, so a new fill request goes out for it.
#. An install marks the fill and join entries of its line ready to replay.
   Younger entries that are already in replay, left there when an older replay
   missed again, stay as they are.
#. A lookup that waits in the miss buffer writes nothing at M3. It does not
   merge into the write-combining register and sets no dirty bit.
#. The forced write slot for an install is taken when every other condition of
   slot 1 holds (write-back register empty, no lookup of the set in M2 or M3)
   and the register is dirty in the install's set.
#. The victim of slot 1 is chosen at its M2 from the valid bits, the pseudo-LRU
   bits and the dirty bits of that cycle. None of them can change between slot 1
   and its M2, which the models check.
#. ``fill_rsp_ready`` follows the response register at the start of the cycle,
   so no response is taken in the cycle of slot 2, and the next install's
   interlock starts two cycles after slot 2 at the earliest.

What the models leave out
-------------------------

- Resets of either domain, the tag walk after a cold reset, and the parameter
  handshake. The models start from an empty cache.
- The back end: the request queue is a sink, and row-hit bits, the command pick
  and the bank timers are not modelled.
- Rates and latencies (write acceptance rates, the five-cycle hit latency).
- Sizes: four ways become one or two, 256 sets one or two, the eight-entry miss
  buffer two or three, the queue of ``QUEUE_DEPTH`` entries and the four-entry
  FIFO three each, and a metadata word at most two lines.
- Burst counts beyond cleared (0) and stored (1). In the pipeline model, data of
  any line but line 0 of word 0.
- In the pipeline model, channel 1's own lookups. Starvation under continuing
  traffic is not checked, and the drain check only runs where the table says.
