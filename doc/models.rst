Protocol models
===============

The jam engine changes flits that the device may replay and that the host acknowledges later, and the tracker clears and writes the command table in the same cycles in which it reads it. Both are checked in Murphi before their RTL is trusted. ``make model`` runs them with rumur, outside CI, and a run that passes five minutes counts as a failure.

Hold protocol
-------------

``model/hold_protocol.m`` holds the device, the jammer, the snoop and the host, with two completions, two hold entries and two 8-DW slots per flit. Sequence numbers are modulo 16 and are compared over half that space, as on the link, and the device keeps at most 3 flits unacknowledged. Every number is stored relative to the device's last acknowledge, so that states which differ only by a shift are stored once. A flit carries one of five shapes:

- two free slots
- a whole completion in slot 0
- the head of a completion in slot 1, whose tail is in slot 0 of the next flit
- that tail
- that tail with a whole completion in slot 1 (``TAIL_AND_WHOLE``)

Each upstream flit goes from the device through the jammer to the host in one step, with an independent clean, corrected or bad outcome on the device link and a good or bad outcome on the host link. A downstream flit carries the host's ACK or NAK and reaches the snoop and then the device in two separate steps. The snoop can see it good while the device sees it bad, never the reverse. The host chooses a go-back-N or a selective NAK each time. The hold decision, the release time and the choice of slot are free choices of the model.

The host may keep a good flit that arrives after a lost one, as a receiver with selective NAK may. It still sends the NAK, takes the kept copy as soon as the lost flit has been accepted, and drops every later copy of that number. Whether a host keeps such a flit is a free choice, and it keeps at most one at a time.

The jammer treats a flit that starts a TLP as aligned, and it is in step from the first flit. A flit is newly changeable only when it is clean and parsed, and its number lies outside the kept span. The span runs from the oldest to the newest number of the good flits passed out of sequence, and it is emptied when a parsed flit is not older than its newest number. A newer aligned flit puts the jammer in step only when the expected number lies in the span. ``KEPT_SPAN`` 0 gives the former rule, under which every clean parsed flit is changeable and every newer aligned flit puts the jammer in step. The span is tracked under both settings, because the acknowledge check below uses it.

The checker stops on any of these:

