Bench run dlp: corrected DLP bytes
==================================

The bench reads the payload flag, FSN and ACK of a corrected flit from its
corrected bytes, and so must the block: ``up_rx`` registers the corrected DLP
bytes for the main parse, and the receive unit inside ``dn_snoop`` does the
same for the snoop. The early parse reads the received bytes, as the
specification allows, because only a clean flit is looked up. No run had
shown that the bench catches a block that breaks this rule.

We wrote that block as a one-line change of ``up_rx``
(``tests/cases/bench/received_dlp.patch``), which registers the received DLP
bytes of beat 3 instead of the corrected ones, in both directions. All nine
listed runs passed on a copy with the change, in the simulator at seed 1 on
RTL 0427b7a, so the bench could not tell it from the frozen block. The
listed error runs place their errors by a salt, and only 4 of the 240
positions of a single correctable error (kind 1) lie in the DLP bytes.

Fix
---

The new listed run ``+test=dlp`` (bench of commit 088f17d) puts one
correctable error in the DLP of five flits, each followed by a gap:

- a device flit whose error clears PAYLOAD, then an in-order flit that is
  not aligned
- a device flit with an odd FSN whose error turns it into the FSN before it,
  then an in-order flit that is not aligned
- a host flit carrying the SQ entries of a fetch, whose error clears PAYLOAD
- the same with an odd FSN turned into the one before it
- a host flit whose error raises its even ACK to the next flit, which was
  changed and whose ACK the host holds back, then a clean replay of that flit

Host flits now take an error at a chosen byte (kind 7), as device flits
already did. The run ends with the counter and live entry checks.

On the copy the run fails at every section::

  ERROR 4108000 cycle 4108: flit 2: CQ write 2 (queue 9, policy 2) passed where corrupted was due
  ERROR 4276000 cycle 4276: flit 4: CQ write 4 (queue 9, policy 2) passed where corrupted was due
  ERROR 4523000 cycle 4523: flit 6: CQ write 5 (queue 9, policy 2) passed where corrupted was due
  ERROR 4774000 cycle 4774: flit 8: CQ write 7 (queue 9, policy 2) passed where corrupted was due
  ERROR 5025000 cycle 5025: clean replay of flit 9 left without its recorded changes
  ERROR 11922700 cycle 11922: dlp: counter UP_OUT_OF_SEQ reads 2, bench counted 0
  BENCH FAIL 19 errors, first: flit 2: CQ write 2 (queue 9, policy 2) passed where corrupted was due

To see that each section stands alone, we also ran it on scratch copies
that take one field of one direction from the received bytes. These copies
are not kept.

=================================== ======================================
field taken from the received bytes result of ``+test=dlp``
=================================== ======================================
upstream PAYLOAD                    fails (flit 2), 6 errors
upstream FSN                        fails (flit 4), 6 errors
downstream PAYLOAD                  fails (flit 6), 7 errors
downstream FSN                      fails (flit 8), 7 errors
downstream ACK FSN                  fails (replay of flit 9), 1 error
upstream ALIGNED                    passes
downstream ACK_VALID                passes
=================================== ======================================

``make bench-dlp-control`` repeats the check on the whole change. It passes
only when ``dlp`` passes on the frozen RTL and fails on the copy, and it
takes about 3 s. Pointed at an empty change it failed, as it must
(``dlp: fail, frozen RTL: BENCH PASS; with the change: BENCH PASS``).

Results
-------

============================== ================= =================
figure                         bench of 253f6c0  bench of 088f17d
============================== ================= =================
listed runs                    9                 10
runs passing on RTL 0427b7a    9 of 9            10 of 10
runs failing on the change     0 of 9            1 of 10 (dlp)
============================== ================= =================

The 10 of 10 comes from ``signoff run --only bench`` (simulation 18.3 s of
the 40 s budget, ``dlp`` about 1 s) and from the simulator at seed 1.
Coverage, mutants, the netlist runs and the whole sign-off run were not
repeated on this bench. The run does not catch a block that takes only the
ALIGNED or the ACK_VALID flag from the received bytes.
