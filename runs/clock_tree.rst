Clock tree skew bound
=====================

The first tree was built on the placed database with the tree builder's defaults apart from leaf
clusters of eight sinks. It came out with 764 ps of skew on clk, the SRAM clock pins at 1.42 ns and
the latest registers at 2.18 ns. The builder had spent skew on data paths, which moves the mean clock
arrival that every port budget counts from, and it still left setup 0.36 ns short at the slow corner.

We then bounded the skew with ``-max_skew`` and compared the trees at the slow corner, on placement
estimates, before any repair.

=========  ================  ==============  ==========  =========
bound      clk latency (ns)  tree skew (ps)  setup (ns)  hold (ns)
=========  ================  ==============  ==========  =========
none       1.42 to 2.18      764             -0.36       -1.95
0.4 ns     2.04 to 2.38      337             -0.35       -1.35
0.2 ns     1.90 to 2.03      128             -0.33       -1.29
=========  ================  ==============  ==========  =========

The tree builder's log for the 0.2 ns bound::

    [INFO CTS-0901]  Latency 1899.7 - 2028.0 ps, skew 128.4 ps, largest slew at a register 81.3 ps
    [WARNING CTS-0927] clk reaches a clock gate or divider 1193.9 ps before its last register.

We kept 0.2 ns. The hold misses are into the SRAM inputs, which the bounded tree clocks with the
registers instead of ahead of them, as the plan assumes. Repair after the tree then gave +0.71 ns of
setup and +0.22 ns of hold at the slow corner (+0.10 ns at the fast one) with 1,007 hold buffers.

The tck branch to the TAP came out at 2.45 to 2.71 ns, as long as the muxed trees. In the scan mode
every register then arrives within 0.10 ns of the mean of 2.49 ns, against the limit of 1 ns.

A first attempt timed the functional and scan modes as two modes of one session. The port budgets of
the functional mode then took their reference from a scan-mode register, which has no tck latency in
the functional mode, and tdi showed a false hold miss of 2.2 ns. Each mode is therefore repaired in a
stage of its own.
