diff -ruN a/tb/models/fakeregfile_128x64.sv b/tb/models/fakeregfile_128x64.sv
--- a/tb/models/fakeregfile_128x64.sv
+++ b/tb/models/fakeregfile_128x64.sv
@@ -1,4 +1,15 @@
 // Simulation model of the 128x64 register file with one read and one write port.
+
+// FAULT INJECTION
+// The testbench arms a marker here. The first read of a stored word that holds the marker in all
+// four symbols flips bit 0 of that word, and the flip stays until the word is written again.
+package fakeregfile_fault;
+  logic        armed = 1'b0;
+  logic [15:0] marker = 16'h0000;
+  int          hits = 0;
+endpackage
+
+// The package is named in full, since the sign-off tool's stub of this module takes its header.
 module fakeregfile_128x64 (
   input  logic        wclk,
   input  logic        wen_in,
@@ -12,6 +23,9 @@
 );
 
   logic [63:0] memory [128];
+  logic        damaged = 1'b0;
+  logic [6:0]  damaged_address = '0;
+  logic [63:0] damaged_word = '0;
 
   // WRITE PORT
   always_ff @(posedge wclk) begin
@@ -22,9 +36,20 @@
 
   // READ PORT
   // A read of the word being written in the same cycle returns the old word.
-  always_ff @(posedge rclk) begin
+  always @(posedge rclk) begin
     if (ren_in) begin
-      rdata_out <= memory[raddr_in];
+      if (fakeregfile_fault::armed && memory[raddr_in] == {4{fakeregfile_fault::marker}}) begin
+        fakeregfile_fault::armed = 1'b0;
+        fakeregfile_fault::hits = fakeregfile_fault::hits + 1;
+        damaged = 1'b1;
+        damaged_address = raddr_in;
+        damaged_word = memory[raddr_in];
+      end
+      if (damaged && raddr_in == damaged_address && memory[raddr_in] == damaged_word) begin
+        rdata_out <= memory[raddr_in] ^ 64'h1;
+      end else begin
+        rdata_out <= memory[raddr_in];
+      end
     end
   end
 
diff -ruN a/tb/tb_nl_sink.sv b/tb/tb_nl_sink.sv
--- a/tb/tb_nl_sink.sv
+++ b/tb/tb_nl_sink.sv
@@ -26,6 +26,7 @@
     logic         eof;
     logic         cls;
     logic [2:0]   last;
+    logic         bad;
   } beat_t;
 
   // SETTINGS
