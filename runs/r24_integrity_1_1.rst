r24: release 1.1, the integrity revision with the withdrawal mend
=================================================================

Run r24 lays out the integrity revision of release 1.1 again from
synthesis, on the integrity patch of 9a628e1 with the bench of 22d2fbb and
the flow of 975ece3, at 8 threads on a machine of 15 cores and 47 GB. The
base revision's RTL and flow are those of run r23, so its stages read
"inputs unchanged" and r23's base databases stand as the reference for
the placement migration, the floorplan check and sign-off's frozen
checks.

RTL change
----------

The integrity patch of ``dl_rx_deliver`` held a withdrawal on ``nl_rx``
back while the last word of a tentative frame was in one of the three read
stages, and reads still issued in each cycle after one with
``nl_rx_ready`` high. With short frames such a word sat in some stage
through most holds, so a complete TC1 frame waited behind a TC0 frame not
yet offered, and the reads that the wait stopped left cycles without a
beat after the hold, some inside a frame.

The withdrawal now comes whenever the base's would. The words it drops
from the read stages are dropped from the receive buffer's check too
(``read_drop``: the check's valid bits of the request and macro stages
are cleared and the data stage's last word is not judged), so a failing
frame is judged, marked and halts the link when it is read again. The read
slot moves back over the withdrawn frames whose last word was read before
the withdrawal's cycle, counting a frame in the request stage as open. The
replay buffers' checks tie ``read_drop`` low. The base RTL is unchanged.

Bench cases
-----------

``rx_hold`` checks each TC0 ``sof`` beat first offered while the next TC1
frame is complete (10 cycles after its CRC symbol, as the interface note
states): the beat fails the case if it comes more than four cycles after
that, or after a hold since then. The integrity run
``+test=afc +then=integrity`` gains five cases in which a damaged one-beat
TC0 frame is read ahead behind a held beat and a TC1 frame of 1 to 21
symbols follows it on ``pa_rx``.

=====================================  ==========================  ==========================
case                                   integrity RTL before        integrity RTL of 9a628e1
=====================================  ==========================  ==========================
``+test=random +seed=2 +then=rx_hold``  fail: 194 of 468 TC0 sof   pass: 0 of 300
                                       beats late                  
``rx_hold`` alone, seeds 1, 3 to 10     fail at every seed (173 to  pass at seeds 1 to 11, with
                                       221 late); at seed 8 also   the same counts as the base
                                       one idle run after a hold
                                       with no TC1 frame ahead
damaged frame read ahead, TC1 frame    TC1 first at offset 0 only;  TC1 first at offsets 0 to 3;
CRC 0 to 3 cycles after it             fails at offsets 1 and 2     pass
=====================================  ==========================  ==========================

The base passes all 12 bench runs with the new ``rx_hold`` check, and
``rx_hold`` alone at seeds 1 to 9.

Layout
------

Synthesis took the base's gates for every module whose RTL is unchanged;
placement migrated from the base's placed database of r23. The stages ran
from 00:06 to 03:11 on one ``make integrity-final``:

==================  =====================================================
stage               result
==================  =====================================================
clock tree          11,915 clock pins recorded, all on a net after the
                    tree; 11 minutes
global route        no overflow; setup WNS +0.4 ps on the estimate after
                    repair, whose worst endpoint before repair (-38.7 ps)
                    was ``u_rx_deliver/stopped``, the end of the check's
                    verdict behind the new drop term; 16 minutes
detailed route      65 minutes, peak 28.5 GB
ECO stage           setup WNS -10.4 ps and hold WNS -9.2 ps before, +4.2
                    and +1.5 ps after (134 threshold swaps, no SLVT
                    give-back needed at 27.37%)
hold stage          48 delay cells in three passes ahead of endpoints
                    under 8 ps; one net of 135 loads
                    (``u_rx_deframer/g_packer[1].u_packer/net13633``)
                    over 300 ps split, 67 loads behind a BUFx12f; every
                    net routed again; its routed check read setup WNS
                    +4.9 ps, hold WNS +7.4 ps and no pin over its slew
                    limit; 64 minutes
final               GDS merged with no orphan cell
==================  =====================================================

``make signoff-integrity`` then passed::

    SIGNOFF PASS winkle_dl_integrity: 30 passed; not applicable: antenna, levels, faults, record

======================  ==================  ==================
figure                  r23                 r24
======================  ==================  ==================
setup WNS at SS         +6.1 ps             +4.9 ps
hold WNS at FF          +5.6 ps             +7.4 ps
port skew               22.9 ps             17.7 ps
static IR drop          1.95%               2.20%
SLVT share              27.49%              27.35%
DR1 hold, SS / FF       +91.0 / +13.6 ps    +83.4 / +14.3 ps
cells, placed           78,151              78,083
cells, synthesized      71,818              71,826
power (estimate)        109.5 mW            109.5 mW
======================  ==================  ==================

Every own check passed: SLVT 27.35% of cells, the DR1 window (setup
+66.4 ps and hold +83.4 ps at SS, +406.9 ps and +14.3 ps at FF), the
floorplan check with the 16 macros held to the base's final database (the
integrity keep-out holds 8.1 um2 of cells), scan shift and the four-state
reset check. The mutant draw left one survivor, the abort term of
``dl_rx_crc_lanes``. The sign-off ran in the working checkout at bad93a5,
not from a clean one. The layout picture is ``r24_final_integrity.png``.
``make views`` then wrote the integrity level's hand-off views (exit 0),
and ``make views-pins-equal`` found the pin order of the base's views of
r23.

