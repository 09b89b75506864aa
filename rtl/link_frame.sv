module link_frame (
  input  logic        scan_mode,
  input  logic        lnk_clk,
  input  logic        rst_n,
  input  logic [7:0]  byte_data,
  input  logic        link_enable,
  input  logic        fifo_ready,
  input  logic        fifo_full,
  output logic        fifo_push,
  output logic [33:0] fifo_data,
  output logic        locked,
  output logic        crc_error_toggle
);

  import ewa_pkg::*;

  localparam logic [31:0] IDLE_HEADER = {HEADER_SYNC, 24'd0};
  localparam logic [31:0] IDLE_CRC = 32'hF900_5F3B;

  logic [31:0] window;
  logic        aligned;
  logic        in_frame;
  logic [1:0]  byte_count;
  logic [3:0]  word_index;
  logic [3:0]  hits;
  logic [1:0]  bad_frames;
  logic        resume;
  logic        forward;
  logic        cut;
  logic [31:0] crc;
  logic        idle_frame;
  logic        idle_match;

  logic        header_ok;
  logic        boundary;
  logic        start;
  logic        hit_word;
  logic        crc_word;
  logic        bad_header;
  logic        crc_good;
  logic        frame_bad;
  logic        idle_header;
  logic        idle_word;
  logic        window_hold;
  logic [7:0]  idle_byte;
  logic        feed;
  logic        crc_restart;
  logic [7:0]  crc_byte;
  logic [31:0] crc_base;
  logic [31:0] crc_next;
  logic        crc_clk;
  logic        start_forward;

  // An idle frame (header exactly 32'hBC00_0000) has a fixed CRC word, so its CRC word is
  // compared byte by byte as it arrives and the CRC register stays shut. While locked with
  // fewer than three bad frames its result cannot move the alignment, so the byte window
  // also holds through the CRC word and is next read at the following header.
  assign idle_header = window == IDLE_HEADER;
  assign idle_word = in_frame & idle_frame & (word_index == 4'd0);
  assign window_hold = rst_n & locked & (bad_frames != 2'd3) & ((start & idle_header) | idle_word);

  // byte stream, newest byte lowest
  always_ff @(posedge lnk_clk) begin
    if (!window_hold) begin
      window <= {window[23:0], byte_data};
    end
  end

  // idle crc word, byte by byte from the capture
  always_comb begin
    case (start ? 2'd0 : byte_count)
      2'd1: idle_byte = IDLE_CRC[23:16];
      2'd2: idle_byte = IDLE_CRC[15:8];
      2'd3: idle_byte = IDLE_CRC[7:0];
      default: idle_byte = IDLE_CRC[31:24];
    endcase
  end

  always_ff @(posedge lnk_clk) begin
    if (start) begin
      idle_frame <= idle_header;
      idle_match <= byte_data == idle_byte;
    end else if (idle_word) begin
      idle_match <= idle_match & (byte_data == idle_byte);
    end
  end

  // word decode
  assign header_ok = (window[31:24] == HEADER_SYNC) & (window[23:20] != 4'hF);
  assign boundary = aligned & (byte_count == 2'd0);
  assign start = header_ok & ((~aligned & ~resume) | (boundary & ~in_frame));
  assign crc_word = boundary & in_frame & (word_index == hits + 4'd1);
  assign hit_word = boundary & in_frame & (word_index != 4'd0) & ~crc_word;
  assign bad_header = boundary & ~in_frame & ~header_ok;
  assign crc_good = idle_frame ? idle_match : crc == window;
  assign frame_bad = (crc_word & ~crc_good) | bad_header;

  // crc over header and hits of every other frame, one byte a cycle, from the oldest byte
  assign crc_restart = start & ~idle_header;
  assign feed = crc_restart | (in_frame & ~idle_frame & (word_index <= hits));

  // The byte and the initial value are held while the register is shut, so the network stays
  // still. The register has no enable of its own, so synthesis must keep this hold.
  assign crc_byte = window[31:24] & {8{feed}};
  assign crc_base = crc_restart ? CRC_INIT : crc;

  link_crc u_crc (
    .crc_in(crc_base),
    .byte_data(crc_byte),
    .crc_out(crc_next)
  );

  clock_gate u_gate_crc (
    .clk(lnk_clk),
    .enable(feed),
    .test_enable(scan_mode),
    .gated_clk(crc_clk)
  );

  always_ff @(posedge crc_clk) begin
    crc <= crc_next;
  end

  // alignment
  always_ff @(posedge lnk_clk) begin
    if (!rst_n) begin
      aligned <= 1'b0;
      locked <= 1'b0;
      in_frame <= 1'b0;
      bad_frames <= 2'd0;
      resume <= 1'b0;
      crc_error_toggle <= 1'b0;
    end else begin
      if (start) begin
        aligned <= 1'b1;
        in_frame <= 1'b1;
      end else if (crc_word) begin
        in_frame <= 1'b0;
      end

      // an illegal header while locked hunts again from the next byte
      if (crc_word & crc_good) begin
        locked <= 1'b1;
        bad_frames <= 2'd0;
      end else if (bad_header & locked) begin
        locked <= 1'b0;
        aligned <= 1'b0;
        bad_frames <= 2'd0;
      end else if (frame_bad & locked) begin
        bad_frames <= bad_frames + 2'd1;
        if (bad_frames == 2'd3) begin
          locked <= 1'b0;
          aligned <= 1'b0;
        end
      end

      // a failed candidate frame ends the alignment
      if (crc_word & ~crc_good & ~locked) begin
        aligned <= 1'b0;
      end

      // After a failed CRC word that ends the alignment the window still holds three of its bytes
      // for three cycles, so the search resumes once it holds only the bytes that follow.
      if (crc_word & ~crc_good & (~locked | (bad_frames == 2'd3))) begin
        resume <= 1'b1;
      end else if (byte_count == 2'd3) begin
        resume <= 1'b0;
      end

      if (frame_bad & locked) begin
        crc_error_toggle <= ~crc_error_toggle;
      end
    end
  end

  // position in the frame
  always_ff @(posedge lnk_clk) begin
    if (start) begin
      byte_count <= 2'd1;
      word_index <= 4'd0;
      hits <= window[23:20];
    end else begin
      byte_count <= byte_count + 2'd1;
      if (byte_count == 2'd3) begin
        word_index <= word_index + 4'd1;
      end
    end
  end

  // forwarding
  assign start_forward = locked & link_enable & (window[23:20] != 4'd0) & fifo_ready & ~fifo_full;

  always_ff @(posedge lnk_clk) begin
    if (!rst_n || !fifo_ready) begin
      forward <= 1'b0;
      cut <= 1'b0;
    end else if (start) begin
      forward <= start_forward;
      cut <= 1'b0;
    end else if (hit_word & forward & fifo_full) begin
      forward <= 1'b0;
      cut <= 1'b1;
    end else if (crc_word) begin
      forward <= 1'b0;
      cut <= 1'b0;
    end
  end

  always_comb begin
    fifo_push = 1'b0;
    fifo_data = {KIND_HIT, window};
    if (start) begin
      fifo_push = start_forward;
      fifo_data = {KIND_HEADER, window};
    end else if (hit_word) begin
      fifo_push = forward & ~fifo_full;
    end else if (crc_word) begin
      fifo_push = (forward | cut) & ~fifo_full;
      fifo_data = {KIND_STATUS, 31'd0, crc_good & ~cut};
    end
  end

endmodule
