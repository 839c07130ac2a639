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
DR1  high     cfg_clk arrives 30 ps late at the pins.      cfg_clk stays a port; the integration notes  func timing at SS and FF with the
              Hold on dl_clk to cfg_clk paths, repaired    require its edge within 50 ps of every       50 ps in (not run yet)
              to about 8 ps, fails at any frequency, and   second dl_clk edge, and the constraints add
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
DR7  medium   The integrity revision adds about 800 flops  the chain count of each clock is fixed from  scan report and shift simulation of
              and needs another chain, so new scan pins    the integrity revision's flop count with     both revisions (not run yet)
              after the pin order is handed over           margin, and every scan port is in the RTL
DR8  high     Eight macros in pairs need 97 to 117 um      regions sized by cell area: west 80 um,      first placement, region densities
              against a third of 74.5 um, and the          macro field 109 um, east 35 um               (run table)
              PHY-side logic sits at 62 to 86% density
              around the AFC/NAC loop
DR9  high     A 6 um channel between macros holds read     10 um inner channels with read registers     first placement, channel densities
              and write registers and five hold buffers    and hold buffers only, write registers in    (run table)
              per input: 76 to 127% full                   the band, 1,250 um2 of the band kept free,
                                                           44% counted on the synthesized netlist
DR10 medium   A netlist 4% under its estimate leaves the   strips of 3 um and a band of H - 77 um (at   floorplan script on the frozen
              stack of 5 um strips, two macro rows and a   least 20 um), derived by the floorplan       outline; CI floorplan check
              30 um band taller than the core              script
==== ======== ============================================ ============================================ ===================================
