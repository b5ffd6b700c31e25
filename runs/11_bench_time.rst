Bench time
==========

The bench check notes that the twelve runs take 74 s in all (so_clean),
against the 40 s that keeps gate-level runs and mutants short. We looked
for simulated time that checks nothing, in a copy of the bench, without
touching the RTL or the plan's windows.

- A profile of the workload run put about 94% of the time in the RTL
  model, so only fewer simulated cycles can help.
- Four runs have lengths that the plan fixes: the workload window of 20,000
  cycles after warm-up, ``short_frames`` and ``stalled_channels`` (about
  4,600 cycles each) and ``limit`` (2,000 requests after the lead-in).
  Together with their warm-ups they need about 54,000 core cycles, about
  30 s at the 2.2 to 2.4 us of simulated time a second seen here.
- The other eight runs need about 48,000 cycles, nearly all of it checked
  traffic. Shorter drains between phases, a faster host in the drained-pool
  phase of ``registers``, a calendar change in ``stalled_channels`` that
  keeps the running channels' order, and shorter frames on the idle
  channels of ``underrun`` cut the simulated cycles of the bench by 5.2%
  (107,937 to 102,332). The copy passes every run at seed 1, and the four
  changed runs at seeds 2 and 3.

The changes are not in the bench: the mutant check has not run on them,
and a shorter run can lose a catch. 40 s is out of reach without shorter
windows in the plan or merged runs, so the miss stays open in the README.

The study also found a fault of the bench itself. ``test=registers`` sends
every packet type that the interface does not list to a random channel,
and its loop includes type 5, which is ``STOP``. At ``+seed=3`` that channel
is 190, which a later phase sets up again, and the run fails on the
unchanged bench (commit d0d1a9a)::

    BENCH FAIL at 11722.870 ns: AXI read at 30be000000, 1 beats: channel 190 still reading 10798 ns after its STOP

The bench's own seed (1) passes. The fix (skip type 5 in that loop) waits
for a mutant run with it.