- a completion accepted twice by the host
- a TLP tail accepted without its head, or a head without its tail
- an entry freed, or its original sequence number dropped, before the host has accepted the flit in question
- an inserted entry freed while its completion was never accepted
- a replayed flit whose recorded removal or insertion does not fit its contents
- a record found against a flit that the jammer has not yet parsed (a wrap fault)
- an acknowledge of a flit that the device never sent, or that is newer than the newest flit the jammer passed good
- a new flit that the jammer or the host would take for a replay, or a kept span wider than half the sequence space (both mean that the model's numbers are too few)
- a state with no way forward

Straddlers
~~~~~~~~~~

The first fault we found is in the handling of a completion whose head is in one flit and tail in the next (a straddler). It is lost from the TLP stream when the first copy of the next flit is corrected. The shortest trace is:

#. The device sends flit 1 with the head of completion 0 in its last slot. The flit is clean, so the jammer holds the completion and turns the head into NOPs.
#. The device sends flit 2, which starts with the tail. It arrives corrected, so it may not be changed and the tail passes.
#. The host accepts flit 1 and then flit 2, whose first DW continues a TLP whose head it never received.

By reasoning, without a model run, the same loss also follows from a replay. If flit 2 reaches the host bad, its replay passes unchanged because nothing is recorded against flit 2, and a resynchronization on flit 3 skips the pending tail. Two fixes were considered:

- Straddlers are never held and pass unjammed, counted like a fifth completion in a flit (``STRADDLE_RULE`` 1).
- The hold records the tail against the next sequence number, and every copy of that flit (the first one too) is handled as a replay with a recorded change: a clean copy loses the tail, a corrected copy leaves with a wrong CRC, a bad copy passes (``STRADDLE_RULE`` 2).

The specification takes the first fix: a CQ write that crosses into the next flit is never held, and only its status can be corrupted, in the flit that holds DW 7. The ``hold_protocol`` run checks that rule.

The second fix passed the model while its host discarded every out-of-sequence flit. Once the host may keep one, it fails, and the run ``hold_protocol_tail_record`` is now expected to stop on a tail accepted without its head:

#. Flits 1 and 2, the second with the head of completion 0, reach the jammer bad.
#. Flit 3 starts with the tail. It passes the jammer good and out of sequence, and the host keeps it.
#. After a go-back-N NAK, the replays of flits 1 and 2 are parsed. Flit 2 is clean and outside the kept span, so the jammer holds the straddler, removes its head and records the tail against flit 3.
#. The host accepts flit 2 without the head and then its kept copy of flit 3, which still carries the tail.

A hold of the head that cannot reach a copy of the tail that already passed is unsafe, so this fix would also need the tail's flit to lie outside the kept span. We have not modelled that variant. The fix also brought a wrap hazard of its own while numbers were compared within a window of 4. The tail flit can lie one beyond the device's window, so its number against the acknowledge was ambiguous there. The model keeps the record in two steps: it waits for an acknowledge that covers the head flit, and if that acknowledge is exactly the head flit, it drops the record at the next acknowledge that differs. The first version of this fix compared the tail number directly and failed on that ambiguity.

Kept span
~~~~~~~~~

The second fault is a held completion that reaches the host twice under the former changeable rule. The run ``hold_protocol_former_rule`` stops on it with this trace:

#. Flits 1 and 2, the second with the head of completion 0, reach the jammer bad.
#. Flit 3 carries the tail and then completion 1 whole. It does not start a TLP, so the jammer passes it unparsed, and the host keeps it.
#. After a go-back-N NAK, the replays of flits 1 and 2 are parsed, and the host accepts them and its kept flit 3, with both completions.
#. The replay of flit 3 is now in sequence. Under the former rule it is changeable, so the jammer holds completion 1 out of it. The host drops this copy as a duplicate and acknowledges flit 3.
#. The jammer inserts completion 1 into new flit 4, and the host accepts it a second time.

With the kept span, flit 3 is inside the span when its replay is parsed, so that copy passes unchanged, and ``hold_protocol`` passes. The fault needs a flit that does not start a TLP and still carries a whole completion. With plain tail flits only (``TAIL_AND_WHOLE`` false), the former rule also passes the model, because no completion is held before the only straddler, so a tail flit can take no insertion either (run by hand on commit af7625b: 380,623 states, 2,297,108 rules fired, 35 s). The model does not tell the two rules apart without that shape.

The sequence space of the model had to grow for the kept span. A jammer that waits in the span can lag a new flit by four numbers or more, so with numbers modulo 8 compared within 4, a new flit was taken for a replay and the acknowledge check failed on a sound trace. The model now uses numbers modulo 16. Run by hand on commit af7625b with modulo 8 and the mended rule, it stops on the check for this case (145,579 states, 9 s).

The check that an inserted entry is never freed before its completion was accepted is new. It stopped on a changed copy of the model in which the host forgets completions in slot 1 (2,358 states), and ``hold_protocol`` passes it.

Tracker pipeline
----------------

``model/tracker_pipeline.m`` is one set of the command table, clock edge by clock edge, with one lookup, one insert and one age tick possible in each cycle. The way macros return the old word when written and read at one edge. A lookup reads every way in one cycle and compares in the next, against the valid flops of that cycle, and a hit clears its valid flop at the end of it. An insert takes the lowest free way, or the oldest way of a full set, and an entry that reaches age 3 is cleared. The model keeps its own record of which ways should hold a command and stops when:

- a lookup hits a way that was cleared, or written after its read
- a lookup misses a command that was written before its read and not yet evicted, aged or matched
- a valid flop disagrees with that record, so that an insert was lost without a count

Two choices had to be made here, because the rules leave them open. The write mask applies to the way written at the read edge. When an insert and a hit clear meet on one valid flop, the insert must win. This happens when a full set evicts the oldest way in the cycle in which that way is matched. If the clear wins, the new command is lost with no count. An insert that counts a hit way as free would also close it, but it puts the compare on the insert's path, which is the match loop.

Runs
----

The figures below are from ``make model`` on commit af7625b (four threads, rumur 2025.02.02, C compiled with ``-O2 -mcx16``). The states of a run that stops on a counterexample vary from run to run, because four threads search in parallel.

.. list-table::
   :header-rows: 1

   * - run
     - setting
     - result
     - states
     - rules fired
     - time
   * - ``hold_protocol``
     - straddle rule 1, kept span
     - pass
     - 802,282
     - 4,876,567
     - 74 s
   * - ``hold_protocol_former_rule``
     - straddle rule 1, former rule
     - fails as expected (completion accepted twice)
     - 78,783
     - 288,992
     - 5 s
   * - ``hold_protocol_tail_record``
     - straddle rule 2, kept span
     - fails as expected (tail without head)
     - 15,431
     - 40,291
     - 1 s
   * - ``hold_protocol_as_specified``
     - straddle rule 0, kept span
     - fails as expected (tail without head)
     - 396
     - 697
     - 0 s
   * - ``tracker_pipeline``
     - 2 ways, 2 keys
     - pass
     - 1,704
     - 30,672
     - 0 s
   * - ``tracker_pipeline_4way``
     - 4 ways, 2 keys
     - pass
     - 626,432
     - 11,275,776
     - 20 s
   * - ``tracker_pipeline_no_mask``
     - write mask removed
     - fails as expected (stale word hit)
     - 10
     - 18
     - 0 s
   * - ``tracker_pipeline_clear_wins``
     - clear wins
     - fails as expected (insert lost)
     - 61
     - 181
     - 0 s

The runs that are expected to fail show that the checks catch a bad rule. The no-mask trace is an insert and a lookup of one key in the same cycle, and the lookup then matches the stale word in the way just written and clears the new command. The clear-wins trace is three cycles of lookup and insert of one key, which fill the set, so the third insert evicts way 0 in the cycle in which way 0 is hit.

What the models leave out
-------------------------

- Liveness was not checked. We wrote "every sent completion is delivered" and "every hold entry is freed" as liveness properties, but rumur's liveness pass on an earlier version of the hold model was still working after five minutes (5.9 million constraints, about 2,800 a second), so we removed them. Deadlock is checked, and loss is checked only as far as an entry cannot be freed early or without its completion accepted.
- To stay within five minutes the device keeps at most 3 flits unacknowledged, the replay timer fires only when the link is quiet, and the host sends an ACK only after it has accepted or discarded a flit. Replays of flits that the host has already accepted are therefore less frequent than on a real link.
- The host keeps at most one out-of-sequence flit at a time.
- The jammer starts in step and is never put out of step, so the out-of-step rules and the core reset are not modelled. The downstream sequence rules are not modelled either.
- Only completion 0 may straddle, and at most one completion starts in a flit.
- Corrupting the status, the counters, the register ring report of overdue entries, the full hold buffer count and flits without payload are not modelled. The choice of fetch time on a multiple hit is not checked.
- A four-way set with three keys did not finish within five minutes and was cut to two keys. Only one set is modelled, so hashing and the write queue in front of the insert port are left out.
