#!/usr/bin/env python3
"""pageout.py PID: page the private anonymous memory of process PID out to swap
(process_madvise with MADV_PAGEOUT; Linux 5.10 or later, as root).

A whole sign-off run holds about 28 GB in its own process once the routing and
LVS checks have read the layout, and starts a run on the database only while
its estimate fits in free memory, so on a 47 GB machine only two of the three
timing audits run side by side. Paging that idle memory out once, when the
audits are about to start, lets all three run together. It changes no result,
only where the process's pages live. Used by hand, outside make, in run
signoff_06; needs a swap area of about 32 GB."""
import ctypes, os, sys
SYS_pidfd_open, SYS_process_madvise, MADV_PAGEOUT = 434, 440, 21
libc = ctypes.CDLL(None, use_errno=True)
class iovec(ctypes.Structure):
    _fields_ = [("base", ctypes.c_void_p), ("len", ctypes.c_size_t)]
pid = int(sys.argv[1])
pidfd = libc.syscall(SYS_pidfd_open, pid, 0)
if pidfd < 0:
    sys.exit(f"pidfd_open failed: {os.strerror(ctypes.get_errno())}")
ranges = []
with open(f"/proc/{pid}/maps") as maps:
    for line in maps:
        f = line.split()
        lo, hi = (int(x, 16) for x in f[0].split("-"))
        perms = f[1]
        path = f[5] if len(f) > 5 else ""
        if perms[3] == "p" and "w" in perms and (path == "" or path == "[heap]"):
            ranges.append((lo, hi))
total = 0
# process_madvise advises at most about 2 GiB a call: give it pieces of 1 GiB.
pieces = []
for lo, hi in ranges:
    while lo < hi:
        n = min(hi - lo, 1 << 30)
        pieces.append((lo, n)); lo += n
batch, size = [], 0
def flush():
    global total, batch, size
    if not batch:
        return
    arr = (iovec * len(batch))(*[iovec(lo, n) for lo, n in batch])
    r = libc.syscall(SYS_process_madvise, pidfd, arr, len(batch), MADV_PAGEOUT, 0)
    if r < 0:
        print(f"process_madvise: {os.strerror(ctypes.get_errno())}", file=sys.stderr)
    else:
        total += r
    batch, size = [], 0
for lo, n in pieces:
    if size + n > (1 << 30) or len(batch) >= 512:
        flush()
    batch.append((lo, n)); size += n
flush()
print(f"advised {total / 2**30:.1f} GiB in {len(ranges)} ranges")
