Top-level testbench with the integrated top
===========================================

We ran four cases of the shared top-level testbench (traffic, clock_stop,
ref_stop, coincidence, 600 samples each) on ``repeater_top`` at commit 26fac7f
under Icarus, with the stand-in ECP5 models of ``tb/unit/io``, to see the
integrated ports, clocks and resets work with the other units.

What worked, from the event logs:

- The PLL stand-in locked, the clocks were enabled and the resets were released
  in order. The host configured every path over SPI.
- Each path reported clock loss until its source started, cleared it 8.4 us
  (1,024 cycles) after the receive clock started, left path reset and raised
  rx_ready 1.6 us later.
- In clock_stop the mute line of the stopped path rose 285 ns (35 cycles, 4.4
  samples) after its receive clock stopped, against the limit of 16 samples::

      E 489599523 rx_clock_run 0
      M 489884186 1

- In clock_stop the stopped path rejoined after the clock came back. In
  ref_stop every path was muted while the reference was stopped and came back
  with rx_ready after relock.

What failed:

- Every case failed its post-check with "unparsed line" on the per-sample log
  lines. The compiled testbench and the post-check came from different
  revisions of the testbench, so the verdicts on samples, latency and
  cancellation were not obtained.
- ref_stop reported one real fault. A write of MU_SHIFT released in the first
  clk_ctl cycle after the path reset ended read back the old value::

      X 569640772 readback 0102 got 00000003 status 00 expected 00000004

  The control block still saw the path in reset through its synchronizer and
  refused the write, which has no status byte on SPI. This is left to the
  control block.
- ref_stop also showed that GSTATUS kept reading "locked" while clk_ctl was
  stopped, so the testbench's wait for relock returned at once. clock_reset
  now clears the GSTATUS synchronizers during the loss (commit c60a83a). The
  case was not run again with that change.
- The transmit receivers noted short or misshapen frames while muted each time
  a path's tick phase changed (start, realignment). The frame follows the first
  strobe after the change, so one frame is cut. It happens only while muted.

A second attempt at a later revision of the testbench stopped in its stream
generation before simulation (``run_loop() got an unexpected keyword argument
'use_guard'``), so no top-level result exists for the current RTL.
