// Revision field of ID, set by metal
// Each bit has a tie-high and a tie-low cell of its own, and its net is joined
// to the one that gives the bit's value; the other cell drives nothing. A
// metal-only change of the revision moves a bit's net from one cell to the
// other, with no new cell. Cells and nets are kept, so that synthesis does not
// read the value through the cells and the layout does not share them with
// other constants.
module revision_id #(
  parameter logic [7:0] VALUE = 8'h00
) (
  output logic [7:0] revision
);

  for (genvar i = 0; i < 8; i++) begin : g_bit
    (* keep *) logic high;
    (* keep *) logic low;

    (* keep *)
    sg13g2_tiehi u_high (
      .L_HI (high)
    );

    (* keep *)
    sg13g2_tielo u_low (
      .L_LO (low)
    );

    assign revision[i] = VALUE[i] ? high : low;
  end

endmodule
