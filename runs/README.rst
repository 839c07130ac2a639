Runs
====

One row for each run that reached a stage. Slack is at SS with 5% OCV and
the specification's uncertainty, hold at FF. Area is standard-cell area
without fill. A record of each run that decided something sits beside this
table.

=====  ==========  ================  ==========  ============  ==========  ========  =====  ==========  ======================
run    commit      stage reached     dl WNS ps   dl TNS ps     hold ps     overflow  DRC    cells um2   record
=====  ==========  ================  ==========  ============  ==========  ========  =====  ==========  ======================
r01    (RTL of     detailed place    -289.7      -54,143.9     -15.4       not run   not    8,903.9     ``r01_trial_place.rst``
       a working                                               (cfg_clk)             run
       copy)
r02    (RTL of     detailed place    -18.3       -88.5         -17.8       not run   not    9,030.2     ``r02_place.rst``
       a working                                               (dl_clk)              run
       copy)
=====  ==========  ================  ==========  ============  ==========  ========  =====  ==========  ======================
