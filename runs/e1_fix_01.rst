Proposed fix of the early framing state
=======================================

Review finding E1 is a corrected byte that moves a TLP start in the early
parse alone. The early parse then starts every following gapless flit from
its own wrong state, each such flit is not changeable, and in
``review_desync`` 17 completions on a corrupting queue pass unchanged. The
RTL is frozen, so the fix is a patch to a copy of the RTL at commit 0427b7a,
in the review cases next to the fix of E2 and E3. It applies alone and on
top of that fix, in either order, with the same result. Nothing here is in
the RTL, and no patched copy has had a layout run.

Change
------

* A flit that the early parse did not start from the committed boundary
  state stays changeable. The main parse, which frames it from the right
  state in 6 + b, issues its lookups a cycle after the early parse would.
* The early lookups of such a flit are refused from its cycle 6 and those
  already read are cancelled in their compare cycle, so they clear no
  command entry. Deadline drops of the early parse count only for flits
  that it started from the committed state.
* A lookup of the main parse that cannot go at once waits in a one-entry
  register ahead of the lookup queue. While the main parse issues, no new
  early lookup is issued.
* The flit takes no insertions, because its free slots were found by the
  early parse. The flit descriptor carries this as a second flag.
* The keys are read from the received beat, which equals the corrected one
  in a clean flit.

The patch adds 63 registers: the wait register (36), the drop counts of the
main parse (16), a trust flag for each flit identifier (4), the source of
the pending and issued lookups (5), the flit's mode (1) and the descriptor
flag (1).

Timing
------

We synthesized the frozen RTL and each form of the change on a copy, with 4
threads, in 33 to 40 s and under 1.2 GB each. The slack is the synthesis
estimate of the layout at 1 GHz, the latest path the one that sets it.

.. list-table::
   :header-rows: 1

   * - copy
     - cells
     - registers
     - area (um2)
     - slack
     - latest path
   * - frozen RTL
     - 158,928
     - 28,893
     - 25,475.7
     - +25 ps
     - early framer to its open header
   * - main lookups in the shared queue, keys from the corrected beat
     - 159,064
     - 28,920
     - 25,520.1
     - -13 ps
     - corrected beat's start flag through the main framer and the queue compaction
   * - wait register, queue compaction selected by the main lookups
     - 160,288
     - 28,956
     - 25,577.7
     - +7 ps
     - as above
   * - as above, queue compacted twice and selected
     - 161,049
     - 28,956
     - 25,595.7
     - +6 ps
     - main framer to its committed open header
   * - as above, keys from the received beat
     - 158,572
     - 28,956
     - 25,528.2
     - +15 ps
     - early framer to its open header
   * - early lookups wait while the main parse issues (proposed)
     - 159,009
     - 28,956
     - 25,518.7
     - +28 ps
     - jam engine's ready queue to a held-completion read address
   * - fix of E2 and E3 alone
     - 158,810
     - 28,893
     - 25,443.4
     - +25 ps
     - early framer to its open header
   * - both fixes
     - 160,304
     - 28,956
     - 25,568.0
     - +7 ps
     - jam engine's replay search to a held-completion read address

The first form put the main framer in front of the compaction of the lookup
queue, which already follows the early framer, and missed the clock. With
the main framer off that path, the key muxes on the corrected beat still
slowed the main framer itself, until the keys were read from the received
beat. The proposed form keeps the main framer out of the compaction
altogether.
Its four latest register paths are paths of the frozen RTL. The estimate
moves by up to 20 ps with logic elsewhere: with both fixes the latest path
is one that neither patch touches. The cost is about 0.2% of the area.

Bench
-----

Runs at seed 1 on the frozen RTL and on copies with each fix and both:

.. list-table::
   :header-rows: 1

   * - run
     - frozen RTL
     - fix of E1
     - fix of E2 and E3
     - both
   * - nine listed runs
     - 9 pass
     - 9 pass
     - 9 pass
     - 9 pass
   * - review_desync
     - fail, 36 errors
     - pass
     - fail, 36 errors
     - pass
   * - review_dlp
     - fail, 2 errors
     - fail, 2 errors
     - pass
     - pass
   * - review_tail
     - fail, 4 errors
     - pass
     - pass
     - pass
   * - review_pack
     - fail, 5 errors
     - fail, 5 errors
     - fail, 5 errors
     - fail, 5 errors

In ``review_desync`` the counters read MATCHED 3, CORRUPTED 3 and
NOT_CHANGEABLE 18 on the frozen RTL, and 20, 20 and 1 with the fix, which
are the bench's figures. The listed runs give the same bench output as on
the frozen RTL, line for line, with the fix of E1 and with both, and so do
they with the fix of E1 at seeds 2 to 8. ``review_dlp`` and ``review_pack``
fail with the same errors as on the frozen RTL. The four-state check (74 of
74) and the cycle table check pass on both patched copies.

We also ran cases made for this trial only, which are not in the bench. A
corrected length byte at DW 0 was followed by 20 gapless flits of each
packing. The bench does not model the slower lookups, so it fails these
runs, and the counters show the loss.

.. list-table::
   :header-rows: 1

   * - following flits
     - frozen RTL
     - fix of E1
   * - CQ writes at DW 0, 8, 16 and 24
     - NOT_CHANGEABLE 81
     - MATCHED 60, OVER_FOUR 20
   * - CQ writes at DW 9, 17 and 25
     - MATCHED 9, NOT_CHANGEABLE 52
     - MATCHED 43, OVER_FOUR 17
   * - one CQ write at DW 4 and one crossing from DW 55
     - MATCHED 4, NOT_CHANGEABLE 37
     - MATCHED 40, the bench passes
   * - one CQ write at DW 0, four held completions ready
     - NOT_CHANGEABLE 18, held ones inserted after 17 flits
     - MATCHED 24, held ones inserted after 17 flits
   * - one CQ write at DW 0 in 17 flits, then four at DW 0, 8, 16 and 24 in three
     - MATCHED 12, NOT_CHANGEABLE 18
     - MATCHED 28, OVER_FOUR 1 in the first flit after the 17

In the first case the early parse did not fall into step again before the
run ended, so each of the 20 flits lost its fourth CQ write.

Not checked
-----------

* No layout run, equivalence proof, coverage or mutant check was made on a
  patched copy, and the estimate is not a timing analysis of a layout.
* The review cases ran at seed 1 only, and the listed runs of the stacked
  copy at seed 1 only.
* The trial cases above are not in the project. The bench models neither
  the slower lookups nor the skipped insertions.
