r13: release 1.0, both levels rebuilt from one clean checkout
==============================================================

Commit 06b2ad3 was cloned into a new folder with an empty build folder,
and both levels were rebuilt to GDS with the committed scripts alone, at 8
threads a flow. Both levels end in ``SIGNOFF PASS`` in ``make signoff`` and
in ``signoff run --release``, and every own check passes on each. Every
figure equals run r12's.

How it ran
----------

``make signoff`` builds the base and then the integrity revision. To keep
the machine busy, the stages were started by their own make targets first,
and ``make signoff`` then found each of them unchanged:

* ``make synth``, then ``make final`` for the base.
* Beside it, ``make integrity-floorplan``, and ``make integrity-grt`` once
  the base's placement was written, since the migration starts from it.
* ``make integrity-final`` after the base's ``make final``. The two
  detailed routes need 26 and 28 GB, more than the machine's 47 GB
  together, so they ran one after the other.
* ``make signoff``: the corner-free views, ``signoff run --record`` on each
  level, and the own checks of each level.
* ``signoff run --release`` on each level, side by side at 7 cores each.

=========  ================================================  ==========
time UTC   step                                              elapsed
=========  ================================================  ==========
06:14      start, commit 06b2ad3                             0:00
06:17      base synthesis done                               0:02
06:29      base placement done                               0:15
07:03      integrity global route done                       0:48
07:55      base GDS done                                     1:40
09:10      integrity GDS done                                2:56
09:57      ``make signoff`` exits 0 after 47 minutes         3:43
10:15      base ``--release``: SIGNOFF PASS                  4:00
10:22      integrity ``--release``: SIGNOFF PASS             4:07
=========  ================================================  ==========

Reproduction
------------

The base's databases come out byte-equal to r12's, from the synthesized
netlist through ``6_final.odb`` and the routed netlist. The GDS and SPEF
differ only in their date stamps. The integrity revision's databases are
byte-equal to r12's through the clock tree. From global routing on, the
database files differ in their bytes, while every line of the global
route, detailed route, ECO and report logs is the same apart from paths
and run times, and the routed netlist is byte-equal. The sign-off figures
below are r12's to the last digit.

Sign-off
--------

==============================  ==========================  ==========================
figure                          base                        integrity
==============================  ==========================  ==========================
``make signoff``                SIGNOFF PASS, 29 checks     SIGNOFF PASS, 30 checks
``signoff run --release``       SIGNOFF PASS, 30 checks     SIGNOFF PASS, 31 checks
setup at SS                     +13.5 ps                    +3.5 ps
hold at FF                      +1.6 ps                     +2.0 ps
port skew, dl_clk               28.4 ps                     36.7 ps
power on the workload           105.6 mW                    109.5 mW
static IR drop, VDD and VSS     1.43%, 1.84%                1.54%, 2.45%
synthesized cells               60,655                      71,161
wire length                     491,590 um                  558,451 um
SLVT share (own check)          24.09%                      27.65%
DR1 window hold, SS and FF      +65.4 ps, +4.7 ps           +75.2 ps, +4.0 ps
scan shift, 24 chains           pass                        pass
four-state reset                448 samples, none unknown   448 samples, none unknown
floorplan check                 pass                        pass, 16 macros at the
                                                            base's places
two survivors' proofs           pass                        pass (modules unchanged)
mutant survivors                ``dl_rx_decide``            ``dl_rx_crc_lanes``,
                                                            ``dl_integrity_mark``
==============================  ==========================  ==========================

The verdicts and own checks of ``make signoff`` are in
``r13_make_signoff.txt``, and the release runs' output in
``r13_release_base.txt`` and ``r13_release_integrity.txt``.

``make views`` ran on the base during the integrity routing, with
``VIEW_SIGNOFF`` set to the first base release run below, which had
extracted the same database, and on the integrity revision after its
record run. The LEF, pin order and netlist are byte-equal to the
committed and r12 files. The tables of each Liberty model against the
block repeat every figure of runs r08 and r12, of which r08 lists 48 of
the 72 lines.

What failed on the way
----------------------

A first base release run was started beside the integrity routing, before
``make signoff``. It failed ``rebuilt``, since the corner-free views that
``make signoff`` writes did not exist yet
(``error run: rebuilt.built: there is no file build/views/winkle_dl/winkle_dl.lef``),
and its ``lock`` check was not applicable, since no locked limits were
found beside the new checkout. Its other 28 checks passed. The limits
were put in place for the runs above, and the release runs were started
again after ``make signoff``.

What was not run
----------------

The bench change of bc02b83, which catches the marker mutant of the
integrity revision, came after 06b2ad3. The release runs show that mutant
as a survivor, within the check's bar. It is caught on bc02b83
(``signoff run signoff/winkle_dl_integrity.toml --only lock,design,bench,mutants``,
one survivor left, in ``dl_rx_crc_lanes``).
