Full-length run
===============

We ran ``make sim-full`` on the testbench of commit b63e7a2 with the sample
count threshold of 86d8f24: 307,200 model samples per path (20 ms at 15.36 MS/s) from the
model's closed loop, through ``repeater_top`` under Verilator 5.046 with
``-O2``, and the post-check with the model's open-loop replay.

=================================  ==========================================
Figure                             Result
=================================  ==========================================
simulated time                     20.4 ms
wall time of the simulation        378.6 s (Verilator reports 56.6 us/s)
samples processed per path         307,878 to 307,879
throughput                         about 3,250 samples/s over four paths
transmitted samples off the model  0 on every path
latency at lock                    410.2, 415.4, 416.3 and 417.1 ns
latency range, path 2 (20 ns       413.0 to 453.0 ns, following the wander
wander)
slips, tag errors                  none
=================================  ==========================================

The post-check failed on one line, the short tick at the first alignment of
path 0 (``short_tick 6 at 434521372 ps``), which every case shows and which is
described in the top-level run record. Apart from that every transmitted sample
of the four paths matched the model bit for bit over the whole run, and no
sample was dropped or repeated.

The model side (stream generation and replay, four processes) took a few
minutes more, which this run did not time separately. The run is open loop, so
it says nothing about convergence, which is measured on the model.

Run on the final RTL
--------------------

We ran ``make sim-full`` again on a clean export of commit 6a95e00, after the
path restart, the area work on the canceller, solver and guard and the fix
of the DDR output stand-in.

=================================  ==========================================
Figure                             Result
=================================  ==========================================
wall time of the simulation        361.2 s for 307,200 samples per path
samples processed per path         307,851 to 307,852
transmitted samples off the model  0 on every path
latency at lock                    380.5, 378.8, 379.6 and 373.6 ns
latency range, path 2 (wander)     376.3 to 416.3 ns
slips, tag errors                  none
post-check                         PASS, 0 errors
=================================  ==========================================

Every transmitted sample of the four paths matched the model's open-loop
replay bit for bit, and no sample was dropped or repeated. The short tick of
the first run is gone.
