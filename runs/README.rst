Runs
===  ==============  ==============  =========  =========  ===================  ========  =======  ==========  =======================

One  ow for each     n that reached  stage. S   ck is at   with 5% OC           and
the  pecification    uncertainty,    ld at FF   fore any   ld repair.           ea is
the  ogic cells'     ea, without bu  ers, ties  taps or f  l. Overflow          s from
a t  al global ro    e on the place  database.  record o   each run th
dec  ed something    its beside thi  table, an  ``r00_cel  count.rst``          ecords
the  ell count at    irst synthesis

===  ==============  ==============  =========  =========  ===================  ========  =======  ==========  =======================
run  commit          stage reached   dl WNS ps  dl TNS ps  hold ps              overflow  DRC      logic um2   record
===  ==============  ==============  =========  =========  ===================  ========  =======  ==========  =======================
r01  working copy    detailed place  -289.7     -54,143.9  -15.4 (cfg)          not run   not run  8,286       ``r01_trial_place.rst``
r02  working copy    detailed place  -18.3      -88.5      -17.8 (dl)           not run   not run  8,444       ``r02_place.rst``
r03  e67ce62         detailed place  -10.7      -20.4      -18.5 (dl)           0         not run  8,465       ``r03_place.rst``
r04  e67ce62 (copy)  clock tree      +0.4       0          +7.2 (after repair)  not run   not run  see record  ``r04_cts.rst``
===  ==============  ==============  =========  =========  ===================  ========  =======  ==========  =======================
