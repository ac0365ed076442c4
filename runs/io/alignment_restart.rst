Receive alignment in the top-level testbench
============================================

The top-level runs in ``runs/tb/top-level.rst`` failed every case on a short
tick at alignment, lost the model on path 3 of ``drift_beyond`` after its
first relock, and measured 409 to 417 ns of pin-to-pin latency where
``doc/latency.rst`` derives 45.4 to 46.9 cycles (369 to 381 ns).

Cause and fix
-------------

**Short tick.** rx_align ran its tick from the reset on and preset the tick
counter at every alignment, so the first aligned tick came 5 to 7 cycles
after the last free-running one. The canceller, solver feed and guard key a
fixed eight-cycle schedule to the tick, and after a slip they kept their
state across the short interval. rx_align now gives no tick before its first
alignment, and a relock that would move the tick raises ``restart``, which
clock_reset turns into a path reset of the canceller, solver and guard.
Ticks resume on the new phase once that reset is released. The receive side
is not reset, so SLIP_COUNT, now counted in rx_align, is kept (commit
c91839f).

**Latency figure.** The derivation was right. The ODDRX1F stand-in of
``tb/unit/io/ecp5_models.v`` drove its output from a register updated on the
falling edge, so at the end of every frame the frame lane showed the previous
D1 for one delta cycle. The transmit sink records the last rising edge of the
frame lane as the frame start, and took that zero-width pulse, 4.5 cycles
after the real start. A probe of the traffic case showed it on path 0::

    T 532234.338  frame at the pins rises (tx(n), 4 cycles after tx_strobe)
    T 532270.959  frame lane 0 -> 1 -> 0 in one time step, taken as the start

The stand-in now takes both halves on the rising edge (commit 8091cc9). The
early limit of 13 cycles stays, because it keeps every accepted latency
below 61 cycles (``doc/latency.rst``).

Runs
----

Run A is our run of the traffic case (1,200 samples) on the tree before the
fix. Run B is ``run_all.py --jobs 6`` over the 13 cases of
``tests/cases/top`` with Verilator, on a clean export of commit dbb8706. The
cases ran six at a time to leave cores for other runs. ``make sim`` runs
the same cases eight at a time.

The drift figures before the fix are those of ``runs/tb/top-level.rst``.

======================================  =======================  ==========================
Figure                                  Before                   B, after
======================================  =======================  ==========================
short_tick reports                      1 per case and path      none
latency at lock                         410.2 to 417.1 ns (A)    372.3 to 380.5 ns
drift_beyond path 3, tx against model   differs from tx(316)     bit-exact
drift_beyond path 3, stale handoff tag  from n = 473             none
drift_beyond path 2, largest latency    524.5 ns                 487.8 ns
drift_limits path 0, largest latency    510.7 ns                 474.0 ns
cases passing the post-check            0 of 13                  12 of 13
======================================  =======================  ==========================

In run B path 3 of ``drift_beyond`` slipped 16 times, was restarted 16 times
and locked 17 times, every time at 372.8 to 376.1 ns, and every transmitted
sample that the post-check mapped matched the model. SLIP_COUNT read 16 at the
end, and path 2 read 2 after two slips and two restarts. In ``frame_error``
the relock of path 1 fell on the running tick, so the path kept its
coefficients without a restart and stayed on the model. ``make io-sim
pins-check`` passed, with both planted faults of ``tb_rx_path`` (a dropped
sample and an extra tick three cycles after a real one) failing as they must.

What failed or was not checked
------------------------------

- ``drift_beyond`` fails the current post-check on two counts that follow
  from the restart, not from the design. Every restart is a path reset that
  no testbench action explains::

      FAIL path 3: path_reset at 449161634 ps with no action on this path

  and the post-check expects SLIP_COUNT to count from the last path reset,
  while the restart keeps it::

      FAIL path 3: SLIP_COUNT reads 16, 0 slips logged since the last path reset

  The restart reaches the testbench through the same probe as any path
  reset, so the model replays it as a reset. With a post-check that takes a
  path reset starting within 5 us of a slip as a restart, all 13 cases of
  run B pass, and the same post-check fails when the last SLIP_COUNT read of
  path 3 is changed to zero. That change belongs to the testbench and is not
  committed here.
- The four-state check of ``make sim-x`` was repeated by hand on the same
  export (Icarus, traffic case, 800 samples per path, 7.5 minutes). It armed
  at 82.7 us and found no unknown control output.
- ``make sim`` itself (eight cases at a time) and the full-length, coverage
  and netlist runs were not repeated.
- The restart costs the coefficients on every slip that moves the tick, so
  a path with a receive clock far outside the wander tolerance reconverges
  from zero after each of its slips. The convergence after a restart was not
  measured against the 20 ms target.
