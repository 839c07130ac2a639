Design review
=============

The plan was read against the requirements in three independent passes
before design work began, each looking for one kind of failure across the
whole design: ordinary operation, limits and mode changes, and budgets. Each
finding has a failing case worked through the plan, and the plan was fixed
before the RTL was written. The last column names the test or run that
covers the fix. A row whose covering run has not been made yet says so.

==== ======== ============================================ ============================================ ===================================
id   severity failing case                                 fix                                          covered by
==== ======== ============================================ ============================================ ===================================
DR1  high     cfg_clk arrives 30 ps late at the pins.      cfg_clk stays a port; the integration notes  sign-off timing of r08 at SS, TT
              Hold on dl_clk to cfg_clk paths, repaired    require its edge within 50 ps of every       and FF with the 50 ps in; the own
              to about 8 ps, fails at any frequency, and   second dl_clk edge, and the constraints add  DR1 check (``make clock-report``)
              neither block timing nor the model shows it  50 ps of inter-clock uncertainty for setup
                                                           and hold
DR2  high     A reset with the units idle: a clock gate    ``dl_clock_gate`` also opens while its       bench run ``test=resets``; the
              enabled only by a write gives its registers  domain's reset is asserted                   four-state reset simulation
              no edge, so descriptor valid bits keep old
              values and stale slots are sent
DR3  high     dl_rst_n alone in mid-frame: beats taken     start and end flags on both streams, the     bench run ``test=resets`` (reset at
              before the reset are lost, the rest is taken intake drops beats until a start, and the    the first, a middle and the last
              as a new frame with a good CRC, then both    link restarts with the INIT exchange         beat); the message model
              ends disagree on sequence numbers and NAC    (sequence numbers and credits from zero)
              each other without end
DR4  medium   REPLAY_FRAMES = 12 and 12 slots, 144-symbol  ``REPLAY_FRAMES + 1`` slots a class, so the  bench run ``test=window``
              frames, round trip of 11.5 frame times: one  usable range is 8 to 13
              frame leaves every 19.1 cycles, 135.8 Gb/s
DR5  high     A NAC cuts TC0 frame 7 and the TC1 replay    the cut frame is closed with EOF and an      the message and frame-choice
              starts: the peer takes it as a preemption,   inverted CRC before the replay; control      models; bench run ``test=nac``
              then sees a TC0 start with TC0 open, reports frames are never cut; after a NAC the
              a framing error and NACs again, without end  receiver discards without another NAC until
                                                           its first good frame; AFC before NAC in one
                                                           cycle
DR6  high     One cycle ends a data frame (lane 0), an     segmented lane-parallel CRC closing every    bench run ``test=lanes``; AFC figure
              AFC of TC1 (lanes 1-3) and an AFC of TC0     frame that ends in the cycle, one AFC per    in ``test=afc``
              (lanes 4-6): a one-frame-a-cycle deframer    class and one NAC decoded in parallel, a
              applies the second AFC at cycle 7 or drops   write queue per receive buffer, a framer
              it; the framer wastes lanes after each AFC   that ends two frames a cycle