CI runs
-------

``make ci`` through ``.ci/run`` on a fresh clone of 22d2fbb, with an empty
build folder and an empty HOME, beside this run's detailed route and at
``nice -n 10``, passed in 1,455 s. Its draw of mutants left one survivor on
the integrity level (``dl_rx_crc_lanes``, the abort term) and none on the
base.

Earlier runs of ``make ci`` through ``.ci/run``, each on a fresh clone with
an empty build folder and an empty HOME:

==========  ==============================================  ===========  ===========================
clone of    beside                                          time         mutant survivors
==========  ==============================================  ===========  ===========================
930da4b     nothing                                         1,007 s      one on each level
0c0b258     a detailed route of 8 threads (run r14          2,469 s      the same two
            machine, ``signoff`` 1.6d)
29b8735     a detailed route of 8 threads                   2,099 s      the same two
a2a9d25     the integrity hold trial route, lowest          2,218 s      the same two
            priority
6093164     the base's detailed route, lowest priority      2,300 s      the same two
            (adds the 32 lost-SOF cases, run r17)
494e55f     the base's hold stage route (adds ``rx_hold``   1,291 s      the integrity level's, in
            and ``startup``)                                             ``dl_rx_crc_lanes``
==========  ==============================================  ===========  ===========================

Release bars in the working checkout
------------------------------------

``signoff run --release`` ran on both levels side by side at 7 cores each,
in the working checkout at c7b298e, on the base databases of r23 and the
integrity databases of this run, with the bench as it stands (the base's
sign-off in r23 ran its bench before ``rx_hold`` gained its TC1-first
check)::

    SIGNOFF PASS winkle_dl: 30 passed; not applicable: frozen, antenna, levels, faults
    SIGNOFF PASS winkle_dl_integrity: 31 passed; not applicable: antenna, levels, faults

Each took about 36 minutes. Each draw of mutants left one survivor, the
abort term of ``dl_rx_crc_lanes``, on the base too. Their verdict lines
and figures are in ``r24_release_base.txt`` and
``r24_release_integrity.txt``.

Not run
-------

The release run from a clean checkout, which rebuilds both levels from an
empty build folder, and the v1.1 tag.
