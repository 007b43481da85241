Workload over seeds 1 to 60
===========================

The requirements set 3.8 pixels per cycle on the testbench's product-image
sequence, which the bench draws from seed 1. To see how much of that figure
is the sequence and how much the engine, we ran the same workload test with
the seeds 1 to 60 on commit 0acdf49. Each run is the bench's workload line
of ``make sim`` (``+test=workload``, ``clk`` at 870 ps, no source gaps,
``res_ready`` held high) with ``+seed=N`` in place of ``+seed=1``, in the
simulator. The same 60 runs in the Verilator build of ``make
sim-verilator`` gave the same figure for every seed. The rate is the
bench's own figure, taken over the accepted beats without the first and the
last 512.

Pixels per cycle by seed:

==========  =====  =====  =====  =====  =====  =====  =====  =====  =====  =====
Seeds       1st    2nd    3rd    4th    5th    6th    7th    8th    9th    10th
==========  =====  =====  =====  =====  =====  =====  =====  =====  =====  =====
1 to 10     3.809  3.836  3.834  3.835  3.800  3.813  3.793  3.784  3.807  3.824
11 to 20    3.828  3.824  3.824  3.832  3.771  3.809  3.830  3.831  3.799  3.801
21 to 30    3.823  3.759  3.781  3.804  3.820  3.789  3.800  3.793  3.818  3.834
31 to 40    3.820  3.852  3.773  3.780  3.843  3.763  3.830  3.834  3.773  3.780
41 to 50    3.831  3.825  3.790  3.748  3.778  3.788  3.774  3.833  3.785  3.778
51 to 60    3.776  3.779  3.805  3.777  3.766  3.879  3.773  3.835  3.786  3.866
==========  =====  =====  =====  =====  =====  =====  =====  =====  =====  =====

The figures run from 3.748 (seed 44) to 3.879 (seed 56), with a median of
3.80. In the 26 runs below 3.8 the bench reports the throughput as its one
error, for example at seed 22::

  ERROR at 94838.700 ns (cycle 109010): throughput 3.759 pixels per cycle is under 3.8
  workload: 18432 beats checked, class counts belt 58001 tomato 5073 leaf 3872 PET 1250 straw 3506 stone 1949 unknown 77
  BENCH FAIL: 1 errors in test workload

In all 60 runs every result matched the bench's model, and no other error
was reported. Seeds 5 and 27 print 3.800 and pass. So 3.8 sits in the
middle of what this workload gives, and the engine meets the requirement on
the sequence that it names. The slowest sequence, at 3.748, is still above
the 3.726 for which release 2.0's clock was chosen (design plan, section
"Release 2.0").

Only the workload test was run. The floor and remap variants of the
workload, other seeds and other object densities were not run for this
record.