DR7  medium   The integrity revision adds about 800 flops  the chain count of each clock is fixed from  scan reports of both revisions (24
              and needs another chain, so new scan pins    the integrity revision's flop count with     chains) and the own scan shift
              after the pin order is handed over           margin, and every scan port is in the RTL    check, which passed on both in r13
DR8  high     Eight macros in pairs need 97 to 117 um      regions sized by cell area: west 80 um,      region densities of runs r01 and
              against a third of 74.5 um, and the          macro field 109 um, east 35 um               r02: west 42%, band 34%, east 42%
              PHY-side logic sits at 62 to 86% density
              around the AFC/NAC loop
DR9  high     A 6 um channel between macros holds read     10 um inner channels with read registers     channel densities of runs r01 and
              and write registers and five hold buffers    and hold buffers only, write registers in    r02: 12 to 14% before hold repair
              per input: 76 to 127% full                   the band, 1,250 um2 of the band kept free,
                                                           44% counted on the synthesized netlist
DR10 medium   A netlist 4% under its estimate leaves the   strips of 3 um and a band of H - 77 um (at   floorplan script on the frozen
              stack of 5 um strips, two macro rows and a   least 20 um), derived by the floorplan       outline; CI floorplan check
              30 um band taller than the core              script
==== ======== ============================================ ============================================ ===================================

Review of the interface
-----------------------

The interface note adds decisions that the plan left open (credit unit,
placement of control frames, start-up exchange, timers, reset timing). It
was reviewed in the same way, against the requirements and the plan, before
the RTL of the transmit and receive paths was complete. Every finding below
changed the interface note.

==== ======== ============================================ ============================================ ===================================
id   severity failing case                                 fix                                          covered by
==== ======== ============================================ ============================================ ===================================
R1   high     One bit flip turns a SOF or NAC into an      two consecutive full cycles of INIT are      message model; bench ``test=resets``
              INIT with bit 0 clear: one end goes down,    needed to go up or down; a lone INIT with
              the other stays up, and they never meet      bit 0 clear while up is a framing error
R2   high     A corrupted AFC gives NAC 1, the receiver    a frame ending in the exact inverse of its   message model; bench ``test=nac``
              leaves discard on a good frame, then the     CRC is a cut frame, discarded with no NAC
              cut frame of the replay gives NAC 2, and so
              on, with the retry count cleared each time
R3   high     The first AFC after link up is lost: the     the credit timer runs while the link is up   bench ``test=timers``
              class has credit 0 for good, and no timer    and restarts on every AFC sent, so a lost
              runs on either side                          AFC is repeated
R4   high     TC1 frames preempt an open TC0 frame back    a TC0 frame is preempted at most once, so    bench ``test=lanes``
              to back for 5,000 cycles: no AFC or NAC can  an AFC waits at most 294 symbols
              go out, and the peer reaches FATAL
R5   high     The peer restarts with 10 frames still       credit restarts from the number of free      bench ``test=resets``
              waiting in the receive buffer: credit 14 is  receive slots
              sent and later grows to 24 against 14 slots
R6   high     A CRC error gives one NAC, then four later   the discard state also covers frames with    message model; bench ``test=errors``
              frames give sequence errors and four more    sequence and framing errors
              NACs, so one bit error reaches FATAL
R7   medium   "More than 128 behind" read modulo 256       stale means 1 to 128 below, modulo 256       bench ``test=afc``
              rejects every normal AFC
R8   medium   A NAC during preemption with our own NAC     the cut frames and the first replayed frame  frame-choice model; bench ``test=nac``
              and two AFCs waiting puts five frame ends    go ahead of a waiting NAC or AFC
              ahead of the replay: SOF in cycle 13
R9   medium   An AFC frees slot O while the replay reads   a replay skips frames acknowledged before    frame-choice model; bench ``test=nac``
              it, and the intake writes a new frame there  its SOF is chosen, and a frame being sent
                                                           frees its slot only at its end
R10  medium   A TC1 CRC, a TC0 EOF and CRC, and a          at most two data frames end in one cycle,    bench ``test=lanes``
              4-symbol frame end in one cycle: three data  by the transmit rule
              frame ends
R11  medium   The window claim of 220 cycles ignores 25    full rate holds for a round trip up to 140   bench ``test=window``
              cycles of slot use outside the round trip    cycles with ``REPLAY_FRAMES`` = 8
R12  medium   TC0 has no credit and its slots fill: the    ``nl_tx_full`` tells the network layer       bench ``test=workload``
              next TC0 sof waits in the skid and blocks    which class has a free slot
              every TC1 frame
R13  medium   One idle cycle between frames at a network   both streams carry frames back to back,      bench ``test=workload``
              port gives 136.4 Gb/s                        and delivery reads the next frame ahead
R14  low      3 + 33.6 + 33.6 + 3 = 73.2, not 77           the 3.8 um is the macro halo towards the     CI floorplan check
                                                           band, 1.9 um a row
R15  low      An AFC_THRESHOLD of 13 to 15 is never        values above 8 act as 8 for any              bench ``test=timers``;
              reached, since 12 frames are in flight       ``REPLAY_FRAMES`` (8 to 13)                  ``make bench-afc-threshold``
                                                                                                        (``REPLAY_FRAMES`` = 13)
==== ======== ============================================ ============================================ ===================================

Thirteen ambiguities were settled in the same change: the replay timer
restarts when a replay starts, a timeout of 0 acts as 1, the retry count is
kept for the link, the start-up needs full cycles of INIT, IDLE never stands
between an EOF and its CRC, a TC1 frame may preempt a replayed TC0 frame,
the frame being taken when the link goes down is kept, ``dl_rst_n`` ends the
receive stream without an ``eof`` beat and sets no event, at most one AFC of
each class is sent in a cycle, the first transfer after a reset is taken at
the fourth edge, and the AFC's contents are sampled when it is chosen.

Cases from a second reading of the plan
---------------------------------------

A second reading of the plan against the requirements gave five cases.
Each became a directed bench test, run on the design as it stood. One
failed (S3) and was fixed in the receiver and the interface note. The other
four held, and the interface note now states the rules they rest on.

==== ======== ============================================ ============================================ ===================================
id   severity failing case                                 fix                                          covered by
==== ======== ============================================ ============================================ ===================================
S1   high     Twelve TC0 frames of one payload symbol      none needed: the write queue writes both     bench ``test=lanes``
              each, back to back, end two a cycle for six  banks of the buffer in every cycle, so it
              cycles and need twelve buffer words; a       drains as fast as frames end
              one-word queue would lose acknowledged data
S2   high     A replayed TC0 frame is preempted by TC1,    none needed: a frame being sent frees its    bench ``test=nac``, and the peer's
              an AFC acknowledges it meanwhile, and the    slot only at its end (R9)                    check in every run that a frame sent
              intake writes a new frame into its slot                                                   again carries its first payload
S3   high     One bad TC1 frame with both classes busy     the discard state is kept per class; an      bench ``test=errors``; message
              and a long round trip: a good TC0 frame      error of unknown class counts for both, and  model
              ends the discard state, and each TC1 frame   a good frame ends discarding in its own
              still in flight raises a new NAC (nine NACs  class only
              in the bench for one error)
S4   medium   A TC1 CRC in lane 0, a TC0 payload, EOF and  none needed: two frame ends are judged for   bench ``test=lanes``
              CRC in lanes 1 to 3 and a new frame in       each class, and valid framing ends at most
              lanes 4 to 7 end three data frames in one    two of one class in a cycle; the interface
              cycle                                        note now says so for the receiver
S5   high     A NAC reaches the transmitter while TC1      none needed: both open frames are cut, TC1   bench ``test=nac``
              preempts TC0: if only TC1 were cut, the      first; the note now allows the TC0 cut to
              peer would see the replayed TC0 SOF inside   follow the TC1 CRC directly
              an open TC0 frame
==== ======== ============================================ ============================================ ===================================

Changes after the RTL freeze
----------------------------

Each change after the freeze at commit cf6442a answers a report or a
failing check.

==== ============================================ ============================================ ===================================
id   reason                                       change                                       checked by
==== ============================================ ============================================ ===================================
P1   the four-state reset check could not         ``dl_rx_decide`` rewritten with one-         Yosys equivalence with the frozen
     compile ``dl_rx_decide`` in Icarus           dimensional temporaries                      module; sign-off ``rtl`` on r07
P2   static IR drop of 4.59% and 6.91% against    a clock gate on each macro port in           bench (all runs), four-state reset
     3% in the r07 sign-off run, from the         ``dl_sram_128x64``, open only in cycles      check; sign-off of r08
     macros' clock pins clocked in every cycle    that use the port; the supply grid over
     (6.07 of 6.2 mW a macro)                     the macros is also strengthened
==== ============================================ ============================================ ===================================

Integrity revision
------------------

The plan of the integrity revision (the specification's section on it and
the interface note's section "Buffer integrity check") was read against the
requirements by a reviewer who had no part in it, working concrete cases
cycle by cycle. The plan was fixed as below before the patch was merged. A
slot acknowledged during its replay and ``fab_rst_n`` showed no fault.

==== ======== ============================================ ============================================ ===================================
id   severity failing case                                 fix                                          covered by
==== ======== ============================================ ============================================ ===================================
IR1  high     No port or register can damage a stored      the testbench's macro model flips a stored   every corruption case of the
              word, so no bench can make a check fail and  bit when a test arms it, finding the word    integrity bench
              no mutant of a checker is caught             by its content; no test logic in the RTL
IR2  high     TC0 frame A spills its CRC into the next     each verdict travels with its slot to the    integrity bench: corruption of one
              output cycle while a one-word frame B is     framer's CRC stage; the checker compares in  of two short frames read back to
              checked, or a TC1 frame preempts A after its the cycle of the last word                   back, and of a preempted TC0 frame
              last word: one verdict per class marks the
              wrong frame
IR3  high     Two TC0 frames end in one cycle at the       each receive write engine restarts at the    bench ``test=lanes`` on the
              receiver: a two-word engine folds both into  second word and keeps one CRC for each       integrity revision with no check
              one CRC, and a good link halts at delivery   frame ending in the cycle                    firing
IR4  high     A halt taken "from the cycle the check       the halt is registered at the checker and    sign-off timing of the integrity
              fails" puts the 128-bit fold and compare in  in ``dl_ack_credit``; the port rules count   revision (setup of the choice
              series with the AFC and NAC choice loop      from the failing frame's end                 loop)
IR5  medium   The halt cycle is internal: a second short   every halt rule counts from the failing      integrity bench halt checks
              frame, a NAC in decode or an event in flight frame's end at the ports (cycle E), with a
              has no defined outcome                       stated window where the outcome is free
IR6  medium   A one-word frame read before a NAC cuts it   a frame is compared whenever its last word   integrity bench replay cases
              is compared although the plan says cut       is read; a cut frame that fails is the
              frames are not                               failing frame
IR7  medium   A TC1 frame ready after a failing TC0 check  one rule: frames whose SOF is on ``pa_tx``   integrity bench preemption case
              may or may not preempt under two rules       up to E + 4 may be sent and are closed
IR8  medium   A ``sof`` beat held by ``nl_rx_ready`` low   a frame whose ``sof`` beat was offered       integrity bench delivery cases
              across the halt would be withdrawn           before E + 1 is delivered to its end
IR9  medium   The peer is never told of the halt and       none in this revision: the halt sends IDLE;  integration notes
              replays into IDLE until its retry limit      software resets both ends. A halt that
                                                           sends INIT would enter the start-up logic
IR10 medium   ``cfg_rst_n`` after the failure clears       none: ``INTEGRITY`` keeps the halt, and      integrity bench ``cfg_rst_n`` case
              ``irq_fatal`` while the link stays halted    software reads it after resetting the
                                                           configuration domain
IR11 medium   The resets table and the integrity section   ``INTEGRITY`` is a link-domain register;     integrity bench reset cases
              disagree on ``INTEGRITY``; bit 9 in the base the event at a ``dl_rst_n`` within four
              is not given                                 cycles is free; bit 9 is never set in the
                                                           base
IR12 medium   "May add one cycle" names no stage; a cycle  no cycle between the frame choice and        bench figures on the integrity
              after the choice would make the credit       ``pa_tx``; the NAC figure is measured on     revision
              latency 7                                    each revision against 12
IR13 medium   The plan counts six engines and lists        eight engines; inventory of about 9,000      synthesis of the integrity netlist
              eight; the inventory is about 9,300 cells,   cells before sharing; flop count against     (run table); scan report
              twice the 8% figure                          12,000 for 20 chains
IR14 medium   The migration's grid, step and stopping      derived in the specification (Placement      migration record in runs/
              rule are not given                           migration)
IR15 low      A checker gate between two read registers    the migration keeps new cells out of the     floorplan check on the integrity
              starts inside a macro channel                channels                                     database
IR16 low      A word held on a read port is folded twice   each check folds only words read for its     bench ``test=preempt`` and
                                                           frame, once each                             back-pressure runs, no check firing
IR17 low      Clearing all stored CRCs on ``dl_rst_n`` has none: the clause is dropped from the         four-state reset check on the
              no visible effect                            interface note, but the reset stays in the   integrity revision
                                                           RTL, so that no stored CRC is unknown after
                                                           reset (about 736 gates)
IR18 low      Values during the halt are not given         stated: ``nl_tx_full``, ``STATUS`` bit 0,    integrity bench halt checks
              (``nl_tx_full``, ``STATUS``, counters,       the counters and ``REPLAYED``
              ``REPLAYED``)
==== ======== ============================================ ============================================ ===================================

Release 1.1: one NAC for a lost TC0 SOF
---------------------------------------

The changed plan (the specification's section on release 1.1 and the rule in
the interface note, section Errors and NAC) was read against the
requirements by a reviewer who had no part in it, working concrete cases
symbol by symbol. Cases that passed: a second error in the remainder, a good
NAC from the peer in the remainder, ``dl_rst_n`` alone in mid-remainder with
an access and a received frame in the next cycle, and the NAC (at most 12)
and AFC (6) latency paths, which the change does not touch. The findings and what
was done:

==== ======== ============================================ ============================================ ===================================
id   severity failing case                                 fix                                          covered by
==== ======== ============================================ ============================================ ===================================
N1   medium   The TC0 SOF is garbled into a TC1 SOF. The   a TC1 SOF that is itself a framing error     reference model, directed case of
              real TC1 SOF is then a framing error, so it  arms the rule                                a TC0 SOF garbled into a TC1 SOF
              does not follow one, the rule does not arm
              and the rest of the TC0 frame sends NAC 2
N2   medium   The TC0 SOF is garbled into an AFC and the   AFC and NAC CRC errors set stray like a      reference model, directed cases
              TC1 SOF comes two symbols later: the AFC     framing error                                with the TC1 SOF 1, 2 and 3 symbols
              fails its CRC, which is no framing error, so                                              after the false AFC
              the rule does not arm
N3   medium   The TC0 SOF is garbled into an INIT with bit INIT errors set stray and no longer clear    reference model, INIT error in the
              0 clear, which cleared the flags             the flags                                    remainder
N4   low      The interface did not say whether stray      the interface note says so: every stray      message model fault run
              symbols after a framing error are errors too symbol is a framing error
N5   low      The plan gave no table of the three flags    the specification has the table              ``prove-decide`` still holds on the
                                                                                                        changed module; bench
N6   medium   The plan named the wrong frame for the       the specification gives the right case       reference model: 1,003 cycles
              cost of a second fault: a new TC1 frame lost (a replayed TC0 SOF garbled under a          against 69 in release 1.0, listed
              in the remainder is sent again by the        preemption, recovered by the replay timer)   as a weakness in the README
              replay of NAC 1, while a replayed TC0 SOF    and lists it; ending the remainder at the
              garbled under a new preemption waits for the stray EOF0 needs the framing change that
              replay timer                                 was not chosen
N7   low      A control symbol in the credit or CRC slot   the specification says it is a framing       none beyond the message model
              of an AFC in the remainder fits both rules   error and counts for TC0; the AFC is
                                                           repeated by the peer's credit timer
N8   low      The stated basis ("can only have preempted   the specification states the basis: TC0 is   reference model self-test
              a TC0 frame") is false for a garbled IDLE    discarding for the whole remainder, so no
              or a lost SOF without preemption             NAC that TC0 needs is lost
N9   low      ``dl_rst_n`` was not among the clearing      listed, and the registered lanes are reset   four-state reset check
              events
N10  low      The rule was not said to be in the message   both models follow the RTL's rule, and       ``make model``
              model                                        ``make model`` passes; faults that change a
                                                           SOF into another kind of symbol stay outside
                                                           the message model
==== ======== ============================================ ============================================ ===================================
