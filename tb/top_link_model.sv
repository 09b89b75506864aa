module top_link_model (
  input  logic [2:0] index,
  output logic       lnk_clk,
  output logic [3:0] lanes
);
  timeunit 1ns;
  timeprecision 1ps;
  import top_bench_pkg::*;

  logic [31:0] frame[$];
  logic [31:0] idle_crc;
  logic [31:0] word;
  int link;
  int length;
  real phase_range;
  real shift_ns;

  task automatic send_byte(input logic [7:0] value);
    lanes = value[7:4];
    #5;
    lnk_clk = 1'b1;
    #5;
    lanes = value[3:0];
    #5;
    lnk_clk = 1'b0;
    #5;
  endtask

  initial begin
    lnk_clk = 1'b0;
    lanes = 4'h0;
    idle_crc = crc_word(32'hFFFF_FFFF, 32'hBC00_0000);
    #1;
    link = index;
    #(0.237 + 2.311 * link);
    // +link_phase_ns=N moves each link's word grid by up to N ns, drawn from the simulator's seed,
    // and is held to one idle frame, since a link that starts after the chip's reset loses its
    // first frames
    if ($value$plusargs("link_phase_ns=%f", phase_range) && phase_range > 0.0) begin
      if (phase_range > 160.0)
        phase_range = 160.0;
      shift_ns = $urandom_range(int'(phase_range * 1000.0)) / 1000.0;
      $display("bench: link %0d word grid moved by %0.3f ns", link, shift_ns);
      #(shift_ns);
    end
    forever begin
      // the bench moves the word grid only while the chip is in reset
      if (link_pause_ns[link] > 0.0) begin
        link_frame_end[link] = $realtime + link_pause_ns[link];
        #(link_pause_ns[link]);
        link_pause_ns[link] = 0.0;
      end
      if (link_words[link].size() == 0 && link_generate[link])
        generate_frame(link, $realtime);
      frame.delete();
      if (link_words[link].size() == 0) begin
        frame.push_back(32'hBC00_0000);
        frame.push_back(idle_crc);
      end else begin
        length = link_words[link][0][23:20] + 2;
        repeat (length)
          frame.push_back(link_words[link].pop_front());
        link_frames_sent[link]++;
      end
      link_frame_end[link] = $realtime + WORD_NS * frame.size();
      foreach (frame[i]) begin
        word = frame[i];
        send_byte(word[31:24]);
        send_byte(word[23:16]);
        send_byte(word[15:8]);
        send_byte(word[7:0]);
      end
    end
  end

endmodule
