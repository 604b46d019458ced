Trial clock tree
================

A clock tree was built on the first placement without timing repair, to measure
insertion and skew against the plan's budget. Clock buffers are SLVT, clock wires
are estimated on M5, and the controllers stand where the clock plan puts them:
the clk_obs controller in the middle of the FIR band, the clk_kal controller at
the south edge of the Kalman band, and the pclk mux in the south-east. The
figures come from each mode alone at each corner, with wires estimated from the
placement. Insertion counts from the clock pin to the register, controller
included.

Cause and fix
-------------

The stock tree clocked the SRAMs on the register nets last and slowest: a leaf
that drove an SRAM's 25 fF clock pin from across the block added up to 157 ps,
and the clk_obs and clk_kal controllers, built from the RTL's x1 cells, took
107 ps against the 65 ps budget. Each SRAM that shares a clock net with flops
now gets a buffer of its own beside its pin, fed from the nearest leaf, and the
controllers' gates and ORs take strong SLVT cells. In shift mode the three
controllers' trees arrived up to 170 ps apart, because the pclk domain has 151
registers and a shallow tree. The scan_clk branch of each earlier controller now
gets buffers until its registers are clocked, on average, within 10 ps of the
latest (one buffer for clk_obs, four for the pclk mux).

Budget at SS
------------

=========== ===== ========== ========= ============= =========
clock       trunk controller tree      insertion     budget
=========== ===== ========== ========= ============= =========
clk_obs     36 ps 62 ps      93-142 ps 192-241 ps    325 ps
clk_kal     20 ps 52 ps      126-185   198-257 ps    325 ps
=========== ===== ========== ========= ============= =========

Insertion and skew
------------------

======== ====== ============ ======= =========== ========
mode     corner clock        sinks   insertion   skew
======== ====== ============ ======= =========== ========
func     SS     clk_obs      2,383   192-241 ps  49 ps
func     SS     clk_kal      4,167   198-257 ps  59 ps
func     SS     pclk         151     102-103 ps  2 ps
func     FF     clk_obs      2,383   116-147 ps  31 ps
func     FF     clk_kal      4,167   122-163 ps  40 ps
capture  SS     clk_obs      2,383   192-241 ps  49 ps
capture  SS     clk_kal      4,167   198-257 ps  59 ps
capture  SS     scan_clk     151     245-246 ps  2 ps
shift    SS     scan_clk     6,705   239-297 ps  59 ps
shift    FF     scan_clk     6,705   146-191 ps  45 ps
======== ====== ============ ======= =========== ========

The four capture SRAMs, clocked through their bank switches, are reached at
202-211 ps at SS, inside the spread of the flops that address them. Every
figure is within the 350 ps insertion and 80 ps skew limits.

Timing on the tree
------------------

With the clocks propagated through the trial tree, setup still meets in every
mode: clk_obs by 8 ps and clk_kal by 135 ps in func at SS, scan_clk by 4.4 ns in
shift. Hold, which no repair has touched yet, misses at 46 endpoints in func and
51 in shift at SS, by up to 23 ps and 44 ps. Every one is an input port into its
first register (``ref_*`` and ``obs_*`` into ingress, ``scan_in`` into a chain
head), whose minimum input delay of 0 meets a clock latency of about 200 ps. The
paths inside the chains, lockup latches included, meet hold at both corners.

======== ====== ========= =========
mode     corner setup ns  hold ns
======== ====== ========= =========
func     SS     +0.008    -0.023
func     FF     +0.276    -0.023
capture  SS     +0.008    -0.023
shift    SS     +4.408    -0.044
shift    FF     +4.560    -0.032
======== ====== ========= =========

Left out
--------

The 22 flops of the two controllers and the 6 flops of the pclk mux run on the
ungated clocks, share no data path with the domains' registers, and are left out
of the skew figures. They stay out of the scan chains for the same reason.

Not checked
-----------

No timing repair followed the tree, and no routing was run, so the figures rest
on estimated wires. The port-register spread is not measured here.
