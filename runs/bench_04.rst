Bench run dlp: corrected ALIGNED and ACK_VALID flags
====================================================

The run ``dlp`` of bench_03 put one correctable error in the PAYLOAD flag,
the FSN and the ACK of device and host flits. It failed on a copy of the RTL
that takes the whole DLP of a corrected flit from its received bytes, but it
passed on scratch copies that take only the ALIGNED flag upstream or only the
ACK_VALID flag downstream. Its FSN and ACK sections also relied on the bench
making the FSN odd and the held ACK even, because they flip bit 0 of the
field, and nothing checked that.

Fix
---

The ALIGNED flag matters only for a flit that is newer than expected, or
while the direction is out of step. We therefore put a bad flit first, so
that the next one is newer than expected and only an aligned flit puts the
direction back in step. The ACK_VALID flag matters only while an entry is
live and no other ACK covers it, so the host holds its ACK below the changed
flit or sends none. The run ``dlp`` (bench of commit f8dfcfb) has six new
sections, each with one corrected error in DLP byte 236:

- a bad device flit, then an aligned one whose error clears ALIGNED, then an
  in-order flit that is not aligned and whose CQ write must be corrupted
- the same with an unaligned device flit whose error sets ALIGNED, so the
  CQ write must pass and only its replay after the host's NAK is corrupted
- a bad host flit, then an aligned one whose error clears ALIGNED and which
  carries the SQ entries of a fetch, whose CQ writes must be corrupted
- the same with an unaligned host flit whose error sets ALIGNED, so the SQ
  entries are not recorded and the CQ writes must pass unmatched
- with ACKs off, a host flit that carries the FSN of a changed flit in ACKN,
  whose error sets ACK_VALID, then a clean replay of the changed flit, which
  must repeat the change
- a host flit with a valid ACK of the same flit, whose error clears
  ACK_VALID, then no ACK until ``STATUS`` is read, which must show the entry
  freed

Each section fails through the bench's ``fail()`` when its error does not
give the value the section needs: the FSN before the sent one, the changed
flit's FSN as ACK, or the flag flipped after a bad flit. We saw these checks
fail in scratch copies of the bench. With the three parity steps inverted,
the run failed with::

  ERROR 4282000 cycle 4282: dlp: the error turns device FSN 4 into 5, not the FSN before it
  ERROR 4776000 cycle 4776: dlp: the error turns host FSN 4 into 5, not the FSN before it
  ERROR 5027000 cycle 5027: dlp: the error turns held ACK 9 into 8, not changed flit 10

With a reserved DLP bit as the error value of the six new sections, all six
flag checks failed.

Two one-line changes of ``up_rx`` join ``received_dlp.patch`` in
``tests/cases/bench/``. ``received_aligned.patch`` takes bit 1 (ALIGNED) of the
registered DLP from the received bytes and ``received_ack_valid.patch`` takes
bit 2 (ACK_VALID). Both act in both receive units. The upstream parse does
not read ACK_VALID, so the second change reaches only the snoop. ``make
bench-dlp-control`` (commit bee8ce1) runs ``dlp`` on the frozen RTL and on a
copy for each change, and passes only when the frozen RTL passes and every
copy fails::

  frozen RTL: pass, BENCH PASS
  received_dlp.patch: pass, exit status 0, BENCH FAIL 32 errors, first: flit 2: CQ write 2 (queue 9, policy 2) passed where corrupted was due
  received_aligned.patch: pass, exit status 0, BENCH FAIL 12 errors, first: flit 7: CQ write 5 (queue 9, policy 2) passed where corrupted was due
  received_ack_valid.patch: pass, exit status 0, BENCH FAIL 1 errors, first: clean replay of flit 21 left without its recorded changes
  bench-dlp-control: 4 passed, 0 failed

With an empty patch in place of ``received_aligned.patch`` it failed, as it
must, with ``empty.patch: fail, BENCH PASS`` and ``3 passed, 1 failed``.

To see that each new section stands alone, we also ran ``dlp`` on scratch
copies through the same target. They are not kept. The copies for one
direction register the received flag of the flit buffer tap beside the main
parse or the snoop.

====================================== ======= ===================================
scratch copy                           errors  first failing section
====================================== ======= ===================================
ALIGNED upstream only                  6       device, ALIGNED cleared (flit 7)
ALIGNED downstream only                6       host, ALIGNED cleared (flit 16)
ALIGNED taken only where it clears     13      device, ALIGNED cleared (flit 7)
ALIGNED taken only where it sets       9       device, ALIGNED set (flit 10)
ACK_VALID taken only where it clears   1       ACK_VALID cleared (live entries)
ACK_VALID taken only where it sets     1       ACK_VALID set (replay of flit 21)
====================================== ======= ===================================

In every copy the failing sections were those of its case, besides counter
mismatches in the closing check.

Results
-------

================================== ================= ==================
figure                             bench of 32844cd  bench of f8dfcfb
================================== ================= ==================
runs passing on RTL 0427b7a        10 of 10          10 of 10
copies of the DLP control failing  1 of 1            3 of 3
cycles of the run ``dlp``          12,722            14,052
simulation in the bench check      18.3 s            25.3 s
================================== ================= ==================

The 10 of 10 on the new bench comes from ``signoff run --only bench`` (17 of
17 items) and from each run in the simulator at seed 1. The 25.3 s of the
40 s budget was measured while a whole sign-off run shared the machine. The
``dlp`` run itself took 1.8 s of it. On the new bench the review cases still
fail as the listed miss (0 of 4 pass, as on the old bench), and their control
and the cycle table check pass. Coverage, mutants, the netlist runs and the
whole sign-off run were not repeated.

Open
----

- The sections flip PAYLOAD, ALIGNED, ACK_VALID, FSN bit 0 and ACKN bit 0. No
  section puts an error in bytes 238, 240 or 241, so a block that takes only
  the high bits of the FSN or of ACKN from the received bytes is not caught.
  This follows from the sections and was not run on a copy.
- The ACK_VALID sections act on a corrupted entry only. An inserted entry
  freed or kept by a corrected ACK_VALID flag is not checked.
