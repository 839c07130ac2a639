Runs
====

One row for each run that reached a stage. Setup slack is at SS with 5%
OCV and the specification's uncertainty, hold at FF. Area is the logic
cells' area, without buffers, ties, taps or fill. Overflow is from global
routing (a trial global route on the placed database for r03). DRC is the
deck's count at sign-off, or the router's own count where the run stopped
in detailed routing (r05). A record of each run that decided something sits
beside this table, and ``r00_cell_count.rst`` records the cell count at
first synthesis.

===  ==============  ==============  ==========  =========  ===================  ========  =======  ==========  =======================
run  commit          stage reached   dl WNS ps   dl TNS ps  hold ps              overflow  DRC      logic um2   record
===  ==============  ==============  ==========  =========  ===================  ========  =======  ==========  =======================
r01  working copy    detailed place  -289.7      -54,143.9  -15.4 (cfg)          not run   not run  8,286       ``r01_trial_place.rst``
r02  working copy    detailed place  -18.3       -88.5      -17.8 (dl)           not run   not run  8,444       ``r02_place.rst``
r03  e67ce62         detailed place  -10.7       -20.4      -18.5 (dl)           0         not run  8,465       ``r03_place.rst``
r04  e67ce62 (copy)  clock tree      +0.4        0          +7.2 (after repair)  not run   not run  see record  ``r04_cts.rst``
r05  e67ce62         detailed route  +0.6 (grt)  0          +10 (grt repair)     0         2,727    as r03      ``r05_route.rst``
r06  cf6442a         GDS, sign-off   +16.8       0          -3.2 (FF)            0         18,718   8,411       ``r06_final.rst``
r07  a30cea6         GDS, sign-off   +13.9       0          +0.2 (FF)            0         0        see record  ``r07_final.rst``
r08  aae5723         GDS, sign-off   +13.5       0          +1.6 (FF)            0         0        see record  ``r08_final.rst``
r09  796b787 (int.)  synthesis       not run     not run    not run              not run   not run  see record  ``r09_integrity_synth.rst``
r10  1967351 (int.)  detailed place  -1,125.8    -670,913   -15.5 (cfg)          not run   not run  see record  ``r10_integrity_place.rst``
r11  a1bfc3a (int.)  detailed place  -753.2      -335,180   -14.4 (cfg)          not run   not run  see record  ``r11_integrity_place.rst``
r12  1967351         GDS, sign-off   +13.5       0          +1.6 (FF)            0         0        see record  ``r12_final.rst``
r12  87e7730 (int.)  GDS, sign-off   +3.5        0          +2.0 (FF)            0         0        see record  ``r12_final.rst``
r12  accaa30 (int.)  GDS, sign-off   +3.5        0          +2.0 (FF)            0         0        see record  ``r12_final.rst``
r13  06b2ad3         GDS, release    +13.5       0          +1.6 (FF)            0         0        see record  ``r13_release.rst``
r13  06b2ad3 (int.)  GDS, release    +3.5        0          +2.0 (FF)            0         0        see record  ``r13_release.rst``
r14  1d2234e         GDS, sign-off   +13.5       0          +1.6 (FF)            0         0        see record  ``r14_rebuild.rst``
r14  626a097 (hold)  detailed route  +13.5       0          +8.2 (FF, unrouted)  not run   920      see record  ``r14_rebuild.rst``
r14  2c6dbdd (hold)  detailed route  +13.5       0          +8.2 (FF, unrouted)  not run   949      see record  ``r14_rebuild.rst``
r15  d8d733a (hold)  filler place    +13.5       0          +8.2 (FF, unrouted)  not run   0        see record  ``r15_hold.rst``
r15  820f896 (hold)  routed check    not timed   not timed  not timed            not run   0        see record  ``r15_hold.rst``
r15  667b75c (hold)  GDS, sign-off   +13.6       0          +6.0 (FF)            0         0        see record  ``r15_hold.rst``
r16  e9ba2c1 (int.)  GDS, sign-off   +3.5        0          +2.0 (FF)            0         0        see record  ``r16_integrity_rebuild.rst``
r16  6acc29a (hold)  GDS, flow chk   +3.1        0          +7.4 (FF)            0         0        see record  ``r16_integrity_rebuild.rst``
r17  f0102fa         ECO stage       +13.5       0          +1.4 (FF, flow chk)  0         0        see record  ``r17_eco.rst``
r17  f8d01d4 (1.1)   detailed route  not timed   not timed  not timed            not run   stopped  see record  ``r17_eco.rst``
r18  120459a         bench           not run     not run    not run              not run   not run  not run     ``r18_sof_fault_1_0.rst``
r19  4aaedbb (1.1)   ECO stage       -25.5       not read   +0.1 (FF, flow chk)  not read  0 (drt)  see record  ``r19_eco_route.rst``
r19  fb4500e (int.)  ECO stage       +3.5        0          +2.0 (FF, flow chk)  not read  0 (drt)  see record  ``r19_eco_route.rst``
r20  4bd5ffb         GDS, sign-off   +22.6       0          +2.8 (FF)            0         0        see record  ``r20_machine_trial.rst``
r21  7e1a0e8         GDS, sign-off   +3.9        0          -3.8 (FF)            0         0        see record  ``r21_release_1_1.rst``
r21  7e1a0e8 (int.)  GDS, sign-off   +2.4        0          +1.4 (FF)            0         0        see record  ``r21_release_1_1.rst``
r22  53c455b         GDS, sign-off   +24.0       0          +2.6 (FF)            0         0        see record  ``r22_release_1_1.rst``
r22  d8f6b15 (b)     GDS, sign-off   +19.7       0          +3.7 (FF)            0         0        see record  ``r22_release_1_1.rst``
r22  53c455b (int.)  GDS, sign-off   +5.4        0          +7.9 (FF)            0         0        see record  ``r22_release_1_1.rst``
r23  975ece3         GDS, sign-off   +17.5       0          +6.6 (FF)            0         0        see record  ``r23_release_1_1.rst``
r23  975ece3 (int.)  GDS, sign-off   +6.1        0          +5.6 (FF)            0         0        see record  ``r23_release_1_1.rst``
r24  bad93a5 (int.)  GDS, sign-off   +4.9        0          +7.4 (FF)            0         0        see record  ``r24_integrity_1_1.rst``
===  ==============  ==============  ==========  =========  ===================  ========  =======  ==========  =======================