@@ -34,6 +35,9 @@
   logic        in_reset = 1'b1;
   logic        checking = 1'b0;
   tb_random    random = new(32'hbb67_ae85);
+  int          bad_allowed = 0;      // frames that may come marked bad
+  logic [15:0] watch_marker = 16'h0000;
+  int          closed_after = -1;    // no sof beat after this cycle while the link is halted
 
   // STATUS
   int          cycle = 0;
@@ -49,6 +53,12 @@
   int          sof_cycle;
   logic [15:0] data [PAYLOAD_MAX];
   beat_t       held;
+  int          offered_cycle = 0;   // when the beat now on nl_rx was first offered
+  int          bad_frames = 0;
+  int          bad_cycle = -1;
+  logic        bad_class;
+  int          bad_length;
+  logic [7:0]  bad_flips;
 
   initial begin
     nl_rx_ready = 1'b0;
@@ -135,9 +145,31 @@
     open = 1'b0;
   endfunction
 
+  // A frame marked bad is not scored. It stands for the head frame of its class if the lengths agree.
+  function automatic void finish_bad_frame();
+    bad_frames++;
+    if (bad_allowed == 0) begin
+      error($sformatf("nl_rx_bad set on the eof beat of a TC%0d frame of %0d symbols, but no stored word was corrupted",
+                      open_class, count));
+    end else begin
+      bad_allowed--;
+    end
+    bad_cycle = cycle;
+    bad_class = open_class;
+    bad_length = count;
+    bad_flips = marker_flips(data, count, watch_marker);
+    if (expect_q[open_class].size() > 0 && int'(expect_q[open_class][0].frame.len) == count) begin
+      acknowledged.delete(expect_q[open_class].pop_front().frame);
+    end
+    open = 1'b0;
+  endfunction
+
   function automatic void take_beat();
     int          symbols;
     logic [15:0] value;
+    if (nl_rx_sof && closed_after >= 0 && offered_cycle > closed_after) begin
+      error($sformatf("frame started on nl_rx after the link halted in cycle %0d", closed_after));
+    end
     if (nl_rx_sof) begin
       if (open) begin
         error("sof beat inside a frame");
@@ -153,8 +185,8 @@
     if (nl_rx_class != open_class) begin
       error("nl_rx_class changed inside a frame");
     end
-    if (nl_rx_bad) begin
-      error("nl_rx_bad set in the base revision");
+    if (nl_rx_bad && !nl_rx_eof) begin
+      error("nl_rx_bad high on a beat that is not an eof beat");
     end
     symbols = nl_rx_eof ? int'(nl_rx_last) + 1 : 8;
     for (int k = 0; k < 8; k++) begin
@@ -170,7 +202,9 @@
         count++;
       end
     end
-    if (nl_rx_eof) begin
+    if (nl_rx_eof && nl_rx_bad) begin
+      finish_bad_frame();
+    end else if (nl_rx_eof) begin
       finish_frame();
     end
   endfunction
@@ -187,7 +221,11 @@
     now.eof = nl_rx_eof;
     now.cls = nl_rx_class;
     now.last = nl_rx_last;
+    now.bad = nl_rx_bad;
 
+    if (!held.valid) begin
+      offered_cycle = cycle;
+    end
     if (checking && !in_reset) begin
       if (held.valid && now != held) begin
         error("outputs changed while nl_rx_valid was high and nl_rx_ready low");
diff -ruN a/tb/tb_nl_source.sv b/tb/tb_nl_source.sv
--- a/tb/tb_nl_source.sv
+++ b/tb/tb_nl_source.sv
@@ -23,6 +23,7 @@
   int          gap_percent = 0;
   logic        honor_full = 1'b1;
   logic        in_reset = 1'b1;
+  logic        halted = 1'b0;  // nl_tx_ready may fall at any time
   tb_random    random = new(32'h6a09_e667);
 
   // STATUS
@@ -150,7 +151,7 @@
     taken_now = nl_tx_valid && nl_tx_ready;
 
     // READY CHECK
-    if (!in_reset && ready_before && !nl_tx_ready && sof_cycle != cycle - 1) begin
+    if (!in_reset && !halted && ready_before && !nl_tx_ready && sof_cycle != cycle - 1) begin
       error($sformatf("nl_tx_ready fell in a cycle that does not follow a sof beat; last sof beat of TC%0d taken in cycle %0d with nl_tx_full %b, now %b",
                       sof_class, sof_cycle, sof_full, nl_tx_full));
     end
diff -ruN a/tb/tb_peer_link.sv b/tb/tb_peer_link.sv
--- a/tb/tb_peer_link.sv
+++ b/tb/tb_peer_link.sv
@@ -30,6 +30,9 @@
   int          out_delay = 0;
   int          in_delay = 0;
   logic        listen = 1'b0;  // set once the block is out of its first reset
+  logic [15:0] watch_marker = 16'h0000;
+  logic        halt_watch = 1'b0;
+  int          halt_from_cycle = -1;
   tb_random    random = new(32'h2545_f491);
 
   typedef struct packed {
@@ -51,6 +54,7 @@
     logic [7:0] len;
     logic       preempting;
     logic       discarding;
+    logic [7:0] flips;       // bits that differ from the watched marker
   } frame_record_t;
 
   typedef struct packed {
@@ -111,6 +115,10 @@
   int              replays = 0;
   int              replay_timeouts = 0;
   int              lost_frames = 0;
+  logic            halted = 1'b0;
+  int              halt_cycle = -1;
+  frame_record_t   halt_record;
+  int              halt_faults = 0;
   frame_record_t   frame_log [$];
   frame_record_t   sent_frame_log [$];
   control_record_t received_control_log [$];
@@ -865,6 +873,25 @@
     clear_parse();
   endfunction
 
+  // HALTED LINK
+  // From halt_from_cycle nothing may start on pa_tx, and with no frame open every symbol must
+  // be IDLE. Frames open by then may still end.
+  function automatic void check_halted(input symbol_t symbol);
+    string what;
+    what = "";
+    if (symbol[16] && symbol[15:12] inside {KIND_SOF, KIND_AFC, KIND_NAC}) begin
+      what = $sformatf("symbol %h starts a frame after the link halted", symbol);
+    end else if (parse_open == 2'b00 && control_kind == 0 && symbol != IDLE_SYMBOL) begin
+      what = $sformatf("symbol %h with no frame open after the link halted, IDLE expected", symbol);
+    end
+    if (what != "") begin
+      halt_faults++;
+      if (halt_faults <= 3) begin
+        block_error(what, 1'b1);
+      end
+    end
+  endfunction
+
   // RECEIVING SIDE
   // An error starts its classes discarding, and the frames open in a class that starts are
   // dropped. It is a new error, which sends a NAC, unless all its classes were discarding.
@@ -935,6 +962,7 @@
     record.len = 8'(parse_count[cls]);
     record.preempting = cls && parse_preempting;
     record.discarding = discarding[cls];
+    record.flips = marker_flips(parse_data[cls], parse_count[cls], watch_marker);
     frame_log.push_back(record);
   endfunction
 
@@ -978,6 +1006,15 @@
       empty_closures += parse_count[cls] == 0;
       parse_doomed[cls] = 1'b0;
       log_frame(cls, OUTCOME_CLOSURE);
+      // A frame of the watched marker that ends with the inverse of its CRC is the one marked bad.
+      // The check failed before its CRC, so a frame chosen later reaches pa_tx CHOICE_TO_SOF
+      // cycles after the CRC at the earliest.
+      if (halt_watch && !halted && parse_count[cls] >= 8 && frame_log[$].flips < 8'd8) begin
+        halted = 1'b1;
+        halt_cycle = cycle - in_delay;
+        halt_record = frame_log[$];
+        halt_from_cycle = halt_cycle + CHOICE_TO_SOF;
+      end
       return;
     end
 
@@ -1030,7 +1067,8 @@
       // A sequence error belongs to the class of its frame.
       sequence_errors++;
       log_frame(cls, OUTCOME_SEQUENCE_ERROR);
-      if (error_nac(cls ? 2'b10 : 2'b01)) begin
+      // A frame that follows the one marked bad is out of sequence, since that one was discarded.
+      if (error_nac(cls ? 2'b10 : 2'b01) && !halted) begin
         if (distance == 5'd0) begin
           block_error($sformatf("TC%0d frame %0d sent with no credit left", cls, parse_seq[cls]));
         end else begin
@@ -1250,6 +1288,17 @@
       block_error("INIT symbols do not fill all eight lanes alike");
     end
 
+    // A block halted while its link is down sends IDLE in place of INIT, and from halt_from_cycle
+    // nothing else.
+    if (!link_up && halt_watch && (init_lanes == 0 || (halt_from_cycle >= 0 && cycle - in_delay >= halt_from_cycle))) begin
+      for (int lane = 0; lane < LANES; lane++) begin
+        check_halted(symbols[17*lane +: 17]);
+      end
+      block_clear_cycles = 0;
+      block_in_init = 1'b0;
+      return;
+    end
+
     // The block holds bit 0 clear after going down, and leaves INIT only after two cycles with it set.
     if (all_clear) begin
       block_ready_cycles = 0;
@@ -1310,6 +1359,9 @@
         symbol[3] = ~symbol[3];
         rx_fault_request--;
       end
+      if (halt_watch && halt_from_cycle >= 0 && cycle - in_delay >= halt_from_cycle) begin
+        check_halted(symbol);
+      end
       receive_symbol(symbol);
     end
     if (data_ends > 2 || nac_ends > 1 || afc_ends[0] > 1 || afc_ends[1] > 1) begin
diff -ruN a/tb/winkle_dl_tb.sv b/tb/winkle_dl_tb.sv
--- a/tb/winkle_dl_tb.sv
+++ b/tb/winkle_dl_tb.sv
@@ -214,7 +214,7 @@
     end
   endfunction
 
-  logic [2:0] failing = 3'b000;
+  logic [3:0] failing = 4'b0000;
 
   function automatic void report_once(input int check, input logic failed, input string what);
     if (failed && !failing[check]) begin
@@ -298,6 +298,14 @@
     end
   end
 
+  // While the link is halted nl_tx_ready must stay low from ready_low_from on.
+  int ready_low_from = -1;
+
+  always @(posedge dl_clk) begin
+    report_once(3, ready_low_from >= 0 && cycle >= ready_low_from && seen_nl_tx_ready,
+                "nl_tx_ready is high while the link is halted");
+  end
+
   // Flags for the next edge are set at the falling edge, so that no unit reads them in a race.
   always @(negedge dl_clk) begin
     if (dl_flops_reset && !source.in_reset && dl_checking) begin
@@ -460,7 +468,7 @@
   function automatic logic mapped(input logic [11:0] address);
     return {address[11:2], 2'b00} inside {REG_ID, REG_CONTROL, REG_STATUS, REG_IRQ_STATUS, REG_IRQ_ENABLE,
                                           REG_REPLAY_TIMEOUT, REG_CREDIT_TIMEOUT, REG_AFC_THRESHOLD,
-                                          REG_REPLAY_LIMIT, REG_TX_FRAMES_TC0, REG_TX_FRAMES_TC1,
+                                          REG_REPLAY_LIMIT, REG_INTEGRITY, REG_TX_FRAMES_TC0, REG_TX_FRAMES_TC1,
                                           REG_RX_FRAMES_TC0, REG_RX_FRAMES_TC1, REG_NAC_RECEIVED, REG_NAC_SENT,
                                           REG_CRC_ERRORS, REG_REPLAYS};
   endfunction
@@ -489,8 +497,9 @@
     end
   endtask
 
+  // IRQ_STATUS.INTEGRITY is left set, so that a failed check in any run is still there at the end.
   task automatic irq_clear();
-    reg_write(REG_IRQ_STATUS, 32'hFFFF_FFFF);
+    reg_write(REG_IRQ_STATUS, ~(32'h1 << IRQ_INTEGRITY));
   endtask
 
   // START AND END OF A RUN
@@ -543,6 +552,10 @@
     if ((value & irq_required) != irq_required || (value & ~irq_allowed) != 0) begin
       error($sformatf("IRQ_STATUS is %08h, bits %08h must be set and only %08h may be", value, irq_required, irq_allowed));
     end
+    if (value[IRQ_INTEGRITY]) begin
+      error("IRQ_STATUS.INTEGRITY is set, but no stored word was corrupted");
+    end
+    reg_expect(REG_INTEGRITY, 32'h0, "INTEGRITY with no stored word corrupted");
 
     // The credit timer repeats the AFCs, so the latest ones carry the final state.
     if (afc_credit_exact && peer.link_ups == 1) begin
@@ -3186,7 +3199,7 @@
     dl_rst_n = 1'b1;
     wait_link_up(link_ups);
     wait_cycles(100);
-    reg_expect(REG_ID, 32'h574B_0100, "ID");
+    reg_expect(REG_ID, ID_VALUE, "ID");
     reg_expect(REG_CONTROL, 32'h0000_0001, "CONTROL after a link reset");
     reg_expect(REG_STATUS, 32'h0000_0001, "STATUS after a link reset");
     reg_expect(REG_IRQ_STATUS, 32'h0000_0001, "IRQ_STATUS after a link reset, the link went up again");
@@ -3368,12 +3381,12 @@
     writable = '{REG_CONTROL, REG_IRQ_ENABLE, REG_REPLAY_TIMEOUT, REG_CREDIT_TIMEOUT, REG_AFC_THRESHOLD, REG_REPLAY_LIMIT};
     masks = '{32'h1, 32'h7FF, 32'hFFFF, 32'hFFFF, 32'hF, 32'hF};
     defaults = '{32'h1, 32'h0, 32'h400, 32'h40, 32'h2, 32'h4};
-    unmapped = '{12'h024, 12'h03C, 12'h060, 12'h100, 12'hFFC, 12'h026};
+    unmapped = '{12'h028, 12'h03C, 12'h060, 12'h100, 12'hFFC, 12'h02A};
     start_run();
 
     // DEFAULTS
     phase("defaults");
-    reg_expect(REG_ID, 32'h574B_0100, "ID");
+    reg_expect(REG_ID, ID_VALUE, "ID");
     foreach (writable[i]) begin
       reg_expect(writable[i], defaults[i], "default");
     end
@@ -3399,8 +3412,10 @@
     // READ-ONLY REGISTERS AND UNMAPPED ADDRESSES
     phase("read-only registers and unmapped addresses");
     reg_write(REG_ID, 32'h0);
-    reg_expect(REG_ID, 32'h574B_0100, "ID after a write");
-    reg_expect(REG_ID | 12'h3, 32'h574B_0100, "ID with address bits 1:0 set");
+    reg_expect(REG_ID, ID_VALUE, "ID after a write");
+    reg_expect(REG_ID | 12'h3, ID_VALUE, "ID with address bits 1:0 set");
+    reg_write(REG_INTEGRITY, 32'hFFFF_FFFF);
+    reg_expect(REG_INTEGRITY, 32'h0, "INTEGRITY after a write");
     reg_write(REG_AFC_THRESHOLD | 12'h2, 32'h5);
     reg_expect(REG_AFC_THRESHOLD, 32'h5, "AFC_THRESHOLD written with address bit 1 set");
     reg_write(REG_AFC_THRESHOLD, 32'h2);
@@ -4430,6 +4445,596 @@
     end
   endtask
 
+  // BUFFER INTEGRITY
+  // Each case damages one stored bit of a marker frame through the macro model. The frame must
+  // come out marked bad, the link must halt and report once, and dl_rst_n must restart it.
+  localparam int CORRUPT_FIRST = 0;
+  localparam int CORRUPT_NAC = 1;
+  localparam int CORRUPT_TIMER = 2;
+  localparam int CORRUPT_DELIVERY = 3;
+  localparam int CORRUPT_OUTER = 4;   // TC0 frame damaged, with a TC1 frame inside it
+  localparam int CORRUPT_INNER = 5;   // TC1 frame damaged, inside a TC0 frame
+  localparam int CORRUPT_FOLLOWED = 6; // TC1 frame damaged, a TC0 frame chosen right behind it
+  localparam int CORRUPT_LATE = 7;     // TC0 frame damaged, a TC1 frame inside it near its end
+  localparam int CORRUPT_DOWN = 8;     // delivery after the link went down
+  localparam int CORRUPT_LAST_WORD = 9; // TC0 frame damaged, a TC1 frame inside its last word
+  localparam int CORRUPT_FOLLOWED_RX = 10; // delivery, the next frame of the class right behind
+  localparam int CORRUPT_HELD_RX = 11;  // first transmission, with frames held for nl_rx
+
+  // How IRQ_STATUS.INTEGRITY is cleared
+  localparam int CLEAR_WRITE = 0;      // write of 1 during the halt
+  localparam int CLEAR_AFTER = 1;      // kept over dl_rst_n and written after it
+  localparam int CLEAR_CFG_RESET = 2;  // cfg_rst_n during the halt
+
+  localparam int MARKER_LENGTH = 64;
+  localparam int INTEGRITY_TIMEOUT = 200;
+
+  // A check fails before the end of its frame. IRQ_STATUS is set within 4 cycles of it, and
+  // irq_fatal follows one cfg_clk cycle later and is sampled up to a cfg_clk cycle after that.
+  localparam int FATAL_DELAY = 8;
+
+  int marker_count = 0;
+  localparam int FOLLOWER_LENGTH = 40;
+
+  // A TC1 frame offered this many cycles after a TC0 frame of 144 symbols preempts it in its
+  // second-to-last cycle on pa_tx.
+  localparam int LATE_DELAY = 33;
+  localparam int LATE_LENGTH = 16;
+  localparam int LATE_SYMBOLS = 128;
+
+  // LAST WORD PREEMPTION
+  // From a TC0 SOF in lane 6 every payload word starts in lane 7, so a TC1 frame that preempts
+  // in the last payload cycle comes after the whole TC0 frame was read. The TC0 verdict is then
+  // ready before the TC1 frame and must wait over all of it for the TC0 CRC.
+  localparam int LAST_WORD_LEAD = 139;    // TC1 lead frame, CRC in lane 5
+  localparam int LAST_WORD_LENGTH = 64;
+  localparam int LAST_WORD_DELAY = 40;    // TC1 offer after the TC0 one, preempts in that cycle
+
+  int last_word_lane = 6;                 // of the TC0 SOF
+  int last_word_delay = LAST_WORD_DELAY;
+  int last_word_hits = 0;                 // TC1 SOF inside the last TC0 word
+
+  // FRAME BEHIND A DAMAGED ONE ON NL_RX
+  // The peer sends a frame of follower_length right behind the damaged one, so that it comes
+  // complete in the receive buffer around the last read of the damaged frame. Over the lengths of
+  // the run its first read falls in each of the first cycles after that last read.
+  int follower_length = FOLLOWER_LENGTH;
+
+  function automatic string corrupt_name(input int kind);
+    case (kind)
+      CORRUPT_FIRST: return "first transmission";
+      CORRUPT_NAC: return "replay after a NAC";
+      CORRUPT_TIMER: return "replay after the replay timer";
+      CORRUPT_DELIVERY: return "delivery";
+      CORRUPT_OUTER: return "TC0 frame preempted by a TC1 frame";
+      CORRUPT_FOLLOWED: return "TC1 frame with a TC0 frame behind it";
+      CORRUPT_LATE: return "TC0 frame preempted near its end";
+      CORRUPT_DOWN: return "delivery with the link down";
+      CORRUPT_LAST_WORD: return "TC0 frame preempted inside its last word";
+      CORRUPT_FOLLOWED_RX: return "delivery with the next frame right behind";
+      CORRUPT_HELD_RX: return "first transmission with frames held for nl_rx";
+      default: return "TC1 frame preempting a TC0 frame";
+    endcase
+  endfunction
+
+  task automatic arm_corruption(input logic [15:0] marker);
+    fakeregfile_fault::marker = marker;
+    fakeregfile_fault::armed = 1'b1;
+  endtask
+
+  task automatic read_counters(output logic [31:0] counts [8]);
+    logic [11:0] counters [8];
+    counters = '{REG_TX_FRAMES_TC0, REG_TX_FRAMES_TC1, REG_RX_FRAMES_TC0, REG_RX_FRAMES_TC1, REG_NAC_RECEIVED,
+                 REG_NAC_SENT, REG_CRC_ERRORS, REG_REPLAYS};
+    for (int i = 0; i < 8; i++) begin
+      reg_read(counters[i], counts[i]);
+    end
+  endtask
+
+  function automatic void compare_counters(input logic [31:0] earlier [8], input logic [31:0] later [8],
+                                           input string where);
+    string names [8] = '{"TX_FRAMES_TC0", "TX_FRAMES_TC1", "RX_FRAMES_TC0", "RX_FRAMES_TC1", "NAC_RECEIVED",
+                         "NAC_SENT", "CRC_ERRORS", "REPLAYS"};
+    for (int i = 0; i < 8; i++) begin
+      if (later[i] != earlier[i]) begin
+        error($sformatf("%s: %s went from %0d to %0d while the link was halted", where, names[i], earlier[i], later[i]));
+      end
+    end
+  endfunction
+
+  // The peer sends a NAC, a framing error, a frame with a bad CRC and good frames, all of which
+  // the halted block must ignore.
+  task automatic poke_halted_link(input logic cls);
+    peer.burst_nac();
+    peer.burst_symbol(data_symbol(16'h5555), 0);
+    peer.inject(FAULT_CRC, 1'b0, cls, 0);
+    peer_frame(cls, 20);
+    peer_frame(!cls, 20);
+    peer_frame(cls, 20);
+    peer.force_afc(1'b0);
+    peer.force_afc(1'b1);
+  endtask
+
+  task automatic integrity_case(input int kind, input logic cls, input int clear_by);
+    logic [15:0] marker;
+    logic [31:0] expected;
+    logic [31:0] value;
+    logic [31:0] required;
+    logic [31:0] counts_before [8];
+    logic [31:0] counts_after [8];
+    logic        bad_class;
+    int          bad_length;
+    int          hits;
+    int          bad_frames;
+    int          accepted;
+    int          delivered;
+    int          start;
+    int          end_cycle;
+    int          link_ups;
+    int          first_copy;
+    int          fatal_cycle;
+    int          inner;
+    int          taken;
+    int          follower_cycle;
+    int          payload_left;
+    logic        found;
+    logic        receive;
+    string       where;
+    where = $sformatf("%s damaged, TC%0d", corrupt_name(kind), cls);
+    phase(where);
+    marker = 16'hC600 + 16'(marker_count);
+    marker_count++;
+    receive = kind inside {CORRUPT_DELIVERY, CORRUPT_DOWN, CORRUPT_FOLLOWED_RX};
+    bad_class = kind inside {CORRUPT_OUTER, CORRUPT_LATE, CORRUPT_LAST_WORD} ? 1'b0
+              : kind inside {CORRUPT_INNER, CORRUPT_FOLLOWED} ? 1'b1 : cls;
+    bad_length = kind inside {CORRUPT_OUTER, CORRUPT_LATE} ? PAYLOAD_MAX : kind == CORRUPT_INNER ? INNER_LENGTH
+               : kind == CORRUPT_LAST_WORD ? LAST_WORD_LENGTH : MARKER_LENGTH;
+    expected = 32'h1 << INTEGRITY_HALTED;
+    if (receive) begin
+      expected[bad_class ? INTEGRITY_RX_TC1 : INTEGRITY_RX_TC0] = 1'b1;
+    end else begin
+      expected[bad_class ? INTEGRITY_TX_TC1 : INTEGRITY_TX_TC0] = 1'b1;
+    end
+    expected[INTEGRITY_REPLAYED] = kind inside {CORRUPT_NAC, CORRUPT_TIMER};
+    required = 32'h1 << IRQ_INTEGRITY;
+    required[IRQ_NAC_RECEIVED] = kind == CORRUPT_NAC;
+    required[IRQ_REPLAY_TIMEOUT] = kind == CORRUPT_TIMER;
+
+    // SET-UP
+    wait_drained(3000, where);
+    peer.frame_log.delete();
+    peer.halted = 1'b0;
+    peer.halt_faults = 0;
+    peer.watch_marker = marker;
+    sink.watch_marker = marker;
+    sink.ready_percent = 100;
+    hits = fakeregfile_fault::hits;
+    bad_frames = sink.bad_frames;
+    if (clear_by == CLEAR_CFG_RESET) begin
+      reg_write(REG_IRQ_ENABLE, 32'h1 << IRQ_INTEGRITY);
+    end
+    irq_clear();
+    reg_read(REG_IRQ_STATUS, value);
+    if (value[IRQ_INTEGRITY] || seen_irq_fatal) begin
+      error($sformatf("%s: IRQ_STATUS is %08h and irq_fatal %b before any stored word was damaged", where, value,
+                      seen_irq_fatal));
+    end
+    source.halted = 1'b1;
+
+    // THE DAMAGED FRAME
+    case (kind)
+      CORRUPT_FIRST: begin
+        // Traffic both ways, so that frames are open and waiting on every port at the halt.
+        traffic_block = 2'b11;
+        traffic_peer = 2'b11;
+        traffic_length_min = 1;
+        traffic_length_max = PAYLOAD_MAX;
+        traffic_depth = 2;
+        traffic_on = 1'b1;
+        wait_cycles(150);
+        peer.halt_watch = 1'b1;
+        arm_corruption(marker);
+        source.send_frame(marker_frame(1'b0, cls, MARKER_LENGTH, marker));
+      end
+      CORRUPT_NAC, CORRUPT_TIMER: begin
+        // With no AFC from the peer the frame stays in its slot after the peer took it, and
+        // it is the only one there.
+        peer.force_afc(1'b0);
+        peer.force_afc(1'b1);
+        wait_cycles(40);
+        peer.afc_enable = 1'b0;
+        accepted = peer.accepted[cls];
+        source.send_frame(marker_frame(1'b0, cls, MARKER_LENGTH, marker));
+        start = cycle;
+        while (peer.accepted[cls] == accepted && cycle - start < 400) begin
+          @(negedge dl_clk);
+        end
+        if (peer.accepted[cls] == accepted) begin
+          error($sformatf("%s: the first transmission did not reach the peer", where));
+        end
+        peer.halt_watch = 1'b1;
+        arm_corruption(marker);
+        if (kind == CORRUPT_NAC) begin
+          wait_cycles(10);
+          peer.force_nac();
+        end
+      end
+      CORRUPT_DELIVERY, CORRUPT_DOWN: begin
+        // Frames wait behind the damaged one, in its class and for TC1 in the other.
+        sink.stall = 1'b1;
+        sink.bad_allowed = 1;
+        arm_corruption(marker);
+        peer.send_frame(marker_frame(1'b1, cls, MARKER_LENGTH, marker));
+        peer_frame(cls, 40);
+        peer_frame(!cls, 40);
+        peer_frame(cls, 40);
+        start = cycle;
+        while (!(peer.source_q[0].size() == 0 && peer.source_q[1].size() == 0 && peer.unacked_q[0].size() == 0
+                 && peer.unacked_q[1].size() == 0) && cycle - start < 1000) begin
+          @(negedge dl_clk);
+        end
+        wait_cycles(20);
+        if (kind == CORRUPT_DOWN) begin
+          // The link goes down with the frames still waiting. Once halted it sends IDLE, not INIT.
+          reg_write(REG_CONTROL, 32'h0);
+          start = cycle;
+          while (peer.link_up && cycle - start < 100) begin
+            @(negedge dl_clk);
+          end
+          if (peer.link_up) begin
+            error($sformatf("%s: the link did not go down after CONTROL.LINK_ENABLE was cleared", where));
+          end
+          peer.halt_watch = 1'b1;
+          wait_cycles(20);
+        end
+        sink.stall = 1'b0;
+      end
+      CORRUPT_FOLLOWED: begin
+        peer.halt_watch = 1'b1;
+        arm_corruption(marker);
+        source.send_frame(marker_frame(1'b0, 1'b1, MARKER_LENGTH, marker));
+        wait_cycles(1);
+        source.send_frame(make_frame(1'b0, 1'b0, FOLLOWER_LENGTH));
+        taken = source.taken[0];
+        start = cycle;
+        while (source.taken[0] == taken && cycle - start < 100) begin
+          @(negedge dl_clk);
+        end
+        follower_cycle = cycle;
+      end
+      CORRUPT_LATE: begin
+        peer.halt_watch = 1'b1;
+        arm_corruption(marker);
+        source.send_frame(marker_frame(1'b0, 1'b0, PAYLOAD_MAX, marker));
+        wait_cycles(LATE_DELAY);
+        source.send_frame(make_frame(1'b0, 1'b1, LATE_LENGTH));
+      end
+      CORRUPT_FOLLOWED_RX: begin
+        sink.bad_allowed = 1;
+        wait_peer_credit(cls, 2, where);
+        arm_corruption(marker);
+        peer.send_frame(marker_frame(1'b1, cls, MARKER_LENGTH, marker));
+        peer_frame(cls, follower_length);
+      end
+      CORRUPT_HELD_RX: begin
+        // A TC1 frame is offered and held on nl_rx, and a TC0 frame is read behind it. The TC0
+        // frame must not start after the halt, and the stall ends once the link has halted.
+        sink.stall = 1'b1;
+        peer_frame(1'b1, 8);
+        peer_frame(1'b0, 8);
+        start = cycle;
+        while (!(peer.source_q[0].size() == 0 && peer.source_q[1].size() == 0 && peer.unacked_q[0].size() == 0
+                 && peer.unacked_q[1].size() == 0) && cycle - start < 1000) begin
+          @(negedge dl_clk);
+        end
+        wait_cycles(20);
+        peer.halt_watch = 1'b1;
+        arm_corruption(marker);
+        source.send_frame(marker_frame(1'b0, cls, MARKER_LENGTH, marker));
+        fork
+          begin
+            while (!peer.halted) begin
+              @(negedge dl_clk);
+            end
+            wait_cycles(10);
+            sink.stall = 1'b0;
+          end
+        join_none
+      end
+      CORRUPT_LAST_WORD: begin
+        peer.halt_watch = 1'b1;
+        arm_corruption(marker);
+        source.send_frame(make_frame(1'b0, 1'b1, LAST_WORD_LEAD + last_word_lane - 6));
+        wait_cycles(1);
+        source.send_frame(marker_frame(1'b0, 1'b0, LAST_WORD_LENGTH, marker));
+        wait_cycles(last_word_delay);
+        source.send_frame(make_frame(1'b0, 1'b1, LATE_LENGTH));
+      end
+      default: begin
+        peer.halt_watch = 1'b1;
+        arm_corruption(marker);
+        source.send_frame(kind == CORRUPT_OUTER ? marker_frame(1'b0, 1'b0, PAYLOAD_MAX, marker)
+                                                : make_frame(1'b0, 1'b0, PAYLOAD_MAX));
+        wait_cycles(1);
+        source.send_frame(kind == CORRUPT_INNER ? marker_frame(1'b0, 1'b1, INNER_LENGTH, marker)
+                                                : make_frame(1'b0, 1'b1, INNER_LENGTH));
+      end
+    endcase
+
+    // FRAME MARKED BAD
+    start = cycle;
+    found = 1'b0;
+    while (!found && cycle - start < 2000) begin
+      @(negedge dl_clk);
+      found = receive ? sink.bad_frames > bad_frames : peer.halted;
+    end
+    traffic_on = 1'b0;
+    if (!found) begin
+      error($sformatf("%s: no frame marked bad on %s within 2000 cycles", where,
+                      receive ? "nl_rx" : "pa_tx"));
+      show_frames(start);
+    end else begin
+      end_cycle = receive ? sink.bad_cycle : peer.halt_cycle;
+      sink.closed_after = end_cycle;
+      ready_low_from = end_cycle + 5;
+      if (receive) begin
+        // The check failed before the eof beat, and a frame chosen before it may still reach pa_tx.
+        // With the link down, INIT may be chosen up to the same cycle.
+        peer.halt_from_cycle = end_cycle + CHOICE_TO_SOF + (kind == CORRUPT_DOWN ? 2 : 0);
+        peer.halt_watch = 1'b1;
+        if (sink.bad_class != cls || sink.bad_length != MARKER_LENGTH || sink.bad_flips != 8'd1) begin
+          error($sformatf("%s: the frame marked bad on nl_rx is TC%0d with %0d symbols and %0d bits off the marker, TC%0d with %0d and one expected",
+                          where, sink.bad_class, sink.bad_length, sink.bad_flips, cls, MARKER_LENGTH));
+        end
+      end else begin
+        if (peer.halt_record.cls != bad_class || int'(peer.halt_record.len) != bad_length
+            || peer.halt_record.flips != 8'd1) begin
+          error($sformatf("%s: the frame marked bad on pa_tx is TC%0d with %0d symbols and %0d bits off the marker, TC%0d with %0d and one expected",
+                          where, peer.halt_record.cls, peer.halt_record.len, peer.halt_record.flips, bad_class, bad_length));
+          show_frames(start);
+        end
+        first_copy = -1;
+        inner = -1;
+        foreach (peer.frame_log[i]) begin
+          if (first_copy < 0 && peer.frame_log[i].outcome == OUTCOME_ACCEPTED && peer.frame_log[i].flips == 8'd0
+              && peer.frame_log[i].cls == cls) begin
+            first_copy = i;
+          end
+          if (inner < 0 && peer.frame_log[i].cls && peer.frame_log[i].preempting) begin
+            inner = i;
+          end
+        end
+        if (kind inside {CORRUPT_NAC, CORRUPT_TIMER}
+            && (first_copy < 0 || peer.frame_log[first_copy].seq != peer.halt_record.seq)) begin
+          error($sformatf("%s: the frame marked bad is not a replay of the frame the peer accepted", where));
+          show_frames(start);
+        end
+        if (kind == CORRUPT_OUTER && (inner < 0 || peer.frame_log[inner].outcome != OUTCOME_ACCEPTED)) begin
+          error($sformatf("%s: no good TC1 frame preempted the damaged TC0 frame", where));
+          show_frames(start);
+        end
+        if (kind == CORRUPT_INNER && !peer.halt_record.preempting) begin
+          error($sformatf("%s: the damaged TC1 frame did not preempt the TC0 frame", where));
+          show_frames(start);
+        end
+        // The TC0 frame is stored before the TC1 frame is on pa_tx, so it is the next one chosen.
+        if (kind == CORRUPT_FOLLOWED && follower_cycle >= peer.halt_record.sof_cycle) begin
+          error($sformatf("%s: bench fault, the TC0 frame was taken on nl_tx in cycle %0d, after the TC1 frame started on pa_tx in cycle %0d",
+                          where, follower_cycle, peer.halt_record.sof_cycle));
+        end
+        if (kind == CORRUPT_LATE && (inner < 0 || peer.frame_log[inner].outcome != OUTCOME_ACCEPTED
+                                     || position(peer.frame_log[inner].sof_cycle, peer.frame_log[inner].sof_lane)
+                                        - position(peer.halt_record.sof_cycle, peer.halt_record.sof_lane) <= LATE_SYMBOLS)) begin
+          error($sformatf("%s: bench fault, no good TC1 frame preempted the damaged TC0 frame after its first %0d payload symbols",
+                          where, LATE_SYMBOLS));
+          show_frames(start);
+        end
+        if (kind == CORRUPT_LAST_WORD) begin
+          // TC0 payload symbols after the TC1 SOF
+          payload_left = -1;
+          if (inner >= 0) begin
+            payload_left = position(peer.halt_record.sof_cycle, peer.halt_record.sof_lane) + LAST_WORD_LENGTH + 1
+                         - position(peer.frame_log[inner].sof_cycle, peer.frame_log[inner].sof_lane);
+          end
+          if (int'(peer.halt_record.sof_lane) != last_word_lane) begin
+            error($sformatf("%s: bench fault, the damaged TC0 frame started in lane %0d, not %0d", where,
+                            peer.halt_record.sof_lane, last_word_lane));
+            show_frames(start);
+          end
+          if (inner >= 0 && peer.frame_log[inner].outcome != OUTCOME_ACCEPTED) begin
+            error($sformatf("%s: the TC1 frame inside the damaged TC0 frame was not accepted", where));
+            show_frames(start);
+          end
+          if (payload_left > 0 && payload_left < 8) begin
+            last_word_hits++;
+          end
+          $display("%s: TC0 SOF in lane %0d, TC1 frame offered %0d cycles after the TC0 frame, %s", where,
+                   last_word_lane, last_word_delay,
+                   payload_left < 0 ? "no preemption" : $sformatf("%0d TC0 payload symbols after the TC1 SOF", payload_left));
+        end
+      end
+      if (fakeregfile_fault::hits != hits + 1) begin
+        error($sformatf("%s: bench fault, %0d stored words damaged, one expected", where, fakeregfile_fault::hits - hits));
+      end
+
+      // REPORT
+      while (!seen_irq_fatal && cycle <= end_cycle + FATAL_DELAY) begin
+        @(negedge dl_clk);
+      end
+      fatal_cycle = cycle;
+      if (!seen_irq_fatal) begin
+        error($sformatf("%s: irq_fatal did not rise within %0d cycles of the end of the frame marked bad in cycle %0d",
+                        where, FATAL_DELAY, end_cycle));
+      end
+      reg_read(REG_IRQ_STATUS, value);
+      if ((value & required) != required || value[IRQ_FATAL]) begin
+        error($sformatf("%s: IRQ_STATUS is %08h, bits %08h expected and FATAL clear", where, value, required));
+      end
+      reg_expect(REG_INTEGRITY, expected, {"INTEGRITY after a ", where});
+      $display("%s: frame marked bad ended in cycle %0d, irq_fatal seen in cycle %0d, IRQ_STATUS %08h", where,
+               end_cycle, fatal_cycle, value);
+      if (clear_by == CLEAR_CFG_RESET && !irq_event) begin
+        error($sformatf("%s: irq_event is low with IRQ_STATUS.INTEGRITY set and enabled", where));
+      end
+      if (clear_by == CLEAR_WRITE) begin
+        reg_write(REG_IRQ_STATUS, 32'h1 << IRQ_INTEGRITY);
+        wait_cycles(8);
+        if (irq_fatal) begin
+          error($sformatf("%s: irq_fatal is still high after IRQ_STATUS.INTEGRITY was cleared", where));
+        end
+      end
+      irq_clear();
+      read_counters(counts_before);
+
+      // PA_RX IGNORED, TIMERS STOPPED
+      // REPLAY_TIMEOUT is 200 and CREDIT_TIMEOUT 64, so both timers would expire in this time.
+      poke_halted_link(cls);
+      wait_cycles(2 * INTEGRITY_TIMEOUT);
+      reg_expect(REG_IRQ_STATUS, clear_by == CLEAR_WRITE ? 32'h0 : 32'h1 << IRQ_INTEGRITY,
+                 {"IRQ_STATUS while halted by a ", where});
+      reg_expect(REG_INTEGRITY, expected, {"INTEGRITY later in the halt after a ", where});
+      read_counters(counts_after);
+      compare_counters(counts_before, counts_after, where);
+      if (irq_fatal != (clear_by != CLEAR_WRITE)) begin
+        error($sformatf("%s: irq_fatal is %b while halted", where, irq_fatal));
+      end
+      if (sink.open) begin
+        error($sformatf("%s: the frame being delivered when the link halted was not finished", where));
+      end
+      if (peer.parse_open != 2'b00) begin
+        error($sformatf("%s: a frame open on pa_tx when the link halted was never closed", where));
+      end
+
+      // CONFIGURATION RESET DURING THE HALT
+      if (clear_by == CLEAR_CFG_RESET) begin
+        @(negedge cfg_clk);
+        cfg_rst_n = 1'b0;
+        repeat (4) begin
+          @(negedge cfg_clk);
+        end
+        cfg_rst_n = 1'b1;
+        wait_cycles(12);
+        if (irq_fatal || irq_event) begin
+          error($sformatf("%s: irq_fatal or irq_event is high after cfg_rst_n", where));
+        end
+        reg_expect(REG_IRQ_STATUS, 32'h0, {"IRQ_STATUS after cfg_rst_n, halted by a ", where});
+        reg_expect(REG_INTEGRITY, expected, {"INTEGRITY after cfg_rst_n, halted by a ", where});
+        reg_write(REG_REPLAY_TIMEOUT, INTEGRITY_TIMEOUT);
+        poke_halted_link(cls);
+        wait_cycles(2 * INTEGRITY_TIMEOUT);
+        reg_expect(REG_IRQ_STATUS, 32'h0, {"IRQ_STATUS after cfg_rst_n, still halted by a ", where});
+        read_counters(counts_after);
+        compare_counters(counts_before, counts_after, {where, ", after cfg_rst_n"});
+      end
+    end
+
+    // RESTART
+    if (kind == CORRUPT_DOWN) begin
+      reg_write(REG_CONTROL, 32'h1);
+    end
+    peer.halt_watch = 1'b0;
+    peer.halted = 1'b0;
+    peer.halt_from_cycle = -1;
+    peer.afc_enable = 1'b1;
+    peer.fault_q.delete();
+    ready_low_from = -1;
+    sink.closed_after = -1;
+    sink.stall = 1'b0;
+    fakeregfile_fault::armed = 1'b0;
+    link_ups = peer.link_ups;
+    dl_rst_n = 1'b0;
+    wait_cycles(10);
+    dl_rst_n = 1'b1;
+    wait_link_up(link_ups);
+    source.halted = 1'b0;
+    sink.bad_allowed = 0;
+    reg_expect(REG_INTEGRITY, 32'h0, {"INTEGRITY after dl_rst_n, halted by a ", where});
+    reg_read(REG_IRQ_STATUS, value);
+    if (value[IRQ_INTEGRITY] != (clear_by == CLEAR_AFTER) || irq_fatal != (clear_by == CLEAR_AFTER)) begin
+      error($sformatf("%s: IRQ_STATUS is %08h and irq_fatal %b after dl_rst_n, INTEGRITY %s expected", where, value,
+                      irq_fatal, clear_by == CLEAR_AFTER ? "kept" : "clear"));
+    end
+    if (clear_by == CLEAR_AFTER) begin
+      reg_write(REG_IRQ_STATUS, 32'h1 << IRQ_INTEGRITY);
+    end
+
+    // TRAFFIC AFTER THE RESTART
+    accepted = peer.accepted[0] + peer.accepted[1];
+    delivered = sink.delivered[0] + sink.delivered[1];
+    for (int c = 0; c < 2; c++) begin
+      block_frame(c[0], 100);
+      block_frame(c[0], 100);
+      peer_frame(c[0], 100);
+      peer_frame(c[0], 100);
+    end
+    wait_drained(3000, {where, ", traffic after dl_rst_n"});
+    // Frames held back during the halt may come as well.
+    if (peer.accepted[0] + peer.accepted[1] < accepted + 4 || sink.delivered[0] + sink.delivered[1] < delivered + 4) begin
+      error($sformatf("%s: after dl_rst_n the peer accepted %0d frames and nl_rx delivered %0d, at least 4 each expected",
+                      where, peer.accepted[0] + peer.accepted[1] - accepted, sink.delivered[0] + sink.delivered[1] - delivered));
+    end
+  endtask
+
+  task automatic run_integrity();
+    logic [31:0] credit_timeout;
+    int          errors_before;
+    if (peer.link_ups == 0) begin
+      start_run();
+    end
+    watchdog_cycles = cycle + 50000;
+    counters_exact = 1'b0;
+    afc_credit_exact = 1'b0;
+    traffic_on = 1'b0;
+    reg_write(REG_REPLAY_TIMEOUT, INTEGRITY_TIMEOUT);
+    for (int c = 0; c < 2; c++) begin
+      integrity_case(CORRUPT_FIRST, c[0], c ? CLEAR_CFG_RESET : CLEAR_WRITE);
+      integrity_case(CORRUPT_NAC, c[0], CLEAR_WRITE);
+      integrity_case(CORRUPT_TIMER, c[0], c ? CLEAR_AFTER : CLEAR_WRITE);
+      integrity_case(CORRUPT_DELIVERY, c[0], CLEAR_WRITE);
+    end
+    integrity_case(CORRUPT_OUTER, 1'b0, CLEAR_WRITE);
+    integrity_case(CORRUPT_INNER, 1'b1, CLEAR_WRITE);
+    integrity_case(CORRUPT_FOLLOWED, 1'b1, CLEAR_WRITE);
+    integrity_case(CORRUPT_LATE, 1'b0, CLEAR_WRITE);
+    integrity_case(CORRUPT_DOWN, 1'b0, CLEAR_WRITE);
+    for (int length = 60; length <= 76; length += 4) begin
+      follower_length = length;
+      integrity_case(CORRUPT_FOLLOWED_RX, 1'b0, CLEAR_WRITE);
+    end
+    integrity_case(CORRUPT_HELD_RX, 1'b0, CLEAR_WRITE);
+    integrity_case(CORRUPT_HELD_RX, 1'b1, CLEAR_WRITE);
+
+    // LAST WORD PREEMPTION
+    // A waiting AFC fits only up to lane 5 and would hold back the TC0 frame at lane 6, so the
+    // credit timers run long here. Each takes the new value at its next AFC.
+    reg_read(REG_CREDIT_TIMEOUT, credit_timeout);
+    reg_write(REG_CREDIT_TIMEOUT, 32'h0000_FFFF);
+    wait_cycles(int'(credit_timeout) + 16);
+    last_word_hits = 0;
+    errors_before = errors;
+    for (int lane = 6; lane <= 7; lane++) begin
+      for (int offset = -1; offset <= 1; offset++) begin
+        last_word_lane = lane;
+        last_word_delay = LAST_WORD_DELAY + offset;
+        integrity_case(CORRUPT_LAST_WORD, 1'b0, CLEAR_WRITE);
+      end
+    end
+    // A frame never marked bad has no preemption point
+    if (last_word_hits == 0 && errors == errors_before) begin
+      error("bench fault, no TC1 frame preempted a damaged TC0 frame inside its last payload word");
+    end
+    reg_write(REG_CREDIT_TIMEOUT, credit_timeout);
+
+    reg_write(REG_REPLAY_TIMEOUT, 32'h0000_0400);
+    traffic_length_min = PAYLOAD_MAX;
+    traffic_length_max = PAYLOAD_MAX;
+    traffic_depth = 3;
+    irq_clear();
+    irq_required = 32'h0;
+    irq_allowed = 32'h0;
+    check_quiet_link();
+  endtask
+
   // Cases that need no fresh start can follow a test on the same link (+then).
   initial begin
     string then_test;
@@ -4459,6 +5064,7 @@
       "axi": run_axi();
       "random": run_random();
       "sof_fault": run_sof_fault();
+      "integrity": run_integrity();
       default: error($sformatf("unknown test %s", test));
     endcase
     watchdog_start = cycle;
@@ -4469,6 +5075,9 @@
       run_rx_hold();
     end else if (then_test == "resets") begin
       run_resets();
+    end else if (then_test == "integrity") begin
+      phase("integrity cases after the test");
+      run_integrity();
     end else if (then_test != "") begin
       error($sformatf("the cases of %s cannot follow a test", then_test));
     end
diff -ruN a/tb/winkle_dl_tb_pkg.sv b/tb/winkle_dl_tb_pkg.sv
--- a/tb/winkle_dl_tb_pkg.sv
+++ b/tb/winkle_dl_tb_pkg.sv
@@ -8,6 +8,7 @@
   localparam int BEATS_MAX = 18;
   localparam int RX_SLOTS = 14;
   localparam int REPLAY_FRAMES = 8;
+  localparam int CHOICE_TO_SOF = 5;  // frame choice to its SOF on pa_tx
 
   // CONTROL SYMBOL KINDS
   localparam logic [3:0] KIND_IDLE = 4'h0;
@@ -27,6 +28,7 @@
   localparam logic [11:0] REG_CREDIT_TIMEOUT = 12'h018;
   localparam logic [11:0] REG_AFC_THRESHOLD = 12'h01C;
   localparam logic [11:0] REG_REPLAY_LIMIT = 12'h020;
+  localparam logic [11:0] REG_INTEGRITY = 12'h024;
   localparam logic [11:0] REG_TX_FRAMES_TC0 = 12'h040;
   localparam logic [11:0] REG_TX_FRAMES_TC1 = 12'h044;
   localparam logic [11:0] REG_RX_FRAMES_TC0 = 12'h048;
@@ -46,8 +48,19 @@
   localparam int IRQ_SEQUENCE_ERROR = 6;
   localparam int IRQ_FRAMING_ERROR = 7;
   localparam int IRQ_FATAL = 8;
+  localparam int IRQ_INTEGRITY = 9;
   localparam int IRQ_TX_DROPPED = 10;
 
+  // INTEGRITY BITS
+  localparam int INTEGRITY_HALTED = 0;
+  localparam int INTEGRITY_TX_TC0 = 1;
+  localparam int INTEGRITY_TX_TC1 = 2;
+  localparam int INTEGRITY_RX_TC0 = 3;
+  localparam int INTEGRITY_RX_TC1 = 4;
+  localparam int INTEGRITY_REPLAYED = 5;
+
+  localparam logic [31:0] ID_VALUE = 32'h574B_0101;  // bit 0 set in the integrity revision
+
   localparam logic [1:0] RESP_OKAY = 2'b00;
   localparam logic [1:0] RESP_SLVERR = 2'b10;
 
@@ -80,7 +93,9 @@
   localparam logic [1:0] SHAPE_STRAY = 2'd3;     // beats with no sof, dropped
 
   // A frame is named by its stream, class and number, and its payload is
-  // computed from them, so no payload has to be stored.
+  // computed from them, so no payload has to be stored. A marker frame has bit 21 of its
+  // number set, and every payload symbol is bits 15:0 of the number, so that each stored word
+  // of it holds the marker whatever the alignment.
   typedef struct packed {
     logic        stream;  // 0 block to peer, 1 peer to block
     logic        cls;
@@ -142,8 +157,21 @@
     return x;
   endfunction
 
+  function automatic frame_t marker_frame(input logic stream, input logic cls, input int length,
+                                         input logic [15:0] marker);
+    frame_t frame;
+    frame.stream = stream;
+    frame.cls = cls;
+    frame.id = {6'b10_0000, marker};
+    frame.len = 8'(length);
+    return frame;
+  endfunction
+
   function automatic logic [15:0] payload_symbol(input frame_t frame, input int index);
     logic [31:0] key;
+    if (frame.id[21]) begin
+      return frame.id[15:0];
+    end
     key = mix({frame.stream, frame.cls, frame.id, 8'd0} ^ 32'h5bd1_e995) ^ (index * 32'h9e3779b9);
     key = mix(key);
     return key[15:0];
@@ -161,6 +189,17 @@
     logic   lossy;
   } expect_t;
 
+  // Bits in which a payload differs from a marker in every symbol, up to 255.
+  function automatic logic [7:0] marker_flips(input logic [15:0] data [PAYLOAD_MAX], input int length,
+                                              input logic [15:0] marker);
+    int flips;
+    flips = 0;
+    for (int k = 0; k < length && k < PAYLOAD_MAX; k++) begin
+      flips += $countones(data[k] ^ marker);
+    end
+    return flips > 255 ? 8'd255 : 8'(flips);
+  endfunction
+
   // Where a received payload first differs from the frame expected next.
   function automatic string first_difference(input frame_t frame, input logic [15:0] data [PAYLOAD_MAX],
                                              input int length);
