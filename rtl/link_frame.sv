module link_frame (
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

  logic [31:0] window;
  logic        aligned;
  logic        in_frame;
  logic [1:0]  byte_count;
  logic [3:0]  word_index;
  logic [3:0]  hits;
  logic [1:0]  bad_frames;
  logic        forward;
  logic        cut;
  logic [31:0] crc;

  logic        header_ok;
  logic        boundary;
  logic        start;
  logic        hit_word;
  logic        crc_word;
  logic        bad_header;
  logic        crc_good;
  logic        frame_bad;
  logic        feed;
  logic [31:0] crc_base;
  logic [31:0] crc_next;
  logic        start_forward;

  // byte stream, newest byte lowest
  always_ff @(posedge lnk_clk) begin
    window <= {window[23:0], byte_data};
  end

  // word decode
  assign header_ok = (window[31:24] == HEADER_SYNC) & (window[23:20] != 4'hF);
  assign boundary = aligned & (byte_count == 2'd0);
  assign start = header_ok & (~aligned | (boundary & ~in_frame));
  assign crc_word = boundary & in_frame & (word_index == hits + 4'd1);
  assign hit_word = boundary & in_frame & (word_index != 4'd0) & ~crc_word;
  assign bad_header = boundary & ~in_frame & ~header_ok;
  assign crc_good = crc == window;
  assign frame_bad = (crc_word & ~crc_good) | bad_header;

  // crc over header and hits, one byte a cycle, fed from the oldest byte of the window
  assign feed = start | (in_frame & (word_index <= hits));
  assign crc_base = start ? CRC_INIT : crc;

  link_crc u_crc (
    .crc_in(crc_base),
    .byte_data(window[31:24]),
    .crc_out(crc_next)
  );

  always_ff @(posedge lnk_clk) begin
    if (feed) begin
      crc <= crc_next;
    end
  end

  // alignment
  always_ff @(posedge lnk_clk) begin
    if (!rst_n) begin
      aligned <= 1'b0;
      locked <= 1'b0;
      in_frame <= 1'b0;
      bad_frames <= 2'd0;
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

      // a failed candidate frame sends the search on from the next byte
      if (crc_word & ~crc_good & ~locked) begin
        aligned <= 1'b0;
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
