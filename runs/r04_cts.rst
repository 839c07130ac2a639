r04: first clock tree and timing repair
=======================================

The clock tree stage (``make cts``, with ``flow/hooks/pre_cts.tcl`` and
``post_cts.tcl``) run once on a copy of the r03 placement of e67ce62, on 8
threads in 11.5 minutes. Timing is the flow's own, with clock wires
estimated on M5 and placement parasitics. Sign-off was not run on it.

The stage follows the tree with the constraints: the post-tree hook sets
``clock_tree_built``, sources the flow constraints again so that the port
budgets count from the mean clock arrival, and only then repairs setup and
hold with both corners loaded. The 32 clock pins of the register files are
taken off the tree before it is built and hung on register leaves of their
own clock afterwards.

Cause and fix
-------------

The tree builder balances each clock on its own. The first run clocked
``cfg_clk`` at about 60 ps and ``dl_clk`` at about 226 ps at FF, so hold
opened on the synchronous crossings between them::

    -184.8  u_regs/credit_timeout_value[11] -> u_ack_credit/credit_timeout[11]

and repair inserted 9,171 buffers. The two clocks are timed together, so
their trees must match. The post-tree hook now adds BUFx12 cells at the
``cfg_clk`` root until its mean register latency at SS matches that of
``dl_clk``: 11 buffers gave 356.6 ps against 358.6 ps.

Results
-------

=============================  ===========================  ============================
item                           before repair                after repair
=============================  ===========================  ============================
dl_clk setup WNS at SS         -32.8 ps (28 endpoints)      +0.4 ps
cfg_clk / fab_clk setup WNS    met                          +352.0 / +213.6 ps
hold WNS at FF                 -67.2 ps (4,148 endpoints    +7.2 / +8.6 / +10.8 ps
                               under the 10 ps margin)      (dl / cfg / fab)
hold buffers                                                8,802
SLVT share                                                  21.1% of 72,305 cells
design area                    14,039 um2 (49%)             14,684 um2 (51%)
=============================  ===========================  ============================

=========  =====================  =============================  ==================
clock      mean latency SS / FF   latency at port registers, SS  setup skew at SS
=========  =====================  =============================  ==================
dl_clk     358.6 / 216.6 ps       pa 362-373, nl 232-386 ps      183.8 ps
cfg_clk    358.7 / 212.7 ps       axi 356-361 ps                 65.6 ps
fab_clk    221.6 / 134.9 ps       pt 215-226 ps                  49.3 ps
=========  =====================  =============================  ==================

The worst setup endpoints after repair are all in ``u_ack_credit``
(``g_window[0].w[44]`` at +0.39 ps, ``g_receiver[0].timer[7]`` at
+0.43 ps). The worst hold endpoints are ``wdata_in`` pins of the receive
register files, at +7.2 ps.

Open
----

* 8,802 hold buffers is too many. The worst hold endpoint before repair
  was a scan input pin, since the flow leaves ``scan_en`` free, so shift
  paths are probably a large share. The split was not measured.
* The skew between gated and free ``dl_clk`` branches (184 ps at ICG
  clock pins) and the register-file clock pins, which arrive up to 74 ps
  after the mean register latency, are not addressed.
* The network-layer port registers spread from 232 to 386 ps, which sign-off
  holds to 5% of the period or 30 ps around the mean.
* +0.4 ps of setup margin is too thin to carry into routing.
* Not run: routing, sign-off, IR drop.
