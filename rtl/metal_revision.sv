module metal_revision #(
  parameter logic [3:0] REVISION = 4'd1
) (
  output logic [3:0] revision
);

  // Each bit has a tie-high and a tie-low cell of its own. A metal-only change moves the bit's
  // net from one to the other, so both stay in the netlist and the layout.
  for (genvar i = 0; i < 4; i++) begin : g_bit
    logic high;
    logic low;

    sg13g2_tiehi u_high (.L_HI(high));
    sg13g2_tielo u_low (.L_LO(low));

    if (REVISION[i]) begin : g_high
      assign revision[i] = high;
    end else begin : g_low
      assign revision[i] = low;
    end
  end

endmodule
