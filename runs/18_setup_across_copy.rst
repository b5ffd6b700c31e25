SETUP across a row copy
=======================

The pipeline model's counterexample for ``SETUP`` after ``STOP`` now has a
bench case. On the RTL of commit 8d2dfa4 ``test=registers`` fails with
a row of the stopped chain returned after the ``SETUP``::

    BENCH FAIL at 16536.975 ns: channel 113 request at 16530.725 ns: word 4 of frame 0 of the chain before the SETUP at 16015.725 ns (STOP at 16011.975 ns)

With the fix of commit b727d7a (``SETUP`` also waits until no copy of the
channel is in flight) all twelve runs pass.

Cause
-----

``SETUP`` after ``STOP`` is accepted once the engine's page count and the
staged rows of the channel are zero. The refill releases a page when the
copy of its last row is decided in S3, but the copy then waits in the copy
queue and F1. The accepted ``SETUP`` clears the refill's stopped flag, so a
copy that read the flag before the ``STOP`` commits its row into the
restarted channel, and the reader returns it once the new frame's first row
has been sent.

In a Verilator build with probes on the context and copy stages (not kept)
the ``STOP`` operation and the ``SETUP`` operation each wait until the
channel has left the context pipeline. The ``SETUP`` therefore clears the
flag 11 cycles after the copy's S3 at the earliest, and the copy must reach
F3 at least 12 cycles after S3, against 3 cycles unloaded. Copies of other
channels ahead of it give that delay only when they take three cycles each
in F1, which happens when consecutive copies alternate between the two
frame-buffer banks.

The case
--------

The phase "SETUP across a row copy" follows "STOP across a row copy" in
``test=registers``:

* 72 channels each stage a 40-byte frame in one page (class 5, depth 2,
  128-byte chunks), two rows in the segment and the third row in the page.
  A block of 32 channels is fetched only after the block before it, so that
  pages are taken in channel order and alternate banks.
* In each of eight groups of nine channels every channel is requested twice
  in turn, one request every two cycles. Each second request frees a row
  and the refill copies the last row of the page, so the copies queue up.
* The last channel of group *g* is stopped 3 + *g* cycles after its second
  request, and its ``SETUP`` onto a new 24-byte frame follows 0 to 3 cycles
  after the ``STOP``. A ``SETUP_REJECT`` makes the host model send the same
  ``SETUP`` again. The other eight channels are stopped.
* Every request after the ``SETUP`` is checked as before (abort for the open
  frame, then idle or the new frame in order), and a word of the old chain
  is now failed by name.

The bench checks that each ``STOP`` was taken at its planned delay, so that
a change of the doorbell timing cannot void the sweep silently.

Results
-------

.. list-table::
   :header-rows: 1

   * - RTL
     - ``test=registers``, seed 1
     - seeds 2 and 3
     - other eleven runs, seed 1
   * - 8d2dfa4, before the fix
     - fails, old row returned to channels 113, 122, 145, 154 and 168
     - fail, 5 and 4 channels
     - pass
   * - b727d7a, with the fix
     - passes, 8 ``SETUP`` sent again after ``SETUP_REJECT``
     - pass
     - pass

In the probe build the old row was committed 1 or 2 cycles after the flag
was cleared. The margin is that small, so a change to the copy or context
timing can move the race out of the sweep without any port showing it.

Bench time
----------

The phase adds 1,449 ns of simulation to ``test=registers`` (it ends at
16,929.5 ns against 15,480.7 ns), about 1,160 core cycles. The machine was
loaded (load average about 7), so we ran the bench binaries before and after
side by side, one pair of runs at a time, twice:

.. list-table::
   :header-rows: 1

   * - CPU (s)
     - before, first pair
     - after, first pair
     - before, second pair
     - after, second pair
   * - ``registers``
     - 6.98
     - 7.40
     - 5.92
     - 6.53
   * - all twelve
     - 47.7
     - 49.3
     - 43.5
     - 45.5

The eleven unchanged runs differ by up to 0.9 s between the two binaries,
which is the spread of the machine. The phase costs about 0.5 s, and the
twelve runs stay over the 40 s goal on this machine.

Not checked
-----------

The gate-level runs were not run on the new bench. Coverage and mutants ran
on it with the later RTL of commit 379614e (run record 19, func_379614e).
